// Crossbar unit test
#include "Vcrossbar_harness.h"
#include "verilated.h"

#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <map>
#include <random>
#include <vector>

namespace {

constexpr int READERS = 9;
constexpr int LANES = 7;
constexpr int PORTS = 7;
constexpr int STRIP_LATENCY = 2;
constexpr int TILE_LATENCY = 4;
constexpr int TILE_WORDS = 8;
#ifndef TWO_CYCLE_PORTS
#define TWO_CYCLE_PORTS 0
#endif

bool two_cycle(int port) { return (TWO_CYCLE_PORTS >> port) & 1; }

struct Request {
    bool valid = false;
    int scale = 0, tile_row = 0, tile_column = 0;
    uint32_t bits() const { return uint32_t(scale) << 16 | uint32_t(tile_row) << 8 | uint32_t(tile_column); }
};

int port_of(const Request& r) {
    if (r.scale == 0) return r.tile_column < 80 ? 0 : 1;
    if (r.scale <= 4) return r.scale + 1;
    if (r.scale <= 8) return 6;
    return -1;
}

// the tile a strip returns for a request on a port
uint32_t tile_word(int port, const Request& r, int word) {
    uint32_t h = r.bits() * 2654435761u ^ uint32_t(port + 1) * 40503u ^ uint32_t(word) * 97u;
    h ^= h >> 13;
    h *= 0x5bd1e995u;
    return h ^ (h >> 15);
}

class Bench {
public:
    Vcrossbar_harness* dut = new Vcrossbar_harness;
    std::mt19937 rng;
    uint64_t cycle = 0;
    int passed = 0, failed = 0, printed = 0;

    // reference arbiter state
    int last_lane[PORTS];
    bool granted_last[PORTS];
    Request requests[READERS];
    std::map<uint64_t, std::vector<std::pair<int, Request>>> due_responses;
    std::map<uint64_t, std::vector<std::pair<int, Request>>> due_strip_requests;
    std::map<uint64_t, std::vector<std::pair<int, Request>>> due_strip_data;
    uint64_t accepted[READERS] = {};

    explicit Bench(uint32_t seed) : rng(seed) {
        clear_state();
        dut->clk = 0;
        dut->eval();
    }
    ~Bench() {
        dut->final();
        delete dut;
    }

    void clear_state() {
        for (int p = 0; p < PORTS; p++) {
            last_lane[p] = -1;
            granted_last[p] = false;
        }
        due_responses.clear();
        due_strip_requests.clear();
    }

    void check(bool ok, const char* what) {
        if (ok) {
            passed++;
        } else {
            failed++;
            if (printed++ < 20) std::printf("  FAIL %s (cycle %llu)\n", what, (unsigned long long)cycle);
        }
    }

    // expected grants of this cycle
    std::vector<int> arbitrate(bool in_reset) {
        std::vector<int> winner(PORTS, -1);
        for (int p = 0; p < PORTS; p++) {
            if (in_reset || (two_cycle(p) && granted_last[p])) continue;
            int scanner = p < 2 ? 0 : 1;
            if (requests[scanner].valid && port_of(requests[scanner]) == p) {
                winner[p] = scanner;
                continue;
            }
            int first = -1, above = -1;
            for (int l = 0; l < LANES; l++) {
                const Request& r = requests[2 + l];
                if (!r.valid || port_of(r) != p) continue;
                if (first < 0) first = l;
                if (above < 0 && l > last_lane[p]) above = l;
            }
            int lane = above >= 0 ? above : first;
            if (lane >= 0) winner[p] = 2 + lane;
        }
        return winner;
    }

    Request random_request(int reader) {
        Request r;
        r.valid = true;
        int choice = int(rng() % 100);
        if (reader == 0) {
            r.scale = choice < 3 ? 1 : 0;
        } else if (reader == 1) {
            r.scale = choice < 3 ? 0 : 1 + int(rng() % 8);
        } else {
            r.scale = choice < 2 ? 9 + int(rng() % 7) : int(rng() % 9);
        }
        r.tile_row = int(rng() % 256);
        r.tile_column = int(rng() % 160);
        return r;
    }

