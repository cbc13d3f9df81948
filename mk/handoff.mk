# ----------------------------------------------------------------------------
# handoff.mk
# Integration constraints and scan chain descriptions
# ----------------------------------------------------------------------------

HANDOFF_WORK    := $(BUILD)/handoff_check
HANDOFF_MODES   := func shift
HANDOFF_CORNERS := slow fast
HANDOFF_CASES   := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode)_$(corner)))

STA             ?= sta
HANDOFF_JOBS    ?= 3
HANDOFF_TIMEOUT ?= 3600

# Every port's setup and hold slack under the integration constraints must
# be that under the project's constraints within this
HANDOFF_TOLERANCE_PS := 0.5

.PHONY: handoff-files check-handoff check-handoff-sdc check-handoff-scan
.PHONY: check-handoff-bad check-handoff-sdc-bad check-handoff-scan-bad

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

sched_tile_HANDOFF_RESULTS := $(TILE_RESULTS)
sched_top_HANDOFF_RESULTS  := $(TOP_RESULTS)

sched_tile_HANDOFF_LEFS := $(ASAP7_LEF)/asap7_tech_1x_201209.lef $(CELL_LEFS)
sched_top_HANDOFF_LEFS  := $(sched_tile_HANDOFF_LEFS) $(SRAM_LEF) $(TILE_DIR)/views/sched_tile.lef

# The top's description gives each tile chain as one element, from the
# tile's own description
sched_tile_HANDOFF_BLOCKS :=
sched_top_HANDOFF_BLOCKS  := sched_tile $(HANDOFF_WORK)/sched_tile/sched_tile_scan.def

sched_tile_HANDOFF_NETLISTS := $(TILE_RESULTS)/6_final.v
sched_top_HANDOFF_NETLISTS  := $(TILE_RESULTS)/6_final.v $(TOP_RESULTS)/6_final.v
sched_tile_HANDOFF_MODELS   := $(CELL_MODELS)
sched_top_HANDOFF_MODELS    := $(CELL_MODELS) $(SRAM_MODEL)
sched_tile_HANDOFF_ORDERS   := sched_tile=$(TILE_RESULTS)/scan_chains.txt
sched_top_HANDOFF_ORDERS    := $(sched_tile_HANDOFF_ORDERS) sched_top=$(TOP_RESULTS)/scan_chains.txt

# Files that make handoff copies into each level's hand-off folder
handoff_files = $(foreach case,$(HANDOFF_CASES),$(HANDOFF_WORK)/$(1)/$(1)_$(case).sdc) \
                $(HANDOFF_WORK)/$(1)/$(1)_scan.def
sched_tile_HANDOFF_FILES := $(call handoff_files,sched_tile)
sched_top_HANDOFF_FILES  := $(call handoff_files,sched_top)

handoff-files: $(sched_tile_HANDOFF_FILES) $(sched_top_HANDOFF_FILES)

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------

# One session a mode and corner, HANDOFF_JOBS at a time, each on one
# thread. The command sees the shell variables mode, corner and libs. A
# failed session fails the rule once every session has ended.
#   $(1) level, $(2) command
define handoff_sessions
status=0; running=0; \
for case in $(HANDOFF_CASES); do \
    mode=$${case%_*}; corner=$${case#*_}; \
    case $$corner in \
        slow) libs='$(SLOW_LIBS) $($(1)_SLOW_VIEWS)' ;; \
        fast) libs='$(FAST_LIBS) $($(1)_FAST_VIEWS)' ;; \
    esac; \
    if [ $$running -ge $(HANDOFF_JOBS) ]; then wait -n || status=1; running=$$((running - 1)); fi; \
    ( $(2) ) & running=$$((running + 1)); \
done; \
while [ $$running -gt 0 ]; do wait -n || status=1; running=$$((running - 1)); done; \
exit $$status
endef

