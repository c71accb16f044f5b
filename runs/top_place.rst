.. ============================================================================
.. top_place.rst: first placements of the top level
.. ============================================================================

========================
Top placement, runs 1-3
========================

1. Set-up
=========

The top was synthesized with the bank as a macro on the bank's abstract and
placed on the planned floorplan. The die is 815.2 um by 135.8 um (6.0:1),
with the eight banks in a row along the north edge, 10 um channels and a spine
of 36.45 um, derived from 924 horizontal tracks at the centre. The top holds
40,762 synthesized cells, about twice the planned 19,000.

2. Run 1: fan-out chains
========================

Run 1 missed setup by 1.83 ns. The worst paths all started at a flop or port
with thousands of loads along the spine: the synchronous reset, the registered
flush pulse and the load enables of the 5-entry window buffer. The resizer
built them as chains of about 40 buffers::

      81.3   81.3 ^ u_queue.flush$_SDFF_PN0_/QN (SDFHx4_ASAP7_75t_L)
      70.3  151.5 ^ wire4559/Y (BUFx8_ASAP7_75t_R)
     ...
      37.1 2884.1 v _68607_/Y (AO21x1_ASAP7_75t_R)
       0.0 2884.1 v u_crossbar.entry[1479]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                -1830.3 slack (VIOLATED)

The fix was made in the RTL (commit 578295d). Each unit now registers its own
copy of the reset and of the redirect, each window-buffer entry and the
``dec_`` and ``ic_req_`` registers load through clock gates, and the next-page
increment moved one stage earlier. The port traces of all twelve bench runs
were compared before and after the change and are identical.

3. Run 2: logic depth
=====================

After the change the fan-out chains are gone from the top paths, and the worst
``clk`` path is logic depth in the prefetch engine, from the fetch pointer
through an adder chain to the lookup line register::

      111    111 ^ u_queue.fetch_ptr[0]$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)
     ...
       33    336 ^ _71489_/CON (HAxp5_ASAP7_75t_L)
       30    389 ^ _71407_/CON (FAx1_ASAP7_75t_L)
     ...
                -1238.9 slack (VIOLATED)

The worst path of the run as a whole (-4,999 ps) is not a real path. It is the
``set_max_delay`` bound on ``ring_shift`` and ``ring_update`` into the banks,
which the bank's abstract times against ``clk`` because the ring flops sit
behind the bank's clock mux. The constraint and the abstract need mending
before the figure means anything. The setup repair of the stage was skipped,
because the miss was more than half the period.

The figures of the two runs are given below.

==============================  ============  ============
Figure                          top-place-1   top-place-2
==============================  ============  ============
WNS, clk group (ps)             -1,830        -1,239
TNS, all groups (ns)            -2,247        -1,620
Placed cells                    51,037        46,986
==============================  ============  ============

4. Run 3: restructured RTL
==========================

The prefetch engine's path from the fetch pointer was not the only deep one.
A wire-free timing of the synthesized netlist (-751 ps) listed binary pointer
arithmetic in the queue and prefetch engine, the row table's state reads by
binary row number, the fill beat's row decode at every one of 256 rows, the
crossbar's shifting window buffer and the aligner's compaction over all 32
parcels. Each was rebuilt in the RTL without a new pipeline stage
(commit a70a15e):

- one-hot enqueue and fetch pointers, and queued and after-fetch masks held
  in registers, so the prefetch window is a mask and the oldest entry a
  one-hot pick;
- each queue entry stores its lower line index and both window pairs at
  enqueue;
- the row table reads one-hot rows, and the fill beat's row arrives decoded
  per pair as a group of eight and an offset;
- the crossbar's window buffer is a head register and a four-entry store;
- the aligner fills each slot from the nine parcels that can reach it;
- the units that take no transfer in the first cycle after reset use a local
  reset copy one cycle late.

The bench is unchanged and passes all twelve runs with 1,000 packets per
kilocycle and a block latency of 10 cycles. Eight placements in a side build
led there (WNS from -606 ps to +4.7 ps as the changes came in). Run 3 is the
same placement made again from the commit in the project's build. Its worst
``clk`` path is the reset port into the decode valid register, which must
cross the die from the west edge in what is left after its 555 ps budget::

      555.5  555.5 v input external delay
       36.8  594.5 v input381/Y (BUFx8_ASAP7_75t_L)
       ...
       90.4  748.9 v wire10901/Y (BUFx16f_ASAP7_75t_L)
       27.2 1054.2 v u_aligner.dec_valid$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L)
                 0.8   slack (MET)

The margin is what the setup repair of the resize stage leaves. Before that
repair the run stood at -427 ps with 1,358 endpoints failing, so the clock
tree, which adds skew, needs more than this placement has. The port buffers
of the instruction-cache pins, which lie above the bank row, are now moved
down into the spine before legalization (commit 830944c). Without that the
legalizer could not place 324 of them.

The figures of the three runs are given below.

