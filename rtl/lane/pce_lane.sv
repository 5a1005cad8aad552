// ============================================================================
// pce_lane.sv  Lane partition: one x16 channel
// ============================================================================

module pce_lane
  import pce_pkg::*;
(
  // core side, from and to the top
  input  logic                   clk_core,
  input  logic                   core_rst_n,
  input  logic [2:0]             lane_id,
  input  logic                   bc_valid,
  input  logic [1:0]             bc_kind,
  input  logic [BC_BITS-1:0]     bc_data,
  output logic                   up_valid,
  output logic                   up_kind,
  output logic [63:0]            up_data,
  output logic                   stop_fail,
  output logic                   tx_room,

  // RX from the PHY
  input  logic                   rx_clk,
  input  logic                   rx_rst_n,
  input  logic                   rx_valid,
  input  logic [WORD_BITS-1:0]   rx_data,

  // TX to the PHY
  input  logic                   clk_wd,
  input  logic                   tx_rst_n,
  output logic                   tx_fclk,
  output logic                   tx_valid,
  output logic                   tx_flush,
  output logic [WORD_BITS-1:0]   tx_data,

  // PHY control
  output logic [5:0]             phy_dly,
  output logic [5:0]             phy_vref,

  // scan
  input  logic                   scan_clk,
  input  logic                   scan_mode,
  input  logic                   scan_en,
  input  logic [7:0]             scan_in,
  output logic [7:0]             scan_out
);

  // ================================================================ clocks
  logic core_clk;
  logic rx_clk_mux;
  logic wd_clk;

  pce_clock_mux u_core_clk_mux (
    .clk_func  (clk_core),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (core_clk)
  );

  pce_clock_mux u_rx_clk_mux (
    .clk_func  (rx_clk),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (rx_clk_mux)
  );

  pce_clock_mux u_wd_clk_mux (
    .clk_func  (clk_wd),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (wd_clk)
  );

  // ================================================================ resets
  logic core_reset;
  logic rx_reset;
  logic wd_reset;

  pce_reset_sync u_core_reset_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .reset (core_reset)
  );

  pce_reset_sync u_rx_reset_sync (
    .clk   (rx_clk_mux),
    .rst_n (rx_rst_n),
    .reset (rx_reset)
  );

  pce_reset_sync u_wd_reset_sync (
    .clk   (wd_clk),
    .rst_n (tx_rst_n),
    .reset (wd_reset)
  );

  // RX and TX resets seen from the core, without rx_clk or clk_wd
  logic core_rx_reset;
  logic core_tx_reset;

  pce_reset_sync u_core_rx_reset_sync (
    .clk   (core_clk),
    .rst_n (rx_rst_n),
    .reset (core_rx_reset)
  );

  pce_reset_sync u_core_tx_reset_sync (
    .clk   (core_clk),
    .rst_n (tx_rst_n),
    .reset (core_tx_reset)
  );

  // A reset already asserted when the core leaves its own reset belongs to
  // a joint reset and is not reported.
  logic core_rx_reset_last;
  logic core_tx_reset_last;
  logic rx_reset_seen;
  logic tx_reset_seen;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      core_rx_reset_last <= 1'b1;
      core_tx_reset_last <= 1'b1;
    end else begin
      core_rx_reset_last <= core_rx_reset;
      core_tx_reset_last <= core_tx_reset;
    end
  end

  assign rx_reset_seen = core_rx_reset & ~core_rx_reset_last;
  assign tx_reset_seen = core_tx_reset & ~core_tx_reset_last;

  // Chains are stitched after placement and replace this tie.
  assign scan_out = '0;

  // ================================================================ broadcast and registers
  logic                 read_token;
  logic                 write_token;
  logic [VEC_BITS-1:0]  token_vector;
  logic [ADDR_BITS-1:0] token_address;
  logic                 start_read;
  logic                 start_write;
  logic                 start_flush;
  logic                 clear;
  logic                 read_request;
  logic [7:0]           read_address;
  logic [2:0]           pattern;
  logic                 dbi_enable;
  logic                 edc_enable;
  logic [1:0]           edc_delay;
  logic                 log_enable;
  logic [PINS-1:0]      mask;
  logic [30:0]          seed;
  logic [7:0]           status_set;
  logic [7:0]           status;

  pce_config_decode u_config_decode (
    .clk           (core_clk),
    .reset         (core_reset),
    .lane_id       (lane_id),
    .bc_valid      (bc_valid),
    .bc_kind       (bc_kind),
    .bc_data       (bc_data),
    .read_token    (read_token),
    .write_token   (write_token),
    .token_vector  (token_vector),
    .token_address (token_address),
    .start_read    (start_read),
    .start_write   (start_write),
    .start_flush   (start_flush),
    .clear         (clear),
    .read_request  (read_request),
    .read_address  (read_address),
    .pattern       (pattern),
    .dbi_enable    (dbi_enable),
    .edc_enable    (edc_enable),
    .edc_delay     (edc_delay),
    .log_enable    (log_enable),
    .mask          (mask),
    .seed          (seed),
    .phy_dly       (phy_dly),
    .phy_vref      (phy_vref),
    .status_set    (status_set),
    .status        (status)
  );

  // ================================================================ RX path
  logic                 capture_valid;
  logic [WORD_BITS-1:0] capture_data;
  logic                 pop;
  logic                 pop_data_valid;
  logic [WORD_BITS-1:0] pop_word;
  logic                 overrun;

  pce_rx_capture u_rx_capture (
    .rx_clk        (rx_clk_mux),
    .rx_valid      (rx_valid),
    .rx_data       (rx_data),
    .capture_valid (capture_valid),
    .capture_data  (capture_data)
  );

  pce_rx_fifo u_rx_fifo (
    .rx_clk         (rx_clk_mux),
    .rx_reset       (rx_reset),
    .scan_en        (scan_en),
    .capture_valid  (capture_valid),
    .capture_data   (capture_data),
    .core_clk       (core_clk),
    .core_reset     (core_reset),
    .writer_reset   (core_rx_reset),
    .pop            (pop),
    .pop_data_valid (pop_data_valid),
    .pop_word       (pop_word),
    .overrun        (overrun)
  );

  // ================================================================ expected data
  logic                 queue_empty;
  logic [ADDR_BITS-1:0] head_address;
  logic [VEC_BITS-1:0]  head_vector;
  logic [VEC_BITS-1:0]  second_vector;
  logic                 overflow;
  logic                 take_data;
  logic                 underrun;
  logic                 armed;
  logic [VEC_BITS-1:0]  expected_raw;
  logic [VEC_BITS-1:0]  expected_raw_after;

  pce_expect_queue u_expect_queue (
    .clk           (core_clk),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .flush         (start_read | rx_reset_seen),
    .push          (read_token),
    .push_vector   (token_vector),
    .push_address  (token_address),
    .pop           (take_data),
    .empty         (queue_empty),
    .head_address  (head_address),
    .head_vector   (head_vector),
    .second_vector (second_vector),
    .overflow      (overflow)
  );

  pce_pattern_gen #(.LOOKAHEAD(1'b1)) u_expect_gen (
    .clk          (core_clk),
    .reset        (core_reset),
    .pattern      (pattern),
    .seed         (seed),
    .load         (start_read),
    .advance      (take_data),
    .vector       (head_vector),
    .vector_after (second_vector),
    .word         (expected_raw),
    .word_after   (expected_raw_after)
  );

  // ================================================================ compare
  logic                  result_data;
  logic [WORD_BITS-1:0]  result_fail;
  logic [WORD_BITS-1:0]  result_word;
  logic [ADDR_BITS-1:0]  result_address;
  logic [STAMP_BITS-1:0] result_stamp;
  logic [27:0]           result_cycle;
  logic [PINS-1:0]       result_pins;
  logic                  result_fail_any;
  logic                  result_edc_fail;

  pce_compare u_compare (
    .clk                (core_clk),
    .reset              (core_reset),
    .scan_en            (scan_en),
    .pop                (pop),
    .pop_data_valid     (pop_data_valid),
    .pop_word           (pop_word),
    .start              (start_read),
    .disarm             (rx_reset_seen),
    .armed              (armed),
    .expected_raw       (expected_raw),
    .expected_raw_after (expected_raw_after),
    .queue_empty        (queue_empty),
    .head_address       (head_address),
    .take_data          (take_data),
    .underrun           (underrun),
    .dbi_enable         (dbi_enable),
    .edc_enable         (edc_enable),
    .edc_delay          (edc_delay),
    .mask               (mask),
    .result_data        (result_data),
    .result_fail        (result_fail),
    .result_word        (result_word),
    .result_address     (result_address),
    .result_stamp       (result_stamp),
    .result_cycle       (result_cycle),
    .result_pins        (result_pins),
    .result_fail_any    (result_fail_any),
    .result_edc_fail    (result_edc_fail)
  );

  // ================================================================ fail capture
  logic [47:0]          words;
  logic [47:0]          fail_words;
  logic [47:0]          edc_fail_words;
  logic [15:0]          counter [PINS*BINS_PER_PIN];
  logic [WORD_BITS-1:0] fail_map;
  logic [WORD_BITS-1:0] first_word;
  logic [63:0]          first_info;

  pce_fail_count u_fail_count (
    .clk             (core_clk),
    .reset           (core_reset),
    .scan_en         (scan_en),
    .clear           (clear),
    .result_data     (result_data),
    .result_fail_any (result_fail_any),
    .result_edc_fail (result_edc_fail),
    .result_fail     (result_fail),
    .words           (words),
    .fail_words      (fail_words),
    .edc_fail_words  (edc_fail_words),
    .counter         (counter)
  );

  pce_fail_map u_fail_map (
    .clk         (core_clk),
    .reset       (core_reset),
    .clear       (clear),
    .result_fail (result_fail),
    .fail_map    (fail_map)
  );

  pce_first_fail u_first_fail (
    .clk             (core_clk),
    .reset           (core_reset),
    .scan_en         (scan_en),
    .clear           (clear),
    .result_fail_any (result_fail_any),
    .result_word     (result_word),
    .result_address  (result_address),
    .result_cycle    (result_cycle),
    .first_word      (first_word),
    .first_info      (first_info)
  );

  // ================================================================ TX path
  logic                 tx_push;
  logic                 tx_push_flush;
  logic [WORD_BITS-1:0] tx_push_word;
  logic                 tx_push_drop;
  logic                 tx_empty;
  logic [VEC_BITS-1:0]  write_raw;
  logic                 tx_pop;
  logic                 tx_pop_flush;
  logic [WORD_BITS-1:0] tx_pop_word;
  logic                 tx_reset_flush;

  pce_pattern_gen #(.LOOKAHEAD(1'b0)) u_write_gen (
    .clk          (core_clk),
    .reset        (core_reset),
    .pattern      (pattern),
    .seed         (seed),
    .load         (start_write),
    .advance      (write_token),
    .vector       (token_vector),
    .vector_after (token_vector),
    .word         (write_raw),
    .word_after   ()
  );

  pce_tx_encode u_tx_encode (
    .clk         (core_clk),
    .reset       (core_reset),
    .scan_en     (scan_en),
    .dbi_enable  (dbi_enable),
    .write_token (write_token),
    .flush       (start_flush),
    .write_raw   (write_raw),
    .push        (tx_push),
    .push_flush  (tx_push_flush),
    .push_word   (tx_push_word)
  );

  pce_tx_fifo u_tx_fifo (
    .core_clk    (core_clk),
    .core_reset  (core_reset),
    .tx_reset    (core_tx_reset),
    .scan_en     (scan_en),
    .push_next   (write_token | start_flush),
    .push        (tx_push),
    .push_flush  (tx_push_flush),
    .push_word   (tx_push_word),
    .push_drop   (tx_push_drop),
    .room        (tx_room),
    .empty       (tx_empty),
    .wd_clk      (wd_clk),
    .wd_reset    (wd_reset),
    .pop         (tx_pop),
    .pop_flush   (tx_pop_flush),
    .pop_word    (tx_pop_word),
    .reset_flush (tx_reset_flush)
  );

  pce_tx_launch u_tx_launch (
    .wd_clk      (wd_clk),
    .wd_reset    (wd_reset),
    .pop         (tx_pop),
    .pop_flush   (tx_pop_flush),
    .pop_word    (tx_pop_word),
    .reset_flush (tx_reset_flush),
    .tx_valid    (tx_valid),
    .tx_flush    (tx_flush),
    .tx_data     (tx_data),
    .tx_fclk     (tx_fclk)
  );

  // ================================================================ status and reports
  assign status_set = {
    tx_push_drop,
    result_edc_fail,
    result_fail_any,
    overflow,
    underrun,
    overrun,
    tx_reset_seen,
    rx_reset_seen
  };

  pce_fail_report u_fail_report (
    .clk             (core_clk),
    .reset           (core_reset),
    .log_enable      (log_enable),
    .result_fail_any (result_fail_any),
    .result_pins     (result_pins),
    .result_address  (result_address),
    .result_stamp    (result_stamp),
    .read_request    (read_request),
    .read_address    (read_address),
    .ctrl_value      ({56'd0, log_enable, edc_delay, edc_enable, dbi_enable, pattern}),
    .mask_value      ({44'd0, mask}),
    .seed_value      ({33'd0, seed}),
    .phy_value       ({50'd0, phy_vref, 2'd0, phy_dly}),
    .status_value    ({45'd0, tx_empty & ~tx_push, queue_empty, armed, 8'd0, status}),
    .words           (words),
    .fail_words      (fail_words),
    .edc_fail_words  (edc_fail_words),
    .fail_map        (fail_map),
    .first_word      (first_word),
    .first_info      (first_info),
    .counter         (counter),
    .up_valid        (up_valid),
    .up_kind         (up_kind),
    .up_data         (up_data),
    .stop_fail       (stop_fail)
  );

endmodule
