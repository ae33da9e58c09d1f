# ============================================================================
# report.tcl
# Stage figures: slack, utilization, cells and threshold mix
# ============================================================================

proc report_stage {stage} {
    global run_dir

    set block     [ord::get_db_block]
    set dbu       [$block getDbUnitsPerMicron]
    set core      [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

    # Cells by threshold flavour; taps and fill are counted apart
    set cells      0
    set cell_area  0.0
    set taps       0
    set tap_area   0.0
    set macro_area 0.0
    set flavours   [dict create L 0 R 0 SL 0]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area   [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {[$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} {
            incr taps
            set tap_area [expr {$tap_area + $area}]
        } else {
            incr cells
            set cell_area [expr {$cell_area + $area}]
            if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
                dict incr flavours $flavour
            }
        }
    }
    set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
    set slvt_share  [expr {100.0 * [dict get $flavours SL] / max($cells, 1)}]

    set lines {}
    lappend lines [format "stage            %s" $stage]
    lappend lines [format "setup_wns_ss_ps  %.1f" [worst_slack -max -corner ss]]
    lappend lines [format "setup_tns_ss_ps  %.1f" [total_negative_slack -max -corner ss]]
    lappend lines [format "hold_wns_ss_ps   %.1f" [worst_slack -min -corner ss]]
    if {"tt" in $::flow_corners} {
        lappend lines [format "hold_wns_tt_ps   %.1f" [worst_slack -min -corner tt]]
    }
    lappend lines [format "hold_wns_ff_ps   %.1f" [worst_slack -min -corner ff]]
    lappend lines [format "hold_tns_ff_ps   %.1f" [total_negative_slack -min -corner ff]]
    lappend lines [format "cells            %d" $cells]
    lappend lines [format "cell_area_um2    %.1f" $cell_area]
    lappend lines [format "taps             %d" $taps]
    lappend lines [format "macro_area_um2   %.1f" $macro_area]
    lappend lines [format "core_area_um2    %.1f" $core_area]
    lappend lines [format "utilization_pct  %.2f" $utilization]
    lappend lines [format "lvt_cells        %d" [dict get $flavours L]]
    lappend lines [format "rvt_cells        %d" [dict get $flavours R]]
    lappend lines [format "slvt_cells       %d" [dict get $flavours SL]]
    lappend lines [format "slvt_share_pct   %.2f" $slvt_share]

    set report [open $run_dir/reports/$stage.txt w]
    puts $report [join $lines "\n"]
    close $report
    puts [join $lines "\n"]
}
