// Scanner unit test
#include "Vscanner_harness.h"
#include "verilated.h"

#include <algorithm>
#include <cmath>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <map>
#include <random>
#include <string>
#include <vector>

#ifndef FIRST_SCALE
#define FIRST_SCALE 0
#endif
#ifndef LAST_SCALE
#define LAST_SCALE 0
#endif

namespace {

constexpr int SCALES = 9;
constexpr int EARLY = 8;
constexpr int STRIP_ROWS[SCALES] = {64, 64, 32, 32, 32, 32, 32, 32, 32};
constexpr int TILE_LATENCY = 4;
constexpr uint32_t NO_KEEP = 0x3FF;

struct Stage {
    int x = 0, y = 0, w2 = 0, h2 = 0, threshold = 0;
    int response[256] = {};
};

struct Event {
    bool row_end;
    int x, y, score;
};

struct Window {
    bool alive;
    int score;
    int count;
};

struct FramePlan {
    std::string name;
    int width[SCALES];
    int height[SCALES];
    int stage_count;
    bool scan_enable;
    int row_period[SCALES];
    int ready_percent;
    int output_ready_percent;
    int abort_at;
    int reset_at;
    bool sensor_timing;
};

class Bench {
public:
    Vscanner_harness* dut;
    std::mt19937 rng;

    explicit Bench(uint32_t seed) : rng(seed) {
        dut = new Vscanner_harness;
        dut->clk = 0;
        dut->eval();
    }
    ~Bench() {
        dut->final();
        delete dut;
    }

    int passed = 0;
    int failed = 0;

    void check(bool ok, const char* what) {
        if (ok) {
            passed++;
        } else {
            failed++;
            std::printf("  FAIL %s (cycle %llu)\n", what, (unsigned long long)cycle);
        }
    }

    // model
    Stage stages[EARLY];

    void write_model(int kind, int stage, int pair, uint32_t data) {
        dut->model_write_valid = 1;
        dut->model_kind = kind;
        dut->model_stage = stage;
        dut->model_pair = pair;
        dut->model_data = data;
        tick();
        dut->model_write_valid = 0;
    }

    void load_model(const Stage* model, int first, int count) {
        for (int t = first; t < first + count; t++) {
            const Stage& s = model[t - first];
            uint32_t param = (uint32_t(s.threshold) & 0x3FFFF) | (uint32_t(s.x) << 18) |
                             (uint32_t(s.y) << 23) | (uint32_t(s.w2) << 28) | (uint32_t(s.h2) << 29);
            write_model(0, t, 0, param);
            for (int i = 0; i < 128; i++) {
                uint32_t pair = (uint32_t(s.response[2 * i]) & 0x1FF) |
                                ((uint32_t(s.response[2 * i + 1]) & 0x1FF) << 16);
                write_model(1, t, i, pair);
            }
        }
    }

    // images
    std::vector<uint8_t> image[SCALES];
    int width[SCALES] = {};
    int height[SCALES] = {};

    void make_images(const FramePlan& plan) {
        for (int k = 0; k < SCALES; k++) {
            width[k] = plan.width[k];
            height[k] = plan.height[k];
            image[k].assign(size_t(width[k]) * height[k], 0);
            // noise with bright blobs
            for (int y = 0; y < height[k]; y++) {
                for (int x = 0; x < width[k]; x++) {
                    int v = int(rng() % 256);
                    if (((x / 7) + (y / 5)) % 3 == 0) v = 200 + int(rng() % 56);
                    image[k][size_t(y) * width[k] + x] = uint8_t(v);
                }
            }
        }
    }

    int pixel(int k, int y, int x) const { return image[k][size_t(y) * width[k] + x]; }

