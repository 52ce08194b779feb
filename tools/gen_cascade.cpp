// Synthetic cascade generator
#include <algorithm>
#include <array>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <set>
#include <sstream>
#include <string>
#include <tuple>
#include <vector>

#include "kb_internal.h"
#include "kb_model.h"

namespace {

constexpr int32_t kPassAll = -131072;
constexpr int kCandidates = 16;
constexpr int kRounds = 16;
constexpr size_t kSample = 8000;
constexpr size_t kOtherBackground = 200000;
constexpr int64_t kResponseScale = 120;
constexpr int64_t kScaleStep[kb::kScales] = {65536,  92682,  131072, 185364, 262144,
                                             370728, 524288, 741455, 1048576};

struct Window {
  uint8_t scale;
  uint16_t x;
  uint16_t y;
  int32_t score;
  bool centre;
};

struct Scene {
  std::string name;
  std::array<kb::CellSums, kb::kScales> sums;
  std::array<kb::ScaleSize, kb::kScales> sizes;
  std::vector<Window> positives;
  std::vector<Window> alive;
};

struct Options {
  std::string out;
  int stages = 0;
  uint64_t seed = 1;
  double average = 0.0;
  double stage1_pass = 0.0;
  double late_mean = 0.0;
  std::string reference;
  std::vector<std::string> negatives;
  std::vector<std::string> positives;
};

uint64_t mix(uint64_t value) {
  value += 0x9E3779B97F4A7C15ull;
  value = (value ^ (value >> 30)) * 0xBF58476D1CE4E5B9ull;
  value = (value ^ (value >> 27)) * 0x94D049BB133111EBull;
  return value ^ (value >> 31);
}

struct Random {
  uint64_t state;
  int below(int n) { return static_cast<int>(mix(state++) % static_cast<uint64_t>(n)); }
};

int64_t round_div(int64_t numerator, int64_t denominator) {
  return numerator >= 0 ? (2 * numerator + denominator) / (2 * denominator)
                        : -((-2 * numerator + denominator) / (2 * denominator));
}

bool has_windows(const kb::ScaleSize& size) { return size.width >= kb::kWindow && size.height >= kb::kWindow; }

std::vector<size_t> every(size_t count, size_t limit) {
  std::vector<size_t> picks;
  const size_t stride = count > limit ? (count + limit - 1) / limit : 1;
  for (size_t i = 0; i < count; i += stride) picks.push_back(i);
  return picks;
}

// Windows around each listed target at the scale it was drawn for
std::vector<Window> target_windows(const std::string& frame_path, const std::array<kb::ScaleSize, kb::kScales>& sizes) {
  const std::string path = frame_path.substr(0, frame_path.size() - 4) + ".targets";
  std::ifstream in(path);
  if (!in) throw kb::FormatError(path + ": cannot open");
  std::vector<Window> windows;
  std::string line;
  int line_number = 0;
  while (std::getline(in, line)) {
    ++line_number;
    if (line.empty() || line[0] == '#') continue;
    std::istringstream fields(line);
    std::string word;
    int64_t x = 0, y = 0, diameter = 0, scale = -1;
    if (!(fields >> word >> x >> y >> diameter >> scale) || word != "target" || scale < 0 ||
        scale >= kb::kScales)
      throw kb::FormatError(path + ":" + std::to_string(line_number) + ": bad target line");

    // window origin = centre at this scale - 11.5, rounded, in 1/65536 pixel
    const int64_t step = kScaleStep[scale];
    const int64_t centre_x = ((2 * x + 1) << 31) / step - 32768;
    const int64_t centre_y = ((2 * y + 1) << 31) / step - 32768;
    const int origin_x = static_cast<int>((centre_x - 11 * 65536) >> 16);
    const int origin_y = static_cast<int>((centre_y - 11 * 65536) >> 16);
    const int offsets[5][2] = {{0, 0}, {-1, 0}, {1, 0}, {0, -1}, {0, 1}};
    for (const auto& offset : offsets) {
      const int wx = origin_x + offset[0];
      const int wy = origin_y + offset[1];
      if (wx < 0 || wy < 0 || wx + kb::kWindow > sizes[scale].width || wy + kb::kWindow > sizes[scale].height)
        continue;
      windows.push_back({static_cast<uint8_t>(scale), static_cast<uint16_t>(wx), static_cast<uint16_t>(wy), 0,
                         offset[0] == 0 && offset[1] == 0});
    }
  }
  return windows;
}

Scene load_scene(const std::string& path, bool negative, size_t limit) {
  const std::vector<kb::Frame> frames = kb::read_pgm(path);
  const kb::Frame& frame = frames.front();
  Scene scene;
  scene.name = path;
  const kb::Image scale0 = kb::luma_image(frame.samples, frame.width, frame.height, 0, 256);
  const auto pyramid = kb::build_pyramid(scale0);
  scene.sizes = kb::scale_sizes(frame.width, frame.height);
  for (int k = 0; k < kb::kScales; ++k)
    if (has_windows(scene.sizes[k])) scene.sums[k] = kb::cell_sums(pyramid[k]);
  scene.positives = target_windows(path, scene.sizes);

  if (negative) {
    std::set<std::tuple<int, int, int>> excluded;
    for (const Window& w : scene.positives) excluded.insert({w.scale, w.x, w.y});
    for (int k = 0; k < kb::kScales; ++k) {
      if (!has_windows(scene.sizes[k])) continue;
      for (int y = 0; y + kb::kWindow <= scene.sizes[k].height; ++y)
        for (int x = 0; x + kb::kWindow <= scene.sizes[k].width; ++x)
          if (!excluded.count({k, x, y}))
            scene.alive.push_back({static_cast<uint8_t>(k), static_cast<uint16_t>(x), static_cast<uint16_t>(y), 0, false});
    }
    std::vector<Window> kept;
    for (size_t i : every(scene.alive.size(), limit)) kept.push_back(scene.alive[i]);
    scene.alive.swap(kept);
  }
  std::printf("gen_cascade: %s: %zu target windows, %zu background windows\n", path.c_str(),
              scene.positives.size(), scene.alive.size());
  return scene;
}

int code_of(const Scene& scene, const Window& w, const kb::Stage& stage) {
  return kb::lbp_code(scene.sums[w.scale], w.x, w.y, stage);
}

// Response from smoothed target and background code frequencies
void fill_responses(kb::Stage& stage, const std::array<int64_t, 256>& target,
                    const std::array<int64_t, 256>& background) {
  int64_t target_total = 0, background_total = 0;
  for (int l = 0; l < 256; ++l) {
    target_total += target[l];
    background_total += background[l];
  }
  for (int l = 0; l < 256; ++l) {
    const int64_t p = (2 * target[l] + 1) * (2 * background_total + 256);
    const int64_t n = (2 * background[l] + 1) * (2 * target_total + 256);
    stage.responses[l] = static_cast<int16_t>(round_div(kResponseScale * (p - n), p + n));
  }
}

// Smallest threshold that rejects at least a share of the scores, as far as ties allow
int32_t quantile_threshold(std::vector<int32_t> scores, double reject) {
  if (reject <= 0.0) return kPassAll;
  if (scores.empty()) return 131071;
  const size_t index = static_cast<size_t>(reject * static_cast<double>(scores.size()));
  if (index >= scores.size()) return *std::max_element(scores.begin(), scores.end()) + 1;
  std::nth_element(scores.begin(), scores.begin() + static_cast<std::ptrdiff_t>(index), scores.end());
  return scores[index];
}

// Constant rejection over the remaining stages that spends the budget
double plan_rejection(double alive, double budget, int remaining) {
  if (budget >= alive * remaining) return 0.0;
  if (budget <= alive) return 1.0;
  double low = 0.0, high = 1.0;
  for (int iteration = 0; iteration < 60; ++iteration) {
    const double r = 0.5 * (low + high);
    double sum = 0.0, term = 1.0;
    for (int j = 0; j < remaining; ++j) {
      sum += term;
      term *= 1.0 - r;
    }
    if (alive * sum > budget) {
      low = r;
    } else {
      high = r;
    }
  }
  return 0.5 * (low + high);
}

kb::Stage random_feature(Random& random) {
  kb::Stage stage;
  stage.w = 1 + random.below(2);
  stage.h = 1 + random.below(2);
  stage.x = random.below(kb::kWindow - 3 * stage.w + 1);
  stage.y = random.below(kb::kWindow - 3 * stage.h + 1);
  return stage;
}

struct Trial {
  int32_t threshold;
  int32_t quantile;
  int32_t lowest_target;
  double rejected;
};

// Build the table from the given windows and judge the threshold on the reference sample
Trial try_feature(kb::Stage& stage, const std::vector<Scene>& scenes, const std::vector<std::vector<size_t>>& picks,
                  double reject, bool centre_only, bool flat_reject) {
  std::array<int64_t, 256> target{}, background{};
  for (const Scene& scene : scenes)
    for (const Window& w : scene.positives) ++target[code_of(scene, w, stage)];
  for (size_t s = 0; s < scenes.size(); ++s)
    for (size_t i : picks[s]) ++background[code_of(scenes[s], scenes[s].alive[i], stage)];
  fill_responses(stage, target, background);
  if (flat_reject) stage.responses[0] = -256;

  int32_t lowest_target = 1 << 30;
  for (const Scene& scene : scenes)
    for (const Window& w : scene.positives)
      if (w.centre || !centre_only)
        lowest_target = std::min(lowest_target, w.score + stage.responses[code_of(scene, w, stage)]);

  std::vector<int32_t> scores;
  scores.reserve(picks[0].size());
  for (size_t i : picks[0]) {
    const Window& w = scenes[0].alive[i];
    scores.push_back(w.score + stage.responses[code_of(scenes[0], w, stage)]);
  }
  const int32_t quantile = quantile_threshold(scores, reject);
  const int32_t threshold = std::min(quantile, lowest_target);
  size_t below = 0;
  for (int32_t score : scores) below += score < threshold;
  return {threshold, quantile, lowest_target, scores.empty() ? 0.0 : static_cast<double>(below) / scores.size()};
}

int run(const Options& options) {
  // load the reference, further backgrounds, then target-only scenes
  std::vector<Scene> scenes;
  scenes.push_back(load_scene(options.reference, true, SIZE_MAX));
  for (const std::string& path : options.negatives) scenes.push_back(load_scene(path, true, kOtherBackground));
  for (const std::string& path : options.positives) scenes.push_back(load_scene(path, false, 0));

  const double total = static_cast<double>(scenes[0].alive.size() + scenes[0].positives.size());
  const bool late_mode = options.stage1_pass > 0.0;
  Random random{options.seed * 0x2545F4914F6CDD1Dull};
  kb::Cascade cascade;
  cascade.stage_count = options.stages;
  double spent = 0.0;
  double late_start = 0.0;
  int cleared = -1;

  for (int t = 0; t < options.stages; ++t) {
    const double alive = (scenes[0].alive.size() + scenes[0].positives.size()) / total;

    // choose the rejection for this stage
    double reject = 0.0;
    bool pass_all = false;
    if (!late_mode) {
      reject = plan_rejection(alive, options.average - spent, options.stages - t);
    } else if (t == 1) {
      reject = 1.0 - options.stage1_pass / alive;
    } else if (t < kb::kEarlyStages) {
      pass_all = true;
    } else {
      if (t == kb::kEarlyStages) late_start = alive;
      const double span = 2.0 * options.late_mean - 1.0;
      const double wanted = late_start * std::max(0.0, 1.0 - (t + 1 - kb::kEarlyStages) / span);
      reject = alive > 0.0 ? std::min(1.0, std::max(0.0, 1.0 - wanted / alive)) : 0.0;
    }
    spent += alive;

    // A pass-all first stage is still picked for how well it separates, so
    // that stage 1 can reach its share without cutting into the targets.
    const double judged = late_mode && t == 0 ? 1.0 - options.stage1_pass : reject;
    const int rounds = late_mode && t <= 1 ? kRounds : t < kb::kEarlyStages ? 2 : 1;

    // Stage 1 of a late-load cascade keeps only the centre window of each
    // target, because two features cannot keep every shifted window in the
    // top few percent.
    const bool centre_only = late_mode && t == 1;

    // Every feature of a flat area gives pattern 0. Its response is the
    // lowest in the first deciding stage, so that a flat area costs little.
    const bool flat_reject = t == 0 || (late_mode && t == 1);

    // pick the best of the candidate features on a sample
    std::vector<std::vector<size_t>> picks;
    for (const Scene& scene : scenes) picks.push_back(every(scene.alive.size(), kSample));
    kb::Stage best;
    std::tuple<int64_t, int64_t> best_merit{-1, 0};
    double best_rejected = 0.0;
    for (int c = 0; c < kCandidates * rounds; ++c) {
      if (c > 0 && c % kCandidates == 0 && best_rejected >= judged - 0.002) break;
      kb::Stage stage = random_feature(random);
      const Trial trial = try_feature(stage, scenes, picks, judged, centre_only, flat_reject);
      const std::tuple<int64_t, int64_t> merit{static_cast<int64_t>(std::min(trial.rejected, judged) * 1000.0),
                                               int64_t{trial.lowest_target} - trial.quantile};
      if (merit > best_merit) {
        best_merit = merit;
        best_rejected = trial.rejected;
        best = stage;
      }
    }

    // build the final table and threshold on every live window
    std::vector<std::vector<size_t>> all;
    for (const Scene& scene : scenes) all.push_back(every(scene.alive.size(), scene.alive.size()));
    Trial trial = try_feature(best, scenes, all, reject, centre_only, flat_reject);
    best.threshold = pass_all ? kPassAll : std::max(trial.threshold, kPassAll);

    // apply the stage
    for (Scene& scene : scenes) {
      std::vector<Window> targets;
      for (Window w : scene.positives) {
        w.score += best.responses[code_of(scene, w, best)];
        if (w.score >= best.threshold) targets.push_back(w);
      }
      scene.positives.swap(targets);
      std::vector<Window> kept;
      for (Window w : scene.alive) {
        w.score += best.responses[code_of(scene, w, best)];
        if (w.score >= best.threshold) kept.push_back(w);
      }
      scene.alive.swap(kept);
    }
    cascade.stages.push_back(best);
    if (cleared < 0 && scenes[0].alive.empty()) cleared = t;

    if (t % 16 == 0 || t == options.stages - 1 || t < 10)
      std::printf("gen_cascade: stage %d: reject %.4f wanted %.4f, threshold %d, live %zu, spent %.4f\n", t,
                  trial.rejected, reject, best.threshold, scenes[0].alive.size(), spent);
  }

  // write with a short provenance header
  std::ostringstream text;
  text << "# generated by tools/gen_cascade.cpp, seed " << options.seed << ", " << options.stages << " stages";
  if (late_mode)
    text << ", stage 1 pass " << options.stage1_pass << ", late mean " << options.late_mean << "\n";
  else
    text << ", average " << options.average << "\n";
  text << kb::format_cascade(cascade);
  std::ofstream out(options.out, std::ios::binary);
  out << text.str();
  if (!out) throw kb::FormatError(options.out + ": cannot write");
  std::printf("gen_cascade: %s: %d stages, tuning average %.4f on %s, background cleared at stage %d\n",
              options.out.c_str(), options.stages, spent, options.reference.c_str(), cleared);
  return 0;
}

}  // namespace

