Balanced scan chains at the top
===============================

The top has 36 scan chains. Until now ``scan_in[3:0]`` fed four chains of top
flops alone, stitched in vertical bands by the common stitch script, and
``scan_in[4 + 4k + j]`` went straight to ``scan_in[j]`` of ``u_bank<k>``.
On the final top in ``build/bytom_rop`` (the F7 netlist that the second
own-checks record ran) the top holds 12,137 scan flops and each partition
5,322, so the four top chains carried 3,034 or 3,035 flops against 1,330 or
1,331 in each partition chain. One load takes as many shift cycles as the
longest chain has flops, which made it 3,035 cycles, about twice the mean of
1,519.8.

Fix
---

``flow/bytom_rop/scan_balance.tcl`` now stitches the top after global
placement, in place of the common stitch:

- The partition is a black box at the top, so the script traces the length
  of each partition chain in the partition's final netlist (the ``.v`` beside
  ``BANK_GDS``).
- Every chain aims at the mean of all 36, rounded up (1,520 here). A chain
  through a partition gets the difference as top flops in front of the
  partition's scan input, so 190 flops go ahead of a chain of 1,330 and 189
  ahead of one of 1,331.
- Those flops are the ones nearest each partition's scan inputs, taken in
  order of distance over all eight partitions at once. Each partition's share
  is cut into one sector per chain, and each chain runs through its sector to
  end next to its own pin.
- The four top-only chains keep the bands of the common stitch over the flops
  left over. The scan ports and their port buffers stay where they were.

The partition's scan inputs sit at the west corner of its pin edge, so most
of the flops ahead of ``u_bank<k>`` for k = 1 to 3 and 5 to 7 are mouth
registers of the neighbouring mouth on the west (``g_mouth[k-1]``), with some
of its own mouth and the texture stages. ``u_bank0`` and ``u_bank4`` take
ingress and return FIFO registers of the west end.

Results
-------

==========================  ====================  ===================================
chains                      before (F7)           after
==========================  ====================  ===================================
0 to 3 (top only)           3,034 to 3,035        1,518 to 1,519
4 to 35 (through u_bank)    1,330 or 1,331        1,520 (190 + 1,330 or 189 + 1,331)
longest                     3,035                 1,520
mean                        1,519.8               1,519.8
longest over the mean       99.7%                 0.0%
shift cycles a load         3,035 (30.4 us)       1,520 (15.2 us)
==========================  ====================  ===================================

The after column is a layout built with the new stitch from the top's
synthesized netlist and the partition's final views. Times
are at the 100 MHz shift clock. The placement log reads::

   [INFO FLW-0927] scan chain into u_bank7/scan_in[3]: 189 top flops and 1331 in the partition, 1520 in all
   [INFO FLW-0928] scan chain 3: 1519 top flops
   [INFO FLW-0929] 36 scan chains, longest 1520 flops, mean 1519.8, 0.0% over the mean

``make scan-top`` now prints each chain's length, with its own flops and the
partition chain it passes, and fails when the longest chain is more than 10%
over the mean (``SCAN_BALANCE_PERCENT`` in ``tools/scan.mk``). On the F7
netlist it fails before the simulation::

   TRACE FAIL longest chain 3035 flops is 99.7% over the mean of 1519.8, limit 10%

On the routed netlist of the new layout the trace passes and the shift
simulation ends with ``SCAN PASS: 36 chains, 1584 cycles at 10.0 ns``, every
chain with 0 mismatches. The trace also fails now when a partition chain is
left off every top chain. ``tests/scan/test_scan_trace.py`` runs it on small
netlists in ``tests/cases/scan_balance``: balanced chains pass, and an
unbalanced set and a skipped partition chain fail.

The floorplan check follows each partition chain from its port through the
top flops to the planned pin of ``u_bank<k>``, and back from the partition's
scan output to its port. On the new placement every scan row is met, with
189 to 190 top flops ahead of each partition chain. The row for those flops
misses on the F7 placement (0 to 0). The same run missed one row outside scan
(``top ports as in pin_plan.rst``, 4 buses off), because the texture pins had
moved since the pin plan was written.

Routing
-------

Built twice to global route on one state of the other top changes, with the
common stitch and with the balanced one, the top needed less wire with the
balanced chains, because the top-only bands hold half as many flops and the
flops ahead of each partition lie within a few microns of each other:

=================  ========  ============  ==================
stitch             overflow  wirelength    die above 100%
=================  ========  ============  ==================
common             8 edges   1,091,668 um  3.0%
balanced           5 edges   951,071 um    2.0%
=================  ========  ============  ==================

Both overflows came from the texture pins of that state (run record
"Top clock trunk and the partition-port register skew" has the layouts that
followed, with no overflow).

Not run on that layout: sign-off, flat timing, the skew script and the
equivalence check of the balanced netlist. The release run covers them.
