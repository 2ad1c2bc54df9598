Bytom-ROP interface
===================

Bytom-ROP is seen from outside through four valid/ready links, a texture bus
that passes straight through it, the scan ports and one clock with one reset.
Its state is visible only through three configuration registers, the atomic
returns and the tile contents that a tile end writes back. The tile-bank
partition ``rop_bank`` is hardened on its own, and its ports are given at the
end because the partition is built and timed at its own boundary.

Top ports
---------

Delays are the time that the neighbor takes outside the block, counted from
the mean clock arrival at the registers, in the functional mode.

==================  ====  =====  =====  ======================================  ===========
Port                Dir   Width  Edge   Use                                     Outside (ps)
==================  ====  =====  =====  ======================================  ===========
``clk``             in    1      west   the only clock
``rst_n``           in    1      west   reset, active low, asynchronous
``frag_valid``      in    1      west   packet offered                          400
``frag_ready``      out   1      west   packet taken                            400
``frag_data``       in    96     west   packet                                  400
``ret_valid``       out   1      west   atomic return offered                   445
``ret_ready``       in    1      west   atomic return taken                     445
``ret_data``        out   48     west   tag in [47:32], old value in [31:0]     445
``wb_valid``        out   1      east   writeback beat offered                  490
``wb_ready``        in    1      east   writeback beat taken                    490
``wb_last``         out   1      east   final beat of a tile                    490
``wb_data``         out   256    east   writeback beat                          490
``load_valid``      in    1      east   tile load beat offered                  490
``load_ready``      out   1      east   tile load beat taken                    490
``load_last``       in    1      east   final beat of a load                    490
``load_data``       in    256    east   tile load beat                          490
``tex_in_valid``    in    1      south  texture beat present                    310
``tex_in_data``     in    256    south  texture beat                            310
``tex_out_valid``   out   1      north  texture beat present                    310
``tex_out_data``    out   256    north  texture beat                            310
``scan_en``         in    1      west   shift enable                            constant
``scan_in``         in    36     west   chain inputs                            2000 (shift)
``scan_out``        out   36     west   chain outputs                           2000 (shift)
==================  ====  =====  =====  ======================================  ===========

A transfer on a link happens at a rising edge of ``clk`` at which its valid
and ready are both 1. No valid depends combinationally on the ready of its own
link, in either direction. ``frag_ready`` and ``load_ready`` are each a flop
ANDed with the reset of its region, with no other logic. Once ``ret_valid`` or
``wb_valid`` is 1, the design holds it and its data at the same value until
the beat transfers, except when a reset clears it. A sender may lower
``frag_valid`` or ``load_valid`` without a transfer, and nothing is taken.
The valids and readys are defined in every cycle. A data port (``frag_data``,
``ret_data``, ``wb_data``, ``wb_last``, ``load_data``, ``load_last``,
``tex_in_data`` and ``tex_out_data``) is defined only in a cycle in which its
valid is 1, and its value in other cycles is not specified.

The texture bus has no ready. ``scan_en`` is 0 in the functional mode. In the
shift mode (10 ns clock) ``scan_en`` is 1 and ``rst_n`` is held at 1, so
``scan_en`` is never timed and must be steady before the first shift edge.
Scan chain ``c`` of the top runs from ``scan_in[c]`` to ``scan_out[c]`` for
``c`` from 0 to 3 through top flops only. Chain ``c`` of partition
``u_bank<b>`` runs from ``scan_in[4 + 4b + c]`` through 189 or 190 top flops
near that partition, then through the partition's own chain ``c``, to
``scan_out[4 + 4b + c]``. All 36 chains hold 1,518 to 1,520 flops. The chains
are stitched after placement, so in the RTL every ``scan_out`` bit is 0 and
``scan_in`` is unused.

Packets
-------

Every transfer on ``frag_data`` is one packet. Packets take effect in the
order in which they transfer, and "directly follows" below means the next
packet in that order, however many idle cycles lie between. Bits that a kind
does not use are reserved and ignored.

=========  ====================  =================================================
[95:94]    Kind                  Content
=========  ====================  =================================================
0          fragment              one coverage footprint with one operation
1          configuration         clear value, resolve mode, blend enable
2          tile control          tile begin (keep, clear, load) or tile end
3          operand extension     compare value of the compare-and-swap after it
=========  ====================  =================================================

Fragment
~~~~~~~~

=========  ===========================================================
Bits       Field
=========  ===========================================================
[31:0]     operand (RGBA8 for blends, R in [7:0], G in [15:8],
           B in [23:16], A in [31:24], an integer for atomics)
