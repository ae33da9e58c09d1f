# ============================================================================
# vt_swap.tcl
# Threshold swaps on a routed, extracted database
# ============================================================================
#
# The kit's LVT, RVT and SLVT cells of one name have the same outline, pins
# and obstructions; their LEF differ only in the threshold implant layers
# (compared for all 212 cells of each flavour). A swap between flavours
# therefore changes no placement and no wire, and the parasitics read
# before the swap stay those of the layout after it, so the slack that this
# pass reaches is the slack of the written database.
#
# Setup endpoints under their margin get faster cells on their worst path
# (RVT to LVT, LVT to SLVT), hold endpoints under theirs get slower ones
# (SLVT to LVT, LVT to RVT). A swap is kept only when it raises its
# endpoint's slack, leaves the other check at the cell's pins and at the
# worst endpoint no worse than its margin (or than before, where it was
# already under), and keeps the cell's output slew under a ceiling. The
# pass counts slew and capacitance violations before and after and stops
# the stage if they rose.
# Slacks are the worst over the loaded corners.

namespace eval vt_swap {
    variable log {}
    # Kept swaps in order, as {database instance name, master}
    variable swaps {}
    # Output slew that a slower cell may reach, in ps, under the Liberty
    # limit of 320 ps; set by the caller
    variable slew_ceiling 300.0
}

# The same cell in the next flavour towards "faster" or "slower", or ""
proc vt_swap::variant {master direction} {
    if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $master -> stem flavour]} {
        return ""
    }
    set order {R L SL}
    set index [lsearch $order $flavour]
    incr index [expr {$direction eq "faster" ? 1 : -1}]
    if {$index < 0 || $index >= [llength $order]} {
        return ""
    }
    set name $stem[lindex $order $index]
    if {[llength [get_lib_cells -quiet */$name]] == 0} {
        return ""
    }
    # A cell kept from repair (the scan registers, for example) may change
    # flavour within its own name; others take no cell that repair avoids
    set old_dont_use [get_property [lindex [get_lib_cells */$master] 0] dont_use]
    if {[get_property [lindex [get_lib_cells */$name] 0] dont_use] && !$old_dont_use} {
        return ""
    }
    return $name
}

# Worst slack of a pin or port name over the loaded corners
proc vt_swap::endpoint_slack {name check} {
    set object [get_pins -quiet $name]
    if {[llength $object] == 0} {
        set object [get_ports -quiet $name]
    }
    if {[llength $object] == 0} {
        utl::error FLW 961 "threshold swap: endpoint $name not found"
    }
    return [get_property $object slack_$check]
}

