// ODDRX1F output register model
module ODDRX1F #(
  parameter GSR = "ENABLED"
) (
  input  SCLK,
  input  RST,
  input  D0,
  input  D1,
  output Q
);

  // Register both bits on the rising edge and retime D1 to the falling edge,
  // so Q gives D0 in the high half and D1 in the low half of the next cycle.
  logic first = 1'b0;
  logic second = 1'b0;
  logic second_late = 1'b0;

  always @(posedge SCLK or posedge RST) begin
    if (RST) begin
      first <= 1'b0;
      second <= 1'b0;
    end else begin
      first <= D0;
      second <= D1;
    end
  end

  always @(negedge SCLK or posedge RST) begin
    if (RST)
      second_late <= 1'b0;
    else
      second_late <= second;
  end

  assign Q = SCLK ? first : second_late;

endmodule
