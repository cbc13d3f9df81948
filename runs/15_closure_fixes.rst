.. --------------------------------------------------------------------------
.. 15_closure_fixes.rst
.. Fixes of the open items of record 14, and the leakage they cost
.. --------------------------------------------------------------------------

###########################################
Run 15: the open items of record 14 fixed
###########################################

Record 14 left four items open: the tile's static VDD drop, a top port
without a buffer, the top's check of levels (which follows the tile) and
the flat timing check. This record gives the cause and the fix of each,
the runs that showed them, and the leakage recovery that the fixes made
necessary for the partial-load power target. The tile runs are 14 to 16
and the top runs T28 to T30 (table of runs). Each was built with ``make``
in the working checkout, the tile with 8 threads and the top with 10.

1 Tile IR drop
==============

**Failing line** (record 14, tile run 13)::

   fail drop/VDD: 0.419 % (at most 0.4), 2.93 mV at clkbuf_leaf_7_clk (42.039, 1.35)

**Diagnosis.** The drop map of that run, read from sign-off's
``ir/VDD.voltage.csv`` in 6 um squares, has its worst squares in the
bottom row between x = 36 and 48 um (0.419% and 0.409%); every other
square stays under 0.24%. ``flow/sched_tile/clock_gates.tcl`` moves the
48 clock gates and the ungated registers into a box at the clock pin
(x = 42.38 um), and the tree's root buffers follow them. The M5 straps of
the grid stand at x = 38.82/39.01 and 46.02/46.21 um, so the box sits
midway between two straps and its current runs up to 3.6 um along the M1
and M2 rails.

**Fix** (commit a306868). One more pair of M5 straps, centred on the
clock pin's column, in ``flow/sched_tile/pdn.tcl``. The pair lands at
x = 42.225/42.417 um with the clock pin in the gap between them, below
the core.

**Result.** Tile run 14, sign-off's ``ir`` check alone
(``--only ir``): 0.218% on VDD and 0.203% on VSS, worst at a leaf buffer
of the tree at (44.39, 2.43). The pending row was removed.

2 Top port buffers
==================

**Failing line** (record 14, T27)::

   fail port_buffers: 1 ports meet logic with no buffer or pad between: status_voq[378]

**Diagnosis.** The saved databases of T27 show the port on an inverter of
the timing-driven placement after global placement and after the port
buffering step (``3_4_place_resized``), and on an AND2 of the setup repair
(``remap17099``) after ``flow/sched_top/repair.tcl``, which runs that
repair on the legal placement. Two ports were unbuffered at that point in
T27 (``status_voq[191]`` and ``[378]``); the later repairs buffered the
first again and not the second.

**Fix** (commit 4298077). ``flow/sched_top/port_buffers.tcl`` runs after
that setup repair. Every signal port whose net is not one buffer or one
inverter gets a BUFx2 at the port, and every port net is then marked
dont_touch, so that no later repair joins a port to logic again. T28
buffered ``status_set[63]`` and ``status_voq[189]`` and kept 1,712 port
nets. Sign-off's ``electrical`` check found no port without a buffer on
T28 and T29 (``--only`` runs), and the pending row was removed.

3 Nets behind ``test_mode``
===========================

**Failing lines** (T28, sign-off ``--only slack,clocks,electrical,sdc``)::

   fail slew/func/SS: 4 pins over; worst _39374_/A1 0.3281 ns (at most 0.32), rebuffer2012/A 0.328 ns (at most 0.32)
   fail slew/shift/SS: 4 pins over; worst _39374_/A1 0.3281 ns (at most 0.32), rebuffer2012/A 0.328 ns (at most 0.32)

**Diagnosis.** The four pins are the loads of ``net2010``, which the port
inverter of ``test_mode`` (INVx1, at the south edge) drives 150 um to the
reset logic at the west end. The functional constraints hold
``test_mode`` at 0 by case analysis, so the timer gives that net no slew
and no repair buffers it. In T27 the setup repair had taken the port
inverter out and the port drove the net; the dont_touch of the port nets
(section 2) now keeps the inverter.

**Fix** (commit 4298077). ``flow/sched_top/held_inputs.tcl`` lifts the
case analysis of ``scan_en`` and ``test_mode`` for one slew and load
repair with a fifth of each limit in hand, at placement and again at
global route, as ``flow/common/scan_enable.tcl`` did for ``scan_en``
alone. T29 had no pin over a slew limit at sign-off.

4 AXI clock tree
================

**Diagnosis** (record 11). The two clocks are timed as synchronous with
aligned rising edges at the pins, but the tree builder builds the trees
apart. Behind the tree of T28 the AXI registers' mean clock latency was
198.7 ps below the core registers' at SS, and every path from an AXI
register to a core register needed hold buffers (1,650 on the counters'
clear in T25).

