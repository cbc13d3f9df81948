# ----------------------------------------------------------------------------
# held_nets.tcl
# Slew repair confined to the trees of held inputs
# ----------------------------------------------------------------------------

# repair_design takes no list of nets. Every other signal net is made
# dont_touch for the call and released after it, so that the margin on the
# held trees buys no buffers on the rest of the design, which the flow's own
# repairs keep to the limits. Nets that were dont_touch before stay so.

proc held_tree_nets {ports} {
    set block [ord::get_db_block]
    set queue {}
    foreach port $ports {
        set bterm [$block findBTerm $port]
        if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
            lappend queue [$bterm getNet]
        }
    }
    set found [dict create]
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $found [$net getName]]} {
            continue
        }
        dict set found [$net getName] $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
    return [dict values $found]
}

proc repair_held_trees {ports slew_margin cap_margin} {
    set block [ord::get_db_block]
    set tree [dict create]
    foreach net [held_tree_nets $ports] {
        dict set tree [$net getName] 1
    }

    # Everything else held
    set held {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net isDoNotTouch] || [dict exists $tree [$net getName]]} {
            continue
        }
        if {[$net getSigType] ne "SIGNAL"} {
            continue
        }
        $net setDoNotTouch 1
        lappend held $net
    }
    utl::info FLW 961 "Slew repair on [dict size $tree] nets behind [join $ports {, }], [llength $held] other nets held."

    repair_design -slew_margin $slew_margin -cap_margin $cap_margin

    foreach net $held {
        $net setDoNotTouch 0
    }
}
