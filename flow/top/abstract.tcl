# ============================================================================
# abstract.tcl  Top LEF abstract, closed up to M7
# ============================================================================

# The top routes signals up to M7, so the abstract blocks every layer up to
# M7 over the whole die. M8 and M9 carry the supply mesh alone, and there the
# abstract blocks only the mesh's own shapes, so that the chip can route
# between its straps. The M9 straps are the supply pins.
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set upper  {M8 M9}
set closed $build_dir/$top.closed.lef
write_abstract_lef -bloat_occupied_layers $closed

# ---------------------------------------------------------------- mesh shapes
# Strap wires first, then each via shape on M8 or M9 that no strap covers
proc inside {box boxes} {
    lassign $box x0 y0 x1 y1
    foreach other $boxes {
        lassign $other a0 b0 a1 b1
        if {$x0 >= $a0 && $y0 >= $b0 && $x1 <= $a1 && $y1 <= $b1} {
            return 1
        }
    }
    return 0
}

foreach layer $upper {
    set straps($layer) {}
    set vias($layer)   {}
    set pins($layer)   {}
}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                foreach shape [$box getViaBoxes] {
                    set layer [[$shape getTechLayer] getName]
                    if {$layer in $upper} {
                        lappend vias($layer) [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                    }
                }
            } elseif {[set layer [[$box getTechLayer] getName]] in $upper} {
                lappend straps($layer) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$layer in $upper} {
                lappend pins($layer) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
}

# Shapes that a pin covers stay out of the blockage, since the pin itself
# stands there in the abstract.
foreach layer $upper {
    set shapes($layer) {}
    foreach box [lsort -unique $straps($layer)] {
        if {![inside $box $pins($layer)]} {
            lappend shapes($layer) $box
        }
    }
    foreach box [lsort -unique $vias($layer)] {
        if {![inside $box $straps($layer)] && ![inside $box $pins($layer)]} {
            lappend shapes($layer) $box
        }
    }
}

# ---------------------------------------------------------------- blockages
# The whole-die blockage of each upper layer is replaced by its shapes, and
# a layer with none left is dropped from the blockages.
set in [open $closed]
set lines [split [read $in] \n]
close $in

set kept {}
set layer ""
set replaced {}
foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
        set layer ""
        set in_obs 1
    } elseif {[regexp {^\s*END\s*$} $line]} {
        set in_obs 0
        set layer ""
    } elseif {[info exists in_obs] && $in_obs && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> name]} {
        set layer [expr {$name in $upper ? $name : ""}]
        if {$layer ne ""} {
            lappend replaced $layer
            if {[llength $shapes($layer)]} {
                lappend kept $line
                foreach box $shapes($layer) {
                    lappend kept "     RECT  [join [lmap value $box { format %.3f [expr {$value / double($dbu)}] }] { }] ;"
                }
            }
            continue
        }
    }
    if {$layer ne "" && [regexp {^\s*RECT\s} $line]} {
        continue
    }
    lappend kept $line
}
if {[lsort $replaced] ne [lsort $upper]} {
    error "abstract: the closed abstract has no whole-die blockage on [join $upper { and }]"
}

set out [open $build_dir/$top.lef w]
puts -nonewline $out [join $kept \n]
close $out
file delete $closed
