.. --------------------------------------------------------------------------
.. spec.rst
.. Packet-mode DRRM scheduler specification
.. --------------------------------------------------------------------------

#######################
Scheduler specification
#######################

1 Function
==========

The scheduler matches the 64 inputs of a router fabric to its 64 outputs once
every slot of 10 ``clk`` cycles. It runs single-iteration dual round-robin
matching (DRRM) with exhaustive service. Each free input requests one
eligible VOQ in round-robin order, each free output grants one requester, and
a matched pair holds until the last cell of its packet has been granted.

The number of scheduling classes is the parameter ``CLASSES`` (1 to 3) of
both levels. Class 0 has strict priority over class 1, and class 1 over
class 2. Class fields are two bits wide at every setting.

The block is built as eight copies of one hardened tile (``sched_tile``) and
a top level (``sched_top``). Tile k owns inputs and outputs 8k to 8k+7.

1.1 State
---------

The state below defines the function. Pointers and ages count ports modulo
64. Every item is cleared by the core reset.

=====================  ==========================================================
State                  Meaning
=====================  ==========================================================
``ne[i][c][o]``        VOQ (i, o) of class c is non-empty
``last[i][c][o]``      the head cell of that VOQ is the last of its packet
``rptr[i][c]``         request pointer of input i in class c
``gptr[o][c]``         grant pointer of output o in class c
``hold[i]``            input i holds its match
``busy[o]``            output o is held
``copy[o]``            the last slot's grant of output o: valid, class, input
``aged[o][c][i]``      input i is aged at output o in class c
``refused[o][c][i]``   input i requested o in class c and lost since the last
                       visit of o
``granted[o][i]``      o granted i, in any class, since the last visit of o
``age[c][o][i]``       4-bit age, held in class c's SRAM, row o
=====================  ==========================================================

1.2 Matching in one slot
------------------------

**Request.** A free input (hold low) considers each VOQ eligible that is
non-empty and whose output is not busy. It takes the lowest class with an
eligible VOQ, and in that class the first eligible output at or after
``rptr[i][c]``, counting upwards and wrapping. A held input sends no request.

**Decode.** Each output collects the requests that name it, keeps only those
of the lowest class present, and marks the kept requesters whose aged bit is
set in that class.

**Grant.** A busy output grants ``copy[o]`` again, with its class. A free
output with requests grants the first aged requester at or after
``gptr[o][c]`` if any requester is aged, else the first requester at or after
``gptr[o][c]``. A new grant (not a re-grant) moves ``gptr[o][c]`` to one past
the granted input. Every grant clears ``aged[o][c][i]`` for the granted
input, sets ``granted[o][i]``, and sets ``refused[o][c][j]`` for every
other requester j that was kept.

**Accept.** Each input that was granted moves ``rptr[i][c]`` to one past the
granted output. It holds if its VOQ is non-empty and the head cell is not
last. If the VOQ is non-empty and the head cell is last, the tile clears
``ne``. An input whose request was refused because its output granted a
higher class (a lower class number) also moves ``rptr[i][c]`` one past that
output. An input refused in its own class keeps its pointer.

**Busy.** At the end of the slot ``busy[o]`` is set when this slot's grant
of output o is valid and the granted input holds. ``copy[o]`` keeps that
grant for the next slot's re-grant. ``copy`` is state of the function: a tile
keeps the part of it that it reads (section 2.2).

Every grant is accepted, because each input requests one output at most, so a
grant is a match. The outputs show it for one cycle.

1.3 Ageing
----------

Each class has one SRAM of 64 rows of 256 bits. Row o holds a 4-bit age for
each of the 64 inputs at output o. A sweep visits one row in each slot in
which it runs. A full sweep takes 67 slots: rows 0 to 63 in order, then three
slots without a visit. 67 is prime, so visits do not fall on the same phase
of a round-robin rotation each time.

At a visit of output o in class c, the tile that owns o sends the refusal
mask ``refused[o][c] & ~granted[o]`` and then clears ``refused`` and
``granted`` of o in every class. The top computes each input's new age:

* zero if the mask bit is clear, or if this slot's grant of o names the
  input in class c;
* otherwise the old age plus one, saturating at 15.

The new row is written back. The aged row is every input whose new age is at
least ``AGE_LIMIT`` (none while ``AGE_LIMIT`` is 0). It replaces
``aged[o][c]`` in the owning tile.

