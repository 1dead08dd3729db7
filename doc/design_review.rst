Design review
=============

The plan was reviewed against the requirements before design work, by working concrete cases
through it and recomputing its budgets. Each fault found is listed below with its failing case,
its severity, the fix now in the specification and the run that covers it. Testbench runs are
named by their plusargs, and ``tests/model`` holds the model's tests. Every testbench run named here
passes on the RTL. The last row was found at sign-off of the layout, not in the review.

.. list-table::
   :header-rows: 1
   :widths: 12 32 8 28 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Lane exponents
     - Two lanes whose stage-9 peaks fall either side of a power of two end with exponents 4 and
       5, so the adder tree weights them 4:1. Eight lanes and four repetitions of a
       near-full-scale bin overflow 32 bits.
     - high
     - Lanes report their exponent, the top returns the largest with the profile's own, and
       lanes shift before readout. Contributions keep headroom for 8 lanes and 16 repetitions,
       and the profile keeps and grows its exponent.
     - ``+test=long_basic``, bit for bit against the model
   * - Profiles per root
     - NR format 2 (4 x 839 tones) with N_CS = 26 needs two roots. Only two repetitions fit the
       slots, so repetition 1 must meet both roots before repetition 3 arrives, and one bank per
       occasion can't hold both profiles.
     - high
     - One descriptor per root, profiles allocated by occasion and root.
     - ``+test=multi_root``
   * - Inverse root
     - For u = 129 (N_ZC = 839), u^-1 = 826. Correlating against the conjugate of x_129 leaves a
       chirp with no peak, and the restricted-set aliases lie at +/-d_u = 13 samples, which only
       u^-1 gives.
     - medium
     - Descriptors carry the physical root, and descriptor intake computes u^-1 and d_u.
     - ``tests/model`` (reference against a direct DFT), ``+test=restricted``
   * - Arrival rate
     - Four carriers of format 0 on one MAC arrive in about 10 us, while a slot stays busy 5.7 us
       a root, so carriers 2 and 3 find no slot.
     - medium
     - The scheduling section states the admissible rate. Beyond it whole sections are dropped
       and counted, and the occasion is reported with the dropped flag.
     - ``+test=overload``, the rate in the integration notes
   * - Slot index across groups
     - MAC 0 sends carrier 1 first and MAC 1 carrier 0 first, so one slot index names different
       occasions in the two lane groups.
     - medium
     - Merged with slot order below.
     - as slot order
   * - Slot order
     - MACs send X Y Z and Z X Y. Lanes 0-3 hold X and Y, lanes 4-7 hold Z and X, and after X
       neither Y nor Z is ever ready in all eight lanes.
     - high
     - Each occasion gets a tag and regions with the same index in every lane. A section is
       written only into its key's region, ready is reported by tag and commands name the tag.
     - ``+test=ingress_order``
   * - FIFO reset of one side
     - A core reset alone with write pointer 21 and read pointer 19 leaves the reader seeing 22
       words. An fh reset alone can be sampled in mid-change as 16.
     - high
     - Each side's reset reaches the other through a reset synchronizer, either clears both
       pointers, and the write side is released after both sides leave reset.
     - ``+test=resets``, ``+test=reset_lengths``
   * - Short profiles
     - Four carriers of B4 (12 repetitions) with N_CS = 6 need three roots each, 12 profiles
       against 8 banks.
     - high
     - A bank holds one 1,024-bin or four 256-bin profiles.
     - ``+test=short_carriers``
   * - Release in mid-section
     - A 100-cycle core reset from word 40 of a 245-word section releases the write side at about
       word 78, which the decompressor reads as a header.
     - high
     - After any reset or drop, the write side discards up to and including the next
       ``tone_last``.
     - ``+test=resets`` (release in mid-section, access in the first cycle after each reset)
   * - Pass-through in reset
     - With ``pt_in_valid`` high every cycle, a core reset of N cycles loses about N + 4 beats of
       a bus that belongs to another block.
     - medium
     - The pass-through stages belong to no reset.
     - ``+test=resets`` (pass-through checked in every cycle), four-state run
       (``tools/fourstate.sh``)
   * - Top insertion
     - From the south-edge root to lane 0's pin is about 432 um. Repeated on M6 and M7 that is
       216 to 285 ps, plus 43 to 51 ps of scan multiplexer and about 40 ps of port buffer,
       beyond a 245 ps top share.
     - high
     - Top share 300 ps on M6 and M7 with the largest clock buffers, lane tree 290 ps.
     - ``scripts/check_clock.py`` at SS on both levels, in ``make checks`` (run 06)
   * - Pass-through band
     - Along the bank row a 12 um band gives 437 M4 and M6 tracks for 513 nets.
     - high
     - Cross the bank row on M6 above the banks, with repeaters and registers outside it.
     - Global route of the top with no overflow (runs 03 to 06), congestion map in
       ``doc/images/top_congestion.png``, and the pass-through fences and stage flops judged by
       ``scripts/check_floorplan.py`` on the placed and final top
   * - Boundary hold
     - A lane ``prof_*`` register to a top landing register has +19 ps of hold slack at zero
       skew and -41 ps at 60 ps (the 100 ps limit at SS, scaled to FF). That is about 2,000 hold
       buffers, beyond the top's budget of about 219 um2, and the fh slices were not balanced.
     - medium
     - Working skew target 25 ps at SS for ``core_clk`` and the fronthaul clocks, boundary hold
       checked flat at FF.
     - Hold-buffer area script at each level, balance of the top's registers to the lanes' in
       ``scripts/check_clock.py``, flat timing script at SS and FF in both modes, all in
       ``make checks`` (run 06), and the comparison of the lane's views with flat timing
       (``make view-agreement``, run 05)
   * - Size bar
     - The targets table said twice the estimate, while the size check allows 1.5 times the
       locked ``cells``, which is set at twice the estimate.
     - medium
     - The table states it so, and the top's estimate counts the pass-through, the ingress
       slices and the port buffers. ``CMUL_PER_LANE`` is still chosen by cell count, because its
       range is part of the requirements and the second multiplier buys about 1,000 cycles.
     - Cell counts of both levels and both multiplier counts at the first synthesis (run 01
       in ``runs/``), and the per-unit tables of the specification, checked against the
       synthesized netlists by ``make check-unit-sizes``
   * - Reference
     - Taking the reference as the root sequence of u^-1 fails for u = 129. Multiplying the
       tones by its conjugate leaves no peak, and multiplying by it directly puts a preamble at
       zero delay at sample 832, seven samples early.
     - high
     - The reference is ``exp(+j pi u m (m + 1) / N_ZC)`` with ``m = u^-1 k mod N_ZC``, and the
       tones are multiplied by its conjugate. Test preambles are made from the standard's
       time-domain sequence and a DFT.
     - ``tests/model`` (reference against a direct DFT), ``+test=long_basic``
   * - More roots than banks
     - An occasion of ten long roots of one repetition needs ten profiles against eight banks.
       Admission waits for all of them to be free, so ``desc_ready`` stays low for good.
     - high
     - Descriptors carry the root count. Tones are kept until every root finishes and profiles
       are reused root by root. An occasion with repetitions whose profiles can never all fit is
       rejected with a summary that carries the rejected flag.
     - ``+test=multi_root`` (ten long roots of one repetition, and nine long roots of four
       repetitions, rejected)
   * - Regions per repetition
     - With one region for each occasion, repetition 1 of a format 2 occasion overwrites
       repetition 0 before its second root has correlated it, and a ready event without the
       repetition number can't say which repetition is in.
     - high
     - Regions are armed per repetition and ready events carry the repetition. A region is held
       until its last root has correlated it. A section with no free region is dropped whole and
       the occasion is flagged.
     - ``+test=multi_root``, ``+test=repetitions``, ``+test=overload``
   * - Release at a deadline
     - At a missed deadline the top gives tag 3 to a new occasion while lane 5 is still writing
       the old section and its old ``EVT_READY`` is still queued. The late words land in the new
       region, and the old ready is taken as the new one's.
     - medium
     - Each lane cancels the tag's writes and then acknowledges with ``EVT_RELEASED`` behind its
       older events. The tag, its regions and its profiles are reused only after all eight
       acknowledgements.
     - ``+test=overload`` (missed deadline, tag reuse after eight acknowledgements)
   * - Partial section
     - After a fronthaul reset or a FIFO overflow in mid-section, the decompressor still counts
       PRBs of the old section, so it takes the next header and tones as the rest of it and
       writes them into the old region.
     - high
     - The decompressor is told to abort the partial section before any new word. It discards
       it, flags the occasion and waits for a header.
     - ``+test=resets`` (fronthaul reset in mid-section), ``+test=ingress_order`` (bursts of 8
       and 9 words at each FIFO pointer value, the ninth word refused and its section dropped)
   * - Top power mesh
     - The estimate took each supply's M8 and M9 straps on 40% of the layers and 154 mW, while
       the first layout drew 1.6 um straps every 32.4 um (5%) and the die measured 287 mW. Fed
       from the bumps of a 100 um array, the top's drop read 46.4% on VDD.
     - high
     - Straps of 1.8 um every 7.2 um on M8 and M9 (a quarter of each layer for each supply, under
       the kit's 2 um width limit) and a 70 um bump array, each pad feeding its rail's straps
       beneath it. The specification's estimate is redone with the measured power.
     - Sign-off ``ir`` of the top with the bumps as its only sources (runs 04 to 06), and the
       breakdown of its drop by segment (``scripts/ir_breakdown.py``, run 05), which led to
       M7 straps every 5.4 um over each lane

Findings after release 1.0
--------------------------

These were found after the release, in the project's own runs, and are covered as listed.

.. list-table::
   :header-rows: 1
   :widths: 12 32 8 28 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Abandonment check of the ``resets`` run
     - In the four-state simulator the run failed with "lane 3 STATUS 00000001 after fh_rst0_n".
       The checks of the two fronthaul groups read ``STATUS`` one ring access at a time and
       shared the ring, and that simulator gave the ring to group 1 between group 0's reads.
       Lane 3 was read after occasion G's header had reached it, so it showed the new section.
       The lanes had abandoned the cut section in both simulators (run 07).
     - medium (testbench)
     - The groups take turns, each reads ``STATUS`` and ``SECTIONS_DROPPED`` of its lanes in a
       burst of ring packets, and a read that ends after a lane's next section has started
       fails. The cut section must be counted once and the next occasion reported without the
       dropped flag.
     - ``+test=resets`` in both simulators, and the planted fault
       ``tests/faults/fh_abort_ignored.patch``, which fails it in both (run 07)

Mutant survivors of release 1.0
-------------------------------

The sign-off command's mutant check left five survivors in the lane's draw and four in the
top's. Each is written as a patch in ``tests/mutants`` and answered below. None is caught by
the sign-off command's bench, so its figures are unchanged (lane 29 of 30 and 16 of 20 in
control, top 26 of 30 and 20 of 20, run 07). A proof means that the equivalence checker found
the mutated unit equal to the original from reset (``make check-mutant-proofs``, which also
shows two mutants that do differ). Where the checker did not decide or was not run, the
argument names the logic that masks the mutant.

