.. ============================================================================
.. integration.rst: integration of Holzminden-FTQ into a chip
.. ============================================================================

====================================
Holzminden-FTQ integration guide
====================================

1. Design
=========

Holzminden-FTQ is the fetch target queue, line buffer and aligner of a CPU
front end, built in the ASAP7 PDK for a 900 MHz core clock at the SS corner.
It is delivered as one hard macro, ``ftq_top``, which contains eight
identical bank partitions (``ftq_bank``, instances ``u_bank0`` to
``u_bank7``) in a row along its north edge. Each bank holds a 64x256 and a
64x28 SRAM. The top's logic lies in a spine of standard-cell rows along the
south edge and in two end regions. The outline is about 6:1, and run
top-place-7 gave a die of 1,064.448 x 177.390 um. The final outline is set
when the top is routed.

The bank has been routed, taken to GDS and given its views (run
bank-route-8, the same result as run bank-route-6). The top has been placed
in trial runs only. It has no routed database, no GDS and no sign-off run,
and every figure of the routed top is marked below as not yet measured.

The supply and temperature of the three timing corners are listed below.
Sign-off times setup and hold at the slow and fast corners.

=========  ==========  =======  ===========
Corner     Kit corner  Supply   Temperature
=========  ==========  =======  ===========
slow       SS          0.63 V   100 C
typical    TT          0.70 V   25 C
fast       FF          0.77 V   0 C
=========  ==========  =======  ===========

2. Ports
========

2.1 Sides and layers
--------------------

The ports and their functions are specified in the Holzminden-FTQ interface
specification, section 3, and are not repeated here. Each group of ports is
placed on the edge that faces its neighbour, as listed below.

=====  ===========================================  ==========================================================
Edge   Ports                                        Placement
=====  ===========================================  ==========================================================
west   ``bp_*`` (predictor)                         M4, spread along the edge by the pin placer
west   ``ring_*``, ``tap_*``, ``scan_*``,           M4, spread along the edge by the pin placer
       ``test_mode``, ``rst_n``
north  ``ic_req_*``, ``ic_fill_*`` (cache)          M7, six tracks apart, centred on the channel between
                                                    banks 3 and 4, run down on M7 over the banks
south  ``dec_*`` (decode)                           M5, spread along the edge by the pin placer
south  ``clk``                                      M5, within 2 um of the centre of the edge
east   ``be_*`` (back end)                          M4, spread along the edge by the pin placer
=====  ===========================================  ==========================================================

Pins stand at least two tracks apart. The exact positions are those of the
routed top's abstract and are not yet fixed.

2.2 Timing budgets
------------------

A budget is the part of the clock period that is spent outside ``ftq_top``,
which is the input delay of an input and the output delay of an output.
Every budget counts from the clock edge as it arrives, on average, at the
registers of ``ftq_top`` (each SDC file refers its delays to the clock pin of
a register near that mean). The minimum delay of every port is 0. The budgets of each
port group are listed below for the functional, capture and MBIST modes and
for scan shift, where ``clk`` runs at 100 MHz.

==========  ==================================================  ===========  ============  ==========
Group       Ports                                               Clock        func,         shift
                                                                             capture,
                                                                             mbist
==========  ==================================================  ===========  ============  ==========
predictor   ``bp_*`` inputs, ``bp_ready``                       ``clk``      445 ps        5,000 ps
request     ``ic_req_*`` outputs, ``ic_req_ready``              ``clk``      500 ps        5,000 ps
fill        ``ic_fill_*`` inputs, ``ic_fill_credit``            ``clk``      610 ps        5,000 ps
decode      ``dec_*`` outputs, ``dec_ready``                    ``clk``      445 ps        5,000 ps
back end    ``be_*`` inputs                                     ``clk``      610 ps        5,000 ps
reset       ``rst_n``                                           ``clk``      555.5 ps      5,000 ps
test        ``scan_en``, ``test_mode``, ``scan_in``,            ``clk``      555.5 ps      5,000 ps
            ``scan_out``
