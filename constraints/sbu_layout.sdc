# ============================================================================
# sbu_layout.sdc : top-level constraints for the layout stages
# ============================================================================

# The layout stages read the flow's constraints and, once the scan stage has
# stitched the chains, one exception on the chains' way into the partitions.

source [file join [file dirname [info script]] sbu_flow.sdc]

# ----------------------------------------------------------------------------
# Scan gates at the partitions' scan inputs
# ----------------------------------------------------------------------------

# Each chain enters its partition through a lockup latch on the launching top
# register's leaf and an AND gate whose other input is scan_en. With scan_en
# at 0 the gate's output is 0 whatever its A input does, so a path through A
# carries data only with scan_en at 1, which is shift under the 10 ns scan
# clock; the shift mode times these paths at that period at sign-off, and the
# other modes hold scan_en at 0. Against the functional clock the latch opens
# half a period after the top's late leaves, and the path into the
# partition's early clock cannot fit, so its setup is left out of layout
# while its hold and slew are still repaired.
set scan_gate_inputs [get_pins -quiet scan_gate_*_in/A]
if {[llength $scan_gate_inputs]} {
    set_false_path -setup -through $scan_gate_inputs
}
