// Scanner row schedule and column stream
module kb_scanner_fetch
  import kb_pkg::*;
#(
  parameter int FIRST_SCALE = 0,
  parameter int LAST_SCALE = 0
) (
  input  logic                clk,
  input  logic                rst,

  input  logic                frame_start,
  input  logic                frame_abort,
  // The frame configuration carries every unit's settings, and only the scale sizes are used here.
  /* verilator lint_off UNUSEDSIGNAL */
  input  frame_config_t       frame_config,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                fetch_idle,

  input  row_t                rows_written [SCALES],
  output row_t                keep_row [SCALES],

  output logic                request_valid,
  input  logic                request_ready,
  output tile_request_t       request,
  input  logic                response_valid,
  input  tile_data_t          response,

  input  logic                room,

  output logic                column_valid,
  output logic [23:0][7:0]    column,
  output scale_t              column_scale,
  output row_t                column_y,
  output column_t             column_x,
  output logic                column_last
);

  localparam int OWNED = LAST_SCALE - FIRST_SCALE + 1;
  localparam int TILES = 7;
  localparam int SLOTS = 6;

  // line times per row of each scale, times 8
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

  // widest deadline among the owned scales, with at most strip_rows - WINDOW rows of slack
  function automatic int deadline_bits();
    int most = 1;
    for (int k = FIRST_SCALE; k <= LAST_SCALE; k++) begin
      if ($clog2((strip_rows(k) - WINDOW) * int'(row_period(k)) + 1) > most) begin
        most = $clog2((strip_rows(k) - WINDOW) * int'(row_period(k)) + 1);
      end
    end
    return most;
  endfunction

  localparam int DEADLINE_BITS = deadline_bits();

  typedef struct packed {
    scale_t scale;
    row_t y;
    logic [7:0] group;
    logic [3:0] columns;
    logic last_group;
  } group_tag_t;

  logic active;
  column_t width [OWNED];
  row_t height [OWNED];
  logic [OWNED-1:0] has_rows;
  logic [OWNED-1:0] rows_started;
  row_t next_row [OWNED];
  row_t kept [OWNED];

  // row choice
  logic [OWNED-1:0] row_ready;
  logic [OWNED-1:0][DEADLINE_BITS-1:0] deadline;
  logic choice_valid;
  logic [2:0] choice;
  logic [2:0] settle;

  // tile requests
  logic [2:0] tile;
  logic row_open;
  row_t row_y;
  logic [7:0] group;
  logic [7:0] group_count;
  logic [2:0] row_tail;
  row_t row_after;
  logic row_final;
  logic [2:0] row_index;
  column_t chosen_width;
  row_t chosen_height;
  row_t chosen_row;
  logic chosen_final;
  logic [1:0] pending;
  // Two entries fit in registers more cheaply than in a LUT RAM.
  (* ram_style = "logic" *) group_tag_t tag_queue [2];
  logic tag_head;
  logic tag_tail;

  // tile arrival and column output
  logic [TILE_LATENCY-1:0] expect_tile;
  logic [TILE_LATENCY-1:0] expect_row_end;
  logic [2:0] expect_index [TILE_LATENCY];
  logic [1:0] expect_rotation [TILE_LATENCY];
  row_t expect_after [TILE_LATENCY];
  logic [TILE_LATENCY-1:0] expect_final;
  logic [2:0] arrival;
  logic next_full;
  // The tile slots are packed with slot 0 first, so that Icarus can copy them whole.
  /* verilator lint_off ASCRANGE */
  tile_data_t [0:SLOTS-1] next_tiles;
  tile_data_t [0:SLOTS-1] current_tiles;
  /* verilator lint_on ASCRANGE */
  scale_t current_scale;
  row_t current_y;
  logic [7:0] current_group;
  logic current_last_group;
  logic [3:0] out_count;
  logic [2:0] out_column;

  logic accept;
  logic arrive;
  logic transfer;
  logic last_group;
  logic start_row;

  assign accept = request_valid && request_ready;
  assign arrive = response_valid && expect_tile[TILE_LATENCY-1];
  assign transfer = next_full && out_count <= 4'd1;
  assign last_group = group + 8'd1 == group_count;

  // Registers that request_ready can change
  typedef struct packed {
    logic valid;
    logic [2:0] tile;
    logic [7:0] group;
    logic [7:0] group_count;
    logic row_open;
    logic [1:0] pending;
    logic [2:0] settle;
  } control_t;

  // Request conditions, without the room for another group
  typedef struct packed {
    logic more;
    logic last;
    logic first;
    logic row_end;
    logic group_idle;
    logic group_chained;
    logic row_idle;
    logic row_chained;
  } due_t;

  function automatic due_t due_of(logic valid, logic [2:0] at_tile, logic [7:0] at_group, logic [7:0] groups,
      logic open, logic [2:0] wait_cycles, logic chosen);
    logic final_tile;
    logic final_group;
    logic group_due;
    logic row_due;
    due_t due_now;
    final_tile = at_tile == 3'(TILES - 1);
    final_group = at_group + 8'd1 == groups;
    group_due = open && !final_group;
    row_due = (!open || final_group) && chosen && wait_cycles == 3'd0;
    due_now.more = valid && !final_tile;
    due_now.last = valid && final_tile;
    due_now.first = valid && at_tile == 3'd0;
    due_now.row_end = valid && final_tile && final_group;
    due_now.group_idle = group_due && !valid;
    due_now.group_chained = group_due && valid && final_tile;
    due_now.row_idle = row_due && !valid;
    due_now.row_chained = row_due && valid && final_tile;
    return due_now;
  endfunction

  // Changes in a cycle, for a request left waiting or taken
  typedef struct packed {
    logic step;
    logic group;
    logic row;
    logic finish;
    logic close;
    logic count;
  } move_t;

  function automatic move_t move_of(due_t due_now, logic taken, logic allowed);
    move_t move;
    move.step = taken && due_now.more;
    move.group = allowed && (due_now.group_idle || (taken && due_now.group_chained));
    move.row = allowed && (due_now.row_idle || (taken && due_now.row_chained));
    move.finish = taken && due_now.last;
    move.close = taken && due_now.row_end;
    move.count = taken && due_now.first;
    return move;
  endfunction

  // step the request registers for a request left waiting or taken
  function automatic control_t advance(control_t state, move_t move, logic clear, logic restart, logic moved,
      logic [7:0] row_groups);
    control_t next;
    next = state;
    if (clear) begin
      next.valid = 1'b0;
      next.tile = '0;
      next.group = '0;
      next.group_count = '0;
      next.row_open = 1'b0;
      next.pending = '0;
    end else begin
      if (move.step) begin
        next.tile = state.tile + 3'd1;
      end else if (move.group) begin
        next.valid = 1'b1;
        next.tile = '0;
        next.group = state.group + 8'd1;
      end else if (move.row) begin
        next.valid = 1'b1;
        next.tile = '0;
        next.group = '0;
        next.group_count = row_groups;
        next.row_open = 1'b1;
      end else if (move.finish) begin
        next.valid = 1'b0;
        if (move.close) next.row_open = 1'b0;
      end
      next.pending = state.pending + 2'(move.count) - 2'(moved);
    end
    // wait for the choice to see the last row start
    if (restart || move.row) next.settle = 3'd6;
    else if (state.settle != 3'd0) next.settle = state.settle - 3'd1;
    return next;
  endfunction

  function automatic tile_request_t request_after(tile_request_t now, logic step, logic group_go, logic row_go,
      logic clear, logic [7:0] at_group, logic [7:0] group_row, logic [2:0] index, logic [7:0] row_start);
    tile_request_t next;
    next = now;
    if (clear) begin
      next = '0;
    end else if (step) begin
      next.tile_row = now.tile_row + 8'd1;
    end else if (group_go) begin
      next.tile_row = group_row;
      next.tile_column = at_group + 8'd1;
    end else if (row_go) begin
      next.scale = 4'(FIRST_SCALE) + 4'(index);
      next.tile_column = '0;
      next.tile_row = row_start;
    end
    return next;
  endfunction

  // Work out the next registers and conditions for both outcomes of the
  // request, because request_ready comes back late from the crossbar. It picks
  // the next registers through one LUT each, and the conditions are registered
  // for both outcomes and picked a cycle later, so that it never enters their
  // logic.
  logic clear;
  logic start_allowed;
  control_t control;
  control_t held_next;
  control_t taken_next;
  control_t picked_next;
  move_t held_move;
  move_t taken_move;
  tile_request_t request_held;
  tile_request_t request_taken;
  tile_request_t request_next;
  due_t due;
  due_t due_if_held;
  due_t due_if_taken;
  logic taken_before;
  logic choice_next;

  assign clear = rst || frame_abort || frame_start;

  // Start a group only when its first tile cannot land before the group ahead
  // has moved to the output, because both would need the same buffer.
  assign start_allowed = active && room &&
      (pending == 2'd0 || (pending == 2'd1 && out_count <= 4'(TILE_LATENCY + 1)));
  assign control = {request_valid, tile, group, group_count, row_open, pending, settle};
  assign due = taken_before ? due_if_taken : due_if_held;

  always_comb begin
    held_move = move_of(due, 1'b0, start_allowed);
    taken_move = move_of(due, 1'b1, start_allowed);
    held_next = advance(control, held_move, clear, rst || frame_start, transfer, 8'((chosen_width + 11'd7) >> 3));
    taken_next = advance(control, taken_move, clear, rst || frame_start, transfer, 8'((chosen_width + 11'd7) >> 3));
    request_held = request_after(request, held_move.step, held_move.group, held_move.row, clear, group,
        8'(row_y[9:2]), choice, 8'(chosen_row[9:2]));
    request_taken = request_after(request, taken_move.step, taken_move.group, taken_move.row, clear, group,
        8'(row_y[9:2]), choice, 8'(chosen_row[9:2]));
  end

  kb_scanner_pick #(.WIDTH($bits(control_t) + $bits(tile_request_t))) control_pick (
    .held({held_next, request_held}),
    .taken({taken_next, request_taken}),
    .pick(request_ready),
    .picked({picked_next, request_next})
  );

  always_ff @(posedge clk) begin
    {request_valid, tile, group, group_count, row_open, pending, settle} <= picked_next;
    request <= request_next;
    due_if_held <= due_of(held_next.valid, held_next.tile, held_next.group, held_next.group_count,
        held_next.row_open, held_next.settle, choice_next);
    due_if_taken <= due_of(taken_next.valid, taken_next.tile, taken_next.group, taken_next.group_count,
        taken_next.row_open, taken_next.settle, choice_next);
    taken_before <= request_ready;
  end

  // pick the row start, alone and for each scale
  logic [OWNED:0] row_start_held;
  logic [OWNED:0] row_start_taken;
  logic [OWNED-1:0] row_starts;

  always_comb begin
    row_start_held[OWNED] = held_move.row;
    row_start_taken[OWNED] = taken_move.row;
    for (int k = 0; k < OWNED; k++) begin
      row_start_held[k] = row_start_held[OWNED] && choice == 3'(k);
      row_start_taken[k] = row_start_taken[OWNED] && choice == 3'(k);
    end
  end

  kb_scanner_pick #(.WIDTH(OWNED + 1)) row_start_pick (
    .held(row_start_held),
    .taken(row_start_taken),
    .pick(request_ready),
    .picked({start_row, row_starts})
  );

  // Capture the frame. The sizes are read by their bits in frame_config,
  // because Icarus cannot index a member array with a loop variable.
  localparam int HEIGHT_LOW = $bits(frame_config_t) - $bits(frame_config.width) - $bits(frame_config.height);
  localparam int WIDTH_LOW = HEIGHT_LOW + $bits(frame_config.height);
  logic [OWNED-1:0] rows_exist;

  always_comb begin
    for (int k = 0; k < OWNED; k++) begin
      rows_exist[k] = frame_config[WIDTH_LOW + 11 * (FIRST_SCALE + k) +: 11] >= 11'd24
          && frame_config[HEIGHT_LOW + 10 * (FIRST_SCALE + k) +: 10] >= 10'd24;
    end
  end

  always_ff @(posedge clk) begin
    if (frame_start) begin
      for (int k = 0; k < OWNED; k++) begin
        width[k] <= frame_config[WIDTH_LOW + 11 * (FIRST_SCALE + k) +: 11];
        height[k] <= frame_config[HEIGHT_LOW + 10 * (FIRST_SCALE + k) +: 10];
        has_rows[k] <= rows_exist[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || frame_abort) active <= 1'b0;
    else if (frame_start) active <= frame_config.scan_enable;
  end

  // rate each scale by the time left before its strip overruns
  logic [OWNED-1:0] headroom_ready;
  logic [OWNED-1:0] slack_ready;
  logic [OWNED-1:0][DEADLINE_BITS-1:0] rated;

  for (genvar k = 0; k < OWNED; k++) begin : g_rate
    localparam int ROWS = strip_rows(FIRST_SCALE + k);
    localparam int SLACK_BITS = $clog2(ROWS - WINDOW + 1);
    localparam logic [7:0] PERIOD = row_period(FIRST_SCALE + k);

    logic signed [10:0] headroom;
    logic full;
    logic [SLACK_BITS-1:0] rest;
    logic [SLACK_BITS-1:0] slack;

    // A ready row has WINDOW rows or more written beyond it, so it has at most
    // ROWS - WINDOW rows of headroom and the limit of 64 never applies.
    // ROWS is a multiple of 2 ** SLACK_BITS, so the low bits of
    // next_row - rows_written are the headroom.
    assign headroom = 11'(next_row[k]) - 11'(rows_written[FIRST_SCALE + k]);

    always_ff @(posedge clk) begin
      headroom_ready[k] <= active && !rows_started[k] && headroom <= -11'sd24;
      full <= headroom <= 11'(-ROWS);
      rest <= SLACK_BITS'(headroom);
    end

    always_ff @(posedge clk) begin
      slack <= full ? SLACK_BITS'(1) : rest;
      slack_ready[k] <= headroom_ready[k] && active;
    end

    // Multiply the slack by the row period without a multiplier: look a
    // narrow slack up, and add shifted copies of a wide one.
    if (SLACK_BITS <= 4) begin : g_table
      always_comb begin
        rated[k] = '0;
        for (int value = 0; value < 2 ** SLACK_BITS; value++) begin
          if (slack == SLACK_BITS'(value)) rated[k] = DEADLINE_BITS'(value * PERIOD);
        end
      end
    end else begin : g_sum
      always_comb begin
        rated[k] = '0;
        for (int b = 0; b < 8; b++) begin
          if (PERIOD[b]) rated[k] = rated[k] + (DEADLINE_BITS'(slack) << b);
        end
      end
    end
  end

  // Pick the ready scale with the earliest deadline in a three-level tree, the
  // lower scale on a tie. Each level compares the values that the level below
  // is about to register, because a comparator fed straight from registers
  // spends a LUT a bit on inverting one side.
  logic [7:0] leaf_valid;
  logic [7:0][DEADLINE_BITS-1:0] leaf_deadline;
  logic [3:0] pair_left;
  logic [3:0] pair_valid_next;
  logic [3:0][DEADLINE_BITS-1:0] pair_deadline_next;
  logic [3:0][2:0] pair_index_next;
  logic [3:0] pair_valid;
  logic [3:0][DEADLINE_BITS-1:0] pair_deadline;
  logic [3:0][2:0] pair_index;
  logic [1:0] quad_left;
  logic [1:0] quad_valid_next;
  logic [1:0][DEADLINE_BITS-1:0] quad_deadline_next;
  logic [1:0][2:0] quad_index_next;
  logic [1:0] quad_valid;
  logic [1:0][2:0] quad_index;
  logic final_left;

  always_comb begin
    leaf_valid = '0;
    leaf_deadline = '1;
    for (int k = 0; k < OWNED; k++) begin
      leaf_valid[k] = slack_ready[k] && active;
      leaf_deadline[k] = rated[k];
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < OWNED; k++) begin
      row_ready[k] <= leaf_valid[k];
      deadline[k] <= leaf_deadline[k];
    end
    for (int n = 0; n < 4; n++) begin
      pair_left[n] <= leaf_valid[2 * n] && (!leaf_valid[2 * n + 1] || leaf_deadline[2 * n] <= leaf_deadline[2 * n + 1]);
    end
  end

  always_comb begin
    logic [7:0] ready;
    logic [7:0][DEADLINE_BITS-1:0] rating;
    ready = '0;
    rating = '1;
    for (int k = 0; k < OWNED; k++) begin
      ready[k] = row_ready[k];
      rating[k] = deadline[k];
    end
    for (int n = 0; n < 4; n++) begin
      pair_valid_next[n] = ready[2 * n] || ready[2 * n + 1];
      pair_deadline_next[n] = pair_left[n] ? rating[2 * n] : rating[2 * n + 1];
      pair_index_next[n] = pair_left[n] ? 3'(2 * n) : 3'(2 * n + 1);
    end
  end

  always_ff @(posedge clk) begin
    pair_valid <= pair_valid_next;
    pair_deadline <= pair_deadline_next;
    pair_index <= pair_index_next;
    for (int n = 0; n < 2; n++) begin
      quad_left[n] <= pair_valid_next[2 * n] &&
          (!pair_valid_next[2 * n + 1] || pair_deadline_next[2 * n] <= pair_deadline_next[2 * n + 1]);
    end
  end

  always_comb begin
    for (int n = 0; n < 2; n++) begin
      quad_valid_next[n] = pair_valid[2 * n] || pair_valid[2 * n + 1];
      quad_deadline_next[n] = quad_left[n] ? pair_deadline[2 * n] : pair_deadline[2 * n + 1];
      quad_index_next[n] = quad_left[n] ? pair_index[2 * n] : pair_index[2 * n + 1];
    end
  end

  always_ff @(posedge clk) begin
    quad_valid <= quad_valid_next;
    quad_index <= quad_index_next;
    final_left <= quad_valid_next[0] && (!quad_valid_next[1] || quad_deadline_next[0] <= quad_deadline_next[1]);
  end

  always_ff @(posedge clk) begin
    choice <= final_left ? quad_index[0] : quad_index[1];
    choice_valid <= choice_next;
  end

  assign choice_next = quad_valid[0] || quad_valid[1];

  // issue tile requests
  if (OWNED == 1) begin : g_single
    assign chosen_width = width[0];
    assign chosen_height = height[0];
    assign chosen_row = next_row[0];
  end else begin : g_choose
    logic [$bits(column_t) + 2 * $bits(row_t) - 1:0] scales [8];

    for (genvar k = 0; k < 8; k++) begin : g_scale
      if (k < OWNED) begin : g_owned
        assign scales[k] = {width[k], height[k], next_row[k]};
      end else begin : g_other
        assign scales[k] = '0;
      end
    end

    kb_scanner_select #(.WIDTH($bits(column_t) + 2 * $bits(row_t))) scale_select (
      .data(scales),
      .select(choice),
      .picked({chosen_width, chosen_height, chosen_row})
    );
  end

  // A chosen scale always has rows, so its last row starts 24 rows above its height.
  assign chosen_final = chosen_row + 10'd24 == chosen_height;

  always_ff @(posedge clk) begin
    if (rst || frame_abort || frame_start) begin
      row_y <= '0;
      row_tail <= '0;
      row_after <= '0;
      row_final <= 1'b0;
      row_index <= '0;
      for (int k = 0; k < OWNED; k++) begin
        next_row[k] <= '0;
        rows_started[k] <= frame_start ? !rows_exist[k] : !has_rows[k];
      end
    end else begin
      if (start_row) begin
        row_index <= choice;
        row_tail <= chosen_width[2:0];
        row_y <= chosen_row;
        row_after <= chosen_row + 10'd1;
        row_final <= chosen_final;
      end
      for (int k = 0; k < OWNED; k++) begin
        if (row_starts[k]) begin
          next_row[k] <= chosen_row + 10'd1;
          rows_started[k] <= chosen_final;
        end
      end
    end
  end

  // Count groups between their first request and their move to the output.
  // The tag queue is accessed by bits (scale 26:23, y 22:13, group 12:5,
  // columns 4:1, last_group 0), because Icarus fails on a member of one of its
  // elements.
  always_ff @(posedge clk) begin
    if (rst || frame_abort || frame_start) begin
      tag_head <= 1'b0;
      tag_tail <= 1'b0;
    end else begin
      if (request_ready && due.first) begin
        tag_queue[tag_tail][26:23] <= request.scale;
        tag_queue[tag_tail][22:13] <= row_y;
        tag_queue[tag_tail][12:5] <= request.tile_column;
        tag_queue[tag_tail][4:1] <= last_group && row_tail != 3'd0 ? 4'(row_tail) : 4'd8;
        tag_queue[tag_tail][0:0] <= last_group;
        tag_tail <= !tag_tail;
      end
      if (transfer) tag_head <= !tag_head;
    end
  end

  // track the tiles in flight
  always_ff @(posedge clk) begin
    if (rst || frame_abort || frame_start) begin
      expect_tile <= '0;
      expect_row_end <= '0;
    end else begin
      expect_tile <= {expect_tile[TILE_LATENCY-2:0], accept};
      expect_row_end <= {expect_row_end[TILE_LATENCY-2:0], request_ready && due.row_end};
    end
  end

  always_ff @(posedge clk) begin
    expect_index[0] <= row_index;
    expect_rotation[0] <= row_y[1:0];
    expect_after[0] <= row_after;
    expect_final[0] <= row_final;
    for (int s = 1; s < TILE_LATENCY; s++) begin
      expect_index[s] <= expect_index[s - 1];
      expect_rotation[s] <= expect_rotation[s - 1];
      expect_after[s] <= expect_after[s - 1];
      expect_final[s] <= expect_final[s - 1];
    end
  end

  // Release a row when its last tile is in. Each keep row is a register that
  // is set to all ones or loaded from one bus shared by the scales, so that
  // the scales differ only in their enables.
  row_t released;
  logic [OWNED-1:0] keep_set;
  logic [OWNED-1:0] keep_load;

  assign released = frame_start ? '0 : expect_after[TILE_LATENCY-1];

  always_comb begin
    for (int k = 0; k < OWNED; k++) begin
      keep_set[k] = 1'b0;
      keep_load[k] = 1'b0;
      if (rst || frame_abort) begin
        keep_set[k] = 1'b1;
      end else if (frame_start) begin
        keep_load[k] = frame_config.scan_enable && rows_exist[k];
        keep_set[k] = !keep_load[k];
      end else if (arrive && expect_row_end[TILE_LATENCY-1] && expect_index[TILE_LATENCY-1] == 3'(k)) begin
        keep_load[k] = active && !expect_final[TILE_LATENCY-1];
        keep_set[k] = !keep_load[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < OWNED; k++) begin
      if (keep_set[k]) kept[k] <= '1;
      else if (keep_load[k]) kept[k] <= released;
    end
  end

  always_comb begin
    for (int k = 0; k < SCALES; k++) keep_row[k] = '1;
    for (int k = 0; k < OWNED; k++) keep_row[FIRST_SCALE + k] = kept[k];
  end

  // collect the seven tiles of a column group
  logic next_full_next;

  always_comb begin
    if (clear) next_full_next = 1'b0;
    else if (arrive && arrival == 3'(TILES - 1)) next_full_next = 1'b1;
    else if (transfer) next_full_next = 1'b0;
    else next_full_next = next_full;
  end

  always_ff @(posedge clk) begin
    next_full <= next_full_next;
    if (clear) arrival <= '0;
    else if (arrive) arrival <= arrival == 3'(TILES - 1) ? 3'd0 : arrival + 3'd1;
  end

  // Store the rows of tile 6 in slot 0 above the window's first row, where
  // tile 0 holds rows that the window never uses.
  always_ff @(posedge clk) begin
    if (arrive) begin
      for (int i = 1; i < SLOTS; i++) begin
        if (arrival == 3'(i)) next_tiles[i] <= response;
      end
      for (int r = 0; r < TILE_ROWS; r++) begin
        if (arrival == 3'd0 || (arrival == 3'(TILES - 1) && 2'(r) < expect_rotation[TILE_LATENCY-1])) begin
          next_tiles[0][64 * r +: 64] <= response[64 * r +: 64];
        end
      end
    end
  end

  // Load the tile slots on a registered copy of transfer. Their 1,536 enables
  // draw the driver of transfer far from the counters that also read it.
  logic [3:0] out_count_next;
  logic load_tiles;

  always_ff @(posedge clk) begin
    load_tiles <= next_full_next && out_count_next <= 4'd1;
    if (load_tiles) current_tiles <= next_tiles;
  end

  // move a complete group to the output and stream its columns
  always_ff @(posedge clk) begin
    if (transfer) begin
      current_scale <= tag_queue[tag_head][26:23];
      current_y <= tag_queue[tag_head][22:13];
      current_group <= tag_queue[tag_head][12:5];
      current_last_group <= tag_queue[tag_head][0];
    end
  end

  always_comb begin
    if (clear) out_count_next = '0;
    else if (transfer) out_count_next = tag_queue[tag_head][4:1];
    else if (out_count != 4'd0) out_count_next = out_count - 4'd1;
    else out_count_next = out_count;
  end

  always_ff @(posedge clk) begin
    out_count <= out_count_next;
    if (clear) begin
      out_column <= '0;
      column_valid <= 1'b0;
    end else begin
      column_valid <= out_count != 4'd0;
      if (transfer) out_column <= '0;
      else if (out_count != 4'd0) out_column <= out_column + 3'd1;
    end
  end

  logic [23:0][7:0] group_columns [8];
  logic [23:0][7:0] picked_column;

  // Take the slots one by one, because Icarus cannot index the packed slots
  // with two loop variables.
  always_comb begin
    for (int c = 0; c < TILE_COLUMNS; c++) begin
      for (int r = 0; r < TILE_ROWS; r++) group_columns[c][r] = current_tiles[0][8 * (TILE_COLUMNS * r + c) +: 8];
      for (int r = 0; r < TILE_ROWS; r++) group_columns[c][TILE_ROWS + r] = current_tiles[1][8 * (TILE_COLUMNS * r + c) +: 8];
      for (int r = 0; r < TILE_ROWS; r++) group_columns[c][2 * TILE_ROWS + r] = current_tiles[2][8 * (TILE_COLUMNS * r + c) +: 8];
      for (int r = 0; r < TILE_ROWS; r++) group_columns[c][3 * TILE_ROWS + r] = current_tiles[3][8 * (TILE_COLUMNS * r + c) +: 8];
      for (int r = 0; r < TILE_ROWS; r++) group_columns[c][4 * TILE_ROWS + r] = current_tiles[4][8 * (TILE_COLUMNS * r + c) +: 8];
      for (int r = 0; r < TILE_ROWS; r++) group_columns[c][5 * TILE_ROWS + r] = current_tiles[5][8 * (TILE_COLUMNS * r + c) +: 8];
    end
  end

  kb_scanner_select #(.WIDTH(192)) column_select (
    .data(group_columns),
    .select(out_column),
    .picked(picked_column)
  );

  always_ff @(posedge clk) begin
    column <= picked_column;
    column_scale <= current_scale;
    column_y <= current_y;
    column_x <= {current_group, out_column};
    column_last <= out_count == 4'd1 && current_last_group;
  end

  logic rows_done;

  always_comb begin
    rows_done = !row_open;
    for (int k = 0; k < OWNED; k++) rows_done = rows_done && rows_started[k];
  end

  assign fetch_idle = rows_done && !request_valid && pending == 2'd0 && expect_tile == '0 &&
      !next_full && out_count == 4'd0 && !column_valid;

  // pragma translate_off
  logic last_tile;
  logic step;
  logic start_group;

  assign last_tile = tile == 3'(TILES - 1);
  assign step = request_ready && due.more;
  assign start_group = start_allowed && (due.group_idle || (request_ready && due.group_chained));

  always_ff @(posedge clk) begin
    if (!rst && due != due_of(request_valid, tile, group, group_count, row_open, settle, choice_valid)) begin
      $error("registered request conditions differ from the state");
    end
    if (!rst && step != (accept && !last_tile)) $error("tile step differs from the accept");
    if (!rst && (request_ready && due.first) != (accept && tile == 3'd0)) $error("group's first tile differs from the accept");
    if (!rst && (request_ready && due.row_end) != (accept && last_tile && last_group)) begin
      $error("row's last tile differs from the accept");
    end
    if (!rst && start_group != (start_allowed && (!request_valid || (accept && last_tile)) && row_open && !last_group)) begin
      $error("group start differs from the accept");
    end
    if (!rst && start_row != (start_allowed && (!request_valid || (accept && last_tile)) &&
        (!row_open || last_group) && choice_valid && settle == 3'd0)) begin
      $error("row start differs from the accept");
    end
    if (!rst && load_tiles != transfer) $error("tile load differs from the transfer");
    if (!rst && arrive && next_full && arrival == 3'd0 && !transfer) begin
      $error("tile arrived before the group ahead moved to the output");
    end
    if (!rst && expect_tile[TILE_LATENCY-1] && !response_valid) begin
      $error("expected tile missing");
    end
  end
  // pragma translate_on

endmodule