ring        ``ring_rst_n``, ``ring_shift``, ``ring_update``,    see below    5,000 ps      5,000 ps
            ``ring_in``, ``ring_out``                                        (555.5 ps in
                                                                             capture)
TAP         ``tap_tms``, ``tap_tdi``, ``tap_idcode_*``          ``tap_tck``  20,000 ps     20,000 ps
TAP         ``tap_tdo``, ``tap_tdo_en``, from the falling edge  ``tap_tck``  20,000 ps     20,000 ps
==========  ==================================================  ===========  ============  ==========

The ring ports are timed on ``ring_clk`` in the functional and MBIST modes.
In shift and capture ``test_mode`` puts the ring flops on ``clk``, and their
ports follow them with half the ``clk`` period.

The constraints take every input as driven by a ``BUFx4_ASAP7_75t_R`` and
every output as loaded with 5 fF. Each clock has 33 ps of setup and 8 ps of
hold uncertainty, and cell and net delays are derated by 5% early and late.
The three clocks are asynchronous. Every path between them passes a two-flop
synchronizer or a word held still while a synchronized signal qualifies it,
so each such path is held to one ``clk`` period without clock latency and
has no hold check.

3. Clocks
=========

The three clocks and their pins are listed below.

=============  =============================  =======================  ==========================================
Clock          Frequency                      Pin                      Tree
=============  =============================  =======================  ==========================================
``clk``        900 MHz, 100 MHz in shift      south edge, centre       designed trunk from a BUFx16f at the pin
``ring_clk``   100 MHz                        west edge                tree builder, and the ring flops take ``clk``
                                                                       through a clock mux while ``test_mode`` is 1
``tap_tck``    25 MHz                         west edge                tree builder
=============  =============================  =======================  ==========================================

The ``clk`` trunk is an H-tree over the eight bank clock pins with delay
lines to the taps of the top's registers (Holzminden-FTQ specification,
section 6.2). Each bank's registers arrive 231.2 ps after its ``clk`` pin,
late at SS, and 130.0 ps after it, early at FF (bank views of run
bank-route-8), so each bank pin is driven that much ahead of the top's mean
register arrival. The limits on the routed top are listed below.

=====================================================  ===============
Target                                                 Limit
=====================================================  ===============
mean insertion from the ``clk`` pin, SS / FF           600 / 350 ps
skew across the top's ``clk`` registers                88 ps
top port registers from the top's mean                 44 ps
bank registers from the top's mean                     15 ps
=====================================================  ===============

On the placed top of run top-cts-5 (the RTL before the revision) the mean
insertion was 576.4 ps at SS and 326.1 ps at FF, with 45.5 ps of skew at SS.
The insertion and skew of the routed top are not yet measured.

4. Resets
=========

Each clock domain has a reset of its own, as listed below. Both reset pins
are synchronous, so their clocks must run while they are low.

=====================  ============  ==============================================
Reset                  Clock         Form
=====================  ============  ==============================================
``rst_n``              ``clk``       pin, active low, synchronous
``ring_rst_n``         ``ring_clk``  pin, active low, synchronous
Test-Logic-Reset       ``tap_tck``   five ``tap_tck`` cycles with ``tap_tms`` high
=====================  ============  ==============================================

At power-up the chip's test controller must take the TAP through
Test-Logic-Reset before ``rst_n`` is released, because an MBIST start request
left in the TAP's power-up state would otherwise start a run. ``ring_rst_n``
may be released before or after ``rst_n``. A ring reset alone makes the core
take the default ring word as a new update, and traffic continues. The
effect of each reset on the core, the ring and the TAP is given in the
interface specification, section 2.

