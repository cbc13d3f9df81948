# ----------------------------------------------------------------------------
# analysis.mk
# Power ratios, flat timing and clock slew of the layouts
# ----------------------------------------------------------------------------

include tools/analysis.mk

ANALYSIS_DIR := $(BUILD)/analysis

# Layouts, overridable by a rebuild in another build folder
ANALYSIS_TILE_RESULTS ?= $(TILE_RESULTS)
ANALYSIS_TOP_RESULTS  ?= $(TOP_RESULTS)

TILE_ROUTED_NETLIST := $(ANALYSIS_TILE_RESULTS)/6_final.v
TILE_ROUTED_SPEF    := $(ANALYSIS_TILE_RESULTS)/6_final.spef

TILE_INSTANCES  := $(foreach k,0 1 2 3 4 5 6 7,u_tile_$(k))
PLATFORM_RC     := $(ASAP7_DIR)/setRC.tcl
BENCH_FILES     := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
ANALYSIS_MODELS := $(foreach flavour,L R SL,$(ANALYSIS_DIR)/models/cells_$(flavour).v)

.PHONY: analysis analysis-bad power power-tile power-top power-bad power-breakdown-bad
.PHONY: flat-timing flat-timing-bad clock-slew clock-slew-tile clock-slew-top clock-slew-bad

analysis: power clock-slew flat-timing
analysis-bad: power-bad power-breakdown-bad clock-slew-bad flat-timing-bad
power: power-top

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# Cell and SRAM models
CELL_SOURCE_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SRAM_MODEL_FILE := models/fakeram7_64x256.v

# Renamed copies of the kit's RVT models stand in for the LVT and SLVT cells
$(ANALYSIS_MODELS) &: scripts/scan_shift/cell_models.py
	python3 scripts/scan_shift/cell_models.py --source $(CELL_SOURCE_DIR) --out $(ANALYSIS_DIR)/models

# The top's newest layout: the routed netlist with its extracted
# parasitics, else the newest database with parasitics estimated from the
# placement
TOP_LAYOUT_DIR    := $(ANALYSIS_DIR)/top_layout
TOP_LAYOUT_SOURCE := $(firstword $(wildcard $(ANALYSIS_TOP_RESULTS)/6_final.v $(ANALYSIS_TOP_RESULTS)/5_route.odb \
                       $(ANALYSIS_TOP_RESULTS)/4_cts.odb $(ANALYSIS_TOP_RESULTS)/3_place.odb))
TOP_TREE_BUILT    := $(if $(filter %/3_place.odb,$(TOP_LAYOUT_SOURCE)),0,1)
TOP_LAYOUT_NOTE   := $(if $(filter %.odb,$(TOP_LAYOUT_SOURCE)),The top is not routed: its parasitics are estimated from $(notdir $(TOP_LAYOUT_SOURCE)).)$(if $(filter 0,$(TOP_TREE_BUILT)), Its clock tree is not built: clocks are ideal and the power of the tree is missing.)

# The layout is taken by its content, never as a prerequisite, so that no
# analysis starts the layout flow
$(eval $(call content_stamp,$(TOP_LAYOUT_DIR)/source.sum,$(or $(TOP_LAYOUT_SOURCE),/dev/null),$(TOP_LAYOUT_SOURCE)))

$(TOP_LAYOUT_DIR)/sched_top.v $(TOP_LAYOUT_DIR)/sched_top.spef &: $(TOP_LAYOUT_DIR)/source.sum
	@test -n "$(TOP_LAYOUT_SOURCE)" || { echo "no placed or routed top in $(ANALYSIS_TOP_RESULTS)"; exit 1; }
	case $(TOP_LAYOUT_SOURCE) in \
	    *.v) cp $(TOP_LAYOUT_SOURCE) $(TOP_LAYOUT_DIR)/sched_top.v && \
	         cp $(TOP_LAYOUT_SOURCE:.v=.spef) $(TOP_LAYOUT_DIR)/sched_top.spef ;; \
	    *) { $(call analysis_database_netlist,$(TOP_LAYOUT_SOURCE),$(TOP_LAYOUT_DIR)/sched_top.v,$(TOP_LAYOUT_DIR)/netlist.log) \
	         || { tail -20 $(TOP_LAYOUT_DIR)/netlist.log; exit 1; }; } && \
	       { $(call analysis_database_spef,$(TOP_LAYOUT_SOURCE),$(TOP_LAYOUT_DIR)/sched_top.spef,$(SLOW_LIBS) $(SRAM_LIB),$(PLATFORM_RC),$(TOP_LAYOUT_DIR)/spef.log) \
	         || { tail -20 $(TOP_LAYOUT_DIR)/spef.log; exit 1; }; } ;; \
	esac
	echo "$(TOP_LAYOUT_SOURCE)" > $(TOP_LAYOUT_DIR)/source.txt

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# Scenarios, window and limits. The window opens after the reset and the
# sweep's clearing pass of 64 slots (about 640 ns), and closes at the end of
# each run.
POWER_SCENARIOS     ?= scripts/power/scenarios.txt
POWER_BAD_SCENARIOS := tests/cases/power_swapped_scenarios.txt
POWER_FROM_NS       := 1000
POWER_ANNOTATED_PCT := 95
POWER_IDLE_PCT      := 15
POWER_PARTIAL_PCT   := 35
POWER_BREAKDOWN_PCT := 0.1

