# ============================================================================
# top_layout_report.tcl  Top clock insertion, skew, channels and PHY pins
# ============================================================================

set platform_dir $::env(PLATFORM_DIR)
set lib_dir      $platform_dir/lib/NLDM
set corner       $::env(REPORT_CORNER)
set mode         $::env(REPORT_MODE)
set report       $::env(REPORT_FILE)
set pin_file     [expr {[info exists ::env(PIN_FILE)] ? $::env(PIN_FILE) : ""}]

# ---------------------------------------------------------------- limits
set core_insertion_limit 640.0
set block_skew_limit     120.0
set partition_skew_limit 60.0
set phy_insertion_limit  380.0
set channel_limit        12.0

set_thread_count $::env(NUM_THREADS)

# ---------------------------------------------------------------- design at one corner
# One corner a session, as sign-off times it
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
set name [string toupper $corner]
foreach vt {LVT RVT SLVT} {
  foreach lib [list \
      $lib_dir/asap7sc7p5t_AO_${vt}_${name}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_INVBUF_${vt}_${name}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${vt}_${name}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${vt}_${name}_nldm_220123.lib \
      $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${name}_nldm_211120.lib.gz] {
    read_liberty $lib
  }
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}
read_db $::env(REPORT_DB)

if {[info exists ::env(REPORT_FAULTS)] && $::env(REPORT_FAULTS) ne ""} {
  source $::env(REPORT_FAULTS)
}

set ::clock_tree_built 1
read_sdc constraints/top_$mode.sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
if {[info exists ::env(REPORT_SPEF)] && [file exists $::env(REPORT_SPEF)]} {
  read_spef $::env(REPORT_SPEF)
} else {
  estimate_parasitics -placement
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set lanes [lsort -dictionary [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "pce_lane" ? [$inst getName] : [continue]}
}]]

set failures 0
set out [open $report w]
proc verdict {ok} {
  if {!$ok} {
    incr ::failures
    return FAIL
  }
  return pass
}

# ---------------------------------------------------------------- clocks
# Insertion is the late arrival at register clock pins with the derates of
# the SDC. Skew is the spread of the late arrivals. A lane register is
# reached at its clock pin's arrival plus the lane's internal clock delay,
# which its timing view gives as a max_clock_tree_path table over the pin's
# slew.
proc register_arrivals {clock} {
  set late {}
  set early {}
  foreach pin [get_pins -hierarchical */CLK] {
    if {![get_property $pin is_register_clock]} {
      continue
    }
    if {[lsearch -exact [lmap c [get_property $pin clocks] { get_name $c }] $clock] < 0} {
      continue
    }
    lappend late  [get_property $pin arrival_max_rise]
    lappend early [get_property $pin arrival_min_rise]
  }
  return [list $early $late]
}

proc spread {values} {
  set sorted [lsort -real $values]
  list [lindex $sorted 0] [lindex $sorted end]
}

set lane_lib ""
foreach lib $::env(MACRO_LIBS) {
  if {[string match *pce_lane* [file tail $lib]]} {
    set lane_lib $lib
  }
}
if {$lane_lib eq ""} {
  puts "FAIL  no timing view of the lane among MACRO_LIBS"
  exit 1
}
set handle [open $lane_lib]
set lane_text [read $handle]
close $handle

proc text_between {text from to start} {
  set first [string first $from $text $start]
  if {$first < 0} {
    return [list "" -1]
  }
  set first [expr {$first + [string length $from]}]
  set last [string first $to $text $first]
  list [string range $text $first [expr {$last - 1}]] $last
}

proc internal_latency {pin_name slew} {
  set text $::lane_text
  set start [string first "pin(\"$pin_name\")" $text]
  set start [string first "timing_type : max_clock_tree_path" $text $start]
  if {$start < 0} {
    return 0.0
  }
  lassign [text_between $text "cell_rise(" ")" $start] template after
  lassign [text_between $text "values(\"" "\"" $after] values
  set table [string first "lu_table_template($template)" $text]
  lassign [text_between $text "index_1(\"" "\"" $table] index
  set slews  [split $index ,]
  set delays [split $values ,]
  for {set i 1} {$i < [llength $slews]} {incr i} {
    if {$slew <= [lindex $slews $i] || $i == [llength $slews] - 1} {
      set x0 [lindex $slews [expr {$i - 1}]]
      set x1 [lindex $slews $i]
      set y0 [lindex $delays [expr {$i - 1}]]
      set y1 [lindex $delays $i]
      return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
    }
  }
  return [lindex $delays 0]
}