# Integration constraints from a session of the routed layout with the
# project's constraints, which also writes the port slack under them
#   $(1) level
define handoff_constraints_session
HANDOFF_LEVEL=$(1) HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner HANDOFF_SDC=constraints/$(1)_$$mode.sdc \
HANDOFF_LEFS='$($(1)_HANDOFF_LEFS)' HANDOFF_LIBS="$$libs" \
HANDOFF_DEF=$($(1)_HANDOFF_RESULTS)/6_final.def HANDOFF_SPEF=$($(1)_HANDOFF_RESULTS)/6_final.spef \
HANDOFF_OUT=$(HANDOFF_WORK)/$(1)/$(1)_$${mode}_$${corner}.sdc \
HANDOFF_SLACK=$(HANDOFF_WORK)/$(1)/project_$${mode}_$${corner}.tsv \
HANDOFF_DELAYS=$(HANDOFF_WORK)/$(1)/project_$${mode}_$${corner}_delays.sdc \
HANDOFF_REFERENCES=$(HANDOFF_WORK)/$(1)/references_$${mode}_$${corner}.txt \
timeout $(HANDOFF_TIMEOUT) $(OPENROAD) -no_init -threads 1 -exit scripts/handoff/integration_sdc.tcl \
    < /dev/null > $(HANDOFF_WORK)/$(1)/constraints_$${mode}_$${corner}.log 2>&1 \
    || { echo "$(1) $$mode $$corner: the constraints session failed"; \
         tail -5 $(HANDOFF_WORK)/$(1)/constraints_$${mode}_$${corner}.log; exit 1; }
endef

# Port slack and delays of the routed netlist under the integration
# constraints alone
#   $(1) level, $(2) constraints, $(3) port slack, $(4) log, $(5) port delays
define handoff_check_session
HANDOFF_LEVEL=$(1) HANDOFF_SDC=$(strip $(2)) HANDOFF_LIBS="$$libs" \
HANDOFF_NETLIST=$($(1)_HANDOFF_RESULTS)/6_final.v HANDOFF_SPEF=$($(1)_HANDOFF_RESULTS)/6_final.spef \
HANDOFF_SLACK=$(strip $(3)) HANDOFF_DELAYS=$(strip $(5)) \
timeout $(HANDOFF_TIMEOUT) $(STA) -no_init -threads 1 -exit scripts/handoff/integration_check.tcl \
    < /dev/null > $(strip $(4)) 2>&1 \
    || { echo "$(1): the timer session on $(strip $(2)) failed"; tail -5 $(strip $(4)); exit 1; }
endef

# ----------------------------------------------------------------------------
# Rules
# ----------------------------------------------------------------------------

# The layout is taken by its content, never as a prerequisite, so that no
# check starts the layout flow. make handoff builds it first.
#   $(1) level
define handoff_level_rules
$(call content_stamp,$(HANDOFF_WORK)/$(1)/layout.sum,$(addprefix $($(1)_HANDOFF_RESULTS)/,6_final.def 6_final.spef 6_final.v) \
    $(filter-out $(ASAP7_LEF)/%,$($(1)_HANDOFF_LEFS)) $($(1)_SLOW_VIEWS) $($(1)_FAST_VIEWS),$(1))

$(foreach case,$(HANDOFF_CASES),$(HANDOFF_WORK)/$(1)/$(1)_$(case).sdc $(HANDOFF_WORK)/$(1)/project_$(case).tsv \
    $(HANDOFF_WORK)/$(1)/project_$(case)_delays.sdc $(HANDOFF_WORK)/$(1)/references_$(case).txt) &: \
        $(HANDOFF_WORK)/$(1)/layout.sum constraints/$(1)_func.sdc constraints/$(1)_shift.sdc \
        scripts/handoff/integration_sdc.tcl scripts/handoff/port_slack.tcl
	@echo "$(1): integration constraints of $(HANDOFF_CASES)"
	@$$(call handoff_sessions,$(1),$$(call handoff_constraints_session,$(1)))

$(foreach case,$(HANDOFF_CASES),$(HANDOFF_WORK)/$(1)/integration_$(case).tsv \
    $(HANDOFF_WORK)/$(1)/integration_$(case)_delays.sdc) &: \
        $(foreach case,$(HANDOFF_CASES),$(HANDOFF_WORK)/$(1)/$(1)_$(case).sdc) scripts/handoff/integration_check.tcl
	@echo "$(1): port slack under the integration constraints of $(HANDOFF_CASES)"
	@$$(call handoff_sessions,$(1),$$(call handoff_check_session,$(1),$(HANDOFF_WORK)/$(1)/$(1)_$$$${mode}_$$$${corner}.sdc,\
	    $(HANDOFF_WORK)/$(1)/integration_$$$${mode}_$$$${corner}.tsv,$(HANDOFF_WORK)/$(1)/check_$$$${mode}_$$$${corner}.log,\
	    $(HANDOFF_WORK)/$(1)/integration_$$$${mode}_$$$${corner}_delays.sdc))

