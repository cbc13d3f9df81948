.. --------------------------------------------------------------------------
.. 11_top_cells.rst
.. Cells that the top's layout adds, by kind and cause
.. --------------------------------------------------------------------------

#######################################
Run 11: cells added by the top's layout
#######################################

1 Counts
========

The netlist that top run T25 was built from holds 19,050 standard cells
besides the eight tiles and the SRAM (19,059 instances). The table of runs
gives 19,112 cells for the top's synthesis, which this netlist does not
match. The final layout of T25 holds 38,964 standard cells, so the layout
added 19,914 cells and 2,338 um2 (4,917 against 2,579 um2).

The saved databases of T25 were read at five stages. Every instance was
sorted by the name that the step which made it gives its cells (``hold``,
``rebuffer``, ``load_slew``, ``input``, ``output``, ``clkbuf``, ``remap``) or
by its cell (taps, end caps, fill). Each inserted buffer was then traced
through the other inserted buffers to its root driver and its final loads,
and the timer gave the worst path through it on the extracted routes of
T25 (SS for setup, FF for hold). A buffer counts for the spine when it
reaches a tile's ``spine_in``, ``slot_start`` or beat flag pins, for the
status wires when it reaches a tile's ``status_*`` pins, and for the age bus
when it reaches ``visit_*`` or ``age_*``. Hold buffers are grouped by the
worst hold path through them. The sorting was done by a short script in the
router, which is not kept in the repository. Areas are the cells'
footprints in the LEF.

The table below gives the count of each kind at each stage. Placed is
``3_place`` after ``repair.tcl``, tree is ``4_cts``, global route is
``5_1_grt`` and final is ``6_final``.

=====================================  =========  ======  ======  =======  ======
Kind                                   Synthesis  Placed  Tree    Global   Final
                                                                  route
=====================================  =========  ======  ======  =======  ======
Synthesized logic                      14,546     14,186  14,171  14,166   14,166
Registers                              4,322      4,322   4,322   4,322    4,322
Clock gates                            180        180     180     180      180
Tie cells                              2          32      32      32       32
Clock tree and SRAM clock buffer       0          0       686     686      686
Port buffers                           0          1,644   1,644   1,644    1,644
Placement buffers, spine               0          4,956   4,956   4,956    4,956
Placement buffers, status wires        0          1,337   1,337   1,337    1,337
Placement buffers, age bus             0          568     568     568      568
Placement buffers, scan enable         0          232     232     232      232
Placement buffers, elsewhere           0          1,774   1,750   1,750    1,750
Slew buffers, spine                    0          766     770     817      817
Slew buffers, status wires             0          228     229     435      435
Slew buffers, age bus                  0          100     101     106      106
Slew buffers, scan enable              0          0       0       9        9
Slew buffers, elsewhere                0          368     369     461      461
Rebuilt cones (setup)                  0          219     237     248      248
Hold, spine_out to column registers    0          0       36      1,749    1,750
Hold, AXI clear to grant counters      0          0       1,606   1,649    1,650
Hold, status ports to registers        0          0       709     1,147    1,327
Hold, scan chain hops                  0          0       327     1,061    1,521
Hold, scan ports                       0          0       108     379      394
Hold, grant ports                      0          0       0       203      278
Hold, SRAM pins                        0          0       34      44       45
Hold, other                            0          0       10      29       50
Total                                  19,050     30,912  34,414  38,210   38,964
Taps and end caps                      0          7,031   7,031   7,031    7,031
Fill, aside                            0          0       0       0        164,843
=====================================  =========  ======  ======  =======  ======

The areas of the same kinds are given below in um2.

=====================================  =========  ========  ========  ========  ========
Kind                                   Synthesis  Placed    Tree      Global    Final
                                                                      route
