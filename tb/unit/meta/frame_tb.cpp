// Engine frame controller testbench
#include <cstdio>
#include <random>
#include <string>
#include <vector>

#include "Vkb_engine_frame.h"
#include "verilated.h"

namespace {

enum Ending { END_CLEAN, END_MALFORMED, ABORT_MALFORMED, ABORT_CLEAN, NEXT_START };

const int WITHHELD = 1 << 0, OVERRUN = 1 << 2, MALFORMED = 1 << 3, DETECTION_LIMIT = 1 << 4,
          NO_MODEL = 1 << 5, ENGINE_ABORT = 1 << 7;

// sizes that reach the controller with the START: in time, some cycles late, or never
const int SIZES_LOST = -1;

struct Frame {
  std::string name;
  bool scan = true;
  int sizes_delay = 0;
  bool overrun = false;
  bool overrun_with_end = false;
  bool limit = false;
  Ending ending = END_CLEAN;
  bool group_limit = false;
  int records = 3;
  bool load_request = false;
  bool commit_blocked = false;
  bool after_open = false;
};

struct Expected {
  bool handoff;
  int flags;
  int count;
  int aborts;
};

// reference decisions for one frame
Expected decide(const Frame &frame) {
  Expected expected{frame.ending != NEXT_START && !frame.commit_blocked, 0, 0, 0};
  bool scan = frame.scan && !frame.load_request;
  // a START whose sizes never come is taken unscanned, withheld with ENGINE_ABORT
  bool scanned = scan && frame.sizes_delay != SIZES_LOST;
  // a frame that is not scanned takes no scan reason, only MALFORMED from its input
  if (!scan) expected.flags |= WITHHELD | NO_MODEL;
  if (scan && !scanned) expected.flags |= WITHHELD | ENGINE_ABORT;
  if (scanned && (frame.overrun || frame.overrun_with_end)) expected.flags |= WITHHELD | OVERRUN;
  if (scanned && frame.limit) expected.flags |= WITHHELD | DETECTION_LIMIT;
  if (frame.ending == END_MALFORMED || frame.ending == ABORT_MALFORMED) expected.flags |= WITHHELD | MALFORMED;
  if (scanned && frame.ending == ABORT_CLEAN) expected.flags |= WITHHELD | ENGINE_ABORT;
  bool abort_reason = frame.overrun || frame.overrun_with_end || frame.limit ||
                      frame.ending == END_MALFORMED || frame.ending == ABORT_MALFORMED ||
                      frame.ending == ABORT_CLEAN;
  if (scanned && abort_reason) expected.aborts = 1;
  if (frame.after_open) expected.aborts += 1;
  if (!(expected.flags & WITHHELD) && frame.group_limit) expected.flags |= WITHHELD | DETECTION_LIMIT;
  if (!(expected.flags & WITHHELD)) expected.count = frame.records;
  if (!expected.handoff) expected.flags = 0;
  return expected;
}

// Set one 32-bit word of a packed port, which Verilator holds as an integer up
// to 64 bits and as a VlWide above
template <typename Packed>
void set_word(Packed &packed, int index, uint32_t value) {
  if constexpr (VlIsVlWide<Packed>::value) {
    packed.at(index) = value;
  } else {
    packed = (packed & ~(static_cast<Packed>(0xFFFFFFFFu) << (32 * index))) |
             (static_cast<Packed>(value) << (32 * index));
  }
}

// Read or write a bit field of a packed port held as a VlWide
template <typename Wide>
uint32_t get_bits(const Wide &wide, int low, int width) {
  uint32_t value = 0;
  for (int bit = 0; bit < width; bit++)
    value |= ((wide.at((low + bit) / 32) >> ((low + bit) % 32)) & 1u) << bit;
  return value;
}

template <typename Wide>
void set_bits(Wide &wide, int low, int width, uint32_t value) {
  for (int bit = 0; bit < width; bit++) {
    uint32_t mask = 1u << ((low + bit) % 32);
    uint32_t &word = wide.at((low + bit) / 32);
    word = ((value >> bit) & 1u) ? (word | mask) : (word & ~mask);
  }
}

// Scale sizes: each side shrunk by the square root of two
int shrink(int side) {
  int n = 0;
  while (2 * (n + 1) * (n + 1) <= side * side) n++;
  return n;
}

const int SCALES = 9;

// Field positions. mark_geometry is the tag above nine widths of 11 bits and
// nine heights of 10 bits. frame_config has the same sizes above the settings.
const int SETTING_BITS = 32;
const int HEIGHT_BITS = 10, WIDTH_BITS = 11;
const int GEOMETRY_BITS = SCALES * (WIDTH_BITS + HEIGHT_BITS);

struct Sizes {
  int width[SCALES];
  int height[SCALES];
};

Sizes sizes_of(int width, int height) {
  Sizes sizes;
  for (int k = 0; k < SCALES; k++) {
    sizes.width[k] = width;
    sizes.height[k] = height;
    width = shrink(width);
    height = shrink(height);
  }
  return sizes;
}

struct Bench {
  Vkb_engine_frame top;
  // one counter a late lane, from the width of late_count
  static constexpr int late_units = sizeof(Vkb_engine_frame::late_count) / sizeof(uint32_t);
  std::mt19937 random{2024};
  uint64_t cycle = 0;
  int passed = 0;
  int failed = 0;
  uint32_t frame_number = 100;

