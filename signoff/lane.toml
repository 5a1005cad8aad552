# ============================================================================
# lane.toml  Sign-off configuration of the lane partition
# ============================================================================
include = ["signoff/lane.limits.toml", "signoff/lane.common.toml"]
design = "designs/lane.json"

[files]
synth = "build/lane/synth.v"
def   = "build/lane/final.def"
gds   = "build/lane/final.gds"
