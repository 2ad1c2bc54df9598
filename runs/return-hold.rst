Return order in the merge window, layouts and sign-off
======================================================

An accumulator with several return slots requested execute only once the
return queue had a free place for each slot, while the log head, the direct
path and single-slot accumulators needed one place each. Every place that
freed went to the next single-return operation, so under a steady stream of
returning exchanges on one bank a combined accumulator waited for as long as
the stream lasted. Three ``LOAD`` fragments on one sample amid exchanges of
bank 3 gave the first return and held the other two for more than 10,000
edges, and they came back with the right values as soon as the stream
stopped.

Two mends
---------

The first mend, 866e391, held every requester that needs a return place
while any pending returning accumulator lacked its places. It passed the
reported cases, but a stress bench later found the reverse starvation: with
4-slot accumulators formed at the bank's return rate, some accumulator was
always short, so the hold never dropped and a returning exchange at the log
head waited about two edges for every step of the stream (222 edges after
100 steps, 2,422 after 1,200). Mixed groups also took returns past the 64
edges that the specification then promised (66 to 116 edges).

The second mend, df74a06, gives the freed places to one short requester at a
time. A requester that needs places and lacks them is short, the owner is
taken round robin over the short requesters, and while it stands every other
requester that needs a place waits and a returning operation in match does
not go direct. The owner goes on its grant or when it no longer asks. Work
that needs no place goes on. The owner is a register, so the requests are
still made from registers only, and the match and hit select are as they
were. The pipeline model carries the same rule.

Tests
-----

The bench's ``return_wait`` and ``return_group_case`` cases run at the end of
``test=atomics``, since the sign-off command takes at most 12 runs and the
design files list 12. Each streams returning atomics on one bank, alone or in
groups of two to four on one sample among blends and exchanges, and checks
that every return is taken within 96 edges of its fragment. The partition's
benches (``make bank-return``, in both simulators) drive ``rop_bank`` at
window depths 6, 9 and 12 with return credits two edges after each beat and
check 96 edges from ``op_data`` to the return beat, and a compare-and-swap
held in match with 63 log words reserved (return credits held back), which
the top's ports no longer reach.

==========================================  ============  ===========  ===========
worst wait (edges, every output ready)      no mend       first mend   owner
==========================================  ============  ===========  ===========
top, 3 ``LOAD`` amid exchanges (ECO 1)      not returned  41           41
top, 3 or 5 ``ADD``/``UMIN``/``XOR``        over 10,000   45           45
top, groups of 2 to 4 among blends          n/r           34 to 78     34 to 74
top, log head behind 4-slot groups, 600     n/r           1,222        38
top, sweep of 14,400 group stimuli          n/r           n/r          106
partition, depths 6 / 9 / 12, seeds 1-10    over 10,000   up to 106    up to 139
==========================================  ============  ===========  ===========

The limit is 200 edges in both benches, from the fragment at the top and
from ``op_data`` at the partition. These are the figures that the benches
hold for their own stimuli: their longest waits are 74 edges in the top's
group cases, 106 over the sweep and 139 in the partition bench, and no wait
grows with the length of the stream. The bound for any stimulus is the one
that the specification's "Known limits" derives from the return rules,
about 370 edges for each owner of a turn (about 2,600 at depth 6 and 4,800
at 12). Without any mend the bench and the
partition bench fail with more than 110 misses. On the first mend's window
the top's case of a log head behind 4-slot groups fails::

  BENCH FAIL: edge 38325: XCHG fx=9 fy=6 cov=0001 operand=a9f06409 tag=4bfc taken at edge 38228 has not returned after 96 edges
  bench: return wait, 14 exchanges, then groups of 4 to 4 ADD every 4 steps on bank 6, blend every 1 steps, exchanges in 0% of 600 steps: 614 returns, worst 1222 edges (tag 4bfc)

(at the then limit of 96; its wait of 1,222 edges is over 200 too). The
partition's version of that case reached only 123 edges on the first mend's
window, under 200, so the partition bench's bad input is the window without
any order. With the owner no wait grows with the stream: the log head case
waits 38 edges at 300, 600, 1,200 and 2,400 steps, where the first mend's
window gave 622, 1,222 and 2,422.


