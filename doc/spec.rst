Bytom-ROP specification
=======================

Bytom-ROP is the blend and atomic combiner that sits beside each shader core
of a mobile tile-based GPU. It takes one coarse fragment per cycle from the
shader core, spreads its four pixels over eight tile-bank partitions, combines
commutative operations before they reach the SRAMs, returns old values of
atomics, and at tile end streams the resolved tile east. We build it in ASAP7
at 1.125 GHz (889 ps) with one clock domain and two levels of hierarchy.

=========  ==============  ==========================  ==========================  ===============
Level      Module          Instances                   Plan's estimate             Trial synthesis
=========  ==============  ==========================  ==========================  ===============
top        ``bytom_rop``   1                           17,000 cells of its own     37,453 cells
partition  ``rop_bank``    ``u_bank0`` to ``u_bank7``  25,000 cells and 3 SRAMs    37,057 cells
=========  ==============  ==========================  ==========================  ===============

By the plan's estimates the whole block is about 217,000 cells and 24 SRAM
macros. The trial syntheses give about 334,000, and the sizes derived below
show both where they differ. The partition is hardened once and placed eight
times. What is seen at the ports, the packet formats, the arithmetic and
every ordering rule are given in the Bytom-ROP interface note, and this note
does not repeat them.

Function
--------

A fragment covers a 2x2-pixel footprint of a 32x32-pixel tile with 16 sample
bits (4x MSAA), and carries an opcode, a 32-bit operand and a 16-bit tag.
Configuration and tile control arrive on the same 96-bit link as in-band
packets. The opcodes fall into two classes:

* Commutative operations (saturating RGBA8 add blend, atomic add, signed and
  unsigned min and max, and, or, xor). When one must wait for earlier work on
  its pixel, it combines per sample into that pixel's merge-window entry, so
  no SRAM access is spent on it.
* Order-dependent operations (premultiplied source-over blend,
  compare-and-swap, exchange). When one must wait, it goes to the operation
  log and is applied in arrival order.

Every operation on a pixel takes effect in arrival order, and combining must
give the same final values and the same returned values as that serial
order. Pixels are interleaved over the eight banks by a hash of their
address, so the four pixels of a footprint always reach four different banks,
and a stream of full-coverage footprints can run at one per cycle.

Top pipeline
------------

Packets pass the west end in order, one per cycle. Each fragment is expanded
into up to four pixel operations that travel east along the spine to the
bank mouths, and each mouth drives the op port of its bank. Returns travel
back west, and drained pixels are resolved at the mouths and travel east to
the writeback port. No repeater stage is used on the spine.

#. Ingress (``rop_ingress``). A port register captures ``frag_data`` in every
   cycle in which ``frag_ready`` is 1, backed by a two-entry skid buffer that
   is bypassed when empty.
   ``frag_ready`` is a flop that is 1 only while there is room for the packet
   in the port register and one more.
#. Decode and dispatch (``rop_decode``, ``rop_issue``). Decode, expansion and
   the bank hash take one cycle into the dispatch register. A footprint is
   sent whole, and only when every bank it needs has an op credit. A returning
   atomic also reserves one of the 16 slots of the return FIFO when it is
   sent, so ``ret_ready`` at 0 stalls ingress and never a bank. The four
   pixels of a footprint share one index in their banks, so the spine carries
   one common operation (opcode, index, tag, operand, compare) and, for each
   of the four lanes, a valid, a bank number, a mask and the return bit. A
   broadcast flag marks tile writes and drains for every bank.
#. Crossbar (``rop_xbar``). At each mouth the lane for that bank is selected
   into the mouth op register, which drives ``op_valid`` and ``op_data``.
#. Returns (``rop_mouth``, ``rop_return_fifo``). Each mouth has one return
   register and frees a return slot with one pulse for every beat it
   captures. At the west end every mouth's return lands in a landing
   register, and the return FIFO writes up to eight of them per cycle into
   consecutive entries. The write side never waits on ``ret_ready``, so a
   mouth never holds a return. Returns landing together are written lowest
   bank first.
#. Tile sequencer (``rop_tile``). Packets are consumed only while no tile
   phase runs. A clear sends 128 broadcast ``WRITE`` operations, one per cycle
   while every bank has an op credit. A load waits until all op credits are
   back, then hands the op ports to ``rop_load`` at the east end, which keeps
   its own eight credit counters and turns each beat into a broadcast
   ``WRITE``. A tile end is consumed once the previous writeback has left and
   every bank has a credit, captures the resolve mode and broadcasts
   ``DRAIN``. The next packet waits until every mouth has counted 128 drain
   beats.
#. Drain and resolve (``rop_resolver``, ``rop_writeback``). Each mouth has
   five drain slots of 128 bits and a two-stage resolver. The first stage
   registers a pixel from a slot, or straight from the bank port when the
   slots are empty. The second stage compresses the four samples of each
   channel with two rows of full adders and adds with the rounding
   constant. In sample mode the resolver passes one sample per cycle. The
   slot under the write pointer loads the bank port on every edge while the
   buffer is not full and the tile drains, so the bank's ``drain_valid``
   drives no data enables, and the mouth's return register loads every cycle
   for the same reason. A drain window flag in each mouth is set by the
   ``DRAIN`` operation that leaves its op register for the bank, cycles
   before the first beat can return, and cleared by the tile's last beat.
   The resolver's first stage loads only while a pixel may arrive (the
   window, or pixels still in the slots), so neither holds a clock between
   tiles. The 32-bit lanes
   go east into a four-entry FIFO per lane, and the east end assembles them
   into ``wb_data``.
#. Texture pipe (``rop_texture_pipe``). Two register stages with no reset.
   Stage 1 loads ``tex_in_data`` through a data select on ``tex_in_valid``,
   since a port may not enable a clock gate, and stage 2 sits behind a clock
   gate enabled by stage 1's valid.

Credit loops
~~~~~~~~~~~~

================================  =======  ===============================================
Loop                              Depth    Round trip, uncontended
================================  =======  ===============================================
op credit, per bank (west)        8        6 cycles: dispatch, mouth, bank port, credit
                                           flop, mouth, counter, usable again
op credit, during a load (east)   8        6 cycles, the same path to ``rop_load``
return FIFO reservation           16       about 9 cycles, from dispatch until one edge after
                                           the beat enters the ``ret_data`` register
return slots at the mouth         2        about 4 cycles, counted in the bank
drain slots at the mouth          5        5 cycles in average mode, 6 in sample mode
writeback lane FIFO, per lane     4        4 cycles
================================  =======  ===============================================

The op, reservation and writeback loops cover their round trips at one
transfer per cycle. The return slots and the drain slots do not, by choice.
With 2 return slots a bank returns at most about one beat every two cycles,
so a stream of returning atomics on one footprint, which sends every return to
the same bank, runs at about 0.5 footprints per cycle. While such a bank
waits for return space its window combines the commutative operations and its
log holds the order-dependent ones, which is the work that the window and the
log exist for. With 4 slots the return path could never back up, and no input
reached the window's combining or the log (see the run record on return
slots).

The bank spends four cycles of the drain loop in its own registers and the
mouth's credit comes from a flop, so the shortest loop is five cycles. Five
slots therefore give one pixel per cycle, and an average-mode writeback runs
at one beat (256 bits) per cycle, measured at 1.000 by the bench
(``writeback_rate``). In average mode a pixel that finds the slots empty goes
straight to the resolver and frees its credit on that edge. In sample mode
four beats leave for every pixel, so the port itself is the limit there. The
time from a tile end until the link takes a packet in every cycle again
(``tile_turnaround_cycles``) follows the drain rate: about 140 cycles in
average mode and about 510 in sample mode, where the drain runs at the port's
four beats a pixel. A next tile that begins with a clear adds the clear. The
bench's workload, whose tiles begin with a clear, counts 272 cycles from a
tile end to the edge that takes the next tile's first fragment.

Reset
~~~~~

``rst_n`` enters at the west end and is sampled as data by ``rop_reset_sync``,
a two-flop synchronizer with no asynchronous clear, so assertion and release
are both synchronous. Its output feeds a registered fan-out with one more
stage per destination (ten registers, one for each mouth and its bank, one
for the west end and one for the east end). These copies must not be merged
in synthesis, because each is placed in its own region. No register in the
design has an asynchronous reset, which also suits the ASAP7 scan flops,
since they have none.

Each ready and each output valid is gated by the fan-out copy of its region,
the one that clears the registers behind it, so no handshake completes on an
edge that clears them. The synchronizer and the two fan-out stages take four
edges, so at the minimum length every top register is cleared on at least
eight edges. The partitions register their reset once more and are cleared
one edge later, on at least seven edges together with the top, so no credit
or return in flight between the levels survives. The first operation after a
reset reaches a bank port two edges after that bank has left reset. The
texture pipe takes no reset, because ``tex_in`` has no ready and a reset
would drop beats from a neighbor that was not reset.

Partition micro-architecture
----------------------------

The bank takes one pixel operation per cycle on its op port and executes one
pixel (four samples) per cycle. An operation normally executes in the cycle
right after its match, whatever its opcode and pixel, and takes the pixel's
current value from the merge window when earlier work on that pixel is still
in flight, or from the SRAMs otherwise. The accumulators, return slots and
log are used only when the execute slot is taken or return space is short.
Commutative work then combines per sample in its window entry, and the rest
waits in the log in arrival order. Under return back-pressure this is the
normal case. The two data SRAMs hold samples 0 and 1 and samples 2 and 3 of
the same pixel at the same address, so one read gives a whole pixel.

Pipeline
~~~~~~~~

Edges count from the edge ``t`` at which the port register samples
``op_valid`` = 1, for an operation that meets no stall.

=====  ===================================================================
Edge   Registers loaded
=====  ===================================================================
t      port register (``op_valid``, ``op_data``)
t+1    match register, from the port register when the op buffer is
       empty, else from the buffer head. The data SRAMs take the read
       address of that operation on this edge, and ``op_credit`` is high
       in the following cycle.
t+2    execute register and old value, registered SRAM data, window entry
       and log
t+3    result register and return output register (``ret_valid``)
t+4    SRAM write of the result, and the entry value
t+5    entry invalid, for an operation with nothing after it
=====  ===================================================================

An operation held in match reads its pixel again on every edge that it stays
there, so the SRAM data that it uses always comes from a read made at the
start of its last match cycle (S2 in the plan review).

Op buffer and credits
~~~~~~~~~~~~~~~~~~~~~

The port register loads on every edge and never holds. Behind it the op
buffer is a FIFO of ``OP_BUFFER_DEPTH`` operation words, which an operation
skips when the buffer is empty and match takes it on the same edge.
``op_credit`` is a registered pulse, high in the cycle after each edge at
which an operation enters match. Opcodes 14 and 15 also return their credit
and are dropped in match. The top never has more operations in flight to a
bank than it has credits, so the buffer cannot overflow, however long the
round trip. The RTL does not check this, and a top that sent more would
corrupt the buffer.

Match
~~~~~

The pixel comparison is made one cycle early. At each edge, every entry's
pixel as it will stand after the match edge (for the entry allocated on that
edge, the pixel of the operation that allocates it) is compared with the
pixel of the operation that enters match, and the result is registered
(``pixel_match_q``). In match the hit of entry i is only its valid flop ANDed
with ``pixel_match_q[i]``, and an entry freed at the match edge has its valid
at 0. Nothing bypasses the window registers, and a pixel has at most one
entry, so the hit vector is one-hot or zero. The testbench has no direct
check of the hit vector, so an error there shows only through wrong results.

Whether match advances is built from registers alone, because it selects the
SRAM read address (the drain index during a drain read, else the next
operation's pixel when match advances, else the pixel held in match). An
operation advances unless one of these holds, each set at the previous edge:

* no entry will be free in this cycle (``window_room_q`` is 0), even when the
  operation would hit,
* more than 62 words are reserved in the log, so an append of up to two words
  might not fit,
* the first word of a compare-and-swap is being written to the log, so its
  second word needs the write port in the next cycle,
* a ``DRAIN`` in match has not yet read its last pixel.

For an operation that advances, with E the entry that it hits, "earlier work"
is a pending accumulator or a non-zero log count in E. The execute slot is
free when the scheduler grants no other candidate in this cycle, and return
space means room in the return queue for this operation's return while no
short candidate owns the freed places. The first
case that applies is taken.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Case
     - Action
   * - opcode 14 or 15
     - dropped
   * - ``DRAIN``
     - held until the drain has read pixel 127, then dropped
   * - hit, and E has operations in the log
     - appended to the log
   * - no earlier work, execute slot free, return space
     - direct to execute, allocating an entry on a miss
   * - order-dependent (``BLEND_OVER``, ``XCHG``, ``CAS``)
     - appended to the log, allocating an entry on a miss
   * - combinable, miss
     - allocates an entry, whose accumulator holds it
   * - combinable, hit, and E has no pending accumulator or E's
       accumulator goes to execute in this cycle
     - the accumulator holds it alone
   * - combinable, hit, E's pending accumulator has the same opcode, and a
       return slot is free if it returns
     - combined into the accumulator
   * - otherwise
     - appended to the log

The combinable opcodes are the nine commutative ones and ``WRITE``, and an
accumulator takes only its own opcode, so ``WRITE`` combines only with
``WRITE``. A direct operation skips the log even when the log holds other
pixels' work, because order is kept per pixel only. The direct case is also
the plan's bypass of an empty log (R1), since an exchange or compare-and-swap
with no earlier work on its pixel executes in the cycle after match.

Window entry
~~~~~~~~~~~~

There are ``MERGE_DEPTH`` entries.

=====================  ========  ================================================
Field                  Bits      Use
=====================  ========  ================================================
valid                  1
pixel                  7         pixel index
value                  128       pixel value, current except while the entry's
                                 own result is in the execute or result register
acc_pending            1         the accumulator holds work not yet executed
acc_opcode             4
acc_mask               4         samples with an accumulated operand
acc                    4 x 32    accumulated operand of each sample
slot_valid             4         return slots in use, filled from slot 0 up
slot_tag               4 x 16
slot_sample            4 x 2     return sample of the slot's operation (the
                                 lowest set bit of its mask)
slot_prefix_valid      4         an earlier operation of the accumulator
                                 covered that sample
slot_prefix            4 x 32    accumulator of that sample before the merge
log_count              7         operations of this pixel in the log
=====================  ========  ================================================

Beside the entries the window keeps ``pixel_match_q``, the entry allocated at
the last edge (for its fill), ``window_room_q``, the return space flags and
the round-robin pointer.

