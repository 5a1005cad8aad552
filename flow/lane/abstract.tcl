# ============================================================================
# abstract.tcl  Lane LEF abstract with the top's M6 band open
# ============================================================================

# The M6 blockage that keeps the lane's own wiring out of the top's band is
# removed first, so that the band stays open in the abstract.
set block [ord::get_db_block]
foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq "M6"} {
        odb::dbObstruction_destroy $obstruction
    }
}
write_abstract_lef $build_dir/$top.lef