[47:32]    tag
[63:48]    coverage, bit ``4*lane + sample``
[67:64]    ``fx``, footprint column (0 to 15)
[71:68]    ``fy``, footprint row (0 to 15)
[75:72]    opcode
=========  ===========================================================

A fragment covers the 2x2 pixels of footprint (``fx``, ``fy``) in the
32x32-pixel tile. Lane ``{y[0], x[0]}`` is pixel (``2*fx + x[0]``,
``2*fy + y[0]``), and each pixel has four samples.

Configuration
~~~~~~~~~~~~~

==========  ==============================================  ===========
Bits        Register                                        Reset value
==========  ==============================================  ===========
[31:0]      clear value, written to every sample by a       0
            tile begin with clear
[32]        resolve mode (0 average, 1 sample)              0
[33]        blend enable (0 drops blend fragments)          1
==========  ==============================================  ===========

These three registers are the only registers that the packets set. A
configuration packet writes all three at once and acts on the packets that
follow it. Fragments that were taken before it are unaffected, even where
they have not yet reached the banks. The resolve mode is read when a tile end
is processed, and that copy holds for the whole writeback of that tile.

Tile control
~~~~~~~~~~~~

======  ===============  ==============================================================
[1:0]   Command          Effect
======  ===============  ==============================================================
0       begin keep       nothing is written
1       begin clear      every sample of every pixel is set to the clear value
2       begin load       a load phase on the tile load link (below)
3       end              the tile is drained and written back on the writeback link
======  ===============  ==============================================================

A tile begin is not required. Fragments are applied whether or not a tile is
open, and a tile end always drains and writes back, even with no tile begin
before it.

Operand extension
~~~~~~~~~~~~~~~~~

Bits [31:0] hold the compare value of the compare-and-swap fragment that
directly follows the extension.

Malformed and dropped packets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each of these is taken from the link and has no other effect. None returns a
beat or holds a return slot.

* A fragment with opcode 13 to 15, and one with opcode 12 in the base
  netlist. In the ECO 1 netlist opcode 12 is ``LOAD`` (section
  "Operations").
* A compare-and-swap fragment that does not directly follow an operand
  extension.
* An operand extension that is not directly followed by a compare-and-swap
  fragment. Any other packet discards it, a dropped fragment included. When
  two extensions come in a row, the second replaces the first.
* An atomic fragment (opcode 2 to 11, and 12 in the ECO 1 netlist) with
  zero coverage. A compare-and-swap
  with zero coverage still uses up the extension before it.
* A blend fragment (opcode 0 or 1) while blend enable is 0.

A blend fragment with zero coverage is taken and changes nothing.

Operations
----------

Every sample is a 32-bit word. Blends read it as RGBA8 and atomics as an
integer, so a pixel can take both kinds. Each covered sample ``d`` of the
fragment is replaced as below, with operand ``s``. For the blends, ``_c`` is
each of the four channels in turn (alpha included) and ``s_a`` is the operand
alpha.

====  ==============  ================  ==========================================================
Code  Name            Class             New value of each covered sample
====  ==============  ================  ==========================================================
0     ``BLEND_ADD``   commutative       ``min(255, d_c + s_c)``
1     ``BLEND_OVER``  order-dependent   ``min(255, s_c + floor((d_c * (255 - s_a) + 127) / 255))``
2     ``ADD``         commutative       ``(d + s) mod 2^32``
3     ``UMIN``        commutative       unsigned minimum of ``d`` and ``s``
4     ``UMAX``        commutative       unsigned maximum
5     ``SMIN``        commutative       two's complement minimum
6     ``SMAX``        commutative       two's complement maximum
7     ``AND``         commutative       ``d & s``
8     ``OR``          commutative       ``d | s``
9     ``XOR``         commutative       ``d ^ s``
10    ``XCHG``        order-dependent   ``s``
11    ``CAS``         order-dependent   ``(d == compare) ? s : d``
12    ``LOAD``        commutative       ``d``, unchanged (ECO 1 netlist only)
====  ==============  ================  ==========================================================

The source-over rounding ``floor((x + 127) / 255)`` is round to nearest of
``x / 255``, which has no ties. For example, ``d_c`` = 200, ``s_c`` = 64 and
``s_a`` = 128 give 164. A compare-and-swap compares each covered sample on its
own, so some samples can take ``s`` while others keep ``d``.

