.. --------------------------------------------------------------------------
.. 07_top_global_route.rst
.. Global route of the top past the SRAM
.. --------------------------------------------------------------------------

############################
Run 07: top global route
############################

1 Runs
======

Top runs T06 to T08 took the tree of T05 to global route (``make grt-top``)
and T08 on to detailed route (``make route-top``).

2 Failures and fixes
====================

T06 overflowed at the first route, 13,197 tracks over the adjusted capacity
on 10,010 gcell edges, the tightest at (359.1, 139.1) um. Then it failed::

    [INFO RSZ-0038] Inserted 41399 buffers in 30914 nets.
    [ERROR GRT-0232] Routing congestion too high.

The congestion lay along the SRAM's west edge (x 358) and over the SRAM,
where the macro blocks M1 to M4 and the spine's wires must pass on M6 or in
the 9 um strips above and below it. 1,145 nets cross the SRAM's span. The
repair at global route then added 41,399 buffers against crosstalk on nets
into and over the tiles, which no limit asks for, and the overflow grew to
67,108 tracks. Those cures were turned off, and the router keeps a tenth of
M6 and a fifth of M4 in reserve, where the stock keeps a quarter, since no
pin of the top lies on M6 (T07, 569 tracks over after the repairs, 582
buffers).

In T07 the column 3 register still stood in the strip above the SRAM, the
tightest part of the spine, with its 160 inputs and outputs. It moved to the
middle third of the spine east of the sweep logic (T08, 37 tracks over, all
with free tracks). The detailed route of T08 then ended with 2,664 shorts,
1,332 on M1 and 1,332 on M2, such as this one of ``5_route_drc.rpt``::

    violation type: Short
        srcs: net:VSS inst:u_tile_4
        bbox = (54.8630, 2.1600) - (54.8650, 2.1690) on Layer M2

All lay on the west side of tiles 0 and 4 and the east side of tiles 3 and 7,
where the end regions' rows abutted the tiles and their M1 and M2 rails
touched the tiles' obstructions. A keep-out of 1.08 um now separates the
rows from the outer tiles. The next run routed clean (record 04).

3 Figures
=========

The table gives the overflow after the repairs at global route, in tracks
over the adjusted capacity (``5_1_grt.log``), and the router's violations
(``5_route_drc.rpt``).

======  ==========  ============  ======================
Run     Overflow    Router        Command
                    violations
======  ==========  ============  ======================
T06     67,108      --            ``make grt-top``, failed
T07     569         --            ``make grt-top``
T08     37          2,664         ``make route-top``
T09     21          0             ``make route-top``
======  ==========  ============  ======================

4 Not checked
=============

The setup slack at global route of T07 was +31.5 ps and hold +10.5 ps, as the
flow's repair reported them. No report was written at that stage.
