.. ============================================================================
.. top_route.rst: global route congestion of the top
.. ============================================================================

================================
Top global route, runs 1 to 10
================================

1. The problem
==============

The top's global route (``flow/tcl/route_global.tcl``, FastRoute with 100
congestion iterations) ran for over an hour in run top-cts-2 without
finishing. Runs top-route-1 to top-route-8 looked for the cause on the
placement of run top-place-3 (commit a70a15e, 41,977 synthesized cells, die
815.184 x 135.81 um, spine 36.45 um), each with a global route of 2 or 10
iterations that was allowed to end congested. They ran on the bank views of
run bank-route-1, whose outline differs from the present bank's by 2 um in
width and 4 um in height.

2. Where the overflow lies
==========================

The route of the unchanged placement (top-route-1, 10 iterations, 18 minutes)
ended with this report::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1509082        655586           43.44%            13 /  1 / 120567
    M3             1881736        600096           31.89%             2 / 13 / 19299
    M4             1448763        641162           44.26%            11 /  2 / 82219
    M5             1385041        370319           26.74%             2 /  8 / 7910
    M6              897998        350785           39.06%             8 /  1 / 30312
    M7              887227         72326            8.15%             2 /  4 / 1674
    Total          8009847       2690274           33.59%            38 / 29 / 261981

The usage is a third of the resource, so the overflow is local. It lies on
the horizontal layers, in gcells of 0.57 um. Of the edges that the congestion
report lists (its first 20,000), about 70% lie over the banks, where M2 to M6
have a capacity of 0 to 3, and where the router pushes what the spine cannot
take. The rest lie in the spine, 78% of them between x = 330 and 490 um, under
banks 3 and 4, where the logic is densest and every bus crosses. Per 5 um band
of height, the spine shows 1,500 to 1,900 units of overflow, and the row at
the banks' south edge, where all bank pins stand, 6,300 to 6,500.

The nets were then routed by class on the same placement (2 iterations):

=============================================  ===========  =========
Nets routed                                    Usage (%)    Overflow
=============================================  ===========  =========
nets with a bank pin (3,502 nets)              10.2         3
logic nets only (47,367 nets)                  19.2         64,147
logic and bank nets                            32.8         374,865
logic and bank nets without the read buses     28.7         257,436
every net but the cache port's                 32.9         377,781
=============================================  ===========  =========

The bank buses route alone, and the logic alone already overflows. Together
they overflow six times more than the logic alone. The centre of the spine
carries the two window buses, the fill broadcast, the lookup buses and the
read commands (924 tracks, the figure the spine height was derived from) and
also the wiring of the densest logic, which the spine's height did not allow
for: the top has 41,977 cells, against the 19,000 planned.

3. Runs
=======

The table gives each run's change, its timing after placement and resize,
and the overflow of its short global route.

===========  ===============================================  =============  ========  ==============================
Run          Change                                           WNS (ps, SS)   Util.     Overflow (iterations)
===========  ===============================================  =============  ========  ==============================
top-route-1  none                                             +0.77          61%       261,981 (10)
top-route-2  layer adjustment 0.10 instead of 0.25            +0.77          61%       223,994 (2)
top-route-3  density 0.35, routability-driven placement       -967.7         62%       274,162 (10)
top-route-4  density 0.42                                     -576.4         61%       389,444 (2)
top-route-5  spine 50.76 um (die 900.7 x 150.1 um)            -43.1          50%       247,828 (2)
top-route-6  top-route-5 and density 0.42                     -64.9          50%       245,347 (2)
top-route-7  10.8 um strip without cells under the bank row   -31.3          61%       288,447 (2), 231,349 (10)
top-route-8  14.04 um strip without cells                     -618.4         61%       235,517 (10)
===========  ===============================================  =============  ========  ==============================

None of these brought the overflow down by more than a fifth, and each of
them cost setup after placement. A second global router (CUGR) found the same
bottleneck: M4 at x = 441 um in the row of the bank pins, 94 tracks short in
one gcell. No flow change was kept, and the top's detailed routing, GDS and
sign-off run were not started.

4. Run top-route-9: a spine for the logic as well
=================================================

The spine's height had been derived from the buses alone. Run top-route-9
sized it for half the usable tracks instead of 70% (72.63 um), on the bank
views of run bank-route-4, which made the die 1,057.968 x 176.31 um with end
regions of 183.6 um. Its global route of 10 iterations took 13 minutes::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             3438417        634535           18.45%             6 /  1 / 965
    M3             4325472        616000           14.24%             1 /  7 / 2005
    M4             3325519        630352           18.95%             4 /  1 / 834
    M5             3188482        423955           13.30%             1 /  5 / 1033
    M6             2044697        314029           15.36%             4 /  0 / 312
    M7             2045018        103147            5.04%             1 /  6 / 894
    Total         18367605       2722018           14.82%            17 / 20 / 6043

The overflow fell from 261,981 to 6,043 for about the same wire length (1.75
against 1.78 mm). Timing did not follow. After global placement the run stood
at -1,010 ps, which the resize stage leaves unrepaired as logic depth, and
with that repair forced it reached only -958 ps (TNS -9.6 ns): the placer
spread the logic into the end regions, which the taller die made 184 um wide.

