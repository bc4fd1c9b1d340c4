# ============================================================================
# scan_stitch_top.tcl : top chains through the partitions' segments
# ============================================================================

source flow/scan_common.tcl

set block [ord::get_db_block]
set db [ord::get_db]

# Clock branch of a register: the port it comes from, or "divided" behind the
# AXI clock divider and its bypass.
proc clock_branch {inst} {
    set net [[$inst findITerm CLK] getNet]
    while 1 {
        if {$net eq "NULL"} {
            error "scan_stitch_top.tcl: [$inst getName] has an open clock"
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            error "scan_stitch_top.tcl: clock of [$inst getName] has no driver"
        }
        if {[string match u_clk_div.* [$driver getName]]} {
            return divided
        }
        set input ""
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
                set input $iterm
            }
        }
        if {$input eq ""} {
            error "scan_stitch_top.tcl: clock of [$inst getName] passes [$driver getName]"
        }
        set net [$input getNet]
    }
}

# A lockup latch, open while its clock is low, holds the last bit of one
# clock branch for half a period so that the next branch's skew cannot race it.
# It takes the launching register's clock net here, and the clock tree stage
# keeps it on that register's leaf.
proc lockup {block db master name clock_net data_net x y} {
    set latch [odb::dbInst_create $block [$db findMaster $master] $name]
    $latch setLocation $x $y
    $latch setPlacementStatus PLACED
    [$latch findITerm CLK] connect $clock_net
    [$latch findITerm D] connect $data_net
    set net [odb::dbNet_create $block "${name}_q"]
    [$latch findITerm Q] connect $net
    return $net
}

# The gate passes the chain only while scan_en is high. Outside shift the
# partition's scan input then holds the 0 that the RTL ties it to.
proc part_gate {block db partition chain data_net x y} {
    set enable [[$partition findITerm scan_en] getNet]
    if {$enable eq "NULL"} {
        error "scan_stitch_top.tcl: [$partition getName]/scan_en is not connected"
    }
    set gate [odb::dbInst_create $block [$db findMaster $::scan_part_gate] "scan_gate_${chain}_in"]
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    [$gate findITerm A] connect $data_net
    [$gate findITerm B] connect $enable
    set net [odb::dbNet_create $block "scan_gate_${chain}_in_y"]
    [$gate findITerm Y] connect $net
    return $net
}

