// Input register in the I/O cell
module kb_pin_input #(
  parameter int WIDTH = 1
) (
  input  logic clk,
  input  logic rst,
  input  logic [WIDTH-1:0] pin,
  output logic [WIDTH-1:0] value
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
    IFS1P3DX register_cell (
      .SCLK(clk),
      .SP(1'b1),
      .CD(rst),
      .D(pin[i]),
      .Q(value[i])
    );
  end
`else
  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      value <= '0;
    else
      value <= pin;
  end
`endif
`undef KB_PIN_CELLS

endmodule
