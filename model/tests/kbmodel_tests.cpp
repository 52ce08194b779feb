// Reference model unit tests
#include <algorithm>
#include <cstdio>
#include <functional>
#include <string>
#include <vector>

#include "kb_internal.h"
#include "kb_model.h"
#include "lanczos_table.h"

namespace {

struct Test {
  const char* name;
  std::function<void()> body;
};

std::vector<std::string> failures;

void check(bool condition, const std::string& what) {
  if (!condition) failures.push_back(what);
}

template <typename T>
void check_equal(T actual, T expected, const std::string& what) {
  if (actual != expected)
    failures.push_back(what + ": got " + std::to_string(actual) + ", expected " + std::to_string(expected));
}

// deterministic generator for test data
struct Lcg {
  uint64_t state;
  uint32_t next() {
    state = state * 6364136223846793005ull + 1442695040888963407ull;
    return static_cast<uint32_t>(state >> 33);
  }
  int below(int n) { return static_cast<int>(next() % static_cast<uint32_t>(n)); }
};

kb::Stage flat_stage(int16_t response, int32_t threshold) {
  kb::Stage stage;
  stage.responses.fill(response);
  stage.threshold = threshold;
  return stage;
}

kb::Cascade flat_cascade(int stages, int16_t response, int32_t threshold) {
  kb::Cascade cascade;
  cascade.stage_count = stages;
  cascade.stages.assign(stages, flat_stage(response, threshold));
  return cascade;
}

std::string stage_line(int index, const std::string& feature, int16_t response) {
  std::string line = "stage " + std::to_string(index) + " " + feature;
  for (int r = 0; r < kb::kResponses; ++r) line += " " + std::to_string(response);
  return line + "\n";
}

// scale sizes
void test_scale_table() {
  const int widths[] = {1280, 905, 639, 451, 318, 224, 158, 111, 78};
  const int heights[] = {720, 509, 359, 253, 178, 125, 88, 62, 43};
  const uint64_t windows[] = {876129, 428652, 206976, 98440, 45725, 20502, 8775, 3432, 1100};
  const auto sizes = kb::scale_sizes(1280, 720);
  for (int k = 0; k < kb::kScales; ++k) {
    check_equal(sizes[k].width, widths[k], "width of scale " + std::to_string(k));
    check_equal(sizes[k].height, heights[k], "height of scale " + std::to_string(k));
  }

  const std::vector<uint16_t> frame(1280 * 720, 0);
  const auto result = kb::run_frame(kb::Config{}, nullptr, frame, 1280, 720, 0);
  for (int k = 0; k < kb::kScales; ++k)
    check_equal(result.scales[k].windows, windows[k], "windows of scale " + std::to_string(k));
  check_equal(result.windows, uint64_t{1689731}, "windows per frame");
}

void test_scale_small() {
  const int widths[] = {192, 135, 95, 67, 47, 33, 23, 16, 11};
  const int heights[] = {108, 76, 53, 37, 26, 18, 12, 8, 5};
  const auto sizes = kb::scale_sizes(192, 108);
  for (int k = 0; k < kb::kScales; ++k) {
    check_equal(sizes[k].width, widths[k], "width of scale " + std::to_string(k));
    check_equal(sizes[k].height, heights[k], "height of scale " + std::to_string(k));
  }
}

// Lanczos scalers
void test_lanczos_table() {
  for (int phase = 0; phase < kb::kLanczosPhases; ++phase) {
    int sum = 0;
    for (int tap = 0; tap < kb::kLanczosTaps; ++tap) sum += kb::kLanczosCoeff[phase][tap];
    check_equal(sum, 256, "tap sum of phase " + std::to_string(phase));
  }
}

void test_lanczos_constant() {
  for (int value : {0, 1, 137, 254, 255}) {
    kb::Image image{64, 40, std::vector<uint8_t>(64 * 40, static_cast<uint8_t>(value))};
    const kb::Image out = kb::downscale(image, 45, 28);
    const bool flat = std::all_of(out.pixels.begin(), out.pixels.end(),
                                  [value](uint8_t p) { return p == value; });
    check(flat, "constant " + std::to_string(value) + " not kept");
  }
}

void test_lanczos_first_outputs() {
  // phases 6 and 19 at outputs 0 and 1, worked by hand from the table
  uint8_t source[16];
  for (int n = 0; n < 16; ++n) source[n] = static_cast<uint8_t>(10 * (n + 1));
  uint8_t out[11];
  kb::lanczos_pass(source, 16, 1, out, 11, 1);
  check_equal(int{out[0]}, 11, "output 0");
  check_equal(int{out[1]}, 26, "output 1");
}

void test_lanczos_rounding() {
  // output 0 sums to exactly 128, which rounds up to 1
  uint8_t source[8] = {0, 0, 0, 128, 0, 0, 0, 0};
  uint8_t out[5];
  kb::lanczos_pass(source, 8, 1, out, 5, 1);
  check_equal(int{out[0]}, 1, "half rounds up");
}

void test_lanczos_pass_order() {
  Lcg random{7};
  kb::Image image{40, 30, std::vector<uint8_t>(40 * 30)};
  for (auto& p : image.pixels) p = static_cast<uint8_t>(random.below(256));
  const kb::Image out = kb::downscale(image, 28, 21);

  // horizontal then vertical, and the other order for contrast
  std::vector<uint8_t> across(28 * 30), first(28 * 21), down(40 * 21), second(28 * 21);
  for (int y = 0; y < 30; ++y) kb::lanczos_pass(&image.pixels[y * 40], 40, 1, &across[y * 28], 28, 1);
  for (int x = 0; x < 28; ++x) kb::lanczos_pass(&across[x], 30, 28, &first[x], 21, 28);
  for (int x = 0; x < 40; ++x) kb::lanczos_pass(&image.pixels[x], 30, 40, &down[x], 21, 40);
  for (int y = 0; y < 21; ++y) kb::lanczos_pass(&down[y * 40], 40, 1, &second[y * 28], 28, 1);
  check(out.pixels == first, "downscale is not horizontal then vertical");
  check(first != second, "test image does not tell the pass order apart");
}

void test_lanczos_ramp() {
  const int length = 128;
  uint8_t source[length];
  for (int n = 0; n < length; ++n) source[n] = static_cast<uint8_t>(2 * n);
  const int out_length = kb::scale_sizes(length, length)[1].width;
  std::vector<uint8_t> out(out_length);
  kb::lanczos_pass(source, length, 1, out.data(), out_length, 1);
  int checked = 0;
  for (int i = 0; i < out_length; ++i) {
    const int64_t position = 13573 + 92682 * static_cast<int64_t>(i);
    const int n = static_cast<int>(position >> 16);
    if (n < 2 || n + 3 >= length) continue;
    const int phase = static_cast<int>((position >> 11) & 31);
    const double expected = 2.0 * (n + phase / 32.0);
    if (out[i] < expected - 1.0 || out[i] > expected + 1.0)
      failures.push_back("ramp output " + std::to_string(i) + " is " + std::to_string(out[i]) +
                         ", expected about " + std::to_string(expected));
    ++checked;
  }
  check(checked > 80, "ramp: too few interior outputs");
}

void test_lanczos_clamp() {
  // a step overshoots on both sides, so the result must clamp to 0 and 255
  uint8_t source[32];
  for (int n = 0; n < 32; ++n) source[n] = n < 16 ? 0 : 255;
  uint8_t out[22];
  kb::lanczos_pass(source, 32, 1, out, 22, 1);
  check(*std::min_element(out, out + 22) == 0, "step: low side not clamped to 0");
  check(*std::max_element(out, out + 22) == 255, "step: high side not clamped to 255");
}

// luma front end
void test_luma() {
  struct Case {
    int raw, black, gain, expected;
  };
  const Case cases[] = {
      {0, 0, 256, 0},     {1, 0, 256, 0},      {2, 0, 256, 1},       {1020, 0, 256, 255},
      {1023, 0, 256, 255}, {100, 200, 256, 0}, {200, 200, 256, 0},  {1023, 0, 4095, 255},
      {4, 0, 128, 1},     {3, 0, 128, 0},      {1023, 0, 0, 0},      {600, 88, 300, 150},
      {1023, 1023, 4095, 0}, {513, 512, 4095, 4},
  };
  for (const Case& c : cases)
    check_equal(int{kb::luma(c.raw, c.black, c.gain)}, c.expected,
                "luma(" + std::to_string(c.raw) + ", " + std::to_string(c.black) + ", " +
                    std::to_string(c.gain) + ")");

  kb::Config wild;
  wild.width = 20;
  wild.height = 5000;
  wild.black_level = 2000;
  wild.gain = 5000;
  wild.gap = 0;
  const kb::Config clamped = kb::clamp_config(wild);
  check_equal(clamped.width, 48, "clamped width");
  check_equal(clamped.height, 720, "clamped height");
  check_equal(clamped.black_level, 1023, "clamped black level");
  check_equal(clamped.gain, 4095, "clamped gain");
  check_equal(clamped.gap, 1, "clamped gap");
}

// local binary pattern
void test_lbp_patch() {
  kb::Image image{40, 40, std::vector<uint8_t>(40 * 40, 255)};
  kb::Stage stage;
  stage.x = 3;
  stage.y = 5;
  stage.w = 2;
  stage.h = 1;

  // cell pixels in raster order (u, v), two per cell
  const int cells[3][3][2] = {{{60, 60}, {50, 50}, {40, 40}},
                              {{51, 50}, {50, 50}, {50, 49}},
                              {{100, 100}, {0, 0}, {75, 75}}};
  const int window_x = 5;
  const int window_y = 7;
  for (int v = 0; v < 3; ++v)
    for (int u = 0; u < 3; ++u)
      for (int q = 0; q < 2; ++q)
        image.pixels[(window_y + stage.y + v) * 40 + window_x + stage.x + 2 * u + q] =
            static_cast<uint8_t>(cells[v][u][q]);

  // 120 > 100, 101 > 100, 200 > 100 and 150 > 100 set bits 0, 3, 5 and 7
  check_equal(kb::lbp_code(image, window_x, window_y, stage), 169, "code from pixels");
  check_equal(kb::lbp_code(kb::cell_sums(image), window_x, window_y, stage), 169, "code from cell sums");

  stage.w = 1;
  stage.h = 2;
  check(kb::lbp_code(image, window_x, window_y, stage) ==
            kb::lbp_code(kb::cell_sums(image), window_x, window_y, stage),
        "cell sums disagree for w 1, h 2");
}

// CRC-32
void test_crc_check_value() {
  const char* text = "123456789";
  const uint32_t crc = ~kb::crc32(reinterpret_cast<const uint8_t*>(text), 9);
  check(crc == 0xCBF43926u, "CRC-32 check value");
}

// grouping
void test_group_chain() {
  const std::vector<kb::Detection> raw = {
      {0, 0, 0, 10}, {0, 8, 0, 30}, {0, 16, 0, 20}, {0, 200, 100, 5}};
  check(kb::linked(raw[0], raw[1]), "A and B should link");
  check(kb::linked(raw[1], raw[2]), "B and C should link");
  check(!kb::linked(raw[0], raw[2]), "A and C should not link");
  const auto records = kb::group_detections(raw);
  check_equal(records.size(), size_t{2}, "groups");
  if (records.size() == 2) {
    check_equal(int{records[0].members}, 3, "chain members");
    check_equal(int{records[0].x}, 8, "chain best x");
    check_equal(records[0].score, 30, "chain best score");
    check_equal(int{records[1].members}, 1, "single members");
  }
}

void test_group_overlap_boundary() {
  // 4 * 12 * 24 equals 24 * 24 + 24 * 24 exactly
  check(kb::linked({0, 0, 0, 1}, {0, 12, 0, 1}), "overlap of exactly a third should link");
  check(!kb::linked({0, 0, 0, 1}, {0, 13, 0, 1}), "overlap below a third should not link");
  check(kb::linked({0, 0, 0, 1}, {0, 0, 12, 1}), "vertical overlap of exactly a third should link");
}

void test_group_tie_break() {
  // equal scores: lower scale wins
  const kb::Detection low{0, 10, 10, 50};
  const kb::Detection high{1, 7, 7, 50};
  check(kb::linked(low, high), "scale 0 and scale 1 windows should link");
  auto records = kb::group_detections({high, low});
  check(records.size() == 1 && records[0].scale == 0 && records[0].members == 2, "scale tie-break");

  // then lower y, then lower x
  records = kb::group_detections({{0, 5, 6, 50}, {0, 6, 5, 50}});
  check(records.size() == 1 && records[0].x == 6 && records[0].y == 5, "y tie-break");
  records = kb::group_detections({{0, 6, 5, 50}, {0, 5, 5, 50}});
  check(records.size() == 1 && records[0].x == 5 && records[0].y == 5, "x tie-break");
}

void test_group_sort_order() {
  const std::vector<kb::Detection> raw = {
      {2, 10, 40, 1}, {0, 500, 300, 1}, {0, 100, 300, 1}, {1, 30, 5, 1}, {0, 900, 20, 1}};
  const auto records = kb::group_detections(raw);
  check_equal(records.size(), size_t{5}, "groups");
  const int expected[5][3] = {{0, 20, 900}, {0, 300, 100}, {0, 300, 500}, {1, 5, 30}, {2, 40, 10}};
  for (size_t i = 0; i < records.size() && i < 5; ++i)
    check(records[i].scale == expected[i][0] && records[i].y == expected[i][1] &&
              records[i].x == expected[i][2],
          "record " + std::to_string(i) + " out of order");
  check_equal(int{records[4].full_x}, 20, "full-resolution X at scale 2");
  check_equal(int{records[4].size}, 48, "full-resolution side at scale 2");
}

void test_group_order_independent() {
  Lcg random{12345};
  std::vector<kb::Detection> raw;
  for (int cluster = 0; cluster < 12; ++cluster) {
    const int scale = random.below(3);
    const int cx = random.below(300);
    const int cy = random.below(150);
    for (int i = 0; i < 16; ++i)
      raw.push_back({scale, cx + random.below(6), cy + random.below(6), random.below(40)});
  }
  const auto reference = kb::group_detections(raw);
  const auto reference_bytes = kb::build_payload(3, 0, reference, 1280);
  bool same = true;
  for (int round = 0; round < 20; ++round) {
    for (size_t i = raw.size() - 1; i > 0; --i) std::swap(raw[i], raw[random.below(static_cast<int>(i) + 1)]);
    same = same && kb::build_payload(3, 0, kb::group_detections(raw), 1280) == reference_bytes;
  }
  check(same, "records depend on the order of the raw detections");
  check(reference.size() >= 8, "too few groups in the shuffle test");
}

// embedded data layout
void test_record_bytes() {
  kb::Record record;
  record.full_x = 0x1234;
  record.full_y = 0x56;
  record.size = 24;
  record.x = 0x1234;
  record.y = 0x56;
  record.scale = 0;
  record.members = 3;
  record.score = -5;
  const auto bytes = kb::record_bytes(record);
  const uint8_t expected[16] = {0x34, 0x12, 0x56, 0, 0x18, 0, 0x34, 0x12,
                                0x56, 0,    0,    3, 0,    0xFB, 0xFF, 0xFF};
  check(std::equal(bytes.begin(), bytes.end(), expected), "record bytes");

  const auto header = kb::header_bytes(0x01020304u, 0, {record});
  const uint8_t expected_header[16] = {0x4B, 0x42, 1, 0, 4, 3, 2, 1, 0, 0, 1, 0, 0x4F, 0xC6, 0x3A, 0x6C};
  check(std::equal(header.begin(), header.end(), expected_header), "header with one record");

  record.score = 65280;
  const auto positive = kb::record_bytes(record);
  check(positive[13] == 0x00 && positive[14] == 0xFF && positive[15] == 0x00, "positive score bytes");
}

void test_withheld_header() {
  const auto no_model = kb::withheld_header(0, kb::kFlagNoModel);
  const uint8_t expected[16] = {0x4B, 0x42, 1, 0, 0, 0, 0, 0, 0x21, 0, 0, 0, 0xDA, 0xD6, 0x4C, 0x43};
  check(std::equal(no_model.begin(), no_model.end(), expected), "withheld NO_MODEL header");

  const auto late = kb::withheld_header(7, kb::kFlagLate);
  check(late[8] == 0x03 && late[12] == 0x76 && late[13] == 0xB8 && late[14] == 0xB2 && late[15] == 0x43,
        "withheld LATE header");
}

// limits
void test_detection_limit() {
  kb::FrameResult result;
  result.frame_number = 9;
  for (int i = 0; i < 257; ++i) result.raw.push_back({0, (i % 32) * 40, (i / 32) * 40, 1});
  kb::finish_frame(result, 1280);
  check_equal(int{result.flags}, 0x11, "flags with 257 raw detections");
  check(result.records.empty() && result.payload[10] == 0 && result.payload[16] == 0,
        "no records when withheld");

  result = kb::FrameResult{};
  for (int i = 0; i < 256; ++i) result.raw.push_back({0, (i % 32) * 40, (i / 32) * 40, 1});
  kb::finish_frame(result, 1280);
  check_equal(int{result.flags}, 0, "flags with 256 separate raw detections");
  check_equal(result.records.size(), size_t{256}, "records with 256 separate raw detections");
  check_equal(result.payload.size(), size_t{5120}, "payload bytes at width 1280");
}

void test_capacity() {
  check_equal(kb::record_capacity(1280), 256, "capacity at width 1280");
  check_equal(kb::record_capacity(48), 11, "capacity at width 48");
  check_equal(kb::record_capacity(192), 47, "capacity at width 192");

  for (int groups : {11, 12}) {
    kb::FrameResult result;
    for (int i = 0; i < groups; ++i) result.raw.push_back({0, i * 30, 0, 1});
    kb::finish_frame(result, 48);
    const bool fits = groups <= 11;
    check_equal(int{result.flags}, fits ? 0 : 0x11, std::to_string(groups) + " groups at width 48");
    check_equal(result.records.size(), size_t(fits ? groups : 0), "records at width 48");
    check_equal(result.payload.size(), size_t{192}, "payload bytes at width 48");
    check(std::all_of(result.payload.begin() + 16 + 16 * result.records.size(), result.payload.end(),
                      [](uint8_t b) { return b == 0; }),
          "padding not zero");
  }
}

// whole frames
void test_frame_counts() {
  const std::vector<uint16_t> frame(48 * 48, 512);
  kb::Config config;
  config.width = 48;
  config.height = 48;

  // every window passes one stage
  kb::Cascade one = flat_cascade(1, 0, 0);
  auto result = kb::run_frame(config, &one, frame, 48, 48, 1);
  check_equal(result.raw.size(), size_t{725}, "raw detections, one stage");
  check_equal(result.early_evaluations, uint64_t{725}, "early evaluations, one stage");
  check_equal(int{result.flags}, 0x11, "flags, one stage");

  // ten stages, the last rejects everything
  kb::Cascade ten = flat_cascade(10, 0, 0);
  ten.stages[9].threshold = 1;
  result = kb::run_frame(config, &ten, frame, 48, 48, 2);
  check_equal(result.early_evaluations, uint64_t{8 * 725}, "early evaluations, ten stages");
  check_equal(result.late_evaluations, uint64_t{2 * 725}, "late evaluations, ten stages");
  check_equal(result.scales[1].late_windows, uint64_t{100}, "late windows of scale 1");
  check_equal(result.scales[0].row_late_evaluations.size(), size_t{25}, "window rows of scale 0");
  check_equal(result.scales[0].row_late_evaluations[3], uint32_t{50}, "late evaluations of a row");
  check_equal(int{result.flags}, 0, "flags, ten stages");
  check(result.raw.empty() && result.payload[10] == 0, "no detections, ten stages");

  // reject at stage 3
  kb::Cascade early = flat_cascade(12, 0, 0);
  early.stages[3].threshold = 1;
  result = kb::run_frame(config, &early, frame, 48, 48, 3);
  check_equal(result.early_evaluations, uint64_t{4 * 725}, "early evaluations, rejected at 3");
  check_equal(result.late_evaluations, uint64_t{0}, "late evaluations, rejected at 3");

  // luma statistics: 512 at unity gain is 128
  check_equal(result.luma_sum, uint64_t{128 * 48 * 48}, "luma sum");
  check_equal(result.luma_squares, uint64_t{128 * 128 * 48 * 48}, "luma squares");
}

void test_withheld_frames() {
  const std::vector<uint16_t> frame(48 * 48, 300);
  kb::Config config;
  config.width = 48;
  config.height = 48;
  kb::Cascade cascade = flat_cascade(2, 0, 0);

  auto result = kb::run_frame(config, nullptr, frame, 48, 48, 5);
  check_equal(int{result.flags}, 0x21, "no cascade");
  const auto header = kb::withheld_header(5, kb::kFlagNoModel);
  check(std::equal(header.begin(), header.end(), result.payload.begin()), "no-cascade header");

  config.engine_enable = false;
  result = kb::run_frame(config, &cascade, frame, 48, 48, 5);
  check_equal(int{result.flags}, 0x21, "engine disabled");
  check_equal(result.early_evaluations, uint64_t{0}, "evaluations with engine disabled");

  config.engine_enable = true;
  config.height = 50;
  result = kb::run_frame(config, &cascade, frame, 48, 48, 6);
  check_equal(int{result.flags}, 0x09, "short frame");
  check(result.raw.empty() && !result.scanned, "short frame scanned");
}

// parsers
void test_cascade_round_trip() {
  Lcg random{99};
  kb::Cascade cascade;
  cascade.stage_count = 3;
  for (int t = 0; t < 3; ++t) {
    kb::Stage stage;
    stage.x = t;
    stage.y = 2 * t;
    stage.w = 1 + t % 2;
    stage.h = 2 - t % 2;
    stage.threshold = -1000 * t + 7;
    for (auto& r : stage.responses) r = static_cast<int16_t>(random.below(512) - 256);
    cascade.stages.push_back(stage);
  }
  const std::string text = "# comment\n\n" + kb::format_cascade(cascade);
  const kb::Cascade parsed = kb::parse_cascade(text, "round");
  check(kb::format_cascade(parsed) == kb::format_cascade(cascade), "cascade round trip");
}

void test_cascade_errors() {
  const std::string good0 = stage_line(0, "0 0 1 1 -5", 1);
  const std::string good1 = stage_line(1, "3 3 2 2 100", -256);
  struct Case {
    std::string text;
    std::string expected;
  };
  const std::vector<Case> cases = {
      {"", "text:0: no 'cascade T'"},
      {"cascade\n", "text:1: stage count"},
      {"cascade 257\n", "text:1: stage count"},
      {"stages 2\n", "text:1: expected 'cascade T'"},
      {"cascade 2\n" + good0, "text:2: end of file after 1 of 2"},
      {"cascade 1\n" + good0 + good1, "text:3: more stages"},
      {"cascade 2\n" + good0 + stage_line(2, "3 3 2 2 100", 0), "text:3: stage 2 out of order"},
      {"cascade 1\n# x\n" + stage_line(0, "0 0 3 1 0", 0), "text:3: bad w"},
      {"cascade 1\n" + stage_line(0, "22 0 1 1 0", 0), "text:2: feature cells leave"},
      {"cascade 1\n" + stage_line(0, "0 19 1 2 0", 0), "text:2: feature cells leave"},
      {"cascade 1\n" + stage_line(0, "0 0 1 1 131072", 0), "text:2: bad threshold"},
      {"cascade 1\n" + stage_line(0, "0 0 1 1 1x", 0), "text:2: bad threshold"},
      {"cascade 1\n" + stage_line(0, "0 0 1 1 0", 256), "text:2: bad response 0"},
      {"cascade 1\nstage 0 0 0 1 1 0 5\n", "text:2: stage line has 8 fields"},
      {"cascade 1\n" + good0 + "stage\n", "text:3: more stages"},
  };
  for (const Case& c : cases) {
    std::string message = "no error";
    try {
      kb::parse_cascade(c.text, "text");
    } catch (const kb::FormatError& error) {
      message = error.what();
    }
    check(message.rfind(c.expected, 0) == 0, "cascade error '" + message + "', expected '" + c.expected + "'");
  }
}

void test_pgm() {
  kb::Frame frame{3, 2, {0, 1, 256, 1023, 512, 7}};
  std::string text = "P5\n# made by hand\n3 2\n1023\n";
  for (uint16_t v : frame.samples) {
    text.push_back(static_cast<char>(v >> 8));
    text.push_back(static_cast<char>(v & 0xFF));
  }
  const std::string doubled = text + text;
  const auto frames = kb::parse_pgm(std::vector<uint8_t>(doubled.begin(), doubled.end()), "two");
  check(frames.size() == 2 && frames[1].samples == frame.samples && frames[0].width == 3,
        "two concatenated frames");

  struct Case {
    std::string text;
    std::string expected;
  };
  std::string high = text;
  high[high.size() - 2] = 0x04;
  const std::vector<Case> cases = {
      {"P2\n3 2\n1023\n", "not a binary PGM"},
      {"P5\n3 2\n255\n", "maxval 255"},
      {"P5\n3 2\n1023\n\x01\x02", "frame 0 truncated"},
      {high, "frame 0 sample 5 exceeds 1023"},
      {text + "x", "not a binary PGM"},
  };
  for (const Case& c : cases) {
    std::string message = "no error";
    try {
      kb::parse_pgm(std::vector<uint8_t>(c.text.begin(), c.text.end()), "bad");
    } catch (const kb::FormatError& error) {
      message = error.what();
    }
    check(message.find(c.expected) != std::string::npos,
          "PGM error '" + message + "', expected '" + c.expected + "'");
  }
}

}  // namespace

