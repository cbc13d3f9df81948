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

# Core size at CLASSES = 2, for 72% utilization after the tree and repair:
#   synthesized cells                      6,431 um2   51,159 cells
#   scan (7,246 flops, SDFH over DFFHQN)     528 um2   0.073 um2 a flop
#   tree, repair and port buffers, 12%       835 um2
#   taps and end caps                         45 um2   1,553 taps
#   total                                  7,839 um2
#   core at 72%                           10,888 um2   104.3 um square
# The core is 387 rows of 0.27 um (104.49 um) by 1,935 sites of 0.054 um.
# A margin of 1.08 um on each side leaves the spine edge room for pin
# access below the first row.
export DIE_AREA            = 0 0 106.65 106.65
export CORE_AREA           = 1.08 1.08 105.57 105.57

export PRE_FLOORPLAN_TCL   = $(COMMON_FLOW)/dont_use.tcl
export FOOTPRINT_TCL       = $(TILE_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL  = $(COMMON_FLOW)/scan_swap.tcl
export TAPCELL_TCL         = $(TILE_FLOW)/tapcell.tcl
export PDN_TCL             = $(TILE_FLOW)/pdn.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(COMMON_FLOW)/scan_stitch.tcl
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
export HOLD_SLACK_MARGIN   = 10

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M6
