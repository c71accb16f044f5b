.. ============================================================================
.. specification.rst: design specification of Holzminden-FTQ
.. ============================================================================

================================
Holzminden-FTQ specification
================================

1. Design
=========

Holzminden-FTQ is the fetch target queue, line buffer and aligner of one
core's front end. It sits between the branch predictor and decode. It queues
fetch blocks in 16 entries, prefetches their 64-byte lines from the
instruction cache into a 16 KB line buffer, and sends decode one packet of up
to eight instructions per cycle. The core clock is 900 MHz (1.111 ns) at the
SS corner, 0.63 V and 100 C, in the ASAP7 PDK.

The design is a top (``ftq_top``) and eight identical bank partitions
(``ftq_bank``, instances ``u_bank0`` to ``u_bank7``). The top holds the queue,
the prefetch engine, the row-state table, the return match, the crossbar, the
aligner and the test logic. Each bank holds half-lines in a 64x256 SRAM, their
predecode and parity bits in a 64x28 SRAM, and the line addresses of its rows
in flops. Ports, registers and protocols are specified in the interface
specification (``doc/interface.rst``), and this document gives the
organization, the pipeline and the derivation of the main sizes and margins.

Virtual and physical addresses are 48 bits, and a line address is PA[47:6]. A
fetch block is at most 32 bytes, starts on a 2-byte boundary and never crosses
a 4 KB page, so it lies within two consecutive 32-byte half-lines, its
windows.

2. Line buffer
==============

2.1 Organization
----------------

The line buffer holds 256 lines. Banks are used in pairs: pair p is banks 2p
and 2p+1, and row r of a pair holds the lower half of one line in bank 2p and
the upper half in bank 2p+1. A line's pair is PA[7:6], moved to the next
enabled pair when the ring disables that pair. Within a pair the rows are fully
associative. Both banks of a pair hold the same line addresses, written by one
allocation broadcast, and each bank has one match port, so a pair can look up
two lines per cycle. The lower window's line is looked up in bank 2p and the
upper window's in bank 2p+1. The two windows of a block are one lower and one
upper half, so their reads never meet in one bank.

2.2 Row state
-------------

The row-state table (``ftq_rows``) decides the state of every row. It holds,
for each pair and row, the state (free, in flight, stale, resident), the epoch
of the row's request, a reference bit, a filled bit and an error bit for each
half, and whether the request has been sent. Rows are reserved at the top, at
most one per pair per cycle, round robin from the pair's pointer. The pointer
skips rows in flight or stale and gives a row with its reference bit set a
second chance. A lookup hit sets the reference bit.

A lookup result is checked against the reservations, clears and beats of the
cycles in which it was in flight (the bypass). A hit on a resident row makes
the window resident. A hit on a row in flight in the current epoch makes the
window wait on that row and half, or resident when that half is already
filled. A miss, or a hit on a stale or free row, reserves a row, broadcasts its
line address to both banks and queues a line request. When the old row was
stale or free, the same broadcast clears its valid bit, so a line address is
valid in at most one row of a pair. An invalidate and the end of MBIST clear
every valid bit.

2.3 Fill errors and parity
--------------------------

A beat with ``ic_fill_error`` is written with its eight data parity bits
inverted, so every read of that half reports a fault on every word and decode
receives the fault with each instruction. The row's error bit is set by such
a beat and by any read that reports a fault. Rows with an error bit become
free at the next redirect, so the line is requested again after the trap.

2.4 Window buses
----------------

A block's two windows are one lower half (an even bank) and one upper half
(an odd bank), so at most one even and one odd bank deliver read data in any
cycle. The read data of each bank (256 data bits, 16 length bits and 8 fault
bits, 280 in all) leave the bank's output register with its read-valid. Beside
each bank, ``ftq_window_merge`` gates the data with the read-valid and ORs
them into the bus of the bank's parity, which passes from bank to bank from
each end of the row towards the centre: the lower bus runs 0 to 2 and 6 to 4,
the upper bus 1 to 3 and 7 to 5. At the centre the crossbar ORs the two
halves of each bus, puts the two windows in the block's order and registers
them into the window buffer. Every cut of the spine then carries 2 x 280 read
wires. The top presents no read to a bank in the cycle in which its buffered
beat has priority, and the bank masks its read enable then as well, so every
read is done in the cycle in which it is presented and the OR never joins two
windows of one parity. The testbench asserts that at most one even and one odd
bank assert read-valid in any cycle.

3. Units
========

The top contains the units listed below.

=====================  ==========================================================================
Unit                   Function
=====================  ==========================================================================
``ftq_edge_stage``     register stage beside the ``bp_`` pins (west) and the ``be_`` pins (east)
``ftq_input``          predictor input register, block checks, tags, commit and redirect counting
``ftq_queue``          16 entries in flops with enqueue, prefetch, fetch and free pointers
``ftq_prefetch``       lookups of queued entries, line requests within the depth, epoch, credits
``ftq_rows``           row-state table, allocation and the bypass of lookups in flight
``ftq_return``         match of each fill beat against the windows of all 16 entries in one cycle
``ftq_fetch``          read commands for the windows of the entry at the fetch pointer
``ftq_fill``           fill port register and broadcast to the banks
``ftq_window_merge``   one per bank: read data gated by the bank's read-valid, merged into its bus
``ftq_crossbar``       window buses joined at the centre, window order and window buffer
``ftq_aligner``        rotation, boundary search, compaction and the decode port
``ring_segment``       the top's ring stages (prefetch depth) and the update toggle
``tap_controller``     IEEE 1149.1 TAP with BYPASS, IDCODE, MBIST_START and MBIST_STATUS
``mbist_control``      drain, start, completion and status of the sixteen MBIST engines
=====================  ==========================================================================

Each bank contains the units listed below.

=====================  ==========================================================================
Unit                   Function
=====================  ==========================================================================
``bank_match``         line addresses and valid bits of the rows in flops, one match port
``bank_data``          wrapper of the 64x256 SRAM with its BIST mux
``bank_predecode``     wrapper of the 64x28 SRAM with its BIST mux
``bank_fill``          one-beat write buffer, predecode and parity generation
``bank_read``          SRAM read, output register and parity check
``bank_mbist``         March C- engine for both SRAMs
``ring_segment``       the bank's ring stage (bank enable)
=====================  ==========================================================================

Clock gates, synchronizers, the ring clock mux and both SRAMs sit behind
wrappers (``clock_gate``, ``sync_cell``, ``clock_mux``, ``bank_data``,
``bank_predecode``).

4. Pipeline
===========

4.1 Resident path
-----------------

The resident path is counted from the cycle in which a block is in the
``bp_`` input register (cycle 0), for a block whose lines are resident and
that finds no older entry waiting for fetch.

=======  ======================================================================
Cycle    Stage
=======  ======================================================================
0        fetch block in the west-edge register, beside the ``bp_`` pins
1        block checks, fetch block in the input register at the centre
2        enqueue, lookup of its lines issued from the input register
3        lookup in the bank input registers
4        match in the bank, registered at the bank outputs
5        result at the top, checked against the row table and its bypass,
         entry marked resident, read commands registered
6        read commands address both SRAMs of each bank read
7        SRAM data (218 ps) registered at the bank outputs
8        window buses gated and merged along the spine, registered into the
         window buffer at the centre
9        aligner rotation and boundary search
10       compaction, packet registered at the ``dec_`` port
11       packet accepted by decode
=======  ======================================================================

4.2 Latency budget
------------------

The requirement is a first packet at most 12 cycles after cycle 0. The first
pass held two cycles for register stages that placement might call for on the
long wires. Its top placement put the predictor's input register at the
centre, about 500 um from the ``bp_`` pins, and the back end's 610 ps input
budget leaves 501 ps for the wire from the east edge, which missed by about
100 ps (run top-place-4). One of the two cycles is therefore spent on the
west-edge register of cycle 0, and the path accepts the first packet in cycle
11. The other cycle stays in reserve.

