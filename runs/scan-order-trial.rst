Hold buffers on scan hops, and a trial of scan order by leaf clock
==================================================================

Release 1.2 has 6,040 hold buffers in each partition and 15,677 at the top,
against 2,857 and 5,073 in release 1.1. We counted them on the release 1.2
final netlists (commit 31291ee) with ``scripts/hold_buffers.py``, which
follows each chain of hold buffers to its loads and, for each scan hop from
one flop's output to the next flop's scan input, compares the two flops'
clocks::

  rop_bank, 6,040 hold buffers           bytom_rop, 15,677 hold buffers
  loads of the chain  chains  buffers    loads of the chain  chains  buffers
  SI                    3717     4107    SI                    6915     9485
  other                  255      756    D                     1240     4319
  D                      197      667    other                  489      856
  ports only             299      493    ports only             328      854

  scan hop, clocks    hops  buffered  buffers     hops  buffered  buffers
  same leaf           1087        27       27     3204         0        0
  same gate            112        28       28      147       39       39
  both free             75        53       55      475      232      281
  two gates           3534      3330     3692     6435     5770     7821
  gate and free        354       276      294     1115      877     1364

Two thirds of the partition's hold buffers and 60% of the top's delay a
scan input. The chains are stitched by location after global placement,
before the clock tree exists, so most hops join flops behind two different
clock gates, and nine such hops in ten needed a hold buffer. A hop between
two flops on one leaf almost never did (27 of 1,087 in the partition, none
of 3,204 at the top), since both flops see the same edge.

Trial
-----

A step in the post-CTS hook, ahead of timing repair, reordered each run of
flops joined output to scan input without a buffer: its first and last flop
stay, its members and length stay, and the flops between are grouped by the
net at their clock pin, each group placed where its members stood on
average and kept in their order within it. The chains keep their ports and
lengths, so the scan balance is unchanged. We rebuilt both levels from a
working tree of commit bb37b1c with that step (not committed), from the
clock tree of the partition on, and the top from its floorplan, since the
partition's views changed::

  [FLW-0963] scan reorder: 141 runs of 5329 flops, hops between leaves 4094 before and 741 after, 3959 scan inputs moved
  [FLW-0963] scan reorder: 772 runs of 12153 flops, hops between leaves 8219 before and 2653 after, 7338 scan inputs moved

The top's chains have more and shorter runs, broken at the partitions, the
scan port buffers and the buffers that placement repair put on long scan
nets.

=============================  ============  ============  ============  ============
figure                         rop_bank 1.2  rop_bank      bytom_rop     bytom_rop
                                             trial         1.2           trial
=============================  ============  ============  ============  ============
hold buffers                   6,040         2,608         15,677        10,137
  after the tree               5,246         2,045         7,295         5,689
  at global route              476           431           4,246         2,939
  in the ECO                   308           122           4,142         1,572
hold buffers on scan inputs    4,124         709           9,612         3,298
placed cells                   41,081        37,680        55,385        49,766
cell area (flow), um2          6,580.8       6,331.4       98,634.5      98,216.1
setup slack at SS (sign-off)   +10.5 ps      +13.7 ps      +32.2 ps      +22.2 ps
hold slack at FF (sign-off)    +13.8 ps      +13.1 ps      +10.0 ps      +13.1 ps
=============================  ============  ============  ============  ============

The stage rows give what each repair inserted. The partition's placement
repair added 10 more in both, and later repairs took a few out at the top.
The block would hold 351,206 logic cells in place of 384,033. The trial's
sign-off figures come from ``signoff run --only`` of slack, clocks,
electrical and routing (partition) and of slack, clocks and electrical
(top), all of which passed. The scan shift simulation passed through the
partition's 4 chains (1,332 and 1,333 flops) and the top's 36 (1,520 to
1,522), and flat timing passed in all eight runs.

The partition-port skew rule failed at FF, and passed at SS and TT::

  fast     partition u_bank1: ... farthest -15.3 ps at g_mouth[1].u_mouth.drain_entry[637]$_DFFE_PP_ (budget skew 15.0) FAIL
  fast     partition u_bank3: 100 launch registers -17.7 to +8.9 ps ... farthest -17.7 ps at g_mouth[3].u_mouth.u_xbar.op_data[93]$_DFFE_PP_ (budget skew 15.0) FAIL

The scan order does not touch the clock. The top was placed again because
the partition's views changed, and the new placement left the crossbar
registers of ``u_bank3`` behind gates of unequal delay: those under
``clockgate$_48`` (an ICGx5 driving BUFx6f leaves) arrive at 375 ps at FF
and those under ``clockgate$_45`` (an ICGx1 driving one BUFx24 leaf) at
401.5 ps. The leaf sizes are chosen after the tree from estimated wires, and
the ECO balances the taps and the partitions' clock pins on the extraction
but not the gates below a tap. Release 1.2 met the rule with 13.8 ps at
SS and 12.9 ps at FF on its own placement.

Not measured: power and IR drop of the trial, DRC, and the ECO's second
hold repair, which again added 1,572 buffers for 17 endpoints after a setup
repair (the open item of release 1.2).

A second trial added that balance to the ECO on the same layout (not
committed): each gate whose port registers' mean late arrival at SS stood
more than 4 ps from the median of its partition's port registers took the
gate size, and a common shift of its leaf buffers' sizes, that came nearest
the median, measured on the extraction before the reroute. It sized 79 gates
in the eight partitions, but the rule then failed at all three corners, by
up to 6.2 ps (``u_bank3``'s crossbar registers -18.4 to +21.2 ps from the
partition's mean at SS)::

  [FLW-0964] ECO: clockgate$_44 now +11.2 ps from its partition's port registers, ICGx5 BUFx6f x6 from ICGx5 BUFx6f x6
  [FLW-0964] ECO: clockgate$_205 now -5.9 ps from its partition's port registers, ICGx1 BUFx24 from ICGx1 BUFx24
  slow     partition u_bank3: mean arrival 664.4 ps, 100 launch registers -18.4 to +21.2 ps ... FAIL

The sizes were chosen on the old wires, and a new size moves the cell and
its wires in the reroute, the gate's clock input on a tap's shared leaf net
included. A gate already at its slowest size (ICGx1 with a BUFx24 leaf)
cannot be delayed, nor one at its fastest hastened.

Two more trials moved the balance into the ECO's rounds on the extraction
of each reroute (three rounds), leaving the gates and their shared input
nets alone. The first shifted each off gate's leaf sizes together, with a
delay stage between an early gate and its leaves. The rule then failed only
at ``u_bank2`` and ``u_bank3``, by up to 2.1 ps (at FF), but three rounds
left the crossbar gates of ``u_bank3`` with a 29 ps spread that no size
closed. The second sized each off leaf buffer on its own. It trimmed 167
leaves in the first round, and the rule failed in four partitions by up to
14.1 ps (``u_bank7``'s crossbar register ``op_data[87]`` at +29.1 ps at SS),
since a leaf sized on one round's wires could stand far off after the next
reroute (``u_bank3``'s latest port register went from 712.0 to 748.1 ps). Neither converged, and we stopped there.

What follows
------------

The scan order stays out of the flow until the top holds the skew rule
on any placement. Any change to the partition places the top again, and
release 1.2's own margin (13.8 ps against 15 at SS) rests on where its
placement happened to put the mouth registers' gates. The gates' leaf
buffers are sized after the tree on estimated wires, and sizing them again
in the ECO, as tried here, did not converge. Both belong to one change, to
be signed off together.