Each sample covered by a new operation takes
``acc[s] = acc_mask[s] ? acc[s] op operand : operand`` (for ``WRITE``, the
later operand), and ``acc_mask`` gains the operation's mask. A returning
operation takes the lowest free slot with its tag, its return sample r and
the accumulator of r as it stood before the merge, valid when ``acc_mask[r]``
was set. At execute it returns ``old[r] op prefix``, or ``old[r]`` without a
prefix. Saturating blend add is associative for non-negative operands, so
combining gives the serial result. The entry value is filled from the
registered SRAM data on the edge after allocation and rewritten on the edge
after the result register holds the entry's result.

Scheduler and execute
~~~~~~~~~~~~~~~~~~~~~

During match the scheduler picks what executes in the next cycle. Its
candidates are every entry with a pending accumulator and return space for
its slots, and the log head when it is complete, its entry has no pending
accumulator and there is return space. A candidate that needs return places
and lacks them is short. One short candidate at a time owns the places that
the queue frees, and while an owner stands every other candidate that needs a
place waits and a returning operation in match does not go direct. The owner
is released on its grant, or when it no longer asks, and the next owner is
taken round robin over the short candidates, one cycle later. A round-robin
arbiter over the entries and the head (last) grants one candidate, and only
when none is granted does the operation in match go direct. An accumulator is always older than every log
operation of its pixel, and the log leaves in order, so per-pixel order holds
whichever candidate the arbiter picks.

The execute register holds the opcode, mask, operand of each sample, compare
value and the four return slots. The old value has a register of its own,
loaded on the same edge from one of these:

=============================  ===================================================
Source                         When
=============================  ===================================================
data SRAM output               a direct operation that allocates its entry on this
                               edge (the read made for it)
result register                the entry's previous result is still there
registered SRAM data           the entry was allocated at the previous edge
entry value                    otherwise
=============================  ===================================================

The select is known during scheduling, long before the ALU output settles, so
the loop is old value, ALU, 2:1 mux and back to the old value. The ALU
(``rop_rmw``, ``rop_blend_alu``) works on four samples in parallel, and a
sample outside the mask keeps its value. Source-over uses
``floor((p + 127) / 255) = (257 * p + 32895) >> 16`` for
``p = d_c * (255 - s_a)``, which holds for every ``p`` from 0 to 65,025. Each
channel is one carry-save tree, 17 rows reduced to 2 in six full-adder levels
with ``s_c << 16`` as one of the rows, and one 25-bit carry-propagate add, so
bits [24:16] of the sum are the result before saturation. Four return lanes
form ``old[r] op prefix`` for the slots. The result register is loaded on
every edge, qualified by its valid, and drives the SRAM write one cycle after
execute.

Log
~~~

The log (``rop_op_log``) holds order-dependent work, and commutative work
that cannot combine, in arrival order.

==============  ===================================================================
Part            Use
==============  ===================================================================
head            one whole operation (opcode, entry, mask, return, tag, operand,
                compare) and whether it is complete
SRAM output     the log SRAM's read data, which holds while read enable is low,
                with a flag for a word the head has not yet taken
SRAM FIFO       64 words, with write and read pointers and a count
staging         the word written to the SRAM in this cycle, and the compare word
                of a compare-and-swap for the next cycle
reserved        words in staging and in the SRAM, for the room check in match
==============  ===================================================================

Word 0 is ``{3'b0, opcode, entry[3:0], mask, return, tag, operand}``, and a
compare-and-swap adds word 1, ``{32'b0, compare}``. The entry index stands in
for the pixel, because an entry with work in the log never frees.

* An operation goes straight into the head when the head is empty or leaving
  and nothing else is in the log. Otherwise it goes into staging, which
  writes the SRAM in the next cycle (and a compare word in the cycle after).
* The SRAM is read when its count is not zero and its output is empty or
  being taken. A word written on one edge is read on the next edge at the
  earliest.
* The head takes the SRAM output when it is empty or leaving. A
  compare-and-swap head is complete one cycle later, with its second word.
* The head goes to execute when the arbiter grants it, and its entry's log
  count falls on that edge.

Entry free rule
~~~~~~~~~~~~~~~

An entry is released (invalid from the next edge) in a cycle in which it has
no pending accumulator, a log count of zero, is not the entry of the execute
or result register, and is not hit by an advancing operation. If its last
write is in the result register in cycle c, the SRAM takes it at edge c+1, the
release is decided in cycle c+1 at the earliest, and the entry is invalid from
edge c+2. An operation whose read was made at c+1 or earlier finds the entry
still valid and takes the value from it. An operation that enters match at
c+2 or later reads the written word. This needs only that a read and a write
of one address on one edge return the old word.

Returns and drain
~~~~~~~~~~~~~~~~~

Up to four return beats are written into a four-beat return queue on the edge
after execute, in slot order, and one per cycle moves into the return output
register while a return credit is held. An empty queue passes the first beat
straight to the output register, so an isolated atomic shows ``ret_valid`` in
the cycle after execute, three edges after the port register. Room is checked
before a command goes to execute, from registered flags that say whether the
queue has at least k + 1 free places in this cycle. Slot vectors are filled
from slot 0, so they are thermometer counts, and a command has room when none
of its slots lies beyond the free places. The return credit counter starts at
``RET_SLOTS_AT_MOUTH``, falls on each beat and rises on each ``ret_credit``
pulse, which is registered first.

A ``DRAIN`` waits in match until the window is empty, which by the free rule
means the log is empty and every write has reached the SRAMs. It then reads
pixels 0 to 127 in order on the data SRAMs' read port, one per cycle while
drain credits remain. Each credit is spent on the read edge, and the SRAM
output goes straight into ``drain_data`` with ``drain_valid`` high in the
next cycle. The ``DRAIN`` leaves match on the edge after the read of pixel
127, so the next operation's read never shares an edge with a drain read.

Reset
~~~~~

The partition registers its ``rst_n`` once. With E0 and R0 counted at its own
port, every control register is cleared at edges E0+1 to R0, and the first
operation that the bank acts on is one sampled at the port at R0+1 or later.
Registers that hold only data (operation words, values, accumulators, SRAM
output registers) have no reset and are qualified by valid bits. SRAM
contents are kept.

Known limits
~~~~~~~~~~~~

* Under sustained return back-pressure, a pixel with work in the log sends
  every later operation to the log until its count reaches zero, and the log
  head blocks every pixel behind it while it waits for return space. The
  results stay correct, but the bank then runs at the return rate.
* Return places go to one short candidate at a time, round robin, so neither
  a candidate that needs several places nor one that needs fewer can be passed
  for ever. A short candidate owns the places after at most ``MERGE_DEPTH``
  other owners, each of which takes at most four places and executes once the
  queue has drained for it, at one beat about every two cycles. Every
  operation ahead of it in the log gets its turn the same way, and the top
  reserves at most 16 returns, so every return leaves the design within a
  bound while other traffic goes on. With every output ready, every return
  leaves the design within about 370 edges for each owner of a turn
  (``MERGE_DEPTH`` + 1 of them, the entries and the log head) after its
  fragment is taken: about 2,600 edges at ``MERGE_DEPTH`` 6 and 4,800 at 12.
  The terms: up to 16 returning operations ahead of it in one log and the
  return itself each wait at most one full turn of the owners, at about 18
  cycles an owner (four beats, the registered space flags and the arbiter's
  turn), and up to 60 further log words each wait at most one turn of the
  arbiter, one edge a requester: 17 times 18 plus 60 edges for each owner.
* With the return order above, the log's room limit (a compare-and-swap held in match
  while more than 62 words are reserved) is not known to be reachable from the
  top's ports, because the top reserves at most 16 returns and a bank returns
  a beat about every two cycles. Top-level stimuli built to fill one bank's
  log reached at most 39 words. The partition's log limit bench reaches the
  limit with return credits held back, at depths 6 and 12.

Sizing parameters
~~~~~~~~~~~~~~~~~

The window, the op buffer and the return slots must each cover a round trip
at one operation per cycle, or the bank cannot keep up with a stream of
footprints (R13 in the plan review).

* Window. With a new pixel every cycle, an entry allocated at edge A (t+2 in
  the pipeline above) is invalid from A+3, so three entries are in use at any
  time. Match reads the room flag one edge ahead, from the next-state valid
  vector, so it needs a fourth. The smallest ``MERGE_DEPTH`` is therefore 4.
  Trial bench runs gave one operation per cycle at depth 4 and 0.75 at
  depth 3. A stream on one pixel needs one entry, since it executes
  back to back through the result register.
* Op buffer. The bank sets its credit pulse on the edge at which the
  operation enters match (t+1), and the mouth samples it at t+2. With the
  top's dispatch register, mouth register and counter the loop is 6 cycles, so
  ``OP_BUFFER_DEPTH`` = 8 covers it with two cycles left for spine stages,
  one each way.
* Return slots. One return per cycle from one bank would need as many slots
  as the return credit loop has cycles (about 4). ``RET_SLOTS_AT_MOUTH`` is 2,
  so a single bank returns at most about one beat every two cycles, and the
  window and log absorb the waiting operations (see Credit loops).

``MERGE_DEPTH`` is set once after the first synthesis to bring the partition
nearest 25,000 cells, from 6 to 12, which keeps it above the minimum of 4.
No depth in that range comes near 25,000 cells (see Floorplan), so it is 6,
the smallest, and the two entries beyond four hold work that waits for
return space. The log word carries a 4-bit entry index, which allows up to
16.

Timing budgets
--------------

Execute loop
~~~~~~~~~~~~

The loop that limits the clock is the execute stage of the bank. It starts at
the old-value register, passes the blend or integer ALU for four samples and
a 2:1 mux, and ends at the old-value register again, where the next operation
on the same pixel picks up the result in the following cycle. The SRAM is
outside this loop because every operation reads its pixel while in match and
registers the data at the end of that cycle.

=====================================  ======
Item                                   ps
=====================================  ======
clock period                           889
setup uncertainty                      -27
register setup (about)                 -30
clock skew allowance                   -25
left for cells and wire                807
less the 5% late derate (807 / 1.05)   769
=====================================  ======

About 770 ps of slow-corner cell delay remain. A plain LVT source-over blend
is over 800 ps, so the blend is built for depth (16 parallel 8x8 partial
products, carry-save reduction, one carry-propagate add with the rounding
constant folded into it) and placed in SLVT. The RTL closes this loop first.

The placed trial netlist of the partition, at SS after setup repair on
placed wires and with an ideal clock, has a worst slack of +29.9 ps, on this
loop. The path is the source-over of one channel, from the execute operand
register through the partial products, six full-adder levels, the
carry-propagate add and the saturation and mask mux into the result register.
The window combine into the accumulators is second, about 10 ps behind. The
stock placement before that repair left -11.6 ps. About 150 ps of the loop
goes to the fan-out of the old-value register (about 20 loads per bit). In
synthesis alone the return lanes, from the old value through four return
ALUs into the return queue, once fell to -45 ps. These figures come before
the clock tree and routing.

The plan review (R4) showed why the SRAM cannot sit in the loop. With the read
inside, a source-over took about 1,094 ps against 837 ps.

Match
~~~~~

Match has the same 770 ps. It must find the hit among every window entry,
including one allocated on the edge that starts the match cycle, and select
it, in one cycle as the requirements ask.

The comparison of the pixel index with every entry is made in the cycle
before and registered, so the match cycle holds only the AND with each
entry's valid, the select of the hit entry's state (pending accumulator, log
count, opcode and free return slots), the decision table above, and the
write enables of the entry, accumulator and log with the load of the execute
register. The scheduler's grant, which the decision needs, comes from a
round-robin arbiter whose requests are all flops. The accumulator update, a
32-bit operation of each sample from the accumulator and the operand, is a
second loop in the same cycle, and it is the second worst path of the placed
trial netlist.

SRAM read path
~~~~~~~~~~~~~~

The typical-only Liberty views of both SRAM macros give 218 ps from clock to
read data and 50 ps of setup and hold on their inputs. The sign-off derate
of 10% on instances with only a typical view makes them 240 ps and 55 ps. The
read data goes straight into a plain register at the end of match, so that
path is about 240 ps of the 862 ps after uncertainty. The read address is
set up 55 ps before the edge at which the operation enters match.

The read address is a flop too. It comes from the port register, the op
buffer head, the match register or the drain counter, through a mux whose
select is decided from registers only, so the address path is a register,
that mux and the wire to the macro, against 889 - 27 - 55 = 807 ps. The
partition's input budget does not add to it, because the port register is the
first stage. The write path starts at the result register and sees the same
55 ps of setup.

These figures rest on a typical-only SRAM model, so every slack on an SRAM
pin is an estimate.

Atomic latency
~~~~~~~~~~~~~~

An isolated atomic passes these registers. Edges count from the one that
takes the fragment.

=====  ==========  ===============================================================
Edge   Place       Registers loaded
=====  ==========  ===============================================================
0      top west    ingress port register
1      top west    dispatch register (decode, expansion and hash)
2      top mouth   mouth op register (lane select)
3      bank        port register
4      bank        match register, SRAM read address
5      bank        SRAM data and execute register
6      bank        result and return output register
7      top mouth   mouth return register
8      top west    landing register of the return FIFO
9      top west    ``ret_data`` register
10     outside     ``ret_valid`` is sampled 1
=====  ==========  ===============================================================

That is 10 cycles with no spine stage, and the top holds six of the ten
registers. The landing register at the west end takes one of the three spare
cycles of the plan, because ranking and compacting up to eight returns into
the FIFO needs a whole cycle of its own, apart from the 365 um of spine wire
in front of it. Exchange and compare-and-swap on a pixel with no earlier work
go direct to execute, so every atomic opcode takes the same path. Two cycles
remain under the limit, for repeater stages if the spine needs them.

Top paths
~~~~~~~~~

Every spine path runs register to register, from the dispatch register or the
east load register to a mouth, or from a mouth back to either end, over up
to 365 um. The trial synthesis of the top left about 400 ps on these paths
for wire, and a buffered 365 um route on M4 or M6 should take about 200 to
250 ps, so no repeater stage is planned. The long paths lie elsewhere. The
placed trial top, at SS with ideal clocks, has a worst slack of -28.0 ps
(-107.0 ps in all, on 6 endpoints), and -74.7 ps on global-route parasitics
before repair.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Path
     - Trial result
   * - drain slot select (fan-out of 50) and the four-sample sum of each
       channel, about 11 full adders in ripple, into the resolver lane
       register
     - -28.0 ps placed, -74.7 ps on global routes, before the resolver got
       its second stage
   * - ingress port register, decode and the dispatch decision into the
       credit, reservation and ``frag_ready`` registers, 19 to 22 levels and
       about 600 ps of cells
     - closed only with the west-end registers beside the ingress pins,
       before the packet class moved ahead of the port register
   * - ``load_valid`` (490 ps outside) through 11 levels into the
       ``load_ready`` flop, about 290 ps of cells against 343 ps
     - closed only with the load state machine at the east pins, before the
       ready became a choice between two precomputed values (5 cells)
   * - ``wb_ready`` (490 ps outside) into the enables of the 256 ``wb_data``
       flops and the lane read pointers
     - closes once the ``wb_data`` flops sit at their pins
   * - landing registers to return FIFO entries (west), eight-way prefix
       count and 8:1 select
     - -108 ps in synthesis, before repair

These trial figures led to three changes of the RTL. The resolver then
compressed the samples behind the slot select and added in a second stage
(flat timing later moved the compress into the second stage too, see the
partition port budgets).
The class of each packet (kind, tile end, opcode class, lane masks, first live
lane and bank set) is decoded from ``frag_data`` ahead of the port register,
and the credit and reservation decisions pick between precomputed compares.
The tile-load ready selects between two precomputed values. In synthesis
before repair, the resolver then has +172 ps and the dispatch decision +85 ps.
The landing-to-FIFO path of the returns (-172 ps in synthesis before repair)
is unchanged and is repaired in placement.

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

Every partition port is registered on both sides, at the mouth in the top and
at a port register in the bank, so each crossing is one flop-to-flop cycle,
which we split between the two levels. The top's share is the external delay
that the partition's sign-off constraints put on the port, counted from the
mean clock arrival at the registers, and the bank keeps the rest of the period
after the setup uncertainty. The same figures stand in the port entries of
the partition's sign-off configuration, with ``BUFx4_ASAP7_75t_L`` driving
every input and 5 fF on every output, as at the top.

.. list-table::
   :header-rows: 1

   * - Ports of ``rop_bank``
     - Direction
     - Mode
     - Max delay (ps)
     - Min delay (ps)
     - Bank's share (ps)
     - Top's share (ps)
     - Skew and variation (ps)
   * - ``op_valid``, ``op_data``, ``ret_credit``, ``drain_credit``, ``rst_n``
     - in
     - func
     - 600
     - -30
     - 262
     - 600
     - 15 + 15
   * - ``op_credit``, ``ret_valid``, ``ret_data``, ``drain_valid``,
       ``drain_data``
     - out
     - func
     - 600
     - -30
     - 262
     - 600
     - 15 + 15
   * - ``scan_in``
     - in
     - func
     - 600
     - -30
     - 262
     - 600
     - 15 + 15
   * - ``scan_out``
     - out
     - func
     - 600
     - -30
     - 262
     - 600
     - 15 + 15
   * - ``op_valid``, ``op_data``, ``ret_credit``, ``drain_credit``
     - in
     - shift
     - 2,000
     - -30
     - 7,973
     - 2,000
     - 15 + 15
   * - ``op_credit``, ``ret_valid``, ``ret_data``, ``drain_valid``,
       ``drain_data``
     - out
     - shift
     - 2,000
     - -30
     - 7,973
     - 2,000
     - 15 + 15
   * - ``scan_in``
     - in
     - shift
     - 3,000
     - -30
     - 6,973
     - 3,000
     - 15 + 15
   * - ``scan_out``
     - out
     - shift
     - 3,000
     - -30
     - 6,973
     - 3,000
     - 15 + 15

``scan_en`` has no budget in either mode, because case analysis holds it (0 in
func, 1 in shift), and neither has ``rst_n`` in shift, where it is held at 1.

The functional split is derived as follows:

* The period is 889 ps and the setup uncertainty takes 27 ps, so 862 ps are
  left for the launching register's clock-to-output, the wire and buffers on
  both sides, and the capturing register's setup.
* The top keeps 600 ps, because its side holds the wire across the mouth,
  about 100 um, and the hold buffers that the fast corner needs there.
* The bank keeps 889 - 27 - 600 = 262 ps, for its clock-to-output, output
  buffer and route to the pin, or for the route from the pin to its port
  register and that register's setup. Its own analysis applies the 5% late
  derate to these, so they must stay under 262 / 1.05 = 250 ps of SS delay.
  The partition's sign-off run on layout 5 passes with these budgets (run
  record "Release 1.1").
