.. --------------------------------------------------------------------------
.. 20_release_1_2.rst
.. Tile view period, outline and sign-off of release 1.2
.. --------------------------------------------------------------------------

###########################################################
Run 20: tile view period, outline and sign-off, release 1.2
###########################################################

1 Minimum period of the tile's slow view
========================================

The candidate of record 19 failed the top's minimum-period check on the
tiles' clock pins by 18.3 ps, because the tile's slow view gave a minimum
period of 970.3 ps against the clock's 952 ps. A timing session of the same
routed tile (19e), set up as the view's own session with the clock
uncertainty left out, gives a register-to-register minimum period of
910.9 ps. Probe sessions on that tile, each writing a view, found the
cause:

==============================================  ==========  ==========
Session                                         View (ps)   Own paths
==============================================  ==========  ==========
As the view is written                          970.3       910.9
Ideal clocks                                    871.9       871.9
No derates                                      929.0       851.8
Gating checks of the three root gates removed   951.0       910.9
Only the output side's root gate checked        970.3       --
Only the busy map's root gate checked           953.5       --
Only the input side's root gate checked         951.0       --
==============================================  ==========  ==========

With ideal clocks the two figures agree, so the view reads the clock tree
differently from the tile's own timing. The output side's and the busy
map's root gates hung on the clock port's net (their clock pins at 0.5
and 0.4 ps of latency), while the input side's gate sat behind two
buffers (46.0 ps) and did not move the figure. The remaining 951.0 ps came
from the spine port's ``request_present`` register into the grant
arbiters' enable registers, which the output side's root gate clocks. The
own paths' minimum period with a slew set on the clock port moves the same
way:

==========================  ==========
Clock port slew (ps)        Own paths (ps)
==========================  ==========
none                        910.9
200                         932.8
320                         971.1
500                         1,028.2
==========================  ==========

The view's clock tree tables end at a slew of 317.58 ps, and the view
counts its minimum period at that slew. A gate on the port's net takes the
whole slew into its clock-to-output delay and its enable's setup, which
the registers behind the tree's first buffer do not, so launch and capture
no longer see the same slew.

The clock port now drives one root buffer (``clkbuf_root``, BUFx6f)
placed at the clock pin, and every root gate, tree buffer and ungated
register hangs on its output (``flow/sched_tile/clock_gates.tcl``,
commit af58361). The port's slew then stays in the part of the tree that
launch and capture share. Trial build G, on the outline of record 19, gave
a view of 911.4 ps, and trial build H, with the grown outline of section 2,
911.1 ps.

2 Tile outline
==============

Release 1.2's tile changes (root gates, visit clear) left the tile at
40,317 cells and 75.1% of its core in build 19d, above the target of 72%
within the floorplan check's 3 points. The outline follows the cell area.
At 5,160 um2 of cells and 72%, the core needs 7,167 um2, so it grows from
307 rows by 1,535 sites (82.89 um square) to 313 rows by 1,565 sites
(84.51 um square, 7,142 um2), and the die from 85.104 um to 86.832 um
(201 steps of 0.432 um, the step on which the top places its tiles). The
top's floorplan derives its die from the tile's abstract, which gives
488.16 x 244.08 um (119,150 um2) against 479.52 x 239.76 um, with channels
of 9.936 um. The bump feed points of the top's sign-off configuration
were generated again for that die (``make power-sources-top``).

The table compares the tile of record 19 with the two trial builds. Build
G adds only the root buffer on the old outline and was routed from 19e's
floorplan. Build H adds the grown outline and was built from the
floorplan on (commit af58361).

==============================  ============  ============  ============
Figure (flow, routed)           19e           G             H
==============================  ============  ============  ============
Core                            82.89 um      82.89 um      84.51 um
Cells                           40,317        40,136        40,016
Utilization                     75.1%         75.1%         72.0%
Setup at SS                     +10.7 ps      +10.6 ps      +10.9 ps
Hold at FF                      +5.4 ps       +7.3 ps       +5.3 ps
Router violations               0             0             0
Slow view's minimum period      970.3 ps      911.4 ps      911.1 ps
==============================  ============  ============  ============

3 Power and cells
=================

