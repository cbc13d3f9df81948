# ----------------------------------------------------------------------------
# floorplan.tcl
# Tile array and SRAMs
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] geometry.tcl]

# ----------------------------------------------------------------------------
# Sizes
# ----------------------------------------------------------------------------

lassign [master_size sched_tile] tile_width tile_height
lassign [master_size fakeram7_64x256] sram_width sram_height
lassign [die_box] die_x0 die_y0 die_x1 die_y1

set spine_height [derived_spine_height]
set column_pitch [derived_column_pitch $tile_width]
set array_width [expr {3 * $column_pitch + $tile_width}]
set array_x [snap_near [expr {($die_x1 - $array_width) / 2}] $::fp_tile_step]

# ----------------------------------------------------------------------------
# Tiles
# ----------------------------------------------------------------------------

# Tile k and tile k+4 share column k. The tile's pins are on its south edge,
# so the north row stays R0 and the south row is mirrored (MX) to face the
# spine.
if {[master_pin_edges sched_tile] != "south"} {
  error "floorplan: the tile's signal pins lie on [master_pin_edges sched_tile], not on the south edge alone"
}
set south_y $::fp_margin
set north_y [snap_up [expr {$south_y + $tile_height + $spine_height}] $::fp_row_height]

set tiles [tiles_by_index]
for {set column 0} {$column < 4} {incr column} {
  set x [expr {$array_x + $column * $column_pitch}]
  place_macro -macro_name [[lindex $tiles $column] getName] \
    -location [list $x $north_y] -orientation R0 -exact
  place_macro -macro_name [[lindex $tiles [expr {$column + 4}]] getName] \
    -location [list $x $south_y] -orientation MX -exact
}

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------

# One SRAM a class, in pairs on the spine's axis, the first pair under
# column 3, where the fewest wires cross, and a third under column 2. Pins
# are on the macro's left edge, so the west SRAM of a pair is mirrored (MY)
# and the pin edges face each other across the sweep logic. A lone SRAM takes
# the west place, and its pins face east to the sweep logic.
set spine_axis [expr {($south_y + $tile_height + $north_y) / 2}]
set sram_y [snap_near [expr {$spine_axis - $sram_height / 2}] [layer_pitch M4]]

set srams [srams_by_name]
if {[llength $srams] < 1 || [llength $srams] > 3} {
  error "expected 1 to 3 fakeram7_64x256 instances, found [llength $srams]"
}
for {set index 0} {$index < [llength $srams]} {incr index} {
  set column [sram_column $index]
  set centre [expr {$array_x + $column * $column_pitch + $tile_width / 2}]
  if {$index % 2 == 0} {
    set x [snap_near [expr {$centre - $::fp_sram_gap / 2 - $sram_width}] $::fp_site_width]
    set orientation MY
  } else {
    set x [snap_near [expr {$centre + $::fp_sram_gap / 2}] $::fp_site_width]
    set orientation R0
  }
  place_macro -macro_name [[lindex $srams $index] getName] \
    -location [list $x $sram_y] -orientation $orientation -exact
}

foreach inst [concat $tiles $srams] {
  $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] pins.tcl]
