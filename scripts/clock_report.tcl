# ============================================================================
# clock_report.tcl
# Clock insertion delay, skew and slew by mode and corner
# ============================================================================

source scripts/open_layout.tcl

# The specification's limits, for every clock, mode and corner. A limit
# given in the environment can only tighten them.
set insertion_limit_ps 350.0
set skew_limit_ps      80.0
if {[info exists ::env(CLOCK_INSERTION_LIMIT_PS)]} {
    set insertion_limit_ps [expr {min($insertion_limit_ps, $::env(CLOCK_INSERTION_LIMIT_PS))}]
}
if {[info exists ::env(CLOCK_SKEW_LIMIT_PS)]} {
    set skew_limit_ps [expr {min($skew_limit_ps, $::env(CLOCK_SKEW_LIMIT_PS))}]
}

set modes   {func shift}
set corners {ss tt ff}

# The clock tree stage estimates every clock wire on M5
set tree_wire_layer M5

# The test enable of the clock gates, held at 1 in shift mode
set gate_test_port test_mode

if {![info exists ::env(LAYOUT)]} {
    report_failure "LAYOUT names no layout"
}
set layout $::env(LAYOUT)

# ----------------------------------------------------------------------------
# Clock slew limits of the constraints
# ----------------------------------------------------------------------------

# set_max_transition on a clock limits the slew of its tree, unless it is
# given -data_path alone. The constraints' calls are recorded on their way
# to the timer, which offers no query for them.
set clock_slew_limits [dict create]
rename ::set_max_transition ::timer_set_max_transition
proc ::set_max_transition {args} {
    set clock_path [expr {"-clock_path" in $args || "-data_path" ni $args}]
    set values     [lsearch -all -inline -not -glob $args -*]
    lassign $values limit objects
    if {$clock_path} {
        foreach clock [all_clocks] {
            if {$clock ni $objects} {
                continue
            }
            set name [get_name $clock]
            if {![dict exists $::clock_slew_limits $name] || $limit < [dict get $::clock_slew_limits $name]} {
                dict set ::clock_slew_limits $name $limit
            }
        }
    }
    uplevel 1 [list ::timer_set_max_transition {*}$args]
}

# ----------------------------------------------------------------------------
# Measurements in one session
# ----------------------------------------------------------------------------

# {clock {pin arrival}} over the edge-triggered registers and the clock
# pins of the macros, as late arrivals of the rising edge
proc sink_arrivals {} {
    set found {}
    foreach clock [all_clocks] {
        set name [get_name $clock]
        foreach pin [all_registers -edge_triggered -clock_pins -clock $clock] {
            dict set found $name [get_full_name $pin] [get_property $pin arrival_max_rise]
        }
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
            if {$pin eq "NULL" || ![sta::is_clock $pin]} {
                continue
            }
            foreach clock [get_property $pin clocks] {
                dict set found [get_name $clock] [get_full_name $pin] [get_property $pin arrival_max_rise]
            }
        }
    }
    return $found
}

# One line a clock: mode corner clock sinks unclocked min mean max
proc measure_scene {mode corner} {
    set lines {}
    dict for {clock pins} [sink_arrivals] {
        set arrivals  {}
        set unclocked 0
        dict for {pin arrival} $pins {
            if {[string is double -strict $arrival] && abs($arrival) < 1e20} {
                lappend arrivals $arrival
            } else {
                incr unclocked
            }
        }
        if {[llength $arrivals] == 0} {
            lappend lines [list $mode $corner $clock 0 $unclocked 0 0 0]
            continue
        }
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        lappend lines [list $mode $corner $clock [llength $arrivals] $unclocked \
            [tcl::mathfunc::min {*}$arrivals] $mean [tcl::mathfunc::max {*}$arrivals]]
    }
    return $lines
}

