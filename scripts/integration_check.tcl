# ============================================================================
# integration_check.tcl
# Hand-off views placed and timed as the chip sees them
# ============================================================================

source flow/lib/platform.tcl

set block_name $::env(BLOCK)
set failures   {}

proc fail {message} {
    lappend ::failures $message
    puts "FAIL  $message"
}

# A missing input or an unreadable view stops the check
proc stop {message} {
    puts "FAIL  $message"
    puts "INTEGRATION CHECK FAILED: it could not run"
    exit 1
}

proc um {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc read_text {path} {
    if {![file readable $path]} {
        stop "cannot read $path"
    }
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

# The hand-off views, read from the views folder unless named one by one
set views_dir [expr {[info exists ::env(VIEWS)] ? $::env(VIEWS) : "build/$block_name/views"}]
set mode      [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : "func"}]
set lef_file  [expr {[info exists ::env(LEF)] ? $::env(LEF) : "$views_dir/$block_name.lef"}]
set sdc_file  $views_dir/${block_name}_$mode.sdc
set pin_notes doc/integration.rst
set work_dir  [expr {[info exists ::env(WORK)] ? $::env(WORK) : "[file dirname $views_dir]/reports/integration"}]
file mkdir $work_dir

# Setup at SS and hold at FF, as the specification's targets
set setup_corner SS
set hold_corner  FF

puts "views  $lef_file, [file tail $sdc_file], ${block_name}_$setup_corner.lib, ${block_name}_$hold_corner.lib"
puts "pins   $pin_notes, section 3"
puts ""

# ----------------------------------------------------------------------------
# Pin table of the integration notes
# ----------------------------------------------------------------------------

# The section's table gives each interface's ports and edge, and its text
# the layer of each edge
set notes [split [read_text $pin_notes] "\n"]
set start [lsearch -regexp $notes {^3 Placement and pins}]
set end   [lsearch -start [expr {$start + 2}] -regexp $notes {^[0-9]+ [A-Z]}]
if {$start < 0 || $end < 0} {
    stop "$pin_notes has no section 3 Placement and pins"
}
set section [lrange $notes $start [expr {$end - 1}]]

set edge_layers [dict create]
foreach {-> first second layer} [regexp -all -inline -nocase \
        {pins on the (north|south|east|west) and (north|south|east|west) edges (?:are )?on (M[0-9]+)} [join $section " "]] {
    dict set edge_layers [string tolower $first]  $layer
    dict set edge_layers [string tolower $second] $layer
}

# Column spans from the table's first border
set borders [lsearch -all -regexp $section {^=+( +=+)+ *$}]
if {[llength $borders] < 3} {
    stop "$pin_notes section 3 holds no pin table"
}
lassign $borders top_border head_border bottom_border
set columns {}
foreach range [regexp -all -indices -inline {=+} [lindex $section $top_border]] {
    lappend columns $range
}
proc cell {line range} {
    lassign $range first last
    if {$last == [lindex $::columns end 1]} {
        set last end
    }
    return [string trim [string range $line $first $last]]
}
set heading [lmap range $columns { cell [lindex $section [expr {$top_border + 1}]] $range }]
set port_column  [lsearch $heading Ports]
set edge_column  [lsearch $heading Edge]
set count_column [lsearch $heading Pins]
set span_column  [lsearch -glob $heading Span*]
if {$port_column < 0 || $edge_column < 0} {
    stop "the pin table of $pin_notes has no Ports or Edge column"
}

# Rows begin where the first column is filled, and continue below. Each is
# {interface ports edge pins span}, the last two empty where not given.
proc column {cells index} {
    return [expr {$index < 0 ? "" : [lindex $cells $index]}]
}
set interfaces {}
foreach line [lrange $section [expr {$head_border + 1}] [expr {$bottom_border - 1}]] {
    set cells [lmap range $columns { cell $line $range }]
    if {[lindex $cells 0] ne ""} {
        lappend interfaces [list [lindex $cells 0] [column $cells $port_column] [column $cells $edge_column] \
            [column $cells $count_column] [column $cells $span_column]]
    } elseif {[llength $interfaces] > 0} {
        lset interfaces end 1 "[lindex $interfaces end 1] [column $cells $port_column]"
        lset interfaces end 4 [string trim "[lindex $interfaces end 4] [column $cells $span_column]"]
    }
}

set expected [dict create]
foreach interface $interfaces {
    lassign $interface name ports edge
    if {![dict exists $edge_layers $edge]} {
        stop "$pin_notes gives no layer for the $edge edge of $name"
    }
    foreach port [split [string map {, " "} $ports]] {
        if {$port ne ""} {
            dict set expected $port [list $name $edge [dict get $edge_layers $edge]]
        }
    }
}
if {[dict size $expected] == 0} {
    stop "the pin table of $pin_notes names no port"
}

# ----------------------------------------------------------------------------
# Scratch chip with the block as a macro
# ----------------------------------------------------------------------------

read_lef $tech_lef
if {![file readable $lef_file]} {
    stop "cannot read $lef_file"
}
read_lef $lef_file
set master [[ord::get_db] findMaster $block_name]
if {$master eq "NULL"} {
    stop "$lef_file defines no macro $block_name"
}

define_corners [string tolower $setup_corner] [string tolower $hold_corner]
foreach corner [list $setup_corner $hold_corner] {
    set liberty $views_dir/${block_name}_$corner.lib
    if {![file readable $liberty]} {
        stop "cannot read $liberty"
    }
    read_liberty -corner [string tolower $corner] $liberty
}

# A top module with one port for each signal pin of the macro
set buses [dict create]
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$mterm getName]
    set base $name
    set bit  ""
    regexp {^(.*)\[([0-9]+)\]$} $name -> base bit
    dict lappend buses $base $bit
    dict set directions $base [string tolower [$mterm getIoType]]
}
set declarations {}
set connections  {}
dict for {base bits} $buses {
    set range ""
    if {[lindex $bits 0] ne ""} {
        set bits  [lsort -integer $bits]
        set range "\[[lindex $bits end]:[lindex $bits 0]\] "
    }
    lappend declarations "    [dict get $directions $base] $range$base;"
    lappend connections  "        .$base\($base\)"
}
set top_netlist $work_dir/chip_scratch.v
set channel [open $top_netlist w]
puts $channel "module chip_scratch ([join [dict keys $buses] {, }]);"
puts $channel [join $declarations "\n"]
puts $channel "    $block_name u_block ("
puts $channel [join $connections ",\n"]
puts $channel "    );"
puts $channel "endmodule"
close $channel

