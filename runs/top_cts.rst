.. ============================================================================
.. top_cts.rst: first clock trees and global route of the top
.. ============================================================================

==============================
Top clock tree, runs 1 to 4
==============================

1. Set-up
=========

Both runs took a placed top through the scan stage, the clock tree stage and
into global routing, in a side build and on the bank's early views (the
placed bank with ideal clocks, whose ``clk`` pin carries the 238 fF of every
bank flop). Their figures show the structure of the top's tree and its scan
ports, and are not the top's timing: that needs the routed bank's views.

2. Run top-cts-1: the banks on a macro tree
===========================================

The first run started from a placement of an earlier state of the RTL
restructuring (-106 ps after placement). The tree builder split ``clk`` into
a macro tree and a register tree::

    [INFO CTS-0011]  Clock net "clk" for macros has 33 sinks.
    [INFO CTS-0011]  Clock net "clk_regs" for registers has 4210 sinks.

and balanced the two with a chain of about 100 delay buffers ahead of the
registers, so that a register's clock arrived 2.5 ns after the edge::

         1    1.4   11.7   32.2   48.1 ^ delaybuf_363_clk/Y (BUFx12_ASAP7_75t_L)
         1    1.4   10.7   23.9   71.9 ^ delaybuf_364_clk/Y (BUFx12_ASAP7_75t_L)
                                    ...
    2506.7 2506.7   clock network delay (propagated)
                   -1893.5   slack (VIOLATED)

The banks' ``clk`` pins are now taken off the net before the tree is built
and joined to the nearest leaf of the register tree afterwards, as the SRAMs'
already were (commit 0d7d016). Run again, the tree had no delay buffers and
the shortest register insertion delay was 196 ps. The banks' own pins
arrived up to 804 ps after the edge, because each early view loads a leaf
with 238 fF. The worst path then went to ``scan_out[39]`` (-322 ps), from a
chain end in the spine to the west edge in half of the 1.111 ns period. This
led to the port flops beside every scan pin and to the lockup latches where
the chains enter the banks (findings D1 to D4 of the design review).

3. Run top-cts-2: the restructured RTL
======================================

The second run started from top-place-3 (commit a70a15e), with port flops at
both ends of every top chain but before the entry lockup latches were added.
The stitching gave 1,087 flops on each of the eight top chains and 860 or
859 top and bank flops on the 32 bank chains. After the tree, the repair
rounds left these figures::

    Design area 67361 um^2 62% utilization.
    worst slack max -228.6
    worst slack min -128.5
    tns max -4383.2

The worst setup path ends at ``mbist_active[7]``, the copy of the MBIST
active state beside bank 7, and the worst hold miss at the scan input of an
MBIST pass flop (-128.8 ps), where the hold repair stopped. Both lie beside a
bank whose ``clk`` pin loads its leaf with the early view's 238 fF.

Global routing then ran in FastRoute's maze stage for over an hour without
finishing, and was stopped. Its congestion report was not written, so where
the top is congested is not known yet.

==============================  ============  ============
Figure                          top-cts-1     top-cts-2
==============================  ============  ============
Start placement (WNS, ps)       -106          +0.8
Setup WNS after repair (ps)     -322 [1]      -228.6
Hold WNS after repair (ps)      n/r           -128.5
Setup TNS (ns)                  n/r           -4.38
Utilization (%)                 n/r           62
Stage reached                   tree          global route, stopped
==============================  ============  ============

[1] At the start of the last repair round, which was stopped.

4. Run top-cts-3: clock pins by arrival
=======================================

Run top-cts-3 built the tree again on the placement of top-place-3, with the
routed bank's timing views of run bank-route-4 and the clock pins of commit
2295ae5: each bank's pin aimed at the top's mean arrival less the bank's
latency, then still taken halfway between the view's clock paths, and the
ring mux by arrival. Banks 0 to 5 found nets within 12 to 90 ps of their
targets. Banks 6 and 7 did not, because every net near them arrives late::

    cts: u_bank3/clk on clknet_1_0_0_clk, 12.0 ps off its target, 51.5 um from its driver
    cts: u_bank7/clk on clknet_leaf_8_clk_regs, 310.0 ps off its target, 8.5 um from its driver

    236.60         network latency u_crossbar.block_offset_hot[0]$_SDFF_PP0_/CLK
            623.64 network latency u_bank7/clk
      0.00  260.62 internal clock latency

