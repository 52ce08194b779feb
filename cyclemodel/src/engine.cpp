// Engine cycle model
#include "engine.hpp"

#include <algorithm>
#include <deque>
#include <limits>
#include <random>

namespace kbcycle {

namespace {

constexpr int PORTS = 7;
constexpr int64_t NEVER = std::numeric_limits<int64_t>::max() / 4;

// Scale 0 has two ports, by halves of the row or by even and odd tile
// columns. Paired, scales 1 and 2 share ports 2 and 3 and scales 3 and 4
// ports 4 and 5, by tile column parity.
int port_of(int scale, int column, int top_width, bool interleave, bool pairs) {
    if (scale == 0 && interleave)
        return column / 8 % 2;
    if (scale >= 1 && scale <= 4 && pairs)
        return (scale + 1) / 2 * 2 + column / 8 % 2;
    if (scale == 0)
        return column < top_width / 2 ? 0 : 1;
    return scale <= 4 ? scale + 1 : 6;
}

// Scale 4 and the shared strip of scales 5 to 8 give a tile in two cycles.
int port_cost(int scale) { return scale >= 4 ? 2 : 1; }

int tile_rows_for(int row) { return (row % 4 + WINDOW + 3) / 4; }

struct Entry {
    int64_t visible = 0;
    int y = 0;
    int x = 0;
    int outcome = 0;
    bool taken = false;
    int64_t order = 0;
};

struct Scanner {
    std::vector<int> scales;
    bool active = false;
    int scale = 0;
    int y = 0;
    int width = 0;
    int tile_rows = 0;
    int fetched = 0;
    int tiles_in_column = 0;
    int credited = 0;
    int stream = 0;
    int64_t idle_until = 0;
    int profile = 0;
    bool drawn = false;
    int outcome = 0;
    std::deque<std::pair<int64_t, int>> arrivals;
    int port_request = -1;
};

struct LaneWindow {
    int x = 0;
    int y = 0;
    int late_total = 0;
    int reject_index = -1;
    int committed = 0;
    int next_issue = 0;
    int outstanding = 0;
    bool done = false;
    int losses_in_a_row = 0;
    int64_t first_loss = -1;
};

struct Segment {
    int64_t id = 0;
    int scale = 0;
    int first_tile_column = 0;
    int tile_columns = 0;
    int tile_rows = 0;
    int tiles_requested = 0;
    std::vector<int64_t> column_arrival;
    std::vector<int64_t> tile_arrival;
    int top_tile_row = 0;
    std::vector<int> row_front;
    int64_t loaded_at = NEVER;
    bool released = false;
    std::vector<LaneWindow> windows;
    int live = 0;
    int ring_front = -1;
    bool started = false;

    int tiles() const { return tile_columns * tile_rows; }
    int columns_started() const { return (tiles_requested + tile_rows - 1) / tile_rows; }
};

struct Flight {
    int64_t segment = 0;
    int window = 0;
    int stage = 0;
    int64_t issue = 0;
    bool discarded = false;
    int stream = 0;
};

struct Request {
    int lane;
    int position;
    Flight* flight;
};

struct BinSegment {
    int bin = 0;
    int group = 0;
    bool closed = false;
    std::vector<Entry> entries;
};

// ring columns left from the last finished band
struct KeptBand {
    int scale = -1;
    int top_tile_row = 0;
    int tile_rows = 0;
    int first_column = 0;
    int end_column = 0;
};

struct Lane {
    std::deque<Segment> segments;
    std::deque<Flight> flights;
    int64_t input_free = 0;
    int round_robin = 0;
    int port_request = -1;
    KeptBand kept;
};

class Engine {
public:
    Engine(const Config& config, const Workload& workload, uint64_t seed)
        : config_(config), workload_(workload), random_(seed) {
        sizes_ = scale_sizes(config.width, config.height);
        times_ = row_times(sizes_, config.timing);
        for (int k = 0; k < SCALES; ++k) {
            pending_[k].assign(std::max(0, sizes_[k].window_rows()), 0);
            if (config.group_sweep > 0)
                row_lists_[k].assign(std::max(0, sizes_[k].window_rows()), {});
            row_cursor_[k].assign(std::max(0, sizes_[k].window_rows()), 0);
            next_write_[k] = 0;
            scanner_next_[k] = 0;
            lowest_pointer_[k] = 0;
            decided_x_[k] = -1;
        }
        scanner_a_.scales = {0};
        scanner_b_.scales = {1, 2, 3, 4, 5, 6, 7, 8};
        group_rows_ = (config.band_rows - WINDOW + 1) & ~3;
        lanes_.resize(config.lanes);
        requests_.assign(2 * config.table_rams, {});
        line_windows_.assign(config.height + 64, 0);
        line_late_.assign(config.height + 64, 0);
        if (config.feed_windows > 0)
            fill_queue();
    }

    FrameResult run();

private:
    // strip holds
    int lowest_needed(int k) {
        int& p = lowest_pointer_[k];
        while (p < scanner_next_[k] && pending_[k][p] == 0)
            ++p;
        return std::min(p, scanner_next_[k]);
    }

    int64_t deadline(int k, int y) const {
        int row = y + config_.strip_rows[k];
        if (row < int(times_[k].start.size()))
            return times_[k].start[row];
        return times_[k].end.back() + config_.tail_budget;
    }

    void fill_queue();
    void write_rows();
    int profile_for(int k, int y) const;
    int draw(int k, int x, int y, int profile);
    void step_scanner(Scanner& scanner, int index);
    bool ready_row(int k) const {
        int y = scanner_next_[k];
        return y < sizes_[k].window_rows() && times_[k].end[y + WINDOW - 1] <= now_;
    }
    bool form_segment(int k, Segment& segment, bool take);
    void file_rows(int k);
    bool sweep_segment(int k, Segment& segment, bool take);
    void collect_bins(int k);
    void note_storage(int k, int bin);
    void force_close(int k);
    void dispatch_bin(int k, size_t index, Segment& segment);
    void schedule_bins();
    void schedule();
    int table_side(int lane, int stream) const {
        if (config_.issue_width > 1)
            return (lane * config_.issue_width + stream) % 2;
        return lane < config_.lanes_on_port_a ? 0 : 1;
    }
    int side_first(int side) const { return config_.issue_width > 1 || side == 0 ? 0 : config_.lanes_on_port_a; }
    int side_lanes(int side) const {
        if (config_.issue_width > 1)
            return (config_.lanes * config_.issue_width + 1 - side) / 2;
        return side == 0 ? config_.lanes_on_port_a : config_.lanes - config_.lanes_on_port_a;
    }
    int port_for(int scale, int column) const {
        return port_of(scale, column, sizes_[0].width, config_.interleave_scale0, config_.interleave_pairs);
    }
    // place of a stream in its port's turn
    int table_position(int lane, int stream) const {
        if (config_.issue_width > 1)
            return (lane * config_.issue_width + stream) / 2;
        return lane - side_first(table_side(lane, stream));
    }
    int ring_front(Segment& segment);
    int row_front(Segment& segment, int tile_row);
    int ring_held(Segment& segment);
    bool ring_full(Lane& lane, Segment& segment);
    bool accepts(const Lane& lane) const;
    int kept_columns(const Lane& lane, const Segment& segment) const;
    void keep_columns(Lane& lane, Segment& segment);
    void arbitrate_ports();
    void grant_lane(Lane& lane, int port);
    void arbitrate_buses(const std::array<bool, PORTS>& lane_free);
    void table_stage();
    void result_stage(Lane& lane);
    void issue(Lane& lane);
    void release_strips(Lane& lane);
    void discard_later(Lane& lane, int64_t segment, int window, int stage, int64_t& counter);
    bool finished() const;

