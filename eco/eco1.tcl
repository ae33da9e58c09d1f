# ============================================================================
# eco1.tcl
# ECO 1 patch, placement and route on release 1.2
# ============================================================================

set flow_corners {ss tt ff}
source flow/lib/open.tcl
source flow/lib/report.tcl
set ::clock_tree_built 1

read_db $::env(RELEASE_DB)
read_constraints
set_dont_use $dont_use_cells
source flow/lib/cell_access.tcl

set_thread_count $::env(THREADS)
source flow/$block_name/route.tcl

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Fill out
# ----------------------------------------------------------------------------

# The final stage fills again; filler names follow their row and site, so
# the fill away from the patch comes back as released
set fillers 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        odb::dbInst_destroy $inst
        incr fillers
    }
}
utl::info FLW 1001 "$fillers filler cells removed"

# ----------------------------------------------------------------------------
# Layout dump for the cone copy
# ----------------------------------------------------------------------------

set dump_file $run_dir/eco1_layout.tsv
set dump [open $dump_file w]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} {
        continue
    }
    set box [$inst getBBox]
    puts $dump [join [list I [$inst getName] [$master getName] \
        [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
        [$inst getPlacementStatus]] \t]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
            puts $dump [join [list P [$inst getName] [[$iterm getMTerm] getName] [$net getName]] \t]
        }
    }
}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$net getSigType] in {SIGNAL CLOCK}} {
        puts $dump [join [list B [$bterm getName] [$bterm getIoType] [$net getName]] \t]
    }
}
close $dump

# ----------------------------------------------------------------------------
# Cone copy
# ----------------------------------------------------------------------------

set liberty [kit_liberty SS $vt_flavours]
foreach name $macro_cells {
    lappend liberty $lib_dir/$name.lib
}
set patch_file $run_dir/eco1_patch.tsv
exec $::env(PYTHON) eco/functional_patch.py \
    --layout     $dump_file \
    --netlist    $run_dir/1_synth.v \
    --chains     $::env(RELEASE_RUN)/scan_chains.txt \
    --liberty    {*}$liberty \
    --patch      $patch_file \
    --chains-out $run_dir/scan_chains.txt \
    --report     $run_dir/reports/eco1_patch.txt >@ stdout 2>@ stderr

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

# Every instance before the patch, with its master, to lock in placement
set released [dict create]
foreach inst [$block getInsts] {
    dict set released [$inst getName] 1
}

global_route -start_incremental

proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        utl::error FLW 1002 "patch names net $name, which the database lacks"
    }
    return $net
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        utl::error FLW 1003 "patch names instance $name, which the database lacks"
    }
    return $inst
}

set added   {}
set removed 0
set touched [dict create]
set patch [open $patch_file]
while {[gets $patch line] >= 0} {
    set fields [split $line \t]
    switch -- [lindex $fields 0] {
        net {
            odb::dbNet_create $block [lindex $fields 1]
        }
        inst {
            lassign $fields - name master_name x y
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} {
                utl::error FLW 1004 "patch names master $master_name, which the libraries lack"
            }
            set inst [odb::dbInst_create $block $master $name]
            $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
            $inst setPlacementStatus PLACED
            lappend added $inst
        }
        connect {
            lassign $fields - name pin net_name
            set iterm [[find_inst $name] findITerm $pin]
            if {$iterm eq "NULL"} {
                utl::error FLW 1005 "$name has no pin $pin"
            }
            set previous [$iterm getNet]
            if {$previous ne "NULL"} {
                dict set touched [$previous getName] $previous
                $iterm disconnect
            }
            set net [find_net $net_name]
            $iterm connect $net
            dict set touched $net_name $net
        }
        remove {
            set inst [find_inst [lindex $fields 1]]
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
                    dict set touched [$net getName] $net
                }
            }
            odb::dbInst_destroy $inst
            incr removed
        }
        default {
            utl::error FLW 1006 "unread patch line: $line"
        }
    }
}
close $patch
global_connect

# A new gate's output is a clock net, as its input is
foreach inst $added {
    set output [$inst findITerm GCLK]
    if {$output ne "NULL"} {
        [$output getNet] setSigType [[[$inst findITerm CLK] getNet] getSigType]
    }
}
utl::info FLW 1007 "patch: [llength $added] cells added, $removed removed, [dict size $touched] nets changed"

# Nets that lost every pin go
foreach name [dict keys $touched] {
    set net [dict get $touched $name]
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        dict unset touched $name
    }
}

# ----------------------------------------------------------------------------
# Placement of the new cells
# ----------------------------------------------------------------------------

