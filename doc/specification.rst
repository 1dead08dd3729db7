Specification
=============

The PRACH detector correlates received PRACH tones against Zadoff-Chu roots and reports the
preambles it detects, with their timing advance. It takes NR and LTE long formats (839-point
sequences, 1,024-point IFFT) and short formats (139-point sequences, 256-point IFFT), restricted
sets included, for four carriers and eight receive antennas. Tones arrive from the fronthaul in
O-RAN 7.2x block floating point. ``core_clk`` runs at 1,105.92 MHz (904.22 ps).

The block is built in ASAP7 as two levels. The lane (``prach_lane``) serves one antenna, is
hardened once and is placed eight times. The top (``prach_top``) holds the shared logic, the
eight accumulation banks and the eight lanes. The design was planned at about 224,000 placed
cells and holds 252,894 after layout (eight lanes of 23,431 and the top's 65,446, run 05), with
40 SRAMs. Ports, bus formats and the exact datapath arithmetic are in :doc:`interface`. Every figure
below that depends on cell area is an estimate until the first synthesis and placement.

Data flow
---------

Tones arrive on a lane's fronthaul port, cross into ``core_clk`` through the ingress FIFO, are
decompressed to 16-bit I and Q and are written into a region of the lane's tone slots. The top's
scheduler tells all eight lanes, in the same cycle, to correlate one repetition of one occasion
against one root. Each lane multiplies the region's tones by the conjugate of the root's
frequency-domain reference, runs the IFFT in place in its scratch banks, and streams the power of
each delay bin to the top. The top adds the eight lanes' powers and accumulates them, across
antennas and repetitions, in that root's profile. Once the profile holds every repetition, the
detector estimates the noise, searches each window for its peak and queues the reports.

The reference for root u is ``exp(+j pi u m (m + 1) / N_ZC)`` with ``m = u^-1 k mod N_ZC``. This is
the spectrum of the root-u preamble, so multiplying the tones by its conjugate takes out the
quadratic phase and leaves the preamble's delay as a single peak after the IFFT. Descriptor intake
computes ``u^-1`` with a small sequential unit, and the same value gives the restricted-set
distance ``d_u``. :doc:`interface` gives the phase recursion and the rounding.

Occasions and roots
~~~~~~~~~~~~~~~~~~~

A descriptor names one root of one occasion of one carrier. It carries the occasion's key,
format, repetition count, root count, this root's index, the windows, the threshold and the
deadline. All descriptors of an occasion carry the same key and root count. Descriptor intake
gives each live occasion a 3-bit tag, so up to eight occasions are live.

Each root has its own profile. A bank holds one 1,024-bin profile or four 256-bin profiles. A
root needs its profile only from its first correlation until the detector has read it, so an
occasion can have more roots than there are free profiles. Its tones then stay in their regions
until every root has finished, and a freed profile is reused for the next root (ten long roots of
one repetition run through eight banks in this way). An occasion whose repetitions can't all be
kept in the tone slots must hold every root's profile until its last repetition arrives. If its
profiles can never all fit (for example, more than eight long roots with more repetitions than the
slots hold), descriptor intake rejects it at once and answers each of its descriptors with a
summary that carries the rejected flag. ``desc_ready`` is never held low for an occasion that can
never be admitted. The admission rule and the admissible arrival rate are in :doc:`scheduling`.

Regions
~~~~~~~

Regions are allocated per repetition. Every lane learns an admitted occasion's tag and key from
``CMD_OCCASION`` before any region is armed for it. The scheduler arms a region for one repetition of a tagged
occasion with ``CMD_ALLOC``, and the region has the same index in every lane. A long repetition
takes a whole slot and a short one takes one of the slot's seven short regions. A lane writes a
section only into the region armed for its key and repetition, and reports ``EVT_READY`` with the
tag and the repetition when all N_ZC tones are in. The scheduler starts a correlation only when
all eight lanes have reported that repetition ready. A region is held until the last root of its
occasion has correlated it. When a section arrives for a repetition that has no region, the whole
section is dropped and counted, and the occasion is reported with the dropped flag.

Because regions are armed by tag, the two ingress groups can send their sections in different
orders. Each lane fills the same region for the same repetition, and the lanes stay in lockstep.

Deadlines and release
~~~~~~~~~~~~~~~~~~~~~

When an occasion reaches its deadline unfinished, the scheduler sends ``CMD_RELEASE`` with its
tag. Each lane disarms every region of the tag, drops the rest of any section of the tag that it
is writing, and then answers ``EVT_RELEASED`` behind any older events. The tag, its regions and its
profiles are reused only after all eight lanes have answered. The occasion's summaries carry the
deadline-missed flag.

Aborted sections
~~~~~~~~~~~~~~~~

After a fronthaul reset, or when the ingress FIFO overflows during a section, the decompressor is
told to abort the partial section before it sees any new word. It discards the partial section,
raises ``EVT_DROP`` for its occasion and waits for the next header. The ingress FIFO's
write side also discards words up to and including the next ``tone_last``, so a stream released
in mid-section never reaches the decompressor as a false header.

Block exponent
~~~~~~~~~~~~~~

Each lane scales its IFFT stages by a block exponent and reports it on ``evt_exp`` at the end of
the last written stage (9 for 1,024 points, 7 for 256). The top answers with the largest of the eight exponents and of the profile's stored
exponent, and every lane shifts its powers to that exponent before readout. Each contribution is
rounded to leave headroom for eight lanes and 16 repetitions in a 32-bit bin. The profile keeps
its exponent and is shifted down in the accumulation loop when the exponent grows, and the
detector reads the profile's exponent.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 8 18 56 18

   * - Level
     - Unit
     - Contents
     - Memories
   * - lane
     - ingress FIFO
     - Asynchronous FIFO from ``fh_clk`` to ``core_clk``, Gray pointers, 66-bit words, drop to
       the next ``tone_last`` after a reset or an overflow
     - flops
   * - lane
     - decompressor
     - Header parse, per-PRB exponent, mantissa unpack, 16-bit I and Q, four tones a cycle, abort
       of a partial section
     -
   * - lane
     - tone slots
     - Two slots of four tones a word, regions armed per repetition (a whole slot or one of seven
       short regions)
     - 2 x 256x128
   * - lane
     - root generator
     - Phase recursion modulo N_ZC (839 or 139), cosine and sine table
     -
   * - lane
     - correlator
     - Tone times conjugate reference on the complex multiplier
     -
   * - lane
     - IFFT engine
     - Radix 2, decimation in frequency, in place, 256 or 1,024 points, conflict-free bank
       mapping, twiddle table, block exponent per stage
     - 2 x 256x64
   * - lane
     - power and scaling
     - ``I*I + Q*Q``, shift to the common exponent, two bins a cycle
     -
   * - lane
     - lane control, ring node
     - Command decode, events in order, configuration and status registers
     - flops
   * - top
     - descriptor intake
     - ``desc_*`` into the occasion table (8 entries), ``u^-1`` and ``d_u``, rejection
     - flops
   * - top
     - scheduler
     - Earliest-deadline choice at each IFFT boundary, region and profile allocation, time base,
       deadlines, release with eight acknowledgements
     - flops
   * - top
     - combiner
     - Landing registers for each lane, two 8-input adder trees, accumulation loop
     - 8 x 256x128
   * - top
     - detector
     - Noise estimate, per-window peak search, restricted-set windows, threshold
     -
   * - top
     - report queue
     - 64-bit reports on ``rpt_*``
     - flops
   * - top
     - ingress slices
     - One ``fh`` register stage for each lane's 66-bit ingress, in the spine
     - flops
   * - top
     - pass-through
     - Two register stages for 513 bits, west to east, no reset
     - flops
   * - top
     - ring node, clocks, resets
     - Top registers, scan clock multiplexers, reset synchronizers and distribution
     -

The number of complex multipliers in each lane is the package constant ``CMUL_PER_LANE``, so the
hardened lane needs no parameter override. With one multiplier the correlator and the IFFT share
it. With two, the correlate pass takes two tones a cycle (see Throughput). The constant is
planned at 1. After the first synthesis it is set to whichever of 1 and 2 brings the whole design
nearest 224,000 cells. Counted as placed cells, as the introduction counts them, 1 gives 245,828
in release 1.3 (run 11; 244,778 in release 1.2) and 2 gives about 285,000 (the derivative's lane placed at 27,704 cells
in run 09), so the constant stays 1. Counted as synthesized cells, 2 would come nearer (about
230,000 against 196,232).

Each product lists its own size package, ``rtl/common/prach_size_pkg.sv`` (1) or
``rtl/dual/prach_size_pkg.sv`` (2), from which ``prach_pkg`` takes the constant. The derivative
with two multipliers a lane is a second product of the same RTL: its design files
(``designs/prach_lane_dual.json``, ``designs/prach_top_dual.json``) also set the define
``PRACH_DUAL``, under which the lane and top modules, and every view made from them, are named
``prach_lane_dual`` and ``prach_top_dual``. Both names are written out in the RTL, so that every
tool finds the module of each name. The defines ``PRACH_LANE`` and ``PRACH_TOP`` give the names to
the project's own scan and four-state benches.

Sizes
~~~~~

The lane holds four SRAMs and the top eight, 40 in all. The plan estimated the lane at about
26,000 cells and the top at about 16,000 cells of its own, of which the pass-through, the ingress
slices and the port buffers were to be about a third. Synthesis gives the lane 20,129 standard
cells and the top 35,382, so eight lanes and the top hold 196,414 standard cells before layout,
and these are now the planned sizes. The lane is 23% under its estimate and the top more than
twice its estimate. Layout adds clock, repair and hold buffers to both levels.

The tables below are generated from the synthesized netlists by ``scripts/unit_cells.py``.
Registers, clock gates and SRAMs carry the instance name of their unit in the netlist, but logic
cells are unnamed. A logic cell is counted in the one unit whose registers, clock gates or SRAMs
it drives, else in the one unit whose registers drive it, and otherwise as shared. Areas are the
kit's cell areas. Units instantiated once for each lane or bank are counted together (8). You
regenerate the tables with ``make unit-sizes``, and ``make check-unit-sizes`` fails when the
tables here no longer match the synthesized netlists.

.. Generated by scripts/unit_cells.py from the synthesized netlists (make unit-sizes); do not edit.

.. list-table:: ``prach_lane`` after synthesis
   :header-rows: 1
   :widths: 40 30 10 10 10

   * - Unit
     - Instances
     - Cells
     - Flops
     - Area (um2)
   * - ingress FIFO
     - ``u_ingress_fifo``
     - 1,171
     - 707
     - 261.0
   * - decompressor
     - ``u_decompressor``
     - 4,689
     - 1,097
     - 727.0
   * - tone slots
     - ``u_tone_slots``
     - 1,422
     - 687
     - 275.1
   * - root generator with its cosine and sine tables
     - ``u_engine.u_root_gen``, ``u_engine.u_table``
     - 1,419
     - 81
     - 157.9
   * - complex multiplier (correlator and IFFT)
     - ``u_engine.u_cmul``
     - 3,034
     - 354
     - 440.9
   * - IFFT engine: butterfly, twiddles, control, tone and weight registers
     - ``u_engine``
     - 3,370
     - 948
     - 513.2
   * - power and scaling
     - ``u_engine.u_power``
     - 2,330
     - 358
     - 338.7
   * - lane control
     - ``u_control``
     - 1,410
     - 585
     - 256.9
   * - configuration and status registers
     - ``u_regs``
     - 427
     - 129
     - 67.3
   * - register bridge
     - ``u_reg_bridge``
     - 463
     - 157
     - 78.0
   * - ring node
     - ``u_ring_node``
     - 170
     - 57
     - 28.6
   * - port registers and reset fan-out
     -
     - 165
     - 58
     - 24.2
   * - logic shared by several units
     -
     - 59
     - 0
     - 4.3
   * - Standard cells
     -
     - 20,129
     - 5,218
     - 3,173.2
   * - SRAMs (2 x 256x64, 2 x 256x128)
     -
     - 4
     -
     - 4,127.8

.. list-table:: ``prach_top`` after synthesis
   :header-rows: 1
   :widths: 40 30 10 10 10

   * - Unit
     - Instances
     - Cells
     - Flops
     - Area (um2)
   * - descriptor intake and occasion table
     - ``u_control.u_desc_intake``, ``u_control.u_occasion_table``
     - 4,527
     - 1,162
     - 691.1
   * - scheduler, time base and event collection
     - ``u_control``
     - 2,912
     - 471
     - 421.5
   * - region allocation
     - ``u_control.u_region_alloc``
     - 2,347
     - 416
     - 319.2
   * - profile allocation and root records
     - ``u_control.u_profile_alloc``
     - 3,226
     - 1,298
     - 589.3
   * - lane ports: commands, events, landing registers (8)
     - ``u_port``
     - 1,208
     - 817
     - 260.2
   * - combiner adder trees
     - ``u_combiner``
     - 1,619
     - 462
     - 267.5
   * - accumulation loops (8)
     - ``u_accumulator``
     - 8,074
     - 40
     - 898.5
   * - detector
     - ``u_detector``
     - 5,670
     - 928
     - 796.0
   * - report queue
     - ``u_report_queue``
     - 1,161
     - 587
     - 235.6
   * - ingress slices (8)
     - ``u_slice``
     - 1,080
     - 528
     - 178.8
   * - pass-through
     - ``u_passthrough``
     - 2,052
     - 1,026
     - 344.1
   * - top registers, ring node and register bridge
     - ``u_regs``
     - 1,308
     - 379
     - 198.4
   * - clocks and resets
     - ``u_clock_reset``
     - 69
     - 41
     - 14.4
   * - command broadcast registers
     -
     - 64
     - 38
     - 12.3
   * - logic shared by several units
     -
     - 65
     - 0
     - 5.0
   * - Standard cells
     -
     - 35,382
     - 8,193
     - 5,231.8
   * - SRAMs (8 x 256x128)
     -
     - 8
     -
     - 11,007.5
   * - Lanes, as black boxes
     - ``u_lane``
     - 8
     -
     -

.. End of the generated table.

The derivative's tables follow. Its lane adds the second multiplier and its reference table, and
the fused pass's registers and adders in the engine, the first multiplier and the tone slots, and
its top has the planned top's RTL, which synthesis maps a little differently under the
derivative's names.

.. Generated by scripts/unit_cells.py from the synthesized netlists (make unit-sizes-dual); do not edit.

.. list-table:: ``prach_lane_dual`` after synthesis
   :header-rows: 1
   :widths: 40 30 10 10 10

   * - Unit
     - Instances
     - Cells
     - Flops
     - Area (um2)
   * - ingress FIFO
     - ``u_ingress_fifo``
     - 1,168
     - 707
     - 260.9
   * - decompressor
     - ``u_decompressor``
     - 4,668
     - 1,097
     - 725.0
   * - tone slots
     - ``u_tone_slots``
     - 1,571
     - 687
     - 307.6
   * - root generator with its cosine and sine tables
     - ``u_engine.u_root_gen``, ``u_engine.u_table``
     - 3,012
     - 164
     - 331.8
   * - complex multiplier (correlator and IFFT)
     - ``u_engine.u_cmul``
     - 6,764
     - 832
     - 974.0
   * - IFFT engine: butterfly, twiddles, control, tone and weight registers
     - ``u_engine``
     - 5,535
     - 1,449
     - 838.0
   * - power and scaling
     - ``u_engine.u_power``
     - 2,259
     - 358
     - 332.2
   * - lane control
     - ``u_control``
     - 1,411
     - 588
     - 258.6
   * - configuration and status registers
     - ``u_regs``
     - 430
     - 129
     - 67.4
   * - register bridge
     - ``u_reg_bridge``
     - 468
     - 157
     - 78.2
   * - ring node
     - ``u_ring_node``
     - 173
     - 57
     - 28.7
   * - port registers and reset fan-out
     -
     - 166
     - 58
     - 24.4
   * - logic shared by several units
     -
     - 51
     - 0
     - 4.0
   * - Standard cells
     -
     - 27,676
     - 6,283
     - 4,230.8
   * - SRAMs (2 x 256x64, 2 x 256x128)
     -
     - 4
     -
     - 4,127.8

.. list-table:: ``prach_top_dual`` after synthesis
   :header-rows: 1
   :widths: 40 30 10 10 10

   * - Unit
     - Instances
     - Cells
     - Flops
     - Area (um2)
   * - descriptor intake and occasion table
     - ``u_control.u_desc_intake``, ``u_control.u_occasion_table``
     - 4,529
     - 1,162
     - 691.3
   * - scheduler, time base and event collection
     - ``u_control``
     - 2,896
     - 471
     - 421.1
   * - region allocation
     - ``u_control.u_region_alloc``
     - 2,347
     - 416
     - 319.2
   * - profile allocation and root records
     - ``u_control.u_profile_alloc``
     - 3,288
     - 1,298
     - 594.1
   * - lane ports: commands, events, landing registers (8)
     - ``u_port``
     - 1,208
     - 817
     - 260.2
   * - combiner adder trees
     - ``u_combiner``
     - 1,570
     - 462
     - 263.4
   * - accumulation loops (8)
     - ``u_accumulator``
     - 8,051
     - 40
     - 906.9
   * - detector
     - ``u_detector``
     - 5,611
     - 928
     - 791.5
   * - report queue
     - ``u_report_queue``
     - 1,161
     - 587
     - 235.6
   * - ingress slices (8)
     - ``u_slice``
     - 1,080
     - 528
     - 178.8
   * - pass-through
     - ``u_passthrough``
     - 2,052
     - 1,026
     - 344.1
   * - top registers, ring node and register bridge
     - ``u_regs``
     - 1,304
     - 379
     - 198.4
   * - clocks and resets
     - ``u_clock_reset``
     - 69
     - 41
     - 14.4
   * - command broadcast registers
     -
     - 64
     - 38
     - 12.3
   * - logic shared by several units
     -
     - 69
     - 0
     - 5.3
   * - Standard cells
     -
     - 35,299
     - 8,193
     - 5,236.4
   * - SRAMs (8 x 256x128)
     -
     - 8
     -
     - 11,007.5
   * - Lanes, as black boxes
     - ``u_lane``
     - 8
     -
     -

.. End of the generated table of the derivative.

The top's estimate left about 10,700 cells for the units other than the pass-through, the ingress
slices and the port buffers, and synthesis gives them about 31,700. The large differences are in
these units:

- Descriptor intake, the scheduler and the allocators (about 12,300 cells together) hold the
  occasion table, 16 root records of about 75 bits and 16 regions in over 3,000 flops, and every
  earliest-deadline choice and allocation search reads them through multiplexers 8 or 16 entries
  wide.
- The accumulation loops (about 8,400 cells, only 40 flops) are one for each of the eight banks,
  each with four 32-bit adders behind shifters of the bins, because a bank word must be read,
  shifted, added and written back within one cycle beside its bank.
- The detector (about 5,500 cells) reduces the restricted-set alias positions modulo N and scales
  them with an 18-bit multiply in a pipeline, and carries noise, metric and threshold sums of 35
  to 43 bits behind a 256-bit multiplexer of the eight banks.
- The lane ports (about 1,200 cells) put each lane's profile landing register (48 bits), command
  register (38 bits) and event registers in the top, eight times over.
- The report queue (about 1,200 cells) holds nine 64-bit reports in flops, with an eight-way
  multiplexer in front of its output register.

The pass-through and the ingress slices come to about 3,100 cells, each of their 1,554 flops with
one inverter on its inverted output. Their repeaters and the port buffers are added only in
layout, so these tables hold about 3,100 of the 5,300 cells that the estimate gave them.

The lane has no single large difference from its estimate. Its largest units are these:

- The decompressor (about 4,700 cells) unpacks four tones a cycle with a four-word bit buffer, a
  128-bit alignment shifter and an exponent shift with saturation for eight 16-bit values.
- The complex multiplier (about 3,000 cells) forms eight 17 x 9-bit partial products in a
  two-stage pipeline, so a second multiplier (``CMUL_PER_LANE`` = 2), which also brings a second
  reference table, adds at least this much to every lane.
- Power and scaling (about 2,300 cells) squares four values in high and low bytes and shifts two
  bins a cycle to the common exponent.
- The root generator (about 1,400 cells) holds the cosine and sine tables of both sequence lengths
  as constant logic, not ROM.

Throughput
----------

The scratch banks are single-port and hold two samples a word, so one butterfly a cycle (read a
word from each bank, then write both back) uses their whole bandwidth. The cycle budget of one
correlation with one multiplier is:

.. list-table::
   :header-rows: 1
   :widths: 64 18 18

   * - Step
     - 1,024 points
     - 256 points
   * - Correlate, one tone a cycle into the scratch banks
     - 1,024
     - 256
   * - Stages written back (9 or 7), M/2 butterflies each
     - 4,608
     - 896
   * - Last stage fused with power and readout, two bins a cycle
     - 512
     - 128
   * - Pipeline drain (about 12 a stage), exponent exchange and start
     - about 180
     - about 156
   * - Total (estimate)
     - about 6,324
     - about 1,436

The requirement is at most 6,400 cycles for each 1,024-point correlation of a lane, with the eight
lanes in lockstep. With one multiplier the margin is about 76 cycles (1.2%), and it rests on the
drain staying near 12 cycles a stage. At 1,105.92 MHz a 1,024-point correlation takes about 5.7 us.

The combiner takes two bins a cycle from every lane. Its single-port bank reads a word of four
bins in one cycle and writes it back in the next, so each lane delivers the four bins of one bank
word in two consecutive cycles. The workload run of the testbench (``+test=workload``) prints
``FIGURE corr_cycles N``, the mean interval between 1,024-point correlations in steady state, and
the sign-off goal holds it to 6,400.

Two multipliers
~~~~~~~~~~~~~~~

With two multipliers a lane (``CMUL_PER_LANE`` = 2), a 1,024-point correlation fuses the
correlation with stage 1, and a 256-point correlation keeps a correlate pass at two tones a cycle
followed by written stages. In both, each written stage starts its reads before the previous stage
has drained. The budget below is counted from the RTL's pipeline depths, from the engine's start
of one correlation to the start of the next:

.. list-table::
   :header-rows: 1
   :widths: 52 12 12 12 12

   * - Step
     - 1,024 points
     - 256 points
     - Butterflies a cycle
     - Products a cycle
   * - Start, to the first count of the correlate pass
     - 1
     - 1
     -
     -
   * - Correlate pass, two tones a cycle (tones 0 to 327 for 1,024 points)
     - 164
     - 70
     -
     - 2
   * - Fused pass, tones 328 to 839 one a cycle, with stage 1
     - 512
     -
     - 1
     - 2
   * - Last products written and range-checked, before the first written stage reads
     - 11
     - 8
     -
     -
   * - Stage 1 (256 points)
     -
     - 128
     - 1
     - 1
   * - Stages 2 to 9 (2 to 7)
     - 4,096
     - 768
     - 1
     - 1
   * - Gaps between stages, 4 cycles at each of 7 (6) boundaries
     - 28
     - 24
     -
     -
   * - Last write-back of the last written stage, exponent report
     - 9
     - 9
     -
     -
   * - Exponent exchange, from the lane's report to ``CMD_EXPONENT`` in the engine
     - 9
     - 9
     -
     -
   * - Last stage with power and readout, in the top's window of 2W + 33 cycles
     - 545
     - 161
     - 1
     -
   * - Total
     - 5,375
     - 1,178
     -
     -

The budget leaves 25 cycles of the sign-off goal of 5,400 for 1,024 points. The workload run
measures 5,375.
``tests/trace/engine_phases.sh`` measures these phases in the workload run.

Stage 1 halves its inputs when any correlation product lies outside [-8192, 8191]
(:doc:`interface`, section Datapath arithmetic), so its butterflies need the range of all 839
products, and a lane may not guess and repeat, since all eight lanes report their exponents in
the same cycle (:doc:`interface`, section Event bus). The fused pass therefore computes both
outcomes of stage 1's halving and keeps them until the range is known.

Fused pass
^^^^^^^^^^

For butterfly j of stage 1 (0 to 511), with inputs a = Z[j] and b = Z[j + 512] (zero from
j = 328), let d = p(a) - p(b), where p is the parity of each component, and P = (a - b) W the
full-precision twiddle product. Both outcomes follow from one product with adders:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Output
     - Stage 1 not halved
     - Stage 1 halved
   * - Sum
     - S = a + b
     - S' = (S + k) / 2, with k = p(a) + p(b)
   * - Twiddled difference
     - T = (P + 2^13) >> 14
     - T' = (P + d W + 2^14) >> 15

so that S = 2S' - k and T = 2T' + e, with e = T - 2T' between -2 and 2. The pass writes S' and T'
into the scratch banks, in the places where stage 1 writes its outputs, and keeps k and e of
every butterfly as 10 side bits (k in two bits and e in three, for each component). It checks the
range of the products, of S and T, and of S' and T'. At its end the block exponent takes both
decisions at once: stage 1 was halved if a product lay outside the range (h1), and stage 2 halves
if the outputs of the chosen outcome do (h2). The exponent grows by h1 + h2. When stage 1 was not
halved, stage 2 rebuilds 2S' - k and 2T' + e from the side bits before its own halving.

The pass runs in three parts over one tone stream from tone 0 to tone 839 (the pad tone, taken as
zero), so the reference generator runs as for the correlate pass:

.. list-table::
   :header-rows: 1
   :widths: 22 18 18 42

   * - Part
     - Tones
     - Cycles
     - Work
   * - Correlate
     - 0 to 327
     - 164
     - Both multipliers form products a = Z[j], written into the scratch banks as the correlate
       pass does.
   * - Fused, no partner
     - 328 to 511
     - 184
     - The second multiplier forms a = Z[j] for j = 328 to 511 (b = 0), the first multiplier
       forms the butterfly's twiddle product.
   * - Fused, with partner
     - 512 to 839
     - 328
     - The second multiplier forms b = Z[j + 512] for j = 0 to 327, the butterfly reads a = Z[j]
       back from the scratch banks, the first multiplier forms the twiddle product.

In the fused parts, a tone's product leaves the second multiplier 8 cycles after its count, the
butterfly forms its sum and difference 2 cycles later, and the twiddle product takes 3 more, so
the second butterfly of a pair requests its write-back 13 cycles after its own count, and both
outputs reach the banks 1 cycle after that. The scratch reads of the part with a partner are
issued 5 cycles after their even counts, and reach the banks on the parity that the write-backs
leave free. The last write-back is requested and range-checked 13 cycles after the last count,
and the block exponent takes its decision at the edge after it. Stage 2 reads from 12 cycles
after the last count (11 cycles of gap), because a read issued 13 cycles after it would meet the
last write-back's request, and its first butterfly takes the registered decision 3 cycles after
its read.

The engine changes for the fused parts are these:

- The reference generator steps once for each pair of tones, every second count, and the second
  multiplier takes the even tone's weight from the first table and the odd tone's from its own.
- The second multiplier forms correlation products at 2^-15, and the first multiplier twiddle
  products at 2^-14, with T' from a second sum beside T (P + d W + 2^14 with d W formed from the
  parities and the twiddle), both in the multiplier's last stage.