=====================================  =========  ========  ========  ========  ========
Synthesized logic                      1,270.7    1,291.1   1,285.9   1,313.8   1,313.8
Registers                              1,260.7    1,578.9   1,578.6   1,604.1   1,603.9
Clock gates                            47.2       47.2      125.5     125.5     125.5
Tie cells                              0.1        1.4       1.4       1.4       1.4
Clock tree and SRAM clock buffer       0          0         96.4      96.4      96.4
Port buffers                           0          121.7     120.8     124.0     124.9
Placement buffers, spine               0          447.0     420.9     484.2     484.2
Placement buffers, status wires        0          127.7     107.7     116.7     116.7
Placement buffers, age bus             0          49.1      47.5      61.8      61.8
Placement buffers, scan enable         0          20.6      20.6      20.5      20.5
Placement buffers, elsewhere           0          144.3     137.9     144.5     144.4
Slew buffers, spine                    0          95.0      93.2      107.5     107.5
Slew buffers, status wires             0          28.6      25.6      44.8      44.8
Slew buffers, age bus                  0          13.7      12.4      15.4      15.4
Slew buffers, scan enable              0          0         0         0.7       0.7
Slew buffers, elsewhere                0          44.8      38.0      47.2      46.7
Rebuilt cones (setup)                  0          18.9      19.4      20.7      20.7
Hold, spine_out to column registers    0          0         2.6       157.3     157.4
Hold, AXI clear to grant counters      0          0         128.6     128.8     128.9
Hold, status ports to registers        0          0         60.2      100.8     117.4
Hold, scan chain hops                  0          0         25.8      83.8      120.6
Hold, scan ports                       0          0         8.6       34.0      35.1
Hold, grant ports                      0          0         0         14.8      20.3
Hold, SRAM pins                        0          0         2.7       3.6       3.6
Hold, other                            0          0         0.7       2.4       4.0
Total                                  2,578.7    4,030.0   4,361.0   4,854.7   4,916.8
Taps and end caps                      0          205.0     205.0     205.0     205.0
Fill, aside                            0          0         0         0         42,100.7
=====================================  =========  ========  ========  ========  ========

The smaller kinds have plain causes. The 4,318 scan flops replace flops one
for one and take about 315 um2 more. The clock tree holds the 685 buffers
of the two trees and the SRAM's own clock buffer, and the tree step sized
the 180 clock gates up from 47 to 126 um2. Every port keeps one buffer, as
sign-off asks (record 08). The 7,031 taps and end caps follow from the row
pieces between the keep-outs (floorplan document, section 5). The scan
enable tree takes 232 placement buffers and 9 slew buffers.

2 Hold buffers
==============

The 7,015 hold buffers were put in by three repairs: 2,830 behind the tree
on placement estimates, 3,431 at global route on the global routes'
estimate, and 754 by the repair of the extracted routes. The table below
gives each group with its endpoints, the worst hold slack of those
endpoints when every hold buffer is taken out of the final layout
(placement estimate, worst of SS and FF), and their routed slack in T25.
In T25 the spine_out paths run from the tile pins straight to the column
registers, and the counters' group holds the D inputs of the 2,048 counter
flops and ``clear_seen``.

=====================================  =====  =====  ========  ========  ========
Group (launch to capture)              Hold   Ends   Without,  Without,  Routed,
                                       cells         worst     ends < 0  worst
                                                     (ps)                (ps)
=====================================  =====  =====  ========  ========  ========
Tile ``spine_out`` to column register  1,750  627    +5.8      0         +64.2
AXI ``clear_command`` to counters      1,650  2,114  -212.7    1,081     +46.5
``status_*`` ports to registers        1,327  776    -43.4     260       +19.9
Scan chain hops (Q to SI)              1,521  4,287  -32.0     49        +15.2
Scan ports, top and tile chains        394    360    -92.2     24        +20.4
Registers to ``grant_*`` ports         278    576    +26.5     0         +38.0
SRAM pins, from BIST and sweep         45     264    -35.1     8         +41.8
Other                                  50     n/a    +3.0      0         +22.9
=====================================  =====  =====  ========  ========  ========

Three causes account for most of them. The status ports' buffers are set
by the locked port limits.

**AXI clock tree.** The two clocks are synchronous with their rising edges
aligned at the ports (specification, section 3), but the tree step builds
each on its own. Behind T25's tree the AXI tree ends at 327 ps and the core
tree at 339 to 629 ps, and the mean register latencies at SS are 322 ps and
600 ps. The AXI register ``clear_command`` drives the D input of all 2,048
counter flops and ``clear_seen``, so 1,081 of these endpoints miss hold, by
up to 213 ps. The tree step declines to delay the AXI tree for them,
because the reset input ``axi_rst_n`` reaches that tree with no hold check,
and its options for late inputs did not change that. The worst such path
with the hold buffers taken out::

    Startpoint: u_axi_regs.clear_command$_SDFF_PP0_ (clocked by axi_clk)
    Endpoint: u_grant_counters.clear_seen$_SDFF_PP0_ (clocked by core_clk)
     301.6  301.6   clock network delay (propagated)
                      417.1   data arrival time
     619.9  619.9   clock network delay (propagated)
                      629.8   data required time
                     -212.7   slack (VIOLATED)