``make power-top`` on build H (tile run 20, top T39) failed on the power
breakdown's check of the clock-only runs, which holds every flip-flop's
internal power in the clock-only run to that of the workload run:

.. code-block:: text

     full: 1 flip-flops draw more internal power in the clock-only run, such as u_spine.u_column_3.half[0].high_bits[5]$_SDFF_PP0_
   POWER BREAKDOWN FAIL

That flip-flop's output never moves in either run. It read 2.846531e-07 W
in the clock-only run against 2.846524e-07 W in the workload run, 2.5 parts
per million more, where the check allowed 1. A clock pin's internal power
depends on the state of the data pin, which the clock-only run holds still.
The bound is now 1e-4 of the flip-flop's internal power (commit 7af45c4).
The components of both levels still sum to the timer's totals within
0.0000% in all three scenarios, and ``make power-breakdown-bad`` still fails
on all three bad cases.

The power of release 1.2's layouts (tile run 20 and T40, from the ``make
signoff`` of section 4.2) against release 1.1 and the candidate of record 19
is below (``make power-top``, TT, standard cells). Build H gave the same
figures within 0.003 mW.

====================  ==================  ==================  ==================
Scenario              1.1 (T34)           19d (T38)           1.2 (T40)
====================  ==================  ==================  ==================
Full load             26.460 mW           26.568 mW           26.216 mW
Idle                  3.272 mW, 12.4%     2.443 mW, 9.2%      2.633 mW, 10.0%
Partial load          9.248 mW, 34.9%     8.439 mW, 31.8%     8.535 mW, 32.6%
====================  ==================  ==================  ==================

The partial load meets 33% and the full load is 0.244 mW under release
1.1's. An idle tile takes 0.231 mW against 0.197 mW in 19d and 0.303 mW in
release 1.1. The root buffer, the routed repair of the tile and its larger
outline all came after 19d's power run, and their shares of that rise were
not measured apart.

T40 has 34,994 cells against T34's 34,822, 172 more. The
table below gives the cells by kind at each stage (``make cells-top``). The
repairs after the tree, whose sessions read the placement's parasitics
before the constraints since record 19, add 4,501 cells in T40 against
1,925 in T34, and the repairs at global route 927 against 2,293 (T40 adds
10 more after routing). The hold
buffers fall from 2,737 to 1,849 and the slew buffers from 6,041 to 4,115,
while the buffers that the kinds script counts as placement buffers rise
from 1,545 to 4,641, all of them added after the tree.

=====================================  ========  ========  ========  ========  ========  ========
Kind                                   T34       T40       T34       T40       T34       T40
                                       placed    placed    tree      tree      final     final
=====================================  ========  ========  ========  ========  ========  ========
Synthesized logic                      17,420    17,434    17,333    17,330    17,274    17,330
Registers                              4,324     4,324     4,324     4,324     4,324     4,324
Clock gates                            180       180       180       180       180       180
Tie cells                              32        32        32        32        32        32
Clock tree and SRAM clock buffer       0         0         676       663       676       663
AXI clock delay                        0         0         7         7         7         7
Port buffers                           1,711     1,711     1,711     1,711     1,711     1,711
Placement buffers, spine               734       0         734       2,185     734       2,186
Placement buffers, status wires        6         0         6         351       6         351
Placement buffers, age bus             308       0         308       506       308       506
Placement buffers, scan enable         0         0         0         34        0         34
Placement buffers, elsewhere           528       0         500       1,564     497       1,564
Slew buffers, spine                    2,531     2,610     2,531     1,762     2,805     1,838
Slew buffers, status wires             429       458       429       339       482       375
Slew buffers, age bus                  190       288       190       107       209       122
Slew buffers, scan enable              134       134       134       125       140       139
Slew buffers, elsewhere                2,012     2,353     2,002     1,449     2,405     1,641
Rebuilt cones (setup)                  65        32        199       142       295       142
Hold, spine_out to column registers    0         0         126       51        713       301
Hold, AXI clear to grant counters      0         0         0         0         0         0
Hold, status ports to registers        0         0         835       841       1,351     873
Hold, scan chain hops                  0         0         161       185       344       296
Hold, scan ports                       0         0         90        142       291       351
Hold, grant ports                      0         0         0         0         0         0
Hold, SRAM pins                        0         0         0         5         0         5
Hold, other                            0         0         21        22        38        23
Unclassified                           0         0         0         0         0         0
Total                                  30,604    29,556    32,529    34,057    34,822    34,994
=====================================  ========  ========  ========  ========  ========  ========

