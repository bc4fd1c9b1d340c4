# ============================================================================
# cts.tcl : clock tree, timing repair at both corners
# ============================================================================

source flow/common.tcl

read_db $stage_dir/scan.odb
read_constraints
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $::env(DONT_USE)

set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set clock_net [[$block findBTerm $clock_pin] getNet]

# ----------------------------------------------------------------------------
# Memories off the tree
# ----------------------------------------------------------------------------

# The tree builder would give the memories a macro tree of their own, clocked
# well before the registers. They are hung on the register tree afterwards.
set memory_clock_pins {}
foreach iterm [$clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend memory_clock_pins $iterm
    }
}
foreach iterm $memory_clock_pins {
    $iterm disconnect
}
puts "cts.tcl: [llength $memory_clock_pins] memory clock pins taken off $clock_pin"

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

clock_tree_synthesis -buf_list $cts_buffers -max_skew $cts_max_skew

# ----------------------------------------------------------------------------
# Memories on the register tree
# ----------------------------------------------------------------------------

# Leaf nets drive registers and come from the root through buffers alone,
# never through a clock gate.
proc ungated_leaf {net root} {
    set inversions 0
    while {$net ne $root} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return 0
        }
        set master [[$driver getMaster] getName]
        if {[regexp {^(INV|CKINV)} $master]} {
            incr inversions
        } elseif {![regexp {^BUF} $master]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    expr {$inversions % 2 == 0}
}

set leaves {}
foreach inst [$block getInsts] {
    if {![regexp $scan_cell_pattern [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net ne $clock_net && ![dict exists $leaves [$net getName]]} {
        dict set leaves [$net getName] $net
    }
}
set candidates {}
dict for {name net} $leaves {
    if {[ungated_leaf $net $clock_net]} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend candidates [list $net {*}[$iterm getAvgXY]]
            }
        }
    }
}
if {![llength $candidates]} {
    error "cts.tcl: no ungated leaf of the register tree"
}

foreach iterm $memory_clock_pins {
    lassign [$iterm getAvgXY] found x y
    set best ""
    set best_distance 0
    foreach candidate $candidates {
        lassign $candidate net found leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    $iterm connect $best
    puts "cts.tcl: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$best getName],\
        [format %.1f [expr {$best_distance / double([$block getDbUnitsPerMicron])}]] um from its driver"
}

# ----------------------------------------------------------------------------
# Constraints against the built tree
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

estimate_parasitics -placement
report_stage_timing cts_tree

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

repair_design
repair_timing -setup

# The SI hold checks of the scan cells stay active under scan_en = 0, so this
# also repairs hold on the shift paths.
repair_timing -hold -hold_margin $hold_margin

# ----------------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage_timing cts
report_stage_clock cts

run_hook cts

write_db $stage_dir/cts.odb
write_def $stage_dir/cts.def
