# ============================================================================
# eco1.tcl  Functional ECO 1 on the routed release lane
# ============================================================================
# Builds the cones that scripts/eco_cones.py wrote into the routed release
# database. Only new cells are placed, every start cell stays where it is,
# the new flops join the nearest leaves of their clock tree and the nearest
# link of a clk_core scan chain, and only what the change touched is routed
# and repaired.

set level     lane
set build_dir $::env(BUILD_DIR)
set flow_sdc  $::env(FLOW_SDC)
set prefix    $::env(ECO_PREFIX)

source flow/common/setup.tcl
source flow/common/util.tcl
source flow/common/scan.tcl
source flow/$level/config.tcl

read_db $::env(ECO_START)
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
set_wire_values
level_settings

source $::env(ECO_CELLS)

set db    [ord::get_db]
set block [ord::get_db_block]
set rules $platform_dir/rcx_patterns.rules
file mkdir $build_dir/reports

set fill_cells {}
foreach vt {R L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$vt
    }
}

# ================================================================ helpers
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

proc is_physical {inst} {
    set master [$inst getMaster]
    expr {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match TAPCELL* [$master getName]]}
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Each signal net is described by its pins and by the place and size of
# their cells. A net whose description changes loses its wire, so that only
# such nets are routed again.
proc net_states {} {
    set states {}
    foreach net [$::block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$iterm getMTerm] getName] \
                [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        }
        dict set states [$net getName] [lsort $pins]
    }
    return $states
}

proc unroute_changed {before} {
    set count 0
    dict for {name pins} [net_states] {
        if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
        set net [$::block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr count
    }
    return $count
}

# Start cells are held in place while the new ones are legalized.
proc hold_start_cells {cells} {
    foreach inst $cells {
        $inst setPlacementStatus LOCKED
    }
}

proc start_cells_moved {where} {
    set moved 0
    foreach inst $::start_cells {
        if {[$inst getLocation] ne [lindex [dict get $::start_places [$inst getName]] 0]} { incr moved }
    }
    puts "eco1: $moved start cells moved after $where"
    return $moved
}

proc release_start_cells {cells status} {
    foreach inst $cells {
        $inst setPlacementStatus [dict get $status [$inst getName]]
    }
}

# A wire's shapes, each as its layer and box or its via and place
proc wire_shapes {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return {} }
    set itr [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $itr begin $wire
    set shapes {}
    while {[$itr next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            lappend shapes [list via [$via getName] {*}[$shape getViaXY]]
        } else {
            lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    lsort $shapes
}

# The same wire written again with another wire type on every path. The
# router takes a net whose wire is FIXED as it is and never rips it up;
# ROUTED gives it back as the flow writes it. The wire's shapes are held
# equal, or the stage stops.
proc recode_wire {net type} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return 0 }
    set before [wire_shapes $net]
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set ops {}
    while 1 {
        set op [$decoder next]
        switch $op {
            0  { lappend ops [list path [$decoder getLayer] ""] }
            4  { lappend ops [list point {*}[$decoder getPoint]] }
            6  { lappend ops [list via [$decoder getVia]] }
            7  { lappend ops [list tech_via [$decoder getTechVia]] }
            8  { lappend ops [list rect {*}[$decoder getRect]] }
            9  { lappend ops [list iterm [$decoder getITerm]] }
            10 { lappend ops [list bterm [$decoder getBTerm]] }
            11 {
                if {[lindex $ops end 0] ne "path"} { error "eco1: a rule after [lindex $ops end 0] in [$net getName]" }
                lset ops end 2 [$decoder getRule]
            }
            12 break
            default { error "eco1: the wire of [$net getName] has opcode $op, which the recoding does not take" }
        }
    }
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    foreach item $ops {
        set values [lrange $item 1 end]
        switch [lindex $item 0] {
            path {
                lassign $values layer rule
                if {$rule eq ""} { $encoder newPath $layer $type } else { $encoder newPath $layer $type $rule }
            }
            point    { $encoder addPoint {*}$values }
            via      { $encoder addVia {*}$values }
            tech_via { $encoder addTechVia {*}$values }
            rect     { $encoder addRect {*}$values }
            iterm    { $encoder addITerm {*}$values }
            bterm    { $encoder addBTerm {*}$values }
        }
    }
    $encoder end
    $net setWireType $type
    if {[wire_shapes $net] ne $before} { error "eco1: recoding changed the wire of [$net getName]" }
    return 1
}

# ================================================================ start
# ---------------------------------------------------------------- the top's wires
# The top routes pin access over the lane where the release abstract shows
# no lane wire. Those wires are blocked while the change is routed, so
# that no new lane wire lands on one; a rectangle on a lane pin of its own
# layer is left out, since it is the top's landing on that pin.
source $::env(ECO_TOP_WIRES)
set tech [$db getTech]
set pin_boxes {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            dict lappend pin_boxes [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}
set top_blocks {}
foreach wire $top_wires {
    lassign $wire layer x0 y0 x1 y1
    set box [lmap value [list $x0 $y0 $x1 $y1] { ord::microns_to_dbu $value }]
    set on_pin 0
    if {[dict exists $pin_boxes $layer]} {
        foreach pin [dict get $pin_boxes $layer] {
            if {[lindex $box 0] < [lindex $pin 2] && [lindex $box 2] > [lindex $pin 0] &&
                [lindex $box 1] < [lindex $pin 3] && [lindex $box 3] > [lindex $pin 1]} { set on_pin 1; break }
        }
    }
    if {$on_pin} continue
    lappend top_blocks [odb::dbObstruction_create $block [$tech findLayer $layer] {*}$box]
}
puts "eco1: [llength $top_blocks] of [llength $top_wires] rectangles of the top's wires blocked"

# ---------------------------------------------------------------- the release abstract's gaps
# The abstract writer merges lane shapes closer than its growth distance, so
# a new lane wire in a gap of the release abstract can close the gap in the
# ECO abstract where the top routes, even at legal spacing to the top's
# wire. Near the edges, where the top routes over the lane, the gaps are
# blocked too: every changed wire there then keeps inside the release
# obstructions, and the ECO abstract inside the release one. No released
# wire lies in a gap, since the gaps are shrunk by the spacing.
source $::env(ECO_LANE_GAPS)
set gap_count 0
foreach gap $lane_gaps {
    lassign $gap layer x0 y0 x1 y1
    set box [lmap value [list $x0 $y0 $x1 $y1] { ord::microns_to_dbu $value }]
    lappend top_blocks [odb::dbObstruction_create $block [$tech findLayer $layer] {*}$box]
    incr gap_count
}
puts "eco1: $gap_count gaps of the release abstract near the edges blocked"

read_extracted eco1_start
puts "eco1: start, [corner_slacks]"
set start_slacks [list [worst_slack -max -corner ss] [worst_slack -min -corner ss] \
                       [worst_slack -max -corner ff] [worst_slack -min -corner ff]]

remove_fillers
set start_cells {}
set start_status {}
set start_places {}
foreach inst [$block getInsts] {
    lappend start_cells $inst
    dict set start_status [$inst getName] [$inst getPlacementStatus]
    dict set start_places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
puts "eco1: [llength $start_cells] start cells without fill"

global_route -start_incremental
set before [net_states]

# ================================================================ output arcs
# No timing at the lane's outputs may change: the views' arcs of stop_fail,
# up_*, the PHY pins and the rest are the release's. They follow from the
# nets from each output port back through gates to the registers that
# launch it, and from those registers' clock paths. Those nets keep their
# wires: they are made FIXED for each route of the change, which the router
# neither rips up nor reroutes, and the clock joins leave their leaves out,
# since a new load on a leaf delays every register on it.
proc has_clock_pin {inst} {
    expr {[$inst findITerm CLK] ne "NULL"}
}

proc arc_nets {} {
    set nets {}
    set registers {}
    set queue {}
    foreach bterm [$::block getBTerms] {
        if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} continue
        lappend queue [$bterm getNet]
    }
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $nets $net] || [$net getSigType] ni {SIGNAL CLOCK}} continue
        dict set nets $net data
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[has_clock_pin $inst]} {
                dict set registers $inst 1
                continue
            }
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend queue [$input getNet] }
            }
        }
    }
    # each register's clock path, back to a port through buffers,
    # inverters, gates and muxes
    set queue [lmap inst [dict keys $registers] { [$inst findITerm CLK] getNet }]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {$net eq "NULL" || ([dict exists $nets $net] && [dict get $nets $net] eq "clock")} continue
        dict set nets $net clock
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            foreach input [$inst getITerms] {
                if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
                # a flop that makes a clock: its own clock path
                if {[has_clock_pin $inst] && [[$input getMTerm] getName] ne "CLK"} continue
                lappend queue [$input getNet]
            }
        }
    }
    return [list $nets [dict size $registers]]
}

