.. ============================================================================
.. design_review.rst: review findings and the tests that cover them
.. ============================================================================

================================
Holzminden-FTQ design review
================================

1. Method
=========

The plan was reviewed before design work by independent passes that had only
the requirements and the plan. Each pass worked concrete cases through the
plan and reported only faults that it could show with a failing case. The
plan was then corrected, and no requirement was eased. Three later rounds
followed the same method: a second reading of the plan, a review of the
changed plan after the implementation decisions, and the protocol models.
Runs are named as the testbench names them (``test=NAME``), and the models as
``make model`` runs them.

2. First review of the plan
===========================

The findings of the first review are listed below with their severity.

=====  =========================================================  ========  ===========================================================  ==========================================
Id     Failing case                                               Severity  Fix                                                          Covered by
=====  =========================================================  ========  ===========================================================  ==========================================
R1     Two misses in one pair, one cycle apart, get the same      high      Allocation moved to the top's row table, one row per pair    pipeline model (ids unique, one row per
       free row, so two requests share an id                                per cycle, with a bypass of allocations in flight            line), ``test=rows``, ``test=ring``
R2     A lookup that races its line's return waits for a beat     high      Filled bit per row half and a bypass of the beats of the     pipeline model (no wait on a written
       that has already passed                                              cycles the lookup was in flight                              half, no deadlock), ``test=returns``
R3     A stale beat frees a row that a newer request holds        high      Flush marks rows stale, a stale row frees only at its own    message model, ``test=flush``
                                                                            upper beat, a beat acts only on its epoch
R4     Holding entries until commit caps throughput at 0.52       high      Entries freed at decode, 8-bit block tags, back end          ``test=workload`` (commits 20 cycles
                                                                            commits in order                                             after the last packet)
R5     Four credits returned after the bank write stall           medium    Eight credits, returned at capture                           ``test=returns`` (eight lines back to
       back-to-back returns                                                                                                              back, one beat a cycle)
R6     Bank scan outputs miss shift timing behind the lockup      high      Top flop after each bank chain drives ``scan_out[k]``        shift-mode timing and the scan shift
       latch                                                                                                                             simulation (not run yet, chains are
                                                                                                                                         not stitched)
R7     MBIST started during traffic corrupts the line buffer      medium    Drain before the engines start, every row freed after        ``test=mbist``
R8     324 cache pins do not fit above the centre channel         high      Pins on M7 above banks 3 and 4                               top pin placement (``make place-top``);
                                                                                                                                         top global route not run yet
R9     The spine needs about 38 um, not 30                        medium    Spine of 38 um, die 870 um by 145 um                         top global route (not run yet)
R10    The latency figure fails once a block takes two packets    medium    Figure over blocks that find no older entry waiting          ``test=workload``, ``test=packets``
=====  =========================================================  ========  ===========================================================  ==========================================

3. Second reading of the plan
=============================

A second reading of the plan and the requirements gave six cases. Each held for
the plan as it then stood, and each was settled in the specification before the
RTL was written.

=====  =========================================================  ========  ===========================================================  ==========================================
Id     Failing case                                               Severity  Fix                                                          Covered by
=====  =========================================================  ========  ===========================================================  ==========================================
S1     Blocks squashed in the back end never commit, so the tag   high      New port ``be_redirect_tag``; counting resumes after the     ``test=tags``
       limit stops fetch after a few redirects                              youngest block that the back end keeps
S2     A 32-bit instruction that straddles a page end cannot be   high      A block may end mid-instruction at a page end; the aligner   ``test=packets``
       fetched                                                              holds the parcel and joins it to the next block
S3     Refetching a line after a flush leaves two valid matches   high      The reservation that follows a stale or free hit clears the  message model (one valid row per line),
                                                                            old row's valid bit; an invalidate clears all                ``test=rows``, bank match assertion
S4     No cycle defines which blocks and packets around a         medium    A redirect in cycle t discards blocks transferred up to t;   ``test=flush``, ``test=tags``
       redirect are discarded                                               decode drops a packet accepted in t+1
S5     A fill error has nowhere to be stored and a row with bad   medium    Fill errors stored as inverted parity; rows with an error    ``test=errors``
       parity is never replaced                                             bit freed at the next redirect
S6     MBIST with lines outstanding hangs or sends test data      high      Only ``bp_ready`` falls; the engines start when the queue,   ``test=mbist``
                                                                            requests, pipeline and write buffers are empty and no row
                                                                            is in flight or stale
=====  =========================================================  ========  ===========================================================  ==========================================

4. Review of the changed plan
=============================

The changed plan (the port ``be_redirect_tag``, the redirect cycle, the held
parcel, the old-row clear, error bits, the drain conditions, the ring update
crossing, the window buffer and the bank timing) was reviewed in the same
way. The eight findings are listed below.

=====  =========================================================  ========  ===========================================================  ==========================================
Id     Failing case                                               Severity  Fix                                                          Covered by
=====  =========================================================  ========  ===========================================================  ==========================================
C1     A window made resident by a same-cycle beat is read        high      Beat presented to its bank in its return-match cycle; a      ``test=returns``, read-order assertion
       before the beat is written, and gets the old line                    half completed in the current cycle is read a cycle later    in ``ftq_fetch``
C2     A flush in the cycle of an upper beat leaves the row       high      The beat acts first and the flush then acts on the result;   ``test=flush``
       stale for good                                                       no row is reserved in a flush cycle
C3     Freeing unsent rows at a flush lets two requests share     high      A request in the output register counts as sent and stays    ``test=flush``
       an id                                                                valid; only queued ones are dropped
C4     Error rows freed while their request is outstanding        high      Error bits cleared at allocation; an error frees only a      ``test=errors``
                                                                            resident row
C5     The 255 tag limit is checked on a count that lags the      medium    A tag counts from its block's transfer on ``bp_``            ``test=tags``
       ``bp_`` port
C6     The held parcel is joined to any block that starts a page  medium    Join only when the holder is not taken and the next block    ``test=packets``
                                                                            starts at its end; otherwise a fault on the next block
C7     Toggle crossings misfire after a reset of one domain       medium    MBIST start by request and acknowledge; the core takes the   ``test=resets``, ``test=mbist``
       alone                                                                ring word after its own reset
C8     An allocation and a clear can name the same row            low       The allocation wins in the bank                              ``test=rows``
=====  =========================================================  ========  ===========================================================  ==========================================

5. Faults found in implementation
=================================

The faults below were found after the reviews, while the design was placed
and timed.

