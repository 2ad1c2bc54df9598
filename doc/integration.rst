Bytom-ROP integration notes
===========================

Bytom-ROP is the blend and atomic combiner that sits beside each shader core
of the GPU, so the chip places the top ``bytom_rop`` twelve times as a hard
block. Each copy holds eight copies ``u_bank0`` to ``u_bank7`` of one hardened
partition ``rop_bank`` and works on one clock ``clk`` (889 ps, 1.125 GHz) and
one reset ``rst_n``. What is seen at the ports is specified in the Bytom-ROP
interface note, and these notes give what the chip needs to place, feed,
clock and time the block.

The figures are from the release run of commit 7849e78 (run record
"Release 1.0"), which rebuilt partition layout 3 (commit 5ce6ad5) and the top
from a clean checkout. The top's layout of that run has the power grid, clock
trunk, texture band and balanced scan chains of the specification. Each figure names its run, by
run record and commit, or by the report of that layout. A few figures come
only from a whole sign-off run of the top, and those are taken from the
release run, which rebuilds both levels from a clean checkout.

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
top die                            493.398 x 254.340 um (125,490.8 um2)        release layout, 7849e78
top core                           493.398 x 253.800 um                        release layout, 7849e78
top rows                           940 rows of 9,137 sites, cut to 1,732       release layout, 7849e78
                                   pieces around the partitions
placement site                     ``asap7sc7p5t``, 0.054 x 0.270 um           release layout, 7849e78
spine                              42.120 um (156 rows), y = 106.110 to        release layout, 7849e78
                                   148.230 um
channels between partitions        9.936, 10.368 and 9.936 um, no rows         release layout, 7849e78
end regions                        19.872 um west, 19.926 um east              release layout, 7849e78
partition die                      105.840 x 105.840 um (11,202.1 um2)         bank-layout3-signoff, 5ce6ad5
partition core                     103.680 um square, 4 rows (1.08 um) inside  bank-layout3-signoff, 5ce6ad5
                                   the die on every side
partition rows                     384 rows of 1,920 sites                     floorplan of layout 3, 5ce6ad5
partition utilization              53.8% at the start, 62.8% placed            bank-layout3-signoff, 5ce6ad5
top utilization                    78.7%, partitions included                  final report, 7849e78
=================================  ==========================================  ====================================

The partitions are placed at these origins (lower-left corner of the placed
outline, in the release layout (commit 7849e78)):

=====================  ===========  ===========  ===========  ===========  ===========
Row                    Column 0     Column 1     Column 2     Column 3     Orientation
=====================  ===========  ===========  ===========  ===========  ===========
north, y = 148.230 um  ``u_bank0``  ``u_bank1``  ``u_bank2``  ``u_bank3``  R0
south, y = 0.270 um    ``u_bank4``  ``u_bank5``  ``u_bank6``  ``u_bank7``  MX
x (um)                 19.872       135.648      251.856      367.632
=====================  ===========  ===========  ===========  ===========  ===========

Hold buffers are counted by instance in each final layout. Hold repair put
2,048 into the top after the clock tree and 2,752 at global route, and the
final layout keeps 4,796 of them, against 10,150 on F7 (commit 5765798),
since a partition and its mouth registers now share the trunk and the tap.

=======================  ============  ============  ==============================================
Level                    Placed cells  Hold buffers  Run
=======================  ============  ============  ==============================================
top, its own cells       56,633        4,796         final report and layout, 7849e78
partition, each copy     42,109        1,506         bank-signoff-pass and final layout 3,
                                                     5ce6ad5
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
east     M4     tile load south of the spine's center line,    y = 52.332 to 201.996      every sixth track
                writeback north of it                                                     (0.288 um)
south    M7     ``tex_in_valid``, ``tex_in_data``              x = 162.768 to 214.608     every third track
                                                                                          (0.192 um)
north    M7     ``tex_out_valid``, ``tex_out_data``            x = 162.768 to 214.608     every third track
                                                                                          (0.192 um)
=======  =====  =============================================  =========================  =====================

