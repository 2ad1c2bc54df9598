Runs
====

Each run that decided something has a record in this folder. Figures are at
the slow corner with OCV derates and uncertainty unless a record says
otherwise.

=====================  =======  =============  ========  ========  =========  ========  ===  ==========
record                 commit   stage          WNS (ps)  TNS (ps)  hold (ps)  overflow  DRC  area (um2)
=====================  =======  =============  ========  ========  =========  ========  ===  ==========
bank-trial-synthesis   4e88e45  synthesis      n/a       n/a       n/a        n/a       n/a  5,716
bank-trial-placement   4e88e45  placement      +30.0     0         not run    not run   n/a  6,550
top-trial-placement    052b015  global route   -28.0     -107      not run    332       n/a  95,664
bank-route-signoff, 1  2277e88  GDS, sign-off  +29.7     0         +8.8       0         0    n/a
bank-route-signoff, 2  2277e88  GDS, sign-off  +28.6     0         +9.5       0         0    6,715
bank-layout3-signoff   5ce6ad5  GDS, sign-off  +34.3     0         +8.9       0         0    6,746
top-route-signoff      04d0644  GDS, sign-off  +10.1*    0         +6.0       2         0    n/a
bank-signoff-pass      1383b21  GDS, sign-off  +34.3     0         +8.2       0         0    6,746
top-final-signoff, F7  5765798  GDS, sign-off  +36.8     0         +8.5       5         0    n/a
clean-rebuild, bank    79c5128  GDS, sign-off  +34.3     0         +8.2       0         0    6,746
clean-rebuild, top     79c5128  GDS, sign-off  +36.8     0         +8.5       5         0    n/a
top-clock-trunk, 1     n/c      GDS            +35.0     0         +9.6       2         0    n/a
top-clock-trunk, 4     bb777aa  GDS            +35.1     0         +9.2       0         0    n/a
top-power-grid         bb777aa  sign-off ir    n/a       n/a       n/a        0         n/a  n/a
release-1.0, bank      7849e78  GDS, sign-off  +34.3     0         +3.2       0         0    6,746
release-1.0, top       7849e78  GDS, sign-off  +36.3     0         +9.3       0         0    n/a
bank-layout4, trial A  n/c      GDS, sign-off  +8.3      0         +13.5      0         0    6,722
texture-band-feed      n/c      global route   +24.1     0         +10.2      0         n/a  n/a
1.1 candidate 1, bank  150ff0b  GDS, sign-off  +27.5     0         +13.2      0         0    6,796
1.1 candidate 1, top   150ff0b  GDS, sign-off  +12.1     0         +12.5      0         0    n/a
budget-variation, B    n/c      GDS            +27.0     0         +9.4       0         0    n/a
spine-congestion, C    n/c      global route   +12.9     0         +10.0      2         n/a  n/a
spine-congestion, ECO  n/c      GDS            +27.4     0         +8.0       0         0    n/a
release-1.1, bank      b074ad8  GDS, sign-off  +26.2     0         +13.0      0         0    6,826
release-1.1, top       b074ad8  GDS, sign-off  +31.1     0         +8.9       0         0    n/a
1.2 candidate 1, bank  73eb4ce  GDS, sign-off  +10.5     0         +13.8      0         0    6,517
1.2 candidate 1, top   73eb4ce  GDS, sign-off  +28.1     0         +9.6       0         0    n/a
1.2 candidate 2, bank  af64093  GDS, sign-off  +10.5     0         +13.8      0         0    6,517
1.2 candidate 2, top   af64093  GDS, sign-off  +34.4     0         +3.7       0         0    n/a
release-1.2, bank      31291ee  GDS, sign-off  +10.5     0         +13.8      0         0    6,517
release-1.2, top       31291ee  GDS, sign-off  +32.2     0         +10.0      0         0    n/a
scan order, bank       n/c      GDS, partial   +13.7     0         +13.1      0         n/r  n/a
scan order, top        n/c      GDS, partial   +22.2     0         +13.1      0         n/r  n/a
scan-order, bank       d0b091d  GDS            +7.7      0         +14.1      0         0    n/a
scan-order, top        d0b091d  GDS            +16.6     0         +3.1       0         0    n/a
ECO hold, bank         76253e1  ECO            +10.7     0         +13.8      n/a       n/r  n/a
ECO hold, top          76253e1  ECO            +28.8     0         -2.8       n/a       0    n/a
ECO hold, top, second  n/c      ECO            +28.8     0         +0.3       n/a       0    n/a
1.3 measure, both      31291ee  measurement    n/a       n/a       n/a        n/a       n/a  n/a
1.3 candidate, bank    fcaf808  GDS, sign-off  +25.6     0         +1.7       0         0    5,362
1.3 candidate, top     fcaf808  GDS, sign-off  +17.0     0         +2.3       0         0    n/a
1.3 second, top        fcaf808  GDS            +1.0      0         +0.2       0         0    n/a
1.3 release, bank      c7bd8a7  GDS, sign-off  +25.6     0         +1.7       0         0    5,362
1.3 release, top       c7bd8a7  GDS, sign-off  +8.9      0         +1.8       0         0    n/a
1.3 second, top        39e8d2c  GDS            -10.7     -157.1    -4.5       0         0    n/a
1.3 trial, top         3f450d9  GDS            +6.9      0         +3.0       0         0    n/a
1.3 trial, top         06e7104  GDS            +28.7     0         +0.7       0         0    n/a
1.4 dev, bank          79dfa45  GDS, sign-off  +24.8     0         +1.1       0         0    5,363
1.4 dev, top 1         6c9d642  GDS, sign-off  +42.7     0         -1.3       3         0    n/a
1.4 dev, top 2         540a470  GDS, sign-off  +33.6     0         -0.6       3         0    n/a
1.4 dev, top 3         e95bc56  GDS, sign-off  +34.8     0         +2.0       3         0    n/a
first mend, bank       0d6230c  GDS, sign-off  +28.6     0         +1.9       n/r       0    5,384
first mend, top        0d6230c  GDS, sign-off  +9.0      0         +3.3       n/r       0    n/a
first mend, ECO 1      0d6230c  ECO, sign-off  +4.7      0         +3.3       n/a       0    n/a
mouth repair, top      5730290  GDS            +11.0     0         +5.2       n/r       n/r  n/a
owner, bank            c93a61f  GDS, sign-off  +15.5     0         +2.4       n/r       0    5,499
owner, top             c93a61f  GDS, sign-off  +15.7     0         +4.3       n/r       n/r  n/a
owner, bank 2          a1d0eb1  GDS, sign-off  +25.4     0         +1.9       n/r       0    5,520
owner, top 2           a1d0eb1  GDS, sign-off  +7.9      0         +3.5       n/r       0    n/a
owner, ECO 1           54c73bc  ECO, sign-off  +1.8      0         +3.5       n/a       0    n/a
stack pads, bank       0c526f8  GDS, sign-off  +24.1     0         +2.3       n/r       0    5,516
stack pads, top        0c526f8  GDS, sign-off  +7.4      0         +3.8       n/r       0    n/a
stack pads, ECO 1      0c526f8  ECO, sign-off  +6.3      0         +3.8       n/a       0    n/a
whole-die, bank        d1d852b  GDS, sign-off  +24.1     0         +2.3       n/r       0    5,516
whole-die, top         d1d852b  GDS, sign-off  +7.4      0         +3.8       n/r       0    n/a
whole-die, ECO 1       d1d852b  ECO, sign-off  +6.3      0         +3.8       n/a       0    n/a
=====================  =======  =============  ========  ========  =========  ========  ===  ==========

