# ============================================================================
# clock.tcl
# moira_sve clock trunk from the south-west corner to region taps
# ============================================================================

source flow/$block_name/clock_cells.tcl

# The core is cut into region_columns x region_rows regions, each with a
# tap for its registers and one for its clock gates
set region_columns 4
set region_rows    2

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

set block      [ord::get_db_block]
set db         [ord::get_db]
set dbu        [$block getDbUnitsPerMicron]
set core       [$block getCoreArea]
set clock_port [$block findBTerm clk]
set clock_net  [$clock_port getNet]

set region_width  [expr {double([$core dx]) / $region_columns}]
set region_height [expr {double([$core dy]) / $region_rows}]

proc region_of {iterm} {
    global core region_width region_height region_columns region_rows
    lassign [$iterm getAvgXY] found x y
    set column [expr {max(0, min($region_columns - 1, int(($x - [$core xMin]) / $region_width)))}]
    set row    [expr {max(0, min($region_rows - 1, int(($y - [$core yMin]) / $region_height)))}]
    return ${column}_$row
}

proc centre_of {iterms} {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

# ----------------------------------------------------------------------------
# Clock gates, one copy for each group of registers
# ----------------------------------------------------------------------------

# Halves a set of clock pins across its wider side until each part has at
# most limit pins and spans at most span microns
proc split_loads {loads limit span} {
    set points {}
    foreach iterm $loads {
        lassign [$iterm getAvgXY] found x y
        lappend points [list $iterm $x $y]
    }
    set xs     [lmap point $points { lindex $point 1 }]
    set ys     [lmap point $points { lindex $point 2 }]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $loads] == 1 || ([llength $loads] <= $limit && max($width, $height) <= $span)} {
        return [list $loads]
    }
    set axis   [expr {$width >= $height ? 1 : 2}]
    set sorted [lmap point [lsort -integer -index $axis $points] { lindex $point 0 }]
    set half   [expr {[llength $sorted] / 2}]
    return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
                   [split_loads [lrange $sorted $half end] $limit $span]]
}