lassign [arc_nets] arc_kinds arc_registers
set arc_nets [dict keys $arc_kinds]
set arc_start_shapes {}
foreach net $arc_nets { dict set arc_start_shapes [$net getName] [wire_shapes $net] }
set arc_clock_count [llength [lsearch -all -exact [dict values $arc_kinds] clock]]
puts "eco1: [llength $arc_nets] output-arc nets held, [expr {[llength $arc_nets] - $arc_clock_count}] data and $arc_clock_count clock, from $arc_registers registers"

# Before each route the held nets that still have their wire are made
# FIXED; a held net that the change had to touch has lost its wire and is
# named.
set arc_touched {}
proc hold_arc_wires {} {
    set held 0
    foreach net $::arc_nets {
        if {[$net getName] in $::arc_freed} continue
        if {[$net getWire] eq "NULL"} {
            if {[$net getName] ni $::arc_touched} {
                lappend ::arc_touched [$net getName]
                puts "eco1: output-arc net [$net getName] is touched by the change"
            }
            continue
        }
        if {[$net getWireType] ne "FIXED"} { incr held [recode_wire $net FIXED] }
    }
    puts "eco1: [llength $::arc_nets] output-arc nets, $held more of them FIXED for the route"
}

proc release_arc_wires {} {
    foreach net [$::block getNets] {
        if {[$net getWire] ne "NULL" && [$net getWireType] eq "FIXED"} { recode_wire $net ROUTED }
    }
}