Inside the block, ``rst_n`` passes three registers before it reaches any unit
or bank: one beside its pin, one beside the clock trunk's centre and one in
each placement region. The whole block therefore enters and leaves reset
three cycles after the pin. A ``rst_n`` pulse must be at least three cycles
long. With ``rst_n`` first low in cycle t and first high again in cycle u,
the ports run normally up to cycle t+2, hold ``bp_ready``, ``dec_valid``,
``ic_req_valid`` and ``ic_fill_credit`` low from t+3 to u+2, and raise
``bp_ready`` and send the first of eight credits in cycle u+3. The
predictor, the instruction cache, decode and the back end must take the
same ``rst_n`` and be out of reset by cycle u+3. ``ring_rst_n``,
``ring_shift``, ``ring_update`` and ``ring_in`` pass three registers on the
ring clock in the same way, and ``ring_out`` shows each bit four ring cycles
after the shift that moved it (interface specification, section 7.1).

5. Power
========

5.1 Supply grid
---------------

The block has one supply domain with the nets ``VDD`` and ``VSS``. Its grid
is listed below by layer.

=======  ====================================================  ===========
Layer    Straps                                                Pitch
=======  ====================================================  ===========
M1, M2   rails, 0.018 um, on the cell rows                     0.54 um
M5       0.12 um                                               5.4 um
M6       0.288 um                                              5.4 um
M7       0.544 um with 0.544 um spacing, across the whole die  10.8 um
M8       1.6 um, one strap of each supply                      50 um
M9       1.6 um, one strap of each supply, block supply pins   50 um
=======  ====================================================  ===========

The banks' supply pins are their M6 straps, which the top's M7 straps join
through vias. The top's lower layers keep 1 um away from each bank.

5.2 Bumps
---------

The bumps stand on a 50 um grid centred on the die, with ``VDD`` and ``VSS``
alternating along every row and column, so that each bump is 50 um from its
neighbours. Under every bump column the top has an M9 strap of each supply,
and under every bump row an M8 strap of each supply, 8 um apart centre to
centre. A bump's pad is taken to land on 16 um of the M9 strap of its own
supply, which the IR analysis sees as five feed points 4 um apart. The
coordinates in the top's sign-off configuration are generated by
``flow/tcl/bump_sources.tcl`` from the top's grid, and they must be generated
again whenever the outline changes.

5.3 IR drop and power estimates
-------------------------------

The static drop limit is 3% of the supply at 1.25 times the sustained-fetch
workload's power, which is 2.4% at the workload's own power. The limit is
shared as 0.6% inside a bank and 1.8% from the bumps to the bank pins and the
top's cells. The bank's drop is 0.32% in run bank-route-6, at a workload
power of 10.73 mW with the SRAMs. The top's drop and power are not yet
measured.

Every IR figure is an estimate. The SRAMs are fakeram models, whose power is
specified as 4.0 mW for each 64x256 and 0.8 mW for each 64x28 (Holzminden-FTQ
specification, section 8.3). The sign-off command adds this configured macro
power to the power in the SRAMs' Liberty views, so each SRAM draws more in
the analysis than the specified figure alone (6.57 mW for a 64x256 and
3.35 mW for a 64x28 in run bank-route-6), and the bank's drop lies above
the one that the specified power alone would give.

6. Bank partition
=================

The bank is a hard macro of its own inside ``ftq_top``, with the views listed
below. Its ports are specified in the interface specification, section 9.

======================================  ====================================================================
View                                    Contents
======================================  ====================================================================
``ftq_bank.lef``                        79.056 x 103.68 um, 683 signal pins on M5 on the south edge with
                                        the ring pins at its west end, supply pins on M6, M1 to M6 blocked
                                        over the bank
``ftq_bank_{slow,typical,fast}.lib``    timing models of the routed bank with its parasitics and
                                        propagated clocks, written with ``test_mode`` held at 0;
                                        each data input carries a ``max_transition`` of 60 ps
``ftq_bank.gds``                        layout, with empty cells for the two SRAMs
======================================  ====================================================================

