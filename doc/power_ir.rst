.. --------------------------------------------------------------------------
.. power_ir.rst
.. Power and static IR drop of the hand-off layouts
.. --------------------------------------------------------------------------

###################
Power and IR report
###################

1 Power
=======

The figures below are standard-cell power at TT (0.7 V, 25 C) of the routed
top (run T30) with its eight routed tiles (run 16), with each level's
extracted parasitics, as rebuilt from a clean checkout of commit a0d0b87
for the final sign-off run (record 16). Activity comes from netlist
simulations of the bench's runs, counted from 1000 ns after the start of
each run to its end (``make power-top``). The SRAM is counted apart: its
figure comes from the macro's Liberty view and is an estimate.

The table gives each scenario of the specification.

==========  ========================================  ==========  ========  =======  ============
Scenario    Bench run and traffic                     Cells (mW)  Share     Limit    SRAM (mW)
==========  ========================================  ==========  ========  =======  ============
Full load   ``workload``: all 64 inputs saturated     27.15       100%      --       2.96, est.
            with one-cell packets to every output,
            4,745 ns counted
Idle        ``idle``: all ports up, no updates,       3.43        12.6%     15%      2.96, est.
            1,897 ns counted
Partial     ``partial``: ports 0 to 15 exchange       9.47        34.9%     35%      2.96, est.
            packets among themselves, the rest
            idle, 2,841 ns counted
==========  ========================================  ==========  ========  =======  ============

Both ratios are met, the partial load by 0.1 point. The figures leave out
glitch power, since the simulations have no cell delays. Record 15 traces
how the fixes of that record first took the partial load to 35.4% (more
LVT and SLVT cells in the tile, whose leakage counts in every scenario)
and how the leakage recovery at global route brought it back.

The breakdown that ``make power-top`` writes (``breakdown.txt``) gives the
groups below. Cells without a hierarchical name go with the named register
or clock gate that they feed.

=====================================  =========  =========  ============
Group (mW)                             Full       Idle       Partial
=====================================  =========  =========  ============
Tiles 0 and 1 (ports 0 to 15), each    2.68-2.70  0.34       2.22-2.24
Tiles 2 to 7, each                     2.69-2.70  0.34       0.45-0.46
Status ingress                         1.28       0.02       0.27
Spine with the busy select             1.47       0.10       0.53
Grant egress                           0.77       0.01       0.23
Age sweep                              0.46       0.01       0.25
AXI registers and counters             0.53       0.02       0.17
Top clock tree                         1.09       0.58       0.81
All clock trees, both levels           6.55       2.13       3.38
=====================================  =========  =========  ============

The sign-off command's own power check on the same layouts counts each tile
at the figure of its own run under the ``workload`` bench run, and is
reported with its IR figures below.

2 Static IR drop
================

The sign-off command computes the static drop of each rail with ideal
supplies: at the top, at the 75 bump points of each rail on M9 that
``signoff/sched_top.toml`` lists for the die (the 50 um bump array of the
specification), and at the tile, at its 36 M6 pin shapes of each rail.
Each level's figure counts the power that the command's own check assigns
at full load: 2.664 mW for the tile, and 32.12 mW for the top with each
tile at that figure and the SRAM from its view, which is an estimate. The
locked limits take each level's share of the 3% budget at 1.25 times
full-load power as a limit at full load itself. The figures come from the
sign-off runs of record 16 (T30 and tile run 16).

The table gives the worst drop of each rail against the share of the 3%
budget that each level holds.

=======  ======  ================  ================  =======  ===========================
Level    Rail    Worst drop (mV)   Worst drop        Limit    Where
=======  ======  ================  ================  =======  ===========================
Top      VDD     11.18             1.597%            2.0%     the SRAM's pins (358, 120)
Top      VSS     6.96              0.995%            2.0%     the SRAM's pins (358, 119)
Tile     VDD     1.52              0.217%            0.4%     a leaf clock buffer beside
                                                              the clock pin (44.4, 2.4)
Tile     VSS     1.41              0.202%            0.4%     a leaf clock buffer beside
                                                              the clock pin (43.6, 2.2)
=======  ======  ================  ================  =======  ===========================

The drops of the two levels add, so the worst supply that a tile register
sees is about 1.8% below nominal at full load (1.597% + 0.217% on VDD,
0.995% + 0.202% on VSS). Static drop scales with current, so at 1.25 times
full-load power the sums come to 2.27% on VDD and 1.50% on VSS, against
the 3% budget. The top's worst drop lies at the
SRAM's supply pins, whose power (about 3 mW) rests on the macro's
estimated view. The tile's drop fell from 0.419% (tile run 13, record 14)
once a pair of M5 straps was put over the clock gates at its clock pin
(record 15).
