// Output register in the I/O cell
module kb_pin_output #(
  parameter int WIDTH = 1
) (
  input  logic clk,
  input  logic rst,
  input  logic [WIDTH-1:0] value,
  output logic [WIDTH-1:0] pin
);

// Out-of-context timing runs set KB_FABRIC_PIN_REGISTERS, because nextpnr
// packs these cells only next to a real pin.
`ifdef SYNTHESIS
`ifndef KB_FABRIC_PIN_REGISTERS
`define KB_PIN_CELLS
`endif
`endif

`ifdef KB_PIN_CELLS
  for (genvar i = 0; i < WIDTH; i++) begin : gen_bit
    OFS1P3DX register_cell (
      .SCLK(clk),
      .SP(1'b1),
      .CD(rst),
      .D(value[i]),
      .Q(pin[i])
    );
  end
`else
  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      pin <= '0;
    else
      pin <= value;
  end
`endif
`undef KB_PIN_CELLS

endmodule
