# ----------------------------------------------------------------------------
# clock_gates.tcl
# Clock gates and ungated registers moved to the clock pin
# ----------------------------------------------------------------------------

# The tree that always toggles reaches only the clock gates and the few
# registers on the ungated clock. Placed by their logic, these were spread
# over the whole tile, and the leaf buffers of that tree took about half of
# an idle tile's power. Here they are moved into a box at the clock pin
# after global placement. clock_gates_freeze.tcl makes them legal and fixes
# them before detailed placement, which would otherwise pull them back to
# their loads.

source [file join [file dirname [info script]] clock_gate_cells.tcl]

set block [ord::get_db_block]
set core  [$block getCoreArea]
lassign [[$block findBTerm clk] getFirstPinLocation] found pin_x pin_y

clock_pin_cells

# ----------------------------------------------------------------------------
# Box at the clock pin
# ----------------------------------------------------------------------------

# Every other row above the core's south edge, twelve cells a row 1.5 um
# apart, filled from the pin's column outwards
set cells      [concat $gates $registers]
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set per_row    12
set pitch_x    [expr {7 * $site_width}]

set index 0
foreach inst $cells {
    set column [expr {$index % $per_row}]
    set row    [expr {$index / $per_row}]
    set offset [expr {($column % 2 == 0 ? 1 : -1) * (($column + 1) / 2) * $pitch_x}]
    set x [expr {$pin_x + $offset}]
    set y [expr {[$core yMin] + (2 * $row + 1) * $row_height}]
    set x [expr {max([$core xMin], min($x, [$core xMax] - [[$inst getMaster] getWidth]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr index
}

# Their scan enable pins leave the tree that the chain stitching built for
# their old places and join the port's net, which starts beside them. The
# scan enable repair before detailed placement then buffers that net.
set scan_enable [[$block findBTerm scan_en] getNet]
foreach inst $cells {
    set pin [$inst findITerm SE]
    if {$pin ne "NULL"} {
        $pin disconnect
        $pin connect $scan_enable
    }
}

utl::info FLW 913 "Moved [llength $gates] clock gates and [llength $registers] ungated registers to the clock pin."
