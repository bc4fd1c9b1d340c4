# Ossa-SBU

Ossa-SBU is the sparse-attention backward-score unit of an attention core. For
every coordinate (row i, key j) of a sparse pattern it recomputes the scaled
score and the probability of the forward pass and accumulates the key gradient
dK[j] and the query gradient dQ[i] in FP32 from BF16 inputs. It is built in
ASAP7 for a 1.2 GHz core clock as one top level, `sbu`, and four identical
hardened partitions, `sbu_part`, each holding one stripe of 32 keys of a
128-key tile, with 48 SRAM macros in all. The datasheet is in `doc/`
(`spec.rst`, `interface.rst`, `integration.rst`, `test.rst`,
`design_review.rst`), and the release notes are `doc/release.rst`.

![Routed top level](doc/images/sbu_routed.png)

The picture shows the routed top level of run 58: the four partitions side by
side above the strip that holds the top's memories and logic. The routed partition is
`doc/images/sbu_part_routed.png`.

## Status

**Both levels are signed off: SIGNOFF PASS for `sbu_part` at commit
`1c61c47` (run 52, 28 checks) and for `sbu` at commit `d046e80` (run 59,
29 checks).** The
three faults of release 1.0 are repaired: the stripe queues hold 16 entries,
so the sustained workload keeps its rate in any key order (0.2417
coordinates per cycle with each row's keys interleaved and in ascending
order at LANES = 4, 0.4682 in both at LANES = 8); the BIST request from AXI
changes only at clk edges when axi_rst_n asserts; and every scan lockup
latch is clocked from the leaf of the element that launches its bit and
stands by that leaf. The repair's runs and their history are in
`runs/repair_after_release.rst`.

- `sbu_part`'s layout is byte for byte that of release 1.0, and no later
  commit changes it.
- `sbu`'s clock tree was rebuilt at `d046e80` with at most 16 loads a net
  and BUFx16f on the trunk, so that no pin of the top's tree reads over
  60 ps of slew at SS (58.3 ps at worst; 85.4 ps before), and the ECO
  stage reads the routed parasitics before its constraints
  (`runs/top_clock_fanout.rst`). Its sign-off reads a clock slew of at most
  31.0 ps at TT (limit 60 ps), setup 0.0 ps on a latch that borrows and
  hold +6.1 ps at FF.
- Commits after `d046e80` change documents and records only, not the
  layout.

Release 1.0 (`doc/release.rst`) is commit `3edec5a`, signed off and
released with runs 35 to 38. Its errata list the three faults. The top's
only ECO is the scripted scan-mode hold repair stage of the flow
(`flow/eco.tcl`), which every layout still runs, so no earlier ECO script or
metal change stands outside the build.

The figures below name their run in the source column (`runs/runs.rst`).

