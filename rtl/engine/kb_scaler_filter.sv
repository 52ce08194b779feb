// Lanczos six-tap filter pass
module kb_scaler_filter
  import kb_lanczos_pkg::*;
#(
  parameter int SIDE_BITS = 4
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 clear,
  input  logic                 in_valid,
  input  logic [7:0]           in_taps [TAPS],
  input  logic [4:0]           in_phase,
  input  logic [SIDE_BITS-1:0] in_side,
  output logic                 out_valid,
  output logic [7:0]           out_value,
  output logic [SIDE_BITS-1:0] out_side,
  output logic                 busy
);

  localparam int LATENCY = 5;

  logic [LATENCY-1:0] valid;
  logic [SIDE_BITS-1:0] side [LATENCY];

  logic [7:0] taps [TAPS];
  logic signed [9:0] coeff [TAPS];
  logic signed [18:0] product [TAPS];
  logic signed [19:0] pair [3];
  // verilator lint_off UNUSEDSIGNAL
  // The low byte of the sum is dropped by the shift.
  logic signed [20:0] total;
  // verilator lint_on UNUSEDSIGNAL
  logic [7:0] value;

  // track valid and sideband
  always_ff @(posedge clk) begin
    if (rst || clear) valid <= '0;
    else valid <= {valid[LATENCY-2:0], in_valid};
  end

  always_ff @(posedge clk) begin
    side[0] <= in_side;
    for (int s = 1; s < LATENCY; s++) side[s] <= side[s-1];
  end

  // look up the phase coefficients
  always_ff @(posedge clk) begin
    for (int t = 0; t < TAPS; t++) begin
      taps[t] <= in_taps[t];
      coeff[t] <= COEFF[in_phase][t];
    end
  end

  // multiply, one MULT18X18D per tap
  always_ff @(posedge clk) begin
    for (int t = 0; t < TAPS; t++) product[t] <= $signed({1'b0, taps[t]}) * coeff[t];
  end

  // add pairs, then the total with the rounding constant
  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++) pair[k] <= 20'(product[2*k]) + 20'(product[2*k+1]);
    total <= 21'(pair[0]) + 21'(pair[1]) + 21'(pair[2]) + 21'sd128;
  end

  // shift with floor and clamp to 8 bits
  always_ff @(posedge clk) begin
    if (total[20]) value <= 8'd0;
    else if (total[19:16] != 4'd0) value <= 8'd255;
    else value <= total[15:8];
  end

  assign out_valid = valid[LATENCY-1];
  assign out_value = value;
  assign out_side = side[LATENCY-1];
  assign busy = |valid;

endmodule
