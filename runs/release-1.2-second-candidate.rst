Release 1.2, second candidate: make signoff from a clean checkout of af64093
============================================================================

Commit af64093 was the second candidate of release 1.2 and was declared
release 1.2 until commit 31291ee removed the leaf buffers that its ECO left
without load and balanced the clock branches again (run record "Release
1.2"). It gates the clocks of registers that hold
their value at both levels and changes no function, port, level name, clock,
mode, pin or outline. Release 1.1 stays buildable from commit b074ad8. The
first candidate, commit 73eb4ce, passed the sign-off command and both release
bars but missed the top's idle power target (run record "Release 1.2, first
candidate"). Against it, af64093 adds two commits:

* 46c3d70 gives the mouths' drain slots and the resolver's first stage a
  drain window flag, so that they load only while a tile drains (16 more
  registers at the top).
* af64093 measures each partition's clock pin again on the extraction of
  the ECO's own reroute and resizes its delay buffer there (below). Without
  it, the layout of 46c3d70 missed the partition-port skew rule (22.7 ps at
  SS against 15 ps) and flat hold at SS on four ports of ``u_bank4``.

``make signoff SIGNOFF_ARGS=--record`` ran on a fresh clone of af64093 with
an empty build folder, beside the lock, as the first long run of the
session. It rebuilt both levels, ran the sign-off command on both, the own
checks beside the top's run, and the idle power bench and the register-group
tables after it. It took 44 minutes and ended with status 0. ``make
flat-excerpt`` then wrote ``runs/flat-timing-release-1.2-second-candidate.rst``, ``make
pin-plan`` the pin plan (unchanged but for its source line) and ``make
handoff`` the 13 views of each level, and ``signoff run --release`` ran on
each level on that build with the renewed ``runs/signoff.csv``.

The partition's routed DEF and netlist are byte for byte those of the first
candidate, so its picture is the same.

.. image:: pictures/top-release-1.2-second-candidate.png
   :width: 100%

.. image:: pictures/bank-release-1.2.png
   :width: 45%

Sign-off
--------

::

  SIGNOFF PASS rop_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS bytom_rop: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  PASS  power        3 of 3 items passed
          note: each rop_bank counts with the 22.13 mW of its own run
  power total 194.4 mW on the run test=workload, mode func, corner TT
  ir drop/VDD 0.55486 % (at most 2), 3.88 mV at u_bank7 (420.552, 52.833)
  ir drop/VSS 0.58843 % (at most 2), 4.12 mV at u_bank0 (72.792, 201.123)

Release bars (``signoff run --release`` on the same build)::

  SIGNOFF PASS rop_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS bytom_rop: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``lock`` was judged and passed at both levels. Both global routes ended with
no gcell edge beyond its real tracks, and detailed routing and the ECO's
reroutes ended with no violation.

Before and after
----------------

Release 1.1 figures are those of its record ("Release 1.1", b074ad8), and
its power breakdown and idle figures are from the rebuild of b074ad8 in the
run record "Idle logic power" of that rebuild. Power is on the sustained workload at TT,
in mW, each group with its leakage; the block is the top and eight
partitions.

=============================  ==================  ==================  ==================  ==================
figure                         rop_bank 1.1        rop_bank 1.2        bytom_rop 1.1       bytom_rop 1.2
=============================  ==================  ==================  ==================  ==================
power, clock                   3.33                2.67                9.53                7.53
power, sequential              8.05                2.85                17.99               5.43
power, combinational           3.95                2.27                5.60                4.45
power, macro (SRAMs)           26.10               14.33               0                   0
power, level                   41.43               22.13               33.12               17.40
power, block                                                           364.57              194.42
leakage                        0.46                0.46                0.09                0.10
idle logic power               10.420              2.881               24.613              8.591
idle logic power, block                                                107.971             31.635
flops behind a gate            0 of 5,322          4,921 of 5,329      512 of 12,139       10,358 of 12,155
                                                   (92.3%)             (4.2%)              (85.2%)
clock gates                    0                   190                 2                   636
placed cells                   42,613              41,081              57,199              51,247
hold buffers                   2,857               6,040               5,073               11,535
clock latency, SS              168.8 ps            212.8 ps            566.6 ps            646.5 ps
clock skew (sign-off)          7.1 ps              13.2 ps             13.5 ps             40.9 ps
setup slack, SS                +26.2 ps            +10.5 ps            +31.1 ps            +34.4 ps
hold slack, FF                 +13.0 ps            +13.8 ps            +8.9 ps             +3.7 ps
gating setup, SS (flow)                            +94.6 ps                                +81.1 ps
gating hold, FF (flow)                             +76.7 ps                                +63.7 ps
static IR drop, VDD / VSS      0.340% / 0.357%     0.362% / 0.258%     1.04% / 1.10%       0.555% / 0.588%
=============================  ==================  ==================  ==================  ==================

The block's workload power fell 46.7%, from 364.6 to 194.4 mW, against the
target of at most 328 mW. Most of it is the SRAM clocks: the SRAM model
charges its clock pins on every edge, and the gated ports cut the
partition's macro group from 26.10 to 14.33 mW. The partition's flops
(sequential, 8.05 to 2.85 mW) give most of the rest. Against the first
candidate the top's own power fell from 21.49 to 17.40 mW, most of it in
its sequential group (7.51 to 5.43 mW) from the drain window.

Hold buffers doubled in the partition and more than doubled at the top. The
gates and their leaf buffers widen the spread of the registers' clock
arrivals, and short paths between a free register and a gated one take the
hold repair. The plan for this release leaves the hold buffer count out of
scope. The top's sign-off skew of 40.9 ps comes from the texture gates'
branch (below), which stands 26 ps before the taps.

Idle power
----------

The idle bench (reset, tile mode configured, 2,000 idle cycles) on both
final netlists, at TT with the sign-off parasitics, SRAMs left out
(``tests/power/idle_power.py``)::

  Level             Instances  Clock   Sequential  Combinational  Leakage  Logic
  bytom_rop         1          5.914   2.571       0.000          0.105    8.591
  rop_bank, mean    8          1.752   1.070       0.000          0.059    2.881
  block             1 + 8      19.927  11.128      0.000          0.581    31.635

  Level           Baseline  Now     Change
  bytom_rop       24.613    8.591   -65.1%
  rop_bank, mean  10.420    2.881   -72.4%
  block           107.971   31.635  -70.7%
  IDLE POWER PASS: 2000 cycles, at least 100.0% of pins annotated in every scope, block logic 31.635 mW

All three meet the target of at least 50% below release 1.1. The target
took three attempts. The first candidate (73eb4ce) read 13.673 mW at the
top (-44.4%), because the slot under each mouth's drain write pointer and
the resolver's first stage loaded on every idle edge, 2,048 registers in
all. The second (46c3d70, the drain window) read 8.569 mW on a trial, but
its layout missed the skew rule and flat hold. The third (af64093) keeps
that RTL and places the partitions' clock pins on the routed wires.

Clock tree
----------

The ECO first balances the taps and then measures each partition's boundary
registers against the middle of its mouth registers on the extracted
layout. Every partition stood 8.5 to 14.8 ps early, and each clock pin moved
to the net ahead of its leaf buffer behind a delay buffer::

  [FLW-0955] ECO: u_bank0 clock pin 10.2 ps early, now on clknet_0_clk_tap_0_out behind BUFx24_ASAP7_75t_L, +0.6 ps from its target
  [FLW-0955] ECO: u_bank1 clock pin 14.4 ps early, now on clknet_0_clk_tap_1_out behind BUFx4_ASAP7_75t_L, +1.8 ps from its target
  [FLW-0955] ECO: u_bank5 clock pin 14.6 ps early, now on clknet_0_clk_tap_1_out behind BUFx5_ASAP7_75t_L, -0.8 ps from its target

The buffers' new wires load the tap nets they hang on, which that choice
cannot see. On the extraction of the reroute seven partitions stood 4.7 to
7.6 ps early again, as on the trial of 46c3d70 that had missed the rule.
The new round resizes each of their buffers there, with two in series for
``u_bank1`` where the slowest single size still left it early, and a second
round resizes ``u_bank0`` once more::

  [FLW-0958] ECO: u_bank1 clock pin -6.3 ps from its target on the extraction, BUFx2_ASAP7_75t_L > BUFx6f_ASAP7_75t_L from BUFx4_ASAP7_75t_L, now +0.3 ps
  [FLW-0958] ECO: u_bank5 clock pin -7.6 ps from its target on the extraction, BUFx2_ASAP7_75t_L from BUFx5_ASAP7_75t_L, now -0.9 ps
  [FLW-0959] ECO: u_bank0 boundary registers -2.5 ps from the middle of their port registers (late, SS)
  [FLW-0959] ECO: u_bank1 boundary registers -0.1 ps from the middle of their port registers (late, SS)
  [FLW-0959] ECO: u_bank4 boundary registers +2.2 ps from the middle of their port registers (late, SS)
  [FLW-0959] ECO: u_bank7 boundary registers +2.3 ps from the middle of their port registers (late, SS)

All eight ended within 2.5 ps of their targets, and the skew rule's farthest
mouth register stands 14.0 ps from its partition's mean at SS (22.7 ps on the
layout of 46c3d70 without the new round). Each tap branch at SS on the final
extraction, from the ECO's report::

  clk_tap_0                   3985 flops  mean 676.6 ps (target 665.7)  BUFx5 > BUFx6f > BUFx10  driver edge 11.7 ps  worst flop edge 32.0 ps
  clk_tap_1                   1925 flops  mean 675.3 ps (target 665.7)  BUFx8  driver edge 22.0 ps  worst flop edge 30.6 ps
  clk_tap_2                   2468 flops  mean 675.4 ps (target 665.7)  BUFx4 > BUFx16f  driver edge 9.7 ps  worst flop edge 31.3 ps
  clk_tap_3                   3521 flops  mean 671.5 ps (target 665.7)  BUFx4 > BUFx24  driver edge 12.8 ps  worst flop edge 30.5 ps
  clk_texture_gates_buffer     256 flops  mean 649.1 ps (target 665.7)  BUFx4 > BUFx4 > BUFx24  driver edge 15.0 ps  worst flop edge 20.2 ps

