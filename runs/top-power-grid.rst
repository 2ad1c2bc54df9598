Top power grid from the partitions' current
============================================

The whole sign-off run of layout F7 (5765798) failed only ``ir``::

  FAIL  ir           ... ir_drop_pct 3.02 (VDD), 3.18 (VSS), limit 2.0

The worst nodes were the centers of ``u_bank2`` and ``u_bank4``. Each
partition counts with the 41.5 mW of its own passing run, 59 mA per rail at
0.70 V, and the drop analysis feeds that current in along the partition's
vertical center line, one node on each of its 20 M6 straps of a rail, about
3 mA each. Reading ``ir/VDD.current.csv`` of that run node by node at
``u_bank2`` (center x = 304.776 um):

* Each node's current left along its 0.288 um M6 strap, about 1.4 mA each way,
  to the nearest VDD M7 straps 5.1 and 5.7 um away. At 0.38 ohm/sq that hop
  alone is 6.7 ohm, or 9.4 mV (1.3%). In ``u_bank0`` an M7 strap happened to
  lie on the center line, and that partition read 1.5% in all.
* Each 0.544 um M7 strap (the widest that M7 allows, 0.74 ohm/um) carried its
  share to M8 straps 10.8 um apart per rail, and 1.6 um M8 straps
  (0.25 ohm/um) carried it to 1.6 um M9 straps 40 um apart per rail, 12 um
  from ``u_bank2``'s center line against 4 um from ``u_bank0``'s.
* Over the partitions, outside the texture band, the top routed no signal on
  M7 (0 of 82,892 um of M7 wire), so M7 there is free for power.

Changes
-------

The grid script (``flow/bytom_rop/pdn.tcl``) now finds the partition columns
and puts a VDD and a VSS M7 strap 0.156 um apart straddling each column's
center line, with further pairs every 10.8 um from there. The spine keeps the
M7 density it had, since the spine's signals use M7 too. M8 straps are 1.6 um
every 5.4 um per rail, and M9 straps 6.0 um wide, still 40 um apart per rail
with the same bumps. The 6 um M9 later failed the deck's maximum width and
became a bundle of three 2 um straps (below).

Before choosing, each change was estimated with the router's own drop analysis
in a scratch session that rebuilt the grid on F7's placed database, with each
partition at 41.5 mW and the bumps as in the sign-off. That session is not
kept, and it lacks the tree's and the hold buffers' power, so it reads lower
than sign-off (2.60% for F7's own grid, against 3.02%). Its figures ranked the
changes:

=====================================================  ===========  ===========
grid (estimate, F7 placement)                          VDD          VSS
=====================================================  ===========  ===========
F7 grid                                                2.60%        not run
M7 pairs on each center line, every 5.4 um             2.19%        1.94%
and M8 every 5.4 um                                    1.57%        1.56%
and M9 4 um wide                                       1.10%        1.08%
and M9 6 um wide                                       0.90%        0.88%
M7 pairs every 10.8 um, M8 every 5.4 um, M9 6 um       0.96%        0.94%
as above, M9 8 um                                      0.81%        0.79%
M7 and M8 as in row 3, bumps every 20 um (not taken)   0.81%        0.77%
=====================================================  ===========  ===========

We took the sixth row. Doubling the bumps was left out, since the bump array
is the package's.

Result
------

The top was rebuilt on the new grid together with the texture band and clock
changes of the same pass (layout of attempt 4 in the record "Top clock trunk
and the partition-port register skew"), and the sign-off ir check ran on it
alone::

  FAIL  ir           2 of 3 items passed, 914 s
          fail pending/*: nothing fails under the pending row bytom_rop:ir: remove the row
  VDD.log: Percentage drop  : 1.06 %
  VSS.log: Percentage drop  : 1.41 %

Both rails now pass the 2.0% limit, and the only failing item was the pending
row itself, which is removed. With the partition's own 0.357% the rails read
1.42% and 1.77% against the specification's 2.5%. The analysis does not see
the current that runs along a partition's M6 straps between M7 pairs, which is
largest in ``u_bank1`` and ``u_bank5`` (0.69%, plan review T3), and with it
the worse rail still stays under 2.5%.

=====================  ===============  ===============
figure                 F7 (5765798)     new grid
=====================  ===============  ===============
ir drop, VDD           3.02%            1.06%
ir drop, VSS           3.18%            1.41%
=====================  ===============  ===============

M9 at the deck's maximum width
------------------------------

The whole sign-off run of that layout (commit bb777aa) then failed ``drc``::

  FAIL  drc          3 of 4 items passed, 3765 s
          fail rule/M9.W.5: 24 of 'Max. width of M9 : 2000nm' at (16.70, 126.47) in bytom_rop, ...

The kit's LEF gives M9 no maximum width, but its deck allows 2 um. Each 6 um
strap became a bundle of three 2 um straps under the same bump pad, with 27
feed points a bump, 9 on each strap. At 1.2 um apart the grid generator left
the middle strap of each bundle out, so they stand 2.4 um apart. The scratch
estimate on the placement of the new layout read 1.39% (VDD) and 1.40% (VSS)
with the 6 um straps and 1.48% and 1.39% with the bundles.

The release run (run record "Release 1.0", commit 7849e78) passes the deck
and reads::

  PASS  ir           2 of 2 items passed, 1624 s
  VDD.log: Worstcase IR drop: 7.24e-03 V, Percentage drop  : 1.03 %
  VSS.log: Worstcase IR drop: 7.72e-03 V, Percentage drop  : 1.10 %

=====================  ===============  ===============  ===============
figure                 F7 (5765798)     6 um M9          M9 bundles
=====================  ===============  ===============  ===============
ir drop, VDD           3.02%            1.06%            1.03%
ir drop, VSS           3.18%            1.41%            1.10%
feed points a rail     648              648              1,944
=====================  ===============  ===============  ===============

The bundles read lower than the 6 um straps, since each pad now feeds all
three straps under it. The worst VDD node is at ``u_bank7`` and the worst VSS
node at ``u_bank0``. With the partition's own 0.340% (VDD) and 0.357% (VSS) the
rails read 1.37% and 1.46% against the specification's 2.5%, and in ``u_bank1`` and ``u_bank5``
the estimate of plan review T3 brings the worse rail to 2.12%.
