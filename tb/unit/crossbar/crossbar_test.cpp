// Crossbar unit test
#include "Vcrossbar_harness.h"
#include "verilated.h"

#include <algorithm>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <map>
#include <random>
#include <string>
#include <vector>

namespace {

constexpr int MAX_LANES = 8;
constexpr int MAX_READERS = 2 + MAX_LANES;
constexpr int PORTS = 7;
constexpr int STRIPS = 6;
constexpr int GROUPS = 2;
constexpr int BUS_LANES = 4;
constexpr int FIRST_LANE = 2;
constexpr int STRIP_LATENCY = 2;
constexpr int TILE_LATENCY = 4;
constexpr int TILE_WORDS = 8;
constexpr int REQUEST_BITS = 20;
#ifndef TWO_CYCLE_PORTS
#define TWO_CYCLE_PORTS 0
#endif

// lanes of the design, read from the harness before the first cycle
int LANES = 0;
int READERS = FIRST_LANE;

bool two_cycle(int port) { return (TWO_CYCLE_PORTS >> port) & 1; }
int group_of(int lane) { return lane / BUS_LANES; }
int group_first(int group) { return BUS_LANES * group; }
int group_size(int group) { return std::max(0, std::min(BUS_LANES, LANES - BUS_LANES * group)); }
int scanner_of(int port) { return port < 2 ? 0 : 1; }
bool is_lane(int reader) { return reader >= FIRST_LANE; }

uint32_t group_readers(int group) {
    return ((1u << group_size(group)) - 1) << (FIRST_LANE + group_first(group));
}

int bit_count(uint32_t bits) { return __builtin_popcount(bits); }

struct Request {
    bool valid = false;
    int scale = 0, tile_row = 0, tile_column = 0;
    uint32_t bits() const { return uint32_t(scale) << 16 | uint32_t(tile_row) << 8 | uint32_t(tile_column); }
};

// Scale 0 on ports 0 and 1, scales 1 and 2 on ports 2 and 3, scales 3 and 4
// on ports 4 and 5, each by the low bit of the tile column, and scales 5 to 8
// on port 6
int parity_of(const Request& r) { return r.tile_column & 1; }

int port_of(const Request& r) {
    if (r.scale == 0) return parity_of(r);
    if (r.scale <= 2) return 2 + parity_of(r);
    if (r.scale <= 4) return 4 + parity_of(r);
    if (r.scale <= 8) return 6;
    return -1;
}

int strip_of(const Request& r) { return r.scale <= 4 ? r.scale : 5; }
int region_of(const Request& r) { return r.scale <= 4 ? parity_of(r) : 0; }

// the reader that owns a port, and whether a reader may take a request at all
bool may_take(int reader, const Request& r) {
    int p = port_of(r);
    if (p < 0) return false;
    return is_lane(reader) || scanner_of(p) == reader;
}

// the tile that region region_of(r) of strip strip_of(r) holds for a request
uint32_t tile_word(const Request& r, int word) {
    uint32_t place = uint32_t(strip_of(r) * 2 + region_of(r) + 1);
    uint32_t h = r.bits() * 2654435761u ^ place * 40503u ^ uint32_t(word) * 97u;
    h ^= h >> 13;
    h *= 0x5bd1e995u;
    return h ^ (h >> 15);
}

struct Decision {
    int winner[PORTS];
    bool wants[GROUPS][PORTS] = {};
    bool free[PORTS];
    bool candidate[MAX_LANES] = {};
    int candidates[GROUPS] = {};
    int accepted_lane[GROUPS] = {-1, -1};
};

// Rules 1 to 3 and the port owners
class PortRules {
public:
    int owner[PORTS];
    bool took[PORTS];
    int lane_group_served[PORTS];
    bool owner_new[PORTS];

    PortRules() { reset(); }

    void reset() {
        for (int p = 0; p < PORTS; p++) {
            owner[p] = 0;
            owner_new[p] = false;
            took[p] = false;
            lane_group_served[p] = -1;
        }
    }

    void find_candidates(const Request* requests, Decision& d) const {
        // block two-cycle ports
        for (int p = 0; p < PORTS; p++) {
            d.winner[p] = -1;
            d.free[p] = !(two_cycle(p) && took[p]);
        }

        // give scanners their own ports
        for (int s = 0; s < 2; s++) {
            int p = requests[s].valid ? port_of(requests[s]) : -1;
            if (p >= 0 && scanner_of(p) == s && d.free[p]) d.winner[p] = s;
        }

        // collect each group's ports
        for (int l = 0; l < LANES; l++) {
            const Request& r = requests[FIRST_LANE + l];
            int p = r.valid ? port_of(r) : -1;
            if (p >= 0) d.wants[group_of(l)][p] = true;
        }

        // mark the lanes whose group may take their free port
        for (int l = 0; l < LANES; l++) {
            const Request& r = requests[FIRST_LANE + l];
            int p = r.valid ? port_of(r) : -1;
            int g = group_of(l);
            d.candidate[l] = p >= 0 && d.free[p] && d.winner[p] < 0 && (owner[p] == g || !d.wants[1 - g][p]);
        }
    }

    void advance(const int* winner, const bool wants[GROUPS][PORTS]) {
        // Move the owners first, because the rule reads the groups served in the
        // cycle before.
        for (int p = 0; p < PORTS; p++) {
            int holder = owner[p];
            int other = 1 - holder;
            owner_new[p] = wants[other][p] && (!wants[holder][p] || lane_group_served[p] == holder);
            if (owner_new[p]) owner[p] = other;
        }

        for (int p = 0; p < PORTS; p++) {
            took[p] = winner[p] >= 0;
            lane_group_served[p] = is_lane(winner[p]) ? group_of(winner[p] - FIRST_LANE) : -1;
        }
    }
};

// Reference arbiter
class Reference {
public:
    PortRules rules;
    std::vector<int> order[GROUPS];

    Reference() { reset(); }