The spine height that the logic and the buses need together lies between
50.76 um, which did not route, and 72.63 um, and the logic must then be held
near the centre, for example by placement regions that keep it out of the
far ends. A taller spine changes the floorplan of the plan, so it goes
through a design review before the flow takes it. No flow change was made.

=============================  =============  ===============
Figure                         top-route-1    top-route-9
=============================  =============  ===============
Spine (um)                     36.45          72.63
Die (um)                       815.2 x 135.8  1,058.0 x 176.3
Utilization (flow figure)      61%            39%
Setup after resize (ps, SS)    +0.77          -958
Global route overflow          261,981        6,043
Global route time              18 min         13 min
=============================  =============  ===============

5. Run top-route-10: the taller spine with its clock tree
=========================================================

Run top-route-10 ran the same global route of 10 iterations on the database
of run top-cts-4, which adds the clock tree and 2,967 hold buffers to the
placement of run top-place-4. The router did not end: after its first 10
iterations it kept starting new rounds, each time taking the non-default
rule off more clock nets to win tracks::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_clk
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clk
    [INFO GRT-0102] Start extra iteration 1/10

It was stopped after 41 minutes of routing (37 extra iterations, nine clock
nets stripped of their rule), with no congestion report. The taller spine's
overflow of 6,043 therefore held only for the bare placement. The clock
tree's long branches to the ends of the die and the hold buffers add the
demand that the next floorplan must leave room for, together with the
redirect register stage of finding T1.

6. Runs top-route-11 and 12: the clock tree's non-default rules
===============================================================

Run top-route-11 started the global routing stage on the database of run
top-cts-7, and it had not ended after 2 h 50 min, when it was stopped. Run
top-route-12 then routed the database of run top-cts-8 (a tie cell for
each constant input) by hand with 10 extra iterations, and showed the
cause: after nine iterations the router took the non-default rule off one
clock net and started its extra iterations again::

    [INFO GRT-0102] Start extra iteration 9/10
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_prefetch.g_slot\[0\].slot_clk
    [INFO GRT-0102] Start extra iteration 1/10

The tree builder had given 98 nets (the roots of the leaf trees) rules of
their own (``CTS_NDR_0`` to ``CTS_NDR_48``), beside the 24 trunk nets on
``clock_trunk``. With 100 extra iterations a round, as the stage asks, the
router cannot end while it strips them one by one, which also explains
runs top-route-10 and top-place-7. The same database with the 98 leaf rules
removed, and the trunk's kept, routed in 612 s on 4 threads::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             3429799        643172           18.75%             1 /  0 / 22
    M3             4312959        570133           13.22%             0 /  3 / 11
    M4             3315869        627016           18.91%             3 /  0 / 49
    M5             3175680        419607           13.21%             0 /  1 /  1
    M6             2043045        357259           17.49%             2 /  0 / 94
    M7             2036383        107307            5.27%             0 /  1 /  1
    Total         18313735       2724494           14.88%             6 /  5 / 178

