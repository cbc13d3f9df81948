.. --------------------------------------------------------------------------
.. 14_final_signoff.rst
.. Sign-off of both levels from a clean checkout
.. --------------------------------------------------------------------------

##########################################
Run 14: sign-off from a clean checkout
##########################################

1 Run
=====

A fresh clone of commit 24c8f88, with an empty ``build/``, ran

.. code-block:: sh

   make signoff NUM_CORES=8 SIGNOFF_CORES=12 SIGNOFF_FLAGS="--record --release"

It rebuilt both levels from the RTL to GDS, their views and the hand-off
views in 29 minutes, and the whole call took 46 minutes: tile run 13 and top run T27 came out identical to the
runs of record 13 (the top's routed netlist compares equal, and the
tile's views equal the committed ones). The sign-off command then stopped
at once on both levels with ``SIGNOFF ERROR: CI and releases compare
figures with the record; write it in a run of your own``, since it takes
``--record`` and ``--release`` only in separate runs. The target went on
with the project's own checks. The two sign-off runs were then started by
hand in the same clone, on the same build, with the command that the
target runs and ``--record`` alone:

.. code-block:: sh

   signoff run signoff/sched_tile.toml -j 10 --record
   signoff run signoff/sched_top.toml -j 12 --record

``runs/signoff.csv`` comes from these two runs. The release run was not
made.

2 Sign-off
==========

The tile's run ends in ``SIGNOFF FAIL sched_tile (not signed off): 28
passed; failed: ir``. Every other check passed, among them the committed
views (``rebuilt``, 4 of 4), the three planted faults, the outline goal
(7,242.7 um2 against 8,100) and the bench on the routed netlist
(``gatesim``, 24 of 24).

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 1838 s
           fail drop/VDD: 0.419 % (at most 0.4), 2.93 mV at clkbuf_leaf_7_clk (42.039, 1.35)

The drop lies at the clock pin in the bottom rows, where the tile's 48
clock gates and the tree's root buffers stand, midway between two VDD
straps of M5 7.2 um apart. Tile run 11 dropped 0.376% on the larger core.
The item stands in ``signoff/pending``. A VDD strap of M5 over the clock
pin, or straps at half the pitch over that corner of the core, is the fix
to try, and was not tried.

The top's run ends in ``SIGNOFF FAIL sched_top (not signed off): 27
passed; failed: design, electrical, levels``.

.. code-block:: text

   FAIL  design       13 of 14 items passed, 103 s
           fail bench/runs: 18 runs (at most 12)
   FAIL  electrical   12 of 13 items passed, 302 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: status_voq[378]
   FAIL  levels       0 of 1 items passed, 0 s

The bench list held the six directed runs of the busy-beat review beside
the twelve before them. They have since been folded into the ``packets``,
``classes`` and ``resets`` runs, each after a core reset, and the fronts
of both levels pass with the 12 runs (``--only lock,design,bench``). The
setup repair rebuilt the cone behind ``status_voq[378]`` (``remap17099``)
and took the port net straight into an AND2, past the port buffer that the
other steps keep. A step that buffers every port again after the repairs is
the fix, and was not written. The check of levels fails because the tile's
run failed. Timing, IR, DRC, LVS, equivalence, the netlist bench, the
planted faults and the outline goal (114,970 um2 against 125,100) pass.

The top's power is the sign-off command's own figure: each tile counted at
its run's workload figure, the SRAM at its Liberty view. The figures of
both runs are given in the table below.

==========================  ================  ================
Figure                      Tile              Top
==========================  ================  ================
Setup slack, worst mode     +5.5 ps           +27.4 ps
Hold slack, worst mode      +5.2 ps           +13.1 ps
Static IR drop, VDD         0.419%            1.606%
Static IR drop, VSS         0.313%            0.998%
Power, workload, TT         2.654 mW          32.41 mW
Lines covered               100%              99.4%
Branches covered            96.4%             98.1%
Mutants caught, all         27 of 30          26 of 30
Mutants caught, control     16 of 20          15 of 20
Placed cells                38,497            42,830
Die area                    7,242.7 um2       114,969.7 um2
==========================  ================  ================

The tile caught 27 of 30 mutants against 28 in record 10, on a new draw
that the changed RTL brings. Its three survivors are the phase register's
clear by ``slot_start`` held open (``spine_port.v`` line 50), one bit of a
copy group's reset value (``busy_map.v`` line 62) and one bit of a round-robin
position (``rr_arbiter.v`` line 35). After the run a test was added for the third
(commit 5265f4a), which fails on that mutant applied by hand and passes on
the clean RTL. The other two change nothing at the ports: ``slot_start``
reaches a tile only in t9, when every phase bit is clear, and a copy
group's class bits are read only behind its valid bit or after a load. The
top's catch counts equal those of record 10. The sign-off command has not
drawn the mutants again since.

3 Own checks
============

The project's own checks ran in the same ``make signoff`` call on the same
build. They gave the results below.

=========================  ==========================================================
Check                      Result
=========================  ==========================================================
Floorplan and scan         7 of 7 items pass at the tile and 16 of 16 at the top;
targets                    the bad case fails as it must
Routed layouts             slack and router violations pass at both levels
Scan shift                 20 tile chains (5,124 flops) and 180 chains with the
                           tiles' at the top (45,312 flops) shift clean
Four-state reset           RTL, tile and top pass; both bad cases fail
Power                      full 27.448 mW, idle 3.445 mW (12.6%), partial 9.542 mW
                           (34.8%); POWER PASS and POWER BREAKDOWN PASS
Clock slew                 no pin over its limit, tile and top, 3 corners, 2 modes
Flat timing                func SS setup -20.6 ps (FAIL), func FF hold +0.4 ps,
                           shift passes at both corners
Bad cases                  every own check fails on its bad case, as it must
=========================  ==========================================================

The flat timing check fails on 20 tile scan outputs of tiles 1 and 5, in
the functional mode at SS. The flat session takes the ports' mean clock
arrival over every register, the tiles' included, which puts the
reference 72 ps before the top's port registers, to which the top's tree
and sign-off balance. The top's hold repair put six buffers (210 ps) on
each of these paths against the later reference. The item stands in
``signoff/pending``. Removing the top's hold padding (record 11, changes 2
and 3) is the fix that the figures point to.

4 Not run
=========

The release run (``make release``) was not made, so no release is
recorded. The hand-off views in ``build/handoff`` were built by the run,
and the views check of record 12 was repeated on the top's views of this
run with the same result as before (one port group, the scan outputs'
hold at FF, reads -2.3 ps in the views against +20.4 ps flat).
