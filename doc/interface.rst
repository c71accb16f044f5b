.. ============================================================================
.. interface.rst: ports, registers and protocols of Holzminden-FTQ
.. ============================================================================

======================================
Holzminden-FTQ interface specification
======================================

1. Overview
===========

Holzminden-FTQ takes fetch blocks from the branch predictor, requests their
64-byte lines from the instruction cache, holds the lines in a 16 KB line
buffer and sends decode one packet of up to eight instructions per cycle. This
document gives everything that is seen at the ports and in the test registers,
fully enough to verify the design from. The top level is ``ftq_top``. The bank
partition ``ftq_bank`` is described in section 9.

All transfers on ``clk`` are sampled at its rising edge. A transfer takes
place in a cycle in which both valid and ready are high. "Cycle t" means the
clock period that ends with the edge that samples the signal. Addresses are
byte addresses. A parcel is 16 bits. A parcel whose two low bits are ``11``
starts a 32-bit instruction, and any other parcel is a 16-bit instruction.

2. Clocks and resets
====================

The three clocks are asynchronous to each other.

=============  ==========  ==============================================
Clock          Frequency   Logic
=============  ==========  ==============================================
``clk``        900 MHz     everything except the ring and the TAP
``ring_clk``   100 MHz     configuration ring (``clk`` while ``test_mode``)
``tap_tck``    25 MHz      TAP controller
=============  ==========  ==============================================

``rst_n`` and ``ring_rst_n`` are active low and synchronous to their own
clocks. The TAP has no reset pin and is reset by its Test-Logic-Reset state
(five ``tap_tck`` cycles with ``tap_tms`` high). At power-up the test
controller must take the TAP through Test-Logic-Reset before it releases
``rst_n``, because an MBIST start request left in the TAP's power-up state
would otherwise start a run.

The effects of each reset alone are listed in the following table.

====================  ===========================================================================
Reset                 Effect
====================  ===========================================================================
``rst_n``             Queue, packet pipeline, request queue and line buffer are emptied (every
                      row free). The epoch, the next tag and the commit pointer return to 0. The
                      core takes the ring's current shadow word as after an update. Eight credits
                      are granted again. The ring and the TAP keep their state. MBIST done is
                      cleared, and the pass bits are kept.
``ring_rst_n``        The ring's shift and shadow registers take their defaults, and the core
                      takes the default word as a new update (section 7).
                      Traffic continues.
Test-Logic-Reset      The instruction register takes IDCODE. An MBIST start request that the core
                      has not yet acknowledged is withdrawn. MBIST status is kept.
====================  ===========================================================================

``rst_n`` is sampled by a register at the west edge and reaches every unit
of the top and every bank through two more register stages, so the whole
block enters and leaves reset three cycles after the pin. A reset pulse must
be at least three cycles long, so that the block's neighbours are themselves
in reset while the block still runs. In the table below, ``rst_n`` is first
low in cycle t and first high again in cycle u, with u at least t+3.

===============  ==============================================================================
Cycles           Ports
===============  ==============================================================================
t to t+2         Normal operation. Transfers in these cycles take place on the ports, and the
                 reset then discards their effect inside the block.
t+3 to u+2       In reset. ``bp_ready``, ``dec_valid``, ``ic_req_valid`` and
                 ``ic_fill_credit`` are low, and every input transfer is ignored.
u+3              Out of reset. ``bp_ready`` is high, so a fetch block can be transferred, and
                 the first of the eight credit pulses is sent.
===============  ==============================================================================

A redirect or commit sampled before cycle u+3 has no effect after the reset,
and one sampled in cycle u+3 or later acts. The predictor, the instruction
cache, decode and the back end are reset by the same ``rst_n``. They keep no
block, request, credit, packet or tag from before the reset, ignore the
block's outputs while ``rst_n`` is low, and must be out of reset by cycle
u+3, in which the first credit pulse comes.

``ring_rst_n``, ``ring_shift``, ``ring_update`` and ``ring_in`` pass through
three register stages on the ring clock in the same way (section 7.1). While
the ring's registered reset is low, the registered ``ring_shift`` and
``ring_update`` are ignored.

