# Holzminden-FTQ

Holzminden-FTQ is the fetch target queue, line buffer and aligner of a server
CPU front end. It queues fetch blocks from the branch predictor in 16 entries,
prefetches their 64-byte lines from the instruction cache into a 16 KB line
buffer, and sends decode one packet of up to eight instructions per cycle. It
is built in the ASAP7 PDK for 900 MHz at SS (0.63 V, 100 C) as eight bank
partitions (`ftq_bank`, each with a 64x256 and a 64x28 SRAM) and a top
(`ftq_top`).

![Bank after routing: the 64x256 SRAM at the west end and the 64x28 at the east end, both facing the logic](runs/ftq_bank_final.png)

**Status: the bank is signed off; the top is being laid out again and has
no sign-off verdict; the RTL is not frozen.** The bank was rebuilt from an
empty build folder and gives SIGNOFF PASS again (run bank-route-16: 29
checks passed, setup +7.1 ps at SS, hold +8.3 ps at FF, IR drop 0.32% at
the workload's power). Of the project's own checks on the bank, only the
scan wire share misses (4.91% against 3%), after three attempts (runs
bank-route-4, 6 and 10).

Two changes call for a new layout of the top. The prefetch engine now
looks up every queued entry whatever the prefetch depth, and the depth
bounds only the rows reserved and the lines requested (69910c9, ad25a36),
so a resident loop gives 1,000 packets per kilocycle at depths 1 to 4,
where it gave 200 to 800 (bench run `test=ring`, design review section
16). The top's bumps stand on a 50 um grid with VDD and VSS alternating,
44 of each, each on an M9 strap of its own supply (7df405c); before, every
M9 strap carried a bump in every row, about twice the feed points of a
50 um grid. The top's new layout from its synthesis has reached its clock
stage, with two faults of run top-cts-26 mended (`runs/top_route.rst`
section 32). The bank's timing views carried no transition limit, so the
top left bare wires of up to 330 um into the banks, with up to 1,255 ps of
transition at SS where the bank is signed off with 18 ps; each bank data
input now carries 60 ps in the views (ae05145), and this is the likely
cause of the -886.8 ps that flat timing read on the previous layout
(finding G25, open until a routed top is timed flat). Outlying register
clusters of the crossbar's clock trees hung on bare branch wires (finding
G26); the clock stage now buffers them and hangs them by arrival, and
gives a register on a branch net a leaf buffer of its own (984cc65,
9e861e8). Placement ends at +2.5 ps (run top-place-19), and the clock
stage reads 72.6 ps of skew at SS and 70.1 ps at FF before its repairs,
against 88 ps. Its setup repair now runs at SS alone on the worst tenth
of the endpoints with a bound, and took setup from -164.9 to -62.5 ps in
about 18 minutes, where with both corners it had not ended after 1 h 40
min; after hold repair the clock stage ends at -59.5 ps (TNS -1.4 ns) and
+1.0 ps of hold (run top-cts-31, `runs/top_route.rst` section 33). The
repair took the repeaters out of the fill broadcast into three banks,
which the global routing stage's electrical repair is left to buffer
again (finding G28), and the placement stages time the bank ports with
ideal clocks that place the banks' clock about 120 ps later than the tree
does (finding G27). The global routing stage's setup repair now runs at SS alone in a
stage of its own, on the global routes at 1.5 times the platform's wire
capacitance, the factor that the routed top's extraction gave. It took
setup at that capacitance from -277.6 to -195.6 ps in about 18 minutes
(run top-route-37). The misses lie mainly in the row-state table and the
crossbar's window buffer, and the worst is the fill broadcast into bank
7, five levels of logic ahead of a 450 um wire. The global routing
stage's hold repair on the global routes stopped on a fault of the router
in every form tried (runs top-route-37 and 38), so the top's global
routing stage is now its own script, which makes no change while an
incremental route is open, and hold is left to the ECO stage. On its first
global route the top reads -55.9 ps of setup and -7.6 ps of hold at the
platform's capacitance, with no overflow (run top-route-39). The detailed
route was still to run when this was written, so the top has no
detailed route, GDS, IR figure or verdict from this layout yet. Its previous layout (run
top-route-35, RTL of 55598cb and the old grid) routed with no violation
and read -144.9 ps of setup at SS before its ECO stage, on the fill
broadcast to bank 0 and bank 0's read into the crossbar (finding G16). The cache
port nets still run down the channels (finding G13). A clean rebuild of
both levels to the top's GDS takes about 7 hours, more than one working
session, and the build folder was empty when this layout began.
Stage times are in `runs/stage_times.rst`, open items in
`signoff/pending`, and the runs in `runs/`.

