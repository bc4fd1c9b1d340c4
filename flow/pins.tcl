# ============================================================================
# pins.tcl : pins, clear of the straps, with their band reserved
# ============================================================================

# ----------------------------------------------------------------------------
# Strap columns
# ----------------------------------------------------------------------------

# A pin runs the depth of the pin band, so it keeps the wide-metal spacing
# and its line-end keep-out from every strap that crosses the band on its
# layer.
set pin_exclusions {}
if {[info exists pin_reserve_depth]} {
    set block [ord::get_db_block]
    set pin_layer [[[ord::get_db] getTech] findLayer [lindex $pin_layers_ver 0]]
    set pin_width [$pin_layer getWidth]
    set depth [ord::microns_to_dbu $pin_reserve_depth]
    set strap_spacing [ord::microns_to_dbu $pin_strap_spacing]
    set straps {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire getTechLayer] eq $pin_layer && [$wire yMin] < $depth} {
                    lappend straps [list [expr {[$wire xMin] - $strap_spacing}] [expr {[$wire xMax] + $strap_spacing}] \
                        [$wire yMin]]
                }
            }
        }
    }

    # Neighbouring straps share one column, which starts at the lower one.
    set strap_columns {}
    foreach strap [lsort -integer -index 0 $straps] {
        lassign $strap low high bottom
        if {[llength $strap_columns] && $low <= [lindex $strap_columns end 1]} {
            lset strap_columns end 1 [expr {max([lindex $strap_columns end 1], $high)}]
            lset strap_columns end 2 [expr {min([lindex $strap_columns end 2], $bottom)}]
        } else {
            lappend strap_columns [list $low $high $bottom]
        }
    }
    foreach column $strap_columns {
        lassign $column low high
        lappend pin_exclusions -exclude [format "bottom:%.3f-%.3f" \
            [ord::dbu_to_microns [expr {$low - $pin_width / 2}]] [ord::dbu_to_microns [expr {$high + $pin_width / 2}]]]
    }
    puts "pins: [llength $straps] straps cross the pin band in [llength $strap_columns] columns"

    # The band's obstructions go before the pins move, and come back after.
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box getTechLayer] eq $pin_layer && [$box yMax] <= $depth} {
            odb::dbObstruction_destroy $obstruction
        }
    }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

source $stage_dir/floorplan_pins.tcl

# ----------------------------------------------------------------------------
# Pin band
# ----------------------------------------------------------------------------

# Other nets keep off the pins' layer over the band, beside each pin and past
# its end, so that the top's wire, which ends on the pin, meets only the
# pin's own metal there. The obstructions are strips of the least width on
# the layer's tracks, because a wider obstruction asks the wide-metal
# spacing of every wire beside it.
if {[info exists pin_reserve_depth]} {
    set beside [ord::microns_to_dbu $pin_reserve_beside]
    set along [ord::microns_to_dbu $pin_reserve_along]
    set pin_columns {}
    set strips {}
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[$box getTechLayer] eq $pin_layer && [$box yMin] < $depth} {
                    lappend pin_columns [list [expr {[$box xMin] - $beside}] [expr {[$box xMax] + $beside}]]
                    lappend strips [list [$box xMin] [expr {[$box yMax] + $along}] [$box xMax] $depth]
                }
            }
        }
    }
    set pins [llength $strips]

    # One strip on each track: a track beside a pin gives its strip
    # the pin's keep-out, and a track within a strap's spacing ends its strip
    # that spacing below the strap.
    set grid [$block findTrackGrid $pin_layer]
    foreach x [$grid getGridX] {
        set left [expr {$x - $pin_width / 2}]
        set right [expr {$left + $pin_width}]
        set own 0
        foreach column $pin_columns {
            lassign $column low high
            if {$right <= $low || $left >= $high} {
                continue
            }
            if {$left < $low} {
                set right $low
                set left [expr {$low - $pin_width}]
            } elseif {$right > $high} {
                set left $high
                set right [expr {$high + $pin_width}]
            } else {
                set own 1
            }
        }
        if {$own} {
            continue
        }
        set top $depth
        foreach strap $straps {
            lassign $strap low high bottom
            if {$right > $low && $left < $high} {
                set top [expr {min($top, $bottom - $strap_spacing)}]
            }
        }
        if {$top > 0} {
            lappend strips [list $left 0 $right $top]
        }
    }
    foreach strip $strips {
        odb::dbObstruction_create $block $pin_layer {*}$strip
    }
    puts "pins: $pins pins, [llength $strips] obstructions on [$pin_layer getName] over the band"
}
