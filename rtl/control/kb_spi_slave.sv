// SPI register bus slave
module kb_spi_slave (
  input  logic clk,
  input  logic rst,
  input  logic rst_async,

  input  logic spi_sck,
  input  logic spi_cs_n,
  input  logic spi_mosi,
  output logic spi_miso,
  output logic spi_miso_enable,

  output logic write_valid,
  output logic [15:0] write_address,
  output logic [31:0] write_data,
  output logic read_valid,
  output logic [15:0] read_address,
  input  logic [31:0] read_data
);

  localparam logic [7:0] WRITE_COMMAND = 8'h02;
  localparam logic [7:0] READ_COMMAND = 8'h03;

  // Arm a transfer at the falling CS_N only if the control domain is out of
  // reset. The sampled reset can be metastable for a transfer that starts
  // exactly at its release, which then is either served whole or ignored.
  logic armed;
  logic clear;

  always_ff @(negedge spi_cs_n or posedge rst_async)
    if (rst_async) armed <= 1'b0;
    else armed <= !rst;

  // Clear the shift state asynchronously while CS_N is high. The first SCK
  // edge must come after the clear has been released in every flop.
  assign clear = spi_cs_n | !armed;

  typedef enum logic [2:0] {
    COMMAND,
    ADDRESS,
    DUMMY,
    DATA,
    IGNORE
  } phase_t;

  phase_t phase;
  logic [4:0] count;
  logic [30:0] shift;
  logic [31:0] received;
  logic is_read;
  logic [15:0] address;
  logic [31:0] transmit;
  logic [31:0] read_held;

  assign received = {shift[30:0], spi_mosi};

  // shift state
  always_ff @(posedge spi_sck or posedge clear)
    if (clear) begin
      phase <= COMMAND;
      count <= '0;
      shift <= '0;
      is_read <= 1'b0;
      address <= '0;
      transmit <= '0;
    end else begin
      shift <= received[30:0];
      count <= count + 1'b1;
      transmit <= {transmit[30:0], 1'b0};
      case (phase)
        COMMAND:
          if (count == 5'd7) begin
            count <= '0;
            is_read <= received[7:0] == READ_COMMAND;
            if (received[7:0] == WRITE_COMMAND || received[7:0] == READ_COMMAND) phase <= ADDRESS;
            else phase <= IGNORE;
          end

        ADDRESS:
          if (count == 5'd15) begin
            count <= '0;
            address <= received[15:0];
            if (is_read) phase <= DUMMY;
            else phase <= DATA;
          end

        DUMMY:
          if (count == 5'd7) begin
            count <= '0;
            transmit <= read_held;
            phase <= DATA;
          end

        DATA:
          if (count == 5'd31) begin
            address <= address + 1'b1;
            if (is_read) transmit <= read_held;
          end

        default:
          count <= '0;
      endcase
    end

  // word events
  logic write_now;
  logic read_now;
  logic [15:0] read_next;

  assign write_now = phase == DATA && count == 5'd31 && !is_read;

  always_comb begin
    read_now = 1'b0;
    read_next = address;
    if (phase == ADDRESS && count == 5'd15 && is_read) begin
      read_now = 1'b1;
      read_next = received[15:0];
    end else if (phase == DUMMY && count == 5'd7) begin
      read_now = 1'b1;
      read_next = address + 16'd1;
    end else if (phase == DATA && count == 5'd31 && is_read) begin
      read_now = 1'b1;
      read_next = address + 16'd2;
    end
  end

  // Keep the toggles and held words out of the CS_N clear, so that a rising
  // CS_N never looks like a new word to the control domain.
  logic write_toggle;
  logic [15:0] write_held_address;
  logic [31:0] write_held_data;
  logic read_toggle;
  logic [15:0] read_held_address;

  always_ff @(posedge spi_sck or posedge rst_async)
    if (rst_async) begin
      write_toggle <= 1'b0;
      write_held_address <= '0;
      write_held_data <= '0;
      read_toggle <= 1'b0;
      read_held_address <= '0;
    end else begin
      if (write_now) begin
        write_toggle <= !write_toggle;
        write_held_address <= address;
        write_held_data <= received;
      end
      if (read_now) begin
        read_toggle <= !read_toggle;
        read_held_address <= read_next;
      end
    end

  // Start the shift state, spi_miso, the toggles and the held words at their
  // reset values in simulation. Their clear and reset are high from time
  // zero, so no edge reaches them before the first transfer, while the device
  // starts them at these values. Synthesis leaves the block out, because an
  // initial value changes the mapping of these flops.
  // pragma translate_off
  initial begin
    phase = COMMAND;
    count = '0;
    shift = '0;
    is_read = 1'b0;
    address = '0;
    transmit = '0;
    spi_miso = 1'b0;
    write_toggle = 1'b0;
    write_held_address = '0;
    write_held_data = '0;
    read_toggle = 1'b0;
    read_held_address = '0;
  end
  // pragma translate_on

  // MISO changes on the falling edge
  always_ff @(negedge spi_sck or posedge clear)
    if (clear) spi_miso <= 1'b0;
    else spi_miso <= transmit[31];

  assign spi_miso_enable = !spi_cs_n;

  // control side
  logic write_seen;
  logic write_last;
  logic write_pending;
  logic read_seen;
  logic read_last;
  logic read_pending;
  logic read_answer;

  kb_sync write_sync (.clk, .rst, .d(write_toggle), .q(write_seen));
  kb_sync read_sync (.clk, .rst, .d(read_toggle), .q(read_seen));

  // take the held word one cycle after its toggle is seen
  always_ff @(posedge clk)
    if (rst) begin
      write_last <= 1'b0;
      write_pending <= 1'b0;
      write_valid <= 1'b0;
      write_address <= '0;
      write_data <= '0;
      read_last <= 1'b0;
      read_pending <= 1'b0;
      read_valid <= 1'b0;
      read_address <= '0;
      read_answer <= 1'b0;
      read_held <= '0;
    end else begin
      write_last <= write_seen;
      write_pending <= write_seen != write_last;
      write_valid <= write_pending;
      if (write_pending) begin
        write_address <= write_held_address;
        write_data <= write_held_data;
      end

      read_last <= read_seen;
      read_pending <= read_seen != read_last;
      read_valid <= read_pending;
      if (read_pending) read_address <= read_held_address;
      read_answer <= read_valid;
      if (read_answer) read_held <= read_data;
    end

endmodule
