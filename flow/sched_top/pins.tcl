# ----------------------------------------------------------------------------
# pins.tcl
# Top-level pins by edge, in data-flow order
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] geometry.tcl]

# ----------------------------------------------------------------------------
# Port lookup
# ----------------------------------------------------------------------------

set ::pin_ports [dict create]
foreach bterm [[fp_block] getBTerms] {
  set type [[$bterm getNet] getSigType]
  if {$type == "POWER" || $type == "GROUND"} {
    continue
  }
  dict set ::pin_ports [$bterm getName] 0
}

proc take_port {name} {
  upvar #0 pin_ports ports
  if {![dict exists $ports $name]} {
    error "port $name is not in the netlist"
  }
  if {[dict get $ports $name]} {
    error "port $name is placed twice"
  }
  dict set ports $name 1
  return $name
}

proc bus_bits {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# Unplaced ports by name pattern
proc ports_matching {pattern} {
  upvar #0 pin_ports ports
  set found {}
  foreach name [lsort -dictionary [dict keys $ports]] {
    if {[string match $pattern $name] && ![dict get $ports $name]} {
      lappend found $name
    }
  }
  return $found
}

# ----------------------------------------------------------------------------
# Placement along an edge
# ----------------------------------------------------------------------------

# Spread along one edge. Pins on M7, which leave through the north and south
# edges, take only places clear of the M7 straps, on the M7 pitch.
proc pin_positions {layer low high count} {
  if {$count == 0} {
    return {}
  }
  if {$layer != "M7"} {
    set step [expr {$count > 1 ? ($high - $low) / ($count - 1) : 0}]
    set positions {}
    for {set index 0} {$index < $count} {incr index} {
      lappend positions [expr {$low + $index * $step}]
    }
    return $positions
  }
  set pitch [layer_pitch M7]
  set clearance [expr {$::fp_m7_width / 2 + 0.1}]
  set straps [m7_straps [expr {min($low, $high)}] [expr {max($low, $high)}]]
  set free {}
  set direction [expr {$high >= $low ? 1 : -1}]
  set first [expr {$::fp_m7_track + round(($low - $::fp_m7_track) / $pitch) * $pitch}]
  set last  [expr {$::fp_m7_track + round(($high - $::fp_m7_track) / $pitch) * $pitch}]
  for {set x $first} {($x - $last) * $direction <= 1e-9} \
      {set x [expr {$x + $direction * $pitch}]} {
    set clear 1
    foreach strap $straps {
      if {abs($x - $strap) < $clearance} {
        set clear 0
        break
      }
    }
    if {$clear} {
      lappend free $x
    }
  }
  if {[llength $free] < $count} {
    error "pins: $count pins need more than the [llength $free] free M7 places from $low to $high"
  }
  set positions {}
  for {set index 0} {$index < $count} {incr index} {
    set pick [expr {$count > 1 ? round(double($index) * ([llength $free] - 1) / ($count - 1)) : 0}]
    lappend positions [lindex $free $pick]
  }
  return $positions
}

proc place_along {names edge layer low high} {
  lassign [die_box] dx0 dy0 dx1 dy1
  foreach name $names position [pin_positions $layer $low $high [llength $names]] {
    take_port $name
    switch $edge {
      west  { set location [list $dx0 $position] }
      east  { set location [list $dx1 $position] }
      south { set location [list $position $dy0] }
      north { set location [list $position $dy1] }
    }
    if {$layer == "M4"} {
      set size {0.3 0.024}
    } else {
      set size {0.032 0.3}
    }
    place_pin -pin_name $name -layer $layer -location $location \
      -pin_size $size -force_to_die_boundary
  }
}

# Status bits of one port
proc status_port {port} {
  set names [list "status_valid\[$port\]"]
  foreach bit {0 1} {
    lappend names "status_class\[[expr {2 * $port + $bit}]\]"
  }
  for {set bit 0} {$bit < 6} {incr bit} {
    lappend names "status_voq\[[expr {6 * $port + $bit}]\]"
  }
  lappend names "status_set\[$port\]" "status_last\[$port\]"
  return $names
}

# Grant bits of one output
proc grant_port {port} {
  set names [list "grant_valid\[$port\]"]
  foreach bit {0 1} {
    lappend names "grant_class\[[expr {2 * $port + $bit}]\]"
  }
  for {set bit 0} {$bit < 6} {incr bit} {
    lappend names "grant_input\[[expr {6 * $port + $bit}]\]"
  }
  return $names
}

proc scan_pair {chain} {
  return [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
}

# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

lassign [die_box] die_x0 die_y0 die_x1 die_y1
lassign [spine_box] spine_x0 spine_y0 spine_x1 spine_y1
set edge_margin 4.0
set die_centre [expr {($die_x0 + $die_x1) / 2}]

# ----------------------------------------------------------------------------
# West edge: status in, AXI, resets
# ----------------------------------------------------------------------------

# Ports of the north row's tiles lie above the spine and those of the south
# row below it, each half ordered so that a tile further east is nearer the
# spine's axis.
set north_status {}
for {set port 0} {$port < 32} {incr port} {
  set north_status [concat $north_status [status_port $port]]
}
set south_status {}
for {set port 63} {$port >= 32} {incr port -1} {
  set south_status [concat $south_status [status_port $port]]
}
place_along $north_status west M4 [expr {$die_y1 - $edge_margin}] [expr {$spine_y1 + 1.0}]
place_along $south_status west M4 [expr {$spine_y0 - 1.0}] [expr {$die_y0 + $edge_margin}]

set control [list rst_n axi_rst_n status_ready]
foreach channel {aw w b ar r} {
  set control [concat $control [ports_matching "s_axi_${channel}*"]]
}
place_along $control west M4 [expr {$spine_y1 - 2.0}] [expr {$spine_y0 + 2.0}]

# ----------------------------------------------------------------------------
# East edge: grants out
# ----------------------------------------------------------------------------

set north_grant {}
for {set port 0} {$port < 32} {incr port} {
  set north_grant [concat $north_grant [grant_port $port]]
}
set south_grant {}
for {set port 63} {$port >= 32} {incr port -1} {
  set south_grant [concat $south_grant [grant_port $port]]
}
place_along $north_grant east M4 [expr {$die_y1 - $edge_margin}] [expr {$spine_y1 + 1.0}]
place_along $south_grant east M4 [expr {$spine_y0 - 1.0}] [expr {$die_y0 + $edge_margin}]

# ----------------------------------------------------------------------------
# North and south edges: scan, test and clocks
# ----------------------------------------------------------------------------

# Each tile's 20 chains enter above (north row) or below (south row) its
# column and run straight over the tile on M7 to the tile's own scan pins.
# Over a tile only M7 is open, so each port stands at the free M7 place
# nearest to its pin's x, or the wire would have to go round the tile.
set ::used_m7 [dict create]
proc nearest_free_m7 {x} {
  set pitch [layer_pitch M7]
  set clearance [expr {$::fp_m7_width / 2 + 0.1}]
  set straps [m7_straps [expr {$x - 10}] [expr {$x + 10}]]
  set centre [expr {round(($x - $::fp_m7_track) / $pitch)}]
  for {set step 0} {$step < 200} {incr step} {
    foreach track [list [expr {$centre - $step}] [expr {$centre + $step}]] {
      set candidate [expr {$::fp_m7_track + $track * $pitch}]
      set clear [expr {![dict exists $::used_m7 $track]}]
      foreach strap $straps {
        if {abs($candidate - $strap) < $clearance} {
          set clear 0
        }
      }
      if {$clear} {
        dict set ::used_m7 $track 1
        return $candidate
      }
    }
  }
  error "pins: no free M7 place near x $x"
}

set tile_master [[ord::get_db] findMaster sched_tile]
proc master_pin_x {master name} {
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} {
    error "pins: sched_tile has no pin $name"
  }
  set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
  return [to_um [expr {([$box xMin] + [$box xMax]) / 2}]]
}

set tiles [tiles_by_index]
for {set index 0} {$index < 8} {incr index} {
  lassign [inst_box [lindex $tiles $index]] tile_x
  set edge [expr {$index < 4 ? "north" : "south"}]
  for {set chain 0} {$chain < 20} {incr chain} {
    foreach direction {in out} {
      set port "scan_${direction}\[[expr {20 * $index + $chain}]\]"
      set x [nearest_free_m7 [expr {$tile_x + [master_pin_x $tile_master "scan_${direction}\[$chain\]"]}]]
      place_along [list $port] $edge M7 $x $x
    }
  }
}

# The clocks enter at the centre of the south edge and run up the channel
# between columns 1 and 2, so that the tree starts at the die's centre.
place_along {clk} south M7 [expr {$die_centre - 0.512}] [expr {$die_centre - 0.512}]
place_along {axi_clk} south M7 [expr {$die_centre + 0.512}] [expr {$die_centre + 0.512}]

# The top's own chains enter and leave over the west end, where most of the
# top's flops stand, chains 160 to 169 on the north edge and 170 to 179 on
# the south edge. test_mode goes there too, beside the reset synchronizers
# that it bypasses. scan_en, which reaches every scan flop and clock gate,
# stays beside the clocks at the centre.
lassign [inst_box [lindex $tiles 0]] west_end_x1
set north_top {}
for {set chain 160} {$chain < 170} {incr chain} {
  set north_top [concat $north_top [scan_pair $chain]]
}
set south_top {}
for {set chain 170} {$chain < 180} {incr chain} {
  set south_top [concat $south_top [scan_pair $chain]]
}
lappend south_top test_mode
place_along $north_top north M7 $edge_margin [expr {$west_end_x1 - $edge_margin}]
place_along $south_top south M7 $edge_margin [expr {$west_end_x1 - $edge_margin}]
place_along {scan_en} south M7 [expr {$die_centre - 1.28}] [expr {$die_centre - 1.28}]

# ----------------------------------------------------------------------------
# Completeness
# ----------------------------------------------------------------------------

set unplaced {}
dict for {name placed} $::pin_ports {
  if {!$placed} {
    lappend unplaced $name
  }
}
if {[llength $unplaced] > 0} {
  error "pins: [llength $unplaced] ports have no edge: [lrange $unplaced 0 9]"
}
puts "pins: [dict size $::pin_ports] ports placed"
