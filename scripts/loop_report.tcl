# ============================================================================
# loop_report.tcl
# Setup slack of the accumulator loops at SS
# ============================================================================

source scripts/open_layout.tcl

# The specification's count: 40 lane accumulators and the pooling accumulator
set expected_loops 41
set lane_bits      32
set pooling_bits   80

if {![info exists ::env(LAYOUT)]} {
    report_failure "LAYOUT names no layout"
}
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]

# LOOP_REPORT_SDC names an extra constraints file that is read after the
# mode's SDC and the parasitics, such as a multicycle path on one lane or a
# tighter clock, to see the report fail. It must set no load, because a
# load set after the parasitics is timed wrongly.
set extra_sdc [expr {[info exists ::env(LOOP_REPORT_SDC)] ? $::env(LOOP_REPORT_SDC) : ""}]

# ----------------------------------------------------------------------------
# Exceptions as the constraints give them
# ----------------------------------------------------------------------------

# The timer offers no query for its path exceptions, so each call is
# recorded on its way to the timer. The wrapper passes its arguments
# without {*}, because OpenSTA reads the calling command as a Tcl list when
# it reports an SDC line.
set exceptions {}
foreach command {set_false_path set_multicycle_path set_max_delay set_min_delay} {
    rename ::$command ::timer_$command
    proc ::$command {args} [format {
        lappend ::exceptions [list %1$s $args]
        uplevel 1 [linsert $args 0 ::timer_%1$s]
    } $command]
}

set parasitics [open_layout $::env(LAYOUT) ss func $spef]

if {$extra_sdc ne ""} {
    if {![file readable $extra_sdc]} {
        report_failure "cannot read LOOP_REPORT_SDC $extra_sdc"
    }
    utl::teeStringBegin
    read_sdc $extra_sdc
    if {[regexp {not found} [utl::teeStringEnd]]} {
        report_failure "$extra_sdc names an object that does not exist"
    }
}

set clock        [get_clocks clk]
set period       [get_property $clock period]
set clock_ports  [lmap port [get_property $clock sources] { get_full_name $port }]

# ----------------------------------------------------------------------------
# Loop registers by name
# ----------------------------------------------------------------------------

# Bus brackets in the database's names are escaped, the timer's are not.
# Each loop keeps its registers by the timer's names, with their database
# instances and output pins.
set block     [ord::get_db_block]
set loops     [dict create]
set instances [dict create]
set outputs   [dict create]
foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[regexp {^(.*\.u_lane)\.total\[\d+\]} $name -> loop]} {
        dict lappend loops $loop $name
    } elseif {[regexp {^u_pooling_unit\.(sum|sum_squares)\[\d+\]} $name]} {
        dict lappend loops u_pooling_unit $name
    } else {
        continue
    }
    dict set instances $name $inst
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            dict lappend outputs $name $name/[[$iterm getMTerm] getName]
        }
    }
}

# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------

# Launch and capture edges are read from the timer's own path report, so a
# multicycle path shows as a capture edge two periods out and a max_delay
# as a path with no capture edge at all.
proc path_facts {path_end} {
    global period
    sta::set_report_path_format full
    sta::redirect_string_begin
    sta::report_path_end $path_end
    set text [sta::redirect_string_end]

    set edges [regexp -all -inline -line {^\s*\S+\s+(-?[0-9.]+)\s+clock (\S+) \((rise|fall) edge\)\s*$} $text]
    set cycles ""
    if {[llength $edges] == 8} {
        lassign $edges -> launch launch_clock launch_edge -> capture capture_clock capture_edge
        if {$launch_clock eq "clk" && $capture_clock eq "clk" && $launch_edge eq "rise" && $capture_edge eq "rise"} {
            set cycles [expr {($capture - $launch) / $period}]
        }
    }

    set start [get_full_name [[[[$path_end path] start_path] pin] instance]]
    set end   [get_full_name [[$path_end pin] instance]]
    set type  [expr {[$path_end is_check] && ![$path_end is_path_delay] ? [$path_end check_role] : "other"}]
    return [dict create start $start end $end cycles $cycles type $type \
        slack [sta::time_sta_ui [$path_end slack]]]
}

proc worst_path {from_pins to_pins} {
    set ends [find_timing_paths -from $from_pins -to $to_pins -path_delay max -group_path_count 1]
    if {[llength $ends] == 0} {
        return {}
    }
    return [path_facts [lindex $ends 0]]
}