So an input ages by one at each visit of o at which it has been refused at o
since the last visit and not granted there. An input served at least once
between visits returns to zero, and an input that stopped requesting does
not age.

After a core reset the SRAM content is unknown. The sweep first runs a
clearing pass of 64 slots that writes zeros to rows 0 to 63 in turn and
sends an aged row of zeros for each. No refusal mask is taken then, and
``refused`` and ``granted`` keep their bits until the first visit of each
output. The sweep then goes on with row 0.

The sweep runs in slot s when a row of any class holds a non-zero age after
the write of slot s-1, or when a request was sent in one of slots s-67 to
s-1. Otherwise it stops, with every SRAM disabled, and continues from the
same place when it runs again.

1.4 Counters
------------

Each output has a 32-bit grant counter, which counts the slots in which the
output showed a grant. The counters are read and cleared over AXI4-Lite.

1.5 SRAM test
-------------

Writing ``BIST_CONTROL`` starts a March C- test of every SRAM, with words of
all zeros and all ones: up (w0); up (r0, w1); up (r1, w0); down (r0, w1);
down (r1, w0); up (r0). The test takes the SRAMs from the sweep at the next
slot boundary and holds them until it ends. Each SRAM's fail bit is set on
any read that differs from the expected word. The test makes one SRAM
access a cycle, 640 in all, from that boundary. Since the last element reads
zeros, every age is zero at the end, and the sweep, or its clearing pass,
continues from the row at which the test took the SRAMs.

2 Slot pipeline
===============

The request-grant loop is a fixed pipeline of ten phases, t0 to t9, which
repeats every slot. Phases are counted alike in the top and the tiles.

=====  =========  ===========================================================
Phase  Where      Work, registered at the end of the phase
=====  =========  ===========================================================
t0     tile       request arbitration of each free input; the request beat
                  is loaded into the tile's spine output register, with the
                  destination-tile hit bits
t1     top        spine column registers capture the request beat; the
                  request hit flag of each tile is registered with it; the
                  owning tile of a visited output loads the class 0 mask
t2     tile       spine input register captures the request beat (gated by
                  ``spine_request_hit``); top captures the class 0 mask;
                  tile loads the class 1 mask
t3     tile       decode and class select per output; request vectors,
                  class and aged vectors registered; top captures the class
                  1 mask; tile loads the class 2 mask and clears ``refused``
                  and ``granted`` of the visited output where any of their
                  bits is set
t4     tile       grant per output; grant beat loaded into the spine output
                  register; pointers, aged, refused and granted bits updated
t5     top        spine column registers capture the grant beat; the grant
                  any flag is registered with it
t6     tile, top  tiles capture the grant beat into ``copy``; the east grant
                  registers, the counters and the sweep sample it; the sweep
                  reads the visited row of each SRAM
t7     tile       accept: pointers, hold and ``ne`` updated; hold beat
                  loaded into the spine output register; grant ports show
                  the grant; the sweep writes the new row
t8     top        ``busy`` formed from the hold beat at the tile pins and the
                  grant beat still held in the column registers; the column
                  registers capture it as the busy beat; aged row of class 0
                  on the age bus
t9     tile       tiles capture the busy beat into ``busy``; aged row of
                  class 1 on the age bus
=====  =========  ===========================================================

After a core reset, the first cycle in which ``status_ready`` is high is
phase t0 of slot 0, and the phases advance by one each cycle from there.
Slot 0 carries no grant, since updates accepted in it are seen from slot 1
on. The sweep numbers slots from slot 0 as well.

The aged row of class 2 is on the age bus in t0 of the next slot. A tile
takes an aged row at the end of the cycle in which it is on the bus.

The loop closes at t0 of the next slot, which sees this slot's matches. No
stage can be added. A timing fix moves logic between stages or restructures
it.

The masks travel through the tile's spine output register and the column
registers like the beats: a mask of class c is loaded by the tile at the end
of t(1+c), captured by the column register at the end of t(2+c), and by the
sweep at the end of t(3+c).

2.1 Status path
---------------

The status registers at the top's west edge capture each port's update. They
drive the tiles' status inputs directly, and the tile writes its VOQ state
from them at the end of the next cycle. An update at the ports in cycle t8 of
a slot is thus seen by the next slot's request arbitration.

2.2 Beat gating
---------------

Each beat register captures only when its beat can hold something for it.
A tile's spine input register captures the request beat only with
``spine_request_hit``.

