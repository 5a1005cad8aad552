# ============================================================================
# image_eco1.tcl  Pictures of the ECO 1 lane with its new cells marked
# ============================================================================

source flow/common/image.tcl

# ---------------------------------------------------------------- new cells
# The ECO's gates carry its prefix and its flops keep the RTL's names.
set new_cells {}
foreach inst [$block getInsts] {
    if {[string match eco1_* [$inst getName]] || [string match u_fail_count.edc_fail_words* [$inst getName]]} {
        lappend new_cells $inst
    }
}
if {![llength $new_cells]} {
    error "no ECO cell in $::env(IMAGE_DEF)"
}

# Detail view: the new cells' bounding box with a margin of 8 um
set x0 1.0e9; set y0 1.0e9; set x1 -1.0e9; set y1 -1.0e9
foreach inst $new_cells {
    set box [$inst getBBox]
    set x0 [expr {min($x0, [ord::dbu_to_microns [$box xMin]])}]
    set y0 [expr {min($y0, [ord::dbu_to_microns [$box yMin]])}]
    set x1 [expr {max($x1, [ord::dbu_to_microns [$box xMax]])}]
    set y1 [expr {max($y1, [ord::dbu_to_microns [$box yMax]])}]
}
set detail [list [expr {max(0.0, $x0 - 8.0)}] [expr {max(0.0, $y0 - 8.0)}] \
                 [expr {min($die_x1, $x1 + 8.0)}] [expr {min($die_y1, $y1 + 8.0)}]]
puts "image: [llength $new_cells] ECO cells in [format {%.1f %.1f %.1f %.1f} {*}$detail] um"

# ---------------------------------------------------------------- pictures
# The wires are left out, so that the marked cells show among the others.
set wires {M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7 V7 M8 V8 M9}
gui::show {
    foreach inst $new_cells {
        gui::highlight_inst [$inst getName] [expr {[[$inst getMaster] isSequential] ? 1 : 0}]
    }
    save_views lane_eco1_routed [list 0 0 $die_x1 $die_y1] 1200 $wires
    save_views lane_eco1_detail $detail 1200 $wires
    gui::hide
} false