Opcodes 2 to 11 are the atomics, and in the ECO 1 netlist also 12. An
atomic fragment with non-zero coverage
returns exactly one beat on ``ret_data``: its tag and the old value of its
lowest covered sample. That sample is the lowest set bit of the 16-bit
coverage, and its old value is the one it held just before this fragment in
the serial order below, whether or not a compare-and-swap succeeded. Blends
never return.

``LOAD`` is an atomic read. Its operand is ignored, and blend enable does not
affect it. It returns one beat like any other atomic, and reads the value
that the serial order gives at its place: after every operation on its
pixel taken before it, and before every operation taken after it, so it
sees the adds, exchanges and compare-and-swaps ahead of it and none behind
it. Its latency limit is that of the other atomics. In the base netlist
opcode 12 is reserved and dropped.

Pixel mapping
-------------

Pixel (``x``, ``y``) with ``x`` and ``y`` from 0 to 31 belongs to footprint
(``fx``, ``fy``) = (``x >> 1``, ``y >> 1``). It is held in bank

``b = {fx[0] ^ fy[0], y[0] ^ fy[1], x[0] ^ fx[1]}``

at index ``i = {fy[3:0], fx[3:1]}`` (0 to 127). The four pixels of a
footprint always lie in four different banks. Going back from bank ``b`` and
index ``i``, ``fy = i[6:3]``, ``fx = {i[2:0], b[2] ^ i[3]}``,
``y[0] = b[1] ^ i[4]`` and ``x[0] = b[0] ^ i[0]``. The load and writeback
beats below are ordered by bank and index.

Tiles
-----

Clear
~~~~~

A tile begin with clear sets all four samples of every pixel to the clear
value that stands at that point in the packet order.

Load
~~~~

A tile begin with load opens a load phase. ``load_ready`` is 0 outside a load
phase. Beat ``k`` of the phase (from 0) carries sample ``k % 4`` of the pixel
at index ``k / 4`` in every bank, with bank ``b`` in ``load_data[32*b +: 32]``.
The phase ends after beat 511, or earlier after a beat with ``load_last`` = 1.
Pixels and samples that an early end does not reach keep their values.
``load_last`` on beat 511 is expected but not needed.

Tile end and writeback
~~~~~~~~~~~~~~~~~~~~~~

A tile end waits until the writeback of the tile before it has fully left,
which is when its ``wb_last`` beat transfers. It then reads the resolve mode
and drains all eight banks, which stream their pixels in index order to the
writeback link.

In average mode the writeback is 128 beats. Beat ``i`` carries pixel ``i`` of
bank ``b`` in ``wb_data[32*b +: 32]``, and each channel is
``(s0 + s1 + s2 + s3 + 2) >> 2`` of its four samples. In sample mode the
writeback is 512 beats, and beat ``4*i + s`` carries sample ``s`` of pixel
``i`` of bank ``b`` in the same lane. ``wb_last`` is 1 on the final beat of a
tile and 0 on every other beat.

Texture bus
~~~~~~~~~~~

The texture bus is a plain two-stage pipeline. A beat that the design samples
on ``tex_in_valid`` and ``tex_in_data`` at edge ``E`` is driven on
``tex_out_valid`` and ``tex_out_data`` from just after ``E + 1`` and is
sampled by the consumer at ``E + 2``. A cycle with ``tex_in_valid`` = 0 gives
``tex_out_valid`` = 0 two edges later. ``tex_out_data`` is defined only in a
cycle with ``tex_out_valid`` = 1. The bus is independent of every other port
and never stalls.

Where requests meet
-------------------

Same pixel
~~~~~~~~~~

Every operation on a pixel takes effect in the order in which its packet
transferred on ``frag_data`` (the serial order). Tile clears and loads take
their place in the same order. The final value of every sample, and every
returned value, is exactly that of applying the operations one at a time in
that order. This holds for every pair of operations, in either order:

* two commutative operations of the same opcode,
* two commutative operations of different opcodes,
* a commutative and an order-dependent operation,
* two order-dependent operations,
* a blend and an atomic,
* an operation and a tile clear or load write,

and for any sample masks, equal, overlapping or disjoint. Inside a bank,
commutative operations of one opcode that wait on one pixel may be combined
before the SRAM is written, and other waiting work is queued in arrival
order. Neither is visible at the ports.

For example, samples 0 and 1 of pixel (0, 0) hold 100 and 200. Fragment A is
``ADD`` 5 with coverage 0x0002, and fragment B, taken after A, is ``ADD`` 2
with coverage 0x0003. A returns 200 and B returns 100, and the samples end at
102 and 207.

Same bank and across banks
~~~~~~~~~~~~~~~~~~~~~~~~~~

