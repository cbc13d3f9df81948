.. --------------------------------------------------------------------------
.. integration.rst
.. Placing the scheduler block in the chip
.. --------------------------------------------------------------------------

#################
Integration notes
#################

1 Design
========

``sched_top`` is the 64-port packet-mode DRRM scheduler of the router fabric,
built in the ASAP7 kit for 1.05 GHz at the slow corner. It is one hardened
block of 488.16 x 244.08 um that contains eight copies of the hardened tile
``sched_tile``, the spine, the ageing sweep with one SRAM, the AXI4-Lite
registers and the SRAM test. ``CLASSES`` is 1. The chip places the block
as a whole, with the tiles already placed inside it.

Release 1.2 is built from tile run 20 and top run T40 (record 20), whose
tile has root clock gates behind a root buffer at its clock pin and an
outline of 86.832 um. The outline, the pins' edges, the sign-off, power,
IR and scan figures below come from those layouts where a table names
run 20 or T40. The clock latencies, port group slacks and view comparisons
of sections 3 and 4 were read on tile run 18 and top run T34 (release 1.1,
record 17) and were not read again on release 1.2's layouts; the
integration SDCs of ``make handoff`` give each port budget of T40 as a
number (section 10). Release 1.0 was tile run 16 and top run T30 (record
16), and release 1.1 is commit 1e3284f (README, section 5). Section 11
gives the sign-off runs. Each table names the run that gave its figures.

Function, ports, timing windows and registers are given in the Interface
document. Sizes and their derivation are given in the Floorplan document.

2 Outline and pins
==================

2.1 Outline
-----------

The abstract of the block has the outline below. Coordinates are in um from
the block's lower left corner, as drawn (R0).

=========================  ===================  ==========================
Item                       Value                Source
=========================  ===================  ==========================
Outline                    488.16 x 244.08      top LEF, T40
Area                       119,150 um2          top LEF, T40
Core margin                2.16 on every edge   Floorplan, section 1
Tile                       86.832 x 86.832      tile LEF, run 20
Placement grid of a tile   0.432 um in x        Floorplan, section 3
=========================  ===================  ==========================

2.2 Pins
--------

The block has 1,759 signal pins (T27), each 0.3 um deep at the edge of the
outline. They are listed below by edge, with the centre lines of the first
and last pins as T27 placed them on its die of 479.52 x 239.76 um. T40
places them by the same rules along its larger edges, and its LEF gives
their exact shapes.

=====  ===============================================  =====  =====  ================================
Edge   Ports                                            Pins   Layer  Place
=====  ===============================================  =====  =====  ================================
West   ``status_*`` inputs of ports 0 to 31             352    M4     y 235.74 down to 153.28
West   ``status_ready``, ``s_axi_*``, ``rst_n``,        115    M4     y 150.30 down to 89.24, the
       ``axi_rst_n``                                                  spine's height
West   ``status_*`` inputs of ports 63 down to 32       352    M4     y 86.27 down to 4.00
East   ``grant_*`` of ports 0 to 31, 63 down to 32      576    M4     as the west status pins
North  ``scan_in``, ``scan_out`` of tiles 0 to 3 and    180    M7     x 3.98 to 422.67
       of top chains 160 to 169
South  ``scan_in``, ``scan_out`` of tiles 4 to 7 and    180    M7     x 3.98 to 422.74
       of top chains 170 to 179
South  ``test_mode``                                    1      M7     x 50.45
South  ``scan_en``, ``clk``, ``axi_clk``                3      M7     x 238.48, 239.25, 240.27
=====  ===============================================  =====  =====  ================================

M4 pins are 0.024 um wide and M7 pins 0.032 um. The pins of one port
follow each other field by field (valid, class, VOQ or input, set, last).
The exact shapes are in the top LEF, and they agree with the routed layout
of T27 pin for pin (record 12).

2.3 Layers
----------

The block routes its signals on M2 to M7. M8 and M9 carry power only. The
table gives what the abstract leaves open to the chip.