# Each gate drives its registers directly, without a tree of its own, so a
# gate with many registers is copied once for each compact group of them
# and placed at the group's centre. The copies share the clock, enable and
# test-enable nets, so every register keeps its gating function.
set gates      {}
set gated_nets {}
foreach inst [$block getInsts] {
    if {![is_gate $inst]} {
        continue
    }
    $inst swapMaster [$db findMaster $gate_cell]
    set gated [[$inst findITerm GCLK] getNet]
    set loads {}
    foreach iterm [$gated getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    set groups [split_loads $loads $gate_fanout [expr {$gate_span * $dbu}]]
    place_at $inst {*}[centre_of [lindex $groups 0]]
    lappend gates      $inst
    lappend gated_nets $gated
    set index 0
    foreach group [lrange $groups 1 end] {
        incr index
        set copy [odb::dbInst_create $block [$db findMaster $gate_cell] "[$inst getName]_$index"]
        foreach pin {CLK ENA SE} {
            [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block "[$gated getName]_$index"]
        $net setSigType CLOCK
        [$copy findITerm GCLK] connect $net
        foreach iterm $group {
            $iterm disconnect
            $iterm connect $net
        }
        place_at $copy {*}[centre_of $group]
        lappend gates      $copy
        lappend gated_nets $net
    }
}

# ----------------------------------------------------------------------------
# Free places for clock buffers
# ----------------------------------------------------------------------------

# Macros with their halos and the placement regions are kept clear
set blocked {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box  [$inst getBBox]
        set halo [expr {round($macro_halo * $dbu)}]
        lappend blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                              [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# The nearest point to x y in the core and outside every blocked box
proc free_point {x y} {
    global blocked core
    set best ""
    set candidates [list [list $x $y]]
    foreach box $blocked {
        lassign $box x0 y0 x1 y1
        lappend candidates [list [expr {$x0 - 1}] $y] [list [expr {$x1 + 1}] $y] \
                           [list $x [expr {$y0 - 1}]] [list $x [expr {$y1 + 1}]]
    }
    foreach point $candidates {
        lassign $point px py
        set px [expr {max([$core xMin], min([$core xMax] - 1, $px))}]
        set py [expr {max([$core yMin], min([$core yMax] - 1, $py))}]
        set inside 0
        foreach box $blocked {
            lassign $box x0 y0 x1 y1
            if {$px >= $x0 && $px <= $x1 && $py >= $y0 && $py <= $y1} {
                set inside 1
                break
            }
        }
        if {$inside} {
            continue
        }
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $px $py]
        }
    }
    return [lrange $best 1 2]
}

# ----------------------------------------------------------------------------
# Regions and hub
# ----------------------------------------------------------------------------

# The register clock pins and the gate clock pins of each region
set registers [dict create]
set gate_pins [dict create]
foreach iterm [$clock_net getITerms] {
    if {![$iterm isInputSignal]} {
        continue
    }
    if {[is_gate [$iterm getInst]]} {
        dict lappend gate_pins [region_of $iterm] $iterm
    } else {
        dict lappend registers [region_of $iterm] $iterm
    }
}

# The hub stands midway between the centres of the regions' registers, at
# about the same distance from each
set centres   [lmap {region members} $registers { centre_of $members }]
set centre_xs [lmap point $centres { lindex $point 0 }]
set centre_ys [lmap point $centres { lindex $point 1 }]
set hub_x     [expr {([tcl::mathfunc::min {*}$centre_xs] + [tcl::mathfunc::max {*}$centre_xs]) / 2.0}]
set hub_y     [expr {([tcl::mathfunc::min {*}$centre_ys] + [tcl::mathfunc::max {*}$centre_ys]) / 2.0}]
lassign [free_point $hub_x $hub_y] hub_x hub_y

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------

foreach iterm [$clock_net getITerms] {
    if {[$iterm isInputSignal]} {
        $iterm disconnect
    }
}

# The root buffer stands at the clock pin, inside the south-west region,
# so that the port drives only a few microns of wire
set pin_box    [[lindex [$clock_port getBPins] 0] getBBox]
set root_x     [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
set root_y     [expr {[$core yMin] + 1}]
set trunk_net  [add_clock_buffer clock_trunk_root $trunk_cell $root_x $root_y $clock_net]
set trunk_nets [list $trunk_net]
[$block findGroup south_west] addInst [[$trunk_net getFirstOutput] getInst]

set length [expr {abs($hub_x - $root_x) + abs($hub_y - $root_y)}]
set steps  [expr {max(1, int(ceil($length / ($trunk_max_length * $dbu))))}]
for {set step 1} {$step <= $steps} {incr step} {
    set x [expr {$root_x + ($hub_x - $root_x) * $step / $steps}]
    set y [expr {$root_y + ($hub_y - $root_y) * $step / $steps}]
    lassign [free_point $x $y] x y
    set trunk_net [add_clock_buffer clock_trunk_$step $trunk_cell $x $y $trunk_net]
    lappend trunk_nets $trunk_net
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

# Each region has a register tap and a gate tap at the hub, ordinary
# instances below which the tree builder grows a tree. The tree's root
# buffer stands in the region, so the tap net carries the clock out to it.
# A net shared by gates and registers would get one tree for the gates and
# a second root buffer in series for the registers.
#
# The taps stand in two columns beside the hub, tap_step_y apart along
# them, rather than all at the hub: the hub lies in the channel between
# two activation buffers, where the grid is fed from the macros' sides, and
# sixteen taps legalized into about 3.5 x 3.5 um there drew the block's
# worst static drop (R13: 13.1 mV on VSS, 2.08% against the 2% limit).
set tap_count [expr {[dict size $registers] + [dict size $gate_pins]}]
set tap_rows  [expr {($tap_count + 1) / 2}]
set tap_index 0
proc tap_point {index} {
    global hub_x hub_y tap_rows tap_step_x tap_step_y dbu
    set column [expr {$index % 2 ? 1 : -1}]
    set row    [expr {$index / 2 - ($tap_rows - 1) / 2.0}]
    return [free_point [expr {$hub_x + $column * $tap_step_x * $dbu / 2.0}] \
                       [expr {$hub_y + $row * $tap_step_y * $dbu}]]
}
set tap_nets    {}
set tap_buffers {}
foreach {kind pins} [list tap $registers gate_tap $gate_pins] {
    dict for {region members} $pins {
        lassign [tap_point $tap_index] tap_x tap_y
        incr tap_index
        set tap_net [add_clock_buffer clock_${kind}_$region $tap_cell $tap_x $tap_y $trunk_net]
        set tap     [[$tap_net getFirstOutput] getInst]
        $tap setSourceType NETLIST
        lappend tap_nets    $tap_net
        lappend tap_buffers $tap
        foreach iterm $members {
            $iterm connect $tap_net
        }
    }
}

# ----------------------------------------------------------------------------
# Trunk wiring rule
# ----------------------------------------------------------------------------

# Twice the minimum spacing on the trunk layers, at the minimum width. The
# kit's width table allows 32 nm, then 160 nm and wider on M6 and M7, and
# its deck flags a wire of twice the minimum width (M6.W.3, M7.W.3, seen on
# R04's layout), so the plan's double width is not drawn; the doubled
# spacing keeps the coupling of the trunk low.
set tech     [$db getTech]
set widths   {}
set spacings {}
foreach name $trunk_layers {
    set layer   [$tech findLayer $name]
    set width   [$layer getWidth]
    set spacing [expr {max(2 * [$layer getSpacing], [$layer getSpacing $width])}]
    lappend widths   $name [expr {double($width) / $dbu}]
    lappend spacings $name [expr {double($spacing) / $dbu}]
}
create_ndr -name clock_trunk -width $widths -spacing $spacings
set trunk_rule [$block findNonDefaultRule clock_trunk]
foreach net $trunk_nets {
    $net setNonDefaultRule $trunk_rule
}

utl::info FLW 701 [format "clock trunk: %d buffers, hub at %.1f %.1f um, %d taps, %d gates" \
    [llength $trunk_nets] [expr {$hub_x / $dbu}] [expr {$hub_y / $dbu}] \
    [llength $tap_nets] [llength $gates]]
