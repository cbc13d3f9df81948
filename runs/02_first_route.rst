.. --------------------------------------------------------------------------
.. 02_first_route.rst
.. Run 02: first routed tile, 87.75 um core
.. --------------------------------------------------------------------------

#########################
Run 02: first routed tile
#########################

1 Run
=====

Run 02 took the tile of 87.75 um from the floorplan to GDS with the settings
of run 01 and the larger core. Global route was run alone first
(``make grt-tile``) and judged before the detailed route
(``make route-tile``). The final step, the GDS, the reports, the views and
the equivalence check followed (``make def-tile gds-tile report-route-tile
abstract-tile picture-route-tile equiv-tile``).

2 Global route
==============

After the repairs at global route, 6 gcell edges were over their adjusted
capacity by one track each, all on vertical layers and with free tracks
left. The tightest area was 109% of what the detailed router can fill, on
1.1% of the die. Total usage was 44% (M5 the highest at 50%), so the
detailed route was started.

.. code-block:: text

   [INFO GRT-9010] 6 gcell edges exceed the adjusted capacity by 6 tracks; all have free tracks.
   Total          1025927        454765           44.33%             0 /  2 /  6
   [INFO GRT-9011] Tightest area (58.1, 23.9) (60.4, 26.2) um: 109% of what detailed routing can fill; 1.1% of the die is above 100%.

The repair at global route added 987 hold buffers and brought the design
from 71.5% to 72.5% (``Design area 5583 um^2``).

3 Detailed route
================

The router ended with no violation after eight passes, in 20 s. Signal
wires use M2 to M6 only, 265,245 um in all (M2 41,211, M3 76,707,
M4 58,863, M5 60,007, M6 28,457). No antenna violation was found, since the
kit has no antenna rules.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.

4 Routed timing
===============

The table below gives the routed figures with extracted parasitics, each
corner in a session of its own (``make report-route-tile``).

======================  =========  =========
Figure                  SS         FF
======================  =========  =========
WNS, func (ps)          +8.8       +83.9
TNS, func (ps)          0          0
Hold, func (ps)         +19.8      +9.5
WNS, shift (ps)         +6,162.9   +6,485.1
Hold, shift (ps)        +19.8      +9.5
======================  =========  =========

The worst setup paths run from the spine inputs through the busy map
(``spine_in`` to ``u_busy_map.busy[*]``, t9), from ``age_output`` through
the aged-row decode to ``u_aged_mask``, and from ``reset`` to
``u_spine_port.tile_reset``. All three start at ports, with 550 ps of input
delay on the spine and age inputs and 750 ps on ``reset``. The worst hold paths at FF end at the scan inputs of
``u_request_register``. No path failed, so nothing was changed.

The design has 43,678 cells: 26.3% LVT, 63.7% RVT and 10.0% SLVT.

5 Equivalence
=============

``make equiv-tile`` proved the routed netlist equal to the RTL in 35 s
(exit 0), and the netlist written from the placed database as well. The
same rule, given a copy of the routed netlist with one AND2x2 changed into
an OR2x2, ended with exit 1 after 7 min and failed the make, as it must.

6 Run times
===========

The times below were taken on run 03, which repeated run 02 from the
floorplan on, one make target at a time with 8 threads.

==================================================  ========
Command                                             Time (s)
==================================================  ========
``make synth-tile``                                 26
``make cts-tile`` (floorplan to tree)               138
``make grt-tile``                                   29
``make route-tile``                                 23
``make def-tile``                                   18
``make gds-tile``                                   28
``make report-tile report-cts-tile``                43
``make report-route-tile``
``make abstract-tile picture-route-tile``           102
``make equiv-tile``                                  26
==================================================  ========

7 Not checked
=============

* The sign-off command was not run on this layout.
* KLayout's DRC deck of the kit was started on the GDS and stopped after
  17 minutes, with 40 of its checks done, all of them on front-end layers,
  whose shapes come from the cells alone. They had marked GATE.S.1 22 times
  and GATE.ACTIVE.S.4 once. No metal rule was reached.
* The router's checker was run afresh in openroad on the final DEF
  (``drt::check_drc``). It marked 355 places, every one of them on an edge
  of its own 3.99 um work tiles, and none elsewhere.
* LVS and static IR drop were not run.