The targets and the measured results are compared in this table.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Partition size (planned 70,000) | sign-off size check | 79,737 cells at synthesis, 15,079 registers | partition sign-off, run 52 |
| Top size (planned 30,000) | sign-off size check | 72,249 cells at synthesis, 15,116 registers | top sign-off, run 59 |
| Outline | 36,952 um2 partition, 219,428 um2 top | 36,952 um2 (129.6 x 285.12 um); 219,428 um2 (555.12 x 395.28 um) | goals, runs 35 and 37 |
| SLVT share | at most 25% of cells | 14.1% partition, 11.2% top, 13.5% unit (final netlists) | own check, layout of run 58 |
| Partition setup / hold, sign-off | slack >= 0 | +15.0 ps / +8.7 ps, every mode and corner | partition sign-off, run 52 (as run 43) |
| Top setup / hold, sign-off | slack >= 0 | 111 of 111 items; 0.0 ps setup (SS, on a latch that borrows), +6.1 ps hold (FF, shift; +11.0 ps in func), every mode | top sign-off, run 59 |
| Partition clock latency / skew | 370 ps / 50 ps shares | 291.1 ps / 30.9 ps, port skew 9.8 ps | partition sign-off, run 52 |
| Top port clocks | port skew within 5% of the period | clk 497.1 ps mean at its 1,675 port registers, port skew 10.9 ps (SS); axi_clk 722.3 ps; clock slew at most 31.0 ps at TT (limit 60 ps) | top sign-off, run 59 |
| Core clock insertion / skew, flat | 650 ps / 120 ps | 563.9 ps max, 85.6 ps skew at SS; 357.1 ps, 57.0 ps at FF | own check, layout of run 58 |
| Partition IR drop | 0.3% | 0.254% VDD, 0.254% VSS | partition sign-off, run 52 |
| Top IR drop | 2.1% | 1.975% VDD, 1.878% VSS | top sign-off, run 59 |
| Power at the workload | none | partition 132.7 mW; top 626.3 mW with its four partitions | sign-off, runs 52 and 59 |
| Routing | no marker, no open | 0 of 96,207 (partition) and 0 of 98,344 (top) signal nets open, no rule violation; no M1 wire | sign-off, runs 52 and 59 |
| drc (sampled windows) | no marker | none on 76 of 377 partition windows and on 448 of 2,240 top windows | sign-off, runs 52 and 59 |
| Flat timing over both levels, all five modes | slack >= 0 | SS setup 0.0 ps (a latch that borrows), FF hold +6.0 ps in shift and capture, +9.1 ps in func, bist and tap | own check, layout of run 58, flow's SPEFs |
| Scan chains | 32, within 2% | 32 of 2,354 to 2,356 flops (spread 0.08%), 70 lockup latches, each on its launching leaf; shift simulation through every chain passes on both final netlists | own checks, layout of run 58 |
| BIST on the final netlist | clean passes, each fault named | 50 of 50 runs: clean over AXI4-Lite and over the TAP, and one fault in each of the 48 macros, named with its address | own check, layout of run 58 |
| No unknown control output after reset | all known | passes (four-state run) | own check, layout of run 58 |
| Equivalence to the RTL | proved | partition and top final netlists EQUIVALENT, scan_en at 0 | own check, layout of run 58; sign-off equiv, runs 52 and 59 |
| Sustained workload rate | 90% of the lane count's peak, 0.225 at 4 lanes | 0.2417 with each row's keys interleaved and in ascending order; 0.4682 in both orders at LANES = 8 | sign-off bench, runs 52 and 59; `make check-rate-lanes8` |
| Mutants | 85% of 30, 70% of 20 | partition 29 of 30 (control 18 of 20); top 30 of 30 (control 18 of 20) | sign-off, runs 52 and 59 |
| Coverage | 90% lines and branches | 100% / 100% in the partition and at the top | sign-off, runs 52 and 59 |
| Hand-off views | readable as a chip reads them | 37 files of both levels; readback in func mode: +20.7 ps setup and +9.0 ps hold at SS, +204.2 ps setup at FF, and hold missed by 0.6 ps at FF on tms into the TAP (listed under Open) | `make views`, layout of run 58 |

LANES is 4. Trial synthesis gave 114,040 partition cells at LANES = 8 and
79,841 at LANES = 4 (`runs/flow_first_synthesis.rst`), and LANES is set to
the value nearest the planned 70,000. At 4 lanes the peak is 0.25
coordinates per cycle, and the requirement of 90% of the lane count's peak
is 0.225, which the locked goal now states.

## RTL freeze

The RTL is frozen at commit `2a07350`, whose last change gated the AXI BIST
start pulse with the AXI reset after the four-state run found the stream
readies unknown. Later RTL changes need a reason from a report, a review
finding or a failing test. Six such changes were made after the freeze,
each with its reason:

| Commit | Change | Reason |
|---|---|---|
| `5a66ddd` | partition checks armed only after a seen reset (simulation only) | top gatesim failed 0 of 22 at the first edge |
| `5a66ddd` | grad_scalar's u delay as one register per stage | sign-off rtl check could not pair the stages, six registers reported |
| `e1d4190` | port gating held released in test mode | flat timing, shift and capture: -470 ps from rst_n to the readies |
| `c140dff` | stripe queues of 16 entries | workload with each row's keys in ascending order: 0.1774 coordinates per cycle at LANES = 4 |
| `c140dff` | BIST request gated with a clk-edge copy of the AXI reset | an AXI reset close to a clk edge could leave BIST running until rst_n |
| `5c767d0` | assertion that the BIST request changes only with a clk edge (simulation only) | the check of the previous row |