# One path is single-cycle when it is a setup check of clk, launched on one
# rising edge and captured on the next
proc path_faults {loop facts registers} {
    set faults {}
    if {[dict get $facts type] ne "setup"} {
        lappend faults "$loop: the worst path is no setup check of a register"
    }
    set cycles [dict get $facts cycles]
    if {$cycles eq ""} {
        lappend faults "$loop: no launch and capture edge of clk in the path report"
    } elseif {abs($cycles - 1.0) > 1e-6} {
        lappend faults [format "%s: captured %.2f periods after launch" $loop $cycles]
    }
    if {[dict get $facts start] ni $registers || [dict get $facts end] ni $registers} {
        lappend faults "$loop: the worst path leaves the loop's registers"
    }
    if {[dict get $facts slack] <= 0.0} {
        lappend faults [format "%s: slack %.1f ps" $loop [dict get $facts slack]]
    }
    return $faults
}

# ----------------------------------------------------------------------------
# Reach of an exception
# ----------------------------------------------------------------------------

# Objects given by name, as the SDC allows, are looked up by kind
proc typed_objects {objects} {
    set typed {}
    foreach object [concat {*}$objects] {
        if {[regexp {_p_(Pin|Port|Instance|Net|Clock)$} $object -> kind]} {
            lappend typed [list $kind $object]
            continue
        }
        set found 0
        foreach {kind getter} {Clock get_clocks Port get_ports Pin get_pins Instance get_cells Net get_nets} {
            foreach match [$getter -quiet $object] {
                lappend typed [list $kind $match]
                set found 1
            }
            if {$found} {
                break
            }
        }
        if {!$found} {
            lappend typed [list Unknown $object]
        }
    }
    return $typed
}

# The pins on paths from the loop's registers back into them
proc loop_cone {registers} {
    global outputs
    set starts {}
    set ends   {}
    foreach register $registers {
        lappend starts {*}[lmap name [dict get $outputs $register] { sta::find_pin $name }]
        lappend ends   [sta::find_pin $register/D]
    }
    set backward [dict create]
    foreach pin [get_fanin -to $ends -flat] {
        dict set backward [get_full_name $pin] 1
    }
    set cone [dict create]
    foreach pin [concat [get_fanout -from $starts -flat] $starts $ends] {
        set name [get_full_name $pin]
        if {[dict exists $backward $name] || $pin in $starts || $pin in $ends} {
            dict set cone $name 1
        }
    }
    return $cone
}

# 1 where an object of the list can be on a loop path at the place given
# (start, end or through), "unknown" for a name that matches nothing
proc touches {objects place loop registers} {
    global clock_ports cones
    foreach item [typed_objects $objects] {
        lassign $item kind object
        if {$kind eq "Unknown"} {
            return unknown
        }
        if {$place ne "through"} {
            switch $kind {
                Clock    { set hit [expr {[get_name $object] eq "clk"}] }
                Port     { set hit [expr {$place eq "start" && [get_full_name $object] in $clock_ports}] }
                Pin      { set hit [expr {[get_full_name [$object instance]] in $registers}] }
                Instance { set hit [expr {[get_full_name $object] in $registers}] }
                default  { set hit 0 }
            }
            if {$hit} {
                return 1
            }
            continue
        }
        if {![dict exists $cones $loop]} {
            dict set cones $loop [loop_cone $registers]
        }
        switch $kind {
            Pin      { set pins [list $object] }
            Net      { set pins [get_pins -quiet -of_objects $object] }
            Instance { set pins [get_pins -quiet -of_objects $object] }
            default  { set pins {} }
        }
        foreach pin $pins {
            if {[dict exists $cones $loop [get_full_name $pin]]} {
                return 1
            }
        }
    }
    return 0
}

