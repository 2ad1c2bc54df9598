# Bytom-ROP

Bytom-ROP is the blend and atomic combiner beside each shader core of a mobile tile-based GPU. It
takes one coarse fragment (a 2x2-pixel footprint with 4x MSAA coverage) per cycle on a 96-bit
link, spreads its pixels over eight tile-bank partitions, combines commutative operations in each
bank's merge window before the SRAMs, orders the others through a log, returns old values of
atomics, and at tile end resolves the tile and streams it east. It is built in ASAP7 at 1.125 GHz
(889 ps) as a top level `bytom_rop` and eight copies `u_bank0` to `u_bank7` of one hardened
partition `rop_bank`, each with three SRAM macros.

<img src="runs/pictures/top-release-1.2.png" width="480" alt="Top level routed: eight partitions in two rows around the spine, the texture bus on M7 over u_bank1 and u_bank5, writeback and tile load pins alternating on the east edge">

The picture is the routed top of release 1.2 (run record `runs/release-1.2.rst`, commit 31291ee).

## Status

**Release 1.3 is not signed off.** Its candidate, commit fcaf808 (run record
`runs/release-1.3-candidate.rst`), changes only the layout flow: scan chains ordered after the
clock tree, every mouth register on its partition's clock tap, mouth gates balanced after the
tree and on the global routes, partition pin trims on the worse of SS and FF, and hold repaired
to 3 ps with the ECO padding only endpoints that miss. One `make signoff SIGNOFF_ARGS=--record` on
a fresh clone of fcaf808 gave **SIGNOFF PASS** at both levels (`rop_bank` 28 checks, `bytom_rop`
29), and scan shift, reset, flat timing, Vt mix, clock gates, idle power and the gated share
passed, and so did both release bars on that build (`rop_bank` 29 checks, `bytom_rop` 30), but
the skew script failed at SS: the top port register `u_return_fifo.entry[14]` stands 31.7 ps
from the mean of the top's flops against the 30 ps rule. Figures of that run:

| figure | release 1.2 | 1.3 candidate, fcaf808 | target of 1.3 |
|---|---|---|---|
| hold buffers, partition | 6,040 | 1,289 | at most 2,857, met |
| hold buffers, top | 15,677 | 6,300 | at most 5,073, missed |
| partition-port skew rule, release layout, SS/TT/FF | 13.8 / 12.4 / 12.9 ps | 12.8 / 11.7 / 14.1 ps | within 12 ps, missed at SS and FF |
| skew rule, second layout (`PLACE_DENSITY` 0.40) | not built | 12.2 / 10.8 / 9.9 ps | within 15 ps, met |
| partition setup slack at SS (sign-off) | +10.5 ps | +25.6 ps | at least +20 ps, met |
| block workload power at TT | 194.6 mW | 194.40 mW | at most 194.6 mW, met |
| idle logic, partition / top / block | -72.4% / -65.4% / -70.8% | -72.4% / -61.0% / -69.8% | at least 50% below 1.1, met |
| flops behind a gate, partition / top | 92.3% / 85.2% | 92.34% / 85.22% | at least 85%, met |
| hold slack at FF, partition / top (sign-off) | +13.8 / +10.0 ps | +1.7 / +2.3 ps | |

The missed targets and their causes are listed under "Open" below and in the run record.

**Release 1.2 is commit 31291ee (run record `runs/release-1.2.rst`), signed off: the sign-off command passes at both levels, both release bars pass (`signoff run --release`: `rop_bank` 29 checks, `bytom_rop` 30), and every own script passes, the power targets of the release included.**
Release 1.2 gates the clocks of registers that hold their value, at both levels (specification,
section "Clock gating"). One `make signoff SIGNOFF_ARGS=--record` on a fresh clone of 31291ee with
an empty build folder, beside the lock, gave **SIGNOFF PASS** at both levels (`rop_bank` 28 checks,
`bytom_rop` 29, `lock` judged and passing), and the scan shift through all 4 partition and 36 top
chains, the four-state reset simulation, flat timing in all eight runs, the partition-port skew
rule, the Vt mix, the clock gate check, the idle power targets and the gated share passed. The
renewed `runs/signoff.csv` is in the record commit that follows 31291ee. The first candidate,
commit 73eb4ce, passed the sign-off command and both bars but missed the top's idle power target
(`runs/release-1.2-first-candidate.rst`). The second, af64093, passed everything but left four
clock buffers without load and the texture gates' clock branch 26 ps before the taps
(`runs/release-1.2-second-candidate.rst`); 31291ee changes only the top's ECO against it. Release 1.1 is commit b074ad8 (`runs/release-1.1.rst`),
signed off, and stays buildable from that commit, as does release 1.0 (7849e78).

