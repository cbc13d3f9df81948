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
lassign [srams_by_name] west_sram east_sram
lassign [inst_box $west_sram] - sram_y0 sweep_x0 sram_y1
lassign [inst_box $east_sram] sweep_x1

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
# use the rest.
proc place_unit {name boxes paths} {
  set block [fp_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [to_dbu $x0] [to_dbu $y0] [to_dbu $x1] [to_dbu $y1]
  }
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach path $paths {
    set found [unit_instances $path]
    if {[llength $found] == 0} {
      puts "regions: warning: no instances under $path"
    }
    foreach inst $found {
      $group addInst $inst
      incr count
    }
  }
  puts [format "regions: %-10s %6d cells in %s" $name $count \
    [join [lmap box $boxes {format "(%.1f %.1f %.1f %.1f)" {*}$box}] " "]]
}

# Status registers, the AXI block and the reset logic in the west half of the
# west end, beside their pins. The counters go with them, since the AXI block
# reads them and they need only the grant valid bits from the spine.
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
# the same distance from the pins of both tiles that it serves. Under
# column 3 the SRAMs fill the spine's middle, and the register takes the
# strip above them.
for {set column 0} {$column < 3} {incr column} {
  lassign [column_box $column] x0 - x1
  place_unit column_$column [list [list $x0 [expr {$spine_axis - $band}] $x1 [expr {$spine_axis + $band}]]] \
    [list u_spine/u_column_$column]
}
lassign [column_box 3] x0 - x1
place_unit column_3 [list [list $x0 $sram_y1 $x1 $spine_y1]] {u_spine/u_column_3}

# Sweeps, their control and the SRAM test in the north half of the gap
# between the SRAMs' pin edges. The south half and the strip below the
# SRAMs stay free for their logic.
place_unit sweep [list [list $sweep_x0 [expr {($sram_y0 + $sram_y1) / 2}] $sweep_x1 $sram_y1]] {
  class_sweep*/u_age_sweep
  u_sweep_control
  u_sram_bist
}