``clk`` enters on the west edge at y = 127.212 um, the spine's center line.
Bit k of ``tex_in`` and bit k of ``tex_out`` share one x, so every texture
bit runs straight across the block. The texture pins step over the M7 strap
pair in the middle of the band, with 128 pins west of it (up to
x = 187.152 um) and 129 east of it (from x = 190.032 um). The spans are those
of the release layout (commit 7849e78).

Power
-----

The chip feeds the block through bumps on its M9 straps, and M8 and M9 carry
nothing but power. Signals are routed on M1 to M7 only. The release layout
(commit 7849e78) has no signal wire above M7, and its floorplan check finds no
signal pin above M7.

The hand-off abstract of the top gives each rail's M8 and M9 straps as its
supply pins, which in the release layout (commit 7849e78) are 47 M8 and 36 M9
straps a rail. The partition's abstract keeps its M6 straps as supply pins.

============  ============  ===========================================================
Layer         Direction     Use in the release layout (commit 7849e78)
============  ============  ===========================================================
M1, M2        along rows    cell rails, 0.018 um, on every row boundary
M5, M6        vertical,     straps in the spine and end regions, VDD and VSS pairs every
              horizontal    5.4 um (0.12 um wide on M5, 0.288 um on M6)
M6            horizontal    partition supply pins, 20 straps a rail of 0.288 um every
                            5.4 um across each partition
M7            vertical      0.544 um straps, joined to the partitions' M6 pins. Over each
                            partition column a VDD and a VSS strap 0.156 um apart
                            straddle the column's center line, with further pairs every
                            10.8 um. Over the texture band only the middle pair stays.
                            Each end region has a VDD and a VSS strap 5.4 um apart, and
                            each channel one pair in its middle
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
below no longer hold. (Bump feed points of the release layout, commit 7849e78.)

The sign-off power check runs the testbench's sustained workload at the
typical corner. The supply is 0.70 V, as the drop analysis states. Currents
are power divided by that voltage. The top's power check counts each
partition at the 41.49 mW of the partition's own sign-off run, so the top's
own cells and clock tree are the whole block less the eight partitions.

===========================================  ===========  ==============  =====================================
Part                                         Power        Current a rail  Run
===========================================  ===========  ==============  =====================================
whole block                                  364.8 mW     521 mA          release run, 7849e78
each partition (eight in the block)          41.5 mW      59 mA           bank-signoff-pass, 1383b21 (layout 3)
top's own cells and clock tree (the rest)    32.9 mW      47 mA           release run, 7849e78
===========================================  ===========  ==============  =====================================

The specification allows 2.5% static drop on each rail in all. The drops of
the two levels add, so the limits share it as 2.0% for the top and 0.5%
inside the partition. In the top's analysis each partition's current enters
the top grid along the partition's vertical center line, at one node on each
of its 20 M6 straps of a rail.

==============================  ======  ================  ================  ==================================
Level                           Limit   VDD               VSS               Run
==============================  ======  ================  ================  ==================================
top, worst at the center line   2.0%    1.03% (7.24 mV)   1.10% (7.72 mV)   release run, 7849e78
of ``u_bank7`` (VDD) and
``u_bank0`` (VSS)
partition, worst at the log     0.5%    0.340% (2.38 mV)  0.357% (2.50 mV)  bank-signoff-pass, 1383b21
SRAM
sum of the two levels           2.5%    1.37%             1.46%
==============================  ======  ================  ================  ==================================

The sum adds the two worst figures, which lie at different places, so it is
an upper bound. The analysis feeds a partition only at its center line and
so misses the drop along the M6 straps between the M7 pairs. It is largest
in ``u_bank1`` and ``u_bank5``, where the texture band leaves 32.4 um between
the middle pair and the next, and the specification estimates it at 0.69%
there (plan review T3). With it the worse rail there (VSS in ``u_bank1``,
1.07% at the top) comes to 2.12% against 2.5%.

Clock
-----