  // observations
  int aborts = 0;
  int starts = 0;
  int commits = 0;
  int last_flags = 0;
  int last_count = 0;
  uint32_t last_frame = 0;
  uint32_t last_crc = 0;
  int reports = 0;
  uint64_t last_abort_cycle = 0;
  bool luma_low_since_abort = true;
  int done_delay = -1;
  int group_delay = -1;
  bool group_limit = false;
  int records = 0;
  int commit_stall = 0;
  int violations = 0;
  Sizes presented = sizes_of(1280, 720);
  int start_wait = 0;

  // START waits over the whole bench
  static constexpr int START_WAIT_LIMIT = 131;
  std::string label;
  bool start_offered = false;
  uint32_t offered_frame = 0;
  uint64_t offered_cycle = 0;
  int start_takes = 0;
  int start_failures = 0;
  int longest_wait = -1;
  uint32_t longest_frame = 0;
  std::string longest_label;

  void tick() {
    // model the units, the grouping unit and the handoff
    top.group_idle = 1;
    if (group_delay > 0) group_delay--;
    top.group_done = group_delay == 0;
    if (group_delay == 0) group_delay = -1;
    top.group_limit = group_limit;
    top.record_count = records;
    top.record_crc = 0x1234ABCDu;
    top.commit_ready = commit_stall > 0 ? 0 : 1;
    if (commit_stall > 0) commit_stall--;
    if (done_delay > 0) done_delay--;
    top.unit_done = done_delay == 0 ? 0xF : 0x0;
    top.eval();

    // check the rules every cycle
    if (top.frame_start && top.frame_abort) {
      std::printf("FAIL cycle %lu: frame_start with frame_abort\n", cycle);
      violations++;
    }
    if (top.frame_abort) {
      aborts++;
      last_abort_cycle = cycle;
    }
    if (cycle > last_abort_cycle && cycle <= last_abort_cycle + 64 && aborts > 0 && top.luma_ready) {
      std::printf("FAIL cycle %lu: luma_ready high %lu cycles after abort\n", cycle, cycle - last_abort_cycle);
      violations++;
    }
    if (top.frame_start) {
      starts++;
      if (top.luma_ready) {
        std::printf("FAIL cycle %lu: luma_ready high with frame_start\n", cycle);
        violations++;
      }
    }
    if (top.group_finish) group_delay = 5;
    if (top.commit_valid && top.commit_ready) {
      commits++;
      last_flags = top.commit_flags;
      last_count = top.commit_count;
      last_frame = top.commit_frame;
      last_crc = top.commit_crc;
    }
    if (top.report_valid) reports++;

    // time each START from its first offer to its take
    bool start_mark = top.mark_valid && (top.mark >> 33) == 0;
    uint32_t mark_frame = static_cast<uint32_t>(top.mark >> 1);
    if (top.rst) {
      start_offered = false;
    } else if (start_mark) {
      if (!start_offered || mark_frame != offered_frame) {
        start_offered = true;
        offered_frame = mark_frame;
        offered_cycle = cycle;
      }
      if (top.luma_ready) start_taken(static_cast<int>(cycle - offered_cycle));
    } else if (start_offered) {
      std::printf("FAIL cycle %lu: START of frame %u withdrawn before it was taken\n", cycle, offered_frame);
      start_failures++;
      violations++;
      start_offered = false;
    }

    top.clk = 0;
    top.eval();
    top.clk = 1;
    top.eval();
    cycle++;
  }

