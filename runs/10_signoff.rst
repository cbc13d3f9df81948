.. --------------------------------------------------------------------------
.. 10_signoff.rst
.. Whole sign-off runs of the tile and the top
.. --------------------------------------------------------------------------

##################################
Run 10: whole sign-off, both levels
##################################

1 Tile
======

The routed tile of run 11 was given to the sign-off command in full, with
both modes (``signoff run signoff/sched_tile.toml --record -j 5``). The first
run took about 40 minutes and ended SIGNOFF FAIL with 25 checks passed and one
failed, gatesim. Before it, a run on tile 10 had been stopped after its
electrical check failed on 31 scan enable pins over 320 ps (up to 436 ps),
which run 11 answers (record 09).

The table lists the main figures of the first whole run on run 11.

=========================  ===========
Figure                     Value
=========================  ===========
Setup slack                +10.8 ps
Hold slack                 +6.6 ps
Clock latency (mean)       225 ps
Clock skew                 24.7 ps
Placed cells               43,250
Utilization                71.5%
Wire length                290,245 um
Line coverage              100%
Branch coverage            96.3%
Mutants caught             28 of 30, 16 of 20 control
Power, full load (TT)      2.79 mW
Static IR drop             0.376% (2.63 mV)
=========================  ===========

The failing lines were these::

    fail synth/test=workload: fails from seed1, seed2, seed3: BENCH FAIL output 1
      shows input 10 class 0 without a grant, last grant input 0 class 0
      (test workload, cycle 1, slot -1, phase -1)

The netlist simulation starts every register from a random value (seed1 to
seed3) and from all ones. With random values the top's east registers show
random grant fields in cycle 1, before the power-on reset has reached them,
and the bench required zero or the last grant there. The interface
specifies the fields only after a core reset, so the bench was wrong. It
now takes the fields as they are until the first core reset has cleared
them. ``signoff run --only gatesim`` then passed 24 of 24 items.

The whole run was then repeated on the same layout with the corrected
bench (``signoff run signoff/sched_tile.toml --record -j 6``, 41 minutes).
Its last line::

    SIGNOFF PASS sched_tile: 26 passed; not applicable: frozen, macros,
      antenna, rebuilt, levels, goals, faults, record

Its figures are those of the table above, which ``--record`` wrote to
``runs/signoff.csv``. The run's own notes say what it left out: DRC ran on
36 of the die's 81 windows, 21,906 markers in 11 rules that stock blocks
also break are not judged, the drop is static with ideal supplies at the
tile's 36 M6 pin shapes of each rail, and the power activity has no glitch
power. Two mutants of all logic and four control mutants survive: power-only
enables and the pointer bit of record 03, as before.

2 Top
=====

The routed top of run T25, with the eight copies of tile run 11, was run
whole after the tile's pass (``signoff run signoff/sched_top.toml --record
-j 10``, 58 minutes). Its check of levels read the tile's passing run on the
same GDS and RTL. Its last line::

    SIGNOFF PASS sched_top: 29 passed; not applicable: frozen, antenna,
      rebuilt, faults, record

The table lists its main figures, which ``--record`` wrote to
``runs/signoff.csv``.

=========================  ===========
Figure                     Value
=========================  ===========
Setup slack                +19.8 ps
Hold slack                 +14.4 ps
Clock latency (mean)       570 ps
Clock skew                 37.1 ps
Port skew                  18.3 ps
Placed cells (top)         38,964
Cells, all levels          309,343
Utilization                58.5%
Wire length                1,053,970 um
Line coverage              99.4%
Branch coverage            98.0%
Mutants caught             26 of 30, 15 of 20 control
Power, full load (TT)      33.4 mW (tiles at 2.79 mW each, SRAM 2.5 mW
                           estimate)
Static IR drop             1.43% VDD, 1.11% VSS (9.99 mV)
DRC violations             0
=========================  ===========

Before the whole run, a partial run (``--only structure,...``) on T24 had
failed structure on the AXI byte offsets, write bytes 1 to 3 and the
constant OKAY responses, which are now listed with their reasons, and
``make clock-slew-top`` had found the SRAM clock pin at 97 ps at TT, which
T25 answers. The run's notes say what it left out: DRC ran on 260 of the
die's 1,300 windows, 156,979 markers in 16 rules that stock blocks also
break are not judged, the SRAM is a black box taken as its LEF pins, the
tiles are timed by their Liberty views and not flat, and paths at the SRAM
use its typical-only view. The top's surviving mutants are power-only
enables, such as a group's live flag held high, and differences that no
port shows.

3 Own checks on the same layouts
================================

The project's scripts ran on tile run 11 and top T25:

=====================================  ========================================
Check                                  Result
=====================================  ========================================
``make flat-timing``                   pass: func SS setup +16.8 ps, hold
                                       +25.6 ps; func FF hold +7.8 ps; shift
                                       passes at both corners
``make clock-slew``                    pass: no pin over at 3 corners and 2
                                       modes, tile and top
``make check-scan-tile``,              pass: 20 tile chains of 255 to 256
``check-scan-top``                     flops and the top's chains shifted
``make check-reset``                   pass: RTL and netlists, both bad cases
                                       fail as they must
``make check-floorplan``,              pass, bad cases fail as they must
``check-layout``
``make power-top``                     fail: partial load 36.9% (limit 35%);
                                       idle 13.0% passes
=====================================  ========================================

So both levels pass the sign-off command, but the design is not signed off:
the partial-load power target stands open in ``signoff/pending``.
``make signoff`` as one command from a clean checkout was not run; its
steps were run one by one as above.
