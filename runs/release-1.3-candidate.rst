Release 1.3 candidate
=====================

Release 1.3 takes the hold buffers back toward release 1.1's counts and makes the mouth clocks
follow function rather than placement (specification, sections "Clocking" and "Hold buffers by
class"; plan review rows Q1 to Q5 and C1 to C10). It changes the layout flow only: no RTL, port,
pin, outline, budget, clock or mode. The candidate is commit fcaf808. It is not signed off: the
sign-off command passes at both levels, and every own check passes except one line of the skew
script, where a top port register stands 31.7 ps from the mean of the top's flops at SS against
the 30 ps rule. Release 1.2 (31291ee) stays the signed-off release.

What changed
------------

- Scan order after the tree (``flow/common/scan_reorder.tcl``): each chain segment keeps its flops,
  ends and length, and is ordered by tap, then by leaf with the latest leaf first, then by
  position (run record "Scan order after the clock tree").
- Mouths by function: every register of ``g_mouth[b]`` and every other top register on one
  partition's port paths hangs on that partition's column tap, found by query. Each mouth is held
  during placement in a 14 um band of the spine along its partition's edge
  (``flow/bytom_rop/mouth_regions.tcl``, ``clock_trunk.tcl``).
- Mouth gates and their leaves are sized together toward the median of the partition's port
  registers on the worse of SS and FF, after the tree and again on the global routes, with a stage
  of tree buffers ahead of a gate that sizes alone leave early (``partition_pins.tcl``).
- Partition clock pins are asked 35 ps early of the tree, and delay buffers at each pin are chosen
  after the tree, at global route and in the ECO for the smallest worst distance of a port
  register from the partition's mean over SS and FF.
- Hold margins of 3 ps at both levels, from the measured optimism of the flow against sign-off
  (run record "Release 1.3 measurements on the release 1.2 layouts"). The ECO pads only
  endpoints below 3 ps on the extraction, at most three cells each, with a per-round report
  (``flow/common/hold_repair.tcl``), and again after its clock trims.
- The router's timing repair pads only endpoints that miss the hold margin (``tools/pnr_setup.tcl``).
  Before, it kept slack in hand at endpoints that already met it, and that alone took about
  1,200 buffers at the top's global route and 2,518 in release 1.2's ECO.
- The port budgets' reference register is chosen again just before each repair after the tree.
- The top's clock nets route on M4 and above, as the partition's do.

Release run
-----------

``make signoff SIGNOFF_ARGS=--record`` on a fresh clone of fcaf808 with an empty build folder,
4,393 s, status 2 (the skew script). It was not the first long run of the day: it followed the
day's development layouts. The renewed ``runs/signoff.csv`` is in the commit of this record. The
layout of the release run is the same, to the printed figure, as a development build of the same
commit, since every step runs on four threads.

::

  SIGNOFF PASS rop_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS bytom_rop: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  SCAN PASS: 4 chains, 1397 cycles at 10.0 ns
  SCAN PASS: 36 chains, 1586 cycles at 10.0 ns
  RESET PASS: no control output unknown in 200 cycles after a reset of 8 edges
  FLAT PASS (eight runs; worst hold 23.0 ps below budget at ret_data[26], against 25)
  VT MIX PASS (partition 4.8%, top 3.1%, overall 4.6% SLVT)
  GATES PASS: 190 and 636 clock gates
  IDLE POWER PASS: 2000 cycles, block logic 32.614 mW
  registers 5329, behind a gate 4921 (92.34%); registers 12155, behind a gate 10358 (85.22%)
  slow     port registers 1194 (931 capture, 572 launch), from 690.2 to 734.1 ps, spread 43.9 ps
           (limit 60.0), farthest from the mean 31.7 ps (limit 30.0)
  slow u_return_fifo.entry[14]$_DFFE_PP_ at 690.2 ps, -31.7 ps from the mean
  slow     FAIL
  typical  PASS
  fast     PASS

The release bars (``signoff run --release``) were run on the same build after the record run;
see "Release bars" below.

Before and after
----------------

Release 1.2 figures are from its run record (commit 31291ee). Sign-off figures are the sign-off
command's, the others the flow's or the own scripts'.

======================================  ======================  ======================
figure                                  release 1.2             1.3 candidate
======================================  ======================  ======================
hold buffers, partition                 6,040                   1,289
  after the tree / global route / ECO   5,246 / 476 / 308       1,208 / 67 / 4
  on scan hops between two gates        4,051 (one tap)         7
hold buffers, top                       15,677                  6,300
  after the tree / global route / ECO   7,295 / 4,246 / 4,142   3,046 / 3,217 / 141
  on scan hops                          9,612                   511
scan hops between leaves, top           8,928 (stitched)        1,950 (22 early to late)
scan hops between taps, top             1,011                   28
placed cells, partition / top           41,081 / 55,385         36,422 / 46,528
block cells                             384,033                 337,904
setup slack at SS, partition / top      +10.5 / +32.2 ps        +25.6 / +17.0 ps
hold slack at FF, partition / top       +13.8 / +10.0 ps        +1.7 / +2.3 ps
skew rule, release layout, SS/TT/FF     13.8 / 12.4 / 12.9      12.8 / 11.7 / 14.1 ps
skew rule, second layout, SS/TT/FF      not built               12.2 / 10.8 / 9.9 ps
top port registers from their mean      within 30 ps            31.7 ps at SS (fails)
top clock latency at SS (sign-off)      643.9 ps                732.5 ps
trunk to the tap, SS                    267.1 + 41.2 ps         350.9 + 43.8 ps
block power, workload, TT               194.6 mW                194.40 mW
idle logic, partition / top / block     2.881 / 8.517 /         2.878 / 9.593 /
                                        31.561 mW               32.614 mW
IR drop, partition / top                0.362% / 0.555%         0.348% / 0.691%
CI                                      389 s                   427 s (commit 8a8dc58)
======================================  ======================  ======================

The hold buffers counted here are the cells named by the repair and the ECO
(``scripts/hold_buffers.py``, whose classes follow each buffer chain to its loads and, for scan
hops, compare the clocks of the two flops).

The scan order step at both levels (release run)::

  rop_bank   [INFO FLW-0980] scan order before: hops on one leaf 1126, between leaves 4199 (2105 from an earlier to a later clock), between taps 0, scan wire 17976 um
             [INFO FLW-0980] scan order after: hops on one leaf 4862, between leaves 463 (0 from an earlier to a later clock), between taps 0, scan wire 28228 um, 11 buffers removed
  bytom_rop  [INFO FLW-0980] scan order before: hops on one leaf 3293, between leaves 8824 (4406 from an earlier to a later clock), between taps 365, scan wire 89932 um
             [INFO FLW-0980] scan order after: hops on one leaf 10167, between leaves 1950 (22 from an earlier to a later clock), between taps 28, scan wire 92596 um, 313 buffers removed

No lockup latch was needed: the 28 tap crossings and the hops between leaves took 511 buffers
at the top, 3 at most on a hop.

The top ECO's hold report, first round (``5_4_eco_hold.txt``)::

  repair 1, round 1: 70 endpoints below 3.0 ps
    g_mouth[4].u_mouth.drain_entry[178]$_DFFE_PP_/SI  hold slow +8.1, fast -3.4 -> slow +33.6, fast +10.6  added BUFx2_ASAP7_75t_L
    u_writeback.wb_data[85]$_DFFE_PP_/D  hold slow +9.1, fast -2.9 -> slow +27.6, fast +6.7  added BUFx2_ASAP7_75t_L

70 endpoints took one cell each, and the repair after the clock trims 71 more. No endpoint
needed more than one cell, so no clock or constraint fault was reported. In the partition the
ECO padded 4 endpoints.

Clock latency by segment at SS (``make measure-clock`` on the release build; TT and FF in
``measure13/clock.txt`` of that build)::

  u_bank0/clk   trunk 350.9 (5 BUFx12)  tap 43.8  branch 18.9 (BUFx12f)  tree 57.4 (2)  clk_delay 68.9 (BUFx4 > BUFx2)
  partition     tree 139.2 (2 to 5 BUFx12)  gate 27.8 (ICGx1)  leaf 65.8 (1 to 3)   mean 232.4 ps
  g_mouth[0]    trunk 350.9  tap 43.8  branch 18.9  tree 302.8 (7 to 10 stages, spread 62.0)
                gate 25.3 (ICGx2 to ICGx5)  leaf 30.5 (BUFx4 to BUFx8)
                against u_bank0's mean arrival 773.1 ps: -3.2 ps mean, -15.5 to +5.6 ps

The partition's setup margin
----------------------------

Release 1.2's twenty worst setup paths at SS were the partition's input paths (``op_data`` into
``u_input.port_op_q``, ``drain_credit``), at +6.6 to +17.3 ps in the flow, each with 5 to 7 hold
buffers. On the candidate the same endpoints stand at +32.7 to +59.5 ps. Their hold buffers
give 121 to 156 ps instead of 145 to 179 ps (hold margin 3 ps instead of 15 ps), and launch and
capture clocks moved by less than 4 ps. The scan path into ``u_window.g_entry[4]`` went from
+14.5 to +762.7 ps with the new chain order. The partition's worst paths are now the execute
loop's (``u_rmw.old_value`` and ``result_q``, +18.0 ps in the flow, +25.6 ps in sign-off), which
lost 6.8 ps on average against release 1.2, mostly in data delay.

Release bars
------------

``signoff run --release`` on each level of the same build, after the record run::

  SIGNOFF PASS rop_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS bytom_rop: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The partition's bar run was started without ``--out``, so it emptied and rewrote the record
run's own output folder of ``rop_bank``; its figures are the same, since both judge one build.

Targets
-------

==============================================  =====================  ======
target (specification)                          candidate              result
==============================================  =====================  ======
hold buffers, partition, at most 2,857          1,289                  met
hold buffers, top, at most 5,073                6,300                  missed
skew rule within 12 ps, SS/TT/FF, release       12.8 / 11.7 / 14.1 ps  missed
skew rule within 15 ps, second layout           12.2 / 10.8 / 9.9 ps   met
partition setup slack at SS, at least +20 ps    +25.6 ps               met
block workload power, at most 194.6 mW          194.40 mW              met
idle logic at least 50% below release 1.1       -72.4% / -61.0% /      met
                                                -69.8%
flops behind a gate, at least 85% each level    92.34% / 85.22%        met
SIGNOFF PASS at both levels                     28 and 29 checks       met
every own script                                skew script fails      missed
==============================================  =====================  ======

The second layout is the same commit with ``PLACE_DENSITY`` 0.40 instead of 0.35, given on
make's command line. It passed the skew script at all three corners, port register rule
included (farthest 14.9 ps at SS), with 4,726 hold buffers, flow setup +1.0 ps and hold +0.2 ps.
It was not put through the sign-off command.

Attempts
--------

The top's hold buffers and the 12 ps skew target took these layouts, each a full build of the
top from its tree or placement on the commit named:

==========  ============  ====================  ================================================
commit      hold buffers  skew SS/TT/FF (ps)    change
==========  ============  ====================  ================================================
ed2e7bf     7,137         not measured          mouths on their taps, scan order, 3 ps margins
b07dd3a     7,439         not kept              pins asked 35 ps early, clock nets on M4 and up
e2a5ea0     5,354         20.7 / 13.2 / 15.5    repair pads only missing endpoints, SDC again
d49205a     5,850         21.2 / 13.8 / 16.0    gates sized on global routes, leaf edge held
fcaf808     6,300         12.8 / 11.7 / 14.1    tree-buffer stages ahead of early gates
==========  ============  ====================  ================================================

The second layouts (``PLACE_DENSITY`` 0.40) of e1d55bb, d49205a and fcaf808 gave 12.2 / 12.4 /
11.9, 19.9 / 15.7 / 14.1 and 12.2 / 10.8 / 9.9 ps, with 4,990 hold buffers for d49205a and 4,726
for fcaf808. The build of b07dd3a was overwritten before its skew was read with the skew
script's own figures. The count swings by 1,500 buffers between placements of the same flow,
mostly on the top's port paths.

What limits the top's count: 5,034 of its 6,300 buffers sit on chains that end at D pins or at
ports, including the top's input and output ports (``load_data``, ``frag_data``,
``tex_in_data``, ``wb_data``). The port budgets count from the register nearest the mean clock
arrival, whose early arrival and the far register's late arrival differ by the derates of some
730 ps of clock path at SS, with no common path credited. The candidate's clock latency is
89 ps longer than release 1.2's, 84 ps of it in the trunk, which was not traced and adds to that
gap. What limits the 12 ps target: a mouth's port registers still spread over 11 to 24 ps at SS
once routed, since the gates are balanced on estimated wires, and the partition pin path and the
mouth path differ by up to 10 ps between SS and FF (plan review Q1), which one pin trim cannot
take out at both corners.

