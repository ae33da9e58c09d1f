# ============================================================================
# cell_access.tcl
# Clock gate CLK pins reached on their M2 strap only
# ============================================================================

# A router V1 on a CLK finger of any kit ICG, one track off the pin's M2
# strap, can land 18.0 to 20.6 nm corner to corner from a V1 of the cell.
# The technology LEF allows 18 nm, the deck's V1.S.2 asks for 23 nm. M2
# obstructions over the fingers on those tracks leave only the strap; an M1
# obstruction is ignored by the router where it covers the cell's own pin.
# The masters are edited in the open database and saved with it. Sourcing
# the file again adds nothing.

set access_cells ICG*
set access_pin   CLK

# ----------------------------------------------------------------------------
# Obstructions by master
# ----------------------------------------------------------------------------

# Run as a lambda, so that the variables of the sourcing stage stay as they are
apply {{cells pin} {
    set db   [ord::get_db]
    set tech [$db getTech]
    set dbu  [$tech getDbUnitsPerMicron]
    set m2   [$tech findLayer M2]

    # M2 track centres in a row, as the kit's make_tracks.tcl lays them, the
    # same in both row orientations
    set tracks [lmap y {0.045 0.081 0.117 0.153 0.189 0.225} { expr {round($y * $dbu)} }]

    # Half heights of the M1 pad and the M2 landing of the router's V1
    foreach box [[$tech findVia VIA12] getBoxes] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL"} {
            set half([$layer getName]) [expr {([$box yMax] - [$box yMin]) / 2}]
        }
    }
    if {![info exists half(M1)] || ![info exists half(M2)]} {
        utl::error FLW 905 "VIA12 of the technology LEF has no M1 or M2 shape"
    }

    set masters 0
    set added   0
    foreach library [$db getLibs] {
        foreach master [$library getMasters] {
            if {![string match $cells [$master getName]]} {
                continue
            }
            set mterm [$master findMTerm $pin]
            if {$mterm eq "NULL"} {
                utl::error FLW 906 "[$master getName] has no $pin pin"
            }

            # M1 and M2 of the pin, M2 of the other pins, M2 obstructions
            set pin_m1   {}
            set pin_m2   {}
            set other_m2 {}
            set taken    {}
            foreach term [$master getMTerms] {
                foreach mpin [$term getMPins] {
                    foreach box [$mpin getGeometry] {
                        set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                        set layer [[$box getTechLayer] getName]
                        if {$term eq $mterm && $layer eq "M1"} {
                            lappend pin_m1 $shape
                        } elseif {$term eq $mterm && $layer eq "M2"} {
                            lappend pin_m2 $shape
                        } elseif {$layer eq "M2"} {
                            lappend other_m2 $shape
                        }
                    }
                }
            }
            foreach box [$master getObstructions] {
                if {[$box getTechLayer] eq $m2} {
                    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
            if {[llength $pin_m2] == 0} {
                utl::error FLW 907 "[$master getName] $pin has no M2 shape to be reached on"
            }

            # A finger is blocked on each track that its V1 pad would touch,
            # unless M2 of the cell already holds the track over it. A block
            # over part of another pin's M2 would take that pin's access away.
            foreach finger $pin_m1 {
                lassign $finger x0 y0 x1 y1
                foreach y $tracks {
                    if {$y + $half(M1) < $y0 || $y - $half(M1) > $y1} {
                        continue
                    }
                    set held 0
                    foreach shape [concat $pin_m2 $other_m2 $taken] {
                        lassign $shape sx0 sy0 sx1 sy1
                        if {$sx0 <= $x0 && $sx1 >= $x1 && $sy0 <= $y && $sy1 >= $y} {
                            set held 1
                        }
                    }
                    if {$held} {
                        continue
                    }
                    foreach shape $other_m2 {
                        lassign $shape sx0 sy0 sx1 sy1
                        if {$sx0 < $x1 && $sx1 > $x0 && $sy0 <= $y && $sy1 >= $y} {
                            utl::error FLW 908 "[$master getName]: a block on $pin would cover another pin"
                        }
                    }
                    set guard [list $x0 [expr {$y - $half(M2)}] $x1 [expr {$y + $half(M2)}]]
                    odb::dbBox_create $master $m2 {*}$guard
                    lappend taken $guard
                    incr added
                }
            }
            incr masters
        }
    }

    if {$masters == 0} {
        utl::error FLW 909 "no master matches $cells"
    }
    utl::info FLW 910 "$pin of $masters masters reached on M2 only, $added M2 obstructions added"
}} $access_cells $access_pin
