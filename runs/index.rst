.. --------------------------------------------------------------------------
.. index.rst
.. Layout runs of the scheduler tile and top
.. --------------------------------------------------------------------------

####
Runs
####

1 Tile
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
08   87.75      GDS         +5.1    0      +10.1   --        0     5,552 (72.1%)   09_power_gating
09   87.75      GDS         +20.9   0      +5.3    --        0     5,513 (71.6%)   09_power_gating
10   87.75      GDS         +12.1   0      +7.3    --        0     5,552 (72.1%)   09_power_gating
11   87.75      GDS         +6.4    0      +8.0    --        0     5,508 (71.5%)   10_signoff
12   82.89      GDS         +9.2    0      +5.9    --        0     5,029 (73.2%)   13_busy_beat
13   82.89      GDS         +4.6    0      +2.5    10        0     5,050 (73.5%)   13_busy_beat
14   82.89      GDS         +2.1    0      +4.4    8         0     5,046 (73.4%)   15_closure_fixes
15   82.89      GDS         -0.7    -0.7   +5.8    --        0     5,046 (73.4%)   15_closure_fixes
16   82.89      GDS         +1.1    0      +5.8    --        0     5,046 (73.4%)   15_closure_fixes
17   82.89      GDS         -6.2    -6.2   +5.8    --        0     5,046 (73.4%)   17_power_area_recovery
18   82.89      GDS         +4.7    0      +6.1    9         0     5,030 (73.2%)   17_power_area_recovery
19a  82.89      GDS         -10.5   -90.0  +7.6    --        0     5,091 (74.1%)   19_release_1_2
19b  82.89      GDS         -1.4    -1.4   +4.6    --        0     5,105 (74.3%)   19_release_1_2
19c  82.89      GDS         +7.6    0      +6.1    --        0     5,105 (74.3%)   19_release_1_2
19d  82.89      GDS         -5.8    -23.6  +5.4    --        0     5,161 (75.1%)   19_release_1_2
19e  82.89      GDS         +10.7   0      +5.4    --        0     5,161 (75.1%)   19_release_1_2
20a  82.89      GDS         +10.6   0      +7.3    --        0     -- (75.1%)      20_release_1_2
20   84.51      GDS         +10.9   0      +5.3    --        0     5,142 (72.0%)   20_release_1_2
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

Runs 08 to 11 take the power changes of record 09 (``make gds-tile
report-route-tile abstract-tile``, 5 to 6.5 minutes each). Their cell
counts are 43,380, 43,007, 43,595 and 43,250. The areas of runs 08 to 10
are derived from the utilization that the report printed, since the
reports themselves were overwritten. Run 11 adds the scan enable repair
that sign-off asked for after run 10. Run 11 passed a whole sign-off run
(record 10).

Runs 12 and 13 build the tile without its busy selects (record 13) on the
smaller core of 307 rows by 1,535 sites, from netlists of 31,955 cells
(4,090 um2) and 32,566 cells (4,121 um2). Run 13 builds its clock tree from
the three smallest buffers and gives the age bus's select fields 500 ps,
and its netlist was synthesized again with that budget. Their cell counts are 37,964
and 38,497. Run 13 is the tile of the final sign-off run (record 14),
rebuilt from a clean checkout with the same result.

Runs 14 to 16 build the same netlist (38,516 cells) with the pair of M5
straps over the clock gates (record 15). Run 15 adds the leakage recovery
at global route in its first form, and run 16 in its final form, which
also watches the cells that drive a raised cell. A run with the first form
at a margin of 35 ps in place of 20 gave -0.5 ps and is not numbered.

Runs 17 and 18 build run 16's netlist with the tree builder's options of
record 17, with 4 threads: clusters of 30 sinks, a load ratio of 1.5 and a
90 ps bound on the sinks' slew in run 17 (38,654 cells), and a load ratio
of 1.2 and a 70 ps bound in run 18 (38,470 cells, 371 clock buffers against
479). Their areas are derived from the utilization and the core of
6,871 um2. Run 16 rebuilt with the scan enable repair confined to its tree
(record 17) gave run 16's figures and cell count again. Run 18 is the tile
of release 1.1's runs.

2 Top level
===========

Every top run below builds the top at ``CLASSES = 1`` from its synthesized
netlist with 8 threads unless noted, tiles as black boxes, with one SRAM.
Runs T01 to T25 used a netlist of 19,050 to 19,112 cells (4,073 um2) on a
die of 498.96 x 250.56 um, and runs T26 and later a netlist of 21,990 cells
(2,949 um2) on a die of 479.52 x 239.76 um. Setup slack is taken at SS in the
functional mode, after placement with ideal clocks and after the tree with
propagated clocks. Hold is taken at SS after the tree and at FF on routed
layouts. Cells count the top's standard cells, and the utilization in
parentheses counts them with the taps, the tiles and the SRAM over the core.

