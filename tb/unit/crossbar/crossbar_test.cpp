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

constexpr int READERS = 9;
constexpr int LANES = 7;
constexpr int PORTS = 7;
constexpr int GROUPS = 2;
constexpr int FIRST_LANE = 2;
constexpr int GROUP_FIRST[GROUPS] = {0, 4};
constexpr int GROUP_SIZE[GROUPS] = {4, 3};
constexpr int STRIP_LATENCY = 2;
constexpr int TILE_LATENCY = 4;
constexpr int TILE_WORDS = 8;
constexpr int REQUEST_BITS = 20;
#ifndef TWO_CYCLE_PORTS
#define TWO_CYCLE_PORTS 0
#endif

bool two_cycle(int port) { return (TWO_CYCLE_PORTS >> port) & 1; }
int group_of(int lane) { return lane < GROUP_FIRST[1] ? 0 : 1; }
int scanner_of(int port) { return port < 2 ? 0 : 1; }
bool is_lane(int reader) { return reader >= FIRST_LANE; }

uint32_t group_readers(int group) {
    return ((1u << GROUP_SIZE[group]) - 1) << (FIRST_LANE + GROUP_FIRST[group]);
}

int bit_count(uint32_t bits) { return __builtin_popcount(bits); }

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

struct Decision {
    int winner[PORTS];
    bool wants[GROUPS][PORTS] = {};
    bool free[PORTS];
    bool candidate[LANES] = {};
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
            for (int i = 0; i < GROUP_SIZE[g]; i++) order[g].push_back(GROUP_FIRST[g] + i);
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
    int lost[LANES] = {};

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
// assumes. ReviewD1 is the traffic of review case D1.
enum class LaneTraffic { Spread, ScaleZero, OnePort, Bounded, ReviewD1 };

constexpr int FREE_PERIOD = 8;
constexpr int REVIEW_D1_FREE_CYCLES = 3;
constexpr long REVIEW_D1_WAIT = REVIEW_D1_FREE_CYCLES * FREE_PERIOD;

int pass_bound(int group) { return GROUP_SIZE[group] - 1; }

long wait_bound(int group) {
    long lanes = GROUP_SIZE[group], others = GROUP_SIZE[1 - group];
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

class Bench {
public:
    Vcrossbar_harness* dut = new Vcrossbar_harness;
    std::mt19937 rng;
    uint64_t cycle = 0;
    long passed = 0, failed = 0;
    int printed = 0;

    Reference reference;
    PassMonitor monitor;
    Request requests[READERS];
    std::vector<bool> reset_at;
    std::map<uint64_t, std::vector<Grant>> reference_grants;
    std::map<uint64_t, std::vector<Grant>> dut_grants;
    std::map<uint64_t, std::vector<Grant>> strip_data;
    std::map<std::string, long> failures;
    std::map<std::string, long> coverage;
    uint64_t accepted[READERS] = {};
    long first_reset_strip[2] = {}, first_reset_response[2] = {};
    int reset_left = 0;

    // timed phases
    std::vector<int> steady_ports;
    long phase_cycle = 0;
    int review_offset = 0;
    int scanner_port[2] = {-1, -1};
    int scanner_run[PORTS] = {};
    Wait waits[LANES];
    long longest_wait[LANES] = {};
    int most_free_cycles[LANES] = {};
    int most_lost[LANES] = {};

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
        int choice = int(rng() % 100);
        if (reader == 0) {
            r.scale = choice < 2 ? 9 + int(rng() % 7) : choice < 5 ? 1 : 0;
        } else if (reader == 1) {
            r.scale = choice < 2 ? 9 + int(rng() % 7) : choice < 5 ? 0 : 1 + int(rng() % 8);
        } else if (lanes == LaneTraffic::ScaleZero && choice < 90) {
            r.scale = 0;
        } else if (lanes == LaneTraffic::OnePort && choice < 90) {
            r.scale = 3;
        } else {
            r.scale = choice < 2 ? 9 + int(rng() % 7) : int(rng() % 9);
        }
        r.tile_row = int(rng() % 256);
        r.tile_column = int(rng() % 256);
        return r;
    }

    Request request_on(int port) {
        Request r;
        r.valid = true;
        r.tile_row = int(rng() % 256);
        r.tile_column = int(rng() % 256);
        if (port == 0) r.tile_column = int(rng() % 80);
        if (port == 1) r.tile_column = 80 + int(rng() % 176);
        r.scale = port < 2 ? 0 : port < 6 ? port - 1 : 5 + int(rng() % 4);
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
        bool was_valid[READERS];
        for (int r = 0; r < READERS; r++) was_valid[r] = requests[r].valid;
        if (phase.lanes == LaneTraffic::Bounded) drive_bounded(phase);
        else if (phase.lanes == LaneTraffic::ReviewD1) drive_review_d1();
        else drive_random(phase);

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
        for (int w = 0; w < 6; w++) dut->request_flat[w] = 0;
        for (int r = 0; r < READERS; r++) {
            if (requests[r].valid) dut->request_valid |= 1u << r;
            uint32_t bits = requests[r].bits();
            for (int b = 0; b < REQUEST_BITS; b++) {
                int bit = REQUEST_BITS * r + b;
                if ((bits >> b) & 1) dut->request_flat[bit / 32] |= 1u << (bit % 32);
            }
        }
    }

    // answer the strip requests of two cycles ago, noise elsewhere
    void drive_strips() {
        for (int w = 0; w < PORTS * TILE_WORDS; w++) dut->strip_response_flat[w] = rng();
        auto due = strip_data.find(cycle);
        if (due == strip_data.end()) return;
        for (const Grant& g : due->second)
            for (int w = 0; w < TILE_WORDS; w++) dut->strip_response_flat[g.port * TILE_WORDS + w] = tile_word(g.port, g.request, w);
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

    bool response_is(int reader, int port, const Request& request) const {
        for (int w = 0; w < TILE_WORDS; w++)
            if (dut->response_flat[reader * TILE_WORDS + w] != tile_word(port, request, w)) return false;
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

        check((ready & ~valid) == 0, "ready only with a request");
        for (int g = 0; g < GROUPS; g++) {
            check(bit_count(ready & group_readers(g)) <= 1, "at most one lane of a group accepted a cycle");
            check(bit_count(response_valid & group_readers(g)) <= 1, "at most one lane response of a group a cycle");
        }
        int on_port[PORTS] = {};
        for (int r = 0; r < READERS; r++) {
            if (!((ready >> r) & 1)) continue;
            int p = port_of(requests[r]);
            check(p >= 0, "ready only for a request with a port");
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
            if (grant) check(response_is(r, grant->port, grant->request), "response is the tile requested");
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
            if (monitor.lost[l] == pass_bound(g)) coverage[g ? "lane passed in 2 candidate cycles in group 1" : "lane passed in 3 candidate cycles in group 0"]++;
            if (monitor.seen.candidate[l] && monitor.lost[l] > 0)
                check(monitor.lost[l] <= pass_bound(g), "lane passed in at most 3 (group 0) or 2 (group 1) candidate cycles");
        }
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
                check(response_is(g.reader, g.port, g.request), "scanner response tile from the right port");
                continue;
            }
            int group = group_of(g.reader - FIRST_LANE);
            for (int l = GROUP_FIRST[group]; l < GROUP_FIRST[group] + GROUP_SIZE[group]; l++)
                check(response_is(FIRST_LANE + l, g.port, g.request), "lane response tile on every lane of the group");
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
        for (int g = 0; g < GROUPS; g++) {
            if (d.candidates[g] >= 2) coverage["choice among candidates"]++;
            int accepted_lane = d.accepted_lane[g];
            for (int lane = GROUP_FIRST[g]; lane < GROUP_FIRST[g] + GROUP_SIZE[g]; lane++) {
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
        std::printf(" (lanes 0 to 6)\n");
    }

    bool run(const Phase& phase) {
        long failed_before = failed;
        uint64_t served_before[READERS];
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
        long lost[LANES];
        for (int l = 0; l < LANES; l++) lost[l] = most_lost[l];
        print_lanes("most candidate cycles passed, bound 3 and 2", lost);
        if (phase.lanes == LaneTraffic::Bounded) {
            std::printf("  longest wait in cycles, bound %ld (group 0) and %ld (group 1):", wait_bound(0), wait_bound(1));
            for (int l = 0; l < LANES; l++) std::printf(" %ld", longest_wait[l]);
            std::printf(" (lanes 0 to 6)\n");
        }
        if (phase.lanes == LaneTraffic::ReviewD1)
            std::printf("  lane 0: %llu served, longest wait %ld cycles (bound %ld) and %d free cycles of port 0 (bound %d)\n",
                        (unsigned long long)(accepted[FIRST_LANE] - served_before[FIRST_LANE]), longest_wait[0],
                        REVIEW_D1_WAIT - 1, most_free_cycles[0], REVIEW_D1_FREE_CYCLES);
        return failed == failed_before;
    }
};

}  // namespace

int main(int argc, char** argv) {
    Verilated::commandArgs(argc, argv);
    uint32_t seed = argc > 1 ? uint32_t(std::strtoul(argv[1], nullptr, 0)) : 1;
    long cycles = argc > 2 ? std::strtol(argv[2], nullptr, 0) : 20000;
    std::printf("crossbar, two-cycle ports %02x, seed %u, %ld cycles a phase\n", TWO_CYCLE_PORTS, seed, cycles);
    Bench bench(seed);

    // start in reset, then every traffic shape
    const Phase quiet = {"reset", 0, 0, 0, LaneTraffic::Spread, false, 0};
    for (int i = 0; i < 3; i++) bench.tick(quiet, true);
    const Phase phases[] = {
        {"light load", cycles, 10, 10, LaneTraffic::Spread, false, 0},
        {"heavy load", cycles, 100, 100, LaneTraffic::Spread, false, 0},
        {"medium load", cycles, 50, 50, LaneTraffic::Spread, false, 0},
        {"lanes on scale 0 beside scanner A", cycles, 30, 100, LaneTraffic::ScaleZero, true, 0},
        {"lanes on one port, held until accepted", cycles / 2, 5, 100, LaneTraffic::OnePort, true, 0},
        {"scanners free each port once in 8 cycles, lanes held", cycles, 0, 60, LaneTraffic::Bounded, true, 0},
        {"review case D1", cycles / 2, 0, 0, LaneTraffic::ReviewD1, true, 0},
        {"short resets", cycles / 2, 50, 80, LaneTraffic::ScaleZero, false, 20},
    };
    for (const Phase& phase : phases) bench.run(phase);

    // reset in mid-traffic, then requests in the first cycle after it
    const Phase heavy = {"reset in mid-traffic", cycles / 4, 100, 100, LaneTraffic::Spread, false, 0};
    for (int i = 0; i < 4; i++) bench.tick(heavy, true);
    bench.run(heavy);

    // require every rule exercised
    std::vector<std::string> needed = {"scanner ahead of a lane", "owner hands over after its service",
        "owner hands over a port it does not want", "group served on a port it does not own",
        "group kept off a free port by the owner", "choice among candidates",
        "candidate served ahead of a lower-numbered one", "idle lane keeps its place ahead of the served one",
        "lane passed in 3 candidate cycles in group 0", "lane passed in 2 candidate cycles in group 1",
        "both groups served in a cycle", "response dropped by a reset",
        "new owner hands over after a service it took unowned"};
    if (TWO_CYCLE_PORTS != 0) needed.push_back("two-cycle port held");
    std::printf("coverage:");
    for (const std::string& name : needed) std::printf(" %s %ld,", name.c_str(), bench.coverage[name]);
    std::printf("\n");
    for (const std::string& name : needed) bench.check(bench.coverage[name] > 0, "every arbitration rule exercised");

    std::printf("first reset cycle: %ld strip requests presented, %ld withheld; %ld responses shown, %ld dropped\n",
                bench.first_reset_strip[1], bench.first_reset_strip[0], bench.first_reset_response[1], bench.first_reset_response[0]);
    std::printf("accepted:");
    for (int r = 0; r < READERS; r++) std::printf(" %llu", (unsigned long long)bench.accepted[r]);
    std::printf(" (scanner A, scanner B, lanes 0 to 6)\n");
    for (const auto& [what, count] : bench.failures) std::printf("failed %ld: %s\n", count, what.c_str());
    std::printf("%ld passed, %ld failed\n", bench.passed, bench.failed);
    return bench.failed == 0 ? 0 : 1;
}