3. Port list
============

The ports of ``ftq_top`` are listed below with the edge on which they are
placed. Every output that carries a transfer is driven from a flop.

3.1 Predictor (west)
--------------------

==================  =====  =========  ==========================================================
Port                Dir    Width      Description
==================  =====  =========  ==========================================================
``bp_valid``        in     1          fetch block valid
``bp_ready``        out    1          a block can be accepted in this cycle
``bp_start``        in     [47:1]     virtual address of the block's first byte
``bp_page``         in     [47:12]    physical page of the block
``bp_fallthrough``  in     [4:0]      block length in parcels, 1 to 16
``bp_taken``        in     1          the block ends in a predicted-taken branch
``bp_taken_slot``   in     [3:0]      parcel index of the taken branch's first parcel
==================  =====  =========  ==========================================================

3.2 Instruction cache (north)
-----------------------------

==================  =====  =========  ==========================================================
Port                Dir    Width      Description
==================  =====  =========  ==========================================================
``ic_req_valid``    out    1          line request valid, held until accepted
``ic_req_ready``    in     1          the cache accepts the request
``ic_req_line``     out    [47:6]     physical line address
``ic_req_id``       out    [7:0]      request id {pair[1:0], row[5:0]}
``ic_req_epoch``    out    [1:0]      epoch of the request
``ic_fill_valid``   in     1          fill beat valid
``ic_fill_beat``    in     1          0 for bytes 0 to 31 of the line, 1 for bytes 32 to 63
``ic_fill_id``      in     [7:0]      id of the request
``ic_fill_epoch``   in     [1:0]      epoch of the request
``ic_fill_data``    in     [255:0]    half-line, byte k at bits [8k+7:8k]
``ic_fill_error``   in     1          the cache marks this beat as bad
``ic_fill_credit``  out    1          one fill credit returned in this cycle
==================  =====  =========  ==========================================================

3.3 Decode (south)
------------------

==================  =====  =========  ==========================================================
Port                Dir    Width      Description
==================  =====  =========  ==========================================================
``dec_valid``       out    1          packet valid
``dec_ready``       in     1          decode accepts the packet
``dec_pc``          out    [47:1]     virtual address of slot 0
``dec_instr``       out    [255:0]    slot i at bits [32i+31:32i], a 16-bit instruction in the low half with the high half zero
``dec_slot_valid``  out    [7:0]      slots 0 to n-1 valid, contiguous from slot 0
``dec_rvc``         out    [7:0]      slot i holds a 16-bit instruction
``dec_fault``       out    [7:0]      slot i has a fault (section 5.5)
``dec_block_tag``   out    [7:0]      tag of the packet's fetch block
``dec_taken``       out    1          last packet of a block that ends in a predicted-taken branch
==================  =====  =========  ==========================================================

Three values are free: the design may drive any value, and decode must not
rely on them. They are ``dec_rvc[0]`` of a malformed block (section 4.1), the
upper 16 bits of a slot that holds a lone parcel with a fault (section 5.4)
and ``dec_pc`` of a packet with no valid slot.

3.4 Back end (east)
-------------------

===========================  =====  ======  ====================================================
Port                         Dir    Width   Description
===========================  =====  ======  ====================================================
``be_redirect_valid``        in     1       redirect: discard the queue and the packet pipeline
``be_redirect_invalidate``   in     1       with a redirect, also invalidate the line buffer
``be_redirect_tag``          in     [7:0]   tag of the youngest block that the back end keeps
``be_commit_valid``          in     1       the oldest uncommitted block is committed
===========================  =====  ======  ====================================================

3.5 Ring, TAP and test (west)
-----------------------------

