Release 1.3 measurements on the release 1.2 layouts
===================================================

Release 1.2 is commit 31291ee. We measured its complete build (both levels, the ECO's
databases and extractions, the partition's views and the sign-off command's own timing output)
with the timing sessions of ``tools/measure.mk``, one corner a session unless noted, on the
final extraction (``6_final.spef``) in the functional mode. Release 1.1 (b074ad8) was measured
from its own build with the constraints of its own checkout. The scripts are
``scripts/clock_latency.tcl``, ``scripts/endpoint_slack.tcl``, ``scripts/instance_list.tcl``,
``scripts/measure_tables.py`` and ``scripts/hold_classes.py``::

  make measure-clock measure-setup measure-hold measure-eco MEASURE_BUILD=<release 1.2 build> \
    MEASURE_OLD=<release 1.1 build> MEASURE_OLD_CHECKOUT=<release 1.1 checkout>

The tables below are excerpts of ``clock.txt``, ``setup.txt``, ``margin.txt``, ``eco.txt`` and
``classes_*.txt`` in ``MEASURE_OUT``. The whole run took under a minute on four threads.

Partition setup paths at SS
---------------------------

All twenty worst setup paths of ``rop_bank`` at SS start at an input port: eighteen at
``op_data`` into ``u_input.port_op_q``, one at ``drain_credit`` and one at ``scan_in[0]``. Their
capture registers are free (not behind a gate), except the scan path's, which sits behind
``u_window.g_entry[4].u_gate``. An input path's launch clock is the budgets' reference
register, the register at the partition's mean arrival, so its arrival is that register's clock
plus the 600 ps input delay. The data delay below leaves out the input delay, and most of it is
hold buffers::

  endpoint                         slack  launch   data  hold buffers  capture | 1.1: slack  launch   data  hold buffers  capture
  u_input.port_op_q[38]/D            6.6   233.9  201.4     6/179.0     196.8  |       32.6   184.5  188.4     7/169.7     159.6
  u_input.port_op_q[85]/D           10.2   232.9  196.4     6/176.8     195.4  |       47.4   185.0  170.5     5/151.5     156.8
  u_input.port_op_q[47]/D           10.8   236.0  195.1     6/175.0     196.9  |       45.4   184.4  175.1     5/155.5     159.1
  ...
  u_drain.credit_in_q/D             17.3   233.0  189.7     5/144.8     195.6  |       48.4   184.1  170.8     4/123.2     157.1

