// Scale 0 strip, crossbar and scanner A test
#include "Vstrip_chain_harness.h"
#include "verilated.h"

#include <algorithm>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <random>
#include <vector>

namespace {

constexpr int EARLY = 8;

struct Stage {
    int x, y, w2, h2, threshold;
    int response[256];
};

struct Event {
    bool row_end;
    int x, y, score;
};

class Chain {
public:
    Vstrip_chain_harness* dut = new Vstrip_chain_harness;
    std::mt19937 rng;
    uint64_t cycle = 0;
    int passed = 0, failed = 0, printed = 0;
    Stage stages[EARLY];
    int width = 0, height = 0;
    std::vector<uint8_t> image;
    std::deque<Event> expect_survivors, expect_detections;
    uint64_t expect_evaluations = 0;
    int output_ready_percent = 100;
    int lane_percent = 0;
    uint64_t lane_accepted = 0, lane_responses = 0;
    std::deque<uint64_t> lane_due;

    explicit Chain(uint32_t seed) : rng(seed) {
        dut->clk = 0;
        dut->eval();
    }
    ~Chain() {
        dut->final();
        delete dut;
    }

    void check(bool ok, const char* what) {
        if (ok) {
            passed++;
        } else {
            failed++;
            if (printed++ < 20) std::printf("  FAIL %s (cycle %llu)\n", what, (unsigned long long)cycle);
        }
    }

    int pixel(int y, int x) const { return image[size_t(y) * width + x]; }

    // the cascade of stages 0 to 7, as the arithmetic defines it
    void classify(int x, int y, int stage_count, bool& alive, int& score, int& count) const {
        static const int order[8][2] = {{0, 0}, {0, 1}, {0, 2}, {1, 0}, {1, 2}, {2, 0}, {2, 1}, {2, 2}};
        int limit = std::min(stage_count, EARLY);
        alive = true;
        score = 0;
        count = 0;
        for (int t = 0; t < limit; t++) {
            const Stage& s = stages[t];
            int cw = s.w2 ? 2 : 1, ch = s.h2 ? 2 : 1;
            int cell[3][3];
            for (int v = 0; v < 3; v++)
                for (int u = 0; u < 3; u++) {
                    int sum = 0;
                    for (int r = 0; r < ch; r++)
                        for (int q = 0; q < cw; q++) sum += pixel(y + s.y + v * ch + r, x + s.x + u * cw + q);
                    cell[v][u] = sum;
                }
            int code = 0;
            for (int b = 0; b < 8; b++)
                if (cell[order[b][0]][order[b][1]] > cell[1][1]) code |= 1 << b;
            score += s.response[code];
            count = t + 1;
            if (score < s.threshold) {
                alive = false;
                return;
            }
        }
    }

    void tick() {
        dut->clk = 0;
        dut->eval();
        dut->survivor_ready = int(rng() % 100) < output_ready_percent;
        dut->detection_ready = int(rng() % 100) < output_ready_percent;
        if (!dut->lane_request_valid || dut->lane_request_ready) {
            dut->lane_request_valid = int(rng() % 100) < lane_percent;
            dut->lane_tile_row = rng() % 32;
            dut->lane_tile_column = rng() % std::max(1, (width + 7) / 8);
        }
        dut->eval();
        if (dut->lane_request_valid && dut->lane_request_ready) {
            lane_accepted++;
            lane_due.push_back(cycle + 4);
        }
        if (dut->lane_response_valid) {
            lane_responses++;
            check(!lane_due.empty() && lane_due.front() == cycle, "lane tile exactly four cycles after its request");
            if (!lane_due.empty()) lane_due.pop_front();
        }
        if (dut->survivor_valid && dut->survivor_ready) take(expect_survivors, true);
        if (dut->detection_valid && dut->detection_ready) take(expect_detections, false);
        dut->clk = 1;
        dut->eval();
        cycle++;
    }

    static int signed18(uint32_t v) { return (v & 0x20000) ? int(v) - 0x40000 : int(v); }

    void take(std::deque<Event>& queue, bool survivor_port) {
        bool row_end = survivor_port && dut->survivor_row_end;
        int x = survivor_port ? dut->survivor_x : dut->detection_x;
        int y = survivor_port ? dut->survivor_y : dut->detection_y;
        int score = signed18(survivor_port ? dut->survivor_score : dut->detection_score);
        int scale = survivor_port ? dut->survivor_scale : dut->detection_scale;
        if (queue.empty()) {
            check(false, "output expected");
            return;
        }
        Event want = queue.front();
        queue.pop_front();
        bool same = scale == 0 && want.row_end == row_end && want.y == y &&
                    (row_end || (want.x == x && want.score == score));
        if (!same && printed < 20)
            std::printf("    got %s x=%d y=%d score=%d, expected %s x=%d y=%d score=%d\n", row_end ? "row end" : "window", x,
                        y, score, want.row_end ? "row end" : "window", want.x, want.y, want.score);
        check(same, survivor_port ? "survivor port entry" : "detection port entry");
    }

    void write_model(int kind, int stage, int pair, uint32_t data) {
        dut->model_write_valid = 1;
        dut->model_kind = kind;
        dut->model_stage = stage;
        dut->model_pair = pair;
        dut->model_data = data;
        tick();
        dut->model_write_valid = 0;
    }

    void load_model() {
        for (int t = 0; t < EARLY; t++) {
            const Stage& s = stages[t];
            write_model(0, t, 0,
                        (uint32_t(s.threshold) & 0x3FFFF) | uint32_t(s.x) << 18 | uint32_t(s.y) << 23 |
                            uint32_t(s.w2) << 28 | uint32_t(s.h2) << 29);
            for (int i = 0; i < 128; i++)
                write_model(1, t, i, (uint32_t(s.response[2 * i]) & 0x1FF) | (uint32_t(s.response[2 * i + 1]) & 0x1FF) << 16);
        }
    }

