# ----------------------------------------------------------------------------
# write_netlist.tcl
# Netlist of a layout database, without physical cells
# ----------------------------------------------------------------------------

read_db $::env(LAYOUT_DB)

# Taps, fillers and decaps have no signal pin and stay out of the netlist
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] in {SIGNAL CLOCK}} {
                incr signals
            }
        }
        if {$signals == 0} {
            lappend physical [$master getName]
        }
    }
}

write_verilog -remove_cells $physical $::env(LAYOUT_NETLIST)
