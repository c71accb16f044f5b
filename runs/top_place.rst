.. ============================================================================
.. top_place.rst: first placements of the top level
.. ============================================================================

========================
Top placement, runs 1-2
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

4. What follows
===============

The prefetch engine's lookup path must be pipelined or restructured in the
RTL, and the other deep paths (the row check into the fetch stage, the aligner
output) rechecked after it. Area must come down towards the plan, mainly in the
row-state table and the window buffer. Hold, clock trees, routing and the
constraint fix for the ring pins were not run.