# Every pin of a clock's tree, from its source ports through buffers,
# inverters, gates and muxes down to the clock pins of the sinks
proc tree_pins {clock} {
    set block   [ord::get_db_block]
    set pins    {}
    set pending {}
    set seen    [dict create]
    foreach port [get_property $clock sources] {
        lappend pending [[$block findBTerm [get_full_name $port]] getNet]
    }
    while {[llength $pending] > 0} {
        set pending [lassign $pending net]
        if {$net eq "NULL" || [dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            lappend pins [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
            foreach output [$inst getITerms] {
                if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
                    continue
                }
                set pin [sta::find_pin [$inst getName]/[[$output getMTerm] getName]]
                if {[sta::is_clock $pin]} {
                    lappend pins    $pin
                    lappend pending [$output getNet]
                }
            }
        }
    }
    return $pins
}

# One line a limited clock: mode corner clock pins limit over worst_slew worst_pin
proc measure_slews {mode corner} {
    set lines {}
    dict for {name limit} $::clock_slew_limits {
        set over  0
        set worst 0.0
        set where ""
        set pins  [tree_pins [get_clocks $name]]
        foreach pin $pins {
            set slew [get_property $pin slew_max]
            if {$slew > $limit} {
                incr over
            }
            if {$slew > $worst} {
                set worst $slew
                set where [get_full_name $pin]
            }
        }
        lappend lines [list $mode $corner $name [llength $pins] $limit $over $worst $where]
    }
    return $lines
}

# The constraints are read with the layout. A placed layout is estimated
# with the clock wires of the tree stage.
proc open_scene {mode corner spef} {
    global layout tree_wire_layer gate_test_port
    set parasitics [open_layout $layout $corner $mode $spef]
    if {$parasitics eq "estimated"} {
        set_wire_rc -clock -layer $tree_wire_layer
        estimate_parasitics -placement
    }

    # OpenSTA passes no rising edge through a clock gate whose test enable
    # is held at 1, which leaves the gated registers of shift mode without
    # an arrival. The case on the test enable is lifted in every mode. It
    # reaches only the gates, whose clock paths it does not change.
    unset_case_analysis [get_ports $gate_test_port]
    return $parasitics
}

# ----------------------------------------------------------------------------
# One scene, run by the session below
# ----------------------------------------------------------------------------

if {[info exists ::env(CLOCK_REPORT_SCENE)]} {
    lassign $::env(CLOCK_REPORT_SCENE) mode corner spef
    open_scene $mode $corner $spef
    foreach line [measure_scene $mode $corner] {
        puts "SCENE $line"
    }
    foreach line [measure_slews $mode $corner] {
        puts "SLEW $line"
    }
    exit 0
}

# ----------------------------------------------------------------------------
# Every mode and corner, each in a session of its own
# ----------------------------------------------------------------------------

# The SDC's port budgets follow the clock arrivals of the corner loaded, so
# each session holds one corner and one mode, as at sign-off. The first
# session's extracted parasitics serve the others.
set first_mode   [lindex $modes 0]
set first_corner [lindex $corners 0]
set parasitics   [open_scene $first_mode $first_corner ""]
set spef ""
if {$parasitics eq "extracted"} {
    set spef $::extracted_spef
}
set results [measure_scene $first_mode $first_corner]
set slews   [measure_slews $first_mode $first_corner]

set command [list openroad -no_init -no_splash -exit -threads 1 [info script]]
foreach mode $modes {
    foreach corner $corners {
        if {$mode eq $first_mode && $corner eq $first_corner} {
            continue
        }
        set ::env(CLOCK_REPORT_SCENE) [list $mode $corner $spef]
        if {[catch {exec {*}$command 2>@1} output]} {
            puts $output
            report_failure "the session for $mode at $corner stopped"
        }
        foreach line [split $output "\n"] {
            if {[string match "SCENE *" $line]} {
                lappend results [lrange $line 1 end]
            } elseif {[string match "SLEW *" $line]} {
                lappend slews [lrange $line 1 end]
            }
        }
    }
}
unset ::env(CLOCK_REPORT_SCENE)

# ----------------------------------------------------------------------------
# Tables and verdict
# ----------------------------------------------------------------------------

set messages {}
puts [format "layout  %s (%s parasitics, late arrivals with the SDC's derates)" $layout $parasitics]
puts ""
puts [format "%-6s %-6s %-8s %6s %10s %9s %9s %9s %9s" \
    Mode Corner Clock Sinks Unclocked "Min (ps)" "Mean (ps)" "Max (ps)" "Skew (ps)"]

set seen {}
foreach line $results {
    lassign $line mode corner clock sinks unclocked earliest mean latest
    set skew [expr {$latest - $earliest}]
    puts [format "%-6s %-6s %-8s %6d %10d %9.1f %9.1f %9.1f %9.1f" \
        $mode $corner $clock $sinks $unclocked $earliest $mean $latest $skew]
    dict set seen $mode $corner 1
    if {$unclocked > 0} {
        lappend messages "$clock in $mode at $corner: $unclocked sinks have no clock arrival"
    }
    if {$sinks == 0} {
        lappend messages "$clock in $mode at $corner reaches no sink"
    }
    if {$latest > $insertion_limit_ps} {
        lappend messages [format "%s in %s at %s: insertion delay %.1f ps above %.0f ps" \
            $clock $mode $corner $latest $insertion_limit_ps]
    }
    if {$skew > $skew_limit_ps} {
        lappend messages [format "%s in %s at %s: skew %.1f ps above %.0f ps" \
            $clock $mode $corner $skew $skew_limit_ps]
    }
}
foreach mode $modes {
    foreach corner $corners {
        if {![dict exists $seen $mode $corner]} {
            lappend messages "no clock measured in $mode at $corner"
        }
    }
}

puts ""
if {[llength $slews] == 0} {
    puts "The constraints set no slew limit on a clock tree."
} else {
    puts [format "%-6s %-6s %-8s %6s %10s %6s %11s  %s" \
        Mode Corner Clock Pins "Limit (ps)" Over "Worst (ps)" "Worst pin"]
    foreach line $slews {
        lassign $line mode corner clock pins limit over worst where
        puts [format "%-6s %-6s %-8s %6d %10.1f %6d %11.1f  %s" \
            $mode $corner $clock $pins $limit $over $worst $where]
        if {$pins == 0} {
            lappend messages "$clock in $mode at $corner: no clock tree pin found"
        }
        if {$over > 0} {
            lappend messages [format "%s in %s at %s: %d clock tree pins above %.1f ps of slew, worst %.1f ps at %s" \
                $clock $mode $corner $over $limit $worst $where]
        }
    }
}

puts ""
if {[llength $messages] > 0} {
    foreach message $messages {
        puts "FAIL  $message"
    }
    exit 1
}
puts [format "PASS  insertion delay within %.0f ps and skew within %.0f ps" $insertion_limit_ps $skew_limit_ps]
