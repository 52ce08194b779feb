// Top-level test scenarios
#include "scenarios.h"

#include <fcntl.h>
#include <sys/wait.h>
#include <unistd.h>

#include <algorithm>
#include <climits>
#include <map>
#include <set>
#include <tuple>

namespace tb {
namespace {

constexpr int kFvFilter = 256;

std::vector<kb::Frame> variants(Env& env, const std::vector<std::string>& names) {
  std::vector<kb::Frame> frames;
  for (int index = 0; index < 4; ++index)
    for (const std::string& name : names) frames.push_back(env.variant(env.image(name), index));
  return frames;
}

// Power up, set the geometry and load a cascade from tests/cases
void bring_up(Env& env, const kb::Frame& frame, int gap, const std::string& cascade) {
  env.power_up();
  env.configure(frame.width, frame.height, gap, kFvFilter);
  env.set_control(kEngineEnable);
  env.enable_irq(kIrqDefault);
  if (!cascade.empty()) env.load(env.cascade(cascade), cascade);
}

void use_stalls(Env& env) {
  env.shape.hblank_jitter = 48;
  env.shape.vblank_jitter = 3000;
  env.shape.vblank_lines = 40;
  env.board.regular_timing = false;
}

// Black level and gain for frame index of a run, so that consecutive frames differ in luma
void step_luma(Env& env, int index) { env.set_luma(12 * index, index % 2 ? 272 : 240); }

// Outcome of one input frame
const Outcome* outcome_of(Env& env, int serial) {
  for (const Outcome& outcome : env.board.outcomes)
    if (outcome.serial == serial) return &outcome;
  return nullptr;
}

void normal(Env& env, const std::string& cascade, const std::vector<std::string>& scenes, int count,
            bool vary_luma) {
  std::vector<kb::Frame> frames = variants(env, scenes);
  bring_up(env, frames.front(), 20, cascade);
  use_stalls(env);
  int first = env.next_serial();
  int outputs = env.board.output_frames;
  env.play(frames, count);

  // Set the next frame's BLACK_LEVEL and GAIN in the middle of each frame.
  if (vary_luma)
    for (int i = 1; i < count; ++i) {
      env.wait_line(first + i - 1, frames.front().height / 2, format("the middle of frame %d", first + i - 1));
      step_luma(env, i);
    }
  env.wait_outputs(count - (env.board.output_frames - outputs), "the normal frames");

  Check check(env.results, "scenario normal " + cascade);
  int scanned = 0;
  for (const Outcome& outcome : env.board.outcomes) scanned += !(outcome.flags & kb::kFlagWithheld);
  check.expect(scanned == count, format("%d of %d frames reported with records", scanned, count));
  check.note(format("%d frames with stalls and drifting clocks", count));
}

void malformed(Env& env) {
  const kb::Frame& frame = env.image("uniform_192x108");
  bring_up(env, frame, 20, "avg3");
  env.enable_irq(kEventMalformed | kEventWithheld | kEventOverrun);
  env.shape.vblank_lines = 36;
  int height = frame.height;

  struct Case {
    const char* name;
    Shape shape;
    int lines;
  };
  Shape base = env.shape;
  std::vector<Case> cases(4, Case{"", base, height});
  cases[0].name = "short line";
  cases[0].shape.short_line = 40;
  cases[1].name = "long line";
  cases[1].shape.long_line = 70;
  cases[2].name = "too few lines";
  cases[2].shape.lines = height - 5;
  cases[2].lines = height - 5;
  cases[3].name = "too many lines";
  cases[3].shape.lines = height + 5;
  cases[3].lines = height + 5;

  env.play(env.variant(frame, 1));
  env.wait_outputs(1, "the first good frame");
  int pair = 0;
  for (const Case& test : cases) {
    log("scenario: malformed frame, %s", test.name);
    int serial = env.next_serial();
    step_luma(env, ++pair);
    env.shape = test.shape;
    env.play(env.variant(frame, 2));
    env.shape = base;
    env.play(env.variant(frame, 3));

    // LINE_COUNT and MALFORMED_INPUT follow the frame's accepted end
    env.wait_input_end(serial, test.name);
    env.bench.run_for(20 * kUs);
    Check check(env.results, format("malformed %s registers", test.name));
    std::vector<uint32_t> words = env.read_burst(0x19, 2);
    check.expect(words[1] == uint32_t(test.lines), format("LINE_COUNT %u, %d lines sent", words[1], test.lines));
    check.expect(words[0] == uint32_t(frame.width + base.hblank),
                 format("LINE_PERIOD %u, expected %d", words[0], frame.width + base.hblank));
    uint32_t events = env.read_events();
    check.expect(events & kEventMalformed, format("EVENTS 0x%x without MALFORMED_INPUT", events));
    env.write(kEvents, events);

    env.wait_outputs(2, std::string("the frame with a ") + test.name + " and the next good frame");
    Check outcome(env.results, format("malformed %s outcome", test.name));
    const Outcome* bad = outcome_of(env, serial);
    const Outcome* next = outcome_of(env, serial + 1);
    outcome.expect(bad && (bad->flags & kb::kFlagMalformed), "malformed frame not reported with MALFORMED");
    outcome.expect(next && !(next->flags & kb::kFlagWithheld), "the next good frame was not reported with records");
  }
}

// Hold one domain in reset through CONTROL, then access the bus at once
void reset_cycle(Env& env, uint32_t bit, const std::string& name, int round) {
  std::string group = format("reset %s round %d", name.c_str(), round);
  Check check(env.results, group);
  Window window;
  window.reason = group;
  if (bit == kCaptureReset) {
    window.allowed = kb::kFlagWithheld | kb::kFlagEngineAbort | kb::kFlagPreviousLost;
    window.cut = window.missing = true;
  } else if (bit == kEngineReset) {
    window.allowed = kb::kFlagWithheld | kb::kFlagEngineAbort | kb::kFlagNoModel | kb::kFlagLate;
  } else {
    window.allowed = kb::kFlagPreviousLost;
    window.cut = window.missing = true;
  }
  window.begin = env.sensor.edges();
  size_t index = env.board.add_window(window);

  log("%s: reset asserted", group.c_str());
  env.set_control(env.control | bit);
  if (bit == kCaptureReset) env.capture.reset(env.bench.now());
  env.bench.run_for(5 * kUs);
  uint64_t edges = env.monitor.rising_edges();
  env.bench.run_for(15 * kUs);
  if (bit == kOutputReset)
    check.expect(env.monitor.rising_edges() == edges && !env.bench.out.video_pclk,
                 format("video_pclk gave %llu rising edges in 15 us of output reset and is %s",
                        (unsigned long long)(env.monitor.rising_edges() - edges),
                        env.bench.out.video_pclk ? "high" : "low"));

  // Registers behind the domain read their reset values.
  uint32_t status = env.read(kStatus);
  uint32_t in_reset = bit == kCaptureReset ? kCaptureInReset : bit == kEngineReset ? kEngineInReset : kOutputInReset;
  check.expect(status & in_reset, format("STATUS 0x%x does not show the domain in reset", status));
  if (bit == kCaptureReset) {
    std::vector<uint32_t> words = env.read_burst(0x19, 2);
    check.expect(words[0] == 0 && words[1] == 0, "LINE_PERIOD or LINE_COUNT not 0 during the reset");
  } else if (bit == kEngineReset) {
    std::vector<uint32_t> words = env.read_burst(0x13, 6);
    for (uint32_t word : words) check.expect(word == 0, "engine registers not 0 during the reset");
    check.expect(!(status & kEngineIdle), "ENGINE_IDLE set during the reset");
  } else {
    std::vector<uint32_t> words = env.read_burst(0x10, 3);
    for (uint32_t word : words) check.expect(word == 0, "frame registers not 0 during the reset");
  }

  // Release, then a read at the minimum CS_N high time and setup.
  Time cs_high = env.spi.cs_high;
  Time setup = env.spi.setup;
  env.spi.cs_high = 80 * kNs;
  env.spi.setup = 20 * kNs;
  env.control &= ~bit;
  SpiHandle release = env.spi.write(kControl, {env.control});
  SpiHandle first = env.spi.read(kId, 2);
  env.wait(release);
  if (bit == kCaptureReset) env.capture.release();
  env.wait(first);
  env.spi.cs_high = cs_high;
  env.spi.setup = setup;
  check.expect(first->word(0) == kIdValue, format("first read after the release gave ID 0x%08x", first->word(0)));
  check.expect(first->word(1) == env.control, format("first read after the release gave CONTROL 0x%x", first->word(1)));
  check.note(format("first access %.0f ns after CS_N rose", (first->started - release->ended) / 1e3));

  env.poll(kStatus, in_reset, 0, 100 * kUs, name + " domain leaving reset");
  env.board.window(index).end = env.sensor.edges() + 2 * env.period();
  if (bit == kEngineReset)
    check.expect(env.read(kStatus) & kModelValid, "MODEL_VALID lost over an engine reset with no load open");
}

void resets(Env& env, uint32_t bit, const std::string& name) {
  std::vector<kb::Frame> frames = variants(env, {"uniform_192x108"});
  bring_up(env, frames.front(), 20, "avg3");
  env.vary_luma = true;
  int height = frames.front().height;
  env.play(frames, 18);
  env.wait_outputs(2, "frames before the first reset");

  // Round 0 in the video after an even number of headers, round 1 in the gap after an odd number.
  for (int round = 0; round < 2; ++round) {
    if (int(env.board.outcomes.size()) % 2 != round) env.wait_outputs(1, "a header of the right parity");
    int serial = env.next_serial();
    int line = round == 0 ? height / 2 : height + 8;
    env.wait_line(serial, line, format("line %d of frame %d", line, serial));
    log("scenario: %s reset at input line %d after %zu headers", name.c_str(), line, env.board.outcomes.size());
    reset_cycle(env, bit, name, round);
    env.wait_outputs(3, "frames after the " + name + " reset");
  }
  env.sensor.clear();
}

void deadline(Env& env) {
  // Use only the scene and its mirror image, because the flipped variants overrun on their own.
  std::vector<kb::Frame> frames = variants(env, {"lowthird_256x144"});
  frames.resize(2);
  bring_up(env, frames.front(), 20, "avg5");
  env.enable_irq(kEventLate | kEventOverrun);
  Window window;
  window.allowed = kb::kFlagWithheld | kb::kFlagLate;
  window.reason = "deadline sweep";
  env.board.add_window(window);
  int played = 0;

  // Play one frame with the given GAP and line blanking and report whether it was late.
  auto attempt = [&](int gap, int hblank) {
    env.set_gap(gap);

    // Raise BLACK_LEVEL by 4 each frame. At unity gain every luma value drops by exactly 1, which leaves
    // the scale 0 LBP codes, and so nearly all of the engine's work, as they were.
    env.set_luma(4 * (played % 24), 256);
    env.shape.hblank = hblank;
    int serial = env.next_serial();
    env.play(frames[size_t(played++) % frames.size()]);

    // Read EVENTS early in the frame, which settles an OVERRUN that the late header before it could not show.
    env.wait_line(serial, 4, format("line 4 of the frame with GAP %d", gap));
    env.read(kEvents);
    env.wait_outputs(1, format("frame with GAP %d", gap));
    const Outcome* outcome = outcome_of(env, serial);
    if (!outcome) throw Abort(format("no header for the frame with GAP %d", gap));
    bool late = outcome->flags & kb::kFlagLate;
    if ((outcome->flags & kb::kFlagWithheld) && !late)
      throw Abort(format("frame with GAP %d withheld with %s, the sweep cannot judge it", gap,
                         describe_flags(outcome->flags).c_str()));
    log("deadline: GAP %d, blanking %d: %s", gap, hblank, late ? "late" : "in time");
    return late;
  };

  // Coarse search over GAP
  int hblank = env.shape.hblank;
  int low = 1;
  int high = 20;
  if (!attempt(low, hblank)) throw Abort("the engine met the deadline even at GAP 1, the sweep cannot cross it");
  if (attempt(high, hblank)) throw Abort("the engine missed the deadline even at GAP 20");
  while (high - low > 1) {
    int middle = (low + high) / 2;
    (attempt(middle, hblank) ? low : high) = middle;
  }

  // Fine search over the line blanking at the last late GAP
  int late_blank = hblank;
  int early_blank = hblank + (int(env.period()) + low - 1) / low + 8;
  if (attempt(low, early_blank)) throw Abort("longer blanking did not bring the engine inside the deadline");
  while (early_blank - late_blank > 1) {
    int middle = (late_blank + early_blank) / 2;
    (attempt(low, middle) ? late_blank : early_blank) = middle;
  }

  // Repeat both sides of the crossing
  bool before = attempt(low, late_blank);
  bool after = attempt(low, early_blank);
  attempt(high, hblank);

  Check check(env.results, "deadline sweep");
  int late = 0;
  int in_time = 0;
  for (const Outcome& outcome : env.board.outcomes) (outcome.flags & kb::kFlagLate ? late : in_time)++;
  check.expect(late > 0 && in_time > 0, format("%d late and %d in-time frames, the sweep did not cross", late,
                                               in_time));
  check.note(format("crossing at GAP %d with line blanking %d to %d, repeats %s then %s; %d late, %d in time", low,
                    late_blank, early_blank, before ? "late" : "in time", after ? "late" : "in time", late, in_time));
  uint32_t events = env.read_events();
  check.expect(events & kEventLate, format("EVENTS 0x%x without LATE", events));
}

void glitch(Env& env) {
  std::vector<kb::Frame> frames = variants(env, {"uniform_192x108"});
  bring_up(env, frames.front(), 20, "avg3");
  env.vary_luma = true;
  int height = frames.front().height;
  env.play(frames[0]);
  env.wait_outputs(1, "the first frame");

  struct Case {
    const char* name;
    int clocks;
    int lines;
  };
  std::vector<Case> cases = {{"one-clock FV pulse", 1, 0},
                             {"FV pulse one clock below FV_FILTER", kFvFilter - 1, 0},
                             {"FV pulse of two line times", 2 * int(env.period()), 0},
                             {"FV pulse with three lines", 0, 3}};
  int played = 1;
  for (const Case& test : cases) {
    log("scenario: %s at line %d", test.name, height + 15);
    Shape base = env.shape;
    int serial = env.next_serial();
    env.shape.glitch_line = height + 15;
    env.shape.glitch_clocks = test.clocks;
    env.shape.glitch_lines = test.lines;
    env.play(frames[size_t(played++) % frames.size()]);
    env.shape = base;
    env.play(frames[size_t(played++) % frames.size()]);

    // A glitch frame with lines may cut the engine's work on the frame before it.
    if (test.lines > 0) {
      env.wait_line(serial, height + 14, "the line before the glitch");
      Window window;
      window.begin = env.sensor.edges();
      window.end = window.begin + 6 * env.period();
      window.allowed = kb::kFlagWithheld | kb::kFlagEngineAbort;
      window.missing = true;
      window.reason = test.name;
      env.board.add_window(window);
    }
    env.wait_outputs(2, std::string("the frames around the ") + test.name);

    Check check(env.results, std::string("glitch ") + test.name);
    const Outcome* before = outcome_of(env, serial);
    check.expect(before != nullptr, "the frame before the glitch got no header");
    if (before && test.lines == 0) check.expect(!(before->flags & kb::kFlagWithheld), "the frame before the glitch lost its records");
    const Outcome* after = nullptr;
    for (const Outcome& outcome : env.board.outcomes)
      if (outcome.serial > serial) after = &outcome;
    check.expect(after && !(after->flags & kb::kFlagWithheld), "the frame after the glitch was withheld");
    if (before && test.lines > 0)
      check.expect(before->flags & kb::kFlagPreviousLost, "the header sent after the refused start lacks PREVIOUS_LOST");
    if (before) check.note(format("frame before: %s", describe_flags(before->flags).c_str()));
  }
}

void feature(Env& env) {
  const kb::Frame& frame = env.image("uniform_192x108");
  bring_up(env, frame, 20, "");
  env.vary_luma = true;
  const kb::Cascade& good = env.cascade("avg3");
  kb::Cascade bad = good;
  bad.stages[3].x = 20;
  bad.stages[3].w = 2;

  Check check(env.results, "scenario out-of-window feature");
  env.load(bad, "avg3 with stage 3 at X 20, w 2", false);
  check.expect(env.load_events & kEventFeatureRefused, format("EVENTS 0x%x without FEATURE_REFUSED", env.load_events));
  env.play(env.variant(frame, 1), 2);
  env.wait_outputs(2, "frames after the refused load");
  for (const Outcome& outcome : env.board.outcomes)
    check.expect((outcome.flags & ~kb::kFlagPreviousLost) == (kb::kFlagWithheld | kb::kFlagNoModel),
                 format("frame %d flags %s, expected WITHHELD|NO_MODEL", outcome.serial,
                        describe_flags(outcome.flags).c_str()));

  // Rewrite only the refused parameter; the engine keeps the rest.
  Env::Writes writes = {{uint16_t(kStageParam + 3), {stage_words(good)[3]}}};
  env.load(good, "stage 3 alone", true, &writes);
  env.play(env.variant(frame, 2), 2);
  env.wait_outputs(2, "frames after the corrected load");
  int scanned = 0;
  for (const Outcome& outcome : env.board.outcomes) scanned += !(outcome.flags & kb::kFlagWithheld);
  check.expect(scanned == 2, format("%d frames with records after the corrected load, expected 2", scanned));
}

void fv_lead(Env& env) {
  std::vector<kb::Frame> frames = variants(env, {"uniform_192x108"});
  bring_up(env, frames.front(), 20, "avg3");
  env.vary_luma = true;
  env.shape.fv_lead = 6;
  env.play(frames, 3);
  env.wait_outputs(3, "frames with FV 6 clocks ahead of LV");
  Check check(env.results, "scenario FV 6 clocks before LV");
  for (const Outcome& outcome : env.board.outcomes)
    check.expect(!(outcome.flags & kb::kFlagWithheld), format("frame %d flags %s", outcome.serial, describe_flags(outcome.flags).c_str()));
}

void load_during_video(Env& env) {
  std::vector<kb::Frame> frames = variants(env, {"uniform_192x108"});
  bring_up(env, frames.front(), 20, "avg3");
  env.vary_luma = true;
  int height = frames.front().height;
  env.play(frames, 10);
  env.wait_outputs(2, "frames before the load");

  // The second model keeps every table and shortens the cascade.
  kb::Cascade shorter = env.cascade("avg3");
  shorter.stage_count = 20;
  shorter.stages.resize(20);
  Env::Writes writes = {{kStageCount, {20}}};

  int first = env.next_serial();
  env.wait_line(first, height / 2, "the middle of the frame that sees LOAD_REQUEST");
  auto commit_later = [&] { env.wait_line(first + 2, height / 2, "the middle of the second frame after it"); };
  env.load(shorter, "avg3 cut to 20 stages", true, &writes, commit_later);
  env.wait_outputs(4, "frames after the commit");

  Check check(env.results, "scenario load during video");
  const Outcome* during = outcome_of(env, first);
  check.expect(during && !(during->flags & kb::kFlagWithheld), "the frame that saw LOAD_REQUEST was not reported normally");
  for (int serial = first + 1; serial <= first + 2; ++serial) {
    const Outcome* outcome = outcome_of(env, serial);
    check.expect(outcome && (outcome->flags & ~kb::kFlagPreviousLost) == (kb::kFlagWithheld | kb::kFlagNoModel),
                 format("frame %d during the load not withheld with NO_MODEL", serial));
  }
  const Outcome* resumed = outcome_of(env, first + 3);
  check.expect(resumed && !(resumed->flags & kb::kFlagWithheld) && resumed->matched_model,
               "scanning did not resume with the new model at the next frame start");
}

void clock_stop(Env& env) {
  std::vector<kb::Frame> frames = variants(env, {"uniform_192x108"});
  bring_up(env, frames.front(), 20, "avg3");
  env.vary_luma = true;
  int height = frames.front().height;
  env.play(frames, 3);
  env.wait_outputs(2, "frames before the clock stops");

  int serial = env.next_serial();
  env.wait_line(serial, height / 2, "the middle of a frame");
  Window window;
  window.begin = env.sensor.edges();
  window.allowed = kb::kFlagWithheld | kb::kFlagEngineAbort | kb::kFlagPreviousLost;
  window.cut = window.missing = true;
  window.reason = "sensor clock stopped";
  size_t index = env.board.add_window(window);

  // Stop the clock as a sensor reset would, and keep reading registers.
  log("scenario: sensor clock stopped at %.1f us", env.bench.now() / 1e6);
  Time stopped = env.bench.now();
  env.irq.event(stopped, stopped + 2 * kUs, kEventClockLoss, "sensor clock stopped");
  env.sensor.stop_clock(env.bench.now());
  env.sensor.clear();
  env.capture.reset(env.bench.now());
  Check bus(env.results, "register bus while the sensor clock is stopped");
  bool inactive = false;
  bool held = false;
  for (int i = 0; i < 20; ++i) {
    env.bench.run_for(10 * kUs);
    std::vector<uint32_t> words = env.read_burst(kId, 3);
    bus.expect(words[0] == kIdValue, format("ID read 0x%08x", words[0]));
    inactive |= !(words[2] & kSensorClockActive);
    held |= (words[2] & (kCaptureInReset | kOutputInReset)) == (kCaptureInReset | kOutputInReset);
  }
  bus.expect(inactive, "SENSOR_CLOCK_ACTIVE never cleared");
  bus.expect(!env.bench.out.video_pclk, "video_pclk is high while the sensor clock is stopped");
  bus.expect(held, "capture and output never held in reset");
  bus.close();

  // Restart and wait for the domains to leave reset.
  Time restart = env.bench.now() + kNs;
  env.sensor.start_clock(restart);
  env.play(frames, 8);
  log("scenario: sensor clock restarted at %.1f us", restart / 1e6);
  Check resume(env.results, "resume after sensor clock loss");
  env.poll(kStatus, kCaptureInReset | kOutputInReset, 0, 40 * kMs, "capture and output leaving reset");
  env.capture.release();
  env.board.window(index).end = env.sensor.edges() + 2 * env.period();
  Time released = env.bench.now();

  // The PLL restart may count as a second loss.
  env.irq.maybe_event(restart, released + 5 * kUs, kEventClockLoss, "sensor PLL restart");
  uint32_t events = env.read_events();
  resume.expect(events & kEventClockLoss, format("EVENTS 0x%x without CLOCK_LOSS", events));

  size_t before = env.board.outcomes.size();
  env.wait_outputs(3, "frames after the restart");
  const Outcome* first = nullptr;
  for (size_t i = before; i < env.board.outcomes.size() && !first; ++i) first = &env.board.outcomes[i];
  resume.expect(first != nullptr, "no complete output frame after the restart");
  if (first) {
    double taken = double(first->output_start - restart);
    double bound = double(released - restart) + 2.0 * double(env.frame_time());
    resume.expect(taken <= bound, format("output resumed %.1f us after the clock returned, bound %.1f us",
                                         taken / 1e6, bound / 1e6));
    resume.note(format("domains released %.1f us and output resumed %.1f us after the clock returned",
                       (released - restart) / 1e6, taken / 1e6));
  }
}

// Stop the oscillator so that the upper-right PLL drops lock and resets the control domain.
void control_reset(Env& env) {
  std::vector<kb::Frame> frames = variants(env, {"uniform_192x108"});
  const kb::Frame& first = frames.front();
  bring_up(env, first, 20, "avg3");
  env.vary_luma = true;

  // Leave HEADER_SENT pending and assert SENSOR_RESET, so that both pins are low when the reset comes.
  env.irq_service = false;
  env.play(frames, 12);
  env.wait_outputs(2, "frames before the control reset");
  env.set_control(env.control | kSensorReset);
  env.bench.run_for(2 * kUs);
  Check pending(env.results, "pins before the control reset");
  pending.expect(!env.bench.out.irq_n, "irq_n is high with HEADER_SENT enabled and not cleared");
  pending.expect(!env.bench.out.sensor_reset_n, "sensor_reset_n is high with CONTROL.SENSOR_RESET set");
  pending.close();

  int serial = env.next_serial();
  env.wait_line(serial, first.height / 2, "the middle of a frame");
  Window window;
  window.begin = env.sensor.edges();
  window.allowed = kb::kFlagWithheld | kb::kFlagEngineAbort | kb::kFlagPreviousLost | kb::kFlagNoModel |
                   kb::kFlagMalformed;
  window.cut = window.missing = true;
  window.reason = "control reset";
  size_t index = env.board.add_window(window);
  env.board.set_model(env.sensor.edges(), nullptr, false);

  log("scenario: oscillator stopped at %.1f us", env.bench.now() / 1e6);
  Time stopped = env.bench.now();
  env.irq.control_reset(stopped, stopped + kUs);
  env.reset_pin.control_reset(stopped, stopped + kUs);
  env.irq_enable = 0;
  env.vary_luma = false;
  env.oscillator.clock().stop();
  env.capture.reset(env.bench.now());
  env.bench.run_for(5 * kUs);
  env.oscillator.clock().start(env.bench.now() + kNs);

  // Poll ID back to back at the minimum CS_N timing until the bus answers.
  Check bus(env.results, "first transfers after the control reset");
  env.spi.cs_high = 80 * kNs;
  env.spi.setup = 20 * kNs;
  int zero = 0;
  uint32_t id = 0;
  for (int attempt = 0; attempt < 400 && id != kIdValue; ++attempt) {
    id = env.read(kId);
    if (id == 0) ++zero;
    else bus.expect(id == kIdValue, format("ID read 0x%08x after the control reset", id));
  }
  env.spi.cs_high = 100 * kNs;
  env.spi.setup = 40 * kNs;
  bus.expect(id == kIdValue, "the register bus never answered after the control reset");
  bus.note(format("%d reads returned 0 before the first good one", zero));
  bus.close();

  // Every register is back at its reset value.
  Check registers(env.results, "registers after the control reset");
  std::vector<uint32_t> words = env.read_burst(kControl, 14);
  registers.expect(words[0] == 0, format("CONTROL 0x%x", words[0]));
  registers.expect(words[2] == 0 && words[3] == 0, format("EVENTS 0x%x, IRQ_ENABLE 0x%x", words[2], words[3]));
  registers.expect(!(words[1] & kModelValid), "MODEL_VALID survived the control reset");
  registers.expect(words[7] == 1280 && words[8] == 720 && words[9] == 20,
                   format("WIDTH %u, HEIGHT %u, GAP %u", words[7], words[8], words[9]));
  registers.expect(words[13] == 1650, format("FV_FILTER %u", words[13]));
  registers.expect(words[10] == 0 && words[11] == 256, format("BLACK_LEVEL %u, GAIN %u", words[10], words[11]));
  registers.expect(env.bench.out.sensor_reset_n, "sensor_reset_n low after the control reset");
  registers.close();
  env.control = 0;
  env.irq_service = true;

  // Configure again; frames are withheld with NO_MODEL until a load.
  env.poll(kStatus, kCaptureInReset | kOutputInReset | kEngineInReset, 0, 20 * kMs, "domains leaving reset");
  env.capture.release();
  env.configure(first.width, first.height, 20, kFvFilter);
  env.board.window(index).end = env.sensor.edges() + 2 * env.period();
  env.vary_luma = true;

  // Frames that end before the geometry is written again are malformed at 1280 x 720.
  env.irq.maybe_event(stopped, env.bench.now() + env.frame_time(), kEventMalformed, "geometry at its reset value");
  env.wait_outputs(3, "frames after the control reset");
  Check outcome(env.results, "frames after the control reset");
  const Outcome& last = env.board.outcomes.back();
  outcome.expect((last.flags & ~kb::kFlagPreviousLost) == (kb::kFlagWithheld | kb::kFlagNoModel),
                 format("last frame flags %s, expected WITHHELD|NO_MODEL", describe_flags(last.flags).c_str()));
  outcome.expect(last.epoch == env.capture.epoch(), "frame numbering did not restart");
  env.sensor.clear();
}

// Every window passes avg3's stages and is rejected at the last one, which is far more late work than the
// strips can carry, so every frame overruns.
void overrun(Env& env) {
  std::vector<kb::Frame> frames = variants(env, {"uniform_192x108"});
  int height = frames.front().height;
  bring_up(env, frames.front(), 20, "avg3");
  env.enable_irq(kEventOverrun | kEventWriteRefused);
  const kb::Cascade& carried = env.cascade("avg3");
  Env::Writes carried_writes = {{kStageCount, {uint32_t(carried.stage_count)}}, {kStageParam, stage_words(carried)}};
  env.play(frames[0]);
  env.wait_outputs(1, "the frame before the heavy model");
  int assertions = env.irq.falls();

  // Load only new thresholds; the responses of avg3 stay in place.
  kb::Cascade heavy = carried;
  for (kb::Stage& stage : heavy.stages) stage.threshold = -131072;
  heavy.stages.back().threshold = 131071;
  Env::Writes heavy_writes = {{kStageCount, {uint32_t(heavy.stage_count)}}, {kStageParam, stage_words(heavy)}};
  env.load(heavy, "avg3 passing every window to its last stage", true, &heavy_writes);
  env.board.set_overrun(env.sensor.edges(), true);
  int first = env.next_serial();
  int outputs = env.board.output_frames;
  step_luma(env, 1);
  env.play(frames[1]);
  env.play(frames[2]);

  // A model write while the engine scans is refused and leaves the model as it was.
  env.wait_line(first, height / 2, "the middle of the first heavy frame");
  Check refused(env.results, "overrun refused model write");
  SpiHandle write = env.spi.write(kStageCount, {8});
  env.wait(write);
  Time written = env.irq.word_time(*write, 0);
  env.irq.event(written, written + kUs, kEventWriteRefused, "STAGE_COUNT written while the engine scans");
  env.bench.run_for(20 * kUs);
  uint32_t status = env.read(kStatus);
  uint32_t stage_count = env.read(kStageCount);
  uint32_t events = env.read_events();
  refused.expect(events & kEventWriteRefused, format("EVENTS 0x%x without WRITE_REFUSED", events));
  refused.expect(status & kModelValid, format("STATUS 0x%x lost MODEL_VALID over a refused write", status));
  refused.expect(stage_count == uint32_t(heavy.stage_count),
                 format("STAGE_COUNT %u after the refused write, expected %d", stage_count, heavy.stage_count));
  refused.close();
  step_luma(env, 2);

  // Each heavy frame is withheld with OVERRUN, and irq_n falls once for it after its accepted end.
  env.wait_outputs(2 - (env.board.output_frames - outputs), "the frames with the heavy model");
  Check withheld(env.results, "overrun frames");
  std::string latencies;
  for (int serial = first; serial < first + 2; ++serial) {
    const Outcome* outcome = outcome_of(env, serial);
    withheld.expect(outcome && (outcome->flags & ~kb::kFlagPreviousLost) == (kb::kFlagWithheld | kb::kFlagOverrun) &&
                        outcome->records == 0,
                    format("frame %d flags %s, expected WITHHELD|OVERRUN and no records", serial,
                           outcome ? describe_flags(outcome->flags).c_str() : "missing"));
    for (const InputFrame& frame : env.capture.frames) {
      if (frame.serial != serial) continue;
      Time fall = env.irq.first_fall(frame.end_time - kUs / 2);
      withheld.expect(fall <= frame.end_time + 2 * kUs,
                      format("irq_n did not fall within 2 us of the end of frame %d", serial));
      if (fall != kNever)
        latencies += format("%s%.2f us", latencies.empty() ? "" : ", ", (double(fall) - double(frame.end_time)) / 1e6);
    }
  }
  events = env.read_events();
  withheld.expect(events & kEventOverrun, format("EVENTS 0x%x without OVERRUN", events));
  withheld.note("irq_n fell " + latencies + " after the accepted frame ends");
  withheld.close();

  // The carried model again, with no further interrupt
  env.load(carried, "avg3 again", true, &carried_writes);
  env.board.set_overrun(env.sensor.edges(), false);
  int last = env.next_serial();
  step_luma(env, 3);
  env.play(frames[3]);
  env.wait_outputs(1, "the frame after the heavy model");
  Check after(env.results, "overrun interrupts");
  const Outcome* outcome = outcome_of(env, last);
  after.expect(outcome && outcome->matched_model && !(outcome->flags & kb::kFlagWithheld),
               "the frame after the heavy model was not reported exactly");
  int raised = env.irq.falls() - assertions;
  after.expect(raised == 3, format("irq_n asserted %d times for two overruns and one refused write", raised));
  after.note(format("%d assertions", raised));
}

void full_size(Env& env, int count) {
  std::vector<kb::Frame> frames;
  for (const char* name : {"uniform_1280x720", "lowthird_1280x720", "row12_1280x720"}) frames.push_back(env.image(name));
  env.shape.hblank = 370;
  env.shape.frame_clocks = 1650 * 750;
  env.power_up();
  env.configure(1280, 720, 20, 1650);
  env.capture.set_filter(1650);
  env.set_control(kEngineEnable);
  env.enable_irq(kIrqDefault);
  env.load(env.cascade("avg5"), "avg5");
  env.play(frames, count);
  for (int i = 0; i < count; ++i) env.wait_outputs(1, format("full-size frame %d", i + 1));
}

// Single bright pixels on a flat field at a pitch of (across, down), at most count of them
kb::Frame dots(int width, int height, int across, int down, int count) {
  kb::Frame frame;
  frame.width = width;
  frame.height = height;
  frame.samples.assign(size_t(width) * height, 400);
  int placed = 0;
  for (int y = 12; y + 12 <= height && placed < count; y += down)
    for (int x = 12; x + 12 <= width && placed < count; x += across) {
      frame.samples[size_t(y) * width + x] = 1000;
      ++placed;
    }
  return frame;
}

// Stages that pass a window whose stage 0 feature has a bright top-left cell with flat
// cells around it, which a single bright pixel gives once at scale 0. Stages 5 to 8 pass
// everything, so with all nine every detection also runs through a late lane.
kb::Cascade dot_cascade(int stages = 9) {
  kb::Cascade cascade;
  cascade.stage_count = stages;
  cascade.stages.resize(size_t(stages));
  const int place[5][2] = {{10, 10}, {13, 13}, {7, 7}, {13, 7}, {7, 13}};
  for (int t = 0; t < stages; ++t) {
    kb::Stage& stage = cascade.stages[size_t(t)];
    stage.x = t < 5 ? place[t][0] : 10;
    stage.y = t < 5 ? place[t][1] : 10;
    stage.threshold = t < 5 ? t + 1 : -100;
    for (int code = 0; code < kb::kResponses; ++code)
      stage.responses[size_t(code)] = t >= 5 ? 0 : (t == 0 ? code == 1 : code == 0) ? 1 : -1;
  }
  return cascade;
}

void limit(Env& env) {
  const int width = 192;
  const int height = 108;
  struct Case {
    const char* name;
    kb::Frame frame;
    size_t raw;
    size_t records;
    bool limited;
  };
  std::vector<Case> cases = {
      {"flat field", dots(width, height, 7, 7, 0), 0, 0, false},
      {"256 raw detections", dots(width, height, 7, 7, 265), 256, 1, false},
      {"257 raw detections", dots(width, height, 7, 7, 266), 257, 0, true},
      {"47 groups", dots(width, height, 15, 16, 65), 106, 47, false},
      {"48 groups", dots(width, height, 15, 16, 66), 107, 0, true},
      {"398 raw detections", dots(width, height, 6, 6, 1000), 398, 0, true},
      {"47 groups again", dots(width, height, 15, 16, 65), 106, 47, false},
  };

  // Confirm with the model that each scene sits where it should.
  kb::Cascade cascade = dot_cascade();
  kb::Config config;
  config.width = width;
  config.height = height;
  for (const Case& test : cases) {
    kb::FrameResult result = kb::run_frame(config, &cascade, test.frame.samples, width, height, 0);
    bool limited = result.flags & kb::kFlagDetectionLimit;
    if (result.raw.size() != test.raw || result.records.size() != test.records || limited != test.limited)
      throw Abort(format("scene %s gives %zu raw detections, %zu records and flags %s in the model", test.name,
                         result.raw.size(), result.records.size(), describe_flags(result.flags).c_str()));
  }

  // Long line blanking lets grouping keep up with a detection every seven pixels.
  bring_up(env, cases.front().frame, 20, "");
  env.load(cascade, "nine-stage dot cascade");
  env.shape.hblank = 370;
  env.enable_irq(kEventWithheld | kEventOverrun);
  int assertions = env.irq.falls();
  int limited = 0;
  for (const Case& test : cases) {
    log("scenario: %s", test.name);
    int serial = env.next_serial();
    env.play(test.frame);
    env.wait_outputs(1, test.name);
    Check check(env.results, std::string("limit ") + test.name);
    const Outcome* outcome = outcome_of(env, serial);
    if (!outcome) {
      check.error("no header");
      continue;
    }
    uint16_t flags = outcome->flags & ~kb::kFlagPreviousLost;
    if (test.limited) {
      ++limited;
      check.expect(flags == (kb::kFlagWithheld | kb::kFlagDetectionLimit) && outcome->records == 0,
                   format("flags %s with %d records, expected WITHHELD|DETECTION_LIMIT and none",
                          describe_flags(outcome->flags).c_str(), outcome->records));
    } else {
      check.expect(flags == 0 && size_t(outcome->records) == test.records,
                   format("flags %s with %d records, expected none and %zu", describe_flags(outcome->flags).c_str(),
                          outcome->records, test.records));
    }
    check.note(format("%s, %d records", describe_flags(outcome->flags).c_str(), outcome->records));
  }

  // Only the withheld headers raise irq_n, because IRQ_ENABLE holds WITHHELD and OVERRUN and nothing overruns.
  Check interrupts(env.results, "limit interrupts");
  int raised = env.irq.falls() - assertions;
  interrupts.expect(raised == limited, format("irq_n asserted %d times for %d withheld frames", raised, limited));
  uint32_t events = env.read_events();
  interrupts.expect(events & kEventWithheld, format("EVENTS 0x%x without WITHHELD", events));
  interrupts.close();

  // A wide frame whose sum of squares needs bit 32, with black level and gain away from unity
  log("scenario: 1280x64 frame with BLACK_LEVEL 64 and GAIN 700");
  kb::Frame bright;
  bright.width = 1280;
  bright.height = 64;
  bright.samples.assign(size_t(bright.width) * bright.height, 900);
  for (int y = 0; y < bright.height; ++y)
    for (int x = 0; x < 128; ++x) bright.samples[size_t(y) * bright.width + x] = uint16_t((x * 8 + y) & 0x3FF);
  env.configure(bright.width, bright.height, 20, kFvFilter);
  env.set_luma(64, 700);
  env.shape.hblank = 64;
  int serial = env.next_serial();
  env.play(bright);
  env.wait_outputs(1, "the wide frame");
  Check wide(env.results, "limit wide frame");
  const Outcome* outcome = outcome_of(env, serial);
  wide.expect(outcome && !(outcome->flags & kb::kFlagWithheld), "the wide frame was not reported");
}

// Bright pixels (raw 1000) on a flat field (raw 400), each the stage 0 dot of one scale 0 window of dot_cascade
kb::Frame planted(int width, int height, const std::vector<std::pair<int, int>>& pixels) {
  kb::Frame frame;
  frame.width = width;
  frame.height = height;
  frame.samples.assign(size_t(width) * height, 400);
  for (const auto& pixel : pixels) frame.samples[size_t(pixel.second) * width + pixel.first] = 1000;
  return frame;
}

// First scale narrower than a window but at least a window tall, -1 if there is none
int narrow_scale(int width, int height) {
  std::array<kb::ScaleSize, kb::kScales> sizes = kb::scale_sizes(width, height);
  for (int k = 0; k < kb::kScales; ++k)
    if (sizes[size_t(k)].width < kb::kWindow && sizes[size_t(k)].height >= kb::kWindow) return k;
  return -1;
}

// One frame at each size at the standard line timing, with a cascade that rejects nearly every window at stage 0.
// The scale that is narrower than a window but taller than one has no windows, so it must not hold the frame back.
void portrait(Env& env) {
  struct Size {
    int width;
    int height;
  };
  const std::vector<Size> sizes = {{48, 48}, {48, 49}, {48, 100}, {48, 300}, {64, 300}, {96, 200}, {160, 100}};
  kb::Cascade cascade = dot_cascade(4);

  // Plant a pixel in the top-left window, then one every 37 lines on alternate sides, and one in the last window row.
  std::vector<kb::Frame> scenes;
  std::vector<kb::FrameResult> results;
  for (const Size& size : sizes) {
    std::vector<std::pair<int, int>> pixels;
    int right = size.width - 16;
    for (int y = 12; y <= size.height - 14; y += 37) pixels.emplace_back(pixels.size() % 2 ? right : 12, y);
    if (pixels.back().second + 20 < size.height - 14)
      pixels.emplace_back(pixels.size() % 2 ? right : 12, size.height - 14);
    scenes.push_back(planted(size.width, size.height, pixels));

    // Confirm with the model that the scene is light and gives records.
    kb::Config config;
    config.width = size.width;
    config.height = size.height;
    results.push_back(kb::run_frame(config, &cascade, scenes.back().samples, size.width, size.height, 0));
    const kb::FrameResult& result = results.back();
    double load = double(result.early_evaluations + result.late_evaluations) / double(result.windows);
    if (result.flags || result.records.size() < 2 || load > 1.05)
      throw Abort(format("the %dx%d scene gives flags %s, %zu records and %.3f evaluations a window in the model",
                         size.width, size.height, describe_flags(result.flags).c_str(), result.records.size(), load));
  }

  env.shape.fv_lead = 10;
  env.shape.hblank = 370;
  env.shape.fv_tail = 10;
  env.shape.vblank_lines = 30;
  env.power_up();
  env.configure(sizes.front().width, sizes.front().height, 20, 100);
  env.set_control(kEngineEnable);
  env.enable_irq(kIrqDefault);
  env.load(cascade, "four-stage dot cascade");

  for (size_t i = 0; i < sizes.size(); ++i) {
    int width = sizes[i].width;
    int height = sizes[i].height;
    int narrow = narrow_scale(width, height);
    std::array<kb::ScaleSize, kb::kScales> scales = kb::scale_sizes(width, height);
    std::string shape = narrow < 0 ? "no scale narrower than a window and taller"
                                   : format("scale %d is %dx%d", narrow, scales[size_t(narrow)].width,
                                            scales[size_t(narrow)].height);
    log("scenario: %dx%d, %s, %zu records in the model", width, height, shape.c_str(), results[i].records.size());
    if (i > 0) env.configure(width, height, 20, 100);
    int serial = env.next_serial();
    env.play(scenes[i]);
    env.wait_outputs(1, format("the %dx%d frame", width, height));

    Check check(env.results, format("portrait %dx%d", width, height));
    const Outcome* outcome = outcome_of(env, serial);
    if (!outcome) {
      check.error("no header");
      continue;
    }
    check.expect(outcome->flags == 0 && outcome->matched_model && size_t(outcome->records) == results[i].records.size(),
                 format("flags %s with %d records, expected none and the model's %zu records (%s)",
                        describe_flags(outcome->flags).c_str(), outcome->records, results[i].records.size(),
                        shape.c_str()));
    check.note(format("%s, %d records, %s", describe_flags(outcome->flags).c_str(), outcome->records, shape.c_str()));
  }
}

// Bytes of the records as the embedded lines carry them
std::vector<uint8_t> record_stream(const std::vector<kb::Record>& records) {
  std::vector<uint8_t> bytes;
  for (const kb::Record& record : records) {
    std::array<uint8_t, kb::kRecordBytes> one = kb::record_bytes(record);
    bytes.insert(bytes.end(), one.begin(), one.end());
  }
  return bytes;
}

// Set CONTROL.ENGINE_RESET so that the word is written while the output sends byte `byte` of the frame's first
// embedded line, and clear it 3 us later. Returns the sensor clock once the engine is out of reset.
uint64_t reset_in_embedded_line(Env& env, int serial, int byte) {
  const kb::Config& config = env.board.config;
  env.wait_line(serial, 2, format("line 2 of frame %d", serial));
  const InputFrame* frame = nullptr;
  for (const InputFrame& candidate : env.capture.frames)
    if (candidate.serial == serial) frame = &candidate;
  if (!frame) throw Abort(format("frame %d was never accepted", serial));
  if (env.board.delays.empty()) throw Abort("no passthrough delay measured before the engine reset");
  uint64_t embedded = frame->start + uint64_t(*env.board.delays.rbegin()) +
                      uint64_t(config.height + config.gap) * env.period();

  // Start the write early by its length, because the word takes effect at its 32nd data bit.
  Time lead = env.spi.setup + 2 * 55 * env.spi.half_period;
  uint64_t target = embedded + uint64_t(byte) - uint64_t(double(lead) / kPixelPeriodPs);
  if (!env.bench.run_until([&] { return env.sensor.edges() >= target; }, env.frame_time()))
    throw Abort(format("time-out waiting for the embedded lines of frame %d", serial));
  if (!env.spi.idle())
    throw Abort(format("the register bus was busy when the engine reset of frame %d was due", serial));

  Window window;
  window.begin = env.sensor.edges();
  window.allowed = kb::kFlagWithheld | kb::kFlagLate | kb::kFlagEngineAbort;
  window.reason = format("engine reset in the embedded lines of frame %d", serial);
  size_t index = env.board.add_window(window);
  SpiHandle set = env.spi.write(kControl, {env.control | kEngineReset});
  env.wait(set);
  Time written = env.irq.word_time(*set, 0);
  double at = double(env.sensor.edges()) - double(env.bench.now() - written) / kPixelPeriodPs - double(embedded);
  log("scenario: ENGINE_RESET written at byte %.0f of the first embedded line of frame %d", at, serial);

  // Clear it 3 us after it was written.
  Time due = written + 3 * kUs - lead;
  if (due > env.bench.now()) env.bench.run_for(due - env.bench.now());
  SpiHandle clear = env.spi.write(kControl, {env.control});
  env.wait(clear);
  Time cleared = env.irq.word_time(*clear, 0);
  env.poll(kStatus, kEngineInReset, 0, 100 * kUs, "the engine leaving reset");
  Check check(env.results, format("reset_embedded reset in frame %d", serial));
  check.expect(at >= kb::kHeaderBytes && at < config.width,
               format("ENGINE_RESET written at byte %.0f, outside the records of line H+G+1", at));
  check.expect(env.read(kStatus) & kModelValid, "MODEL_VALID lost over an engine reset with no load open");
  check.note(format("ENGINE_RESET written at byte %.0f of line H+G+1, held %.2f us", at, (cleared - written) / 1e6));
  check.close();
  uint64_t released = env.sensor.edges();
  env.board.window(index).end = released + 2 * env.period();
  return released;
}

// The frame whose embedded lines the reset hit keeps its header and is followed by its own records.
void check_hit(Env& env, int serial, int buffer, const std::vector<uint8_t>& own, const std::vector<uint8_t>& other) {
  const Outcome* outcome = outcome_of(env, serial);
  Check check(env.results, format("reset_embedded frame %d (number %u) records from buffer %d", serial,
                                  outcome ? outcome->number : 0u, buffer));
  if (!outcome) {
    check.error("no header");
    return;
  }
  const std::vector<uint8_t>& payload = outcome->payload;
  size_t count = size_t(outcome->records);
  if (payload.size() < kb::kHeaderBytes + kb::kRecordBytes * count) {
    check.error(format("payload of %zu bytes cannot hold %zu records", payload.size(), count));
    return;
  }
  check.expect(outcome->flags == 0 && count * kb::kRecordBytes == own.size(),
               format("flags %s with %zu records, expected none and %zu", describe_flags(outcome->flags).c_str(), count,
                      own.size() / kb::kRecordBytes));

  // Records as sent against the frame's own records in the model
  auto records = payload.begin() + kb::kHeaderBytes;
  std::vector<uint8_t> sent(records, records + long(kb::kRecordBytes * count));
  if (sent != own) {
    size_t at = 0;
    while (at < sent.size() && at < own.size() && sent[at] == own[at]) ++at;
    size_t end = std::min(sent.size(), other.size());
    bool borrowed = at < end && std::equal(sent.begin() + long(at), sent.begin() + long(end), other.begin() + long(at));
    std::string source = borrowed ? format(", bytes %zu to %zu are those of frame %d (number %u) in the other buffer",
                                           kb::kHeaderBytes + at, kb::kHeaderBytes + end - 1, serial - 1,
                                           outcome->number - 1)
                                  : "";
    check.error(format("payload byte %zu (record %zu) differs from the frame's own records%s", kb::kHeaderBytes + at,
                       at / kb::kRecordBytes, source.c_str()));
  }

  // CRC of the bytes as sent: records, then header bytes 0 to 11
  uint32_t state = kb::crc32(sent.data(), sent.size());
  uint32_t crc = ~kb::crc32(payload.data(), 12, state);
  uint32_t header = payload[12] | payload[13] << 8 | payload[14] << 16 | uint32_t(payload[15]) << 24;
  check.expect(crc == header, format("header CRC 0x%08x, the bytes sent give 0x%08x", header, crc));
  check.note(format("%zu records, CRC 0x%08x", count, header));
}

// Frames after a reset: one in flight at the release may lose its handoff, every later one is carried.
void check_after(Env& env, int first, int last, uint64_t released) {
  Check check(env.results, format("reset_embedded frames %d to %d after the reset", first, last));
  const uint16_t lost = kb::kFlagWithheld | kb::kFlagLate | kb::kFlagEngineAbort;
  int carried = 0;
  for (int serial = first; serial <= last; ++serial) {
    const Outcome* outcome = outcome_of(env, serial);
    if (!outcome) {
      check.error(format("frame %d got no header", serial));
      continue;
    }
    bool exact = outcome->flags == 0 && outcome->matched_model;
    bool in_flight = outcome->start < released;
    carried += exact;
    if (in_flight)
      check.expect(exact || (outcome->flags == lost && outcome->records == 0),
                   format("frame %d, in flight at the release, has flags %s, expected none or %s", serial,
                          describe_flags(outcome->flags).c_str(), describe_flags(lost).c_str()));
    else
      check.expect(exact, format("frame %d, started after the release, has flags %s%s", serial,
                                 describe_flags(outcome->flags).c_str(),
                                 outcome->matched_model ? "" : " and differs from the model"));
  }
  check.note(format("%d of %d carried", carried, last - first + 1));
}

// Two scenes that alternate, so that every second frame is held in record buffer 1. ENGINE_RESET lands 30 bytes
// after the header of a frame in buffer 1, and later of one in buffer 0.
void reset_embedded(Env& env) {
  const int width = 128;
  const int height = 64;
  std::vector<std::pair<int, int>> five;
  std::vector<std::pair<int, int>> nine;
  for (int i = 0; i < 5; ++i) five.emplace_back(12 + 25 * i, 14);
  for (int i = 0; i < 5; ++i) nine.emplace_back(14 + 25 * i, 20);
  for (int i = 0; i < 4; ++i) nine.emplace_back(26 + 25 * i, 46);
  std::vector<kb::Frame> scenes = {planted(width, height, five), planted(width, height, nine)};
  kb::Cascade cascade = dot_cascade(3);

  // Confirm with the model that the scenes give five and nine records.
  std::vector<std::vector<uint8_t>> streams;
  kb::Config config;
  config.width = width;
  config.height = height;
  for (size_t i = 0; i < scenes.size(); ++i) {
    kb::FrameResult result = kb::run_frame(config, &cascade, scenes[i].samples, width, height, 0);
    size_t wanted = i ? 9 : 5;
    if (result.flags || result.records.size() != wanted)
      throw Abort(format("scene %zu gives flags %s and %zu records in the model, expected %zu", i,
                         describe_flags(result.flags).c_str(), result.records.size(), wanted));
    streams.push_back(record_stream(result.records));
  }

  env.power_up();
  env.configure(width, height, 20, 50);
  env.set_control(kEngineEnable);

  // Leave HEADER_SENT disabled, so that no interrupt service holds the bus when a reset is due.
  env.enable_irq(kIrqDefault & ~kEventHeader);
  env.load(cascade, "three-stage dot cascade");
  env.shape.hblank = 100;
  int first = env.next_serial();
  env.play(scenes, 9);

  // Frames 0 to 3 are the first four commits, so frame 3 (nine records) is in buffer 1 and frame 2 in buffer 0.
  int hit = first + 3;
  uint64_t released = reset_in_embedded_line(env, hit, kb::kHeaderBytes + 30);

  // The reset sends the fill pointer back to buffer 0, so frame 6 (five records), the third commit after it,
  // is in buffer 0 and frame 5 in buffer 1.
  int second = first + 6;
  uint64_t released_second = reset_in_embedded_line(env, second, kb::kHeaderBytes + 30);
  int last = first + 8;
  if (!env.bench.run_until([&] { return outcome_of(env, last) != nullptr; }, 4 * env.frame_time() + 2 * kMs))
    throw Abort(format("time-out waiting for the header of frame %d", last));

  Check before(env.results, "reset_embedded frames before the first reset");
  for (int serial = first; serial < hit; ++serial) {
    const Outcome* outcome = outcome_of(env, serial);
    before.expect(outcome && outcome->flags == 0 && outcome->matched_model,
                  format("frame %d not carried, so the buffer of frame %d is not known", serial, hit));
  }
  before.close();
  check_hit(env, hit, 1, streams[1], streams[0]);
  check_after(env, hit + 1, second - 1, released);
  check_hit(env, second, 0, streams[0], streams[1]);
  check_after(env, second + 1, last, released_second);
}

// The centre windows of four scale-0 targets of the frame generator, 256 copies 32 pixels apart in rows
// from the bottom of a flat field at the generator's flat level, the rows spacing lines apart
kb::Frame tail_scene(Env& env, int spacing, std::set<std::pair<int, int>>& origins) {
  struct Patch {
    const char* scene;
    int x;
    int y;
  };
  const Patch sources[] = {{"row_256x144", 68, 72}, {"row_256x144", 108, 72}, {"row_256x144", 148, 72},
                           {"uniform_192x108", 34, 31}};
  const int pitch = 32;
  kb::Frame frame;
  frame.width = 1280;
  frame.height = 720;
  frame.samples.assign(size_t(frame.width) * frame.height, 400);
  origins.clear();
  for (int y = frame.height - kb::kWindow; int(origins.size()) < kb::kMaxRecords; y -= spacing)
    for (int x = (frame.width - kb::kWindow) % pitch / 2;
         x + kb::kWindow <= frame.width && int(origins.size()) < kb::kMaxRecords; x += pitch) {
      const Patch& patch = sources[origins.size() % 4];
      const kb::Frame& scene = env.image(patch.scene);
      for (int row = 0; row < kb::kWindow; ++row)
        for (int column = 0; column < kb::kWindow; ++column)
          frame.samples[size_t(y + row) * frame.width + x + column] =
              scene.samples[size_t(patch.y - 11 + row) * scene.width + patch.x - 11 + column];
      origins.emplace(x, y);
    }
  return frame;
}

// Set the last threshold of the cascade just above every window that is not a placed centre, and confirm
// with the model that the scene then gives 256 detections in 256 groups.
kb::Cascade isolate_centres(const kb::Frame& scene, const std::set<std::pair<int, int>>& origins,
                            const kb::Cascade& source) {
  kb::Config config;
  config.width = scene.width;
  config.height = scene.height;
  kb::Cascade cascade = source;
  kb::FrameResult result = kb::run_frame(config, &cascade, scene.samples, scene.width, scene.height, 0);
  int32_t centre_low = INT32_MAX;
  int32_t other_high = INT32_MIN;
  for (const kb::Detection& detection : result.raw)
    if (detection.scale == 0 && origins.count({detection.x, detection.y}))
      centre_low = std::min(centre_low, detection.score);
    else
      other_high = std::max(other_high, detection.score);
  cascade.stages.back().threshold = other_high + 1;
  result = kb::run_frame(config, &cascade, scene.samples, scene.width, scene.height, 0);
  if (result.raw.size() != origins.size() || result.records.size() != origins.size() || result.flags)
    throw Abort(format("the scene gives %zu raw detections, %zu records and flags %s in the model", result.raw.size(),
                       result.records.size(), describe_flags(result.flags).c_str()));
  log("tail256: last threshold %d, centres from %d, %llu early and %llu late evaluations",
      cascade.stages.back().threshold, centre_low, (unsigned long long)result.early_evaluations,
      (unsigned long long)result.late_evaluations);
  return cascade;
}

// 256 detections in 256 groups in the last window rows of a full-size frame, each running all 256 stages.
// The rows are then spread until the frame no longer overruns, and a GAP search measures the deadline's margin.
void tail256(Env& env) {
  std::set<std::pair<int, int>> origins;
  const std::vector<int> spacings = {32, 48, 64, 96};
  kb::Frame scene = tail_scene(env, spacings.front(), origins);
  kb::Cascade cascade = isolate_centres(scene, origins, env.cascade("full"));

  // Full-size timing, as the requirements give it. With --skew tail the vertical blanking is only 21 lines,
  // so that the records cannot leave before the next frame's first active line.
  bool skew = env.options.skew == "tail";
  env.shape.hblank = 370;
  env.shape.frame_clocks = 1650 * (skew ? 741 : 750);
  env.power_up();
  env.configure(scene.width, scene.height, 20, 1650);
  env.set_control(kEngineEnable);
  env.enable_irq(kIrqDefault);
  env.load(env.keep(cascade), format("full with its last threshold at %d", cascade.stages.back().threshold));

  // Two frames back to back at GAP 20: the records must leave before the next frame's first active line.
  log("scenario: rows of detections %d lines apart", spacings.front());
  int first = env.next_serial();
  env.play(scene, 2);
  env.wait_outputs(1, "the first frame at GAP 20");
  env.wait_input_end(first + 1, "the second frame at GAP 20");
  Check leave(env.results, "tail256 records before the next frame");
  const Outcome* reported = outcome_of(env, first);
  const InputFrame* next = nullptr;
  for (const InputFrame& frame : env.capture.frames)
    if (frame.serial == first + 1) next = &frame;
  if (reported && next) {
    double ahead = (double(next->start_time) - double(reported->output_time)) / 1e6;
    leave.expect(ahead >= 0, format("video_fv of frame %d fell %.1f us after the next frame's first active line",
                                    first, -ahead));
    leave.note(format("video_fv fell %.1f us before the next frame's first active line", ahead));
  } else {
    leave.error("the first frame got no header");
  }
  leave.close();
  if (skew) return;
  env.wait_outputs(1, "the second frame at GAP 20");
  Check whole(env.results, "tail256 frames at GAP 20");
  for (int serial = first; serial < first + 2; ++serial) {
    const Outcome* outcome = outcome_of(env, serial);
    whole.expect(outcome && outcome->matched_model && !outcome->flags && outcome->records == kb::kMaxRecords,
                 format("frame %d flags %s with %d records, expected none and %d exactly", serial,
                        outcome ? describe_flags(outcome->flags).c_str() : "missing", outcome ? outcome->records : 0,
                        kb::kMaxRecords));
  }
  whole.close();

  // Spread the rows until the frame no longer overruns, one frame at a time.
  Window window;
  window.allowed = kb::kFlagWithheld | kb::kFlagLate | kb::kFlagOverrun;
  window.begin = env.sensor.edges();
  window.reason = "spacing and GAP search";
  env.board.add_window(window);
  auto outcome_at = [&](int gap) {
    env.set_gap(gap);
    int serial = env.next_serial();

    // Start the frame two lines after the last output line at the earliest, because a start in
    // the line after video_fv falls is refused.
    env.sensor.append_idle(2 * int(env.period()));
    env.play(scene);
    env.wait_outputs(1, format("the frame at GAP %d", gap));
    const Outcome* outcome = outcome_of(env, serial);
    if (!outcome) throw Abort(format("no header for the frame at GAP %d", gap));
    log("tail256: GAP %d: %s", gap, describe_flags(outcome->flags).c_str());
    return uint16_t(outcome->flags & ~kb::kFlagPreviousLost);
  };
  Check spread(env.results, "tail256 rows spread until the frame is reported");
  int spacing = 0;
  uint16_t flags = outcome_at(20);
  if (!(flags & kb::kFlagOverrun)) spacing = spacings.front();
  for (size_t i = 1; i < spacings.size() && !spacing; ++i) {
    scene = tail_scene(env, spacings[i], origins);
    kb::Cascade next_cascade = isolate_centres(scene, origins, env.cascade("full"));
    if (next_cascade.stages.back().threshold != cascade.stages.back().threshold) {
      cascade = next_cascade;
      Env::Writes writes = {{uint16_t(kStageParam + cascade.stage_count - 1), {stage_words(cascade).back()}}};
      env.load(cascade, format("last threshold at %d", cascade.stages.back().threshold), true, &writes);
    }
    log("scenario: rows of detections %d lines apart", spacings[i]);
    flags = outcome_at(20);
    if (!(flags & kb::kFlagOverrun)) spacing = spacings[i];
  }
  if (!spacing) {
    spread.error(format("withheld with OVERRUN at every spacing up to %d lines", spacings.back()));
    return;
  }
  int top = scene.height;
  for (const auto& origin : origins) top = std::min(top, origin.second);
  spread.expect(flags == 0, format("rows %d lines apart, the first without OVERRUN, give %s at GAP 20", spacing,
                                   describe_flags(flags).c_str()));
  spread.note(format("rows %d lines apart, the detections from line %d on", spacing, top + 1));
  spread.close();

  // Search GAP for the crossing of the deadline with that frame, below GAP 20 or above it.
  Check margin(env.results, "tail256 GAP search");
  auto late_at = [&](int gap) {
    uint16_t seen = outcome_at(gap);
    if (seen && seen != (kb::kFlagWithheld | kb::kFlagLate))
      throw Abort(format("frame at GAP %d withheld with %s", gap, describe_flags(seen).c_str()));
    return seen != 0;
  };
  bool late = flags != 0;
  int low = late ? 20 : 1;
  int high = late ? 63 : 20;
  if (late ? late_at(high) : !late_at(low)) {
    margin.note(late ? "late even at GAP 63" : "in time even at GAP 1");
    if (late) margin.error("late even at GAP 63");
    return;
  }
  while (high - low > 1) {
    int middle = (low + high) / 2;
    (late_at(middle) ? low : high) = middle;
  }
  double line = 1650.0 * 75.0 / 74.25;
  if (late)
    margin.note(format("late at GAP %d, in time at GAP %d: at GAP 20 the records were ready %.0f to %.0f engine "
                       "cycles after the first cycle of line H+G+1",
                       low, high, (low - 20) * line, (high - 20) * line));
  else
    margin.note(format("late at GAP %d, in time at GAP %d: at GAP 20 the records were ready %.0f to %.0f engine "
                       "cycles before the first cycle of line H+G+1",
                       low, high, (20 - high) * line, (20 - low) * line));
}

}  // namespace

namespace {

// Small geometries

struct Geometry {
  int width;
  int height;
};

constexpr int kSmallGap = 12;
constexpr int kSmallBlanking = 370;
const std::vector<Geometry> kSmallGeometries = {{48, 48},   {48, 49},   {96, 200}, {160, 100},
                                                {320, 240}, {640, 360}, {1280, 96}, {64, 720}};

struct SmallScene {
  std::string name;
  kb::Frame frame;
  const kb::Cascade* cascade;
  size_t raw;
  size_t records;
};

// A piece of the full-size row scene around its target at (587, 360), so that every piece holds one
kb::Frame crop_row_scene(Env& env, const Geometry& geometry) {
  const kb::Frame& source = env.image("row12_1280x720");
  int left = std::clamp(587 - geometry.width / 2, 0, source.width - geometry.width);
  int top = std::clamp(360 - geometry.height / 2, 0, source.height - geometry.height);
  kb::Frame frame;
  frame.width = geometry.width;
  frame.height = geometry.height;
  frame.samples.resize(size_t(frame.width) * frame.height);
  for (int y = 0; y < frame.height; ++y)
    std::copy_n(&source.samples[size_t(top + y) * source.width + left], frame.width,
                &frame.samples[size_t(y) * frame.width]);
  return frame;
}

// Sixteen bright pixels in the last window rows, 16 columns apart when one row holds them all, else 7
kb::Frame dot_rows(const Geometry& geometry) {
  int across = geometry.width - 25 >= 15 * 16 ? 16 : 7;
  kb::Frame frame;
  frame.width = geometry.width;
  frame.height = geometry.height;
  frame.samples.assign(size_t(frame.width) * frame.height, 400);
  int placed = 0;
  for (int y = frame.height - 14; y >= 11 && placed < 16; y -= 7)
    for (int x = 11; x + 14 <= frame.width && placed < 16; x += across) {
      frame.samples[size_t(y) * frame.width + x] = 1000;
      ++placed;
    }
  return frame;
}

// The dot cascade with 2x2 cells at stage 0, so that a bright pixel passes the four windows
// whose first cell holds it
kb::Cascade block_dot_cascade() {
  kb::Cascade cascade = dot_cascade();
  cascade.stages[0].w = 2;
  cascade.stages[0].h = 2;
  return cascade;
}

// Refuse a scene that the model would withhold, or a dot scene without exactly 64 raw detections.
SmallScene small_scene(const std::string& name, kb::Frame frame, const kb::Cascade& cascade, bool dots) {
  kb::Config config;
  config.width = frame.width;
  config.height = frame.height;
  config.gap = kSmallGap;
  kb::FrameResult result = kb::run_frame(config, &cascade, frame.samples, frame.width, frame.height, 0);
  if (result.flags || (dots && result.raw.size() != 64))
    throw Abort(format("scene %s gives %zu raw detections and flags %s in the model", name.c_str(),
                       result.raw.size(), describe_flags(result.flags).c_str()));
  double evaluations = double(result.early_evaluations + result.late_evaluations) / double(result.windows);
  log("small geometry: %s, %zu raw detections, %zu records, %.2f evaluations a window", name.c_str(),
      result.raw.size(), result.records.size(), evaluations);
  return SmallScene{name, std::move(frame), &cascade, result.raw.size(), result.records.size()};
}

// The row scene at avg5 for every geometry, then the dot scene for every geometry
std::vector<SmallScene> small_scenes(Env& env, const std::vector<Geometry>& geometries) {
  std::vector<SmallScene> scenes;
  const kb::Cascade& natural = env.cascade("avg5");
  for (const Geometry& geometry : geometries)
    scenes.push_back(small_scene(format("%dx%d row scene", geometry.width, geometry.height),
                                 crop_row_scene(env, geometry), natural, false));
  const kb::Cascade& dots = env.keep(block_dot_cascade());
  for (const Geometry& geometry : geometries)
    scenes.push_back(small_scene(format("%dx%d dots", geometry.width, geometry.height), dot_rows(geometry), dots,
                                 true));
  return scenes;
}

// Set the scene's geometry, loading its cascade when it changes
void small_setup(Env& env, const SmallScene& scene, const kb::Cascade*& loaded) {
  if (scene.cascade != loaded) {
    env.load(*scene.cascade, scene.cascade == &env.cascade("avg5") ? "avg5" : "block dot cascade");
    loaded = scene.cascade;
  }
  env.configure(scene.frame.width, scene.frame.height, kSmallGap, kFvFilter);
}

// Play one frame at the given GAP and line blanking and return its outcome.
Outcome small_frame(Env& env, const SmallScene& scene, int gap, int hblank) {
  if (gap != env.board.config.gap) env.set_gap(gap);
  env.shape.hblank = hblank;
  int serial = env.next_serial();

  // Start two of the longest line periods after video_fv falls, because a start in the line after
  // the fall is refused and the line before may have been longer. The shape carries no vertical
  // blanking of its own.
  env.shape.vblank_lines = 0;
  env.sensor.append_idle(2 * (1280 + kSmallBlanking));
  env.play(scene.frame);

  // Read EVENTS early in the frame, which settles an OVERRUN that a late header before it could not show.
  env.wait_line(serial, 4, format("line 4 of %s", scene.name.c_str()));
  env.read(kEvents);
  env.wait_outputs(1, scene.name);
  const Outcome* outcome = outcome_of(env, serial);
  if (!outcome) throw Abort(format("no header for %s at GAP %d, blanking %d", scene.name.c_str(), gap, hblank));
  log("small geometry: %s, GAP %d, blanking %d: %s, %d records", scene.name.c_str(), gap, hblank,
      describe_flags(outcome->flags).c_str(), outcome->records);
  return *outcome;
}

bool carried(const Outcome& outcome) { return outcome.flags == 0 && outcome.matched_model; }

void small_geometry(Env& env, const std::vector<Geometry>& geometries) {
  std::vector<SmallScene> scenes = small_scenes(env, geometries);
  env.shape.hblank = kSmallBlanking;
  bring_up(env, scenes.front().frame, kSmallGap, "");
  const kb::Cascade* loaded = nullptr;
  size_t whole = 0;
  for (const SmallScene& scene : scenes) {
    small_setup(env, scene, loaded);
    Outcome outcome = small_frame(env, scene, kSmallGap, kSmallBlanking);
    Check check(env.results, "small geometry " + scene.name);
    check.expect(carried(outcome) && size_t(outcome.records) == scene.records,
                 format("flags %s with %d records%s, expected none and the model's %zu",
                        describe_flags(outcome.flags).c_str(), outcome.records,
                        outcome.matched_model ? "" : " not matching the model", scene.records));
    check.note(format("GAP %d, blanking %d, %zu raw detections, %d records", kSmallGap, kSmallBlanking, scene.raw,
                      outcome.records));
    whole += check.ok();
  }
  Check summary(env.results, "small geometry frames carried");
  summary.expect(whole == scenes.size(), format("%zu of %zu frames carried", whole, scenes.size()));
  summary.note(format("%zu of %zu frames carried at GAP %d and blanking %d", whole, scenes.size(), kSmallGap,
                      kSmallBlanking));
}

// Smallest GAP at full blanking and smallest blanking at GAP 12 that carry each scene
void small_margins(Env& env) {
  std::vector<SmallScene> scenes = small_scenes(env, kSmallGeometries);
  env.shape.hblank = kSmallBlanking;
  bring_up(env, scenes.front().frame, kSmallGap, "");
  env.enable_irq(kEventLate | kEventOverrun);
  Window window;
  window.allowed = kb::kFlagWithheld | kb::kFlagLate | kb::kFlagOverrun;
  window.reason = "GAP and blanking search";
  env.board.add_window(window);
  const kb::Cascade* loaded = nullptr;

  for (const SmallScene& scene : scenes) {
    small_setup(env, scene, loaded);
    Check check(env.results, "small margins " + scene.name);

    // Find the smallest value in [low, high] that carries the frame, with the flags one below it.
    auto search = [&](int low, int high, const std::function<Outcome(int)>& play, uint16_t& below) {
      Outcome outcome = play(low);
      if (carried(outcome)) {
        below = 0;
        return low;
      }
      below = outcome.flags;
      if (!carried(play(high))) return -1;
      while (high - low > 1) {
        int middle = (low + high) / 2;
        outcome = play(middle);
        if (carried(outcome)) {
          high = middle;
        } else {
          low = middle;
          below = outcome.flags;
        }
      }
      return high;
    };
    auto at_gap = [&](int gap) { return small_frame(env, scene, gap, kSmallBlanking); };
    auto at_blanking = [&](int hblank) { return small_frame(env, scene, kSmallGap, hblank); };

    uint16_t gap_flags = 0;
    uint16_t blank_flags = 0;
    int gap = search(1, kSmallGap, at_gap, gap_flags);
    if (gap < 0) gap = search(kSmallGap, 63, at_gap, gap_flags);
    int hblank = search(1, kSmallBlanking, at_blanking, blank_flags);
    check.expect(gap > 0 && gap <= kSmallGap, format("smallest GAP %d at blanking %d", gap, kSmallBlanking));
    check.expect(hblank > 0, format("not carried at any blanking up to %d", kSmallBlanking));

    // Repeat both sides of each crossing
    std::string repeats;
    if (gap > 1) {
      bool before = carried(at_gap(gap - 1));
      bool after = carried(at_gap(gap));
      repeats += format("GAP %s then %s", before ? "carried" : "withheld", after ? "carried" : "withheld");
    }
    if (hblank > 1) {
      bool before = carried(at_blanking(hblank - 1));
      bool after = carried(at_blanking(hblank));
      repeats += format("%sblanking %s then %s", repeats.empty() ? "" : ", ", before ? "carried" : "withheld",
                        after ? "carried" : "withheld");
    }
    log("small margins: %s: smallest GAP %d (%s below), smallest blanking %d (%s below); repeats %s",
        scene.name.c_str(), gap, describe_flags(gap_flags).c_str(), hblank, describe_flags(blank_flags).c_str(),
        repeats.empty() ? "none" : repeats.c_str());
    check.note(format("smallest GAP %d at blanking %d (%s below), smallest blanking %d at GAP %d (%s below); %s",
                      gap, kSmallBlanking, describe_flags(gap_flags).c_str(), hblank, kSmallGap,
                      describe_flags(blank_flags).c_str(), repeats.empty() ? "no repeats" : repeats.c_str()));
    env.shape.hblank = kSmallBlanking;
  }
}

// Register writes around a frame start

// Documented write leads, and the latest landings after a frame start that may still take effect in it
constexpr long long kSizeLeadNs = 2500;
constexpr long long kSettingLeadNs = 300;
constexpr long long kGapLateNs = 100;
constexpr long long kLumaLateNs = 2000;

// Never place a size word between 2.2 and 2.5 us ahead of a frame start. The design needs about 2.3 us,
// so such a word could take effect in either frame.
constexpr long long kSizeUnsureNs = 2200;
constexpr long long kSizeMovedNs = 2600;

struct Setting {
  int width = 0;
  int height = 0;
  int gap = 20;
  int black_level = 0;
  int gain = 256;