The first hold repair of T25 starts from the same path::

    [INFO RSZ-0046] Found 1183 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% | -180.874 | -12748.324 | u_grant_counters.clear_seen$_SDFF_PP0_/D

The same gap takes 278 ps of setup from the core-to-AXI reads, which is
why the repair behind the tree began at -145.1 ps on
``u_axi_regs.s_axi_rdata[1]``.

**Padding before routing.** ``HOLD_SLACK_MARGIN = 10`` is used behind the
tree and at global route. At any margin of 0 or more the repair also pads
ends that already meet hold narrowly, and at global route it does so on the
global routes' estimate. T25's repair there reached a positive worst slack
after 1,160 buffers and went on to 3,431::

    [INFO RSZ-0046] Found 326 endpoints with hold violations.
            8 |     143 |    1160 |            0 |    +0.1% |   3.452 |   0.000 | u_status_ingress.port\[31\].data_voq\[3\]$_SDFF_PP0_/SI
        final |     596 |    3431 |            0 |    +0.4% |  10.900 |   0.000 | u_sweep_control.age_mask\[10\]$_SDFFE_PP0P_/SI
    [INFO RSZ-0032] Inserted 3431 hold buffers.

Of these, 1,713 went to the spine_out paths, 734 to chain hops, 438 to the
status ports, 271 to scan ports and 203 to the grant ports. On the final
layout without any hold buffer the spine_out paths keep +5.8 ps at worst
and +45 ps at the median, the grant ports +26.5 ps and the tile scan
outputs +23.8 ps. The estimate also reads the clock of the column
registers late: for the column 3 register ``half[0].high_bits[55]`` it puts
188.5 ps between the tile's clock pin and the register's clock at FF,
against 167.4 ps on the extracted routes. That endpoint has +24.8 ps behind
the tree, +14.3 ps on the global routes' estimate and +26.3 ps on the final
layout without buffers, and T25 routed it with four hold buffers at
+81.3 ps. Trial G (section 4) ran the same repair at a margin of 0. It
found 70 endpoints, met hold at all of them after 490 buffers (worst
+4.2 ps) and still ended with 3,187.

**Routed repair aim.** The repair of the extracted routes aims at 15 ps of
hold slack, set when its own extraction read 10 to 15 ps better than the
final one (record 08). In T25 it kept +15.235 ps, the final extraction read
+15.2 ps and sign-off +14.4 ps, so the difference is now below 1 ps for
hold. Its first extraction read -3.5 ps, its hold table started at
+6.0 ps after the setup pass, and it put in 754 buffers.

**Status ports.** The locked limits give the ``status_*`` ports a minimum
input delay of 0 from the mean clock arrival. The status registers sit
behind the group and port clock gates and are clocked about 100 ps after
the mean at SS, which helps their 430 ps input budget. Without hold buffers
260 of the 776 endpoints miss, so these buffers are needed::

    Startpoint: status_set[34] (input port clocked by core_clk)
    Endpoint: u_status_ingress.port[34].data_set$_SDFF_PP0_
     551.8  551.8   clock network delay (propagated)
                      623.7   data arrival time
     651.1  651.1   clock network delay (propagated)
                      667.1   data required time
                      -43.4   slack (VIOLATED)

The tile's views are not a cause. The fast view gives 206 ps from ``clk`` to
``spine_out`` against 405 ps in the slow one, the timer used it at FF
(200.2 ps to ``u_tile_0/spine_out[3]``), and the tiles' input pins carry
only the 14 hold buffers of the tile scan inputs.

The scan chain hops are timed in the functional mode as well, since the
flops' SI checks have no condition on ``scan_en``. They are the same checks
with the same tree and uncertainty in the shift mode, so repairing them in
the functional mode costs nothing extra. Of their 4,287 endpoints 49 miss
without buffers. The 1,521 buffers on them come from the padding before
routing and from the 15 ps routed aim (327, 734 and 460 at the three
repairs).

3 Placement and slew buffers
============================

The 8,843 placement buffers (``rebuffer``) are put in by the timing-driven
global placement, which keeps its buffering (``GPL_TIMING_DRIVEN = 1`` with
``GPL_KEEP_OVERFLOW`` unset). At its first timing pass the wires were
unbuffered and the estimate read -1.64 ns, and it added a third to the area
of the movable cells::

    [INFO GPL-0106] Timing-driven: worst slack -1.639501e-09
    [INFO GPL-1013] Total timing-driven delta area: 512.12 (+35.23%)

