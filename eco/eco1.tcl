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

# The signal nets of the cells beside a new one lose their wires too: a
# new neighbour changes their pin access. Their clock nets keep theirs,
# so that no clock trunk net, whose double-spacing rule runs across the
# die, is rerouted for a neighbour.
set reach [expr {round(0.5 * $dbu)}]
set rows [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
}
set neighbours 0
foreach inst $added {
    set box [$inst getBBox]
    foreach entry [dict get $rows [$box yMin]] {
        lassign $entry x0 x1 other
        if {$other ne $inst && $x1 >= [$box xMin] - $reach && $x0 <= [$box xMax] + $reach} {
            incr neighbours
            foreach iterm [$other getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getNonDefaultRule] eq "NULL"} {
                    dict set touched [$net getName] $net
                }
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

set clock_nets {}
dict for {name net} $touched {
    if {[$net getSigType] eq "CLOCK" || [$net getNonDefaultRule] ne "NULL"} {
        lappend clock_nets $name
    }
}
utl::info FLW 1013 "clock or rule nets to reroute: [llength $clock_nets] ([join $clock_nets {, }])"

set unrouted 0
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr unrouted
    }
}
global_route -end_incremental
utl::info FLW 1008 "route: [dict size $touched] nets changed or beside a new cell ($neighbours neighbours), $unrouted unrouted"

# A pin without an access point (DRT-1231) has its net and its neighbours'
# nets unrouted, and the route is run again, up to three times
set attempt 0
while {1} {
    incr attempt
    utl::teeStringBegin
    set failed [catch {
        detailed_route \
            -output_drc $run_dir/reports/eco1_route_drc.rpt \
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
        }
    }
    utl::warn FLW 1009 "detailed route attempt $attempt: $inst_name/$pin_name had no access point"
}

set markers [detailed_route_num_drvs]
if {$markers > 0} {
    write_db $run_dir/eco1_markers.odb
    utl::error FLW 1010 "$markers routing markers remain after the patch, see $run_dir/reports/eco1_route_drc.rpt"
}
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