4.3 Throughput
--------------

The prefetch engine handles one entry (up to two line lookups) per cycle, and
the fetch stage reads one entry per cycle, so a resident loop gives one packet
per cycle. A block with more than eight instructions gives two packets in two
cycles, and the window buffer holds the windows of the blocks behind it for
that cycle. The fetch stage reads only when the window buffer has room for the
read and for every read in flight. Decode's ready is registered before it
reaches the aligner, so the aligner keeps a second output register for the
packet that is in flight when decode stops.

4.4 Block tags
--------------

A queue entry is freed when decode accepts its block's last packet, not at
commit, so the back end's commit delay never limits throughput. The back end
keeps each block's tag until it commits the block, and the top stops accepting
blocks while 255 tags are uncommitted. A redirect carries the tag of the
youngest block that the back end keeps, and the top continues counting from
it, so tags of blocks squashed in the back end are not lost.

5. Line protocol
================

5.1 Requests, beats and credits
-------------------------------

A line request carries the line address, the id {pair, row} and the current
epoch. The cache returns each line as two beats, lower half first, with no
other beat between them and with the request's id and epoch. Lines return in
any order.

The credit count follows from the credit loop. A beat captured at the end of
cycle s returns its credit as a pulse in cycle s+1, which the cache can spend
from cycle s+2 on. With a register on each side of the cache's credit logic
the loop is four cycles, so eight credits keep one beat per cycle flowing
with a margin of four. Credits return when a beat is captured, not when it is
written, because each bank receives at most one beat in any two cycles and its
one-beat write buffer always drains.

5.2 Events
----------

These rules hold for every entry window and every row.

===========================================  ==================================================================
Event                                        Effect
===========================================  ==================================================================
lookup result at the top                     checked against the reservations, clears and beats of the cycles
                                             it was in flight (section 2.2)
miss, or hit on a stale or free row          row reserved, line address broadcast to both banks with the old
                                             row's clear, state in flight with the current epoch, request
                                             queued; for an entry beyond the prefetch depth nothing is
                                             reserved and the window is looked up again
beat for a row in flight with its epoch      half written, filled bit set, waiting windows resident, windows
                                             resident on an older line of that half pending again
beat for a stale row or another epoch        dropped; a stale row becomes free at its upper beat
redirect (flush)                             queue and packet pipeline discarded, epoch advanced, sent rows in
                                             flight stale, unsent ones free, error rows free
redirect with invalidate                     as a flush, and every resident row free and every valid bit cleared
===========================================  ==================================================================

A row stays reserved until the upper beat of its own request, so an id is
never shared by two outstanding requests, even when the 2-bit epoch wraps. A
fill write and a window read of one bank in one cycle cannot both use the
single-port SRAM. The read goes first and the beat waits one cycle in the
bank's write buffer, after which it has priority and the fetch stage reads
another bank or waits. A beat is presented to its bank in the cycle of its
return match and written at least one cycle later, so a read decided on the
old state always reads the SRAM before the beat overwrites the row, and no
read needs to be cancelled. A half completed by a beat of the current cycle is
read one cycle later, after the beat has left the write buffer. Within one
cycle, the beat acts first and a flush then acts on the result.

5.3 Redirect timing
-------------------

The back-end inputs (``be_redirect_valid``, ``be_redirect_invalidate``,
``be_redirect_tag`` and ``be_commit_valid``) are registered at the east edge
(``ftq_edge_stage``, instance ``u_east_stage``) and registered again at each
unit that uses them, so a redirect sampled in cycle t takes effect across the
die in cycle t+2. The predictor's inputs pass the west-edge register of the
same kind (``u_west_stage``) ahead of the input register, so both sides of the
redirect move together. A block transferred in cycle t is in the west-edge
register in cycle t+1 and in the input register in cycle t+2, where the flush
discards it. The block transferred in cycle t+1 is in the west-edge register
in cycle t+2, which the flush does not touch, and becomes the first block of
the new path. The rule at the ``bp_`` port is therefore the same as before the
edge stages.

On the decode side the packet pipeline is cleared at the end of cycle t+2. A
packet of the old path loaded into the ``dec_`` register at the end of cycle t
or t+1 can be accepted in cycle t+1 or t+2, so decode drops packets accepted
in those two cycles, and ``dec_valid`` is low from cycle t+3. Commits pass the
same east-edge register, so the tag count sees a commit two cycles after it is
sampled. ``bp_ready`` counts that delay in, as the interface specification
states (section 4.2).

The east-edge register is reset from the east end's copy of ``rst_n``
(section 6.3), which falls and rises with every unit's reset. A redirect or
commit that the register samples while that copy is low is dropped there,
so none sampled before the block leaves reset acts. The west-edge register
is reset from the west end's copy and takes a block only while ``bp_ready``
is high. The MBIST drain and a new ring word wait until the west-edge
register and the input register hold no block (interface sections 7.2 and
8.3).

6. Clocks, resets and modes
===========================

The clocks are ``clk`` (900 MHz), ``ring_clk`` (100 MHz) and ``tap_tck``
(25 MHz), all asynchronous to each other. Every mode's constraints at the top
create all three on their ports, and a bank's create ``clk`` and
``ring_clk``, with no generated clocks. The ring flops in the top and in each
bank take ``clk`` in place of ``ring_clk`` while ``test_mode`` is 1, through a
clock mux in each level, so that scan shift and capture use one test clock.
The TAP flops are not on scan chains, because the TAP must keep working while
the chains shift, and they are tested through the TAP itself.

The clock tree builder gives macros a tree of their own. At the top it
balanced that tree against the registers' with about 100 delay buffers, and in
a bank the SRAMs were clocked well ahead of their flops. The ``clk`` pins of
the SRAMs and of the banks are therefore taken off the clock net before the
tree is built and joined to the leaf of the register tree nearest to each
pin. Only a leaf with no clock gate or clock mux between it and the ``clk``
port is taken.

A bank's registers are clocked one bank insertion delay after its ``clk``
pin, so each bank's pin is driven where the top's clock arrives that much
ahead of the top's mean register arrival. That latency is the mean arrival at
the bank's ``clk`` registers, late at SS and early at FF, which the bank's
view sessions write beside its timing views (``ftq_bank_clock_slow.txt`` and
``ftq_bank_clock_fast.txt``). The clock tree paths of the timing view do not
serve, because they run from the SRAM pins, which are clocked early. At the
top the pins hang on the designed trunk of section 6.2.

Once the tree stands and arrivals can be read, the SRAMs' pins move again,
to the net of the ungated tree that arrives 60 ps (FF) ahead of the mean
arrival at the ``clk`` registers. Each SRAM input needs 55 ps of hold after
the SRAM view's 10% derate, and 8 ps more of uncertainty, which on the
nearest leaf took about five delay cells an input (1,282 in a bank) and most
of the setup slack into the SRAM. The read data leave the SRAM with over
300 ps of slack, which pays for the early clock.

The ring clock mux's ``clk`` input is also taken off the net before the tree
is built, because the tree builder padded it with eleven delay buffers and
clocked the ring flops 235 ps after the mean in test mode. Once the tree
stands, the input is joined to the net of the ungated ``clk`` tree whose
arrival, plus the delay of the mux and the small tree beneath it, comes
nearest to the mean arrival at the ``clk`` registers, late at SS and early at
FF. In test mode the ring ports are timed from that mean, like every other
port.