===========================  =====  =========  ==========================================================
Port                         Dir    Width      Description
===========================  =====  =========  ==========================================================
``ring_clk``                 in     1          ring clock
``ring_rst_n``               in     1          ring reset
``ring_shift``               in     1          shift the ring by one stage
``ring_update``              in     1          copy the ring into its shadow word
``ring_in``                  in     1          serial input
``ring_out``                 out    1          serial output
``tap_tck``                  in     1          test clock
``tap_tms``                  in     1          test mode select
``tap_tdi``                  in     1          test data in
``tap_tdo``                  out    1          test data out, changes on the falling edge of ``tap_tck``
``tap_tdo_en``               out    1          ``tap_tdo`` is active, high only in Shift-IR and Shift-DR
``tap_idcode_version``       in     [3:0]      IDCODE version field, tied by the chip
``tap_idcode_manufacturer``  in     [10:0]     IDCODE manufacturer identity field, tied by the chip
``scan_en``                  in     1          scan shift enable
``test_mode``                in     1          test mode
``scan_in``                  in     [39:0]     scan chain inputs
``scan_out``                 out    [39:0]     scan chain outputs
``clk``                      in     1          core clock (south, centre)
``rst_n``                    in     1          core reset
===========================  =====  =========  ==========================================================

4. Fetch blocks and tags
========================

4.1 Block rules
---------------

A block covers the bytes from its start S to S + 2 x ``bp_fallthrough``,
with the physical address {``bp_page``, ``bp_start[11:1]``, 0}. A block is at
most 32 bytes, lies in one 4 KB page, and so lies within two consecutive
32-byte half-lines, its windows. It ends on an instruction boundary, except
that a block which ends exactly at its page's end may end in the first parcel
of a 32-bit instruction (section 5.4). When ``bp_taken`` is high, the taken
branch starts at parcel ``bp_taken_slot``, or in the block before when it is
joined across a page end (section 5.4), and is the block's last instruction.
Only the lines that hold the block's bytes are looked up and requested.

A block is malformed when ``bp_fallthrough`` is 0 or above 16, when it
crosses its page (``bp_start[11:1]`` + ``bp_fallthrough`` above 2048), or
when ``bp_taken`` is high with ``bp_taken_slot`` not below
``bp_fallthrough``. A malformed block reads no line. It is delivered as one
packet with slot 0 valid, ``dec_fault[0]`` set, ``dec_instr`` zero and
``dec_pc`` equal to the block start, and it takes a tag like any block.

4.2 Tags and commits
--------------------

Each accepted block takes the next tag, counted modulo 256 from 0 after
reset. Every packet of the block carries it on ``dec_block_tag``. The back end
commits blocks in order, one for each cycle with ``be_commit_valid`` high. A
tag counts as uncommitted from the cycle in which its block is transferred on
the ``bp_`` port until the cycle in which its commit is sampled. The top sees
a commit two cycles after it is sampled, through the register stage at the
east edge, so ``bp_ready`` is high in cycle c only when at most 254 tags are
uncommitted at the end of cycle c-1 with the commits sampled in cycles c-2 and
c-1 not yet counted. At most 255 tags are therefore ever uncommitted, and a
tag is never reused inside the back end.

A redirect sampled in cycle t sets the next tag to ``be_redirect_tag`` + 1,
so the first block transferred after cycle t takes that tag.
``be_redirect_tag`` names the youngest block that the back end keeps, which is
the block of the redirecting instruction when that instruction still commits.
When the back end keeps no uncommitted block it gives the tag of the last
committed block (255 when nothing has been committed since reset). A commit in
the same cycle as a redirect is counted first. The uncommitted tags after the
redirect are those from the oldest uncommitted tag (after the commits sampled
up to cycle t) to ``be_redirect_tag``, and the tags of the blocks transferred
after cycle t.

5. Packets
==========

5.1 Normal operation
--------------------

Decode receives the instructions of every block in program order, up to eight
to a packet. A block with up to eight instructions gives one packet, and a
block with more gives two, the first one full. ``dec_pc`` is the address of
slot 0, so the address of slot i is ``dec_pc`` plus the sizes of slots 0 to
i-1. ``dec_taken`` is set on the last packet of a block with ``bp_taken``. A
queue entry is freed when decode accepts its block's last packet.

