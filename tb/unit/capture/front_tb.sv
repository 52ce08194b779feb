// Front end testbench
`timescale 1ps / 1ps

module front_tb;
  import kb_pkg::*;

  // Run settings
  string scenario = "normal";
  int seed = 1;
  int width = 64;
  int height = 48;
  int period = 100;
  int fv_filter = 100;
  int gap = 4;
  int black_level = 16;
  int gain = 300;
  int output_phase = 3000;
  int ready_chance = 100;

  // Clocks
  localparam int CAPTURE_PERIOD = 13468;
  localparam int ENGINE_PERIOD = 13334;

  logic clk_capture = 0;
  logic clk_output = 0;
  logic clk_engine = 0;

  initial forever #(CAPTURE_PERIOD / 2) clk_capture = !clk_capture;
  initial forever #(ENGINE_PERIOD / 2) clk_engine = !clk_engine;
  initial begin
    #(output_phase);
    forever #(CAPTURE_PERIOD / 2) clk_output = !clk_output;
  end

  // Resets
  logic rst_capture = 1;
  logic rst_engine = 1;
  logic rst_output = 1;
  logic rst_capture_engine_write = 1;
  logic rst_capture_engine_read = 1;
  logic rst_capture_output_write = 1;
  logic rst_capture_output_read = 1;
  logic handoff_reset = 1;

  // Device
  logic [9:0] sensor_data = '0;
  logic sensor_lv = 0;
  logic sensor_fv = 0;
  capture_config_t capture_config;
  capture_report_t capture_report;
  logic capture_report_toggle;
  logic luma_ready = 1;
  logic pixel_valid;
  pixel_t pixel;
  logic mark_valid;
  frame_mark_t mark;
  tagged_geometry_t mark_geometry;
  luma_report_t luma_report;
  logic luma_report_toggle;
  logic handoff_valid = 0;
  frame_number_t handoff_frame = '0;
  frame_flags_t handoff_flags = '0;
  logic [15:0] handoff_count = '0;
  logic [31:0] handoff_crc = '0;
  logic [11:0] record_address;
  logic [7:0] record_byte;
  logic answer_valid;
  logic answer_accept;
  logic video_pclk;
  logic [9:0] video_data;
  logic video_lv;
  logic video_fv;
  header_report_t header_report;
  logic header_report_toggle;

  // Scale sizes of a size, each side shrunk by the square root of two
  function automatic int shrink(int side);
    int n = 0;
    while (2 * (n + 1) * (n + 1) <= side * side) n++;
    return n;
  endfunction

  function automatic geometry_t sizes_of(int w, int h);
    geometry_t sizes;
    for (int k = 0; k < SCALES; k++) begin
      sizes.width[k] = 11'(w);
      sizes.height[k] = 10'(h);
      w = shrink(w);
      h = shrink(h);
    end
    return sizes;
  endfunction

  // The configuration crossing reads zero until its first snapshot after a capture reset
  bit config_ready = 1;
  geometry_t written_sizes = '0;

  assign capture_config.width = config_ready ? written_sizes.width : '0;
  assign capture_config.height = config_ready ? written_sizes.height : '0;
  assign capture_config.fv_filter = config_ready ? 12'(fv_filter) : '0;

  kb_front dut (
    .clk_capture(clk_capture),
    .rst_capture(rst_capture),
    .sensor_data(sensor_data),
    .sensor_lv(sensor_lv),
    .sensor_fv(sensor_fv),
    .capture_config(capture_config),
    .capture_report(capture_report),
    .capture_report_toggle(capture_report_toggle),
    .rst_capture_engine_write(rst_capture_engine_write),
    .rst_capture_engine_read(rst_capture_engine_read),
    .clk_engine(clk_engine),
    .rst_engine(rst_engine),
    .black_level(10'(black_level)),
    .gain(12'(gain)),
    .luma_ready(luma_ready),
    .pixel_valid(pixel_valid),
    .pixel(pixel),
    .mark_valid(mark_valid),
    .mark(mark),
    .mark_geometry(mark_geometry),
    .luma_report(luma_report),
    .luma_report_toggle(luma_report_toggle),
    .rst_capture_output_write(rst_capture_output_write),
    .rst_capture_output_read(rst_capture_output_read),
    .clk_output(clk_output),
    .rst_output(rst_output),
    .config_gap(6'(gap)),
    .handoff_reset(handoff_reset),
    .handoff_valid(handoff_valid),
    .handoff_frame(handoff_frame),
    .handoff_flags(handoff_flags),
    .handoff_count(handoff_count),
    .handoff_crc(handoff_crc),
    .record_address(record_address),
    .record_byte(record_byte),
    .answer_valid(answer_valid),
    .answer_accept(answer_accept),
    .video_pclk(video_pclk),
    .video_data(video_data),
    .video_lv(video_lv),
    .video_fv(video_fv),
    .header_report(header_report),
    .header_report_toggle(header_report_toggle)
  );

  // Results
  int passed = 0;
  int failed = 0;

  task automatic check(bit condition, string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 30)
        $display("FAIL %0t: %s", $time, message);
    end
  endtask

  // Sensor samples, one per capture clock
  typedef struct packed {
    logic fv;
    logic lv;
    logic [9:0] data;
  } sample_t;

  sample_t samples [$];

  // Frame plan
  typedef enum {
    PLAN_NORMAL,
    PLAN_SHORT_LINE,
    PLAN_LONG_LINE,
    PLAN_EXTRA_LINES,
    PLAN_FEW_LINES,
    PLAN_GLITCH_HIGH,
    PLAN_GLITCH_LOW,
    PLAN_SHORT_PERIOD,
    PLAN_EARLY,
    PLAN_FILTER_TAIL,
    PLAN_FILTER_PULSE
  } plan_t;

  typedef enum {
    HANDOFF_EARLY,
    HANDOFF_NEVER,
    HANDOFF_AT,
    HANDOFF_WRONG
  } handoff_mode_t;

  typedef struct {
    plan_t plan;
    handoff_mode_t handoff;
    int delta;
    int records;
    int flags;
    int filter;
  } frame_plan_t;

  frame_plan_t plans [$];
  int first_sample [$];

  // FV_FILTER and size writes, keyed by the sample that is driven with the new value
  int filter_writes [int];
  geometry_t size_writes [int];

  // Append one frame: FV low, FV high, lines, FV high tail
  task automatic add_frame(plan_t plan, int pre_low, int filter = 0);
    int lines = height;
    int bad_line = -1;
    sample_t s;
    if (plan == PLAN_EXTRA_LINES) lines = height + 2;
    if (plan == PLAN_FEW_LINES) lines = height - 3;
    if (plan == PLAN_SHORT_LINE || plan == PLAN_LONG_LINE || plan == PLAN_SHORT_PERIOD)
      bad_line = 5 + $urandom_range(height - 10);

    for (int i = 0; i < pre_low; i++) begin
      s = '{fv: 0, lv: 0, data: 10'($urandom)};
      // A one-line FV pulse with no LV in the blanking is ignored
      if (plan == PLAN_GLITCH_HIGH && i >= pre_low / 2 && i < pre_low / 2 + 7)
        s.fv = 1;
      samples.push_back(s);
    end
    for (int i = 0; i < 10; i++)
      samples.push_back('{fv: 1, lv: 0, data: 10'($urandom)});
    first_sample.push_back(samples.size());
    for (int line = 0; line < lines; line++) begin
      int length = width;
      int line_period = period;
      if (line == bad_line && plan == PLAN_SHORT_PERIOD)
        line_period = period - 6;
      else if (line == bad_line)
        length = plan == PLAN_SHORT_LINE ? width - 1 : width + 1;
      for (int i = 0; i < line_period; i++) begin
        s = '{fv: 1, lv: i < length, data: 10'($urandom)};
        // A short FV low pulse inside the frame is ignored
        if (plan == PLAN_GLITCH_LOW && line == 7 && i >= length && i < length + fv_filter / 4)
          s.fv = 0;
        // Write FV_FILTER in the middle of line 10, with FV high
        if (filter != 0 && line == 9 && i == width / 2)
          filter_writes[samples.size()] = filter;
        samples.push_back(s);
      end
      // Drop FV for 200 samples after line 31, then raise it ahead of line 32
      if (plan == PLAN_FILTER_PULSE && line == 30) begin
        repeat (200) samples.push_back('{fv: 0, lv: 0, data: 10'($urandom)});
        repeat (10) samples.push_back('{fv: 1, lv: 0, data: 10'($urandom)});
      end
    end
    // Hold FV high for 16 line periods after the last line
    if (plan == PLAN_FILTER_TAIL)
      repeat (16 * period) samples.push_back('{fv: 1, lv: 0, data: 10'($urandom)});
  endtask

  // Reference: sensor acceptance, cropping and geometry checks
  typedef struct {
    int kind;
    int number;
    int malformed;
    int luma;
    int marks;
  } item_t;

  localparam int ITEM_PIXEL = 0;
  localparam int ITEM_START = 1;
  localparam int ITEM_END = 2;
  localparam int ITEM_ABORT = 3;
  localparam int ITEM_CUT = 4;

  // Sample at which the scenario resets a domain
  string reset_domain = "";
  int reset_sample = -1;

  item_t expected_items [$];
  item_t seen_items [$];

  typedef struct {
    int number;
    int start_sample;
    int lines;
    int malformed;
    int line_period;
    int video_first;
    int video_count;
    int cut;
    int first_line_start;
    int last_line_start;
    int end_sample;
  } frame_result_t;

  frame_result_t expected_frames [$];
  logic [9:0] expected_video [$][$];
  tagged_geometry_t expected_geometry [$];

  function automatic int luma_of(int raw);
    int level = raw > black_level ? raw - black_level : 0;
    int value = (level * gain + 512) >>> 10;
    return value > 255 ? 255 : value;
  endfunction

  task automatic reference();
    int low_run = 0;
    bit qualified = 0;
    bit in_frame = 0;
    bit lv_last = 0;
    int line = 0;
    int index = 0;
    bit bad = 0;
    bit closed = 0;
    int counter = 0;
    int last_rise = 0;
    int line_period = 0;
    int filter = fv_filter;
    int frame_filter = fv_filter;
    geometry_t sizes = written_sizes;
    frame_result_t frame;
    logic [9:0] video_line [$];
    for (int t = 0; t < samples.size(); t++) begin
      sample_t s = samples[t];
      bit rise;
      bit fall;
      // A capture reset cuts the frame and restarts the numbering
      if (t == reset_sample && reset_domain == "capture") begin
        if (in_frame) begin
          if (!closed)
            expected_items.push_back('{kind: ITEM_CUT, number: frame.number, malformed: 1, luma: 0, marks: 0});
          frame.cut = 1;
          frame.video_count = expected_video.size() - frame.video_first;
          expected_frames.push_back(frame);
        end
        in_frame = 0;
        qualified = 0;
        low_run = 0;
        counter = 0;
        lv_last = 0;
      end
      // An engine reset ends the frame in the luma stream without a mark
      if (t == reset_sample && reset_domain == "engine" && in_frame && !closed) begin
        expected_items.push_back('{kind: ITEM_CUT, number: frame.number, malformed: 0, luma: 0, marks: 0});
        closed = 1;
      end
      // A frame keeps the FV_FILTER of its start, and between frames the latest value counts
      if (filter_writes.exists(t))
        filter = filter_writes[t];
      if (size_writes.exists(t))
        sizes = size_writes[t];
      rise = s.lv && !lv_last;
      fall = !s.lv && lv_last;
      low_run = s.fv ? 0 : (low_run < 4095 ? low_run + 1 : 4095);
      if (!in_frame && qualified && s.fv && rise) begin
        in_frame = 1;
        qualified = 0;
        frame_filter = filter;
        frame = '{number: counter, start_sample: t, lines: 0, malformed: 0, line_period: 0,
                  video_first: expected_video.size(), video_count: 0, cut: 0,
                  first_line_start: t, last_line_start: t, end_sample: -1};
        counter++;
        line = 0;
        bad = 0;
        closed = 0;
        line_period = 0;
        expected_items.push_back('{kind: ITEM_START, number: frame.number, malformed: 0, luma: 0, marks: 0});
        expected_geometry.push_back('{tag: frame.number[GEOMETRY_TAG_BITS-1:0], geometry: sizes});
      end else if (!in_frame && low_run >= filter) begin
        qualified = 1;
      end
      if (in_frame && low_run >= frame_filter) begin
        // Frame end
        bit open_short = lv_last && line <= height && index < width;
        frame.lines = line;
        frame.malformed = bad || line < height || open_short;
        frame.line_period = line_period;
        frame.end_sample = t;
        frame.video_count = expected_video.size() - frame.video_first;
        if (!closed)
          expected_items.push_back('{kind: ITEM_END, number: frame.number,
                                     malformed: frame.malformed, luma: 0, marks: 0});
        expected_frames.push_back(frame);
        in_frame = 0;
        qualified = 1;
      end else if (in_frame) begin
        if (rise) begin
          if (line > 0) line_period = t - last_rise;
          last_rise = t;
          line++;
          index = 0;
          if (line <= height)
            frame.last_line_start = t;
          if (line == height + 1 && !bad) begin
            bad = 1;
            if (!closed)
              expected_items.push_back('{kind: ITEM_ABORT, number: frame.number, malformed: 1, luma: 0, marks: 0});
            closed = 1;
          end
          if (line <= height)
            video_line = {};
        end
        if (fall && line <= height && index < width && !bad) begin
          bad = 1;
          if (!closed)
            expected_items.push_back('{kind: ITEM_ABORT, number: frame.number, malformed: 1, luma: 0, marks: 0});
          closed = 1;
        end
        if (fall && line <= height)
          expected_video.push_back(video_line);
        if (s.lv) begin
          if (line <= height && index == width && !bad) begin
            bad = 1;
            if (!closed)
              expected_items.push_back('{kind: ITEM_ABORT, number: frame.number, malformed: 1, luma: 0, marks: 0});
            closed = 1;
          end
          if (line <= height && index < width && !closed)
            expected_items.push_back('{kind: ITEM_PIXEL, number: frame.number, malformed: 0,
                                       luma: luma_of(int'(s.data)),
                                       marks: {index == 0, index == width - 1, line == 1, line == height}});
          if (line <= height)
            video_line.push_back(s.data);
          index++;
        end
      end
      lv_last = s.lv;
    end
  endtask

  // Drive the sensor pins
  int sample_index = 0;
  bit sensor_done = 0;

  realtime sample_time [$];

  // A write lands inside a line with FV high, so the two input stages of the
  // receiver, which the configuration does not pass, change nothing.
  always @(negedge clk_capture) begin
    if (sample_index < samples.size()) begin
      if (filter_writes.exists(sample_index)) begin
        fv_filter = filter_writes[sample_index];
        $display("front_tb: FV_FILTER written to %0d at sample %0d", fv_filter, sample_index);
      end
      if (size_writes.exists(sample_index)) begin
        written_sizes = size_writes[sample_index];
        $display("front_tb: size written to %0dx%0d at sample %0d", written_sizes.width[0],
                 written_sizes.height[0], sample_index);
      end
      sample_time.push_back($realtime + CAPTURE_PERIOD / 2);
      sensor_fv <= samples[sample_index].fv;
      sensor_lv <= samples[sample_index].lv;
      sensor_data <= samples[sample_index].data;
      sample_index++;
    end else begin
      sensor_fv <= 0;
      sensor_lv <= 0;
      sensor_done = 1;
    end
  end

  // Collect the luma stream
  always @(posedge clk_engine) begin
    if (pixel_valid)
      seen_items.push_back('{kind: ITEM_PIXEL, number: -1, malformed: 0, luma: int'(pixel.luma),
                             marks: {pixel.first_column, pixel.last_column, pixel.first_row, pixel.last_row}});
    if (mark_valid && luma_ready)
      seen_items.push_back('{kind: mark.kind == MARK_START ? ITEM_START
                                   : mark.kind == MARK_END ? ITEM_END : ITEM_ABORT,
                             number: int'(mark.frame_number), malformed: int'(mark.malformed),
                             luma: 0, marks: 0});
    check(!(pixel_valid && mark_valid), "pixel and mark in one cycle");
    luma_ready <= $urandom_range(99) < ready_chance;
  end

  // Frame sizes on the engine side. Each accepted frame start brings one new
  // value, and its START mark is shown only once the value is there.
  tagged_geometry_t geometry_last = '0;
  tagged_geometry_t geometry_seen [$];
  int starts_shown = 0;
  bit start_in_view = 0;
  longint engine_cycle = 0;
  longint geometry_cycle = 0;
  longint geometry_lead = -1;

  always @(posedge clk_engine) begin
    engine_cycle++;
    if (!rst_capture_engine_read && mark_geometry != geometry_last) begin
      geometry_seen.push_back(mark_geometry);
      geometry_cycle = engine_cycle;
    end
    geometry_last = mark_geometry;
    if (mark_valid && mark.kind == MARK_START && !start_in_view) begin
      if (geometry_lead < 0 || engine_cycle - geometry_cycle < geometry_lead)
        geometry_lead = engine_cycle - geometry_cycle;
      if (starts_shown < expected_geometry.size())
        check(mark_geometry == expected_geometry[starts_shown],
              $sformatf("START of frame %0d shown with sizes tag %0d, %0dx%0d, expected tag %0d, %0dx%0d",
                        mark.frame_number, mark_geometry.tag, mark_geometry.geometry.width[0],
                        mark_geometry.geometry.height[0], expected_geometry[starts_shown].tag,
                        expected_geometry[starts_shown].geometry.width[0],
                        expected_geometry[starts_shown].geometry.height[0]));
      starts_shown++;
    end
    start_in_view = mark_valid && mark.kind == MARK_START && !luma_ready;
  end

  // Output cycle count
  longint output_cycle = 0;

  always @(posedge clk_output)
    output_cycle++;

  // Handoff model with a record RAM of one cycle read latency
  logic [7:0] record_ram [4096];
  longint handoff_raised = -1;
  int answers_accept [$];
  int answers_frame [$];

  always @(posedge clk_output)
    record_byte <= record_ram[record_address];

  always @(posedge clk_output) begin
    if (answer_valid) begin
      check(handoff_valid, "answer with no handoff pending");
      answers_accept.push_back(int'(answer_accept));
      answers_frame.push_back(int'(handoff_frame));
      handoff_valid <= 0;
    end
  end

  function automatic logic [31:0] crc_update(logic [31:0] state, logic [7:0] data);
    logic [31:0] c = state ^ {24'd0, data};
    for (int i = 0; i < 8; i++)
      c = (c >> 1) ^ (c[0] ? 32'hEDB88320 : 32'd0);
    return c;
  endfunction

  task automatic present_handoff(int number, int flags, int records);
    logic [31:0] crc = 32'hFFFFFFFF;
    for (int i = 0; i < records * 16; i++) begin
      record_ram[i] = 8'($urandom);
      crc = crc_update(crc, record_ram[i]);
    end
    @(posedge clk_output);
    #1;
    handoff_frame <= frame_number_t'(number);
    handoff_flags <= frame_flags_t'(flags);
    handoff_count <= 16'(records);
    handoff_crc <= crc;
    handoff_valid <= 1;
    handoff_raised = output_cycle;
  endtask

  // Decode the output port on the rising edge of the forwarded clock
  typedef struct {
    longint fv_rise;
    realtime fv_time;
    longint line_start [$];
    logic [9:0] lines [$][$];
  } output_frame_t;

  output_frame_t output_frames [$];
  output_frame_t current;
  bit fv_last = 0;
  bit lv_pin_last = 0;
  longint pin_cycle = 0;
  logic [9:0] line_data [$];

  realtime fv_rise_time;
  event frame_out;

  always @(posedge video_pclk) begin
    pin_cycle = output_cycle;
    if (video_fv && !fv_last) begin
      fv_rise_time = $realtime - CAPTURE_PERIOD / 2;
      current.fv_rise = pin_cycle;
      current.fv_time = fv_rise_time;
      current.line_start = {};
      current.lines = {};
    end
    if (video_fv && video_lv && !lv_pin_last) begin
      current.line_start.push_back(pin_cycle);
      line_data = {};
    end
    if (video_fv && video_lv)
      line_data.push_back(video_data);
    if (lv_pin_last && !video_lv && fv_last)
      current.lines.push_back(line_data);
    if (!video_fv && fv_last) begin
      output_frames.push_back(current);
      -> frame_out;
    end
    check(!(video_lv && !video_fv), "LV high while FV low");
    fv_last = video_fv;
    lv_pin_last = video_lv;
  end

  // Reports
  capture_report_t capture_reports [$];
  int capture_report_samples [$];
  header_report_t header_reports [$];
  luma_report_t luma_reports [$];
  logic capture_toggle_last = 0;
  logic header_toggle_last = 0;
  logic luma_toggle_last = 0;

  // A domain reset returns its toggle to 0 together with the receiving end
  always @(posedge clk_capture) begin
    if (!rst_capture && capture_report_toggle != capture_toggle_last) begin
      capture_reports.push_back(capture_report);
      capture_report_samples.push_back(sample_index);
    end
    capture_toggle_last <= capture_report_toggle;
  end

  always @(posedge clk_output) begin
    if (!rst_output && header_report_toggle != header_toggle_last)
      header_reports.push_back(header_report);
    header_toggle_last <= header_report_toggle;
  end

  always @(posedge clk_engine) begin
    if (!rst_engine && luma_report_toggle != luma_toggle_last)
      luma_reports.push_back(luma_report);
    luma_toggle_last <= luma_report_toggle;
  end

  // Release the crossings' reading sides before their writing sides
  task automatic release_all();
    repeat (3) @(posedge clk_engine);
    #1 rst_engine = 0;
    rst_capture_engine_read = 0;
    repeat (3) @(posedge clk_output);
    #1 rst_output = 0;
    rst_capture_output_read = 0;
    handoff_reset = 0;
    repeat (3) @(posedge clk_capture);
    #1 rst_capture = 0;
    rst_capture_engine_write = 0;
    rst_capture_output_write = 0;
  endtask

  task automatic capture_reset(int hold);
    config_ready = 0;
    rst_capture = 1;
    rst_capture_engine_write = 1;
    rst_capture_engine_read = 1;
    rst_capture_output_write = 1;
    rst_capture_output_read = 1;
    repeat (hold) @(posedge clk_capture);
    @(posedge clk_engine);
    #1 rst_capture_engine_read = 0;
    @(posedge clk_output);
    #1 rst_capture_output_read = 0;
    repeat (2) @(posedge clk_capture);
    #1 rst_capture = 0;
    rst_capture_engine_write = 0;
    rst_capture_output_write = 0;
    repeat (12) @(posedge clk_capture);
    #1 config_ready = 1;
  endtask

  task automatic engine_reset(int hold);
    rst_engine = 1;
    rst_capture_engine_write = 1;
    rst_capture_engine_read = 1;
    handoff_reset = 1;
    repeat (hold) @(posedge clk_engine);
    #1 rst_engine = 0;
    rst_capture_engine_read = 0;
    @(posedge clk_output);
    #1 handoff_reset = 0;
    repeat (2) @(posedge clk_capture);
    #1 rst_capture_engine_write = 0;
  endtask

  task automatic output_reset(int hold);
    rst_output = 1;
    rst_capture_output_write = 1;
    rst_capture_output_read = 1;
    handoff_reset = 1;
    handoff_valid = 0;
    repeat (hold) @(posedge clk_output);
    #1 rst_output = 0;
    rst_capture_output_read = 0;
    handoff_reset = 0;
    repeat (2) @(posedge clk_capture);
    #1 rst_capture_output_write = 0;
  endtask

  // Count forwarded clock edges while the output domain is in reset
  int pclk_in_reset = 0;

  always @(posedge video_pclk)
    if (rst_output)
      pclk_in_reset++;

  `include "front_checks.svh"

endmodule
