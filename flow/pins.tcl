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
# pin's own metal there. The obstructions count as wires of the least width,
# so the pins keep the ordinary spacing from them.
if {[info exists pin_reserve_depth]} {
    set beside [ord::microns_to_dbu $pin_reserve_beside]
    set along [ord::microns_to_dbu $pin_reserve_along]
    set columns {}
    set caps {}
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[$box getTechLayer] eq $pin_layer && [$box yMin] < $depth} {
                    lappend columns [list [expr {[$box xMin] - $beside}] [expr {[$box xMax] + $beside}]]
                    lappend caps [list [$box xMin] [expr {[$box yMax] + $along}] [$box xMax] $depth]
                }
            }
        }
    }
    # Below each strap column, up to the strap's spacing, the obstruction
    # stops at the keep-out of the pins beside it.
    set boxes $caps
    foreach column $strap_columns {
        lassign $column low high bottom
        foreach pin_column $columns {
            lassign $pin_column pin_low pin_high
            if {$pin_high > $low && $pin_low < $high} {
                if {$pin_low <= $low} {
                    set low $pin_high
                } else {
                    set high $pin_low
                }
            }
        }
        if {$bottom - $strap_spacing > 0 && $high > $low} {
            lappend boxes [list $low 0 $high [expr {$bottom - $strap_spacing}]]
        }
    }
    set columns [concat $columns [lmap column $strap_columns {lrange $column 0 1}]]
    set free_from 0
    foreach column [lsort -integer -index 0 $columns] {
        lassign $column low high
        if {$low > $free_from} {
            lappend boxes [list $free_from 0 $low $depth]
        }
        set free_from [expr {max($free_from, $high)}]
    }
    set die_width [[$block getDieArea] xMax]
    if {$free_from < $die_width} {
        lappend boxes [list $free_from 0 $die_width $depth]
    }
    foreach box $boxes {
        set obstruction [odb::dbObstruction_create $block $pin_layer {*}$box]
        $obstruction setEffectiveWidth $pin_width
    }
    puts "pins: [llength $caps] pins, [llength $boxes] obstructions on [$pin_layer getName] over the band"
}
