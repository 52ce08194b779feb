// Lane timing harness
module late_lane_timing
  import kb_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic frame_start,
  input  logic frame_abort,
  input  frame_config_t frame_config,
  output logic idle,
  output logic band_loaded,
  input  logic entry_valid,
  output logic entry_ready,
  input  window_t entry_window,
  input  logic entry_last,
  input  row_t entry_band_top,
  input  logic [3:0] entry_band_rows,
  output logic entry_error,
  output logic tile_request_valid,
  input  logic tile_request_ready,
  output tile_request_t tile_request,
  input  logic tile_response_valid,
  input  tile_data_t tile_response,
  output logic table_request_valid,
  output logic [4:0] table_request_ram,
  output logic [10:0] table_request_address,
  input  logic table_response_won,
  input  logic [8:0] table_response,
  input  logic [1:0] table_turn,
  input  logic model_write_valid,
  input  model_write_t model_write,
  output logic detection_valid,
  input  logic detection_ready,
  output window_t detection,
  output logic evaluation_committed
);

  // Register every input
  logic held_rst;
  logic held_frame_start;
  logic held_frame_abort;
  frame_config_t held_frame_config;
  logic held_entry_valid;
  window_t held_entry_window;
  logic held_entry_last;
  row_t held_entry_band_top;
  logic [3:0] held_entry_band_rows;
  logic held_tile_request_ready;
  logic held_tile_response_valid;
  tile_data_t held_tile_response;
  logic held_table_response_won;
  logic [8:0] held_table_response;
  logic [1:0] held_table_turn;
  logic held_model_write_valid;
  model_write_t held_model_write;
  logic held_detection_ready;

  always_ff @(posedge clk) begin
    held_rst <= rst;
    held_frame_start <= frame_start;
    held_frame_abort <= frame_abort;
    held_frame_config <= frame_config;
    held_entry_valid <= entry_valid;
    held_entry_window <= entry_window;
    held_entry_last <= entry_last;
    held_entry_band_top <= entry_band_top;
    held_entry_band_rows <= entry_band_rows;
    held_tile_request_ready <= tile_request_ready;
    held_tile_response_valid <= tile_response_valid;
    held_tile_response <= tile_response;
    held_table_response_won <= table_response_won;
    held_table_response <= table_response;
    held_table_turn <= table_turn;
    held_model_write_valid <= model_write_valid;
    held_model_write <= model_write;
    held_detection_ready <= detection_ready;
  end

  logic lane_idle;
  logic lane_band_loaded;
  logic lane_entry_ready;
  logic lane_entry_error;
  logic lane_tile_request_valid;
  tile_request_t lane_tile_request;
  logic lane_table_request_valid;
  logic [4:0] lane_table_request_ram;
  logic [10:0] lane_table_request_address;
  logic lane_detection_valid;
  window_t lane_detection;
  logic lane_evaluation_committed;

  kb_late_lane #(.LANE(1)) lane (
    .clk,
    .rst(held_rst),
    .frame_start(held_frame_start),
    .frame_abort(held_frame_abort),
    .frame_config(held_frame_config),
    .idle(lane_idle),
    .band_loaded(lane_band_loaded),
    .entry_valid(held_entry_valid),
    .entry_ready(lane_entry_ready),
    .entry_window(held_entry_window),
    .entry_last(held_entry_last),
    .entry_band_top(held_entry_band_top),
    .entry_band_rows(held_entry_band_rows),
    .entry_error(lane_entry_error),
    .tile_request_valid(lane_tile_request_valid),
    .tile_request_ready(held_tile_request_ready),
    .tile_request(lane_tile_request),
    .tile_response_valid(held_tile_response_valid),
    .tile_response(held_tile_response),
    .table_request_valid(lane_table_request_valid),
    .table_request_ram(lane_table_request_ram),
    .table_request_address(lane_table_request_address),
    .table_response_won(held_table_response_won),
    .table_response(held_table_response),
    .table_turn(held_table_turn),
    .model_write_valid(held_model_write_valid),
    .model_write(held_model_write),
    .detection_valid(lane_detection_valid),
    .detection_ready(held_detection_ready),
    .detection(lane_detection),
    .evaluation_committed(lane_evaluation_committed)
  );

  // Register every output
  always_ff @(posedge clk) begin
    idle <= lane_idle;
    band_loaded <= lane_band_loaded;
    entry_ready <= lane_entry_ready;
    entry_error <= lane_entry_error;
    tile_request_valid <= lane_tile_request_valid;
    tile_request <= lane_tile_request;
    table_request_valid <= lane_table_request_valid;
    table_request_ram <= lane_table_request_ram;
    table_request_address <= lane_table_request_address;
    detection_valid <= lane_detection_valid;
    detection <= lane_detection;
    evaluation_committed <= lane_evaluation_committed;
  end

endmodule