    Window classify(int k, int x, int y, int stage_count) const {
        int limit = stage_count < EARLY ? stage_count : EARLY;
        Window w{true, 0, 0};
        for (int t = 0; t < limit; t++) {
            const Stage& s = stages[t];
            int cw = s.w2 ? 2 : 1, ch = s.h2 ? 2 : 1;
            int cell[3][3];
            for (int v = 0; v < 3; v++) {
                for (int u = 0; u < 3; u++) {
                    int sum = 0;
                    for (int r = 0; r < ch; r++)
                        for (int q = 0; q < cw; q++)
                            sum += pixel(k, y + s.y + v * ch + r, x + s.x + u * cw + q);
                    cell[v][u] = sum;
                }
            }
            static const int order[8][2] = {{0, 0}, {0, 1}, {0, 2}, {1, 0}, {1, 2}, {2, 0}, {2, 1}, {2, 2}};
            int code = 0;
            for (int b = 0; b < 8; b++)
                if (cell[order[b][0]][order[b][1]] > cell[1][1]) code |= 1 << b;
            w.score += s.response[code];
            w.count = t + 1;
            if (w.score < s.threshold) {
                w.alive = false;
                return w;
            }
        }
        return w;
    }

    // set thresholds so that each stage rejects about a fifth of what reaches it
    void tune_thresholds(const FramePlan& plan) {
        std::vector<std::pair<int, int>> windows[SCALES];
        for (int t = 0; t < EARLY; t++) stages[t].threshold = -200000;
        for (int t = 0; t < EARLY; t++) {
            std::vector<int> scores;
            for (int k = FIRST_SCALE; k <= LAST_SCALE; k++) {
                if (plan.width[k] < 24 || plan.height[k] < 24) continue;
                for (int y = 0; y + 24 <= plan.height[k]; y++)
                    for (int x = 0; x + 24 <= plan.width[k]; x++) {
                        Window w = classify(k, x, y, t + 1);
                        if (w.alive) scores.push_back(w.score);
                    }
            }
            if (scores.empty()) break;
            std::nth_element(scores.begin(), scores.begin() + scores.size() / 5, scores.end());
            stages[t].threshold = scores[scores.size() / 5];
        }
    }

    // expected outputs
    std::deque<Event> expect_survivors[SCALES];
    std::deque<Event> expect_detections[SCALES];
    uint64_t expect_evaluations = 0;
    int expect_windows = 0;

    void plan_outputs(const FramePlan& plan) {
        expect_evaluations = 0;
        expect_windows = 0;
        for (int k = 0; k < SCALES; k++) {
            expect_survivors[k].clear();
            expect_detections[k].clear();
        }
        if (!plan.scan_enable) return;
        bool direct = plan.stage_count <= EARLY;
        for (int k = FIRST_SCALE; k <= LAST_SCALE; k++) {
            if (plan.width[k] < 24 || plan.height[k] < 24) continue;
            for (int y = 0; y + 24 <= plan.height[k]; y++) {
                for (int x = 0; x + 24 <= plan.width[k]; x++) {
                    Window w = classify(k, x, y, plan.stage_count);
                    expect_evaluations += w.count;
                    expect_windows++;
                    if (!w.alive) continue;
                    if (direct) expect_detections[k].push_back({false, x, y, w.score});
                    else expect_survivors[k].push_back({false, x, y, w.score});
                }
                expect_survivors[k].push_back({true, 0, y, 0});
            }
        }
    }

    bool outputs_pending() const {
        for (int k = 0; k < SCALES; k++)
            if (!expect_survivors[k].empty() || !expect_detections[k].empty()) return true;
        return false;
    }

    // strip and tile port model
    int rows_written[SCALES] = {};

    // rows whose last tile has arrived, the most a keep row may show
    uint64_t requests_accepted = 0;
    int rows_fetched[SCALES] = {};
    bool keep_early = false;
    uint64_t next_row_time[SCALES] = {};
    int row_period[SCALES] = {};
    std::map<uint64_t, std::vector<int>> responses;
    uint64_t last_two_cycle_accept = ~0ull;
    int last_two_cycle_port = -1;
    int ready_percent = 100;
    int output_ready_percent = 100;
    uint64_t producer_waits = 0;
    int mismatches_printed = 0;
    uint64_t survivors_seen = 0, detections_seen = 0, row_ends_seen = 0;
    bool frame_running = false;