read_verilog $top_netlist
link_design chip_scratch

# The block at R0, with about 50 um of chip around it. 51.84 um is a whole
# number of every routing pitch of the kit (36, 48, 64 and 80 nm) and of
# its 270 nm row, so the macro's tracks fall on the chip's.
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set margin [expr {round(51.84 * $dbu)}]
set chip   [odb::new_Rect 0 0 [expr {[$master getWidth] + 2 * $margin}] [expr {[$master getHeight] + 2 * $margin}]]
$block setDieArea  $chip
$block setCoreArea $chip
set inst [$block findInst u_block]
$inst setOrient R0
$inst setLocation $margin $margin
$inst setPlacementStatus FIRM
set macro_box [$inst getBBox]
puts [format "macro  %s, %.3f x %.3f um, placed R0 at (%.1f, %.1f) in a %.1f x %.1f um die" \
    $block_name [um [$master getWidth]] [um [$master getHeight]] [um $margin] [um $margin] \
    [um [[$block getDieArea] dx]] [um [[$block getDieArea] dy]]]
puts ""

# ----------------------------------------------------------------------------
# Signal pins against the notes
# ----------------------------------------------------------------------------

# The edges that a shape of the placed macro touches
proc touched_edges {x0 y0 x1 y1} {
    global macro_box
    set edges {}
    if {$y1 == [$macro_box yMax]} { lappend edges north }
    if {$y0 == [$macro_box yMin]} { lappend edges south }
    if {$x1 == [$macro_box xMax]} { lappend edges east }
    if {$x0 == [$macro_box xMin]} { lappend edges west }
    return $edges
}

