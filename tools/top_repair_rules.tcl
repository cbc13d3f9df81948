# ----------------------------------------------------------------------------
# top_repair_rules.tcl
# laypnr repair aims and net layers of the top
# ----------------------------------------------------------------------------

# laypnr's repairs also buffer nets into and over hardened blocks against
# crosstalk, which no limit of the top asks for. At global route that took
# 41,399 buffers and overflowed the spine (GRT-0232), so those cures are
# turned off. The setting is kept in the database for the later steps.
set_signoff_parts -noise_cures 0

# Sign-off wants a buffer at every port that switches. The repairs took out
# the one behind status_voq[98] and wired the port to logic, so every port
# keeps its own buffer.
set_opt_config -keep_port_buffers 1

# The tiles' scan nets run over the tiles, where only M7 is open. laypnr's
# estimates led them round the tiles on the average layer, which read the
# tile scan outputs 70 ps late. set_net_routing keeps them on M6 and M7 for
# the router and the repairs, and the estimates price them so. Buffers on
# them take the rule over.
set tile_scan_ports {}
for {set bit 0} {$bit < 160} {incr bit} {
  lappend tile_scan_ports "scan_in\[$bit\]" "scan_out\[$bit\]"
}
set_net_routing -layers M6-M7 [get_nets -of_objects [get_ports $tile_scan_ports]]
