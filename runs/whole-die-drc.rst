Whole-die design rules: rail via stack pads and narrow M7 strap ends
===================================================================

The sign-off command's drc runs the flow's KLayout deck on sample windows of a
large die: 36 of the partition's 121 windows of 10 um, 260 of the top's 1,300.
That deck also drops every gap whose marker touches an edge of the other
length class, so it never measures a short edge against a long one on M1 to
M3 (25 nm in the ASAP7 PDK Design Rule Manual, section "M1-M3 Design Rules")
or on M8 and M9 (43 nm, section "M8-M9 Design Rules"). A case of
``tests/cases/drc_full`` shows it: a pad 34 nm high 21 nm beside a wire, which
the deck passes and the manual's rule does not.

This record has the faults that a check over the whole die found on the
layouts of b7e9b70, the grid's changes that remove them (commit 0c526f8), the
check itself (``scripts/drc_full.py``, ``make drc-bank drc-top eco1-drc``)
and the sign-off run of the changed layouts.

Faults on the layouts of b7e9b70
--------------------------------

Both levels were rebuilt from a clean checkout of b7e9b70 on this machine,
and their GDS files read over the whole die.

* V7.M7.EN.1 (11 nm of M7 around a V7 cut on two opposite sides) at the top,
  at every end of a narrow M7 strap of the texture band that stops at an
  outermost M8 strap of its rail: 22 VDD strap ends at the north edge
  (y = 254.150 um, the last cut's centre) and 20 VSS ends at the south edge
  (y = 1.490 um). A narrow strap is 32 nm wide, as wide as its cuts, and the
  grid stopped each strap at the far edge of that M8 strap, 4 nm beyond the
  last cut. The wide straps (0.544 um) have the enclosure across them.
* M3.S.2 of the manual (tip to side, 25 nm) beside the M3 pads of the rail
  via stacks, where an M5 strap crosses an M2 rail: the grid's pad is 34 nm
  high and 90 nm wide, so its west and east edges are short, and routed M3
  wires passed them on the next track 21 nm away in the partition (1,386
  places, every one alike) and 18 nm (3,498) or 24 nm (1,752) away in the
  top's own rows, with the router keeping the 18 nm it keeps from any shape. The flow's deck marks
  none of them.

.. image:: pictures/top-strap-end-b7e9b70.png
   :width: 360
   :alt: A narrow M7 strap ending at the north edge of its M8 strap, its last V7 cut touching that edge

.. image:: pictures/bank-stack-pad-b7e9b70.png
   :width: 360
   :alt: An M3 pad 34 nm high over three V2 cuts on an M2 rail, with M3 wires on the tracks beside it

(``make drc-pictures`` with ``DRC_PICTURE_SUFFIX=-b7e9b70`` and that build's
GDS files: the north end of the narrow VDD strap at x = 163.424 um over its
last V7 cuts and its M8 strap; the pad at x = 55.38 um, y = 101.52 um in the
partition, with its V2 cuts on the M2 rail.)

The grid's changes (0c526f8)
----------------------------

* Each M3 pad of a rail via stack is drawn again 54 nm high on its net
  (``flow/common/stack_pads.tcl``, at both levels after the grid), so that
  its west and east edges are long and 18 nm is the rule beside them. With
  the pads alone 54 nm high, a first partition build had 53 wire ends 22 nm
  below a pad's south edge, a tip facing a long edge. Each pad therefore also
  gets an M3 routing obstruction as wide as the pad and 7 nm taller at both
  ends, from which the router keeps its 18 nm. The router lists each
  obstruction over its pad among the faults it does not count (DRT-9916,
  "Short on M3"): 6,952 in the partition (6,950 pads and the 2 M5 spacing
  faults that it listed before) and 20,215 at the top. Obstructions drawn as
  two strips that only touch the pad doubled that count (13,902 in the
  partition) and were not kept. Obstructions are not drawn in the GDS.
* Each narrow M7 strap end that keeps less than 11 nm beyond its last V7 cut
  gets M7 on its net to 50 nm beyond that cut
  (``flow/bytom_rop/strap_ends.tcl``): 42 ends. The grid generator's
  ``-extend_to_boundary`` on these straps left them trimmed as before.

.. image:: pictures/top-strap-end.png
   :width: 360
   :alt: The same narrow M7 strap carried 50 nm beyond its last V7 cut

.. image:: pictures/bank-stack-pad.png
   :width: 360
   :alt: The M3 pad of the same via stack drawn 54 nm high

(``make drc-pictures`` on the signed-off layouts.)

The flow's final reports, b7e9b70's rebuild against 0c526f8: partition setup
at SS +16.6 / +14.5 ps, hold at FF +3.2 / +3.1 ps; top setup +11.6 / +11.6 ps,
hold +5.1 / +5.0 ps. A second build of each level from the same files gave the
same final DEF.

The check
---------

``scripts/drc_full.py`` takes the flow's deck from ``FLOW_HOME`` at run time
and writes one deck for each rule statement of its sections M1 to V9, with
the deck's set-up, layers and helpers and the statements of the section that
define what that rule uses, all as they stand in the deck, and runs them side
by side; then ``scripts/short_edge_gaps.drc``, with the manual's spacing rules
at short edges on M1 to M3 and M8 to M9, over the whole GDS. Each marker is a
fault unless a row of ``scripts/drc_listed_misses.tsv`` covers its rule and
its cell; those are printed with their counts and reasons on every run. The
deck's front-end sections (wells to V0) are left to the sign-off windows: in
the deck's hierarchical mode its active width rule ran over 20 minutes on one
partition and was stopped. In one deck a section, V1 alone ran over an hour on
one partition, two statements over the rails' 2.3 million V1 cuts taking
about 30 minutes each; one deck a rule lets the rest run beside them.

Rows of the listed misses, each a rule that the layouts can't meet with the
router's rules as the platform gives them, or one that lies in the kit's or
the platform's own definitions:

* the deck's unnamed M1 rule (its "M1.S.2"), measured corner to corner, inside
  the kit's scan flops SDFHx1 to SDFHx3,
* M4.S.3 and M4.S.4 (tip to tip on adjacent tracks, 40 nm), M4.S.5 and M5.S.5
  (parallel run length on adjacent tracks, 44 nm), which the technology LEF
  that the router keeps does not carry, all over the routing,
* V2.M3.AUX.2 to V7.M8.AUX.2 (a cut as wide as the metal above it across that
  metal's length), inside the grid's via array definitions and the platform's
  VIA56 only.

Sign-off of the changed layouts
-------------------------------

One ``make signoff SIGNOFF_ARGS=--record`` in a second checkout of the
repository, started at 8e768f5 and ended at 9c5991e (222 minutes), on the layouts of
0c526f8 (the partition and top were built there before the run from the same
files, and the run rebuilt nothing; ECO 1 was made there). Its last step, the
whole-die check, ran with the script of 9c5991e, one deck a rule everywhere
(153 runs), three levels side by side with 4 runs each; that left the machine
2 GB of memory, and ECO 1's run was stopped to let the others go on. The
partition's passed in 54 minutes. On the top the three V1 enclosure
statements were stopped after 70 to 83 minutes, each still in its first
enclosure step over the 25.6 million V1 cuts (8.2 million in the hierarchy).
ECO 1's check ran alone afterwards with the script of 4c3bfed (46 runs, V1's
enclosure statements left out by hand, later ``--leave-out``) in 36 minutes.
The top's V1.S.4 marker inside the kit's flop DFFHQNx1 was then listed
(37f2b8a), and both reports were judged again with ``--judge-only``. The lock was not compared in
the partition's and the top's runs, which stood outside the project's usual
folder (``N/A lock``); ECO 1's run compared it and passed, and ``signoff run
--only lock`` on both levels at 9c5991e passed.

::

  SIGNOFF PASS rop_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  PASS  drc          3 of 3 items passed, 550 s
          note: the deck ran on 36 of the die's 121 windows; --seed draws others
          note: 18326 markers lie in 12 rules that stock blocks break too, and are not judged
  SIGNOFF PASS bytom_rop: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
  PASS  drc          3 of 3 items passed, 2196 s
          note: the deck ran on 260 of the die's 1300 windows; --seed draws others
          note: 244513 markers lie in 16 rules that stock blocks break too, and are not judged
  SIGNOFF PASS bytom_rop_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record

.. image:: pictures/bank-stack-pads.png
   :width: 320
   :alt: The routed partition of 0c526f8

.. image:: pictures/top-stack-pads.png
   :width: 480
   :alt: The routed top of 0c526f8: eight partitions in two rows around the spine

(The flow's final pictures of the partition and the top, ``build/rop_bank/final.png`` and
``build/bytom_rop/final.png``, scaled down.)

=======================================  =================  ==================  ==================
figure                                   partition          top                 ECO 1
=======================================  =================  ==================  ==================
setup at SS (sign-off)                   +24.1 ps           +7.4 ps             +6.3 ps
hold at FF (sign-off)                    +2.3 ps            +3.8 ps             +3.8 ps
clock latency at SS (sign-off)           217.7 ps           635.2 ps            635.4 ps
workload power at TT (sign-off)          22.01 mW           194.29 mW (block)   194.30 mW (block)
IR drop, worst rail (sign-off)           0.250%             0.601%              0.601%
frozen cells added/removed/moved/resized                                        0 / 0 / 0 / 0
hold buffers (own script)                1,399              4,717               4,717
whole-die faults (own script)            0, PASS            0, 3 not finished   0, 3 left out
=======================================  =================  ==================  ==================

Every own check of ``make signoff`` passed on the base and on ECO 1: scan
shift through 4 and 36 chains, the four-state reset simulation, flat timing in
all eight runs, the partition-port skew rule (11.3 / 9.5 / 9.7 ps at SS / TT /
FF against 15) and the top port registers (17.9 ps from the mean at SS
against 30), the partition's port register spread (7.4 / 6.1 / 5.6 ps against
10), the Vt mix (4.0 / 3.3 / 3.9% SLVT), the clock gates, the idle power
(-74.5 / -60.9 / -71.4% against release 1.1), the gated share (92.36 /
85.22%) and the trunk's capacitance (none over release 1.2's). Release 1.3's
project rows of 5,073 top hold buffers and a 12 ps skew rule are met on these
layouts and left ``signoff/pending``; the top's setup stays short of release
1.4's +8.9 ps.

