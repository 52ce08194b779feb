// Grouping unit testbench
#include <cstdio>
#include <cstdlib>
#include <random>
#include <string>

#include "Vkb_grouping.h"
#include "meta_reference.h"
#include "verilated.h"

namespace {

const int SOURCES = 9;
const int WINDOW_BITS = 43;

struct Bench {
  Vkb_grouping top;
  std::mt19937 random;
  uint64_t cycle = 0;
  int passed = 0;
  int failed = 0;
  bool buffer_stalls = false;
  bool in_order = false;
  std::vector<uint8_t> written = std::vector<uint8_t>(4096, 0);

  explicit Bench(uint32_t seed) : random(seed) {}

  void tick() {
    top.clk = 0;
    top.eval();
    top.clk = 1;
    top.eval();
    cycle++;
  }

  void set_window(int source, const meta::Detection &d) {
    uint64_t word = (static_cast<uint64_t>(d.scale) << 39) | (static_cast<uint64_t>(d.x) << 28) |
                    (static_cast<uint64_t>(d.y) << 18) | (static_cast<uint64_t>(d.score) & 0x3FFFF);
    for (int bit = 0; bit < WINDOW_BITS; bit++) {
      int position = source * WINDOW_BITS + bit;
      uint32_t mask = 1u << (position % 32);
      if ((word >> bit) & 1)
        top.detection[position / 32] |= mask;
      else
        top.detection[position / 32] &= ~mask;
    }
  }

  void reset() {
    top.rst = 1;
    top.frame_start = 0;
    top.frame_abort = 0;
    top.group_finish = 0;
    top.detection_valid = 0;
    top.buffer_ready = 1;
    for (int i = 0; i < 5; i++) tick();
    top.rst = 0;
    tick();
  }

  // drive one frame, return cycles from the finish pulse to group_done
  uint64_t run_frame(const std::vector<meta::Detection> &detections, int width, bool burst) {
    top.frame_width = width;
    top.frame_start = 1;
    tick();
    top.frame_start = 0;

    std::vector<std::vector<meta::Detection>> queues(SOURCES);
    for (const auto &d : detections) queues[in_order ? 0 : random() % SOURCES].push_back(d);
    std::vector<size_t> next(SOURCES, 0);
    size_t remaining = detections.size();
    uint32_t valid = 0;

    while (remaining > 0) {
      for (int source = 0; source < SOURCES; source++) {
        if (!(valid & (1u << source)) && next[source] < queues[source].size() &&
            (burst || random() % 8 == 0)) {
          set_window(source, queues[source][next[source]]);
          valid |= 1u << source;
        }
      }
      top.detection_valid = valid;
      top.buffer_ready = buffer_stalls ? (random() % 4 != 0) : 1;
      top.eval();
      uint32_t ready = top.detection_ready;
      if (__builtin_popcount(ready) > 1) {
        std::printf("FAIL cycle %lu: more than one ready\n", cycle);
        failed++;
      }
      for (int source = 0; source < SOURCES; source++) {
        if ((valid & ready) & (1u << source)) {
          valid &= ~(1u << source);
          next[source]++;
          remaining--;
        }
      }
      tick();
    }
    top.detection_valid = 0;

    top.group_finish = 1;
    tick();
    top.group_finish = 0;
    uint64_t start = cycle;
    while (!top.group_done) {
      top.buffer_ready = buffer_stalls ? (random() % 4 != 0) : 1;
      top.eval();
      if (top.record_write && top.buffer_ready)
        for (int lane = 0; lane < 4; lane++)
          written[top.record_write_address * 4 + lane] = (top.record_write_word >> (8 * lane)) & 0xFF;
      tick();
      if (cycle - start > 200000) {
        std::printf("FAIL: group_done never came\n");
        failed++;
        return 0;
      }
    }
    return cycle - start;
  }