  void start_taken(int wait) {
    start_offered = false;
    start_takes++;
    if (wait > longest_wait) {
      longest_wait = wait;
      longest_frame = offered_frame;
      longest_label = label;
    }
    if (wait > START_WAIT_LIMIT) {
      std::printf("FAIL cycle %lu: START of frame %u (%s) taken after %d cycles, limit %d\n", cycle,
                  offered_frame, label.c_str(), wait, START_WAIT_LIMIT);
      start_failures++;
      violations++;
    }
  }

  void idle(int cycles) {
    for (int i = 0; i < cycles; i++) tick();
  }

  void present_sizes(uint32_t tag, const Sizes &sizes) {
    set_bits(top.mark_geometry, GEOMETRY_BITS, 4, tag & 0xF);
    for (int k = 0; k < SCALES; k++) {
      set_bits(top.mark_geometry, SCALES * HEIGHT_BITS + WIDTH_BITS * k, WIDTH_BITS, sizes.width[k]);
      set_bits(top.mark_geometry, HEIGHT_BITS * k, HEIGHT_BITS, sizes.height[k]);
    }
  }

  bool config_sizes_equal(const Sizes &sizes) {
    for (int k = 0; k < SCALES; k++) {
      if (get_bits(top.frame_config, SETTING_BITS + SCALES * HEIGHT_BITS + WIDTH_BITS * k, WIDTH_BITS) !=
              static_cast<uint32_t>(sizes.width[k]) ||
          get_bits(top.frame_config, SETTING_BITS + HEIGHT_BITS * k, HEIGHT_BITS) !=
              static_cast<uint32_t>(sizes.height[k]))
        return false;
    }
    return true;
  }

  // config_in with scan_enable set
  static uint32_t setting(uint32_t black_level, uint32_t gain) {
    return ((black_level & 0x3FF) << 13) | ((gain & 0xFFF) << 1) | 1;
  }

  // Send a START with the sizes of its frame number after a delay. Until then
  // the sizes of the previous frame are shown. With sweep_settings, BLACK_LEVEL
  // and GAIN change in every cycle of the wait and again after the take.
  bool sweep_settings = false;
  uint32_t taken_setting = 0;

  void send_start(uint32_t number, int sizes_delay) {
    Sizes sizes = sizes_of(64 + 8 * (number % 100), 48 + 4 * (number % 150));
    present_sizes(number - 1, sizes_of(1280, 720));
    if (sizes_delay == 0) present_sizes(number, sizes);
    top.mark_valid = 1;
    top.mark = static_cast<uint64_t>(number) << 1;
    start_wait = 0;
    while (true) {
      if (start_wait == sizes_delay && sizes_delay > 0) present_sizes(number, sizes);
      if (sweep_settings) top.config_in = setting(5 + 3 * start_wait, 0x100 + start_wait);
      top.eval();
      bool ready = top.luma_ready;
      tick();
      if (ready) break;
      if (++start_wait > 1000) {
        std::printf("FAIL: START never taken\n");
        violations++;
        break;
      }
    }
    top.mark_valid = 0;
    presented = sizes;
    taken_setting = top.config_in;
    if (sweep_settings) top.config_in = setting(0x155, 0x0AA);
  }

  int mark_wait = 0;

