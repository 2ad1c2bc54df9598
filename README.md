# Bytom-ROP

Bytom-ROP is the blend and atomic combiner beside each shader core of a mobile tile-based GPU. It
takes one coarse fragment (a 2x2-pixel footprint with 4x MSAA coverage) per cycle on a 96-bit
link, spreads its pixels over eight tile-bank partitions, combines commutative operations in each
bank's merge window before the SRAMs, orders the others through a log, returns old values of
atomics, and at tile end resolves the tile and streams it east. It is built in ASAP7 at 1.125 GHz
(889 ps) as a top level `bytom_rop` and eight copies `u_bank0` to `u_bank7` of one hardened
partition `rop_bank`, each with three SRAM macros.

<img src="runs/pictures/top-release.png" width="480" alt="Top level routed: eight partitions in two rows around the spine, the texture bus on M7 over u_bank1 and u_bank5">

The picture is the routed top of the release run (run record `runs/release-1.0.rst`, commit 7849e78).

## Status

**Release 1.0 is commit 7849e78.** Its figures come from one `make signoff SIGNOFF_ARGS=--record`
on a clean checkout of that commit with an empty build folder (run record `runs/release-1.0.rst`);
later commits change only documents and records. The sign-off command gives
**SIGNOFF PASS** at both levels: `rop_bank` 27 checks passed, `bytom_rop` 28 checks passed, with
setup +36.3 ps at SS and hold +9.3 ps at FF at the top. The release bars (`signoff run
--release`) pass on the partition and fail on the top only in `record`, because the release
commit still held layout F7's recorded cell area and wire length, which this run renewed.

The design is **not signed off**: one of the project's own checks misses its target. The
registers on each partition's port paths (the mouth registers with the partition's boundary
registers) spread 10.0 to 14.9 ps at SS against the plan's 10 ps (plan review R9), after four
clock-tree layouts (`runs/top-clock-trunk.rst`). The partition's own boundary registers already
spread 7.1 ps, which leaves the top about 3 ps. The partition budgets carry 15 ps instead, and
flat timing passes at every port with them. The item stands in `signoff/pending`.

Closed in this release:

- Top static IR drop: the grid is sized from the partitions' current (an M7 pair on each
  partition's center line, M8 every 5.4 um, bundles of three 2 um M9 straps), 1.03% (VDD) and 1.10% (VSS)
  against 2.0%, from 3.02% and 3.18% on layout F7 (`runs/top-power-grid.rst`).
- Top clock: a trunk along the spine with one tap per partition column. Hold buffers fell from
  10,150 to 4,796 and the top from 61,125 to 56,633 cells.
- Top global route ends with no overflow, at its cause (texture pins every third M7 track, stage
  registers under their pins), and the route gate takes none.
- Scan: 36 chains of 1,518 to 1,520 flops, one load in 1,520 cycles against 3,035
  (`runs/scan-balance.rst`).
- Partition control mutants at 15 of 20 (75%) against the 70% bar (`runs/bench-mutants.rst`).
- `make signoff` runs in one piece from a clean checkout, and repeated layouts F7 and 3 byte for
  byte (`runs/clean-rebuild.rst`).
