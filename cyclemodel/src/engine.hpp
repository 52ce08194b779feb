// Engine cycle model
#pragma once

#include <array>
#include <cstdint>
#include <string>
#include <vector>

#include "cascade.hpp"
#include "geometry.hpp"

namespace kbcycle {

// Engine cycles from the last lane's finish to the handoff of the records,
// with the grouping cycles of the metadata chapter: the last detection's
// pass, one cycle for the finish request, the sweep, the group pass and the
// record pass, then the commit and its crossing (4 output clocks).
constexpr int64_t grouping_reserve_for(int64_t detections, int64_t groups) {
    int64_t last_pass = detections / 2 + 12;
    int64_t finish = 1 + (detections + 4) + (5 * detections + 1) + (5 * detections + 16 * groups + 1);
    int64_t handoff = 2 + 5;
    return last_pass + finish + handoff;
}

struct Config {
    int width = 1280;
    int height = 720;
    int stage_count = 256;

    // late lanes and shared tables
    int lanes = 7;
    int lanes_on_port_a = 4;
    int table_rams = 31;
    int loop_latency = 8;
    int table_read_stage = 4;
    bool speculate = true;
    int segment_windows = 64;

    // Issue streams a lane, each reading its own copy of the one band. Wider
    // than two, stream u = lane * issue_width + stream takes table port u % 2.
    int issue_width = 1;
    // Each stream issues only every issue_width-th window of the segment.
    bool windows_by_stream = false;

    // Fixed column bins and row groups instead of the search of the queue.
    bool binned_segments = false;
    int bin_columns = 72;

    // band load
    int band_columns = 96;
    int band_rows = 28;
    int band_buffers = 1;
    int lane_tile_cycles = 2;
    int tile_latency = 4;

    // A ring of this many band columns, 0 for the whole band. Tile column k
    // loads only when k < f + ring_columns / 8, with f the first tile column
    // of the oldest unfinished window.
    int ring_columns = 0;

    // Gate the ring tile by tile: tile row t of column k loads when no
    // unfinished window that covers t starts at k - ring_columns / 8 or
    // before, and a window joins when the tiles under it have arrived.
    bool tile_ring = false;

    // Issue a window at the ring front back to back, and the windows at
    // the front ahead of the others, the oldest with fewest in the loop first.
    bool issue_oldest = false;
    bool issue_front_first = false;
    // The back-to-back rule takes only windows with this many late stages committed.
    int oldest_after = 0;

    // Take the next segment's first tile columns into the ring while the
    // current segment finishes. Needs a ring.
    bool prefetch = false;

    // A lane keeps the ring columns of the last band it finished. A segment
    // of the same scale whose first tile column and tile rows lie in them
    // goes to that lane when it is free, and loads only the columns past them.
    bool continue_band = false;

    // Split the scale 0 strip between its two ports by tile column parity
    // instead of by halves of the row.
    bool interleave_scale0 = false;
    bool interleave_pairs = false;

    // Every this many cycles a port that a lane asks for goes to the lanes
    // even if a scanner asks too, 0 for the scanners always first.
    int lane_port_turn = 0;

    // lane return buses: lanes below lanes_on_bus_0 share bus 0, the rest bus 1
    bool bus_limit = true;
    int lanes_on_bus_0 = 4;

    // scanners and queues
    int row_overhead = 8;
    int early_pipeline = 12;
    int fetch_lookahead = 24;
    std::array<int, SCALES> queue_depth = {512, 512, 512, 512, 512, 512, 512, 512, 512};

    // Search only this many queue places from the head, 0 for the whole
    // queue. Taken entries keep their places until the head passes them.
    int search_entries = 0;

    // Count this many cycles of strip deadline against a segment for every
    // lane still loading from its strip port, 0 for plain deadline order.
    int port_penalty = 0;

