.. --------------------------------------------------------------------------
.. 12_handoff_views.rst
.. Top views loaded and compared with the routed top
.. --------------------------------------------------------------------------

###############################################
Run 12: hand-off views against the routed top
###############################################

1 Check
=======

The top's LEF and Liberty views were loaded into a fresh timer session with
``constraints/sched_top_func.sdc``, and the worst slack of each port group
was compared with the routed top of T27 (tiles of run 13) at SS and FF. The
same sessions measured the clock insertion delay at the port registers for
the integration notes. Nothing was built or written in ``build/``, and no
make target was run. The check is a short script in a work folder outside
the repository for now, run with 2 threads, one corner a session. It was
first run on T25 with the tiles of run 11, and its results there are kept
below as the earlier figures. It has four steps:

1. **Flat session.** The router's timer reads the kit's Liberty of the
   corner (as ``corner_libs`` of the Makefile gives it), the tile's views of
   run 13, the SRAM's typical view and the routed database of T27, then the
   SDC and the extracted parasitics, in the order of ``make
   report-route-top``. It reports the clock latency at the registers behind
   each port group, the register that the SDC took as nearest the mean
   arrival, the worst setup and hold slack of each port group, and the
   layout's pin list.
2. **Wrapper.** A script reads the top LEF and one Liberty view, fails if
   their pins differ, and writes a netlist of one ``sched_top`` instance with
   a port for every pin, and the LEF's pin list.
3. **View session.** The timer reads the technology and cell LEFs, the top
   LEF, the kit's Liberty of the corner (for the SDC's input drivers), the
   SRAM's view (for the SDC's derate line) and the top's view of the corner,
   links the wrapper and reads the same SDC. A raw run keeps the clock ideal
   at the block's pins. A balanced run moves every port delay by the
   insertion delay that the flat session found at the SDC's reference
   register. Input delays grow by its late arrival for setup and its early
   arrival for hold, and output delays shrink by its early arrival for
   setup and its late arrival for hold. That is the clock that a chip tree
   balanced to the block's insertion delay gives the far end of each port
   path.
4. **Comparison.** For each corner, port group and check, the balanced view
   slack is set against the flat one. The check fails where a view slack is
   negative, more than 5 ps better than the flat one, or more than 40 ps
   worse, and where the view's pins differ from the layout's. The reset
   ports are listed and not compared, since the layout times them as
   asynchronous and the view through a setup arc.

As a make target the script would take the routed top's database and
parasitics and the views in ``build/handoff/sched_top`` as prerequisites,
keep its timer calls in ``tools/``, and fail as the comparison does.

2 Views found
=============

The top's views in ``build/sched_top/views`` were written at 16:35, one
minute after the database of T27 (``6_final.odb``, 16:34), and their logs
show that they were written from that database, its parasitics and the
tile's views of run 13. They are therefore not older than the layout, and
they were checked as they stand. The tile's views in
``build/sched_tile/views`` are the same files as those committed in
``views/sched_tile``. ``build/handoff`` still holds the views that
``make handoff`` copied at 07:11, before T27 was built, and was not checked
this time.

Both top views loaded at both corners. The LEF and each Liberty view have
the same 1,759 signal pins, and the LEF's pins agree with the T27 layout
shape for shape. Four constant AXI response outputs (``s_axi_bresp``,
``s_axi_rresp``) have no timing arc in the views.

3 Insertion delay
=================

The flat session gave the clock latency below at the registers behind the
ports of T27, from the clock pins, with the derates. Times are in ps.

=====================  ========  =========  ============================  ============================
Registers behind       Clock     Registers  SS early, mean, late          FF early, mean, late
=====================  ========  =========  ============================  ============================
``status_*`` inputs    core_clk  704        484.2, 544.1, 598.2           274.4, 306.0, 342.4
``status_ready``       core_clk  1          499.4, 539.3, 579.2           278.8, 300.7, 322.7
``grant_*``            core_clk  576        498.6, 543.2, 587.8           287.3, 316.4, 344.7
``s_axi_*`` inputs     axi_clk   21         304.9, 325.9, 347.1           174.9, 187.4, 200.2
``s_axi_*`` outputs    axi_clk   36         303.5, 326.0, 347.7           173.6, 187.6, 200.8
=====================  ========  =========  ============================  ============================

The SDC's reference registers and their arrivals were these::

    slow  core_clk mean 544.8 pin u_status_ingress.port[21].data_class[0]$_SDFF_PP0_/CLK early 519.9 late 595.9
    slow  axi_clk  mean 326.0 pin u_axi_regs.age_limit[0]$_DFFE_PP_/CLK early 305.0 late 346.9
    fast  core_clk mean 312.5 pin u_grant_counters.counter[48].count[0]$_SDFF_PP0_/CLK early 296.8 late 344.6
    fast  axi_clk  mean 187.0 pin u_axi_regs.s_axi_rdata[17]$_DFFE_PP_/CLK early 175.8 late 200.6

Against T25 the core clock reaches the port registers about 19 ps earlier
at SS (mean 544.8 against 564.1 ps) and the AXI clock about 33 ps later
(326.0 against 293.2 ps). The flat session reproduced the routed reports of
T27 (setup +13.6 ps at SS, hold +15.1 ps at FF). Paths between ``axi_clk``
and ``core_clk`` registers had at least +104.7 ps of setup slack at SS and
+87.0 ps of hold slack at FF (T25: +68.5 and +78.5 ps).

4 Results
=========

With the clock ideal at the block's pins, the views miss the budgets by
hundreds of picoseconds, as the insertion delay predicts. The raw runs gave
these worst slacks (ps).

