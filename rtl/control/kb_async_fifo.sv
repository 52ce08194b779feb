// Asynchronous FIFO
module kb_async_fifo #(
  parameter int WIDTH = 8,
  parameter int ADDRESS_BITS = 3
) (
  input  logic clk_write,
  input  logic rst_write,
  input  logic write_valid,
  output logic write_ready,
  input  logic [WIDTH-1:0] write_data,
  output logic write_empty,

  input  logic clk_read,
  input  logic rst_read,
  output logic read_valid,
  input  logic read_ready,
  output logic [WIDTH-1:0] read_data
);

  localparam int DEPTH = 1 << ADDRESS_BITS;

  logic [WIDTH-1:0] memory [DEPTH];

  logic [ADDRESS_BITS:0] write_binary;
  logic [ADDRESS_BITS:0] write_gray;
  logic [ADDRESS_BITS:0] read_binary;
  logic [ADDRESS_BITS:0] read_gray;
  logic [ADDRESS_BITS:0] read_gray_seen;
  logic [ADDRESS_BITS:0] write_gray_seen;

  function automatic logic [ADDRESS_BITS:0] to_gray(input logic [ADDRESS_BITS:0] value);
    return value ^ (value >> 1);
  endfunction

  // write side
  logic [ADDRESS_BITS:0] write_next;
  logic full;

  assign full = write_gray == {~read_gray_seen[ADDRESS_BITS:ADDRESS_BITS-1],
                               read_gray_seen[ADDRESS_BITS-2:0]};
  assign write_ready = !rst_write && !full;
  assign write_empty = write_gray == read_gray_seen;
  assign write_next = write_binary + 1'b1;

  always_ff @(posedge clk_write)
    if (write_valid && write_ready) memory[write_binary[ADDRESS_BITS-1:0]] <= write_data;

  always_ff @(posedge clk_write)
    if (rst_write) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (write_valid && write_ready) begin
      write_binary <= write_next;
      write_gray <= to_gray(write_next);
    end

  kb_sync #(.WIDTH(ADDRESS_BITS + 1)) read_pointer_sync (
    .clk(clk_write),
    .rst(rst_write),
    .d(read_gray),
    .q(read_gray_seen)
  );

  // read side
  logic [ADDRESS_BITS:0] read_next;

  assign read_valid = !rst_read && read_gray != write_gray_seen;
  assign read_data = memory[read_binary[ADDRESS_BITS-1:0]];
  assign read_next = read_binary + 1'b1;

  always_ff @(posedge clk_read)
    if (rst_read) begin
      read_binary <= '0;
      read_gray <= '0;
    end else if (read_valid && read_ready) begin
      read_binary <= read_next;
      read_gray <= to_gray(read_next);
    end

  kb_sync #(.WIDTH(ADDRESS_BITS + 1)) write_pointer_sync (
    .clk(clk_read),
    .rst(rst_read),
    .d(write_gray),
    .q(write_gray_seen)
  );

endmodule