- Hand-off: `make handoff`, the pin plan (`doc/pin_plan.rst`), the partition budgets (the
  specification's "Partition port budgets"), the integration notes (`doc/integration.rst`) and
  the release note (`doc/release.rst`).

Open, besides the skew item above:

- Plan review T3: the drop analysis feeds a partition at its center line. Spread over the
  partition, the current in `u_bank1` and `u_bank5` adds an estimated 0.69%, so the worst rail
  there would read about 2.1% of the 2.5% with the partition's own 0.357%.
- Plan review T1: the partition's flow constrains its ports more loosely for hold than its
  sign-off budgets. Layout 3 passes the budgets (hold +3.2 ps), and a new partition layout
  should take them into its flow.
- The SRAM models are typical-only and have no layout, so every figure that rests on them is an
  estimate.

| target (specification) | measured | run, commit |
|---|---|---|
| clock 889 ps at SS, 5% OCV, 27 ps setup uncertainty | partition setup slack +34.3 ps; top +36.3 ps | release-1.0 7849e78 |
| hold at FF, 8 ps uncertainty | partition +3.2 ps (budgets at -15 ps); top +9.3 ps | release-1.0 7849e78 |
| footprint rate 1.0 per cycle (full coverage) | 1.0 | release-1.0 7849e78 |
| atomic return at most 12 cycles | 10 | release-1.0 7849e78 |
| texture bus exactly 2 cycles | 2 | release-1.0 7849e78 |
| writeback 256 bits per cycle east | 1.0 beat per cycle | release-1.0 7849e78 |
| SLVT at most 32% of cells, each level and overall | partition 5.3%, top 2.9%, overall 5.0% | release-1.0 7849e78 |
| partition at 54% start utilization, about 1:1 | 53.8%, 105.84 um square | bank-layout3-signoff 5ce6ad5 |
| outline fixed at RTL freeze (die area goals) | top 125,490.8 um2 (limit 125,500), partition 11,202.1 um2 (limit 11,203) | release-1.0 7849e78 |
| channels at most 12 um | 9.94 to 10.37 um | release-1.0 7849e78 |
| top signals on M1 to M7, M8 and M9 power | routed so, 0 router violations, no global route overflow | release-1.0 7849e78 |
| static IR drop 0.5% in the partition | 0.357% | release-1.0 7849e78 |
| static IR drop 2.0% at the top | 1.03% VDD, 1.10% VSS | release-1.0 7849e78 |
| static IR drop 2.5% per rail over both levels | 1.37% VDD, 1.46% VSS with the partition's own 0.340% and 0.357%; about 2.1% with the estimate of plan review T3 | release-1.0 7849e78 |
| flat timing: partition ports within 25 ps of their budgeted slack | all pass; worst difference +31.1 ps at SS, -7.5 ps at FF | release-1.0 7849e78 |
| partition-port registers within 10 ps (plan review R9) | 10.0 to 14.9 ps at SS, 8.8 to 11.0 ps at FF, open | release-1.0 7849e78 |
| scan chains balanced within 10% of their mean | longest 1,520 against a mean of 1,519.8 | release-1.0 7849e78 |
| about 217,000 cells and 24 SRAMs | 393,505 logic cells (8 x 42,109 + 56,633) and 24 SRAMs | release-1.0 7849e78 |

The partition and the top are both well over the plan's cell estimates, with `MERGE_DEPTH` at 6,
the least the specification allows (`runs/bank-trial-synthesis.rst`).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` (package, SRAM, clock-gate and reset wrappers), `bank/`, `top/`, and `macros/` (models of the SRAM macros) |
| `tb/` | the self-checking top-level testbench |
| `model/` | the Python reference model and the Murphi models of the ordering protocol and bank pipeline |
| `doc/` | the specification, the interface note, the plan review table, the pin plan, the integration notes and the release note |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, power grid, placement, clock tree and routing scripts and settings by level |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `scripts/` | own checks (floorplan and scan targets, port-register skew, scan chain trace, flat timing, Vt mix) and the CI driver |
| `tests/` | tests of the reference model and of the own scripts, the four-state reset simulation and the scan shift bench |
| `runs/` | the run table and records |
| `tools/` | everything specific to the EDA programs in use; see `tools/README.rst` |

## Building and testing

Tools needed: the machine's `signoff` command (the project's sign-off), OpenROAD-flow-scripts with
the ASAP7 platform in `$FLOW_HOME`, OpenROAD, Verilator, Python 3 with pytest, and the synthesis,
place-and-route, simulation and equivalence programs listed in `tools/README.rst`.

The test command, which CI runs (`.ci/run` installs what it needs first):

    make ci

It runs the function checks of both levels (lock, design, bench, coverage, mutants), the
reference model's tests, the partition's flow through placement with its fatal checks, the
equivalence of the placed partition with the RTL, the floorplan check, the early sign-off of both
levels and the four-state reset simulation, and ends with a line `ci: N passed, N failed`.

`make signoff` rebuilds both levels to GDS, runs the sign-off command on the partition and
then on the top, and beside the top's run the scan shift through every chain, flat timing over
all eight partition copies, the partition-port skew, the Vt mix and the four-state reset
simulation. `make signoff SIGNOFF_ARGS=--record` also renews the figures of `runs/signoff.csv`.
From a clean checkout it took 93 minutes on this machine's 15 cores.

`make handoff` writes the hand-off views of both levels from their final routed databases, under
`build/handoff/rop_bank/` and `build/handoff/bytom_rop/`, never into the repository:

| view | file (LEVEL is `rop_bank` or `bytom_rop`) | written by |
|---|---|---|
| merged GDS | `LEVEL.gds` | `make handoff` (`handoff-bank`, `handoff-top`) |
| LEF abstract, the top's with its M8 and M9 supply pins | `LEVEL.lef`, pin list `LEVEL_pins.txt` | same |
| Liberty at SS, TT and FF, one timing session each | `LEVEL_slow.lib`, `LEVEL_typical.lib`, `LEVEL_fast.lib` | same |
| Verilog netlist, without and with physical cells | `LEVEL.v`, `LEVEL_physical.v` | same |
| SPEF per corner | `LEVEL_slow.spef`, `LEVEL_typical.spef`, `LEVEL_fast.spef` | same |
| SDC per mode | `LEVEL_func.sdc`, `LEVEL_shift.sdc` | same |

Each file is also a make target of its own. `make pin-plan` writes `doc/pin_plan.rst` from both
final layouts, which the floorplan check then holds the placed pins to, and `make flat-excerpt`
writes the excerpt of the flat timing reports that `runs/release-1.0.rst` carries.

Layout targets by level: `synth-`, `floorplan-`, `place-`, `cts-`, `route-`, `eco-` and `final-`
with the suffix `bank` or `top`, then `bank-views`, `bank-skew` and `signoff-bank`. Own checks:
`make scan-bank scan-top flat-timing top-skew vt-mix reset-sim check-floorplan-top`. `make model` runs the Murphi models and the
model tests (outside CI; it needs the Debian package rumur).
