Bytom-ROP plan review
=====================

Before any design work the architecture plan went to reviewers who had no part
in it and were given only the requirements and the plan. They worked concrete
cases through it and reported faults that they could show. Rows R1 to R13 are
their findings. Rows S1 to S3 come from a second review of the plan, and rows
T1 to T9 from a review of the changed clock tree, power grid and texture band
of the top, which went to a reviewer with no part in the change, given only
the requirements and the changed plan. Rows U1 to U6 come from a review of the
rewritten partition-port skew rule, given in the same way to a reviewer with
no part in it, with only the requirements and the changed section of the
specification. Rows P1 to P4 come from the review of the release 1.2 plan for
clock power, and rows G1 to G16 from a review of the specification's clock
gating section before the RTL was changed, given to a reviewer with no part in
it, with only the requirements and that section. The G rows give each finding
in short, as it was taken into the section; the review graded no severity for
them, so that column is left empty. Rows Q1 to Q5 come from a review of the
release 1.3 plan (hold buffers and the mouth clocks), given to a reviewer with
no part in it, with the requirements and the whole plan. Rows C1 to C10 come
from a review of the specification's rewritten clocking section, given to a
reviewer with no part in it, with only the requirements and that section. It
was held after the first layouts of the new structure had been built, not
before them. Where a C row's fix is not yet made, the row says so. Rows E1 to
E4 come from a review of the release 1.4 plan (spare cells, the trunk's
routing rule and ECO 1, the atomic load), given to a reviewer with no part in
it, with the requirements and the whole plan. The reviewer found ECO 1's
function sound in every case worked, the load's latency of 9 cycles plus the
3 repeater stages included. Every other fix below is now part of the
specification.

