// Eight-input select

module kb_scanner_select #(
  parameter int WIDTH = 256
) (
  input  logic [WIDTH-1:0]  data [8],
  input  logic [2:0]        select,
  output logic [WIDTH-1:0]  picked
);

`ifdef SYNTHESIS
  // Build every bit from four LUTs, two PFUMX and one L6MUX21, because the
  // mapper spends six LUTs a bit on the same mux.
  for (genvar b = 0; b < WIDTH; b++) begin : g_bit
    logic [3:0] pair;
    logic [1:0] half;

    for (genvar p = 0; p < 4; p++) begin : g_pair
      LUT4 #(.INIT(16'hCACA)) pair_lut (
        .A(data[2 * p][b]), .B(data[2 * p + 1][b]), .C(select[0]), .D(1'b0), .Z(pair[p])
      );
    end

    PFUMX low_mux (.ALUT(pair[1]), .BLUT(pair[0]), .C0(select[1]), .Z(half[0]));
    PFUMX high_mux (.ALUT(pair[3]), .BLUT(pair[2]), .C0(select[1]), .Z(half[1]));
    L6MUX21 top_mux (.D0(half[0]), .D1(half[1]), .SD(select[2]), .Z(picked[b]));
  end
`else
  assign picked = data[select];
`endif

endmodule

// Declare the three ECP5 cells as black boxes, because read_slang elaborates
// before synth_ecp5 loads the cell library. No other file may declare them.
`ifdef SYNTHESIS
(* blackbox *)
module LUT4 #(
  parameter logic [15:0] INIT = 16'h0000
) (
  input  logic A,
  input  logic B,
  input  logic C,
  input  logic D,
  output logic Z
);
endmodule

(* blackbox *)
module PFUMX (
  input  logic ALUT,
  input  logic BLUT,
  input  logic C0,
  output logic Z
);
endmodule

(* blackbox *)
module L6MUX21 (
  input  logic D0,
  input  logic D1,
  input  logic SD,
  output logic Z
);
endmodule
`endif
