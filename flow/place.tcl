# ============================================================================
# place.tcl : timing-driven global and detailed placement
# ============================================================================

source flow/common.tcl

read_db $stage_dir/floorplan.odb
read_constraints
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)

set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Memory pin bands
# ----------------------------------------------------------------------------

# Each memory brings hundreds of pins to one edge, and the logic packed in
# front of it overflowed the global route. A band of lower density keeps
# room for those wires.
# The top level sets no band, and its hardened partitions never get one.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set band_masters {}
if {[info exists pin_band_width]} {
    set halo [expr {round($macro_halo * $micron)}]
    set band [expr {round($pin_band_width * $micron)}]
    set band_masters {fakeram* fakeregfile*}
}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    if {![string match [lindex $band_masters 0] $master] && ![string match [lindex $band_masters 1] $master]} {
        continue
    }
    set box [$inst getBBox]
    set pins_x {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        if {$found} {
            lappend pins_x $x
        }
    }
    set pins_mean [expr {[tcl::mathop::+ {*}$pins_x] / [llength $pins_x]}]
    if {$pins_mean < ([$box xMin] + [$box xMax]) / 2} {
        set x1 [expr {[$box xMin] - $halo}]
        set x0 [expr {$x1 - $band}]
    } else {
        set x0 [expr {[$box xMax] + $halo}]
        set x1 [expr {$x0 + $band}]
    }
    set blockage [odb::dbBlockage_create $block $x0 [$box yMin] $x1 [$box yMax]]
    $blockage setSoft
    $blockage setMaxDensity $pin_band_density
}

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

# Pins are placed again once the cells have a first position, so that each
# pin lands near its logic.
global_placement -skip_io -density $place_density
source flow/pins.tcl

# Every port gets a buffer of its own next to the pin.
buffer_ports -inputs -outputs

global_placement -timing_driven -routability_driven -density $place_density

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design
report_stage_timing global_place

# ----------------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage_timing place

run_hook place

write_db $stage_dir/place.odb
write_def $stage_dir/place.def
write_verilog $stage_dir/place.v
