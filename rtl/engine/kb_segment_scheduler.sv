// Segment scheduler
module kb_segment_scheduler
  import kb_pkg::*;
(
  input  logic clk,
  input  logic rst,

  // frame control
  input  logic frame_start,
  input  logic frame_abort,
  // The scheduler takes only heights and the scan enable from the configuration
  /* verilator lint_off UNUSEDSIGNAL */
  input  frame_config_t frame_config,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic frame_done,

  // survivors, scanner A on input 0 and scanner B on input 1
  input  logic [1:0] survivor_valid,
  output logic [1:0] survivor_ready,
  input  survivor_t [1:0] survivor,

  // strip write rows, for the early close and the dispatch order
  input  row_t rows_written [SCALES],

  // late lanes
  output logic [LATE_LANES-1:0] lane_valid,
  input  logic [LATE_LANES-1:0] lane_ready,
  output window_t lane_window,
  output logic lane_last,
  output row_t lane_band_top,
  output logic [3:0] lane_band_rows,
  input  logic [LATE_LANES-1:0] lane_idle,
  input  logic [LATE_LANES-1:0] lane_band_loaded,
  input  logic [LATE_LANES-1:0] lane_committed,

  // strip rows still needed by the late side
  output row_t [SCALES-1:0] keep_row,

  output logic [31:0] late_evaluations
);

  localparam int GROUP = LATE_GROUP_ROWS;
  localparam int BAND_REACH = 72;
  localparam int REGIONS = 3;
  localparam int PLACES = 1024;
  localparam int CACHE = 1;
  localparam int GUARD_ROWS = 3;

  typedef logic [9:0] place_t;
  typedef logic [6:0] group_t;

  // Stored survivor. The score after stage 7 has 12 bits, which leaves room in a
  // 36-bit word for the list pointer and the free stack's link flag.
  typedef struct packed {
    logic linked;
    place_t next;
    column_t x;
    logic signed [11:0] score;
  } entry_t;

  // Survivor places of each scale, counting the place kept open for its next survivor
  function automatic int scale_places(int scale);
    case (scale)
      0, 1: return 1024;
      2: return 384;
      3: return 256;
      4: return 128;
      default: return 64;
    endcase
  endfunction

  function automatic int count_bits(int scale);
    return $clog2(scale_places(scale));
  endfunction

  function automatic logic [1:0] scale_region(scale_t scale);
    return (scale < 4'd2) ? 2'(scale) : 2'd2;
  endfunction

  function automatic place_t first_place(scale_t scale);
    return (scale < 4'd2) ? '0 : place_t'(scale) - 10'd2;
  endfunction

  function automatic logic [7:0] row_period(int scale);
    case (scale)
      0: return 8'd8;
      1: return 8'd11;
      2: return 8'd16;
      3: return 8'd23;
      4: return 8'd32;
      5: return 8'd45;
      6: return 8'd64;
      7: return 8'd91;
      default: return 8'd128;
    endcase
  endfunction

  // Row end table: 64 rows for scales 0 and 1, then 16 rows for each other scale
  function automatic logic [7:0] end_address(scale_t scale, logic [5:0] row);
    if (scale < 4'd2)
      return {1'b0, scale[0], row[5:0]};
    return 8'd128 + {scale[2:0] - 3'd2, 4'd0} + 8'(row[3:0]);
  endfunction

  // Row-end bits of scales 1 to 8: scale 1 in words 0 to 7, then two words a scale
  function automatic logic [4:0] seen_address(scale_t scale, logic [2:0] group);
    if (scale == 4'd1)
      return {2'b00, group};
    return 5'd8 + {scale[2:0] - 3'd2, 1'b0} + 5'(group[0]);
  endfunction

  // The ring may take the end of row d while row T - 1 stays in it
  function automatic logic ring_room(scale_t scale, row_t row, group_t head_group);
    group_t span;
    span = row[9:3] - head_group;
    if (scale < 4'd2)
      return span < 7'd7 || (span == 7'd7 && row[2:0] != 3'd7);
    return span == 7'd0 || (span == 7'd1 && row[2:0] != 3'd7);
  endfunction

  // Frame state
  logic scanning;
  logic started;

  always_ff @(posedge clk) begin
    if (rst) begin
      scanning <= 1'b0;
      started <= 1'b0;
    end else if (frame_start) begin
      scanning <= frame_config.scan_enable;
      started <= 1'b1;
    end else if (frame_abort) begin
      scanning <= 1'b0;
    end
  end

  logic clear;
  assign clear = rst || frame_start || frame_abort;

  // Input state of a scale: the scanner's row, the open place, the newest column
  // and whether the scanner's row has a survivor
  typedef struct packed {
    row_t rows_done;
    place_t open;
    column_t last_x;
    logic row_seen;
  } input_state_t;

  logic [SCALES-1:0] full;
  logic [SCALES-1:0] fresh;
  logic fresh_clear;
  scale_t walk_scale;
  logic [SCALES-1:0] rows_complete;
  group_t head_group [SCALES];

  // Survivor regions: scale 0, scale 1, and scales 2 to 8
  logic [REGIONS-1:0] pool_ready;
  place_t pool_place [REGIONS];
  logic [REGIONS-1:0] allocate;
  logic [REGIONS-1:0] release_place;
  place_t released_place;
  logic [REGIONS-1:0] list_owned;
  place_t list_place;
  entry_t region_data [REGIONS];

  logic [REGIONS-1:0] append_write;
  place_t append_place [REGIONS];
  entry_t append_entry [REGIONS];

  // Scale 0 input state in registers, scales 1 to 8 in distributed RAM
  input_state_t zero_state;
  logic [7:0] zero_seen_word;
  input_state_t rest_state_input [16];
  input_state_t rest_state_walk [16];
  logic [7:0] rest_seen_word [16];
  logic [SCALES-1:1] rest_valid;

  scale_t input_scale [2];
  input_state_t input_state [2];
  logic [7:0] input_seen_word [2];
  logic [1:0] input_fire;
  logic [1:0] input_append;
  logic [1:0] input_end;

  always_comb begin
    input_scale[0] = '0;
    input_scale[1] = survivor[1].window.scale;
    input_state[0] = zero_state;
    input_seen_word[0] = zero_seen_word;
    input_state[1] = rest_valid[input_scale[1]] ? rest_state_input[input_scale[1]]
                                                : '{rows_done: '0, open: first_place(input_scale[1]),
                                                    last_x: '0, row_seen: 1'b0};
    input_seen_word[1] = rest_valid[input_scale[1]] ? rest_seen_word[input_scale[1]] : '0;
  end

  // Refuse any entry while the scale or its ring is full or its region has no
  // place at hand, whatever the entry is. A row end of input 1 also waits while
  // input 0 offers one, because both write the row end table.
  logic end_conflict;

  assign end_conflict = survivor_valid[0] && survivor[0].row_end;

  always_comb begin
    for (int port = 0; port < 2; port++) begin
      scale_t scale;
      scale = input_scale[port];
      survivor_ready[port] = scanning && !rst && !full[scale] && pool_ready[scale_region(scale)]
                             && ring_room(scale, input_state[port].rows_done, head_group[scale])
                             && (port == 0 || !end_conflict);
      input_fire[port] = survivor_valid[port] && survivor_ready[port];
      input_append[port] = input_fire[port] && !survivor[port].row_end;
      input_end[port] = input_fire[port] && survivor[port].row_end;
    end
  end

  // Next input state, and the survivor written into the open place
  input_state_t next_state [2];
  logic [7:0] next_seen_word [2];
  logic [7:0] ended_word [2];

  always_comb begin
    allocate = '0;
    append_write = '0;
    for (int region = 0; region < REGIONS; region++) begin
      append_place[region] = input_state[region == 0 ? 0 : 1].open;
      append_entry[region] = '0;
    end
    for (int port = 0; port < 2; port++) begin
      logic [1:0] region;
      region = scale_region(input_scale[port]);
      next_state[port] = input_state[port];
      ended_word[port] = input_seen_word[port];
      ended_word[port][input_state[port].rows_done[2:0]] = fresh[input_scale[port]]
                                                           && !(fresh_clear && walk_scale == input_scale[port]);
      next_seen_word[port] = input_seen_word[port];
      if (input_append[port]) begin
        allocate[region] = 1'b1;
        append_write[region] = 1'b1;
        append_place[region] = input_state[port].open;
        append_entry[region] = '{linked: 1'b0, next: pool_place[region], x: survivor[port].window.x,
                                 score: 12'(survivor[port].window.score)};
        next_state[port].open = pool_place[region];
        next_state[port].last_x = survivor[port].window.x;
        next_state[port].row_seen = 1'b1;
      end
      if (input_end[port]) begin
        next_state[port].rows_done = input_state[port].rows_done + 10'd1;
        next_state[port].row_seen = 1'b0;
        next_seen_word[port] = (input_state[port].rows_done[2:0] == 3'd7) ? '0 : ended_word[port];
      end
    end
  end

  // Row-end bits: which ended rows had a survivor no segment has read
  logic [7:0] zero_seen_table [8];
  logic [7:0] rest_seen_table [32];

  always_ff @(posedge clk) begin
    if (clear) begin
      zero_state <= '{rows_done: '0, open: '0, last_x: '0, row_seen: 1'b0};
      zero_seen_word <= '0;
      rest_valid <= '0;
    end else begin
      if (input_fire[0]) begin
        zero_state <= next_state[0];
        zero_seen_word <= next_seen_word[0];
      end
      if (input_fire[1])
        rest_valid[input_scale[1]] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (input_fire[1]) begin
      rest_state_input[input_scale[1]] <= next_state[1];
      rest_state_walk[input_scale[1]] <= next_state[1];
      rest_seen_word[input_scale[1]] <= next_seen_word[1];
    end
    if (input_end[0])
      zero_seen_table[input_state[0].rows_done[5:3]] <= ended_word[0];
    if (input_end[1])
      rest_seen_table[seen_address(input_scale[1], input_state[1].rows_done[5:3])] <= ended_word[1];
  end

  // Row end table
  logic end_write;
  logic [7:0] end_write_address;
  place_t end_write_place;
  logic [7:0] end_read_address;
  place_t end_data;

  (* ram_style = "block" *) place_t end_table [256];

  always_comb begin
    end_write = input_end[0] || input_end[1];
    end_write_address = input_end[0] ? end_address(4'd0, input_state[0].rows_done[5:0])
                                     : end_address(input_scale[1], input_state[1].rows_done[5:0]);
    end_write_place = input_end[0] ? input_state[0].open : input_state[1].open;
  end

  always_ff @(posedge clk) begin
    if (end_write)
      end_table[end_write_address] <= end_write_place;
    end_data <= end_table[end_read_address];
  end

  // Survivors a scale holds, and whether it is full
  logic [SCALES-1:0] stored_zero;
  logic pop;
  scale_t group_scale;

  for (genvar scale = 0; scale < SCALES; scale++) begin : g_stored
    localparam int BITS = count_bits(scale);
    logic [BITS-1:0] stored;
    logic up;
    logic down;
    logic [BITS-1:0] next;

    assign up = input_append[scale == 0 ? 0 : 1] && input_scale[scale == 0 ? 0 : 1] == 4'(scale);
    assign down = pop && group_scale == 4'(scale);
    assign next = stored + ((down && !up) ? '1 : BITS'(up && !down));
    assign stored_zero[scale] = stored == '0;

    always_ff @(posedge clk) begin
      if (clear) begin
        stored <= '0;
        full[scale] <= 1'b0;
      end else begin
        stored <= next;
        full[scale] <= next == BITS'(scale_places(scale) - 1);
      end
    end
  end

  // Regions and their free places. A free place comes from a cache of one, then
  // from places never used in the frame, then from a stack threaded through the
  // free places' pointers. The stack is read back into the empty cache while the
  // dispatcher does not work on the region.
  for (genvar region = 0; region < REGIONS; region++) begin : g_region
    // A read and a write of the same place never coincide, because a place is
    // read only while it is listed or stacked and written only while it is open
    // or being freed
    (* no_rw_check *) entry_t memory [PLACES];
    entry_t data;
    logic write;
    place_t write_place;
    entry_t write_entry;
    place_t read_place;

    place_t cache [CACHE];
    logic [2:0] cache_count;
    logic [10:0] fresh_place;
    place_t stack_top;
    logic stack_full;
    logic refill_pending;
    logic refill;
    logic spill;
    logic [2:0] kept;

    assign pool_ready[region] = cache_count != 0 || !fresh_place[10];
    assign pool_place[region] = (cache_count != 0) ? cache[0] : fresh_place[9:0];
    assign refill = cache_count == 3'd0 && stack_full && !refill_pending && !list_owned[region];
    assign kept = cache_count - 3'(allocate[region] && cache_count != 0) + 3'(refill_pending);
    assign spill = release_place[region] && kept == 3'(CACHE);

    // A spill never meets an append, because the cache is full only while nothing
    // is taken, and never meets a refill, which starts only with the cache empty
    assign write = append_write[region] || spill;
    assign write_place = append_write[region] ? append_place[region] : released_place;
    assign write_entry = append_write[region] ? append_entry[region]
                       : '{linked: stack_full, next: stack_top, x: append_entry[region].x,
                           score: append_entry[region].score};
    assign read_place = list_owned[region] ? list_place : stack_top;

    always_ff @(posedge clk) begin
      if (write)
        memory[write_place] <= write_entry;
      data <= memory[read_place];
    end

    assign region_data[region] = data;

    always_ff @(posedge clk) begin
      if (clear) begin
        cache_count <= '0;
        fresh_place <= (region < 2) ? 11'd1 : 11'(SCALES - 2);
        stack_full <= 1'b0;
        refill_pending <= 1'b0;
      end else begin
        logic [2:0] count;
        count = cache_count;

        // take a place for a survivor
        if (allocate[region]) begin
          if (count != 0)
            count = count - 3'd1;
          else
            fresh_place <= fresh_place + 11'd1;
        end

        // take back a place from the stack
        if (refill_pending) begin
          cache[0] <= stack_top;
          count = count + 3'd1;
          stack_top <= data.next;
          stack_full <= data.linked;
        end

        // keep a freed place, or push it on the stack
        if (release_place[region]) begin
          if (spill) begin
            stack_top <= released_place;
            stack_full <= 1'b1;
          end else begin
            cache[0] <= released_place;
            count = count + 3'd1;
          end
        end

        refill_pending <= refill;
        cache_count <= count;
      end
    end
  end

  // Lanes
  logic [LATE_LANES-1:0] lane_loading;
  logic [LATE_LANES-1:0] lane_sent;
  logic [LATE_LANES-1:0] lane_counted;
  scale_t lane_scale [LATE_LANES];
  row_t lane_y [LATE_LANES];
  logic [LATE_LANES-1:0] lane_older [LATE_LANES];
  logic any_lane;
  logic [2:0] free_lane;

  always_comb begin
    any_lane = 1'b0;
    free_lane = '0;
    for (int lane = LATE_LANES - 1; lane >= 0; lane--) begin
      lane_counted[lane] = lane_loading[lane] && !(lane_sent[lane] && lane_band_loaded[lane]);
      if (lane_idle[lane] && !lane_loading[lane]) begin
        any_lane = 1'b1;
        free_lane = 3'(lane);
      end
    end
  end

  // Group state of a scale's head group, written when the dispatcher leaves the
  // group: rows read so far, rows with survivors left, and the reach of a
  // group that could not close
  typedef struct packed {
    group_t group;
    logic [3:0] touched;
    logic open_row;
    logic [GROUP-1:0] remaining;
    logic blocked;
    logic [11:0] limit;
  } group_state_t;

  group_state_t group_table [16];
  logic [SCALES-1:0] group_valid;
  logic group_write;
  group_state_t group_written;

  always_ff @(posedge clk) begin
    if (group_write)
      group_table[group_scale] <= group_written;
  end

  always_ff @(posedge clk) begin
    if (clear)
      group_valid <= '0;
    else if (group_write)
      group_valid[group_scale] <= 1'b1;
  end

  // Walk the scales, one a cycle: move the head row, find the candidates, rate
  // them by strip deadline and take the lanes into keep_row
  row_t head_table_walk [16];
  logic [SCALES-1:0] head_valid;
  row_t walk_head;
  input_state_t walk_state;
  group_state_t walk_group;
  logic walk_group_valid;
  logic [7:0] walk_seen_word;
  row_t walk_height;
  row_t walk_written;
  logic walk_busy;
  logic [3:0] walk_touched;
  logic [GROUP-1:0] walk_waiting;
  logic [GROUP-1:0] walk_stop;
  row_t walk_next_head;
  logic walk_last_done;
  logic walk_last_row;
  logic walk_guard;
  logic walk_candidate;
  logic walk_complete;
  logic [3:0] walk_ended;
  logic signed [10:0] walk_slack;

  always_comb begin
    walk_head = head_valid[walk_scale] ? head_table_walk[walk_scale] : '0;
    if (walk_scale == 4'd0)
      walk_state = zero_state;
    else
      walk_state = rest_valid[walk_scale] ? rest_state_walk[walk_scale]
                                          : '{rows_done: '0, open: first_place(walk_scale),
                                              last_x: '0, row_seen: 1'b0};
    walk_group = group_table[walk_scale];
    walk_group_valid = group_valid[walk_scale] && walk_group.group == walk_head[9:3];
    walk_seen_word = (walk_scale == 4'd0) ? zero_seen_table[walk_head[5:3]]
                                          : rest_seen_table[seen_address(walk_scale, walk_head[5:3])];
    walk_height = frame_config.height[walk_scale];
    walk_written = rows_written[walk_scale];
    walk_touched = walk_group_valid ? walk_group.touched : '0;

    // rows of the head group still holding survivors, and where the head must stop
    for (int row = 0; row < GROUP; row++) begin
      logic ended;
      logic current;
      logic touched;
      logic open_row;
      ended = walk_state.rows_done[9:3] != walk_head[9:3] || 3'(row) < walk_state.rows_done[2:0];
      current = walk_state.rows_done[9:3] == walk_head[9:3] && 3'(row) == walk_state.rows_done[2:0];
      touched = 4'(row) < walk_touched;
      open_row = touched && walk_group.open_row && 4'(row) == walk_touched - 4'd1;
      if (ended)
        walk_waiting[row] = touched ? walk_group.remaining[row] || (open_row && walk_seen_word[row])
                                    : walk_seen_word[row];
      else
        walk_waiting[row] = current && ((touched && walk_group.remaining[row]) || fresh[walk_scale]);
      walk_stop[row] = walk_waiting[row] || !ended;
    end

    walk_next_head = {walk_head[9:3] + 7'd1, 3'd0};
    for (int row = GROUP - 1; row >= 0; row--)
      if (walk_stop[row] && 3'(row) >= walk_head[2:0])
        walk_next_head = {walk_head[9:3], 3'(row)};

    // close conditions of the head group
    walk_complete = 11'(walk_state.rows_done) + 11'(WINDOW) > 11'(walk_height);
    walk_last_done = walk_state.rows_done[9:3] != walk_head[9:3] || walk_complete;
    walk_last_row = walk_state.rows_done[2:0] == 3'd7
                    || 11'(walk_state.rows_done) + 11'(WINDOW) == 11'(walk_height);
    walk_ended = (walk_state.rows_done[9:3] != walk_head[9:3]) ? 4'(GROUP) : 4'(walk_state.rows_done[2:0]);
    walk_slack = 11'(walk_head) + 11'(strip_rows(int'(walk_scale))) - 11'(walk_written);
    walk_guard = walk_slack <= $signed(11'(GUARD_ROWS));
    walk_candidate = walk_waiting[walk_head[2:0]] && !walk_busy
                     && (walk_last_done || full[walk_scale] || walk_guard
                         || (walk_last_row && walk_state.row_seen
                             && (!walk_group_valid || !walk_group.blocked
                                 || 12'(walk_state.last_x) > walk_group.limit)));
  end

  always_ff @(posedge clk) begin
    if (!walk_busy) begin
      head_table_walk[walk_scale] <= walk_next_head;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      walk_scale <= '0;
      head_valid <= '0;
      rows_complete <= '0;
      for (int scale = 0; scale < SCALES; scale++)
        head_group[scale] <= '0;
    end else begin
      walk_scale <= (walk_scale == 4'(SCALES - 1)) ? 4'd0 : walk_scale + 4'd1;
      if (!walk_busy) begin
        head_valid[walk_scale] <= 1'b1;
        head_group[walk_scale] <= walk_next_head[9:3];
      end
      if (walk_complete)
        rows_complete[walk_scale] <= 1'b1;
    end
  end

  // Lowest row of the lanes loading a segment of the walked scale. A scale's
  // dispatches carry its head row, which never falls, so the oldest such lane has
  // the lowest row, and that row is never above the head row.
  logic [LATE_LANES-1:0] walk_lanes;
  logic [LATE_LANES-1:0] oldest_lane;
  row_t walk_lane_row;
  scale_t keep_scale;
  row_t keep_head;
  row_t keep_lane_row;
  logic keep_lane;
  logic keep_visit;

  always_comb begin
    for (int lane = 0; lane < LATE_LANES; lane++)
      walk_lanes[lane] = lane_counted[lane] && lane_scale[lane] == walk_scale;
    walk_lane_row = '0;
    for (int lane = 0; lane < LATE_LANES; lane++) begin
      oldest_lane[lane] = walk_lanes[lane] && (walk_lanes & lane_older[lane]) == '0;
      if (oldest_lane[lane])
        walk_lane_row = walk_lane_row | lane_y[lane];
    end
  end

  always_ff @(posedge clk) begin
    keep_scale <= walk_scale;
    keep_head <= walk_busy ? walk_head : walk_next_head;
    keep_lane_row <= walk_lane_row;
    keep_lane <= walk_lanes != '0;
    keep_visit <= !clear;
  end

  // A frame that is not scanned holds no strip rows
  logic keep_all;

  assign keep_all = frame_start ? !frame_config.scan_enable : rst || frame_abort || !scanning;

  always_ff @(posedge clk) begin
    for (int scale = 0; scale < SCALES; scale++) begin
      if (keep_all)
        keep_row[scale] <= '1;
      else if (frame_start)
        keep_row[scale] <= '0;
      else if (keep_visit && keep_scale == 4'(scale))
        keep_row[scale] <= keep_lane ? keep_lane_row : keep_head;
    end
  end

  // Rate the candidates by strip deadline, as the scanner does: rows of slack
  // (1 to 64) times the scale's row period, in three stages
  logic [6:0] rated_rows;
  logic [7:0] rated_period;
  scale_t rated_scale;
  logic rated_candidate;
  logic [14:0] rating;
  scale_t rating_scale;
  logic rating_candidate;
  logic [14:0] rate_best;
  scale_t rate_best_scale;
  logic rate_found;
  logic choice_valid;
  scale_t choice_scale;
  logic choice_taken;

  always_ff @(posedge clk) begin
    // slack rows of the walked scale
    if (walk_slack <= 11'sd0)
      rated_rows <= 7'd1;
    else if (walk_slack > 11'sd64)
      rated_rows <= 7'd64;
    else
      rated_rows <= 7'(walk_slack);
    rated_period <= row_period(int'(walk_scale));
    rated_scale <= walk_scale;
    rated_candidate <= walk_candidate && !clear;

    // multiply by the period
    rating <= 15'(rated_rows) * 15'(rated_period);
    rating_scale <= rated_scale;
    rating_candidate <= rated_candidate && !clear;
  end

  // Keep the lowest rating of a round and publish it after the last scale
  always_ff @(posedge clk) begin
    logic better;
    better = rating_candidate && (!rate_found || rating < rate_best);
    if (clear) begin
      rate_found <= 1'b0;
      choice_valid <= 1'b0;
    end else if (rating_scale == 4'(SCALES - 1)) begin
      rate_found <= 1'b0;
      choice_valid <= rate_found || better;
      choice_scale <= better ? rating_scale : rate_best_scale;
    end else begin
      if (better) begin
        rate_found <= 1'b1;
        rate_best <= rating;
        rate_best_scale <= rating_scale;
      end
      if (choice_taken)
        choice_valid <= 1'b0;
    end
  end

  // Dispatcher: read the group, load two entries of each row, decide, merge
  typedef enum logic [1:0] {
    IDLE,
    LOAD,
    DECIDE,
    MERGE
  } state_t;

  typedef struct packed {
    logic last;
    place_t next;
    column_t x;
    logic signed [11:0] score;
  } head_t;

  typedef struct packed {
    place_t next;
    column_t x;
    logic signed [11:0] score;
  } head_entry_t;

  state_t state;
  logic [4:0] step;
  row_t group_top;
  logic [1:0] group_region;
  row_t snap_head;
  place_t snap_open;
  column_t snap_last_x;
  logic snap_seen;
  logic snap_done;
  logic snap_last_row;
  logic snap_guard;
  logic [3:0] snap_touched;
  logic [3:0] snap_ended;
  logic [3:0] snap_started;

  assign choice_taken = state == IDLE && choice_valid && choice_scale == walk_scale && walk_candidate
                        && any_lane && scanning && !clear;
  assign walk_busy = state != IDLE && group_scale == walk_scale;

  // Heads of the group's rows left by earlier segments
  place_t row_head_table [SCALES * GROUP];
  logic head_write;
  logic [6:0] head_write_address;
  place_t head_write_place;
  place_t table_head;
  logic [2:0] lowest_index;
  logic [2:0] open_index;

  assign table_head = row_head_table[7'(group_scale) * 7'(GROUP)
                                    + 7'((state == LOAD) ? open_index : lowest_index)];

  always_ff @(posedge clk) begin
    if (head_write)
      row_head_table[head_write_address] <= head_write_place;
  end

  // Rows of the group: the end of each list, a head and the entry after it
  place_t row_end [GROUP];
  logic row_end_write;
  column_t head_x [GROUP];
  logic [GROUP-1:0] head_present;
  logic [GROUP-1:0] second_present;
  logic [GROUP-1:0] second_pending;
  logic [GROUP-1:0] in_band;
  head_entry_t head_memory [GROUP];
  head_t second_memory [GROUP];
  logic [GROUP-1:0] ahead [GROUP];
  logic [11:0] limit;
  logic [3:0] segment_rows;
  logic [2:0] segment_lane;
  logic [7:0] sent_count;

  // Row start, end and the first list read during the group read
  place_t current_start;
  logic current_started;
  logic land_valid;
  logic [2:0] land_index;
  place_t land_end;
  // The free stack's link flag of a list entry is never read
  /* verilator lint_off UNUSEDSIGNAL */
  entry_t land_data;
  /* verilator lint_on UNUSEDSIGNAL */

  assign land_data = region_data[group_region];

  // Lowest head of the rows taking part: the one ordered before every other
  logic [GROUP-1:0] taking;
  logic [GROUP-1:0] lowest;
  logic any_taking;

  always_comb begin
    taking = head_present & ((state == LOAD) ? '1 : in_band);
    for (int row = 0; row < GROUP; row++) begin
      lowest[row] = taking[row];
      for (int other = 0; other < GROUP; other++)
        if (other != row && taking[other])
          lowest[row] = lowest[row] && ((row < other) ? ahead[row][other] : !ahead[other][row]);
    end
    any_taking = taking != '0;
  end

  // Selected row: the lowest head while merging, the loaded row during the load.
  // Its head, the entry after it and its list end are read from distributed RAM.
  logic [GROUP-1:0] advance_row;
  logic [2:0] advance_index;
  logic advance;
  head_entry_t advance_head;
  head_t advance_second;
  logic advance_second_pending;
  place_t advance_end;

  assign advance_head = head_memory[advance_index];
  assign advance_second = second_memory[advance_index];
  assign advance_end = row_end[advance_index];
  assign advance_second_pending = (advance_row & second_pending) != '0;

  // Entries of the rows and their list ends
  assign row_end_write = state == LOAD && step >= 5'd2 && step <= 5'd9;

  always_ff @(posedge clk) begin
    if (land_valid)
      second_memory[land_index] <= '{last: land_data.next == land_end, next: land_data.next, x: land_data.x,
                                     score: land_data.score};
    if (advance)
      head_memory[advance_index] <= '{next: advance_second.next, x: advance_second.x,
                                     score: advance_second.score};
    if (row_end_write)
      row_end[3'(step - 5'd2)] <= (4'(step - 5'd2) < snap_ended) ? end_data : snap_open;
  end

  // Order the incoming head against every other head: ahead[a][b], kept for
  // a < b, when row a goes first, the upper row first on a tie. The same
  // compares give the band of every head against the limit.
  column_t order_x;
  logic [GROUP-1:0] order_first;
  logic [GROUP-1:0] order_row;
  logic order_in_band;

  always_comb begin
    order_x = (state == DECIDE) ? limit[10:0] : advance_second.x;
    order_row = (state == DECIDE) ? '0 : advance_row;
    for (int row = 0; row < GROUP; row++) begin
      logic upper;
      upper = (order_row & ((GROUP'(1) << row) - GROUP'(1))) != '0;
      order_first[row] = {order_x, !upper} < {head_x[row], 1'b1};
    end
    order_in_band = 12'(advance_second.x) <= limit;
  end

  // Windows on their way to the lane: one held until its successor is known, then
  // the output register
  typedef struct packed {
    window_t window;
    logic [2:0] lane;
    row_t band_top;
    logic [3:0] band_rows;
  } dispatch_t;

  logic held_valid;
  dispatch_t held;
  logic held_moves;
  logic held_last;
  logic output_valid;
  logic output_last;
  dispatch_t output_window;
  logic output_taken;

  always_comb begin
    lowest_index = '0;
    for (int row = 0; row < GROUP; row++)
      if (lowest[row])
        lowest_index = lowest_index | 3'(row);
  end

  assign output_taken = output_valid && lane_ready[output_window.lane];
  assign held_moves = held_valid && (!output_valid || output_taken);
  assign held_last = !any_taking || sent_count == 8'(LATE_SEGMENT_WINDOWS);
  assign pop = state == MERGE && any_taking && sent_count != 8'(LATE_SEGMENT_WINDOWS)
               && !advance_second_pending && (!held_valid || held_moves);

  // Load step of a row: the second entry of row (step - 11) moves into its head
  logic load_shift;

  assign load_shift = state == LOAD && step >= 5'd11 && step <= 5'd18;

  always_comb begin
    advance_row = '0;
    advance_index = lowest_index;
    if (state == MERGE) begin
      advance_row = lowest;
    end else if (load_shift) begin
      advance_index = 3'(step - 5'd11);
      advance_row[advance_index] = 1'b1;
    end
    advance = pop || (load_shift && advance_second_pending == 1'b0);
  end

  // List reads: the first entry of a row during the group read, then the entry
  // after each head
  logic list_read;

  always_comb begin
    list_read = 1'b0;
    list_place = advance_second.next;
    if (state == LOAD && step >= 5'd2 && step <= 5'd9) begin
      list_read = current_started && current_start != ((4'(step - 5'd2) < snap_ended) ? end_data : snap_open);
      list_place = current_start;
    end else if (advance && (advance_row & second_present) != '0 && !advance_second.last) begin
      list_read = 1'b1;
    end
    for (int region = 0; region < REGIONS; region++)
      list_owned[region] = state != IDLE && group_region == 2'(region);
  end

  // Release the place of a window as it leaves
  always_comb begin
    for (int region = 0; region < REGIONS; region++)
      release_place[region] = pop && group_region == 2'(region);
    released_place = table_head;
  end

  // Group state left behind: rows read, rows with survivors left, the open row
  logic deciding;
  logic group_leave;

  assign deciding = state == DECIDE && step == 5'd21;

  logic decide_close;
  logic [3:0] touched_rows;

  always_comb begin
    touched_rows = snap_started;
    decide_close = snap_done || full[group_scale] || snap_guard
                   || (snap_last_row && snap_seen && 12'(snap_last_x) > limit);
    group_leave = (deciding && !(decide_close && any_taking)) || (held_moves && held_last);
    group_write = group_leave;
    group_written = '{group: group_top[9:3], touched: touched_rows,
                      open_row: snap_ended != 4'(GROUP),
                      remaining: head_present, blocked: state == DECIDE && !decide_close,
                      limit: limit};
  end

  // Tile rows of the band, from the deepest row with a head in the band
  logic [3:0] band_rows;

  always_comb begin
    logic [2:0] deepest;
    deepest = '0;
    for (int row = 0; row < GROUP; row++)
      if (taking[row])
        deepest = 3'(row);
    band_rows = (deepest == 3'd0) ? 4'd6 : (deepest <= 3'd4) ? 4'd7 : 4'd8;
  end

  // Head table writes: the start of every row read, then the head a window leaves
  always_comb begin
    head_write = 1'b0;
    head_write_address = 7'(group_scale) * 7'(GROUP) + 7'(open_index);
    head_write_place = '0;
    if (state == LOAD && step >= 5'd1 && step <= 5'd8) begin
      head_write = 4'(open_index) < snap_started;
      head_write_place = (4'(open_index) < snap_touched) ? table_head
                       : (group_top == '0 && open_index == '0) ? first_place(group_scale) : end_data;
    end else if (pop) begin
      head_write = 1'b1;
      head_write_address = 7'(group_scale) * 7'(GROUP) + 7'(lowest_index);
      head_write_place = advance_head.next;
    end
  end

  assign open_index = 3'(step - 5'd1);
  assign end_read_address = end_address(group_scale, 6'(group_top + row_t'(step) - 10'd1));

  // Dispatch start, for the lanes
  logic dispatch_start;

  assign dispatch_start = deciding && decide_close && any_taking;

  always_ff @(posedge clk) begin
    if (clear) begin
      state <= IDLE;
      held_valid <= 1'b0;
      output_valid <= 1'b0;
      land_valid <= 1'b0;
      head_present <= '0;
      second_present <= '0;
      second_pending <= '0;
      lane_loading <= '0;
      lane_sent <= '0;
      for (int lane = 0; lane < LATE_LANES; lane++)
        lane_older[lane] <= '0;
    end else begin
      // land a list read in the second entry of its row
      land_valid <= list_read;
      land_index <= (state == LOAD && step >= 5'd2 && step <= 5'd9) ? 3'(step - 5'd2) : advance_index;
      land_end <= (state == LOAD && step >= 5'd2 && step <= 5'd9)
                  ? ((4'(step - 5'd2) < snap_ended) ? end_data : snap_open)
                  : advance_end;
      if (land_valid) begin
        second_present[land_index] <= 1'b1;
        second_pending[land_index] <= 1'b0;
      end

      // move a row on: its second entry becomes its head
      if (advance) begin
        for (int row = 0; row < GROUP; row++) begin
          if (advance_row[row]) begin
            head_present[row] <= second_present[row];
            head_x[row] <= advance_second.x;
            second_present[row] <= 1'b0;
            second_pending[row] <= second_present[row] && !advance_second.last;
            if (state == MERGE)
              in_band[row] <= order_in_band;
            for (int other = 0; other < GROUP; other++) begin
              if (row < other)
                ahead[row][other] <= order_first[other];
              else if (other < row)
                ahead[other][row] <= !order_first[other];
            end
          end
        end
      end

      // take the lowest head
      if (pop) begin
        held_valid <= 1'b1;
        held <= '{window: '{scale: group_scale, x: advance_head.x, y: group_top + row_t'(lowest_index),
                            score: score_t'(advance_head.score)},
                  lane: segment_lane, band_top: group_top, band_rows: segment_rows};
        sent_count <= sent_count + 8'd1;
      end else if (held_moves) begin
        held_valid <= 1'b0;
      end

      if (held_moves) begin
        output_valid <= 1'b1;
        output_window <= held;
        output_last <= held_last;
      end else if (output_taken) begin
        output_valid <= 1'b0;
      end

      if (output_taken && output_last)
        lane_sent[output_window.lane] <= 1'b1;
      for (int lane = 0; lane < LATE_LANES; lane++)
        if (lane_loading[lane] && lane_sent[lane] && lane_band_loaded[lane])
          lane_loading[lane] <= 1'b0;

      case (state)
        IDLE: begin
          if (choice_taken) begin
            state <= LOAD;
            step <= '0;
            group_scale <= walk_scale;
            group_region <= scale_region(walk_scale);
            group_top <= {walk_head[9:3], 3'b000};
            snap_head <= walk_head;
            snap_ended <= walk_ended;
            snap_started <= walk_ended + 4'(walk_ended != 4'(GROUP));
            snap_open <= walk_state.open;
            snap_last_x <= walk_state.last_x;
            snap_seen <= walk_state.row_seen;
            snap_done <= walk_last_done;
            snap_last_row <= walk_last_row;
            snap_guard <= walk_guard;
            snap_touched <= walk_touched;
            head_present <= '0;
            second_present <= '0;
            second_pending <= '0;
          end
        end

        // Steps 0 to 8 read the row ends from row T - 1, steps 2 to 9 read the
        // first entry of each row, steps 11 to 18 move them into the heads and
        // read the entries after them, step 19 takes the band from the lowest head
        LOAD: begin
          current_start <= head_write_place;
          current_started <= 4'(open_index) < snap_started;
          if (step == 5'd19) begin
            logic [10:0] start_x;
            start_x = '0;
            for (int row = 0; row < GROUP; row++)
              if (lowest[row])
                start_x = start_x | head_x[row];
            limit <= {1'b0, start_x[10:3], 3'b000} + 12'(BAND_REACH);
            state <= DECIDE;
          end
          step <= step + 5'd1;
        end

        // Take the band of every head, then decide on the next cycle
        DECIDE: begin
          if (!deciding) begin
            for (int row = 0; row < GROUP; row++)
              in_band[row] <= !order_first[row];
            step <= step + 5'd1;
          end else begin
            segment_rows <= band_rows;
            segment_lane <= free_lane;
            sent_count <= '0;
            if (dispatch_start) begin
              state <= MERGE;
              lane_loading[free_lane] <= 1'b1;
              lane_sent[free_lane] <= 1'b0;
              lane_scale[free_lane] <= group_scale;
              lane_y[free_lane] <= snap_head;
              for (int lane = 0; lane < LATE_LANES; lane++) begin
                lane_older[free_lane][lane] <= lane != int'(free_lane);
                lane_older[lane][free_lane] <= 1'b0;
              end
            end else begin
              state <= IDLE;
            end
          end
        end

        MERGE: begin
          if (held_moves && held_last)
            state <= IDLE;
        end

        default: state <= IDLE;
      endcase
    end
  end

  // Clear the fresh flag of the scanner's row when a group read takes it in
  assign fresh_clear = choice_taken && walk_state.rows_done[9:3] == walk_head[9:3];

  always_ff @(posedge clk) begin
    if (clear) begin
      fresh <= '0;
    end else begin
      if (fresh_clear)
        fresh[walk_scale] <= 1'b0;
      for (int port = 0; port < 2; port++) begin
        if (input_end[port])
          fresh[input_scale[port]] <= 1'b0;
        if (input_append[port])
          fresh[input_scale[port]] <= 1'b1;
      end
    end
  end

  always_comb begin
    lane_window = output_window.window;
    lane_last = output_last;
    lane_band_top = output_window.band_top;
    lane_band_rows = output_window.band_rows;
    for (int lane = 0; lane < LATE_LANES; lane++)
      lane_valid[lane] = output_valid && output_window.lane == 3'(lane);
  end

  // Frame completion
  logic empty;

  always_comb begin
    empty = state == IDLE && !held_valid && !output_valid && lane_loading == '0 && &lane_idle
            && &stored_zero;
  end

  always_ff @(posedge clk) begin
    if (rst)
      frame_done <= 1'b1;
    else if (frame_start)
      frame_done <= !frame_config.scan_enable;
    else
      frame_done <= !started || ((!scanning || &rows_complete) && empty);
  end

  // Late evaluations of the frame
  always_ff @(posedge clk) begin
    if (rst || frame_start) begin
      late_evaluations <= '0;
    end else begin
      logic [2:0] count;
      count = '0;
      for (int lane = 0; lane < LATE_LANES; lane++)
        count = count + 3'(lane_committed[lane]);
      late_evaluations <= late_evaluations + 32'(count);
    end
  end

endmodule