# Shapes of a macro pin in chip coordinates, as {layer x0 y0 x1 y1}
proc pin_shapes {mterm} {
    global macro_box
    set x [$macro_box xMin]
    set y [$macro_box yMin]
    set shapes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend shapes [list [[$box getTechLayer] getName] \
                [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
        }
    }
    return $shapes
}

set seen       [dict create]
set extent     [dict create]
set pin_counts [dict create]
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$mterm getName]
    set base [regsub {\[[0-9]+\]$} $name ""]
    if {![dict exists $expected $base]} {
        fail "pin $name is in no row of the pin table"
        continue
    }
    dict set seen $base 1
    lassign [dict get $expected $base] interface edge layer
    set shapes [pin_shapes $mterm]
    if {[llength $shapes] == 0} {
        fail "pin $name has no shape"
        continue
    }
    foreach shape $shapes {
        lassign $shape shape_layer x0 y0 x1 y1
        set edges [touched_edges $x0 $y0 $x1 $y1]
        if {$edges ne [list $edge]} {
            set where [expr {[llength $edges] == 0 ? "inside the macro" : "on the [join $edges { and }] edge"}]
            fail "pin $name of $interface lies $where, the notes give the $edge edge"
        }
        if {$shape_layer ne $layer} {
            fail "pin $name of $interface is on $shape_layer, the notes give $layer"
        }

        # Centre along the edge, from the macro's lower left corner
        if {$edge in {north south}} {
            set centre [um [expr {($x0 + $x1) / 2.0 - [$macro_box xMin]}]]
        } else {
            set centre [um [expr {($y0 + $y1) / 2.0 - [$macro_box yMin]}]]
        }
        if {[dict exists $extent $interface]} {
            lassign [dict get $extent $interface] first last layers
            dict set extent $interface [list [expr {min($first, $centre)}] [expr {max($last, $centre)}] \
                [lsort -unique [concat $layers $shape_layer]]]
        } else {
            dict set extent $interface [list $centre $centre $shape_layer]
        }
    }
    dict incr pin_counts $interface
}
dict for {port facts} $expected {
    if {![dict exists $seen $port]} {
        fail "port $port of [lindex $facts 0] has no pin in the LEF"
    }
}

# A count or span that the notes state is held to the LEF. A span is
# compared to the precision that it is written with.
proc precision {number} {
    set decimals [expr {[string first . $number] < 0 ? 0 : [string length $number] - [string first . $number] - 1}]
    return [expr {0.5 * 10.0 ** -$decimals + 1e-9}]
}

puts "Signal pins against $pin_notes, section 3, first and last pin centre"
puts [format "%-18s %-6s %-6s %5s  %-28s %s" Interface Edge Layer Pins "In the LEF (um)" "In the notes"]
foreach interface $interfaces {
    lassign $interface name ports edge count span
    if {![dict exists $extent $name]} {
        fail "no pin of $name is in the LEF"
        continue
    }
    lassign [dict get $extent $name] first last layers
    set pins [dict get $pin_counts $name]
    set axis [expr {$edge in {north south} ? "x" : "y"}]
    puts [format "%-18s %-6s %-6s %5d  %-28s %s" $name $edge [join $layers ,] $pins \
        [format "%s = %.3f to %.3f" $axis $first $last] $span]
    if {$count ne "" && $count != $pins} {
        fail "$name has $pins pins in the LEF, the notes give $count"
    }
    if {[regexp {^([xy]) = ([0-9.]+) to ([0-9.]+)$} $span -> stated_axis low high]} {
        if {$stated_axis ne $axis || abs($low - $first) > [precision $low] || abs($high - $last) > [precision $high]} {
            fail [format "%s spans %s = %.3f to %.3f in the LEF, the notes give %s" $name $axis $first $last $span]
        }
    }
}
puts ""

# ----------------------------------------------------------------------------
# Supply pins on M8 and M9
# ----------------------------------------------------------------------------