The bank routes signals on M2 to M6, and the top routes over it on M7.
Because the timing model holds ``test_mode`` at 0, the top's test modes time
the ring flops inside each bank on ``ring_clk``. The SRAMs are fakeram
models with one timing view for every corner, so the bank's constraints
derate them by 10% early and late. They have no layout.

The models' arcs are written with ideal edges at the data inputs, while the
bank is signed off with a BUFx4 at each of them, which gives 15 to 18 ps of
transition at SS. The 60 ps limit on each data input makes the top buffer
its wire to the bank, and a slower edge than the bank was signed off with
is left for flat timing to judge. The clock inputs carry no limit in the
models and are held by sign-off's clock slew check.

The bank meets setup by 7.1 ps at SS and hold by 8.3 ps at FF in every mode
(run bank-route-16).

7. Test access
==============

7.1 Modes
---------

The chip's test controller reaches the block through the TAP, the scan
ports, ``scan_en``, ``test_mode`` and the core clock. The four timing modes
are listed below.

===========  ==========  =============  ===========  =========================================
Mode         ``clk``     ``test_mode``  ``scan_en``  Use
===========  ==========  =============  ===========  =========================================
func         900 MHz     0              0            normal operation
shift        100 MHz     1              1            scan shift
capture      900 MHz     1              0            at-speed capture
mbist        900 MHz     0              0            March C- through the TAP (section 8)
===========  ==========  =============  ===========  =========================================

Every clock gate is an ``ICGx1`` with its test enable on ``scan_en``. The
TAP's flops are on no chain, because the TAP must work while the chains
shift, and they are tested through the TAP.

7.2 Scan chains
---------------

The block has 40 chains between ``scan_in[k]`` and ``scan_out[k]`` on the
west edge. They are listed below.

==========  ==================================================================  ================================
Chains      Elements from ``scan_in[k]``                                        Length
==========  ==================================================================  ================================
0 to 31     a flop beside ``scan_in[k]``, a flop and a lockup latch beside the   bank chain plus 4 flops
            bank's pins, bank k/4's chain k mod 4, a flop beside the bank's
            scan pins, a flop beside ``scan_out[k]``
32 to 39    a flop beside ``scan_in[k]``, the top's own flops, a flop beside    within 5% of the mean of the
            ``scan_out[k]``                                                     eight
==========  ==================================================================  ================================

Every element is clocked by ``clk`` in test mode. The flops capture on the
rising edge. The lockup latches (``DLLx1``) open on the falling edge and
close on the rising edge, and one stands at the end of every bank chain and
wherever a chain changes clock branch. Each flop passes its bit on from its
inverting output, so a chain inverts once for every flop on it. The bank's
chains hold 840 to 870 flops (run bank-route-6). The lengths of the top's
chains are not final until the top is routed.

The order of every chain, the level and instance of each cell, the lockup
latches, the clock edges and whether the chain inverts are written by
``flow/tcl/describe_chains.tcl`` from a level's final database and its chain
file, into ``ftq_top_scan_chains.txt`` and ``ftq_bank_scan_chains.txt`` of
the hand-off folder. ``scripts/describe_chains LEVEL [FILE]`` writes the
description of one level on its own. The script traces every element and
link in the database, the bank chains in the bank's own database, and writes
nothing when an input is missing or does not match.

8. TAP
======

8.1 Instruction register
------------------------

The TAP follows the IEEE 1149.1 state machine with no TRST pin and no
boundary-scan register. Its instruction register is 4 bits long, captures
``0001`` in Capture-IR and is shifted least significant bit first. The
instructions are listed below. Every other code, ``0000`` included, selects
BYPASS.

================  ======  ================  ===============================================
Instruction       Code    Data register     Use
================  ======  ================  ===============================================
IDCODE            0001    IDCODE, 32 bits   selected after Test-Logic-Reset
MBIST_START       0010    1 bit             every Update-DR requests an MBIST run
MBIST_STATUS      0011    status, 17 bits   MBIST result, captured in Capture-DR
BYPASS            1111    1 bit             captures 0
================  ======  ================  ===============================================

