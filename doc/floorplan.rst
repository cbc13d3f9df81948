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
and holds the column registers, the two SRAMs and the sweep logic. The end
regions beside the tile array hold the port registers: status and AXI at the
west end, grants at the east end.

All sizes follow from the tile's abstract, which the floorplan scripts read
from its LEF. The table below gives them for the present tile of
106.65 x 106.65 um. Every coordinate is in um from the die's lower left
corner.

==========================  ==================  ==========================================
Item                        Value               Basis
==========================  ==================  ==========================================
Tile                        106.65 x 106.65     tile's abstract, square
Margin, die to core         2.16                8 rows, on every edge
Spine height                64.80               horizontal routing demand, section 2
Column pitch                116.64              tile plus the widest channel on the
                                                0.432 um tile grid
Channel between columns     9.99                limit 10
Die height                  282.96              margins, two tiles and the spine, on the
                                                2.16 um grid
Die width                   570.24              twice the height, widened to 2.015:1 so
                                                that the bump columns fit, section 7
West end, east end          57.02, 56.65        halves of the die width less the tile
                                                array
==========================  ==================  ==========================================

The ends are equal to within the tile grid, so the channel between columns 1
and 2 lies on the die's centre line. Both clocks enter there from the south
edge. From the centre the tree reaches the east grant registers over about
260 um, against about 540 um from the west edge, and those registers drive
the outputs with the tightest budget (475 ps).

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
Status                   704      west status registers to the tiles' status
                                  inputs, 88 a tile
Age bus                  73       sweep under column 3 to every tile
Total                    1,417
=======================  =======  ===========================================

1,417 wires at 21.9 tracks a um need 64.8 um, which is the spine's height.
Under column 3 the demand falls to 889 wires (the bus, the age bus and the 176
status wires of tiles 3 and 7). There the SRAMs fill 46.8 um of the spine and
block M1 to M4, so the wires cross them on M6 (731 tracks) and pass above and
below them on M4 and M6 (656 tracks). The 889 wires take 64% of those tracks,
within the router's 75%.

3 Tiles
=======

Tile k and tile k+4 share column k. The tile's pins all lie on the south edge
of its abstract, on M3 and M5. The north row is placed as drawn (R0) and the
south row mirrored about the x axis (MX), so both pin edges face the spine.
Tiles stand on a 0.432 um step in x, the common multiple of the site and the
M3 and M5 pitches, which keeps their pins on the top's tracks.

The placed tiles are listed below.

=========  ========  ======  ========  ==========================================
Tile       x         y       Orient    Pin edge
=========  ========  ======  ========  ==========================================
0, 4       57.024    173.61  R0, MX    y 173.61 and 108.81, the spine's top and
                     2.16                bottom
1, 5       173.664   173.61  R0, MX
                     2.16
2, 6       290.304   173.61  R0, MX
                     2.16
3, 7       406.944   173.61  R0, MX
                     2.16
=========  ========  ======  ========  ==========================================

The spine spans y 108.81 to 173.61 over the array, x 57.02 to 513.59. Its axis
is at y 141.21.

4 SRAMs
=======

Both SRAMs (fakeram7_64x256, 33.25 x 46.8 um) lie side by side on the spine's
axis under column 3, where the fewest wires cross the spine. Their pins are
all on the macro's left edge, on M4. The west SRAM (class 0) is mirrored about
the y axis (MY), so the two pin edges face each other across the sweep logic.
The SRAMs sit on the M4 pitch in y, which keeps their pins on track.

The placed SRAMs are listed below.

=========  =========  ========  =======  ===========================
SRAM       x          y         Orient   Pin edge
=========  =========  ========  =======  ===========================
Class 0    419.526    117.792   MY       east, x 452.776
Class 1    467.748    117.792   R0       west, x 467.748
=========  =========  ========  =======  ===========================

The gap between the pin edges is 14.97 um. The pair spans x 419.53 to 501.00,
inside column 3 (406.94 to 513.59), and its centre lies 0.02 um below the
spine's axis.

5 Keep-outs and rows
====================

Keep-outs are made by removing the rows under them, so that no cell, tap or
repair buffer can stand there. A placement blockage would do the same, but the
global placer counts a blockage's whole area against every placement region.

The keep-outs are listed below.

=========================  ==========================================  =======
Keep-out                   Extent                                      Size
=========================  ==========================================  =======
Channel                    between the tiles of a row, full tile       9.99
                           height
Edge strip                 between each tile and the north or south
                           die edge
Pin edge                   along each tile's pin edge                  2.16
SRAM                       around each SRAM                            2.16
SRAM pin edge              along each SRAM's pin edge                  1.08
=========================  ==========================================  =======

Rows therefore remain only in the spine and the two end regions. Each row
piece gets an end cap, which is a tap cell, at both ends, and taps every
25 um, so short pieces such as those between the SRAMs stay within the tap
distance. Pieces under 2.16 um are dropped.

