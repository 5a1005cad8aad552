# ============================================================================
# config.mk  Lane partition inputs for make
# ============================================================================

DESIGN_TOP = pce_lane
RTL_FILES ?= $(shell cat rtl/lane/files.f)
FLOW_SDC   = constraints/lane_flow.sdc
SDC_FILES  = $(wildcard constraints/lane_*.sdc)

# The top reads the lane's views and GDS, so the lane flow ends with them.
HANDOFF = views gds

# ---------------------------------------------------------------- equivalence
# Every clock input, the test inputs held at their functional values, and
# the outputs that scan stitching drives in place of the RTL's constants
CLOCK_PORTS      = clk_core clk_wd rx_clk scan_clk
TEST_HOLD        = scan_en=0 scan_mode=0
INSERTED_OUTPUTS = scan_out