The register tree has 11 levels and reaches the ends of the 544 um sink
region through chains of BUFx12, so its insertion runs from 237 ps near the
root to about 620 ps at the east end. After the stage's repair, setup stood at
-324.4 ps (``mbist_active[7]``, the copy beside bank 7) and hold at -1.1 ps
after 2,908 hold buffers, at 62% utilization. The stage took 27 minutes.

5. Run top-cts-4: the taller spine
==================================

Run top-cts-4 built the tree on the placement of top-place-4 (commit
f5739ec, the taller spine), with the routed bank's views of run bank-route-6
and the bank latency from those views (231 ps late at SS, 130 ps early at
FF). The tree reaches the port flops at the west edge about 990 ps after the
edge and the registers at the centre after 308 ps::

     991.04 source latency scan_in_17_flop/CLK ^
    -539.48 target latency scan_lockup_17_entry/CLK ^
     308.02         network latency u_crossbar.g_store[3].store_data[191]$_DFF_P_/CLK
             783.26 network latency u_bank0/clk

Banks 3 and 4 found nets within 3 and 42 ps of their targets. The others
did not, because the only nets near them are the late branches towards the
ends (bank 0 366 ps off, bank 7 274 ps). The stage's first setup repair left
-224.1 ps at ``u_crossbar.head[264]`` with 1,109 endpoints short, and hold
repair then inserted 2,967 buffers. The stage ended after 36 minutes at
-227.5 ps setup (SS) and -96.1 ps hold (FF), at 40% utilization (74,746 um2
with the banks).

The shift-mode hold stage then started at -337.9 ps on the ``dec_`` outputs,
whose registers at the centre of the spine are clocked about 300 ps ahead of
the mean arrival that the port budgets count from, and stopped when its
buffer allowance was spent::

        0 |       0 |       0 |            0 |    +0.0% | -337.914 | -188584.031 | dec_instr[156]
    final |      57 |    3242 |            0 |    +0.4% | -211.308 | -78168.953 | dec_instr[158]
    [ERROR RSZ-0060] Max buffer count reached.

Buffers cannot repair a skew of this size, so the run went no further than
a global route of the tree's database for its congestion.

6. Run top-cts-5: the designed trunk
====================================

Run top-cts-5 built the top's ``clk`` tree with ``flow/tcl/top_cts.tcl``
(specification section 6.2) on the placed database of run top-place-4, that
is on the RTL before the edge stages and the window buses and on the 72.63 um
spine, so that it compares with run top-cts-4 on one placement. The bank views
were those of run bank-route-6. The stage took 1,784 s on 4 threads, on a
machine shared with a bank route.

The figures below are read by ``scripts/check_implementation`` with every
clock wire estimated on M5, before routing.

=====================================  ============================  ============================
Figure                                 top-cts-5 (designed trunk)    top-cts-4 (stock tree)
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

The trunk removed the skew, and every bank pin came within 11 ps of its
target, but the hold buffers barely fell: 2,689 of the 2,821 end at a scan
flop's SI pin. The functional mode times the shift paths with ``scan_en``
held at 0, and neighbouring flops of a chain on different taps differ by up
to the tree's skew, so the hold repair buffers the chains. The worst setup
path was ``be_redirect_valid`` to ``u_input.flush_sampled``, the path that
the east-edge register of the new RTL takes out.

The shift-mode hold stage then completed on this database: it started at
-98.2 ps, inserted 1,503 buffers and ended at -1.6 ps in 744 s, where run
top-cts-4 had stopped at -211.3 ps with RSZ-0060. ``scripts/check_implementation``
passed all 15 of its clock items on this database and failed 14 of them on
the database of run top-cts-4. The run was not routed.