Before any mend the top's atomics run failed for example with::

  BENCH FAIL: edge 4108: ADD fx=0 fy=0 cov=1000 operand=00000000 tag=06a9 taken at edge 4043 has not returned after 64 edges
  BENCH FAIL: edge 14084: ADD 06a9 on bank 3 returned at edge 14081, once the XCHG stream had ended at edge 14046

``make bank-return-cases`` applies ``tests/cases/bank_return/no_return_order.patch``
to a copy of the RTL and must see both runs fail with the combined pixel
late, and a log fill one word short must fail the log limit bench. The footprint rate (1.0), the atomic
latency (10 cycles) and the atomic stream rate (0.557) are unchanged.

With the bank monitor bound (``make bench-verilator``, not the sign-off
command's bench), ``test=hazards`` now fails with "no compare-and-swap
reached match with the log one word short of full". The case filled the log
behind an accumulator that starved. A sweep of several hundred stimuli at the
top reached at most 39 of the 63 words, because the top reserves at most 16
returns and a bank's queue drains one beat about every two cycles. The check
stays as it was and is a listed miss, and the partition's log limit bench
covers the corner.

Layouts of the first mend
-------------------------

Both levels were laid out again on 866e391's RTL, in one build folder, and
ECO 1 made on the new base's final top. ``make signoff SIGNOFF_ARGS=--record``
ran on that build at commit 0d6230c, whose layout inputs are those of the
build, and renewed ``runs/signoff.csv``.

.. image:: pictures/top-return-hold.png
   :width: 100%

.. image:: pictures/bank-return-hold.png
   :width: 45%

ECO 1's touched area (``make eco1-picture``):

.. image:: pictures/top-eco1-return-hold-decode.png
   :width: 60%

=====================================  ==============  ==============
figure                                 partition       top
=====================================  ==============  ==============
sign-off (--record)                    PASS, 28        PASS, 29
setup at SS / hold at FF, sign-off     +28.6 / +1.9    +9.0 / +3.3 ps
clock latency at SS, sign-off          216.1 ps        627.2 ps
port register skew at SS, sign-off     8.6 ps          21.9 ps
workload power at TT                   22.50 mW        198.55 mW block
IR drop, worst rail                    0.290%          0.742%
hold buffers (own script)              1,335           5,419
mutants, all / control                 90 / 85%        93 / 100%
flow setup / hold after repair         +19.1 / +3.6    +11.0 / +5.1 ps
=====================================  ==============  ==============

Own checks at 0d6230c: scan shift through 4 and 36 chains, flat timing in
all eight runs, the Vt mix (4.7%, 3.5% and 4.5% SLVT), the four-state reset,
the clock gate check, the idle bench (partition 3.253 mW, top 9.622 mW, block
35.643 mW, 68.8%, 60.9% and 67.0% below release 1.1), the gated share (92.34%
and 85.22%) and the trunk's capacitance per micron (7 nets, none over release
1.2; ``clk`` 0.1536 against 0.1541 fF/um) pass. The skew script fails at SS::

  slow     partition u_bank5: mean arrival 606.0 ps, 100 launch registers -10.7 to +3.4 ps, 877 capture registers -10.8 to +15.6 ps from it, farthest +15.6 ps at g_mouth[5].u_mouth.drain_entry[581]$_DFFE_PP_ (budget skew 15.0) FAIL

Eleven ``drain_entry`` capture registers of one mouth 5 gate stood 15.0 to
15.6 ps after the partition's mean; the mouth's registers spread 28.7 ps at
SS once routed, and no pin trim brings the worst under 15 ps. Commit 5730290
(merged in 1593027) sizes the mouth gates again on the extraction in the
post-route repair for a partition within 2 ps of the rule. A second layout of
the same RTL at 5730290, copied from this build and run again from its global
route (whose script changed only in a comment), gave
``u_bank5`` a spread of 20.6 ps and a worst register of 11.4 ps in the flow,
and the skew script passes there at 11.1 / 10.4 / 10.4 ps (flow extraction;
that layout was not signed off), with the flow's setup and hold unchanged
(+11.0 and +5.2 ps).

