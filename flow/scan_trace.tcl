# ============================================================================
# scan_trace.tcl : trace the scan chains and write their definitions
# ============================================================================

# Expects scan_chains, scan_cell_pattern, scan_balance_max, sync_first_stages
# and scan_definitions (the output file).

set block [ord::get_db_block]

# Timing repair may resize a cell or swap it to another threshold voltage:
# the name up to its drive strength gives the function.
proc same_cell {master reference} {
    expr {[regsub {x[0-9p]+f?_.*$} $master ""] eq [regsub {x[0-9p]+f?_.*$} $reference ""]}
}

# Scan inputs reached from a net through buffers and inverters, each with the
# number of inversions on the way.
proc scan_targets {net inversions} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[string match {scan_out\[*} [$bterm getName]]} {
            lappend found [list port [$bterm getName] $inversions]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[[$inst getMaster] isBlock]} {
            if {[string match {scan_in\[*} $pin]} {
                lappend found [list block $iterm $inversions]
            }
        } elseif {[info exists ::scan_lockup] && [same_cell $master $::scan_lockup]} {
            if {$pin eq "D"} {
                lappend found [list lockup $inst $inversions]
            }
        } elseif {[regexp $::scan_cell_pattern $master]} {
            if {$pin eq "SI"} {
                lappend found [list cell $inst $inversions]
            }
        } elseif {[info exists ::scan_part_gate] && [same_cell $master $::scan_part_gate]} {
            if {$pin eq "A"} {
                lappend found {*}[scan_targets [[$inst findITerm Y] getNet] $inversions]
            }
        } elseif {[regexp {^(BUF|HB)} $master] || [regexp {^(INV|CKINV)} $master]} {
            set step [regexp {^(INV|CKINV)} $master]
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[scan_targets [$output getNet] [expr {$inversions + $step}]]
                }
            }
        }
    }
    return $found
}

proc scan_fail {message} {
    error "scan_trace.tcl: $message"
}

# Segments of a hardened partition, from its own chain definitions
proc read_segments {file} {
    set channel [open $file]
    set heads {}
    set lists {}
    set chain ""
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^chain (\d+) \S+ \S+ cells (\d+) inverting (\d)$} $line -> chain cells inverting]} {
            dict set heads $chain [list $cells $inverting]
            dict set lists $chain {}
        } elseif {[regexp {^\s+\d+ (\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\d+)$} $line -> name master in out inversions]} {
            dict lappend lists $chain [list $name $master $in $out $inversions]
        } elseif {$line ni {"" "end"} && ![regexp {^(#|design |chains )} $line]} {
            close $channel
            scan_fail "$file: cannot read '$line'"
        }
    }
    close $channel
    set segments {}
    dict for {chain head} $heads {
        lassign $head cells inverting
        set elements [dict get $lists $chain]
        if {[llength $elements] != $cells} {
            scan_fail "$file: chain $chain lists [llength $elements] of $cells cells"
        }
        dict set segments $chain [dict create cells $cells inverting $inverting elements $elements]
    }
    return $segments
}

set segments {}
if {[info exists ::env(SCAN_SEGMENTS)]} {
    set segments [read_segments $::env(SCAN_SEGMENTS)]
}

# ----------------------------------------------------------------------------
# Trace from each scan input
# ----------------------------------------------------------------------------

set traced {}
set lengths {}
set lines {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
        scan_fail "scan_in\[$chain\] is not connected"
    }
    set net [$scan_in getNet]
    set inversions 0
    set elements {}
    set cells 0
    set last_cell ""
    while 1 {
        set targets [scan_targets $net $inversions]
        if {[llength $targets] != 1} {
            scan_fail "chain $chain reaches [llength $targets] scan inputs after [llength $elements] elements"
        }
        lassign [lindex $targets 0] kind object inversions
        if {$kind eq "port"} {
            if {$object ne "scan_out\[$chain\]"} {
                scan_fail "chain $chain ends at $object"
            }
            break
        }
        if {$kind eq "lockup"} {
            lappend elements [list [$object getName] [[$object getMaster] getName] D Q $inversions]
            set net [[$object findITerm Q] getNet]
            if {$net eq "NULL"} {
                scan_fail "chain $chain stops at [$object getName]"
            }
            continue
        }
        if {$kind eq "block"} {
            set partition [[$object getInst] getName]
            regexp {scan_in\[(\d+)\]} [[$object getMTerm] getName] -> segment
            if {![dict exists $segments $segment]} {
                scan_fail "chain $chain enters $partition segment $segment, which has no definition"
            }
            set definition [dict get $segments $segment]
            foreach element [dict get $definition elements] {
                lassign $element name master in out offset
                lappend elements [list "$partition/$name" $master $in $out [expr {$inversions + $offset}]]
            }
            incr cells [dict get $definition cells]
            set inversions [expr {$inversions + [dict get $definition inverting]}]
            set last_cell "$partition/[lindex [dict get $definition elements] end 0]"
            set net [[[$object getInst] findITerm "scan_out\[$segment\]"] getNet]
            if {$net eq "NULL"} {
                scan_fail "chain $chain stops at $partition/scan_out\[$segment\]"
            }
            continue
        }
        set name [$object getName]
        if {[dict exists $traced $name]} {
            scan_fail "chain $chain passes $name a second time"
        }
        dict set traced $name $chain
        lappend elements [list $name [[$object getMaster] getName] SI QN $inversions]
        set net [[$object findITerm QN] getNet]
        incr inversions
        incr cells
        set last_cell $name
        if {$net eq "NULL"} {
            scan_fail "chain $chain stops at $name"
        }
    }
    foreach pattern $sync_first_stages {
        if {[string match $pattern $last_cell]} {
            scan_fail "chain $chain ends on synchronizer stage $last_cell"
        }
    }
    lappend lengths $cells
    lappend lines [list $chain $cells [expr {$inversions % 2}] $elements]
}

# ----------------------------------------------------------------------------
# Coverage and balance
# ----------------------------------------------------------------------------

set missing 0
foreach inst [$block getInsts] {
    if {[regexp $scan_cell_pattern [[$inst getMaster] getName]]} {
        if {![dict exists $traced [$inst getName]]} {
            incr missing
        }
    }
}
if {$missing} {
    scan_fail "$missing scan cells are in no chain"
}

set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set spread [expr {double($longest - $shortest) / $longest}]
if {$spread > $scan_balance_max} {
    scan_fail "chains of $shortest to $longest cells differ by [format %.2f [expr {100 * $spread}]]%"
}

# ----------------------------------------------------------------------------
# Chain definitions
# ----------------------------------------------------------------------------

set channel [open $scan_definitions w]
puts $channel "# [file tail $scan_definitions] : scan chains of [$block getName], written by flow/scan_trace.tcl"
puts $channel "design [$block getName]"
puts $channel "chains $scan_chains"
foreach line $lines {
    lassign $line chain cells inverting elements
    puts $channel ""
    puts $channel "chain $chain scan_in\[$chain\] scan_out\[$chain\] cells $cells inverting $inverting"
    set position 0
    foreach element $elements {
        puts $channel [format "%5d %-60s %-22s %-2s %-2s %d" $position {*}$element]
        incr position
    }
    puts $channel "end"
}
close $channel

puts "scan_trace.tcl: [llength $lines] chains of $shortest to $longest cells,\
    spread [format %.3f [expr {100 * $spread}]]%, written to $scan_definitions"
