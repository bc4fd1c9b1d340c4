# ============================================================================
# views_readback.tcl : top's LEF and Liberty read as a chip
# ============================================================================

set view_dir     $::env(VIEW_DIR)
set readback_dir $::env(READBACK_DIR)
set corner       $::env(READBACK_CORNER)
puts "views_readback.tcl: corner $corner"

# Any view that cannot be read ends the session with a failure.
proc readback_fail {message} {
    puts "views_readback.tcl: FAIL $message"
    exit 1
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $view_dir/sbu.lef] {
    if {[catch {read_lef $lef} message]} {
        readback_fail "read_lef $lef: $message"
    }
}
set master [[ord::get_db] findMaster sbu]
if {$master eq "NULL"} {
    readback_fail "$view_dir/sbu.lef defines no macro sbu"
}
puts "views_readback.tcl: macro sbu [expr {[$master getWidth] / 1000.0}] x\
    [expr {[$master getHeight] / 1000.0}] um, [llength [$master getMTerms]] pins,\
    class [$master getType]"

# One corner a session: the cell libraries and the top's view of that corner.
foreach lib [concat $::env(CELL_LIBS) $view_dir/sbu_$corner.lib] {
    if {[catch {read_liberty $lib} message]} {
        readback_fail "read_liberty $lib: $message"
    }
}
if {[get_lib_cells -quiet */sbu] eq ""} {
    readback_fail "$view_dir/sbu_$corner.lib has no cell sbu"
}

if {[catch {read_verilog $readback_dir/sbu_chip.v; link_design sbu_chip} message]} {
    readback_fail "netlist: $message"
}
if {[get_cells -quiet u_sbu] eq "" || [get_property [get_cells u_sbu] ref_name] ne "sbu"} {
    readback_fail "u_sbu is not linked to sbu"
}

# ----------------------------------------------------------------------------
# Functional constraints at the chip's pins
# ----------------------------------------------------------------------------

# The mode file's clocks and mode controls name inner pins, which the timing
# model does not have, so the clocks are created here and the interface
# files are sourced from the view folder as they are.
set sbu_mode    func
set scan_mode   0
set clk_period  833
set tck_period  20000

create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name tck -period $tck_period [get_ports tck]
set_propagated_clock [all_clocks]

# The chip's registers on each side of a port are clocked from the same spine
# at the unit's mean register arrival, from which the budgets count. axi_clk
# stands for the divided clock that the AXI master sees on axi_clk_out. The
# model has no arc from clk to axi_clk_out, so the mean arrival at the AXI
# registers is taken for that pin's.
source $::env(READBACK_ARRIVAL)
create_clock -name clk_chip -period $clk_period
create_clock -name axi_clk -period [expr {2 * $clk_period}]
create_clock -name tck_chip -period $tck_period
set_clock_latency -source $mean_arrival(clk) [get_clocks clk_chip]
set_clock_latency -source $mean_arrival(axi_clk) [get_clocks axi_clk]
set_clock_latency -source $mean_arrival(tck) [get_clocks tck_chip]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

proc at_mean_arrival {clock} {
    return [dict get {clk {-clock clk_chip} axi_clk_out {-clock axi_clk} tck {-clock tck_chip}} $clock]
}

# Scan shift is off in the functional mode.
set_case_analysis 0 [get_ports scan_en]

set top_dir $view_dir/constraints/top
foreach file {boundary streams results axi tap scan resets crossings} {
    if {[catch {source [file join $top_dir $file.sdc]} message]} {
        readback_fail "$file.sdc: $message"
    }
}

# The model times the AXI registers from its clk pin, since the divider is
# inside it, so each AXI transfer gets the two clk cycles of one axi_clk
# cycle.
set_multicycle_path -setup -end 2 -from [get_clocks axi_clk] -to [get_clocks clk]
set_multicycle_path -hold -end 1 -from [get_clocks axi_clk] -to [get_clocks clk]
set_multicycle_path -setup -start 2 -from [get_clocks clk] -to [get_clocks axi_clk]
set_multicycle_path -hold -start 1 -from [get_clocks clk] -to [get_clocks axi_clk]

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

puts "views_readback.tcl: check_setup"
check_setup -verbose
puts "views_readback.tcl: setup"
report_checks -path_delay max -group_path_count 3 -digits 1
puts "views_readback.tcl: hold"
report_checks -path_delay min -group_path_count 3 -digits 1
report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ----------------------------------------------------------------------------
# Other corners and the partition
# ----------------------------------------------------------------------------

# These are read after the timing, so that they change none of it, and a view
# among them that cannot be read fails the session as well.
set part_dir $::env(PART_VIEW_DIR)
set other_libs {}
foreach view_corner {slow fast typ} {
    if {$view_corner ne $corner} {
        lappend other_libs $view_dir/sbu_$view_corner.lib
    }
}
foreach lib [concat $other_libs \
        $part_dir/sbu_part_slow.lib $part_dir/sbu_part_fast.lib $part_dir/sbu_part_typ.lib] {
    if {[catch {read_liberty $lib} message]} {
        readback_fail "read_liberty $lib: $message"
    }
}
if {[catch {read_lef $part_dir/sbu_part.lef} message] || [[ord::get_db] findMaster sbu_part] eq "NULL"} {
    readback_fail "read_lef $part_dir/sbu_part.lef: no macro sbu_part"
}
puts "views_readback.tcl: done"
