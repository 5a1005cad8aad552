# ============================================================================
# lane_skew.tcl  Lane clock, TX window and RX spread report
# ============================================================================
# Run in the layout tool from the repository root, once per corner. Every
# missed target is listed, and the script exits 1 if any missed or could not
# be measured.

set corner    $::env(CORNER)
set database  $::env(SKEW_DB)
set report    $::env(SKEW_REPORT)
set lib_dir   $::env(PLATFORM_DIR)/lib/NLDM
set lef_dir   $::env(PLATFORM_DIR)/lef

# ---------------------------------------------------------------- targets (ps)
set tx_window          60
set rx_flop_skew       60
set rx_spread          60
set rx_insertion       {260 380}
set tx_strip_skew      10
set tx_strip_insertion 130
set core_insertion     250
set core_skew          60
set gray_spread        500
set util_range         {55 62}
set slvt_share         35

# ---------------------------------------------------------------- design
# One corner alone, because a forwarded clock's latency mixes corners when
# several are loaded.
set_thread_count $::env(NUM_THREADS)
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set suffix [string toupper $corner]
foreach vt {LVT RVT SLVT} {
    foreach lib [list AO_${vt}_${suffix}_nldm_211120.lib.gz INVBUF_${vt}_${suffix}_nldm_220122.lib.gz \
                     OA_${vt}_${suffix}_nldm_211120.lib.gz SEQ_${vt}_${suffix}_nldm_220123.lib \
                     SIMPLE_${vt}_${suffix}_nldm_211120.lib.gz] {
        read_liberty $lib_dir/asap7sc7p5t_$lib
    }
}
read_db $database

set ::clock_tree_built 1
read_sdc constraints/lane_func.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

if {[info exists ::env(SKEW_FAULTS)] && $::env(SKEW_FAULTS) ne ""} {
    puts "skew: applying the faults of $::env(SKEW_FAULTS)"
    source $::env(SKEW_FAULTS)
}

# Routed wires are extracted, placed ones estimated
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} { set routed 1; break }
}
# The timer takes extracted wires through a SPEF. Without it the TX window
# came out 23 ps wider in setup than sign-off's at SS.
if {$routed} {
    set spef [file rootname $report].spef
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}

# Worst TX window slack as sign-off times it, with derates and uncertainty
set tx_slacks {}
foreach delay {max min} {
    set path [find_timing_paths -to [get_ports {tx_data[*] tx_valid tx_flush}] -path_delay $delay -sort_by_slack -group_path_count 1]
    lappend tx_slacks [expr {[llength $path] ? [get_property $path slack] : "none"}]
}

# Skews are physical: the derates of the sign-off SDC are taken off.
set_timing_derate -early 1.0
set_timing_derate -late 1.0

set out [open $report w]
set failures {}

proc line {text} {
    puts $::out $text
    puts $text
}

proc check {ok text} {
    if {$ok} {
        line "pass  $text"
    } else {
        line "FAIL  $text"
        lappend ::failures $text
    }
}