=====  =========================================================  ========  ===========================================================  ==========================================
Id     Failing case                                               Severity  Fix                                                          Covered by
=====  =========================================================  ========  ===========================================================  ==========================================
F1     A block transferred on ``bp_`` in the first cycle of the   medium    The drain condition is registered and accepted only from     ``test=mbist`` (start in mid-traffic);
       MBIST drain enters the queue while the engines start                 the third drain cycle                                        no run aims a transfer at that cycle
=====  =========================================================  ========  ===========================================================  ==========================================

6. Review of the changed test and clock plan
============================================

The plan was changed so that every top chain starts and ends in a flop beside
its scan pins, and so that the clock pins of the SRAMs and the banks hang on
the register tree. The change was reviewed in the same way, and the five
findings are listed below.

=====  =========================================================  ========  ===========================================================  ==========================================
Id     Failing case                                               Severity  Fix                                                          Covered by
=====  =========================================================  ========  ===========================================================  ==========================================
D1     An SRAM or bank clock pin joined to a gated leaf or one    high      Only a leaf with no clock gate or clock mux between it and   ``flow/tcl/cts.tcl`` (the leaf's root must
       behind the ring clock mux misses edges                               the ``clk`` port is taken                                    be the ``clk`` net); sign-off ``clocks``
D2     Bank registers are clocked one bank insertion delay late,  medium    Hold repair at the top on the paths into the banks; a tap    hold at FF in the top's sign-off run; the
       so paths from the fill register into banks 3 and 4 miss              point earlier by the bank's insertion delay is not built     earlier tap point is open
       hold at FF by about 28 ps
D3     The bank's ``scan_out`` from a lockup latch cannot meet    medium    Budget of a tenth of the period, to the top flop beside the  shift and capture timing of the bank
       half the period                                                      bank's pins                                                  (``signoff/ftq_bank.toml``)
D4     No lockup latch where a chain enters a bank, so the        medium    A ``DLLx1`` beside each bank's ``scan_in`` pins at the top   ``flow/tcl/scan_chains.tcl``, shift hold
       bank's later clock can take the next bit                                                                                                 at FF in the top's sign-off run
D5     The outline figures of the plan differ from the measured   low       Measured outlines added to the specification's floorplan     runs bank-place-2 and top-place-3
       ones                                                                 section
=====  =========================================================  ========  ===========================================================  ==========================================

7. Review of the changed bank floorplan
=======================================

The bank's SRAMs were moved to the two ends of the core with their pins
facing the logic, 5.4 um above the south edge, because the router found no
access to their pins when they faced north. The change was reviewed in the
same way, and the two findings are listed below. The review found the read,
fill and hold paths and the routing around the SRAMs consistent, and left
the static drop at the SRAMs to the power analysis.

=====  =========================================================  ========  ===========================================================  ==========================================
Id     Failing case                                               Severity  Fix                                                          Covered by
=====  =========================================================  ========  ===========================================================  ==========================================
B1     A cell placed in a 10 um channel between banks sits in a   medium    None needed: the banks' halos at the top cut the rows in     ``flow/tcl/top_macros.tcl``; sign-off
       row with no tap                                                      every channel, and the cache-port buffers are moved into     ``placement`` at the top (not run yet)
                                                                            the spine
B2     The placed bank is 56% utilized, against 54%               low       Not fixed: the core is sized from the synthesized area.      ``scripts/check_floorplan`` (2 points
                                                                            Sizing it from the placed area would give a 74.4 x 96.7 um   allowed), open item ``bank_utilization``
                                                                            core
=====  =========================================================  ========  ===========================================================  ==========================================

8. Review of the changed clock plan and bank outline
====================================================

The clock pins of the SRAMs, the banks and the ring clock mux were moved onto
tree nets chosen by arrival, a flow stage was added that repairs hold in the
shift mode, the bank outline was sized for cell growth after synthesis, the
64x28 SRAM was given M5 straps of its own, and the chains were ordered by pin
distance. The change was reviewed in the same way, on the specification's
clock, test and floorplan sections, and the three findings are listed below.
The review found the SRAM clock lead (about 57 ps left at FF against the 63 ps
that an SRAM input needs, with clock-to-output covering the rest), the ring
mux connection, the shift-mode hold repair, the 64x28 straps (about 1 mV) and
the chain ordering consistent.

=====  =========================================================  ========  ===========================================================  ==========================================
Id     Failing case                                               Severity  Fix                                                          Covered by
=====  =========================================================  ========  ===========================================================  ==========================================
E1     The outline allowed 12% of growth, and run bank-route-4    medium    The outline allows the 19% measured in run bank-route-4      ``scripts/check_implementation`` on the
       grew 19%, so the routed bank came to 55.2% against 54%               (core 76.896 x 101.52 um)                                     routed bank (run bank-route-6)
E2     The new bank does not fit the top outline of section 8.2,  high      None needed in the flow: the top outline is computed from    top floorplan on the bank's views (run
       which was measured on the old bank                                   the bank abstract. The section's figures are replaced by     top-route-9 on the old views; not yet
                                                                            those of the next top run                                    run on bank-route-6)
E3     The bank latency taken halfway between the view's          medium    The bank's view sessions write the mean arrival at its clk   the top's clock tree stage (not yet run
       shortest and longest clock paths starts at the early                 registers, late at SS and early at FF, and the top reads     on bank-route-6), flat timing at the
       SRAM pins, so the banks land about 36 to 57 ps late at SS            it                                                           top (not run)
=====  =========================================================  ========  ===========================================================  ==========================================

9. Review of the taller spine
=============================

The top's spine was made tall enough for the logic's own wiring as well as
the buses, after the first floorplan's global route did not converge. The
change was reviewed in the same way, and the three findings are listed
below. The review found the spine arithmetic, the 6:1 and channel rules, the
12-cycle latency (no stage of the resident path uses an end region), the paths
from banks 0 and 7 to the centre (about 560 ps), the other port budgets, the
clock pin reach of the banks, the bump count for the IR share and the room
for the pins consistent.

=====  =========================================================  ========  ===========================================================  ==========================================
Id     Failing case                                               Severity  Fix                                                          Covered by
=====  =========================================================  ========  ===========================================================  ==========================================
T1     ``be_redirect_valid`` and ``be_commit_valid`` have 468 ps  high      Open. The seven copies of the redirect sample register were  the top's func and capture timing after
       to their sample registers, which placement pulls towards             fixed beside the east pins, which took their fanout across   the clock tree (not run on this
       their loads 530 um from the east edge (-42 ps after                  530 um in the same cycle (-722 ps), and taken back. A        floorplan), open item ``top_backend``
       placement, about -80 ps expected after the tree)                     register stage at the east edge is needed in the RTL
