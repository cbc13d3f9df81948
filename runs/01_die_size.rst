.. --------------------------------------------------------------------------
.. 01_die_size.rst
.. Run 01: first layout at CLASSES = 1
.. --------------------------------------------------------------------------

#####################
Run 01: tile die size
#####################

1 Run
=====

The first layout at ``CLASSES = 1`` took the core from the synthesized area,
scan and the growth of 9% from the scan netlist to the built tree that the
layout at two classes had shown. That gave 86.4 um square (320 rows), for
72% after the tree. The run went through placement and the clock tree
(``make cts-tile``, 2 min 24 s).

2 Result
========

Timing closed after the tree, but the design came out 1.6 points above the
target band of 72% +-1.5:

.. code-block:: text

   cells            42517
   cell_area_um2    5462.9
   tap_area_um2     32.7
   core_area_um2    7465.0
   utilization_pct  73.6
   wns_ps           0.3
   hold_wns_ps      17.1

The growth from the scan netlist (4,897 um2) to the tree was 11.5%, not 9%.
Most of the difference is hold repair. The repair after the tree found
1,529 endpoints under the hold margin of 10 ps and inserted 2,184 buffers:
1,397 of them end at D pins, mostly behind the input ports, whose minimum
delay is 0 at the mean clock arrival, and 565 at the scan inputs. Neither
can be given up, since the top's port registers may be clocked up to 30 ps
from the mean and the shift paths need hold in the shift mode.

3 Fix
=====

The core was sized from the measured growth, with 1% more for repair at
global route: 87.75 um square (325 rows of 1,625 sites), in a die of
89.856 um, which is 208 steps of the top's 0.432 um tile grid. The
derivation stands in ``flow/sched_tile/config.mk``.

The table below compares the two cores after the tree (``make
report-cts-tile``).

==================  ==========  ==========
Figure              Run 01      Run 02
==================  ==========  ==========
Core (um)           86.40       87.75
Cells               42,517      42,648
Utilization (%)     73.6        71.5
WNS at SS (ps)      +0.3        +1.5
Hold at SS (ps)     +17.1       +14.8
==================  ==========  ==========

4 Not checked
=============

Run 01 was not routed. Its timing rests on placement parasitics.