# Worst slack over an instance's output pins
proc vt_swap::output_slack {inst check} {
    set worst 1e30
    foreach pin [get_pins -quiet -of_objects [get_cells $inst] -filter "direction == output"] {
        set slack [get_property $pin slack_$check]
        if {$slack ne "" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# Worst slack over all endpoints and corners from a path search. After
# replace_cell, worst_slack read -876.8 ps at SS on R08's routed database
# where report_checks and the endpoints' own slacks met setup by 0.03 ps
# or more, so the pass does not rely on its incremental figure.
proc vt_swap::worst {check} {
    set worst 1e30
    foreach path [find_timing_paths -path_delay $check -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {$slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# Worst slew over an instance's output pins and the corners
proc vt_swap::output_slew {inst} {
    set worst 0.0
    foreach pin [get_pins -quiet -of_objects [get_cells $inst] -filter "direction == output"] {
        set slew [get_property $pin slew_max]
        if {$slew ne "" && $slew > $worst} {
            set worst $slew
        }
    }
    return $worst
}

# Endpoints under the margin with the cells of their worst path, as names,
# read before any other timing query invalidates the paths
proc vt_swap::critical {check margin count} {
    set delay [expr {$check eq "max" ? "max" : "min"}]
    set entries {}
    foreach path [find_timing_paths -path_delay $delay -slack_max $margin \
                      -group_path_count $count -endpoint_path_count 1] {
        set endpoint [get_full_name [get_property $path endpoint]]
        set cells {}
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin is_port]} {
                continue
            }
            set inst [get_full_name [get_cells -of_objects $pin]]
            if {$inst ni $cells} {
                lappend cells $inst
            }
        }
        # The capture register or macro keeps its cell
        set capture [get_pins -quiet $endpoint]
        if {[llength $capture] > 0} {
            set capture_inst [get_full_name [get_cells -of_objects $capture]]
            set cells [lsearch -all -inline -not -exact $cells $capture_inst]
        }
        lappend entries [list $endpoint [lreverse $cells]]
    }
    return $entries
}

proc vt_swap::replace {inst master} {
    replace_cell [get_cells $inst] [lindex [get_lib_cells */$master] 0]
}

# One endpoint: swap cells of its path, nearest the endpoint first, while
# its slack is under the margin
proc vt_swap::fix_endpoint {endpoint cells check margins} {
    variable log
    variable swaps
    variable slew_ceiling
    lassign $margins setup_margin hold_margin
    if {$check eq "max"} {
        set direction faster
        set other     min
        set margin    $setup_margin
        set other_margin $hold_margin
    } else {
        set direction slower
        set other     max
        set margin    $hold_margin
        set other_margin $setup_margin
    }
    set kept 0
    set slack [endpoint_slack $endpoint $check]
    foreach inst $cells {
        if {$slack >= $margin} {
            break
        }
        set master [get_property [get_cells $inst] ref_name]
        set new [variant $master $direction]
        if {$new eq ""} {
            continue
        }
        set other_before  [output_slack $inst $other]
        set other_worst   [worst $other]
        set own_worst     [worst $check]
        set slew_before   [output_slew $inst]
        replace $inst $new
        set after         [endpoint_slack $endpoint $check]
        set other_after   [output_slack $inst $other]
        set worst_after   [worst $other]
        set own_after     [worst $check]
        set slew_after    [output_slew $inst]
        set keep [expr {$after > $slack + 0.05
                        && $other_after >= min($other_margin, $other_before)
                        && $worst_after >= min($other_margin, $other_worst)
                        && $own_after >= min($margin, $own_worst)
                        && $slew_after <= max($slew_ceiling, $slew_before)}]
        if {$keep} {
            set line [format "%-5s %8.2f -> %8.2f ps  %s  %s -> %s  (%s)" \
                $check $slack $after $inst $master $new $endpoint]
            lappend log $line
            utl::report "threshold swap: $line"
            # The database escapes the brackets of flattened names that the
            # timer gives plain, so the database's own name is kept
            lappend swaps [list [[sta::sta_to_db_inst [get_cells $inst]] getName] $new]
            set slack $after
            incr kept
        } else {
            replace $inst $master
        }
    }
    return $kept
}

# Passes over setup and then hold endpoints until a pass swaps nothing.
# Returns the number of swaps.
proc vt_swap::close_timing {setup_margin hold_margin max_slvt_pct {passes 6} {paths 500}} {
    variable log
    set total 0
    set electrical_before [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
    for {set pass 1} {$pass <= $passes} {incr pass} {
        set count 0
        foreach check {max min} margin [list $setup_margin $hold_margin] {
            foreach entry [critical $check $margin $paths] {
                lassign $entry endpoint cells
                if {$check eq "max" && [slvt_share] >= $max_slvt_pct} {
                    break
                }
                incr count [fix_endpoint $endpoint $cells $check [list $setup_margin $hold_margin]]
            }
        }
        utl::info FLW 962 [format "threshold swap pass %d: %d swaps, setup %.2f ps, hold %.2f ps (worst over corners)" \
            $pass $count [worst max] [worst min]]
        incr total $count
        if {$count == 0} {
            break
        }
    }
    # A full update, after which worst_slack reads the search's figure again
    sta::arrivals_invalid
    set electrical_after [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
    foreach before $electrical_before after $electrical_after kind {slew capacitance} {
        if {$after > $before} {
            utl::error FLW 963 "threshold swaps raised the $kind violations from $before to $after"
        }
    }
    return $total
}

# Pins over their slew limit, from the timer's own report; the count of
# pins read must equal the timer's count of violations, or the stage stops
proc vt_swap::slew_violators {file} {
    report_check_types -max_slew -violators -digits 2 > $file
    set channel [open $file]
    set text    [read $channel]
    close $channel
    set pins {}
    foreach line [split $text "\n"] {
        if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> pin]} {
            lappend pins $pin
        }
    }
    set count [sta::max_slew_violation_count]
    if {[llength $pins] != $count} {
        utl::error FLW 968 "slew violations: [llength $pins] pins read from $file, the timer counts $count"
    }
    return $pins
}

# Worst slew over the pins of a net, over the corners
proc vt_swap::net_slew {net} {
    set worst 0.0
    foreach pin [get_pins -quiet -of_objects [get_nets $net]] {
        set slew [get_property $pin slew_max]
        if {$slew ne "" && $slew > $worst} {
            set worst $slew
        }
    }
    return $worst
}

# The driving instance of a net, or "" where a port or nothing drives it
proc vt_swap::driver {net} {
    set pin [get_pins -quiet -of_objects [get_nets $net] -filter "direction == output"]
    if {[llength $pin] != 1} {
        return ""
    }
    return [get_full_name [get_cells -of_objects $pin]]
}

# Slew violations met by faster flavours of the driver of each violating
# net and of the drivers ahead of it, up to depth cells back through the
# first input, nearest first. On R15's routed database the eight pins over
# the limit (by 0.3 to 6.2 ps) were on a scan-enable net whose BUFx10
# driver took its input at up to 228 ps from the buffer before it, and on
# a 135 um net driven by a BUFx2; a swap of the driver to SLVT met the
# second and brought the first to within 0.2 ps. A swap is kept when it
# lowers the worst slew on the violating net, raises no violation count
# and leaves setup and hold at the worst endpoint no worse than their
# margins (or than before, where already under). Returns the number of
# swaps.
proc vt_swap::fix_slew {setup_margin hold_margin file {depth 3} {rounds 4}} {
    variable log
    variable swaps
    set total 0
    for {set round 1} {$round <= $rounds} {incr round} {
        set pins [slew_violators $file]
        if {[llength $pins] == 0} {
            break
        }
        set nets {}
        foreach pin $pins {
            set net [get_full_name [get_nets -of_objects [get_pins $pin]]]
            if {$net ni $nets} {
                lappend nets $net
            }
        }
        set count 0
        foreach net $nets {
            set cells {}
            set at $net
            for {set level 0} {$level < $depth} {incr level} {
                set inst [driver $at]
                if {$inst eq "" || $inst in $cells} {
                    break
                }
                lappend cells $inst
                set inputs [get_pins -quiet -of_objects [get_cells $inst] -filter "direction == input"]
                if {[llength $inputs] == 0} {
                    break
                }
                set at [get_full_name [get_nets -of_objects [lindex $inputs 0]]]
            }
            foreach inst $cells {
                set master [get_property [get_cells $inst] ref_name]
                set new [variant $master faster]
                if {$new eq ""} {
                    continue
                }
                set violating 0
                foreach pin [slew_violators $file] {
                    if {[get_full_name [get_nets -of_objects [get_pins $pin]]] eq $net} {
                        set violating 1
                        break
                    }
                }
                if {!$violating} {
                    break
                }
                set slew_before [net_slew $net]
                set slew_count  [sta::max_slew_violation_count]
                set cap_count   [sta::max_capacitance_violation_count]
                set setup_worst [worst max]
                set hold_worst  [worst min]
                replace $inst $new
                set slew_after  [net_slew $net]
                set keep [expr {$slew_after < $slew_before - 0.05
                                && [sta::max_slew_violation_count] <= $slew_count
                                && [sta::max_capacitance_violation_count] <= $cap_count
                                && [worst max] >= min($setup_margin, $setup_worst)
                                && [worst min] >= min($hold_margin, $hold_worst)}]
                if {$keep} {
                    set line [format "slew  %8.2f -> %8.2f ps  %s  %s -> %s  (%s)" \
                        $slew_before $slew_after $inst $master $new $net]
                    lappend log $line
                    utl::report "threshold swap: $line"
                    lappend swaps [list [[sta::sta_to_db_inst [get_cells $inst]] getName] $new]
                    incr count
                } else {
                    replace $inst $master
                }
            }
        }
        utl::info FLW 969 [format "slew swap round %d: %d nets over the limit, %d swaps, %d slew violations left" \
            $round [llength $nets] $count [sta::max_slew_violation_count]]
        incr total $count
        if {$count == 0} {
            break
        }
    }
    sta::arrivals_invalid
    return $total
}

proc vt_swap::slvt_share {} {
    set cells 0
    set slvt  0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [[$inst getMaster] getName]
        if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour] && ![string match TAPCELL* $name] && ![string match FILLER* $name]} {
            incr cells
            if {$flavour eq "SL"} {
                incr slvt
            }
        }
    }
    return [expr {100.0 * $slvt / max($cells, 1)}]
}

proc vt_swap::write_log {file} {
    variable log
    set out [open $file w]
    puts $out "# Threshold swaps on the routed database: check, endpoint slack before -> after, cell, master change, endpoint"
    puts $out "# [llength $log] swaps"
    foreach line $log {
        puts $out $line
    }
    close $out
}

# The kept swaps from index first on, applied to a database file written
# before extraction, and the file written again
proc vt_swap::apply_to_file {file first} {
    variable swaps
    set copy  [odb::dbDatabase_create]
    odb::read_db $copy $file
    set block [[$copy getChip] getBlock]
    foreach swap [lrange $swaps $first end] {
        lassign $swap name master_name
        set inst   [$block findInst $name]
        set master [$copy findMaster $master_name]
        if {$inst eq "NULL" || $master eq "NULL" || ![$inst swapMaster $master]} {
            utl::error FLW 964 "threshold swap of $name to $master_name failed on $file"
        }
    }
    odb::write_db $copy $file
    odb::dbDatabase_destroy $copy
}
