Bytom-ROP integration notes
===========================

Bytom-ROP is the blend and atomic combiner that sits beside each shader core
of the GPU, so the chip places the top ``bytom_rop`` twelve times as a hard
block. Each copy holds eight copies ``u_bank0`` to ``u_bank7`` of one hardened
partition ``rop_bank`` and works on one clock ``clk`` (889 ps, 1.125 GHz) and
one reset ``rst_n``. What is seen at the ports is specified in the Bytom-ROP
interface note, and these notes give what the chip needs to place, feed,
clock and time the block.

Release 1.3 changes only the layout flow of both levels. It changes no RTL,
port, pin, outline, power grid, budget, clock, mode or level name. The scan
chains are ordered after the clock tree by tap, leaf clock (latest first) and
position. Every mouth register (``g_mouth[b]``) and every other top register
on the port paths of one partition hangs on that partition's column tap, and
during placement each mouth is held in a band 14 um deep along its
partition's edge. The mouth gates and their leaf buffers are sized together
after the tree and at global route, with a stage of tree buffers ahead of a
gate that stands early. The partitions' clock pins are asked 35 ps early and
trimmed by delay buffers after the tree, at global route and in the ECO, on
the worse of SS and FF. Hold is repaired to 3 ps after the tree and at global
route, and the ECO pads only the endpoints below 3 ps on the extraction, each
with at most three cells. The router's repair no longer keeps hold slack in
hand at endpoints that already meet the margin, and the top's clock nets run
on M4 and above. After the tree and again at global route, the gates in front
of the top's own port registers are sized toward the mean clock arrival of
the top's registers. The specification describes the clock tree in its
section "Clocking".

Every figure that release 1.3 moved is taken from the release 1.3 run of
commit c7bd8a7, which rebuilt both levels from a clean checkout. Release 1.3
is signed off. The sign-off command passed at both levels, and so did every
own check, the skew script included. Against the candidate of the release,
commit fcaf808 (run record "Release 1.3 candidate"), c7bd8a7 adds only the
balance of the gates in front of the top's own port registers above (commit
39e8d2c) to the top's layout flow. The candidate had missed the skew
script's top port register rule at SS, with 31.7 ps against 30 ps, and the
release meets it with 29.6 ps at SS, 27.3 ps at TT and 24.9 ps at FF. The
partition's layout is that of the candidate (its DEF and netlist are
identical), so its figures keep their values and take the new run. The
outline, pins and power grid are those of the release 1.1 run of commit
b074ad8 (run record "Release 1.1"), which built partition layout 5 and the top
with the power grid, clock trunk, texture band and balanced scan chains of the
specification, and their figures keep that run. Each figure names its run, by
run record and commit, or by the report of that layout.

Outline and orientation
-----------------------

The top is a rectangle of about 2:1, fixed at RTL freeze, and is delivered in
R0. The eight partitions sit in two rows of four around a central spine that
holds all top logic. The north row is placed R0 and the south row MX, so that
every partition's pin edge faces the spine with the pin order along x
unchanged. Bank k sits above bank k + 4. The core stops one row short of the
south and north edges, and rows remain only in the spine and the two end
regions.

=================================  ==========================================  ====================================
Item                               Value                                       Run
=================================  ==========================================  ====================================
top die                            493.398 x 254.340 um (125,490.8 um2)        release 1.1 run, b074ad8
top core                           493.398 x 253.800 um                        release 1.1 run, b074ad8
top rows                           940 rows of 9,137 sites, cut to 1,732       release 1.1 run, b074ad8
                                   pieces around the partitions
placement site                     ``asap7sc7p5t``, 0.054 x 0.270 um           release 1.1 run, b074ad8
spine                              42.120 um (156 rows), y = 106.110 to        release 1.1 run, b074ad8
                                   148.230 um
channels between partitions        9.936, 10.368 and 9.936 um, no rows         release 1.1 run, b074ad8
end regions                        19.872 um west, 19.926 um east              release 1.1 run, b074ad8
partition die                      105.840 x 105.840 um (11,202.1 um2)         release 1.1 run, b074ad8 (layout 5)
partition core                     103.680 um square, 4 rows (1.08 um) inside  release 1.1 run, b074ad8 (layout 5)
                                   the die on every side
partition rows                     384 rows of 1,920 sites                     release 1.1 run, b074ad8 (layout 5)
partition utilization              48.9% at the start, 57.9% placed            release 1.3 run, c7bd8a7
top utilization                    78.2%, partitions included                  release 1.3 run, c7bd8a7
=================================  ==========================================  ====================================

The partitions are placed at these origins (lower-left corner of the placed
outline, in the layout of the release 1.1 run, commit b074ad8):

=====================  ===========  ===========  ===========  ===========  ===========
Row                    Column 0     Column 1     Column 2     Column 3     Orientation
=====================  ===========  ===========  ===========  ===========  ===========
north, y = 148.230 um  ``u_bank0``  ``u_bank1``  ``u_bank2``  ``u_bank3``  R0
south, y = 0.270 um    ``u_bank4``  ``u_bank5``  ``u_bank6``  ``u_bank7``  MX
x (um)                 19.872       135.648      251.856      367.632
=====================  ===========  ===========  ===========  ===========  ===========

