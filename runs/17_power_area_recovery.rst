.. --------------------------------------------------------------------------
.. 17_power_area_recovery.rst
.. Top cells, tile clock tree and views check for release 1.1
.. --------------------------------------------------------------------------

#########################################################
Run 17: top cells, tile clock tree and the views check
#########################################################

1 Runs
======

Release 1.0 left the top at 40,919 standard cells (T30) and the partial
load at 34.9% of full load. This record takes the top's flow margins of
record 11 (changes 2 to 5), a new setting of the tile's tree builder and
the views check of record 12 into the flow, and gives the runs that decided
each. Every run below was built by ``make`` with the committed settings of
its commit, the tile with 4 threads and the top with 5 or 8. The top's
synthesized netlist is the same 21,990 cells in every run.

The table below lists the runs. Power is the standard cells' power at TT
from ``make power-top``, in mW, with the partial load's share of full load.

======  =========================================  ======  =======  ======  ======  ======  =============
Run     Change from the run before                 Cells   SS       FF      Full    Idle    Partial
                                                           setup    hold
                                                           (ps)     (ps)
======  =========================================  ======  =======  ======  ======  ======  =============
T30     release 1.0, tile run 16                   40,919  +15.0    +15.2   27.150  3.430   9.473 (34.9%)
T31     changes 2 to 5, shift-mode hold repair     33,420  +15.5    +7.0    27.234  3.476   9.530 (35.0%)
T32     T31 without change 4, outputs repaired     37,096  +16.3    +6.0    27.015  3.460   9.482 (35.1%)
        30 ps tighter
T33     T31 with outputs repaired 30 ps tighter    33,497  +15.5    +5.9    27.207  3.474   9.527 (35.0%)
T34     T33 on tile run 18                         34,822  +17.6    +2.6    26.460  3.272   9.248 (34.9%)
======  =========================================  ======  =======  ======  ======  ======  =============

Change 4 costs power at the top: T33 spends 1.219 mW at full load on the
grant egress against T32's 0.752 mW, and 0.613 mW at idle on the top's
tree against 0.593 mW. The cause was not traced.

Setup and hold are the flow's routed reports (``make report-route-top``).
Sign-off's slack check on T34 (``signoff run --only slack,electrical``)
read setup +14.2 ps and hold +6.6 ps, and on tile run 18 +12.6 ps and
+7.2 ps.

2 Top cells
===========

The changes of record 11 were applied as follows:

- ``GPL_KEEP_OVERFLOW = 0`` (change 4). The placer keeps none of its
  buffers, and the slew repair after placement places the repeaters.
- ``HOLD_SLACK_MARGIN = -1`` (change 2) and a routed hold aim of 5 ps with
  ``-hold_missed_only`` (change 3).
- ``flow/common/held_nets.tcl`` (change 5) holds every net but the scan
  enable and ``test_mode`` trees for their repair, at both levels. The
  tile's count did not change (38,516 in its rebuild), and at the top the
  scan enable tree holds 140 slew buffers in T34.
- ``flow/common/shift_hold.tcl`` repairs hold on ``sched_top_shift.sdc`` in
  a session of its own on ``4_cts.odb``, 10 ps in hand. It found 49 ends
  under 10 ps in T31 and put in 44 buffers, and 29 in T34, where the worst
  end stood at +5.7 ps before it. The shift mode's hold at FF on the routed
  layout was +7.0 ps in T31 and +2.6 ps in T34 (flow report), the same end
  as the functional mode's.

The AXI counters' clear needs no hold buffers since the AXI tree delay of
record 15, and none remains in T34. The cells by kind at each stage are
given below for T30 (release 1.0, left) and T34 (right), from ``make
cells-top``. Placed is ``3_place``, tree is ``4_cts``, global route is
``5_1_grt`` and final is ``6_final``. Both start from the same 21,990
synthesized cells.

=====================================  ======  ======  ======  ======  ======  ======  ======  ======
Kind                                   T30     T30     T30     T30     T34     T34     T34     T34
                                       placed  tree    global  final   placed  tree    global  final
