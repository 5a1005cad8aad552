--- a/tb/lane_tb.sv
+++ b/tb/lane_tb.sv
@@ -21,6 +21,10 @@
   localparam real   DRIVE_DELAY    = 0.1;    // ns after a clock edge
   localparam real   RX_LAUNCH      = 0.2;    // ns after the rx_clk rising edge
 
+  // The bench's own address of EDC_FAIL_WORDS (release 1.1), so that a
+  // change of the design's constant is seen.
+  localparam logic [7:0] EDC_FAIL_WORDS_ADDRESS = 8'h16;
+
   localparam logic [30:0] CASE_SEED = 31'h2A5F0C31;
 
   string test_name;
@@ -210,6 +214,7 @@
   bit          m_armed = 1'b0;
   longint      m_words;
   longint      m_fail_words;
+  longint      m_edc_fail_words;
   word_t       m_fail_map;
   bit          m_first_valid;
   word_t       m_first_word;
@@ -252,6 +257,7 @@
   function automatic void model_clear_results();
     m_words       = 0;
     m_fail_words  = 0;
+    m_edc_fail_words = 0;
     m_fail_map    = '0;
     m_first_valid = 1'b0;
     m_first_word  = '0;
@@ -282,6 +288,7 @@
   typedef struct {
     real t_capture;
     bit  with_record;
+    bit  edc;
   } stop_event_t;
 
   typedef struct {
@@ -325,6 +332,31 @@
     return value;
   endfunction
 
+  // ---------------------------------------------------------------- counts from stop_fail
+  // A CLEAR taken at the pins in cycle 0 meets the increment of the entry
+  // whose stop_fail is high in cycle 2, which the monitor sees at the fourth
+  // edge after the CLEAR was driven. That entry is lost, and later ones count.
+  real    clear_meet_ns = -1.0;
+  longint live_fail_words = 0;
+  longint live_edc_fail_words = 0;
+  int     clear_meetings = 0;
+
+  function automatic void live_clear();
+    clear_meet_ns       = now_ns() - DRIVE_DELAY + 4.0 * core_period;
+    live_fail_words     = 0;
+    live_edc_fail_words = 0;
+  endfunction
+
+  function automatic void live_count(stop_event_t stop_event);
+    if (now_ns() > clear_meet_ns + core_period / 2.0) begin
+      live_fail_words++;
+      if (stop_event.edc)
+        live_edc_fail_words++;
+    end else if (now_ns() > clear_meet_ns - core_period / 2.0) begin
+      clear_meetings++;
+    end
+  endfunction
+
   function automatic real stop_earliest(real t_capture);
     return t_capture + 3.0 * core_period - 0.01;
   endfunction
@@ -427,7 +459,10 @@
               m_phy_settle = core_cycle + PHY_LIMIT;
             end
             LREG_STATUS: m_status = m_status & ~value[7:0];
-            LREG_CLEAR:  model_clear_results();
+            LREG_CLEAR: begin
+              model_clear_results();
+              live_clear();
+            end
             default: ;
           endcase
         end
@@ -678,7 +713,8 @@
       return;
 
     // failing entry
-    stop_expect.push_back('{t_capture: t_capture, with_record: ctrl_log()});
+    stop_expect.push_back('{t_capture: t_capture, with_record: ctrl_log(),
+                            edc: fails[WORD_BITS-1:16*PIN_EDC0] != '0});
     if (ctrl_log()) begin
       record_data = {m_last_stamp, m_last_address, failing_pins(fails)};
       record_expect.push_back('{data: record_data, t_capture: t_capture});
@@ -692,6 +728,8 @@
       m_first_stamp_high = longint'((stop_latest(t_capture) - m_start_edge) / core_period) + 2;
     end
     m_fail_words++;
+    if (fails[WORD_BITS-1:16*PIN_EDC0] != '0)
+      m_edc_fail_words++;
     for (int p = 0; p < PINS; p++) begin
       for (int u = 0; u < UIS; u++) begin
         if (fails[16*p+u]) begin
@@ -771,6 +809,7 @@
             fail("unexpected stop_fail");
         end else begin
           stop_event = stop_expect.pop_front();
+          live_count(stop_event);
           if (stop_event.with_record && !(up_valid === 1'b1 && up_kind === UP_RECORD))
             fail("stop_fail without its fail record in the same cycle");
           latency = longint'((now_ns() - stop_event.t_capture) / core_period * 100.0);
@@ -1074,6 +1113,7 @@
   task automatic check_counts();
     check_reg(LREG_WORDS, 64'(m_words), "WORDS");
     check_reg(LREG_FAIL_WORDS, 64'(m_fail_words), "FAIL_WORDS");
+    check_reg(EDC_FAIL_WORDS_ADDRESS, 64'(m_edc_fail_words), "EDC_FAIL_WORDS");
   endtask
 
   task automatic check_results();
@@ -1431,7 +1471,7 @@
     // unused addresses read 0
     check_reg(8'h0D, 64'h0, "address 0x0D");
     check_reg(8'h0F, 64'h0, "address 0x0F");
-    check_reg(8'h16, 64'h0, "address 0x16");
+    check_reg(8'h17, 64'h0, "address 0x17");
     check_reg(8'h1F, 64'h0, "address 0x1F");
     check_reg(8'(LREG_COUNT + COUNT_REGS), 64'h0, "address after the counters");
     check_reg(8'h80, 64'h0, "address 0x80");
@@ -1587,11 +1627,11 @@
   // ---------------------------------------------------------------- EDC recheck
   task automatic test_edc();
     int  words;
-    int  delays [3];
+    int  delays [4];
     word_t bits;
 
     words  = 40;
-    delays = '{0, 2, 3};
+    delays = '{0, 1, 2, 3};
     foreach (delays[d]) begin
       begin_test(8'h80 | 8'h10 | 8'(delays[d] << 5) | 8'h08 | 8'(PAT_PRBS31), 20'h0, 31'($urandom) | 31'h1);
 
@@ -1599,6 +1639,9 @@
       inject(10 + delays[d], 18 + (d % 2), 5);
       // a DQ error also fails the CRC of its word, delay entries later
       inject(20, 9, 14);
+      // one entry failing on DQ and EDC pins at once
+      inject(30, 2, 6);
+      inject(30, 19 - (d % 2), 11);
       read_burst(words);
 
       // EDC bits after the last read word: entries without data
@@ -1616,9 +1659,59 @@
     begin_test(8'h80 | 8'(PAT_ALT), 20'h0, 31'h5);
     inject(4, 18, 0);
     inject(7, 19, 15);
+    inject(9, 2, 3);
     read_burst(12);
     settle();
     check_results();
+
+    // EDC0 and DQ13 masked: EDC0 never fails, DQ13 still fails EDC1
+    begin_test(8'h80 | 8'h10 | 8'(1 << 5) | 8'(PAT_PRBS15), 20'h4_2000, 31'h0CAB);
+    inject(3, 18, 4);
+    inject(5, 19, 4);
+    inject(7, 13, 8);
+    inject(9, 4, 2);
+    inject(11, 18, 0);
+    inject(11, 19, 15);
+    read_burst(16);
+    settle();
+    check_results();
+
+    test_clear_meets_count();
+  endtask
+
+  // A CLEAR at each of eight successive cycles of a burst in which every
+  // entry fails its EDC recheck. Some of them meet an increment.
+  task automatic test_clear_meets_count();
+    int     words;
+    longint first_word;
+
+    words = 40;
+    clear_meetings = 0;
+    for (int trial = 0; trial < 8; trial++) begin
+      begin_test(8'h10 | 8'(1 << 5) | 8'(PAT_PRBS31), 20'h0, 31'($urandom) | 31'h1);
+      for (int k = 1; k < words; k++)
+        inject(k, 18 + k % 2, k % 16);
+      first_word = rx_words_sent;
+      fork
+        read_burst(words);
+      join_none
+      while (rx_words_sent < first_word + 12)
+        @(posedge clk_core);
+      core_edges(trial);
+      reg_write(LREG_CLEAR, 64'h1);
+      settle();
+      check_reg(LREG_FAIL_WORDS, 64'(live_fail_words), "FAIL_WORDS after a CLEAR in a burst");
+      check_reg(EDC_FAIL_WORDS_ADDRESS, 64'(live_edc_fail_words), "EDC_FAIL_WORDS after a CLEAR in a burst");
+    end
+    if (clear_meetings == 0)
+      fail("bench: no CLEAR met an increment");
+    $display("CLEAR met an increment in %0d of 8 trials", clear_meetings);
+
+    // the bench's reference is out of step after a CLEAR in mid-burst
+    reg_write(LREG_CLEAR, 64'h1);
+    bc_flush_queue();
+    core_edges(4);
+    check_results();
   endtask
 
   // ---------------------------------------------------------------- token queue and RX FIFO
@@ -1744,9 +1837,79 @@
     read_burst(30);
     settle();
     check_results();
+
+    // a core reset while every entry fails its EDC recheck
+    begin_test(8'h10 | 8'(PAT_PRBS31), 20'h0, 31'h0D15_EA5E);
+    for (int k = 0; k < 80; k++)
+      inject(k, 18 + k % 2, k % 16);
+    fork
+      read_burst(80, 1'b0);
+    join_none
+    core_edges(40);
+    reg_read(EDC_FAIL_WORDS_ADDRESS, value);
+    if (value == 64'h0 || value > 64'(m_edc_fail_words))
+      fail($sformatf("EDC_FAIL_WORDS reads %0d in mid-burst, %0d entries failed so far", value, m_edc_fail_words));
+    fork
+      core_reset_pulse(10, 0.6);
+    join_none
+    wait (core_rst_n === 1'b0);
+    wait (core_rst_n === 1'b1);
+    after_core_release();
+    check_reg(EDC_FAIL_WORDS_ADDRESS, 64'h0, "EDC_FAIL_WORDS in the first cycle after a core reset");
+    settle();
+    check_results();
   endtask
 
   // ---------------------------------------------------------------- RX reset in mid-traffic
+  // An RX reset disarms the compare, and nothing counts until the next start
+  // token. The counts are kept, and that start token does not clear them.
+  // The lane may drop up to WORDS_IN_FLIGHT clean words captured just before
+  // the reset (interface, section 3.4).
+  localparam int WORDS_IN_FLIGHT = 6;
+
+  task automatic test_reset_rx_counts();
+    logic [63:0] value;
+
+    begin_test(8'h80 | 8'h10 | 8'(2 << 5) | 8'h08 | 8'(PAT_PRBS31), 20'h0, 31'h0E1C_0DE5);
+    inject(4, 19, 3);
+    inject(6, 11, 12);
+    inject(9, 18, 0);
+    inject(10, 18, 1);
+    inject(14, 0, 15);
+    fork
+      read_burst(80);
+    join_none
+    rx_edges(40);
+    rx_reset_pulse(3, 0.4);
+
+    // words after the reset are not compared, errors or not
+    rx_edges(10);
+    for (int k = 0; k < 6; k++)
+      rx_push(1'b1, random_word(), '0, 1'b0);
+    settle();
+    check_reg(LREG_FAIL_WORDS, 64'(m_fail_words), "FAIL_WORDS after an RX reset");
+    check_reg(EDC_FAIL_WORDS_ADDRESS, 64'(m_edc_fail_words), "EDC_FAIL_WORDS after an RX reset");
+    reg_read(LREG_WORDS, value);
+    if (value > 64'(m_words) || value + WORDS_IN_FLIGHT < 64'(m_words))
+      fail($sformatf("WORDS reads %0d after an RX reset, %0d words were captured before it", value, m_words));
+    m_words = longint'(value);
+    reg_read(LREG_STATUS, value);
+    if (value[0] !== 1'b1 || value[16] !== 1'b0)
+      fail($sformatf("STATUS 0x%016h after an RX reset, RX_RESET set and ARMED clear expected", value));
+
+    // a start token without CLEAR: the counts go on from where they stopped
+    start_token(3'b001);
+    bc_flush_queue();
+    gen_seed(dram_gen, m_seed);
+    injections.delete();
+    inject(2, 19, 7);
+    inject(5, 3, 3);
+    core_edges(4);
+    read_burst(12);
+    settle();
+    check_results();
+  endtask
+
   task automatic test_reset_rx();
     int lengths [3];
 
@@ -1766,6 +1929,7 @@
         check_results();
       end
     end
+    test_reset_rx_counts();
   endtask
 
   // ---------------------------------------------------------------- TX reset in mid-traffic
@@ -1908,9 +2072,10 @@
   task automatic test_saturate();
     int words;
 
-    // pin 7 fails on every UI, so its counters saturate; pin 0 UI 0 does not
+    // pin 7 fails on every UI, so its counters saturate; pin 0 UI 0 does not.
+    // Both fail the recheck of EDC0, which takes EDC_FAIL_WORDS past 4,096.
     words = 65535 / (UIS / BINS_PER_PIN) + 3;
-    begin_test(8'(PAT_CHECKER), 20'h0, 31'h1);
+    begin_test(8'h10 | 8'(PAT_CHECKER), 20'h0, 31'h1);
     for (int k = 0; k < words; k++)
       inject_bits(k, (320'hFFFF << (16 * 7)) | 320'h1);
     read_burst(words, 1'b0);
--- a/tb/README_lane.rst
+++ b/tb/README_lane.rst
@@ -80,19 +80,28 @@
               FIRST_INFO, every bin counter, FAIL_WORDS, records; register
               reads during a burst in which every entry fails; logging off;
               CLEAR without a new start token; write-one-to-clear.
-edc           EDC delays 0, 2 and 3, a CRC error on a known word, a CRC error
-              in the entries after the last word, EDC errors with EDC off.
+edc           EDC delays 0 to 3, a CRC error on a known word, a CRC error
+              in the entries after the last word, an entry failing DQ and EDC
+              pins at once, EDC errors with EDC off, a masked EDC pin and a
+              masked DQ pin, all with ``EDC_FAIL_WORDS``. Then a ``CLEAR`` at
+              eight successive cycles of bursts in which every entry fails
+              its recheck, with ``FAIL_WORDS`` and ``EDC_FAIL_WORDS`` counted
+              from ``stop_fail`` (section 4).
 queue         Underrun in vector mode (all-zero vector, address 0), overflow
               by a ninth token, the same with the queue's head in its last
               entry, then an RX reset that empties the queue.
 reset_core    Ten-cycle core reset during RX and TX traffic. Outputs low in
               reset, a config write in reset ignored, a counter read in the
               first accepted cycle, every register back at its reset value,
-              then a normal test.
+              then a normal test. A second core reset while every entry
+              fails its EDC recheck, with ``EDC_FAIL_WORDS`` read in the first
+              accepted cycle.
 reset_rx      RX resets of 1, 3 and 10 cycles inside PRBS31 and vector bursts
               with TX traffic. No fail, no stop, ``RX_RESET`` set, and a
               failing word on the eighth rising edge after the release that
-              must be compared.
+              must be compared. Then an RX reset in a burst with EDC
+              errors: the counts stop, failing words after it are not
+              counted, and a start token without ``CLEAR`` counts on.
 reset_tx      Ten-cycle TX reset with a full TX FIFO and RX traffic. Dropped
               write tokens set ``TX_DROP``, ``tx_room`` rises within 16 core
               cycles, ``tx_flush`` comes before any word, and a write token
@@ -107,6 +116,8 @@
               writes as fast as ``tx_room`` allows (``FIGURE tx_words_per_kcycle``).
 saturate      One pin fails on every UI until its counters saturate at
               0xFFFF, while another bin counts every entry without saturating.
+              EDC is on, so every entry also fails its recheck and
+              ``EDC_FAIL_WORDS`` counts past 4,096.
 ============  =================================================================
 
 4. Stop latency
@@ -127,6 +138,13 @@
 ``up_kind``, ``up_data`` and ``tx_data`` must keep their values between
 transfers, and ``tx_data`` must be 0 at the flush that follows a TX reset.
 
+The entry counters hold an entry's count from the cycle of its
+``stop_fail`` (interface, section 3.8). The bench therefore also counts
+``FAIL_WORDS`` and ``EDC_FAIL_WORDS`` from the ``stop_fail`` pulses since
+the last ``CLEAR``. The pulse of the cycle in which the ``CLEAR`` acts is
+left out, because the write wins over the increment, and the ``edc`` run
+requires that some ``CLEAR`` meets such a pulse.
+
 5. Readings of the specification
 --------------------------------
 
@@ -155,6 +173,9 @@
 * ``tx_room`` is high within 32 core cycles after a core reset ends.
 * ``up_kind``, like ``up_data``, keeps its value while ``up_valid`` is low
   (interface, section 3.8).
+* After an RX reset in mid-burst, ``WORDS`` may lack up to six clean words
+  captured just before ``rx_rst_n`` fell, which the core side drops as
+  words in flight.
 * The model compares every word captured before ``rx_rst_n`` falls, while
   the specification lets the lane drop words still in flight when the core
   sees an RX reset (interface, section 3.4). No run puts a failing word in