    void reset() {
        rules.reset();
        for (int g = 0; g < GROUPS; g++) {
            order[g].clear();
            for (int i = 0; i < group_size(g); i++) order[g].push_back(group_first(g) + i);
        }
    }

    Decision decide(const Request* requests) const {
        Decision d;
        rules.find_candidates(requests, d);

        // take each group's first candidate in its service order
        for (int g = 0; g < GROUPS; g++) {
            for (int l : order[g]) {
                if (!d.candidate[l]) continue;
                d.candidates[g]++;
                if (d.accepted_lane[g] < 0) d.accepted_lane[g] = l;
            }
        }

        // place the accepted lanes
        for (int g = 0; g < GROUPS; g++) {
            int l = d.accepted_lane[g];
            if (l < 0) continue;
            int p = port_of(requests[FIRST_LANE + l]);
            if (d.winner[p] >= 0) {
                std::printf("  reference error: two lanes on port %d\n", p);
                std::exit(2);
            }
            d.winner[p] = FIRST_LANE + l;
        }
        return d;
    }

    void advance(const Decision& d) {
        rules.advance(d.winner, d.wants);

        // move each accepted lane to the end of its group's order
        for (int g = 0; g < GROUPS; g++) {
            int l = d.accepted_lane[g];
            if (l < 0) continue;
            order[g].erase(std::find(order[g].begin(), order[g].end(), l));
            order[g].push_back(l);
        }
    }
};

// Candidate cycles each lane has lost since its last service, counted from
// the crossbar's own grants, so that a wrong grant cannot hide in the
// reference's state.
class PassMonitor {
public:
    PortRules rules;
    Decision seen;
    int lost[MAX_LANES] = {};

    void observe(const Request* requests, uint32_t ready, bool in_reset) {
        if (in_reset) {
            rules.reset();
            for (int l = 0; l < LANES; l++) lost[l] = 0;
            return;
        }
        Decision& d = seen;
        d = Decision();
        rules.find_candidates(requests, d);
        int winner[PORTS];
        for (int p = 0; p < PORTS; p++) winner[p] = -1;
        for (int r = 0; r < READERS; r++) {
            int p = requests[r].valid ? port_of(requests[r]) : -1;
            if (((ready >> r) & 1) && p >= 0 && winner[p] < 0) winner[p] = r;
        }
        for (int l = 0; l < LANES; l++) {
            if ((ready >> (FIRST_LANE + l)) & 1) lost[l] = 0;
            else if (d.candidate[l]) lost[l]++;
        }
        rules.advance(winner, d.wants);
    }
};
// Bounded keeps each scanner off each port once in every FREE_PERIOD cycles and
// lanes on their requests until accepted, which the wait bound in cycles
// assumes. ReviewD1 is the traffic of review case D1. Script leaves the
// requests to the directed cases.
enum class LaneTraffic { Spread, ScaleZero, OnePort, Bounded, ReviewD1, Script };

constexpr int FREE_PERIOD = 8;
constexpr int REVIEW_D1_FREE_CYCLES = 3;
constexpr long REVIEW_D1_WAIT = REVIEW_D1_FREE_CYCLES * FREE_PERIOD;

int pass_bound(int group) { return group_size(group) - 1; }

long wait_bound(int group) {
    long lanes = group_size(group), others = group_size(1 - group);
    return lanes * (others + 1) * FREE_PERIOD + 2 * (lanes - 1);
}

struct Phase {
    const char* name;
    long cycles;
    int scanner_load;
    int lane_load;
    LaneTraffic lanes;
    bool lanes_hold;
    int resets_per_mille;
};

const Phase SCRIPT = {"directed", 0, 0, 0, LaneTraffic::Script, true, 0};

bool timed(const Phase& phase) { return phase.lanes == LaneTraffic::Bounded || phase.lanes == LaneTraffic::ReviewD1; }

struct Grant {
    int reader;
    int port;
    Request request;
};

struct Wait {
    bool active = false;
    bool flagged = false;
    uint64_t start = 0;
    int free_cycles = 0;
};

// what the directed cases look back on
struct Snapshot {
    uint32_t ready = 0;
    uint32_t strip_valid = 0;
    Request strip[PORTS];
    uint32_t response_valid = 0;
    uint32_t response_right = 0;
};

class Bench {
public:
    Vcrossbar_harness* dut = new Vcrossbar_harness;
    std::mt19937 rng;
    uint64_t cycle = 0;
    long passed = 0, failed = 0;
    int printed = 0;

    Reference reference;
    PassMonitor monitor;
    Request requests[MAX_READERS];
    std::vector<bool> reset_at;
    std::map<uint64_t, std::vector<Grant>> reference_grants;
    std::map<uint64_t, std::vector<Grant>> dut_grants;
    std::map<uint64_t, std::vector<Grant>> strip_data;
    std::map<std::string, long> failures;
    std::map<std::string, long> coverage;
    uint64_t accepted[MAX_READERS] = {};
    long first_reset_strip[2] = {}, first_reset_response[2] = {};
    int reset_left = 0;

    // timed phases
    std::vector<int> steady_ports;
    long phase_cycle = 0;
    int review_offset = 0;
    int scanner_port[2] = {-1, -1};
    int scanner_run[PORTS] = {};
    Wait waits[MAX_LANES];
    long longest_wait[MAX_LANES] = {};
    int most_free_cycles[MAX_LANES] = {};
    int most_lost[MAX_LANES] = {};

    // directed cases
    bool recording = false;
    uint32_t response_right = 0;
    std::map<uint64_t, Snapshot> history;

    explicit Bench(uint32_t seed) : rng(seed) {
        for (int p = 0; p < PORTS; p++)
            if (!two_cycle(p)) steady_ports.push_back(p);
        dut->clk = 0;
        dut->rst = 1;
        dut->eval();
    }
    ~Bench() {
        dut->final();
        delete dut;
    }

    void check(bool ok, const char* what) {
        if (ok) {
            passed++;
            return;
        }
        failed++;
        failures[what]++;
        if (printed++ < 20) std::printf("  FAIL %s (cycle %llu)\n", what, (unsigned long long)cycle);
    }

