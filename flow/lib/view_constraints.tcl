# ============================================================================
# view_constraints.tcl
# Stand-alone constraints of one mode on the final layout
# ============================================================================

set block_name $::env(BLOCK)
set run_dir    $::env(RUN)
set views_dir  $run_dir/views
set mode       $::env(VIEW_MODE)
set corners    $::env(VIEW_CORNERS)
source flow/lib/platform.tcl
source flow/$block_name/setup.tcl
source $kit_dir/liberty_suppressions.tcl
suppress_message STA 1111
suppress_message STA 1140

# ----------------------------------------------------------------------------
# Layout at every corner, parasitics first as at sign-off
# ----------------------------------------------------------------------------

define_corners {*}[string tolower $corners]
foreach corner $corners {
    foreach file [concat [kit_liberty $corner $vt_flavours] [macro_liberty $macro_cells]] {
        read_liberty -corner [string tolower $corner] $file
    }
}
read_db $run_dir/final.odb
foreach corner $corners {
    read_spef -corner [string tolower $corner] $run_dir/final.spef
}

# ----------------------------------------------------------------------------
# Project constraints, the clock ports' drivers held back
# ----------------------------------------------------------------------------

# The chip drives the clock pins with its own tree, so the mean arrivals
# handed off count from the pin. The SDC's driver on a clock port is held
# back until they are measured. It delays every register of its clock
# alike, so the helper chooses the same reference pins either way.
proc clock_port_names {} {
    set names {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend names [get_full_name $source]
        }
    }
    return $names
}

set held_drivers {}
rename ::set_driving_cell ::timer_set_driving_cell
proc ::set_driving_cell {args} {
    set clock_ports [clock_port_names]
    set options     [lrange $args 0 end-1]
    set kept        {}
    foreach port [lindex $args end] {
        if {[get_full_name $port] in $clock_ports} {
            lappend ::held_drivers [list {*}$options $port]
        } else {
            lappend kept $port
        }
    }
    if {[llength $kept] > 0} {
        ::timer_set_driving_cell {*}$options $kept
    }
}

# The project SDC resolves its port budgets with the sign-off's helper
set sdc constraints/$mode.sdc
set ::clock_tree_built 1
utl::teeStringBegin
read_sdc $sdc
set messages [utl::teeStringEnd]
if {[regexp {not found} $messages]} {
    utl::error FLW 1301 "$sdc names an object that does not exist"
}

# Mean arrivals from the clock pins, then as the sign-off measures them
proc mean_arrivals {} {
    global corners
    set means [dict create]
    foreach clock [all_clocks] {
        set name [get_name $clock]
        foreach corner $corners {
            dict set means $name $corner [mean_clock_arrival $name [string tolower $corner]]
        }
    }
    return $means
}
set pin_means [mean_arrivals]
foreach driver $held_drivers {
    ::timer_set_driving_cell {*}$driver
}
set driven_means [mean_arrivals]

# ----------------------------------------------------------------------------
# Resolved copy
# ----------------------------------------------------------------------------

set resolved $views_dir/${block_name}_$mode.sdc.written
write_sdc -no_timestamp -digits 4 $resolved
set channel [open $resolved]
set body [split [read $channel] "\n"]
close $channel
file delete $resolved

# Each corner's copy of a macro library repeats its derates
set lines   {}
set derates [dict create]
foreach line $body {
    if {[string match "set_timing_derate *" $line]} {
        if {[dict exists $derates $line]} {
            continue
        }
        dict set derates $line 1
    }
    lappend lines $line
}

# Reference pin of each clock, as write_sdc names it
set references [dict create]
foreach line $lines {
    if {[regexp {\-clock \[get_clocks \{(\S+)\}\].*-reference_pin \[get_pins \{(\S+)\}\]} $line -> clock pin]} {
        dict set references $clock $pin
    }
}

set corner_list [join [lrange $corners 0 end-1] ", "]
if {[llength $corners] > 1} {
    set corner_list "$corner_list and [lindex $corners end]"
}
set header {}
lappend header "# [string repeat = 76]"
lappend header "# ${block_name}_$mode.sdc"
lappend header "# Stand-alone $mode constraints of $block_name, in ps and fF"
lappend header "# [string repeat = 76]"
lappend header ""
lappend header "# Written by write_sdc from $sdc on the final layout of"
lappend header "# $run_dir, with the $corner_list views and the extracted parasitics"
lappend header "# read in one session. The port budgets of the project SDC count from the"
lappend header "# mean clock arrival at the registers, which the sign-off's helper resolves."
lappend header "# Here each is written against the register clock pin nearest that mean at"
lappend header "# every corner (its -reference_pin), so this file needs no helper."
lappend header ""
lappend header "# Mean arrivals at the registers of that layout in ps, counted from the"
lappend header "# clock pin (mean_arrival) and with the driving cell of this file on the"
lappend header "# clock port, as the sign-off measures them (mean_arrival_driven):"
foreach {label means} [list mean_arrival $pin_means mean_arrival_driven $driven_means] {
    foreach clock [lsort [dict keys $references]] {
        set figures [lmap corner $corners { format "%s %.1f" $corner [dict get $means $clock $corner] }]
        lappend header [format "#   %-20s %-8s %s" $label $clock [join $figures "  "]]
    }
}
lappend header "# Reference pins:"
foreach clock [lsort [dict keys $references]] {
    lappend header [format "#   %-20s %-8s %s" reference $clock [dict get $references $clock]]
}
lappend header ""

set channel [open $views_dir/${block_name}_$mode.sdc w]
puts $channel [join [concat $header $lines] "\n"]
close $channel

utl::info FLW 1302 "$mode constraints written with [dict size $references] reference pins"
