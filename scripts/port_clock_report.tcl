# ============================================================================
# port_clock_report.tcl
# Pins, port register clocks and port slack by interface
# ============================================================================

source scripts/open_layout.tcl

if {![info exists ::env(LAYOUT)]} {
    report_failure "LAYOUT names no layout"
}
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]

# PORT_CLOCK_CORNER: ss, tt or ff
set corner [expr {[info exists ::env(PORT_CLOCK_CORNER)] ? $::env(PORT_CLOCK_CORNER) : "ss"}]
if {$corner ni {ss tt ff}} {
    report_failure "PORT_CLOCK_CORNER $corner is none of ss, tt and ff"
}
set parasitics [open_layout $::env(LAYOUT) $corner func $spef]
puts [format "layout  %s (%s parasitics, %s, func)" $::env(LAYOUT) $parasitics [string toupper $corner]]

set interfaces {
    "Features in"    clk      feat_*
    "Weight tiles"   clk      wgt_*
    "Results out"    clk      res_*
    "Register port"  cfg_clk  reg_*
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

proc microns {value} {
    return [expr {$value / double($::dbu)}]
}

# Edge and position along it of one pin shape, in um from the die's lower
# left corner. A supply strap over the core gives its x.
proc pin_place {box} {
    global die
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2 - [$die xMin]}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2 - [$die yMin]}]]
    if {[$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
        return [list across $x]
    }
    if {[$box yMin] <= [$die yMin]} {
        return [list south $x]
    }
    if {[$box yMax] >= [$die yMax]} {
        return [list north $x]
    }
    if {[$box xMin] <= [$die xMin]} {
        return [list west $y]
    }
    if {[$box xMax] >= [$die xMax]} {
        return [list east $y]
    }
    return [list core $x]
}

proc matches {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

set pin_groups [concat $interfaces {
    "Clocks, resets" -        {clk cfg_clk rst_n cfg_rst_n}
    "Test"           -        {scan_* test_mode}
    "Supply VDD"     -        VDD
    "Supply VSS"     -        VSS
}]

puts [format "die     %.3f x %.3f um" [microns [$die dx]] [microns [$die dy]]]
puts ""
puts "Pin shapes by group, edge and layer, with their span along the edge in um"
puts [format "%-14s %-7s %-6s %6s %10s %10s" Group Edge Layer Shapes From To]
set unplaced {}
foreach {group clock patterns} $pin_groups {
    set places [dict create]
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {![matches $name $patterns]} {
            continue
        }
        set shapes 0
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lassign [pin_place $box] edge position
                dict lappend places [list $edge [[$box getTechLayer] getName]] $position
                incr shapes
            }
        }
        if {$shapes == 0} {
            lappend unplaced $name
        }
    }
    foreach key [lsort [dict keys $places]] {
        lassign $key edge layer
        set positions [dict get $places $key]
        puts [format "%-14s %-7s %-6s %6d %10.3f %10.3f" $group $edge $layer [llength $positions] \
            [tcl::mathfunc::min {*}$positions] [tcl::mathfunc::max {*}$positions]]
    }
}
puts ""

# ----------------------------------------------------------------------------
# Measures
# ----------------------------------------------------------------------------

# The port budgets count from the mean clock arrival midway between the
# early and the late arrival of each register, so every arrival here is
# taken the same way
proc arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    foreach value [list $early $late] {
        if {![string is double -strict $value] || abs($value) > 1e20} {
            return ""
        }
    }
    return [expr {($early + $late) / 2.0}]
}

