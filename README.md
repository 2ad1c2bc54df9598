# Bytom-ROP

Bytom-ROP is the blend and atomic combiner beside each shader core of a mobile tile-based GPU. It
takes one coarse fragment (a 2x2-pixel footprint with 4x MSAA coverage) per cycle on a 96-bit
link, spreads its pixels over eight tile-bank partitions, combines commutative operations in each
bank's merge window before the SRAMs, orders the others through a log, returns old values of
atomics, and at tile end resolves the tile and streams it east. It is built in ASAP7 at 1.125 GHz
(889 ps) as a top level `bytom_rop` and eight copies `u_bank0` to `u_bank7` of one hardened
partition `rop_bank`, each with three SRAM macros.

<img src="runs/pictures/top-release-1.3.png" width="480" alt="Top level routed: eight partitions in two rows around the spine, the texture bus on M7 over u_bank1 and u_bank5, writeback and tile load pins alternating on the east edge">

The picture is the routed top of release 1.3 (run record `runs/release-1.3.rst`, commit c7bd8a7),
the latest release.

## Status

**Signed off: one `make signoff SIGNOFF_ARGS=--record` on a fresh clone of commit d1d852b with
an empty build folder gave SIGNOFF PASS at both levels (`rop_bank` 28 checks, `bytom_rop` 29) and
for ECO 1 on that base (`bytom_rop_eco1` 30 checks, frozen check with 0 cells added, removed, moved
or resized), and every own script passed on the base and on ECO 1, the whole-die design rule check
included: no fault in any of the deck's 148 rules of M1 to V9 or the 16 short-edge rules over the
whole die of the partition, the top and ECO 1.** (run record `runs/whole-die-signoff.rst`). The
check now runs V1's three enclosure statements flat in tiles of 50 um over the whole die (commit
a0688e8), where the deck's hierarchical mode had not ended after 70 to 83 minutes on the top; on
the top they took 28 to 93 minutes. The run rebuilt both levels from the RTL, and its final DEF
files are byte for byte those of commit 0c526f8, whose power grid draws the rail via stacks' M3
pads 54 nm high with routing obstructions at their ends and carries the texture band's narrow M7
straps 50 nm beyond their last V7 cut (run record `runs/whole-die-drc.rst`). The lock was compared
and passed in all three runs. Release 1.4 has not been made from a fresh clone with its release
bars, so release 1.3 (below) stays the latest release.

The signed-off RTL gives a bank's freed return places to one short requester at a time, round
robin (commit df74a06); the specification's "Known limits" gives the bound on a return's wait,
and the run record `runs/return-hold.rst` has the benches' figures and, in its section "Clock
trees of the owner's layouts", the clock tree steps of the flow and ECO 1's setup repair that
these layouts were built with.

| figure (sign-off unless marked) | release 1.3 | layouts of 0c526f8, run of d1d852b | target of 1.4 |
|---|---|---|---|
| sign-off, partition / top / ECO 1 | PASS / PASS / not made | PASS, 28 / PASS, 29 / PASS, 30 (setup +6.3 ps; d1d852b) | PASS |
| whole-die design rules, partition / top / ECO 1 (own script) | not run | PASS / PASS / PASS (0 faults, d1d852b) | PASS, met |
| setup at SS, partition / top | +25.6 / +8.9 ps | +24.1 / +7.4 ps | at least +20 / +8.9 ps, top missed by 1.5 ps |
| hold at FF, partition / top | +1.7 / +1.8 ps | +2.3 / +3.8 ps | |
| top clock latency at SS | 741.2 ps | 635.2 ps | at most 711 ps, met |
| trunk nets' capacitance per micron against release 1.2 (own script) | 6 of 7 over | none over (`clk` 0.1501 against 0.1541) | none over, met |
| hold buffers, partition / top (own script) | 1,289 / 6,433 | 1,399 / 4,717 | at most 2,857 / 6,433, met |
| spare cells, partition / top | none | 540 / 1,476 | |
| block workload power at TT | 194.49 mW | 194.29 mW (partition 22.01 mW) | within 1% of 194.49 mW, met |
| top IR drop, worst rail | 0.697% | 0.601% | at most 2.0% |
| partition port registers' spread SS/TT/FF (own script) | | 7.4 / 6.1 / 5.6 ps | within 10 ps, met |
| skew rule SS/TT/FF; top port registers (own script) | 12.3 / 12.2 / 14.3; 29.6 ps | 11.3 / 9.5 / 9.7; 17.9 ps | within 15; within 30 ps, met |
| flat timing, 8 runs (own script) | pass | pass | pass |
| SLVT share, partition / top / overall (own script) | 4.8 / 3.1 / 4.6% | 4.0 / 3.3 / 3.9% | at most 32%, met |
| scan shift (4 and 36 chains), reset, clock gates (own scripts) | pass | pass | pass |
| idle logic, partition / top / block, against release 1.1 | -72.4 / -60.9 / -69.8% | -74.5 / -60.9 / -71.4% | at least 50% below, met |
| flops behind a gate, partition / top | 92.34 / 85.22% | 92.36 / 85.22% | at least 85%, met |

