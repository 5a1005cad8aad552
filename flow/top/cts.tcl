# ============================================================================
# cts.tcl  Top clock tree, post-tree repair
# ============================================================================

set block [ord::get_db_block]

# ---------------------------------------------------------------- SRAM clock pins
# The tree builder would put the SRAMs on one macro tree with the lanes and
# clock them well before their registers. Their clock pins are taken off the
# net for the build and hung on the register tree afterwards.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![string match fakeram_* [[$inst getMaster] getName]]} {
    continue
  }
  set iterm [$inst findITerm clk]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "cts: [$inst getName] has no clock net"
  }
  lappend sram_clock_pins [list $iterm [[$iterm getNet] getName]]
  $iterm disconnect
}

# ---------------------------------------------------------------- tree
# The PHY clocks reach only their lane pin through the port buffer, so no
# tree is built for them.
set phy_clock_nets {}
foreach port [get_ports {clk_wd[*] rx_clk[*]}] {
  lappend phy_clock_nets [get_name [get_nets -of_objects $port]]
}
set_cts_config -skip_nets $phy_clock_nets

# The skew bound covers the register tree and the lanes' clock pins with the
# lanes' internal latency from their timing views.
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_size 24 -sink_clustering_max_diameter 40 -max_skew 40

# ---------------------------------------------------------------- SRAMs back on the tree
# Each SRAM gets a copy of the leaf buffer that clocks its nearest register,
# fed from the same net and placed at the SRAM's clock pin, so it is clocked
# with the registers that it talks to. Hanging the pin on the leaf net itself
# overloaded the leaf and gave the SRAM a clock slew of 200 ps.
proc nearest_leaf_buffer {block x y} {
  set best ""
  set best_distance 0
  foreach inst [$block getInsts] {
    if {![string match {SDF*} [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
      continue
    }
    lassign [$inst getLocation] ix iy
    set distance [expr {abs($ix - $x) + abs($iy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    return ""
  }
  foreach iterm [$best getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

set index 0
foreach entry $sram_clock_pins {
  lassign $entry iterm net_name
  set sram [$iterm getInst]
  set box  [$sram getBBox]
  set pin_x [expr {[$sram getOrient] eq "MY" ? [$box xMax] : [$box xMin]}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set leaf [nearest_leaf_buffer $block $pin_x $pin_y]
  if {$leaf eq ""} {
    error "cts: no register clock buffer near [$sram getName]"
  }
  set source [[$leaf findITerm A] getNet]

  set buffer [odb::dbInst_create $block [$leaf getMaster] sram_clock_buffer_$index]
  set net    [odb::dbNet_create $block sram_clock_net_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  set offset [expr {[$sram getOrient] eq "MY" ? 2000 : -2000 - [[$leaf getMaster] getWidth]}]
  $buffer setLocation [expr {$pin_x + $offset}] $pin_y
  $buffer setPlacementStatus PLACED
  puts "cts: [$sram getName] clocked by [$buffer getName] beside it, fed like [$leaf getName]"
  incr index
}
global_connect

# ---------------------------------------------------------------- constraints after the tree
# Port budgets follow the built tree, so the SDC is read again with the flag
# set, and every clock is propagated.
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ---------------------------------------------------------------- scan_clk at the lanes
# In shift mode a lane's registers take scan_clk from its scan_clk pin
# through the lane's own clock muxes in place of clk_core. The tree builder
# balances these pins by the insertion that the lane's view gives them (in
# run top-013 within 6 ps), but without scan_clk arcs in the view it
# reached lanes 4 and 5 about 120 ps before the others (run top-011).
# Buffers beside each pin delay it until every lane's scan_clk pin is as
# late as the latest lane's pin once that trails its clk_core pin by the
# lead of the latest lane, in steps of one buffer (about 20 ps at SS). The
# lane's TX launch flops shift on its short clk_wd branch, and a lane whose
# scan_clk pin came 30 ps before the others' (lane 4 in top-014) missed
# output hold at its TX ports in shift mode by 9.6 ps at FF.
#
# A lane's outputs in shift mode are sampled against the top's reference
# register. Read with the register's late arrival, as a hold check reads a
# capture clock, the phy_dly outputs of lanes 1, 2, 6 and 7 missed hold by
# up to 26.6 ps at FF (flat timing of top-015). The pins therefore trail
# the target by 80 ps at SS, five buffers in all, which left 6.1 ps at FF
# (top-016).
set delay_cell BUFx2_ASAP7_75t_L
set shift_hold_allowance 80.0
set_case_analysis 1 [get_ports scan_mode]
set lanes [get_cells -filter "ref_name == pce_lane" *]
set lead 0.0
foreach lane $lanes {
  set name [get_full_name $lane]
  set lead [expr {max($lead, [get_property [get_pins $name/scan_clk] arrival_max_rise] \
                            - [get_property [get_pins $name/clk_core] arrival_max_rise])}]
}
set target 0.0
foreach lane $lanes {
  set name   [get_full_name $lane]
  set target [expr {max($target, [get_property [get_pins $name/clk_core] arrival_max_rise] + $lead)}]
}
set target [expr {$target + $shift_hold_allowance}]
foreach lane $lanes {
  set name     [get_full_name $lane]
  set scan_pin [get_pins $name/scan_clk]
  set start    [get_property $scan_pin arrival_max_rise]
  set box      [[[$block findInst $name] findITerm scan_clk] getBBox]
  set location [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {[$box yMax] / 1000.0 + 1.0}]]
  set added 0
  set step  20.0
  while {$target - [get_property $scan_pin arrival_max_rise] > $step / 2} {
    set before [get_property $scan_pin arrival_max_rise]
    insert_buffer -load_pins $scan_pin -buffer_cell $delay_cell -location $location \
      -buffer_name scan_clk_delay_$name -net_name scan_clk_delay_net_$name
    estimate_parasitics -placement
    set step [expr {[get_property $scan_pin arrival_max_rise] - $before}]
    incr added
    if {$step <= 0 || $added > 40} {
      error "cts: the delay of $name/scan_clk does not grow ($added buffers)"
    }
  }
  puts [format "cts: %s scan_clk %.1f ps, target %.1f ps, %d delay buffers, now %.1f ps" \
    $name $start $target $added [get_property $scan_pin arrival_max_rise]]
}
unset_case_analysis [get_ports scan_mode]

report_clock_latency
report_clock_skew

# ---------------------------------------------------------------- repair
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 5

# ---------------------------------------------------------------- legalize
detailed_placement
check_placement -verbose
estimate_parasitics -placement
