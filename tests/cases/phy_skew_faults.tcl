# ============================================================================
# phy_skew_faults.tcl  Lane 3 without parasitics, a slow lane 6 RX bit
# ============================================================================

set spef_lanes [lsearch -all -inline -not -exact $spef_lanes u_lane3]

# The port buffer of rx_data_6[37] set to 150 ps, far over its own delay,
# widens lane 6's pin-to-flop spread past 60 ps.
set port_net [get_nets -of_objects [get_ports {rx_data_6[37]}]]
set buffer [get_cells -of_objects [get_pins -of_objects $port_net -filter "direction == input"]]
set_assigned_delay -cell -from [get_pins -of_objects $buffer -filter "direction == input"] \
  -to [get_pins -of_objects $buffer -filter "direction == output"] 150
