// Detection engine
module kb_engine
  import kb_pkg::*;
(
  input  logic          clk,
  input  logic          rst,

  // luma stream
  input  logic          pixel_valid,
  input  pixel_t        pixel,
  input  logic          mark_valid,
  input  frame_mark_t   mark,
  input  tagged_geometry_t mark_geometry,
  output logic          luma_ready,

  // configuration and model
  input  engine_setting_t config_in,
  input  logic          load_request,
  output logic          engine_idle,
  output frame_config_t frame_config,
  input  logic          model_write_valid,
  input  model_write_t  model_write,

  // frame report
  output logic          report_valid,
  output frame_report_t report,

  // record handoff, engine side
  input  logic          buffer_ready,
  output logic          record_write,
  output logic [9:0]    record_write_address,
  output logic [31:0]   record_write_word,
  output logic          commit_valid,
  input  logic          commit_ready,
  output frame_number_t commit_frame,
  output frame_flags_t  commit_flags,
  output logic [15:0]   commit_count,
  output logic [31:0]   commit_crc
);

  localparam int STRIPS = 4;
  localparam int SOURCES = 2 + LATE_LANES;
  localparam int UNITS = (SCALES - 1) + STRIPS + 2 + 1;

  logic frame_start, frame_abort;
  logic [UNITS-1:0] unit_done;
  logic [SCALES-1:0] strip_overrun;

  // scale streams
  logic scale_valid [SCALES];
  pixel_t scale_pixel [SCALES];

  assign scale_valid[0] = pixel_valid;
  assign scale_pixel[0] = pixel;

  // pyramid
  for (genvar k = 1; k < SCALES; k++) begin : scalers
    kb_scaler #(.SCALE(k)) scaler (
      .clk,
      .rst,
      .frame_start,
      .frame_abort,
      .frame_config,
      .in_valid (scale_valid[k-1]),
      .in_pixel (scale_pixel[k-1]),
      .out_valid (scale_valid[k]),
      .out_pixel (scale_pixel[k]),
      .frame_done (unit_done[k-1])
    );
  end

  // strip buffers
  row_t rows_written [SCALES];
  row_t scanner_keep [2][SCALES];
  row_t late_keep_packed [SCALES];
  row_t [SCALES-1:0] late_keep;

  logic strip_request_valid [STRIP_PORTS];
  tile_request_t strip_request [STRIP_PORTS];
  tile_data_t strip_response [STRIP_PORTS];
  logic [STRIP_PORTS-1:0] strip_request_valid_bits;

  for (genvar k = 0; k < SCALES; k++) begin : late_keep_rows
    assign late_keep_packed[k] = late_keep[k];
  end

  for (genvar p = 0; p < STRIP_PORTS; p++) begin : strip_valid_bits
    assign strip_request_valid[p] = strip_request_valid_bits[p];
  end

  // Strip 0, even and odd tile columns on two ports. It and strip 5 are if
  // blocks, because Icarus takes no bare generate block.
  if (1) begin : strip0
    logic valid [1];
    pixel_t data [1];
    row_t written [1];
    row_t keep [2][1];
    // The crossbar samples the strip at its fixed latency, and the strip never refuses a request
    /* verilator lint_off UNUSEDSIGNAL */
    logic ready [2];
    logic response_valid [2];
    /* verilator lint_on UNUSEDSIGNAL */
    logic request_valid [2];
    tile_request_t request [2];
    tile_data_t response [2];

    assign valid[0] = scale_valid[0];
    assign data[0] = scale_pixel[0];
    assign rows_written[0] = written[0];
    assign keep[0][0] = scanner_keep[0][0];
    assign keep[1][0] = late_keep_packed[0];
    assign request_valid[0] = strip_request_valid[0];
    assign request_valid[1] = strip_request_valid[1];
    assign request[0] = strip_request[0];
    assign request[1] = strip_request[1];
    assign strip_response[0] = response[0];
    assign strip_response[1] = response[1];

    kb_strip_buffer #(.SCALE(0), .READERS(2)) buffer (
      .clk,
      .rst,
      .frame_start,
      .frame_abort,
      .frame_config,
      .pixel_valid (valid),
      .pixel (data),
      .rows_written (written),
      .keep_row (keep),
      .overrun (strip_overrun[0]),
      .frame_done (unit_done[SCALES-1]),
      .request_valid,
      .request_ready (ready),
      .request,
      .response_valid,
      .response
    );
  end

  // strips of scales 1 and 2 and of scales 3 and 4, even and odd tile columns on two ports
  for (genvar k = 1; k <= 2; k++) begin : strips
    localparam int FIRST = 2 * k - 1;

    logic valid [2];
    pixel_t data [2];
    row_t written [2];
    row_t keep [2][2];
    /* verilator lint_off UNUSEDSIGNAL */
    logic ready [2];
    logic response_valid [2];
    /* verilator lint_on UNUSEDSIGNAL */
    logic request_valid [2];
    tile_request_t request [2];
    tile_data_t response [2];

    for (genvar g = 0; g < 2; g++) begin : pair
      assign valid[g] = scale_valid[FIRST+g];
      assign data[g] = scale_pixel[FIRST+g];
      assign rows_written[FIRST+g] = written[g];
      assign keep[0][g] = scanner_keep[1][FIRST+g];
      assign keep[1][g] = late_keep_packed[FIRST+g];
      assign request_valid[g] = strip_request_valid[2*k+g];
      assign request[g] = strip_request[2*k+g];
      assign strip_response[2*k+g] = response[g];
    end

    kb_strip_buffer #(.SCALE(FIRST), .MEMBERS(2), .READERS(2)) buffer (
      .clk,
      .rst,
      .frame_start,
      .frame_abort,
      .frame_config,
      .pixel_valid (valid),
      .pixel (data),
      .rows_written (written),
      .keep_row (keep),
      .overrun (strip_overrun[k]),
      .frame_done (unit_done[SCALES-1+k]),
      .request_valid,
      .request_ready (ready),
      .request,
      .response_valid,
      .response
    );
  end

  // strip 5, scales 5 to 8 on one port
  if (1) begin : strip5
    logic valid [4];
    pixel_t data [4];
    row_t written [4];
    row_t keep [2][4];
    /* verilator lint_off UNUSEDSIGNAL */
    logic ready [1];
    logic response_valid [1];
    /* verilator lint_on UNUSEDSIGNAL */
    logic request_valid [1];
    tile_request_t request [1];
    tile_data_t response [1];

    for (genvar g = 0; g < 4; g++) begin : group
      assign valid[g] = scale_valid[5+g];
      assign data[g] = scale_pixel[5+g];
      assign rows_written[5+g] = written[g];
      assign keep[0][g] = scanner_keep[1][5+g];
      assign keep[1][g] = late_keep_packed[5+g];
    end
    assign request_valid[0] = strip_request_valid[6];
    assign request[0] = strip_request[6];
    assign strip_response[6] = response[0];

    kb_strip_buffer #(.SCALE(5), .READERS(2)) buffer (
      .clk,
      .rst,
      .frame_start,
      .frame_abort,
      .frame_config,
      .pixel_valid (valid),
      .pixel (data),
      .rows_written (written),
      .keep_row (keep),
      .overrun (strip_overrun[3]),
      .frame_done (unit_done[SCALES-1+3]),
      .request_valid,
      .request_ready (ready),
      .request,
      .response_valid,
      .response
    );
  end

  assign strip_overrun[SCALES-1:STRIPS] = '0;

  // crossbar
  logic [1:0] scanner_request_valid, scanner_request_ready, scanner_response_valid;
  tile_request_t scanner_request [2];
  tile_data_t scanner_response [2];

  logic [LATE_LANES-1:0] lane_request_valid, lane_request_ready, lane_response_valid;
  tile_request_t lane_request [LATE_LANES];
  tile_data_t lane_response [LATE_LANES];

  kb_strip_crossbar crossbar (
    .clk,
    .rst,
    .scanner_a_request_valid (scanner_request_valid[0]),
    .scanner_a_request (scanner_request[0]),
    .scanner_a_request_ready (scanner_request_ready[0]),
    .scanner_a_response_valid (scanner_response_valid[0]),
    .scanner_a_response (scanner_response[0]),
    .scanner_b_request_valid (scanner_request_valid[1]),
    .scanner_b_request (scanner_request[1]),
    .scanner_b_request_ready (scanner_request_ready[1]),
    .scanner_b_response_valid (scanner_response_valid[1]),
    .scanner_b_response (scanner_response[1]),
    .lane_request_valid,
    .lane_request,
    .lane_request_ready,
    .lane_response_valid,
    .lane_response,
    .strip_request_valid (strip_request_valid_bits),
    .strip_request,
    .strip_response
  );

  // early-stage scanners
  logic [1:0] survivor_valid, survivor_ready;
  survivor_t [1:0] survivor;
  logic [SOURCES-1:0] detection_valid, detection_ready;
  window_t [SOURCES-1:0] detection;
  logic [1:0][31:0] early_count;

  for (genvar s = 0; s < 2; s++) begin : scanners
    kb_scanner #(
      .FIRST_SCALE (s == 0 ? 0 : 1),
      .LAST_SCALE (s == 0 ? 0 : SCALES - 1)
    ) scanner (
      .clk,
      .rst,
      .frame_start,
      .frame_abort,
      .frame_config,
      .frame_done (unit_done[SCALES-1+STRIPS+s]),
      .early_evaluations (early_count[s]),
      .rows_written,
      .keep_row (scanner_keep[s]),
      .request_valid (scanner_request_valid[s]),
      .request_ready (scanner_request_ready[s]),
      .request (scanner_request[s]),
      .response_valid (scanner_response_valid[s]),
      .response (scanner_response[s]),
      .model_write_valid,
      .model_write,
      .survivor_valid (survivor_valid[s]),
      .survivor_ready (survivor_ready[s]),
      .survivor (survivor[s]),
      .detection_valid (detection_valid[s]),
      .detection_ready (detection_ready[s]),
      .detection (detection[s])
    );
  end

  // segment scheduler
  logic [LATE_LANES-1:0] lane_valid, lane_ready, lane_idle, lane_band_loaded, lane_committed;
  window_t lane_window;
  logic lane_last;
  row_t lane_band_top;
  logic [3:0] lane_band_rows;
  logic [0:0][31:0] late_count;

  kb_segment_scheduler scheduler (
    .clk,
    .rst,
    .frame_start,
    .frame_abort,
    .frame_config,
    .frame_done (unit_done[UNITS-1]),
    .survivor_valid,
    .survivor_ready,
    .survivor,
    .rows_written,
    .lane_valid,
    .lane_ready,
    .lane_window,
    .lane_last,
    .lane_band_top,
    .lane_band_rows,
    .lane_idle,
    .lane_band_loaded,
    .lane_committed,
    .keep_row (late_keep),
    .late_evaluations (late_count[0])
  );

  // late-stage lanes and their tables
  logic [LATE_LANES-1:0] table_request_valid, table_response_won;

  // A lane takes its table response at the fixed latency
  /* verilator lint_off UNUSEDSIGNAL */
  logic [LATE_LANES-1:0] table_response_valid;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [LATE_LANES-1:0][4:0] table_request_ram;
  logic [LATE_LANES-1:0][10:0] table_request_address;
  logic [LATE_LANES-1:0][8:0] table_response;
  logic [LATE_LANES-1:0][1:0] table_turn;

  // A dropped window is flagged by its lane but not yet reported
  /* verilator lint_off UNUSEDSIGNAL */
  logic [LATE_LANES-1:0] lane_entry_error;
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar l = 0; l < LATE_LANES; l++) begin : lanes
    kb_late_lane #(.LANE(l)) lane (
      .clk,
      .rst,
      .frame_start,
      .frame_abort,
      .frame_config,
      .idle (lane_idle[l]),
      .band_loaded (lane_band_loaded[l]),
      .entry_valid (lane_valid[l]),
      .entry_ready (lane_ready[l]),
      .entry_window (lane_window),
      .entry_last (lane_last),
      .entry_band_top (lane_band_top),
      .entry_band_rows (lane_band_rows),
      .entry_error (lane_entry_error[l]),
      .tile_request_valid (lane_request_valid[l]),
      .tile_request_ready (lane_request_ready[l]),
      .tile_request (lane_request[l]),
      .tile_response_valid (lane_response_valid[l]),
      .tile_response (lane_response[l]),
      .table_request_valid (table_request_valid[l]),
      .table_request_ram (table_request_ram[l]),
      .table_request_address (table_request_address[l]),
      .table_response_won (table_response_won[l]),
      .table_response (table_response[l]),
      .table_turn (table_turn[l]),
      .model_write_valid,
      .model_write,
      .detection_valid (detection_valid[2+l]),
      .detection_ready (detection_ready[2+l]),
      .detection (detection[2+l]),
      .evaluation_committed (lane_committed[l])
    );
  end

  kb_late_tables tables (
    .clk,
    .rst,
    .request_valid (table_request_valid),
    .request_ram (table_request_ram),
    .request_address (table_request_address),
    .response_valid (table_response_valid),
    .response_won (table_response_won),
    .response (table_response),
    .lane_turn (table_turn),
    .model_write_valid,
    .model_write
  );

  // grouping
  logic group_finish, group_idle, group_done, group_limit, detection_limit;
  logic [15:0] record_count, raw_detections;
  logic [31:0] record_crc;

  kb_grouping #(.SOURCES(SOURCES)) grouping (
    .clk,
    .rst,
    .frame_start,
    .frame_abort,
    .frame_width (frame_config.width[0]),
    .detection_valid,
    .detection,
    .detection_ready,
    .group_finish,
    .group_idle,
    .group_done,
    .group_limit,
    .detection_limit,
    .record_count,
    .record_crc,
    .raw_detections,
    .buffer_ready,
    .record_write,
    .record_write_address,
    .record_write_word
  );

  // frame control
  kb_engine_frame #(
    .UNITS (UNITS),
    .EARLY_UNITS (2),
    .LATE_UNITS (1)
  ) frame (
    .clk,
    .rst,
    .mark_valid,
    .mark,
    .mark_geometry,
    .luma_ready,
    .config_in,
    .load_request,
    .engine_idle,
    .frame_start,
    .frame_abort,
    .frame_config,
    .unit_done,
    .strip_overrun,
    .early_count,
    .late_count,
    .group_finish,
    .group_idle,
    .group_done,
    .group_limit,
    .detection_limit,
    .record_count,
    .record_crc,
    .raw_detections,
    .commit_valid,
    .commit_ready,
    .commit_frame,
    .commit_flags,
    .commit_count,
    .commit_crc,
    .report_valid,
    .report
  );

endmodule