Whole-die check excerpts
~~~~~~~~~~~~~~~~~~~~~~~~

Partition (``build/own-checks/drc/rop_bank/summary.txt``)::

  deck: 148 rules run, 0 markers judged
  short: 16 rules run, 0 markers judged
  listed misses: 3455 markers
    <blank> in *_ASAP7_75t_*: 5, first at (0.382, 0.084) in SDFHx2_ASAP7_75t_L
    M4.S.5 in *: 2686;  M5.S.5 in *: 678;  M4.S.3 in *: 51;  M4.S.4 in *: 29
    V2.M3.AUX.2 1, V4.M5.AUX.2 2, V5.M6.AUX.2 3 in VIA_*
  drc_full: PASS, 0 markers

Top, judged again (``--split every --judge-only``)::

  deck: 146 rules run, 0 markers judged
  short: 16 rules run, 0 markers judged
    M4.S.5 9944; M5.S.5 2646; M4.S.3 189; M4.S.4 109; <blank> 8; V1.S.4 1
    V2 1, V4 4, V5 12, V6.M7.AUX.2 28, V7.M8.AUX.2 168 in VIA_*
  can't judge: deck-V1-7, deck-V1-8, deck-V1-11: no report
  drc_full: FAIL, 0 markers, some runs could not be judged

ECO 1, judged again (``--judge-only``)::

  deck: 146 rules run, 0 markers judged
  short: 16 rules run, 0 markers judged
    M4.S.5 10056; M5.S.5 2656; M4.S.3 189; M4.S.4 109; <blank> 8; V1.S.4 1
  can't judge: deck-V1-7, deck-V1-8 (V1.M1.EN.1), deck-V1-11 (V1.M2.AUX.2): left out
  drc_full: FAIL, 0 markers, some runs could not be judged

V7.M7.EN.1 and every short-edge rule have no marker at any level.

Not checked
-----------

* The deck's front-end rules over the whole die; the sign-off windows
  checked them, as before.
* V1.M1.EN.1 and V1.M2.AUX.2 over the whole die of the top and ECO 1; the
  sign-off windows checked them. The run record "Sign-off with the whole-die
  check run to its end" has them run flat in tiles over the whole die, with
  no marker at any level (make signoff at d1d852b).
* The SRAMs have no layout, and their outlines were read as their LEF pins.
