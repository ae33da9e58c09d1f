# ============================================================================
# check_floorplan.tcl
# Placed design against the floorplan and scan targets
# ============================================================================

source flow/lib/open.tcl

set layout $::env(LAYOUT)
if {[file extension $layout] eq ".def"} {
    foreach file [kit_lefs $vt_flavours $macro_cells] {
        read_lef $file
    }
    read_def $layout
} else {
    read_db $layout
}
read_constraints

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set failures {}

proc um {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc fail {message} {
    lappend ::failures $message
    puts "FAIL  $message"
}

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------

set die_w  [um [$die dx]]
set die_h  [um [$die dy]]
set aspect [expr {$die_w / $die_h}]
if {abs($aspect - $core_aspect) > 0.01 * $core_aspect} {
    fail [format "outline aspect %.3f, planned %.2f" $aspect $core_aspect]
}

set core_area  [expr {[um [$core dx]] * [um [$core dy]]}]
set property   [odb::dbDoubleProperty_find $block synth_cell_area]
if {$property eq "NULL"} {
    fail "the database holds no synthesized cell area"
} else {
    set macro_area 0.0
    set placed_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area   [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        }
        # Fillers of a final layout take no part in the utilization
        if {[$master getType] eq "CORE_SPACER"} {
            continue
        }
        set placed_area [expr {$placed_area + $area}]
    }
    set starting [expr {([$property getValue] + $macro_area) / $core_area}]
    set placed   [expr {$placed_area / $core_area}]
    puts [format "utilization   starting %.1f%%, placed %.1f%%" [expr {100 * $starting}] [expr {100 * $placed}]]
    if {abs($starting - $core_utilization) > 0.005} {
        fail [format "starting utilization %.1f%%, planned %.1f%%" [expr {100 * $starting}] [expr {100 * $core_utilization}]]
    }
    if {$placed > $max_utilization} {
        fail [format "placed utilization %.1f%% above %.1f%%" [expr {100 * $placed}] [expr {100 * $max_utilization}]]
    }
}

# ----------------------------------------------------------------------------
# Macros: orientation, placement and keep-outs
# ----------------------------------------------------------------------------

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
if {[llength $macros] != 6} {
    fail "[llength $macros] macros, six planned"
}

set halo [expr {round($macro_halo * $dbu)}]
foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getOrient] ni {R0 MY MX R180}} {
        fail "$name is turned to [$inst getOrient]"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "$name lies outside the core"
    }
    foreach other $macros {
        set next [$other getBBox]
        if {$other ne $inst && [$box xMax] > [$next xMin] && [$box xMin] < [$next xMax] &&
            [$box yMax] > [$next yMin] && [$box yMin] < [$next yMax]} {
            fail "$name overlaps [$other getName]"
        }
    }
}

# A standard cell within a halo counts against the keep-out
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    set cell [$inst getBBox]
    foreach macro $macros {
        set box [$macro getBBox]
        if {[$cell xMax] > [$box xMin] - $halo && [$cell xMin] < [$box xMax] + $halo &&
            [$cell yMax] > [$box yMin] - $halo && [$cell yMin] < [$box yMax] + $halo} {
            incr intruders
            if {$intruders <= 5} {
                fail "[$inst getName] lies within the halo of [$macro getName]"
            }
        }
    }
}
if {$intruders > 5} {
    fail "$intruders cells lie within macro halos in all"
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc pin_centre {bterm} {
    foreach pin [$bterm getBPins] {
        set box [$pin getBBox]
        return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]] \
            [[[lindex [$pin getBoxes] 0] getTechLayer] getName]]
    }
    return {}
}

proc pin_side {x y} {
    global die_w die_h
    set distances [dict create west $x east [expr {$die_w - $x}] south $y north [expr {$die_h - $y}]]
    set side  west
    foreach {name distance} $distances {
        if {$distance < [dict get $distances $side]} {
            set side $name
        }
    }
    return $side
}

