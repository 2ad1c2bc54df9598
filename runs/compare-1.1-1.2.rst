Release 1.1 against release 1.2 in lockstep
===========================================

Release 1.2 gates the clocks of registers that hold their value and is meant
to change no function. Each netlist is proven equal to its own RTL with the
gates taken as enables, but nothing compared the two releases' RTL, which the
plan review lists as G13. ``make compare`` now runs the release 1.1 RTL
(commit b074ad8, taken from git at run time and renamed) in lockstep with the
current RTL, at the partition and at the top, from one random stimulus. The
RTL of commit 26b4cef, where it ran, is that of release 1.2 (31291ee).

The rule is the interface note's. Every control output (valids, credits,
readys, ``wb_last``) must match in every cycle, and every data output must
match in each cycle in which its valid is set, since a gated data register
may hold its last value between valids (plan review G11). The environment's
credits and readies follow the release 1.1 copy, and any divergence of the
other is a mismatch. An unknown control output in either copy also fails.

What was run
------------

``make compare`` at commit 26b4cef, five seeds of 100,000 cycles at each
level, in the four-state simulator with 4 threads, then the three mutants of
``tests/cases/compare``. The whole target took 32 s::

  COMPARE PASS rop_bank seed 1: 100325 cycles, transfers compared: op 51349, op_credit 51298, ret 19039, drain 8519 in 0.5 s
  COMPARE PASS bytom_rop seed 1: 101688 cycles, transfers compared: frag 14156, load 4767, ret 8944, wb 17792, tex_out 54288, partition op 110278, partition ret 8969, partition drain 74752 in 4.4 s

=========  =====  ===================================  =========
level      seeds  transfers compared, per seed         verdict
=========  =====  ===================================  =========
rop_bank   1-5    48,916 to 52,567 ops, 18,879 to      PASS
                  20,405 returns, 6,746 to 8,879
                  drain beats
bytom_rop  1-5    12,466 to 16,573 fragments, 2,443    PASS
                  to 6,106 loads, 7,885 to 10,227
                  returns, 15,616 to 19,584
                  writebacks, 46,822 to 56,095
                  texture beats
=========  =====  ===================================  =========

The partition bench sends every opcode (seed 1: from 70 drains to 23,083
writes), 16,059 operations on the pixel of the one before, 694 combines and
9,718 log appends, with the merge window full for 22,308 cycles, returns
stalled for 38,980 and 21 resets in traffic. The top bench adds every tile
mode (39 clear, 17 load, 6 keep), both resolve modes, malformed opcodes,
empty atomics and 5 resets, and also holds each of the eight partitions'
ports to the same rule inside the top.

No output differed between the releases, not even data without its valid.
Inside the top, release 1.2's crossbar holds a partition's ``op_data``
between valids (660,988 partition cycles of seed 1 differ, none with
``op_valid`` set), which the interface note allows.

Longer runs also passed: partition seeds 6 to 25 at 300,000 cycles and top
seeds 6 to 15 at 300,000 cycles.

Failing once
------------

Each mutant changes one gate enable in a copy of the current RTL, and the
comparison must fail on it::

  COMPARE MISMATCH cycle 1347 ret_data: release 1.1 5dd9d88f0678, release 1.2 5dd997fcd72a
  PASS mutant bank/sram_data_next_read: the comparison fails on it
  COMPARE MISMATCH cycle 20 op_credit: release 1.1 1, release 1.2 X
  PASS mutant bank/window_entry_valid_only: the comparison fails on it
  COMPARE MISMATCH cycle 8 tex_out_data: release 1.1 ce1383ab..., release 1.2 xxxxxxxx...
  PASS mutant top/texture_stage2_late: the comparison fails on it

A missing input, a compile error, a time-out, a wrong release 1.1 revision
and a run that sees no transfer on an interface each fail the target too.

What this does not show
-----------------------

* It is random simulation, not a proof. A difference that needs a sequence
  these benches never make would pass.
* Only functional mode ran (``scan_en`` low).
* It needs the repository's history (``git archive b074ad8``), so it is not
  part of CI, whose checkout may not carry it. It runs in about half a
  minute from any full clone.
