# ----------------------------------------------------------------------------
# checks.mk
# Scan shift and reset checks on RTL and netlists
# ----------------------------------------------------------------------------

include tools/checks.mk

CHECKS_DIR  := $(BUILD)/checks
CELL_SOURCE := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS := $(foreach flavour,L R SL,$(CHECKS_DIR)/models/cells_$(flavour).v)
SRAM_MODEL  := models/fakeram7_64x256.v

SCAN_CHECK  := python3 scripts/scan_shift/scan_shift.py
SCAN_BENCH  := scripts/scan_shift
RESET_BENCH := scripts/reset_xcheck
RESET_BAD   := tests/cases/reset_xcheck_bvalid_reset.patch

# Core reset of the brief bad case. The top's outputs need three cycles of
# reset, so two leave them unknown.
RESET_BAD_CYCLES := 2

.PHONY: checks check-scan check-scan-tile check-scan-top check-scan-bad
.PHONY: check-reset check-reset-rtl check-reset-tile check-reset-top check-reset-bad
.PHONY: check-netlists

checks: check-scan check-reset
check-scan: check-scan-tile check-scan-top check-scan-bad
check-reset: check-reset-rtl check-reset-tile check-reset-top check-reset-bad

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

# The kit has Verilog models of its RVT cells alone. The LVT and SLVT cells
# share their functions, so renamed copies stand in for them.
$(CELL_MODELS) &: scripts/scan_shift/cell_models.py
	python3 scripts/scan_shift/cell_models.py --source $(CELL_SOURCE) --out $(CHECKS_DIR)/models

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

# Each run takes a copy of the newest layout of a level: the routed netlist,
# or one written from the newest database. The layouts are never rebuilt
# from here.
#   $(1) results folder, $(2) copy
define layout_netlist
@mkdir -p $(dir $(2))
@source=$$(ls -t $(1)/6_final.v $(1)/5_route.odb $(1)/4_cts.odb $(1)/3_place.odb 2>/dev/null | head -1); \
if [ -z "$$source" ]; then echo "no placed or routed layout in $(1)"; exit 1; fi; \
echo "$(notdir $(2)) from $$source"; \
echo "$$source" > $(2).source; \
case $$source in \
    *.v) cp $$source $(2) ;; \
    *) $(call check_write_netlist,$$source,$(2),$(2).log) || { tail -20 $(2).log; exit 1; } ;; \
esac
endef

$(CHECKS_DIR)/netlist/sched_tile.v: FORCE
	$(call layout_netlist,$(TILE_RESULTS),$@)

$(CHECKS_DIR)/netlist/sched_top.v: FORCE
	$(call layout_netlist,$(TOP_RESULTS),$@)

check-netlists: $(CHECKS_DIR)/netlist/sched_tile.v $(CHECKS_DIR)/netlist/sched_top.v

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------

# Shifts a pseudo-random sequence through every chain at the shift period
# and judges each scan output against the chain traced in the netlist and
# the stitcher's chain order.
#   $(1) run folder, $(2) bench, $(3) netlist files, $(4) top, $(5) orders
define scan_shift
rm -rf $(1) && mkdir -p $(1) && \
printf '%s\n' $(CELL_MODELS) $(SRAM_MODEL) $(3) $(SCAN_BENCH)/$(2).v > $(1)/files.f && \
{ $(call check_netlist_sim,$(1)/files.f,$(2),,$(1)/shift.log) || { tail -20 $(1)/shift.log; exit 1; }; } && \
$(SCAN_CHECK) check --top $(4) $(foreach file,$(3),--netlist $(file)) \
    $(foreach model,$(CELL_MODELS) $(SRAM_MODEL),--models $(model)) \
    $(foreach order,$(5),--order $(order)) --log $(1)/shift.log > $(1)/chains.txt; \
status=$$?; cat $(1)/chains.txt; exit $$status
endef

check-scan-tile: $(CELL_MODELS) $(CHECKS_DIR)/netlist/sched_tile.v
	$(call scan_shift,$(CHECKS_DIR)/scan_tile,scan_shift_tile_tb,$(CHECKS_DIR)/netlist/sched_tile.v,sched_tile,\
	    sched_tile=$(TILE_RESULTS)/scan_chains.txt)

