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

The partition `sbu_part` is **signed off**: its whole `signoff run` on the
layout of commit `7f91ffc` ended in SIGNOFF PASS with 27 checks passed
(run 23, `runs/partition_signed_off.rst`); a second draw of its drc windows
(`--seed 2`) found no marker either. The top level `sbu` is **not signed
off**: its whole run on the layout of commit `85d3c55` ended in
SIGNOFF FAIL with 27 checks passed, routing failed and goals open (run 25,
`runs/top_fourth_signoff.rst`).

- The routing check reads 68 M5 line-end keep-outs at 23 partition pin
  ends, where the partition's view puts back other nets' metal inside the
  keep-out box that it clears around each pin's end (listed in
  `signoff/pending`). The view of commit `703d4fe`, which put nothing back,
  passed these rules, but its pin stubs, taken from the abstract, ran over
  other nets' wires and failed lvs.

- The locked goal `bench_coord_rate` of 0.45 coordinates per cycle is 90%
  of the peak at 8 lanes. LANES is 4 (see below), whose 90% is 0.225, and
  0.2417 is measured. The item stays open in `signoff/pending` with that
  reason; it needs a decision at the level of the locked limits.
- The top's lvs, drc (448 of 2,240 windows), levels (the partition's PASS
  on the same GDS and RTL), ir with each partition's 133.2 mW, slack over
  every mode and corner and the other checks pass.

Both levels route with no router marker and no M1 wire, are extracted and
streamed to GDS, and a clean rebuild in a fresh clone gave byte-identical
partition and top GDS files. The figures below come from runs 22 to 25 of
`runs/runs.rst` (layout commits `7f91ffc` for the partition and `85d3c55`
for the top); the own checks ran on the same layouts.

The targets and the measured results are compared in this table.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Partition size (planned 70,000) | sign-off size check | 79,737 cells at synthesis | partition sign-off |
| Top size (planned 30,000) | sign-off size check | 71,541 cells at synthesis | top sign-off |
| SLVT share | at most 25% of cells | 13.3% partition, 13.7% top (final netlists) | `make census` |
| Partition setup / hold, sign-off | slack >= 0 | +21.3 ps / +7.2 ps, every mode and corner | partition sign-off |
| Partition clock latency / skew | 370 ps / 50 ps shares | 300.9 ps / 38.3 ps | partition sign-off |
| Partition IR drop | 0.3% | 0.292% | partition sign-off |
| Partition power at the workload | none | 133.2 mW | partition sign-off |
| Top setup / hold after routing | slack >= 0 | +18.0 ps / +10.8 ps, extracted | route stage |
| Top setup / hold, sign-off | slack >= 0 | +21.6 ps (SS) / +10.1 ps (FF), worst over every mode and corner; 111 of 111 items | top sign-off |
| Top shift-mode hold after the repair stage | slack >= 0 | -48.2 ps before, +11.1 ps after | eco stage |
| Router markers | 0 | partition 0, top 0; no M1 wire at either level | route stages |
| Sign-off drc (sampled windows) | no marker | partition none on 76 of 377 windows (two draws); top none on 448 of 2,240 | sign-off drc |
| Scan chains | 32, within 2% | 32 of 2,349 to 2,351 flops, 66 lockup latches; shift simulation passes on both final netlists | `make census`, `make check-gatesim` |
| BIST on the final netlist | clean passes, each fault named | 50 of 50 runs (2 clean, 1 fault in each of 48 macros) | `make check-bist-netlist` |
| No unknown control output after reset | all known | 13 of 13 outputs known (four-state run) | `make check-xprop` |
| Equivalence to the RTL | proved | partition and top final netlists EQUIVALENT, scan_en at 0 | `make eqcheck` |
| Sustained workload rate | 0.45 at 8 lanes; 0.225 at 4 lanes | 0.2417 at 4 lanes | bench, test=workload |
| Mutants | 85% of 30, 70% of 20 | partition 29 of 30; top passes | sign-off mutants |
| Coverage | 90% lines and branches | 100% in the partition; top passes | sign-off coverage |
| Gate-level runs | all pass | partition 22 of 22, top 22 of 22 | sign-off gatesim |
| Top IR drop | 2.1% | 1.982% VDD, 1.885% VSS, with each partition's 133.2 mW | top sign-off |
| Flat timing over both levels, all five modes | slack >= 0 | SS setup +15.3 ps, FF hold +8.0 ps; shift and capture met | own check, flow's SPEFs |
| Flat clock over both levels | 650 ps insertion, 120 ps skew | 599.6 ps max, 81.9 ps skew at SS | own check |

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
finding or a failing test. Three such changes were made after the freeze,
each with its reason:

| Commit | Change | Reason |
|---|---|---|
| `5a66ddd` | partition checks armed only after a seen reset (simulation only) | top gatesim failed 0 of 22 at the first edge |
| `5a66ddd` | grad_scalar's u delay as one register per stage | sign-off rtl check could not pair the stages, six registers reported |
| `e1d4190` | port gating held released in test mode | flat timing, shift and capture: -470 ps from rst_n to the readies |

The freeze fixes these outlines:

| Level | Outline | Notes |
|---|---|---|
| `sbu_part` | 129.600 x 285.120 um | core 63.0% used, pins on the south edge three tracks apart |
| `sbu` | 555.120 x 395.280 um (1.40:1) | strip 108 um tall, channels 10.8 um, bumps 11 x 8 at 50 um |

## Open

What is open is listed in `signoff/pending`, each with its figure:

- The top's routing check: 68 M5 line-end keep-outs at 23 partition pin
  ends (`runs/top_fourth_signoff.rst`). The next step is the partition's
  view: without the other nets' metal put back inside the keep-out boxes,
  a scratch build read 4 keep-outs, all at bc_data[211]'s end (section 4
  of that record), but that view leaves out real metal; why the
  partition's own check passes the same metal at the same wire ends is the
  question to answer. Then the top again, whole.
- The locked goal of 0.45 coordinates per cycle, written for 8 lanes
  (0.2417 measured at 4 lanes, 90% of the 4-lane peak is 0.225).
- Mutants that survive and are argued equivalent at the ports in
  `runs/bench_mutants.rst` (in the sign-off draws, one in the partition and
  two at the top), and one
  top mutant in the BIST engine that the bench catches only through the
  parity of the planted fault's failing compares, a weakness of the test.

Not covered by any run: the drc windows that the seeds did not draw (the
partition's deck ran on 76 of 377 windows in each of two draws, the top's
on 448 of 2,240), and timing through the memories beyond their typical-only
views.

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
| `make views` | hand-off views of both levels in `build/views/`, with a manifest and a readback of the top as a chip reads it |
| `signoff run signoff/sbu_part.toml` | sign-off of the partition |
| `signoff run signoff/sbu.toml` | sign-off of the top level |
| `make signoff` | both levels to GDS, the whole sign-off of each, then every own check above and the bump check, with a table of results in `build/signoff/summary.txt`. It exits 0 only on SIGNOFF PASS at both levels with every check passed |

`build/` is the work folder of every step; it is never committed.
