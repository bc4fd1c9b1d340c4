# ============================================================================
# scan_stitch.tcl : placement-ordered scan chains of one level
# ============================================================================

set block [ord::get_db_block]
set db [ord::get_db]

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc port_x {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan_stitch.tcl: no port $name"
    }
    [$bterm getBBox] xMin
}

proc net_of {block iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $iterm connect $net
    }
    return $net
}

# Cells of one half stripe, in bands of rows from south to north (or back),
# each band walked in the other direction from the last.
proc serpentine {cells band northward} {
    set keyed {}
    foreach cell $cells {
        lassign $cell inst x y
        set row [expr {$y / $band}]
        lappend keyed [list [expr {$northward ? $row : -$row}] $x $cell]
    }
    set keyed [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
    set ordered {}
    set row_cells {}
    set row_count 0
    set current ""
    foreach item $keyed {
        lassign $item row x cell
        if {$row ne $current && $row_cells ne {}} {
            lappend ordered {*}[expr {$row_count % 2 ? [lreverse $row_cells] : $row_cells}]
            set row_cells {}
            incr row_count
        }
        set current $row
        lappend row_cells $cell
    }
    lappend ordered {*}[expr {$row_count % 2 ? [lreverse $row_cells] : $row_cells}]
    return $ordered
}

# ----------------------------------------------------------------------------
# Scan cells by location
# ----------------------------------------------------------------------------

set cells {}
foreach inst [$block getInsts] {
    if {[regexp $scan_cell_pattern [[$inst getMaster] getName]]} {
        lappend cells [list $inst {*}[center $inst]]
    }
}
set cell_count [llength $cells]
if {$cell_count < $scan_chains} {
    error "scan_stitch.tcl: $cell_count scan cells for $scan_chains chains"
}
set cells [lsort -integer -index 1 $cells]

# Chains take the stripes from west to east in the order of their scan inputs.
set chain_order {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lappend chain_order [list $chain [port_x $block "scan_in\[$chain\]"]]
}
set chain_order [lsort -integer -index 1 $chain_order]

set band [expr {round($scan_band * [$block getDbUnitsPerMicron])}]
set base [expr {$cell_count / $scan_chains}]
set extra [expr {$cell_count % $scan_chains}]

# ----------------------------------------------------------------------------
# Order each chain
# ----------------------------------------------------------------------------

set first 0
set stripe 0
set chains {}
foreach item $chain_order {
    set chain [lindex $item 0]
    set length [expr {$base + ($stripe < $extra)}]
    set stripe_cells [lrange $cells $first [expr {$first + $length - 1}]]
    incr first $length
    incr stripe

    # The chain runs north in the half nearer its scan input and back south
    # in the other, so that both ends lie near the south edge.
    set half [expr {$length / 2}]
    set west [lrange $stripe_cells 0 [expr {$half - 1}]]
    set east [lrange $stripe_cells $half end]
    set middle [lindex $stripe_cells $half 1]
    if {[lindex $item 1] <= $middle} {
        set order [concat [serpentine $west $band 1] [serpentine $east $band 0]]
    } else {
        set order [concat [serpentine $east $band 1] [serpentine $west $band 0]]
    }

    # A chain never ends on the first stage of a synchronizer.
    set last [[lindex $order end 0] getName]
    foreach pattern $sync_first_stages {
        if {[string match $pattern $last]} {
            set order [concat [lrange $order 0 end-2] [list [lindex $order end] [lindex $order end-1]]]
            break
        }
    }
    dict set chains $chain $order
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

set tie_nets {}
dict for {chain order} $chains {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $net
    }

    set position 0
    foreach cell $order {
        set inst [lindex $cell 0]
        set scan_pin [$inst findITerm SI]
        $scan_pin disconnect
        $scan_pin connect $net
        set net [net_of $block [$inst findITerm QN] "scan_${chain}_$position"]
        incr position
    }

    # Every cell flips the bit on QN. An inverter after a chain of odd length
    # makes every chain non-inverting from scan_in to scan_out.
    set last [lindex $order end 0]
    lassign [center $last] x y
    if {[llength $order] % 2} {
        set inverter [odb::dbInst_create $block [$db findMaster $scan_inverter] "scan_invert_$chain"]
        $inverter setLocation $x $y
        $inverter setPlacementStatus PLACED
        [$inverter findITerm A] connect $net
        set net [odb::dbNet_create $block "scan_invert_${chain}_out"]
        [$inverter findITerm Y] connect $net
    }

    # scan_out is tied low in the RTL, through the port buffer if there is one.
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set out_net [$scan_out getNet]
    set driver ""
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq ""} {
        error "scan_stitch.tcl: scan_out\[$chain\] has no driver"
    }
    set driver_inst [$driver getInst]
    if {[regexp {^TIE} [[$driver_inst getMaster] getName]]} {
        lappend tie_nets $out_net
        $scan_out disconnect
        $scan_out connect $net
    } else {
        set input [lindex [lmap iterm [$driver_inst getITerms] {
            if {[$iterm isInputSignal]} { set iterm } else { continue }
        }] 0]
        lappend tie_nets [$input getNet]
        $input disconnect
        $input connect $net
    }
}

# Tie cells left without a load
foreach net [lsort -unique $tie_nets] {
    set loads [llength [lmap iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { set iterm } else { continue }
    }]]
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
        foreach iterm [$net getITerms] {
            odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $net
    }
}

global_connect
puts "scan_stitch.tcl: $cell_count scan cells in [dict size $chains] chains"