check-scan-top: $(CELL_MODELS) $(CHECKS_DIR)/netlist/sched_tile.v $(CHECKS_DIR)/netlist/sched_top.v
	$(call scan_shift,$(CHECKS_DIR)/scan_top,scan_shift_top_tb,\
	    $(CHECKS_DIR)/netlist/sched_tile.v $(CHECKS_DIR)/netlist/sched_top.v,sched_top,\
	    sched_tile=$(TILE_RESULTS)/scan_chains.txt sched_top=$(TOP_RESULTS)/scan_chains.txt)

# The bad case is the tile netlist with the scan input of flop 100 of chain 7
# cut. The target passes only when the check fails on that chain, and the
# shift shows it unknown from the cut on.
check-scan-bad: $(CELL_MODELS) $(CHECKS_DIR)/netlist/sched_tile.v
	@mkdir -p $(CHECKS_DIR)/scan_cut
	$(SCAN_CHECK) break --top sched_tile --netlist $(CHECKS_DIR)/netlist/sched_tile.v \
	    $(foreach model,$(CELL_MODELS),--models $(model)) --chain 7 --position 100 \
	    --output $(CHECKS_DIR)/scan_cut/sched_tile_cut.v
	-$(call scan_shift,$(CHECKS_DIR)/scan_bad,scan_shift_tile_tb,$(CHECKS_DIR)/scan_cut/sched_tile_cut.v,sched_tile,\
	    sched_tile=$(TILE_RESULTS)/scan_chains.txt)
	@grep -q '^scan_out\[7\] .* FAIL$$' $(CHECKS_DIR)/scan_bad/chains.txt \
	    && grep -q '^    x after [0-9]* edges' $(CHECKS_DIR)/scan_bad/chains.txt \
	    && test $$(grep -c ' FAIL$$' $(CHECKS_DIR)/scan_bad/chains.txt) -eq 1 \
	    && grep -q '^SCAN SHIFT FAIL' $(CHECKS_DIR)/scan_bad/chains.txt \
	    && echo "check-scan-bad: the check fails on the cut chain alone, as it must"

# ----------------------------------------------------------------------------
# Reset
# ----------------------------------------------------------------------------

# Runs from an unknown start with each reset held for its minimum length, and
# fails when a control output is unknown in any cycle after reset.
#   $(1) run folder, $(2) bench, $(3) design files, $(4) bench parameters,
#   $(5) simulation rule
define reset_xcheck
rm -rf $(1) && mkdir -p $(1) && \
printf '%s\n' $(3) $(RESET_BENCH)/$(2).v > $(1)/files.f && \
{ $(call $(strip $(5)),$(1)/files.f,$(2),$(4),$(1)/reset.log); status=$$?; \
  sed -n '/^RESET XCHECK/,$$p' $(1)/reset.log; \
  if [ $$status -ne 0 ]; then grep -q '^RESET XCHECK' $(1)/reset.log || tail -20 $(1)/reset.log; exit 1; fi; } && \
grep -q '^RESET XCHECK PASS' $(1)/reset.log
endef

check-reset-rtl: $(CELL_MODELS)
	$(call reset_xcheck,$(CHECKS_DIR)/reset_top_rtl,reset_xcheck_top_tb,$(CELL_MODELS) $(SRAM_MODEL) $(TOP_RTL),\
	    CLASSES=$(CLASSES),check_rtl_sim)
	$(call reset_xcheck,$(CHECKS_DIR)/reset_tile_rtl,reset_xcheck_tile_tb,$(CELL_MODELS) $(TILE_RTL),\
	    CLASSES=$(CLASSES),check_rtl_sim)

check-reset-tile: $(CELL_MODELS) $(CHECKS_DIR)/netlist/sched_tile.v
	$(call reset_xcheck,$(CHECKS_DIR)/reset_tile_netlist,reset_xcheck_tile_tb,\
	    $(CELL_MODELS) $(CHECKS_DIR)/netlist/sched_tile.v,,check_netlist_sim)

check-reset-top: $(CELL_MODELS) $(CHECKS_DIR)/netlist/sched_tile.v $(CHECKS_DIR)/netlist/sched_top.v
	$(call reset_xcheck,$(CHECKS_DIR)/reset_top_netlist,reset_xcheck_top_tb,\
	    $(CELL_MODELS) $(SRAM_MODEL) $(CHECKS_DIR)/netlist/sched_tile.v $(CHECKS_DIR)/netlist/sched_top.v,,\
	    check_netlist_sim)