puts $out "Top clock tree at $corner, mode $mode"
puts $out ""
puts $out [format "%-12s %-28s %10s %10s %10s %10s  %s" clock "sinks" "early ps" "late ps" "skew ps" "limit ps" verdict]

foreach clock [lsort -dictionary [lmap c [all_clocks] { get_name $c }]] {
  if {[string match tx_fclk_* $clock]} {
    continue
  }
  lassign [register_arrivals $clock] early late
  set top_late $late
  if {[llength $late]} {
    lassign [spread $late] late_min late_max
    set early_min [lindex [lsort -real $early] 0]
    set skew [expr {$late_max - $late_min}]
    set limit [expr {$clock eq "clk_core" ? $partition_skew_limit : $block_skew_limit}]
    puts $out [format "%-12s %-28s %10.1f %10.1f %10.1f %10.1f  %s" $clock "[llength $late] top registers" \
      $early_min $late_max $skew $limit [verdict [expr {$skew <= $limit}]]]
  }

  # Lane clock pins of this clock, and the lanes' registers behind them
  set pins {}
  foreach lane $lanes {
    foreach port {clk_core clk_wd rx_clk scan_clk} {
      set pin [get_pins -quiet $lane/$port]
      if {$pin ne "" && [lsearch -exact [lmap c [get_property $pin clocks] { get_name $c }] $clock] >= 0} {
        lappend pins [list $pin $port]
      }
    }
  }
  if {[llength $pins] == 0} {
    continue
  }
  set pin_late  [lmap entry $pins { get_property [lindex $entry 0] arrival_max_rise }]
  set pin_early [lmap entry $pins { get_property [lindex $entry 0] arrival_min_rise }]
  lassign [spread $pin_late] pin_min pin_max
  puts $out [format "%-12s %-28s %10.1f %10.1f %10.1f %10s" $clock "[llength $pins] lane clock pins" \
    [lindex [lsort -real $pin_early] 0] $pin_max [expr {$pin_max - $pin_min}] -]
  if {$mode ne "func"} {
    continue
  }

  set lane_late [lmap entry $pins {
    lassign $entry pin port
    expr {[get_property $pin arrival_max_rise] + [internal_latency $port [get_property $pin slew_max_rise]]}
  }]
  lassign [spread $lane_late] lane_min lane_max
  puts $out [format "%-12s %-28s %10s %10.1f %10.1f %10.1f  %s" $clock "insertion at lane registers" \
    - $lane_max [expr {$lane_max - $lane_min}] \
    [expr {$clock eq "clk_core" ? $core_insertion_limit : $phy_insertion_limit}] \
    [verdict [expr {$lane_max <= ($clock eq "clk_core" ? $core_insertion_limit : $phy_insertion_limit)}]]]
  if {$clock eq "clk_core"} {
    lassign [spread [concat $top_late $lane_late]] whole_min whole_max
    set whole_skew [expr {$whole_max - $whole_min}]
    puts $out [format "%-12s %-28s %10s %10.1f %10.1f %10.1f  %s" $clock "every register, lanes too" \
      - $whole_max $whole_skew $block_skew_limit [verdict [expr {$whole_skew <= $block_skew_limit}]]]
  }
}

# ---------------------------------------------------------------- channels
puts $out ""
puts $out "Channels between lanes"
puts $out ""
puts $out [format "%-20s %10s %10s  %s" lanes "width um" "limit um" verdict]
set boxes [lsort -integer -index 0 [lmap lane $lanes {
  set box [[$block findInst $lane] getBBox]
  list [$box xMin] [$box xMax] $lane
}]]
for {set index 1} {$index < [llength $boxes]} {incr index} {
  lassign [lindex $boxes [expr {$index - 1}]] west_min west_max west
  lassign [lindex $boxes $index] east_min east_max east
  set width [expr {($east_min - $west_max) / double($dbu)}]
  puts $out [format "%-20s %10.3f %10.1f  %s" "$west $east" $width $channel_limit \
    [verdict [expr {$width <= $channel_limit}]]]
}