    void make_image(int w, int h) {
        width = w;
        height = h;
        image.resize(size_t(w) * h);
        for (int y = 0; y < h; y++)
            for (int x = 0; x < w; x++) {
                int v = int(rng() % 256);
                if (((x / 9) + (y / 6)) % 3 == 0) v = 190 + int(rng() % 66);
                image[size_t(y) * w + x] = uint8_t(v);
            }
    }

    // thresholds that reject about a fifth of the windows at each stage
    void tune() {
        for (int t = 0; t < EARLY; t++) stages[t].threshold = -200000;
        for (int t = 0; t < EARLY; t++) {
            std::vector<int> scores;
            for (int y = 0; y + 24 <= height; y++)
                for (int x = 0; x + 24 <= width; x++) {
                    bool alive;
                    int score, count;
                    classify(x, y, t + 1, alive, score, count);
                    if (alive) scores.push_back(score);
                }
            std::nth_element(scores.begin(), scores.begin() + scores.size() / 5, scores.end());
            stages[t].threshold = scores[scores.size() / 5];
        }
    }

    void run_frame(const char* name, int stage_count, int line_gap) {
        std::printf("frame %s: %d x %d, T=%d, %d idle cycles a line\n", name, width, height, stage_count, line_gap);
        int failed_before = failed;
        expect_survivors.clear();
        expect_detections.clear();
        expect_evaluations = 0;
        bool direct = stage_count <= EARLY;
        for (int y = 0; y + 24 <= height; y++) {
            for (int x = 0; x + 24 <= width; x++) {
                bool alive;
                int score, count;
                classify(x, y, stage_count, alive, score, count);
                expect_evaluations += count;
                if (alive) (direct ? expect_detections : expect_survivors).push_back({false, x, y, score});
            }
            expect_survivors.push_back({true, 0, y, 0});
        }

        dut->width = width;
        dut->height = height;
        dut->stage_count = stage_count;
        dut->scan_enable = 1;
        dut->frame_start = 1;
        tick();
        dut->frame_start = 0;
        for (int i = 0; i < 10; i++) tick();

        // stream the rows without ever stalling, as a scaler does
        uint64_t start = cycle;
        int least_margin = 1 << 20;
        for (int y = 0; y < height; y++) {
            for (int x = 0; x < width; x++) {
                dut->pixel_valid = 1;
                dut->pixel_luma = pixel(y, x);
                dut->pixel_first_column = x == 0;
                dut->pixel_last_column = x == width - 1;
                dut->pixel_first_row = y == 0;
                dut->pixel_last_row = y == height - 1;
                if (x == 0 && dut->keep_row_0 != 0x3FF) least_margin = std::min(least_margin, int(dut->keep_row_0) + 64 - y);
                tick();
            }
            dut->pixel_valid = 0;
            for (int i = 0; i < line_gap; i++) tick();
        }
        uint64_t limit = cycle + 200000;
        while (cycle < limit && !(dut->frame_done && expect_survivors.empty() && expect_detections.empty())) tick();
        for (int i = 0; i < 20; i++) tick();

        check(expect_survivors.empty() && expect_detections.empty(), "every expected output seen");
        check(dut->early_evaluations == expect_evaluations, "early evaluation count");
        check(!dut->overrun, "no strip overrun");
        check(lane_accepted == lane_responses + lane_due.size(), "every lane request answered or in flight");
        for (uint64_t due : lane_due) check(due >= cycle, "no lane response overdue");
        std::printf("  %llu cycles, rows written %d, least free strip rows %d, lane tiles %llu, %s\n",
                    (unsigned long long)(cycle - start), int(dut->rows_written_0), least_margin,
                    (unsigned long long)lane_responses, failed == failed_before ? "ok" : "FAILED");
    }
};

}  // namespace

int main(int argc, char** argv) {
    Verilated::commandArgs(argc, argv);
    uint32_t seed = argc > 1 ? uint32_t(std::strtoul(argv[1], nullptr, 0)) : 1;
    std::printf("scale 0 strip, crossbar and scanner A, seed %u\n", seed);
    Chain chain(seed);

    std::mt19937 rng(seed * 13 + 5);
    static const int corner[EARLY][4] = {{0, 0, 0, 0}, {21, 0, 0, 0}, {0, 18, 0, 1}, {18, 18, 1, 1},
                                         {9, 5, 1, 0}, {0, 21, 0, 0}, {3, 11, 1, 1}, {15, 2, 0, 1}};
    for (int t = 0; t < EARLY; t++) {
        Stage& s = chain.stages[t];
        s.x = corner[t][0];
        s.y = corner[t][1];
        s.w2 = corner[t][2];
        s.h2 = corner[t][3];
        for (int i = 0; i < 256; i++) s.response[i] = int(rng() % 128) - 64;
    }

    chain.dut->rst = 1;
    for (int i = 0; i < 4; i++) chain.tick();
    chain.dut->rst = 0;

    // a frame wider than the first half, so that both scale 0 ports are read
    chain.make_image(700, 100);
    chain.tune();
    std::printf("loading stages 0 to 7\n");
    chain.load_model();
    chain.run_frame("both halves", 12, 60);

    chain.make_image(700, 100);
    chain.output_ready_percent = 40;
    chain.lane_percent = 30;
    chain.run_frame("lane traffic, output stalls", 5, 60);

    chain.make_image(1280, 90);
    chain.output_ready_percent = 100;
    chain.lane_percent = 10;
    chain.run_frame("full width", 12, 387);

    std::printf("%d passed, %d failed\n", chain.passed, chain.failed);
    return chain.failed == 0 ? 0 : 1;
}
