.. ============================================================================
.. runs.rst: table of implementation runs
.. ============================================================================

====================
Implementation runs
====================

The runs below are at the SS corner with 5% OCV and 33 ps setup uncertainty,
in the functional mode. Placement runs use ideal clocks. Later runs use
propagated clocks, and their hold figure is at FF with 8 ps uncertainty.
WNS and TNS are for the ``clk`` group. Area is the flow's design area, which
counts the macros: the two SRAMs of a bank (1,644 um2) and, at the top, the
eight bank abstracts. The records of the runs that
decided something follow the table.

=================  =========  ===============  ==========  ============  ======  ========  =====  ===========  ============================
Run                Level      Stage reached    WNS (ps)    TNS (ns)      Hold    Overflow  DRC    Area (um2)   Record
=================  =========  ===============  ==========  ============  ======  ========  =====  ===========  ============================
bank-place-1       ftq_bank   detail place     +4          0             n/m     n/m       n/m    3,742        ``bank_place.rst``
bank-place-2       ftq_bank   detail place     +0.01       0             n/m     n/m       n/m    3,869        ``bank_place.rst``
top-place-1        ftq_top    detail place     -1,830      -2,247        n/m     n/m       n/m    65,678       ``top_place.rst``
top-place-2        ftq_top    resize           -1,239      n/r           n/m     n/m       n/m    n/r          ``top_place.rst``
top-place-3        ftq_top    detail place     +0.8        0             n/m     n/m       n/m    66,581       ``top_place.rst``
bank-route-1       ftq_bank   GDS, sign-off    -233.8 [1]  -0.90         -1.4    0         0      4,173        ``bank_route.rst``
top-cts-1          ftq_top    clock tree       -322 [2]    n/r           n/r     n/m       n/m    n/r          ``top_cts.rst``
top-cts-2          ftq_top    global route     -228.6 [2]  -4.38         -128.5  n/r [3]   n/m    67,361       ``top_cts.rst``
bank-route-2       ftq_bank   detail route     -17.6 [4]   n/r           +2.5    n/r       n/m    n/r          ``bank_route.rst``
bank-route-3       ftq_bank   detail route     -85.9 [4]   -0.15         +7.0    n/r       n/m    4,179        ``bank_route.rst``
bank-route-4       ftq_bank   GDS, sign-off    -5.6        -0.01         +4.7    n/r       0      4,126        ``bank_route.rst``
bank-route-5       ftq_bank   detail route     +11.9 [4]   0             +10.0   n/r       n/m    4,126        ``bank_route.rst``
bank-route-6       ftq_bank   GDS, sign-off    -10.6       -0.04         +7.8    n/r       0      4,130        ``bank_route.rst``
top-route-1        ftq_top    global route     +0.77       0             n/m     261,981   n/m    66,581       ``top_route.rst``
top-route-2        ftq_top    global route     +0.77       0             n/m     223,994   n/m    66,581       ``top_route.rst``
top-route-3        ftq_top    global route     -967.7      -349          n/m     274,162   n/m    67,201       ``top_route.rst``
top-route-4        ftq_top    global route     -576.4      -264          n/m     389,444   n/m    66,719       ``top_route.rst``
top-route-5        ftq_top    global route     -43.1       -0.19         n/m     247,828   n/m    66,601       ``top_route.rst``
top-route-6        ftq_top    global route     -64.9       -0.31         n/m     245,347   n/m    66,729       ``top_route.rst``
top-route-7        ftq_top    global route     -31.3       -0.06         n/m     231,349   n/m    66,758       ``top_route.rst``
top-route-8        ftq_top    global route     -618.4      -386          n/m     235,517   n/m    66,796       ``top_route.rst``
top-route-9        ftq_top    global route     -42 [5]     n/r           n/m     6,043     n/m    71,052       ``top_route.rst``
top-cts-3          ftq_top    shift hold       -324.4      n/r           -4.7    n/m       n/m    67,560       ``top_cts.rst``
top-place-4        ftq_top    detail place     -114.8      -1.19         n/m     n/m       n/m    73,909       ``top_place.rst``
top-cts-4          ftq_top    clock tree       -227.5      n/r           -96.1   n/m       n/m    74,746       ``top_cts.rst``
top-route-10       ftq_top    global route     -227.5      n/r           -96.1   n/r [3]   n/m    74,746       ``top_route.rst``
bank-route-7       ftq_bank   global route     -21.8 [6]   -0.03         n/r     [6]       n/m    n/r          ``bank_route.rst``
bank-route-8       ftq_bank   GDS, sign-off    -10.6       -0.04         +7.8    0         0      4,130        ``bank_route.rst``
top-cts-5          ftq_top    shift hold       -143.7      -2.63         +1.3    n/m       n/m    74,872       ``top_cts.rst``
top-place-5        ftq_top    global route     n/r         n/r           n/m     1         n/m    n/r          ``top_place.rst``
top-place-6        ftq_top    global route     -1,009 [7]  n/r           n/m     298       n/m    n/r          ``top_place.rst``
top-place-7        ftq_top    global route     -150.1      -85.18        -88.7   24,320    n/m    n/r          ``top_place.rst``
top-place-8        ftq_top    detail place     -576.0      -247.5        n/m     n/m       n/m    n/r          ``top_place.rst``
top-place-9        ftq_top    detail place     -45.5       -0.23         n/m     n/m       n/m    n/r          ``top_place.rst``
top-cts-6          ftq_top    clock tree       -70.7       -0.84         +1.7    n/m       n/m    74,553       ``top_cts.rst``
top-cts-7          ftq_top    shift hold       -70.7       -0.85         +1.7    n/m       n/m    74,680       ``top_cts.rst``
bank-route-9       ftq_bank   GDS, sign-off    +8.8        0             +7.9    0         0      4,130        ``bank_route.rst``
top-place-10       ftq_top    detail place     +2.7        0             n/m     n/m       n/m    n/r          ``top_place.rst``
top-cts-8          ftq_top    clock tree       -60.7       -0.43         +0.8    n/m       n/m    74,694       ``top_cts.rst``
top-route-11       ftq_top    global route     -70.7       n/r           +1.7    n/r [3]   n/m    74,680       ``top_route.rst``
top-route-12       ftq_top    global route     -60.7       n/r           +0.8    178       n/m    74,694       ``top_route.rst``
top-route-13       ftq_top    global route     -500.0 [8]  n/r           -24.6   66        n/m    74,694       ``top_route.rst``
top-place-11       ftq_top    detail place     +1.7        0             n/m     n/m       n/m    73,894       ``top_cts.rst``
top-cts-9          ftq_top    shift hold       -44.9       -0.08         +5.0    n/m       n/m    74,782       ``top_cts.rst``
bank-route-10      ftq_bank   GDS              +5.1 [9]    0             +9.5    0         0      4,127        ``bank_route.rst``
top-route-14       ftq_top    global route     -270.1 [8]  -108.4        -38.8   0         n/m    74,782       ``top_route.rst``
top-route-15       ftq_top    global route     -85.7 [8]   -15.4         +1.0    0         n/m    74,782       ``top_route.rst``
top-place-12       ftq_top    detail place     +0.2        0             n/m     n/m       n/m    73,837       ``top_cts.rst``
top-cts-10         ftq_top    shift hold       -15.9       -0.10         +3.7    n/m       n/m    74,757       ``top_cts.rst``
top-route-16       ftq_top    global route     -105.6      -3.11         -41.8   0         n/m    74,862       ``top_route.rst``
top-route-17       ftq_top    detail route     n/m         n/m           n/m     0         [10]   74,782       ``top_route.rst``
top-route-18       ftq_top    global route     -74.7 [8]   -22.8         +1.0    0         n/m    74,757       ``top_route.rst``
top-route-19       ftq_top    global route     -132.1      -4.59         +1.5    0         n/m    n/r          ``top_route.rst``
top-place-13       ftq_top    detail place     -2.2        -0.004        n/m     n/m       n/m    73,833       ``top_cts.rst``
top-cts-11         ftq_top    shift hold       -20.8 [11]  -0.20         +4.9    n/m       n/m    74,685       ``top_cts.rst``
top-route-20       ftq_top    global route     -240.6      -20.71        +10.0   0         n/m    74,820       ``top_route.rst``
top-route-21       ftq_top    global route     -17.3       -0.20         +10.0   0         n/m    74,820       ``top_route.rst``
top-route-22       ftq_top    detail route     n/m         n/m           n/m     0         [12]   74,820       ``top_route.rst``
bank-route-11      ftq_bank   GDS, sign-off    +8.0        0             +8.4    0         0      4,130        ``bank_route.rst``
top-route-23       ftq_top    detail route     n/m         n/m           n/m     0         [13]   74,820       ``top_route.rst``
bank-route-12      ftq_bank   detail route     n/m         n/m           n/m     0         [14]   4,130        ``bank_route.rst``
top-route-24       ftq_top    detail route     n/m         n/m           n/m     0         [15]   74,820       ``top_route.rst``
top-place-14       ftq_top    detail place     +1.1        0             n/m     n/m       n/m    73,960       ``top_route.rst``
top-cts-12         ftq_top    shift hold       -11.7 [11]  -0.03         +3.0    n/m       n/m    n/r          ``top_route.rst``
top-route-25       ftq_top    global route     -20.2       -0.14         +7.9    0         n/m    74,998       ``top_route.rst``
top-cts-13         ftq_top    clock tree       n/m         n/m           n/m     n/m       n/m    n/r          ``top_route.rst``
top-route-26       ftq_top    detail route     [16]        -89.3         -2.8    0         180    n/r          ``top_route.rst``
bank-route-13      ftq_bank   GDS, sign-off    +8.0        0             +8.4    0         0      4,130        ``bank_route.rst``
top-cts-14         ftq_top    shift hold       -11.7 [11]  -0.03         +3.0    n/m       n/m    n/r          ``top_route.rst``
top-route-27       ftq_top    global route     -36.9       -0.39         +10.0   0         n/m    74,996       ``top_route.rst``
bank-route-14      ftq_bank   GDS, sign-off    +8.0        0             +8.4    0         0      4,130        ``bank_route.rst``
top-place-15       ftq_top    detail place     +1.6        0             n/m     n/m       n/m    73,959       ``top_route.rst``
top-cts-15         ftq_top    shift hold       -10.1 [17]  -0.02         +2.9    n/m       n/m    74,826       ``top_route.rst``
top-route-28       ftq_top    global route     -14.1       -0.06         +6.5    0         n/m    74,998       ``top_route.rst``
top-route-29       ftq_top    detail route     n/m         n/m           n/m     0         [18]   74,998       ``top_route.rst``
bank-route-15      ftq_bank   GDS, sign-off    +7.1        0             +8.3    0         0      4,130        ``bank_route.rst``
top-place-16       ftq_top    detail place     +1.6        0             n/m     n/m       n/m    73,960       ``top_route.rst``
top-cts-16         ftq_top    shift hold       -10.4 [17]  -0.03         +3.3    n/m       n/m    74,830       ``top_route.rst``
top-route-30       ftq_top    global route     -68.6       -1.28         +10.0   0         n/m    75,003       ``top_route.rst``
top-route-31       ftq_top    global route     -1.0        -0.001        +10.0   0         n/m    74,994       ``top_route.rst``
top-cts-17         ftq_top    clock tree       -12.4 [19]  -0.04         +0.7    n/m       n/m    74,809       ``top_route.rst``
top-cts-18         ftq_top    clock tree       n/m         n/m           n/m     n/m       n/m    n/r          ``top_route.rst``
top-cts-19         ftq_top    clock tree       -2.8 [19]   -0.004        +0.7    n/m       n/m    74,777       ``top_route.rst``
top-route-32       ftq_top    sign-off [20]    -134.7      -68.25        +4.4    0         4      74,994       ``top_route.rst``
top-route-33       ftq_top    global route     -23.8       -0.111        -9.5    0         n/m    74,990       ``top_route.rst``
top-cts-20         ftq_top    clock tree [21]  -379.7      -296.43       n/m     n/m       n/m    n/r          ``top_route.rst``
top-cts-21         ftq_top    clock tree [21]  -271.0      -134.86       n/m     n/m       n/m    n/r          ``top_route.rst``
top-cts-22         ftq_top    clock tree [21]  -169.9      -26.64        n/m     n/m       n/m    n/r          ``top_route.rst``
top-cts-23         ftq_top    clock tree [21]  -169.9      -24.62        n/m     n/m       n/m    n/r          ``top_route.rst``
top-cts-24         ftq_top    shift hold       -5.7 [19]   -0.007        +2.7    n/m       n/m    n/r          ``top_route.rst``
top-cts-25         ftq_top    clock tree       -18.4 [19]  -0.020        n/r     n/m       n/m    n/r          ``top_route.rst``
top-route-34       ftq_top    global route     n/m [22]    n/m           n/m     n/m       n/m    n/r          ``top_route.rst``
top-route-35       ftq_top    detail route     -14.8 [23]  -0.076        +2.3    0         [24]   74,965       ``top_route.rst``
bank-route-16      ftq_bank   GDS, sign-off    +7.1        0             +8.3    0         0      4,130        ``bank_route.rst``
top-place-17       ftq_top    detail place     -74.5       -0.074        n/m     n/m       n/m    73,992       ``top_route.rst``
top-place-18       ftq_top    detail place     +2.3        0             n/m     n/m       n/m    74,023       ``top_route.rst``
top-cts-26         ftq_top    shift hold       -75.1 [19]  -0.125        +1.6    n/m       n/m    74,967       ``top_route.rst``
top-place-19       ftq_top    detail place     +2.5        0             n/m     n/m       n/m    74,446       ``top_route.rst``
top-cts-27         ftq_top    clock tree [21]  -164.9      -90.15        n/m     n/m       n/m    n/r          ``top_route.rst``
top-cts-28         ftq_top    clock tree [21]  -173.9      -92.66        n/m     n/m       n/m    n/r          ``top_route.rst``
top-cts-29         ftq_top    clock tree [21]  -164.9      -95.92        n/m     n/m       n/m    n/r          ``top_route.rst``
top-cts-30         ftq_top    clock tree [21]  -164.9      -96.69        n/m     n/m       n/m    n/r          ``top_route.rst``
top-cts-31         ftq_top    hold repair      -59.5 [25]  -1.436        +1.0    n/m       n/m    75,434       ``top_route.rst``
top-cts-32         ftq_top    setup repair     -62.5 [26]  -0.087        n/m     n/m       n/m    75,149       ``top_route.rst``
top-route-36       ftq_top    global route     -88.6 [27]  n/r           -11.0   0         n/m    n/r          ``top_route.rst``
top-route-37       ftq_top    route setup      -196 [28]   -250.4        -9.4    0         n/m    75,429       ``top_route.rst``
top-route-38       ftq_top    global route     -55.9 [29]  n/r           +7.2    0         n/m    n/r          ``top_route.rst``
top-route-39       ftq_top    global route     -55.9 [30]  n/r           -7.6    0         n/m    n/r          ``top_route.rst``
bank-route-17      ftq_bank   GDS, sign-off    +7.1        0             +8.3    0         0      4,130        ``bank_route.rst``
top-place-20       ftq_top    detail place     +0.7        0             n/m     n/m       n/m    74,446       ``top_route.rst``
top-cts-33         ftq_top    hold repair      -60.9 [31]  -1.093        +1.4    n/m       n/m    75,439       ``top_route.rst``
top-route-40       ftq_top    route setup      -179 [32]   -232.2        n/m     0         n/m    75,438       ``top_route.rst``
top-route-41       ftq_top    global route     -53.0 [33]  -5.342        -21.1   0         n/m    75,456       ``top_route.rst``
top-route-42       ftq_top    detail route     n/r [34]    n/r           n/r     n/r       n/r    n/r          ``top_route.rst``
top-route-43       ftq_top    detail route     n/r [35]    n/r           n/r     n/r       n/r    n/r          ``top_route.rst``
=================  =========  ===============  ==========  ============  ======  ========  =====  ===========  ============================