# A strap is reached when no obstruction covers it or the lane along its
# layer from the strap to one of the macro's edges, where the chip's strap
# joins it
set supply_layers {M8 M9}
set obstructions [dict create]
foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer eq "NULL"} {
        continue
    }
    dict lappend obstructions [$layer getName] [list \
        [expr {[$box xMin] + [$macro_box xMin]}] [expr {[$box yMin] + [$macro_box yMin]}] \
        [expr {[$box xMax] + [$macro_box xMin]}] [expr {[$box yMax] + [$macro_box yMin]}]]
}

proc blocked {layer x0 y0 x1 y1} {
    global obstructions
    if {![dict exists $obstructions $layer]} {
        return 0
    }
    foreach box [dict get $obstructions $layer] {
        lassign $box ox0 oy0 ox1 oy1
        if {$ox0 < $x1 && $ox1 > $x0 && $oy0 < $y1 && $oy1 > $y0} {
            return 1
        }
    }
    return 0
}

puts "Supply pins"
puts [format "%-6s %-6s %7s %9s" Pin Layer Straps Reached]
set supplies 0
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
        continue
    }
    incr supplies
    set name   [$mterm getName]
    set shapes [pin_shapes $mterm]
    foreach layer $supply_layers {
        set straps  0
        set reached 0
        set vertical [expr {[[[ord::get_db_tech] findLayer $layer] getDirection] eq "VERTICAL"}]
        foreach shape $shapes {
            lassign $shape shape_layer x0 y0 x1 y1
            if {$shape_layer ne $layer} {
                continue
            }
            incr straps
            if {[blocked $layer $x0 $y0 $x1 $y1]} {
                fail "a $layer shape of $name at ([format %.3f [um $x0]], [format %.3f [um $y0]]) lies under an obstruction"
                continue
            }
            if {$vertical} {
                set lanes [list [list $x0 [$macro_box yMin] $x1 $y0] [list $x0 $y1 $x1 [$macro_box yMax]]]
            } else {
                set lanes [list [list [$macro_box xMin] $y0 $x0 $y1] [list $x1 $y0 [$macro_box xMax] $y1]]
            }
            foreach lane $lanes {
                if {![blocked $layer {*}$lane]} {
                    incr reached
                    break
                }
            }
        }
        puts [format "%-6s %-6s %7d %9d" $name $layer $straps $reached]
        if {$straps == 0} {
            fail "$name has no pin shape on $layer"
        } elseif {$reached < $straps} {
            fail "[expr {$straps - $reached}] of the $straps $layer straps of $name cannot be reached from a macro edge"
        }
    }
}
if {$supplies == 0} {
    fail "the macro has no supply pin"
}
puts ""

# ----------------------------------------------------------------------------
# Router access to the macro's pins
# ----------------------------------------------------------------------------

# The kit's tracks over the scratch chip, its own ports on its edges, and
# the detailed router's access points on every pin of the macro
source $kit_dir/openRoad/make_tracks.tcl
place_pins -hor_layers M4 -ver_layers M5
if {[catch {pin_access} message]} {
    fail "the router finds no access point on a pin of the macro ($message)"
} else {
    puts "Router access: every pin of the macro has an access point"
}
puts ""

# ----------------------------------------------------------------------------
# Hand-off constraints
# ----------------------------------------------------------------------------

# The SDC is evaluated in a safe interpreter whose SDC commands only record
# what they set, as a chip's budgeting reads a block's constraints. A
# command outside that set stops the check.
set clocks       [dict create]
set delays       [dict create]
set loads        [dict create]
set derates      {}
set inside_block 0

# {flags values positional} of an SDC command's arguments
proc sdc_arguments {arguments valued} {
    set flags    {}
    set values   [dict create]
    set words    {}
    while {[llength $arguments] > 0} {
        set arguments [lassign $arguments word]
        if {[string match -* $word] && ![string is double -strict $word]} {
            if {$word in $valued} {
                set arguments [lassign $arguments value]
                dict set values $word $value
            } else {
                lappend flags $word
            }
        } else {
            lappend words $word
        }
    }
    return [list $flags $values $words]
}