* The minimum delays of -30 ps carry two terms. The skew of 15 ps lets a top
  register on a port path be clocked up to 15 ps from the partition's mean
  register arrival. The plan asked for 10 ps. With its taps balanced after the
  tree and again on the extracted layout, the top holds every such register
  within 12.0 ps at SS (rule below, run record "Release 1.1"), so the budgets
  carry 15 ps. The variation of 15 ps covers the 5% derates on the clock
  buffers below the top's trunk,
  which reach a crossing's two registers by different branches and which the
  partition alone cannot see. In the top's flat timing at SS of the first
  release 1.1 candidate they cost the return ports of ``u_bank0`` and
  ``u_bank4`` up to 31 ps of hold beyond the skew, against the 25 ps that flat
  timing allows (run record "Release 1.1, first candidate").
* For an input the bank therefore allows for data that changes 30 ps before
  the mean edge, and for an output it holds its data 8 + 30 = 38 ps past it,
  the hold uncertainty included.

In shift the period is 10 ns and every port that still switches gets the
2 ns test budget, so the bank keeps 10,000 - 27 - 2,000 = 7,973 ps. The scan
ports get 3 ns. A scan output runs straight to a top scan port, whose own
2 ns budget comes on top of the wire across the spine, and a scan input comes
from a top flop beside the partition, so the top keeps 3,000 ps of those paths
and the bank 6,973 ps.

The partition's flow reads the same budget file as its sign-off, after the
clock and derates, so the layout is built to exactly these figures. Only
``scan_en`` differs: both sign-off modes hold it by case analysis, so it has no
budget, while the flow leaves it free so that the shift paths get hold repair
and times it against the functional clock, as the top's flow does. The top
brings it to the partitions' pins about 250 ps after its own port, so the flow
gives the top 490 ps of it and the tree to the 5,322 scan flops 372 ps. With
the 600 ps of the data ports that tree kept 262 ps, and the partition's routed
setup slack fell to +2.5 ps. With the whole cycle the top missed setup by
66 ps on its path from ``scan_en`` into the partitions (run record
"Partition layout 4: the flow held to the sign-off budgets").

The flow keeps one margin of its own, for hold. Since release 1.3 hold is
repaired to 3 ps beyond the budgets at both levels, after the clock tree, at
global route and in the ECO, a margin derived from the flow's measured
optimism against sign-off (subsection "Hold repair" of "Clocking"). Release
1.2 repaired the partition to 15 ps, the sum of two losses rounded up: a
partition port lost up to 7.4 ps of hold at FF in the top's flat timing of
release 1.0 against the partition alone (``ret_data`` in ``u_bank4``), and on
layout 3 the partition's sign-off read its hold at FF 5.8 ps below the flow's
own final report. Flat timing judges the first kind of loss against its 25 ps,
and the budgets have carried 15 ps of variation for it since release 1.1, so
the flow's margin no longer counts it. The second is the flow's optimism, now
measured on the final layouts. Setup has no target beyond the budgets.

The first budgets gave the top 490 ps. The first flat timing of the routed top
showed its side at up to 580 ps on registered crossings whose flat slack was
still over 100 ps, so the split moved to 600 ps. On top layout F7 with
partition layout 3 the registered crossings spend 550 to 580 ps on the top's
side (run record "Own checks on the final partition and the rebuilt top").

Skew and flat timing
~~~~~~~~~~~~~~~~~~~~

The partition budgets count from the partition's mean register arrival, the
mean clock arrival over all of its flops. What a crossing's budget assumes is
therefore how far the top register at the far end of the crossing is clocked
from that mean. The skew that the minimum delays carry, 15 ps, allows a top
register that launches into a partition input to be clocked up to 15 ps
before the mean, and one that captures from a partition output up to 15 ps
after it. The variation that they also carry is for the derates, which the
skew script does not count. An offset the
other way (a launching register clocked late, or a capturing register early)
takes time from the top's 600 ps share, which the top's own timing and flat
timing measure. The rule holds every top register on a partition-port path
within 15 ps of that partition's mean arrival, early or late, so that it does
not depend on the direction of the crossing. A register on the port paths of
several partitions is held to each of them.

The rule places clocks. It is the clock tree's target, from which the minimum
delays are sized, and it does not decide whether a crossing's data meets its
budget. That is judged by timing: the top's sign-off with the partition's
timing views, and flat timing below, both with derates and common clock path
removed.

The skew script measures the rule on the routed top at SS, TT and FF, one
corner a session. A register's arrival is the midpoint of its early and late
clock arrival at that corner. A partition's mean arrival at the top is the
arrival at its clock pin plus the mean insertion delay of its flops, from the
partition's own routed layout at the same corner. Each flop of the top that
launches into a data port of the partition, or captures from one, is compared
with it, and the script prints the launching and the capturing registers
apart. The scan ports are left out, because their far ends are chain flops
placed by the scan stitching rather than mouth registers. Their crossings are
timed in shift mode by the partition's shift budgets, whose minimum delays
are also -30 ps, and by flat timing. The skew that the script holds the
registers to is read from the partition budgets (``budget_skew``), so the
rule follows the budgets.

The plan's first rule held the registers on a partition's port paths within
10 ps of each other together with the partition's boundary registers. That
counted the partition's own boundary spread (7.1 ps at SS on layout 3) a
second time, although the budgets already count from the mean (plan review
T2), and it was missed in every layout tried. The script still prints that
spread beside the new figure.

For setup an offset moves a crossing's slack one for one against its budget.
Flat timing checks the budgets across both levels with the real arrivals. The
budgeted slack of a port is the worst slack at the leaf pins on the far side
of the port (inside the bank for an input, outside it for an output) in the
partition alone, from its final netlist and parasitics against the sign-off
constraints of the mode. The flat slack is the worst slack at the same pins
with the parasitics of both levels, in each of the eight placed copies. A
path that stays inside the partition at such a pin therefore counts the same
in both figures. A port fails when its flat slack falls more than 25 ps below
its budgeted slack. Setup and hold are both judged at SS and at FF, in both
modes, and the ports that case analysis holds are counted apart.

=====================================  ========================================================
Check                                  Release 1.1, commit b074ad8
=====================================  ========================================================
skew rule, farthest from a partition   12.0 ps at SS, 12.8 ps at TT, 13.9 ps at FF against
mean                                   15 ps, pass
flat timing, setup at SS and FF        pass on 2,296 ports (2,288 in shift)
flat timing, hold at FF                pass, every port at least 7.3 ps above its budget
flat timing, hold at SS                pass, worst 7.4 ps below budget (``ret_data[20]`` of
                                       ``u_bank4``) against 25 ps
=====================================  ========================================================

The figures come from the run record "Release 1.1". The first candidate of
that release (commit 150ff0b) carried 15 ps of skew alone in its minimum
delays, and flat timing missed hold at SS on 7 return ports of ``u_bank0`` and
``u_bank4``, 25.2 to 31.0 ps below budget, from the derates on the top's clock
below the trunk (run record "Release 1.1, first candidate"). The variation
term of 15 ps covers them.

Floorplan
---------

Partition
~~~~~~~~~

The partition is square and sized for 54% utilization, counting standard
cells and macros over the core at floorplan. Before synthesis we estimated
its area from the plan's cell count and the ASAP7 cell sizes (cell height
0.270 um, site 0.054 um).

=================================================  =======  ==========
Item                                               Count    Area (um2)
=================================================  =======  ==========
scan flops, ``SDFHx1`` (1.350 x 0.270 um)          4,800    1,750
other cells, 6 sites on average (0.324 x 0.270)    20,200   1,767
``fakeregfile_128x64`` (8.360 x 33.600 um)          2        562
``fakeregfile_64x64`` (8.360 x 28.000 um)           1        234
total                                                       4,313
core at 54% (4,313 / 0.54)                                  7,987
=================================================  =======  ==========

The flop count is the scan plan's 4 chains of about 1,200, and the average of
6 sites for the rest is our estimate for a datapath of adders, XORs and
AOI gates. Both are estimates. The core comes to 89.4 um on a side, so the
partition outline is about 90 x 90 um (8,100 um2).

The first synthesis of the trial netlist, at ``MERGE_DEPTH`` = 6, is far
above that estimate, and so is every depth in the range.

=============================================  ==========  ==================
Figure                                         Estimate    Trial netlist
=============================================  ==========  ==================
cells after synthesis                          25,000      37,057
registers                                      4,800       5,323
area with the 3 SRAMs (um2)                    4,313       5,716
core at 54%, side (um)                         89.4        103.14 (53.9%)
die, side (um)                                 about 90    105.30
cells after placement, without taps                        40,157 and 1,981
                                                           taps
utilization after placement                                61.3%
=============================================  ==========  ==================

======================  ========================
``MERGE_DEPTH``         Cells after synthesis
======================  ========================
4 (older RTL)           29,759
6                       36,449
8                       39,665
10                      42,593
12                      47,502
======================  ========================

The 16 source-over channels take about 9,600 cells, the 12 integer ALUs
(execute, combine and return lanes) about 6,300, and a window of 8 entries
about 14,400, of which 3,900 are registers (a mapping at depth 8). Depth 6 is
the nearest to the plan's 25,000 and is still 46% over it, so the partition
is 105.3 um square and the top grows with it (see Top). The outline is fixed
at RTL freeze from the recorded synthesis, and the figures above go into the
run table then.

All signal pins are on the south edge on M5, with the clock pin at the middle
of that edge. From west to east the pins run ``scan_en``, ``scan_in``,
``scan_out``, ``rst_n``, the return port, the op port, ``clk`` and the drain
port, so the return and op ports lie toward the west end that they serve and
the drain port toward the east end. The partition routes M1 to M6 and has its
power pins on its M6 straps. The two data SRAMs face each other across the
execute datapath at the center, pins inward (one mirrored), and the log SRAM
sits beside the window. Their halos are wide enough for five hold buffers on
each SRAM input, because the SRAM's 55 ps hold (derated) exceeds what a short
flop-to-pin path gives.

Top
~~~

The eight partitions sit in two rows of four around a central spine that holds
all top logic. The north row ``u_bank0`` to ``u_bank3`` is placed R0, and the
south row ``u_bank4`` to ``u_bank7`` is placed MX, so its pin edge faces the
spine and the pin order along x is the same. Bank k sits above bank k + 4.

===========================  ==========  ======================  ======================
Width (um)                   Plan        Trial floorplan         Outline at RTL freeze
===========================  ==========  ======================  ======================
west end region              20          19.872                  19.872
four partitions              4 x 90      4 x 105.300             4 x 105.840
three channels               3 x 10      3 x 10.044              9.936, 10.368, 9.936
east end region              20          20.034                  19.926
total                        430         491.238                 493.398
===========================  ==========  ======================  ======================

