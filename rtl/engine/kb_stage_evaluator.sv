// Early-stage feature evaluator
module kb_stage_evaluator (
  input  logic              clk,
  input  logic              rst,

  input  logic [4:0]        feature_x,
  input  logic [4:0]        feature_y,
  input  logic              w2,
  input  logic              h2,

  input  logic              column_valid,
  input  logic [27:0][7:0]  column,
  input  logic [1:0]        column_rotation,

  output logic [7:0]        code
);

  logic [4:0] delay;
  logic [4:0] shift;
  logic [8:0][7:0] candidates [8];
  logic [8:0][7:0] near;
  logic [8:0][7:0] coarse;
  logic [1:0] fine;
  logic [5:0][7:0] rows;
  logic [2:0][8:0] vertical;
  logic [2:0][9:0] pairs;
  logic [2:0][2:0][8:0] history;
  logic [4:0][2:0][9:0] pair_history;
  logic [8:0][9:0] cells;
  logic [7:0] pattern;
  logic [7:0] patterns [32];
  logic [4:0] write_slot;
  logic [4:0] valid_stage;
  logic pattern_valid;

  // count the columns between the feature's last column and the window's last
  always_ff @(posedge clk) begin
    delay <= 5'd24 - feature_x - (w2 ? 5'd6 : 5'd3);
  end

  // take the nine rows from the feature's first tile row
  assign shift = 5'(column_rotation) + feature_y;

  always_comb begin
    for (int q = 0; q < 8; q++) begin
      for (int r = 0; r < 9; r++) candidates[q][r] = 4 * q + r < 28 ? column[(4 * q + r) % 28] : 8'd0;
    end
  end

  kb_scanner_select #(.WIDTH(72)) tile_row_select (
    .data(candidates),
    .select(shift[4:2]),
    .picked(near)
  );

  always_ff @(posedge clk) begin
    coarse <= near;
    fine <= shift[1:0];
  end

  // take the feature's six rows
  always_ff @(posedge clk) begin
    rows <= coarse[fine +: 6];
  end

  // add the rows of each cell row
  always_ff @(posedge clk) begin
    for (int v = 0; v < 3; v++) begin
      if (h2) vertical[v] <= 9'(rows[2 * v]) + 9'(rows[2 * v + 1]);
      else vertical[v] <= 9'(rows[v]);
    end
  end

  // keep the last columns of cell-row sums and of their pairs
  always_comb begin
    for (int v = 0; v < 3; v++) pairs[v] = 10'(vertical[v]) + 10'(history[0][v]);
  end

  always_ff @(posedge clk) begin
    if (valid_stage[2]) begin
      history <= {history[1:0], vertical};
      pair_history <= {pair_history[3:0], pairs};
    end
  end

  // pick the nine cells
  always_ff @(posedge clk) begin
    for (int v = 0; v < 3; v++) begin
      for (int u = 0; u < 3; u++) begin
        if (w2) cells[3 * v + u] <= pair_history[4 - 2 * u][v];
        else cells[3 * v + u] <= 10'(history[2 - u][v]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) valid_stage <= '0;
    else valid_stage <= {valid_stage[3:0], column_valid};
  end

  kb_lbp_code code_stage (
    .clk,
    .rst,
    .in_valid(valid_stage[4]),
    .cells,
    .out_valid(pattern_valid),
    .code(pattern)
  );

  // delay every pattern to the window's last column in a LUT RAM ring
  always_ff @(posedge clk) begin
    if (pattern_valid) patterns[write_slot] <= pattern;
  end

  always_ff @(posedge clk) begin
    if (rst) write_slot <= '0;
    else if (pattern_valid) write_slot <= write_slot + 5'd1;
  end

  always_ff @(posedge clk) begin
    code <= patterns[write_slot - 5'd1 - delay];
  end

endmodule
