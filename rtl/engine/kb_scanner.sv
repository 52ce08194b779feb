// Early-stage scanner
module kb_scanner
  import kb_pkg::*;
#(
  parameter int FIRST_SCALE = 0,
  parameter int LAST_SCALE = 0
) (
  input  logic                clk,
  input  logic                rst,

  input  logic                frame_start,
  input  logic                frame_abort,
  input  frame_config_t       frame_config,
  output logic                frame_done,
  output logic [31:0]         early_evaluations,

  input  row_t                rows_written [SCALES],
  output row_t                keep_row [SCALES],

  output logic                request_valid,
  input  logic                request_ready,
  output tile_request_t       request,
  input  logic                response_valid,
  input  tile_data_t          response,

  input  logic                model_write_valid,
  input  model_write_t        model_write,

  output logic                survivor_valid,
  input  logic                survivor_ready,
  output survivor_t           survivor,

  output logic                detection_valid,
  input  logic                detection_ready,
  output window_t             detection
);

  localparam int EVALUATOR_LATENCY = 8;
  localparam int TABLE_LATENCY = 2;
  localparam int TAG_STAGES = EVALUATOR_LATENCY + TABLE_LATENCY + EARLY_STAGES;

  typedef struct packed {
    logic valid;
    scale_t scale;
    row_t y;
    column_t x;
    logic last;
  } column_tag_t;

  // A sum of up to eight 9-bit responses fits in 12 bits, so a threshold
  // saturated to 13 bits gives the same comparison as the full 18 bits.
  localparam int THRESHOLD_BITS = 13;

  // The feature row is kept as a block of three rows and an offset, because
  // the evaluators take their rows in blocks of three.
  typedef struct packed {
    logic h2;
    logic w2;
    logic [2:0] y_block;
    logic [1:0] y_offset;
    logic [4:0] x;
    logic signed [THRESHOLD_BITS-1:0] threshold;
  } early_param_t;

  logic active;
  logic [3:0] stage_limit;
  logic direct;
  early_param_t parameters [EARLY_STAGES];
  logic signed [THRESHOLD_BITS-1:0] write_threshold;
  logic [2:0] write_block;
  logic [1:0] write_offset;

  // capture the frame
  always_ff @(posedge clk) begin
    if (rst || frame_abort) active <= 1'b0;
    else if (frame_start) active <= frame_config.scan_enable;
  end

  always_ff @(posedge clk) begin
    if (frame_start) begin
      stage_limit <= frame_config.stage_count >= 9'd8 ? 4'd8 : 4'(frame_config.stage_count);
      direct <= frame_config.stage_count <= 9'd8;
    end
  end

  // take stage parameters for stages 0 to 7, the threshold saturated
  always_comb begin
    score_t threshold;
    threshold = model_write.data[17:0];
    if (threshold > score_t'(2 ** (THRESHOLD_BITS - 1) - 1)) begin
      write_threshold = THRESHOLD_BITS'(2 ** (THRESHOLD_BITS - 1) - 1);
    end else if (threshold < -score_t'(2 ** (THRESHOLD_BITS - 1))) begin
      write_threshold = THRESHOLD_BITS'(-(2 ** (THRESHOLD_BITS - 1)));
    end else begin
      write_threshold = THRESHOLD_BITS'(threshold);
    end
  end

  // Look the division of the feature row by three up, because a divider
  // would be a chain of subtractions in the path from the model write.
  always_comb begin
    write_block = '0;
    write_offset = '0;
    for (int row = 0; row < 32; row++) begin
      if (model_write.data[27:23] == 5'(row)) begin
        write_block = 3'(row / 3);
        write_offset = 2'(row % 3);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && model_write_valid && model_write.kind == MODEL_PARAM && model_write.stage < 8'(EARLY_STAGES)) begin
      parameters[model_write.stage[2:0]] <= {model_write.data[29], model_write.data[28], write_block, write_offset,
                                             model_write.data[22:18], write_threshold};
    end
  end

  logic table_write;

  assign table_write = !rst && model_write_valid && model_write.kind == MODEL_RESPONSE_PAIR &&
      model_write.stage < 8'(EARLY_STAGES);

  // column stream
  logic fetch_idle;
  logic room;
  logic column_valid;
  logic [23:0][7:0] column;
  column_tag_t column_tag;

  kb_scanner_fetch #(
    .FIRST_SCALE(FIRST_SCALE),
    .LAST_SCALE(LAST_SCALE)
  ) fetch (
    .clk,
    .rst,
    .frame_start,
    .frame_abort,
    .frame_config,
    .fetch_idle,
    .rows_written,
    .keep_row,
    .request_valid,
    .request_ready,
    .request,
    .response_valid,
    .response,
    .room,
    .column_valid,
    .column,
    .column_scale(column_tag.scale),
    .column_y(column_tag.y),
    .column_x(column_tag.x),
    .column_last(column_tag.last)
  );

  assign column_tag.valid = column_valid;

  // count the patterns written to the evaluators' rings
  logic [5:0] pattern_stage;
  logic [4:0] write_slot;

  always_ff @(posedge clk) begin
    if (rst) pattern_stage <= '0;
    else pattern_stage <= {pattern_stage[4:0], column_valid};
  end

  always_ff @(posedge clk) begin
    if (rst) write_slot <= '0;
    else if (pattern_stage[5]) write_slot <= write_slot + 5'd1;
  end

  // Evaluate stages 0 to 7. The parameters are taken by their bits (h2 24,
  // w2 23, y_block 22:20, y_offset 19:18, x 17:13, threshold 12:0), because
  // Icarus fails on a member of an element of an unpacked struct array.
  logic [EARLY_STAGES-1:0][7:0] codes;
  logic signed [8:0] responses [EARLY_STAGES];

  for (genvar t = 0; t < EARLY_STAGES; t++) begin : g_stage
    kb_stage_evaluator evaluator (
      .clk,
      .rst,
      .feature_x(parameters[t][17:13]),
      .feature_block(parameters[t][22:20]),
      .feature_offset(parameters[t][19:18]),
      .w2(parameters[t][23]),
      .h2(parameters[t][24]),
      .column_valid,
      .column,
      .column_rotation(column_tag.y[1:0]),
      .write_slot,
      .code(codes[t])
    );
  end

  for (genvar i = 0; i < EARLY_STAGES / 2; i++) begin : g_table
    kb_scanner_table responses_table (
      .clk,
      .write_enable(table_write && model_write.stage[2:1] == 2'(i)),
      .write_stage(model_write.stage[0]),
      .write_pair(model_write.pair),
      .write_data({model_write.data[24:16], model_write.data[8:0]}),
      .code_a(codes[2 * i]),
      .code_b(codes[2 * i + 1]),
      .enable_a(4'(2 * i) < stage_limit),
      .enable_b(4'(2 * i + 1) < stage_limit),
      .response_a(responses[2 * i]),
      .response_b(responses[2 * i + 1])
    );
  end

  // carry each column's tag beside its windows
  column_tag_t tags [TAG_STAGES + 1];

  always_ff @(posedge clk) begin
    if (rst || frame_abort || frame_start) begin
      for (int s = 1; s <= TAG_STAGES; s++) tags[s] <= '0;
    end else begin
      for (int s = 1; s <= TAG_STAGES; s++) tags[s] <= tags[s - 1];
    end
  end

  assign tags[0] = column_tag;

  // stagger the responses, stage t is added t cycles after stage 0
  logic signed [8:0] staggered [EARLY_STAGES][EARLY_STAGES];

  always_ff @(posedge clk) begin
    for (int t = 0; t < EARLY_STAGES; t++) begin
      staggered[t][0] <= responses[t];
      for (int d = 1; d < EARLY_STAGES; d++) staggered[t][d] <= staggered[t][d - 1];
    end
  end

  // accumulate and reject
  logic signed [11:0] score [EARLY_STAGES + 1];
  logic [3:0] count [EARLY_STAGES + 1];
  logic [EARLY_STAGES:0] alive;

  assign score[0] = '0;
  assign count[0] = '0;
  assign alive[0] = 1'b1;

  // The tables give 0 for stages at or above the stage count, and a rejected
  // window adds 0, so the score needs no select and keeps its value at the
  // rejection.
  for (genvar t = 0; t < EARLY_STAGES; t++) begin : g_chain
    localparam int BITS = 9 + $clog2(t + 1);

    logic signed [BITS-1:0] partial;
    logic signed [THRESHOLD_BITS-1:0] sum;
    logic signed [8:0] addend;

    if (t == 0) begin : g_first
      assign addend = responses[0];
    end else begin : g_later
      assign addend = alive[t] ? staggered[t][t - 1] : '0;
    end

    assign partial = BITS'(score[t]) + BITS'(addend);
    assign sum = THRESHOLD_BITS'(partial);

    always_ff @(posedge clk) begin
      score[t + 1] <= 12'(partial);
      if (alive[t] && 4'(t) < stage_limit) begin
        count[t + 1] <= 4'(t + 1);
        alive[t + 1] <= sum >= $signed(parameters[t][12:0]);
      end else begin
        count[t + 1] <= count[t];
        alive[t + 1] <= alive[t];
      end
    end
  end

  // queue survivors and row marks
  column_tag_t done_tag;
  logic done_window;

  assign done_tag = tags[TAG_STAGES];
  assign done_window = done_tag.valid && done_tag.x >= 11'(WINDOW - 1);

  logic entry_valid;
  logic entry_row_start;
  logic entry_survived;
  logic entry_last;
  logic [28:0] entry_payload;
  logic output_empty;

  always_ff @(posedge clk) begin
    if (rst || frame_abort || frame_start) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= done_tag.valid && (done_tag.x == '0 || (done_window && (alive[EARLY_STAGES] || done_tag.last)));
    end
  end

  always_ff @(posedge clk) begin
    entry_row_start <= done_tag.x == '0;
    entry_survived <= alive[EARLY_STAGES];
    entry_last <= done_tag.last;
    if (done_tag.x == '0) entry_payload <= 29'({done_tag.scale, done_tag.y});
    else entry_payload <= {done_tag.x - 11'(WINDOW - 1), score_t'(score[EARLY_STAGES])};
  end

  kb_scanner_output queue (
    .clk,
    .rst,
    .clear(frame_abort || frame_start),
    .direct,
    .entry_valid,
    .entry_row_start,
    .entry_survived,
    .entry_last,
    .entry_payload,
    .room,
    .empty(output_empty),
    .survivor_valid,
    .survivor_ready,
    .survivor,
    .detection_valid,
    .detection_ready,
    .detection
  );

  // count early evaluations
  always_ff @(posedge clk) begin
    if (rst || frame_start) early_evaluations <= '0;
    else if (active && done_window) early_evaluations <= early_evaluations + 32'(count[EARLY_STAGES]);
  end

  logic pipeline_busy;

  // take the valid of each tag from its top bit
  always_comb begin
    pipeline_busy = entry_valid;
    for (int s = 1; s <= TAG_STAGES; s++) pipeline_busy = pipeline_busy || tags[s][26];
  end

  assign frame_done = !active || (fetch_idle && !pipeline_busy && output_empty);

endmodule
