.. --------------------------------------------------------------------------
.. 21_reset_mends.rst
.. Class parameter, reset handshakes and the top's new layout
.. --------------------------------------------------------------------------

##################################################################
Run 21: class parameter, reset handshakes and the top's new layout
##################################################################

1 Faults and mends
==================

Four faults of the top were found at its ports. The table gives each with
its cause and the mend (commit 4784844, with the gate of item 2 as changed
in commit deb37e4, section 2).

==  =====================================  ========================================
#   Fault                                  Cause and mend
==  =====================================  ========================================
1   At ``CLASSES = 3`` classes 1 and 2     The eight tile instances took no
    were never granted                     ``CLASSES`` and kept the tile's default
                                           of 1. They now take the top's. At one
                                           class the netlists do not change.
2   An address handshake was taken at      The ready registers sampled the core
    the third ``clk`` edge after           reset on ``axi_clk`` edges only. The
    ``rst_n`` fell, in the core reset      ready outputs are now also gated by an
                                           AXI-domain register that follows the
                                           core reset synchronizer.
3   ``status_ready`` stayed high in the    It was cleared by the domain's reset
    first cycle of the core reset          alone. The first reset register now
                                           clears it too.
4   An AXI reset carried out a write that  The write's effect and ``bvalid`` took
    the master dropped before its          the registered accept flag alone. They
    handshake                              now also need ``awvalid`` and
                                           ``wvalid``.
==  =====================================  ========================================

Synthesis writes the tile instances with their parameter values, so the
synthesis script takes them out of the top's netlist (commit 700380d). The
tile's layout and views are those of record 20: tile run 20 was rebuilt to
the same DEF file and views in this session.

2 The AXI ready gate and the top's layout
=========================================

The first mend gated ``awready``, ``wready`` and ``arready`` straight from
the core domain's first reset register. That path starts at a ``clk`` edge
in mid ``axi_clk`` cycle and must meet the AXI output budget of 760 ps at
the next ``axi_clk`` edge, so it has 162 ps after the clock uncertainty,
across two clock trees that share no path. The table gives the four top
runs (run table, section 2).

=======  =====================================  ==========  ==========  ========  =========
Run      Ready gate                             Ready path  Ready path  Overflow  Flow
                                                setup, SS   hold, SS    (tracks)  setup, SS
=======  =====================================  ==========  ==========  ========  =========
T41      core first register, on a core leaf    -45.8 ps    --          --        -59.3 ps
T42      copy, one tree buffer nearer the root  -48.8 ps    --          8,841     -164.9 ps
T43      copy at 458.3 ps, synthesis told       +35.2 ps    -44.0 ps    9,645     +13.3 ps
T44      AXI-domain register                    met         met         2,876     +32.4 ps
=======  =====================================  ==========  ==========  ========  =========

In T41 the register's clock arrived at 604.1 ps and the AXI reference
register's at 512.5 ps. The routed repair could not mend that path and
stopped with 318 endpoints failing, 128 of them still at the end, because
further steps gained less than they cost at that worst slack. In T42 the
copy was moved by the tree's estimate, which put the AXI tree about 60 ps
later than the routed layout did, and gained nothing once routed. T43 met
setup on the ready path by 35.2 ps but failed its output hold by 44.0 ps
at SS (31.5 ps at FF). The window between the two checks at SS was 8.8 ps
short, whatever the clock arrival: each tree is derated by 5% and
nothing of them is shared.

T42 and T43 also overflowed global routing by more than 8,800 tracks,
against 2,515 for T40 rebuilt at commit 72797c5 and 2,876 for T44, above
and below the SRAM under column 3. Synthesis read the ready path of T41
and T42 as missed (FLOW-040, 126 ps for T42) and gave 21,737 and 21,779
cells. T43's synthesis met with the offset, at 22,094 cells, against
21,999 for T40 and 22,043 for T44, and T43 still overflowed, so the
synthesis miss alone does not explain it. The cause was not traced
further.