against 24,320 for run top-place-7 with its tree. The remaining overflow
lies on one column at x = 520 to 560 um, under the channel between banks 3
and 4, from the south edge (the ``clk`` pin and the trunk's root) to the
bank row. The clock stage now removes every rule but the trunk's after the
tree is built. The global routing stage with its repair, detailed routing,
and everything after it have not been run on the revised top.

==============================  ====================  ====================
Figure                          top-place-7           top-route-12
==============================  ====================  ====================
Database                        stock tree            trunk, run top-cts-8
Hold buffers                    153                   4,727
Clock nets with their own rule  102 (removed)         24 (trunk)
Extra iterations                20                    10
Total overflow                  24,320                178
Wire length (um)                1,877,576             1,732,008
Router time                     38 min                10 min
==============================  ====================  ====================

7. Run top-route-13: the global routing stage on the clock-treed top
=====================================================================

Run top-route-13 ran the global routing stage on the database of run
top-cts-8 with 30 extra iterations, allowed to end congested. The router
took 41 minutes and ended with 66 units of overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             3429799        665100           19.39%             1 /  0 / 13
    M4             3315869        624267           18.83%             1 /  0 / 31
    M5             3175680        415787           13.09%             0 /  1 /  2
    M6             2043045        339177           16.60%             2 /  0 / 20
    Total         18313735       2739748           14.96%             4 /  1 / 66

Of the 63 units on horizontal layers, 51 lie in the single gcell column at
x = 524.97 to 525.54 um, from the spine's south edge to the bank row, where
each gcell has 19 to 22 horizontal tracks and carries one or two more wires.
The column lies 7 um west of the channel between banks 3 and 4, where both
window buses, the fill broadcast and the centre logic cross, so the spine's
horizontal demand is highest there. It also holds both straps of one M5
supply pair (VSS at 525.12 um, VDD at 525.31 um), whose via stacks down to
the M2 rails take M2 and M4 tracks in every row. Pairs stand every 5.4 um,
and in most columns the gcell edge splits them.

The repair that follows the route then ran on the congested grid. Each
repeater that ``repair_design`` inserted routed its nets again with the
router's congestion iterations, and after 56 minutes it had not finished
one pass, so the run was stopped. Its worst setup slack on global-route
parasitics before repair was -500.0 ps, which was not read further.

The top's routing is 15% used, and the one full column is short by one or
two tracks a gcell, so the global route of the top keeps 15% of M2, M4 and
M6 in reserve for the detailed router instead of 25% (commit f623822). The
bank keeps 25%.

8. Runs top-route-14 and 15: no overflow, and layers chosen by resistance
==========================================================================

Run top-route-14 ran the global routing stage on the clock-treed database of
run top-cts-9, with 15% of the horizontal layers in reserve. The route ended
with no overflow after 9 extra iterations, in 9 minutes of routing and 18
minutes with the pin access before it::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             3963360        654780           16.52%             0 /  0 /  0
    M3             4312959        477166           11.06%             0 /  0 /  0
    M4             3698293        601321           16.26%             0 /  0 /  0
    M5             3175680        323271           10.18%             0 /  0 /  0
    M6             2321029        385362           16.60%             0 /  0 /  0
    M7             2036383         83876            4.12%             0 /  0 /  0
    Total         19507704       2525776           12.95%             0 /  0 /  0

On the global routes, setup read -270.1 ps with a TNS of -108.4 ns, against
-44.9 ps and -0.08 ns on the same database with placement parasitics, and
hold -38.8 ps. The stage's ``repair_design`` inserted 458 buffers, and its
``repair_timing`` started at -246.7 ps on 1,734 endpoints (worst at
``u_bank7/read_row[2]``) and printed no second line in 30 minutes, so the
stage was stopped after 66 minutes. The route alone was then saved as the
stage's database for the detailed routing of the first whole pass.

Run top-route-15 routed the same database with resistance-aware layer
assignment for the most critical tenth of the nets. It also ended with no
overflow, in 19 minutes of routing. Demand moved from M3 and M5 to M6 and
M7, and the wire length fell by 2.7%::

    M3             4312959        427529            9.91%             0 /  0 /  0
    M5             3175680        273551            8.61%             0 /  0 /  0
    M6             2321029        424402           18.29%             0 /  0 /  0
    M7             2036383        102735            5.04%             0 /  0 /  0
    Total         19507704       2442444           12.52%             0 /  0 /  0

==============================  ===============  ===============
Figure                          top-route-14     top-route-15
==============================  ===============  ===============
Overflow                        0                0
Wire length (um)                1,604,344        1,561,289
Setup on global routes (ps)     -270.1           -85.7
TNS (ns)                        -108.4           -15.4
Hold on global routes (ps)      -38.8            +1.0
==============================  ===============  ===============

The global routing stage now assigns layers this way (commit 9ef7f57).

9. Run top-route-16: the global routing stage on the rebuild
=============================================================

Run top-route-16 ran the whole global routing stage, resistance-aware layer
assignment included, on the database of run top-cts-10. The route ended with
no overflow. On the global routes setup read -76.3 ps and hold -0.8 ps, and
the stage's repairs then ran in 60 minutes: ``repair_design`` inserted 302
buffers, the setup repair left two endpoints at -76.3 ps on bank 7's
``scan_in[1]`` pin, and the hold repair inserted 316 delay cells. After the
incremental route and the legalization that follow, the stage read::

    Design area 74862 um^2 40% utilization.
    worst slack max -105.6
    worst slack min -41.8
    tns max -3108.1

The worst setup paths run from bank 0's read data to bit 128 of the
crossbar's head and store registers at the centre (-105.6 to -98.5 ps), and
from ``ic_fill_id[4]`` to the fill unit's beat group register (-79.9 ps).
Setup and hold were both better before the legalization of the repairs'
cells than after it, so the stage's last steps lose what its repairs gained.
The stage's own reports stopped on a broken line in the hand-copied script
of this run, after the database was saved; the committed script is whole.
Detailed routing has not been run on this database.

10. Run top-route-17: the first detailed route of the top
==========================================================

Run top-route-17 detail-routed the global route of run top-route-14 (the
revised RTL of commit 2a06f42, no repair after the global route) as the
top's first whole pass. Eight threads were asked for on the command line,
but ``flow/tcl/load.tcl`` sets four for every stage, and the log shows that
the router ran on four (4 h 13 min of processor time in 65 min). The router's first pass took 65
minutes and 25 GB and ended with 57,606 violations::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0   1151      0    702      0    192      0     23      0
    EOL                  0   2980      0   1239      0    932      0    105      0     15      0      0
    Metal Spacing      134   1517      0   2741      0   1701      0    181      0     34      0      5
    Recheck             29   4507      0   2914      0   1311      0    407      0    156      0     15
    Short                1   6438    311   2102     60   2317     69    387     44    530     18     15
    eolKeepOut           0  12636      0   3990      0   4762      0    515      0     84      0      0

The violations rose in three steps of the pass (at 20%, 50% and 70% of its
work, each step taking over 10 minutes), and 28,078 of them lie on M2, which
also carries the rails and most pin access. The second pass stood at 57,234
after a tenth of its work, so the run was stopped after 76 minutes as not
converging in the time left. The routed wire came to 1,461,240 um, 351,038
um of it on M2.

The global route that fed it kept only 15% of M2 in reserve, against 25%
before, so the router may place more wire on M2 than the detailed router can
finish beside the rails and pins. Where the violations lie has not yet been
read from the router's report. The next attempt keeps more of M2 in reserve
and judges the change by the global route's overflow and the first detailed
pass's count. No GDS, fill, final stage or sign-off run exists for the top.

11. Run top-route-18: more of M2 in reserve
===========================================

Run top-route-18 routed the clock-treed database of run top-cts-10 globally
as run top-route-16 did, but with 30% of M2 in reserve (M4 and M6 at 15%).
It ended with no overflow after 16 extra iterations and 23 minutes of
routing, and M2 carried 15% less demand than in run top-route-15::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             3209775        556012           17.32%             0 /  0 /  0
    M4             3698293        641965           17.36%             0 /  0 /  0
    M6             2321029        429280           18.50%             0 /  0 /  0
    Total         18754119       2479079           13.22%             0 /  0 /  0

On its global routes setup read -74.7 ps (TNS -22.8 ns) and hold +1.0 ps,
before any repair. Whether the detailed router finishes M2 with this
reserve has not been tried, and the flow still keeps 15% of M2.

12. Run top-route-19: what the global routing stage does, step by step
=======================================================================

Run top-route-19 ran the steps of the global routing stage of commit
d656741 one at a time on the clock-treed database of run top-cts-10, with
30% of M2 in reserve as in run top-route-18, and timed the design in the
functional mode after each step (setup at SS, hold at FF, on the global
routes):

=============================================  ==========  ========  =========  =======
Step                                           Setup (ps)  TNS (ns)  Hold (ps)  Minutes
=============================================  ==========  ========  =========  =======
global route, no repair                        -74.7       -22.77    +1.0       31
``repair_design`` (341 buffers, 277 nets)      -74.7       -22.32    -17.3      10
setup repair                                   0.0         0         -17.3      6
hold repair, 10 ps margin                      0.0         0         +6.0       7
setup repair again                             0.0         0         +6.0       0.2
legalization of every cell, incremental route  -352.6      -57.52    +1.5       8.5
setup repair, 10 ps margin                     -36.5       -2.66     +0.9       16
legalization of every cell, incremental route  -132.1      -4.59     +1.5       3
=============================================  ==========  ========  =========  =======

The repairs alone met setup. The legalization took it back to -352.6 ps:
it moved 3,017 cells, all but 17 of them by under 5 um, and those 17 were
new repair buffers (``BUFx12f``) that the repairs had put at 124 to 148 um
up the channels between banks 2 and 3, 3 and 4, and 4 and 5, on the nets
of the instruction cache's pins on the north edge. No rows lie there, so
each moved 54 to 78 um down to the spine. The worst paths then ended at
the banks' ``alloc_line[30]`` inputs (-352.6 ps at bank 7). The stage's
second round of setup repair and legalization ended at -132.1 ps, as run
top-route-16 (15% of M2 in reserve) had ended at -105.6 ps.

The stage now keeps the 324 nets of ports far from any row out of the
repairs, and legalizes only new and resized cells (commits 559c283 and
6766af9). On the bank's database the changed stage ends at +1.0 ps setup
and +10.0 ps hold, where the old one ended at -12.7 ps.


13. Run top-route-20: the changed stage on the rebuild
======================================================

Run top-route-20 ran the global routing stage of commit 6766af9 on the
database of run top-cts-11, with 30% of M2 in reserve. The route ended
with no overflow, and on the global routes setup read -118.6 ps and hold
-15.3 ps. The stage kept the 324 instruction-cache port nets out of the
repairs. ``repair_design`` inserted 399 buffers, the setup repair reached
+0.3 ps, and the hold repair took hold to +10.0 ps with 447 delay cells.
The legalization moved only the 1,383 new and resized cells, by 5.1 um at
most. After the incremental route the stage still read::

    Design area 74820 um^2 40% utilization.
    worst slack max -240.6
    worst slack min 10.0
    tns max -20707.4

The worst path runs from bank 0's ``read_data_valid`` through the window
merges to the crossbar's store registers, and two of its stages, a
``BUFx12f`` and an ``OR3x2`` with 37 fF and 12 fF of load, took 248 ps and
232 ps, almost all of it in the wires before them. Each call of
``global_route`` sets its layer assignment anew, and the stage called the
incremental route without ``-resistance_aware``, so the nets that the
repairs and the legalization had changed went back to M2 and M3. Both
incremental calls, and those of the ECO stage, now carry the flags (commit
e6a6ab2). The stage took 57 minutes.

14. Run top-route-22: detailed routing of the rebuild
=====================================================

Run top-route-22 detail-routed the database of run top-route-20 with the
router's own thread count of 12. Its completed passes, from
``scripts/route_passes``, were:

====  ==========  =========  =======  =======  =======
Pass  Violations  Wall time  Total    Peak GB  Threads
====  ==========  =========  =======  =======  =======
0     55,270      0:25:20    0:25:20  27.1     12
1     23,663      0:19:57    0:45:17  28.8     12
====  ==========  =========  =======  =======  =======

With 30% of M2 in reserve the first pass left 23,592 violations on M2,
against 28,080 with 15% (run top-route-17), and twelve threads took its
time from 65 to 25 minutes. The second pass more than halved the count.
The route was stopped in its third pass, when the database of run
top-route-21 replaced its input. By layer and type the first pass left:

=============  ===  =====  ===  =====  ====  =====  ===  ====  ===  ====  ===  ===  =====
Pass 0         M1   M2     V2   M3     V3    M4     V4   M5    V5   M6    V6   M7   Total
=============  ===  =====  ===  =====  ====  =====  ===  ====  ===  ====  ===  ===  =====
CutSpcTbl      0    0      0    0      1040  0      769  0     342  0     187  0    2338
EOL            0    2400   0    1001   0     1042   0    147   0    46    0    9    4645
Metal Spacing  131  1255   0    2488   0     1388   0    212   0    288   0    26   5788
NS Metal       0    0      0    0      0     0      0    0     0    3     0    0    3
Recheck        21   5034   0    3213   0     1552   0    648   0    309   0    56   10833
Rect Only      0    0      0    0      0     72     0    508   0    166   0    35   781
Short          0    4018   262  1766   46    2350   90   437   69   1146  30   111  10325
eolKeepOut     0    10885  0    3229   0     5405   0    768   0    240   0    30   20557
Total          152  23592  262  11697  1086  11809  859  2720  411  2198  217  267  55270
=============  ===  =====  ===  =====  ====  =====  ===  ====  ===  ====  ===  ===  =====

The router writes no marker file for its first pass, so the picture below
shows the 22,693 markers of the second (``runs/ftq_top_route_markers.png``,
drawn by ``flow/route_markers.py``). Each marker is counted in the first of
these regions that holds its centre:

================  ========  ==================================
Region            Markers   Largest layers
================  ========  ==================================
M5 supply stacks  5,500     M3 2,162, M4 1,643, M2 1,372
bank pins         395       M4 146, M2 102, M5 49
channels          7         M5 6
over banks        0
centre cluster    14,962    M2 5,420, M4 3,703, M3 3,255
spine elsewhere   1,829     M2 661, M4 437, M3 273
Total             22,693
================  ========  ==================================

.. image:: ftq_top_route_markers.png

Two thirds of the markers lie in the dense cluster of the spine's centre,
and the bands within 0.3 um of the vertical M5 supply straps, 14.7% of the
die's width, hold a quarter. The spine's two ends are nearly empty of
cells and of markers. The cure is room for the centre cluster, by a lower
placement density there or by spreading the units along the spine, rather
than more routing reserve.

15. Run top-route-21: the stage with resistance-aware incremental routes
========================================================================

Run top-route-21 ran the global routing stage of commit e6a6ab2, which
keeps ``-resistance_aware`` on both incremental routes, on the same
database as run top-route-20. The repairs were the same as there (399 and
46 buffers, 500 cells resized, 447 delay cells, 1,383 cells legalized by
5.1 um at most), and the stage now ended at::

    Design area 74820 um^2 40% utilization.
    worst slack max -17.3
    worst slack min 10.0
    tns max -195.5

The worst path runs from ``ic_fill_valid`` to the fill unit's credit
counter (-17.3 ps). Three paths named in earlier records read as follows on
this database, timed with placement parasitics in a session a mode (setup
at SS):

=================================================  =========  =========  =========  ==========
Path                                               func (ps)  capture    mbist      shift
=================================================  =========  =========  =========  ==========
``scan_in[29]`` to the entry flop beside bank 7    +301.2     +301.2     +301.2     +9,190.2
entry latch to bank 7's ``scan_in[1]``             +216.7     +216.7     +216.7     +4,661.2
``ic_fill_id[4]`` to ``beat_group_hot[29]``        +12.5      +12.5      +12.5      +4,511.5
=================================================  =========  =========  =========  ==========

``ic_fill_id[4]``'s pin net now carries 19.3 fF (48.8 fF in run
top-route-16), because the repairs no longer move its input buffer. The
path has two buffers and three gates after the pin, and its register is
clocked 76.5 ps before the mean arrival that the port budget counts from,
so it is the skew of that register that takes most of the path's margin.
These paths have not yet been timed on routed parasitics.

