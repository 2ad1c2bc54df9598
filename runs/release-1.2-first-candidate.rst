Release 1.2, first candidate: make signoff from a clean checkout of 73eb4ce
===========================================================================

Commit 73eb4ce was the first candidate of release 1.2 and was declared
release 1.2 until commit af64093 met the top's idle power target (run record
"Release 1.2"). It gates the clocks of registers that hold
their value at both levels and changes no function, port, level name, clock,
mode, pin or outline. Release 1.1 stays buildable from commit b074ad8.

``make signoff SIGNOFF_ARGS=--record`` ran on a fresh clone of 73eb4ce with
an empty build folder, beside the lock, as the first whole ``make signoff``
of the session. A start on commit badac1a before it was stopped when the
top's sign-off run could not read its netlist, because the ECO had given the
delay buffer at a partition's clock pin and its output net one name (fixed
in 73eb4ce). The run rebuilt both levels, ran the sign-off command on both,
the own checks beside the top's run, and the idle power bench after it. It
took 52 minutes and ended with status 2, because the idle power script
failed the top's target (below). The register-group tables were then
written by ``make gating-tables`` on the same build, since the run had
started them beside the idle bench, before its activity existed (fixed in
46c3d70). ``make flat-excerpt`` wrote ``runs/flat-timing-release-1.2-first-candidate.rst``
and ``make pin-plan`` the pin plan from the run's layouts, unchanged but
for its source line. ``signoff run --release`` ran on each level on that
build with the renewed ``runs/signoff.csv``.

.. image:: pictures/top-release-1.2-first-candidate.png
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
  ir drop/VDD 0.735 % (at most 2), 5.14 mV at clkbuf_7_4__f_clk_tap_3_out (492.858, 94.5)
  ir drop/VSS 0.88443 % (at most 2), 6.19 mV at clkbuf_7_6__f_clk_tap_3_out (492.858, 108.81)

Release bars (``signoff run --release`` on the same build)::

  SIGNOFF PASS rop_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS bytom_rop: 30 passed; not applicable: frozen, antenna, rebuilt, faults

They judge only the sign-off command's checks, so they pass with the top's
idle power target missed.

``lock`` was judged and passed at both levels. Both global routes ended with
no gcell edge beyond its real tracks, and detailed routing and the ECO's
reroute ended with no violation.

Before and after
----------------

Release 1.1 figures are those of its record ("Release 1.1", b074ad8), and
its power breakdown and idle figures are from a rebuild of b074ad8 in this
session, whose workload power matched the record (41.43 and 364.57 mW).
Power is on the sustained workload at TT, in mW, each group with its
leakage; the block is the top and eight partitions.

=============================  ==================  ==================  ==================  ==================
figure                         rop_bank 1.1        rop_bank 1.2        bytom_rop 1.1       bytom_rop 1.2
=============================  ==================  ==================  ==================  ==================
power, clock                   3.33                2.67                9.53                9.43
power, sequential              8.05                2.85                17.99               7.51
power, combinational           3.95                2.27                5.60                4.55
power, macro (SRAMs)           26.10               14.33               0                   0
power, level                   41.43               22.13               33.12               21.49
power, block                                                           364.57              198.50
leakage                        0.46                0.46                0.09                0.10
idle logic power               10.420              2.881               24.613              13.673
idle logic power, block                                                107.971             36.718
flops behind a gate            0 of 5,322          4,921 of 5,329      512 of 12,139       10,358 of 12,139
                                                   (92.3%)             (4.2%)              (85.3%)
clock gates                    0                   190                 2                   636
placed cells                   42,613              41,081              57,199              54,681
hold buffers                   2,857               6,040               5,073               14,999
clock latency, SS              168.8 ps            212.8 ps            566.6 ps            628.0 ps
clock skew (sign-off)          7.1 ps              13.2 ps             13.5 ps             30.4 ps
setup slack, SS                +26.2 ps            +10.5 ps            +31.1 ps            +28.1 ps
hold slack, FF                 +13.0 ps            +13.8 ps            +8.9 ps             +9.6 ps
gating setup, SS (flow)                            +94.6 ps                                +69.8 ps
gating hold, FF (flow)                             +76.7 ps                                +67.9 ps
static IR drop, VDD / VSS      0.340% / 0.357%     0.362% / 0.258%     1.04% / 1.10%       0.735% / 0.884%
=============================  ==================  ==================  ==================  ==================