Every tile keeps ``copy`` in eight groups, one for each source tile's eight
outputs, each behind its own clock gate. In t6 a group takes the grant beat
when ``spine_grant_any`` is high and bit 9 of the source tile's first lane is
set, and it takes zeros in the t6 after that. A tile loads a group only while
one of its inputs has a target (a request sent in t0 of the slot, or a held
match), except its own group, which it always loads. A tile whose inputs are
idle therefore clocks no group but its own, and that one only when its own
outputs grant.

``copy`` is read in two places. An input reads the lane of its target output
in t7. Its target is set in t0 and stays until the next t0, so the tile had a
target in t6 of the same slot. The target output grants in that slot, since
it either re-grants its held input or has at least this request, so its
group was loaded in t6. The grant arbiters read the tile's own group when
their output is busy, and that group is loaded at every grant of the tile. A
group that a tile skipped while its inputs were idle can hold an old grant,
which is never read. It takes the beat or zeros at the first t6 with a
target. The zero load that follows a grant is not needed for the reads
above, and it keeps the copy equal to this slot's grants in every slot with
a target.

The top forms ``busy`` once for all tiles in t8. Its column registers still
hold the grant beat then, because the grant beat of t5 is the last beat that
they captured. For each output o, ``busy[o]`` is the grant valid bit of lane
o and the hold bit, at the tile pins, of the input that lane o names. The
hold bits are gated with a flag that is high only in t8 of a slot with a
grant, before they fan out to the 64 selects, so the other beats do not
toggle them. The busy beat is loaded into bit 0 of each lane, and the tiles
capture it at the end of t9 into ``busy``.

A tile keeps ``busy`` in eight groups of eight outputs, one for each source
tile. A group can be set only when its tile granted in the slot, which the
beat flags show in t6. The tile registers these flags in t6, and in t8 it
registers the enable of each group: the group's flag, or any bit of the group
that is set and must clear. The flags are clocked in t6 of a slot with a
grant anywhere, and a group only when it is set or must clear, so a tile
clocks none of these registers at idle.

The lane fields of each beat are given in Interface, section 3. The t8
select reads bits 5:0 of each grant lane, bit 0 included, in the cycle whose
end overwrites bit 0 with the busy beat.

Each of the top's four column registers serves two tiles, and each tile's
half captures a beat on its own: when the beat holds anything for that tile,
and at the next beat after one that did, which loads zeros. The column that
the owning tile's mask passes through captures it in both halves, and
captures the next beat too. A half that captures nothing therefore holds
zeros, and the spine shows the current beat, lane for lane. The one
exception is the busy beat, which loads bit 0 of each lane only, so bits 9:1
keep the grant beat through t9 and change once a slot less. A tile's half
takes the busy beat when it took a grant beat in t5, which is the only case
in which a busy bit of its outputs can be set, and takes the next beat after
it too. The flags are read at the tile pins: bit 9 of a tile's lanes in the
request beat and bit 9 of its first lane in the grant beat.

The east grant registers are gated by groups of eight outputs in the same
way: a group loads a grant beat that holds a grant for it, and the next
grant beat after that, so its fields read zero in every grant cycle in which
it shows no grant.

3 Clocks, resets and modes
==========================

============  =============  ========  ===========================================
Clock         Port           Period    Notes
============  =============  ========  ===========================================
``core_clk``  ``clk``        952 ps    SS, 0.63 V, 100 C
``axi_clk``   ``axi_clk``    1904 ps   divided by 2 outside, rising edges aligned
                                       with ``core_clk``, timed as synchronous
shift         both           10 ns     mode ``shift``, ``scan_en`` = 1
============  =============  ========  ===========================================

There are two modes, ``func`` and ``shift``. Uncertainty is 30 ps for setup
and 8 ps for hold, and OCV is 5% in both modes.

Each reset enters a synchronizer (asynchronous assertion, release after two
flops). Two registers follow it, and the second gives the domain's reset, so
that no running flop sees the asynchronous edge through a single stage. Every
other flop uses that synchronous reset, since no scan flop of the kit has an
asynchronous reset. The tiles get the core reset from one more register in
the top, and each tile registers it once more. A reset forces every clock
gate of its domain open. ``test_mode`` bypasses the synchronizers.

