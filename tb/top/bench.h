// Top-level testbench kernel
#pragma once

#include <cstdint>
#include <cstdio>
#include <functional>
#include <memory>
#include <random>
#include <string>
#include <vector>

namespace tb {

using Time = uint64_t;
constexpr Time kNever = ~Time(0);
constexpr Time kNs = 1000;
constexpr Time kUs = 1000 * kNs;
constexpr Time kMs = 1000 * kUs;

struct PinsIn {
  uint8_t sensor_pclk = 0;
  uint16_t sensor_data = 0;
  uint8_t sensor_lv = 0;
  uint8_t sensor_fv = 0;
  uint8_t spi_sck = 0;
  uint8_t spi_cs_n = 1;
  uint8_t spi_mosi = 0;
  uint8_t osc_25m = 0;
};

struct PinsOut {
  uint8_t video_pclk = 0;
  uint16_t video_data = 0;
  uint8_t video_lv = 0;
  uint8_t video_fv = 0;
  uint8_t spi_miso = 0;
  uint8_t irq_n = 1;
  uint8_t sensor_reset_n = 1;
};

// Design under test, either the Verilated kb_top or the C++ stand-in
class Dut {
 public:
  virtual ~Dut() = default;
  virtual void eval(Time now, const PinsIn& in, PinsOut& out) = 0;
  virtual Time next_event() = 0;
  virtual void finish() {}
  virtual std::string name() const = 0;
};

struct DutOptions {
  std::string coverage_file;
  int fault = 0;
};

std::unique_ptr<Dut> make_dut(const DutOptions& options);

class Agent {
 public:
  virtual ~Agent() = default;
  virtual Time next() const = 0;
  virtual void fire(Time now, PinsIn& pins) = 0;
};

class Observer {
 public:
  virtual ~Observer() = default;
  virtual void observe(Time now, const PinsIn& in, const PinsOut& out) = 0;
};

// Pass and fail counts, one per check group
class Results {
 public:
  void pass(const std::string& group, const std::string& note = "");
  void fail(const std::string& group, const std::string& reason);
  int passed() const { return passed_; }
  int failed() const { return failed_; }
  const std::vector<std::string>& failures() const { return failures_; }

 private:
  int passed_ = 0;
  int failed_ = 0;
  std::vector<std::string> failures_;
};

// Collects the errors of one check group and reports it once
class Check {
 public:
  Check(Results& results, std::string group) : results_(results), group_(std::move(group)) {}
  ~Check() { close(); }
  void error(const std::string& text);
  void expect(bool condition, const std::string& text) {
    if (!condition) error(text);
  }
  void note(const std::string& text) { note_ = text; }
  bool ok() const { return errors_ == 0; }
  void close();

 private:
  Results& results_;
  std::string group_;
  std::string first_;
  std::string note_;
  int errors_ = 0;
  bool closed_ = false;
};

std::string format(const char* fmt, ...) __attribute__((format(printf, 1, 2)));
void log(const char* fmt, ...) __attribute__((format(printf, 1, 2)));

// Clock with a slowly wandering frequency error
class DriftClock {
 public:
  DriftClock(double period_ps, double ppm_limit, uint32_t seed);
  Time next_edge() const { return running_ ? Time(edge_) : kNever; }
  bool level() const { return level_; }
  void advance();
  void stop();
  void start(Time at);
  bool running() const { return running_; }
  double ppm() const { return ppm_; }
  double period_ps() const { return period_; }
  void set_period(double period_ps) { period_ = period_ps; }

 private:
  double period_;
  double limit_;
  double ppm_ = 0.0;
  double edge_ = 0.0;
  bool level_ = false;
  bool running_ = true;
  std::mt19937 random_;
};

class Bench {
 public:
  explicit Bench(std::unique_ptr<Dut> dut) : dut_(std::move(dut)) {}
  void add(Agent* agent) { agents_.push_back(agent); }
  void add(Observer* observer) { observers_.push_back(observer); }
  Time now() const { return now_; }
  const Time* clock() const { return &now_; }
  void step();
  bool run_until(const std::function<bool()>& done, Time timeout);
  void run_for(Time duration);
  void finish() { dut_->finish(); }
  Dut& dut() { return *dut_; }

  PinsIn in;
  PinsOut out;

 private:
  std::unique_ptr<Dut> dut_;
  std::vector<Agent*> agents_;
  std::vector<Observer*> observers_;
  Time now_ = 0;
};

// 25 MHz oscillator
class Oscillator : public Agent {
 public:
  Oscillator(double ppm_limit, uint32_t seed) : clock_(40000.0, ppm_limit, seed) {}
  Time next() const override { return clock_.next_edge(); }
  void fire(Time, PinsIn& pins) override {
    clock_.advance();
    pins.osc_25m = clock_.level();
  }
  DriftClock& clock() { return clock_; }

 private:
  DriftClock clock_;
};

}  // namespace tb
