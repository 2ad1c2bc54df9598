# Bytom-ROP

Bytom-ROP is the blend and atomic combiner beside each shader core of a mobile tile-based GPU. It
takes one coarse fragment (a 2x2-pixel footprint with 4x MSAA coverage) per cycle on a 96-bit
link, spreads its pixels over eight tile-bank partitions, combines commutative operations in each
bank's merge window before the SRAMs, orders the others through a log, returns old values of
atomics, and at tile end resolves the tile and streams it east. It is built in ASAP7 at 1.125 GHz
(889 ps) as a top level `bytom_rop` and eight copies `u_bank0` to `u_bank7` of one hardened
partition `rop_bank`, each with three SRAM macros.

<img src="runs/pictures/top-release-1.1.png" width="480" alt="Top level routed: eight partitions in two rows around the spine, the texture bus on M7 over u_bank1 and u_bank5, writeback and tile load pins alternating on the east edge">

The picture is the routed top of release 1.1 (run record `runs/release-1.1.rst`, commit b074ad8).

## Status

**Release 1.1 is commit b074ad8 (run record `runs/release-1.1.rst`). It is signed off: the sign-off command, every own script and both release bars pass.**
Release 1.0 is commit 7849e78 (run record `runs/release-1.0.rst`) and stays buildable from that
commit. One `make signoff SIGNOFF_ARGS=--record` on a fresh clone of b074ad8 with an empty build
folder, beside the lock, gave **SIGNOFF PASS** at both levels (`rop_bank` 28 checks, `bytom_rop`
29, `lock` judged and passing) and every own script passed: scan shift through all 4 partition
and 36 top chains, four-state reset simulation, flat timing in all eight runs, the
partition-port skew rule and the Vt mix. The renewed `runs/signoff.csv` is commit 1223ff1, and
the release bars (`signoff run --release`) on that build pass at both levels (`rop_bank` 29 checks,
`bytom_rop` 30, `record` included). They judge only the
sign-off command's checks.

Closed in release 1.1 against its first candidate, 150ff0b (`runs/release-1.1-first-candidate.rst`):

- Flat timing missed hold at SS on 7 return ports of `u_bank0` and `u_bank4` (25.2 to 31.0 ps
  below budget against 25 ps). The partition budgets' minimum delays are now -30 ps, 15 ps of skew
  and 15 ps for the derates on the top's clock below the trunk, and the worst port is 7.4 ps below
  budget (commit 6caf01d).
- The top's global route had run at 113 to 115% of its tracks at the spine's south-east corner and
  overflowed there with the new partition. The load's input buffers now move to their pins with
  their registers, writeback and tile load pins alternate over the spine's height, and the top's M5
  straps sit on the global router's gcell grid (commits 30c05b6, f1f9385, 4d74c46,
  `runs/spine-congestion-and-taps.rst`).
- The skew rule, missed by up to 38.8 ps on the first layouts with those changes, passes at 12.0 ps
  (SS) against 15 ps: the clock trunk is bound to M6 and M7 and the ECO balances the taps on the
  extracted layout (commits 7bf3e5b, b074ad8).
- The top's hold buffers fell from 8,536 to 5,073 and its setup slack rose from +12.1 to +31.1 ps.

Open:

- The SRAM models are typical-only and have no layout, so every figure that rests on them is an
  estimate.
- The sign-off command takes a hardened partition's power from the partition's own run only when
  that run matches the current files. Otherwise the top's power and ir checks pass with the
  partitions at 0 W and a note that the figures are estimates (seen once with a stale partition
  run, 34.1 mW for the whole top, not tried again with the current version). `make signoff` runs
  the partition first, so its runs match.

| target (specification) | measured | run, commit |
|---|---|---|
| clock 889 ps at SS, 5% OCV, 27 ps setup uncertainty | partition setup slack +26.2 ps; top +31.1 ps | release-1.1 b074ad8 |
| hold at FF, 8 ps uncertainty | partition +13.0 ps (budgets at -30 ps); top +8.9 ps | release-1.1 b074ad8 |
| footprint rate 1.0 per cycle (full coverage) | 1.0 | release-1.1 b074ad8 |
| atomic return at most 12 cycles | 10 | release-1.1 b074ad8 |
| texture bus exactly 2 cycles | 2 | release-1.1 b074ad8 |
| writeback 256 bits per cycle east | 1.0 beat per cycle | release-1.1 b074ad8 |
| SLVT at most 32% of cells, each level and overall | partition 4.9%, top 2.7%, overall 4.6% | release-1.1 b074ad8 |
| partition at 54% start utilization, about 1:1 | 53.8%, 105.84 um square | bank-layout3-signoff 5ce6ad5 |
| outline fixed at RTL freeze (die area goals) | top 125,490.8 um2 (limit 125,500), partition 11,202.1 um2 (limit 11,203) | release-1.1 b074ad8 |
| channels at most 12 um | 9.94 to 10.37 um | release-1.0 7849e78 |
| top signals on M1 to M7, M8 and M9 power | routed so, 0 router violations, no global route overflow | release-1.1 b074ad8 |
| static IR drop 0.5% in the partition | 0.357% | release-1.1 b074ad8 |
| static IR drop 2.0% at the top | 1.04% VDD, 1.10% VSS | release-1.1 b074ad8 |
| static IR drop 2.5% per rail over both levels | 1.38% VDD, 1.46% VSS as sums of measured figures; 1.46% and 1.54% with the unmodeled M6 runs (0.08%) | release-1.1 b074ad8 |
| flat timing: partition ports within 25 ps of their budgeted slack | all eight runs pass; worst hold at SS 7.4 ps below budget | release-1.1 b074ad8 |
| partition-port registers within the budgets' skew of the partition's mean (15 ps) | 12.0 ps at SS, 12.8 ps at TT, 13.9 ps at FF | release-1.1 b074ad8 |
| scan chains balanced within 10% of their mean | longest 1,520 against a mean of 1,519.8 | release-1.1 b074ad8 |
| about 217,000 cells and 24 SRAMs | 398,103 logic cells (8 x 42,613 + 57,199) and 24 SRAMs | release-1.1 b074ad8 |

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
From a clean checkout it took 63 minutes on this machine's 15 cores (release 1.1).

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
writes the excerpt of the flat timing reports (`build/own-checks/flat/excerpt.rst`), which each
release record keeps under `runs/` (`runs/flat-timing-release-1.1.rst` for release 1.1).

Layout targets by level: `synth-`, `floorplan-`, `place-`, `cts-`, `route-`, `eco-` and `final-`
with the suffix `bank` or `top`, then `bank-views`, `bank-skew` and `signoff-bank`. Own checks:
`make scan-bank scan-top flat-timing top-skew vt-mix reset-sim check-floorplan-top`. `make model` runs the Murphi models and the
model tests (outside CI; it needs the Debian package rumur).
