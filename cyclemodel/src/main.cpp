// Engine cycle model scenarios
#include <algorithm>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <fstream>
#include <functional>
#include <map>
#include <sstream>
#include <string>
#include <vector>

#include <stdexcept>

#include "engine.hpp"

using namespace kbcycle;

namespace {

struct Scenario {
    std::string name;
    std::string description;
    Workload workload;
    enum Expect { CARRIED, WITHHELD, EITHER } expect = CARRIED;
};

struct Options {
    int frames = 1;
    uint64_t seed = 1;
    std::vector<std::string> only;
    bool lane_table = false;
    bool sweep = false;
    bool judge_issue = false;
    double min_issue = 0.85;
    std::vector<std::string> load_profiles;
    bool expect_either = false;
    Config config;
};

int line_of_fraction(const Config& config, double fraction) { return int(fraction * config.height); }

double frame_average(const Config& config, const Workload& workload) {
    auto sizes = scale_sizes(config.width, config.height);
    double windows = 0.0, evaluations = 0.0;
    for (int k = 0; k < SCALES; ++k)
        for (int y = 0; y < sizes[k].window_rows(); ++y) {
            int line = full_resolution_centre(k, y);
            int profile = 0;
            for (const Region& region : workload.regions)
                if (line >= region.first_line && line <= region.last_line) {
                    profile = region.profile;
                    break;
                }
            windows += sizes[k].window_columns();
            evaluations += sizes[k].window_columns() * workload.profiles[profile].mean_evaluations();
        }
    return evaluations / windows;
}

// Light lines average 3 with a uniform rejection rate. The heavy lines get
// the uniform rate that brings the frame to 5.
Workload concentrated_uniform(const Config& config, int first, int last) {
    Workload workload;
    workload.profiles = {uniform_profile(pass_for_mean(3.0)), Profile()};
    workload.regions = {{first, last, 1}};
    double low = 0.0, high = 1.0;
    for (int i = 0; i < 60; ++i) {
        double mid = 0.5 * (low + high);
        workload.profiles[1] = uniform_profile(mid);
        (frame_average(config, workload) < 5.0 ? low : high) = mid;
    }
    workload.profiles[1] = uniform_profile(0.5 * (low + high));
    return workload;
}

// The rest of the frame runs the plan's cascade and the region runs the
// worst split at the given late evaluations per window.
Workload concentrated_split(int first, int last, double late) {
    Workload workload;
    workload.profiles = {uniform_profile(0.8), split_profile(late / 248.0, 1.0)};
    workload.regions = {{first, last, 1}};
    return workload;
}

// Read a per-window-row load profile of the reference model (the first
// frame in the file). Each row's survivors are placed at random with the
// row's share, and each survivor runs a geometric number of late stages
// with the row's mean, truncated at the cascade.
Scenario profile_scenario(const Config& config, const std::string& path) {
    std::ifstream in(path);
    if (!in)
        throw std::runtime_error(path + ": cannot read");
    std::string line;
    std::getline(in, line);
    if (line != "frame,scale,row,windows,late_windows,late_evaluations")
        throw std::runtime_error(path + ": not a load profile");

    auto sizes = scale_sizes(config.width, config.height);
    Scenario scenario;
    scenario.name = "profile:" + path.substr(path.find_last_of('/') + 1);
    scenario.description = "reference model load profile " + path;
    Workload& workload = scenario.workload;
    workload.profiles = {split_profile(0.0, 1.0)};
    workload.rows.resize(SCALES);
    for (int k = 0; k < SCALES; ++k)
        workload.rows[k].assign(sizes[k].window_rows(), 0);

    std::map<long, double> late_pass;
    long first_frame = -1;
    int line_number = 1;
    while (std::getline(in, line)) {
        ++line_number;
        long frame, scale, row, windows, late_windows, late_evaluations;
        if (std::sscanf(line.c_str(), "%ld,%ld,%ld,%ld,%ld,%ld", &frame, &scale, &row, &windows, &late_windows,
                        &late_evaluations) != 6)
            throw std::runtime_error(path + ":" + std::to_string(line_number) + ": unparsed line");
        if (first_frame < 0)
            first_frame = frame;
        if (frame != first_frame)
            break;
        if (scale < 0 || scale >= SCALES || row < 0 || row >= sizes[scale].window_rows() ||
            windows != sizes[scale].window_columns() || late_windows > windows ||
            late_evaluations < late_windows || late_evaluations > late_windows * (config.stage_count - EARLY_STAGES))
            throw std::runtime_error(path + ":" + std::to_string(line_number) + ": row does not fit the geometry");
        if (late_windows == 0)
            continue;

        double mean = double(late_evaluations) / late_windows;
        long key = std::lround(mean * 100.0);
        if (!late_pass.count(key))
            late_pass[key] = late_pass_for_mean(mean, config.stage_count - EARLY_STAGES);
        workload.rows[scale][row] = int(workload.profiles.size());
        workload.profiles.push_back(split_profile(double(late_windows) / windows, late_pass[key], 0,
                                                  config.stage_count));
    }
    if (first_frame < 0)
        throw std::runtime_error(path + ": no rows");
    return scenario;
}

std::vector<Scenario> scenarios(const Config& config) {
    std::vector<Scenario> list;
    int third = line_of_fraction(config, 2.0 / 3.0);

    list.push_back({"plan", "20% rejected at every stage", {{uniform_profile(0.8)}, {}, {}, {}}});

    list.push_back({"split-100",
                    "stages 0 and 1 for all, 2.8% go on for 100 late stages on average",
                    {{split_profile(0.028, late_pass_for_mean(100.0), 1)}, {}, {}, {}}});

    list.push_back({"split-248", "stage 0 for all, 4/255 pass every stage",
                    {{split_profile(4.0 / 255.0, 1.0)}, {}, {}, {}}});

    Scenario targets{"targets", "plan cascade, twelve scale 0 targets 105 pixels apart, 5x5 windows each",
                     {{uniform_profile(0.8)}, {}, {}, {}}};
    for (int i = 0; i < 12; ++i)
        targets.workload.targets.push_back({0, 40 + 105 * i, 300, 5, 5});
    list.push_back(targets);

    list.push_back({"band-40", "lines 288 to 575 heavy, the rest average 3, uniform rejection",
                    concentrated_uniform(config, line_of_fraction(config, 0.4),
                                         line_of_fraction(config, 0.8) - 1)});

    // The lower third averages 9 and needs more than the lanes give, so the
    // frame must come out withheld.
    Scenario lower{"lower-third", "lower third heavy, the rest average 3, uniform rejection",
                   concentrated_uniform(config, third, config.height - 1)};
    lower.expect = Scenario::WITHHELD;
    list.push_back(lower);

    list.push_back({"band-40-split", "lines 288 to 575 worst split, the rest plan cascade",
                    concentrated_split(line_of_fraction(config, 0.4),
                                       line_of_fraction(config, 0.8) - 1, 4.0 * 248.0 / 255.0)});

    list.push_back({"lower-third-split", "lower third worst split, the rest plan cascade",
                    concentrated_split(third, config.height - 1, 4.0 * 248.0 / 255.0)});

    // Every line above the lower third rejects at stage 0, so the lower third
    // carries 12 late evaluations a window and the frame still averages 5.
    Scenario overload{"lower-third-overload", "frame average 5 with all work in the lower third",
                      {{split_profile(0.0, 1.0), split_profile(12.0 / 248.0, 1.0)},
                       {{third, config.height - 1, 1}}, {}, {}}};
    overload.expect = Scenario::WITHHELD;
    list.push_back(overload);
    return list;
}

struct Totals {
    int frames = 0;
    FrameResult sum;
    int64_t worst_tail = 0;
    int overruns = 0;
    bool order_error = false;
    std::string error;
    double peak_late = 0.0;
    int peak_line = 0;
    std::array<int, SCALES> occupancy{};
    std::array<int, SCALES> queue{};
    std::array<int, SCALES> open_segments{};
    std::array<int, SCALES> waiting_segments{};
    std::array<int, SCALES> open_groups{};
    std::array<int, SCALES> bin_entries{};
    int segment_entries = 0;
    std::array<int, SCALES> row_lists{};
    std::array<int, SCALES> row_entries{};
    std::array<int, SCALES> span{};
    int64_t scanner_busy[2] = {0, 0};
    int64_t scanner_stall[2] = {0, 0};
    int losses_in_a_row = 0;
    int64_t replay_wait = 0;
    std::array<int64_t, 7> port_busy{};
    std::array<int64_t, 7> port_scanner{};
    int64_t cycles = 0;
    std::vector<bool> carried;
    int64_t tail_limit = 0;
};

void add(Totals& totals, const FrameResult& r) {
    ++totals.frames;
    totals.carried.push_back(r.overruns == 0 && r.tail <= totals.tail_limit && r.error.empty());
    FrameResult& s = totals.sum;
    s.windows += r.windows;
    s.evaluations += r.evaluations;
    s.late_evaluations += r.late_evaluations;
    s.survivors += r.survivors;
    s.lanes.cycles_held += r.lanes.cycles_held;
    s.lanes.cycles_with_windows += r.lanes.cycles_with_windows;
    s.lanes.cycles_loading_only += r.lanes.cycles_loading_only;
    s.lanes.issued += r.lanes.issued;
    s.lanes.committed += r.lanes.committed;
    s.lanes.discarded_after_reject += r.lanes.discarded_after_reject;
    s.lanes.lost += r.lanes.lost;
    s.lanes.discarded_after_loss += r.lanes.discarded_after_loss;
    s.lanes.segments += r.lanes.segments;
    s.lanes.tiles += r.lanes.tiles;
    s.lanes.bus_waits += r.lanes.bus_waits;
    s.lanes.bus_handovers += r.lanes.bus_handovers;
    s.lanes.ring_waits += r.lanes.ring_waits;
    s.lanes.cycles_starting += r.lanes.cycles_starting;
    s.lanes.cycles_finishing += r.lanes.cycles_finishing;
    s.lanes.cycles_waiting += r.lanes.cycles_waiting;
    s.lanes.prefetched_tiles += r.lanes.prefetched_tiles;
    s.lanes.dispatch_cycles += r.lanes.dispatch_cycles;
    s.lanes.continued_segments += r.lanes.continued_segments;
    s.lanes.kept_tiles += r.lanes.kept_tiles;
    s.backlog_cycles += r.backlog_cycles;
    s.backlog_committed += r.backlog_committed;
    s.backlog_lane_cycles += r.backlog_lane_cycles;
    totals.worst_tail = std::max(totals.worst_tail, r.tail);
    totals.overruns += r.overruns;
    totals.order_error |= r.order_error;
    if (!r.error.empty())
        totals.error = r.error;
    if (r.peak_late_per_window > totals.peak_late) {
        totals.peak_late = r.peak_late_per_window;
        totals.peak_line = r.peak_late_first_line;
    }
    for (int k = 0; k < SCALES; ++k) {
        totals.occupancy[k] = std::max(totals.occupancy[k], r.peak_occupancy[k]);
        totals.queue[k] = std::max(totals.queue[k], r.peak_queue[k]);
        totals.open_segments[k] = std::max(totals.open_segments[k], r.peak_open_segments[k]);
        totals.waiting_segments[k] = std::max(totals.waiting_segments[k], r.peak_waiting_segments[k]);
        totals.open_groups[k] = std::max(totals.open_groups[k], r.peak_open_groups[k]);
        totals.bin_entries[k] = std::max(totals.bin_entries[k], r.peak_bin_entries[k]);
        totals.row_lists[k] = std::max(totals.row_lists[k], r.peak_row_lists[k]);
        totals.row_entries[k] = std::max(totals.row_entries[k], r.peak_row_entries[k]);
        totals.span[k] = std::max(totals.span[k], r.peak_span[k]);
    }
    totals.segment_entries = std::max(totals.segment_entries, r.peak_segment_entries);
    totals.scanner_busy[0] += r.scanner_busy[0];
    totals.scanner_busy[1] += r.scanner_busy[1];
    totals.scanner_stall[0] += r.scanner_stall[0];
    totals.scanner_stall[1] += r.scanner_stall[1];
    totals.losses_in_a_row = std::max(totals.losses_in_a_row, r.max_losses_in_a_row);
    for (int p = 0; p < 7; ++p) {
        totals.port_busy[p] += r.port_busy[p];
        totals.port_scanner[p] += r.port_scanner[p];
    }
    totals.cycles += r.finish_cycle;
    totals.replay_wait = std::max(totals.replay_wait, r.lanes.longest_replay_wait);
}

double ratio(int64_t a, int64_t b) { return b > 0 ? double(a) / double(b) : 0.0; }

std::string list_of(const std::array<int, SCALES>& values) {
    std::ostringstream out;
    for (int k = 0; k < SCALES; ++k)
        out << (k ? "/" : "") << values[k];
    return out.str();
}

// Run one scenario and judge it. The issue rate counts committed
// evaluations over the lane cycles in which the lane held loaded windows, so
// band loads are reported apart.
bool run_scenario(const Scenario& scenario, const Options& options) {
    std::printf("scenario %s: %s\n", scenario.name.c_str(), scenario.description.c_str());
    std::printf("  expected frame average %.3f evaluations per window\n",
                frame_average(options.config, scenario.workload));
    Totals totals;
    totals.tail_limit = options.config.tail_budget - options.config.grouping_reserve;
    int width = options.config.issue_width;
    for (int f = 0; f < options.frames; ++f) {
        FrameResult r = simulate_frame(options.config, scenario.workload, options.seed + 7919 * f);
        std::printf("  frame %d/%d: %.3f eval/window, late %.3f/window, issue %.1f%%, tail %lld cycles, "
                    "overruns %d\n",
                    f + 1, options.frames, ratio(r.evaluations, r.windows),
                    ratio(r.late_evaluations, r.windows),
                    100.0 * ratio(r.lanes.committed, width * r.lanes.cycles_with_windows), (long long)r.tail,
                    r.overruns);
        if (r.overruns > 0)
            std::printf("    first overrun: scale %d row %d at cycle %lld (line %.1f)\n",
                        r.first_overrun_scale, r.first_overrun_row, (long long)r.first_overrun_cycle,
                        r.first_overrun_cycle / LINE_CYCLES);
        std::fflush(stdout);
        add(totals, r);
    }

    const FrameResult& s = totals.sum;
    const LaneCounters& lane = s.lanes;
    double issue_windows = ratio(lane.committed, width * lane.cycles_with_windows);
    double issue_held = ratio(lane.committed, width * lane.cycles_held);
    double gross = ratio(lane.issued, width * lane.cycles_with_windows);
    double backlog = ratio(s.backlog_committed, s.backlog_lane_cycles);
    double frame_cycles = double(FRAME_CYCLES) * totals.frames;
    std::printf("  windows %lld, evaluations %.3f/window, late %.3f/window, peak late %.3f/window over %d lines "
                "from line %d\n",
                (long long)(s.windows / totals.frames), ratio(s.evaluations, s.windows),
                ratio(s.late_evaluations, s.windows), totals.peak_late, options.config.strip_rows[0],
                totals.peak_line);
    std::printf("  survivors %lld/frame, segments %lld/frame, %.2f windows/segment, %.1f tiles/segment\n",
                (long long)(s.survivors / totals.frames), (long long)(lane.segments / totals.frames),
                ratio(s.survivors, lane.segments), ratio(lane.tiles, lane.segments));
    std::printf("  scanner duty A %.1f%% B %.1f%% of a frame time, stalled A %.1f%% B %.1f%%\n",
                100.0 * totals.scanner_busy[0] / frame_cycles, 100.0 * totals.scanner_busy[1] / frame_cycles,
                100.0 * totals.scanner_stall[0] / frame_cycles, 100.0 * totals.scanner_stall[1] / frame_cycles);
    std::printf("  late lanes: useful issue %.1f%% with windows loaded, %.1f%% with a segment held, "
                "gross %.1f%%, %.1f%% under backlog (%lld backlog cycles/frame)\n",
                100.0 * issue_windows, 100.0 * issue_held, 100.0 * gross, 100.0 * backlog,
                (long long)(s.backlog_cycles / totals.frames));
    std::printf("  lane cycles: %.1f%% held, %.1f%% loading only; lane load %.1f%% of %d lanes\n",
                100.0 * lane.cycles_held / (frame_cycles * options.config.lanes),
                100.0 * ratio(lane.cycles_loading_only, lane.cycles_held),
                100.0 * lane.committed / (frame_cycles * options.config.lanes * width), options.config.lanes);
    std::printf("  table conflicts: %lld lost (%.2f%% of issues), %lld dropped behind them, "
                "%lld dropped after rejection; at most %d lost in a row, %lld cycles from loss to replay\n",
                (long long)lane.lost, 100.0 * ratio(lane.lost, lane.issued),
                (long long)lane.discarded_after_loss, (long long)lane.discarded_after_reject,
                totals.losses_in_a_row, (long long)totals.replay_wait);
    if (options.config.bus_limit)
        std::printf("  lane buses: %lld lane requests/frame held back from an idle port, %lld port handovers/frame\n",
                    (long long)(lane.bus_waits / totals.frames), (long long)(lane.bus_handovers / totals.frames));
    else
        std::printf("  lane buses: no limit\n");
    if (options.config.ring_columns > 0) {
        std::printf("  band ring: %lld lane cycles/frame with the next tile column held back\n",
                    (long long)(lane.ring_waits / totals.frames));
        std::printf("  loading only: %.1f%% before the first window, %.1f%% with every window finished, "
                    "%.1f%% with windows waiting for columns; %lld tiles/frame prefetched\n",
                    100.0 * ratio(lane.cycles_starting, lane.cycles_held),
                    100.0 * ratio(lane.cycles_finishing, lane.cycles_held),
                    100.0 * ratio(lane.cycles_waiting, lane.cycles_held),
                    (long long)(lane.prefetched_tiles / totals.frames));
    }
    if (options.config.continue_band)
        std::printf("  continued bands: %lld segments/frame started on kept ring columns, %lld tiles/frame not loaded again\n",
                    (long long)(lane.continued_segments / totals.frames), (long long)(lane.kept_tiles / totals.frames));
    if (options.config.row_scan)
        std::printf("  row scan: dispatcher reading the queue %.1f%% of a frame time, %.1f cycles a segment\n",
                    100.0 * lane.dispatch_cycles / frame_cycles, ratio(lane.dispatch_cycles, lane.segments));
    if (options.config.group_sweep > 0) {
        std::printf("  group sweep: dispatcher merging the row lists %.1f%% of a frame time, %.1f cycles a segment\n",
                    100.0 * lane.dispatch_cycles / frame_cycles, ratio(lane.dispatch_cycles, lane.segments));
        std::printf("  group sweep storage peaks: rows with a list %s, entries of one list %s, "
                    "oldest to newest entry %s\n",
                    list_of(totals.row_lists).c_str(), list_of(totals.row_entries).c_str(),
                    list_of(totals.span).c_str());
    }
    std::printf("  port use (scanner share):");
    for (int p = 0; p < 7; ++p)
        std::printf(" %.0f%% (%.0f%%)", 100.0 * ratio(totals.port_busy[p], totals.cycles),
                    100.0 * ratio(totals.port_scanner[p], totals.cycles));
    std::printf("\n");
    std::printf("  strip occupancy peaks %s of %s rows, queue peaks %s\n", list_of(totals.occupancy).c_str(),
                list_of(options.config.strip_rows).c_str(), list_of(totals.queue).c_str());
    if (options.config.binned_segments)
        std::printf("  segment storage peaks: open segments %s, waiting segments %s, open row groups %s, "
                    "entries a bin %s, entries a segment %d\n",
                    list_of(totals.open_segments).c_str(), list_of(totals.waiting_segments).c_str(),
                    list_of(totals.open_groups).c_str(), list_of(totals.bin_entries).c_str(),
                    totals.segment_entries);
    int64_t tail_limit = options.config.tail_budget - options.config.grouping_reserve;
    std::printf("  tail after line 720: worst %lld cycles (%.1f lines) against %lld\n",
                (long long)totals.worst_tail, totals.worst_tail / LINE_CYCLES, (long long)tail_limit);

    // judge
    std::vector<std::string> misses;
    if (totals.order_error || !totals.error.empty())
        misses.push_back(totals.error.empty() ? "order error" : totals.error);
    int carried_frames = 0;
    for (bool carried : totals.carried)
        carried_frames += carried;
    if (scenario.expect == Scenario::CARRIED) {
        if (totals.overruns > 0)
            misses.push_back("strip overrun");
        if (totals.worst_tail > tail_limit)
            misses.push_back("tail over budget");
        if (options.judge_issue && issue_windows < options.min_issue)
            misses.push_back("issue below target");
    } else if (scenario.expect == Scenario::WITHHELD && carried_frames > 0) {
        misses.push_back("expected the frame withheld");
    }
    bool pass = misses.empty();
    const char* expected[] = {"carried", "withheld", "either"};
    std::printf("%s %s (%s expected)", pass ? "PASS" : "FAIL", scenario.name.c_str(), expected[scenario.expect]);
    for (const std::string& miss : misses)
        std::printf(" [%s]", miss.c_str());
    std::printf("\n\n");
    std::fflush(stdout);
    return pass;
}

// one lane, always fed, by windows per segment
void lane_table(const Options& options) {
    struct Shape {
        const char* name;
        Profile profile;
    };
    std::vector<Shape> shapes = {{"geometric 5", uniform_profile(0.8)},
                                 {"geometric 100", split_profile(1.0, late_pass_for_mean(100.0))},
                                 {"all 248", split_profile(1.0, 1.0)}};
    std::printf("one lane, fed from a full queue: useful issue with windows loaded / with a segment held\n");
    std::printf("%-16s", "windows/segment");
    for (const Shape& shape : shapes)
        std::printf(" %22s", shape.name);
    std::printf("\n");
    for (int n : {1, 2, 3, 4, 6, 8, 12, 16}) {
        std::printf("%-16d", n);
        for (const Shape& shape : shapes) {
            Config config = options.config;
            config.lanes = 1;
            config.lanes_on_port_a = 1;
            config.band_rows = WINDOW;
            config.feed_windows = n;
            config.feed_segments = shape.profile.mean_late() > 50 ? 60 : 400;
            config.binned_segments = false;
            config.group_sweep = 0;
            Workload workload{{shape.profile}, {}, {}, {}};
            FrameResult r = simulate_frame(config, workload, options.seed);
            int width = config.issue_width;
            std::printf("        %5.1f%% / %5.1f%%", 100.0 * ratio(r.lanes.committed, width * r.lanes.cycles_with_windows),
                        100.0 * ratio(r.lanes.committed, width * r.lanes.cycles_held));
        }
        std::printf("\n");
        std::fflush(stdout);
    }
    std::printf("\n");
}

// largest late load in the lower third that the engine carries
void sweep(const Options& options) {
    int third = line_of_fraction(options.config, 2.0 / 3.0);
    int64_t tail_limit = options.config.tail_budget - options.config.grouping_reserve;
    auto row = [&](const char* shape, double parameter, const Workload& workload) {
        FrameResult r = simulate_frame(options.config, workload, options.seed);
        bool carried = r.overruns == 0 && r.tail <= tail_limit && r.error.empty();
        std::printf("%-9s %6.2f %10.3f %10.3f %9d %10.1f %9.1f%% %8s\n", shape, parameter,
                    ratio(r.evaluations, r.windows), r.peak_late_per_window, r.overruns, r.tail / LINE_CYCLES,
                    100.0 * ratio(r.lanes.committed, options.config.issue_width * r.lanes.cycles_with_windows),
                    carried ? "carried" : "not");
        std::fflush(stdout);
    };

    std::printf("lower third loaded, the rest at the plan cascade (split) or averaging 3 (uniform)\n");
    std::printf("%-9s %6s %10s %10s %9s %10s %10s %8s\n", "shape", "param", "frame avg", "peak late", "overruns",
                "tail lines", "issue", "result");
    for (double late : {3.0, 3.5, 3.9, 4.2, 4.5, 5.0})
        row("split", late, concentrated_split(third, options.config.height - 1, late));
    for (double average : {5.0, 6.0, 7.0, 8.0, 9.0}) {
        Workload workload;
        workload.profiles = {uniform_profile(pass_for_mean(3.0)), uniform_profile(pass_for_mean(average))};
        workload.regions = {{third, options.config.height - 1, 1}};
        row("uniform", average, workload);
    }
    std::printf("\n");
}

std::vector<int> parse_list(const char* text) {
    std::vector<int> values;
    std::stringstream in(text);
    std::string item;
    while (std::getline(in, item, ','))
        values.push_back(std::atoi(item.c_str()));
    return values;
}

void usage() {
    std::fprintf(stderr,
                 "usage: kbcycle [--full] [--frames N] [--seed N] [--scenario NAME]... [--lane-table] [--sweep]\n"
                 "               [--judge-issue] [--min-issue F] [--load-profile FILE.csv]...\n"
                 "               [--expect-either]\n"
                 "               [--lanes N] [--band N] [--band-rows N]\n"
                 "               [--band-buffers N] [--segment-windows N] [--loop N] [--table-read N]\n"
                 "               [--lane-tile-cycles N] [--no-bus-limit]\n"
                 "               [--strip-rows a,b,...] [--no-speculate]\n"
                 "               [--binned-segments] [--bin-columns N] [--issue-width 1-8] [--windows-by-stream]\n"
                 "               [--port-a-lanes N] [--bus-0-lanes N] [--queue-depth N|a,b,...]\n"
                 "               [--ring-columns N] [--issue-oldest] [--issue-front-first] [--prefetch]\n"
                 "               [--tile-ring] [--port-penalty CYCLES] [--oldest-after N]\n"
                 "               [--search-entries N] [--row-scan] [--scan-reads N] [--group-sweep G]\n"
                 "               [--continue-band] [--interleave-scale0] [--interleave-pairs] [--lane-port-turn N]\n");
    std::exit(2);
}

}  // namespace