=========  ===========================================  ================================
Layers     Inside the block                             In the top LEF
=========  ===========================================  ================================
M1 to M7   cells, tile pins (M3, M5), signal routing,   obstruction over the whole
           grid straps (M5 to M7)                       outline
M8         horizontal power straps                      obstruction over the whole
                                                        outline
M9         vertical power straps under the bump         VDD and VSS pins (section 6),
           columns                                      obstruction elsewhere
=========  ===========================================  ================================

The chip may therefore route nothing over the block, on any layer. Signal
pins are reached from outside the outline only, on M4 at the west and east
edges and on M7 at the north and south edges.

3 Clocks
========

3.1 Clock ports
---------------

Both clocks enter at the centre of the south edge and run up the channel
between tile columns 1 and 2 to the spine's axis, where the tree starts.

=============  ============  ========  ==================================================
Port           Clock         Period    Source
=============  ============  ========  ==================================================
``clk``        ``core_clk``  952 ps    chip's clock controller
``axi_clk``    ``axi_clk``   1904 ps   ``clk`` divided by two outside the block, rising
                                       edges aligned with those of ``clk``
=============  ============  ========  ==================================================

The block times every path between the two clocks as synchronous, with the
rising edges aligned at its two pins. With aligned edges the paths between
the domains have at least 58.8 ps of setup slack at SS and 41.7 ps of hold
slack at FF at T34, uncertainty included (a flat session of the routed top
with the tiles' views, the method of record 12). Skew between the two pins
spends that slack in one direction or the other, so it must stay below
41 ps.

Inside the block the AXI tree is delayed at the ``axi_clk`` pin by a chain
of BUFx4 cells, seven in T34, so that its registers are clocked with the core
registers (record 15). Without it the AXI tree ended about 200 ps ahead of
the core tree at SS.

3.2 Insertion delay
-------------------

The block's own tree delays each clock from its pin to the registers. The
table gives the clock latency at the registers behind the ports, from the
pin, with the 5% OCV derates (early 0.95, late 1.05), at T34 with tile run
18. Times are in ps.

===============================  ==========  =========  ======  ===============  ======  ===============
Registers behind                 Clock       Registers  SS      SS range         FF      FF range
                                                        mean                     mean
===============================  ==========  =========  ======  ===============  ======  ===============
``status_*`` inputs              core_clk    704        536.7   485.6 to 590.3   297.7   256.8 to 335.3
``status_ready``                 core_clk    1          530.3   493.4 to 567.1   275.7   257.1 to 294.3
``grant_*``                      core_clk    576        536.4   488.4 to 582.6   306.7   275.2 to 338.0
``s_axi_*`` inputs               axi_clk     21         549.5   514.4 to 584.5   301.0   281.6 to 320.8
``s_axi_*`` outputs              axi_clk     36         549.6   514.5 to 584.6   301.1   281.8 to 320.6
All registers of the top         core_clk    --         532.8   --               295.7   --
All registers of the top         axi_clk     --         549.6   --               300.8   --
===============================  ==========  =========  ======  ===============  ======  ===============

The port budgets of section 5 count from the mean arrival at the block's
registers, as the constraints define them. The chip's clock tree must
therefore reach the block's clock pins earlier than the chip's registers
at the far end of each port path, by the mean of the table at each corner.
The timing views give the spread of the same delays, without the derates,
as the minimum and maximum clock tree paths of ``clk`` and ``axi_clk``,
which a chip tree builder can take as the pins' insertion delay. At a clock
slew of 0 ps the views of T34 give ``clk`` 430.3 to 535.6 ps at SS and 230.8
to 310.9 ps at FF, and ``axi_clk`` 508.7 to 523.7 ps and 282.1 to 293.7 ps.
Timed with the clock ideal at the block's pins instead, the views miss the
budgets by some 500 ps at SS (record 12, on T27).

Balanced to the mean arrivals above, the views agree with the routed top
within 3.2 ps in every port group at T34, against the routed top's slack
without the common-path credit (``make check-views``, record 17). That
credit, 7 to 59 ps on the outputs of T34, is the part of the clock path
that a port's register shares with the reference register. The routed top
counts it and a view cannot, and a chip's capture register shares none of
the block's tree. The layout therefore repairs the outputs 30 ps tighter
than their budgets, and every output meets its budget without the credit:
the scan outputs, the tightest, keep +25.4 ps of setup at SS, and +22.3 ps
in the views. A chip that times the block from its views gets the view's
figure.

The two clocks' insertion delays lie 16.8 ps apart at SS and 5.1 ps at FF
at the reference registers (AXI tree later), so the AXI master and the link
layer are balanced against nearly the same figure. The ranges above hold
the derates. The skew at the port registers without them is one of the
checks of the sign-off run (section 11).

4 Resets
========

Both resets are active low and asynchronous. Each is asserted at once and
released through a synchronizer of two flops in its own domain. The table
gives the minimum length of each and what a reset of that domain alone
does, from the Interface document, section 7.

=============  ======================  =================================================
Reset          Minimum length          Reset of this domain alone
=============  ======================  =================================================
``rst_n``      12 ``clk`` cycles       clears all matching state, pointers, ages,
                                       counters and the grant outputs, cuts any packet
                                       in progress, stops BIST and starts the sweep's
                                       clearing pass. ``status_ready`` falls, and the
                                       AXI slave holds ``awready``, ``wready`` and
                                       ``arready`` low. The AXI registers keep their
                                       values.
``axi_rst_n``  8 ``axi_clk`` cycles    returns the AXI slave and its registers to their
                                       reset values and drops any transfer in progress.
                                       Matching goes on with the reset value of the age
                                       limit. The grant counters and ``BIST_STATUS``
                                       keep their values.
=============  ======================  =================================================

After ``rst_n`` is released, ``status_ready`` rises in cycle 7 (Interface,
section 7). The link layer must then report every non-empty VOQ again.
Inside the block the path from each reset pin to its synchronizer is
bounded to one period of its domain (952 ps and 1904 ps) with the clock
latency ignored, and no hold check applies to it. ``test_mode`` bypasses
both synchronizers, and the tester holds both resets inactive while the
chains shift.

5 Port timing
=============

5.1 Budgets
-----------

The budgets below are those of ``constraints/sched_top_func.sdc`` and of the
locked limits in ``signoff/sched_top.limits.toml``. Every delay counts from
the mean clock arrival at the block's registers (section 3.2). Every input
is assumed to be driven by a BUFx4_ASAP7_75t_R, and every output to drive
10 fF. Uncertainty is 30 ps for setup and 8 ps for hold.

==============================================  ==========  ======  ======  ===============
Ports                                           Clock       Max     Min     Basis
                                                            (ps)    (ps)
==============================================  ==========  ======  ======  ===============
``status_*`` inputs                             core_clk    430     0       link layer
``status_ready`` output                         core_clk    476     0       half the period
``grant_*`` outputs                             core_clk    475     0       crossbar across
                                                                            the die
``s_axi_*`` inputs and outputs                  axi_clk     760     0       AXI master
``scan_en``, ``test_mode``, ``scan_in`` inputs  core_clk    476     0       half the period
``scan_out`` outputs                            core_clk    476     0       half the period
``rst_n``                                       --          952     --      asynchronous,
                                                                            latency ignored
``axi_rst_n``                                   --          1904    --      asynchronous,
                                                                            latency ignored
==============================================  ==========  ======  ======  ===============

In the functional mode ``scan_en`` and ``test_mode`` are held at 0. In
both modes the SRAM's delays are derated by 10%, twice the OCV, because its
timing view is typical only.

5.2 Slack at the ports
----------------------

The table gives the worst slack of each port group in the routed top of T34
with the tiles of run 18, timed with its extracted parasitics against the
budgets above (the flat session of ``make check-views``). The figures hold
the common-path credit; the outputs' figures without it are section 3.2's.
Times are in ps.

==============================  ========  =======  ========  =======
Ports                           SS setup  SS hold  FF setup  FF hold
==============================  ========  =======  ========  =======
``status_*`` inputs             +36.8     +16.5    +236.6    +2.6
``status_ready``                +103.9    +203.0   +298.9    +79.2
``grant_*``                     +66.6     +86.6    +262.7    +39.8
``s_axi_*`` inputs              +616.1    +37.4    +876.3    +9.4
``s_axi_*`` outputs             +800.7    +142.1   +969.9    +62.3
``scan_in`` (functional mode)   +59.1     +46.2    +226.8    +13.4
``scan_out`` (functional mode)  +41.0     +117.0   +248.2    +35.1
``rst_n``, ``axi_rst_n``        +745.5    --       +849.5    --
==============================  ========  =======  ========  =======

6 Supply
========

6.1 Bumps
---------

The supply enters from a bump array on M9 over the whole block. The grid of
T27 is built for the array below (Floorplan, section 7). Coordinates are in
um from the block's lower left corner.

===========  ================================================  ========================
Item         Value                                             Rail
===========  ================================================  ========================
Bump         20 um wide, 50 um pitch, centred on the block     --
Columns      x = 14.76 + 50 n, n = 0 to 9                      VDD for even n, VSS for
                                                               odd n
Rows         y = 19.88, 69.88, 119.88, 169.88, 219.88          both
End columns  VDD at 14.76 and 414.76, VSS at 64.76 and 464.76  each rail within 75 um
                                                               of both edges
===========  ================================================  ========================

The chip's bumps must stand at these places, or the drop has to be computed
again.

6.2 Grid
--------

The block's grid ends in the straps below. M8 and M9 carry power only.

=====  ==========  ======  =============================  =============================
Layer  Direction   Width   Pitch                          Extent
=====  ==========  ======  =============================  =============================
M7     vertical    0.544   10.8                           whole block
M8     horizontal  1.600   10.0                           whole block
M9     vertical    1.600   three straps 4.5 um apart      under each bump column, y 2.15
                           under each bump column         to 237.61
=====  ==========  ======  =============================  =============================

The M9 straps are the supply pins of the top LEF of T27, 15 shapes for each
rail (5 columns of 3 straps). The chip connects its bumps to them.

6.3 IR analysis
---------------

The static drop was computed by the sign-off command on T40 with tile run
20 (record 20, section 4.2), with ideal supplies at the points of each
rail's M9 straps inside its bumps, 75 points a rail. The table gives the
figures that it assumed and found (Power and IR report, section 2).

=================================  ===================================  ===========
Figure                             Value                                Run
=================================  ===================================  ===========
Supply                             0.70 V at TT                         --
Power at full load                 31.18 mW (tiles at 2.564 mW each,    T40, run 20
                                   SRAM from its view, an estimate)
Limit                              3% at 1.25 times full load, taken    --
                                   as 2.0% at the top and 0.4% in the
                                   tile at full load
Worst drop, top                    10.7 mV (1.525%) VDD, 8.28 mV        T40
                                   (1.183%) VSS
Worst drop, tile                   1.56 mV (0.223%) VDD, 1.03 mV        run 20
                                   (0.148%) VSS
=================================  ===================================  ===========

6.4 Power
---------

The table gives the standard-cell power at TT of T40 with the tiles of
run 20, with the bench's activity (``make power-top``, record 20). The SRAM
is counted apart, at 2.96 mW from its Liberty view, an estimate, and is
left out of the ratios.

==========  ===========================================  ==========  ======  =====
Scenario    Bench run                                    Power (mW)  Ratio   Limit
==========  ===========================================  ==========  ======  =====
Full load   ``workload``: all 64 inputs saturated        26.216      100%    --
Idle        ``idle``: all ports up, no updates           2.633       10.0%   15%
Partial     ``partial``: inputs and outputs 0 to 15      8.535       32.6%   35%
==========  ===========================================  ==========  ======  =====

At full load each tile takes 2.588 to 2.602 mW and the top's own cells
5.466 mW. Under partial load the two tiles with active ports take 2.116 and
2.107 mW and the six others 0.344 to 0.349 mW. Release 1.1 (T34) took
26.460, 3.272 and 9.248 mW. Release 1.2's target of 33% for the partial
load is met.

7 Test
======

7.1 Scan chains
---------------

Every level has 20 chains of at most 400 flops, within one level and one
clock domain. The chains of a tile reach top-level ports directly. The
table gives them.

==========  ======  =========================================  ==================  ===========
Level       Chains  Ports                                      Flops a chain       Run
==========  ======  =========================================  ==================  ===========
Tile k      20      ``scan_in[20k+j]``, ``scan_out[20k+j]``    256 to 257          run 13
(0 to 7)                                                       (core_clk)
Top         20      ``scan_in[160+j]``, ``scan_out[160+j]``    55 in chain 0       T27
                                                               (axi_clk), 224 to
                                                               225 in chains 1 to
                                                               19 (core_clk)
==========  ======  =========================================  ==================  ===========

``scan_in`` and ``scan_out`` are 180 bits wide. Every scan flop of the kit
that the chains use shifts out of its inverting output, so each stage
inverts the data. The synchronizer flops of both resets are left out of the
chains. Their order and inversions are those of the stitched netlist.

``LEVEL_scan.def`` in the hand-off folder describes the chains in DEF
SCANCHAINS form, first flop to last. Each element's comment gives its
place, the inversions from the scan input to its SI and its polarity. In
the top's file chains 0 to 159 are one element each, ``u_tile_k ( IN
scan_in[j] ) ( OUT scan_out[j] ) ( BITS n )``, which refers to ``chain_j``
of the tile's file, and chains 160 to 179 list the top's flops. ``make
check-handoff`` compares both files with the routed netlists, the chains
that ``make check-scan`` shifts through, the stitcher's order and a DEF
reader's copy.