Data registers are shifted least significant bit first, and ``tap_tdi``
enters at the most significant bit of the selected register. ``tap_tdo``
and ``tap_tdo_en`` change on the falling edge of ``tap_tck``. The enable is
high only in Shift-IR and Shift-DR, and the chip's TDO driver must be
inactive while it is low. ``tap_tdo`` carries no meaning then.

8.2 IDCODE
----------

The IDCODE register's fields are listed below. The version and the
manufacturer identity come from inputs that the chip ties to constants, and
the part number is fixed in the design.

=========  ==================================  =========================
Bits       Value                               Field
=========  ==================================  =========================
[31:28]    ``tap_idcode_version[3:0]``         version
[27:12]    0x4654                              part number
[11:1]     ``tap_idcode_manufacturer[10:0]``   manufacturer identity
[0]        1                                   fixed by IEEE 1149.1
=========  ==================================  =========================

8.3 Data registers
------------------

The data register that each instruction selects is listed below.

==============  ======  =======================================================
Register        Bits    Capture-DR and Update-DR
==============  ======  =======================================================
BYPASS          1       captures 0
IDCODE          32      captures the IDCODE fields (section 8.2)
MBIST_START     1       captures 0, Update-DR requests a run
MBIST_STATUS    17      captures the status (section 8.4)
==============  ======  =======================================================

8.4 MBIST status register
-------------------------

The status register is listed below bit by bit. A run that passes reads
``0x1FFFF``, and a 0 in a pass bit marks the SRAM that failed.

====  ===============================  ====  ===============================
Bit   Meaning                          Bit   Meaning
====  ===============================  ====  ===============================
0     done, every engine finished
1     bank 0, 64x256 data SRAM passed  2     bank 0, 64x28 predecode passed
3     bank 1, 64x256 data SRAM passed  4     bank 1, 64x28 predecode passed
5     bank 2, 64x256 data SRAM passed  6     bank 2, 64x28 predecode passed
7     bank 3, 64x256 data SRAM passed  8     bank 3, 64x28 predecode passed
9     bank 4, 64x256 data SRAM passed  10    bank 4, 64x28 predecode passed
11    bank 5, 64x256 data SRAM passed  12    bank 5, 64x28 predecode passed
13    bank 6, 64x256 data SRAM passed  14    bank 6, 64x28 predecode passed
15    bank 7, 64x256 data SRAM passed  16    bank 7, 64x28 predecode passed
====  ===============================  ====  ===============================

The MBIST control in the core registers the banks' done and pass bits for one
``clk`` cycle before it decodes them. A run therefore ends one cycle after
the last engine, and pass is taken with done from the same cycle. Done enters
``tap_tck`` through a two-flop synchronizer. The pass bits are loaded only in
the cycle that sets done and have no reset, so a core reset or a new start
clears done and keeps the last finished run's pass bits. The pass bits are
undefined before the first run after power-up.

8.5 MBIST sequence
------------------

MBIST runs March C- on all 16 SRAMs at the core clock. It needs ``rst_n``
high, ``clk`` at 900 MHz and ``test_mode`` and ``scan_en`` at 0. A start
first drains traffic, so ``bp_ready`` falls and stays low through the run,
and decode must keep accepting packets for the queue to empty (interface
specification, section 8.3). The sequence that runs MBIST and reads its
result is listed below, each step from and back to Run-Test/Idle, with
``tap_tms`` and ``tap_tdi`` given in the order of the ``tap_tck`` cycles.

