# ----------------------------------------------------------------------------
# views.mk
# Top's hand-off views against the routed top
# ----------------------------------------------------------------------------

include tools/views.mk

.PHONY: check-views check-views-bad

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# Routed top, views and output folder, overridable by copies elsewhere
VIEWS_TOP_RESULTS ?= $(TOP_RESULTS)
VIEWS_DB          ?= $(VIEWS_TOP_RESULTS)/6_final.odb
VIEWS_SPEF        ?= $(VIEWS_TOP_RESULTS)/6_final.spef
VIEWS_TILE_VIEWS  ?= $(TILE_DIR)/views
VIEWS_TOP_VIEWS   ?= $(TOP_DIR)/views
VIEWS_SDC         ?= constraints/sched_top_func.sdc
VIEWS_OUT         ?= $(BUILD)/views_check

VIEWS_LEFS := $(ASAP7_LEF)/asap7_tech_1x_201209.lef $(CELL_LEFS)
VIEWS_RC   := $(ASAP7_DIR)/setRC.tcl

# A view slack may be at most 5 ps better and 40 ps worse than the flat one
VIEWS_OPTIMISM_PS := 5
VIEWS_SPREAD_PS   := 40

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------

# Each step below adds a reason to the shell variable reasons when it
# fails, and the caller prints the verdict once every step has run. The
# corner's kit libraries are in the shell variable kit_libs.

# Flat session of the routed top at one corner
#   $(1) corner, $(2) folder
define views_flat
VIEWS_SESSION=flat VIEWS_CORNER=$(1) VIEWS_LIBS="$$kit_libs $(VIEWS_TILE_VIEWS)/sched_tile_$(1).lib $(SRAM_LIB)" \
VIEWS_DB=$(VIEWS_DB) VIEWS_SPEF=$(VIEWS_SPEF) VIEWS_SDC=$(VIEWS_SDC) VIEWS_RC=$(VIEWS_RC) \
VIEWS_SHIFT=$(2)/shift_$(1).tcl VIEWS_PIN_LIST=$(2)/layout_pins.txt \
$(call views_timer,scripts/views_check/port_timing.tcl,$(2)/flat_$(1).log) \
    || { echo "check-views: the flat session at $(1) failed"; tail -5 $(2)/flat_$(1).log; reasons="$$reasons, flat session $(1)"; }
endef

# Wrapper of the views and a session on it at one corner
#   $(1) corner, $(2) views folder, $(3) flat folder, $(4) folder
define views_view
if python3 scripts/views_check/view_wrapper.py --lef $(2)/sched_top.lef --liberty $(2)/sched_top_$(1).lib \
        --block sched_top --verilog $(4)/wrapper_$(1).v --pins $(4)/view_pins.txt > $(4)/wrapper_$(1).log 2>&1; then \
    VIEWS_SESSION=view VIEWS_CORNER=$(1) VIEWS_LIBS="$$kit_libs $(SRAM_LIB) $(2)/sched_top_$(1).lib" \
    VIEWS_LEFS="$(VIEWS_LEFS) $(2)/sched_top.lef" VIEWS_NETLIST=$(4)/wrapper_$(1).v VIEWS_TOP=sched_top_wrapper \
    VIEWS_SDC=$(VIEWS_SDC) VIEWS_SHIFT=$(3)/shift_$(1).tcl \
    $(call views_timer,scripts/views_check/port_timing.tcl,$(4)/view_$(1).log) \
        || { echo "check-views: the view session at $(1) failed"; tail -5 $(4)/view_$(1).log; reasons="$$reasons, view session $(1)"; }; \
else \
    reasons="$$reasons, view pins $(1)"; \
fi; \
sed 's/^/$(1): /' $(4)/wrapper_$(1).log
endef

# Inputs of the flat sessions, or of the view sessions of one folder
#   $(1) files
define views_inputs
for file in $(1); do \
    test -f $$file || { echo "check-views: $$file is missing"; reasons="$$reasons, $$file missing"; }; \
done
endef

VIEWS_FLAT_INPUTS = $(VIEWS_DB) $(VIEWS_SPEF) $(VIEWS_SDC) $(VIEWS_TILE_VIEWS)/sched_tile_slow.lib \
                    $(VIEWS_TILE_VIEWS)/sched_tile_fast.lib
views_view_inputs = $(1)/sched_top.lef $(1)/sched_top_slow.lib $(1)/sched_top_fast.lib

# Flat sessions at both corners
#   $(1) folder
define views_flat_sessions
mkdir -p $(1) && rm -f $(1)/flat_*.log $(1)/shift_*.tcl $(1)/layout_pins.txt; \
$(call views_inputs,$(VIEWS_FLAT_INPUTS)); \
if [ -z "$$reasons" ]; then \
    kit_libs='$(SLOW_LIBS)'; $(call views_flat,slow,$(1)); \
    kit_libs='$(FAST_LIBS)'; $(call views_flat,fast,$(1)); \
fi
endef

