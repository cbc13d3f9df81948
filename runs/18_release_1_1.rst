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
on the same layout (section 4); the record run's log gives the same 1.60%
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
in a whole release run. Release 1.1 is not made: ``make release`` is to be
run again on a clean checkout of the commit with that change and record
18's build.