# ---------------------------------------------------------------- PHY pin order
# Every port on the south edge, west to east. A PHY port is traced through
# its buffer to the lane pin that it serves, which it must lie straight
# under. The CA slice ports are traced to no lane and form their own group.
if {$pin_file ne ""} {
  set channel_pins {DQ0 DQ1 DQ2 DQ3 DQ4 DQ5 DQ6 DQ7 DQ8 DQ9 DQ10 DQ11 DQ12 DQ13 DQ14 DQ15
                    DBI0 DBI1 EDC0 EDC1}
  set offset_limit 0.001
  set rows {}
  set lane_ports 0
  set ca_ports 0
  set other_ports {}
  set offset_max 0.0
  foreach bterm [$block getBTerms] {
    set box [$bterm getBBox]
    if {[$box yMin] > 0} {
      continue
    }
    set port [$bterm getName]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]

    # Lane pin on the port's net or one cell further
    set lane_iterm ""
    set net [$bterm getNet]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] eq "pce_lane"} {
        set lane_iterm $iterm
      } elseif {[[$inst getMaster] isBlock] == 0} {
        foreach other [$inst getITerms] {
          set other_net [$other getNet]
          if {$other_net eq "NULL" || $other_net eq $net || [$other_net getSigType] in {POWER GROUND}} {
            continue
          }
          foreach far [$other_net getITerms] {
            if {[[[$far getInst] getMaster] getName] eq "pce_lane"} {
              set lane_iterm $far
            }
          }
        }
      }
    }

    if {$lane_iterm ne ""} {
      set slice phy
      set lane [lsearch -exact $lanes [[$lane_iterm getInst] getName]]
      set name [[$lane_iterm getMTerm] getName]
      lassign [$lane_iterm getAvgXY] found pin_x
      set offset [expr {$found ? abs($pin_x - $x) / double($dbu) : Inf}]
      set offset_max [expr {max($offset_max, $offset)}]
      incr lane_ports
    } elseif {[string match ca_* $port]} {
      set slice ca
      set lane -
      set name $port
      incr ca_ports
    } else {
      lappend other_ports $port
      continue
    }

    set signal $name
    set bit -
    regexp {^(.+)\[([0-9]+)\]$} $name -> signal bit
    set channel_pin -
    set ui -
    if {$signal in {rx_data tx_data}} {
      set channel_pin [lindex $channel_pins [expr {$bit / 16}]]
      set ui [expr {$bit % 16}]
    }
    lappend rows [list $x $slice $lane $signal $bit $channel_pin $ui \
      [string tolower [$bterm getIoType]] $port $layer]
  }

  set die [$block getDieArea]
  set lane_master [[$block findInst [lindex $lanes 0]] getMaster]
  set pins [open $pin_file w]
  puts $pins "# [string repeat = 76]"
  puts $pins "# [file tail $pin_file]  PHY and CA slice pin order of the top"
  puts $pins "# [string repeat = 76]"
  puts $pins "# Written by scripts/top_layout_report.tcl (make top-report LEVEL=top) from the routed top,"
  puts $pins [format "# die %.3f by %.3f um, lanes %.3f by %.3f um. Do not edit." \
    [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] \
    [expr {[$lane_master getWidth] / double($dbu)}] [expr {[$lane_master getHeight] / double($dbu)}]]
  puts $pins "order,slice,lane,signal,bit,channel_pin,ui,direction,port,layer,x_um"
  set order 0
  foreach row [lsort -integer -index 0 $rows] {
    lassign $row x slice lane signal bit channel_pin ui direction port layer
    puts $pins [join [list $order $slice $lane $signal $bit $channel_pin $ui $direction $port $layer \
      [format %.3f [expr {$x / double($dbu)}]]] ,]
    incr order
  }
  close $pins

  puts $out ""
  puts $out "PHY pin order, $order ports on the south edge written to $pin_file"
  puts $out ""
  puts $out [format "%-28s %10s %16s %10s  %s" ports count "offset um" "limit um" verdict]
  puts $out [format "%-28s %10d %16.3f %10.3f  %s" "lane ports under lane pins" $lane_ports \
    $offset_max $offset_limit [verdict [expr {$lane_ports > 0 && $offset_max <= $offset_limit}]]]
  puts $out [format "%-28s %10d %16s %10s  %s" "CA slice ports" $ca_ports - - -]
  puts $out [format "%-28s %10d %16s %10s  %s" "ports of neither" [llength $other_ports] - - \
    [verdict [expr {[llength $other_ports] == 0}]]]
  if {[llength $other_ports]} {
    puts $out "  such as [lrange $other_ports 0 4]"
  }
}

puts $out ""
puts $out [expr {$failures ? "FAIL  $failures targets missed" : "pass  every target met"}]
close $out
puts [exec cat $report]
exit [expr {$failures ? 1 : 0}]
