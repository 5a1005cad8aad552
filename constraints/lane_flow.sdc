# ============================================================================
# lane_flow.sdc  Lane partition, both modes at once for the flow
# ============================================================================

source constraints/lane_common.sdc

# The flow times functional and shift paths together, so scan_mode and
# scan_en stay free and shift paths get hold repair as well.

# ================================================================ scan_clk
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold  8 [get_clocks scan_clk]

# scan_clk and the functional clocks meet only at the test clock muxes,
# which pass one of them at a time.
set_clock_groups -physically_exclusive -group [get_clocks scan_clk] -group [get_clocks {clk_core clk_wd rx_clk tx_fclk}]

# Scan ports are timed as in shift mode. scan_mode is static during a test
# and gets no delay, since one would turn the test clock muxes into gating
# checks.
set shift_clock [at_mean_arrival scan_clk]
set_input_delay  {*}$shift_clock -max 2000 [get_ports {scan_in[*] scan_en}]
set_input_delay  {*}$shift_clock -min 500  [get_ports {scan_in[*] scan_en}]
set_output_delay {*}$shift_clock -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}$shift_clock -min 0    [get_ports {scan_out[*]}]

# In functional mode scan_out keeps the 300 ps outside budget that sign-off
# times, from the mean arrival of each chain's clock, so that repair sees
# those paths too. The delays add to the shift ones.
set core_chains [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_output_delay {*}$core_clock -max 300 -add_delay $core_chains
set_output_delay {*}$core_clock -min 0   -add_delay $core_chains

set rx_chain_clock [at_mean_arrival rx_clk]
set_output_delay {*}$rx_chain_clock -max 300 -add_delay [get_ports {scan_out[6]}]
set_output_delay {*}$rx_chain_clock -min 0   -add_delay [get_ports {scan_out[6]}]

set wd_chain_clock [at_mean_arrival clk_wd]
set_output_delay {*}$wd_chain_clock -max 300 -add_delay [get_ports {scan_out[7]}]
set_output_delay {*}$wd_chain_clock -min 0   -add_delay [get_ports {scan_out[7]}]

# ---------------------------------------------------------------- PHY codes
# The top drives phy_dly and phy_vref to its ports through one buffer each
# and times them from the mean clk_core arrival of its own registers, which
# is up to 96 ps ahead of a lane's registers (lane 0 in the flat timing of
# run top-019, where phy_dly_0[4] missed setup by 1.4 ps). The flow
# therefore repairs these outputs to a budget 100 ps tighter than the
# 300 ps that sign-off times, so that the lane's views give the top that
# margin. Sign-off's constraints keep the 300 ps.
set_output_delay {*}$core_clock -max 400 $phy_ctrl

# ---------------------------------------------------------------- before the tree
# Until the tree is built, the rx_clk registers take the planned insertion
# of 300 ps at their pins, so that RX capture is placed for the eye centre
# and not for an ideal edge. A latency on the clock itself would move the
# input delays as well.
#
# tx_fclk leaves the launch flops' clock branch through a cell sized to
# match their clock-to-output delay, so it takes that path's 90 ps as its
# latency, and placement does not chase a window that only the tree sets.
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
    set_clock_latency -clock rx_clk 300 [all_registers -clock rx_clk -clock_pins]
    set_clock_latency 90 [get_clocks tx_fclk]
}
