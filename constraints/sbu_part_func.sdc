# ============================================================================
# sbu_part_func.sdc : partition constraints, functional mode
# ============================================================================

# Units are ps and fF, as in the ASAP7 libraries.

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Core clock
# ----------------------------------------------------------------------------

set core_period 833

create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ----------------------------------------------------------------------------
# Mode controls
# ----------------------------------------------------------------------------

# The BIST collars stay on the functional ports in this mode.
set_case_analysis 0 [get_ports bist_en]
# Test mode is set only by the TAP's SCAN instruction.
set_case_analysis 0 [get_ports test_mode]
# Scan shift is off, so flops and clock gates take their functional inputs.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Boundary drive and load
# ----------------------------------------------------------------------------

# Timing views are written from this file with SBU_VIEW_SDC set, because
# write_timing_model would count the driving cell into every arc.
if {![info exists ::env(SBU_VIEW_SDC)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Partition ports
# ----------------------------------------------------------------------------

# Every partition port is registered on both sides, so each side gets 40%
# of the period.
set port_budget 333

set data_inputs [all_inputs -no_clocks]
set outside [at_mean_arrival clk]

set_input_delay  {*}$outside -max $port_budget $data_inputs
set_input_delay  {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max $port_budget [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The macros have only a typical view, so they get twice the derate.
foreach macro {fakeram_256x128 fakeram7_64x256 fakeregfile_64x64} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$macro]
}
