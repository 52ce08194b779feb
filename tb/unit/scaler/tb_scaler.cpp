// Scaler chain unit testbench
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <memory>
#include <random>
#include <string>
#include <vector>

#include "Vkb_scaler_chain.h"
#include "pyramid_reference.h"
#include "verilated.h"

namespace {

constexpr int kScales = 9;
constexpr int kLineCycles = 1667;
constexpr int kPixelLatency = 14;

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

// frame_config_t layout, least significant field last
void set_bits(uint32_t* words, int lsb, int width, uint32_t value) {
  for (int b = 0; b < width; ++b) {
    int bit = lsb + b;
    uint32_t mask = 1u << (bit % 32);
    if ((value >> b) & 1) words[bit / 32] |= mask;
    else words[bit / 32] &= ~mask;
  }
}

struct Output {
  uint8_t luma;
  bool first_column, last_column, first_row, last_row;
  uint64_t cycle;
};

enum class Timing { kSensor, kDense };

struct FrameResult {
  uint64_t last_input_cycle = 0;
  uint64_t last_output_cycle = 0;
  uint64_t done_cycle = 0;
};

class Bench {
 public:
  Bench() : context_(new VerilatedContext), top_(new Vkb_scaler_chain(context_.get())) {
    top_->clk = 0;
    top_->rst = 1;
    top_->frame_start = 0;
    top_->frame_abort = 0;
    top_->in_valid = 0;
    top_->in_pixel = 0;
    for (int i = 0; i < 10; ++i) tick();
    top_->rst = 0;
    tick();
  }

  void tick() {
    top_->clk = 0;
    top_->eval();
    top_->clk = 1;
    top_->eval();
    ++cycle_;
    for (int k = 1; k < kScales; ++k) {
      if (top_->out_valid[k]) {
        uint32_t p = top_->out_pixel[k];
        outputs_[k].push_back({uint8_t(p >> 4), bool(p & 8), bool(p & 4), bool(p & 2), bool(p & 1), cycle_});
      }
    }
  }

  bool all_done() const {
    for (int k = 1; k < kScales; ++k)
      if (!top_->frame_done[k]) return false;
    return true;
  }

  void configure(int width, int height) {
    uint32_t* words = top_->frame_config.data();
    std::memset(words, 0, sizeof(uint32_t) * 7);
    int w = width;
    int h = height;
    for (int k = 0; k < kScales; ++k) {
      set_bits(words, 122 + 11 * k, 11, uint32_t(w));
      set_bits(words, 32 + 10 * k, 10, uint32_t(h));
      w = shrink(w);
      h = shrink(h);
    }
    set_bits(words, 23, 9, 8);
    set_bits(words, 1, 12, 256);
    set_bits(words, 0, 1, 1);
  }

  void idle(int cycles) {
    top_->in_valid = 0;
    for (int i = 0; i < cycles; ++i) tick();
  }

  void start_frame(int width, int height) {
    configure(width, height);
    for (auto& list : outputs_) list.clear();
    top_->in_valid = 0;
    top_->frame_start = 1;
    tick();
    top_->frame_start = 0;
  }

  void drive(uint8_t luma, bool first_column, bool last_column, bool first_row, bool last_row) {
    top_->in_valid = 1;
    top_->in_pixel = (uint32_t(luma) << 4) | (first_column << 3) | (last_column << 2) |
                     (first_row << 1) | uint32_t(last_row);
    // stamp the input like an output of the cycle before the edge that takes it
    outputs_[0].push_back({luma, first_column, last_column, first_row, last_row, cycle_});
    tick();
    top_->in_valid = 0;
  }

  // stream one frame; stop early and abort after abort_after pixels when given
  FrameResult stream(const Image& image, Timing timing, std::mt19937& random, long abort_after = -1) {
    FrameResult result;
    long count = 0;
    std::uniform_real_distribution<double> unit(0.0, 1.0);
    for (int y = 0; y < image.height; ++y) {
      uint64_t row_start = cycle_;
      for (int x = 0; x < image.width; ++x) {
        if (timing == Timing::kSensor && x > 0 && x % 99 == 0) idle(1);
        if (timing == Timing::kDense) {
          while (unit(random) < 0.3) idle(1);
        }
        if (abort_after >= 0 && count == abort_after) {
          top_->frame_abort = 1;
          tick();
          top_->frame_abort = 0;
          result.last_input_cycle = cycle_;
          return result;
        }
        drive(image.at(x, y), x == 0, x == image.width - 1, y == 0, y == image.height - 1);
        ++count;
      }
      result.last_input_cycle = cycle_;
      if (y == image.height - 1) break;
      if (timing == Timing::kSensor) {
        while (cycle_ - row_start < uint64_t(kLineCycles)) idle(1);
      } else {
        idle(int(random() % 3));
      }
    }
    return result;
  }

