# ----------------------------------------------------------------------------
# scan_enable.tcl
# Slew repair of the scan enable tree
# ----------------------------------------------------------------------------

# Case analysis holds scan_en in the functional mode, so the timer gives its
# tree no slew and the repairs never buffer it. Sign-off still holds its pins
# to the library's 320 ps, which the tree broke by up to 39 ps once routed.
# The case analysis is lifted for a slew and load repair of that tree alone,
# with a fifth of the limit in hand for the routes to come, and set again.
source [file join [file dirname [info script]] held_nets.tcl]

unset_case_analysis [get_ports scan_en]
repair_held_trees {scan_en} 20 20
set_case_analysis 0 [get_ports scan_en]
