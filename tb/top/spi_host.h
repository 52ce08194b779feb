// SPI host, mode 0
#pragma once

#include <deque>

#include "bench.h"

namespace tb {

struct SpiTransfer {
  std::vector<uint8_t> mosi;
  std::vector<uint8_t> miso;
  int read_words = 0;
  uint16_t address = 0;
  Time setup = 20 * kNs;
  Time half_period = 20 * kNs;
  Time started = 0;
  Time ended = 0;
  bool done = false;
  std::function<void(SpiTransfer&)> on_done;

  uint32_t word(int index) const;
};

using SpiHandle = std::shared_ptr<SpiTransfer>;

class SpiHost : public Agent {
 public:
  SpiHost(const Time* clock, const PinsOut* pins) : now_(clock), out_(pins) {}
  Time next() const override;
  void fire(Time now, PinsIn& pins) override;

  SpiHandle write(uint16_t address, const std::vector<uint32_t>& words, bool urgent = false);
  SpiHandle read(uint16_t address, int words, bool urgent = false);
  SpiHandle raw(const std::vector<uint8_t>& bytes);
  bool idle() const { return state_ == State::kIdle && queue_.empty(); }

  Time half_period = 20 * kNs;
  Time setup = 40 * kNs;
  Time hold = 20 * kNs;
  Time cs_high = 100 * kNs;
  uint64_t transfers = 0;
  std::function<void(const SpiTransfer&)> on_finished;

 private:
  enum class State { kIdle, kRise, kFall, kEnd };
  void enqueue(const SpiHandle& transfer, bool urgent);

  const Time* now_;
  const PinsOut* out_;
  std::deque<SpiHandle> queue_;
  SpiHandle active_;
  State state_ = State::kIdle;
  Time next_ = kNever;
  Time free_at_ = 0;
  size_t bit_ = 0;
};

}  // namespace tb