    const Config& config_;
    const Workload& workload_;
    std::mt19937_64 random_;
    std::array<ScaleSize, SCALES> sizes_{};
    std::array<RowTimes, SCALES> times_;
    int64_t now_ = 0;

    std::array<std::vector<int>, SCALES> pending_;
    std::array<int, SCALES> next_write_{};
    std::array<int, SCALES> scanner_next_{};
    std::array<int, SCALES> lowest_pointer_{};
    std::array<int, SCALES> decided_x_{};
    std::array<std::deque<Entry>, SCALES> queues_;
    std::array<std::deque<std::pair<int64_t, int>>, SCALES> row_closes_;
    std::array<int, SCALES> rows_closed_{};
    std::array<int, SCALES> band_count_{-1, -1, -1, -1, -1, -1, -1, -1, -1};
    std::array<int, SCALES> queue_survivors_{};
    std::array<int64_t, SCALES> entry_order_{};
    std::array<std::vector<int64_t>, SCALES> row_cursor_;
    std::array<int, SCALES> scan_row_{-1, -1, -1, -1, -1, -1, -1, -1, -1};
    std::array<std::vector<BinSegment>, SCALES> bins_;
    std::array<std::vector<std::deque<Entry>>, SCALES> row_lists_;
    std::array<int, SCALES> sweep_row_{};
    std::array<int, SCALES> listed_{};
    std::array<int, SCALES> live_rows_{};
    std::array<int, SCALES> head_row_{};
    std::array<int, SCALES> head_x_{};
    int group_rows_ = 0;

    Scanner scanner_a_;
    Scanner scanner_b_;
    std::vector<Lane> lanes_;
    int lane_pointer_ = 0;
    int scan_cycles_ = 0;
    int64_t dispatch_free_ = 0;
    int64_t next_segment_id_ = 1;
    std::array<int64_t, PORTS> port_busy_{};
    std::array<int, PORTS> port_pointer_{};
    std::array<int, 2> bus_start_{};
    std::array<int, PORTS> owner_{};
    std::array<int, PORTS> last_user_{-1, -1, -1, -1, -1, -1, -1};
    std::vector<std::vector<Request>> requests_;
    std::vector<int> touched_;
    std::vector<char> candidate_;
    std::vector<int> held_;
    bool backlog_ = false;

