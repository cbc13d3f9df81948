.. --------------------------------------------------------------------------
.. floorplan.rst
.. Top-level floorplan, pins and power grid
.. --------------------------------------------------------------------------

#########
Floorplan
#########

1 Outline
=========

The top level is a rectangle of about 2:1. The eight tiles stand in two rows
of four, with their pin edges facing a central spine that runs from west to
east. The spine carries the broadcast bus, the status wires and the age bus,
and holds the column registers, the busy select, the SRAMs and the sweep
logic. The end regions beside the tile array hold the port registers: status
and AXI at the west end, grants at the east end.

All sizes follow from the tile's abstract, which the floorplan scripts read
from its LEF, and from the number of SRAMs, which they count. The table
below gives them for the tile of run 20 (86.832 x 86.832 um) and the top of
run T39, as the floorplan log of T39 gives them. Every coordinate is in um
from the die's lower left corner.

==========================  ==================  ==========================================
Item                        Value               Basis
==========================  ==================  ==========================================
Tile                        86.832 x 86.832     tile's abstract (run 20), square
Margin, die to core         2.16                8 rows, on every edge
Spine height                64.80               horizontal routing demand, section 2
Column pitch                96.768              tile plus the widest channel on the
                                                0.432 um tile grid
Channel between columns     9.936               limit 10
Die height                  244.08              margins, two tiles and the spine, on the
                                                2.16 um grid
Die width                   488.16              twice the height (2.00:1), at which the
                                                bump columns fit, section 7
West end, east end          55.728, 55.296      die width less the tile array (377.136),
                                                split on the 0.432 um tile grid
==========================  ==================  ==========================================

The die is 111.024 um wider than the tile array. Half of that falls between
two steps of the tile grid, so the east end is one step narrower than the
west end. The channel between columns 1 and 2 (x 239.328 to 249.264)
therefore has its centre 0.216 um east of the die's centre line (x 244.08).
Both clocks enter in that channel from the south edge. From the centre the
tree reaches the east grant registers over half the die's width, where
from the west edge it would cross all of it, and those registers drive
the outputs with the tightest budget (475 ps).

Release 1.2 grew the tile from 85.104 um (run 13 to run 19e) to 86.832 um,
to keep it at 72% after the root gates (record 20, section 2). The
coordinates of sections 3 to 10 were read from T27, on the die of
479.52 x 239.76 um, and were not read again on T39. On T39 the tiles stand
1.728 um further apart for each tile to their west or south, and the spine
is 64.908 um high between the rows (y 88.992 to 153.900).

2 Spine height
==============

The spine's height is set by the horizontal wires that cross it. Below M8 only
M2, M4 and M6 run horizontally. M2 is left to the cells' own wiring and rails,
so the buses use M4 (48 nm pitch, 20.8 tracks a um) and M6 (64 nm pitch,
15.6 tracks a um), 36.5 tracks a um together. The global router keeps a
quarter of each layer in reserve, and a fifth of the rest is left for local
wiring and the M6 straps of the grid. The buses may therefore take 60% of the
tracks, 21.9 a um.

The demand is largest at the west end of the spine, where every status wire
enters. The table below lists it.

=======================  =======  ===========================================
Wires                    Count    Route
=======================  =======  ===========================================
Spine bus                640      64 lanes of 10 bits, from the column
                                  registers to every tile
Status                   704      status registers to the tiles' status
                                  inputs, 88 a tile
Age bus                  73       sweep under column 3 to every tile
Total                    1,417
=======================  =======  ===========================================

1,417 wires at 21.9 tracks a um need 64.8 um, which is the spine's height.
The north row stands on the first row boundary above that height, so in T27
the spine is 65.016 um high between the rows (section 3).