====  ===========================  =============================================  ==============================
Step  Action                       ``tap_tms`` (``tap_tdi``)                      Result
====  ===========================  =============================================  ==============================
1     Test-Logic-Reset             1 1 1 1 1 0                                    IDCODE selected
2     read IDCODE (optional)       1 0 0, 31 x 0, 1, 1 0                          IDCODE on ``tap_tdo``
3     load MBIST_START             1 1 0 0, 0 (0) 0 (1) 0 (0) 1 (0), 1 0          instruction ``0010``
4     request the run              1 0 0, 1, 1 0                                  run requested at Update-DR
5     load MBIST_STATUS            1 1 0 0, 0 (1) 0 (1) 0 (0) 1 (0), 1 0          instruction ``0011``
6     read the status              1 0 0, 16 x 0, 1, 1 0                          17 bits, bit 0 first
7     repeat step 6 until bit 0    as step 6                                      ``0x1FFFF`` when every SRAM
      is 1                                                                        passes
====  ===========================  =============================================  ==============================

With no traffic to drain, ``bp_ready`` stays low for 649 ``clk`` cycles
(0.72 us), and done is set two cycles before it rises. A Capture-DR state
entered 22 or more ``tap_tck`` cycles (880 ns at 25 MHz) after the Update-DR
of step 4 was entered reads done set (interface specification, section 8.3).
Traffic to drain lengthens the run, so the result is polled. A start that
reaches the core during a drain or a run is acknowledged without a second
run. Test-Logic-Reset withdraws a request that the core has not yet
acknowledged, and a core reset clears done and keeps the pass bits.

9. Hand-off folder
==================

``make handoff`` builds ``build/handoff/`` from the final databases of both
levels. It stops with a non-zero status when an input is missing or when a
view is older than the database it comes from, and it builds no stage of the
flow. Its ``MANIFEST`` lists every file and its source, and ``SHA256SUMS``
holds their checksums. The files are listed below.

==============================================  ===================================================
File                                            Contents
==============================================  ===================================================
``ftq_top.gds``                                 top layout with the eight banks merged
``ftq_top.v``                                   top netlist, the banks as ``ftq_bank`` instances
``ftq_top_{slow,typical,fast}.spef``            top parasitics
``ftq_top_{func,shift,capture,mbist}.sdc``      top constraints of each mode
``ftq_top_scan_chains.txt``                     the 40 chains (section 7.2)
``ftq_top_tap.txt``                             the TAP (section 8), checked against its RTL
``ftq_bank.gds``                                bank layout
``ftq_bank.lef``                                bank abstract
``ftq_bank_{slow,typical,fast}.lib``            bank timing models
``ftq_bank.v``                                  bank netlist
``ftq_bank_{slow,typical,fast}.spef``           bank parasitics
``ftq_bank_{func,shift,capture,mbist}.sdc``     bank constraints of each mode
``ftq_bank_scan_chains.txt``                    the bank's four chains
``MANIFEST``                                    every file with its source
``SHA256SUMS``                                  checksums of every other file
==============================================  ===================================================

The three SPEF files of a level come from one extraction, so the typical and
fast parasitics equal the slow ones. The project's constraint files measure
each clock's mean register arrival through a procedure library of the
sign-off tools, which a receiving team does not have. The hand-off SDC files
are therefore written by ``flow/tcl/handoff_sdc.tcl`` from the final
database with its parasitics and propagated clocks, and they hold the
resolved delays and the register clock pins they refer to. Each file is then
read back on the folder's netlist and parasitics, and the target stops if a
reader warns or if the worst and total negative slack of setup and hold at SS
and FF differ from those of the original constraints.

``ftq_top_tap.txt`` is section 8 of this guide, written by
``scripts/describe_tap`` once it has found the instruction codes, the
instruction register's length and capture value, the IDCODE part number and
field order, the status register's length and each pass bit's bank and SRAM
the same in the guide and in the RTL (``rtl/top/tap_controller.sv``,
``rtl/top/ftq_top.sv`` and ``rtl/bank/bank_mbist.sv``). Any difference stops
the target.
