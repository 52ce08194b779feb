// Cascade statistics
#pragma once

#include <algorithm>
#include <cmath>
#include <cstdint>
#include <random>
#include <string>
#include <vector>

namespace kbcycle {

constexpr int EARLY_STAGES = 8;

// Outcome o < T is a rejection at stage o (o + 1 evaluations), o == T an
// accepted window (T evaluations).
class Profile {
public:
    Profile() = default;

    Profile(const std::vector<double>& pass, int stage_count) : stage_count_(stage_count) {
        double alive = 1.0;
        double total = 0.0;
        for (int s = 0; s < stage_count; ++s) {
            double rejected = alive * (1.0 - pass[s]);
            total += rejected;
            cumulative_.push_back(total);
            mean_evaluations_ += rejected * (s + 1);
            mean_late_ += rejected * std::max(0, s + 1 - EARLY_STAGES);
            alive -= rejected;
        }
        cumulative_.push_back(1.0);
        mean_evaluations_ += alive * stage_count;
        mean_late_ += alive * std::max(0, stage_count - EARLY_STAGES);
        survive_early_ = stage_count > EARLY_STAGES ? 1.0 - cumulative_[EARLY_STAGES - 1] : 0.0;
    }

    int draw(std::mt19937_64& random) const {
        double u = std::uniform_real_distribution<double>(0.0, 1.0)(random);
        auto it = std::upper_bound(cumulative_.begin(), cumulative_.end(), u);
        return int(std::min<std::ptrdiff_t>(it - cumulative_.begin(), stage_count_));
    }

    int stage_count() const { return stage_count_; }
    double mean_evaluations() const { return mean_evaluations_; }
    double mean_late() const { return mean_late_; }
    double survive_early() const { return survive_early_; }

private:
    int stage_count_ = 0;
    std::vector<double> cumulative_;
    double mean_evaluations_ = 0.0;
    double mean_late_ = 0.0;
    double survive_early_ = 0.0;
};

// every stage passes with the same probability
inline Profile uniform_profile(double pass, int stage_count = 256) {
    return Profile(std::vector<double>(stage_count, pass), stage_count);
}

// Every window runs stage 0, a share reaches stage 1 and passes to stage 8,
// and the survivors run a geometric number of late stages.
inline Profile split_profile(double early_share, double late_pass, int first_reject = 0,
                             int stage_count = 256) {
    std::vector<double> pass(stage_count, 1.0);
    pass[first_reject] = early_share;
    for (int s = EARLY_STAGES; s < stage_count; ++s)
        pass[s] = late_pass;
    return Profile(pass, stage_count);
}

// per-stage pass probability whose late length, truncated at the cascade, has the given mean
inline double late_pass_for_mean(double mean, int late_stages = 248) {
    double low = 0.0, high = 1.0;
    for (int i = 0; i < 200; ++i) {
        double mid = 0.5 * (low + high);
        double length = 0.0, alive = 1.0;
        for (int s = 0; s < late_stages; ++s) {
            length += alive;
            alive *= mid;
        }
        (length < mean ? low : high) = mid;
    }
    return 0.5 * (low + high);
}

// uniform per-stage pass probability giving the mean evaluation count
inline double pass_for_mean(double mean, int stage_count = 256) {
    double low = 0.0, high = 1.0;
    for (int i = 0; i < 200; ++i) {
        double mid = 0.5 * (low + high);
        (uniform_profile(mid, stage_count).mean_evaluations() < mean ? low : high) = mid;
    }
    return 0.5 * (low + high);
}

struct Region {
    int first_line = 0;
    int last_line = 0;
    int profile = 0;
};

// per window row of each scale, a profile index or -1
using RowProfiles = std::vector<std::vector<int>>;

struct Target {
    int scale = 0;
    int x = 0;
    int y = 0;
    int columns = 1;
    int rows = 1;
};

}  // namespace kbcycle