Every repair of the flow runs in the functional mode, where ``scan_en`` and
``test_mode`` are held at 0. The kit's ``SDFH`` flop checks hold on its scan
input whatever ``scan_en`` is, so the functional repairs buffer the chain
links as well. A stage after the clock tree repairs hold once more in the
shift mode, which leaves ``scan_en`` free and puts the ring flops on
``clk``, so that it holds every hold path of capture as well as the chains'
own.

The modes are listed below.

===========  ==========  =============  ===========  =========================================
Mode         ``clk``     ``test_mode``  ``scan_en``  Purpose
===========  ==========  =============  ===========  =========================================
func         1.111 ns    0              0            normal operation
shift        10 ns       1              free         scan shift at 100 MHz
capture      1.111 ns    1              0            at-speed capture
mbist        1.111 ns    0              0            March C- with the BIST muxes selected
===========  ==========  =============  ===========  =========================================

Both resets are synchronous and active low. The crossings are these:

- the ring's update toggle into ``clk`` through a two-flop synchronizer, and
  the ring word captured on its edge while the ring master holds it;
- the TAP's MBIST start request into ``clk`` through a two-flop
  synchronizer, and the core's acknowledge back into ``tap_tck`` through
  another, so that a reset of either domain alone never starts a run;
- the MBIST done bit into ``tap_tck`` through a two-flop synchronizer, and
  the pass bits read directly, because they change only in the cycle that
  sets done and a new start clears done first (section 7).

6.1 Top clock targets
---------------------

The targets below bind the routed top (``scripts/check_implementation
ftq_top``). Times count from the ``clk`` port, late at SS and early at FF, as
the flow hangs the banks' pins.

The sign-off clock check holds every register on a port path within
max(5% of 1.111 ns, 30 ps) = 55.6 ps of the mean arrival, at every corner.
Sign-off times the layout flat, so that mean takes in the banks' registers as
well: 8 x 3,432 of them against the top's 8,813, or 76%. Banks whose
registers arrive d after the top's mean therefore move the flat mean by
0.76 d, and the top's port registers keep what is left of the 55.6 ps.

=====================================================  ===============
Target                                                 Limit
=====================================================  ===============
bank ``clk`` pin: bank registers from the top's mean   15 ps
top port registers from the top's mean                 44 ps
skew across the top's ``clk`` registers                88 ps
mean insertion, SS / FF                                600 / 350 ps
=====================================================  ===============

The bank limit of 15 ps moves the flat mean by at most 11.4 ps, which leaves
55.6 - 11.4 = 44 ps for the top's port registers. The skew limit is twice
that, so that any register of the top would meet the port bound if a port
reached it.

The insertion follows from the banks. A bank's registers arrive 231.2 ps
(late, SS) and 130.0 ps (early, FF) after its ``clk`` pin, and the top's
registers must arrive with them, so their mean insertion is the bank latency
plus the trunk's arrival at the bank pins. Those lie about 410 um of trunk
from the ``clk`` pin at the south centre, which the placement estimate
crosses in about 330 ps at SS, so the banks alone ask for 560 ps. The end
regions lie about 580 um from the pin, and on the placed top the west end's
registers set the target, 5 ps after the banks. The limits allow 25 ps above
what the trunk gives there (section 6.2).

That insertion is the price of the bank latency, paid through the 5% derates,
early and late, on cells and nets:

- Two registers whose clock paths part at a node of the trunk lose
  0.05 x (u1 + u2) of setup at SS, u1 and u2 being their insertions below
  the node, and the same share of their FF insertions in hold. Registers of
  one tap part below its tap buffer (about 200 ps at SS, 20 ps of setup).
  Registers of two taps part in the trunk, up to about 500 ps below the
  centre node (50 ps of setup at SS, and 28 ps of hold at FF on top of the
  8 ps of uncertainty).
- A port path is timed from the reference register of the mean, late,
  against its own register, early, and the timer removes no common
  pessimism there, so every port budget loses about 0.1 of the insertion
  (56 ps at SS).

6.2 Top clock trunk
-------------------

``flow/tcl/top_cts.tcl`` builds the top's ``clk`` tree in stage 4_0_clock_tree,
``flow/tcl/top_cts_setup.tcl`` repairs setup on it in stage 4_0_setup_repair, and
``flow/tcl/top_cts_repair.tcl`` repairs hold in stage 4_1_cts.
Every place is read from the layout: the core, the banks' outlines and
``clk`` pins, the rows and the ``clk`` port.

=====================================  =====================================================
Part                                   As built
=====================================  =====================================================
root                                   BUFx16f at the ``clk`` pin
trunk                                  H-tree of BUFx16f over the eight bank ``clk`` pins,
                                       which stand one bank pitch (89.1 um) apart
trunk nodes                            middle of the spine; centre between the pins of banks
                                       3 and 4, halves 2 pitches and quarters 1 pitch
                                       either side, then a buffer beside each bank pin
runs between buffers                   about 60 um from the root to the centre, then two
                                       of 89.1 to each half, then 89.1 and about 80 um
                                       (44.5 along the spine, 36 up to the pin); a run
                                       longer than one and a half pitches (133.7 um) takes
                                       buffers at equal spacing
depth                                  six buffers from the port to each bank pin
end regions                            a buffer beside the centre, then a run to the middle
                                       of the end region in four equal steps of about
                                       123 um; only an end region that holds clock pins
non-default rule                       ``clock_trunk``: twice the spacing at the default
                                       width, on every trunk net; the trunk and every other
                                       clock net above the leaves route on M6 and M7 only
taps                                   BUFx12 beside each trunk node; every register and
                                       clock gate goes to the nearest tap point, the middle
                                       of a bank's column or of an end region
delay lines                            BUFx4 between trunk node and tap buffer, the last one
                                       sized BUFx2 to BUFx8, until the tap's registers meet
                                       the target arrival
bank drivers                           one buffer beside each bank pin, on the trunk node or
                                       a net of the tap's delay line, in the drive (BUFx2 to
                                       BUFx12) that brings the bank's registers nearest the
                                       top's mean
clock gates                            on the net of their tap's tree, within 60 um, whose
                                       arrival less the gate's own leaf latency meets the
                                       mean of the taps' registers
leaf trees                             clock_tree_synthesis -clk_nets on the tap nets, every
                                       gated net and the ring and TAP clocks; clock wires
                                       estimated on M5 (19 ohm/um)
long leaves                            on a tree that does not grow from the trunk (the
                                       ring and TAP clocks), the pins of a leaf net farther
                                       than 100 um from its driver go to BUFx12 buffers of
                                       their own, in groups at most 100 um wide along the
                                       spine, with a BUFx12 repeater every 100 um on the way
=====================================  =====================================================

The trunk's runs were two bank pitches long up to run top-cts-11. After
that run's global route, the inputs of the buffers at the two half nodes,
178 um from the centre, read 321 to 329 ps of slew against the limit of
320 ps, so the runs were shortened to one and a half pitches, which puts a
buffer in the middle of each of those runs. On the same database the ring
clock's tree had two leaf nets, each driving ten pins over 360 to 380 um
of the spine, and the far ring clock mux inputs read 355 to 365 ps. The
tree builder's own repair of long wires would buffer the trunk again, so
the clock stage splits such leaf nets itself, on every tree that does not
grow from the trunk. The ``clk`` trees, gated ones included, are left to the
tree builder and to the fitting below, which balance them: a buffer on the
far branch of one of them would delay those registers against the rest of
their gate's group.

The target arrival is the later of two: the bank registers' arrival with
each bank driver on its trunk node, and the latest tap's registers with no
delay line. Every tap is then delayed to it. The taps carry from 11 to 2,316
registers, and the end regions lie further from the port than any bank, so
the delay lines hold from none to seven buffers. The taps and the bank
drivers are fitted twice, the second time on legal places and against the FF
mean as well, and each clock gate twice more, since a gate loads the net it
moves to. Where the corners disagree, the larger miss is made least.

