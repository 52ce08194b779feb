// Late two-input select

module kb_scanner_pick #(
  parameter int WIDTH = 1
) (
  input  logic [WIDTH-1:0]  held,
  input  logic [WIDTH-1:0]  taken,
  input  logic              pick,
  output logic [WIDTH-1:0]  picked
);

`ifdef SYNTHESIS
  // Build every bit from one LUT, because the mapper moves a select that it
  // takes for early into the logic in front of it.
  for (genvar b = 0; b < WIDTH; b++) begin : g_bit
    LUT4 #(.INIT(16'hCACA)) pick_lut (.A(held[b]), .B(taken[b]), .C(pick), .D(1'b0), .Z(picked[b]));
  end
`else
  assign picked = pick ? taken : held;
`endif

endmodule
