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
  localparam logic [TAPS-1:0] CENTRE = 6'b001100;
  localparam logic [TAPS-1:0] OUTER = 6'b100001;

  // bits of the largest odd sample times the magnitudes of a tap group
  function automatic int group_bits(input logic [TAPS-1:0] group);
    int largest = 0;
    for (int p = 0; p < PHASES; p++) begin
      int sum = 0;
      for (int t = 0; t < TAPS; t++) if (group[t]) sum += int'(MAGNITUDE[p][t]);
      if (sum > largest) largest = sum;
    end
    return $clog2(511 * largest + 1);
  endfunction

  localparam int CENTRE_BITS = group_bits(CENTRE);
  localparam int OUTER_BITS = group_bits(OUTER);
  localparam int NEGATIVE_BITS = group_bits(NEGATIVE);
  localparam int POSITIVE_BITS = group_bits(CENTRE | OUTER);
  localparam int SUM_BITS = (POSITIVE_BITS > NEGATIVE_BITS ? POSITIVE_BITS : NEGATIVE_BITS) + 1;

  if (NEGATIVE != ~(CENTRE | OUTER)) begin : g_group_check
    $error("kb_scaler_filter: the tap groups do not match the coefficient signs");
  end

  // The clamp reads the sign and bits 17 upwards of the total.
  if (SUM_BITS < 19) begin : g_sum_check
    $error("kb_scaler_filter: the total needs at least 19 bits");
  end

  logic [LATENCY-1:0] valid;
  logic [SIDE_BITS-1:0] side [LATENCY];

  logic [8:0] odd [TAPS];
  logic [8:0] magnitude [TAPS];
  logic [17:0] product [TAPS];
  logic [CENTRE_BITS-1:0] centre;
  logic [OUTER_BITS-1:0] outer;
  logic [NEGATIVE_BITS-1:0] negative;
  // verilator lint_off UNUSEDSIGNAL
  // The low nine bits of the sum are dropped by the shift.
  logic [SUM_BITS-1:0] total;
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

  // Take each sample as 2s + 1. The coefficients of a phase sum to 256, so
  // the products then carry the rounding constant and no adder is needed for it.
  always_ff @(posedge clk) begin
    for (int t = 0; t < TAPS; t++) begin
      odd[t] <= {in_taps[t], 1'b1};
      magnitude[t] <= MAGNITUDE[in_phase][t];
    end
  end

  // multiply, one MULT18X18D per tap
  always_ff @(posedge clk) begin
    for (int t = 0; t < TAPS; t++) product[t] <= odd[t] * magnitude[t];
  end

  // add the centre, outer and negative pairs, then the total
  always_ff @(posedge clk) begin
    centre <= CENTRE_BITS'(product[2]) + CENTRE_BITS'(product[3]);
    outer <= OUTER_BITS'(product[0]) + OUTER_BITS'(product[5]);
    negative <= NEGATIVE_BITS'(product[1]) + NEGATIVE_BITS'(product[4]);
    total <= SUM_BITS'(centre) + SUM_BITS'(outer) - SUM_BITS'(negative);
  end

  // divide by 512 with floor and clamp to 8 bits
  always_ff @(posedge clk) begin
    if (total[SUM_BITS-1]) value <= 8'd0;
    else if (total[SUM_BITS-2:17] != '0) value <= 8'd255;
    else value <= total[16:9];
  end

  assign out_valid = valid[LATENCY-1];
  assign out_value = value;
  assign out_side = side[LATENCY-1];
  assign busy = |valid;

endmodule