    // The dispatcher forms one segment at a time and reads the queue for it,
    // scan_reads entries a cycle. Each row of the band is read from where its
    // last scan stopped up to the first entry past the band.
    bool row_scan = false;
    int scan_reads = 1;
    int strip_guard = 3;

    // Form segments from aligned groups of this many window rows instead,
    // 0 for the queue search. Each window row keeps its survivors in a list
    // of its own, and a segment takes the prefix of every list of the head
    // group that fits the band of the lowest head column. The dispatcher
    // merges the lists at scan_reads windows a cycle.
    int group_sweep = 0;

    // one lane fed from a full queue, scanners and strips off
    int feed_windows = 0;
    int feed_segments = 0;

    std::array<int, SCALES> strip_rows = {64, 64, 32, 32, 32, 32, 32, 32, 32};
    Timing timing;

    int64_t tail_budget = 33333;
    int64_t grouping_reserve = grouping_reserve_for(256, 256);
};

struct Workload {
    std::vector<Profile> profiles;
    std::vector<Region> regions;
    std::vector<Target> targets;
    RowProfiles rows;
};

struct LaneCounters {
    int64_t cycles_held = 0;
    int64_t cycles_with_windows = 0;
    int64_t cycles_loading_only = 0;
    int64_t issued = 0;
    int64_t committed = 0;
    int64_t discarded_after_reject = 0;
    int64_t lost = 0;
    int64_t discarded_after_loss = 0;
    int64_t segments = 0;
    int64_t tiles = 0;
    int64_t longest_replay_wait = 0;
    int64_t bus_waits = 0;
    int64_t bus_handovers = 0;
    int64_t ring_waits = 0;

    // loading only, split: before the first window, none unfinished, and
    // unfinished windows waiting for their columns
    int64_t cycles_starting = 0;
    int64_t cycles_finishing = 0;
    int64_t cycles_waiting = 0;
    int64_t prefetched_tiles = 0;
    int64_t dispatch_cycles = 0;
    int64_t continued_segments = 0;
    int64_t kept_tiles = 0;
};

struct FrameResult {
    // workload as drawn
    int64_t windows = 0;
    int64_t evaluations = 0;
    int64_t late_evaluations = 0;
    int64_t survivors = 0;
    double peak_late_per_window = 0.0;
    int peak_late_first_line = 0;

    // lanes
    LaneCounters lanes;
    int64_t backlog_cycles = 0;
    int64_t backlog_committed = 0;
    int64_t backlog_lane_cycles = 0;
    int max_losses_in_a_row = 0;

    // scanners
    int64_t scanner_busy[2] = {0, 0};
    int64_t scanner_stall[2] = {0, 0};

    // crossbar ports: scale 0 left and right, scales 1 to 4, scales 5 to 8
    std::array<int64_t, 7> port_busy{};
    std::array<int64_t, 7> port_scanner{};

    // strips and queues
    std::array<int, SCALES> peak_occupancy{};
    std::array<int, SCALES> peak_queue{};
    int overruns = 0;
    int first_overrun_scale = -1;
    int first_overrun_row = -1;
    int64_t first_overrun_cycle = 0;

    // scheduler storage of binned segments
    std::array<int, SCALES> peak_open_segments{};
    std::array<int, SCALES> peak_waiting_segments{};
    std::array<int, SCALES> peak_open_groups{};
    std::array<int, SCALES> peak_bin_entries{};
    int peak_segment_entries = 0;

    // group sweep storage: window rows with a list, the longest list, and
    // the span from the oldest entry held to the newest, which a store in
    // arrival order would need
    std::array<int, SCALES> peak_row_lists{};
    std::array<int, SCALES> peak_row_entries{};
    std::array<int, SCALES> peak_span{};

    // end of frame
    int64_t last_row_cycle = 0;
    int64_t finish_cycle = 0;
    int64_t tail = 0;
    bool order_error = false;
    std::string error;
};

FrameResult simulate_frame(const Config& config, const Workload& workload, uint64_t seed);

}  // namespace kbcycle
