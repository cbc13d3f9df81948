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
top of run T45 with its eight routed tiles (run 20), with each level's
extracted parasitics, from the ``make signoff`` of record 21. Release 1.2's
figures (T40 with tile run 20, record 20) stand beside them. Activity comes from netlist
simulations of the bench's runs, counted from 1000 ns after the start of
each run to its end (``make power-top``). The SRAM is counted apart: its
figure comes from the macro's Liberty view and is an estimate.

The table gives each scenario of the specification.

==========  ========================================  ==========  ========  =======  ============  ============
Scenario    Bench run and traffic                     Cells (mW)  Share     Limit    SRAM (mW)     1.2 (mW)
==========  ========================================  ==========  ========  =======  ============  ============
Full load   ``workload``: all 64 inputs saturated     26.256      100%      --       2.96, est.    26.216
            with one-cell packets to every output,
            4,745 ns counted
Idle        ``idle``: all ports up, no updates,       2.561       9.8%      15%      2.96, est.    2.633, 10.0%
            1,897 ns counted
Partial     ``partial``: ports 0 to 15 exchange       8.471       32.3%     35%,     2.96, est.    8.535, 32.6%
            packets among themselves, the rest                              33% in
            idle, 2,841 ns counted                                          1.2
==========  ========================================  ==========  ========  =======  ============  ============

Both ratios of the specification are met, and so is release 1.2's target
of 33% for the partial load. Full load (26.256 mW) and idle stay below
release 1.1's 26.460 mW and 3.272 mW. The figures leave out glitch
power, since the simulations have no cell delays.

The breakdown that ``make power-top`` writes (``breakdown.txt``) gives the
groups below. Cells without a hierarchical name go with the named register
or clock gate that they feed.

=====================================  =========  =========  ============
Group (mW)                             Full       Idle       Partial
=====================================  =========  =========  ============
Tiles 0 and 1 (ports 0 to 15), each    2.59-2.60  0.23       2.11-2.12
Tiles 2 to 7, each                     2.59-2.60  0.23       0.35
Status ingress                         1.33       0.04       0.27
Spine with the busy select             1.53       0.10       0.57
Grant egress                           0.76       0.01       0.21
Age sweep                              0.37       0.01       0.22
AXI registers and counters             0.52       0.03       0.16
Top clock tree                         0.98       0.52       0.72
All clock trees, both levels           5.62       1.47       2.62
=====================================  =========  =========  ============

A tile without traffic takes 0.114 to 0.119 mW more at partial load than
at idle, against 0.115 to 0.126 mW in release 1.1: 0.066 to 0.067 mW in the
logic in front of the spine capture registers, 0.026 to 0.029 mW in those
registers and their gates, and 0.020 to 0.021 mW in its tree. The root
gates stop the rest of an idle tile's tree, so an idle tile takes 0.231 mW
against 0.303 mW. The breakdown's sections 6 to 10 split each figure
further.

The sign-off command's own power check on the same layouts counts each tile
at the figure of its own run under the ``workload`` bench run, and is
reported with its IR figures below.

2 Static IR drop
================

The sign-off command computes the static drop of each rail with ideal
supplies: at the top, at the 75 bump points of each rail on M9 that
``signoff/sched_top.toml`` lists for the die (the 50 um bump array of the
specification, generated again for the die of 488.16 x 244.08 um), and at
the tile, at its 36 M6 pin shapes of each rail. Each level's figure counts
the power that the command's own check assigns at full load: 2.564 mW for
the tile, and 31.20 mW for the top with each tile at that figure and the
SRAM from its view, which is an estimate. The locked limits take each
level's share of the 3% budget at 1.25 times full-load power as a limit at
full load itself. The figures come from T45 and tile run 20 in the
sign-off runs of record 21, section 4.

The table gives the worst drop of each rail against the share of the 3%
budget that each level holds.

=======  ======  ================  ================  =======  ===========================
Level    Rail    Worst drop (mV)   Worst drop        Limit    Where
=======  ======  ================  ================  =======  ===========================
Top      VDD     12.0              1.708%            2.0%     a repair buffer beside
                                                              the SRAM (383.5, 145.0)
Top      VSS     8.29              1.185%            2.0%     the SRAM's pins
                                                              (365.3, 121.2)
Tile     VDD     1.56              0.223%            0.4%     a clock buffer of a gated
                                                              net beside the clock pin
                                                              (41.7, 1.4)
Tile     VSS     1.03              0.148%            0.4%     the same buffer (41.7, 1.1)
=======  ======  ================  ================  =======  ===========================

The drops of the two levels add, so the worst supply that a tile register
sees is about 1.93% below nominal at full load (1.708% + 0.223% on VDD,
1.185% + 0.148% on VSS). Static drop scales with current, so at 1.25 times
full-load power the sums come to 2.41% on VDD and 1.67% on VSS, against the
3% budget (release 1.2: 2.19% and 1.66%). The top's worst drops lie beside
the SRAM, whose power (about 3 mW) rests on the macro's estimated view. The
rise of the top's VDD drop from release 1.2's 1.525% was not analysed. The tile's drop fell from 0.265% (tile run 18) to 0.223%; the
share of its new tree and of its wider core in that was not analysed.
