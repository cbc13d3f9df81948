.. --------------------------------------------------------------------------
.. 03_tile_signoff.rst
.. First whole sign-off run of the routed tile
.. --------------------------------------------------------------------------

###########################
Run 03: first tile sign-off
###########################

1 Run
=====

The routed tile of runs 02 to 06 (one class, 87.75 um core) was given to the
sign-off command in full, with 4 cores (``signoff run
signoff/sched_tile.toml -j 4``). The run took 61 minutes. Its verdict was
SIGNOFF FAIL, with 22 checks passed and five failed: structure, sdc, ir,
mutants and record.

The table lists the main figures of the run.

=======================  ===========
Figure                   Value
=======================  ===========
Setup slack              +8.9 ps
Hold slack               +9.6 ps
Clock latency (mean)     186 ps
Clock skew               14.9 ps
Placed cells             43,678
Utilization              72.5%
Wire length              265,246 um
Power, full load (TT)    3.25 mW
Static IR drop           0.40014%
=======================  ===========

Slack, electrical, clocks, constrained, exceptions, corners, placement,
routing, grid, LVS, DRC, equivalence with the synthesized netlist and with
the RTL, gate-level simulation, coverage and power passed.

2 Failures and fixes
====================

The failing lines were these::

    fail unread_input: 64 unread inputs not listed under [[allow]] ... spine_in[109] ...
    fail drop/VSS: 0.40014 % (at most 0.4), 2.8 mV at clkbuf_leaf_5_clk (52.704, 74.52)
    fail input_delay/func: tile_id[0], tile_id[1], tile_id[2]: [0, 0] ns ... (max above 0)
    fail all: 76.667 % (at least 85), 23 of 30 caught
    error run: runs/signoff.csv has no row for sched_tile

Bit 9 of each spine lane carries flags that only the top reads, so the tile
leaves it unread. The configuration now lists those 64 inputs with that
reason.

The drop on VSS was 14 uV over the tile's share. It lies along the M1 and M2
rails between the grid's straps, 10.8 um apart. The straps now stand every
7.2 um, which more than halves the rails' part of the drop. The tile was
rebuilt with them (routed at SS WNS +15.8 ps, FF hold +10.8 ps, 71.0%
utilization, 42,596 cells, no router violations, ``make route-tile
report-route-tile``); the drop has not yet been read again by sign-off.

The tied tile ID had a zero input budget, which the sdc check refuses. It now
has 100 ps in the SDC and the configuration.

The mutant bar of the tile was missed: 23 of 30 caught. Most survivors lie
in the aged-first arbiters and the busy map, which the bench exercises on few
outputs. They are answered by better tests, which are being written.

The record check needs a recorded run, which follows the first clean one.

3 Not checked
=============

The run used the first routed tile. The rebuilt tile with the closer straps
and the spine port fix has not had a whole sign-off run.
