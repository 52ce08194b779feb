// Test frame generator
#include <algorithm>
#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <string>
#include <vector>

#include "kb_model.h"

namespace {

// full-resolution target diameter for each scale
constexpr int kTargetDiameter[kb::kScales] = {20, 28, 40, 57, 80, 113, 160, 226, 320};
constexpr int kFlatLevel = 400;

struct Target {
  int x;
  int y;
  int scale;
};

enum class Kind { uniform, lower_third, row };

struct Scene {
  const char* name;
  int width;
  int height;
  Kind kind;
  uint64_t seed;
  bool full;
};

const Scene kScenes[] = {
    {"uniform_1280x720", 1280, 720, Kind::uniform, 11, true},
    {"lowthird_1280x720", 1280, 720, Kind::lower_third, 12, true},
    {"row12_1280x720", 1280, 720, Kind::row, 13, true},
    {"uniform_192x108", 192, 108, Kind::uniform, 21, false},
    {"lowthird_256x144", 256, 144, Kind::lower_third, 22, false},
    {"row_256x144", 256, 144, Kind::row, 23, false},
};

uint64_t mix(uint64_t value) {
  value += 0x9E3779B97F4A7C15ull;
  value = (value ^ (value >> 30)) * 0xBF58476D1CE4E5B9ull;
  value = (value ^ (value >> 27)) * 0x94D049BB133111EBull;
  return value ^ (value >> 31);
}

uint64_t hash(uint64_t seed, uint64_t a, uint64_t b, uint64_t c) {
  return mix(mix(mix(seed ^ a) ^ b) ^ c);
}

struct Random {
  uint64_t state;
  uint64_t next() { return mix(state++); }
  int below(int n) { return static_cast<int>(next() % static_cast<uint64_t>(n)); }
};

// Lattice value noise in 0 to 1023 with smoothstep blending, integer only
int value_noise(uint64_t seed, int octave, int x, int y, int cell) {
  const int ix = x / cell;
  const int iy = y / cell;
  auto lattice = [&](int i, int j) {
    return static_cast<int64_t>(hash(seed, octave, static_cast<uint64_t>(i), static_cast<uint64_t>(j)) & 1023);
  };
  auto smooth = [cell](int offset) {
    const int64_t t = (static_cast<int64_t>(offset) << 16) / cell;
    return (t * t * (3 * 65536 - 2 * t)) >> 32;
  };
  const int64_t sx = smooth(x % cell);
  const int64_t sy = smooth(y % cell);
  const int64_t top = lattice(ix, iy) * (65536 - sx) + lattice(ix + 1, iy) * sx;
  const int64_t bottom = lattice(ix, iy + 1) * (65536 - sx) + lattice(ix + 1, iy + 1) * sx;
  return static_cast<int>((top * (65536 - sy) + bottom * sy) >> 32);
}

int textured(uint64_t seed, int x, int y, int width, int height, int contrast) {
  int value = 420 + 160 * x / width - 120 * y / height;
  value += (value_noise(seed, 0, x, y, 96) - 512) * contrast / 1024;
  value += (value_noise(seed, 1, x, y, 24) - 512) * contrast * 2 / 3072;
  value += (value_noise(seed, 2, x, y, 6) - 512) * contrast / 3072;
  value += static_cast<int>(hash(seed, 3, static_cast<uint64_t>(x), static_cast<uint64_t>(y)) % 25) - 12;
  return std::min(std::max(value, 0), 1023);
}

// Disc inside a ring, 4 x 4 samples per pixel. A negative value keeps the background.
void draw_rings(kb::Frame& frame, const Target& target, int disc_value, int ring_value) {
  const int diameter = kTargetDiameter[target.scale];
  const int64_t outer = static_cast<int64_t>(diameter) * 4 / 2;
  const int64_t inner = outer * 11 / 20;
  const int reach = diameter / 2 + 2;
  for (int y = target.y - reach; y <= target.y + reach; ++y) {
    for (int x = target.x - reach; x <= target.x + reach; ++x) {
      if (x < 0 || y < 0 || x >= frame.width || y >= frame.height) continue;
      int disc = 0;
      int ring = 0;
      for (int sy = 0; sy < 4; ++sy) {
        for (int sx = 0; sx < 4; ++sx) {
          // sample offsets from the target centre in eighths of a pixel
          const int64_t dx = 8 * (x - target.x) + 2 * sx - 3;
          const int64_t dy = 8 * (y - target.y) + 2 * sy - 3;
          const int64_t distance = dx * dx + dy * dy;
          if (distance <= 4 * inner * inner) {
            ++disc;
          } else if (distance <= 4 * outer * outer) {
            ++ring;
          }
        }
      }
      uint16_t& sample = frame.samples[static_cast<size_t>(y) * frame.width + x];
      const int disc_sample = disc_value < 0 ? sample : disc_value;
      const int ring_sample = ring_value < 0 ? sample : ring_value;
      const int background = 16 - disc - ring;
      sample = static_cast<uint16_t>((disc * disc_sample + ring * ring_sample + background * sample) / 16);
    }
  }
}

bool clear_of(const std::vector<Target>& targets, const Target& candidate) {
  for (const Target& t : targets) {
    const int gap = (kTargetDiameter[t.scale] + kTargetDiameter[candidate.scale]) / 2 + 12;
    if (std::abs(t.x - candidate.x) < gap && std::abs(t.y - candidate.y) < gap) return false;
  }
  return true;
}

// place targets of the given scales at random inside a band of rows
void scatter(std::vector<Target>& targets, Random& random, const std::vector<int>& scales, int width,
             int top, int bottom) {
  for (int scale : scales) {
    const int margin = kTargetDiameter[scale] * 3 / 4 + 4;
    for (int attempt = 0; attempt < 2000; ++attempt) {
      const int span_x = width - 2 * margin;
      const int span_y = bottom - top - 2 * margin;
      if (span_x <= 0 || span_y <= 0) break;
      const Target candidate{margin + random.below(span_x), top + margin + random.below(span_y), scale};
      if (clear_of(targets, candidate)) {
        targets.push_back(candidate);
        break;
      }
    }
  }
}

void make_scene(const Scene& scene, const std::string& directory) {
  kb::Frame frame{scene.width, scene.height,
                  std::vector<uint16_t>(static_cast<size_t>(scene.width) * scene.height)};
  std::vector<Target> targets;
  Random random{scene.seed * 7919};
  const int horizon = scene.height * 2 / 3;

  // draw the background
  for (int y = 0; y < scene.height; ++y) {
    for (int x = 0; x < scene.width; ++x) {
      int value = 0;
      if (scene.kind == Kind::lower_third && y < horizon) {
        value = kFlatLevel;
      } else {
        value = textured(scene.seed, x, y, scene.width, scene.height,
                         scene.kind == Kind::lower_third ? 380 : 300);
      }
      frame.samples[static_cast<size_t>(y) * scene.width + x] = static_cast<uint16_t>(value);
    }
  }

  // place and draw the targets
  if (scene.kind == Kind::row) {
    const int count = scene.full ? 12 : 6;
    const int pitch = scene.full ? 105 : 40;
    const int first = (scene.width - (count - 1) * pitch) / 2;
    for (int i = 0; i < count; ++i) targets.push_back({first + i * pitch, scene.height / 2, 0});
  } else if (scene.kind == Kind::uniform) {
    const std::vector<int> scales =
        scene.full ? std::vector<int>{6, 5, 4, 4, 3, 3, 2, 2, 2, 1, 1, 1, 0, 0, 0, 0}
                   : std::vector<int>{2, 1, 0, 0};
    scatter(targets, random, scales, scene.width, 0, scene.height);
  } else {
    const std::vector<int> scales =
        scene.full ? std::vector<int>{3, 3, 2, 2, 2, 1, 1, 1, 1, 0, 0, 0, 0, 0}
                   : std::vector<int>{0, 0, 0, 0};
    scatter(targets, random, scales, scene.width, horizon, scene.height);
  }
  for (const Target& target : targets) draw_rings(frame, target, 900, 110);

  // Decoys share parts of the target and make the textured band costly:
  // a disc alone, a ring alone and an inverted target.
  size_t decoy_count = 0;
  if (scene.kind == Kind::lower_third) {
    std::vector<Target> decoys = targets;
    std::vector<int> scales(scene.full ? 24 : 3);
    for (size_t i = 0; i < scales.size(); ++i) scales[i] = static_cast<int>(i % 3);
    scatter(decoys, random, scales, scene.width, horizon, scene.height);
    decoy_count = decoys.size() - targets.size();
    for (size_t i = targets.size(); i < decoys.size(); ++i) {
      const int kind = static_cast<int>(i % 3 + i / 3) % 3;
      if (kind == 0) draw_rings(frame, decoys[i], 900, -1);
      if (kind == 1) draw_rings(frame, decoys[i], -1, 110);
      if (kind == 2) draw_rings(frame, decoys[i], 110, 900);
    }
  }

  // write frame and target list
  const std::string base = directory + "/" + scene.name;
  kb::write_pgm(base + ".pgm", frame, "generated by tools/gen_frames.cpp");
  std::ofstream list(base + ".targets");
  list << "# generated by tools/gen_frames.cpp\n";
  list << "# target centre_x centre_y diameter scale\n";
  for (const Target& target : targets)
    list << "target " << target.x << " " << target.y << " " << kTargetDiameter[target.scale] << " "
         << target.scale << "\n";
  if (!list) throw kb::FormatError(base + ".targets: cannot write");
  std::printf("gen_frames: %s: %dx%d, %zu targets, %zu decoys\n", base.c_str(), scene.width, scene.height,
              targets.size(), decoy_count);
}

}  // namespace

int main(int argc, char** argv) {
  std::string directory;
  bool full = false;
  bool small = false;
  for (int i = 1; i < argc; ++i) {
    const std::string option = argv[i];
    if (option == "--out" && i + 1 < argc) {
      directory = argv[++i];
    } else if (option == "--full") {
      full = true;
    } else if (option == "--small") {
      small = true;
    } else {
      directory.clear();
      break;
    }
  }
  if (directory.empty() || (!full && !small)) {
    std::fprintf(stderr, "usage: gen_frames --out DIRECTORY [--full] [--small]\n");
    return 2;
  }
  try {
    for (const Scene& scene : kScenes)
      if ((scene.full && full) || (!scene.full && small)) make_scene(scene, directory);
  } catch (const std::exception& error) {
    std::fprintf(stderr, "gen_frames: %s\n", error.what());
    return 1;
  }
  return 0;
}