Power of release 1.2 (run record `runs/release-1.2.rst`, 31291ee), at TT:

| figure | release 1.1 | release 1.2 | target |
|---|---|---|---|
| block, sustained workload | 364.6 mW | 194.6 mW (-46.6%) | at most 328 mW, met |
| partition, sustained workload | 41.43 mW | 22.13 mW | |
| top's own cells, sustained workload | 33.12 mW | 17.54 mW | |
| idle logic power, partition | 10.420 mW | 2.881 mW (-72.4%) | at least 50% below, met |
| idle logic power, top | 24.613 mW | 8.517 mW (-65.4%) | at least 50% below, met |
| idle logic power, block | 107.971 mW | 31.561 mW (-70.8%) | at least 50% below, met |
| flops behind a clock gate | 0% and 4.2% | 92.3% (partition) and 85.2% (top) | at least 85% each, met |

The idle target at the top took three attempts: 73eb4ce (-44.4%, the mouths' drain slots clocked
between tiles), 46c3d70 (the drain window, whose layout missed the partition-port skew rule), and
af64093, which measures each partition's clock pin again after the ECO's reroute (kept in 31291ee).

Open:

- Release 1.3 (candidate fcaf808) misses the skew script's port register rule at SS by 1.7 ps
  (`u_return_fifo.entry[14]`, 31.7 ps from the mean of the top's flops against 30), so it is not
  signed off. Commit 39e8d2c, after the candidate, balances the gates in front of the top's own
  port registers; a development build of it passes the skew script at every corner (29.6 ps of
  30) and the sign-off command's slack checks, but has had no release run, and its second layout
  reads setup -10.7 ps and hold -4.5 ps in the flow's final report (run record).
- The top keeps 6,300 hold buffers against 5,073 on the candidate's layout (4,726 on the second
  layout of the same commit; release 1.2 had 15,677). Most lie on chains ending at D pins and
  ports, among them the top's input and output ports, whose budgets count from the early arrival
  of a reference register against the late arrival of the far register over some 730 ps of clock
  path. The top's clock latency rose from 643.9 to 732.5 ps at SS, 84 ps of it in the trunk, and
  the cause was not traced.
- The partition-port skew rule reaches 12.8 ps at SS and 14.1 ps at FF against the release's
  12 ps target: a mouth's port registers still spread over 11 to 24 ps once routed, and the
  partition pin path and the mouth path differ by up to 10 ps between SS and FF (plan review Q1).
- Sign-off hold slack at FF is +1.7 ps (partition) and +2.3 ps (top) on the candidate, the 3 ps
  margin less the flow's optimism, which was not measured again on the 1.3 layouts (plan review
  C2). Flat timing's worst hold is 23.0 ps below budget against 25 (plan review C1).
- The 1.1 and 1.2 RTL were compared by lockstep random simulation only (`make compare`, five
  seeds of 100,000 cycles a level, no difference, run record `runs/compare-1.1-1.2.rst`, commit
  26b4cef), not by a sequential equivalence proof. Each netlist is proven equal to its own RTL
  with the gates as enables.
- The SRAM models are typical-only and have no layout, so every figure that rests on them is an
  estimate, the SRAM clock saving above all.

