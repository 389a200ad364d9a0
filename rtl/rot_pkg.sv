package rot_pkg;

  // transform length and tile side (32 or 64)
  parameter int POINTS = 64;

  localparam int LOG2_POINTS = $clog2(POINTS);
  localparam int LANES = 8;
  localparam int LANE_BITS = 3;
  localparam int GROUPS = POINTS / LANES;
  localparam int GROUP_BITS = $clog2(GROUPS);
  localparam int TILE_PIXELS = POINTS * POINTS;

  // samples and pixels
  localparam int SAMPLE_BITS = 16;
  localparam int PIXEL_BITS = 12;
  localparam int PIXEL_MAX = (1 << PIXEL_BITS) - 1;
  localparam int WORD_BITS = LANES * SAMPLE_BITS;

  // tile buffers: word address is {line, group}, the line's top bit picks the SRAM
  localparam int LINE_BITS = LOG2_POINTS;
  localparam int BUF_ADDR_BITS = LINE_BITS + GROUP_BITS;
  localparam int SRAM_ADDR_BITS = BUF_ADDR_BITS - 1;
  localparam int SRAM_WORDS = 256;
  localparam int SRAM_PIN_ADDR_BITS = 8;

  // output tile and margin
  localparam int OUT_SIZE = POINTS * 7 / 8;
  localparam int MARGIN_MAX = POINTS - OUT_SIZE;
  localparam int MARGIN_BITS = $clog2(MARGIN_MAX + 1);
  localparam int MARGIN_RESET = MARGIN_MAX / 2;

  // register fields
  localparam int COEF_BITS = 16;
  localparam int COEF_FRACTION = 14;
  localparam int TRANS_BITS = 16;
  localparam int TRANS_FRACTION = 8;

  // line shift in pixels with 8 fraction bits, kept modulo POINTS pixels; a translation is held to the same
  // width, since only these bits reach the shift
  localparam int SHIFT_BITS = LOG2_POINTS + TRANS_FRACTION;

  // phase and tables
  localparam int PHASE_BITS = 10;
  localparam int TABLE_FRACTION = 14;
  localparam int QUARTER = 1 << (PHASE_BITS - 2);

  // buffers
  localparam logic [1:0] BUF_IN_A = 2'd0;
  localparam logic [1:0] BUF_IN_B = 2'd1;
  localparam logic [1:0] BUF_INT_1 = 2'd2;
  localparam logic [1:0] BUF_INT_2 = 2'd3;

  // parameter set of one tile
  typedef struct packed {
    logic [2:0][COEF_BITS-1:0] coef;
    logic [2:0][SHIFT_BITS-1:0] trans;
    logic [MARGIN_BITS-1:0] margin;
  } param_set_t;

  // command that travels with each line through the engine
  typedef struct packed {
    logic [1:0] pass;
    logic [LINE_BITS-1:0] line;
    logic [1:0] dest;
    logic last;
    logic [COEF_BITS-1:0] coef;
    logic [SHIFT_BITS-1:0] trans;
  } line_cmd_t;

endpackage