Hold buffers are counted by instance in each final layout, the ECO's padding
cells included. Both levels repair hold to 3 ps of slack after the clock tree
and at global route, on estimated wires. In the release 1.3 run hold repair
put 3,046 into the top after the tree and 3,217 at global route. On the
extraction the ECO found 360 endpoints below 3 ps at FF before it sized the
clock branches and trimmed the partitions' pins, and 201 after, the worst at
-8.7 ps. It padded 198 of them with one BUFx2 and 3 with one BUFx4, and
after its last trim three more scan inputs (of texture stage 2, the return
FIFO and ``g_mouth[5]``) with one BUFx2 each, 204 cells in all. The top's
final layout keeps 6,433, against 6,300 in the candidate, 15,677 in release
1.2 and 5,073 in release 1.1. In the partition hold repair put 10 after
placement, 1,208 after the tree and 67 at global route, and the ECO padded 4
endpoints with one BUFx2 each. Its final layout keeps 1,289, against 6,040 in
release 1.2 and 2,857 on layout 5 in release 1.1.

=======================  ============  ============  ==============================================
Level                    Placed cells  Hold buffers  Run
=======================  ============  ============  ==============================================
top, its own cells       46,677        6,433         release 1.3 run, c7bd8a7
partition, each copy     36,422        1,289         release 1.3 run, c7bd8a7
=======================  ============  ============  ==============================================

Pin plan
--------

The position of every bus, at the top and on the partition, is given in the
Bytom-ROP pin plan, which is generated from the final layouts. Those of the
release 1.3 run place every pin as the candidate's and release 1.2's do. In
short, every signal pin lies on the outline, on M4 on the west and east edges
and on M7 on the south and north edges. The partition has all its signal pins
on its south edge on M5, with ``clk`` at the middle, and its supply pins are
its M6 straps.

=======  =====  =============================================  =========================  =====================
Edge     Layer  Ports, in order along the edge                 Span (um)                  Pitch
=======  =====  =============================================  =========================  =====================
west     M4     ``scan_out``, ``scan_in``, ``scan_en``,        y = 108.444 to 142.140     every third track
                ``rst_n``, atomic return, ``clk``, fragment                               (0.144 um)
                ingress, from south to north
east     M4     writeback and tile load alternating, one pin   y = 89.916 to 164.364      every third track
                of each in turn, ``wb_valid`` first, from                                 (0.144 um)
                south to north
south    M7     ``tex_in_valid``, ``tex_in_data``              x = 162.768 to 214.608     every third track
                                                                                          (0.192 um)
north    M7     ``tex_out_valid``, ``tex_out_data``            x = 162.768 to 214.608     every third track
                                                                                          (0.192 um)
=======  =====  =============================================  =========================  =====================

``clk`` enters on the west edge at y = 127.212 um, the spine's center line.
Bit k of ``tex_in`` and bit k of ``tex_out`` share one x, so every texture
bit runs straight across the block. The texture pins step over the M7 strap
pair in the middle of the band, with 128 pins west of it (up to
x = 187.152 um) and 129 east of it (from x = 190.032 um). The east pins run
in the order ``wb_valid``, ``load_valid``, ``wb_ready``, ``load_ready``,
``wb_last``, ``load_last``, then bit k of ``wb_data`` and bit k of
``load_data`` for k from 0 to 255, over 74.4 um centred on the spine's center
line, so both buses meet the spine over its whole height. The spans are those
of the layout of the release 1.1 run (commit b074ad8).

Power
-----

The chip feeds the block through bumps on its M9 straps, and M8 and M9 carry
nothing but power. Signals are routed on M1 to M7 only. The layout of the
release 1.1 run (commit b074ad8) has no signal wire above M7, and its
floorplan check finds no signal pin above M7.

The hand-off abstract of the top gives each rail's M8 and M9 straps as its
supply pins, which in the layout of the release 1.1 run (commit b074ad8) are
47 M8 and 36 M9 straps a rail. The partition's abstract keeps its M6 straps
as supply pins.

============  ============  ===========================================================
Layer         Direction     Use in the layout of the release 1.1 run (commit b074ad8)
============  ============  ===========================================================
M1, M2        along rows    cell rails, 0.018 um, on every row boundary
M3            pads          where an M5 strap crosses an M2 rail, a pad of 0.09 by
                            0.054 um over the via stack, with an M3 routing
                            obstruction 7 nm beyond its north and south edges (at
                            both levels; layout of commit 0c526f8)
M5            vertical      straps in the spine and end regions, 0.12 um wide, VDD and VSS
                            pairs every 5.13 um (VSS at x = 0.699 + 5.13k um, VDD 0.192 um
                            east of it), 96 VDD and 97 VSS straps
M6            horizontal    straps in the spine and end regions, 0.288 um wide, VDD and VSS
                            pairs every 5.4 um
M6            horizontal    partition supply pins, 20 straps a rail of 0.288 um every
                            5.4 um across each partition
M7            vertical      0.544 um straps, joined to the partitions' M6 pins. Over each
                            partition column a VDD and a VSS strap 0.156 um apart
                            straddle the column's center line, with further pairs every
                            10.8 um. Over the texture band only the middle pair stays,
                            and narrow straps (0.032 um) run between the texture
                            tracks, VDD and VSS in turn every 1.152 um (22 VDD and
                            20 VSS), each carried 50 nm beyond its last V7 cut at
                            an outermost M8 strap of its rail (commit 0c526f8).
                            Each end region has a VDD and a VSS strap 5.4 um
                            apart, and each channel one pair in its middle
