.. --------------------------------------------------------------------------
.. interface.rst
.. Ports, registers and timing windows of the scheduler
.. --------------------------------------------------------------------------

#########
Interface
#########

1 Top-level ports
=================

The block has the ports listed below. Port p of a bus occupies bits
``[w*p+w-1 : w*p]``, where w is the width of one port's field.

=================  =====  ===  =====  =========================================
Port               Width  Dir  Clock  Function
=================  =====  ===  =====  =========================================
``clk``            1      in   --     core clock, 952 ps
``rst_n``          1      in   --     core reset, active low, asynchronous
``axi_clk``        1      in   --     AXI clock, 1904 ps, rising edges aligned
                                      with ``clk``
``axi_rst_n``      1      in   --     AXI reset, active low, asynchronous
``status_valid``   64     in   clk    update valid, one bit a port
``status_class``   128    in   clk    class of the updated VOQ
``status_voq``     384    in   clk    output port of the updated VOQ
``status_set``     64     in   clk    new non-empty bit of the VOQ
``status_last``    64     in   clk    head cell of the VOQ ends its packet
``status_ready``   1      out  clk    updates are accepted
``grant_valid``    64     out  clk    output port is matched in this slot
``grant_class``    128    out  clk    class of the matched VOQ
``grant_input``    384    out  clk    input port matched to the output
``s_axi_*``        --     --   axi    AXI4-Lite slave, 12-bit address,
                                      32-bit data
``scan_en``        1      in   --     scan shift enable, also opens every
                                      clock gate
``test_mode``      1      in   --     bypasses the reset synchronizers
``scan_in``        180    in   --     scan chain inputs
``scan_out``       180    out  --     scan chain outputs
=================  =====  ===  =====  =========================================

The AXI4-Lite ports are ``s_axi_awvalid``, ``s_axi_awready``,
``s_axi_awaddr[11:0]``, ``s_axi_awprot[2:0]``, ``s_axi_wvalid``,
``s_axi_wready``, ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``,
``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp[1:0]``, ``s_axi_arvalid``,
``s_axi_arready``, ``s_axi_araddr[11:0]``, ``s_axi_arprot[2:0]``,
``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rdata[31:0]`` and
``s_axi_rresp[1:0]``. The protection inputs are not used.

Scan chain j of tile k uses ``scan_in[20*k+j]`` and ``scan_out[20*k+j]``.
The top's own chain j uses bit 160+j.

2 Tile ports
============

Every tile instance ``u_tile_k`` (k = 0 to 7) has the ports below. All are
timed on ``clk``. Tile k owns input and output ports 8k to 8k+7. Local port m
of the tile is global port 8k+m.

=====================  =====  ===  ===============================================
Port                   Width  Dir  Function
=====================  =====  ===  ===============================================
``clk``                1      in   core clock
``reset``              1      in   synchronous reset, active high, registered
                                   in the top
``tile_id``            3      in   k, tied in the top
``slot_start``         1      in   high in phase t9, the next cycle is t0
``status_valid``       8      in   from the top's status registers
``status_class``       16     in
``status_voq``         48     in
``status_set``         8      in
``status_last``        8      in
``spine_in``           640    in   spine bus, 64 lanes of 10 bits
``spine_request_hit``  1      in   high with a request beat that holds a
                                   request for one of this tile's outputs
``spine_grant_any``    1      in   high with a grant beat that holds any grant
``spine_out``          80     out  this tile's lane group, lanes 8k to 8k+7
``visit_valid``        1      in   the sweep visits an output in this slot
``visit_output``       6      in   the visited output
``age_valid``          1      in   aged row valid
``age_class``          2      in   class of the aged row
``age_output``         6      in   output of the aged row
``age_mask``           64     in   inputs that are aged at that output
``scan_en``            1      in   scan shift enable
``scan_in``            20     in   scan chain inputs
``scan_out``           20     out  scan chain outputs
=====================  =====  ===  ===============================================

3 Lane formats
==============

A spine lane has 10 bits. Lane l occupies ``spine_in[10*l+9 : 10*l]``. The
beats of a slot use the lanes as follows. The top forms the busy beat from
the grant beat and the tiles' hold beats, so the tiles send a hold beat and
receive a busy beat in its place.

============  ==================================================================
Beat          Lane l
============  ==================================================================
request       input l: bit 8 valid, bits 7:6 class, bits 5:0 requested output.
              Bit 9 of lane 8k+m is set when tile k sends a request to an
              output of tile m.
