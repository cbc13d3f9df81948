# ----------------------------------------------------------------------------
# outline.tcl
# Die and core sized from the tile's abstract
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] geometry.tcl]

lassign [master_size sched_tile] tile_width tile_height
lassign [derived_die $tile_width $tile_height] die_width die_height

set ::env(DIE_AREA)  [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $::fp_margin $::fp_margin \
  [expr {$die_width - $::fp_margin}] [expr {$die_height - $::fp_margin}]]

puts [format "outline: tile %.3f x %.3f um, spine %.2f um, column pitch %.3f um" \
  $tile_width $tile_height [derived_spine_height] [derived_column_pitch $tile_width]]
puts [format "outline: die %.3f x %.3f um" $die_width $die_height]

# ----------------------------------------------------------------------------
# Barred cells
# ----------------------------------------------------------------------------

source $::env(PROJECT_ROOT)/flow/common/dont_use.tcl
