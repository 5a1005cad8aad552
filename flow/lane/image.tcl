# ============================================================================
# image.tcl  Picture of the routed lane
# ============================================================================

source flow/common/image.tcl

# ---------------------------------------------------------------- unit names
# The lane is laid out in bands across its width, so each unit is named in
# the right margin at the mean height of its registers, which keep the
# unit's instance name as a prefix. Units of fewer than 100 registers are
# left out, and a name that would overlap the one below moves up.
set area         [list 0 0 [expr {$die_x1 + 24.0}] $die_y1]
set width        1200
set label_size   12
set um_per_pixel [expr {[lindex $area 2] / $width}]
set row_height   [expr {1.6 * $label_size * $um_per_pixel}]

set heights {}
foreach inst [$block getInsts] {
    if {![regexp {^(u_[a-z_]+)\.} [$inst getName] match unit]} {
        continue
    }
    if {![[$inst getMaster] isSequential]} {
        continue
    }
    set box [$inst getBBox]
    dict lappend heights $unit [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set units {}
dict for {unit list} $heights {
    if {[llength $list] >= 100} {
        lappend units [list $unit [expr {[tcl::mathop::+ {*}$list] / [llength $list]}]]
    }
}

set labels {}
set floor  -1.0e9
foreach unit [lsort -real -index 1 $units] {
    lassign $unit name y
    set y [expr {max($y, $floor + $row_height)}]
    set floor $y
    lappend labels $name $y
}

# ---------------------------------------------------------------- picture
gui::show {
    foreach {name y} $labels {
        add_label -position [list [expr {$die_x1 + 1.0}] $y] -anchor "left center" \
            -color white -size $label_size $name
    }
    save_views lane_routed $area $width {}
    gui::hide
} false
