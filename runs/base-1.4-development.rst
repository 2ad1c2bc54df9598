Base 1.4 and ECO 1, development layouts
=======================================

Release 1.4 adds spare cell groups at both levels, routes the top's clock
trunk under a non-default rule, and then makes ECO 1 (opcode 12 as an atomic
load) in metal on the base's final top. This record covers the layouts built
while the base and ECO 1 were brought up, in one build folder on main, with
the partition built once and the top once in full, then again from its
global route and from its post-route repair. None of them is the release run, which is still to be
made from a fresh clone as the first long run of a day.

Layouts
-------

=========  ========  ===================================================================
layout     commit    change against the one before
=========  ========  ===================================================================
partition  79dfa45   30 spare groups (540 cells) on a 17 um grid
top 1      6c9d642   82 spare groups (1,476 cells), trunk rule of two free tracks
top 2      540a470   buffers on port nets kept through the repairs; SDC read again
                     before the post-route repair's last hold round
top 3      e95bc56   post-route hold repair below 5 ps (was 3); registers that capture
                     from a partition output padded to within flat timing's tolerance
=========  ========  ===================================================================

The partition's layout is the same in every top build, and every later
commit leaves its inputs as they were. Top 3 and the partition:

.. image:: pictures/top-base-1.4-dev.png
   :width: 100%

.. image:: pictures/bank-base-1.4-dev.png
   :width: 45%

Figures
-------

Sign-off figures are the sign-off command's (``signoff run`` on each layout in
the build folder); flow figures are from the flow's final report.

=====================================  ==============  ==============  ==============  ==============
figure                                 release 1.3     top 1           top 2           top 3
=====================================  ==============  ==============  ==============  ==============
top setup at SS, sign-off              +8.9 ps         +42.7 ps        +33.6 ps        +34.8 ps
top hold at FF, sign-off               +1.8 ps         -1.3 ps (30)    -0.6 ps (27)    +2.0 ps
top clock latency at SS, sign-off      741.2 ps        671.0 ps        670.6 ps        670.6 ps
port register skew at SS, sign-off     40.1 ps         over (2 regs)   46.2 ps         46.2 ps
port buffers (electrical)              pass            2 ports bare    pass            pass
flat timing, hold at SS                -22.7 ps        -32.7 ps        -32.6 ps        -21.9 ps
top hold buffers                       6,433           5,205           5,265           5,335
block workload power at TT             194.49 mW       193.73 mW       193.76 mW       193.79 mW
top IR drop, worst rail                0.697%          0.785%          0.793%          0.785%
=====================================  ==============  ==============  ==============  ==============

The flat timing figure is the worst port's flat hold slack less the
partition's own at SS, against 25 ps. Counts in brackets are the endpoints
that miss.

Partition (sign-off, commit 79dfa45): SIGNOFF PASS, 29 checks. Setup +24.8 ps
at SS, hold +1.1 ps at FF, 21.87 mW, IR 0.281%, clock latency 217.1 ps, 1,158
hold buffers, 36,153 placed cells of which 540 spares.

What each change fixed
----------------------

Top 1 failed sign-off on three checks. The repair at global route removed
1,072 buffers (142 in release 1.3), among them the input buffers of
``load_valid`` and ``wb_ready``, which the electrical check then found bare.
29 ``load_data`` inputs and one scan input missed hold at FF by up to 1.3 ps,
although the post-route repair had left them at 3 ps: their input delays count
from the register nearest the mean arrival when the SDC is read, and the
repair's clock trims moved that register after the repair had read it. Two
return FIFO registers stood over sign-off's 5% from the mean arrival at SS.
Top 2 keeps every buffer on a port net from global route on, and reads the
SDC again before the last hold round::

  [INFO FLW-0043] 1237 buffers on port nets kept through the repairs