ECO 1 on this base (``make eco1-top``) joins 63 spares (44 AND2, 7 NOR2, 4
OR2, 3 INV, 2 AO22, 2 BUFx4, 1 NAND2) on 75 nets, adds 1,338 um and leaves 0
router violations. Its sign-off passes 30 checks, among them the frozen
check (cells added, removed, moved and resized 0, base layers, ports, pins,
pin order, outline and clock tree unchanged, 767 nets rerouted), at setup
+4.7 ps and hold +3.3 ps. Its own checks pass except the skew script, which
fails as on the base, since ECO 1 keeps the base's tree.

ECO 1 needed its gate table changed for the new base. The table of release
1.4's development layouts missed hold at the atomic class bit by 25.7 ps at
SS (22.3 ps at FF), because its opcode bits were read ahead of every hold
buffer and the path has three gates, and setup at the usable bit by 28.9 ps,
because the fragment bit was read behind ten hold buffers. The script can now
take a net after a given number of hold buffers counted from the port,
through the port's input buffer. A first try that stopped the count at the
input buffer read the opcode bits at the register (setup -114.7 ps). With
the opcode bits after four buffers and the fragment bit three ahead of its
register the flow read +3.9 ps setup and +5.1 ps hold; the usable bit's old
value two buffers early (59ad486) leaves +1.9 ps at SS on a base path whose
input buffer also drives the new taps, and +5.1 ps hold.

Layouts of the return owner
---------------------------

Both levels were laid out again on df74a06's RTL with the post-route mouth
gate repair, in a build folder of commit c93a61f (later commits change only
documents and tools' notes), and ECO 1 made on its top.

.. image:: pictures/top-return-owner.png
   :width: 100%

.. image:: pictures/bank-return-owner.png
   :width: 45%

The partition passes the sign-off command (``--record``, 28 checks) at setup
+15.5 ps at SS and hold +2.4 ps at FF, 22.09 mW on the workload, IR 0.324%,
1,507 hold buffers and 5,341 scan flops (the owner adds 12 registers).
Its mutant draw leaves five survivors: the log room bit, which only the
partition's log limit bench reaches now, and the four that earlier draws
left and that ``bench-mutants.rst`` reads as not observable (extra reads
while a drain waits, the slot-valid vector at allocation and two drain
registers). Its setup is under the +20 ps that release 1.4's base targets.

The top's flow reads setup +15.2 ps at SS and hold +5.0 ps at FF after the
post-route repair, which sized the mouth gates of ``u_bank0`` again on the
extraction and left every partition's worst port register 7.2 to 11.6 ps
from its mean, and
keeps 6,953 hold buffers, over release 1.4's 6,433.

The top's own port registers stand up to 65.3 ps from the mean of its flops
at SS (limit 30; 52.5 at TT, 42.6 at FF), for example::

  slow     port registers 1194 (931 capture, 572 launch), from 609.2 to 697.3 ps, spread 88.1 ps (limit 60.0), farthest from the mean 65.3 ps (limit 30.0)
  slow u_texture_pipe.tex_out_data[0]$_DFF_P_ at 611.9 ps, -62.7 ps from the mean

Ahead of the tap balance ``clk_tap_2`` stood at 552.6 ps and the other taps
at 499 to 507 ps, so the balance's target became 570.8 ps, and the texture
gates' branch reached only 493.4 ps with its two delay stages (``4_tap_branches``
in the CTS log). The partition's own insertion delay also rose, from 216.1 to
242.0 ps, and its boundary registers spread 16.0 ps at SS against the 10 ps of
its skew check. The partition-port rule at the top reads 12.0 / 9.0 / 9.4 ps
and flat timing passes in all eight runs; scan shift, reset, Vt mix and the
clock gate check pass. The sign-off command (``--record``) fails ``clocks``::

  fail port_skew/func/SS/clk: 0.067671 ns (at most 0.04445), u_texture_pipe.tex_out_data[172]$_DFF_P_/CLK at 0.6246, mean 0.6923; 276 of 12153 port registers over
  fail port_skew/func/TT/clk: 0.049459 ns (at most 0.04445), u_texture_pipe.tex_out_data[172]$_DFF_P_/CLK at 0.4679, mean 0.5173; 264 of 12153 port registers over

