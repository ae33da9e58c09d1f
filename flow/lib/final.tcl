# ============================================================================
# final.tcl
# Fill, final database, DEF, netlist and extracted timing
# ============================================================================

set flow_corners {ss tt ff}
source flow/lib/open.tcl
source flow/lib/report.tcl
set ::clock_tree_built 1
# The ECO's database, or with ECO=0 the routed one
open_stage [expr {[info exists ::env(FINAL_INPUT)] ? $::env(FINAL_INPUT) : "9_2_eco"}]

# Filler only: decap cells inserted after routing can break spacing to
# wires. With the LVT fillers alone the placer found none for the RVT
# implant (DPL-0050), so the fillers of every flavour are offered.
set fillers {}
foreach flavour {L R SL} {
    lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

set physical_only {}
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
        lappend physical_only [$master getName]
    }
}
set physical_only [lsort -unique $physical_only]

save_stage 10_final
write_db      $run_dir/final.odb
write_def     $run_dir/final.def
write_verilog -remove_cells $physical_only $run_dir/final.v

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------

# Extraction drops the router's patches, so the views are written first.
# It fills the database's RC network only: the timer sees the parasitics
# once they are read back, for each corner.
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $run_dir/final.spef
foreach corner $flow_corners {
    read_spef -corner $corner $run_dir/final.spef
}
report_stage 10_final
report_checks -path_delay max -corner ss -group_path_count 20 -endpoint_path_count 1 \
    -fields {fanout cap slew} -digits 1 > $run_dir/reports/10_setup_paths.txt
report_checks -path_delay min -corner ff -group_path_count 5 -digits 1 > $run_dir/reports/10_hold_paths.txt