The table lists each top run with the last stage that it reached, and the
figures of the stage at which they were read.

===  ============  =========  ======  ========  =====  ========  =====  ==============  ====================
Run  Stage         Read at    WNS     TNS       Hold   Overflow  DRC    Cells           Record
                              (ps)    (ps)      (ps)
===  ============  =========  ======  ========  =====  ========  =====  ==============  ====================
T01  placement     placement  -114.0  -579.5    --     --        --     33,982 (57.8%)  05_top_placement
T02  placement     placement  -108.0  -1,038.4  --     --        --     36,972 (58.3%)  05_top_placement
T03  placement     placement  -20.0   -39.7     --     --        --     35,830 (58.0%)  05_top_placement
T04  clock tree    tree       -127.6  -2,553.8  +8.7   --        --     37,188 (58.2%)  06_top_clock_tree
T05  clock tree    placement  +51.7   0         --     --        --     31,684 (57.7%)  05_top_placement
                   tree       +9.8    0         +22.5                   32,869 (57.8%)  06_top_clock_tree
T06  global route  --         --      --        --     67,108    --     --              07_top_global_route
T07  global route  --         --      --        --     569       --     --              07_top_global_route
T08  routed        --         --      --        --     37        2,664  --              07_top_global_route
T09  GDS           routed     +40.7   0         +11.0  21        0      32,834 (57.9%)  04_top_route
T10  GDS           routed     +44.0   0         +11.3  --        0      36,328 (58.2%)  08_top_signoff_fixes
T11  GDS           routed     -24.2   -166.7    +1.2   --        0      35,135 (58.2%)  08_top_signoff_fixes
T12  GDS           routed     -61.0   -3,176.7  -0.3   --        0      40,494 (58.5%)  08_top_signoff_fixes
T13  GDS           routed     -15.7   -34.9     +3.5   66        0      34,602 (58.1%)  08_top_signoff_fixes
T14  GDS           routed     -5.0    -5.0      +10.8  --        0      34,690 (58.1%)  08_top_signoff_fixes
T15  GDS           routed     +21.6   0         -2.9   37        0      33,022 (58.0%)  08_top_signoff_fixes
T16  GDS           routed     +21.6   0         +3.1   37        0      33,682 (58.1%)  08_top_signoff_fixes
T17  GDS           routed     +25.7   0         +3.3   26        0      33,728 (58.1%)  08_top_signoff_fixes
T18  GDS           placement  +36.8   0         --     --        --     30,897 (57.7%)  08_top_signoff_fixes
                   tree       +3.6    0         +25.0                   33,153 (58.0%)
                   routed     +9.1    0         +15.4  13        0      36,235 (58.3%)
T19  GDS           routed     +46.5   0         +15.1  --        0      36,086 (58.3%)  09_power_gating
T20  GDS           routed     +18.5   0         +15.3  --        0      38,165 (58.4%)  09_power_gating
T21  GDS           routed     +22.6   0         +15.0  --        0      37,316 (58.4%)  09_power_gating
T22  GDS           routed     +11.0   0         +15.2  --        0      37,856 (58.5%)  09_power_gating
T23  GDS           routed     +21.2   0         +11.2  --        0      38,367 (58.4%)  09_power_gating
T24  GDS           routed     +18.7   0         +15.0  --        0      39,723 (58.6%)  09_power_gating
T25  GDS           routed     +15.3   0         +15.2  --        0      38,964 (58.5%)  10_signoff
T26  GDS           routed     +17.1   0         +14.8  --        0      39,016 (57.8%)  13_busy_beat
T27  GDS           routed     +13.6   0         +15.1  6,574     0      42,830 (58.1%)  13_busy_beat
T28  GDS           routed     -5.4    -5.4      +15.0  --        0      40,472 (57.9%)  15_closure_fixes
T29  GDS           routed     -5.0    -5.0      +15.1  4,560     0      40,470 (57.9%)  15_closure_fixes
T30  GDS           routed     +15.0   0         +15.2  --        0      40,919 (57.9%)  15_closure_fixes
T31  GDS           routed     +15.5   0         +7.0   --        0      33,420 (57.5%)  17_power_area_recovery
T32  GDS           routed     +16.3   0         +6.0   --        0      37,096 (57.8%)  17_power_area_recovery
T33  GDS           routed     +15.5   0         +5.9   --        0      33,497 (57.6%)  17_power_area_recovery
T34  GDS           routed     +17.6   0         +2.6   --        0      34,822 (57.6%)  17_power_area_recovery
T35  GDS           routed     +15.4   0         +5.2   --        0      36,666 (57.6%)  19_release_1_2
T36  GDS           routed     +13.6   0         +7.0   --        0      34,206 (57.5%)  19_release_1_2
T37  GDS           routed     +15.6   0         +5.3   --        0      36,485 (57.6%)  19_release_1_2
T38  GDS           routed     +15.7   0         +6.4   --        0      35,996 (57.7%)  19_release_1_2
T39  GDS           routed     +24.0   0         +7.5   --        0      34,994 (57.5%)  20_release_1_2
T40  GDS           routed     +20.5   0         +7.8   2,515     0      34,994 (57.5%)  20_release_1_2
T41  GDS           routed     -59.3   -2,179.7  +5.7   --        0      34,345 (57.4%)  21_reset_mends
T42  GDS           routed     -164.9  -8,218.4  +6.9   8,841     0      --              21_reset_mends
T43  GDS           routed     +13.3   0         -31.5  9,645     0      33,475 (57.5%)  21_reset_mends
T44  GDS           routed     +32.4   0         +5.4   2,876     0      36,121 (57.6%)  21_reset_mends
T45  GDS           routed     +11.7   0         +5.4   2,876     0      36,131 (57.6%)  21_reset_mends
===  ============  =========  ======  ========  =====  ========  =====  ==============  ====================

