// Testbench environment and host procedures
#include "env.h"

#include <algorithm>
#include <chrono>

namespace tb {

std::vector<uint32_t> stage_words(const kb::Cascade& cascade) {
  std::vector<uint32_t> words;
  for (const kb::Stage& stage : cascade.stages)
    words.push_back((uint32_t(stage.threshold) & 0x3FFFF) | uint32_t(stage.x) << 18 | uint32_t(stage.y) << 23 |
                    uint32_t(stage.w == 2) << 28 | uint32_t(stage.h == 2) << 29);
  return words;
}

std::vector<uint32_t> response_words(const kb::Cascade& cascade, int first_stage, int stages) {
  std::vector<uint32_t> words;
  for (int t = first_stage; t < first_stage + stages; ++t)
    for (int i = 0; i < 128; ++i) {
      const auto& responses = cascade.stages[size_t(t)].responses;
      words.push_back((uint32_t(responses[2 * i]) & 0x1FF) | (uint32_t(responses[2 * i + 1]) & 0x1FF) << 16);
    }
  return words;
}

Env::Env(const Options& settings)
    : options(settings),
      bench(make_dut(DutOptions{settings.coverage, settings.fault})),
      oscillator(settings.oscillator_ppm, settings.seed),
      sensor(settings.sensor_ppm, settings.seed + 7),
      spi(bench.clock(), &bench.out),
      monitor(sensor),
      board(results, spi, sensor) {
  bench.add(&oscillator);
  bench.add(&sensor);
  bench.add(&spi);
  bench.add(&monitor);
  bench.add(&irq);
  bench.add(&reset_pin);
  bench.add(&watch_);

  // connect the reference capture, the scoreboard and the interrupt host
  sensor.on_sample = [this](uint64_t index, const Sample& sample) { capture.sample(index, sample, bench.now()); };
  capture.on_start = [this](InputFrame& frame) { board.input_started(frame); };
  capture.on_end = [this](InputFrame& frame) { board.input_ended(frame); };
  monitor.on_frame = [this](OutputFrame& frame) { board.output_frame(frame); };
  board.inputs = &capture.frames;
  board.irq = &irq;
  spi.on_finished = [this](const SpiTransfer& transfer) {
    irq.transfer_done(transfer);
    reset_pin.transfer_done(transfer);
  };
  watch_.on_step = [this](Time now, const PinsOut& out) {
    watch_power_up(now, out);
    service_irq(now, out);
    step_luma();
  };
  board.skew_luma = options.skew == "luma";
  board.skew_limit = options.skew == "limit";
  log("bench: %s, seed %u, sensor drift %.0f ppm, oscillator drift %.0f ppm", bench.dut().name().c_str(),
      options.seed, options.sensor_ppm, options.oscillator_ppm);
}

void Env::wait(const SpiHandle& transfer, Time timeout) {
  if (!bench.run_until([&] { return transfer->done; }, timeout))
    throw Abort(format("SPI transfer at 0x%04x did not finish", transfer->address));
}

uint32_t Env::read(uint16_t address) {
  SpiHandle transfer = spi.read(address, 1);
  wait(transfer);
  return transfer->word(0);
}

std::vector<uint32_t> Env::read_burst(uint16_t address, int words) {
  SpiHandle transfer = spi.read(address, words);
  wait(transfer);
  std::vector<uint32_t> values;
  for (int i = 0; i < words; ++i) values.push_back(transfer->word(i));
  return values;
}

void Env::write(uint16_t address, uint32_t value) { wait(spi.write(address, {value})); }

void Env::write_burst(uint16_t address, const std::vector<uint32_t>& words) { wait(spi.write(address, words)); }

void Env::set_control(uint32_t value) {
  control = value;
  write(kControl, value);
}

uint32_t Env::poll(uint16_t address, uint32_t mask, uint32_t value, Time timeout, const std::string& what) {
  Time deadline = bench.now() + timeout;
  for (;;) {
    uint32_t word = read(address);
    if ((word & mask) == value) return word;
    if (bench.now() > deadline)
      throw Abort(format("time-out after %.1f us waiting for %s (last read 0x%08x)", timeout / 1e6, what.c_str(), word));
    bench.run_for(2 * kUs);
  }
}

void Env::enable_irq(uint32_t mask) {
  irq_enable = mask;
  if (options.skew == "irq") {
    mask &= ~kEventHeader;
    log("irq: IRQ_ENABLE written as 0x%02x, expected as 0x%02x (--skew irq)", mask, irq_enable);
  }
  write(kIrqEnable, mask);
  if (mask != irq_enable) irq.enable(bench.now() + kUs, bench.now() + 2 * kUs, irq_enable);
}

uint32_t Env::read_events() {
  uint32_t events = read(kEvents) | serviced_events_;
  serviced_events_ = 0;
  return events;
}

// Interrupt host: on irq_n low, read EVENTS and clear the enabled bits it shows.
void Env::service_irq(Time now, const PinsOut& out) {
  if (out.irq_n || !irq_service || servicing_ || now < service_after_) return;
  servicing_ = true;
  SpiHandle read = spi.read(kEvents, 1);
  read->on_done = [this](SpiTransfer& done) {
    uint32_t value = done.word(0) & irq_enable;
    if (!value) {
      servicing_ = false;
      service_after_ = bench.now() + 2 * kUs;
      return;
    }
    serviced_events_ |= value;
    SpiHandle clear = spi.write(kEvents, {value});
    clear->on_done = [this](SpiTransfer&) {
      servicing_ = false;
      service_after_ = bench.now() + 2 * kUs;
      ++services_;
    };
  };
}

// A quarter of the way into each frame, write the luma settings of the next one.
void Env::step_luma() {
  if (!vary_luma || luma_writing_ || capture.frames.empty() || capture.in_reset()) return;
  const InputFrame& frame = capture.frames.back();
  if (frame.serial == luma_serial_ || frame.ended) return;
  if (sensor.edges() < frame.start + uint64_t(board.config.height / 4) * period()) return;
  luma_serial_ = frame.serial;
  luma_writing_ = true;
  int step = luma_steps_++ % 6 + 1;
  int black_level = 12 * step;
  int gain = step % 2 ? 272 : 240;
  SpiHandle write = spi.write(kBlackLevel, {uint32_t(black_level), uint32_t(gain)});
  write->on_done = [this, black_level, gain](SpiTransfer&) {
    luma_writing_ = false;
    kb::Config config = board.config;
    config.black_level = black_level;
    config.gain = gain;
    board.set_config(sensor.edges(), config);
  };
}

// Sample irq_n and sensor_reset_n at every evaluation until the first correct ID read.
void Env::PowerUpPin::sample(Time now, bool high) {
  if (high) return;
  ++lows;
  low_first = std::min(low_first, now);
  low_last = now;
}

void Env::watch_power_up(Time now, const PinsOut& out) {
  if (bus_up_) return;
  if (!power_up_samples_++) power_up_first_ = now;
  power_up_irq_.sample(now, out.irq_n);
  power_up_reset_.sample(now, out.sensor_reset_n);
}

void Env::judge_power_up(const std::string& pin, const PowerUpPin& samples, const std::string& reason) {
  Check check(results, pin + " from power-up to the first ID read");
  check.expect(power_up_samples_ > 0, pin + " was never sampled before the first ID read");
  if (samples.lows)
    check.error(format("%s low at %llu of %llu samples, from %.3f to %.3f us (%s)", pin.c_str(),
                       (unsigned long long)samples.lows, (unsigned long long)power_up_samples_,
                       samples.low_first / 1e6, samples.low_last / 1e6, reason.c_str()));
  check.note(format("high at all %llu samples from %.3f to %.3f us", (unsigned long long)power_up_samples_,
                    power_up_first_ / 1e6, bench.now() / 1e6));
}

void Env::power_up() {
  log("power-up: waiting for the register bus");
  poll(kId, ~0u, kIdValue, 500 * kUs, "ID after power-up");
  bus_up_ = true;

  // The control reset holds both pins high, and IRQ_ENABLE and CONTROL are 0 after it.
  judge_power_up("irq_n", power_up_irq_, "IRQ_ENABLE is 0");
  judge_power_up("sensor_reset_n", power_up_reset_, "CONTROL.SENSOR_RESET is 0");

  // EVENTS and IRQ_ENABLE are known to be 0 from the first correct ID on.
  irq.control_reset(0, bench.now());
  Check check(results, "power-up");
  uint32_t status = poll(kStatus, kSensorPllLock | kCaptureInReset | kEngineInReset | kOutputInReset, kSensorPllLock,
                         20 * kMs, "sensor PLL lock and the domain resets");
  check.expect(status & kSensorClockActive, format("SENSOR_CLOCK_ACTIVE clear, STATUS 0x%x", status));
  check.expect(!(status & kModelValid), "MODEL_VALID set before any load");
  check.expect(read(kControl) == 0, "CONTROL not 0 after power-up");
  check.note(format("domains out of reset at %.1f us", bench.now() / 1e6));
}

void Env::configure(int width, int height, int gap, int fv_filter) {
  Check check(results, "configuration registers");
  write_burst(kWidth, {uint32_t(width), uint32_t(height), uint32_t(gap), 0, 256});
  write(kFvFilter, uint32_t(fv_filter));
  std::vector<uint32_t> words = read_burst(kWidth, 7);
  std::vector<uint32_t> expected = {uint32_t(width), uint32_t(height), uint32_t(gap), 0, 256, words[5],
                                    uint32_t(fv_filter)};
  for (size_t i = 0; i < words.size(); ++i)
    check.expect(words[i] == expected[i], format("register 0x%04zx reads %u, wrote %u", kWidth + i, words[i],
                                                 expected[i]));

  kb::Config config;
  config.width = width;
  config.height = height;
  config.gap = gap;
  board.set_config(sensor.edges(), config);
  capture.set_filter(fv_filter);
  check.note(format("%dx%d, GAP %d, FV_FILTER %d", width, height, gap, fv_filter));
}

void Env::set_gap(int gap) {
  write(kGap, uint32_t(gap));
  kb::Config config = board.config;
  config.gap = gap;
  board.set_config(sensor.edges(), config);
}

void Env::set_luma(int black_level, int gain) {
  write_burst(kBlackLevel, {uint32_t(black_level), uint32_t(gain)});
  kb::Config config = board.config;
  config.black_level = black_level;
  config.gain = gain;
  board.set_config(sensor.edges(), config);
}

const kb::Cascade& Env::keep(const kb::Cascade& cascade) {
  kept_.push_back(cascade);
  return kept_.back();
}

bool Env::load(const kb::Cascade& cascade, const std::string& name, bool expect_valid, const Writes* writes,
               const std::function<void()>& before_commit) {
  Check check(results, "model load " + name);
  Time begin = bench.now();
  log("load %s: LOAD_REQUEST, %d stages", name.c_str(), cascade.stage_count);
  set_control(control | kLoadRequest);
  board.set_model(sensor.edges(), nullptr);
  check.expect(!(read(kStatus) & kModelValid), "MODEL_VALID still set after LOAD_REQUEST");
  poll(kStatus, kEngineIdle, kEngineIdle, 20 * kMs, "ENGINE_IDLE");

  // Write the stage count, the parameters, then the responses two stages a transfer.
  if (writes) {
    for (const auto& entry : *writes) write_burst(entry.first, entry.second);
  } else {
    write(kStageCount, uint32_t(cascade.stage_count));
    write_burst(kStageParam, stage_words(cascade));
    for (int first = 0; first < cascade.stage_count; first += 2) {
      int stages = std::min(2, cascade.stage_count - first);
      write_burst(uint16_t(kResponse + 128 * first), response_words(cascade, first, stages));
      if (first % 32 == 30) log("load %s: %d stages written", name.c_str(), first + 2);
    }
  }

  // commit
  if (before_commit) before_commit();
  set_control(control & ~kLoadRequest);
  uint32_t events = 0;
  if (expect_valid) {
    poll(kStatus, kModelValid, kModelValid, 1 * kMs, "MODEL_VALID after the commit");
    board.set_model(sensor.edges(), &keep(cascade));
    events = read_events();
    check.expect(!(events & (kEventWriteRefused | kEventFeatureRefused)),
                 format("EVENTS 0x%x shows a refused model write", events));
  } else {
    bench.run_for(50 * kUs);
    check.expect(!(read(kStatus) & kModelValid), "MODEL_VALID set after a load that should fail");
    events = read_events();
  }
  load_events = events;
  write(kEvents, events);
  check.note(format("%.2f ms of SPI traffic", (bench.now() - begin) / 1e9));
  return check.ok();
}

const kb::Frame& Env::image(const std::string& name) {
  auto found = images_.find(name);
  if (found != images_.end()) return found->second;
  std::string folder = name.find("1280x720") != std::string::npos ? options.frames : options.cases;
  std::string path = folder + "/" + name + ".pgm";
  try {
    std::vector<kb::Frame> frames = kb::read_pgm(path);
    if (frames.empty()) throw Abort("no frame in " + path);
    return images_[name] = frames.front();
  } catch (const std::exception& error) {
    throw Abort(format("cannot read %s: %s", path.c_str(), error.what()));
  }
}

kb::Frame Env::variant(const kb::Frame& source, int index) {
  kb::Frame frame = source;
  bool mirror = index & 1;
  bool flip = index & 2;
  for (int y = 0; y < source.height; ++y)
    for (int x = 0; x < source.width; ++x) {
      int from_x = mirror ? source.width - 1 - x : x;
      int from_y = flip ? source.height - 1 - y : y;
      frame.samples[size_t(y) * source.width + x] = source.samples[size_t(from_y) * source.width + from_x];
    }
  return frame;
}

const kb::Cascade& Env::cascade(const std::string& name) {
  auto found = cascades_.find(name);
  if (found != cascades_.end()) return found->second;
  std::string path = options.cases + "/" + name + ".cascade";
  try {
    return cascades_[name] = kb::read_cascade(path);
  } catch (const std::exception& error) {
    throw Abort(format("cannot read %s: %s", path.c_str(), error.what()));
  }
}

void Env::play(const kb::Frame& frame, int count) {
  for (int i = 0; i < count; ++i) sensor.append_frame(frame, shape, next_tag_++);
}

void Env::play(const std::vector<kb::Frame>& frames, int count) {
  for (int i = 0; i < count; ++i) sensor.append_frame(frames[size_t(i) % frames.size()], shape, next_tag_++);
}

Time Env::frame_time() const {
  double clocks = double(board.config.height + shape.vblank_lines + 2) * double(period()) + shape.vblank_jitter;
  return Time(clocks * kPixelPeriodPs);
}

void Env::wait_outputs(int count, const std::string& what) {
  int target = board.output_frames + count;
  Time timeout = Time(count + 2) * frame_time() * 2 + 2 * kMs;
  if (!bench.run_until([&] { return board.output_frames >= target; }, timeout))
    throw Abort(format("time-out waiting for %s (%d of %d output frames seen)", what.c_str(), board.output_frames,
                       target));
}

int Env::next_serial() const { return capture.frames.empty() ? 1 : capture.frames.back().serial + 1; }

void Env::wait_line(int serial, int line, const std::string& what) {
  Time timeout = 4 * frame_time() + 2 * kMs;
  auto started = [&] { return !capture.frames.empty() && capture.frames.back().serial >= serial; };
  if (!bench.run_until(started, timeout)) throw Abort("time-out waiting for the start of " + what);
  const InputFrame* frame = nullptr;
  for (const InputFrame& candidate : capture.frames)
    if (candidate.serial == serial) frame = &candidate;
  if (!frame) throw Abort("input frame of " + what + " was never accepted");
  uint64_t target = frame->start + uint64_t(line - 1) * period();
  if (!bench.run_until([&] { return sensor.edges() >= target; }, timeout))
    throw Abort("time-out waiting for " + what);
}

void Env::wait_input_end(int serial, const std::string& what) {
  auto ended = [&] {
    for (const InputFrame& frame : capture.frames)
      if (frame.serial == serial) return frame.ended;
    return false;
  };
  if (!bench.run_until(ended, 4 * frame_time() + 2 * kMs)) throw Abort("time-out waiting for the end of " + what);
}

int Env::finish() {
  if (!bench.run_until([&] { return board.register_reads_pending == 0 && spi.idle(); }, 5 * kMs))
    results.fail("register reads", "SPI reads still pending at the end");
  board.finish(bench.now());
  irq.finish(results, bench.now());
  reset_pin.finish(results, bench.now());
  log("irq: %d assertions, %d serviced", irq.falls(), services_);
  if (monitor.stray_lines) results.fail("output", format("%d video_lv pulses outside video_fv", monitor.stray_lines));
  bench.finish();
  double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - started_).count();
  log("simulated %.3f ms, %llu sensor clocks, %llu SPI transfers in %.0f s", bench.now() / 1e9,
      (unsigned long long)sensor.edges(), (unsigned long long)spi.transfers, seconds);
  for (const std::string& failure : results.failures()) log("failed: %s", failure.c_str());
  log("%d passed, %d failed", results.passed(), results.failed());
  return results.failed() ? 1 : 0;
}

}  // namespace tb
