# ----------------------------------------------------------------------------
# top_layout.mk
# laypnr settings and hooks of the top's layout
# ----------------------------------------------------------------------------

# Repair aims and net layers, kept in the database from global placement on
export PRE_GLOBAL_PLACE_TCL  = $(PROJECT_ROOT)/tools/top_repair_rules.tcl

# laypnr's tree builder spends skew on the data paths unless -max_skew bounds
# it. The port registers must stay within 30 ps of the mean arrival, so the
# skew of the whole tree is held to 40 ps. Register clock pins may see at
# most 60 ps of slew at the typical corner, about 80 ps at the slow one,
# where the tree is built, so its sinks are held to 70 ps there.
export CTS_ARGS              = -max_skew 40 -max_sink_slew 70

# Setup and hold repair on the extracted routes
export POST_DETAIL_ROUTE_TCL = $(PROJECT_ROOT)/tools/top_route_repair.tcl