.. list-table::
   :header-rows: 1
   :widths: 12 30 10 48

   * - Draw
     - Mutant
     - Answer
     - Reason
   * - lane 7
     - ``single_valid_2`` taken as 0 in the engine's ``pipeline_active``
     - argument (checker undecided)
     - In readout the sequencer issues ``read_single`` for 128 or 512 cycles in a row, so
       ``single_valid_2`` is never the only term set. In its first cycle ``single_valid_1`` is
       high too, and later ``butterfly_single[1]``, its copy one cycle on. A core reset clears
       all of them at the same edge, and the engine clock stops only after the pipeline is
       empty.
   * - lane 94
     - ``pair_valid_3`` taken as 0 in ``pipeline_active``
     - argument (checker undecided)
     - ``pair_valid_3`` is ``pair_valid_2`` one cycle later. In the same cycle
       ``butterfly_pair[1]`` or ``butterfly_single[1]`` holds ``pair_valid_2 || single_valid_2``
       of that earlier cycle, so another term of ``pipeline_active`` is high whenever it is.
   * - lane 98
     - ``evt_valid`` of the lane control without its reset
     - four-state run
     - The four-state reset run requires each lane's ``evt_*``, ``evt_exp_*`` and ``prof_*``
       low while the core reset holds it, as the lane's reset rules say, and fails on this
       mutant in every lane (``make check-fourstate-mutants``). No top output shows it, because
       ``evt_op`` is 0 in that cycle and the top decodes no event of op 0.
   * - lane 102
     - ``read_single`` of the engine sequencer without its reset
     - argument (checker differs only for a 1-cycle reset)
     - At the first reset edge ``read_single`` takes the value decoded from the old state, at
       the second the state is idle and it takes 0, and its only reader ``single_valid_1`` is
       held at 0 by the reset at both. A core reset of two cycles or more hides it, and the
       lane's minimum is 32 cycles. The checker's difference on the engine alone needs a
       one-cycle reset, which the specification forbids. The four-state run can't show it,
       because the reset state is already decoded as idle from unknown values.
   * - lane 111
     - ``owner_tag`` loaded every cycle, not only at ``accept``
     - argument (checker differs with free inputs)
     - Both designs hold the accepted section's tag while it is written, because a lane enters
       a key only from ``CMD_OCCASION`` or ``CMD_ALLOC`` of that tag's own occasion, and intake
       opens no occasion on a key that is live or still being released. They differ only
       between the end of a section and the next ``accept``. There a release of the tag that the
       next header's lookup found (tag 0 for an unknown key) flushes the pipeline and the write
       buffer in the mutant alone, and a release of the ended section's tag does so in the
       original alone. After a ready section nothing is pending. After a cut section, whose
       occasion is reported dropped, the mutant can lose that section's last writes, or let
       them land in its released region. They then land before any later section is accepted,
       because acceptance waits for every write credit, and a later section in that region
       writes every word that is read. The checker, run on the decompressor alone with free
       inputs, finds the two different at ``write_flush``.
   * - top 10
     - bit 7 of ``drop_tags`` reset to 1 in event collection
     - proof
     - Equal from reset on ``prach_control``.
   * - top 14
     - lane 6's ``write_valid`` taken as 1 in the tone slots' ``entry_load``
     - argument (checker not run)
     - The entry at the buffer's tail reloads the held write in every cycle, but it is not
       yet valid then and gets the same data at the edge where ``write_valid`` marks it. Only a
       full buffer would overwrite a pending write, and with one multiplier a lane the buffer
       holds at most two entries. What differs is the SRAMs' address and data pins in cycles
       without a write, which no output reads.
   * - top 19
     - bit 10 of the multiplier's ``rr - ii`` stuck at 0
     - proof
     - Equal from reset on ``prach_cmul``.
   * - top 20
     - bit 11 of the shift list's ``d_third`` sum stuck at 1
     - argument (checker differs with free parameters)
     - ``d_third`` is written only in range B3, and its clamp reads only the sign bit and bits
       9 to 0. In B3 both products are at most d_u and 7 d_u < 2 N, so the sum lies between
       N - 2 d_u and N (at most 839) and bit 11 is already 0 without flipping the sign.
       ``tests/mutants/shift_list_b3.py`` runs the B3 arithmetic over every d_u and N_CS at
       both lengths (522,494 parameter sets) and finds no change, while bit 9 forced changes
       127,815 of them. The checker's difference takes parameters that descriptor
       intake never gives, since the detector loads them only at its start.

