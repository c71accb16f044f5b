# Holzminden-FTQ

Holzminden-FTQ is the fetch target queue, line buffer and aligner of a server
CPU front end. It queues fetch blocks from the branch predictor in 16 entries,
prefetches their 64-byte lines from the instruction cache into a 16 KB line
buffer, and sends decode one packet of up to eight instructions per cycle. It
is built in the ASAP7 PDK for 900 MHz at SS (0.63 V, 100 C) as eight bank
partitions (`ftq_bank`, each with a 64x256 and a 64x28 SRAM) and a top
(`ftq_top`).

![Top level after placement: eight banks along the north edge, the spine along the south](runs/ftq_top_place.png)

**Status: not signed off.** Both levels are synthesized and placed on the
planned floorplan. The bank meets setup after placement. The top misses it by
1.24 ns on logic depth in the prefetch engine, and it holds about twice its
planned cells. Scan stitching, clock trees, routing, GDS and the full sign-off
run are not done yet. Open items stand in `signoff/pending`, and the runs are
recorded in `runs/`.

## Targets and results

The table gives each target of the specification against the latest measured
figure and the run that made it. Bench figures come from the sign-off
command's bench check, and layout figures from the placement runs in
`runs/runs.rst`, at commit 576b496 for both levels.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, resident loop | at least 1,000 packets per kilocycle | 1,000 | `test=workload` |
| Block latency, resident | at most 12 cycles | 10 | `test=workload` |
| Setup, func, SS, bank | 1.111 ns (-56 ps allowed after placement) | +0.01 ps | bank-place-2 |
| Setup, func, SS, top | 1.111 ns (-56 ps allowed after placement) | -1,239 ps (missed) | top-place-2 |
| Hold at FF, every mode | 8 ps uncertainty | not measured (no clock tree) | |
| Setup in shift, capture and MBIST modes | as func | not measured | |
| Bank utilization | 54% | 56% after placement repair | bank-place-2 |
| Bank outline | about 1:1.3 | 73.0 x 95.0 um core (1:1.30) | bank-place-2 |
| Top outline | 6:1 | 815.2 x 135.8 um (6.0:1) | top-place-2 |
| Channels between partitions | at most 12 um | 10 um | top-place-2 |
| SLVT share | at most 35% of cells | 0% (LVT and RVT only) | bank-place-2, top-place-2 |
| Static IR drop | 3% at 1.25x workload power (0.6% bank, 1.8% top) | not measured | |
| Scan chains | 40, each within 5% of its level's mean | scan flops in, chains not stitched | |
| Scan wire share | at most 3% of routed wirelength | not routed | |
| Mutants (sign-off command) | 26 of 30, and 14 of 20 in control logic | top 24 of 30 (open), bank passes both draws | `make mutants` |
| March C- on all 16 SRAMs at 900 MHz | pass clean, flag a stuck bit | RTL: pass, and every injected stuck bit flagged | `test=mbist` |
| Cells, bank | planned 21,000 (locked size 42,000) | 10,082 synthesized, `BANK_ROWS` = 64 | bank-place-2 |
| Cells, top | planned 19,000 (locked size 38,000) | 40,762 synthesized | top-place-2 |

## Running

The test command, which CI runs, is:

    bash .ci/run

It runs `make ci`: lint, the sign-off command's lock, design and bench checks
for both levels, the bank flow through placement, the early constraint checks
of both levels and the floorplan check (`scripts/check_floorplan`). Other
targets are `make model` (the Murphi models, outside CI), `make place-bank`,
`make abstract-bank`, `make place-top` and `make signoff`. Results go under
`build/`, which may be a link to a cache folder.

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
