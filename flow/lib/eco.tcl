# ============================================================================
# eco.tcl
# Timing ECO on the routed database: threshold swaps on the extracted
# parasitics for setup, hold and slew, which change no wire; where they
# leave a miss, repair with new and resized cells, incremental global and
# detailed routing of the nets that changed, and threshold swaps again on
# that route's extraction
# ============================================================================

# Hold is repaired at TT as well: R06 missed it there by 1.3 ps on a scan
# input that met it at FF
set flow_corners {ss tt ff}
source flow/lib/open.tcl
source flow/lib/report.tcl
source flow/lib/vt_swap.tcl
set ::clock_tree_built 1
open_stage 9_detail_route
source flow/lib/cell_access.tcl

set_thread_count $::env(THREADS)
source flow/$block_name/route.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# A trial can take the second branch on a layout that does not need it:
# ECO_FLOOR replaces the floor, and ECO_REPAIR_HOLD_MARGIN the hold margin
# of that branch's repair alone (make eco ECO_FLOOR=20
# ECO_REPAIR_HOLD_MARGIN=8). Both are empty in the flow, and make's stamp
# of this stage holds their values.
set eco_repair_hold_margin $eco_hold_margin
foreach {setting name} {eco_floor ECO_FLOOR eco_repair_hold_margin ECO_REPAIR_HOLD_MARGIN} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        if {![string is double -strict $::env($name)]} {
            utl::error FLW 966 "$name is not a number: '$::env($name)'"
        }
        set $setting $::env($name)
        utl::warn FLW 967 "$name overrides the block setting: $setting = $::env($name)"
    }
}

# Extraction fills the database's RC network only; the timer sees the
# parasitics once they are written and read back, for each corner
proc read_extracted {name} {
    global run_dir kit_dir
    extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
    write_spef $run_dir/$name.spef
    foreach corner $::flow_corners {
        read_spef -corner $corner $run_dir/$name.spef
    }
}