# An exception reaches a loop when its start, every through list and its
# end can all lie on a loop path. Hold-only exceptions count as well,
# because the loop must carry none.
proc exception_reach {arguments loop registers} {
    set starts   {}
    set ends     {}
    set throughs {}
    for {set i 0} {$i < [llength $arguments]} {incr i} {
        switch -- [lindex $arguments $i] {
            -from - -rise_from - -fall_from          { lappend starts   [lindex $arguments [incr i]] }
            -to - -rise_to - -fall_to                { lappend ends     [lindex $arguments [incr i]] }
            -through - -rise_through - -fall_through { lappend throughs [lindex $arguments [incr i]] }
            -comment                                 { incr i }
        }
    }

    set reach 1
    set parts [list start [concat {*}$starts] end [concat {*}$ends]]
    foreach through $throughs {
        lappend parts through $through
    }
    foreach {place objects} $parts {
        if {[llength $objects] == 0} {
            continue
        }
        set hit [touches $objects $place $loop $registers]
        if {$hit eq "unknown"} {
            return unknown
        }
        set reach [expr {$reach && $hit}]
    }
    return $reach
}

# Short form of an exception for the report, with object lists by name or,
# when long, by count
proc exception_text {command arguments} {
    set words [list $command]
    foreach word $arguments {
        set handles [concat {*}$word]
        if {[string match -* $word] || [llength $handles] == 0 || ![regexp {^_\S+_p_[A-Za-z]+$} [lindex $handles 0]]} {
            lappend words $word
        } elseif {[llength $handles] > 3} {
            lappend words "([llength $handles] objects)"
        } else {
            lappend words [join [lmap handle $handles { get_full_name $handle }] " "]
        }
    }
    return [join $words " "]
}

# ----------------------------------------------------------------------------
# Each loop
# ----------------------------------------------------------------------------

set failures {}
set results  {}
set cones    [dict create]
set reached  [dict create]

dict for {loop registers} $loops {
    set width [expr {$loop eq "u_pooling_unit" ? $pooling_bits : $lane_bits}]
    if {[llength $registers] != $width} {
        lappend failures "$loop: [llength $registers] registers, $width expected"
    }

    set clock_pins [lmap register $registers { sta::find_pin $register/CLK }]
    set data_pins  [lmap register $registers { sta::find_pin $register/D }]
    set worst [worst_path $clock_pins $data_pins]
    if {$worst eq ""} {
        lappend failures "$loop: no timed path from its registers back to them"
        continue
    }
    lappend failures {*}[path_faults $loop $worst $registers]

    # Each register's own feedback, from its clock pin to its own D pin
    set own_count 0
    set own_worst {}
    foreach register $registers {
        set own [worst_path [sta::find_pin $register/CLK] [sta::find_pin $register/D]]
        if {$own eq ""} {
            continue
        }
        incr own_count
        if {$own_worst eq "" || [dict get $own slack] < [dict get $own_worst slack]} {
            set own_worst $own
        }
    }
    if {$own_count < [llength $registers]} {
        lappend failures "$loop: [expr {[llength $registers] - $own_count}] registers have no timed path back to themselves"
    }
    if {$own_worst ne ""} {
        lappend failures {*}[path_faults "$loop (own path)" $own_worst $registers]
        if {[dict get $own_worst start] ne [dict get $own_worst end]} {
            lappend failures "$loop: its worst own path starts and ends at different registers"
        }
    }

    set count 0
    foreach exception $exceptions {
        lassign $exception command arguments
        set reach [exception_reach $arguments $loop $registers]
        if {$reach eq "unknown"} {
            lappend failures "$loop: [exception_text $command $arguments] names an object that the timer cannot find"
        } elseif {$reach} {
            incr count
            dict lappend reached [exception_text $command $arguments] $loop
        }
    }
    if {$count > 0} {
        lappend failures "$loop: exceptions reaching its paths: $count"
    }

    lappend results [list $loop [llength $registers] $own_count $worst $own_worst $count]
}

# ----------------------------------------------------------------------------
# Loop table
# ----------------------------------------------------------------------------

proc short {loop register} {
    return [regsub {\$.*$} [string range $register [string length $loop.] end] ""]
}

puts [format "layout       %s (%s parasitics, SS, func)" $::env(LAYOUT) $parasitics]
puts [format "constraints  constraints/func.sdc%s" [expr {$extra_sdc eq "" ? "" : " and $extra_sdc"}]]
puts [format "period       %.1f ps" $period]
puts ""
puts [format "%-44s %4s %4s  %-34s %6s %10s %10s %10s" \
    Loop Bits Own "Worst path" Cycles Exceptions "Slack (ps)" "Own (ps)"]
