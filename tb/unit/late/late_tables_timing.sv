// Late tables timing harness
module late_tables_timing
  import kb_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic [LATE_LANES-1:0] request_valid,
  input  logic [LATE_LANES-1:0][4:0] request_ram,
  input  logic [LATE_LANES-1:0][10:0] request_address,
  output logic [LATE_LANES-1:0] response_valid,
  output logic [LATE_LANES-1:0] response_won,
  output logic [LATE_LANES-1:0][8:0] response,
  output logic [LATE_LANES-1:0][1:0] lane_turn,
  input  logic model_write_valid,
  input  model_write_t model_write
);

  // Register every input
  logic held_rst;
  logic [LATE_LANES-1:0] held_request_valid;
  logic [LATE_LANES-1:0][4:0] held_request_ram;
  logic [LATE_LANES-1:0][10:0] held_request_address;
  logic held_model_write_valid;
  model_write_t held_model_write;

  always_ff @(posedge clk) begin
    held_rst <= rst;
    held_request_valid <= request_valid;
    held_request_ram <= request_ram;
    held_request_address <= request_address;
    held_model_write_valid <= model_write_valid;
    held_model_write <= model_write;
  end

  logic [LATE_LANES-1:0] tables_response_valid;
  logic [LATE_LANES-1:0] tables_response_won;
  logic [LATE_LANES-1:0][8:0] tables_response;
  logic [LATE_LANES-1:0][1:0] tables_lane_turn;

  kb_late_tables tables (
    .clk,
    .rst(held_rst),
    .request_valid(held_request_valid),
    .request_ram(held_request_ram),
    .request_address(held_request_address),
    .response_valid(tables_response_valid),
    .response_won(tables_response_won),
    .response(tables_response),
    .lane_turn(tables_lane_turn),
    .model_write_valid(held_model_write_valid),
    .model_write(held_model_write)
  );

  // Register every output
  always_ff @(posedge clk) begin
    response_valid <= tables_response_valid;
    response_won <= tables_response_won;
    response <= tables_response;
    lane_turn <= tables_lane_turn;
  end

endmodule
