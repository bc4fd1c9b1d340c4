# ============================================================================
# route.tcl : layout tool repair of router markers
# ============================================================================

# The last markers of the detailed router are mended in place.
set markers_left [finish_route]
puts "route hook: $markers_left markers left after repair"
set wiring_faults [check_wiring]

# ----------------------------------------------------------------------------
# Rip-up rounds
# ----------------------------------------------------------------------------

# Nets at the markers that are left are ripped up, get new guides from an
# incremental global route and are routed again. Each round is a trial, and a
# round that leaves more markers or opens a net is taken back. A round that
# is taken back hands the nets at its own markers to the next round, which
# rips up those too, since they are the neighbours that the first set
# crowded.
proc marker_nets {block file} {
    set channel [open $file]
    set names [lsort -unique [regexp -all -inline {net:[^ \n]+} [read $channel]]]
    close $channel
    set nets {}
    foreach name $names {
        set net [$block findNet [string range $name 4 end]]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            lappend nets $net
        }
    }
    return $nets
}

# The short nets whose wires come within a margin of a marker: the router
# can move them out of the way of the nets at the marker.
proc nets_near_markers {block file margin span_max} {
    set units [$block getDbUnitsPerMicron]
    set channel [open $file]
    set boxes {}
    foreach {all x0 y0 x1 y1} [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} [read $channel]] {
        lappend boxes [list [expr {round(($x0 - $margin) * $units)}] [expr {round(($y0 - $margin) * $units)}] \
            [expr {round(($x1 + $margin) * $units)}] [expr {round(($y1 + $margin) * $units)}]]
    }
    close $channel
    set span_max [expr {$span_max * $units}]
    set nets {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} { continue }
        set wire [$net getWire]
        if {$wire eq "NULL"} { continue }
        set box [$wire getBBox]
        if {[$box xMax] - [$box xMin] + [$box yMax] - [$box yMin] > $span_max} { continue }
        foreach marker $boxes {
            lassign $marker x0 y0 x1 y1
            if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
                lappend nets $net
                break
            }
        }
    }
    return $nets
}

set block [ord::get_db_block]
set neighbours {}
for {set round 1} {$round <= $::route_repair_rounds && $markers_left > 0} {incr round} {
    drt::check_drc -output_file $::drc_file
    set nets [marker_nets $block $::drc_file]
    foreach net $neighbours {
        if {[lsearch -exact $nets $net] < 0} {
            lappend nets $net
        }
    }
    set ripped [llength $nets]
    if {!$ripped || $ripped > $::route_repair_nets_max} {
        break
    }

    begin_trial
    global_route -start_incremental
    foreach net $nets {
        odb::dbWire_destroy [$net getWire]
    }
    global_route -end_incremental
    detailed_route -output_drc $::drc_file -bottom_routing_layer $::bottom_layer \
        -top_routing_layer $::top_layer -verbose 1
    set markers [finish_route]
    set faults [check_wiring]

    if {$markers < $markers_left && $faults <= $wiring_faults} {
        end_trial -keep
        puts "route hook: round $round routed $ripped nets again, $markers markers left"
        set markers_left $markers
    } else {
        drt::check_drc -output_file $::drc_file
        set neighbours [marker_nets $block $::drc_file]
        end_trial -undo
        # The next round also takes the short nets around the markers of the
        # restored database.
        drt::check_drc -output_file $::drc_file
        foreach net [nets_near_markers $block $::drc_file $::route_repair_margin $::route_repair_span] {
            lappend neighbours $net
        }
        puts "route hook: round $round left $markers markers and $faults wiring faults, taken back"
        # After the undo the nets are those of the restored database
        set names {}
        foreach net $neighbours {
            lappend names [$net getName]
        }
        set names [lsort -unique $names]
        set neighbours {}
        foreach name $names {
            set net [$block findNet $name]
            if {$net ne "NULL" && [$net getWire] ne "NULL"} {
                lappend neighbours $net
            }
        }
    }
}

# The marker file is written afresh from a full check.
drt::check_drc -output_file $::drc_file