M8            horizontal    1.6 um straps, VDD every 5.4 um and VSS halfway between
                            (1.1 um apart), 47 a rail
M9            vertical      bundles of three 2 um straps 4.4 um apart (10.8 um in all),
                            a VDD bundle every 40 um (strap centers x = 36.699, 41.099
                            and 45.499 + 40k um) and a VSS bundle halfway between
                            (16.699, 21.099 and 25.499 + 40k um), 12 bundles a rail
============  ============  ===========================================================

We model the supply as bumps on the M9 bundles, 72 a rail, at 40 um pitch on
each rail with the rails staggered by half a pitch. VDD bumps sit at
x = 41.099 + 40i and y = 17.17 + 40j um, and VSS bumps at x = 21.099 + 40i and
y = 37.17 + 40j um, for i from 0 to 11 and j from 0 to 5. Each bump is a pad
of 16 um that covers its bundle, fed at 9 points 2 um apart on each of the
three straps, 1,944 points a rail. The
drop analysis treats these points as ideal sources, so the package and the
chip's own bump network come on top of the drops below. The chip's bump map
must give each rail at least this density over the block, or the figures
below no longer hold. (Bump feed points of the release 1.1 run, commit b074ad8.)

The sign-off power check runs the testbench's sustained workload at the
typical corner. The supply is 0.70 V, as the drop analysis states. Currents
are power divided by that voltage. The top's power check counts each
partition at the 22.05 mW of the partition's own sign-off run, so the top's
own cells and clock tree are the whole block less the eight partitions.

===========================================  ===========  ==============  =====================================
Part                                         Power        Current a rail  Run
===========================================  ===========  ==============  =====================================
whole block                                  194.5 mW     278 mA          release 1.3 run, c7bd8a7
each partition (eight in the block)          22.0 mW      31 mA           release 1.3 run, c7bd8a7
top's own cells and clock tree (the rest)    18.1 mW      26 mA           release 1.3 run, c7bd8a7
===========================================  ===========  ==============  =====================================

The specification allows 2.5% static drop on each rail in all. The drops of
the two levels add, so the limits share it as 2.0% for the top and 0.5%
inside the partition. In the top's analysis each partition's current enters
the top grid along the partition's vertical center line, at one node on each
of its 20 M6 straps of a rail.

==============================  ======  ================  ================  ==================================
Level                           Limit   VDD               VSS               Run
==============================  ======  ================  ================  ==================================
top, worst in the east end      2.0%    0.565% (3.95 mV)  0.697% (4.88 mV)  release 1.3 run, c7bd8a7
region
partition, worst at clock leaf  0.5%    0.348% (2.44 mV)  0.283% (1.98 mV)  release 1.3 run, c7bd8a7
buffers
sum of the two levels           2.5%    0.91%             0.98%             release 1.3 run, c7bd8a7
==============================  ======  ================  ================  ==================================

The sum adds the two worst figures, which lie at different places, so it is
an upper bound. The analysis feeds a partition only at its center line and
so misses the drop along each M6 strap to the nearest M7 strap of its rail.
Between M7 pairs 10.8 um apart that run is at most 5.4 um, which the
specification puts at 0.54 mV (0.08%). Release 1.0 left 32.4 um between the
middle pair of the texture band and the next over ``u_bank1`` and
``u_bank5`` (plan review T3). The narrow straps of release 1.1 cut the run
there to 1.15 um between narrow straps, 1.95 um beside the middle pair and
4.5 um at the band's edges. The top's worst nodes in those two partitions
moved as follows:

==============  ==============  ==============  ==============  ==============
Rail            ``u_bank1``,    ``u_bank1``,    ``u_bank5``,    ``u_bank5``,
                release 1.0     release 1.1     release 1.0     release 1.1
==============  ==============  ==============  ==============  ==============
VDD             0.882%          0.784%          1.005%          0.857%
VSS             1.065%          0.890%          0.954%          0.811%
==============  ==============  ==============  ==============  ==============

Release 1.0 is the release run of commit 7849e78 and release 1.1 the release
1.1 run of commit b074ad8. In the release 1.3 run of commit c7bd8a7 the
top's worst nodes on both rails lie in the east end region beside the
east edge, near the spine's center line (x = 492.885, y = 124.74 um on VDD
and x = 492.858, y = 124.47 um on VSS, the latter at a clock buffer of
tap 3).

Clock
-----

``clk`` is the only clock. A trunk of BUFx12 buffers runs from the west pin
along the spine's center line to the middle of the die and splits twice, with
equal wire on each side, into four taps in the spine, one under the clock pins
of each partition column. Each tap drives both partitions of its column, their
mouths (``g_mouth[b]``) and every other top register on those partitions' port
paths, wherever they are placed, and the remaining top registers nearest to
that column. Each partition has its own tree below its clock pin. Each clock
gate that synthesis inferred drives one leaf buffer for each cluster of its
registers within 20 um, and the gate stands among its leaves, so every gated
register is one gate and one leaf buffer below its tap's tree. A gate whose
leaves lie more than 60 um apart is copied, one gate for each site of leaves,
and each gate outside the mouths and the texture pipe is clocked from the tap
nearest the place it takes among its leaves. A mouth gate
that its sizes leave more than 4 ps early gets one stage of tree buffers ahead
of it where that brings it nearer. After the tree and again at global route,
each gate in front of the top's own port registers whose registers stand more
than 15 ps from the mean clock arrival of all the top's registers, at SS or
at FF, is sized with its leaf buffers toward that mean. The texture stage 2
clock gate, the only gate of the texture pipe, has its own tree and is
clocked from a copy of the leaf buffer that feeds the clock pins of
``u_bank1`` and ``u_bank5``, placed beside ``u_bank1``. The trunk's nets are
routed on M6 and M7 only, and its two halves are matched in length within
5 um. The other clock nets of the top are routed on M4 and above.