# A new wire beside a held wire adds its coupling to the held net's load:
# without blocks, new wires ran along the clk_core trunk and made every
# output register's clock 5.7 ps later at SS; with the clock's neighbour
# tracks blocked that fell to 1.3 ps, and the output nets' own neighbours
# gave up to 2 ps more. The tracks beside each held wire are therefore
# blocked while the change routes, two each side of a clock wire and one
# of a data wire, where they are free: a track that a start shape takes, or
# that comes within two pitches of one along it, stays open, so that no
# start wire meets a block.
proc layer_shapes {layers} {
    set shapes {}
    foreach net [$::block getNets] {
        foreach shape [wire_shapes $net] {
            if {[lindex $shape 0] eq "via"} {
                set via [$::tech findVia [lindex $shape 1]]
                if {$via eq "NULL"} { set via [$::block findVia [lindex $shape 1]] }
                if {$via eq "NULL"} { error "eco1: no via [lindex $shape 1]" }
                lassign [lrange $shape 2 3] x y
                foreach box [$via getBoxes] {
                    set layer [[$box getTechLayer] getName]
                    if {$layer ni $layers} continue
                    dict lappend shapes $layer [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                                                     [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
                }
            } elseif {[lindex $shape 0] in $layers} {
                dict lappend shapes [lindex $shape 0] [lrange $shape 1 4]
            }
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set boxes {}
                    set via [$box getTechVia]
                    if {$via eq "NULL"} { set via [$box getBlockVia] }
                    lassign [$box getViaXY] x y
                    foreach vbox [$via getBoxes] {
                        set layer [[$vbox getTechLayer] getName]
                        if {$layer ni $layers} continue
                        dict lappend shapes $layer [list [expr {$x + [$vbox xMin]}] [expr {$y + [$vbox yMin]}] \
                                                         [expr {$x + [$vbox xMax]}] [expr {$y + [$vbox yMax]}]]
                    }
                } else {
                    set layer [[$box getTechLayer] getName]
                    if {$layer in $layers} { dict lappend shapes $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
                }
            }
        }
    }
    foreach bterm [$::block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [[$box getTechLayer] getName]
                if {$layer in $layers} { dict lappend shapes $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
            }
        }
    }
    return $shapes
}

# Free parts of the range lo..hi after the spans are taken out
proc free_spans {lo hi spans} {
    set free [list [list $lo $hi]]
    foreach span [lsort -integer -index 0 $spans] {
        lassign $span a b
        set next {}
        foreach part $free {
            lassign $part p q
            if {$b <= $p || $a >= $q} { lappend next $part; continue }
            if {$a > $p} { lappend next [list $p $a] }
            if {$b < $q} { lappend next [list $b $q] }
        }
        set free $next
    }
    return $free
}

set keepouts {}
proc block_held_neighbours {} {
    set layers {M2 M3 M4 M5 M6}
    set shapes [layer_shapes $layers]
    # each layer's direction, pitch, half width and start shapes by the
    # pitch rows that they cover across the track
    set info {}
    foreach name $layers {
        set layer [$::tech findLayer $name]
        set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
        set pitch [expr {$horizontal ? [$layer getPitchY] : [$layer getPitchX]}]
        set rows {}
        if {[dict exists $shapes $name]} {
            foreach box [dict get $shapes $name] {
                lassign $box x0 y0 x1 y1
                if {$horizontal} { set across [list $y0 $y1]; set along [list $x0 $x1] } else { set across [list $x0 $x1]; set along [list $y0 $y1] }
                for {set row [expr {[lindex $across 0] / $pitch}]} {$row <= [lindex $across 1] / $pitch} {incr row} {
                    dict lappend rows $row [concat $across $along]
                }
            }
        }
        dict set info $name [list $layer $horizontal $pitch [expr {[$layer getWidth] / 2}] $rows]
    }
    set count 0
    set blocks {}
    foreach net $::arc_nets {
        if {[$net getWire] eq "NULL"} continue
        set tracks [expr {[dict get $::arc_kinds $net] eq "clock" ? 2 : 1}]
        foreach shape [wire_shapes $net] {
            set name [lindex $shape 0]
            if {![dict exists $info $name]} continue
            lassign [dict get $info $name] layer horizontal pitch half rows
            lassign [lrange $shape 1 4] x0 y0 x1 y1
            if {$horizontal} { set across [list $y0 $y1]; set along [list $x0 $x1] } else { set across [list $x0 $x1]; set along [list $y0 $y1] }
            # a wire along the layer's direction only; of a data net only
            # a run of 3 um or more, since short runs by the pins are
            # where the new cells need their access
            set run [expr {[lindex $along 1] - [lindex $along 0]}]
            if {$run <= [lindex $across 1] - [lindex $across 0]} continue
            if {$tracks == 1 && $run < [ord::microns_to_dbu 3.0]} continue
            set center [expr {([lindex $across 0] + [lindex $across 1]) / 2}]
            # the tracks beside it on its own layer
            set targets {}
            foreach side [lrange {-1 1 -2 2} 0 [expr {2 * $tracks - 1}]] {
                lappend targets [list $name [expr {$center + $side * $pitch}]]
            }
            foreach target $targets {
                lassign $target tname c
                lassign [dict get $info $tname] tlayer thorizontal tpitch thalf trows
                set lo [expr {$c - $thalf}]
                set hi [expr {$c + $thalf}]
                set taken {}
                for {set row [expr {$lo / $tpitch - 1}]} {$row <= $hi / $tpitch + 1} {incr row} {
                    if {![dict exists $trows $row]} continue
                    foreach item [dict get $trows $row] {
                        lassign $item a0 a1 l0 l1
                        if {$a1 <= $lo || $a0 >= $hi} continue
                        lappend taken [list [expr {$l0 - 2 * $tpitch}] [expr {$l1 + 2 * $tpitch}]]
                    }
                }
                foreach part [free_spans {*}$along $taken] {
                    lassign $part p q
                    if {$q - $p < 2 * $tpitch} continue
                    if {$horizontal} { set box [list $p $lo $q $hi] } else { set box [list $lo $p $hi $q] }
                    set obstruction [odb::dbObstruction_create $::block $tlayer {*}$box]
                    lappend blocks $obstruction
                    dict set ::keepouts $obstruction $box
                    incr count
                }
            }
        }
    }
    puts "eco1: $count tracks beside held wires blocked"
    return $blocks
}