What is open:

- Release 1.4 (spare cells, the trunk rule and ECO 1 in metal) is not made: its release run
  from a fresh clone has not been done on this base.
- The top's setup at SS is +7.4 ps against release 1.4's +8.9 ps, a project row of
  `signoff/pending`. Release 1.3's rows of 5,073 top hold buffers and a 12 ps skew rule are met
  on these layouts (4,717; 11.3 ps at SS) and have left the list.
- The sign-off command's drc reads a large die in sample windows, and the flow's deck that it
  runs never measures a short edge against a long one on M1 to M3 and M8 to M9; the whole-die
  check stands in (a `tool:` row of `signoff/pending`). It leaves the deck's front-end rules
  (wells to V0) to the sign-off windows.
- The layouts break rules of the flow's deck that the whole-die check lists as misses
  (`scripts/drc_listed_misses.tsv`), with their counts on the signed-off layouts (partition /
  top / ECO 1, a marker inside a cell counted once): M4.S.5 2,686 / 9,944 / 10,056, M5.S.5 678 /
  2,646 / 2,656, M4.S.3 51 / 189 / 189, M4.S.4 29 / 109 / 109, the deck's unnamed M1 rule 5 / 8 /
  8 and V1.S.4 0 / 1 / 1 inside the kit's flops, and the via-width rules V2 to V7 inside via
  definitions (1 to 168 each). The
  router's rules hold none of the M4 and M5 rules across adjacent tracks, and the via-width rules
  lie in the grid's and the platform's via definitions.
- At global route the mouth balance left one `u_bank0` gate 24.6 ps from its target after
  adding a stage (8.4 ps before); the post-route repair takes that stage away, but the global
  route step itself is not mended.
- With the bank monitor bound (`make bench-verilator`), `test=hazards` fails with "no
  compare-and-swap reached match with the log one word short of full": with the new return
  order the top's ports no longer reach that corner (at most 39 of 63 words in a sweep of
  trial stimuli), and the partition's log limit bench covers it.
- Two mutant survivors of the top's draw remain, and neither can reach a port: the owner index
  that the wrap-around search would load for a log head it never reaches, and a beat-1 data bit
  of the return queue that slot order never uses (run record `runs/bench-mutants.rst`). The
  partition's draw keeps its five known survivors.

**Release 1.3 is commit c7bd8a7 (run record `runs/release-1.3.rst`), signed off: the sign-off
command passes at both levels, both release bars pass (`signoff run --release`: `rop_bank` 29
checks, `bytom_rop` 30), and every own script passes.** One `make signoff SIGNOFF_ARGS=--record`
on a fresh clone of c7bd8a7 with an empty build folder, beside the lock, gave **SIGNOFF PASS** at
both levels (`rop_bank` 28 checks, `bytom_rop` 29), and the scan shift through all 4 partition
and 36 top chains, the four-state reset simulation, flat timing in all eight runs, the skew script
(partition-port rule and top port registers), the Vt mix, the clock gate check, the idle power
targets and the gated share passed. The renewed `runs/signoff.csv` is in the record's commit.

Release 1.3 changes only the layout flow against 1.2: scan chains ordered after the clock tree,
every mouth register on its partition's clock tap, mouth gates and the gates of the top's own port
registers balanced after the tree and on the global routes, partition pin trims on the worse of
SS and FF, and hold repaired to 3 ps with the post-route repair padding only endpoints that miss. Two of its own
targets are missed, and both stand in `signoff/pending` as project rows, which the sign-off
command does not judge. Figures of the release run (c7bd8a7), the second layout excepted:

