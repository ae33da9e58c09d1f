# ============================================================================
# timing_model.tcl
# Liberty timing model of the final layout at one corner
# ============================================================================

set block_name $::env(BLOCK)
set run_dir    $::env(RUN)
set views_dir  $run_dir/views
set corner     $::env(VIEW_CORNER)
set mode       $::env(VIEW_MODE)
source flow/lib/platform.tcl
source flow/$block_name/setup.tcl
suppress_msg 1111 1140 1212

proc fail {message} {
    puts "Error: $message"
    exit 1
}

# ----------------------------------------------------------------------------
# Netlist and views of this corner alone
# ----------------------------------------------------------------------------

# With several corners loaded, the fast model takes the slow clock-to-output
# delays, so each corner has a session of its own.
foreach file [concat [kit_liberty $corner $vt_flavours] [macro_liberty $macro_cells]] {
    read_liberty $file
}
read_verilog $run_dir/final.v
link_design $block_name

# ----------------------------------------------------------------------------
# Constraints without a driver on the clock ports
# ----------------------------------------------------------------------------

# write_timing_model counts the driving cell of a clock port into every arc,
# so the clock ports of the hand-off constraints are left undriven here. The
# chip's own clock tree drives them.
rename ::set_driving_cell ::timer_set_driving_cell
proc clock_port_names {} {
    set names {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend names [get_full_name $source]
        }
    }
    return [lsort -unique $names]
}

proc ::set_driving_cell {args} {
    set clock_ports [clock_port_names]
    set objects     [lindex $args end]
    set kept        [lmap port $objects { expr {[get_full_name $port] in $clock_ports ? [continue] : $port} }]
    if {[llength $kept] > 0} {
        uplevel 1 [list ::timer_set_driving_cell {*}[lrange $args 0 end-1] $kept]
    }
}

set sdc $views_dir/${block_name}_$mode.sdc
sta::redirect_string_begin
read_sdc $sdc
set messages [sta::redirect_string_end]
puts $messages
if {[regexp -nocase {not found|error} $messages]} {
    fail "$sdc does not read cleanly on the final netlist"
}

# A load set before the parasitics is timed rightly
read_spef $run_dir/final.spef

# ----------------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------------

# write_timing_model sets the SDC's derates aside, so the model's arcs are
# nominal and carry no on-chip variation.

set clock_ports [clock_port_names]
if {[llength $clock_ports] == 0} {
    fail "$sdc defines no clock on a port"
}

write_timing_model -library_name ${block_name}_$corner -cell_name $block_name $views_dir/${block_name}_$corner.lib
puts "timing model of $block_name at $corner from $sdc, clock ports $clock_ports undriven"