# Two bad cases: the RTL with the reset of s_axi_bvalid taken out, and a core
# reset held too briefly. The target passes only when the check fails on
# exactly the outputs that each case leaves unknown.
check-reset-bad: $(CELL_MODELS)
	rm -rf $(CHECKS_DIR)/reset_patched
	mkdir -p $(CHECKS_DIR)/reset_patched
	cp -r rtl $(CHECKS_DIR)/reset_patched/rtl
	patch -d $(CHECKS_DIR)/reset_patched -p1 --fuzz=0 --no-backup-if-mismatch < $(RESET_BAD)
	-$(call reset_xcheck,$(CHECKS_DIR)/reset_bad_bvalid,reset_xcheck_top_tb,\
	    $(CELL_MODELS) $(SRAM_MODEL) $(addprefix $(CHECKS_DIR)/reset_patched/,$(TOP_RTL)),\
	    CLASSES=$(CLASSES),check_rtl_sim)
	-$(call reset_xcheck,$(CHECKS_DIR)/reset_bad_brief,reset_xcheck_top_tb,\
	    $(CELL_MODELS) $(SRAM_MODEL) $(TOP_RTL),\
	    CLASSES=$(CLASSES) CORE_RESET_CYCLES=$(RESET_BAD_CYCLES),check_rtl_sim)
	@grep -q '^RESET XCHECK FAIL: 1 of' $(CHECKS_DIR)/reset_bad_bvalid/reset.log \
	    && grep -q '^  s_axi_bvalid: unknown .* FAIL' $(CHECKS_DIR)/reset_bad_bvalid/reset.log \
	    && grep -q '^RESET XCHECK FAIL' $(CHECKS_DIR)/reset_bad_brief/reset.log \
	    && grep -q '^  grant_valid: unknown .* FAIL' $(CHECKS_DIR)/reset_bad_brief/reset.log \
	    && echo "check-reset-bad: the check fails on both bad cases, as it must"

# ----------------------------------------------------------------------------
# Root clock gate enables
# ----------------------------------------------------------------------------

# Proves on the RTL that every register behind a root gate would keep its
# value in any cycle in which the gate's enable is low and scan_en is low
GATE_CHECK := python3 scripts/gate_enable/gate_enable.py
GATE_ROOTS := u_input_gate u_output_gate u_busy_map.u_map_gate

# Bad cases with the failure that each must give
GATE_BAD_ARBITER := tests/cases/gate_enable_arbiter_term.patch
GATE_BAD_BUSY    := tests/cases/gate_enable_busy_term.patch

.PHONY: check-gates check-gates-tile check-gates-spine check-gates-bad
checks: check-gates
check-gates: check-gates-tile check-gates-spine check-gates-bad

#   $(1) work folder, $(2) RTL files, $(3) classes
define gate_proof
$(GATE_CHECK) --top sched_tile --param CLASSES=$(3) $(foreach root,$(GATE_ROOTS),--root $(root)) \
    --work $(1) $(2)
endef

# At every setting of the classes parameter
check-gates-tile:
	$(foreach classes,1 2 3,$(call gate_proof,$(CHECKS_DIR)/gates_tile_$(classes),$(TILE_RTL),$(classes)) &&) true

check-gates-spine:
	$(GATE_CHECK) --top spine_column --root u_root_gate --work $(CHECKS_DIR)/gates_spine \
	    rtl/common/clock_gate.v rtl/top/spine_column.v

# One bad case takes the request arbiters' enables out of the input root's
# enable, the other the busy enables out of the busy map root's. The target
# passes only when the proof fails on the registers behind each. The solver
# names one failing group, a busy group or the busy enable register.
#   $(1) case name, $(2) patch
define gate_bad
rm -rf $(CHECKS_DIR)/gates_patched_$(1) && mkdir -p $(CHECKS_DIR)/gates_patched_$(1)
cp -r rtl $(CHECKS_DIR)/gates_patched_$(1)/rtl
patch -d $(CHECKS_DIR)/gates_patched_$(1) -p1 --fuzz=0 --no-backup-if-mismatch < $(2)
-$(call gate_proof,$(CHECKS_DIR)/gates_bad_$(1),$(addprefix $(CHECKS_DIR)/gates_patched_$(1)/,$(TILE_RTL)),$(CLASSES)) \
    > $(CHECKS_DIR)/gates_bad_$(1).txt 2>&1