===========================  ==========  ======================  ======================
Height (um)                  Plan        Trial floorplan         Outline at RTL freeze
===========================  ==========  ======================  ======================
north row                    90          105.300                 105.840
spine                        42          42.120 (156 rows)       42.120 (156 rows)
south row                    90          105.300                 105.840
one row at each edge                     2 x 0.270               2 x 0.270
total                        222         253.260                 254.340
===========================  ==========  ======================  ======================

The plan's outline is about 430 x 222 um. The trial floorplan, built from the
partition's trial size, was 491.238 x 253.260 um, and the outline fixed at
RTL freeze, built from the partition's final 105.84 um, is 493.398 x
254.340 um. All three are about 1.94:1. The core stops one row short of the
south and north edges, because rails on the die edge itself lose their vias
to the straps. Channels between partitions are about 10 um and hold no
logic, inside the specification's 12 um limit. The west end holds ingress, decode,
dispatch, the tile sequencer and the return FIFO. The east end holds the
writeback and the tile load, whose pins alternate on every third M4 track over
75 um centred on the spine, so that both buses meet the spine over its whole
height. The mouths, with their lane selects, return
registers, drain slots and resolvers, sit in the spine next to the pin edge
of their bank.

The plan estimated 17,000 cells for the top. The trial synthesis of the top
gave 37,453 cells of its own and 9,666 registers, 2.2 times the estimate. The
writeback holds 1,350 registers, the return FIFO 1,223, each mouth 718 and
the texture pipe 514. After placement the top has 43,779 cells and 4,873
taps, and the rows of the spine and end regions are 25.2% used, so they still
hold the top's logic.

Spine tracks
~~~~~~~~~~~~

The crossbar lanes, returns, drain and load run east and west along the spine
on M4 and M6, because M2 serves the spine's own cells (R8). The track pitches
of the kit's technology LEF are 48 nm on M4 and 64 nm on M6.

=======================================================  ======
Spine tracks in 42 um                                    Tracks
=======================================================  ======
M4, 42 / 0.048                                           875
M6, 42 / 0.064                                           656
total before power straps                                1,531
M6 straps, 7.8 pairs of 0.672 um with spacing            -89
total after straps                                       1,442
=======================================================  ======

The M6 straps of the spine are 0.288 um wide in VDD and VSS pairs 0.096 um
apart, every 5.4 um, and each pair blocks about 11.5 M6 tracks. M4 has no
straps in the spine, but each M5 strap drops a via stack to every rail of its
net, whose M4 pad blocks horizontal tracks beside it. The M5 pairs therefore
stand every 5.13 um, nine of the global router's 0.57 um gcells, each pair
inside one gcell. At 5.4 um a gcell edge fell between the two straps of a
pair once every 102.6 um, both columns of pads were charged to it, and the
one such column over the busiest part of the spine held most of the edges
that global routes left over capacity (run record "Spine congestion and
clock taps with the variation budgets"). The plan sized the spine for about 850 wires across its
middle, 59% of the tracks after straps. The RTL now sends one copy of the
operation fields for all four lanes, because the four pixels of a footprint
have one index, and we count its wires across the middle of the spine (between
the second and third columns of partitions) as follows.

=====================================================  =====
Signals across the middle of the spine                 Wires
=====================================================  =====
common operation and four lanes, east                  129
returns of banks 2, 3, 6 and 7, west                   196
resolved drain lanes of banks 0, 1, 4 and 5, east      133
load beats for banks 0, 1, 4 and 5, west               138
op credits, drain-done flags, tile and reset control   17
total                                                  613
=====================================================  =====

That is 43% of the tracks after straps. The trial global route of the top
found 1,447 free M4 and M6 tracks, close to our count, and 676 wires across
the middle (47%). The busiest cut, at x = 140 um, where the lanes and returns
leave the west end, carries 1,038 (72%), and the route left 332 overflowed
gcells there, between x = 120 and 145 um (117 on M2, 75 on M4, 135 on M6).
Our count of signals gives at most about 640 at any cut, so the excess there
comes from local nets and detours around the west end and the first mouths.
This congestion is open.

Texture band
~~~~~~~~~~~~

The texture bus (257 wires) runs on M7 straight over ``u_bank5`` into stage 1
and from stage 2 straight over ``u_bank1``, in a band 54.4 um wide centered on
those partitions. The M7 straps are left out of the band but for one pair in
its middle. The pins take every third M7 track, 129 on one side of the pair
and 128 on the other, 0.6 um clear of the pair and about 1 um clear of the
band's edges. Global routing leaves about four M7 tracks in a 0.57 um gcell,
so pins on every other track put five into some gcells at the die's edges,
and the extra net had to jog along the edge, where no horizontal track is
free.

Stage 1 sits in the south half of the spine under the band and stage 2 in its
north half. Each register sits under its own pin's track, bits 17 apart
sharing a row, with its port buffer under the track and the register beside
it, so no bit jogs between its track and its register. Each outer hop is about
116 um of wire (105.84 um of partition and about 10 um into the spine), against
889 - 27 - 310 = 552 ps from the port to the stage, or about 500 ps after the
register's own delay and setup. Partitions have no M7, so M7 over them
carries only the top's power straps and this bus.

Clocking
--------

``clk`` enters at the west end on the spine's center line. A trunk of BUFx12
buffers runs along that line to the middle of the die, at most 80 um apart,
and splits twice with equal wire on each side, to four taps in the spine,
one under the clock pins of each partition column. Each tap drives both
partitions of its column, their mouths and the other top registers on their
port paths, and the remaining top registers that lie nearer to that column
than to any other. The tree builder builds one tree under each tap. A
partition and its mouth therefore share the trunk, the tap and the tap's
branch driver, and differ only below the driver, where OCV applies. Inside
the partition the tree builder builds one tree from the clock port with all
of its gates in it (section "Clock gating").

* The trunk's nets are routed on M6 and M7 only, each within a fifth of its
  pins' span, and its two halves are matched in length within 5 um. Left to
  the router, the east half wound through the busy middle of the spine and
  reached taps 2 and 3 15 ps after taps 0 and 1 (run record "Spine
  congestion and clock taps with the variation budgets").
* The trunk's nets (``clk`` and every ``clk_trunk_*_out``, found by name
  after the trunk is built) keep two free tracks on each side on M6 and M7,
  under a non-default rule of default width and 0.16 um spacing. In release
  1.3 the spine's east-west signal wires ran beside them, and
  ``clk_trunk_2_out`` carried 10.7 fF of coupling against 4.2 fF in release
  1.2, which took the top's latency from 643.9 to 741.2 ps at SS. The plan
  asked for double width with one free track. ASAP7 allows only 0.032,
  0.16, 0.288 um and wider on M6 and M7, so the router writes a 0.064 um
  wire at the least width without the rule's spacing, and 0.16 um, which it
  keeps, adds more ground capacitance than it saves in coupling. A shield at
  the minimum spacing would keep the coupling as load (plan review E1). The
  rule's check is each trunk net's capacitance per micron in the sign-off
  extraction at SS against release 1.2's (``make trunk-capacitance``), and
  its gain is the clock latency at SS, at most 711 ps for release 1.4 (run
  record "Clock trunk routing rule" for the rules that were tried).
* After the tree, each tap and the texture gates' branch gets a driver below
  its root, sized for its load (BUFx8 to BUFx24, its edge within 30 ps at
  SS). A branch that must be later gets up to six delay stages ahead of the
  driver (BUFx2 to BUFx6f), each driving only the next stage, added one at a
  time while it stays more than 4 ps early. They are sized on the
  placement's wire estimates so that the mean arrival of the branch's flops
  meets that of the latest tap. The post-route repair sizes them again on
  the extracted wires for each branch that stands more than 3 ps from the
  mean of the four taps' mean late arrivals at SS, with more delay stages,
  up to six, while it stays more than 3 ps early. The texture gates' branch
  has no partition below it and needs five: on the return owner's layout it
  stood 71 ps early after two, since the partition's insertion delay had
  grown to 244 ps. The edge limit is there because release
  1.1 balanced tap 0 by shrinking its only buffer from BUFx24 to BUFx2, which
  left the whole tap on a starved driver.
* The texture stage 2 clock gate, with 256 registers, would be balanced by
  the tree builder as if it were a register, which left its registers about
  150 ps late at SS, and as a sink of tap 1 it drew that tap's partition
  clock pins a level deeper. Its own tree is built first and it is kept out
  of the taps' trees. Once they are built it is clocked from a copy of the
  buffer that drives the nearest partition's clock pin, on the same net, so
  that its load stays off that pin. The gate and its tree then make up most
  of the partition's insertion delay.

Mouths
~~~~~~

A partition's mouth is its whole stage at the top, ``g_mouth[b]``: the op
register, the return register, the drain slots and the resolver's first
stage (plan review Q5). The mouth and every other top register on the port
paths of that one partition hang on the partition's column tap, whatever the
placement. The flow finds them by query when it builds the trunk, the mouth
by its instance names and the other registers through any logic from the
partition's pins other than ``clk``, ``scan_en`` and the scan ports. A clock
gate goes with them when all of its registers do. A register on the port
paths of more than one partition stays on its nearest tap. In release 1.2
each register hung on the tap nearest to it, and 35 to 407 of each mouth's
1,016 registers sat on another column's tap (run record "Release 1.3
measurements on the release 1.2 layouts", on the layouts of commit 31291ee).

During placement each mouth is held in a placement region, a band of the
spine 14 um deep along its partition's pin edge. The band runs over the
column's stretch of the spine, out to the middle of the channel on either
side, and the outer columns reach as far out as the inner ones. The bands of
a north and a south partition take 28 um of the spine's 42 um, and the
legalizer keeps other movable cells out of them. The regions are made before
global placement and removed once detailed placement is done, so that clock
and repair buffers can stand among the mouth registers.

Gates, leaves and the tree
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each clock gate that synthesis inferred at the top drives one leaf buffer for
each cluster of its registers whose clock pins span at most 20 um (width
plus height), and the gate stands at the centre of its leaves. A gated
register is then one gate and one leaf below its tap's tree, and the 20 um
bound keeps its leaf wire short. A gate whose leaves lie more than 60 um
apart is copied, one gate with the same enable for each site of leaves, and
every gate that moves to its leaves is clocked from the tap nearest its new
place, unless it serves a mouth or the texture pipe. The return FIFO's gates
take registers both at the west edge, beside the return pins, and beside
their partition, and on one placement gates chosen for tap 2 drove leaves up
to 300 um away with 269 ps edges, so that tap 2's tree reached across two
columns and its registers stood 50 to 70 ps after the other taps'. Like the partition's own tree, the mouth
branch uses only LVT BUFx buffers and ICGx gates: BUFx12 tree buffers,
ICGx1 to ICGx5 gates and BUFx4 to BUFx24 leaves. The platform's delay cells
are barred at both levels, so the mouth branch, like the path through the
partition's pin, is made of buffers and gates alone, and the two scale alike
from SS to FF (plan review Q1). Until they are routed, clock wires are
estimated with the resistance and capacitance of M5, where the routed trees
run at about 19 ohm/um. Balanced against the platform's estimate of
51 ohm/um, the mouth registers spread apart once routed.

The taps' trees are built twice:

#. The texture gate's tree is built, then one tree under each tap. The gates
   and leaves are sized for their edges and for the leaf delay after the
   gate (section "Clock gating").
#. In each tap the flow measures how much later the gated registers arrive
   on average than the free ones, and builds the taps' trees again with that
   much latency asked of the free registers, which the tree builder builds
   as skew. A mouth's free registers are asked for the difference to that
   mouth's own gated registers instead, so that each mouth stands together.
   A partition's clock pin is asked for the tap's figure less 35 ps (below).

The tree builder balances a gate only by the tree behind it, which leaves the
port registers of one mouth in clusters about one tree level apart. After
the second build each gate in front of a partition's port registers is
therefore sized again together with its leaves, one ICG size for the gate
and one buffer size for all of its leaves. The flow takes the pair that
brings the mean arrival of the gate's port registers nearest the median
arrival of all of that partition's port registers, on the worse of SS (late
arrivals) and FF (early arrivals), with the leaves' edges within 30 ps at
SS, and with the gate's own edge at its leaves within 30 ps, since an ICGx1
before a BUFx24 drifted 15 ps once routed. A gate that its sizes leave more
than 4 ps early gets a stage of LVT buffers (BUFx4 to BUFx12) ahead of its
clock pin, one more tree level, where that comes 2 ps nearer. It does this
twice over the eight partitions, before it chooses the pins' delay buffers,
and once more on the global routes ahead of detailed routing, where a stage
that stands is sized again. The ECO sizes nothing below a tap. From commit
39e8d2c on, the gates in front of the top's own port registers are balanced
in the same way toward the mean arrival of all of the top's flops, wherever
their registers stand more than 15 ps from it, because the skew script holds
those registers within 30 ps of that mean.

After the tree, and ahead of its timing repair, each scan chain segment is
ordered by tap, then by leaf clock with the latest leaf first, then by
position, so that a hop between leaves runs from a later clock to an earlier
one (section "Scan").

Partition clock pins
~~~~~~~~~~~~~~~~~~~~

The tree builder balances a partition's clock pin by the late insertion
delay of the partition's timing view. With the partition's clock gates that
delay lies about 10 ps under its mean register arrival (it lay 12 ps over it
in release 1.1). Each pin is asked to arrive 35 ps before that, so that each
partition stands early after the tree and a delay buffer at its pin can
bring it to its port registers. With the 15 ps of release 1.2 some
partitions stood late after the tree, and with 25 ps two of the eight still
stood 6 to 7 ps late on the routed layout, which no buffer at the pin can
mend. Moving a late pin one tree level up instead loaded that level with the
partition's pin and slowed the registers below it by up to 96 ps.

A partition's mean arrival at the top is its pin's arrival plus the mean
insertion delay of its flops in the partition's timing view of the same
corner, late at SS and early at FF. After the tree each pin gets a delay
buffer (BUFx2 to BUFx24), two in series, or none, placed at the pin. The
flow takes the choice that makes the largest distance of a port register
from the partition's mean smallest, over SS and FF together. A second buffer
is tried only where one leaves the partition more than 2 ps early at SS, and
a change must gain at least 0.5 ps. At global route, and again in the ECO on
the extracted layout, the choice is made afresh for each partition that
stands more than 2 ps further from the middle of its port registers, at SS
or at FF, than the difference between the two corners forces. A new buffer's
wires load the tap net, so the ECO measures again on the extraction of that
reroute and sizes the tap branches and trims the pins once more, for at most
two rounds.

