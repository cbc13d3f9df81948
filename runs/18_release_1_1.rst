.. --------------------------------------------------------------------------
.. 18_release_1_1.rst
.. Sign-off of both levels from a clean checkout, release 1.1
.. --------------------------------------------------------------------------

###################################################
Run 18: sign-off from a clean checkout, release 1.1
###################################################

1 Run
=====

A fresh clone of commit d1321be, with ``build/`` a new empty folder, ran

.. code-block:: sh

   make signoff NUM_CORES=8 SIGNOFF_CORES=12 SIGNOFF_FLAGS=--record

It rebuilt both levels from the RTL to GDS, their views and the hand-off
views in about 20 minutes. Tile run 18 and top run T34 came out identical
to the runs of record 17, although the tile of record 17 was built with 4
threads and this one with 8: the routed netlists, DEF and SPEF of both
levels and the top's timing views compare equal byte for byte with those
built in the working checkout, and the tile's views equal the committed
ones (``rebuilt``, 4 of 4). The target then ran the sign-off command on the
tile and on the top with ``--record``, and the project's own checks.
``runs/signoff.csv`` comes from these two runs.

2 Sign-off
==========

The tile's run ends in ``SIGNOFF PASS sched_tile: 29 passed; not
applicable: frozen, macros, antenna, levels, record``. The top's run ends
in ``SIGNOFF PASS sched_top: 30 passed; not applicable: frozen, antenna, rebuilt, record``, with its check of levels passing on the tile's run.
The slowest checks of each run are below; every other check passed as
well.

.. code-block:: text

   SIGNOFF PASS sched_tile: 29 passed; not applicable: frozen, macros, antenna, levels, record
   PASS  slack        30 of 30 items passed, 213 s
   PASS  mutants      2 of 2 items passed, 1128 s
   PASS  ir           2 of 2 items passed, 1472 s

   SIGNOFF PASS sched_top: 30 passed; not applicable: frozen, antenna, rebuilt, record
   PASS  slack        42 of 42 items passed, 245 s
   PASS  ir           2 of 2 items passed, 1027 s
   PASS  mutants      2 of 2 items passed, 1690 s
   PASS  drc          3 of 3 items passed, 2273 s
   PASS  levels       1 of 1 items passed, 0 s

The figures of both runs are given in the table below, with those of
release 1.0 (record 16) beside them.

==========================  ============  ============  ============  ============
Figure                      Tile, 1.1     Tile, 1.0     Top, 1.1      Top, 1.0
==========================  ============  ============  ============  ============
Setup slack, worst mode     +12.6 ps      +8.5 ps       +14.2 ps      +5.3 ps
Hold slack, worst mode      +7.2 ps       +5.9 ps       +6.6 ps       +13.7 ps
Static IR drop, VDD         0.265%        0.217%        1.595%        1.597%
Static IR drop, VSS         0.197%        0.202%        1.006%        0.995%
Power, workload, TT         2.560 mW      2.664 mW      31.43 mW      32.12 mW
Lines covered               100%          100%          99.4%         99.4%
Branches covered            96.4%         96.4%         98.1%         98.1%
Mutants caught, all         28 of 30      28 of 30      26 of 30      26 of 30
Mutants caught, control     17 of 20      16 of 20      15 of 20      15 of 20
Placed cells                38,470        38,516        34,822        40,919
==========================  ============  ============  ============  ============

The top's drop and its place were read from the release run's drop maps
on the same layout (section 4.1); the record run's log gives the same 1.60%
and 1.01%. The top's coverage and mutant counts are those of the release
run as well, on the same RTL and bench.

The tile's drop lies at the clock root beside the clock pin, (44.39, 2.43)
on VDD, and at a leaf buffer there on VSS. It rose from 0.217% to 0.265%
on VDD with the new tree, which puts fewer and larger buffers there, and
stays inside the 0.4% that the tile holds. The tile's surviving mutants are
those of record 16 but one: ``phase[3]`` stuck at 1 (``spine_port.v`` line
151) still survives among the control mutants, without a test, as listed.

3 Own checks
============

The project's own checks ran in the same ``make signoff`` call on the same
build, beside the top's sign-off run, and none failed. They gave the
results below.

=========================  ==========================================================
Check                      Result
=========================  ==========================================================
Floorplan and scan         7 of 7 items pass at the tile and 16 of 16 at the top;
targets                    the bad case fails as it must
Routed layouts             slack and router violations pass at both levels
Scan shift                 20 tile chains (5,124 flops) and 180 chains with the
                           tiles' at the top (45,312 flops) shift clean
Four-state reset           RTL, tile and top pass; both bad cases fail
Power                      full 26.460 mW, idle 3.272 mW (12.4%), partial 9.248 mW
                           (34.9%); POWER PASS and POWER BREAKDOWN PASS
Clock slew                 no pin over its limit, tile (5,962 pins) and top with
                           the tiles (53,747 pins), 3 corners, 2 modes
Flat timing                func SS setup +11.0 ps, func FF hold +6.9 ps; shift SS
                           setup +6,471.8 ps, shift FF hold +6.9 ps; all pass
