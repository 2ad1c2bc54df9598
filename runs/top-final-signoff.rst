Top rebuilt on the final partition, and its whole sign-off run
==============================================================

The top was last routed against an early copy of the partition (105.57 um,
commit 04d0644). It is now built on the views and GDS of partition layout 3
(105.84 um), which moves the die to 493.40 x 254.34 um (125,490 um2). The
first rebuild went through flat timing at once, and flat timing drove the
changes below. Every layout here is the full flow from synthesis (``make
final-top``) at 4 threads.

Runs
----

=====  =======  =========================================  ========  =====  ========  ==========  ======
run    commit   change                                     GR hold   GR OF  setup SS  hold FF     cells
=====  =======  =========================================  ========  =====  ========  ==========  ======
F2     04d0644  first top, old partition copy              10,838    2      +10.1     +6.0        64,222
F3     7378982  enables off the partition ports, compress  7,520     2      +10.4     +10.4       64,627
                behind the stage register, clock wires
                estimated on M5
F4     (none)   mouth registers held at partition pins     n/a       30     n/a       n/a         n/a
F5     1383b21  last drain beat flagged a cycle ahead      11,486    5      n/a       n/a         n/a
F6     e296169  partition clock pins asked 12 ps later     5,884     3      +25.8     +4.8        62,077
F7     5765798  scan ports' functional delay 10 ps         6,853     5      +33.8     +8.8        61,125
=====  =======  =========================================  ========  =====  ========  ==========  ======

GR hold is the count of hold buffers that repair put in at global route, GR OF
the overflowed gcell edges there, and setup and hold the flow's final figures
on the extracted layout. Cells are the top's own, without taps and fill.

- F3 cut the top's side of the drain paths, but flat timing (at the 490 ps
  budgets then) still had 19 ports below their budgets. ``drain_valid``
  reached the mouth's ``drained`` flag through the 7-bit count compare, and
  registered crossings such as ``op_data`` and ``ret_data`` spent 550 to
  580 ps in the wire across the mouth while their flat slack stayed over
  100 ps. That led to the flag a cycle ahead (F5) and to the 600 ps budgets.
- F4 held the mouth registers beside the partition pins. Global route then
  overflowed 30 edges on M2, M4 and M6 in the spine under ``u_bank0`` and
  ``u_bank4`` (x = 75 um), where the lanes converge on the held registers.
  It was dropped.
- On F5 the partition's boundary registers ran 8 to 14 ps ahead of the mouth
  registers, because the tree balances each partition clock pin by the view's
  late insertion delay. F6 asks each pin for 12 ps more, built as skew.
- F6's whole sign-off run failed ``sdc`` (a zero functional budget on the scan
  ports counts as none) and ``ir`` (the bump feed points were still those of
  the 491.2 um die). F7 gives the scan ports 10 ps and regenerates the feed
  points. Its global route left two more M2 edges one track over beside the
  west corner of ``u_bank7``'s mouth, which the detailed router cleared as it
  did the texture and clock-pin edges (0 violations).

Sign-off on F7
--------------

The whole run (``signoff run signoff/bytom_rop.toml --record``) on F7 and the
partition's passing run of layout 3 passes 28 checks and fails one, ``ir``.
The figures are in ``runs/signoff.csv``. Excerpt::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 85 s
    PASS  placement    4 of 4 items passed, 98 s
    PASS  structure    7 of 7 items passed, 101 s
    PASS  design       14 of 14 items passed, 108 s
    PASS  bench        15 of 15 items passed, 200 s
    PASS  equiv        6 of 6 items passed, 277 s
    PASS  grid         7 of 7 items passed, 314 s
    PASS  coverage     3 of 3 items passed, 333 s
    PASS  macros       7 of 7 items passed, 358 s
    PASS  crossings    3 of 3 items passed, 370 s
    PASS  rtl          6 of 6 items passed, 516 s
    PASS  parasitics   3 of 3 items passed, 751 s
    PASS  electrical   13 of 13 items passed, 752 s
    PASS  slack        36 of 36 items passed, 764 s
    PASS  corners      11 of 11 items passed, 770 s
    PASS  gatesim      24 of 24 items passed, 1094 s
    PASS  routing      6 of 6 items passed, 1228 s
    PASS  power        3 of 3 items passed, 1372 s
    PASS  mutants      2 of 2 items passed, 1609 s
    PASS  lvs          7 of 7 items passed, 1666 s
    FAIL  ir           0 of 2 items passed, 1738 s
            fail drop/VDD: 3.0207 % (at most 2), 21.1 mV at u_bank2 (304.776, 201.507)
            fail drop/VSS: 3.1759 % (at most 2), 22.2 mV at u_bank4 (72.792, 53.217)
    PASS  exceptions   3 of 3 items passed, 1980 s
    PASS  clocks       10 of 10 items passed, 1983 s
    PASS  constrained  19 of 19 items passed, 1983 s
    PASS  sdc          20 of 20 items passed, 1987 s
    PASS  drc          3 of 3 items passed, 3269 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL bytom_rop (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults, record

The run's verdict reads FAIL because the ``ir`` row went into
``signoff/pending`` while it ran. With the row in place the same results read
SIGNOFF OPEN.

============================  ==========================================
figure                        value
============================  ==========================================
setup slack (SS, 36 items)    +36.8 ps
hold slack (FF)               +8.5 ps
clock skew / port skew        26.1 ps / 15.2 ps
clock latency                 517 ps
clock slew                    24.5 ps (limit 60)
static IR drop                3.02% VDD, 3.18% VSS (limit 2.0%), open
power (TT, workload)          364.4 mW, the eight partitions included
die                           493.40 x 254.34 um (125,490 um2)
placed cells                  61,125 (79.0% of the core with the partitions)
lines / branches              99.8% / 99.5%
mutants / control mutants     93.3% / 85.0%
============================  ==========================================

IR drop
-------

Now that the partition has a passing run on the same GDS, each of its copies
counts with that run's 41.5 mW. In the drop analysis a partition's current
enters the top grid at its centre: the largest currents are the M6 to M7 vias
at the partition's centre line (5.7 mA each) and the M8 segments from the M7
strap there to the nearest M9 strap (5.9 mA). The worst nodes are the centres
of ``u_bank2`` (VDD, 21.1 mV) and ``u_bank4`` (VSS, 22.2 mV). The first top run
read 0.78% and 0.91%, before the partition had a passing run on the same GDS.
From the branch currents and the layers' resistance, we estimate that most
of the drop lies in the 0.544 um M7 strap between the partition's M6
crossings and the next M8 strap, 10.8 um apart, which was not measured node
by node. The grid needs more metal
between the partition centres and the bumps, a denser M8 and M9 mesh or a bump
over each partition's centre. One try, M8 straps every 5.4 um instead of
10.8 um, was built from scratch on a copy of the repository; its global route
stopped with four M6 edges over near the east end (x = 471 um), and it was not
taken further in this pass. The item is listed in ``signoff/pending``.

Picture: ``pictures/top-final-f7.png`` (partitions in light blue, the spine
between the rows, the texture pipe highlighted in the band over ``u_bank1``
and ``u_bank5``).
