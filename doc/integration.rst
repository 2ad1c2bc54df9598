Bytom-ROP integration notes
===========================

Bytom-ROP is the blend and atomic combiner that sits beside each shader core
of the GPU, so the chip places the top ``bytom_rop`` twelve times as a hard
block. Each copy holds eight copies ``u_bank0`` to ``u_bank7`` of one hardened
partition ``rop_bank`` and works on one clock ``clk`` (889 ps, 1.125 GHz) and
one reset ``rst_n``. What is seen at the ports is specified in the Bytom-ROP
interface note, and these notes give what the chip needs to place, feed,
clock and time the block.

Release 1.2 (commit 31291ee) adds clock gates at both levels and changes no
port, pin, outline, power grid or level name. Every figure that release 1.2
moved is taken from the release 1.2 run of commit 31291ee (run record
"Release 1.2"), which rebuilt both levels from a clean checkout. Against the
first candidate of the release (commit 73eb4ce) it adds a drain window flag
in each mouth of the top, and the top's ECO places the partitions' clock
pins more finely, balances the clock branches again on the extraction of its
own reroute and removes the leaf buffers that the moved clock pins leave
without load. The partition's layout is unchanged. The outline, pins and
power grid are those of the release 1.1 run of commit b074ad8 (run record
"Release 1.1"), which built partition layout 5 and the top with the power
grid, clock trunk, texture band and balanced scan chains of the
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
partition utilization              48.9% at the start, 61.2% placed            release 1.2 run, 31291ee
top utilization                    78.8%, partitions included                  release 1.2 run, 31291ee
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

Hold buffers are counted by instance in each final layout. In the release
1.2 run hold repair put 7,295 into the top after the clock tree and 4,246 at
global route. The ECO found no setup or hold miss on the routed layout. Once
it had given the texture gates' branch a third delay stage (section Clock),
the scan path into ``u_texture_pipe.tex_out_data[237]`` missed hold by
1.7 ps, and the repair, which works to the flow's 10 ps margin, added 4,142
over 50 endpoints. The final layout keeps 15,677, against 5,073 in release 1.1. The partition's flow
repairs hold to a 15 ps margin, and its final layout keeps 6,040, against
2,857 on layout 5 in release 1.1.

=======================  ============  ============  ==============================================
Level                    Placed cells  Hold buffers  Run
=======================  ============  ============  ==============================================
top, its own cells       55,385        15,677        release 1.2 run, 31291ee
partition, each copy     41,081        6,040         release 1.2 run, 31291ee
=======================  ============  ============  ==============================================

Pin plan
--------

The position of every bus, at the top and on the partition, is given in the
Bytom-ROP pin plan, which is generated from the same final layouts. In short,
every signal pin lies on the outline, on M4 on the west and east edges and on
M7 on the south and north edges. The partition has all its signal pins on its
south edge on M5, with ``clk`` at the middle, and its supply pins are its M6
straps.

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
                            20 VSS). Each end region has a VDD and a VSS strap 5.4 um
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
partition at the 22.13 mW of the partition's own sign-off run, so the top's
own cells and clock tree are the whole block less the eight partitions.

===========================================  ===========  ==============  =====================================
Part                                         Power        Current a rail  Run
===========================================  ===========  ==============  =====================================
whole block                                  194.6 mW     278 mA          release 1.2 run, 31291ee
each partition (eight in the block)          22.1 mW      32 mA           release 1.2 run, 31291ee
top's own cells and clock tree (the rest)    17.5 mW      25 mA           release 1.2 run, 31291ee
===========================================  ===========  ==============  =====================================

The specification allows 2.5% static drop on each rail in all. The drops of
the two levels add, so the limits share it as 2.0% for the top and 0.5%
inside the partition. In the top's analysis each partition's current enters
the top grid along the partition's vertical center line, at one node on each
of its 20 M6 straps of a rail.