![Routed top (run top-route-35, before its ECO stage): M6 red, M7 violet, the eight banks in light blue](runs/ftq_top_route.png)

![Top placement of the new layout (run top-place-19): the top's cells in the spine below the eight banks, with the buffers of the bank inputs along the banks' south edges](runs/ftq_top_place19.png)

## Targets and results

The table gives each target of the specification against the latest measured
figure and the run that made it. The bank's figures come from its sign-off
runs at commits 10096e7, 5526a12 and 69910c9 (runs bank-route-11, 13, 14 and 16), the top's bench, coverage
and mutant figures from the sign-off command's logic checks at ad25a36 (the CI run of that
commit), and the top's physical figures from runs top-place-14,
top-cts-12, top-route-25 and top-route-35 (the previous layout) and top-place-19; the runs are listed in
`runs/runs.rst`. The top's clock skew at the clock stage is 72.6 ps at SS
and 70.1 ps at FF against 88 ps in the new layout (runs top-cts-29 and 30, before the repairs), and was
65.7 ps and 60.5 ps in the previous one (run top-cts-24).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, resident loop | at least 1,000 packets per kilocycle | 1,000, and 1,000 at prefetch depths 1 to 4 | `test=workload`, `test=ring` |
| Block latency, resident | at most 12 cycles | 11 (one cycle more for the west-edge register) | `test=workload` |
| Setup, every mode, SS and FF, routed | 1.111 ns (10 ns in shift) | bank +8.0 ps at SS (capture +8.1), +119.1 ps at FF, shift +3,488.2 ps; top routed -144.9 ps at SS in func (TNS -48.6 ns, final stage's extraction) before its ECO stage; new layout -59.5 ps after its clock stage (estimate), -195.6 ps at 1.5 times the wire capacitance after the setup repair on its global routes, and -55.9 ps at the platform's on the next global route; not yet signed off | bank-route-13, top-route-35, top-cts-31, top-route-37, top-route-39 |
| Hold, every mode, SS and FF | 8 ps uncertainty | bank +17.0 ps at SS, +8.4 ps at FF, in every mode; top routed +1.1 ps before its ECO stage; new layout +1.0 ps after its clock stage (estimate) and -7.6 ps on its next global route, with hold left to the ECO stage; not yet signed off | bank-route-13, top-route-35, top-cts-31, top-route-39 |
| Bank utilization | 54% | 52.9% routed | bank-route-11 |
| Bank outline | about 1:1.3 | 76.9 x 101.5 um core, 79.1 x 103.7 um die (1:1.32) | bank-route-6 |
| Top outline | 6:1 | 1,064.4 x 177.4 um die (6.0:1, 188,822 um2), routed with no violation | top-route-35 |
| Channels between partitions | at most 12 um | 10 um | top-place-9 |
| SLVT share | at most 35% of cells | 0% (LVT and RVT only) | bank-route-9 |
| Static IR drop | 0.6% bank, 1.8% top (3% at 1.25x workload power) | bank 0.32% of VDD and 0.29% of VSS at the workload power (estimate, 50 um bump pitch; 0.39% and 0.36% at 1.25 times it in run bank-route-9; 0.32% of VDD again in run bank-route-16); top not measured (no final database with the 50 um bump grid of 7df405c) | bank-route-11, bank-route-16 |
| Scan chains | 40, each within 5% of its level's mean | bank 4 of 840 to 870 flops (1.9%); top's own eight 1,072 to 1,114 flops (1.9%), the 32 through the banks 844 to 874 (each a bank chain and four top flops); 38 shifted in simulation, and the other 2 once the clones' clocks were connected | bank-route-11, top-cts-11 |
| Scan wire share | at most 3% of routed wirelength | bank 4.85% (missed after three attempts, best 4.65% to 5.35%; about 3.2% is the least any chain order gives on the placement), 4.91% in run bank-route-16; top 4.78% on the previous layout's routed database before its ECO stage (finding G24) | bank-route-9, bank-route-10, bank-route-16, top-route-35 |
| Coverage | 90% of lines and branches | top 99.75% and 99.81%, bank 100% and 100% | sign-off command at ad25a36 (top) and 69910c9 (bank) |
| Mutants | 26 of 30, and 14 of 20 in control logic | top 28 and 20, bank 30 and 17; survivors listed in the specification, section 10 | sign-off command at ad25a36 (top) and 69910c9 (bank) |
| March C- on all 16 SRAMs at 900 MHz | pass clean, flag a stuck bit | on the clock-treed top netlist (zero-delay, 31 min): pass, and a stuck bit in each of the 16 macros flagged in its own macro; no final top netlist yet | `scripts/mbist_sim`, top-cts-11 |
| Workload power | for the IR analysis | bank 10.74 mW (SRAMs included, estimate) | bank-route-11 |
| Cells, bank | first estimate 21,000, corrected 10,100 (limits file: 20,000) | 10,080 synthesized, `BANK_ROWS` = 64 | bank-route-8 |
| Cells, top | first estimate 19,000, corrected 42,000 (limits file: 84,000) | 40,307 synthesized of its own, plus the window merges, at commit ad25a36 | top-place-19 |

The IR analysis gives each SRAM its Liberty power plus the specification's
figure (6.57 mW for a 64x256 and 3.35 mW for a 64x28 in run bank-route-6),
because the sign-off command adds the configured macro power to the
Liberty's. The bank's drop is therefore an estimate above the one that the
specification's SRAM power alone would give.

## Running

The test command, which CI runs, is:

    bash .ci/run

It runs `make ci`: lint, the sign-off command's lock, design and bench checks
for both levels, the bank flow through placement and scan stitching, the
early checks of both levels, the floorplan and chain checks, and coverage and
mutants for both levels. The top's early checks run on the bank's early views,
written from its placement.

`make gds` builds both levels to GDS with the bank's hand-off views (LEF,
Liberty for each corner and the bank's mean clock latency), and
`make -k signoff` runs the sign-off command on both levels and then the
project's own checks, each as a target of its own, so that one failing check
does not stop the others. The own checks cover what the command does not
measure:

| Script | Checks |
|---|---|
| `scripts/check_floorplan` | placed bank against the floorplan targets (CI) |
| `flow/tcl/check_chains.tcl` | stitched chains against the chain file (CI) |
| `scripts/check_implementation` | utilization, channels, SLVT share, chain balance, scan wire share, clock skew and insertion delay |
| `scripts/flat_timing` | both levels timed flat in every mode at SS and FF |
| `scripts/reset_sim` | four-state reset simulation in Icarus, no control output unknown |
| `scripts/scan_shift_sim` | scan shift through every chain of a netlist |
| `scripts/mbist_sim` | TAP-driven MBIST, clean and with a stuck bit in each macro |

`make handoff` collects the hand-off views from the final databases into
`build/handoff/`: both layouts (the top's with the banks merged), the bank's
abstract and its Liberty model for each corner, both netlists, SPEF for each
corner, a self-contained SDC for each mode and level (written from the final
database and read back on the netlist), and a scan-chain description of
each level generated by `scripts/describe_chains`, and the TAP description
written by `scripts/describe_tap` from the integration guide once it agrees
with the TAP's RTL. `make signoff` ends with
it. The integration guide is `doc/integration.rst`.

`scripts/route_passes LOG` tabulates the completed passes of a detailed
route from its log (violations, wall time, peak memory, threads, and with
`--layers` the count by layer and type), `flow/route_markers.py` draws
the markers of a pass on the layout and counts them by region, and
`flow/guide_demand.py` draws the demand of global routes from the guides
that `flow/tcl/guide_demand.tcl` counts in a global-routing database.

`make model` runs the Murphi models, outside CI. Results go under `build/`,
which may be a link to a cache folder.

## Tools

The project needs these installed tools: the `signoff` command (the project's
sign-off), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME` and its ASAP7
platform, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout with its
Python module (`$PYTHON_EXE`), Debian's `time` (each stage's wall time and
peak memory, which CI installs when it is missing) and Debian's `rumur` for
`make model`.

## Documents

- `doc/specification.rst`: the design, pipeline, line protocol, floorplan and
  the derivation of the main sizes and margins
- `doc/interface.rst`: ports, registers, protocols and the outcome of every
  conflicting request
- `doc/design_review.rst`: review findings and the tests that cover them
- `doc/integration.rst`: ports, budgets, clocks, resets, test access (TAP,
  MBIST and scan), power and the hand-off views
- `runs/`: the table of runs and a record of each run that decided something
