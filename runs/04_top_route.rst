.. --------------------------------------------------------------------------
.. 04_top_route.rst
.. First routed top level
.. --------------------------------------------------------------------------

########################
Run 04: first routed top
########################

1 Run
=====

Top run T09 took the top from its netlist through placement, the clock tree
and routing with the tile's routed views (``make route-top gds-top
report-route-top``, 8 threads), on the floorplan, regions and tree bounds of
records 05 to 07, with the tile views from before tile run 07, which changed
the tile's grid. Its placement and tree were not reported apart. Those of T05, the
same but for the column 3 region and the tile side keep-outs, read +51.7 ps
placed and +9.8 ps behind the tree (``make report-top report-cts-top``).
Global route left 21 tracks over the adjusted capacity, all with free
tracks, and the detailed route ended with no violation. The GDS holds the tile's GDS, and the SRAM, which has no layout in
the kit, as its abstract.

The routed figures of this run are below.

===========================  ==========
Figure                       Value
===========================  ==========
Setup WNS at SS              +40.7 ps
Hold WNS at FF               +11.0 ps
Router violations            0
Cells                        32,834
Utilization                  57.9%
===========================  ==========

2 Sign-off checks
=================

The sign-off command was run on this layout for slack, the electrical limits
and the clocks (``signoff run signoff/sched_top.toml --only
slack,electrical,clocks``, 20 minutes). Slack passed at every mode and
corner (setup +50.2 ps, hold +9.9 ps), and every port register lay within
25 ps of the mean clock arrival (limit 47.6 ps). Two checks failed::

    fail slew/func/TT: 82.891 ps (at most 60), u_sweep_control.age_mask[18]$_SDFFE_PP0P_/CLK; 26 of 4292 pins over
    fail slew/func/SS: 13 pins over; worst u_spine.slot_granted$_SDFF_PP0_/SE 0.3875 ns (at most 0.32)

The first came from the SRAM's clock pin (25 fF), which had been joined to
the leaf of 26 sweep registers. The second came from ``scan_en``, whose net
the repairs leave alone while case analysis holds it. Record 08 gives the
fixes.