    uint32_t keep_bits(int k) const {
        uint32_t value = 0;
        for (int b = 0; b < 10; b++) {
            int bit = 10 * k + b;
            if ((dut->keep_row_flat[bit / 32] >> (bit % 32)) & 1) value |= 1u << b;
        }
        return value;
    }

    void set_rows_written() {
        for (int w = 0; w < 3; w++) dut->rows_written_flat[w] = 0;
        for (int k = 0; k < SCALES; k++)
            for (int b = 0; b < 10; b++) {
                int bit = 10 * k + b;
                if ((rows_written[k] >> b) & 1) dut->rows_written_flat[bit / 32] |= 1u << (bit % 32);
            }
    }

    int port_of(int scale, int tile_column) const {
        if (scale == 0) return tile_column < 80 ? 0 : 1;
        if (scale <= 4) return scale + 1;
        return 6;
    }

    uint8_t strip_pixel(int k, int row, int column) {
        bool present = row < rows_written[k] && row >= rows_written[k] - STRIP_ROWS[k] && row < height[k] &&
                       column < width[k];
        if (!present) return uint8_t(rng());
        return uint8_t(pixel(k, row, column));
    }

    // rows arrive at the sensor's line rate and the scalers' phase steps
    bool sensor_timing = false;
    std::vector<uint64_t> row_time[SCALES];
    uint64_t overruns = 0;
    int least_margin[SCALES];
    uint64_t frame_start_cycle = 0;

    void make_schedule() {
        const double line = 1650.0 * 75.0 / 74.25;
        for (int k = 0; k < SCALES; k++) row_time[k].assign(size_t(height[k]), 0);
        for (int r = 0; r < height[0]; r++) row_time[0][r] = uint64_t((r + 1) * line);
        for (int k = 1; k < SCALES; k++) {
            for (int i = 0; i < height[k]; i++) {
                long source = (13573L + 92682L * i) / 65536 + 3;
                if (source > height[k - 1] - 1) source = height[k - 1] - 1;
                row_time[k][i] = row_time[k - 1][size_t(source)] + uint64_t(width[k - 1]) + 40;
            }
        }
    }

    void produce_on_time() {
        for (int k = 0; k < SCALES; k++) {
            while (rows_written[k] < height[k] && cycle >= frame_start_cycle &&
                   cycle - frame_start_cycle >= row_time[k][size_t(rows_written[k])]) {
                uint32_t kept = keep_bits(k);
                if (kept != NO_KEEP) {
                    int margin = int(kept) + STRIP_ROWS[k] - rows_written[k];
                    if (margin < least_margin[k]) least_margin[k] = margin;
                    if (margin <= 0) overruns++;
                }
                rows_written[k]++;
            }
        }
    }

    // advance the producers, never past the keep row
    void produce() {
        if (sensor_timing) {
            if (frame_running) produce_on_time();
            return;
        }
        for (int k = 0; k < SCALES; k++) {
            if (!frame_running || rows_written[k] >= height[k]) continue;
            if (cycle < next_row_time[k]) continue;
            uint32_t kept = keep_bits(k);
            if (kept != NO_KEEP && rows_written[k] >= int(kept) + STRIP_ROWS[k]) {
                producer_waits++;
                continue;
            }
            rows_written[k]++;
            next_row_time[k] = cycle + uint64_t(row_period[k]);
        }
    }

    uint64_t cycle = 0;