==============================  ======  ================  ================  ==================================
Level                           Limit   VDD               VSS               Run
==============================  ======  ================  ================  ==================================
top, worst over ``u_bank7``     2.0%    0.555% (3.88 mV)  0.588% (4.12 mV)  release 1.2 run, 31291ee
(VDD) and ``u_bank0`` (VSS)
partition, worst at clock leaf  0.5%    0.362% (2.53 mV)  0.258% (1.81 mV)  release 1.2 run, 31291ee
buffers
sum of the two levels           2.5%    0.92%             0.85%             release 1.2 run, 31291ee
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
1.1 run of commit b074ad8. In the release 1.2 run (commit 31291ee) the top's
worst nodes lie over partitions outside the band, in ``u_bank7`` on VDD
(x = 420.552, y = 52.833 um) and in ``u_bank0`` on VSS (x = 72.792,
y = 201.123 um).

Clock
-----

``clk`` is the only clock. A trunk of BUFx12 buffers runs from the west pin
along the spine's center line to the middle of the die and splits twice, with
equal wire on each side, into four taps in the spine, one under the clock pins
of each partition column. Each tap drives both partitions of its column and
the top registers nearest to that column, and each partition has its own tree
below its clock pin. Each clock gate that synthesis inferred drives one leaf
buffer for each cluster of its registers within 20 um, and the gate and its
buffers stand among those registers, so every gated register is one gate and
one buffer below its tap. The texture stage 2 clock gate, the only gate of
the texture pipe, has its own tree and is clocked from the first net below
the tap of ``u_bank1`` and ``u_bank5``, the net on which those partitions'
clock pins hang. The trunk's nets are routed on M6 and M7 only, and its two
halves are matched in length within 5 um.

After the tree is built, each tap and the texture gate's branch is driven by
a buffer sized for its load, with up to two delay stages ahead of it where
the branch must be later, so that the mean arrival of its flops meets that of
the latest tap. The ECO sizes these buffers again on the extracted layout, so
that each branch more than 3 ps off comes nearest the mean of the four taps'
mean late arrivals at SS, and adds a third delay stage where sizing leaves a
branch more than 3 ps early. The partitions' delay buffers then go onto the
first net below each tap (below) and load it, so the ECO measures the
branches again on the extraction of each of its own reroutes and sizes every
branch more than 3 ps off once more, before it trims the partitions' pins.

In the release 1.2 run the taps stood at 662.3 to 668.2 ps on the routed
layout and the texture gate's branch at 638.6 ps, against 665.7 ps. The ECO
resized the buffer of tap 1 and gave the texture gate's branch a third delay
stage. On the extraction of its first reroute the taps' mean had moved to
673.1 ps, and the ECO sized the buffers of tap 0 and of the texture gate's
branch again. On the final extraction the four taps stand within 2.1 ps of
each other and the texture gate's branch 1.9 ps after their mean, so all five
branches lie within 2.8 ps. The ECO's report gives the branches as they were
left (release 1.2 run, 31291ee):

======================  =====  ==========================  ============  ===========  ==========
Branch                  Flops  Buffers, from the root      Mean late     Driver edge  Worst flop
                                                           arrival, SS                edge
======================  =====  ==========================  ============  ===========  ==========
tap 0                   3,985  BUFx4f, BUFx3, BUFx10       671.2 ps      11.6 ps      32.4 ps
tap 1                   1,925  BUFx8                       671.0 ps      21.6 ps      30.8 ps
tap 2                   2,468  BUFx4, BUFx16f              672.4 ps      9.7 ps       31.3 ps
tap 3                   3,521  BUFx4, BUFx24               670.3 ps      12.8 ps      30.6 ps
texture stage 2 gate    256    BUFx2, BUFx4, BUFx4, BUFx8  673.1 ps      19.9 ps      20.2 ps
======================  =====  ==========================  ============  ===========  ==========

In the tree each partition's clock pin is asked for 15 ps earlier than the
insertion delay of the partition's timing view, so that every partition
stands early of its mouth registers. The ECO then measures on the extracted
layout how far each partition's boundary registers stand from the middle of
the top registers on its port paths. A partition more than 2 ps early gets a
delay buffer at its clock pin, or its pin moves to the net ahead of its leaf
buffer, alone or behind a delay buffer, whichever comes nearest. A leaf
buffer that served only partitions' clock pins then drives nothing, and the
ECO removes it. The choice is made before the new wires exist, and their
load moves the partition again, so the ECO measures every partition once
more on the extraction of its own reroute. It resizes the buffer of each
partition more than 2 ps off there, with two buffers in series where the
slowest single size still leaves it early, for at most two rounds.

