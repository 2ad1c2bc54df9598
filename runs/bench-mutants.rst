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

Log head turns and the partition's last survivors
-------------------------------------------------

Sign-off runs ``--only mutants`` on both levels, RTL of 79c5128, bench of
79c5128 (before) and the bench with the log-head rounds below (after). The
draw is the same in both. The partition's six control survivors are the six
listed above. We applied each change to a copy of the RTL outside the
repository and ran all twelve runs against it with a trace of every top port
and every partition port, compared cycle by cycle with the unchanged RTL
(92,224 cycles over the twelve runs).

The round-robin survivor holds ``4'(k) >= pointer_q`` at 1 for k = 2, so entry 2
takes part in the first pass of the arbiter whatever the pointer says and
wins over entries 3 to 5 and the log head. The specification makes the
scheduler a round-robin arbiter over the entries and the head, so a head with
return space is granted within one turn, however often an entry asks. A blend
add stream on one pixel, taken at one op a cycle, keeps that pixel's
accumulator asking in every cycle from the first cycle in which the head takes
the execute slot. With entry 2 favoured, exchanges that wait in the log of
another pixel in the same bank then wait until the stream ends, while round
robin lets them out at the return rate.

``test=atomics`` now ends with five rounds on one bank each. Twelve exchanges
on a holder pixel use up the return space, so part of them wait in the log.
Zero to three more holders take one exchange each, which goes straight to the
log and keeps its entry, so the 256-op blend add stream that follows lands in
entry 1, 2, 3 or 4. In the first round one blend on the stream pixel comes
ahead of the holder, so the stream lands in entry 0. Every exchange must return
before the stream's last fragment is taken. A round in which no exchange
returns later than the isolated atomic latency after the stream's first
fragment fails too, since the case was not reached. On the unchanged RTL the
last exchange returns 19 to 23 edges into a stream of 256:

.. code-block:: text

   bench: bank 3, 2 log pixels: 13 exchanges, 6 executed behind the first stream op, the last returned at edge 2681, stream taken from edge 2660 to 2915 at 1.000 a cycle
   bench: bank 6, 4 log pixels: 15 exchanges, 7 executed behind the first stream op, the last returned at edge 3266, stream taken from edge 3243 to 3498 at 1.000 a cycle

The drawn copy fails ``test=atomics`` and passes the other eleven runs. Copies
with another entry favoured, run on ``test=atomics``, fail each in the round
whose stream lands in that entry:

=========================  ================================================================
RTL copy                   first failure
=========================  ================================================================
entry 2 favoured (drawn)   bank 3: exchange 034c returned at edge 2927, stream ended at 2915
entry 0 favoured           bank 7: exchange 0134 returned at edge 2348, stream ended at 2336
entry 1 favoured           bank 0: exchange 0240 returned at edge 2637, stream ended at 2625
entry 3 favoured           bank 4: exchange 0459 returned at edge 3218, stream ended at 3206
entry 4 favoured           bank 6: exchange 0568 returned at edge 3510, stream ended at 3498
entry 5 favoured           passes
fixed priority, all k      bank 7: exchange 0134 returned at edge 2348, stream ended at 2336
=========================  ================================================================

Entry 5 is left out because a fifth holder would fill the window, and a full
window stops match, so the stream would not ask in every cycle.

.. code-block:: text

   before: 70 % (at least 70), 14 of 20 caught (1 others proved equivalent)
   after:  75 % (at least 70), 15 of 20 caught (1 others proved equivalent)
   103,control,caught,test=atomics,"rtl/bank/rop_merge_window.sv:261: '4'(k) >= pointer_q' stuck at 1, in the logic of u_window.grant"

==================================  ===============  ===============
figure                              before           after
==================================  ===============  ===============
top mutants, all modules            28 of 30         28 of 30
top mutants, control logic          17 of 20         17 of 20
partition mutants, all modules      30 of 30         30 of 30
partition mutants, control logic    14 of 20         15 of 20
all twelve runs, cycles             90,769           92,224
all twelve runs, simulated          about 6 s        about 6 s
==================================  ===============  ===============

