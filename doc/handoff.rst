.. --------------------------------------------------------------------------
.. handoff.rst
.. Views delivered with the scheduler block
.. --------------------------------------------------------------------------

#################
Hand-off manifest
#################

1 Views
=======

The scheduler block is delivered as the views below, for the top
(``sched_top``) and for its tile (``sched_tile``). ``make handoff`` builds
each level's layout and views if they are out of date, copies them under
fixed names into ``build/handoff/LEVEL`` and writes ``SHA256SUMS`` there.
``make handoff-tile`` and ``make handoff-top`` do the same for one level.
The target named in the table is the one that writes the view before it is
copied.

The views below were built at commit 454c7a8 by the sign-off run of
record 21 (section 4), from tile run 20 and top run T45, which both levels
sign off with ``SIGNOFF PASS``. Tile run 20 and T44 had been built from an
empty build folder at commit e32b9c0, and T45 from T44's global route. No
release run was made on them. The tile's views equal the committed ones
(``rebuilt``, 4 of 4) and those of release 1.2. Release
1.2's views came from commit ff6420d (record 20, tile run 20 and T40),
release 1.1's from commit d1321be (record 18, tile run 18 and T34), and
release 1.0's from commit a0d0b87 (record 16, tile run 16 and T30).

================  ========================  =========================================  ==========================  ============================================
View              Make target               Path in ``build/handoff``                  Commit and sign-off run     Leaves out
================  ========================  =========================================  ==========================  ============================================
GDS, tile         ``gds-tile``              ``sched_tile/sched_tile.gds``              454c7a8, record 21          metal fill
GDS, top          ``gds-top``               ``sched_top/sched_top.gds``                454c7a8, record 21          the SRAM's layout, which the kit lacks
                                                                                                                   (``fakeram7_64x256`` is an empty cell),
                                                                                                                   metal fill and bumps. The tiles' GDS is
                                                                                                                   merged in.
LEF, tile         ``abstract-tile``         ``sched_tile/sched_tile.lef``              454c7a8, record 21          all but the outline, the pins (M3, M5),
                                                                                                                   the M6 supply pins and an obstruction of
                                                                                                                   M1 to M6 over the whole tile, so antenna
                                                                                                                   data too
LEF, top          ``abstract-top``          ``sched_top/sched_top.lef``                454c7a8, record 21          all but the outline, the pins (M4, M7),
                                                                                                                   the M9 supply pins and an obstruction of
                                                                                                                   M1 to M9 over the whole block, so antenna
                                                                                                                   data too
Liberty, tile     ``abstract-tile``         ``sched_tile/sched_tile_slow.lib``,        454c7a8, record 21          power (no leakage or internal power), and
                                            ``_typical.lib``, ``_fast.lib``                                        input drivers, which are left out on
                                                                                                                   purpose
Liberty, top      ``abstract-top``          ``sched_top/sched_top_slow.lib``,          454c7a8, record 21          power, and SRAM timing other than typical,
                                            ``_typical.lib``, ``_fast.lib``                                        so every corner rests on its typical view.
                                                                                                                   The four constant response outputs
                                                                                                                   (``s_axi_bresp``, ``s_axi_rresp``) have no
                                                                                                                   arc, and the asynchronous resets are
                                                                                                                   modelled as setup arcs.
Netlist, tile     ``def-tile``              ``sched_tile/sched_tile.v``                454c7a8, record 21          supply connections
Netlist, top      ``def-top``               ``sched_top/sched_top.v``                  454c7a8, record 21          supply connections, the modules of
                                                                                                                   ``sched_tile`` (in the tile's netlist) and
                                                                                                                   of the SRAM (no model is delivered)
SPEF, tile        ``def-tile``              ``sched_tile/sched_tile.spef``             454c7a8, record 21          every corner but one. A single extraction
                                                                                                                   with the kit's one rule set stands for SS,
                                                                                                                   TT and FF alike.
SPEF, top         ``def-top``               ``sched_top/sched_top.spef``               454c7a8, record 21          the tiles' parasitics (read from the tile's
                                                                                                                   SPEF for each ``u_tile_k``), and every
                                                                                                                   corner but one, as for the tile