- The twiddle of butterfly j is index j of the 1,024-point table, taken 5 cycles after the count.
- The pairs are written in the order j = 328 to 511, then 0 to 327, and the write count continues
  from the correlate part's 164 words, so the last write-back is count 419, as for the correlate
  pass.
- The block exponent takes h2 at the fused pass's end, and the lane reports its exponent plus
  h1. Both fit the exponent's four bits (at most 10).
- Stage 2 rebuilds 2S' - k and 2T' + e ahead of the halving register, in the cycle in which the
  butterfly takes its inputs, so its pipeline keeps its depth.

The fused pass adds about 640 flops to the lane: the fused pipeline's flags (about 50), the side
word buffer (120) and its entry registers (20), stage 2's two entry registers (144), the first
multiplier's d W pipeline and T' register (about 100), and the parities, sums' k and range flags
(about 30), with the range checks, the rebuild adders and the tone slots' write path. Synthesis
gave 545 more flops, 2,729 more cells and 411 um2 more cell area than the lane of run 09 (27,675
cells, 6,293 flops, 4,228 um2), and the lane's frozen outline is used 55.8% at placement start
(53.0% before), run 10.

Side bits
^^^^^^^^^

The side bits are kept in the occasion's own tone slot, in the 46 words (210 to 255) of the whole
slot that a long region's 210 words of tones leave free. They are packed 12 butterflies to a
128-bit word (k of butterfly 12w + i in bits [10i + 3:10i], e in [10i + 9:10i + 4]), in two
streams: the lower stream (j = 0 to 255) in words 212 to 233, and the upper
stream (j = 256 to 511) in words 234 to 255. The fused parts end their words on multiples of 12
butterflies (the part boundary falls at j = 328, or 72 in the upper stream), so that no word is
written twice. Stage 2 reads lower stream entries 2c and 2c + 1 and upper stream entries 2c and
2c + 1 at count c of each half, the sums' bits in the first half and the twiddled differences' in
the second, and reads each word twice. A window of six counts uses one word of each stream. The
lower stream's word is read 3 cycles before the window's first read and held in the tone word
register, the upper stream's 1 cycle before it and held in the tone slot's output register, and
two cycles after the window's first read both are decoded into two registers of 12 corrections
(72 bits each),
which step by two entries each count.