    Request random_request(int reader, LaneTraffic lanes) {
        Request r;
        r.valid = true;
        r.tile_row = int(rng() % 256);
        r.tile_column = int(rng() % 256);
        int choice = int(rng() % 100);
        if (reader == 0) {
            r.scale = choice < 2 ? 9 + int(rng() % 7) : choice < 5 ? 1 : 0;
        } else if (reader == 1) {
            r.scale = choice < 2 ? 9 + int(rng() % 7) : choice < 5 ? 0 : 1 + int(rng() % 8);
        } else if (lanes == LaneTraffic::ScaleZero && choice < 90) {
            r.scale = 0;
        } else if (lanes == LaneTraffic::OnePort && choice < 90) {
            r.scale = 3 + int(rng() % 2);
            r.tile_column &= ~1;
        } else {
            r.scale = choice < 2 ? 9 + int(rng() % 7) : int(rng() % 9);
        }
        return r;
    }

    Request request_on(int port) {
        Request r;
        r.valid = true;
        r.tile_row = int(rng() % 256);
        r.tile_column = int(rng() % 256);
        if (port < 6) r.tile_column = (r.tile_column & ~1) | (port & 1);
        r.scale = port < 2 ? 0 : port < 4 ? 1 + int(rng() % 2) : port < 6 ? 3 + int(rng() % 2) : 5 + int(rng() % 4);
        return r;
    }

    Request request_at(int scale, int parity) {
        Request r;
        r.valid = true;
        r.scale = scale;
        r.tile_row = int(rng() % 256);
        r.tile_column = 2 * int(rng() % 128) + parity;
        return r;
    }

    int steady_port(int first, int last) {
        std::vector<int> ports;
        for (int p : steady_ports)
            if (p >= first && p <= last) ports.push_back(p);
        return ports.empty() ? -1 : ports[rng() % ports.size()];
    }

    // keep, replace, withdraw or start each request
    void drive_random(const Phase& phase) {
        for (int r = 0; r < READERS; r++) {
            int load = is_lane(r) ? phase.lane_load : phase.scanner_load;
            if (requests[r].valid && is_lane(r) && phase.lanes_hold) continue;
            int dice = int(rng() % 100);
            if (requests[r].valid && dice < 80) continue;
            if (dice < 80 + load / 5 || int(rng() % 100) < load) requests[r] = random_request(r, phase.lanes);
            else requests[r].valid = false;
        }
    }

    // scanners stay on a port and leave it before FREE_PERIOD cycles are up
    void drive_bounded(const Phase& phase) {
        for (int s = 0; s < 2; s++) {
            int& port = scanner_port[s];
            if (port < 0 || rng() % 100 < 5) port = rng() % 10 == 0 ? -1 : s == 0 ? steady_port(0, 1) : steady_port(2, 6);
            bool leave = port < 0 || scanner_run[port] >= FREE_PERIOD - 1 || rng() % 100 < 3;
            requests[s].valid = false;
            if (!leave) requests[s] = request_on(port);
        }
        for (int l = 0; l < LANES; l++) {
            Request& r = requests[FIRST_LANE + l];
            if (r.valid || int(rng() % 100) >= phase.lane_load) continue;
            int choice = int(rng() % 100);
            int port = choice < 50 ? steady_port(0, 0) : choice < 70 ? steady_port(2, 2) : steady_port(0, PORTS - 1);
            if (port >= 0) r = request_on(port);
        }
    }

    // scanner A on port 0 in 7 of 8 cycles, lane 0 on port 0, lanes 2 and 3 on
    // port 2 in every cycle, group 1 away from both ports
    void drive_review_d1() {
        bool free_cycle = (phase_cycle + review_offset) % FREE_PERIOD == FREE_PERIOD - 1;
        requests[0].valid = false;
        if (!free_cycle) requests[0] = request_on(0);
        else if (rng() % 2) requests[0] = request_on(1);
        int port = 3 + int(rng() % 2);
        requests[1].valid = false;
        if (rng() % 2 && scanner_run[port] < FREE_PERIOD - 1) requests[1] = request_on(port);

        Request* lane = requests + FIRST_LANE;
        if (!lane[0].valid && rng() % 4 == 0) lane[0] = request_on(0);
        lane[1].valid = false;
        for (int l = 2; l < 4; l++)
            if (!lane[l].valid) lane[l] = request_on(2);
        for (int l = 4; l < LANES; l++)
            if (!lane[l].valid && rng() % 2) lane[l] = request_on(3 + int(rng() % 2));
    }

    void drive_requests(const Phase& phase) {
        bool was_valid[MAX_READERS];
        for (int r = 0; r < READERS; r++) was_valid[r] = requests[r].valid;
        if (phase.lanes == LaneTraffic::Bounded) drive_bounded(phase);
        else if (phase.lanes == LaneTraffic::ReviewD1) drive_review_d1();
        else if (phase.lanes != LaneTraffic::Script) drive_random(phase);

        // start the wait of every new lane request
        for (int l = 0; l < LANES; l++)
            if (timed(phase) && requests[FIRST_LANE + l].valid && !was_valid[FIRST_LANE + l]) waits[l] = {true, false, cycle, 0};

        // count the cycles each scanner has held each port
        for (int p = 0; p < PORTS; p++) {
            const Request& scanner = requests[scanner_of(p)];
            scanner_run[p] = scanner.valid && port_of(scanner) == p ? scanner_run[p] + 1 : 0;
            if (timed(phase)) check(scanner_run[p] < FREE_PERIOD, "stimulus: scanner leaves its port free once in every F cycles");
        }

        dut->request_valid = 0;
        for (int w = 0; w < (MAX_READERS * REQUEST_BITS + 31) / 32; w++) dut->request_flat[w] = 0;
        for (int r = 0; r < READERS; r++) {
            if (requests[r].valid) dut->request_valid |= 1u << r;
            uint32_t bits = requests[r].bits();
            for (int b = 0; b < REQUEST_BITS; b++) {
                int bit = REQUEST_BITS * r + b;
                if ((bits >> b) & 1) dut->request_flat[bit / 32] |= 1u << (bit % 32);
            }
        }
    }