While the lines of a loop of blocks are resident and ``dec_ready`` is high,
one packet is sent every cycle. A block whose lines are resident and that finds
no older entry waiting for fetch is sent at most 12 cycles after the cycle in
which it is in the west-edge register (the cycle after its transfer), counted to
the cycle in which decode accepts its first packet. A block behind others waits
one cycle for each packet owed ahead of it.

5.2 Backpressure
----------------

``dec_valid`` and the packet stay unchanged while ``dec_ready`` is low. Decode
may hold ``dec_ready`` low for any time. A packet is accepted in the cycle in
which ``dec_valid`` and ``dec_ready`` are both high.

5.3 Redirect
------------

A redirect sampled in cycle t (``be_redirect_valid`` high) discards every
block transferred on the ``bp_`` port in cycles up to and including t, and
keeps every block transferred in cycle t+1 or later. The back-end inputs pass
a register stage at the east edge before they cross the die, and the
predictor's inputs pass one more register stage at the west edge, so that both
sides of the redirect move by the same cycle. Packets accepted by decode in
cycles t+1 and t+2 belong to discarded blocks, and decode must drop them.
``dec_valid`` is low from cycle t+3 until the first packet of a kept block. A
packet accepted in cycle t or earlier is delivered. ``bp_ready`` may be low in
cycles t+1 to t+3. With ``be_redirect_invalidate`` high, every line in the
buffer is invalidated as well (section 6.4).

The cycles around a redirect sampled in cycle t are listed below.

===========  ====================================  ===============================
Cycle        Block transferred on ``bp_``          Packet accepted by decode
===========  ====================================  ===============================
up to t      discarded                             delivered
t+1          kept, first block of the new path     dropped by decode
t+2          kept                                  dropped by decode
t+3 on       kept                                  kept blocks only (``dec_valid``
                                                   low until the first of them)
===========  ====================================  ===============================

5.4 Instructions across a page end
----------------------------------

A 32-bit instruction may start in the last parcel of a page. The block H
that ends at the page end then holds only its first parcel. When H is not
taken, the parcel is held and joined to the first parcel of the next block J,
provided that J is not malformed and starts exactly at H's end. The joined
instruction is slot 0 of J's first packet, with ``dec_pc`` two bytes below J's
start, and it belongs to J's tag. When the joined instruction is J's taken
branch, J gives ``bp_taken_slot`` 0 and its packet has ``dec_taken`` set. If
J starts anywhere else, the held parcel is dropped and J's first slot has
``dec_fault`` set. A redirect drops the held
parcel too. A block that completes no instruction still sends one packet, with
no slot valid and its own tag, so that every block gives at least one packet
and takes one tag. A taken block that ends in an incomplete instruction, and a
block that does so anywhere other than at its page's end, deliver that
instruction's parcel as a last slot with ``dec_fault`` set and ``dec_rvc``
low.

5.5 Faults
----------

``dec_fault[i]`` is set when any parcel of slot i lies in a 32-bit word whose
data parity fails, in a word whose length parity group fails, or in a
half-line whose fill beat had ``ic_fill_error`` set. The first read of such a
half-line marks its row for replacement, and the line is requested again
after the next redirect.

6. Line protocol
================

6.1 Requests
------------

A request carries the line address, the id {pair, row} of the row reserved for
the line and the current epoch. ``ic_req_valid`` stays high and the request
unchanged until ``ic_req_ready`` is high. The top has at most one outstanding
request for each id. Requests follow the order in which rows were reserved.

6.2 Fill beats and credits
--------------------------

The cache returns every request as two beats, the lower half first, with the
request's id and epoch. No other beat comes between the two beats of a line,
but idle cycles may (for example while the cache waits for a credit). Lines
may return in any order. The
cache sends a beat only while it holds a credit and spends one credit for each
beat. After reset the top grants eight credits with one ``ic_fill_credit``
pulse per cycle, and it returns one credit, again as a one-cycle pulse, for
every beat that it captures. Beats are captured in every cycle, so returns
never stall.