# An output tied to a constant has no register
proc tied {port} {
    set net [[[ord::get_db_block] findBTerm [get_full_name $port]] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

# Register clock pins behind the ports: the first register of an input,
# the last of an output. Anything else on a port path is returned apart.
# Outputs that a reset port gates without a register, by the interface
# specification (section 8.1: res_tvalid is 0 from the fall of rst_n)
set reset_gated {{res_tvalid rst_n}}
set reset_paths {}

proc port_registers {ports} {
    set clock_pins [dict create]
    set others     {}
    foreach port $ports {
        if {[get_property $port direction] eq "output" && [tied $port]} {
            lappend ::constants [get_full_name $port]
            continue
        }
        if {[get_property $port direction] eq "input"} {
            set pins [get_fanout -from $port -endpoints_only -flat]
        } else {
            set pins [get_fanin -to $port -startpoints_only -flat]
        }
        if {[llength $pins] == 0} {
            lappend others "[get_full_name $port] (no register)"
        }
        foreach pin $pins {
            set name [get_full_name [$pin instance]]
            set pair [list [get_full_name $port] [get_full_name $pin]]
            if {$pair in $::reset_gated} {
                lappend ::reset_paths [join $pair " from "]
            } elseif {[dict exists $::register_pins $name/CLK]} {
                dict set clock_pins $name/CLK [dict get $::register_pins $name/CLK]
            } elseif {$name ne "" && [string match ICG* [get_property [$pin instance] ref_name]]} {
                dict set ::gates $name 1
            } else {
                lappend others [get_full_name $pin]
            }
        }
    }
    return [list $clock_pins $others]
}

proc worst_slack {direction option ports} {
    if {[llength $ports] == 0} {
        return "-"
    }
    set ends [find_timing_paths $direction $ports -path_delay $option -group_path_count 1]
    if {[llength $ends] == 0} {
        return "-"
    }
    return [format %.1f [sta::time_sta_ui [[lindex $ends 0] slack]]]
}

# ----------------------------------------------------------------------------
# Clock arrival at the port registers
# ----------------------------------------------------------------------------

set failures  [lmap name $unplaced { string cat "$name has no pin shape" }]
set means     [dict create]
set slacks    [dict create]
set rows      {}
set extremes  {}
set constants {}
set gates     [dict create]

# Clock pins of the edge-triggered registers, which leaves out the gates
set register_pins [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
    dict set register_pins [get_full_name $pin] $pin
}

foreach clock {clk cfg_clk} {
    set mean [mean_clock_arrival $clock]
    if {$mean == 0.0} {
        lappend failures "$clock has no propagated arrival at its registers"
    }
    dict set means $clock $mean

    set times {}
    foreach pin [all_registers -edge_triggered -clock_pins -clock [get_clocks $clock]] {
        set time [arrival $pin]
        if {$time ne ""} {
            lappend times $time
        }
    }
    lappend rows [list "All registers" $clock $times]
}

foreach {interface clock pattern} $interfaces {
    set ports [get_ports -quiet $pattern]
    if {[llength $ports] == 0} {
        lappend failures "$interface: no port matches $pattern"
        continue
    }
    lassign [port_registers $ports] clock_pins others
    foreach other $others {
        lappend failures "$interface: port path ends at $other, not at a register"
    }

    set times {}
    set timed {}
    dict for {name pin} $clock_pins {
        set time [arrival $pin]
        if {$time eq ""} {
            lappend failures "$interface: $name has no arrival of $clock"
            continue
        }
        lappend times $time
        lappend timed [list $time $name]
    }
    if {[llength $times] == 0} {
        lappend failures "$interface: no clocked port register"
        continue
    }
    set timed [lsort -real -index 0 $timed]
    lappend rows     [list $interface $clock $times]
    lappend extremes [list $interface [lindex $timed 0] [lindex $timed end]]

    set inputs  {}
    set outputs {}
    foreach port $ports {
        if {[get_property $port direction] eq "input"} {
            lappend inputs $port
        } else {
            lappend outputs $port
        }
    }
    dict set slacks $interface [list \
        [llength $inputs] [llength $outputs] \
        [worst_slack -from max $inputs] [worst_slack -to max $outputs] \
        [worst_slack -from min $inputs] [worst_slack -to min $outputs]]
}

puts "Clock arrival at the registers, midway between early and late, and the"
puts "largest distance of a register from its clock's mean arrival"
puts [format "%-14s %-8s %9s %9s %9s %9s %9s %13s" \
    Registers Clock Count "Min (ps)" "Mean (ps)" "Max (ps)" "Skew (ps)" "Off mean (ps)"]
foreach row $rows {
    lassign $row label clock times
    set mean    [dict get $means $clock]
    set low     [tcl::mathfunc::min {*}$times]
    set high    [tcl::mathfunc::max {*}$times]
    set average [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set offset  [expr {max($high - $mean, $mean - $low)}]
    puts [format "%-14s %-8s %9d %9.1f %9.1f %9.1f %9.1f %13.1f" \
        $label $clock [llength $times] $low $average $high [expr {$high - $low}] $offset]
}
puts ""
dict for {clock mean} $means {
    puts [format "mean_arrival_%-8s %.1f ps" $clock $mean]
}
puts ""
puts "Earliest and latest port register of each interface"
foreach extreme $extremes {
    lassign $extreme interface earliest latest
    puts [format "  %-14s %7.1f ps  %s" $interface {*}$earliest]
    puts [format "  %-14s %7.1f ps  %s" "" {*}$latest]
}
if {[llength $constants] > 0} {
    puts "Outputs tied to a constant, without a register: [join $constants ", "]"
}
if {[llength $reset_paths] > 0} {
    puts "Outputs gated by a reset port, without a register: [join $reset_paths ", "]"
}
if {[dict size $gates] > 0} {
    puts "Clock gates enabled from a port, left out: [join [dict keys $gates] ", "]"
}
puts ""

# ----------------------------------------------------------------------------
# Port slack
# ----------------------------------------------------------------------------

puts "Worst slack of the port paths at the SDC's budgets"
puts [format "%-14s %7s %8s %13s %14s %12s %13s" \
    Interface Inputs Outputs "Setup in (ps)" "Setup out (ps)" "Hold in (ps)" "Hold out (ps)"]
foreach {interface clock pattern} $interfaces {
    if {![dict exists $slacks $interface]} {
        continue
    }
    lassign [dict get $slacks $interface] inputs outputs setup_in setup_out hold_in hold_out
    puts [format "%-14s %7d %8d %13s %14s %12s %13s" \
        $interface $inputs $outputs $setup_in $setup_out $hold_in $hold_out]
}
puts ""

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {[llength $failures] > 0} {
    foreach failure $failures {
        puts "FAIL  $failure"
    }
    exit 1
}
puts "PASS  every port of the four interfaces is registered and clocked"
