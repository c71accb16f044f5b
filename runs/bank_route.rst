.. ============================================================================
.. bank_route.rst: passes of the bank to GDS
.. ============================================================================

========================
Bank to GDS, runs 1 to 6
========================

1. Set-up
=========

Run bank-route-1 took the bank from placement through scan stitching, the
clock tree, global and detailed routing, the ECO stage, fill and the final
views, with the stages of commit 0d7d016 except that the bank's
``scan_out`` budget was still half the period. The sign-off command then ran
every check at the bank level (``signoff run signoff/ftq_bank.toml``) in
all four modes at SS, TT and FF.

2. Routing access to the SRAM pins
==================================

The first attempt stopped at the router's pin access, before global routing,
on the SRAM signal pins::

    [ERROR DRT-0073] No access point for u_data.u_sram/rd_out[0] (fakeram7_64x256).
    [ERROR DRT-0073] No access point for u_predecode.u_sram/rd_out[0] (fakeram7_64x28).

The fakeram pins are M4 stubs 24 nm wide. Turned to face north, as the plan
had them, the stubs run across the M4 tracks, and no via's M4 enclosure fits
inside the SRAM's M4 blockage. The SRAMs were moved to the two ends of the
bank with their pin edges facing east and west, where M4 runs into the
pins, and snapped so that the pins lie on M4 tracks. With the SRAMs flush on
the south edge, global routing still overflowed under them, among the bank's
south pins. Lifted by 5.4 um (20 rows), the bank routed with no overflow and
no router violations. The specification's floorplan section and the floorplan
check were brought in line with this arrangement.

3. Results
==========

Nearly all the negative setup slack is on the four ``scan_out`` paths, which
leave the lockup latches at the falling edge against a budget of half the
period from the rising edge::

    Endpoint: scan_out[3] (output port clocked by clk)
                          555.5  555.5   clock clk (fall edge)
                          329.4  884.9   clock network delay (propagated)
                   43.7    0.0  884.9 v scan_lockup_3_856/CLK (DLLx2_ASAP7_75t_L)
         1    2.9   24.4   70.9  955.8 v scan_lockup_3_856/Q (DLLx2_ASAP7_75t_L)
                                 ...
                        -555.5  801.6   output external delay
                               -236.0   slack (VIOLATED)

This is the flow's own report on the final database. The sign-off command
gave -233.8 ps for the same path.

That budget cannot be met by any layout, so the bank's ``scan_out`` budget is
now a tenth of the period, to the top flop beside the bank's pins (finding
D3 of the design review). The stage has not been run again with it.

The shift and capture hold misses (-242 ps at SS) are on ``ring_shift`` into
the ring's serial register. In test mode the ring flops take ``clk`` through
the clock mux, and the tree builder fed the mux from a branch 235 ps later
than the mean arrival, which the sign-off command's port skew check also
reports. Moving the mux's input to an earlier net after the tree was tried
and left the ring flops 95 ps late, so it was taken out again. The -1.4 ps
hold misses at FF are six ``fill_data`` bits into the write buffer, left
because two routed repair rounds stopped on a pin that the repair had not
touched::

    [ERROR DRT-1231] Pin u_read.read_data\[124\]$_DFF_P_/SE does not have access point

The ECO stage now runs a round only for hold misses worse than -5 ps or for
slew and capacitance violations.

The static drop is 0.94% on VDD and 0.99% on VSS at the predecode SRAM,
against the bank's share of 0.6%. The M5 grid over the SRAMs must be made
denser. The figures of the run are given below.

=================================  ===========================
Figure                             bank-route-1
=================================  ===========================
Die, core (um)                     75.168 x 97.2, 73.008 x 95.04
Synthesized, placed cells          10,080, 14,182
Utilization, final (%)             60.1 (55.8 after placement)
Hold buffers from the clock tree   2,202
Setup WNS, func, SS / FF (ps)      -233.8 / -148.9
Hold WNS, func, SS / FF (ps)       +8.1 / -1.4
Hold WNS, shift, SS / FF (ps)      -241.8 / -155.0
Clock skew, latency (ps)           334, 262
Router violations, DRC             0, 0
Wire length (um)                   109,514
Workload power (mW)                10.78 (9.92 in the SRAMs)
Static drop (%)                    0.99
Detailed routing time              47 minutes on 4 threads
=================================  ===========================

