# ============================================================================
# eco.tcl  Top timing ECO on the routed database
# ============================================================================

# ---------------------------------------------------------------- fill cells
set fill_cells {}
foreach vt {L R SL} {
  foreach size {10 6 4 2 1} {
    lappend fill_cells DECAPx${size}_ASAP7_75t_$vt
  }
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

# ---------------------------------------------------------------- extracted timing
# Timing sees an extraction only once it is read back as SPEF. One
# extraction serves both corners, and each corner reads it on its own, as
# sign-off does.
set rules $platform_dir/rcx_patterns.rules
proc read_extracted {name} {
  extract_parasitics -ext_model_file $::rules
  write_spef $::build_dir/$name.spef
  read_spef -corner ss $::build_dir/$name.spef
  read_spef -corner ff $::build_dir/$name.spef
}

proc corner_slacks {} {
  set figures {}
  foreach corner {ss ff} {
    lappend figures [format "%s setup %.1f hold %.1f" $corner \
      [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
  }
  join $figures ", "
}

# Worst hold per clock, TX window apart, since the window belongs to the lane
proc own_hold {} {
  set worst 1e9
  foreach clock {clk_core scan_clk} {
    set paths [find_timing_paths -path_delay min -to [get_clocks $clock] -group_path_count 1 -sort_by_slack]
    if {[llength $paths]} {
      set worst [expr {min($worst, [get_property [lindex $paths 0] slack])}]
    }
  }
  return $worst
}

read_extracted route
set setup_before [worst_slack -max]
set hold_before  [own_hold]
puts "eco: extracted before repair, [corner_slacks]"
puts [format "eco: clk_core and scan_clk hold before repair %.1f ps" $hold_before]
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end \
  > $build_dir/reports/eco_before.ends.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end \
  > $build_dir/reports/eco_before.hold.rpt

# ---------------------------------------------------------------- lane inputs
# Timed flat with the lanes' own netlists and parasitics, hold at the lanes'
# input registers reads up to 35 ps worse at FF than the lanes' timing views
# give at their pins. The hold repair therefore aims 35 ps further at the
# lanes' clock pins, which pads the short bc_* paths into the lanes nearest
# the broadcast register and leaves the far lanes' setup alone.
set lane_hold_loss 35.0
set lane_clock_pins {}
set lane_inputs {}
foreach lane [get_cells -filter "ref_name == pce_lane" *] {
  lappend lane_clock_pins [get_pins [get_full_name $lane]/clk_core]
  lappend lane_inputs {*}[get_pins -of_objects $lane -filter "direction == input"]
}
set_clock_uncertainty -hold [expr {8.0 + $lane_hold_loss}] $lane_clock_pins
set lane_paths [find_timing_paths -path_delay min -to $lane_inputs -group_path_count 1 -sort_by_slack]
set lane_hold [get_property [lindex $lane_paths 0] slack]
puts [format "eco: lane input hold with the flat loss %.1f ps" $lane_hold]

# ---------------------------------------------------------------- repair
# Only the ends that miss are mended, and no buffer is removed and no cell
# made smaller, so that the rest of the routing stands. The router keeps
# every wire whose pins stay as they were. The TX window at the PHY ports
# cannot be mended here, since its port buffers are kept from repair.
# Sign-off times the slow corner with maximum RC, and read the long reset
# nets to the end lanes' fail logs 19 ps slower than this stage's
# extraction (top-016), and 30.6 ps slower on the relay to fail log 0 of
# signoff-top-9. clk_core is therefore repaired with 35 ps more setup
# uncertainty than the SDC's 25 ps. A common margin would stop the
# repair at the TX window paths, which it cannot mend, so that margin stays
# below their slack.
set setup_margin        5.0
set core_uncertainty    25.0
set core_rc_allowance   35.0
remove_fillers
global_route -start_incremental
set_clock_uncertainty -setup [expr {$core_uncertainty + $core_rc_allowance}] [get_clocks clk_core]
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_buffer_removal -skip_size_down

# ---------------------------------------------------------------- launch buffers
# The repair ends where a further step costs more area than it gains, and
# left the core reset's relays to the far fail logs a few ps short of its
# target: sign-off read the worst at -0.2 ps (signoff-top-9 before this
# step). On each clk_core path from a register into a register still under
# the target, the buffers and inverters from the launching register to the
# first gate with more inputs are swapped to SLVT. They carry that
# register's signal alone, so no other path slows, and the hold repair below
# follows. Hold buffers and paths from the lanes and SRAMs are left alone,
# since their short paths need the delay.
set db [ord::get_db]
set swapped {}
foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 5 -unique_paths_to_endpoint \
                -slack_max $setup_margin -sort_by_slack] {
  set end_pin [get_property $path endpoint]
  if {[get_cells -quiet -of_objects $end_pin] eq ""} continue
  if {[get_full_name [get_property $path endpoint_clock]] ne "clk_core"} continue
  set start [get_cells -quiet -of_objects [get_property $path startpoint]]
  if {$start eq ""} continue
  set start_inst [sta::sta_to_db_inst $start]
  if {$start_inst eq "NULL" || [[$start_inst getMaster] isBlock]} continue
  set start_cell [get_full_name $start]
  set started 0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} continue
    set cell [get_cells -of_objects $pin]
    if {!$started} {
      set started [expr {[get_full_name $cell] eq $start_cell}]
      continue
    }
    if {[llength [get_pins -of_objects $cell -filter "direction == input"]] != 1} break
    set inst [sta::sta_to_db_inst $cell]
    if {[$inst isDoNotTouch] || [string match hold* [$inst getName]]} break
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $master -> base]} continue
    set twin [$db findMaster ${base}_ASAP7_75t_SL]
    if {$twin eq "NULL"} continue
    $inst swapMaster $twin
    lappend swapped [get_full_name $cell]
    puts "eco: [get_full_name $cell] $master to [$twin getName] towards [get_full_name $end_pin]"
  }
}
puts "eco: [llength $swapped] launch buffers swapped to SLVT"
set_clock_uncertainty -setup $core_uncertainty [get_clocks clk_core]
repair_timing -hold -hold_margin 3 -skip_size_down
unset_clock_uncertainty -hold $lane_clock_pins

