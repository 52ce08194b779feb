// Segment scheduler
module kb_segment_scheduler
  import kb_pkg::*;
(
  input  logic clk,
  input  logic rst,

  // frame control
  input  logic frame_start,
  input  logic frame_abort,
  // The scheduler takes only sizes and the scan enable from the configuration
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
  localparam int LANE_BITS = LATE_LANES > 1 ? $clog2(LATE_LANES) : 1;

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
    return {1'b1, scale[2:0] - 3'd2, row[3:0]};
  endfunction

  // Row-end bits of scales 1 to 8: scale 1 in words 0 to 7, then two words a scale
  function automatic logic [4:0] seen_address(scale_t scale, logic [2:0] group);
    if (scale == 4'd1)
      return {2'b00, group};
    return 5'd8 + {scale[2:0] - 3'd2, 1'b0} + 5'(group[0]);
  endfunction

  // First group whose rows the ring cannot take while row T - 1 of the head group stays in it
  function automatic group_t ring_group(scale_t scale, group_t head_group);
    return head_group + ((scale < 4'd2) ? 7'd7 : 7'd1);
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
  scale_t judged_scale;
  logic [SCALES-1:0] rows_complete;
  group_t ring_limit [SCALES];
  logic [SCALES-1:0] ring_full;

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
  logic [1:0] ring_closing;

  assign end_conflict = survivor_valid[0] && survivor[0].row_end;

  // Scales that take no entry, found before the entry's scale selects one
  logic [SCALES-1:0] scale_closed;

  always_comb
    for (int scale = 0; scale < SCALES; scale++)
      scale_closed[scale] = full[scale] || ring_full[scale] || !pool_ready[scale_region(4'(scale))];

  always_comb begin
    for (int port = 0; port < 2; port++) begin
      scale_t scale;
      scale = input_scale[port];
      survivor_ready[port] = scanning && !rst && !scale_closed[scale] && (port == 0 || !end_conflict);
      ring_closing[port] = input_state[port].rows_done == {ring_limit[scale], 3'd6};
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
      // Give input 1 the region of scale 1 for any scale below 2, so that its
      // idle entry never overwrites the data of input 0
      region = (port == 0) ? 2'd0 : (input_scale[port] <= 4'd1) ? 2'd1 : 2'd2;
      next_state[port] = input_state[port];
      ended_word[port] = input_seen_word[port];
      ended_word[port][input_state[port].rows_done[2:0]] = fresh[input_scale[port]]
                                                           && !(fresh_clear && judged_scale == input_scale[port]);
      next_seen_word[port] = input_seen_word[port];
      if (input_append[port]) begin
        allocate[region] = 1'b1;
        append_write[region] = 1'b1;
      end

      // The data follow the kind of entry, because they are written only when the
      // entry is taken, which is known late
      append_place[region] = input_state[port].open;
      append_entry[region] = '{linked: 1'b0, next: pool_place[region], x: survivor[port].window.x,
                               score: 12'(survivor[port].window.score)};
      if (!survivor[port].row_end) begin
        next_state[port].open = pool_place[region];
        next_state[port].last_x = survivor[port].window.x;
        next_state[port].row_seen = 1'b1;
      end else begin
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
  logic dispatching;
  logic group_more;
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

    // Judge the scale full from the count before the step, which the late pop
    // then only selects
    always_ff @(posedge clk) begin
      if (clear) begin
        stored <= '0;
        full[scale] <= 1'b0;
      end else begin
        stored <= next;
        if (up && !down)
          full[scale] <= stored == BITS'(scale_places(scale) - 2);
        else if (down && !up)
          full[scale] <= 1'b0;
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
    // or being freed. The write is registered and lands a cycle late, which is
    // safe because a group read never takes a survivor that has just arrived and
    // the stack is read back only after the group that freed its top has ended.
    (* no_rw_check *) entry_t memory [PLACES];
    entry_t data;
    logic write;
    place_t write_place;
    entry_t write_entry;
    logic write_pending;
    place_t pending_place;
    entry_t pending_entry;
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
    logic ready;

    assign pool_ready[region] = ready;
    assign pool_place[region] = (cache_count != 0) ? cache[0] : fresh_place[9:0];
    assign refill = cache_count == 3'd0 && stack_full && !refill_pending && !write_pending
                    && !list_owned[region];
    // Decide the spill for both outcomes of the input, which arrives late
    assign kept = cache_count + 3'(refill_pending);
    assign spill = release_place[region]
                   && (allocate[region] ? kept - 3'(cache_count != 0) == 3'(CACHE) : kept == 3'(CACHE));

    // A spill never meets an append, because the cache is full only while nothing
    // is taken, and never meets a refill, which starts only with the cache empty
    assign write = append_write[region] || spill;
    assign write_place = append_write[region] ? append_place[region] : released_place;
    assign write_entry = append_write[region] ? append_entry[region]
                       : '{linked: stack_full, next: stack_top, x: append_entry[region].x,
                           score: append_entry[region].score};
    assign read_place = list_owned[region] ? list_place : stack_top;

    always_ff @(posedge clk) begin
      pending_place <= write_place;
      pending_entry <= write_entry;
      if (write_pending)
        memory[pending_place] <= pending_entry;
      data <= memory[read_place];
    end

    assign region_data[region] = data;

    always_ff @(posedge clk) begin
      if (clear) begin
        cache_count <= '0;
        fresh_place <= (region < 2) ? 11'd1 : 11'(SCALES - 2);
        stack_full <= 1'b0;
        refill_pending <= 1'b0;
        write_pending <= 1'b0;
        ready <= 1'b1;
      end else begin
        logic [2:0] count;
        logic [10:0] unused;
        count = cache_count;
        unused = fresh_place;

        // take a place for a survivor
        if (allocate[region]) begin
          if (count != 0)
            count = count - 3'd1;
          else
            unused = unused + 11'd1;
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
        write_pending <= write;
        cache_count <= count;
        fresh_place <= unused;
        ready <= count != 0 || !unused[10];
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

  // A lane turns busy only by a dispatch, which leaves the dispatcher away from
  // IDLE for longer than this register's lag
  always_ff @(posedge clk)
    any_lane <= (lane_idle & ~lane_loading) != '0;

  always_comb begin
    free_lane = '0;
    for (int lane = LATE_LANES - 1; lane >= 0; lane--) begin
      lane_counted[lane] = lane_loading[lane] && !(lane_sent[lane] && lane_band_loaded[lane]);
      if (lane_idle[lane] && !lane_loading[lane])
        free_lane = 3'(lane);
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

  // Walk the scales, one a cycle, in three stages: read the scale's state, judge
  // its head group, then start a group read. The judging stage moves the head
  // row, the last stage sets the ring limit and takes the lanes into keep_row.
  row_t head_table_walk [16];
  logic [SCALES-1:0] head_valid;
  row_t read_head;
  input_state_t read_state;
  group_state_t read_group;
  logic [7:0] read_seen_word;
  logic walk_busy;

  always_comb begin
    read_head = head_valid[walk_scale] ? head_table_walk[walk_scale] : '0;
    if (walk_scale == 4'd0)
      read_state = zero_state;
    else
      read_state = rest_valid[walk_scale] ? rest_state_walk[walk_scale]
                                          : '{rows_done: '0, open: first_place(walk_scale),
                                              last_x: '0, row_seen: 1'b0};
    read_group = group_table[walk_scale];
    read_seen_word = (walk_scale == 4'd0) ? zero_seen_table[read_head[5:3]]
                                          : rest_seen_table[seen_address(walk_scale, read_head[5:3])];
  end

  // Read stage
  scale_t visit_scale;
  logic visit_valid;
  row_t visit_head;
  group_t visit_next_group;
  input_state_t visit_state;
  logic [3:0] visit_touched;
  logic [GROUP-1:0] visit_touched_rows;
  logic [GROUP-1:0] visit_open_rows;
  logic [GROUP-1:0] visit_ended_rows;
  logic [GROUP-1:0] visit_current_rows;
  logic [GROUP-1:0] visit_remaining;
  logic visit_blocked;
  logic [7:0] visit_seen_word;
  logic visit_same_group;
  logic visit_complete;
  logic visit_last_row;
  logic [11:0] visit_limit;
  logic [11:0] visit_deadline_row;
  row_t visit_written;
  logic visit_full;
  logic visit_fresh;
  logic visit_appended;
  logic visit_ended;
  logic visit_busy;
  logic [1:0] walk_input;
  logic [1:0] judge_input;

  // Entries that the read stage misses: a survivor or a row end of the read scale
  always_comb begin
    logic port;
    port = walk_scale != 4'd0;
    walk_input[0] = input_append[port] && input_scale[port] == walk_scale;
    walk_input[1] = input_end[port] && input_scale[port] == walk_scale;
    port = visit_scale != 4'd0;
    judge_input[0] = input_append[port] && input_scale[port] == visit_scale;
    judge_input[1] = input_end[port] && input_scale[port] == visit_scale;
  end

  // Last window row of the scale read next, from the height of the scale after
  // it, so that the read stage only compares. The two visits after a clear read
  // rows that the new frame's heights have not reached yet, so they are void.
  scale_t next_scale;
  scale_t later_scale;
  row_t later_height;
  logic signed [11:0] last_window_row;
  logic cleared;

  assign next_scale = (walk_scale == 4'(SCALES - 1)) ? 4'd0 : walk_scale + 4'd1;
  assign later_scale = (next_scale == 4'(SCALES - 1)) ? 4'd0 : next_scale + 4'd1;

  // A scale narrower than a window has no window rows, so it reads as height 0
  always_ff @(posedge clk) begin
    later_height <= (frame_config.width[later_scale] < 11'(WINDOW)) ? '0 : frame_config.height[later_scale];
    last_window_row <= $signed(12'(later_height)) - 12'(WINDOW);
    cleared <= clear;
  end

  always_ff @(posedge clk) begin
    logic [GROUP-1:0] touched_rows;
    logic group_match;
    group_match = group_valid[walk_scale] && read_group.group == read_head[9:3];
    for (int row = 0; row < GROUP; row++) begin
      touched_rows[row] = group_match && 4'(row) < read_group.touched;
      visit_open_rows[row] <= group_match && read_group.open_row && 4'(row) == read_group.touched - 4'd1;
      visit_ended_rows[row] <= read_state.rows_done[9:3] != read_head[9:3] || 3'(row) < read_state.rows_done[2:0];
      visit_current_rows[row] <= read_state.rows_done[9:3] == read_head[9:3] && 3'(row) == read_state.rows_done[2:0];
    end
    visit_touched_rows <= touched_rows;
    visit_scale <= walk_scale;
    visit_valid <= !clear && !cleared;
    visit_head <= read_head;
    visit_next_group <= read_head[9:3] + 7'd1;
    visit_state <= read_state;
    visit_touched <= (group_valid[walk_scale] && read_group.group == read_head[9:3]) ? read_group.touched : '0;
    visit_remaining <= read_group.remaining;
    visit_blocked <= group_valid[walk_scale] && read_group.group == read_head[9:3] && read_group.blocked;
    visit_seen_word <= read_seen_word;
    visit_same_group <= read_state.rows_done[9:3] == read_head[9:3];
    visit_complete <= $signed(12'(read_state.rows_done)) > last_window_row;
    visit_last_row <= read_state.rows_done[2:0] == 3'd7 || $signed(12'(read_state.rows_done)) == last_window_row;
    visit_limit <= read_group.limit;
    visit_deadline_row <= 12'(read_head) + 12'(strip_rows(int'(walk_scale)));
    visit_written <= rows_written[walk_scale];
    visit_full <= full[walk_scale];
    visit_fresh <= fresh[walk_scale];
    visit_appended <= walk_input[0];
    visit_ended <= walk_input[1];
    visit_busy <= walk_busy;
  end

  // Judging stage: rows of the head group still holding survivors, where the
  // head must stop, and the close conditions
  logic judge_busy;
  logic [3:0] walk_touched;
  logic [GROUP-1:0] walk_waiting;
  logic [GROUP-1:0] walk_stop;
  row_t walk_next_head;
  logic [GROUP-1:0] stop_from;
  logic [2:0] stop_row;
  logic walk_last_done;
  logic walk_guard;
  logic walk_candidate;
  logic [3:0] walk_ended;
  logic signed [11:0] walk_slack;

  assign judge_busy = visit_busy || (dispatching && group_scale == visit_scale);

  always_comb begin
    walk_touched = visit_touched;
    for (int row = 0; row < GROUP; row++) begin
      if (visit_ended_rows[row])
        walk_waiting[row] = visit_touched_rows[row]
                            ? visit_remaining[row] || (visit_open_rows[row] && visit_seen_word[row])
                            : visit_seen_word[row];
      else
        walk_waiting[row] = visit_current_rows[row]
                            && ((visit_touched_rows[row] && visit_remaining[row]) || visit_fresh);
      walk_stop[row] = walk_waiting[row] || !visit_ended_rows[row];
    end

    // first stop at or after the head row, or the next group
    stop_from = walk_stop & (8'hff << visit_head[2:0]);
    stop_row[2] = stop_from[3:0] == '0;
    stop_row[1] = stop_row[2] ? stop_from[5:4] == '0 : stop_from[1:0] == '0;
    stop_row[0] = !stop_from[{stop_row[2:1], 1'b0}];
    walk_next_head = (stop_from != '0) ? {visit_head[9:3], stop_row} : {visit_next_group, 3'd0};

    walk_last_done = !visit_same_group || visit_complete;
    walk_ended = visit_same_group ? 4'(visit_state.rows_done[2:0]) : 4'(GROUP);
    walk_slack = $signed(visit_deadline_row) - $signed(12'(visit_written));
    walk_guard = walk_slack <= $signed(12'(GUARD_ROWS)) && walk_waiting[visit_head[2:0]];

    // A waiting row at or after the head is the row the head moves to, because
    // the rows that have not ended lie above every ended row. The guard holds
    // only for a head that stays, because it was judged from the head before
    // the move.
    walk_candidate = (walk_waiting & (8'hff << visit_head[2:0])) != '0 && !judge_busy
                     && (walk_last_done || visit_full || walk_guard
                         || (visit_last_row && visit_state.row_seen
                             && (!visit_blocked || 12'(visit_state.last_x) > visit_limit)));
  end

  // Judged scale, for the group read, the rating and keep_row
  logic judged_valid;
  logic judged_candidate;
  logic judged_rated;
  group_t judged_group;
  row_t judged_keep;
  logic judged_moved;
  logic [3:0] judged_ended;
  logic [3:0] judged_touched;
  place_t judged_open;
  column_t judged_last_x;
  logic judged_seen;
  logic judged_done;
  logic judged_last_row;
  logic judged_guard;
  logic judged_fresh_clear;
  row_t judged_written;

  always_ff @(posedge clk) begin
    judged_scale <= visit_scale;
    judged_valid <= visit_valid && !clear;
    // A row end that the read stage missed would leave the ended row's flag set by
    // survivors that this group read takes, so that scale waits for its next visit
    judged_candidate <= visit_valid && walk_candidate && !visit_ended && !judge_input[1] && !clear;
    // Rate the scale being dispatched while its group keeps survivors for a
    // further segment, so that the choice is ready when the dispatcher leaves
    judged_rated <= visit_valid && (walk_candidate || (group_more && group_scale == visit_scale)) && !clear;
    judged_group <= visit_head[9:3];
    judged_keep <= judge_busy ? visit_head : walk_next_head;
    judged_moved <= visit_valid && !judge_busy && !clear;
    judged_ended <= walk_ended;
    judged_touched <= walk_touched;
    judged_open <= visit_state.open;
    judged_last_x <= visit_state.last_x;
    judged_seen <= visit_state.row_seen;
    judged_done <= walk_last_done;
    judged_last_row <= visit_last_row;
    judged_guard <= walk_guard;
    // The read stage missed a survivor that arrived while it read, so the
    // scanner's row keeps its fresh flag then
    judged_fresh_clear <= visit_same_group && !visit_appended && !judge_input[0];
    judged_written <= visit_written;
  end

  // Move the head row, and open the ring when the head group moves on
  always_ff @(posedge clk) begin
    if (visit_valid && !judge_busy)
      head_table_walk[visit_scale] <= walk_next_head;
  end

  always_ff @(posedge clk) begin
    if (rst)
      walk_scale <= '0;
    else
      walk_scale <= next_scale;
    if (clear) begin
      head_valid <= '0;
      rows_complete <= '0;
      ring_full <= '0;
      for (int scale = 0; scale < SCALES; scale++)
        ring_limit[scale] <= ring_group(4'(scale), '0);
    end else begin
      for (int port = 0; port < 2; port++)
        if (input_end[port] && ring_closing[port])
          ring_full[input_scale[port]] <= 1'b1;
      if (visit_valid && !judge_busy)
        head_valid[visit_scale] <= 1'b1;
      if (judged_moved) begin
        ring_limit[judged_scale] <= ring_group(judged_scale, judged_keep[9:3]);
        if (judged_keep[9:3] != judged_group)
          ring_full[judged_scale] <= 1'b0;
      end
      if (visit_valid && visit_complete)
        rows_complete[visit_scale] <= 1'b1;
    end
  end

  // Lowest row of the lanes loading a segment of the judged scale. A scale's
  // dispatches carry its head row, which never falls, so the oldest such lane has
  // the lowest row, and that row is never above the head row.
  logic [LATE_LANES-1:0] keep_lanes;
  logic [LATE_LANES-1:0] oldest_lane;
  row_t keep_lane_row;
  scale_t keep_scale;
  row_t keep_head;
  logic keep_visit;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LATE_LANES; lane++)
      keep_lanes[lane] <= lane_counted[lane] && lane_scale[lane] == judged_scale;
    keep_scale <= judged_scale;
    keep_head <= judged_keep;
    keep_visit <= judged_valid && !clear;
  end

  always_comb begin
    keep_lane_row = '0;
    for (int lane = 0; lane < LATE_LANES; lane++) begin
      oldest_lane[lane] = keep_lanes[lane] && (keep_lanes & lane_older[lane]) == '0;
      if (oldest_lane[lane])
        keep_lane_row = keep_lane_row | lane_y[lane];
    end
  end

  // A frame that is not scanned, and a scale without windows, hold no strip rows
  logic keep_all;
  logic [SCALES-1:0] windowless;
  logic [SCALES-1:0] windowless_now;

  assign keep_all = frame_start ? !frame_config.scan_enable : rst || frame_abort || !scanning;

  always_comb begin
    for (int scale = 0; scale < SCALES; scale++)
      windowless_now[scale] = frame_config.width[scale] < 11'(WINDOW) || frame_config.height[scale] < 10'(WINDOW);
  end

  always_ff @(posedge clk) begin
    if (frame_start) windowless <= windowless_now;
  end

  always_ff @(posedge clk) begin
    for (int scale = 0; scale < SCALES; scale++) begin
      if (keep_all || (frame_start && windowless_now[scale]))
        keep_row[scale] <= '1;
      else if (frame_start)
        keep_row[scale] <= '0;
      else if (keep_visit && keep_scale == 4'(scale) && !windowless[scale])
        keep_row[scale] <= (keep_lanes != '0) ? keep_lane_row : keep_head;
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
    // slack rows of the judged scale, from its head row after the move
    logic signed [11:0] slack;
    slack = $signed(12'(judged_keep) + 12'(strip_rows(int'(judged_scale)))) - $signed(12'(judged_written));
    if (slack[11] || slack == '0)
      rated_rows <= 7'd1;
    else if (slack[10:7] != '0 || (slack[6] && slack[5:0] != '0))
      rated_rows <= 7'd64;
    else
      rated_rows <= 7'(slack);
    rated_period <= row_period(int'(judged_scale));
    rated_scale <= judged_scale;
    rated_candidate <= judged_rated && !clear;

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
    place_t next;
    column_t x;
    logic signed [11:0] score;
  } head_entry_t;

  state_t state;
  logic deciding;
  logic band_check;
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

  assign choice_taken = state == IDLE && choice_valid && choice_scale == judged_scale && judged_candidate
                        && any_lane && scanning && !clear;
  assign dispatching = state != IDLE;
  assign walk_busy = dispatching && group_scale == walk_scale;

  // Heads of the group's rows left by earlier segments
  place_t row_head_table [SCALES * GROUP];
  logic head_write;
  logic [6:0] head_write_address;
  place_t head_write_place;
  place_t table_head;
  logic [2:0] merge_index;
  logic [2:0] open_index;
  logic [5:0] end_row;

  assign table_head = row_head_table[{group_scale, (state == LOAD) ? open_index : merge_index}];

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
  head_entry_t second_memory [2 * GROUP];
  logic [GROUP-1:0] ahead [GROUP];
  logic [11:0] limit;
  column_t load_low_x;
  logic load_any;
  logic band_any;
  logic decide_close;
  logic [3:0] segment_rows;
  logic [2:0] segment_lane;
  logic [7:0] sent_count;

  // Row start, end and the first list read during the group read
  place_t current_start;
  logic current_started;
  logic land_valid;
  logic land_request;
  logic land_check;
  place_t land_start;
  logic [2:0] land_index;
  place_t land_end;
  // The free stack's link flag of a list entry is never read
  /* verilator lint_off UNUSEDSIGNAL */
  entry_t land_data;
  /* verilator lint_on UNUSEDSIGNAL */

  assign land_data = region_data[group_region];

  // The first read of a row during the group read lands only when the row is not
  // empty, which is known from its end only when the read lands
  assign land_valid = land_request && !(land_check && land_start == land_end);

  // Lowest head of the rows taking part: the one ordered before every other.
  // While merging, the row that goes next is held in pick_row, and the row after
  // it is found from the order, so that a window only has to be compared with the
  // next row's new head.
  logic [GROUP-1:0] taking;
  logic [GROUP-1:0] lowest;
  logic [GROUP-1:0] others;
  logic [GROUP-1:0] runner_up;
  logic [GROUP-1:0] pick_row;
  logic [GROUP-1:0] pick_upper;
  logic merge_any;
  logic segment_full;
  logic [2:0] lowest_index;
  logic [2:0] runner_up_index;

  always_comb begin
    taking = head_present & ((state == LOAD) ? '1 : in_band);
    others = taking & ~pick_row;
    lowest_index = '0;
    runner_up_index = '0;
    for (int row = 0; row < GROUP; row++) begin
      lowest[row] = taking[row];
      runner_up[row] = others[row];
      for (int other = 0; other < GROUP; other++) begin
        logic goes_first;
        goes_first = (row < other) ? ahead[row][other] : !ahead[other][row];
        if (other != row && taking[other])
          lowest[row] = lowest[row] && goes_first;
        if (other != row && others[other])
          runner_up[row] = runner_up[row] && goes_first;
      end
      if (lowest[row])
        lowest_index = lowest_index | 3'(row);
      if (runner_up[row])
        runner_up_index = runner_up_index | 3'(row);
    end
  end

  // Selected row: the lowest head while merging, the loaded row during the load.
  // Its head, the entry after it and its list end are read from distributed RAM.
  logic [GROUP-1:0] advance_row;
  logic [2:0] advance_index;
  logic advance;
  head_entry_t advance_head;
  head_entry_t advance_second;
  logic advance_second_last;
  logic advance_second_pending;
  place_t advance_end;

  assign advance_head = head_memory[advance_index];
  // While the band is checked, the read returns the limit stored after the rows,
  // so that no select sits in front of the order compares
  assign advance_second = second_memory[{band_check, advance_index}];
  assign advance_end = row_end[advance_index];
  assign advance_second_last = advance_second.next == advance_end;
  assign advance_second_pending = second_pending[merge_index];

  // Entries of the rows and their list ends
  assign row_end_write = state == LOAD && step >= 5'd2 && step <= 5'd9;

  always_ff @(posedge clk) begin
    if (land_valid)
      second_memory[{1'b0, land_index}] <= '{next: land_data.next, x: land_data.x, score: land_data.score};
    else if (state == LOAD && step == 5'd19)
      second_memory[4'd8] <= '{next: '0, x: limit[10:0], score: '0};
    if (advance)
      head_memory[advance_index] <= '{next: advance_second.next, x: advance_second.x,
                                     score: advance_second.score};
    if (row_end_write)
      row_end[3'(step - 5'd2)] <= (4'(step - 5'd2) < snap_ended) ? end_data : snap_open;
  end

  // Order the incoming head against every other head: ahead[a][b], kept for
  // a < b, when row a goes first, the upper row first on a tie. The same
  // compares give the band of every head against the limit.
  logic [GROUP-1:0] order_first;
  logic order_in_band;

  always_comb begin
    // A row that takes no part in the merge reads as ordered after the new head,
    // which leaves merge_keeps a plain AND of the compares
    for (int row = 0; row < GROUP; row++)
      order_first[row] = {1'b0, advance_second.x, !pick_upper[row]}
                         < {!band_check && !others[row], head_x[row], 1'b1};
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
  logic [LATE_LANES-1:0] output_lanes;
  logic output_taken;

  assign output_taken = output_valid && (lane_ready & output_lanes) != '0;
  assign held_moves = held_valid && (!output_valid || output_taken);
  assign held_last = !merge_any || segment_full;
  assign pop = state == MERGE && merge_any && !segment_full && !advance_second_pending
               && (!held_valid || held_moves);

  // Load step of a row: the second entry of row (step - 10) moves into its head.
  // pick_row holds that row during the load, and none while deciding.
  logic load_shift;

  always_comb begin
    advance_row = pick_row;
    advance_index = merge_index;
    advance = pop || (load_shift && advance_second_pending == 1'b0);
  end

  // A segment leaves survivors of its group when a head has passed the band or
  // the window limit has cut it
  assign group_more = state == MERGE && ((head_present & ~in_band) != '0 || segment_full);

  // The merged row goes next again when its new head is in the band and goes
  // before the head of every other row taking part. The two halves of the order
  // are kept as nets of their own to keep the logic after the compares shallow.
  logic merge_keeps;
  (* keep *) logic order_low;
  (* keep *) logic order_high;

  assign order_low = &order_first[3:0];
  assign order_high = &order_first[7:4];
  assign merge_keeps = second_present[merge_index] && order_in_band && order_low && order_high;

  // Next picked row: the load row during the load, the lowest head from the
  // decision on, then the runner-up whenever the merged row does not go next
  // again. The late merge_keeps only selects between holding and the new row.
  function automatic logic [GROUP-1:0] rows_above(logic [GROUP-1:0] rows);
    logic [GROUP-1:0] above;
    above[0] = 1'b0;
    for (int row = 1; row < GROUP; row++)
      above[row] = above[row - 1] || rows[row - 1];
    return above;
  endfunction

  logic pick_keep;
  logic [GROUP-1:0] pick_other;
  logic [2:0] pick_other_index;
  logic pick_other_any;

  always_comb begin
    logic hold;
    hold = 1'b0;
    pick_other = runner_up;
    pick_other_index = runner_up_index;
    pick_other_any = others != '0;
    case (state)
      IDLE: begin
        hold = !choice_taken;
        pick_other = '0;
      end
      LOAD: begin
        pick_other = (step == 5'd9) ? GROUP'(1) : pick_row << 1;
        pick_other_index = (step == 5'd19) ? 3'd0 : 3'(step - 5'd9);
      end
      DECIDE: begin
        hold = !deciding;
        pick_other = lowest;
        pick_other_index = lowest_index;
        pick_other_any = taking != '0;
      end
      default: hold = !pop;
    endcase
    pick_keep = hold || (state == MERGE && merge_keeps);
  end

  always_ff @(posedge clk) begin
    if (!pick_keep) begin
      pick_row <= pick_other;
      pick_upper <= rows_above(pick_other);
      merge_index <= pick_other_index;
      merge_any <= pick_other_any;
    end
  end

  // List reads: the first entry of a row during the group read, then the entry
  // after each head
  logic list_read;

  always_comb begin
    list_read = 1'b0;
    list_place = advance_second.next;
    if (state == LOAD && step >= 5'd2 && step <= 5'd9) begin
      list_read = current_started;
      list_place = current_start;
    end else if (advance && (advance_row & second_present) != '0 && !advance_second_last) begin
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
  logic group_leave;

  assign deciding = state == DECIDE && step[0];

  logic [3:0] touched_rows;

  always_comb begin
    touched_rows = snap_started;
    group_leave = (deciding && !(decide_close && band_any)) || (held_moves && held_last);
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

  // Head table writes: the start of every row read, then the head a window
  // leaves. The row end table's output arrives late, so it is chosen last.
  always_comb begin
    logic row_step;
    logic from_table;
    logic from_end;
    place_t early_place;
    row_step = state == LOAD && step >= 5'd1 && step <= 5'd8;
    from_table = 4'(open_index) < snap_touched;
    from_end = row_step && !from_table && !(group_top == '0 && open_index == '0);
    early_place = !row_step ? advance_head.next : from_table ? table_head : first_place(group_scale);
    head_write = row_step ? 4'(open_index) < snap_started : pop;
    head_write_address = {group_scale, row_step ? open_index : merge_index};
    head_write_place = from_end ? end_data : early_place;
  end

  assign end_read_address = end_address(group_scale, end_row);

  // Dispatch start, for the lanes
  logic dispatch_start;

  assign dispatch_start = deciding && decide_close && band_any;

  always_ff @(posedge clk) begin
    if (clear) begin
      state <= IDLE;
      load_shift <= 1'b0;
      band_check <= 1'b0;
      held_valid <= 1'b0;
      output_valid <= 1'b0;
      land_request <= 1'b0;
      head_present <= '0;
      second_present <= '0;
      second_pending <= '0;
      lane_loading <= '0;
      lane_sent <= '0;
      for (int lane = 0; lane < LATE_LANES; lane++)
        lane_older[lane] <= '0;
    end else begin
      // land a list read in the second entry of its row
      land_request <= list_read;
      land_check <= state == LOAD && step >= 5'd2 && step <= 5'd9;
      land_start <= current_start;
      land_index <= (state == LOAD && step >= 5'd2 && step <= 5'd9) ? 3'(step - 5'd2) : advance_index;
      land_end <= (4'(step - 5'd2) < snap_ended) ? end_data : snap_open;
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
            second_pending[row] <= second_present[row] && !advance_second_last;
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
        held <= '{window: '{scale: group_scale, x: advance_head.x, y: group_top + row_t'(merge_index),
                            score: score_t'(advance_head.score)},
                  lane: segment_lane, band_top: group_top, band_rows: segment_rows};
        sent_count <= sent_count + 8'd1;
        segment_full <= sent_count == 8'(LATE_SEGMENT_WINDOWS - 1);
      end else if (held_moves) begin
        held_valid <= 1'b0;
      end

      if (held_moves) begin
        output_valid <= 1'b1;
        output_window <= held;
        output_lanes <= LATE_LANES'(1) << held.lane;
        output_last <= held_last;
      end else if (output_taken) begin
        output_valid <= 1'b0;
      end

      if (output_taken && output_last)
        lane_sent[output_window.lane[LANE_BITS-1:0]] <= 1'b1;
      for (int lane = 0; lane < LATE_LANES; lane++)
        if (lane_loading[lane] && lane_sent[lane] && lane_band_loaded[lane])
          lane_loading[lane] <= 1'b0;

      case (state)
        IDLE: begin
          if (choice_taken) begin
            state <= LOAD;
            step <= '0;
            group_scale <= judged_scale;
            group_region <= scale_region(judged_scale);
            group_top <= {judged_keep[9:3], 3'b000};
            open_index <= 3'd7;
            end_row <= {judged_keep[5:3], 3'b000} - 6'd1;
            snap_head <= judged_keep;
            snap_ended <= judged_ended;
            snap_started <= judged_ended + 4'(judged_ended != 4'(GROUP));
            snap_open <= judged_open;
            snap_last_x <= judged_last_x;
            snap_seen <= judged_seen;
            snap_done <= judged_done;
            snap_last_row <= judged_last_row;
            snap_guard <= judged_guard;
            snap_touched <= judged_touched;
            load_any <= 1'b0;
            head_present <= '0;
            second_present <= '0;
            second_pending <= '0;
          end
        end

        // Steps 0 to 8 read the row ends from row T - 1, steps 2 to 9 read the
        // first entry of each row, steps 10 to 17 move them into the heads and
        // read the entries after them, step 18 sets the reach from the lowest head
        // and step 19 stores it for the band compares
        LOAD: begin
          current_start <= head_write_place;
          current_started <= 4'(open_index) < snap_started;
          open_index <= 3'(step);
          end_row <= end_row + 6'd1;
          load_shift <= step >= 5'd9 && step <= 5'd16;

          // keep the lowest head column as the rows load, for the band start
          if (load_shift && second_present[merge_index]) begin
            load_any <= 1'b1;
            if (!load_any || advance_second.x < load_low_x)
              load_low_x <= advance_second.x;
          end
          if (step == 5'd18)
            limit <= {1'b0, load_any ? load_low_x[10:3] : 8'd0, 3'b000} + 12'(BAND_REACH);
          if (step == 5'd19) begin
            band_check <= 1'b1;
            state <= DECIDE;
          end
          step <= step + 5'd1;
        end

        // Take the band of every head, the lane and the close conditions, then
        // decide on the next cycle
        DECIDE: begin
          if (!deciding) begin
            for (int row = 0; row < GROUP; row++)
              in_band[row] <= !order_first[row];
            band_any <= (head_present & ~order_first) != '0;
            segment_lane <= free_lane;
            decide_close <= snap_done || full[group_scale] || snap_guard
                            || (snap_last_row && snap_seen && 12'(snap_last_x) > limit);
            band_check <= 1'b0;
            step <= step + 5'd1;
          end else begin
            segment_rows <= band_rows;
            sent_count <= '0;
            segment_full <= 1'b0;
            if (dispatch_start) begin
              state <= MERGE;
              lane_loading[segment_lane[LANE_BITS-1:0]] <= 1'b1;
              lane_sent[segment_lane[LANE_BITS-1:0]] <= 1'b0;
              lane_scale[segment_lane[LANE_BITS-1:0]] <= group_scale;
              lane_y[segment_lane[LANE_BITS-1:0]] <= snap_head;
              for (int lane = 0; lane < LATE_LANES; lane++) begin
                lane_older[segment_lane[LANE_BITS-1:0]][lane] <= lane != int'(segment_lane);
                lane_older[lane][segment_lane[LANE_BITS-1:0]] <= 1'b0;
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
  assign fresh_clear = choice_taken && judged_fresh_clear;

  always_ff @(posedge clk) begin
    if (clear) begin
      fresh <= '0;
    end else begin
      if (fresh_clear)
        fresh[judged_scale] <= 1'b0;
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
      lane_valid[lane] = output_valid && output_lanes[lane];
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