The flow loads only the slow and fast corners, so it does not compute TT.
TT lies between them, and the skew script measures it on the routed top
together with SS and FF (section "Skew and flat timing").

Skew rule
~~~~~~~~~

The rule as built since release 1.1 holds every top register on a
partition-port path within the budgets' skew of 15 ps of its partition's
mean arrival, early or late, at SS, TT and FF (section "Skew and flat
timing"). The pin trims above work on that quantity at SS and FF. Release 1.3
aims at 12 ps on its release layout, and at 15 ps on a second top layout
from the same commit with one named placement setting changed. The 12 ps
target is the rule's own quantity, the offset from the partition's mean,
inside the 15 ps that the budgets carry, so no budget changes (plan review
Q4). Release 1.2 held 13.8 ps at SS, 12.4 ps at TT and 12.9 ps at FF (run
record "Release 1.2", commit 31291ee). Port registers stay within 30 ps of
their mean clock arrival.

Mouth latency
~~~~~~~~~~~~~

The table splits the late clock arrival of ``u_bank0`` and its mouth
``g_mouth[0]`` by segment, as measured on release 1.2's final extraction
(run record "Release 1.3 measurements on the release 1.2 layouts", on the
layouts of commit 31291ee). The segments at TT and FF and the edges of this
pair come from the same measurement's clock table, of which the record
prints the segments at SS. The common part is ``u_bank0``'s trunk, tap and
branch. 896 of the mouth's 1,016 registers shared them in release 1.2, and
the other 120 hung on another tap. The non-common part on the partition side
is the pin's arrival less the common part, plus the partition's mean. On the
mouth side it is the mouth's mean arrival less the common part. The mouth's
tree, gate and leaf rows are means over the registers that pass through each
segment, so they do not add up to its mean.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Release 1.2, late arrival (ps)
     - SS
     - TT
     - FF
   * - trunk, 5 BUFx12
     - 267.1
     - 198.9
     - 160.2
   * - tap, BUFx12
     - 41.2
     - 32.0
     - 26.5
   * - branch driver and delay stages, BUFx4f, BUFx3, BUFx10
     - 58.8
     - 43.0
     - 33.7
   * - common to pin and mouth
     - 367.1
     - 273.9
     - 220.4
   * - partition side: tap tree, 1 BUFx12
     - 29.5
     - 21.5
     - 16.9
   * - partition side: pin delay buffer, BUFx4, and wire
     - 44.5
     - 32.8
     - 26.1
   * - ``u_bank0/clk`` arrival
     - 441.1
     - 328.2
     - 263.4
   * - partition's mean register arrival below its pin
     - 230.7
     - 169.2
     - 134.5
   * - non-common, partition side
     - 304.7
     - 223.5
     - 177.5
   * - mouth: tap tree, 7 or 8 BUFx12
     - 242.6
     - 179.7
     - 143.8
   * - mouth: gate, ICGx1 to ICGx3
     - 34.2
     - 24.9
     - 19.9
   * - mouth: leaf, BUFx4, BUFx16f or BUFx24
     - 33.4
     - 24.1
     - 18.9
   * - ``g_mouth[0]``, mean arrival
     - 670.7
     - 498.0
     - 399.6
   * - non-common, mouth side
     - 303.6
     - 224.1
     - 179.2
   * - mouth's mean from the partition's mean
     - -1.1
     - +0.6
     - +1.7
   * - mouth's registers from the partition's mean, range
     - -9.1 to +5.0
     - -5.7 to +5.7
     - -4.1 to +7.4
   * - edge at ``u_bank0/clk``
     - 31.8
     - 21.6
     - 16.3
   * - edge at the mouth's registers, mean (worst)
     - 18.4 (32.0)
     - 13.3 (21.7)
     - 11.1 (17.1)
   * - edge at the partition's flops, mean (worst)
     - 26.3 (41.0)
     - 19.1 (30.5)
     - 15.7 (25.6)

From these figures:

* A mouth register is clocked about 670 ps after the port at SS. Its
  insertion delay cannot fall much below the partition's own (230.7 ps at
  SS) plus the way to the farthest partition clock pin, about 420 um of
  trunk from the port.
* Below the branch driver each side has about 304 ps at SS and 178 ps at FF.
  From SS to FF the partition side shrinks by a factor of 0.583 and the mouth
  side by 0.590, so the mouth moved 2.8 ps later against its partition, from
  -1.1 to +1.7 ps. This drift comes from the make-up of the two sides, the
  case of plan review Q1. In release 1.2 the pin path below the tap had 6 to
  11 stages and a mouth register 8 to 11, with the mouth's gates and leaves
  spread over five and six sizes.
* At 5% OCV one side's non-common path moves by 15.2 ps at SS and 8.9 ps at
  FF, about the size of the budgets' variation term of 15 ps (section
  "Partition port budgets").
* The partition pins' edges at SS run from 27.8 to 51.5 ps over the eight
  copies (``u_bank6``, behind a BUFx2 delay buffer, is the slowest). The
  mouth registers' mean edges are 18 to 20 ps at SS (worst 32.0 ps) and
  about 11 ps at FF.

Release 1.3 figures, ``u_bank0`` and ``g_mouth[0]`` (run record "Release
1.3", commit c7bd8a7, ``make measure-clock`` on the release build, late
arrivals on the final extraction, one corner a session). The other seven
partitions are in the clock table kept with that run record.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Release 1.3
     - SS
     - TT
     - FF
   * - common to pin and mouth (trunk, tap, branch driver)
     - 424.9 ps
     - 328.4 ps
     - 271.2 ps
   * - non-common, partition side (pin path and partition mean)
     - 360.2 ps
     - 265.1 ps
     - 211.8 ps
   * - non-common, mouth side (mean)
     - 358.4 ps
     - 268.0 ps
     - 216.8 ps
   * - mouth's mean from the partition's mean
     - -1.7 ps
     - +3.0 ps
     - +4.9 ps
   * - farthest port register from its partition's mean, all eight
     - 12.3 ps
     - 12.2 ps
     - 14.3 ps
   * - edge at ``u_bank0/clk``, mean edge at the mouth's registers
     - 55.0, 22.1 ps
     - 36.4, 15.6 ps
     - 26.7, 12.4 ps
   * - stages below the branch driver, pin path and mouth
     - 4 at the top, then 4 to 10 in the partition; 9 to 12
     - same
     - same

The mouth's mean moves 6.6 ps against its partition's from SS to FF, the
drift of plan review Q1 that one pin trim cannot take out at both corners.

Hold repair
~~~~~~~~~~~

Hold is repaired at both levels to 3 ps of slack at every corner, after the
tree, at global route and in the ECO. The slack already counts the 8 ps hold
uncertainty, and in the partition the budgets' minimum delays. After the
tree and at global route the flow's timing repair works on estimated wires
up to that margin. The ECO works on the extracted layout and pads only the
endpoints whose hold slack is below 3 ps at some corner, each up to 3 ps,
and leaves the other endpoints and their wires as they are (plan review Q2).

* An endpoint takes at most three cells, the smallest LVT buffers (BUFx2,
  BUFx3 and BUFx4) standing in for the barred delay cells. It gets the fewest
  cells, then the least area, that reach 3 ps at each corner while keeping
  its setup slack at the ECO's setup margin (0 ps in the partition, 10 ps at
  the top), or at what it already had where that was lower.
* An endpoint that three cells cannot lift is a clock or constraint fault. It
  is reported by name with its launch and capture clocks and left unpadded,
  and the ECO stops unless the endpoint is listed as a known fault. The list
  is empty.
* The ECO takes its set after any setup repair, so that a hold miss that
  setup repair makes is padded too. At the top it repairs once more after
  its clock trims, which moved the texture gates' branch on release 1.2's
  layout and made three texture scan inputs miss hold by up to 2.8 ps at FF
  (run record "ECO hold repair on cause", commit 76253e1).

Release 1.2 repaired to 15 ps in the partition and 10 ps at the top, and
once its ECOs started a hold repair they lifted all endpoints below that
margin. At the top one miss of 1.7 ps took 4,142 buffers over 50
endpoints. In the partition the 15 ps left the input paths with 5 to 7 hold
buffers a bit and 29 ps of hold at FF, and those buffers were about 20 ps of
the 31 ps of setup slack that the worst input paths lost against release 1.1
(run record "Release 1.3 measurements on the release 1.2 layouts").

The margin has to cover only the flow's optimism against sign-off, because
both already carry the hold uncertainty. We compared the flow's hold slack
on release 1.2's final layouts with the sign-off's at FF in the functional
mode, on the same endpoints of each level (11,265 in the partition and
39,174 at the top). The difference is the flow's slack less the sign-off's,
so a positive figure is optimism of the flow (same record, layouts of commit
31291ee):

=========================  ==============  ==============  ==============  ==============
Flow less sign-off (ps)    worst 100,      worst 100,      all endpoints,  all endpoints,
                           largest         95th pct.       largest         95th pct.
=========================  ==============  ==============  ==============  ==============
``rop_bank``               +2.04           +1.11           +4.36           +1.58
``bytom_rop``              +2.87           +2.34           +27.73          +3.83
=========================  ==============  ==============  ==============  ==============

The worst 100 are the sign-off's hold endpoints with the least slack, which
are the ones that a margin protects. 3 ps covers their largest difference at
both levels, with 0.96 ps to spare in the partition and 0.13 ps at the top.
The worst hold slack was 13.87 ps in the flow against 13.75 ps in sign-off
in the partition, and 10.52 against 10.01 ps at the top. Hold is decided at
FF, since the top ECO's endpoints of release 1.2 stood 20 to 40 ps higher at
SS. The larger differences over all endpoints lie, at the top, on endpoints
with tens of picoseconds of slack, and were not looked into. An endpoint
near the margin with more than 3 ps of optimism would pass the flow and miss
in sign-off, whose hold check then fails it. The shift mode was not
compared.

That case came at the top of release 1.4's first layouts. The
``load_data`` inputs, whose input delays count from the register nearest the
mean arrival when the SDC is read, lost about 2 ps between the post-route
repair and the final extraction and read -0.6 ps in sign-off after +2.1 ps
in the flow. The top's post-route repair therefore reads the SDC again
before its last hold round and repairs hold below 5 ps, each endpoint to
5 ps. The partition keeps 3 ps. The same step pads each top register that
captures from a partition output, at SS and at FF, to within 20 ps of the
partition's own slack at that port (flat timing's 25 ps less 5 ps for the
timing views' model), read from the partition's final layout. On the first
layouts 35 return data crossings stood more than 25 ps below that figure at
SS, because the mouth registers part from their partition's clock pin about
nine buffers below the tap, where the derates on the two paths come to about
28 ps (run record "Base 1.4 and ECO 1, development layouts").

Hold buffers by class
~~~~~~~~~~~~~~~~~~~~~

The release 1.3 target is at most 2,857 hold buffers in the partition and
5,073 at the top, release 1.1's counts. Before the layout changed we derived
what each change should leave, class by class, from the release 1.2 counts
(run record "Release 1.3 measurements on the release 1.2 layouts", section
"Expected hold buffers by class"):

=================================  ============  ============  ============  ============
class                              partition     partition     top           top
                                   1.2           expected      1.2           expected
=================================  ============  ============  ============  ============
scan, leaves of one tap            4,051         about 150     8,772         about 150
scan, two taps                     -             -             760           about 250
functional, leaves of one tap      205           about 150     251           about 170
functional, two taps               -             -             566           about 100
functional, port paths             616           about 620     4,165         about 4,050
other classes and not traced       1,168         about 1,030   1,163         about 430
total                              6,040         about 2,000   15,677        about 5,150
=================================  ============  ============  ============  ============

The scan order after the tree takes the scan classes down, the mouths on
their own taps take the functional hops between taps, and the ECO's hold
repair on cause takes what release 1.2's ECO added (308 and 4,142). The
top's estimate lies just over its target and rests on its ports. A minimum
input delay of 0 counts from the clock pin of the register nearest the mean
clock arrival (``set_input_delay -reference_pin``, chosen when the SDC is
read), whose early arrival the hold check takes, while it takes the
capturing register's late arrival, and no common path is credited between
the two. On a layout of the scan order commit d0b091d that reference stood
at 599.8 ps early and 682.7 ps late at SS, about 64 ps of it from the 5%
derates on each side and 19 ps from the tree's own early and late delays,
and the same gap was 54 ps at FF. 4 to 6 buffers a bit make it up on
``load_data``, ``frag_data`` and ``tex_in_data``, and the outputs see it the
other way round. No change of this release touches that class.