# A held wire can take the only access to a new cell's pin. The route's
# markers name such a net beside a net of the change. The new cells there
# are moved out of the marker's place, bloated by 1 um, with every start
# cell held, and the change routed again; after two such rounds a held net
# still in a marker is freed and named. A marker between a held net and an
# obstruction (the top's wires, the abstract's gaps and the blocked
# tracks, all for the route alone) moves and frees nothing.
set arc_freed {}
set cells_moved_off 0
proc report_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} { set net [$::block findNet [db_name $name]] }
    return $net
}

# Markers between a held net and a net of the change: {held nets} {boxes}
proc held_markers {report} {
    set found {}
    set boxes {}
    set held {}
    set others 0
    set file [open $report]
    foreach line [split [read $file] "\n"] {
        if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
            set held {}
            set others 0
            foreach {- name} [regexp -all -inline {net:(\S+)} $sources] {
                set net [report_net $name]
                if {$net eq "NULL"} { error "eco1: the marker net $name is not in the database" }
                if {[$net getWireType] eq "FIXED"} { lappend held $net } else { incr others }
            }
        } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
            if {$others && [llength $held]} {
                foreach net $held { dict set found $net 1 }
                lappend boxes [lmap value [list $x0 $y0 $x1 $y1] { ord::microns_to_dbu $value }]
            }
        }
    }
    close $file
    list [dict keys $found] $boxes
}

proc move_new_cells {boxes} {
    set bloat [ord::microns_to_dbu 1.0]
    set blockages {}
    set cells {}
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        set x0 [expr {$x0 - $bloat}]; set y0 [expr {$y0 - $bloat}]
        set x1 [expr {$x1 + $bloat}]; set y1 [expr {$y1 + $bloat}]
        foreach inst $::new_cells {
            if {[catch {$inst getBBox} cell]} continue
            if {[$cell xMax] <= $x0 || [$cell xMin] >= $x1 || [$cell yMax] <= $y0 || [$cell yMin] >= $y1} continue
            if {$inst ni $cells} { lappend cells $inst }
        }
        lappend blockages [odb::dbBlockage_create $::block $x0 $y0 $x1 $y1]
    }
    if {![llength $cells]} {
        foreach blockage $blockages { odb::dbBlockage_destroy $blockage }
        return 0
    }
    remove_fillers
    global_route -start_incremental
    set before [net_states]
    hold_start_cells $::start_cells
    detailed_placement -max_displacement {60 30}
    release_start_cells $::start_cells $::start_status
    foreach blockage $blockages { odb::dbBlockage_destroy $blockage }
    start_cells_moved "placement off the held wires"
    set changed [unroute_changed $before]
    global_route -end_incremental
    filler_placement $::fill_cells
    global_connect
    check_placement -verbose
    puts "eco1: [llength $cells] new cells moved off held wires: [lmap inst $cells { $inst getName }]; $changed nets routed again"
    incr ::cells_moved_off [llength $cells]
    return [llength $cells]
}

# A blocked track can leave a new net no way through. Where the route's
# markers name a net of the change beside an obstruction, the blocked
# tracks within 1 um of the marker are opened again.
set keepouts_opened 0
proc open_keepouts {report} {
    set boxes {}
    set others 0
    set obstruction 0
    set file [open $report]
    foreach line [split [read $file] "\n"] {
        if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
            set others 0
            set obstruction [string match *obstruction* $sources]
            foreach {- name} [regexp -all -inline {net:(\S+)} $sources] {
                set net [report_net $name]
                if {$net eq "NULL"} { error "eco1: the marker net $name is not in the database" }
                if {[$net getWireType] ne "FIXED"} { incr others }
            }
        } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
            if {$others && $obstruction} {
                lappend boxes [lmap value [list $x0 $y0 $x1 $y1] { ord::microns_to_dbu $value }]
            }
        }
    }
    close $file
    set bloat [ord::microns_to_dbu 1.0]
    set opened 0
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        dict for {obstruction keepout} $::keepouts {
            lassign $keepout a0 b0 a1 b1
            if {$a1 < $x0 - $bloat || $a0 > $x1 + $bloat || $b1 < $y0 - $bloat || $b0 > $y1 + $bloat} continue
            odb::dbObstruction_destroy $obstruction
            dict unset ::keepouts $obstruction
            set ::top_blocks [lsearch -all -inline -not -exact $::top_blocks $obstruction]
            incr opened
        }
    }
    incr ::keepouts_opened $opened
    return $opened
}

proc route_change {report} {
    hold_arc_wires
    detailed_route -output_drc $report -verbose 1
    for {set round 1} {$round <= 4} {incr round} {
        set again 0
        lassign [held_markers $report] blocking boxes
        if {[llength $blocking]} {
            if {$round <= 2 && [move_new_cells $boxes]} {
                hold_arc_wires
            } else {
                foreach net $blocking {
                    recode_wire $net ROUTED
                    lappend ::arc_freed [$net getName]
                }
                puts "eco1: round $round frees [llength $blocking] held output-arc nets that meet the change's markers: [lmap net $blocking { $net getName }]"
            }
            set again 1
        }
        set opened [open_keepouts $report]
        if {$opened} {
            puts "eco1: round $round opens $opened blocked tracks beside markers of the change"
            set again 1
        }
        if {!$again} break
        detailed_route -output_drc $report -verbose 1
    }
}

