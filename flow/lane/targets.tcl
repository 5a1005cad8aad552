# ============================================================================
# targets.tcl  Lane floorplan and scan targets for the check
# ============================================================================

# Utilization after placement: at most the 62% target
set target_util_range {55 62}

set top_routing_layer M6
set keepouts [list M6 [expr {1.0 / 3.0}]]
set macro_orientations {R0}

# Edge of each port
proc pin_side {name} {
    if {[regexp {^(rx_|tx_data|tx_valid|tx_flush|tx_fclk|tx_rst_n|phy_|clk_wd$)} $name]} { return south }
    return north
}

# PHY pins 0 to 19 from west to east, each with its 16 RX and 16 TX bits
proc ordered_pin_groups {} {
    set groups {}
    for {set pin 0} {$pin < 20} {incr pin} {
        set names {}
        foreach bus {rx_data tx_data} {
            for {set ui 0} {$ui < 16} {incr ui} {
                lappend names "$bus\[[phy_bit $pin $ui]\]"
            }
        }
        lappend groups $names
    }
    return $groups
}

# Pins at the middle of the south edge
set middle_pins {rx_clk clk_wd}