  // wait for every scaler to finish, then a margin for late outputs
  bool finish(FrameResult& result, int limit) {
    for (int i = 0; i < limit; ++i) {
      if (all_done()) {
        result.done_cycle = cycle_;
        idle(300);
        return true;
      }
      idle(1);
    }
    return false;
  }

  std::vector<Output>& outputs(int scale) { return outputs_[scale]; }
  uint64_t cycle() const { return cycle_; }
  Vkb_scaler_chain* top() { return top_.get(); }

 private:
  std::unique_ptr<VerilatedContext> context_;
  std::unique_ptr<Vkb_scaler_chain> top_;
  uint64_t cycle_ = 0;
  std::vector<Output> outputs_[kScales];
};

Image random_image(int width, int height, std::mt19937& random) {
  Image image;
  image.width = width;
  image.height = height;
  image.pixels.resize(size_t(width) * height);
  int style = int(random() % 3);
  for (int y = 0; y < height; ++y) {
    for (int x = 0; x < width; ++x) {
      uint8_t value;
      if (style == 0) value = uint8_t(random());
      else if (style == 1) value = ((x / 3 + y / 5) & 1) ? 255 : 0;
      else value = uint8_t((x * 7 + y * 3 + int(random() % 16)) & 0xff);
      image.pixels[size_t(y) * width + x] = value;
    }
  }
  return image;
}

// Every output whose rows need no clamping at the bottom appears a fixed
// time after the input sample that completes it, or two or three cycles
// later when it lies past the row end.
int latency_errors(const std::vector<Output>& in, int in_width, int in_height, const std::vector<Output>& out,
                   int out_width, int out_height) {
  if (in.size() != size_t(in_width) * in_height || out.size() != size_t(out_width) * out_height) return -1;
  int errors = 0;
  for (int j = 0; j < out_height; ++j) {
    int last_row = int((13573 + int64_t(92682) * j) >> 16) + 3;
    if (last_row > in_height - 1) continue;
    int flushed = 0;
    for (int i = 0; i < out_width; ++i) {
      int last_column = int((13573 + int64_t(92682) * i) >> 16) + 3;
      uint64_t expected;
      if (last_column <= in_width - 1) {
        expected = in[size_t(last_row) * in_width + last_column].cycle + kPixelLatency;
      } else {
        expected = in[size_t(last_row) * in_width + in_width - 1].cycle + kPixelLatency + 2 + flushed++;
      }
      if (out[size_t(j) * out_width + i].cycle != expected) ++errors;
    }
  }
  return errors;
}

// compare every scale of a frame with the reference pyramid
void compare_frame(Bench& bench, const Image& image, const std::string& name, const FrameResult& result) {
  Image expected = image;
  for (int k = 1; k < kScales; ++k) {
    Image above = expected;
    expected = scale_down(expected);
    auto& got = bench.outputs(k);
    if (above.width > 0 && above.height > 0 && expected.width > 0 && expected.height > 0) {
      int errors = latency_errors(bench.outputs(k - 1), above.width, above.height, got, expected.width,
                                  expected.height);
      check(errors == 0, name + " scale " + std::to_string(k) + ": " + std::to_string(errors) +
                             " outputs off the fixed latency");
    }
    size_t count = size_t(expected.width) * expected.height;
    int mismatches = 0;
    int first_bad = -1;
    for (size_t i = 0; i < std::min(count, got.size()); ++i) {
      int x = int(i % expected.width);
      int y = int(i / expected.width);
      const Output& o = got[i];
      bool ok = o.luma == expected.pixels[i] && o.first_column == (x == 0) &&
                o.last_column == (x == expected.width - 1) && o.first_row == (y == 0) &&
                o.last_row == (y == expected.height - 1);
      if (!ok) {
        if (first_bad < 0) first_bad = int(i);
        ++mismatches;
      }
    }
    char text[256];
    std::snprintf(text, sizeof text, "%s scale %d (%dx%d): %zu of %zu pixels, %d mismatches, first at %d", name.c_str(), k,
                  expected.width, expected.height, got.size(), count, mismatches, first_bad);
    check(got.size() == count && mismatches == 0, text);
    if (!got.empty()) {
      std::snprintf(text, sizeof text, "%s scale %d: output after frame_done", name.c_str(), k);
      check(got.back().cycle <= result.done_cycle, text);
    }
  }
}

void run_frame(Bench& bench, int width, int height, Timing timing, std::mt19937& random, const std::string& name,
               bool report_flush = false) {
  Image image = random_image(width, height, random);
  bench.start_frame(width, height);
  FrameResult result = bench.stream(image, timing, random);
  bool finished = bench.finish(result, 200000);
  check(finished, name + ": frame_done within 200000 cycles");
  uint64_t last = 0;
  for (int k = 1; k < kScales; ++k)
    if (!bench.outputs(k).empty()) last = std::max(last, bench.outputs(k).back().cycle);
  result.last_output_cycle = last;
  compare_frame(bench, image, name, result);
  std::printf("%s: %dx%d %s, flush %llu cycles to the last output, %llu to frame_done\n", name.c_str(), width,
              height, timing == Timing::kSensor ? "sensor timing" : "dense timing",
              (unsigned long long)(last - result.last_input_cycle),
              (unsigned long long)(result.done_cycle - result.last_input_cycle));
  if (report_flush) {
    for (int k = 1; k < kScales; ++k) {
      auto& got = bench.outputs(k);
      if (!got.empty())
        std::printf("  scale %d last output %llu cycles after the last input pixel\n", k,
                    (unsigned long long)(got.back().cycle - result.last_input_cycle));
    }
  }
}

void run_abort(Bench& bench, std::mt19937& random, const std::string& name) {
  int width = 160 + int(random() % 200);
  int height = 60 + int(random() % 100);
  Image image = random_image(width, height, random);
  bench.start_frame(width, height);
  long abort_after = long(random() % (long(width) * height));
  FrameResult result = bench.stream(image, Timing::kDense, random, abort_after);
  uint64_t abort_cycle = result.last_input_cycle;
  bool done = false;
  uint64_t done_cycle = 0;
  for (int i = 0; i < 64 && !done; ++i) {
    if (bench.all_done()) {
      done = true;
      done_cycle = bench.cycle();
    }
    bench.idle(1);
  }
  bench.idle(400);
  int late = 0;
  for (int k = 1; k < kScales; ++k)
    for (auto& o : bench.outputs(k))
      if (o.cycle > abort_cycle) ++late;
  check(done, name + ": frame_done within 64 cycles of frame_abort");
  check(late == 0, name + ": no output after frame_abort (" + std::to_string(late) + " seen)");
  std::printf("%s: abort after %ld pixels, done %llu cycles later, %d late outputs\n", name.c_str(), abort_after,
              (unsigned long long)(done_cycle - abort_cycle), late);
}

void run_reset(Bench& bench, std::mt19937& random, const std::string& name) {
  int width = 200;
  int height = 100;
  Image image = random_image(width, height, random);
  bench.start_frame(width, height);
  bench.stream(image, Timing::kDense, random, width * 40 + 17);
  bench.top()->rst = 1;
  bench.idle(3);
  bench.top()->rst = 0;
  for (int k = 1; k < kScales; ++k) bench.outputs(k).clear();
  bench.idle(200);
  int seen = 0;
  for (int k = 1; k < kScales; ++k) seen += int(bench.outputs(k).size());
  check(seen == 0, name + ": no output after reset");
  std::printf("%s: reset in mid-frame, %d outputs afterwards\n", name.c_str(), seen);
}

}  // namespace

