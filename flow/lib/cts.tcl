# ============================================================================
# cts.tcl
# Clock trunk and trees, post-tree constraints and repair
# ============================================================================

source flow/lib/open.tcl
source flow/lib/report.tcl
source flow/lib/clock_balance.tcl
open_stage 6_repaired

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Macro clock pins off the tree
# ----------------------------------------------------------------------------

# The tree builder gives macros a tree of their own, clocked apart from the
# registers that face them. Their clock pins are taken off before the tree
# and hung on the register tree after it.
set clock_port_nets {}
foreach clock [all_clocks] {
    foreach port [get_property $clock sources] {
        lappend clock_port_nets [[$block findBTerm [get_full_name $port]] getNet]
    }
}

set macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && $net in $clock_port_nets} {
            lappend macro_clock_pins [list $iterm $net]
            $iterm disconnect
        }
    }
}
utl::info FLW 704 "[llength $macro_clock_pins] macro clock pins taken off the tree"

# ----------------------------------------------------------------------------
# Trunk and taps
# ----------------------------------------------------------------------------

source flow/$block_name/clock.tcl
global_connect

# The trunk is legalized now and then held where it stands
detailed_placement
foreach net $trunk_nets {
    [[$net getFirstOutput] getInst] setPlacementStatus FIRM
}
foreach tap $tap_buffers {
    $tap setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Trees below the taps
# ----------------------------------------------------------------------------

# The tree builder starts from every clock's source. It passes the trunk's
# own timing buffers, builds below the taps and balances all the trees.
# The gated nets are left to their gates: set_cts_config -skip_nets stops
# on a typing error in this build, so its inner command is called.
foreach net $gated_nets {
    cts::set_skip_clock_nets $net
}
set_wire_rc -clock -layer $tree_wire_layer
estimate_parasitics -placement
clock_tree_synthesis \
    -buf_list $tree_cells \
    -root_buf $tree_root_cell \
    -sink_clustering_enable \
    {*}$tree_options

# The tap nets run from the hub to the tree roots in the regions, so they
# take the trunk's wiring rule as well
foreach net $tap_nets {
    $net setNonDefaultRule $trunk_rule
}

# The last stage of a tree: each leaf buffer or clock gate that drives
# register clock pins
proc last_stage {root_nets} {
    set drivers {}
    set pending $root_nets
    while {[llength $pending] > 0} {
        set pending [lassign $pending net]
        set drives_register 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst   [$iterm getInst]
            set output [$inst findITerm [expr {[is_gate $inst] ? "GCLK" : "Y"}]]
            if {([is_gate $inst] || [$inst getSourceType] eq "TIMING") && $output ne "NULL" && [$output getNet] ne "NULL"} {
                lappend pending [$output getNet]
            } elseif {[$inst findITerm CLK] eq $iterm} {
                set drives_register 1
            }
        }
        set driver [$net getFirstOutput]
        if {$drives_register && $driver ne "NULL"} {
            lappend drivers [$driver getInst]
        }
    }
    return $drivers
}

# The last stage of each clock and the mean arrival at its registers, by
# the name of its source net
set last_stages [dict create]
set means       [dict create]
foreach clock [all_clocks] {
    set arrivals [lmap pin [all_registers -edge_triggered -clock_pins -clock $clock] { get_property $pin arrival_max_rise }]
    foreach port [get_property $clock sources] {
        set net [[$block findBTerm [get_full_name $port]] getNet]
        dict set last_stages [$net getName] [last_stage [expr {$net eq $clock_net ? $tap_nets : [list $net]}]]
        dict set means [$net getName] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    }
}

# ----------------------------------------------------------------------------
# Macro clock pins on the register tree
# ----------------------------------------------------------------------------

