// Record handoff testbench
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <map>
#include <random>
#include <string>
#include <vector>

#include "Vkb_record_handoff.h"
#include "meta_reference.h"
#include "verilated.h"

namespace {

struct Handoff {
  uint32_t frame;
  uint16_t flags;
  uint16_t count;
  uint32_t crc;
  std::vector<uint8_t> bytes;
};

struct Bench {
  Vkb_record_handoff top;
  std::mt19937 random{777};
  uint64_t engine_time = 0, output_time = 0;
  uint64_t engine_period = 13333, output_period = 13468;
  int passed = 0, failed = 0;

  // engine side driver
  enum { FILL, COMMIT, WAIT_ANSWER } engine_state = FILL;
  Handoff current{};
  size_t fill_index = 0;
  uint32_t next_frame = 1;
  std::map<uint32_t, Handoff> committed;
  std::deque<uint32_t> engine_answers;
  int commits = 0;

  // output side model
  bool answering = false;
  int answer_delay = 0;
  bool accepted_any = false;
  Handoff accepted{};
  uint32_t read_address = 0;
  bool read_pending = false;
  uint32_t read_pending_address = 0;
  int handoffs_seen = 0;
  int accepts = 0, lates = 0;
  int byte_checks = 0;
  std::map<uint32_t, bool> answers;
  int errors = 0;
  double accept_share = 0.6;

  void error(const std::string &text) {
    if (errors < 20) std::printf("FAIL %s\n", text.c_str());
    errors++;
  }

  void new_frame() {
    current.frame = next_frame++;
    current.flags = random() % 2 ? 0 : 0x11;
    current.count = current.flags ? 0 : random() % 257;
    current.bytes.resize(current.count * 16);
    for (auto &value : current.bytes) value = random();
    current.crc = 0xFFFFFFFFu;
    for (uint8_t value : current.bytes) current.crc = meta::crc_byte(current.crc, value);
    fill_index = 0;
    engine_state = FILL;
  }

  void engine_edge() {
    // inputs for this edge
    top.record_write = 0;
    top.commit_valid = 0;
    top.eval();
    if (top.answer_seen) {
      uint32_t frame = top.answer_seen_frame;
      if (engine_state != WAIT_ANSWER || frame != current.frame)
        error("answer_seen for frame " + std::to_string(frame));
      else if (!answers.count(frame) || answers[frame] != static_cast<bool>(top.answer_seen_accept))
        error("answer_seen_accept differs for frame " + std::to_string(frame));
      new_frame();
    }
    if (engine_state == FILL) {
      if (top.buffer_ready && random() % 4 != 0) {
        if (fill_index < current.bytes.size()) {
          top.record_write = 1;
          top.record_write_address = fill_index / 4;
          top.record_write_word = 0;
          for (int lane = 0; lane < 4; lane++)
            top.record_write_word |= static_cast<uint32_t>(current.bytes[fill_index + lane]) << (8 * lane);
          fill_index += 4;
        } else {
          engine_state = COMMIT;
        }
      }
    } else if (engine_state == COMMIT) {
      top.commit_valid = 1;
      top.commit_frame = current.frame;
      top.commit_flags = current.flags;
      top.commit_count = current.count;
      top.commit_crc = current.crc;
      top.eval();
      if (top.commit_ready) {
        committed[current.frame] = current;
        commits++;
        engine_state = WAIT_ANSWER;
      }
    }
    top.eval();
    top.engine_clk = 1;
    top.eval();
    top.engine_clk = 0;
    top.eval();
  }