# ================================================================ netlist change
# A reference is {new NET}, {reg INSTANCE PIN}, {port NAME} or
# {clock PEER}; reg and port name nets of the start database.
proc start_net {ref} {
    switch [lindex $ref 0] {
        reg {
            set inst [$::block findInst [lindex $ref 1]]
            if {$inst eq "NULL"} { error "eco1: no start register [lindex $ref 1]" }
            set net [[$inst findITerm [lindex $ref 2]] getNet]
            if {$net eq "NULL"} { error "eco1: [lindex $ref 1]/[lindex $ref 2] has no net" }
            return $net
        }
        port {
            set bterm [$::block findBTerm [lindex $ref 1]]
            if {$bterm eq "NULL"} { error "eco1: no port [lindex $ref 1]" }
            return [$bterm getNet]
        }
        clock {
            set inst [$::block findInst [lindex $ref 1]]
            if {$inst eq "NULL"} { error "eco1: no clock peer [lindex $ref 1]" }
            return [[$inst findITerm CLK] getNet]
        }
        new {
            set net [$::block findNet [lindex $ref 1]]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $::block [lindex $ref 1]]
            }
            return $net
        }
    }
    error "eco1: unknown reference $ref"
}

# Names read from the netlist keep the escapes of their brackets in the
# database, as the released registers' do, so the new flops' names get
# them too. Without them the DEF's bus-like names no longer matched the
# netlist's in sign-off's readers.
proc db_name {name} {
    string map {[ \\[ ] \\]} $name
}

# New flops come in as their scan twins, as the floorplan's swap gives.
proc eco_master {cell} {
    if {[regexp {^DFF([HL])QNx([123])_ASAP7_75t_(L|R|SL)$} $cell -> edge size vt]} {
        set cell SDF${edge}x${size}_ASAP7_75t_$vt
    }
    set master [$::db findMaster $cell]
    if {$master eq "NULL"} { error "eco1: no master $cell" }
    return $master
}

proc drives_something {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[llength [$net getBTerms]]} { return 1 }
        foreach load [$net getITerms] {
            if {[$load isInputSignal]} { return 1 }
        }
    }
    return 0
}

proc dead_gates {} {
    set dead {}
    foreach inst [$::block getInsts] {
        if {[is_physical $inst] || [string match SDF* [[$inst getMaster] getName]]} continue
        set outputs [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]
        if {[llength $outputs] && ![drives_something $inst]} { lappend dead [$inst getName] }
    }
    return $dead
}
set dead_at_start [dead_gates]

set new_cells {}
set scan_enable [[$block findBTerm scan_en] getNet]
foreach entry $eco_cells {
    lassign $entry name cell pins
    set inst [odb::dbInst_create $block [eco_master $cell] [db_name $name]]
    if {$inst eq "NULL"} { error "eco1: $name could not be made" }
    foreach {pin ref} $pins {
        [$inst findITerm $pin] connect [start_net $ref]
    }
    if {[string match SDF* [[$inst getMaster] getName]]} {
        [$inst findITerm SE] connect $scan_enable
    }
    lappend new_cells $inst
}

# Joins: an OR (or an AND, as the join list says) of the start D net and
# the new term drives the register
set join_masters [dict create or [$db findMaster OR2x2_ASAP7_75t_R] and [$db findMaster AND2x2_ASAP7_75t_R]]
set index 0
foreach entry $eco_joins {
    lassign $entry register pin ref kind
    if {![dict exists $join_masters $kind]} { error "eco1: join kind $kind of $register" }
    set target [$block findInst $register]
    if {$target eq "NULL"} { error "eco1: no join register $register" }
    set iterm [$target findITerm $pin]
    set old [$iterm getNet]
    set inst [odb::dbInst_create $block [dict get $join_masters $kind] ${prefix}_join_$index]
    set net [odb::dbNet_create $block ${prefix}_join_${index}_d]
    [$inst findITerm A] connect $old
    [$inst findITerm B] connect [start_net $ref]
    [$inst findITerm Y] connect $net
    $iterm disconnect
    $iterm connect $net
    lappend new_cells $inst
    incr index
}
puts "eco1: [llength $new_cells] cells made, [llength $eco_registers] of them flops, $index joins"

# ---------------------------------------------------------------- dead gates
# A start gate that drives nothing after the change goes, and so on back.
set removed {}
while 1 {
    set dead [lmap name [dead_gates] { expr {$name in $dead_at_start ? [continue] : $name} }]
    if {![llength $dead]} break
    foreach name $dead {
        lappend removed $name
        odb::dbInst_destroy [$block findInst $name]
    }
}
set start_cells [lmap inst $start_cells { expr {[$inst getName] in $removed ? [continue] : $inst} }]
set new_cells [lmap inst $new_cells { expr {[$inst getName] in $removed ? [continue] : $inst} }]
puts "eco1: [llength $removed] dead gates swept: $removed"

# ================================================================ placement
# Each new cell starts at the mean place of the start cells and new cells
# that it shares nets with, then is legalized into free sites while every
# start cell is held.
proc neighbours {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        # wide start nets (resets, enables, clocks) say nothing of a place
        if {[llength [$net getITerms]] > 40} continue
        foreach other [$net getITerms] {
            if {[$other getInst] ne $inst} { lappend found [$other getInst] }
        }
    }
    return $found
}