The route of run top-route-20 was stopped in its third pass, and this
database was detail-routed instead (run top-route-23).

16. Run top-route-23: detailed routing of the changed stage's database
======================================================================

Run top-route-23 detail-routes the database of run top-route-21 on 12
threads. Its completed passes when this record was written were:

====  ==========  =========  =======  =======  =======
Pass  Violations  Wall time  Total    Peak GB  Threads
====  ==========  =========  =======  =======  =======
0     57,141      0:16:42    0:16:42  27.2     12
1     27,336      0:20:40    0:37:22  29.4     12
2     26,797      0:14:09    0:51:31  29.4     12
3     9,658       0:13:11    1:04:42  29.4     12
4     6,686       0:07:52    1:12:34  29.4     12
5     5,528       0:06:47    1:19:21  29.4     12
6     5,104       0:06:23    1:25:44  29.4     12
7     4,213       0:05:59    1:31:43  29.4     12
8     3,491       0:08:23    1:40:06  29.4     12
9     2,951       0:06:45    1:46:51  29.4     12
10    1,743       0:08:42    1:55:33  29.4     12
11    1,442       0:06:56    2:02:29  29.4     12
12    1,223       0:06:37    2:09:06  29.8     12
====  ==========  =========  =======  =======  =======

The twelfth pass (1,223) ended after this record was first written, and
the session's stop ended the route during its thirteenth, with no
database. The count fell by half or more in the second and fourth passes and by 8%
to 41% a pass after that, so the route converges, slowly, in the centre
cluster that run top-route-22 showed. The route had not ended when this
record was written. The same database was routed again in run
top-route-24 (section 18).

