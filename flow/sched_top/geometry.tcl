# ----------------------------------------------------------------------------
# geometry.tcl
# Shared floorplan queries and grid arithmetic
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Units and grids
# ----------------------------------------------------------------------------

proc fp_block {} {
  return [ord::get_db_block]
}

proc fp_dbu {} {
  return [[[ord::get_db] getTech] getDbUnitsPerMicron]
}

proc to_um {value} {
  return [expr {double($value) / [fp_dbu]}]
}

proc to_dbu {value} {
  return [expr {round($value * [fp_dbu])}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

proc snap_near {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

proc layer_pitch {name} {
  set layer [[[ord::get_db] getTech] findLayer $name]
  return [to_um [$layer getPitch]]
}

# Row height and site width of the standard-cell rows
set ::fp_row_height  0.270
set ::fp_site_width  0.054

# Tiles go on a 0.432 um step in x, the common multiple of the site (0.054)
# and the M3 (0.036) and M5 (0.048) pitches, so that the tile's pins stay on
# the top's tracks. The outline uses 2.16 um, the common multiple of the row
# (0.27) and the M4 pitch (0.048). SRAMs sit on the M4 pitch in y, which keeps
# their M4 pins on track.
set ::fp_tile_step   0.432
set ::fp_grid        2.160

# ----------------------------------------------------------------------------
# Floorplan constants
# ----------------------------------------------------------------------------

set ::fp_margin           2.160
set ::fp_channel_max      10.0
set ::fp_sram_gap         15.0
set ::fp_spine_keepout    2.160
set ::fp_tile_side_keepout 1.080
set ::fp_sram_keepout     2.160
set ::fp_sram_pin_keepout 1.080

# Bumps of 20 um on a 50 um pitch; each rail needs a column within 75 um of
# both ends of the die.
set ::fp_bump_pitch       50.0
set ::fp_bump_width       20.0
set ::fp_rail_reach       75.0

# Centre lines of the M9 straps under a bump column, from its centre
set ::fp_m9_straps        {-4.5 0.0 4.5}

# M7 straps: VDD and VSS half a pitch apart, the first VDD centre line this
# far from the core's west edge. Pins on M7 keep clear of them.
set ::fp_m7_width         0.544
set ::fp_m7_pitch         10.8
set ::fp_m7_offset        1.080

# Vertical M7 tracks start this far from the die's west edge
set ::fp_m7_track         0.016

# ----------------------------------------------------------------------------
# Derived sizes
# ----------------------------------------------------------------------------

# The spine's height is set by the horizontal wires that cross its west end:
# the 640 lanes of the spine bus, the 704 status wires and the 73-bit age bus.
# Below M8 only M2, M4 and M6 run horizontally, and M2 is left to the cells'
# own wiring and rails. The global router keeps a quarter of each layer in
# reserve, and a fifth of the rest is left for local wiring and the M6 straps,
# so the buses may take 60% of the M4 and M6 tracks:
#   1417 / ((1/0.048 + 1/0.064) * 0.6) = 1417 / 21.9 = 64.8 um
proc derived_spine_height {} {
  set wires [expr {640 + 704 + 73}]
  set tracks_per_um [expr {1.0 / [layer_pitch M4] + 1.0 / [layer_pitch M6]}]
  return [snap_up [expr {$wires / ($tracks_per_um * 0.6)}] $::fp_grid]
}

# Column pitch: the widest step on the tile grid that keeps each channel
# within its limit.
proc derived_column_pitch {tile_width} {
  return [snap_down [expr {$tile_width + $::fp_channel_max}] $::fp_tile_step]
}

# Die: two rows of tiles with the spine between them and the margin at both
# edges, the north row on a row boundary. The width is the one nearest to
# twice the height, on the outline grid, at which the bump columns fit,
# narrower first at equal distance. The end regions that it leaves beside the
# array hold the port registers.
proc derived_die {tile_width tile_height} {
  set spine_height [derived_spine_height]
  set column_pitch [derived_column_pitch $tile_width]
  set array_width [expr {3 * $column_pitch + $tile_width}]
  set north_y [snap_up [expr {$::fp_margin + $tile_height + $spine_height}] $::fp_row_height]
  set height [snap_up [expr {$north_y + $tile_height + $::fp_margin}] $::fp_grid]
  set square [snap_up [expr {2 * $height}] $::fp_grid]
  set width ""
  for {set step 0} {$step < 100 && $width eq ""} {incr step} {
    foreach candidate [list [expr {$square - $step * $::fp_grid}] [expr {$square + $step * $::fp_grid}]] {
      if {$width eq "" && [bump_columns_fit $candidate]
          && $candidate >= $array_width + 2 * $::fp_margin} {
        set width $candidate
      }
    }
  }
  if {$width eq ""} {
    error "outline: no width near 2:1 fits the bump columns and the tile array ($array_width um)"
  }
  return [list $width $height]
}

# Bump columns lie on the 50 um pitch, centred on the die, an even number of
# them, so that the die's centre falls between two columns. The outermost
# column's bump must lie inside the die, and the column next to it, of the
# other rail, within reach of the edge: the outermost column is therefore 10
# to 25 um from the edge.
proc bump_columns_fit {width} {
  set outermost [expr {fmod($width / 2 - $::fp_bump_pitch / 2, $::fp_bump_pitch)}]
  return [expr {$outermost >= $::fp_bump_width / 2 - 1e-6 \
    && $outermost + $::fp_bump_pitch <= $::fp_rail_reach + 1e-6}]
}

proc bump_columns {x0 x1} {
  set centre [expr {($x0 + $x1) / 2}]
  set half_count [expr {int(floor((($x1 - $x0) / 2 - $::fp_bump_pitch / 2 \
    - $::fp_bump_width / 2) / $::fp_bump_pitch + 1e-9)) + 1}]
  set columns {}
  for {set column [expr {-$half_count}]} {$column < $half_count} {incr column} {
    lappend columns [expr {$centre + ($column + 0.5) * $::fp_bump_pitch}]
  }
  return $columns
}

# Bump rows lie on the same pitch, one of them on the die's centre line.
proc bump_rows {y0 y1} {
  set centre [expr {($y0 + $y1) / 2}]
  set half_count [expr {int(floor((($y1 - $y0) / 2 - $::fp_bump_width / 2) \
    / $::fp_bump_pitch + 1e-9))}]
  set rows {}
  for {set row [expr {-$half_count}]} {$row <= $half_count} {incr row} {
    lappend rows [expr {$centre + $row * $::fp_bump_pitch}]
  }
  return $rows
}

# Centre lines of the M7 straps between x0 and x1
proc m7_straps {x0 x1} {
  lassign [core_box] core_x0
  set half_pitch [expr {$::fp_m7_pitch / 2}]
  set first [expr {$core_x0 + $::fp_m7_offset}]
  set centres {}
  for {set x $first} {$x <= $x1 + $half_pitch} {set x [expr {$x + $half_pitch}]} {
    if {$x >= $x0 - $half_pitch} {
      lappend centres $x
    }
  }
  return $centres
}

# ----------------------------------------------------------------------------
# Object queries
# ----------------------------------------------------------------------------

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master == "NULL"} {
    error "master $name is not loaded"
  }
  return [list [to_um [$master getWidth]] [to_um [$master getHeight]]]
}

# Edges of a master that its signal pins touch
proc master_pin_edges {name} {
  set master [[ord::get_db] findMaster $name]
  set width [$master getWidth]
  set height [$master getHeight]
  set edges {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box yMin] == 0} {
          lappend edges south
        } elseif {[$box yMax] == $height} {
          lappend edges north
        } elseif {[$box xMin] == 0} {
          lappend edges west
        } elseif {[$box xMax] == $width} {
          lappend edges east
        } else {
          lappend edges inside
        }
      }
    }
  }
  return [lsort -unique $edges]
}