On the release layout (run record "Release 1.3", commit c7bd8a7) the
partition holds 1,289 hold buffers and the top 6,433. At the top, 3,794 lie
on functional paths from or to a top port, 439 on the partition ports, 547
on other functional hops between registers, 623 on scan hops and 1,030 on
paths that the classes do not trace. The port paths came out near the
estimate. The rest of the excess over the estimate is padding that the
repairs after the tree and at global route laid in on clocks and wires that
moved before the ECO (same record, section "What limits the top's hold
buffers").

Modes
~~~~~

========  ==========  =============================================
Mode      Period      Conditions
========  ==========  =============================================
func      889 ps      ``scan_en`` = 0
shift     10 ns       ``scan_en`` = 1, ``rst_n`` held at 1
========  ==========  =============================================

Setup uncertainty is 27 ps and hold uncertainty 8 ps in both modes. Setup is
checked at SS (0.63 V, 100 C) and hold at SS and FF, with 5% on-chip
variation.

Power
-----

* M1 and M2 carry the rails, and M5 and M6 carry straps in the partitions and
  the spine.
* At the top, M7 vertical straps join the partitions' M6 pins, M8 runs
  horizontal and M9 vertical. Only power uses M8 and M9.
* Supply is modeled at bumps on M9, 40 um apart along each strap for each
  rail, and each bump is given as source points along the M9 straps under its
  16 um pad (72 bumps a rail, 27 points each, 9 on each strap of its bundle).
* Where an M5 strap crosses an M2 rail, at both levels, the via stack's M3
  pad is 54 nm high and about 90 nm wide, so that its west and east edges are
  long edges in the sense of the ASAP7 PDK Design Rule Manual, section "M1-M3
  Design Rules", and a wire on the next track may pass 18 nm away. An M3
  routing obstruction as wide as the pad reaches 7 nm beyond its north and
  south edges, so that a wire's end keeps the manual's 25 nm from them (tip to
  side), where the router alone keeps 18 nm.
* A narrow M7 strap of the texture band (32 nm, as wide as a V7 cut) gets
  its 11 nm of M7 around each V7 cut (manual, section "V6-V7 Design Rules")
  from its length alone: each end that stops at its outermost M8 strap is
  carried on to 50 nm beyond its last cut.
* Every final GDS is checked over its whole die with the flow's rules of M1
  to M9 and V1 to V9 and with the manual's spacing rules at short edges on M1
  to M3 and M8 to M9, which the flow's deck does not measure (``make
  drc-bank drc-top``, ECO 1's in ``make eco1-drc``), since the sign-off
  command reads a large die in sample windows.

The requirements allow 2.5% static drop on each rail. The drops of the two
levels add, so the specification's limits share it as 2.0% for the top and
0.5% inside the partition. Each SRAM is modeled at 2.5 mW, 7.5 mW per
partition and 60 mW for all 24.

Top grid
~~~~~~~~

A partition drew 41.5 mW in its own passing run of release 1.0, 59 mA on
each rail at 0.70 V, and the eight of them were 91% of the top's 364 mW,
from which we sized the grid. With clock gates a partition draws 22.1 mW and
the block 194.6 mW (release 1.2, section "Clock gating"), so the grid below
has more margin than it was sized for. The drop
analysis feeds each partition at its vertical center line, on each of its
20 M6 straps of a rail, about 3 mA a strap. The layer sheet resistances are
0.38 ohm/sq on M6 and 0.40 ohm/sq on M7 to M9. We size the grid from the
center line outward.

=====================  ================================  ================================
Hop                    First grid (layout F7)            Grid now
=====================  ================================  ================================
M6, center line to     1.40 mA each way over 5.1 um of   2.96 mA over 0.35 um, 1.4 mV
nearest M7 strap       0.288 um strap, 9.4 mV (1.3%)
M7 strap to M8         29 mA over 105.84 um of 0.544 um  59 mA on one strap, M8 every
                       strap, M8 every 10.8 um, 3.0 mV   5.4 um, 1.5 mV
=====================  ================================  ================================

A strap carrying a current spread evenly at j A/um, fed from both ends L um
apart, drops j r L^2 / 8 in the middle, with r its resistance per um. The M6
figure of layout F7 is read from the current file of its sign-off run at
``u_bank2``, where the drop was worst (3.02%). From M8 on, the current spreads
over many straps, and we took the M8 and M9 sizes from the solver (run record
"Top power grid from the partitions' current"). On layout F7's placement, M8
every 5.4 um and 6 um of M9 per rail took its estimate from 2.19% to 0.96% once the
M7 pairs sat on the center lines.

* M7 straps over each partition column come as a VDD and a VSS strap 0.156 um
  apart, straddling the column's center line, with further pairs every
  10.8 um. Over the texture band only the middle pair of wide straps stays,
  centered on ``u_bank1`` and ``u_bank5``, with narrow straps between the
  band's signal tracks (below). The spine keeps the same M7 use as before,
  since M7 there also carries signals.
* M8 straps are 1.6 um wide every 5.4 um per rail, 1.1 um apart, against the
  kit's 1.0 um spacing for wide metal.
* M9 comes in bundles of three 2 um straps, 2.4 um apart and 10.8 um wide in
  all, a VDD bundle every 40 um and a VSS bundle halfway between. A bump pad
  covers a whole bundle. The kit's deck allows no M9 wider than 2 um, and a
  bundle carries about what one 6 um strap would.

Over the partitions, outside the texture band, the F7 layout routed no
signal on M7, so the denser pairs there cost no tracks.

The analysis feeds a partition only at its center line, while a real
partition draws its current all along its M6 straps. Where M7 pairs cross a
strap every 10.8 um, the drop along the strap between two pairs is
0.0281 mA/um x 1.32 ohm/um x 10.8^2 / 8 = 0.54 mV (0.08%), which neither
level's analysis counts. Over the texture band the M7 tracks between the
signal tracks carry narrow straps (0.032 um), VDD and VSS in turn in every
sixth gap, 1.152 um apart, so a rail's strap crosses each M6 strap every
2.304 um and the drop along M6 there is 0.025 mV. Beside the middle pair the
run to M7 of the rail is up to 1.95 um and at the band's edges 4.5 um, still
under the 5.4 um between the pairs of the other columns. At every partition's
side edges the first pair lies about 10 um in, where the run is longest in
all columns alike. A narrow strap takes its
share (0.065 mA) to M8 through about 19 ohm, 1.3 mV at the worst spacing to
M8, against the 2.9 mV that the analysis charges the center pair with the
whole partition's current (run record "Texture band partitions fed like the
others"). The band's columns are therefore fed no worse than the others
(plan review T3).

The worst rail over both levels is the sum of each level's measured worst,
from release 1.2 (run record "Release 1.2", commit 31291ee):

======  ===============  ================  =====  ==================
rail    top (worst)      partition         sum    with the M6 runs
======  ===============  ================  =====  ==================
VDD     0.555%           0.362%            0.92%  1.00%
VSS     0.588%           0.258%            0.85%  0.93%
======  ===============  ================  =====  ==================

Both stay within the 2.5% of the requirements (1.38% and 1.46% in release
1.1). In release 1.1 the band's columns held the top's worst nodes of
0.784% (VDD) and 0.890% (VSS) at ``u_bank1`` and 0.857% and 0.811% at
``u_bank5``, against 0.882%, 1.065%, 1.005% and 0.954% in release 1.0. In
release 1.2 the top's worst nodes lie at the feeds of ``u_bank7`` (VDD) and
``u_bank0`` (VSS). On the first candidate (73eb4ce), whose top clocked the
mouths' drain slots between tiles, they lay at tree buffers of tap 3 and
read 0.735% and 0.884%.

Clock gating
------------

Release 1.2 gates the clocks of registers that hold their value. It changes
no function, port, level, clock, mode, pin or outline, and the partition
budgets, margins and uncertainties stay as above. In release 1.1 no partition
register sat behind a clock gate, so each copy's flops and the top's took
every edge.

Release 1.1 power
~~~~~~~~~~~~~~~~~

The sign-off command's breakdown of release 1.1 on the sustained workload at
TT, from its power check on a rebuild of commit b074ad8 (figures in mW, the
leakage included in each group):

.. list-table::
   :header-rows: 1

   * - Level
     - Clock
     - Sequential
     - Combinational
     - Macro
     - Leakage
     - Total
   * - ``rop_bank``, each
     - 3.33
     - 8.05
     - 3.95
     - 26.10
     - 0.46
     - 41.43
   * - ``bytom_rop``, own cells
     - 9.53
     - 17.99
     - 5.60
     - 0
     - 0.09
     - 33.12
   * - block, the top and eight partitions
     - 36.19
     - 82.36
     - 37.23
     - 208.79
     - 3.79
     - 364.57

The partition's macro group is the three SRAMs: the 2.5 mW that the
sign-off configuration gives each, and the internal power of their clock
pins. The SRAM model charges 1.345 pJ on each clock edge whether the port is
enabled or not, so the six clock pins drew 18.6 mW of each partition's
41.4 mW. On the workload the log SRAM is never accessed, and the data SRAMs
read in 62% of cycles and write in 43%. Gating the SRAM clocks by their
enables therefore saves about 11.8 mW a partition, or 94 mW over the block,
an estimate from those duties. Clocking the flops is most of the rest: an LVT
scan flop's clock pin, with its share of the leaf buffers and clock wire,
takes about 1.4 uW at 1.125 GHz.

Rules
~~~~~

* Synthesis infers an LVT clock gate (``ICGx1_ASAP7_75t_L``) for each group
  of 4 to 16 registers that share an enable. A gate that a whole unit needs
  is instantiated through ``rop_clock_gate``: the SRAM ports and the window
  entries in the partition, and texture stage 2 at the top.
* Every gate's test enable is ``scan_en``, so every flop is clocked in
  shift. Synthesis ties the test enables of the gates that it infers, and
  the floorplan joins each of them to ``scan_en``, which reaches them through
  the same buffer tree as the scan flops. Gates are not scan flops, so they
  add nothing to the chains, which grow only by the new registers (section
  "Scan").
* A data register that loads every cycle but is read only behind a valid
  gets an enable. The enable is the value loaded into the stage's valid flop
  together with the data (its D input, with the stage's advance where the
  stage can stall). It is never the valid that the data is later read
  behind, which is one cycle late.
* A window entry is clocked while its registered valid is set and while it
  is the registered next free entry (``free_q``), which is chosen a cycle
  ahead from registered state. The entry that a match allocates is
  therefore clocked on its allocating edge. Hit, allocate and combine stay
  data selects inside the entry, and the match and hit-select loop keeps its
  one-cycle budget.
* No gate enable comes from a top or partition input port in the same cycle
  (``op_valid``, ``ret_valid``, ``drain_valid``, ``frag_valid``,
  ``load_valid``, ``tex_in_valid`` and their data). A gate's clock pin leads
  its registers, which the port budgets do not allow for, so such registers
  keep their enable as a data select.
* No gate sits on the trunk or at a partition's clock pin, since the budgets
  count from the partition's mean register arrival.
* Valid bits, counters, credits, pointers and state machines stay ungated.

``make gates-synth`` checks the first, fifth and sixth rules on both
synthesized netlists and ``make gates`` on both final netlists, where every
test enable must also come from ``scan_en`` through buffers and no gate may
be clocked through another.

Register groups
~~~~~~~~~~~~~~~

The tables give every register group of each unit with its enable, the
cycle in which the enable is valid, and the mean clock duty of its flops (the
share of clock edges that reach them) on the sustained workload and on the
idle bench. Both duties are read from the final netlists: the workload's from
the sign-off command's activity, the idle bench's from the project's own
idle run. A row with no gated bits gives the reason. The tables are written
by ``scripts/gating_report.py`` from ``doc/register_groups.tsv``
(``make gating-tables``), here from the release 1.2 run of commit 31291ee.

Partition, ``rop_bank``:

.. include:: register_groups_rop_bank.rst

Top, ``bytom_rop``:

.. include:: register_groups_bytom_rop.rst

The partition gates 4,921 of its 5,329 flops (92.3%) with 190 gates, and the
top 10,358 of its 12,155 (85.2%) with 636. Of the partition's 408 ungated
flops, 128 hold the old value, which synthesis keeps as a select inside the
execute loop, 96 are the op port register, whose only enable would be the
port ``op_valid``, and the rest are valid bits, counts, pointers and state.
Of the top's 1,797, 384 are the mouths' return registers, 256 the texture
stage 1 data and 305 the writeback and return FIFO outputs, whose only
enables would be ports, and the rest are valid bits, selects, counts,
credits, pointers and state. ``make gating-tables`` fails a level under
85%.

Merge-window entries
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Field
     - Clock
     - Written when
     - Cycle
   * - ``pixel``
     - entry gate
     - allocate and this entry is the lowest free one
     - match
   * - ``acc_opcode``, ``acc``, slot 0 of ``slot_tag`` and ``slot_sample``,
       ``slot_prefix_valid[0]`` cleared
     - entry gate
     - a new accumulator is started in this entry (allocation, or a hit on
       an entry whose accumulator has left for execute)
     - match
   * - ``acc_mask``, ``acc``, free slots of ``slot_tag``, ``slot_sample``,
       ``slot_prefix_valid``, ``slot_prefix``
     - entry gate
     - a combining operation hits this entry
     - match
   * - ``value``
     - own gate
     - the edge after allocation (fill from the registered SRAM data), or the
       edge after the result register holds this entry's result
     - match + 1, or write-back
   * - ``valid``, ``acc_pending``, ``slot_valid``, ``log_count``
     - free
     - every edge
     - every cycle

The entry gate's enable is ``valid_q[i] | free_q[i]``. ``free_q`` is reset
to entry 0 and then holds the lowest entry that will be free after the
current edge, so the entry that the next match allocates is always clocked.
Hit, allocate and combine are selects inside the gated entry. ``value`` has
a gate of its own, enabled by the registered fill (``allocated_valid_q``
and ``allocated_q[i]``) or by the registered result (``result_valid_q`` and
``result_entry_q`` = i). The gated data registers have no reset, and every
enable comes from registers that are reset, so the four-state reset
simulation sees no unknown enable.

SRAM ports
~~~~~~~~~~

Each SRAM clock pin sits behind a gate in the SRAM wrapper, enabled by that
port's enable, which also drives the macro's own enable pin.

.. list-table::
   :header-rows: 1

   * - Port
     - Enable
     - Source
   * - data SRAMs, read
     - ``drain_read``, or ``candidate_valid`` when the op buffer advances,
       or ``match_valid`` without a pending drain
     - registers of the drain, the op buffer and match, through the advance
       decision
   * - data SRAMs, write
     - ``result_valid_q``
     - a register
   * - log SRAM, read
     - a nonzero count and either no registered read or a consumed one
     - ``count_q``, ``read_valid_q`` and the head's issue grant
   * - log SRAM, write
     - ``stage_valid_q``
     - a register

In the layout each SRAM's two gates stand over the strap pair nearest the
SRAM's clock pins and take the place of the 1.1 macro clock buffer: they hang
on the input net of the nearest leaf buffer on the free clock, or on the net
ahead of it, with the ICG size whose SRAM clock arrival comes nearest the
mean arrival of that leaf's flops (1.7 ps apart at most at SS in the
release 1.2 run, commit 31291ee). A leaf behind another group's gate is never
used.

Enable budget
~~~~~~~~~~~~~

