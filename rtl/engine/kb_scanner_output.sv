// Scanner survivor queue and output
module kb_scanner_output
  import kb_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              clear,
  input  logic              direct,

  input  logic              entry_valid,
  input  logic              entry_row_start,
  input  logic              entry_survived,
  input  logic              entry_last,
  input  logic [28:0]       entry_payload,
  output logic              room,
  output logic              empty,

  output logic              survivor_valid,
  input  logic              survivor_ready,
  output survivor_t         survivor,

  output logic              detection_valid,
  input  logic              detection_ready,
  output window_t           detection
);

  // queue entry kinds
  localparam logic [1:0] ROW_START = 2'd0;
  localparam logic [1:0] SURVIVOR = 2'd1;
  localparam logic [1:0] SURVIVOR_LAST = 2'd2;
  localparam logic [1:0] ROW_END = 2'd3;

  localparam int DEPTH = 512;

  // Stop new column groups with this many entries still free, because up to
  // three groups and the evaluator pipeline can still write one entry a column.
  localparam int MARGIN = 64;

  logic [30:0] memory [DEPTH];
  logic [8:0] write_address;
  logic [8:0] read_address;
  logic [9:0] count;
  logic [30:0] ram_entry;
  logic ram_valid;
  logic [30:0] head;
  logic head_valid;
  logic row_end_phase;
  scale_t row_scale;
  row_t row_y;
  logic read;

  logic [1:0] entry_kind;
  logic [1:0] head_kind;
  logic is_row_end;

  always_comb begin
    if (entry_row_start) entry_kind = ROW_START;
    else if (!entry_survived) entry_kind = ROW_END;
    else if (entry_last) entry_kind = SURVIVOR_LAST;
    else entry_kind = SURVIVOR;
  end

  assign head_kind = head[30:29];
  assign is_row_end = head_kind == ROW_END || (head_kind == SURVIVOR_LAST && row_end_phase);

  // write and read the queue
  always_ff @(posedge clk) begin
    if (entry_valid) memory[write_address] <= {entry_kind, entry_payload};
  end

  // Move every entry from the EBR output into a fabric register before it is
  // decoded, because the EBR's clock-to-output leaves too little of the cycle.
  always_ff @(posedge clk) begin
    if (read) ram_entry <= memory[read_address];
  end

  // Work out the queue's next state both for a detection taken and for one
  // held, and let detection_ready only pick between them, because it comes late
  // from grouping.
  logic consume_held;
  logic consume_taken;
  logic take_held;
  logic take_taken;
  logic read_held;
  logic read_taken;
  logic [8:0] read_address_after;
  logic [9:0] count_more;
  logic [9:0] count_less;
  logic [30:0] head_held;
  logic [30:0] head_taken;
  logic [8:0] read_address_held;
  logic [8:0] read_address_taken;
  logic [9:0] count_held;
  logic [9:0] count_taken;
  logic head_valid_held;
  logic head_valid_taken;
  logic ram_valid_held;
  logic ram_valid_taken;
  logic phase_held;
  logic phase_taken;
  logic [30:0] head_next;
  logic [8:0] read_address_next;
  logic [9:0] count_next;
  logic head_valid_next;
  logic ram_valid_next;
  logic phase_next;

  assign take_held = ram_valid && (!head_valid || consume_held);
  assign take_taken = ram_valid && (!head_valid || consume_taken);
  assign read_held = count != 10'd0 && (!ram_valid || take_held);
  assign read_taken = count != 10'd0 && (!ram_valid || take_taken);
  assign read_address_after = read_address + 9'd1;
  assign count_more = count + 10'(entry_valid);
  assign count_less = count + 10'(entry_valid) - 10'd1;

  always_comb begin
    head_held = take_held ? ram_entry : head;
    head_taken = take_taken ? ram_entry : head;
    read_address_held = read_held ? read_address_after : read_address;
    read_address_taken = read_taken ? read_address_after : read_address;
    count_held = read_held ? count_less : count_more;
    count_taken = read_taken ? count_less : count_more;
    head_valid_held = take_held || (head_valid && !consume_held);
    head_valid_taken = take_taken || (head_valid && !consume_taken);
    ram_valid_held = read_held || (ram_valid && !take_held);
    ram_valid_taken = read_taken || (ram_valid && !take_taken);
  end

  kb_scanner_pick #(.WIDTH(31 + 9 + 10 + 4)) queue_pick (
    .held({head_held, read_address_held, count_held, head_valid_held, ram_valid_held, phase_held, read_held}),
    .taken({head_taken, read_address_taken, count_taken, head_valid_taken, ram_valid_taken, phase_taken,
            read_taken}),
    .pick(detection_ready),
    .picked({head_next, read_address_next, count_next, head_valid_next, ram_valid_next, phase_next, read})
  );

  always_ff @(posedge clk) begin
    head <= head_next;
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      write_address <= '0;
      read_address <= '0;
      count <= '0;
      ram_valid <= 1'b0;
      head_valid <= 1'b0;
      room <= 1'b0;
      row_end_phase <= 1'b0;
    end else begin
      if (entry_valid) write_address <= write_address + 9'd1;
      read_address <= read_address_next;
      count <= count_next;
      ram_valid <= ram_valid_next;
      head_valid <= head_valid_next;
      room <= count <= 10'(DEPTH - MARGIN);
      row_end_phase <= phase_next;
    end
  end

  assign empty = count == 10'd0 && !ram_valid && !head_valid;

  // pragma translate_off
  always_ff @(posedge clk) begin
    if (!rst && !clear && entry_valid && count == 10'(DEPTH)) $error("survivor queue overflow");
  end

  // Compare the picked next state with the plain handshake it replaces
  logic consume_plain;
  logic take_plain;
  logic read_plain;
  logic phase_plain;

  always_comb begin
    consume_plain = head_valid && (head_kind == ROW_START || (is_row_end && survivor_ready)
                                   || (!is_row_end && head_kind == SURVIVOR
                                       && (direct ? detection_ready : survivor_ready)));
    take_plain = ram_valid && (!head_valid || consume_plain);
    read_plain = count != 10'd0 && (!ram_valid || take_plain);
    phase_plain = row_end_phase;
    if (head_valid && head_kind == SURVIVOR_LAST) begin
      if (!row_end_phase && (direct ? detection_ready : survivor_ready)) phase_plain = 1'b1;
      else if (row_end_phase && survivor_ready) phase_plain = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && !clear
        && {read, count_next, read_address_next, head_valid_next, ram_valid_next, phase_next}
           != {read_plain, count + 10'(entry_valid) - 10'(read_plain), read_address + 9'(read_plain),
               take_plain || (head_valid && !consume_plain), read_plain || (ram_valid && !take_plain), phase_plain})
      $error("scanner output: picked queue state differs from the plain handshake");
    if (!rst && !clear && head_valid_next && take_plain && head_next != ram_entry)
      $error("scanner output: head not loaded from the read register");
  end
  // pragma translate_on

  // hand out the head entry
  always_comb begin
    survivor_valid = 1'b0;
    detection_valid = 1'b0;
    consume_held = 1'b0;
    consume_taken = 1'b0;
    if (head_valid) begin
      if (head_kind == ROW_START) begin
        consume_held = 1'b1;
        consume_taken = 1'b1;
      end else if (is_row_end) begin
        survivor_valid = 1'b1;
        consume_held = survivor_ready;
        consume_taken = survivor_ready;
      end else if (direct) begin
        detection_valid = 1'b1;
        consume_taken = head_kind == SURVIVOR;
      end else begin
        survivor_valid = 1'b1;
        consume_held = survivor_ready && head_kind == SURVIVOR;
        consume_taken = consume_held;
      end
    end
  end

  // leave a last survivor for its row end once it is handed out
  always_comb begin
    phase_held = row_end_phase;
    phase_taken = row_end_phase;
    if (head_valid && head_kind == SURVIVOR_LAST) begin
      if (!row_end_phase) begin
        phase_held = !direct && survivor_ready;
        phase_taken = direct || survivor_ready;
      end else if (survivor_ready) begin
        phase_held = 1'b0;
        phase_taken = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_valid && head_kind == ROW_START) begin
      row_scale <= head[13:10];
      row_y <= head[9:0];
    end
  end

  always_comb begin
    detection.scale = row_scale;
    detection.x = head[28:18];
    detection.y = row_y;
    detection.score = head[17:0];
  end

  always_comb begin
    survivor.row_end = is_row_end;
    survivor.window = detection;
    if (is_row_end) begin
      survivor.window.x = '0;
      survivor.window.score = '0;
    end
  end

endmodule
