# ============================================================================
# scan_common.tcl : placement and netlist helpers of the scan stitching
# ============================================================================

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

# Loads of a net that remain once a pin has been taken off it
proc input_loads {net} {
    llength [lmap iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { set iterm } else { continue }
    }]
}

# Tie cells left without a load
proc remove_idle_ties {nets} {
    foreach net [lsort -unique $nets] {
        if {[input_loads $net] == 0 && [llength [$net getBTerms]] == 0} {
            foreach iterm [$net getITerms] {
                odb::dbInst_destroy [$iterm getInst]
            }
            odb::dbNet_destroy $net
        }
    }
}

# scan_out is tied low in the RTL, through the port buffer if there is one.
# The port, or the buffer's input, moves to the chain's last net.
proc connect_scan_out {block chain net} {
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set out_net [$scan_out getNet]
    set driver ""
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq ""} {
        error "scan_stitch: scan_out\[$chain\] has no driver"
    }
    set driver_inst [$driver getInst]
    if {[regexp {^TIE} [[$driver_inst getMaster] getName]]} {
        $scan_out disconnect
        $scan_out connect [port_buffer $block "scan_out_buffer_$chain" $net $scan_out]
        return $out_net
    }
    set input [lindex [lmap iterm [$driver_inst getITerms] {
        if {[$iterm isInputSignal]} { set iterm } else { continue }
    }] 0]
    set tie_net [$input getNet]
    $input disconnect
    $input connect $net
    return $tie_net
}

# Net that a scan input feeds, behind the port buffer if there is one
proc scan_in_net {block chain} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $net
        return $net
    }
    set loads [lmap iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { set iterm } else { continue }
    }]
    if {[llength $loads] == 1} {
        set buffer [[lindex $loads 0] getInst]
        if {[regexp {^BUF} [[$buffer getMaster] getName]]} {
            foreach output [$buffer getITerms] {
                if {[$output isOutputSignal]} {
                    return [net_of $block $output "scan_in_${chain}_buffered"]
                }
            }
        }
    }
    if {[llength $loads]} {
        error "scan_stitch: scan_in\[$chain\] already has loads"
    }
    return [port_buffer $block "scan_in_buffer_$chain" $net $scan_in]
}

# A buffer at a scan port, so that no port meets a chain cell directly.
# Returns the net on its far side.
proc port_buffer {block name net port} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::scan_port_buffer] $name]
    $buffer setLocation [[$port getBBox] xMin] [[$port getBBox] yMin]
    $buffer setPlacementStatus PLACED
    set out [odb::dbNet_create $block "${name}_out"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out
    return $out
}
