// Output decoder and scoreboard
#pragma once

#include <map>
#include <set>

#include "sensor.h"
#include "spi_host.h"

namespace tb {

// Register addresses and bits of the interface description
enum Register : uint16_t {
  kId = 0x0000,
  kControl = 0x0001,
  kStatus = 0x0002,
  kEvents = 0x0003,
  kIrqEnable = 0x0004,
  kWidth = 0x0008,
  kHeight = 0x0009,
  kGap = 0x000A,
  kBlackLevel = 0x000B,
  kGain = 0x000C,
  kStageCount = 0x000D,
  kFvFilter = 0x000E,
  kFrameNumber = 0x0010,
  kLumaSum = 0x0016,
  kLineCount = 0x001A,
  kStageParam = 0x0400,
  kResponse = 0x8000,
};

constexpr uint32_t kSensorReset = 1u << 8;

struct OutputLine {
  uint64_t start = 0;
  Time start_time = 0;
  std::vector<uint16_t> samples;
};

struct OutputFrame {
  int serial = 0;
  uint64_t fv_rise = 0;
  uint64_t fv_fall = 0;
  Time start_time = 0;
  Time end_time = 0;
  bool complete = true;
  std::vector<OutputLine> lines;
};

class VideoMonitor : public Observer {
 public:
  explicit VideoMonitor(const SensorDriver& sensor) : sensor_(sensor) {}
  void observe(Time now, const PinsIn& in, const PinsOut& out) override;
  void flush(Time now);
  uint64_t rising_edges() const { return rising_; }
  Time last_rise() const { return last_rise_time_; }

  std::function<void(OutputFrame&)> on_frame;
  int stray_lines = 0;

 private:
  const SensorDriver& sensor_;
  std::unique_ptr<OutputFrame> open_;
  int serial_ = 0;
  bool last_clock_ = false;
  bool last_lv_ = false;
  uint64_t rising_ = 0;
  uint64_t last_index_ = 0;
  Time last_rise_time_ = 0;
};

// EVENTS bits of the interface description
constexpr uint32_t kEventHeader = 1u << 0;
constexpr uint32_t kEventWithheld = 1u << 1;
constexpr uint32_t kEventWriteRefused = 1u << 2;
constexpr uint32_t kEventFeatureRefused = 1u << 3;
constexpr uint32_t kEventMalformed = 1u << 4;
constexpr uint32_t kEventClockLoss = 1u << 5;
constexpr uint32_t kEventOverrun = 1u << 6;
constexpr uint32_t kEventLate = 1u << 7;

// Time of the rising SCK edge of bit n of a transfer, counted from the command byte
Time spi_bit_time(const SpiTransfer& transfer, size_t bit);

// Expected EVENTS and IRQ_ENABLE over time, and the irq_n level seen on the pin.
// Each change of the design's state is known only within a time window, so the
// level of irq_n is judged only where the expectation is settled.
class IrqChecker : public Observer {
 public:
  void observe(Time now, const PinsIn& in, const PinsOut& out) override;

  void event(Time begin, Time end, uint32_t bits, const std::string& cause);
  size_t maybe_event(Time begin, Time end, uint32_t bits, const std::string& cause);
  void close(size_t change, Time end) { changes_[change].end = end; }
  void enable(Time begin, Time end, uint32_t bits);
  void control_reset(Time begin, Time end);
  void transfer_done(const SpiTransfer& transfer);
  void finish(Results& results, Time end);

  // time at which word k of a write takes effect
  Time word_time(const SpiTransfer& transfer, size_t word) const { return spi_bit_time(transfer, 55 + 32 * word); }
  int falls() const { return falls_; }
  Time first_fall(Time from) const;

 private:
  enum Kind { kSet, kMaybe, kClear, kEnable, kReset, kRead };
  struct Change {
    Time begin = 0;
    Time end = 0;
    Kind kind = kSet;
    uint32_t bits = 0;
    std::string cause;
  };

  std::vector<Change> changes_;
  std::vector<std::pair<Time, bool>> edges_;
  bool level_low_ = false;
  bool started_ = false;
  int falls_ = 0;
};

// sensor_reset_n against CONTROL.SENSOR_RESET over the whole run. The pin is high
// during the control reset and CONTROL resets to 0, so it is high from power-up.
class ResetPinChecker : public Observer {
 public:
  void observe(Time now, const PinsIn& in, const PinsOut& out) override;
  void transfer_done(const SpiTransfer& transfer);
  void control_reset(Time begin, Time end) { changes_.push_back(Change{begin, end, true, "control reset"}); }
  void finish(Results& results, Time end);