=====================================  ======  ======  ======  ======  ======  ======  ======  ======
Synthesized logic                      17,285  17,159  17,151  17,151  17,420  17,333  17,274  17,274
Registers                              4,324   4,324   4,324   4,324   4,324   4,324   4,324   4,324
Clock gates                            180     180     180     180     180     180     180     180
Tie cells                              32      32      32      32      32      32      32      32
Clock tree and SRAM clock buffer       0       650     650     650     0       676     676     676
AXI clock delay                        0       7       7       7       0       7       7       7
Port buffers                           1,524   1,524   1,524   1,524   1,711   1,711   1,711   1,711
Placement buffers, spine               4,906   4,906   4,906   4,906   734     734     734     734
Placement buffers, status wires        1,264   1,264   1,264   1,264   6       6       6       6
Placement buffers, age bus             575     575     575     575     308     308     308     308
Placement buffers, scan enable         233     233     233     233     0       0       0       0
Placement buffers, elsewhere           2,844   2,815   2,811   2,811   528     500     497     497
Slew buffers, spine                    641     641     705     705     2,531   2,531   2,805   2,805
Slew buffers, status wires             177     177     304     304     429     429     482     482
Slew buffers, age bus                  108     109     117     117     190     190     209     209
Slew buffers, scan enable              0       0       6       6       134     134     140     140
Slew buffers, elsewhere                334     326     417     417     2,012   2,002   2,405   2,405
Rebuilt cones (setup)                  0       236     232     232     65      199     295     295
Hold, spine_out to column registers    0       65      1,330   1,332   0       126     713     713
Hold, AXI clear to grant counters      0       3       7       7       0       0       0       0
Hold, status ports to registers        0       804     1,687   1,710   0       835     1,351   1,351
Hold, scan chain hops                  0       297     913     1,372   0       161     344     344
Hold, scan ports                       0       127     368     433     0       90      291     291
Hold, grant ports                      0       0       0       348     0       0       0       0
Hold, SRAM pins                        0       20      211     211     0       0       0       0
Hold, other                            0       31      59      68      0       21      38      38
Total                                  34,427  36,505  40,013  40,919  30,604  32,529  34,822  34,822
Taps and end caps                      6,698   6,698   6,698   6,698   6,698   6,698   6,698   6,698
=====================================  ======  ======  ======  ======  ======  ======  ======  ======

Hold buffers fell from 5,481 to 2,737 and placement buffers from 9,789 to
1,545, while slew buffers rose from 1,549 to 6,041. The repairs after
placement still need about four repeaters on each spine lane and a tree on
each status wire. The names that the placer and the repairs give their
cells do not tell these apart from the placement buffers of T30, which sat
on the same wires. T34 holds 1,325 cells more than T33 on tile run 16: the
hold buffers on the tile ``spine_out`` paths rose from 116 to 713 and on
the status ports from 1,064 to 1,351, because tile run 18 clocks its spine
outputs earlier.

Three attempts were made on the top's count:

1. Changes 2, 3 and 5 with the placer's buffers kept (T32): 37,096 cells.
2. Change 4 as well (T31, T33): 33,420 and 33,497 cells.
3. The repair of limits after placement barred from BUFx2 to BUFx5, so that
   fewer and larger repeaters drive the long wires. On T33's global
   placement it put in 5,495 buffers against 5,826, which would take T33 to
   about 33,170. It was not built.

The count stays above 32,000 and is listed in ``signoff/pending``.

3 Hold margins against sign-off
===============================

Changes 2 and 3 were to be kept only where the flow's final extraction and
sign-off agree on hold to within 1 ps at each level and corner. On T34 they
do not: sign-off's slack check read +6.6 ps where the flow's report reads
+2.6 ps at FF (status port 20 into ``data_voq[1]``), so sign-off reads
4.0 ps more hold margin than the flow. On tile run 18 the two read +7.2 and
+6.1 ps. The flow is the pessimistic side at both levels, and no end
misses hold at sign-off; the difference was not traced here (record 18,
section 5, traces it). The
tile keeps ``HOLD_SLACK_MARGIN = 10``, since ``make flat-timing`` reads
hold inside a tile a few picoseconds worse flat: on T34 flat timing gave
+6.9 ps at FF (func and shift) and +11.0 ps of setup at SS.

4 Tile clock tree
=================

At idle an eight-tile top spent 1.55 mW on the tiles' trees that never
stop, 0.194 mW a tile in tile run 16. That tree drives the 48 clock gates
at the tile's root and the 39 ungated registers (enables, phase counter,
reset). The tree builder balanced each gate with a buffer of its own: 62
buffers after the tree for 87 sinks. Sessions of the tree builder alone on
tile run 16's placement, with the power of that tree at TT, gave the
figures below.

=====================================  =========  ===========  ==========  =========
Tree builder options                   Buffers,   Buffers      Always-on   Slew at a
                                       all        always on    tree (uW)   register, SS
                                                                           (ps)
