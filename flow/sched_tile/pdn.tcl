# ----------------------------------------------------------------------------
# pdn.tcl
# Power grid of the tile, with its M6 straps as supply pins
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------------

# The top lands its M7 straps on the M6 straps, which are the tile's pins.
# An eighth of the block's full-load estimate (25 mW) is about 4 mA at
# 0.7 V. Straps every 10.8 um gave a static drop of 0.40014% on VSS against
# the tile's share of 0.4%, mostly along the M1 and M2 rails between
# straps. At a 7.2 um pitch no rail carries its current further than 3.6 um,
# which cuts that part of the drop to less than half, while M5 and M6 keep
# about 93% of their tracks for signals.
define_pdn_grid -name tile -voltage_domains CORE -pins M6

add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

add_pdn_stripe -grid tile -layer M5 -width 0.12  -spacing 0.072 -pitch 7.2 -offset 1.8
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch 7.2 -offset 1.8 \
    -extend_to_boundary

# The clock gates and the root of the tree sit in a box at the clock pin
# (clock_gates.tcl), midway between two straps of the pitch above. With no
# strap there, their current ran 3.6 um along the M1 and M2 rails, and the
# tile's drop on VDD was 0.419% at a root buffer in tile run 13. One more
# pair of M5 straps is centred on the clock pin's column.
set clock_x [lindex [[[ord::get_db_block] findBTerm clk] getFirstPinLocation] 1]
set dbu     [[[ord::get_db] getTech] getDbUnitsPerMicron]
set core_x  [[[ord::get_db_block] getCoreArea] xMin]
set clock_offset [expr {double($clock_x - $core_x) / $dbu - (0.12 + 0.072) / 2}]
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch 7.2 \
    -offset $clock_offset -number_of_straps 1

add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