6.3 Effect of a beat
--------------------

A beat acts only on a row that is in flight with the beat's epoch. The half is
written into its bank, windows waiting on that row and half become resident,
and windows that were resident on that row and half for an older line become
pending and are looked up again. The upper beat makes the row resident. A beat
for a row marked stale, or with another epoch, is dropped, and a stale row
becomes free at its upper beat. A beat whose id names a free or resident row
is a protocol error of the cache and is dropped.

6.4 Flush and invalidate
------------------------

A redirect (section 5.3) takes effect in cycle t+2. A beat in that cycle acts
first, and the flush then acts on the result. Every queued entry and every
packet in flight is discarded, no row is reserved in that cycle, and the epoch
advances by one, modulo 4. Rows in flight whose request is in the ``ic_req_``
output register or has been accepted become stale, and a request in the
output register stays valid until the cache accepts it. Rows whose request is
still queued behind the output register become free, and their requests are
dropped. Resident rows marked for replacement (section 5.5) become free. With
``be_redirect_invalidate``, every resident row also becomes free. A stale row
is never matched or reallocated until its own upper beat.

6.5 Conflicting requests
------------------------

The outcome of every case in which two requests meet on one address or
resource is given below.

=================================================  =============================================================
Case                                               Outcome
=================================================  =============================================================
A beat and a window read on one bank, same cycle   The read goes first. The beat waits one cycle in the bank's
                                                   buffer and is then written with priority. Fetch does not read
                                                   that bank in that cycle.
Two lookups in one pair, same cycle                Both proceed, one in each bank of the pair.
Two misses in one pair, same or close cycles       One row is reserved per pair per cycle. A later miss on the
                                                   same line finds the reservation through the bypass and waits
                                                   on that row, and another line waits a cycle and is looked up
                                                   again. No two requests share an id.
A lookup racing its line's return                  The hit is checked against the beats of the cycles in which
                                                   the lookup was in flight. A half already written makes the
                                                   window resident.
A lookup hits a stale or free row                  Treated as a miss. The new reservation also clears the old
                                                   row's match entry, so the line matches in one row only.
Redirect between the two beats of a line           The row turns stale. The upper beat is dropped and frees the
                                                   row.
Invalidate with a line outstanding                 As a redirect, and every resident row becomes free.
Redirect and commit in one cycle                   The commit is counted first, then the next tag is set.
Redirect in the cycle a block is transferred       The block is discarded (section 5.3).
Redirect in the cycle a packet is accepted         The packet is delivered. Packets accepted in the next two
                                                   cycles are dropped by decode.
MBIST_START during traffic                         Section 8.3.
Ring update during traffic                         Section 7.2.
Slot of a resident entry taken by a new line       The window becomes pending and is looked up again. A read
                                                   already issued reads the old data before the beat is written.
=================================================  =============================================================

7. Configuration ring
=====================

7.1 Ring word
-------------

The ring is a 15-stage shift register on ``ring_clk``. The stages from
``ring_in`` to ``ring_out`` are given below. A rising edge of ``ring_clk``
with the registered ``ring_shift`` high moves every stage one place towards
``ring_out``. A rising edge with the registered ``ring_update`` high copies
every field into its shadow word. With both high, the shadow word takes the
stages as they were before the shift.

=========  ====================  =======  ===================================================
Stage      Field                 Default  Meaning
=========  ====================  =======  ===================================================
0 to 7     bank 0 to 7 enable    1        pair p is enabled when banks 2p and 2p+1 are
8 and 9    return stages         0        no field, they carry the ring from bank 7 back west
10 to 14   depth[4] to depth[0]  16       prefetch depth in entries, ``ring_out`` is depth[0]
=========  ====================  =======  ===================================================

