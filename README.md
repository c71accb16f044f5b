# Holzminden-FTQ

Holzminden-FTQ is the fetch target queue, line buffer and aligner of a server
CPU front end. It queues fetch blocks from the branch predictor in 16 entries,
prefetches their 64-byte lines from the instruction cache into a 16 KB line
buffer, and sends decode one packet of up to eight instructions per cycle. It
is built in the ASAP7 PDK for 900 MHz at SS (0.63 V, 100 C) as eight bank
partitions (`ftq_bank`, each with a 64x256 and a 64x28 SRAM) and a top
(`ftq_top`).

![Bank after routing: the 64x256 SRAM at the west end and the 64x28 at the east end, both facing the logic](runs/ftq_bank_final.png)

**Status: the bank is signed off, the top is not, and the RTL is not
frozen.** The bank's sign-off run at commit 796c6e1 gives SIGNOFF PASS
(29 checks passed), with setup met by 8.8 ps at SS and hold by 7.9 ps at FF
in every mode (run bank-route-9). Of the project's own checks on the bank,
only the scan wire share misses (4.85% against 3%), after three attempts
(runs bank-route-4, 6 and 10).

Before RTL freeze the top was revised once more (`doc/design_review.rst`,
section 11): `rst_n` and the ring controls reach every unit through three
registers (west edge, trunk centre, region), each region with ring
registers has its own ring clock mux, the TAP has `tap_tdo_en` and takes
its IDCODE version and manufacturer from tie inputs, and the MBIST pass bits
survive a core reset. The interface states the new reset cycles (a pulse of
at least three cycles, ports quiet from t+3, `bp_ready` high in u+3), the
ring's 15 stages and four-cycle latency, and the MBIST run length. All
seventeen bench runs pass, and the mutant runs catch 28 of 30 and 20 of 20
at the top.

The revised top places at +0.2 ps (run top-place-12), its trunk gives
80.1 ps of skew at SS and 74.5 ps at FF against 88 ps (run top-cts-10), and
it routes globally with no overflow (runs top-route-14 to 16), after the
horizontal layers' reserve was cut to 15% for one full column at the centre
and the critical nets were given layers by resistance. Its global routing
stage still ends at -105.6 ps of setup and -41.8 ps of hold (run
top-route-16), and the first detailed route ended its first pass with 57,606
violations, half of them on M2, and was stopped (run top-route-17). The top
therefore has no GDS, sign-off run, flat timing or final-netlist simulation
yet. The bank's sign-off stands for the flow of commit 796c6e1: later
changes to the shift and global routing stages, which both levels share,
have not yet been run on the bank. Open items stand in `signoff/pending`, and the runs are
recorded in `runs/`.

## Targets and results

The table gives each target of the specification against the latest measured
figure and the run that made it. Bench, coverage and mutant figures come from
the sign-off command (the top at commit e74d9d5, the bank at 2a06f42), the
bank's physical figures from run bank-route-9 (sign-off at commit 796c6e1)
and the top's from runs top-place-12, top-cts-10 and top-route-16; the runs
are listed in `runs/runs.rst`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, resident loop | at least 1,000 packets per kilocycle | 1,000 | `test=workload` |
| Block latency, resident | at most 12 cycles | 11 (one cycle more for the west-edge register) | `test=workload` |
| Setup, every mode, SS and FF, routed | 1.111 ns (10 ns in shift) | bank +8.8 ps at SS (capture +9.1), +120.9 ps at FF, shift +3,475.9 ps; top not detail-routed: -15.9 ps in func, capture and mbist and +466.7 ps in shift after its clock stage, -105.6 ps after its global routing stage | bank-route-9, top-cts-10, top-route-16 |
| Hold, every mode, SS and FF | 8 ps uncertainty | bank +16.5 ps at SS, +7.9 ps at FF, in every mode; top not detail-routed, +3.7 ps at FF in every mode after its clock stage, -41.8 ps after its global routing stage | bank-route-9, top-cts-10, top-route-16 |
| Bank utilization | 54% | 52.9% routed | bank-route-9 |
| Bank outline | about 1:1.3 | 76.9 x 101.5 um core, 79.1 x 103.7 um die (1:1.32) | bank-route-6 |
| Top outline | 6:1 | 1,064.4 x 177.4 um die (6.0:1), routed globally with no overflow, not detail-routed | top-route-16 |
| Channels between partitions | at most 12 um | 10 um | top-place-9 |
| SLVT share | at most 35% of cells | 0% (LVT and RVT only) | bank-route-9 |
| Static IR drop | 0.6% bank, 1.8% top (3% at 1.25x workload power) | bank 0.32% of VDD and 0.29% of VSS at the workload power, 0.39% and 0.36% at 1.25 times it (estimates, 50 um bump pitch); top not measured | bank sign-off at 796c6e1 |
| Scan chains | 40, each within 5% of its level's mean | bank 4 of 840 to 870 flops (1.9%); top stitched, not detail-routed | bank-route-9 |
| Scan wire share | at most 3% of routed wirelength | bank 4.85% (missed after three attempts, best 4.65% to 5.35%; about 3.2% is the least any chain order gives on the placement); top not routed | bank-route-9, bank-route-10 |
| Coverage | 90% of lines and branches | top 99.49% and 99.44%, bank 100% and 100% | sign-off command, top at e74d9d5, bank at 2a06f42 |
| Mutants | 26 of 30, and 14 of 20 in control logic | top 28 and 20, bank 30 and 17; survivors listed in the specification, section 10 | sign-off command, top at e74d9d5, bank at 2a06f42 |
| March C- on all 16 SRAMs at 900 MHz | pass clean, flag a stuck bit | on the RTL of commit bc36d27 (zero-delay, 71 s): pass, and a stuck bit in each of the 16 macros flagged in its own macro; no final top netlist yet | `scripts/mbist_sim rtl` |
| Workload power | for the IR analysis | bank 10.73 mW (SRAMs included, estimate) | bank-route-6 |
| Cells, bank | first estimate 21,000, corrected 10,100 (limits file: 20,000) | 10,080 synthesized, `BANK_ROWS` = 64 | bank-route-8 |
| Cells, top | first estimate 19,000, corrected 42,000 (limits file: 84,000) | 40,430 synthesized of its own, plus the window merges, at commit f623822 | top-place-12 |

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
each level generated by `scripts/describe_chains`. `make signoff` ends with
it. The integration guide is `doc/integration.rst`.

`make model` runs the Murphi models, outside CI. Results go under `build/`,
which may be a link to a cache folder.

## Tools

The project needs these installed tools: the `signoff` command (the project's
sign-off), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME` and its ASAP7
platform, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout with its
Python module (`$PYTHON_EXE`), and Debian's `rumur` for `make model`.

## Documents

- `doc/specification.rst`: the design, pipeline, line protocol, floorplan and
  the derivation of the main sizes and margins
- `doc/interface.rst`: ports, registers, protocols and the outcome of every
  conflicting request
- `doc/design_review.rst`: review findings and the tests that cover them
- `doc/integration.rst`: ports, budgets, clocks, resets, test access (TAP,
  MBIST and scan), power and the hand-off views
- `runs/`: the table of runs and a record of each run that decided something