proc spread {values} {
    set sorted [lsort -real $values]
    list [lindex $sorted 0] [lindex $sorted end]
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Latest arrival of either transition at a pin, less the edge time
proc late_arrival {pin edge_time} {
    set rise [get_property $pin arrival_max_rise]
    set fall [get_property $pin arrival_max_fall]
    expr {max($rise, $fall) - $edge_time}
}

proc edge_arrival {pin edge edge_time} {
    expr {[get_property $pin arrival_max_$edge] - $edge_time}
}

# Clock-pin latencies of the edge-triggered registers of a clock
proc register_latencies {clock edge edge_time} {
    set result {}
    foreach pin [all_registers -${edge}_clock [get_clocks $clock] -edge_triggered -clock_pins] {
        dict set result [get_full_name $pin] [edge_arrival $pin $edge $edge_time]
    }
    return $result
}

line "lane skew report, corner $corner, [file tail $database], [expr {$routed ? {extracted} : {estimated}}] wires"
line ""

# ================================================================ TX window
# The falling edge of tx_fclk leaves with the rising edge of clk_wd, so the
# skew of a bit is its data arrival at the pin less the tx_fclk fall there.
# The timer puts that fall at the end of the generated clock's period.
set fclk [get_ports tx_fclk]
set fclk_arrival [edge_arrival $fclk fall [get_property [get_clocks tx_fclk] period]]
set tx_skews {}
set tx_rows {}
foreach port [get_ports {tx_data[*] tx_valid tx_flush}] {
    set rise [get_property $port arrival_max_rise]
    set fall [get_property $port arrival_max_fall]
    set early [expr {min([get_property $port arrival_min_rise], [get_property $port arrival_min_fall])}]
    set late [expr {max($rise, $fall)}]
    set skew_late [expr {$late - $fclk_arrival}]
    set skew_early [expr {$early - $fclk_arrival}]
    lappend tx_skews $skew_late $skew_early
    lappend tx_rows [list [get_full_name $port] $early $late $skew_early $skew_late]
}
lassign [spread $tx_skews] tx_low tx_high
line [format "TX     tx_fclk fall at pin %7.1f ps" $fclk_arrival]
lassign $tx_slacks tx_setup tx_hold
check [expr {$tx_setup ne "none" && $tx_hold ne "none" && $tx_setup >= 0 && $tx_hold >= 0}] \
    "TX     window slack with derates: setup $tx_setup ps, hold $tx_hold ps"
check [expr {$tx_low >= -$tx_window && $tx_high <= $tx_window}] \
    [format "TX     data-to-tx_fclk skew %+.1f to %+.1f ps over %d pins (within +-%d)" \
        $tx_low $tx_high [llength $tx_rows] $tx_window]

set launch [register_latencies clk_wd rise 0]
set strip {}
dict for {pin latency} $launch {
    if {[string match u_tx_launch.* $pin]} { lappend strip $latency }
}
lassign [spread $strip] strip_low strip_high
check [expr {$strip_high <= $tx_strip_insertion}] \
    [format "TX     clk_wd insertion at the launch flops %.1f ps (at most %d)" $strip_high $tx_strip_insertion]
check [expr {$strip_high - $strip_low <= $tx_strip_skew}] \
    [format "TX     clk_wd skew along the launch strip %.1f ps over %d flops (at most %d)" \
        [expr {$strip_high - $strip_low}] [llength $strip] $tx_strip_skew]

# ================================================================ RX capture
set rx_half [expr {[get_property [get_clocks rx_clk] period] / 2.0}]
set capture [register_latencies rx_clk fall $rx_half]
lassign [spread [dict values $capture]] capture_low capture_high
check [expr {$capture_high - $capture_low <= $rx_flop_skew}] \
    [format "RX     capture-flop skew %.1f ps over %d flops (at most %d)" \
        [expr {$capture_high - $capture_low}] [dict size $capture] $rx_flop_skew]
# The planned insertion holds at SS. At FF the tree is faster and only its
# ceiling applies.
lassign $rx_insertion rx_low rx_high
if {$corner ne "ss"} {
    set rx_low 0
}
set capture_mean [mean [dict values $capture]]
check [expr {$capture_mean >= $rx_low && $capture_high <= $rx_high}] \
    [format "RX     rx_clk insertion at the capture flops %.1f ps mean, %.1f ps latest (%d to %d)" \
        $capture_mean $capture_high $rx_low $rx_high]

# Register data pins that a net reaches through buffers and inverters
proc register_loads {net} {
    set found {}
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        set lib_cell [get_lib_cells -of_objects $cell]
        if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
            set output [get_pins -of_objects $cell -filter "direction == output"]
            lappend found {*}[register_loads [get_nets -of_objects $output]]
        } else {
            lappend found $pin
        }
    }
    return $found
}