    // Answer the strip requests of two cycles ago with noise elsewhere. A port
    // reads one region of a strip, so a request that its region does not hold
    // gets noise as well.
    void drive_strips() {
        for (int w = 0; w < PORTS * TILE_WORDS; w++) dut->strip_response_flat[w] = rng();
        auto due = strip_data.find(cycle);
        if (due == strip_data.end()) return;
        for (const Grant& g : due->second) {
            if (port_of(g.request) != g.port) {
                coverage["request presented on a port that does not hold it"]++;
                continue;
            }
            for (int w = 0; w < TILE_WORDS; w++) dut->strip_response_flat[g.port * TILE_WORDS + w] = tile_word(g.request, w);
        }
        strip_data.erase(due);
    }

    Request strip_request(int port) const {
        uint32_t bits = 0;
        for (int b = 0; b < REQUEST_BITS; b++) {
            int bit = REQUEST_BITS * port + b;
            if ((dut->strip_request_flat[bit / 32] >> (bit % 32)) & 1) bits |= 1u << b;
        }
        Request r;
        r.valid = (dut->strip_request_valid >> port) & 1;
        r.scale = int(bits >> 16);
        r.tile_row = int(bits >> 8 & 0xff);
        r.tile_column = int(bits & 0xff);
        return r;
    }

    bool response_is(int reader, const Request& request) const {
        for (int w = 0; w < TILE_WORDS; w++)
            if (dut->response_flat[reader * TILE_WORDS + w] != tile_word(request, w)) return false;
        return true;
    }

    bool reset_between(uint64_t first, uint64_t last) const {
        for (uint64_t c = first; c <= last && c < reset_at.size(); c++)
            if (reset_at[c]) return true;
        return false;
    }

    // check the invariants from the outputs alone
    void check_invariants() {
        uint32_t ready = dut->request_ready;
        uint32_t valid = dut->request_valid;
        uint32_t response_valid = dut->response_valid;
        response_right = 0;

        check((ready & ~valid) == 0, "ready only with a request");
        for (int g = 0; g < GROUPS; g++) {
            check(bit_count(ready & group_readers(g)) <= 1, "at most one lane of a group accepted a cycle");
            check(bit_count(response_valid & group_readers(g)) <= 1, "at most one lane response of a group a cycle");
        }
        int on_port[PORTS] = {};
        for (int r = 0; r < READERS; r++) {
            if (!((ready >> r) & 1)) continue;
            check(may_take(r, requests[r]), "ready only for a request on a port the reader may take");
            int p = port_of(requests[r]);
            if (p < 0) continue;
            on_port[p]++;
            dut_grants[cycle].push_back({r, p, requests[r]});
        }
        for (int p = 0; p < PORTS; p++) check(on_port[p] <= 1, "at most one request accepted on a port");

        // match every response with its request
        auto due = dut_grants.find(cycle - TILE_LATENCY);
        for (int r = 0; r < READERS; r++) {
            if (!((response_valid >> r) & 1)) continue;
            const Grant* grant = nullptr;
            if (cycle >= TILE_LATENCY && due != dut_grants.end())
                for (const Grant& g : due->second)
                    if (g.reader == r) grant = &g;
            check(grant != nullptr, "response only TILE_LATENCY after an accepted request");
            if (!grant) continue;
            bool right = response_is(r, grant->request);
            check(right, "response is the tile requested, from the strip and region of its scale and tile column");
            if (right) response_right |= 1u << r;
        }
        if (cycle >= TILE_LATENCY) dut_grants.erase(cycle - TILE_LATENCY);
    }

    // Count the candidate cycles in which each lane is passed, from the
    // crossbar's grants, and hold the count to the bound of the service order.
    void check_passes(bool in_reset) {
        monitor.observe(requests, dut->request_ready, in_reset);
        if (in_reset) return;
        for (int l = 0; l < LANES; l++) {
            int g = group_of(l);
            most_lost[l] = std::max(most_lost[l], monitor.lost[l]);
            if (monitor.lost[l] == pass_bound(g) && pass_bound(g) > 0) coverage[passed_label(g)]++;
            if (monitor.seen.candidate[l] && monitor.lost[l] > 0)
                check(monitor.lost[l] <= pass_bound(g), "lane passed in at most as many candidate cycles as its group has other lanes");
        }
    }

    static std::string passed_label(int group) {
        return "lane passed in " + std::to_string(pass_bound(group)) + " candidate cycles in group " + std::to_string(group);
    }

    // hold every wait of a timed phase to its bound
    void check_waits(const Phase& phase, bool in_reset) {
        if (!timed(phase)) return;
        bool review = phase.lanes == LaneTraffic::ReviewD1;
        for (int l = 0; l < LANES; l++) {
            Wait& w = waits[l];
            if (!w.active) continue;
            if (in_reset || !requests[FIRST_LANE + l].valid) {
                w.active = false;
                continue;
            }
            if (review && l != 0) continue;

            int p = port_of(requests[FIRST_LANE + l]);
            if (p >= 0 && monitor.seen.free[p] && monitor.seen.winner[p] < 0) w.free_cycles++;
            long waited = long(cycle - w.start);
            bool served = (dut->request_ready >> (FIRST_LANE + l)) & 1;
            long bound = review ? REVIEW_D1_WAIT - 1 : wait_bound(group_of(l));
            bool late = waited > bound || (!served && waited == bound);
            if (review) late = late || w.free_cycles > REVIEW_D1_FREE_CYCLES || (!served && w.free_cycles == REVIEW_D1_FREE_CYCLES);
            const char* what = review ? "review case D1: lane 0 served in one of its first 3 free cycles of port 0, within 24 cycles"
                                      : "lane served within n_g (n_h + 1) F + 2 (n_g - 1) cycles";
            if (served || late) {
                longest_wait[l] = std::max(longest_wait[l], waited);
                most_free_cycles[l] = std::max(most_free_cycles[l], w.free_cycles);
            }
            if (late && !w.flagged) {
                check(false, what);
                if (printed < 20) std::printf("    lane %d waited %ld cycles and %d free cycles of port %d\n", l, waited, w.free_cycles, p);
                w.flagged = true;
            } else if (served && !w.flagged) {
                check(true, what);
            }
            if (served) w.active = false;
        }
    }

