// Engine to output record handoff
module kb_record_handoff
  import kb_pkg::*;
(
  input  logic          engine_clk,
  input  logic          engine_rst,
  input  logic          output_clk,
  input  logic          output_rst,
  input  logic          read_rst,

  // engine side, record fill
  output logic          buffer_ready,
  input  logic          record_write,
  input  logic [9:0]    record_write_address,
  input  logic [31:0]   record_write_word,

  // engine side, commit and answer
  input  logic          commit_valid,
  output logic          commit_ready,
  input  frame_number_t commit_frame,
  input  frame_flags_t  commit_flags,
  input  logic [15:0]   commit_count,
  input  logic [31:0]   commit_crc,
  output logic          answer_seen,
  output frame_number_t answer_seen_frame,
  output logic          answer_seen_accept,

  // output side
  output logic          handoff_valid,
  output frame_number_t handoff_frame,
  output frame_flags_t  handoff_flags,
  output logic [15:0]   handoff_count,
  output logic [31:0]   handoff_crc,
  input  logic [11:0]   record_address,
  output logic [7:0]    record_byte,
  input  logic          answer_valid,
  input  logic          answer_accept
);

  typedef enum logic [1:0] {
    BUFFER_FREE,
    BUFFER_PENDING,
    BUFFER_HELD
  } buffer_state_t;

  // record RAM, a word write port on the engine clock and a word read port on the output clock
  logic [31:0] record_ram [2048];
  logic [31:0] record_word;
  logic [1:0]  record_lane;

  // engine side state
  buffer_state_t buffer_state [2];
  logic          fill_buffer;
  logic          fill_dirty;
  logic          pending;
  logic          request_toggle;
  logic          request_buffer;
  frame_number_t request_frame;
  frame_flags_t  request_flags;
  logic [15:0]   request_count;
  logic [31:0]   request_crc;
  logic [1:0]    answer_sync;
  logic          answer_toggle_seen;

  // output side state
  logic [1:0]    request_sync;
  logic          request_toggle_seen;
  logic          handoff_buffer;
  logic          read_buffer;
  logic          answer_toggle;
  frame_number_t answer_frame;
  logic          answer_accepted;

  logic commit_fire;
  logic answer_arrived;
  logic answer_matches;

  assign buffer_ready = !engine_rst && buffer_state[fill_buffer] == BUFFER_FREE;
  assign commit_ready = buffer_ready && !pending;
  assign commit_fire = commit_valid && commit_ready;

  // write records into the fill buffer
  always_ff @(posedge engine_clk) begin
    if (record_write && buffer_ready)
      record_ram[{fill_buffer, record_write_address}] <= record_write_word;
  end

  // synchronize the answer toggle
  always_ff @(posedge engine_clk) begin
    if (engine_rst) begin
      answer_sync <= '0;
      answer_toggle_seen <= 1'b0;
    end else begin
      answer_sync <= {answer_sync[0], answer_toggle};
      answer_toggle_seen <= answer_sync[1];
    end
  end

  assign answer_arrived = answer_sync[1] != answer_toggle_seen;
  assign answer_matches = answer_arrived && pending && answer_frame == request_frame;

  // answer fields are stable from the toggle until the next handoff, so they are sampled here without a synchronizer
  always_ff @(posedge engine_clk) begin
    if (engine_rst) begin
      answer_seen <= 1'b0;
      answer_seen_frame <= '0;
      answer_seen_accept <= 1'b0;
    end else begin
      answer_seen <= answer_matches;
      if (answer_matches) begin
        answer_seen_frame <= answer_frame;
        answer_seen_accept <= answer_accepted;
      end
    end
  end

  // track buffers and the outstanding request
  always_ff @(posedge engine_clk) begin
    if (engine_rst) begin
      buffer_state[0] <= BUFFER_FREE;
      buffer_state[1] <= BUFFER_FREE;
      fill_buffer <= 1'b0;
      fill_dirty <= 1'b0;
      pending <= 1'b0;
      request_toggle <= 1'b0;
      request_buffer <= 1'b0;
      request_frame <= '0;
      request_flags <= '0;
      request_count <= '0;
      request_crc <= '0;
    end else begin
      if (record_write && buffer_ready)
        fill_dirty <= 1'b1;

      // move an untouched fill pointer off a held buffer
      if (!fill_dirty && !commit_fire && buffer_state[fill_buffer] != BUFFER_FREE
          && buffer_state[!fill_buffer] == BUFFER_FREE)
        fill_buffer <= !fill_buffer;

      if (commit_fire) begin
        buffer_state[fill_buffer] <= BUFFER_PENDING;
        fill_buffer <= !fill_buffer;
        fill_dirty <= 1'b0;
        pending <= 1'b1;
        request_toggle <= !request_toggle;
        request_buffer <= fill_buffer;
        request_frame <= commit_frame;
        request_flags <= commit_flags;
        request_count <= commit_count;
        request_crc <= commit_crc;
      end

      // an accepted buffer stays held until the output accepts a later one
      if (answer_matches) begin
        pending <= 1'b0;
        if (answer_accepted) begin
          buffer_state[request_buffer] <= BUFFER_HELD;
          if (buffer_state[!request_buffer] == BUFFER_HELD)
            buffer_state[!request_buffer] <= BUFFER_FREE;
        end else begin
          buffer_state[request_buffer] <= BUFFER_FREE;
        end
      end
    end
  end

  // synchronize the request toggle and capture the held fields
  always_ff @(posedge output_clk) begin
    if (output_rst) begin
      request_sync <= '0;
      request_toggle_seen <= 1'b0;
      handoff_valid <= 1'b0;
      handoff_frame <= '0;
      handoff_flags <= '0;
      handoff_count <= '0;
      handoff_crc <= '0;
      handoff_buffer <= 1'b0;
      answer_toggle <= 1'b0;
      answer_frame <= '0;
      answer_accepted <= 1'b0;
    end else begin
      request_sync <= {request_sync[0], request_toggle};

      if (request_sync[1] != request_toggle_seen) begin
        request_toggle_seen <= request_sync[1];
        handoff_valid <= 1'b1;
        handoff_frame <= request_frame;
        handoff_flags <= request_flags;
        handoff_count <= request_count;
        handoff_crc <= request_crc;
        handoff_buffer <= request_buffer;
      end else if (answer_valid && handoff_valid) begin
        handoff_valid <= 1'b0;
        answer_toggle <= !answer_toggle;
        answer_frame <= handoff_frame;
        answer_accepted <= answer_accept;
      end
    end
  end

  // Keep the buffer being read through a crossing reset, which comes with an
  // engine reset alone while the output may still be sending its records
  always_ff @(posedge output_clk) begin
    if (read_rst)
      read_buffer <= 1'b0;
    else if (!output_rst && request_sync[1] == request_toggle_seen && answer_valid && handoff_valid && answer_accept)
      read_buffer <= handoff_buffer;
  end

  // read one byte per output clock, picked from its word after the block RAM
  always_ff @(posedge output_clk) begin
    record_word <= record_ram[{read_buffer, record_address[11:2]}];
    record_lane <= record_address[1:0];
  end

  assign record_byte = record_word[8 * record_lane +: 8];

endmodule
