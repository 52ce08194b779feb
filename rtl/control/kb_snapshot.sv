// Handshake snapshot crossing
module kb_snapshot #(
  parameter int WIDTH = 8,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0,
  parameter bit BUFFERED = 1'b0
) (
  input  logic clk_send,
  input  logic rst_send,
  input  logic send_valid,
  output logic send_ready,
  input  logic [WIDTH-1:0] send_data,

  input  logic clk_receive,
  input  logic rst_receive,
  output logic receive_update,
  output logic [WIDTH-1:0] receive_data
);

  logic request;
  logic request_seen;
  logic acknowledge;
  logic acknowledge_seen;
  logic [WIDTH-1:0] held;
  logic idle;
  logic start;
  logic [WIDTH-1:0] start_data;

  assign idle = request == acknowledge_seen;

  // offer data directly, or through one buffer slot that the latest offer overwrites
  if (BUFFERED) begin : buffer
    logic pending;
    logic [WIDTH-1:0] pending_data;

    always_ff @(posedge clk_send)
      if (rst_send) begin
        pending <= 1'b0;
        pending_data <= '0;
      end else if (send_valid) begin
        pending <= 1'b1;
        pending_data <= send_data;
      end else if (idle) begin
        pending <= 1'b0;
      end

    assign send_ready = !rst_send;
    assign start = pending && idle;
    assign start_data = pending_data;
  end else begin : direct
    assign send_ready = !rst_send && idle;
    assign start = send_valid && send_ready;
    assign start_data = send_data;
  end

  // send side: hold the data, then toggle the request
  always_ff @(posedge clk_send)
    if (rst_send) begin
      request <= 1'b0;
      held <= RESET_VALUE;
    end else if (start) begin
      request <= !request;
      held <= start_data;
    end

  kb_sync acknowledge_sync (
    .clk(clk_send),
    .rst(rst_send),
    .d(acknowledge),
    .q(acknowledge_seen)
  );

  // receive side: copy the held data once the toggle arrives
  kb_sync request_sync (
    .clk(clk_receive),
    .rst(rst_receive),
    .d(request),
    .q(request_seen)
  );

  always_ff @(posedge clk_receive)
    if (rst_receive) begin
      acknowledge <= 1'b0;
      receive_update <= 1'b0;
      receive_data <= RESET_VALUE;
    end else begin
      receive_update <= request_seen != acknowledge;
      if (request_seen != acknowledge) begin
        acknowledge <= request_seen;
        receive_data <= held;
      end
    end

endmodule
