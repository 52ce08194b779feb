// Select proof wrappers
`ifdef GOLD
module wrap_gold (
  input  logic [7:0][5:0] data_in,
  input  logic [2:0]      select,
  output logic [5:0]      picked,
  input  logic [2:0]      held,
  input  logic [2:0]      taken,
  input  logic            pick,
  output logic [2:0]      pick_out
);
  logic [5:0] data [8];

  always_comb for (int i = 0; i < 8; i++) data[i] = data_in[i];

  select_gold #(.WIDTH(6)) select_under_test (.data, .select, .picked);
  pick_gold #(.WIDTH(3)) pick_under_test (.held, .taken, .pick, .picked(pick_out));
endmodule
`else
module wrap_gate (
  input  logic [7:0][5:0] data_in,
  input  logic [2:0]      select,
  output logic [5:0]      picked,
  input  logic [2:0]      held,
  input  logic [2:0]      taken,
  input  logic            pick,
  output logic [2:0]      pick_out
);
  logic [5:0] data [8];

  always_comb for (int i = 0; i < 8; i++) data[i] = data_in[i];

  kb_scanner_select #(.WIDTH(6)) select_under_test (.data, .select, .picked);
  kb_scanner_pick #(.WIDTH(3)) pick_under_test (.held, .taken, .pick, .picked(pick_out));
endmodule
`endif
