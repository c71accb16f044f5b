# Holzminden-FTQ

Holzminden-FTQ is the fetch target queue, line buffer and aligner of a server
CPU front end. It queues fetch blocks from the branch predictor in 16 entries,
prefetches their 64-byte lines from the instruction cache into a 16 KB line
buffer, and sends decode one packet of up to eight instructions per cycle. It
is built in the ASAP7 PDK for 900 MHz at SS (0.63 V, 100 C) as eight bank
partitions (`ftq_bank`, each with a 64x256 and a 64x28 SRAM) and a top
(`ftq_top`).

![Top level after placement: eight banks along the north edge, the spine along the south](runs/ftq_top_place.png)

The bank after routing is shown in `runs/ftq_bank_final.png`.

**Status: not signed off.** Both levels meet setup after placement on the
planned floorplan (bank +0.01 ps, top +0.8 ps). The bank has been taken to
GDS, and its sign-off run passes 24 checks, among them DRC, LVS, routing,
equivalence and gate-level simulation, and fails four (slack, clock port
skew, static IR drop and the run record). The top has been through its
clock tree only on the bank's early views, and its routing, GDS and sign-off
run are not done. The RTL is not frozen. Open items stand in
`signoff/pending`, and the runs are recorded in `runs/`.

## Targets and results

The table gives each target of the specification against the latest measured
figure and the run that made it. Bench, coverage and mutant figures come from
the sign-off command at commit a70a15e and later; the runs are listed in
`runs/runs.rst`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, resident loop | at least 1,000 packets per kilocycle | 1,000 | `test=workload` |
| Block latency, resident | at most 12 cycles | 10 | `test=workload` |
| Setup, func, SS, after placement | -56 ps or better | bank +0.01 ps, top +0.8 ps | bank-place-2, top-place-3 |
| Setup, every mode, SS, routed | 1.111 ns (10 ns in shift) | bank -233.8 ps on `scan_out` (budget since changed), top not routed | bank-route-1 |
| Hold at FF, every mode | 8 ps uncertainty | bank -1.4 ps (func), -155 ps (shift, ring port), top not routed | bank-route-1 |
| Bank utilization | 54% | 55.8% after placement, 60.1% routed (missed) | bank-route-1 |
| Bank outline | about 1:1.3 | 73.0 x 95.0 um core (1:1.30) | bank-route-1 |
| Top outline | 6:1 | 815.2 x 135.8 um die (6.0:1) | top-place-3 |
| Channels between partitions | at most 12 um | 10 um | top-place-3 |
| SLVT share | at most 35% of cells | 0% (LVT and RVT only) | bank-route-1, top-place-3 |
| Static IR drop | 0.6% bank, 1.8% top (3% at 1.25x workload power) | bank 0.99% (missed), top not measured; estimates on the stated SRAM power | bank-route-1 |
| Scan chains | 40, each within 5% of its level's mean | bank 4 of 856 or 857 flops; top stitched only on early views | bank-route-1, top-cts-2 |
| Scan wire share | at most 3% of routed wirelength | bank 5.96% (missed), top not routed | bank-route-1 |
| Coverage | 90% of lines and branches | top 100% and 99.8%, bank 100% and 100% | `make mutants` |
| Mutants | 26 of 30, and 14 of 20 in control logic | top 28 and 20, bank 30 and 16 | `make mutants` |
| March C- on all 16 SRAMs at 900 MHz | pass clean, flag a stuck bit | pass, and each injected stuck bit flagged in its own macro, on the synthesized netlists and the routed bank | `scripts/mbist_sim` |
| Workload power | for the IR analysis | bank 10.78 mW (9.92 mW in the SRAMs, estimate) | bank-route-1 |
| Cells, bank | planned 21,000 (limits file: 42,000) | 10,080 synthesized, `BANK_ROWS` = 64 | bank-route-1 |
| Cells, top | planned 19,000 (limits file: 38,000) | 41,977 synthesized | top-place-3 |

## Running

The test command, which CI runs, is:

    bash .ci/run

It runs `make ci`: lint, the sign-off command's lock, design and bench checks
for both levels, the bank flow through placement and scan stitching, the
early checks of both levels, the floorplan and chain checks, and coverage and
mutants for both levels. The top's early checks run on the bank's early views,
written from its placement.

`make gds` builds both levels to GDS with the bank's hand-off views (LEF and
Liberty for each corner), and `make signoff` runs the sign-off command on
both. The project's own checks for what the command does not measure are
these scripts:

| Script | Checks |
|---|---|
| `scripts/check_floorplan` | placed bank against the floorplan targets (CI) |
| `flow/tcl/check_chains.tcl` | stitched chains against the chain file (CI) |
| `scripts/check_implementation` | utilization, channels, SLVT share, chain balance, scan wire share, clock skew and insertion delay |
| `scripts/flat_timing` | both levels timed flat in every mode at SS and FF |
| `scripts/reset_sim` | four-state reset simulation in Icarus, no control output unknown |
| `scripts/scan_shift_sim` | scan shift through every chain of a netlist |
| `scripts/mbist_sim` | TAP-driven MBIST, clean and with a stuck bit in each macro |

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
- `runs/`: the table of runs and a record of each run that decided something