4. Sign-off verdict
===================

The command gave SIGNOFF FAIL with 24 checks passed, among them lvs, drc,
routing, equiv, gatesim, crossings, placement and grid. It failed slack,
clocks (port skew in capture), ir and record, whose figures are above; the
run was not recorded in ``runs/signoff.csv``. The checks were not repeated
after the ``scan_out`` budget change.

5. Run 2, not finished
======================

Run bank-route-2 started from commit be8f532, with the bank's ``scan_out``
budget at a tenth of the period and a hold margin of 10 ps at global route.
Its global routing stage had not finished when these records were written.
On the global routes before repair, setup stood at -17.6 ps and hold at
+2.5 ps. The repair then found no setup violations and inserted 651 hold
buffers::

    [INFO RSZ-0032] Inserted 651 hold buffers.
    [INFO RSZ-0098] No setup violations found

It was stopped in detailed routing, because the changes of run 3 followed.

6. Run 3: outline, SRAM grid, delay cells and the ring clock
============================================================

Run bank-route-3 started from the floorplan with four changes, none of them
committed on their own: the outline sized for 12% of cell growth after
synthesis (core 75.168 x 99.36 um), wide M5 straps of its own over the 64x28
SRAM, the kit's HB delay cells allowed for hold repair, and the ring clock
mux's ``clk`` input taken off the net before the tree and hung on the
nearest leaf afterwards. It was stopped in detailed routing, once the reports
of its earlier stages had been read.