Derivative with two multipliers a lane
--------------------------------------

The derivative (``prach_lane_dual``, ``prach_top_dual``) was reviewed with the requirements, the
plan and its locked limits before its design work (DV-1 to DV-4). Its schedule change was then
reviewed again, by a reviewer who had not made it, with the requirements, the specification and
the change. The figures of the last column are those of run 09.

.. list-table::
   :header-rows: 1
   :widths: 12 32 8 28 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DV-1, fused first stage
     - In the decimation-in-frequency order a first stage fused with the correlation forms
       two correlation products and the twiddle product, three products a butterfly on two
       multipliers: 768 cycles for the stage and about 5,550 for the correlation, against the
       goal of 5,400.
     - high
     - Neither of the plan's fixes keeps the derivative equal to the model bit for bit. Stage 1
       halves its inputs when any correlation product lies outside [-8192, 8191], so its first
       butterfly needs the range of all 839 products, and moving the stage's twiddles into
       stage 2 moves the same problem to stage 2's halving. The built schedule keeps a correlate
       pass at two tones a cycle and starts each stage 6 cycles after the last read of the one
       before. It takes 5,632 cycles, and the goal stays open.
     - ``+test=workload`` on the derivative (``corr_cycles`` 5,632), its phases by
       ``tests/trace/engine_phases.sh``, and the engine's unit bench at two multipliers
   * - Schedule review, exact fused pass
     - The change said that no exact schedule fits the goal. One full-precision twiddle product
       gives both the halved and the unhalved stage-1 output, from adders alone, so a fused
       correlation and stage 1 can keep both outcomes, with 8 side bits a butterfly (4,096 bits
       for 1,024 points) in the tone slot's unused words, until the range is known. Its 1,349
       products take about 686 cycles, about 5,377 cycles a correlation. The reviewer checked
       its arithmetic against the model's IFFT over 1,200 cases.
     - high
     - The specification now gives this pass as the way to the goal. It was not built here: it
       needs a write path from the engine into the tone slots, a second reference stream that
       starts at tone M/2, and about 384 flops, and its margin is 23 cycles.
     - Not covered. The engine's unit bench and the workload run will cover it when it is built.
   * - Schedule review, write side's pass state
     - With a stage's first read 6 cycles after the last read of the one before, the last two
       write-backs of a pass come after the next pass's first read. If the write side took its
       span and count from the read side, they would land on the next pass's words. A copy built
       that way failed 17 of the unit bench's 18 cases.
     - medium
     - The write side keeps its own span, count and halving decision until its pass's last
       write-back, and the control asserts the three limits of the overlap.
     - The engine's unit bench at two multipliers, every root of both lengths
   * - Schedule review, budget and documents
     - The budget was counted for the overlapped control before it was built, the Units section
       still said the correlation was fused into the first stage, and the interface gave the
       exponent report at stage 9 for both lengths (stage 7 for 256 points).
     - low
     - The control was built as budgeted and measured, and both documents were corrected.
     - ``+test=workload``, ``tests/trace/engine_phases.sh``
   * - DV-2, outline
     - The planned lane's outline holds the derivative at 59% at placement start, against the
       lanes' 53%.
     - high
     - The derivative has its own outlines, sized at its first synthesis: the lane 144.342 x
       115.560 um, 53.0% at placement start, and the top 619.380 x 343.170 um (1.80:1).
     - ``make check-floorplan-dual`` on the placed and routed lane and top
   * - DV-3, names
     - With both products named ``prach_lane`` and ``prach_top``, a script can merge the
       one-multiplier lane into the derivative's top, and no sign-off check shows it.
     - medium
     - Each design file lists its own size package and names the levels by the
       ``PRACH_DUAL`` define, which selects the derivative's module names written out in the RTL,
       so every view carries its level's name.
       ``scripts/check_product_levels.py`` reads the top's DEF, netlist and GDS and the lane's
       LEF and timing views of each product. The testbench instantiates ``prach_top``, so the
       derivative's bench list adds an adapter of that name that holds ``prach_top_dual`` as
       ``dut``.
     - ``make check-product-levels`` and its bad cases in ``make check-self-test``, and the
       planned block's rebuild to release 1.2's final DEFs
   * - DV-4, pins
     - The plan froze the lane's pin positions and also let the layout move them.
     - low
     - The derivative's lane keeps the planned lane's pin script, so its pins keep their sides
       and order, placed again on the new edge.
     - ``make check-floorplan-dual`` (pin sides)

