Release 1.0: make signoff from a clean checkout of 7849e78
============================================================

``make signoff SIGNOFF_ARGS=--record`` ran on a fresh clone of commit 7849e78
with an empty build folder. It rebuilt the partition (layout 3, byte for byte
as before) and the top, ran the sign-off command on both levels, and ran the
own checks beside the top's sign-off run. The top's final DEF has the same
cells, pins and signal wires as the layout of attempt 4 in the run record "Top
clock trunk and the partition-port register skew", and differs only in its M9
straps (run record "Top power grid from the partitions' current").

Sign-off
--------

::

  SIGNOFF PASS rop_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS bytom_rop: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

=========================  ===================  =====================
figure                     rop_bank             bytom_rop
=========================  ===================  =====================
setup slack, SS            +34.3 ps             +36.3 ps
hold slack, FF             +3.2 ps              +9.3 ps
static IR drop             0.357%               1.03% VDD, 1.10% VSS
power, workload at TT      41.5 mW              364.8 mW (block)
placed cells               42,109               56,633
die area                   11,202.1 um2         125,490.8 um2
clock latency              177.2 ps             538.1 ps
port-register skew         5.5 ps               26.7 ps
router violations          0                    0
=========================  ===================  =====================

Both runs ran with ``--record``, which renewed ``runs/signoff.csv``. The top's
route gate passed with no overflowed gcell edge, and after repair two edges
over their reserve, both within their real tracks::

  after repair: [INFO GRT-9010] 2 gcell edges exceed the adjusted capacity by 2 tracks; all have free tracks.

``make signoff`` took 93 minutes and ended with status 2, because the skew
script failed as listed below. Every other target of it passed.

Own checks
----------

=======================================  ===========================================================
check                                    result
=======================================  ===========================================================
scan shift, partition                    SCAN PASS: 4 chains, 1395 cycles at 10.0 ns
scan shift, top                          SCAN PASS: 36 chains, 1584 cycles at 10.0 ns, longest
                                         chain 1,520 flops, 0.0% over the mean
four-state reset simulation              RESET PASS: no control output unknown in 200 cycles after
                                         a reset of 8 edges
Vt mix                                   VT MIX PASS: SLVT 5.3% of the partition, 2.9% of the top,
                                         5.0% over the chip (limit 32%)
flat timing, func and shift, SS and FF   FLAT PASS in all four runs, 2,296 ports (2,288 in shift),
                                         worst difference +31.2 ps at SS (``op_data[34]`` of
                                         ``u_bank0``) and -7.4 ps at FF (``ret_data[5]`` of
                                         ``u_bank4``), against -25 ps
port-register skew (make top-skew)       FAIL, listed in ``signoff/pending``: partition-port
                                         registers 10.0 to 14.9 ps at SS, 8.9 to 12.6 ps at TT,
                                         8.8 to 11.0 ps at FF, against 10 ps. The top's port
                                         registers lie within 25.5, 20.9 and 17.5 ps of their mean
                                         (limit 30 ps)
=======================================  ===========================================================

The flat timing excerpt of this run, the worst port of each group in each
instance, is ``runs/flat-timing-release.rst`` (written by ``make
flat-excerpt``). The floorplan check is not part of ``make signoff``. Run on
this layout's placement (``make check-floorplan-top``, pins held to
``doc/pin_plan.rst``) it met 26 of 26 targets.

Insertion delay at the top's registers, from the skew script: mean 522.4 ps at
SS, 391.5 ps at TT and 316.2 ps at FF.

Hand-off and release bars
-------------------------

``make handoff`` then wrote all 13 views of each level under
``build/handoff/rop_bank/`` and ``build/handoff/bytom_rop/`` in 1 minute 24
seconds (GDS, LEF, pin list, Liberty at SS, TT and FF, netlists with and
without physical cells, SPEF per corner, SDC of func and shift), with status 0.

The sign-off command's release bars ran once on each level. The partition's
verdict::

  SIGNOFF PASS rop_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The top's::

  FAIL  record       22 of 24 items passed, 0 s
          fail cell_area_um2: 8766.6, recorded as 9159.4 (within 183)
          fail wire_length_um: 8.0495e+05, recorded as 9.1932e+05 (within 1.84e+04)
  SIGNOFF FAIL bytom_rop (not signed off): 28 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, faults

Every check of the top passed but ``record``, which compared the release
layout with the figures of layout F7 that the release commit still held: the
top's figures were renewed by this run's ``--record`` and committed after it.
The release bars of the top were not run again on the renewed figures.

The partition's release run was made on commit 5183ca6, whose partition
files (RTL, constraints, flow, sign-off configuration and bench) equal those
of the release commit, since its first attempt at the top had to be made
again with the M9 bundles. The release run of the top ran on a clone of the
release commit over the release run's own build, beside the end of
``make signoff``. None of the release clones had the lock folder beside it, so
``lock`` was not applicable in them. CI compares the lock on every landing,
and passed it on commit adf7a0d, which differs from the release commit only in
the ``make signoff`` recipe.

Not run
-------

Metal fill, antenna checks (the kit has no antenna rules) and any check on
SRAM layouts, which the kit does not have.