Over the 19 endpoints found in both releases (the scan path's register is named apart in 1.1):

================================  ========  ================
1.2 against 1.1, ps               mean      range
================================  ========  ================
slack                             -31.2     -41.7 to -12.0
launch clock (reference reg.)     +49.0     +46.0 to +57.1
capture clock (port register)     +39.2     +35.1 to +42.4
data delay                        +19.7     -6.5 to +34.4
hold buffer delay on the path     +19.7     -13.0 to +34.7
================================  ========  ================

What moved them is the tree's balance of gated and free sinks. The reference register now sits
behind a gate and a leaf, and the free port registers, which stayed on five BUFx12 levels and a
BUFx3 leaf, gained 10 ps less clock than the mean (launch +49 ps, capture +39 ps). The rest
is hold buffers on the same input paths, 5 to 7 per bit, about 20 ps more than in 1.1. The
enables did not lengthen any of these paths, and no launch register is behind a gate. The
input paths are over-buffered for hold: ``u_input.port_op_q[38]/D`` has 29.0 ps of hold slack
at FF (flow and sign-off agree to 0.1 ps), against the partition's 15 ps hold margin.

Clock latency by segment
------------------------

Late arrivals on the final extraction. The partition's own tree is measured on its own layout
(5,329 flops, clock port at 0 ps). A partition's register arrival seen from the top is its
pin's arrival plus that mean.

==========================================  ========  ========  ========
figure, ps                                  SS        TT        FF
==========================================  ========  ========  ========
partition, mean register arrival            230.7     169.2     134.5
partition, spread of register arrivals      16.6      13.2      12.0
partition, gated flops: tree / gate / leaf  131.7 / 27.9 / 69.2  96.2 / 20.7 / 50.3  76.1 / 16.8 / 39.6
partition, free flops: tree / leaf          206.8 / 26.0  152.6 / 18.5  122.0 / 14.3
``u_bank0/clk`` pin arrival                 441.1     328.2     263.4
``g_mouth[0]`` registers, mean              670.7     498.0     399.6
``g_mouth[0]`` offset from u_bank0's mean   -1.1      +0.6      +1.7
==========================================  ========  ========  ========

Segments of ``u_bank0``'s pin and of its mouth registers at SS (mean, spread over the sinks)::

  u_bank0/clk    trunk 267.1 (5 BUFx12)  tap 41.2 (BUFx12)  branch 58.8 (BUFx4f > BUFx3 > BUFx10)
                 tree 29.5 (1 BUFx12)  clk_delay 43.8 (BUFx4)  wire 0.7
  partition      tree 131.7 (2 or 4 BUFx12)  gate 27.9 (ICGx1)  leaf 69.2 (1 to 3: BUFx12, BUFx12f, BUFx10)
  g_mouth[0]     trunk 267.1  tap 41.3  branch 55.3 (spread 29.6, 119 registers on tap 1)
                 tree 242.6 (7 or 8 BUFx12, spread 76.3)  gate 34.2 (ICGx1 512, ICGx2 304, ICGx3 80)
                 leaf 33.4 (1: BUFx24 632, BUFx4 90, BUFx16f 64)  wire 0.9

Below the tap, a partition's pin path has one tree buffer, one delay buffer (BUFx2 to BUFx5)
and then the partition's 2 to 5 BUFx12 levels, one ICGx1 and 1 to 3 leaf levels, all LVT: 6 to
11 stages. A mouth register has 6 to 9 BUFx12 levels of the tap's tree, an ICGx1 to ICGx5 and
one leaf of BUFx2 to BUFx24: 8 to 11 stages, with the gate and leaf sizes spread over five
and six sizes. FF over SS is 0.592 for ``u_bank0``'s pin plus its partition mean and 0.596 for
its mouth, so the two track on average, but the spread of the mouth's own arrivals (14.1 ps at
SS, 11.5 at FF) comes from the mixed gate and leaf sizes and from registers on other taps.

Mouth registers (all 1,016 flops of ``g_mouth[b].u_mouth``) against their partition's mean,
late, in ps, and the registers hung on another column's tap:

=====  ==================  ==================  ==================  ===============
mouth  SS mean (range)     TT mean (range)     FF mean (range)     on another tap
=====  ==================  ==================  ==================  ===============
0      -1.1 (-9.1, +5.0)   +0.6 (-5.7, +5.7)   +1.7 (-4.1, +7.4)   120
1      -0.6 (-11.7, +9.4)  -1.9 (-10.9, +6.9)  -2.1 (-9.5, +5.7)   83
2      +6.3 (-10.4, +11.8) +6.7 (-5.1, +11.5)  +7.0 (-2.1, +11.6)  50
3      +1.2 (-4.6, +7.4)   +2.5 (-1.4, +6.3)   +3.2 (-0.5, +7.0)   65
4      -0.2 (-8.0, +5.3)   +1.1 (-4.7, +6.7)   +1.9 (-3.1, +7.5)   35
5      +4.0 (-13.7, +11.6) +1.0 (-11.6, +7.2)  -0.3 (-10.4, +4.5)  407
6      +4.8 (-10.3, +12.4) +6.9 (-5.1, +13.0)  +8.0 (-2.5, +13.9)  51
7      +2.0 (-4.1, +9.3)   +2.8 (-3.5, +8.7)   +3.3 (-2.8, +8.5)   145
=====  ==================  ==================  ==================  ===============

