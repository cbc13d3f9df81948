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

# Even spread along one edge
proc place_along {names edge layer low high} {
  lassign [die_box] dx0 dy0 dx1 dy1
  set count [llength $names]
  if {$count == 0} {
    return
  }
  set step [expr {$count > 1 ? ($high - $low) / ($count - 1) : 0}]
  set position $low
  foreach name $names {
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
    set position [expr {$position + $step}]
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
# column and run over the tile on M7 to its pin edge.
set tiles [tiles_by_index]
for {set index 0} {$index < 8} {incr index} {
  set chains {}
  for {set chain 0} {$chain < 20} {incr chain} {
    set chains [concat $chains [scan_pair [expr {20 * $index + $chain}]]]
  }
  lassign [inst_box [lindex $tiles $index]] x0 - x1
  set low [expr {($x0 + $x1) / 2 - 20.0}]
  set high [expr {($x0 + $x1) / 2 + 20.0}]
  place_along $chains [expr {$index < 4 ? "north" : "south"}] M7 $low $high
}

# The clocks enter at the centre of the south edge and run up the channel
# between columns 1 and 2, so that the tree starts at the die's centre.
place_along {clk} south M7 [expr {$die_centre - 0.512}] [expr {$die_centre - 0.512}]
place_along {axi_clk} south M7 [expr {$die_centre + 0.512}] [expr {$die_centre + 0.512}]

# The top's own chains, scan_en and test_mode share the centre channel.
set north_top {}
for {set chain 160} {$chain < 170} {incr chain} {
  set north_top [concat $north_top [scan_pair $chain]]
}
place_along $north_top north M7 [expr {$die_centre - 3.84}] [expr {$die_centre + 3.84}]

set south_west {scan_en}
for {set chain 170} {$chain < 175} {incr chain} {
  set south_west [concat $south_west [scan_pair $chain]]
}
set south_east {test_mode}
for {set chain 175} {$chain < 180} {incr chain} {
  set south_east [concat $south_east [scan_pair $chain]]
}
place_along $south_west south M7 [expr {$die_centre - 1.28}] [expr {$die_centre - 4.48}]
place_along $south_east south M7 [expr {$die_centre + 1.28}] [expr {$die_centre + 4.48}]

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
