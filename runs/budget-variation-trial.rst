Budgets with clock variation (trial, not taken)
===============================================

Flat timing of the release 1.1 candidate misses hold at SS on 7 return ports
of ``u_bank0`` and ``u_bank4``, 25.2 to 31.0 ps below their budgeted slack
against the 25 ps allowed, with flat slack of +67 ps or more (run record
"Release 1.1, first candidate"). The partition budgets carry 15 ps of skew only. Below the
trunk the top's clock and the partition's reach a crossing's two registers
through different buffers, and their 5% derates, which the partition alone
cannot see, are largest at SS.

Change tried
------------

All trials ran on the working tree after commit efb3d0e (not committed as
such), on top builds in the main build folder.

* The budgets' minimum delays became -30 ps, as 15 ps of skew and 15 ps of
  variation, in the functional and the shift budgets and in the partition's
  sign-off configuration. The skew rule kept 15 ps, read from a variable of
  its own.
* The partition was rebuilt with them (same netlist of 35,492 cells): flow
  setup +25.0 ps at SS, hold +13.8 ps at FF, 42,613 cells, against +20.2 ps,
  +13.5 ps and 41,993 cells of layout 4.

Top trials
----------

=====  ==========================================================  ================  ===========================
trial  difference from the one before                              global route      own checks
=====  ==========================================================  ================  ===========================
A      the new partition views                                     overflow 3        not run
B      M2 and M3 reserve 0.20 in place of 0.25                     0                 flat hold in func at SS and
                                                                                     FF passes (other runs not
                                                                                     made); skew misses:
                                                                                     ``u_bank1`` 16.2 ps at SS
                                                                                     against 15
C      taps balanced on slow-corner late arrivals, each            overflow 4        not run
       partition's clock pin on a sized buffer chain of its own
       from its tap's root
D      M4 to M7 reserve 0.05 in place of 0.10                      overflow 3        not run
E      soft placement blockage over the spine's lowest 12 um       overflow 5        not run
       before the east end region
=====  ==========================================================  ================  ===========================

Trial B showed that the variation term makes flat hold pass at SS, and
left the skew rule missed by 1.2 ps, because the tree builder hung
``u_bank1``'s and ``u_bank5``'s clock pins one level deeper in their tap than
the other partitions. Trial C's clock changes did what they were for: on
placement estimates the four taps' mean flop arrivals stood within 0.4 ps and
every partition's clock pin within 4 ps of its target. But from trial A on,
the global route left one to five gcell edges over their reserve at the
spine's south-east corner, where the release candidate had none.

The overflowed edges carry ``drain_data`` of ``u_bank7`` to the writeback
gather cells (``AO32x1``), which the placer had put in the east end region
south of the spine, and tile-load nets that climb the end region into the
spine. Both cross the corner where the spine meets the end region, next to
the power straps at x = 459 um. Lower reserves moved the overflow between
layers, and the blockage moved it to the corner itself (x = 472.5 to
473.7 um). A fix has to keep the writeback gather north of the spine's
center line, near the writeback pins, and was not tried in this release.

What was kept
-------------

Nothing of the trial is in the repository. The release candidate 150ff0b
keeps the -15 ps budgets, and the flat miss at SS is listed as open.

The budgets of -30 ps were taken afterwards (commit 6caf01d), together with
fixes of the corner's causes, in the run record "Spine congestion and clock
taps with the variation budgets".