Edges at the flops: partition mean 26.3 ps at SS (worst 41.0), 15.7 at FF (worst 25.6); mouth
registers 18 to 20 ps at SS (worst 32.0), about 11 at FF. The partition pins see 27.8 to 51.5 ps
at SS (``u_bank6``, behind a BUFx2 delay buffer, is the slowest).

Hold buffers by stage and by class
----------------------------------

Stages come from the instance lists of ``3_place``, ``4_cts``, ``5_1_grt``, ``5_3_fillcell``
and ``5_route``. A buffer's class is taken from the chain it belongs to: its first register
load (through logic where needed) is the endpoint, the sign-off's worst hold path at FF gives the
startpoint, and the clock table gives each end's leaf, gate and tap. A chain whose load or
startpoint could not be followed is counted as not found::

  rop_bank: 6040 hold buffers
  clocks at the two ends        kind       placement  after the tree    global route             ECO     all
  same leaf                     scan               0              20               7               0      27
  same leaf               functional               0              36               6               2      44
  leaves of one gate            scan               0              27               0               1      28
  leaves of one tap             scan               0            3769             187              95    4051
  leaves of one tap       functional               0              98              56              51     205
  top port                      scan               0              22               0               1      23
  top port                functional               0             607               2               7     616
  not found               functional              10             667             218             151    1046

  bytom_rop: 15677 hold buffers
  same leaf               functional               0               3               7               0      10
  leaves of one gate            scan               0               2               1              36      39
  leaves of one tap             scan               0            4394            1702            2676    8772
  leaves of one tap       functional               0              23             145              83     251
  two taps                      scan               0             476             166             118     760
  two taps                functional               0              59              99             408     566
  partition port          functional               0               0               4               0       4
  top port                      scan               0              77               3               0      80
  top port                functional               0            2180            1866             115    4161
  not found               functional               0              75             253             706    1034

In the partition, "leaves of one tap" means two leaves of its single tree. At the top a
partition's own output paths are timed through its view, and the sign-off names the top port or
top register ahead of them as the startpoint, which is why only 4 chains count as partition port.

The top ECO's hold repair
-------------------------

The ECO found no hold miss on its first extraction (``FLW-0950: setup misses 0, hold misses
0``). It then balanced the taps and moved the partition clock pins: ``clk_tap_1``'s driver went
from BUFx12 to BUFx8, the texture gates' branch from 638.6 to 665.3 ps (+26.7 ps), and each
partition pin 9.8 to 15.2 ps later behind a new delay buffer, with the changed nets' wires
destroyed. On that state the hold check missed by 1.7 ps at
``u_texture_pipe.tex_out_data[237]/SI``, and the repair ran with a 10 ps margin over every
endpoint below it::

  repair_timing -setup_margin 10 -hold_margin 10 -repair_tns 100 -skip_vt_swap -hold -verbose
  [INFO RSZ-0046] Found 50 endpoints with hold violations.
          0 |       0 |       0 |            0 |    +0.0% |  -1.710 |  -2.932 | u_texture_pipe.tex_out_data\[237\]$_DFF_P_/SI
          5 |      19 |     596 |            0 |    +0.0% |   9.308 |   0.000 | g_mouth\[4\].u_mouth.drain_entry\[528\]$_DFFE_PP_/SI
         13 |      45 |    1624 |            0 |    +0.1% |  10.514 |   0.000 | u_texture_pipe.stage1_data\[230\]$_DFFE_PP_/SI
      final |     668 |    4142 |            0 |    +0.3% |  10.514 |   0.000 | u_texture_pipe.stage1_data\[230\]$_DFFE_PP_/SI