After the tree is built, each tap and the texture gate's branch is driven by
a buffer sized for its load, with up to six delay stages ahead of it where
the branch must be later, so that the mean arrival of its flops meets that of
the latest tap. The post-route repair sizes these buffers again on the
extracted layout, so that each branch more than 3 ps off comes nearest the
mean of the four taps' mean late arrivals at SS, and adds delay stages, up to
six in all, while sizing leaves a branch more than 3 ps early. The partitions' delay buffers are then
chosen again and load the nets below the taps, so the repair measures the
branches again on the extraction of each of its own reroutes and sizes every
branch more than 3 ps off once more, for at most two rounds.

In the release 1.3 run no gate in front of the top's own port registers
stood more than 15 ps from the top's mean after the tree. At global route 25
of the 26 were sized, and on the estimated wires the worst still stood
38.4 ps from that mean (37.4 ps before). The taps stood at 762.2 to 788.3 ps
on the routed layout and the texture gate's branch at 760.8 ps, against
775.3 ps. The ECO sized all five branches again and gave tap 2 and the
texture gate's branch one more delay stage each. On the extraction of its
first reroute the taps' mean had moved to 778.0 ps, and in both of its rounds
the ECO sized the buffer of tap 0 again and kept its BUFx12f. On the final
extraction the four taps stand within 7.6 ps of each other, with tap 0
4.9 ps after their mean of 777.9 ps, and the texture gate's branch 2.1 ps
after that mean. The ECO's report gives the branches as they were left
(release 1.3 run, c7bd8a7):

======================  =====  ============================  ============  ===========  ==========
Branch                  Flops  Buffers, from the root        Mean late     Driver edge  Worst flop
                                                             arrival, SS                edge
======================  =====  ============================  ============  ===========  ==========
tap 0                   3,772  BUFx12f                       782.8 ps      10.3 ps      33.5 ps
tap 1                   2,292  BUFx6f, BUFx6f, BUFx12f       776.6 ps      8.0 ps       31.2 ps
tap 2                   2,114  BUFx6f, BUFx3, BUFx24         777.0 ps      14.1 ps      29.0 ps
tap 3                   3,721  BUFx4, BUFx2, BUFx24          775.2 ps      12.3 ps      35.2 ps
texture stage 2 gate    256    BUFx4, BUFx4, BUFx4, BUFx8    780.0 ps      27.5 ps      28.0 ps
======================  =====  ============================  ============  ===========  ==========

In the tree each partition's clock pin is asked for 35 ps earlier than the
insertion delay of the partition's timing view, so that every partition
stands early of its mouth registers. Each pin then gets one delay buffer, two
in series, or none, placed at the pin and fed from the pin's tree net. The
flow takes the choice that brings the port register farthest from the
partition's mean arrival nearest to it, over SS and FF together. It chooses
after the tree and again at global route, and the ECO chooses again on the
extracted layout for each partition that stands more than 2 ps further from
the middle of its port registers, at SS or at FF, than the difference between
the two corners forces. A new buffer's wires load the tap net, so the ECO
measures once more on the extraction of each of its reroutes, for at most two
rounds.

