// Forwarded output pixel clock
module kb_clock_forward (
  input  logic clk,
  input  logic rst,
  output logic pin
);

  // Hold the forwarded clock low through the output reset
  logic enable;

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      enable <= 1'b0;
    else
      enable <= 1'b1;
  end

`ifdef SYNTHESIS
`ifndef KB_FABRIC_PIN_REGISTERS
`define KB_PIN_CELLS
`endif
`endif

  // Drive low in the first half period and high in the second, so the pin
  // rises on the falling edge of clk, in the middle of each data bit.
`ifdef KB_PIN_CELLS
  ODDRX1F forward_cell (
    .SCLK(clk),
    .RST(1'b0),
    .D0(1'b0),
    .D1(enable),
    .Q(pin)
  );
`else
  assign pin = enable && !clk;
`endif
`undef KB_PIN_CELLS

endmodule
