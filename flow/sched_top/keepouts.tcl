# ----------------------------------------------------------------------------
# keepouts.tcl
# Macro keep-outs, rows cut to them, then taps
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] geometry.tcl]

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# Keep-outs cover the channels, the strip between each row of tiles and the
# die edge, a margin along each tile's pin edge, where the top's wires drop
# onto about 940 pins, and a margin beside the outer tiles, whose M1 and M2
# obstructions the rails of an abutting row would short. They are made by removing the rows under them:
# a placement blockage would do the same, but the global placer then counts
# its whole area against every region and diverges.
proc add_keepout {x0 y0 x1 y1} {
  return [list [to_dbu $x0] [to_dbu $y0] [to_dbu $x1] [to_dbu $y1]]
}

lassign [die_box] die_x0 die_y0 die_x1 die_y1
set tiles [tiles_by_index]
set keepouts {}

for {set index 0} {$index < 8} {incr index} {
  lassign [inst_box [lindex $tiles $index]] x0 y0 x1 y1
  set column [expr {$index % 4}]
  if {$column > 0} {
    lassign [inst_box [lindex $tiles [expr {$index - 1}]]] - - west_x1
    set x0 [expr {($west_x1 + $x0) / 2}]
  } else {
    set x0 [expr {$x0 - $::fp_tile_side_keepout}]
  }
  if {$column < 3} {
    lassign [inst_box [lindex $tiles [expr {$index + 1}]]] east_x0
    set x1 [expr {($x1 + $east_x0) / 2}]
  } else {
    set x1 [expr {$x1 + $::fp_tile_side_keepout}]
  }
  if {$index < 4} {
    lappend keepouts [add_keepout $x0 [expr {$y0 - $::fp_spine_keepout}] $x1 $die_y1]
  } else {
    lappend keepouts [add_keepout $x0 $die_y0 $x1 [expr {$y1 + $::fp_spine_keepout}]]
  }
}

# SRAMs: a narrow keep-out on the pin edge leaves room for the sweep logic
# and the hold buffers beside the pins.
foreach sram [srams_by_name] {
  lassign [inst_box $sram] x0 y0 x1 y1
  set west_margin $::fp_sram_keepout
  set east_margin $::fp_sram_keepout
  if {[sram_pin_edge $sram] == "east"} {
    set east_margin $::fp_sram_pin_keepout
  } else {
    set west_margin $::fp_sram_pin_keepout
  }
  lappend keepouts [add_keepout [expr {$x0 - $west_margin}] [expr {$y0 - $::fp_sram_keepout}] \
    [expr {$x1 + $east_margin}] [expr {$y1 + $::fp_sram_keepout}]]
}

# ----------------------------------------------------------------------------
# Row cutting
# ----------------------------------------------------------------------------

# A row keeps the parts of its span that no keep-out covers. Each piece gets
# an end cap, which is a tap, at both ends, so short pieces such as those
# between the SRAMs stay within the tap distance. Pieces under 2.16 um are
# dropped.
set minimum_row [to_dbu 2.16]

proc free_spans {x0 x1 y0 y1 boxes} {
  set spans [list [list $x0 $x1]]
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$by1 <= $y0 || $by0 >= $y1} {
      continue
    }
    set next {}
    foreach span $spans {
      lassign $span s0 s1
      if {$bx1 <= $s0 || $bx0 >= $s1} {
        lappend next $span
        continue
      }
      if {$bx0 > $s0} {
        lappend next [list $s0 $bx0]
      }
      if {$bx1 < $s1} {
        lappend next [list $bx1 $s1]
      }
    }
    set spans $next
  }
  return $spans
}

foreach inst [concat $tiles [srams_by_name]] {
  set box [$inst getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set block [fp_block]
set whole 0
set cut 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set spans [free_spans [$box xMin] [$box xMax] [$box yMin] [$box yMax] $keepouts]
  if {$spans == [list [list [$box xMin] [$box xMax]]]} {
    incr whole
    continue
  }
  set name [$row getName]
  set site [$row getSite]
  set site_width [$site getWidth]
  set row_x0 [$box xMin]
  set row_y0 [$box yMin]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  incr cut
  set piece 0
  foreach span $spans {
    lassign $span s0 s1
    set first [expr {int(ceil(double($s0 - $row_x0) / $site_width))}]
    set s0 [expr {$row_x0 + $first * $site_width}]
    set sites [expr {($s1 - $s0) / $site_width}]
    if {$sites * $site_width < $minimum_row} {
      continue
    }
    odb::dbRow_create $block "${name}_$piece" $site $s0 $row_y0 $orient HORIZONTAL $sites $site_width
    incr piece
  }
}
puts "keepouts: [llength $keepouts] keep-outs, $whole rows whole, $cut rows cut"

# ----------------------------------------------------------------------------
# End caps and taps
# ----------------------------------------------------------------------------

place_endcaps -left_edge $::env(TAP_CELL_NAME) -right_edge $::env(TAP_CELL_NAME)
place_tapcells -master $::env(TAP_CELL_NAME) -distance 25
