# ============================================================================
# lane_eco1.toml  Sign-off configuration of the ECO 1 lane (release 1.1)
# ============================================================================
# The lane of release 1.0 with the EDC_FAIL_WORDS register added by a
# functional ECO on its routed database (flow/lane/eco1.tcl). The RTL and the
# benches are the release's with the patches in eco/ applied.
include = ["signoff/lane.limits.toml", "signoff/lane.common.toml"]
design = "designs/lane_eco1.json"

[files]
synth = "build/lane_eco1/synth.v"
def   = "build/lane_eco1/final.def"
gds   = "build/lane_eco1/final.gds"

# ---------------------------------------------------------------- frozen
# Start is the routed release 1.0 lane. Its pins, outline, placement and
# clock tree stay; the new counter flops join leaves of the clk_core tree as
# new sinks.
[frozen]
start  = "build/lane/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_fail_count.edc_fail_words*"]
reason = "the 48 flops of the new EDC_FAIL_WORDS counter are new sinks of the clk_core tree, each joined to the nearest existing leaf buffer"

# ---------------------------------------------------------------- ECO targets
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 600

[[goal]]
figure = "cells_removed"
max = 50