# An instance's master and place, and a net's pin count, before the repair
proc snapshot {} {
    set state [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set state inst:[$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    foreach net [[ord::get_db_block] getNets] {
        dict set state net:[$net getName] [list [llength [$net getITerms]] [llength [$net getBTerms]]]
    }
    return $state
}

# Extraction drops the router's patches from the wires, after which a
# detailed route of this database found 2.5 million faults. The repair
# therefore reads the parasitics that the routing stage extracted after
# writing its database.
foreach corner $flow_corners {
    read_spef -corner $corner $run_dir/9_detail_route.spef
}
report_stage 9_2_eco_routed
report_checks -path_delay min -corner ff -group_path_count 10 -endpoint_path_count 1 -format end \
    -digits 1 > $run_dir/reports/9_2_eco_routed_hold.txt
report_checks -path_delay max -corner ss -group_path_count 10 -endpoint_path_count 1 -format end \
    -digits 1 > $run_dir/reports/9_2_eco_routed_setup.txt

# ----------------------------------------------------------------------------
# Threshold swaps
# ----------------------------------------------------------------------------

# R08's ECO repaired 5 hold endpoints with buffers on wire-load estimates;
# the reroute of 29 nets and the new extraction then moved neighbouring
# paths by up to 6 ps, and the layout missed setup by 0.3 ps and hold by
# 1.0 ps where the routed database had met both. Swaps move no wire, so
# the slack they reach is the layout's.
set vt_swap::slew_ceiling $eco_slew_ceiling
vt_swap::close_timing $eco_setup_margin $eco_hold_margin $eco_slvt_limit_pct
vt_swap::fix_slew $eco_setup_margin $eco_hold_margin $run_dir/reports/9_2_eco_slew.txt
report_stage 9_2_eco_swapped

set wire_eco [expr {[worst_slack -max] < $eco_floor || [worst_slack -min] < $eco_floor
                    || [sta::max_slew_violation_count] > 0 || [sta::max_capacitance_violation_count] > 0}]
utl::info FLW 955 [format "after threshold swaps: setup %.2f ps, hold %.2f ps, %d slew and %d capacitance violations: %s" \
    [worst_slack -max] [worst_slack -min] [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
    [expr {$wire_eco ? "repair with new cells and reroute" : "no wire changes"}]]

if {!$wire_eco} {
    # Extraction drops the router's patches, so the database is written first
    save_stage 9_2_eco
    read_extracted 9_2_eco
} else {

    # ------------------------------------------------------------------------
    # Repair
    # ------------------------------------------------------------------------

    # Slew and capacitance first, then hold with setup kept, then setup by
    # sizing and threshold swaps alone. New and changed nets are timed with
    # wire-load estimates until the next extraction. Rebuffering for setup
    # follows the global routes, and on R04's routed database it stopped with
    # RSZ-0074 on a net whose guides reached one of its seven pins.
    set before [snapshot]
    global_route -start_incremental
    repair_design
    repair_timing -hold -hold_margin $eco_repair_hold_margin -setup_margin $eco_setup_margin
    repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 \
        -skip_buffering -skip_gate_cloning -skip_buffer_removal
    # Cells whose master is unchanged are locked while the new and resized
    # ones are legalized, so that only those move. The new and resized cells
    # keep a free site on each side: on R06 a hold buffer that abutted a
    # register left its scan input without an access point (DRT-1231).
    set locked {}
    set padded {}
    foreach inst [$block getInsts] {
        set key inst:[$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED"} {
            continue
        }
        if {[dict exists $before $key] && [lindex [dict get $before $key] 0] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        } else {
            lappend padded $inst
        }
    }
    # set_placement_padding -instances takes timer instances, so its inner
    # command is called with the database instances
    foreach inst $padded {
        dpl::set_padding_inst $inst 1 1
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    # A net whose pins changed, or which reaches an instance that was added,
    # resized or moved, loses its wires and is routed again, and so do the
    # nets of the cells beside such an instance in its row: a new neighbour
    # changes their pin access, and on R06 the router stopped with DRT-1231
    # on the scan-enable pin of an untouched register.
    set after   [snapshot]
    set changed {}
    foreach inst [$block getInsts] {
        set key inst:[$inst getName]
        if {![dict exists $before $key] || [dict get $before $key] ne [dict get $after $key]} {
            lappend changed $inst
        }
    }
    set rows [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
    set reach [expr {round(0.5 * $dbu)}]
    set neighbours [dict create]
    foreach inst $changed {
        set box [$inst getBBox]
        foreach y [list [$box yMin]] {
            if {![dict exists $rows $y]} {
                continue
            }
            foreach entry [dict get $rows $y] {
                lassign $entry x0 x1 other
                if {$x1 >= [$box xMin] - $reach && $x0 <= [$box xMax] + $reach} {
                    dict set neighbours [$other getName] $other
                }
            }
        }
    }
    set touched [dict create]
    foreach inst [concat $changed [dict values $neighbours]] {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
                dict set touched [$net getName] $net
            }
        }
    }
    foreach net [$block getNets] {
        set key net:[$net getName]
        if {[$net getSigType] in {SIGNAL CLOCK} && (![dict exists $before $key] || [dict get $before $key] ne [dict get $after $key])} {
            dict set touched [$net getName] $net
        }
    }
    set rerouted 0
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr rerouted
        }
    }
    global_route -end_incremental
    utl::info FLW 951 "ECO: [llength $changed] cells changed, [dict size $neighbours] beside them,\
     [dict size $touched] nets changed, $rerouted routed nets unrouted"

    # ------------------------------------------------------------------------
    # Detailed route of the changed nets
    # ------------------------------------------------------------------------

    # Nets under a non-default rule (the clock tree's CTS_NDR_16 and the
    # trunk's clock_trunk) that keep their wires have their rule lifted for
    # this route and put back after it. The full detailed route draws them
    # at the LEF's spacing to the rails and to other nets, not at the
    # rule's 36 nm on M1 to M3, and reports no fault; an incremental route
    # judges the same wires against the rule and cannot move them: 81 of
    # R15's 103 markers after this stage's route paired clknet_0_* with
    # VDD or VSS at 18 and 27 nm, 19 more such a net with another, and
    # R14's and R11p's routes stopped on the same kind. With the rule
    # lifted, the untouched wires are judged as the full route judged them.
    # A net that this stage unrouts keeps its rule and is routed under it.
    set lifted [dict create]
    foreach net [$block getNets] {
        set rule [$net getNonDefaultRule]
        if {$rule ne "NULL" && [$net getWire] ne "NULL"} {
            dict set lifted [$net getName] [list $net $rule]
            $net setNonDefaultRule NULL
        }
    }
    utl::info FLW 956 "ECO route: the rules of [dict size $lifted] routed nets under a non-default rule are lifted for the route"

    # A pin left without an access point (DRT-1231) has its net and its
    # neighbours' nets unrouted and the route is run again, up to three times.
    # With nothing changed the database is still fully routed.
    # Should the incremental route leave markers, every wire is destroyed,
    # the rules are put back and the block is routed again on its guides,
    # as the routing stage does: ECO 1's patch on release 1.2's layout
    # routed clean that way in 67 minutes (runs/r11_eco1.rst) where three
    # incremental routes had ended at 312 to 330 markers.
    set routed  [expr {$rerouted > 0 || [llength $changed] > 0}]
    set markers 0
    foreach mode {incremental full} {
        if {!$routed} {
            break
        }
        if {$mode eq "full"} {
            if {$markers == 0} {
                break
            }
            file copy -force $run_dir/reports/9_2_eco_drc.rpt $run_dir/reports/9_2_eco_drc_incremental.rpt
            dict for {name entry} $lifted {
                lassign $entry net rule
                $net setNonDefaultRule $rule
            }
            set lifted [dict create]
            set unrouted 0
            foreach net [$block getNets] {
                if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                    incr unrouted
                }
            }
            utl::warn FLW 957 "$markers routing markers after the incremental route\
     (reports/9_2_eco_drc_incremental.rpt): every wire is destroyed ($unrouted nets) and the block is routed again on its guides"
        }
        set attempt 0
        while {$attempt < 4} {
            incr attempt
            utl::teeStringBegin
            set failed [catch {
                detailed_route \
                    -output_drc $run_dir/reports/9_2_eco_drc.rpt \
                    -save_guide_updates \
                    -verbose 1
            } message]
            set log [utl::teeStringEnd]
            if {!$failed} {
                break
            }
            if {$attempt > 3 || ![regexp {Pin (\S+)/(\S+) does not have access point} $log -> inst_name pin_name]} {
                error $message
            }
            # The pin's net and the nets of the cells beside it lose their
            # wires, and those under a lifted rule get it back
            set inst [$block findInst $inst_name]
            set box  [$inst getBBox]
            set nets [list [[$inst findITerm $pin_name] getNet]]
            foreach entry [dict get $rows [$box yMin]] {
                lassign $entry x0 x1 other
                if {$x1 >= [$box xMin] - $reach && $x0 <= [$box xMax] + $reach} {
                    foreach iterm [$other getITerms] {
                        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] in {SIGNAL CLOCK}} {
                            lappend nets [$iterm getNet]
                        }
                    }
                }
            }
            foreach net [lsort -unique $nets] {
                if {[$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                }
                if {[dict exists $lifted [$net getName]]} {
                    $net setNonDefaultRule [lindex [dict get $lifted [$net getName]] 1]
                    dict unset lifted [$net getName]
                }
            }
            utl::warn FLW 954 "detailed route ($mode) attempt $attempt: $inst_name/$pin_name had no access point,\
     [llength [lsort -unique $nets]] nets around it are unrouted"
        }
        # The router's marker count exists only once it has run: with
        # nothing changed it did not, and asking stops the stage (DRT-0002),
        # as a trial that forced this branch on R08's routed database showed
        set markers [detailed_route_num_drvs]
        utl::info FLW 958 "ECO route ($mode): $markers markers after $attempt attempts"
    }
    dict for {name entry} $lifted {
        lassign $entry net rule
        $net setNonDefaultRule $rule
    }
    if {$markers > 0} {
        write_db $run_dir/9_2_eco_markers.odb
        utl::error FLW 952 "$markers routing markers remain after the ECO, see $run_dir/reports/9_2_eco_drc.rpt"
    }
    set antenna_nets [check_antennas -report_file $run_dir/reports/9_2_eco_antenna.rpt]
    if {$antenna_nets > 0} {
        utl::error FLW 953 "$antenna_nets nets break the antenna rules after the ECO, see $run_dir/reports/9_2_eco_antenna.rpt"
    }

    # Extraction drops the router's patches, so the database is written first
    save_stage 9_2_eco
    read_extracted 9_2_eco

    # Swaps on this route's extraction; the open database has lost its
    # patches, so they go into the written one
    set first [llength $vt_swap::swaps]
    vt_swap::close_timing $eco_setup_margin $eco_hold_margin $eco_slvt_limit_pct
    vt_swap::fix_slew $eco_setup_margin $eco_hold_margin $run_dir/reports/9_2_eco_slew.txt
    vt_swap::apply_to_file $run_dir/9_2_eco.odb $first
}

vt_swap::write_log $run_dir/reports/9_2_eco_vt_swaps.txt
report_stage 9_2_eco
report_checks -path_delay max -corner ss -group_path_count 20 -endpoint_path_count 1 \
    -fields {fanout cap slew} -digits 1 > $run_dir/reports/9_2_eco_setup_paths.txt
report_checks -path_delay min -corner ff -group_path_count 10 -endpoint_path_count 1 -format end \
    -digits 1 > $run_dir/reports/9_2_eco_hold.txt
