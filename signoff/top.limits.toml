# Kiwano-PCE top level: limits from the specification
kind = "block"
kit = "asap7"
cells = 60000                      # ceiling: twice the top's own estimate of 30,000 instances

[limits]
ir_drop_pct = 2.0                  # the top's share of the 3% static drop per rail

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram_256x128 = 6.0
macro_mw.fakeram_256x64 = 4.0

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

# ---------------------------------------------------------------- tester link and CA slice
[[timing.port]]
name = ["tl_*", "ca_*"]
modes = ["func"]
input_ns = [0.0, 0.33]
output_ns = [0.0, 0.33]

# ---------------------------------------------------------------- goals
[[goal]]
figure = "bench_rx_words_per_kcycle"   # FIGURE rx_words_per_kcycle: words compared per lane per 1000 rx_clk cycles
min = 1000

[[goal]]
figure = "bench_max_stop_cycles"       # FIGURE stop_cycles: core cycles from a failing word's FIFO exit to the generator's halt
max = 7

[[goal]]
figure = "die_area_um2"                # the row of lanes at their die-area goal with 12 um channels, SRAMs and top logic above: about 1,154 x 234 um
max = 270000
