# ============================================================================
# image.tcl  Layout and supply grid views for the pictures
# ============================================================================

set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
if {[info exists ::env(MACRO_LEFS)]} {
    foreach lef $::env(MACRO_LEFS) {
        read_lef $lef
    }
}
read_def $::env(IMAGE_DEF)

set image_dir $::env(IMAGE_DIR)
set block     [ord::get_db_block]
set die       [$block getDieArea]
set die_x1    [ord::dbu_to_microns [$die xMax]]
set die_y1    [ord::dbu_to_microns [$die yMax]]

# ---------------------------------------------------------------- views
# The layout view shows cells, signal wires, pins and labels, without the
# supply grid. The grid view draws the grid alone, and the two pictures are
# blended afterwards so that the grid shows dimmed over the layout. The grid
# view leaves out the M1 and M2 rails, which would cover every row at these
# scales.
proc show_layout {hidden_layers} {
    gui::set_display_controls "Layers/*"                      visible true
    foreach layer $hidden_layers {
        gui::set_display_controls "Layers/$layer"             visible false
    }
    gui::set_display_controls "Instances/*"                   visible true
    gui::set_display_controls "Instances/Physical/Fill cell"  visible false
    gui::set_display_controls "Nets/*"                        visible true
    gui::set_display_controls "Nets/Power"                    visible false
    gui::set_display_controls "Nets/Ground"                   visible false
    gui::set_display_controls "Shape Types/Routing/*"         visible true
    gui::set_display_controls "Shape Types/Special Routing/*" visible false
    gui::set_display_controls "Shape Types/Pins"              visible true
    gui::set_display_controls "Blockages/*"                   visible false
    gui::set_display_controls "Misc/Regions"                  visible false
    gui::set_display_controls "Misc/Instances/Names"          visible false
    gui::set_display_controls "Misc/Labels"                   visible true
}

proc show_grid {} {
    gui::set_display_controls "Layers/*"                      visible true
    foreach layer {M1 V1 M2} {
        gui::set_display_controls "Layers/$layer"             visible false
    }
    gui::set_display_controls "Instances/*"                   visible false
    gui::set_display_controls "Nets/*"                        visible false
    gui::set_display_controls "Nets/Power"                    visible true
    gui::set_display_controls "Nets/Ground"                   visible true
    gui::set_display_controls "Shape Types/Routing/*"         visible false
    gui::set_display_controls "Shape Types/Special Routing/*" visible true
    gui::set_display_controls "Shape Types/Pins"              visible true
    gui::set_display_controls "Blockages/*"                   visible false
    gui::set_display_controls "Misc/Regions"                  visible false
    gui::set_display_controls "Misc/Labels"                   visible false
}

# NAME.png holds the layout and NAME_grid.png the grid, over the same area
proc save_views {name area width hidden_layers} {
    show_layout $hidden_layers
    save_image -area $area -width $width $::image_dir/$name.png
    show_grid
    save_image -area $area -width $width $::image_dir/${name}_grid.png
}
