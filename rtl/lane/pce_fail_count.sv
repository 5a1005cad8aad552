// ============================================================================
// pce_fail_count.sv  Entry counters and per-pin bin counters
// ============================================================================

module pce_fail_count
  import pce_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,
  input  logic                 clear,
  input  logic                 result_data,
  input  logic                 result_fail_any,
  input  logic                 result_edc_fail,
  input  logic [WORD_BITS-1:0] result_fail,
  output logic [47:0]          words,
  output logic [47:0]          fail_words,
  output logic [47:0]          edc_fail_words,
  output logic [15:0]          counter [PINS*BINS_PER_PIN]
);

  // ---------------------------------------------------------------- entry counters
  always_ff @(posedge clk) begin
    if (reset || clear) begin
      words          <= '0;
      fail_words     <= '0;
      edc_fail_words <= '0;
    end else begin
      if (result_data) begin
        words <= words + 48'd1;
      end
      if (result_fail_any) begin
        fail_words <= fail_words + 48'd1;
      end
      if (result_edc_fail) begin
        edc_fail_words <= edc_fail_words + 48'd1;
      end
    end
  end

  // ---------------------------------------------------------------- bin counters
  // UI u of a pin counts in bin u * BINS_PER_PIN / 16. The number of
  // failing UIs of a bin is registered before the add, so that a 16-UI bin
  // count and the 16-bit saturating add fall in separate cycles.
  for (genvar pin = 0; pin < PINS; pin++) begin : g_pin
    logic pin_hit;
    logic pin_clk;

    always_ff @(posedge clk) begin
      if (reset || clear) begin
        pin_hit <= 1'b0;
      end else begin
        pin_hit <= |result_fail[UIS*pin +: UIS];
      end
    end

    pce_clock_gate u_gate (
      .clk     (clk),
      .enable  (clear || pin_hit),
      .reset   (reset),
      .scan_en (scan_en),
      .gclk    (pin_clk)
    );

    for (genvar bin = 0; bin < BINS_PER_PIN; bin++) begin : g_bin
      localparam int FIRST_UI = (bin * UIS + BINS_PER_PIN - 1) / BINS_PER_PIN;
      localparam int LAST_UI  = ((bin + 1) * UIS + BINS_PER_PIN - 1) / BINS_PER_PIN - 1;

      logic [4:0]  hits_next;
      logic [4:0]  hits;
      logic [16:0] sum;
      logic [15:0] count;

      always_comb begin
        hits_next = '0;
        for (int ui = FIRST_UI; ui <= LAST_UI; ui++) begin
          hits_next = hits_next + 5'(result_fail[UIS*pin + ui]);
        end
      end

      always_ff @(posedge clk) begin
        if (reset || clear) begin
          hits <= '0;
        end else begin
          hits <= hits_next;
        end
      end

      assign sum = {1'b0, count} + 17'(hits);

      always_ff @(posedge pin_clk) begin
        if (reset || clear) begin
          count <= '0;
        end else begin
          count <= sum[16] ? 16'hFFFF : sum[15:0];
        end
      end

      assign counter[pin*BINS_PER_PIN + bin] = count;
    end
  end

endmodule