==============================  ============  ============  ============
Figure                          top-place-1   top-place-2   top-place-3
==============================  ============  ============  ============
WNS, clk group (ps)             -1,830        -1,239        +0.8
TNS, all groups (ns)            -2,247        -1,620        0
Synthesized cells               n/r           40,762        41,977
Placed cells                    51,037        46,986        48,760
Utilization (%)                 n/r           n/r           61
==============================  ============  ============  ============

5. What follows
===============

A first pass of the clock tree on an earlier state of this RTL showed two
things. The tree builder put the eight banks on a macro tree and balanced it
against the registers with about 100 delay buffers (2.5 ns of insertion), so
the banks' clock pins now hang on the register tree like the SRAMs'. The
scan outputs then failed their functional-mode budget of half the period
from flops placed beside the far banks (-322 ps at ``scan_out[39]``).
Hold, routing and the row table's area (13,500 cells of the 41,977) remain.

6. Run 4: the taller spine
==========================

Run top-place-4 placed the top of commit f5739ec on the bank views of run
bank-route-6, with the spine sized for the logic as well as the buses
(``top_route.rst``). The die is 1,070.928 x 178.47 um, the spine 72.63 um and
the end regions 183.2 um. The logic stays in about 250 um at the centre of
the spine, under banks 3 to 5 (``runs/ftq_top_place.png``).

Until the chain stage, the RTL wires each scan input straight to its bank's
scan input, about 800 um on this die, which showed -950 ps after placement
and made the resize stage leave the whole top unrepaired as logic depth. That
path is now cut while the top is resized. The placed top then stood at
-114.8 ps (TNS -1.19 ns), all of it on the redirect port::

    worst non-scan: -107.671425 from be_redirect_valid to u_input.flush_sampled$_DFF_P_/D
    worst non-scan: -106.041176 from be_redirect_valid to u_queue.flush_sampled$_DFF_P_/D

The seven copies of the redirect sample register sit at the centre with
their loads, 530 um from the east pins, and the port leaves them 468 ps
(finding T1). Fixed beside the east pins instead (commit 779290a, with
commit 8b2249a keeping them there through the scan flop swap), they took
their fanout across the die in the same cycle, and the placed top fell to
-722 ps, so they were taken back. The fix is a register stage at the east
edge in the RTL, which has not been made.

==============================  ================  ================
Figure                          top-place-3       top-place-4
==============================  ================  ================
Die (um)                        815.2 x 135.8     1,070.9 x 178.5
Spine (um)                      36.45             72.63
WNS after resize (ps)           +0.8              -114.8
TNS after resize (ns)           0                 -1.19
Utilization (flow figure, %)    61                39
==============================  ================  ================

7. Runs 5 to 7: regions by data flow on the revised RTL
=======================================================

Runs top-place-5 to 7 placed the revised RTL (east- and west-edge registers,
window buses merged beside each bank, 41,439 cells at synthesis) on the
routed bank's views of run bank-route-8, with the top's cells in regions by
data flow (``flow/tcl/top_macros.tcl``): the west end, a strip under each
bank for its read gating and bus merge, a centre region of 39,462 cells
across the channel between banks 3 and 4 at a density of 0.42, and the east
end. Cells are assigned by instance name and then by their fan-in cone. They
were trial runs in a build of their own, at the commit of the revised RTL
with the floorplan scripts not yet committed, and with the eight window
merges kept as modules in synthesis (42,704 cells), so that the floorplan can
find their cells by name. Their scan swap carried each flop's region group
over to its scan twin, which ``flow/tcl/scan_flops.tcl`` does from the
commit of this record on. Without it 8,713 grouped flops fell to
66, the east region was left empty and global placement stopped (GPL-0304).
Run top-place-7 took the stock clock stage (``flow/tcl/cts.tcl``) with a
false path to the per-bank MBIST flops, not the designed trunk.

=================================  ==================  ==================  ==================
Figure                             top-place-5         top-place-6         top-place-7
=================================  ==================  ==================  ==================
Spine (um)                         71.55               63.99               71.55
Die (um)                           1,064.4 x 177.4     1,019.1 x 169.8     1,064.4 x 177.4
Clock tree                         none                none                stock tree
Global route overflow              1 (M5)              298                 24,320 [2]
Hold buffers                       n/m                 n/m                 153
Worst setup after the stage (ps)   n/r                 -1,009 [1]          -150.1
Worst hold after the stage (ps)    n/m                 n/m                 -88.7
=================================  ==================  ==================  ==================

[1] After detailed placement, on the MBIST loop: ``mbist_control`` at the
west end decodes its next state from the eight banks' done pins and drives
the per-bank ``mbist_active`` flops under the banks in the same cycle, about
1,700 um there and back from bank 7. The done bits are to be registered in
``mbist_control`` before they are decoded, an RTL change that has not been
made. The scan inputs' RTL wiring to the banks, which the chain stage
replaces, misses by as much.

[2] With the tree, the scan chains and the hold buffers. With the clock
trees' non-default rules on, the router kept taking the rule off one root
net and starting again, as in run top-route-10, and was stopped after 47
minutes. The figure comes from a second route with the rules removed from
all 102 clock nets.