6 Pins
======

Pins are placed by edge in the order of the data flow. West and east pins are
on M4, north and south pins on M7. The ports of the north row's tiles lie in
the north half of an edge and those of the south row in the south half, each
half ordered so that a tile further east is nearer the spine's axis. Within a
port the bits of one field follow each other (valid, class, VOQ or input,
set, last).

The pin edges are listed below.

=====  ===============================================  =====  ===================================
Edge   Ports                                            Layer  Place
=====  ===============================================  =====  ===================================
West   ``status_*`` of ports 0 to 31                    M4     y 278.96 down to 174.61
West   ``rst_n``, ``axi_rst_n``, ``status_ready``,      M4     y 171.61 down to 110.81, the spine
       ``s_axi_*``
West   ``status_*`` of ports 63 down to 32              M4     y 107.81 down to 4.00
East   ``grant_*`` of ports 0 to 31, 63 down to 32      M4     as the west edge's status pins
North  ``scan_in``, ``scan_out`` 20k to 20k+19,         M7     over column k, 40 um wide
       tile k = 0 to 3
North  top chains 160 to 169                            M7     die centre, 7.7 um wide
South  chains of tile k = 4 to 7                        M7     under column k-4
South  ``clk``, ``axi_clk``                             M7     x 284.62 and 285.65, on the die's
                                                               centre
South  ``scan_en``, ``test_mode``, top chains 170       M7     beside the clocks
       to 179
=====  ===============================================  =====  ===================================

The tile chains run over their tile on M7 to the tile's pins on the spine
edge. The clocks run up the channel between columns 1 and 2 to the spine's
axis, where the tree starts.

7 Power grid and bumps
======================

The supply enters from a bump array on M9. Bumps are 20 um wide on a 50 um
pitch, centred on the die. An even number of columns puts the die's centre
between two columns, and the columns alternate VDD and VSS from west to east.
Each rail needs a column within 75 um of both ends of the die, so the
outermost column must stand 10 to 25 um from the edge, with its bump inside
the die. A die of exactly 2:1 (565.92 um) would leave the outermost column
7.96 um from the edge, so the width is raised to 570.24 um.

The bump array is given below.

=======  ==============================================  ==========================
Item     Positions                                       Rail
=======  ==============================================  ==========================
Columns  x 10.12 + 50 n, n = 0 to 11                     VDD for even n, VSS for
                                                         odd n
Rows     y 41.48, 91.48, 141.48, 191.48, 241.48          both
Ends     VDD at 10.12 and 510.12, VSS at 60.12 and       each rail within 60.12 of
         560.12                                          both edges
=======  ==============================================  ==========================

The grid's straps are listed below. Every layer pairs VDD and VSS half a
pitch apart, except M9.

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
their column's centre, so that those of the outermost columns, 10.12 um from
the die's edge, lie inside the core. Sign-off feeds each rail at the points of
its three M9 straps inside each of its bumps, 90 points a rail, which
``signoff/sched_top.toml`` lists.

The static drop is limited to 2.0% of the supply at the top and 0.4% inside
the tile.

8 Placement regions
===================

The top's registers and clock gates are held to regions by unit, so that they
sit where the data flow needs them. Both placers keep every other cell out of
a region, so each region takes only part of its unit's area, and the unit's
combinational logic, the clock tree and the repair buffers use the rest.

The regions are listed below.

==========  ==============================================  ==================================
Region      Units                                           Area
==========  ==============================================  ==================================
West end    ``u_status_ingress``, ``u_axi_regs``,           west half of the west end, full
            ``u_grant_counters``, ``u_reset_control``       height
East end    ``u_grant_egress``                              east half of the east end, full
                                                            height
Column k    ``u_spine/u_column_k``, k = 0 to 2              middle third of the spine under
                                                            column k
Column 3    ``u_spine/u_column_3``                          spine under column 3, above the
                                                            SRAMs
Sweep       ``class_sweep[c]/u_age_sweep``,                 north half of the gap between the
            ``u_sweep_control``, ``u_sram_bist``            SRAMs' pin edges
==========  ==============================================  ==================================

The counters stand at the west end with the AXI block that reads them, since
they take only the 64 grant valid bits from the spine.

9 Checks
========

``scripts/check_floorplan.py`` holds a placed or final layout to this
floorplan. At the top it checks the outline's ratio, the tile array and its
orientations, the channels, the SRAMs, the keep-outs, every pin's edge, the
routing layers (signals up to M7, M8 and M9 power only), the bump columns and
the sign-off power sources, and the top's 20 scan chains. At the tile it checks
that the die is square, the utilization, that every pin is on the south edge,
the layers (M1 to M6) and the tile's 20 scan chains. A chain holds at most 400
flops.

The tile's utilization target is 72% after the clock tree and repair, within
3 points. A placed tile may lie up to 8 points lower, the most that the tree
and repair add.
