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
  localparam int CACHE = 4;
  localparam int END_TABLE = 64 + 7 * 16;
  localparam int GUARD_ROWS = 3;

  typedef logic [9:0] place_t;

  // Stored survivor. The score after stage 7 has 12 bits, which leaves room for
  // the list pointer in a 36-bit word.
  typedef struct packed {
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

  function automatic logic [1:0] scale_region(int scale);
    return (scale < 2) ? 2'(scale) : 2'd2;
  endfunction

  // Window rows of a scale's row ring
  function automatic int ring_rows(int scale);
    return (scale < 2) ? 64 : 16;
  endfunction

  // Group places of a scale's row ring
  function automatic logic [2:0] slot_mask(int scale);
    return 3'(ring_rows(scale) / GROUP - 1);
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

  // Row end table of scales 1 to 8: scale 1 in places 0 to 63, then 16 a scale
  function automatic logic [7:0] end_address(scale_t scale, logic [5:0] row);
    if (scale == 4'd1)
      return {2'b00, row};
    return 8'(64 + 16 * (int'(scale) - 2)) + 8'(row[3:0]);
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

  // Per-scale input state
  row_t rows_done [SCALES];
  row_t head_row [SCALES];
  place_t open_place [SCALES];
  logic [10:0] stored [SCALES];
  logic [GROUP-1:0] listed [SCALES][8];
  logic [SCALES-1:0] head_listed;
  column_t last_x [SCALES];
  logic [SCALES-1:0] row_seen;
  logic [SCALES-1:0] full;
  logic [SCALES-1:0] row_space;
  logic [SCALES-1:0] guard;
  logic [SCALES-1:0] rows_complete;

  always_comb begin
    for (int scale = 0; scale < SCALES; scale++) begin
      full[scale] = stored[scale] == 11'(scale_places(scale) - 1);
      // the end of row head_row - 1 must stay in the ring
      row_space[scale] = 11'(rows_done[scale]) <= 11'(head_row[scale]) + 11'(ring_rows(scale) - 2);
      guard[scale] = 11'(rows_written[scale]) + 11'(GUARD_ROWS)
                     >= 11'(head_row[scale]) + 11'(strip_rows(scale));
    end
  end

  // Survivor regions: scale 0, scale 1, and scales 2 to 8
  logic [REGIONS-1:0] region_write;
  place_t region_write_place [REGIONS];
  entry_t region_write_entry [REGIONS];
  logic [REGIONS-1:0] region_read;
  place_t region_read_place [REGIONS];
  entry_t region_data [REGIONS];

  logic [REGIONS-1:0] pool_ready;
  place_t pool_place [REGIONS];
  logic [REGIONS-1:0] allocate;
  logic [REGIONS-1:0] release_place;
  place_t released_place;
  logic [REGIONS-1:0] spill;
  place_t stack_top [REGIONS];
  place_t stack_link [REGIONS];
  logic [REGIONS-1:0] refill_landing;
  logic [REGIONS-1:0] group_reading;

  // Accept survivors and row ends
  scale_t input_scale [2];
  logic [1:0] input_fire;
  logic [1:0] input_append;
  logic [1:0] input_end;

  always_comb begin
    for (int port = 0; port < 2; port++) begin
      scale_t scale;
      scale = (port == 0) ? 4'd0 : survivor[port].window.scale;
      input_scale[port] = scale;
      // Refuse any entry while the scale or its ring is full, whatever the entry is,
      // so that the list state stays off the ready path
      survivor_ready[port] = scanning && !rst && !full[scale] && row_space[scale]
                             && pool_ready[scale_region(int'(scale))];
      input_fire[port] = survivor_valid[port] && survivor_ready[port];
      input_append[port] = input_fire[port] && !survivor[port].row_end;
      input_end[port] = input_fire[port] && survivor[port].row_end;
    end
  end

  // Write a survivor into its scale's open place, linked to a new open place
  always_comb begin
    allocate = '0;
    for (int port = 0; port < 2; port++)
      if (input_append[port])
        allocate[scale_region(int'(input_scale[port]))] = 1'b1;
  end

  always_comb begin
    for (int region = 0; region < REGIONS; region++) begin
      region_write[region] = spill[region];
      region_write_place[region] = released_place;
      region_write_entry[region] = '{next: stack_link[region], x: '0, score: '0};
    end
    for (int port = 0; port < 2; port++) begin
      logic [1:0] region;
      region = scale_region(int'(input_scale[port]));
      if (input_append[port]) begin
        region_write[region] = 1'b1;
        region_write_place[region] = open_place[input_scale[port]];
        region_write_entry[region] = '{next: pool_place[region], x: survivor[port].window.x,
                                       score: 12'(survivor[port].window.score)};
      end
    end
  end

  // Row end table, scale 0 alone and scales 1 to 8 together
  place_t end_table_zero [64];
  place_t end_table_rest [END_TABLE];

  always_ff @(posedge clk) begin
    if (input_end[0])
      end_table_zero[rows_done[0][5:0]] <= open_place[0];
    if (input_end[1])
      end_table_rest[end_address(input_scale[1], rows_done[input_scale[1]][5:0])] <= open_place[input_scale[1]];
  end

  // Dispatcher state, declared here for the list updates
  typedef enum logic [2:0] {
    IDLE,
    OPEN,
    LOAD,
    BAND,
    DECIDE,
    MERGE
  } state_t;

  state_t state;
  scale_t group_scale;
  row_t group_top;
  logic pop;
  logic write_back;
  logic [GROUP-1:0] row_emptied;
  logic [GROUP-1:0] row_started;
  logic [GROUP-1:0] popped [SCALES];
  logic [SCALES-1:0] blocked;
  logic [11:0] block_limit [SCALES];
  logic blocking;
  logic [11:0] limit;
  logic [11:0] decide_reach;

  // Per-scale lists: counts, open places, listed rows and the head row
  always_ff @(posedge clk) begin
    if (clear) begin
      for (int scale = 0; scale < SCALES; scale++) begin
        rows_done[scale] <= '0;
        head_row[scale] <= '0;
        open_place[scale] <= (scale < 2) ? place_t'(0) : place_t'(scale - 2);
        stored[scale] <= '0;
        for (int slot = 0; slot < 8; slot++)
          listed[scale][slot] <= '0;
        popped[scale] <= '0;
        blocked[scale] <= 1'b0;
      end
      row_seen <= '0;
    end else begin
      for (int scale = 0; scale < SCALES; scale++) begin
        logic port;
        logic [1:0] region;
        logic [2:0] mask;
        logic hit;
        port = scale != 0;
        region = scale_region(scale);
        mask = slot_mask(scale);
        hit = input_scale[port] == 4'(scale);

        // clear the rows that a segment emptied, and mark the input row, which wins
        for (int slot = 0; slot < 8; slot++)
          for (int row = 0; row < GROUP; row++) begin
            if (input_append[port] && hit && (rows_done[scale][5:3] & mask) == 3'(slot)
                && rows_done[scale][2:0] == 3'(row))
              listed[scale][slot][row] <= 1'b1;
            else if (write_back && group_scale == 4'(scale) && (group_top[5:3] & mask) == 3'(slot)
                     && row_emptied[row])
              listed[scale][slot][row] <= 1'b0;
          end

        if (input_append[port] && hit) begin
          open_place[scale] <= pool_place[region];
          last_x[scale] <= survivor[port].window.x;
          row_seen[scale] <= 1'b1;
        end
        if (input_end[port] && hit) begin
          rows_done[scale] <= rows_done[scale] + 10'd1;
          row_seen[scale] <= 1'b0;
        end

        stored[scale] <= stored[scale] + 11'(input_append[port] && hit)
                         - 11'(pop && group_scale == 4'(scale));

        // walk the head row past empty rows, one a cycle
        if (!head_listed[scale] && head_row[scale] < rows_done[scale]) begin
          head_row[scale] <= head_row[scale] + 10'd1;
          if (head_row[scale][2:0] == 3'(GROUP - 1)) begin
            popped[scale] <= '0;
            blocked[scale] <= 1'b0;
          end
        end

        if (write_back && group_scale == 4'(scale)) begin
          popped[scale] <= popped[scale] | row_started;
          blocked[scale] <= 1'b0;
        end
        if (blocking && group_scale == 4'(scale)) begin
          blocked[scale] <= 1'b1;
          block_limit[scale] <= decide_reach;
        end
      end
    end
  end

  // Regions and their free places. A free place comes from a small cache, then
  // from places never used in the frame, then from a stack threaded through the
  // free places' pointers. The stack is refilled into the cache while the
  // dispatcher does not read the region.
  logic [REGIONS-1:0] refill_issue;

  for (genvar region = 0; region < REGIONS; region++) begin : g_region
    // A read and a write of the same place never coincide, because a place is
    // read only while it is listed or stacked and written only while it is open
    // or being freed
    (* no_rw_check *) entry_t memory [PLACES];
    entry_t data;

    always_ff @(posedge clk) begin
      if (region_write[region])
        memory[region_write_place[region]] <= region_write_entry[region];
      if (region_read[region])
        data <= memory[region_read_place[region]];
    end

    assign region_data[region] = data;

    place_t cache [CACHE];
    logic [2:0] cache_count;
    logic [10:0] fresh;
    logic [10:0] stack_size;
    logic refill_pending;
    logic [2:0] kept;

    assign pool_ready[region] = cache_count != 0 || !fresh[10];
    assign pool_place[region] = (cache_count != 0) ? cache[cache_count[1:0] - 2'd1] : fresh[9:0];
    assign refill_issue[region] = cache_count <= 3'd1 && stack_size != 0 && !refill_pending
                                  && !group_reading[region];
    assign refill_landing[region] = refill_pending;
    assign kept = cache_count - 3'(allocate[region] && cache_count != 0) + 3'(refill_pending);
    assign spill[region] = release_place[region] && kept == 3'(CACHE);
    assign region_read[region] = group_reading[region] || refill_issue[region];

    always_ff @(posedge clk) begin
      if (clear) begin
        cache_count <= '0;
        fresh <= (region < 2) ? 11'd1 : 11'(SCALES - 2);
        stack_size <= '0;
        refill_pending <= 1'b0;
      end else begin
        logic [2:0] count;
        count = cache_count;

        // take a place for a survivor
        if (allocate[region]) begin
          if (count != 0)
            count = count - 3'd1;
          else
            fresh <= fresh + 11'd1;
        end

        // take back a place from the stack
        if (refill_pending) begin
          cache[count[1:0]] <= stack_top[region];
          count = count + 3'd1;
          stack_top[region] <= region_data[region].next;
        end

        // keep a freed place, or push it on the stack
        if (release_place[region]) begin
          if (spill[region]) begin
            stack_top[region] <= released_place;
          end else begin
            cache[count[1:0]] <= released_place;
            count = count + 3'd1;
          end
        end

        stack_size <= stack_size + 11'(spill[region]) - 11'(refill_pending);
        refill_pending <= refill_issue[region];
        cache_count <= count;
      end
    end
  end

  // A spill links the freed place to the stack top, which a landing refill has
  // already replaced with the next place
  always_comb begin
    for (int region = 0; region < REGIONS; region++)
      stack_link[region] = refill_landing[region] ? region_data[region].next : stack_top[region];
  end

  // Frame heights and the last window row of each scale
  row_t frame_height [SCALES];
  logic [10:0] last_window_row [SCALES];

  always_ff @(posedge clk) begin
    if (frame_start)
      for (int scale = 0; scale < SCALES; scale++) begin
        frame_height[scale] <= frame_config.height[scale];
        last_window_row[scale] <= 11'(frame_config.height[scale]) - 11'(WINDOW);
      end
  end

  // A scale can give a segment when its head row holds survivors and the head
  // group may close
  logic [SCALES-1:0] candidate;

  always_comb begin
    for (int scale = 0; scale < SCALES; scale++) begin
      logic last_row;
      logic last_done;
      logic beyond;
      head_listed[scale] = listed[scale][head_row[scale][5:3] & slot_mask(scale)][head_row[scale][2:0]];
      // the scanner is past the head group, or in its last row
      last_done = rows_done[scale][9:3] != head_row[scale][9:3] || rows_complete[scale];
      last_row = rows_done[scale][2:0] == 3'(GROUP - 1) || 11'(rows_done[scale]) == last_window_row[scale];
      beyond = !last_done && last_row && row_seen[scale]
               && (!blocked[scale] || 12'(last_x[scale]) > block_limit[scale]);
      candidate[scale] = head_listed[scale] && (last_done || full[scale] || guard[scale] || beyond);
    end
  end

  // Rate the candidates by strip deadline, one scale a cycle, as the scanner does:
  // rows of slack (1 to 64) times the scale's row period. The rating takes three
  // stages: slack rows, their product with the period, and the compare.
  logic [3:0] rate_scale;
  logic [14:0] rate_best;
  scale_t rate_best_scale;
  logic rate_found;
  logic choice_valid;
  scale_t choice_scale;
  logic choice_taken;

  logic [6:0] rated_rows;
  logic [7:0] rated_period;
  scale_t rated_scale;
  logic rated_candidate;
  logic [14:0] rating;
  scale_t rating_scale;
  logic rating_candidate;

  always_ff @(posedge clk) begin
    logic [10:0] slack;
    logic [3:0][14:0] partial;
    slack = 11'(head_row[rate_scale]) + 11'(strip_rows(int'(rate_scale))) - 11'(rows_written[rate_scale]);

    // slack rows of the scale in turn
    if (slack[10] || slack == 0)
      rated_rows <= 7'd1;
    else if (slack > 11'd64)
      rated_rows <= 7'd64;
    else
      rated_rows <= 7'(slack);
    rated_period <= row_period(int'(rate_scale));
    rated_scale <= rate_scale;
    rated_candidate <= candidate[rate_scale];

    // multiply by the period as a sum of shifted rows
    for (int pair = 0; pair < 4; pair++)
      partial[pair] = (rated_period[2 * pair] ? 15'(rated_rows) << (2 * pair) : 15'd0)
                      + (rated_period[2 * pair + 1] ? 15'(rated_rows) << (2 * pair + 1) : 15'd0);
    rating <= (partial[0] + partial[1]) + (partial[2] + partial[3]);
    rating_scale <= rated_scale;
    rating_candidate <= rated_candidate;

    if (clear)
      rate_scale <= '0;
    else
      rate_scale <= (rate_scale == 4'(SCALES - 1)) ? 4'd0 : rate_scale + 4'd1;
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

  // Lanes
  logic [LATE_LANES-1:0] lane_loading;
  logic [LATE_LANES-1:0] lane_sent;
  scale_t lane_scale [LATE_LANES];
  row_t lane_y [LATE_LANES];
  logic [LATE_LANES-1:0] lane_free;
  logic any_lane;
  logic [2:0] free_lane;

  always_comb begin
    any_lane = 1'b0;
    free_lane = '0;
    for (int lane = LATE_LANES - 1; lane >= 0; lane--) begin
      lane_free[lane] = lane_idle[lane] && !lane_loading[lane];
      if (lane_free[lane]) begin
        any_lane = 1'b1;
        free_lane = 3'(lane);
      end
    end
  end

  // Open group: a head and the entry after it for each of its rows
  logic [1:0] group_region;
  logic [3:0] open_step;
  row_t snap_rows_done;
  place_t snap_open;
  column_t snap_last_x;
  logic snap_seen;
  row_t snap_head_row;
  logic snap_done;
  logic snap_last_row;
  place_t previous_end;

  place_t row_head [GROUP];
  place_t row_end [GROUP];
  logic [GROUP-1:0] row_complete;
  logic [GROUP-1:0] row_listed;
  logic [GROUP-1:0] head_valid;
  logic [GROUP-1:0] second_valid;
  entry_t head_entry [GROUP];
  entry_t second_entry [GROUP];
  logic [GROUP-1:0] row_live;
  logic unknown;

  always_comb begin
    for (int row = 0; row < GROUP; row++)
      row_live[row] = row_listed[row] && row_head[row] != row_end[row];
    unknown = (row_live & ~head_valid) != '0;
  end

  // Listed rows of the open group
  logic [GROUP-1:0] group_listed;

  assign group_listed = listed[group_scale][group_top[5:3] & slot_mask(int'(group_scale))];

  // Heads left by earlier segments of each scale's head group
  place_t head_table [GROUP][SCALES];
  logic [GROUP-1:0] head_popped;
  place_t table_head [GROUP];

  always_comb begin
    for (int row = 0; row < GROUP; row++)
      table_head[row] = head_table[row][group_scale];
    head_popped = popped[group_scale];
  end

  always_ff @(posedge clk) begin
    if (write_back)
      for (int row = 0; row < GROUP; row++)
        head_table[row][group_scale] <= row_head[row];
  end

  // Row end table read for the open group, one row a step from the row above it
  place_t end_read;
  logic [5:0] open_row;

  assign open_row = 6'(group_top + row_t'(open_step) - 10'd1);

  always_comb begin
    if (group_scale == 4'd0)
      end_read = end_table_zero[open_row];
    else
      end_read = end_table_rest[end_address(group_scale, open_row)];
  end

  // List reads: a missing head first, then a missing second entry
  logic read_valid;
  logic [2:0] read_row;
  place_t read_place;
  logic read_request;
  logic [2:0] request_row;
  place_t request_place;
  entry_t read_data;

  always_comb begin
    logic found;
    found = 1'b0;
    request_row = '0;
    request_place = '0;
    for (int row = GROUP - 1; row >= 0; row--) begin
      if (row_live[row] && head_valid[row] && !second_valid[row]
          && head_entry[row].next != row_end[row] && !(read_valid && read_row == 3'(row))) begin
        found = 1'b1;
        request_row = 3'(row);
        request_place = head_entry[row].next;
      end
    end
    for (int row = GROUP - 1; row >= 0; row--) begin
      if (row_live[row] && !head_valid[row] && !(read_valid && read_row == 3'(row))) begin
        found = 1'b1;
        request_row = 3'(row);
        request_place = row_head[row];
      end
    end
    read_request = found && (state == LOAD || state == BAND || state == DECIDE || state == MERGE);
    for (int region = 0; region < REGIONS; region++) begin
      group_reading[region] = read_request && group_region == 2'(region);
      region_read_place[region] = group_reading[region] ? request_place : stack_top[region];
    end
    read_data = region_data[group_region];
  end

  // Merge the rows in column order: the lowest head in the band, the upper row on a tie
  logic [GROUP-1:0] in_band;
  logic any_band;
  logic [2:0] lowest_row;

  always_comb begin
    logic [1:0] valid_pair;
    logic [1:0][2:0] row_pair;
    column_t [1:0] x_pair;
    logic [3:0] valid_quad;
    logic [3:0][2:0] row_quad;
    column_t [3:0] x_quad;
    for (int row = 0; row < GROUP; row++)
      in_band[row] = head_valid[row] && 12'(head_entry[row].x) <= limit;
    for (int quad = 0; quad < 4; quad++) begin
      logic take_second;
      take_second = in_band[2 * quad + 1]
                    && (!in_band[2 * quad] || head_entry[2 * quad + 1].x < head_entry[2 * quad].x);
      valid_quad[quad] = in_band[2 * quad] || in_band[2 * quad + 1];
      row_quad[quad] = take_second ? 3'(2 * quad + 1) : 3'(2 * quad);
      x_quad[quad] = take_second ? head_entry[2 * quad + 1].x : head_entry[2 * quad].x;
    end
    for (int pair = 0; pair < 2; pair++) begin
      logic take_second;
      take_second = valid_quad[2 * pair + 1]
                    && (!valid_quad[2 * pair] || x_quad[2 * pair + 1] < x_quad[2 * pair]);
      valid_pair[pair] = valid_quad[2 * pair] || valid_quad[2 * pair + 1];
      row_pair[pair] = take_second ? row_quad[2 * pair + 1] : row_quad[2 * pair];
      x_pair[pair] = take_second ? x_quad[2 * pair + 1] : x_quad[2 * pair];
    end
    any_band = valid_pair[0] || valid_pair[1];
    lowest_row = (valid_pair[1] && (!valid_pair[0] || x_pair[1] < x_pair[0])) ? row_pair[1] : row_pair[0];
  end

  // Segment band, found from the loaded heads a cycle before the decision. Only
  // the lowest head's tile column matters for the band start.
  logic [7:0] first_column;
  logic [11:0] band_reach;
  logic [2:0] deepest_row;
  logic [3:0] band_rows;
  logic decide_close;

  always_comb begin
    logic [3:0][7:0] quad_column;
    logic [1:0][7:0] pair_column;
    for (int quad = 0; quad < 4; quad++) begin
      logic [7:0] upper;
      logic [7:0] lower;
      upper = head_valid[2 * quad] ? head_entry[2 * quad].x[10:3] : '1;
      lower = head_valid[2 * quad + 1] ? head_entry[2 * quad + 1].x[10:3] : '1;
      quad_column[quad] = (lower < upper) ? lower : upper;
    end
    for (int pair = 0; pair < 2; pair++)
      pair_column[pair] = (quad_column[2 * pair + 1] < quad_column[2 * pair]) ? quad_column[2 * pair + 1]
                                                                           : quad_column[2 * pair];
    first_column = (pair_column[1] < pair_column[0]) ? pair_column[1] : pair_column[0];
  end

  always_ff @(posedge clk) begin
    band_reach <= {1'b0, first_column, 3'b000} + 12'(BAND_REACH);
  end

  always_comb begin
    deepest_row = '0;
    for (int row = 0; row < GROUP; row++)
      if (head_valid[row] && 12'(head_entry[row].x) <= band_reach)
        deepest_row = 3'(row);
    decide_reach = band_reach;
    band_rows = (deepest_row == 3'd0) ? 4'd6 : (deepest_row <= 3'd4) ? 4'd7 : 4'd8;
    decide_close = snap_done || full[group_scale] || guard[group_scale]
                   || (snap_last_row && snap_seen && 12'(snap_last_x) > band_reach);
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
  logic [7:0] sent_count;
  logic [2:0] segment_lane;
  logic [3:0] segment_rows;

  assign output_taken = output_valid && lane_ready[output_window.lane];
  assign held_moves = held_valid && (!output_valid || output_taken) && !unknown;
  assign held_last = !any_band || sent_count == 8'(LATE_SEGMENT_WINDOWS);
  assign pop = state == MERGE && !unknown && any_band && sent_count != 8'(LATE_SEGMENT_WINDOWS)
               && (!held_valid || held_moves);
  assign write_back = held_moves && held_last;
  assign blocking = state == DECIDE && !decide_close;
  assign choice_taken = state == IDLE && choice_valid && any_lane && scanning;

  always_comb begin
    for (int region = 0; region < REGIONS; region++)
      release_place[region] = pop && group_region == 2'(region);
    released_place = row_head[lowest_row];
  end

  always_comb begin
    for (int row = 0; row < GROUP; row++)
      row_emptied[row] = row_listed[row] && !row_live[row]
                         && (row_complete[row] || open_place[group_scale] == row_end[row]);
  end

  // Dispatch start, for the lanes and the keep-row sweep
  logic dispatch_start;
  scale_t dispatch_scale;
  row_t dispatch_y;

  assign dispatch_start = state == DECIDE && decide_close;

  always_ff @(posedge clk) begin
    if (clear) begin
      state <= IDLE;
      held_valid <= 1'b0;
      output_valid <= 1'b0;
      read_valid <= 1'b0;
      head_valid <= '0;
      second_valid <= '0;
      row_listed <= '0;
      lane_loading <= '0;
      lane_sent <= '0;
    end else begin
      // land a list read in the head or the second register of its row
      if (read_valid) begin
        for (int row = 0; row < GROUP; row++) begin
          if (read_row == 3'(row)) begin
            if (!head_valid[row] && row_head[row] == read_place) begin
              head_valid[row] <= 1'b1;
              head_entry[row] <= read_data;
            end else if (head_valid[row] && !second_valid[row] && head_entry[row].next == read_place) begin
              second_valid[row] <= 1'b1;
              second_entry[row] <= read_data;
            end
          end
        end
      end
      read_valid <= read_request;
      read_row <= request_row;
      read_place <= request_place;

      // take the lowest head, and move its row on
      if (pop) begin
        held_valid <= 1'b1;
        held <= '{window: '{scale: group_scale, x: head_entry[lowest_row].x,
                            y: group_top + row_t'(lowest_row),
                            score: score_t'(head_entry[lowest_row].score)},
                  lane: segment_lane, band_top: group_top, band_rows: segment_rows};
        sent_count <= sent_count + 8'd1;
        row_head[lowest_row] <= head_entry[lowest_row].next;
        if (second_valid[lowest_row]) begin
          head_entry[lowest_row] <= second_entry[lowest_row];
          second_valid[lowest_row] <= 1'b0;
        end else if (read_valid && read_row == lowest_row
                     && head_entry[lowest_row].next == read_place) begin
          head_entry[lowest_row] <= read_data;
          second_valid[lowest_row] <= 1'b0;
        end else begin
          head_valid[lowest_row] <= 1'b0;
        end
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
          if (choice_taken && candidate[choice_scale]) begin
            state <= OPEN;
            group_scale <= choice_scale;
            group_region <= 2'(scale_region(int'(choice_scale)));
            group_top <= {head_row[choice_scale][9:3], 3'b000};
            snap_head_row <= head_row[choice_scale];
            snap_rows_done <= rows_done[choice_scale];
            snap_open <= open_place[choice_scale];
            snap_last_x <= last_x[choice_scale];
            snap_seen <= row_seen[choice_scale];
            snap_done <= rows_done[choice_scale][9:3] != head_row[choice_scale][9:3]
                         || rows_complete[choice_scale];
            snap_last_row <= rows_done[choice_scale][2:0] == 3'(GROUP - 1)
                             || 11'(rows_done[choice_scale]) == last_window_row[choice_scale];
            open_step <= '0;
            head_valid <= '0;
            second_valid <= '0;
            row_listed <= '0;
          end
        end

        // read the row ends and the heads, one row a step
        OPEN: begin
          if (open_step == 4'd0) begin
            previous_end <= (group_top == '0) ? ((group_scale < 4'd2) ? place_t'(0)
                                                                        : place_t'(group_scale) - 10'd2)
                                              : end_read;
          end else begin
            for (int row = 0; row < GROUP; row++) begin
              if (open_step == 4'(row + 1)) begin
                row_t current;
                current = group_top + row_t'(row);
                row_started[row] <= current <= snap_rows_done;
                row_complete[row] <= current < snap_rows_done;
                row_listed[row] <= current <= snap_rows_done && current >= snap_head_row
                                   && group_listed[row];
                row_end[row] <= (current < snap_rows_done) ? end_read : snap_open;
                row_head[row] <= head_popped[row] ? table_head[row] : previous_end;
              end
            end
            previous_end <= end_read;
          end
          open_step <= open_step + 4'd1;
          if (open_step == 4'(GROUP))
            state <= LOAD;
        end

        LOAD: begin
          if (!unknown)
            state <= BAND;
        end

        BAND: state <= DECIDE;

        DECIDE: begin
          limit <= decide_reach;
          segment_rows <= band_rows;
          segment_lane <= free_lane;
          sent_count <= '0;
          if (decide_close) begin
            state <= MERGE;
            lane_loading[free_lane] <= 1'b1;
            lane_sent[free_lane] <= 1'b0;
            lane_scale[free_lane] <= group_scale;
            lane_y[free_lane] <= head_row[group_scale];
          end else begin
            state <= IDLE;
          end
        end

        MERGE: begin
          if (write_back)
            state <= IDLE;
        end

        default: state <= IDLE;
      endcase
    end
  end

  assign dispatch_scale = group_scale;
  assign dispatch_y = head_row[group_scale];

  always_comb begin
    lane_window = output_window.window;
    lane_last = output_last;
    lane_band_top = output_window.band_top;
    lane_band_rows = output_window.band_rows;
    for (int lane = 0; lane < LATE_LANES; lane++)
      lane_valid[lane] = output_valid && output_window.lane == 3'(lane);
  end

  // Lowest window row each scale still needs. The sweep visits one lane a cycle
  // and takes in every dispatch a cycle after it, then publishes a cycle after
  // its last lane.
  //
  // A dispatch carries its scale's head row, which never falls, so a dispatch
  // never lowers what the sweep has seen, and the head row is never below it. Only
  // a visited lane needs a compare, and the head row counts when the sweep saw
  // nothing.
  logic [2:0] sweep_lane;
  logic sweep_end;
  logic sweep_sample;
  logic dispatch_started;
  row_t started_y;
  scale_t started_scale;
  logic closing;
  row_t visited_y;
  scale_t visited_scale;
  logic visited_loading;

  row_t sweep_lowest [SCALES];
  logic [SCALES-1:0] sweep_seen;
  row_t queued_lowest [SCALES];
  logic visited_lower;

  assign visited_y = lane_y[sweep_lane];
  assign visited_scale = lane_scale[sweep_lane];
  assign visited_loading = lane_loading[sweep_lane];
  assign sweep_end = sweep_lane == 3'(LATE_LANES - 1);
  assign sweep_sample = sweep_lane == 3'(LATE_LANES - 2);
  assign visited_lower = closing || !sweep_seen[visited_scale]
                         || visited_y < sweep_lowest[visited_scale];

  // A frame that is not scanned holds no strip rows
  logic keep_all;

  assign keep_all = frame_start ? !frame_config.scan_enable : rst || frame_abort || !scanning;

  always_ff @(posedge clk) begin
    for (int scale = 0; scale < SCALES; scale++) begin
      if (keep_all)
        keep_row[scale] <= '1;
      else if (frame_start)
        keep_row[scale] <= '0;
      else if (closing)
        keep_row[scale] <= sweep_seen[scale] ? sweep_lowest[scale] : queued_lowest[scale];
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      sweep_lane <= '0;
      closing <= 1'b0;
      dispatch_started <= 1'b0;
      sweep_seen <= '0;
    end else begin
      for (int scale = 0; scale < SCALES; scale++) begin
        logic lane_hit;
        logic dispatch_hit;
        lane_hit = visited_loading && visited_scale == 4'(scale);
        dispatch_hit = dispatch_started && started_scale == 4'(scale);

        // take in a lower visited lane, or a dispatch when the sweep saw nothing
        if (lane_hit && visited_lower)
          sweep_lowest[scale] <= visited_y;
        else if (dispatch_hit && (closing || !sweep_seen[scale]))
          sweep_lowest[scale] <= started_y;
        sweep_seen[scale] <= (sweep_seen[scale] && !closing) || lane_hit || dispatch_hit;

        // sample the head row a cycle before the sweep ends
        if (sweep_sample)
          queued_lowest[scale] <= head_row[scale];
      end
      closing <= sweep_end;
      dispatch_started <= dispatch_start;
      started_y <= dispatch_y;
      started_scale <= dispatch_scale;
      sweep_lane <= sweep_end ? 3'd0 : sweep_lane + 3'd1;
    end
  end

  // Frame completion. Window rows end in order, so a scale is complete when the
  // row_end of its last window row arrives, or at once when it has none.
  logic empty;
  row_t input_bottom [2];

  always_comb begin
    for (int port = 0; port < 2; port++)
      input_bottom[port] = survivor[port].window.y + 10'(WINDOW);
  end

  always_ff @(posedge clk) begin
    if (frame_start) begin
      for (int scale = 0; scale < SCALES; scale++)
        rows_complete[scale] <= frame_config.height[scale][9:5] == '0
                                 && frame_config.height[scale][4:3] < 2'(WINDOW / 8);
    end else begin
      for (int scale = 0; scale < SCALES; scale++) begin
        logic port;
        port = scale != 0;
        if (input_end[port] && input_scale[port] == 4'(scale)
            && input_bottom[port] == frame_height[scale])
          rows_complete[scale] <= 1'b1;
      end
    end
  end

  always_comb begin
    logic none_stored;
    none_stored = 1'b1;
    for (int scale = 0; scale < SCALES; scale++)
      none_stored = none_stored && stored[scale] == '0;
    empty = state == IDLE && !held_valid && !output_valid && lane_loading == '0 && &lane_idle
            && none_stored;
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
