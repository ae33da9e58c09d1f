# ============================================================================
# views.tcl
# LEF abstract and power netlist of the final layout
# ============================================================================

package require json

set block_name $::env(BLOCK)
set run_dir    $::env(RUN)
set views_dir  $run_dir/views

read_db $run_dir/final.odb

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_x [$die xMin]
set die_y [$die yMin]
set die_w [$die dx]
set die_h [$die dy]

# Clock ports, from the design description
set report [open $::env(DESIGN)]
set design [json::json2dict [read $report]]
close $report
set clock_ports [lmap clock [dict get $design clocks] { dict get $clock port }]

# ----------------------------------------------------------------------------
# Geometry helpers
# ----------------------------------------------------------------------------

# Database units to microns, relative to the die's lower left corner
proc microns {value origin} {
    global dbu
    return [format %.3f [expr {double($value - $origin) / $dbu}]]
}

proc rect_line {box indent} {
    global die_x die_y
    lassign $box x0 y0 x1 y1
    return "[string repeat { } $indent]RECT [microns $x0 $die_x] [microns $y0 $die_y] [microns $x1 $die_x] [microns $y1 $die_y] ;"
}

# The die less the union of the holes, as rectangles: the die is cut into
# columns at every hole edge, each column keeps the spans that no hole
# covers, and neighbouring columns with equal spans are merged.
proc cover_rects {holes} {
    global die
    set x0 [$die xMin]
    set y0 [$die yMin]
    set x1 [$die xMax]
    set y1 [$die yMax]

    set clipped {}
    set edges [list $x0 $x1]
    foreach hole $holes {
        lassign $hole hx0 hy0 hx1 hy1
        set hole [list [expr {max($hx0, $x0)}] [expr {max($hy0, $y0)}] [expr {min($hx1, $x1)}] [expr {min($hy1, $y1)}]]
        lappend clipped $hole
        lappend edges [lindex $hole 0] [lindex $hole 2]
    }
    set edges [lsort -integer -unique $edges]

    set columns {}
    foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
        set spans {}
        foreach hole $clipped {
            lassign $hole hx0 hy0 hx1 hy1
            if {$hx0 < $right && $hx1 > $left} {
                lappend spans [list $hy0 $hy1]
            }
        }
        set free {}
        set bottom $y0
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span low high
            if {$low > $bottom} {
                lappend free [list $bottom $low]
            }
            set bottom [expr {max($bottom, $high)}]
        }
        if {$bottom < $y1} {
            lappend free [list $bottom $y1]
        }
        if {[llength $columns] > 0 && [lindex $columns end 2] eq $free} {
            lset columns end 1 $right
        } else {
            lappend columns [list $left $right $free]
        }
    }

    set rects {}
    foreach column $columns {
        lassign $column left right free
        foreach span $free {
            lappend rects [list $left [lindex $span 0] $right [lindex $span 1]]
        }
    }
    return $rects
}

# Appends a box to the list at name and layer of a nested dictionary
proc add_shape {shapes_var name layer box} {
    upvar 1 $shapes_var shapes
    set boxes {}
    if {[dict exists $shapes $name $layer]} {
        set boxes [dict get $shapes $name $layer]
    }
    lappend boxes $box
    dict set shapes $name $layer $boxes
}

proc grow {box margin} {
    lassign $box x0 y0 x1 y1
    return [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
}

# ----------------------------------------------------------------------------
# Pin shapes
# ----------------------------------------------------------------------------

# {pin {layer boxes}} for the signal pins
set signal_pins [dict create]
set directions  [dict create]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    dict set directions $name [$bterm getIoType]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            add_shape signal_pins $name [[$box getTechLayer] getName] \
                [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}

# {net {layer boxes}} for the supplies: the block pins on M9 and the core
# grid's M8 straps, which the chip's grid can reach from the block edges
set supply_layers {M8 M9}
set supply_pins   [dict create]
set supply_uses   [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    set name [$net getName]
    dict set supply_uses $name [$net getSigType]
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                add_shape supply_pins $name [[$box getTechLayer] getName] \
                    [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getWireShapeType] ne "STRIPE"} {
                continue
            }
            set layer [[$box getTechLayer] getName]
            if {$layer ne "M8"} {
                continue
            }
            add_shape supply_pins $name $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}
foreach name [dict keys $supply_pins] {
    foreach layer $supply_layers {
        if {![dict exists $supply_pins $name $layer]} {
            utl::error FLW 1201 "supply $name has no shape on $layer"
        }
    }
}

# ----------------------------------------------------------------------------
# Obstructions
# ----------------------------------------------------------------------------