Hand-off views             VIEWS CHECK PASS; the four bad views fail as they must
Bad cases                  every own check fails on its bad case, as it must
=========================  ==========================================================

4 Release
=========

4.1 First release run, commit 2752a8c
-------------------------------------

The record rows of section 1 were committed as 2752a8c, on top of d1321be
and of commits that change only documents, pictures, the release target
and where the top's check of levels reads the tile's run. In the same
clone, brought to 2752a8c with no local change,

.. code-block:: sh

   make release SIGNOFF_CORES=8

ran both levels' release runs side by side, the top's check of levels on
the tile's run of section 1, copied to ``build/levels``. It ended after 92
minutes and failed.

.. code-block:: text

   sched_tile: SIGNOFF PASS sched_tile: 30 passed; not applicable: frozen, macros, antenna, levels
   sched_top: SIGNOFF FAIL sched_top (not signed off): 30 passed; failed: faults; not applicable: frozen, antenna, rebuilt
   ERROR faults       5 of 6 items passed, 1002 s
           error flat_timing_uncertainty: the command fails without the fault: make[1]: *** [mk/analysis.mk:267: flat-timing] Error 1
           note: the project is over 3 GB, so its copies lack 125 built files of over 1 MB; a fault's needs = [paths] adds some
   PASS  record       17 of 17 items passed, 0 s

The tile's check of the record passed 16 of 16 figures, the top's 17 of
17, and the top's check of levels passed on the copied tile run. The
failed item is the fault that adds 900 ps of setup uncertainty to the flat
timing check. Its clean run, without the fault, already failed: the fault
runs in a copy of the project that leaves out built files over 1 MB unless
the fault names them, and the flat timing check's session of the top alone
reads the top's ``6_final.odb`` and the tile's slow and fast views, which
the fault did not name. The copy's log still showed the four PASS lines of
record 18's reports, which the copy keeps, since they are small. Release
1.0 passed the same fault because its build was then under the size at
which the copies leave such files out; the views check's and cell count's
outputs took this build past it.

The fault now names the three files (``signoff/sched_top.toml``). In a copy
of the project made the same way by hand (built files over 1 MB left out,
the three named ones put back), ``make flat-timing`` passes, and without
them it fails at the top's session as the fault's clean run did. The fault
itself was not run again: the sign-off command plants release faults only
in a whole release run, so ``make release`` was run again (section 4.2).

4.2 Second release run, commit 1e3284f
--------------------------------------

The fault's change was committed as c88dbae, and the documents of record
18 as 1e3284f. The build machine was then replaced, and the clone's
``build/`` was a new empty folder. In the same clone, brought to 1e3284f
with no local change, the two commands below ran one after the other.

.. code-block:: sh

   make signoff NUM_CORES=8 SIGNOFF_CORES=12
   make release SIGNOFF_CORES=8

``make signoff`` rebuilt both levels from the RTL to GDS, views and
hand-off views in 11 minutes, with record 18's cell counts and the flow's
routed slacks of the README's table (tile 38,470 cells, setup +4.7 ps at
SS and hold +6.1 ps at FF; top 34,822 cells, +17.6 ps and +2.6 ps), and
ended after 61 minutes with exit status 0. Its sign-off runs, without
``--record``, compared their figures with record 18's rows and passed
(16 of 16 at the tile, 17 of 17 at the top):

.. code-block:: text

   SIGNOFF PASS sched_tile: 30 passed; not applicable: frozen, macros, antenna, levels
   SIGNOFF PASS sched_top: 31 passed; not applicable: frozen, antenna, rebuilt

Every own check in the same call passed with the figures of section 3
(power 26.460, 3.272 and 9.248 mW; flat timing func SS setup +11.0 ps and
FF hold +6.9 ps; views check PASS), and every bad case failed as it must.

``make release`` then ran both levels' release runs side by side, the
top's check of levels on the tile's run of that ``make signoff``, and
wrote ``build/release.txt``:

.. code-block:: text

   sched_tile: SIGNOFF PASS sched_tile: 30 passed; not applicable: frozen, macros, antenna, levels
   sched_top: SIGNOFF PASS sched_top: 31 passed; not applicable: frozen, antenna, rebuilt

   sched_tile  PASS  mutants      2 of 2 items passed, 1014 s
   sched_tile  PASS  faults       3 of 3 items passed, 15 s
   sched_tile  PASS  record       16 of 16 items passed, 0 s
   sched_top   PASS  mutants      2 of 2 items passed, 1661 s
   sched_top   PASS  drc          3 of 3 items passed, 2026 s
   sched_top   PASS  faults       6 of 6 items passed, 450 s
   sched_top   PASS  record       17 of 17 items passed, 0 s

The target ended after 43 minutes with exit status 0. Both release runs
passed every check that they apply: the top's planted faults, 6 of 6 with
the flat timing fault of section 4.1 among them, and the checks of the
record against record 18's rows (16 of 16 figures at the tile, 17 of 17
at the top). Their slacks are record 18's: tile setup +12.6 ps and hold
+7.2 ps, top +14.2 ps and +6.6 ps. Release 1.1 is made at commit 1e3284f.

5 Flow against sign-off on slack
================================