On the placed top of 8,813 ``clk`` registers (the older RTL, with no
registers in the east end region), against the stock tree of run top-cts-4,
both read by ``scripts/check_implementation`` with clock wires on M5:

=====================================  ============================  ============================
Figure                                 designed trunk                top-cts-4 (stock)
=====================================  ============================  ============================
insertion, SS (min / mean / max)       556.3 / 576.4 / 601.8 ps      565.7 / 617.2 / 914.0 ps
insertion, FF (min / mean / max)       317.1 / 326.1 / 365.8 ps      306.4 / 326.9 / 543.9 ps
skew, SS / FF                          45.5 / 48.7 ps                348.3 / 237.5 ps
port registers from the mean, SS / FF  25.4 / 39.7 ps                296.8 / 217.0 ps
bank registers from the mean, SS       -4.2 to +2.0 ps               +27.4 to +353.1 ps
bank registers from the mean, FF       +7.4 to +10.6 ps              +20.4 to +235.3 ps
hold buffers                           2,821                         2,967
worst setup slack, SS                  -143.7 ps                     -227.5 ps
worst hold slack, FF                   +1.3 ps                       -96.1 ps
=====================================  ============================  ============================

The FF column is the weaker: the end region's long runs are mostly wire,
which the FF corner does not speed up, so its registers come 22 ps late at
FF while on target at SS. The placement estimate puts every clock wire on
M5. The routed trunk lies on M6 and M7 at double spacing, and the end
regions' longer runs differ the most from that estimate, so the balance is
to be read again on the routed top.

The trunk rule doubled the width as well up to run top-route-26. The ASAP7
DRC deck allows on M4 to M7 no width that is an even multiple of the
minimum (rules M4.W.3 to M7.W.3), and the technology LEF's width table
gives only the minimum and five, nine or more times it. The router left
180 Rect Only violations on the trunk nets, where the wider wires met the
via stacks. The next legal width, five times the minimum, would change the
trunk's resistance and capacitance far from the clock stage's estimate, so
the rule keeps the default width and doubles only the spacing.

The hold buffers no longer follow the skew: 2,689 of the 2,821 end at a scan
flop's SI pin, on the chains' own shift paths, which the functional mode
times with ``scan_en`` held at 0.

6.3 Reset and ring controls
---------------------------

``rst_n`` is sampled by a register beside its pin at the west edge,
registered again beside the trunk's centre (between banks 3 and 4), and
registered a last time in each placement region. The west end takes its
second and third registers locally. Every unit of the top and every bank
therefore sees the pin through exactly three registers, and the whole block
enters and leaves reset in the same cycle (interface section 2). No flop
takes the pin directly, and no unit keeps a copy of its own. The registers
are listed below with the placement region of each.

=======================  =====  =======  ================================================================
Register                 Stage  Region   Drives
=======================  =====  =======  ================================================================
``edge_rst_n``           1      west     the two registers of stage 2
``west_relay_rst_n``     2      west     ``west_rst_n``
``centre_relay_rst_n``   2      centre   the stage 3 registers of the centre, the east end and the banks,
                                         and the four ready and valid outputs
``west_rst_n``           3      west     ``u_west_stage`` and the ring word capture (``staged_valid``,
                                         ``staged_depth``, ``staged_enable``)
``centre_rst_n``         3      centre   ``u_input``, ``u_queue``, ``u_prefetch``, ``u_rows``, ``u_fill``,
                                         ``u_fetch``, ``u_crossbar``, ``u_aligner``, ``u_mbist``
``east_rst_n``           3      east     ``u_east_stage``
``bank_rst_n[k]``        3      bank k   bank k's ``rst_n`` pin, ``mbist_active[k]``,
                                         ``mbist_bank_start[k]``
=======================  =====  =======  ================================================================

The stage count follows from the longest hops, about 530 um each, from the
west edge to the trunk's centre and from the centre to the east end. The
design's long port paths measured 0.9 to 1.2 ps/um, so such a hop takes 480
to 640 ps, or 672 ps with the 5% late derate. One cycle of 1,111 ps less the
33 ps uncertainty leaves about 400 ps beyond that for the launching flop's
clock-to-output and the capturing flop's setup. A single hop from the west
edge to the east end, about 1,060 um, takes 950 to 1,270 ps and does not
fit. The pin's budget of half the period reaches only a register beside the
pin. Three stages are therefore needed: the pin's register, a hop to the
centre and a hop from the centre to the furthest region.

The units are in reset from cycle t+3 to u+2 (``rst_n`` first low in cycle
t and first high again in cycle u). The pulse is at least three cycles long,
so that the block's neighbours, which take the same pin, are in reset in
every cycle from t to t+2 in which the block still runs. The four outputs that carry a transfer
must be low in exactly those cycles and still come from flops, so each flop
is reset by ``centre_relay_rst_n``, one stage ahead of its unit's reset. In
cycle u+2 the flops are loaded from their units' reset state, as listed
below.

=====================  ==============  ==============================================================
Output                 Unit            Loaded in cycle u+2
=====================  ==============  ==============================================================
``bp_ready``           ``u_input``     high from the empty queue and tag count, so a block can be
                                       transferred in u+3
``dec_valid``          ``u_aligner``   low, the packet pipeline being empty
``ic_req_valid``       ``u_prefetch``  low, the request queue being empty
``ic_fill_credit``     ``u_fill``      high, while the count of credits owed is reset to seven, so
                                       the eight credits go out in cycles u+3 to u+10
=====================  ==============  ==============================================================

Each unit's registered copy of the redirect and the commit is reset with the
unit, and the east-edge register with the east end, so a redirect or commit
sampled before cycle u+3 never acts.

The ring controls (``ring_rst_n``, ``ring_shift``, ``ring_update`` and
``ring_in``) pass three registers in the same way on the ring clock. Each
region that holds ring registers has a clock mux of its own
(``u_ring_clock_mux`` at the west end, ``u_centre_ring_clock_mux`` and
``g_bank_ring[k].u_ring_clock_mux``), which gives ``clk`` in test mode, so
that the clock stage hangs each region's ring registers on the nearest leaf
of the trunk. A single mux at the west edge would put a tree of about 800 um
behind it, and in capture mode the centre's and bank 7's ring registers
would be clocked far after the trunk's mean. Every bank's
ring pins and the top's own ring stages take the third register of their
region, so the whole ring acts in the same ring cycle. ``ring_in`` goes to
bank 0 alone. Bank 7's stage returns west through two stages that hold no
field and have no shadow (ring stages 8 and 9), one beside the centre
(``ring_return_centre``) and one at the west edge (``ring_return_west``),
which shift with their region's registered
``ring_shift`` and are reset by its registered ring reset. The top's depth
segment (``u_ring``, stages 10 to 14) follows, and its last stage drives
``ring_out``. The ring therefore has 15 stages, acts three ring cycles after
its ports, and shows each bit on ``ring_out`` four ring cycles after the
shift that moved it (interface section 7.1). The ring registers are listed
below.

=========================================================  =====  =======  ==========================
Registers                                                  Stage  Region   Drive
=========================================================  =====  =======  ==========================
``edge_ring_rst_n``, ``edge_ring_shift``,                  1      west     the registers of stage 2
``edge_ring_update``, ``edge_ring_in``
``west_relay_ring_rst_n``, ``west_relay_ring_shift``,      2      west     the west registers of
``west_relay_ring_update``                                                 stage 3
``centre_relay_ring_rst_n``, ``centre_relay_ring_shift``,  2      centre   the centre and bank
``centre_relay_ring_update``, ``centre_relay_ring_in``                     registers of stage 3
``west_ring_rst_n``, ``west_ring_shift``,                  3      west     ``ring_return_west`` and
``west_ring_update``                                                       ``u_ring``
``centre_ring_rst_n``, ``centre_ring_shift``               3      centre   ``ring_return_centre``
``bank_ring_rst_n[k]``, ``bank_ring_shift[k]``,            3      bank k   bank k's ring pins
``bank_ring_update[k]``
``bank_ring_in``                                           3      bank 0   bank 0's ``ring_in``
=========================================================  =====  =======  ==========================

