Sign-off with the whole-die check run to its end
================================================

The sign-off run of the layouts of 0c526f8 (run record "Whole-die design
rules: rail via stack pads and narrow M7 strap ends") passed the sign-off
command at both levels and for ECO 1, but on the top and on ECO 1 its last
step, the whole-die design rule check, failed as not judged: V1's three
enclosure statements (V1.M1.EN.1 twice, V1.M2.AUX.2) had not ended after 70
to 83 minutes over the top's 25.6 million V1 cuts in the deck's hierarchical
mode, and ECO 1's run left them out. The top and ECO 1 were therefore not
signed off. This record has the change that lets those statements end, and
the ``make signoff`` that ran every step to its end.

The change (a0688e8, d1d852b)
-----------------------------

* ``scripts/drc_full.py`` runs the decks of V1's three enclosure statements
  flat, in tiles of 50 um that cover the whole die, each tile read with the
  deck's own border of 1 um, 4 threads each (``--tile``, ``--tile-threads``;
  ``--tile 0`` keeps the deck's hierarchical mode). Every other deck runs in
  the deck's own mode as before. A deck's text differs from the
  hierarchical one only in its set-up lines: ``flat``, ``tiles(50.um)`` and
  ``tile_borders(1.um)`` in place of ``deep``, and ``threads(4)``. The
  statements' largest reach is 5 nm, far inside the border.
* Markers of these decks lie in the top cell, and a marked cut that crosses a
  tile's edge is counted once in each tile it lies in: on a case with cuts
  across the edges of 1 um tiles the tiled run gave 25 markers where the
  deck's mode gave 20. No row of the listed misses covers these rules, so
  every marker is a fault either way.
* Tests (``tests/scripts/test_drc_full.py``, case
  ``tests/cases/drc_full/v1_enclosure_tiles.boxes``): two rails across tiles
  of 1 um, one whole with a cut every 100 nm, one with 20 M1 stubs each ending
  1 nm beyond its cut; tiled and in the deck's mode the check finds the same
  20 faulty cuts and no other. A deck without its ``deep`` line fails the
  check.
* ``make signoff`` runs the top's check with 3 runs side by side and, beside
  it, the partition's and then ECO 1's, 3 runs each (d1d852b).

Trial on the layouts of 0c526f8
-------------------------------

The three tiled decks, written by hand with the very text that the script
writes (compared byte for byte afterwards), ran on the partition's and the
top's GDS of 0c526f8, three side by side with 4 threads each:

=====================  ==========================  =========================
deck                   partition                   top
=====================  ==========================  =========================
V1.M1.EN.1, 2 nm       4 min 17 s, 1.1 GB, 0       49 min, 3.6 GB, 0
V1.M1.EN.1, 5 nm       not run                     71 min, 12.1 GB, 0
V1.M2.AUX.2            not run                     26 min, 3.0 GB, 0
=====================  ==========================  =========================

(wall time, largest resident memory, markers). In the deck's hierarchical mode
the first of them took 31 minutes on the partition.

The run
-------

One ``make signoff SIGNOFF_ARGS=--record`` on a fresh clone of d1d852b with
an empty build folder, beside the lock, in 240 minutes (15:18 to 19:19) on this
machine's 15 cores, with exit status 0. It built the partition and the top from the RTL and made ECO 1; the
three final DEF files are byte for byte those of 0c526f8 (the GDS files differ
in their time stamps only), so the layout pictures of the earlier record
(``pictures/bank-stack-pads.png``, ``pictures/top-stack-pads.png``) show
these layouts. Before the whole-die step a swap file of 16 GB was added to the
machine as a guard, since the top's and ECO 1's tiled decks side by side could
come near its 47 GB; about 4 MB were ever written to it, and the used memory
read at most 27 GB at the four readings taken during that step.

::

  SIGNOFF PASS rop_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS bytom_rop: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS bytom_rop_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record

The lock was compared and passed in all three runs. The figures are those of
the earlier run on the same layouts: setup at SS +24.1 / +7.4 / +6.3 ps, hold
+2.3 / +3.8 / +3.8 ps (partition / top / ECO 1), top clock latency 635.2 ps,
block power 194.29 mW, IR drop 0.601%; ``runs/signoff.csv`` is unchanged.

Every own script passed on the base and on ECO 1: scan shift (4 and 36
chains), the four-state reset simulation, flat timing in all eight runs, the
skew script (top port registers 17.9 ps from the mean at SS against 30), the
Vt mix, the clock gates, the idle power and the gated share, the trunk's
capacitance, and the whole-die design rule check:

=========================  ==========  ================  ==========================
level                      time        verdict           listed misses
=========================  ==========  ================  ==========================
partition                  23 min      PASS, 0 markers   3,455
top                        124 min     PASS, 0 markers   13,110
ECO 1                      120 min     PASS, 0 markers   13,232
=========================  ==========  ================  ==========================

All 148 deck rules of M1 to V9 and all 16 short-edge rules were judged at
every level. The tiled decks took 3 to 7 minutes on the partition, 66 and 93
minutes for V1.M1.EN.1 and 28 for V1.M2.AUX.2 on the top, and 41, 67 and 87
minutes on ECO 1, each beside the other level's runs.

Top (``build/own-checks/drc/bytom_rop/summary.txt``)::

  run flat in tiles of 50 um, markers in the top cell: deck-V1-7, deck-V1-8, deck-V1-11
  deck: 148 rules run, 0 markers judged
  short: 16 rules run, 0 markers judged
  listed misses: 13110 markers
    M4.S.5 9944; M5.S.5 2646; M4.S.3 189; M4.S.4 109; <blank> 8; V1.S.4 1
    V2 1, V4 4, V5 12, V6.M7.AUX.2 28, V7.M8.AUX.2 168 in VIA_*
  drc_full: PASS, 0 markers

ECO 1 (``build/own-checks-eco1/drc/summary.txt``)::

  run flat in tiles of 50 um, markers in the top cell: deck-V1-7, deck-V1-8, deck-V1-11
  deck: 148 rules run, 0 markers judged
  short: 16 rules run, 0 markers judged
  listed misses: 13232 markers
    M4.S.5 10056; M5.S.5 2656; M4.S.3 189; M4.S.4 109; <blank> 8; V1.S.4 1
    V2 1, V4 4, V5 12, V6.M7.AUX.2 28, V7.M8.AUX.2 168 in VIA_*
  drc_full: PASS, 0 markers

Not checked
-----------

* The deck's front-end rules (wells to V0) over the whole die; the sign-off
  command's windows checked them, as the ``tool:`` row of ``signoff/pending``
  says.
* The SRAMs have no layout, and their outlines were read as their LEF pins.
