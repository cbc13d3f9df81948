# ----------------------------------------------------------------------------
# flow.mk
# Tool commands and the rules that run them
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Tools
# ----------------------------------------------------------------------------

GATESYN  ?= gatesyn
LAYPNR   ?= $(shell command -v laypnr)
POPPY    ?= poppy
EQCHECK  ?= eqcheck
OPENROAD ?= openroad

TOOL_VERSIONS := $(shell $(GATESYN) --version; $(LAYPNR) --version)

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stamp holds the digests of a stage's input files and its settings. It is
# rewritten only when that content changes, so a stage reruns on new content
# and never on a new date alone.
#   $(1) stamp file, $(2) input files, $(3) settings text
define content_stamp
$(1): FORCE
	@mkdir -p $$(dir $$@)
	@{ sha256sum $(2) ; printf '%s\n' '$(3)' ; } > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv $$@.new $$@; echo "stage input changed: $$@"; fi
endef

.PHONY: FORCE
FORCE:

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# $(1) level, $(2) output folder, $(3) RTL files, $(4) constraints,
# $(5) parameters, $(6) black boxes, $(7) libraries
define synthesis_rules
$(call content_stamp,$(2)/synth.sum,$(3) $(4) tools/synth.tcl,\
    $(1) $(5) $(6) $(7) $(SYNTH_LEFS) $(SYNTH_DONT_USE) $(SYNTH_EFFORT) $(NUM_CORES) $(TOOL_VERSIONS))

$(2)/$(1).v: $(2)/synth.sum
	@mkdir -p $(2)
	SYNTH_OUT_DIR=$(2) \
	SYNTH_TOP=$(1) \
	SYNTH_RTL='$(3)' \
	SYNTH_SDC=$(4) \
	SYNTH_PARAMETERS='$(5)' \
	SYNTH_BLACKBOXES='$(6)' \
	SYNTH_LIBS='$(7)' \
	SYNTH_LEFS='$(SYNTH_LEFS)' \
	SYNTH_DONT_USE='$(SYNTH_DONT_USE)' \
	SYNTH_EFFORT=$(SYNTH_EFFORT) \
	SYNTH_THREADS=$(NUM_CORES) \
	$(GATESYN) tools/synth.tcl > $(2)/synth.log 2>&1 || { tail -20 $(2)/synth.log; exit 1; }
	@grep -E 'FLOW-04[0-9]' $(2)/synth.log || true
	@grep -E '^(cells|registers|area)' $(2)/results.txt
endef

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# The router runs the stock flow's scripts. The netlist and its constraints
# are placed into the flow's results by hand, so make -o keeps the flow
# from synthesizing them again.
#   $(1) build folder, $(2) flow settings, $(3) design, $(4) netlist
orfs_results = $(abspath $(1))/results/asap7/$(2)/base

orfs = $(MAKE) --no-print-directory -C $(abspath $(1)) -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(abspath $(2)) \
    WORK_HOME=$(abspath $(1)) \
    PROJECT_ROOT=$(CURDIR) \
    LEVEL_NETLIST=$(abspath $(4)) \
    NUM_CORES=$(NUM_CORES) \
    OPENROAD_EXE=$(LAYPNR) \
    DONT_USE_CELLS='$(LAYOUT_DONT_USE)' \
    -o $(call orfs_results,$(1),$(3))/1_2_yosys.v \
    -o $(call orfs_results,$(1),$(3))/1_2_yosys.sdc

# $(1) level, $(2) build folder, $(3) flow settings, $(4) netlist,
# $(5) constraints, $(6) floorplan files, $(7) placement files,
# $(8) clock tree files
define layout_rules
$(call content_stamp,$(2)/floorplan.sum,$(4) $(5) $(3) $(6),$(LAYOUT_DONT_USE) $(NUM_CORES) $(TOOL_VERSIONS))
$(call content_stamp,$(2)/place.sum,$(3) $(7),$(LAYOUT_DONT_USE) $(NUM_CORES))
$(call content_stamp,$(2)/cts.sum,$(3) $(8),$(LAYOUT_DONT_USE) $(NUM_CORES))

