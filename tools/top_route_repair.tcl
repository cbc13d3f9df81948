# ----------------------------------------------------------------------------
# top_route_repair.tcl
# laypnr setup and hold repair on the extracted routes
# ----------------------------------------------------------------------------

# The repairs at global route left a few port paths 15 ps short once the
# wires were extracted: status inputs on hold and tile scan outputs on
# setup. repair_routed_timing mends them on the routed design, routing and
# extracting again after each round, and rewrites the router's report.
# Its own extraction read these paths 10 to 15 ps better than the final
# one, on setup and on hold, so it aims at 15 ps of slack for both.
set_dont_use $::env(DONT_USE_CELLS)
repair_routed_timing -setup_margin 15 -hold_margin 15 \
  -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules] \
  -route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt]
