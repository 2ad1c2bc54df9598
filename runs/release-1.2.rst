Release 1.2: clock gating, make signoff from a clean checkout of 31291ee
========================================================================

Commit 31291ee is release 1.2. It gates the clocks of registers that hold
their value at both levels and changes no function, port, level name, clock,
mode, pin or outline. Release 1.1 stays buildable from commit b074ad8. Two
candidates came before it:

* 73eb4ce passed the sign-off command and both release bars but missed the
  top's idle power target (run record "Release 1.2, first candidate").
* af64093 added the mouths' drain window (46c3d70) and measured each
  partition's clock pin again on the extraction of the ECO's own reroute.
  It passed everything, the idle targets included, but its ECO left four
  leaf buffers without load and the texture gates' clock branch 26 ps
  before the taps (run record "Release 1.2, second candidate").

Against af64093, 31291ee changes only the top's ECO. The leaf buffers that
the partition pins leave without load are removed, and once the pins have
moved the clock branches are sized again on the extraction of the reroute,
with a third delay stage where two are not enough.

``make signoff SIGNOFF_ARGS=--record`` ran on a fresh clone of 31291ee with
an empty build folder, beside the lock. It rebuilt both levels, ran the
sign-off command on both, the own checks beside the top's run, and the idle
power bench and the register-group tables after it. It took 51 minutes and
ended with status 0. ``make flat-excerpt`` then wrote
``runs/flat-timing-release-1.2.rst``, ``make pin-plan`` the pin plan
(unchanged but for its source line) and ``make handoff`` the views of each
level, and ``signoff run --release`` ran on each level on that build with
the renewed ``runs/signoff.csv``.

The partition's routed DEF and netlist are byte for byte those of both
earlier candidates, so its picture is the same.

.. image:: pictures/top-release-1.2.png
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
  power total 194.6 mW on the run test=workload, mode func, corner TT
  ir drop/VDD 0.55486 % (at most 2), 3.88 mV at u_bank7 (420.552, 52.833)
  ir drop/VSS 0.58843 % (at most 2), 4.12 mV at u_bank0 (72.792, 201.123)

Release bars (``signoff run --release`` on the same build)::

  SIGNOFF PASS rop_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS bytom_rop: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's bar run was started twice: the first ended when the machine ran
out of memory under a compilation started beside it, and the second ran to
the end on the same build.

``lock`` was judged and passed at both levels. Both global routes ended with
no gcell edge beyond its real tracks, and detailed routing and the ECO's
reroutes ended with no violation.

Before and after
----------------

Release 1.1 figures are those of its record ("Release 1.1", b074ad8), and
its power breakdown and idle figures are from the rebuild of b074ad8 in the
run record "Idle logic power" of that rebuild. Power is on the sustained
workload at TT, in mW, each group with its leakage; the block is the top and
eight partitions.

=============================  ==================  ==================  ==================  ==================
figure                         rop_bank 1.1        rop_bank 1.2        bytom_rop 1.1       bytom_rop 1.2
=============================  ==================  ==================  ==================  ==================
power, clock                   3.33                2.67                9.53                7.45
power, sequential              8.05                2.85                17.99               5.43
power, combinational           3.95                2.27                5.60                4.66
power, macro (SRAMs)           26.10               14.33               0                   0
power, level                   41.43               22.13               33.12               17.54
power, block                                                           364.57              194.55
leakage                        0.46                0.46                0.09                0.10
idle logic power               10.420              2.881               24.613              8.517
idle logic power, block                                                107.971             31.561
flops behind a gate            0 of 5,322          4,921 of 5,329      512 of 12,139       10,358 of 12,155
                                                   (92.3%)             (4.2%)              (85.2%)
clock gates                    0                   190                 2                   636
placed cells                   42,613              41,081              57,199              55,385
hold buffers                   2,857               6,040               5,073               15,677
clock latency, SS              168.8 ps            212.8 ps            566.6 ps            643.9 ps
clock skew (sign-off)          7.1 ps              13.2 ps             13.5 ps             24.3 ps
setup slack, SS                +26.2 ps            +10.5 ps            +31.1 ps            +32.2 ps
hold slack, FF                 +13.0 ps            +13.8 ps            +8.9 ps             +10.0 ps
gating setup, SS (flow)                            +94.6 ps                                +81.1 ps
gating hold, FF (flow)                             +76.7 ps                                +64.6 ps
static IR drop, VDD / VSS      0.340% / 0.357%     0.362% / 0.258%     1.04% / 1.10%       0.555% / 0.588%
=============================  ==================  ==================  ==================  ==================

The block's workload power fell 46.6%, from 364.6 to 194.6 mW, against the
target of at most 328 mW. Most of it is the SRAM clocks: the SRAM model
charges its clock pins on every edge, and the gated ports cut the
partition's macro group from 26.10 to 14.33 mW. The partition's flops
(sequential, 8.05 to 2.85 mW) give most of the rest. Against the first
candidate the top's own power fell from 21.49 to 17.54 mW, most of it in
its sequential group (7.51 to 5.43 mW) from the drain window.

Hold buffers doubled in the partition and tripled at the top. The gates and
their leaf buffers widen the spread of the registers' clock arrivals, and
short paths between a free register and a gated one take the hold repair.
The plan for this release leaves the hold buffer count out of scope. At the
top 4,142 of them come from the ECO (below).

Idle power
----------

