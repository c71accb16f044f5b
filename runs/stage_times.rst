.. ============================================================================
.. stage_times.rst: wall time, threads and peak memory of each stage
.. ============================================================================

============
Stage times
============

The table below gives each stage of the rebuild from an empty build folder
at 2431a94 (bank run bank-route-15) and 72b3fff (top runs top-place-16 to
top-route-32), on the 15-core, 48 GB machine, from ``make stage-times``
(GNU time around each stage). The bank's sign-off run (three cores) ran
beside the top's placement and clock stages, and the top's two global
routing stages of runs top-route-30 and top-route-31 (four threads each)
ran side by side; the figure below is run top-route-31's.

=========  ==================  ============  =======  ========
Level      Stage               Wall          Threads  Peak GB
=========  ==================  ============  =======  ========
ftq_bank   synthesis           about 2 min   1        n/m
ftq_bank   floorplan to pdn    43 s          4        0.3
ftq_bank   scan flops          8 s           4        0.3
ftq_bank   global placement    45 s          4        0.6
ftq_bank   resize              18 s          4        0.5
ftq_bank   detailed placement  28 s          4        0.5
ftq_bank   scan chains         53 s          4        0.4
ftq_bank   clock tree          87 s          4        0.7
ftq_bank   shift hold          35 s          4        0.6
ftq_bank   global route        4 min 17 s    4        1.0
ftq_bank   detailed route      25 min 30 s   12       8.6
ftq_bank   ECO stage           1 min 37 s    4        1.1
ftq_bank   fill, final         65 s          4        1.0
ftq_bank   views, GDS          about 2 min   4        n/m
ftq_top    synthesis           about 4 min   1        n/m
ftq_top    floorplan           10 s          4        0.4
ftq_top    macros              14 s          4        0.5
ftq_top    pins                107 s         4        0.6
ftq_top    pdn                 13 s          4        0.4
ftq_top    scan flops          29 s          4        0.5
ftq_top    global placement    65 s          4        0.5
ftq_top    resize              312 s         4        0.6
ftq_top    detailed placement  18 min 2 s    4        4.4
ftq_top    scan chains         7 min 7 s     4        0.9
ftq_top    clock tree          31 min 48 s   4        2.3
ftq_top    shift hold          3 min 24 s    4        2.0
ftq_top    global route        74 min 10 s   4        5.1
ftq_top    detailed route      2 h 56 min    12       29.5
=========  ==================  ============  =======  ========

The bank now takes about one hour from synthesis to its views (2 h 10 min
in run bank-route-14): its routes take twelve threads, and its ECO stage,
whose repair is 16 threshold swaps, keeps every wire and routes nothing
(``bank_route.rst`` section 17). The top's synthesis runs beside the bank.
The top took 2 h 24 min from its floorplan to the end of global routing.
Its detailed route on 12 threads took 1 h 28 min in run top-route-26, and
its ECO stage 1 h 58 min there, most of it a second route of the whole
level, which any repair other than threshold swaps still needs because
the router starts its passes again. A clean rebuild of both levels to the
top's GDS therefore takes about 7 hours, against the 4.5 hours that a
session's clean sign-off run needs. The top's detailed route of run
top-route-32 took 2 h 56 min, 48 min of it in its second pass with two
trial runs beside it (36 min in the session before, alone). Its ECO stage
was stopped in its setup repair (``top_route.rst`` section 26), so it has
no figure here. The sign-off command's DRC of the top runs in about 390
windows, some 25 in the first half hour at ``-j 3``. n/m: not measured.

The top's stages of the rebuild at 55598cb with the clock stage of ca3f82c
and the global routing stage of 1d15399 (runs top-cts-24 and top-route-35)
took the times below, from the same GNU time figures. Two clock stages ran
side by side (top-cts-24 and 25), and the detailed route ran beside
placement trials of four threads.

