# ----------------------------------------------------------------------------
# analysis.mk
# Simulator and router commands of the layout analyses
# ----------------------------------------------------------------------------

POPPY  ?= poppy
LAYPNR ?= $(shell command -v laypnr)

ANALYSIS_THREADS ?= 4
ANALYSIS_TIMEOUT ?= 3600

# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------

# Netlist simulation of one bench run that writes the activity of every net
# under the scope. poppy inlines the cell models, so the activity file holds
# nets and not cell pins. The window opens at the given tick (1 ps) and
# closes at the end of the run. The kit's specify blocks are left out,
# since their delays are all zero. Registers start at zero (-initreg 0):
# the bench checks the grant fields from the first cycle of the power-on
# reset, before that reset has reached the east registers, and a netlist
# shows them unknown there. The reset itself is checked in four states by
# make check-reset.
#   $(1) file list, $(2) plusargs, $(3) activity file, $(4) scope,
#   $(5) start in ps, $(6) log
analysis_activity = timeout $(ANALYSIS_TIMEOUT) $(POPPY) sim -f $(1) --top sched_tb -nospecify -initreg 0 \
    --threads $(ANALYSIS_THREADS) --build-threads $(ANALYSIS_THREADS) \
    --activity $(3) --activity-scope $(4) --activity-from $(5) $(2) < /dev/null > $(6) 2>&1

# ----------------------------------------------------------------------------
# Timer
# ----------------------------------------------------------------------------

# The router's timer links from Liberty alone when no LEF is read, and
# reads parasitics by instance path. A session of the top with its eight
# tiles, flat, takes about 20 s. A Tcl error ends it with a non-zero status.
#   $(1) script, $(2) log
analysis_timer = timeout $(ANALYSIS_TIMEOUT) $(LAYPNR) -threads $(ANALYSIS_THREADS) -exit $(1) < /dev/null > $(2) 2>&1

# ----------------------------------------------------------------------------
# Layout databases
# ----------------------------------------------------------------------------

# Only the router reads its own databases
#   $(1) database, $(2) netlist, $(3) log
analysis_database_netlist = LAYOUT_DB=$(1) LAYOUT_NETLIST=$(2) \
    $(LAYPNR) -threads 1 -exit flow/common/write_netlist.tcl > $(3) 2>&1

#   $(1) database, $(2) SPEF, $(3) libraries, $(4) layer values, $(5) log
analysis_database_spef = ESTIMATE_DB=$(1) ESTIMATE_SPEF=$(2) ESTIMATE_LIBS='$(3)' ESTIMATE_RC=$(4) \
    $(LAYPNR) -threads $(ANALYSIS_THREADS) -exit scripts/flat_timing/estimate_spef.tcl > $(5) 2>&1