Sign-off rows give the sign-off command's slack figures and the others the
flow's, except the first top's setup figure (marked with a star), which is the
flow's: its sign-off slack check passed without a recorded figure. Areas are
the flow's cells, taps and macros of the partition. Layouts marked n/c were
built from a working tree that was not committed as such; the record says how
each differed from the commit that followed. The clock-trunk rows give the
flow's own slacks on its extraction (hold at FF), and attempts 2 and 3 have no
recorded slack. Partial rows ran only some of the sign-off checks, and n/r
marks one not run.
The rows of the return order (``return-hold.rst``) are the layouts of the
first mend's RTL, a second top of that RTL with the post-route mouth gate
repair, and two builds of the return owner's RTL, the second with the clock
tree mends and ECO 1's setup repair.
The records on return slots (``return-slots.rst``) and on mutants
(``bench-mutants.rst``) cover changes found by the coverage and mutation
runs, with no layout, and ``compare-1.1-1.2.rst`` the lockstep comparison
of the release 1.1 and 1.2 RTL, and ``scan-order-trial.rst`` where the hold buffers
sit and a trial of scan order by leaf clock. ``scan-order.rst`` has the scan
order after the clock tree as the flow now builds it, with the hold buffers
by stage at both levels. ``skew-rule.rst`` has the partition-port skew rule written from the budgets,
``budget-variation-trial.rst`` the trial of budgets with a clock variation
term, ``spine-congestion-and-taps.rst`` the causes of the spine's overflow
and of the skew misses that followed it, and ``flat-timing-release-1.1.rst``
the flat timing excerpt of release 1.1 (``flat-timing-release-1.1-first-candidate.rst``
for its first candidate) and ``flat-timing-release-1.2.rst`` that of release
1.2 (``flat-timing-release-1.2-first-candidate.rst`` and
``flat-timing-release-1.2-second-candidate.rst`` for its first two candidates). ``idle-power-release-1.1.rst`` and its ``.json`` have the idle bench on
a rebuild of release 1.1, the baseline of the idle power target. ``own-checks-first-pass.rst`` and ``own-checks-second-pass.rst`` have the
scan shift, flat timing, skew and Vt results. ``scan-balance.rst`` has the
chain lengths before and after the top's flops were shared out.
``eco-hold-repair.rst`` has the ECO stage alone on release 1.2's routed
layouts with the hold repair that pads only the endpoints that miss, whose
rows give the flow's hold at FF on the extraction. ``release-1.3.rst`` is the record of release 1.3, with
``flat-timing-release-1.3.rst``, its clock latency by segment
(``release-1.3-clock.txt``) and its hold buffers by stage and class with the
flow's hold optimism (``release-1.3-hold.txt``); its trial rows are layouts
of the top on commits that are not part of the release (section
"Attempts" of that record).
``base-1.4-development.rst`` has the development layouts of release 1.4's
base and ECO 1 (rows "1.4 dev"; overflow is over the adjusted capacity at
global route, with free tracks on every such edge), and ``trunk-rule.rst``
the routing rules tried on the clock trunk.
``pipeline-model-cut.rst`` has the runs that cut the bank pipeline model's
two-sample run to fit the model time limit, with no layout.
``whole-die-drc.rst`` has the faults that the whole-die design rule check
found outside the sign-off command's windows on the layouts of b7e9b70, the
grid's changes that remove them and the sign-off of the changed layouts (rows
"stack pads"; their DRC column is the sign-off command's, in its windows, and
the record gives the whole-die check's).
``whole-die-signoff.rst`` has the whole-die check with V1's enclosure
statements run flat in tiles, and the ``make signoff`` on a fresh clone of
d1d852b in which every level and every own script passed, that check
included (rows "whole-die"; the same layouts as "stack pads", and the DRC
column is again the sign-off command's).
