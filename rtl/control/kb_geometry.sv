// Scale size calculation
module kb_geometry
  import kb_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic start,
  input  logic [10:0] width,
  input  logic [9:0] height,
  output logic busy,
  output logic [SCALES-1:0][10:0] widths,
  output logic [SCALES-1:0][9:0] heights
);

  // Side k + 1 is the largest n with 2 n^2 <= T, where T = side(k)^2, that is
  // the integer square root of floor(T / 2). The root is found two bits of
  // the radicand a cycle, and n^2 = floor(T / 2) - remainder gives the next T,
  // so no multiplier or barrel shifter is needed.
  typedef enum logic [1:0] {
    IDLE,
    SQUARE,
    ROOT
  } state_t;

  state_t state;
  logic [3:0] step;
  logic [3:0] scale;
  logic [10:0] start_width;
  logic [9:0] start_height;

  assign busy = state != IDLE;

  // sequence
  always_ff @(posedge clk)
    if (rst) begin
      state <= IDLE;
      step <= '0;
      scale <= '0;
      start_width <= '0;
      start_height <= '0;
    end else begin
      case (state)
        IDLE:
          if (start) begin
            state <= SQUARE;
            step <= '0;
            start_width <= width;
            start_height <= height;
          end

        // eleven cycles to square, then eleven root bits and one load a scale
        SQUARE:
          if (step == 4'd10) begin
            state <= ROOT;
            step <= '0;
            scale <= 4'd1;
          end else begin
            step <= step + 1'b1;
          end

        ROOT:
          if (step == 4'd11) begin
            step <= '0;
            if (scale == 4'(SCALES - 1)) state <= IDLE;
            else scale <= scale + 1'b1;
          end else begin
            step <= step + 1'b1;
          end

        default:
          state <= IDLE;
      endcase
    end

  // one datapath per side
  logic [1:0][SCALES-1:1][10:0] sizes;

  for (genvar d = 0; d < 2; d++) begin : dimension
    logic [10:0] initial_side;
    logic [10:0] side;
    logic [21:0] square;
    logic [21:0] radicand;
    logic [21:0] shifted;
    logic [10:0] remainder;
    logic [10:0] root;
    logic [12:0] partial;
    logic [12:0] trial;
    logic fits;
    logic [12:0] next_remainder;
    logic [21:0] root_square;

    assign initial_side = d == 0 ? start_width : {1'b0, start_height};
    assign partial = {remainder, shifted[21:20]};
    assign trial = {root, 2'b01};
    assign fits = partial >= trial;
    assign next_remainder = fits ? partial - trial : partial;
    assign root_square = radicand - {9'd0, next_remainder};

    always_ff @(posedge clk)
      if (rst) begin
        side <= '0;
        square <= '0;
        radicand <= '0;
        shifted <= '0;
        remainder <= '0;
        root <= '0;
        sizes[d] <= '0;
      end else begin
        case (state)
          IDLE:
            if (start) begin
              side <= d == 0 ? width : {1'b0, height};
              square <= '0;
            end

          // square the side, most significant multiplier bit first
          SQUARE: begin
            square <= (square << 1) + (side[10] ? {11'd0, initial_side} : 22'd0);
            side <= side << 1;
          end

          ROOT:
            if (step == 4'd0) begin
              radicand <= square >> 1;
              shifted <= square >> 1;
              remainder <= '0;
              root <= '0;
            end else begin
              shifted <= shifted << 2;
              remainder <= next_remainder[10:0];
              root <= {root[9:0], fits};
              if (step == 4'd11) begin
                sizes[d] <= {{root[9:0], fits}, sizes[d][SCALES-1:2]};
                square <= root_square;
              end
            end

          default: ;
        endcase
      end
  end

  assign widths[0] = start_width;
  assign heights[0] = start_height;

  for (genvar k = 1; k < SCALES; k++) begin : output_size
    assign widths[k] = sizes[0][k];
    assign heights[k] = sizes[1][k][9:0];
  end

endmodule
