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
  output logic [27:0][7:0]    column,
  output scale_t              column_scale,
  output row_t                column_y,
  output column_t             column_x,
  output logic                column_last
);

  localparam int OWNED = LAST_SCALE - FIRST_SCALE + 1;
  localparam int TILES = 7;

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

  typedef struct packed {
    scale_t scale;
    row_t y;
    logic [7:0] group;
    logic [3:0] columns;
    logic last_group;
  } group_tag_t;

  logic active;
  column_t width [OWNED];
  row_t row_count [OWNED];
  row_t next_row [OWNED];
  row_t kept [OWNED];

  // row choice
  logic [OWNED-1:0] row_ready;
  logic [OWNED-1:0][13:0] deadline;
  logic choice_valid;
  logic [2:0] choice;
  logic [2:0] settle;

  // tile requests
  logic [2:0] tile;
  logic row_open;
  row_t row_y;
  logic [7:0] group;
  logic [7:0] group_count;
  column_t row_width;
  logic [2:0] row_index;
  logic [1:0] pending;
  group_tag_t tag_queue [2];
  logic tag_head;
  logic tag_tail;

  // tile arrival and column output
  logic [TILE_LATENCY-1:0] expect_tile;
  logic [TILE_LATENCY-1:0] expect_row_end;
  logic [2:0] expect_index [TILE_LATENCY];
  logic [2:0] arrival;
  logic next_full;
  tile_data_t next_tiles [TILES];
  tile_data_t current_tiles [TILES];
  scale_t current_scale;
  row_t current_y;
  logic [7:0] current_group;
  logic current_last_group;
  logic [3:0] out_count;
  logic [2:0] out_column;

  logic accept;
  logic arrive;
  logic transfer;
  logic last_tile;
  logic last_group;
  logic start_allowed;
  logic start_group;
  logic start_row;

  assign accept = request_valid && request_ready;
  assign arrive = response_valid && expect_tile[TILE_LATENCY-1];
  assign transfer = next_full && out_count <= 4'd1;
  assign last_tile = tile == 3'(TILES - 1);
  assign last_group = group + 8'd1 == group_count;

  // Start a group only when its first tile cannot land before the group ahead
  // has moved to the output, because both would need the same buffer.
  assign start_allowed = active && room &&
      (pending == 2'd0 || (pending == 2'd1 && out_count <= 4'(TILE_LATENCY + 1)));
  assign start_group = start_allowed && (!request_valid || (accept && last_tile)) &&
      row_open && !last_group;
  assign start_row = start_allowed && (!request_valid || (accept && last_tile)) &&
      (!row_open || last_group) && choice_valid && settle == 3'd0;

  // capture the frame
  always_ff @(posedge clk) begin
    if (frame_start) begin
      for (int k = 0; k < OWNED; k++) begin
        width[k] <= frame_config.width[FIRST_SCALE + k];
        if (frame_config.width[FIRST_SCALE + k] >= 11'd24 && frame_config.height[FIRST_SCALE + k] >= 10'd24) begin
          row_count[k] <= frame_config.height[FIRST_SCALE + k] - 10'd23;
        end else begin
          row_count[k] <= '0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || frame_abort) active <= 1'b0;
    else if (frame_start) active <= frame_config.scan_enable;
  end

  // rate each scale by the time left before its strip overruns
  logic [OWNED-1:0] headroom_ready;
  logic signed [11:0] headroom [OWNED];
  logic [OWNED-1:0] slack_ready;
  logic [OWNED-1:0][6:0] slack_rows;

  always_ff @(posedge clk) begin
    for (int k = 0; k < OWNED; k++) begin
      headroom[k] <= 12'(next_row[k]) + 12'(STRIP_ROWS[FIRST_SCALE + k]) - 12'(rows_written[FIRST_SCALE + k]);
      headroom_ready[k] <= active && next_row[k] < row_count[k] &&
          11'(rows_written[FIRST_SCALE + k]) >= 11'(next_row[k]) + 11'd24;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < OWNED; k++) begin
      if (headroom[k] < 12'sd1) slack_rows[k] <= 7'd1;
      else if (headroom[k] > 12'sd64) slack_rows[k] <= 7'd64;
      else slack_rows[k] <= 7'(headroom[k]);
      slack_ready[k] <= headroom_ready[k] && active;
    end
  end

  // sum shifted copies of the slack so that no multiplier is inferred
  always_ff @(posedge clk) begin
    for (int k = 0; k < OWNED; k++) begin
      logic [13:0] product;
      logic [7:0] period;
      period = row_period(FIRST_SCALE + k);
      product = '0;
      for (int b = 0; b < 8; b++) begin
        if (period[b]) product = product + (14'(slack_rows[k]) << b);
      end
      deadline[k] <= product;
      row_ready[k] <= slack_ready[k] && active;
    end
  end

  // pick the ready scale with the earliest deadline in a three-level tree,
  // the lower scale on a tie
  logic [7:0] leaf_valid;
  logic [7:0][13:0] leaf_deadline;
  logic [3:0] pair_valid;
  logic [3:0][13:0] pair_deadline;
  logic [3:0][2:0] pair_index;
  logic [1:0] quad_valid;
  logic [1:0][13:0] quad_deadline;
  logic [1:0][2:0] quad_index;

  always_comb begin
    leaf_valid = '0;
    leaf_deadline = '1;
    for (int k = 0; k < OWNED; k++) begin
      leaf_valid[k] = row_ready[k];
      leaf_deadline[k] = deadline[k];
    end
  end

  always_ff @(posedge clk) begin
    for (int n = 0; n < 4; n++) begin
      logic left;
      left = leaf_valid[2 * n] && (!leaf_valid[2 * n + 1] || leaf_deadline[2 * n] <= leaf_deadline[2 * n + 1]);
      pair_valid[n] <= leaf_valid[2 * n] || leaf_valid[2 * n + 1];
      pair_deadline[n] <= left ? leaf_deadline[2 * n] : leaf_deadline[2 * n + 1];
      pair_index[n] <= left ? 3'(2 * n) : 3'(2 * n + 1);
    end
    for (int n = 0; n < 2; n++) begin
      logic left;
      left = pair_valid[2 * n] && (!pair_valid[2 * n + 1] || pair_deadline[2 * n] <= pair_deadline[2 * n + 1]);
      quad_valid[n] <= pair_valid[2 * n] || pair_valid[2 * n + 1];
      quad_deadline[n] <= left ? pair_deadline[2 * n] : pair_deadline[2 * n + 1];
      quad_index[n] <= left ? pair_index[2 * n] : pair_index[2 * n + 1];
    end
    if (quad_valid[0] && (!quad_valid[1] || quad_deadline[0] <= quad_deadline[1])) choice <= quad_index[0];
    else choice <= quad_index[1];
    choice_valid <= quad_valid[0] || quad_valid[1];
  end

  // wait for the choice to see the last row start
  always_ff @(posedge clk) begin
    if (rst || frame_start || start_row) settle <= 3'd6;
    else if (settle != 3'd0) settle <= settle - 3'd1;
  end

  // issue tile requests
  always_ff @(posedge clk) begin
    if (rst || frame_abort || frame_start) begin
      request_valid <= 1'b0;
      row_open <= 1'b0;
      tile <= '0;
      group <= '0;
      group_count <= '0;
      row_y <= '0;
      row_width <= '0;
      row_index <= '0;
      request <= '0;
      for (int k = 0; k < OWNED; k++) next_row[k] <= '0;
    end else begin
      if (accept && !last_tile) begin
        tile <= tile + 3'd1;
        request.tile_row <= request.tile_row + 8'd1;
      end else if (start_group) begin
        request_valid <= 1'b1;
        tile <= '0;
        group <= group + 8'd1;
        request.tile_row <= 8'(row_y[9:2]);
        request.tile_column <= group + 8'd1;
      end else if (start_row) begin
        request_valid <= 1'b1;
        tile <= '0;
        group <= '0;
        row_open <= 1'b1;
        row_index <= choice;
        request.scale <= 4'(FIRST_SCALE) + 4'(choice);
        request.tile_column <= '0;
        for (int k = 0; k < OWNED; k++) begin
          if (choice == 3'(k)) begin
            group_count <= 8'((width[k] + 11'd7) >> 3);
            row_width <= width[k];
            row_y <= next_row[k];
            next_row[k] <= next_row[k] + 10'd1;
            request.tile_row <= 8'(next_row[k][9:2]);
          end
        end
      end else if (accept) begin
        request_valid <= 1'b0;
        if (last_group) row_open <= 1'b0;
      end
    end
  end

  // count groups between their first request and their move to the output
  always_ff @(posedge clk) begin
    if (rst || frame_abort || frame_start) begin
      pending <= '0;
      tag_head <= 1'b0;
      tag_tail <= 1'b0;
    end else begin
      pending <= pending + 2'(accept && tile == 3'd0) - 2'(transfer);
      if (accept && tile == 3'd0) begin
        tag_queue[tag_tail].scale <= request.scale;
        tag_queue[tag_tail].y <= row_y;
        tag_queue[tag_tail].group <= request.tile_column;
        tag_queue[tag_tail].columns <= row_width - {request.tile_column, 3'd0} >= 11'd8 ?
            4'd8 : 4'(row_width - {request.tile_column, 3'd0});
        tag_queue[tag_tail].last_group <= last_group;
        tag_tail <= !tag_tail;
      end
      if (transfer) tag_head <= !tag_head;
    end
  end

  // track the tiles in flight and release rows whose tiles are all in
  always_ff @(posedge clk) begin
    if (rst || frame_abort || frame_start) begin
      expect_tile <= '0;
      expect_row_end <= '0;
      for (int k = 0; k < OWNED; k++) kept[k] <= '0;
    end else begin
      expect_tile <= {expect_tile[TILE_LATENCY-2:0], accept};
      expect_row_end <= {expect_row_end[TILE_LATENCY-2:0], accept && last_tile && last_group};
      for (int k = 0; k < OWNED; k++) begin
        if (arrive && expect_row_end[TILE_LATENCY-1] && expect_index[TILE_LATENCY-1] == 3'(k)) begin
          kept[k] <= kept[k] + 10'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    expect_index[0] <= row_index;
    for (int s = 1; s < TILE_LATENCY; s++) expect_index[s] <= expect_index[s - 1];
  end

  always_comb begin
    for (int k = 0; k < SCALES; k++) keep_row[k] = '1;
    for (int k = 0; k < OWNED; k++) begin
      if (active && kept[k] < row_count[k]) keep_row[FIRST_SCALE + k] = kept[k];
    end
  end

  // collect the seven tiles of a column group
  always_ff @(posedge clk) begin
    if (rst || frame_abort || frame_start) begin
      arrival <= '0;
      next_full <= 1'b0;
    end else begin
      if (arrive) begin
        arrival <= arrival == 3'(TILES - 1) ? 3'd0 : arrival + 3'd1;
      end
      if (arrive && arrival == 3'(TILES - 1)) next_full <= 1'b1;
      else if (transfer) next_full <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (arrive) next_tiles[arrival] <= response;
  end

  // move a complete group to the output and stream its columns
  always_ff @(posedge clk) begin
    if (transfer) begin
      current_tiles <= next_tiles;
      current_scale <= tag_queue[tag_head].scale;
      current_y <= tag_queue[tag_head].y;
      current_group <= tag_queue[tag_head].group;
      current_last_group <= tag_queue[tag_head].last_group;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || frame_abort || frame_start) begin
      out_count <= '0;
      out_column <= '0;
      column_valid <= 1'b0;
    end else begin
      column_valid <= out_count != 4'd0;
      if (transfer) begin
        out_count <= tag_queue[tag_head].columns;
        out_column <= '0;
      end else if (out_count != 4'd0) begin
        out_count <= out_count - 4'd1;
        out_column <= out_column + 3'd1;
      end
    end
  end

  logic [27:0][7:0] group_columns [8];
  logic [27:0][7:0] picked_column;

  always_comb begin
    for (int c = 0; c < TILE_COLUMNS; c++) begin
      for (int i = 0; i < TILES; i++) begin
        for (int r = 0; r < TILE_ROWS; r++) group_columns[c][TILE_ROWS * i + r] = current_tiles[i][8 * (TILE_COLUMNS * r + c) +: 8];
      end
    end
  end

  kb_scanner_select #(.WIDTH(224)) column_select (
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
    for (int k = 0; k < OWNED; k++) rows_done = rows_done && next_row[k] >= row_count[k];
  end

  assign fetch_idle = rows_done && !request_valid && pending == 2'd0 && expect_tile == '0 &&
      !next_full && out_count == 4'd0 && !column_valid;

  // pragma translate_off
  always_ff @(posedge clk) begin
    if (!rst && arrive && next_full && arrival == 3'd0 && !transfer) begin
      $error("tile arrived before the group ahead moved to the output");
    end
    if (!rst && expect_tile[TILE_LATENCY-1] && !response_valid) begin
      $error("expected tile missing");
    end
  end
  // pragma translate_on

endmodule