``clk`` is the only clock. A trunk of BUFx12 buffers runs from the west pin
along the spine's center line to the middle of the die and splits twice, with
equal wire on each side, into four taps in the spine, one under the clock pins
of each partition column. Each tap drives both partitions of its column and
the top registers nearest to that column, and each partition has its own tree
below its clock pin. The texture stages' two clock gates are clocked from a
copy of the buffer that drives the partition clock pins in the tap of
``u_bank1`` and ``u_bank5``. The budgets of every top port count from the
mean clock arrival at the top's registers, so the chip's clock tree must
balance that mean against the registers of the neighbours at every corner.

=======  ===================  ===================  =======================  ====================
Corner   Mean at the top's    Range over the       Partition boundary       Partition's own tree
         registers            top's registers      registers, eight copies  (port registers)
=======  ===================  ===================  =======================  ====================
SS       522.4 ps             497.0 to 531.0 ps    517.7 to 533.5 ps        177.2 ps
TT       391.5 ps             370.6 to 397.9 ps    386.6 to 400.6 ps        130.5 ps
FF       316.2 ps             298.7 to 321.5 ps    311.1 to 324.4 ps        103.9 ps
=======  ===================  ===================  =======================  ====================

The first three columns are the means and ranges of the project's skew
script (``make top-skew``) on the release layout (commit 7849e78), over the
top's 12,139 registers and the boundary registers of each partition copy.
The script reads the router's own extraction, and on F7 it read about 15 ps
below the mean of the sign-off report at SS (501.3 against 516.8 ps). The
parent tree should therefore take the clock arrival figures of the top's
sign-off report, which the release run gives. The last column is the mean
clock arrival at the partition's port registers from its own clock pin, from
its sign-off report (bank-signoff-pass, commit 1383b21).

The sign-off run of the release gives these clock arrivals at the top's
12,139 registers, 13 to 16 ps above the skew script's means:

=======  ==============================  ===================  ====================
Corner   Mean at the top's registers     Range over the       Run
         (sign-off)                      top's registers
=======  ==============================  ===================  ====================
SS       538.1 ps                        511.5 to 545.3 ps    release run, 7849e78
TT       405.6 ps                        383.7 to 410.8 ps    release run, 7849e78
FF       329.6 ps                        311.3 to 334.2 ps    release run, 7849e78
=======  ==============================  ===================  ====================

=============================================  ===========  ===========  ===========  ========  ==================================
Skew figure                                    SS           TT           FF           Limit     Run
=============================================  ===========  ===========  ===========  ========  ==================================
port registers, farthest from the mean         26.7 ps      21.8 ps      18.3 ps      44.45 ps  release run, 7849e78
(sign-off, 12,137 registers)
top port registers, farthest from the mean     25.5 ps      20.9 ps      17.5 ps      30 ps     skew script, 7849e78
(skew script, 1,194 registers)
top port registers, spread (skew script)       34.0 ps      27.3 ps      22.8 ps      60 ps     skew script, 7849e78
registers on partition-port paths, spread      10.0 to      8.9 to       8.8 to       10 ps     skew script, 7849e78 (open)
over the eight partitions                      14.9 ps      12.6 ps      11.0 ps
clock skew, whole tree (sign-off)              33.8 ps                                          release run, 7849e78
clock slew, worst (sign-off, TT)                            23.6 ps                   60 ps     release run, 7849e78
=============================================  ===========  ===========  ===========  ========  ==================================

In the functional mode the sign-off clock check counts 12,137 of the top's
registers as port registers, so its skew figure is that of the earliest
register of the whole tree (``u_texture_pipe.tex_out_data[230]`` at every
corner) and not of the 1,194 that the skew script takes. The whole-tree skew
is the spread of the top's registers at SS, from that register to
``u_ingress.port_data[6]``.