7. What follows
===============

The trunk of run top-cts-5 is the top's clock stage from here on. Its
balance rests on wires estimated on M5 and is to be read again on the routed
top, and the hold buffers on the chains' SI pins, which also count against
the scan wire share, are the next cause to remove, by ordering each chain
within one tap.

8. Runs top-cts-6 and 7: the trunk on the revised top
======================================================

Runs top-cts-6 and top-cts-7 built the trunk on the placement of run
top-place-9 (revised RTL, regions by data flow, 71.55 um spine), with the
routed bank's views of run bank-route-8, on 8 threads. The clock stage now
removes the placement regions before it builds the tree (specification
section 8.2.4).

In run top-cts-6 the ring clock mux took its test input from the tap of
bank 2, 425 um away, because the stage judges a candidate net by its
driver's arrival and keeps the wire of the pin's present net. In shift the
ring flops then took ``clk`` at 1,055 ps at FF against a mean of 335 ps,
and the shift-mode hold stage started at -740.5 ps on ``scan_en`` into
them. It was stopped. Run top-cts-7 hangs the mux, like a clock gate, only
on a net within 60 um, and the mux took the west tap's leaf 36 um away,
+31.1 ps at SS and +25.4 ps at FF off its target.

The figures are listed below, estimated with every clock wire on M5 before
routing.

=====================================  =======================  =======================
Figure                                 top-cts-6                top-cts-7
=====================================  =======================  =======================
insertion, SS (min / mean / max)       549.2 / 591.2 / 649.3    549.2 / 590.1 / 638.9
insertion, FF (min / mean / max)       312.0 / 335.3 / 376.1    312.0 / 334.6 / 376.6
skew, SS / FF (target 88 ps)           100.1 / 64.0 ps          89.7 / 64.5 ps
port registers from the mean, SS / FF  54.8 / 40.7 ps           37.7 / 41.9 ps
bank pins off their target, SS / FF    -5.5 to -2.4 / +4.7 to   -4.4 to -1.3 / +5.5 to
                                       +6.6 ps                  +7.4 ps
hold buffers, clock stage              2,535                    2,499
worst setup slack, SS                  -70.7 ps                 -70.7 ps
worst hold slack, FF                   +1.7 ps                  +1.7 ps
shift-mode hold stage                  stopped at -740.5 ps     -158.2 to +0.1 ps,
                                                                1,289 buffers
=====================================  =======================  =======================

The skew is 1.7 ps over its target at SS, in the leaf trees of the wider
centre region, and has not been worked on. The worst setup paths after the
stage are ``rst_n`` into the flops that take it directly (-70.7 ps), as
after placement.

Run top-cts-8 built the same stage on the placement of run top-place-10
(a tie cell for each constant input). Its figures are skew 87.0 / 76.6 ps
(SS / FF, target 88 ps), insertion 517.1 / 569.0 / 604.1 ps at SS and
291.6 / 322.4 / 368.1 ps at FF, port registers within 21.6 / 45.7 ps of the
mean (target 44 ps, missed at FF by 1.7 ps), 3,027 hold buffers, setup
-60.7 ps (TNS -0.43 ns) and hold +0.8 ps.

Every setup miss after the stage starts at ``rst_n``. The port's budget
counts from the registers' mean arrival, late at SS (568.0 ps), while the
flop takes its clock early (491.9 ps), and the 530 um from the west pin to
``dec_valid`` take 488 ps of the 427 ps left::

    555.5 1123.5 v input external delay
     28.9 1159.1 v input1545/Y (BUFx16f_ASAP7_75t_L)
    ...
     20.8 1611.6 v _68182_/Y (OA21x2_ASAP7_75t_L)
    491.9 1602.9   clock network delay (propagated)
                             -60.7   slack (VIOLATED)

