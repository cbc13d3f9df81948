# ----------------------------------------------------------------------------
# clock_gates_freeze.tcl
# Clock gates at the clock pin made legal and fixed
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] clock_gate_cells.tcl]

clock_pin_cells

# The scan enable reaches all of them in one spot, and its tree is
# repaired for slew before they are made legal
estimate_parasitics -placement
source [file join [file dirname [info script]] .. common scan_enable.tcl]

# The whole design is legalized once here, then the cells at the pin are
# fixed, so that the stock detailed placement and its wire-length pass
# leave them where they are
detailed_placement
set root_buffer [clock_root_buffer]
if {$root_buffer eq "NULL"} {
    utl::error FLW 917 "The tile's clock port has no root buffer."
}
foreach inst [concat [list $root_buffer] $gates $registers] {
    $inst setPlacementStatus FIRM
}

utl::info FLW 915 "Fixed [llength $gates] clock gates and [llength $registers] ungated registers at the clock pin."