    void tick() {
        // inputs for this cycle
        dut->clk = 0;
        dut->eval();

        produce();
        set_rows_written();

        auto slot = responses.find(cycle);
        if (slot != responses.end()) {
            dut->response_valid = 1;
            int scale = slot->second[0], tile_row = slot->second[1], tile_column = slot->second[2];
            if (slot->second[3]) rows_fetched[scale]++;
            for (int w = 0; w < 8; w++) dut->response[w] = 0;
            for (int r = 0; r < 4; r++)
                for (int c = 0; c < 8; c++) {
                    int byte = 8 * r + c;
                    uint32_t v = strip_pixel(scale, 4 * tile_row + r, 8 * tile_column + c);
                    dut->response[byte / 4] |= v << (8 * (byte % 4));
                }
            responses.erase(slot);
        } else {
            dut->response_valid = 0;
            for (int w = 0; w < 8; w++) dut->response[w] = rng();
        }

        bool ready = int(rng() % 100) < ready_percent;
        if (dut->request_valid) {
            int port = port_of(dut->request_scale, dut->request_tile_column);
            if (port >= 5 && last_two_cycle_accept + 1 == cycle && last_two_cycle_port == port) ready = false;
        }
        dut->request_ready = ready;
        dut->survivor_ready = int(rng() % 100) < output_ready_percent;
        dut->detection_ready = int(rng() % 100) < output_ready_percent;
        dut->eval();

        if (dut->request_valid && dut->request_ready) {
            int port = port_of(dut->request_scale, dut->request_tile_column);
            if (port >= 5) {
                last_two_cycle_accept = cycle;
                last_two_cycle_port = port;
            }
            // every group is seven requests in a row, the last of a row at its last tile column
            int k = dut->request_scale;
            bool row_last = requests_accepted % 7 == 6 && k < SCALES &&
                            int(dut->request_tile_column) == (width[k] + 7) / 8 - 1;
            requests_accepted++;
            responses[cycle + TILE_LATENCY] = {k, int(dut->request_tile_row), int(dut->request_tile_column),
                                              row_last ? 1 : 0};
        }
        for (int k = 0; k < SCALES; k++) {
            uint32_t kept = keep_bits(k);
            if (kept != NO_KEEP && int(kept) > rows_fetched[k]) keep_early = true;
        }
        if (dut->survivor_valid && dut->survivor_ready) take_survivor();
        if (dut->detection_valid && dut->detection_ready) take_detection();

        dut->clk = 1;
        dut->eval();
        cycle++;
    }

    void mismatch(const char* port, int k, const Event& want, bool row_end, int x, int y, int score) {
        failed++;
        if (mismatches_printed++ < 10) {
            std::printf("  FAIL %s scale %d: got %s x=%d y=%d score=%d, expected %s x=%d y=%d score=%d (cycle %llu)\n",
                        port, k, row_end ? "row end" : "window", x, y, score, want.row_end ? "row end" : "window",
                        want.x, want.y, want.score, (unsigned long long)cycle);
        }
    }

    static int signed18(uint32_t v) { return (v & 0x20000) ? int(v) - 0x40000 : int(v); }

    void take_survivor() {
        int k = dut->survivor_scale;
        bool row_end = dut->survivor_row_end;
        int x = dut->survivor_x, y = dut->survivor_y, score = signed18(dut->survivor_score);
        if (k >= SCALES || expect_survivors[k].empty()) {
            mismatch("survivor", k, Event{false, -1, -1, 0}, row_end, x, y, score);
            return;
        }
        Event want = expect_survivors[k].front();
        expect_survivors[k].pop_front();
        if (want.row_end != row_end || want.y != y || (!row_end && (want.x != x || want.score != score)))
            mismatch("survivor", k, want, row_end, x, y, score);
        else
            passed++;
        if (row_end) row_ends_seen++;
        else survivors_seen++;
    }

    void take_detection() {
        int k = dut->detection_scale;
        int x = dut->detection_x, y = dut->detection_y, score = signed18(dut->detection_score);
        if (k >= SCALES || expect_detections[k].empty()) {
            mismatch("detection", k, Event{false, -1, -1, 0}, false, x, y, score);
            return;
        }
        Event want = expect_detections[k].front();
        expect_detections[k].pop_front();
        if (want.x != x || want.y != y || want.score != score)
            mismatch("detection", k, want, false, x, y, score);
        else
            passed++;
        detections_seen++;
    }

