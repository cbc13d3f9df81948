# ----------------------------------------------------------------------------
# repair.tcl
# Setup repair on the legal placement
# ----------------------------------------------------------------------------

# The stock flow repairs timing only behind the clock tree. The top's long
# spine and port wires are buffered here already, so that the tree is built
# on a placement that meets its paths.
estimate_parasitics -placement

# scan_en is held by case analysis in the functional mode, so the stock
# repair leaves its net alone, and its slew at the far scan flops broke the
# library's limit. It is buffered here with the other port nets.
repair_design -case_ports

repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN) -verbose

detailed_placement
check_placement -verbose
estimate_parasitics -placement
