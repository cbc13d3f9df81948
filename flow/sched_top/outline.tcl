# ----------------------------------------------------------------------------
# outline.tcl
# Die and core sized from the tile's abstract
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] geometry.tcl]

lassign [master_size sched_tile] tile_width tile_height
set spine_height [derived_spine_height]
set column_pitch [derived_column_pitch $tile_width]
set array_width [expr {3 * $column_pitch + $tile_width}]

# Two rows of tiles with the spine between them, and the margin at both
# edges. North tiles start on a row boundary.
set north_y [snap_up [expr {$::fp_margin + $tile_height + $spine_height}] $::fp_row_height]
set die_height [snap_up [expr {$north_y + $tile_height + $::fp_margin}] $::fp_grid]

# A 2:1 outline, widened to the next width at which the bump columns fit.
# The end regions that it leaves beside the array hold the port registers,
# and equal ends put the channel between columns 1 and 2, where the clocks
# enter, at the die's centre.
set die_width [snap_up [expr {2 * $die_height}] $::fp_grid]
while {![bump_columns_fit $die_width]} {
  set die_width [expr {$die_width + $::fp_grid}]
}
if {$die_width < $array_width + 2 * $::fp_margin} {
  error "outline: the tile array ($array_width um) does not fit a 2:1 die"
}

set ::env(DIE_AREA)  [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $::fp_margin $::fp_margin \
  [expr {$die_width - $::fp_margin}] [expr {$die_height - $::fp_margin}]]

puts [format "outline: tile %.3f x %.3f um, spine %.2f um, column pitch %.3f um" \
  $tile_width $tile_height $spine_height $column_pitch]
puts [format "outline: die %.3f x %.3f um" $die_width $die_height]

# ----------------------------------------------------------------------------
# Barred cells
# ----------------------------------------------------------------------------

source $::env(PROJECT_ROOT)/flow/common/dont_use.tcl