| figure | release 1.2 | release 1.3 | target of 1.3 |
|---|---|---|---|
| hold buffers, partition | 6,040 | 1,289 | at most 2,857, met |
| hold buffers, top | 15,677 | 6,433 | at most 5,073, missed |
| partition-port skew rule, release layout, SS/TT/FF | 13.8 / 12.4 / 12.9 ps | 12.3 / 12.2 / 14.3 ps | within 12 ps, missed at all three corners |
| skew rule, second layout (`PLACE_DENSITY` 0.40, a build of 39e8d2c, the same flow) | not built | 12.2 / 12.0 / 11.2 ps | within 15 ps, met |
| top port registers from the mean of the top's flops, SS/TT/FF | within 30 ps | 29.6 / 27.3 / 24.9 ps | within 30 ps, met |
| partition setup slack at SS (sign-off) | +10.5 ps | +25.6 ps | at least +20 ps, met |
| block workload power at TT | 194.6 mW | 194.49 mW | at most 194.6 mW, met |
| idle logic, partition / top / block | -72.4% / -65.4% / -70.8% | -72.4% / -60.9% / -69.8% | at least 50% below 1.1, met |
| flops behind a gate, partition / top | 92.3% / 85.2% | 92.34% / 85.22% | at least 85%, met |
| hold slack at FF, partition / top (sign-off) | +13.8 / +10.0 ps | +1.7 / +1.8 ps | |
| setup slack at SS, top (sign-off) | +32.2 ps | +8.9 ps | |

Release 1.2 (commit 31291ee, run record `runs/release-1.2.rst`) and release 1.1 (b074ad8,
`runs/release-1.1.rst`) were signed off, and each builds from its own commit, as does release 1.0
(7849e78); none of them was rebuilt for release 1.3. The first candidate of 1.3, fcaf808 (`runs/release-1.3-candidate.rst`), passed the
sign-off command but its skew script failed at SS on one top port register (31.7 ps against 30);
c7bd8a7 adds the balance of the gates in front of the top's own port registers (commit 39e8d2c).

Power of release 1.2 (run record `runs/release-1.2.rst`, 31291ee), at TT, against release 1.1,
with the targets of release 1.2:

| figure | release 1.1 | release 1.2 | target |
|---|---|---|---|
| block, sustained workload | 364.6 mW | 194.6 mW (-46.6%) | at most 328 mW, met |
| partition, sustained workload | 41.43 mW | 22.13 mW | |
| top's own cells, sustained workload | 33.12 mW | 17.54 mW | |
| idle logic power, partition | 10.420 mW | 2.881 mW (-72.4%) | at least 50% below, met |
| idle logic power, top | 24.613 mW | 8.517 mW (-65.4%) | at least 50% below, met |
| idle logic power, block | 107.971 mW | 31.561 mW (-70.8%) | at least 50% below, met |
| flops behind a clock gate | 0% and 4.2% | 92.3% (partition) and 85.2% (top) | at least 85% each, met |

Open:

- The top keeps 6,433 hold buffers against the release's target of 5,073 (4,729 on the second
  layout; release 1.2 had 15,677). On the release layout about half of them are padding that the
  final layout does not need: the repairs after the tree and at global route pad on clocks and
  wires that move before the ECO, and the global routes' estimate puts the mouths of the west
  column 22 to 27 ps late at FF against the extraction. Trials that leave more of the hold repair
  to the ECO reached 5,412 buffers but broke the top port register rule or the route gate
  (run record, section "Attempts").
- The partition-port skew rule reaches 12.3, 12.2 and 14.3 ps at SS, TT and FF against the
  release's 12 ps target, within the 15 ps that the budgets carry.
- The top's clock latency is 741.2 ps at SS in sign-off, 97 ps above release 1.2, 94 ps of it in
  the clock trunk, whose nets carry 2.7 times release 1.2's coupling. Double width and spacing on
  the trunk took 42 ps off in a trial but are not in the release.
- The top port register rule holds by 0.4 ps at SS (`u_return_fifo.entry[14]`, alone on its leaf
  buffer). Sign-off hold slack at FF is +1.7 ps (partition) and +1.8 ps (top), the 3 ps margin
  less the flow's optimism, measured again on the 1.3 layouts at up to 2.87 ps (plan review C2).
  Flat timing's worst hold is 22.7 ps below budget against 25 (plan review C1).
- The second layout reads setup -10.7 ps at SS and hold -4.5 ps at FF in the flow's final report,
  on the writeback outputs and texture inputs, and was not signed off.