@cat $(CHECKS_DIR)/gates_bad_$(1).txt
endef

check-gates-bad:
	$(call gate_bad,arbiter,$(GATE_BAD_ARBITER))
	$(call gate_bad,busy,$(GATE_BAD_BUSY))
	@grep -q '^gate-enable: registers behind u_input_gate through input_port' $(CHECKS_DIR)/gates_bad_arbiter.txt \
	    && grep -q '^GATE ENABLE FAIL' $(CHECKS_DIR)/gates_bad_arbiter.txt \
	    && grep -q '^gate-enable: registers behind u_busy_map.u_map_gate through u_busy_map\.' \
	        $(CHECKS_DIR)/gates_bad_busy.txt \
	    && grep -q '^GATE ENABLE FAIL' $(CHECKS_DIR)/gates_bad_busy.txt \
	    && echo "check-gates-bad: the proof fails on both bad cases, as it must"

# ----------------------------------------------------------------------------
# Visit clear
# ----------------------------------------------------------------------------

# Proves from reset that aged_mask's outputs are the same as before the
# visit clear was made to depend on the visited rows. The clock gates are
# modelled as latch and AND, with scan_en low.
VISIT_CHECK      := python3 scripts/visit_clear/visit_clear.py
VISIT_RTL        := rtl/common/clock_gate.v rtl/tile/spine_port.v
VISIT_REFERENCE  := tests/cases/aged_mask_reference.v
VISIT_COMMIT     := 22fb4bc
VISIT_BAD        := tests/cases/visit_clear_refused_only.patch
VISIT_PATCHED    := $(CHECKS_DIR)/visit_clear_patched

.PHONY: check-visit-clear check-visit-clear-bad visit-clear-reference
checks: check-visit-clear

#   $(1) mode, $(2) classes, $(3) aged_mask under test, $(4) work folder
define visit_proof
$(VISIT_CHECK) --mode $(1) $(foreach classes,$(2),--classes $(classes)) --reference $(VISIT_REFERENCE) \
    --candidate $(3) $(foreach file,$(VISIT_RTL),--rtl $(file)) --work $(4)
endef

# At every setting of the classes parameter, and the covers that show both
# kinds of visit reached
check-visit-clear: check-visit-clear-bad
	$(foreach classes,1 2 3,$(call visit_proof,prove,$(classes),rtl/tile/aged_mask.v,$(CHECKS_DIR)/visit_clear_$(classes)) &&) true
	$(call visit_proof,cover,1 2 3,rtl/tile/aged_mask.v,$(CHECKS_DIR)/visit_clear_cover)

# The bad case takes the granted rows out of visit_rows_set, so a visit to an
# output with granted inputs and no refused ones skips its clear. The target
# passes only when the proof fails and a bounded run from reset finds a
# different visit mask.
check-visit-clear-bad:
	rm -rf $(VISIT_PATCHED) && mkdir -p $(VISIT_PATCHED)
	cp -r rtl $(VISIT_PATCHED)/rtl
	patch -d $(VISIT_PATCHED) -p1 --fuzz=0 --no-backup-if-mismatch < $(VISIT_BAD)
	-$(call visit_proof,prove,$(CLASSES),$(VISIT_PATCHED)/rtl/tile/aged_mask.v,$(CHECKS_DIR)/visit_clear_bad) \
	    > $(CHECKS_DIR)/visit_clear_bad.txt 2>&1
	-$(call visit_proof,bounded,$(CLASSES),$(VISIT_PATCHED)/rtl/tile/aged_mask.v,$(CHECKS_DIR)/visit_clear_bad_bounded) \
	    >> $(CHECKS_DIR)/visit_clear_bad.txt 2>&1
	@cat $(CHECKS_DIR)/visit_clear_bad.txt
	@test $$(grep -c '^VISIT CLEAR FAIL' $(CHECKS_DIR)/visit_clear_bad.txt) -eq 2 \
	    && ! grep -q ' prove PASS' $(CHECKS_DIR)/visit_clear_bad.txt \
	    && grep -q '^visit-clear:     failed assertion .*visit_mask_equal at step' $(CHECKS_DIR)/visit_clear_bad.txt \
	    && echo "check-visit-clear-bad: the proof fails and the visit mask differs, as it must"