7.2 Shift mode
--------------

The shift mode is constrained by ``constraints/sched_top_shift.sdc``, with
the settings below.

=========================  ===============================================
Setting                    Value
=========================  ===============================================
Clocks                     ``clk`` and ``axi_clk`` at 10 ns (100 MHz),
                           edges aligned, from the tester
``scan_en``                1, which opens every clock gate
``test_mode``              1 during test, so that the tester drives both
                           resets past their synchronizers
``rst_n``, ``axi_rst_n``   held inactive
Port budgets               3 ns each way on every port
Uncertainty, derates       as in the functional mode
=========================  ===============================================

In shift the routed top of T40 has +6,480.8 ps of setup slack at SS and
+4.1 ps of hold slack at FF, and the tile of run 20 +6,177.1 ps and
+7.1 ps, as the sign-off runs of record 20, section 4.2, give them.

8 SRAM and its test
===================

The ageing sweep keeps its ages in one SRAM for each class. The table gives
the macro.

=========================  ============================================
Item                       Value
=========================  ============================================
Macro                      ``fakeram7_64x256``, 64 words of 256 bits
Size                       33.25 x 46.8 um, pins on its left edge on M4,
                           obstruction on M1 to M4
Place (CLASSES = 1)        x 341.334, y 96.384, MY, under tile column 3
                           (T27)
