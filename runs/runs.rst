.. ============================================================================
.. runs.rst: table of implementation runs
.. ============================================================================

====================
Implementation runs
====================

Every run below is a placement run at the SS corner with 5% OCV, 33 ps setup
uncertainty and ideal clocks, in the functional mode. No run has reached clock
tree synthesis, so hold, overflow and DRC are not measured yet. WNS and TNS are
for the ``clk`` group. Area is the placed standard-cell area without macros.
The records of the runs that decided something follow the table.

=================  =========  ===============  ==========  ============  ======  ========  =====  ===========  ============================
Run                Level      Stage reached    WNS (ps)    TNS (ns)      Hold    Overflow  DRC    Area (um2)   Record
=================  =========  ===============  ==========  ============  ======  ========  =====  ===========  ============================
bank-place-1       ftq_bank   detail place     +4          0             n/m     n/m       n/m    3,742        ``bank_place.rst``
bank-place-2       ftq_bank   detail place     +0.01       0             n/m     n/m       n/m    3,869        ``bank_place.rst``
top-place-1        ftq_top    detail place     -1,830      -2,247        n/m     n/m       n/m    65,678 [1]   ``top_place.rst``
top-place-2        ftq_top    resize           -1,239      n/r           n/m     n/m       n/m    n/r          ``top_place.rst``
top-place-3        ftq_top    detail place     +0.8        0             n/m     n/m       n/m    66,581 [1]   ``top_place.rst``
=================  =========  ===============  ==========  ============  ======  ========  =====  ===========  ============================

[1] The top's figure includes the eight bank abstracts. n/m: not measured
at this stage. n/r: not recorded by the run.