17. Runs top-place-14, top-cts-12 and top-route-25: room for the centre
=======================================================================

Two thirds of the second detailed routing pass's markers lay in the cloud
of cells at the middle of the centre region (run top-route-22), and the
hot spots that remained after twelve passes lay there too, under the
channel between banks 3 and 4. The global placer packs a region's cells to
its target density, 0.60, whatever the region's own density, so the cloud
filled about 60% of the centre region. Run top-place-14 placed the top
again from its macro stage with the centre region at 0.34 (was 0.40), about
a sixth wider, and a target density of 0.40 at the top (1d8ec83). Run
top-cts-12 built its clock tree with the clock stage of cbac24f: trunk
runs of at most one and a half bank pitches, and the long leaf nets of the
ring clock split (finding G3, ``doc/specification.rst`` section 6.2). Run
top-route-25 is its global routing stage. All three ran by hand on the
stage scripts, with the bank views of run bank-route-11, beside the
detailed route of run top-route-24 (three to four threads left).

The placements, old (run top-place-13) above and new below:

.. image:: ftq_top_place13.png

.. image:: ftq_top_place14.png

The cells now fill the wider region evenly. The demand map of the global
routes, drawn by ``flow/guide_demand.py`` from the route guides of each
database (``flow/tcl/guide_demand.tcl``), shows run top-route-21 above and
run top-route-25 below, on one scale:

