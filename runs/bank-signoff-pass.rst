Partition signed off on layout 3 with the final budgets
=======================================================

The partition's layout is layout 3 (commit 5ce6ad5, 105.84 um square); only
its sign-off budgets changed since. Its whole sign-off run with
``--record`` on commit 1383b21 (budgets of 600 ps for the top's side of
every functional crossing, minimum delays of -10 ps, 3 ns for the scan ports
in shift) ends in SIGNOFF PASS. The figures are in ``runs/signoff.csv``.

A first whole run on the 490 ps budgets (commit 7378982) passed the same 27
checks, and failed only ``record``, because its pending row was still
listed. Moving the budget to 600 ps changed no slack figure: the worst setup
path is inside the partition.

Excerpt of the run::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 40 s
    PASS  grid         7 of 7 items passed, 54 s
    PASS  macros       11 of 11 items passed, 68 s
    PASS  size         2 of 2 items passed, 72 s
    PASS  design       14 of 14 items passed, 76 s
    PASS  structure    6 of 6 items passed, 85 s
    PASS  bench        15 of 15 items passed, 162 s
    PASS  crossings    2 of 2 items passed, 199 s
    PASS  coverage     3 of 3 items passed, 202 s
    PASS  equiv        6 of 6 items passed, 223 s
    PASS  parasitics   3 of 3 items passed, 364 s
    PASS  electrical   13 of 13 items passed, 364 s
    PASS  slack        36 of 36 items passed, 367 s
    PASS  corners      11 of 11 items passed, 368 s
    PASS  lvs          7 of 7 items passed, 387 s
    PASS  rtl          6 of 6 items passed, 493 s
    PASS  routing      6 of 6 items passed, 591 s
    PASS  drc          3 of 3 items passed, 896 s
    PASS  gatesim      24 of 24 items passed, 931 s
    PASS  mutants      2 of 2 items passed, 984 s
    PASS  exceptions   3 of 3 items passed, 1003 s
    PASS  clocks       10 of 10 items passed, 1004 s
    PASS  constrained  19 of 19 items passed, 1004 s
    PASS  sdc          20 of 20 items passed, 1004 s
    PASS  power        3 of 3 items passed, 1515 s
    PASS  ir           2 of 2 items passed, 1601 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rop_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

============================  ==========================
figure                        value
============================  ==========================
setup slack (SS, 36 items)    +34.3 ps
hold slack (FF)               +8.2 ps
clock skew / port skew        10.6 ps / 5.5 ps
clock latency                 177 ps
clock slew                    28.7 ps (limit 60)
static IR drop                0.357% (limit 0.5%)
power (TT, workload)          41.5 mW
placed cells                  42,109 (62.8% of the core)
lines / branches              100% / 100%
mutants / control mutants     96.7% / 70.0%
============================  ==========================

The control-mutant figure is exactly at its bar; the survivors are listed in
``bench-mutants.rst``.