  void send_mark(int kind, bool malformed, uint32_t number = 0) {
    top.mark_valid = 1;
    top.mark = (static_cast<uint64_t>(kind) << 33) | (static_cast<uint64_t>(number) << 1) | (malformed ? 1 : 0);
    int waited = 0;
    while (true) {
      top.eval();
      bool ready = top.luma_ready;
      tick();
      if (ready) break;
      if (++waited > 1000) {
        std::printf("FAIL: mark never taken\n");
        violations++;
        break;
      }
    }
    top.mark_valid = 0;
    mark_wait = waited;
  }

  void reset() {
    top.rst = 1;
    top.mark_valid = 0;
    top.strip_overrun = 0;
    top.detection_limit = 0;
    top.load_request = 0;
    top.raw_detections = 7;
    top.early_count = (1001ull << 32) | 1000ull;
    for (int unit = 0; unit < late_units; unit++) set_word(top.late_count, unit, 10 + unit);
    // config_in: scan_enable is bit 0
    top.config_in = 1;
    set_bits(top.mark_geometry, 0, 32, 0);
    present_sizes(0, sizes_of(0, 0));
    idle(4);
    top.rst = 0;
    done_delay = 0;
    idle(2);
  }

  void run(const Frame &frame) {
    Expected expected = decide(frame);
    int commits_before = commits, aborts_before = aborts, reports_before = reports;
    group_limit = frame.group_limit;
    records = frame.records;
    top.config_in = frame.scan ? 1 : 0;
    top.load_request = frame.load_request;
    uint32_t number = frame_number++;

    label = frame.name;
    send_start(number, frame.sizes_delay);
    bool scanned = frame.scan && !frame.load_request && frame.sizes_delay != SIZES_LOST;
    int waited = start_wait;
    bool sizes_taken = frame.sizes_delay == SIZES_LOST || config_sizes_equal(presented);
    bool scan_taken = (get_bits(top.frame_config, 0, 1) != 0) == scanned;
    done_delay = -1;
    idle(20);
    if (frame.overrun) {
      top.strip_overrun = 1 << 4;
      tick();
      top.strip_overrun = 0;
    }
    if (frame.limit) {
      top.detection_limit = 1;
      tick();
    }
    idle(80);
    done_delay = 30;
    if (frame.overrun_with_end) top.strip_overrun = 1;
    switch (frame.ending) {
      case END_CLEAN: send_mark(1, false); break;
      case END_MALFORMED: send_mark(1, true); break;
      case ABORT_MALFORMED: send_mark(2, true); break;
      case ABORT_CLEAN: send_mark(2, false); break;
      case NEXT_START: break;
    }
    top.strip_overrun = 0;
    if (frame.ending != NEXT_START) idle(200);
    top.detection_limit = 0;

    bool ok = violations == 0;
    std::string detail;
    // every START waits a cycle for the registered compare, one that never
    // gets its sizes waits 64 cycles
    if (waited < 1) {
      ok = false;
      detail += " START taken at once";
    }
    if (frame.sizes_delay == SIZES_LOST && (waited < 64 || waited > 68)) {
      ok = false;
      detail += " START taken without sizes after " + std::to_string(waited) + " cycles";
    }
    if (frame.sizes_delay > 0 && waited < frame.sizes_delay + 1) {
      ok = false;
      detail += " START taken before its sizes";
    }
    if (!sizes_taken) {
      ok = false;
      detail += " frame_config sizes";
    }
    if (!scan_taken) {
      ok = false;
      detail += " frame_config scan_enable";
    }
    int handoffs = commits - commits_before;
    if (handoffs != (expected.handoff ? 1 : 0)) {
      ok = false;
      detail += " handoffs " + std::to_string(handoffs);
    }
    if (expected.handoff && handoffs == 1) {
      if (last_flags != expected.flags) {
        ok = false;
        detail += " flags " + std::to_string(last_flags) + "/" + std::to_string(expected.flags);
      }
      if (last_count != expected.count) {
        ok = false;
        detail += " count " + std::to_string(last_count) + "/" + std::to_string(expected.count);
      }
      if (last_frame != number) {
        ok = false;
        detail += " frame number";
      }
      uint32_t crc = (expected.flags & WITHHELD) ? 0xFFFFFFFFu : 0x1234ABCDu;
      if (last_crc != crc) {
        ok = false;
        detail += " crc";
      }
      if (reports - reports_before != 1) {
        ok = false;
        detail += " reports";
      }
    }
    int frame_aborts = aborts - aborts_before;
    if (frame.ending != NEXT_START && !frame.commit_blocked && frame_aborts != expected.aborts) {
      ok = false;
      detail += " aborts " + std::to_string(frame_aborts) + "/" + std::to_string(expected.aborts);
    }
    std::printf("%s %s: flags 0x%02x count %d, START waited %d cycles%s\n", ok ? "PASS" : "FAIL",
                frame.name.c_str(), handoffs ? last_flags : 0, handoffs ? last_count : 0, waited,
                detail.c_str());
    if (ok)
      passed++;
    else
      failed++;
    violations = 0;
  }