The tone slot is single-port. The engine's accesses always win, and ingress writes wait in their
four-entry buffer, as for the correlate pass:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Access
     - Cycles
   * - Tone reads
     - Every second count of the correlate part, every fourth count of the fused parts (the
       access 1 cycle after a count divisible by 4)
   * - Side writes
     - One word every 12 butterflies, 16 cycles after the count of its last butterfly, which
       is 3 modulo 4, so two cycles from the tone reads on either side
   * - Side reads in stage 2
     - Two words every 12 cycles, two cycles apart, and the first two in the gap before stage 2
   * - Ingress writes
     - Any other cycle. The engine never takes its slot in two cycles in a row, so an ingress
       write waits at most one cycle for it. The write buffer is in order, so an entry for the
       other slot behind a waiting entry waits that cycle too.

A long region's words 210 to 255 are written by no section (a long section fills 210 words), and
short parts can't be armed in a slot whose whole-slot region is busy, so only a new region in the
same slot could overwrite live side bits. A region is freed once every root has correlated it,
which the scheduler counts at ``CMD_EXPONENT``, after stage 2, or once its tag is released. A
released tag's correlation in flight is discarded by the top, so its side bits may be lost, but
the engine's own side writes must not land in a new region of the slot. When ``CMD_RELEASE``
names the tag of the running correlation, the lane therefore stops that correlation's side
writes, and ``EVT_RELEASED`` keeps its timing. A side write already in the engine's output
register still lands, one cycle after the lane registers the release, before any section word
of a new region can arrive. The lane keeps the tag of the last ``CMD_CORRELATE``, and the stop
takes effect only while that correlation's side bits are live. The top still exchanges the
exponent of the discarded correlation and drops its profile. The next root's correlation of the same region
starts only when the engine is idle, after stage 2. In simulation, the tone slots assert that no
section word lands on words 210 to 255 of the engine's slot while side bits are live and not
stopped, and the engine asserts that its side writes take only words 210 and up.

