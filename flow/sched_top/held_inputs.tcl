# ----------------------------------------------------------------------------
# held_inputs.tcl
# Slew repair of the nets behind the inputs that the functional mode holds
# ----------------------------------------------------------------------------

# Case analysis holds scan_en and test_mode in the functional mode, so the
# timer gives their nets no slew and the repairs never buffer them. Sign-off
# still holds their pins to the library's 320 ps: the scan enable tree broke
# it by up to 39 ps once routed, and in T28 the test_mode net behind its port
# inverter, 150 um long to the reset logic, reached 328 ps at four pins. The
# case analysis is lifted for a slew and load repair of their trees alone,
# with a fifth of the limit in hand for the routes to come, and set again as
# the constraints set it.
source [file join [file dirname [info script]] .. common held_nets.tcl]

unset_case_analysis [get_ports {scan_en test_mode}]
repair_held_trees {scan_en test_mode} 20 20
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
