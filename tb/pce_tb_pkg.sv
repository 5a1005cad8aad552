// ============================================================================
// pce_tb_pkg.sv  Testbench state shared by the bench and its models
// ============================================================================

`timescale 1ns/1ps

package pce_tb_pkg;

  import pce_pkg::*;

  typedef logic [WORD_BITS-1:0] word_t;
  typedef logic [VEC_BITS-1:0]  vec_t;
  typedef logic [ADDR_BITS-1:0] addr_t;

  // ---------------------------------------------------------------- register map
  localparam logic [30:0] CASE_SEED = 31'h2A5F0C31;

  // top registers
  localparam logic [15:0] TREG_TEST_CTRL     = 16'h00;
  localparam logic [15:0] TREG_TEST_COUNT    = 16'h01;
  localparam logic [15:0] TREG_TEST_ADDR     = 16'h02;
  localparam logic [15:0] TREG_READ_DELAY    = 16'h03;
  localparam logic [15:0] TREG_WRITE_LEAD    = 16'h04;
  localparam logic [15:0] TREG_STOP_EN       = 16'h05;
  localparam logic [15:0] TREG_LANE_EN       = 16'h06;
  localparam logic [15:0] TREG_STATUS        = 16'h07;
  localparam logic [15:0] TREG_SWEEP         = 16'h08;
  localparam logic [15:0] TREG_SWEEP_DRAIN   = 16'h09;
  localparam logic [15:0] TREG_SWEEP_INVALID = 16'h0A;
  localparam logic [15:0] TREG_LOG_COUNT     = 16'h10;

  // link opcodes
  localparam logic [7:0] OP_TOP_WRITE  = 8'h01;
  localparam logic [7:0] OP_TOP_READ   = 8'h02;
  localparam logic [7:0] OP_LANE_WRITE = 8'h03;
  localparam logic [7:0] OP_LANE_READ  = 8'h04;
  localparam logic [7:0] OP_VEC_WRITE  = 8'h05;
  localparam logic [7:0] OP_VEC_READ   = 8'h06;
  localparam logic [7:0] OP_LOG_READ   = 8'h07;
  localparam logic [7:0] OP_MAP_READ   = 8'h08;
  localparam logic [7:0] OP_COMMAND    = 8'h09;

  // COMMAND bits
  localparam logic [31:0] CMD_START      = 32'h01;
  localparam logic [31:0] CMD_STOP       = 32'h02;
  localparam logic [31:0] CMD_CLEAR_HALT = 32'h04;
  localparam logic [31:0] CMD_SWEEP      = 32'h08;
  localparam logic [31:0] CMD_CLEAR_LOGS = 32'h10;

  // lane STATUS bits
  localparam int ST_RX_RESET    = 0;
  localparam int ST_TX_RESET    = 1;
  localparam int ST_OVERRUN     = 2;
  localparam int ST_UNDERRUN    = 3;
  localparam int ST_OVERFLOW    = 4;
  localparam int ST_FAIL        = 5;
  localparam int ST_EDC_FAIL    = 6;
  localparam int ST_TX_DROP     = 7;
  localparam int ST_ARMED       = 16;
  localparam int ST_QUEUE_EMPTY = 17;
  localparam int ST_TX_EMPTY    = 18;

  // ---------------------------------------------------------------- bench controls
  bit          clocks_go     = 0;
  real         core_period   = 0.7407;
  real         phy_start_ns [LANES];
  real         rx_phase_ns  [LANES];
  real         wd_phase_ns  [LANES];
  int          backpressure  = 0;
  bit          link_check    = 0;
  bit          fclk_check    = 0;
  int          responses_due = 0;
  logic [63:0] response_words [$];
  bit [LANES-1:0] flush_due  = '0;
  longint      core_edges    = 0;

  // ---------------------------------------------------------------- loop bounds
  // Bounds held in variables keep Verilator from unrolling the loops, which
  // would copy every task called inside them.
  int lane_count = LANES;
  int pin_count  = PINS;
  int ui_count   = UIS;
  int byte_count = 2;
  int byte_width = 8;
  int part_count = WORD_BITS / 64;

  // ---------------------------------------------------------------- errors
  int errors = 0;

  function automatic void fail(input string text);
    errors++;
    $display("CHECK FAIL: at %0t: %s", $realtime, text);
  endfunction

  // ---------------------------------------------------------------- channel settings
  real    read_latency_ns  [LANES] = '{default: 12.0};
  real    write_latency_ns [LANES] = '{default: 24.0};
  int     edc_delay        [LANES] = '{default: 0};
  bit     late_check       [LANES] = '{default: 1'b1};
  bit     pair_check       [LANES] = '{default: 1'b1};
  bit     flush_pending    [LANES] = '{default: 1'b0};
  real    late_after       [LANES] = '{default: 0.0};
  longint hold_until       [LANES] = '{default: 0};
  bit     eye_en           [LANES] = '{default: 1'b0};
  logic [5:0] eye_dly      [LANES];
  logic [5:0] eye_vref     [LANES];
  bit     channel_check    = 0;
  bit     take_commands    = 0;

  // ---------------------------------------------------------------- channel state
  typedef struct {
    bit     valid;
    bit     first;
    addr_t  addr;
    word_t  data;
    word_t  clean;
    longint cycle;
    real    at;
  } entry_t;

  word_t  mem       [LANES][addr_t];
  word_t  expect_wr [LANES][addr_t];
  word_t  inject    [LANES][addr_t];
  entry_t entries   [LANES][$];

  longint rx_cycle       [LANES];
  longint first_cycle    [LANES];
  longint last_cycle     [LANES];
  int     words_sent     [LANES] = '{default: 0};
  int     paired         [LANES] = '{default: 0};
  int     flushes        [LANES] = '{default: 0};
  int     tx_words       [LANES] = '{default: 0};
  real    first_flush_at [LANES];
  real    first_word_at  [LANES];
  int     eye_hits       [LANES] = '{default: 0};
  int     staged_count   [LANES] = '{default: 0};
  int     reads_due      [LANES] = '{default: 0};
  int     write_checks   [LANES] = '{default: 0};

  function automatic void clear_log(input int lane);
    entries[lane].delete();
    first_cycle[lane] = -1;
    last_cycle[lane]  = -1;
    words_sent[lane]  = 0;
  endfunction

  // ---------------------------------------------------------------- CA slice state
  real         ca_slot_ns     = 1.0;
  real         ca_slot_start  = 0.0;   // a PHY slot starts at ca_slot_start + k * ca_slot_ns
  real         ca_core_period = 0.7407;
  bit          ca_check       = 0;
  bit          ca_stall_en    = 0;
  bit          ca_halted      = 0;
  logic [39:0] ca_expect [$];
  logic [7:0]  ca_expect_chan = '0;
  bit          ca_looping     = 0;
  int          ca_taken       = 0;
  int          ca_stalls      = 0;
  int          ca_commands    = 0;
  real         ca_last_take   = -1.0;
  real         ca_first_valid = -1.0;
  int          ca_take_limit  = -1;
  real         ca_take_ns [$];

  function automatic void ca_expect_pass(input logic [39:0] cmds [$], input logic [7:0] chan,
                                         input bit loop);
    ca_expect      = cmds;
    ca_expect_chan = chan;
    ca_looping     = loop;
    ca_taken       = 0;
  endfunction

  // ---------------------------------------------------------------- coding
  // EDC pins of a word: pin 18 at [15:0], pin 19 at [31:16]
  function automatic logic [31:0] edc_of(input word_t w);
    logic [31:0] pins;
    pins = '0;
    for (int b = 0; b < byte_count; b++) begin
      for (int h = 0; h < 2; h++) begin
        logic [7:0] crc;
        crc = '0;
        for (int u = 8 * h; u < 8 * h + byte_width; u++) begin
          for (int k = 0; k <= byte_width; k++) begin
            int   pin;
            logic data_bit;
            pin      = (k < 8) ? 8 * b + k : PIN_DBI0 + b;
            data_bit = w[16 * pin + u];
            crc      = {crc[6:0], 1'b0} ^ ((crc[7] ^ data_bit) ? 8'h07 : 8'h00);
          end
        end
        for (int i = 0; i < byte_width; i++) begin
          pins[16 * b + 8 * h + i] = crc[7 - i];
        end
      end
    end
    return pins;
  endfunction

  // raw DQ of PRBS15 (width 15) or PRBS31 (width 31) words 0 to count-1
  function automatic void prbs_words(input int width, input logic [30:0] seed, input int count,
                                     ref vec_t words [$]);
    logic [30:0] state [DQ_PINS];
    for (int p = 0; p < DQ_PINS; p++) begin
      logic [30:0] s;
      s = '0;
      for (int i = 0; i < width; i++) s[(i + p) % width] = seed[i];
      if (s == '0) s = (31'd1 << width) - 1;
      state[p] = s;
    end
    words.delete();
    for (int w = 0; w < count; w++) begin
      vec_t raw;
      for (int p = 0; p < DQ_PINS; p++) begin
        for (int u = 0; u < UIS; u++) begin
          logic out;
          logic fresh;
          out   = state[p][width - 1];
          fresh = out ^ state[p][(width == 15) ? 13 : 27];
          state[p] = ((state[p] << 1) | 31'(fresh)) & ((31'd1 << width) - 1);
          raw[16 * p + u] = out;
        end
      end
      words.push_back(raw);
    end
  endfunction

  // DQ with DC DBI, then the word's own CRC
  function automatic word_t code_word(input vec_t raw, input bit dbi_en);
    word_t w;
    w = '0;
    w[VEC_BITS-1:0] = raw;
    for (int b = 0; b < byte_count; b++) begin
      for (int u = 0; u < ui_count; u++) begin
        int zeros;
        zeros = 0;
        for (int k = 0; k < byte_width; k++) zeros += (raw[16 * (8 * b + k) + u] == 1'b0);
        if (dbi_en && zeros > 4) begin
          for (int k = 0; k < byte_width; k++) w[16 * (8 * b + k) + u] = ~raw[16 * (8 * b + k) + u];
          w[16 * (PIN_DBI0 + b) + u] = 1'b0;
        end else begin
          w[16 * (PIN_DBI0 + b) + u] = 1'b1;
        end
      end
    end
    w[WORD_BITS-1:PIN_EDC0*UIS] = edc_of(w);
    return w;
  endfunction

endpackage