int main(int argc, char** argv) {
  Options options;
  for (int i = 1; i + 1 < argc; i += 2) {
    const std::string option = argv[i];
    const std::string value = argv[i + 1];
    if (option == "--out") {
      options.out = value;
    } else if (option == "--stages") {
      options.stages = std::atoi(value.c_str());
    } else if (option == "--seed") {
      options.seed = std::strtoull(value.c_str(), nullptr, 10);
    } else if (option == "--average") {
      options.average = std::strtod(value.c_str(), nullptr);
    } else if (option == "--stage1-pass") {
      options.stage1_pass = std::strtod(value.c_str(), nullptr);
    } else if (option == "--late-mean") {
      options.late_mean = std::strtod(value.c_str(), nullptr);
    } else if (option == "--reference") {
      options.reference = value;
    } else if (option == "--negative") {
      options.negatives.push_back(value);
    } else if (option == "--positive") {
      options.positives.push_back(value);
    } else {
      options.out.clear();
      break;
    }
  }
  const bool late_mode = options.stage1_pass > 0.0 && options.late_mean > 0.0;
  if (argc % 2 == 0 || options.out.empty() || options.reference.empty() || options.stages < 1 ||
      options.stages > kb::kMaxStages || (!late_mode && options.average <= 0.0)) {
    std::fprintf(stderr,
                 "usage: gen_cascade --out FILE --stages T --seed S --reference FRAME.pgm\n"
                 "                   (--average A | --stage1-pass P --late-mean L)\n"
                 "                   [--negative FRAME.pgm]... [--positive FRAME.pgm]...\n");
    return 2;
  }
  try {
    return run(options);
  } catch (const std::exception& error) {
    std::fprintf(stderr, "gen_cascade: %s\n", error.what());
    return 1;
  }
}
