// State registers for the synthesis state-machine check

// load one of two row counts, with no reset
module fsm_unreset (
  input  logic clk,
  input  logic load,
  input  logic odd,
  output logic tall,
  output logic empty
);
  logic [2:0] rows;

  always_ff @(posedge clk)
    if (load) rows <= odd ? 3'd7 : 3'd6;

  assign tall = rows == 3'd7;
  assign empty = rows == 3'd0;
endmodule

// the same register with a synchronous reset
module fsm_reset (
  input  logic clk,
  input  logic rst,
  input  logic load,
  input  logic odd,
  output logic tall,
  output logic empty
);
  logic [2:0] rows;

  always_ff @(posedge clk)
    if (rst) rows <= 3'd6;
    else if (load) rows <= odd ? 3'd7 : 3'd6;

  assign tall = rows == 3'd7;
  assign empty = rows == 3'd0;
endmodule

// the same register with an initial value
module fsm_initial (
  input  logic clk,
  input  logic load,
  input  logic odd,
  output logic tall,
  output logic empty
);
  logic [2:0] rows = 3'd6;

  always_ff @(posedge clk)
    if (load) rows <= odd ? 3'd7 : 3'd6;

  assign tall = rows == 3'd7;
  assign empty = rows == 3'd0;
endmodule

// the initial value with a forced encoding, which Yosys ignores
module fsm_forced (
  input  logic clk,
  input  logic load,
  input  logic odd,
  output logic tall,
  output logic empty
);
  (* fsm_encoding = "auto" *) logic [2:0] rows = 3'd6;

  always_ff @(posedge clk)
    if (load) rows <= odd ? 3'd7 : 3'd6;

  assign tall = rows == 3'd7;
  assign empty = rows == 3'd0;
endmodule
