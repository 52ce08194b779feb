// SPI host, mode 0
#include "spi_host.h"

#include <algorithm>

namespace tb {

uint32_t SpiTransfer::word(int index) const {
  size_t first = 4 + 4 * size_t(index);
  uint32_t value = 0;
  for (size_t i = 0; i < 4; ++i) value = value << 8 | miso.at(first + i);
  return value;
}

Time SpiHost::next() const { return next_; }

void SpiHost::enqueue(const SpiHandle& transfer, bool urgent) {
  transfer->setup = setup;
  transfer->half_period = half_period;
  if (urgent)
    queue_.push_front(transfer);
  else
    queue_.push_back(transfer);
  if (state_ == State::kIdle && next_ == kNever) next_ = std::max(*now_ + kNs, free_at_);
}

SpiHandle SpiHost::write(uint16_t address, const std::vector<uint32_t>& words, bool urgent) {
  auto transfer = std::make_shared<SpiTransfer>();
  transfer->address = address;
  transfer->mosi = {0x02, uint8_t(address >> 8), uint8_t(address)};
  for (uint32_t word : words)
    for (int shift = 24; shift >= 0; shift -= 8) transfer->mosi.push_back(uint8_t(word >> shift));
  enqueue(transfer, urgent);
  return transfer;
}

SpiHandle SpiHost::read(uint16_t address, int words, bool urgent) {
  auto transfer = std::make_shared<SpiTransfer>();
  transfer->address = address;
  transfer->read_words = words;
  transfer->mosi = {0x03, uint8_t(address >> 8), uint8_t(address), 0x00};
  transfer->mosi.resize(4 + 4 * size_t(words), 0x00);
  enqueue(transfer, urgent);
  return transfer;
}

SpiHandle SpiHost::raw(const std::vector<uint8_t>& bytes) {
  auto transfer = std::make_shared<SpiTransfer>();
  transfer->mosi = bytes;
  enqueue(transfer, false);
  return transfer;
}

void SpiHost::fire(Time now, PinsIn& pins) {
  auto mosi_bit = [&](size_t bit) { return uint8_t(active_->mosi[bit / 8] >> (7 - bit % 8) & 1); };
  size_t bits = active_ ? active_->mosi.size() * 8 : 0;

  switch (state_) {
    // CS_N falls with the first bit on MOSI
    case State::kIdle:
      active_ = queue_.front();
      queue_.pop_front();
      active_->miso.assign(active_->mosi.size(), 0);
      active_->started = now;
      bit_ = 0;
      pins.spi_cs_n = 0;
      pins.spi_mosi = mosi_bit(0);
      next_ = now + active_->setup;
      state_ = State::kRise;
      break;

    // sample MISO on the rising edge
    case State::kRise:
      pins.spi_sck = 1;
      if (out_->spi_miso) active_->miso[bit_ / 8] |= uint8_t(1u << (7 - bit_ % 8));
      ++bit_;
      next_ = now + half_period;
      state_ = State::kFall;
      break;

    // change MOSI on the falling edge
    case State::kFall:
      pins.spi_sck = 0;
      if (bit_ < bits) {
        pins.spi_mosi = mosi_bit(bit_);
        next_ = now + half_period;
        state_ = State::kRise;
      } else {
        next_ = now + hold;
        state_ = State::kEnd;
      }
      break;

    case State::kEnd: {
      pins.spi_cs_n = 1;
      pins.spi_mosi = 0;
      free_at_ = now + cs_high;
      state_ = State::kIdle;
      next_ = queue_.empty() ? kNever : free_at_;
      ++transfers;
      SpiHandle finished = active_;
      active_.reset();
      finished->ended = now;
      finished->done = true;
      if (on_finished) on_finished(*finished);
      if (finished->on_done) finished->on_done(*finished);
      break;
    }
  }
}

}  // namespace tb
