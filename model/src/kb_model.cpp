// Frame pipeline of the reference model
#include <algorithm>
#include <numeric>
#include <stdexcept>

#include "kb_internal.h"
#include "kb_model.h"
#include "lanczos_table.h"

namespace kb {

namespace {

constexpr int64_t kPhaseStart = 13573;
constexpr int64_t kPhaseStep = 92682;
constexpr int64_t kScaleStep[kScales] = {65536,  92682,  131072, 185364, 262144,
                                          370728, 524288, 741455, 1048576};

// cell (u, v) in raster order, centre last
constexpr int kCellU[9] = {0, 1, 2, 0, 2, 0, 1, 2, 1};
constexpr int kCellV[9] = {0, 0, 0, 1, 1, 2, 2, 2, 1};

int clamp_int(int value, int low, int high) { return std::min(std::max(value, low), high); }

int shrink(int side) {
  int n = 0;
  while (2 * static_cast<int64_t>(n + 1) * (n + 1) <= static_cast<int64_t>(side) * side) ++n;
  return n;
}

uint64_t window_count(const ScaleSize& size) {
  if (size.width < kWindow || size.height < kWindow) return 0;
  return static_cast<uint64_t>(size.width - kWindow + 1) * (size.height - kWindow + 1);
}

void put16(uint8_t* out, uint32_t value) {
  out[0] = static_cast<uint8_t>(value);
  out[1] = static_cast<uint8_t>(value >> 8);
}

void put32(uint8_t* out, uint32_t value) {
  put16(out, value & 0xFFFFu);
  put16(out + 2, value >> 16);
}

void check_cascade(const Cascade& cascade) {
  if (cascade.stage_count < 1 || cascade.stage_count > kMaxStages ||
      static_cast<int>(cascade.stages.size()) != cascade.stage_count)
    throw std::invalid_argument("cascade: stage count and stage list disagree");
  for (const Stage& stage : cascade.stages) {
    if (!feature_fits(stage.x, stage.y, stage.w, stage.h))
      throw std::invalid_argument("cascade: feature leaves the window");
    if (stage.threshold < -131072 || stage.threshold > 131071)
      throw std::invalid_argument("cascade: threshold outside 18 bits");
    for (int16_t response : stage.responses)
      if (response < -256 || response > 255)
        throw std::invalid_argument("cascade: response outside 9 bits");
  }
}

struct StagePlan {
  const uint16_t* plane = nullptr;
  int offset[9] = {};
  const int16_t* responses = nullptr;
  int32_t threshold = 0;
};

void scan_scale(const CellSums& sums, const Cascade& cascade, int scale, ScaleLoad& load,
                std::vector<Detection>& raw) {
  const int stage_count = cascade.stage_count;
  std::vector<StagePlan> plans(stage_count);
  for (int t = 0; t < stage_count; ++t) {
    const Stage& stage = cascade.stages[t];
    StagePlan& plan = plans[t];
    plan.plane = sums.plane(stage.w, stage.h);
    for (int k = 0; k < 9; ++k)
      plan.offset[k] = (stage.y + kCellV[k] * stage.h) * sums.width + stage.x + kCellU[k] * stage.w;
    plan.responses = stage.responses.data();
    plan.threshold = stage.threshold;
  }

  const int rows = sums.height - kWindow + 1;
  const int columns = sums.width - kWindow + 1;
  load.row_late_windows.assign(rows, 0);
  load.row_late_evaluations.assign(rows, 0);

  for (int y = 0; y < rows; ++y) {
    uint32_t row_late_windows = 0;
    uint32_t row_late = 0;
    for (int x = 0; x < columns; ++x) {
      const int base = y * sums.width + x;
      int32_t score = 0;
      int evaluated = 0;
      bool rejected = false;
      for (const StagePlan& plan : plans) {
        const uint16_t* cell = plan.plane + base;
        const int centre = cell[plan.offset[8]];
        int code = 0;
        for (int k = 0; k < 8; ++k) code |= (cell[plan.offset[k]] > centre) << k;
        score += plan.responses[code];
        ++evaluated;
        if (score < plan.threshold) {
          rejected = true;
          break;
        }
      }
      const int early = std::min(evaluated, kEarlyStages);
      load.early_evaluations += early;
      if (evaluated > kEarlyStages) {
        ++row_late_windows;
        row_late += evaluated - early;
      }
      if (!rejected) raw.push_back({scale, x, y, score});
    }
    load.row_late_windows[y] = row_late_windows;
    load.row_late_evaluations[y] = row_late;
    load.late_windows += row_late_windows;
    load.late_evaluations += row_late;
  }
}

}  // namespace

uint8_t luma(int raw, int black_level, int gain) {
  const int64_t level = std::max(raw - black_level, 0);
  const int64_t value = (level * gain + 512) >> 10;
  return static_cast<uint8_t>(std::min<int64_t>(value, 255));
}

Config clamp_config(const Config& config) {
  Config out = config;
  out.width = clamp_int(config.width, 48, 1280);
  out.height = clamp_int(config.height, 48, 720);
  out.gap = clamp_int(config.gap, 1, 63);
  out.black_level = clamp_int(config.black_level, 0, 1023);
  out.gain = clamp_int(config.gain, 0, 4095);
  return out;
}

std::array<ScaleSize, kScales> scale_sizes(int width, int height) {
  std::array<ScaleSize, kScales> sizes{};
  sizes[0] = {width, height};
  for (int k = 1; k < kScales; ++k) sizes[k] = {shrink(sizes[k - 1].width), shrink(sizes[k - 1].height)};
  return sizes;
}

Image luma_image(const std::vector<uint16_t>& raw10, int width, int height, int black_level,
                 int gain) {
  Image image{width, height, std::vector<uint8_t>(static_cast<size_t>(width) * height)};
  uint8_t table[1024];
  for (int r = 0; r < 1024; ++r) table[r] = luma(r, black_level, gain);
  for (size_t i = 0; i < image.pixels.size(); ++i) image.pixels[i] = table[raw10[i] & 0x3FF];
  return image;
}

void lanczos_pass(const uint8_t* source, int source_length, int source_stride, uint8_t* out,
                  int out_length, int out_stride) {
  for (int i = 0; i < out_length; ++i) {
    const int64_t position = kPhaseStart + kPhaseStep * i;
    const int n = static_cast<int>(position >> 16);
    const int phase = static_cast<int>((position >> 11) & 31);
    int sum = 0;
    for (int j = -2; j <= 3; ++j) {
      const int index = clamp_int(n + j, 0, source_length - 1);
      sum += kLanczosCoeff[phase][j + 2] * source[static_cast<size_t>(index) * source_stride];
    }
    const int rounded = sum + 128 < 0 ? 0 : (sum + 128) / 256;
    out[static_cast<size_t>(i) * out_stride] = static_cast<uint8_t>(std::min(rounded, 255));
  }
}

Image downscale(const Image& source, int out_width, int out_height) {
  Image across{out_width, source.height,
               std::vector<uint8_t>(static_cast<size_t>(out_width) * source.height)};
  for (int y = 0; y < source.height; ++y)
    lanczos_pass(&source.pixels[static_cast<size_t>(y) * source.width], source.width, 1,
                 &across.pixels[static_cast<size_t>(y) * out_width], out_width, 1);

  Image out{out_width, out_height, std::vector<uint8_t>(static_cast<size_t>(out_width) * out_height)};
  for (int x = 0; x < out_width; ++x)
    lanczos_pass(&across.pixels[x], source.height, out_width, &out.pixels[x], out_height, out_width);
  return out;
}

std::array<Image, kScales> build_pyramid(const Image& scale0) {
  const auto sizes = scale_sizes(scale0.width, scale0.height);
  std::array<Image, kScales> pyramid;
  pyramid[0] = scale0;
  for (int k = 1; k < kScales; ++k) {
    if (sizes[k].width < 1 || sizes[k].height < 1) break;
    pyramid[k] = downscale(pyramid[k - 1], sizes[k].width, sizes[k].height);
  }
  return pyramid;
}

CellSums cell_sums(const Image& image) {
  CellSums sums;
  sums.width = image.width;
  sums.height = image.height;
  const size_t count = image.pixels.size();
  for (auto& row : sums.sums)
    for (auto& plane : row) plane.assign(count, 0);

  for (int y = 0; y < image.height; ++y) {
    for (int x = 0; x < image.width; ++x) {
      const size_t i = static_cast<size_t>(y) * image.width + x;
      const int right = x + 1 < image.width ? image.at(x + 1, y) : 0;
      const int below = y + 1 < image.height ? image.at(x, y + 1) : 0;
      const int diagonal = (x + 1 < image.width && y + 1 < image.height) ? image.at(x + 1, y + 1) : 0;
      const int pixel = image.pixels[i];
      sums.sums[0][0][i] = static_cast<uint16_t>(pixel);
      sums.sums[1][0][i] = static_cast<uint16_t>(pixel + right);
      sums.sums[0][1][i] = static_cast<uint16_t>(pixel + below);
      sums.sums[1][1][i] = static_cast<uint16_t>(pixel + right + below + diagonal);
    }
  }
  return sums;
}

bool feature_fits(int x, int y, int w, int h) {
  return x >= 0 && y >= 0 && (w == 1 || w == 2) && (h == 1 || h == 2) && x + 3 * w <= kWindow &&
         y + 3 * h <= kWindow;
}

int lbp_code(const Image& image, int window_x, int window_y, const Stage& stage) {
  int cells[9];
  for (int k = 0; k < 9; ++k) {
    int sum = 0;
    for (int r = 0; r < stage.h; ++r)
      for (int q = 0; q < stage.w; ++q)
        sum += image.at(window_x + stage.x + kCellU[k] * stage.w + q,
                        window_y + stage.y + kCellV[k] * stage.h + r);
    cells[k] = sum;
  }
  int code = 0;
  for (int k = 0; k < 8; ++k) code |= (cells[k] > cells[8]) << k;
  return code;
}

int lbp_code(const CellSums& sums, int window_x, int window_y, const Stage& stage) {
  const uint16_t* plane = sums.plane(stage.w, stage.h);
  const int base = window_y * sums.width + window_x;
  int cells[9];
  for (int k = 0; k < 9; ++k)
    cells[k] = plane[base + (stage.y + kCellV[k] * stage.h) * sums.width + stage.x + kCellU[k] * stage.w];
  int code = 0;
  for (int k = 0; k < 8; ++k) code |= (cells[k] > cells[8]) << k;
  return code;
}

FullRect full_rect(int scale, int x, int y) {
  const int64_t step = kScaleStep[scale];
  return {static_cast<int>((x * step + 32768) >> 16), static_cast<int>((y * step + 32768) >> 16),
          static_cast<int>((kWindow * step + 32768) >> 16)};
}

bool linked(const Detection& a, const Detection& b) {
  const FullRect ra = full_rect(a.scale, a.x, a.y);
  const FullRect rb = full_rect(b.scale, b.x, b.y);
  const int64_t across = std::max(0, std::min(ra.x + ra.size, rb.x + rb.size) - std::max(ra.x, rb.x));
  const int64_t down = std::max(0, std::min(ra.y + ra.size, rb.y + rb.size) - std::max(ra.y, rb.y));
  return 4 * across * down >=
         static_cast<int64_t>(ra.size) * ra.size + static_cast<int64_t>(rb.size) * rb.size;
}

bool better(const Detection& a, const Detection& b) {
  if (a.score != b.score) return a.score > b.score;
  if (a.scale != b.scale) return a.scale < b.scale;
  if (a.y != b.y) return a.y < b.y;
  return a.x < b.x;
}

std::vector<Record> group_detections(const std::vector<Detection>& raw) {
  const size_t count = raw.size();
  std::vector<size_t> parent(count);
  std::iota(parent.begin(), parent.end(), 0);
  auto root = [&parent](size_t i) {
    while (parent[i] != i) i = parent[i] = parent[parent[i]];
    return i;
  };

  // join linked pairs
  for (size_t i = 0; i < count; ++i)
    for (size_t j = i + 1; j < count; ++j)
      if (linked(raw[i], raw[j])) parent[root(i)] = root(j);

  // pick best member per component
  std::vector<size_t> best(count, count);
  std::vector<uint16_t> members(count, 0);
  for (size_t i = 0; i < count; ++i) {
    const size_t r = root(i);
    ++members[r];
    if (best[r] == count || better(raw[i], raw[best[r]])) best[r] = i;
  }

  std::vector<Record> records;
  for (size_t r = 0; r < count; ++r) {
    if (best[r] == count) continue;
    const Detection& d = raw[best[r]];
    const FullRect rect = full_rect(d.scale, d.x, d.y);
    Record record;
    record.full_x = static_cast<uint16_t>(rect.x);
    record.full_y = static_cast<uint16_t>(rect.y);
    record.size = static_cast<uint16_t>(rect.size);
    record.x = static_cast<uint16_t>(d.x);
    record.y = static_cast<uint16_t>(d.y);
    record.scale = static_cast<uint8_t>(d.scale);
    record.members = members[r];
    record.score = d.score;
    records.push_back(record);
  }

  std::sort(records.begin(), records.end(), [](const Record& a, const Record& b) {
    if (a.scale != b.scale) return a.scale < b.scale;
    if (a.y != b.y) return a.y < b.y;
    return a.x < b.x;
  });
  return records;
}

uint32_t crc32(const uint8_t* data, size_t length, uint32_t state) {
  for (size_t i = 0; i < length; ++i) {
    state ^= data[i];
    for (int bit = 0; bit < 8; ++bit) state = (state >> 1) ^ (0xEDB88320u & (0u - (state & 1u)));
  }
  return state;
}

std::array<uint8_t, kRecordBytes> record_bytes(const Record& record) {
  std::array<uint8_t, kRecordBytes> out{};
  put16(&out[0], record.full_x);
  put16(&out[2], record.full_y);
  put16(&out[4], record.size);
  put16(&out[6], record.x);
  put16(&out[8], record.y);
  out[10] = record.scale;
  put16(&out[11], record.members);
  const uint32_t score = static_cast<uint32_t>(record.score);
  out[13] = static_cast<uint8_t>(score);
  out[14] = static_cast<uint8_t>(score >> 8);
  out[15] = static_cast<uint8_t>(score >> 16);
  return out;
}

std::array<uint8_t, kHeaderBytes> header_bytes(uint32_t frame_number, uint16_t flags,
                                               const std::vector<Record>& records) {
  std::array<uint8_t, kHeaderBytes> header{};
  header[0] = 0x4B;
  header[1] = 0x42;
  header[2] = 0x01;
  put32(&header[4], frame_number);
  put16(&header[8], flags);
  put16(&header[10], static_cast<uint32_t>(records.size()));

  // run the CRC over the records, then header bytes 0 to 11
  uint32_t state = 0xFFFFFFFFu;
  for (const Record& record : records) {
    const auto bytes = record_bytes(record);
    state = crc32(bytes.data(), bytes.size(), state);
  }
  state = crc32(header.data(), 12, state);
  put32(&header[12], ~state);
  return header;
}

std::array<uint8_t, kHeaderBytes> withheld_header(uint32_t frame_number, uint16_t flags) {
  return header_bytes(frame_number, static_cast<uint16_t>(flags | kFlagWithheld), {});
}

int record_capacity(int width) {
  return std::min(kMaxRecords, (kEmbeddedLines * width - kHeaderBytes) / kRecordBytes);
}

std::vector<uint8_t> build_payload(uint32_t frame_number, uint16_t flags,
                                   const std::vector<Record>& records, int width) {
  if (static_cast<int>(records.size()) > record_capacity(width))
    throw std::invalid_argument("payload: more records than the embedded lines carry");
  std::vector<uint8_t> payload(static_cast<size_t>(kEmbeddedLines) * width, 0);
  const auto header = header_bytes(frame_number, flags, records);
  std::copy(header.begin(), header.end(), payload.begin());
  size_t at = kHeaderBytes;
  for (const Record& record : records) {
    const auto bytes = record_bytes(record);
    std::copy(bytes.begin(), bytes.end(), payload.begin() + at);
    at += kRecordBytes;
  }
  return payload;
}

void finish_frame(FrameResult& result, int width) {
  result.records.clear();
  if (!(result.flags & kFlagWithheld)) {
    if (result.raw.size() > static_cast<size_t>(kMaxRawDetections)) {
      result.flags |= kFlagWithheld | kFlagDetectionLimit;
    } else {
      result.records = group_detections(result.raw);
      if (static_cast<int>(result.records.size()) > record_capacity(width)) {
        result.records.clear();
        result.flags |= kFlagWithheld | kFlagDetectionLimit;
      }
    }
  }
  result.payload = build_payload(result.frame_number, result.flags, result.records, width);
}

FrameResult run_frame(const Config& config, const Cascade* cascade,
                      const std::vector<uint16_t>& raw10, int width, int height,
                      uint32_t frame_number) {
  if (width < 1 || height < 1 || raw10.size() != static_cast<size_t>(width) * height)
    throw std::invalid_argument("run_frame: sample count does not match the frame size");
  const Config registers = clamp_config(config);
  if (cascade) check_cascade(*cascade);

  FrameResult result;
  result.frame_number = frame_number;

  // count the windows of the configured geometry
  const auto sizes = scale_sizes(registers.width, registers.height);
  for (int k = 0; k < kScales; ++k) {
    result.scales[k].width = sizes[k].width;
    result.scales[k].height = sizes[k].height;
    result.scales[k].windows = window_count(sizes[k]);
    result.windows += result.scales[k].windows;
  }

  // withhold before scanning
  const bool malformed = width != registers.width || height != registers.height;
  if (!cascade || !registers.engine_enable) result.flags |= kFlagWithheld | kFlagNoModel;
  if (malformed) result.flags |= kFlagWithheld | kFlagMalformed;

  if (!malformed) {
    const Image scale0 = luma_image(raw10, width, height, registers.black_level, registers.gain);
    for (uint8_t value : scale0.pixels) {
      result.luma_sum += value;
      result.luma_squares += static_cast<uint64_t>(value) * value;
    }

    if (!(result.flags & kFlagWithheld)) {
      result.scanned = true;
      const auto pyramid = build_pyramid(scale0);
      for (int k = 0; k < kScales; ++k) {
        if (result.scales[k].windows == 0) continue;
        scan_scale(cell_sums(pyramid[k]), *cascade, k, result.scales[k], result.raw);
        result.early_evaluations += result.scales[k].early_evaluations;
        result.late_evaluations += result.scales[k].late_evaluations;
      }
    }
  }

  finish_frame(result, registers.width);
  return result;
}

}  // namespace kb