# The released cells are locked, so only the new ones move; each new cell
# keeps a free site on either side for pin access (DRT-1231 on R06)
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $released [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
foreach inst $added {
    dpl::set_padding_inst $inst 1 1
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Setup repair of the patch
# ----------------------------------------------------------------------------

# The copied cones keep the drive strengths that synthesis chose for short
# nets, and some now reach far (a trial missed the new gate's enable by
# 85 ps). Setup is repaired on placement estimates, which the released
# layout meets, with every released cell held, so that only new cells are
# sized and buffers go on new and changed nets alone. Hold waits for the
# release's ECO stage, on extracted wires: on placement estimates the
# released layout itself reads up to 56 ps short.
set held {}
foreach inst [$block getInsts] {
    if {[dict exists $released [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held $inst
    }
}
estimate_parasitics -placement
repair_timing -setup -setup_margin $route_setup_margin -skip_buffering -skip_gate_cloning -skip_buffer_removal
foreach inst $held {
    $inst setDoNotTouch 0
}
set added {}
foreach inst [$block getInsts] {
    if {![dict exists $released [$inst getName]]} {
        lappend added $inst
    }
}
foreach inst $locked {
    $inst setPlacementStatus LOCKED
}
foreach inst $added {
    dpl::set_padding_inst $inst 1 1
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
utl::info FLW 1012 "after setup repair: [llength $added] new cells, setup [format %.1f [worst_slack -max]] ps on placement estimates"

# ECO1_STOP=placement ends a trial here with a timing estimate from the
# placement, to judge the patch before it is routed: its endpoint lists
# are set against the released layout's under the same estimate
if {[info exists ::env(ECO1_STOP)] && $::env(ECO1_STOP) eq "placement"} {
    estimate_parasitics -placement
    report_checks -path_delay max -corner ss -group_path_count 400 -endpoint_path_count 1 -format end \
        -digits 1 > $run_dir/reports/eco1_placed_setup.txt
    report_checks -path_delay min -corner ff -group_path_count 400 -endpoint_path_count 1 -format end \
        -digits 1 > $run_dir/reports/eco1_placed_hold.txt
    report_stage eco1_placed
    write_db $run_dir/eco1_placed.odb
    exit
}

foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
            dict set touched [$net getName] $net
        }
    }
}

# Rows of cells, for the nets around a pin without an access point
set reach [expr {round(0.5 * $dbu)}]
set rows [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
}

# ----------------------------------------------------------------------------
# Low wires in a box
# ----------------------------------------------------------------------------

# Wires on M1 and M2, and V1 and V2, are the ones that block a pin or meet
# a cell's shapes
set low_layers {M1 M2}
set low_vias   {M1 M2}
set bin_size   [expr {5 * $dbu}]

# Boxes by bins of 5 um, for a quick search over every wire shape
proc bin_boxes {boxes bin_size} {
    set bins [dict create]
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        for {set bx [expr {$x0 / $bin_size}]} {$bx <= $x1 / $bin_size} {incr bx} {
            for {set by [expr {$y0 / $bin_size}]} {$by <= $y1 / $bin_size} {incr by} {
                dict lappend bins $bx,$by $box
            }
        }
    }
    return $bins
}

# Signal and clock nets with a wire shape on the low layers that overlaps
# one of the boxes
proc nets_over {boxes} {
    upvar #0 low_layers low_layers low_vias low_vias bin_size bin_size
    set bins  [bin_boxes $boxes $bin_size]
    set found [dict create]
    set path  [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        set itr [odb::dbWirePathItr]
        $itr begin $wire
        set hit 0
        while {!$hit && [$itr getNextPath $path]} {
            while {!$hit && [$itr getNextShape $shape]} {
                set item [$shape cget -shape]
                if {[$item isVia]} {
                    set via [$item getTechVia]
                    if {$via eq "NULL" || [[$via getBottomLayer] getName] ni $low_vias} {
                        continue
                    }
                } elseif {[[$shape cget -layer] getName] ni $low_layers} {
                    continue
                }
                set rect [$item getBox]
                set x0 [$rect xMin]
                set y0 [$rect yMin]
                set x1 [$rect xMax]
                set y1 [$rect yMax]
                for {set bx [expr {$x0 / $bin_size}]} {!$hit && $bx <= $x1 / $bin_size} {incr bx} {
                    for {set by [expr {$y0 / $bin_size}]} {!$hit && $by <= $y1 / $bin_size} {incr by} {
                        if {![dict exists $bins $bx,$by]} {
                            continue
                        }
                        foreach box [dict get $bins $bx,$by] {
                            lassign $box bx0 by0 bx1 by1
                            if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
                                set hit 1
                                break
                            }
                        }
                    }
                }
            }
        }
        if {$hit} {
            dict set found [$net getName] $net
        }
    }
    return $found
}

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

