ECO hold repair on cause
========================

Release 1.2's ECO stages called the router's hold repair once any endpoint
missed, and that repair lifts every endpoint below the flow's
``HOLD_SLACK_MARGIN`` to it. At the top one miss of 1.7 ps, made by the
ECO's own clock pin moves, took 4,142 buffers over 50 endpoints. The
partition's ECO started at its 15 ps margin with no endpoint below 0 ps and
added 308 buffers over 10 endpoints, which cost 4.1 ps of setup and gained
0.1 ps of hold (plan review Q2).

Both ECOs now source ``flow/common/hold_repair.tcl`` for hold (commit
76253e1). Only an endpoint below ``ECO_HOLD_MARGIN`` (0 ps) at some corner,
as the session stands after any setup repair, gets LVT buffers at its own
input, the fewest and then the smallest (BUFx2, BUFx3, BUFx4) that lift it
to ``ECO_HOLD_TARGET`` (6 ps) at both corners with its setup slack at
``ECO_SETUP_MARGIN``. An endpoint that three cells cannot lift is reported
with its slack and clocks, left alone, and stops the stage unless
``ECO_HOLD_KNOWN_FAULTS`` names it. The partition's ECO now repairs on the
extracted wires, as the top's does, where it repaired on global-route
estimates.

We ran the ECO stage alone at both levels on release 1.2's routed
databases (31291ee), with the partition's release views at the top. The
ECO's session holds the flow's constraints with ``scan_en`` free, and the
script checks it: every register's SI and SE pin had a hold path (5,329 in
the partition, 12,153 at the top).

Results
-------

Flow figures on the extraction before and after the ECO, in ps:

=================================  ============  ==============  ============  ==============
figure                             bank, 1.2     bank, 76253e1   top, 1.2      top, 76253e1
=================================  ============  ==============  ============  ==============
endpoints repaired                 10            0               50            2
cells added                        308 buffers,  none            4,142         2 BUFx2
                                   76 resized                    buffers, 668
                                                                 resized
setup at SS, before and after      +10.7, +6.6   +10.7, +10.7    +24.2, +25.1  +24.2, +28.8
hold at SS, before and after       +35.7, +37.0  +35.7, +35.7    +25.5, +31.6  +25.5, +12.5
hold at FF, before and after       +13.8, +13.9  +13.8, +13.8    +7.8, +10.5   +7.8, -2.8
=================================  ============  ==============  ============  ==============

The top's repair, from ``5_4_eco_hold.txt``::

  repair 1, round 1: 2 endpoints below 0.0 ps
    u_texture_pipe.tex_out_data[237]$_DFF_P_/SI  hold slow +10.8, fast -1.7 -> slow +31.9, fast +10.2  ...  added BUFx2_ASAP7_75t_L
    u_texture_pipe.tex_out_data[236]$_DFF_P_/SI  hold slow +11.3, fast -1.2 -> slow +33.1, fast +11.1  ...  added BUFx2_ASAP7_75t_L
  repair 1, round 2: 0 endpoints below 0.0 ps

On the final extraction the two stand at +6.7 and +8.4 ps at FF. The router
left no violation.

What failed
-----------

The top's final hold at FF is -2.8 ps on three scan inputs of the texture's
second stage (``tex_out_data[150]`` -2.8, ``[255]`` -2.3, ``[85]`` -0.4 ps),
each fed from a mouth register. The repair runs before the trims of the tap
branches and partition clock pins on the rerouted wires, and those trims
moved the texture gates' branch to 673.6 ps against a tap mean of 671.4 ps
after it. Release 1.2's repair hid this under its 10 ps of margin. The ECO
therefore needs a second call of ``repair_hold_misses`` after the trims,
with its own incremental route and extraction. A trial from a working tree
with that call (not committed, since the ECO's clock sections are being
changed elsewhere) padded the three with one BUFx2 each and ended at +0.3 ps
at FF and +28.8 ps of setup, 5 cells in all.

The worst endpoint left is then at +0.3 ps in the flow, and sign-off read
the release 1.2 top's hold 0.5 ps below the flow's, so a miss of that size
at sign-off is possible. The trigger should rest on the same measured
difference as the target.

Checks and what was not run
---------------------------

``make eco-hold-cases-bank`` runs the partition's ECO with each case of
``tests/cases/hold_repair`` and passes only when the ECO stops with the
case's message. A minimum delay of 150 ps on ``u_drain.credit_in_q``
left -94.9 ps at FF after three cells and stopped the stage with FLW-0972.
``scan_en`` held at 0 left no SE pin timed and stopped it with FLW-0974.
The same minimum delay with the endpoint named in ``ECO_HOLD_KNOWN_FAULTS``
passed the repair unpadded (by hand). The error for endpoints still missing
after three rounds (FLW-0973) was never seen to fire.

Not run: the finishing stage, sign-off, flat timing and the skew rule on
these layouts. ``scripts/hold_buffers.py`` counts ``hold`` names only, so
its ``--pattern`` must also take the ECO's ``eco_hold`` cells. The new ECO
section of the partition's settings ends its global route section one line
later, so an existing build routes the partition again from its tree once;
here that gave the same slacks.