and its slack (setup +15.7 ps at SS, hold +4.3 ps at FF), electrical, equivalence,
bench, gate simulation, LVS, IR and power checks pass; its DRC had not ended
when this record was written.

The top's mutant draw leaves four survivors in the owner's logic (the
wrap-around search for the next owner stuck at 0 or inverted, and the log
head's short flag stuck at 0 or 1 in the search) and the beat-1 data bit of
the return queue that slot order never uses. No test yet tells the four
apart from the design; they are open.

ECO 1 on the owner's top (``make eco1-top``) joins the same 63 spares on 75
nets, adds 1,289 um and leaves 0 router violations, at setup +6.5 ps and hold
+4.4 ps in the flow. Its sign-off and its own checks were not run in this
session.

``runs/signoff.csv`` then held the partition's figures from the owner's build
(c93a61f) and both tops' from the first mend's build (0d6230c). It now holds
the figures of the section below.

Clock trees of the owner's layouts
----------------------------------

The owner's first layouts failed on two faults of the clock trees, and the
next top layout showed a third. None of them is in the RTL:

- In the partition the tree builder bounds the skew of the whole tree, and
  on the owner's placement it clocked the drain's gated output registers 10
  to 16 ps before the free input registers (``u_input.port_op_q``) at SS.
  After the tree each buffer or gate that drives port registers now takes
  the size that brings them nearest the median of all port registers over SS
  and FF, and the buffer above a leaf is sized where the leaf alone cannot
  reach (77391a5).
- At the top, the return FIFO's clock gates take registers at the west edge,
  beside the return pins, and beside their partition. Such gates were given
  to ``clk_tap_2`` at placement and then moved to the centre of leaves up to
  300 um apart, where even an ICGx5 gave 269 ps edges, and the tap's tree
  reached across two columns to them. A gate whose leaves lie more than 60
  um apart is now copied for each site of leaves, and every gate that moves
  is clocked from the tap nearest its new place (169 copies, 56 gates on
  another tap). With the taps balanced again the texture gates' branch,
  which has no partition below it, stood 71 ps early after its two delay
  stages, since the partition's insertion delay had grown from 216 to 244
  ps; a branch now takes up to six delay stages (f60fd9d).
- At global route the mouth balance gave one ``u_bank0`` gate a stage of tree
  buffers, and on the routed wires that gate clocked
  ``g_mouth[0].u_mouth.u_resolver.stage_pixel[40..47]`` 21 ps late (15.9 ps
  against 15 in the skew script). The post-route repair now sizes the mouth
  gates of a partition near the rule in each of its rounds and takes a
  stage away where the gate comes nearer without it (a1d0eb1). That global
  route step, which reported the gate 24.6 ps from its target after sizing
  and 8.4 ps before, is not mended; the repair covers it.

Tap balance in the clock tree step (log lines FLW-0037, SS, placement
estimates):

=============================  =====================  =====================
branch                         c93a61f, before/after   a1d0eb1, before/after
=============================  =====================  =====================
``clk_tap_0``                  504.1 / 564.3 ps       496.5 / 534.8 ps
``clk_tap_1``                  506.5 / 566.8 ps       492.4 / 533.5 ps
``clk_tap_2``                  552.6 / 570.8 ps       487.7 / 536.0 ps
``clk_tap_3``                  499.4 / 559.7 ps       517.9 / 536.0 ps
texture gates' branch          390.3 / 493.4 ps       404.2 / 535.8 ps
=============================  =====================  =====================

Both levels were laid out again with these mends on df74a06's RTL, in one
build folder, and ``make signoff SIGNOFF_ARGS=--record`` ran at commit
a1d0eb1 (the partition's layout is that of 77391a5, whose flow the later
commits leave as it was). The bench in that run is the one with the owner
survivors' cases (``runs/bench-mutants.rst``).

.. image:: pictures/top-return-owner-balanced.png
   :width: 100%

.. image:: pictures/bank-return-owner-balanced.png
   :width: 45%

=====================================  ==============  ==============
figure                                 partition       top
=====================================  ==============  ==============
sign-off (--record)                    PASS, 28        PASS, 29
setup at SS / hold at FF, sign-off     +25.4 / +1.9    +7.9 / +3.5 ps
clock latency at SS, sign-off          243.0 ps        675.5 ps
port register skew at SS, sign-off     8.8 ps          23.5 ps
workload power at TT                   22.11 mW        196.11 mW block
IR drop, worst rail                    0.322%          0.885%
hold buffers (own script)              1,455           5,190
mutants, all / control                 93 / 85%        93 / 100%
flow setup / hold after repair         +16.2 / +3.2    +6.4 / +5.1 ps
=====================================  ==============  ==============

Own checks in that run: the partition's skew check passes at 5.2 / 6.4 /
7.5 ps spread (limit 10), the top's port registers stand at most 21.1 /
16.6 / 13.6 ps from the mean of its flops (limit 30), and the partition-port
rule reads 12.6 / 10.4 / 9.5 ps at SS / TT / FF (budgets 15). Scan shift
through 4 and 36 chains, flat timing in all eight runs, the Vt mix (4.1%,
3.5% and 4.1% SLVT), the four-state reset, the clock gate check, the idle
bench (partition 2.833 mW, top 9.811 mW, block 32.473 mW, 72.8%, 60.1% and
69.9% below release 1.1) and the trunk's capacitance per micron (7 nets, none
over release 1.2; ``clk`` 0.1535 against 0.1541 fF/um) pass. The gating
tables failed in that run, because the register group table did not list
the owner's three registers; with them added (6f919f6) the tables pass on
the same layouts, with 92.36% and 85.22% of the flops behind a gate.