Fused pass of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The exact fused pass of the correlation and stage 1 (specification, section Throughput, Fused
pass) changed the derivative's frozen RTL, because the goals check of run 09 measured 5,632
cycles against 5,400 and the schedule review had found this pass. Its four faults below were
found by reading the interface and the specification. The change was then reviewed before it was
built, by a reviewer who had not made it, with the requirements, the specification, the interface
and the change (rows F1 to F9). The reviewer checked the arithmetic in Python against the model's
IFFT over 1,234 cases (501 without stage-1 halving, 187 in which stage 2's halving differs between
the two outcomes), with no mismatch, and built a cycle model of the schedule.

.. list-table::
   :header-rows: 1
   :widths: 12 32 8 28 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Short regions
     - A 256-point correlation's side bits (1,280 bits) don't fit in its region's one free word.
     - high
     - Only 1,024-point correlations fuse. 256-point correlations keep the correlate pass and
       written stages, and their budget column is unchanged (1,178 cycles).
     - The engine's unit bench at two multipliers, both lengths, both halving outcomes
   * - Lifetime of the side bits
     - ``CMD_RELEASE`` of the running tag, then ``CMD_ALLOC`` of short parts 5 and 6 of the same
       slot (words 180 to 250), written by ingress while the fused pass still runs. The side bits
       are lost, and, worse, the engine's later side writes land in the new regions' tones.
     - high
     - A region is freed only after ``CMD_EXPONENT`` of its last root (after stage 2) or by a
       release, and a released tag's correlation is discarded by the top. So a release of the
       running tag stops that correlation's side writes, and the lost bits only spoil a discarded
       result. The next root of the same region starts when the engine is idle, after stage 2.
       The tone slots assert that no section word lands on words 210 to 255 of the engine's slot
       while its side bits are live and not stopped, and the engine that its side writes take
       only words 210 and up. Holding ``EVT_RELEASED`` instead was rejected (F1).
     - The lane's unit bench, release case; the assertions in every bench run
   * - Port sharing
     - In the same cycles the pass reads tones, writes side words, and stage 2 reads them back,
       while ingress may write the other regions of the slot.
     - medium
     - Tone reads take the cycle after counts divisible by 4, side writes the cycle 16 after a
       word's last count (3 modulo 4), stage 2's side reads two cycles apart, so the engine
       never takes the slot in two cycles in a row, and an ingress write waits at most one
       cycle. The engine asserts that a side write never meets a read.
     - The engine's unit bench (port checks of the slot model), ``check_mapping.py``
   * - Margin
     - 5,377 was an estimate with 23 cycles left.
     - medium
     - The budget by phase was written into the specification from the RTL's depths before
       the RTL (5,376, corrected to 5,375 by F2), and measured after.
     - ``+test=workload`` (``corr_cycles`` 5,375), ``tests/trace/engine_phases.sh``
   * - F1, holding ``EVT_RELEASED``
     - The change first held ``EVT_RELEASED`` and the events behind it while side bits were live.
       The top keeps one waiting ``EVT_READY`` a lane, so two ready events sent back to back
       after the hold lose the first, and the lane's 16-entry event queue bound no longer holds.
     - high
     - The hold was dropped for the stop of the side writes above.
     - The lane's unit bench, release case
   * - F2, gap parity
     - A 12-cycle gap puts stage 2's first read on the cycle of the last fused write-back's
       request. The write wins, the read is lost and the engine hangs.
     - medium
     - The gap is 11 cycles, on the free parity, and the control asserts that a fused pass's
       last write-back is the only one pending at stage 2's first read.
     - ``+test=workload``, the engine's unit bench
   * - F3, unbudgeted depths
     - Any register added for T', the rebuild or the reference step costs two cycles of a
       25-cycle margin.
     - medium
     - T' is formed in the multiplier's last stage beside T, and the rebuild ahead of the halving
       register in the butterfly's input cycle, so no depth was added.
     - ``corr_cycles`` 5,375, as budgeted
   * - F4, lifetime assertions
     - The planned assertions checked the mechanism, not the hazard.
     - medium
     - The tone slots' assertion checks the hazard: a section word on a live side word.
     - Every bench run with assertions
   * - F5, area
     - The pass's logic was not estimated against the frozen outline.
     - medium
     - The specification estimates about 640 flops, and run 10 gives the synthesized cells and
       the utilization at placement start. The planned block keeps its netlists because the
       changed units of the derivative are kept apart (below).
     - Run 10
   * - F6, stage 2's registers
     - The holding registers of the side words were not specified.
     - low
     - Two registers of 12 decoded corrections (144 flops), loaded from the tone word register
       and the slot's output register, are specified.
     - The engine's unit bench
   * - F7, unstated engine changes
     - The reference generator steps two tones at once, and the multipliers' rounding, the
       twiddle order, the write order and the exponent step were not described.
     - low
     - The specification lists them.
     - The engine's unit bench
   * - F8, port claims
     - A side write next to a tone read would take the slot two cycles running, and the write
       buffer is in order, so an entry for the other slot can wait behind one for this slot.
     - low
     - Side writes were moved one cycle to 3 modulo 4, and the specification states the
       in-order wait.
     - ``check_mapping.py``
   * - F9, numbers
     - "At most about 1,200 cycles" was no bound, and the lane port table's "never held back"
       contradicted the hold.
     - low
     - Moot with the hold dropped.
     -