T2     The taller spine's global route still overflows (6,043),   high      The floorplan stays open until a global route ends with no   the top's global route (open item
       and the spine's 35% share rests on one run                           overflow, with the overflow located by layer and region      ``top_backend``)
                                                                            first
T3     Section 8.2 gave two spine rules and two outlines          low       One derivation with the measured outline                     ``doc/specification.rst`` section 8.2
=====  =========================================================  ========  ===========================================================  ==========================================

10. Review of the revision after the first full pass
====================================================

The first full pass reached GDS for the bank but not for the top, and the
plan was revised: window buses merged along the spine, the top's logic in
regions by data flow, a designed clock trunk, register stages at the east and
west edges and corrected sizes. The revised plan and the specification that
carries it were reviewed in the same way, by a pass that had only the
requirements and the revised plan. Its six findings are listed below.

=====  =========================================================  ========  ===========================================================  ==========================================
Id     Failing case                                               Severity  Fix                                                          Covered by
=====  =========================================================  ========  ===========================================================  ==========================================
N1     A block transferred in the last cycle with ``bp_ready``    high      The drain also waits for the west-edge register, the input   ``test=mbist`` (a block transferred in
       high is still in the west-edge register when the drain               register and every lookup in flight, and a new ring word     the last ``bp_ready`` cycle, resident
       condition first holds, so it reads SRAMs that the March              waits the same way                                           and missing)
       engines own
N2     A commit sampled in the last reset cycle passes the        medium    The east register has no reset. Each unit takes its          ``test=resets`` (commit and redirect in
       unreset east register and acts after reset, leaving the              outputs only when its own ``rst_n`` copy, delayed to the     the last reset cycle and the first two
       tag count at 255 with nothing uncommitted                            sampling cycle, was high                                     after), ``scripts/reset_sim``
N3     The centre region cannot hold the queue, row table and     medium    The centre region is sized from its units' area and a        ``scripts/check_floorplan`` (cells in
       window buffer at the low end of the spine range, and the             stated density, and the track count takes the allocation,    their regions), the top's global route
       track count leaves out about 140 allocation and lookup               clear and lookup-result wires                                
       wires