Top 2 still missed hold on 27 ``load_data`` inputs by up to 0.6 ps: the flow
read them at +2.1 ps in its final report, so the flow's optimism at those
inputs is about 2.7 ps and the 3 ps margin left nothing. Top 3 repairs hold
below 5 ps. It also pads each register that captures from a partition
output, at SS and FF, to within 20 ps of the partition's own slack at that
port, which the partition's layout gives before the top is repaired. On
tops 1 and 2 flat timing found 35 and 31 return data crossings more than 25
ps below that figure at SS, up to 32.7 ps (``u_bank1/ret_data[36]``). The path
into ``g_mouth[1].u_mouth.return_data[36]`` parts from the partition's clock
pin below ``clkbuf_0_clk_tap_1_out``, the mouth register nine buffers lower,
so the derates on the paths that part there come to about 28 ps; and the
partition alone now shows 23.5 ps more hold at that port than in release 1.3
(94.1 against 70.6 ps), because its mean arrival moved 15 ps earlier with
the spares::

  [INFO FLW-0975] partition output crossings: 70 registers below their targets, 70 cells added, 0 left short; 1148 loads through logic left to flat timing

Top 3 passes every sign-off check but ``clocks`` and ``record`` (the figures
moved against release 1.3's ``runs/signoff.csv``, which the release run
renews), and every own script that ran on it: flat timing in all eight runs
(worst hold 21.9 ps below budget, ``u_bank0/ret_data[34]``), the skew script
(13.0 / 10.7 / 10.7 ps at SS / TT / FF, top port registers 23.2 / 18.2 / 14.1
ps from the mean of the top's flops), scan shift through 4 and 36 chains, the
Vt mix (4.1%, 3.2% and 4.0% SLVT, spares apart), the clock gate check, and
the idle power bench (``make idle-power`` on the sign-off extraction at TT:
partition 2.695 mW, top 10.195 mW, block 31.757 mW, 74.1%, 58.6% and 70.6%
below release 1.1) with the gated share (92.34% and 85.22%). From its sign-off
run::

  FAIL  clocks       9 of 10 items passed, 1472 s
  SIGNOFF FAIL bytom_rop (not signed off): 28 passed; failed: clocks, record; not applicable: frozen, antenna, rebuilt, faults

The failing item is ``port_skew/func/SS/clk``: two
``u_return_fifo.landed_data`` registers at 716.7 ps against a mean of 670.6
ps, 46.2 ps against 5% of the period (44.45 ps); release 1.3 read 40.1 ps.
Their clock gate ``clockgate$_8`` (ICGx5) sits at the west end and drives
eight leaf buffers: six lie within 5 um of x = 15 um, one at x = 124 um and
one at x = 267 um, which clocks the two late registers. That leaf, a BUFx6f,
sees a 279 ps input edge at SS and takes 92.9 ps, and its registers arrive
at 724.9 ps late at SS against 676 to 679 ps for the six near leaves (flow's
extraction). The gate balance at global route sizes gates and leaves only,
which cannot mend a gate net that long. A copy of the gate among the far
leaves, or those registers placed nearer their gate, is the next step. Our own skew
script, which measures from the mean of the top's flops at the midpoint of
early and late arrival, reads 23.2 ps for the top port registers.

Trunk
-----

The trunk's rule keeps two free tracks on each side of every trunk net on
M6 and M7 at the default width (run record "Clock trunk routing rule" for
the rules tried, among them double width, which ASAP7 does not allow on
those layers). On top 2, ``make trunk-capacitance`` on the sign-off
extraction at SS::

  net                       length_um   cap_ff layers                   ff_per_um reference  verdict
  clk                            70.5    10.95 M6:62,M7:8                  0.1554    0.1541  FAIL
  clk_trunk_1_out                75.0    11.24 M6:60,M7:15                 0.1498    0.2315  pass
  clk_trunk_2_out                68.5    11.66 M6:61,M7:8                  0.1704    0.1703  FAIL
  clk_trunk_3_out                61.3     9.73 M6:61                       0.1587    0.1835  pass
  clk_trunk_half_0_out          142.1    22.10 M6:115,M7:26                0.1556    0.1940  pass
  clk_trunk_half_1_out          128.5    19.65 M6:116,M7:13                0.1530    0.1963  pass
  clk_trunk_middle_out          263.9    40.52 M6:232,M7:31                0.1535    0.1723  pass

Top 3 reads the same, its trunk being routed as on top 2. The latency target
is met (670.6 ps in sign-off against 711), and two nets stand just over
release 1.2: ``clk`` by 0.8% and ``clk_trunk_2_out`` by 0.06%. The rule's
record shows that no spacing tried brings ``clk`` under, since its ground
capacitance rises as its neighbours go.

ECO 1
-----

ECO 1 ran on each top's final database (``make eco1-top``, script
``flow/bytom_rop/eco1.tcl`` with the gate table ``eco/eco1_gates.tcl``). It
joins spare cells only and routes the nets it touched. Its own summary:

====================================  ============  ============  ============  ============  ============
figure                                top 1, 1st    top 1, 2nd    top 2         top 3, 1st    top 3, 2nd
====================================  ============  ============  ============  ============  ============
gate table commit                     42cc222       733ff54       733ff54       733ff54       8c55912
gates (spares used)                   66            62            62            62            63
nets touched / new                    79 / 66       76 / 62       76 / 62       76 / 62       75 / 63
other nets moved by the router        416           287           416           433           300
wire added                            1,229.5 um    1,194.4 um    1,189.0 um    1,196.3 um    1,134.1 um
router violations                     0             0             0             0             0
worst setup at SS after, flow         -15.8 ps      +9.8 ps       +4.8 ps       +2.8 ps       +16.5 ps
====================================  ============  ============  ============  ============  ============

The first gate table decoded the atomic term behind the port register's hold
buffers, and ``u_ingress.port_class[16]`` missed setup by 15.8 ps. The second
decodes both class terms once, from the packet bits ahead of the hold
buffers, and keeps 24 to 37 ps of hold at FF on them. The sign-off of the
first ECO on top 3 failed the electrical check on two AND inputs of the
operand, at a 380 ps edge at SS against 320 ps: one BUFx2 spare carried the
keep term to all 34 operand and opcode gates. The second gate table splits
that load over two BUFx4 spares of 17 loads each. On top 3 it uses 44 AND2,
7 NOR2, 4 OR2, 3 INV, 2 AO22, 2 BUFx4 and 1 NAND2, from eight spare groups at
the west end of the spine:

.. image:: pictures/top-eco1-1.4-dev-decode.png
   :width: 100%

The picture (``make eco1-picture``) shows the west end of the spine, with the
spare groups in green and ECO 1's spares and nets in yellow.

The sign-off of the second ECO on top 3 (``make signoff-eco1``)::

  PASS  frozen       8 of 8 items passed, 458 s
  PASS  goals        9 of 9 items passed, 0 s
        note: nets_rerouted = 565, with no bound
  FAIL  clocks       9 of 10 items passed, 1558 s
  SIGNOFF FAIL bytom_rop_eco1 (not signed off): 29 passed; failed: clocks, record; not applicable: antenna, rebuilt, faults

Cells added, removed, moved and resized are all 0, and 565 nets differ from
the base's wiring (the 75 that ECO 1 touched, the 300 that the router moved,
and those whose neighbours' shapes moved their extraction). Equivalence with
the patched RTL synthesized, the RTL check, the bench and gate simulation on
ECO 1's netlist with ``LOAD``, electrical, DRC and LVS pass. Setup is +20.6 ps
at SS and hold +2.0 ps at FF, and block power 193.80 mW. The ``clocks`` item
is the base's port register skew, which ECO 1 keeps with the base's tree
(46.1 ps), and ``record`` has no ECO 1 figures yet. The own checks on ECO 1's
top pass: scan shift, flat timing in all eight runs, the skew script (13.0 /
10.8 / 10.8 ps, top port registers 23.2 / 18.3 / 14.0 ps), the Vt mix, the
four-state reset simulation on the patched RTL and the clock gate check.
The idle power bench on ECO 1's top and its sign-off extraction reads the
base's figures (top 10.195 mW, block 31.757 mW, 58.6% and 70.6% below release
1.1), and the gated share stays 92.34% and 85.22%. ``make signoff`` stops
ECO 1's power targets when its sign-off fails, so they ran by hand with the
same settings.

What was not run
----------------

The release bars were not run, and ``make signoff`` was not run as one
command: its steps ran one by one in the build folder. The own checks ran on
tops 1 to 3 (scan shift, flat timing, skew script, Vt mix, clock gates; the
four-state reset simulation, which reads the RTL alone, on top 1), and the
idle power bench and the register-group tables on top 3 only. The
register-group tables were written into the build folder, not into
``doc/``, which keeps release 1.3's.