The planned block must rebuild to its released netlists and layouts bit for bit, and synthesis
of the planned lane gave a different netlist as soon as the shared units carried the derivative's
changes, even with the planned path's logic unchanged. The derivative therefore keeps its own
engine, IFFT control, multiplier, tone slots and lane control in ``rtl/dual``, listed by its
design files in place of the planned ones, and the lane's few new connections stand under the
``PRACH_DUAL`` define.

Mutant survivors of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative's top draw (run 09) catches 26 of 30 and 20 of 20 in control. Two of its four
survivors are the planned top's 10 and 20 (event collection's ``drop_tags``, the shift list's
``d_third``), answered above. The third, bit 2 of ``ii`` inverted in the second multiplier's
``rr - ii``, is of the kind of the planned top's 19 but in another bit, and is not answered yet: no
proof was run on it. The fourth is the planned top's 14, ``write_valid`` taken as 1 in lane 6's tone slots' ``entry_load``,
whose argument rested on one multiplier a lane. For the derivative it reads: the engine reads the
slot that it correlates only on even counts of the correlate pass, so a buffered write to that slot
waits at most one cycle, while the decompressor delivers at most one word every 2.8 core cycles
(8-bit samples, a word each fronthaul cycle). The buffer therefore still holds at most two entries,
the reloaded tail entry is never valid when it is overwritten, and only the SRAMs' pins differ in
cycles without a write. The lane draw's survivors (29 of 30 and 16 of 20 caught) are listed as
open in run 09; one of them is the planned lane's 102.