set worst_slack ""
foreach result [lsort -index 0 -dictionary $results] {
    lassign $result loop bits own_count worst own_worst count
    set cycles    "-"
    set own_slack "-"
    if {[dict get $worst cycles] ne ""} {
        set cycles [format %.2f [dict get $worst cycles]]
    }
    if {$own_worst ne ""} {
        set own_slack [format %.1f [dict get $own_worst slack]]
    }
    puts [format "%-44s %4d %4d  %-34s %6s %10d %10.1f %10s" $loop $bits $own_count \
        "[short $loop [dict get $worst start]] > [short $loop [dict get $worst end]]" \
        $cycles $count [dict get $worst slack] $own_slack]
    if {$worst_slack eq "" || [dict get $worst slack] < $worst_slack} {
        set worst_slack [dict get $worst slack]
    }
}
puts ""
puts "Bits are the loop's registers and Own those with a timed path back into"
puts "their own D pin, whose worst slack is Own (ps). Worst path gives the start"
puts "and end register of the loop's worst path and Cycles its capture edge"
puts "after its launch edge, in periods of clk."
puts ""

# ----------------------------------------------------------------------------
# Exceptions
# ----------------------------------------------------------------------------

puts [format "Exceptions of the constraints, %d read, %d reaching a loop" [llength $exceptions] [dict size $reached]]
foreach exception $exceptions {
    set text [exception_text {*}$exception]
    set hits "none"
    if {[dict exists $reached $text]} {
        set loops_hit [dict get $reached $text]
        set hits [format "%d of %d loops: %s" [llength $loops_hit] [dict size $loops] [lindex $loops_hit 0]]
        if {[llength $loops_hit] > 1} {
            append hits ", ..."
        }
    }
    puts [format "  %-64s %s" $text $hits]
}
puts ""

# ----------------------------------------------------------------------------
# Insertion delay at the lane farthest from the clock pin
# ----------------------------------------------------------------------------

proc instance_centre {register} {
    set box [[dict get $::instances $register] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

set clock_pin [lindex [[$block findBTerm clk] getBPins] 0]
set pin_box   [$clock_pin getBBox]
set pin_x     [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
set pin_y     [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0}]

# Lanes by the centre of their accumulator registers
set farthest      ""
set farthest_dist -1
dict for {loop registers} $loops {
    if {$loop eq "u_pooling_unit"} {
        continue
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach register $registers {
        lassign [instance_centre $register] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $registers]
    set dist  [expr {abs($sum_x / $count - $pin_x) + abs($sum_y / $count - $pin_y)}]
    if {$dist > $farthest_dist} {
        set farthest      $loop
        set farthest_dist $dist
    }
}

if {$farthest eq ""} {
    lappend failures "no lane registers found"
} else {
    set arrivals {}
    foreach inst [$block getInsts] {
        set name [string map {\\ ""} [$inst getName]]
        if {[string first $farthest. $name] != 0 || [$inst findITerm CLK] eq "NULL"} {
            continue
        }
        set arrival [get_property [sta::find_pin $name/CLK] arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
            lappend failures "$name/CLK has no clock arrival"
            continue
        }
        lappend arrivals $arrival
    }
    if {[llength $arrivals] == 0} {
        lappend failures "the lane $farthest has no clocked register"
    } else {
        set dbu [$block getDbUnitsPerMicron]
        puts "Clock insertion delay at the farthest lane, late arrivals with the SDC's derate"
        puts [format "farthest_lane        %s, %.1f um from the clk pin" $farthest [expr {$farthest_dist / $dbu}]]
        puts [format "lane_flops           %d" [llength $arrivals]]
        puts [format "insertion_min_ps     %.1f" [tcl::mathfunc::min {*}$arrivals]]
        puts [format "insertion_mean_ps    %.1f" [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
        puts [format "insertion_max_ps     %.1f" [tcl::mathfunc::max {*}$arrivals]]
        puts ""
    }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

set found [llength $results]
puts [format "loops_found          %d of %d" $found $expected_loops]
if {$worst_slack ne ""} {
    puts [format "worst_loop_slack_ps  %.1f" $worst_slack]
}
if {[dict size $loops] != $expected_loops} {
    lappend failures "[dict size $loops] loops found, the specification has $expected_loops"
}
puts ""
if {[llength $failures] > 0} {
    foreach failure $failures {
        puts "FAIL  $failure"
    }
    exit 1
}
puts "PASS  every loop is a single-cycle path with positive slack at SS and no exception"