# Pin-to-flop delay of each RX pin, from the pin to the D pin of its flop
set rx_delays {}
foreach port [get_ports {rx_data[*] rx_valid}] {
    set start [late_arrival $port 0]
    set ends {}
    foreach pin [register_loads [get_nets -of_objects $port]] {
        lappend ends [expr {[late_arrival $pin 0] - $start}]
    }
    if {[llength $ends] != 1} {
        check 0 "RX     [get_full_name $port] reaches [llength $ends] register pins, not one"
        continue
    }
    lappend rx_delays [lindex $ends 0]
}
if {[llength $rx_delays]} {
    lassign [spread $rx_delays] delay_low delay_high
    check [expr {$delay_high - $delay_low < $rx_spread}] \
        [format "RX     pin-to-flop delay %.1f to %.1f ps, spread %.1f ps over %d pins (under %d)" \
            $delay_low $delay_high [expr {$delay_high - $delay_low}] [llength $rx_delays] $rx_spread]
    line [format "RX     sampling point %.1f ps after the launching edge, eye centre at 785" \
        [expr {$rx_half + $capture_mean - [mean $rx_delays]}]]
}

# ================================================================ clocks
line ""
foreach {clock edge edge_time limit skew_limit} [list \
        clk_core rise 0 $core_insertion $core_skew \
        clk_wd   rise 0 380 {} \
        rx_clk   rise 0 380 {}] {
    set latencies [dict values [register_latencies $clock $edge $edge_time]]
    lassign [spread $latencies] low high
    set text [format "%-6s insertion %.1f to %.1f ps, skew %.1f ps over %d registers (insertion at most %d" \
        $clock $low $high [expr {$high - $low}] [llength $latencies] $limit]
    if {$skew_limit ne ""} {
        check [expr {$high <= $limit && $high - $low <= $skew_limit}] "$text, skew at most $skew_limit)"
    } else {
        check [expr {$high <= $limit}] "$text)"
    }
}

# ================================================================ Gray pointers
# Each pointer bit's path into the first synchronizer stage, without clock
# latency, as the crossing bound counts it.
foreach {name from to} {
    rx_write u_rx_fifo.write_gray  u_rx_fifo.u_ptr_sync.meta
    tx_write u_tx_fifo.write_gray  u_tx_fifo.u_write_ptr_sync.meta
    tx_read  u_tx_fifo.read_gray   u_tx_fifo.u_read_ptr_sync.meta
} {
    set delays {}
    for {set bit 0} {$bit < 4} {incr bit} {
        set path [find_timing_paths -from [get_cells "$from\\\[$bit\\\]*"] -to [get_cells "$to\\\[$bit\\\]*"] -path_delay max]
        if {![llength $path]} {
            check 0 "Gray   $name bit $bit has no path into its synchronizer"
            continue
        }
        set points [get_property $path points]
        lappend delays [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
    }
    if {[llength $delays] == 4} {
        lassign [spread $delays] low high
        check [expr {$high - $low <= $gray_spread && $high <= $gray_spread}] \
            [format "Gray   %-8s bit delays %.1f to %.1f ps, spread %.1f ps (at most %d)" $name $low $high [expr {$high - $low}] $gray_spread]
    }
}

# ================================================================ area
line ""
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set used 0.0
set counted 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL} || [string match FILLER* [$master getName]]} continue
    incr counted
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
    set used [expr {$used + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set util [expr {100.0 * $used / $core_area}]
lassign $util_range util_low util_high
check [expr {$util >= $util_low && $util <= $util_high}] \
    [format "Area   utilization %.1f %% of %.0f um2 without fill (%d to %d)" $util $core_area $util_low $util_high]
set share [expr {100.0 * $slvt / $counted}]
check [expr {$share <= $slvt_share}] \
    [format "Area   SLVT %d of %d instances, %.1f %% (at most %d)" $slvt $counted $share $slvt_share]

# ================================================================ per pin
line ""
line [format "%-14s %9s %9s %9s %9s" pin "early ps" "late ps" "skew min" "skew max"]
foreach row [lsort -dictionary -index 0 $tx_rows] {
    line [format "%-14s %9.1f %9.1f %+9.1f %+9.1f" {*}$row]
}

close $out
if {[llength $failures]} {
    puts "skew: [llength $failures] targets missed"
    exit 1
}
puts "skew: every target met"