A gate's latch closes on the rising edge at its own clock pin, which leads
its registers by the gate and the tree below it. An enable launched from a
register at the mean arrival therefore has the period less that lead, the
gate's setup and the setup uncertainty. In the partition the gates lead the
registers by 60.9 ps on average at SS, so an enable has about
889 - 60.9 - 27 = 801 ps less the gate's setup. At the top each inferred gate
drives one leaf buffer per cluster of its registers and the gates lead the
registers by 66.1 ps, which leaves about 796 ps (release 1.2 run, commit
31291ee, from the flow's final summaries). The test enable has the same
budget against the functional clock in the flow. Clock-gating setup and hold are timed at every gate's ``ENA``
and ``SE`` pins like any other check, at SS and FF in both modes, with no
exception (worst figures in the results table below).

Layout
~~~~~~

In the partition the tree builder builds the whole tree from the clock port,
with every gate in it, and balances each gate by the tree behind it. The SRAM
gates are held off the tree while it is built and then take the place of the
release 1.1 macro clock buffers (above).

The tree builder bounds the skew of the whole tree, not that of the port
registers, which must stand within 10 ps of each other. On one placement it
clocked the drain's gated output registers 10 to 16 ps before the free input
registers at SS. After the tree each buffer or gate that drives port
registers therefore takes, among the sizes that keep the edges at its loads
within 35 ps or their present value, the one that brings its port registers
nearest the median of all port registers over SS and FF, and a buffer above
such a leaf is sized over all the port registers below it where the leaf
alone cannot reach. On that placement the port registers then spread 5.0 ps
at SS on the estimated wires, and 5.2, 6.4 and 7.5 ps at SS, TT and FF on
the routed layout (commit 77391a5).

At the top each gate that synthesis inferred drives one leaf buffer for each
cluster of its registers whose clock pins span at most 20 um, and the gate
stands at the centre of its leaves. A gate's registers spread over as much
as 190 um, and built as trees of their own such gates' nets got one to five
buffer levels, which spread the top's registers over 43 ps at SS and took
16,000 hold buffers. A gate with several leaves takes the smallest ICG that
keeps its edge at them within 30 ps at SS, and each leaf takes the size that
keeps its registers' edges within 30 ps and brings their arrival after the
gate's clock pin nearest the median over all leaves. The tree builder then
balances each gate by the gate and leaf behind it, and the flow asks each
tap's free registers for the mean lead of the gated ones over them. In the
release 1.2 run the free registers were asked for 3.4 ps at tap 1 and 0.1 ps
at tap 2, and nothing at taps 0 and 3, where the gated registers' mean stood
at or before the free ones'. The texture stage 2 gate keeps a tree of its own
(section "Clocking").

Targets and results
~~~~~~~~~~~~~~~~~~~

The targets of release 1.2 are held here and not in the locked limits. Every
figure is from the release 1.2 run of commit 31291ee (run record "Release
1.2"), power at TT.

.. list-table::
   :header-rows: 1

   * - Target
     - Release 1.1
     - Release 1.2
   * - block power on the sustained workload, at most 328 mW (10% below
       364.6 mW)
     - 364.6 mW
     - 194.6 mW: partition 22.13 mW (clock 2.67, sequential 2.85,
       combinational 2.27, macro 14.33), top 17.54 mW (clock 7.45,
       sequential 5.43, combinational 4.66)
   * - idle logic power, partition, at least 50% below release 1.1
     - 10.420 mW
     - 2.881 mW (-72.4%)
   * - idle logic power, top, at least 50% below release 1.1
     - 24.613 mW
     - 8.517 mW (-65.4%)
   * - idle logic power, block, at least 50% below release 1.1
     - 107.971 mW
     - 31.561 mW (-70.8%)
   * - flops behind a gate, at least 85% of each level
     - 0% and 4.2%
     - 92.3% and 85.2%

The partition's saving is mostly its SRAM clocks. The model charges 1.345 pJ
on each edge of an SRAM clock pin, enabled or not, and the port gates cut
the macro group from 26.10 to 14.33 mW, close to the estimate from the
SRAMs' duties above. The flops' share follows the register-group duties:
on the workload 31.6% of the partition's clock edges and 24.8% of the top's
reach a flop, at idle 14.2% and 15.6%.

The top meets its idle target with the mouths' drain window flags (section
"Top pipeline"). At idle its taps still clock the 1,797 registers that no
gate holds and the 636 gates. The first candidate of the release (commit
73eb4ce) had no drain window: the slot under each mouth's drain write pointer
and the resolver's first stage, 2,048 registers, loaded on every edge between
tiles, and the top read 13.673 mW at idle (-44.4%).

Threshold voltage
-----------------

Flops, the clock tree and most logic are LVT. SLVT is used only on the
execute and match paths, and the specification caps it at 32% of the cells.
The plan expected about a quarter of the partition in SLVT. The placed trial
netlist has 5.0%, and the top is almost all LVT. Our own script counts the
mix on each netlist.

Scan
----

SDFH flops (QN output only) replace the plain flops after the floorplan and
are stitched by location after global placement. Each partition has four
chains of 1,332 or 1,333 flops. At the top, 36 chains each have a pair of
top ports. The top's 12,137 scan flops are shared out so that every chain
has about the mean of 1,521.4: the 32 chains that pass through a partition
take the 189 or 190 top flops nearest to that partition's scan pins first,
and the four top-only chains take the rest, 1,516 or 1,517 each. The longest
chain sets the time of one load, 1,522 cycles or about 15.2 us at 100 MHz,
against 3,035 cycles before the top's flops were shared out. Clock gates are
not scan flops, and every gate's test enable is ``scan_en``. The reset
synchronizer stays out of the chains. In the RTL ``scan_en`` drives only the
test enable of the clock gates.

After the clock tree, and before its timing repair, each chain segment is
ordered again by clock. A segment is the run of scan flops between a scan
input port's buffer and either a scan output port's buffer or, at the top, the
scan input pin of the partition that the chain enters. It keeps its flops,
ends and length, so the lengths and balance above do not change. Within a
segment the flops are grouped by the top's clock tap that they hang on (the
texture gates' branch counts as a tap of its own), then by leaf clock net
with the latest leaf first, and within a leaf they follow their nearest
neighbour. The latest leaf is the one whose flops have the latest mean
arrival at SS on the placement's wire estimates. A hop between leaves of one
tap therefore runs from a later clock to an earlier one, which helps its hold
check. A tap is entered at its latest leaf and left at its earliest, and the
taps are taken in the order that gives the shortest walk from the segment's
head through those leaves to its tail. The first leaf is entered at the flop
nearest the head and the last leaf is left at the flop nearest the tail. In
the partition, which has one tree, the first and last leaves are set by their
arrival alone, so the first and last hops can be long (30 to 141 um on the
current layout), and the repair after global routing buffers them. A hop
between taps can run from an earlier clock to a later one. Such hops take
ordinary hold buffers, and no chain has a lockup latch.

Spare cells
-----------

Both levels carry spare cell groups, so that a fix after tape-out can be made
in metal alone. Every group holds the same 16 LVT gates and two tie cells in
one row, 5.45 um wide (1.47 um2). The groups stand on a square grid of 17 um
over the standard-cell rows, the partition's around its SRAMs and the top's
over the spine and both end regions. They are placed and fixed after the
macros, the taps and the power grid, before global placement, so the placer
works around them. Instance names start with ``spare_`` and name the group
(``spare_017_and2x2_3``). ``make spare-tables`` writes a table of each
level's spares with cell and place from its final layout.

Mix
~~~

We took the mix from the fixes that a metal-only change usually needs:

* an inverted or missing term in a condition, which takes an INV, a NAND2 or
  NOR2, or an AND2 or OR2,
* a 2:1 mux. The ASAP7 library has no mux cell in any threshold flavour, so a
  mux is an AO22 with an INV on the select,
* a buffer for hold, which is a BUFx2, the smallest LVT cell that the hold
  repair uses (the kit's delay cells are barred with every xp size),
* a buffer for a fan-out that the fix adds,
* a fix of about 40 gates in one unit. The design case is ECO 1: it forces
  the 32-bit operand to 0 with 32 two-input AND-type gates, adds about 8 gates
  for the decode and the opcode remap, and needs one buffer for the load
  term's fan-out of about 36.

The design case sets the count of AND-type gates. A group holds seven (six
AND2 and the AO22 with its second pair tied low), so five groups cover the
operand, and their NAND2, NOR2, INV and OR2 cover the decode and the remap.

============  =====  ==================================================
Cell          Count  Use
============  =====  ==================================================
INVx2         2      inverted term, mux select, AND with a NAND2
NAND2x1       2      missing term, an inverter with one input high
NOR2x1        2      missing term
AND2x2        6      forcing a bus bit, qualifying a term
OR2x2         1      missing term
AO22x1        1      2:1 mux with an INV, or an AND2 with B tied low
BUFx2         1      hold
BUFx4         1      fan-out
TIEHIx1       1      ties every input of the NAND2, AND2 and AO22 cells
TIELOx1       1      ties every other input
============  =====  ==================================================

The TIEHI ties 20 of the group's 30 inputs and the TIELO the other 10, so a
fix finds both constants in the group. Outputs are left open. A fix takes an
input off its tie net and joins it to its own signal, and the inputs that it
does not use stay tied.

The mix has no register. A spare flop could serve a fix only if its clock pin
were already on the tree, so the base would have to clock it from a gated
leaf outside the mouth regions with D, SE and SI tied. That loads leaves that
carry the partition-port skew rule, lowers the top's gated share (85.22%
against its 85% target), and the tree builder stops on a dont_touch flop. A
fix that needs a state bit therefore needs a new base.

All spares are LVT. SLVT leaks several times more and has its own cap, and
the pitch below leaves a fix enough slack without it.

Pitch
~~~~~

A fix adds wire from the net that it cuts to the spare and back. We give that
wire 40 ps at SS. The design case has far more, because the 337 worst paths
through the top's decode unit had at least 275.2 ps of setup slack at SS on
release 1.3's final layout (the flow's extraction). The lower figure keeps the
grid useful in units with less slack than the decode.

The wire delay uses the platform's estimates for M2 to M5, on which such
short nets are routed, and a x2 LVT driver. Its resistance is the slope of the
Liberty delay over load at SS for INVx2, AND2x2 and BUFx2.

========================================  ==================================
Figure                                    Value
========================================  ==================================
wire resistance, mean of M2 to M5         30.5 ohm/um
wire capacitance, mean of M2 to M5        0.175 fF/um
driver resistance at SS, x2 LVT           about 2.6 kOhm
load                                      1 fF
delay of L um of wire (Elmore)            0.486 L + 0.00267 L^2 ps
wire for 40 ps                            61 um
reach of a spare (there and back)         31 um
========================================  ==================================

Five groups must lie within 31 um. In the open, a diamond of that radius
holds about 2 x 31^2 / p^2 grid points, which gives a pitch of at most
19.6 um. The top's decode sits at the west end against the die edge, where
half the diamond lies outside the core, so we take 17 um. That gives 6.6
groups within reach in the open, and on the placed top 6 groups lie within
31 um of the centre of the decode unit's cells.

Place
~~~~~

The grid is centred on the core, and a grid point counts only where a row
lies under it, so points over the SRAMs and the partitions fall away. Each
group takes the free span of one row nearest its point, within a quarter
pitch, clear of every placed instance and every placement blockage. The soft
strips that the partition keeps for its SRAMs' hold buffers count as
blocked. At the top two lines of groups run along the spine, inside the
mouth bands, and one column stands in each end region. The mouth regions
hold only movable cells, so fixed spares inside them are legal.

The cells are placed LOCKED (FIXED in DEF), not FIRM, because the top's flow
releases FIRM cells after global placement. They and their tie nets are
dont_touch, so repair, buffer removal and sizing leave them alone. The flag
is set only after the power grid's global connections reach them, because it
bars any later connection. No spare is a register, so the scan swap, the
stitch and the reorder never take one.

Size and power
~~~~~~~~~~~~~~

Spares are counted apart from the cells in every figure of our own scripts
(placed and final summaries, the Vt mix, hold buffer counts, the floorplan
check), which also holds them to at most 5% of a level's cells.

=========  ======  ===========  =================  =========  ============
Level      Groups  Spare cells  Cells when placed  Share      Area
=========  ======  ===========  =================  =========  ============
partition  30      540          33,857             1.6%       44.2 um2
top        82      1,476        39,982             3.7%       120.8 um2
=========  ======  ===========  =================  =========  ============

