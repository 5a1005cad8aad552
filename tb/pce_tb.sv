// ============================================================================
// pce_tb.sv  Self-checking testbench of pce_top
// ============================================================================

`timescale 1ns/10fs

module pce_tb;

  import pce_pkg::*;
  import pce_tb_pkg::*;
  import pce_tb_test_pkg::*;

  string test_name = "workload";
  int    phase_set = 0;
  int    seed      = 1;

  localparam real WATCHDOG_NS = 60000.0;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic                  clk_core = 1'b0;
  logic                  core_rst_n;
  logic                  tl_in_valid;
  logic                  tl_in_ready;
  logic [63:0]           tl_in_data;
  logic                  tl_out_valid;
  logic                  tl_out_ready = 1'b0;
  logic [63:0]           tl_out_data;
  logic                  ca_valid;
  logic                  ca_ready;
  logic [7:0]            ca_chan;
  logic [39:0]           ca_data;
  logic [LANES-1:0]      rx_clk;
  logic [LANES-1:0]      rx_rst_n;
  logic [LANES-1:0]      rx_valid;
  logic [LANES-1:0]      clk_wd;
  logic [LANES-1:0]      tx_rst_n;
  logic [LANES-1:0]      tx_fclk;
  logic [LANES-1:0]      tx_valid;
  logic [LANES-1:0]      tx_flush;
  logic [WORD_BITS-1:0]  rx_data [LANES];
  logic [WORD_BITS-1:0]  tx_data [LANES];
  logic [5:0]            phy_dly [LANES];
  logic [5:0]            phy_vref [LANES];
  logic [67:0]           scan_out;

  pce_tb_if bus ();

  assign core_rst_n       = bus.core_rst_n;
  assign tl_in_valid      = bus.tl_in_valid;
  assign tl_in_data       = bus.tl_in_data;
  assign rx_rst_n         = bus.rx_rst_n;
  assign tx_rst_n         = bus.tx_rst_n;
  assign bus.clk_core     = clk_core;
  assign bus.tl_in_ready  = tl_in_ready;
  assign bus.ca_valid     = ca_valid;
  assign bus.rx_clk       = rx_clk;
  assign bus.clk_wd       = clk_wd;

  pce_top dut (
    .clk_core     (clk_core),
    .core_rst_n   (core_rst_n),
    .tl_in_valid  (tl_in_valid),
    .tl_in_ready  (tl_in_ready),
    .tl_in_data   (tl_in_data),
    .tl_out_valid (tl_out_valid),
    .tl_out_ready (tl_out_ready),
    .tl_out_data  (tl_out_data),
    .ca_valid     (ca_valid),
    .ca_ready     (ca_ready),
    .ca_chan      (ca_chan),
    .ca_data      (ca_data),
    .rx_clk       (rx_clk),
    .rx_rst_n     (rx_rst_n),
    .rx_valid     (rx_valid),
    .rx_data_0    (rx_data[0]),
    .rx_data_1    (rx_data[1]),
    .rx_data_2    (rx_data[2]),
    .rx_data_3    (rx_data[3]),
    .rx_data_4    (rx_data[4]),
    .rx_data_5    (rx_data[5]),
    .rx_data_6    (rx_data[6]),
    .rx_data_7    (rx_data[7]),
    .clk_wd       (clk_wd),
    .tx_rst_n     (tx_rst_n),
    .tx_fclk      (tx_fclk),
    .tx_valid     (tx_valid),
    .tx_flush     (tx_flush),
    .tx_data_0    (tx_data[0]),
    .tx_data_1    (tx_data[1]),
    .tx_data_2    (tx_data[2]),
    .tx_data_3    (tx_data[3]),
    .tx_data_4    (tx_data[4]),
    .tx_data_5    (tx_data[5]),
    .tx_data_6    (tx_data[6]),
    .tx_data_7    (tx_data[7]),
    .phy_dly_0    (phy_dly[0]),
    .phy_dly_1    (phy_dly[1]),
    .phy_dly_2    (phy_dly[2]),
    .phy_dly_3    (phy_dly[3]),
    .phy_dly_4    (phy_dly[4]),
    .phy_dly_5    (phy_dly[5]),
    .phy_dly_6    (phy_dly[6]),
    .phy_dly_7    (phy_dly[7]),
    .phy_vref_0   (phy_vref[0]),
    .phy_vref_1   (phy_vref[1]),
    .phy_vref_2   (phy_vref[2]),
    .phy_vref_3   (phy_vref[3]),
    .phy_vref_4   (phy_vref[4]),
    .phy_vref_5   (phy_vref[5]),
    .phy_vref_6   (phy_vref[6]),
    .phy_vref_7   (phy_vref[7]),
    .scan_clk     (1'b0),
    .scan_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (68'd0),
    .scan_out     (scan_out)
  );

  // ==========================================================================
  // Clocks and models
  // ==========================================================================

  initial begin
    wait (clocks_go);
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  always @(posedge clk_core) core_edges++;

  pce_ca_slice u_ca_slice (
    .clk_core (clk_core),
    .ca_valid (ca_valid),
    .ca_ready (ca_ready),
    .ca_chan  (ca_chan),
    .ca_data  (ca_data)
  );

  // The core outputs keep their start state until the synchronous reset has
  // acted, so the channels take no command before the power-up reset ends.
  logic channel_ca_valid;

  assign channel_ca_valid = take_commands && ca_valid === 1'b1;

  for (genvar L = 0; L < LANES; L++) begin : g_lane
    logic rx_clock = 1'b0;
    logic wd_clock = 1'b0;

    assign rx_clk[L]       = rx_clock;
    assign clk_wd[L]       = wd_clock;
    assign bus.phy_dly[L]  = phy_dly[L];
    assign bus.phy_vref[L] = phy_vref[L];

    initial begin
      wait (clocks_go);
      #(phy_start_ns[L] + rx_phase_ns[L]);
      forever #0.5 rx_clock = ~rx_clock;
    end

    initial begin
      wait (clocks_go);
      #(phy_start_ns[L] + wd_phase_ns[L]);
      forever #0.5 wd_clock = ~wd_clock;
    end

    // forwarded clock is clk_wd inverted
    always @(wd_clock) begin
      #0.1;
      if (fclk_check && tx_fclk[L] !== ~wd_clock) begin
        fail($sformatf("lane %0d: tx_fclk is not clk_wd inverted", L));
      end
    end

    pce_channel #(.LANE(L)) u_channel (
      .clk_core (clk_core),
      .ca_valid (channel_ca_valid),
      .ca_ready (ca_ready),
      .ca_chan  (ca_chan),
      .ca_data  (ca_data),
      .rx_clk   (rx_clk[L]),
      .rx_valid (rx_valid[L]),
      .rx_data  (rx_data[L]),
      .tx_fclk  (tx_fclk[L]),
      .tx_valid (tx_valid[L]),
      .tx_flush (tx_flush[L]),
      .tx_data  (tx_data[L]),
      .phy_dly  (phy_dly[L]),
      .phy_vref (phy_vref[L])
    );
  end

  // ==========================================================================
  // Link monitor
  // ==========================================================================

  bit          out_held = 0;
  logic [63:0] out_word;

  always @(posedge clk_core) begin
    if (link_check) begin
      if ($isunknown({tl_in_ready, tl_out_valid})) fail("tl_in_ready or tl_out_valid unknown");
      if (out_held && (tl_out_valid !== 1'b1 || tl_out_data !== out_word)) begin
        fail("response word withdrawn or changed before it was taken");
      end
      if (tl_out_valid === 1'b1 && tl_out_ready === 1'b1) begin
        if (responses_due == 0) fail($sformatf("response word %h with no packet pending", tl_out_data));
        response_words.push_back(tl_out_data);
      end
      out_held = (tl_out_valid === 1'b1) && (tl_out_ready !== 1'b1);
      out_word = tl_out_data;
    end
    tl_out_ready <= ($urandom_range(99, 0) >= backpressure);
  end

  // after a TX reset no word leaves before a flush
  for (genvar L = 0; L < LANES; L++) begin : g_flush
    always @(posedge tx_fclk[L]) begin
      if (fclk_check && flush_due[L] && tx_valid[L] === 1'b1) begin
        fail($sformatf("lane %0d: word launched after a TX reset before tx_flush", L));
        flush_due[L] = 0;
      end
      if (tx_flush[L] === 1'b1) flush_due[L] = 0;
    end

    always @(negedge tx_rst_n[L]) begin
      repeat (4) @(posedge clk_wd[L]);
      flush_due[L] = 1;
    end
  end

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    pce_tb_test test;
    $timeformat(-9, 3, " ns", 0);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("phase=%d", phase_set));
    void'($value$plusargs("backpressure=%d", backpressure));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    ca_core_period = core_period;
    void'($urandom(seed + 17 * phase_set));
    $display("run %s, clk_core %0.4f ns, phase set %0d", test_name, core_period, phase_set);
    test = new(bus);
    test.run(test_name);
  end

  initial begin
    #(WATCHDOG_NS);
    fail("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