| target (specification) | measured | run, commit |
|---|---|---|
| clock 889 ps at SS, 5% OCV, 27 ps setup uncertainty | partition setup slack +10.5 ps; top +32.2 ps | release-1.2 31291ee |
| hold at FF, 8 ps uncertainty | partition +13.8 ps (budgets at -30 ps); top +10.0 ps | release-1.2 31291ee |
| clock gating checks at every gate, SS and FF, both modes | setup +94.6 ps (partition) and +81.1 ps (top) at SS, hold +76.7 and +64.6 ps at FF (flow) | release-1.2 31291ee |
| footprint rate 1.0 per cycle (full coverage) | 1.0 | release-1.2 31291ee |
| atomic return at most 12 cycles | 10 | release-1.2 31291ee |
| texture bus exactly 2 cycles | 2 | release-1.2 31291ee |
| writeback 256 bits per cycle east | 1.0 beat per cycle | release-1.2 31291ee |
| SLVT at most 32% of cells, each level and overall | partition 4.2%, top 3.4%, overall 4.1% | release-1.2 31291ee |
| partition at 54% start utilization, about 1:1 | 105.84 um square, fixed since release 1.0 (53.8% at the start then); the release 1.2 netlist fills 48.9% of it, since clock gates replaced the enable multiplexers | release-1.2 31291ee |
| outline fixed at RTL freeze (die area goals) | top 125,490.8 um2 (limit 125,500), partition 11,202.1 um2 (limit 11,203) | release-1.2 31291ee |
| channels at most 12 um | 9.94 to 10.37 um | release-1.0 7849e78 |
| top signals on M1 to M7, M8 and M9 power | routed so, 0 router violations, no gcell edge beyond its tracks | release-1.2 31291ee |
| static IR drop 0.5% in the partition | 0.362% | release-1.2 31291ee |
| static IR drop 2.0% at the top | 0.555% VDD, 0.588% VSS | release-1.2 31291ee |
| static IR drop 2.5% per rail over both levels | 0.92% VDD, 0.85% VSS as sums of measured figures | release-1.2 31291ee |
| flat timing: partition ports within 25 ps of their budgeted slack | all eight runs pass; worst hold at SS 19.8 ps below budget | release-1.2 31291ee |
| partition-port registers within the budgets' skew of the partition's mean (15 ps) | 13.8 ps at SS, 12.4 ps at TT, 12.9 ps at FF | release-1.2 31291ee |
| scan chains balanced within 10% of their mean | longest 1,522 against a mean of 1,521.8 | release-1.2 31291ee |
| about 217,000 cells and 24 SRAMs | 384,033 logic cells (8 x 41,081 + 55,385) and 24 SRAMs | release-1.2 31291ee |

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
| `scripts/` | own checks (floorplan and scan targets, port-register skew, scan chain trace, flat timing, Vt mix, clock gates, register groups) and the CI driver |
| `tests/` | tests of the reference model and of the own scripts, the four-state reset simulation, the scan shift bench, the idle power bench (`power/`) and the partition's directed gating tests (`gating/`), the lockstep comparison with release 1.1 (`compare/`) |
| `runs/` | the run table and records |
| `tools/` | everything specific to the EDA programs in use; see `tools/README.rst` |

## Building and testing

Tools needed: the machine's `signoff` command (the project's sign-off), OpenROAD-flow-scripts with
the ASAP7 platform in `$FLOW_HOME`, OpenROAD, Verilator, Python 3 with pytest, and the synthesis,
place-and-route, simulation and equivalence programs listed in `tools/README.rst`.

The test command, which CI runs (`.ci/run` installs what it needs first):

    make ci

It runs the function checks of both levels (lock, design, bench, coverage, mutants), the
reference model's tests and the tests of the own scripts, the partition's flow through placement
with its fatal checks, the equivalence of the placed partition with the RTL (with synthesis's
gating hints), the floorplan check, the early sign-off of both levels, the clock gate check on
both synthesized netlists, the four-state reset simulation and the partition's directed gating
tests in both simulators, and ends with a line `ci: N passed, N failed`.

`make compare` runs the release 1.1 RTL, taken from the repository's history, in lockstep with
the current RTL at both levels, and three mutants that must fail it. It takes about half a minute
and is not in CI, whose checkout may not carry the history.

`make signoff` rebuilds both levels to GDS, runs the sign-off command on the partition and
then on the top, and beside the top's run the scan shift through every chain, flat timing over
all eight partition copies, the partition-port skew, the Vt mix, the four-state reset
simulation and the clock gate check, and after the top's run the idle power bench against
release 1.1 (`make idle-power`) and the register-group tables with each level's gated share
(`make gating-tables`). `make signoff SIGNOFF_ARGS=--record` also renews the figures of
`runs/signoff.csv`. From a clean checkout it took 51 minutes on this machine's 15 cores
(release 1.2).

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
release record keeps under `runs/` (`runs/flat-timing-release-1.2.rst` for release 1.2).

Layout targets by level: `synth-`, `floorplan-`, `place-`, `cts-`, `route-`, `eco-` and `final-`
with the suffix `bank` or `top`, then `bank-views`, `bank-skew` and `signoff-bank`. Own checks:
`make scan-bank scan-top flat-timing top-skew vt-mix reset-sim gates idle-power gating-tables
check-floorplan-top`, and `make gating` runs the partition's directed gating tests
(`tests/gating/`). `make model` runs the Murphi models and the
model tests (outside CI; it needs the Debian package rumur).
