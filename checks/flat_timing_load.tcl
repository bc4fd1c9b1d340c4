# ============================================================================
# flat_timing_load.tcl : both levels linked flat for one mode and corner
# ============================================================================

set mode       $::env(FLAT_MODE)
set corner     $::env(FLAT_CORNER)
set stage_dir  $::env(STAGE_DIR)
set instances  $::env(FLAT_INSTANCES)
set top_spef   $::env(FLAT_TOP_SPEF)
set propagated [expr {$::env(FLAT_CLOCKS) eq "propagated"}]

# Level of a pin: top, or the partition instance that holds it.
proc pin_level {name} {
    set head [lindex [split $name /] 0]
    if {[lsearch -exact $::instances $head] >= 0} {
        return $head
    }
    return top
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}

# The memories have one view, which serves both corners.
foreach lib [concat $::env(CELL_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
}

# ----------------------------------------------------------------------------
# Netlists and parasitics
# ----------------------------------------------------------------------------

read_verilog $::env(FLAT_PART_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design -hier sbu

foreach instance $instances {
    if {[llength [get_cells -quiet $instance]] != 1} {
        error "flat_timing_load.tcl: instance $instance is not in the top netlist"
    }
}

if {$top_spef ne ""} {
    read_spef $top_spef
}
foreach instance $instances {
    read_spef -path $instance $::env(FLAT_PART_SPEF)
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The top's port budgets count from the mean clock arrival at the top's own
# registers, as in the top's sign-off, where the partitions are macros. The
# register query is narrowed to the top while the SDC is read, because the
# partitions' registers outnumber the top's four to one and would set that
# mean.
rename all_registers flat_all_registers
proc all_registers {args} {
    set pins {}
    foreach pin [flat_all_registers {*}$args] {
        if {[pin_level [get_full_name $pin]] eq "top"} {
            lappend pins $pin
        }
    }
    return $pins
}

# Clock-path slew limits are recorded as the SDC sets them.
set slew_limits {}
rename set_max_transition flat_set_max_transition
proc set_max_transition {args} {
    if {"-clock_path" in $args} {
        set value [lsearch -inline -regexp $args {^[0-9.]+$}]
        foreach object [lindex $args end] {
            lappend ::slew_limits [get_name $object] $value
        }
    }
    flat_set_max_transition {*}$args
}

set ::clock_tree_built $propagated
source /opt/signoff/sdc.tcl
read_sdc $::env(SDC_FILE)

rename all_registers ""
rename flat_all_registers all_registers
rename set_max_transition ""
rename flat_set_max_transition set_max_transition

# The partitions' own mode controls hold registers inside them, which the
# top's case analysis cannot reach through the boundary registers, so each
# one is applied to every instance. A port's value goes on the cells that the
# port drives.
set part_sdc $::env(FLAT_PART_SDC)
if {$part_sdc ne ""} {
    set channel [open $part_sdc]
    set part_text [read $channel]
    close $channel
    set pattern {^\s*set_case_analysis\s+(\S+)\s+\[get_(pins|ports)\s+(\S+)\]}
    foreach {line value kind name} [regexp -all -inline -line $pattern $part_text] {
        foreach instance $instances {
            set pins {}
            if {$kind eq "pins"} {
                set pins [get_pins -quiet $instance/$name]
            } else {
                foreach pin [get_pins -quiet -of_objects [get_nets -quiet $instance/$name]] {
                    set pin_name [get_full_name $pin]
                    if {[get_property $pin direction] eq "input" && [pin_level $pin_name] eq $instance
                            && $pin_name ne "$instance/$name"} {
                        lappend pins $pin
                    }
                }
            }
            if {![llength $pins]} {
                error "flat_timing_load.tcl: $line matches nothing in $instance"
            }
            set_case_analysis $value $pins
        }
    }
}

if {$propagated} {
    set_propagated_clock [all_clocks]
}

# A top SPEF whose names miss the netlist leaves the top's nets bare, so the
# count of drivers without parasitics goes into every report.
with_output_to_variable annotation {report_parasitic_annotation}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    error "flat_timing_load.tcl: no count of unannotated drivers"
}

# ----------------------------------------------------------------------------
# Input header
# ----------------------------------------------------------------------------

proc write_header {channel} {
    puts $channel [format "%-14s %s" mode $::mode]
    puts $channel [format "%-14s %s" corner $::corner]
    puts $channel [format "%-14s %s" top_netlist $::env(FLAT_TOP_NETLIST)]
    puts $channel [format "%-14s %s" top_spef [expr {$::top_spef eq "" ? "none" : $::top_spef}]]
    puts $channel [format "%-14s %s" part_netlist $::env(FLAT_PART_NETLIST)]
    puts $channel [format "%-14s %s" part_spef $::env(FLAT_PART_SPEF)]
    puts $channel [format "%-14s %s" instances $::instances]
    puts $channel [format "%-14s %s" part_sdc [expr {$::part_sdc eq "" ? "none" : $::part_sdc}]]
    puts $channel [format "%-14s %s" clocks $::env(FLAT_CLOCKS)]
    puts $channel [format "%-14s %s" unannotated $::unannotated]
}