grant         output l: bit 8 valid, bits 7:6 class, bits 5:0 granted input.
              Bit 9 of lane 8k is set when any lane of tile k holds a grant.
hold          ``spine_out`` only, input l: bit 0 is set when input l holds its
              match. Other bits are zero.
busy          ``spine_in`` only, in place of the hold beat, output l: bit 0
              is ``busy[l]``. Bits 9:1 keep the grant beat's values, and a
              tile reads only bit 0 of this beat.
mask          bits 63:0 of the owning tile's lane group carry the refusal mask
              of the visited output, one bit an input.
============  ==================================================================

4 Status updates
================

An update is valid for one cycle. It sets the state of one VOQ, named by the
input port p, ``status_class`` and ``status_voq``. ``status_set`` is the VOQ's
new non-empty bit and ``status_last`` tells whether the head cell of the VOQ
is the last cell of its packet. ``status_last`` is ignored when
``status_set`` is low. An update with a class at or above ``CLASSES`` is
ignored. Updates are dropped in every cycle in which ``status_ready`` is low.

The link layer must follow these rules.

1. It reports a VOQ as non-empty only when the VOQ's head packet is stored
   completely, and it never clears a VOQ in the middle of a packet except to
   flush it.
2. It sends an update only when its own view of the VOQ changes. Sending the
   state that the scheduler already holds is allowed, but never in the cycle
   in which that VOQ is granted or in the cycle before. The report of a new
   head after a granted last cell is not such a repeat, since the tile clears
   the VOQ.
3. After each grant it reports the VOQ's new head within the windows of
   section 5.
4. After ``status_ready`` rises it reports every non-empty VOQ again.

When the scheduler grants the last cell of a packet, the tile clears the
VOQ's non-empty bit itself. The link layer then reports the VOQ as non-empty
again, with the new head's last bit, only if cells remain.

5 Timing windows
================

Windows are counted in ``clk`` cycles from cycle G, the cycle in which
``grant_valid`` shows a grant. An update that is at the ports in cycle X
(with ``status_ready`` high) is written to the VOQ state at the end of cycle
X+1.

=========================================  ====================================
Event                                      Updates that it sees
=========================================  ====================================
Next slot's request arbitration (G+3)      at the ports up to cycle G+1
Next slot's accept and hold decision       at the ports up to cycle G+8
(G+10)
The tile's own clear of a granted last     written at the end of cycle G
cell
=========================================  ====================================

So a link layer that registers the grant and answers in the next cycle
(G+1) keeps a VOQ of one-cell packets matched in every slot. For a held pair,
the new head's last bit must reach the ports by cycle G+8, or the next accept
uses the old one.

The outcome of updates that meet on one VOQ is as follows.

=======================================================  =====================
Case                                                     Outcome
=======================================================  =====================
Two updates to one VOQ in successive cycles              the later one stands
An update written in the same cycle as the tile's own    the clear stands and
clear of that VOQ (at the ports in cycle G-1)            the update is lost
An update at the ports in cycle G                        written after the
                                                         clear, so it stands
A clear from the link layer after the slot's request     the slot's grant still
arbitration (G-8 to G-2)                                 appears; the link
                                                         layer sends no cell
                                                         and the pair is not
                                                         held
A clear of a held VOQ                                    the pair is released
                                                         at the next accept
=======================================================  =====================

6 Grants
========

A grant is indexed by output port. For one cycle in every slot in which
output o is matched, held pairs included, ``grant_valid[o]`` is high,
``grant_input`` names the input and ``grant_class`` the class. The east
registers load every output's fields from each grant beat, so in a cycle in
which any output shows a grant, the outputs without one show zero in
``grant_input`` and ``grant_class``. In every other cycle the fields keep
their values, and they are zero after a core reset. The input then
sends the head cell of VOQ (o, class) in the cell time that the grant
belongs to. Successive slots' grants are 10 cycles apart.

7 Resets
========

Both resets are asynchronous inputs and must stay low for at least the
minimum length below. Each is released synchronously to its own clock.

=============  ======================  ===========================================
Reset          Minimum length          What a reset of this domain alone does
=============  ======================  ===========================================
``rst_n``      12 ``clk`` cycles       clears all matching state, pointers, ages,
                                       counters and the grant outputs, cuts any
                                       packet in progress, stops BIST and starts
                                       the sweep's clearing pass. ``status_ready``
                                       falls. The AXI block holds ``awready`` and
                                       ``arready`` low, and the registers keep
                                       their values.
