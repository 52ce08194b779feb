// Reset synchronizer
module kb_reset_sync #(
  parameter int STAGES = 3
) (
  input  logic clk,
  input  logic rst_request,
  output logic rst
);

  // Start in reset, because a request that is already high at configuration
  // gives no edge.
  /* verilator lint_off PROCASSINIT */
  logic [STAGES-1:0] chain = '1;
  /* verilator lint_on PROCASSINIT */

  // assert at once, release after STAGES clocks
  always_ff @(posedge clk or posedge rst_request)
    if (rst_request) chain <= '1;
    else chain <= {chain[STAGES-2:0], 1'b0};

  assign rst = chain[STAGES-1];

endmodule
