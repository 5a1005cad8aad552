# ============================================================================
# top_phy_skew.tcl  Per-lane TX and RX skew at the top's PHY pins
# ============================================================================

set platform_dir $::env(PLATFORM_DIR)
set lib_dir      $platform_dir/lib/NLDM
set corner       $::env(PHY_CORNER)
set report       $::env(PHY_REPORT)
set top_netlist  $::env(PHY_TOP_NETLIST)
set top_spef     $::env(PHY_TOP_SPEF)
set lane_netlist $::env(PHY_LANE_NETLIST)
set lane_spef    $::env(PHY_LANE_SPEF)
set lane_count   8

# ---------------------------------------------------------------- targets (ps)
set tx_window       60
set rx_spread_limit 60
set rx_skew_limit   60
set insertion_limit 380

set_thread_count $::env(NUM_THREADS)

foreach file [list $top_netlist $top_spef $lane_netlist $lane_spef] {
  if {![file exists $file]} {
    puts "FAIL  $file is missing"
    exit 1
  }
}

# ---------------------------------------------------------------- libraries
# One corner a session, because the latency of tx_fclk, a generated clock
# that is timed as data, mixes corners when several are loaded.
set suffix [string toupper $corner]
foreach vt {LVT RVT SLVT} {
  foreach lib [list \
      $lib_dir/asap7sc7p5t_AO_${vt}_${suffix}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_INVBUF_${vt}_${suffix}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${vt}_${suffix}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${vt}_${suffix}_nldm_220123.lib \
      $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${suffix}_nldm_211120.lib.gz] {
    read_liberty $lib
  }
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram_256x64.lib

# ---------------------------------------------------------------- netlists and parasitics
read_verilog $lane_netlist
read_verilog $top_netlist
link_design pce_top

# Lane copies whose parasitics are read; a fault case may leave one out
set spef_lanes {}
for {set lane 0} {$lane < $lane_count} {incr lane} {
  lappend spef_lanes u_lane$lane
}
if {[info exists ::env(PHY_FAULTS)] && $::env(PHY_FAULTS) ne ""} {
  puts "phy skew: applying the faults of $::env(PHY_FAULTS)"
  source $::env(PHY_FAULTS)
}

read_spef $top_spef
foreach instance $spef_lanes {
  read_spef -path $instance $lane_spef
}

# ---------------------------------------------------------------- constraints
# The tester link and CA budgets enter no figure here, so they are timed
# from the clk_core edge itself in place of the sign-off helper.
proc core_edge {clock} {
  list -clock $clock
}

set ::clock_tree_built 1
set sdc_in [open constraints/top_func.sdc]
set sdc_text [read $sdc_in]
close $sdc_in
set phy_sdc [file rootname $report]_constraints.sdc
set sdc_out [open $phy_sdc w]
puts $sdc_out [string map {{[at_mean_arrival } {[core_edge }} $sdc_text]
close $sdc_out
read_sdc $phy_sdc
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports {scan_in[*]}]

# Skews and insertion are physical, so the derates of the SDC are taken off
set_timing_derate -early 1.0
set_timing_derate -late 1.0

# ---------------------------------------------------------------- report lines
set out [open $report w]
set failures 0

proc line {text} {
  puts $::out $text
  puts $text
}

proc row {lane figure low high value limit count worst ok} {
  set verdict pass
  if {!$ok} {
    set verdict FAIL
    incr ::failures
  }
  line [format "%-8s %-17s %9s %9s %9s %7s %6s  %-50s %s" $lane $figure \
    [figure_text $low] [figure_text $high] [figure_text $value] $limit $count $worst $verdict]
}

proc figure_text {value} {
  if {[string is integer -strict $value] || ![string is double -strict $value]} {
    return $value
  }
  format %.1f $value
}

# A figure that cannot be measured fails with the reason
proc unmeasured {lane figure reason} {
  row $lane $figure - - - - - $reason 0
}

proc spread {values} {
  set sorted [lsort -real $values]
  list [lindex $sorted 0] [lindex $sorted end]
}

proc arrival {pin property} {
  set value [get_property $pin $property]
  if {![string is double -strict $value] || abs($value) > 1e9} {
    error "[get_full_name $pin] has no $property"
  }
  return $value
}

proc late_arrival {pin} {
  expr {max([arrival $pin arrival_max_rise], [arrival $pin arrival_max_fall])}
}

proc early_arrival {pin} {
  expr {min([arrival $pin arrival_min_rise], [arrival $pin arrival_min_fall])}
}

# Clock-pin arrivals of a lane's registers on one clock, less the edge time,
# as {arrival pin} pairs
proc register_latencies {lane clock edge} {
  set clock [get_clocks $clock]
  set edge_time [expr {$edge eq "rise" ? 0.0 : [get_property $clock period] / 2.0}]
  set result {}
  foreach pin [all_registers -${edge}_clock $clock -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if {![string match u_lane$lane/* $name]} {
      error "$name is no register of u_lane$lane"
    }
    lappend result [list [expr {[arrival $pin arrival_max_$edge] - $edge_time}] $name]
  }
  return $result
}

# ---------------------------------------------------------------- parasitics
# Every driver with a load must carry parasitics, so that a copy read
# without its SPEF cannot pass unseen. Outputs that drive nothing, such as
# the unused CON pins of full adders, have no wire and are left out.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set annotation_read 0
set unannotated [dict create top 0]
for {set lane 0} {$lane < $lane_count} {incr lane} {
  dict set unannotated u_lane$lane 0
}
foreach text [split $annotation "\n"] {
  if {[regexp {^Found \d+ unannotated drivers} $text]} {
    set annotation_read 1
    continue
  }
  if {![regexp {^\s+(\S+)\s*$} $text -> name]} {
    continue
  }
  set owner top
  regexp {^(u_lane\d+)/} $name -> owner
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {$pin eq ""} {
    dict incr unannotated $owner
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    continue
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set ports [get_ports -quiet -of_objects $net -filter "direction == output"]
  if {[llength $loads] + [llength $ports] > 0} {
    dict incr unannotated $owner
  }
}

line "PHY skew per lane at the top's PHY pins, corner $corner, flat netlists with extracted parasitics, derates off"
line ""
line [format "%-8s %-17s %9s %9s %9s %7s %6s  %-50s %s" lane figure "low ps" "high ps" "value ps" limit pins "worst" verdict]

if {!$annotation_read} {
  unmeasured top parasitics "the parasitic annotation could not be read"
} else {
  row top parasitics - - [dict get $unannotated top] 0 - "drivers with loads and no parasitics" \
    [expr {[dict get $unannotated top] == 0}]
}

# ================================================================ lanes
for {set lane 0} {$lane < $lane_count} {incr lane} {
  set name u_lane$lane
  if {[get_cells -quiet $name] eq ""} {
    unmeasured $name instance "no instance $name in the top"
    continue
  }

  # Parasitics of the copy
  set count [expr {$annotation_read ? [dict get $unannotated $name] : "-"}]
  row $name parasitics - - $count 0 - "drivers with loads and no parasitics" \
    [expr {$annotation_read && $count == 0}]

  # TX data-to-tx_fclk skew
  # The falling edge of tx_fclk leaves with the clk_wd edge that launches
  # the data, and the timer puts that fall at the end of the generated
  # clock's period. Each bit's skew is its arrival at the die pin less the
  # tx_fclk fall there.
  if {[catch {
    set fclk_clock [get_clocks tx_fclk_$lane]
    set fclk [expr {[arrival [get_ports "tx_fclk\[$lane\]"] arrival_max_fall] - [get_property $fclk_clock period]}]
    set skews {}
    foreach port [get_ports "tx_data_$lane\[*\] tx_valid\[$lane\] tx_flush\[$lane\]"] {
      set port_name [get_full_name $port]
      lappend skews [list [expr {[early_arrival $port] - $fclk}] $port_name] \
                    [list [expr {[late_arrival $port] - $fclk}] $port_name]
    }
    if {![llength $skews]} {
      error "no TX ports"
    }
    set sorted [lsort -real -index 0 $skews]
    lassign [lindex $sorted 0] low low_port
    lassign [lindex $sorted end] high high_port
    set worst [expr {abs($low) > abs($high) ? $low_port : $high_port}]
    row $name "TX skew" $low $high [expr {max(abs($low), abs($high))}] "+-$tx_window" \
      [expr {[llength $skews] / 2}] $worst [expr {$low >= -$tx_window && $high <= $tx_window}]
  } message]} {
    unmeasured $name "TX skew" $message
  }

  # RX pin-to-flop delay spread
  # From the die pin through the port buffer to the D pin of the lane's
  # capture flop, which must be the only endpoint of the pin
  if {[catch {
    set delays {}
    foreach port [get_ports "rx_data_$lane\[*\] rx_valid\[$lane\]"] {
      set ends [lsort -unique [lmap path [find_timing_paths -from $port -path_delay max \
                  -group_path_count 4 -endpoint_path_count 1] {
        get_full_name [get_property $path endpoint]
      }]]
      if {[llength $ends] != 1 || ![string match $name/* [lindex $ends 0]]} {
        error "[get_full_name $port] reaches [llength $ends] endpoints, not one flop of $name"
      }
      set end_pin [get_pins [string map {[ \\[ ] \\]} [lindex $ends 0]]]
      lappend delays [list [expr {[late_arrival $end_pin] - [late_arrival $port]}] [get_full_name $port]]
    }
    if {![llength $delays]} {
      error "no RX ports"
    }
    set sorted [lsort -real -index 0 $delays]
    set low [lindex $sorted 0 0]
    lassign [lindex $sorted end] high slowest
    row $name "RX pin-to-flop" $low $high [expr {$high - $low}] "<$rx_spread_limit" \
      [llength $delays] $slowest [expr {$high - $low < $rx_spread_limit}]
  } message]} {
    unmeasured $name "RX pin-to-flop" $message
  }

  # RX capture-flop skew, on the falling edge of rx_clk
  if {[catch {
    set capture [register_latencies $lane rx_clk_$lane fall]
    if {![llength $capture]} {
      error "no rx_clk capture flops in $name"
    }
    set sorted [lsort -real -index 0 $capture]
    set low [lindex $sorted 0 0]
    lassign [lindex $sorted end] high latest
    row $name "RX capture skew" $low $high [expr {$high - $low}] $rx_skew_limit \
      [llength $capture] $latest [expr {$high - $low <= $rx_skew_limit}]
  } message]} {
    unmeasured $name "RX capture skew" $message
  }

  # Insertion from the die pin to every register of the clock
  foreach clock {rx_clk clk_wd} {
    if {[catch {
      set latencies [concat [register_latencies $lane ${clock}_$lane rise] \
                            [register_latencies $lane ${clock}_$lane fall]]
      if {![llength $latencies]} {
        error "no $clock registers in $name"
      }
      set sorted [lsort -real -index 0 $latencies]
      set low [lindex $sorted 0 0]
      lassign [lindex $sorted end] high latest
      row $name "$clock insertion" $low $high $high $insertion_limit \
        [llength $latencies] $latest [expr {$high <= $insertion_limit}]
    } message]} {
      unmeasured $name "$clock insertion" $message
    }
  }
}

line ""
line [expr {$failures ? "FAIL  $failures figures missed or not measured at $corner" \
                      : "pass  every lane inside its TX and RX budgets at $corner"}]
close $out
exit [expr {$failures ? 1 : 0}]