# Every routing layer up to the highest pin layer is covered, less a
# clearance around each pin. A whole-layer obstruction over a pin leaves
# the chip's router no access point (DRT-0073).
set top_layer 0
dict for {name layers} [dict merge $signal_pins $supply_pins] {
    foreach layer [dict keys $layers] {
        set top_layer [expr {max($top_layer, [[$tech findLayer $layer] getRoutingLevel])}]
    }
}

# The router holds an obstruction to the spacing of wide metal, so a signal
# pin keeps that spacing on every side, and at least one track. Supply
# straps keep the spacing of their own width and a lane along their
# direction out to both block edges, where the chip's straps join them.
set holes [dict create]
dict for {name layers} $signal_pins {
    dict for {layer boxes} $layers {
        set tech_layer [$tech findLayer $layer]
        set clearance  [expr {max([$tech_layer getPitch], [$tech_layer getSpacing $die_w $die_h])}]
        foreach box $boxes {
            dict lappend holes $layer [grow $box $clearance]
        }
    }
}
dict for {name layers} $supply_pins {
    dict for {layer boxes} $layers {
        set tech_layer [$tech findLayer $layer]
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            set width   [expr {min($x1 - $x0, $y1 - $y0)}]
            set spacing [$tech_layer getSpacing $width [expr {max($x1 - $x0, $y1 - $y0)}]]
            if {[$tech_layer getDirection] eq "VERTICAL"} {
                set lane [list $x0 [$die yMin] $x1 [$die yMax]]
            } else {
                set lane [list [$die xMin] $y0 [$die xMax] $y1]
            }
            dict lappend holes $layer [grow $lane $spacing]
        }
    }
}

# ----------------------------------------------------------------------------
# LEF abstract
# ----------------------------------------------------------------------------

set lef [open $views_dir/$block_name.lef w]
puts $lef "# [string repeat = 76]"
puts $lef "# $block_name.lef"
puts $lef "# LEF abstract of $block_name from $run_dir/final.odb"
puts $lef "# [string repeat = 76]\n"
puts $lef "VERSION 5.8 ;"
puts $lef "BUSBITCHARS \"\[\]\" ;"
puts $lef "DIVIDERCHAR \"/\" ;"
puts $lef "UNITS\n    DATABASE MICRONS $dbu ;\nEND UNITS\n"
puts $lef "MACRO $block_name"
puts $lef "    CLASS BLOCK ;"
puts $lef "    ORIGIN 0 0 ;"
puts $lef "    FOREIGN $block_name 0 0 ;"
puts $lef "    SIZE [microns $die_w 0] BY [microns $die_h 0] ;"
puts $lef "    SYMMETRY X Y ;"

foreach name [lsort -dictionary [dict keys $signal_pins]] {
    set use [expr {$name in $clock_ports ? "CLOCK" : "SIGNAL"}]
    puts $lef "    PIN $name"
    puts $lef "        DIRECTION [dict get $directions $name] ;"
    puts $lef "        USE $use ;"
    puts $lef "        PORT"
    dict for {layer boxes} [dict get $signal_pins $name] {
        puts $lef "            LAYER $layer ;"
        foreach box $boxes {
            puts $lef [rect_line $box 16]
        }
    }
    puts $lef "        END"
    puts $lef "    END $name"
}

foreach name [lsort [dict keys $supply_pins]] {
    puts $lef "    PIN $name"
    puts $lef "        DIRECTION INOUT ;"
    puts $lef "        USE [dict get $supply_uses $name] ;"
    puts $lef "        PORT"
    foreach layer $supply_layers {
        puts $lef "            LAYER $layer ;"
        foreach box [dict get $supply_pins $name $layer] {
            puts $lef [rect_line $box 16]
        }
    }
    puts $lef "        END"
    puts $lef "    END $name"
}

puts $lef "    OBS"
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > $top_layer} {
        continue
    }
    set name     [$layer getName]
    set openings [expr {[dict exists $holes $name] ? [dict get $holes $name] : {}}]
    puts $lef "        LAYER $name ;"
    foreach box [cover_rects $openings] {
        puts $lef [rect_line $box 12]
    }
}
puts $lef "    END"
puts $lef "END $block_name\n\nEND LIBRARY"
close $lef

# ----------------------------------------------------------------------------
# Netlist with supply pins
# ----------------------------------------------------------------------------

# The same cells as the final netlist, which leaves out taps and fill
set physical_only {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
        lappend physical_only [$master getName]
    }
}
write_verilog -include_pwr_gnd -remove_cells [lsort -unique $physical_only] $views_dir/${block_name}_power.v

utl::info FLW 1202 "abstract of $block_name: [dict size $signal_pins] signal pins, [dict size $supply_pins] supply pins, obstructions on M1 to [[$tech findRoutingLayer $top_layer] getName]"
