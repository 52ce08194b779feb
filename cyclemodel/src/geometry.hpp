// Scale geometry and row timing
#pragma once

#include <array>
#include <cstdint>
#include <vector>

namespace kbcycle {

constexpr int SCALES = 9;
constexpr int WINDOW = 24;
constexpr int LINE_CLOCKS = 1650;
constexpr int FRAME_LINES = 750;

// Engine cycles are pixel clocks times 75 / 74.25, which is exactly 100 / 99.
constexpr int64_t pixel_to_engine(int64_t pixel_clocks) { return (pixel_clocks * 100 + 98) / 99; }
constexpr double LINE_CYCLES = LINE_CLOCKS * 100.0 / 99.0;
constexpr int64_t FRAME_CYCLES = FRAME_LINES * LINE_CLOCKS * 100 / 99;

struct ScaleSize {
    int width = 0;
    int height = 0;
    int window_columns() const { return width >= WINDOW ? width - WINDOW + 1 : 0; }
    int window_rows() const { return height >= WINDOW ? height - WINDOW + 1 : 0; }
    int64_t windows() const { return int64_t(window_columns()) * window_rows(); }
};

// largest n with 2 n^2 <= side^2
inline int shrink(int side) {
    int n = 0;
    while (2LL * (n + 1) * (n + 1) <= int64_t(side) * side)
        ++n;
    return n;
}

inline std::array<ScaleSize, SCALES> scale_sizes(int width, int height) {
    std::array<ScaleSize, SCALES> sizes{};
    sizes[0] = {width, height};
    for (int k = 1; k < SCALES; ++k)
        sizes[k] = {shrink(sizes[k - 1].width), shrink(sizes[k - 1].height)};
    return sizes;
}

// full-resolution step of scale k in 1/65536 pixel
constexpr std::array<int64_t, SCALES> SCALE_STEP = {65536, 92682, 131072, 185364, 262144,
                                                   370728, 524288, 741455, 1048576};

inline int full_resolution_centre(int scale, int row) {
    int64_t top = (int64_t(row) * SCALE_STEP[scale] + 32768) / 65536;
    int64_t side = (24 * SCALE_STEP[scale] + 32768) / 65536;
    return int(top + side / 2);
}

struct RowTimes {
    std::vector<int64_t> start;
    std::vector<int64_t> end;
};

struct Timing {
    int front_latency = 12;
    int scaler_latency = 16;
};

// Scale 0 rows follow the input lines. Scale k row j streams out beside the
// last source row its vertical taps need. Rows whose taps are clamped at the
// bottom edge follow one another after the last source row.
inline std::array<RowTimes, SCALES> row_times(const std::array<ScaleSize, SCALES>& sizes,
                                              const Timing& timing) {
    std::array<RowTimes, SCALES> times;
    const ScaleSize& top = sizes[0];
    for (int r = 0; r < top.height; ++r) {
        times[0].start.push_back(pixel_to_engine(int64_t(r) * LINE_CLOCKS) + timing.front_latency);
        times[0].end.push_back(pixel_to_engine(int64_t(r) * LINE_CLOCKS + top.width) +
                               timing.front_latency);
    }

    for (int k = 1; k < SCALES; ++k) {
        const RowTimes& source = times[k - 1];
        int source_rows = sizes[k - 1].height;
        int last_source = -1;
        for (int j = 0; j < sizes[k].height; ++j) {
            int64_t phase = 13573 + 92682LL * j;
            int centre = int(phase / 65536);
            int needed = std::min(centre + 3, source_rows - 1);
            int64_t start = source.start[needed] + timing.scaler_latency;
            int64_t end = source.end[needed] + timing.scaler_latency;
            if (j > 0) {
                int64_t previous_end = times[k].end.back();
                if (needed == last_source || start < previous_end) {
                    start = std::max(start, previous_end);
                    end = std::max(end, start + sizes[k].width);
                }
            }
            times[k].start.push_back(start);
            times[k].end.push_back(end);
            last_source = needed;
        }
    }
    return times;
}

}  // namespace kbcycle