In the release 1.2 run every partition stood 8.5 to 14.8 ps early, and every
clock pin moved behind a delay buffer on the net ahead of its leaf buffer,
which is the output of the first buffer below the tap of its column. The
four leaf buffers below the taps (``clkbuf_leaf_0_clk_tap_0_out`` to
``clkbuf_leaf_0_clk_tap_3_out``) were left without load and removed. After
the reroute six partitions stood 3.3 to 7.1 ps early, and the first round
resized their buffers. The second round found ``u_bank0`` 2.0 ps late and
``u_bank7`` 2.6 ps early, but no other size came nearer, so it changed
nothing. The pins stand as follows (the ECO's log and its report of the
partition pins):

===========  ===========  ==========================  ============  ===============
Partition    Early at     Clock pin on                Delay buffer  At the end
             first
===========  ===========  ==========================  ============  ===============
``u_bank0``  9.9 ps       ``clknet_0_clk_tap_0_out``  BUFx4         2.0 ps late
``u_bank1``  14.4 ps      ``clknet_0_clk_tap_1_out``  BUFx4         1.1 ps late
``u_bank2``  9.8 ps       ``clknet_0_clk_tap_2_out``  BUFx4         0.6 ps early
``u_bank3``  8.5 ps       ``clknet_0_clk_tap_3_out``  BUFx3         1.4 ps early
``u_bank4``  10.6 ps      ``clknet_0_clk_tap_0_out``  BUFx4         1.4 ps late
``u_bank5``  14.8 ps      ``clknet_0_clk_tap_1_out``  BUFx5         1.1 ps late
``u_bank6``  10.7 ps      ``clknet_0_clk_tap_2_out``  BUFx2         1.1 ps early
``u_bank7``  10.4 ps      ``clknet_0_clk_tap_3_out``  BUFx3         2.6 ps early
===========  ===========  ==========================  ============  ===============

The budgets of every top port count from the mean clock arrival at the top's
registers, so the chip's clock tree must balance that mean against the
registers of the neighbours at every corner.

=======  ===================  ===================  =======================  ====================
Corner   Mean at the top's    Range over the       Partition mean           Partition's own tree
         registers            top's registers      arrival, eight copies    (port registers)
=======  ===================  ===================  =======================  ====================
SS       630.6 ps             615.1 to 643.7 ps    625.5 to 630.4 ps        212.8 ps
TT       469.4 ps             457.8 to 478.1 ps    464.5 to 469.4 ps        156.8 ps
FF       377.5 ps             368.2 to 384.8 ps    371.9 to 378.1 ps        125.1 ps
=======  ===================  ===================  =======================  ====================

The first three columns are the means and ranges of the project's skew
script (``make top-skew``) in the release 1.2 run (commit 31291ee), over the
top's 12,155 registers, and the mean arrival of each partition copy, which is
the arrival at its clock pin plus the mean insertion delay of its own flops.
The script reads the router's own extraction, which puts the top's mean 11 to
13 ps below the mean of the sign-off report. The parent tree should therefore
take the clock arrival figures of the top's sign-off report, which follow. The
last column is the mean clock arrival at the partition's port registers from
its own clock pin, from its sign-off report (release 1.2 run, commit
31291ee).

The sign-off run gives these mean clock arrivals at the top's 12,155
registers. The ranges are the midpoints of each register's early and late
arrival, timed on the sign-off parasitics of the same run:

=======  ==============================  ===================  ========================
Corner   Mean at the top's registers     Range over the       Run
         (sign-off)                      top's registers
=======  ==============================  ===================  ========================
SS       643.9 ps                        631.7 to 656.0 ps    release 1.2 run, 31291ee
TT       481.9 ps                        471.7 to 489.9 ps    release 1.2 run, 31291ee
FF       388.8 ps                        380.2 to 396.8 ps    release 1.2 run, 31291ee
=======  ==============================  ===================  ========================

=============================================  ===========  ===========  ===========  ========  ==================================
Skew figure                                    SS           TT           FF           Limit     Run
=============================================  ===========  ===========  ===========  ========  ==================================
port registers, farthest from the mean         12.2 ps      10.1 ps      8.7 ps       44.45 ps  release 1.2 run, 31291ee
(sign-off, 12,153 registers)
top port registers, farthest from the mean     13.1 ps      8.7 ps       6.9 ps       30 ps     skew script, release 1.2 run,
(skew script, 1,194 registers)                                                                  31291ee
top port registers, spread (skew script)       18.4 ps      12.7 ps      10.8 ps      60 ps     skew script, release 1.2 run,
                                                                                                31291ee
