// Model loader crossing
module kb_model_loader
  import kb_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic write_valid,
  output logic write_ready,
  input  model_write_t write,
  output logic empty,

  input  logic clk_engine,
  input  logic rst_engine,
  input  logic engine_idle,
  output logic model_write_valid,
  output model_write_t model_write
);

  logic read_valid;
  model_write_t read_data;

  kb_async_fifo #(
    .WIDTH($bits(model_write_t)),
    .ADDRESS_BITS(3)
  ) fifo (
    .clk_write(clk),
    .rst_write(rst),
    .write_valid,
    .write_ready,
    .write_data(write),
    .write_empty(empty),
    .clk_read(clk_engine),
    .rst_read(rst_engine),
    .read_valid,
    .read_ready(engine_idle),
    .read_data
  );

  // broadcast one write a cycle while the engine is idle
  always_ff @(posedge clk_engine)
    if (rst_engine) begin
      model_write_valid <= 1'b0;
      model_write <= '0;
    end else begin
      model_write_valid <= read_valid && engine_idle;
      model_write <= read_data;
    end

endmodule
