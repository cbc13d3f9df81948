.. --------------------------------------------------------------------------
.. 08_top_signoff_fixes.rst
.. SRAM clock, scan enable and routed repair of the top
.. --------------------------------------------------------------------------

##############################################
Run 08: top clock slew, scan enable and repair
##############################################

1 Runs
======

Top runs T10 to T18 answered the two failures that sign-off found on T09
(record 04): 26 register clock pins over 60 ps of slew at TT, beside the
SRAM, and 13 scan enable pins over 320 ps at SS. Each run went from the
floorplan, or from the stage that changed, to GDS (``make gds-top
report-top report-cts-top report-route-top``).

2 Failures and fixes
====================

**SRAM clock.** In T09 the SRAM's clock pin (25 fF) hung on the leaf net of
26 sweep registers, which raised that leaf's slew to 83 ps at TT. The SRAM
now gets a buffer of its own. Three tries failed before the present one:

* T11 placed the new buffer at the SRAM. Its input, on the tree's net a
  level up, then drove a wire to the SRAM, with 436 ps of slew at SS, and
  routed hold fell to -14.4 ps at SS.
* T12 placed it beside the leaf buffer that it copies. The search took the
  nearest flop whose clock came from a port through buffers alone, which
  near the SRAM was none of the core clock's: every flop there sits behind a
  clock gate. It found an AXI register at the west end, put the SRAM on
  ``axi_clk`` 360 um away and read -146.8 ps and hold -101.7 ps behind the
  tree.
* The search then looked for the core clock only and found nothing, since
  the tree's path also holds inverters (INVx4, CKINVDCx10).

The clock port of each SRAM is now kept on the instance when its pin is
taken off the clock, and the search takes the nearest flop or clock gate
whose clock net reaches that port through buffers and inverters. Beside the
SRAM that is the clock gate of the SRAM test, and the buffer stands beside
it (T13 on).

**Scan enable.** ``scan_en`` is held by case analysis in the functional mode,
so the timer gives its tree no slew and no repair of the stock flow buffers
it. T10 buffered the port's net with case-held ports included, in the
detailed placement step. That step does not read the flow's list of barred
cells, and its buffers were the small ``xp`` cells (placed WNS -114.5 ps on
``age_mask`` into the tiles); the hook now sets the list. That buffering
reached the port's own net alone, and sign-off on T17 still found 54 pins of
the enable's tree over the limit, up to 359 ps, behind an INVx2 that drove
40 fF across 130 um to the west end. In T18 the case analysis is lifted for
a slew and load repair alone, after placement and again on the global
routes, with a fifth of the limit in hand, and then set again
(``flow/sched_top/scan_enable.tcl``).

**Routed repair.** From T13 on the tree was bounded to 70 ps of sink slew as
well, and the routed top read WNS -15.7 ps and hold -14.9 ps at SS, on tile
scan outputs and status inputs. The extracted routes are now repaired after
the detailed route, aiming at 15 ps of setup and hold slack (T14 to T16),
since the repair's own extraction reads 10 to 15 ps better than the final
one. Sign-off on T14 also found the port ``status_voq[98]`` wired to logic
with no buffer, after a repair had taken its buffer out. Every port now keeps
its buffer (T15).

3 Figures
=========

The table gives the routed figures at SS (setup, hold) and FF (hold) from
``make report-route-top``.

======  ==========  ========  ==========  ==========  ======  ==========================
Run     WNS (ps)    TNS (ps)  Hold SS     Hold FF     Cells   Change
                              (ps)        (ps)
======  ==========  ========  ==========  ==========  ======  ==========================
T09     +40.7       0         +17.6       +11.0       32,834  first route (record 04)
T10     +44.0       0         +16.1       +11.3       36,328  scan enable at placement,
                                                              small cells
T11     -24.2       -166.7    -14.4       +1.2        35,135  SRAM buffer at the SRAM
T12     -61.0       -3,176.7  0.0         -0.3        40,494  SRAM on the AXI tree
T13     -15.7       -34.9     -14.9       +3.5        34,602  SRAM from the core tree,
                                                              sink slew bound
T14     -5.0        -5.0      +16.0       +10.8       34,690  routed repair
T15     +21.6       0         +11.2       -2.9        33,022  port buffers kept, scan
                                                              enable margin
T16     +21.6       0         +18.3       +3.1        33,682  hold aim 15 ps
T17     +25.7       0         +22.7       +3.3        33,728  scan enable on the global
                                                              routes
T18     +9.1        0         +30.9       +15.4       36,235  scan enable tree repaired
                                                              with case analysis lifted
======  ==========  ========  ==========  ==========  ======  ==========================

T18 placed at +36.8 ps (``make report-top``) and read +3.6 ps, hold +25.0 ps
behind the tree (``make report-cts-top``). Global route left 13 tracks over,
all with free tracks, and the router no violation. Its cells are 12.3% LVT,
69.7% RVT and 18.1% SLVT, 4,611.6 um2, 58.3% of the core with the tiles and
the SRAM, and its signal wires 1,072,129 um.

Sign-off on T14 (``--only slack,electrical,clocks``) passed slack (setup
+49.2 ps, hold +7.7 ps) and the clocks, with every clock pin within 60 ps of
slew at TT and every port register within 25 ps of the mean arrival. It
failed the scan enable's slew (35 pins, up to 345 ps) and the port buffer.
On T16 it passed slack and the port buffers and still failed the slew
(49 pins), and on T17 as well (54 pins). On T18 all three passed, in both
modes and at every corner:

=====================================  ==========================================
Figure                                 Value
=====================================  ==========================================
Setup slack, SS                        +3.5 ps, ``scan_in[159]`` to
                                       ``u_tile_7/scan_in[19]``
Hold slack, FF                         +15.2 ps
Port registers from the mean, SS       21.7 ps at most (limit 47.6 ps)
Clock pin slew, TT                     29.2 ps at most (limit 60 ps)
Slew, capacitance                      no pin over
=====================================  ==========================================

4 Not checked
=============

T10, T11, T12, T13 and T15 were not given to sign-off. The routed figures in
the table come from the final step's extraction, which read setup 10 ps
worse than sign-off on T09 and T14, and 5.6 ps better on T18. The setup
slack left at sign-off on T18 is 3.5 ps, on a tile scan input. Only slack,
the electrical limits and the clocks were run: routing, DRC, LVS, the grid,
IR drop, power, the levels and the other checks of a whole run were not.
The equivalence of the routed netlist with the RTL passed (``make
equiv-top``, 6 s), as did the floorplan check (``make check-floorplan-top``,
16 of 16).