registers on partition-port paths, farthest    13.8 ps      12.4 ps      12.9 ps      15 ps     skew script, release 1.2 run,
from their partition's mean arrival                                                             31291ee
clock skew, whole tree (sign-off)              24.3 ps                                          release 1.2 run, 31291ee
clock slew, worst (sign-off, TT)                            21.3 ps                   60 ps     release 1.2 run, 31291ee
=============================================  ===========  ===========  ===========  ========  ==================================

In the functional mode the sign-off clock check counts 12,153 of the top's
registers as port registers, so its skew figure is that of the register
farthest from the mean in the whole tree and not of the 1,194 that the skew
script takes. At every corner that register is the earliest of the top,
``g_mouth[5].u_mouth.u_xbar.op_data[56]`` at SS and
``g_mouth[1].u_mouth.drain_entry[221]`` at TT and FF. The whole-tree skew is
the widest spread of the top's registers over the three corners, at SS, from
``g_mouth[5].u_mouth.u_xbar.op_data[56]`` to the latest register,
``u_ingress.port_class[6]``.

The partition budgets count from the partition's mean register arrival.
Their minimum delays of -30 ps carry 15 ps of skew, by which a top register
on a port path may be clocked from that mean, and 15 ps of clock variation
for the derates on the top's clock below the trunk. The skew script therefore
holds every top register that launches into a data port of a partition, or
captures from one, within 15 ps of that partition's mean arrival, early or
late (specification, section "Skew and flat timing"). In the release 1.2 run
every such register passes. The farthest is
``g_mouth[6].u_mouth.drain_entry[18]``, 13.8 ps after the mean of
``u_bank6`` at SS and 12.4 ps at TT, and at FF
``g_mouth[6].u_mouth.drain_entry[205]``, 12.9 ps after the same mean. The
plan's first rule held these registers within 10 ps of each other together
with the partition's boundary registers, and so counted the partition's own
boundary spread a second time. The script still prints that spread, 11.1 to
21.9 ps at SS over the eight partitions.

Flat timing judges setup and hold at SS and at FF in both modes, eight runs
over 2,296 partition ports (2,288 in shift), and a port fails when its flat
slack falls more than 25 ps below its budgeted slack. In the release 1.2 run
every run passes. Every flat setup slack at SS is above its budgeted slack,
and the nearest is ``op_credit`` of ``u_bank0``, 112.5 ps above it (177.3
against 64.8 ps). Hold at SS passes in both modes with the worst port 19.8 ps
below its budgeted slack (``drain_data[97]`` of ``u_bank5``). At FF no port
falls below its budgeted slack, and the nearest is ``ret_data[38]`` of
``u_bank4``, 0.1 ps above it (41.7 against 41.6 ps).

Reset
-----

``rst_n`` is active low and may change at any time. It is sampled as data by a
two-flop synchronizer with no asynchronous clear, and both its assertion and
its release act synchronously from there. It must be low for at least 8
consecutive rising edges of ``clk``. With E0 the first edge that samples it at
0 and R0 the first edge after that which samples it at 1, R0 is at least
E0 + 8. The functional constraints bound the wire from the pin to the
synchronizer at 300 ps, which the layout of the release 1.2 run (commit
31291ee) meets with 269.8 ps to spare at SS by the router's own extraction
(its final timing report). During scan shift ``rst_n`` is held at 1.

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

The lengths are those that the scan check traced in the final netlists of
the release 1.2 run (commit 31291ee). The partition's own chains hold 1,332,
1,332, 1,332 and 1,333 flops, and the top flops of each partition chain are
the rest of its traced length. The longest chain sets one load at 1,522
cycles, about 15.2 us at 100 MHz, against 3,035 cycles on F7 (run record
"Balanced scan chains at the top"). ``make scan-top`` traces every chain and
simulates a shift through all 36. In the release 1.2 run it passes on the
final netlists of both levels in 1,586 cycles at 10 ns. Every chain has the
length in the table, its output is known after as many edges as it has flops,
and it compares 65 to 67 bits with no mismatch.

