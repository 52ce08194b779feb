// Strip buffer unit testbench
#include <algorithm>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <memory>
#include <random>
#include <string>
#include <vector>

#include "Vkb_strip_buffer.h"
#include "verilated.h"

#if !defined(STRIP_SCALE) || !defined(STRIP_MEMBERS)
#error "STRIP_SCALE and STRIP_MEMBERS must be defined"
#endif

namespace {

// Strips of scales up to 4 read even tile columns on port 0 and odd ones on port 1
constexpr int kScale = STRIP_SCALE;
constexpr int kGroup = STRIP_MEMBERS;
constexpr int kPorts = kScale <= 4 ? 2 : 1;
constexpr int kReaders = 2;
constexpr int kLatency = 2;
constexpr int kRowLatency = 4;

// rows kept of each member, kb_pkg::strip_rows
constexpr int depth(int member) { return kScale + member <= 1 ? 64 : 32; }

int passed = 0;
int failed = 0;

void check(bool ok, const std::string& what) {
  if (ok) {
    ++passed;
  } else {
    ++failed;
    std::printf("  FAIL: %s\n", what.c_str());
  }
}

int shrink(int side) {
  int n = 0;
  while (2 * (n + 1) * (n + 1) <= side * side) ++n;
  return n;
}

int max_width(int scale) {
  int side = 1280;
  for (int k = 0; k < scale; ++k) side = shrink(side);
  return side;
}

uint8_t pixel_value(uint32_t frame, int member, int row, int column) {
  uint32_t h = frame * 0x9E3779B1u ^ uint32_t(member) * 0x85EBCA77u ^ uint32_t(row) * 0xC2B2AE3Du ^
               uint32_t(column) * 0x27D4EB2Fu;
  h ^= h >> 15;
  h *= 0x2C1B3C6Du;
  h ^= h >> 12;
  return uint8_t(h);
}

void set_bits(uint32_t* words, int lsb, int width, uint32_t value) {
  for (int b = 0; b < width; ++b) {
    int bit = lsb + b;
    uint32_t mask = 1u << (bit % 32);
    if ((value >> b) & 1) words[bit / 32] |= mask;
    else words[bit / 32] &= ~mask;
  }
}

struct Expected {
  uint64_t due;
  int member;
  int tile_row;
  int tile_column;
  uint8_t bytes[32];
  bool checked[32];
};

struct Producer {
  int width = 0;
  int height = 0;
  int row = 0;
  int column = 0;
  int started = -1;
  double duty = 1.0;
  bool finished() const { return row >= height; }
};

struct FrameOptions {
  bool keep_zero = false;
  bool abort = false;
  long abort_after = 0;
  int only_member = -1;
};

class Bench {
 public:
  Bench() : context_(new VerilatedContext), top_(new Vkb_strip_buffer(context_.get())) {
    static_assert(sizeof(top_->pixel_valid) / sizeof(top_->pixel_valid[0]) == kGroup, "members of the strip");
    static_assert(sizeof(top_->request_valid) / sizeof(top_->request_valid[0]) == kPorts, "ports of the strip");
    top_->clk = 0;
    top_->rst = 1;
    clear_inputs();
    bool ready_in_reset = false;
    for (int i = 0; i < 8; ++i) {
      tick();
      for (int p = 0; p < kPorts; ++p) ready_in_reset |= bool(top_->request_ready[p]);
    }
    check(!ready_in_reset, "request_ready is low in reset");
    top_->rst = 0;
    tick();
  }

  void clear_inputs() {
    top_->frame_start = 0;
    top_->frame_abort = 0;
    for (int g = 0; g < kGroup; ++g) {
      top_->pixel_valid[g] = 0;
      top_->pixel[g] = 0;
      for (int r = 0; r < kReaders; ++r) top_->keep_row[r][g] = 0;
    }
    for (int p = 0; p < kPorts; ++p) {
      top_->request_valid[p] = 0;
      top_->request[p] = 0;
    }
  }