# Every wire is destroyed and the block is routed again on its global
# routes: the released guides for the nets that the patch left alone, new
# ones for the nets that it changed. Three attempts on R11's database
# routed only the patch's nets, their neighbours' and those with wires
# over a new cell (895 to 1,130 nets). Each ended at 312 to 330 markers,
# and a fresh route of every net that the 312 named gave the same 312
# back. A route of the released database itself, unpatched, with one
# small net unrouted, left 82 of them: spacing between the clock trunk's
# rule nets and the rails at the trunk's sinks, which the release's own
# route from its guides did not leave. So the route starts from guides
# alone, as the release's did.
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr unrouted
    }
}
global_route -end_incremental
utl::info FLW 1008 "route: [dict size $touched] nets changed by the patch, every wire destroyed ($unrouted nets)"
set rerouted [dict create]

# Nets named by the router's markers, and every net with a low wire in a
# marker's box, from the report that the route wrote
proc marker_nets {report} {
    upvar #0 dbu dbu
    set block  [ord::get_db_block]
    set text   [read [set channel [open $report]]]
    close $channel
    set nets   [dict create]
    set boxes  {}
    set count  0
    set margin [expr {round(0.1 * $dbu)}]
    foreach {- srcs x0 y0 x1 y1} [regexp -all -inline \
        {srcs:([^\n]*)\n\s*bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\)} $text] {
        incr count
        lappend boxes [list [expr {round($x0 * $dbu) - $margin}] [expr {round($y0 * $dbu) - $margin}] \
            [expr {round($x1 * $dbu) + $margin}] [expr {round($y1 * $dbu) + $margin}]]
        foreach src $srcs {
            if {[regexp {^net:(.+)$} $src -> name]} {
                set net [$block findNet $name]
                if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
                    dict set nets $name $net
                }
            }
        }
    }
    if {$count == 0 || $count != [regexp -all {violation type:} $text]} {
        utl::error FLW 1015 "$report: [regexp -all {violation type:} $text] markers, $count read"
    }
    return [dict merge $nets [nets_over $boxes]]
}

# The route runs up to four times. A pin without an access point
# (DRT-1231) has its net and its neighbours' nets unrouted. Markers that
# the router leaves have every net they name, and every net with a low
# wire in their boxes, unrouted and routed again.
set report $run_dir/reports/eco1_route_drc.rpt
set attempt 0
while {1} {
    incr attempt
    utl::teeStringBegin
    set failed [catch {
        detailed_route \
            -output_drc $report \
            -save_guide_updates \
            -verbose 1
    } message]
    set log [utl::teeStringEnd]
    if {$failed} {
        if {$attempt > 3 || ![regexp {Pin (\S+)/(\S+) does not have access point} $log -> inst_name pin_name]} {
            error $message
        }
        set inst [$block findInst $inst_name]
        set box  [$inst getBBox]
        set nets [list [[$inst findITerm $pin_name] getNet]]
        foreach entry [dict get $rows [$box yMin]] {
            lassign $entry x0 x1 other
            if {$x1 >= [$box xMin] - $reach && $x0 <= [$box xMax] + $reach} {
                foreach iterm [$other getITerms] {
                    set net [$iterm getNet]
                    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getNonDefaultRule] eq "NULL"} {
                        lappend nets $net
                    }
                }
            }
        }
        foreach net [lsort -unique $nets] {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                dict set rerouted [$net getName] 1
            }
        }
        utl::warn FLW 1009 "detailed route attempt $attempt: $inst_name/$pin_name had no access point"
        continue
    }
    set markers [detailed_route_num_drvs]
    if {$markers == 0} {
        break
    }
    if {$attempt > 3} {
        write_db $run_dir/eco1_markers.odb
        utl::error FLW 1010 "$markers routing markers remain after the patch, see $report"
    }
    file copy -force $report $run_dir/reports/eco1_route_drc_$attempt.rpt
    set again 0
    dict for {name net} [marker_nets $report] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            dict set rerouted $name 1
            incr again
        }
    }
    utl::warn FLW 1016 "detailed route attempt $attempt: $markers markers, $again nets around them unrouted"
}
utl::info FLW 1017 "route: $attempt attempts, [dict size $rerouted] nets unrouted again after the first"

set antenna_nets [check_antennas -report_file $run_dir/reports/eco1_antenna.rpt]
if {$antenna_nets > 0} {
    utl::error FLW 1011 "$antenna_nets nets break the antenna rules after the patch"
}

# ----------------------------------------------------------------------------
# Database for the release's ECO stage
# ----------------------------------------------------------------------------

# The release's ECO stage opens the routed database and its extraction
# under these names. Extraction drops the router's patches, so the
# database is written first.
write_db $run_dir/9_detail_route.odb
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $run_dir/9_detail_route.spef
foreach corner $flow_corners {
    read_spef -corner $corner $run_dir/9_detail_route.spef
}
report_stage eco1_patched
report_checks -path_delay max -corner ss -group_path_count 10 -endpoint_path_count 1 -format end \
    -digits 1 > $run_dir/reports/eco1_patched_setup.txt
report_checks -path_delay min -corner ff -group_path_count 10 -endpoint_path_count 1 -format end \
    -digits 1 > $run_dir/reports/eco1_patched_hold.txt
