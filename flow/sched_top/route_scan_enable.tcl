# ----------------------------------------------------------------------------
# route_scan_enable.tcl
# Nets behind the held inputs repaired again on the global routes, then
# leakage recovery
# ----------------------------------------------------------------------------

# The global routes change the wires of the scan enable and test_mode nets,
# which no repair of the stock flow looks at. The changed nets are routed again before the
# detailed route.
set_dont_use $::env(DONT_USE_CELLS)
global_route -start_incremental
estimate_parasitics -global_routing
source [file join [file dirname [info script]] held_inputs.tcl]
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# ----------------------------------------------------------------------------
# Leakage
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. common recover_leakage.tcl]