  void tick() {
    top_->clk = 0;
    top_->eval();
    top_->clk = 1;
    top_->eval();
    ++cycle_;
  }

  void configure(const std::vector<Producer>& producers) {
    uint32_t* words = top_->frame_config.data();
    std::memset(words, 0, sizeof(uint32_t) * 7);
    for (int g = 0; g < kGroup; ++g) {
      set_bits(words, 122 + 11 * (kScale + g), 11, uint32_t(producers[g].width));
      set_bits(words, 32 + 10 * (kScale + g), 10, uint32_t(producers[g].height));
    }
  }

  // run one frame with random traffic on the write and read sides
  void run_frame(std::mt19937& random, const std::string& name, const FrameOptions& options) {
    std::uniform_real_distribution<double> unit(0.0, 1.0);
    ++frame_;
    std::vector<Producer> producers(kGroup);
    for (int g = 0; g < kGroup; ++g) {
      int widest = max_width(kScale + g);
      Producer& p = producers[g];
      p.width = std::uniform_int_distribution<int>(1, widest)(random);
      if (random() % 3 == 0) p.width = widest;
      p.height = std::uniform_int_distribution<int>(1, depth(g) * 3 + 20)(random);
      p.duty = kGroup == 1 ? 0.6 + 0.4 * unit(random) : 0.2 + 0.5 * unit(random);
      if (options.only_member >= 0 && g != options.only_member) p.height = 0;
    }
    int tested = std::max(options.only_member, 0);
    if (options.keep_zero) producers[tested].height = std::max(producers[tested].height, depth(tested) + 2);
    configure(producers);
    top_->frame_start = 1;
    tick();
    top_->frame_start = 0;

    uint64_t first_cycle = cycle_;
    std::vector<int> keep(kReaders * kGroup, 0);
    std::deque<Expected> pending[kPorts];
    long compared = 0, mismatches = 0, latency_errors = 0, rows_errors = 0, overrun_early = 0;
    long region_tiles[2] = {0, 0};
    long pixels = 0;
    bool overrun_seen = false;
    uint64_t overrun_due = 0;
    std::vector<int> rows_model(kGroup, 0);
    std::vector<std::vector<uint64_t>> row_end_cycle(kGroup);
    long row_latency_errors = 0;
    uint64_t last_pixel_cycle = 0;
    bool aborted = false;

    for (long step = 0; step < 4000000; ++step) {
      bool all_finished = true;
      for (auto& p : producers) all_finished &= p.finished();
      bool drained = true;
      for (auto& queue : pending) drained &= queue.empty();
      if ((all_finished || aborted) && drained && cycle_ > last_pixel_cycle + 40) break;

      // writers
      int written_rows[kGroup];
      for (int g = 0; g < kGroup; ++g) written_rows[g] = top_->rows_written[g];
      for (int g = 0; g < kGroup; ++g) {
        Producer& p = producers[g];
        top_->pixel_valid[g] = 0;
        if (aborted || p.finished() || unit(random) > p.duty) continue;
        if (p.column == 0) {
          int lowest = 1 << 20;
          for (int r = 0; r < kReaders; ++r) lowest = std::min(lowest, keep[r * kGroup + g]);
          if (!options.keep_zero && p.row >= lowest + depth(g)) continue;
          if (options.keep_zero && p.row >= depth(g) && !overrun_seen) {
            overrun_seen = true;
            overrun_due = cycle_ + 1;
          }
          p.started = p.row;
        }
        uint8_t value = pixel_value(frame_, g, p.row, p.column);
        top_->pixel_valid[g] = 1;
        top_->pixel[g] = (uint32_t(value) << 4) | ((p.column == 0) << 3) | ((p.column == p.width - 1) << 2) |
                         ((p.row == 0) << 1) | uint32_t(p.row == p.height - 1);
        ++pixels;
        last_pixel_cycle = cycle_;
        if (++p.column == p.width) {
          row_end_cycle[g].push_back(cycle_ + 1);
          p.column = 0;
          ++p.row;
        }
      }

      // readers release rows behind the window they scan
      for (int g = 0; g < kGroup; ++g) {
        for (int r = 0; r < kReaders; ++r) {
          int& k = keep[r * kGroup + g];
          if (!options.keep_zero && unit(random) < 0.05) {
            int target = written_rows[g] - 24 - int(random() % 8);
            if (target > k) k = target;
          }
          top_->keep_row[r][g] = uint16_t(k);
        }
      }

      // tile requests over the rows still held
      for (int port = 0; port < kPorts; ++port) {
        top_->request_valid[port] = 0;
        if (aborted || unit(random) > 0.7) continue;
        int g = int(random() % kGroup);
        Producer& p = producers[g];
        int rows = written_rows[g];
        if (rows == 0 || p.width == 0) continue;
        int low_row = std::max(0, rows - depth(g));
        int tile_row = (low_row + int(random() % (rows - low_row))) / 4;
        int tiles = (p.width + 7) / 8;
        int tile_column = int(random() % tiles);
        if (kPorts == 2) {
          // pick a tile column whose low bit is the port
          int choices = (tiles - port + 1) / 2;
          if (choices <= 0) continue;
          tile_column = 2 * int(random() % choices) + port;
        }
        Expected e;
        e.due = cycle_ + kLatency;
        e.member = g;
        e.tile_row = tile_row;
        e.tile_column = tile_column;
        for (int r = 0; r < 4; ++r) {
          for (int c = 0; c < 8; ++c) {
            int row = 4 * tile_row + r;
            int column = 8 * tile_column + c;
            bool held = row < rows && row + depth(g) > p.started && column < p.width;
            e.checked[8 * r + c] = held;
            e.bytes[8 * r + c] = held ? pixel_value(frame_, g, row, column) : 0;
          }
        }
        top_->request_valid[port] = 1;
        top_->request[port] = (uint32_t(kScale + g) << 16) | (uint32_t(tile_row & 255) << 8) | uint32_t(tile_column);
        pending[port].push_back(e);
      }

      if (options.abort && !aborted && pixels >= options.abort_after) {
        top_->frame_abort = 1;
        aborted = true;
        for (int g = 0; g < kGroup; ++g) top_->pixel_valid[g] = 0;
      }

      tick();
      top_->frame_abort = 0;

      // responses arrive exactly two cycles after the request
      for (int port = 0; port < kPorts; ++port) {
        bool valid = top_->response_valid[port];
        bool due = !pending[port].empty() && pending[port].front().due == cycle_;
        if (valid != due) ++latency_errors;
        while (!pending[port].empty() && pending[port].front().due <= cycle_) {
          Expected e = pending[port].front();
          pending[port].pop_front();
          if (!valid || aborted) continue;
          if (kPorts == 2) region_tiles[e.tile_column & 1]++;
          for (int b = 0; b < 32; ++b) {
            if (!e.checked[b]) continue;
            uint8_t got = uint8_t(top_->response[port][b / 4] >> (8 * (b % 4)));
            ++compared;
            if (got != e.bytes[b]) {
              if (mismatches < 5)
                std::printf("  port %d member %d tile (%d, %d) byte %d: got %02x expected %02x\n", port, e.member,
                            e.tile_row, e.tile_column, b, got, e.bytes[b]);
              ++mismatches;
            }
          }
        }
      }

      // complete rows never run ahead of the writer
      for (int g = 0; g < kGroup; ++g) {
        int rows = top_->rows_written[g];
        // frame_abort clears the count with the rest of the frame
        if (!aborted && (rows < rows_model[g] || rows > producers[g].row)) ++rows_errors;
        // A single-scale strip counts a row a fixed time after its last pixel,
        // and a strip of several scales no sooner.
        if (!aborted && rows == rows_model[g] + 1) {
          uint64_t due = row_end_cycle[g][size_t(rows_model[g])] + kRowLatency;
          if (kGroup == 1 ? cycle_ != due : cycle_ < due) ++row_latency_errors;
        }
        rows_model[g] = rows;
      }

      if (options.keep_zero && !overrun_seen && top_->overrun) ++overrun_early;
      if (options.keep_zero && overrun_seen && cycle_ == overrun_due)
        check(top_->overrun, name + ": overrun raised with the first pixel of row " + std::to_string(depth(tested)) +
                                 " of scale " + std::to_string(kScale + tested));
    }

    if (options.abort) {
      bool done = false;
      for (int i = 0; i < 64 && !done; ++i) {
        done = top_->frame_done;
        tick();
      }
      check(done, name + ": frame_done within 64 cycles of frame_abort");
    } else {
      check(top_->frame_done, name + ": frame_done after the last row");
      for (int g = 0; g < kGroup; ++g)
        check(int(top_->rows_written[g]) == producers[g].height,
              name + ": rows_written of member " + std::to_string(g) + " is " +
                  std::to_string(int(top_->rows_written[g])) + ", expected " + std::to_string(producers[g].height));
    }
    check(mismatches == 0, name + ": " + std::to_string(mismatches) + " of " + std::to_string(compared) +
                               " tile bytes wrong");
    check(latency_errors == 0, name + ": " + std::to_string(latency_errors) + " responses off the fixed latency");
    check(rows_errors == 0, name + ": " + std::to_string(rows_errors) + " cycles with rows_written out of order");
    check(row_latency_errors == 0, name + ": " + std::to_string(row_latency_errors) +
                                       " rows counted off their delay after the last pixel");
    if (options.keep_zero) {
      check(overrun_early == 0, name + ": no overrun before row " + std::to_string(depth(tested)) + " of scale " +
                                    std::to_string(kScale + tested));
    } else if (!options.abort) {
      check(!top_->overrun, name + ": no overrun");
    }
    if (kPorts == 2 && !aborted && compared > 0)
      check(region_tiles[0] > 0 && region_tiles[1] > 0, name + ": tiles read from both parity regions");
    std::printf("%s: sizes", name.c_str());
    for (auto& p : producers) std::printf(" %dx%d", p.width, p.height);
    std::printf(", %ld pixels, %ld tile bytes compared", pixels, compared);
    if (kPorts == 2) std::printf(", %ld and %ld tiles on the even and odd regions", region_tiles[0], region_tiles[1]);
    std::printf(", %llu cycles%s\n", (unsigned long long)(cycle_ - first_cycle), aborted ? ", aborted" : "");
  }

