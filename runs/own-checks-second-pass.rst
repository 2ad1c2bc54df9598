Own checks on the final partition and the rebuilt top
=====================================================

The top was rebuilt on the partition's layout 3 views (layout F7 of commit
5765798, see ``top-final-signoff.rst``), and every own check was run on it and
on partition layout 3. The previous layout F6 (commit e296169) gave the same
verdicts. Flat timing reads both final netlists, the partition's
parasitics once for each instance (``read_spef -path``) and the top's own.

Flat timing
-----------

The first pass had 69 ports below their budgets. Three changes closed them:

- The mouth's drain and return enables no longer come from the partition's
  valids, the resolver's compress moved behind its stage register, and the
  last drain beat is flagged a cycle ahead (commits 7378982 and 1383b21).
  These took the top's side of ``drain_valid`` from 679 ps to under 540 ps.
- The top keeps 600 ps of each functional crossing instead of 490 ps, with
  minimum delays of -10 ps (the 10 ps of boundary skew that the plan lets the
  budgets carry), and 3 ns of the scan ports in shift. The registered
  crossings spend 550 to 580 ps in the wire across the mouth.
- Each partition clock pin is asked for 12 ps more latency than its view's
  late insertion delay gives (commit e296169), which moves the partition's
  boundary registers about 12 ps later, towards the mouth registers. Hold
  repair at global route fell from 11,486 to 5,884 buffers on F6 (6,853 on
  F7).

Worst difference between flat and budgeted slack over the eight instances
(a miss is below -25 ps):

================  ===========  ===========  ============  ============
port group        func SS max  func FF min  shift SS max  shift FF min
================  ===========  ===========  ============  ============
op_data           +20.8        +48.2        +1,420.8      +48.2
op_valid          +212.5       +48.2        +1,612.5      +48.2
op_credit         +153.5       +42.6        +1,553.5      +42.6
ret_data          +40.6        -16.8        +1,440.6      -16.8
ret_valid         +437.7       -2.5         +1,837.7      -2.5
ret_credit        +130.4       +76.1        +1,530.4      +76.1
drain_data        +135.0       -0.3         +1,535.0      -0.3
drain_valid       +56.2        +12.8        +1,456.2      +12.8
drain_credit      +395.3       +50.5        +1,795.3      +50.5
rst_n             +82.6        +120.4       (held)        (held)
scan_in           +111.1       +12.5        +521.1        +12.5
scan_out          +53.5        +10.6        +463.5        +10.6
================  ===========  ===========  ============  ============

All four runs end in ``FLAT PASS`` over 2,296 ports (2,288 in shift). The
ports that the partition leaves unconstrained are held by case analysis and
counted apart: ``scan_en`` in func, ``scan_en`` and ``rst_n`` in shift. The
worst flat slack is +108.6 ps at SS (``u_bank7`` ``scan_out[0]``) and
+22.6 ps at FF (``u_bank4`` ``scan_in[0]``). The SS and FF runs use the one
set of extracted parasitics, since the kit has one set of RC rules.

Skew at partition-port registers (R9)
-------------------------------------

``make top-skew`` now holds the top registers on each partition's port paths,
together with the partition's boundary registers (its clock pin's arrival
plus the range from the partition's own skew check), to 10 ps. It fails:

==========  =============  ======================  ==============
corner      top port regs  partition-port spread   insertion mean
==========  =============  ======================  ==============
slow        21.8 ps        23.4 to 27.5 ps         501.3 ps
typical     20.5 ps        21.6 to 25.2 ps         375.4 ps
fast        20.1 ps        21.2 to 24.6 ps         303.8 ps
==========  =============  ======================  ==============

The top's port registers pass (within 12.3 ps of the mean at SS, limit 30).
The mouth registers alone spread about 20 ps after routing, against 3 to 7 ps at
the tree stage, where the tree builder itself expects routing to add up to
24 ps. On F6 the spread was 11.5 to 22.0 ps, and the boundary
registers of ``u_bank0``, ``u_bank3``, ``u_bank4`` and ``u_bank7`` sat about
10 ps early. A per-partition
offset and a tighter leaf level at the mouths remain to be done. The item is
listed in ``signoff/pending``. On the first top (commit 04d0644) the same
script read 26 to 34 ps, so it was seen to fail before the change too.

Other checks
------------

==============================  ==========================================  ======
check                           result                                      status
==============================  ==========================================  ======
scan shift, partition           4 chains of 1,330 and 1,331 flops           pass
scan shift, top (F7)            36 chains, 3,099 cycles at 10 ns            pass
four-state reset simulation     no control output unknown after 8 edges     pass
SLVT share (make vt-mix)        partition 5.3%, top 2.5%, overall 4.9%      pass
floorplan targets, top          22 of 22 on the F7 placement                pass
clock-path slew                 the SDC sets no clock-path slew limit       n/a
==============================  ==========================================  ======

The Vt check counts 397,997 logic cells over the chip (eight partitions of
42,109 and the top's 61,125), without fill, decap and tap cells. Its tests
(``tests/scripts``) show it failing on a layout over the limit, on one with no
cells and on a missing file.