# ---------------------------------------------------------------- slew
# The route stage runs no repair_design, so a long routed net can end over
# the library's slew limit (331.7 ps of 320 on one trunk net in top-015).
# A stronger driver did not cure a wire of 159 um (signoff-top-3), so each
# load over the limit gets a buffer of its driver's Vt halfway along.
with_output_to_variable slews { report_check_types -max_slew -violators }
set mended {}
foreach line [split $slews "\n"] {
  if {![regexp {^(\S+)\s+\S+\s+\S+\s+-\S+\s+\(VIOLATED\)} $line -> name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq "" || $name in $mended} continue
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {$driver eq ""} {
    puts "eco: $name is over the slew limit and has no driving cell"
    continue
  }
  set from [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getLocation]
  set to   [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation]
  set dbu  [[ord::get_db_block] getDbUnitsPerMicron]
  set x [expr {([lindex $from 0] + [lindex $to 0]) / 2.0 / $dbu}]
  set y [expr {([lindex $from 1] + [lindex $to 1]) / 2.0 / $dbu}]
  set flavour [lindex [split [get_full_name [get_lib_cells -of_objects [get_cells -of_objects $driver]]] _] end]
  if {$flavour ni {L R SL}} {
    set flavour SL
  }
  insert_buffer -load_pins $pin -buffer_cell BUFx6f_ASAP7_75t_$flavour -location [list $x $y] \
    -buffer_name slew_relay -net_name slew_relay
  puts [format "eco: buffer at (%.1f, %.1f) um for the slew at %s" $x $y $name]
  lappend mended $name
}
puts "eco: [llength $mended] loads buffered for slew"

# ---------------------------------------------------------------- route the changes
detailed_placement
filler_placement $fill_cells
global_connect
global_route -end_incremental

detailed_route -output_drc $build_dir/reports/eco_drc.rpt -verbose 1
check_antennas
read_extracted eco
puts "eco: extracted after repair, [corner_slacks]"
puts [format "eco: clk_core and scan_clk hold after repair %.1f ps" [own_hold]]
