// Luma front end
module kb_luma_front
  import kb_pkg::*;
  import kb_front_pkg::*;
(
  input  logic clk,
  input  logic rst,

  input  logic fifo_reset,
  input  logic fifo_valid,
  output logic fifo_ready,
  input  capture_word_t fifo_data,

  input  logic [9:0] black_level,
  input  logic [11:0] gain,

  input  logic ready,
  output logic pixel_valid,
  output pixel_t pixel,
  output logic mark_valid,
  output frame_mark_t mark,

  output luma_report_t report,
  output logic report_toggle
);

  // Observe the crossing reset through two flops
  logic [1:0] fifo_reset_sync;
  logic fifo_reset_seen;

  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      fifo_reset_sync <= '1;
    else
      fifo_reset_sync <= {fifo_reset_sync[0], fifo_reset};
  end
  /* verilator lint_on SYNCASYNCNET */

  assign fifo_reset_seen = fifo_reset_sync[1];

  // Read control
  // The pipeline advances only while ready is high, so an item waits in the
  // output register until it is taken. After a START no word is read until
  // the mark is taken, so the first pixel takes the new frame's settings.
  logic advance;
  logic in_frame;
  logic abort_owed;
  logic start_hold;
  logic read;
  logic insert_abort;
  logic [15:0] number_low;
  frame_number_t number;

  assign advance = ready;
  assign insert_abort = advance && abort_owed && !start_hold;
  assign fifo_ready = advance && !fifo_reset_seen && !abort_owed && !start_hold;
  assign read = fifo_ready && fifo_valid;

  typedef struct packed {
    logic pixel;
    logic mark;
    mark_kind_t kind;
    logic malformed;
    logic first_column;
    logic last_column;
    logic first_row;
    logic last_row;
  } tag_t;

  tag_t tag1;
  tag_t tag2;
  tag_t tag3;
  tag_t tag4;

  // Padding bits of the FIFO word are not read.
  /* verilator lint_off UNUSEDSIGNAL */
  capture_pixel_t word_pixel;
  capture_end_t word_end;
  /* verilator lint_on UNUSEDSIGNAL */

  assign word_pixel = fifo_data.payload;
  assign word_end = fifo_data.payload;

  // Stage 1: decode
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      in_frame <= 1'b0;
      abort_owed <= 1'b0;
      start_hold <= 1'b0;
      number_low <= '0;
      number <= '0;
      tag1 <= '0;
    end else begin
      // Owe an abort for a frame whose capture side was reset
      if (fifo_reset_seen && in_frame)
        abort_owed <= 1'b1;

      if (mark_valid && ready && mark.kind == MARK_START)
        start_hold <= 1'b0;

      if (advance) begin
        tag1 <= '0;
        if (insert_abort) begin
          abort_owed <= 1'b0;
          in_frame <= 1'b0;
          tag1.mark <= 1'b1;
          tag1.kind <= MARK_ABORT;
        end else if (read) begin
          case (fifo_data.kind)
            WORD_PIXEL: begin
              tag1.pixel <= 1'b1;
              tag1.first_column <= word_pixel.first_column;
              tag1.last_column <= word_pixel.last_column;
              tag1.first_row <= word_pixel.first_row;
              tag1.last_row <= word_pixel.last_row;
            end
            WORD_START_LOW: number_low <= fifo_data.payload;
            WORD_START_HIGH: begin
              number <= {fifo_data.payload, number_low};
              in_frame <= 1'b1;
              start_hold <= 1'b1;
              tag1.mark <= 1'b1;
              tag1.kind <= MARK_START;
            end
            default: begin
              in_frame <= 1'b0;
              tag1.mark <= 1'b1;
              tag1.kind <= mark_kind_t'(word_end.aborted ? MARK_ABORT : MARK_END);
              tag1.malformed <= word_end.malformed;
            end
          endcase
        end
      end
    end
  end

  // Stage 1 data: subtract the black level
  logic [9:0] level1;
  logic [11:0] gain1;

  always_ff @(posedge clk) begin
    if (advance) begin
      level1 <= word_pixel.sample > black_level ? word_pixel.sample - black_level : 10'd0;
      gain1 <= gain;
    end
  end

  // Stage 2: apply the gain
  logic [21:0] product2;

  always_ff @(posedge clk) begin
    if (advance)
      product2 <= level1 * gain1;
  end

  // Stage 3: round and clip
  logic [7:0] luma3;
  logic [11:0] scaled;

  assign scaled = 12'((product2 + 22'd512) >> 10);

  always_ff @(posedge clk) begin
    if (advance)
      luma3 <= scaled > 12'd255 ? 8'd255 : scaled[7:0];
  end

  // Stage 4: output register
  logic [7:0] luma4;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      tag2 <= '0;
      tag3 <= '0;
      tag4 <= '0;
    end else if (advance) begin
      tag2 <= tag1;
      tag3 <= tag2;
      tag4 <= tag3;
    end
  end

  always_ff @(posedge clk) begin
    if (advance)
      luma4 <= luma3;
  end

  // A pixel is shown only in the cycle it is taken, so units below need no ready.
  assign pixel_valid = tag4.pixel && ready;
  assign pixel.luma = luma4;
  assign pixel.first_column = tag4.first_column;
  assign pixel.last_column = tag4.last_column;
  assign pixel.first_row = tag4.first_row;
  assign pixel.last_row = tag4.last_row;
  assign mark_valid = tag4.mark;
  assign mark.kind = tag4.kind;
  assign mark.frame_number = number;
  assign mark.malformed = tag4.malformed;

  // Frame statistics of the pixels taken
  logic [15:0] square5;
  logic pixel5;
  logic start5;
  logic end5;
  logic [31:0] luma_sum;
  logic [35:0] luma_squares;
  logic mark_taken;

  assign mark_taken = mark_valid && ready;

  always_ff @(posedge clk) begin
    square5 <= luma4 * luma4;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      pixel5 <= 1'b0;
      start5 <= 1'b0;
      end5 <= 1'b0;
      luma_sum <= '0;
      luma_squares <= '0;
      report <= '0;
      report_toggle <= 1'b0;
    end else begin
      pixel5 <= pixel_valid;
      start5 <= mark_taken && mark.kind == MARK_START;
      end5 <= mark_taken && mark.kind == MARK_END && !mark.malformed;

      if (mark_taken && mark.kind == MARK_START)
        luma_sum <= '0;
      else if (pixel_valid)
        luma_sum <= luma_sum + 32'(luma4);

      if (start5)
        luma_squares <= '0;
      else if (pixel5)
        luma_squares <= luma_squares + 36'(square5);

      // Latch a complete frame once its last square is in
      if (end5) begin
        report.luma_sum <= luma_sum;
        report.luma_squares <= luma_squares;
        report_toggle <= !report_toggle;
      end
    end
  end

endmodule
