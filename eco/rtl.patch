--- a/rtl/common/pce_pkg.sv
+++ b/rtl/common/pce_pkg.sv
@@ -77,6 +77,8 @@
   localparam logic [7:0] LREG_FAIL_MAP   = 8'h08;
   localparam logic [7:0] LREG_FIRST_WORD = 8'h10;
   localparam logic [7:0] LREG_FIRST_INFO = 8'h15;
+  // Release 1.1
+  localparam logic [7:0] LREG_EDC_FAIL_WORDS = 8'h16;
   localparam logic [7:0] LREG_COUNT      = 8'h20;
 
 endpackage
--- a/rtl/lane/pce_fail_count.sv
+++ b/rtl/lane/pce_fail_count.sv
@@ -11,9 +11,11 @@
   input  logic                 clear,
   input  logic                 result_data,
   input  logic                 result_fail_any,
+  input  logic                 result_edc_fail,
   input  logic [WORD_BITS-1:0] result_fail,
   output logic [47:0]          words,
   output logic [47:0]          fail_words,
+  output logic [47:0]          edc_fail_words,
   output logic [15:0]          counter [PINS*BINS_PER_PIN]
 );
 
@@ -32,6 +34,42 @@
     end
   end
 
+  // Release 1.1: entries with at least one failing EDC bit. The counter
+  // wraps and clears as fail_words does; a clear wins over an increment.
+  // It is added to a routed layout, where a slow carry chain can't be
+  // rebuilt, so its carry is written as a lookahead over 8-bit segments
+  // from the register bits alone, and the late increment joins last: a bit
+  // toggles when every lower bit is set.
+  localparam int SEGMENTS = 6;
+
+  logic [SEGMENTS-1:0] segment_full;
+  logic [SEGMENTS-1:0] lower_segments_full;
+  logic [47:0]         lower_full;
+  logic [47:0]         edc_toggle;
+
+  always_comb begin
+    for (int segment = 0; segment < SEGMENTS; segment++) begin
+      segment_full[segment] = &edc_fail_words[8*segment +: 8];
+    end
+    lower_segments_full[0] = 1'b1;
+    for (int segment = 1; segment < SEGMENTS; segment++) begin
+      lower_segments_full[segment] = &(segment_full | ~((6'd1 << segment) - 6'd1));
+    end
+    for (int bit_index = 0; bit_index < 48; bit_index++) begin
+      lower_full[bit_index] = lower_segments_full[bit_index / 8]
+                            & (&(edc_fail_words[8*(bit_index/8) +: 8] | ~((8'd1 << (bit_index % 8)) - 8'd1)));
+    end
+    edc_toggle = {48{result_edc_fail}} & lower_full;
+  end
+
+  always_ff @(posedge clk) begin
+    if (reset || clear) begin
+      edc_fail_words <= '0;
+    end else begin
+      edc_fail_words <= edc_fail_words ^ edc_toggle;
+    end
+  end
+
   // ---------------------------------------------------------------- bin counters
   // UI u of a pin counts in bin u * BINS_PER_PIN / 16. The number of
   // failing UIs of a bin is registered before the add, so that a 16-UI bin
--- a/rtl/lane/pce_fail_report.sv
+++ b/rtl/lane/pce_fail_report.sv
@@ -25,6 +25,7 @@
   input  logic [63:0]           status_value,
   input  logic [47:0]           words,
   input  logic [47:0]           fail_words,
+  input  logic [47:0]           edc_fail_words,
   input  logic [WORD_BITS-1:0]  fail_map,
   input  logic [WORD_BITS-1:0]  first_word,
   input  logic [63:0]           first_info,
@@ -76,6 +77,14 @@
     endcase
   end
 
+  // Release 1.1: EDC_FAIL_WORDS reaches the response register through a term
+  // of its own, ORed into the register's input. The term is 0 in reset,
+  // without a read and at every other address, and the read multiplexer
+  // gives 0 at this address, so the OR changes nothing else.
+  (* keep *) logic [47:0] edc_read_term;
+
+  assign edc_read_term = (!reset && read_request && read_address == LREG_EDC_FAIL_WORDS) ? edc_fail_words : '0;
+
   // ---------------------------------------------------------------- response buffer
   // A response waits here while records take the bus, at most three cycles.
   logic        response_pending;
@@ -90,7 +99,7 @@
       response         <= '0;
     end else if (read_request) begin
       response_pending <= 1'b1;
-      response         <= read_value;
+      response         <= read_value | {16'd0, edc_read_term};
     end else if (!record) begin
       response_pending <= 1'b0;
     end
--- a/rtl/lane/pce_lane.sv
+++ b/rtl/lane/pce_lane.sv
@@ -300,6 +300,7 @@
   // ================================================================ fail capture
   logic [47:0]          words;
   logic [47:0]          fail_words;
+  logic [47:0]          edc_fail_words;
   logic [15:0]          counter [PINS*BINS_PER_PIN];
   logic [WORD_BITS-1:0] fail_map;
   logic [WORD_BITS-1:0] first_word;
@@ -312,9 +313,11 @@
     .clear           (clear),
     .result_data     (result_data),
     .result_fail_any (result_fail_any),
+    .result_edc_fail (result_edc_fail),
     .result_fail     (result_fail),
     .words           (words),
     .fail_words      (fail_words),
+    .edc_fail_words  (edc_fail_words),
     .counter         (counter)
   );
 
@@ -437,6 +440,7 @@
     .status_value    ({45'd0, tx_empty & ~tx_push, queue_empty, armed, 8'd0, status}),
     .words           (words),
     .fail_words      (fail_words),
+    .edc_fail_words  (edc_fail_words),
     .fail_map        (fail_map),
     .first_word      (first_word),
     .first_info      (first_info),
