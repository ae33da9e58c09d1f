# ============================================================================
# route_repair.tcl
# Timing repair on global-route parasitics
# ============================================================================

source flow/lib/open.tcl
source flow/lib/report.tcl
set ::clock_tree_built 1
open_stage 8_global_route

source flow/$block_name/route.tcl

# ----------------------------------------------------------------------------
# Repair on the guides, then a new global route
# ----------------------------------------------------------------------------

# The placement estimate missed the routed wires by about 60 ps of setup
# and hold, so repair runs again on the guides before detailed routing.
# Incremental global routing stopped in hold repair with GRT-0183 (heap
# underflow), so the repaired placement is routed again in full. On R05 the
# new routes cost 43 ps of the setup that the repair had won, so a second
# round repairs on the new guides and routes again.
proc route_again {round} {
    global run_dir
    utl::teeStringBegin
    global_route -allow_congestion -congestion_iterations 10 -verbose \
        -congestion_report_file $run_dir/reports/8_2_congestion_$round.rpt
    set messages [utl::teeStringEnd]

    set overflow ""
    foreach line [split $messages "\n"] {
        if {[regexp {^Total\s.*/\s*(\d+)\s*$} $line -> total]} {
            set overflow $total
        }
    }
    if {$overflow eq ""} {
        utl::error FLW 807 "the global router printed no congestion table"
    }
    if {$overflow > 0} {
        utl::error FLW 808 "global route leaves $overflow overflowing edges, see $run_dir/reports/8_2_congestion_$round.rpt"
    }
}

foreach round {1 2} {
    estimate_parasitics -global_routing
    utl::info FLW 809 [format "round %d on the guides: setup %.1f ps at SS, hold %.1f ps at FF" $round \
        [worst_slack -max -corner ss] [worst_slack -min -corner ff]]
    repair_design
    repair_timing -setup -repair_tns 100 -setup_margin $setup_margin
    repair_timing -hold -hold_margin $hold_margin
    detailed_placement
    check_placement -verbose
    route_again $round
}

# ----------------------------------------------------------------------------
# Checks and figures
# ----------------------------------------------------------------------------

set antenna_nets [check_antennas -report_file $run_dir/reports/8_2_antenna.rpt]
if {$antenna_nets > 0} {
    utl::error FLW 806 "$antenna_nets nets break the antenna rules, see $run_dir/reports/8_2_antenna.rpt"
}

estimate_parasitics -global_routing
report_stage 8_2_route_repaired
report_checks -path_delay max -corner ss -group_path_count 20 -endpoint_path_count 1 \
    -fields {fanout cap slew} -digits 1 > $run_dir/reports/8_2_setup_paths.txt
report_checks -path_delay min -corner ff -group_path_count 5 -digits 1 > $run_dir/reports/8_2_hold_paths.txt
save_stage 8_2_route_repaired
