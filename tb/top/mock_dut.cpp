// Stand-in design for checking the testbench itself
#include <map>

#include "bench.h"
#include "kb_model.h"
#include "sensor.h"

namespace tb {
namespace {

class MockDut : public Dut {
 public:
  explicit MockDut(int fault) : fault_(fault) { cascade_.stages.resize(kb::kMaxStages); }
  std::string name() const override { return format("stand-in model (fault %d)", fault_); }
  Time next_event() override { return kNever; }
  void eval(Time now, const PinsIn& in, PinsOut& out) override;

 private:
  void spi(Time now, const PinsIn& in, PinsOut& out);
  uint32_t read_register(uint16_t address);
  void write_register(Time now, uint16_t address, uint32_t value);
  void video_clock(const PinsIn& in, PinsOut& out);
  void frame_done();

  int fault_;
  PinsIn last_;

  // SPI slave
  int bits_ = 0;
  uint32_t shift_ = 0;
  uint8_t command_ = 0;
  uint16_t address_ = 0;
  uint32_t transmit_ = 0;
  int transmit_bit_ = 0;

  // registers and model memory
  uint32_t control_ = 0;
  uint32_t events_ = 0;
  uint32_t irq_enable_ = 0;
  int black_level_ = 0, gain_ = 256;
  uint64_t luma_sum_ = 0, luma_squares_ = 0;
  uint64_t older_sum_ = 0, older_squares_ = 0;
  bool bus_seen_ = false;
  uint64_t header_at_ = ~uint64_t(0);
  uint32_t header_events_ = 0;
  int width_ = 1280, height_ = 720, gap_ = 20, filter_ = 1650, stage_count_ = 8;

  // Frame settings as the frame start sees them. A write reaches them 0.2 us after its last bit,
  // or 2.35 us for WIDTH, HEIGHT and FV_FILTER, as the design's scale sizes are worked out first.
  struct Pending {
    Time due;
    int* target;
    int value;
  };
  std::vector<Pending> pending_;
  int active_width_ = 1280, active_height_ = 720, active_gap_ = 20, active_filter_ = 1650;
  int active_black_level_ = 0, active_gain_ = 256;
  bool model_valid_ = false;
  bool load_failed_ = false;
  kb::Cascade cascade_;
  uint32_t frame_number_reg_ = 0, frame_flags_reg_ = 0, frame_records_reg_ = 0;
  uint32_t raw_reg_ = 0, early_reg_ = 0, late_reg_ = 0;

