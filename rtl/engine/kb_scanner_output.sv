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
  logic take;
  logic row_end_phase;
  scale_t row_scale;
  row_t row_y;
  logic consume;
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

  always_ff @(posedge clk) begin
    if (take) head <= ram_entry;
  end

  assign take = ram_valid && (!head_valid || consume);
  assign read = count != 10'd0 && (!ram_valid || take);

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      write_address <= '0;
      read_address <= '0;
      count <= '0;
      ram_valid <= 1'b0;
      head_valid <= 1'b0;
      room <= 1'b0;
    end else begin
      if (entry_valid) write_address <= write_address + 9'd1;
      if (read) read_address <= read_address + 9'd1;
      count <= count + 10'(entry_valid) - 10'(read);
      if (read) ram_valid <= 1'b1;
      else if (take) ram_valid <= 1'b0;
      if (take) head_valid <= 1'b1;
      else if (consume) head_valid <= 1'b0;
      room <= count <= 10'(DEPTH - MARGIN);
    end
  end

  assign empty = count == 10'd0 && !ram_valid && !head_valid;

  // pragma translate_off
  always_ff @(posedge clk) begin
    if (!rst && !clear && entry_valid && count == 10'(DEPTH)) $error("survivor queue overflow");
  end
  // pragma translate_on

  // hand out the head entry
  always_comb begin
    survivor_valid = 1'b0;
    detection_valid = 1'b0;
    consume = 1'b0;
    if (head_valid) begin
      if (head_kind == ROW_START) begin
        consume = 1'b1;
      end else if (is_row_end) begin
        survivor_valid = 1'b1;
        consume = survivor_ready;
      end else if (direct) begin
        detection_valid = 1'b1;
        consume = detection_ready && head_kind == SURVIVOR;
      end else begin
        survivor_valid = 1'b1;
        consume = survivor_ready && head_kind == SURVIVOR;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      row_end_phase <= 1'b0;
    end else if (head_valid && head_kind == SURVIVOR_LAST) begin
      if (!row_end_phase && (direct ? detection_ready : survivor_ready)) row_end_phase <= 1'b1;
      else if (row_end_phase && survivor_ready) row_end_phase <= 1'b0;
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