  void check(const std::string &name, const std::vector<meta::Detection> &detections, int width,
             bool burst, uint64_t *cycles = nullptr) {
    std::fill(written.begin(), written.end(), 0);
    uint64_t finish_cycles = run_frame(detections, width, burst);
    if (cycles) *cycles = finish_cycles;
    meta::Result expected = meta::group(detections, width);
    bool ok = true;
    std::string detail;
    if (top.group_limit != expected.limit) {
      ok = false;
      detail += " limit " + std::to_string(top.group_limit) + "/" + std::to_string(expected.limit);
    }
    if (top.raw_detections != expected.raw) {
      ok = false;
      detail += " raw " + std::to_string(top.raw_detections) + "/" + std::to_string(expected.raw);
    }
    if (!expected.limit) {
      if (top.record_count != expected.records) {
        ok = false;
        detail += " records " + std::to_string(top.record_count) + "/" + std::to_string(expected.records);
      }
      if (top.record_crc != expected.crc) {
        ok = false;
        detail += " crc";
      }
      for (size_t i = 0; i < expected.bytes.size(); i++) {
        if (written[i] != expected.bytes[i]) {
          ok = false;
          detail += " byte " + std::to_string(i);
          break;
        }
      }
    } else if (top.record_count != 0) {
      ok = false;
      detail += " count not 0 on limit";
    }
    std::printf("%s %s: %zu detections, %d groups, %d records, finish %lu cycles%s\n",
                ok ? "PASS" : "FAIL", name.c_str(), detections.size(), expected.groups,
                expected.records, finish_cycles, detail.c_str());
    if (ok)
      passed++;
    else
      failed++;
  }
};

meta::Detection random_detection(std::mt19937 &random, int cx, int cy, int spread) {
  meta::Detection d;
  d.scale = random() % 9;
  int width = meta::scale_width[d.scale] - 24;
  int height = meta::scale_height[d.scale] - 24;
  int x = static_cast<int>((static_cast<int64_t>(cx) * 65536) / meta::scale_factor[d.scale]);
  int y = static_cast<int>((static_cast<int64_t>(cy) * 65536) / meta::scale_factor[d.scale]);
  x += static_cast<int>(random() % (2 * spread + 1)) - spread;
  y += static_cast<int>(random() % (2 * spread + 1)) - spread;
  d.x = std::clamp(x, 0, width);
  d.y = std::clamp(y, 0, height);
  d.score = static_cast<int>(random() % 2001) - 1000;
  return d;
}

std::vector<meta::Detection> clustered(std::mt19937 &random, int count, int clusters, int spread) {
  std::vector<std::pair<int, int>> centres;
  for (int i = 0; i < clusters; i++) centres.push_back({static_cast<int>(random() % 1100), static_cast<int>(random() % 560)});
  std::vector<meta::Detection> detections;
  while (static_cast<int>(detections.size()) < count) {
    auto centre = centres[random() % clusters];
    meta::Detection d = random_detection(random, centre.first, centre.second, spread);
    bool duplicate = false;
    for (const auto &other : detections)
      duplicate |= other.scale == d.scale && other.x == d.x && other.y == d.y;
    if (!duplicate) detections.push_back(d);
  }
  return detections;
}

}  // namespace

