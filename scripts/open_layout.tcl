# ============================================================================
# open_layout.tcl
# Layout at one corner in one mode, for the reports
# ============================================================================

source flow/lib/platform.tcl
source flow/$::env(BLOCK)/setup.tcl
source $kit_dir/liberty_suppressions.tcl
suppress_message STA 1111
suppress_message STA 1140
suppress_message STA 1010

set rcx_rules $kit_dir/rcx_patterns.rules

proc report_failure {message} {
    puts "FAIL  $message"
    exit 1
}

proc layout_is_routed {} {
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
            return 1
        }
    }
    return 0
}

# The SDC is read before the parasitics, since a load set after them is
# timed wrongly until they are read again. With spef empty, a routed layout
# is extracted and a placed one estimated.
proc open_layout {layout corner mode {spef ""}} {
    global kit_dir vt_flavours macro_cells rcx_rules

    if {![file readable $layout]} {
        report_failure "cannot read the layout $layout"
    }
    set sdc constraints/$mode.sdc
    if {![file readable $sdc]} {
        report_failure "no constraints for mode $mode ($sdc)"
    }

    define_corners $corner
    foreach file [concat [kit_liberty [string toupper $corner] $vt_flavours] [macro_liberty $macro_cells]] {
        read_liberty $file
    }
    read_db $layout

    set ::clock_tree_built 1
    utl::teeStringBegin
    read_sdc $sdc
    set messages [utl::teeStringEnd]
    if {[regexp {not found} $messages]} {
        report_failure "$sdc names an object that does not exist"
    }

    if {$spef ne ""} {
        read_spef $spef
        return spef
    }
    # Extraction fills the database's RC network only; the timer sees the
    # parasitics once they are written and read back
    if {[layout_is_routed]} {
        extract_parasitics -ext_model_file $rcx_rules
        set ::extracted_spef [file rootname $layout]_extracted_[pid].spef
        write_spef $::extracted_spef
        read_spef $::extracted_spef
        return extracted
    }
    source $kit_dir/setRC.tcl
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
    estimate_parasitics -placement
    return estimated
}
