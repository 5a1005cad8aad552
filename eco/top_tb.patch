--- a/tb/pce_tb_pkg.sv
+++ b/tb/pce_tb_pkg.sv
@@ -29,6 +29,10 @@
   localparam logic [15:0] TREG_SWEEP_INVALID = 16'h0A;
   localparam logic [15:0] TREG_LOG_COUNT     = 16'h10;
 
+  // lane register of release 1.1, at the bench's own address so that a
+  // change of the design's constant is seen
+  localparam logic [7:0] EDC_FAIL_WORDS_ADDRESS = 8'h16;
+
   // link opcodes
   localparam logic [7:0] OP_TOP_WRITE  = 8'h01;
   localparam logic [7:0] OP_TOP_READ   = 8'h02;
--- a/tb/pce_tb_test.sv
+++ b/tb/pce_tb_test.sv
@@ -597,6 +597,7 @@
     typedef struct {
       int          words;
       int          fail_words;
+      int          edc_fail_words;
       bit          edc_fail;
       word_t       map;
       bit          first_valid;
@@ -613,6 +614,7 @@
       addr_t addr;
       r.words       = 0;
       r.fail_words  = 0;
+      r.edc_fail_words = 0;
       r.edc_fail    = 0;
       r.map         = '0;
       r.first_valid = 0;
@@ -650,7 +652,10 @@
           pins[p] = |bits[16 * p +: 16];
         end
         if (pins == '0) continue;
-        if (|pins[19:18]) r.edc_fail = 1;
+        if (|pins[19:18]) begin
+          r.edc_fail = 1;
+          r.edc_fail_words++;
+        end
         r.fail_words++;
         r.map |= bits;
         if (!r.first_valid) begin
@@ -677,6 +682,7 @@
       r = lane_expect(lane);
       expect_lane(lane, LREG_WORDS, 64'(r.words));
       expect_lane(lane, LREG_FAIL_WORDS, 64'(r.fail_words));
+      expect_lane(lane, EDC_FAIL_WORDS_ADDRESS, 64'(r.edc_fail_words));
       want = '0;
       want[ST_FAIL]        = (r.fail_words > 0);
       want[ST_EDC_FAIL]    = r.edc_fail;
@@ -1104,11 +1110,14 @@
       for (int l = 0; l < lane_count; l++) begin
         expect_lane(l, LREG_STATUS, status_of(0, 0));
         expect_lane(l, 8'h30, 64'd0);
-        expect_lane(l, 8'h16, 64'd0);
+        expect_lane(l, 8'h17, 64'd0);
+        expect_lane(l, EDC_FAIL_WORDS_ADDRESS, 64'd0);
         expect_lane(l, LREG_WORDS, 64'd0);
       end
       queue_lane_write(8'h10, LREG_WORDS, '1);
+      queue_lane_write(8'h10, EDC_FAIL_WORDS_ADDRESS, '1);
       expect_lane(4, LREG_WORDS, 64'd0);
+      expect_lane(4, EDC_FAIL_WORDS_ADDRESS, 64'd0);
       send_queued();
 
       // every lane drives its own PHY codes
@@ -1324,6 +1333,64 @@
       inject[3][access_addr(t, 8)] = word_t'(1) << (PIN_EDC0 * UIS + 7);
       run_test(t, 1);
       for (int l = 0; l < lane_count; l++) inject[l].delete();
+      edc_sweep();
+    endtask
+
+    // A sweep of two delay points. Lanes 0 to 4 get CRC errors at both, lane
+    // 4 with both EDC pins masked, and lane 5, with EDC off, a DQ error at the
+    // second. Each lane's counts are then read over the link.
+    task automatic edc_sweep();
+      test_t       t;
+      logic [31:0] status;
+      int          waited;
+      t         = default_test();
+      t.op      = 2'd0;
+      t.count   = 24;
+      t.log     = 0;
+      t.stop_en = 8'hFF;
+      t.addr    = 24'h062000;
+      for (int l = 0; l < 5; l++) begin
+        inject[l][access_addr(t, 3 + l)]  = word_t'(1) << (PIN_EDC0 * UIS + 16 * (l % 2) + 2 * l);
+        inject[l][access_addr(t, 11 + l)] = word_t'(1) << (PIN_EDC0 * UIS + 16 * ((l + 1) % 2) + 9);
+      end
+      // lane 0 checks each word's own CRC, so this entry fails DQ and EDC pins
+      inject[0][access_addr(t, 16)] = word_t'(1) << (PIN_EDC0 * UIS + 4) | word_t'(1) << (16 * 6 + 1);
+      eye_en[5]   = 1;
+      eye_dly[5]  = 6'd1;
+      eye_vref[5] = 6'd0;
+      queue_lane_write(8'hFF, LREG_CLEAR, 64'd1);
+      program_test(t);
+      send_queued();
+      expect_commands(t);
+      ca_looping = 1;
+      prepare_channels(t);
+      top_write(TREG_SWEEP, {15'd0, 1'b0, 2'd0, 6'd0, 2'd0, 6'd1});
+      top_write(TREG_SWEEP_DRAIN, 32'd40);
+      command(CMD_SWEEP);
+      waited = 0;
+      do begin
+        repeat (40) @(posedge vif.clk_core);
+        waited += 50;
+        top_read(TREG_STATUS, status);
+      end while (status[3] !== 1'b1 && waited < 10000);
+      if (status[3] !== 1'b1) fail("EDC sweep did not finish");
+      drain();
+      if (ca_taken != 2 * t.count) fail($sformatf("EDC sweep issued %0d commands, expected %0d", ca_taken, 2 * t.count));
+      if (eye_hits[5] == 0) fail("bench: the failing point of lane 5 was never read");
+      ca_looping = 0;
+      eye_en[5]  = 0;
+
+      for (int l = 0; l < lane_count; l++) begin
+        lane_result_t r;
+        r = lane_expect(l);
+        if (l < 4 && r.edc_fail_words < 4) fail($sformatf("bench: lane %0d has %0d EDC fails, at least 4 injected", l, r.edc_fail_words));
+        expect_lane(l, LREG_WORDS, 64'(r.words));
+        expect_lane(l, LREG_FAIL_WORDS, 64'(r.fail_words));
+        expect_lane(l, EDC_FAIL_WORDS_ADDRESS, 64'(r.edc_fail_words));
+        expect_map(l / 4, (l % 4) * 64, (l < 4) ? 64'b00 : (l == 5) ? 64'b01 : 64'b11);
+      end
+      send_queued();
+      for (int l = 0; l < lane_count; l++) inject[l].delete();
     endtask
 
     // ---------------------------------------------------------------- core reset
@@ -1338,8 +1405,12 @@
       t.count = 160;
       t.addr  = 24'h070000;
 
-      // every lane fails once before the reset, so that the reset has a fail to clear
-      for (int l = 0; l < lane_count; l++) inject[l][access_addr(t, 8 + l)] = word_t'(1) << (16 * (l % 4) + l);
+      // every lane fails once before the reset, so that the reset has a fail to clear,
+      // and the odd lanes fail an EDC recheck as well
+      for (int l = 0; l < lane_count; l++) begin
+        inject[l][access_addr(t, 8 + l)] = word_t'(1) << (16 * (l % 4) + l);
+        if (l % 2 == 1) inject[l][access_addr(t, 12 + l)] = word_t'(1) << (PIN_EDC0 * UIS + 16 * (l / 4) + l);
+      end
       start_test(t);
       while (ca_taken < t.count + 40) @(posedge vif.clk_core);
 
@@ -1370,6 +1441,7 @@
         expect_lane(l, LREG_CTRL, 64'd0);
         expect_lane(l, LREG_WORDS, 64'd0);
         expect_lane(l, LREG_FAIL_WORDS, 64'd0);
+        expect_lane(l, EDC_FAIL_WORDS_ADDRESS, 64'd0);
         expect_lane(l, LREG_STATUS, status_of(0, 0));
         expect_lane(l, LREG_FIRST_INFO, 64'd0);
       end
@@ -1391,6 +1463,7 @@
     function automatic void expect_rx_reset_lane(input int lane, input int sent_before);
       expect_lane(lane, LREG_STATUS, 64'h1, 64'h1_006D);
       expect_lane(lane, LREG_FAIL_WORDS, 64'd0);
+      expect_lane(lane, EDC_FAIL_WORDS_ADDRESS, 64'd0);
       expect_lane(lane, LREG_WORDS, 64'(sent_before + 3), '1, RULE_AT_MOST);
       expect_log(lane);
     endfunction
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -118,10 +118,10 @@
 flipped.
 
 The channel logs every cycle in which the lane's RX FIFO takes an entry. From
-that log the bench derives what each lane must report: words compared,
-failing entries, fail bits, fail map, first failing word and its address,
-bin counters, the STATUS bits and the fail records with their stamps, as
-section 3 of the specification defines them.
+that log the bench derives what each lane must report: words compared, failing
+entries, entries with a failing EDC bit, fail bits, fail map, first failing
+word and its address, bin counters, the STATUS bits and the fail records with
+their stamps, as section 3 of the specification defines them.
 
 3. Runs
 =======
@@ -154,13 +154,16 @@
                  register reads of a lane during a failing burst with its
                  fail log, a halt in the next pass's writes ended by the
                  stop command, then a flushed new test
-edc              CRC latency 0 to 3 with one CRC error on a known word,       2.3, 3.2, R15
-                 masked and disabled EDC, CRCs after the last word of a
-                 ten-read burst
+edc              CRC latency 0 to 3 with one CRC error on a known word,       2.3, 3.2, 3.7,
+                 masked and disabled EDC, CRCs after the last word of a       4.4, R15
+                 ten-read burst, then a sweep of two points with CRC
+                 errors and ``EDC_FAIL_WORDS``, ``FAIL_WORDS``, ``WORDS``
+                 and the pass map rows read over the link
 core_reset       core reset in mid-traffic after a fail in every lane,        3.4, 4.1, R9
                  ``tl_in_ready`` low during it, a bin counter read taken in
-                 the first ready cycle, reset values, ``FIRST_INFO`` and the
-                 fail logs included, then a clean test
+                 the first ready cycle, reset values, ``FIRST_INFO``,
+                 ``EDC_FAIL_WORDS`` and the fail logs included, then a
+                 clean test
 rx_reset         RX reset pulses of 1, 3 and 10 cycles in PRBS31 and vector   3.4, R2, R3
                  bursts, PHY clocks that start late, a word on the 8th edge
                  after an RX reset is compared
