# ----------------------------------------------------------------------------
# floorplan.mk
# Floorplan and scan checks of the placed layouts
# ----------------------------------------------------------------------------

FLOORPLAN_CHECK := python3 scripts/check_floorplan.py
FLOORPLAN_BAD   := tests/cases/floorplan_bad

.PHONY: check-floorplan check-floorplan-tile check-floorplan-top check-floorplan-bad

check-floorplan: check-floorplan-tile check-floorplan-top check-floorplan-bad

check-floorplan-tile: build/sched_tile/sched_tile_placed.def
	$(FLOORPLAN_CHECK) tile --def $<

check-floorplan-top: build/sched_top/sched_top_placed.def build/sched_tile/views/sched_tile.lef
	$(FLOORPLAN_CHECK) top --def $< --lef build/sched_tile/views/sched_tile.lef \
	    --signoff signoff/sched_top.toml

# The bad case has a south tile turned away from the spine, a channel of
# 13.9 um and a lone SRAM that is not mirrored, so its pins face away from
# the sweep logic. The target passes only when the check fails on those.
check-floorplan-bad:
	@$(FLOORPLAN_CHECK) top --def $(FLOORPLAN_BAD)/sched_top.def \
	    --lef $(FLOORPLAN_BAD)/sched_tile.lef --signoff $(FLOORPLAN_BAD)/sched_top.toml \
	    > build/floorplan_bad.log; status=$$?; cat build/floorplan_bad.log; \
	test $$status -eq 1 \
	    && grep -q '^FAIL tile_orientation: .*u_tile_5 N' build/floorplan_bad.log \
	    && grep -q '^FAIL channels: .*13.928' build/floorplan_bad.log \
	    && grep -q '^FAIL srams: 1 SRAMs; .* N under column 3' build/floorplan_bad.log \
	    && echo "check-floorplan-bad: the check fails on the bad case, as it must"

# ----------------------------------------------------------------------------
# Routed layouts
# ----------------------------------------------------------------------------

# Negative slack at any corner or mode, or a violation left by the router,
# fails unless signoff/pending lists it
LAYOUT_CHECK := python3 scripts/check_layout.py --pending signoff/pending
LAYOUT_VIEWS := slow fast shift_slow shift_fast

.PHONY: check-layout check-layout-tile check-layout-top check-layout-bad

check-layout: check-layout-tile check-layout-top check-layout-bad

check-layout-tile: $(foreach view,$(LAYOUT_VIEWS),build/sched_tile/sched_tile_routed_$(view).rpt)
	$(LAYOUT_CHECK) --level tile $^

check-layout-top: $(foreach view,$(LAYOUT_VIEWS),build/sched_top/sched_top_routed_$(view).rpt)
	$(LAYOUT_CHECK) --level top $^

# The bad case has negative setup slack and three router violations. The
# target passes only when the check fails on both.
check-layout-bad:
	@$(LAYOUT_CHECK) --level tile tests/cases/layout_bad/sched_tile_routed_slow.rpt \
	    > build/layout_bad.log; status=$$?; cat build/layout_bad.log; \
	test $$status -eq 1 \
	    && grep -q '^FAIL .*wns_ps -12.4' build/layout_bad.log \
	    && grep -q '^FAIL .*router_violations 3' build/layout_bad.log \
	    && echo "check-layout-bad: the check fails on slack and router violations, as it must"
