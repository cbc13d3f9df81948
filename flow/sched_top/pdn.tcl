# ----------------------------------------------------------------------------
# pdn.tcl
# Top power grid from the M9 bump straps down
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] geometry.tcl]

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Bump array
# ----------------------------------------------------------------------------

# The rails alternate VDD, VSS from west to east over the bump columns.
lassign [die_box] die_x0 die_y0 die_x1 die_y1
lassign [core_box] core_x0 core_y0 core_x1 core_y1
set bump_columns [bump_columns $die_x0 $die_x1]
puts "pdn: [llength $bump_columns] bump columns at [join [lmap x $bump_columns {format %.3f $x}] { }]"

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

define_pdn_grid -name top -voltage_domains CORE -starts_with POWER -pins {M9}

# Rails and the lower straps reach the top's own cells in the spine and the
# end regions. Each layer pairs VDD and VSS half a pitch apart.
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.120 -pitch 10.8 -spacing 5.280 -offset 2.700
add_pdn_stripe -grid top -layer M6 -width 0.288 -pitch 10.8 -spacing 5.112 -offset 2.700

# M7 crosses the tiles' M6 supply pins and carries the supply down to the
# spine. Its straps take about a tenth of the layer, and signals use the rest.
add_pdn_stripe -grid top -layer M7 -width $::fp_m7_width -pitch $::fp_m7_pitch \
  -spacing [expr {$::fp_m7_pitch / 2 - $::fp_m7_width}] -offset $::fp_m7_offset

# Power-only layers
add_pdn_stripe -grid top -layer M8 -width 1.600 -pitch 10.0 -spacing 3.400 -offset 2.000

# Three M9 straps lie under each bump column, all of that column's rail, so
# that a bump feeds every strap under it. They stay within 5.3 um of the
# column's centre, because the outermost column may stand 10 um from the
# die's edge and the core ends 2.16 um inside it. Straps 3.5 um apart were
# seen to lose every second one, so they stand 4.5 um apart.
set m9_width 1.600
set rails {VDD VSS}
for {set index 0} {$index < [llength $bump_columns]} {incr index} {
  set column_x [lindex $bump_columns $index]
  set rail [lindex $rails [expr {$index % 2}]]
  foreach position $::fp_m9_straps {
    # The offset gives a strap's centre line, counted from the core's edge.
    set offset [expr {$column_x + $position - $core_x0}]
    add_pdn_stripe -grid top -layer M9 -nets $rail -width $m9_width \
      -pitch [expr {$die_x1 - $die_x0}] -offset $offset
  }
}

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# The default via arrays between these straps break the cut spacing rules of
# V6 (45 nm) and V8 (57 nm), so their cuts are spread.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Tiles
# ----------------------------------------------------------------------------

# The tile's grid ends in M6 straps, its supply pins. The top's M7 straps
# cross them.
define_pdn_grid -macro -name tile -cells sched_tile -voltage_domains CORE \
  -halo {0 0 0 0}
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch 0.078

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------

# The SRAM's supply pins are M4 bars across its whole width, under the
# top's M5 straps.
define_pdn_grid -macro -name sram -cells fakeram7_64x256 -voltage_domains CORE \
  -halo {0 0 0 0}
add_pdn_connect -grid sram -layers {M4 M5}