.. image:: ftq_top_gr_demand.png

The index counts route guides over tracks in 5.4 um bins, averaged over M2
to M7. It compares the two placements and is no track count:

=====================================  =============  =============
Spine bins                             top-route-21   top-route-25
=====================================  =============  =============
mean of the hottest 10                 4.54           3.59
mean of the hottest 50                 3.96           2.93
mean of the hottest 200                3.05           2.27
over half the scale (2.25)             202            67
=====================================  =============  =============

The band along the bank strips under banks 3 and 4 stays as hot in both:
it carries the window buses and the fill broadcast into the centre, and
the density inside the centre does not change it.

Timing, stage by stage (setup at SS, hold at FF, ``clk`` group):

==========================  ======================  ======================
Stage                       old (runs 13, 11, 21)   new (runs 14, 12, 25)
==========================  ======================  ======================
placement                   -2.2 ps, TNS -0.004 ns  +1.1 ps, TNS 0
clock stage                 -20.8 ps, -0.197 ns     -11.7 ps, -0.030 ns
shift stage, hold           +4.9 ps                 +3.0 ps
global routing stage        -17.3 ps, -0.196 ns,    -20.2 ps, -0.136 ns,
                            hold +10.0 ps           hold +7.9 ps
hold buffers, clock stage   2,852                   2,175
hold buffers, global route  447                     2
==========================  ======================  ======================

The clock stage's summary (placement parasitics):

==========================  ======================  ======================
Figure                      run top-cts-11          run top-cts-12
==========================  ======================  ======================
clk registers, SS           517.8 / 560.9 / 607.4,  528.7 / 578.6 / 681.2,
                            skew 89.6 ps            skew 152.5 ps
clk registers, FF           skew 78.9 ps            skew 95.5 ps
port registers from mean    39.6 ps SS, 52.0 FF     33.7 ps SS, 31.9 FF
ring clock slew over limit  4 pins (355 to 365 ps)  none
==========================  ======================  ======================

The port registers now lie within the specification's 44 ps of the mean at
both corners, but the skew at SS rose from 89.6 to 152.5 ps. Its cause is
the crossbar: at the lower target density its store registers spread over
about 184 by 43 um instead of 60 by 29 (the tree builder's sink regions of
``u_crossbar.g_store[0].store_clk``), the gated trees grew from two or
three levels to three or four, and the five crossbar gates came 75 to
93 ps later than the taps' mean, on the earliest net that they could reach.
The tap's buffer and delay line for bank 4 stand beside the bank's pin at
the north edge of the spine. On the old placement the crossbar's first
store gate stood 27 um from them and hung on the tap's net; on the new one
it stands 71 um away, and the earliest net within the gates' reach of
60 um, the root of the tap's register tree, comes 47 ps after the tap's
own. Run top-cts-13 repeated the clock stage on the same placement with a
reach of 80 um: the crossbar's gates then took nets of the delay line and
met their target within -17 to +30 ps, but the whole tree got worse (skew
173.6 ps at SS and 102.2 at FF, port registers up to 87.3 ps from the mean
at SS, 194 of them over 55.6 ps) and the first repair started from
-226.0 ps with 1,447 failing endpoints, against -157.2 ps and 642. That
run was stopped in its repair and the reach stays at 60 um. This is a
closure item: the crossbar's gates need an earlier net of their own
within reach, or its registers a tighter group.

