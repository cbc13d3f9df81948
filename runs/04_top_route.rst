.. --------------------------------------------------------------------------
.. 04_top_route.rst
.. First routed top level
.. --------------------------------------------------------------------------

####################
Run 04: routed top
####################

1 Run
=====

The top was taken from its netlist through placement, the clock tree and
routing with the tile's routed views (``make place-top cts-top route-top
report-route-top``, 8 threads). Placement read WNS -114.5 ps and TNS -218 ps
at SS before repair, on long spine and status wires. The tree from the die's
centre and the repair that follows it brought setup to +12.2 ps
(``make report-cts-top``).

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

2 Not checked
=============

The run was made with the top's clock scripts as they stood before their
last committed change, and it was not repeated from the landed commit. A
later trial with further changes to the SRAM clock hookup read WNS -15.7 ps
and hold -14.9 ps at SS; those changes did not land. The top has had no
sign-off run, and its flat timing and power were read on the placed top
only (``make flat-timing``, ``make power-top``).
