# Bytom-ROP

Bytom-ROP is the blend and atomic combiner beside each shader core of a mobile tile-based GPU. It
takes one coarse fragment (a 2x2-pixel footprint with 4x MSAA coverage) per cycle on a 96-bit
link, spreads its pixels over eight tile-bank partitions, combines commutative operations in each
bank's merge window before the SRAMs, orders the others through a log, returns old values of
atomics, and at tile end resolves the tile and streams it east. It is built in ASAP7 at 1.125 GHz
(889 ps) as a top level `bytom_rop` and eight copies `u_bank0` to `u_bank7` of one hardened
partition `rop_bank`, each with three SRAM macros.

<img src="runs/pictures/top-final-f7.png" width="480" alt="Top level routed: eight partitions in two rows around the spine, the texture bus on M7 over u_bank1 and u_bank5">

The picture is the routed top, layout F7 (run record `runs/top-final-signoff.rst`, commit 5765798).

## Status

The design is **not signed off**. Both levels are routed to GDS at full size, and each has had a
whole sign-off run on its final layout. The partition's run ends in SIGNOFF PASS. The top's run
(layout F7, commit 5765798) passes 28 checks, DRC, LVS, timing in both modes and `levels` among
them, and fails only the static IR drop: 3.02% on VDD and 3.18% on VSS against 2.0%. That item and
the partition-port register skew stand in `signoff/pending` with their figures. The run itself
ended in SIGNOFF FAIL, because the IR row went into the pending list while it ran.

**RTL freeze** is declared at commit 1383b21: the RTL under `rtl/` is frozen there. From now on an
RTL change needs a reason from a report, a review or a failing test. The outline is fixed: the
die is 493.40 x 254.34 um (125,490 um2), each partition 105.84 x 105.84 um (11,202 um2).

Closed:

- The partition `rop_bank` (layout 3, commit 5ce6ad5) passes its whole sign-off run with the final
  port budgets: SIGNOFF PASS, figures recorded in `runs/signoff.csv` (`runs/bank-signoff-pass.rst`).
- Flat timing across both levels passes in both modes at SS and FF, over all 2,296 partition ports
  of the eight instances (`runs/own-checks-second-pass.rst`).
- Scan shift through all 4 partition chains and all 36 top chains, the four-state reset simulation,
  the SLVT share (4.9% over the chip) and the floorplan targets pass.
- Coverage is in CI at both levels (lines and branches 100% in the partition, 99.8% and 99.5% at
  the top), as are the mutant checks (partition 30 of 30, top 28 of 30).

Open:

- The top's static IR drop, 3.02% and 3.18% against 2.0%, worst at the partitions' centres, where
  each copy's 41.5 mW enters the top grid (`runs/top-final-signoff.rst`). Listed in
  `signoff/pending`.
- Registers on partition-port paths are not balanced within 10 ps (R9 of the plan review): the
  project's skew script reads 21.2 to 27.5 ps on the routed top. Flat timing passes in spite of
  it. Listed in `signoff/pending`.
- `make signoff` (both levels to GDS, both sign-off runs and every own check) has not been run in
  one piece from a clean checkout; each of its targets was run on its own for the figures here.
- The partition's control-logic mutant figure is exactly at its 70% bar (`runs/bench-mutants.rst`).

| target (specification) | measured | run, commit |
|---|---|---|
| clock 889 ps at SS, 5% OCV, 27 ps setup uncertainty | partition setup slack +34.3 ps; top +36.8 ps | bank-signoff-pass 1383b21; top-final-signoff 5765798 |
| hold at FF, 8 ps uncertainty | partition +8.2 ps; top +8.5 ps | same runs |
| footprint rate 1.0 per cycle (full coverage) | 1.0 | bench, 1383b21 |
| atomic return at most 12 cycles | 10 | bench, 1383b21 |
| texture bus exactly 2 cycles | 2 | bench, 1383b21 |
| writeback 256 bits per cycle east | 1.0 beat per cycle | bench, 1383b21 |
| SLVT at most 32% of cells, each level and overall | partition 5.3%, top 2.5%, overall 4.9% | own-checks-second-pass 5765798 |
| partition at 54% start utilization, about 1:1 | 53.8%, 105.84 um square (fixed) | bank-layout3-signoff 5ce6ad5 |
| channels at most 12 um | 9.94 to 10.37 um | own-checks-second-pass 5765798 |
| top signals on M1 to M7, M8 and M9 power | routed so, 0 router violations | top-final-signoff 5765798 |
| static IR drop 0.5% in the partition | 0.357% | bank-signoff-pass 1383b21 |
| static IR drop 2.0% at the top | 3.02% VDD, 3.18% VSS, open | top-final-signoff 5765798 |
| flat timing: partition ports within 25 ps of their budgeted slack | all pass; worst difference +20.8 ps at SS, -16.8 ps at FF | own-checks-second-pass 5765798 |
| partition-port registers within 10 ps (plan review R9) | 21.2 to 27.5 ps, open | own-checks-second-pass 5765798 |
| about 217,000 cells and 24 SRAMs | 397,997 logic cells (8 x 42,109 + 61,125) and 24 SRAMs | own-checks-second-pass 5765798 |

The partition and the top are both well over the plan's cell estimates, with `MERGE_DEPTH` at 6,
the least the specification allows (`runs/bank-trial-synthesis.rst`). The top's figure includes
about 10,000 hold buffers.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` (package, SRAM, clock-gate and reset wrappers), `bank/`, `top/`, and `macros/` (models of the SRAM macros) |
| `tb/` | the self-checking top-level testbench |
| `model/` | the Python reference model and the Murphi models of the ordering protocol and bank pipeline |
| `doc/` | the specification, the interface note and the plan review table |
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
then on the top, and runs the scan shift, flat timing, partition-port skew, Vt mix and reset
checks. It has not yet been run end to end from a clean checkout; the figures above come from
its targets run one by one.

Layout targets by level: `synth-`, `floorplan-`, `place-`, `cts-`, `route-`, `eco-` and `final-`
with the suffix `bank` or `top`, then `bank-views`, `bank-skew` and `signoff-bank`. Own checks:
`make scan-bank scan-top flat-timing top-skew vt-mix reset-sim check-floorplan-top`. `make model` runs the Murphi models and the
model tests (outside CI; it needs the Debian package rumur).