$(call orfs_results,$(2),$(1))/2_floorplan.odb: $(2)/floorplan.sum
	@mkdir -p $(call orfs_results,$(2),$(1))
	cp $(4) $(call orfs_results,$(2),$(1))/1_2_yosys.v
	cp $(5) $(call orfs_results,$(2),$(1))/1_2_yosys.sdc
	$(call orfs,$(2),$(3),$(1),$(4)) do-1_synth do-floorplan

$(call orfs_results,$(2),$(1))/3_place.odb: $(2)/place.sum $(call orfs_results,$(2),$(1))/2_floorplan.odb
	$(call orfs,$(2),$(3),$(1),$(4)) do-place

$(call orfs_results,$(2),$(1))/4_cts.odb: $(2)/cts.sum $(call orfs_results,$(2),$(1))/3_place.odb
	$(call orfs,$(2),$(3),$(1),$(4)) do-cts

# Placed design as DEF, for the early sign-off run and the picture
$(2)/$(1)_placed.def: $(call orfs_results,$(2),$(1))/3_place.odb
	LAYOUT_DB=$$< LAYOUT_DEF=$$@ $(LAYPNR) -exit flow/common/write_def.tcl > $(2)/write_def.log 2>&1

# Timing, utilization and cell mix at the slow corner, after placement and
# after the clock tree
$(2)/$(1)_placed.rpt: $(call orfs_results,$(2),$(1))/3_place.odb $(5)
	LAYOUT_DB=$$< LAYOUT_STAGE=3_place LAYOUT_SDC=$(5) LAYOUT_LIBS='$(SLOW_LIBS)' LAYOUT_PATHS=20 \
	$(LAYPNR) -exit flow/common/report_layout.tcl > $$@.new 2>&1 || { tail -20 $$@.new; exit 1; }
	mv $$@.new $$@
	@grep -E '^(cells|utilization|flavour|wns|tns)' $$@

$(2)/$(1)_cts.rpt: $(call orfs_results,$(2),$(1))/4_cts.odb $(5)
	LAYOUT_DB=$$< LAYOUT_STAGE=4_cts LAYOUT_SDC=$(5) LAYOUT_LIBS='$(SLOW_LIBS)' LAYOUT_PATHS=20 \
	$(LAYPNR) -exit flow/common/report_layout.tcl > $$@.new 2>&1 || { tail -20 $$@.new; exit 1; }
	mv $$@.new $$@
	@grep -E '^(cells|utilization|flavour|wns|tns|hold)' $$@

# One timing view a corner, each in a session of its own, and the LEF
$(2)/views/$(1).lef: $(call orfs_results,$(2),$(1))/$(ABSTRACT_STAGE).odb $(5)
	@mkdir -p $(2)/views
	for corner in slow fast; do \
	    if [ $$$$corner = slow ]; then libs='$(SLOW_LIBS)'; else libs='$(FAST_LIBS)'; fi; \
	    LAYOUT_DB=$$< LAYOUT_SDC=$(5) LAYOUT_LIBS="$$$$libs" LAYOUT_CORNER=$$$$corner \
	    LAYOUT_STAGE=$(ABSTRACT_STAGE) ABSTRACT_DIR=$(2)/views DESIGN_NAME=$(1) \
	    $(LAYPNR) -exit flow/common/abstract.tcl > $(2)/views/$$$$corner.log 2>&1 \
	        || { tail -20 $(2)/views/$$$$corner.log; exit 1; }; \
	done
endef

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

# $(1) file list, $(2) bench top, $(3) seed, $(4) log
poppy_sim = $(POPPY) sim -f $(1) --top $(2) --seed $(3) > $(4) 2>&1