# Index of the cell nearest to a point, by Manhattan distance
proc nearest {cells x y} {
    set best -1
    set best_distance 0
    set index 0
    foreach cell $cells {
        set distance [expr {abs([lindex $cell 1] - $x) + abs([lindex $cell 2] - $y)}]
        if {$best < 0 || $distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
        incr index
    }
    if {$best < 0} {
        error "scan_stitch_top.tcl: no register to choose from"
    }
    return $best
}

proc port_xy {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan_stitch_top.tcl: no port $name"
    }
    set box [$bterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ----------------------------------------------------------------------------
# Scan cells by location and branch
# ----------------------------------------------------------------------------

set cells {}
foreach inst [$block getInsts] {
    if {[regexp $scan_cell_pattern [[$inst getMaster] getName]]} {
        set branch [clock_branch $inst]
        if {$branch ni {clk divided}} {
            error "scan_stitch_top.tcl: [$inst getName] is clocked from $branch"
        }
        lappend cells [list $inst {*}[center $inst] $branch]
    }
}
set cell_count [llength $cells]
if {$cell_count < $scan_chains} {
    error "scan_stitch_top.tcl: $cell_count scan cells for $scan_chains chains"
}
set cells [lsort -integer -index 1 $cells]

set band [expr {round($scan_band * [$block getDbUnitsPerMicron])}]
set base [expr {$cell_count / $scan_chains}]
set extra [expr {$cell_count % $scan_chains}]

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

set tie_nets {}
set lockups 0
set first 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set length [expr {$base + ($chain < $extra)}]
    set stripe_cells [lrange $cells $first [expr {$first + $length - 1}]]
    incr first $length

    set partition [$block findInst "u_part[expr {$chain / $scan_partition_chains}]"]
    if {$partition eq "NULL"} {
        error "scan_stitch_top.tcl: no partition for chain $chain"
    }
    set segment [expr {$chain % $scan_partition_chains}]

    # The stripe's half nearer the scan input runs north to the partition and
    # the other half comes back south to the scan output, so that both ports
    # and both partition pins meet top registers. Registers behind the divider
    # come early in the chain, because they stand by the AXI pins on the south
    # edge.
    set divided {}
    set direct {}
    foreach cell $stripe_cells {
        if {[lindex $cell 3] eq "divided"} {
            lappend divided $cell
        } else {
            lappend direct $cell
        }
    }
    set half [expr {[llength $direct] / 2}]
    set west [lrange $direct 0 [expr {$half - 1}]]
    set east [lrange $direct $half end]
    set middle [lindex $direct $half 1]
    if {[port_x $block "scan_in\[$chain\]"] <= $middle} {
        set outbound $west
        set homeward [serpentine $east $band 0]
    } else {
        set outbound $east
        set homeward [serpentine $west $band 0]
    }

    # The register nearest the partition's scan input ends the way out, so
    # that the entry latch beside it stands near the pin as well and its
    # wire into the partition stays short.
    set part_in [$partition findITerm "scan_in\[$segment\]"]
    lassign [$part_in getAvgXY] found x y
    set index [nearest $outbound $x $y]
    set closing [lindex $outbound $index]
    set outbound [lreplace $outbound $index $index]

    # The scan input is timed against the mean clk arrival, and the divided
    # branch arrives later, so a chain with registers behind the divider
    # takes the clk register nearest the scan input first. The lockup latch
    # after it then gives the divided registers their hold.
    set opening {}
    if {[llength $divided]} {
        lassign [port_xy $block "scan_in\[$chain\]"] x y
        set index [nearest $outbound $x $y]
        set opening [list [lindex $outbound $index]]
        set outbound [lreplace $outbound $index $index]
    }
    set outward [concat $opening [serpentine $divided $band 1] [serpentine $outbound $band 1] [list $closing]]
    set last [[lindex $homeward end 0] getName]
    foreach pattern $sync_first_stages {
        if {[string match $pattern $last]} {
            set homeward [concat [lrange $homeward 0 end-2] [list [lindex $homeward end] [lindex $homeward end-1]]]
            break
        }
    }

    set net [scan_in_net $block $chain]

    set position 0
    set previous ""
    foreach cell [concat $outward [list partition] $homeward] {
        if {$cell eq "partition"} {
            # Into the partition through a lockup latch on the last top
            # register's branch. The latch stands beside that register, on
            # its clock leaf, so that its clock wire is as short as the
            # register's. The gate stands at the partition's pin.
            lassign [center [lindex $previous 0]] x y
            set net [lockup $block $db $scan_lockup "scan_lockup_${chain}_in" \
                [[[lindex $previous 0] findITerm CLK] getNet] $net $x $y]
            incr lockups
            lassign [$part_in getAvgXY] found x y
            set y [expr {$y - round(2 * $scan_band * [$block getDbUnitsPerMicron])}]
            set net [part_gate $block $db $partition $chain $net $x $y]
            set tie_net [$part_in getNet]
            if {$tie_net ne "NULL"} {
                $part_in disconnect
                lappend tie_nets $tie_net
            }
            $part_in connect $net

            set part_out [$partition findITerm "scan_out\[$segment\]"]
            set net [$part_out getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "scan_part_${chain}_out"]
                $part_out connect $net
            } elseif {[input_loads $net] || [llength [$net getBTerms]]} {
                error "scan_stitch_top.tcl: [$partition getName]/scan_out\[$segment\] already has loads"
            }

            # Out of it through one on the partition's own branch. The
            # partition's exit latches stand together by its clock pin, so
            # that they add little wire to the clock net that feeds it.
            set part_clock [$partition findITerm $::scan_part_clock]
            lassign [$part_clock getAvgXY] found x y
            set y [expr {$y - round(2 * $scan_band * [$block getDbUnitsPerMicron])}]
            set net [lockup $block $db $scan_lockup "scan_lockup_${chain}_out" \
                [$part_clock getNet] $net $x $y]
            incr lockups
            set previous ""
            continue
        }
        set inst [lindex $cell 0]
        if {$previous ne "" && [lindex $previous 3] ne [lindex $cell 3]} {
            lassign [center [lindex $previous 0]] x y
            set net [lockup $block $db $scan_lockup "scan_lockup_${chain}_$position" \
                [[[lindex $previous 0] findITerm CLK] getNet] $net $x $y]
            incr lockups
        }
        set scan_pin [$inst findITerm SI]
        $scan_pin disconnect
        $scan_pin connect $net
        set net [net_of $block [$inst findITerm QN] "scan_${chain}_$position"]
        set previous $cell
        incr position
    }

    # Every cell flips the bit on QN, and the partition's segments pass it
    # unchanged, so an odd stripe gets an inverter.
    set last [lindex $homeward end 0]
    lassign [center $last] x y
    if {$position % 2} {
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
puts "scan_stitch_top.tcl: $cell_count scan cells in $scan_chains chains, $lockups lockup latches"