The flops behind the miss either take ``rst_n`` directly, because their
outputs must be low in the cycle after reset is sampled (``dec_valid``,
``bp_ready``, ``ic_req_valid``, the credit count), or are the units' own
reset copies (``local_rst_n``), which the regions hold in the centre. The
copies could stand anywhere between the pin and their unit. The direct
flops cannot, and the miss needs a register on ``rst_n`` at the west end,
which delays the outputs' reset by one cycle and so changes the interface.
Neither has been made.


9. Run top-cts-9: the reset distribution and the shift stage's clock wires
==========================================================================

Run top-cts-9 built the clock stage on the RTL of commit 2a06f42, in which
``rst_n`` and the ring controls pass three registers (west edge, trunk
centre, region) and each region with ring registers has its own ring clock
mux. The top synthesized to 40,844 cells of its own and placed at +1.65 ps
(run top-place-11). The stage gave these figures::

    clk registers at SS: 8824, insertion 529.4 / 590.5 / 622.2 ps (min / mean / max), skew 92.8 ps
    clk registers at FF: 8824, insertion 298.8 / 334.0 / 377.6 ps (min / mean / max), skew 78.8 ps
    port registers at SS: 930, at most 25.6 ps from the mean, 0 over 55.6 ps
    port registers at FF: 930, at most 43.6 ps from the mean, 0 over 55.6 ps
    hold buffers: 3472

The port registers now keep within the 44 ps target at FF (45.7 ps in run
top-cts-8). The skew at SS is 4.8 ps over its 88 ps target. The ``rst_n``
path is gone. The worst setup path (-50.4 ps) runs from ``bp_valid``, which
arrives with 445 ps of its cycle used, 530 um to the ready register in the
centre, where it chose between the queue's two limits. The ready register
now counts every cycle with ``bp_ready`` high as a transfer (commit
759ed1e), so ``bp_valid`` no longer reaches it.

The shift-mode hold stage first started at -134.4 ps with 1,029 endpoints
and put delay cells on ``bp_valid`` and the scan inputs, which then missed
setup in the functional mode by 274 ps::

    445.0 1030.2 v input external delay
    118.4 1151.6 v hold15870/Y (HB4xp67_ASAP7_75t_R)
     29.3 1180.9 v input1269/Y (BUFx6f_ASAP7_75t_L)
    127.7 1308.6 v hold15871/Y (HB4xp67_ASAP7_75t_R)
                             -274.1   slack (VIOLATED)

The stage estimated the tree with the platform's clock wires of 51 ohm/um,
while the clock stage had built and repaired it with M5's 19 ohm/um, so the
registers' clocks looked late and their inputs short of hold. With M5 in the
shift stage as well (commit f623822), it started at -33.5 ps with 160
endpoints, inserted 102 delay cells and ended at +5.0 ps.

``flow/tcl/mode_timing.tcl`` then timed the shift stage's database in every
mode, at SS for setup and FF for hold, with placement parasitics. The
functional, capture and MBIST modes give the same worst paths, the ring
registers and the BIST mux select leave none of their own, and shift has
over 359 ps of setup.

==========  ==========  ==========  ============
Mode        Setup (ps)  Hold (ps)   TNS (ns)
==========  ==========  ==========  ============
func        -44.9       +5.0        -0.08
capture     -44.9       +5.0        -0.08
mbist       -44.9       +5.0        -0.08
shift       +359.5      +5.0        0
==========  ==========  ==========  ============

Besides ``bp_valid``, the misses are bank 0's and bank 3's read data into the
crossbar's head register at the centre, at most 6.5 ps.

10. Run top-cts-10: the rebuild with the ready register mended
==============================================================

Run top-cts-10 rebuilt the top from synthesis at commit f623822, with the
ready register that no longer takes ``bp_valid`` and the shift stage's M5
clock wires. It placed at +0.2 ps with no TNS (run top-place-12). The clock
stage gave these figures::

    clk registers at SS: 8826, insertion 521.5 / 568.8 / 601.7 ps (min / mean / max), skew 80.1 ps
    clk registers at FF: 8826, insertion 294.7 / 322.5 / 369.2 ps (min / mean / max), skew 74.5 ps
    port registers at SS: 930, at most 23.5 ps from the mean, 0 over 55.6 ps
    port registers at FF: 930, at most 46.7 ps from the mean, 0 over 55.6 ps
    hold buffers: 3643