The registers on partition-port paths still miss the plan's 10 ps, although
the trunk brought their spread at SS from the 23.4 to 27.5 ps of F7 down to
10.0 to 14.9 ps. The partition's own boundary registers already spread
7.1 ps at SS, so the top has about 3 ps left (run record "Top clock trunk and
the partition-port register skew"). The partition budgets carry 15 ps
instead, and flat timing of the release layout (commit 7849e78) passes at every
port, with the worst port 7.5 ps below its budgeted slack at FF against the
25 ps allowed. The item is internal to the block and stays on the pending
list.

Reset
-----

``rst_n`` is active low and may change at any time. It is sampled as data by a
two-flop synchronizer with no asynchronous clear, and both its assertion and
its release act synchronously from there. It must be low for at least 8
consecutive rising edges of ``clk``. With E0 the first edge that samples it at
0 and R0 the first edge after that which samples it at 1, R0 is at least
E0 + 8. The functional constraints bound the wire from the pin to the
synchronizer at 300 ps, which the release layout (commit 7849e78) meets with
272.1 ps to spare at SS by the router's own extraction (its final timing
report). During scan shift ``rst_n`` is held at 1.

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
no control output unknown after 8 reset edges (own-checks-second-pass, commit
5765798). The RTL has not changed since.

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
top 0, 1 and 2              0 to 2      1,518                       1,518     true
top 3                       3           1,519                       1,519     inverted
``u_bank<b>``, c = 0 and 2  4 + 4b + c  190        1,330            1,520     true
``u_bank<b>``, c = 1 and 3  4 + 4b + c  189        1,331            1,520     true
==========================  ==========  =========  ===============  ========  ========

