Scan order after the clock tree
===============================

Release 1.2 stitches the chains by location after global placement, before
the clock tree exists, and two thirds of the partition's hold buffers and
60% of the top's sat on scan inputs (run record "Hold buffers on scan hops,
and a trial of scan order by leaf clock"). The flow now
orders the chains again after the tree and ahead of the post-tree timing
repair, at both levels (``flow/common/scan_reorder.tcl``, commit d0b091d).
Each chain segment keeps its flops, its two ends and its length: the four
chains of the partition, the four top-only chains, and each partition
chain's prefix of top flops, which still ends at the partition's scan input
pin. Within a segment the flops are grouped by tap (top only, the texture
gates' branch counting as a tap), then by leaf with the latest leaf first,
then by nearest neighbour. The specification's scan section gives the rule.

We built the partition from its tree stage on (tree, route, ECO, final,
views), then the top from its tree stage with the new partition views. The
top kept release 1.2's netlist, floorplan and placement (31291ee): its stamps
would have synthesized and placed it again once the views changed, so make
was told to treat those three results as up to date. The step's lines::

  rop_bank   [INFO FLW-0980] scan order: 5329 flops in 4 segments, 334 leaves at 234.9 to 249.9 ps at SS, 0 taps
             [INFO FLW-0980] scan order before: hops on one leaf 1126, between leaves 4199 (2105 from an earlier to a later clock), between taps 0, scan wire 17976 um
             [INFO FLW-0980] scan order after: hops on one leaf 4862, between leaves 463 (0 from an earlier to a later clock), between taps 0, scan wire 28228 um, 11 buffers removed
  bytom_rop  [INFO FLW-0980] scan order: 12153 flops in 36 segments, 1366 leaves at 666.6 to 700.3 ps at SS, 5 taps
             [INFO FLW-0980] scan order before: hops on one leaf 3189, between leaves 8928 (4414 from an earlier to a later clock), between taps 1011, scan wire 133158 um
             [INFO FLW-0980] scan order after: hops on one leaf 10135, between leaves 1982 (17 from an earlier to a later clock), between taps 22, scan wire 89685 um, 807 buffers removed

The removed buffers are those that repair had put on the old scan hops,
that were left driving nothing.

Results
-------

Hold buffers by stage are the counts of the repair's log lines, and the
total and the scan input row come from ``scripts/hold_buffers.py`` on the
final netlists. Slacks are the flow's final reports (functional mode, with
the extracted parasitics).

==============================  ============  ============  ============  ============
figure                          rop_bank 1.2  rop_bank      bytom_rop     bytom_rop
                                              d0b091d       1.2           d0b091d
==============================  ============  ============  ============  ============
hold buffers                    6,040         2,222         15,677        7,464
  at placement                  10            10            0             0
  after the tree                5,246         1,651         7,295         3,802
  at global route               476           445           4,246         3,662
  in the ECO                    308           116           4,142         0
hold buffers on scan inputs     4,124         331           9,612         1,068
hold buffers on D and other     1,423         1,368         5,175         5,945
placed cells                    41,081        37,265        55,385        45,779
routed wire, um                 225,884       231,087       765,513       702,501
setup slack at SS               +6.6 ps       +7.7 ps       +26.1 ps      +16.6 ps
hold slack at FF                +13.9 ps      +14.1 ps      +10.5 ps      +3.1 ps
==============================  ============  ============  ============  ============

The partition reaches the release target of 2,857 hold buffers. The top does
not reach its 5,073: what is left is mostly on functional paths, which the
other items of the release address. The top's ECO found no hold miss on the
extraction (``FLW-0950 ... hold misses 0``), so its hold repair, which took
4,142 buffers in release 1.2, did not run, and the top's worst hold at FF
stays at the flow's own +3.1 ps. The top's worst setup path at SS
(+16.6 ps) runs from ``g_mouth[1].u_mouth.u_resolver.stage_pixel[25]`` to
``lane_data[30]`` through five hold buffers on its D input. Its functional
hold buffers rose by 770, mostly ahead of ``OA332x1`` inputs. We did not
trace why.

The scan hops after the change::

  scan hop, clocks     rop_bank hops  buffered  buffers    bytom_rop hops  buffered  buffers
  same leaf                     4776       102      102             10125         0        0
  same gate                       10         1        1                30         0        0
  both free                       14         3        3               139        45       51
  two gates                      318       171      173              1429       665      783
  gate and free                   89        44       45               278       139      161

About half of the hops between leaves still took a buffer. Leaves next to
each other in a segment differ by a fraction of a picosecond at SS, so such
a hop gains little from the order and keeps the derate on its uncommon clock
path.

Tap crossings and lockup latches
--------------------------------

Each crossing between taps runs from the earliest leaf of one tap to the
latest leaf of the next, so it can run against the clock. The 22 crossings
took 62 hold buffers in all (the tree stage's report ``4_scan_order.txt``
lists them with their leaves' arrivals). The three that run from a mouth
leaf into the texture gates' second stage, which is the earliest branch,
took none, 14 took two to four, and five took six. Three of those five run
from the texture stage's leaves (666.6 to 666.8 ps) to ``u_bank1``'s mouth
leaves (694.6 to 700.3 ps). Buffers close every crossing at
a few cells each, so no lockup latch was added.

Ends of the segments
--------------------

The order of the taps is the one that makes the shortest walk from the
segment's head through each tap's latest and earliest leaf to its tail. At
the top, 12 of the 32 prefixes end within 15 um of their partition pin.
In the partition, with one tree, the latest and earliest leaves alone set
where a chain starts and ends, so its first and last hops are 30 to 141 um
long. The scan wire estimate rose from 18.0 to 28.2 mm in the partition and
fell from 133.2 to 89.7 mm at the top.

Checks
------

- ``make scan-bank scan-top``: SCAN PASS through the partition's 4 chains
  (1,332 and 1,333 flops) and the top's 36 (1,520 to 1,522), with lengths,
  inversions and partition chains the same as in release 1.2.
- ``make top-skew``: the partition-port skew rule passed at SS, TT and FF,
  at worst 12.5, 11.8 and 12.0 ps against 15 (``u_bank1``'s drain slots).
- Detailed routing ended with 0 violations at both levels, and the global
  route gates passed.
- The step stops with FLW-0982 on ``tests/cases/scan_order/odd_inverter.tcl``,
  two flops joined through one inverter, which bypassing would turn into a
  chain of the other polarity.

Not run: the sign-off command at either level, flat timing, power and IR
drop. The top was not placed again from its floorplan, as a full rebuild
after this partition change would do, so the skew rule on a new top
placement is unchecked.