Timing view                typical only (0.7 V, 25 C), used at SS and FF
                           with a 10% derate
Layout                     none in the kit, so the top GDS holds an empty
                           cell of that name
Power, sweeping            2.5 mW, an estimate
Power, enable held low     0.2 mW, an estimate
=========================  ============================================

Every figure that rests on the SRAM's timing view or power is an estimate.
The chip's GDS must take a macro of that name, size and pins in its place,
and that macro's own views then replace the typical one.

The SRAM test is in the RTL. Writing 1 to bit 0 of ``BIST_CONTROL`` (0x010)
starts a March C- test of every SRAM at the next slot boundary, and
``BIST_STATUS`` (0x014) shows busy, done and one fail bit for each SRAM.
The test takes the SRAMs from the sweep while it runs and leaves every age
at zero. The bench's ``bist`` run covers it on RTL and on the netlists.

9 Number of classes
===================

``CLASSES`` is a parameter of both levels, set to 1, which comes nearest the
planned tile size. The ports do not change with it, since every class field
is 2 bits wide. Each class adds its own state in every tile and one SRAM in
the spine. The table gives what a change would bring. Tile sides at 2 and
3 classes are estimates scaled from the synthesized cell counts at the same
72% utilization, and were not laid out. Those counts were synthesized while
the busy select was still in the tile (about 4,400 cells at one class,
record 13), so they overstate the tile.