Most of them are small inverters on the spine lanes (4,956, about five on
each lane's net), on the status wires to the tiles (1,337) and on the age
bus (568). On the routed layout the worst setup paths through them keep
+86 ps on the spine, +48 ps on the status wires and +66 ps on the age bus,
with medians of 285, 211 and 258 ps. A lane of about 400 um still needs
repeaters for the library's 320 ps slew limit, so trials H and I tested
how many the later repairs place on their own.

Most of the 1,828 slew buffers (``load_slew``) come from four repairs. The
slew and load repair after placement put in 1,346 for 483 slew and 9 load
violations and for nets that it judged too near the limits for the routes
to come. The scan enable repair in ``flow/common/scan_enable.tcl`` lifts
the case analysis and repairs the whole design with a fifth of every slew
and load limit in hand. It put in 140 buffers after placement and 59 after
global route, and only 6 of these 199 (19.6 um2 in all) sit on the scan
enable tree. The rest are on the status and spine wires, which thereby
meet 256 ps where the library allows 320 ps. The repair at global route put
in 244 on nets that its estimate read near or over the limits.

4 Trials
========

The settings were tried by running the top's flow steps in one router
session with 4 threads, from T25's saved placement (trials A to G, J and
K) or from its floorplan (H and I). Trial A runs the steps with T25's
settings and came out at 39,810 cells and 7,936 hold buffers, against
T25's 38,964 and 7,015, so the savings below are differences between
trials. Every trial was timed at the end on its own extraction in both
modes and at both corners. The router left no violation in any of them.

The table below lists the trials with their figures at the end.

========  ==========================================  ======  =======  =====  ======  ======  ======
Trial     Change from A                               Cells   Area     Hold   Setup   Hold    Shift
                                                              (um2)    cells  SS      FF      hold
                                                                              (ps)    (ps)    (ps)
