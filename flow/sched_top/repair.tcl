# ----------------------------------------------------------------------------
# repair.tcl
# Held inputs, setup repair and port buffers on the legal placement
# ----------------------------------------------------------------------------

# The detailed placement step does not read the flow's list of barred cells,
# so it is given here.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Nets behind the held inputs
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] held_inputs.tcl]

# ----------------------------------------------------------------------------
# Setup
# ----------------------------------------------------------------------------

# The stock flow repairs timing only behind the clock tree. The top's long
# spine and port wires are buffered here already, so that the tree is built
# on a placement that meets its paths.
repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN) -verbose

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] port_buffers.tcl]
port_buffers BUFx2_ASAP7_75t_R

detailed_placement
check_placement -verbose
estimate_parasitics -placement