    // drive one cycle and check everything seen in it
    void tick(int load_percent, bool in_reset) {
        dut->clk = 0;
        dut->rst = in_reset;
        dut->eval();

        // requests: keep, replace, withdraw or start
        for (int r = 0; r < READERS; r++) {
            int dice = int(rng() % 100);
            if (requests[r].valid && dice < 80) continue;
            if (dice < 80 + load_percent / 5 || int(rng() % 100) < load_percent) requests[r] = random_request(r);
            else requests[r].valid = false;
        }
        dut->request_valid = 0;
        for (int w = 0; w < 6; w++) dut->request_flat[w] = 0;
        for (int r = 0; r < READERS; r++) {
            if (requests[r].valid) dut->request_valid |= 1u << r;
            uint32_t bits = requests[r].bits();
            for (int b = 0; b < 20; b++) {
                int bit = 20 * r + b;
                if ((bits >> b) & 1) dut->request_flat[bit / 32] |= 1u << (bit % 32);
            }
        }

        // strip data for requests presented two cycles ago, noise elsewhere
        for (int w = 0; w < PORTS * TILE_WORDS; w++) dut->strip_response_flat[w] = rng();
        auto data = due_strip_data.find(cycle);
        if (data != due_strip_data.end()) {
            for (auto& [port, request] : data->second)
                for (int w = 0; w < TILE_WORDS; w++) dut->strip_response_flat[port * TILE_WORDS + w] = tile_word(port, request, w);
            due_strip_data.erase(data);
        }
        dut->eval();

        // ready against the reference arbiter
        std::vector<int> winner = arbitrate(in_reset);
        uint32_t expect_ready = 0;
        for (int p = 0; p < PORTS; p++)
            if (winner[p] >= 0) expect_ready |= 1u << winner[p];
        check(dut->request_ready == expect_ready, "request_ready matches the reference arbiter");
        if (dut->request_ready != expect_ready && printed < 20)
            std::printf("    ready %03x, expected %03x\n", dut->request_ready, expect_ready);

        // strip requests registered in the previous cycle
        auto presented = due_strip_requests.find(cycle);
        uint32_t expect_strip = 0;
        if (presented != due_strip_requests.end()) {
            for (auto& [port, request] : presented->second) {
                expect_strip |= 1u << port;
                uint32_t bits = 0;
                for (int b = 0; b < 20; b++) {
                    int bit = 20 * port + b;
                    if ((dut->strip_request_flat[bit / 32] >> (bit % 32)) & 1) bits |= 1u << b;
                }
                check(bits == request.bits(), "strip request fields");
                due_strip_data[cycle + STRIP_LATENCY].push_back({port, request});
            }
            due_strip_requests.erase(presented);
        }
        check(dut->strip_request_valid == expect_strip, "strip_request_valid");

        // responses
        auto due = due_responses.find(cycle);
        uint32_t expect_valid = 0;
        if (due != due_responses.end()) {
            for (auto& [reader, request] : due->second) {
                expect_valid |= 1u << reader;
                int port = port_of(request);
                bool same = true;
                for (int w = 0; w < TILE_WORDS; w++)
                    same = same && dut->response_flat[reader * TILE_WORDS + w] == tile_word(port, request, w);
                check(same, "response tile from the right port");
            }
            due_responses.erase(due);
        }
        check(dut->response_valid == expect_valid, "response_valid exactly TILE_LATENCY after the request");

        // commit the reference state
        for (int p = 0; p < PORTS; p++) {
            granted_last[p] = winner[p] >= 0;
            if (winner[p] >= 2) last_lane[p] = winner[p] - 2;
            if (winner[p] >= 0) {
                int reader = winner[p];
                due_strip_requests[cycle + 1].push_back({p, requests[reader]});
                due_responses[cycle + TILE_LATENCY].push_back({reader, requests[reader]});
                accepted[reader]++;
                requests[reader].valid = false;
            }
        }
        if (in_reset) {
            clear_state();
            due_strip_data.clear();
        }

        dut->clk = 1;
        dut->eval();
        cycle++;
    }
};

}  // namespace

int main(int argc, char** argv) {
    Verilated::commandArgs(argc, argv);
    uint32_t seed = argc > 1 ? uint32_t(std::strtoul(argv[1], nullptr, 0)) : 1;
    long cycles = argc > 2 ? std::strtol(argv[2], nullptr, 0) : 20000;
    std::printf("crossbar, two-cycle ports %02x, seed %u, %ld cycles a phase\n", TWO_CYCLE_PORTS, seed, cycles);
    Bench bench(seed);

    for (int i = 0; i < 3; i++) bench.tick(0, true);

    struct Phase {
        const char* name;
        int load;
    };
    const Phase phases[] = {{"light load", 10}, {"heavy load", 100}, {"medium load", 50}};
    for (const Phase& phase : phases) {
        int failed_before = bench.failed;
        for (long i = 0; i < cycles; i++) bench.tick(phase.load, false);
        std::printf("phase %s: %s\n", phase.name, bench.failed == failed_before ? "ok" : "FAILED");
    }

    // reset in mid-traffic, then requests in the first cycle after it
    int failed_before = bench.failed;
    for (int i = 0; i < 4; i++) bench.tick(100, true);
    for (long i = 0; i < cycles / 4; i++) bench.tick(100, false);
    std::printf("phase reset in mid-traffic: %s\n", bench.failed == failed_before ? "ok" : "FAILED");

    std::printf("accepted:");
    for (int r = 0; r < READERS; r++) std::printf(" %llu", (unsigned long long)bench.accepted[r]);
    std::printf(" (scanner A, scanner B, lanes 0 to 6)\n");
    std::printf("%d passed, %d failed\n", bench.passed, bench.failed);
    return bench.failed == 0 ? 0 : 1;
}