  void expect(bool condition, const std::string &name) {
    std::printf("%s %s\n", condition ? "PASS" : "FAIL", name.c_str());
    if (condition)
      passed++;
    else
      failed++;
  }

  static std::string counted(int count, const std::string &noun) {
    return std::to_string(count) + " " + noun + (count == 1 ? "" : "s");
  }

  // Directed START waits. Each case starts with the engine between frames
  // and ends with the new frame handed off.
  void begin_scanned_frame() {
    label = "frame ahead of a timed START";
    top.config_in = 1;
    send_start(frame_number++, 0);
    done_delay = -1;
    idle(100);
  }

  void timed_start(const std::string &name, int least, int most, int expected_aborts) {
    int aborts_before = aborts, commits_before = commits;
    uint32_t number = frame_number++;
    label = name;
    sweep_settings = true;
    send_start(number, 0);
    sweep_settings = false;
    int waited = start_wait;
    idle(5);
    bool settings_held = get_bits(top.frame_config, 1, 12) == ((taken_setting >> 1) & 0xFFF) &&
                         get_bits(top.frame_config, 13, 10) == ((taken_setting >> 13) & 0x3FF);
    int start_aborts = aborts - aborts_before;

    std::printf("frame: %s, START waited %s behind %s\n", name.c_str(), counted(waited, "cycle").c_str(),
                counted(start_aborts, "abort").c_str());
    if (least == most)
      expect(waited == least, name + ", START taken " + counted(least, "cycle") + " after its offer");
    else
      expect(waited >= least && waited <= most, name + ", START taken within " + counted(most, "cycle") + " of its offer");
    expect(start_aborts == expected_aborts, name + ", " + counted(expected_aborts, "abort") + " ahead of the START");
    expect(settings_held, name + ", frame_config holds BLACK_LEVEL and GAIN of the take cycle");

    // finish the new frame
    done_delay = 30;
    send_mark(1, false);
    idle(200);
    expect(commits - commits_before == 1 && last_frame == number && last_flags == 0,
           name + ", new frame handed off clean");
  }
};

}  // namespace