We traced the 4,142 new buffers (in ``5_route`` and not in ``5_3_fillcell``) to their loads
in the final netlist: 3,436 of them lie on chains that reach 3,130 endpoints, mostly one BUFx2
each. We then timed those endpoints before the ECO (``5_3_fillcell.odb`` with
``5_4_eco_before.spef``) and after it (``5_route.odb`` with ``5_4_eco_after.spef``) at SS, TT
and FF together, as the ECO loads its corners::

  endpoint                                 buffers  hold before SS/TT/FF   hold after SS/TT/FF   setup after SS
  u_writeback.wb_data[246]/D                     5  35.9/24.6/17.4         57.2/39.8/28.5          49.0
  g_mouth[2].u_mouth.u_xbar.op_data[48]/SI       3  38.5/20.8/12.8         100.2/63.0/44.6        583.2
  u_texture_pipe.tex_out_data[237]/SI            3  36.7/22.5/14.3         78.5/48.5/33.0         653.4
  g_mouth[0].u_mouth.u_xbar.op_data[95]/SI       1  40.8/25.5/16.0         64.3/41.4/29.3         720.9

  launch tap                capture tap                endpoints  buffers  FF before  FF after  (medians, ps)
  clk_tap_3                 clk_tap_3                        938      962       14.4      27.0
  clk_tap_0                 clk_tap_0                        869      870       13.7      26.4
  clk_tap_2                 clk_tap_2                        504      504       13.6      25.6
  clk_tap_1                 clk_tap_1                        434      434       13.9      26.7
  clk_tap_1                 clk_texture_gates_buffer         250      416       29.5      33.3
  port or partition         clk_tap_3                         53      107       15.9      27.8
  clk_tap_1                 clk_tap_2                         38       83       18.5      44.9

None of the 3,130 endpoints missed hold on the extraction before the ECO, and only 34 stood
below the 10 ps margin there. Their median hold slack at FF was 13.6 to 14.4 ps in every tap, and
one BUFx2 (about 12 ps at FF, 20 at SS) took it to about 26 ps.

What drove the count:

- The trigger was made by the ECO itself. The tap rebalance and the partition pin moves shifted
  clocks by up to 27 ps (the texture branch) after the extraction was timed, and the repair then
  ran on that state, with its new nets unrouted.
- The repair's set and its target were the 10 ps margin, not the miss: 50 endpoints stood below
  it when it started, and it reached the margin at iteration 13 with 1,624 buffers. It then went
  on for 32 more iterations and 2,518 buffers while its own worst slack stayed at 10.514 ps and
  its total at 0. Its log does not say what it repaired in those iterations. The endpoints that
  took them stand at 13 to 15 ps at FF on both extractions, so the repair must have seen them
  below its margin on wires that neither extraction has. We have not reproduced that state.
- The smallest cell it could use is BUFx2. The platform's delay cells (``*x1p*`` and ``*xp*``)
  are on the don't-use list, so each step is about 12 ps at FF, and an endpoint a few
  picoseconds short gets a whole BUFx2.
- Setup did not limit it. The repaired endpoints keep 30 to 720 ps of setup slack at SS after the
  ECO (the scan inputs several hundred, ``u_writeback.wb_data`` 30 to 58 ps).
- FF decides hold everywhere: the same endpoints stand 20 to 40 ps higher at SS.

Flow and sign-off hold slack at FF
----------------------------------

Flow: the final layout (``6_final.odb``, ``6_final.spef``) at the fast corner with the
functional constraints, every register data pin, gate enable and output. Sign-off: the ``slack
min`` lines of ``signoff/<level>/timing/func/FF/sta.tsv`` of the release 1.2 sign-off run, timed
on its own FF extraction (``parasitics/FF.spef``). Both list the same endpoints (11,265 and
39,174). The difference is flow minus sign-off, so a positive figure is optimism of the flow:

=================================  ============  ============  ======  ================
endpoints                          largest       95th pct.     mean    smallest
=================================  ============  ============  ======  ================
rop_bank, all 11,265               +4.36         +1.58         +0.07   -15.43
rop_bank, sign-off's worst 100     +2.04         +1.11         +0.40   -0.21
bytom_rop, all 39,174              +27.73        +3.83         +0.40   -45.31
bytom_rop, sign-off's worst 100    +2.87         +2.34         +0.98   -0.06
=================================  ============  ============  ======  ================