Operations on different pixels do not affect each other, whether or not they
share a bank. Their relative timing, and therefore the order of their
returns, is free.

Return link
~~~~~~~~~~~

Returns of different fragments may leave in any order, including two
fragments on the same pixel. The tag is not interpreted and need not be
unique, so a testbench matches returns by tag and value. A return beat is
never lost. The design holds 17 return beats, counting those still in
flight (16 in the return FIFO and one in the ``ret_data`` register). While
``ret_ready`` is 0, the eighteenth returning atomic fragment waits inside the design with every packet after it, and ``frag_ready`` falls
once the ingress buffer behind it is full. Atomics with zero coverage hold no
return beat. Banks are never stalled by ``ret_ready``.

Tile clear and load against fragments
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Packets after a tile begin with clear or load wait until the clear or the
load phase has ended. ``frag_ready`` may be 0 for that time. A
fragment before the tile begin acts on the old contents and is then
overwritten, and a fragment after it acts on the cleared or loaded value.
``load_ready`` is also 0 in a cycle where a bank cannot take one more write,
so the load link can stall during its phase.

Drain against fragments and the next tile
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The writeback of a tile holds the effect of every packet before its tile end
and of none after it. Every packet after a tile end waits until every bank
has delivered its 128 drain beats to the top. A configuration directly after
a tile end is such a packet, so it cannot change that tile's resolve mode. It
acts on the next tile end (resolve mode), the next tile begin with clear
(clear value) and the fragments after it (blend enable).

The next tile's clear or load can start while the previous writeback is still
leaving, and the writeback carries the drained values, not the new ones. A
second tile end waits until the first writeback has fully left. While
``wb_ready`` is 0 the drain backs up into the banks, and packets after the
tile end wait.

SRAM read and write of one address
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Where an SRAM of a bank is read and written at the same address on the same
edge, the read returns the old word. The banks rely on nothing more, and the
order seen at the ports does not depend on it.

Reset
-----

``rst_n`` is active low and may change at any time. It is sampled as data by
a two-flop synchronizer, and both its assertion and its release then act
synchronously. Let E0 be the first rising edge of ``clk`` at which ``rst_n``
is sampled 0, and R0 the first rising edge after it at which ``rst_n`` is
sampled 1. ``rst_n`` must be 0 for at least 8 consecutive rising edges, so
R0 is at least E0 + 8.

* Every control register of the top, apart from the synchronizer, its
  fan-out and the texture bus, is cleared at each edge from E0 + 4 to R0 + 3.
  The partitions are cleared one edge later, from E0 + 5 to R0 + 4.
* ``frag_ready`` and ``load_ready`` are 0 in every cycle from just after
  E0 + 3 until just after R0 + 3, so no transfer completes on ``frag_data`` or
  ``load_data`` at any edge from E0 + 4 to R0 + 3.
* ``ret_valid`` and ``wb_valid`` are 0 from just after E0 + 3 and stay 0 until
  new work reaches them after the reset.
* The first transfer after the reset can complete at edge R0 + 4.
* Packets and load beats taken at edges E0 to E0 + 3 are discarded with
  everything else in flight, as are returns and writeback beats that have not
  transferred by E0 + 3, the rest of a load phase and a pending operand
  extension. Return and writeback beats that transfer up to E0 + 3 are
  ordinary beats.

A reset clears every control register, credit counter, FIFO, window entry,
log pointer and the tile state, and sets the configuration registers to their
reset values. It does not change the SRAM contents, which are unknown after
power-up. Work that was in flight may have been partly written, so pixel
values after a reset are not specified, and a testbench clears or loads a tile
before it checks them. There is one exception. When E0 comes after the
``wb_last`` beat of a tile end has transferred, with no packet taken after
that tile end, every pixel keeps the values that the writeback showed.

The texture bus takes no reset and carries on through one. Every beat is
still delivered two cycles after it is taken. After power-up, two edges with
``tex_in_valid`` known make ``tex_out_valid`` known.

Partition ports
---------------

Each of the eight partitions ``u_bank0`` to ``u_bank7`` is one ``rop_bank``.
Every port is registered inside the partition, and flow control is by credit
pulses, so no combinational path crosses its boundary. ``op_data``,
``ret_data`` and ``drain_data`` are defined only in a cycle in which their
valid is 1.

