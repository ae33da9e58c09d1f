# ============================================================================
# route_repair.tcl
# Timing repair on global-route parasitics
# ============================================================================

source flow/lib/open.tcl
source flow/lib/report.tcl
source flow/lib/clock_balance.tcl
set ::clock_tree_built 1
open_stage 8_global_route

source flow/$block_name/route.tcl

# ----------------------------------------------------------------------------
# Repair on the guides
# ----------------------------------------------------------------------------

# The placement estimate missed the routed wires by about 60 ps of setup
# and hold, so repair runs again on the guides before detailed routing.
# The first round's repair is large, so its placement is routed again in
# full. The second round repairs on those guides and routes only what it
# changed, so the detailed router follows the guides that were timed.
proc check_overflow {messages round} {
    global run_dir
    set overflow ""
    foreach line [split $messages "\n"] {
        if {[regexp {^Total\s.*/\s*(\d+)\s*$} $line -> total]} {
            set overflow $total
        }
    }
    if {$overflow eq ""} {
        utl::error FLW 807 "the global router printed no congestion table in round $round"
    }
    if {$overflow > 0} {
        utl::error FLW 808 "global route leaves $overflow overflowing edges, see $run_dir/reports/8_2_congestion_$round.rpt"
    }
}

proc repair_on_guides {round} {
    global route_setup_margin route_hold_margin route_slew_margin route_cap_margin run_dir
    estimate_parasitics -global_routing
    report_clock_figures 8_2_round$round
    utl::info FLW 809 [format "round %d on the guides: setup %.1f ps at SS, hold %.1f ps at FF" $round \
        [worst_slack -max -corner ss] [worst_slack -min -corner ff]]
    repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
    repair_timing -setup -repair_tns 100 -setup_margin $route_setup_margin
    repair_timing -hold -hold_margin $route_hold_margin -setup_margin $route_setup_margin
    detailed_placement
    check_placement -verbose
}

# ----------------------------------------------------------------------------
# Repair rounds
# ----------------------------------------------------------------------------

# Round 1, then a full global route
repair_on_guides 1
utl::teeStringBegin
global_route -allow_congestion -congestion_iterations 10 -verbose \
    -congestion_report_file $run_dir/reports/8_2_congestion_1.rpt
check_overflow [utl::teeStringEnd] 1

# Round 2, routed incrementally. Without -allow_congestion the router
# stops the stage on any overflow.
global_route -start_incremental
repair_on_guides 2
global_route -end_incremental -congestion_report_file $run_dir/reports/8_2_congestion_2.rpt

# Further rounds repair slew and capacitance alone. The nets that a round
# buffers are routed anew at its end, and their guides can break a limit
# that the repair met on its estimate: R14's round 2 left two scan-enable
# nets with 60 pins at up to 442 ps against the limit of 320 ps, which one
# more repair_design met with two buffers and no change of slack.
for {set round 3} {$round <= 5} {incr round} {
    estimate_parasitics -global_routing
    set slew_violations [sta::max_slew_violation_count]
    set cap_violations  [sta::max_capacitance_violation_count]
    utl::info FLW 810 "round $round on the guides: $slew_violations slew and $cap_violations capacitance violations"
    if {$slew_violations == 0 && $cap_violations == 0} {
        break
    }
    global_route -start_incremental
    repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
    detailed_placement
    check_placement -verbose
    global_route -end_incremental -congestion_report_file $run_dir/reports/8_2_congestion_$round.rpt
}

# ----------------------------------------------------------------------------
# Checks and figures
# ----------------------------------------------------------------------------

set antenna_nets [check_antennas -report_file $run_dir/reports/8_2_antenna.rpt]
if {$antenna_nets > 0} {
    utl::error FLW 806 "$antenna_nets nets break the antenna rules, see $run_dir/reports/8_2_antenna.rpt"
}

estimate_parasitics -global_routing
if {[sta::max_slew_violation_count] > 0 || [sta::max_capacitance_violation_count] > 0} {
    utl::warn FLW 811 "[sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count]\
 capacitance violations remain on the guides after round 5; the ECO stage repairs them"
}
report_stage 8_2_route_repaired
report_clock_figures 8_2_route_repaired
report_checks -path_delay max -corner ss -group_path_count 20 -endpoint_path_count 1 \
    -fields {fanout cap slew} -digits 1 > $run_dir/reports/8_2_setup_paths.txt
report_checks -path_delay min -corner ff -group_path_count 5 -digits 1 > $run_dir/reports/8_2_hold_paths.txt
save_stage 8_2_route_repaired