# Clock slew at the registers of a top without its tree: about what the
# tile's tree gives its registers at the typical corner (clock-slew-tile)
POWER_IDEAL_SLEW_PS := 30

# Scripts and run folders
POWER_SCRIPTS   := scripts/power/saif_pins.py scripts/power/power.tcl
POWER_TILE_DIR  := $(ANALYSIS_DIR)/power_tile
POWER_TOP_DIR   := $(ANALYSIS_DIR)/power_top
POWER_CLOCK_DIR := $(ANALYSIS_DIR)/power_split

# Tiles without traffic in the partial run, which keeps to ports 0 to 15
POWER_QUIET_TILES := $(foreach k,2 3 4 5 6 7,u_tile_$(k))

# Each run of the scenario file is simulated once on the netlists. Its net
# activity is put onto the cells' pins, and the timer reports each scope.
#   $(1) folder, $(2) simulation files, $(3) activity scope, $(4) module at
#   each timer scope, $(5) timer scopes, $(6) netlists, $(7) parasitics,
#   $(8) block parasitics (instance, file), $(9) scenario file, $(10) 1 once
#   the level's clock tree is built, $(11) 1 to report each cell's power
define power_runs
@for file in $(6) $(7) $(lastword $(8)); do test -f $$file || { echo "power: $$file is missing"; exit 1; }; done
rm -rf $(1)/runs && mkdir -p $(1)/runs
printf '%s\n' $(2) > $(1)/runs/files.f
grep -v '^ *#' $(9) | awk 'NF { $$1 = ""; print }' | sort -u | while read -r plusargs; do \
    run=$$(echo $$plusargs | sed 's/^+//; s/ +/,/g'); \
    echo "power: run $$run"; \
    $(call analysis_activity,$(1)/runs/files.f,$$plusargs,$(1)/runs/$$run.saif,$(3),$$(( $(POWER_FROM_NS) * 1000 )),$(1)/runs/$$run.log) \
        || { tail -5 $(1)/runs/$$run.log; exit 1; }; \
    python3 scripts/power/saif_pins.py --saif $(1)/runs/$$run.saif --top $(4) \
        $(foreach netlist,$(6),--netlist $(netlist)) $(foreach scope,$(5),--scope $(scope)) \
        --out $(1)/runs/$$run.pins.saif || exit 1; \
    POWER_LIBS='$(TYPICAL_LIBS) $(SRAM_LIB)' POWER_NETLISTS='$(6)' POWER_TOP=$(4) POWER_SDC=constraints/$(4)_func.sdc \
    POWER_SPEF='$(7)' POWER_BLOCK_SPEF='$(8)' POWER_SAIF=$(1)/runs/$$run.pins.saif POWER_SCOPES='$(5)' \
    POWER_TREE_BUILT=$(10) POWER_IDEAL_SLEW=$(POWER_IDEAL_SLEW_PS) \
    POWER_RESULT=$(1)/runs/$$run.power.tsv $(if $(filter 1,$(11)),POWER_INSTANCES=$(1)/runs/$$run.instances.txt) \
    $(call analysis_timer,scripts/power/power.tcl,$(1)/runs/$$run.timer.log) \
        || { tail -20 $(1)/runs/$$run.timer.log; exit 1; }; \
    grep '^power ' $(1)/runs/$$run.timer.log; \
done
endef

