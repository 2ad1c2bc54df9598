Own checks on the final partition and the rebuilt top
=====================================================

The top was rebuilt on the partition's layout 3 views (commit e296169, run F6
in ``top-final-signoff.rst``), and every own check was run on it and on
partition layout 3. Flat timing reads both final netlists, the partition's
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
  late insertion delay gives (commit e296169), so the partition's boundary
  registers no longer run 8 to 14 ps ahead of the mouth registers. Hold repair
  at global route fell from 11,486 to 5,884 buffers.

Worst difference between flat and budgeted slack over the eight instances
(a miss is below -25 ps):

================  ===========  ===========  ============  ============
port group        func SS max  func FF min  shift SS max  shift FF min
================  ===========  ===========  ============  ============
op_data           +10.9        +44.6        +1,410.9      +44.6
op_valid          +162.1       +64.8        +1,562.1      +64.8
op_credit         +133.6       +46.4        +1,533.6      +46.4
ret_data          +59.6        -20.4        +1,459.6      -20.4
ret_valid         +415.1       +27.2        +1,815.1      +27.2
ret_credit        +100.2       +82.1        +1,500.2      +82.1
drain_data        +208.7       -1.9         +1,608.7      -1.9
drain_valid       +67.4        +15.3        +1,467.4      +15.3
drain_credit      +404.6       +55.7        +1,804.6      +55.7
rst_n             +155.3       +97.1        (held)        (held)
scan_in           +134.6       +9.3         +534.6        +9.3
scan_out          +143.2       +4.9         +543.2        +4.9
================  ===========  ===========  ============  ============

All four runs end in ``FLAT PASS`` over 2,296 ports (2,288 in shift). The
ports that the partition leaves unconstrained are held by case analysis and
counted apart: ``scan_en`` in func, ``scan_en`` and ``rst_n`` in shift. The
worst flat slack is +118.7 ps at SS (``u_bank4`` ``op_data[41]``) and
+19.4 ps at FF (``u_bank4`` ``scan_in[0]``). The SS and FF runs use the one
set of extracted parasitics, since the kit has one set of RC rules.

Skew at partition-port registers (R9)
-------------------------------------

``make top-skew`` now holds the top registers on each partition's port paths,
together with the partition's boundary registers (its clock pin's arrival
plus the range from the partition's own skew check), to 10 ps. It fails:

==========  =============  ======================  ==============
corner      top port regs  partition-port spread   insertion mean
==========  =============  ======================  ==============
slow        6.8 ps         16.4 to 22.0 ps         510.8 ps
typical     7.5 ps         11.8 to 17.3 ps         385.2 ps
fast        8.1 ps         11.5 to 15.2 ps         313.1 ps
==========  =============  ======================  ==============

The top's port registers pass (within 6.2 ps of the mean at SS, limit 30).
The mouth registers alone spread about 15 ps after routing, against 3 to 7 ps at
the tree stage, and the boundary registers of ``u_bank0``, ``u_bank3``,
``u_bank4`` and ``u_bank7`` still sit about 10 ps early. A per-partition
offset and a tighter leaf level at the mouths remain to be done. The item is
listed in ``signoff/pending``. On the first top (commit 04d0644) the same
script read 26 to 34 ps, so it was seen to fail before the change too.

Other checks
------------

==============================  ==========================================  ======
check                           result                                      status
==============================  ==========================================  ======
scan shift, partition           4 chains of 1,330 and 1,331 flops           pass
scan shift, top                 36 chains, 3,099 cycles at 10 ns            pass
four-state reset simulation     no control output unknown after 8 edges     pass
SLVT share (make vt-mix)        partition 5.3%, top 2.6%, overall 4.9%      pass
floorplan targets, top          22 of 22 on the F6 placement                pass
clock-path slew                 the SDC sets no clock-path slew limit       n/a
==============================  ==========================================  ======

The Vt check counts 398,949 logic cells over the chip (eight partitions of
42,109 and the top's 62,077), without fill, decap and tap cells. Its tests
(``tests/scripts``) show it failing on a layout over the limit, on one with no
cells and on a missing file.
