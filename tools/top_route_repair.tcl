# ----------------------------------------------------------------------------
# top_route_repair.tcl
# laypnr setup and hold repair on the extracted routes
# ----------------------------------------------------------------------------

# The repairs at global route left a few port paths short once the wires
# were extracted: status inputs on hold and tile scan outputs on setup.
# repair_routed_timing mends them on the routed design, routing and
# extracting again after each round, and rewrites the router's report.
# Its own extraction read setup 10 to 15 ps better than the final one, so
# it aims at 15 ps of setup slack. On hold the two agree to within 1 ps
# (record 11), so it aims at 5 ps, and -hold_missed_only pads no end that
# already meets that aim.
set_dont_use $::env(DONT_USE_CELLS)

# The constraints of the global route step count the port budgets from a
# register chosen on its estimates. They are read again between two
# extractions of the routes, so that the choice sees the routed wires.
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set ::clock_tree_built 1
set ::output_margin $::env(LEVEL_OUTPUT_MARGIN)
extract_parasitics -for_timing -ext_model_file $rules
read_sdc $::env(LEVEL_SDC_FILE)
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $rules
source $::env(PROJECT_ROOT)/flow/common/port_reference.tcl
report_port_reference 5_2_route

# The tree's estimates can miss a long leaf wire: in T44 a status port
# register that a leaf of its own reached from 87 um away read 94 ps after
# the mean arrival once routed, against the port registers' bound of 47.6
# ps. repair_clock_tree evens the routed tree out, routing and extracting
# again, and keeps a round only where the skew and the data paths gain.
repair_clock_tree -max_skew 40 \
  -extract_args [list -ext_model_file $rules] \
  -route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt]

repair_routed_timing -setup_margin 15 -hold_margin 5 -hold_args [list -hold_missed_only] \
  -extract_args [list -ext_model_file $rules] \
  -route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt]
