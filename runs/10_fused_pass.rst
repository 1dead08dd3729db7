Run 10: the derivative's exact fused pass
=========================================

Run 09 left the derivative's bench goal open: the workload run measured ``corr_cycles`` 5,632
against at most 5,400. This run builds the exact fused pass of the correlation and IFFT stage 1
for 1,024-point correlations (specification, section Throughput, Fused pass), the third attempt
at the goal, lays out both derivative levels again in their locked outlines and gives their first
whole sign-off runs. The RTL change is ``1542abd``, the layouts and sign-off runs are of that RTL.

The pass
~~~~~~~~

Tones 0 to 327 are correlated two a cycle into the scratch banks, as the correlate pass did.
Tones 328 to 839 then come one a cycle on the second multiplier, and each forms one stage-1
butterfly with its partner (none for j = 328 to 511, the product read back from the banks for
j = 0 to 327), whose twiddle product the first multiplier forms. From that one product the
multiplier's last stage forms both T = (P + 2^13) >> 14 and T' = (P + d W + 2^14) >> 15, so that
both outcomes of stage 1's halving are kept: the banks take the halved outputs, and 10 side bits a
butterfly (44 words) go into the long slot's free words 212 to 255. At the pass's end the block
exponent takes both halving decisions, and stage 2 rebuilds the unhalved inputs from the side
bits when stage 1 was not halved. 256-point correlations keep run 09's schedule.

The change was reviewed before it was built, by a reviewer who had not made it, with the
requirements, the specification, the interface and the change. Its findings, with the four
faults found by reading the interface and the specification, are in the design review (section
Fused pass of the derivative). Two changed the design before it was built: the lane no longer
holds ``EVT_RELEASED`` while side bits are live (the top keeps one waiting ready event a lane, so
the events sent after a hold would lose one), and instead a release of the running tag stops its
side writes; and the gap before stage 2 is 11 cycles, not 12, since a read 13 cycles after the
last fused count meets the last write-back's request. Two faults of the first RTL were caught by
the benches before any layout: the power readout took the exponent without stage 1's halving
(every fused case with stage 1 halved was 4 times low in the engine's unit bench), and the tone
slots fed the engine's side word to both SRAMs, so an ingress write to the other slot in the same
cycle took it (metric 241 for 243 in ``+test=long_basic``).

Synthesis of the planned lane gave a different netlist as soon as the shared units carried the
derivative's changes, with the planned path's logic unchanged. The derivative therefore keeps its
own engine, IFFT control, multiplier, tone slots and lane control in ``rtl/dual``, and the planned
lane and top synthesize again to release 1.2's netlists, byte for byte (``055598c4...`` and
``b60677f1...``).

Budget and phases
~~~~~~~~~~~~~~~~~

The budget by phase was written into the specification's two-multiplier column from the RTL's
depths before the RTL (5,376), corrected by the review's gap finding to 5,375, and measured by
``tests/trace/engine_phases.sh designs/prach_top_dual.json`` in the workload run:

.. list-table::
   :header-rows: 1

   * - Phase (cycles)
     - Budget
     - Measured
   * - Start
     - 1
     - 1
   * - Correlate part, tones 0 to 327
     - 164
     - 164
   * - Fused pass with stage 1, tones 328 to 839
     - 512
     - 512
   * - Gap before stage 2
     - 11
     - 11
   * - Stages 2 to 9, with their gaps
     - 4,096 + 28
     - 4,096 + 28
   * - Last write-back, exponent report
     - 9
     - 9
   * - Exponent exchange
     - 9
     - 9
   * - Readout in the top's window (latency 11, readout 512, idle 22)
     - 545
     - 545
   * - Interval
     - 5,375
     - 5,375

The workload run prints ``FIGURE corr_cycles 5375``, so the goal of 5,400 is met with 25 cycles
in hand, and ``tb/pending`` needs no row for it.

Tests
~~~~~