N4     Bank 0's clock pin, 312 um from the ``clk`` pin, can see   medium    The specification derives a floor on the top's register      ``scripts/check_implementation`` on the
       no arrival earlier than about 238 ps, so the pin rule                insertion from the bank latency and the wire to the          routed top (each bank pin against its
       needs the top's register insertion above that plus the               farthest bank pin, and the trunk is built to it              target)
       bank's latency
N5     A second register stage on the ``bp_`` path behind the     low       None needed in the design: the only added stage is the       ``test=flush`` and ``test=tags`` (blocks
       west-edge register would keep a block transferred in the             west-edge register. The latency figure now counts from the   at every cycle from t-2 to t+3),
       redirect's cycle, and the latency figure counted from the            cycle after the transfer                                     ``test=workload`` (11 cycles)
       input register reads one cycle short
N6     The corrected bank outline gives 52.6% at the estimated    low       None: the routed bank measured 52.9% (run bank-route-6),     ``scripts/check_implementation``
       19% growth, not the 54% target                                       within the 2 points that the utilization check allows        (utilization), the locked die-area goal
=====  =========================================================  ========  ===========================================================  ==========================================

The findings below came from an earlier review of the same revision, and each
is covered by its own test or run.

=====  =========================================================  ========  ===========================================================  ==========================================
Id     Failing case                                               Severity  Fix                                                          Covered by
=====  =========================================================  ========  ===========================================================  ==========================================
V1     With a balanced trunk the top's registers are clocked      high      None needed: port budgets count from the mean register       the top's sign-off ``slack`` and
       late, so ``ic_fill_credit`` seems to miss its 610 ps by              arrival, so the insertion is common to a port path and its   ``clocks`` checks, every mode, SS and FF
       38 to 125 ps at the north edge                                       budget. Only the derate on the unshared tree remains
V2     A redirect registered at the east edge clears the packet   high      The decode rule now drops packets accepted in t+1 and t+2,   ``test=flush``, ``test=tags`` (packet
       pipeline a cycle later, so an old-path packet can be                 and ``dec_valid`` is low from t+3 (interface section 5.3)    acceptances at every cycle from t-2 to
       accepted in t+2 as well as t+1                                                                                                    t+3)
V3     MBIST restarts with queued windows that point at rows      medium    None needed: only ``bp_ready`` falls, and the engines start  ``test=mbist`` (start in mid-traffic)
       that were freed                                                      when the queue, the registers ahead of it and the request
                                                                            queue are empty and no row is in flight or stale
V4     At the first estimate's cell size, 10,100 cells fill the   medium    None needed: the outline is derived from the measured        ``scripts/check_implementation``
       79 x 104 um bank to 36%                                              2,071 um2 at synthesis and 19% growth                        (utilization), the locked die-area goal
V5     A bank that holds a read behind a fill beat would read     medium    None needed: the top presents no read to a bank in the       the top's read-valid assertion in every
       together with another bank of its parity, and the OR                 cycle in which its beat has priority, and the bank masks     bench run, ``test=returns``
       merge would join two windows                                         its read enable then as well
=====  =========================================================  ========  ===========================================================  ==========================================

11. Review of the revision before RTL freeze
============================================

Run top-cts-8 showed ``rst_n`` taken from its pin by flops up to 530 um away
(-60.7 ps), and the plan was revised before RTL freeze: a three-stage reset
distribution, the same for the ring controls with return stages for
``ring_out``, a TAP output enable, IDCODE fields on tie inputs, MBIST status
that keeps its pass bits across a core reset, and scan chains ordered after
the clock tree. A pass that had the requirements, the revised plan and the
specification reported the five findings below, and the plan took all five
fixes.

=====  =========================================================  ========  ===========================================================  ==========================================
Id     Failing case                                               Severity  Fix                                                          Covered by
=====  =========================================================  ========  ===========================================================  ==========================================
W1     With a west-edge register and one per region, the hop to   medium    A middle stage beside the trunk's centre, so the longest     ``test=resets``, the top's sign-off setup
       the east end is about 1,056 um in one cycle, which misses            hop is about 530 um, with stages added on the short side so  check in func, capture and mbist
       by up to 300 ps at 1.2 ps/um                                         that every unit leaves reset in the same cycle
W2     In capture mode the ring ports have half of 1.111 ns to    high      The ring controls are registered at the west edge, the       ``test=ring`` (``ring_out`` four cycles
       reach bank 7's ring segment, about 800 um away, and                  centre and in each region, and ``ring_out`` returns through  after its shift), the top's sign-off port
       ``ring_out`` the same back                                           two return stages                                            and setup checks in capture
W3     A lockup latch at a bank chain's end leaves 555 ps for     medium    Latches stand only where they take no half cycle from a      ``scripts/scan_shift_sim``, the top's
       the 800 um link to its scan port flop, which is timed at             link timed at speed. Long links stay flop to flop            sign-off setup in capture and hold in
       speed in capture                                                                                                                  shift
W4     After a passing run, a core reset clears done and pass     low       A core reset or a start clears only done, and the pass bits  ``test=mbist`` (status read at eight
       bits together, but the TAP sees done through a                       load only in the cycle that sets done                        points 20 to 220 ns after a core reset
       synchronizer, so a read just after it shows "done, every                                                                          that follows a passing run)
       macro failed"
W5     IDCODE's manufacturer and version are fixed at synthesis,  low       Both fields come in on ``tap_`` inputs that the chip ties,   ``test=resets`` and ``test=mbist`` (IDCODE
       and a hand-off as a layout cannot change them                        and the part number stays fixed                              with complementary tie values)
=====  =========================================================  ========  ===========================================================  ==========================================

The reset distribution replaces the fix of N2 (section 10). The east
register now takes the east end's copy of the reset, which rises in the same
cycle as every unit's, so a commit or redirect sampled before the block
leaves reset is dropped there.

The interface written for this revision was then reviewed by a second fresh
pass, which had only the requirements, the revised plan and the interface.
Its findings, and what was done about each, are listed below.

=====  =========================================================  ========  ===========================================================  ==========================================
Id     Failing case                                               Severity  Fix                                                          Covered by
=====  =========================================================  ========  ===========================================================  ==========================================
X1     A two-cycle reset pulse lets the cache and the predictor   high      The reset pulse is at least three cycles long, so every      ``test=resets`` (pulses of 3 to 8 cycles
       leave reset in cycle t+2 while the block still runs, so a            neighbour is in reset while the block still runs             in mid-traffic, a block in u+3)
       request or block accepted then is lost and a request id
       is used twice
X2     Nothing said that the back end and decode are reset with   medium    The interface states that every neighbour takes ``rst_n``,   ``test=resets`` (a commit or redirect in
       the core, so commits kept across a reset would count the             keeps nothing from before it and is out of reset by cycle    each cycle from t to u+3, 64 cases)
       new tags as committed                                                u+3
X3     A ring update near a core reset can leave the core with a  medium    The update synchronizer and its edge detector are not reset  ``test=resets`` (the new word's strobe in
       word taken while the shadow changed, and the strobe that             by the core reset, so the strobe of that change takes the    each cycle from t to u+6 of a reset)
       follows is cleared by the reset                                      word again during or after the reset
X4     Two blocks whose rings are chained lose bits, because      medium    The interface states that ``ring_out`` is read back by the   none: a rule for the chip (interface
       ``ring_out`` moves four cycles after its shift                       ring master and that rings are not chained                   section 7.1)
X5     ``tap_tdo`` launched on the falling edge has no time left  medium    None needed: the constraints time ``tap_tdo`` and            the top's sign-off port check in every
       under a 20 ns output delay to the rising edge                        ``tap_tdo_en`` from the falling edge of ``tap_tck``          mode
X6     One ring clock mux at the west edge puts about 800 um of   medium    A ring clock mux in each region that holds ring registers    the top's sign-off setup and hold in
       tree behind it, so in capture mode the centre and bank               (west, centre and each bank strip), each hung by the clock   capture and shift
       ring registers are clocked far after the trunk's mean                stage on the nearest leaf
X7     Section 2 of the interface said that a core reset clears   low       Section 2 now says that done is cleared and the pass bits    ``test=mbist``
       the MBIST status, against section 8.2                                are kept
X8     When a start clears done, and what a start during a run    low       Done is cleared in the cycle in which the core takes the     ``test=mbist`` (starts during a drain and
       or one pending across a core reset does, were not stated             start. A start during a drain or run starts nothing, and     a run, a start held across a reset, and
                                                                            one that the TAP holds across a core reset starts a run      starts just after a run)
                                                                            after it (interface section 8.3)
X9     Output flops reset by the unit's own copy would leave      low       None needed: the ready, valid and credit flops take the      ``test=resets`` (every output in every
       ``dec_valid`` high in t+3 and ``bp_ready`` low in u+3                reset one stage ahead of their unit                          reset cycle)
X10    An update pulsed as the ring reset ends merges with the    low       The ring master must not pulse ``ring_update`` within four   none: a rule for the ring master, which
       reset's own strobe, and the core misses the new word                 ring cycles after it releases ``ring_rst_n``                 the bench follows
X11    The plan says that the ring runs on ``clk`` in MBIST, but  low       None needed in the design: the ring runs on ``clk`` in       the top's sign-off timing in the mbist
       ``test_mode`` is 0 there, so the ring is on ``ring_clk``             shift and capture only, as the specification states          mode
X12    The 178 units of overflow on the column below the channel  low       Addressed in the top's routing record (runs/top_route.rst)   the top's global route
       between banks 3 and 4 are not addressed
=====  =========================================================  ========  ===========================================================  ==========================================

12. Findings from the first routed pass of the top
==================================================

Reading the runs of the first whole pass of the top (top-route-13 to 18)
gave findings P1 to P7 below, and the runs and simulations of the rebuild
that followed gave P8 to P11. Each names the run or test that covers it,
and the figures stand in the run records.

=====  =========================================================  ========  ===========================================================  ==========================================
Id     Failing case                                               Severity  Fix                                                          Covered by
=====  =========================================================  ========  ===========================================================  ==========================================
P1     A detailed route was judged inside a pass, where the       medium    Routes are judged only on the counts at the end of           the pass tables of runs top-route-22 and
       count says nothing of convergence (run top-route-17 was              completed passes. The router writes its markers after every  23 in ``runs/top_route.rst``
       stopped a tenth into its second pass)                                pass, and ``scripts/route_passes`` tabulates the passes
                                                                            from the log
P2     Every stage ran on four threads, so the top's first        medium    Detailed routing and the ECO stage's routing take a pinned   runs top-route-22 and 23 (first pass 17 to
       routing pass took 65 minutes although eight were asked               thread count of their own, 12 at the top and 4 at the bank   25 minutes on 12 threads, against 65 on 4)
       for                                                                  (``flow/tcl/routing.tcl``)
P3     The global routing stage lost its repairs: legalizing      high      Port nets far from any row are kept out of the repairs.      runs top-route-19 (each step timed), top-
       every cell moved 17 repair buffers 54 to 78 um out of the            Only new and resized cells are legalized, and every          route-20 and top-route-21
       row-less channels (-352.6 ps), and the incremental routes            incremental route keeps ``-resistance_aware``
       dropped the layer assignment by resistance (-240.6 ps)
P4     Bank 7's ``scan_in[1]`` link ran from the west edge to     medium    An entry flop beside each bank's scan pins ends the long     run top-route-21 (+301.2 and +216.7 ps in
       the entry latch beside the bank and shared one cycle with            link, so it runs flop to flop with a whole cycle in every    func, capture and mbist with placement
       the bank's own scan input, -76.3 ps in the functional                mode, and no timing exception is needed                      parasitics), ``scripts/scan_shift_sim``
       mode                                                                                                                              (four top flops on each bank chain)
P5     ``ic_fill_id[4]`` to the fill unit's beat group register   medium    The repairs no longer move its input buffer, so its pin net  run top-route-21 (+12.5 ps with placement
       missed by 79.9 ps after the old global routing stage                 fell from 48.8 to 19.3 fF. The rest of its margin goes to    parasitics), the routed top not yet timed
                                                                            its register, clocked 76.5 ps before the mean
P6     Where the first pass's violations lie was not read, so     medium    ``flow/route_markers.py`` draws the markers of a completed   the marker picture and region table of run
       the cure (more reserve or more room) was a guess                     pass and counts them by region                               top-route-22
P7     The bank's sign-off was older than the shared shift and    medium    The bank is rebuilt and signed off at the commit that        run bank-route-11 (SIGNOFF PASS at
       global routing stages                                                routes the top                                               fa62028)