$(HANDOFF_WORK)/$(1)/$(1)_scan.def: $(HANDOFF_WORK)/$(1)/layout.sum scripts/handoff/scan_chains.tcl \
        $(filter %.def,$($(1)_HANDOFF_BLOCKS))
	HANDOFF_LEVEL=$(1) HANDOFF_LEFS='$($(1)_HANDOFF_LEFS)' HANDOFF_DEF=$($(1)_HANDOFF_RESULTS)/6_final.def \
	HANDOFF_BLOCK_CHAINS='$($(1)_HANDOFF_BLOCKS)' HANDOFF_OUT=$$@ \
	timeout $(HANDOFF_TIMEOUT) $(OPENROAD) -no_init -threads 1 -exit scripts/handoff/scan_chains.tcl \
	    < /dev/null > $(HANDOFF_WORK)/$(1)/scan_chains.log 2>&1 \
	    || { rm -f $$@; tail -5 $(HANDOFF_WORK)/$(1)/scan_chains.log; exit 1; }
	@tail -1 $(HANDOFF_WORK)/$(1)/scan_chains.log

$(HANDOFF_WORK)/$(1)/scan_read.txt: $(HANDOFF_WORK)/$(1)/$(1)_scan.def scripts/handoff/scan_read.tcl
	$$(call handoff_scan_read,$(1),$$<,$$@)
endef

# The chains of a description as a DEF reader takes them, from a copy of
# the level's routed DEF with the description's SCANCHAINS section in it
#   $(1) level, $(2) description, $(3) chains read
define handoff_scan_read
sed -e '/^SCANCHAINS/,/^END SCANCHAINS/d' -e '/^END DESIGN/,$$d' $($(1)_HANDOFF_RESULTS)/6_final.def > $(3).def
sed -n '/^SCANCHAINS/,/^END SCANCHAINS/p' $(2) >> $(3).def
echo "END DESIGN" >> $(3).def
HANDOFF_LEFS='$($(1)_HANDOFF_LEFS)' HANDOFF_DEF=$(3).def HANDOFF_LIST=$(3) \
timeout $(HANDOFF_TIMEOUT) $(OPENROAD) -no_init -threads 1 -exit scripts/handoff/scan_read.tcl \
    < /dev/null > $(3).log 2>&1 || { rm -f $(3) $(3).def; tail -5 $(3).log; exit 1; }
rm -f $(3).def
@tail -1 $(3).log
endef

$(eval $(call handoff_level_rules,sched_tile))
$(eval $(call handoff_level_rules,sched_top))

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

#   $(1) level, $(2) case, $(3) folder of the integration session
handoff_case = --case $(1)_$(2) $(HANDOFF_WORK)/$(1)/project_$(2).tsv $(3)/integration_$(2).tsv \
    $(HANDOFF_WORK)/$(1)/project_$(2)_delays.sdc $(3)/integration_$(2)_delays.sdc $(HANDOFF_WORK)/$(1)/references_$(2).txt
handoff_cases = $(foreach case,$(HANDOFF_CASES),$(call handoff_case,$(1),$(case),$(HANDOFF_WORK)/$(1)))

# Port slack of every port, setup and hold, under the project's
# constraints and under the integration ones, at every level, mode and
# corner, and every port delay, which also covers the ports from which no
# path is timed
check-handoff-sdc: $(foreach level,sched_tile sched_top,$(foreach case,$(HANDOFF_CASES),\
        $(HANDOFF_WORK)/$(level)/project_$(case).tsv $(HANDOFF_WORK)/$(level)/integration_$(case).tsv))
	python3 scripts/handoff/compare_slack.py $(call handoff_cases,sched_tile) $(call handoff_cases,sched_top) \
	    --tolerance $(HANDOFF_TOLERANCE_PS) > $(HANDOFF_WORK)/sdc_check.txt; \
	status=$$?; cat $(HANDOFF_WORK)/sdc_check.txt; exit $$status

