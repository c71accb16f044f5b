.. ============================================================================
.. stage_times.rst: wall time, threads and peak memory of each stage
.. ============================================================================

============
Stage times
============

The table below gives each stage of the rebuild at 5526a12 from an empty
build folder, runs bank-route-14 and top-place-15 to top-route-29, on the
15-core, 48 GB machine. The top's figures come from ``make stage-times``
(GNU time around each stage). The bank was built before that wrapper
existed, so its wall times come from the creation and last change of each
stage's log, and its peak memory is known only where the router prints it.
The bank's sign-off run (three cores) and a CI run (up to eight) ran beside
the top's placement and global routing stages, so those stages took longer
than in run top-route-25 (global routing 43 minutes then, 79 now).

=========  ==================  ============  =======  ========
Level      Stage               Wall          Threads  Peak GB
=========  ==================  ============  =======  ========
ftq_bank   synthesis           2 min         1        n/m
ftq_bank   floorplan to pdn    35 s          4        n/m
ftq_bank   scan flops          9 s           4        n/m
ftq_bank   global placement    37 s          4        n/m
ftq_bank   resize              18 s          4        n/m
ftq_bank   detailed placement  27 s          4        n/m
ftq_bank   scan chains         41 s          4        n/m
ftq_bank   clock tree          67 s          4        n/m
ftq_bank   shift hold          27 s          4        n/m
ftq_bank   global route        3 min 51 s    4        n/m
ftq_bank   detailed route      53 min 49 s   4        6.4
ftq_bank   ECO stage           49 min 45 s   4        n/m
ftq_bank   fill, final, views  about 2 min   4        n/m
ftq_top    synthesis           4 min 8 s     1        n/m
ftq_top    floorplan           16 s          4        0.4
ftq_top    macros              13 s          4        0.5
ftq_top    pins                104 s         4        0.6
ftq_top    pdn                 13 s          4        0.4
ftq_top    scan flops          32 s          4        0.5
ftq_top    global placement    68 s          4        0.5
ftq_top    resize              204 s         4        0.6
ftq_top    detailed placement  13 min 13 s   4        4.5
ftq_top    scan chains         8 min 32 s    4        0.9
ftq_top    clock tree          28 min 41 s   4        2.3
ftq_top    shift hold          3 min 23 s    4        2.0
ftq_top    global route        79 min 3 s    4        5.1
=========  ==================  ============  =======  ========

The bank took 2 h 10 min from synthesis to its views, and the top
2 h 21 min from its floorplan to the end of global routing, after the
bank. Detailed routing and the ECO stage's route are the long stages at
both levels. The top's detailed route on 12 threads took 1 h 28 min in run
top-route-26, and its ECO stage 1 h 58 min. A clean rebuild of both levels
to the top's GDS therefore takes about 8 hours at these thread counts,
against the 4.5 hours that a session's clean sign-off run needs. n/m: not
measured.