Open
----

The two missed targets stand in ``signoff/pending`` as rows of the project's own (keys
``release-1.3:``), which the sign-off command does not judge.

- The skew script's port register rule misses by 1.7 ps at SS on ``u_return_fifo.entry[14]``.
  Commit 39e8d2c, after this candidate, balances the gates in front of the top's own port
  registers toward the mean of the top's flops. A development build of it (not a release run)
  passes the skew script at every corner, the port register rule at 29.6 ps of 30 at SS and the
  partition-port rule at 12.3 / 12.2 / 14.3 ps, with 6,433 hold buffers; the sign-off command's
  slack, electrical and clock checks pass on it (setup +8.9 ps at SS, hold +1.8 ps at FF). Its
  second layout (``PLACE_DENSITY`` 0.40) passes the skew script (12.2 / 12.0 / 11.2 ps, port
  registers within 14.1 ps) with 4,729 hold buffers, but the flow's final report reads setup
  -10.7 ps at SS and hold -4.5 ps at FF there. It was not put through the sign-off command, and
  the window of the top's output ports between setup and hold is the first thing to read on it.
- The top's hold buffer count and the 12 ps target, as above.
- The top's clock latency rose by 89 ps, mostly in the trunk; the cause was not traced.
- Hold slack at FF is +1.7 ps (partition) and +2.3 ps (top) in sign-off, the 3 ps margin less the
  flow's optimism. The flow's optimism was not measured again on these layouts (plan review C2).
- Flat timing's worst hold is 23.0 ps below budget against the 25 ps tolerance (19.8 in release
  1.2), consistent with plan review C1.
- The partition pins' delay buffers give edges up to 54.9 ps at SS at ``u_bank0/clk`` and
  ``u_bank4/clk`` (behind BUFx2), within the sign-off's clock limits (plan review C6).

Pictures: ``runs/pictures/top-release-1.3-candidate.png`` (release layout) and
``runs/pictures/top-release-1.3-second-layout.png`` (``PLACE_DENSITY`` 0.40).