set pin_rules {
    feat_*    north
    wgt_*     north
    res_*     east
    reg_*     south_west
    scan_*    south
    test_mode south
}
set corner_pins {clk cfg_clk rst_n cfg_rst_n}
set layer_rank  {M1 1 M2 2 M3 3 M4 4 M5 5 M6 6 M7 7 M8 8 M9 9}
set top_signal  [lindex $signal_layers 1]

foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set centre [pin_centre $bterm]
    if {$centre eq ""} {
        fail "pin $name is not placed"
        continue
    }
    lassign $centre x y layer
    if {[dict get $layer_rank $layer] > [dict get $layer_rank $top_signal]} {
        fail "pin $name on $layer, above $top_signal"
    }
    if {$name in $corner_pins} {
        set reach [expr {hypot($x, $y)}]
        if {$reach > 20.0} {
            fail [format "pin %s lies %.1f um from the south-west corner" $name $reach]
        }
        continue
    }
    foreach {pattern side} $pin_rules {
        if {![string match $pattern $name]} {
            continue
        }
        if {$side eq "south_west"} {
            if {[pin_side $x $y] ni {west south} || $x > $corner_width + 20.0 || $y > $corner_height + 20.0} {
                fail [format "pin %s at (%.1f, %.1f) is outside the south-west corner" $name $x $y]
            }
        } elseif {[pin_side $x $y] ne $side} {
            fail [format "pin %s at (%.1f, %.1f) is on the %s edge, not %s" $name $x $y [pin_side $x $y] $side]
        }
        break
    }
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

if {$top_signal ne "M7" || [lindex $clock_layers 1] ne "M7"} {
    fail "signal and clock routing end at $top_signal and [lindex $clock_layers 1], not M7"
}
# The routed wires themselves are judged by the sign-off's routing check
# against the limits' top layer (M7)

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Nets of the scan-enable tree: the port net and every buffer below it
set enable_nets [list [[$block findBTerm scan_en] getNet]]
for {set index 0} {$index < [llength $enable_nets]} {incr index} {
    foreach iterm [[lindex $enable_nets $index] getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend enable_nets [$output getNet]
                }
            }
        }
    }
}

set scan_flops  0
set plain_flops 0
set unlinked    0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        incr scan_flops
        if {[[$inst findITerm SE] getNet] ni $enable_nets} {
            incr unlinked
        }
    } elseif {[string match DFF* $master]} {
        incr plain_flops
    }
}
if {$plain_flops > 0} {
    fail "$plain_flops flip-flops are not swapped to SDFH"
}
if {$scan_flops == 0 || $unlinked > 0} {
    fail "$scan_flops scan flops, $unlinked of them off scan_en"
}

set scan_inputs  [llength [get_ports scan_in*]]
set scan_outputs [llength [get_ports scan_out*]]
if {$scan_inputs != $scan_chains || $scan_outputs != $scan_chains} {
    fail "$scan_inputs scan inputs and $scan_outputs outputs, $scan_chains chains planned"
}

# Chains never mix clocks: the cfg_clk chains take its registers alone
set config_flops [llength [all_registers -edge_triggered -clock cfg_clk]]
set core_flops   [expr {$scan_flops - $config_flops}]
if {$config_flops == 0 || $core_flops == 0} {
    fail "$core_flops clk and $config_flops cfg_clk scan flops"
} else {
    set core_length   [expr {int(ceil(double($core_flops) / ($scan_chains - $cfg_scan_chains)))}]
    set config_length [expr {int(ceil(double($config_flops) / $cfg_scan_chains))}]
    puts "scan          $scan_flops flops, [expr {$scan_chains - $cfg_scan_chains}] clk chains of up to $core_length, $cfg_scan_chains cfg_clk chain of $config_length"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {[llength $failures] > 0} {
    puts "FLOORPLAN CHECK FAILED: [llength $failures] findings"
    exit 1
}
puts "FLOORPLAN CHECK PASSED"
