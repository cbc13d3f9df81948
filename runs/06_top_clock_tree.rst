.. --------------------------------------------------------------------------
.. 06_top_clock_tree.rst
.. Clock tree of the top and its skew bound
.. --------------------------------------------------------------------------

############################
Run 06: top clock tree
############################

1 Runs
======

Top runs T04 and T05 built the tree on the placement of T03 and T05 and
repaired setup and hold behind it (``make cts-top report-cts-top``). The
SRAM was taken off the clock for the tree and joined to the register tree
after it (section 9 of the floorplan document).

2 Failing paths and fixes
=========================

T04 built the tree with the default bounds. Its latencies at SS ranged from
270 to 531 ps, 261 ps of skew. After the tree and its repair the top read WNS -127.6 ps and TNS
-2,553.8 ps at SS::

    u_status_ingress.port[24].u_gate.u_icg/ENA   -127.6   skew -184.0, from status_valid[24]
    u_tile_4/spine_in[230]                        -88.2   skew -227.4
    scan_out[20]                                  -79.5
    u_spine.u_column_0.u_gate.u_icg/ENA           -61.8

The tree builder had spent up to 261 ps of skew on the data paths, so the
tiles were clocked 227 ps before the column registers that feed them. The
skew of the whole tree is now bounded to 40 ps. The status ports' clock gates
take their enables straight from the pins, 430 ps into the period, and are
clocked about 50 ps before their registers. Under column 1 the enable wire
was 277 um long, so those registers and gates now stand under column 0
alone. The tile scan nets were held to M6 and M7 (record 05).

After T05 the register clock pins lay within 568 to 619 ps at SS, the port
registers within 12 ps of the mean, and the tiles' clock pins at 367 to
391 ps, which with their 170 to 180 ps of insertion meets the registers.

3 Figures
=========

The table gives the figures at SS after the tree and its repair.

======  ========  ========  ========  ======  ====================
Run     WNS (ps)  TNS (ps)  Hold      Cells   Command
                            (ps)
======  ========  ========  ========  ======  ====================
T04     -127.6    -2,553.8  +8.7      37,188  ``make report-cts-top``
T05     +9.8      0         +22.5     32,869  ``make report-cts-top``
======  ========  ========  ========  ======  ====================

4 Not checked
=============

Hold was read at SS only, the corner of this report.