set places {}
set is_new {}
foreach inst $new_cells { dict set is_new $inst 1 }
foreach inst $new_cells {
    set points {}
    foreach other [neighbours $inst] {
        if {![dict exists $is_new $other]} { lappend points [center $other] }
    }
    dict set places $inst $points
}
set location {}
set core [$block getCoreArea]
foreach inst $new_cells {
    dict set location $inst [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
}
for {set pass 0} {$pass < 40} {incr pass} {
    foreach inst $new_cells {
        set points [dict get $places $inst]
        foreach other [neighbours $inst] {
            if {[dict exists $is_new $other]} { lappend points [dict get $location $other] }
        }
        if {![llength $points]} continue
        set x 0; set y 0
        foreach point $points { incr x [lindex $point 0]; incr y [lindex $point 1] }
        dict set location $inst [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
    }
}
foreach inst $new_cells {
    lassign [dict get $location $inst] x y
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

# The cones gather around few anchors, and packed edge to edge they left
# more nets than tracks there. Two free sites each side keep their pins
# apart.
set_placement_padding -instances [lmap inst $new_cells { sta::db_inst_to_sta $inst }] -left 2 -right 2
hold_start_cells $start_cells
detailed_placement -max_displacement {60 30}
release_start_cells $start_cells $start_status
check_placement -verbose
start_cells_moved placement

# ---------------------------------------------------------------- nearest copy of a signal
# A wide start signal (reset, clear, scan enable) reaches its loads through
# a buffer tree. A new input takes the copy whose driver is nearest, of the
# same polarity. Narrow nets stay as they are, since their buffers are most
# often hold delays.
proc buffer_copies {net} {
    set copies [list $net]
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
            set out [[$inst findITerm Y] getNet]
            if {$out eq "NULL" || $out in $copies} continue
            lappend copies $out
            lappend queue $out
        }
    }
    return $copies
}

proc driver_point {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [center [$iterm getInst]] }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return {}
}

set moved_inputs 0
foreach inst $new_cells {
    set here [center $inst]
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "CLK"} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [string match ${prefix}_* [$net getName]]} continue
        if {[llength [buffer_copies $net]] < 2 || [llength [$net getITerms]] < 16} continue
        set best $net
        set best_distance [distance $here [driver_point $net]]
        foreach copy [buffer_copies $net] {
            if {$copy ne $net && [dict exists $arc_kinds $copy]} continue
            set point [driver_point $copy]
            if {$point eq ""} continue
            set gap [distance $here $point]
            if {$gap < $best_distance} { set best $copy; set best_distance $gap }
        }
        if {$best ne $net} {
            $iterm disconnect
            $iterm connect $best
            incr moved_inputs
        }
    }
}
puts "eco1: $moved_inputs inputs moved to a nearer buffered copy"

# ---------------------------------------------------------------- clock
# Each new flop joins a net of its tree that already drives flop clock pins,
# past the last buffer, with the polarity of its peer's leaf. Of the leaves
# within 10 um of the nearest one it takes the latest: the counter's inputs
# come from the compare register, and a late capture clock gives them time.
# A leaf takes at most three new flops, since each added load delays every
# start flop on it and eats the hold slack of their scan links.
proc tree_leaves {net} {
    set leaves {}
    set queue [list [list $net 0]]
    set seen [list $net]
    set peer_parity {}
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item current parity
        set sinks 0
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set cell [[$inst getMaster] getName]
            if {[regexp {^(BUF|HB|CKBUF|INV|CKINV)} $cell]} {
                set out [[$inst findITerm Y] getNet]
                if {$out eq "NULL" || $out in $seen} continue
                lappend seen $out
                lappend queue [list $out [expr {[string match *INV* $cell] ? 1 - $parity : $parity}]]
            } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match SDF* $cell]} {
                incr sinks
            }
        }
        if {$sinks} { lappend leaves [list $current $parity] }
    }
    return $leaves
}

proc tree_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![regexp {^(BUF|HB|CKBUF|INV|CKINV)} [[$driver getMaster] getName]]} {
            return $net
        }
        set net [[$driver findITerm A] getNet]
    }
    error "eco1: clock tree deeper than 64 buffers"
}

# Clock arrival at the leaf's driver output, as timed at the start
proc leaf_latency {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {[llength $pin]} { return [get_property $pin arrival_max_rise] }
    }
    return 0.0
}

set clock_joins {}
foreach name $eco_registers {
    set inst [$block findInst [db_name $name]]
    set clk [$inst findITerm CLK]
    set peer_net [$clk getNet]
    set root [tree_root $peer_net]
    set leaves [tree_leaves $root]
    set parity [lindex [lsearch -inline -index 0 $leaves $peer_net] 1]
    if {$parity eq ""} { error "eco1: the peer clock net of $name is no leaf of its tree" }
    set here [center $inst]
    set nearest ""
    set choices {}
    foreach leaf $leaves {
        lassign $leaf net leaf_parity
        if {$leaf_parity != $parity} continue
        if {[dict exists $arc_kinds $net]} continue
        set gap [distance $here [driver_point $net]]
        lappend choices [list $net $gap]
        if {$nearest eq "" || $gap < $nearest} { set nearest $gap }
    }
    if {![llength $choices]} { error "eco1: every leaf of $name's polarity clocks an output register" }
    set best ""
    set window [ord::microns_to_dbu 10.0]
    while {$best eq ""} {
      foreach choice $choices {
        lassign $choice net gap
        if {$gap > $nearest + $window} continue
        if {[dict exists $clock_joins [$net getName]] && [llength [dict get $clock_joins [$net getName]]] >= 3} continue
        set latency [leaf_latency $net]
        if {$best eq "" || $latency > $best_latency} { set best $net; set best_latency $latency }
      }
      set window [expr {$window * 2}]
      if {$best eq "" && $window > 4 * [ord::microns_to_dbu 130.0]} { error "eco1: no clock leaf with room for $name" }
    }
    $clk disconnect
    $clk connect $best
    dict lappend clock_joins [$best getName] $name
    puts [format "eco1: %s joins %s at %.1f ps, %.1f um past the nearest free leaf" $name [$best getName] \
        $best_latency [ord::dbu_to_microns [expr {[distance $here [driver_point $best]] - $nearest}]]]
}
dict for {leaf flops} $clock_joins {
    puts "eco1: clock leaf $leaf takes [llength $flops] new flops"
}