``ring_rst_n``, ``ring_shift``, ``ring_update`` and ``ring_in`` reach the
ring through three register stages, so the ring acts at the end of ring cycle
c+3 on the values sampled in cycle c. ``ring_in`` sampled in cycle c enters
stage 0 when ``ring_shift`` was high in cycle c. ``ring_out`` is driven by
stage 14, so a shift sampled in cycle c first shows on ``ring_out`` in cycle
c+4. The ports' order and spacing are kept, and every bit comes out four
cycles after the shift that moved it instead of one. ``ring_out`` is read
back by the ring master, which allows for this latency, so the ring of one
block must not be chained into the ``ring_in`` of another.

To load a word, the bits are shifted in from depth[0] first to depth[4],
then two bits of any value for the return stages, then bank 7 enable to
bank 0 enable last,
and ``ring_update`` is then pulsed after the last shift.

7.2 Applying a word
-------------------

The core takes the whole shadow word through a synchronized update strobe
after each ``ring_update`` and after each ring reset. The ring master must not
pulse ``ring_update`` again within four ``ring_clk`` cycles, nor within four
``ring_clk`` cycles after it releases ``ring_rst_n``. An update whose strobe
reaches the core during a core reset is taken again after the reset, so the
core never keeps a word that the ring no longer holds. The core applies
the word at the next redirect or in the first cycle in which the queue, the
west-edge register and the input register hold no block and no lookup is in
flight, so a word never changes the bank of a line
while an entry depends on it. A depth of 0 is taken as 1, and a depth above 16
as 16. With depth d, lines are requested only for the d entries from the fetch
pointer on, that entry included. Every queued entry's lines are looked up
whatever the depth, so resident lines are read at any depth. A word that
enables no pair is taken as all pairs enabled. A line's pair is PA[7:6], or
the next enabled pair above it, modulo 4, when that pair is disabled.

8. TAP and MBIST
================

8.1 Instructions
----------------

The instruction register is four bits wide and captures ``0001`` in
Capture-IR. The instructions are listed below. Every other code selects
BYPASS.

================  ======  =========  ===================================================
Instruction       Code    DR bits    Data register
================  ======  =========  ===================================================
IDCODE            0001    32         {version, ``0x4654``, manufacturer, 1}, selected after Test-Logic-Reset
MBIST_START       0010    1          every Update-DR starts MBIST
MBIST_STATUS      0011    17         captured status (section 8.2)
BYPASS            1111    1          captures 0
================  ======  =========  ===================================================

8.2 Status register
-------------------

The status register is captured in Capture-DR and shifted out bit 0 first.
A core reset clears done, and so does a start, in the cycle in which the core
takes it. The pass bits are loaded only in the
cycle that sets done, and keep the result of the last run that finished until
the next run finishes, so a read with done set always shows one run's result.
The pass bits are undefined before the first run after power-up.

==========  ===========================================
Bit         Meaning
==========  ===========================================
0           done: every engine has finished
1 + 2b      pass of bank b's 64x256 data SRAM
2 + 2b      pass of bank b's 64x28 predecode SRAM
==========  ===========================================

8.3 MBIST sequence
------------------

MBIST_START first drains traffic. ``bp_ready`` falls and stays low, while
lookups, requests, fills and packets go on. The engines start when the queue,
the west-edge register, the input register, the request queue and the packet
pipeline are empty, no lookup is in flight, no bank holds a beat and
no row is in flight or stale. Decode must keep accepting packets for the queue
to empty. A parcel held at a page end (section 5.4) does not delay the drain
and is kept across the run. Every bank then runs March C- on both SRAMs at the
core clock:
{up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0)}. When all
engines finish, every row is made free, every match entry is cleared and the
epoch advances, two cycles before ``bp_ready`` rises again. A flush that
takes effect in that cycle advances the epoch with it only once. Done stays
set until the next start or core reset.

A run takes 640 SRAM operations in each bank. With no traffic to drain,
``bp_ready`` stays low for 649 ``clk`` cycles (0.72 us), and done is set two
cycles before it rises. The TAP raises the start request at the first
``tap_tck`` rising edge after the one that leaves the Update-DR of
MBIST_START, so ``tap_tck`` must run one cycle after Update-DR, and the core
takes the request two ``clk`` cycles later. Done takes two ``tap_tck``
cycles to reach the TAP. With no traffic, a Capture-DR state of MBIST_STATUS
entered 22 or more ``tap_tck`` cycles (880 ns at 25 MHz) after that
Update-DR was entered therefore reads done set. This bound is derived from
the figures above, and the bench polls instead of testing it.
Traffic to drain adds the time that decode and the cache take to empty the
queue and the packet pipeline.

