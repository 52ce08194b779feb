// Early-stage feature evaluator
module kb_stage_evaluator (
  input  logic              clk,
  input  logic              rst,

  input  logic [4:0]        feature_x,
  input  logic [2:0]        feature_block,
  input  logic [1:0]        feature_offset,
  input  logic              w2,
  input  logic              h2,

  input  logic              column_valid,
  input  logic [23:0][7:0]  column,
  input  logic [1:0]        column_rotation,
  input  logic [4:0]        write_slot,

  output logic [7:0]        code
);

  logic [4:0] delay;
  logic [2:0] shift;
  logic [2:0] block;
  logic [1:0] offset;
  logic [7:0][7:0] candidates [8];
  logic [7:0][7:0] near;
  logic [7:0][7:0] coarse;
  logic [1:0] fine;
  logic [5:0][7:0] rows;
  logic [2:0][8:0] vertical;
  logic [2:0][8:0] previous;
  logic [2:0][9:0] column_sums;
  logic [4:0][2:0][9:0] sums;
  logic [7:0][9:0] borders;
  logic [9:0] centre_inverted;
  logic [7:0] pattern;
  logic [7:0] patterns [32];
  logic [5:0] valid_stage;

  // count the columns between the feature's last column and the window's last
  always_ff @(posedge clk) begin
    delay <= 5'd24 - feature_x - (w2 ? 5'd6 : 5'd3);
  end

  // add the rotation to the feature's first row, a block of three rows and an offset
  assign shift = 3'(column_rotation) + 3'(feature_offset);

  always_comb begin
    block = feature_block + 3'(shift >= 3'd3);
    offset = shift >= 3'd3 ? 2'(shift - 3'd3) : 2'(shift);
  end

  // take eight rows from the feature's first block
  always_comb begin
    for (int q = 0; q < 8; q++) begin
      for (int r = 0; r < 8; r++) candidates[q][r] = column[(3 * q + r) % 24];
    end
  end

  kb_scanner_select #(.WIDTH(64)) block_select (
    .data(candidates),
    .select(block),
    .picked(near)
  );

  always_ff @(posedge clk) begin
    coarse <= near;
    fine <= offset;
  end

  // take the feature's six rows
  always_ff @(posedge clk) begin
    case (fine)
      2'd0: rows <= coarse[5:0];
      2'd1: rows <= coarse[6:1];
      default: rows <= coarse[7:2];
    endcase
  end

  // add the rows of each cell row
  always_ff @(posedge clk) begin
    for (int v = 0; v < 3; v++) begin
      if (h2) vertical[v] <= 9'(rows[2 * v]) + 9'(rows[2 * v + 1]);
      else vertical[v] <= 9'(rows[v]);
    end
  end

  // keep five columns of cell-column sums, each a pair of columns when w2
  always_comb begin
    for (int v = 0; v < 3; v++) column_sums[v] = 10'(vertical[v]) + 10'(previous[v]);
  end

  always_ff @(posedge clk) begin
    if (valid_stage[2]) sums <= {sums[3:0], column_sums};
  end

  // Clear the previous column whenever w2 is low, not only on valid columns,
  // because a stage that had w2 in the last frame would otherwise add its
  // last column to the first column of the next.
  always_ff @(posedge clk) begin
    if (!w2) previous <= '0;
    else if (valid_stage[2]) previous <= vertical;
  end

  // pick the border cells in raster order, and the centre inverted
  always_ff @(posedge clk) begin
    logic [2:0][9:0] first;
    logic [2:0][9:0] middle;
    for (int v = 0; v < 3; v++) begin
      first[v] = w2 ? sums[4][v] : sums[2][v];
      middle[v] = w2 ? sums[2][v] : sums[1][v];
    end
    borders <= {sums[0][2], middle[2], first[2], sums[0][1], first[1], sums[0][0], middle[0], first[0]};
    centre_inverted <= ~middle[1];
  end

  // A border cell is greater than the centre exactly when its sum with the
  // inverted centre carries out. Form the carry from the top bits and the top
  // sum bit, so that the adder needs no extra stage for it. The eight cells are
  // written out, because Icarus cannot select a bit of an element picked by a
  // loop variable, and the forms it accepts change the synthesized netlist.
  always_ff @(posedge clk) begin
    logic top;
    top = 1'((borders[0] + centre_inverted) >> 9);
    pattern[0] <= (borders[0][9] && centre_inverted[9]) || ((borders[0][9] ^ centre_inverted[9]) && !top);
    top = 1'((borders[1] + centre_inverted) >> 9);
    pattern[1] <= (borders[1][9] && centre_inverted[9]) || ((borders[1][9] ^ centre_inverted[9]) && !top);
    top = 1'((borders[2] + centre_inverted) >> 9);
    pattern[2] <= (borders[2][9] && centre_inverted[9]) || ((borders[2][9] ^ centre_inverted[9]) && !top);
    top = 1'((borders[3] + centre_inverted) >> 9);
    pattern[3] <= (borders[3][9] && centre_inverted[9]) || ((borders[3][9] ^ centre_inverted[9]) && !top);
    top = 1'((borders[4] + centre_inverted) >> 9);
    pattern[4] <= (borders[4][9] && centre_inverted[9]) || ((borders[4][9] ^ centre_inverted[9]) && !top);
    top = 1'((borders[5] + centre_inverted) >> 9);
    pattern[5] <= (borders[5][9] && centre_inverted[9]) || ((borders[5][9] ^ centre_inverted[9]) && !top);
    top = 1'((borders[6] + centre_inverted) >> 9);
    pattern[6] <= (borders[6][9] && centre_inverted[9]) || ((borders[6][9] ^ centre_inverted[9]) && !top);
    top = 1'((borders[7] + centre_inverted) >> 9);
    pattern[7] <= (borders[7][9] && centre_inverted[9]) || ((borders[7][9] ^ centre_inverted[9]) && !top);
  end

  always_ff @(posedge clk) begin
    if (rst) valid_stage <= '0;
    else valid_stage <= {valid_stage[4:0], column_valid};
  end

  // delay every pattern to the window's last column in a LUT RAM ring
  always_ff @(posedge clk) begin
    if (valid_stage[5]) patterns[write_slot] <= pattern;
  end

  always_ff @(posedge clk) begin
    code <= patterns[write_slot + ~delay];
  end

endmodule