P8     The tree builder cloned two ring clock muxes while their   high      The ECO stage connects every open input of a clone to its    ``scripts/scan_shift_sim`` on the netlist
       test clock inputs were off the clock net, and the clones             original's net, and the final stage stops on any open cell   of run top-cts-11 (38 of 40 chains, all 40
       kept them open, so two lockup latches had no clock in                input                                                        with the inputs connected)
       shift and chains 32 and 34 shifted only unknown values
P9     From random and all-ones starts the design's checks read   medium    The testbench starts the design's checks once ``rst_n`` has  the bank's sign-off run at fa62028 (24 of
       a unit reset that had not yet passed its three register              reached every unit                                           24 gate-level runs)
       stages, and the bank's gate-level runs failed
P10    Each trunk buffer of the top shares its name with its      medium    The final stage gives such nets a suffix before any view is  ``scripts/scan_shift_sim``,
       output net, which a Verilog module does not allow, so the            written                                                      ``scripts/reset_sim`` and
       top's netlists did not compile                                                                                                    ``scripts/mbist_sim`` on the netlist of
                                                                                                                                         run top-cts-11
P11    The ring clock's root buffer stands 420 um from its pin    medium    The ECO stage puts repeaters on the ring clock's wire and    a trial of both repairs on the database of
       on an unbuffered wire, and case analysis on ``test_mode``            runs its electrical repair with ``test_mode`` free           run top-route-21 (no slew miss left on
       hid the slew of the ring clock muxes' selects from the                                                                            those nets); the routed top not yet
       resizer (up to 1,577 ps)                                                                                                          repaired
=====  =========================================================  ========  ===========================================================  ==========================================

13. Findings from the top's detailed routing and its clock stage
=================================================================

Reading the records up to commit 03160c4 gave findings G1 to G3 below, and
the runs that answered them gave G4 to G7. Each names the run or test that covers
it, and the figures stand in the run records.

=====  =========================================================  ========  ===========================================================  ==========================================
Id     Failing case                                               Severity  Fix                                                          Covered by
=====  =========================================================  ========  ===========================================================  ==========================================
G1     A stop lost two hours of the top's detailed route, since   high      Tried on the bank: a second call of the router on a          run bank-route-12 (pieces against the
       the router writes its database only when it ends                     database saved after pass 0 repeats pin access and track     unbroken route of run bank-route-11: 3,727
                                                                            assignment, starts its passes again from pass 0 and stops    violations and 103,170 um after pass 0 in
                                                                            with DRT-1231 on a pin that the first piece's wires cover,   both), run top-route-24 (same passes as
                                                                            on another pin once that net is unrouted. A route in pieces  top-route-23)
                                                                            is not possible in this router. The top's route instead
                                                                            ends after pass 23 at the latest, so that it writes a
                                                                            database within the session, and the thread count stays
                                                                            pinned (a rerun repeated every pass to the violation)
G2     Two thirds of the markers lay in the dense centre cluster  high      The centre region at 0.34 (was 0.40) and the top placed at   runs top-place-14, top-cts-12 and top-
       while the spine's ends stayed empty, and the top's route             a target density of 0.40 (was 0.60), so that the centre's    route-25 against 13, 11 and 21 (placement
       took over two hours with no end in sight                             cells spread over a sixth more of the spine. The hottest     pictures and demand map in
                                                                            global-routing demand fell by 21 to 26%, the global routing  runs/top_route.rst section 17), run top-
                                                                            stage ends at -20.2 ps and -0.136 ns TNS (was -17.3 ps and   route-26 (1 h 28 min to pass 23, 180
                                                                            -0.196 ns), with no overflow                                 violations left, against 1,111 after pass
                                                                                                                                         13 and 2 h 12 min)
G3     The clk trunk's half-node buffers read 321 to 329 ps of    medium    Trunk runs of at most one and a half bank pitches, and on    run top-route-25's database (placement
       slew at their inputs and the ring clock's far mux inputs             trees that do not grow from the clk trunk, buffers with      parasitics, func and shift): no slew over
       355 to 365 ps, against 320 ps, with no repair by the                 repeaters for leaf pins farther than 100 um from their       the limit on the trunk or the ring clock's
       resizer                                                              driver. The ring clock's port wire to its root buffer and    leaves; the sign-off run's max-slew check
                                                                            the ring clock mux selects stay with the ECO stage (finding  on the routed top follows the route of run
                                                                            P11)                                                         top-route-26
G4     With the centre spread, the crossbar's store registers     high      Fixed at the clock stage (409c41c). The gates that miss by   runs top-cts-16 to top-cts-19 (clock stage
       lie over about 184 by 43 um instead of 60 by 29, their               more than 50 ps share a feed buffer at their centroid, fed   summary, runs/top_route.rst section 25);
       gated trees grew a level, and the five crossbar clock                from bank 4's trunk node, and every fit times the nets it    the routed check follows the route of the
       gates came 75 to 93 ps later than the taps' mean on the              moves with fresh estimates. From the same placement the      new tree (open item top_backend)
       earliest net within their reach: skew at SS 152.5 ps                 skew at SS fell from 153.0 to 72.7 ps and at FF from 95.6
       against 88                                                           to 63.4 ps, with port registers 20.8 ps (SS) and 43.5 ps
                                                                            (FF) from the mean. The routed top is still to be read