    void set_config(const FramePlan& plan) {
        for (int w = 0; w < 4; w++) dut->width_flat[w] = 0;
        for (int w = 0; w < 3; w++) dut->height_flat[w] = 0;
        for (int k = 0; k < SCALES; k++) {
            for (int b = 0; b < 11; b++) {
                int bit = 11 * k + b;
                if ((plan.width[k] >> b) & 1) dut->width_flat[bit / 32] |= 1u << (bit % 32);
            }
            for (int b = 0; b < 10; b++) {
                int bit = 10 * k + b;
                if ((plan.height[k] >> b) & 1) dut->height_flat[bit / 32] |= 1u << (bit % 32);
            }
        }
        dut->stage_count = plan.stage_count;
        dut->scan_enable = plan.scan_enable;
    }

    void reset(int cycles) {
        dut->rst = 1;
        for (int i = 0; i < cycles; i++) {
            tick();
            check(!dut->request_valid && !dut->survivor_valid && !dut->detection_valid, "outputs idle in reset");
        }
        dut->rst = 0;
    }

    // run one frame
    void run_frame(const FramePlan& plan) {
        std::printf("frame %s: T=%d scan=%d\n", plan.name.c_str(), plan.stage_count, plan.scan_enable);
        make_images(plan);
        plan_outputs(plan);
        for (int k = 0; k < SCALES; k++) {
            rows_written[k] = 0;
            next_row_time[k] = cycle;
            row_period[k] = plan.row_period[k];
        }
        sensor_timing = plan.sensor_timing;
        overruns = 0;
        for (int k = 0; k < SCALES; k++) least_margin[k] = 1 << 20;
        if (sensor_timing) make_schedule();
        ready_percent = plan.ready_percent;
        output_ready_percent = plan.output_ready_percent;
        producer_waits = 0;
        survivors_seen = detections_seen = row_ends_seen = 0;
        int failed_before = failed;
        mismatches_printed = 0;
        set_config(plan);

        requests_accepted = 0;
        keep_early = false;
        for (int k = 0; k < SCALES; k++) rows_fetched[k] = 0;
        dut->frame_start = 1;
        frame_running = true;
        frame_start_cycle = cycle + 1;
        tick();
        dut->frame_start = 0;

        uint64_t start = cycle;
        const uint64_t limit = 3000000;
        bool done_early = false;
        while (cycle - start < limit) {
            if (plan.abort_at >= 0 && cycle - start == uint64_t(plan.abort_at)) {
                run_abort();
                return;
            }
            if (plan.reset_at >= 0 && cycle - start == uint64_t(plan.reset_at)) {
                run_reset_mid_frame();
                return;
            }
            tick();
            bool done = dut->frame_done;
            if (done && outputs_pending()) done_early = true;
            if (done && !outputs_pending()) break;
        }
        frame_running = false;
        check(cycle - start < limit, "frame finishes before the time-out");
        check(!done_early, "frame_done stays low while outputs are due");
        check(!keep_early, "keep rows never pass a row whose tiles are still due");
        check(!outputs_pending(), "every expected output seen");
        if (sensor_timing) {
            uint64_t last_row = 0;
            for (int k = FIRST_SCALE; k <= LAST_SCALE; k++)
                if (height[k] > 0 && row_time[k].back() > last_row) last_row = row_time[k].back();
            uint64_t tail = cycle - start > last_row ? cycle - start - last_row : 0;
            uint64_t columns = 0;
            for (int k = FIRST_SCALE; k <= LAST_SCALE; k++)
                if (width[k] >= 24 && height[k] >= 24) columns += uint64_t(width[k]) * uint64_t(height[k] - 23);
            std::printf("  last row written at cycle %llu, scanner done %llu cycles later\n",
                        (unsigned long long)last_row, (unsigned long long)tail);
            std::printf("  %llu window columns in %llu cycles of 720 line times, duty %.1f%%\n",
                        (unsigned long long)columns, (unsigned long long)(720 * 1667),
                        100.0 * double(columns) / (720.0 * 1666.67));
            for (int k = FIRST_SCALE; k <= LAST_SCALE; k++)
                if (least_margin[k] < (1 << 20))
                    std::printf("  scale %d: least rows free in the strip at a write %d of %d\n", k, least_margin[k],
                                STRIP_ROWS[k]);
            check(overruns == 0, "no strip overrun at the sensor's row rate");
            check(tail < 20 * 1667, "scan ends within the 20-line gap");
        }
        check(dut->early_evaluations == expect_evaluations, "early evaluation count");
        if (dut->early_evaluations != expect_evaluations)
            std::printf("  count %u, expected %llu\n", dut->early_evaluations, (unsigned long long)expect_evaluations);
        bool keep_free = true;
        for (int k = 0; k < SCALES; k++) keep_free = keep_free && keep_bits(k) == NO_KEEP;
        check(keep_free, "keep rows released at the end of the frame");
        // let the output drain and check that nothing more appears
        for (int i = 0; i < 50; i++) tick();
        check(!outputs_pending() && dut->frame_done, "no output after the frame");
        std::printf("  %llu cycles, %d windows, %llu survivors, %llu detections, %llu row ends, "
                    "%llu early evaluations, producer held %llu cycles, %s\n",
                    (unsigned long long)(cycle - start), expect_windows, (unsigned long long)survivors_seen,
                    (unsigned long long)detections_seen, (unsigned long long)row_ends_seen,
                    (unsigned long long)expect_evaluations, (unsigned long long)producer_waits,
                    failed == failed_before ? "ok" : "FAILED");
    }