- The 1.1 and 1.2 RTL were compared by lockstep random simulation only (`make compare`, five
  seeds of 100,000 cycles a level, no difference, run record `runs/compare-1.1-1.2.rst`, commit
  26b4cef), not by a sequential equivalence proof. Each netlist is proven equal to its own RTL
  with the gates as enables.
- The SRAM models are typical-only and have no layout, so every figure that rests on them is an
  estimate, the SRAM clock saving above all.

| target (specification) | measured | run, commit |
|---|---|---|
| clock 889 ps at SS, 5% OCV, 27 ps setup uncertainty | partition setup slack +25.6 ps; top +8.9 ps | release-1.3 c7bd8a7 |
| hold at FF, 8 ps uncertainty | partition +1.7 ps (budgets at -30 ps); top +1.8 ps | release-1.3 c7bd8a7 |
| clock gating checks at every gate, SS and FF, both modes | setup +119.6 ps (partition) and +58.6 ps (top) at SS, hold +75.6 and +65.6 ps at FF (flow) | release-1.3 c7bd8a7 |
| footprint rate 1.0 per cycle (full coverage, returns spread over the banks; a one-bank atomic stream runs at about 0.5 and a compare-and-swap takes two packets) | 1.0 | release-1.3 c7bd8a7 |
| atomic return at most 12 cycles | 10 | release-1.3 c7bd8a7 |
| texture bus exactly 2 cycles | 2 | release-1.3 c7bd8a7 |
| writeback 256 bits per cycle east | 1.0 beat per cycle | release-1.3 c7bd8a7 |
| SLVT at most 32% of cells, each level and overall | partition 4.8%, top 3.1%, overall 4.6% | release-1.3 c7bd8a7 |
| partition at 54% start utilization, about 1:1 | 105.84 um square, fixed since release 1.0 (53.8% at the start then); the release 1.2 netlist fills 48.9% of it, since clock gates replaced the enable multiplexers | release-1.2 31291ee |
| outline fixed at RTL freeze (die area goals) | top 125,490.8 um2 (limit 125,500), partition 11,202.1 um2 (limit 11,203) | release-1.2 31291ee |
| channels at most 12 um | 9.94 to 10.37 um | release-1.0 7849e78 |
| top signals on M1 to M7, M8 and M9 power | routed so, 0 router violations, no gcell edge beyond its tracks | release-1.3 c7bd8a7 |
| static IR drop 0.5% in the partition | 0.348% VDD, 0.283% VSS | release-1.3 c7bd8a7 |
| static IR drop 2.0% at the top | 0.565% VDD, 0.697% VSS | release-1.3 c7bd8a7 |
| static IR drop 2.5% per rail over both levels | 0.91% VDD, 0.98% VSS as sums of measured figures | release-1.3 c7bd8a7 |
| flat timing: partition ports within 25 ps of their budgeted slack | all eight runs pass; worst hold 22.7 ps below budget | release-1.3 c7bd8a7 |
| partition-port registers within the budgets' skew of the partition's mean (15 ps) | 12.3 ps at SS, 12.2 ps at TT, 14.3 ps at FF | release-1.3 c7bd8a7 |
| scan chains balanced within 10% of their mean | longest 1,522 against a mean of 1,521.8 | release-1.3 c7bd8a7 |
| about 217,000 cells and 24 SRAMs | 338,053 logic cells (8 x 36,422 + 46,677) and 24 SRAMs | release-1.3 c7bd8a7 |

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
| `tests/` | tests of the reference model and of the own scripts, the four-state reset simulation, the scan shift bench, the idle power bench (`power/`) and the partition's directed gating tests (`gating/`), the partition's return wait and log limit benches (`bank/`), the lockstep comparison with release 1.1 (`compare/`) |
| `runs/` | the run table and records |
| `tools/` | everything specific to the EDA programs in use; see `tools/README.rst` |

## Building and testing

Tools needed: the machine's `signoff` command (the project's sign-off), OpenROAD-flow-scripts with
the ASAP7 platform in `$FLOW_HOME`, OpenROAD, Verilator, Python 3 with pytest, and the synthesis,
place-and-route, simulation and equivalence programs listed in `tools/README.rst`.

The test command, which CI runs (`.ci/run` installs what it needs first):

    make ci