G5     The trunk's double-width wires leave Rect Only violations  high      The kit allows no width of an even multiple of the minimum   run top-route-26 (marker file of the last
       that the router cannot clear: 180 at the end of run top-             on M4 to M7 (deck rules M4.W.3 to M7.W.3, the LEF width      pass); run top-route-32 (marker file of
       route-26 (M5 147, M4 30, M6 3), all on clock_trunk nets              table), so the trunk rule keeps the default width and        the last pass); the top's sign-off drc
                                                                            doubles only the spacing (0dda2de)                           check
G6     The detailed routing stage's own timing report, extracted  medium    Open in the stage. The routed timing is read from the ECO    runs top-route-26 and bank-route-11 (both
       in the routing session, reads far better than a separate             stage's separate extraction and from the sign-off run, not   reports)
       extraction: +26.5 against -172.5 ps at the top, +89.7                from the routing stage's report
       against -15.2 ps at the bank
G7     Each trunk and tap buffer of the top shares its name with  high      The ECO stage renames such nets with the suffix _net before  run top-route-26's ECO stage (no STA-1652
       its output net, and the SPEF reader took those nets'                 its extraction (c2e2b46), as the final stage does before it  warning after the rename, 101 nets
       nodes for instance pins and dropped their parasitics, so             writes the views                                             renamed)
       the ECO stage timed the top without its clock wires
=====  =========================================================  ========  ===========================================================  ==========================================

Review of the trunk rule change
-------------------------------

The change of finding G5 (double spacing at the default width, in place of
double width and spacing) was reviewed by one fresh pass that had only the
requirements and the changed plan (sections 6.1 and 6.2 of the
specification). It worked the trunk's runs by hand from the technology
LEF, the extraction rules and the buffers' Liberty, and ran no flow. It
found the default width legal (no Rect Only shape, no width rule), the
longest run's slew at 64 to 112 ps against 320 ps at SS, coupling lower
than under the old rule, and the insertion within 600 ps at SS and 350 ps
at FF with the trunk on M4 throughout. It reported three faults.

=====  =========================================================  ========  ===========================================================  ==========================================
Id     Failing case                                               Severity  Fix                                                          Covered by
=====  =========================================================  ========  ===========================================================  ==========================================
G8     The trunk's layers are left open (M4 to M7 in the          high      Every clock net above the leaves routes on M6 and M7 only    runs top-route-30 and top-route-31 (global
       specification, M6 and M7 in the plan). With the west half            (``flow/tcl/top_routing.tcl``, 72b3fff), as the plan says;   routing stage, same database); still open:
       on M4 (20.3 ohm/um) and the east half on M6 (11.9                    specification section 6.2 follows. From the same shift-      the routed top's clock check
       ohm/um), banks 0 to 3 arrive 30 to 39 ps after banks 4 to            stage database the global routing stage ended at -1.0 ps     (``scripts/check_implementation``), bank
       7. At FF, with the banks already +7.4 to +10.6 ps from               and -0.001 ns TNS against -68.6 ps and -1.276 ns on M4 to    and port registers from the mean at SS and
       the mean, that is 22 to 30 ps against the 15 ps bank                 M7, with 291 hold buffers against 984. The bank arrivals     FF after run top-route-32
       limit, and the west end's port registers reach 52 to 64              are to be read on the routed top
       ps against 44 ps
G9     The 321 to 329 ps slew read at the half-node buffers in    medium    Open. The routed trunk's layer and length of every run are   run top-route-32 (routed trunk), the top's
       run top-cts-11 cannot come from a run on M4 to M7 under              to be read on the routed top, and the slew at the trunk      sign-off max-slew check
       the rule (98 to 139 ps by hand). Part of the trunk left              buffers read again before the limit of one and a half bank
       the rule's layers or detoured, and the run length limit              pitches is kept
       of 133.7 um was set from that reading
G10    The plan says the trunk is routed on M6 and M7 with a      low       Section 6.2 states the rule as built. The layer range        this table (G8)
       non-default width and spacing, and section 6.2 now keeps             follows G8
       the default width on M4 to M7
=====  =========================================================  ========  ===========================================================  ==========================================

14. Findings from the top's first sign-off run
==============================================

The routed top of run top-route-32, its first sign-off run and the global
route of the new clock tree gave findings G11 to G15.

=====  =========================================================  ========  ===========================================================  ==========================================
Id     Failing case                                               Severity  Fix                                                          Covered by
=====  =========================================================  ========  ===========================================================  ==========================================
G11    The top's equivalence checks fail on the banks' 32 scan    medium    The [[inserted]] table holds the banks' scan inputs at 0 as  signoff run --only equiv on run top-
       inputs, which the chain stage drives from a port flop and            well as scan_en, with its reason (55598cb); the chains are   route-32's netlist (6 of 6 items)
       a lockup latch instead of the RTL's straight wire                    tested by the scan shift simulation
G12    The rtl check reads 127 registers as different: synthesis  high      packet_select is a packed array and the TAP state keeps its  the module comparisons of
       widened packet_select as a memory and recoded the TAP                encoding (55598cb). On the aligner and the TAP alone all     runs/top_route.rst section 26; the top's
       state one-hot, and the new flops carry the RTL's names of            1,948 and 56 registers prove equal when paired by name       rtl check on the next netlist
       other bits
G13    The global router takes 300 of the 324 cache port nets     medium    Open. A route of those nets alone does the same; with M8     guides of run top-route-31 (section 26);
       down the channels on M2 to M5 instead of on M7 over the              open to signals 245 take M7. Pins over the channels, or the  the sign-off max-slew check
       banks, and 14 input buffers read 335 to 381 ps of slew               M7 runs drawn before the route, are the candidates
G14    The clock tree that meets the skew limit costs the paths   high      Open. The class of paths into the crossbar, with bank 0's    run top-route-33 (global routing stage)
       into the crossbar their late clock: global routing ends              read-valid path, is the next closure item
       at -23.8 ps and -0.111 ns, and hold at -9.5 ps on a scan
       input
