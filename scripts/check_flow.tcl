# ============================================================================
# check_flow.tcl  Flow result gate: placement, supplies, routing, slack
# ============================================================================

set level    $::env(LEVEL)
set build    $::env(BUILD_DIR)
set database $::env(CHECK_DB)
set stage    $::env(CHECK_STAGE)

source flow/common/setup.tcl
read_db $database

# A faulty case damages the database in memory before the checks.
if {[info exists ::env(CHECK_FAULTS)]} {
    source $::env(CHECK_FAULTS)
}

# ---------------------------------------------------------------- open items
# Rows of signoff/pending whose key has no colon belong to the project's own
# checks. A failure here passes only when its key is listed there.
set listed {}
set pending [open signoff/pending]
foreach line [split [read $pending] "\n"] {
    set key [lindex [split [string trim $line]] 0]
    if {$key ne "" && [string first ":" $key] < 0} {
        lappend listed $key
    }
}
close $pending

set failures 0
proc verdict {key ok detail} {
    global listed failures
    if {$ok} {
        puts [format "pass  %-32s %s" $key $detail]
    } elseif {[lsearch -exact $listed $key] >= 0} {
        puts [format "open  %-32s %s (listed in signoff/pending)" $key $detail]
    } else {
        puts [format "FAIL  %-32s %s" $key $detail]
        incr failures
    }
}

set block [ord::get_db_block]
set die   [$block getDieArea]

# ---------------------------------------------------------------- placement
set unplaced 0
set outside  0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        incr unplaced
        continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
        [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        incr outside
    }
}
verdict ${level}_flow_placed [expr {$unplaced == 0 && $outside == 0}] \
    "$unplaced unplaced, $outside outside the die"

set illegal [catch {check_placement} message]
verdict ${level}_flow_legal [expr {!$illegal}] \
    [expr {$illegal ? [lindex [split $message "\n"] 0] : "check_placement clean"}]

# ---------------------------------------------------------------- supplies
set open_supply 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ne "POWER" && $type ne "GROUND"} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr open_supply
        }
    }
}
verdict ${level}_flow_supply [expr {$open_supply == 0}] "$open_supply supply pins off their net"

# ---------------------------------------------------------------- routing
if {$stage in {route eco finish final eco1}} {
    set unrouted 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
        if {$pins < 2} continue
        if {[$net getWire] eq "NULL"} {
            incr unrouted
        }
    }
    verdict ${level}_flow_routed [expr {$unrouted == 0}] "$unrouted signal nets without wires"

    # the router's own marker files of the last routing stages
    # the eco stage's markers stand for the route stage's where it ran, and
    # a functional ECO's check of its final layout for both
    set markers 0
    set seen 0
    foreach name {route_drc.rpt eco_drc.rpt eco1_drc.rpt eco1_repair_drc.rpt eco1_final_drc.rpt} {
        set file $build/reports/$name
        if {![file exists $file]} continue
        set seen 1
        set stream [open $file]
        set markers [regexp -all -line {^\s*violation type} [read $stream]]
        close $stream
    }
    if {!$seen} {
        verdict ${level}_flow_drc 0 "no router marker report in $build/reports"
    } else {
        verdict ${level}_flow_drc [expr {$markers == 0}] "$markers router markers"
    }
}

# ---------------------------------------------------------------- slack
# The stage report holds the worst setup and hold slack of each clock.
set report $build/reports/$stage.rpt
if {![file exists $report]} {
    verdict ${level}_flow_report 0 "$report is missing"
} else {
    set stream [open $report]
    set rows 0
    set table 0
    foreach line [split [read $stream] "\n"] {
        if {[regexp {^clock\s+setup} $line]} {
            set table 1
            continue
        }
        if {!$table} continue
        if {[string trim $line] eq "" || [regexp {^(tns|wns) } $line]} {
            set table 0
            continue
        }
        # a clock row, where "-" stands for a clock with no path of that kind
        set number {(-?[0-9.]+|-)}
        if {![regexp "^(\\S+)\\s+$number\\s+$number\\s+$number\$" $line -> clock setup tns hold]} {
            verdict ${level}_flow_report 0 "unread line in $report: $line"
            continue
        }
        incr rows
        foreach {kind value} [list setup $setup hold $hold] {
            if {$value eq "-"} {
                verdict ${level}_flow_${kind}_$clock 1 "no $kind path"
            } else {
                verdict ${level}_flow_${kind}_$clock [expr {$value >= 0}] "$kind $value ps"
            }
        }
    }
    close $stream
    verdict ${level}_flow_report [expr {$rows > 0}] "$rows clocks read from $report"
}

puts "flow check of $level at $stage: $failures failures"
if {$failures > 0} {
    exit 1
}