=========  ============  ============  ============  ============
Views      SS setup      SS hold       FF setup      FF hold
=========  ============  ============  ============  ============
T25        -507.9        -480.5        -62.9         -266.1
T27        -515.6        -448.8        -79.3         -262.9
=========  ============  ============  ============  ============

The balanced runs are compared below with the flat top, port group by port
group, at SS. The T25 columns are the earlier run of the check, on views
written from the T25 database. Times are in ps.

==============================  ======  ======  ======  ======
Ports and check                 T25     T25     T27     T27
                                flat    views   flat    views
==============================  ======  ======  ======  ======
``status_*`` inputs, setup      +15.3   +17.9   +13.6   +15.6
``status_*`` inputs, hold       +49.7   +46.7   +73.6   +71.1
``status_ready``, setup         +126.6  +106.0  +73.5   +52.6
``status_ready``, hold          +147.7  +134.6  +192.1  +176.8
``grant_*``, setup              +121.3  +92.6   +157.2  +119.4
``grant_*``, hold               +84.1   +62.8   +81.2   +49.0
``s_axi_*`` inputs, setup       +648.6  +651.5  +685.7  +687.1
``s_axi_*`` inputs, hold        +65.1   +62.2   +58.2   +55.4
``s_axi_*`` outputs, setup      +852.9  +818.5  +810.9  +774.3
``s_axi_*`` outputs, hold       +143.2  +111.5  +145.1  +115.5
``scan_in``, setup              +43.1   +46.5   +46.1   +46.8
``scan_in``, hold               +63.3   +59.8   +93.3   +90.4
``scan_out``, setup             +47.3   +19.3   +25.2   +4.3
``scan_out``, hold              +86.8   +73.7   +48.6   +33.2
==============================  ======  ======  ======  ======

The same comparison at FF is given below (ps).

==============================  ======  ======  ======  ======
Ports and check                 T25     T25     T27     T27
                                flat    views   flat    views
==============================  ======  ======  ======  ======
``status_*`` inputs, setup      +220.3  +221.0  +225.5  +226.1
``status_*`` inputs, hold       +19.5   +16.8   +36.8   +35.0
``status_ready``, setup         +306.3  +281.8  +245.1  +217.5
``status_ready``, hold          +71.2   +53.1   +119.5  +97.0
``grant_*``, setup              +270.6  +259.1  +292.0  +280.0
``grant_*``, hold               +40.9   +35.4   +18.0   +10.8
``s_axi_*`` inputs, setup       +889.4  +891.9  +905.6  +907.5
``s_axi_*`` inputs, hold        +22.9   +20.4   +18.2   +15.7
``s_axi_*`` outputs, setup      +995.7  +974.8  +975.9  +953.6
``s_axi_*`` outputs, hold       +65.4   +48.0   +69.5   +48.1
``scan_in``, setup              +236.0  +238.8  +217.4  +216.8
``scan_in``, hold               +20.0   +16.9   +36.4   +33.9
``scan_out``, setup             +231.9  +220.0  +263.0  +251.0
``scan_out``, hold              +33.3   +21.6   +20.4   -2.3
==============================  ======  ======  ======  ======

The views of T27 fail the comparison on one port group::

    pins: 1759 signal pins agree with the layout
    mismatch fast scan_out hold: view -2.3, flat 20.4
    VIEWS FAIL: 28 port groups compared, 1 mismatches

The views written from T25 had passed it with no mismatch.

5 Diagnosis
===========

The views of T27 agree with the flat top on the inputs within 3 ps, and are
7 to 38 ps worse on the outputs, as those of T25 were (3.5 ps and 5 to
34 ps). The failing group is the hold of ``scan_out[163]`` at FF, which in
the functional mode carries the last flop of top chain 163
(``u_status_ingress.port[0].data_voq[0]``). The two paths differ as follows.

==========================================  ======  ======
Hold of ``scan_out[163]`` at FF (ps)        Flat    Views
==========================================  ======  ======
Data arrival at the port                    348.3   350.3
Late clock arrival at the reference         344.6   344.6
register (views: in the output delay)
Hold uncertainty                            8.0     8.0
Clock reconvergence credit                  -24.7   0.0
Required time                               327.9   352.6
Slack                                       +20.4   -2.3
==========================================  ======  ======

The launching register and the reference register
(``u_grant_counters.counter[48].count[0]``) share the clock path up to
``clkbuf_leaf_8_clk``, and the flat top takes back its early and late
difference, 24.7 ps. No view can hold that credit, since it depends on the
register at the far end of the SDC's budget. The other 2.0 ps is the later
arrival through the view's arc and its clock driver. The same two parts
explain the setup differences at SS: 17.6 ps of credit and 3.3 ps of arrival at
``scan_out[103]`` (+25.2 against +4.3 ps), 34.5 and 3.4 ps at
``grant_input[54]`` (+157.2 against +119.4 ps). At T25 the flat hold of
the same group had 33.3 ps, more than the credit. At T27 it has 20.4 ps,
less than the credit, so the views' pessimism now crosses zero.

The views thus err on the safe side at every output, and the flat top
remains the figure of record. The failure is the comparison's rule on a
negative view slack, not a difference between the views and the layout. A
chip that times the block from these views at FF, with its tree balanced to
the reference register as the check assumes, will see -2.3 ps at
``scan_out[163]``. The integration notes list it as an open item.

The top's SDC picks its reference register when it is read. The script
reads it before the parasitics, as the routed reports do, and the flat
session's worst slacks are those of the routed reports of T27.

6 Not checked
=============

The typical corner and the shift mode were not compared, and the tile's
views were not checked against the flat tile. The insertion delay was
measured at SS and FF only. The GDS and SPEF files of the views were not
loaded. The flat sessions read the parasitics of T27 itself. The views in
``build/handoff`` were not checked, and the check has to be run again on
the views that the release run copies there.
