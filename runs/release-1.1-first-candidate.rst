Release 1.1, first candidate: make signoff from a clean checkout of 150ff0b
============================================================================

Commit 150ff0b is the release 1.1 candidate. It is not declared, because flat
timing misses hold at SS on 7 ports (below).

``make signoff SIGNOFF_ARGS=--record`` ran on a fresh clone of commit 150ff0b
with an empty build folder, in a folder where the lock is judged. It rebuilt
partition layout 4 (run record "Partition layout 4: the flow held to the
sign-off budgets") and the top, with the narrow straps over the texture band
(run record "Texture band partitions fed like the others") and the clock taps
balanced after the tree, ran the sign-off command on both levels, and ran the
own checks beside the top's sign-off run. It took 70 minutes and ended with
status 2, because flat timing failed its hold runs at SS (below). Every other
target passed. ``make handoff`` then wrote all 13 views of each level, and
``make flat-excerpt`` the excerpt ``runs/flat-timing-release-1.1-first-candidate.rst``.

.. image:: pictures/top-release-1.1-first-candidate.png
   :width: 100%

.. image:: pictures/bank-layout4-final.png
   :width: 45%

Sign-off
--------

::

  SIGNOFF PASS rop_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS bytom_rop: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  PASS  drc          3 of 3 items passed, 2445 s
  after repair: [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.

Both runs ran with ``--record``, which renewed ``runs/signoff.csv`` (commit
efb3d0e). ``lock`` was judged and passed at both levels. The top's route gate
passed with no overflowed gcell edge.

=========================  =====================  =====================  ======================  ======================
figure                     rop_bank, 1.0          rop_bank, 1.1          bytom_rop, 1.0          bytom_rop, 1.1
=========================  =====================  =====================  ======================  ======================
setup slack, SS            +34.3 ps               +27.5 ps               +36.3 ps                +12.1 ps
hold slack, FF             +3.2 ps                +13.2 ps               +9.3 ps                 +12.5 ps
static IR drop             0.340% VDD,            0.340% VDD,            1.03% VDD, 1.10% VSS    1.04% VDD, 1.10% VSS
                           0.357% VSS             0.357% VSS
power, workload at TT      41.5 mW                41.5 mW                364.8 mW (block)        365.9 mW (block)
placed cells               42,109                 41,993                 56,633                  61,474
hold buffers               1,506                  2,578                  4,796                   8,536
clock latency              177.2 ps               180.3 ps               538.1 ps                588.0 ps
router violations          0                      0                      0                       0
=========================  =====================  =====================  ======================  ======================

The 1.0 figures are from the run record "Release 1.0" (commit 7849e78).

The top's setup slack fell from +36.3 to +12.1 ps and its hold buffers rose
from 4,796 to 8,536. The routed top first read hold at FF -7.9 ps on 78
endpoints, the worst on the texture stage 1 (``u_texture_pipe.stage1_data``),
whose clock branch the tap balance had sized with the taps. The ECO stage's
repair had those 78 met after 351 buffers, and then went on to lift every
endpoint below the flow's 10 ps hold margin, 2,700 buffers in all, which took
setup on the extracted layout from +42.0 to +9.1 ps (flow figures). Release
1.0 needed no hold repair in the ECO stage. The ECO stage repairs to the
margin once any corner misses, and a repair to zero would have been enough
here. That and the texture branch's target are listed as open in the release
note.

Own checks
----------

=======================================  ===========================================================
check                                    result
=======================================  ===========================================================
scan shift, partition                    SCAN PASS: 4 chains, 1395 cycles at 10.0 ns
scan shift, top                          SCAN PASS: 36 chains, 1584 cycles at 10.0 ns, longest
                                         chain 1,520 flops, 0.0% over the mean
four-state reset simulation              RESET PASS: no control output unknown in 200 cycles after
                                         a reset of 8 edges
Vt mix                                   VT MIX PASS: SLVT 4.8% of the partition, 2.9% of the top,
                                         4.5% over the chip (limit 32%)
partition-port skew (make top-skew)      PASS: every top register on a partition-port path within
                                         14.4 ps of its partition's mean arrival at SS, 13.3 ps at
                                         TT and 12.5 ps at FF, against the budgets' 15 ps. The top's
                                         port registers lie within 6.8, 7.5 and 9.4 ps of their mean
                                         (limit 30 ps)
flat timing, eight runs                  FAIL: setup at SS and FF and hold at FF pass in both modes.
                                         Hold at SS misses in both modes on 7 return ports, 25.2 to
                                         31.0 ps below their budgeted slack against the 25 ps allowed
=======================================  ===========================================================

The flat misses at SS, the same in func and shift::

  FLAT u_bank0    ret_data[26]            107.5       81.7      -25.9  MISS
  FLAT u_bank0    ret_data[37]             98.1       67.1      -31.0  MISS
  FLAT u_bank0    ret_data[43]            102.9       72.1      -30.7  MISS
  FLAT u_bank4    ret_data[5]              98.8       73.5      -25.3  MISS
  FLAT u_bank4    ret_data[18]             97.4       72.2      -25.2  MISS
  FLAT u_bank4    ret_data[38]            106.9       78.6      -28.3  MISS
  FLAT u_bank4    ret_data[45]            104.1       75.0      -29.2  MISS
  FLAT func min: 2296 ports compared, 8 unconstrained in the partition, 7 more than 25 ps below budget

The columns are the budgeted slack, the flat slack and their difference, in
ps. The flat slack of every missing port is +67.1 ps or more, so no path fails
hold. What misses is the budget's assumption: the budgets carry 15 ps of
skew, while below the trunk the top's clock and the partition's reach the two
registers of a crossing through different buffers, whose 5% derates the
partition alone does not see. At SS those take the whole tolerance on the
return ports of the westmost column. Release 1.0 timed hold in flat timing at
FF only (plan review U2), so the miss was not looked at then.

A fix is known and was tried (run record "Budgets with clock variation"):
minimum delays of -30 ps, 15 ps of skew and 15 ps of variation, made every
flat run pass on a trial top, but the rebuilt top then left one to five gcell
edges over their reserve at the spine's south-east corner in four of five
layouts, and it was not taken into this release.

The skew script with a skew of 5 ps in place of the budgets' 15 ps, as a bad
input, failed all 24 partition lines, eight partitions at three corners, and
make exited with status 2 (``make top-skew TOP_SKEW_BUDGET_PS=5``).

Band columns in the top's ir check
----------------------------------

Worst node of ``u_bank1`` and ``u_bank5`` (run record "Texture band partitions
fed like the others"):

=========  ==============  ==============  ==============  ==============
rail       u_bank1, 1.0    u_bank1, 1.1    u_bank5, 1.0    u_bank5, 1.1
=========  ==============  ==============  ==============  ==============
VDD        0.882%          0.784%          1.005%          0.858%
VSS        1.065%          0.890%          0.954%          0.812%
=========  ==============  ==============  ==============  ==============

The worst nodes of the top stay in ``u_bank7`` on VDD (1.041%) and ``u_bank0``
on VSS (1.102%), outside the band.

Release bars
------------

After ``runs/signoff.csv`` was renewed and committed (efb3d0e), ``signoff run
--release`` ran once on each level of the same build::

  SIGNOFF PASS rop_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS bytom_rop: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both bars pass, ``record`` included. They judge the sign-off command's checks
only, and flat timing is the project's own, so they do not see its miss.

What was not run
----------------

* The SRAMs have no layout and typical-only views, so their timing, the power
  and both IR figures are estimates.
* The hand-off views were written and checked for presence only.
* The floorplan check is not part of ``make signoff``. Run afterwards, read
  only, on this run's placed layout, it met 26 of 26 targets.