With the fused pass the derivative's engine, IFFT control and lane control are kept in
``rtl/dual``, so its lane draw changed. Run 10's draw catches 28 of 30 and 15 of 20 in control.
Four survivors are statements that the planned lane shares, drawn in the derivative's copies, and
keep the planned lane's answers above: ``single_valid_2`` and ``pair_valid_3`` taken as 0 in
``pipeline_active`` (28, 97; run 09's 8 and 94), the lane control's ``evt_valid`` without its
reset (104; run 09's 98, covered by ``make check-fourstate-mutants``) and ``read_single``
without its reset (108; run 09's 102). Run 09's 111, the decompressor's ``owner_tag``, was not
drawn again and keeps its answer. The other three are the fused pass's own, and the sign-off
bench misses them because its 1,024-point correlations release no running tag and, where stage 1
is halved, never read the side bits. The unit benches catch each of them, each run on a copy with
its patch from ``tests/mutants``: bit 8 of ``lower_count`` held at 0 (7) makes stage 2 read one
side word a third time, which the engine's unit bench reports; ``stage < 3`` inverted in
``side_live`` (92) lets side writes go on after a release of the running tag, which the lane's
unit bench reports, and then part 6 of the new region fails against the model; bit 2 of
``side_word`` held at 0 (103) puts side words on wrong addresses, which the engine's unit bench
reports as 118 port faults a case. The sign-off bench misses all three because its cases never
release a running tag in a fused pass, and a wrong side word or a third read of one changes
nothing that its reports show.

The derivative's top draw of run 10 catches 26 of 30 and 20 of 20 in control. Two survivors are the
planned top's 10 and 20 (``drop_tags``, ``d_third``), answered above (12 and 20 in this draw).
Bit 2 of ``ii`` inverted in the second multiplier's ``rr - ii`` (9, run 09's unanswered survivor
of the same kind) moves a correlation product by one where the sum's low 15 bits lie within 4 of a
rounding step, which the sign-off bench's thresholded reports don't show; the engine's unit bench
with ``tests/mutants/dual_cmul_ii_bit_2.patch`` finds 400 of its 976 roots inexact. The block
exponent's range flag without its reset and clear (26) stays unknown after a reset until the first
pass's end; ``make check-fourstate-mutants`` now runs ``block_exponent_range_clear.patch`` and
shows the unknown registers (4,360 on the derivative). The top's tone-slot survivor of run 09 (14)
was not drawn again; its argument for the fused pass is that the engine never takes its slot in
two cycles in a row (tone reads every second count of the correlate part and every fourth of the
fused parts, side writes at 3 modulo 4, stage 2's side reads two cycles apart), which the engine's
unit bench checks, so a buffered write waits at most one cycle and the buffer still holds at most
two entries.

Faults at the ports after release 1.2
--------------------------------------

These five faults were found after release 1.2 by verifying the block from its documents, and
were in both products. Each test below fails on release 1.2's RTL and passes on the current RTL.
The layouts of both products were built again from the mended RTL (run 11).

.. list-table::
   :header-rows: 1
   :widths: 12 32 8 28 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Fetch right behind a read
     - A fetch whose frame byte follows a read's status byte with no idle byte showed valid
       (status 0x09) with the old read's low bytes and the new read's high bytes (0xEEDD3344
       after 0x11223344 and 0xEEDDCCBB), at every node. The node captured valid at the edge at
       which the bridge, one cycle behind the status byte, cleared it.
     - high
     - The node hands the request to the bridge in the status byte's own cycle, so the read
       clears valid at the edge that answers it and a read completes one ``ring_clk`` cycle
       sooner.
     - The ring unit bench, fetches 0 to 9 idle bytes behind a read
   * - Read abandoned by a core reset
     - A core reset that reached the ring side in the cycle between the status byte and the
       bridge's acceptance dropped a read answered 0x01, and the next fetch showed the older
       read's data as valid.
     - medium
     - The same change: the bridge accepts on the ``req_busy`` that the status byte reports, so
       an acknowledged read is always taken and clears valid, and a reset then abandons it.
     - The ring unit bench, a 32-cycle core reset started in each of 80 core cycles around a
       read's handshake
   * - Release meeting a section's last word
     - ``CMD_RELEASE`` of a section's tag in the cycle in which the decompressor took the
       section's last word sent it to discard up to the next ``tone_last``, so the lane's next
       section was lost whole, counted nowhere, and ``STATUS`` stayed 1.
     - high
     - The decompressor goes idle on a release when the word taken in that cycle is the
       section's last, in both states that take words.
     - The decompressor unit bench, release swept over 24 cycles around the last word of a long
       and a short section, both products
   * - Descriptors behind a waiting new occasion
     - Nine two-root occasions for eight tags, presented root 0 first: the ninth's descriptor
       waited for a tag and every later root waited behind it, so all occasions missed their
       deadlines. The same with root records (a ten-root and an eight-root occasion).
     - high
     - A new occasion that must wait is set aside, and descriptors that join live occasions are
       served past it (scheduling, Admission).
     - The control unit bench, ``join_tags`` and ``join_records``
   * - Section before the occasion's first region
     - A lane learned a key only from the first ``CMD_ALLOC`` of its tag, so a section of a live
       occasion that found no armed region was discarded as an unknown key, without
       ``EVT_DROP``: the summary had the deadline flag alone and ``OCCASIONS_DROPPED`` stayed 0.
     - medium
     - The scheduler sends ``CMD_OCCASION`` (tag, long, key) when it admits an occasion.
     - The decompressor unit bench (a section of an announced key with no armed region, then
       one with its region, then after the release) and the control unit bench, ``no_region``

The control unit bench's ``join_records`` uses a deadline 16 units ahead, not 12: its 36 short
correlations take about 50,000 cycles in that bench, more than 12 units (49,152 cycles).

Fault after release 1.3
-----------------------

This fault was found after release 1.3 by verifying the block from its documents, and was in both
products. Each test below fails on release 1.3's RTL and passes on the current RTL. The layouts of
both products were built again from the mended RTL (run 12).

.. list-table::
   :header-rows: 1
   :widths: 12 32 8 28 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Descriptors behind a descriptor kept in intake
     - While a new occasion waited aside, a further descriptor of its key, or of another new
       occasion, was kept in intake with ``desc_ready`` low, and the later roots of the live
       occasions waited behind it until their deadlines: ten two-root occasions for eight tags
       presented root 0 first, or nine with the waiting occasion's root 1 ahead of the others.
     - high
     - Such a descriptor is rejected while a live occasion lacks descriptors, and kept only while
       every live occasion has all of its descriptors (scheduling, Admission).
     - The control unit bench, ``hold_new`` and ``hold_waiting``

Mutant survivors of run 11
--------------------------

The lane's draw of run 11 catches 28 of 30 and 15 of 20 in control, against bars of 26 and 14.
Five of its seven survivors are statements answered above, and keep their answers. The RTL's
changes since release 1.2 moved four of them to other draw numbers. On the current RTL the
four-state run with the ``evt_valid`` patch still finds ``evt_*`` unknown in all eight lanes while
the core reset holds them.

.. list-table::
   :header-rows: 1
   :widths: 12 14 44 30

   * - Run 11
     - Release 1.2
     - Mutant
     - Answer
   * - lane 7
     - lane 7
     - ``single_valid_2`` taken as 0 in the engine's ``pipeline_active``
     - argument
   * - lane 95
     - lane 94
     - ``pair_valid_3`` taken as 0 in ``pipeline_active``
     - argument
   * - lane 99
     - lane 98
     - ``evt_valid`` of the lane control without its reset
     - ``make check-fourstate-mutants``
   * - lane 103
     - lane 102
     - ``read_single`` of the engine sequencer without its reset
     - argument
   * - lane 110
     - lane 111
     - ``owner_tag`` loaded every cycle, not only at ``accept``
     - argument, for the current RTL

The other two are new, and the decompressor's unit bench catches both in both products, each run
on a copy of the RTL with its patch from ``tests/mutants``. Neither timing arises in the sign-off
bench.

.. list-table::
   :header-rows: 1
   :widths: 12 30 12 46

   * - Draw
     - Mutant
     - Answer
     - Reason
   * - lane 29
     - ``taken_last`` held at 0 (``decompressor_taken_last.patch``)
     - unit bench
     - A release in the cycle that takes a section's last word sends the decompressor to skip
       words up to the next ``tone_last``. The release sweep around a section's last word fails
       at offset 10 of the long section (the body state) and at offset 9 of the short one (the
       tail state). The decompressor does not go idle, and the next section is swallowed, so
       it raises no ``EVT_READY``, is counted neither good nor dropped, and its region reads
       back wrong (16 errors a product).
   * - lane 111
     - ``!accept`` taken as 1 in the clear of ``owner_valid``
       (``decompressor_owner_valid_release.patch``)
     - unit bench
     - A release of the previous owner's tag in the cycle of an acceptance leaves the accepted
       section without an owner, so a later release of its tag no longer stops it. In the
       releases around an acceptance, the one at offset 1 falls in that cycle, and the section
       of tag 3 is then written to its end after its release. The bench sees the events ready
       1, released 1, released 3, ready 3 against the first three alone, and counts 36 good and
       22 dropped sections against 35 and 23.

The argument for 110 (release 1.2's 111) was worked through again for ``CMD_OCCASION`` and the
mended release handling, and its row above now states it for the current RTL. The mend changes
only the state that follows a cancel, and both designs cancel on the same releases while a
section is written. The decompressor's unit bench, whose releases around an acceptance and around
a section's last word catch 111 and 29, passes on this mutant in both products.

The top's draw of run 11 catches 26 of 30 and 20 of 20 in control, as in release 1.2. Its four
survivors are release 1.2's four, under new draw numbers, and keep their answers above: bit 7 of
``drop_tags`` reset to 1 in event collection (12; 10 in release 1.2, proved equal by
``make check-mutant-proofs``), lane 6's ``write_valid`` taken as 1 in the tone slots'
``entry_load`` (16; 14, argument), bit 10 of the multiplier's ``rr - ii`` held at 0 in lane 2
(20; 19, proved) and bit 11 of the shift list's ``d_third`` sum held at 1 (21; 20, argument with
``shift_list_b3.py``).

Mutant survivors of run 12
--------------------------

The lane's draw of run 12 is run 11's: 28 of 30 and 15 of 20 in control, with the same seven
survivors under the same numbers, which keep their answers above.

The top's draw of run 12 catches 26 of 30 and 19 of 20 in control. Its four survivors of the
whole draw are run 11's four under the same numbers (12, 16, 20 and 21) and keep their answers
above. The control draw's one survivor is new with the mended intake: the constant 0 of
``decide_create`` inverted in the branch for a descriptor with the waiting occasion's key (106),
so that intake opens a new occasion for it on a tag that may be live. The block testbench never
presents a descriptor of a waiting occasion's key. With ``tests/mutants/desc_intake_waiting_create.patch``
applied to a copy of ``rtl/``, the control unit bench fails six of its eight cases, ``join_tags``
first (tag 0 given to key 080009 while still held by key 080001).
