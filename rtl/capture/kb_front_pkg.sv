// Capture and output word formats
package kb_front_pkg;

  // capture-to-engine FIFO, 1024 x 18
  localparam int ENGINE_FIFO_ADDRESS_BITS = 10;

  typedef enum logic [1:0] {
    WORD_PIXEL = 2'd0,
    WORD_START_LOW = 2'd1,
    WORD_START_HIGH = 2'd2,
    WORD_END = 2'd3
  } capture_kind_t;

  typedef struct packed {
    capture_kind_t kind;
    logic [15:0] payload;
  } capture_word_t;

  typedef struct packed {
    logic first_column;
    logic last_column;
    logic first_row;
    logic last_row;
    logic [1:0] unused;
    logic [9:0] sample;
  } capture_pixel_t;

  typedef struct packed {
    logic [13:0] unused;
    logic aborted;
    logic malformed;
  } capture_end_t;

  // capture-to-output FIFO, 512 x 29
  localparam int OUTPUT_FIFO_ADDRESS_BITS = 9;

  typedef struct packed {
    logic [15:0] side;
    logic frame_end;
    logic frame_start;
    logic lv;
    logic [9:0] sample;
  } passthrough_word_t;

  // Words the output waits for at a frame start before it reads on
  localparam int PASSTHROUGH_FILL = 8;

endpackage