  auto key() const { return std::tie(width, height, gap, black_level, gain); }
  bool operator==(const Setting& other) const { return key() == other.key(); }
  bool operator!=(const Setting& other) const { return key() != other.key(); }
  bool operator<(const Setting& other) const { return key() < other.key(); }
};

int& field(Setting& setting, uint16_t address) {
  switch (address) {
    case kWidth: return setting.width;
    case kHeight: return setting.height;
    case kGap: return setting.gap;
    case kBlackLevel: return setting.black_level;
    default: return setting.gain;
  }
}

int field(const Setting& setting, uint16_t address) { return field(const_cast<Setting&>(setting), address); }

const char* register_name(uint16_t address) {
  switch (address) {
    case kWidth: return "WIDTH";
    case kHeight: return "HEIGHT";
    case kGap: return "GAP";
    case kBlackLevel: return "BLACK_LEVEL";
    case kGain: return "GAIN";
    default: return "register";
  }
}

bool size_register(uint16_t address) { return address == kWidth || address == kHeight || address == kFvFilter; }

// Lead that a word needs to take effect in the frame it lands before. --skew size expects 0.9 us, and
// --skew setting a lead of -2.2 us, which lets a word up to 2.2 us after the start apply to that frame.
long long lead_needed(const Env& env, uint16_t address) {
  if (size_register(address)) return env.options.skew == "size" ? 900 : kSizeLeadNs;
  return env.options.skew == "setting" ? -2200 : kSettingLeadNs;
}

kb::Config config_of(const Env& env, const Setting& setting) {
  kb::Config config = env.board.config;
  config.width = setting.width;
  config.height = setting.height;
  config.gap = setting.gap;
  config.black_level = setting.black_level;
  config.gain = setting.gain;
  return config;
}

std::string describe(const Setting& setting) {
  return format("%dx%d GAP %d BLACK_LEVEL %d GAIN %d", setting.width, setting.height, setting.gap,
                setting.black_level, setting.gain);
}

struct TimedWord {
  uint16_t address = 0;
  uint32_t value = 0;
  long long offset = 0;
  Time landed = 0;
};

struct TimedCase {
  std::string change;
  int point_ns = 0;
  std::vector<TimedWord> words;
  int anchor = 0;
  int effect = 0;
  bool judged = false;