    void check_strip_requests(bool in_reset) {
        // Accept a withheld request in the first cycle of a reset, where a
        // registered output may still show the grant of the cycle before.
        auto granted = reference_grants.find(cycle - 1);
        bool first_reset = in_reset && cycle > 0 && !reset_at[cycle - 1];
        uint32_t expected = 0;
        if (cycle > 0 && granted != reference_grants.end()) {
            for (const Grant& g : granted->second) {
                expected |= 1u << g.port;
                Request presented = strip_request(g.port);
                if (first_reset) first_reset_strip[presented.valid]++;
                if (!presented.valid && first_reset) continue;
                check(presented.valid, "strip request presented the cycle after the grant");
                check(presented.bits() == g.request.bits(), "strip request fields");
            }
        }
        uint32_t presented = dut->strip_request_valid;
        check((presented & ~expected) == 0, "no strip request without a grant the cycle before");

        // answer every presented request
        for (int p = 0; p < PORTS; p++) {
            Request r = strip_request(p);
            if (r.valid) strip_data[cycle + STRIP_LATENCY].push_back({-1, p, r});
        }
    }

    void check_responses(bool in_reset) {
        uint32_t must = 0, may = 0;
        std::vector<Grant> due;
        if (cycle >= TILE_LATENCY) {
            auto found = reference_grants.find(cycle - TILE_LATENCY);
            if (found != reference_grants.end()) due = found->second;
            reference_grants.erase(cycle - TILE_LATENCY);
        }
        // allow a response in the first cycle of a reset, for the same reason
        for (const Grant& g : due) {
            bool dropped = reset_between(cycle - TILE_LATENCY + 1, cycle - 1);
            if (dropped) {
                coverage["response dropped by a reset"]++;
            } else if (in_reset) {
                may |= 1u << g.reader;
                first_reset_response[(dut->response_valid >> g.reader) & 1]++;
            } else {
                must |= 1u << g.reader;
            }
        }
        uint32_t shown = dut->response_valid;
        check((shown & ~may) == must, "response_valid exactly TILE_LATENCY after the request");
        if ((shown & ~may) != must && printed < 20)
            std::printf("    response_valid %03x, expected %03x\n", shown, must);

        // compare the tile on every lane of the bus
        for (const Grant& g : due) {
            if (!((shown >> g.reader) & 1)) continue;
            if (!is_lane(g.reader)) {
                check(response_is(g.reader, g.request), "scanner response is the tile of its request");
                continue;
            }
            int group = group_of(g.reader - FIRST_LANE);
            for (int l = group_first(group); l < group_first(group) + group_size(group); l++)
                check(response_is(FIRST_LANE + l, g.request), "lane response tile on every lane of the group");
        }
    }

    void check_ready(const Decision& d, bool in_reset) {
        uint32_t expected = 0;
        if (!in_reset)
            for (int p = 0; p < PORTS; p++)
                if (d.winner[p] >= 0) expected |= 1u << d.winner[p];
        check(dut->request_ready == expected, "request_ready matches the reference arbiter");
        if (dut->request_ready != expected && printed < 20) {
            std::printf("    ready %03x, expected %03x, owners", dut->request_ready, expected);
            for (int p = 0; p < PORTS; p++) std::printf(" %d", reference.rules.owner[p]);
            std::printf(", orders");
            for (int g = 0; g < GROUPS; g++) {
                std::printf(" ");
                for (int l : reference.order[g]) std::printf("%d", l);
            }
            std::printf(", requests");
            for (int r = 0; r < READERS; r++) std::printf(" %d", requests[r].valid ? port_of(requests[r]) : -1);
            std::printf("\n");
        }
    }

    void count_coverage(const Decision& d) {
        const PortRules& rules = reference.rules;
        for (int p = 0; p < PORTS; p++) {
            bool lane_wants = d.wants[0][p] || d.wants[1][p];
            const Request& scanner = requests[scanner_of(p)];
            bool scanner_wants = scanner.valid && port_of(scanner) == p;
            if (!d.free[p] && (lane_wants || scanner_wants)) coverage["two-cycle port held"]++;
            if (d.winner[p] >= 0 && d.winner[p] < FIRST_LANE && lane_wants) coverage["scanner ahead of a lane"]++;
            int holder = rules.owner[p];
            if (d.wants[0][p] && d.wants[1][p] && rules.lane_group_served[p] == holder) {
                coverage["owner hands over after its service"]++;
                if (rules.owner_new[p]) coverage["new owner hands over after a service it took unowned"]++;
            }
            if (d.wants[1 - holder][p] && !d.wants[holder][p]) coverage["owner hands over a port it does not want"]++;
            if (is_lane(d.winner[p]) && group_of(d.winner[p] - FIRST_LANE) != holder) coverage["group served on a port it does not own"]++;
        }

        // the pairs of ports that split a scale by tile column parity
        for (int pair = 0; pair < 3; pair++) {
            int even = d.winner[2 * pair], odd = d.winner[2 * pair + 1];
            if (even < 0 || odd < 0) continue;
            if (requests[even].scale == requests[odd].scale) coverage["both parities of one scale taken in a cycle"]++;
            if (is_lane(even) != is_lane(odd) && requests[even].scale == requests[odd].scale)
                coverage["scanner and lane on one scale, both parities, in a cycle"]++;
        }

        for (int g = 0; g < GROUPS; g++) {
            if (d.candidates[g] >= 2) coverage["choice among candidates"]++;
            int accepted_lane = d.accepted_lane[g];
            for (int lane = group_first(g); lane < group_first(g) + group_size(g); lane++) {
                const Request& r = requests[FIRST_LANE + lane];
                int p = r.valid ? port_of(r) : -1;
                if (p >= 0 && d.free[p] && d.winner[p] < 0 && rules.owner[p] != g && d.wants[1 - g][p])
                    coverage["group kept off a free port by the owner"]++;
                if (accepted_lane >= 0 && lane < accepted_lane && d.candidate[lane])
                    coverage["candidate served ahead of a lower-numbered one"]++;
            }
            if (accepted_lane < 0) continue;
            for (int lane : reference.order[g]) {
                if (lane == accepted_lane) break;
                if (!requests[FIRST_LANE + lane].valid) coverage["idle lane keeps its place ahead of the served one"]++;
            }
        }
        if (d.accepted_lane[0] >= 0 && d.accepted_lane[1] >= 0) coverage["both groups served in a cycle"]++;
    }