    std::array<int64_t, PORTS> port_use_{};
    std::array<int64_t, PORTS> port_scanner_{};
    std::vector<int64_t> line_windows_;
    std::vector<int64_t> line_late_;
    FrameResult result_;
};

// Give every window row its survivors at once. Each is drawn again until it
// reaches the late stages.
void Engine::fill_queue() {
    int rows = std::min(config_.feed_segments, sizes_[0].window_rows());
    for (int y = 0; y < rows; ++y) {
        for (int i = 0; i < config_.feed_windows; ++i) {
            int outcome = 0;
            while (outcome < EARLY_STAGES)
                outcome = workload_.profiles[0].draw(random_);
            queues_[0].push_back({0, y, i, outcome, false, entry_order_[0]++});
            ++result_.survivors;
            ++pending_[0][y];
        }
    }
    for (int k = 0; k < SCALES; ++k)
        scanner_next_[k] = rows_closed_[k] = sizes_[k].window_rows();
}

// producer row starts, overrun check
void Engine::write_rows() {
    for (int k = 0; k < SCALES; ++k) {
        int& w = next_write_[k];
        while (w < sizes_[k].height && times_[k].start[w] <= now_) {
            int lowest = lowest_needed(k);
            int occupancy = w + 1 - lowest;
            result_.peak_occupancy[k] = std::max(result_.peak_occupancy[k], occupancy);
            if (w >= lowest + config_.strip_rows[k]) {
                if (result_.overruns == 0) {
                    result_.first_overrun_scale = k;
                    result_.first_overrun_row = w;
                    result_.first_overrun_cycle = now_;
                }
                ++result_.overruns;
            }
            ++w;
        }
    }
}

int Engine::profile_for(int k, int y) const {
    if (k < int(workload_.rows.size()) && y < int(workload_.rows[k].size()) && workload_.rows[k][y] >= 0)
        return workload_.rows[k][y];
    int line = full_resolution_centre(k, y);
    for (const Region& region : workload_.regions)
        if (line >= region.first_line && line <= region.last_line)
            return region.profile;
    return 0;
}

int Engine::draw(int k, int x, int y, int profile) {
    int outcome = workload_.profiles[profile].draw(random_);
    for (const Target& target : workload_.targets)
        if (target.scale == k && x >= target.x && x < target.x + target.columns && y >= target.y &&
            y < target.y + target.rows)
            outcome = config_.stage_count;
    return outcome;
}

void Engine::step_scanner(Scanner& s, int index) {
    s.port_request = -1;

    // pick the next window row
    if (!s.active) {
        if (now_ < s.idle_until)
            return;
        int best = -1;
        int64_t best_deadline = NEVER;
        for (int k : s.scales)
            if (ready_row(k) && deadline(k, scanner_next_[k]) < best_deadline) {
                best = k;
                best_deadline = deadline(k, scanner_next_[k]);
            }
        if (best < 0)
            return;
        s.active = true;
        s.scale = best;
        s.y = scanner_next_[best];
        s.width = sizes_[best].width;
        s.tile_rows = tile_rows_for(s.y);
        s.fetched = s.tiles_in_column = s.credited = s.stream = 0;
        s.arrivals.clear();
        s.profile = profile_for(best, s.y);
        s.drawn = false;
        decided_x_[best] = -1;
    }
    ++result_.scanner_busy[index];

    // fetch tile columns ahead of the stream
    if (s.fetched < s.width && s.fetched - s.stream < config_.fetch_lookahead)
        s.port_request = port_for(s.scale, s.fetched);

    // take arrived columns
    while (!s.arrivals.empty() && s.arrivals.front().first <= now_) {
        s.credited = s.arrivals.front().second;
        s.arrivals.pop_front();
    }

    // stream one column
    if (s.stream >= s.credited) {
        ++result_.scanner_stall[index];
        return;
    }
    int k = s.scale;
    if (s.stream >= WINDOW - 1) {
        int x = s.stream - (WINDOW - 1);
        if (!s.drawn) {
            s.outcome = draw(k, x, s.y, s.profile);
            s.drawn = true;
        }
        bool survivor = s.outcome >= EARLY_STAGES && config_.stage_count > EARLY_STAGES;
        if (survivor && queue_survivors_[k] >= config_.queue_depth[k]) {
            ++result_.scanner_stall[index];
            return;
        }

        // count the window
        int evaluations = std::min(s.outcome + 1, config_.stage_count);
        int late = std::max(0, evaluations - EARLY_STAGES);
        ++result_.windows;
        result_.evaluations += evaluations;
        result_.late_evaluations += late;
        int line = std::min(full_resolution_centre(k, s.y), int(line_windows_.size()) - 1);
        ++line_windows_[line];
        line_late_[line] += late;

        if (survivor) {
            ++result_.survivors;
            queues_[k].push_back({now_ + config_.early_pipeline, s.y, x, s.outcome, false, entry_order_[k]++});
            band_count_[k] = -1;
            ++queue_survivors_[k];
            result_.peak_queue[k] = std::max(result_.peak_queue[k], queue_survivors_[k]);
            ++pending_[k][s.y];
        }
        decided_x_[k] = x;
        s.drawn = false;
    }
    ++s.stream;

    // close the row
    if (s.stream == s.width) {
        row_closes_[k].push_back({now_ + config_.early_pipeline, s.y});
        scanner_next_[k] = s.y + 1;
        // Clear the column, or the band test reads this row's end as progress on the next row.
        decided_x_[k] = -1;
        s.active = false;
        s.port_request = -1;
        s.idle_until = now_ + config_.row_overhead;
    }
}

// Group the head survivors that fit one band: the columns of a 96-column
// band and the window rows that its rows cover. A segment closes when every
// window row it covers is complete or the scanner has passed the band.
bool Engine::form_segment(int k, Segment& segment, bool take) {
    std::deque<Entry>& queue = queues_[k];
    std::deque<std::pair<int64_t, int>>& closes = row_closes_[k];
    while (!closes.empty() && closes.front().first <= now_) {
        rows_closed_[k] = closes.front().second + 1;
        closes.pop_front();
    }
    if (queue.empty() || queue.front().visible > now_)
        return false;

    const Entry first = queue.front();
    int band_start = first.x & ~7;
    int limit = band_start + config_.band_columns;
    int last_row = std::min(first.y + config_.band_rows - WINDOW, sizes_[k].window_rows() - 1);
    // Close on a full queue too, or a scanner waiting on it deadlocks. Close
    // before the strip fills, because the segment holds its first row.
    bool closed = rows_closed_[k] > last_row || queue_survivors_[k] >= config_.queue_depth[k] ||
                  next_write_[k] + config_.strip_guard >= lowest_needed(k) + config_.strip_rows[k] ||
                  (scanner_next_[k] == last_row &&
                   decided_x_[k] >= limit - WINDOW + 1 + config_.early_pipeline);

    // A bounded search sees no new entry once its places are filled.
    size_t places = queue.size();
    if (config_.search_entries > 0) {
        places = std::min(places, size_t(config_.search_entries));
        closed |= queue.size() >= size_t(config_.search_entries) && queue[places - 1].visible <= now_;
    }
    if (closed && !take)
        return true;

    // A row scan starts every row but the head's where its last scan
    // stopped. The cursors go back to the row starts when the head moves to
    // a new row, because its bands start further left.
    if (config_.row_scan && first.y != scan_row_[k]) {
        scan_row_[k] = first.y;
        for (int r = first.y; r <= last_row; ++r)
            row_cursor_[k][r] = 0;
    }
    auto behind = [&](const Entry& entry) {
        return config_.row_scan && entry.y != first.y && entry.order < row_cursor_[k][entry.y];
    };

    // count the band's entries again only when the queue has changed
    if (!closed) {
        if (band_count_[k] < 0) {
            int in_band = 0;
            for (size_t i = 0; i < places && in_band < config_.segment_windows; ++i) {
                if (queue[i].taken || behind(queue[i]))
                    continue;
                if (queue[i].y > last_row)
                    break;
                in_band += queue[i].x >= band_start && queue[i].x + WINDOW <= limit;
            }
            band_count_[k] = in_band;
        }
        closed = band_count_[k] >= config_.segment_windows;
    }
    if (!closed || !take)
        return closed;

    // A row scan reads every row of the band from its cursor to the band's
    // end and leaves the cursor after the last entry it read, plus one read
    // a row for the entry that ends it.
    std::vector<size_t> chosen;
    chosen.reserve(config_.segment_windows);
    int reads = 0, row = -1;
    for (size_t i = 0; i < places && int(chosen.size()) < config_.segment_windows; ++i) {
        const Entry& entry = queue[i];
        if (entry.taken || behind(entry))
            continue;
        if (entry.visible > now_ || entry.y > last_row)
            break;
        if (entry.y != row) {
            row = entry.y;
            ++reads;
        }
        if (entry.x >= band_start && entry.x + WINDOW <= limit)
            chosen.push_back(i);
        if (entry.x + WINDOW <= limit) {
            ++reads;
            row_cursor_[k][entry.y] = entry.order + 1;
        }
    }
    scan_cycles_ = reads;

    // check the scan against the search of the whole queue
    if (config_.row_scan) {
        std::vector<size_t> whole;
        for (size_t i = 0; i < places && int(whole.size()) < config_.segment_windows; ++i) {
            const Entry& entry = queue[i];
            if (entry.taken)
                continue;
            if (entry.visible > now_ || entry.y > last_row)
                break;
            if (entry.x >= band_start && entry.x + WINDOW <= limit)
                whole.push_back(i);
        }
        if (whole != chosen)
            result_.error = "row scan chose other windows than the search of the whole queue";
    }
    band_count_[k] = -1;
    segment = Segment{};
    segment.id = next_segment_id_++;
    segment.scale = k;
    int last_x = first.x, lowest_y = first.y;
    for (size_t i : chosen) {
        const Entry& entry = queue[i];
        last_x = std::max(last_x, entry.x);
        lowest_y = std::max(lowest_y, entry.y);
        LaneWindow window;
        window.x = entry.x;
        window.y = entry.y;
        window.late_total = config_.stage_count - EARLY_STAGES;
        window.reject_index = entry.outcome < config_.stage_count ? entry.outcome - EARLY_STAGES : -1;
        segment.windows.push_back(window);
    }
    segment.first_tile_column = band_start / 8;
    segment.tile_columns = (last_x + WINDOW - 1) / 8 - segment.first_tile_column + 1;
    segment.tile_rows = (lowest_y + WINDOW - 1) / 4 - first.y / 4 + 1;
    segment.top_tile_row = first.y / 4;
    segment.live = int(chosen.size());

    // mark the taken places and move the head past them
    if (config_.search_entries > 0) {
        for (size_t i : chosen)
            queue[i].taken = true;
        while (!queue.empty() && queue.front().taken)
            queue.pop_front();
        queue_survivors_[k] = int(queue.size());
        return true;
    }

    std::deque<Entry> kept;
    size_t next = 0;
    for (size_t i = 0; i < queue.size(); ++i) {
        if (next < chosen.size() && chosen[next] == i) {
            ++next;
            continue;
        }
        kept.push_back(queue[i]);
    }
    queue.swap(kept);
    queue_survivors_[k] -= int(chosen.size());
    return true;
}

// Move the visible survivors of a scale into the lists of their window rows.
void Engine::file_rows(int k) {
    std::deque<Entry>& queue = queues_[k];
    std::deque<std::pair<int64_t, int>>& closes = row_closes_[k];
    while (!closes.empty() && closes.front().first <= now_) {
        rows_closed_[k] = closes.front().second + 1;
        closes.pop_front();
    }
    while (!queue.empty() && queue.front().visible <= now_) {
        std::deque<Entry>& list = row_lists_[k][queue.front().y];
        if (list.empty())
            ++live_rows_[k];
        list.push_back(queue.front());
        queue.pop_front();
        ++listed_[k];
        result_.peak_row_lists[k] = std::max(result_.peak_row_lists[k], live_rows_[k]);
        result_.peak_row_entries[k] = std::max(result_.peak_row_entries[k], int(list.size()));
    }

    // skip the finished rows with empty lists
    int rows = int(row_lists_[k].size());
    int& r = sweep_row_[k];
    while (r < rows && r < rows_closed_[k] && row_lists_[k][r].empty())
        ++r;

    // The lowest row with a list holds the oldest entry, because rows arrive in order.
    int64_t oldest = entry_order_[k];
    if (r < rows && !row_lists_[k][r].empty())
        oldest = row_lists_[k][r].front().order;
    else if (!queue.empty())
        oldest = queue.front().order;
    result_.peak_span[k] = std::max(result_.peak_span[k], int(entry_order_[k] - oldest));
}

// The head group is the one of the lowest row with a list. Its segment
// starts at the lowest head column and takes, in ascending column order,
// the prefix of every row list that fits the band. It forms once the
// scanner has decided the group's last row up to the band's last column,
// or early on a full store or a strip near its overrun.
bool Engine::sweep_segment(int k, Segment& segment, bool take) {
    int group_rows = config_.group_sweep;
    int rows = int(row_lists_[k].size());
    int head = sweep_row_[k];
    if (head >= rows || row_lists_[k][head].empty())
        return false;

    // band of the head group
    int group_top = head / group_rows * group_rows;
    int last_row = std::min(group_top + group_rows - 1, rows - 1);
    int first_x = std::numeric_limits<int>::max();
    for (int r = head; r <= last_row; ++r)
        if (!row_lists_[k][r].empty())
            first_x = std::min(first_x, row_lists_[k][r].front().x);
    int band_start = first_x & ~7;
    int last_column = band_start + config_.band_columns - WINDOW;
    head_row_[k] = head;
    head_x_[k] = first_x;

    bool closed = rows_closed_[k] > last_row || queue_survivors_[k] >= config_.queue_depth[k] ||
                  next_write_[k] + config_.strip_guard >= lowest_needed(k) + config_.strip_rows[k] ||
                  (scanner_next_[k] == last_row &&
                   decided_x_[k] >= last_column + 1 + config_.early_pipeline);
    if (!closed || !take)
        return closed;

    // merge the row lists up to the window limit
    std::vector<size_t> taken(size_t(last_row - group_top + 1), 0);
    std::vector<Entry> chosen;
    chosen.reserve(config_.segment_windows);
    while (int(chosen.size()) < config_.segment_windows) {
        int best = -1;
        for (int r = head; r <= last_row; ++r) {
            const std::deque<Entry>& list = row_lists_[k][r];
            size_t i = taken[r - group_top];
            if (i < list.size() && list[i].x <= last_column &&
                (best < 0 || list[i].x < row_lists_[k][best][taken[best - group_top]].x))
                best = r;
        }
        if (best < 0)
            break;
        chosen.push_back(row_lists_[k][best][taken[best - group_top]]);
        ++taken[best - group_top];
    }
    for (int r = head; r <= last_row; ++r) {
        std::deque<Entry>& list = row_lists_[k][r];
        size_t count = taken[r - group_top];
        list.erase(list.begin(), list.begin() + std::ptrdiff_t(count));
        if (count > 0 && list.empty())
            --live_rows_[k];
    }
    listed_[k] -= int(chosen.size());
    queue_survivors_[k] -= int(chosen.size());
    scan_cycles_ = int(chosen.size());

    // check every window against the group's band and the column order
    int band_rows = (group_rows + WINDOW - 1 + 3) & ~3;
    segment = Segment{};
    segment.id = next_segment_id_++;
    segment.scale = k;
    int lowest_y = rows, highest_y = -1, previous_x = -1;
    for (const Entry& entry : chosen) {
        if (entry.x < band_start || entry.x + WINDOW > band_start + config_.band_columns ||
            entry.y < group_top || entry.y + WINDOW > group_top + band_rows)
            result_.error = "segment window outside its band";
        if (entry.x < previous_x)
            result_.error = "segment windows out of column order";
        previous_x = entry.x;
        lowest_y = std::min(lowest_y, entry.y);
        highest_y = std::max(highest_y, entry.y);
        LaneWindow window;
        window.x = entry.x;
        window.y = entry.y;
        window.late_total = config_.stage_count - EARLY_STAGES;
        window.reject_index = entry.outcome < config_.stage_count ? entry.outcome - EARLY_STAGES : -1;
        segment.windows.push_back(window);
    }

    // load only the tile rows that the windows cover
    segment.first_tile_column = band_start / 8;
    segment.tile_columns = (chosen.back().x + WINDOW - 1) / 8 - segment.first_tile_column + 1;
    segment.top_tile_row = lowest_y / 4;
    segment.tile_rows = (highest_y + WINDOW - 1) / 4 - segment.top_tile_row + 1;
    segment.live = int(chosen.size());
    if (4 * segment.tile_rows > config_.band_rows)
        result_.error = "segment rows exceed the lane's band";
    return true;
}

// earliest deadline first over the scales' head segments
void Engine::schedule() {
    if (config_.binned_segments) {
        schedule_bins();
        return;
    }
    backlog_ = false;
    if (config_.group_sweep > 0)
        for (int k = 0; k < SCALES; ++k)
            file_rows(k);
    bool lane_free = false;
    for (const Lane& lane : lanes_)
        lane_free |= accepts(lane);
    if (!lane_free) {
        for (int k = 0; k < SCALES && !backlog_; ++k)
            backlog_ = (!queues_[k].empty() && queues_[k].front().visible <= now_) || listed_[k] > 0;
        return;
    }

    // the row scan and the sweep form one segment at a time
    bool timed = config_.row_scan || config_.group_sweep > 0;
    if (timed && now_ < dispatch_free_)
        return;

    int best = -1;
    int64_t best_deadline = NEVER;

    // lanes still loading, by port
    std::array<int, PORTS> loading{};
    if (config_.port_penalty > 0)
        for (const Lane& lane : lanes_)
            for (const Segment& segment : lane.segments)
                if (segment.tiles_requested < segment.tiles()) {
                    int column = (segment.first_tile_column + segment.tiles_requested / segment.tile_rows) * 8;
                    ++loading[port_for(segment.scale, column)];
                    break;
                }

    Segment unused;
    for (int k = 0; k < SCALES; ++k)
        if (config_.group_sweep > 0 ? sweep_segment(k, unused, false) : form_segment(k, unused, false)) {
            int head_y = config_.group_sweep > 0 ? head_row_[k] : queues_[k].front().y;
            int head_x = config_.group_sweep > 0 ? head_x_[k] : queues_[k].front().x;
            int64_t d = deadline(k, head_y);
            d += int64_t(config_.port_penalty) * loading[port_for(k, head_x)];
            if (d < best_deadline) {
                best_deadline = d;
                best = k;
            }
        }
    if (best < 0)
        return;

    // Form the segment first, then take the free lane that still holds its
    // first columns, or the next free lane in rotation.
    if (config_.continue_band) {
        Segment segment;
        if (config_.group_sweep > 0)
            sweep_segment(best, segment, true);
        else
            form_segment(best, segment, true);
        int chosen = -1;
        for (int i = 0; i < config_.lanes; ++i) {
            int l = (lane_pointer_ + i) % config_.lanes;
            if (!lanes_[l].segments.empty())
                continue;
            if (chosen < 0)
                chosen = l;
            if (kept_columns(lanes_[l], segment) > 0) {
                chosen = l;
                break;
            }
        }
        Lane& lane = lanes_[chosen];
        keep_columns(lane, segment);
        lane.segments.push_back(std::move(segment));
        ++result_.lanes.segments;
        if (timed) {
            int cycles = (scan_cycles_ + config_.scan_reads - 1) / config_.scan_reads;
            dispatch_free_ = now_ + cycles;
            result_.lanes.dispatch_cycles += cycles;
        }
        lane_pointer_ = (chosen + 1) % config_.lanes;
        return;
    }

    // an empty lane first, then one that can take the next band into its ring
    for (int pass = 0; pass < 2; ++pass)
        for (int i = 0; i < config_.lanes; ++i) {
            int l = (lane_pointer_ + i) % config_.lanes;
            Lane& lane = lanes_[l];
            bool free = pass == 0 ? int(lane.segments.size()) < config_.band_buffers : accepts(lane);
            if (free) {
                Segment segment;
                if (config_.group_sweep > 0)
                    sweep_segment(best, segment, true);
                else
                    form_segment(best, segment, true);
                lane.segments.push_back(std::move(segment));
                ++result_.lanes.segments;
                if (timed) {
                    int cycles = (scan_cycles_ + config_.scan_reads - 1) / config_.scan_reads;
                    dispatch_free_ = now_ + cycles;
                    result_.lanes.dispatch_cycles += cycles;
                }
                lane_pointer_ = (l + 1) % config_.lanes;
                return;
            }
        }
    backlog_ = true;
}

// Leading tile columns of a segment that the lane's ring still holds.
int Engine::kept_columns(const Lane& lane, const Segment& segment) const {
    const KeptBand& kept = lane.kept;
    if (kept.scale != segment.scale || segment.top_tile_row < kept.top_tile_row ||
        segment.top_tile_row + segment.tile_rows > kept.top_tile_row + kept.tile_rows ||
        segment.first_tile_column < kept.first_column || segment.first_tile_column >= kept.end_column)
        return 0;
    return std::min(kept.end_column, segment.first_tile_column + segment.tile_columns) - segment.first_tile_column;
}

// Count the kept columns as loaded now. Any other segment overwrites the ring.
void Engine::keep_columns(Lane& lane, Segment& segment) {
    int columns = kept_columns(lane, segment);
    lane.kept.scale = -1;
    if (columns == 0)
        return;
    ++result_.lanes.continued_segments;
    result_.lanes.kept_tiles += int64_t(columns) * segment.tile_rows;
    for (int c = 0; c < columns; ++c) {
        for (int r = 0; r < segment.tile_rows; ++r)
            segment.tile_arrival.push_back(now_);
        segment.column_arrival.push_back(now_);
    }
    segment.tiles_requested = columns * segment.tile_rows;
    if (segment.tiles_requested == segment.tiles())
        segment.loaded_at = now_;
}

// A lane with a free band, or with its one band fully requested when it
// may prefetch.
bool Engine::accepts(const Lane& lane) const {
    if (int(lane.segments.size()) < config_.band_buffers)
        return true;
    if (!config_.prefetch || lane.segments.size() != 1)
        return false;
    const Segment& segment = lane.segments.front();
    return segment.tiles_requested == segment.tiles();
}

// Sort the visible survivors of a scale into segments by column bin and row
// group. A segment closes at the window limit or when the scanner has
// finished the last window row of its group.
void Engine::collect_bins(int k) {
    std::deque<Entry>& queue = queues_[k];
    std::deque<std::pair<int64_t, int>>& closes = row_closes_[k];
    std::vector<BinSegment>& held = bins_[k];
    bool rows_changed = false;
    while (!closes.empty() && closes.front().first <= now_) {
        rows_closed_[k] = closes.front().second + 1;
        closes.pop_front();
        rows_changed = true;
    }

    // file the new survivors
    while (!queue.empty() && queue.front().visible <= now_) {
        const Entry entry = queue.front();
        queue.pop_front();
        int bin = entry.x / config_.bin_columns;
        int group = entry.y / group_rows_;
        BinSegment* open = nullptr;
        for (BinSegment& segment : held)
            if (!segment.closed && segment.bin == bin && segment.group == group)
                open = &segment;
        if (open == nullptr) {
            held.push_back({bin, group, false, {}});
            open = &held.back();
        }
        open->entries.push_back(entry);
        result_.peak_segment_entries = std::max(result_.peak_segment_entries, int(open->entries.size()));
        if (int(open->entries.size()) >= config_.segment_windows)
            open->closed = true;
        note_storage(k, bin);
    }

    // close the groups whose last window row is done
    if (!rows_changed)
        return;
    int last_row = sizes_[k].window_rows() - 1;
    for (BinSegment& segment : held)
        if (!segment.closed && rows_closed_[k] > std::min((segment.group + 1) * group_rows_ - 1, last_row))
            segment.closed = true;
    note_storage(k, -1);
}

// record the peaks of the scheduler storage
void Engine::note_storage(int k, int bin) {
    int open = 0, waiting = 0, bin_entries = 0;
    int lowest_group = std::numeric_limits<int>::max(), highest_group = -1;
    for (const BinSegment& segment : bins_[k]) {
        if (segment.closed) {
            ++waiting;
        } else {
            ++open;
            lowest_group = std::min(lowest_group, segment.group);
            highest_group = std::max(highest_group, segment.group);
        }
        if (segment.bin == bin)
            bin_entries += int(segment.entries.size());
    }
    result_.peak_open_segments[k] = std::max(result_.peak_open_segments[k], open);
    result_.peak_waiting_segments[k] = std::max(result_.peak_waiting_segments[k], waiting);
    if (open > 0)
        result_.peak_open_groups[k] = std::max(result_.peak_open_groups[k], highest_group - lowest_group + 1);
    result_.peak_bin_entries[k] = std::max(result_.peak_bin_entries[k], bin_entries);
}

// Close the oldest open segment of a scale whose queue is full or whose strip
// is near an overrun, as the queue rule does. Nothing is closed while one of
// the scale's segments already waits for a lane, because that one goes first.
void Engine::force_close(int k) {
    std::vector<BinSegment>& held = bins_[k];
    BinSegment* oldest = nullptr;
    for (BinSegment& segment : held) {
        if (segment.closed)
            return;
        if (oldest == nullptr || segment.group < oldest->group ||
            (segment.group == oldest->group && segment.bin < oldest->bin))
            oldest = &segment;
    }
    if (oldest == nullptr)
        return;
    if (queue_survivors_[k] >= config_.queue_depth[k] ||
        next_write_[k] + config_.strip_guard >= lowest_needed(k) + config_.strip_rows[k]) {
        oldest->closed = true;
        note_storage(k, -1);
    }
}

void Engine::dispatch_bin(int k, size_t index, Segment& segment) {
    std::vector<BinSegment>& held = bins_[k];
    const BinSegment& bin = held[index];
    int band_start = bin.bin * config_.bin_columns;
    int band_top = bin.group * group_rows_;
    segment = Segment{};
    segment.id = next_segment_id_++;
    segment.scale = k;
    int last_x = band_start, lowest_y = bin.entries.front().y, highest_y = lowest_y;
    for (const Entry& entry : bin.entries) {
        last_x = std::max(last_x, entry.x);
        lowest_y = std::min(lowest_y, entry.y);
        highest_y = std::max(highest_y, entry.y);
        if (entry.x < band_start || entry.x + WINDOW > band_start + config_.band_columns ||
            entry.y < band_top || entry.y + WINDOW > band_top + config_.band_rows)
            result_.error = "segment window outside its band";
        LaneWindow window;
        window.x = entry.x;
        window.y = entry.y;
        window.late_total = config_.stage_count - EARLY_STAGES;
        window.reject_index = entry.outcome < config_.stage_count ? entry.outcome - EARLY_STAGES : -1;
        segment.windows.push_back(window);
    }
    segment.first_tile_column = band_start / 8;
    segment.tile_columns = (last_x + WINDOW - 1) / 8 - segment.first_tile_column + 1;
    segment.tile_rows = (highest_y + WINDOW - 1) / 4 - lowest_y / 4 + 1;
    segment.live = int(segment.windows.size());
    queue_survivors_[k] -= segment.live;
    held.erase(held.begin() + std::ptrdiff_t(index));
}

// earliest deadline first over every closed segment
void Engine::schedule_bins() {
    backlog_ = false;
    for (int k = 0; k < SCALES; ++k)
        collect_bins(k);

    bool lane_free = false;
    for (const Lane& lane : lanes_)
        lane_free |= int(lane.segments.size()) < config_.band_buffers;
    if (!lane_free) {
        for (int k = 0; k < SCALES && !backlog_; ++k)
            for (const BinSegment& segment : bins_[k])
                backlog_ |= segment.closed;
        return;
    }

    int best = -1;
    size_t best_index = 0;
    int64_t best_deadline = NEVER;
    for (int k = 0; k < SCALES; ++k) {
        force_close(k);
        for (size_t i = 0; i < bins_[k].size(); ++i) {
            if (!bins_[k][i].closed)
                continue;
            int64_t d = deadline(k, bins_[k][i].entries.front().y);
            if (d < best_deadline) {
                best_deadline = d;
                best = k;
                best_index = i;
            }
        }
    }
    if (best < 0)
        return;

    for (int i = 0; i < config_.lanes; ++i) {
        int l = (lane_pointer_ + i) % config_.lanes;
        Lane& lane = lanes_[l];
        if (int(lane.segments.size()) < config_.band_buffers) {
            Segment segment;
            dispatch_bin(best, best_index, segment);
            lane.segments.push_back(std::move(segment));
            ++result_.lanes.segments;
            lane_pointer_ = (l + 1) % config_.lanes;
            return;
        }
    }
}

// First tile column of the oldest unfinished window. Every window is in the
// segment from the start, so with all of them finished the last one counts.
int Engine::ring_front(Segment& segment) {
    if (segment.ring_front >= 0)
        return segment.ring_front;
    int front = segment.windows.back().x / 8;
    bool found = false;
    for (const LaneWindow& window : segment.windows)
        if (!window.done && (!found || window.x / 8 < front)) {
            front = window.x / 8;
            found = true;
        }
    segment.ring_front = front;
    return front;
}

// First tile column of the oldest unfinished window that covers a tile row
// of the band, or no limit when none does.
int Engine::row_front(Segment& segment, int tile_row) {
    if (segment.row_front.empty()) {
        segment.row_front.assign(segment.tile_rows, std::numeric_limits<int>::max() / 2);
        for (const LaneWindow& window : segment.windows) {
            if (window.done)
                continue;
            int top = window.y / 4 - segment.top_tile_row;
            int bottom = (window.y + WINDOW - 1) / 4 - segment.top_tile_row;
            for (int t = top; t <= bottom; ++t)
                segment.row_front[t] = std::min(segment.row_front[t], window.x / 8);
        }
    }
    return segment.row_front[tile_row];
}

// Ring tile columns from the front to the last one started, none once
// every window has finished.
int Engine::ring_held(Segment& segment) {
    if (segment.live == 0)
        return 0;
    return segment.first_tile_column + segment.columns_started() - ring_front(segment);
}

// The next tile column would overwrite a column that an unfinished window
// needs. A prefetched band takes only the columns that the band before it
// has left.
bool Engine::ring_full(Lane& lane, Segment& segment) {
    if (config_.ring_columns == 0 || (!config_.tile_ring && segment.tiles_requested % segment.tile_rows != 0))
        return false;
    int column = segment.first_tile_column + segment.tiles_requested / segment.tile_rows;
    int room = config_.ring_columns / 8;

    // Count a prefetched band's columns from its first one. Its own row
    // front can lie further right in a tile row that its first windows do
    // not cover, and the band before it holds that row's ring column too.
    if (&segment != &lane.segments.front())
        return column - segment.first_tile_column >= room - ring_held(lane.segments.front());
    if (config_.tile_ring)
        return column >= row_front(segment, segment.tiles_requested % segment.tile_rows) + room;
    return column >= ring_front(segment) + room;
}

// Scanners win their ports. Lanes share what is left, in rotation.
void Engine::arbitrate_ports() {
    for (size_t l = 0; l < lanes_.size(); ++l) {
        Lane& lane = lanes_[l];
        lane.port_request = -1;
        if (lane.input_free > now_)
            continue;
        for (Segment& segment : lane.segments)
            if (segment.tiles_requested < segment.tiles()) {
                if (ring_full(lane, segment)) {
                    ++result_.lanes.ring_waits;
                    break;
                }
                int column = (segment.first_tile_column + segment.tiles_requested / segment.tile_rows) * 8;
                lane.port_request = port_for(segment.scale, column);
                break;
            }
    }

    Scanner* scanners[2] = {&scanner_a_, &scanner_b_};
    std::array<bool, PORTS> lane_free{};
    std::array<bool, PORTS> lane_turn{};
    if (config_.lane_port_turn > 0 && now_ % config_.lane_port_turn == 0)
        for (const Lane& lane : lanes_)
            if (lane.port_request >= 0)
                lane_turn[size_t(lane.port_request)] = true;
    for (int p = 0; p < PORTS; ++p) {
        if (port_busy_[p] > now_)
            continue;

        // scanner first, but for the lanes' turn
        bool granted = false;
        for (Scanner* s : scanners)
            if (!granted && !lane_turn[size_t(p)] && s->port_request == p) {
                granted = true;
                port_scanner_[p] += port_cost(s->scale);
                port_use_[p] += port_cost(s->scale);
                port_busy_[p] = now_ + port_cost(s->scale);
                if (++s->tiles_in_column == s->tile_rows) {
                    s->tiles_in_column = 0;
                    s->fetched = std::min(s->fetched + 8, s->width);
                    s->arrivals.push_back(
                        {now_ + config_.tile_latency + port_cost(s->scale) - 1, s->fetched});
                }
            }
        lane_free[p] = !granted;
        if (granted || config_.bus_limit)
            continue;

        // lanes in rotation
        for (size_t i = 0; i < lanes_.size(); ++i) {
            int l = int((port_pointer_[p] + i) % lanes_.size());
            if (lanes_[l].port_request != p)
                continue;
            grant_lane(lanes_[l], p);
            port_pointer_[p] = (l + 1) % int(lanes_.size());
            break;
        }
    }

    if (config_.bus_limit)
        arbitrate_buses(lane_free);
}

void Engine::grant_lane(Lane& lane, int p) {
    for (Segment& segment : lane.segments)
        if (segment.tiles_requested < segment.tiles()) {
            int cost = port_cost(segment.scale);
            port_use_[p] += cost;
            port_busy_[p] = now_ + cost;
            lane.input_free = now_ + std::max(cost, config_.lane_tile_cycles);
            ++segment.tiles_requested;
            ++result_.lanes.tiles;
            if (&segment != &lane.segments.front()) {
                ++result_.lanes.prefetched_tiles;
                if (ring_held(lane.segments.front()) + segment.columns_started() > config_.ring_columns / 8)
                    result_.error = "prefetched tile column overwrote a column of the band before it";
            }
            int64_t arrival = now_ + config_.tile_latency + std::max(cost, config_.lane_tile_cycles) - 1;
            segment.tile_arrival.push_back(arrival);
            if (segment.tiles_requested % segment.tile_rows == 0)
                segment.column_arrival.push_back(arrival);
            if (segment.tiles_requested == segment.tiles())
                segment.loaded_at = arrival;
            return;
        }
}

// One lane tile a bus a cycle, as in the crossbar. A lane may take a port
// that its group owns, or one that no lane of the other group wants. Each
// group takes its first such lane round-robin. An owned port passes to the
// other group when that group wants it and the owner either does not want
// it or was served there in the previous cycle.
void Engine::arbitrate_buses(const std::array<bool, PORTS>& lane_free) {
    int lanes = int(lanes_.size());
    int split = std::min(config_.lanes_on_bus_0, lanes);
    int first_lane[2] = {0, split};
    int size[2] = {split, lanes - split};

    std::array<std::array<bool, PORTS>, 2> wants{};
    for (int l = 0; l < lanes; ++l)
        if (lanes_[l].port_request >= 0)
            wants[l < split ? 0 : 1][lanes_[l].port_request] = true;

    std::array<int, PORTS> user{};
    user.fill(-1);
    for (int g = 0; g < 2; ++g)
        for (int i = 0; i < size[g]; ++i) {
            int l = first_lane[g] + (bus_start_[g] + i) % size[g];
            int p = lanes_[l].port_request;
            if (p < 0 || !lane_free[p] || (owner_[p] != g && wants[1 - g][p]))
                continue;
            grant_lane(lanes_[l], p);
            user[p] = g;
            bus_start_[g] = (l - first_lane[g] + 1) % size[g];
            break;
        }

    for (int p = 0; p < PORTS; ++p) {
        int o = owner_[p];
        if (wants[1 - o][p] && (!wants[o][p] || last_user_[p] == o)) {
            owner_[p] = 1 - o;
            ++result_.lanes.bus_handovers;
        }
        last_user_[p] = user[p];
    }

    // count the lanes that found their port free and left idle
    for (int l = 0; l < lanes; ++l) {
        int p = lanes_[l].port_request;
        if (p >= 0 && lane_free[p] && user[p] < 0)
            ++result_.lanes.bus_waits;
    }
}

void Engine::discard_later(Lane& lane, int64_t segment, int window, int stage, int64_t& counter) {
    for (Flight& flight : lane.flights)
        if (!flight.discarded && flight.segment == segment && flight.window == window &&
            flight.stage > stage) {
            flight.discarded = true;
            ++counter;
        }
}

// Table reads of every lane meet here. Each port of a table RAM gives one
// read a cycle. A loser replays from that stage, and the later stages of
// its window already in the loop are dropped. The replay is issued so that
// its read lands on the lane's turn, so it cannot lose again.
void Engine::table_stage() {
    std::vector<std::vector<Request>>& requests = requests_;
    for (int r : touched_)
        requests[r].clear();
    touched_.clear();
    for (int l = 0; l < config_.lanes; ++l)
        for (Flight& flight : lanes_[l].flights) {
            if (flight.issue > now_ - config_.table_read_stage)
                break;
            if (flight.issue == now_ - config_.table_read_stage && !flight.discarded) {
                int side = table_side(l, flight.stream);
                int r = side * config_.table_rams + flight.stage % config_.table_rams;
                if (requests[r].empty())
                    touched_.push_back(r);
                requests[r].push_back({l, table_position(l, flight.stream), &flight});
            }
        }

    bool any_loss = false;
    for (int r : touched_) {
        std::vector<Request>& group = requests[r];
        if (group.size() > 1)
            any_loss = true;
        int side = r / config_.table_rams;
        int count = side_lanes(side);
        // The turn moves every cycle, and the lane on turn wins.
        int winner = -1;
        for (int i = 0; i < count && winner < 0; ++i) {
            int p = int((now_ + i) % count);
            for (const Request& request : group)
                if (request.position == p)
                    winner = p;
        }

        for (const Request& request : group) {
            Lane& lane = lanes_[request.lane];
            Segment& segment = lane.segments.front();
            Flight& flight = *request.flight;
            // skip a stage dropped in this cycle by the loss of an earlier stage of its window
            if (segment.id != flight.segment || flight.discarded)
                continue;
            LaneWindow& window = segment.windows[flight.window];
            if (request.position == winner) {
                window.losses_in_a_row = 0;
                if (window.first_loss >= 0) {
                    result_.lanes.longest_replay_wait =
                        std::max(result_.lanes.longest_replay_wait, now_ - window.first_loss);
                    window.first_loss = -1;
                }
                continue;
            }
            flight.discarded = true;
            ++result_.lanes.lost;
            ++window.losses_in_a_row;
            if (window.first_loss < 0)
                window.first_loss = now_;
            result_.max_losses_in_a_row = std::max(result_.max_losses_in_a_row, window.losses_in_a_row);
            discard_later(lane, flight.segment, flight.window, flight.stage,
                          result_.lanes.discarded_after_loss);
            window.next_issue = flight.stage;
        }
    }

    if (!any_loss)
        return;
    for (Lane& lane : lanes_)
        if (!lane.segments.empty()) {
            Segment& segment = lane.segments.front();
            for (LaneWindow& window : segment.windows)
                window.outstanding = 0;
            for (const Flight& flight : lane.flights)
                if (!flight.discarded && flight.segment == segment.id)
                    ++segment.windows[flight.window].outstanding;
        }
}

// threshold decisions in stage order
void Engine::result_stage(Lane& lane) {
    while (!lane.flights.empty() && lane.flights.front().issue <= now_ - config_.loop_latency) {
        Flight flight = lane.flights.front();
        lane.flights.pop_front();
        if (flight.discarded)
            continue;
        Segment& segment = lane.segments.front();
        LaneWindow& window = segment.windows[flight.window];
        --window.outstanding;
        ++result_.lanes.committed;
        if (backlog_)
            ++result_.backlog_committed;
        if (flight.stage != window.committed || window.done) {
            result_.order_error = true;
            result_.error = "stage committed out of order";
        }
        ++window.committed;
        bool rejected = flight.stage == window.reject_index;
        if (rejected || window.committed == window.late_total) {
            window.done = true;
            --segment.live;
            segment.ring_front = -1;
            segment.row_front.clear();
            discard_later(lane, flight.segment, flight.window, flight.stage,
                          result_.lanes.discarded_after_reject);
        }
    }
}

// Issue one stage a cycle on each issue stream, from different windows. A
// window with nothing in the loop goes first. With fewer windows than the
// loop holds, a window may also issue its next stage before the previous
// threshold is known.
void Engine::issue(Lane& lane) {
    if (lane.segments.empty())
        return;
    ++result_.lanes.cycles_held;
    Segment& segment = lane.segments.front();

    int count = int(segment.windows.size());
    int ready = 0;
    std::array<int, 8> stream_ready{};
    candidate_.assign(count, 0);
    for (int i = 0; i < count; ++i) {
        LaneWindow& window = segment.windows[i];
        if (window.done)
            continue;
        size_t column = size_t((window.x + WINDOW - 1) / 8 - segment.first_tile_column);
        if (config_.tile_ring) {
            size_t tile = column * segment.tile_rows + (window.y + WINDOW - 1) / 4 - segment.top_tile_row;
            if (tile >= segment.tile_arrival.size() || segment.tile_arrival[tile] > now_)
                continue;
        } else if (column >= segment.column_arrival.size() || segment.column_arrival[column] > now_) {
            continue;
        }
        ++ready;
        if (config_.windows_by_stream)
            ++stream_ready[size_t(i % config_.issue_width)];
        if (window.next_issue < window.late_total)
            candidate_[i] = 1;
    }
    if (ready == 0) {
        ++result_.lanes.cycles_loading_only;
        if (!segment.started)
            ++result_.lanes.cycles_starting;
        else if (segment.live == 0)
            ++result_.lanes.cycles_finishing;
        else
            ++result_.lanes.cycles_waiting;
        return;
    }
    segment.started = true;
    ++result_.lanes.cycles_with_windows;

    // A prefetched band must leave the columns of the unfinished windows alone.
    if (config_.ring_columns > 0 && lane.segments.size() > 1 &&
        ring_held(segment) + lane.segments[1].columns_started() > config_.ring_columns / 8)
        result_.error = "prefetched tile column overwrote a column of the band before it";

    // Two streams of a lane hold the same turn, on ports A and B. Wider
    // lanes have a turn a stream, so a window held back from one stream is
    // offered to the next one again.
    int lane_index = int(&lane - &lanes_[0]);
    bool restore = config_.issue_width > 2 || config_.windows_by_stream;
    for (int stream = 0; stream < config_.issue_width; ++stream) {
        int side = table_side(lane_index, stream);
        bool on_turn = (now_ + config_.table_read_stage) % side_lanes(side) == table_position(lane_index, stream);

        // hide the other streams' windows
        held_.clear();
        if (config_.windows_by_stream)
            for (int i = 0; i < count; ++i)
                if (candidate_[i] && i % config_.issue_width != stream) {
                    candidate_[i] = 0;
                    held_.push_back(i);
                }

        // replay first, on the lane's turn only, oldest loss first
        int chosen = -1;
        for (int i = 0; i < count; ++i) {
            LaneWindow& window = segment.windows[i];
            if (window.first_loss >= 0 && candidate_[i] && (!on_turn || window.outstanding > 0)) {
                candidate_[i] = 0;
                if (restore)
                    held_.push_back(i);
            }
            if (window.first_loss >= 0 && candidate_[i] &&
                (chosen < 0 || window.first_loss < segment.windows[chosen].first_loss))
                chosen = i;
        }

        // then a window at the ring front, back to back
        bool front_window = false;
        if (chosen < 0 && config_.issue_oldest) {
            int front = ring_front(segment);
            for (int i = 0; i < count && chosen < 0; ++i) {
                const LaneWindow& window = segment.windows[i];
                if (candidate_[i] && window.x / 8 == front && (window.outstanding == 0 || config_.speculate) &&
                    window.committed >= config_.oldest_after)
                    chosen = i;
            }
            front_window = chosen >= 0;
        }

        // or the oldest window at the ring front of those with fewest in the loop
        if (chosen < 0 && config_.issue_front_first) {
            int front = ring_front(segment);
            int fewest = config_.speculate ? config_.loop_latency : 1;
            for (int w = 0; w < count; ++w)
                if (candidate_[w] && segment.windows[w].x / 8 == front && segment.windows[w].outstanding < fewest) {
                    fewest = segment.windows[w].outstanding;
                    chosen = w;
                }
            front_window = chosen >= 0;
        }

        for (int i = 0; i < count && chosen < 0; ++i) {
            int w = (lane.round_robin + i) % count;
            if (candidate_[w] && segment.windows[w].outstanding == 0)
                chosen = w;
        }
        int ready_here = config_.windows_by_stream ? stream_ready[size_t(stream)] * config_.issue_width : ready;
        if (chosen < 0 && config_.speculate && ready_here < config_.loop_latency * config_.issue_width) {
            int fewest = config_.loop_latency;
            for (int i = 0; i < count; ++i) {
                int w = (lane.round_robin + i) % count;
                if (candidate_[w] &&
                    segment.windows[w].outstanding < fewest) {
                    fewest = segment.windows[w].outstanding;
                    chosen = w;
                }
            }
        }
        for (int i : held_)
            candidate_[i] = 1;
        if (chosen < 0)
            continue;

        LaneWindow& window = segment.windows[chosen];
        int first_column = window.x / 8 - segment.first_tile_column;
        int first_overwrite = (first_column + config_.ring_columns / 8) * segment.tile_rows + window.y / 4 -
                              segment.top_tile_row;
        if (config_.ring_columns > 0 && !config_.tile_ring &&
            first_column < segment.columns_started() - config_.ring_columns / 8)
            result_.error = "window issued after the ring overwrote its first tile column";
        if (config_.ring_columns > 0 && config_.tile_ring && segment.tiles_requested > first_overwrite)
            result_.error = "window issued after the ring overwrote one of its first tiles";
        lane.flights.push_back({segment.id, chosen, window.next_issue, now_, false, stream});
        ++window.next_issue;
        ++window.outstanding;
        ++result_.lanes.issued;
        if (!front_window)
            lane.round_robin = (chosen + 1) % count;

        // give the other stream another window
        candidate_[chosen] = 0;
    }
}

// A band load frees its window row in the strip.
void Engine::release_strips(Lane& lane) {
    for (Segment& segment : lane.segments)
        if (!segment.released && segment.loaded_at <= now_) {
            segment.released = true;
            for (const LaneWindow& window : segment.windows)
                --pending_[segment.scale][window.y];
        }

    // retire a finished segment
    if (!lane.segments.empty() && lane.segments.front().live == 0 &&
        lane.segments.front().released) {
        int64_t id = lane.segments.front().id;
        bool in_loop = false;
        for (const Flight& flight : lane.flights)
            if (flight.segment == id && !flight.discarded)
                in_loop = true;
        if (!in_loop) {
            while (!lane.flights.empty() && lane.flights.front().segment == id)
                lane.flights.pop_front();
            std::deque<Flight> kept;
            for (const Flight& flight : lane.flights)
                if (flight.segment != id)
                    kept.push_back(flight);
            lane.flights.swap(kept);
            if (config_.continue_band) {
                const Segment& done = lane.segments.front();
                int end = done.first_tile_column + done.tile_columns;
                int room = config_.ring_columns > 0 ? config_.ring_columns / 8 : done.tile_columns;
                lane.kept = {done.scale, done.top_tile_row, done.tile_rows,
                             std::max(done.first_tile_column, end - room), end};
            }
            lane.segments.pop_front();
        }
    }
}

bool Engine::finished() const {
    for (int k = 0; k < SCALES; ++k) {
        if (scanner_next_[k] < sizes_[k].window_rows())
            return false;
        if (!queues_[k].empty() || !row_closes_[k].empty() || listed_[k] > 0)
            return false;
    }
    if (scanner_a_.active || scanner_b_.active)
        return false;
    for (int k = 0; k < SCALES; ++k)
        if (!bins_[k].empty())
            return false;
    for (const Lane& lane : lanes_)
        if (!lane.segments.empty() || !lane.flights.empty())
            return false;
    return now_ > result_.last_row_cycle;
}

FrameResult Engine::run() {
    result_.last_row_cycle = times_[0].end.back();
    int64_t limit = 2 * FRAME_CYCLES;

    if (config_.feed_windows > 0)
        result_.last_row_cycle = 0;

    while (!finished() && now_ < limit) {
        if (config_.feed_windows == 0)
            write_rows();
        step_scanner(scanner_a_, 0);
        step_scanner(scanner_b_, 1);
        schedule();
        if (backlog_) {
            ++result_.backlog_cycles;
            result_.backlog_lane_cycles += config_.lanes * config_.issue_width;
        }
        arbitrate_ports();
        table_stage();
        for (Lane& lane : lanes_) {
            result_stage(lane);
            issue(lane);
            release_strips(lane);
        }
        ++now_;
    }

    for (int p = 0; p < PORTS; ++p) {
        result_.port_busy[p] = port_use_[p];
        result_.port_scanner[p] = port_scanner_[p];
    }
    result_.finish_cycle = now_;
    result_.tail = now_ - result_.last_row_cycle;
    if (now_ >= limit)
        result_.error = "frame did not finish within two frame times";

    // late load over the strip horizon of scale 0
    int horizon = config_.strip_rows[0];
    for (int first = 0; first + horizon <= config_.height; ++first) {
        int64_t windows = 0, late = 0;
        for (int line = first; line < first + horizon; ++line) {
            windows += line_windows_[line];
            late += line_late_[line];
        }
        if (windows > 0 && double(late) / windows > result_.peak_late_per_window) {
            result_.peak_late_per_window = double(late) / windows;
            result_.peak_late_first_line = first;
        }
    }
    return result_;
}

}  // namespace

FrameResult simulate_frame(const Config& config, const Workload& workload, uint64_t seed) {
    Engine engine(config, workload, seed);
    return engine.run();
}

}  // namespace kbcycle