4 Sign-off
==========

4.1 First run
-------------

``make signoff NUM_CORES=8 SIGNOFF_CORES=12 SIGNOFF_FLAGS=--record`` ran on
a fresh clone of commit 4530c59 with an empty build folder. Two earlier
starts, on commits 8330755 and 7af45c4, were stopped within the tile's
flow: the first for the power check of section 3, the second because the
committed tile views were not yet build H's, which the check ``rebuilt``
compares. The run rebuilt tile run 20 and T39 to the same DEF files as
build H. The tile passed:

.. code-block:: text

   SIGNOFF PASS sched_tile: 29 passed; not applicable: frozen, macros, antenna, levels, record

The top failed its electrical check on one tile pin in both modes:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 156 s
           fail slew/func/SS: 1 pins over; worst u_tile_0/scan_en 0.3087 ns (at most 0.2895)
           fail slew/shift/SS: 1 pins over; worst u_tile_0/scan_en 0.3087 ns (at most 0.2895)

The limit is the tile view's ``max_transition`` on ``scan_en``, which fell
from 309.6 ps to 289.5 ps with the new tile. Under the constraints' case
analysis the router's timer gives the net 112.5 ps on sign-off's own
extraction. With the case analysis lifted it gives 309.6 ps, as sign-off
does: the pin hangs on a BUFx2 of RVT (``load_slew113978``) that drives
33.7 fF at 280.0 ps. The held-tree repair at global route buffers these
nets with the case analysis lifted and a fifth of the limit in hand, but
the leakage recovery that follows it in the same step raises cells whose
slack it reads as infinite, and it does not read slew. Record 19's
candidate read 275.9 ps at ``u_tile_4/scan_en`` against 309.6 ps, 33.7 ps
inside the old limit.

The leakage recovery now leaves every cell on the trees of ``scan_en`` and
``test_mode`` at its flavour, at both levels (``flow/common/recover_leakage.tcl``).
Rebuilt from the global route on with that change (trial build J), T39
becomes T40: the same 34,994 cells, +20.5 ps of setup at SS and +7.8 ps of
hold at FF in the flow, and 237.8 ps at ``u_tile_0/scan_en`` with the case
analysis lifted. ``signoff run --only electrical,slack`` on T40 passed both
checks (setup +15.2 ps, hold +4.1 ps). The tile's recovery tried and
raised the same cells as before, and its layout and views did not change.

The same run's own checks passed but one. ``make check-handoff-sdc-bad``
failed on its own pattern: the moved input's setup slack fell by 9.999 ps,
where the pattern asked for 10.000 ps, although the comparison failed on
exactly the two planted ports as it must. Both slacks are rounded to
0.001 ps, and the pattern now takes 9.990 to 10.009 ps (commit ff6420d).
The target passed on that build with the new pattern. Commit ff6420d
also carried changes that its message does not name: the Floorplan
document's and the specification's text on the root buffer, the run
table's rows of runs 20a, 20 and T39, and the pictures of build H. None of
them is an input of the build.

4.2 Second run
--------------

``make signoff NUM_CORES=8 SIGNOFF_CORES=12 SIGNOFF_FLAGS=--record`` ran on
a fresh clone of commit ff6420d with an empty build folder and exited 0 in
67 minutes. It rebuilt tile run 20 and T40 to the same DEF files as builds
H and J, and committed views equal to the built ones (``rebuilt``, 4 of 4).

.. code-block:: text

   SIGNOFF PASS sched_tile: 29 passed; not applicable: frozen, macros, antenna, levels, record
   SIGNOFF PASS sched_top: 30 passed; not applicable: frozen, antenna, rebuilt, record

Every own check in the same call passed, and every bad case failed as it
must: floorplan and layout targets, scan shift through all 20 tile chains
and 180 top chains, the four-state reset check on RTL and netlists, the
root gate enables, the visit clear, power ratios and breakdown, flat
timing, clock slew at 6,038 tile and 54,329 top tree pins in three
corners and both modes, the top's views, the integration SDCs (8 cases
within 0.001 ps) and the scan descriptions. The record rows in
``runs/signoff.csv`` are this run's (commit 4fff5c8).