========  ==========================================  ======  =======  =====  ======  ======  ======
A         none (T25's settings)                       39,810  4,986.7  7,936  +21.1   +15.3   +15.3
B         AXI tree delayed by 9 buffers               37,104  4,869.8  5,276  +25.6   +15.1   +15.1
C         no hold repair at global route              37,969  4,811.7  6,090  +25.0   +15.0   +15.0
D         B and C                                     35,638  4,735.7  3,813  +22.6   +15.0   +15.0
E         D, routed hold aim 5 ps                     34,561  4,646.6  2,736  +22.6   +8.4    +8.4
F         B, no repair at global route, routed aim    34,253  4,418.0  2,631  +20.0   +7.8    +7.8
          5 ps
G         B, margin 0 at global route, routed aim     36,426  4,803.1  4,599  +27.5   +5.7    +5.7
          5 ps
J         B, ``HOLD_SLACK_MARGIN = -1``, routed aim   34,460  4,572.5  2,641  +22.7   +5.6    +5.6
          5 ps
K         J, routed repair pads no end that meets     33,550  4,501.0  1,731  +22.7   +5.2    +5.2
          the aim
H         F on a placement that keeps no placement    29,373  4,139.9  1,570  +17.6   +5.7    -77.5
          buffers
I         H, AXI delay sized to the tree (7           29,368  4,139.3  1,517  +20.5   +5.9    -10.9
          buffers)
========  ==========================================  ======  =======  =====  ======  ======  ======

Nine BUFx4 cells at the ``axi_clk`` port brought the AXI tree's mean
register latency to 605 ps at SS and 334 ps at FF, against 600 ps and
330 ps for the core tree. The repair behind the tree then needed 1,315 hold
buffers instead of 2,840, no hold path from the AXI registers stayed under
10 ps, and the setup misses of the AXI reads were gone. The repair behind
the tree alone, run four times on the same tree, shows what the margin
costs there: 2,812 buffers at 10 ps and 2,119 at 0 ps with T25's trees, but
1,253 and 1,232 with the AXI tree delayed.

Trial H placed the top with ``GPL_KEEP_OVERFLOW = 0``. Its placement has no
placement buffers and 6,160 slew buffers, 26,937 cells against 31,026 for
the same steps with T25's setting, and misses by 4.0 ps at one endpoint
(``u_tile_4/slot_start``), which the later repairs closed. H and I fail the
shift mode on paths that only that mode times, from ``test_mode`` through
the synchronizer bypass to ``u_reset_control.axi_reset_first`` (both) and
``core_reset_first`` (I). In trial I they have -10.9 ps and -0.3 ps at SS.
No step repairs hold in the shift mode, and in T25 the AXI path has +192 ps
at FF because the AXI tree is early. In H the fixed delay of nine buffers
overshot the new core tree by 82 ps.

5 Proposed changes
==================

The changes below are listed in the order in which they pay. None changes
a margin that the specification sets, and none touches the port limits.

===  ====================================  ===============================  =================================  ==================
No.  File                                  Setting                          Old, new                           Saving (trials)
===  ====================================  ===============================  =================================  ==================
1    ``flow/sched_top/clock_finish.tcl``   AXI tree latency                 none, buffers at the ``axi_clk``   2,706 cells,
                                                                            port until its mean register       117 um2 (A to B)
                                                                            latency at SS is within 5 ps of
                                                                            the core tree's
2    ``flow/sched_top/config.mk``          ``HOLD_SLACK_MARGIN``            10, -1                             2,644 cells,
                                                                                                               297 um2 with the
                                                                                                               aim of 3 (B to J)
3    ``tools/top_route_repair.tcl``        hold aim of the routed repair    15 ps with padding, 5 ps without   1,077 cells for the
                                                                                                               aim (D to E), 910
                                                                                                               for the padding
                                                                                                               (J to K)
4    ``flow/sched_top/config.mk``          ``GPL_KEEP_OVERFLOW``            unset (kept), 0                    4,885 cells,
                                                                                                               279 um2 (F to I)
5    ``flow/common/scan_enable.tcl``       slew and load margin of 20%      every net, the scan enable tree    about 190 cells,
                                                                            alone                              19 um2 (not tried)
===  ====================================  ===============================  =================================  ==================

1. The two clocks are timed as synchronous, so their trees must meet. The
   step should measure the gap on the built trees and not use a fixed
   count: nine buffers fitted T25's placement and seven fitted trial H's.

2. A margin just below zero ends the padding of ends that already meet
   hold before routing, which the repair of the extracted routes now makes
   unnecessary. Trial J kept the repair at global route for setup and slew
   and reached 2,641 hold buffers, against 2,631 in trial F, which skipped
   that repair (``SKIP_INCREMENTAL_REPAIR = 1``). Hold before routing may
   then miss by up to 1 ps, which the routed repair closes.

3. The routed repair's extraction and the final one agree on hold to
   within 1 ps, and sign-off read 0.8 ps below the final extraction on T25.
   Trials E to K kept +5.2 to +8.4 ps at FF with an aim of 5 ps. Its setup
   aim of 15 ps was not examined and stays.

4. The later repairs place the repeaters that the slew limit and the
   spine's setup need without the placer's buffers, and trial I routed at
   +20.5 ps. This change needs the shift-mode hold of the ``test_mode``
   paths into the reset registers mended first, for example by a hold
   repair on ``sched_top_shift.sdc`` behind the tree, which was not tried.

5. The repair of limits takes no list of nets, so the other nets would be
   held with ``set_dont_touch`` during that call. The file is shared with
   the tile, whose count was not taken.

Changes 1 to 3 together took trial A from 39,810 to 33,550 cells (trial K),
so T25 would come to about 32,700. With change 4 as well, on trial F's
settings, trial I reached 29,368, about 28,500 for T25.
``HOLD_SLACK_MARGIN = 0`` is no substitute for -1, since it still pads
(trial G). The status ports' hold buffers, the chain hops that miss, the
SRAM pins and the tile's views were checked and need no change.

6 Not checked
=============

No trial was given to sign-off. The figures of section 4 come from the
flow's own extraction and timer, whose hold read 0.8 ps above sign-off's
on T25. Power, IR drop, equivalence and the router's check after fill were
not run on any trial. The trials ran in one session and not through
``make``, so they can differ from a built run by as much as trial A differs
from T25 (846 cells). Trials H and I place with a copy of the flow's
placement steps, which gave 9,142 placement buffers and 1,339 slew buffers
against T25's 9,142 and 1,346. Changes 4 and 5, the combination of 2 and 4
and the shift-mode hold repair were not tried as proposed, and no file of
the flow was changed.

7 Disposition
=============

None of the five changes was applied before the final sign-off run, which
was started on the settings of T27 (record 13) while these trials were
being read. T27 holds 42,830 cells on the same settings, with 7,314 hold
buffers and 9,565 placement buffers. Changes 2 and 3 lower margins of the
flow's own repairs, which this work was to leave as they are. Changes 1, 4
and 5 stay open: each moves the top's layout, and the top's partial-load
power passed by 0.2 points in T27, so each needs a new power and sign-off
run.