The busy select adds 64 hold-bit wires (Scheduler specification, section 2.2).
Each runs along the spine from bit 0 of a lane at its tile's pins to the
selects, which read it for every output, and the 64 busy bits that the selects
form run back to the column registers. In T27 the placer gathered the selects'
cells that take the hold bits (639 of them) between x 294 and 399, in the east
half of column 2 and east of the sweep logic under column 3. The hold-bit
wires of columns 0 to 2 therefore run east from their tiles, those of column 3
run west to the selects, and none of them crosses the west end. They add
nothing to the demand there or to the spine's height. The only hold-bit wires
west of the spine are short branches of lanes 0 to 3 of tiles 0 and 4 to
buffers, which reach up to 2.8 um west of the tiles' west side. A cut across
the spine 0.3 um inside its west edge meets 1,141 routed nets on M2, M4 and M6
in T27, 16 of them those branches.

Under column 3 the SRAM fills 46.8 um of the spine and blocks M1 to M4, so the
wires pass it on M6 and above and below it on M2 and M4. Buffering splits some
nets into parallel branches. In T06, 1,145 nets crossed the SRAM's span,
against 889 wires counted by function, and with the stock reserve of a quarter
on every layer that crossing overflowed the global router (record 07). No pin
of the top lies on M6, so the router keeps only a tenth of M6 and a fifth of
M4 in reserve, and the column 3 register stands east of the sweep logic rather
than in the strip above the SRAM (section 8). In the routed layout of T27,
1,461 nets cross the SRAM's centre line inside the spine, 793 of them on M6
(576 over the macro) and 670 on M2 and M4 above and below it. 43 of those nets
carry 40 of the hold bits, on their way to the selects east of the SRAM.

3 Tiles
=======

Tile k and tile k+4 share column k. The tile's 937 signal pins (run 13) all
lie on the south edge of its abstract, 469 on M3 and 468 on M5. The north
row is placed as drawn (R0) and the south row mirrored about the x axis (MX),
so both pin edges face the spine.
Tiles stand on a 0.432 um step in x, the common multiple of the site and the
M3 and M5 pitches, which keeps their pins on the top's tracks.

The placed tiles of T27 are listed below.

=========  ========  =======  ========  ==========================================
Tile       x         y        Orient    Pin edge
=========  ========  =======  ========  ==========================================
0, 4       54.432    152.280  R0, MX    y 152.280 and 87.264, the spine's top and
                     2.160                bottom
1, 5       149.472   152.280  R0, MX
                     2.160
2, 6       244.512   152.280  R0, MX
                     2.160
3, 7       339.552   152.280  R0, MX
                     2.160
=========  ========  =======  ========  ==========================================

The north row stands at y 152.280, the first row boundary above the south
row's pin edge plus the spine's 64.80 um (y 152.064). The spine therefore spans
y 87.264 to 152.280 (65.016 um) over the array, x 54.432 to 424.656. Its
axis is at y 119.772. The north row's tiles end 0.216 um below the core's
top edge, because the die height is rounded up to the 2.16 um grid.

4 SRAMs
=======

There is one SRAM (fakeram7_64x256, 33.25 x 46.8 um) for each class. Its pins
are all on the macro's left edge, on M4. The SRAMs lie on the spine's axis in
pairs, the first pair under column 3, where the fewest wires cross the
spine, and a third under column 2. The first SRAM of a pair is mirrored
about the y axis (MY) and stands west of the column's centre line, the second
is not mirrored (R0) and stands east of it, so the two pin edges face each
other across 15 um of sweep logic. A lone SRAM takes the west place, with
its pins facing east to the sweep logic. The SRAMs sit on the M4 pitch in y,
which keeps their pins on track.

At ``CLASSES = 1`` the design has one SRAM. It is listed below.

=========  =========  ========  =======  ===========================
SRAM       x          y         Orient   Pin edge
=========  =========  ========  =======  ===========================
Class 0    341.334    96.384    MY       east, x 374.584
=========  =========  ========  =======  ===========================

In T27 the pin edge stands 7.52 um west of column 3's centre line
(x 382.104), and the macro's centre (y 119.784) lies on the spine's axis
within the M4 pitch. At ``CLASSES = 2`` the floorplan script would put the
class 1 SRAM at x 389.610, R0, with its pin edge 7.51 um east of the centre
line, and the pair would span x 341.33 to 422.86, inside column 3. That
place was computed from the script and has not been laid out.