The top's runs before and after leave the same five survivors (a beat-1 tag
bit of the return queue, extra reads while a drain waits, and slot tag, prefix
and sample of slot 1 written when an accumulator starts), all read above as
not observable. The bench and design checks pass on both levels with the new
rounds (``--only lock,design,bench``), with ``atomic_latency_cycles`` still
10, and the project's own build of all twelve runs passes. In the four-state
simulator only ``test=atomics`` was run, from X and from a random start, and
it passes. Coverage and the gate-level runs were not repeated.

Survivors that remain
~~~~~~~~~~~~~~~~~~~~~

None of these changed a top port in any cycle of the twelve traced runs, and
the first three changed no partition port either:

- Data-SRAM reads on an edge at which match empties with no op behind it
  (``candidate_valid`` held at 1 in the read enable). The next op that enters
  match reads its own pixel, and no fill, old value or drain beat takes the
  read data of such an edge.
- The execute mask loaded on every edge. It differs only while the execute
  register holds no command, and the result is then neither written nor
  forwarded.
- Entry 2's slot-valid vector not cleared on grant. Every reader of the
  vector also needs a pending accumulator, and a new accumulator writes the
  vector on the edge that sets it pending.
- The drain read flag without its reset, and drain data loaded on every edge.
  Both change ``drain_data`` of the partition only while ``drain_valid`` is 0
  (in 4,052 and 417,201 partition port cycles of the traces). The mouth takes a drain pixel only
  with its valid, and the interface gives ``drain_data`` no value outside a
  beat, so no check of the specification can see either. A bench of the
  partition alone would see them only by holding ``drain_data`` to a rule
  that the specification does not make.

Return owner survivors
----------------------

Sign-off runs ``--only mutants`` on the top, RTL of df74a06 (the return owner),
bench of 6a888f3 (before) and the bench with the checks below (after). Four of
the five survivors sit in the merge window's return owner, each in one bank.
We read each change as Yosys reads it, because the sign-off text names the
signal whose logic holds the changed cell, and that cell can feed fewer
signals than the source line:

======  =====  ==========================================================  ==========================================
number  bank   change as drawn                                             effect
======  =====  ==========================================================  ==========================================
4       7      tag bit 3 of return beat 1 inverted where the queue picks   none (below)
               its first new beat
5       7      wrap-around pass, the log head's condition stuck at 0, in   none (below)
               the owner index's multiplexer only
91      0      wrap-around pass, entry 3's condition inverted              a short entry 3 never owns places alone,
                                                                           and entry 3 is taken as owner while no
                                                                           requester is short
102     2      first pass, the log head always seen short                  the head is taken as owner while no
                                                                           requester is short
105     5      the log head never counted short                            the head never owns places
======  =====  ==========================================================  ==========================================

With 91 or 102 an idle bank takes an owner in every other cycle and releases
it in the next, and a returning operation in match does not go direct while an
owner stands. An isolated atomic on that bank then returns in 11 cycles in
every other phase. That is still within the limit of 12, which was all the
bench checked. Under single returns 91 also starves a short accumulator in
entry 3, or one whose turn must wrap past it. 102 costs a wrapping owner two
cycles and gives the head one place ahead of it, but no wait grows. With 105
the exchange at the log head waits behind every owner, and it starves once
some accumulator is short whenever the owner changes. The bench's single case
of that kind ran on bank 6 only, with one group every four steps, which leaves
gaps in which the head gets its place.

The atomics run now adds:

- Every isolated atomic must return in exactly the 10 cycles of the
  specification's latency table. Each bank then gets two more, with a random
  commutative opcode and sample, one edge apart in phase.
- On every bank, three ADDs on one sample amid single UMAX returns on other
  pixels of the bank, with the stream running 200 edges past the last ADD.
- On every bank, 14 exchanges and then 50 steps of two-ADD groups on pixels
  5 to 7, one group a step. Each exchange must return before the last group
  op is taken.

Each change was applied to a scratch copy of the RTL, switched on in
its own bank by a plusarg, and the bench was built without the bank monitor
as sign-off builds it, and run with ``+verilator+rand+reset+1``. The
unchanged copy passes all twelve runs. The three owner changes and the
broader reading of 5 fail the atomics run, and 4 and 5 as drawn pass:

=============================  ===============================================================================
RTL copy                       first failure in ``test=atomics``
=============================  ===============================================================================
91, bank 0                     ``isolated SMIN returned after 11 cycles, not 10`` (edge 799), then
                               ``isolated OR on bank 0 returned after 11 cycles, not 10`` and three UMAX
                               returns of the bank 0 stream late by 200 edges (worst wait 329 edges)
102, bank 2                    ``isolated XOR returned after 11 cycles, not 10`` (edge 1247), then
                               ``isolated UMIN on bank 2 returned after 11 cycles, not 10``
105, bank 5                    ``XCHG ... tag=56d1 taken at edge 43176 has not returned after 200 edges``, then
                               ``XCHG 56d1 on bank 5 returned at edge 43398, once the last group op was taken
                               at edge 43365`` (worst wait 222 edges)
wrap-around pass never         ``UMAX ... tag=5873 taken at edge 44027 has not returned after 200 edges``, then
picks, bank 7                  ``ADD 588a on bank 7 returned at edge 44312, once the UMAX stream had ended at
                               edge 44278`` (worst wait 281 edges)
4, 5 as drawn                  pass
=============================  ===============================================================================

The first line of 91 and 102 comes from the opcode sweep, whose banks are
random, and the per-bank pair fails on the bank with the change. With
each change moved to each of the eight banks in turn, all 32 copies fail the
atomics run. On the unchanged RTL the new cases wait at most 46 edges (34 to
46 amid UMAX, 42 behind the groups), and the worst of the whole run stays 66
edges, from the mixed groups on bank 1.

The sign-off command, run again with the new bench (582 s on 4 cores), finds
the same draw and catches all three owner changes in ``test=atomics``. The
figures before are those of the draw's ``mutants.csv``:

.. code-block:: text

   after: 93.333 % (at least 85), 28 of 30 caught (3 others proved equivalent)
          100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
   91,control,caught,test=atomics,"rtl/bank/rop_merge_window.sv:299: '!owner_found && return_short[k]' inverted, in the logic of u_bank0.u_window.owner_next"

==================================  ===============  ===============
figure                              before           after
==================================  ===============  ===============
top mutants, all modules            28 of 30         28 of 30
top mutants, control logic          17 of 20         20 of 20
``test=atomics``, cycles            40,039           45,142
``test=atomics``, simulated         1.31 s           1.47 s
worst return wait                   66 edges         66 edges
``atomic_latency_cycles``           10               10
==================================  ===============  ===============

Times are medians of six runs of each build on one loaded machine. The
project's own build of all twelve runs passes but for the listed
``test=hazards`` miss, in Verilator and in the four-state simulator, and the
atomics run also passes from a random start. The ECO 1 copy's twelve runs
give the same result, with ``LOAD`` isolated at 10 cycles, and both of its
bench bad inputs still fail the atomics run.

Survivors that remain
~~~~~~~~~~~~~~~~~~~~~

- 4 inverts tag bit 3 of return beat 1 where the queue picks the first new
  beat for its output register. Beat 1 is picked only when it is valid and
  beat 0 is not. Slot vectors are set to slot 0 alone (or none) when an
  accumulator starts, gain their lowest free slot on a combine and clear on
  the grant, and the head and the direct path bring slot 0 alone, so slot 0
  is valid whenever any slot is. No port input reaches the change.
- 5 changes the log head's condition of the wrap-around pass only where it
  loads the owner index, and the owner vector and the found flag keep the
  real condition. That pass reaches a short head with nothing found only if
  the first pass skipped it, which needs a start above 6. The start is reset
  to 0 and loaded only with 0 or an index of 0 to 5 plus one, so the first
  pass always takes a short head, and no port input reaches the change. Its
  proof needs that bound on the start, and was left undecided. The broader
  reading, a wrap-around pass that never picks, is a real fault, and the
  UMAX case catches it on every bank.

In the scratch copy a print on any cycle with beat 1 valid without beat 0, or
with a short head and a start above 6, stayed silent in all twelve runs on
every bank.
