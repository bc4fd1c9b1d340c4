# ============================================================================
# scan_swap.tcl : replace DFFHQN flops by their SDFH scan twins
# ============================================================================

set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "scan_swap.tcl: no scan_en net in $level"
}

# Registers kept out of the chains stay plain flops, so that scan_en never
# reaches them.
set kept 0
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt]} {
        continue
    }
    set excluded 0
    foreach pattern $scan_exclude {
        if {[string match $pattern [$inst getName]]} {
            set excluded 1
        }
    }
    if {$excluded} {
        incr kept
        continue
    }
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }

    # Both cells store the same value on QN. Until the chains are stitched,
    # each scan input reads its own flop, so no input floats.
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    set loop_net [dict get $nets QN]
    if {$loop_net eq "NULL"} {
        set loop_net [dict get $nets D]
    }
    [$scan_flop findITerm SI] connect $loop_net
    incr swapped
}

global_connect
puts "scan_swap.tcl: $swapped flops swapped to scan flops, $kept kept out"