The idle bench (reset, tile mode configured, 2,000 idle cycles) on both
final netlists, at TT with the sign-off parasitics, SRAMs left out
(``tests/power/idle_power.py``)::

  Level             Instances  Clock   Sequential  Combinational  Leakage  Logic
  bytom_rop         1          5.837   2.571       0.000          0.108    8.517
  rop_bank, mean    8          1.752   1.070       0.000          0.059    2.881
  block             1 + 8      19.850  11.128      0.000          0.584    31.561

  Level           Baseline  Now     Change
  bytom_rop       24.613    8.517   -65.4%
  rop_bank, mean  10.420    2.881   -72.4%
  block           107.971   31.561  -70.8%
  IDLE POWER PASS: 2000 cycles, at least 100.0% of pins annotated in every scope, block logic 31.561 mW

All three meet the target of at least 50% below release 1.1. The target
took three attempts. The first candidate (73eb4ce) read 13.673 mW at the
top (-44.4%), because the slot under each mouth's drain write pointer and
the resolver's first stage loaded on every idle edge, 2,048 registers in
all. The second (46c3d70, the drain window) read 8.569 mW on a trial, but
its layout missed the skew rule and flat hold. The third (af64093, then
31291ee) keeps that RTL and places the partitions' clock pins on the routed
wires.

Clock tree
----------

The ECO first balances the branches on the extracted layout, giving the
texture gates' branch a third delay stage, and then measures each
partition's boundary registers against the middle of its mouth registers.
Every partition stood 9.8 to 15.2 ps early, and each clock pin moved to the
net ahead of its leaf buffer behind a delay buffer. The four leaf buffers
that had clocked the pins then drove nothing and were removed::

  [FLW-0952] ECO: clk_texture_gates_buffer now 665.3 ps against 665.7 ps, BUFx4 > BUFx4 > BUFx4 > BUFx12 from BUFx4 > BUFx4 > BUFx24
  [FLW-0955] ECO: u_bank1 clock pin 14.4 ps early, now on clknet_0_clk_tap_1_out behind BUFx4, +1.8 ps from its target
  [FLW-0960] ECO: clkbuf_leaf_0_clk_tap_1_out (BUFx24) drove nothing once the clock pins moved, and was removed

The later texture branch cost hold on the scan path into one of its
registers (``u_texture_pipe.tex_out_data[237]``, -1.7 ps at its scan
input). That one miss started the ECO's hold repair, which works to
the flow's 10 ps margin and so took 4,142 buffers over 50 endpoints, most
of them for margin. The af64093 layout had no miss at that point and took
none.

On the extraction of the reroute the pins' buffers had moved the branches
and six partitions stood 3.3 to 7.1 ps early again. The rounds there size
tap 0 and the texture branch once more and resize six of the pins' buffers::

  [FLW-0952] ECO: clk_texture_gates_buffer now 673.1 ps against 673.1 ps, BUFx2 > BUFx4 > BUFx4 > BUFx8 from BUFx4 > BUFx4 > BUFx4 > BUFx12
  [FLW-0958] ECO: u_bank4 clock pin -7.1 ps from its target on the extraction, BUFx4 from BUFx12, now +1.5 ps
  [FLW-0959] ECO: u_bank0 boundary registers +2.0 ps from the middle of their port registers (late, SS)
  [FLW-0959] ECO: u_bank7 boundary registers -2.6 ps from the middle of their port registers (late, SS)

Every partition ended within 2.6 ps of its target. Each branch at SS on the
final extraction, from the ECO's report::

  clk_tap_0                   3985 flops  mean 671.2 ps (target 671.2)  BUFx4f > BUFx3 > BUFx10  driver edge 11.6 ps  worst flop edge 32.4 ps
  clk_tap_1                   1925 flops  mean 671.0 ps (target 671.2)  BUFx8  driver edge 21.6 ps  worst flop edge 30.8 ps
  clk_tap_2                   2468 flops  mean 672.4 ps (target 671.2)  BUFx4 > BUFx16f  driver edge 9.7 ps  worst flop edge 31.3 ps
  clk_tap_3                   3521 flops  mean 670.3 ps (target 671.2)  BUFx4 > BUFx24  driver edge 12.8 ps  worst flop edge 30.6 ps
  clk_texture_gates_buffer     256 flops  mean 673.1 ps (target 671.2)  BUFx2 > BUFx4 > BUFx4 > BUFx8  driver edge 19.9 ps  worst flop edge 20.2 ps

The five branches agree within 2.8 ps, where af64093 left the texture branch
26 ps before the taps. The top's sign-off skew fell from 40.9 to 24.3 ps and
its hold slack at FF rose from +3.7 to +10.0 ps.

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
                                        -19.8 ps against budget (``drain_data[97]`` of ``u_bank5``)
partition-port skew                     PASS, farthest 13.8 ps at SS, 12.4 ps at TT, 12.9 ps at FF against
                                        15 ps
Vt mix                                  PASS, SLVT 4.2% of the partition, 3.4% of the top, 4.1% overall
                                        against 32%
clock gates (``make gates``)            PASS, 190 and 636 gates: no enable from a port in the same cycle,
                                        none behind another gate, every test enable on ``scan_en``
idle power                              PASS, top -65.4%, partition -72.4%, block -70.8%, each against at
                                        least -50%
register groups                         PASS, 92.3% of the partition's flops and 85.2% of the top's
                                        behind a gate, against 85% (``make gating-tables``)
======================================  ===================================================================

CI passed on 31291ee (``ci: 13 passed, 0 failed`` in 10 minutes, on a
clean clone as root with an empty home folder), the partition's directed
gating tests on its RTL among them.

Open
----

* Hold buffers, above, out of the plan's scope for this release. The ECO's
  hold repair works to the flow's 10 ps margin whenever one endpoint misses,
  which here cost 4,142 buffers for one miss of 1.7 ps.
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