The taller spine routed bare with an overflow of one, against 6,043 for the
same spine without regions (run top-route-9), so the regions remove the
congestion that the central cluster made. At 63.99 um the overflow came back
(298). Every congested gcell of both lies on a vertical line through the
centre region at x = 460 to 520 um, the bisection of the centre logic,
where about 2,400 nets cross, so the limit is the centre's own wiring and
not the buses. In run top-place-7 the clock stage's hold repair stopped
after 153 buffers (RSZ-0064), its first misses being the ``bp_`` inputs into
the west-edge register at -379 ps, which points at the constraints of those
inputs. Setup stood at -150.1 ps on the window buffer (``u_crossbar.head``)
and hold at -88.7 ps. Its global route with the tree overflowed by 24,320,
in and under the channel between banks 3 and 4 (cache pins, the clock root,
the cache-pin buffers) and along the bisection. The spine with the tree is
not closed. The next work is the designed trunk on this placement, room
under the cache pins, the MBIST loop in the RTL and the ``bp_`` input
constraints. No run went past global routing.

8. Runs 8 and 9: the MBIST loop, the cache pins and the centre's density
========================================================================

The global route of run top-place-7 overflowed by 24,320, every unit of it
between x = 480 and 600 um. Binned by 40 x 20 um, 8,774 units lay in one
bin just below the banks at x = 560 to 600 um, and 2,979 in the two bins at
the north edge above the cache pins. The cell area there was 60 to 77% of
the bins under the banks and 45 to 80% through the centre region, more than
half of it in cells of no region (cache-pin buffers, tree, repair and hold
buffers), which the legalizer keeps out of every region and piles along the
region edges. The 324 cache pins stood two M7 tracks apart over 41 um, and
their wires came down over the banks within the M7 left between the straps.

Runs top-place-8 and top-place-9 took these causes on, each from synthesis,
on the routed bank's views of run bank-route-8:

- the cache pins stand six M7 tracks apart, over 124 um (469.6 to 593.7 um);
- the centre region is sized at a density of 0.40 instead of 0.50 (padded),
  which widens it from 273 to 334 um;
- the clock stage removes the regions before it builds the tree, so that
  the new cells go beside their nets (specification section 8.2.4);
- the placement stage's setup repair cuts the scan inputs' RTL wires, as the
  resize stage already did;
- the MBIST done and pass bits are registered in ``mbist_control`` (run
  top-place-8, commit fa1e782), and then the mux select and start pulse
  leave from flops there and the control lies in the centre region (run
  top-place-9, commit d2a5fd5).

The placed figures are listed below.

====================================  ======================  ======================
Figure                                top-place-8             top-place-9
====================================  ======================  ======================
Cells at synthesis                    42,864                  43,311
Centre region                         39,555 cells, 0.33      40,208 cells, 0.33
                                      (padded 0.40), x 366.8  (padded 0.40), x 364.7
                                      to 697.0 um             to 699.1 um
Worst setup after resize (ps)         -559.4 (no repair)      -47.0
Worst setup after placement (ps)      -576.0                  -45.5
TNS after placement (ns)              -247.5                  -0.23
``scripts/check_floorplan``           not run                 passed
====================================  ======================  ======================

In run top-place-8 the loop was still too long: ``mbist_control`` at the
west end decoded its next state in 700 ps and the select then crossed 850
um of wire to ``mbist_active[7]``, which left the resize stage's miss above
half the period and so no setup repair at all. With the select sent from a
flop and the control in the centre (run top-place-9) the repair ran, and the
placed worst paths are ``rst_n`` into the flops that take it directly
(-45.5 ps, the pin stands 530 um away at the west end with half the period
as budget) and the west-edge register into ``u_prefetch`` (-11.6 ps).

9. Run 10: a tie cell for each constant input
=============================================

The global route of run top-route-11 (the clock-treed database of run
top-cts-7) warned of one net with 1,125 pins, ``scan_out_0_tie``. The eight
window merges are kept as modules in synthesis, so the constant bus inputs
of the four merges at the start of each chain could not be folded into
them, and synthesis hung all 1,120 AND-OR inputs, and the scan port
buffers, on one tie cell. The net ran 690 um along the bank strips under
the banks (x = 190.9 to 876.6 um, y = 69.0 to 71.4 um), the band where the
earlier global routes overflowed most. The floorplan stage now gives each
constant input a tie cell of its own (``repair_tie_fanout``, 1,164 cells).

Run top-place-10 repeated runs top-place-9 and top-cts-7 from the
floorplan with this change alone. It placed with a worst slack of +2.7 ps
and a TNS of 0, on ``rst_n`` into ``dec_valid`` as before, and
``scripts/check_floorplan`` passed on it.

The picture ``runs/ftq_top_place.png`` now shows the placement of run
top-place-10, drawn by ``flow/layout_image.py`` from its DEF: the centre
region across banks 2 to 5, the bank strips under the banks and the tie
cells and repeaters spread along the spine.