5 Keep-outs and rows
====================

Keep-outs are made by removing the rows under them, so that no cell, tap or
repair buffer can stand there. A placement blockage would do the same, but the
global placer counts a blockage's whole area against every placement region.

The keep-outs are listed below. T27 has 27 of them.

=========================  ==========================================  =======
Keep-out                   Extent                                      Size
=========================  ==========================================  =======
Channel                    between the tiles of a row, full tile       9.936
                           height
Edge strip                 between each tile and the north or south
                           die edge
Pin edge                   along each tile's pin edge                  2.16
Tile side                  beside the west side of column 0 and the    1.08
                           east side of column 3
SRAM                       around each SRAM                            2.16
SRAM pin edge              along each SRAM's pin edge                  1.08
=========================  ==========================================  =======

The tile side keep-out is needed because the tile's abstract obstructs M1 and
M2 to its edge, and the rails of a row that abuts it short to that
obstruction (2,664 router violations in T08, when the rows ended on the
tiles).

Rows therefore remain only in the spine and the two end regions. Each row
piece gets an end cap, which is a tap cell, at both ends, and taps every
25 um, so short pieces such as those beside the SRAM stay within the tap
distance. Pieces under 2.16 um are dropped.

6 Pins
======

Pins are placed by edge in the order of the data flow. West and east pins are
on M4, north and south pins on M7. The ports of the north row's tiles lie in
the north half of an edge and those of the south row in the south half, each
half ordered so that a tile further east is nearer the spine's axis. Within a
port the bits of one field follow each other (valid, class, VOQ or input,
set, last).

The pin edges of T27 are listed below, with the centre lines of the first
and last pins. The top has 1,759 signal pins: 819 on the west edge, 576 on
the east edge, 180 on the north edge and 184 on the south edge.

=====  ===============================================  =====  ===================================
Edge   Ports                                            Layer  Place
=====  ===============================================  =====  ===================================
West   ``status_*`` of ports 0 to 31                    M4     y 235.74 down to 153.28
West   ``rst_n``, ``axi_rst_n``, ``status_ready``,      M4     y 150.30 down to 89.24, the spine
       ``s_axi_*``
West   ``status_*`` of ports 63 down to 32              M4     y 86.27 down to 4.00
East   ``grant_*`` of ports 0 to 31, 63 down to 32      M4     as the west edge's status pins
North  ``scan_in``, ``scan_out`` 20k to 20k+19,         M7     over column k, each above the
       tile k = 0 to 3                                         tile's own pin
South  chains of tile k = 4 to 7                        M7     under column k-4, each below the
                                                               tile's own pin
North  top chains 160 to 169                            M7     x 3.98 to 50.45, over the west end
South  top chains 170 to 179, ``test_mode``             M7     x 3.98 to 50.45, under the west end
South  ``clk``, ``axi_clk``, ``scan_en``                M7     x 239.25, 240.27 and 238.48, on
                                                               the die's centre
=====  ===============================================  =====  ===================================

Over a tile only M7 is open, so a wire from a tile's scan pin to its port can
make no turn there. Each tile chain's port therefore stands at the free M7
track nearest to the x of the tile's own pin, and the router and the repairs
keep those nets on M6 and M7. Pins on M7 keep 0.1 um clear of the M7 straps.

The top's own chains start and end over the west end, where most of the
top's scan flops stand (2,460 of 4,320 in T27). The stitcher begins each
chain at the free flop of its clock domain nearest to its ``scan_in`` port
and ends it at the one nearest to its ``scan_out`` port, because those two
paths have only the port's budget in the functional mode (half the period),
while every hop inside a chain has the whole period. The clocks run up the
channel between columns 1 and 2 to the spine's axis, where the tree starts.

7 Power grid and bumps
======================

