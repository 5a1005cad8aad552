# ============================================================================
# image.tcl  Pictures of the placed and routed top
# ============================================================================

source flow/common/image.tcl

# ---------------------------------------------------------------- macro names
# Lanes keep their instance names. An SRAM is named after the memory that
# holds it, because its full path is far wider than the macro.
set sram_names {
  {^g_fail_log\\?\[(\d+)\\?\]\.}           {fail log %s}
  {^u_vector_mem\.g_ram\\?\[(\d+)\\?\]\.}  {vector %s}
  {^u_pass_map\.g_map\\?\[(\d+)\\?\]\.}    {pass map %s}
}

proc macro_name {inst} {
  set name [$inst getName]
  foreach {pattern label} $::sram_names {
    if {[regexp $pattern $name match index]} {
      return [format $label $index]
    }
  }
  return $name
}

# Lane names go in the middle of the lane. SRAM names go above the macro,
# and a name that would overlap one already placed moves up a row. The
# text width is estimated from the point size.
proc label_macros {um_per_pixel lane_size sram_size} {
  gui::clear_labels
  set rows {}
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box  [$inst getBBox]
    set name [macro_name $inst]
    set x    [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    if {[[$inst getMaster] getName] eq "pce_lane"} {
      set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
      add_label -position [list $x $y] -color black -size $lane_size $name
      continue
    }
    if {$sram_size == 0} {
      continue
    }
    set half_width [expr {0.4 * $sram_size * [string length $name] * $um_per_pixel}]
    set row_height [expr {1.6 * $sram_size * $um_per_pixel}]
    set y [expr {[ord::dbu_to_microns [$box yMax]] + 0.3 * $row_height}]
    set moved 1
    while {$moved} {
      set moved 0
      foreach {left right bottom} $rows {
        if {$x + $half_width > $left && $x - $half_width < $right && abs($y - $bottom) < 0.99 * $row_height} {
          set y [expr {$bottom + $row_height}]
          set moved 1
        }
      }
    }
    lappend rows [expr {$x - $half_width}] [expr {$x + $half_width}] $y
    add_label -position [list $x $y] -anchor "bottom center" -color white -size $sram_size $name
  }
}

# ---------------------------------------------------------------- heat map
# Placement density over the die, with the macros and the M9 straps. It is
# drawn first, with the viewer's default controls, because the views below
# keep theirs for the rest of the session.
set options [list -display_option [list "Heat Maps/Placement Density" true]]
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 V1 V2 V3 V4 V5 V6 V7 V8} {
  lappend options -display_option [list "Layers/$layer" false]
}
save_image -resolution 1.0 {*}$options $image_dir/top_placed.png

# ---------------------------------------------------------------- pictures
# The whole die wide enough to tell the SRAM columns and the lanes' strips
# apart, a small copy, and lane 3 with the column of SRAMs above it. M8 and
# M9 carry only the supply grid and its bump straps, so the layout view
# leaves them out.
set die_area  [list 0 0 $die_x1 $die_y1]
set crop_box  [[$block findInst u_lane3] getBBox]
set crop_area [list [expr {[ord::dbu_to_microns [$crop_box xMin]] - 5.0}] 0 \
                    [expr {[ord::dbu_to_microns [$crop_box xMax]] + 5.0}] $die_y1]
set grid_only {M8 V8 M9}

gui::show {
  label_macros [expr {$die_x1 / 2400.0}] 14 8
  save_views top_routed $die_area 2400 $grid_only

  label_macros [expr {$die_x1 / 800.0}] 9 0
  save_views top_routed_small $die_area 800 $grid_only

  label_macros [expr {([lindex $crop_area 2] - [lindex $crop_area 0]) / 1000.0}] 18 12
  save_views top_routed_lane3 $crop_area 1000 $grid_only

  gui::hide
} false
