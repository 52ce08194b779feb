// Eight-input select proof wrappers
`ifdef GOLD
module wrap_gold (
  input  logic [7:0][5:0] data_in,
  input  logic [2:0]      select,
  output logic [5:0]      picked
);
  logic [5:0] data [8];

  always_comb for (int i = 0; i < 8; i++) data[i] = data_in[i];

  select_gold #(.WIDTH(6)) select_under_test (.data, .select, .picked);
endmodule
`else
module wrap_gate (
  input  logic [7:0][5:0] data_in,
  input  logic [2:0]      select,
  output logic [5:0]      picked
);
  logic [5:0] data [8];

  always_comb for (int i = 0; i < 8; i++) data[i] = data_in[i];

  kb_scanner_select #(.WIDTH(6)) select_under_test (.data, .select, .picked);
endmodule
`endif