G15    The top's scan_en reaches bank 7 through a serial chain    high      Fixed at the clock stage (83e348a, ca3f82c): flow/tcl/       run top-route-32's sign-off timing (shift,
       of about 30 BUFx24 repeaters with some 60 loads each, 4.4            fanout_tree.tcl replaces the placement repair's chain by a   SS); run top-route-35's sign-off timing
       ns, and shift setup misses by 922.4 ps at SS                         trunk of repeaters every 100 um along the spine with branch  (shift, SS and FF)
                                                                            and leaf buffers. On run top-route-32's placement the
                                                                            estimate to bank 7 falls from 3.05 to 0.91 ns, and hold at
                                                                            the SE pins reads +91 ps at FF
=====  =========================================================  ========  ===========================================================  ==========================================

15. Findings from the routed top's timing
=========================================

Reading run top-route-32's routed database against its estimates, and its
first sign-off run's timing and slew reports, the rebuilt clock stage and
its global routing stage and its route gave findings G16 to G25. Each fix
is in the clock stage or the top's own routing stages and settings, so that
the bank's stages stay as they are.

=====  =========================================================  ========  ===========================================================  ==========================================
Id     Failing case                                               Severity  Fix                                                          Covered by
=====  =========================================================  ========  ===========================================================  ==========================================
G16    Setup reads -134.7 ps on the routed top where the          high      Open for setup. The clock stage's electrical repair sees     runs/top_route.rst section 28 (the
       placement estimates of the same paths read about 0 and               1.5 times the platform's wire capacitance                    measurement, runs top-cts-20 and 21) and
       the global routes -1.0 ps: on the 1,260 nets of the 300              (flow/tcl/top_wire_rc.tcl, b7e2a98). With the same values    section 33 (runs top-cts-30 to 32); run
       worst routed paths the extraction gives 1.59 times the               in its setup repair, the repair printed no row after its     top-route-35's routed timing
       estimate's wire capacitance (1.36 at the median net)                 first in 61 minutes at -379.7 ps on 2,964 endpoints (1.25
                                                                            times: -271.0 ps on 2,344), and was stopped. The clock
                                                                            stage's setup repair now runs at SS alone and bounded
                                                                            (b6b206b), and took run top-cts-31 from -164.9 to -62.5 ps
                                                                            in about 18 minutes
