// ============================================================================
// pce_pkg.sv  Kiwano-PCE sizes, codes and field positions
// ============================================================================

package pce_pkg;

  // ---------------------------------------------------------------- sizing
  // Counter bins per pin, the design's one sizing parameter (1 to 16)
  localparam int BINS_PER_PIN = 1;

  // ---------------------------------------------------------------- channel word
  localparam int LANES     = 8;
  localparam int DQ_PINS   = 16;
  localparam int DBI_PINS  = 2;
  localparam int EDC_PINS  = 2;
  localparam int PINS      = DQ_PINS + DBI_PINS + EDC_PINS;
  localparam int UIS       = 16;
  localparam int WORD_BITS = PINS * UIS;
  localparam int VEC_BITS  = DQ_PINS * UIS;
  localparam int PIN_DBI0  = 16;
  localparam int PIN_EDC0  = 18;

  // ---------------------------------------------------------------- addresses
  localparam int ADDR_BITS  = 24;
  localparam int STAMP_BITS = 20;

  // ---------------------------------------------------------------- broadcast bus
  localparam int BC_BITS = VEC_BITS + ADDR_BITS;

  // ---------------------------------------------------------------- TX flow control
  // A lane's TX FIFO holds TX_ENTRIES words. Its tx_room is high while the
  // words it has counted (entries in use as its writer sees them, the word
  // at push and the token at push_next) are at most TX_ROOM_WORDS. A token
  // granted in cycle g is a lane's push_next in cycle g + 4, and the grant
  // in cycle g sees tx_room as the lane set it at edge g - 2 (the top's room
  // relay and room_ok registers), so that tx_room leaves out the tokens
  // granted in the TX_ROOM_WINDOW cycles before g. The top grants a token
  // only while at most TX_ENTRIES - 1 - TX_ROOM_WORDS were granted in those
  // cycles, so no push finds the FIFO full (interface specification,
  // section 4.3).
  localparam int TX_ENTRIES     = 8;
  localparam int TX_ROOM_WORDS  = 4;
  localparam int TX_ROOM_WINDOW = 6;

  typedef enum logic [1:0] {
    BC_CONFIG = 2'd0,
    BC_READ   = 2'd1,
    BC_WRITE  = 2'd2,
    BC_START  = 2'd3
  } bc_kind_t;

  // config packet fields on bc_data
  localparam int BC_MASK_LSB = 272;
  localparam int BC_OP_LSB   = 270;
  localparam int BC_REG_LSB  = 256;

  typedef enum logic [1:0] {
    CFG_WRITE = 2'd0,
    CFG_READ  = 2'd1
  } cfg_op_t;

  // start token flags on bc_data
  localparam int START_READ_GEN  = 0;
  localparam int START_WRITE_GEN = 1;
  localparam int START_FLUSH     = 2;

  // ---------------------------------------------------------------- upstream bus
  typedef enum logic {
    UP_RECORD   = 1'b0,
    UP_RESPONSE = 1'b1
  } up_kind_t;

  // ---------------------------------------------------------------- patterns
  typedef enum logic [2:0] {
    PAT_WALK1   = 3'd0,
    PAT_CHECKER = 3'd1,
    PAT_ALT     = 3'd2,
    PAT_PRBS15  = 3'd3,
    PAT_PRBS31  = 3'd4,
    PAT_VECTOR  = 3'd5
  } pattern_t;

  // ---------------------------------------------------------------- lane registers
  localparam logic [7:0] LREG_CTRL       = 8'h00;
  localparam logic [7:0] LREG_MASK       = 8'h01;
  localparam logic [7:0] LREG_SEED       = 8'h02;
  localparam logic [7:0] LREG_PHY        = 8'h03;
  localparam logic [7:0] LREG_STATUS     = 8'h04;
  localparam logic [7:0] LREG_WORDS      = 8'h05;
  localparam logic [7:0] LREG_FAIL_WORDS = 8'h06;
  localparam logic [7:0] LREG_CLEAR      = 8'h07;
  localparam logic [7:0] LREG_FAIL_MAP   = 8'h08;
  localparam logic [7:0] LREG_FIRST_WORD = 8'h10;
  localparam logic [7:0] LREG_FIRST_INFO = 8'h15;
  localparam logic [7:0] LREG_EDC_FAIL_WORDS = 8'h16;
  localparam logic [7:0] LREG_COUNT      = 8'h20;

endpackage