=======  =================  ======  =====================  ========================
CLASSES  Tile cells         SRAMs   Tile side (um)         Place of the added SRAMs
         (synthesized)
=======  =================  ======  =====================  ========================
1        32,566             1       85.104 (run 13)        --
2        51,159, before     2       about 107, estimate    x 389.610, R0, under
         the move                                          column 3, from the
                                                           floorplan script
3        68,266, before     3       about 124, estimate    under column 2
         the move
=======  =================  ======  =====================  ========================

A change therefore gives a new outline, new pin places and a new bump
array, and both levels are laid out and signed off again. The die height
is two tiles, the spine (64.8 um) and the margins, about 283 um at 2
classes and 316 um at 3 from the estimates above, and the width about twice
that. The locked die-area goal of the top (125,100 um2) holds for one class
only (T27: 114,970 um2). Each added SRAM adds 2.5 mW (estimate) to the IR
analysis. The tile keeps 20 chains, of about 375 flops at 3 classes.

10 Hand-off views
=================

``make handoff`` copies each level's views into ``build/handoff``. The
Hand-off manifest lists them, with what each leaves out. The views of
release 1.2 come from commit ff6420d (record 20, section 4.2), and the
release run at commit 4fff5c8 used the same build (README, section 5.1).
``make check-views`` loads the top's views and compares them with the
routed top, and passed on T40 within 3.5 ps in every compared port group.
The timing views are written without clock uncertainty, which the level
that reads them applies.