A 256-point correlation doesn't fuse. Its side bits (1,280 bits for 128 butterflies) would not fit in the one free
word of a short region, and the goal is on 1,024-point correlations. It keeps the correlate pass
at two tones a cycle into the scratch banks, and stage 1 reads them back like any later stage.

Overlapped stages
^^^^^^^^^^^^^^^^^

A written stage's first read is issued 6 cycles after the previous stage's last read, where the
one-multiplier engine waits for the pipeline to drain (12 cycles). Three limits set that distance:

- Reads stay on the cycles on which the banks are not written. A write-back reaches the banks 10
  cycles after its read was issued, so the distance must be even.
- No word is read before it is written. In the natural pair order, the words that a stage reads
  first were written well before the previous stage's last write-back. ``check_mapping.py`` in the
  engine's unit test checks the margin at every stage boundary of both lengths.
- The halving decision is known when the next stage's first butterfly takes its inputs. The last
  write-back is range-checked 9 cycles after its read was issued, and a read reaches the halving
  register 3 cycles after issue, so the distance is at least 6. For the two cycles before the block
  exponent takes the decision, the engine passes the range check straight to the halving register.

The engine's control asserts all three limits in simulation. In a 256-point correlation stage 1
waits for the correlate pass to write its last product, 8 cycles after its last count. After the
last written stage the exponent is final one cycle after the last write-back, and the lane
reports it then.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 16 14 26 26

   * - Clock
     - Period
     - Setup uncertainty
     - Source
     - Reaches
   * - ``core_clk``
     - 904.22 ps
     - 27.13 ps
     - accelerator PLL, 36 x 30.72 MHz
     - both levels
   * - ``fh_clk0``, ``fh_clk1``
     - 2,560 ps
     - 76.8 ps
     - fronthaul MACs
     - lanes 0-3 and 4-7 (lane port ``fh_clk``) and their ingress slices
   * - ``ring_clk``
     - 10 ns
     - 300 ps
     - register ring
     - both levels
   * - ``scan_clk``
     - 10 ns
     - 300 ps
     - tester
     - every register, shift mode only