int main(int argc, char **argv) {
  Verilated::commandArgs(argc, argv);
  Bench bench;
  bench.reset();

  std::printf("frame: decision table\n");
  std::vector<Frame> frames;
  frames.push_back({"clean frame"});
  frames.push_back({"no model", false});
  Frame overrun{"overrun"};
  overrun.overrun = true;
  frames.push_back(overrun);
  Frame malformed_end{"end malformed"};
  malformed_end.ending = END_MALFORMED;
  frames.push_back(malformed_end);
  Frame abort_malformed{"abort malformed"};
  abort_malformed.ending = ABORT_MALFORMED;
  frames.push_back(abort_malformed);
  Frame capture_reset{"abort, capture reset"};
  capture_reset.ending = ABORT_CLEAN;
  frames.push_back(capture_reset);
  Frame limit{"257th detection"};
  limit.limit = true;
  frames.push_back(limit);
  Frame groups{"too many groups"};
  groups.group_limit = true;
  frames.push_back(groups);
  Frame both{"overrun then end malformed"};
  both.overrun = true;
  both.ending = END_MALFORMED;
  frames.push_back(both);
  Frame with_end{"overrun with the end mark"};
  with_end.overrun_with_end = true;
  frames.push_back(with_end);
  Frame lost{"start before end"};
  lost.ending = NEXT_START;
  frames.push_back(lost);
  Frame after_lost{"frame after a lost one"};
  after_lost.after_open = true;
  frames.push_back(after_lost);
  Frame no_model_overrun{"overrun without scan", false};
  no_model_overrun.overrun = true;
  frames.push_back(no_model_overrun);
  Frame no_model_end_overrun{"overrun with the end mark without scan", false};
  no_model_end_overrun.overrun_with_end = true;
  frames.push_back(no_model_end_overrun);
  Frame no_model_limit{"257th detection without scan", false};
  no_model_limit.limit = true;
  frames.push_back(no_model_limit);
  Frame no_model_malformed{"end malformed without scan", false};
  no_model_malformed.ending = END_MALFORMED;
  frames.push_back(no_model_malformed);
  Frame no_model_cut{"abort, capture reset, without scan", false};
  no_model_cut.ending = ABORT_CLEAN;
  frames.push_back(no_model_cut);
  Frame loading_overrun{"overrun during a load"};
  loading_overrun.load_request = true;
  loading_overrun.overrun = true;
  frames.push_back(loading_overrun);
  frames.push_back({"clean frame again"});
  for (const auto &frame : frames) bench.run(frame);

  // frame sizes that come after the START, or never
  std::printf("frame: sizes\n");
  std::vector<Frame> sized;
  Frame late{"sizes 10 cycles after the START"};
  late.sizes_delay = 10;
  sized.push_back(late);
  Frame later{"sizes 60 cycles after the START"};
  later.sizes_delay = 60;
  sized.push_back(later);
  Frame lost_sizes{"sizes never come"};
  lost_sizes.sizes_delay = SIZES_LOST;
  sized.push_back(lost_sizes);
  Frame lost_malformed{"sizes never come, end malformed"};
  lost_malformed.sizes_delay = SIZES_LOST;
  lost_malformed.ending = END_MALFORMED;
  sized.push_back(lost_malformed);
  Frame lost_abort{"sizes never come, abort malformed"};
  lost_abort.sizes_delay = SIZES_LOST;
  lost_abort.ending = ABORT_MALFORMED;
  sized.push_back(lost_abort);
  Frame lost_cut{"sizes never come, capture reset"};
  lost_cut.sizes_delay = SIZES_LOST;
  lost_cut.ending = ABORT_CLEAN;
  sized.push_back(lost_cut);
  Frame lost_no_model{"sizes never come, without scan", false};
  lost_no_model.sizes_delay = SIZES_LOST;
  sized.push_back(lost_no_model);
  sized.push_back({"sizes in time after a lost frame"});
  for (const auto &frame : sized) bench.run(frame);

  // report sums
  std::printf("frame: report\n");
  bench.run({"report frame"});
  uint32_t late_sum = 0;
  for (int unit = 0; unit < Bench::late_units; unit++) late_sum += 10 + unit;
  std::printf("frame: %d late counters, sum %u\n", Bench::late_units, late_sum);
  bench.expect(bench.top.report.at(0) == late_sum, "late evaluation sum");
  bench.expect(bench.top.report.at(1) == 1000 + 1001, "early evaluation sum");

  // handoff busy, then a START while the commit waits
  std::printf("frame: handoff stalls\n");
  bench.commit_stall = 150;
  bench.run({"commit after a stall"});
  bench.commit_stall = 100000;
  Frame waiting{"start while the commit waits"};
  waiting.commit_blocked = true;
  bench.run(waiting);
  bench.commit_stall = 0;
  Frame after_waiting{"frame after the dropped commit"};
  after_waiting.after_open = true;
  bench.run(after_waiting);

  // model load: idle only after the scanned frame is handed off
  std::printf("frame: model load\n");
  bench.label = "model load, scanned frame";
  bench.send_start(bench.frame_number++, 0);
  bench.done_delay = -1;
  bench.idle(30);
  bench.top.load_request = 1;
  bench.idle(30);
  bench.expect(!bench.top.engine_idle, "not idle while the frame is scanned");
  bench.done_delay = 10;
  bench.send_mark(1, false);
  bench.idle(100);
  bench.expect(bench.top.engine_idle, "idle after the handoff");
  Frame loading{"frame during the load"};
  loading.load_request = true;
  bench.run(loading);
  bench.expect(bench.top.engine_idle, "idle through a frame during the load");
  bench.top.load_request = 0;
  bench.idle(2);
  bench.expect(!bench.top.engine_idle, "not idle after the commit");
  bench.run({"scan resumes"});

  // reset in the middle of a frame
  std::printf("frame: reset\n");
  bench.label = "frame cut by a reset";
  bench.send_start(bench.frame_number++, 0);
  bench.idle(10);
  int commits_at_reset = bench.commits;
  bench.top.rst = 1;
  bench.idle(3);
  bench.top.rst = 0;
  bench.top.eval();
  bench.expect(bench.top.luma_ready && !bench.top.commit_valid, "first cycle after reset");
  bench.done_delay = 0;
  bench.top.mark_valid = 1;
  bench.top.mark = (1ull << 33);
  bench.tick();
  bench.top.mark_valid = 0;
  bench.idle(50);
  bench.expect(bench.commits == commits_at_reset, "stray end after reset hands nothing off");
  bench.run({"frame after reset"});

  // START waits behind one abort, two aborts, or none
  std::printf("frame: START waits\n");
  const int TWO_ABORTS = 131, ONE_ABORT = 66, NO_ABORT = 1;

  // behind an abort that the END starts
  bench.begin_scanned_frame();
  bench.done_delay = 30;
  bench.send_mark(1, true);
  bench.timed_start("START behind a malformed END", TWO_ABORTS, TWO_ABORTS, 2);

  // behind an END that waited out an overrun abort
  bench.begin_scanned_frame();
  bench.done_delay = 30;
  bench.top.strip_overrun = 1 << 4;
  bench.tick();
  bench.top.strip_overrun = 0;
  bench.send_mark(1, false);
  std::printf("frame: END waited %d cycles behind the overrun abort\n", bench.mark_wait);
  bench.timed_start("START behind an END held by an overrun abort", NO_ABORT, Bench::START_WAIT_LIMIT, 1);

  // behind an abort that a withheld reason starts
  bench.begin_scanned_frame();
  bench.done_delay = 30;
  bench.top.strip_overrun = 1;
  bench.send_mark(1, false);
  bench.top.strip_overrun = 0;
  bench.timed_start("START behind an END taken with an overrun", TWO_ABORTS, TWO_ABORTS, 2);

  bench.begin_scanned_frame();
  bench.top.detection_limit = 1;
  bench.tick();
  bench.top.detection_limit = 0;
  bench.timed_start("START right after the 257th detection", TWO_ABORTS, TWO_ABORTS, 2);

  // behind a frame still open
  bench.begin_scanned_frame();
  bench.timed_start("START while a scanned frame runs", ONE_ABORT, ONE_ABORT, 1);

  // between frames, units done
  bench.timed_start("START between frames", NO_ABORT, NO_ABORT, 0);

  // every START of the bench against the limit
  std::printf("frame: %d STARTs taken, longest wait %d cycles (frame %u, %s)\n", bench.start_takes,
              bench.longest_wait, bench.longest_frame, bench.longest_label.c_str());
  bench.expect(bench.start_takes > 0 && bench.start_failures == 0 && !bench.start_offered,
               "every START taken within " + std::to_string(Bench::START_WAIT_LIMIT) + " cycles of its offer");

  std::printf("%d passed, %d failed\n", bench.passed, bench.failed);
  return bench.failed == 0 ? 0 : 1;
}