int main(int argc, char** argv) {
    Options options;
    int bin_columns = 0;
    for (int i = 1; i < argc; ++i) {
        std::string arg = argv[i];
        auto value = [&]() -> const char* {
            if (i + 1 >= argc)
                usage();
            return argv[++i];
        };
        if (arg == "--full") {
            options.frames = 3;
            options.lane_table = options.sweep = options.judge_issue = true;
        } else if (arg == "--frames")
            options.frames = std::atoi(value());
        else if (arg == "--seed")
            options.seed = std::strtoull(value(), nullptr, 10);
        else if (arg == "--scenario")
            options.only.push_back(value());
        else if (arg == "--lane-table")
            options.lane_table = true;
        else if (arg == "--sweep")
            options.sweep = true;
        else if (arg == "--load-profile")
            options.load_profiles.push_back(value());
        else if (arg == "--expect-either")
            options.expect_either = true;
        else if (arg == "--judge-issue")
            options.judge_issue = true;
        else if (arg == "--lanes")
            options.config.lanes = std::atoi(value());
        else if (arg == "--band")
            options.config.band_columns = std::atoi(value());
        else if (arg == "--band-rows")
            options.config.band_rows = std::atoi(value());
        else if (arg == "--segment-windows")
            options.config.segment_windows = std::atoi(value());
        else if (arg == "--band-buffers")
            options.config.band_buffers = std::atoi(value());
        else if (arg == "--loop")
            options.config.loop_latency = std::atoi(value());
        else if (arg == "--table-read")
            options.config.table_read_stage = std::atoi(value());
        else if (arg == "--lane-tile-cycles")
            options.config.lane_tile_cycles = std::atoi(value());
        else if (arg == "--no-bus-limit")
            options.config.bus_limit = false;
        else if (arg == "--no-speculate")
            options.config.speculate = false;
        else if (arg == "--binned-segments")
            options.config.binned_segments = true;
        else if (arg == "--bin-columns")
            bin_columns = std::atoi(value());
        else if (arg == "--issue-width")
            options.config.issue_width = std::atoi(value());
        else if (arg == "--windows-by-stream")
            options.config.windows_by_stream = true;
        else if (arg == "--port-a-lanes")
            options.config.lanes_on_port_a = std::atoi(value());
        else if (arg == "--bus-0-lanes")
            options.config.lanes_on_bus_0 = std::atoi(value());
        else if (arg == "--queue-depth") {
            std::vector<int> depths = parse_list(value());
            if (depths.size() == 1)
                depths.assign(SCALES, depths[0]);
            if (depths.size() != SCALES)
                usage();
            std::copy(depths.begin(), depths.end(), options.config.queue_depth.begin());
        } else if (arg == "--ring-columns")
            options.config.ring_columns = std::atoi(value());
        else if (arg == "--issue-oldest")
            options.config.issue_oldest = true;
        else if (arg == "--issue-front-first")
            options.config.issue_front_first = true;
        else if (arg == "--oldest-after")
            options.config.oldest_after = std::atoi(value());
        else if (arg == "--port-penalty")
            options.config.port_penalty = std::atoi(value());
        else if (arg == "--tile-ring")
            options.config.tile_ring = true;
        else if (arg == "--prefetch")
            options.config.prefetch = true;
        else if (arg == "--interleave-scale0")
            options.config.interleave_scale0 = true;
        else if (arg == "--interleave-pairs")
            options.config.interleave_pairs = true;
        else if (arg == "--lane-port-turn")
            options.config.lane_port_turn = std::atoi(value());
        else if (arg == "--continue-band")
            options.config.continue_band = true;
        else if (arg == "--row-scan")
            options.config.row_scan = true;
        else if (arg == "--scan-reads")
            options.config.scan_reads = std::atoi(value());
        else if (arg == "--search-entries")
            options.config.search_entries = std::atoi(value());
        else if (arg == "--group-sweep")
            options.config.group_sweep = std::atoi(value());
        else if (arg == "--min-issue")
            options.min_issue = std::atof(value());
        else if (arg == "--strip-rows") {
            std::vector<int> rows = parse_list(value());
            if (rows.size() != SCALES)
                usage();
            std::copy(rows.begin(), rows.end(), options.config.strip_rows.begin());
        } else
            usage();
    }
    if (options.frames < 1 || options.config.lanes < 1 || options.config.band_buffers < 1 ||
        options.config.table_read_stage < 1 || options.config.table_read_stage >= options.config.loop_latency)
        usage();
    options.config.lanes_on_port_a = std::min(options.config.lanes_on_port_a, options.config.lanes);

    // A bin is the band less a window, in whole tile columns, and a row group
    // the window rows of the band in whole tile rows.
    Config& config = options.config;
    config.bin_columns = bin_columns > 0 ? bin_columns : (config.band_columns - WINDOW + 1) & ~7;
    if (config.issue_width < 1 || config.issue_width > 8 || (config.windows_by_stream && config.issue_width < 2) ||
        config.lanes_on_port_a < 1 ||
        config.lanes_on_bus_0 < 1 || config.segment_windows < 1 ||
        *std::min_element(config.queue_depth.begin(), config.queue_depth.end()) < 1 ||
        (config.binned_segments && (config.bin_columns < 1 || config.band_rows - WINDOW + 1 < 4)))
        usage();

    // A window can need four tile columns, so a smaller ring never loads it.
    if (config.ring_columns != 0 && (config.ring_columns < 32 || config.ring_columns % 8 != 0))
        usage();

    // The prefetch and the tile gate need a ring, and the queue rule's options do not apply to bins.
    if (config.search_entries < 0 || ((config.prefetch || config.tile_ring) && config.ring_columns == 0) ||
        config.port_penalty < 0 || config.oldest_after < 0 || config.scan_reads < 1 ||
        (config.binned_segments && (config.search_entries > 0 || config.prefetch || config.row_scan || config.tile_ring ||
                                    config.port_penalty > 0)))
        usage();

    if (config.lane_port_turn < 0)
        usage();

    // A kept ring belongs to a lane with one band and no prefetch.
    if (config.continue_band && (config.prefetch || config.band_buffers > 1 || config.binned_segments))
        usage();

    // A group starts on a tile row, and its last window row must fit the lane's band.
    if (config.group_sweep < 0 ||
        (config.group_sweep > 0 && (config.group_sweep % 4 != 0 || config.group_sweep + WINDOW - 1 > config.band_rows ||
                                    config.binned_segments || config.row_scan || config.search_entries > 0)))
        usage();
    if (config.ring_columns > 0)
        std::printf("band ring: %d columns, %d tile columns\n\n", config.ring_columns, config.ring_columns / 8);
    if (config.issue_oldest || config.issue_front_first || config.prefetch || config.search_entries > 0 || config.row_scan ||
        config.tile_ring || config.port_penalty > 0 || config.group_sweep > 0 ||
        *std::min_element(config.queue_depth.begin(), config.queue_depth.end()) != 512 ||
        *std::max_element(config.queue_depth.begin(), config.queue_depth.end()) != 512)
    {
        std::string issue = "round-robin";
        if (config.issue_oldest)
            issue = "ring front back to back after " + std::to_string(config.oldest_after) + " late stages";
        if (config.issue_front_first)
            issue += std::string(config.issue_oldest ? ", then" : "") + " ring front oldest first";
        std::string search = config.search_entries > 0 ? "first " + std::to_string(config.search_entries) + " places"
                                                       : "whole queue";
        if (config.row_scan)
            search += " by rows, " + std::to_string(config.scan_reads) + " reads a cycle";
        if (config.group_sweep > 0)
            search = "replaced by a group sweep of " + std::to_string(config.group_sweep) + " window rows, " +
                     std::to_string(config.scan_reads) + (config.scan_reads == 1 ? " window" : " windows") +
                     " a cycle";
        std::printf("lane issue %s, %s%s; queue search %s, queue depths %s, %d cycles a lane loading on the port\n\n",
                    issue.c_str(), config.prefetch ? "next band prefetched into the ring" : "no prefetch",
                    config.tile_ring ? ", ring gated by tile" : "", search.c_str(), list_of(config.queue_depth).c_str(),
                    config.port_penalty);
    }
    if (config.binned_segments)
        std::printf("segment rule: %d-column bins, %d-row groups, %d-column bands of %d rows\n",
                    config.bin_columns, (config.band_rows - WINDOW + 1) & ~3, config.band_columns, config.band_rows);
    if (config.issue_width == 2)
        std::printf("issue width %d: stream 0 of every lane on table port A, stream 1 on port B; "
                    "issue figures count slots\n", config.issue_width);
    if (config.issue_width > 2)
        std::printf("issue width %d: stream s of lane l on table port A when l * %d + s is even, B when odd; "
                    "issue figures count slots\n", config.issue_width, config.issue_width);
    if (config.windows_by_stream)
        std::printf("every stream issues only its own windows, window i of a segment on stream i %% %d\n",
                    config.issue_width);
    if (config.binned_segments || config.issue_width > 1)
        std::printf("lanes %d, table port A lanes %d, lane bus 0 lanes %d\n\n", config.lanes,
                    config.issue_width > 1 ? config.lanes : config.lanes_on_port_a,
                    std::min(config.lanes_on_bus_0, config.lanes));

    if (options.lane_table)
        lane_table(options);

    std::vector<Scenario> list;
    if (options.load_profiles.empty() || !options.only.empty())
        list = scenarios(options.config);
    for (const std::string& path : options.load_profiles) {
        try {
            list.push_back(profile_scenario(options.config, path));
            if (options.expect_either)
                list.back().expect = Scenario::EITHER;
        } catch (const std::exception& error) {
            std::printf("FAIL %s\n", error.what());
            std::printf("0 passed, 1 failed\n");
            return 1;
        }
        if (!options.only.empty())
            options.only.push_back(list.back().name);
    }

    int passed = 0, failed = 0;
    for (const Scenario& scenario : list) {
        if (!options.only.empty() &&
            std::find(options.only.begin(), options.only.end(), scenario.name) == options.only.end())
            continue;
        (run_scenario(scenario, options) ? passed : failed)++;
    }

    if (options.sweep)
        sweep(options);

    std::printf("%d passed, %d failed\n", passed, failed);
    return failed == 0 && passed > 0 ? 0 : 1;
}