The ring word capture's synchronizer (``u_update_sync``) and edge detector
(``update_seen``) are not reset by the core reset. The word is taken in every
cycle of a core reset, and one taken while the shadow changes can be mixed.
The toggle of that change reaches the core a few cycles later and takes the
word again, during or after the reset.

7. Test
=======

Scan uses ASAP7's ``SDFH`` flops, inserted after synthesis by the project's
own script, with synchronous resets throughout. There are 40 chains: four in
each bank and eight at the top. Top chain k (k = 0 to 31) is bank k/4's chain
k mod 4, and chains 32 to 39 are the top's own. Chains are ordered by
placement, each within 5% of its level's mean, with a lockup latch
(``DLLx1``) at the end of every bank chain and wherever a chain changes clock
branch. Each bank chain then ends in a top flop beside the bank's scan pins,
which takes the lockup latch's bit on a rising edge.

Every scan port of the top has the budget of half the period in every mode,
also at 1.111 ns in the functional and capture modes, where 555 ps cannot
carry a bit between the west edge and a far bank or a chain end in the
spine. Every top
chain therefore starts in a flop beside its ``scan_in[k]`` pin and ends in a
flop beside its ``scan_out[k]`` pin, which drives the port. A bank chain
enters its bank through an entry flop and a lockup latch beside the bank's
pins. The latch stands there because the bank's registers are clocked later
than the top's by the bank's own tree. The entry flop ends the long link
from the west edge, so that the link has a whole cycle in every mode: ended
at the latch, the link and the bank's own scan input shared one cycle, and
bank 7's ``scan_in[1]`` missed setup by 76.3 ps on the global routes of run
top-route-16 in the functional mode. A bank chain's top chain thus holds
four flops and a latch more than the bank chain. These flops are plain ``DFFHQN`` flops, clocked by ``clk`` like the
chains. The bank's ``scan_out`` pins leave from the lockup latches, which
open at the falling edge, so their budget is a tenth of the period to the
top flop beside them, and not half of it.

Every clock gate is an ``ICGx1`` with its test enable on ``scan_en``.

Each bank's March C- engine runs both SRAMs at 900 MHz through the BIST muxes
and keeps one pass bit for each. The MBIST sequence and its drain are given in
the interface specification, section 8.3.

``mbist_control`` holds the status for the TAP. A core reset or a new start
clears the done bit only. The sixteen pass bits have no reset and are loaded
only in the cycle that sets done, from the banks' registered pass bits, so
they keep the last finished run's result through a core reset. The TAP reads
done through a two-flop synchronizer and the pass bits directly. The pass
bits cannot change while the synchronized done reads 1, because done is
cleared by the next start first and a run lasts far longer than the
synchronizer's two ``tap_tck`` cycles.

The TAP drives ``tap_tdo`` and ``tap_tdo_en`` from flops on the falling edge
of ``tap_tck``. The enable is high only in Shift-IR and Shift-DR, so that the
chip can hold its TDO driver inactive in every other state. The IDCODE
register captures the chip's two tie inputs around the part number
``0x4654`` (interface section 8.4).

8. Floorplan and power
======================

8.1 Bank outline
----------------

The bank outline follows from 54% utilization with the macros counted. The
first estimate is 21,000 cells at about 0.133 um2 each (2,800 um2) and the two
SRAMs (33.25 x 46.8 um and 14.63 x 6.0 um, 1,644 um2 together). The core area
is then (2,800 + 1,644) / 0.54 = 8,230 um2, and at a width to height ratio of
1:1.3 the bank is about 80 um wide and 104 um tall (53.4% at that size). Both
SRAMs sit at the bank's south side, because the fill, read and output paths
all leave through the south edge, and the line-address flops fill the north
part. The SRAMs' signal pins are narrow M4 stubs on one edge, and M4 runs east
to west, so the router reaches them only on an east or a west edge. The data
SRAM therefore stands at the west end with its pins facing east, and the
predecode SRAM at the east end with its pins facing west, both towards the
logic between them. They stand 5.4 um (20 rows) above the south edge, so that
the pins beneath them can leave sideways. All bank signal pins are on the
south edge, with the ring pins at its west end. The outline is recomputed from
the measured cell area after synthesis. Repair, the clock tree and the hold
buffers add cells after synthesis (22% of the area in run bank-route-1, which
ended at 60%), so the outline allows for growth on the scan netlist's cell
area. Run bank-route-4 grew 19% from the scan netlist to the routed
bank, and that growth is allowed for. With ``BANK_ROWS`` = 64 the bank
synthesizes to 10,080 cells (2,071 um2 with the scan flops), and the
floorplan gives a core of 76.896 um by 101.52 um (die 79.056 um by
103.68 um, 1:1.32). The utilization target holds for the routed bank.

8.2 Top outline and spine
-------------------------

The top outline is 6:1. The eight banks sit in one row along the north edge
with 10 um channels, bank 0 at the west end, all in orientation R0 so that
their pins face south. The spine of standard-cell rows runs along the south
edge below the bank row, and the end regions lie west and east of the row.
The die is the bank height plus the spine height plus a margin of 1.08 um
on each side, and six times as wide, rounded up to 0.432 um.

8.2.1 Tracks at a cut of the spine
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every vertical cut of the spine carries the buses listed below side by side.
The floorplan stage counts them on the bank's pins.

=========================================  ========
Bus                                        Tracks
=========================================  ========
two window buses (2 x 281, with valid)     562
fill broadcast                             264
two lookup buses (2 x 42)                  84
read commands (2 x 7)                      14
total                                      924
=========================================  ========

The spine's horizontal routing layers are M4 (pitch 0.048 um) and M6 (pitch
0.064 um), 36.46 tracks per um of spine height. The global router takes 25%
off every layer, and the M6 straps (two of 0.288 um with 0.096 um between
them in every 5.4 um) block a further 12.4% of M6, so the router offers
25.89 tracks per um. M2 is left out of the count, because the cells' own
wiring takes most of it, but it carries part of the logic's wiring all the
same.

8.2.2 Spine rule
~~~~~~~~~~~~~~~~

The spine height is

    H = B / (R x s), rounded up to whole rows of 0.27 um,

where B is the bus tracks at a cut (924), R the tracks per um that the
router offers (25.89) and s the buses' share of them. The rest carries the
logic's own wiring across the cut, the clock tree and the hold buffers. H
is held between 36.45 um, the buses alone at 70% of the raw tracks, and
72.63 um, the tallest spine tried. A rule that asks for more stops the
floorplan stage.

The share follows from the wire demand at the worst cut, which is measured
on a placed trial as the number of nets whose pins lie on both sides of the
cut. With the regions of section 8.2.3 the worst cut lies at the bisection
of the centre logic, just west of the channel between banks 3 and 4, and
there the logic's own wires outnumber the buses. The share is 0.50 (H =
71.55 um, 265 rows), at which the bare placement's global route ended with
one unit of overflow, against 298 at 0.56. With the clock tree, the
chains and the hold buffers the same spine overflowed by 24,320 (run
top-place-7, stock tree). With the designed trunk, a tie cell for each
constant input and no rules of its own on the leaf trees, the clock-treed
top with 4,727 hold buffers overflowed by 178 after 10 extra iterations, all
of it on one column under the channel between banks 3 and 4 (run
top-route-12). On the revised RTL, with 15% of the horizontal layers kept
in reserve instead of 25% for that column, the global route of the
clock-treed top ends with no overflow (runs top-route-14 to 16), so the
spine of 71.55 um stands until detailed routing shows otherwise.
The figures are listed below. Runs top-place-5 and top-place-6 place the
netlist with the window merges and edge stages.