# Object names without their kind, from nested lists of getters' results
proc object_names {objects kind} {
    set names {}
    foreach object [concat {*}$objects] {
        foreach item [concat {*}$object] {
            if {![regexp "^$kind:(.*)\$" $item -> name]} {
                error "expected ${kind}s, got $item"
            }
            lappend names $name
        }
    }
    return $names
}

proc sdc_getter {kind args} {
    set names [lindex $args end]
    return [lmap name $names { string cat $kind: $name }]
}

proc sdc_create_clock {args} {
    lassign [sdc_arguments $args {-name -period -waveform -comment}] flags values words
    set name [dict get $values -name]
    dict set ::clocks $name period  [dict get $values -period]
    dict set ::clocks $name sources [object_names $words port]
    dict set ::clocks $name setup   0.0
    dict set ::clocks $name hold    0.0
}

proc sdc_set_clock_uncertainty {args} {
    lassign [sdc_arguments $args {-from -to -rise_from -fall_from -rise_to -fall_to}] flags values words
    lassign $words value targets
    foreach clock [concat {*}$targets] {
        regsub {^clock:} $clock "" clock
        foreach check {setup hold} {
            if {"-$check" in $flags || ("-setup" ni $flags && "-hold" ni $flags)} {
                dict set ::clocks $clock $check $value
            }
        }
    }
}

proc sdc_port_delay {direction args} {
    lassign [sdc_arguments $args {-clock -reference_pin}] flags values words
    lassign $words value objects
    set clock      [lindex [object_names [dict get $values -clock] clock] 0]
    set referenced [dict exists $values -reference_pin]
    set sides [lmap side {min max} { expr {"-$side" in $flags ? $side : [continue]} }]
    if {[llength $sides] == 0} {
        set sides {min max}
    }
    foreach port [object_names $objects port] {
        if {[dict exists $::delays $port clock] && [dict get $::delays $port clock] ne $clock} {
            error "$port has delays from two clocks, and one a port is timed here"
        }
        dict set ::delays $port direction  $direction
        dict set ::delays $port clock      $clock
        dict set ::delays $port referenced $referenced
        foreach side $sides {
            dict set ::delays $port $side $value
        }
    }
}

proc sdc_set_load {args} {
    lassign [sdc_arguments $args {}] flags values words
    lassign $words value objects
    foreach port [object_names $objects port] {
        dict set ::loads $port $value
    }
}

# A derate on no object holds for every cell and net, the chip's included
proc sdc_set_timing_derate {args} {
    lassign [sdc_arguments $args {}] flags values words
    lassign $words value objects
    if {[llength $objects] == 0} {
        lappend ::derates [list $flags $value]
    } else {
        incr ::inside_block
    }
}

# Exceptions, drivers and settings on the block's own pins and cells
proc sdc_inside {args} {
    incr ::inside_block
}

set reader [interp create -safe]
foreach kind {port pin clock lib_cell} command {get_ports get_pins get_clocks get_lib_cells} {
    interp alias $reader $command {} sdc_getter $kind
}
interp alias $reader create_clock          {} sdc_create_clock
interp alias $reader set_clock_uncertainty {} sdc_set_clock_uncertainty
interp alias $reader set_input_delay       {} sdc_port_delay input
interp alias $reader set_output_delay      {} sdc_port_delay output
interp alias $reader set_load              {} sdc_set_load
interp alias $reader set_timing_derate     {} sdc_set_timing_derate
foreach command {current_design set_propagated_clock set_max_delay set_false_path set_case_analysis set_driving_cell} {
    interp alias $reader $command {} sdc_inside
}
set sdc_text [read_text $sdc_file]
if {[catch {$reader eval $sdc_text} message]} {
    stop "$sdc_file does not read: $message"
}
interp delete $reader
if {[dict size $clocks] == 0} {
    stop "$sdc_file creates no clock"
}