The four taps agree within 5.1 ps. They stand 6 to 11 ps after the target
that the ECO set before the partition pins, since the pins' buffers load
their first nets. The texture gates' branch was already 24 ps early with
two delay stages, the most that the ECO adds, and it stays 26 ps before the
taps. The skew rule, which covers every top register on a partition's port
paths, and the sign-off command's clock and slack checks pass with it, but
it sets the top's sign-off skew. A third delay stage or a later tap point
could close it.

Own checks
----------

======================================  ===================================================================
check                                   result
======================================  ===================================================================
scan shift                              PASS, 4 partition chains (1,332 or 1,333 flops) and 36 top chains
                                        (1,520 to 1,522), with every gate's test enable on ``scan_en``
four-state reset simulation             PASS, no control output unknown in 200 cycles after a reset of 8
                                        edges
flat timing, eight runs                 PASS, 2,296 ports in func and 2,288 in shift. Hold at SS worst
                                        -17.2 ps against budget (``drain_data[97]`` of ``u_bank5``)
partition-port skew                     PASS, farthest 14.0 ps at SS, 11.9 ps at TT, 11.3 ps at FF against
                                        15 ps
Vt mix                                  PASS, SLVT 4.2% of the partition, 3.6% of the top, 4.1% overall
                                        against 32%