  // Anchor frame that may take either value
  bool open = false;
  Setting opened;
  bool took_new = false;
  std::string probe;
};

enum Effect { kTakes, kEither, kNext };

const char* effect_name(Effect effect) { return effect == kTakes ? "takes" : effect == kEither ? "either" : "next"; }

// Frame that a word takes effect in. A size word short of its lead is due in the next frame, because
// size_write places none in the band where the design's own lead lies.
Effect effect_of(const Env& env, const TimedWord& word) {
  if (-word.offset >= lead_needed(env, word.address) * (long long)kNs) return kTakes;
  long long late_ns = word.address == kGap ? kGapLateNs : kLumaLateNs;
  if (size_register(word.address) || word.offset > late_ns * (long long)kNs) return kNext;
  return kEither;
}

kb::Frame top_left(const kb::Frame& scene, int width, int height) {
  kb::Frame frame;
  frame.width = width;
  frame.height = height;
  frame.samples.resize(size_t(width) * height);
  for (int y = 0; y < height; ++y)
    std::copy_n(&scene.samples[size_t(y) * scene.width], width, &frame.samples[size_t(y) * width]);
  return frame;
}

const InputFrame* input_of(Env& env, int serial) {
  for (const InputFrame& frame : env.capture.frames)
    if (frame.serial == serial) return &frame;
  return nullptr;
}

// Time of the sensor_pclk rising edge that samples sample `index`, from the clock's present rate
Time edge_time(Env& env, uint64_t index) {
  DriftClock& clock = env.sensor.clock();
  double period = clock.period_ps() * (1.0 + clock.ppm() * 1e-6);
  double next_rise = double(clock.next_edge()) + (clock.level() ? period / 2 : 0.0);
  return Time(next_rise + double((long long)index - (long long)env.sensor.edges() - 1) * period);
}

// Clock of the next queued frame's first sensor_lv rise
uint64_t next_start(Env& env) {
  return env.sensor.edges() + env.sensor.queued() + (env.sensor.clock().level() ? 1 : 2) + uint64_t(env.shape.fv_lead);
}

// Windows that every crop holds, that need WIDTH 128, that need HEIGHT 64, and (95, 36) of 128 x 64 alone
kb::Frame size_scene() { return planted(128, 64, {{22, 18}, {60, 30}, {100, 24}, {40, 48}, {105, 46}}); }

// Portrait timing and the dot cascade
void timed_bench(Env& env, const Setting& first, const kb::Cascade& cascade) {
  env.shape.fv_lead = 10;
  env.shape.hblank = 370;
  env.shape.fv_tail = 10;
  env.shape.vblank_lines = 30;
  env.power_up();
  env.configure(first.width, first.height, first.gap, 100);
  if (first.black_level != 0 || first.gain != 256) env.set_luma(first.black_level, first.gain);
  env.set_control(kEngineEnable);
  env.enable_irq(kIrqDefault);
  env.load(cascade, "three-stage dot cascade");
}

// Give each case its frames. A case may start in the frame the case before took effect in, when all of
// its words are due in the next frame and the writes before were a frame earlier. A case with an open
// word gets an anchor frame of its own, which the plan holds at the old value.
std::vector<Setting> plan_cases(const Env& env, const Setting& start, std::vector<TimedCase>& cases) {
  std::vector<Setting> plan = {start, start};
  int previous_anchor = 1;
  int previous_effect = 1;
  for (TimedCase& test : cases) {
    int taking = 0;
    int open = 0;
    for (const TimedWord& word : test.words) {
      taking += effect_of(env, word) == kTakes;
      open += effect_of(env, word) == kEither;
    }
    if (open > 1) throw Abort(format("%s leaves %d words open, a probe can judge only one", test.change.c_str(), open));
    test.open = open == 1;
    test.anchor = previous_anchor < previous_effect && !taking && !open ? previous_effect : previous_effect + 1;
    test.effect = test.anchor;
    for (const TimedWord& word : test.words)
      test.effect = std::max(test.effect, test.anchor + (effect_of(env, word) == kTakes ? 0 : 1));
    plan.resize(size_t(test.effect) + 1, plan.back());
    for (const TimedWord& word : test.words)
      for (size_t f = size_t(test.anchor + (effect_of(env, word) == kTakes ? 0 : 1)); f < plan.size(); ++f)
        field(plan[f], word.address) = int(word.value);

    // Anchor frame with the open word applied
    test.opened = plan[size_t(test.anchor)];
    for (const TimedWord& word : test.words)
      if (effect_of(env, word) == kEither) field(test.opened, word.address) = int(word.value);
    previous_anchor = test.anchor;
    previous_effect = test.effect;
  }
  return plan;
}

// Model result of every planned setting
std::map<Setting, kb::FrameResult> plan_results(const std::string& name, const kb::Frame& scene,
                                                const kb::Cascade& cascade, const std::vector<Setting>& plan) {
  std::map<Setting, kb::FrameResult> results;
  for (const Setting& setting : plan) {
    if (results.count(setting)) continue;
    kb::Frame frame = top_left(scene, setting.width, setting.height);
    kb::Config config;
    config.width = setting.width;
    config.height = setting.height;
    config.gap = setting.gap;
    config.black_level = setting.black_level;
    config.gain = setting.gain;
    kb::FrameResult result = kb::run_frame(config, &cascade, frame.samples, setting.width, setting.height, 0);
    if (result.flags || result.records.size() < 2)
      throw Abort(format("%s gives flags %s and %zu records in the model", describe(setting).c_str(),
                         describe_flags(result.flags).c_str(), result.records.size()));
    log("%s: %s, %zu raw detections, %zu records, %llu early evaluations, luma sum %llu", name.c_str(),
        describe(setting).c_str(), result.raw.size(), result.records.size(),
        (unsigned long long)result.early_evaluations, (unsigned long long)result.luma_sum);
    results[setting] = result;
  }
  return results;
}

// Judge frame `serial` at `setting` in a forked copy of the simulation and report whether it comes out
// exact. The copy plays `frame` first unless it is null, for a frame that is already queued.
bool probe_frame(Env& env, int serial, uint64_t start, const Setting& setting, const kb::FrameResult& model,
                 const kb::Frame* frame, std::string& seen) {
  int channel[2];
  if (pipe(channel) != 0) throw Abort("cannot open a pipe to the probe");
  fflush(stdout);
  pid_t child = fork();
  if (child < 0) throw Abort("cannot fork the probe");
  if (child == 0) {
    close(channel[0]);
    int quiet = open("/dev/null", O_WRONLY);
    if (quiet >= 0) dup2(quiet, STDOUT_FILENO);
    std::string verdict;
    try {
      env.board.set_config(start, config_of(env, setting));
      if (frame) env.play(*frame);
      Time timeout = 3 * env.frame_time() + 2 * kMs;
      bool done = env.bench.run_until(
          [&] { return outcome_of(env, serial) && env.board.register_reads_pending == 0; }, timeout);
      const Outcome* outcome = outcome_of(env, serial);
      std::string prefix = format("frame %d ", serial);
      std::string first;
      int failed = 0;
      for (const std::string& failure : env.results.failures())
        if (failure.compare(0, prefix.size(), prefix) == 0 && !failed++) first = failure;
      if (!done || !outcome) {
        verdict = "0 " + (first.empty() ? std::string("no output frame") : first);
      } else {
        bool exact = !outcome->flags && outcome->matched_model && size_t(outcome->records) == model.records.size() &&
                     !failed;
        verdict = format("%d flags %s, %d records, %d failed checks%s", exact, describe_flags(outcome->flags).c_str(),
                         outcome->records, failed, failed ? (", first " + first).c_str() : "");
      }
    } catch (const std::exception& error) {
      verdict = std::string("0 probe stopped: ") + error.what();
    }
    ssize_t written = write(channel[1], verdict.data(), verdict.size());
    _exit(written == ssize_t(verdict.size()) ? 0 : 1);
  }

  close(channel[1]);
  std::string text;
  char buffer[256];
  for (ssize_t got; (got = read(channel[0], buffer, sizeof buffer)) > 0;) text.append(buffer, size_t(got));
  close(channel[0]);
  int status = 0;
  waitpid(child, &status, 0);
  if (!WIFEXITED(status) || WEXITSTATUS(status) != 0 || text.size() < 2)
    throw Abort(format("the probe of frame %d ended without a verdict", serial));
  seen = text.substr(2);
  return text[0] == '1';
}

// Play the next frame at `setting` in a forked copy. The run then sends the frame at the width that the
// design took, so no frame is malformed on purpose.
bool probe_frame(Env& env, const kb::Frame& scene, const Setting& setting, const kb::FrameResult& model,
                 std::string& seen) {
  kb::Frame frame = top_left(scene, setting.width, setting.height);
  return probe_frame(env, env.next_serial(), next_start(env), setting, model, &frame, seen);
}

// Place every case's words and judge its frames
void run_cases(Env& env, const std::string& name, const kb::Frame& scene, std::vector<Setting> plan,
               const std::map<Setting, kb::FrameResult>& results, std::vector<TimedCase>& cases,
               const std::vector<int>& points) {
  // Queue every frame
  int first_serial = env.next_serial();
  std::vector<uint64_t> starts;
  for (const Setting& setting : plan) {
    starts.push_back(next_start(env));
    env.play(top_left(scene, setting.width, setting.height));
  }
  log("%s: %zu cases over %zu frames, frame %d first", name.c_str(), cases.size(), plan.size(), first_serial);

  auto frame_setting = [&](int index) {
    const Setting& setting = plan[size_t(index)];
    std::string text = format("%dx%d", setting.width, setting.height);
    for (uint16_t address : {kGap, kBlackLevel, kGain}) {
      int value = field(setting, address);
      if (value != field(plan.front(), address))
        text += format(" %s %d", register_name(address), value);
    }
    return text;
  };
  auto frame_name = [&](int index) { return format("frame %d (%s)", first_serial + index, frame_setting(index).c_str()); };
  auto taken = [](const TimedCase& test) { return test.took_new ? "new" : "old"; };

  // Judge a case once its registers are read
  auto judge = [&](TimedCase& test) {
    test.judged = true;
    Check check(env.results, format("%s %s at %+.1f us", name.c_str(), test.change.c_str(), test.point_ns / 1e3));
    const InputFrame* anchor = input_of(env, first_serial + test.anchor);
    if (!anchor) {
      check.error(frame_name(test.anchor) + " was never accepted");
      return;
    }
    check.expect(anchor->start == starts[size_t(test.anchor)],
                 format("%s started at sensor clock %llu, planned %llu", frame_name(test.anchor).c_str(),
                        (unsigned long long)anchor->start, (unsigned long long)starts[size_t(test.anchor)]));
    std::string landings;
    for (const TimedWord& word : test.words) {
      long long actual = (long long)word.landed - (long long)anchor->start_time;
      bool side = word.offset < 0 ? actual < 0 : actual > 0;
      if (!side || actual < word.offset - 2 * (long long)kNs || actual > word.offset + 12 * (long long)kNs)
        check.error(format("%s word landed %+.3f us from the start, planned %+.3f us", register_name(word.address),
                           actual / 1e6, word.offset / 1e6));
      landings += format("%s%s %+.3f us", landings.empty() ? "" : ", ", register_name(word.address), actual / 1e6);
    }

    std::string frames;
    for (int f = test.anchor; f <= test.effect; ++f) {
      int serial = first_serial + f;
      const Setting& setting = plan[size_t(f)];
      const kb::FrameResult& model = results.at(setting);
      const Outcome* outcome = outcome_of(env, serial);
      if (!outcome) {
        check.error(frame_name(f) + " got no header");
        continue;
      }
      if (outcome->flags || !outcome->matched_model || size_t(outcome->records) != model.records.size())
        check.error(format("%s has flags %s and %d records%s, expected none and the model's %zu",
                           frame_name(f).c_str(), describe_flags(outcome->flags).c_str(), outcome->records,
                           outcome->matched_model ? "" : " not matching the model", model.records.size()));
      std::string prefix = format("frame %d ", serial);
      int failed = 0;
      for (const std::string& failure : env.results.failures()) failed += failure.compare(0, prefix.size(), prefix) == 0;
      if (failed) check.error(format("%s failed %d of its own checks", frame_name(f).c_str(), failed));
      frames += (frames.empty() ? "" : " then ") + frame_setting(f);
      if (test.open && f == test.anchor) frames += format(" (%s value)", taken(test));
    }
    check.note(format("%s; frames %d to %d: %s", landings.c_str(), first_serial + test.anchor,
                      first_serial + test.effect, frames.c_str()));
  };
  auto judge_ready = [&] {
    for (TimedCase& test : cases) {
      if (test.judged || test.words.front().landed == 0) continue;
      if (!outcome_of(env, first_serial + test.effect) || env.board.register_reads_pending) return;
      judge(test);
    }
  };

  // Register the settings of frames up to `last` in order of their starts. The scoreboard takes the last
  // entry that starts at or before a frame, so an entry pushed behind a later one would leak into the
  // frames after it.
  int registered = 0;
  auto register_through = [&](int last) {
    for (int f = registered + 1; f <= last; ++f)
      if (plan[size_t(f)] != plan[size_t(f) - 1]) env.board.set_config(starts[size_t(f)], config_of(env, plan[size_t(f)]));
    registered = std::max(registered, last);
  };

  Time lead = env.spi.setup + 2 * 55 * env.spi.half_period;
  Time timeout = 3 * env.frame_time() + 2 * kMs;
  for (size_t k = 0; k < cases.size(); ++k) {
    TimedCase& test = cases[k];
    uint64_t start = starts[size_t(test.anchor)];

    // Start each transfer so that its last bit lands on time
    long long begin_offset = test.words.front().offset - (long long)lead;
    uint64_t ahead = uint64_t(-std::min(begin_offset, 0LL) / (long long)kPixelPeriodPs) + 300;
    if (!env.bench.run_until([&] { return env.sensor.edges() + ahead >= start; }, timeout))
      throw Abort(format("time-out waiting for %s", frame_name(test.anchor).c_str()));
    judge_ready();
    if (!env.spi.idle())
      throw Abort(format("the register bus was busy when the writes before %s were due", frame_name(test.anchor).c_str()));
    register_through(test.open ? test.anchor - 1 : test.effect);
    std::string effects;
    for (const TimedWord& word : test.words)
      effects += format("%s%s %s", effects.empty() ? "" : ", ", register_name(word.address),
                        effect_name(effect_of(env, word)));
    log("%s: case %zu of %zu, %s, last bit due %+.2f us from the start of %s, %s", name.c_str(), k + 1,
        cases.size(), test.change.c_str(), test.point_ns / 1e3, frame_name(test.anchor).c_str(), effects.c_str());

    Time zero = edge_time(env, start);
    std::vector<SpiHandle> transfers;
    for (const TimedWord& word : test.words) {
      Time begin = Time((long long)zero + word.offset - (long long)lead);
      if (begin <= env.bench.now())
        throw Abort(format("too late to place the %s word before %s", register_name(word.address),
                           frame_name(test.anchor).c_str()));
      env.bench.run_until([&] { return env.bench.now() >= begin; }, timeout);
      transfers.push_back(env.spi.write(word.address, {word.value}));
    }
    env.wait(transfers.back());
    for (size_t w = 0; w < transfers.size(); ++w) test.words[w].landed = env.irq.word_time(*transfers[w], 0);
    if (!test.open) continue;

    // Play the open frame at the new value in a forked copy, then register the value that came out exact.
    // The frame is still judged strictly, so one that mixes the values or matches neither fails.
    int serial = first_serial + test.anchor;
    if (input_of(env, serial) && input_of(env, serial)->ended)
      throw Abort(format("%s ended before its open word landed", frame_name(test.anchor).c_str()));
    test.took_new = probe_frame(env, serial, start, test.opened, results.at(test.opened), nullptr, test.probe);
    if (test.took_new) plan[size_t(test.anchor)] = test.opened;
    register_through(test.effect);
    log("%s: %s left open, %s registered with the %s value; probe at the new value gave %s", name.c_str(),
        test.change.c_str(), frame_name(test.anchor).c_str(), taken(test), test.probe.c_str());
  }

  // Judge the rest after the last header
  int last = first_serial + int(plan.size()) - 1;
  if (!env.bench.run_until(
          [&] { return outcome_of(env, last) && env.board.register_reads_pending == 0 && env.spi.idle(); }, timeout))
    log("%s: time-out waiting for the header of frame %d", name.c_str(), last);
  for (TimedCase& test : cases)
    if (!test.judged) judge(test);

  // Summary by landing point
  for (int point : points) {
    std::string failing;
    std::string open;
    int count = 0;
    for (const TimedCase& test : cases) {
      if (test.point_ns != point) continue;
      ++count;
      std::string group = format("%s %s at %+.1f us: ", name.c_str(), test.change.c_str(), point / 1e3);
      for (const std::string& failure : env.results.failures())
        if (failure.compare(0, group.size(), group) == 0) failing += (failing.empty() ? "" : ", ") + test.change;
      if (test.open) open += format("%s%s %s", open.empty() ? "" : ", ", test.change.c_str(), taken(test));
    }
    log("%s: %+.1f us: %d cases, %s%s", name.c_str(), point / 1e3, count,
        failing.empty() ? "all exact" : ("failed " + failing).c_str(), open.empty() ? "" : ("; either " + open).c_str());
  }
}

std::string size_change(const Geometry& from, const Geometry& to) {
  if (from.height == to.height) return format("WIDTH %d to %d", from.width, to.width);
  if (from.width == to.width) return format("HEIGHT %d to %d", from.height, to.height);
  return format("WIDTH and HEIGHT %dx%d to %dx%d", from.width, from.height, to.width, to.height);
}

// Size writes from 3 us before a frame start to 1 us after it
void size_write(Env& env) {
  const Geometry small{96, 56};
  const Geometry wide{128, 56};
  const Geometry large{128, 64};
  const Geometry tall{96, 64};
  const std::vector<int> points = {-3000, -2600, -2200, -1500, -1000, -500, -200, 0, 300, 1000};
  const std::vector<std::pair<Geometry, Geometry>> cycles[2] = {{{small, wide}, {wide, large}, {large, small}},
                                                                {{small, large}, {large, tall}, {tall, small}}};
  kb::Frame scene = size_scene();
  kb::Cascade cascade = dot_cascade(3);

  // Build the cases, one transfer a word
  Time pitch = env.spi.setup + 2 * 55 * env.spi.half_period + env.spi.half_period + env.spi.hold + env.spi.cs_high;
  std::vector<TimedCase> cases;
  for (size_t i = 0; i < points.size(); ++i)
    for (const auto& step : cycles[i % 2]) {
      TimedCase test;
      test.change = size_change(step.first, step.second);
      test.point_ns = points[i];
      if (step.first.width != step.second.width) test.words.push_back({kWidth, uint32_t(step.second.width)});
      if (step.first.height != step.second.height) test.words.push_back({kHeight, uint32_t(step.second.height)});
      long long landing = (long long)points[i] * (long long)kNs;
      for (auto word = test.words.rbegin(); word != test.words.rend(); ++word, landing -= (long long)pitch) {
        if (-landing > kSizeUnsureNs * (long long)kNs && -landing < kSizeLeadNs * (long long)kNs)
          landing = -kSizeMovedNs * (long long)kNs;
        word->offset = landing;
      }
      cases.push_back(test);
    }

  Setting start;
  start.width = small.width;
  start.height = small.height;
  std::vector<Setting> plan = plan_cases(env, start, cases);

  // Check that the model tells the sizes apart
  std::map<Setting, kb::FrameResult> results = plan_results("size_write", scene, cascade, plan);
  for (auto a = results.begin(); a != results.end(); ++a) {
    bool corner = false;
    for (const kb::Detection& detection : a->second.raw)
      corner |= detection.scale == 0 && detection.x == 95 && detection.y == 36;
    if (corner != (a->first.width == large.width && a->first.height == large.height))
      throw Abort(format("the %dx%d crop %s the window at (95, 36) in the model", a->first.width, a->first.height,
                         corner ? "has" : "lacks"));
    for (auto b = std::next(a); b != results.end(); ++b)
      if (record_stream(a->second.records) == record_stream(b->second.records) ||
          a->second.early_evaluations == b->second.early_evaluations)
        throw Abort(format("the %dx%d and %dx%d crops cannot be told apart in the model", a->first.width,
                           a->first.height, b->first.width, b->first.height));
  }

  timed_bench(env, start, cascade);
  run_cases(env, "size_write", scene, plan, results, cases, points);
}

// Gap and luma writes from 0.4 us before a frame start to 2.2 us after it
void setting_write(Env& env) {
  const std::vector<int> points = {-400, -100, 0, 300, 1000, 2200};
  const std::vector<std::pair<uint16_t, std::pair<int, int>>> registers = {
      {kGap, {20, 14}}, {kBlackLevel, {0, 24}}, {kGain, {256, 320}}};
  kb::Frame scene = size_scene();
  kb::Cascade cascade = dot_cascade(3);

  Setting start;
  start.width = 128;
  start.height = 64;
  Setting current = start;
  std::vector<TimedCase> cases;
  for (int point : points)
    for (const auto& entry : registers) {
      int& value = field(current, entry.first);
      int next = value == entry.second.first ? entry.second.second : entry.second.first;
      TimedCase test;
      test.change = format("%s %d to %d", register_name(entry.first), value, next);
      test.point_ns = point;
      test.words.push_back({entry.first, uint32_t(next), (long long)point * (long long)kNs});
      cases.push_back(test);
      value = next;
    }
  std::vector<Setting> plan = plan_cases(env, start, cases);

  // Check that each luma setting, open frames at both values included, has statistics of its own
  std::vector<Setting> settings = plan;
  for (const TimedCase& test : cases)
    if (test.open) settings.push_back(test.opened);
  std::map<Setting, kb::FrameResult> results = plan_results("setting_write", scene, cascade, settings);
  for (auto a = results.begin(); a != results.end(); ++a)
    for (auto b = std::next(a); b != results.end(); ++b)
      if ((a->first.black_level != b->first.black_level || a->first.gain != b->first.gain) &&
          a->second.luma_sum == b->second.luma_sum)
        throw Abort(format("%s and %s give the same luma sum in the model", describe(a->first).c_str(),
                           describe(b->first).c_str()));

  timed_bench(env, start, cascade);
  run_cases(env, "setting_write", scene, plan, results, cases, points);
}

// WIDTH write lead by bisection, 96 to 128 and back
void size_lead(Env& env) {
  const long long bound_ns = env.options.skew == "lead" ? 2000 : kSizeLeadNs;
  const long long resolution_ns = 20;
  kb::Frame scene = size_scene();
  kb::Cascade cascade = dot_cascade(3);
  Setting small;
  small.width = 96;
  small.height = 56;
  Setting wide = small;
  wide.width = 128;
  std::map<Setting, kb::FrameResult> results = plan_results("size_lead", scene, cascade, {small, wide});

  struct Trial {
    int serial = 0;
    Setting from;
    Setting to;
    Setting sent;
    long long lead_ns = 0;
    Time landed = 0;
    Time zero = 0;
    std::string probe;
  };
  struct Search {
    Setting from;
    Setting to;
    long long takes_ns = 3000;
    long long misses_ns = 1000;
    int takes_trial = -1;
    int misses_trial = -1;
    std::string repeats;
  };
  std::vector<Search> searches(2);
  searches[0].from = small;
  searches[0].to = wide;
  searches[1].from = wide;
  searches[1].to = small;
  std::vector<Trial> trials;

  timed_bench(env, small, cascade);
  int first_serial = env.next_serial();
  env.play(top_left(scene, small.width, small.height), 2);

  Time lead = env.spi.setup + 2 * 55 * env.spi.half_period;
  Time timeout = 3 * env.frame_time() + 2 * kMs;

  // Run one trial
  auto trial = [&](Search& search, long long lead_ns) {
    Trial run;
    run.from = search.from;
    run.to = search.to;
    run.lead_ns = lead_ns;
    uint64_t start = next_start(env);
    uint64_t ahead = uint64_t((lead_ns * (long long)kNs + (long long)lead) / (long long)kPixelPeriodPs) + 300;
    if (!env.bench.run_until([&] { return env.sensor.edges() + ahead >= start; }, timeout))
      throw Abort(format("time-out waiting for the frame of the trial at %lld ns", lead_ns));
    if (!env.spi.idle()) throw Abort(format("the register bus was busy before the trial at %lld ns", lead_ns));
    run.zero = edge_time(env, start);
    Time begin = run.zero - Time(lead_ns * (long long)kNs) - lead;
    env.bench.run_until([&] { return env.bench.now() >= begin; }, timeout);
    SpiHandle transfer = env.spi.write(kWidth, {uint32_t(search.to.width)});
    env.wait(transfer);
    run.landed = env.irq.word_time(*transfer, 0);
    if (env.sensor.queued() < 2 || next_start(env) != start)
      throw Abort(format("the blanking before the trial at %lld ns ran out during the write", lead_ns));

    run.serial = env.next_serial();
    bool took = probe_frame(env, scene, search.to, results.at(search.to), run.probe);
    run.sent = took ? search.to : search.from;
    env.board.set_config(start, config_of(env, run.sent));
    env.play(top_left(scene, run.sent.width, run.sent.height));
    log("size_lead: WIDTH %d to %d, %lld ns ahead: frame %d sent at %dx%d (%s); probe at %dx%d gave %s",
        search.from.width, search.to.width, lead_ns, run.serial, run.sent.width, run.sent.height,
        took ? "took" : "kept the old width", search.to.width, search.to.height, run.probe.c_str());
    trials.push_back(run);
    return took;
  };

  // Bracket, bisect, then repeat both sides of each crossing. The directions alternate, so each trial
  // starts from the width that the one before wrote.
  for (int round = 0;; ++round) {
    bool open = false;
    for (Search& search : searches) {
      long long at = round == 0 ? search.takes_ns : round == 1 ? search.misses_ns
                                                               : (search.takes_ns + search.misses_ns) / 2;
      bool took = trial(search, at);
      if (round == 0 && !took) throw Abort(format("WIDTH %d to %d did not take effect 3.0 us ahead", search.from.width,
                                                  search.to.width));
      if (round == 1 && took) throw Abort(format("WIDTH %d to %d took effect 1.0 us ahead, below the search",
                                                 search.from.width, search.to.width));
      (took ? search.takes_ns : search.misses_ns) = at;
      (took ? search.takes_trial : search.misses_trial) = int(trials.size()) - 1;
      open |= search.takes_ns - search.misses_ns > resolution_ns;
    }
    if (round >= 1 && !open) break;
  }
  for (long long side : {0, 1})
    for (Search& search : searches) {
      long long at = side ? search.takes_ns : search.misses_ns;
      bool took = trial(search, at);
      search.repeats += format("%s%lld ns %s", search.repeats.empty() ? "" : ", ", at, took ? "took" : "missed");
    }

  // Add one settled frame
  int tail = trials.back().serial + 1;
  env.board.set_config(next_start(env), config_of(env, searches.back().to));
  env.play(top_left(scene, searches.back().to.width, searches.back().to.height));
  if (!env.bench.run_until(
          [&] { return outcome_of(env, tail) && env.board.register_reads_pending == 0 && env.spi.idle(); }, timeout))
    throw Abort(format("time-out waiting for the header of frame %d", tail));

  // Check every frame
  for (int serial = first_serial; serial <= tail; ++serial) {
    const Trial* run = nullptr;
    for (const Trial& candidate : trials)
      if (candidate.serial == serial) run = &candidate;
    Setting sent = run ? run->sent : serial == tail ? searches.back().to : small;
    Check check(env.results, run ? format("size_lead WIDTH %d to %d, %lld ns ahead", run->from.width, run->to.width,
                                          run->lead_ns)
                                 : format("size_lead frame %d", serial));
    const Outcome* outcome = outcome_of(env, serial);
    const InputFrame* input = input_of(env, serial);
    if (!outcome || !input) {
      check.error(format("frame %d got no header", serial));
      continue;
    }
    const kb::FrameResult& model = results.at(sent);
    if (outcome->flags || !outcome->matched_model || size_t(outcome->records) != model.records.size())
      check.error(format("frame %d (%dx%d) has flags %s and %d records%s, expected none and the model's %zu", serial,
                         sent.width, sent.height, describe_flags(outcome->flags).c_str(), outcome->records,
                         outcome->matched_model ? "" : " not matching the model", model.records.size()));
    std::string prefix = format("frame %d ", serial);
    int failed = 0;
    for (const std::string& failure : env.results.failures()) failed += failure.compare(0, prefix.size(), prefix) == 0;
    if (failed) check.error(format("frame %d failed %d of its own checks", serial, failed));
    if (!run) {
      check.note(format("frame %d at %dx%d", serial, sent.width, sent.height));
      continue;
    }
    long long actual = (long long)run->landed - (long long)input->start_time;
    long long planned = -run->lead_ns * (long long)kNs;
    if (actual < planned - 2 * (long long)kNs || actual > planned + 12 * (long long)kNs)
      check.error(format("WIDTH word landed %+.3f us from the start, planned %+.3f us", actual / 1e6, planned / 1e6));
    check.note(format("WIDTH %+.3f us; frame %d sent at %dx%d, %s", actual / 1e6, serial, sent.width, sent.height,
                      sent == run->to ? "new width" : "old width"));
  }

  // Judge each direction's lead. Near the crossing a write can go either way from one trial to the next,
  // so the lead is the smallest at which it took with no miss at a larger one.
  for (const Search& search : searches) {
    Check check(env.results, format("size_lead WIDTH %d to %d lead", search.from.width, search.to.width));
    double missed = 0.0;
    double took_low = 1e9;
    std::vector<std::pair<double, bool>> leads;
    for (const Trial& run : trials) {
      const InputFrame* input = input_of(env, run.serial);
      if (run.from != search.from || !input) continue;
      double ahead = double((long long)input->start_time - (long long)run.landed) / 1e6;
      leads.emplace_back(ahead, run.sent == run.to);
      if (run.sent == run.to)
        took_low = std::min(took_low, ahead);
      else
        missed = std::max(missed, ahead);
    }
    double lead_us = 1e9;
    for (const auto& entry : leads)
      if (entry.second && entry.first > missed) lead_us = std::min(lead_us, entry.first);
    if (search.takes_trial < 0 || search.misses_trial < 0 || lead_us > 1e8) {
      check.error("the search did not bracket the lead");
      continue;
    }
    check.expect(lead_us * 1e3 < double(bound_ns),
                 format("takes effect only from %.3f us ahead, the interface allows %.3f us", lead_us, bound_ns / 1e3));
    check.note(format("took at every trial from %.3f us ahead, missed as far as %.3f us ahead, took as near as %.3f us; "
                      "repeats %s; interface %.3f us",
                      lead_us, missed, took_low, search.repeats.c_str(), bound_ns / 1e3));
    log("size_lead: WIDTH %d to %d: %zu trials, lead %.3f us, missed at %.3f us", search.from.width,
        search.to.width, leads.size(), lead_us, missed);
  }
}

}  // namespace

const std::vector<Scenario>& scenarios() {
  static const std::vector<Scenario> list = {
      {"small_geometry", "small geometries at GAP 12 and blanking 370, avg5 row scene and 64 dot detections",
       [](Env& env) { small_geometry(env, kSmallGeometries); }},
      {"small_margins", "smallest GAP and line blanking that carry small geometries", small_margins},
      {"normal3", "avg3 cascade, 192x108, stalls and drift, luma settings per frame",
       [](Env& env) { normal(env, "avg3", {"uniform_192x108"}, 6, true); }},
      {"normal5", "avg5 cascade, 256x144, stalls and drift",
       [](Env& env) { normal(env, "avg5", {"lowthird_256x144", "row_256x144"}, 6, false); }},
      {"malformed", "short, long, too few and too many lines", malformed},
      {"reset_capture", "capture reset alone in traffic", [](Env& env) { resets(env, kCaptureReset, "capture"); }},
      {"reset_engine", "engine reset alone in traffic", [](Env& env) { resets(env, kEngineReset, "engine"); }},
      {"reset_output", "output reset alone in traffic", [](Env& env) { resets(env, kOutputReset, "output"); }},
      {"deadline", "engine completion swept across line H+G+1", deadline},
      {"glitch", "FV pulses at line H+15", glitch},
      {"feature", "out-of-window feature refused", feature},
      {"fv_lead", "FV 6 clocks before the first LV", fv_lead},
      {"load", "model load during video", load_during_video},
      {"clock_stop", "sensor clock stopped and restarted", clock_stop},
      {"control_reset", "oscillator stopped, control domain reset", control_reset},
      {"limit", "DETECTION_LIMIT on both counts and at both edges", limit},
      {"portrait", "portrait sizes whose narrow scale has no windows, at the standard line timing", portrait},
      {"reset_embedded", "engine reset during the embedded lines of a frame in each record buffer", reset_embedded},
      {"size_write", "WIDTH and HEIGHT written from 3 us before a frame start to 1 us after it", size_write},
      {"setting_write",
       "GAP, BLACK_LEVEL and GAIN written from 0.4 us before a frame start to 2.2 us after it, open landings probed",
       setting_write},
      {"size_lead", "latest WIDTH write before a frame start that still takes effect in it, by bisection", size_lead},
      {"overrun", "strip overrun from a cascade too heavy to carry, OVERRUN and WRITE_REFUSED interrupts", overrun},
      {"tail256", "256 detections in 256 groups at the end of a full-size frame, deadline margin", tail256},
      {"full", "full-size frames at the avg5 cascade",
       [](Env& env) { full_size(env, env.options.frame_count ? env.options.frame_count : 2); }},
  };
  return list;
}

}  // namespace tb