# Mean clock arrivals at the block's registers, from the header lines
set means [dict create]
foreach {-> clock figures} [regexp -all -inline -line {^#\s+mean_arrival\s+(\S+)\s+(.*)$} $sdc_text] {
    foreach {corner value} $figures {
        dict set means $clock $corner $value
    }
}
dict for {clock facts} $clocks {
    foreach corner [list $setup_corner $hold_corner] {
        if {![dict exists $means $clock $corner]} {
            stop "$sdc_file gives no mean arrival of $clock at $corner"
        }
    }
}

# ----------------------------------------------------------------------------
# Insertion delay of the Liberty models
# ----------------------------------------------------------------------------

# {pin {timing_type value}} of the clock tree paths, rising edge
proc clock_tree_paths {liberty} {
    set found [dict create]
    set pin   ""
    set type  ""
    foreach line [split [read_text $liberty] "\n"] {
        if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> name]} {
            set pin  $name
            set type ""
        } elseif {[regexp {timing_type\s*:\s*(\w+_clock_tree_path)} $line -> name]} {
            set type $name
        } elseif {$type ne "" && [regexp {cell_rise} $line]} {
            set rise 1
        } elseif {$type ne "" && [info exists rise] && [regexp {values\("([-0-9.]+)"\)} $line -> value]} {
            dict set found $pin $type $value
            unset rise
            set type ""
        }
    }
    return $found
}

puts "Clock insertion delay, rising edge (ps)"
puts [format "%-8s %-6s %10s %10s %10s" Clock Corner "Model min" "SDC mean" "Model max"]
foreach corner [list $setup_corner $hold_corner] {
    set liberty $views_dir/${block_name}_$corner.lib
    if {![regexp {time_unit\s*:\s*"1ps"} [read_text $liberty]]} {
        stop "$liberty is not in ps, as the hand-off constraints are"
    }
    set paths [clock_tree_paths $liberty]
    dict for {clock facts} $clocks {
        foreach port [dict get $facts sources] {
            if {![dict exists $paths $port min_clock_tree_path] || ![dict exists $paths $port max_clock_tree_path]} {
                fail "the $corner model gives no insertion delay at $port"
                continue
            }
            set low  [dict get $paths $port min_clock_tree_path]
            set high [dict get $paths $port max_clock_tree_path]
            set mean [dict get $means $clock $corner]
            puts [format "%-8s %-6s %10.1f %10.1f %10.1f" $clock $corner $low $mean $high]
            if {$mean < $low || $mean > $high} {
                fail "the mean arrival of $clock at $corner, $mean ps, lies outside the model's insertion delay"
            }
        }
    }
}
puts ""

# ----------------------------------------------------------------------------
# Port budgets, timed on the models
# ----------------------------------------------------------------------------

# The clocks reach the macro's pins with no delay, and the models carry the
# insertion delay inside it. With an ideal clock the timer takes that delay
# back out of the model's arcs, so the clocks are propagated, as after the
# chip's tree. A budget counts from the mean arrival at the block's
# registers, so the chip's partner register is clocked that much later than
# the pin: an input arrives its budget after the mean, and an output is
# needed its budget before the next mean.
#
# write_timing_model sets the block's derates aside, so the SDC's derates
# reach only the models' clock-to-output arcs here, and an input's slack
# reads larger than in the block's own timing by the derated share of its
# paths.
dict for {clock facts} $clocks {
    create_clock -name $clock -period [dict get $facts period] [get_ports [dict get $facts sources]]
    set_clock_uncertainty -setup [dict get $facts setup] [get_clocks $clock]
    set_clock_uncertainty -hold  [dict get $facts hold]  [get_clocks $clock]
    set_propagated_clock [get_clocks $clock]
}
foreach derate $derates {
    lassign $derate flags value
    set_timing_derate {*}$flags $value
}