# ---------------------------------------------------------------- scan
# The new flops form a run in serpentine order, put into the clk_core chain
# link nearest them: the run takes the net that fed the link's far flop,
# which then takes the run's last output. Every hop inverts, so an even run
# keeps the chain's polarity.
set new_flops [lmap name $eco_registers { $block findInst [db_name $name] }]
set run [serpentine $new_flops 5.0]
set domains [register_domains {clk_core}]
set middle [center [lindex $run 0]]
set link ""
foreach inst [$block getInsts] {
    if {[lsearch -exact $new_flops $inst] >= 0} continue
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    if {![dict exists $domains [$inst getName]] || [dict get $domains [$inst getName]] ne {clk_core rise}} continue
    set gap [distance $middle [center $inst]]
    if {$link eq "" || $gap < $link_distance} { set link $inst; set link_distance $gap }
}
set link_si [$link findITerm SI]
set feed [$link_si getNet]
foreach inst $run {
    set si [$inst findITerm SI]
    $si connect $feed
    set feed [[$inst findITerm QN] getNet]
}
$link_si disconnect
$link_si connect $feed
puts "eco1: [llength $run] new flops put into the chain ahead of [$link getName]"

# ---------------------------------------------------------------- chain report
# Each chain is traced back from its scan output to its scan input through
# the database, past the buffers and inverters that repair put on the
# links, so the report is that of the stitched result.
proc link_driver {net} {
    set inversion 0
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName] $inversion] }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { error "eco1: chain net [$net getName] has no driver" }
        set inst [$driver getInst]
        set cell [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB)} $cell]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[regexp {^INV} $cell]} {
            set inversion [expr {1 - $inversion}]
            set net [[$inst findITerm A] getNet]
        } elseif {[string match SDF* $cell] && [[$driver getMTerm] getName] eq "QN"} {
            return [list flop $inst $inversion]
        } else {
            error "eco1: chain reaches $cell [$inst getName]"
        }
    }
    error "eco1: chain link deeper than 64 cells"
}

proc walk_chain {index} {
    set net [[$::block findBTerm "scan_out\[$index\]"] getNet]
    set order {}
    set inversion 0
    for {set step 0} {$step < 5000} {incr step} {
        lassign [link_driver $net] kind driver link
        set inversion [expr {$inversion ^ $link}]
        if {$kind eq "port"} {
            if {$driver ne "scan_in\[$index\]"} { error "eco1: chain $index starts at $driver" }
            return [list [lreverse $order] $inversion]
        }
        lappend order $driver
        set inversion [expr {1 - $inversion}]
        set net [[$driver findITerm SI] getNet]
    }
    error "eco1: chain $index does not end"
}

set chain_domains [register_domains {clk_core rx_clk clk_wd}]
set rows {}
set index 0
foreach chain $scan_chains {
    lassign $chain clock count
    for {set i 0} {$i < $count} {incr i} {
        lassign [walk_chain $index] order inversion
        set falling [llength [lsearch -all -inline -exact [lmap inst $order {
            lindex [dict get $chain_domains [$inst getName]] 1 }] fall]]
        set length [llength $order]
        lappend rows [list $index $clock $length $falling [expr {$inversion ? "yes" : "no"}] \
            [[lindex $order 0] getName] [[lindex $order end] getName]]
        incr index
    }
}
write_chain_report $build_dir/reports/scan_chains.rpt $rows

# ================================================================ repair
# Only new cells and the nets that the change touched may be repaired:
# every start cell and net is held as it is, and repair moves no cell. The
# counter's carry chain came out of synthesis slow, as the released one
# did before the flow's repair, so repair may spend area on it.
proc touched_nets {} {
    set nets {}
    foreach inst $::new_cells {
        if {[catch {$inst getITerms} iterms]} continue
        foreach iterm $iterms {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set nets $net 1 }
        }
    }
    dict keys $nets
}

