# ============================================================================
# scan.tcl : scan chain stitching after placement
# ============================================================================

source flow/common.tcl

read_db $stage_dir/place.odb
read_constraints
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)

set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

source $scan_stitch_script

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------

# The scan inputs sit at the die corners, so the first wire of some chains
# crosses the partition and needs buffers for slew.
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage_timing scan

# ----------------------------------------------------------------------------
# Chain definitions
# ----------------------------------------------------------------------------

set scan_definitions $stage_dir/scan_chains.txt
source flow/scan_trace.tcl

# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------

set queue [list [list [[$block findBTerm scan_en] getNet] 0]]
set buffers 0
set sinks 0
set depth 0
set widest 0
while {[llength $queue]} {
    lassign [lindex $queue 0] net level
    set queue [lrange $queue 1 end]
    set depth [expr {max($depth, $level)}]
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        incr loads
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            incr buffers
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [list [$output getNet] [expr {$level + 1}]]
                }
            }
        } else {
            incr sinks
        }
    }
    set widest [expr {max($widest, $loads)}]
}
set channel [open $stage_dir/scan_enable.rpt w]
puts $channel "scan_en sinks $sinks buffers $buffers levels $depth largest_fanout $widest"
close $channel

run_hook scan

write_db $stage_dir/scan.odb
write_def $stage_dir/scan.def
