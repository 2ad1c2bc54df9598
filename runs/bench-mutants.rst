Mutants at the top level and their answer
==========================================

Sign-off runs ``--only coverage,mutants`` on both levels, bench of 7d79077
(before) and 307cb7c (after), RTL of 7fc7332.

The first top-level run caught 25 of 30 mutants, one short of the bar. Every
survivor sat in the combining logic of one bank (return-slot tags, prefixes
and samples, an XOR lane of the combine ALU, a combined op's return slot).
Probing the old runs showed only 0 to 8 combines per bank, because the
contention rounds mixed opcodes, and the first different opcode sends a
pixel's later work to the log. BLEND_ADD and WRITE never combined at all.

The bench now runs a combining sweep on every bank at the end of
``test=hazards`` and on two random banks in each ``test=random`` run: a
pressure pixel fills the bank's return space, then every commutative opcode
(twice, in shuffled order), wide operands and random masks go to a target
pixel, with order-dependent operations queued behind an accumulator so that
the log fills and replays, and tile loads and clears land during a replay so
that WRITE operations combine. The tile then ends in sample mode, so every
sample is compared with the serial model.

==================================  ===========  ===========
figure                              before       after
==================================  ===========  ===========
top mutants, all modules            25 of 30     28 of 30
top mutants, control logic          16 of 20     17 of 20
partition mutants, all modules      27 of 30     29 of 30
partition mutants, control logic    14 of 20     14 of 20
top lines / branches                pass         99.8% / 99.5%
partition lines / branches          pass         100% / 100%
all twelve runs, simulated          about 3 s    about 5 s
==================================  ===========  ===========

Survivors that remain
---------------------

These are listed as weaknesses of the bench. Each was read against the RTL,
and none could be seen at an output in any cycle by the tests we could
write:

- A tag bit of return beat 1 in a bank's return queue, which reaches the
  output only when beat 1 is valid and beat 0 is not. Return slots fill from
  slot 0 up, so that never happens.
- Extra data-SRAM reads while a DRAIN waits in match. No op uses the read
  data in those cycles.
- Slot tag, prefix and sample of slots 1 and 2 written when an accumulator
  starts. A higher slot becomes valid only through a combine that rewrites
  them on the same edge.
- The execute mask loaded with nothing issued, a slot-valid vector not
  cleared on grant, and drain output data changing while its valid is low.
  Each is read only under a valid that excludes the change.
- A drain register that loses its reset clears itself on the second reset
  edge, inside the minimum reset of 8 edges.
- The window's round-robin grant stuck at a fixed priority. Per-pixel order
  holds whatever the arbiter picks, and the specification gives no fairness
  bound to test.
- The log-room compare at 63 reserved words. It is reachable in principle,
  but the bench could not hold the log head long enough to fill the log,
  because the top limits returning atomics to about the bank's own return
  rate. This one was a real gap of the bench, and the next section closes it.

The partition's control figure is exactly at its bar (70%).

Held reads and the full log
---------------------------

Sign-off runs ``--only bench,coverage,mutants`` on both levels, bench and RTL
of 36b2dbf (before) and the bench with ``test=held_read`` and the full log
(after). The top's draw at this RTL differs from the one above.

The partition's log-room survivor inverts bit 2 of the reserved count in the
room compare. It stops appends at 59 words and lets a compare-and-swap in at
63, which overflows the 64-word log SRAM. Only a pixel's accumulator with four
return slots holds the log head for long, because it waits for an empty return
queue, and single returns from other pixels keep the queue from emptying.
``log_fill`` sends 40 log operations, each behind four single returns, and no
bank's log went past 40 reserved words. A new step at the end of
``test=hazards`` sends one source-over per single return in two banks:

- 60 source-overs leave 58 words reserved, since the head and the SRAM's
  output register hold two,
- a compare-and-swap brings the log to 60, stepping over 59,
- three source-overs bring it to 63, and a compare-and-swap follows directly.

That compare-and-swap waits in match for 7 cycles in each bank. With the
mutant it is appended, overwrites the oldest word in the SRAM, and ``test=hazards`` fails on a
wrong return and then on the watchdog.

``test=held_read`` builds S2 of the plan review. In each of 44 rounds 20
returning adds on distinct pixels of one bank outrun its return credits and
fill the window, and a source-over on the pixel of an earlier add follows the
add at a swept place. In 12 rounds ``ret_ready`` is held low through the
burst. An OR of zero returns the source-over's result, and the tile ends in
sample mode. In the RTL the first read is made as an op enters match, so in
the review's own order, with the source-over behind the waiting op, the read
already comes after the add's write. The order that needs the repeated read is
the source-over itself waiting in match while the add's entry frees. A monitor
bound into every bank counts both, and the run fails if either is missing:

.. code-block:: text

   bench: bytom_rop_tb.dut.u_bank2.u_monitor: cycle after edge 1302, opcode 2 on pixel 28 waits in match on a full window while entry 0 of the next op's pixel 20 frees
   bench: bytom_rop_tb.dut.u_bank5.u_monitor: cycle after edge 1512, opcode 1 on pixel 107 held in match while its entry 2 frees (first read at edge 1511, last write at edge 1512)
   bench: bank monitor: 4 held reads, 4 entries freed ahead, 0 compare-and-swaps at the log limit

A copy of the RTL whose read port reads only as an op enters match fails the
run at the first checked result (edge 1541, an OR return of a2ffffff against
dcffe8ff). The monitor reaches inside the banks, which a sign-off bench may
not, and the bench also runs on netlists, so design.json leaves it out and the
sign-off runs check results only. ``tb/bench.f`` adds it for the project's
own simulation targets, where the counts are checked.

The bench stays at twelve runs, so ``test=malformed`` now also runs the
empty-coverage case, which had a run of its own.

==================================  ===============  ===============
figure                              before           after
==================================  ===============  ===============
top mutants, all modules            27 of 30         27 of 30
top mutants, control logic          17 of 20         17 of 20
partition mutants, all modules      29 of 30         30 of 30
partition mutants, control logic    14 of 20         14 of 20
top lines / branches                99.8% / 99.5%    99.8% / 99.5%
partition lines / branches          100% / 100%      100% / 100%
all twelve runs, simulated          about 5 s        about 6 s
==================================  ===============  ===============

The log-room survivor is caught. The partition's control survivors are the
six listed above (extra reads, the execute mask, the slot-valid vector, the
round-robin grant and the two drain registers), so that figure is still at its
bar. The top draws the same survivors as before, among them one not listed
above, the reset of the load beat counter, which every load begin clears
again.