The supply enters from a bump array on M9. Bumps are 20 um wide on a 50 um
pitch, centred on the die. An even number of columns puts the die's centre
between two columns, and the columns alternate VDD and VSS from west to east.
Each rail needs a column within 75 um of both ends of the die, so the
outermost column must stand 10 to 25 um from the edge, with its bump inside
the die. A die of exactly 2:1 (479.52 um) leaves the outermost column
14.76 um from the edge and the other rail 64.76 um from it, so the width is
exactly twice the height. The bump rows lie on the same pitch, one of them
on the die's centre line.

The bump array of T27 is given below. The columns are those of the M9 straps
in the routed database, and the rows those that the floorplan check derives
from it.

=======  ==============================================  ==========================
Item     Positions                                       Rail
=======  ==============================================  ==========================
Columns  x 14.76 + 50 n, n = 0 to 9                      VDD for even n, VSS for
                                                         odd n
Rows     y 19.88, 69.88, 119.88, 169.88, 219.88          both
Ends     VDD at 14.76 and 414.76, VSS at 64.76 and       each rail within 64.76 of
         464.76                                          both edges
=======  ==============================================  ==========================

The grid's straps are listed below, as the routed database of T27 holds
them. Every layer pairs VDD and VSS half a pitch apart, except M9.

=====  ==========  =======  ==========================  =================================
Layer  Direction   Width    Pitch                       Extent
=====  ==========  =======  ==========================  =================================
M1     rails       0.018    row                         top's rows
M2     rails       0.018    row                         top's rows
M5     vertical    0.120    10.8                        spine, ends, over the SRAMs
M6     horizontal  0.288    10.8                        spine and ends, cut at the tiles
M7     vertical    0.544    10.8                        whole die
M8     horizontal  1.600    10.0                        whole die, power only
M9     vertical    1.600    three straps 4.5 um apart   under each bump column, that
                            under each bump column      column's rail, power only
=====  ==========  =======  ==========================  =================================

The tiles' grids end in M6 straps, which are their supply pins, and the top's
M7 straps cross them. The SRAMs' supply pins are M4 bars across the macro,
under the top's M5 straps. Vias between M6 and M7 are cut at a 78 nm pitch and
those between M8 and M9 at 114 nm, because the default arrays break the cut
spacing of V6 (45 nm) and V8 (57 nm). The M9 straps stay within 5.3 um of
their column's centre, so that those of the outermost columns lie inside the
core. Sign-off feeds each rail at the points of its three M9 straps inside
each of its bumps, 75 points a rail. ``make power-sources-top`` writes them
into the sign-off configuration from the same derivation as the floorplan,
and the floorplan check holds them to the layout's straps (section 10).

The static drop is limited to 2.0% of the supply at the top and 0.4% inside
the tile. The tile's own grid has M1 and M2 rails on every row, M5 and M6
strap pairs every 7.2 um, and one more M5 pair centred on the clock pin's
column (``flow/sched_tile/pdn.tcl``), over the box of clock gates and root
buffers that ``flow/sched_tile/clock_gates.tcl`` places there. Without
that pair the tile dropped 0.419% on VDD at its clock root (tile run 13);
with it, 0.218% (tile run 14, record 15).

The box holds every clock gate of the tile and the registers on its
free-running clock, twelve cells a row on every other row from the core's
south edge. Since record 19 it also holds the three root gates, over the
input side, the output side and the busy map, with the gates and enable
registers behind them, which the script finds by following each root's
output net: 51 gates and 29 registers in tile run 20. Since record 20 the
clock port drives one root buffer (``clkbuf_root``, BUFx6f), placed first
in the box at the clock pin's column, and every gate, tree buffer and
register of the clock hangs on its output. A gate on the port's own net
took the whole slew at the tile's clock pin, which the timing view counts
at its largest value, and the slow view's minimum period rose to 970.3 ps
(record 20, section 1). The root gates'
enables come from registers, and their gating checks at SS hold 17.1 to
48.7 ps on the routed tile (record 19, section 4).

