# Ossa-SBU

Ossa-SBU is the sparse-attention backward-score unit of an attention core. For
every coordinate (row i, key j) of a sparse pattern it recomputes the scaled
score and the probability of the forward pass and accumulates the key gradient
dK[j] and the query gradient dQ[i] in FP32 from BF16 inputs. It is built in
ASAP7 for a 1.2 GHz core clock as one top level, `sbu`, and four identical
hardened partitions, `sbu_part`, each holding one stripe of 32 keys of a
128-key tile, with 48 SRAM macros in all. The datasheet is in `doc/`
(`spec.rst`, `interface.rst`, `integration.rst`, `test.rst`,
`design_review.rst`).

![Placed top level](doc/images/sbu_placed.png)

The picture shows the placed top level: the four partitions side by side above
the strip that holds the top's memories and logic.

## Status

The design is **not signed off**, and no whole sign-off run has been made
yet. The RTL, testbench, reference model, constraints for every mode and the
flow exist at full size at both levels. The partition runs from RTL through
scan stitching, its clock tree, routing and GDS; the top stops at
placement. The figures below come from the runs in `runs/runs.rst`: the
partition's on commit `4af060f` (run 10), the top's on commit `9150228`
(run 8), the bench's on commit `3289437`.

The targets and the measured results are compared in this table.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Partition size (planned 70,000) | sign-off size check, 1.5 x 140,000 | 79,744 cells at synthesis | run 10 |
| Top size (planned 30,000) | sign-off size check, 1.5 x 60,000 | 71,802 cells at synthesis | run 8 |
| SLVT share | at most 25% of cells | 7.4% partition, 5.5% top | synthesis |
| Placed setup slack at SS with OCV | no worse than -42 ps | partition -39.3 ps, top -8.6 ps | runs 8, 10 |
| Routed partition, setup at SS / hold at FF | slack >= 0 | +16.9 ps / +8.0 ps (flow's own timer) | run 10 |
| Partition clock insertion / skew | 370 ps / 50 ps shares | 290 ps mean, 330 max / 54 ps | run 10, open |
| Router markers, partition | 0 | 0 | run 10 |
| Scan chains in the partition | balanced, within 2% | 8 chains of 1,884 and 1,885 flops | run 10 |
| Sustained workload rate | 0.45 at 8 lanes; 0.225 at 4 lanes | 0.2417 at 4 lanes | bench, test=workload |
| Bench runs | all pass | 10 of 10 at both levels | signoff --only bench |
| Mutants | 26 of 30 and 14 of 20 | top passes; partition 25 of 30, open | signoff --only mutants |
| Constraints, every mode | early sign-off passes | both levels PARTIAL, every item passed | signoff --early |
| Top clock tree, routing, scan at the top, IR drop, flat timing | targets of the specification | not built yet | |

LANES is 4. Trial synthesis gave 114,040 partition cells at LANES = 8 and
79,841 at LANES = 4 (`runs/flow_first_synthesis.rst`), and LANES is set to
the value nearest the planned 70,000. At 4 lanes the peak is 0.25
coordinates per cycle, and the requirement of 90% of the lane count's peak
is 0.225. The locked sign-off goal of 0.45 is written for 8 lanes, so it
stays open in `signoff/pending` with that reason.

What is open is listed in `signoff/pending`, with its figure. The
partition's routed picture is `doc/images/sbu_part_routed.png`.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog: `common/` (package, FP32 library, wrappers), `part/` (partition), `top/` (top level) |
| `tb/` | top-level self-checking testbench, `models/` the SRAM models with the fault plusarg |
| `model/` | bit-exact Python reference model and its tests |
| `scripts/` | generators of the test cases and of the exponential table |
| `tests/` | generated test cases (`cases/`), unit tests of the FP32 library |
| `constraints/` | SDC by level, mode, clock and interface |
| `flow/` | layout stages (Tcl), floorplan and pin scripts (Python), floorplan check |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configurations, locked limits, open items |
| `runs/` | table of runs and run records |
| `doc/` | datasheet |

## Tools

The flow needs the synthesis, layout, simulation and equivalence tools listed
with their versions in `tools/README.rst`, OpenROAD and KLayout for pictures
and streaming, Verilator, Python 3 with numpy, and the machine's `signoff`
command, which is the project's sign-off. Only its SIGNOFF PASS counts as
signed off.

## Commands

The test command, which CI runs, is `bash .ci/run`. It runs the reference
model's tests, checks that the generated files are current, runs the FP32
library's unit tests, runs `signoff run --only lock,design,bench,mutants` at
both levels, builds the partition to GDS and the top to placement with
`make part top`, checks the floorplan, and runs `signoff run --early` on the
partition's final DEF and the top's placed DEF (the partition's placed DEF
still carries the soft density bands, which the sign-off's DEF reader
rejects).

| Command | Does |
|---|---|
| `make part` | partition from RTL to GDS, and its views |
| `make top` | top level to placement, with the partition's views |
| `make check-floorplan` | holds both placed levels to the floorplan targets |
| `signoff run signoff/sbu_part.toml` | sign-off of the partition |
| `signoff run signoff/sbu.toml` | sign-off of the top level |

`build/` is the work folder of every step; it is never committed.