==================  ====  =====  ============================================
Port                Dir   Width  Use
==================  ====  =====  ============================================
``clk``             in    1      clock
``rst_n``           in    1      synchronous reset, active low
``scan_en``         in    1      shift enable
``scan_in``         in    4      chain inputs
``scan_out``        out   4      chain outputs
``op_valid``        in    1      operation present
``op_data``         in    96     operation word
``op_credit``       out   1      one op-buffer entry freed (pulse)
``ret_valid``       out   1      return present
``ret_data``        out   48     tag in [47:32], old value in [31:0]
``ret_credit``      in    1      one return slot freed at the mouth (pulse)
``drain_valid``     out   1      drain beat present
``drain_data``      out   128    sample ``s`` in ``[32*s +: 32]``
``drain_credit``    in    1      one drain slot freed at the mouth (pulse)
==================  ====  =====  ============================================

=========  ==================================================================
Bits       ``op_data`` field
=========  ==================================================================
[95:92]    opcode, 0 to 11 as above, 12 ``WRITE``, 13 ``DRAIN``
           (14 and 15 are never sent, and are dropped with their credit
           returned)
[91:85]    pixel index
[84:81]    sample mask
[80]       return
[79:64]    tag
[63:32]    operand (the value, for ``WRITE``)
[31:0]     compare value (``CAS`` only, else 0)
=========  ==================================================================

The top expands a fragment into one operation for each lane with a non-zero
mask, ``coverage[4*lane +: 4]``. For an atomic it sets the return bit on the
operation of the lowest such lane only. In the ECO 1 netlist a ``LOAD``
fragment is sent as ``ADD`` with operand 0, so opcode 12 on ``op_data`` is
always ``WRITE``. A tile clear sends 128 ``WRITE``
operations to every bank (indices 0 to 127, mask 0xF), and load beat ``k``
sends one ``WRITE`` to every bank with mask ``1 << (k % 4)``. ``WRITE``
combines only with ``WRITE``, the later value winning in each sample, and
returns nothing. ``DRAIN`` starts the drain once every earlier operation of
the bank has been executed and written. Every field of a ``DRAIN`` other than
its opcode is ignored. The bank then reads pixels 0 to 127 in
index order, one per cycle as drain credits allow, and holds later operations
until it has read the last.

Credits start at these values after reset. The top holds one op credit
counter for each bank, and the bank holds its return and drain counters. A
bank sends a return or drain beat only with a credit in hand. A credit pulse
may come any number of cycles after the beat that used its slot. The bank never
refuses an operation that the top had a credit for.

================================  ================  =====
Counter                           Held by           Reset
================================  ================  =====
op credits (``OP_BUFFER_DEPTH``)  top, one a bank   8
return slots at the mouth         bank              2
drain slots at the mouth          bank              5
================================  ================  =====

The partition's ``rst_n`` is synchronous and comes from a register of the
top, so it stays low for at least 8 edges, as the top's own. The partition
registers it once. With E0 and R0 counted at the partition's port, its control
registers and credit counters are cleared at edges E0 + 1 to R0, its
``op_credit``, ``ret_valid`` and ``drain_valid`` are 0 from just after E0 + 1,
and the first operation it acts on is one sampled at the port at R0 + 1 or
later. The top sends no operation that could reach a bank's port before
then. After a reset of the whole block the first operation reaches a bank's
port three edges after the first transfer on ``frag_data``, two edges after
the first edge at which the bank acts on its port again.

Measured figures
----------------

The testbench prints these figures. The first three have limits.

=============================  ======================================================  =========
Figure                         Definition                                              Limit
=============================  ======================================================  =========
``footprint_rate``             fragments of a tile taken, divided by the edges from    at least
                               the one that takes its first fragment to the one that   1.0
                               takes its last (both counted), with full coverage and
                               every output ready, counted once any tile clear or
                               load before the first fragment has ended
``atomic_latency_cycles``      largest, over every atomic opcode, of the edges from    at most
                               the one that takes the fragment to the first at which   12
                               ``ret_valid`` with its tag is sampled 1, with
                               ``ret_ready`` at 1 and no other traffic
``texture_latency_cycles``     edge that samples a beat on ``tex_out`` minus the       exactly
                               edge that took it on ``tex_in``                         2
``tile_turnaround_cycles``     edges from the one that takes a tile end to the first   record
                               from which the link takes a packet in every cycle       only
                               again, with packets offered in every cycle
=============================  ======================================================  =========

The limit of ``footprint_rate`` covers blends and atomics whose returns spread
over the banks. A stream of returning atomics whose returns all leave one
bank, such as one footprint, runs at about 0.5, and a compare-and-swap takes
two packets.

For a compare-and-swap the latency counts from its fragment, not from the
extension before it.
