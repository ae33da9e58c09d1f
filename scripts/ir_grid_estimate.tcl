# ============================================================================
# ir_grid_estimate.tcl
# Own static drop estimate of a final database with its power grid rebuilt
# from a variant of the block's grid script; not the sign-off's ir check
# ============================================================================
#
# The signal and clock wires are destroyed and the grid is ripped up and
# built again from GRID_SCRIPT, so that a change of the grid can be
# compared on one placement. Power comes from a flat input activity
# (ACTIVITY, default 0.1) at SS with the final extraction, and the drop is
# solved with the flow's layer resistances, so only the ratio between two
# grids means anything. The voltage of each instance goes to OUT_VDD.csv
# and OUT_VSS.csv.
#
#   BLOCK=moira_sve DESIGN=design.json RUN=build/moira_sve \
#   GRID_SCRIPT=flow/moira_sve/power.tcl OUT=/tmp/grid \
#   openroad -no_init -no_splash -exit scripts/ir_grid_estimate.tcl
#
# Used for the M5 pitch of flow/moira_sve/power.tcl on R15's final
# database, with the pitch changed in a copy of that script.

foreach name {GRID_SCRIPT OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL  $name is not set"
        exit 1
    }
}
set activity [expr {[info exists ::env(ACTIVITY)] ? $::env(ACTIVITY) : 0.1}]

set flow_corners {ss}
source flow/lib/open.tcl
open_stage 10_final
read_spef -corner ss $run_dir/final.spef

set block [ord::get_db_block]
foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
pdngen -ripup
source $::env(GRID_SCRIPT)
pdngen

set_propagated_clock [all_clocks]
set_power_activity -input -activity $activity
foreach net {VDD VSS} {
    analyze_power_grid -net $net -corner ss -voltage_file $::env(OUT)_$net.csv
}
