# ============================================================================
# eco1.tcl  Top timing report with the ECO 1 lane
# ============================================================================
# The routed release top is taken unchanged. This session times it with the
# ECO lane's views and writes the stage report that the flow gate reads.

set level     top
set build_dir $::env(BUILD_DIR)
set flow_sdc  $::env(FLOW_SDC)

source flow/common/setup.tcl
source flow/common/util.tcl
source flow/$level/config.tcl

read_db $build_dir/final.odb
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
set_wire_values
level_settings

# Each corner reads the top's parasitics on its own, as sign-off does.
read_spef -corner ss $build_dir/final.spef
read_spef -corner ff $build_dir/final.spef

report_stage eco1