# Each macro gets a buffer of its own at its clock pin, fed from the clock
# input of a last-stage driver, a leaf buffer or a clock gate, so that it
# sees as many stages as the registers there. Of the drivers within
# macro_reach of the clock pin, the one whose output arrival is nearest
# the mean arrival at the registers is taken, else the nearest one. The
# buffer stands at the pin because the pin takes 25 fF: on R06 a buffer
# beside its driver spent 17 ps on the 20 um wire to the pin, and the two
# activation buffers were the latest sinks of the tree.
proc output_arrival {inst} {
    set output [expr {[is_gate $inst] ? "GCLK" : "Y"}]
    return [get_property [sta::find_pin [$inst getName]/$output] arrival_max_rise]
}

foreach entry $macro_clock_pins {
    lassign $entry iterm source_net
    lassign [$iterm getAvgXY] found pin_x pin_y
    set mean [dict get $means [$source_net getName]]
    set best ""
    foreach driver [dict get $last_stages [$source_net getName]] {
        lassign [$driver getLocation] x y
        set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
        set offset   [expr {abs([output_arrival $driver] - $mean)}]
        set score    [expr {$distance <= $macro_reach ? $offset : 1e6 + $distance}]
        if {$best eq "" || $score < [lindex $best 0]} {
            set best [list $score $driver $distance]
        }
    }
    if {$best eq ""} {
        utl::error FLW 705 "no register tree found for [[$iterm getInst] getName]"
    }
    lassign $best score driver distance
    set name  clock_macro_[string map {. _ \\ "" \[ _ \] _} [[$iterm getInst] getName]]
    set input [[$driver findITerm [expr {[is_gate $driver] ? "CLK" : "A"}]] getNet]
    $iterm connect [add_clock_buffer $name $macro_cell $pin_x $pin_y $input]
    utl::info FLW 706 [format "%s clock from the input of %s, %.1f um away" [[$iterm getInst] getName] \
        [$driver getName] $distance]
}
global_connect

# A clock buffer or gate whose loads all belong to one placement group
# joins it
foreach inst [$block getInsts] {
    set output [$inst findITerm Y]
    if {[is_gate $inst]} {
        set output [$inst findITerm GCLK]
    } elseif {[$inst getSourceType] ne "TIMING"} {
        continue
    }
    if {[$inst getGroup] ne "NULL" || $output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
    }
    set groups {}
    foreach iterm [[$output getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend groups [[$iterm getInst] getGroup]
        }
    }
    set groups [lsort -unique $groups]
    if {[llength $groups] == 1 && $groups ne "NULL"} {
        $groups addInst $inst
    }
}
detailed_placement

# ----------------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------------

# The port budgets now count from the mean clock arrival. The constraints
# bring the kit's clock wire estimate back with them.
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer $tree_wire_layer
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Gate sizes and macro feeds for balance
# ----------------------------------------------------------------------------

balance_clock_tree clk cts_ [lmap entry $macro_clock_pins { lindex $entry 0 }]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Insertion budget by segment
# ----------------------------------------------------------------------------

proc arrival_ps {iterm} {
    set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    return [get_property $pin arrival_max_rise]
}

# The tap a clock pin hangs from, found by walking up through buffers and
# gates
proc tap_above {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {$inst in $::tap_buffers} {
            return $inst
        }
        set input [$inst findITerm A]
        if {$input eq "NULL"} {
            set input [$inst findITerm CLK]
        }
        set net [$input getNet]
    }
    return ""
}

# The trunk ends at the hub, its last buffer. Below the hub are the taps,
# the balancing delays, the region trees and the clock gates.
set hub_ps [arrival_ps [[lindex $trunk_nets end] getFirstOutput]]

set clock_pins [lmap entry $macro_clock_pins { lindex $entry 0 }]
foreach inst [$block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin ne "NULL" && ![is_gate $inst]} {
        lappend clock_pins $clock_pin
    }
}

