.. --------------------------------------------------------------------------
.. index.rst
.. Layout runs of the scheduler tile
.. --------------------------------------------------------------------------

####
Runs
####

1 Runs
======

Every run below builds the tile at ``CLASSES = 1`` from its synthesized
netlist (36,117 cells, 4,526 um2), with 8 threads unless noted. Setup slack
(WNS, TNS) is taken at the slow corner (SS, 0.63 V, 100 C) in the functional
mode. Hold is taken at the fast corner (FF, 0.77 V, 25 C) on routed layouts, and at the
slow corner on run 01, whose report after the tree reads that corner alone.
Before routing the parasitics are estimated from placement. After routing
they are extracted from the routed wires. Area is the cell and tap area,
with the utilization of the core in parentheses.

The table lists each run with the last stage that it reached.

===  =========  ==========  ======  =====  ======  ========  ====  ==============  ==========
Run  Core (um)  Stage       WNS     TNS    Hold    Overflow  DRC   Area (um2)      Record
                            (ps)    (ps)   (ps)
===  =========  ==========  ======  =====  ======  ========  ====  ==============  ==========
01   86.40      clock tree  +0.3    0      +17.1   --        --    5,496 (73.6%)   01_die_size
02   87.75      GDS         +8.8    0      +9.5    6         0     5,583 (72.5%)   02_first_route
03   87.75      GDS         +8.8    0      +9.5    6         0     5,583 (72.5%)   --
04   87.75      GDS         +8.8    0      +9.5    6         0     5,583 (72.5%)   --
05   87.75      GDS         +8.8    0      +9.5    6         0     5,583 (72.5%)   --
06   87.75      GDS         +8.8    0      +9.5    6         0     5,583 (72.5%)   03_tile_signoff
07   87.75      GDS         +15.8   0      +10.8   --        0     5,469 (71.0%)   03_tile_signoff
===  =========  ==========  ======  =====  ======  ========  ====  ==============  ==========

The figures come from these commands:

* WNS, TNS and hold of run 01, from ``make report-cts-tile``, and those of
  runs 02 to 06, from ``make report-route-tile``
  (``sched_tile_routed_slow.rpt`` and ``sched_tile_routed_fast.rpt``).
* Overflow, in tracks over the adjusted capacity after the repairs at global
  route, from ``make grt-tile`` (``5_1_grt.log``, GRT-9010).
* DRC, the router's count of violations after its last pass, from
  ``make route-tile`` (``5_route_drc.rpt``, also printed by
  ``make report-route-tile``).
* Area, from ``make report-cts-tile`` for run 01 and from
  ``make report-route-tile`` for runs 02 to 06.

Run 03 is run 02 rebuilt from the floorplan on, after the comments of the
tile's settings were brought up to date. Its netlist was synthesized again
from a restructured ``aged_mask.v``, with the same cell count and area.
Every figure came out the same.

Run 04 repeated run 03 with 6 threads in place of 8, because the thread
count was then part of every stage's stamp and the equivalence checks of the
placed and the routed netlists were started with ``NUM_CORES=6``. Synthesis,
placement, the tree and both routers gave the same design, to the last
figure above.

Run 05 took the tile from synthesis to the GDS, the reports, the views and
the picture in one call (``make gds-tile report-tile report-cts-tile
report-route-tile abstract-tile picture-route-tile``) in 5 min 13 s, after
the thread count had been taken out of the stamps. ``make equiv-tile``
then took 23 s. Run 06 repeated it from the floorplan on, after a change to
the comments of the tile's settings alone, in 4 min 15 s and 18 s.

Run 06 was then given to the sign-off command in full (record
03_tile_signoff). Run 07 is the tile rebuilt after it, with the grid's
straps every 7.2 um and the spine port's load fix, from ``make route-tile
report-route-tile``. Its overflow was not read.

The top's runs are recorded apart: run 04 is its first route
(04_top_route), from ``make route-top report-route-top``: SS WNS +40.7 ps,
FF hold +11.0 ps, no router violations, 32,834 cells at 57.9%.
