// Output decoder and scoreboard
#include "checker.h"

#include <algorithm>

namespace tb {

std::string describe_flags(uint16_t flags) {
  static const char* names[] = {"WITHHELD", "LATE", "OVERRUN", "MALFORMED",
                                "DETECTION_LIMIT", "NO_MODEL", "PREVIOUS_LOST", "ENGINE_ABORT"};
  std::string text;
  for (int bit = 0; bit < 16; ++bit) {
    if (!(flags >> bit & 1)) continue;
    if (!text.empty()) text += "|";
    text += bit < 8 ? names[bit] : format("bit%d", bit);
  }
  return text.empty() ? "none" : text;
}

void VideoMonitor::observe(Time now, const PinsIn&, const PinsOut& out) {
  bool clock = out.video_pclk;
  bool rose = clock && !last_clock_;
  last_clock_ = clock;
  if (!rose) return;

  // Sample on the rising edge of the forwarded clock, mid-bit.
  uint64_t index = sensor_.edges();
  if (open_ && rising_ > 0 && now - last_rise_time_ > Time(4 * kPixelPeriodPs)) open_->complete = false;
  ++rising_;
  last_rise_time_ = now;
  last_index_ = index;
  bool fv = out.video_fv;
  bool lv = out.video_lv;

  if (!open_ && fv) {
    open_ = std::make_unique<OutputFrame>();
    open_->serial = ++serial_;
    open_->fv_rise = index;
    open_->start_time = now;
  }

  if (open_) {
    if (lv) {
      if (!last_lv_ || open_->lines.empty()) {
        open_->lines.emplace_back();
        open_->lines.back().start = index;
        open_->lines.back().start_time = now;
      }
      open_->lines.back().samples.push_back(out.video_data);
    }
    if (!fv) {
      open_->fv_fall = index;
      open_->end_time = now;
      std::unique_ptr<OutputFrame> done = std::move(open_);
      if (on_frame) on_frame(*done);
    }
  } else if (lv && !last_lv_) {
    ++stray_lines;
  }
  last_lv_ = lv;
}

void VideoMonitor::flush(Time now) {
  if (!open_) return;
  open_->complete = false;
  open_->end_time = now;
  std::unique_ptr<OutputFrame> done = std::move(open_);
  if (on_frame) on_frame(*done);
}

void Scoreboard::set_model(uint64_t from, const kb::Cascade* cascade, bool enable) {
  ModelState state;
  state.cascade = cascade;
  state.enable = enable;
  timeline_.emplace_back(from, state);
}

void Scoreboard::set_config(uint64_t from, const kb::Config& value) {
  config = value;
  configs_.emplace_back(from, value);
}

uint64_t Scoreboard::line_period_estimate() const { return uint64_t(config.width) + 64; }

void Scoreboard::input_started(InputFrame& frame) {
  log("input: frame %d started, number %u, at %.1f us", frame.serial, frame.number, frame.start_time / 1e6);
  close_overrun_windows();
}

// A frame whose header cannot show OVERRUN may still have raised it. An overrun frame is
// reported when its END or ABORT mark is taken, and any frame at the latest when the next
// START mark is, so the bit is unknown from the frame's end to 10 us after the next start.
void Scoreboard::overrun_unknown(const InputFrame& frame, const std::string& cause) {
  if (!irq) return;
  Time begin = frame.ended ? frame.end_time - kUs / 2 : frame.start_time;
  open_overruns_.emplace_back(frame.serial, irq->maybe_event(begin, kNever, kEventOverrun, cause));
  close_overrun_windows();
}

void Scoreboard::close_overrun_windows() {
  if (!inputs) return;
  for (auto it = open_overruns_.begin(); it != open_overruns_.end();) {
    const InputFrame* next = nullptr;
    for (const InputFrame& frame : *inputs)
      if (frame.serial == it->first + 1) next = &frame;
    if (!next) {
      ++it;
      continue;
    }
    irq->close(it->second, next->start_time + 10 * kUs);
    it = open_overruns_.erase(it);
  }
}

kb::Config Scoreboard::config_at(uint64_t index) const {
  kb::Config value = config;
  for (const auto& entry : configs_)
    if (entry.first <= index) value = entry.second;
  return value;
}

ModelState Scoreboard::model_at(uint64_t index) const {
  ModelState state;
  for (const auto& entry : timeline_)
    if (entry.first <= index) state = entry.second;
  return state;
}

bool Scoreboard::overrun_at(uint64_t index) const {
  bool expected = false;
  for (const auto& entry : overruns_)
    if (entry.first <= index) expected = entry.second;
  return expected;
}

bool Scoreboard::well_formed(const InputFrame& frame, const kb::Config& value) const {
  if (frame.cut || frame.lines.size() != size_t(value.height)) return false;
  for (const InputLine& line : frame.lines)
    if (line.samples.size() != size_t(value.width)) return false;
  return true;
}

void Scoreboard::input_ended(InputFrame& frame) {
  log("input: frame %d ended with %zu lines%s", frame.serial, frame.lines.size(), frame.cut ? ", cut by reset" : "");
  if (frame.cut) return;
  kb::Config value = config_at(frame.start);
  if (!well_formed(frame, value)) {
    if (irq)
      irq->event(frame.end_time - kUs / 2, frame.end_time + 2 * kUs, kEventMalformed,
                 format("frame %d malformed", frame.serial));
    return;
  }

  // An overrun frame is handed off, and its report raises OVERRUN, when its END mark is taken.
  ModelState state = model_at(frame.start);
  if (irq && state.cascade && state.enable && overrun_at(frame.start))
    irq->event(frame.end_time - kUs / 2, frame.end_time + 2 * kUs, kEventOverrun,
               format("frame %d overrun", frame.serial));

  // Luma statistics with the arithmetic of the interface, from the samples driven
  Luma luma;
  for (const InputLine& line : frame.lines)
    for (uint16_t sample : line.samples) {
      int64_t level = std::max(int(sample & 0x3FF) - value.black_level, 0);
      uint64_t y = uint64_t(std::min<int64_t>((level * value.gain + 512) >> 10, 255));
      luma.sum += y;
      luma.squares += y * y;
    }
  luma_[frame.serial] = luma;
}

bool Scoreboard::luma_expected(Time read_time, Luma& expected, std::string& source) const {
  if (!inputs) return false;
  const InputFrame* latest = nullptr;
  const InputFrame* before = nullptr;
  for (const InputFrame& frame : *inputs) {
    if (!frame.ended) continue;
    if (frame.end_time + 10 * kUs > read_time) {
      if (frame.end_time <= read_time) return false;
      continue;
    }
    before = latest;
    latest = &frame;
  }

  // A malformed frame leaves the statistics of the frame before it.
  for (const InputFrame* frame : {latest, before}) {
    if (!frame || frame->cut) return false;
    auto found = luma_.find(frame->serial);
    if (found == luma_.end()) continue;
    expected = found->second;
    source = format("frame %d", frame->serial);
    return true;
  }
  return false;
}

Scoreboard::Expected Scoreboard::expectation(const InputFrame& frame) {
  Expected expected;
  ModelState state = model_at(frame.start);
  kb::Config config = this->config;
  for (const auto& entry : configs_)
    if (entry.first <= frame.start) config = entry.second;
  expected.config = config;

  // Windows that the frame's output span touches
  uint64_t period = line_period_estimate();
  if (frame.lines.size() >= 2)
    period = (frame.lines.back().start - frame.lines.front().start) / (frame.lines.size() - 1);
  uint64_t span_end = frame.start + uint64_t(config.height + config.gap + 5) * period;
  for (const Window& window : windows_) {
    if (window.begin > span_end || window.end < frame.start) continue;
    expected.allowed |= window.allowed;
    expected.cut |= window.cut;
    expected.missing |= window.missing;
  }

  expected.well_formed = !frame.cut && frame.lines.size() == size_t(config.height);
  for (const InputLine& line : frame.lines)
    if (line.samples.size() != size_t(config.width)) expected.well_formed = false;

  bool scanned = state.cascade && state.enable;
  if (expected.well_formed) {
    std::vector<uint16_t> raw;
    raw.reserve(size_t(config.width) * config.height);
    for (const InputLine& line : frame.lines) raw.insert(raw.end(), line.samples.begin(), line.samples.end());
    kb::Config model_config = config;
    model_config.engine_enable = state.enable;
    expected.result = kb::run_frame(model_config, scanned ? state.cascade : nullptr, raw, config.width,
                                    config.height, frame.number);
    expected.base = expected.result.flags;
    if (scanned && overrun_at(frame.start)) expected.base = kb::kFlagWithheld | kb::kFlagOverrun;
    if (skew_limit && (expected.base & kb::kFlagDetectionLimit)) {
      log("scoreboard: frame %d expected without DETECTION_LIMIT (--skew limit)", frame.serial);
      expected.base &= uint16_t(~(kb::kFlagWithheld | kb::kFlagDetectionLimit));
    }
    auto luma = luma_.find(frame.serial);
    if (luma != luma_.end() && (luma->second.sum != expected.result.luma_sum ||
                                luma->second.squares != expected.result.luma_squares))
      results_.fail(format("frame %d luma reference", frame.serial),
                    format("testbench sum %llu and squares %llu, model %llu and %llu",
                           (unsigned long long)luma->second.sum, (unsigned long long)luma->second.squares,
                           (unsigned long long)expected.result.luma_sum,
                           (unsigned long long)expected.result.luma_squares));
  } else if (frame.cut) {
    expected.base = kb::kFlagWithheld;
    expected.allowed |= kb::kFlagMalformed | kb::kFlagEngineAbort | kb::kFlagNoModel;
  } else {
    expected.base = kb::kFlagWithheld | kb::kFlagMalformed;
    if (!scanned) expected.allowed |= kb::kFlagNoModel;
  }
  return expected;
}

void Scoreboard::account_missing(const InputFrame& upto) {
  if (!inputs) return;
  for (const InputFrame& frame : *inputs) {
    if (frame.serial >= upto.serial) break;
    if (output_serials_.count(frame.serial) || missing_reported_.count(frame.serial)) continue;
    missing_reported_.insert(frame.serial);
    Expected expected;
    uint64_t span_end = frame.start + uint64_t(config.height + config.gap + 5) * line_period_estimate();
    bool allowed = frame.cut;
    for (const Window& window : windows_)
      if (window.begin <= span_end && window.end >= frame.start && (window.missing || window.cut)) allowed = true;
    overrun_unknown(frame, format("frame %d without a header", frame.serial));
    if (allowed) {
      log("scoreboard: frame %d (number %u) not output, allowed", frame.serial, frame.number);
    } else {
      results_.fail(format("frame %d output", frame.serial),
                    format("input frame number %u never reached the output", frame.number));
    }
  }
}

void Scoreboard::output_frame(OutputFrame& out) {
  ++output_frames;
  log("output: frame seen, %zu lines, video_fv %.1f to %.1f us%s", out.lines.size(), out.start_time / 1e6,
      out.end_time / 1e6, out.complete ? "" : ", incomplete");

  // Find the input frame whose accepted start precedes video_fv
  const InputFrame* match = nullptr;
  if (inputs)
    for (auto it = inputs->rbegin(); it != inputs->rend(); ++it)
      if (it->start <= out.fv_rise) {
        match = &*it;
        break;
      }
  if (!match || out.fv_rise - match->start > uint64_t(max_delay)) {
    if (irq)
      irq->maybe_event(out.start_time, out.end_time + 2 * kUs, kEventHeader | kEventWithheld | kEventLate,
                       "unmatched output frame");
    results_.fail(format("output frame %d", out.serial),
                  "video_fv rose with no accepted input frame start just before it (stale video)");
    return;
  }
  const InputFrame& in = *match;
  std::string name = format("frame %d", in.serial);
  if (output_serials_.count(in.serial)) {
    results_.fail(name + " output", "a second output frame follows the same input frame");
    return;
  }
  output_serials_.insert(in.serial);
  account_missing(in);
  Expected expected = expectation(in);
  const kb::Config& config = expected.config;
  uint64_t delay = out.fv_rise - in.start;
  size_t video_lines = std::min(in.lines.size(), size_t(config.height));

  // The header sets HEADER_SENT, and WITHHELD and LATE from its flags, as line H+G+1 starts.
  if (irq) {
    if (out.complete && out.lines.size() == video_lines + 4 && out.lines[video_lines].samples.size() >= 10) {
      const auto& samples = out.lines[video_lines].samples;
      uint16_t flags = uint16_t((samples[8] >> 2) | (samples[9] >> 2) << 8);
      uint32_t bits = kEventHeader;
      if (flags & kb::kFlagWithheld) bits |= kEventWithheld;
      if (flags & kb::kFlagLate) bits |= kEventLate;
      Time line = out.lines[video_lines].start_time;
      irq->event(line - kUs / 2, line + 3 * kUs / 2, bits, format("header of frame %d", in.serial));

      // The engine's frame report raises OVERRUN between the accepted frame end and the header.
      // A late header carries none of the engine's flags.
      ModelState state = model_at(in.start);
      bool predicted = state.cascade && state.enable && overrun_at(in.start);
      if ((flags & kb::kFlagOverrun) && !predicted)
        irq->event((in.ended ? in.end_time : in.start_time) - kUs / 2, line + 3 * kUs / 2, kEventOverrun,
                   format("header of frame %d with OVERRUN", in.serial));
      if (flags & kb::kFlagLate) overrun_unknown(in, format("late header of frame %d", in.serial));
    } else {
      irq->maybe_event(out.start_time, out.end_time + 2 * kUs, kEventHeader | kEventWithheld | kEventLate,
                       format("cut output of frame %d", in.serial));
      overrun_unknown(in, format("cut output of frame %d", in.serial));
    }
  }

  // A frame cut by a reset only has to carry the right video so far.
  if (!out.complete || out.lines.size() < video_lines + 4) {
    Check check(results_, name + " cut");
    if (!expected.cut) check.error(format("output frame cut after %zu lines with no reset or clock loss nearby",
                                          out.lines.size()));
    size_t whole = in.cut && video_lines ? video_lines - 1 : video_lines;
    whole = std::min(whole, out.lines.empty() ? 0 : out.lines.size() - 1);
    for (size_t i = 0; i < whole; ++i)
      if (out.lines[i].samples != in.lines[i].samples) {
        check.error(format("video line %zu differs from the input (stale video)", i + 1));
        break;
      }
    check.note(format("%zu lines before the cut", out.lines.size()));
    return;
  }

  if (!in.cut) delays.insert(int(delay));
  check_video(out, in, name, delay, video_lines);
  check_timing(out, video_lines, name, config);
  check_payload(out, in, video_lines, name, expected);
}

void Scoreboard::check_video(const OutputFrame& out, const InputFrame& in, const std::string& name,
                             uint64_t delay, size_t video_lines) {
  Check check(results_, name + " video");

  // The last line of a frame cut by a reset may be partial on either side.
  size_t whole = in.cut && video_lines ? video_lines - 1 : video_lines;
  for (size_t i = 0; i < whole; ++i) {
    const InputLine& source = in.lines[i];
    const OutputLine& line = out.lines[i];
    if (line.start != source.start + delay)
      check.error(format("line %zu starts %lld clocks off the frame's delay of %llu", i + 1,
                         (long long)(line.start - source.start) - (long long)delay, (unsigned long long)delay));
    if (line.samples.size() != source.samples.size()) {
      check.error(format("line %zu has %zu samples, input had %zu", i + 1, line.samples.size(),
                         source.samples.size()));
      continue;
    }
    for (size_t x = 0; x < line.samples.size(); ++x)
      if (line.samples[x] != source.samples[x]) {
        check.error(format("line %zu pixel %zu is 0x%03x, input 0x%03x", i + 1, x, line.samples[x],
                           source.samples[x]));
        break;
      }
  }
  check.note(format("%zu lines, delay %llu clocks", video_lines, (unsigned long long)delay));
}

void Scoreboard::check_timing(const OutputFrame& out, size_t video_lines, const std::string& name,
                              const kb::Config& config) {
  Check check(results_, name + " gap and embedded lines");
  if (out.lines.size() != video_lines + 4) {
    check.error(format("%zu lines after the video, expected 4 embedded lines", out.lines.size() - video_lines));
    return;
  }

  // Video line periods, and the most common one
  uint64_t low = ~uint64_t(0);
  uint64_t high = 0;
  std::map<uint64_t, int> seen;
  for (size_t i = 1; i < video_lines; ++i) {
    uint64_t period = out.lines[i].start - out.lines[i - 1].start;
    low = std::min(low, period);
    high = std::max(high, period);
    ++seen[period];
  }
  uint64_t usual = 0;
  int most = 0;
  for (const auto& entry : seen)
    if (entry.second > most) {
      usual = entry.first;
      most = entry.second;
    }

  // Embedded line positions
  uint64_t first = out.lines[0].start;
  uint64_t embedded[4];
  for (int j = 0; j < 4; ++j) embedded[j] = out.lines[video_lines + j].start;
  uint64_t period = embedded[1] - embedded[0];
  for (int j = 2; j < 4; ++j)
    check.expect(embedded[j] - embedded[j - 1] == period,
                 format("embedded lines not evenly spaced (%llu then %llu clocks)", (unsigned long long)period,
                        (unsigned long long)(embedded[j] - embedded[j - 1])));
  if (video_lines >= 2) {
    if (regular_timing)
      check.expect(period == usual, format("embedded line period %llu, video line period %llu",
                                           (unsigned long long)period, (unsigned long long)usual));
    else
      check.expect(period >= low && period <= high,
                   format("embedded line period %llu outside the video line periods %llu to %llu",
                          (unsigned long long)period, (unsigned long long)low, (unsigned long long)high));
  }
  // With irregular blanking the line period is not unique, so line H+G+1 only has to fall inside the range.
  uint64_t lines_before = uint64_t(config.height + config.gap);
  uint64_t offset = embedded[0] - first;
  if (regular_timing || video_lines < 2)
    check.expect(offset == lines_before * period,
                 format("line H+G+1 starts %llu clocks after line 1, expected %llu x %llu",
                        (unsigned long long)offset, (unsigned long long)lines_before, (unsigned long long)period));
  else
    check.expect(offset >= lines_before * low && offset <= lines_before * high,
                 format("line H+G+1 starts %llu clocks after line 1, outside %llu x %llu to %llu",
                        (unsigned long long)offset, (unsigned long long)lines_before, (unsigned long long)low,
                        (unsigned long long)high));
  check.expect(out.fv_fall - embedded[0] == 4 * period,
               format("video_fv falls %llu clocks after line H+G+1, expected 4 x %llu",
                      (unsigned long long)(out.fv_fall - embedded[0]), (unsigned long long)period));

  // Embedded line contents
  for (int j = 0; j < 4; ++j) {
    const OutputLine& line = out.lines[video_lines + j];
    check.expect(line.samples.size() == size_t(config.width),
                 format("embedded line %d has %zu samples, WIDTH is %d", j + 1, line.samples.size(), config.width));
    for (uint16_t sample : line.samples)
      if (sample & 3) {
        check.error(format("embedded line %d has video_data[1:0] = %d", j + 1, sample & 3));
        break;
      }
  }
  check.note(format("line period %llu", (unsigned long long)period));
}

void Scoreboard::check_payload(const OutputFrame& out, const InputFrame& in, size_t video_lines,
                               const std::string& name, const Expected& expected) {
  Check check(results_, name + " payload");
  const kb::Config& config = expected.config;
  std::vector<uint8_t> payload;
  for (int j = 0; j < 4; ++j)
    for (uint16_t sample : out.lines[video_lines + j].samples) payload.push_back(uint8_t(sample >> 2));
  if (payload.size() != size_t(4 * config.width)) {
    check.error(format("payload has %zu bytes, expected %d", payload.size(), 4 * config.width));
    return;
  }

  // Header fields
  auto u16 = [&](int at) { return uint16_t(payload[at] | payload[at + 1] << 8); };
  uint32_t number = payload[4] | payload[5] << 8 | payload[6] << 16 | uint32_t(payload[7]) << 24;
  uint16_t flags = u16(8);
  int records = u16(10);
  uint16_t core = flags & ~kb::kFlagPreviousLost;
  check.expect(number == in.number, format("frame counter %u, expected %u", number, in.number));

  // PREVIOUS_LOST: an accepted frame since the previous header got no header of its own
  uint64_t header_index = out.lines[video_lines].start;
  headed_serials_.insert(in.serial);
  int lost_frames = 0;
  if (inputs)
    for (const InputFrame& frame : *inputs)
      if (frame.start > last_header_index_ && frame.start <= header_index && !headed_serials_.count(frame.serial))
        ++lost_frames;
  bool lost = flags & kb::kFlagPreviousLost;
  if (lost_frames && !lost) check.error(format("PREVIOUS_LOST missing, %d frame(s) since the last header got none",
                                               lost_frames));
  if (!lost_frames && lost && !(expected.allowed & kb::kFlagPreviousLost))
    check.error("PREVIOUS_LOST set with no frame lost");
  last_header_index_ = header_index;

  // Flags against the model and the allowed disturbances
  bool withheld = core & kb::kFlagWithheld;
  std::vector<kb::Record> no_records;
  const std::vector<kb::Record>* records_expected = &no_records;
  if (expected.base & kb::kFlagWithheld) {
    if ((core & expected.base) != expected.base)
      check.error(format("flags %s, expected at least %s", describe_flags(flags).c_str(),
                         describe_flags(expected.base).c_str()));
    else if (core & ~(expected.base | expected.allowed))
      check.error(format("flags %s, only %s expected", describe_flags(flags).c_str(),
                         describe_flags(expected.base).c_str()));
  } else if (!withheld) {
    if (core) check.error(format("flags %s on a frame that is not withheld", describe_flags(flags).c_str()));
    records_expected = &expected.result.records;
  } else if (!(core & ~kb::kFlagWithheld) || (core & ~(kb::kFlagWithheld | expected.allowed))) {
    check.error(format("withheld with %s, the model reports it with %zu records", describe_flags(flags).c_str(),
                       expected.result.records.size()));
  }

  // Whole payload byte for byte
  std::vector<uint8_t> reference = kb::build_payload(in.number, flags, *records_expected, config.width);
  if (payload != reference) {
    size_t at = 0;
    while (payload[at] == reference[at]) ++at;
    const char* field = at < 4 ? "magic or version" : at < 8 ? "frame counter" : at < 10 ? "flags" :
                        at < 12 ? "record count" : at < 16 ? "CRC" :
                        at < 16 + 16 * records_expected->size() ? "records" : "padding";
    check.error(format("byte %zu (%s) is 0x%02x, expected 0x%02x; %d records, expected %zu", at, field,
                       payload[at], reference[at], records, records_expected->size()));
  }

  Outcome outcome;
  outcome.serial = in.serial;
  outcome.epoch = in.epoch;
  outcome.number = in.number;
  outcome.flags = flags;
  outcome.records = records;
  outcome.start = in.start;
  outcome.output_start = out.start_time;
  outcome.output_time = out.end_time;
  outcome.matched_model = check.ok();
  outcome.payload = payload;
  outcomes.push_back(outcome);
  check.note(format("number %u, flags %s, %d records", number, describe_flags(flags).c_str(), records));
  check.close();

  if (check_registers && !(expected.allowed & ~(kb::kFlagWithheld | kb::kFlagLate)) && !expected.cut)
    read_registers(name, number, flags, records, withheld ? nullptr : &expected.result);
}

void Scoreboard::read_registers(const std::string& name, uint32_t number, uint16_t flags, int records,
                                const kb::FrameResult* result) {
  bool compare_counts = result != nullptr;
  uint32_t raw = compare_counts ? uint32_t(result->raw.size()) : 0;
  uint32_t early = compare_counts ? uint32_t(result->early_evaluations) : 0;
  uint32_t late = compare_counts ? uint32_t(result->late_evaluations) : 0;
  ++register_reads_pending;
  SpiHandle transfer = spi_.read(kFrameNumber, 9, true);
  transfer->on_done = [=](SpiTransfer& done) {
    --register_reads_pending;
    Check check(results_, name + " registers");

    // LUMA_SUM and LUMA_SQUARES of the last well-formed frame that ended
    Luma luma;
    std::string source;
    if (luma_expected(done.started, luma, source)) {
      if (skew_luma) ++luma.sum;
      uint64_t squares = uint64_t(done.word(8) & 0xF) << 32 | done.word(7);
      check.expect(done.word(6) == luma.sum, format("LUMA_SUM %u, %s gives %llu", done.word(6), source.c_str(),
                                                    (unsigned long long)luma.sum));
      check.expect(squares == luma.squares && !(done.word(8) >> 4),
                   format("LUMA_SQUARES 0x%x_%08x, %s gives %llu", done.word(8), done.word(7), source.c_str(),
                          (unsigned long long)luma.squares));
    } else {
      check.error("cannot tell which input frame the luma registers should show");
    }
    check.expect(done.word(0) == number, format("FRAME_NUMBER %u, header %u", done.word(0), number));
    check.expect(done.word(1) == flags, format("FRAME_FLAGS 0x%x, header 0x%x", done.word(1), flags));
    check.expect(done.word(2) == uint32_t(records), format("FRAME_RECORDS %u, header %d", done.word(2), records));
    if (compare_counts) {
      check.expect(done.word(3) == raw, format("RAW_DETECTIONS %u, model %u", done.word(3), raw));
      check.expect(done.word(4) == early, format("EARLY_EVALUATIONS %u, model %u", done.word(4), early));
      check.expect(done.word(5) == late, format("LATE_EVALUATIONS %u, model %u", done.word(5), late));
      check.note(format("raw %u, early %u, late %u, luma sum %llu", raw, early, late, (unsigned long long)luma.sum));
    } else {
      check.note(format("luma sum %llu", (unsigned long long)luma.sum));
    }
  };
}

void Scoreboard::finish(Time) {
  // Input frames long finished that never reached the output
  if (inputs && !inputs->empty()) {
    uint64_t now_index = sensor_.edges();
    uint64_t span = uint64_t(config.height + config.gap + 8) * line_period_estimate();
    const InputFrame* last_due = nullptr;
    for (const InputFrame& frame : *inputs)
      if (frame.start + span < now_index) last_due = &frame;
    if (last_due) {
      InputFrame marker;
      marker.serial = last_due->serial + 1;
      account_missing(marker);
    }
  }

  Check check(results_, "passthrough delay");
  if (delays.empty()) {
    check.error("no complete output frame was seen");
  } else {
    check.expect(*delays.rbegin() - *delays.begin() <= 1,
                 format("delay took values %d to %d clocks across frames", *delays.begin(), *delays.rbegin()));
    check.note(format("%d to %d clocks", *delays.begin(), *delays.rbegin()));
  }
}

void IrqChecker::observe(Time now, const PinsIn&, const PinsOut& out) {
  bool low = !out.irq_n;
  if (started_ && low == level_low_) return;
  if (started_ && low) ++falls_;
  started_ = true;
  level_low_ = low;
  edges_.emplace_back(now, low);
}

Time IrqChecker::first_fall(Time from) const {
  for (const auto& edge : edges_)
    if (edge.first >= from && edge.second) return edge.first;
  return kNever;
}

void IrqChecker::event(Time begin, Time end, uint32_t bits, const std::string& cause) {
  changes_.push_back(Change{begin, end, kSet, bits, cause});
}

size_t IrqChecker::maybe_event(Time begin, Time end, uint32_t bits, const std::string& cause) {
  changes_.push_back(Change{begin, end, kMaybe, bits, cause});
  return changes_.size() - 1;
}

void IrqChecker::enable(Time begin, Time end, uint32_t bits) {
  changes_.push_back(Change{begin, end, kEnable, bits, format("IRQ_ENABLE 0x%02x", bits)});
}

void IrqChecker::control_reset(Time begin, Time end) {
  changes_.push_back(Change{begin, end, kReset, 0xFF, "control reset"});
}

Time spi_bit_time(const SpiTransfer& transfer, size_t bit) {
  return transfer.started + transfer.setup + Time(2 * bit) * transfer.half_period;
}

void IrqChecker::transfer_done(const SpiTransfer& transfer) {
  if (transfer.mosi.size() < 3) return;
  uint8_t command = transfer.mosi[0];
  uint16_t address = uint16_t(transfer.mosi[1] << 8 | transfer.mosi[2]);

  // A read answers from the register at the request edge of each word.
  if (command == 0x03 && transfer.read_words > 0 && address <= kEvents && kEvents < address + transfer.read_words) {
    int index = kEvents - address;
    Time request = spi_bit_time(transfer, index == 0 ? 23 : size_t(31 + 32 * (index - 1)));
    Change read{request - 100 * kNs, request + 300 * kNs, kRead, transfer.word(index) & 0xFF, "EVENTS read"};
    changes_.push_back(read);
    return;
  }
  if (command != 0x02) return;

  // A written word takes effect at its 32nd bit.
  size_t words = (transfer.mosi.size() - 3) / 4;
  for (size_t k = 0; k < words; ++k) {
    uint32_t value = 0;
    for (size_t i = 0; i < 4; ++i) value = value << 8 | transfer.mosi[3 + 4 * k + i];
    uint16_t target = uint16_t(address + k);
    Time written = spi_bit_time(transfer, 55 + 32 * k);
    if (target == kEvents) {
      changes_.push_back(Change{written, written + kUs, kClear, value & 0xFF, format("EVENTS write 0x%02x", value & 0xFF)});
    } else if (target == kIrqEnable) {
      enable(written, written + kUs, value & 0xFF);
    } else if (target >= kStageParam && target < kStageParam + kb::kMaxStages) {
      int x = value >> 18 & 31;
      int y = value >> 23 & 31;
      int w = value >> 28 & 1 ? 2 : 1;
      int h = value >> 29 & 1 ? 2 : 1;
      if (x + 3 * w > kb::kWindow || y + 3 * h > kb::kWindow)
        event(written, written + kUs, kEventFeatureRefused, format("STAGE_PARAM[%d] leaves the window", target - kStageParam));
    }
  }
}

// Sweep the run in intervals between window edges and irq_n edges. Each bit of
// EVENTS and IRQ_ENABLE is 0, 1 or unknown (2); it is unknown inside a window
// that would change it and after windows that overlap with different outcomes.
void IrqChecker::finish(Results& results, Time end) {
  Check pin(results, "irq_n against EVENTS and IRQ_ENABLE");
  Check reads(results, "EVENTS reads against the expected events");
  if (edges_.empty()) {
    pin.error("irq_n was never sampled");
    return;
  }
  std::vector<Time> points = {end};
  for (const Change& change : changes_)
    for (Time point : {change.begin, change.end})
      if (point < end) points.push_back(point);
  for (const auto& edge : edges_) points.push_back(edge.first);
  std::sort(points.begin(), points.end());
  points.erase(std::unique(points.begin(), points.end()), points.end());

  // Targets of a change for the event bits (0 to 7) and the enable bits (8 to 15)
  auto target = [](const Change& change, int bit) -> int {
    bool event_bit = bit < 8;
    int b = bit & 7;
    switch (change.kind) {
      case kSet: return event_bit && (change.bits >> b & 1) ? 1 : -1;
      case kMaybe: return event_bit && (change.bits >> b & 1) ? 2 : -1;
      case kClear: return event_bit && (change.bits >> b & 1) ? 0 : -1;
      case kEnable: return event_bit ? -1 : change.bits >> b & 1;
      case kReset: return 0;
      case kRead: return -1;
    }
    return -1;
  };

  // A change whose window overlaps another with a different outcome settles unknown.
  std::vector<uint16_t> conflict(changes_.size(), 0);
  for (size_t i = 0; i < changes_.size(); ++i)
    for (size_t j = 0; j < changes_.size(); ++j) {
      if (i == j || changes_[i].begin >= changes_[j].end || changes_[j].begin >= changes_[i].end) continue;
      for (int bit = 0; bit < 16; ++bit) {
        int a = target(changes_[i], bit);
        int b = target(changes_[j], bit);
        if (a >= 0 && b >= 0 && a != b) conflict[i] |= uint16_t(1u << bit);
      }
    }

  int state[16];
  std::string cause[16];
  for (int bit = 0; bit < 16; ++bit) state[bit] = 0;
  size_t edge = 0;
  bool low = edges_.front().second;
  Time judged = 0;
  Time unknown = 0;
  for (size_t p = 0; p + 1 < points.size(); ++p) {
    Time now = points[p];
    while (edge < edges_.size() && edges_[edge].first <= now) low = edges_[edge++].second;

    // settle the changes that end here, then compare the reads that end here
    for (size_t i = 0; i < changes_.size(); ++i) {
      const Change& change = changes_[i];
      if (change.end != now || change.kind == kRead) continue;
      for (int bit = 0; bit < 16; ++bit) {
        int value = target(change, bit);
        if (value < 0) continue;
        if (conflict[i] >> bit & 1) value = 2;
        if (value == 2 && state[bit] == 1 && change.kind == kMaybe) value = 1;
        state[bit] = value;
        cause[bit] = change.cause;
      }
    }
    for (const Change& read : changes_) {
      if (read.kind != kRead || read.end != now) continue;
      for (int bit = 0; bit < 8; ++bit) {
        bool busy = false;
        for (const Change& change : changes_)
          if (change.kind != kRead && target(change, bit) >= 0 && change.begin < read.end && read.begin < change.end)
            busy = true;
        if (busy) continue;
        int seen = read.bits >> bit & 1;
        if (state[bit] == 2) {
          state[bit] = seen;
          cause[bit] = read.cause;
        } else if (state[bit] != seen) {
          reads.error(format("at %.3f us EVENTS bit %d reads %d, expected %d after %s", read.begin / 1e6, bit, seen,
                             state[bit], cause[bit].empty() ? "power-up" : cause[bit].c_str()));
        }
      }
    }

    // expected irq_n over this interval
    int current[16];
    for (int bit = 0; bit < 16; ++bit) current[bit] = state[bit];
    for (const Change& change : changes_) {
      if (change.kind == kRead || change.begin > now || change.end <= now) continue;
      for (int bit = 0; bit < 16; ++bit) {
        int value = target(change, bit);
        if (change.kind == kReset || (value >= 0 && value != current[bit])) current[bit] = 2;
      }
    }
    int asserted = 0;
    int first = -1;
    for (int bit = 0; bit < 8; ++bit) {
      int term = current[bit] == 0 || current[bit + 8] == 0 ? 0 : current[bit] == 1 && current[bit + 8] == 1 ? 1 : 2;
      if (term == 1 && asserted != 1) first = bit;
      if (term == 1) asserted = 1;
      else if (term == 2 && asserted == 0) asserted = 2;
    }
    Time length = points[p + 1] - now;
    if (asserted == 2) {
      unknown += length;
      continue;
    }
    judged += length;
    if (asserted == 1 && !low)
      pin.error(format("irq_n high from %.3f to %.3f us while EVENTS bit %d is set (%s) and enabled", now / 1e6,
                       points[p + 1] / 1e6, first, cause[first].c_str()));
    if (asserted == 0 && low)
      pin.error(format("irq_n low from %.3f to %.3f us with no enabled event", now / 1e6, points[p + 1] / 1e6));
  }
  int read_count = 0;
  for (const Change& change : changes_) read_count += change.kind == kRead;
  pin.note(format("%d assertions, judged over %.1f%% of %.3f ms", falls_,
                  100.0 * double(judged) / double(std::max<Time>(1, judged + unknown)), (judged + unknown) / 1e9));
  reads.note(format("%d reads", read_count));
}


void ResetPinChecker::observe(Time now, const PinsIn&, const PinsOut& out) {
  bool high = out.sensor_reset_n;
  if (started_ && high == high_) return;
  started_ = true;
  high_ = high;
  edges_.emplace_back(now, high);
}

void ResetPinChecker::transfer_done(const SpiTransfer& transfer) {
  if (transfer.mosi.size() < 7 || transfer.mosi[0] != 0x02) return;
  uint16_t address = uint16_t(transfer.mosi[1] << 8 | transfer.mosi[2]);
  size_t words = (transfer.mosi.size() - 3) / 4;
  for (size_t k = 0; k < words; ++k) {
    if (address + k != kControl) continue;
    uint32_t value = 0;
    for (size_t i = 0; i < 4; ++i) value = value << 8 | transfer.mosi[3 + 4 * k + i];
    Time written = spi_bit_time(transfer, 55 + 32 * k);
    changes_.push_back(Change{written, written + kUs, !(value & kSensorReset), format("CONTROL 0x%x", value)});
  }
}

// The pin is unknown inside each change's window and takes the change's level at its end.
void ResetPinChecker::finish(Results& results, Time end) {
  Check pin(results, "sensor_reset_n against CONTROL.SENSOR_RESET");
  if (edges_.empty()) {
    pin.error("sensor_reset_n was never sampled");
    return;
  }
  std::vector<Time> points = {edges_.front().first, end};
  for (const Change& change : changes_)
    for (Time point : {change.begin, change.end})
      if (point < end && point > edges_.front().first) points.push_back(point);
  for (const auto& edge : edges_) points.push_back(edge.first);
  std::sort(points.begin(), points.end());
  points.erase(std::unique(points.begin(), points.end()), points.end());

  bool expected = true;
  std::string cause = "power-up";
  size_t edge = 0;
  bool high = true;
  Time judged = 0;
  Time low_time = 0;
  for (size_t p = 0; p + 1 < points.size(); ++p) {
    Time now = points[p];
    while (edge < edges_.size() && edges_[edge].first <= now) high = edges_[edge++].second;
    for (const Change& change : changes_)
      if (change.end == now) {
        expected = change.high;
        cause = change.cause;
      }
    bool busy = false;
    for (const Change& change : changes_) busy |= change.begin <= now && now < change.end;
    if (busy) continue;
    Time length = points[p + 1] - now;
    judged += length;
    if (!expected) low_time += length;
    if (high != expected)
      pin.error(format("sensor_reset_n %s from %.3f to %.3f us, expected %s after %s", high ? "high" : "low",
                       now / 1e6, points[p + 1] / 1e6, expected ? "high" : "low", cause.c_str()));
  }
  Time span = end - edges_.front().first;
  pin.note(format("judged over %.1f%% of %.3f ms, %.3f ms of it with SENSOR_RESET set",
                  100.0 * double(judged) / double(std::max<Time>(1, span)), span / 1e9, low_time / 1e9));
}

}  // namespace tb