The new placement was detail-routed in run top-route-26 (section 19).

The stage times of the new run (4 threads, one run at a time beside the
route): floorplan to scan chains 14 min 28 s (pins 1 min 23 s, placement
44 s, resize 1 min 54 s, detailed placement 6 min 31 s, chains 3 min
28 s), clock
stage 19 min 33 s, shift stage 2 min, global routing stage 43 min.

18. Run top-route-24: the same route again, stopped after its fourteenth pass
=============================================================================

Run top-route-24 detail-routed the database of run top-route-21 again,
with the same stage and the same 12 threads, after the stop had ended run
top-route-23. Its passes repeated those of run top-route-23 to the
violation, so the pinned thread count makes a route repeat:

====  ==========  =========  =======  =======  =======
Pass  Violations  Wall time  Total    Peak GB  Threads
====  ==========  =========  =======  =======  =======
0     57,141      0:14:05    0:14:05  27.5     12
1     27,336      0:19:10    0:33:15  29.2     12
2     26,797      0:12:57    0:46:12  29.2     12
3     9,658       0:14:39    1:00:51  29.2     12
4     6,686       0:08:22    1:09:13  29.2     12
5     5,528       0:07:10    1:16:23  29.2     12
6     5,104       0:05:37    1:22:00  29.2     12
7     4,213       0:05:01    1:27:01  29.2     12
8     3,491       0:07:07    1:34:08  29.2     12
9     2,951       0:06:40    1:40:48  29.2     12
10    1,743       0:08:19    1:49:07  29.2     12
11    1,442       0:07:16    1:56:23  29.2     12
12    1,223       0:07:08    2:03:31  29.2     12
13    1,111       0:08:28    2:11:59  29.2     12
====  ==========  =========  =======  =======  =======

The markers of the thirteenth pass, counted by ``flow/route_markers.py``:

================  ========  ========================================
Region            Markers   By layer
================  ========  ========================================
M5 supply stacks  225       M3 98, M2 63, M4 54, V3 6
bank pins         33        M5 27, M6 3, M4 3
channels          6         M5 6
over banks        0
centre cluster    748       M2 234, M3 204, M4 175, M5 81
spine elsewhere   99        M5 84, M4 12, M6 3
================  ========  ========================================

Two thirds of them still lay in the centre cluster, most in a few hot
spots at the top of the centre under the channel between banks 3 and 4.
After the tenth pass the count fell by only 8 to 17% a pass, so the route
would have gone on to the router's last pass (64), some five hours more at
this pace, and a stop would have ended it with no database (run
bank-route-12). The route was therefore stopped during its fifteenth pass,
and the placement with room for the centre (run top-place-14, section 17)
was routed instead, with the top's route now ending after pass 23 at the
latest (``flow/tcl/top_route_detail.tcl``, 076da29), so that it writes a
database within about four hours. This database was not routed to its
end.

19. Run top-route-26: the placement with room for the centre, routed
====================================================================

Run top-route-26 detail-routed the database of run top-route-25 (the
placement of run top-place-14) with the top's routing stage of 076da29,
which ends after pass 23 at the latest, on 12 threads:

====  ==========  =========  =======  =======  =======
Pass  Violations  Wall time  Total    Peak GB  Threads
====  ==========  =========  =======  =======  =======
0     38,853      0:16:09    0:16:09  26.6     12
1     11,344      0:18:58    0:35:07  28.8     12
2     10,319      0:12:25    0:47:32  28.8     12
3     1,995       0:05:53    0:53:25  28.8     12
4     1,100       0:02:18    0:55:43  28.8     12
5     719         0:01:38    0:57:21  28.8     12
6     594         0:01:25    0:58:46  28.8     12
7     548         0:01:28    1:00:14  28.8     12
8     531         0:01:39    1:01:53  28.8     12
9     495         0:01:44    1:03:37  28.8     12
10    453         0:02:20    1:05:57  28.8     12
11    395         0:01:55    1:07:52  28.9     12
12    299         0:01:56    1:09:48  29.9     12
13    251         0:01:41    1:11:29  29.9     12
14    206         0:01:29    1:12:58  30.7     12
15    206         0:02:29    1:15:27  32.1     12
16    187         0:01:46    1:17:13  32.6     12
17    260         0:01:44    1:18:57  32.6     12
18    203         0:01:09    1:20:06  33.9     12
19    199         0:01:03    1:21:09  33.9     12
20    195         0:01:04    1:22:13  33.9     12
21    189         0:01:03    1:23:16  33.9     12
22    183         0:01:05    1:24:21  33.9     12
23    180         0:01:09    1:25:30  33.9     12
====  ==========  =========  =======  =======  =======

The route took 1 h 28 min, against 2 h 12 min for the first thirteen
passes of the old placement (run top-route-24), and its passes fell much
faster: 38,853 after the first (57,141 before), 1,995 after the fourth
(9,658) and under 500 from the tenth. It ended at pass 23 with 180
violations, all of one kind::

    [('Rect Only', 180)]  M5 147, M4 30, M6 3, all on clock_trunk nets

