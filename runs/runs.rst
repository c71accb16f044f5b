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
=================  =========  ===============  ==========  ============  ======  ========  =====  ===========  ============================

[1] The sign-off command's figure, on the bank's ``scan_out`` paths against a
budget that was changed after the run. [2] On the bank's early views, see the
record. [3] Global routing was stopped before it finished. n/m: not measured
at this stage. n/r: not recorded by the run.
