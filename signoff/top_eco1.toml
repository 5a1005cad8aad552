# ============================================================================
# top_eco1.toml  Sign-off configuration of the top with the ECO 1 lane
# ============================================================================
# The routed top of release 1.0, unchanged, with the lane's views and GDS
# from the ECO 1 lane (release 1.1). The lane RTL and the top bench are the
# release's with the patches in eco/ applied.
include = ["signoff/top.limits.toml", "signoff/top.common.toml"]
design = "designs/top_eco1.json"
# As for the release top: routing and deck checks run past the default
# time-outs.
patience = 3

[files]
synth = "build/top_eco1/synth.v"
def   = "build/top_eco1/final.def"
gds   = "build/top_eco1/final.gds"

# ---------------------------------------------------------------- the lane
[[macro]]
name = "pce_lane"
lef  = "build/lane_eco1/pce_lane.lef"
gds  = "build/lane_eco1/final.gds"
lib  = { slow = "build/lane_eco1/pce_lane_slow.lib", typical = "build/lane_eco1/pce_lane_typical.lib", fast = "build/lane_eco1/pce_lane_fast.lib" }

# ---------------------------------------------------------------- frozen
# Start is the routed release 1.0 top. Nothing of its own changes: the ECO
# lane keeps the lane's pins, outline and abstract.
[frozen]
start = "build/top/final.def"
keep  = ["netlist", "placement", "base_layers", "clock_tree", "pins", "pin_order", "outline"]

# ---------------------------------------------------------------- ECO targets
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 0