A start that reaches the core while a drain or a run is under way is
acknowledged and starts nothing. A start request that the TAP still holds
across a core reset starts a run once the block leaves reset, and a run under
way when a core reset comes is abandoned with done clear. The TAP holds the
request until the third ``tap_tck`` rising edge after the core takes it, so a
run abandoned by a core reset before then starts again after the reset.

8.4 TAP output and IDCODE
-------------------------

``tap_tdo`` and ``tap_tdo_en`` change on the falling edge of ``tap_tck``.
``tap_tdo_en`` is high from the falling edge in a Shift-IR or Shift-DR state
to the next falling edge, and low in every other TAP state, so that the chip
can hold its own TDO output inactive then. ``tap_tdo`` carries no meaning
while ``tap_tdo_en`` is low.

The IDCODE register captures {``tap_idcode_version[3:0]``, ``0x4654``,
``tap_idcode_manufacturer[10:0]``, 1}, with the version in bits [31:28] and
the part number in bits [27:12]. The two tie inputs must be constant.

9. Bank partition
=================

``ftq_bank`` holds one half of the lines of its pair. Its ports face the top
only, on the bank's south edge, with the ring pins at its west end. The timing
column gives the cycle in which an output answers an input presented in cycle
c.

===================  ======  =======  =============================================================================
Port                 Dir     Width    Timing and meaning
===================  ======  =======  =============================================================================
``lookup_valid``     in      1        registered at the end of c
``lookup_line``      in      [41:0]   line address PA[47:6]
``lookup_hit``       out     1        valid in c+2
``lookup_row``       out     [5:0]    row of the matching entry, valid in c+2
``alloc_valid``      in      1        registered at the end of c, written at the end of c+1
``alloc_row``        in      [5:0]    row to write with ``alloc_line`` and a set valid bit
``alloc_line``       in      [41:0]   line address
``clear_valid``      in      1        same timing, clears the valid bit of ``clear_row`` unless it is ``alloc_row``
``clear_row``        in      [5:0]    row to clear
``clear_all``        in      1        same timing, clears every valid bit except ``alloc_row``'s
``fill_valid``       in      1        beat captured in the write buffer at the end of c
``fill_row``         in      [5:0]    row to write
``fill_data``        in      [255:0]  half-line
``fill_error``       in      1        store the half with its data parity inverted
``read_valid``       in      1        addresses both SRAMs in c
``read_row``         in      [5:0]    row to read
``read_data_valid``  out     1        valid in c+2
``read_data``        out     [255:0]  half-line
``read_length``      out     [15:0]   bit k set when parcel k has its two low bits at ``11``
``read_fault``       out     [7:0]    word i failed its data parity or its length group's parity
``mbist_start``      in      1        one-cycle pulse starting both engines
``mbist_active``     in      1        BIST muxes select the engines
``mbist_done``       out     1        both engines finished, high after a run until the next ``mbist_start``
                                      or bank reset, low from the cycle after that pulse until the run ends
``mbist_pass``       out     [1:0]    [0] data SRAM, [1] predecode SRAM
``ring_*``           in/out  1        ring stage of this bank (``ring_out``)
``ring_enable``      out     1        this bank's shadow enable bit
``scan_*``           in/out  [3:0]    four scan chains
===================  ======  =======  =============================================================================

A bank reset clears every valid bit.

A beat in the write buffer is written in the next cycle unless a read is
presented then. It is then written one cycle later with priority, and the top
presents no read to that bank in that cycle. A bank receives at most one beat
in any two cycles. The predecode SRAM word holds the 16 length bits in [15:0],
even parity of each 32-bit data word in [23:16] and even parity of each group
of four length bits in [27:24].
