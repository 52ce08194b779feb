// Sensor clock monitor and restart
module kb_clock_monitor #(
  parameter int ACTIVITY_TIMEOUT = 32,
  parameter int RESTART_CYCLES = 50_000,
  parameter int LOCK_TIMEOUT = 1_000_000,
  parameter int LOCK_STABLE = 64
) (
  input  logic clk,
  input  logic rst,
  input  logic rst_request,
  input  logic sensor_pclk,
  input  logic sensor_pll_lock,
  output logic sensor_active,
  output logic sensor_locked,
  output logic sensor_pll_reset,
  output logic loss_hold,
  output logic loss_event
);

  // divide the raw sensor clock by 8
  logic sensor_rst;
  logic [2:0] divider;

  kb_reset_sync divider_reset (
    .clk(sensor_pclk),
    .rst_request,
    .rst(sensor_rst)
  );

  always_ff @(posedge sensor_pclk)
    if (sensor_rst) divider <= '0;
    else divider <= divider + 1'b1;

  // watch the divided clock for edges
  localparam int QUIET_BITS = $clog2(ACTIVITY_TIMEOUT + 1);
  localparam logic [QUIET_BITS-1:0] QUIET_LIMIT = QUIET_BITS'(ACTIVITY_TIMEOUT);

  logic divided_seen;
  logic divided_last;
  logic [QUIET_BITS-1:0] quiet;

  kb_sync divided_sync (.clk, .rst, .d(divider[2]), .q(divided_seen));
  kb_sync lock_sync (.clk, .rst, .d(sensor_pll_lock), .q(sensor_locked));

  always_ff @(posedge clk)
    if (rst) begin
      divided_last <= 1'b0;
      quiet <= '0;
      sensor_active <= 1'b0;
    end else begin
      divided_last <= divided_seen;
      if (divided_seen != divided_last) begin
        quiet <= '0;
        sensor_active <= 1'b1;
      end else if (quiet == QUIET_LIMIT) begin
        sensor_active <= 1'b0;
      end else begin
        quiet <= quiet + 1'b1;
      end
    end

  // loss and restart sequence
  typedef enum logic [1:0] {
    RUN,
    LOST,
    WAIT_LOCK
  } state_t;

  localparam int TIMER_BITS = $clog2(LOCK_TIMEOUT + RESTART_CYCLES + 1);
  localparam logic [TIMER_BITS-1:0] RESTART_LAST = TIMER_BITS'(RESTART_CYCLES - 1);
  localparam logic [TIMER_BITS-1:0] LOCK_LAST = TIMER_BITS'(LOCK_TIMEOUT - 1);

  localparam int STABLE_BITS = $clog2(LOCK_STABLE + 1);
  localparam logic [STABLE_BITS-1:0] STABLE_LAST = STABLE_BITS'(LOCK_STABLE - 1);

  state_t state;
  logic [TIMER_BITS-1:0] timer;
  logic [STABLE_BITS-1:0] stable;

  always_ff @(posedge clk)
    if (rst) begin
      state <= LOST;
      timer <= '0;
      stable <= '0;
      sensor_pll_reset <= 1'b1;
      loss_hold <= 1'b1;
      loss_event <= 1'b0;
    end else begin
      loss_event <= 1'b0;
      case (state)
        RUN:
          if (!sensor_active || !sensor_locked) begin
            state <= LOST;
            timer <= '0;
            sensor_pll_reset <= 1'b1;
            loss_hold <= 1'b1;
            loss_event <= 1'b1;
          end

        // hold the PLL in reset until the clock has run for RESTART_CYCLES
        LOST:
          if (!sensor_active) begin
            timer <= '0;
          end else if (timer == RESTART_LAST) begin
            state <= WAIT_LOCK;
            timer <= '0;
            stable <= '0;
            sensor_pll_reset <= 1'b0;
          end else begin
            timer <= timer + 1'b1;
          end

        // release the domains after LOCK_STABLE cycles of lock, or restart
        // when LOCK_TIMEOUT cycles pass without that
        WAIT_LOCK:
          if (!sensor_active || timer == LOCK_LAST) begin
            state <= LOST;
            timer <= '0;
            sensor_pll_reset <= 1'b1;
          end else if (sensor_locked && stable == STABLE_LAST) begin
            state <= RUN;
            loss_hold <= 1'b0;
          end else begin
            timer <= timer + 1'b1;
            stable <= sensor_locked ? stable + 1'b1 : '0;
          end

        default:
          state <= LOST;
      endcase
    end

endmodule