#   $(1) level, $(2) descriptions (MODULE=FILE), $(3) chains read (MODULE=FILE), $(4) report
handoff_scan_check = python3 scripts/handoff/scan_compare.py check --top $(1) \
    $(foreach item,$(2),--description $(item)) $(foreach item,$(3),--read-back $(item)) \
    $(foreach file,$($(1)_HANDOFF_NETLISTS),--netlist $(file)) $(foreach file,$($(1)_HANDOFF_MODELS),--models $(file)) \
    $(foreach item,$($(1)_HANDOFF_ORDERS),--order $(item)) > $(4)

HANDOFF_TILE_SCAN := sched_tile=$(HANDOFF_WORK)/sched_tile/sched_tile_scan.def
HANDOFF_TOP_SCAN  := sched_top=$(HANDOFF_WORK)/sched_top/sched_top_scan.def
HANDOFF_TILE_READ := sched_tile=$(HANDOFF_WORK)/sched_tile/scan_read.txt
HANDOFF_TOP_READ  := sched_top=$(HANDOFF_WORK)/sched_top/scan_read.txt

# Each level's description against an independent walk of its routed
# netlist, the chains that make check-scan traces and shifts through, the
# stitcher's chain order and a DEF reader's copy
check-handoff-scan: $(CELL_MODELS) $(foreach level,sched_tile sched_top,\
        $(HANDOFF_WORK)/$(level)/$(level)_scan.def $(HANDOFF_WORK)/$(level)/scan_read.txt)
	@status=0; \
	$(call handoff_scan_check,sched_tile,$(HANDOFF_TILE_SCAN),$(HANDOFF_TILE_READ),$(HANDOFF_WORK)/scan_tile.txt) \
	    || status=1; \
	$(call handoff_scan_check,sched_top,$(HANDOFF_TILE_SCAN) $(HANDOFF_TOP_SCAN),$(HANDOFF_TILE_READ) $(HANDOFF_TOP_READ),\
	    $(HANDOFF_WORK)/scan_top.txt) || status=1; \
	grep -v ' PASS$$' $(HANDOFF_WORK)/scan_tile.txt; \
	grep -v ' PASS$$' $(HANDOFF_WORK)/scan_top.txt; \
	exit $$status

# The hand-off copies must be the files checked here, where make handoff
# has written them
check-handoff: check-handoff-sdc check-handoff-scan
	@status=0; \
	for level in sched_tile sched_top; do \
	    files="$$(ls $(HANDOFF_WORK)/$$level/$${level}_*.sdc $(HANDOFF_WORK)/$$level/$${level}_scan.def)"; \
	    if [ ! -f $(HANDOFF_DIR)/$$level/.done ]; then \
	        echo "check-handoff: no hand-off folder of $$level, its copies were not compared"; \
	        continue; \
	    fi; \
	    for file in $$files; do \
	        cmp -s $$file $(HANDOFF_DIR)/$$level/$$(basename $$file) \
	            || { echo "check-handoff: $(HANDOFF_DIR)/$$level/$$(basename $$file) differs from $$file"; status=1; }; \
	    done; \
	done; \
	if [ $$status -eq 0 ]; then echo "HANDOFF CHECK PASS"; else echo "HANDOFF CHECK FAIL"; fi; \
	exit $$status

# ----------------------------------------------------------------------------
# Bad cases
# ----------------------------------------------------------------------------

HANDOFF_BAD := $(HANDOFF_WORK)/bad

# The tile's functional constraints at the slow corner with one input
# budget moved by 10 ps and one output left out. The target passes only
# when the comparison fails on exactly those two ports. Each slack is
# rounded to 0.001 ps, so their difference may read 9.999 ps.
HANDOFF_SDC_FAULTS := tests/cases/integration_sdc_bad.txt