The block's workload power fell 45.6%, from 364.6 to 198.5 mW, against the
target of at most 328 mW. Most of it is the SRAM clocks: the SRAM model
charges its clock pins on every edge, and the gated ports cut the
partition's macro group from 26.10 to 14.33 mW. The partition's flops
(sequential, 8.05 to 2.85 mW) give the rest. The top's clock group barely
moved: its taps still clock the 636 gates and the 1,781 free registers every
cycle, and the leaf buffers below the gates were sized for the median delay
after their gate, which took 488 of them to BUFx24.

Hold buffers doubled in the partition and tripled at the top. The gates and
their leaf buffers widen the spread of the registers' clock arrivals (the
top's sign-off skew went from 13.5 to 30.4 ps), and short paths between a
free register and a gated one take the hold repair. The plan for this
release leaves the hold buffer count out of scope.

Idle power
----------

The idle bench (reset, tile mode configured, 2,000 idle cycles) on both
final netlists, at TT with the sign-off parasitics, SRAMs left out
(``tests/power/idle_power.py``)::

  Level           Baseline  Now     Change
  bytom_rop       24.613    13.673  -44.4%
  rop_bank, mean  10.420    2.881   -72.4%
  block           107.971   36.718  -66.0%
  IDLE POWER FAIL: against release 1.1, commit b074ad8 rebuilt, bytom_rop 13.673 mW is 55.6% of 24.613 mW (target at most 50%)

The partition and the block meet the target, the top does not. The group
tables of this run show why: the slot under each mouth's drain write
pointer loaded the bank port on every edge while the buffer was not full,
and the resolver's first stage on every edge while it was open, 2,048
registers clocked in every idle cycle. Commit 46c3d70 gives both a drain
window flag. A trial top on that RTL with this run's partition read 8.569 mW
at idle (-65.2%, the block 31.614 mW, -70.7%). A second ``make signoff`` run
on 46c3d70 passed the partition's sign-off and every check of the top's run
up to its DRC, where the machine stopped it for lack of memory (three runs
side by side), so its idle bench never ran. Its layout missed the
partition-port skew rule (22.7 ps at SS against 15 ps) and flat hold at SS
on four ``ret_data`` ports of ``u_bank4`` (27.8 ps below budget against
25 ps), so it was not taken as the release. That is one
attempt on the target, not three, and the miss stays open in
``signoff/pending``.

Clock tree
----------

Each tap branch at SS on the extracted layout, from the ECO's report, with
the delay stages ahead of the driver::

  clk_tap_0                   4053 flops  mean 652.2 ps (target 653.2)  BUFx2 > BUFx8  driver edge 13.2 ps  worst flop edge 33.6 ps
  clk_tap_1                   1941 flops  mean 653.0 ps (target 653.2)  BUFx5 > BUFx8  driver edge 13.9 ps  worst flop edge 31.4 ps
  clk_tap_2                   2385 flops  mean 655.8 ps (target 653.2)  BUFx12  driver edge 13.1 ps  worst flop edge 30.7 ps
  clk_tap_3                   3504 flops  mean 653.1 ps (target 653.2)  BUFx10  driver edge 11.9 ps  worst flop edge 29.5 ps
  clk_texture_gates_buffer     256 flops  mean 648.7 ps (target 653.2)  BUFx4 > BUFx4 > BUFx8  driver edge 22.7 ps  worst flop edge 29.2 ps

In release 1.1 the ECO had balanced tap 0 by shrinking its only buffer from
BUFx24 to BUFx2, so that a whole tap hung on a starved driver. Each tap now
has a driver sized for its load (edge 11.9 to 22.7 ps) with the delay
stages ahead of it.