proc instances_of {master_name} {
  set found {}
  foreach inst [[fp_block] getInsts] {
    if {[[$inst getMaster] getName] == $master_name} {
      lappend found $inst
    }
  }
  return $found
}

# The index of a tile is the last number in its instance name (u_tile_3,
# u_tile[3] or u_tile\[3\] alike).
proc tile_index {inst} {
  if {![regexp {(\d+)\D*$} [$inst getName] -> index]} {
    error "no index in tile name [$inst getName]"
  }
  return $index
}

proc tiles_by_index {} {
  set tiles {}
  foreach inst [instances_of sched_tile] {
    lappend tiles [list [tile_index $inst] $inst]
  }
  set tiles [lsort -integer -index 0 $tiles]
  if {[llength $tiles] != 8} {
    error "expected 8 sched_tile instances, found [llength $tiles]"
  }
  set ordered {}
  foreach entry $tiles {
    lappend ordered [lindex $entry 1]
  }
  return $ordered
}

# Column under which SRAM i (of class i) lies: pairs from column 3 westward
proc sram_column {index} {
  return [expr {3 - $index / 2}]
}

# Pin edge of a placed SRAM: its pins are on the left edge of the macro, so
# a mirrored one (MY) shows them on its east side
proc sram_pin_edge {inst} {
  if {[$inst getOrient] in {MY R180}} {
    return east
  }
  return west
}

proc srams_by_name {} {
  set srams [lsort -dictionary -command compare_inst_names [instances_of fakeram7_64x256]]
  return $srams
}

proc compare_inst_names {a b} {
  return [string compare -nocase [$a getName] [$b getName]]
}

proc inst_box {inst} {
  set box [$inst getBBox]
  return [list [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]]
}

proc die_box {} {
  set box [[fp_block] getDieArea]
  return [list [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]]
}

proc core_box {} {
  set box [[fp_block] getCoreArea]
  return [list [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]]
}

# Spine: the band between the south row's pin edge and the north row's
# pin edge, across the tile array.
proc spine_box {} {
  set tiles [tiles_by_index]
  lassign [inst_box [lindex $tiles 0]] x0 north_low
  lassign [inst_box [lindex $tiles 4]] - - - south_high
  lassign [inst_box [lindex $tiles 3]] - - x1
  return [list $x0 $south_high $x1 $north_low]
}

proc column_box {column} {
  set tiles [tiles_by_index]
  lassign [inst_box [lindex $tiles $column]] x0 - x1
  lassign [spine_box] - y0 - y1
  return [list $x0 $y0 $x1 $y1]
}

# Instances of a unit, by a path such as u_spine/u_column_0 or
# class_sweep[0]/u_age_sweep. Synthesis writes hierarchy with '/' or '.', so
# both are accepted, and the database escapes brackets, which are matched
# without their backslashes.
proc unit_instances {path} {
  set pattern "^"
  foreach part [split $path "/"] {
    set part [string map {* {[^./]*} [ {\[} ] {\]}} $part]
    append pattern $part {\\?[./]}
  }
  set found {}
  foreach inst [[fp_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    if {[regexp $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend found $inst
    }
  }
  return $found
}
