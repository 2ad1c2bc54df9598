Spine congestion and clock taps with the variation budgets
==========================================================

The budgets of -30 ps (15 ps of skew and 15 ps of clock variation, commit
6caf01d) change the partition's views, and the first top built on them
overflowed the global route at the spine's south-east corner in four of five
layouts (run record "Budgets with clock variation"). This record follows that
corner to its causes, then the skew rule, which the new top first missed.

All trials ran on the top only, from the working tree after commit 9a00f92
with the budget change applied, on the partition rebuilt with the -30 ps
budgets (42,613 cells, flow setup +25.0 ps at SS, hold +13.8 ps at FF), one
build folder a trial, four threads each. Figures are from the flow's own
global route (``5_1_grt``) unless marked.

Where the corner's wires came from
----------------------------------

The router's tightest area was (472.0, 108.3) to (474.2, 110.6) um, at 112
to 115% of what detailed routing can fill, just east of ``u_bank7``'s
north-east corner. The nets crossing the line x = 468 um in the spine's lower
half were counted by their ends: 142 were ``load_data`` port nets, 181 the
tile load's own, and 77 joined the load and the mouth of ``u_bank7``.

* Each ``load_data`` input buffer stood 50 to 70 um west of its pin, at
  x = 421 to 441 um, while its register stood at the pin. The placer had put
  the buffer beside the register's first place; the step that then moves a
  data input register within reach of its pin moved the register alone. Each
  such bit crossed the spine's east end twice.
* The load's pins ran from the center line down to 55 um below the spine, so
  the registers behind them climbed the end region and all turned west into
  the spine's lowest 10 um, where the writeback's did not.
* A soft blockage over the end region south of the spine, to keep
  ``u_bank7``'s mouth (640 registers there) in the spine, made it worse: 13
  edges over capacity and a demand of 1,560,875 against 1,456,145 in the
  release 1.1 candidate. Not kept.

=====  ===========================================================  ========  ==========  ===============================
trial  change                                                       overflow  demand      tightest area, share over 100%
=====  ===========================================================  ========  ==========  ===============================
B      input buffers move with their registers (commit 30c05b6)     9         1,427,445   (472.0, 108.3), 112%, 0.6%
C      B, and writeback and load alternate on every third track     2         1,435,670   (468.5, 128.8), 113%, 0.9%
       over 75 um centred on the spine (commit f1f9385)
=====  ===========================================================  ========  ==========  ===============================

The strap column
----------------

From trial C on, the overflow sat in one gcell column, x = 345.42 to
345.99 um, over the busiest part of the spine. These variations of C were
run to learn whether it followed demand or the grid; none was kept:

=======================================================  ========  ===========================
variation of C                                           overflow  edges in the x = 345.4 column
=======================================================  ========  ===========================
M4 to M7 reserve 0.05                                    4         3
M2 and M3 reserve 0.20                                   2         2
placer's routability target 0.9                          6         4
placement density 0.40                                   2         n/a
placement density 0.40, routability target 0.9           3         n/a
placement density 0.45, routability target 0.9           7         n/a
pins on every fourth track                               2         1
clock rules on the tree's root only                      4         4
same, pins on every fourth track                         5         5
=======================================================  ========  ===========================

The M5 straps of the spine stood every 5.4 um, 9.47 gcells of 0.57 um, so
each pair sat 0.27 um further along its gcell than the one before, and once in
every 19 pairs (102.6 um) a gcell edge fell in the 0.072 um gap between the
VSS and the VDD strap. Each strap drops a via stack to every rail of its net,
whose M4 pad blocks horizontal tracks, and both columns of pads were then
charged to that one edge. The column at x = 345.4 um was such a one. With the
M5 offset moved by 0.27 um the overflow moved to x = 340.29 um (2 edges),
which proves the cause. At a pitch of 5.7 um (ten gcells) no strap column
overflowed and 2 edges stayed at x = 359.1 um, where no strap stands. At
5.13 um (nine gcells, commit 4d74c46) six of the seven global routes made
with the clock steps below had no overflow, and one left 2 edges at
x = 323.2 and 369.4 um, neither at a strap.

The clock
---------

The layout of 5.13 um met the route gate and routed with no violation, but
missed the skew rule at every corner (farthest 27.5 to 38.8 ps at SS against
15 ps):

* The clock steps of the variation trial, which hang each partition's clock
  pin on a buffer chain of its own sized on the placement's estimates, put the
  partitions 38 ps from their mouths once routed. Taken out; the release 1.1
  candidate's tree step stays.
* Of each mouth's 1,014 registers, 106 (``u_bank3``, ``u_bank7``) to 450
  (``u_bank2``) hung on another partition column's tap, because the placer
  spreads a mouth up to 60 um along the spine and every register goes to the
  nearest tap. Once routed, the trunk's east half reached
  taps 2 and 3 15 ps after taps 0 and 1, so such a register stood up to 29 ps
  from its partition's mean. Hanging every mouth register on its own
  partition's tap spread the taps' mean arrivals over 90 ps at the tree
  (452 to 541 ps), and hold repair then added 6,580 buffers after the tree and
  7,045 more at global route and still left -32.7 ps at FF. Not kept.
* The trunk's nets kept to M6 and M7, with a bound on their length and the
  two halves matched (commit 7bf3e5b): the taps' inputs 10 ps apart instead
  of 15; skew 27.5 ps at SS.
* The ECO now sizes each tap's stage buffers again on the extracted layout,
  together, towards the mean over the four taps (commit b074ad8). On the
  layout above it moved the taps' mean late arrivals at SS from 569.5 to
  593.0 ps to 578.3 to 583.0 ps (``clk_tap_0``'s single buffer could go no
  further), and the skew rule passed: 12.0 ps at SS, 12.8 ps at TT, 13.9 ps at
  FF. A first version that sized one buffer towards the latest tap reached
  only 20.6 ps.

That layout (flow at commit b074ad8 with the trial's partition) gave routed
setup +27.4 ps and hold +8.0 ps at FF, and its flat timing passed every run
made: hold at SS in func worst -7.4 ps against budget at ``ret_data[20]`` of
``u_bank4`` (was 31.0 ps short of the 25 ps allowed), at FF +7.3 ps. The
release run of that commit from a clean clone is recorded in "Release 1.1".