In T44 the gate register (``u_reset_control.ready_block``) takes the
synchronizer's output at ``axi_clk`` edges. It rises at the first
``axi_clk`` edge at or after the edge at which the first register rises,
so no address handshake is taken after the edge at which the core
domain's reset rises. Where that edge is itself an ``axi_clk`` edge, one
handshake can still be taken there, and a command to the core domain
taken then has no effect (Interface, section 7). The path from the gate
register to the ports is an AXI path of a whole ``axi_clk`` cycle. A gate
that also closes at the first ``clk`` edge in that phase needs a path of
one ``clk`` cycle and was not laid out again.

The first ``make signoff`` on T44 (commit 31a8f7e) passed the tile and
failed the top on one check:

.. code-block:: text

   FAIL  clocks       13 of 16 items passed, 548 s
           fail port_skew/func/SS/core_clk: 0.093881 ns (at most 0.0476), u_status_ingress.port[27].data_set$_SDFF_PP0_/CLK at 0.6702, mean 0.5764; 1 of 1304 port registers over
   SIGNOFF FAIL sched_top (not signed off): 29 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, record

That register was placed 87 um from its port's clock gate, where the
other eight registers of the port lie, and the tree reached it through a
leaf buffer of its own. The tree step's estimate read its clock at
603.7 ps against a mean of 600.9 ps, but routed, the leaf's input arrived
59 ps after the gate's buffer and the leaf added 63 ps more. The routed
repair now first runs the router's ``repair_clock_tree`` with the tree's
skew bound of 40 ps (commit 454c7a8). Built again from T44's global
route, as T45, it took the core tree's skew from 168.1 ps to 99.0 ps in
two rounds, and the routed repair then ended at +23.9 ps of setup and
+5.3 ps of hold. Sign-off's ``clocks`` check passes on T45 (16 of 16),
the worst port register 41.0 ps from the mean.

T44 holds 36,121 cells, 1,127 more than T40, and T45 36,131. The table gives the main
kinds at the final stage (``make cells-top``). Most of the rise is hold
buffers added at global route on the spine's and the status ports' paths,
and placement buffers, while the slew buffers fall.

================================  ========  ========
Kind, final stage                 T40       T44
================================  ========  ========
Synthesized logic                 17,330    17,290
Registers                         4,324     4,325
Clock tree, SRAM and AXI delay    670       692
Port buffers                      1,711     1,710
Placement buffers                 4,641     6,097
Slew buffers                      4,115     3,055
Rebuilt cones (setup)             142       217
Hold buffers                      1,849     2,523
Clock gates and tie cells         212       212
Total                             34,994    36,121
================================  ========  ========

3 Tests
=======

The top-level bench and its model are locked for the project, so the
tests are a bench of their own, ``tb/sched_directed_tb.sv``, which drives
and reads only the top's ports. ``make check-directed`` runs its four tests
at one class and at three, and sign-off runs them at one class as a second
bench of the top (coverage and mutants). The table gives each on the RTL
before the mends (commit 72797c5) and after them.

======================  =======  ==========================================  ==========
Test                    Classes  Before the mends                            After
======================  =======  ==========================================  ==========
``class_after_reset``   3        no grant in t7 of slot 1 after an update    PASS
                                 of class 1
``class_after_reset``   1        PASS (a class at or above 1 is ignored)     PASS
``handshake_at_reset``  1, 3     ready high in cycle X+1 where edge X+1 is   PASS
                                 an ``axi_clk`` edge, and a handshake at
                                 edge X+3 with that check taken out
``ready_at_reset``      1, 3     ``status_ready`` high in cycle X+2          PASS
``write_at_axi_reset``  1, 3     ``BIST_STATUS`` reads 1, and with only the  PASS
                                 ``CONTROL`` part a counter reads 0
======================  =======  ==========================================  ==========

``make check-directed-bad`` applies the tile instances without
``CLASSES`` and passes only when the class test fails at three classes and
passes at one. The locked bench passes all twelve runs on the mended RTL.
The four-state reset check's brief-reset case now leaves ``grant_valid``
unknown for one cycle in place of ``status_ready``, which the first reset
register now clears, and ``make check-reset-bad`` expects that output.

4 Sign-off
==========