ECO 1 on this base first missed setup by 0.5 ps in sign-off (``make signoff``
at a1d0eb1, run stopped after the finding)::

  fail setup/func/SS: -0.000485 ns (at least 0), frag_data[50] to u_ingress.port_class[2]$_DFFE_PP_/D; 1 of 38911 endpoints miss, by 0.000485 ns in all

The live bit that ECO 1 reads ahead of every hold buffer is the output of an
OR4 that also feeds the hold chain of ``port_class[2]``, and the new NOR2
and its wire, 5 um away on the nearest free spare, took the OR4 from 14.7 to
17.6 fF and 93.8 to 100.2 ps. Reading the live bits after their first hold
buffer instead left the usable term 8 to 13 ps short (one of those buffers
is a BUFx4 with 61 ps), and reading only that one bit later moved the miss to
the chain it was read from (-3.5 to -4.9 ps in an STA of the flow's
extraction). The path into ``port_class[2]`` had 61 ps of hold at FF behind
five hold buffers, so the ECO script now takes the last hold buffer out of
any base path that the edit leaves under 5 ps of setup at SS while its hold
at FF is 30 ps or more, in metal, with the buffer left in place without a
load (54c73bc). It took one buffer each out of the paths into
``port_class[2]``, ``[1]`` and ``[4]`` (setup 2.5, 3.6 and 3.8 ps in the
flow, hold 61.6, 68.3 and 62.3 ps at FF), and the flow then read setup +6.6
ps and hold +5.1 ps. The sign-off and own checks of ECO 1 ran again on that
result with ``--record``:
``SIGNOFF PASS bytom_rop_eco1`` with 30 checks, setup +1.8 ps at SS and hold
+3.5 ps at FF, 196.13 mW, the frozen check with 0 cells added, removed,
moved or resized, base layers, ports, pins, outline and clock tree unchanged
and 819 nets rerouted, and mutants 28 of 30 and 20 of 20. Its own checks
(scan, flat timing in all eight runs, skew script, Vt mix, reset, clock
gates and the idle bench) pass with the base's figures. The ECO's 63 spares
and 75 touched base nets:

.. image:: pictures/top-eco1-return-owner-decode.png
   :width: 60%

Two weaknesses stay. The global route step of the mouth balance can leave a
gate worse than it found it (``u_bank0``, 8.4 to 24.6 ps), which the
post-route repair then mends. And ECO 1's setup at SS is +1.8 ps where the
flow read +6.6 ps, 4.8 ps of optimism against the 3.0 ps that the first ECO
had shown, so the repair's 5 ps margin held with little to spare.
