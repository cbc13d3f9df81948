.. --------------------------------------------------------------------------
.. 05_top_placement.rst
.. Placement of the top to timing at SS
.. --------------------------------------------------------------------------

############################
Run 05: top placement timing
############################

1 Runs
======

Top runs T01 to T03 and T05 placed the top at ``CLASSES = 1`` on the tile of
89.856 um, with 8 threads (``make place-top report-top``). The die is
498.96 x 250.56 um and holds one SRAM. The figures are the placed report's
at SS with ideal clocks, scan flops, clock gates, the 5% derates and 30 ps of
setup uncertainty. From T01 on, a hook repairs setup on the legal placement
(``flow/sched_top/repair.tcl``), since the stock flow repairs timing only
behind the tree.

2 Failing paths and fixes
=========================

T01 read WNS -114.0 ps and TNS -579.5 ps. The worst endpoints were these::

    u_grant_counters.counter[43].count[13]$_SDFF_PP0_/SI   -114.04   from scan_in[172]
    u_status_ingress.update_valid[26]$_SDFF_PP0_/SI         -68.94   from scan_in[173]
    u_tile_3/status_voq[26] (sched_tile)                    -67.71
    scan_out[172] (output)                                  -60.45

Three causes were found. First, the top's scan ports stood at the die's
centre and its chains started and ended wherever their stripe of flops did,
up to 650 um of wire away, on a path that has only half the period in the
functional mode. The stitcher now starts each chain at the free flop of its
domain nearest to its ``scan_in`` port and ends it at the one nearest to its
``scan_out`` port, and the top's 20 chains enter and leave over the west end,
where most of its flops stand. Second, the status wires to tiles 2, 3, 6 and
7 ran 400 um from the west end through 24 small buffers (558 ps of buffers
for 531 um), so the registers of those ports moved into the spine under
column 0 (regions ``status_north`` and ``status_south``). Third, the flow
timed ``scan_en`` to every scan enable and clock gate in the functional
mode, because the scan swap had lifted its case analysis. Those paths are
constant in both sign-off modes, and the repairs spent effort on 2,100 of
them. The case analysis now stays.

T02 read -108.0 ps, now on the tiles' own scan ports::

    scan_out[22] (output)     -108.0   distance 112 um, wire 420 um
    u_tile_1/scan_in[3]        -49.7

Over a tile only M7 is open, and the ports stood up to 20 um aside of the
tile's pins, so every estimate led the wire round the tile. Each tile chain's
port now stands at the free M7 track nearest to its pin (T03, -20.0 ps, on
the grant counters' 32-bit increment). In T05 the status registers moved from
under columns 0 and 1 to under column 0 alone (section 4 of record 06), and
the tile scan nets were held to M6 and M7, which the estimates then price.

3 Figures
=========

The table gives the placed figures of each run.

======  ============  ==========  ======  ===========  =================
Run     WNS (ps)      TNS (ps)    Cells   Utilization  Command
======  ============  ==========  ======  ===========  =================
T01     -114.0        -579.5      33,982  57.8%        ``make report-top``
T02     -108.0        -1,038.4    36,972  58.3%        ``make report-top``
T03     -20.0         -39.7       35,830  58.0%        ``make report-top``
T05     +51.7         0           31,684  57.7%        ``make report-top``
======  ============  ==========  ======  ===========  =================

4 Not checked
=============

The placed figures rest on estimated wires and ideal clocks. The first
placed top at two classes, on the tile of 106.65 um, read -300 ps. It was not
rebuilt.