set budgeted {}
set bounded  {}
dict for {port facts} $delays {
    if {![dict get $facts referenced]} {
        lappend bounded $port
        continue
    }
    lappend budgeted $port
    set clock [dict get $facts clock]
    set late  [dict get $means $clock $setup_corner]
    set early [dict get $means $clock $hold_corner]
    if {[dict get $facts direction] eq "input"} {
        set_input_delay  -clock $clock -max [expr {[dict get $facts max] + $late}]  [get_ports $port]
        set_input_delay  -clock $clock -min [expr {[dict get $facts min] + $early}] [get_ports $port]
    } else {
        set_output_delay -clock $clock -max [expr {[dict get $facts max] - $late}]  [get_ports $port]
        set_output_delay -clock $clock -min [expr {[dict get $facts min] - $early}] [get_ports $port]
    }
}
dict for {port load} $loads {
    set_load $load [get_ports $port]
}

# Worst slack of the paths from an input or to an output
proc port_slack {port direction side corner} {
    set end [expr {$direction eq "input" ? "-from" : "-to"}]
    set paths [find_timing_paths $end [get_ports $port] -path_delay $side -corner [string tolower $corner] \
        -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
        return ""
    }
    return [sta::time_sta_ui [[lindex $paths 0] slack]]
}

# A port with no arc in either model is constant or unclocked inside the
# block, and the chip has nothing to time there. An arc in one model alone
# means the models disagree.
set worst    [dict create]
set counts   [dict create]
set arc_free {}
foreach port $budgeted {
    set direction [dict get $delays $port direction]
    set base      [regsub {\[[0-9]+\]$} $port ""]
    set interface [expr {[dict exists $expected $base] ? [lindex [dict get $expected $base] 0] : $base}]
    set setup_slack [port_slack $port $direction max $setup_corner]
    set hold_slack  [port_slack $port $direction min $hold_corner]
    if {$setup_slack eq "" && $hold_slack eq ""} {
        lappend arc_free $port
        continue
    }
    dict incr counts $interface
    foreach slack [list $setup_slack $hold_slack] corner [list $setup_corner $hold_corner] check {setup hold} {
        if {$slack eq ""} {
            fail "$port has a $check budget but no $check path in the $corner model"
            continue
        }
        if {$slack < 0} {
            fail [format "%s misses its %s budget at %s by %.1f ps" $port $check $corner [expr {-$slack}]]
        }
        if {![dict exists $worst $interface $check] || $slack < [lindex [dict get $worst $interface $check] 0]} {
            dict set worst $interface $check [list $slack $port]
        }
    }
}
if {[llength $budgeted] == 0} {
    fail "$sdc_file budgets no port against the mean clock arrival"
}

puts "Port budgets in $mode: setup at $setup_corner, hold at $hold_corner, slack in ps"
puts [format "%-18s %5s %9s  %-20s %9s  %s" Interface Ports Setup "Worst setup" Hold "Worst hold"]
dict for {interface facts} $worst {
    set setup_slack ""
    set setup_port  "-"
    set hold_slack  ""
    set hold_port   "-"
    if {[dict exists $facts setup]} {
        lassign [dict get $facts setup] setup_slack setup_port
    }
    if {[dict exists $facts hold]} {
        lassign [dict get $facts hold] hold_slack hold_port
    }
    puts [format "%-18s %5d %9s  %-20s %9s  %s" $interface [dict get $counts $interface] \
        [expr {$setup_slack eq "" ? "-" : [format %.1f $setup_slack]}] $setup_port \
        [expr {$hold_slack eq "" ? "-" : [format %.1f $hold_slack]}] $hold_port]
}
puts ""

set clock_ports {}
dict for {clock facts} $clocks {
    lappend clock_ports {*}[dict get $facts sources]
}
set untimed {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {[$mterm getSigType] ni {POWER GROUND} && ![dict exists $delays $name] && $name ni $clock_ports} {
        lappend untimed $name
    }
}
puts "Budgeted ports with no arc in either model: [lsort $arc_free]"
puts "Clocked delays that are no budget, bounded inside the block: [lsort $bounded]"
puts "Ports with no delay in $mode: [lsort $untimed]"
puts "Settings on the block's own pins and cells, not applied here: $inside_block"
puts ""

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {[llength $failures] > 0} {
    puts "INTEGRATION CHECK FAILED: [llength $failures] findings"
    exit 1
}
puts "INTEGRATION CHECK PASSED"
