# ============================================================================
# views.tcl  Abstract and timing views of a hardened level
# ============================================================================

set level     $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set corner    $::env(VIEW_CORNER)
set top       $::env(DESIGN_TOP)
set lib_dir   $::env(PLATFORM_DIR)/lib/NLDM
set lef_dir   $::env(PLATFORM_DIR)/lef

source flow/$level/config.tcl

# ---------------------------------------------------------------- libraries
# One corner per session. With several loaded, a view takes the slow
# corner's clock-to-output, which hides hold misses at the top.
set_thread_count $::env(NUM_THREADS)
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set suffix [dict get {slow SS typical TT fast FF} $corner]
foreach vt {LVT RVT SLVT} {
    foreach lib [list AO_${vt}_${suffix}_nldm_211120.lib.gz INVBUF_${vt}_${suffix}_nldm_220122.lib.gz \
                     OA_${vt}_${suffix}_nldm_211120.lib.gz SEQ_${vt}_${suffix}_nldm_220123.lib \
                     SIMPLE_${vt}_${suffix}_nldm_211120.lib.gz] {
        read_liberty $lib_dir/asap7sc7p5t_$lib
    }
}

# ---------------------------------------------------------------- macros
# Hardened blocks and SRAMs are timed from their own view of this corner.
# A macro without a view would leave its paths out of the model unnoticed,
# so the session stops instead.
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $build_dir/final.odb
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master isBlock] && [get_lib_cells -quiet */[$master getName]] eq ""} {
            error "views: [$master getName] has no timing view at the $corner corner"
        }
    }
}

# ---------------------------------------------------------------- constraints
# The view is written from copies of the level's SDC files without their
# set_driving_cell lines, since the model would count the clock port's
# driver into every arc.
set view_dir $build_dir/views
file mkdir $view_dir
foreach path [glob constraints/${level}_*.sdc] {
    set in [open $path]
    set text [read $in]
    close $in
    set kept {}
    foreach line [split $text \n] {
        if {[regexp {^\s*set_driving_cell\s} $line]} continue
        lappend kept [string map [list "source constraints/" "source $view_dir/"] $line]
    }
    set out [open $view_dir/[file tail $path] w]
    puts -nonewline $out [join $kept \n]
    close $out
}
set ::clock_tree_built 1
read_sdc $view_dir/${level}_func.sdc
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------- parasitics
# The timer sees wires only through a SPEF read back, so the view reads the
# finish stage's extraction of this same database. Without it the arcs left
# out the lane's wires: up to 89 ps on the late arcs to up_data and
# scan_out, which the top then took for hold margin it lacked and setup
# margin it had not (flat timing of top-015).
read_spef $build_dir/final.spef

# ---------------------------------------------------------------- functional model
set func_file $view_dir/${top}_${corner}_func.lib
write_timing_model -library_name ${top}_$corner -cell_name $top $func_file

# ---------------------------------------------------------------- shift model
# The shift model is written from the shift SDC on top of the functional one.
# Its case analysis holds the functional clocks and selects scan_clk at every
# test clock mux, so the functional clocks reach no register.
unset_case_analysis [get_ports {scan_clk scan_in[*]}]
read_sdc $view_dir/${level}_shift.sdc
set_propagated_clock [all_clocks]
set shift_file $view_dir/${top}_${corner}_shift.lib
write_timing_model -library_name ${top}_$corner -cell_name $top $shift_file

# ---------------------------------------------------------------- view of both modes
# Every timing group that the shift model relates to scan_clk is added to the
# functional model, with its table templates renamed. One model of both modes
# would time the functional arcs with the test inputs free, which moves some
# TX arcs by up to 17 ps.
proc group_end {lines first} {
    set depth 0
    for {set index $first} {$index < [llength $lines]} {incr index} {
        set line [lindex $lines $index]
        incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
        if {$depth == 0} {
            return $index
        }
    }
    error "views: unbalanced group from line [expr {$first + 1}]"
}

proc read_lines {path} {
    set in [open $path]
    set text [read $in]
    close $in
    split [regsub -all {\(template_} $text {(shift_template_}] \n
}

set shift_lines [read_lines $shift_file]
set shift_templates {}
set shift_groups [dict create]
set pin ""
for {set index 0} {$index < [llength $shift_lines]} {incr index} {
    set line [lindex $shift_lines $index]
    regexp {^\s*pin\("([^"]+)"\)} $line -> pin
    if {[regexp {^\s*(lu_table_template|timing)\(} $line -> group]} {
        set end [group_end $shift_lines $index]
        set body [lrange $shift_lines $index $end]
        if {$group eq "lu_table_template"} {
            lappend shift_templates {*}$body
        } elseif {$pin eq "scan_clk" || [lsearch -glob $body {*related_pin : "scan_clk";*}] >= 0} {
            dict lappend shift_groups $pin {*}$body
        }
        set index $end
    }
}
if {![dict exists $shift_groups scan_clk] || [dict size $shift_groups] < 2} {
    error "views: the shift model has no arcs from scan_clk"
}

set in [open $func_file]
set func_lines [split [read $in] \n]
close $in
set merged {}
set depth 0
set pin ""
foreach line $func_lines {
    if {[regexp {^\s*cell\s*\(} $line]} {
        lappend merged {*}$shift_templates
    }
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
        set pin_depth $depth
    }
    set closing [expr {$pin ne "" && [string trim $line] eq "\}" && $depth == $pin_depth + 1}]
    if {$closing && [dict exists $shift_groups $pin]} {
        lappend merged {*}[dict get $shift_groups $pin]
    }
    lappend merged $line
    if {$pin eq "scan_clk" && [regexp {^\s*direction : input;} $line]} {
        lappend merged "      clock : true;"
    }
    if {$closing} {
        set pin ""
    }
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
}

# ---------------------------------------------------------------- estimate
# Macros with a typical model only are timed the same at every corner, so
# the view of another corner is marked as an estimate in its comment.
set typical_only $::env(VIEW_TYPICAL_ONLY)
if {$typical_only ne "" && $corner ne "typical"} {
    set note "Estimate: [join $typical_only {, }] inside are timed from typical models only"
    set index [lsearch -regexp $merged {^\s*comment : "";}]
    if {$index < 0} {
        error "views: the model has no library comment to mark"
    }
    lset merged $index "  comment : \"$note\";"
}

set lib_file $build_dir/${top}_$corner.lib
set out [open $lib_file w]
puts -nonewline $out [join $merged \n]
close $out

# ---------------------------------------------------------------- abstract
# The abstract is written once, from the slow session, by the level's own
# script.
if {$corner eq "slow"} {
    source flow/$level/abstract.tcl
}