**Fix** (commit 5268546, record 11's change 1). ``flow/sched_top/clock_finish.tcl``
puts BUFx4 cells in at the ``axi_clk`` port, one at a time, while each
brings the two mean latencies at SS nearer. T28 took six and left the AXI
tree 8.9 ps ahead. The top fell from 42,830 cells (T27) to 40,470 (T29)
with the changes of sections 2 and 3 as well. Sign-off's slack check on
T29 gave setup +11.8 ps at SS and hold +13.6 ps at FF.

5 Flat timing reference
=======================

**Failing line** (record 14)::

   FLAT TIMING FAIL func slow setup_wns -20.6 setup_tns -398.9 hold_wns 21.1 hold_tns 0.0

**Diagnosis.** The top's constraints count the port budgets from the
register nearest the mean clock arrival. Sign-off and the top's flow read
the tiles as macros, whose registers take no part in that mean; the flat
session links the tiles' netlists, so their registers counted and drew
the reference 72 ps ahead of the top's registers at SS. The check then
held the tiles' scan outputs to budgets that nothing else uses.

**Fix** (commit 7d0b54e). ``scripts/flat_timing/port_reference.tcl``
reads the top's routed database with the tiles' timing views at the flat
session's corner and writes the register that the constraints take there;
the flat session gives that register to the constraints through the new
``port_reference`` procedure of the top's SDC files, which falls back to
``at_mean_arrival`` everywhere else. On T27 with tile run 13 the four flat
sessions then passed (func SS setup +8.9 ps, func FF hold +6.3 ps, both on
paths inside the tiles).

6 Leakage recovery
==================

**Failing lines** (``make power-top`` on T29 with tile run 14)::

   partial   test=partial        2841.3     9.834   35.4%    35%    100.0%              2.960
     partial: 35.4% of full load, over 35%
   POWER FAIL

**Diagnosis.** Against T27 with tile run 13, the full load rose by
0.297 mW, idle by 0.269 mW and partial load by 0.292 mW. The breakdown
puts 0.232 mW of the idle rise in the tiles (0.029 mW each). Tile run 14
held 2,788 SLVT and 9,862 LVT cells against 1,019 and 7,017 in run 13,
and by the Liberty tables at TT its cells leak 52.7 uW against 28.4 uW
(a sum of each cell's default leakage, by a short script that is not kept).
Leakage counts in every scenario, so it weighs most on the ratios. The
tile's root and branch buffers of the tree also grew from 824 to 920 in
the eight tiles (0.063 mW at idle).

**Fix** (commit following 7d0b54e, with the regenerated tile views). ``flow/common/recover_leakage.tcl`` runs
after the repairs at global route, at both levels (``LEVEL_RECOVER_MARGIN =
20``). It tries each LVT and SLVT cell off the clock network as RVT, and
an SLVT cell that cannot be RVT as LVT, most slack first, and keeps a
trial when the cell's pins keep 20 ps of setup slack on the global routes'
estimate and the output pins that drive its inputs keep the smaller of
20 ps and their slack before, with no hold slack lost below the same
floors. The flavours share footprints and pins, so placement and routes
stand. A first version that watched the cell's own pins only (tile run
15) left the tile at -0.7 ps of setup in the flow's report, on a path
whose cells it had not touched, and a margin of 35 ps did the same
(-0.5 ps); watching the drivers too gave +1.1 ps (tile run 16).

**Result.** Tile run 16: 7,008 cells raised, 759 of them to LVT; 1,428
SLVT and 6,050 LVT cells; leakage 32.4 uW by the same sum. The figures
of T30 and of the power check are in section 7.

7 Results
=========

T30 is the top built on tile run 16 with every change above. Its leakage
recovery raised 15,320 of 18,805 cells tried (673 of them to LVT), and
the top holds 40,919 cells: 1,634 LVT, 36,555 RVT and 2,730 SLVT. The
figures below come from ``make report-route-tile``,
``make report-route-top``, ``make power-top`` and sign-off's ``slack``
and ``electrical`` checks run alone (``--only``) on each level.

==============================  ==================  ==================  ==================
Figure                          T27, tile run 13    T29, tile run 14    T30, tile run 16
==============================  ==================  ==================  ==================
Tile setup SS, flow / sign-off  +4.6 / +5.5 ps      +2.1 ps / --        +1.1 / +8.5 ps
Tile hold FF, flow / sign-off   +2.5 / +5.2 ps      +4.4 ps / --        +5.8 / +5.9 ps
Tile VDD drop (sign-off)        0.419%              0.218%              not run alone
Top cells                       42,830              40,470              40,919
Top setup SS, flow / sign-off   +13.6 / +27.4 ps    -5.0 / +11.8 ps     +15.0 / +5.3 ps
Top hold FF, flow / sign-off    +15.1 / +13.1 ps    +15.1 / +13.6 ps    +15.2 / +13.7 ps
Full load (cells, TT)           27.448 mW           27.745 mW           27.150 mW
Idle                            3.445 mW, 12.6%     3.714 mW, 13.4%     3.430 mW, 12.6%
Partial load                    9.542 mW, 34.8%     9.834 mW, 35.4%     9.473 mW, 34.9%
==============================  ==================  ==================  ==================

The flow's own report and sign-off take different reference registers for
the port budgets (the flow's report loads one corner, sign-off all three),
so their setup figures on the port paths differ by up to 17 ps; the
flow's -5.0 ps on T29 was a tile scan output in the functional mode that
sign-off read at +11.8 ps or better. The partial-load ratio passes by
0.1 point. The final sign-off run of these changes is record 16.

8 Not done
==========

Record 11's changes 2 to 5 were not applied: changes 2 and 3 lower hold
margins, which this work keeps as they are, and change 4 needs a
shift-mode hold repair that was not written. The tile's tree grew by 96
root and branch buffers between runs 13 and 14 with the new straps; the
cause was not traced.
