# ============================================================================
# config.tcl  Lane partition settings
# ============================================================================

# ---------------------------------------------------------------- outline
# The outline is 4:3 with the wide side to the PHY. It is sized from the
# routed cells of the mended RTL: the 7,639 um2 of signoff-lane-13, taps
# included and fill left out, fill 60.8% of this outline's core of 129.6
# by 96.93 um, against the specification's 62%, which leaves 2% of cell
# area for what repair adds. The width is a whole number of the top's
# 0.432 um macro grid, the height of rows (0.27 um).
set die_width        131.76
set die_height       99.09
set core_margin      1.08
set target_util      62

# ---------------------------------------------------------------- routing
# Settings of the session, which the runner applies once the design is loaded
proc level_settings {} {
    set_routing_layers -signal M2-M6 -clock M2-M6
}

# ---------------------------------------------------------------- M6 band
# The top keeps a third of the lane's M6 tracks free for its buses east and
# west over the row, in a band along the north edge that the lane's own M6
# wiring keeps out of. The band also carries the lane's supply strap pairs,
# each of which closes 13 tracks, so it is grown by their tracks.
set m6_track_pitch    0.064
set m6_track_offset   0.016
set band_strap_pairs  2
set band_strap_tracks 13

# A track needs half a pitch to the die edge, as the platform's track grid
# gives them.
set m6_tracks   [expr {int(($die_height - $m6_track_offset - $m6_track_pitch / 2) / $m6_track_pitch) + 1}]
set band_tracks [expr {($m6_tracks + 2) / 3 + $band_strap_pairs * $band_strap_tracks}]
set band_bottom [expr {$m6_track_offset + ($m6_tracks - $band_tracks - 0.5) * $m6_track_pitch}]
set reserved_m6_fraction [expr {($die_height - $band_bottom) / $die_height}]

# ---------------------------------------------------------------- pins
set pin_layer M3

# Pin p, UI u of a PHY word is bit 16p+u of rx_data and tx_data.
proc phy_bit {pin ui} {
    expr {16 * $pin + $ui}
}

# ---------------------------------------------------------------- PHY strip
set phy_strip_height 5.4

# ---------------------------------------------------------------- scan
set scan_chains {
    {clk_core 6}
    {rx_clk   1}
    {clk_wd   1}
}
set scan_max_length 2500

# First stages of pce_sync and pce_reset_sync, and the inputs that they take
# without a clock
set sync_first_stage {*.meta*}
set async_inputs {core_rst_n rx_rst_n tx_rst_n}

# ---------------------------------------------------------------- placement
set place_density 0.68