  void output_edge() {
    top.answer_valid = 0;
    top.eval();

    // check the byte read in the previous cycle
    if (read_pending && accepted_any) {
      uint8_t expected = read_pending_address < accepted.bytes.size() ? accepted.bytes[read_pending_address] : 0;
      if (read_pending_address < accepted.bytes.size()) {
        byte_checks++;
        if (top.record_byte != expected)
          error("record byte " + std::to_string(read_pending_address) + " of frame " + std::to_string(accepted.frame));
      }
    }

    if (top.handoff_valid) {
      if (!answering) {
        answering = true;
        answer_delay = random() % 40;
        handoffs_seen++;
        uint32_t frame = top.handoff_frame;
        auto found = committed.find(frame);
        if (found == committed.end() || answers.count(frame)) {
          error("unexpected handoff for frame " + std::to_string(frame));
        } else if (top.handoff_flags != found->second.flags || top.handoff_count != found->second.count ||
                   top.handoff_crc != found->second.crc) {
          error("handoff fields of frame " + std::to_string(frame));
        }
      } else if (answer_delay > 0) {
        answer_delay--;
      } else {
        bool accept = std::uniform_real_distribution<>(0, 1)(random) < accept_share;
        top.answer_valid = 1;
        top.answer_accept = accept;
        uint32_t frame = top.handoff_frame;
        answers[frame] = accept;
        answering = false;
        if (accept) {
          accepts++;
          accepted = committed[frame];
          accepted_any = true;
          read_address = 0;
          read_pending = false;
        } else {
          lates++;
        }
      }
    }

    // read the accepted buffer continuously, one byte per cycle
    bool answered_accept = top.answer_valid && top.answer_accept;
    top.record_address = read_address;
    read_pending = accepted_any && !answered_accept;
    read_pending_address = read_address;
    if (accepted_any && !accepted.bytes.empty()) read_address = (read_address + 1) % accepted.bytes.size();

    top.eval();
    top.output_clk = 1;
    top.eval();
    top.output_clk = 0;
    top.eval();
  }

  void step() {
    if (engine_time <= output_time) {
      engine_edge();
      engine_time += engine_period + (random() % 200);
    } else {
      output_edge();
      output_time += output_period + (random() % 200);
    }
  }

  // reads are undefined from the reset until the next accept
  void both_reset(int cycles) {
    accepted_any = false;
    read_pending = false;
    top.engine_rst = 1;
    top.output_rst = 1;
    top.read_rst = 1;
    for (int i = 0; i < 2 * cycles; i++) step();
    top.output_rst = 0;
    top.read_rst = 0;
    for (int i = 0; i < 4; i++) step();
    top.engine_rst = 0;
    committed.clear();
    answers.clear();
    answering = false;
    accepted_any = false;
    read_pending = false;
    new_frame();
  }

  void result(bool ok, const std::string &name) {
    std::printf("%s %s\n", ok ? "PASS" : "FAIL", name.c_str());
    if (ok)
      passed++;
    else
      failed++;
  }
};

}  // namespace

int main(int argc, char **argv) {
  Verilated::commandArgs(argc, argv);
  int frames = argc > 1 ? std::atoi(argv[1]) : 60;
  Bench bench;
  bench.top.engine_clk = 0;
  bench.top.output_clk = 0;
  bench.new_frame();
  bench.both_reset(5);

  // check buffer_ready and commit_ready in reset
  bench.top.engine_rst = 1;
  bench.top.eval();
  bench.result(!bench.top.buffer_ready && !bench.top.commit_ready, "engine ports closed in reset");
  bench.top.engine_rst = 0;
  bench.top.eval();

  // run frames with random accepts and lates
  std::printf("handoff: %d frames, accepts and lates at random\n", frames);
  while (bench.commits < frames) bench.step();
  for (int i = 0; i < 4000; i++) bench.step();
  bench.result(bench.errors == 0 && bench.handoffs_seen == bench.commits && bench.byte_checks > 0,
               "traffic: " + std::to_string(bench.commits) + " commits, " + std::to_string(bench.accepts) +
                   " accepted, " + std::to_string(bench.lates) + " late, " + std::to_string(bench.byte_checks) +
                   " bytes read back");

  // all late, then all accepted
  bench.errors = 0;
  bench.accept_share = 0.0;
  int start = bench.commits;
  while (bench.commits < start + 10) bench.step();
  bench.accept_share = 1.0;
  start = bench.commits;
  while (bench.commits < start + 10) bench.step();
  for (int i = 0; i < 4000; i++) bench.step();
  bench.result(bench.errors == 0, "ten late, then ten accepted");

  // reset both sides in mid traffic, several phases
  std::printf("handoff: joint resets in mid traffic\n");
  bench.accept_share = 0.5;
  for (int trial = 0; trial < 12; trial++) {
    bench.errors = 0;
    for (int i = 0, stop = 50 + bench.random() % 3000; i < stop; i++) bench.step();
    bench.both_reset(3 + trial % 4);
    int before = bench.commits;
    while (bench.commits < before + 3) bench.step();
    for (int i = 0; i < 3000; i++) bench.step();
    bench.result(bench.errors == 0, "reset trial " + std::to_string(trial));
  }

  std::printf("%d passed, %d failed\n", bench.passed, bench.failed);
  return bench.failed == 0 ? 0 : 1;
}