check-handoff-sdc-bad: $(addprefix $(HANDOFF_WORK)/sched_tile/,sched_tile_func_slow.sdc project_func_slow.tsv \
        project_func_slow_delays.sdc references_func_slow.txt)
	@mkdir -p $(HANDOFF_BAD)
	python3 scripts/handoff/plant_sdc.py --sdc $< --netlist $(TILE_RESULTS)/6_final.v --top sched_tile \
	    --faults $(HANDOFF_SDC_FAULTS) --output $(HANDOFF_BAD)/sched_tile_func_slow.sdc
	@libs='$(SLOW_LIBS)'; \
	$(call handoff_check_session,sched_tile,$(HANDOFF_BAD)/sched_tile_func_slow.sdc,\
	    $(HANDOFF_BAD)/integration_func_slow.tsv,$(HANDOFF_BAD)/check_func_slow.log,\
	    $(HANDOFF_BAD)/integration_func_slow_delays.sdc)
	-python3 scripts/handoff/compare_slack.py $(call handoff_case,sched_tile,func_slow,$(HANDOFF_BAD)) \
	    --tolerance $(HANDOFF_TOLERANCE_PS) > $(HANDOFF_BAD)/sdc_check.txt
	@cat $(HANDOFF_BAD)/sdc_check.txt
	@grep -q '^    status_voq\[5\] setup: .* (-\(9\.99[0-9]\|10\.00[0-9]\) ps)$$' $(HANDOFF_BAD)/sdc_check.txt \
	    && grep -q '^    status_voq\[5\] input delay -clock .* -max: .* in the integration ones$$' $(HANDOFF_BAD)/sdc_check.txt \
	    && grep -q '^    spine_out\[7\] setup: .*, none with the integration ones$$' $(HANDOFF_BAD)/sdc_check.txt \
	    && grep -q '^    spine_out\[7\] hold: .*, none with the integration ones$$' $(HANDOFF_BAD)/sdc_check.txt \
	    && test $$(grep -c '^    spine_out\[7\] output delay .*: missing from the integration constraints$$' \
	               $(HANDOFF_BAD)/sdc_check.txt) -eq 2 \
	    && test $$(grep -c '^    ' $(HANDOFF_BAD)/sdc_check.txt) -eq 6 \
	    && grep -q '^INTEGRATION SDC FAIL' $(HANDOFF_BAD)/sdc_check.txt \
	    && echo "check-handoff-sdc-bad: the comparison fails on the moved and the missing port alone, as it must"

# The tile's description with two neighbouring flops of one chain swapped.
# The target passes only when the check fails on that chain alone.
HANDOFF_SCAN_SWAP := tests/cases/scan_description_swap.txt

check-handoff-scan-bad: $(CELL_MODELS) $(HANDOFF_WORK)/sched_tile/sched_tile_scan.def
	@mkdir -p $(HANDOFF_BAD)
	set -- $$(grep -v '^#' $(HANDOFF_SCAN_SWAP)); \
	python3 scripts/handoff/scan_compare.py swap --description $(HANDOFF_WORK)/sched_tile/sched_tile_scan.def \
	    --chain $$1 --places $$2 $$3 --output $(HANDOFF_BAD)/sched_tile_scan.def
	$(call handoff_scan_read,sched_tile,$(HANDOFF_BAD)/sched_tile_scan.def,$(HANDOFF_BAD)/scan_read.txt)
	-$(call handoff_scan_check,sched_tile,sched_tile=$(HANDOFF_BAD)/sched_tile_scan.def,\
	    sched_tile=$(HANDOFF_BAD)/scan_read.txt,$(HANDOFF_BAD)/scan_check.txt)
	@grep -v ' PASS$$' $(HANDOFF_BAD)/scan_check.txt
	@grep -q '^chain_7 .* FAIL$$' $(HANDOFF_BAD)/scan_check.txt \
	    && test $$(grep -c ' FAIL$$' $(HANDOFF_BAD)/scan_check.txt) -eq 1 \
	    && grep -q '^    sched_tile: element 100 is .* in the description, .* in the netlist$$' $(HANDOFF_BAD)/scan_check.txt \
	    && grep -q '^SCAN DESCRIPTION FAIL: 1 of 20 chains failed' $(HANDOFF_BAD)/scan_check.txt \
	    && echo "check-handoff-scan-bad: the check fails on the swapped chain alone, as it must"

check-handoff-bad: check-handoff-sdc-bad check-handoff-scan-bad