8 Placement regions
===================

The top's registers and clock gates are held to regions by unit, so that they
sit where the data flow needs them. Both placers keep every other cell out of
a region, so each region takes only part of its unit's area, and the unit's
combinational logic, the clock tree and the repair buffers use the rest.

The regions are listed below. In T27 the spine's thirds meet at y 108.936
and 130.608, the west end's region ends at x 28.296, the east end's begins
at x 451.008, and the column 3 register's region spans x 389.584 to 424.656.

============  ==============================================  ==================================
Region        Units                                           Area
============  ==============================================  ==================================
Status north  status registers and clock gates of ports 16    north third of the spine under
              to 31 (tiles 2 and 3)                           column 0
Status south  status registers and clock gates of ports 48    south third of the spine under
              to 63 (tiles 6 and 7)                           column 0
West end      the other status ports, ``u_axi_regs``,         west half of the west end, full
              ``u_grant_counters``, ``u_reset_control``       height
East end      ``u_grant_egress``                              east half of the east end, full
                                                              height
Column k      ``u_spine/u_column_k``                          middle third of the spine under
                                                              column k; under a lone SRAM east
                                                              of the sweep logic, under a pair
                                                              in the strip above them
Sweep         ``class_sweep[c]/u_age_sweep`` of a pair,       north half of the 15 um beside the
              with ``u_sweep_control`` and ``u_sram_bist``    pair's pin edges
              at the first pair
============  ==============================================  ==================================

The status wires to columns 2 and 3 are the top's longest (up to about
420 um from the west edge in T27). From registers at the west end they
missed the tiles' input budget by 68 ps (T01), so their registers stand
under column 0, which splits the wire between the port's budget and the
tile's. Their clock gates take the port's valid bit straight from the pin,
so they may stand no further east: under column 1 the enable missed its gate
by 128 ps behind the tree (T04). The counters stand at the west end with the
AXI block that reads them, since they take only the 64 grant valid bits from
the spine.

9 Clock tree
============

The tree grows from the clock pins at the die's centre, along the spine's
axis to the columns and the ends. The tiles' clock pins count with the
insertion delay of their timing views (189 to 239 ps at SS for tile run 13).
The tree's skew is held to 40 ps and the slew at register clock pins to
70 ps at SS, since the port registers must stay within 30 ps of the mean
arrival and the clock pins within 60 ps of slew at the typical corner.
Without the bound the tree builder spent 261 ps of skew on the data paths
(T04).

The SRAMs are taken off the clock before the tree is built, because the tree
builder puts macros on a tree of their own, clocked ahead of the registers
around them. After the tree each SRAM gets a buffer of its own, fed from the
net at the nearest clock pin of a flop or clock gate that only buffers and
inverters separate from the SRAM's clock port, and placed beside that pin.

10 Checks
=========

``scripts/check_floorplan.py`` holds a placed or final layout to this
floorplan. At the top it checks the outline's ratio, the tile array and its
orientations, the channels, the SRAMs and their orientations by class, the
keep-outs, every pin's edge, the routing layers (signals up to M7, M8 and M9
power only), the bump columns and the sign-off power sources, and the top's
20 scan chains. At the tile it checks that the die is square, the
utilization, that every pin is on the south edge, the layers (M1 to M6) and
the tile's 20 scan chains. A chain holds at most 400 flops.

The tile's utilization target is 72% after the clock tree and repair, within
3 points. A placed tile may lie up to 8 points lower, the most that the tree
and repair add.

The check was run on the final layout of T27 with the tile's abstract of
run 13. It passed 15 items and failed one, the power sources: the sign-off
configuration of the top still holds the feed points of the T25 die
(498.96 x 250.56 um), and 100 of its 150 points lie off an M9 strap of T27.
``make power-sources-top`` brings them to T27. Among the items that passed
are the outline (2.00:1), the channels (9.936 um) and the 20 chains of the
top (at most 225 flops, 4,320 scan flops chained).