Record 17 (section 3) found the flow's routed hold at FF on T34 4.0 ps
below sign-off's and left the cause untraced. It was traced on the layouts
of this record, rebuilt a second time by ``make signoff`` in the clone of
section 4.2 at commit 1e3284f (the same cell counts and routed slacks).
The flow's report script, ``flow/common/report_layout.tcl``, was run by
hand on each level's ``6_final.odb`` in four forms: as committed, with the
flow's ``6_final.spef``; with its ``read_spef`` moved before ``read_sdc``;
and both again on sign-off's own extraction of the same layout
(``build/signoff/LEVEL/parasitics/FF.spef``, which that run uses at every
corner). The table gives three of the forms; the fourth, sign-off's
extraction read after the constraints, gave FF hold +6.4 ps at the tile
and +6.6 ps at the top. The altered script and these sessions are not
committed. The sign-off column is the worst slack in that sign-off run's reports
(``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``).

=====  =========  ======  ===========  ==========  ==============  ========
Level  Corner     Check   Flow, as     Flow SPEF,  Sign-off SPEF,  Sign-off
                          committed    read first  read first
=====  =========  ======  ===========  ==========  ==============  ========
tile   func SS    setup   +4.7         +4.7        +12.1           +12.6
tile   func SS    hold    +12.2        +17.7       +18.2           +18.1
tile   func FF    setup   +88.7        +86.3       +87.3           +86.9
tile   func FF    hold    +6.1         +6.4        +7.6            +7.2
top    func SS    setup   +17.6        +17.6       +13.9           +14.2
top    func SS    hold    +16.5        +21.0       +17.1           +18.1
top    func FF    setup   +226.8       +221.8      +219.4          +219.4
top    func FF    hold    +2.6         +6.9        +6.6            +6.6
=====  =========  ======  ===========  ==========  ==============  ========

Slack in ps. In the shift mode every hold figure of the three columns run
for it (flow as committed, flow read first, sign-off) equals the
functional mode's at both levels and corners.

Two causes are measured:

- **Constraints read before parasitics.** The port budgets count from the
  register whose clock arrival is nearest the tree's mean
  (``at_mean_arrival`` in the constraints), chosen when the constraints
  are read. The flow's report script reads them before the parasitics, as
  do ``flow/common/abstract.tcl``, ``post_cts.tcl`` and
  ``shift_hold.tcl`` by the order of their commands, so the
  register is chosen on arrivals without wire parasitics; sign-off reads
  its parasitics first. At the top's FF the flow's worst end is an input
  path (``status_voq[121]`` into ``u_status_ingress.port[20].data_voq[1]``),
  whose launch reference arrives at 269.7 ps as committed and at 275.9 ps
  with the parasitics read first, on the same extraction. That takes the
  flow's FF hold at the top from +2.6 to +6.9 ps, and the SS hold by
  5.5 ps at the tile and 4.5 ps at the top.
- **The two extractions.** Sign-off's extraction of the same layout holds
  less capacitance (over all nets 47.5 against 52.0 pF at the tile, 8.7%
  less, and 201.4 against 215.0 pF at the top, 6.3% less), 1 to 2% more
  resistance and a coarser network (at the top 496,014 resistors against
  786,742). Short nets are faster in it: on the tile's worst setup path at
  SS, register to register
  (``output_port[3].u_grant_arbiter.pointers[3]`` into
  ``u_aged_mask.output_port[3].class_row[0].aged_row[43]``), each net reads
  2 to 7% less capacitance and the data path is 10.8 ps faster, so its
  slack reads +13.4 against +4.7 ps. Long nets can be slower: on the net
  ``_16945_`` of the top's input path above, sign-off's network has 7
  resistors against 48, its long wire as one resistor of 2,123 ohm with
  the wire's couplings at its far end, and the wire's delay is 16.3 ps
  against 11.2 ps. In trials at the top, in the committed order, the
  router's extraction command took a resistor limit: at 100 and 200 ohm it
  built 439,345 and 280,002 resistors, with the same totals per net and
  the same FF hold of +2.6 ps, so the count of resistors alone does not
  move the delay, which points at where each network puts the capacitance
  along a wire (50 ohm left the network as it was; 1,000 ohm, 162,968
  resistors, was not timed).

``make flat-timing`` reads the parasitics before the constraints, and its
hold figures in this record's runs (+6.9 ps at FF, +21.0 ps at SS, in both
modes) are the top's figures of the second column.

With both taken as sign-off takes them, the flow's report script agrees
with sign-off to within 1.0 ps at each level, corner and check of the
table. With the flow's own extraction read first it does not: the top's
SS hold reads 2.9 ps above sign-off's and the tile's SS setup 7.9 ps below.
Which extraction is nearer the silicon was not judged: the kit has no
reference extraction here. Changes 2 and 3 of record 17 stand in T34
although this agreement, their condition, is shown only for sign-off's
extraction; no end misses at sign-off or at the flow's reports in either
order. Reading the parasitics before the constraints in the flow's
sessions (reports, repairs and views) and an extraction whose network
matches sign-off's are not made in release 1.1, since they change the
layouts after the release run.