In the release 1.3 run, after the tree, the farthest port register stood
26.4 to 61.6 ps from its partition's mean with no delay buffer, and 4.6 to
13.5 ps with the buffers chosen. On the extraction the ECO found all eight
partitions off, with their farthest port register 14.9 to 25.4 ps from the
mean, and chose their buffers again, which brought them to 5.6 to 15.1 ps.
Its two rounds on the routed wires kept the same buffers. The pins stand as
follows (the ECO's report of the partition pins). The offset is that of the
partition's mean arrival from the middle of its port registers, late arrivals
at SS and early arrivals at FF, and is positive where the partition is later:

===========  ==================  ==========  ==========  =============
Partition    Delay buffers at    Offset, SS  Offset, FF  Farthest port
             the pin                                     register
===========  ==================  ==========  ==========  =============
``u_bank0``  BUFx24, BUFx2       +1.9 ps     -6.9 ps     14.4 ps
``u_bank1``  BUFx3               -1.9 ps     -4.1 ps     10.7 ps
``u_bank2``  BUFx6f              -0.6 ps     -4.7 ps     11.8 ps
``u_bank3``  BUFx10              -0.1 ps     -3.3 ps     6.8 ps
``u_bank4``  BUFx24, BUFx2       +1.3 ps     -6.9 ps     14.0 ps
``u_bank5``  BUFx5               +0.6 ps     -2.3 ps     10.5 ps
``u_bank6``  BUFx12f             +0.2 ps     -3.9 ps     11.3 ps
``u_bank7``  BUFx24              -0.4 ps     -1.8 ps     5.5 ps
===========  ==================  ==========  ==========  =============

The ECO's farthest register is its own estimate from the late arrivals at SS
and the early arrivals at FF, and not the rule's figure. The skew script,
which judges the rule, puts the farthest register of ``u_bank0`` 9.3 ps from
its partition's mean at SS and 14.3 ps at FF, and that of ``u_bank4`` 11.3
and 13.8 ps (below).

Every one of a mouth's 1,016 registers hangs on its own column's tap. The
clock latency measurement on the final layouts of the release 1.3 run gives
these late arrivals, with the functional constraints on the router's own
extraction:

=======  ====================  ====================  =====================  =====================
Corner   Partition clock       Partition's mean      Mouth registers,       Mouth's mean from
         pins                  below its pin         mean of each mouth     its partition's mean
=======  ====================  ====================  =====================  =====================
SS       539.6 to 552.8 ps     232.4 ps              773.1 to 783.6 ps      -3.9 to +1.2 ps
TT       410.6 to 423.5 ps     170.2 ps              582.3 to 597.2 ps      -1.7 to +3.6 ps
FF       335.9 to 348.2 ps     135.2 ps              472.5 to 489.0 ps      -0.9 to +5.7 ps
=======  ====================  ====================  =====================  =====================

The mouths of column 0 (``g_mouth[0]`` and ``g_mouth[4]``) move the most
against their partitions from SS to FF, by 6.6 and 7.3 ps.

The budgets of every top port count from the mean clock arrival at the top's
registers, so the chip's clock tree must balance that mean against the
registers of the neighbours at every corner.

=======  ===================  ===================  =======================  ====================
Corner   Mean at the top's    Range over the       Partition mean           Partition's own tree
         registers            top's registers      arrival, eight copies    (port registers)
=======  ===================  ===================  =======================  ====================
SS       732.5 ps             702.6 to 766.2 ps    724.8 to 738.0 ps        215.5 ps
TT       554.5 ps             527.2 to 584.2 ps    545.9 to 558.5 ps        158.5 ps
FF       452.0 ps             427.1 to 479.9 ps    443.2 to 455.0 ps        126.4 ps
=======  ===================  ===================  =======================  ====================

The first three columns are the means and ranges of the project's skew
script (``make top-skew``) in the release 1.3 run (commit c7bd8a7),
over the top's 12,155 registers, and the mean arrival of each partition copy,
which is the arrival at its clock pin plus the mean insertion delay of its own
flops. The script reads the router's own extraction, which puts the top's
mean 8.3 to 8.7 ps below the mean of the sign-off report. The parent tree
should therefore take the clock arrival figures of the top's sign-off report,
which follow. The last column is the mean clock arrival at the partition's
port registers from its own clock pin, from its sign-off report (release 1.3
run, commit c7bd8a7).

The sign-off run gives these mean clock arrivals at the top's 12,155
registers. The ranges are the midpoints of each register's early and late
arrival, timed on the sign-off parasitics of the same run:

=======  ==============================  ===================  ==================================
Corner   Mean at the top's registers     Range over the       Run
         (sign-off)                      top's registers
=======  ==============================  ===================  ==================================
SS       741.2 ps                        712.9 to 781.3 ps    release 1.3 run, c7bd8a7
TT       563.0 ps                        536.5 to 598.2 ps    release 1.3 run, c7bd8a7
FF       460.3 ps                        436.0 to 493.2 ps    release 1.3 run, c7bd8a7
=======  ==============================  ===================  ==================================

=============================================  ===========  ===========  ===========  ========  ==================================
Skew figure                                    SS           TT           FF           Limit     Run
=============================================  ===========  ===========  ===========  ========  ==================================
port registers, farthest from the mean         40.1 ps      35.2 ps      32.9 ps      44.45 ps  release 1.3 run, c7bd8a7
(sign-off, 12,153 registers)
top port registers, farthest from the mean     29.6 ps      27.3 ps      24.9 ps      30 ps     skew script, release 1.3 run,
(skew script, 1,194 registers)                                                                  c7bd8a7
top port registers, spread (skew script)       45.9 ps      43.3 ps      42.0 ps      60 ps     skew script, release 1.3 run,
                                                                                                c7bd8a7
registers on partition-port paths, farthest    12.3 ps      12.2 ps      14.3 ps      15 ps     skew script, release 1.3 run,
from their partition's mean arrival                                                             c7bd8a7
clock skew, whole tree (sign-off)              68.4 ps                                          release 1.3 run, c7bd8a7
clock slew, worst (sign-off, TT)                            24.2 ps                   60 ps     release 1.3 run, c7bd8a7
=============================================  ===========  ===========  ===========  ========  ==================================

The skew script passes at every corner. Its farthest top port register
stands 29.6 ps before the mean of the top's registers at SS, 0.4 ps inside
the 30 ps rule, and the farthest stand 27.3 ps and 24.9 ps before it at TT
and FF. The earliest register in the sign-off is ``u_return_fifo.entry[14]``,
the last flop of scan chain 0, which drives ``scan_out[0]``. It stands at
712.9 ps, 28.3 ps before the sign-off's mean. In the functional mode
the sign-off clock check counts 12,153 of the top's registers as port
registers, so its skew figure is that of the register farthest from the mean
in the whole tree and not of the 1,194 that the skew script takes. At every
corner that register is the latest of the top,
``u_return_fifo.landed_data[115]``. The whole-tree skew is the widest spread
of the top's registers over the three corners, at SS, from
``u_return_fifo.entry[14]`` to ``u_return_fifo.landed_data[115]``.

The partition budgets count from the partition's mean register arrival.
Their minimum delays of -30 ps carry 15 ps of skew, by which a top register
on a port path may be clocked from that mean, and 15 ps of clock variation
for the derates on the top's clock below the trunk. The skew script therefore
holds every top register that launches into a data port of a partition, or
captures from one, within 15 ps of that partition's mean arrival, early or
late (specification, section "Skew and flat timing"). In the release 1.3
run every such register passes. The farthest at SS is
``g_mouth[2].u_mouth.pixel_select[11]``, 12.3 ps after the mean of
``u_bank2``. At TT it is ``g_mouth[0].u_mouth.credit_pulse``, 12.2 ps after
the mean of ``u_bank0``, and at FF the same register, 14.3 ps after that
mean. The plan's first rule held these registers within 10 ps of each other
together with the partition's boundary registers, and so counted the
partition's own boundary spread a second time. The script still prints that
spread, 10.4 to 21.8 ps at SS over the eight partitions.

Flat timing judges setup and hold at SS and at FF in both modes, eight runs
over 2,296 partition ports (2,288 in shift), and a port fails when its flat
slack falls more than 25 ps below its budgeted slack. In the release 1.3
run every run passes. Every flat setup slack at SS is above its budgeted
slack, and the nearest is ``drain_valid`` of ``u_bank1``, 67.2 ps above it
(139.6 against 72.4 ps). Hold at SS passes in both modes with the worst port
22.7 ps below its budgeted slack (``ret_data[26]`` of ``u_bank2``, 50.3
against 73.0 ps). At FF the worst port is ``ret_data[37]`` of ``u_bank6``,
6.6 ps below its budgeted slack (18.7 against 25.2 ps).

Reset
-----

``rst_n`` is active low and may change at any time. It is sampled as data by a
two-flop synchronizer with no asynchronous clear, and both its assertion and
its release act synchronously from there. It must be low for at least 8
consecutive rising edges of ``clk``. With E0 the first edge that samples it at
0 and R0 the first edge after that which samples it at 1, R0 is at least E0 +
8. The functional constraints bound the wire from the pin to the synchronizer
at 300 ps, which the layout of the release 1.3 run (commit c7bd8a7) meets
with 272.0 ps to spare at SS by the router's own extraction (its final
timing report). During scan shift ``rst_n`` is held at 1.