  // video
  uint64_t index_ = 0;
  uint64_t low_run_ = 0;
  bool armed_ = false, in_frame_ = false, last_fv_ = false, last_lv_ = false;
  uint32_t frame_number_ = 0;
  int frame_serial_ = 0;
  int frame_width_ = 0, frame_height_ = 0, frame_gap_ = 0;
  int frame_black_level_ = 0, frame_gain_ = 256;
  bool frame_scanned_ = false;
  uint64_t line1_ = 0;
  uint64_t delay_ = 7;
  std::vector<uint64_t> line_starts_;
  std::vector<std::vector<uint16_t>> lines_;
  std::map<uint64_t, uint16_t> schedule_;
  uint64_t fv_on_ = ~uint64_t(0), fv_off_ = ~uint64_t(0);
};

void MockDut::eval(Time now, const PinsIn& in, PinsOut& out) {
  spi(now, in, out);
  for (auto it = pending_.begin(); it != pending_.end();) {
    if (it->due > now) {
      ++it;
      continue;
    }
    *it->target = it->value;
    it = pending_.erase(it);
  }
  if (in.sensor_pclk && !last_.sensor_pclk) video_clock(in, out);
  out.video_pclk = !in.sensor_pclk;
  out.irq_n = (fault_ == 7 || !(events_ & irq_enable_)) && (fault_ != 8 || bus_seen_);
  out.sensor_reset_n = !(control_ >> 8 & 1) && (fault_ != 10 || bus_seen_);
  last_ = in;
}

void MockDut::spi(Time now, const PinsIn& in, PinsOut& out) {
  if (in.spi_cs_n) {
    bits_ = 0;
    out.spi_miso = 0;
    return;
  }
  if (last_.spi_cs_n) {
    bits_ = 0;
    command_ = 0;
  }

  // shift in on the rising edge
  if (in.spi_sck && !last_.spi_sck) {
    shift_ = shift_ << 1 | in.spi_mosi;
    ++bits_;
    if (bits_ == 8) command_ = uint8_t(shift_);
    if (bits_ == 24) address_ = uint16_t(shift_);
    if (command_ == 0x02 && bits_ > 24 && (bits_ - 24) % 32 == 0) write_register(now, address_++, shift_);
    if (command_ == 0x03 && bits_ >= 32 && (bits_ - 32) % 32 == 0) {
      transmit_ = read_register(address_++);
      if (fault_ == 4 && address_ == 0x14) transmit_ ^= 1;
      transmit_bit_ = 0;
    }
  }

  // shift out on the falling edge
  if (!in.spi_sck && last_.spi_sck) {
    if (command_ == 0x03 && bits_ >= 32)
      out.spi_miso = transmit_ >> (31 - transmit_bit_++) & 1;
    else
      out.spi_miso = 0;
  }
}

uint32_t MockDut::read_register(uint16_t address) {
  bool load_request = control_ >> 1 & 1;
  switch (address) {
    case 0x0000:
      bus_seen_ = true;
      return 0x4B420001;
    case 0x0001: return control_;
    case 0x0002: return uint32_t(load_request) | uint32_t(model_valid_) << 1 | 1u << 3 | 1u << 4;
    case 0x0003: return events_;
    case 0x0004: return irq_enable_;
    case 0x0008: return uint32_t(width_);
    case 0x0009: return uint32_t(height_);
    case 0x000A: return uint32_t(gap_);
    case 0x000B: return uint32_t(black_level_);
    case 0x000C: return uint32_t(gain_);
    case 0x000D: return uint32_t(stage_count_);
    case 0x000E: return uint32_t(filter_);
    case 0x0010: return frame_number_reg_;
    case 0x0011: return frame_flags_reg_;
    case 0x0012: return frame_records_reg_;
    case 0x0013: return raw_reg_;
    case 0x0014: return early_reg_;
    case 0x0015: return late_reg_;
    case 0x0016: return uint32_t(luma_sum_);
    case 0x0017: return uint32_t(luma_squares_);
    case 0x0018: return uint32_t(luma_squares_ >> 32);
    default: return 0;
  }
}

void MockDut::write_register(Time now, uint16_t address, uint32_t value) {
  bool load_request = control_ >> 1 & 1;
  bool model = address == 0x000D || (address >= 0x0400 && address < 0x0500) || address >= 0x8000;
  if (model && !load_request) {
    events_ |= 1u << 2;
    load_failed_ = true;
    return;
  }

  if (address == 0x0001) {
    if ((value & 2) && !load_request) {
      model_valid_ = false;
      load_failed_ = false;
    }
    if (!(value & 2) && load_request) model_valid_ = !load_failed_;
    control_ = value;
  } else if (address == 0x0003) {
    events_ &= ~value;
  } else if (address == 0x0004) {
    irq_enable_ = value & 0xFF;
  } else if (address == 0x000B) {
    black_level_ = int(value);
    pending_.push_back({now + 200 * kNs, &active_black_level_, black_level_});
  } else if (address == 0x000C) {
    gain_ = int(value);
    pending_.push_back({now + 200 * kNs, &active_gain_, gain_});
  } else if (address == 0x0008) {
    width_ = int(value);
    pending_.push_back({now + 2350 * kNs, &active_width_, width_});
  } else if (address == 0x0009) {
    height_ = int(value);
    pending_.push_back({now + 2350 * kNs, &active_height_, height_});
  } else if (address == 0x000A) {
    gap_ = int(value);
    pending_.push_back({now + 200 * kNs, &active_gap_, gap_});
  } else if (address == 0x000D) {
    stage_count_ = int(value);
  } else if (address == 0x000E) {
    filter_ = int(value);
    pending_.push_back({now + 2350 * kNs, &active_filter_, filter_});
  } else if (address >= 0x0400 && address < 0x0500) {
    kb::Stage& stage = cascade_.stages[address - 0x0400];
    stage.threshold = int32_t(value << 14) >> 14;
    stage.x = value >> 18 & 31;
    stage.y = value >> 23 & 31;
    stage.w = value >> 28 & 1 ? 2 : 1;
    stage.h = value >> 29 & 1 ? 2 : 1;
    if (stage.x + 3 * stage.w > 24 || stage.y + 3 * stage.h > 24) {
      events_ |= 1u << 3;
      load_failed_ = true;
    }
  } else if (address >= 0x8000) {
    int stage = (address - 0x8000) / 128;
    int pair = (address - 0x8000) % 128;
    cascade_.stages[stage].responses[2 * pair] = int16_t(int32_t(value << 23) >> 23);
    cascade_.stages[stage].responses[2 * pair + 1] = int16_t(int32_t(value << 7) >> 23);
  }
}

void MockDut::video_clock(const PinsIn& in, PinsOut& out) {
  ++index_;
  bool fv = in.sensor_fv;
  bool lv = in.sensor_lv;
  bool fv_rose = fv && !last_fv_;
  bool lv_rose = lv && !last_lv_;
  last_fv_ = fv;
  last_lv_ = lv;

  // frame-valid filter and frame start
  if (fv_rose && low_run_ >= uint64_t(active_filter_)) armed_ = true;
  if (fv) {
    low_run_ = 0;
  } else if (++low_run_ == uint64_t(active_filter_)) {
    armed_ = false;
    if (in_frame_) frame_done();
    in_frame_ = false;
  }
  if (armed_ && !in_frame_ && fv && lv_rose) {
    armed_ = false;
    in_frame_ = true;
    ++frame_serial_;
    if (fault_ == 3 && frame_serial_ == 3) delay_ += 2;
    frame_width_ = active_width_;
    frame_height_ = active_height_;
    frame_gap_ = active_gap_ + (fault_ == 5 && frame_serial_ == 2 ? 1 : 0);
    frame_black_level_ = active_black_level_;
    frame_gain_ = active_gain_;
    frame_scanned_ = model_valid_ && (control_ & 1) && !(control_ & 2);
    line1_ = index_ + delay_;
    fv_on_ = line1_;
    fv_off_ = ~uint64_t(0);
    line_starts_.clear();
    lines_.clear();
  }

  // pass the frame's first HEIGHT lines through
  if (in_frame_ && lv) {
    if (lv_rose) {
      line_starts_.push_back(index_);
      lines_.emplace_back();
    }
    lines_.back().push_back(in.sensor_data);
    if (lines_.size() <= size_t(frame_height_)) {
      uint16_t data = in.sensor_data;
      if (fault_ == 2 && frame_serial_ == 1 && lines_.size() == 5 && lines_.back().size() == 9) data ^= 4;
      schedule_[index_ + delay_] = data;
    }
  }

  // events of the header as line H+G+1 starts
  if (index_ == header_at_) events_ |= header_events_;

  // output registers
  out.video_fv = index_ >= fv_on_ && index_ < fv_off_;
  auto it = schedule_.find(index_);
  out.video_lv = it != schedule_.end();
  out.video_data = out.video_lv ? it->second : 0;
  if (it != schedule_.end()) schedule_.erase(it);
}

void MockDut::frame_done() {
  uint32_t number = frame_number_++;
  bool well_formed = lines_.size() == size_t(frame_height_);
  for (const auto& line : lines_) well_formed &= line.size() == size_t(frame_width_);

  kb::Config config;
  config.width = frame_width_;
  config.height = frame_height_;
  config.gap = frame_gap_;
  config.black_level = frame_black_level_;
  config.gain = frame_gain_;
  std::vector<uint8_t> payload;
  kb::FrameResult result;
  if (well_formed) {
    std::vector<uint16_t> raw;
    for (const auto& line : lines_) raw.insert(raw.end(), line.begin(), line.end());
    cascade_.stage_count = stage_count_;
    kb::Cascade used = cascade_;
    used.stages.resize(size_t(stage_count_));
    result = kb::run_frame(config, frame_scanned_ ? &used : nullptr, raw, frame_width_, frame_height_, number);
    payload = result.payload;
    luma_sum_ = result.luma_sum + (fault_ == 6 ? 1 : 0);
    luma_squares_ = result.luma_squares;

    // Fault 9 shows the statistics of the frame before, once there is one.
    if (fault_ == 9 && older_sum_) {
      std::swap(luma_sum_, older_sum_);
      std::swap(luma_squares_, older_squares_);
    } else {
      older_sum_ = luma_sum_;
      older_squares_ = luma_squares_;
    }
  } else {
    payload = kb::build_payload(number, kb::kFlagWithheld | kb::kFlagMalformed, {}, frame_width_);
    events_ |= 1u << 4;
  }
  if (fault_ == 1 && number == 2) payload[20] ^= 0x10;

  // embedded lines at the line period of the last two lines
  size_t count = line_starts_.size();
  uint64_t period = count >= 2 ? line_starts_[count - 1] - line_starts_[count - 2] : uint64_t(frame_width_) + 64;
  for (int j = 0; j < 4; ++j) {
    uint64_t start = line1_ + uint64_t(frame_height_ + frame_gap_ + j) * period;
    for (int x = 0; x < frame_width_; ++x) schedule_[start + x] = uint16_t(payload[size_t(j * frame_width_ + x)] << 2);
  }
  fv_off_ = line1_ + uint64_t(frame_height_ + frame_gap_ + 4) * period;
  header_at_ = line1_ + uint64_t(frame_height_ + frame_gap_) * period;
  header_events_ = 1u | (payload[8] & 1u) << 1 | (payload[8] >> 2 & 1u) << 6 | (payload[8] >> 1 & 1u) << 7;

  // Fault 11 raises OVERRUN with a header that does not carry it.
  if (fault_ == 11 && number == 1) header_events_ |= 1u << 6;

  frame_number_reg_ = number;
  frame_flags_reg_ = uint32_t(payload[8] | payload[9] << 8);
  frame_records_reg_ = uint32_t(payload[10] | payload[11] << 8);
  raw_reg_ = uint32_t(result.raw.size());
  early_reg_ = uint32_t(result.early_evaluations);
  late_reg_ = uint32_t(result.late_evaluations);
}

}  // namespace

std::unique_ptr<Dut> make_dut(const DutOptions& options) { return std::make_unique<MockDut>(options.fault); }

}  // namespace tb
