# ----------------------------------------------------------------------------
# checks.mk
# Simulator and router commands of the scan and reset checks
# ----------------------------------------------------------------------------

POPPY  ?= poppy
LAYPNR ?= $(shell command -v laypnr)

CHECK_THREADS ?= 4
CHECK_TIMEOUT ?= 1800

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

# poppy runs in four states, so every register starts unknown. It exits 1
# on $error. A netlist runs with the kit's cell models and without their
# specify blocks, whose zero delays add nothing. timeout turns a hung run
# into a failure.
#   $(1) file list, $(2) bench top, $(3) bench parameters (NAME=VALUE),
#   $(4) log
check_rtl_sim = timeout $(CHECK_TIMEOUT) $(POPPY) sim -f $(1) --top $(2) \
    $(foreach parameter,$(3),-G $(parameter)) \
    --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) > $(4) 2>&1

check_netlist_sim = timeout $(CHECK_TIMEOUT) $(POPPY) sim -f $(1) --top $(2) -nospecify \
    $(foreach parameter,$(3),-G $(parameter)) \
    --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) > $(4) 2>&1

# A bench run on the RTL with macros defined (NAME=VALUE) and plusargs
#   $(1) file list, $(2) bench top, $(3) macros, $(4) plusargs, $(5) log
check_bench_sim = timeout $(CHECK_TIMEOUT) $(POPPY) sim -f $(1) --top $(2) \
    $(foreach macro,$(3),-D $(macro)) $(4) \
    --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) > $(5) 2>&1

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

# Netlist of a layout database, without its physical cells
#   $(1) database, $(2) netlist, $(3) log
check_write_netlist = LAYOUT_DB=$(1) LAYOUT_NETLIST=$(2) \
    $(LAYPNR) -threads 1 -exit flow/common/write_netlist.tcl > $(3) 2>&1
