# ============================================================================
# scan_stitch.tcl : placement-ordered scan chains of one level
# ============================================================================

set block [ord::get_db_block]
set db [ord::get_db]

source flow/scan_common.tcl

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
    set net [scan_in_net $block $chain]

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

    lappend tie_nets [connect_scan_out $block $chain $net]
}

remove_idle_ties $tie_nets

global_connect
puts "scan_stitch.tcl: $cell_count scan cells in [dict size $chains] chains"