clock gates (``make gates``)            PASS, 190 and 636 gates: no enable from a port in the same cycle,
                                        none behind another gate, every test enable on ``scan_en``
idle power                              PASS, top -65.1%, partition -72.4%, block -70.7%, each against at
                                        least -50%
register groups                         PASS, 92.3% of the partition's flops and 85.2% of the top's
                                        behind a gate, against 85% (``make gating-tables``)
======================================  ===================================================================

CI was not run on af64093 itself. Against commit 7bc5d76, on which CI
passed (13 steps in about 10 minutes), it changes only the top's ECO script,
which CI does not run.

Open
----

* Hold buffers, above, out of the plan's scope for this release.
* The texture gates' clock branch, 26 ps before the taps (above).
* The four leaf buffers that clocked the partitions' pins before the ECO
  moved them (``clkbuf_leaf_0_clk_tap_0_out`` to ``_3_out``, BUFx16f and
  BUFx24) are left with no load in the final netlist. They still load the
  taps' first nets and draw clock power.
* The top's hold slack at FF is +3.7 ps, against +9.6 ps on the first
  candidate.
* No sequential comparison of the 1.1 and 1.2 RTL was made (plan review
  G13). Each netlist is proven equal to its own RTL with the gates as
  enables.
* The directed gating tests pass in the four-state simulator on the
  partition's RTL and on its synthesized and final netlists (528 variants,
  on the first candidate's partition, which this run rebuilt unchanged).
  Their Verilator build was stopped after 35 minutes of compilation and not
  run.
* The SRAM models are typical-only and have no layout, so every figure that
  rests on them, and the SRAM clock saving above all, is an estimate.