=================  ========  =====  =================  ===============  =======================
Run                Spine     s      Die (um)           Worst cut        Global route overflow
=================  ========  =====  =================  ===============  =======================
top-route-1        36.45     0.98   815.2 x 135.8      not measured     261,981 (10 iterations)
top-route-9        72.63     0.49   1,058.0 x 176.3    not measured     6,043 (10 iterations)
top-place-5        71.55     0.50   1,064.4 x 177.4    2,419 nets       1 (20 iterations)
top-place-6        63.99     0.56   1,019.1 x 169.8    2,338 nets       298 (20 iterations)
=================  ========  =====  =================  ===============  =======================

Runs top-route-1 and top-route-9 had no placement regions. In run
top-place-5 the worst cut lies at x = 511 um, where 2,419 nets cross the
65.6 um of the centre region (36.9 nets per um), 483 of them with a bank
pin. Every gcell that the router left at or over its capacity lies on a
line at x = 490 to 515 um through the centre region, with horizontal
capacities of 12 to 24 tracks. In run top-place-6 the centre region is
57.5 um tall and 2,338 nets cross it at x = 486 um (40.7 per um), and the
298 units of overflow lie on the same kind of line at x = 460 to 520 um,
mostly on M6, M4 and M2. The bisection's crossings hardly fall as the
spine shrinks, so the wires per um of spine rise, and the spine cannot be
lowered much below 71.55 um with this logic. The global routes were bare:
the placed database without the clock tree, the hold buffers and the scan
chains, with 20 extra iterations.

8.2.3 Placement regions
~~~~~~~~~~~~~~~~~~~~~~~

The top's units are held by data flow in placement regions, which the
macro stage (``flow/tcl/top_macros.tcl``) creates once the banks are
placed. Each region is a group of cells and one or more boxes. The regions
are listed below.

=========  ==============================================================  ========  ====================================
Region     Units                                                           Density   Boxes
=========  ==============================================================  ========  ====================================
west       ``u_west_stage``, ``u_tap``, ``u_ring``, ``u_ring_clock_mux``,  0.50      one, against the west edge of the
           ``u_update_sync``, and the west reset and ring registers                  core, the height of the spine
           (section 6.3)
bank k     ``u_window_merge<k>``, the bank's reset, MBIST and ring         0.50      one strip across bank k's width,
           registers (``bank_rst_n[k]``, ``mbist_active[k]``,                        below its 1.08 um keep-out
           ``mbist_bank_start[k]``, ``bank_ring_*[k]``), its ring clock
           mux (``g_bank_ring[k]``), and ``bank_ring_in`` in bank 0
centre     ``u_input``, ``u_queue``, ``u_prefetch``, ``u_rows``,           0.34      stripes centred on the channel
           ``u_fetch``, ``u_fill``, ``u_crossbar``, ``u_aligner``,                   between banks 3 and 4
           ``u_mbist``, ``u_centre_ring_clock_mux``, and the centre
           reset and ring registers (section 6.3)
east       ``u_east_stage``, ``east_rst_n``                                0.50      one, against the east edge of the
                                                                                     core, the height of the spine
=========  ==============================================================  ========  ====================================

A cell belongs to a unit when its name is the unit's, or starts with it and
a hierarchy separator (``.`` or ``/``) or the ``$`` of a synthesized flop.
A flat netlist names only its flops and clock gates after their units, so a
nameless gate joins the one region whose registers its outputs reach, or,
when its outputs reach no register, the one region whose registers drive
it. A gate that serves two regions, or an unassigned register, joins none.
The return match (``u_return``) is gates only and is placed through its
cones, which lie in the centre. A unit that matches no cell stops the
stage.

The window merge is gates only as well, and a flat synthesis leaves no
cell with its name and merges the eight instances into one OR tree. The
top is therefore synthesized with the eight merges kept as modules of their
own. The synthesis front end names each instance's module apart, so the
kept modules are ``ftq_window_merge$ftq_top.u_window_merge0`` to
``...u_window_merge7`` (``SYNTH_KEEP_MODULES``). Kept, the merges hold 312
cells each, and the netlist 42,704 cells against 41,439 flat.

Each region is sized from its cells' area, each cell widened by the one
site of padding on each side that the global placer adds, at the density
in the table. The centre's density was 0.40 up to run top-place-13. In
the detailed route of that placement (run top-route-22) two thirds of the
second pass's markers lay in the cloud of cells at the middle of the
centre region, while the ends of the spine stayed empty, so the centre was
made about a sixth wider.

The global placer packs a region's cells to its target density, not to the
region's: at the target of 0.60 the centre's cells filled about 60% of its
boxes. The top is therefore placed at a target of 0.40, so that they
spread over most of the region. The bank strips, whose own padded density
lies near 0.50, get a raised target from the placer (GPL-0302), as they
did at 0.60. The bank keeps 0.60. A bank strip is as wide as its bank and at least four rows
tall. The end regions are as tall as the centre region and at least two of
their widest cells and an endcap wide.

8.2.4 Regions in the placers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The placers were tried on the bank's placement with one region of each
type. The global placer places each group inside its region's bounding box,
in a placement of its own, whatever the region's type, and places the other
cells over the rest of the core, where some of them still overlap a region.
The detailed placer keeps each group inside its region's boxes and moves
every other cell out of every region, again whatever the type: after
legalization no outside cell stood in an inclusive, an exclusive or a
suggested region, and buffers inserted at a region's centre were moved to
its nearest edge. The regions are therefore made exclusive, which is what
the legalizer does with them.

Cells created after the macro stage join no group. These are the repair
buffers, the clock tree and the hold buffers, the scan port flops and
lockup latches, and the scan flops, which the scan swap
(``flow/tcl/scan_flops.tcl``) destroys and creates again under the same
name. The scan swap must carry each flop's group over to its scan twin, or
the flops leave their regions at the first legalization. The other new
cells are legalized outside every region, so the floorplan leaves room for
them close to their nets:

- The resize stage adds about 30% to the cell area (10,096 buffers, 1,556
  um2, against the centre's 5,629 um2 in run top-place-5). The centre is
  therefore cut into stripes of about 8.1 um with free rows between them,
  sized for 40% growth at 60% density, so that a buffer placed inside moves
  at most half a stripe. With columns 21.6 um wide and lanes of 2.16 um
  between them instead, 256 repair buffers found no free site within the
  legalizer's reach (a first attempt).
  With the stripes, the mean move was 0.9 um and the largest 28 um.
- A band of 2.16 um below the bank strips takes the buffers of the
  instruction-cache pins, which the resize stage moves straight down from
  the north edge, and a band of 1.08 um above the south edge takes those of
  the decode pins.
- Under the 324 cache pins, which stood two M7 tracks apart above the
  channel between banks 3 and 4 in runs top-place-5 to 7, the band alone was not enough: their port
  buffers, output registers and repeaters filled its eight rows over 54 um
  (a trial run), and the clock tree builder put the root buffers of
  the register tree in that channel, where the legalizer then found no
  site for them. The top stripe of the centre therefore leaves a notch
  under the cache pins, as wide as the pins and 5.4 um on each side, and
  the centre region is widened by the notch's area.

Buffers that the resizer puts on a net inside a kept module take the
module's name (``u_window_merge3/wire123``). They join no group and lie
along the window buses between the strips.

The regions end at the clock stage. By then they have set the data flow,
and the cells that follow (the tree, its repair and the hold buffers)
would join no region. Kept, they are legalized outside every region and
gather along the region edges: in run top-place-7 the cells under the
banks at x = 500 to 560 um were more than half ungrouped, at 60 to 77% of
the area, and the global route overflowed most there. The clock stage
therefore removes the groups and regions before it builds the tree, and
every later cell is placed beside its nets.

8.2.5 Regions as built
~~~~~~~~~~~~~~~~~~~~~~

The regions of run top-place-7 (spine 71.55 um, die 1,064.448 x
177.390 um, 42,704 cells) are listed below. Of the cells, 11,244 joined a
region by name, 31,322 by their cones and 138 none.

=========  ======  ==========  =============  ===========================================
Region     Cells   Area (um2)  Density        Boxes (um)
=========  ======  ==========  =============  ===========================================
west       533     88.2        0.42 (0.49)    x 1.080 to 4.266, y 2.160 to 68.310
bank k     320     30.5        0.36 (0.47)    bank k's width, y 70.470 to 71.550
centre     39,462  5,629.0     0.42 (0.50)    7 stripes of 7.29 um with 2.43 um between,
                                              x 395.280 to 668.520, y 2.700 to 68.310,
                                              the top one with a 52.3 um notch
east       11      3.2         0.02 (0.02)    x 1061.100 to 1063.368, y 2.160 to 68.310
=========  ======  ==========  =============  ===========================================

The density is the cells' area over the boxes' area, and in parentheses
the padded area over the boxes' area.

8.2.6 Timing after placement
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The placed worst slack of run top-place-5 is -1,081.5 ps (TNS -291.4
ns), on the MBIST loop: ``mbist_control`` decoded its next state from the
eight ``mbist_done`` pins in the same cycle and sent the BIST mux select
back to the per-bank flops under the banks, while the control sat at the
west end, about 1,700 um there and back from bank 7. The resize stage
leaves a miss of more than half the period to the RTL, so this one loop
also stopped the setup repair of every other path.

The RTL now registers the done and pass bits in ``mbist_control`` before
they are decoded, and sends the mux select and start pulse from flops
there, which the per-bank flops register again. With only the done bits
registered (run top-place-8) the next-state logic and 850 um of wire from
the west end to bank 7 still missed by 559 ps, so the control also moved
into the centre region. Run top-place-9 places the revised top at
-45.5 ps (TNS -0.23 ns), on ``rst_n`` into the flops that take it
directly (``dec_valid``, ``bp_ready``, the units' reset copies): the pin
stands at the west end with half the period as its budget, 530 um from
those flops. The next paths are from the west-edge register into the
centre (-11.6 ps). The figures leave out the scan inputs, which the RTL
wires straight to the banks until the chain stage replaces those wires.

The 324 instruction-cache pins are on M7 on the north edge above banks 3 and
4, six M7 tracks (0.384 um) apart over 124 um centred on that channel, and
run down on M7 over the banks. At two tracks apart (41 um, runs top-place-5
to 7) their wires took most of M7 between the straps there, and they came
down into the spine in one place, where the global route of run
top-place-7 overflowed most.

8.3 Power grid and IR drop
--------------------------

Banks route signals on M2 to M6, with M1 and M2 rails, M5 and M6 straps at
5.4 um and supply pins on M6. The 64x28 SRAM is 6 um tall, and only its own
eight M4 bars carry its current, so it has M5 straps of its own, 0.216 um
wide at 1.08 um, joined to the M6 straps above it. The top routes signals up to M7. Its grid has M7 straps
that join the banks' M6 pins, and an M8 and M9 mesh under the bumps. Bumps
are on a 50 um grid centred on the die, VDD and VSS alternating along every
row and column. Each bump column has an M9 strap of each supply and each bump
row an M8 strap of each supply, 1.6 um wide and 8 um apart centre to centre,
so every bump stands on a strap of its own supply and each supply keeps one
strap per layer every 50 um. A bump's pad is taken to land on 16 um of its
M9 strap, which the analysis sees as five feed points 4 um apart.

The static drop limit is 3% of the supply at 1.25 times the sustained-fetch
workload's power. The drop is linear in the current, so the limit is 2.4% at
the workload's own power, which is the power that the sign-off analysis uses.
The drops of the two levels add, and the limit is shared as 0.6% inside a bank
and 1.8% from the bumps to the bank pins and the top's cells. Each 64x256 SRAM
is taken to draw 4.0 mW and each 64x28 SRAM 0.8 mW, so every IR figure is an
estimate.

The estimates measured so far are listed below. The bank's come from the
sign-off command at commit 796c6e1, at 10.73 mW of workload power with the
bumps 50 um apart, and the 1.25 times figures scale them linearly. The top's
drop has not been measured, because the top is not routed.

=====  ======  ====================  ==========================  ======================
Level  Rail    Drop at the workload  Drop at 1.25 times          Share of the 3% limit
=====  ======  ====================  ==========================  ======================
bank   VDD     0.32%                 0.39%                       0.75%
bank   VSS     0.29%                 0.36%                       0.75%
top    both    not measured          not measured                2.25%
=====  ======  ====================  ==========================  ======================

9. Size
=======

The first estimate was 21,000 cells for a bank and 19,000 for the top,
187,000 in all. ``BANK_ROWS`` (64, accepted 32 to 64) moves the size most,
through the line-address flops and match ports in the banks and the row-state
table at the top, and the maximum prefetch depth is ``BANK_ROWS``/4 entries.
The SRAMs stay 64 rows deep at every setting. Cells were counted at the first
synthesis, and ``BANK_ROWS`` is set to 64, the largest accepted value, which
comes nearest the estimate.

The corrected planned sizes are the measured ones at ``BANK_ROWS`` = 64,
listed below. The bank comes in under the estimate because it holds no row
state, and the top over it because it holds the row-state table (about 13,500
cells) and the window buffer. Nothing is added to reach a size, and no
function is cut. The sign-off limits on cell count are twice these figures.

==========  ==============  ==================  ==================
Level       First estimate  Corrected (cells)   Measured at
==========  ==============  ==================  ==================
bank        21,000          10,100              synthesis, 10,080
top         19,000          42,000              synthesis, 41,977
all         187,000         123,000
==========  ==============  ==================  ==================

10. Verification
================

The self-checking top-level testbench (``tb/ftq_tb.sv``) is written from this
specification and the interface specification, with a transaction-level
reference model (``tb/ftq_ref_model.sv``) that predicts every packet. The bank
is tested where it stands, by the top's testbench. The run ``test=workload``
is a sustained resident loop that prints two figures:

- ``FIGURE packets_per_kilocycle N``, the packets accepted per 1,000 cycles
  while every line of the loop is resident, ``dec_ready`` is high and the
  back end commits each block 20 cycles after its last packet (at least 1,000
  is required);
- ``FIGURE block_latency_cycles N``, the largest number of cycles from the
  cycle after a block's transfer (cycle 0 of section 4.1, in the west-edge
  register) to the cycle in which decode accepts its
  first packet, over blocks whose lines are resident and that find no older
  entry waiting for fetch (at most 12 is required).

The run ``test=ring`` also offers a resident loop of ten one-packet blocks
in every cycle at prefetch depths 1 to 4. It requires 1,000 packets per 1,000
cycles at each depth, no line request, and every block accepted at most 12
cycles after its west-edge register cycle plus one cycle for each packet of
an older block still owed then.

The run ``test=mbist`` requires ``bp_ready`` to stay low for exactly 649
cycles in a run with nothing to drain (interface section 8.3). It also sets
faults in the SRAM models (``models/sram_fault_pkg.sv``) before a run, and
each fault must clear the pass bit of its own macro and no other. Besides
stuck bits, there are two idempotent coupling faults, in which a write that
takes a bit of the aggressor row from 1 to 0 forces the same bit of the
victim row to 0. The one with its victim in row 0 and its aggressor in row
37 is caught only when the descending elements reach row 0, and the one with
its victim in row 63 and its aggressor in row 5 only when the ascending
elements reach row 63.

The line protocol is model-checked in two Murphi models under ``model/``
(``make model``), section 11.

The mutant runs of the sign-off command leave the survivors listed below
(top at commit ad25a36, 28 of 30 and 20 of 20 in control logic; bank at
commit 2a06f42, 30 of 30 and 17 of 20). The bank's mutants are
applied to every bank at once. None of them changes what the ports show within the
rules of this specification, so no test can be written that kills them, and
they are kept as listed misses.

==============================================  ==========================================================
Survivor                                        Why the ports cannot tell it apart
==============================================  ==========================================================
clock of one match row's clock gate inverted    the row's line is written half a cycle early; the top
(bank 5, row 47)                                never uses a bank's match result on a row that it
                                                allocated in the same cycle, because its bypass decides
                                                such lookups
``!fill_valid`` stuck at 1 in the bank's        it differs only when a beat arrives while another waits
write priority                                  unwritten, which the one beat in two cycles per bank
                                                rules out (section 5.1)
bank's ``write_priority`` stuck at 0            the priority matters only when a read meets the waiting
                                                beat in its priority cycle, and the top presents no read
                                                to that bank then (section 5.2)
bank enable's ring-reset default inverted       inverted in all eight banks, the word after a ring reset
                                                enables no pair, which is taken as all pairs enabled, the
                                                default itself; one bank inverted alone is caught by
                                                ``test=resets``
==============================================  ==========================================================

The testbench has these known weaknesses. The cycle aimed at by the MBIST
start case is found by measuring the TAP's delay in a first start, not from
the specification. Each MBIST start case has only one block
in flight.

The design and flow have these further known weaknesses, none of them
covered by a test yet:

- An extraction inside a session that has two timing corners annotates only
  one of them, so the detailed routing stage's own timing report on the bank
  (89.7 ps) is not to be trusted. The ECO stage extracts in a session of its
  own, and the sign-off command's figures stand.
- Until commit 3902604 no stage checked that every multi-pin net has a
  wire, and an ECO that left nets unrouted went on without error. The final
  stage now stops on such a net (it found none on the routed bank, and
  13,414 on the bank's unrouted clock-stage database).

11. Protocol models
===================

11.1 Models and results
-----------------------

The line protocol is checked by two Murphi models, run by ``make model``
(Debian's ``rumur``, the generated C built with ``-O2 -mcx16``, a time limit
of 300 s each). The message model covers requests, beats, credits, flushes
with a wrapping 2-bit epoch, invalidates and out-of-order returns at two
entries and two rows. The pipeline model follows section 4.1 cycle by cycle,
with the queue, the row-state table and its bypass, the request table, the
fill register, the bank write buffer, the reads and the packets up to the
``dec_`` register, and with the redirect's east-edge register and each unit's
own register (section 5.3). The results of the committed models are listed
below, with two checker threads.

=================  ========================================  ===========  ==========
Model              Size                                      States       Time
=================  ========================================  ===========  ==========
``ftq_messages``   2 entries, 2 rows, 3 lines, 2 credits     1,449,424    about 115 s
``ftq_pipeline``   2 entries, 2 rows, 2 lines, 2 credits     343,300      about 200 s
=================  ========================================  ===========  ==========

Both models check that no two outstanding requests share an id, that a line is
valid in at most one row, that no window is made resident from a row holding
another line, that no window waits on a half already written, that credits are
conserved and that no message arrives that its state does not expect. The
pipeline model also checks the data of every read and that packets leave in
order. For a redirect sampled in cycle t it checks that the flush discards
only blocks transferred up to cycle t, that decode accepts packets of those
blocks only in cycles t+1 and t+2 and none later, and that every packet it
accepts in those two cycles belongs to one of them. Deadlock is checked as
liveness: once the predictor stops, a state with an empty queue and every row
settled must be reachable.

11.2 Findings
-------------

The models found two faults in the plan, and each became a rule of this
specification:

- A window made resident by the beat in the fill register was read while the
  beat still waited in the bank's write buffer, and returned the old line. A
  half completed by a beat of the current cycle is therefore read one cycle
  later (section 5.2).
- A flush in the cycle of an upper beat left its row stale for good. The beat
  of the cycle now acts first, and the flush acts on the result.

Each rule of the plan's review (the allocation bypass, the filled bits, the
same-cycle beat bypass, the old-row clear, a stale row freed only by its upper
beat, and the fetch stall behind a held bank write) was taken out of a model
in turn, and each removal gave a counterexample. Every counterexample is kept
as a directed case in ``tests/cases/model_*.txt``.

The edge stages of section 5.3 were checked the same way in the pipeline
model. With the flush at t+1, as before the stages, and the west-edge register
kept, the block transferred in cycle t is enqueued after the flush and decode
accepts its packet. With the flush at t+3, the block transferred in t+1 is in
the input register and is discarded. Without the west-edge register the flush
at t+2 discards that block too, and a flush that leaves the ``dec_`` register
loaded gives decode an old packet in t+3. If decode dropped only the packets
of t+1, the old packet accepted in t+2 would be delivered. With the redirect,
the port and decode all at their former single cycle the model passes, and
the rule that a beat acts before the flush of its cycle still gives its
counterexample when taken out. These runs have no directed cases.

11.3 Decisions and omissions
----------------------------

Writing the models settled these points. A request already presented on
the ``ic_req_`` port when a flush takes effect stays presented until it is
accepted. When the row reserved after a stale or free hit is that same row, no
clear is sent. The lookup check sees the reservations and clears of the three
cycles before it and of its own cycle, and the beat matched in its own cycle.
Every row in flight carries the current epoch, so the row state alone decides
what a beat does.

The pipeline model samples a redirect into the east-edge register in cycle t
and flushes from the units' registers in t+2, after the beat of that cycle.
The west-edge and input registers hold no state in the model: the block
offered in a cycle is the one in the input register, transferred two cycles
before. Each block, read and packet carries the number of cycles since the
first redirect sampled in or after the block's transfer, which only the checks
read. Decode takes the ``dec_`` register in every cycle, the flush cycle
included, and the queue frees an entry only outside the flush cycle. The
invalidate bit is chosen in the flush cycle, since nothing reads it before. No
modelled unit acts on a redirect before its flush, so the extra stage adds no
line-buffer state that the model could not reach before; it changes which
blocks and packets belong to the old path, and the new checks look there. The
message model is unchanged, because its flush is one step and the cycle in
which the redirect was sampled plays no part in it.

Carrying both redirect kinds through the registers, with redirects in
consecutive cycles, gave about 2.2 million states and did not finish within
the time limit. The pipeline model therefore drops from its state whatever a
pending flush discards before anything reads it: lookups due for their check
in or after the flush cycle, and in the flush cycle the whole queue, whose
blocks are checked against the path when they are dropped. This loses no
behaviour of the line buffer. It also samples a redirect only while both registers are
empty, so redirects are at least three cycles apart, and lets the predictor
stop for the liveness check only then.

Both models leave out error bits, the reference bit and the round-robin
pointer (a reservation may take any free or resident row, which covers the
real allocator), more than one pair, malformed blocks, tags, MBIST and the
ring. The pipeline model also leaves out epoch values (the message model checks
them), decode backpressure, two-packet blocks, the contents of the west-edge
and input registers, ``bp_ready`` (so also its low cycles after a redirect),
the delayed commit count, and two redirects sampled less than three cycles
apart, whose flushes would fall less than three cycles apart. Liveness shows
that a drain can be reached, not that every fair run drains.
