// Scenarios and checks of the front end testbench

  // Expected header state per output frame
  int output_index = 0;
  bit lost_expected = 0;
  bit reset_cuts = 1;
  bit lost_reported = 0;
  int frame_of_output [$];
  int frame_numbers [$];
  int d_low = 1 << 30;
  int d_high = -1;

  function automatic int plan_flags(plan_t plan);
    if (plan == PLAN_SHORT_LINE || plan == PLAN_LONG_LINE || plan == PLAN_EXTRA_LINES
        || plan == PLAN_FEW_LINES)
      return (1 << FLAG_WITHHELD) | (1 << FLAG_MALFORMED);
    return 0;
  endfunction

  // Build the plan of one scenario
  task automatic build_plans();
    frame_plan_t p;
    p = '{plan: PLAN_NORMAL, handoff: HANDOFF_EARLY, delta: 0, records: 2, flags: 0, filter: 0};
    case (scenario)
      "normal": begin
        for (int i = 0; i < 5; i++) begin
          p.records = i == 4 ? width / 4 - 1 : $urandom_range(0, 6);
          plans.push_back(p);
        end
      end
      "malformed": begin
        plan_t list [$] = '{PLAN_NORMAL, PLAN_SHORT_LINE, PLAN_NORMAL, PLAN_LONG_LINE,
                            PLAN_EXTRA_LINES, PLAN_FEW_LINES, PLAN_GLITCH_HIGH,
                            PLAN_GLITCH_LOW, PLAN_SHORT_PERIOD, PLAN_NORMAL};
        foreach (list[i]) begin
          p.plan = list[i];
          p.records = plan_flags(list[i]) != 0 ? 0 : $urandom_range(1, 4);
          p.flags = plan_flags(list[i]);
          plans.push_back(p);
        end
      end
      "deadline": begin
        int deltas [$] = '{-2, -1, 0, 1, 2};
        foreach (deltas[i]) begin
          p.handoff = HANDOFF_AT;
          p.delta = deltas[i];
          p.records = 3;
          plans.push_back(p);
        end
        p.handoff = HANDOFF_NEVER;
        plans.push_back(p);
        p.handoff = HANDOFF_WRONG;
        plans.push_back(p);
        p.handoff = HANDOFF_EARLY;
        plans.push_back(p);
      end
      "refuse": begin
        // Refuse one start before the deadline of the frame on the port and one after it
        plans.push_back(p);
        p.plan = PLAN_EARLY;
        p.delta = 3;
        plans.push_back(p);
        p.plan = PLAN_NORMAL;
        plans.push_back(p);
        p.plan = PLAN_EARLY;
        p.delta = 6;
        plans.push_back(p);
        p.plan = PLAN_NORMAL;
        plans.push_back(p);
        plans.push_back(p);
      end
      "capture_reset", "engine_reset", "output_reset", "output_idle": begin
        reset_domain = scenario.substr(0, scenario.len() - 7);
        if (scenario == "output_idle") begin
          reset_domain = "output";
          reset_cuts = 0;
        end
        for (int i = 0; i < 5; i++) begin
          p.handoff = (i == 2 && reset_domain == "engine") ? HANDOFF_NEVER : HANDOFF_EARLY;
          plans.push_back(p);
        end
      end
      // FV_FILTER written inside a frame takes effect at the next frame start
      "filter_raised": begin
        fv_filter = 40;
        gap = 8;
        period = width + 100;
        p.plan = PLAN_FILTER_TAIL;
        p.filter = 400;
        plans.push_back(p);
        p.plan = PLAN_NORMAL;
        p.filter = 0;
        p.records = 3;
        plans.push_back(p);
      end
      "filter_lowered": begin
        fv_filter = 400;
        gap = 8;
        period = width + 100;
        p.plan = PLAN_FILTER_PULSE;
        p.filter = 40;
        plans.push_back(p);
      end
      // Another size written inside frames 1 and 2 changes neither frame
      "size_written": begin
        for (int i = 0; i < 4; i++) begin
          p.records = $urandom_range(0, 6);
          plans.push_back(p);
        end
      end
      default: begin
        $display("front_tb: unknown scenario %s", scenario);
        failed++;
      end
    endcase
  endtask

  // Handoff for each output frame as it starts
  task automatic drive_handoffs();
    int k = 0;
    forever begin
      longint rise;
      longint deadline_cycle;
      frame_plan_t p;
      int number;
      @(posedge video_fv);
      @(posedge video_pclk);
      #1;
      rise = current.fv_rise;
      if (k >= frame_of_output.size())
        break;
      p = plans[frame_of_output[k]];
      number = frame_numbers[k];
      // The timeline starts two cycles before FV reaches the pin
      deadline_cycle = rise - 2 + longint'(height + gap) * period;
      case (p.handoff)
        HANDOFF_EARLY: begin
          repeat (10 * period) @(posedge clk_output);
          present_handoff(number, p.flags, p.records);
        end
        HANDOFF_AT: begin
          while (output_cycle < deadline_cycle + p.delta - 1)
            @(posedge clk_output);
          present_handoff(number, p.flags, p.records);
        end
        HANDOFF_WRONG: begin
          repeat (10 * period) @(posedge clk_output);
          present_handoff(number + 100, p.flags, p.records);
        end
        default: ;
      endcase
      k++;
    end
  endtask

  // Check one output frame against the reference and the handoff

  task automatic check_output_frame(output_frame_t f);
    int k = output_index;
    frame_result_t r;
    frame_plan_t p;
    int video_lines;
    logic [7:0] bytes [$];
    logic [31:0] crc;
    logic [31:0] crc_seen;
    int flags;
    int count;
    bit accepted;
    longint deadline_cycle;
    int d;
    int grid_lines;
    int grid;
    output_index++;
    if (k >= frame_of_output.size()) begin
      check(0, $sformatf("output frame %0d not expected", k));
      return;
    end
    r = expected_frames[frame_of_output[k]];
    if (k == 2 && reset_cuts && (reset_domain == "capture" || reset_domain == "output")) begin
      $display("front_tb: output frame %0d, frame number %0d, cut by the %s reset after %0d lines",
               k, r.number, reset_domain, f.lines.size());
      check(f.lines.size() < height, $sformatf("cut frame has %0d lines", f.lines.size()));
      lost_expected = 1;
      handoff_raised = -1;
      return;
    end
    // A refused start is reported by the next header sent
    if (k > 0 && frame_of_output[k] - frame_of_output[k - 1] > 1 && !lost_reported)
      lost_expected = 1;
    lost_reported = 0;
    if (frame_of_output[k] + 1 < plans.size() && plans[frame_of_output[k] + 1].plan == PLAN_EARLY
        && expected_frames[frame_of_output[k] + 1].start_sample - r.start_sample
           < (height + gap) * period) begin
      lost_expected = 1;
      lost_reported = 1;
    end
    p = plans[frame_of_output[k]];
    $display("front_tb: output frame %0d, frame number %0d, %0d lines on the port", k, r.number,
             f.lines.size());

    // Passthrough delay in pixel clocks
    d = int'((f.fv_time - sample_time[r.start_sample]) / CAPTURE_PERIOD + 0.5);
    if (d < d_low) d_low = d;
    if (d > d_high) d_high = d;

    // Video lines
    video_lines = f.lines.size() - 4;
    check(video_lines == (r.video_count < height ? r.video_count : height),
          $sformatf("frame %0d: %0d video lines, expected %0d", r.number, video_lines, r.video_count));
    for (int i = 0; i < video_lines && i < r.video_count; i++) begin
      logic [9:0] want [$] = expected_video[r.video_first + i];
      check(f.lines[i] == want, $sformatf("frame %0d line %0d differs (%0d samples, expected %0d)",
                                          r.number, i + 1, f.lines[i].size(), want.size()));
    end

    // Find the grid period, round(T / (L - 1)) half up over lines 1 to L
    grid_lines = r.lines < height ? r.lines : height;
    grid = period;
    if (grid_lines >= 2)
      grid = (2 * (r.last_line_start - r.first_line_start) + grid_lines - 1) / (2 * (grid_lines - 1));
    if (grid != period)
      $display("front_tb: frame %0d, grid period %0d over %0d lines", r.number, grid, grid_lines);

    // Embedded line positions, on the grid of line 1 whatever the frame's shape
    for (int j = 0; j < 4; j++)
      check(f.line_start[video_lines + j] == f.fv_rise + longint'(height + gap + j) * grid,
            $sformatf("frame %0d: embedded line %0d starts at %0d, expected %0d", r.number, j,
                      f.line_start[video_lines + j] - f.fv_rise, (height + gap + j) * grid));

    // Embedded bytes
    for (int j = 0; j < 4; j++) begin
      check(f.lines[video_lines + j].size() == width,
            $sformatf("frame %0d: embedded line %0d has %0d bytes", r.number, j,
                      f.lines[video_lines + j].size()));
      foreach (f.lines[video_lines + j][i]) begin
        bytes.push_back(f.lines[video_lines + j][i][9:2]);
        check(f.lines[video_lines + j][i][1:0] == 0, "embedded low bits not zero");
      end
    end

    // Decision: valid in the deadline cycle or earlier
    deadline_cycle = f.fv_rise - 2 + longint'(height + gap) * grid;
    accepted = (p.handoff == HANDOFF_EARLY || p.handoff == HANDOFF_AT)
        && handoff_raised >= 0 && handoff_raised <= deadline_cycle;
    if (p.handoff == HANDOFF_AT)
      $display("front_tb: handoff raised at deadline plus %0d, %s", handoff_raised - deadline_cycle,
               accepted ? "accept expected" : "late expected");
    if (accepted) begin
      flags = p.flags | (lost_expected << FLAG_PREVIOUS_LOST);
      count = (p.flags & 1) ? 0 : p.records;
    end else begin
      flags = (1 << FLAG_WITHHELD) | (1 << FLAG_LATE) | (lost_expected << FLAG_PREVIOUS_LOST);
      if (k == 2 && reset_domain == "engine")
        flags |= 1 << FLAG_ENGINE_ABORT;
      count = 0;
    end
    lost_expected = 0;

    check(bytes[0] == 8'h4B && bytes[1] == 8'h42 && bytes[2] == 8'h01 && bytes[3] == 8'h00,
          $sformatf("frame %0d: bad magic or version", r.number));
    check({bytes[7], bytes[6], bytes[5], bytes[4]} == 32'(r.number),
          $sformatf("frame %0d: header frame number %0d", r.number,
                    {bytes[7], bytes[6], bytes[5], bytes[4]}));
    check({bytes[9], bytes[8]} == 16'(flags),
          $sformatf("frame %0d: flags %04x, expected %04x", r.number, {bytes[9], bytes[8]}, flags));
    check({bytes[11], bytes[10]} == 16'(count),
          $sformatf("frame %0d: count %0d, expected %0d", r.number, {bytes[11], bytes[10]}, count));
    crc = 32'hFFFFFFFF;
    for (int i = 0; i < count * 16; i++)
      crc = crc_update(crc, record_ram[i]);
    for (int i = 0; i < 12; i++)
      crc = crc_update(crc, bytes[i]);
    crc = ~crc;
    crc_seen = {bytes[15], bytes[14], bytes[13], bytes[12]};
    check(crc_seen == crc, $sformatf("frame %0d: CRC %08x, expected %08x", r.number, crc_seen, crc));
    for (int i = 0; i < count * 16; i++)
      check(bytes[16 + i] == record_ram[i], $sformatf("frame %0d: record byte %0d is %02x, expected %02x (next %02x, previous %02x)", r.number, i, bytes[16 + i], record_ram[i], record_ram[i + 1], i > 0 ? record_ram[i - 1] : 8'hxx));
    for (int i = 16 + count * 16; i < bytes.size(); i++)
      check(bytes[i] == 0, $sformatf("frame %0d: padding byte %0d not zero", r.number, i));

    // Header report
    if (header_reports.size() > 0) begin
      header_report_t h = header_reports.pop_front();
      check(h.frame_number == frame_number_t'(r.number) && h.flags == frame_flags_t'(flags)
            && h.record_count == 16'(count), $sformatf("frame %0d: header report", r.number));
    end else begin
      check(0, "no header report");
    end
    handoff_raised = -1;
  endtask

  always @(frame_out)
    check_output_frame(output_frames[output_frames.size() - 1]);

  // Compare the luma stream with the reference
  task automatic check_luma();
    int e = 0;
    int i = 0;
    int errors = 0;
    while (e < expected_items.size() && i < seen_items.size()) begin
      item_t want = expected_items[e];
      item_t got = seen_items[i];
      bit same;
      // A cut frame stops early and ends in an abort, or in nothing after an engine reset
      if (want.kind == ITEM_PIXEL && got.kind != ITEM_PIXEL) begin
        int c = e;
        while (c < expected_items.size() && expected_items[c].kind == ITEM_PIXEL) c++;
        if (c < expected_items.size() && expected_items[c].kind == ITEM_CUT) begin
          e = c;
          want = expected_items[e];
        end
      end
      if (want.kind == ITEM_CUT) begin
        if (want.malformed) begin
          check(got.kind == ITEM_ABORT && got.number == want.number && got.malformed == 0,
                $sformatf("item %0d: cut frame %0d not ended by an abort", i, want.number));
          i++;
        end
        $display("front_tb: frame %0d cut in the luma stream", want.number);
        e++;
        continue;
      end
      same = want.kind == got.kind && want.malformed == got.malformed
          && (want.kind == ITEM_PIXEL ? want.luma == got.luma && want.marks == got.marks
                                     : want.number == got.number);
      if (!same && errors < 5)
        $display("  item %0d: kind %0d number %0d malformed %0d luma %0d marks %b, expected kind %0d number %0d malformed %0d luma %0d marks %b",
                 i, got.kind, got.number, got.malformed, got.luma, got.marks[3:0],
                 want.kind, want.number, want.malformed, want.luma, want.marks[3:0]);
      if (!same) errors++;
      e++;
      i++;
    end
    check(e == expected_items.size() && i == seen_items.size(),
          $sformatf("luma stream: %0d of %0d expected items and %0d of %0d items compared",
                    e, expected_items.size(), i, seen_items.size()));
    check(errors == 0, $sformatf("%0d luma stream items differ", errors));
    $display("front_tb: luma stream, %0d items compared", i);
  endtask

  // Place the size writes of the size_written scenario. The other size is
  // written and taken back inside frame 1, then written inside frame 2 and
  // taken back in the blanking before frame 3.
  task automatic plan_size_writes();
    geometry_t other = sizes_of(width - 16, height - 8);
    if (scenario != "size_written")
      return;
    size_writes[first_sample[1] + 2 * period + width / 2] = other;
    size_writes[first_sample[1] + 20 * period + width / 2] = written_sizes;
    size_writes[first_sample[2] + 10 * period + width / 2] = other;
    size_writes[first_sample[3] - 6 * period] = written_sizes;
  endtask

  // Compare the frame sizes sent to the engine with those of each frame start
  task automatic check_geometry();
    check(geometry_seen.size() == expected_geometry.size(),
          $sformatf("%0d frame sizes sent to the engine, expected %0d", geometry_seen.size(),
                    expected_geometry.size()));
    foreach (geometry_seen[i])
      if (i < expected_geometry.size())
        check(geometry_seen[i] == expected_geometry[i],
              $sformatf("frame sizes %0d: tag %0d, %0dx%0d, scale 8 %0dx%0d, expected tag %0d, %0dx%0d, scale 8 %0dx%0d",
                        i, geometry_seen[i].tag, geometry_seen[i].geometry.width[0],
                        geometry_seen[i].geometry.height[0], geometry_seen[i].geometry.width[SCALES-1],
                        geometry_seen[i].geometry.height[SCALES-1], expected_geometry[i].tag,
                        expected_geometry[i].geometry.width[0], expected_geometry[i].geometry.height[0],
                        expected_geometry[i].geometry.width[SCALES-1],
                        expected_geometry[i].geometry.height[SCALES-1]));
    check(starts_shown == expected_geometry.size(),
          $sformatf("%0d START marks shown, expected %0d", starts_shown, expected_geometry.size()));
    $display("front_tb: frame sizes, %0d sent to the engine, %0d START marks checked, sizes at least %0d engine cycles ahead",
             geometry_seen.size(), starts_shown, geometry_lead);
  endtask

  // Compare the capture and luma reports
  task automatic check_reports();
    longint sum = 0;
    longint squares = 0;
    longint sums [$];
    longint square_sums [$];
    frame_result_t ended [$];
    foreach (expected_frames[i])
      if (!expected_frames[i].cut)
        ended.push_back(expected_frames[i]);
    check(capture_reports.size() == ended.size(),
          $sformatf("%0d capture reports, expected %0d", capture_reports.size(), ended.size()));
    foreach (capture_reports[i]) begin
      if (i < ended.size())
        check(int'(capture_reports[i].line_count) == ended[i].lines
              && int'(capture_reports[i].line_period) == ended[i].line_period
              && int'(capture_reports[i].malformed) == ended[i].malformed,
              $sformatf("capture report %0d: %0d lines, period %0d, malformed %0d", i,
                        capture_reports[i].line_count, capture_reports[i].line_period,
                        capture_reports[i].malformed));
    end

    // Report every frame end at the same distance from its sample, a few
    // samples for the input stages and the report register
    foreach (capture_reports[i]) begin
      int distance;
      if (i >= ended.size())
        break;
      distance = capture_report_samples[i] - ended[i].end_sample;
      if (i == 0) begin
        $display("front_tb: capture report %0d samples after the frame end", distance);
        check(distance >= 1 && distance <= 8,
              $sformatf("capture report 0: %0d samples after the end of frame %0d, expected 1 to 8",
                        distance, ended[0].number));
      end else begin
        check(distance == capture_report_samples[0] - ended[0].end_sample,
              $sformatf("capture report %0d: %0d samples after the end of frame %0d, expected %0d",
                        i, distance, ended[i].number, capture_report_samples[0] - ended[0].end_sample));
      end
    end
    foreach (expected_items[i]) begin
      if (expected_items[i].kind == ITEM_START) begin
        sum = 0;
        squares = 0;
      end else if (expected_items[i].kind == ITEM_PIXEL) begin
        sum += expected_items[i].luma;
        squares += expected_items[i].luma * expected_items[i].luma;
      end else if (expected_items[i].kind == ITEM_END && expected_items[i].malformed == 0) begin
        sums.push_back(sum);
        square_sums.push_back(squares);
      end
    end
    check(luma_reports.size() == sums.size(),
          $sformatf("%0d luma reports, expected %0d", luma_reports.size(), sums.size()));
    foreach (luma_reports[i])
      if (i < sums.size())
        check(longint'(luma_reports[i].luma_sum) == sums[i]
              && longint'(luma_reports[i].luma_squares) == square_sums[i],
              $sformatf("luma report %0d: sum %0d squares %0d, expected %0d %0d", i,
                        luma_reports[i].luma_sum, luma_reports[i].luma_squares, sums[i], square_sums[i]));
  endtask

  initial begin
    int pre_low;
    int tail;
    int largest_filter;
    void'($value$plusargs("scenario=%s", scenario));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("ready=%d", ready_chance));
    void'($value$plusargs("phase=%d", output_phase));
    void'($urandom(seed));
    black_level = $urandom_range(0, 40);
    gain = $urandom_range(200, 1200);

    // Stimulus and reference
    build_plans();
    written_sizes = sizes_of(width, height);
    $display("front_tb: scenario %s, seed %0d, %0dx%0d, line period %0d, gap %0d, FV_FILTER %0d, black level %0d, gain %0d",
             scenario, seed, width, height, period, gap, fv_filter, black_level, gain);
    foreach (plans[i]) begin
      pre_low = i == 0 ? fv_filter + 50 : (plans[i].plan == PLAN_EARLY ? plans[i].delta * period : 12 * period);
      // A short frame ends its output lines later, so leave it more blanking
      if (i > 0 && plans[i - 1].plan == PLAN_FEW_LINES)
        pre_low += 4 * period;
      // Keep the low run between the old and the new FV_FILTER
      if (i > 0 && plans[i - 1].plan == PLAN_FILTER_TAIL)
        pre_low = 200;
      add_frame(plans[i].plan, pre_low, plans[i].filter);
    end

    // End the last frame with a low run longer than any FV_FILTER in use
    largest_filter = fv_filter;
    foreach (filter_writes[t])
      if (filter_writes[t] > largest_filter)
        largest_filter = filter_writes[t];
    tail = 3 * period;
    if (tail < largest_filter + period)
      tail = largest_filter + period;
    for (int i = 0; i < tail; i++)
      samples.push_back('{fv: 0, lv: 0, data: '0});
    if (reset_domain != "")
      reset_sample = reset_cuts ? first_sample[2] + 20 * period : first_sample[2] - 150;
    plan_size_writes();
    reference();
    foreach (plans[i])
      if (plans[i].plan != PLAN_EARLY) begin
        frame_of_output.push_back(i);
        frame_numbers.push_back(expected_frames[i].number);
      end
    $display("front_tb: %0d samples, %0d frames, %0d luma items expected", samples.size(),
             expected_frames.size(), expected_items.size());

    release_all();
    fork
      drive_handoffs();
      if (reset_sample >= 0) begin
        wait (sample_index == reset_sample + 1);
        $display("front_tb: %s reset at sample %0d", reset_domain, reset_sample);
        case (reset_domain)
          "capture": capture_reset(40);
          "engine": engine_reset(40);
          default: output_reset(40);
        endcase
      end
    join_none
    wait (sensor_done);
    repeat (20 * period) @(posedge clk_output);

    check_luma();
    check_reports();
    check_geometry();
    check(output_index == frame_of_output.size(),
          $sformatf("%0d output frames, expected %0d", output_index, frame_of_output.size()));
    check(d_high - d_low <= 1, $sformatf("passthrough delay from %0d to %0d", d_low, d_high));
    if (reset_domain == "output")
      check(pclk_in_reset == 0, $sformatf("video_pclk rose %0d times during the output reset", pclk_in_reset));
    $display("front_tb: passthrough delay %0d to %0d pixel clocks", d_low, d_high);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end