====================================  ============================================  ===============================
Ports                                 During reset                                  After release
====================================  ============================================  ===============================
``frag_ready``, ``load_ready``        0 from just after E0 + 3 until just after     the first transfer can
                                      R0 + 3, so nothing transfers at edges         complete at R0 + 4
                                      E0 + 4 to R0 + 3
``frag_data``, ``load_data``          packets and load beats taken at E0 to E0 + 3
                                      are discarded with all work in flight
``ret_valid``, ``wb_valid``           0 from just after E0 + 3, and beats not       0 until new work reaches them
                                      transferred by E0 + 3 are dropped
``tex_in_*``, ``tex_out_*``           no reset, every beat still leaves exactly     unchanged
                                      two cycles after it is taken
====================================  ============================================  ===============================

A reset clears every control register, credit counter, FIFO and the tile
state, and sets the configuration registers to their reset values (clear
value 0, average resolve, blend enabled). The SRAM contents are kept, but
pixel values after a reset are not specified, so the first tile after a reset
must be cleared or loaded. The exceptions are given in the Bytom-ROP interface
note (section Reset). After power-up, two edges with ``tex_in_valid`` known
make ``tex_out_valid`` known. The four-state reset simulation of the RTL finds
no control output unknown after 8 reset edges (release 1.1 run, commit
b074ad8).

Scan
----

The block has 36 scan chains, each on its own pair of top ports. Chain c of the
top runs from ``scan_in[c]`` to ``scan_out[c]`` through top flops only, for c
from 0 to 3. Chain c of ``u_bank<b>`` runs from ``scan_in[4 + 4b + c]``
through 189 or 190 top flops near that partition's scan pins, then through
the partition's own chain c, to ``scan_out[4 + 4b + c]``. The scan flops give
only an inverted output, so a chain with an odd number of flops inverts. The
two flops of the reset synchronizer are left out of the chains.

==========================  ==========  =========  ===============  ========  ========
Chains                      Ports       Top flops  Partition flops  Flops     Output
==========================  ==========  =========  ===============  ========  ========
top 0, 1 and 2              0 to 2      1,520                       1,520     true
top 3                       3           1,521                       1,521     inverted
``u_bank<b>``, c = 0 to 2   4 + 4b + c  190        1,332            1,522     true
``u_bank<b>``, c = 3        4 + 4b + c  189        1,333            1,522     true
==========================  ==========  =========  ===============  ========  ========

The lengths are those that the scan check traced in the final netlists of the
release 1.3 run (commit c7bd8a7). The partition's own chains hold
1,332, 1,332, 1,332 and 1,333 flops, and the top flops of each partition chain
are the rest of its traced length. The longest chain sets one load at 1,522
cycles, about 15.2 us at 100 MHz, against 3,035 cycles on F7 (run record
"Balanced scan chains at the top"). Since release 1.3 the flops of each chain
segment are ordered after the clock tree, at the top by tap, then by leaf
clock with the latest leaf first, then by position, and in the partition by
leaf clock and position. The order of the flops within a chain therefore
follows the layout, while the ports and lengths stay as in the table.
``make scan-top`` traces every chain and simulates a shift through all 36. In
the release 1.3 run it passes on the final netlists of both levels in 1,586
cycles at 10 ns. Every chain has the length in the table, its output
is known after as many edges as it has flops, and it compares 65 to 67 bits
with no mismatch.

