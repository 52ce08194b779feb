// CRC-32 byte engine
module kb_crc32 #(
  parameter int BYTES = 1
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 load,
  input  logic [31:0]          load_value,
  input  logic                 update,
  input  logic [8*BYTES-1:0]   data,
  output logic [31:0]          state
);

  // advance the reflected CRC by BYTES bytes, the low byte first and each byte least significant bit first
  function automatic logic [31:0] next_state(input logic [31:0] current, input logic [8*BYTES-1:0] value);
    logic [31:0] crc;
    crc = current;
    for (int byte_index = 0; byte_index < BYTES; byte_index++) begin
      crc = crc ^ {24'd0, value[8 * byte_index +: 8]};
      for (int bit_index = 0; bit_index < 8; bit_index++)
        crc = crc[0] ? ((crc >> 1) ^ 32'hEDB88320) : (crc >> 1);
    end
    return crc;
  endfunction

  always_ff @(posedge clk) begin
    if (rst)
      state <= 32'hFFFFFFFF;
    else if (load)
      state <= load_value;
    else if (update)
      state <= next_state(state, data);
  end

endmodule