int main(int argc, char **argv) {
  Verilated::commandArgs(argc, argv);
  int frames = argc > 1 ? std::atoi(argv[1]) : 20;
  Bench bench(12345);
  bench.reset();

  // check small hand-made cases
  std::printf("grouping: hand-made cases\n");
  bench.check("empty", {}, 1280, false);
  bench.check("single", {{0, 100, 50, 77}}, 1280, false);
  bench.check("pair tie on score", {{1, 70, 35, 5}, {0, 100, 50, 5}}, 1280, false);
  bench.check("chain", {{0, 0, 0, 1}, {0, 6, 0, 2}, {0, 12, 0, 3}, {0, 18, 0, 4}}, 1280, false);
  bench.check("scale 7 rounding", {{7, 87, 38, 9}, {7, 1, 1, -9}}, 1280, false);
  bench.check("negative scores", {{3, 20, 20, -131072}, {3, 21, 20, -131071}}, 1280, false);

  // join more groups in one pass than the unit lists: four scale-1 squares 12 pixels off a
  // fifth on each side and a scale-0 square inside it are linked to it and not to each other
  std::vector<meta::Detection> star = {{1, 62, 71, 10}, {1, 79, 71, 11}, {1, 71, 62, 12}, {1, 71, 79, 13},
                                       {0, 105, 105, 14}, {1, 71, 71, 3}};
  std::vector<meta::Detection> stars;
  for (int copy = 0; copy < 3; copy++)
    for (auto d : star) {
      d.x += copy * 200 * (d.scale ? 65536 : 92682) / 92682;
      stars.push_back(d);
    }
  bench.in_order = true;
  bench.check("five groups joined at once", star, 1280, false);
  bench.check("three stars in turn", stars, 1280, true);
  std::reverse(stars.begin(), stars.end());
  bench.check("three stars reversed", stars, 1280, true);
  bench.in_order = false;

  // check random clustered frames, then the same set in another order
  std::printf("grouping: %d random frames with a reordered copy each\n", frames);
  for (int frame = 0; frame < frames; frame++) {
    bench.buffer_stalls = frame % 2 == 1;
    int count = 1 + static_cast<int>(bench.random() % 120);
    auto detections = clustered(bench.random, count, 1 + bench.random() % 12, 4 + bench.random() % 20);
    bench.check("random " + std::to_string(frame), detections, 1280, frame % 3 == 0);
    std::shuffle(detections.begin(), detections.end(), bench.random);
    bench.check("reordered " + std::to_string(frame), detections, 1280, frame % 3 != 0);
  }

  // check the limits
  std::printf("grouping: limits\n");
  bench.buffer_stalls = false;
  auto many = clustered(bench.random, 257, 20, 40);
  bench.check("257 detections", many, 1280, true);
  std::vector<meta::Detection> spread;
  for (int i = 0; i < 12; i++) spread.push_back({0, 40 * i, (i % 2) * 30, i});
  bench.check("12 groups at width 48", spread, 48, false);
  spread.pop_back();
  bench.check("11 groups at width 48", spread, 48, false);

  // measure the worst tail: 256 isolated detections in one burst
  std::printf("grouping: worst-case tail\n");
  std::vector<meta::Detection> isolated;
  for (int i = 0; i < 256; i++) isolated.push_back({0, (i % 32) * 40, (i / 32) * 40, i - 128});
  uint64_t arrival_start = bench.cycle;
  uint64_t finish_cycles = 0;
  bench.check("256 isolated, burst", isolated, 1280, true, &finish_cycles);
  std::printf("tail: %lu cycles from first offer to group_done, %lu of them after group_finish\n",
              bench.cycle - arrival_start, finish_cycles);

  // measure a burst that no block can skip: five rows of scale-0 windows 5 pixels apart, each
  // row shifted so that no two windows link
  std::vector<meta::Detection> band;
  for (int i = 0; i < 256; i++) band.push_back({0, (i / 5) * 24 + (i % 5) * 10 % 24, (i % 5) * 5, i - 128});
  arrival_start = bench.cycle;
  bench.check("256 isolated in one band, burst", band, 1280, true, &finish_cycles);
  std::printf("band: %lu cycles from first offer to group_done, %lu of them after group_finish\n",
              bench.cycle - arrival_start, finish_cycles);

  // abort in the middle of a frame, then a clean frame
  std::printf("grouping: abort\n");
  bench.top.frame_start = 1;
  bench.tick();
  bench.top.frame_start = 0;
  bench.set_window(0, {0, 5, 5, 5});
  bench.top.detection_valid = 1;
  bool taken = false;
  for (int i = 0; i < 8 && !taken; i++) {
    bench.top.eval();
    taken = bench.top.detection_ready & 1;
    bench.tick();
  }
  if (!taken) {
    std::printf("FAIL: the detection before the abort was not taken\n");
    bench.failed++;
  }
  bench.top.detection_valid = 0;
  bench.top.frame_abort = 1;
  bench.tick();
  bench.top.frame_abort = 0;
  for (int i = 0; i < 10; i++) bench.tick();
  bench.check("after abort", {{2, 30, 30, 3}, {2, 31, 31, 4}}, 1280, false);

  // detections between an abort and the next frame are taken and dropped, one input at a time
  std::printf("grouping: drops after an abort\n");
  bench.top.frame_abort = 1;
  bench.tick();
  bench.top.frame_abort = 0;
  int dropped = 0;
  for (int i = 0; i < 3; i++) {
    bench.set_window(3, {1, 10 + i, 10, i});
    bench.top.detection_valid = 1u << 3;
    bool taken = false;
    for (int wait = 0; wait < 8 && !taken; wait++) {
      bench.top.eval();
      taken = bench.top.detection_ready & (1u << 3);
      bench.tick();
    }
    dropped += taken;
  }
  bench.top.detection_valid = 0;
  for (int i = 0; i < 10; i++) bench.tick();
  if (dropped == 3) {
    std::printf("PASS 3 detections dropped after an abort\n");
    bench.passed++;
  } else {
    std::printf("FAIL %d of 3 detections dropped after an abort\n", dropped);
    bench.failed++;
  }
  bench.check("after drops", {{2, 30, 30, 3}}, 1280, false);

  std::printf("%d passed, %d failed\n", bench.passed, bench.failed);
  return bench.failed == 0 ? 0 : 1;
}
