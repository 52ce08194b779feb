// Testbench environment and host procedures
#pragma once

#include <chrono>
#include <deque>
#include <map>

#include "checker.h"

namespace tb {

constexpr uint32_t kIdValue = 0x4B420001;
constexpr uint32_t kEngineEnable = 1u << 0;
constexpr uint32_t kLoadRequest = 1u << 1;
constexpr uint32_t kCaptureReset = 1u << 4;
constexpr uint32_t kEngineReset = 1u << 5;
constexpr uint32_t kOutputReset = 1u << 6;
constexpr uint32_t kEngineIdle = 1u << 0;
constexpr uint32_t kModelValid = 1u << 1;
constexpr uint32_t kSensorPllLock = 1u << 3;
constexpr uint32_t kSensorClockActive = 1u << 4;
constexpr uint32_t kCaptureInReset = 1u << 5;
constexpr uint32_t kEngineInReset = 1u << 6;
constexpr uint32_t kOutputInReset = 1u << 7;
constexpr uint32_t kIrqDefault = 0xFF;

struct Options {
  std::string scenario;
  std::string cases = "tests/cases";
  std::string frames = "build/model/frames";
  std::string coverage;
  uint32_t seed = 1;
  int fault = 0;
  int frame_count = 0;
  std::string skew;
  double sensor_ppm = 200.0;
  double oscillator_ppm = 50.0;
};

// Calls back on every evaluation of the design
class PinWatch : public Observer {
 public:
  void observe(Time now, const PinsIn&, const PinsOut& out) override {
    if (on_step) on_step(now, out);
  }
  std::function<void(Time, const PinsOut&)> on_step;
};

// A scenario cannot go on, for example a time-out or a missing file
class Abort : public std::runtime_error {
 public:
  using std::runtime_error::runtime_error;
};

class Env {
 public:
  explicit Env(const Options& options);

  Options options;
  Results results;
  Bench bench;
  Oscillator oscillator;
  SensorDriver sensor;
  SpiHost spi;
  VideoMonitor monitor;
  IrqChecker irq;
  ResetPinChecker reset_pin;
  CaptureReference capture;
  Scoreboard board;
  uint32_t control = 0;
  uint32_t irq_enable = 0;
  bool irq_service = true;
  bool vary_luma = false;
  uint32_t load_events = 0;
  Shape shape;

  // register access
  void wait(const SpiHandle& transfer, Time timeout = 100 * kMs);
  uint32_t read(uint16_t address);
  std::vector<uint32_t> read_burst(uint16_t address, int words);
  void write(uint16_t address, uint32_t value);
  void write_burst(uint16_t address, const std::vector<uint32_t>& words);
  void set_control(uint32_t value);
  uint32_t poll(uint16_t address, uint32_t mask, uint32_t value, Time timeout, const std::string& what);
  void enable_irq(uint32_t mask);
  uint32_t read_events();

  // host procedures
  void power_up();
  void configure(int width, int height, int gap, int fv_filter);
  void set_gap(int gap);
  void set_luma(int black_level, int gain);
  using Writes = std::vector<std::pair<uint16_t, std::vector<uint32_t>>>;
  bool load(const kb::Cascade& cascade, const std::string& name, bool expect_valid = true,
            const Writes* writes = nullptr, const std::function<void()>& before_commit = nullptr);
  const kb::Cascade& keep(const kb::Cascade& cascade);

  // video
  const kb::Frame& image(const std::string& name);
  kb::Frame variant(const kb::Frame& image, int index);
  const kb::Cascade& cascade(const std::string& name);
  void play(const kb::Frame& image, int count = 1);
  void play(const std::vector<kb::Frame>& images, int count);
  void wait_outputs(int count, const std::string& what);
  void wait_line(int serial, int line, const std::string& what);
  void wait_input_end(int serial, const std::string& what);
  int next_serial() const;
  Time frame_time() const;
  uint64_t period() const { return uint64_t(board.config.width + shape.hblank); }

  int finish();

 private:
  std::map<std::string, kb::Frame> images_;
  std::map<std::string, kb::Cascade> cascades_;
  void service_irq(Time now, const PinsOut& out);
  void watch_power_up(Time now, const PinsOut& out);
  void step_luma();

  std::deque<kb::Cascade> kept_;
  PinWatch watch_;
  std::chrono::steady_clock::time_point started_ = std::chrono::steady_clock::now();
  uint32_t next_tag_ = 1;
  uint32_t serviced_events_ = 0;
  bool servicing_ = false;
  Time service_after_ = 0;
  int services_ = 0;

  // BLACK_LEVEL and GAIN written in every frame for the next one
  int luma_steps_ = 0;
  int luma_serial_ = 0;
  bool luma_writing_ = false;

  // irq_n and sensor_reset_n from power-up to the first correct ID
  struct PowerUpPin {
    uint64_t lows = 0;
    Time low_first = kNever;
    Time low_last = 0;
    void sample(Time now, bool high);
  };
  bool bus_up_ = false;
  uint64_t power_up_samples_ = 0;
  Time power_up_first_ = kNever;
  PowerUpPin power_up_irq_;
  PowerUpPin power_up_reset_;
  void judge_power_up(const std::string& pin, const PowerUpPin& samples, const std::string& reason);
};

std::vector<uint32_t> stage_words(const kb::Cascade& cascade);
std::vector<uint32_t> response_words(const kb::Cascade& cascade, int first_stage, int stages);

}  // namespace tb
