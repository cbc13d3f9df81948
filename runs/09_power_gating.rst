.. --------------------------------------------------------------------------
.. 09_power_gating.rst
.. Idle and partial-load power on the routed levels
.. --------------------------------------------------------------------------

##########################################
Run 09: idle and partial-load power gating
##########################################

1 Starting point
================

The last power figures before these runs came from the placed top with
ideal clocks: idle 12.7% and partial load 38.9% of full load. The first
figures from routed netlists, with the clock trees built and extracted, are
those of T19 below. Every figure in this record comes from ``make
power-top``: standard-cell power at TT over the bench's ``workload``,
``idle`` and ``partial`` runs, simulated on the routed tile and top
netlists, with each tile's parasitics read at its instance. The SRAM is
left out of the ratios (its Liberty view gives about 3 mW, an estimate).

A breakdown by instance (the timer's ``report_power -instances`` on the
same activity, read by hand and not kept as a script) showed where the
partial load went:

* An idle tile in the partial-load run took 435 uW more than in the idle
  run. It clocked its whole grant copy (576 flops, 100 uW with their output
  trees) in every slot that had a grant anywhere, the hold bits of every
  beat toggled its 64 busy multiplexers (58 uW), and the AND that zeroed
  the copy drove 576 loads (31 uW).
* The top's column registers clocked all 640 lanes for every beat that
  held anything, and the spine's broadcast wires carried bits 9:1 from the
  grant beat to zero and back to the request beat in every slot.
* In all runs the tile's always-toggling clock tree took 274 uW a tile: 37
  leaf buffers reached 39 clock gates and 30 registers spread over the
  tile. The top's 64 status clock gates and 64 valid flops hung on the
  ungated tree along the west edge.

2 Changes
=========

The table gives each step with its runs. The RTL steps are exact: the bench
passes all 12 runs unchanged after each of them.

=====  ========  ==================================================================
Tile   Top       Change
=====  ========  ==================================================================
08     T19       Grant copy gated by source tile, hold bits isolated outside t9,
                 spine column registers capture by column content
09     T20       Status valid bits behind one gate a group of eight ports; tile
                 clock gates moved to the clock pin after global placement
10     T21       Tile clock gates legalized and fixed there before detailed
                 placement, whose wire-length pass had pulled them back
10     T22       Column registers by tile half, the hold beat loads bit 0 alone,
                 east grant registers by group of eight outputs
10     T23       Root gates over the half and group gates
11     T24       Scan enable of the tile's clock gates taken from the port and
                 repaired for slew (asked for by sign-off, see below)
11     T25       The SRAM's own clock buffer at the largest tree size (its pin had
                 97 ps of slew at TT in T24, against the 60 ps that
                 ``make clock-slew`` holds register clock pins to)
=====  ========  ==================================================================

3 Results
=========

The figures of each top run follow, in mW of standard-cell power and in
percent of full load.

=====  ==========  =================  =================  ======  =====
Top    Full (mW)   Idle               Partial            WNS     Hold
                                                          (ps)    (ps)
=====  ==========  =================  =================  ======  =====
T19    32.093      5.485 (17.1%)      12.661 (39.5%)     +46.5   +15.1
T20    32.001      4.784 (14.9%)      12.127 (37.9%)     +18.5   +15.3
T21    32.681      4.082 (12.5%)      11.735 (35.9%)     +22.6   +15.0
T22    29.156      4.388 (15.1%)      11.185 (38.4%)     +11.0   +15.2
T23    28.901      4.096 (14.2%)      10.924 (37.8%)     +21.2   +11.2
T24    28.488      3.695 (13.0%)      10.517 (36.9%)     +18.7   +15.0
T25    28.409      3.695 (13.0%)      10.497 (36.9%)     +15.3   +15.2
=====  ==========  =================  =================  ======  =====

WNS is the routed top's setup slack at SS and hold is taken at FF, both
from ``make report-route-top``.

Moving the tile's clock gates first gained little (T20), because detailed
placement moved them back. Fixed at the pin (T21), they cut the tile's
always-toggling tree from 274 to 206 uW; the rest is the delay buffers
that balance the gated branches. T22 lowered full load by 3.5 mW, mostly by
the hold beat that no longer clears bits 9:1 of the spine, and partial load
by 0.55 mW, but its 26 new gates on the ungated tree raised idle by 0.3 mW.
T23 put them behind root gates, which brought idle back. The whole tile
sign-off on run 10 then found 31 scan enable pins over the 320 ps slew
limit at SS: the clock gates at the pin still took their enable from the
tree built for their old places. Run 11 takes it from the port, which
stands beside them, and repairs that net; T24 is the top built on it. The
shorter enable wires lowered every figure by 0.4 mW.

4 What is still open
====================

Partial load stays at 36.9% against 35% (T25). In absolute terms it fell
from 12.66 to 10.50 mW, but full load fell faster. In T23 the six idle tiles of
the partial-load run still take about 240 uW each over their idle figure,
because every tile copies the grants of the active tiles for its own busy
select and the spine brings every beat to all eight tiles. Removing that
needs the busy vector to be computed once at the top and sent on the hold
beat, so that a tile copies grants only while its own inputs have targets.
That changes the spine protocol and the top's t8 path, and it was not done
in these runs. The item stands in ``signoff/pending``.

The breakdown by instance was run by hand for T19, T21 and T23. It has
since become part of ``make power-top`` (record 13).