set tree_worst 0.0
set sinks_by_tap [dict create]
foreach iterm $clock_pins {
    set tap [tap_above $iterm]
    if {$tap eq ""} {
        continue
    }
    set arrival [arrival_ps $iterm]
    dict lappend sinks_by_tap [$tap getName] $arrival
    set tree_worst [expr {max($tree_worst, $arrival - $hub_ps)}]
}

set report [open $run_dir/reports/7_clock_budget.txt w]
puts $report [format "%-24s %6s %9s %9s %9s %9s" Tap Sinks "Tap (ps)" "Min (ps)" "Mean (ps)" "Max (ps)"]
dict for {tap values} $sinks_by_tap {
    puts $report [format "%-24s %6d %9.1f %9.1f %9.1f %9.1f" $tap [llength $values] \
        [arrival_ps [[$block findInst $tap] findITerm Y]] [tcl::mathfunc::min {*}$values] \
        [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}
puts $report ""
puts $report [format "trunk_ps   %6.1f  budget %6.1f" $hub_ps $trunk_budget_ps]
puts $report [format "tree_ps    %6.1f  budget %6.1f" $tree_worst $tree_budget_ps]
close $report
puts [exec cat $run_dir/reports/7_clock_budget.txt]

# The estimate here takes every clock wire as M5, while the router puts the
# trunk on wide M6 and M7 wires, so a miss is reported and the stage goes
# on. The insertion limit itself is checked on the routed layout.
if {$hub_ps > $trunk_budget_ps} {
    utl::warn FLW 702 [format "trunk insertion %.1f ps over its budget of %.1f ps" $hub_ps $trunk_budget_ps]
}
if {$tree_worst > $tree_budget_ps} {
    utl::warn FLW 703 [format "tree insertion %.1f ps over its budget of %.1f ps" $tree_worst $tree_budget_ps]
}

# ----------------------------------------------------------------------------
# Repair on the built tree
# ----------------------------------------------------------------------------

# The gate copies share their enable and test-enable nets, which now reach
# across their groups: on R04, which lacked this repair, 439 enable pins
# broke the slew limit at sign-off (up to 614 ps against 320 ps)
repair_design
repair_timing -setup -repair_tns 100 -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 7_cts
report_clock_latency -clocks [all_clocks] > $run_dir/reports/7_clock_latency.txt
report_checks -path_delay max -corner ss -group_path_count 20 -endpoint_path_count 1 \
    -fields {fanout cap slew} -digits 1 > $run_dir/reports/7_setup_paths.txt
report_checks -path_delay min -corner ff -group_path_count 5 -digits 1 > $run_dir/reports/7_hold_paths.txt

# ----------------------------------------------------------------------------
# Port paths on the built tree
# ----------------------------------------------------------------------------

# The budgets count from the mean clock arrival, so a port register far
# from the mean eats into its interface's budget
set report [open $run_dir/reports/7_port_paths.txt w]
puts $report [format "%-10s %-6s %16s %16s" Interface Corner "Input slack (ps)" "Output slack (ps)"]
foreach prefix {feat_ wgt_ res_ reg_} {
    foreach corner {ss ff} {
        set slacks {}
        foreach direction {in out} {
            set ports [get_ports -quiet ${prefix}* -filter "direction == ${direction}put"]
            set ends  [expr {$direction eq "in" ? [list -from $ports] : [list -to $ports]}]
            set paths [find_timing_paths {*}$ends -path_delay [expr {$corner eq "ss" ? "max" : "min"}] -corner $corner]
            lappend slacks [expr {[llength $paths] ? [format %.1f [sta::time_sta_ui [[lindex $paths 0] slack]]] : "none"}]
        }
        puts $report [format "%-10s %-6s %16s %16s" $prefix $corner {*}$slacks]
    }
}
close $report
report_checks -to [get_ports wgt_tready] -path_delay max -corner ss -format full_clock_expanded \
    -digits 1 >> $run_dir/reports/7_port_paths.txt
puts [exec cat $run_dir/reports/7_port_paths.txt]

save_stage 7_cts
