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
# Hardened partitions stay on the tree, which counts their own insertion.
set memory_clock_pins {}
foreach iterm [$clock_net getITerms] {
    if {[regexp $cts_memory_pattern [[[$iterm getInst] getMaster] getName]]} {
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

# The tree builder sizes the branches of the upper tree by the fanout limit.
# The limit is meant for the tree alone, since the data nets have none to
# meet, so it is raised past any net's fanout once the tree stands.
if {[info exists cts_max_fanout]} {
    set_max_fanout $cts_max_fanout [current_design]
}
clock_tree_synthesis -buf_list $cts_buffers -max_skew $cts_max_skew \
    -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter
if {[info exists cts_max_fanout]} {
    set_max_fanout [llength [$block getInsts]] [current_design]
}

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

# Each memory gets the strongest tree buffer of its own beside the nearest
# leaf buffer, fed from the same net, so its clock pins (25 fF each) sit at
# the depth of the registers without loading the leaf.
set memory_groups {}
set memory_buffers 0
foreach iterm $memory_clock_pins {
    dict lappend memory_groups [[$iterm getInst] getName] $iterm
}
dict for {memory pins} $memory_groups {
    lassign [[lindex $pins 0] getAvgXY] found x y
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
    set leaf_buffer ""
    foreach leaf_iterm [$best getITerms] {
        if {[$leaf_iterm isOutputSignal]} {
            set leaf_buffer [$leaf_iterm getInst]
        }
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $cts_buffers end]] \
        "clkbuf_memory_[incr memory_buffers]"]
    # Placed by the leaf buffer, among the rows and their full grid, rather
    # than in the memory's halo where its current would meet few straps. It
    # stands two rows away, on a rail of its own, because two of the
    # strongest buffers side by side on one rail gave the partition's worst
    # drop (0.3026% against 0.3%).
    set rows_away [expr {2 * [[$leaf_buffer getMaster] getHeight]}]
    $buffer setLocation [[$leaf_buffer getBBox] xMin] [expr {[[$leaf_buffer getBBox] yMin] + $rows_away}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [[$leaf_buffer findITerm A] getNet]
    set memory_net [odb::dbNet_create $block "[$buffer getName]_net"]
    $memory_net setSigType CLOCK
    [$buffer findITerm Y] connect $memory_net
    foreach iterm $pins {
        $iterm connect $memory_net
    }
    puts "cts.tcl: $memory has its own clock buffer beside [$leaf_buffer getName],\
        [format %.1f [expr {$best_distance / double([$block getDbUnitsPerMicron])}]] um from the leaf's driver"
}

# ----------------------------------------------------------------------------
# Lockup latches on their launching branch
# ----------------------------------------------------------------------------

# The tree builder hangs each latch on the leaf nearest to it, which can be
# the capturing register's. A latch gives its half period of hold only on
# the launching register's leaf, or for a partition's scan output on the
# leaf of the partition's clock pin, so it is moved there.
proc launching_clock {block latch} {
    set net [[$latch findITerm D] getNet]
    while 1 {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            error "cts.tcl: D of [$latch getName] has no driver"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock]} {
            return [[$inst findITerm $::scan_part_clock] getNet]
        }
        if {[regexp $::scan_cell_pattern $master]} {
            return [[$inst findITerm CLK] getNet]
        }
        if {![regexp {^(BUF|HB|INV)} $master]} {
            error "cts.tcl: D of [$latch getName] comes from [$inst getName] ($master)"
        }
        set net [[$inst findITerm A] getNet]
    }
}

if {[info exists scan_lockup]} {
    set latches_moved 0
    set latches 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $scan_lockup} {
            continue
        }
        incr latches
        set clock [$inst findITerm CLK]
        set launch [launching_clock $block $inst]
        if {[$clock getNet] ne $launch} {
            $clock disconnect
            $clock connect $launch
            incr latches_moved
        }
    }
    puts "cts.tcl: $latches_moved of $latches lockup latches moved to their launching leaf"
}

global_connect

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
repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_margin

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