They are the router's LEF58 rule that a shape on these layers be a single
rectangle. The trunk's nets carry the ``clock_trunk`` rule of twice the
width and spacing on M4 to M7, and where a double-width wire meets a via
or turns, the union is no rectangle. The router cannot clear them with
the rule as it stands: they were 222 of the 495 markers after pass 9 and
all 180 at the end. The plan routes the trunk on M6 and M7 only, where the
tree stage's rule gives M4 and M5 as well; that is the next change to the
trunk (finding G5).

The stage's own timing report, extracted in the routing session, read
+26.5 ps of setup. The ECO stage, which extracts the routed database in a
session of its own, read -172.5 ps, with a TNS of -89.3 ns and 332 slew
misses, once the trunk's nets had been renamed apart from their buffers
(``eco: 101 nets renamed apart from instances of the same name``). Before
that rename the SPEF reader took the trunk nets' nodes for instance pins
and dropped their parasitics (1,000 STA-1652 warnings, then suppressed).
The bank's stages show the same gap (+89.7 ps in the routing stage's
report, -15.2 ps in the ECO stage's, run bank-route-11), so the routing
stage's own figure is not to be read as the routed timing (finding G6).

The worst routed paths all run from bank 0's ``read_data_valid`` through
the window merges of banks 0 and 2 to the crossbar's head register, the
specification's risk of the banks at the ends feeding the aligner::

    320.2  320.2   clock network delay (propagated)
    384.1  704.3 v u_bank0/read_data_valid (ftq_bank)
    ...
    148.8 1009.0 v clone16387/Y (BUFx4_ASAP7_75t_R)
     79.3 1088.3 v u_window_merge0/_140_/Y (AO21x2_ASAP7_75t_R)
    112.0 1335.9 v u_window_merge2/_140_/Y (AO21x2_ASAP7_75t_R)
    120.9 1602.3 v _43983_/Y (OR3x2_ASAP7_75t_L)
          1766.8   data arrival time
          1594.3   data required time
          -172.5   slack (VIOLATED)

The global routing stage had put this class near -20 ps. Its repair by
the ECO stage, and the first sign-off run of the top, follow in the next
section.

20. Run top-route-26: the ECO stage
===================================

The ECO stage read the routed top at -172.5 ps of setup, -2.8 ps of hold
and 332 slew misses, after renaming 101 trunk and tap nets apart from
their buffers (section 19). Its repairs then went as follows:

========================================  ==========  ==========  =========
Step                                      Setup (ps)  TNS (ns)    Endpoints
========================================  ==========  ==========  =========
routed, after the electrical repair       -183.2      -87.4       2,012
threshold-voltage swaps (1,993 cells)     -67.8       -5.7        368
sizing and buffering                      -10.8       -0.03       9
========================================  ==========  ==========  =========

The hold repair then ended at +5.2 ps at FF, and 2,243 cells were new or
changed (192 new), with 5,231 nets to route. Its router stopped twice on
DRT-1231, each time at a scan-enable pin of a flop beside a changed cell:

    [ERROR DRT-1231] Pin u_prefetch.g_slot\[0\].slot_line\[9\]$_DFF_P_/SE does not have access point
    [ERROR DRT-1231] Pin u_crossbar.g_store\[3\].store_data\[69\]$_DFF_P_/SE does not have access point

The first attempt took 23.8 minutes and the second 30.4, since the
router's first pass reroutes every net whatever wires are kept, and
removing one net's wire after each stop only moved the stop to another
pin. With more than 100 cells changed, the stage now removes every signal
wire before its first attempt and routes the level from its guides
(04ffda7, 10096e7). The stage was started again on that flow; its result
follows in the next record.

21. Runs top-cts-14 and top-route-27: the trunk's double width on M6 and M7 only (trial)
=========================================================================================

The 180 violations that run top-route-26 left are Rect Only on the
trunk's double-width wires on M4 to M6, and the plan routes the trunk on M6
and M7. Run top-cts-14 repeated the clock stage of run top-cts-12 on the
same placement with the trunk's rule changed by hand to double width on M6
and M7 only (double spacing stays on M4 to M7), and run top-route-27 is its
global routing stage. The change is not committed. The clock and shift
stages gave the figures of run top-cts-12 to the tenth of a ps (skew 152.5
and 95.5 ps, setup -11.7 ps, shift hold +3.0 ps), since their placement
estimate does not see the rule.

==============================  ====================  ====================
Global routing stage            run top-route-25      run top-route-27
==============================  ====================  ====================
setup at SS                     -20.2 ps              -36.9 ps
TNS                             -0.136 ns             -0.386 ns
hold at FF                      +7.9 ps               +10.0 ps
hold buffers inserted           2                     948
==============================  ====================  ====================

The trunk's single-width wires on M4 and M5 change its arrivals, and the
stage then inserted 948 hold buffers where it had inserted 2. The trial
has not been detail-routed, so whether it clears the Rect Only violations
is not known. Finding G5 stays open.