# View sessions of one folder at both corners and the comparison
#   $(1) views folder, $(2) flat folder, $(3) folder
define views_compare
mkdir -p $(3) && rm -f $(3)/view_*.log $(3)/wrapper_*.log $(3)/view_pins.txt $(3)/compare.txt; \
$(call views_inputs,$(call views_view_inputs,$(1))); \
if [ -z "$$reasons" ]; then \
    kit_libs='$(SLOW_LIBS)'; $(call views_view,slow,$(1),$(2),$(3)); \
    kit_libs='$(FAST_LIBS)'; $(call views_view,fast,$(1),$(2),$(3)); \
    python3 scripts/views_check/compare_ports.py \
        --flat slow $(2)/flat_slow.log --view slow $(3)/view_slow.log \
        --flat fast $(2)/flat_fast.log --view fast $(3)/view_fast.log \
        --layout-pins $(2)/layout_pins.txt --view-pins $(3)/view_pins.txt \
        --optimism $(VIEWS_OPTIMISM_PS) --spread $(VIEWS_SPREAD_PS) > $(3)/compare.txt 2>&1; \
    compared=$$?; \
    cat $(3)/compare.txt; \
    test $$compared -eq 0 \
        || reasons="$$reasons, comparison ($$(sed -n 's/^failed on: //p' $(3)/compare.txt | sed 's/, /; /g'))"; \
fi
endef

define views_verdict
if [ -z "$$reasons" ]; then \
    echo "VIEWS CHECK PASS"; \
else \
    echo "VIEWS CHECK FAIL: $${reasons#, }"; \
    exit 1; \
fi
endef

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

# The top's layout and views are read as they stand, never built here, so
# that the check does not start the layout flow
check-views:
	@mkdir -p $(VIEWS_OUT)
	@{ \
	    echo "Views from $(VIEWS_TOP_VIEWS), layout $(VIEWS_DB)"; \
	    reasons=""; \
	    $(call views_flat_sessions,$(VIEWS_OUT)); \
	    if [ -z "$$reasons" ]; then \
	        $(call views_compare,$(VIEWS_TOP_VIEWS),$(VIEWS_OUT),$(VIEWS_OUT)); \
	    fi; \
	    $(views_verdict); \
	} 2>&1 | tee $(VIEWS_OUT)/views_check.txt; \
	exit $${PIPESTATUS[0]}

# ----------------------------------------------------------------------------
# Bad cases
# ----------------------------------------------------------------------------

# Four copies of the views, each with one fault: the slow Liberty view
# without an output pin, the same view with that pin's late arcs 100 ps
# later, the LEF with that pin moved 0.5 um, and a folder without the fast
# view. The target passes only when the check fails on each for its fault.
VIEWS_BAD     := $(VIEWS_OUT)/bad
VIEWS_BAD_PIN := grant_valid[34]

views_plant = python3 scripts/views_check/plant_bad_view.py --views $(VIEWS_TOP_VIEWS) --out $(1) \
    --block sched_top --corner slow --pin '$(VIEWS_BAD_PIN)' $(2)

check-views-bad:
	@mkdir -p $(VIEWS_BAD)
	@reasons=""; \
	$(call views_flat_sessions,$(VIEWS_BAD)/flat); \
	test -z "$$reasons" || { echo "check-views-bad: $${reasons#, } failed"; exit 1; }
	$(call views_plant,$(VIEWS_BAD)/missing_pin/views,--remove-pin)
	$(call views_plant,$(VIEWS_BAD)/late_arc/views,--shift-arc 100)
	$(call views_plant,$(VIEWS_BAD)/moved_pin/views,--move-pin 0.5)
	rm -rf $(VIEWS_BAD)/missing_view && mkdir -p $(VIEWS_BAD)/missing_view/views
	cp $(VIEWS_TOP_VIEWS)/sched_top.lef $(VIEWS_TOP_VIEWS)/sched_top_slow.lib $(VIEWS_BAD)/missing_view/views/
	@for case in missing_pin late_arc moved_pin missing_view; do \
	    ( \
	        reasons=""; \
	        $(call views_compare,$(VIEWS_BAD)/$$case/views,$(VIEWS_BAD)/flat,$(VIEWS_BAD)/$$case); \
	        $(views_verdict); \
	    ) > $(VIEWS_BAD)/$$case/views_check.txt 2>&1; \
	    echo "$$case: $$(grep -E '^(slow: only in the LEF: [^n]|mismatch|check-views:)' $(VIEWS_BAD)/$$case/views_check.txt | head -3 | paste -sd '|')"; \
	    echo "$$case: $$(tail -1 $(VIEWS_BAD)/$$case/views_check.txt)"; \
	done
	@grep -q '^slow: only in the LEF: grant_valid\[34\]$$' $(VIEWS_BAD)/missing_pin/views_check.txt \
	    && grep -q '^VIEWS CHECK FAIL: view pins slow' $(VIEWS_BAD)/missing_pin/views_check.txt \
	    && grep -q '^mismatch slow grant_out setup: view ' $(VIEWS_BAD)/late_arc/views_check.txt \
	    && grep -q '^VIEWS CHECK FAIL: comparison (.*slow grant_out setup' $(VIEWS_BAD)/late_arc/views_check.txt \
	    && grep -q '^mismatch pins: 1 of the abstract differ from the layout (grant_valid\[34\])$$' $(VIEWS_BAD)/moved_pin/views_check.txt \
	    && grep -q '^VIEWS CHECK FAIL: comparison (.*pins' $(VIEWS_BAD)/moved_pin/views_check.txt \
	    && grep -q '^check-views: .*/sched_top_fast.lib is missing$$' $(VIEWS_BAD)/missing_view/views_check.txt \
	    && grep -q '^VIEWS CHECK FAIL: .*sched_top_fast.lib missing$$' $(VIEWS_BAD)/missing_view/views_check.txt \
	    && echo "check-views-bad: the check fails on each of the four bad views, as it must"
