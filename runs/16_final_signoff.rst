.. --------------------------------------------------------------------------
.. 16_final_signoff.rst
.. Sign-off of both levels from a clean checkout, and the release run
.. --------------------------------------------------------------------------

###############################################
Run 16: sign-off from a clean checkout, release
###############################################

1 Run
=====

A fresh clone of commit a0d0b87, with ``build/`` a new empty folder, ran

.. code-block:: sh

   make signoff NUM_CORES=8 SIGNOFF_CORES=14 SIGNOFF_FLAGS=--record

It rebuilt both levels from the RTL to GDS, their views and the hand-off
views in 23 minutes. Tile run 16 and top run T30 came out identical to the
runs of record 15: the routed netlists of both levels and the top's timing
views compare equal byte for byte with those built in the working
checkout, and the tile's views equal the committed ones (``rebuilt``, 4 of
4). The target then ran the sign-off command on the tile and on the top
with ``--record``, and the project's own checks. ``runs/signoff.csv``
comes from these two runs; the tile's rows were committed as soon as its
run ended (commit f179f45), the top's after its run.

2 Sign-off
==========

The tile's run ends in ``SIGNOFF PASS sched_tile: 29 passed; not
applicable: frozen, macros, antenna, levels, record``. The top's run ends
in ``SIGNOFF PASS sched_top: 30 passed; not applicable: frozen, antenna,
rebuilt, record``, with its check of levels passing on the tile's run.
The first lines of each run's log are the checks below, in the order they
ended; every other check passed as well.

.. code-block:: text

   SIGNOFF PASS sched_tile: 29 passed; not applicable: frozen, macros, antenna, levels, record
   PASS  ir           2 of 2 items passed, 1791 s
   PASS  slack        30 of 30 items passed, 296 s
   PASS  faults       3 of 3 items passed, 82 s

   SIGNOFF PASS sched_top: 30 passed; not applicable: frozen, antenna, rebuilt, record
   PASS  electrical   13 of 13 items passed, 421 s
   PASS  slack        42 of 42 items passed, 425 s
   PASS  ir           2 of 2 items passed, 1430 s
   PASS  drc          3 of 3 items passed, 3741 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       2 of 2 items passed, 36 s

The figures of both runs are given in the table below.

==========================  ================  ================
Figure                      Tile              Top
==========================  ================  ================
Setup slack, worst mode     +8.5 ps           +5.3 ps
Hold slack, worst mode      +5.9 ps           +13.7 ps
Static IR drop, VDD         0.217%            1.597%
Static IR drop, VSS         0.202%            0.995%
Power, workload, TT         2.664 mW          32.12 mW
Lines covered               100%              99.4%
Branches covered            96.4%             98.1%
Mutants caught, all         28 of 30          26 of 30
Mutants caught, control     16 of 20          15 of 20
Placed cells                38,516            40,919
Die area                    7,242.7 um2       114,969.7 um2
==========================  ================  ================

The tile's drop lies at leaf buffers of the tree beside the clock pin,
(44.39, 2.43) on VDD and (43.58, 2.16) on VSS, against 0.419% at the clock
root before the straps of record 15. The tile's surviving mutants are the
phase register's clear by ``slot_start`` held open (``spine_port.v`` line
50) and one bit of a copy group's reset value (``busy_map.v`` line 62),
both shown unobservable at the ports in record 14, and, among the control
mutants, ``phase[3]`` stuck at 1 in the output enable of the spine port
(``spine_port.v`` line 151). The last is new in this draw and has no test
yet; it stands as a listed weakness of the bench. The top's counts equal those
of record 14. Its survivors are listed in the run's log; none was given a
new test in this work.

The tile's new control survivor, ``phase[3]`` stuck at 1 in
``out_enable_next``, opens the spine port's output register in more
cycles. By a reading of ``spine_port.v``, it then loads ``out_next``, which
is zero outside the beats, so ``spine_out`` drops to zero between beats
instead of keeping the last beat, and the beats themselves are unchanged.
The bench, which checks every grant at the top's ports, passes with it.
That it shows only between beats, and so costs power alone, was reasoned
from the RTL and not shown by a test; it is listed as a weakness of the
bench.

3 Own checks
============

The project's own checks ran in the same ``make signoff`` call on the same
build, after both sign-off runs, and the call ended with no step failed
after 135 minutes in all. They gave the results below.

=========================  ==========================================================
Check                      Result
=========================  ==========================================================
Floorplan and scan         7 of 7 items pass at the tile and 16 of 16 at the top;
targets                    the bad case fails as it must
Routed layouts             slack and router violations pass at both levels
Scan shift                 20 tile chains (5,124 flops) and 180 chains with the
                           tiles' at the top (45,312 flops) shift clean
Four-state reset           RTL, tile and top pass; both bad cases fail
Power                      full 27.150 mW, idle 3.430 mW (12.6%), partial 9.473 mW
                           (34.9%); POWER PASS and POWER BREAKDOWN PASS
Clock slew                 no pin over its limit, tile (6,178 pins) and top with
                           the tiles (55,423 pins), 3 corners, 2 modes
Flat timing                func SS setup +5.1 ps, func FF hold +3.8 ps; shift SS
                           setup +6,480.2 ps, shift FF hold +3.8 ps; all pass
Bad cases                  every own check fails on its bad case, as it must
=========================  ==========================================================

The flat sessions took the port reference of the top alone (record 15):
``u_status_ingress.port[28].data_voq[2]`` at SS and
``u_grant_counters.counter[1].count[0]`` at FF for the core clock. Their
worst paths lie inside the tiles.

4 Release
=========

The tile's release run, ``signoff run signoff/sched_tile.toml -j 6
--release`` in a fresh clone of f179f45 with the build of this record
copied in, ends in ``SIGNOFF PASS sched_tile: 30 passed; not applicable:
frozen, macros, antenna, levels``; its check of the record passed 16 of 16
figures. The top's, ``signoff run signoff/sched_top.toml -j 12 --release``
in the same clone after pulling 2c46df5, ends in ``SIGNOFF PASS sched_top: 31 passed; not applicable: frozen, antenna, rebuilt``, with its
check of levels passing on the tile's release run, its six planted faults
caught (those marked for release among them) and its check of the record
passing 17 of 17 figures. These are the two commands that ``make release``
runs; they were started by hand so that the tile's could run beside the
top's record run. This is release 1.0.