Shift runs at 10 ns with ``scan_en`` at 1 and ``rst_n`` at 1. ``scan_in`` and
``scan_out`` have 2 ns outside the block in shift. The layout of the release
1.2 run meets them with 7,337.8 ps of setup slack at SS by the router's own
extraction (``scan_out[1]``, from a top flop of the tile load unit). In
functional operation ``scan_en`` must be 0 and the scan ports hold still.
The sign-off run gives these worst slacks in shift:

==============  ====================================  ==================================  ========================
Ports           Setup slack, SS                       Hold slack, FF                      Run
==============  ====================================  ==================================  ========================
``scan_in``     7,325.4 ps (``scan_in[3]``)           22.2 ps (``scan_in[8]``)            release 1.2 run, 31291ee
``scan_out``    7,406.6 ps (``scan_out[1]``, from a   72.4 ps (``scan_out[0]``, from a    release 1.2 run, 31291ee
                top flop)                             top flop)
==============  ====================================  ==================================  ========================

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
``tex_in`` to stage 1      56.6 ps            21.2 ps           release 1.2 run, 31291ee
stage 2 to ``tex_out``     300.2 ps           65.7 ps           release 1.2 run, 31291ee
=========================  =================  ================  ==================================

Stage 1 has no clock gate and loads through a data select on
``tex_in_valid``, so the worst setup path of the input hop runs from
``tex_in_valid`` to a stage 1 data register (``stage1_data[255]``). That run
keeps one path for each endpoint, and every stage 1 data register's worst
path starts at ``tex_in_valid``, so it gives no setup figure for the data
bits alone. The worst hold path of the input hop is ``tex_in_valid`` into
stage 1's valid, and the data bits in have at least 39.0 ps of hold slack
(``tex_in_data[193]``). The worst paths out of stage 2 are
``tex_out_data[243]`` for setup and ``tex_out_valid`` for hold.

Neighbours' port delays
-----------------------

Every budget is the time that the neighbour takes outside the block, counted
from the mean clock arrival at our registers, in the functional mode. Our side
includes the 27 ps setup and 8 ps hold uncertainty and 5% on-chip variation.
Inputs are assumed driven by ``BUFx4_ASAP7_75t_L`` and outputs loaded with
5 fF. The minimum delay of every port is 0 ps. The slacks are the worst of
each interface at our pins in the sign-off of the release 1.2 run (commit
31291ee), in the shift mode for the scan ports. That run keeps one path, the
worst, for each endpoint, so an input's figure is that of the worst endpoint
whose worst path starts at one of the interface's pins.

================  =====  =============================================  ============  ===========  ===========
Interface         Edge   Ports                                          Outside (ps)  Setup, SS    Hold, FF
================  =====  =============================================  ============  ===========  ===========
fragment ingress  west   ``frag_valid``, ``frag_ready``, ``frag_data``  400           38.7 ps      23.7 ps
atomic return     west   ``ret_valid``, ``ret_ready``, ``ret_data``     445           35.1 ps      34.1 ps
writeback         east   ``wb_valid``, ``wb_ready``, ``wb_last``,       490           32.2 ps      15.8 ps
                         ``wb_data``
tile load         east   ``load_valid``, ``load_ready``,                490           42.9 ps      10.3 ps
                         ``load_last``, ``load_data``
texture in        south  ``tex_in_valid``, ``tex_in_data``              310           56.6 ps      21.2 ps
texture out       north  ``tex_out_valid``, ``tex_out_data``            310           300.2 ps     65.7 ps
scan, shift only  west   ``scan_in``, ``scan_out``                      2,000         7,325.4 ps   22.2 ps
================  =====  =============================================  ============  ===========  ===========

The west links come from the shader core and the east links cross the memory
fabric. By the router's own extraction the worst setup path of the whole top
on the layout of the release 1.2 run (commit 31291ee) runs from ``wb_ready``
into bit 82 of the writeback output register (``u_writeback.wb_data[82]``),
with 26.1 ps at SS, and the worst hold slack is 10.5 ps at FF (its final
report). The sign-off of that run gives 32.2 ps for that path, which is also
its worst setup slack. The sign-off's worst hold slack, 10.0 ps at FF, lies
between two scan flops inside the top (from the writeback unit into the tile
load unit).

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
