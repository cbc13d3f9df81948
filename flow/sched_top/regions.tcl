# ----------------------------------------------------------------------------
# regions.tcl
# Placement regions of the top's units
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] geometry.tcl]

# ----------------------------------------------------------------------------
# Areas
# ----------------------------------------------------------------------------

lassign [core_box] core_x0 core_y0 core_x1 core_y1
lassign [spine_box] spine_x0 spine_y0 spine_x1 spine_y1
set srams [srams_by_name]
lassign [inst_box [lindex $srams 0]] - sram_y0 - sram_y1

set spine_axis [expr {($spine_y0 + $spine_y1) / 2}]
set band [expr {($spine_y1 - $spine_y0) / 6}]
set west_strip [expr {$core_x0 + ($spine_x0 - $core_x0) / 2}]
set east_strip [expr {$core_x1 - ($core_x1 - $spine_x1) / 2}]

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------

# The placers keep every other cell out of a region, so each region takes
# only part of its unit's area: the registers and clock gates of the unit
# are held there, and their logic, the clock tree and the repair buffers
# use the rest. An instance stays in the first region that takes it.
proc place_unit {name boxes paths} {
  set instances {}
  foreach path $paths {
    set found [unit_instances $path]
    if {[llength $found] == 0} {
      puts "regions: warning: no instances under $path"
    }
    lappend instances {*}$found
  }
  place_instances $name $boxes $instances
}

proc place_instances {name boxes instances} {
  set block [fp_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [to_dbu $x0] [to_dbu $y0] [to_dbu $x1] [to_dbu $y1]
  }
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst $instances {
    if {[$inst getGroup] eq "NULL"} {
      $group addInst $inst
      incr count
    }
  }
  puts [format "regions: %-12s %6d cells in %s" $name $count \
    [join [lmap box $boxes {format "(%.1f %.1f %.1f %.1f)" {*}$box}] " "]]
}

# Registers and clock gates of the status ports of some tiles, with the
# gate of each tile's group of ports
proc status_instances {tiles} {
  set found {}
  foreach inst [[fp_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^u_status_ingress\.(?:port\[(\d+)\]\.|update_valid\[(\d+)\]|group\[(\d+)\]\.)} $name -> first second third]} {
      set port [expr {$first ne "" ? $first : ($second ne "" ? $second : 8 * $third)}]
      if {$port / 8 in $tiles} {
        lappend found $inst
      }
    }
  }
  return $found
}

# The status wires to the tiles of columns 2 and 3 are the longest of the
# top. Their registers and clock gates stand in the spine under column 0,
# the north row's in the north third and the south row's in the south
# third, so that the wire is split between the port's budget and the tile's.
# The clock gates take their enables straight from the ports, so they may
# stand no further east.
lassign [column_box 0] status_x0 - status_x1
place_instances status_north [list [list $status_x0 [expr {$spine_axis + $band}] $status_x1 $spine_y1]] \
  [status_instances {2 3}]
place_instances status_south [list [list $status_x0 $spine_y0 $status_x1 [expr {$spine_axis - $band}]]] \
  [status_instances {6 7}]

# The other status registers, the AXI block and the reset logic in the west
# half of the west end, beside their pins. The counters go with them, since
# the AXI block reads them and they need only the grant valid bits from the
# spine.
place_unit west_end [list [list $core_x0 $core_y0 $west_strip $core_y1]] {
  u_status_ingress
  u_axi_regs
  u_grant_counters
  u_reset_control
}

# Grant registers in the east half of the east end, beside their pins.
place_unit east_end [list [list $east_strip $core_y0 $core_x1 $core_y1]] {
  u_grant_egress
}

# Each column register in the middle third of the spine beside its column,
# the same distance from the pins of both tiles that it serves. Under a
# column that holds a lone SRAM the register stands in the middle third east
# of the sweep logic, and under a pair of SRAMs in the strip above them,
# which is the only room left there.
set sram_count [dict create]
for {set index 0} {$index < [llength $srams]} {incr index} {
  dict incr sram_count [sram_column $index]
}
for {set column 0} {$column < 4} {incr column} {
  lassign [column_box $column] x0 - x1
  set low  [expr {$spine_axis - $band}]
  set high [expr {$spine_axis + $band}]
  if {![dict exists $sram_count $column]} {
    set box [list $x0 $low $x1 $high]
  } elseif {[dict get $sram_count $column] == 1} {
    lassign [inst_box [lindex $srams [expr {2 * (3 - $column)}]]] - - pin_x
    set box [list [expr {$pin_x + $::fp_sram_gap}] $low $x1 $high]
  } else {
    set box [list $x0 $sram_y1 $x1 $spine_y1]
  }
  place_unit column_$column [list $box] [list u_spine/u_column_$column]
}

# Sweeps in the north half of the gap beside the pin edges of their SRAMs,
# one region a pair of SRAMs; the control and the SRAM test go with the
# first pair. The south half of each gap and the strips beside the SRAMs
# stay free for their logic.
for {set index 0} {$index < [llength $srams]} {incr index 2} {
  set sram [lindex $srams $index]
  lassign [inst_box $sram] - - pin_x
  set units {}
  for {set class $index} {$class < min($index + 2, [llength $srams])} {incr class} {
    lappend units "class_sweep\[$class\]/u_age_sweep"
  }
  if {$index == 0} {
    lappend units u_sweep_control u_sram_bist
  }
  place_unit sweep_[sram_column $index] [list [list $pin_x [expr {($sram_y0 + $sram_y1) / 2}] \
    [expr {$pin_x + $::fp_sram_gap}] $sram_y1]] $units
}