Shift runs at 10 ns with ``scan_en`` at 1 and ``rst_n`` at 1. ``scan_in`` and
``scan_out`` have 2 ns outside the block in shift. The layout of the release
1.3 run meets them with 7,284.0 ps of setup slack at SS by the router's own
extraction (``scan_in[2]``, into a top flop of the writeback
unit). In functional operation ``scan_en`` must be 0 and the scan ports hold
still. The sign-off run gives these worst slacks in shift:

==============  ====================================  ==================================  ==================================
Ports           Setup slack, SS                       Hold slack, FF                      Run
==============  ====================================  ==================================  ==================================
``scan_in``     7,306.2 ps (``scan_in[2]``)           9.3 ps (``scan_in[24]``)            release 1.3 run, c7bd8a7
``scan_out``    7,414.3 ps (``scan_out[32]``, from    51.0 ps (``scan_out[0]``, from a    release 1.3 run, c7bd8a7
                the chain of ``u_bank7``)             top flop)
==============  ====================================  ==================================  ==================================

``scan_en`` is a static control. The shift constraints hold it at 1 by case
analysis, so no path from it is timed in shift, and the functional
constraints time it only so that its buffer tree is built and repaired. It
must be steady before the first shift edge, and a change must come at least
one shift period (10 ns) ahead of the next active edge of ``clk``. This
release does not report the delay of its tree from the pin to the scan
enables of the top's flops and the partitions' ``scan_en`` pins.

Texture bus
-----------

The texture unit's 256-bit return bus to the load/store unit crosses the block
from south to north and passes two register stages (``rop_texture_pipe``).
A beat sampled on ``tex_in`` at edge E is driven on ``tex_out`` from just
after E + 1 and sampled by the consumer at E + 2. The bus has no ready, never
stalls and takes no reset. The bench measures exactly 2 cycles
(``texture_latency_cycles``, release 1.1 run, commit b074ad8).

The bus runs on M7 straight over ``u_bank5`` into stage 1 and from stage 2
straight over ``u_bank1``, in a band 54.4 um wide centered on those
partitions, where the wide M7 straps are left out but for one pair in the
middle and narrow straps run between the texture tracks. The pins take every
third M7 track. Each stage register sits under its own pin's track with its
port buffer, stage 1 (257 flops) in the spine's south half and stage 2 in its
north half. The floorplan check confirms this on the placed layout of the
release 1.1 run (commit b074ad8), with stage 1 between x = 162.2 and
216.2 um and stage 2 between x = 162.9 and 216.1 um (26 of 26 targets).

Each hop outside the block gets 310 ps, counted from the mean clock arrival at
our registers. The south neighbour must deliver ``tex_in`` to our pins within
310 ps of that arrival at SS, and the north neighbour must capture ``tex_out``
within 310 ps of it, its own setup included. The minimum delay of each hop is
0 ps, so a neighbour's shortest path outside the block must be no shorter
than the skew between its registers and ours at FF. Both neighbours must be
clocked by a tree balanced to our mean insertion delay. Our side of each hop
has these slacks in the sign-off run:

=========================  =================  ================  ==================================
Hop                        Setup slack, SS    Hold slack, FF    Run
=========================  =================  ================  ==================================
``tex_in`` to stage 1      54.1 ps            13.1 ps           release 1.3 run, c7bd8a7
stage 2 to ``tex_out``     189.6 ps           60.2 ps           release 1.3 run, c7bd8a7
=========================  =================  ================  ==================================

Stage 1 has no clock gate and loads through a data select on
``tex_in_valid``, so the worst setup path of the input hop runs from
``tex_in_valid`` to a stage 1 data register (``stage1_data[110]``). That run
keeps one path for each endpoint, and every stage 1 data register's worst
path starts at ``tex_in_valid``, so it gives no setup figure for the data
bits alone. The worst hold path of the input hop is a data bit,
``tex_in_data[177]`` into ``stage1_data[177]``, and ``tex_in_valid`` into
stage 1's valid has 14.9 ps. The worst paths out of stage 2 are
``tex_out_data[134]`` for setup and ``tex_out_data[200]`` for hold.

Neighbours' port delays
-----------------------

Every budget is the time that the neighbour takes outside the block, counted
from the mean clock arrival at our registers, in the functional mode. Our side
includes the 27 ps setup and 8 ps hold uncertainty and 5% on-chip variation.
Inputs are assumed driven by ``BUFx4_ASAP7_75t_L`` and outputs loaded with 5
fF. The minimum delay of every port is 0 ps. The slacks are the worst of each
interface at our pins in the sign-off of the release 1.3 run (commit
c7bd8a7), in the shift mode for the scan ports. That run keeps one path, the
worst, for each endpoint, so an input's figure is that of the worst endpoint
whose worst path starts at one of the interface's pins.

