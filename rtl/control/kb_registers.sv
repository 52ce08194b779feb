// Register file
module kb_registers
  import kb_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic rst_async,

  // register bus
  input  logic write_valid,
  input  logic [15:0] write_address,
  input  logic [31:0] write_data,
  input  logic read_valid,
  input  logic [15:0] read_address,
  output logic [31:0] read_data,

  // status
  input  logic engine_idle,
  input  logic sensor_locked,
  input  logic sensor_active,
  input  logic capture_in_reset,
  input  logic engine_in_reset,
  input  logic output_in_reset,
  input  logic clock_loss,

  // frame snapshots
  input  logic engine_report_update,
  // The engine's frame number has no register of its own.
  /* verilator lint_off UNUSEDSIGNAL */
  input  frame_report_t engine_report,
  /* verilator lint_on UNUSEDSIGNAL */
  input  luma_report_t luma_report,
  input  logic capture_report_update,
  input  capture_report_t capture_report,
  input  logic header_report_update,
  input  header_report_t header_report,

  // CONTROL bits
  output logic engine_enable,
  output logic capture_reset,
  output logic engine_reset,
  output logic output_reset,

  // model state
  output logic model_valid,
  output logic engine_load_request,

  // configuration
  output logic [10:0] width,
  output logic [9:0] height,
  output logic [5:0] gap,
  output logic [9:0] black_level,
  output logic [11:0] gain,
  output logic [8:0] stage_count,
  output logic [11:0] fv_filter,

  // loader
  output logic model_write_valid,
  output model_write_t model_write,
  input  logic loader_ready,
  input  logic loader_empty,

  // pins
  output logic irq_n,
  output logic sensor_reset_n
);

  localparam logic [31:0] ID_VALUE = 32'h4B42_0001;

  logic load_request;
  logic sensor_reset;

  localparam logic [15:0] ID = 16'h0000;
  localparam logic [15:0] CONTROL = 16'h0001;
  localparam logic [15:0] STATUS = 16'h0002;
  localparam logic [15:0] EVENTS = 16'h0003;
  localparam logic [15:0] IRQ_ENABLE = 16'h0004;
  localparam logic [15:0] WIDTH = 16'h0008;
  localparam logic [15:0] HEIGHT = 16'h0009;
  localparam logic [15:0] GAP = 16'h000A;
  localparam logic [15:0] BLACK_LEVEL = 16'h000B;
  localparam logic [15:0] GAIN = 16'h000C;
  localparam logic [15:0] STAGE_COUNT = 16'h000D;
  localparam logic [15:0] FV_FILTER = 16'h000E;
  localparam logic [15:0] FRAME_NUMBER = 16'h0010;
  localparam logic [15:0] FRAME_FLAGS = 16'h0011;
  localparam logic [15:0] FRAME_RECORDS = 16'h0012;
  localparam logic [15:0] RAW_DETECTIONS = 16'h0013;
  localparam logic [15:0] EARLY_EVALUATIONS = 16'h0014;
  localparam logic [15:0] LATE_EVALUATIONS = 16'h0015;
  localparam logic [15:0] LUMA_SUM = 16'h0016;
  localparam logic [15:0] LUMA_SQUARES_LOW = 16'h0017;
  localparam logic [15:0] LUMA_SQUARES_HIGH = 16'h0018;
  localparam logic [15:0] LINE_PERIOD = 16'h0019;
  localparam logic [15:0] LINE_COUNT = 16'h001A;

  // event bits
  localparam int HEADER_SENT = 0;
  localparam int WITHHELD = 1;
  localparam int WRITE_REFUSED = 2;
  localparam int FEATURE_REFUSED = 3;
  localparam int MALFORMED_INPUT = 4;
  localparam int CLOCK_LOSS = 5;
  localparam int OVERRUN = 6;
  localparam int LATE = 7;

  function automatic logic [31:0] clamp(input logic [31:0] value, input logic [31:0] low,
                                        input logic [31:0] high);
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  // decode the model areas
  logic is_stage_param;
  logic is_response;
  logic is_stage_count;
  logic is_model;
  logic feature_fits;
  logic [4:0] feature_x;
  logic [4:0] feature_y;
  logic [31:0] stage_count_clamped;

  assign is_stage_param = write_address[15:8] == 8'h04;
  assign is_response = write_address[15];
  assign is_stage_count = write_address == STAGE_COUNT;
  assign is_model = is_stage_param || is_response || is_stage_count;
  assign feature_x = write_data[22:18];
  assign feature_y = write_data[27:23];
  assign feature_fits = {1'b0, feature_x} + (write_data[28] ? 6'd6 : 6'd3) <= 6'd24
                        && {1'b0, feature_y} + (write_data[29] ? 6'd6 : 6'd3) <= 6'd24;
  assign stage_count_clamped = clamp(write_data, 1, 256);

  logic model_open;
  logic model_write_now;
  logic write_refused;
  logic feature_refused;

  assign model_open = engine_idle && load_request && loader_ready;
  assign write_refused = write_valid && is_model && !model_open;
  assign feature_refused = write_valid && is_stage_param && model_open && !feature_fits;
  assign model_write_now = write_valid && is_model && model_open && !(is_stage_param && !feature_fits);

  // loader write
  always_ff @(posedge clk)
    if (rst) begin
      model_write_valid <= 1'b0;
      model_write <= '0;
    end else begin
      model_write_valid <= model_write_now;
      if (model_write_now) begin
        model_write.stage <= is_response ? write_address[14:7] : write_address[7:0];
        model_write.pair <= write_address[6:0];
        if (is_stage_count) begin
          model_write.kind <= MODEL_STAGE_COUNT;
          model_write.data <= stage_count_clamped;
        end else if (is_stage_param) begin
          model_write.kind <= MODEL_PARAM;
          model_write.data <= write_data;
        end else begin
          model_write.kind <= MODEL_RESPONSE_PAIR;
          model_write.data <= write_data;
        end
      end
    end

  // host registers
  logic [7:0] events;
  logic [7:0] irq_enable;
  logic [7:0] new_events;
  logic [7:0] cleared_events;

  always_comb begin
    new_events = '0;
    new_events[HEADER_SENT] = header_report_update;
    new_events[WITHHELD] = header_report_update && header_report.flags[FLAG_WITHHELD];
    new_events[LATE] = header_report_update && header_report.flags[FLAG_LATE];
    new_events[WRITE_REFUSED] = write_refused;
    new_events[FEATURE_REFUSED] = feature_refused;
    new_events[MALFORMED_INPUT] = capture_report_update && capture_report.malformed;
    new_events[CLOCK_LOSS] = clock_loss;
    new_events[OVERRUN] = engine_report_update && engine_report.flags[FLAG_OVERRUN];
  end

  assign cleared_events = write_valid && write_address == EVENTS ? write_data[7:0] : 8'd0;

  // the new event wins over a clear in the same cycle
  always_ff @(posedge clk)
    if (rst) events <= '0;
    else events <= (events & ~cleared_events) | new_events;

  always_ff @(posedge clk)
    if (rst) begin
      engine_enable <= 1'b0;
      load_request <= 1'b0;
      capture_reset <= 1'b0;
      engine_reset <= 1'b0;
      output_reset <= 1'b0;
      sensor_reset <= 1'b0;
      irq_enable <= '0;
      width <= 11'd1280;
      height <= 10'd720;
      gap <= 6'd20;
      black_level <= '0;
      gain <= 12'd256;
      stage_count <= 9'd8;
      fv_filter <= 12'd1650;
    end else if (write_valid) begin
      case (write_address)
        CONTROL: begin
          engine_enable <= write_data[0];
          load_request <= write_data[1];
          capture_reset <= write_data[4];
          engine_reset <= write_data[5];
          output_reset <= write_data[6];
          sensor_reset <= write_data[8];
        end
        IRQ_ENABLE: irq_enable <= write_data[7:0];
        WIDTH: width <= 11'(clamp(write_data, 48, 1280));
        HEIGHT: height <= 10'(clamp(write_data, 48, 720));
        GAP: gap <= 6'(clamp(write_data, 1, 63));
        BLACK_LEVEL: black_level <= 10'(clamp(write_data, 0, 1023));
        GAIN: gain <= 12'(clamp(write_data, 0, 4095));
        STAGE_COUNT: if (model_write_now) stage_count <= 9'(stage_count_clamped);
        FV_FILTER: fv_filter <= 12'(clamp(write_data, 16, 4095));
        default: ;
      endcase
    end

  // Track the load from the rise of LOAD_REQUEST to its commit. The engine
  // stays stopped until the loader has drained, so the last write lands first.
  logic committing;
  logic load_failed;
  logic new_load_request;
  logic load_active;

  assign new_load_request = write_valid && write_address == CONTROL ? write_data[1] : load_request;
  assign load_active = load_request || committing;

  // Drive the engine's synchronizer from a flop, never through a gate
  always_ff @(posedge clk)
    if (rst) engine_load_request <= 1'b0;
    else engine_load_request <= load_active;

  always_ff @(posedge clk)
    if (rst) begin
      model_valid <= 1'b0;
      committing <= 1'b0;
      load_failed <= 1'b0;
    end else begin
      if (!load_request && new_load_request) begin
        model_valid <= 1'b0;
        committing <= 1'b0;
        load_failed <= 1'b0;
      end else if (load_request && !new_load_request) begin
        committing <= 1'b1;
      end else if (committing && loader_empty && !model_write_valid) begin
        committing <= 1'b0;
        model_valid <= !load_failed;
      end

      if (load_request && (write_refused || feature_refused)) load_failed <= 1'b1;
      if (load_active && (engine_reset || engine_in_reset)) load_failed <= 1'b1;
    end

  // read mux
  logic [31:0] status;

  assign status = {24'd0, output_in_reset, engine_in_reset, capture_in_reset, sensor_active,
                   sensor_locked, 1'b0, model_valid, engine_idle};

  always_ff @(posedge clk)
    if (rst) begin
      read_data <= '0;
    end else if (read_valid) begin
      case (read_address)
        ID: read_data <= ID_VALUE;
        CONTROL: read_data <= {23'd0, sensor_reset, 1'b0, output_reset, engine_reset,
                               capture_reset, 2'd0, load_request, engine_enable};
        STATUS: read_data <= status;
        EVENTS: read_data <= {24'd0, events};
        IRQ_ENABLE: read_data <= {24'd0, irq_enable};
        WIDTH: read_data <= {21'd0, width};
        HEIGHT: read_data <= {22'd0, height};
        GAP: read_data <= {26'd0, gap};
        BLACK_LEVEL: read_data <= {22'd0, black_level};
        GAIN: read_data <= {20'd0, gain};
        STAGE_COUNT: read_data <= {23'd0, stage_count};
        FV_FILTER: read_data <= {20'd0, fv_filter};
        FRAME_NUMBER: read_data <= header_report.frame_number;
        FRAME_FLAGS: read_data <= {16'd0, header_report.flags};
        FRAME_RECORDS: read_data <= {16'd0, header_report.record_count};
        RAW_DETECTIONS: read_data <= {16'd0, engine_report.raw_detections};
        EARLY_EVALUATIONS: read_data <= engine_report.early_evaluations;
        LATE_EVALUATIONS: read_data <= engine_report.late_evaluations;
        LUMA_SUM: read_data <= luma_report.luma_sum;
        LUMA_SQUARES_LOW: read_data <= luma_report.luma_squares[31:0];
        LUMA_SQUARES_HIGH: read_data <= {28'd0, luma_report.luma_squares[35:32]};
        LINE_PERIOD: read_data <= {16'd0, capture_report.line_period};
        LINE_COUNT: read_data <= {16'd0, capture_report.line_count};
        default: read_data <= '0;
      endcase
    end

  // pins
  // Set both pins asynchronously, because the control clock stops while the
  // engine PLL is unlocked and the pins must be high for the whole reset.
  always_ff @(posedge clk or posedge rst_async)
    if (rst_async) begin
      irq_n <= 1'b1;
      sensor_reset_n <= 1'b1;
    end else if (rst) begin
      irq_n <= 1'b1;
      sensor_reset_n <= 1'b1;
    end else begin
      irq_n <= !(|(events & irq_enable));
      sensor_reset_n <= !sensor_reset;
    end

endmodule
