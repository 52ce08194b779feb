// Dual-clock FIFO in one block RAM
module kb_video_fifo #(
  parameter int WIDTH = 18,
  parameter int ADDRESS_BITS = 10
) (
  input  logic clk_write,
  input  logic rst_write,
  input  logic write_valid,
  output logic write_ready,
  input  logic [WIDTH-1:0] write_data,

  input  logic clk_read,
  input  logic rst_read,
  output logic read_valid,
  input  logic read_ready,
  output logic [WIDTH-1:0] read_data,
  output logic [ADDRESS_BITS+1:0] read_level
);

  localparam int DEPTH = 1 << ADDRESS_BITS;
  localparam int POINTER_BITS = ADDRESS_BITS + 1;

  typedef logic [POINTER_BITS-1:0] pointer_t;

  function automatic pointer_t to_gray(pointer_t value);
    return value ^ (value >> 1);
  endfunction

  function automatic pointer_t from_gray(pointer_t value);
    pointer_t result;
    result[POINTER_BITS-1] = value[POINTER_BITS-1];
    for (int i = POINTER_BITS - 2; i >= 0; i--)
      result[i] = result[i+1] ^ value[i];
    return result;
  endfunction

  logic [WIDTH-1:0] memory [DEPTH];

  pointer_t write_pointer;
  pointer_t write_gray;
  pointer_t read_pointer;
  pointer_t read_gray;

  // Write side
  // Decode the synchronized Gray pointer in a register stage of its own to
  // keep the decoder's XOR chain out of the full and empty paths.
  (* keep *) pointer_t read_gray_meta;
  (* keep *) pointer_t read_gray_sync;
  pointer_t read_pointer_seen;
  logic write_accept;

  assign write_ready = !rst_write
      && (write_pointer - read_pointer_seen) != pointer_t'(DEPTH);
  assign write_accept = write_valid && write_ready;

  always_ff @(posedge clk_write) begin
    if (write_accept)
      memory[write_pointer[ADDRESS_BITS-1:0]] <= write_data;
  end

  always_ff @(posedge clk_write or posedge rst_write) begin
    if (rst_write) begin
      write_pointer <= '0;
      write_gray <= '0;
      read_gray_meta <= '0;
      read_gray_sync <= '0;
      read_pointer_seen <= '0;
    end else begin
      read_gray_meta <= read_gray;
      read_gray_sync <= read_gray_meta;
      read_pointer_seen <= from_gray(read_gray_sync);
      if (write_accept) begin
        write_pointer <= write_pointer + 1'b1;
        write_gray <= to_gray(write_pointer + 1'b1);
      end
    end
  end

  // Read side
  (* keep *) pointer_t write_gray_meta;
  (* keep *) pointer_t write_gray_sync;
  pointer_t write_pointer_seen;
  logic memory_empty;
  logic fetch;
  logic move;
  logic [WIDTH-1:0] memory_data;
  logic memory_valid;

  assign memory_empty = write_pointer_seen == read_pointer;

  // Copy the RAM output into a fabric register, because the block RAM's
  // clock-to-out is too slow to feed the reader's logic directly.
  assign move = memory_valid && (!read_valid || read_ready);
  assign fetch = !rst_read && !memory_empty && (!memory_valid || move);

  always_ff @(posedge clk_read) begin
    if (fetch)
      memory_data <= memory[read_pointer[ADDRESS_BITS-1:0]];
  end

  always_ff @(posedge clk_read) begin
    if (move)
      read_data <= memory_data;
  end

  always_ff @(posedge clk_read or posedge rst_read) begin
    if (rst_read) begin
      read_pointer <= '0;
      read_gray <= '0;
      write_gray_meta <= '0;
      write_gray_sync <= '0;
      write_pointer_seen <= '0;
      memory_valid <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      write_gray_meta <= write_gray;
      write_gray_sync <= write_gray_meta;
      write_pointer_seen <= from_gray(write_gray_sync);
      if (fetch) begin
        read_pointer <= read_pointer + 1'b1;
        read_gray <= to_gray(read_pointer + 1'b1);
      end
      if (fetch)
        memory_valid <= 1'b1;
      else if (move)
        memory_valid <= 1'b0;
      if (move)
        read_valid <= 1'b1;
      else if (read_ready)
        read_valid <= 1'b0;
    end
  end

  // Count words visible to the reader, including both output registers
  pointer_t stored;

  assign stored = write_pointer_seen - read_pointer;
  assign read_level = (ADDRESS_BITS + 2)'(stored) + (ADDRESS_BITS + 2)'(memory_valid)
      + (ADDRESS_BITS + 2)'(read_valid);

endmodule
