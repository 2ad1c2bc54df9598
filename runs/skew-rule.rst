Partition-port skew rule from the budgets
=========================================

The partition budgets count from the partition's mean register arrival, and
their minimum delays carried 15 ps of skew in release 1.0. ``make top-skew`` had
held the top registers on each partition's port paths within 10 ps of each
other together with the partition's boundary registers. That counted the
partition's own boundary spread (7.1 ps at SS) a second time (plan review
T2), and it missed 10 ps in all five layouts tried.

The skew script (``scripts/check_port_skew.tcl``) now takes each partition's
mean arrival at the top (the arrival at its clock pin plus the mean insertion
delay of its flops from the partition's own check at the same corner) and
holds every top flop that launches into a data port of the partition, or
captures from one, within the budgets' skew of it, early or late. ``make
top-skew`` reads the skew from the partition budgets (``budget_skew`` in
``constraints/rop_bank/budgets.sdc``, 15 ps) unless ``TOP_SKEW_BUDGET_PS`` is
given. Minimum delays with another 15 ps of clock variation were tried and
not taken (run record "Budgets with clock variation"), and the skew script
would not count that term. The old spread is printed beside each partition's line. The
specification's section "Skew and flat timing" gives the rule, and plan
review rows U1 to U6 its review.

On release 1.0
--------------

The new script on the release 1.0 layout (top and partition layout 3 of
7849e78, release build), with the budgets' 15 ps::

  slow     partition u_bank0: mean arrival 528.9 ps, 100 launch registers -10.9 to -1.2 ps,
           875 capture registers -7.2 to +1.1 ps from it, farthest -10.9 ps at
           g_mouth[0].u_mouth.u_xbar.op_data[36]$_DFF_P_ (budget skew 15.0) ok;
           plan's spread with the boundary registers 14.9 ps
  slow     PASS
  typical  PASS
  fast     PASS

=========  ==============================  =======================================
corner     farthest from a partition mean  old spread with the boundary registers
=========  ==============================  =======================================
SS         10.9 ps (``u_bank0``)           10.0 to 14.9 ps
TT         7.9 ps (``u_bank0``)            8.9 to 12.6 ps
FF         6.7 ps (``u_bank6``)            8.8 to 11.0 ps
=========  ==============================  =======================================

The same run with a skew of 5 ps, as a bad input, fails 18 of the 24
partition lines (all eight at SS) and every corner, and exits 1::

  slow     partition u_bank0: mean arrival 528.9 ps, ... farthest -10.9 ps at
           g_mouth[0].u_mouth.u_xbar.op_data[36]$_DFF_P_ (budget skew 5.0) FAIL; ...
  fast     FAIL

On the release 1.1 candidate
----------------------------

The release run of 150ff0b, whose top has its taps balanced after the tree
(commit 99794d3), gave::

  slow     partition u_bank0: mean arrival 568.5 ps, 100 launch registers -0.1 to +14.4 ps,
           875 capture registers -1.0 to +5.6 ps from it, farthest +14.4 ps at
           g_mouth[0].u_mouth.u_xbar.op_data[50]$_DFF_P_ (budget skew 15.0) ok;
           plan's spread with the boundary registers 17.8 ps
  slow     PASS
  typical  PASS
  fast     PASS

=========  ==============================  =======================================
corner     farthest from a partition mean  old spread with the boundary registers
=========  ==============================  =======================================
SS         14.4 ps (``u_bank0``)           13.7 to 17.8 ps
TT         13.3 ps (``u_bank0``)           13.4 to 17.1 ps
FF         12.5 ps (``u_bank0``)           12.9 to 16.5 ps
=========  ==============================  =======================================

The rule passes, and ``mouth-register-skew`` leaves ``signoff/pending``. With a
skew of 5 ps the same run fails all 24 partition lines and make exits with
status 2. Before the taps were balanced, one rebuild of the top on a trial
partition layout had the taps' mean flop arrivals 25 ps apart at SS, and the rule
failed six partitions there, the farthest register 27.5 ps from its
partition's mean (working tree, not committed as such).
