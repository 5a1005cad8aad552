# Kiwano-PCE lane partition: limits from the specification
kind = "block"
kit = "asap7"
cells = 68000                      # ceiling: twice the lane's estimate of 34,000 instances

[limits]
ir_drop_pct = 1.0                  # the lane's share of the 3% static drop per rail

[routing]
top_layer = "M6"                   # a third of each lane's M6 tracks stays free for the top

# ---------------------------------------------------------------- clocks
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.7407                 # 1.35 GHz
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["clk_wd*", "rx_clk*", "tx_fclk*"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0                   # 100 MHz tester clock
uncertainty_ns = [0.008, 0.030]

# ---------------------------------------------------------------- PHY pins
# RX: launched on rx_clk rise, valid by 450 ps, held 120 ps after the edge
[[timing.port]]
name = ["rx_data*", "rx_valid*"]
modes = ["func"]
input_ns = [0.12, 0.45]
against = "pin"

# TX: data against the forwarded tx_fclk at the lane edge, within +-60 ps
[[timing.port]]
name = ["tx_data*", "tx_valid*", "tx_flush*"]
modes = ["func"]
output_ns = [0.06, -0.06]
against = "pin"

# ---------------------------------------------------------------- goals
[[goal]]
figure = "bench_rx_words_per_kcycle"   # FIGURE rx_words_per_kcycle: words compared per lane per 1000 rx_clk cycles
min = 1000

[[goal]]
figure = "die_area_um2"                # outline: release 1.2's routed cells (7,639 um2) at 62% need a core of 12,321 um2, about 130.7 x 98.0 um with its inset; room for 2% more cells
max = 13100

[[goal]]
figure = "utilization_pct"             # lane utilization 62%: routed cells, taps included, over the core
value = "100 * cell_area_um2 / core_area_um2"
max = 62