 private:
  struct Change {
    Time begin = 0;
    Time end = 0;
    bool high = true;
    std::string cause;
  };
  std::vector<Change> changes_;
  std::vector<std::pair<Time, bool>> edges_;
  bool started_ = false;
  bool high_ = true;
};

// Model state that applies to frames starting from a given pixel clock
struct ModelState {
  const kb::Cascade* cascade = nullptr;
  bool enable = true;
};

// Frames touching a window may show the listed disturbances
struct Window {
  uint64_t begin = 0;
  uint64_t end = ~uint64_t(0);
  uint16_t allowed = 0;
  bool cut = false;
  bool missing = false;
  std::string reason;
};

struct Outcome {
  int serial = 0;
  int epoch = 0;
  uint32_t number = 0;
  uint16_t flags = 0;
  int records = 0;
  uint64_t start = 0;
  Time output_start = 0;
  Time output_time = 0;
  bool matched_model = false;
  std::vector<uint8_t> payload;
};

class Scoreboard {
 public:
  Scoreboard(Results& results, SpiHost& spi, const SensorDriver& sensor)
      : results_(results), spi_(spi), sensor_(sensor) {}

  kb::Config config;
  bool regular_timing = true;
  bool check_registers = true;
  int max_delay = 4096;
  IrqChecker* irq = nullptr;
  bool skew_luma = false;
  bool skew_limit = false;

  void set_model(uint64_t from, const kb::Cascade* cascade, bool enable = true);
  void set_overrun(uint64_t from, bool expected) { overruns_.emplace_back(from, expected); }
  void set_config(uint64_t from, const kb::Config& value);
  size_t add_window(const Window& window) {
    windows_.push_back(window);
    return windows_.size() - 1;
  }
  Window& window(size_t index) { return windows_[index]; }
  void input_started(InputFrame& frame);
  void input_ended(InputFrame& frame);
  void output_frame(OutputFrame& frame);
  void finish(Time now);
  uint64_t line_period_estimate() const;
  int output_frames = 0;

  std::vector<Outcome> outcomes;
  std::set<int> delays;
  int register_reads_pending = 0;
  std::deque<InputFrame>* inputs = nullptr;

 private:
  struct Expected {
    bool well_formed = false;
    uint16_t base = 0;
    uint16_t allowed = 0;
    bool cut = false;
    bool missing = false;
    kb::Config config;
    kb::FrameResult result;
  };
  Expected expectation(const InputFrame& frame);
  void check_video(const OutputFrame& out, const InputFrame& in, const std::string& name, uint64_t delay,
                   size_t video_lines);
  void check_timing(const OutputFrame& out, size_t video_lines, const std::string& name, const kb::Config& config);
  void check_payload(const OutputFrame& out, const InputFrame& in, size_t video_lines, const std::string& name,
                     const Expected& expected);
  void read_registers(const std::string& name, uint32_t number, uint16_t flags, int records,
                      const kb::FrameResult* result);
  void account_missing(const InputFrame& upto);
  kb::Config config_at(uint64_t index) const;
  ModelState model_at(uint64_t index) const;
  bool overrun_at(uint64_t index) const;
  bool well_formed(const InputFrame& frame, const kb::Config& config) const;
  void overrun_unknown(const InputFrame& frame, const std::string& cause);
  void close_overrun_windows();

  Results& results_;
  SpiHost& spi_;
  const SensorDriver& sensor_;
  std::vector<std::pair<uint64_t, ModelState>> timeline_;
  std::vector<std::pair<uint64_t, bool>> overruns_;
  std::vector<std::pair<uint64_t, kb::Config>> configs_;
  std::set<int> headed_serials_;
  std::vector<Window> windows_;
  std::set<int> output_serials_;
  std::set<int> missing_reported_;
  uint64_t last_header_index_ = 0;
  std::vector<std::pair<int, size_t>> open_overruns_;

  // luma statistics of every well-formed input frame, by serial
  struct Luma {
    uint64_t sum = 0;
    uint64_t squares = 0;
  };
  std::map<int, Luma> luma_;
  bool luma_expected(Time read_time, Luma& expected, std::string& source) const;
};

std::string describe_flags(uint16_t flags);

}  // namespace tb
