// Forwarded output pixel clock
module kb_clock_forward (
  input  logic clk,
  output logic pin
);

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
    .D1(1'b1),
    .Q(pin)
  );
`else
  assign pin = ~clk;
`endif
`undef KB_PIN_CELLS

endmodule