    void run_abort() {
        dut->frame_abort = 1;
        tick();
        dut->frame_abort = 0;
        frame_running = false;
        for (int k = 0; k < SCALES; k++) {
            expect_survivors[k].clear();
            expect_detections[k].clear();
        }
        int settle = 0;
        while (!dut->frame_done && settle < 100) {
            tick();
            settle++;
        }
        check(settle <= 64, "idle within 64 cycles of frame_abort");
        bool quiet = true;
        uint64_t seen = survivors_seen + detections_seen + row_ends_seen;
        for (int i = 0; i < 40; i++) {
            tick();
            quiet = quiet && !dut->request_valid;
        }
        check(quiet && seen == survivors_seen + detections_seen + row_ends_seen, "nothing after frame_abort");
        std::printf("  aborted, idle after %d cycles\n", settle);
    }

    void run_reset_mid_frame() {
        frame_running = false;
        reset(6);
        for (int k = 0; k < SCALES; k++) {
            expect_survivors[k].clear();
            expect_detections[k].clear();
        }
        responses.clear();
        check(dut->frame_done, "frame_done after reset");
        std::printf("  reset in mid-frame\n");
    }
};

FramePlan base_plan(const char* name) {
    FramePlan plan;
    plan.name = name;
    static const int a_width[SCALES] = {130, 0, 0, 0, 0, 0, 0, 0, 0};
    static const int a_height[SCALES] = {90, 0, 0, 0, 0, 0, 0, 0, 0};
    static const int b_width[SCALES] = {0, 100, 70, 50, 43, 30, 26, 24, 20};
    static const int b_height[SCALES] = {0, 40, 33, 28, 26, 25, 24, 24, 30};
    for (int k = 0; k < SCALES; k++) {
        plan.width[k] = FIRST_SCALE == 0 ? a_width[k] : b_width[k];
        plan.height[k] = FIRST_SCALE == 0 ? a_height[k] : b_height[k];
        plan.row_period[k] = k == 0 ? 150 : int(120 * std::pow(1.414, k - 1));
    }
    plan.stage_count = 12;
    plan.scan_enable = true;
    plan.ready_percent = 100;
    plan.output_ready_percent = 100;
    plan.abort_at = -1;
    plan.reset_at = -1;
    plan.sensor_timing = false;
    return plan;
}

}  // namespace

