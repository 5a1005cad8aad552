# ============================================================================
# top.toml  Sign-off configuration of the top level
# ============================================================================
include = ["signoff/top.limits.toml", "signoff/top.common.toml"]
design = "designs/top.json"
# The top carries about 490,000 instances with its fill, eight lanes and 14
# SRAMs, and its routing and deck checks run past the default time-outs.
patience = 3

[files]
synth = "build/top/synth.v"
def   = "build/top/final.def"
gds   = "build/top/final.gds"

# ---------------------------------------------------------------- the lane
[[macro]]
name = "pce_lane"
lef  = "build/lane/pce_lane.lef"
gds  = "build/lane/final.gds"
lib  = { slow = "build/lane/pce_lane_slow.lib", typical = "build/lane/pce_lane_typical.lib", fast = "build/lane/pce_lane_fast.lib" }
