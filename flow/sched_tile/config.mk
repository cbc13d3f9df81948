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

# Core size at CLASSES = 1, for 72% utilization after the tree and repair:
#   synthesized cells                      4,526 um2   36,117 cells
#   scan (5,102 flops, SDFH over DFFHQN)     372 um2   0.073 um2 a flop
#   tree, hold and setup repair, 11.5%       565 um2   2,184 hold buffers
#   repair at global route, 1.6%              87 um2   987 hold buffers
#   taps and end caps                         33 um2   1,121 taps
#   total                                  5,583 um2
#   core at 72%                            7,754 um2   88.1 um square
# The growth was measured on the layouts, from the scan netlist on. The core
# is 325 rows of 0.27 um by 1,625 sites of 0.054 um (87.75 um square,
# 7,700 um2), which puts the routed design at 72.5%. The die of 89.856 um
# is 208 steps of 0.432 um, the step on which the top places its tiles.
# The core starts 1.08 um from the south and west edges, on the grid of the
# rails and sites, which leaves the spine edge room for pin access below
# the first row. The north and east margins are 1.026 um.
export DIE_AREA            = 0 0 89.856 89.856
export CORE_AREA           = 1.08 1.08 88.83 88.83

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
