// Cell sums and pattern of a 6x6 block
module kb_lbp_block (
  input  logic              clk,
  input  logic              rst,
  input  logic              in_valid,
  input  logic [35:0][7:0]  block,
  input  logic              w2,
  input  logic              h2,
  output logic              out_valid,
  output logic [7:0]        code
);

  logic [5:0][2:0][8:0] column_sums;
  logic [8:0][9:0] cells;
  logic w2_column_stage;
  logic [1:0] valid_stage;

  // add the rows of each cell row
  always_ff @(posedge clk) begin
    for (int c = 0; c < 6; c++) begin
      for (int v = 0; v < 3; v++) begin
        if (h2) column_sums[c][v] <= 9'(block[12 * v + c]) + 9'(block[12 * v + 6 + c]);
        else column_sums[c][v] <= 9'(block[6 * v + c]);
      end
    end
    w2_column_stage <= w2;
  end

  // add the columns of each cell
  always_ff @(posedge clk) begin
    for (int v = 0; v < 3; v++) begin
      for (int u = 0; u < 3; u++) begin
        if (w2_column_stage) cells[3 * v + u] <= 10'(column_sums[2 * u][v]) + 10'(column_sums[2 * u + 1][v]);
        else cells[3 * v + u] <= 10'(column_sums[u][v]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) valid_stage <= '0;
    else valid_stage <= {valid_stage[0], in_valid};
  end

  // compare with the centre
  kb_lbp_code code_stage (
    .clk,
    .rst,
    .in_valid(valid_stage[1]),
    .cells,
    .out_valid,
    .code
  );

endmodule
