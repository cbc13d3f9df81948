# ----------------------------------------------------------------------------
# recover_leakage.tcl
# Threshold voltages raised where setup slack is to spare
# ----------------------------------------------------------------------------

# Setup repair picks the low and super-low threshold cells wherever a path
# was short at that moment, and keeps them when later steps give the path
# slack again. Their leakage at TT counts in every power scenario, the idle
# and partial-load ones included. Tile run 14 held 2,788 SLVT cells, which
# leaked 36.3 uW of the tile's 52.7 uW by the Liberty tables, against
# 15.2 uW of 28.4 uW in run 13; with the rest this took the partial-load
# ratio from 34.8% to 35.4%.
#
# Each cell off the clock network that is LVT or SLVT is
# tried as RVT, and an SLVT cell that cannot be RVT as LVT. A trial stands
# if every pin of the cell keeps at least LEVEL_RECOVER_MARGIN ps of setup
# slack, on the global routes' estimate, and no less hold slack than the
# smaller of that margin and what it had; else the cell goes back. The
# cells that drive its inputs are held to the same terms, since a new input
# load slows every path through them: without that, tile run 15 lost 2.6 ps
# of setup on a path that the step had not touched. The
# flavours of a cell share its footprint and pins, so neither the placement
# nor the routes change. Registers take part: their setup and hold checks
# are among the slacks of their pins. Clock gates, latches and the cells
# of the clock tree keep their cells, since the tree's balance rests on
# them.
#   LEVEL_RECOVER_MARGIN  setup slack kept, in ps

source [file join [file dirname [info script]] held_nets.tcl]

proc leakage_pin_slacks {inst} {
    set worst_setup 1e30
    set worst_hold  1e30
    foreach pin [get_pins -of_objects $inst] {
        set setup [get_property $pin slack_max]
        set hold  [get_property $pin slack_min]
        if {$setup ne "" && $setup ne "INF" && $setup < $worst_setup} {
            set worst_setup $setup
        }
        if {$hold ne "" && $hold ne "INF" && $hold < $worst_hold} {
            set worst_hold $hold
        }
    }
    return [list $worst_setup $worst_hold]
}

# The cell's pins and the output pins that drive its inputs
proc leakage_watched_pins {inst} {
    set pins [get_pins -of_objects $inst]
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne ""} {
            foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
                lappend pins $driver
            }
        }
    }
    return $pins
}

proc leakage_slacks {pins} {
    set worst_setup 1e30
    set worst_hold  1e30
    foreach pin $pins {
        set setup [get_property $pin slack_max]
        set hold  [get_property $pin slack_min]
        if {$setup ne "" && $setup ne "INF" && $setup < $worst_setup} {
            set worst_setup $setup
        }
        if {$hold ne "" && $hold ne "INF" && $hold < $worst_hold} {
            set worst_hold $hold
        }
    }
    return [list $worst_setup $worst_hold]
}

proc recover_leakage {margin} {
    set block   [ord::get_db_block]
    set db      [ord::get_db]

    # Cells on the trees of the inputs that case analysis holds keep their
    # flavour. The timer gives those nets no slew, and in T39 a raised
    # buffer broke the slew limit of a tile's scan_en pin at sign-off.
    set held [dict create]
    foreach net [held_tree_nets {scan_en test_mode}] {
        dict set held [$net getName] 1
    }

    set tried   0
    set swapped 0
    set to_lvt  0
    set order {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name   [$master getName]
        if {![regexp {^(.*_ASAP7_75t_)(L|SL)$} $name -> stem flavour]} {
            continue
        }
        if {[string match ICG* $name] || [string match DHL* $name] || [string match DLL* $name]} {
            continue
        }
        set clock 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isOutputSignal] && $net ne "NULL" && \
                    ([$net getSigType] eq "CLOCK" || [dict exists $held [$net getName]])} {
                set clock 1
            }
        }
        if {$clock || [$inst isDoNotTouch]} {
            continue
        }
        set sta_inst [get_cells [$inst getName]]
        lassign [leakage_pin_slacks $sta_inst] setup hold
        if {$setup <= $margin} {
            continue
        }
        lappend order [list $setup [$inst getName] $stem $flavour $hold]
    }
    # Most slack first, so that the cells that can give most give first
    foreach entry [lsort -real -decreasing -index 0 $order] {
        lassign $entry before name stem flavour hold_before
        set sta_inst [get_cells $name]
        set original [get_property $sta_inst ref_name]
        set watched  [leakage_watched_pins $sta_inst]
        lassign [leakage_slacks $watched] setup_before hold_before
        set setup_floor [expr {min($margin, $setup_before)}]
        set hold_floor  [expr {min($margin, $hold_before)}]
        incr tried
        set kept ""
        set candidates [list ${stem}R]
        if {$flavour eq "SL"} {
            lappend candidates ${stem}L
        }
        foreach candidate $candidates {
            if {[$db findMaster $candidate] eq "NULL"} {
                continue
            }
            replace_cell $sta_inst $candidate
            lassign [leakage_pin_slacks $sta_inst] setup hold
            lassign [leakage_slacks $watched] setup_near hold_near
            if {$setup >= $margin && $hold >= $hold_floor \
                    && $setup_near >= $setup_floor && $hold_near >= $hold_floor} {
                set kept $candidate
                break
            }
            replace_cell $sta_inst $original
        }
        if {$kept ne ""} {
            incr swapped
            if {[string match *_L $kept]} {
                incr to_lvt
            }
        }
    }
    utl::info FLW 961 "Leakage recovery: $tried cells tried, $swapped given a higher threshold voltage ($to_lvt of them LVT), at a setup margin of $margin ps."
}

estimate_parasitics -global_routing
recover_leakage $::env(LEVEL_RECOVER_MARGIN)