int main(int argc, char** argv) {
  bool full = argc > 1 && std::string(argv[1]) == "full";
  unsigned seed = argc > 2 ? unsigned(std::strtoul(argv[2], nullptr, 0)) : 1u;
  std::mt19937 random(seed);
  Bench bench;
  std::printf("tb_scaler: seed %u, %s run\n", seed, full ? "full" : "short");

  run_frame(bench, 1280, 720, Timing::kSensor, random, "full size", true);

  const int corners[][2] = {{48, 48}, {49, 50}, {64, 48}, {48, 720}, {1280, 48}, {100, 77}, {320, 180}, {333, 201}};
  int index = 0;
  for (auto& size : corners) {
    run_frame(bench, size[0], size[1], Timing::kDense, random, "corner " + std::to_string(index++));
  }

  int frames = full ? 60 : 8;
  for (int i = 0; i < frames; ++i) {
    int width = 48 + int(random() % (full ? 1233 : 353));
    int height = 48 + int(random() % (full ? 673 : 153));
    run_frame(bench, width, height, (i & 1) ? Timing::kSensor : Timing::kDense, random, "random " + std::to_string(i));
  }

  for (int i = 0; i < 3; ++i) {
    run_abort(bench, random, "abort " + std::to_string(i));
    run_frame(bench, 120, 90, Timing::kDense, random, "after abort " + std::to_string(i));
  }

  // a new frame that starts right after the last pixel cuts the flush
  {
    Image image = random_image(300, 120, random);
    bench.start_frame(300, 120);
    bench.stream(image, Timing::kDense, random);
    run_frame(bench, 150, 100, Timing::kDense, random, "start during flush");
  }

  run_reset(bench, random, "reset");
  run_frame(bench, 256, 144, Timing::kSensor, random, "after reset");

  std::printf("%d passed, %d failed\n", passed, failed);
  return failed == 0 ? 0 : 1;
}