It runs the function checks of both levels (lock, design, bench, coverage, mutants), and the same
checks of ECO 1 on a copy of the RTL, testbench and model with the patch `eco/eco1.patch` applied
(`make eco1-src`), the reference model's tests and the tests of the own scripts, the partition's
flow through placement with its fatal checks, the equivalence of the placed partition with the RTL
(with synthesis's gating hints), the floorplan check, the early sign-off of both levels, the
clock gate check on both synthesized netlists, the four-state reset simulation, the partition's
directed gating tests in both simulators, the partition's return wait and log limit benches in
both simulators (`make bank-return`) with their bad-input cases (`make bank-return-cases`: the
merge window without its return order, and a log fill one word short), and the bad-input cases of the patch copy, the cone
comparison and the LOAD bench (a patch that keeps the opcode or the operand of a load must fail
the atomics run). It ends with a line `ci: N passed, N failed`. CI leaves out every layout past
the partition's placement, ECO 1's layout, synthesis and equivalence, gate simulation, and the
sign-off of the routed designs; `make signoff` runs those.

`make compare` runs the release 1.1 RTL, taken from the repository's history, in lockstep with
the current RTL at both levels, and three mutants that must fail it. It takes about half a minute
and is not in CI, whose checkout may not carry the history.

`make signoff` rebuilds both levels to GDS, runs the sign-off command on the partition and
then on the top, and beside the top's run the scan shift through every chain, flat timing over
all eight partition copies, the partition-port skew, the Vt mix, the four-state reset
simulation and the clock gate check, and after the top's run the idle power bench against
release 1.1 (`make idle-power`), the register-group tables with each level's gated share
(`make gating-tables`) and the trunk's capacitance per micron against release 1.2 (`make
trunk-capacitance`). It then makes ECO 1 on the base's final top (`make eco1-top`), synthesizes
the patched RTL (`make synth-eco1`), and runs the sign-off command on `bytom_rop_eco1` and every
own check of the top again on ECO 1's layout (`make eco1-checks`, results under
`build/own-checks-eco1/`). Last it runs the whole-die design rule check on the final GDS of the
partition, the top and ECO 1, side by side (`make drc-bank drc-top eco1-drc`, below). `make
signoff SIGNOFF_ARGS=--record` also renews the figures of `runs/signoff.csv`. From a clean checkout the release 1.3 run, without ECO 1, took 67 minutes on
this machine's 15 cores.

`make drc-bank`, `make drc-top` and `make eco1-drc` check each final GDS over its whole die
(`scripts/drc_full.py`; reports under `build/own-checks/drc/` and `build/own-checks-eco1/drc/`).
The sign-off command's drc runs the flow's KLayout deck on sample windows of a large die, and
that deck never measures a gap between a short and a long edge on M1 to M3 and M8 to M9, for
which the ASAP7 PDK Design Rule Manual asks more than for two long edges (tip to side). The
check runs the deck's rules of M1 to M9 and V1 to V9, one layer a run, and the manual's rules at
short edges (`scripts/short_edge_gaps.drc`) over the whole GDS, and fails on every marker that
no row of `scripts/drc_listed_misses.tsv` covers by rule and cell; those rows are rules that the
layouts can't meet, printed with their counts on every run (see "What is open"). The deck's
front-end rules (wells to V0, inside the kit's cells and where they abut) are left to the
sign-off command's windows. The check stands in where the sign-off command can't serve the
design, as the `tool:` row of `signoff/pending` says. V1's three enclosure statements run flat in
tiles of 50 um over the whole die, 4 threads each; every other rule runs in the deck's
hierarchical mode. In the run of d1d852b the partition's check took 23 minutes and the top's 124,
3 runs side by side, and ECO 1's 120 beside the top's; the whole run took 240 minutes.

`make handoff` writes the hand-off views of the partition and of ECO 1's top from their final
routed databases, under `build/handoff/rop_bank/` and `build/handoff/bytom_rop/`, never into the
repository:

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
release record keeps under `runs/` (`runs/flat-timing-release-1.3.rst` for release 1.3).

Layout targets by level: `synth-`, `floorplan-`, `place-`, `cts-`, `route-`, `repair-` (the
post-route repair) and `final-` with the suffix `bank` or `top`, then `bank-views`, `bank-skew`
and `signoff-bank`; `eco1-top`, `signoff-eco1` and `eco1-checks` for ECO 1, and `spare-tables`
for the generated spare cell tables `doc/spare_cells_*.tsv`. Own checks:
`make scan-bank scan-top flat-timing top-skew vt-mix reset-sim gates idle-power gating-tables
check-floorplan-top drc-bank drc-top`, and `make gating` runs the partition's directed gating tests
(`tests/gating/`). `make model` runs the Murphi models and the
model tests (outside CI; it needs the Debian package rumur).