=========  ==================  ============  =======  ========
Level      Stage               Wall          Threads  Peak GB
=========  ==================  ============  =======  ========
ftq_top    pins                134 s         4        0.6
ftq_top    global placement    98 s          4        0.5
ftq_top    resize              301 s         4        0.6
ftq_top    detailed placement  19 min 20 s   4        4.4
ftq_top    scan chains         8 min 8 s     4        0.9
ftq_top    clock tree          69 min 22 s   4        2.2
ftq_top    shift hold          2 min 46 s    4        1.9
ftq_top    global route        1 h 49 min    4        5.2
ftq_top    detailed route      2 h 22 min    12       29.2
ftq_top    fill                89 s          4        3.4
=========  ==================  ============  =======  ========

The clock stage grew by 37 minutes with the fanout trees and the scan
flop sizing (21 minutes of it, run top-cts-25), and the global routing
stage by 35 minutes, most of it in the setup repair's last phase. From
the top's floorplan to its routed database the top now takes about
6 hours, so a clean rebuild of both levels to the top's GDS stays
near 7 hours.

The top's stages of the layout at ae05145 (run top-place-19, after the
bank's views were written again) took the times below. The bank's sign-off
run (``-j 4``) ran beside the placement stages.

=========  ==================  ============  =======  ========
Level      Stage               Wall          Threads  Peak GB
=========  ==================  ============  =======  ========
ftq_bank   views (3 corners)   about 1 min   4        n/m
ftq_top    floorplan           15 s          4        0.4
ftq_top    macros              18 s          4        0.5
ftq_top    pins                134 s         4        0.6
ftq_top    pdn                 19 s          4        0.5
ftq_top    scan flops          48 s          4        0.5
ftq_top    global placement    74 s          4        0.6
ftq_top    resize              354 s         4        0.7
ftq_top    detailed placement  19 min 28 s   4        4.7
ftq_top    scan chains         8 min 26 s    4        0.9
ftq_top    clock tree [1]      2 h 20 min    4        n/m
=========  ==================  ============  =======  ========

[1] Stopped in its setup repair, which had printed no row after its first
(run top-cts-29).

The clock stage of b6b206b, in three stages on the same placement (runs
top-cts-30 and 31), and the stages after it took the times below. The
tree stage was timed from its log, the others by GNU time. Trial repairs
of four threads ran beside them. The global routing stage's setup repair
at SS (run top-route-37) ran beside one trial of four threads. Its pin
access took 9 minutes and the bounded repair about 18, and the rest went
to loading, the global route and the estimates.

=========  ==================  ============  =======  ========
Level      Stage               Wall          Threads  Peak GB
=========  ==================  ============  =======  ========
ftq_top    clock tree          12 min 17 s   4        n/m
ftq_top    setup repair        19 min 36 s   4        1.2
ftq_top    hold repair         24 min 16 s   4        2.5
ftq_top    shift hold          6 min 13 s    4        2.5
ftq_top    route setup         67 min 59 s   4        5.2
=========  ==================  ============  =======  ========

In the rebuild at 19bc05f the bank took 50 minutes from its synthesis to
its views, 31 minutes of them in its detailed route on twelve threads,
and its sign-off run took 31 minutes (run bank-route-17). The top's
stages (runs top-place-20 to top-route-41) took the times below, from GNU
time. The bank's sign-off run (``-j 4``) ran beside the top's placement
stages, and CI beside its clock stages.

=========================  ============  =======  ========
Stage                      Wall          Threads  Peak GB
=========================  ============  =======  ========
floorplan to scan flops    3 min 25 s    4        0.6
global placement           1 min 31 s    4        0.5
resize                     4 min 34 s    4        0.7
detailed placement         12 min 41 s   4        4.5
scan chains                6 min 35 s    4        0.9
clock tree                 9 min 38 s    4        1.8
setup repair               21 min 26 s   4        1.2
hold repair                13 min 12 s   4        2.3
shift hold                 4 min 41 s    4        2.3
route setup                60 min 12 s   4        4.9
global routing             78 min 4 s    4        5.6
=========================  ============  =======  ========