The ECO measured each partition's boundary registers against the middle of
its mouth registers on the extracted layout and delayed four of the eight
clock pins::

  [FLW-0954] ECO: u_bank0 boundary registers -5.3 ps from the middle of its 973 port registers
  [FLW-0954] ECO: u_bank1 boundary registers -5.2 ps from the middle of its 973 port registers
  [FLW-0954] ECO: u_bank2 boundary registers -24.6 ps from the middle of its 973 port registers
  [FLW-0954] ECO: u_bank3 boundary registers -14.6 ps from the middle of its 968 port registers
  [FLW-0954] ECO: u_bank4 boundary registers -4.8 ps from the middle of its 973 port registers
  [FLW-0954] ECO: u_bank5 boundary registers -4.9 ps from the middle of its 973 port registers
  [FLW-0954] ECO: u_bank6 boundary registers -24.2 ps from the middle of its 973 port registers
  [FLW-0954] ECO: u_bank7 boundary registers -11.7 ps from the middle of its 973 port registers
  [FLW-0955] ECO: u_bank0 clock pin kept, since the fastest delay buffer would leave it 16.7 ps off
  [FLW-0955] ECO: u_bank1 clock pin kept, since the fastest delay buffer would leave it 17.4 ps off
  [FLW-0955] ECO: u_bank2 clock pin behind BUFx6f, -2.0 ps from its target
  [FLW-0955] ECO: u_bank3 clock pin behind BUFx6f, +8.4 ps from its target
  [FLW-0955] ECO: u_bank4 clock pin kept, since the fastest delay buffer would leave it 17.1 ps off
  [FLW-0955] ECO: u_bank5 clock pin kept, since the fastest delay buffer would leave it 17.7 ps off
  [FLW-0955] ECO: u_bank6 clock pin behind BUFx4f, +0.6 ps from its target
  [FLW-0955] ECO: u_bank7 clock pin behind BUFx6f, +10.0 ps from its target

Own checks
----------

======================================  ===================================================================
check                                   result
======================================  ===================================================================
scan shift                              PASS, 4 partition chains (1,332 or 1,333 flops) and 36 top chains
                                        (1,516 to 1,522), with every gate's test enable on ``scan_en``
four-state reset simulation             PASS, no control output unknown in 200 cycles after a reset of 8
                                        edges
flat timing, eight runs                 PASS, 2,296 ports in func and 2,288 in shift. Hold at SS worst
                                        -15.3 ps against budget (``ret_data[47]`` of ``u_bank4``)
partition-port skew                     PASS, farthest 14.0 ps at SS, 14.3 ps at TT, 13.7 ps at FF against
                                        15 ps
Vt mix                                  PASS, SLVT 4.2% of the partition, 3.0% of the top, 4.0% overall
                                        against 32%
clock gates (``make gates``)            PASS, 190 and 636 gates: no enable from a port in the same cycle,
                                        none behind another gate, every test enable on ``scan_en``
idle power                              FAIL at the top (-44.4% against at least -50%); partition -72.4%,
                                        block -66.0%
register groups                         PASS, 92.3% of the partition's flops and 85.3% of the top's
                                        behind a gate, against 85% (``make gating-tables``)
======================================  ===================================================================

Checks outside the run: CI on 46c3d70 passed (13 steps in about 10
minutes, the partition's directed gating tests on its RTL among them). The
directed gating tests pass on the partition's RTL and on its synthesized and
final netlists in the four-state simulator (528 variants); their Verilator
build was stopped after 35 minutes of compilation and not run. A copy of the
RTL that gates each window entry from its valid alone fails them.

Open
----

* The top's idle logic power target (above).
* Hold buffers, above, out of the plan's scope for this release.
* No sequential comparison of the 1.1 and 1.2 RTL was made (plan review
  G13).
* The SRAM models are typical-only and have no layout, so every figure that
  rests on them, and the SRAM clock saving above all, is an estimate.
