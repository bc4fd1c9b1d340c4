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
# round that leaves more markers or opens a net is taken back.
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

set block [ord::get_db_block]
for {set round 1} {$round <= $::route_repair_rounds && $markers_left > 0} {incr round} {
    drt::check_drc -output_file $::drc_file
    set nets [marker_nets $block $::drc_file]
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
        end_trial -undo
        puts "route hook: round $round left $markers markers and $faults wiring faults, taken back"
        break
    }
}

# The marker file is written afresh from a full check.
drt::check_drc -output_file $::drc_file
