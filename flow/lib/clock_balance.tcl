# ============================================================================
# clock_balance.tcl
# Clock buffers, gate sizing for balance and clock figures
# ============================================================================

proc is_gate {inst} {
    return [string match ICG* [[$inst getMaster] getName]]
}

proc place_at {inst x y} {
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
}

# Trunk buffers are of source type TIMING, which the tree builder passes
# through without building below them
proc add_clock_buffer {name master x y input_net} {
    set block [ord::get_db_block]
    set inst  [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    place_at $inst $x $y
    $inst setSourceType TIMING
    [$inst findITerm A] connect $input_net
    set output [odb::dbNet_create $block ${name}_out]
    $output setSigType CLOCK
    [$inst findITerm Y] connect $output
    return $output
}

proc pin_of {iterm} {
    return [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc clocked_by {iterm clock} {
    return [expr {$clock in [lmap found [get_property [pin_of $iterm] clocks] { get_name $found }]}]
}

# Mean arrival and worst slew over the input pins of a net
proc load_figures {net} {
    set sum   0.0
    set count 0
    set slew  0.0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set pin   [pin_of $iterm]
        set sum   [expr {$sum + [get_property $pin arrival_max_rise]}]
        set slew  [expr {max($slew, [get_property $pin slew_max_rise])}]
        incr count
    }
    return [list [expr {$sum / max($count, 1)}] $slew]
}

# The smallest gate whose registers arrive nearest the target within the
# slew limit
proc size_gate {gate target} {
    global gate_cell gate_sizes gate_slew_limit
    set db  [ord::get_db]
    set net [[$gate findITerm GCLK] getNet]
    $gate swapMaster [$db findMaster $gate_cell]
    lassign [load_figures $net] arrival slew
    set best [list [expr {abs($target - $arrival)}] $gate_cell]
    foreach size $gate_sizes {
        if {$arrival >= $target} {
            break
        }
        $gate swapMaster [$db findMaster $size]
        lassign [load_figures $net] arrival slew
        if {$slew > $gate_slew_limit} {
            break
        }
        if {abs($target - $arrival) < [lindex $best 0]} {
            set best [list [expr {abs($target - $arrival)}] $size]
        }
    }
    $gate swapMaster [$db findMaster [lindex $best 1]]
    return [lindex [load_figures $net] 0]
}

# ----------------------------------------------------------------------------
# Balance of the gated registers and the macros
# ----------------------------------------------------------------------------

# The tree builder balances the gate trees at the gates' clock inputs, and
# on R07's first tree those spread over 60 ps, with the gated registers up
# to 45 ps before the others. Each gate whose registers arrive early is
# made smaller, which delays its output, as far as the slew limit at its
# registers allows, and one that is still early gets up to three delay
# buffers at its clock input: a lightly loaded gate is no slower when made
# smaller. The macro buffers are then fed again from the
# clock net within macro_reach whose arrival, plus the buffer's own delay
# as now measured, is nearest the target. The target is the mean arrival at
# the clock's ungated registers, and only that clock's tree is changed.
proc balance_clock_tree {clock prefix macro_pins} {
    global gate_cell gate_delay_cell gate_delay_threshold gate_delay_chain balance_tolerance macro_reach leaf_sizes gate_slew_limit
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]

    set gates    {}
    set ungated  {}
    foreach inst [$block getInsts] {
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL" || ![clocked_by $clock_pin $clock]} {
            continue
        }
        if {[is_gate $inst]} {
            lappend gates $inst
            continue
        }
        set driver [[$clock_pin getNet] getFirstOutput]
        if {$driver ne "NULL" && ![is_gate [$driver getInst]]} {
            lappend ungated [get_property [pin_of $clock_pin] arrival_max_rise]
        }
    }
    set target [expr {[tcl::mathop::+ {*}$ungated] / [llength $ungated]}]

    # Leaf buffers of the trees whose registers arrive early are made
    # smaller in the same way, without delay buffers
    set leaves 0
    foreach inst [$block getInsts] {
        if {![string match clkbuf_* [$inst getName]] || [$inst findITerm Y] eq "NULL"} {
            continue
        }
        set net [[$inst findITerm Y] getNet]
        set registers [lmap iterm [$net getITerms] {
            expr {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && ![is_gate [$iterm getInst]] ? $iterm : [continue]}
        }]
        if {[llength $registers] == 0 || [llength $registers] + 1 != [llength [$net getITerms]]
            || ![clocked_by [lindex $registers 0] $clock]} {
            continue
        }
        lassign [load_figures $net] arrival slew
        if {$arrival >= $target - $balance_tolerance} {
            continue
        }
        set original [[$inst getMaster] getName]
        set best [list [expr {$target - $arrival}] $original]
        foreach size $leaf_sizes {
            if {$arrival >= $target} {
                break
            }
            $inst swapMaster [[ord::get_db] findMaster $size]
            lassign [load_figures $net] arrival slew
            if {$slew > $gate_slew_limit} {
                break
            }
            if {abs($target - $arrival) < [lindex $best 0]} {
                set best [list [expr {abs($target - $arrival)}] $size]
            }
        }
        $inst swapMaster [[ord::get_db] findMaster [lindex $best 1]]
        if {[lindex $best 1] ne $original} {
            incr leaves
        }
    }

    # A register hung directly on an inner buffer of a tree is moved to the
    # leaf net within macro_reach whose registers arrive nearest the target
    set leaf_nets {}
    foreach inst [$block getInsts] {
        if {[string match clkbuf_leaf_* [$inst getName]] && [$inst findITerm Y] ne "NULL"
            && [clocked_by [$inst findITerm A] $clock]} {
            set net [[$inst findITerm Y] getNet]
            lappend leaf_nets [list $net [lindex [load_figures $net] 0]]
        }
    }
    set moved 0
    foreach inst [$block getInsts] {
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin eq "NULL" || [is_gate $inst] || [$clock_pin getNet] eq "NULL" || ![clocked_by $clock_pin $clock]} {
            continue
        }
        set driver [[$clock_pin getNet] getFirstOutput]
        if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]
            || [string match clkbuf_leaf_* [[$driver getInst] getName]]
            || [get_property [pin_of $clock_pin] arrival_max_rise] >= $target - $gate_delay_threshold} {
            continue
        }
        lassign [$clock_pin getAvgXY] found pin_x pin_y
        set best ""
        foreach entry $leaf_nets {
            lassign $entry net arrival
            set source [[$net getFirstOutput] getInst]
            lassign [$source getLocation] x y
            set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
            if {$distance <= $macro_reach && ($best eq "" || abs($arrival - $target) < [lindex $best 0])} {
                set best [list [expr {abs($arrival - $target)}] $net]
            }
        }
        if {$best ne ""} {
            $clock_pin disconnect
            $clock_pin connect [lindex $best 1]
            incr moved
        }
    }
    utl::info FLW 709 "$moved registers moved from inner tree buffers to leaf nets"

    set resized 0
    set delayed 0
    foreach gate $gates {
        set arrival [lindex [load_figures [[$gate findITerm GCLK] getNet]] 0]
        if {$arrival < $target - $balance_tolerance} {
            set arrival [size_gate $gate $target]
        }
        set chain 0
        while {$arrival < $target - $gate_delay_threshold && [incr chain] <= $gate_delay_chain} {
            set clock_input [$gate findITerm CLK]
            set input_net   [$clock_input getNet]
            lassign [$gate getLocation] x y
            $clock_input disconnect
            $clock_input connect [add_clock_buffer clock_delay_${prefix}[incr delayed] $gate_delay_cell $x $y $input_net]
            set arrival [size_gate $gate $target]
        }
        if {[[$gate getMaster] getName] ne $gate_cell} {
            incr resized
        }
    }
    utl::info FLW 707 [format "%d leaf buffers and %d of %d clock gates smaller, %d delay buffers added, towards %.1f ps" \
        $leaves $resized [llength $gates] $delayed $target]

    foreach iterm $macro_pins {
        lassign [$iterm getAvgXY] found pin_x pin_y
        set buffer_input [[[[$iterm getNet] getFirstOutput] getInst] findITerm A]
        set delay [expr {[get_property [pin_of $iterm] arrival_max_rise] - [get_property [pin_of $buffer_input] arrival_max_rise]}]
        set best ""
        foreach net [$block getNets] {
            set driver [$net getFirstOutput]
            if {[$net getSigType] ne "CLOCK" || $driver eq "NULL" || [is_gate [$driver getInst]]
                || [string match clock_macro_* [[$driver getInst] getName]] || [string match clock_delay_* [[$driver getInst] getName]]
                || [[[$driver getInst] getMaster] isBlock]} {
                continue
            }
            foreach load [$net getITerms] {
                if {![$load isInputSignal] || [[[$load getInst] getMaster] isBlock] || ![clocked_by $load $clock]} {
                    continue
                }
                lassign [$load getAvgXY] found x y
                set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
                if {$distance > $macro_reach} {
                    continue
                }
                set offset [expr {abs([get_property [pin_of $load] arrival_max_rise] + $delay - $target)}]
                if {$best eq "" || $offset < [lindex $best 0]} {
                    set best [list $offset $net]
                }
            }
        }
        if {$best ne "" && [lindex $best 1] ne [$buffer_input getNet]} {
            $buffer_input disconnect
            $buffer_input connect [lindex $best 1]
            utl::info FLW 708 [format "%s clock from %s, %.1f ps from the target" \
                [[$iterm getInst] getName] [[lindex $best 1] getName] [lindex $best 0]]
        }
    }
}