int main(int argc, char** argv) {
    Verilated::commandArgs(argc, argv);
    uint32_t seed = argc > 1 ? uint32_t(std::strtoul(argv[1], nullptr, 0)) : 1;
    std::printf("scanner scales %d to %d, seed %u\n", FIRST_SCALE, LAST_SCALE, seed);
    bool full = argc > 2 && std::string(argv[2]) == "full";
    Bench bench(seed);

    // build a model with features at the corners of the window
    std::mt19937 rng(seed * 7 + 1);
    static const int corner[EARLY][4] = {{0, 0, 0, 0}, {21, 0, 0, 0}, {0, 18, 0, 1}, {18, 18, 1, 1},
                                         {9, 5, 1, 0}, {0, 21, 0, 0}, {3, 11, 1, 1}, {15, 2, 0, 1}};
    for (int t = 0; t < EARLY; t++) {
        Stage& s = bench.stages[t];
        s.x = corner[t][0];
        s.y = corner[t][1];
        s.w2 = corner[t][2];
        s.h2 = corner[t][3];
        for (int i = 0; i < 256; i++) s.response[i] = int(rng() % 128) - 64;
        s.response[0] = -256;
        s.response[255] = 255;
    }

    bench.dut->rst = 0;
    bench.reset(4);
    FramePlan first = base_plan("normal");
    if (full) {
        first.name = "full size, sensor timing";
        int w = 1280, h = 720;
        for (int k = 0; k < SCALES; k++) {
            first.width[k] = w;
            first.height[k] = h;
            int next_w = 0, next_h = 0;
            while (2 * (next_w + 1) * (next_w + 1) <= w * w) next_w++;
            while (2 * (next_h + 1) * (next_h + 1) <= h * h) next_h++;
            w = next_w;
            h = next_h;
        }
        first.sensor_timing = true;
    }
    bench.make_images(first);
    bench.tune_thresholds(first);
    std::printf("loading stages 0 to 7\n");
    bench.load_model(bench.stages, 0, EARLY);

    // writes for late stages and writes during reset must leave the model alone
    Stage junk[2];
    for (auto& s : junk) {
        s.x = 5;
        s.y = 5;
        s.threshold = 100000;
        for (int& r : s.response) r = -256;
    }
    bench.load_model(junk, 8, 2);
    bench.dut->rst = 1;
    bench.load_model(junk, 0, 1);
    bench.dut->rst = 0;

    // normal frame
    bench.run_frame(first);
    if (full) {
        FramePlan second = first;
        second.name = "full size, sensor timing, stage count 8";
        second.stage_count = 8;
        bench.run_frame(second);
        std::printf("%d passed, %d failed\n", bench.passed, bench.failed);
        return bench.failed == 0 ? 0 : 1;
    }

    // accepting frame, stalls on the tile port and the output
    FramePlan direct = base_plan("direct, stalls");
    direct.stage_count = 5;
    direct.ready_percent = 60;
    direct.output_ready_percent = 30;
    bench.run_frame(direct);

    // producer writes as fast as the keep rows allow
    FramePlan greedy = base_plan("producer at the keep row");
    for (int k = 0; k < SCALES; k++) greedy.row_period[k] = 1;
    greedy.output_ready_percent = 70;
    bench.run_frame(greedy);

    // long cascade with stage count above 8, output mostly stalled
    FramePlan slow_output = base_plan("output stalled");
    slow_output.stage_count = 200;
    slow_output.output_ready_percent = 5;
    bench.run_frame(slow_output);

    // frame without scanning
    FramePlan idle = base_plan("scan disabled");
    idle.scan_enable = false;
    bench.run_frame(idle);

    // abort mid-frame, then a full frame
    FramePlan aborted = base_plan("aborted");
    aborted.abort_at = 2500;
    bench.run_frame(aborted);
    bench.run_frame(first);

    // reset mid-frame, then a frame in the first cycle after reset
    FramePlan reset = base_plan("reset");
    reset.reset_at = 3000;
    bench.run_frame(reset);
    FramePlan after = base_plan("first cycle after reset");
    after.stage_count = 8;
    bench.run_frame(after);

    // one stage only
    FramePlan single = base_plan("one stage");
    single.stage_count = 1;
    bench.run_frame(single);

    std::printf("%d passed, %d failed\n", bench.passed, bench.failed);
    return bench.failed == 0 ? 0 : 1;
}