[1] The sign-off command's figure, on the bank's ``scan_out`` paths against a
budget that was changed after the run. [2] On the bank's early views, see the
record. [3] Global routing was stopped before it finished. [4] On the global
routes, before the run was stopped. [5] The worst path outside the scan
inputs' RTL wiring, after a resize whose repair was forced. The top-route runs
give their timing after placement and their overflow after a global route of
2 or 10 iterations (see the record). bank-route-4 and bank-route-6 give the sign-off
command's figures. [6] Four variants of the output drivers, each to
global routing: three overflowed (GRT-0116), and the one that routed gave
-21.8 ps. [7] After detailed placement, on the MBIST loop from the banks' done pins
to the west end and back, and on the scan inputs' RTL wiring. [8] On global-route parasitics before repair (see the record). [9] The flow's own figure after its ECO stage; the sign-off command was not run on this trial. [10] 57,606 routing violations after the router's first pass; the run was stopped in its second. [11] After the clock stage; hold after the shift stage. [12] 23,663 routing violations after the router's second pass; the run was stopped in its third. [13] 1,223 routing violations after the router's twelfth pass; the session's stop ended the route in its thirteenth. [14] A trial of a route in pieces: the first piece (pass 0) gave 3,727 violations, as the unbroken route did, and the second stopped on DRT-1231. [15] 1,111 routing violations after the router's thirteenth pass (the same passes as top-route-23); the route was stopped in its fifteenth. [16] -172.5 ps, read by the ECO stage from its own extraction of the routed database, before repair; the 180 violations left at the router's last pass are all Rect Only on the trunk's nets. [17] After the clock stage; the shift stage times hold only. [18] 37,965 routing violations after the router's first pass and 11,559 after its second; the session's stop ended the route in its third. [19] After the clock stage's own repair, hold included; top-cts-18 was stopped in its fits. [20] Read by the ECO stage from its own extraction of the routed database, before repair; the ECO stage was stopped, and the sign-off run read the routed database without it (see the record). [21] Before the clock stage's setup repair, which was stopped (TNS is the repair's endpoint TNS). [22] The global routing stage stopped in its repair on GRT-0183. [23] On the global routes at the end of the global routing stage, from run top-cts-24's clock stage; that stage's run also removed the tree's 457 dummy loads, which the committed stage keeps (see the record). [24] No routing violation at the detailed router's end, after its fourteenth pass. [25] After the clock stage's hold repair, on the placement estimate; the setup repair before it read -62.5 ps (TNS -1.789 ns) at SS alone. [26] After the setup repair at SS alone, with every failing endpoint in its share and no bound; not taken further. [27] On the global routes before the stage's repairs, which had not ended when this table was written. [28] -195.6 ps on the global routes at 1.5 times the platform's wire capacitance, at the end of the setup repair stage; TNS is the repair's endpoint TNS, and hold is on the global routes at FF before the next stage's hold repair, which stopped on a router fault. [29] Four trials of the global routing stage on run top-route-37's database: setup on the global routes before repair (-55.9 to -65.6 ps), and hold after the one hold repair that ended, whose legalization then stopped on the same fault. [30] On the first global route of the top's own global routing stage, before its electrical repair; the stage's end and the detailed route had not run when this table was written. [31] After the clock stage's hold repair, on the placement estimate; the setup repair before it read -63.2 ps (TNS -1.395 ns) at SS alone. [32] -179.1 ps on the global routes at 1.5 times the platform's wire capacitance, at the end of the setup repair stage; TNS is the repair's endpoint TNS. [33] At the end of the global routing stage, on the global routes at the platform's capacitance; its hold repair worked on a read-back of the routes' parasitics that lacked the nets named after their drivers (see the record). [34] Stopped at its start, before its first pass, on DRT-0222 (a pin visited by no guide, see the record). [35] The same route with the stale guides cleared, on run top-route-41's database; it had not ended when this table was written. n/m: not measured at this stage. n/r: not recorded by the run.