# Ratios and verdict
#   $(1) folder, $(2) scenario file, $(3) what the figures cover, $(4) note
define power_summary
python3 scripts/power/power_summary.py --scenarios $(2) --runs $(1)/runs --label '$(3)' \
    --from-ns $(POWER_FROM_NS) --annotated-pct $(POWER_ANNOTATED_PCT) \
    --idle-pct $(POWER_IDLE_PCT) --partial-pct $(POWER_PARTIAL_PCT) $(if $(strip $(4)),--note '$(strip $(4))')
endef

# Top level by tile, group and component, from each cell's power in the
# runs and in their clock-only runs. The scripts import their neighbours,
# and no bytecode is left beside them.
#   $(1) folder, $(2) scenario file, $(3) folder of the clock-only runs
define power_breakdown
PYTHONDONTWRITEBYTECODE=1 python3 scripts/power/power_breakdown.py --scenarios $(2) --runs $(1)/runs --top sched_top \
    $(foreach netlist,$(TILE_ROUTED_NETLIST) $(TOP_LAYOUT_DIR)/sched_top.v,--netlist $(netlist)) \
    $(foreach lib,$(TYPICAL_LIBS) $(SRAM_LIB),--liberty $(lib)) --tolerance-pct $(POWER_BREAKDOWN_PCT) \
    --clock-runs $(3) $(foreach tile,$(POWER_QUIET_TILES),--quiet-tile $(tile))
endef

# Each run of the top again, with every flip-flop pin but its clock held
# still, so that the flip-flops' internal power is their clock pins' alone
#   $(1) folder, $(2) folder of the runs, $(3) scenario file
define power_clock_runs
rm -rf $(1)/runs && mkdir -p $(1)/runs
grep -v '^ *#' $(3) | awk 'NF { $$1 = ""; print }' | sort -u | while read -r plusargs; do \
    run=$$(echo $$plusargs | sed 's/^+//; s/ +/,/g'); \
    echo "power: clock-only run $$run"; \
    PYTHONDONTWRITEBYTECODE=1 python3 scripts/power/clock_saif.py --saif $(2)/runs/$$run.saif --top sched_top \
        $(foreach netlist,$(TILE_ROUTED_NETLIST) $(TOP_LAYOUT_DIR)/sched_top.v,--netlist $(netlist)) \
        --scope sched_tb/dut $(foreach lib,$(TYPICAL_LIBS) $(SRAM_LIB),--liberty $(lib)) \
        --out $(1)/runs/$$run.pins.saif || exit 1; \
    POWER_LIBS='$(TYPICAL_LIBS) $(SRAM_LIB)' POWER_NETLISTS='$(TILE_ROUTED_NETLIST) $(TOP_LAYOUT_DIR)/sched_top.v' \
    POWER_TOP=sched_top POWER_SDC=constraints/sched_top_func.sdc POWER_SPEF=$(TOP_LAYOUT_DIR)/sched_top.spef \
    POWER_BLOCK_SPEF='$(foreach instance,$(TILE_INSTANCES),$(instance) $(TILE_ROUTED_SPEF))' \
    POWER_SAIF=$(1)/runs/$$run.pins.saif POWER_SCOPES=sched_tb/dut POWER_TREE_BUILT=$(TOP_TREE_BUILT) \
    POWER_IDEAL_SLEW=$(POWER_IDEAL_SLEW_PS) POWER_RESULT=$(1)/runs/$$run.power.tsv \
    POWER_INSTANCES=$(1)/runs/$$run.instances.txt \
    $(call analysis_timer,scripts/power/power.tcl,$(1)/runs/$$run.timer.log) \
        || { tail -20 $(1)/runs/$$run.timer.log; exit 1; }; \
    grep '^power ' $(1)/runs/$$run.timer.log; \
done
endef

