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
}

void Scoreboard::input_ended(InputFrame& frame) {
  log("input: frame %d ended with %zu lines%s", frame.serial, frame.lines.size(), frame.cut ? ", cut by reset" : "");
}

Scoreboard::Expected Scoreboard::expectation(const InputFrame& frame) {
  Expected expected;
  ModelState state;
  for (const auto& entry : timeline_)
    if (entry.first <= frame.start) state = entry.second;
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
  SpiHandle transfer = spi_.read(0x10, 6, true);
  transfer->on_done = [=](SpiTransfer& done) {
    --register_reads_pending;
    Check check(results_, name + " registers");
    check.expect(done.word(0) == number, format("FRAME_NUMBER %u, header %u", done.word(0), number));
    check.expect(done.word(1) == flags, format("FRAME_FLAGS 0x%x, header 0x%x", done.word(1), flags));
    check.expect(done.word(2) == uint32_t(records), format("FRAME_RECORDS %u, header %d", done.word(2), records));
    if (compare_counts) {
      check.expect(done.word(3) == raw, format("RAW_DETECTIONS %u, model %u", done.word(3), raw));
      check.expect(done.word(4) == early, format("EARLY_EVALUATIONS %u, model %u", done.word(4), early));
      check.expect(done.word(5) == late, format("LATE_EVALUATIONS %u, model %u", done.word(5), late));
      check.note(format("raw %u, early %u, late %u", raw, early, late));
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

}  // namespace tb