Hold uncertainty is 8 ps on every clock. ``fh_clk0``, ``fh_clk1`` and ``ring_clk`` are asynchronous
to every other clock.

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 52

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - ``func``
     - 0
     - 0
     - Functional clocks on their own ports
   * - ``shift``
     - 1
     - 1
     - ``scan_clk`` on every clock root, so a lane sees it on all three clock ports

Scan
~~~~

Every register is a scan flop except the two stages of each reset synchronizer. A clock
multiplexer (``prach_clock_mux``) at each clock root of the top selects ``scan_clk`` in shift mode.
The lane has six chains (``scan_in[5:0]``): chains 0 to 3 hold ``core_clk`` registers, chain 4
``fh_clk`` registers and chain 5 ``ring_clk`` registers. The top has twelve, and chain 6g + c
passes through chain c of lanes 4g to 4g + 3. The top's own registers are stitched into the chains
of their own clock.

Clock gates are the kit's ICG cells behind ``prach_clock_gate``, with the test enable on
``scan_en``, so every gate is open in shift mode. Registers are gated by unit where the unit has
idle cycles. The pass-through and the ingress slices run every cycle and are not gated. Every
SRAM wrapper gates its macro's clock with the macro's enable, because the macro's clock pin
draws 1.345 pJ an edge whether the macro is enabled or not. After a cycle without an access the
read data then holds its last word, where an ungated macro leaves it unknown, and no logic reads
it in such a cycle.