# Tile level: the top's RTL with the eight tiles as the routed netlist, each
# tile with its own activity. The top's own cells are not counted. The
# netlist has no CLASSES, so the top instantiates the tiles at their
# defaults (SCHED_TILE_DEFAULTS), as in the tile's sign-off.
POWER_TILE_DEFINES := +define+SCHED_TILE_DEFAULTS
POWER_TILE_SIM := $(POWER_TILE_DEFINES) $(ANALYSIS_MODELS) $(SRAM_MODEL_FILE) $(COMMON_RTL) \
                  $(sort $(wildcard rtl/top/*.v)) $(TILE_ROUTED_NETLIST) $(BENCH_FILES)

$(eval $(call content_stamp,$(POWER_TILE_DIR)/inputs.sum,\
    $(POWER_SCENARIOS) $(POWER_SCRIPTS) $(filter-out $(ANALYSIS_MODELS) $(POWER_TILE_DEFINES),$(POWER_TILE_SIM)) \
    $(TILE_ROUTED_SPEF),$(POWER_TILE_DEFINES) $(POWER_FROM_NS)))

$(POWER_TILE_DIR)/runs.done: $(POWER_TILE_DIR)/inputs.sum $(ANALYSIS_MODELS)
	$(call power_runs,$(POWER_TILE_DIR),$(POWER_TILE_SIM),sched_tb.dut,sched_tile,\
	    $(foreach instance,$(TILE_INSTANCES),sched_tb/dut/$(instance)),\
	    $(TILE_ROUTED_NETLIST),$(TILE_ROUTED_SPEF),,$(POWER_SCENARIOS),1)
	touch $@

power-tile: $(POWER_TILE_DIR)/runs.done
	$(call power_summary,$(POWER_TILE_DIR),$(POWER_SCENARIOS),eight tiles of $(TILE_ROUTED_NETLIST) in the top RTL,\
	    The top level is simulated as RTL and its own cells are not counted.) | tee $(POWER_TILE_DIR)/power.txt; \
	exit $${PIPESTATUS[0]}

# Top level: the top's netlist with the routed tile netlist in each place,
# timed flat with each tile's parasitics read by its instance path
POWER_TOP_SIM := $(ANALYSIS_MODELS) $(SRAM_MODEL_FILE) $(TILE_ROUTED_NETLIST) $(TOP_LAYOUT_DIR)/sched_top.v $(BENCH_FILES)

$(eval $(call content_stamp,$(POWER_TOP_DIR)/inputs.sum,\
    $(POWER_SCENARIOS) $(POWER_SCRIPTS) $(filter-out $(ANALYSIS_MODELS) $(TOP_LAYOUT_DIR)/%,$(POWER_TOP_SIM)) $(TILE_ROUTED_SPEF),\
    $(POWER_FROM_NS)))

$(POWER_TOP_DIR)/runs.done: $(POWER_TOP_DIR)/inputs.sum $(ANALYSIS_MODELS) $(TOP_LAYOUT_DIR)/sched_top.v
	$(call power_runs,$(POWER_TOP_DIR),$(POWER_TOP_SIM),sched_tb.dut,sched_top,sched_tb/dut,\
	    $(TILE_ROUTED_NETLIST) $(TOP_LAYOUT_DIR)/sched_top.v,$(TOP_LAYOUT_DIR)/sched_top.spef,\
	    $(foreach instance,$(TILE_INSTANCES),$(instance) $(TILE_ROUTED_SPEF)),$(POWER_SCENARIOS),$(TOP_TREE_BUILT),1)
	touch $@

# The clock-only runs are redone with the runs and with their own scripts
POWER_CLOCK_SCRIPTS := scripts/power/clock_saif.py scripts/power/liberty_cells.py $(POWER_SCRIPTS)

$(eval $(call content_stamp,$(POWER_CLOCK_DIR)/inputs.sum,$(POWER_SCENARIOS) $(POWER_CLOCK_SCRIPTS),$(POWER_TOP_DIR)))

$(POWER_CLOCK_DIR)/runs.done: $(POWER_CLOCK_DIR)/inputs.sum $(POWER_TOP_DIR)/runs.done
	$(call power_clock_runs,$(POWER_CLOCK_DIR),$(POWER_TOP_DIR),$(POWER_SCENARIOS))
	touch $@

# The breakdown is made and kept even where the ratios fail
power-top: $(POWER_TOP_DIR)/runs.done $(POWER_CLOCK_DIR)/runs.done
	$(call power_summary,$(POWER_TOP_DIR),$(POWER_SCENARIOS),the top netlist with eight routed tiles,\
	    $(TOP_LAYOUT_NOTE)) | tee $(POWER_TOP_DIR)/power.txt; \
	summary=$${PIPESTATUS[0]}; \
	$(call power_breakdown,$(POWER_TOP_DIR),$(POWER_SCENARIOS),$(POWER_CLOCK_DIR)/runs) | tee $(POWER_TOP_DIR)/breakdown.txt; \
	breakdown=$${PIPESTATUS[0]}; \
	test $$summary -eq 0 && test $$breakdown -eq 0

# Two bad cases on the tile level's runs: the scenario file with full load
# and idle swapped, and an activity file of another design, which names no
# pin of the tile. The target passes only when the check fails on the idle
# ratio in the first case and on the annotation in the second.
POWER_FOREIGN := tests/cases/power_foreign.saif

power-bad: $(POWER_TILE_DIR)/runs.done
	-$(call power_summary,$(POWER_TILE_DIR),$(POWER_BAD_SCENARIOS),swapped runs) > $(POWER_TILE_DIR)/power_swapped.txt
	@cat $(POWER_TILE_DIR)/power_swapped.txt
	rm -rf $(POWER_TILE_DIR)/foreign && mkdir -p $(POWER_TILE_DIR)/foreign/runs
	for result in $(POWER_TILE_DIR)/runs/*.power.tsv; do \
	    run=$$(basename $$result .power.tsv); \
	    ln -s $(abspath $(POWER_TILE_DIR))/runs/$$run.log $(abspath $(POWER_TILE_DIR))/runs/$$run.saif $(POWER_TILE_DIR)/foreign/runs/; \
	    POWER_LIBS='$(TYPICAL_LIBS)' POWER_NETLISTS=$(TILE_ROUTED_NETLIST) POWER_TOP=sched_tile \
	    POWER_SDC=constraints/sched_tile_func.sdc POWER_SPEF=$(TILE_ROUTED_SPEF) POWER_SAIF=$(POWER_FOREIGN) \
	    POWER_SCOPES=sched_tb/dut/u_tile_0 POWER_TREE_BUILT=1 POWER_RESULT=$(POWER_TILE_DIR)/foreign/runs/$$run.power.tsv \
	    $(call analysis_timer,scripts/power/power.tcl,$(POWER_TILE_DIR)/foreign/runs/$$run.timer.log) \
	        || { tail -20 $(POWER_TILE_DIR)/foreign/runs/$$run.timer.log; exit 1; }; \
	done
	-$(call power_summary,$(POWER_TILE_DIR)/foreign,$(POWER_SCENARIOS),activity of another design) \
	    > $(POWER_TILE_DIR)/power_foreign.txt
	@cat $(POWER_TILE_DIR)/power_foreign.txt
	@grep -q '^  idle: .* of full load, over $(POWER_IDLE_PCT)%' $(POWER_TILE_DIR)/power_swapped.txt \
	    && grep -q '^POWER FAIL' $(POWER_TILE_DIR)/power_swapped.txt \
	    && test $$(grep -c '^  [a-z]*: activity annotates 0.0% of the pins' $(POWER_TILE_DIR)/power_foreign.txt) -eq 3 \
	    && grep -q '^POWER FAIL' $(POWER_TILE_DIR)/power_foreign.txt \
	    && echo "power-bad: the check fails on both bad cases, as it must"

# Three bad cases on the top's runs: a scenario file without the partial
# run, reports by instance that leave out the cells of u_tile_5, and the
# runs' own reports given as their clock-only runs. The target passes only
# when the breakdown fails on the missing scenario in the first case, on
# the missing tile in the second and on switching flip-flops in the third.
POWER_BREAKDOWN_BAD := tests/cases/power_missing_partial.txt

power-breakdown-bad: $(POWER_TOP_DIR)/runs.done $(POWER_CLOCK_DIR)/runs.done
	-$(call power_breakdown,$(POWER_TOP_DIR),$(POWER_BREAKDOWN_BAD),$(POWER_CLOCK_DIR)/runs) \
	    > $(POWER_TOP_DIR)/breakdown_no_partial.txt
	@sed -n '/^  /,$$p' $(POWER_TOP_DIR)/breakdown_no_partial.txt
	rm -rf $(POWER_TOP_DIR)/missing_tile && mkdir -p $(POWER_TOP_DIR)/missing_tile/runs
	for result in $(POWER_TOP_DIR)/runs/*.power.tsv; do \
	    run=$$(basename $$result .power.tsv); \
	    cp $$result $(POWER_TOP_DIR)/missing_tile/runs/; \
	    grep -v ' u_tile_5/' $(POWER_TOP_DIR)/runs/$$run.instances.txt > $(POWER_TOP_DIR)/missing_tile/runs/$$run.instances.txt; \
	done
	-$(call power_breakdown,$(POWER_TOP_DIR)/missing_tile,$(POWER_SCENARIOS),$(POWER_CLOCK_DIR)/runs) \
	    > $(POWER_TOP_DIR)/breakdown_missing_tile.txt
	@sed -n '/^  /,$$p' $(POWER_TOP_DIR)/breakdown_missing_tile.txt
	-$(call power_breakdown,$(POWER_TOP_DIR),$(POWER_SCENARIOS),$(POWER_TOP_DIR)/runs) \
	    > $(POWER_CLOCK_DIR)/breakdown_not_held.txt
	@sed -n '/^  /,$$p' $(POWER_CLOCK_DIR)/breakdown_not_held.txt
	@grep -q '^  $(POWER_BREAKDOWN_BAD) names no partial scenario$$' $(POWER_TOP_DIR)/breakdown_no_partial.txt \
	    && grep -q '^POWER BREAKDOWN FAIL' $(POWER_TOP_DIR)/breakdown_no_partial.txt \
	    && test $$(grep -c '^  [a-z]*: [0-9]* cells of the netlists are not in .* (u_tile_5 [0-9]*)$$' \
	        $(POWER_TOP_DIR)/breakdown_missing_tile.txt) -eq 3 \
	    && grep -q '^POWER BREAKDOWN FAIL' $(POWER_TOP_DIR)/breakdown_missing_tile.txt \
	    && test $$(grep -c '^  [a-z]*: [0-9]* flip-flops switch in the clock-only run' \
	        $(POWER_CLOCK_DIR)/breakdown_not_held.txt) -eq 3 \
	    && grep -q '^POWER BREAKDOWN FAIL' $(POWER_CLOCK_DIR)/breakdown_not_held.txt \
	    && echo "power-breakdown-bad: the breakdown fails on all three bad cases, as it must"

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------

# Folders and paths reported
FLAT_DIR   := $(ANALYSIS_DIR)/flat_timing
FLAT_PATHS := 10
FLAT_BAD   := tests/cases/flat_timing_uncertainty.sdc

# The top's database and the tiles' timing views, for the register from
# which the top alone counts its port budgets
ANALYSIS_TILE_VIEWS ?= $(TILE_DIR)/views
TOP_LAYOUT_DB := $(if $(filter %.v,$(TOP_LAYOUT_SOURCE)),$(TOP_LAYOUT_SOURCE:.v=.odb),$(TOP_LAYOUT_SOURCE))

# One session, after one of the top alone that names its port reference
#   $(1) mode, $(2) corner, $(3) extra constraints, $(4) report
define flat_timing
REFERENCE_LIBS='$(if $(filter slow,$(2)),$(SLOW_LIBS),$(FAST_LIBS)) $(SRAM_LIB) $(ANALYSIS_TILE_VIEWS)/sched_tile_$(2).lib' \
REFERENCE_DB=$(TOP_LAYOUT_DB) REFERENCE_SPEF=$(TOP_LAYOUT_DIR)/sched_top.spef \
REFERENCE_SDC=constraints/sched_top_$(1).sdc REFERENCE_FILE=$(FLAT_DIR)/reference_$(1)_$(2).tcl \
FLAT_TREE_BUILT=$(TOP_TREE_BUILT) \
$(call analysis_timer,scripts/flat_timing/port_reference.tcl,$(FLAT_DIR)/reference_$(1)_$(2).log) \
&& FLAT_REFERENCE=$(FLAT_DIR)/reference_$(1)_$(2).tcl \
FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_PATHS=$(FLAT_PATHS) \
FLAT_LIBS='$(if $(filter slow,$(2)),$(SLOW_LIBS),$(FAST_LIBS)) $(SRAM_LIB)' \
FLAT_NETLISTS='$(TILE_ROUTED_NETLIST) $(TOP_LAYOUT_DIR)/sched_top.v' FLAT_TOP=sched_top \
FLAT_SDC="constraints/sched_top_$(1).sdc $(3)" FLAT_SPEF=$(TOP_LAYOUT_DIR)/sched_top.spef \
FLAT_BLOCKS='$(TILE_INSTANCES)' FLAT_BLOCK_SPEF=$(TILE_ROUTED_SPEF) FLAT_TREE_BUILT=$(TOP_TREE_BUILT) \
$(call analysis_timer,scripts/flat_timing/flat_timing.tcl,$(4))
endef

# One session a mode and corner. Every session runs, and the target fails
# afterwards if any of them failed.
flat-timing: $(TOP_LAYOUT_DIR)/sched_top.v
	@test -f $(TILE_ROUTED_SPEF) || { echo "flat-timing: $(TILE_ROUTED_SPEF) is missing"; exit 1; }
	@mkdir -p $(FLAT_DIR)
	@echo "Top from $$(cat $(TOP_LAYOUT_DIR)/source.txt)" | tee $(FLAT_DIR)/flat_timing.txt
	@status=0; \
	for mode in func shift; do for corner in slow fast; do \
	    case $$corner in \
	        slow) $(call flat_timing,$${mode},slow,,$(FLAT_DIR)/$${mode}_$$corner.rpt) || status=1 ;; \
	        fast) $(call flat_timing,$${mode},fast,,$(FLAT_DIR)/$${mode}_$$corner.rpt) || status=1 ;; \
	    esac; \
	    sed -n '/^Flat timing/,$$p' $(FLAT_DIR)/$${mode}_$$corner.rpt | tee -a $(FLAT_DIR)/flat_timing.txt; \
	    grep -q '^FLAT TIMING PASS' $(FLAT_DIR)/$${mode}_$$corner.rpt || status=1; \
	done; done; \
	exit $$status

# The bad case adds 900 ps of setup uncertainty in the functional mode at
# the slow corner. The target passes only when the check fails on setup.
flat-timing-bad: $(TOP_LAYOUT_DIR)/sched_top.v
	@mkdir -p $(FLAT_DIR)
	-$(call flat_timing,func,slow,$(FLAT_BAD),$(FLAT_DIR)/bad_func_slow.rpt)
	@grep '^FLAT TIMING' $(FLAT_DIR)/bad_func_slow.rpt
	@grep -q '^FLAT TIMING FAIL func slow setup_wns -' $(FLAT_DIR)/bad_func_slow.rpt \
	    && echo "flat-timing-bad: the check fails on negative setup slack, as it must"

# ----------------------------------------------------------------------------
# Clock slew
# ----------------------------------------------------------------------------

# Every pin of the tree is held to the kit's limit (max_transition of every
# ASAP7 output pin and the libraries' default) or to a lower clock-path
# limit of the SDC, and register clock pins at the typical corner also to
# the sign-off figure for ASAP7. The SDCs set no clock-path limit so far.
SLEW_DIR          := $(ANALYSIS_DIR)/clock_slew
SLEW_LIBRARY_PS   := 320
SLEW_REGISTER_PS  := 60
SLEW_BAD          := tests/cases/clock_slew_limit.sdc

corner_libs_of = $(if $(filter slow,$(1)),$(SLOW_LIBS),$(if $(filter fast,$(1)),$(FAST_LIBS),$(TYPICAL_LIBS)))

# One session on the routed tile
#   $(1) mode, $(2) corner, $(3) extra constraints, $(4) report, $(5) table
define clock_slew_tile
SLEW_MODE=$(1) SLEW_CORNER=$(2) SLEW_LIBS='$(call corner_libs_of,$(2))' \
SLEW_NETLISTS=$(TILE_ROUTED_NETLIST) SLEW_TOP=sched_tile SLEW_SPEF=$(TILE_ROUTED_SPEF) \
SLEW_SDC="constraints/sched_tile_$(1).sdc $(3)" SLEW_LIBRARY_PS=$(SLEW_LIBRARY_PS) \
SLEW_REGISTER_PS=$(if $(filter typical,$(2)),$(SLEW_REGISTER_PS)) SLEW_TABLE=$(5) \
$(call analysis_timer,scripts/clock_slew/clock_slew.tcl,$(4))
endef

# One session on the routed top with its eight routed tiles, whose trees
# are timed from the top's clock port down to every tile register
define clock_slew_top
SLEW_MODE=$(1) SLEW_CORNER=$(2) SLEW_LIBS='$(call corner_libs_of,$(2)) $(SRAM_LIB)' \
SLEW_NETLISTS='$(TILE_ROUTED_NETLIST) $(TOP_LAYOUT_DIR)/sched_top.v' SLEW_TOP=sched_top \
SLEW_SPEF=$(TOP_LAYOUT_DIR)/sched_top.spef \
SLEW_BLOCK_SPEF='$(foreach instance,$(TILE_INSTANCES),$(instance) $(TILE_ROUTED_SPEF))' \
SLEW_SDC="constraints/sched_top_$(1).sdc $(3)" SLEW_LIBRARY_PS=$(SLEW_LIBRARY_PS) \
SLEW_REGISTER_PS=$(if $(filter typical,$(2)),$(SLEW_REGISTER_PS)) SLEW_TABLE=$(5) \
$(call analysis_timer,scripts/clock_slew/clock_slew.tcl,$(4))
endef

clock-slew: clock-slew-tile clock-slew-top

clock-slew-tile:
	@for file in $(TILE_ROUTED_NETLIST) $(TILE_ROUTED_SPEF); do \
	    test -f $$file || { echo "clock-slew: $$file is missing"; exit 1; }; done
	@mkdir -p $(SLEW_DIR)
	@: > $(SLEW_DIR)/clock_slew.txt
	@status=0; \
	for mode in func shift; do for corner in slow typical fast; do \
	    report=$(SLEW_DIR)/tile_$${mode}_$$corner.rpt; \
	    table=$(SLEW_DIR)/tile_$${mode}_$$corner.tsv; \
	    case $$corner in \
	        slow)    $(call clock_slew_tile,$$mode,slow,,$$report,$$table) || status=1 ;; \
	        typical) $(call clock_slew_tile,$$mode,typical,,$$report,$$table) || status=1 ;; \
	        fast)    $(call clock_slew_tile,$$mode,fast,,$$report,$$table) || status=1 ;; \
	    esac; \
	    sed -n '/^Clock tree slew/,$$p' $$report | tee -a $(SLEW_DIR)/clock_slew.txt; \
	    grep -q '^CLOCK SLEW PASS' $$report || status=1; \
	done; done; \
	exit $$status

clock-slew-top: $(TOP_LAYOUT_DIR)/sched_top.v
	@test "$(TOP_TREE_BUILT)" = 1 || { echo "clock-slew-top: the top's tree is not built"; exit 1; }
	@mkdir -p $(SLEW_DIR)
	@: > $(SLEW_DIR)/clock_slew_top.txt
	@status=0; \
	for mode in func shift; do for corner in slow typical fast; do \
	    report=$(SLEW_DIR)/top_$${mode}_$$corner.rpt; \
	    table=$(SLEW_DIR)/top_$${mode}_$$corner.tsv; \
	    case $$corner in \
	        slow)    $(call clock_slew_top,$$mode,slow,,$$report,$$table) || status=1 ;; \
	        typical) $(call clock_slew_top,$$mode,typical,,$$report,$$table) || status=1 ;; \
	        fast)    $(call clock_slew_top,$$mode,fast,,$$report,$$table) || status=1 ;; \
	    esac; \
	    sed -n '/^Clock tree slew/,$$p' $$report | tee -a $(SLEW_DIR)/clock_slew_top.txt; \
	    grep -q '^CLOCK SLEW PASS' $$report || status=1; \
	done; done; \
	exit $$status

# The bad case limits the clock paths to 20 ps in the SDC. The target passes
# only when the check fails on pins over that limit.
clock-slew-bad:
	@mkdir -p $(SLEW_DIR)
	-$(call clock_slew_tile,func,slow,$(SLEW_BAD),$(SLEW_DIR)/bad_func_slow.rpt,$(SLEW_DIR)/bad_func_slow.tsv)
	@sed -n '/^Clock tree slew/,$$p' $(SLEW_DIR)/bad_func_slow.rpt
	@grep -q '^  SDC clock-path limit: 20 ps' $(SLEW_DIR)/bad_func_slow.rpt \
	    && grep -q '^CLOCK SLEW FAIL func slow pins [0-9]* over [1-9]' $(SLEW_DIR)/bad_func_slow.rpt \
	    && echo "clock-slew-bad: the check fails on the 20 ps clock-path limit, as it must"

# ----------------------------------------------------------------------------
# Top's cells by kind
# ----------------------------------------------------------------------------

# The top's standard cells sorted by the step that made them, at each saved
# stage of its layout, with the hold buffers grouped by the worst hold path
# through them on the extracted routes. The layout is read as it stands.
CELLS_DIR := $(ANALYSIS_DIR)/cells_top

.PHONY: cells-top
cells-top:
	@mkdir -p $(CELLS_DIR)
	CELLS_STAGE_DIR=$(TOP_RESULTS) CELLS_TILE_LEF=$(TILE_DIR)/views/sched_tile.lef CELLS_OUT_DIR=$(CELLS_DIR) \
	    tools/cell_kinds.sh 2>&1 | tee $(CELLS_DIR)/cells_top.txt; exit $${PIPESTATUS[0]}