SDC, tile         constraints (copied)      ``sched_tile/sched_tile_func.sdc``,        454c7a8, record 21          the helper that it sources for the mean
                                            ``sched_tile/sched_tile_shift.sdc``                                    clock arrival, which is installed with the
                                                                                                                   sign-off command
SDC, top          constraints (copied)      ``sched_top/sched_top_func.sdc``,          454c7a8, record 21          the same helper
                                            ``sched_top/sched_top_shift.sdc``
SDC for           ``handoff``               ``LEVEL/LEVEL_func_slow.sdc``,             454c7a8, record 21          the typical corner
integration,                                ``_func_fast``, ``_shift_slow``,
tile and top                                ``_shift_fast``
Scan chains,      ``handoff``               ``sched_tile/sched_tile_scan.def``         454c7a8, record 21          --
tile
Scan chains, top  ``handoff``               ``sched_top/sched_top_scan.def``           454c7a8, record 21          the tiles' flops, which are in the tile's
                                                                                                                   description
Checksums         ``handoff``               ``sched_tile/SHA256SUMS``,                 454c7a8, record 21          --
                                            ``sched_top/SHA256SUMS``
================  ========================  =========================================  ==========================  ============================================

The Liberty views are written at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and
FF (0.77 V, 0 C), each from the one extraction of its level. The tile's
views are read by the top's layout, and the top's views stand for the whole
block in the chip. The integration notes give the pins, clocks, resets,
budgets, supply and test of the block.

2 Gaps
======

The views leave the gaps below, which the chip team must allow for.

* One SPEF is written for each level, from one extraction with the kit's
  single rule set. There is no SPEF for the slow or the fast corner, and
  every timing view and every slack of the block rests on that one
  extraction.
* Both levels' mode SDC files source the sign-off command's helper to find
  the register nearest the mean clock arrival, against which every port
  budget counts. Each level therefore also has one integration SDC per
  mode and corner (SS and FF) in which every port budget is a number. The
  number is the budget counted from the clock arrival at the register that
  the mode SDC takes on the routed layout with the hand-off SPEF read
  first. An input's ``-max`` is the budget plus the register's late
  arrival and its ``-min`` the early arrival. An output's ``-max`` is the
  budget less the late arrival and its ``-min`` less the early one, as
  OpenSTA reads a reference pin. These files read in a plain timer
  session. The numbers hold for the hand-off SPEF only, and no
  typical-corner file is written. The top's mode files take the reference
  register through their ``port_reference`` procedure, which a session may
  override by setting ``::port_reference(CLOCK)`` to a register's clock pin
  first, as the project's flat timing check does; a chip session that
  reads the top flat with its tiles should do the same, or the tiles'
  registers move the mean (record 15).
* In the shift mode a plain timer holds every clock gate's clock arc
  disabled, since ``scan_en`` is a constant there, so the tile's scan ports
  and the top's own chains are not timed by the integration SDCs' check in
  that mode (record 19, section 5).
* The SRAM has a typical timing view and no layout. Every figure that rests
  on it is an estimate, and the chip's GDS must take the real macro in its
  place.
* The timing views hold no power data. Power and IR figures are in the
  Power and IR report.
* The scan chains are described in DEF SCANCHAINS form, first flop to
  last, with each element's inversions in a comment. The top's file gives
  each tile chain as one element that refers to the tile's file.
* ``make handoff`` ran in record 21 on tile run 20 and top run T45.
  ``make check-views`` ran in the same call on the views in
  ``build/sched_top/views``, which ``make handoff`` copies, and passed: the
  views read within 4.2 ps of the routed top without its common-path
  credit in every port group. The reset inputs are listed and not
  compared, since the layout times them as asynchronous and the view
  through a setup arc. ``make check-handoff`` passed in the same call: the
  integration SDCs give the project SDC's port slacks within 0.001 ps in
  all eight cases, and both scan descriptions match the chains that
  ``make check-scan`` shifts through.