A group leaks about 20.3 nW at TT (the Liberty's mean over input states), and
its tied inputs never switch. The partition's spares leak 0.61 uW and the
top's 1.66 uW, so the block with eight partitions gains 6.5 uW. That is 0.003%
of release 1.3's 194.49 mW workload power, well inside the 1% (1.94 mW) that
the base may move it.

No check of the sign-off command flags the spares on the layouts built so
far (structure, equivalence, placement, routing, LVS and DRC pass with them),
so neither configuration lists them.

Release 1.4 targets
-------------------

Release 1.4 is the base above, with its spares and the trunk's routing rule,
signed off as a design of its own, and ECO 1 made on it in metal. The base
changes no RTL, port, pin, outline, clock, mode, budget or uncertainty. Its
targets, besides SIGNOFF PASS at both levels, every own script and both
release bars:

=============================================  ====================================
Target of the base                             Bound
=============================================  ====================================
top clock latency at SS, sign-off              at most 711 ps
each trunk net's capacitance per micron,       no more than release 1.2's
sign-off extraction at SS                      (``make trunk-capacitance``)
partition setup slack at SS                    at least +20 ps
top setup slack at SS                          no worse than release 1.3's +8.9 ps
hold buffers                                   at most 2,857 in the partition and
                                               6,433 at the top
partition-port skew rule, SS, TT and FF        within the budgets' 15 ps
top port registers from the mean, SS, TT, FF   within 30 ps
block workload power at TT                     within 1% of 194.49 mW
idle logic power                               at least 50% below release 1.1 at
                                               each level and over the block
flops behind a gate                            at least 85% at each level
=============================================  ====================================

The release 1.3 targets of 5,073 hold buffers at the top and 12 ps for the
skew rule stay listed as missed until a layout meets them.

ECO 1's targets are SIGNOFF PASS of ``bytom_rop_eco1`` with its frozen check,
its release bar and every own script on ECO 1's top, with cells added,
removed, moved and resized all 0, and the spares used and nets rerouted
reported.

Models
------

A Python reference model applies every packet in the order it is taken, one
pixel operation at a time, through the same expansion and bank hash as the
hardware, and holds the serial semantics at the partition's ports. Where it
had to settle a rule that the plan left open (the operand extension, dropped
packets, the absence of any tile state, unknown values after power-up and
reset, the average rounding), the rule is stated in the Bytom-ROP interface
note. The model prints SRAM contents that it cannot know as unknown.

Two Murphi models check the per-pixel ordering of the bank: one at message
level and one cycle by cycle. ``make model`` runs them with the reference
model's tests, outside CI, and fails a model that runs past 300 s. Since
release 1.2 the pipeline model changes each window entry's fields only while
its gate is open (its registered valid or the registered next free entry),
and its value only on its fill or its result, and it covers a returning add
that meets the entry allocated at the last edge. ``make
model-pipe-valid-gate`` runs a copy that gates each entry from its valid
alone, which must end in a counterexample, and did (4 rules fail after
reset, commit 1dbda5e).

.. list-table::
   :header-rows: 1
   :widths: 16 44 24 16

   * - Model
     - Scope
     - Size
     - Last run
   * - ordering
     - merge window, log and replay, with execute, SRAM writes and returns as
       unordered steps
     - 2 pixels, 2 samples, values modulo 3, 4 operations, 2 entries, 3 log
       slots, 2 execute and 2 write commands in flight, 2 return places,
       2 slots per entry
     - 1,492,528 states, 42 s, no error
   * - pipeline, safety, two samples
     - one rule per clock edge: port register, op buffer, match, window, log
       with its head, execute with the scheduler's return owner, result register
       and SRAM write, return queue, op and return credit loops
     - 2 pixels, 2 samples, values modulo 3, 3 operations, 2 entries, 2 op
       credits, 3 log words, 2 return places, 2 slots per entry, 1 mouth slot
     - 277,765 states, 11 s, no error
   * - pipeline, safety, three pixels
     - the same
     - as above with 3 pixels, 1 sample, 4 operations and 4 log words
     - 1,666,941 states, 94 s, no error
   * - pipeline, safety, one pixel
     - the same
     - as above with 1 pixel, 1 sample, 6 operations and 4 log words
     - 1,791,378 states, 91 s, no error
   * - pipeline, liveness
     - the same, checking that every run completes
     - as the two-sample run with 1 sample
     - 79,067 states, 24 s, no error

The last runs are those of ``make model`` on the models of commit 61418b1,
one model at a time on 4 threads.

Both models keep a serial reference that is advanced as each operation is
sent, in port order, and check these properties:

* at most one window entry per pixel, and a log head that belongs to a live
  entry with log work,
* a read of a pixel that has no entry sees its last write,
* every return carries the value of the serial order, and every return is
  delivered,
* when a run is over, every pixel holds its serial value and every
  operation has executed,
* op and return credits are conserved and all come back (pipeline model),
* every run completes (pipeline model, liveness).

Each model also lists paths that must be reached, and a path that is never
reached fails the run. Among them are an operation held in match while its
pixel's entry frees (S2 in the plan review), an accumulator holding two
operations, a return slot that keeps a prefix, a compare-and-swap head
waiting for its compare word, a full window, log and return queue, and in the
pipeline model a short requester that owns the return places while another
that needs one asks (in every run with more than one pixel), a two-slot
accumulator and the log head each owning them, and a returning operation in
match that meets an owner. The
kept versions of both models report no error, so no counterexample has
become a test yet.

The writer of the models decided the following:

* The ordering model makes the SRAM read and the window lookup one step. The
  pipeline model checks the cycle between them.
* The scheduler's round-robin arbiter is a free choice among the requesters,
  which covers every order that round robin can give.
* A pipeline run starts with the mouth full and one earlier return in the
  queue, so the return path pushes back from the second operation, and the
  top frees mouth slots at will.
* A finished run starts again, so only a stuck run can stutter, which is
  what the liveness check looks for.
* Add stands for the commutative class, with coverage 1 to 3 and with or
  without a return. With two samples an add without a return covers both.
  Exchange and compare-and-swap stand for the order-dependent class and
  always cover every sample with a return.
* Fields that are idle are undefined, to keep the state count down.

The models leave out:

* the blend arithmetic and the other commutative opcodes, whose combining
  has the same structure as add, and ``WRITE`` and ``DRAIN``,
* the top level (expansion, crossbar, return FIFO, tile sequencing), reset
  and the texture pipe,
* the full sizes. They have 2 entries where the RTL has 6, 2 op credits for 8,
  3 or 4 log words for 64, 2 return places for 4, 2 slots per entry for 4 and
  1 mouth slot for 4, and runs of 3 to 6 operations,
* runs of four operations on two samples. That run of the pipeline model
  reaches 4,645,504 states and passes the 300 s limit, so the run on two
  samples sends three operations into three log words. Four operations run
  on three pixels with one sample and six on one pixel with one sample, both
  with four log words, where a compare-and-swap held by its compare word alone
  is reached,
* the RTL's early pixel comparison. The pipeline model compares pixels in the
  match cycle itself, and the testbench checks in every cycle that the RTL's
  registered comparison agrees with a direct one.

ECO 1: atomic load
------------------

ECO 1 adds one atomic opcode to the top in metal, on the routed top of base
1.4. The base's RTL stays as release 1.3 left it, and the change is a patch
that make applies to a copy (``eco/eco1.patch``). The partition is not
changed, and keeps the base's layout and sign-off.

Function
~~~~~~~~

Opcode 12 is reserved on the link, and the base drops a fragment that carries
it. In the ECO 1 netlist opcode 12 is ``LOAD``, an atomic read:

* A ``LOAD`` with coverage returns exactly one beat, its tag and the old
  value of its lowest covered sample, at its place in the serial order like
  any other atomic. It changes no sample.
* A ``LOAD`` with zero coverage is dropped like any atomic, and holds no
  return slot.
* Blend enable does not affect it, since it is not a blend.
* Opcodes 13 to 15 are still dropped.

Each behaviour belongs to one netlist:

=====================================  ========================  ==========================
Fragment                               Base netlist (1.4)        ECO 1 netlist
=====================================  ========================  ==========================
opcode 12, coverage not zero           dropped, no return        ``LOAD``, one return beat
opcode 12, zero coverage               dropped                   dropped
opcodes 13 to 15                       dropped                   dropped
every other opcode and packet kind     as specified              unchanged
=====================================  ========================  ==========================

How a load reaches the banks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Inside the design opcode 12 is the banks' own pixel write (``OP_WRITE``),
which tile clear and tile load send. A ``LOAD`` that reached a bank with its
own opcode would write its operand over the pixel. The decode therefore
carries a ``LOAD`` to the banks as ``ADD`` with operand 0. Adding 0 leaves
every covered sample as it was, and the return is the old value of the
return sample, so the bank needs no change. In the bank a ``LOAD`` is in the
commutative class. It combines in the merge window with other adds of its
pixel, and its return slot gives the prefix of those adds, which is the
value that the serial order gives it. A fifth returning add or load on one
entry goes to the log as any add does. The latency is an add's.

The remap must lie ahead of every path by which a fragment's opcode reaches
the op word, and after the skid buffer, because a packet is classified once
before the port register and its opcode field is read again at the head.
Tile clear and tile load keep sending ``OP_WRITE``, because their words are
formed by the tile sequencer and the load lane, not from the head packet.

Where the change sits
~~~~~~~~~~~~~~~~~~~~~

The change is confined to ``rop_decode`` and has two parts:

* The classification ahead of the port register takes opcodes 2 to 12 as
  atomic, where the base takes 2 to 11. The class bits ``atomic`` and
  ``usable`` then mark a ``LOAD``, so it reserves a return slot, sets the
  return bit on its lowest live lane and issues like an add. No class bit is
  added, since a new bit would be a new register in the port register and in
  both skid buffer entries, which a metal-only change cannot add.
* After the port register, a load term is decoded from the head's opcode
  bits (``head_data[75:72]`` equal to 12). In the same cycle it turns the
  opcode into ``ADD`` and forces the single 32-bit operand to 0, ahead of the
  issue register, which holds one common operand for the four lanes.

Forcing the operand later costs more: after expansion it would take 4 x 32
gates, and at the mouths 8 x 32 gates and a load bit in a new register. The
estimate for the chosen place is about 40 gates: 32 AND gates on the
operand, three or four on the opcode, the load decode and a small change to
the atomic range, and a buffer for the load term, which drives about 36
gate inputs.

Changed logic
~~~~~~~~~~~~~

We synthesized the base top and the patched top with the same commands,
settings and partition views (``make synth-top`` and ``make synth-eco1``),
and compared every register's next state and every output of the two
netlists (``make eco1-cones``). Of 12,757 endpoints, 37 differ, all of them
registers. No output port changes, and neither entry of the skid buffer
changes, since each entry loads a copy of the port register.

In the table, ``c`` is ``frag_data[75:72]`` ahead of the port register. ``h``
is the head's opcode, ``u_ingress.port_data[75:72]``, or with
``u_ingress.buffer_select`` set, ``u_ingress.entry[75:72]`` or
``u_ingress.entry[171:168]`` as ``u_ingress.read_slot`` selects. ``f`` is the
fragment path of the issue register's data selects, which is
``~broadcast_select`` (no clear running, and the head not a tile end). The
load term is ``L = f & (h == 12)``.

.. list-table::
   :header-rows: 1
   :widths: 26 32 42

   * - Register (D input)
     - Base
     - ECO 1
   * - ``u_ingress.port_class[16]``, class bit ``atomic``
     - ``(c3 | c2 | c1) & ~(c3 & c2)``, opcodes 2 to 11
     - ``(c3 | c2 | c1) & ~(c3 & c2 & (c1 | c0))``, opcodes 2 to 12
   * - ``u_ingress.port_class[19]``, class bit ``usable``
     - fragment kind, blend or atomic, and some coverage
     - the same with the new atomic term
   * - ``u_issue.op_opcode[3]`` and ``[2]``
     - ``h3`` and ``h2`` on the fragment path
     - the base function ``& ~L``
   * - ``u_issue.op_opcode[1]``
     - ``h1`` on the fragment path
     - the base function ``| L``
   * - ``u_issue.op_operand[31:0]``
     - the head's operand bit on the fragment path
     - the fragment path term ``& ~L``

``u_issue.op_opcode[0]`` keeps its function, because bit 0 of both 12 and
``ADD`` is 0. The broadcast path of the issue register (clear value,
``WRITE`` and ``DRAIN``) is unchanged in every bit.

The base's synthesized netlist already holds most of what the change needs.
It is release 1.3's synthesis byte for byte, since the RTL and commands are
the same. The nets are given by function, because synthesis names them by
number, and the metal ECO finds them in the routed database from the
register pins named above:

* Class bits. A single NAND2 of ``frag_data[74]`` and ``frag_data[75]`` feeds
  the D cones of ``port_class[16]`` and ``port_class[19]`` and nothing else.
  Driving its two loads from ``~(c3 & c2 & (c1 | c0))`` instead (an OA211 and
  an inverter) makes both changes.
* Load term. The D nets of ``op_opcode[3]`` and ``op_opcode[2]`` are
  ``h3 | ~f`` and ``h2 | ~f``, the input of the inverter that drives
  ``op_opcode[1]`` is ``~(h1 & f)``, and the head mux of bit 72 has an
  inverted output (``~h0``). One AND5 of these four and ``f`` gives ``L``,
  and one inverter gives ``~L``.
* Opcode. Two AND2 gates (``& ~L``) and one OR2 (``| L``) in front of the D
  pins of ``op_opcode[3:1]``.
* Operand. The gate that drives each operand bit's D input already combines
  the head's operand bit with the fragment path select: 19 bits take ``f``,
  8 bits take ``~f``, and 5 bits take ``f`` as two factors, of which the
  "head not a tile end" factor is the one to gate. Three new select nets,
  ``f & ~L``, ``~f | L`` and that factor ``& ~L``, one gate each, take over
  the 32 select pins, so no gate is needed on the operand bits themselves.

That is 10 gates and 37 input pins moved, with buffering on the three
select nets (19, 8 and 5 loads) and on ``L`` and ``~L`` (3 and 4 loads).
The plan's estimate of about 40 gates assumed an AND gate on each operand
bit, which remains the fallback if the routed database no longer has the
shared selects. We made this edit by hand on a copy of the base netlist. The
cone comparison then found no endpoint that differs from the ECO 1
synthesis, and the equivalence check proved the edited netlist equal to the
patched RTL, with the partitions as boxes and ``scan_en`` at 0, where the
unedited base netlist fails the same check. The edit was
a one-off check and is not kept, since its net names are those of one
synthesis run.

The load term adds three gate levels (AND5, inverter, AND2) between the
head's opcode registers and the issue register's operand and opcode D pins,
which the ECO's timing at SS must show to close. A fresh synthesis of the
patched RTL is not a measure of the change's cost, because synthesis
restructures freely:

=============================  ==========  ==========
Cone, union over its bits      Base        ECO 1
                               synthesis   synthesis
=============================  ==========  ==========
``u_ingress.port_class``       10 cells    14 cells
``u_issue.op_opcode``          24 cells    22 cells
``u_issue.op_operand``         126 cells   85 cells
whole top, partitions apart    31,609      31,569
=============================  ==========  ==========

The ECO 1 synthesis folded ``L`` into the operand select as above, and it
also restructured return FIFO logic whose function did not change.

The metal ECO takes the wider form, which needs no knowledge of the routed
database's gates: it takes over the D pins of the 37 registers and decodes
from register nets alone. Its gate table (``eco/eco1_gates.tcl``) has 63
gates in the spare mix's functions. The arrival class takes opcode 12 from
the packet bits ahead of the port register's hold buffers, once for the
atomic and the usable bit. The head's load term is decoded from the port
register and from both skid buffer entries, with the read slot and the
buffer select, and the tile sequencer's broadcast select keeps its own
opcode 12. The keep term reaches the 32 operand and 2 opcode AND gates
through two BUFx4 of 17 loads each. On the development layout (run record
"Base 1.4 and ECO 1, development layouts") it takes 63 spares from eight
groups at the west end of the spine, adds 1,134 um of wire, and leaves
+16.5 ps of setup at SS in the flow, on the usable bit.

Bench on the patched RTL
~~~~~~~~~~~~~~~~~~~~~~~~

The base testbench, unchanged, was run on the patched copy
(``make bench-eco1``, and the same runs in the second simulator). Eleven of
its twelve runs pass in both simulators, ``random`` with seeds 1 and 2 among
them, whose mix holds opcodes 0 to 11 only. The ``malformed`` run fails at
edge 157 with one unexpected return (tag 0001, value 0x00001000). That is the
opcode 12 fragment with full coverage, which the base bench expects to be
dropped, returning the clear value of its pixel as ``LOAD`` must. The
atomic latency of every opcode stays at 10 cycles.

The patch also changes the bench, the reference model and its tests for
``LOAD``. The random mix draws opcode 12 as ``LOAD`` and the reserved ones as
13 to 15, and the atomics run adds the directed cases: a load alone with its
lowest covered sample in each of the 16 places, only high samples covered,
among adds and every other opcode on one pixel (more returning operations
than the four return slots), after an exchange and after a compare-and-swap
that succeeds and one that fails, at full rate on distinct footprints and on
one footprint, under return back-pressure, with zero coverage, with blend
enable off, behind a clear, a load begin and a drain, and in the first cycle
after a reset. ``FIGURE atomic_latency_cycles`` covers ``LOAD`` (10 cycles).
On the patched RTL all twelve runs pass, and the sign-off's mutants catch 29
of 30, with three proved equivalent. The survivor inverts return beat 1 in
the bank's return queue, which matters only when beat 1 is valid and beat 0
is not; the merge window gives return slots lowest first, so that case cannot
occur, and release 1.3 had the same survivor. On the base RTL ten of the
twelve patched runs fail, each waiting for a load's return, and the two bad
patches under ``tests/cases/eco1_bench`` (a load that keeps its opcode, or
its operand) fail the atomics run (``make eco1-bench-cases``).
