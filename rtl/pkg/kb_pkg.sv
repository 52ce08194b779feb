// Shared types and sizes
package kb_pkg;

  // geometry
  localparam int SCALES = 9;
  localparam int MAX_WIDTH = 1280;
  localparam int MAX_HEIGHT = 720;
  localparam int WINDOW = 24;

  // cascade
  localparam int MAX_STAGES = 256;
  localparam int EARLY_STAGES = 8;
  localparam int LATE_LANES = 4;
  localparam int LATE_PORT_A_LANES = (LATE_LANES + 1) / 2;
  localparam int LANE_BUS_LANES = 4;
  localparam int LATE_TABLE_RAMS = 31;
  localparam int STAGES_PER_TABLE_RAM = 8;

  // late segments: window rows, windows and band tile rows at most
  localparam int LATE_SEGMENT_ROWS = 9;
  localparam int LATE_SEGMENT_WINDOWS = 128;
  localparam int LATE_GROUP_ROWS = 8;
  localparam int LATE_BAND_TILE_ROWS = 8;

  // strip depth per scale, rows
  function automatic int strip_rows(input int scale);
    case (scale)
      0, 1: return 64;
      default: return 32;
    endcase
  endfunction

  typedef logic [3:0] scale_t;
  typedef logic [10:0] column_t;
  typedef logic [9:0] row_t;
  typedef logic signed [17:0] score_t;
  typedef logic signed [8:0] response_t;
  typedef logic [31:0] frame_number_t;

  // frame header flags
  localparam int FLAG_WITHHELD = 0;
  localparam int FLAG_LATE = 1;
  localparam int FLAG_OVERRUN = 2;
  localparam int FLAG_MALFORMED = 3;
  localparam int FLAG_DETECTION_LIMIT = 4;
  localparam int FLAG_NO_MODEL = 5;
  localparam int FLAG_PREVIOUS_LOST = 6;
  localparam int FLAG_ENGINE_ABORT = 7;
  typedef logic [15:0] frame_flags_t;

  // per-frame configuration, captured at frame start
  typedef struct packed {
    logic [SCALES-1:0][10:0] width;
    logic [SCALES-1:0][9:0] height;
    logic [8:0] stage_count;
    logic [9:0] black_level;
    logic [11:0] gain;
    logic scan_enable;
  } frame_config_t;

  // engine settings from the control domain
  typedef struct packed {
    logic [8:0] stage_count;
    logic [9:0] black_level;
    logic [11:0] gain;
    logic scan_enable;
  } engine_setting_t;

  // scale sizes of one frame, scale 0 being the input size
  typedef struct packed {
    logic [SCALES-1:0][10:0] width;
    logic [SCALES-1:0][9:0] height;
  } geometry_t;

  // A frame's sizes travel to the engine beside its START mark, tagged with
  // the low bits of its frame number.
  localparam int GEOMETRY_TAG_BITS = 4;

  typedef struct packed {
    logic [GEOMETRY_TAG_BITS-1:0] tag;
    geometry_t geometry;
  } tagged_geometry_t;

  // one pixel of a scale's row stream
  typedef struct packed {
    logic [7:0] luma;
    logic first_column;
    logic last_column;
    logic first_row;
    logic last_row;
  } pixel_t;

  // stage parameter, same layout as the STAGE_PARAM register
  typedef struct packed {
    logic h2;
    logic w2;
    logic [4:0] y;
    logic [4:0] x;
    score_t threshold;
  } stage_param_t;

  // model write, engine side of the loader
  typedef enum logic [1:0] {
    MODEL_PARAM = 2'd0,
    MODEL_RESPONSE_PAIR = 2'd1,
    MODEL_STAGE_COUNT = 2'd2
  } model_write_kind_t;

  typedef struct packed {
    model_write_kind_t kind;
    logic [7:0] stage;
    logic [6:0] pair;
    logic [31:0] data;
  } model_write_t;

  // window with its score: survivor, raw detection
  typedef struct packed {
    scale_t scale;
    column_t x;
    row_t y;
    score_t score;
  } window_t;

  // scanner output: a survivor of stage 7, or the end of a window row
  typedef struct packed {
    logic row_end;
    window_t window;
  } survivor_t;

  // strip tile: 4 rows by 8 columns, rows and columns aligned
  localparam int TILE_ROWS = 4;
  localparam int TILE_COLUMNS = 8;
  localparam int TILE_BITS = TILE_ROWS * TILE_COLUMNS * 8;

  typedef struct packed {
    scale_t scale;
    logic [7:0] tile_row;
    logic [7:0] tile_column;
  } tile_request_t;

  typedef logic [TILE_BITS-1:0] tile_data_t;

  // cycles from an accepted tile request to its data at the reader
  localparam int TILE_LATENCY = 4;

  // strip ports of the crossbar: scale 0, scales 1 and 2, scales 3 and 4 by tile column parity, scales 5 to 8
  localparam int STRIP_PORTS = 7;
  localparam int STRIP_LATENCY = 2;
  localparam logic [STRIP_PORTS-1:0] PORT_TWO_CYCLES = 7'b0000000;

  // cycles from a late-table request to its response at the lane
  localparam int LATE_TABLE_LATENCY = 3;

  // frame marks of the luma stream
  typedef enum logic [1:0] {
    MARK_START = 2'd0,
    MARK_END = 2'd1,
    MARK_ABORT = 2'd2
  } mark_kind_t;

  typedef struct packed {
    mark_kind_t kind;
    frame_number_t frame_number;
    logic malformed;
  } frame_mark_t;

  // engine frame report to the control domain
  typedef struct packed {
    frame_number_t frame_number;
    frame_flags_t flags;
    logic [15:0] raw_detections;
    logic [31:0] early_evaluations;
    logic [31:0] late_evaluations;
  } frame_report_t;

  // luma statistics of a complete frame, engine to control
  typedef struct packed {
    logic [31:0] luma_sum;
    logic [35:0] luma_squares;
  } luma_report_t;

  // input frame measurements, capture to control
  typedef struct packed {
    logic [15:0] line_period;
    logic [15:0] line_count;
    logic malformed;
  } capture_report_t;

  // header sent, output to control
  typedef struct packed {
    frame_number_t frame_number;
    frame_flags_t flags;
    logic [15:0] record_count;
  } header_report_t;

  // capture and output configuration, taken up at frame start
  typedef struct packed {
    logic [SCALES-1:0][10:0] width;
    logic [SCALES-1:0][9:0] height;
    logic [11:0] fv_filter;
  } capture_config_t;

  typedef struct packed {
    logic [10:0] width;
    logic [9:0] height;
    logic [5:0] gap;
    logic previous_lost;
  } output_config_t;

endpackage