``make signoff NUM_CORES=8 SIGNOFF_CORES=12 SIGNOFF_FLAGS=--record`` ran on
a fresh clone of commit 454c7a8. Its build folder held tile run 20 and
T45, whose stages were all up to date, so it rebuilt nothing but the GDS
merges, the reports and the hand-off files. Tile run 20 and T44 had been
built from an empty build folder in a clone of commit e32b9c0, to the same
DEF files as in the working build, and T45 from T44's global route by the
route stage of commit 454c7a8. The verdicts:

.. code-block:: text

   SIGNOFF PASS sched_tile: 29 passed; not applicable: frozen, macros, antenna, levels, record
   SIGNOFF PASS sched_top: 30 passed; not applicable: frozen, antenna, rebuilt, record

Every own check passed, and the target ended with exit status 0 after
about 55 minutes. Its record rows are commit f8d61b1. Earlier calls were stopped or failed: on commit
e32b9c0 the bench had been edited in place of the locked text (lock), and
on commits e32b9c0 and 6538352 the tile's checks design, gatesim, power,
ir and mutants failed on the top passing ``CLASSES`` to the tiles of its
harness (section 1). On commit 31a8f7e the tile passed and the top failed
on ``clocks`` alone (section 2), and ``make power-bad`` and ``make
check-views-bad`` failed: the first on the same harness, the second on a
pattern that wanted a negative slack (commit f7725b7).

The table gives the main figures of the run against release 1.2's.

====================================  ====================  ====================
Figure                                T45, tile run 20      1.2 (T40, run 20)
====================================  ====================  ====================
Top sign-off, setup SS / hold FF      +19.4 / +3.7 ps       +15.2 / +4.1 ps
Top IR, VDD / VSS                     1.708% / 1.185%       1.525% / 1.183%
IR sum at 1.25 times full load        2.41% / 1.67%         2.19% / 1.66%
Top flow, setup SS / hold FF          +11.7 / +5.4 ps       +20.5 / +7.8 ps
Tile sign-off, setup SS / hold FF     +16.6 / +7.1 ps       +16.6 / +7.1 ps
Flat timing, func SS / FF hold        +11.0 / +5.4 ps       +11.0 / +7.8 ps
Flat timing, shift SS / FF hold       +6,453.0 / +5.4 ps    +6,469.2 / +7.8 ps
Full load (cells, TT)                 26.256 mW             26.216 mW
Idle                                  2.561 mW, 9.8%        2.633 mW, 10.0%
Partial load                          8.471 mW, 32.3%       8.535 mW, 32.6%
Top mutants, all / control            27 of 30 / 15 of 20   27 of 30 / 15 of 20
Top coverage, lines / branches        99.4% / 98.1%         99.4% / 98.1%
Hand-off views against the top        0.1 to 4.2 ps apart   1.4 to 3.5 ps apart
Top cells                             36,131                34,994
====================================  ====================  ====================

The top's coverage figures are those of the design's own bench alone,
which binds at a release. With the directed bench the top's lines reach
100% and its branches 99.1% (run of the coverage check on commit
6538352).

5 Not run and open
==================

* No release run was made on commit 454c7a8.
* A top of three classes is simulated only by ``make check-directed``.
  Sign-off's bench and mutant checks take no parameter override.
* Where the first ``clk`` edge after ``rst_n`` falls is not an
  ``axi_clk`` edge, one address handshake can still be taken at the edge
  at which the core domain's reset rises, and a command to the core domain
  taken there has no effect (Interface, section 7). A gate that also
  closes then needs the one-cycle path of section 2, which did not fit.
* The cause of T42's and T43's overflow was not traced.
* The top's surviving mutants (3 of 30, 5 of 20) were not answered with
  new tests; the bars are met. The tile's control survivors
  ``spine_port.v:151`` and ``aged_mask.v:166`` stay open.
* The flow and sign-off stay up to 7.7 ps apart (T45's setup), listed in
  ``signoff/pending`` as before, and the top's cells stay above both of
  release 1.1's targets.
* The Integration notes' clock latencies, port-group slacks and pin
  coordinates were not read again on T45.