The lengths are those that the stitch gave in the placement of the release
layout (commit 7849e78), with the partition chains traced in the final netlist
of layout 3. The longest chain sets one load at 1,520 cycles, about 15.2 us at
100 MHz, against 3,035 cycles on F7 (run record "Balanced scan chains at the
top"). ``make scan-top`` traces every chain and simulates a shift through all
36. In the release run it passes on the final netlists of both levels in
1,584 cycles at 10 ns. Every chain has the length in the table, its output is
known after as many edges as it has flops, and it compares 65 to 67 bits with
no mismatch.

Shift runs at 10 ns with ``scan_en`` at 1 and ``rst_n`` at 1. ``scan_in`` and
``scan_out`` have 2 ns outside the block in shift. The release layout
meets them with 7,286.3 ps of setup slack at SS by the router's own
extraction (``scan_out[33]`` from ``u_bank7``). In functional operation
``scan_en`` must be 0 and the scan ports hold still. The sign-off run of the
release gives these worst slacks in shift:

==============  ====================================  ==================================  ====================
Ports           Setup slack, SS                       Hold slack, FF                      Run
==============  ====================================  ==================================  ====================
``scan_in``     7,398.3 ps (``scan_in[2]``)           18.0 ps (``scan_in[8]``)            release run, 7849e78
``scan_out``    7,355.1 ps (``scan_out[32]``, from    78.1 ps (``scan_out[0]``)           release run, 7849e78
                ``u_bank7``)
==============  ====================================  ==================================  ====================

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
(``texture_latency_cycles``, top-final-signoff, commit 5765798, on the same
RTL).

The bus runs on M7 straight over ``u_bank5`` into stage 1 and from stage 2
straight over ``u_bank1``, in a band 54.4 um wide centered on those
partitions, where the M7 straps are left out but for one pair in the middle.
The pins take every third M7 track. Each stage register sits under its own
pin's track with its port buffer, stage 1 (257 flops) in the spine's south
half and stage 2 in its north half. The floorplan check confirms this on the
placed release layout (commit 7849e78), with stage 1 between x = 162.3 and 215.9 um
and stage 2 between x = 162.8 and 216.2 um (26 of 26 targets).

Each hop outside the block gets 310 ps, counted from the mean clock arrival at
our registers. The south neighbour must deliver ``tex_in`` to our pins within
310 ps of that arrival at SS, and the north neighbour must capture ``tex_out``
within 310 ps of it, its own setup included. The minimum delay of each hop is
0 ps, so a neighbour's shortest path outside the block must be no shorter
than the skew between its registers and ours at FF. Both neighbours must be
clocked by a tree balanced to our mean insertion delay. Our side of each hop
has these slacks in the sign-off run of the release:

=========================  =================  ================  ==================================
Hop                        Setup slack, SS    Hold slack, FF    Run
=========================  =================  ================  ==================================
``tex_in`` to stage 1      220.6 ps           23.9 ps           release run, 7849e78
stage 2 to ``tex_out``     329.7 ps           55.2 ps           release run, 7849e78
=========================  =================  ================  ==================================

The worst setup path of the input hop ends at the enable of stage 1's clock
gate (``tex_in_valid``), and the data bits have at least 266.4 ps
(``tex_in_data[204]``). The worst hold paths are ``tex_in_data[218]`` into
stage 1 and ``tex_out_data[224]`` out of stage 2, and the worst setup path out
of stage 2 is ``tex_out_data[123]``.

Neighbours' port delays
-----------------------

Every budget is the time that the neighbour takes outside the block, counted
from the mean clock arrival at our registers, in the functional mode. Our side
includes the 27 ps setup and 8 ps hold uncertainty and 5% on-chip variation.
Inputs are assumed driven by ``BUFx4_ASAP7_75t_L`` and outputs loaded with
5 fF. The minimum delay of every port is 0 ps. The slacks are the worst of
each interface at our pins in the sign-off run of the release (commit
7849e78), in the shift mode for the scan ports. That run keeps one path, the
worst, for each endpoint, so an input's figure is that of the worst endpoint
whose worst path starts at one of the interface's pins.

================  =====  =============================================  ============  ===========  ===========
Interface         Edge   Ports                                          Outside (ps)  Setup, SS    Hold, FF
================  =====  =============================================  ============  ===========  ===========
fragment ingress  west   ``frag_valid``, ``frag_ready``, ``frag_data``  400           50.8 ps      22.2 ps
atomic return     west   ``ret_valid``, ``ret_ready``, ``ret_data``     445           36.3 ps      18.9 ps
writeback         east   ``wb_valid``, ``wb_ready``, ``wb_last``,       490           53.4 ps      22.5 ps
                         ``wb_data``
tile load         east   ``load_valid``, ``load_ready``,                490           55.5 ps      15.6 ps
                         ``load_last``, ``load_data``
texture in        south  ``tex_in_valid``, ``tex_in_data``              310           220.6 ps     23.9 ps
texture out       north  ``tex_out_valid``, ``tex_out_data``            310           329.7 ps     55.2 ps
scan, shift only  west   ``scan_in``, ``scan_out``                      2,000         7,355.1 ps   18.0 ps
================  =====  =============================================  ============  ===========  ===========

The west links come from the shader core and the east links cross the memory
fabric. By the router's own extraction the worst setup path of the whole top
on the release layout (commit 7849e78) runs from ``ret_ready`` into the return FIFO,
with 35.1 ps at SS, and the worst hold slack is 9.2 ps at FF (its final
report). The sign-off run of the release gives 36.3 ps for that path, and its
worst hold slack, 9.3 ps at FF, lies between two scan flops inside the top.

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
* no M7 strap in the texture band but its middle pair,
* inside each partition, a 0.13 um M5 blockage along each SRAM's pin edge.

Estimates
---------

The SRAM macros (two ``fakeregfile_128x64`` and one ``fakeregfile_64x64`` in
each partition, 24 in all) have typical-only timing views and no layout. These
figures therefore rest on a model and are estimates:

* every slack on an SRAM pin inside the partition, timed from the typical view
  with 10% derates at every corner (bank-signoff-pass, commit 1383b21),
* the power of each partition and of the block, the currents per rail and both
  IR drops, because each SRAM is modeled at 2.5 mW, 60 mW for all 24,
* DRC and LVS inside the SRAM outlines, which took each SRAM as its LEF pins.
  The GDS holds the SRAMs as empty cells, and the real layouts must replace
  them before the block reaches a chip GDS.

The top's timing and the flat timing across both levels depend on no SRAM
path, because every partition port is registered on both sides.