Resets
~~~~~~

ASAP7's scan flops have no asynchronous reset, so every register resets synchronously. Each top
reset port (``core_rst_n``, ``fh_rst0_n``, ``fh_rst1_n``, ``ring_rst_n``, active low) is asserted
asynchronously, synchronized once at the top, and distributed through registered fan-out to the
top's registers and to each lane's ``core_rst_n``, ``fh_rst_n`` and ``ring_rst_n``. All lanes
therefore leave reset in the same cycle. No port accepts a transfer while the logic behind it is
in reset. A reset of one domain alone does this:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Effect
   * - ``core_rst_n``
     - Aborts every live occasion and clears the scheduler, the combiner, the detector, the report
       queue, the configuration registers and each lane's core-domain logic. Both pointers of
       every ingress FIFO are cleared, and the write sides restart at the next header.
       ``desc_ready`` and ``rpt_valid`` stay low.
   * - ``fh_rst0_n``, ``fh_rst1_n``
     - Clears the ingress slices and FIFO write sides of lanes 0-3 or 4-7. Both pointers of those
       FIFOs are cleared, the decompressor aborts the partial section and flags its occasion, and
       words on ``tone_*`` are ignored. The other group and the core domain run on.
   * - ``ring_rst_n``
     - Restarts the ring nodes of the top and every lane. A packet in flight is lost, and
       ``ring_out_frame`` stays low. The configuration lives in the core domain behind a qualified
       handshake and is kept.

In the ingress FIFO each side's reset reaches the other side through a reset synchronizer. Either
reset clears both pointers, and the write side is released only after both sides are out of
reset. The pass-through stages belong to no reset, so ``pt_out`` is ``pt_in`` two cycles later in
every reset state. The minimum length of each reset, which covers the crossing and the
distribution pipeline, is given in :doc:`lane_resets` and :doc:`top_resets`. The registers are in
:doc:`lane_registers` and :doc:`top_registers`.

Floorplan
---------

Lane outline
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Area
   * - Standard cells at placement start, flops counted as their scan twins (run 05; the plan
       estimated 26,000 cells and 3,562 um2)
     - 3,554 um2
   * - SRAMs, 2 x fakeram_256x128 (16.72 x 84 um) and 2 x fakeram_256x64 (16.72 x 42 um)
     - 4,213 um2
   * - Sum
     - 7,767 um2
   * - Core at 53% utilization (standard cells and macros over the core), as planned
     - 14,670 um2
   * - Core of the frozen outline, 136.134 x 109.080 um
     - 14,849 um2

A square lane (121 um) would make the die about 1.5:1. With four lanes across, 10 um channels,
6 um edge strips and a 100 um spine, the die ratio is ``(4w + 42) / (2h + 112)``, and 136 x 108 um
gives the required 1.8:1 within 1%. The floorplan script snaps the outline to the placement grid
(0.27 um rows). The outline is fixed at RTL freeze, and the standard-cell figure is replaced by
the first synthesis.

The RTL was frozen at commit ``af18d65``. The lane's die is fixed at 138.294 x 111.240 um
(15,384 um2) around a core of 14,849 um2, and placement starts at 52.7% utilization with the taps
(run 05). The top's die is fixed at 595.188 x 334.530 um (1.78:1). Both are numbers in the
flow's settings, and ``scripts/check_floorplan.py`` fails if either outline moves or if the
lane's utilization at placement start leaves 50% to 56%.