# The reference is aged_mask.v of the named commit, renamed so that both
# versions can stand in one design
visit-clear-reference:
	{ printf '%s\n' \
	    '// ----------------------------------------------------------------------------' \
	    '// aged_mask_reference.v' \
	    '// aged_mask of commit $(VISIT_COMMIT), written by make visit-clear-reference' \
	    '// ----------------------------------------------------------------------------'; \
	  git show $(VISIT_COMMIT):rtl/tile/aged_mask.v | sed -e '1,4d' -e 's/^module aged_mask #(/module aged_mask_reference #(/'; \
	} > $(VISIT_REFERENCE)
	grep -q '^module aged_mask_reference #($$' $(VISIT_REFERENCE)

# ----------------------------------------------------------------------------
# Directed tests at the top's ports
# ----------------------------------------------------------------------------

# The directed bench runs each test on the RTL at one class and at three.
# The main bench runs the top at its default of one class, since sign-off
# gives a bench no parameter override.
DIRECTED_BENCH   := tb/sched_directed_tb.sv
DIRECTED_TESTS   := class_after_reset handshake_at_reset ready_at_reset write_at_axi_reset
DIRECTED_CLASSES := 1 3
DIRECTED_BAD     := tests/cases/directed_tile_classes.patch

#   $(1) run folder, $(2) RTL files, $(3) classes, $(4) test
define directed_run
mkdir -p $(1) && printf '%s\n' $(CELL_MODELS) $(SRAM_MODEL) $(2) $(DIRECTED_BENCH) > $(1)/files.f && \
$(call check_bench_sim,$(1)/files.f,sched_directed_tb,SCHED_TB_CLASSES=$(3),+test=$(4),$(1)/$(4).log); \
status=$$?; line=$$(grep -E '^BENCH (PASS|FAIL)' $(1)/$(4).log | tail -1); \
echo "classes $(3) $(4): $${line:-no verdict, exit $$status}"; \
[ $$status -eq 0 ] && [ "$$(tail -1 $(1)/$(4).log)" = "BENCH PASS" ]
endef

.PHONY: check-directed check-directed-bad
checks: check-directed check-directed-bad

check-directed: $(CELL_MODELS)
	@rm -rf $(CHECKS_DIR)/directed
	@status=0; \
	$(foreach classes,$(DIRECTED_CLASSES),$(foreach test,$(DIRECTED_TESTS),\
	    { $(call directed_run,$(CHECKS_DIR)/directed/classes$(classes),$(TOP_RTL),$(classes),$(test)); } || status=1;)) \
	exit $$status

# The tiles without the top's CLASSES, as before its mend: at three classes
# the test of a class 1 update must fail, and at one class it must pass
check-directed-bad: $(CELL_MODELS)
	rm -rf $(CHECKS_DIR)/directed_patched
	mkdir -p $(CHECKS_DIR)/directed_patched
	cp -r rtl $(CHECKS_DIR)/directed_patched/rtl
	patch -d $(CHECKS_DIR)/directed_patched -p1 --fuzz=0 --no-backup-if-mismatch < $(DIRECTED_BAD)
	-@$(call directed_run,$(CHECKS_DIR)/directed_bad/classes3,$(addprefix $(CHECKS_DIR)/directed_patched/,$(TOP_RTL)),3,class_after_reset)
	-@$(call directed_run,$(CHECKS_DIR)/directed_bad/classes1,$(addprefix $(CHECKS_DIR)/directed_patched/,$(TOP_RTL)),1,class_after_reset)
	@grep -q '^BENCH FAIL' $(CHECKS_DIR)/directed_bad/classes3/class_after_reset.log \
	    && test "$$(tail -1 $(CHECKS_DIR)/directed_bad/classes1/class_after_reset.log)" = "BENCH PASS" \
	    && echo "check-directed-bad: the class test fails on the tiles without CLASSES, as it must"