    // drive one cycle and check everything seen in it
    void tick(const Phase& phase, bool in_reset) {
        dut->clk = 0;
        dut->rst = in_reset;
        reset_at.push_back(in_reset);
        drive_requests(phase);
        drive_strips();
        dut->eval();

        Decision d = reference.decide(requests);
        check_ready(d, in_reset);
        check_strip_requests(in_reset);
        check_responses(in_reset);
        check_invariants();
        check_passes(in_reset);
        check_waits(phase, in_reset);
        if (!in_reset) count_coverage(d);

        if (recording) {
            Snapshot& s = history[cycle];
            s.ready = dut->request_ready;
            s.strip_valid = dut->strip_request_valid;
            for (int p = 0; p < PORTS; p++) s.strip[p] = strip_request(p);
            s.response_valid = dut->response_valid;
            s.response_right = response_right;
        }

        // step the reference
        if (in_reset) {
            reference.reset();
        } else {
            for (int p = 0; p < PORTS; p++)
                if (d.winner[p] >= 0) reference_grants[cycle].push_back({d.winner[p], p, requests[d.winner[p]]});
            reference.advance(d);
        }

        // retire the accepted requests
        for (int r = 0; r < READERS; r++) {
            if (!((dut->request_ready >> r) & 1) || !requests[r].valid) continue;
            accepted[r]++;
            requests[r].valid = false;
        }

        dut->clk = 1;
        dut->eval();
        cycle++;
        phase_cycle++;
    }

    void print_lanes(const char* label, const long* values) const {
        std::printf("  %s:", label);
        for (int l = 0; l < LANES; l++) std::printf(" %ld", values[l]);
        std::printf(" (lanes 0 to %d)\n", LANES - 1);
    }

    bool run(const Phase& phase) {
        long failed_before = failed;
        uint64_t served_before[MAX_READERS];
        for (int r = 0; r < READERS; r++) served_before[r] = accepted[r];
        phase_cycle = 0;
        for (int l = 0; l < LANES; l++) {
            waits[l] = Wait();
            longest_wait[l] = 0;
            most_free_cycles[l] = 0;
            most_lost[l] = 0;
        }

        // start a timed phase with no request in flight
        if (timed(phase)) {
            for (Request& r : requests) r.valid = false;
            scanner_port[0] = scanner_port[1] = -1;
            for (int p = 0; p < PORTS; p++) scanner_run[p] = 0;
            review_offset = int(rng() % FREE_PERIOD);
        }

        for (long i = 0; i < phase.cycles; i++) {
            if (reset_left == 0 && phase.resets_per_mille > 0 && int(rng() % 1000) < phase.resets_per_mille)
                reset_left = 1 + int(rng() % 3);
            bool in_reset = reset_left > 0;
            if (reset_left > 0) reset_left--;
            tick(phase, in_reset);
        }

        std::printf("phase %s: %s (%ld failed)\n", phase.name, failed == failed_before ? "ok" : "FAILED", failed - failed_before);
        long lost[MAX_LANES];
        for (int l = 0; l < LANES; l++) lost[l] = most_lost[l];
        std::string label = "most candidate cycles passed, bound " + std::to_string(pass_bound(0));
        if (group_size(1) > 0) label += " and " + std::to_string(pass_bound(1));
        print_lanes(label.c_str(), lost);
        if (phase.lanes == LaneTraffic::Bounded) {
            std::string bound = "longest wait in cycles, bound " + std::to_string(wait_bound(0));
            if (group_size(1) > 0) bound += " and " + std::to_string(wait_bound(1));
            for (int l = 0; l < LANES; l++) lost[l] = longest_wait[l];
            print_lanes(bound.c_str(), lost);
        }
        if (phase.lanes == LaneTraffic::ReviewD1)
            std::printf("  lane 0: %llu served, longest wait %ld cycles (bound %ld) and %d free cycles of port 0 (bound %d)\n",
                        (unsigned long long)(accepted[FIRST_LANE] - served_before[FIRST_LANE]), longest_wait[0],
                        REVIEW_D1_WAIT - 1, most_free_cycles[0], REVIEW_D1_FREE_CYCLES);
        return failed == failed_before;
    }

    // directed cases

    void clear_requests() {
        for (Request& r : requests) r.valid = false;
    }

    // withdraw what is left and wait until every response is out
    void settle() {
        clear_requests();
        for (int i = 0; i < TILE_LATENCY + 2; i++) tick(SCRIPT, false);
    }

    const Snapshot& seen(uint64_t at) { return history[at]; }
    bool ready_at(uint64_t at, int reader) { return (seen(at).ready >> reader) & 1; }

    // a request accepted in cycle at: presented on its port, answered with its tile
    bool delivered(uint64_t at, int reader, const Request& r) {
        int p = port_of(r);
        const Snapshot& next = seen(at + 1);
        const Snapshot& answer = seen(at + TILE_LATENCY);
        return ((next.strip_valid >> p) & 1) && next.strip[p].bits() == r.bits() && ((answer.response_valid >> reader) & 1) &&
               ((answer.response_right >> reader) & 1);
    }

    void begin_directed() {
        settle();
        history.clear();
        recording = true;
    }

