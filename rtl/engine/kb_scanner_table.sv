// Response table of two early stages
module kb_scanner_table (
  input  logic              clk,

  input  logic              write_enable,
  input  logic              write_stage,
  input  logic [6:0]        write_pair,
  input  logic [17:0]       write_data,

  input  logic [7:0]        code_a,
  input  logic [7:0]        code_b,
  input  logic              enable_a,
  input  logic              enable_b,
  output logic signed [8:0] response_a,
  output logic signed [8:0] response_b
);

  // word {stage, pair} holds the responses of patterns 2 pair (bits 8:0) and 2 pair + 1
  logic [17:0] memory [256];
  logic [7:0] address_a;
  logic [17:0] word_a;
  logic [17:0] word_b;
  logic odd_a;
  logic odd_b;

  // share port A between the loader and the even stage
  assign address_a = write_enable ? {write_stage, write_pair} : {1'b0, code_a[7:1]};

  always_ff @(posedge clk) begin
    if (write_enable) memory[address_a] <= write_data;
    else word_a <= memory[address_a];
  end

  // hold port B during a write so that no read meets the write
  always_ff @(posedge clk) begin
    if (!write_enable) word_b <= memory[{1'b1, code_b[7:1]}];
  end

  // pick the half for the pattern's lowest bit, 0 for a stage that is not evaluated
  always_ff @(posedge clk) begin
    odd_a <= code_a[0];
    odd_b <= code_b[0];
    if (!enable_a) response_a <= '0;
    else response_a <= odd_a ? word_a[17:9] : word_a[8:0];
    if (!enable_b) response_b <= '0;
    else response_b <= odd_b ? word_b[17:9] : word_b[8:0];
  end

endmodule