Runs named ``test=...`` are runs of the top-level testbench, named by their
arguments. Rows marked "first full layout pass" are covered by a run of the
routed design that has not been made yet.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - An isolated exchange on an idle bank is appended to the log SRAM, read
       back and loaded into the head before it executes. That gives 13 cycles
       to ``ret_data`` with no spine stage, 14 for compare-and-swap and up to
       16 with spine stages, against 12.
     - high
     - An operation with no earlier work on its pixel goes straight to
       execute in the cycle after match, whatever its opcode. The log has a
       head register that holds a whole operation, compare value included,
       and an operation appended to an empty log goes straight into it.
     - ``test=atomics`` measures every atomic opcode into
       ``atomic_latency_cycles``. The bank pipeline model includes the
       bypass.
   * - R2
     - An atomic add with coverage 0xFFFF becomes four pixel operations that
       differ only in pixel index, so either none returns or all four do, for
       one reserved return slot.
     - high
     - The bank operation word carries a return bit, set by expansion on the
       pixel operation that holds the lowest covered sample.
     - ``test=atomics`` with full and partial coverage, the lowest sample in
       each of the four lanes, expecting one return per fragment.
   * - R3
     - Samples 0 and 1 hold 100 and 200. A adds 5 to sample 1 and B adds 2 to
       samples 0 and 1, both returning. One operand over the union of masks
       returns 105 for B and leaves sample 0 at 107, where the serial order
       gives 100 and 102.
     - high
     - Combining is per sample. Each sample's accumulator takes only the
       operations that cover it, and a return slot keeps the prefix of its own
       return sample.
     - ``test=hazards`` with unequal masks on one pixel for every commutative
       opcode, checked against the reference model.
   * - R4
     - A source-over with the SRAM read inside the execute loop takes about
       1,094 ps with setup at the slow corner, against 837 ps. The SRAM write
       setup and its hold buffers also sat on the loop.
     - high
     - Every operation reads its pixel early and registers the data during
       match. The loop runs from the entry or that register through the blend
       back to the entry. The blend is built for depth in SLVT, and the SRAM
       write follows one cycle later from the entry register.
     - Placed slow-corner timing of ``rop_bank`` from the trial netlist, with
       the loop's worst path in its run record.
   * - R5
     - ``rst_n`` low for one cycle with texture beats in every cycle clears
       the stage valids for three edges or more, so three to five beats from
       a neighbor that was not reset never reach ``tex_out``.
     - high
     - The texture pipe takes no reset and flushes in two cycles.
     - ``test=reset,seed=1`` and ``test=reset,seed=2`` keep texture traffic
       running through every reset and expect each beat two cycles later. The
       four-state reset simulation drives ``tex_in_valid`` known.
   * - R6
     - An atomic with coverage 0x0000 reserves a return slot, but all its
       pixel operations are dropped, so the slot never frees. After 16 such
       packets ingress stalls for good.
     - medium
     - Such an atomic is dropped, reserves nothing and returns nothing.
     - ``test=malformed`` sends more empty atomics than return slots, then
       an atomic that must return.
   * - R7
     - ``rst_n`` falls between two edges. The ingress registers clear one
       edge after the fan-out captures it, while ``frag_ready`` still comes
       from a flop at 1, so a fragment offered in that cycle is taken and
       lost. ``load_ready`` behaves the same.
     - medium
     - Each ready is gated by the reset stage that clears the registers
       behind it.
     - An assertion in the testbench that no handshake completes while the
       logic behind it is in reset, in both ``test=reset`` runs.
   * - R8
     - The plan counted 1,600 tracks in a 30 um spine, M2 included, which the
       spine's own cells use. M4 and M6 alone give about 1,030 tracks after
       straps, against 850 through-wires (83%) before local routing.
     - medium
     - The spine is sized on M4 and M6 only, at about 42 um, for an outline
       of about 430 x 222 um.
     - Global route of the top with its congestion map. The trial route had
       332 overflowed gcells near the west end. The routed layouts that
       followed placed the west end's stages by their ports, and the final
       top's global route ends with no overflowed gcell edge, which the route
       gate now requires (run record "Top clock trunk and the partition-port
       register skew").
   * - R9
     - A mouth register that launches ``op_data`` 28 ps late passes the 30 ps
       port-register rule, but flat slack on that partition port then falls
       28 ps below its budget, against 25 ps allowed.
     - medium
     - Registers on partition-port paths are balanced within 10 ps, and the
       partition budgets carry those 10 ps.
     - The flat timing script over all eight contexts passes in both modes
       at SS and FF (worst difference +10.9 ps at SS and -20.4 ps at FF).
       With a clock trunk and one tap per partition column the plan's rule
       read 10.0 to 14.9 ps at SS in release 1.0 and was never met. The rule
       is now written from the budgets (rows T2 and U1 to U6), and with the
       taps balanced after the tree and again on the extracted layout every
       top register on a partition-port path lies within 12.0 ps of its
       partition's mean arrival at SS, 12.8 ps at TT and 13.9 ps at FF,
       against 15 ps (release 1.1, b074ad8). Flat timing passes all eight
       runs there (row U2).
   * - R10
     - Clear, one layer of fragments and a drain per tile give
       256 / (128 + 256 + 128 + 10) = 0.49, so ``footprint_rate`` could never
       reach 1.0.
     - medium
     - The figure counts a tile's fragment phase only. Tile turnaround is
       printed on its own for the record.
     - ``test=workload``.
   * - R11
     - Partitions run near 1.8 W/mm2, and single-point bumps at 40 um give
       about 1.9% static drop at the top, above its first share of 1.75%.
     - medium
     - The top gets 2.0% and the partition 0.5%. Bumps are modeled as pads
       with source points along the M9 straps, and one M7 strap pair stays in
       the middle of the texture band.
     - Static IR drop at both levels. The partition reads 0.357% in its
       passing run. With each partition copy counted at its 41.5 mW the top
       read 3.02% (VDD) and 3.18% (VSS) on layout F7. The grid sized from
       that current (M7 pairs on each partition's center line, M8 every
       5.4 um, bundles of three 2 um M9 straps) reads 1.03% and 1.10% in the
       release run (run record "Top power grid from the partitions'
       current").
   * - R12
     - 514 of about 1,530 top port registers sit behind clock gates. Under a
       hand-built trunk a 73 ps gate delay moves the mean by 24 ps and leaves
       the texture registers 49 ps late, against 30 ps.
     - medium
     - Clock gates sit below the trunk taps. The tree builder balanced them
       as registers, 150 ps late at SS, so they now take a copy of the buffer
       that drives tap 1's partition clock pins.
     - The clock check at the top, and the skew script at every corner. On
       the layout with the trunk the top's port registers lie within 25.5 ps
       of their mean at SS, the texture registers earliest.
   * - R13
     - A source-over entry stays busy about 7 cycles on the first log path, so
       a window of 6 could not take a new pixel every cycle. The op credit
       loop is about 6 cycles, 8 with spine stages.
     - medium
     - The specification derives the smallest window depth (4 entries) and
       the op credit loop (6 cycles). ``MERGE_DEPTH`` is 6 and
       ``OP_BUFFER_DEPTH`` is 8.
     - ``test=workload`` measures ``footprint_rate`` with distinct-pixel and
       same-pixel streams.
   * - S1
     - ``rst_n`` falls at an arbitrary time. A synchronizer with an
       asynchronous clear passes that time on, so the fan-out flops can go
       metastable or see reset a cycle apart, and ``frag_ready`` can be 1 on
       the edge that clears ingress.
     - high
     - The synchronizer samples ``rst_n`` as data with no asynchronous clear,
       so both edges of reset are synchronous. Its delay lies inside the
       minimum reset length.
     - Both ``test=reset`` runs, with resets at the minimum length whose
       edges fall at random points of the clock cycle, and the handshake
       assertion of R7.
   * - S2
     - The window is full for lack of return credits. Operation B on pixel P
       reads the SRAM while it waits behind C. P's add then writes and frees
       its entry, and B later finds no entry and uses the stale data.
     - high
     - The SRAM read for an operation is made on the edge at which it enters
       match and is made again in every cycle that it is held there.
     - ``test=held_read`` builds the sequence in every bank. Returning adds
       outrun the bank's return credits and fill its window, and a
       source-over on the pixel of an earlier add follows at swept places,
       some with ``ret_ready`` held low through the burst. An OR of zero
       returns its result, which is checked against the reference model
       with every sample at the tile end. In the project's own simulation
       targets a monitor bound into the banks counts both orders, the add's
       entry freeing while the source-over waits in match after a read on
       the edge of the add's write, and while the op ahead of it waits and
       then takes the entry (4 times each), and fails the run if either is
       missing. Without the repeated read, in a copy of the RTL, the run
       fails at the first checked result. The bank pipeline model holds the
       case too.
   * - S3
     - A configuration after a tile end changes the resolve mode while the
       last pixels of that tile still wait in the resolvers.
     - medium
     - The resolve mode is captured at tile end and held until that tile's
       ``wb_last`` leaves, and a tile end waits until the previous writeback
       has left.
     - ``test=tiles`` changes the resolve mode directly after a tile end
       while the writeback is held by ``wb_ready``.
   * - T1
     - The partition's flow constrains its ports at 490 ps and 0 ps while its
       sign-off takes 600 ps and -15 ps, so a 12 ps output path at FF passes
       the flow with +4 ps and fails sign-off by 6 ps. The flow's setup target
       is tighter and its hold target looser than the budgets.
     - medium
     - Layout 4 reads the budgets from the file that sign-off reads, and its
       flow repairs hold to a 15 ps margin, derived in the specification
       from the 7.4 ps lost in place and the 5.8 ps between the flow and
       sign-off (run record "Partition layout 4: the flow held to the
       sign-off budgets").
     - The partition's sign-off run of the first release 1.1 candidate: hold
       +13.2 ps at FF (from +3.2 ps), setup +27.5 ps at SS, every port group
       at 17.7 ps or more of hold at FF. With the -30 ps budgets of release
       1.1 (layout 5): hold +13.0 ps, setup +26.2 ps.
   * - T2
     - The 10 ps rule adds the partition's own boundary-register spread
       (7.1 ps at SS) to the mouth registers' offset, although the partition's
       budgets already count from its mean arrival. A bank register 7 ps
       after the mean and a mouth register 4 ps before it fail the rule with
       the crossing on budget.
     - medium
     - The rule is written afresh from the budgets: every top register on a
       partition-port path within the budgets' 15 ps of the partition's mean
       arrival, early or late, and the skew script measures that at SS, TT
       and FF with the old spread printed beside it (run record
       "Partition-port skew rule from the budgets"). Rows U1 to U6 review it.
     - The skew script on release 1.1 (b074ad8): 12.0 ps at SS, 12.8 ps at
       TT and 13.9 ps at FF, pass. With a skew of 5 ps it fails (status 2).
   * - T3
     - The drop analysis feeds a partition at its center line, where the kept
       M7 pair of the texture band sits. Spread over the partition, the
       current in ``u_bank1`` and ``u_bank5`` runs up to 32.4 um along each
       0.288 um M6 strap to the next pair, 0.0281 mA/um at 1.32 ohm/um, a
       further 4.9 mV (0.69%) that neither level's analysis sees.
     - medium
     - Narrow M7 straps between the band's signal tracks, VDD and VSS in
       turn every 1.152 um. No point of those partitions' M6 straps is over
       4.5 um from M7 of its rail (1.15 um between narrow straps), against
       5.4 um between the pairs of the other columns, with the signal tracks
       kept and no global route overflow (run record "Texture band partitions fed like
       the others").
     - The top's ir check: worst node of ``u_bank1`` 0.784% VDD and 0.890%
       VSS, of ``u_bank5`` 0.858% and 0.812% (0.857% and 0.811% in release
       1.1), from 0.882%, 1.065%, 1.005% and 0.954%. The worst rail over both levels is 1.46% (VSS), a sum of
       measured figures in the specification's power section.
   * - T4
     - The two texture stages' gates each get their own tree below one copied
       buffer, so most of the gate and tree delay is uncommon clock path on the
       257 stage-1 to stage-2 paths, about 10 ps of OCV at FF.
     - medium
     - Hold repair covers these paths, with 3.3 um slots beside each stage
       register.
     - Hold at FF in the top's sign-off run.
   * - T5
     - The four taps' trees are built one by one, with no common latency
       target, and east-west spine paths cross taps over about 230 ps of
       uncommon clock path at SS.
     - medium
     - The taps get the same tree builder settings and the same kind of
       sinks, and the top's port registers stay within 30 ps of their mean.
       Setup and hold of the crossing paths are checked in sign-off.
     - The skew script's port-register figures and the top's sign-off slack.
   * - T6
     - The specification gave the trial floorplan's 491.238 x 253.260 um, not
       the 493.398 x 254.340 um outline fixed at RTL freeze.
     - low
     - The floorplan tables now give the outline at RTL freeze beside the
       plan and the trial.
     - The floorplan check and the die area goal at both levels.
   * - T7
     - A texture hop is about 116 um, not 100 um.
     - low
     - Corrected. It still fits 552 ps easily.
     - Setup at SS in the top's sign-off run.
   * - T8
     - The first grid's M7 row gave 0.56 mA/um and 6 mV, which holds only when
       one strap takes a partition's whole current.
     - low
     - Corrected to 29 mA over the strap and 3.0 mV.
     - None needed.
   * - T9
     - M8 at 5.2 um per rail would also keep the 1.0 um spacing, so 5.4 um is
       not the densest.
     - low
     - The wording now gives the spacing only.
     - None needed.
   * - U1
     - The flat check takes the worst slack at the leaf pins past a port, so a
       port register's own hold loop at 12 ps, with the port path at 45 ps,
       would read 33 ps below a budget of 45 ps and fail the port with the
       crossing unchanged.
     - high
     - Both figures are taken at the same leaf pins, the budgeted slack in the
       partition alone and the flat slack in place, so a path that stays
       inside the partition counts the same in both and drops out of the
       difference. The specification now says so.
     - Flat timing in all eight copies (release 1.1 run).
   * - U2
     - Flat timing judged setup only at SS and hold only at FF. At SS a
       port-to-port crossing has the most uncommon clock path in absolute
       terms, so a hold loss there was never looked at.
     - medium
     - Flat timing now makes eight runs, setup and hold at SS and at FF in
       both modes.
     - Flat timing, eight runs, on the first release 1.1 candidate
       (150ff0b): hold at SS missed on 7 return ports of ``u_bank0`` and
       ``u_bank4`` by 25.2 to 31.0 ps against 25 ps, since the budgets carried
       nothing for the derates on the top's clock below the trunk. The
       minimum delays now carry 15 ps of variation beside the 15 ps of skew
       (-30 ps), and on release 1.1 (b074ad8) every run passes, hold at SS
       worst 7.4 ps below budget (run record "Release 1.1").
   * - U3
     - The rule did not say whether arrivals are nominal or derated, or whether
       common clock path is removed, and takes the partition's insertion delay
       from its own layout. Derated, a register 10 ps early can lead by about
       27 ps.
     - medium
     - The rule places clocks on the midpoint of each register's early and
       late arrival, and the specification says so. Derates, common path
       removal and the clock pin's real slew are left to the timing that
       decides each crossing: the top's sign-off and flat timing.
     - Hold at SS and FF in flat timing (release 1.1 run).
   * - U4
     - The budgets limit data at the port, the rule limits clock arrival. A
       launching register 25 ps early with 30 ps of clock-to-output and wire
       keeps the budget and fails the rule, and a capturing register 15 ps
       late with an 8 ps hold time passes the rule and breaks the budget.
     - medium
     - The rule stays a clock-tree target, from which the minimum delays are
       sized. Whether data meets a budget is judged by the top's sign-off with
       the partition's views and by flat timing, as the specification now
       says.
     - Hold at SS and FF in the top's sign-off and in flat timing.
   * - U5
     - Only an early launching register or a late capturing register uses the
       hold side of a budget. A two-sided rule also fails a register shared by
       two partitions whose means stand 40 ps apart, and the text did not say
       how such a register is judged.
     - medium
     - The rule stays two-sided, since it is the clock tree's target and an
       offset in the setup direction spends the top's 600 ps share, which the
       top's timing must then make up. The script prints launching
       and capturing registers apart, so the hold side can be read on its own,
       and a register on several partitions' port paths is judged against each
       of them.
     - The skew script's report (release 1.1 run).
   * - U6
     - Scan ports were left out because they switch only in shift, but hold is
       timed on the same edge whatever the period.
     - low
     - The reason was wrong and is corrected. Their far ends are chain flops
       placed by the scan stitching, not mouth registers, and their crossings
       are timed in shift by the partition's shift budgets (minimum delays of
       -15 ps) and by flat timing in shift at SS and FF.
     - Flat timing in shift mode (release 1.1 run).
   * - P1
     - An atomic add of +1 to a pixel holding 10, then +2 to the same pixel a
       cycle later. The first allocates a free entry at the end of its match
       cycle, but an entry gated only by its registered valid is not clocked
       then, so it turns valid with stale fields. Returns 10 and 10 and a
       final 12, against 10, 11 and 13.
     - high
     - An entry is gated from its registered valid or the registered next
       free pointer ``free_q``, chosen a cycle ahead, so the entry being
       allocated is clocked. Hit, allocate and combine stay data selects. The
       specification lists every entry field with its clock, writer and
       cycle.
     - ``test=hazards`` and ``test=atomics``; the directed gating tests
       ``p1_pair``, ``p1_chain`` and ``p1_window`` on the RTL and both
       netlists (a copy of the RTL with each entry gated from its valid
       alone fails the directed tests with 1,608 errors, the first an
       unknown ``op_credit`` while the pixels are written); the pipeline
       Murphi model with the entry enables, whose variant gated from the
       valid alone fails in 4 rules.
   * - P2
     - An isolated add on a pixel holding 5 after an empty cycle. A data
       register gated by the valid that it is later read behind keeps the
       previous pixel's 9, so execute returns 9 and writes 10, against 5 and
       6.
     - high
     - Each data group is enabled by the valid loaded into its stage with it
       (the D input of the stage's valid flop, qualified by advance), named in
       the register-group tables.
     - ``test=atomics`` and ``test=reset``; the directed gating tests
       ``p2_isolated`` and ``p2_reset`` on the RTL and both netlists.
   * - P3
     - Gating the mouths' return and drain data by the valid that arrives with
       them ends ``ret_valid`` and ``drain_valid`` at gate enables, whose clock
       pins lead their registers by 40 to 60 ps, which the partition's own
       run cannot see.
     - medium
     - No gate enable comes from a port in the same cycle. Those registers
       keep a data select.
     - ``make gates-synth`` in CI and ``make gates`` on the final netlists
       (no enable reaches an input port); flat timing in all eight contexts.
   * - P4
     - The plan's scan line still gave the first estimate of four top chains
       of about 1,200 flops.
     - low
     - Gates are not scan flops, so the chains keep their built lengths, 36
       of about 1,520 at the top and four of about 1,330 in each partition.
     - The scan shift simulation through every chain, with the gates' test
       enables on ``scan_en``.
   * - G1
     - The section did not say where each SRAM port's enable comes from, nor
       how much of the cycle it has ahead of a gate's early clock.
     -
     - The SRAM port table names each enable and its source registers (the
       data read from the drain, the op buffer and match through the advance
       decision, the writes from ``result_valid_q`` and ``stage_valid_q``, the
       log read from its count and the head's issue grant). The worst enable
       slack at every gate is reported for each corner.
     - The partition's final summary (gating setup and hold slack) and its
       sign-off timing.
   * - G2
     - The entry value's enable must cover the result write-back as well as
       the fill, and the fill must come exactly one edge after allocation.
     -
     - ``value`` has its own gate, enabled by the registered fill
       (``allocated_valid_q`` with ``allocated_q[i]``) or the registered
       result (``result_valid_q`` with ``result_entry_q``).
     - ``test=hazards``; the directed gating tests ``p1_window`` and
       ``s2_held``.
   * - G3
     - ``free_q`` adds a path from the allocation decision to a register
       that feeds the entry gates, which the budget did not cover.
     -
     - ``free_q`` is a register computed from registered state and this
       cycle's allocation, and its gate enables are timed like any other.
     - Partition setup at SS in the flow and in sign-off.
   * - G4
     - ``free_q`` after reset was not given, and an all-zero pointer would
       leave no entry clocked for the first allocation.
     -
     - ``free_q`` resets to entry 0, one-hot.
     - ``test=reset``; the directed gating test ``p2_reset``; the four-state
       reset simulation.
   * - G5
     - The gates add clock latency in the partition, which moves the port
       budgets' reference and the top's balance.
     -
     - Latency and skew are reported against release 1.1 in the run record,
       and the top's tree asks the partition pins for the offset that the
       new view gives.
     - The skew rule and flat timing in all eight contexts.
   * - G6
     - The tree below the entry gates and the balance of gated against free
       registers were not described.
     -
     - The partition's tree is built by the tree builder from the clock port
       with every gate in it; the spread of the registers' arrival and the
       gates' lead are reported.
     - The partition's sign-off clocks check and final summary.
   * - G7
     - The port rule and the data-enable rule overlap for the port registers;
       the section did not say which wins, nor give the enable as a formula.
     -
     - The port rule comes first. Elsewhere a stage's enable is its advance
       and the valid loaded with the data. ``scripts/check_gates.py`` checks
       the port rule on both netlists.
     - ``make gates-synth`` and ``make gates``.
   * - G8
     - Registers that keep their value by a select inside a loop (the old
       value) and the execute registers gated by ``issue_valid`` were not
       named.
     -
     - Both are named in the register-group table with their enables.
     - The partition's setup at SS.
   * - G9
     - Gated data registers have no reset, so an enable must never be
       unknown after reset.
     -
     - Every enable comes from registers that are reset, and the section says
       so.
     - The four-state reset simulation.
   * - G10
     - Gates inferred by synthesis have their test enable tied, which would
       leave their registers unclocked in shift.
     -
     - The floorplan joins every gate's test enable to ``scan_en``.
     - ``make gates`` (every test enable from ``scan_en`` through buffers)
       and the scan shift simulation through every chain.
   * - G11
     - Data ports that now hold their last value between valids change what
       the ports show when no valid is set.
     -
     - The port contract stays: control signals are exact each cycle, and
       data is defined only while its valid is set, as the interface note
       says.
     - The locked bench's twelve runs.
   * - G12
     - The targets and the expected saving were not derived, and the SRAM
       figure is an estimate of the model.
     -
     - The section derives the saving from the group table and states the
       SRAM figure as an estimate.
     - The sign-off power at both levels and the idle bench.
   * - G13
     - No sequential comparison of release 1.1 and 1.2 shows that gating
       changed no function.
     -
     - Equivalence of each netlist against its own RTL (gates as enables),
       the locked bench on both levels and the directed gating tests. The
       release 1.1 RTL runs in lockstep with the current RTL at both
       levels, controls compared every cycle and data under its valid. This
       is random simulation, not a proof.
     - ``make compare`` (run record "Release 1.1 against release 1.2 in
       lockstep"), with three gate-enable mutants that must fail it.
   * - G14
     - The SRAM macros' own enable pins must keep their enables when the
       clock pins are gated.
     -
     - Each port's enable drives both its gate and the macro's enable pin.
       Both gates of an SRAM hang on one net of the free clock.
     - ``make gates`` (no gate behind another) and gate-level simulation in
       sign-off.
   * - G15
     - A changed RTL needs every level rebuilt and signed off again.
     -
     - Release 1.2 is built and signed off from a clean clone.
     - The release run.
   * - G16
     - The gates' lead was given as a single figure; the section should give
       the worst case, count in flops, list the RTL gates, and say how the
       test enable is budgeted.
     -
     - The section gives the measured mean lead, the gated share in flops and
       the RTL gates, and times the test enables with the enables.
     - The final summaries of both levels.
   * - Q1
     - A mouth branch with 10 ps more wire and 10 ps less cell delay than its
       partition's pin and internal tree balances to 0 ps at SS. At FF the
       cell delay falls by about half and the wire delay hardly at all, so
       the mouth arrives about 5 ps late from its make-up alone, and the ECO
       can move only one offset for the whole mouth. The release 1.2 scan
       order trial missed the skew rule at FF (17.7 ps against 15).
     - high
     - The mouth's gates and leaf buffers are built from the buffer cells and
       Vt of the partition's own tree, with a bound on leaf wire. Each
       mouth's offset from its partition's mean is measured at SS and FF
       after the tree, at global route and on the extraction, and the
       partition pin's delay buffers are chosen for the worse of the two
       corners.
     - The skew rule at SS, TT and FF on the release layout and on a second
       top layout with one placement setting changed.
   * - Q2
     - Release 1.2's ECO starts its hold repair on any miss and then raises
       every endpoint below 10 ps to 10 ps. A rule of "the endpoints below the
       margin, each to the margin" with the margin at 10 ps is the same set
       with the same end. 4,142 buffers over about 50 endpoints is far more
       than a few picoseconds need.
     - medium
     - The ECO pads only the endpoints that miss on the extraction in some
       mode and corner, each to its level's margin, which is derived from
       the measured difference between the flow's and the sign-off's hold
       slack. An endpoint that needs more than three delay cells is reported
       by name as a clock or constraint fault.
     - The ECO's log per round (endpoints, slack before and after, cells)
       and the top's hold buffer count.
   * - Q3
     - The scan order trial took the top from 15,677 to 10,137 hold buffers,
       1,572 of them from its ECO. With no ECO repair 8,565 would remain
       against 5,073, and the trial's leaf order still left 2,653 hops
       between leaves, many of them between taps with trunk variation in
       their hold check.
     - medium
     - The top orders each chain segment by tap, then by leaf with the latest
       leaf first, so that a hop between leaves runs from a later clock to
       an earlier one, then by position. A lockup latch may stand at a tap
       crossing that buffers cannot close. The expected count by class is
       derived from the measurement before the layout changes.
     - The hold buffer count by class in the release record and the scan
       shift simulation through every chain.
   * - Q4
     - The plan's clock line still gave the first skew rule (mouth and
       boundary registers within 10 ps of each other), so a release figure
       of 12 or 15 ps read as beyond the budgets. As built since release 1.1
       (T2), each top register stands within the budgets' 15 ps of its
       partition's mean arrival, and the budgets' minimum delays are -30 ps
       (15 ps skew and 15 ps variation).
     - low
     - The plan states the rule as built. The 12 ps target is that quantity,
       inside the 15 ps that the budgets carry. No budget or target moves.
     - The skew script at three corners and flat timing in all eight runs.
   * - Q5
     - A drain slot of ``u_bank0`` placed beside the column 1 tap and hung on
       column 0's tap feeds a resolver register beside it on column 1's tap,
       so a 128-bit path that shared one tap in release 1.2 gets trunk
       variation in its hold check at FF, and the far register's leaf wire
       spoils the balance of Q1.
     - medium
     - The mouth is the whole stage of its partition at the top (op
       register, return register, drain slots and the resolver's first
       stage). Each mouth is held in a placement region over its column's
       stretch of the spine, and all of it hangs on that column's tap.
     - The hold buffer count on functional paths at the top and the skew
       rule.
   * - C1
     - The port budgets carry 15 ps of variation, but a crossing between a
       mouth register and its partition has about 304 ps of clock path on
       each side that is not common at SS, so 5% derates on both sides take
       about 30 ps at SS and 18 ps at FF.
     - high
     - Not changed in this release, whose plan keeps every budget. Flat
       timing judges the crossings with the derates of both sides and a
       tolerance of 25 ps against the budgeted slack.
     - Flat timing in all eight runs at SS and FF on the release layout.
   * - C2
     - The 3 ps hold margin rests on the sign-off's 100 worst endpoints of
       release 1.2, which had been repaired to 10 to 15 ps. Release 1.3 leaves
       many endpoints near 3 ps, and the 95th percentile of the flow's
       optimism over all top endpoints was 3.83 ps.
     - high
     - The flow's hold slack is compared with the sign-off's again on the
       release 1.3 layouts, over the endpoints below 10 ps.
     - The sign-off's hold check at both levels and that comparison in the
       release record.
   * - C3
     - Ordered by tap and latest leaf first, a chain leaves a tap at its
       earliest leaf and enters the next at its latest, so a hop between taps
       runs against the clock by the taps' spread and its derates.
     - medium
     - Buffers close such hops where a few do. On the first layout of the
       new order 22 hops crossed taps at the top and took 62 buffers, at most
       six on one hop. A lockup latch stays allowed where buffers cannot.
     - Shift-mode hold at FF in sign-off and the scan shift simulation.
   * - C4
     - Ports that need four to six hold cells a bit would stop the ECO as
       clock or constraint faults under its cap of three cells.
     - medium
     - The cap applies to the ECO only. The ports are padded after the tree
       and at global route, and the ECO pads only what misses on the
       extraction, so a port reaches it only by a few picoseconds.
     - The ECO's per-round hold report.
   * - C5
     - A clock gate whose registers belong to two mouths goes to the
       nearest tap, which puts registers of a mouth on another column's tap.
     - high
     - The flow reports the mouth clock pins that it places on their own
       tap. A gate shared by two mouths is counted in the release record.
     - The skew rule at three corners on both layouts.
   * - C6
     - The partition pins' delay buffers (BUFx2 upward) have no edge limit
       of their own, and the partition's mean is taken from one view figure
       a corner whatever the edge at its pin.
     - medium
     - The sign-off's clock edge limits apply at every clock pin. The
       view's figure is measured at the pin edge of the partition alone.
     - The sign-off's electrical checks and flat timing.
   * - C7
     - The pin trim, the gate sizing and the ECO's trigger use three
       different references (mean, median and middle of the port registers).
     - medium
     - The rule and the trims use the middle of the port registers against
       the partition's mean register arrival. The gate sizing aims at the
       median, which only narrows the spread.
     - The skew rule at three corners on both layouts.
   * - C8
     - The input ports' reference offset of 80 ps at SS and 55 ps at FF does
       not follow from 10% of 680 ps, and the text does not say what the
       reference is.
     - medium
     - The reference is a register clock pin (the register nearest the mean
       arrival, chosen when the SDC is read), taken early for the input
       delay and late at the capturing register, with no common path
       credited. The SDC is now read again just before each repair.
     - Hold at the ports in sign-off at FF.
   * - C9
     - After the tree the taps are balanced to the latest tap, in the ECO to
       the mean of the four.
     - low
     - Open. The ECO's target is kept, since after the tree only delay can
       be added.
     - The per-tap mean arrivals in the ECO's report.
   * - C10
     - The top's expected hold buffer count lies over its target, and no
       change of the release touches the deciding class.
     - low
     - The miss and its cause are listed with the best figure reached.
     - The hold buffer count by class in the release record.
   * - E1
     - A shield on each side of a trunk net at the minimum spacing sits where
       the signal wires were. The timer counts coupling to a shield as load,
       so ``clk_trunk_2_out`` would keep about 11.4 fF of coupling (4.2 fF in
       release 1.2) and the top's latency would stay near 741 ps, about 30 ps
       over the 711 ps target.
     - medium
     - No shield. The plan's rule of double width with one free track on
       each side cannot be kept on ASAP7's M6 and M7, whose widths are 0.032,
       0.16 um and wider (the router writes 0.064 um wire at the least width
       without the spacing), so the trunk nets keep two free tracks on each
       side at the default width. Each trunk net's extracted capacitance per
       micron is held to release 1.2's.
     - ``make trunk-capacitance`` on the base's sign-off extraction, and the
       top's clock latency at SS in sign-off.
   * - E2
     - A spare register whose inputs are all tied has its clock pin tied. A
       fix that needs a state bit must join that pin to a leaf, which fails a
       frozen check that keeps the clock tree, and in a mouth region loads a
       leaf that carries the skew rule. Clocked from an ungated leaf, spare
       registers would also lower the top's gated share (85.22% against 85%).
     - medium
     - The spare mix holds no register, and the specification says that a
       fix that needs a state bit needs a new base.
     - ECO 1's frozen check, the skew script and the gated share on the
       base and on ECO 1.
   * - E3
     - From the crossbar on, a load carried as an add is the same op word as
       an add. Forcing the operand at the mouths takes a load bit in a new
       register and 8 x 32 gates, after expansion 4 x 32 gates, and a new
       class bit before the port register is a new register too.
     - low
     - The operand is forced once, ahead of footprint expansion in the cycle
       of the remap, with the load term decoded from the head's opcode bits
       and buffered for its fan-out of about 36. The spare density is derived
       with a fix of about 40 gates in one unit as its design case.
     - Spares used and nets rerouted in ECO 1's record, and its frozen check.
   * - E4
     - The base's flow ends with a hold repair and partition pin trims that
       the project called its ECO stage. An ECO 1 started from the routed
       database before those steps would have no signed-off reference for its
       frozen check and would lack the base's hold buffers and trims.
     - low
     - ECO 1 starts from the signed-off base's final database, and the base's
       own step is called the post-route repair.
     - The frozen check against the base's final database, and hold in ECO
       1's sign-off.
