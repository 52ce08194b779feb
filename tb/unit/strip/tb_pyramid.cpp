// Scaler chain into strip buffers, integration testbench
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <memory>
#include <random>
#include <string>
#include <vector>

#include "Vkb_pyramid.h"
#include "pyramid_reference.h"
#include "verilated.h"

namespace {

constexpr int kScales = 9;
constexpr int kPorts = 7;
constexpr int kLineCycles = 1667;
constexpr int kLatency = 2;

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

void set_bits(uint32_t* words, int lsb, int width, uint32_t value) {
  for (int b = 0; b < width; ++b) {
    int bit = lsb + b;
    uint32_t mask = 1u << (bit % 32);
    if ((value >> b) & 1) words[bit / 32] |= mask;
    else words[bit / 32] &= ~mask;
  }
}

int depth(int scale) { return scale <= 1 ? 64 : 32; }

// Ports 0 and 1 read scale 0, ports 2 and 3 scales 1 and 2, ports 4 and 5
// scales 3 and 4, each pair by tile column parity, and port 6 scales 5 to 8
int port_first_scale(int port) { return port <= 1 ? 0 : port <= 3 ? 1 : port <= 5 ? 3 : 5; }
int port_scales(int port) { return port <= 1 ? 1 : port <= 5 ? 2 : 4; }
int port_parity(int port) { return port <= 5 ? port & 1 : -1; }

struct Pending {
  uint64_t due;
  int scale;
  int tile_row;
  int tile_column;
  uint8_t bytes[32];
  bool checked[32];
};

class Bench {
 public:
  Bench() : context_(new VerilatedContext), top_(new Vkb_pyramid(context_.get())) {
    top_->clk = 0;
    top_->rst = 1;
    top_->frame_start = 0;
    top_->frame_abort = 0;
    top_->in_valid = 0;
    for (int k = 0; k < kScales; ++k) top_->keep_row[k] = 0;
    for (int p = 0; p < kPorts; ++p) top_->request_valid[p] = 0;
    for (int i = 0; i < 8; ++i) tick();
    top_->rst = 0;
    tick();
  }

  void tick() {
    top_->clk = 0;
    top_->eval();
    top_->clk = 1;
    top_->eval();
    ++cycle_;
  }

