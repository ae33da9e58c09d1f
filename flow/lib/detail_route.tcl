# ============================================================================
# detail_route.tcl
# Detailed route on the global-route guides
# ============================================================================

source flow/lib/open.tcl
source flow/lib/report.tcl
set ::clock_tree_built 1
open_stage 8_2_route_repaired
source flow/lib/cell_access.tcl

set_thread_count $::env(THREADS)
source flow/$block_name/route.tcl

detailed_route \
    -output_drc           $run_dir/reports/9_route_drc.rpt \
    -save_guide_updates \
    -verbose 1

# A routed database with markers is kept apart for inspection
set markers [detailed_route_num_drvs]
if {$markers > 0} {
    write_db $run_dir/9_detail_route_markers.odb
    utl::error FLW 901 "$markers routing markers remain, see $run_dir/reports/9_route_drc.rpt"
}

set antenna_nets [check_antennas -report_file $run_dir/reports/9_antenna.rpt]
if {$antenna_nets > 0} {
    utl::error FLW 902 "$antenna_nets nets break the antenna rules, see $run_dir/reports/9_antenna.rpt"
}

# Extraction drops the router's patches, so the database is written first
save_stage 9_detail_route
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $run_dir/9_detail_route.spef
read_spef -corner ss $run_dir/9_detail_route.spef
read_spef -corner ff $run_dir/9_detail_route.spef
report_stage 9_detail_route