The minimum reset length follows from this chain. In the core domain the
assertion passes the synchronizer at once and then two top registers, the
top's tile reset register and the tile's own reset register. The gate enable
register then opens, and one gated edge resets the flops: seven edges in
all. Twelve cycles leave five for margin. In the AXI domain the same count
without the tile stages gives five edges, and eight ``axi_clk`` cycles are
required.

The AXI block is in the ``axi_clk`` domain. The counters and all matching
state are in the core domain. Paths between the two domains are timed as
synchronous. Commands from AXI registers to the core domain are pulses of
one ``axi_clk`` cycle, which the core domain takes on their rising edge.

4 Clock gating
==============

Every gate is an integrated clock gate behind the ``clock_gate`` wrapper,
with its test enable on ``scan_en``. An enable is registered one cycle ahead
of the work that it opens, except where a port's valid bit gates its own data
register. The phase counters and the reset registers stay ungated. The status
valid flops hang on one gate for each group of eight ports, which is open
while any valid bit of the group arrives or is held, and the data bits of each
status register are gated by their valid bit behind that gate. Each tile's VOQ state is gated per input by that input's update valid or
its own clear. Beat registers are gated as section 2.2 says.

The tile's clock pin drives one root buffer, placed at the pin, and every
gate, tree buffer and ungated register of the tile hangs on its output.
The tile's timing view counts its minimum period at the largest slew that
its clock pin allows, and the buffer keeps that slew common to launch and
capture.

Each tile has three root gates behind that buffer, over its input side, its
output side and its busy map. Their enables are formed from registers that
sit near the clock pin or whose paths leave ample time, because a gate at
the root of the tree sees the clock early. The table below gives what hangs
on each root and the terms of its enable. A root is open at least while a
gate or an enable register behind it can change, so that a tile whose ports
carry no traffic stops the side roots in every cycle and the busy map root
outside t6, t8 and t9. The VOQ gates, whose enables come from the status
valid inputs, and the enable registers of the request arbiters and of the
request register stay on the tile's clock.

=================  ==========================================  ==========================================
Root gate          Behind it                                   Enable
=================  ==========================================  ==========================================
``u_input_gate``   the eight request arbiters' gates and the   tile reset, any arbiter enable, any clear
                   VOQ state's eight clear enable registers    enable, t6 with any target
``u_output_gate``  the eight grant arbiters (gates and         tile reset, any grant enable, the request
                   enable registers) and the request           register's enable, t3 with a request beat
                   register's gate
``u_map_gate``     the busy map's 18 gates (grant copy         tile reset, t6, t8, any busy enable
                   groups, grant seen, busy enable, busy
                   groups)
=================  ==========================================  ==========================================

4.1 Spine output register
-------------------------

A tile's spine output register always shows the beat of its phase exactly:
lanes that carry nothing are zero. It is loaded in t0, t4 and t7, and in
t1 to t3 in the tile that owns a visited output, whenever the new content
or the present content is non-zero. An idle tile therefore clocks none of
it, and the column register of two idle tiles captures no beat (section
2.2).

5 Tile port budgets
===================

The tile's port budgets split each register-to-register path between the
top and the tile. The top's part is the wire from a top register to the
tile's pin, which is longest for the easternmost column (about 400 um of
spine from the west-edge status registers, and about 350 um from a column
register to the farthest tile). Buffered on M4 and M6, such a wire takes
about 250 to 300 ps at the slow corner, and the launching register about
50 ps more. The budgets below leave the tile about 370 ps after a 550 ps
input delay, enough for the status decode into the VOQ gates. The 64:1 busy
select lies in the top, between the tiles' hold bits and the column
registers, and the top's flat timing covers it.

=======================================  ==========  =========================
Ports                                    Delay (ps)  Reason
=======================================  ==========  =========================
``status_*`` inputs                      550         top wire from the west
                                                     edge
``spine_in``, flags, ``slot_start``      550         column register to the
                                                     farthest tile
``visit_*``, ``age_mask`` inputs         550         sweep under column 3 to
                                                     the farthest tile
``age_valid``, ``age_class``,            500         the same wire, and the
``age_output`` inputs                                aged rows' gate at the
                                                     tile's clock pin
``reset`` input                          750         registered again inside
                                                     the tile
``tile_id`` input                        0           tied in the top
``spine_out`` output                     550         to the column registers,
                                                     through the busy select
                                                     for bit 0
=======================================  ==========  =========================

The minimum input and output delays are zero, so hold is met inside the
tile whatever the top's wires add. The floorplan and its sizes are given in
the floorplan document.