  void run_frame(int width, int height, bool sensor, std::mt19937& random) {
    std::uniform_real_distribution<double> unit(0.0, 1.0);

    // reference pyramid
    std::vector<Image> pyramid(kScales);
    pyramid[0].width = width;
    pyramid[0].height = height;
    pyramid[0].pixels.resize(size_t(width) * height);
    for (auto& value : pyramid[0].pixels) value = uint8_t(random());
    for (int k = 1; k < kScales; ++k) pyramid[k] = scale_down(pyramid[k - 1]);

    uint32_t* words = top_->frame_config.data();
    std::memset(words, 0, sizeof(uint32_t) * 7);
    for (int k = 0; k < kScales; ++k) {
      set_bits(words, 122 + 11 * k, 11, uint32_t(pyramid[k].width));
      set_bits(words, 32 + 10 * k, 10, uint32_t(pyramid[k].height));
    }
    top_->frame_start = 1;
    tick();
    top_->frame_start = 0;

    std::vector<Pending> pending[kPorts];
    long compared = 0, mismatches = 0, latency_errors = 0;
    uint64_t start = cycle_;
    int x = 0, y = 0;
    uint64_t row_start = cycle_;
    bool input_done = false;
    uint64_t done_cycle = 0;

    for (long step = 0; step < 4000000; ++step) {
      // luma stream with sensor or dense timing
      top_->in_valid = 0;
      if (!input_done) {
        bool blank = sensor ? (x == 0 && cycle_ - row_start < uint64_t(kLineCycles) && y > 0) : unit(random) < 0.2;
        if (!blank) {
          if (x == 0) row_start = cycle_;
          top_->in_valid = 1;
          top_->in_pixel = (uint32_t(pyramid[0].at(x, y)) << 4) | ((x == 0) << 3) | ((x == width - 1) << 2) |
                           ((y == 0) << 1) | uint32_t(y == height - 1);
          if (++x == width) {
            x = 0;
            if (++y == height) input_done = true;
          }
        }
      }

      // a reader that follows the writer closely
      int written[kScales];
      for (int k = 0; k < kScales; ++k) {
        written[k] = top_->rows_written[k];
        top_->keep_row[k] = uint16_t(std::max(0, written[k] - 24 - int(random() % 4)));
      }

      // random tiles of held rows on every port
      for (int port = 0; port < kPorts; ++port) {
        top_->request_valid[port] = 0;
        if (unit(random) > 0.5) continue;
        int scale = port_first_scale(port) + int(random() % port_scales(port));
        const Image& image = pyramid[scale];
        int low = std::max(0, written[scale] - depth(scale) + 4);
        if (written[scale] <= low || image.width == 0) continue;
        int tile_row = (low + int(random() % (written[scale] - low))) / 4;
        int tiles = (image.width + 7) / 8;
        int parity = port_parity(port);
        int choices = parity < 0 ? tiles : (tiles - parity + 1) / 2;
        if (choices <= 0) continue;
        Pending e;
        e.due = cycle_ + kLatency;
        e.scale = scale;
        e.tile_row = tile_row;
        e.tile_column = parity < 0 ? int(random() % choices) : 2 * int(random() % choices) + parity;
        for (int r = 0; r < 4; ++r) {
          for (int c = 0; c < 8; ++c) {
            int row = 4 * tile_row + r;
            int column = 8 * e.tile_column + c;
            bool held = row >= low && row < written[scale] && column < image.width;
            e.checked[8 * r + c] = held;
            e.bytes[8 * r + c] = held ? image.at(column, row) : 0;
          }
        }
        top_->request_valid[port] = 1;
        top_->request[port] = (uint32_t(scale) << 16) | (uint32_t(tile_row & 255) << 8) | uint32_t(e.tile_column);
        pending[port].push_back(e);
      }

      tick();

      for (int port = 0; port < kPorts; ++port) {
        bool valid = top_->response_valid[port];
        bool due = !pending[port].empty() && pending[port].front().due == cycle_;
        if (valid != due) ++latency_errors;
        if (!due) continue;
        Pending e = pending[port].front();
        pending[port].erase(pending[port].begin());
        for (int b = 0; b < 32; ++b) {
          if (!e.checked[b]) continue;
          uint8_t got = uint8_t(top_->response[port][b / 4] >> (8 * (b % 4)));
          ++compared;
          if (got != e.bytes[b]) {
            if (mismatches < 5)
              std::printf("  port %d scale %d tile (%d, %d) byte %d: got %02x expected %02x\n", port, e.scale,
                          e.tile_row, e.tile_column, b, got, e.bytes[b]);
            ++mismatches;
          }
        }
      }

      if (input_done && top_->frame_done) {
        done_cycle = cycle_;
        break;
      }
    }

    for (int port = 0; port < kPorts; ++port) top_->request_valid[port] = 0;
    for (int i = 0; i < 4; ++i) tick();

    std::string name = std::to_string(width) + "x" + std::to_string(height);
    check(done_cycle != 0, name + ": frame_done after the last input");
    for (int k = 0; k < kScales; ++k)
      check(int(top_->rows_written[k]) == pyramid[k].height,
            name + ": scale " + std::to_string(k) + " rows_written " + std::to_string(int(top_->rows_written[k])) +
                " of " + std::to_string(pyramid[k].height));
    check(top_->overrun == 0, name + ": no overrun, flags " + std::to_string(int(top_->overrun)));
    check(mismatches == 0, name + ": " + std::to_string(mismatches) + " of " + std::to_string(compared) +
                               " tile bytes wrong");
    check(latency_errors == 0, name + ": " + std::to_string(latency_errors) + " responses off the fixed latency");
    std::printf("%s %s timing: %ld tile bytes compared, frame done after %llu cycles\n", name.c_str(),
                sensor ? "sensor" : "dense", compared, (unsigned long long)(done_cycle - start));
  }

 private:
  std::unique_ptr<VerilatedContext> context_;
  std::unique_ptr<Vkb_pyramid> top_;
  uint64_t cycle_ = 0;
};

}  // namespace

int main(int argc, char** argv) {
  bool full = argc > 1 && std::string(argv[1]) == "full";
  unsigned seed = argc > 2 ? unsigned(std::strtoul(argv[2], nullptr, 0)) : 1u;
  std::mt19937 random(seed);
  std::printf("tb_pyramid: seed %u, %s run\n", seed, full ? "full" : "short");
  Bench bench;
  bench.run_frame(1280, 720, true, random);
  bench.run_frame(48, 48, false, random);
  bench.run_frame(300, 200, false, random);
  int frames = full ? 10 : 2;
  for (int i = 0; i < frames; ++i) {
    int width = 48 + int(random() % 1233);
    int height = 48 + int(random() % 673);
    bench.run_frame(width, height, (i & 1) != 0, random);
  }
  std::printf("%d passed, %d failed\n", passed, failed);
  return failed == 0 ? 0 : 1;
}