The figures come from these commands: placement from ``make report-top``,
the tree from ``make report-cts-top``, routed layouts from ``make
report-route-top`` (``sched_top_routed_slow.rpt`` and
``sched_top_routed_fast.rpt``), the overflow after the repairs at global
route from ``make grt-top`` (``5_1_grt.log``) and the router's violations
from ``make route-top`` (``5_route_drc.rpt``). A dash marks a
figure that was not read. T06 failed at global route (GRT-0232).

T26 and T27 are built on tile runs 12 and 13, on the die of 479.52 x
239.76 um that the smaller tile gives, from a netlist of 21,990 cells and
2,949 um2 with the busy select (record 13). T27's overflow counts tracks
over the adjusted capacity on 5,382 gcell edges, all with free tracks left.
Its detailed route took 24 minutes against T26's 8, and ended with no
violation. T27 is the top of the final sign-off run (record 14), rebuilt
from a clean checkout to the same netlist.

T28 to T30 are built on tile runs 14, 14 and 16 with the fixes of record
15: port buffers and the AXI tree delay (T28), the repair of the held
inputs' nets (T29) and the leakage recovery (T30). The setup of T28 and
T29 in the table is the flow's report on a tile scan output; sign-off
read T29 at +11.8 ps.

T31 to T34 take record 17's changes to the top's flow. T31 to T33 are
built on tile run 16, and T34 on tile run 18. T32 and T33 ran with 5
threads and the others with 8. T31 applies record 11's changes 2 to 5 and
the shift-mode hold repair. T32 keeps the placer's buffers, and T32 and T33
repair the outputs 30 ps tighter. T34 is the top of release 1.1's runs.

Tile runs 19a to 19e and top runs T35 to T38 are release 1.2's builds
(record 19), each in a clone of its commit with an empty build folder but
19e, which reran the tile's tree and routing on 19d's placement. T35 to
T38 are built on tile runs 19a to 19d. Runs 19a, 19b, T35 and T36 used the
flow of release 1.1, the others the parasitics-first flow; 19e adds the
tile's routed repair and was not built into a top. The tile runs used 6
threads but 19d (8), the top runs 6 threads but T38 (8).

Tile run 20a adds the root clock buffer to 19e's floorplan (trial build G,
40,136 cells, its area not read). Tile run 20 and T39 add the grown outline
of record 20, section 2 (T39 on a die of 488.16 x 244.08 um), and are
built from the floorplan on with 8 threads (trial build H). The first
``make signoff`` of record 20 rebuilt both to the same DEF files, and T39
failed sign-off on one tile pin's slew. T40 is T39 rebuilt from the global
route on with the leakage recovery that leaves the held inputs' trees
alone (trial build J). The second ``make signoff`` of record 20, from a
clean checkout with an empty build folder, rebuilt run 20 and T40 to the
same DEF files, and T40 is the top of release 1.2. Its overflow was read
when T40 was rebuilt from commit 72797c5 in this session, to the same
cells and slacks.

T41 to T44 build the top with the mends of record 21 on tile run 20, each
from synthesis with 8 threads. T41 gates the AXI ready outputs from the
core domain's first reset register. T42 gates them from a copy of it that
the tree step moves one buffer nearer the root (599.2 ps against 621.6 ps
at that step), and T43 from the same copy moved to 458.3 ps against
557.7 ps, with synthesis told of that offset. T44 gates them from a
register of the AXI domain. T41's overflow was not read, and T42's cells
were not read. T43 fails hold at the three ready outputs. T44 failed
sign-off on one status port register's clock arrival alone. T45 is T44
rebuilt from its global route on, with the routed clock tree evened out
before the routed repair, and is the top of record 21's sign-off.

