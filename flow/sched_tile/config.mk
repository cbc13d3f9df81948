# ----------------------------------------------------------------------------
# config.mk
# Layout settings of the scheduler tile
# ----------------------------------------------------------------------------

export PLATFORM    = asap7
export DESIGN_NAME = sched_tile

TILE_FLOW   = $(PROJECT_ROOT)/flow/sched_tile
COMMON_FLOW = $(PROJECT_ROOT)/flow/common

# ----------------------------------------------------------------------------
# Netlist, constraints and libraries
# ----------------------------------------------------------------------------

# Synthesis runs ahead of this flow and leaves its netlist here
export SYNTH_NETLIST_FILES = $(LEVEL_NETLIST)
export VERILOG_FILES       = $(LEVEL_NETLIST)
export SDC_FILE            = $(PROJECT_ROOT)/constraints/sched_tile_func.sdc

# The hooks read the constraints again after the clock tree, when SDC_FILE
# is no longer set
export LEVEL_SDC_FILE      = $(SDC_FILE)

# LVT comes first and gives the taps, fillers and ties. Synthesis and repair
# choose among all three flavours.
export ASAP7_USE_VT        = LVT RVT SLVT
export CORNER              = WC
export CORNERS             = slow fast
export SLOW_LIB_FILES      = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES      = $(BC_NLDM_LIB_FILES)

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Core size at CLASSES = 1, for 72% utilization after the tree and repair.
# Synthesis gives 31,955 cells and 4,090 um2 since the busy select moved to
# the top. Tile run 11 grew by 21.7% from the synthesized netlist to the
# routed one (scan, tree, repair, taps), which gives 4,977 um2 routed:
#   core at 72%                            6,913 um2   83.1 um square
# The core is 307 rows of 0.27 um by 1,535 sites of 0.054 um (82.89 um
# square, 6,871 um2), for about 72.4%. The die of 85.104 um is 197 steps of
# 0.432 um, the step on which the top places its tiles. The core starts
# 1.08 um from the south and west edges, on the grid of the rails and
# sites, which leaves the spine edge room for pin access below the first
# row. The north and east margins are 1.134 um.
#
# Release 1.2's tile (build 19d) routed at 40,317 cells and 5,160 um2 of
# cells, 75.1% of that core, after the root gates and the visit clear. The
# outline follows: 5,160 um2 at 72% is 7,167 um2, 84.7 um square. The core
# is now 313 rows by 1,565 sites (84.51 um square, 7,142 um2), for about
# 72.2%, and the die of 86.832 um is 201 steps of 0.432 um. The north and
# east margins are 1.242 um.
export DIE_AREA            = 0 0 86.832 86.832
export CORE_AREA           = 1.08 1.08 85.59 85.59

export PRE_FLOORPLAN_TCL   = $(COMMON_FLOW)/dont_use.tcl
export FOOTPRINT_TCL       = $(TILE_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL  = $(COMMON_FLOW)/scan_swap.tcl
export TAPCELL_TCL         = $(TILE_FLOW)/tapcell.tcl
export PDN_TCL             = $(TILE_FLOW)/pdn.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(COMMON_FLOW)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL          = $(TILE_FLOW)/clock_gates.tcl
export PRE_DETAIL_PLACE_TCL           = $(TILE_FLOW)/clock_gates_freeze.tcl
export SCAN_CHAINS         = 20
export SCAN_CHAIN_LIMIT    = 400

export PLACE_DENSITY          = 0.70
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The tree's buffers are the three smallest sizes. With the larger ones the
# tree builder put BUFx12f and BUFx16f on the always-running branch to the
# clock gates, which took 0.23 mW a tile at idle (tile run 12); without
# them the eight tiles took 0.59 mW less at idle and 0.65 mW less at
# partial load, at 9 ps more mean insertion delay.
export CTS_BUF_LIST        = BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R

# The tree builder's clusters and load aim use the router's own options
include $(PROJECT_ROOT)/tools/tile_layout.mk

# Port budgets count from the mean clock arrival, so the constraints are read
# again once the tree is built and timing is repaired after that
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL        = $(COMMON_FLOW)/post_cts.tcl

# Hold is repaired to 10 ps at both corners, because flat timing at the top
# reads hold inside a block a few picoseconds worse than the block alone
export HOLD_SLACK_MARGIN   = 10

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# The tile routes on M1 to M6, and the top keeps M7 for its own wires over
# the tiles. M1 carries only the cells' pins and rails.
export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M6

# The constraints are read again on the global routes. Then cells on paths
# with more than 20 ps of setup slack there take higher threshold voltages,
# for leakage.
export POST_GLOBAL_ROUTE_TCL  = $(COMMON_FLOW)/global_route_constraints.tcl
export LEVEL_GLOBAL_ROUTE_TCL = $(COMMON_FLOW)/recover_leakage.tcl
export LEVEL_RECOVER_MARGIN   = 20

# ----------------------------------------------------------------------------
# Final report
# ----------------------------------------------------------------------------

# The final timing is reported again with the constraints read on the
# extraction
export POST_FINAL_REPORT_TCL = $(COMMON_FLOW)/final_constraints.tcl
