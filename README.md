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
no sign-off verdict; the RTL is not frozen.** The bank gives SIGNOFF PASS
(run bank-route-17: 29 checks passed, setup +7.1 ps at SS, hold +8.3 ps at
FF, IR drop 0.32% of VDD at the workload's power). Of the project's own
checks on the bank, only the scan wire share misses (4.91% against 3%),
after three attempts (runs bank-route-4, 6 and 10).

The top's current layout carries the prefetch depth change (69910c9,
ad25a36), with which a resident loop gives 1,000 packets per kilocycle at
prefetch depths 1 to 4 in the bench, and the 50 um bump grid of its IR
analysis (7df405c), 44 VDD and 44 VSS bumps with the supplies alternating.
It is built through its global routing stage (run top-route-41): no
overflow, and on the global routes at the platform's wire capacitance
-53.0 ps of setup at SS and -21.1 ps of hold at FF. Its detailed route
(run top-route-43) had not ended when this was written. The top therefore
has no routed timing, ECO stage, GDS, IR figure, flat timing or sign-off
verdict from this layout, and the resident rate at depths 1 to 4 stands on
the bench alone. At the end of the global routing stage the worst setup
paths run from the banks' read outputs into the crossbar's window buffer
and from the fill port into the fill register, and at the clock stage the
worst was the fill broadcast into bank 7 (finding G16). Hold is left to
the ECO stage on the extracted wires (finding G29).
A clean rebuild of both levels to the top's GDS takes about 7 hours, more
than one working session. Stage times are in `runs/stage_times.rst`, open
items in `signoff/pending`, and the runs in `runs/`.

The routed picture below is of the previous layout (run top-route-35, RTL
of 55598cb and the old bump grid), which routed with no violation and was
not signed off.

![Routed top (run top-route-35, before its ECO stage): M6 red, M7 violet, the eight banks in light blue](runs/ftq_top_route.png)

![Top placement of the current layout (run top-place-20): the top's cells in the spine below the eight banks, with the buffers of the bank inputs along the banks' south edges](runs/ftq_top_place20.png)

## Targets and results

The table gives each target of the specification against the latest measured
figure and the run that made it. The bank's figures come from its sign-off
runs at commits 10096e7, 5526a12, 69910c9 and 19bc05f (runs bank-route-11, 13, 14, 16 and 17), the top's bench, coverage
and mutant figures from the sign-off command's logic checks at ad25a36 (the CI run of that
commit), and the top's physical figures from runs top-place-14,
top-cts-12, top-route-25 and top-route-35 (the previous layout) and top-place-20 to top-route-41 (the
current one); the runs are listed in `runs/runs.rst`. The top's clock skew at the clock stage is
86.7 ps at SS and 70.0 ps at FF against 88 ps in the current layout (run top-cts-33, before the
repairs), and was 65.7 ps and 60.5 ps in the previous one (run top-cts-24).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, resident loop | at least 1,000 packets per kilocycle | 1,000, and 1,000 at prefetch depths 1 to 4, on the RTL (the current layout has no final netlist yet) | `test=workload`, `test=ring` |
| Block latency, resident | at most 12 cycles | 11 (one cycle more for the west-edge register) | `test=workload` |
| Setup, every mode, SS and FF, routed | 1.111 ns (10 ns in shift) | bank +8.0 ps at SS (capture +8.1), +119.1 ps at FF, shift +3,488.2 ps; top: previous layout routed -144.9 ps at SS in func (TNS -48.6 ns, final stage's extraction) before its ECO stage; current layout -60.9 ps after its clock stage (estimate), -179.1 ps at 1.5 times the wire capacitance after the setup repair on its global routes, and -53.0 ps (TNS -5.3 ns) at the platform's at the end of its global routing stage; not routed, not signed off | bank-route-13, top-route-35, top-cts-33, top-route-40, top-route-41 |
| Hold, every mode, SS and FF | 8 ps uncertainty | bank +17.0 ps at SS, +8.4 ps at FF, in every mode; top: previous layout routed +1.1 ps before its ECO stage; current layout +1.4 ps after its clock stage (estimate) and -21.1 ps at FF at the end of its global routing stage, with hold left to the ECO stage (finding G29); not routed, not signed off | bank-route-13, top-route-35, top-cts-33, top-route-41 |
| Bank utilization | 54% | 52.9% routed | bank-route-11 |
| Bank outline | about 1:1.3 | 76.9 x 101.5 um core, 79.1 x 103.7 um die (1:1.32) | bank-route-6 |
| Top outline | 6:1 | 1,064.4 x 177.4 um die (6.0:1, 188,822 um2), routed with no violation | top-route-35 |
| Channels between partitions | at most 12 um | 10 um | top-place-9 |
| SLVT share | at most 35% of cells | 0% (LVT and RVT only) | bank-route-9 |
| Static IR drop | 0.6% bank, 1.8% top (3% at 1.25x workload power) | bank 0.32% of VDD and 0.29% of VSS at the workload power (estimate, 50 um bump pitch; 0.39% and 0.36% at 1.25 times it in run bank-route-9; 0.32% of VDD again in runs bank-route-16 and 17); top not measured on the 50 um bump grid of 7df405c, since the current layout has no final database yet | bank-route-11, bank-route-17 |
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
