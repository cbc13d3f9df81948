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
top (run T25) with its eight routed tiles (run 11), with each level's
extracted parasitics. Activity comes from netlist simulations of the
bench's runs, counted from 1000 ns after the start of each run to its end
(``make power-top``). The SRAM is counted apart: its figure comes from the
macro's Liberty view and is an estimate.

The table gives each scenario of the specification.

==========  ========================================  ==========  ========  =======  ============
Scenario    Bench run and traffic                     Cells (mW)  Share     Limit    SRAM (mW)
==========  ========================================  ==========  ========  =======  ============
Full load   ``workload``: all 64 inputs saturated     28.41       100%      --       2.96, est.
            with one-cell packets to every output
Idle        ``idle``: all ports up, no updates        3.70        13.0%     15%      2.96, est.
Partial     ``partial``: inputs and outputs 0 to 15   10.50       36.9%     35%      2.96, est.
            saturated, the rest idle
==========  ========================================  ==========  ========  =======  ============

The partial-load limit is missed. Each of the six idle tiles of that run
takes about 240 uW over its idle figure, because every tile copies the
grants of the active tiles for its busy select and the spine brings every
beat to all eight tiles (runs/09_power_gating.rst). The figures leave out
glitch power, since the simulations have no cell delays.

The sign-off command's own power check on the same layouts reads 2.79 mW
for one tile under the ``workload`` run at TT, and counts each tile at that
figure at the top.

2 Static IR drop
================

The sign-off command computes the static drop of each rail with ideal
supplies: at the top, at the 75 bump points of each rail on M9 that
``signoff/sched_top.toml`` lists (the 50 um bump array of the
specification), and at the tile, at its 36 M6 pin shapes of each rail. The
top's figure counts the power that the check itself assigns at full load,
33.4 mW, with the SRAM at the specification's sweeping figure of 2.5 mW, an
estimate. The locked limits take each level's share of the 3% budget at
1.25 times full-load power as a lower limit at full load itself.

The table gives the worst drop of each rail against the share of the 3%
budget that each level holds.

=======  ======  ================  ================  =======
Level    Rail    Worst drop (mV)   Worst drop        Limit
=======  ======  ================  ================  =======
Top      VDD     9.99              1.43%             2.0%
Top      VSS     7.80              1.11%             2.0%
Tile     worst   2.63              0.376%            0.4%
=======  ======  ================  ================  =======

The drops of the two levels add, so the worst supply a tile register sees
is about 1.8% below nominal. The figures come from the whole sign-off runs
of record 10.