    void end_directed(const char* name, long failed_before) {
        settle();
        recording = false;
        history.clear();
        std::printf("directed %s: %s (%ld failed)\n", name, failed == failed_before ? "ok" : "FAILED", failed - failed_before);
    }

    // Every reader asks alone for every scale and parity. Its request must be
    // accepted exactly when the reader may take the port, presented on that
    // port only and answered from the strip and region of the request.
    void map_sweep() {
        long failed_before = failed;
        begin_directed();
        int taken = 0, refused = 0;
        for (int kind = 0; kind < 3; kind++) {
            for (int scale = 0; scale < 16; scale++) {
                for (int parity = 0; parity < 2; parity++) {
                    int reader = kind < 2 ? kind : FIRST_LANE + (2 * scale + parity) % LANES;
                    Request r = request_at(scale, parity);
                    requests[reader] = r;
                    uint64_t at = cycle;
                    tick(SCRIPT, false);
                    settle();

                    bool expected = may_take(reader, r);
                    bool took = ready_at(at, reader);
                    expected ? taken++ : refused++;
                    check(took == expected, "map: a request is accepted exactly when its reader may take its port");
                    if (took != expected && printed < 20)
                        std::printf("    reader %d scale %d parity %d: %s\n", reader, scale, parity, took ? "accepted" : "refused");
                    if (!expected) {
                        check(seen(at + 1).strip_valid == 0, "map: no strip request for a refused request");
                        continue;
                    }
                    int p = port_of(r);
                    check(seen(at + 1).strip_valid == 1u << p, "map: strip request on the port of its scale and tile column parity");
                    if (seen(at + 1).strip_valid != 1u << p && printed < 20)
                        std::printf("    scale %d parity %d: strip requests %02x, expected port %d\n", scale, parity, seen(at + 1).strip_valid, p);
                    check(delivered(at, reader, r), "map: response is the tile of the request's strip and region");
                }
            }
        }
        std::printf("map sweep: %d requests to accept and %d to refuse over scales 0 to 15, both parities\n", taken, refused);
        end_directed("map sweep", failed_before);
    }

    // Scanner A walks a row of tile columns, one a cycle, while two lanes
    // keep asking for scale 0 at random columns.
    void scanner_a_walk() {
        long failed_before = failed;
        begin_directed();
        int row = int(rng() % 256);
        int stalls = 0, beside = 0, lanes_on_scanner_port = 0;
        std::vector<std::pair<uint64_t, int>> walk;
        for (int column = 0; column < 160 && stalls < 100;) {
            requests[0] = {true, 0, row, column};
            for (int l = 0; l < std::min(LANES, 2); l++)
                if (!requests[FIRST_LANE + l].valid) requests[FIRST_LANE + l] = request_at(0, int(rng() % 2));
            Request lane_requests[MAX_LANES];
            for (int l = 0; l < LANES; l++) lane_requests[l] = requests[FIRST_LANE + l];
            uint64_t at = cycle;
            tick(SCRIPT, false);
            if (!ready_at(at, 0)) {
                stalls++;
                continue;
            }
            walk.push_back({at, column});
            for (int l = 0; l < LANES; l++) {
                if (!ready_at(at, FIRST_LANE + l)) continue;
                if (port_of(lane_requests[l]) == 1 - (column & 1)) beside++;
                if (port_of(lane_requests[l]) == (column & 1)) lanes_on_scanner_port++;
            }
            column++;
        }
        settle();
        check(stalls == 0, "scanner A accepted in every cycle of a row walk");
        for (const auto& [at, column] : walk) {
            Request r = {true, 0, row, column};
            check(delivered(at, 0, r), "scanner A alternates ports 0 and 1 tile column by tile column");
        }
        check(lanes_on_scanner_port == 0, "no lane accepted on the port scanner A takes");
        if (LANES > 0) check(beside > 0, "a lane on scale 0 accepted beside scanner A on the other parity");
        std::printf("scanner A walk: %zu columns, %d stalls, %d lane tiles beside it\n", walk.size(), stalls, beside);
        end_directed("scanner A walk", failed_before);
    }

    // A scanner and a lane, or two lanes, on one scale with both parities
    void scale_pairs() {
        long failed_before = failed;
        begin_directed();
        int same_group_pairs = 0, two_group_pairs = 0;
        for (int round = 0; round < 8; round++) {
            for (int scale = 0; scale <= 4; scale++) {
                int scanner = scale == 0 ? 0 : 1;
                int parity = int(rng() % 2);
                int lane = FIRST_LANE + int(rng() % LANES);

                // scanner and lane on the other parity
                Request own = request_at(scale, parity), other = request_at(scale, 1 - parity);
                requests[scanner] = own;
                requests[lane] = other;
                uint64_t at = cycle;
                tick(SCRIPT, false);
                settle();
                check(ready_at(at, scanner) && ready_at(at, lane), "a scanner and a lane on one scale and different parities are accepted in one cycle");
                check(delivered(at, scanner, own) && delivered(at, lane, other), "a scanner and a lane on one scale and different parities are served on both ports");

                // scanner and lane on the same parity
                Request same = request_at(scale, parity);
                requests[scanner] = own;
                requests[lane] = same;
                at = cycle;
                int gap = two_cycle(port_of(same)) ? 2 : 1;
                for (int i = 0; i < gap + 1; i++) tick(SCRIPT, false);
                settle();
                check(ready_at(at, scanner) && !ready_at(at, lane), "a scanner wins its port over a lane of the same scale and parity");
                check(ready_at(at + gap, lane), "the lane takes the port once the scanner leaves it");

                // two lanes of one group on both parities, one tile a cycle on the bus
                int group = group_of(lane - FIRST_LANE);
                if (group_size(group) >= 2) {
                    int second = FIRST_LANE + group_first(group) + (lane - FIRST_LANE - group_first(group) + 1 + int(rng() % (group_size(group) - 1))) % group_size(group);
                    Request even = request_at(scale, 0), odd = request_at(scale, 1);
                    requests[lane] = even;
                    requests[second] = odd;
                    at = cycle;
                    for (int i = 0; i < 2; i++) tick(SCRIPT, false);
                    settle();
                    bool first_now = ready_at(at, lane), second_now = ready_at(at, second);
                    check(first_now != second_now && ready_at(at + 1, first_now ? second : lane),
                          "two lanes of one group on one scale and different parities are accepted in consecutive cycles");
                    check(delivered(at + (first_now ? 0 : 1), lane, even) && delivered(at + (second_now ? 0 : 1), second, odd),
                          "two lanes of one group on one scale and different parities are served on both ports");
                    same_group_pairs++;
                }

                // two lanes of different groups on both parities, in one cycle
                if (group_size(1) > 0) {
                    int low = FIRST_LANE + int(rng() % group_size(0));
                    int high = FIRST_LANE + group_first(1) + int(rng() % group_size(1));
                    Request low_request = request_at(scale, parity), high_request = request_at(scale, 1 - parity);
                    requests[low] = low_request;
                    requests[high] = high_request;
                    at = cycle;
                    tick(SCRIPT, false);
                    settle();
                    check(ready_at(at, low) && ready_at(at, high), "two lanes of different groups on one scale and different parities are accepted in one cycle");
                    check(delivered(at, low, low_request) && delivered(at, high, high_request),
                          "two lanes of different groups on one scale and different parities are served on both ports");
                    two_group_pairs++;
                }
            }
        }
        std::printf("scale pairs: 40 scanner and lane pairs, %d lane pairs in one group, %d across the groups\n", same_group_pairs,
                    two_group_pairs);
        end_directed("scale pairs", failed_before);
    }
};

}  // namespace