The IR probe on the placed bank, with only the SRAMs drawing their sign-off
power (6.57 and 3.35 mW, the Liberty figure plus the specification's), read
these worst drops::

    core pitch only (5.4 um)               7.47 mV  1.07%
    64x28 straps, 0.12 um at 1.08 um       4.64 mV  0.66%
    64x28 straps, 0.216 um at 1.08 um      2.39 mV  0.34%

After placement the bank stood at 51.9% and +14.6 ps. The delay cells did
not cut the hold repair: it took 1,282 HB4xp67 cells at the clock tree stage
(-63.2 ps at ``u_data.u_sram/wd_in[230]`` before repair) and 404 more at
global route, nearly all on the SRAM inputs. Legalizing those then moved
cells near the SRAM pins by up to 13.5 um, and the global route ended at
-85.9 ps (TNS -150 ps) on the ``read_data`` outputs, after a repair that had
left +3.1 ps::

    [INFO RSZ-0032] Inserted 404 hold buffers.
    max displacement           13.5 u
    worst slack max -85.9

In capture mode the ring flops were still late. The nearest leaf was a leaf
of the register tree, which the tree builder had delayed by six buffers to
meet the gated flops, and the mux and its own tree added 69 ps::

    clkbuf_3_0_0_clk_regs/Y   180.0    (fast corner, late)
    u_ring_clock_mux.u_mux/Y  218.7
    u_ring.serial_out/CLK     249.4    against 151.5 at the reference register
                              -81.4    slack (VIOLATED), ring_shift hold

These gave the changes of commit 5318c88: the SRAM clock pins 60 ps (FF)
ahead of the mean register arrival, after which no SRAM input was under hold
at the tree stage; the mux's input on the tree net chosen by arrival
(ring_shift -81.4 to -29.2 ps, the rest being OCV on 180 ps of clock that
the two sides do not share); a stage that repairs hold in shift mode (-29.2
to +4.1 ps with 55 buffers, on a copy); and a second setup repair after the
hold buffers are legalized at global route. Commit 031677b then ordered the
chains by pin distance, and commit bb2e40b moved the banks' clock pins at the
top, which leaves the bank's flow as it was.

7. Run 4: to GDS and sign-off
=============================

Run bank-route-4 took the bank from commit bb2e40b through every stage to
GDS, its views and a sign-off run of every check. The chains were ordered by
pin distance (3,879 um of estimated links after 8 passes, 1.13 um a link), the
SRAM clocks hung 60 ps (FF) early and the ring mux by arrival::

    cts: u_data.u_sram/clk on delaynet_3_clk, 1.6 ps off its target, 27.7 um from its driver
    cts: u_ring_clock_mux.u_mux/A1 on clk_regs, 7.4 ps off its target, 63.4 um from its driver
    [INFO RSZ-0046] Found 839 endpoints with hold violations.

The shift-mode stage then found -21.8 ps and inserted 54 hold buffers, and
global routing ended at +2.5 ps and +10 ps before detailed routing, which took
38 minutes on 4 threads. The routed bank ended 8.3 ps short on
``read_data[169]``, where the INVx1 behind the output flop drives the wire to
the pin. A scripted ECO round for setup was tried on a copy and stopped on
``DRT-1231`` after 33 minutes, so the ECO stage was left as it was, and the
global route's last setup repair now keeps 10 ps in hand.

The sign-off command passed 24 checks and left these open or failed:

=============  ==============================================================================
Check          Figure
=============  ==============================================================================
slack          -5.6 ps at SS on ``read_data[169]`` in func, capture and mbist, 1 of 297 outputs
clocks         ``scan_lockup_0_840`` clocked 56.8 ps after the port registers' mean, against 55.6 ps
ir             passed at 0.32% (VDD) and 0.29% (VSS), failed only because its pending row stood
record         figures written to ``runs/signoff.csv``, failed only because its pending row stood
=============  ==============================================================================

Hold passed in every mode at SS and FF (+4.7 ps), the ring port included. The
figures of the run and of run 1 are compared below.

=================================  ===============  ===============
Figure                             bank-route-1     bank-route-4
=================================  ===============  ===============
Die (um)                           75.168 x 97.2    77.328 x 101.52
Utilization, routed (%)            60.1             55.2
Hold buffers after the tree        2,202            831
Setup WNS, SS (ps)                 -233.8           -5.6
Hold WNS, shift, FF (ps)           -155.0           +4.7
Static drop (%)                    0.99             0.32
Scan wire share (%)                5.96             4.65
Workload power (mW)                10.78            10.72
Wire length (um)                   109,514          105,954
=================================  ===============  ===============

The review of these changes (findings E1 and E3) then showed that the 12%
of growth allowed for was short of the 19% that the run measured, and that
the bank's latency for the top must come from its registers, not from its
view's clock paths. Run bank-route-5, with the setup margin, reached +11.9 ps
and +10 ps on the global routes and was stopped in detailed routing for
those changes.

8. Run 6: the outline for 19% of growth
=======================================

Run bank-route-6 took the bank from commit ba0a12f through every stage to
GDS, its views with the mean clock latency, and a sign-off run of every
check. The core grew to 76.896 x 101.52 um. After placement the bank stood at
50% and +7.6 ps. The clock tree stage inserted 851 hold buffers, the shift
stage 57 and global routing 241. Global routing then ended at -9.4 ps on the
``read_data`` and ``read_length`` outputs, although its last repair was asked
to keep 10 ps in hand, and detailed routing (39 minutes on 4 threads) left
-13.1 ps by the flow's own extraction and -10.6 ps by the sign-off command's::

    fail output_setup/func/SS: -0.010627 ns (at least 0), u_read.read_length[15]$_DFF_P_/QN
         to read_length[15]; 5 of 297 endpoints miss, by 0.03732 ns in all

The output flops drive their pins through an inverter and the port buffer,
and the scan flops that hold them are kept out of the resizer's cells, so the
repair can only size the inverter. This miss stays open. The sign-off run
passed 24 checks and failed ir, clocks and record only because their pending
rows still stood: the static drop was 0.32%, every port register lay within
the skew limit, and the figures were written to ``runs/signoff.csv``.

The bank's timing at the sign-off command's corners is given below, in ps.

=========  ===========  ===========  ==========  ==========
Mode       Setup SS     Setup FF     Hold SS     Hold FF
=========  ===========  ===========  ==========  ==========
func       -10.6        +115.5       +16.4       +7.8
shift      +3,476.3     +3,849.5     +16.4       +7.8
capture    -10.6        +115.5       +16.4       +7.8
mbist      -10.6        +115.5       +16.4       +7.8
=========  ===========  ===========  ==========  ==========

With the open items brought up to date (commit a70bb61), the sign-off run was
repeated on the same build and gave::

    SIGNOFF OPEN ftq_bank (not signed off): 27 passed; open: slack; not applicable:
    frozen, antenna, rebuilt, levels, goals, faults

The project's own checks on the final netlist passed except the scan wire
share: utilization 52.9%, four chains of 840 to 870 flops (1.9% from the
mean), clock skew 175 ps at SS and 94 ps at FF with insertion 130 to 305 ps,
no SLVT cell, the four-state reset simulation (7 controls known 201 cycles
after reset) and the scan shift simulation through all four chains. The scan
wire share was 4.85% of 103,769 um, of which 1,270 um are scan nets of their
own, most of them behind hold buffers.

9. Run 7: output drivers
========================

Run bank-route-7 tried to mend the setup miss of run bank-route-6 on the
bank's outputs in the resize stage, before routing, from the same synthesized
netlist. The path of the worst output at sign-off was::

    u_read.read_length[15]$_DFF_P_/QN   65.5 ps   1.5 fF
    _09585_/Y (INVx1)                   67.8 ps   7.9 fF
    output1409/Y (BUFx2)                78.1 ps   6.2 fF
    slack                               -10.6 ps

Four variants were run up to global routing, each from the placement of run
bank-route-6. They are listed below.

==========================================================  ===================================================
Change in the resize stage                                  Result at global routing
==========================================================  ===================================================
port buffers of all 297 outputs to BUFx4, inverters ahead   overflow below the 64x28 SRAM (GRT-0116)
to INVx3
inverters ahead of the port buffers to INVx2 (290 cells)    routed, -21.8 ps on ``read_data[196]``: the flop now
                                                            drove 8.8 fF of wire to an inverter placed near the pin
output registers and their inverters moved onto their port  overflow below the 64x28 SRAM (GRT-0116)
buffers (290 registers)
the same, except ports beneath an SRAM (46 registers)       overflow below the 64x28 SRAM, 95 cells of the report,
                                                            at x 60 to 80 um and y 0 to 15 um
==========================================================  ===================================================

The corner of the bank below its predecode SRAM is at the edge of
routability: every variant that moved or grew cells near the south edge
overflowed there, mostly vertically. The resize stage was taken back to its
form of run bank-route-6, which then gave the same global route again
(-81.0 ps before repair, -9.4 ps after). The output miss stays open, and its
fix has to give the corner room first (pins or the SRAM's place), which
takes a new floorplan for the bank.

10. Run 8: the rebuild at the revision's commit
===============================================

Run bank-route-8 rebuilt the bank from its scan swap (stage 2_5, the first
whose script had changed) at commit f264ef1, on the synthesized netlist of
run bank-route-6. Its flow differs from that of run bank-route-6 only in code
that the bank does not execute (the scan swap's handling of fixed flops and
the top's scan false path). Every stage gave the same result as run bank-route-6: -81.0 ps before
and -9.4 ps after the repair at global routing, the same GDS, views and clock
files (231.2 ps late at SS, 130.0 ps early at FF). Its sign-off run, at commit
5e0b98d with the revised testbench, gave::

    SIGNOFF OPEN ftq_bank (not signed off): 27 passed; open: slack; not applicable:
    frozen, antenna, rebuilt, levels, faults, record

with the die-area goal passed (8,196.5 um2 against 8,200) and the figures
written again to ``runs/signoff.csv``, since the latency figure had moved from
10 to 11 cycles with the west-edge register. Setup stays at -10.6 ps on the
five outputs, hold at +7.8 ps at FF. The mutant run caught 30 of 30 and 17 of
20 in control logic.

11. Run 9: the ECO stage closes the outputs
===========================================

Every driver variant before routing had overflowed below the 64x28 SRAM
(section 9), so the five outputs are mended on the routed database by the
ECO stage (``flow/tcl/eco.tcl``), which ``make`` runs after detailed
routing. The stage used to run a round only for hold misses worse than
-5 ps, because its routing had twice stopped on DRT-1231 at pins that no
change had touched. It now runs a round for any setup or hold miss. The
round tries threshold swaps first: the kit's LVT and RVT cells have the
same outline and pins, so a swap moves no neighbour. Only the nets of new
or changed cells lose their wires. Each routing attempt runs in a session
of its own on a saved copy, and a stop on DRT-1231 removes the wire of the
net named in that attempt's log before the next attempt (at most four).

Run bank-route-9 rebuilt the bank at commit 53a44cb. The scan chain stage
gave the same database as before, so the tree and the routes were kept,
and only the ECO stage and what follows ran again::

    eco routed: setup -13.1 ps, hold 7.8 ps, tns -50.3 ps, slew 0, cap 0
    eco: 12 cells new or changed, 0 of them new
    eco: 22 nets to route
    eco: 0 violations after routing
    eco: routing attempt 1 took 39.1 min
    eco repaired: setup 6.2 ps, hold 7.9 ps, tns 0.0 ps, slew 0, cap 0

The twelve changes are threshold swaps from RVT to LVT, on the INVx1
drivers and BUFx2 port buffers of the failing outputs. The router did not
stop on DRT-1231, so the retry has not yet run on a real stop. The routing
of 22 nets still takes a whole pass of the router over the bank, 39
minutes on 4 threads.

The figures before and after are listed below. The flow's figures come
from the stage's own extraction, the sign-off command's from its run at
commit 53a44cb.

==================================  =====================  =====================
Figure                              bank-route-8           bank-route-9
==================================  =====================  =====================
Setup, func, SS (flow)              -13.1 ps               +6.2 ps
Setup, func, SS (sign-off)          -10.6 ps               +8.8 ps
Hold, func, FF (sign-off)           +7.8 ps                +7.9 ps
TNS, SS (sign-off)                  -0.04 ns               0
Routing violations after the ECO    stage not run          0
==================================  =====================  =====================

The first sign-off run failed the slack check only because the pending row
for the output miss still stood, with nothing left under it. With the row
removed, the run at commit 92c3c87 gave::

    SIGNOFF PASS ftq_bank: 28 passed; not applicable: frozen, antenna, rebuilt,
    levels, faults, record

The worst slacks of the sign-off command are listed below, in ps. Every
mode has a TNS of 0.

=========  ===========  ===========  ==========  ==========
Mode       Setup, SS    Setup, FF    Hold, SS    Hold, FF
=========  ===========  ===========  ==========  ==========
func       +8.8         +120.9       +16.5       +7.9
capture    +9.1         +120.9       +16.5       +7.9
mbist      +8.8         +120.9       +16.5       +7.9
shift      +3,475.9     +3,849.6     +16.5       +7.9
=========  ===========  ===========  ==========  ==========

The setup figures are the worse of the register and output paths. The
project's own checks on the final netlist (``make -k checks-bank``) passed
the chain, reset and shift simulations and every item of
``scripts/check_implementation`` but the scan wire share, 4.85% (1,270 um on
793 hold-buffered chain nets and 3,766 um of branches on 3,430 shared nets,
of 103,786 um).

12. Run 10: scan order after the clock tree
===========================================

The chains were stitched before the tree, so neighbours on a chain hung on
different leaves and the shift stage buffered their links. Run
bank-route-10 tried the third way to the scan wire share: a stage after the
clock tree (``4_2_scan_order``, with the shift stage moved to 4_3) took the
chains apart, removed the old latches and the 479 cells that served only a
chain link, and stitched them again by placement and by the clock skew of
each link, within 2% of the mean length. A lockup latch went wherever the
clock root changed or a change of leaf left under 10 ps of hold at FF. The
stage ran on a copy of the bank's build from run bank-route-9 and was not
committed to the flow, because it missed the target.

The kit's ``SDFH`` checks hold on its scan input whatever ``scan_en`` is,
so the functional repairs had buffered the links as well: 474 of the clock
stage's 851 hold cells and 240 of the global routing stage's 241 sat on
them. The figures are listed below.

=========================================  ==========================  ==========================
Figure                                     bank-route-9                bank-route-10
=========================================  ==========================  ==========================
Scan inputs behind a buffer or delay cell  770                         14
Lockup latches                             6                           345
Scan wire share (check_implementation)     4.85% (5,036 of 103,786)    5.35% (5,571 of 104,083)
Shift hold at FF after its repair          +3.7 ps (57 cells added)    +9.1 ps (4 cells added)
Setup, func, SS, global route              -9.4 ps                     +10.8 ps
Setup and hold at the final stage          +6.2 / +7.9 ps              +5.1 / +9.5 ps
Cells other than the SRAMs                 13,072                      12,650
Chain lengths                              840, 852, 870, 864          840, 865, 873, 848
=========================================  ==========================  ==========================

The share rose, although the hold-buffered links almost vanished, because a
latched link costs about 3.7 um of wire against 2.1 um for a buffered one
and 1.2 um for a direct one, and the skew-aware order lengthened the direct
links by about 350 um. Flops under different clock gates are interleaved
on the die: the sum of the shortest trees inside each leaf is 4,871 um
against 3,274 um over all flops, so a strict order by leaf would cost more.
The shortest order by distance alone is about 3,340 um, 3.2% of the routed
wire, so no chain order on this placement meets 3%. The limit needs the
chains to be known when the cells are placed. The ECO stage stopped once on
DRT-1231 at ``u_match.g_row[25].line[16]/SE``, removed that net's wire and
routed clean in its second attempt (29.6 and 39.6 min), the first real use
of the retry. The run took about 2 hours from the tree to GDS, and the
chain, reset and shift simulations passed on its final netlist.

13. Run 11: the bank on the flow that routes the top
=====================================================

Run bank-route-11 rebuilt the bank from its clock stage with the shift,
global routing, detailed routing, ECO and final stages of commit 34f0b31,
which both levels share. The clock stage's database was byte-identical to
run bank-route-9's. The changed global routing stage (only new and resized
cells legalized, layers by resistance on its incremental routes) ended at
+1.0 ps setup and +10.0 ps hold, where the old stage had ended at
-12.7 ps. Detailed routing on four threads converged as below.

====  ==========  =========  =======  =======  =======
Pass  Violations  Wall time  Total    Peak GB  Threads
====  ==========  =========  =======  =======  =======
0     3,727       0:14:12    0:14:12  5.6      4
1     539         0:13:52    0:28:04  6.2      4
2     258         0:06:15    0:34:19  6.2      4
3     2           0:02:56    0:37:15  6.2      4
4     0           0:00:07    0:37:22  6.2      4
====  ==========  =========  =======  =======  =======

The ECO stage found setup at -15.2 ps on the routed database, swapped or
resized 16 cells, routed their 30 nets in one attempt (29.7 min) and ended
at +6.6 ps setup and +8.4 ps hold with no slew or capacitance miss.

The first sign-off run failed only its gate-level check: from a random and
an all-ones start, the top's read-valid check fired in the second cycle,
before ``rst_n`` had passed its three register stages, so the check read a
reset that was still unknown. The testbench now starts the design's checks
once the reset has reached every unit (commit fa62028), and the sign-off
run at that commit gives SIGNOFF PASS (28 checks passed) with these
figures:

==========  ==============  ==============  ==============  ==============
Mode        Setup SS (ps)   Setup FF (ps)   Hold SS (ps)    Hold FF (ps)
==========  ==============  ==============  ==============  ==============
func        +8.0            +119.2          +17.0           +8.4
capture     +8.1            +119.1          +17.0           +8.4
mbist       +8.0            +119.2          +17.0           +8.4
shift       +3,488.2        +3,856.9        +17.0           +8.4
==========  ==============  ==============  ==============  ==============

The static drop is 0.316% of VDD and 0.290% of VSS, the mutant runs catch
30 of 30 and 17 of 20, and coverage is 100% of lines and branches.

14. Run 12: a detailed route in pieces (trial)
==============================================

A stop ends a running route, and the router writes its database only at
its end, so the top's route of run top-route-23 was lost after two hours.
Run bank-route-12 tried on the bank whether a route can be cut into pieces
that each end in a saved database. It started from the global routing
database of run bank-route-11, in sessions of two threads, with the
router's ``-droute_end_iter`` option to end a piece after a given pass.

=========================================  ==========  ===================================================
Piece                                      Wall time   Result
=========================================  ==========  ===================================================
pass 0 alone (``-droute_end_iter 0``)      17:33       3,727 violations and 103,170 um of wire, the same
                                                       figures as pass 0 of the unbroken route (4 threads)
the same database routed again             6:43        stopped in its first pass, 20% in:
                                                       ``[ERROR DRT-1231] Pin u_match.g_row\[40\].line\[35\]$_DFF_P_/D
                                                       does not have access point``
again with ``-no_pin_access``              4:04        the same error on the same pin
again with that pin's net unrouted         11:10       the same error on another pin,
                                                       ``u_match.g_row\[34\].valid$_SDFFE_PN0P_/D``
=========================================  ==========  ===================================================

A second call of the router on a partly routed database analyses pin
access again, assigns tracks again and starts its pass schedule at pass 0,
whose first pass rips up every net in each window, with the violations
counted from zero. Where the first piece's wires cover a pin's access
points, it stops with DRT-1231, on a different pin once a net is unrouted.
A route cannot therefore go on from a database saved after a completed
pass in this version of the router: a piece repeats the first passes'
work, and it stops on pins that the earlier piece has covered.

So a stop still costs a route. The top's route is started only where it
can end before the session does, the thread count stays pinned at 12 so
that its pass times repeat (the rerun of run top-route-23 matched its
first passes to the violation), and the route is shortened by the
placement instead (``runs/top_route.rst``).

15. Run 13: the bank on the changed ECO stage
=============================================

The ECO stage changed four times for the top (c090160: the top's ECO route
ends after pass 23, and the stage fails only where its route leaves more
violations than the routed database had; c2e2b46: nets that share their
name with an instance are renamed before the extraction; 04ffda7 and
10096e7: with more than 100 cells changed, every signal wire is removed
before the route). The bank's
stages from the ECO stage on were rebuilt by ``make`` each time: the ECO
stage ran again (30.6 minutes, its route on four threads) and wrote a
database byte-identical to run bank-route-11's, so the fill and final
stages, the GDS and the views did not change. The sign-off command gave
SIGNOFF PASS at c090160, at c2e2b46 and at 10096e7, 28 checks passed, with the
figures of run bank-route-11 (setup +8.0 ps at SS, hold +8.4 ps at FF,
IR 0.316%, mutants 30 of 30 and 17 of 20, coverage 100%).

16. Run 14: the bank rebuilt from a clean build folder
======================================================

The build machine was replaced, and its build cache with it. ``make
gds-bank abstract-bank`` rebuilt the bank from its synthesis at 5526a12
(the bank's stages are the same in content as at 10096e7), beside the
top's synthesis. The sign-off command gave SIGNOFF PASS, 28 checks passed,
and it wrote to ``runs/signoff.csv`` the same figures as run 13 to the last
digit (setup +8.0 ps at SS, hold +8.4 ps at FF, 102,820 um of wire, 10.742
mW). Its stage times, from the logs' creation and change times, are
given in ``runs/stage_times.rst``. Detailed routing took 54 minutes and the
ECO stage's route 48 minutes, both on four threads, so the bank took
2 h 10 min from synthesis to its views.

17. Run 15: twelve routing threads and an ECO stage that keeps swapped cells' wires
===================================================================================

The build machine was replaced again, with an empty build cache. The bank
was rebuilt from its synthesis at 2431a94 with two changes to the shared
routing stages:

- Detailed routing and the ECO stage's route take twelve threads at both
  levels (``route_threads`` in ``flow/tcl/routing.tcl``, a20301d). The
  bank's detailed route took 25 min 30 s (8.6 GB peak) against 53 min 49 s
  on four threads in run 14, and ended with no violation after its fourth
  pass (3,727 pass-0 markers in run 14; 258, 2 and 0 after passes 2 to 4
  here) at 102,797 um of wire.
- The ECO stage keeps the wires of a cell swapped for its threshold twin
  (562935d, 2431a94). The stage's own lines::

      eco routed: setup -15.2 ps, hold 8.3 ps, tns -85.9 ps, slew 0, cap 0
      eco: 13655 wires copied
      eco: 0 slew and capacitance misses with test_mode free
      eco: 0 cells new or changed, 0 of them new; 16 cells swapped for a twin of the same shapes keep their wires
      eco: 30 wires given back to nets whose pins and cells kept their shapes
      eco: 0 nets to route
      eco: every wire kept, no routing needed
      eco repaired: setup 5.7 ps, hold 8.3 ps, tns 0.0 ps, slew 0, cap 0
      eco: stage took 1.3 min

  Diagnosis: the repair of runs 13 and 14 was the same 16 threshold swaps
  and nothing else, but the resizer removes the wires of each net on a
  cell that it swaps, so 30 nets lost their wires and the stage routed the
  bank again (48 minutes, since the router starts its passes again). The
  kit's 212 LVT and RVT pairs have the same pin and obstruction shapes on
  every routing and cut layer, so a swap at the same place needs no
  routing. The stage now copies every wire to a scratch net before the
  repair and gives it back to each net whose pins and cells kept their
  shapes. A first attempt, swapping outside the incremental global route,
  crashed the resizer in the global router's callback; the copy was
  checked by writing the bank's routed database as DEF before and after a
  copy and restore (same NETS section, only the 16 cells' masters
  changed). ``make test-flow`` tests the swap test and the copy on a small
  block, and was seen to fail on a swap test that ignores a move and on a
  restore that ignores the dirty list.

The sign-off command on run 15 (``signoff run signoff/ftq_bank.toml -j 3
--record``, 2431a94): SIGNOFF PASS, 28 passed (not applicable: frozen,
antenna, rebuilt, levels, faults, record).

==========================  ==============  ==============
Figure                      run 14          run 15
==========================  ==============  ==============
setup at SS                 +8.0 ps         +7.1 ps
hold at FF                  +8.4 ps         +8.3 ps
wire                        102,818 um      102,798 um
power                       10.742 mW       10.742 mW
detailed route              53 min 49 s     25 min 30 s
ECO stage                   49 min 45 s     1 min 37 s
==========================  ==============  ==============

Setup is 0.9 ps lower because the 30 nets keep the wires of the first
route instead of a second route's. The bank took about one hour from
its synthesis to its views (stage times in ``runs/stage_times.rst``).

18. Run 16: the bank rebuilt on a new machine
==============================================

The build folder was empty, so the bank was rebuilt from its synthesis at
3b0e302 (no input of the bank has changed since run 15) and signed off at
69910c9 with
``make -k signoff-bank checks-bank`` (``signoff run -j 4``). The sign-off
command gave SIGNOFF PASS, 29 passed (not applicable: frozen, antenna,
rebuilt, levels, faults), and every figure of run 15 came out again:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 958 s
   PASS  slack        72 of 72 items passed, 978 s
   PASS  gatesim      24 of 24 items passed, 1857 s
   PASS  mutants      2 of 2 items passed, 2138 s
   SIGNOFF PASS ftq_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

==========================  ==============  ==============
Figure                      run 15          run 16
==========================  ==============  ==============
setup at SS                 +7.1 ps         +7.1 ps
hold at FF                  +8.3 ps         +8.3 ps
wire                        102,798 um      102,798 um
power                       10.742 mW       10.742 mW
IR drop (VDD)               n/r             0.32%
detailed route              25 min 30 s     29 min 38 s
ECO stage                   1 min 37 s      1 min 45 s
==========================  ==============  ==============

Of the project's own checks, the chains, the reset simulation and the scan
shift simulation passed. ``scripts/check_implementation`` failed on the scan
wire share alone, 4.91% of 102,931 um against 3% (the open item
``bank_scan_wire``); utilization (52.9%), SLVT share (0%), chain balance
(1.9%) and the clock skews passed.


19. Run 17: the bank rebuilt for the top's new layout
=====================================================

The build folder held no database, so the bank was rebuilt from its
synthesis at 19bc05f (no input of the bank has changed since run 16) and
signed off there with ``make signoff-bank`` and ``make -k checks-bank``
(``signoff run -j 4``). The sign-off command gave SIGNOFF PASS, 29 passed
(not applicable: frozen, antenna, rebuilt, levels, faults), and every
figure of run 16 came out again:

.. code-block:: text

   PASS  slack        72 of 72 items passed, 958 s
   PASS  ir           2 of 2 items passed, 1379 s
   PASS  mutants      2 of 2 items passed, 1863 s
   SIGNOFF PASS ftq_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The table compares the two runs.

==========================  ==============  ==============
Figure                      run 16          run 17
==========================  ==============  ==============
setup at SS                 +7.1 ps         +7.1 ps
hold at FF                  +8.3 ps         +8.3 ps
power                       10.742 mW       10.742 mW
IR drop (VDD, VSS)          0.32%, n/r      0.32%, 0.29%
detailed route              29 min 38 s     31 min 0 s
ECO stage                   1 min 45 s      1 min 18 s
==========================  ==============  ==============

The project's own checks gave the same results as on run 16: the chains,
the reset simulation and the scan shift simulation passed, and
``scripts/check_implementation`` failed on the scan wire share alone,
4.91% of 102,931 um against 3% (the open item ``bank_scan_wire``).