# The macro clock pins on a clock net
proc macro_clock_pins {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isInputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
                lappend pins $iterm
            }
        }
    }
    return $pins
}

# ----------------------------------------------------------------------------
# Clock figures
# ----------------------------------------------------------------------------

# Late arrivals of the rising edge at SS over every edge-triggered register
# and macro clock pin of each clock, with the SDC's derates, as the
# project's clock report measures them on the routed layout
proc report_clock_figures {stage} {
    global run_dir
    set lines {}
    foreach clock [all_clocks] {
        set pins [all_registers -edge_triggered -clock_pins -clock $clock]
        foreach iterm [macro_clock_pins] {
            set pin [pin_of $iterm]
            if {$pin ne "NULL" && [sta::is_clock $pin]
                && [get_name $clock] in [lmap found [get_property $pin clocks] { get_name $found }]} {
                lappend pins $pin
            }
        }
        set arrivals {}
        set sinks    {}
        set slew     0.0
        set slowest  ""
        foreach pin $pins {
            set arrival [get_property $pin arrival_max_rise]
            if {$arrival ne "" && [string is double $arrival]} {
                lappend arrivals $arrival
                lappend sinks [list $arrival $pin]
                if {[get_property $pin slew_max_rise] > $slew} {
                    set slew    [get_property $pin slew_max_rise]
                    set slowest $pin
                }
            }
        }
        set sinks [lsort -real -index 0 $sinks]
        set extremes [concat [lrange $sinks 0 4] [lrange $sinks end-4 end]]
        if {[llength $arrivals] == 0} {
            continue
        }
        set min  [tcl::mathfunc::min {*}$arrivals]
        set max  [tcl::mathfunc::max {*}$arrivals]
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        lappend lines [format "%-8s %6d pins  min %6.1f  mean %6.1f  max %6.1f  skew %5.1f  slew %5.1f ps" \
            [get_name $clock] [llength $arrivals] $min $mean $max [expr {$max - $min}] $slew]
        set driver [[[[sta::sta_to_db_pin $slowest] getNet] getFirstOutput] getInst]
        lappend lines [format "         slew %5.1f at %s, from %s %s" $slew [get_full_name $slowest] \
            [$driver getName] [[$driver getMaster] getName]]
        foreach sink $extremes {
            lassign $sink arrival pin
            set driver [[[[sta::sta_to_db_pin $pin] getNet] getFirstOutput] getInst]
            lappend lines [format "         %6.1f  %-50s %s %s" $arrival [get_full_name $pin] \
                [$driver getName] [[$driver getMaster] getName]]
        }
    }
    set report [open $run_dir/reports/${stage}_clock.txt w]
    puts $report [join $lines "\n"]
    close $report
    puts [join $lines "\n"]
}
