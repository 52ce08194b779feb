// Reset distribution
module kb_resets (
  input  logic clk_control,
  input  logic clk_capture,
  input  logic clk_engine,
  input  logic clk_output,
  input  logic engine_pll_lock,

  // control-domain hold requests
  input  logic capture_hold,
  input  logic engine_hold,
  input  logic output_hold,

  // domain resets
  output logic rst_control,
  output logic rst_control_async,
  output logic rst_capture,
  output logic rst_engine,
  output logic rst_output,

  // domain reset state, control domain
  output logic capture_in_reset,
  output logic engine_in_reset,
  output logic output_in_reset,

  // crossing ends
  output logic rst_capture_engine_write,
  output logic rst_capture_engine_read,
  output logic rst_capture_output_write,
  output logic rst_capture_output_read,
  output logic rst_engine_output_send,
  output logic rst_engine_output_receive,
  output logic rst_control_engine_send,
  output logic rst_control_engine_receive,
  output logic rst_control_capture_send,
  output logic rst_control_capture_receive,
  output logic rst_control_output_send,
  output logic rst_control_output_receive,
  output logic rst_engine_control_send,
  output logic rst_engine_control_receive,
  output logic rst_capture_control_send,
  output logic rst_capture_control_receive,
  output logic rst_output_control_send,
  output logic rst_output_control_receive
);

  localparam int CONTROL = 0;
  localparam int CAPTURE = 1;
  localparam int ENGINE = 2;
  localparam int OUTPUT = 3;
  localparam int CROSSINGS = 9;

  // sending and receiving domain of each crossing, crossing 0 rightmost
  localparam logic [2*CROSSINGS-1:0] SENDERS = {
    2'(OUTPUT), 2'(CAPTURE), 2'(ENGINE), 2'(CONTROL), 2'(CONTROL), 2'(CONTROL), 2'(ENGINE),
    2'(CAPTURE), 2'(CAPTURE)};
  localparam logic [2*CROSSINGS-1:0] RECEIVERS = {
    2'(CONTROL), 2'(CONTROL), 2'(CONTROL), 2'(OUTPUT), 2'(CAPTURE), 2'(ENGINE), 2'(OUTPUT),
    2'(OUTPUT), 2'(ENGINE)};

  logic [3:0] clocks;
  assign clocks = {clk_output, clk_engine, clk_capture, clk_control};

  // control reset from power-up and the engine PLL lock
  kb_reset_sync #(.STAGES(4)) control_reset (
    .clk(clk_control),
    .rst_request(!engine_pll_lock),
    .rst(rst_control)
  );

  // Use a second, identical synchronizer for every asynchronous use so that
  // rst_control itself is only ever used synchronously.
  kb_reset_sync #(.STAGES(4)) control_reset_copy (
    .clk(clk_control),
    .rst_request(!engine_pll_lock),
    .rst(rst_control_async)
  );

  // Set the hold requests asynchronously so that every domain is reset as
  // soon as the control reset asserts, even with its clock stopped.
  logic [3:0] hold;

  always_ff @(posedge clk_control or posedge rst_control_async)
    if (rst_control_async) hold[3:1] <= '1;
    else hold[3:1] <= {output_hold, engine_hold, capture_hold};

  assign hold[CONTROL] = 1'b0;

  // domain resets
  kb_reset_sync capture_reset (.clk(clk_capture), .rst_request(hold[CAPTURE]), .rst(rst_capture));
  kb_reset_sync engine_reset (.clk(clk_engine), .rst_request(hold[ENGINE]), .rst(rst_engine));
  kb_reset_sync output_reset (.clk(clk_output), .rst_request(hold[OUTPUT]), .rst(rst_output));

  // report domain resets to the control domain
  logic [2:0] in_reset_meta;

  always_ff @(posedge clk_control or posedge rst_control_async)
    if (rst_control_async) begin
      in_reset_meta <= '1;
      {output_in_reset, engine_in_reset, capture_in_reset} <= '1;
    end else begin
      in_reset_meta <= {rst_output, rst_engine, rst_capture};
      {output_in_reset, engine_in_reset, capture_in_reset} <= in_reset_meta;
    end

  // crossing ends, receiver released first
  logic [CROSSINGS-1:0] send_rst;
  logic [CROSSINGS-1:0] receive_rst;

  for (genvar c = 0; c < CROSSINGS; c++) begin : crossing
    localparam logic [1:0] SENDER = SENDERS[2*c +: 2];
    localparam logic [1:0] RECEIVER = RECEIVERS[2*c +: 2];

    logic both_hold;
    logic [3:0] recent_hold;
    logic send_hold;
    logic [1:0] receive_released;

    always_ff @(posedge clk_control or posedge rst_control_async)
      if (rst_control_async) both_hold <= 1'b1;
      else both_hold <= hold[SENDER] | hold[RECEIVER];

    kb_reset_sync receive_end (
      .clk(clocks[RECEIVER]),
      .rst_request(both_hold),
      .rst(receive_rst[c])
    );

    always_ff @(posedge clk_control or posedge rst_control_async)
      if (rst_control_async) receive_released <= '0;
      else receive_released <= {receive_released[0], !receive_rst[c]};

    // Keep the sender held until the receiver's release has come back. The
    // recent holds cover the synchronizer delay after a short hold request.
    always_ff @(posedge clk_control or posedge rst_control_async)
      if (rst_control_async) begin
        recent_hold <= '1;
        send_hold <= 1'b1;
      end else begin
        recent_hold <= {recent_hold[2:0], hold[SENDER] | hold[RECEIVER]};
        send_hold <= hold[SENDER] | hold[RECEIVER] | (|recent_hold) | !receive_released[1];
      end

    kb_reset_sync send_end (
      .clk(clocks[SENDER]),
      .rst_request(send_hold),
      .rst(send_rst[c])
    );
  end

  assign {rst_capture_engine_read, rst_capture_engine_write} = {receive_rst[0], send_rst[0]};
  assign {rst_capture_output_read, rst_capture_output_write} = {receive_rst[1], send_rst[1]};
  assign {rst_engine_output_receive, rst_engine_output_send} = {receive_rst[2], send_rst[2]};
  assign {rst_control_engine_receive, rst_control_engine_send} = {receive_rst[3], send_rst[3]};
  assign {rst_control_capture_receive, rst_control_capture_send} = {receive_rst[4], send_rst[4]};
  assign {rst_control_output_receive, rst_control_output_send} = {receive_rst[5], send_rst[5]};
  assign {rst_engine_control_receive, rst_engine_control_send} = {receive_rst[6], send_rst[6]};
  assign {rst_capture_control_receive, rst_capture_control_send} = {receive_rst[7], send_rst[7]};
  assign {rst_output_control_receive, rst_output_control_send} = {receive_rst[8], send_rst[8]};

endmodule
