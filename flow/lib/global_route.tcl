# ============================================================================
# global_route.tcl
# Global route, congestion and antenna checks
# ============================================================================

source flow/lib/open.tcl
source flow/lib/report.tcl
source flow/lib/clock_balance.tcl
set ::clock_tree_built 1
open_stage 7_cts

source flow/$block_name/route.tcl

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Congestion is allowed here only so that the report is written. Any
# overflow stops the stage below. With the default of 50 overflow
# iterations the router repeated its rounds for over 15 minutes on the
# built tree, where a run of 3 iterations ended without overflow.
utl::teeStringBegin
global_route -allow_congestion -congestion_iterations 10 -verbose \
    -congestion_report_file $run_dir/reports/8_congestion.rpt
set messages [utl::teeStringEnd]

set overflow ""
foreach line [split $messages "\n"] {
    # Total  resource  demand  usage  max H / max V / overflow
    if {[regexp {^Total\s.*/\s*(\d+)\s*$} $line -> total]} {
        set overflow $total
    }
}
if {$overflow eq ""} {
    utl::error FLW 802 "the global router printed no congestion table"
}
if {$overflow > 0} {
    utl::error FLW 803 "global route leaves $overflow overflowing edges, see $run_dir/reports/8_congestion.rpt"
}

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

set antenna_nets [check_antennas -report_file $run_dir/reports/8_antenna.rpt]
if {$antenna_nets > 0} {
    utl::error FLW 804 "$antenna_nets nets break the antenna rules, see $run_dir/reports/8_antenna.rpt"
}

# ----------------------------------------------------------------------------
# Timing on the routed guides
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
report_stage 8_global_route
report_clock_figures 8_global_route
report_checks -path_delay max -corner ss -group_path_count 20 -endpoint_path_count 1 \
    -fields {fanout cap slew} -digits 1 > $run_dir/reports/8_setup_paths.txt
report_checks -path_delay min -corner ff -group_path_count 5 -digits 1 > $run_dir/reports/8_hold_paths.txt

# ----------------------------------------------------------------------------
# Clock balance on the guides
# ----------------------------------------------------------------------------

# The tree stage balanced the gated registers on its M5 estimate of every
# clock wire. The leaf nets route on the signal layers, so the balance is
# made again on the guides. A second estimate in this session stops with
# EST-0104 after the incremental route, so the repair stage reports the
# balanced figures.
source flow/$block_name/clock_cells.tcl
global_route -start_incremental
# The macro feeds of the tree stage are kept: joined to another net, a
# macro's wire is known only after the incremental route
balance_clock_tree clk gr_ {}
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $run_dir/reports/8_congestion_balance.rpt
save_stage 8_global_route
