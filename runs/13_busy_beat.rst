.. --------------------------------------------------------------------------
.. 13_busy_beat.rst
.. Partial-load power by the busy beat and the tile tree
.. --------------------------------------------------------------------------

##############################################
Run 13: busy beat and the tile's clock buffers
##############################################

1 Starting point
================

After record 09 the routed top T25 (tile run 11) took 36.9% of its
full-load power at partial load, against the specification's 35%. The
breakdown by group, now part of ``make power-top`` (``breakdown.txt``),
shows where the six tiles whose ports are idle in the partial-load run
spent their 0.217 to 0.228 mW over their idle figure. Their ``u_busy_map``
took 0.104 mW of it, about half, because every tile copied the grants of
the two active tiles in every slot and fed its 64 busy selects from them.

==============================  ===========  ===========  ============
Idle-input tile, T25 (mW)       Idle         Partial      Difference
==============================  ===========  ===========  ============
``u_busy_map``                  0.026        0.130        0.104
clock tree                      0.173        0.205        0.032
``u_aged_mask``                 0.019        0.046        0.026
``input_port``                  0.031        0.052        0.021
``u_spine_port``                0.042        0.058        0.017
whole tile                      0.355        0.575        0.220
==============================  ===========  ===========  ============

2 Changes
=========

Two changes followed, one of the architecture and one of the tile's
clock tree.

**Busy beat (tile run 12, T26).** The top forms the busy vector once in t8
and sends it on bit 0 of the spine lanes, and a tile loads a grant copy
group only while one of its inputs has a target or for its own outputs
(specification, section 2.2). The change was reviewed before the RTL was
touched (design review, section 5), and six directed bench runs were added
for the review's cases. The tile lost its 64 selects (36,370 to 31,955
cells at synthesis) and moved to a core of 82.89 um to stay near 72%
utilization. The top gained the selects (19,050 to 21,990 cells).

**Tile clock buffers (tile run 13, T27).** With the busy copies gone, the
tile's clock tree was the largest part of an idle tile (0.227 mW of
0.387 mW in T26). The tree builder had put BUFx12f and BUFx16f on the
always-running branch that feeds the 48 clock gates at the tile's clock
pin. Four buffer lists were tried from the placed tile of run 12, each
routed and timed at SS with ``flow/common/report_layout.tcl`` and measured
with ``make power-tile`` (the eight routed tiles in the top's RTL).

=======  =================================  ===========  ===========  ===========  ==========
Trial    Buffers                            Full (mW)    Idle (mW)    Partial      WNS at SS
                                                                      (mW)         (ps)
=======  =================================  ===========  ===========  ===========  ==========
run 12   all sizes (stock)                  22.165       3.098        7.695        +9.2
E1       BUFx2, BUFx4, BUFx6f               21.386       2.505        7.050        -17.7
E2       BUFx4, BUFx6f, BUFx8               21.580       2.946        7.424        not read
E5       BUFx2, BUFx4, BUFx6f, BUFx12f      22.363       3.251        7.848        +16.5
E6       BUFx2, BUFx4, BUFx6f, BUFx8        21.668       2.772        7.317        -8.6
run 13   as E1, age select fields 500 ps    21.479       2.615        7.125        +4.6
=======  =================================  ===========  ===========  ===========  ==========

E1 saved the most and missed setup on one path: ``age_output[3]`` into the
aged rows' clock gate, which stands at the clock pin and sees the clock
230 ps before the tile's registers. The top delivers the age bus's select
fields 496 ps after the tiles' mean clock arrival (T26 at SS: 425 ps from
its register, which is clocked 71 ps after the tiles), so their budget
went from 550 to 500 ps. Run 13 is E1 with that budget, built from the
floorplan on.

3 Results
=========

The figures are standard-cell power at TT from ``make power-top`` on the
routed netlists, in mW and in percent of full load. The SRAM (2.96 mW from
its Liberty view, an estimate) is left out of the ratios.

=====  =====  ==========  ===============  ===============  ======  =====
Top    Tile   Full (mW)   Idle             Partial          WNS     Hold
                                                            (ps)    (ps)
=====  =====  ==========  ===============  ===============  ======  =====
T25    11     28.409      3.695 (13.0%)    10.497 (36.9%)   +15.3   +15.2
T26    12     27.878      3.908 (14.0%)    10.012 (35.9%)   +17.1   +14.8
T27    13     27.448      3.445 (12.6%)     9.542 (34.8%)   +13.6   +15.1
=====  =====  ==========  ===============  ===============  ======  =====

Partial load fell by 0.955 mW from T25 to T27 and full load by 0.961 mW.
The busy beat alone (T26) took 0.485 mW off partial load but also 0.531 mW
off full load, since every tile at full load had clocked its copy and its
selects as well. It added 0.213 mW at idle: each tile's clock tree took
0.054 mW more there, with nine more clock gates at the clock pin. The smaller clock buffers (T27) took
0.470 mW off partial load and 0.463 mW off idle, most of it in the six
idle-input tiles. The idle-input tile of T27 takes 0.116 to 0.126 mW over
its idle figure, of which ``u_busy_map`` is 0.048 mW.

The top's spine took 0.424 mW at partial load in T25 and 0.566 mW in T27,
the busy select's share. The top's own cells take 40% of their full-load
power at partial load (2.32 of 5.71 mW in T26), more than the tiles, since
the clock trunk to all eight tiles and the port registers run in every
run.

4 What is still open
====================

Partial load passes by 0.2 points. Any later change to the top or the tile
must be measured again with ``make power-top``. The tile's hold at FF fell
to +2.5 ps in the flow's report of run 13 (sign-off timing of run 13: setup
+5.5 ps, hold +5.2 ps). The trials E1 to E6 were not given to sign-off,
and their power was measured at the tile level only. The top's clock tree
was left with the stock buffer list.