int main() {
  const std::vector<Test> tests = {
      {"scale_table", test_scale_table},
      {"scale_small", test_scale_small},
      {"lanczos_table", test_lanczos_table},
      {"lanczos_constant", test_lanczos_constant},
      {"lanczos_first_outputs", test_lanczos_first_outputs},
      {"lanczos_rounding", test_lanczos_rounding},
      {"lanczos_pass_order", test_lanczos_pass_order},
      {"lanczos_ramp", test_lanczos_ramp},
      {"lanczos_clamp", test_lanczos_clamp},
      {"luma", test_luma},
      {"lbp_patch", test_lbp_patch},
      {"crc_check_value", test_crc_check_value},
      {"group_chain", test_group_chain},
      {"group_overlap_boundary", test_group_overlap_boundary},
      {"group_tie_break", test_group_tie_break},
      {"group_sort_order", test_group_sort_order},
      {"group_order_independent", test_group_order_independent},
      {"record_bytes", test_record_bytes},
      {"withheld_header", test_withheld_header},
      {"detection_limit", test_detection_limit},
      {"capacity", test_capacity},
      {"frame_counts", test_frame_counts},
      {"withheld_frames", test_withheld_frames},
      {"cascade_round_trip", test_cascade_round_trip},
      {"cascade_errors", test_cascade_errors},
      {"pgm", test_pgm},
  };

  int passed = 0;
  int failed = 0;
  for (const Test& test : tests) {
    failures.clear();
    try {
      test.body();
    } catch (const std::exception& error) {
      failures.push_back(std::string("exception: ") + error.what());
    }
    if (failures.empty()) {
      ++passed;
      std::printf("PASS %s\n", test.name);
    } else {
      ++failed;
      std::printf("FAIL %s\n", test.name);
      for (const std::string& failure : failures) std::printf("  %s\n", failure.c_str());
    }
    std::fflush(stdout);
  }
  std::printf("%d passed, %d failed\n", passed, failed);
  return failed == 0 ? 0 : 1;
}
