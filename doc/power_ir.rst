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
top (run T27) with its eight routed tiles (run 13), with each level's
extracted parasitics, as rebuilt from a clean checkout of commit 24c8f88
for the final sign-off run (record 14). Activity comes from netlist
simulations of the bench's runs, counted from 1000 ns after the start of
each run to its end (``make power-top``). The SRAM is counted apart: its
figure comes from the macro's Liberty view and is an estimate.

The table gives each scenario of the specification.

==========  ========================================  ==========  ========  =======  ============
Scenario    Bench run and traffic                     Cells (mW)  Share     Limit    SRAM (mW)
==========  ========================================  ==========  ========  =======  ============
Full load   ``workload``: all 64 inputs saturated     27.45       100%      --       2.96, est.
            with one-cell packets to every output,
            4,745 ns counted
Idle        ``idle``: all ports up, no updates,       3.45        12.6%     15%      2.96, est.
            1,897 ns counted
Partial     ``partial``: ports 0 to 15 exchange       9.54        34.8%     35%      2.96, est.
            packets among themselves, the rest
            idle, 2,841 ns counted
==========  ========================================  ==========  ========  =======  ============

Both ratios are met, the partial load by 0.2 points. The figures leave out
glitch power, since the simulations have no cell delays.

The breakdown that ``make power-top`` writes (``breakdown.txt``) gives the
groups below. Cells without a hierarchical name go with the named register
or clock gate that they feed.

=====================================  =========  =========  ============
Group (mW)                             Full       Idle       Partial
=====================================  =========  =========  ============
Tiles 0 and 1 (ports 0 to 15), each    2.68       0.33       2.22
Tiles 2 to 7, each                     2.68       0.33       0.44 to 0.45
Status ingress                         1.35       0.04       0.31
Spine with the busy select             1.67       0.12       0.57
Grant egress                           0.79       0.02       0.25
Age sweep                              0.46       0.03       0.27
AXI registers and counters             0.57       0.03       0.18
Top clock tree                         1.14       0.58       0.83
All clock trees, both levels           6.48       2.08       3.32
=====================================  =========  =========  ============

The sign-off command's own power check on the same layouts counts each tile
at the figure of its own run under the ``workload`` bench run, and is
reported with its IR figures below.

2 Static IR drop
================

The sign-off command computes the static drop of each rail with ideal
supplies: at the top, at the 75 bump points of each rail on M9 that
``signoff/sched_top.toml`` lists for the T27 die (the 50 um bump array of
the specification), and at the tile, at its 36 M6 pin shapes of each rail.
Each level's figure counts the power that the command's own check assigns
at full load: 2.654 mW for the tile, and 32.41 mW for the top with each
tile at that figure and the SRAM from its view, which is an estimate. The
locked limits take each level's share of the 3% budget at 1.25 times
full-load power as a limit at full load itself.

The table gives the worst drop of each rail against the share of the 3%
budget that each level holds.

=======  ======  ================  ================  =======  ===========================
Level    Rail    Worst drop (mV)   Worst drop        Limit    Where
=======  ======  ================  ================  =======  ===========================
Top      VDD     11.24             1.606%            2.0%     the SRAM's pins (358, 120)
Top      VSS     6.99              0.998%            2.0%     the SRAM's pins (358, 119)
Tile     VDD     2.93              0.419%, missed    0.4%     the clock root (42.0, 1.35)
Tile     VSS     2.19              0.313%            0.4%     the clock root (42.0, 1.08)
=======  ======  ================  ================  =======  ===========================

The drops of the two levels add, so the worst supply that a tile register
sees is about 2.0% below nominal at full load, against 2.4% for the whole
budget. The tile's VDD drop misses its share: its 48 clock gates and the
tree's root buffers stand in the bottom rows at the clock pin, midway
between two VDD straps of M5 7.2 um apart, and their current runs along
the M1 and M2 rails. The item stands in ``signoff/pending``. The figures
come from the sign-off runs of record 14.