G17    The scan outputs miss hold by 14.0 ps at SS in sign-off,   medium    The clock stage repairs the scan outputs' hold with 40 ps    run top-route-35's sign-off hold (func and
       where the flow's extraction read +4.4 ps: their port                 more margin (83e348a); a test output with half a shift       shift, SS and FF)
       flops hang on the west tap, about 90 ps before the                   period of setup budget can spare it
       register that sign-off takes for the mean
G18    The ring clock's root buffer stands 419 um from its pin    medium    The clock stage gives a clock port's net with one far load   run top-route-35's sign-off max-slew check
       with a bare wire between: 820 ps of slew at sign-off;                repeaters every 100 um (6330cfa): four BUFx12 on the ring
       only the ECO stage's repeaters mended it, after the route            clock
G19    Every scan flop is an SDFHx1, since synthesis is barred    medium    The clock stage's repairs may size scan flops up to SDFHx4,  the clock stage's log of run top-cts-20;
       from SDF* cells; at the head of the routed top's worst               which has the same pins (6330cfa)                            run top-route-35's worst paths
       path one drove ten loads at 283 ps of slew (176 ps from
       clock to output)
G20    The centre's reset register reaches the aligner's field    high      The clock stage rebuilds scan_en and every register output   the clock stage log of run top-cts-24; run
       clock gate through a chain of 25 buffers that the                    with more than 128 sinks behind buffers as a trunk, branch   top-route-35's global routes
       placement repair strung (929 ps of 1,111), and with the              and leaf tree (ca3f82c): 27 register outputs on this
       gates clocked early the enable reads -169.9 ps, the worst            placement, whose chains were 5 to 22 buffers deep; the
       endpoint of the clock stage's repair, which printed no               gate's enable then reads +380.3 ps with ideal clocks
       row after its first in 36 minutes (run top-cts-22,
       stopped)
G21    The global routing stage's electrical repair stops on the  high      The top's global routing stages run the electrical repair    run top-route-35's global routing stage
       router's GRT-0183 (heap underflow in its 3D maze) on a               on the placement estimate at the clock stage's 1.5 times     (runs/top_route.rst section 30); runs
       net that it made itself, from a new buffer 5.9 um west of            the wire capacitance (flow/tcl/top_route_repair.tcl), so no  top-route-37 to 39 (section 34)
       bank 0 to the channel below banks 0 and 1, and stops                 incremental route runs inside it. The setup repair reads
       alike from the same database                                         the global routes at the slow corner (5_0_route_setup).
                                                                            Hold is repaired on the global routes' parasitics read back
                                                                            from a SPEF file with the placement estimate as the source
                                                                            (19bc05f), so that the router is not called; see G29
G22    Nine buffers of the placement's timing repair drive        low       The top's global routing stage removes buffers without load  run top-route-35's global routing stage
       nothing once the scan stitching has moved their scan                 and spares the tree builder's dummy loads on clock nets.     log (section 30); run top-route-43
       inputs, and four OR2 cells of the window merges drive                The stitching itself and the window merges' unread valid
       crossbar inputs that only assertions read                            outputs are left open. A net that the removal leaves with
                                                                            one pin keeps the guides of its last global route, which
                                                                            stopped the detailed router (DRT-0222, run top-route-42);
                                                                            the top's detailed routing stage clears them
G23    On the routed top the clk skew reads 128.4 ps at SS        high      Open. The routed clock wires and the 457 dummy loads that    scripts/check_implementation on run
       against 88 ps (60.5 ps at FF), the port registers up to              run top-route-35's global routing stage removed are both     top-route-35's final views
       88.5 ps from the mean at SS against 44 ps, and six banks'            candidate causes; the committed stage keeps the dummy        (runs/top_route.rst section 30)
       registers 15.5 to 23.2 ps from the top's mean against 15             loads, and the next routed run separates the two
       ps, where the clock stage read 65.7 ps
G24    The top's scan wire share is 4.78% of the routed           medium    Open. The bank's three attempts showed that an order fixed   scripts/check_implementation on run
       wirelength against 3% (59,136 um on 4,270 chain nets and             after placement cannot reach 3%; the chains must be known    top-route-35's final views
       13,464 um of branches), as the bank's is 4.85%                       at placement
G25    Flat timing of the routed top with the routed banks reads  high      Cause found on run top-cts-26's database: the bank's timing  runs/top_route.rst section 32 (the
       -886.8 ps of func setup at SS and -385.6 ps at FF on the             views carried no transition limit on its inputs, and their   measurement); scripts/flat_timing on the
       fill broadcast into bank 0, with 1,606 ps at SS on the               scalar setup and hold values are written with ideal input    next routed top, not yet run
       stage to the bank's first hold buffer, where the top's               edges, so the top's repairs left bare wires into the banks;
       own timing with the bank's view reads -144.9 ps                      2,847 of the 3,088 bank data inputs read more than 80 ps at
                                                                            SS, the worst 1,255 ps, where the bank is signed off with
                                                                            15 to 18 ps. Each data input of the views carries a
                                                                            max_transition of 60 ps (ae05145), which the top's repairs
                                                                            and sign-off's slew check hold. Open until flat timing of a
                                                                            routed top with these views
G26    The clock stage of run top-cts-26 ends with 136.9 ps of    high      Cause found: the tree builder hung outlying clusters of the  runs top-cts-27 to 29 (runs/top_route.rst
       skew at SS (95.0 ps at FF) against 88 ps, where run                  crossbar's head and store trees on level-2 buffers 110 to    section 32); scripts/check_implementation
       top-cts-24 ended at 65.7 ps, and at -75.1 ps of setup on             190 um away over bare wires. The clock stage gives each far  on the routed top, not yet run
       u_bank7/fill_valid against -5.7 ps. A scratch estimate of            group a buffer with repeaters, hung by arrival on a
       every clk register's arrival on the shift stage's                    buffered net of its tree (ae05145, 984cc65), and a register
       database puts the crossbar's head bits 304 to 330 about              on a branch net a leaf buffer of its own (9e861e8). Run
       190 ps after its other head bits                                     top-cts-29 reads 72.6 ps of skew at SS and 70.1 ps at FF
                                                                            before its repairs, which were stopped. Open until the
                                                                            routed skew is measured
G27    Before the tree, the top times its paths into and out of   high      Open. A pin latency does not stand for the tree. With        runs/top_route.rst sections 33 and 34 (the
       the banks with ideal clocks, where the views' own clock              -230.2 ps (max) and -218.2 ps (min) on the bank clk pins     measurements on run top-place-19's and run
       tree path (109.2 ps, min_clock_tree_path) stands for the             the placed top reads -224.6 ps on the fill broadcast and 66  top-cts-30's databases); the next
       bank's place in the tree. The tree brings each bank's clk            failing bank inputs, which counts the bank's insertion       placement of the top, not yet run
       pin about 230 ps ahead of the top's registers, so                    twice. With -121.0 and -109.0 ps (the tree's lead less the
       placement reads the fill broadcast into bank 0 at -6.4 ps            views' 109.2 ps) it reads -115.4 ps into bank 0 and at
       with one failing bank input, and the clock stage at                  least +119.5 ps out of every bank, while the clock stage's
       -164.9 ps on 2,122 endpoints                                         database before its repairs reads -164.9 ps into bank 0 and
                                                                            -139.9 ps out of it, with 136 to 300 failing paths out of
                                                                            each of banks 0 to 3, 6 and 7. A latency moves the inputs
                                                                            and outputs in opposite directions, while the tree makes
                                                                            both worse, so the bank's clock offset alone does not
                                                                            explain the gap. Propagated clocks still apply a pin
                                                                            latency (-702.3 ps on the clock stage's database), so it
                                                                            must be set only while the clocks are ideal, and never in
                                                                            sign-off's constraints
G28    The clock stage's setup repair removes the repeaters of    high      The global routing stages' electrical repair buffered the    runs/top_route.rst sections 33 and 34; run
       the fill broadcast into banks 0, 6 and 7, since the                  nets again: on run top-route-37's database bank 7's          top-route-37's database
       views' scalar setup does not grow with the input                     fill_valid reaches the bank through three repeaters with
       transition: bank 7's fill_valid ends in 233.9 ps of bare             42.7 ps of transition at 1.5 times the wire capacitance
       wire with 705.8 ps of transition against the views' 60 ps            (placement estimate). The global routing stage's setup
       (run top-cts-31)                                                     repair leaves out buffer removal (5_0_route_setup). The
                                                                            clock stage's setup repair still removes buffers, so open
                                                                            until the next layout bars it on nets into the banks or
                                                                            repairs slew after it
G29    The global routing stage's hold repair reads the routes'   medium    Open. Such nets are to be renamed with the suffix _net       runs/top_route.rst section 35 (run
       parasitics back from a SPEF file, and the reader drops               before the files are written, as the ECO stage does before   top-route-41)
       the parasitics of every net named after its driving                  its extraction; not yet made, since the detailed route of
       buffer (the clock trunk and the fanout trees), so the                runs top-route-42 and 43 had started from the stage's
       repair saw -13.4 ps where the routes read -20.0 ps, and              database. Hold stays with the ECO stage
       the stage ended at -21.1 ps of hold at FF
=====  =========================================================  ========  ===========================================================  ==========================================

16. Review of the prefetch depth change
=======================================

The prefetch engine now looks up every queued entry, and the depth bounds
only the entries that may reserve a row and request a line (interface
specification, section 7.2). The change was reviewed by one pass that had
only the requirements, the plan and the change. It reported four findings,
listed below. None of them changes the design. Two rest on rules of the plan
that the specification has since replaced, and one on a rule that the change
leaves as it was.

=====  =========================================================  ========  ===========================================================  ==========================================
Id     Failing case                                               Severity  Fix                                                          Covered by
=====  =========================================================  ========  ===========================================================  ==========================================
P1     When a cancelled read moves the fetch pointer back, the    medium;   None needed: no read is cancelled in this design             the assertion in every bench run, seen to
       depth bit that the check registers a cycle ahead no        wrong     (specification, section 5.2), so the fetch pointer only      fail in test=random on a copy whose bit
       longer matches the window, so an entry fifth from the                advances, or moves to the enqueue pointer at a flush, which  ignores the fetch advance; test=ring
       fetch pointer at depth 4 reserves a row                              empties the lookup stages. An assertion in ftq_prefetch      (depths 1 to 4)
                                                                            holds the registered bit to the window at every check
P2     MBIST started while the line at the fetch pointer is       high;     None needed: the drain lowers only bp_ready and keeps        test=mbist (a start at depth 1 with the
       missing never drains at depth 1, because the entries       handled   issuing requests (finding S6), so the missing line returns,  fetch pointer's line held and cold blocks
       beyond the depth are looked up again without end while no            the queue empties and the repeated lookups end with it       queued beyond the depth)
       request is issued
P3     Under a steady stream of blocks a new depth waits for the  low; not  None: the rule that applies a ring word (interface           test=ring (a word loaded during traffic is
       next redirect, because the queue, the input registers and  changed   specification, section 7.2) is not part of the change, and   applied once the queue empties)
       the lookup stages are never empty together                           no requirement bounds the wait
P4     A block in the input register is looked up before it has   low;      None needed: the lookup from the input register is issued    test=workload (every latency probe is
       a queue entry, so its check writes into the oldest entry   wrong     only in the cycle in which the block is written into the     looked up from the input register),
                                                                            queue, and its stages carry that entry's number              test=ring
=====  =========================================================  ========  ===========================================================  ==========================================