``axi_rst_n``  8 ``axi_clk`` cycles    returns the AXI block and its registers to
                                       their reset values and drops any transfer
                                       in progress. Matching goes on, with the
                                       reset value of the age limit.
=============  ======================  ===========================================

When ``rst_n`` falls, the core domain's reset is asserted at the second
``clk`` edge after it. ``status_ready`` is low from the cycle that follows
that edge. ``awready``, ``wready`` and ``arready`` fall at the first
``axi_clk`` edge at or after the first ``clk`` edge after ``rst_n`` falls,
so no address handshake is taken after the second ``clk`` edge until the
reset ends. Where the first ``clk`` edge is not an ``axi_clk`` edge, a
handshake can still be taken at the second, the edge at which the core
domain's reset rises. A command to the core domain taken there
(``CONTROL``, ``BIST_CONTROL``) has no effect, and its response is OKAY. A
transfer that the master holds pending through the reset is taken after it.
A grant can still appear at the first and second ``clk`` edges after
``rst_n`` falls, and the link layer may use or ignore it.

Counting the cycle that follows the first ``clk`` edge at which ``rst_n``
is seen high as cycle 1, ``status_ready`` is low in cycles 1 to 6 and first
high in cycle 7, which is phase t0 of slot 0. The
first grants can appear 9 cycles after the first update is accepted.

A write whose handshake is done before ``axi_rst_n`` falls is carried out,
and its response is lost. A write that the slave has not yet taken has no
effect. An AXI reset alone leaves the grant counters and ``BIST_STATUS`` as
they are, since they belong to the core domain, and a running test goes on.

8 AXI4-Lite slave
=================

The slave takes a write when both the address and the data are valid, and
raises ``awready`` and ``wready`` together for one cycle. It has one write
and one read outstanding at most. Every response is OKAY. ``awready`` and
``arready`` stay low while either domain is in reset. A write changes only
fields in bytes whose ``wstrb`` bit is set.

The register map is below. Reads of unlisted addresses return zero, and
writes to them are ignored. Address bits 1:0 are ignored. Write-only
registers, and bits outside the listed fields, read as zero, and writes to
those bits are ignored.

======  ================  ======  ==========  ==================================
Offset  Name              Access  Reset       Fields
======  ================  ======  ==========  ==================================
0x000   ``ID``            RO      0x4452524D  identification
0x004   ``PARAMS``        RO      --          7:0 ports (64), 9:8 ``CLASSES``
0x008   ``CONTROL``       WO      0           bit 0: write 1 to clear every
                                              grant counter. The counters
                                              clear at the first ``clk``
                                              edge after the write's
                                              handshake
0x00C   ``AGE_LIMIT``     RW      4           3:0 age at which an input is
                                              aged; 0 turns ageing off
0x010   ``BIST_CONTROL``  WO      0           bit 0: write 1 to start the SRAM
                                              test
0x014   ``BIST_STATUS``   RO      0           bit 0 busy, bit 1 done, bit 4+c
                                              fail of class c's SRAM
0x100   ``GRANT_COUNT``   RO      0           one word a port, at 0x100 + 4p:
                                              grants of output p, wrapping at
                                              2^32
======  ================  ======  ==========  ==================================

The outcome of requests that meet on one register or resource is as follows.

=======================================================  =====================
Case                                                     Outcome
=======================================================  =====================
A read of ``GRANT_COUNT`` in the cycle of an increment   either value; the
                                                         order is free
A counter clear in the cycle of an increment             the counter is zero
A write of ``AGE_LIMIT`` during a visit                  the new limit applies
                                                         from the next visit
                                                         that samples it;
                                                         either is allowed
A BIST start while BIST runs                             ignored
A read of ``BIST_STATUS`` taken at or after the start's   busy until the test
write handshake                                          ends
A read of ``BIST_STATUS`` after the test                 done stays set until
                                                         the next start or a
                                                         core reset
BIST against the sweep                                   BIST starts at the
                                                         next slot boundary
                                                         and owns both SRAMs
                                                         until it ends; no
                                                         visit happens then.
                                                         It ends with every
                                                         age zero.
=======================================================  =====================