int main(int argc, char** argv) {
    Verilated::commandArgs(argc, argv);
    uint32_t seed = argc > 1 ? uint32_t(std::strtoul(argv[1], nullptr, 0)) : 1;
    long cycles = argc > 2 ? std::strtol(argv[2], nullptr, 0) : 20000;
    Bench bench(seed);
    LANES = bench.dut->lane_count;
    READERS = FIRST_LANE + LANES;
    std::printf("crossbar, %d lanes, two-cycle ports %02x, seed %u, %ld cycles a phase\n", LANES, TWO_CYCLE_PORTS, seed, cycles);
    if (LANES < 1 || LANES > MAX_LANES) {
        std::printf("FAIL: the harness reports %d lanes\n0 passed, 1 failed\n", LANES);
        return 1;
    }

    // start in reset, then the directed map cases and every traffic shape
    const Phase quiet = {"reset", 0, 0, 0, LaneTraffic::Spread, false, 0};
    for (int i = 0; i < 3; i++) bench.tick(quiet, true);
    bench.map_sweep();
    bench.scanner_a_walk();
    bench.scale_pairs();
    std::vector<Phase> phases = {
        {"light load", cycles, 10, 10, LaneTraffic::Spread, false, 0},
        {"heavy load", cycles, 100, 100, LaneTraffic::Spread, false, 0},
        {"medium load", cycles, 50, 50, LaneTraffic::Spread, false, 0},
        {"lanes on scale 0 beside scanner A", cycles, 30, 100, LaneTraffic::ScaleZero, true, 0},
        {"lanes on one port, held until accepted", cycles / 2, 5, 100, LaneTraffic::OnePort, true, 0},
        {"scanners free each port once in 8 cycles, lanes held", cycles, 0, 60, LaneTraffic::Bounded, true, 0},
        {"review case D1", cycles / 2, 0, 0, LaneTraffic::ReviewD1, true, 0},
        {"short resets", cycles / 2, 50, 80, LaneTraffic::ScaleZero, false, 20},
    };
    // case D1 needs lanes 0, 2 and 3 in one group
    if (LANES < 4) phases.erase(phases.begin() + 6);
    for (const Phase& phase : phases) bench.run(phase);

    // reset in mid-traffic, then requests in the first cycle after it
    const Phase heavy = {"reset in mid-traffic", cycles / 4, 100, 100, LaneTraffic::Spread, false, 0};
    for (int i = 0; i < 4; i++) bench.tick(heavy, true);
    bench.run(heavy);

    // require every rule exercised
    std::vector<std::string> needed = {"scanner ahead of a lane", "response dropped by a reset",
        "both parities of one scale taken in a cycle", "scanner and lane on one scale, both parities, in a cycle"};
    if (group_size(0) >= 2) {
        needed.push_back("choice among candidates");
        needed.push_back("candidate served ahead of a lower-numbered one");
        needed.push_back("idle lane keeps its place ahead of the served one");
        needed.push_back(Bench::passed_label(0));
    }
    if (group_size(1) > 0) {
        needed.insert(needed.end(), {"owner hands over after its service", "owner hands over a port it does not want",
            "group served on a port it does not own", "group kept off a free port by the owner", "both groups served in a cycle",
            "new owner hands over after a service it took unowned"});
        if (group_size(1) >= 2) needed.push_back(Bench::passed_label(1));
    }
    if (TWO_CYCLE_PORTS != 0) needed.push_back("two-cycle port held");
    std::printf("coverage:");
    for (const std::string& name : needed) std::printf(" %s %ld,", name.c_str(), bench.coverage[name]);
    std::printf("\n");
    for (const std::string& name : needed) bench.check(bench.coverage[name] > 0, "every arbitration rule exercised");

    std::printf("first reset cycle: %ld strip requests presented, %ld withheld; %ld responses shown, %ld dropped\n",
                bench.first_reset_strip[1], bench.first_reset_strip[0], bench.first_reset_response[1], bench.first_reset_response[0]);
    std::printf("accepted:");
    for (int r = 0; r < READERS; r++) std::printf(" %llu", (unsigned long long)bench.accepted[r]);
    std::printf(" (scanner A, scanner B, lanes 0 to %d)\n", LANES - 1);
    for (const auto& [what, count] : bench.failures) std::printf("failed %ld: %s\n", count, what.c_str());
    std::printf("%ld passed, %ld failed\n", bench.passed, bench.failed);
    return bench.failed == 0 ? 0 : 1;
}