=====================================  =========  ===========  ==========  =========
stock (tile run 16)                    541        62           194         33.0
``-no_insertion_delay``                489        15           128         33.2
clusters of 30 within 60 um,           377        30           157         56.8
load ratio 1.2, 70 ps bound
clusters of 30, load ratio 1.5,        329        28           157         66.4
90 ps bound
clusters of 40 within 80 um,           296        19           116         82.7
load ratio 1.5
=====================================  =========  ===========  ==========  =========

``-no_insertion_delay`` spread the latency from 87 to 348 ps. Register
slews over 70 ps at SS come to about 60 ps at TT once routed, the register
limit of the clock slew check. Tile run 17 took the fourth row and missed
setup by 6.2 ps on a spine output whose register was clocked 44 ps after
the mean. Tile run 18 took the third row: 371 clock buffers against 479,
38,470 cells, 73.2%, setup +4.7 ps at SS and hold +6.1 ps at FF. The clock
slew check passed on it at every pin (worst register 36.5 ps at TT).

Its effect on the top's power is T33 to T34 in section 1: an idle tile's
tree takes 0.161 mW against 0.194 mW at idle, and the tiles' trees take
4.78 mW against 5.46 mW at full load, and every scenario fell in mW. The partial load fell
by 0.28 mW and full load by 0.75 mW, so the ratio stayed at 34.9%.

The top's tree builder was tried the same way on T33's placement. Clusters
of 30 with a 70 ps bound took its always-on part from 589 to 544 uW and its
buffers from 675 to 623, with the latency 38 ps longer. That is about 0.05
mW of the partial load, so it was not built.

5 Partial load
==============

The target is 33% of full load through lower partial-load power. The three
attempts above (the top's cells in T31 to T33, the tile's tree in T34, the
top's tree in sessions) lowered full load at least as much as partial
load, and the ratio stayed at 34.9 to 35.1%. In T34 the partial load of
9.248 mW holds 2.54 mW in the six tiles without traffic, of which about
1.08 mW is their trees and 0.19 mW their clock gates, and 0.877 mW in the top's
tree, of which 0.646 mW runs at idle too. What stays is paid in every
scenario, so it lowers the ratio only when it falls by far more than the
rest. A root gate in each tile over its input and output sides (25 of its
48 gates) would stop about a third of an idle tile's tree, an estimated
0.4 mW of the partial load, which alone reaches about 33.3%. That changes
the clock structure and was not attempted in this release. The target is
listed in ``signoff/pending``.

6 Views check
=============

``make check-views`` (``scripts/views_check``) compares the top's views
with the routed top as record 12 did, at SS and FF. On T30 it failed on
four output groups, 5 to 62 ps pessimistic. Probes of full paths found the
cause: on output paths the flat session takes back the common-path credit
of the tree's shared part between the launching register and the port's
reference register, 15.8 to 59.0 ps at SS (59.0 ps on ``s_axi_awready``,
40.2 ps on ``status_ready``). A Liberty view cannot carry it, and a chip's
capture register shares none of the block's tree, so the view's figure is
the one that integration gets. Derating the view's arcs twice and
balancing by the mean arrival were ruled out by the same probes. The check
now compares the views with the flat slack without that credit (the
figure of record stays the credited one), with the same 5 ps and 40 ps
bounds.

On T30 that left one real miss, ``scan_out`` setup at SS: -0.4 ps in the
views. The flow now repairs every output 30 ps tighter than its budget
from the tree on (``::output_margin`` in the constraints, unset in
sign-off). T31, built without it, missed by 4.9 ps; T33 and T34 pass.

==========================================  ========  ========  ========
Figure                                      T30       T31       T34
==========================================  ========  ========  ========
``scan_out`` setup at SS, views (ps)        -0.4      -4.9      +22.3
``scan_out`` setup at SS, flat, no credit   +3.7      -2.3      +25.4
Output groups, views apart from flat (ps)   2.1-4.6   1.7-3.7   1.6-3.2
Verdict                                     FAIL      FAIL      PASS
==========================================  ========  ========  ========

``make check-views-bad`` fails the check on four planted faults: a pin
taken out of the slow view, a pin's arcs made 100 ps late, a LEF pin moved
0.5 um and a missing fast view.

7 Not checked
=============

The top's tree options and the larger repeaters were tried in sessions of
one step and were not built. The root gate of section 5 is an estimate
from the figures of T34, not a design. The difference of 4.0 ps between
the flow's and sign-off's hold on T34 was not traced here; record 18,
section 5, traces it. Power is the
project's own estimate at TT with the bench's activity.
