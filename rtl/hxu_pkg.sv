// ============================================================================
// hxu_pkg.sv: shared constants of the halo exchange unit
// ============================================================================
package hxu_pkg;

  // --------------------------------------------------------------------------
  // Sizing
  // --------------------------------------------------------------------------
  localparam int LANES = 12;
  localparam int STAGE_DEPTH = 4;
  localparam int RET_DEPTH = 4;
  localparam int RET_DRAIN_CYCLES = 20;
  localparam int RX_FIFO_DEPTH = 16;
  localparam int RETRY_WINDOW = 64;

  // --------------------------------------------------------------------------
  // Widths
  // --------------------------------------------------------------------------
  localparam int SPINOR_BITS = 384;
  localparam int HALF_BITS = 192;
  localparam int SITE_BITS = 10;
  localparam int SLOT_BITS = 9;
  localparam int BEAT_BITS = 64;
  localparam int FLIT_BITS = 256;
  localparam int SEQ_BITS = 7;

  // --------------------------------------------------------------------------
  // Links and faces
  // --------------------------------------------------------------------------
  localparam int NUM_LINKS = 8;
  localparam int NUM_DIMS = 4;
  localparam int DIM_X = 0;
  localparam int DIM_Y = 1;
  localparam int DIM_Z = 2;
  localparam int DIM_T = 3;

  // --------------------------------------------------------------------------
  // Flit fields
  // --------------------------------------------------------------------------
  localparam logic [2:0] KIND_DATA = 3'd1;
  localparam logic [2:0] KIND_ACK = 3'd2;
  localparam logic [2:0] KIND_INIT_REQUEST = 3'd4;
  localparam logic [2:0] KIND_INIT_ANSWER = 3'd5;
  localparam logic [2:0] KIND_INIT_CONFIRM = 3'd6;

  localparam int FLIT_KIND_LSB = 0;
  localparam int FLIT_SEQ_LSB = 3;
  localparam int FLIT_ACK_LSB = 10;
  localparam int FLIT_NAK_BIT = 17;
  localparam int FLIT_EXCH_BIT = 18;
  localparam int FLIT_INDEX_LSB = 19;
  localparam int FLIT_PAYLOAD_LSB = 32;
  localparam int FLIT_CRC_LSB = 224;

  localparam logic [31:0] INIT_MARKER = 32'h9E37_79B9;
  localparam int FLIT_POSITION_LSB = 64;
  localparam logic [31:0] CRC_POLY = 32'h04C1_1DB7;
  localparam logic [31:0] CRC_PRESET = 32'hFFFF_FFFF;

  localparam int ACK_IDLE_CYCLES = 2;
  localparam int ANSWER_DELAY_CYCLES = 12;
  localparam logic [15:0] TIMEOUT_RESET = 16'd256;

  // --------------------------------------------------------------------------
  // Configuration addresses
  // --------------------------------------------------------------------------
  localparam logic [9:0] CFG_FACE_BASE = 10'h000;
  localparam logic [3:0] FACE_REG_BASE = 4'd0;
  localparam logic [3:0] FACE_REG_STRIDE0 = 4'd1;
  localparam logic [3:0] FACE_REG_STRIDE1 = 4'd2;
  localparam logic [3:0] FACE_REG_STRIDE2 = 4'd3;
  localparam logic [3:0] FACE_REG_COUNT0 = 4'd4;
  localparam logic [3:0] FACE_REG_COUNT1 = 4'd5;
  localparam logic [3:0] FACE_REG_COUNT2 = 4'd6;
  localparam logic [3:0] FACE_REG_PARITY = 4'd7;
  localparam logic [3:0] FACE_REG_ORIGIN = 4'd8;
  localparam logic [3:0] FACE_REG_SEND_COUNT = 4'd9;
  localparam logic [3:0] FACE_REG_RECEIVE_COUNT = 4'd10;
  localparam logic [3:0] FACE_REG_EXCHANGE_COUNT = 4'd11;
  localparam logic [9:0] CFG_BANK_MASK0 = 10'h080;
  localparam logic [9:0] CFG_BANK_MASK1 = 10'h081;
  localparam logic [9:0] CFG_START = 10'h090;
  localparam logic [9:0] CFG_LINK_BASE = 10'h100;
  localparam logic [8:0] LINK_REG_DIM = 9'd0;
  localparam logic [8:0] LINK_REG_TIMEOUT = 9'd1;
  localparam logic [8:0] LINK_REG_START = 9'd2;

  localparam logic [7:0] BANK_MASK0_RESET = 8'h02;
  localparam logic [7:0] BANK_MASK1_RESET = 8'h01;

  // --------------------------------------------------------------------------
  // Link port
  // --------------------------------------------------------------------------
  localparam logic [1:0] LINK_DOWN = 2'd0;
  localparam logic [1:0] LINK_ANSWERING = 2'd1;
  localparam logic [1:0] LINK_UP = 2'd2;

  localparam int FLIT_BEATS = 4;
  localparam int CRC_DATA_BITS = 224;
  localparam int TX_CREDIT_BITS = 6;
  localparam int RETRY_ADDR_BITS = 6;

endpackage