==========================================  ==================  ==================
Figure                                      1.2 (record 20)     1.1 (record 18)
==========================================  ==================  ==================
Tile setup and hold, sign-off               +16.6 ps, +7.1 ps   +12.6 ps, +7.2 ps
Top setup and hold, sign-off                +15.2 ps, +4.1 ps   +14.2 ps, +6.6 ps
Tile IR drop, VDD and VSS                   0.223%, 0.148%      0.265%, 0.197%
Top IR drop, VDD and VSS                    1.525%, 1.183%      1.595%, 1.006%
Sum at 1.25 times full load                 2.19%, 1.66%        2.33%, 1.50%
Mutants caught, tile (all, control)         28 of 30, 18 of 20  28 of 30, 17 of 20
Mutants caught, top (all, control)          27 of 30, 15 of 20  26 of 30, 15 of 20
Coverage, tile (lines, branches)            100%, 96.5%         100%, 96.4%
Coverage, top (lines, branches)             99.4%, 98.1%        99.4%, 98.1%
Flat timing, func SS setup and FF hold      +11.0 ps, +7.8 ps   +11.0 ps, +6.9 ps
Flat timing, shift SS setup and FF hold     +6,469.2 ps, +7.8   +6,471.8 ps, +6.9
                                            ps                  ps
Cells, tile and top                         40,016 and 34,994   38,470 and 34,822
Tile utilization                            72.0%               73.2%
Top die                                     488.16 x 244.08 um  479.52 x 239.76 um
==========================================  ==================  ==================

The top's hold slack fell to +4.1 ps at FF, the same in both modes, and its
VSS drop rose. Both stay within their limits.

4.3 Release run
---------------

On the clone of section 4.2, updated to commit 4fff5c8 (the record rows)
and clean, ``make release SIGNOFF_CORES=8`` ran both levels with
``--release`` side by side and exited 0 in 54 minutes. It wrote these
verdicts to ``build/release.txt``:

.. code-block:: text

   sched_tile: SIGNOFF PASS sched_tile: 30 passed; not applicable: frozen, macros, antenna, levels
   sched_top: SIGNOFF PASS sched_top: 31 passed; not applicable: frozen, antenna, rebuilt

The top's run caught all six planted faults and the tile's all three, and
both checks of the record passed on the rows of section 4.2 (16 of 16
figures at the tile, 17 of 17 at the top).

5 Flow against sign-off
=======================

The flow's routed reports against the sign-off run of section 4.2, on the
same layouts:

==========================  ==========  ==========  ==========
Figure (ps)                 Flow        Sign-off    Apart
==========================  ==========  ==========  ==========
Tile setup, SS              +10.9       +16.6       5.7
Tile hold, FF               +5.3        +7.1        1.8
Top setup, SS               +20.5       +15.2       5.3
Top hold, FF                +7.8        +4.1        3.7
==========================  ==========  ==========  ==========

The target of 2 ps is met only by the tile's hold. The flow reads the tile's
setup pessimistically and the top's setup and hold optimistically. The top
compares its flow report, which times the tiles through their views, with
sign-off's own extraction of the top and the same views. The three
attempts of record 19, section 2, stand, and ``flow_signoff_2ps`` stays in
``signoff/pending`` with these figures. The top's hold margins were not
changed for it in this release, since sign-off's hold slack of +4.1 ps
meets its limit.

6 Not checked
=============

- The view's minimum period was located by probe sessions that write views
  with groups of checks taken out, and by the clock port's slew in the
  tile's own timing. The timing model's own computation was not read, so
  the cause is inferred from those figures.
- The idle tile's rise from 0.197 mW (19d) to 0.231 mW was not split
  between the root buffer, the tile's routed repair and its larger
  outline.
- The clock latencies, port group slacks and view comparisons of the
  Integration document, sections 3 and 4, and the pin coordinates of its
  section 2.2 were read on T27 and T34 and not again on T40. The Floorplan
  document's coordinates after its section 1 are T27's.
- The tile of trial build G was not built into a top, and its area was not
  read.
