Release 1.1: make signoff from a clean checkout of b074ad8
==========================================================

Commit b074ad8 is release 1.1. It replaces the first candidate, 150ff0b (run
record "Release 1.1, first candidate"), whose flat timing missed hold at SS on
7 ports. Against that candidate it takes the partition budgets of -30 ps
(commit 6caf01d) and the layout fixes of the run record "Spine congestion and
clock taps with the variation budgets".

``make signoff SIGNOFF_ARGS=--record`` ran on a fresh clone of commit b074ad8
with an empty build folder, in a folder where the lock is judged. It rebuilt
the partition with the new budgets (layout 5) and the top, ran the sign-off
command on both levels and the own checks beside the top's run. It took
63 minutes and ended with status 0. ``make handoff`` then wrote all 13 views
of each level, and ``make flat-excerpt`` the excerpt
``runs/flat-timing-release-1.1.rst``. The renewed ``runs/signoff.csv`` was
committed (1223ff1), and ``signoff run --release`` then ran on each level on
that build.

.. image:: pictures/top-release-1.1.png
   :width: 100%

.. image:: pictures/bank-layout5-final.png
   :width: 45%

Sign-off
--------

::

  SIGNOFF PASS rop_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS bytom_rop: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  PASS  drc          3 of 3 items passed, 2113 s
  ir drop/VDD pass 1.0391 % (at most 2), 7.27 mV at u_bank7 (420.552, 52.833)
  ir drop/VSS pass 1.1011 % (at most 2), 7.71 mV at u_bank0 (72.792, 201.123)

Release bars (``signoff run --release`` on the same build, from commit
1223ff1, whose changes against b074ad8 are documents, records, the pin plan and
the renewed figures)::

  SIGNOFF PASS rop_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS bytom_rop: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``lock`` was judged and passed at both levels. The top's global route had no
overflowed gcell edge, and its last incremental route after repair left no
edge over its adjusted capacity. Detailed routing and the ECO's reroute ended
with no violation.

=========================  ============  ============  ============  =============  =============  =============
figure                     rop_bank 1.0  rop_bank,     rop_bank 1.1  bytom_rop 1.0  bytom_rop,     bytom_rop 1.1
                                         150ff0b                                    150ff0b
=========================  ============  ============  ============  =============  =============  =============
setup slack, SS            +34.3 ps      +27.5 ps      +26.2 ps      +36.3 ps       +12.1 ps       +31.1 ps
hold slack, FF             +3.2 ps       +13.2 ps      +13.0 ps      +9.3 ps        +12.5 ps       +8.9 ps
static IR drop, VDD / VSS  0.340% /      0.340% /      0.340% /      1.03% /        1.04% /        1.04% /
                           0.357%        0.357%        0.357%        1.10%          1.10%          1.10%
power, workload at TT      41.5 mW       41.5 mW       41.4 mW       364.8 mW       365.9 mW       364.6 mW
                                                                     (block)        (block)        (block)
placed cells               42,109        41,993        42,613        56,633         61,474         57,199
hold buffers               1,506         2,578         2,857         4,796          8,536          5,073
clock latency, SS          177.2 ps      180.3 ps      168.8 ps      538.1 ps       588.0 ps       566.6 ps
router violations          0             0             0             0              0              0
=========================  ============  ============  ============  =============  =============  =============

The 1.0 figures are from the run record "Release 1.0" (commit 7849e78), the
150ff0b figures from "Release 1.1, first candidate".

The top's setup slack rose from +12.1 to +31.1 ps and its hold buffers fell
from 8,536 to 5,073. The first candidate's ECO had repaired 78 hold misses at
FF and then lifted every endpoint to the flow's 10 ps margin with 2,700
buffers. Here the ECO found no hold miss on the extracted layout (+9.1 ps at
FF), repaired setup from +7.5 ps, under its 10 ps margin, to +23.4 ps, and
sized the taps' stage buffers::

  [INFO FLW-0951] ECO: clk_tap_0 mean late arrival 569.5 ps against 583.1 ps
  [INFO FLW-0951] ECO: clk_tap_3 mean late arrival 593.0 ps against 583.1 ps
  [INFO FLW-0952] ECO: clk_tap_0 now 578.3 ps against 583.1 ps, clk_tap_0_stage_1 from BUFx24_ASAP7_75t_L to BUFx2_ASAP7_75t_L
  [INFO FLW-0952] ECO: clk_tap_3 now 583.0 ps against 583.1 ps, clk_tap_3_stage_1 and clk_tap_3_stage_1_stage_2 from BUFx4_ASAP7_75t_L and BUFx6f_ASAP7_75t_L to BUFx12f_ASAP7_75t_L and BUFx12f_ASAP7_75t_L

The top's hold at FF is +8.9 ps in sign-off, between two scan flops in the
mouth of ``u_bank6``, on top of the 8 ps hold uncertainty. The partition gave
up 1.3 ps of setup and kept its hold with 279 more hold buffers for the -30 ps
budgets.

Own checks
----------

======================================  ===================================================================
check                                   result
======================================  ===================================================================
scan shift                              PASS, 4 partition chains (1,331 flops) and 36 top chains, longest
                                        1,520 against a mean of 1,519.8
four-state reset simulation             PASS, no control output unknown in 200 cycles after a reset of 8
                                        edges
flat timing, eight runs                 PASS, 2,296 ports in func and 2,288 in shift. Hold at SS worst
                                        -7.4 ps against budget (``ret_data[20]`` of ``u_bank4``), was
                                        -31.0 ps on 150ff0b
partition-port skew                     PASS, farthest 12.0 ps at SS, 12.8 ps at TT, 13.9 ps at FF against
                                        15 ps; the same with a 5 ps budget fails (status 2)
Vt mix                                  PASS, SLVT 4.9% of the partition, 2.7% of the top, 4.6% overall
                                        against 32%
floorplan, top                          26 of 26 targets met on the run's placement, with the pin plan
                                        regenerated from the run's layouts (commit 5acf7a0)
======================================  ===================================================================

The worst rail over both levels, as a sum of measured figures, stays 1.38%
on VDD (1.039% at ``u_bank7`` and the partition's 0.340%) and 1.46% on VSS
(1.101% at ``u_bank0`` and 0.357%). The texture-band partitions read 0.784%
and 0.890% (``u_bank1``) and 0.857% and 0.811% (``u_bank5``).

Open
----

* The SRAM models are typical-only and have no layout, so every figure that
  rests on them is an estimate.
* ``clk_tap_0`` kept 4.8 ps below the taps' mean after the ECO, because its
  one stage buffer was already the slowest size.
