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

# Fills the lists gates and registers in the caller
proc clock_pin_cells {} {
    upvar 1 gates gates registers registers
    set block [ord::get_db_block]
    set clock_pin [$block findBTerm clk]
    if {$clock_pin eq "NULL"} {
        utl::error FLW 911 "The tile has no clk port."
    }
    set gates     {}
    set registers {}
    foreach iterm [[$clock_pin getNet] getITerms] {
        set inst   [$iterm getInst]
        set master [$inst getMaster]
        if {[string match ICG* [$master getName]]} {
            lappend gates $inst
        } elseif {[$master isSequential] && ![stays_in_place [$inst getName]]} {
            lappend registers $inst
        }
    }
    if {[llength $gates] == 0} {
        utl::error FLW 912 "No clock gate hangs on the tile's clk net."
    }
}