The freeze fixes these outlines:

| Level | Outline | Notes |
|---|---|---|
| `sbu_part` | 129.600 x 285.120 um | core 63.0% used, pins on the south edge three tracks apart |
| `sbu` | 555.120 x 395.280 um (1.40:1) | strip 108 um tall, channels 10.8 um, bumps 11 x 8 at 50 um |

## Open

What is open is listed in `signoff/pending`, each with its figure, or
below:

- Mutants that survive and are argued equivalent at the ports in
  `runs/bench_mutants.rst`: the delay-line valid bits (top 101 and 106,
  partition 3), the kv_store cycle counter (partition 91) and the
  partition's BIST done (partition 100). No stimulus that was tried
  reaches them.
- The partition's clock tree was not rebuilt. The outputs of its memory
  buffers read up to 67.4 ps at SS (28 pins over 60 ps in the four
  partitions) in the own clock check on the layout of run 58, and its pins
  at most 51.3 ps at TT in a flat session of that corner run outside make.
  The constraints set no clock-path limit, so no check judges them; sign-off
  limits the register and latch clock pins, at most 31.0 ps at TT.
- The views' readback misses hold at FF by 0.6 ps on tms into the TAP,
  where the flat session reads +10.4 ps on the same path. The view's hold
  arc on tms grew by 10 ps with the new tree, and the readback's chip clock
  for tck was not traced further.
- The tree, global route and route stages read their constraints before
  their parasitics, so their port budgets can count from another reference
  register than sign-off's, as the ECO stage did before `8e492d8`.
- The TAP can capture BIST_STATUS while the core reset clears it, and the
  crossing entry for that word gives no reason for the core reset.
- LANES = 8 runs in RTL simulation only (`make check-rate-lanes8`). The
  bench's runs take 41 s together, over the 40 s that sign-off asks for.
- The top's LEF view holds 979 of its 1,033 pin shapes under an
  obstruction made by the pin's own wire, and no chip router was run on it;
  the top's Liberty has no arc from clk to axi_clk_out; the views' readback
  times the func mode only, at SS and FF (`runs/views_readback.rst`).

Not covered by any run: the drc windows that the seeds did not draw (the
partition's deck ran on 76 of 377 windows, the top's on 448 of 2,240),
devices in LVS (the kit has no LVS deck, so sign-off traced metal and vias
to the cells' pins), and timing through the memories beyond their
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
at both levels, runs the workload at LANES = 8, builds both levels to GDS with `make part top`, checks the
floorplan and the bump feed points, runs `signoff run --early` on both final
DEFs, and runs the own checks below, each beside the bad input it must fail
on.

| Command | Does |
|---|---|
| `make part` | partition from RTL to GDS, and its views |
| `make top` | top level from RTL to GDS, with the partition's views |
| `make check-floorplan` | holds both placed levels to the floorplan targets |
| `make eqcheck` | proves both final netlists equal to the RTL |
| `make census` | SLVT share, utilization, scan chain lengths and the lockup latches' clocks |
| `make check-rate-lanes8` | the sustained workload in both key orders at LANES = 8, in RTL simulation |
| `make check-gatesim` | scan shift, BIST and four-state runs on the final netlists |
| `make check-flat-timing check-clock` | flat timing and clock tree over both levels |
| `make views` | hand-off views of both levels in `build/views/`, with a manifest and a readback of the top as a chip reads it |
| `signoff run signoff/sbu_part.toml` | sign-off of the partition |
| `signoff run signoff/sbu.toml` | sign-off of the top level |
| `make signoff` | both levels to GDS, the whole sign-off of each, then every own check above and the bump check, with a table of results in `build/signoff/summary.txt`. It exits 0 only on SIGNOFF PASS at both levels with every check passed. `SIGNOFF_RELEASE=--release` applies the release bars, which compare the figures with `runs/signoff.csv` |

`build/` is the work folder of every step; it is never committed.
