# ============================================================================
# floorplan.tcl
# moira_sve macro rows, south-west region and pin sides
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]

set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set die_x1  [expr {[$die xMax] / double($dbu)}]
set die_y1  [expr {[$die yMax] / double($dbu)}]

# The kit macro inside a wrapper instance
proc macro_under {wrapper} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match "$wrapper.*" [$inst getName]]} {
            return $inst
        }
    }
    utl::error FLW 201 "no macro found under $wrapper"
}

# place_macro rounds a macro's Y up to the M4 pitch, which puts its pins on
# track. Rounding down first keeps a macro flush with an edge inside the core.
proc on_track {y} {
    return [expr {floor($y / 0.048 + 1e-6) * 0.048}]
}

proc macro_size {inst} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set master [$inst getMaster]
    return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set wbuf0  [macro_under u_wbuf0]
set wbuf1  [macro_under u_wbuf1]
set abuf0  [macro_under u_abuf0]
set abuf1  [macro_under u_abuf1]
set pool   [macro_under u_pool_mem]
set enroll [macro_under u_enroll_mem]

lassign [macro_size $wbuf0]  wide_w   wide_h
lassign [macro_size $pool]   pool_w   pool_h
lassign [macro_size $enroll] enroll_w enroll_h

# ----------------------------------------------------------------------------
# North row: weight pair west, activation pair east
# ----------------------------------------------------------------------------

# Each pair faces a shared channel: MY turns the west pins east. The backs
# of the two pairs abut, as no pins lie there.
set row_y   [on_track [expr {$core_y1 - $strip - $wide_h}]]
set wbuf0_x $core_x0
set wbuf1_x [expr {$wbuf0_x + $wide_w + $pair_channel}]
set abuf0_x [expr {$wbuf1_x + $wide_w}]
set abuf1_x [expr {$abuf0_x + $wide_w + $pair_channel}]
set row_x1  [expr {$abuf1_x + $wide_w}]

place_macro -macro_name [$wbuf0 getName] -location [list $wbuf0_x $row_y] -orientation MY
place_macro -macro_name [$wbuf1 getName] -location [list $wbuf1_x $row_y] -orientation R0
place_macro -macro_name [$abuf0 getName] -location [list $abuf0_x $row_y] -orientation MY
place_macro -macro_name [$abuf1 getName] -location [list $abuf1_x $row_y] -orientation R0

# ----------------------------------------------------------------------------
# East column: pooling above enrolment, pins west
# ----------------------------------------------------------------------------

# One halo separates the two: stacked edge to edge, the lowest read-data
# pin of the pooling memory lay within an M4 spacing of the enrolment
# memory's top edge, and routing R04 left a spacing fault there.
set pool_x   [expr {$core_x1 - $pool_w}]
set pool_y   [on_track [expr {$core_y1 - $pool_h}]]
set enroll_x [expr {$core_x1 - $enroll_w}]
set enroll_y [on_track [expr {$pool_y - $macro_halo - $enroll_h}]]

place_macro -macro_name [$pool getName]   -location [list $pool_x $pool_y]     -orientation R0
place_macro -macro_name [$enroll getName] -location [list $enroll_x $enroll_y] -orientation R0

foreach inst [list $wbuf0 $wbuf1 $abuf0 $abuf1 $pool $enroll] {
    $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Fit of the stack in the core
# ----------------------------------------------------------------------------

set logic_gap  [expr {min($pool_x, $enroll_x) - $row_x1 - 2 * $macro_halo}]
set band       [expr {$row_y - $macro_halo - $core_y0}]
set result_gap [expr {$enroll_y - $macro_halo - $core_y0}]

set report [open $run_dir/reports/2_stack.txt w]
puts $report [format "core_width_um        %.3f" [expr {$core_x1 - $core_x0}]]
puts $report [format "north_row_um         %.3f" [expr {$row_x1 - $core_x0}]]
puts $report [format "east_column_um       %.3f" [expr {$core_x1 - min($pool_x, $enroll_x)}]]
puts $report [format "logic_gap_um         %.3f" $logic_gap]
puts $report [format "band_height_um       %.3f" $band]
puts $report [format "corner_region_um     %.1f x %.1f" $corner_width $corner_height]
puts $report [format "result_edge_um       %.3f" $result_gap]
close $report

if {$logic_gap < $min_logic_gap} {
    utl::error FLW 202 [format "north row and east column leave %.1f um between halos" $logic_gap]
}
if {$band < $corner_height} {
    utl::error FLW 203 [format "band under the north row is %.1f um, below the corner region" $band]
}
if {$result_gap < $min_result_gap} {
    utl::error FLW 204 [format "east edge below the column is %.1f um" $result_gap]
}

# ----------------------------------------------------------------------------
# South-west region
# ----------------------------------------------------------------------------

set region [odb::dbRegion_create $block south_west]
odb::dbBox_create $region \
    [expr {round($core_x0 * $dbu)}] [expr {round($core_y0 * $dbu)}] \
    [expr {round(($core_x0 + $corner_width) * $dbu)}] [expr {round(($core_y0 + $corner_height) * $dbu)}]
set group [odb::dbGroup_create $region south_west]
foreach inst [$block getInsts] {
    if {[regexp {^(u_reg_port|u_reg_bridge|u_core_reset_sync|u_cfg_reset_sync)\.} [$inst getName]]} {
        $group addInst $inst
    }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

source flow/$block_name/pins.tcl