The skew now meets its 88 ps target at both corners, and every bank pin
lies within 6.9 ps of its target. The port registers keep within the
sign-off bound of 55.6 ps but miss the specification's 44 ps at FF by
2.7 ps (43.6 ps in run top-cts-9), so that target moves with each
placement and is not yet closed. The shift stage started at -45.5 ps with
321 endpoints and ended at +3.7 ps with 267 delay cells. The stage's
database timed in every mode as listed below, at SS for setup and FF for
hold.

==========  ==========  ==========  ============
Mode        Setup (ps)  Hold (ps)   TNS (ns)
==========  ==========  ==========  ============
func        -15.9       +3.7        -0.10
capture     -15.9       +3.7        -0.10
mbist       -15.9       +3.7        -0.10
shift       +466.7      +3.7        0
==========  ==========  ==========  ============

The worst paths run from the west-edge register's valid flop to the
prefetch engine's depth counters at the centre (-15.9 ps) and from banks 0
and 3 into the crossbar (-10.2 ps). Both are wire and logic that the
repairs can shorten, and no path needs the RTL.

11. Run top-cts-11: the rebuild at the RTL of the TAP fix
=========================================================

Run top-cts-11 rebuilt the top from synthesis at commit d656741, whose RTL
holds the TAP's start fix of commit bc36d27, with the entry flop beside each
bank's scan pins of commit 783a782. Synthesis gave 40,089 cells, and the
detailed placement ended at -2.2 ps with -3.9 ps of TNS (run top-place-13).
The chains hold 8,727 flops and 50 lockup latches. The clock stage gave
these figures::

    clk registers at SS: 8856, insertion 519.2 / 562.2 / 609.4 ps (min / mean / max), skew 90.2 ps
    clk registers at FF: 8856, insertion 291.1 / 318.2 / 369.8 ps (min / mean / max), skew 78.8 ps
    port registers at SS: 930, at most 40.3 ps from the mean, 0 over 55.6 ps
    port registers at FF: 930, at most 51.6 ps from the mean, 0 over 55.6 ps
    hold buffers: 2852

The skew misses its 88 ps target at SS by 2.2 ps, and the port registers
miss the specification's 44 ps at FF by 7.6 ps while they keep within the
sign-off bound of 55.6 ps. Every bank pin lies within 8.5 ps of its target.
After the tree setup read -20.8 ps (TNS -0.20 ns) and hold +1.6 ps, and the
shift stage took hold from -45.3 ps to +4.9 ps with 315 delay cells.

The stages took these wall times on four threads:

=====================  ==========
Stage                  Time (s)
=====================  ==========
synthesis              about 180
floorplan to pins      79
power grid, scan swap  37
global placement       70
resize                 394
detailed placement     760
scan chains            266
clock tree             1,189
shift hold             139
=====================  ==========

The tree builder cloned two of the ring clock muxes (those of bank strips 0
and 2) while the stage had their test clock inputs off the clock net, and
the clones kept those inputs open. The scan shift simulation of the shift
stage's netlist found it: chains 32 and 34 shifted only unknown values from
the lockup latch behind each clone, and the other 38 chains shifted
correctly. The ECO stage now connects such inputs to the net of the
original's pin, and the final stage stops on any open cell input. With
the two inputs connected in a copy of the netlist, all 40 chains shifted
as traced. On the same netlist ``scripts/reset_sim`` passed (seven control
outputs known within 201 cycles, 109 s), and ``scripts/mbist_sim`` passed
the clean run and flagged each of the 16 stuck bits in its own macro
(zero-delay, one job, 31 minutes). Before any of these could compile, the
trunk buffers' output nets had to be renamed, since each shared its
buffer's name, which a Verilog module does not allow; the final stage now
does this.