proc repair_change {} {
    set held {}
    foreach inst $::start_cells {
        if {[is_physical $inst] || [$inst isDoNotTouch]} continue
        $inst setDoNotTouch 1
        lappend held $inst
    }
    set touched {}
    foreach net [touched_nets] { dict set touched $net 1 }
    foreach net [$::block getNets] {
        if {[$net getSigType] ne "SIGNAL" || [dict exists $touched $net] || [$net isDoNotTouch]} continue
        $net setDoNotTouch 1
        lappend held $net
    }
    set before [llength [$::block getInsts]]
    hold_start_cells $::start_cells
    # Slew and load first: the 48 new scan enables hang on one buffered copy
    # of scan_en, which gave 0.50 ns of slew at SS against 0.32 ns.
    repair_design
    repair_timing -setup -hold -setup_margin 5 -hold_margin 5 -skip_cell_moves -skip_placing_again -remap
    release_start_cells $::start_cells $::start_status
    foreach object $held { $object setDoNotTouch 0 }
    start_cells_moved repair

    # cells that repair added count as new
    foreach inst [$::block getInsts] {
        if {[dict exists $::start_places [$inst getName]] || [is_physical $inst]} continue
        if {[lsearch -exact $::new_cells $inst] < 0} { lappend ::new_cells $inst }
    }
    hold_start_cells $::start_cells
    detailed_placement -max_displacement {60 30}
    release_start_cells $::start_cells $::start_status
    start_cells_moved "placement of repair"
    puts "eco1: repair added [expr {[llength [$::block getInsts]] - $before}] cells"
}

set_opt_config -area_per_period 20 -effort high
repair_change
puts "eco1: repaired on estimated wires, [corner_slacks]"

# ================================================================ route the change
set changed [unroute_changed $before]
lappend top_blocks {*}[block_held_neighbours]
global_route -end_incremental -congestion_report_file $build_dir/reports/eco1_congestion.rpt
puts "eco1: $changed nets routed again"

filler_placement $fill_cells
global_connect
check_placement -verbose
route_change $build_dir/reports/eco1_drc.rpt
save_stage eco1_route

read_extracted eco1_route
puts "eco1: routed, [corner_slacks]"

# A second repair on the extracted wires, where they left a miss
set needs_repair [expr {[worst_slack -max -corner ss] < 0.002 || [worst_slack -min -corner ss] < 0.002 \
                        || [worst_slack -min -corner ff] < 0.002}]
if {$needs_repair} {
    remove_fillers
    set before [net_states]
    global_route -start_incremental
    repair_change
    set changed [unroute_changed $before]
    global_route -end_incremental
    puts "eco1: repair on extracted wires changed $changed nets"
    filler_placement $fill_cells
    global_connect
    check_placement -verbose
    route_change $build_dir/reports/eco1_repair_drc.rpt
    read_extracted eco1_repair
    puts "eco1: repaired, [corner_slacks]"
}

# The top's wires and the release abstract's gaps were blocked for the
# route alone. Where a block meets a lane pin's wire, the router marks the
# pin wire against it, so the route's markers are those of the layout
# checked again without the blocks.
foreach obstruction $top_blocks {
    odb::dbObstruction_destroy $obstruction
}
detailed_route -check_only -output_drc $build_dir/reports/eco1_final_drc.rpt -verbose 1

# The held nets go back to ROUTED, and each is held to its start shapes
release_arc_wires
set arc_changed {}
foreach net $arc_nets {
    if {[wire_shapes $net] ne [dict get $arc_start_shapes [$net getName]]} { lappend arc_changed [$net getName] }
}
puts "eco1: [llength $arc_changed] of [llength $arc_nets] output-arc nets have other wires than at the start: $arc_changed"

# ================================================================ result
set moved 0
set resized 0
set lost 0
dict for {name place} $start_places {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { incr lost; continue }
    lassign $place location master
    if {[$inst getLocation] ne $location} { incr moved; puts "eco1: start cell $name moved" }
    if {[[$inst getMaster] getName] ne $master} { incr resized }
}
set added 0
foreach inst [$block getInsts] {
    if {[is_physical $inst] || [dict exists $start_places [$inst getName]]} continue
    incr added
}
set out [open $build_dir/reports/eco1_summary.rpt w]
puts $out [format "%-28s %s" "cells added" $added]
puts $out [format "%-28s %s" "start cells moved" $moved]
puts $out [format "%-28s %s" "start cells resized" $resized]
puts $out [format "%-28s %s" "start cells removed" [expr {$lost}]]
puts $out [format "%-28s %s" "dead gates swept" [llength $removed]]
puts $out [format "%-28s %s" "inputs on nearer copies" $moved_inputs]
puts $out [format "%-28s %s" "clock leaves joined" [dict size $clock_joins]]
puts $out [format "%-28s %s" "chain link" [$link getName]]
puts $out [format "%-28s %s" "output-arc nets held" [llength $arc_nets]]
puts $out [format "%-28s %s" "output-arc nets touched" [llength $arc_touched]]
puts $out [format "%-28s %s" "output-arc nets freed" [llength $arc_freed]]
puts $out [format "%-28s %s" "new cells moved off them" $cells_moved_off]
puts $out [format "%-28s %s" "blocked tracks" "[expr {[dict size $keepouts] + $keepouts_opened}], $keepouts_opened opened again"]
puts $out [format "%-28s %s" "output-arc wires changed" [llength $arc_changed]]
lassign $start_slacks setup_ss hold_ss setup_ff hold_ff
puts $out [format "%-28s setup %.1f hold %.1f (SS), setup %.1f hold %.1f (FF)" "start slack ps" $setup_ss $hold_ss $setup_ff $hold_ff]
puts $out [format "%-28s setup %.1f hold %.1f (SS), setup %.1f hold %.1f (FF)" "ECO slack ps" \
    [worst_slack -max -corner ss] [worst_slack -min -corner ss] [worst_slack -max -corner ff] [worst_slack -min -corner ff]]
close $out
puts [exec cat $build_dir/reports/eco1_summary.rpt]
if {$moved || $lost} { error "eco1: $moved start cells moved and $lost lost" }

save_stage eco1
report_stage eco1
source flow/lane/finish.tcl
