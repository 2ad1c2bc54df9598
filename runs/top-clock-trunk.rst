Top clock trunk and the partition-port register skew
=====================================================

Layout F7 clocked the whole top from one tree of the tree builder. It branched
near the root, so a partition's clock pin and its mouth registers shared
little of it, and each took about 400 ps of uncommon tree with 5% OCV on it.
The skew script read the registers on each partition's port paths 21 to 27 ps
apart against the plan's 10 ps (R9), and hold repair added 10,150 buffers.

We replaced it with a trunk along the spine's center line that splits twice
with equal wire into four taps, one under each partition column
(``flow/bytom_rop/clock_trunk.tcl``). Each tap takes the two partitions of its
column and the top registers nearest to it, and the tree builder builds one
tree under each tap with ``-clk_nets``. A partition and its mouth now share the
trunk and the tap. Four layouts were made on the same netlist, partition
layout 3 and the new power grid, each from the clock tree on. Skew is the
project's skew script (``make top-skew``) on the final layout, spread of each
partition's port-path registers together with its boundary registers.

Attempts
--------

1. Trunk and taps, with the texture stages' two clock gates as sinks of tap 1.
   The partition-port registers came within 7.2 to 10.5 ps at SS and 7.9 to
   9.2 ps at FF. The tree builder balanced the clock gates as registers, so
   the 514 gated registers arrived 150 ps after the others at SS (84 ps at
   FF), far outside the 30 ps that the top's port registers are held to::

     slow     port registers 1194 (931 capture, 572 launch), from 516.1 to 676.3 ps, spread 160.2 ps
     fast u_texture_pipe.stage1_data[0]$_DFF_P_ at 401.7 ps, 84.3 ps from the mean

2. The gates moved after the tree to the net that drives the partitions'
   clock pins in tap 1, and the pins asked 10 ps instead of 12. The gated
   registers came back to the others (port registers 28.0 ps apart at SS),
   but the partition-port spread grew to 14.6 to 16.4 ps at SS.
3. The gates on a copy of that net's buffer, to keep their load off the
   partitions' pins, with the pins back at 12 ps, and clock nets held to
   M4 to M7 in global routing. ``u_bank1`` and ``u_bank5`` then read 27.9 and
   27.1 ps at SS. Their clock pins were one level deeper in tap 1's tree than
   the other columns' (three buffers under the tap against two), 17 ps late:
   with the gates among its sinks the tree builder had balanced that tap
   differently. The same layout without the layer setting gave the same
   figures to 0.1 ps, so the setting was dropped.
4. The gates wait on the trunk while the trees are built, so all four taps
   are built alike, and then take the copy of tap 1's pin buffer. This is the
   layout that the flow now builds.

===================================  ============  ===========  ============  ============  ============
figure                               F7 (5765798)  attempt 1    attempt 2     attempt 3     attempt 4
===================================  ============  ===========  ============  ============  ============
mean insertion delay at SS (ps)      501.3         524.5        522.8         524.4         522.4
mean insertion delay at TT (ps)      375.4         not read     390.9         392.6         391.5
mean insertion delay at FF (ps)      303.8         317.4        315.8         317.1         316.2
port registers, spread at SS (ps)    21.8          160.2        28.0          19.0          34.0
partition-port registers at SS (ps)  23.4 to 27.5  7.2 to 10.5  14.6 to 16.4  13.4 to 27.9  10.0 to 14.9
partition-port registers at TT (ps)  21.6 to 25.2  not read     11.6 to 13.6  9.6 to 21.1   8.9 to 12.6
partition-port registers at FF (ps)  21.2 to 24.6  7.9 to 9.2   10.9 to 12.6  8.5 to 17.8   8.8 to 11.0
hold buffers, clock tree step        3,297         4,505        2,257         not read      2,048
hold buffers, global route step      6,853         3,794        3,348         not read      2,752
===================================  ============  ===========  ============  ============  ============

In attempt 4 the layout holds 4,796 hold buffers (3,020 BUFx2, 1,740 BUFx4,
28 BUFx6f, 8 BUFx3) against 10,150 in F7 (6,380 BUFx2, 3,707 BUFx4, 62 BUFx3,
1 BUFx6f), and the top has 56,633 cells against 61,125. Setup slack by the
router's own extraction is +35.1 ps at SS and hold +9.2 ps at FF.

Insertion delay
---------------

The mean insertion delay did not fall. The trunk reaches the taps at about
300 ps at SS, through the repeaters, the two splits and the taps, and under
each tap the registers wait about 180 ps longer than the partitions' clock
pins, which is the partition's own insertion delay. A top register therefore
cannot be clocked much before the partition's insertion delay plus the time
to reach the farthest partition clock pin, and F7 was already close to that.
What changed is the share of the tree that a partition and its mouth have in
common.

What stays open
---------------

The plan's 10 ps between the mouth registers and the partition's boundary
registers is met in attempt 4 only at FF (seven of eight partitions) and at TT
(three of eight). The partition's own boundary registers already spread
7.1 ps at SS and 7.9 ps at FF, so the top's registers have about 3 ps left,
less than the routed leaves of a tap's tree vary. The item stays in
``signoff/pending`` with the best figures of attempt 4. Flat timing, which
takes the real arrivals, is the check that the budgets hold.
