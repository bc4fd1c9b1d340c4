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

![Routed top level](doc/images/sbu_routed.png)

The picture shows the routed top level: the four partitions side by side above
the strip that holds the top's memories and logic. The routed partition is
`doc/images/sbu_part_routed.png`.

## Status

The design is **not signed off**. Both levels are routed and streamed to GDS
and each has had one whole `signoff run`: the partition ends in SIGNOFF FAIL
with 24 checks passed and rtl, ir, drc and record open, the top in SIGNOFF FAIL
with the misses listed in `signoff/pending` and `runs/top_first_signoff.rst`.
The partition is close to clean; the top is not. Its router left 32 markers,
with four shorts, so the flow has no extraction of it. The flat timing and
clock checks were run on the sign-off's parasitics of the top.

The figures below come from the runs in `runs/runs.rst`, made on commit
`1815817` and the commits before it in this table's order.

The targets and the measured results are compared in this table.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Partition size (planned 70,000) | sign-off size check | 79,737 cells at synthesis | partition sign-off |
| Top size (planned 30,000) | sign-off size check | 71,438 cells at synthesis | top sign-off |
| SLVT share | at most 25% of cells | 14.3% partition, 12.3% top (final netlists) | `make census` |
| Partition setup / hold, sign-off | slack >= 0 | +20.9 ps / +1.8 ps, every mode and corner | partition sign-off |
| Partition clock insertion / skew | 370 ps / 50 ps shares | 295 ps / 29.9 ps | partition sign-off |
| Partition IR drop | 0.3% | 0.33% VDD, 0.32% VSS (open) | partition sign-off |
| Partition power at the workload | none | 132.5 mW | partition sign-off |
| Top setup / hold after routing | slack >= 0 | +5.8 ps / +8.2 ps on global-route estimates | route stage, no extraction |
| Top clock insertion / skew, own registers | 240 ps share | 496 ps mean / 45.5 ps at SS (estimates) | route stage |
| Router markers | 0 | partition 0; top 32 (open) | route stages |
| Scan chains | 32, within 2% | 32 of 2,349 to 2,351 flops, 67 lockup latches; shift simulation passes on both final netlists | `make census`, `make check-gatesim` |
| BIST on the final netlist | clean passes, each fault named | 50 of 50 runs (2 clean, 1 fault in each of 48 macros) | `make check-bist-netlist` |
| No unknown control output after reset | all known | 13 of 13 outputs known (four-state run) | `make check-xprop` |
| Equivalence to the RTL | proved | partition and top final netlists EQUIVALENT, scan_en at 0 | `make eqcheck` |
| Sustained workload rate | 0.45 at 8 lanes; 0.225 at 4 lanes | 0.2417 at 4 lanes | bench, test=workload |
| Bench runs | all pass | 11 of 11 at both levels | sign-off bench |
| Mutants | 85% of 30, 70% of 20 | partition 29 of 30, top 30 of 30 | sign-off mutants |
| Coverage | 90% lines and branches | over 99% at both levels | sign-off coverage |
| Flat timing over both levels, func/bist/tap | slack >= 0 | SS setup +11.3 ps, FF hold +10.2 ps | own check, sign-off's top SPEF |
| Flat timing, shift/capture | slack >= 0 | -470.4 ps setup, -85.7 ps hold on reset paths (open) | own check |
| Flat clock over both levels | 650 ps insertion, 120 ps skew | 594.1 ps max, 98.4 ps skew at SS | own check |

LANES is 4. Trial synthesis gave 114,040 partition cells at LANES = 8 and
79,841 at LANES = 4 (`runs/flow_first_synthesis.rst`), and LANES is set to
the value nearest the planned 70,000. At 4 lanes the peak is 0.25
coordinates per cycle, and the requirement of 90% of the lane count's peak
is 0.225. The locked sign-off goal of 0.45 is written for 8 lanes, so it
stays open in `signoff/pending` with that reason.

## RTL freeze

The RTL is frozen at commit `2a07350`, whose last change gated the AXI BIST
start pulse with the AXI reset after the four-state run found the stream
readies unknown. Later RTL changes need a reason from a report, a review
finding or a failing test. The freeze fixes these outlines:

| Level | Outline | Notes |
|---|---|---|
| `sbu_part` | 129.600 x 285.120 um | core 63.0% used, pins on the south edge three tracks apart |
| `sbu` | 555.120 x 395.280 um (1.40:1) | strip 108 um tall, channels 10.8 um, bumps 11 x 7 at 50 um |

## Open

What is open is listed in `signoff/pending`, each with its figure. The main
items are these:

- The top's 32 router markers and four shorts, which stop the flow's
  extraction, and the scan-mode reset paths that flat timing finds.
- The partitions' RTL assertions fire at the first clock edge of the
  gate-level runs at the top, before the top's registered reset reaches the
  partitions, so the top's gatesim fails from every start.
- The partition's IR drop of 0.33% against 0.3%, three V0 cuts in its DRC, and
  six multiplier registers that the rtl check's random runs find different
  while the equivalence checker proves the netlist equal.
- The rewired scan inputs of the partitions, which the equivalence items of
  sign-off compare as macro inputs.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog: `common/` (package, FP32 library, wrappers), `part/` (partition), `top/` (top level) |
| `tb/` | top-level self-checking testbench, `models/` the SRAM models with the fault plusarg, `gate/` the gate-level harnesses |
| `model/` | bit-exact Python reference model and its tests |
| `scripts/` | generators of the test cases and of the exponential table |
| `tests/` | generated test cases (`cases/`), unit tests of the FP32 library |
| `constraints/` | SDC by level, mode, clock and interface |
| `flow/` | layout stages (Tcl), floorplan, pin and bump scripts (Python), floorplan check |
| `checks/` | own checks on the final views |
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
library's unit tests, runs `signoff run --only lock,design,bench,mutants,coverage`
at both levels, builds both levels to GDS with `make part top`, checks the
floorplan and the bump feed points, runs `signoff run --early` on both final
DEFs, and runs the own checks below, each beside the bad input it must fail
on.

| Command | Does |
|---|---|
| `make part` | partition from RTL to GDS, and its views |
| `make top` | top level from RTL to GDS, with the partition's views |
| `make check-floorplan` | holds both placed levels to the floorplan targets |
| `make eqcheck` | proves both final netlists equal to the RTL |
| `make census` | SLVT share, utilization and scan chain lengths |
| `make check-gatesim` | scan shift, BIST and four-state runs on the final netlists |
| `make check-flat-timing check-clock` | flat timing and clock tree over both levels |
| `signoff run signoff/sbu_part.toml` | sign-off of the partition |
| `signoff run signoff/sbu.toml` | sign-off of the top level |

`build/` is the work folder of every step; it is never committed.