Inside the lane (R0, inner edge south), the four SRAMs stand upright against the outer (north)
edge with their M4 pin edges toward the logic. The tone slots stand at the west and east edges.
The two scratch banks face each other in the middle of the outer half, and the IFFT datapath sits
between their pins. The ingress FIFO and the decompressor sit near the ingress pins, and the
power and scaling unit near the profile pins.

Die
~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Estimate
   * - Lane
     - 136 x 108 um, placed eight times
   * - Channels between lanes
     - 10 um (at most 12)
   * - Edge strips
     - 6 um on every side, top-level rows for port buffers
   * - Spine
     - 100 um high: 84 um banks, 2 um halos above and below, and a 12 um band
   * - Die
     - 4 x 136 + 3 x 10 + 2 x 6 = 586 um by 2 x 108 + 100 + 2 x 6 = 328 um (1.79:1)

The north row holds lanes 0-3 from west to east in R0. The south row holds lanes 4-7 from west to
east in MX, so both rows present the same pin order to the spine. The spine runs the full width.
Its centre holds the eight banks as four facing pairs, with each pair's pins toward a shared logic
column that holds that pair's accumulation loops, and the adder trees between the pairs. The
scheduler, descriptor intake, detector, report queue and ring node flank the banks. Each lane's
landing registers and ingress slice sit in the spine at the lane's column. The spine's height is
set by the banks and the band. The banks and the top's cells fill only about a quarter of it.

Pass-through
~~~~~~~~~~~~

The pass-through carries 513 nets from the west edge to the east edge. A 12 um band beside the
banks holds only 437 tracks of M4 and M6 (250 at 0.048 um and 187 at 0.064 um), which is too few.
The banks block only M1 to M4, so the bus crosses the bank row on M6, which is horizontal and has
1,312 tracks over the 84 um row. The lanes' profile buses enter the spine on the vertical layers
(M5, M7), so the two cross only by vias. Repeaters and registers stand outside the bank row. The
first stage sits within about 100 um of the west edge and the second within about 100 um of the
east edge. Each edge path then has about 377 ps after its 500 ps budget and the uncertainty, and
the 380 um between the stages has a whole cycle.

Lane pins
~~~~~~~~~

Every lane port is on the inner edge, on M5, in this order from west to east. The order follows
the data flow. Both ends of the scan and ring chains sit together at the west end, so that each
hop from one lane to the next runs one lane pitch along the spine's edge.

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - Order
     - Ports
     - Reason
   * - 1
     - ``scan_in[5:0]``, ``scan_out[5:0]``
     - scan chains in and out
   * - 2
     - ``ring_in_data[7:0]``, ``ring_in_frame``, ``ring_out_data[7:0]``, ``ring_out_frame``,
       ``ring_rst_n``, ``ring_clk``
     - register ring in and out
   * - 3
     - ``ing_data[63:0]``, ``ing_valid``, ``ing_last``, ``fh_rst_n``, ``fh_clk``
     - ingress FIFO and decompressor
   * - 4
     - ``core_clk`` (centre of the edge), ``core_rst_n``, ``test_mode``, ``scan_en``,
       ``lane_id[2:0]``
     - tap of the ``core_clk`` tree
   * - 5
     - ``cmd_valid``, ``cmd_op[2:0]``, ``cmd_data[33:0]``
     - lane control
   * - 6
     - ``evt_valid``, ``evt_op[2:0]``, ``evt_data[7:0]``, ``evt_exp_valid``, ``evt_exp[3:0]``
     - lane control, IFFT engine
   * - 7
     - ``prof_valid``, ``prof_data[47:0]``
     - power and scaling, landing registers

Every lane port is registered inside the lane. The lane's port budgets are derived from the top's
wire lengths and kept in the lane's own timing configuration.

Layers
~~~~~~

Lanes route signals on M1 to M6 and keep their power below M7. The top routes signals on M1 to
M7. M7 is the only top layer above a lane and is vertical, so the north tone ports reach the spine
over the north row on M7, and the south ports reach it over the south row. M8 and M9 carry power
only.

Power grid and IR drop
----------------------

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Level
     - Grid
     - Fed from
   * - lane
     - M1 and M2 rails, M5 and M6 straps, supply pins on the M6 straps, placed symmetric about the
       lane's centre line so that an MX lane presents them at the same offsets
     - the top, through its M6 pins
   * - top
     - The same lower grid in the spine, channels and strips, and an M8/M9 mesh over the whole
       die. The M8 straps lie over the lanes' M6 straps and reach them by via stacks through M7.
     - bump array on M9

The static IR limit is 3% of each rail. The top's analysis ends at the lanes' M6 pins, where each
lane draws its own power, and the lane's analysis starts from those pins as ideal sources. A cell
in a lane sees both drops in series, so the limit is shared as 1.0% in the lane and 2.0% at the
top. At the typical 0.7 V that is 7 mV and 14 mV. The lane gets the smaller share because its grid
is fed from above at every M6 strap and carries only its own current over a few microns, while the
top carries the whole die's current from the bumps.

Power estimate
~~~~~~~~~~~~~~

