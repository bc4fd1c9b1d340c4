# ============================================================================
# clock_trunk.tcl : trunk layers for the top clock tree
# ============================================================================

# Every clock net above the leaves, from the pin at the southwest corner to
# the partitions and the top's clusters, is kept to the trunk layers. Only
# a level that sets clock_trunk_layers has a trunk.
if {[info exists ::clock_trunk_layers]} {
    set trunk_nets {}
    set queue [list [[[ord::get_db_block] findBTerm $::clock_pin] getNet]]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set next {}
        set leaf 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            } elseif {![[$inst getMaster] isBlock]} {
                set leaf 1
            }
        }
        if {!$leaf} {
            lappend trunk_nets [$net getName]
            lappend queue {*}$next
        }
    }
    set_net_routing -layers $::clock_trunk_layers [get_nets $trunk_nets]
    puts "clock_trunk.tcl: [llength $trunk_nets] clock nets on $::clock_trunk_layers"
}
