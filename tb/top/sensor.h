// Sensor driver and capture reference
#pragma once

#include <deque>

#include "bench.h"
#include "kb_model.h"

namespace tb {

constexpr double kPixelPeriodPs = 1e6 / 74.25;

struct Sample {
  uint16_t data = 0;
  uint8_t lv = 0;
  uint8_t fv = 0;
  uint32_t tag = 0;
};

// Line and frame timing of one frame sent by the sensor
struct Shape {
  int fv_lead = 40;
  int hblank = 64;
  int hblank_jitter = 0;
  int fv_tail = 16;
  int vblank_lines = 30;
  int vblank_jitter = 0;
  int lines = -1;
  int short_line = -1;
  int long_line = -1;
  int line_change = 6;
  int frame_clocks = 0;
  int glitch_line = -1;
  int glitch_clocks = 1;
  int glitch_lines = 0;
};

class SensorDriver : public Agent {
 public:
  SensorDriver(double ppm_limit, uint32_t seed) : clock_(kPixelPeriodPs, ppm_limit, seed), random_(seed + 1) {}
  Time next() const override { return clock_.next_edge(); }
  void fire(Time now, PinsIn& pins) override;

  void append_frame(const kb::Frame& image, const Shape& shape, uint32_t tag);
  void append_idle(int clocks, bool fv = false);
  void append(const Sample& sample) { queue_.push_back(sample); }
  size_t queued() const { return queue_.size(); }
  void clear() { queue_.clear(); }
  uint64_t edges() const { return edges_; }
  DriftClock& clock() { return clock_; }
  void stop_clock(Time now);
  void start_clock(Time at) { clock_.start(at); }

  std::function<void(uint64_t index, const Sample& sample)> on_sample;

 private:
  DriftClock clock_;
  std::mt19937 random_;
  std::deque<Sample> queue_;
  Sample current_;
  uint64_t edges_ = 0;
  bool stopping_ = false;
};

struct InputLine {
  uint64_t start = 0;
  std::vector<uint16_t> samples;
};

struct InputFrame {
  int serial = 0;
  uint32_t number = 0;
  int epoch = 0;
  uint32_t tag = 0;
  uint64_t start = 0;
  uint64_t end = 0;
  Time start_time = 0;
  Time end_time = 0;
  bool ended = false;
  bool cut = false;
  std::vector<InputLine> lines;
};

// Frame acceptance of the interface description, applied to the pins
class CaptureReference {
 public:
  void set_filter(int clocks) { filter_ = clocks; }
  void sample(uint64_t index, const Sample& sample, Time now);
  void reset(Time now);
  void release();
  bool in_reset() const { return in_reset_; }
  int epoch() const { return epoch_; }

  std::function<void(InputFrame&)> on_start;
  std::function<void(InputFrame&)> on_end;
  std::deque<InputFrame> frames;

 private:
  InputFrame* open_ = nullptr;
  int filter_ = 1650;
  int serial_ = 0;
  uint32_t next_number_ = 0;
  int epoch_ = 0;
  bool in_reset_ = false;
  bool armed_ = false;
  bool last_fv_ = false;
  bool last_lv_ = false;
  uint64_t low_run_ = 0;
};

}  // namespace tb