  Vkb_strip_buffer* top() { return top_.get(); }

 private:
  std::unique_ptr<VerilatedContext> context_;
  std::unique_ptr<Vkb_strip_buffer> top_;
  uint64_t cycle_ = 0;
  uint32_t frame_ = 0;
};

}  // namespace

int main(int argc, char** argv) {
  bool full = argc > 1 && std::string(argv[1]) == "full";
  unsigned seed = argc > 2 ? unsigned(std::strtoul(argv[2], nullptr, 0)) : 1u;
  std::mt19937 random(seed + kScale);
  std::printf("tb_strip: strip %d, scales %d to %d, %d port%s, seed %u, %s run\n", kScale, kScale, kScale + kGroup - 1,
              kPorts, kPorts == 1 ? "" : "s", seed, full ? "full" : "short");
  Bench bench;

  int frames = full ? 40 : 5;
  for (int i = 0; i < frames; ++i) bench.run_frame(random, "frame " + std::to_string(i), FrameOptions{});

  // overrun of each scale alone, at its own depth
  for (int g = 0; g < kGroup; ++g) {
    FrameOptions overrun;
    overrun.keep_zero = true;
    overrun.only_member = g;
    std::string scale = std::to_string(kScale + g);
    bench.run_frame(random, "overrun of scale " + scale, overrun);
    bench.run_frame(random, "after overrun of scale " + scale, FrameOptions{});
  }

  FrameOptions abort;
  abort.abort = true;
  abort.abort_after = 3000;
  bench.run_frame(random, "abort", abort);
  bench.run_frame(random, "after abort", FrameOptions{});

  std::printf("%d passed, %d failed\n", passed, failed);
  return failed == 0 ? 0 : 1;
}