Worst hold slack: partition 13.87 ps (flow) and 13.75 ps (sign-off), top 10.52 and 10.01 ps.
On the endpoints that set the margin (the sign-off's worst 100) the flow is optimistic by at
most 2.0 ps in the partition and 2.9 ps at the top (95th percentile 1.1 and 2.3 ps). Both
timings already carry the 8 ps hold uncertainty, so the ECO's margin only has to cover this
optimism: 3 ps at each level covers the largest figure with 0.1 to 1 ps to spare. The top's largest differences over all endpoints (+27.7
and -45.3 ps) lie on endpoints with tens of picoseconds of slack and were not looked into.

Expected hold buffers by class
------------------------------

For a layout whose chains are ordered by tap, then by leaf with the latest leaf first, then by
position, whose mouths hang on their own column's tap, and whose ECO repairs only endpoints that
miss on the extraction (to the derived margin):

================================  ==========  ==========  ==========  ==========
class                             rop_bank    rop_bank    bytom_rop   bytom_rop
                                  1.2         expected    1.2         expected
================================  ==========  ==========  ==========  ==========
scan, same leaf or gate           55          about 55    39          about 5
scan, leaves of one tap           4,051       about 150   8,772       about 150
scan, two taps                    -           -           760         about 250
scan, top port                    23          about 25    80          about 80
functional, same leaf             44          about 45    10          about 10
functional, leaves of one tap     205         about 150   251         about 170
functional, two taps              -           -           566         about 100
functional, port                  616         about 620   4,165       about 4,050
not found                         1,046       about 900   1,034       about 330
total                             6,040       about 2,000 15,677      about 5,150
================================  ==========  ==========  ==========  ==========

Reasoning:

- A hop between two leaves of one tap that runs from a later clock to an earlier one gains hold
  slack, so it should need buffers about as often as a hop on one leaf (27 of 1,087 in the
  partition's 1.2 count). The trial's leaf order left 741 hops between leaves in the partition
  and 2,653 at the top. At that rate and 1.3 buffers per buffered hop, that is about 25 and
  90, rounded up to 150 each for the hops that still run early to late at a run's ends.
- Tap order leaves a chain crossing taps only where its segment must, about three times in each
  of 36 chains, plus the two entries of the 32 chains that pass a partition: about 170 hops at 1.4
  buffers, about 250 unless lockup latches stand there.
- The ECO adds only what misses on the extraction. Release 1.2 had no such endpoint before its
  own trims, so its 4,142 (top) and 308 (partition) go, except for trim-made misses, each at
  most three cells. The ECO's share of every class is taken out above.
- Mouths on their own tap remove most functional hops between taps (408 of the 566 came from the
  ECO, the rest from mouth registers on another tap).
- Port paths do not change with either step, and they dominate the top's estimate: 4,161 buffers
  on top input paths, with 2,180 after the tree and 1,866 at global route. The partition's 616
  include its input paths, which carry 5 to 7 buffers per bit and 29 ps of hold slack at FF
  against a 15 ps margin.

The top's estimate (about 5,150) is close to the 5,073 target and rests mostly on the port
class. Reaching the target needs that class measured next, both why the top's input paths take 2
to 3 buffers each at global route and whether the partition's input paths are over-buffered.
The partition (about 2,000 against 2,857) has room.

Not measured
------------

- The clock latency split of the shift mode, and the top's per-corner mouth figures with the
  skew rule's own register set (port paths only). We used every register of ``g_mouth[b]``.
- The repair's own view inside the ECO, after the trims and before the reroute. Only the two
  extractions around it were timed.
- 706 of the ECO's buffers (and 1,034 in all at the top, 1,046 in the partition) lie on chains
  whose register load or startpoint we could not follow through logic. They are counted as not
  found.
- The setup paths were compared at SS only, and 1.1's endpoint of the scan path was not found
  under its 1.2 name.
- Release 1.1's layout was not measured for latency or hold classes.
