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

The partition `sbu_part` is **signed off** on its new pin band: its whole
`signoff run` on the layout of commit `e4969e8` ended in SIGNOFF PASS with
28 checks passed (run 31, `runs/partition_pin_band.rst`). The top level
`sbu` is **not signed off**: it has not had a whole run on the new
partition. Its last whole run (run 25, commit `85d3c55`) failed only
routing, at partition pin ends, and that cause is removed.

- Partition pins are now as deep as the top's pin band, and the partition
  keeps M5 in front of them for the pins alone, with strips of the least
  width on each track. The partition's view is a plain join of its
  abstracts, which stops if any obstruction lies within a pin's line-end
  keep-out. The top's routing check on that view found no line-end
  keep-out (`runs/partition_pin_band.rst`, section 3).
- On the layout of commit `e4969e8`, the top routes with no marker at
  +28.3 ps WNS and +10.2 ps hold (route stage, run 32), and the project's
  own checks pass at both levels. The top's whole sign-off on that layout
  (run 33) was started after the partition's PASS and was still running at
  this landing: lock, size, structure, design, equiv, coverage, bench,
  placement, gatesim, rtl, lvs, grid and crossings had passed. A separate `--only`
  run on the same layout had passed lvs, power and slack.
- The sign-off figure of 773.5 ps clock latency at the top is the divided
  AXI4-Lite clock (109 registers), not the core clock; the core clock's
  insertion is 573.2 ps at most at SS over both levels
  (`runs/top_clock_latency.rst`).
- `make signoff` rebuilds both levels and runs both whole sign-offs and
  every own check. It has not yet run from a clean clone.

Both levels route with no router marker and no M1 wire. The figures below
come from runs 31 and 32 of `runs/runs.rst` (layout commit `e4969e8`)
unless the source column names another run; the own checks ran on that
layout.

The targets and the measured results are compared in this table.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Partition size (planned 70,000) | sign-off size check | 79,737 cells at synthesis | partition sign-off, run 31 |
| Top size (planned 30,000) | sign-off size check | 71,541 cells at synthesis | top sign-off, run 25 |
| Outline | 36,952 um2 partition, 219,428 um2 top | 36,952 um2 (129.6 x 285.12 um); 219,428 um2 (555.12 x 395.28 um) | partition goal, run 31; floorplan |
| SLVT share | at most 25% of cells | 14.1% partition, 13.9% top, 14.1% unit (final netlists) | `make census` |
| Partition setup / hold, sign-off | slack >= 0 | +15.0 ps / +8.7 ps, every mode and corner | partition sign-off, run 31 |
| Partition clock latency / skew | 370 ps / 50 ps shares | 291.1 ps / 30.9 ps, port skew 9.8 ps | partition sign-off, run 31 |
| Partition IR drop | 0.3% | 0.254% VDD, 0.254% VSS | partition sign-off, run 31 |
| Partition power at the workload | none | 132.7 mW | partition sign-off, run 31 |
| Top setup / hold after routing | slack >= 0 | +28.3 ps / +10.2 ps, extracted | route stage, run 32 |
| Top setup / hold, sign-off | slack >= 0 | 111 of 111 items pass; worst +46.1 ps setup (SS), +10.6 ps hold (FF) over every mode, read from its timing tables | top `--only` run on the layout of run 32 |
| Router markers | 0 | partition 0, top 0; no M1 wire at either level | route stages |
| Partition drc (sampled windows) | no marker | none on 76 of 377 windows | partition sign-off, run 31 |
| Top drc (sampled windows) | no marker | none on 448 of 2,240 windows on the layout of run 25; not run on run 32 | top sign-off, run 25 |
| Scan chains | 32, within 2% | 32 of 2,349 to 2,351 flops, 66 lockup latches; shift simulation passes on both final netlists | `make census`, `make check-gatesim` |
| BIST on the final netlist | clean passes, each fault named | 50 of 50 runs: clean over AXI4-Lite and over the TAP, and one fault in each of the 48 macros, named with its address | `make check-bist-netlist` |
| No unknown control output after reset | all known | passes (four-state run) | `make check-xprop` |
| Equivalence to the RTL | proved | partition and top final netlists EQUIVALENT, scan_en at 0 | `make eqcheck` |
| Sustained workload rate | 90% of the lane count's peak, 0.225 at 4 lanes | 0.2417 | bench, test=workload |
| Mutants | 85% of 30, 70% of 20 | partition 29 of 30 (control 18 of 20); top 30 of 30 (control 18 of 20) | sign-off mutants |
| Coverage | 90% lines and branches | 100% / 100% in the partition and at the top | sign-off coverage |
| Top IR drop | 2.1% | 1.982% VDD, 1.885% VSS on the layout of run 25 | top sign-off, run 25 |
| Flat timing over both levels, all five modes | slack >= 0 | SS setup +8.6 ps, FF hold +9.1 ps in every mode | own check, flow's SPEFs |
| Core clock insertion / skew, flat | 650 ps / 120 ps | 573.2 ps max, 71.0 ps skew at SS; 357.3 ps, 58.6 ps at FF | own check |
| Hand-off views | readable as a chip reads them | 37 files of both levels; readback met, +38.7 ps setup, +25.0 ps hold (layout of run 27) | `make views` |

LANES is 4. Trial synthesis gave 114,040 partition cells at LANES = 8 and
79,841 at LANES = 4 (`runs/flow_first_synthesis.rst`), and LANES is set to
the value nearest the planned 70,000. At 4 lanes the peak is 0.25
coordinates per cycle, and the requirement of 90% of the lane count's peak
is 0.225, which the locked goal now states.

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

What is open is listed in `signoff/pending`, each with its figure, or
below:

- The top's whole sign-off on the layout of commit `e4969e8`, and one
  `make signoff` from a clean clone that signs off both levels. Until
  then the top is not signed off.
- Mutants that survive and are argued equivalent at the ports in
  `runs/bench_mutants.rst`: the delay-line valid bits (top 101 and 106,
  partition 3), the kv_store cycle counter (partition 91) and the
  partition's BIST done (partition 100). No stimulus that was tried
  reaches them.
- The top's LEF view holds 979 of its 1,033 pin shapes under an
  obstruction made by the pin's own wire, and no chip router was run on it
  (`runs/views_readback.rst`).

Not covered by any run: the drc windows that the seeds did not draw (the
partition's deck ran on 76 of 377 windows, the top's on 448 of 2,240 on the
layout of run 25), and timing through the memories beyond their
typical-only views.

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