================  =====  =============================================  ============  ===========  ===========
Interface         Edge   Ports                                          Outside (ps)  Setup, SS    Hold, FF
================  =====  =============================================  ============  ===========  ===========
fragment ingress  west   ``frag_valid``, ``frag_ready``, ``frag_data``  400           21.0 ps      8.7 ps
atomic return     west   ``ret_valid``, ``ret_ready``, ``ret_data``     445           8.9 ps       28.5 ps
writeback         east   ``wb_valid``, ``wb_ready``, ``wb_last``,       490           12.4 ps      12.5 ps
                         ``wb_data``
tile load         east   ``load_valid``, ``load_ready``,                490           31.7 ps      9.4 ps
                         ``load_last``, ``load_data``
texture in        south  ``tex_in_valid``, ``tex_in_data``              310           54.1 ps      13.1 ps
texture out       north  ``tex_out_valid``, ``tex_out_data``            310           189.6 ps     60.2 ps
scan, shift only  west   ``scan_in``, ``scan_out``                      2,000         7,306.2 ps   9.3 ps
================  =====  =============================================  ============  ===========  ===========

The west links come from the shader core and the east links cross the memory
fabric. By the router's own extraction the worst setup path of the whole top
on the layout of the release 1.3 run (commit c7bd8a7) runs from ``ret_ready``
into a register of the return FIFO (``u_return_fifo.ret_data[30]``), with
8.4 ps at SS, and the worst hold slack is 3.1 ps at FF (its final report).
The sign-off of that run gives 8.9 ps for that path, which is also its worst
setup slack. The sign-off's worst hold slack, 1.8 ps at FF, lies between two
scan flops of the return FIFO (``u_return_fifo.entry[653]`` into
``u_return_fifo.landed_data[260]``).

Placement keep-outs
-------------------

==========================================  ============================================================
Keep-out                                    Rule
==========================================  ============================================================
the outline, 493.398 x 254.340 um           M1 to M9 are used inside it, so the chip routes no signal or
                                            supply across the block
texture band at the south and north edges   the neighbours' texture wires meet the pins straight on M7
                                            between x = 162.768 and 214.608 um, so no M7 shape of the
                                            chip may cross that span at the edge
west and east pin edges                     the links are reached on M4 along the spans in the pin plan
==========================================  ============================================================

Inside the block our flow keeps these areas, which matter only for an ECO on
the block:

* no cell within 1.08 um of a partition, and none in the channels, which have
  no rows,
* no cell and no wire below M7 in the one-row strips between the partitions
  and the south and north edges (x = 19.872 to 473.472 um),
* no M7 strap in the texture band but its middle pair and the narrow straps
  between the texture tracks,
* inside each partition, a 0.13 um M5 blockage along each SRAM's pin edge.

ECO 1 flow
----------

ECO 1 is made in metal on the base's final top database, after the base's
post-route repair and fill, in a layout variant of its own (``make
eco1-top``, results under ``eco1``). The gate table ``eco/eco1_gates.tcl``
gives each new gate its function, its inputs as base register nets or other
new gates, and the register D pin that it takes over. The script
``flow/bytom_rop/eco1.tcl`` finds the base nets by register name, joins for
each gate the nearest free spare of a fitting cell, the decode gates first,
and routes only the nets that it touched. Fill is not removed. A base path
that the new loads leave under 5 ps of setup at SS, and whose hold at FF is
30 ps or more (a hold buffer takes about 15 ps there), then has the last hold buffer of its worst path taken
out of the path in metal: the buffer's load moves to its input net and the
buffer stays in place without a load. On the return owner's base this took
three buffers out of the paths into ``port_class[1]``, ``[2]`` and ``[4]``
of the ingress register, with 61 to 68 ps of hold at FF. Its summary
(``eco1_summary.txt`` in the variant's reports) lists the spares used, the nets
touched, the wire added, the router's violations and the slack of every
endpoint that moved, at SS and FF.

The router also moves wires of neighbouring nets, clock leaves among them, to
clear its violations. The sign-off configuration ``bytom_rop_eco1`` therefore
holds every cell and the supply layers M8 and M9 to the base, and records the
number of nets rerouted.

The hand-off views of the top (``make handoff``) are ECO 1's, and the
partition's are the base's, which ECO 1 does not touch. The spare cells of
both levels, with their cell and place, are listed in
``doc/spare_cells_rop_bank.tsv`` and ``doc/spare_cells_bytom_rop.tsv``
(``make spare-tables``), so that a later fix can be planned from the tables
alone. A spare group holds 16 LVT gates and a TIEHI and a TIELO, every input
on a tie and every output open; the specification's section "Spare cells"
gives the mix and the 17 um grid.

Estimates
---------

The SRAM macros (two ``fakeregfile_128x64`` and one ``fakeregfile_64x64`` in
each partition, 24 in all) have typical-only timing views and no layout. These
figures therefore rest on a model and are estimates:

* every slack on an SRAM pin inside the partition, timed from the typical view
  with 10% derates at every corner (release 1.1 run, commit b074ad8),
* the power of each partition and of the block, the currents per rail and both
  IR drops, because each SRAM is modeled at 2.5 mW, 60 mW for all 24,
* DRC and LVS inside the SRAM outlines, which took each SRAM as its LEF pins.
  The GDS holds the SRAMs as empty cells, and the real layouts must replace
  them before the block reaches a chip GDS.

The top's timing and the flat timing across both levels depend on no SRAM
path, because every partition port is registered on both sides.