The SRAMs are taken at 2.4 mW for each 256x128 and 1.5 mW for each 256x64. A scan flop's clock
pin costs about 1 fJ a cycle (internal energy and 0.48 fF of pin in the kit's typical Liberty). A
logic cell is taken at about 0.8 fJ a transition and 0.15 transitions a cycle.

The measured figures are the sign-off command's at the typical corner on the workload run, for
release 1.2 (run 08), split by ``scripts/power_breakdown.py``.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Part
     - Lane, estimate
     - Lane, measured
     - Top own, estimate
     - Top own, measured
   * - SRAMs, fixed share
     - 7.8 mW
     - 7.80 mW
     - 19.2 mW
     - 19.20 mW
   * - SRAMs, Liberty share (clock pins in cycles with an access, other pins, leakage)
     -
     - 3.99 mW
     -
     - 1.74 mW
   * - Register clocking (about 5,000 lane registers, half gated, and 3,500 top registers)
     - 2.8 mW
     - 2.01 mW
     - 3.9 mW
     - 4.36 mW
   * - Clock tree buffers
     - 1.0 mW
     - 1.37 mW
     - 1.5 mW
     - 4.78 mW
   * - Logic (about 21,000 lane cells and 12,500 top cells), with hold and port buffers
     - 2.8 mW
     - 2.81 mW
     - 1.7 mW
     - 3.89 mW
   * - Pass-through wires (513 nets of about 115 fF, random data), as repeaters on long nets
     -
     -
     - 8.0 mW
     - 15.28 mW
   * - Total
     - about 15 mW
     - 18.00 mW
     - about 34 mW
     - 49.27 mW

The die then takes about 8 x 15 + 34 = 154 mW by the estimate, or 220 mA at 0.7 V, and 193.2 mW
(276 mA) measured. Each SRAM wrapper gates its macro's clock, so a macro's clock pin draws only
in cycles with an access: the scratch banks, which the IFFT accesses in 56% of cycles, draw
3.35 mW a lane on their clock pins, and the tone slots and the accumulation banks, accessed in
under 3% of cycles, almost nothing. The pass-through draws 18.9 mW in all (its repeaters
13.49 mW), and its share depends on the neighbor's data. Release 1.1 drew 26.54 mW a lane and
285.0 mW for the die, with every macro clocked in every cycle.

Bumps
~~~~~

The bumps are assumed on a 70 um square array over the die, with VDD and VSS alternating, so each
supply has a bump every 99 um (a) on the diagonal and each VDD bump feeds about 9,800 um2. At the
die's measured 287 mW (run 04, 410 mA at 0.7 V) a bump then carries about 20 mA (I). Each supply's
straps cover a quarter of M8 and of M9 (1.8 um wide, just under the kit's 2 um limit, every
7.2 um, with VDD and VSS alternating), which at about 0.4 ohm a square makes a sheet of about
0.8 ohm a square (Rs). Each 16 um bump pad lands on its rail's M9 straps beneath it, a contact of
about 8 um radius (r), so the largest drop between bumps is about

``I Rs / (2 pi) ln(a / (sqrt(pi) r)) = 20 mA x 0.8 / 6.28 x ln(99 / 14.2) = 5 mV``

which leaves about 9 mV of the top's 14 mV for the via stacks, M7 and the spine's lower grid. The
first estimate took a 100 um array and 154 mW, and the first layout put straps of 1.6 um every
32.4 um (5% of each layer). Sign-off then read a drop of 46% from the bumps (run 04).

Clock structure
---------------

``core_clk`` enters on the south edge at the central channel. After its scan multiplexer, a trunk
runs up the central channel into the spine on M6 and M7 with the largest clock buffers. An H-tree
along the spine taps each lane's ``core_clk`` pin, at the centre of the lane's inner edge, and the
top's clusters. The longest path, from the root to lane 0's pin, is about 164 um up the channel,
219 um along the spine and 50 um to the pin, 433 um in all.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Insertion at SS
     - Budget
     - Limit
   * - Repeated wire, 433 um at about 0.5 ps/um
     - about 216 ps
     -
   * - Scan multiplexer and port buffer
     - about 83 ps
     -
   * - Top share, root to a lane's pin
     - 300 ps
     -
   * - Lane share, pin to sinks
     - 290 ps
     - 350 ps
   * - Root to a lane's sinks
     - 590 ps
     - 595 ps

The top share has almost no margin. Smaller buffers on the trunk would take it to about 376 ps,
so the trunk must keep the largest buffers. The top's own sinks are balanced to the lanes' sinks
as the lane's timing view gives them.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Skew at SS
     - Target
     - Limit
   * - Across levels, ``core_clk`` and fronthaul clocks
     - 25 ps
     - 100 ps
   * - Inside a lane
     - 80 ps
     - 80 ps

Registers on top port paths stay within 45 ps (5% of the period) of their mean arrival at every
corner.

The working target across the levels is 25 ps because of boundary hold at FF. A lane ``prof_*``
register to a top landing register has +19 ps of hold slack at zero skew. The 100 ps limit, scaled
to about 60 ps at FF, would leave -41 ps there and cost about 2,000 hold buffers. At 25 ps (about
15 ps at FF) the path keeps about +4 ps. The ingress slices are balanced to the lanes' ``fh_clk``
pins in the same way, and boundary hold is checked flat at FF.

Scheduled sinks
~~~~~~~~~~~~~~~

The 40 SRAM clock pins are scheduled sinks. Each SRAM's clock gate is placed beside its clock
pin and hung on an earlier tap of its level's tree, so that the SRAM is clocked early, planned at about -50 ps at SS and set from the first routed timing.
An SRAM's clock-to-output is 218 ps, so its read paths are long, and the early clock moves the
read data out earlier by the offset.
The SRAM's input hold is 50 ps (55 ps with the 10% derate of a typical-only view), and the early
clock covers most of it, so few hold buffers are needed. At FF the offset is about -29 ps, which
leaves the SRAM input hold near zero. The cost is setup on the SRAM input paths, which are short.
Each scheduled sink must lie within 15 ps of its planned offset at SS. These sinks are excepted
from the skew limits, and the offsets are handed over in a table with each path, its reason and
its arrival at both corners.

Other clocks
~~~~~~~~~~~~

The fronthaul clocks enter on the north edge at the central channel and reach the spine through
it. Each taps its four ingress slices and the ``fh_clk`` pins of its four lanes, balanced to 25 ps.
``ring_clk`` and ``scan_clk`` enter on the south edge.

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Target
     - Measured by
   * - Setup at SS (0.63 V, 100 C), hold at SS and FF (0.77 V, 0 C), 5% OCV, both modes, both
       levels
     - sign-off command
   * - Port budgets, drivers and loads (listed in :doc:`integration`), and registers on port
       paths within 45 ps of their mean
     - sign-off command
   * - Static IR drop, lane 1.0% and top 2.0%
     - sign-off command
   * - ``corr_cycles`` at most 6,400
     - sign-off command, goal on the bench figure
   * - Synthesized cells at most 1.5 times the locked ``cells`` (which is twice each level's
       estimate)
     - sign-off command, size check
   * - Lane utilization 53% at placement start, outlines, pin sides, macro orientation, scan
       chains, routing layers
     - project script
   * - SLVT at most 25% of cells, each level
     - project script
   * - Insertion at most 595 ps from the top root and 350 ps from a lane's clock port
     - project script
   * - Skew at most 80 ps in a lane and 100 ps across levels, scheduled sinks excepted
     - project script
   * - Each scheduled sink within 15 ps of its planned offset at SS
     - project script
   * - Hold buffers at most 10% of standard-cell area, each level
     - project script
   * - Flat timing across the hierarchy
     - project script
   * - Equivalence, clock-domain crossings, placement, routing, antennas, power grid, DRC and LVS
     - sign-off command
   * - Scan shift through every chain, and no control output unknown after reset
     - project scripts