The locked testbench passes on the derivative, every run: in the sign-off command's bench check
(16 of 16, at both levels' runs) and in the simulator's own build of ``tests/run_bench.sh``. The
four-state simulator's runs are part of ``make checks-dual`` (below). The
engine's unit bench (``tests/unit/engine/run.sh``) runs both multiplier counts and both lengths:
at two multipliers 32 of 32 cases of each of three seeds and 976 of 976 roots exact, with cases
that force both outcomes of stage 1's halving, stage 2's halving differing between the outcomes,
and decisions that rest on the last product or the last fused pair, and its tone slot model
checks every side word written once and read twice and the slot never taken in two cycles in a
row. ``check_mapping.py`` models the schedule cycle by cycle and catches each of 12 broken
schedules. The lane's unit bench releases the running tag 250 cycles into a fused correlation,
arms short parts 5 and 6 of the same slot and writes them at once: both parts then correlate
exactly, and no side write follows the release; a release of another tag leaves the running
correlation exact with all 44 side writes. With the stop removed from a copy of the RTL the lane
bench fails (39 side writes after the release, part 6 wrong) and the tone slots' assertion fires.

Layout
~~~~~~

Both outlines are as frozen (lane 144.342 x 115.560 um, top 619.380 x 343.170 um), which the
locked limits now hold as goals. The flow, its scripts and settings are run 09's, with 8
threads.

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesized cells
     - Utilization at placement start
     - Placed setup at SS
     - Routed setup / hold (router)
     - Overflow, DRC
   * - ``prach_lane_dual``
     - 27,675 (24,946 in run 09)
     - 55.8% (53.0%)
     - +6.8 ps
     - +26.6 / +10.2 ps
     - 0, 0
   * - ``prach_top_dual``
     - 34,376
     - 71.2% (the top's own logic)
     - +17.9 ps
     - +6.2 / +7.4 ps
     - 0, 0

The pass adds 545 flops and 411 um2 of cells to the lane. Its logic was left to the placer: the
placed lane met timing at SS with the scan flops, clock gates, OCV and uncertainty in, so no
region was set for it. The lane's worst paths end in the first multiplier (``y_re[16]`` at
+26.6 ps after routing, the partial products ``ir_low`` and the new ``y_half_re`` next), and the
top's in the pass-through (``west_data[18]`` at +6.2 ps). The top's congestion map is drawn for
the first time, from the router's stored usage by GCell (``make images-dual``), in about 30 s
where rerouting in the picture session had hung.

.. image:: ../doc/images/lane_dual_layout.png

.. image:: ../doc/images/lane_dual_congestion.png

.. image:: ../doc/images/top_dual_congestion.png

Sign-off
~~~~~~~~

The lane's first whole run (``signoff run signoff/prach_lane_dual.toml`` at ``a8ddb21``, the RTL
of ``1542abd``) passed every check but the record, whose figures had moved with the pass:

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  coverage     lines 99.849 %, branches 99.586 % (at least 90)
   PASS  mutants      all 28 of 30 caught, control 15 of 20 caught
   PASS  gatesim      22 of 22 items passed
   PASS  slack        setup/func/SS 0.032293 ns, u_cmul.ii[4] to y_re[16] of the first multiplier
                      hold/func/FF 0.010035 ns, hold/shift/FF 0.010035 ns
   PASS  ir           drop/VDD 0.76571 %, drop/VSS 0.30943 % (at most 1)
   PASS  power        total 20.81 mW on the run test=workload, mode func, corner TT
   PASS  goals        4 of 4 items passed (bench_corr_cycles 5375, die area and width)
   FAIL  record       10 of 16 items passed: bench_corr_cycles 5375 (5632), cell_area_um2 5006
                      (4504.9), power_mw 20.814 (19.816), synth_cells 27675 (24946),
                      timed_endpoints 26528 (24284), wire_length_um 1.9072e+05 (1.6788e+05)
   SIGNOFF FAIL prach_lane_dual (not signed off): 28 passed; failed: record

A second whole run at ``113096d`` with ``--record`` gave the same figures, wrote them into
``runs/signoff.csv`` and ended:

.. code-block:: text

   PASS  all checks   bench 16 of 16, coverage, mutants, gatesim 22 of 22, slack 45 of 45,
                      drc 3 of 3, lvs, routing, ir, power, goals 4 of 4
   SIGNOFF PASS prach_lane_dual: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its record check is not applicable in a recording run, so a later whole run must still show it.
The lane's two uncovered lines are the side-write stop (``side_stopped`` set by a release of the
running tag), which the sign-off bench never reaches and the lane's unit bench does.

The lane's drop on VDD doubled (0.36% in run 09, 0.77% now, under its 1% limit), with 5% more
power, at a node near (22.5, 72.6) um. Its cause was not studied in this run.

The lane's seven mutant survivors are answered in the design review (section Mutant survivors of
the derivative): four are statements that the planned lane shares and keep its answers, and the
fused pass's own three (7, 92, 103) are caught by the unit benches, each run on a patched copy.

The top's first whole run (``signoff run signoff/prach_top_dual.toml`` at ``0623229``, the RTL of
``1542abd``, on the lane of this run) took 3 h 20 min and ended:

.. code-block:: text

   PASS  bench        18 of 18 items passed
   PASS  coverage     lines 99.166 %, branches 98.507 % (at least 90)
   PASS  mutants      all 26 of 30 caught, control 20 of 20 caught
   PASS  gatesim      22 of 22 items passed
   PASS  slack        setup/func/SS 0.007186 ns, pt_in_data[18] to u_passthrough.west_data[18]
                      hold/func/FF 0.007025 ns, hold/shift/FF 0.007025 ns (pass-through scan path)
   PASS  drc          3 of 3 items passed (6,650 s)
   PASS  lvs, routing, grid, macros, placement, electrical, parasitics, corners, clocks, sdc,
         constrained, exceptions, equiv, rtl, structure, crossings, design, size, lock
   PASS  ir           drop/VDD 1.6543 %, drop/VSS 1.3639 % (at most 2)
   PASS  power        total 216.5 mW on the run test=workload, mode func, corner TT
   PASS  levels       1 of 1 items passed (the lane's run above)
   PASS  goals        5 of 5 items passed (bench_corr_cycles 5375, die area and width)
   ERROR record       runs/signoff.csv has no row for prach_top_dual: run once with --record
   SIGNOFF FAIL prach_top_dual (not signed off): 29 passed; failed: record

The top is therefore not signed off. Every check that judges the design passed; the record check
needs a first run with ``--record``, which is the next step (the die draws 216.5 mW, against
193.2 mW for release 1.2).

Its survivors are answered in the design review: the planned top's ``drop_tags`` and ``d_third``
(12, 20), bit 2 of ``ii`` in the second multiplier (9), which the engine's unit bench catches, and
the block exponent's range flag without its reset and clear (26), which the four-state mutant run
catches.

The planned block
~~~~~~~~~~~~~~~~~

The planned lane and top were synthesized and laid out again from ``996dfa8`` in a folder of
their own (``make handoff-top FLOW=...``, 8 threads). Their netlists are byte-identical to
release 1.2's, and their final DEFs are release 1.2's (SHA-256 ``1fe24719...`` lane,
``9e4f6188...`` top), so the planned block's sign-off was not run again.

Project checks
~~~~~~~~~~~~~~

``make checks-dual`` on the final layouts, with the flow's outputs held (``make -o``), gave:

.. list-table::
   :header-rows: 1

   * - Check
     - Lane
     - Top
   * - SLVT share of cells (at most 25%)
     - 4.86%
     - 21.98%
   * - Hold buffers, share of cell area (at most 10%)
     - 2.10%
     - 5.23%
   * - ``core_clk`` insertion / skew at SS
     - 221.0 / 13.9 ps
     - 469.2 / 55.6 ps
   * - Balance of the top's registers to the lanes' (working target 25 ps)
     -
     - 25.3 ps, FAIL
   * - Scheduled SRAM offsets, worst miss at SS (at most 15 ps)
     - 8.5 ps
     - 4.7 ps
   * - Flat timing across the hierarchy between registers, setup func SS / shift SS
     -
     - +10.7 / +8,489.7 ps
   * - Flat timing across the hierarchy between registers, hold func FF / shift FF
     -
     - +7.4 / +7.4 ps
   * - Four-state reset run (RTL and final netlists), scan shift through every chain
     - pass
     - pass
   * - Floorplan, placed and routed; unit sizes against the specification
     - pass
     - pass
   * - Every bench run in both simulators (22 runs), product levels
     - pass
     - pass

Three targets failed for reasons outside the layouts, and were mended: the bench-list check
counted the derivative's units in ``rtl/dual`` as missing from every description, the
derivative's mutant proofs applied the planned multiplier's patches, which left its own
multiplier untouched (the equivalence passed vacuously and the case that must differ failed; the
new patches for ``rtl/dual`` pass both ways), and make deleted the views' SPEF files as
intermediates after the run (restored from the hand-off copies, and now kept). The power
breakdown needs the top's sign-off report and was not run. The lane's skew fell from run 09's 36.2 ps to 13.9 ps on this layout, and the top's
from 60.3 ps to 55.6 ps. The stitched lane's scan run read the 4-thread intermediate stage (see
below); the final netlists' scan runs read the signed-off layouts.
The SRAM offsets
were set again from this routed timing and stay at -50 ps: the offset slack tables
(``check-offsets-dual``) give the SRAMs' input hold +21.1 ps (lane) and +29.8 ps (top) at FF, and
the tightest SRAM paths at SS +10.6 ps (the top's accumulation read) and +13.9 ps (its input).

Not run
~~~~~~~

The derivative's ``--release`` runs, its power breakdown and its view agreement are part of the
closure and were not run. A picture run with 4 threads was started once, which changed the stage stamps,
and rebuilt the dual lane's synthesis and stages 1 to 6 before it was stopped. The stages were
rebuilt with 8 threads after the sign-off runs: the netlist and the placed database came out byte
for byte as before, so the later stages were not rerun, and the final DEFs are those signed off
(MD5 ``2023e7d8...`` lane, ``795850c1...`` top). The top's first run with ``--record`` was not
started, since it takes over three hours.
