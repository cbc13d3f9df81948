# ----------------------------------------------------------------------------
# clock_gate_cells.tcl
# Clock gates and ungated registers of the tile
# ----------------------------------------------------------------------------

# The phase and tile reset registers are left out, because they fan out to
# the whole tile.
proc stays_in_place {name} {
    return [expr {[string match {u_spine_port.phase*} $name] ||
                  [string match {u_spine_port.tile_reset*} $name]}]
}

# A root gate drives other gates. The gates and registers on its output net
# join the box, or they would be placed by their logic across the tile.
proc side_root {net} {
    foreach iterm [$net getITerms] {
        if {[string match ICG* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
            return 1
        }
    }
    return 0
}

# The clock port drives one root buffer, clock_gates.tcl puts it in. Its
# output is the net on which the root gates hang. Returns the buffer, or
# NULL before it is put in.
proc clock_root_buffer {} {
    set block [ord::get_db_block]
    set clock_pin [$block findBTerm clk]
    if {$clock_pin eq "NULL"} {
        utl::error FLW 911 "The tile has no clk port."
    }
    set loads [[$clock_pin getNet] getITerms]
    if {[llength $loads] == 1} {
        set inst [[lindex $loads 0] getInst]
        if {[string match clkbuf_root* [$inst getName]]} {
            return $inst
        }
    }
    return NULL
}

proc clock_root_net {} {
    set buffer [clock_root_buffer]
    if {$buffer eq "NULL"} {
        return [[[ord::get_db_block] findBTerm clk] getNet]
    }
    return [[$buffer findITerm Y] getNet]
}

# Fills the lists gates and registers in the caller
proc clock_pin_cells {} {
    upvar 1 gates gates registers registers
    set root      [clock_root_net]
    set gates     {}
    set registers {}
    set nets      [list $root]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            set inst   [$iterm getInst]
            set master [$inst getMaster]
            if {[string match ICG* [$master getName]]} {
                if {[lsearch -exact $gates $inst] < 0 && [[$iterm getMTerm] getName] eq "CLK"} {
                    lappend gates $inst
                    if {$net eq $root} {
                        set output [[$inst findITerm GCLK] getNet]
                        if {$output ne "NULL" && [side_root $output]} {
                            lappend nets $output
                        }
                    }
                }
            } elseif {[$master isSequential] && ![stays_in_place [$inst getName]]} {
                lappend registers $inst
            }
        }
    }
    if {[llength $gates] == 0} {
        utl::error FLW 912 "No clock gate hangs on the tile's clk net."
    }
}
