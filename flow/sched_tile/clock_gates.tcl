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

# ----------------------------------------------------------------------------
# Root buffer at the clock pin
# ----------------------------------------------------------------------------

# The port drives one buffer, and the root gates, the tree and the ungated
# registers hang on its output. Hung on the port itself, the root gates
# took the port's slew: the timing model's minimum period, which counts
# the largest slew that the clock pin allows (the last point of its clock
# tree tables), then read 970.3 ps against 910.9 ps for the tile's own
# paths (record 20, section 1).
# Behind the buffer that slew is common to launch and capture.
if {[clock_root_buffer] eq "NULL"} {
    set dbu  [$block getDbUnitsPerMicron]
    set root [insert_buffer -buffer_cell BUFx6f_ASAP7_75t_R \
                  -net [get_nets -of_objects [get_ports clk]] \
                  -location [list [expr {double($pin_x) / $dbu}] [expr {double([$core yMin]) / $dbu}]] \
                  -buffer_name clkbuf_root -net_name clkbuf_root_net]
}
set root_buffer [clock_root_buffer]
if {$root_buffer eq "NULL"} {
    utl::error FLW 916 "The root buffer at the clock pin was not put in."
}
set_dont_touch [get_cells [$root_buffer getName]]
[[$root_buffer findITerm Y] getNet] setSigType CLOCK

clock_pin_cells

# ----------------------------------------------------------------------------
# Box at the clock pin
# ----------------------------------------------------------------------------

# Every other row above the core's south edge, twelve cells a row 1.5 um
# apart, filled from the pin's column outwards
set cells      [concat [list $root_buffer] $gates $registers]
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

utl::info FLW 913 "Moved the root buffer, [llength $gates] clock gates and [llength $registers] ungated registers to the clock pin."
