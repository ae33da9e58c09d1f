# ============================================================================
# open.tcl
# Session set-up shared by the OpenROAD stages
# ============================================================================

package require json

set block_name $::env(BLOCK)
set run_dir    $::env(RUN)
source flow/lib/platform.tcl
source flow/$block_name/setup.tcl
source $kit_dir/liberty_suppressions.tcl

# The kit's FF views carry XOR arcs that its SS views group otherwise, and
# the single fakeram view is read once for each corner.
suppress_message STA 1111
suppress_message STA 1140

set report [open $::env(DESIGN)]
set design  [json::json2dict [read $report]]
close $report
set top      [dict get $design top]
set func_sdc [lindex [dict get $design flow sdc] 0]

# ----------------------------------------------------------------------------
# Timing views: SS for setup, FF for hold
# ----------------------------------------------------------------------------

# A stage may add TT before this file is sourced
if {![info exists flow_corners]} {
    set flow_corners {ss ff}
}
define_corners {*}$flow_corners
foreach corner $flow_corners {
    set tag [string toupper $corner]
    foreach file [concat [kit_liberty $tag $vt_flavours] [macro_liberty $macro_cells]] {
        read_liberty -corner $corner $file
    }
}

# ----------------------------------------------------------------------------
# Stage database and constraints
# ----------------------------------------------------------------------------

# A constraint that matches nothing stops the stage
proc read_constraints {} {
    global func_sdc kit_dir

    set ::flow_test_free 1
    utl::teeStringBegin
    read_sdc $func_sdc
    set messages [utl::teeStringEnd]
    if {[regexp {not found} $messages]} {
        utl::error FLW 101 "$func_sdc names an object that does not exist"
    }

    source $kit_dir/setRC.tcl
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
}

proc open_stage {name} {
    global run_dir dont_use_cells
    read_db $run_dir/$name.odb
    read_constraints
    set_dont_use $dont_use_cells
}

proc save_stage {name} {
    global run_dir
    write_db $run_dir/$name.odb
}

# An unconstrained endpoint, unclocked register or loop stops the stage
proc check_constrained {} {
    utl::teeStringBegin
    check_setup -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
    set messages [string trim [utl::teeStringEnd]]
    if {$messages ne ""} {
        check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
        utl::error FLW 102 "the constraints leave paths untimed"
    }
}