11 Open items
=============

The sign-off runs of record 20, on tile run 20 and T40 from a clean
checkout with an empty build folder, end in ``SIGNOFF PASS sched_tile: 29
passed`` and ``SIGNOFF PASS sched_top: 30 passed``, and every own check of
the project passes, the views and hand-off checks among them. The items
below remain.

====  ==================================================  ===================================
Item  Open item                                           State
====  ==================================================  ===================================
O1    The top holds 34,994 standard cells in T40          pending for the targets of 32,000
      (21,990 at synthesis), against the plan's           (release 1.1) and 34,822 (release
      estimate of 25,000                                  1.2); record 20 gives them by kind
O2    The flow's routed reports read the top's hold at    pending for the 2 ps target; the
      FF 3.7 ps better than sign-off (+7.8 ps against     block's hold is signed off at +4.1
      +4.1 ps)                                            ps (record 20, section 5)
O3    One extraction per level, used at every corner      see the Hand-off manifest
O4    The mode constraints source the sign-off            the integration SDCs give every
      command's helper for the mean clock arrival         budget as a number (Hand-off
                                                          manifest, section 2)
O5    The SRAM has a typical timing view and no layout    estimates, section 8
O6    Insertion delay at TT was not measured              SS and FF only (section 3.2)
O7    The views omit the common-path credit that the      by design; the outputs are laid out
      routed top gives its outputs, 7 to 59 ps            to meet their budgets without it
                                                          (section 3.2)
O8    The constraints choose the register that the port   read the parasitics before the
      budgets count from when they are read. A timer      constraints, as sign-off does
      that reads them before the parasitics picks         (record 18, section 5)
      another one: at the top's FF the input budgets
      then start 6.2 ps earlier, and the top's hold
      reads 4.3 ps lower on the same extraction
====  ==================================================  ===================================
