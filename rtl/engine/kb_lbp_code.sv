// Local binary pattern code
module kb_lbp_code (
  input  logic             clk,
  input  logic             rst,
  input  logic             in_valid,
  input  logic [8:0][9:0]  cells,
  output logic             out_valid,
  output logic [7:0]       code
);

  // compare the border cells in raster order with the centre, element 4
  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) code[k] <= cells[k < 4 ? k : k + 1] > cells[4];
  end

  always_ff @(posedge clk) begin
    if (rst) out_valid <= 1'b0;
    else out_valid <= in_valid;
  end

endmodule
