// Top-level testbench kernel
#include "bench.h"

#include <algorithm>
#include <cstdarg>
#include <stdexcept>

namespace tb {

std::string format(const char* fmt, ...) {
  char buffer[1024];
  va_list args;
  va_start(args, fmt);
  vsnprintf(buffer, sizeof buffer, fmt, args);
  va_end(args);
  return buffer;
}

void log(const char* fmt, ...) {
  va_list args;
  va_start(args, fmt);
  vprintf(fmt, args);
  va_end(args);
  printf("\n");
  fflush(stdout);
}

void Results::pass(const std::string& group, const std::string& note) {
  ++passed_;
  log("PASS %s%s%s", group.c_str(), note.empty() ? "" : ": ", note.c_str());
}

void Results::fail(const std::string& group, const std::string& reason) {
  ++failed_;
  failures_.push_back(group + ": " + reason);
  log("FAIL %s: %s", group.c_str(), reason.c_str());
}

void Check::error(const std::string& text) {
  if (errors_ < 4) log("  %s: %s", group_.c_str(), text.c_str());
  if (errors_ == 0) first_ = text;
  ++errors_;
}

void Check::close() {
  if (closed_) return;
  closed_ = true;
  if (errors_ == 0)
    results_.pass(group_, note_);
  else
    results_.fail(group_, errors_ == 1 ? first_ : format("%s (and %d more)", first_.c_str(), errors_ - 1));
}

DriftClock::DriftClock(double period_ps, double ppm_limit, uint32_t seed)
    : period_(period_ps), limit_(ppm_limit), random_(seed) {
  std::uniform_real_distribution<double> start(-ppm_limit, ppm_limit);
  ppm_ = start(random_);
  edge_ = period_ps / 2;
}

void DriftClock::advance() {
  level_ = !level_;

  // Wander a little every cycle and reflect at the limit.
  if (level_ && limit_ > 0) {
    std::uniform_real_distribution<double> step(-0.4, 0.4);
    ppm_ += step(random_);
    if (ppm_ > limit_) ppm_ = 2 * limit_ - ppm_;
    if (ppm_ < -limit_) ppm_ = -2 * limit_ - ppm_;
  }
  edge_ += period_ * (1.0 + ppm_ * 1e-6) / 2.0;
}

void DriftClock::stop() { running_ = false; }

void DriftClock::start(Time at) {
  running_ = true;
  level_ = false;
  edge_ = double(at);
}

void Bench::step() {
  Time next = dut_->next_event();
  for (Agent* agent : agents_) next = std::min(next, agent->next());
  if (next == kNever) {
    log("bench: nothing left to simulate at %.3f us", now_ / 1e6);
    throw std::runtime_error("simulation ran out of events");
  }
  now_ = next;

  for (Agent* agent : agents_)
    if (agent->next() == now_) agent->fire(now_, in);
  dut_->eval(now_, in, out);
  for (Observer* observer : observers_) observer->observe(now_, in, out);
}

bool Bench::run_until(const std::function<bool()>& done, Time timeout) {
  Time limit = now_ + timeout;
  while (!done()) {
    if (now_ >= limit) return false;
    step();
  }
  return true;
}

void Bench::run_for(Time duration) {
  Time limit = now_ + duration;
  while (now_ < limit) step();
}

}  // namespace tb
