Run 09: the derivative with two multipliers a lane, first full pass
===================================================================

The derivative (``prach_lane_dual``, ``prach_top_dual``) is the same RTL with the size package
``rtl/dual/prach_size_pkg.sv`` (``CMUL_PER_LANE`` = 2) and the define ``PRACH_DUAL``, which names
its modules. This run took it from its first synthesis through its schedule change, its outlines,
both levels' layouts to GDS and its first sign-off at both levels, and rebuilt the planned block
from the same tree.

First synthesis
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - RTL
     - Cells
     - Registers
     - Worst slack before layout
   * - ``prach_lane_dual``
     - correlate pass at two tones a cycle, stages drained (``7b9f419``)
     - 24,815
     - 5,729
     - -77.7 ps
   * - ``prach_lane_dual``
     - overlapped stage starts (``f513e46``), the frozen RTL
     - 24,950
     - 5,748
     - -61.6 ps
   * - ``prach_top_dual``, lane as a black box
     - either
     - 34,392
     - 7,981
     - -118.6 ps
   * - ``prach_lane``, for comparison
     - release 1.2
     - 20,497
     - 5,228
     - -56.2 ps

Synthesis estimates slack with ideal clocks and fan-out wires, before any repair. The second
multiplier, its reference table and the second tone register add 4,453 cells (22%) to the lane,
against the plan's 5,000. The derivative's top has the planned top's RTL and differs only in its
lane's name, but synthesis, whose choices follow the names, gave 268 cells fewer.

Schedule
~~~~~~~~

The workload run's phases of one steady-state 1,024-point correlation of lane 0, from
``tests/trace/engine_phases.sh``:

.. list-table::
   :header-rows: 1

   * - Phase (cycles)
     - Planned block
     - Derivative, stages drained
     - Derivative, overlapped
   * - Start
     - 1
     - 1
     - 1
   * - Correlate pass
     - 840
     - 420
     - 420
   * - Gap before stage 1
     - 10
     - 10
     - 8
   * - Stages 1 to 9
     - 9 x 512
     - 9 x 512
     - 9 x 512
   * - Gaps between stages
     - 8 x 10
     - 8 x 10
     - 8 x 4
   * - Last write-back and exponent report
     - 10
     - 10
     - 9
   * - Exponent exchange
     - 9
     - 9
     - 9
   * - Readout latency, readout, idle until the next start
     - 11 + 512 + 22
     - 11 + 512 + 22
     - 11 + 512 + 22
   * - ``corr_cycles``
     - 6,103
     - 5,683
     - 5,632

The budget written before the RTL (the specification, section Throughput) gave 5,633; the
measured exponent report came one cycle earlier. The goal of 5,400 is missed by 232 cycles, and the
cycles go where the table shows: the correlate pass (420) is the only phase that two multipliers
shorten, stages 2 to 9 are held to 512 cycles by the single-port banks, and readout and the
exponent exchange are set by the top. Three attempts were made at the cause:

1. The correlate pass at two tones a cycle (the RTL as it stood): 5,683 cycles.
2. Each stage starting 6 cycles after the last read of the one before, with the range check of
   the last write-backs passed straight to the halving register: 5,632 cycles. The engine's unit
   bench checks both lengths' stage boundaries, and the control asserts the three limits.
3. Fusing the correlation into stage 1, as the plan's review asked. Both of the plan's ways to do
   it change the results, because stage 1 halves its inputs when any correlation product lies
   outside [-8192, 8191], and so does a stage that guesses the halving, since the lanes must
   report their exponents in the same cycle. The schedule review found an exact fused pass that
   keeps both outcomes of the halving (about 5,377 cycles, checked against the model's IFFT over
   1,200 cases). It needs a write path from the engine into the tone slots and about 384 flops,
   and it was not built in this run.

The goal stays open with 5,632 cycles.

Outlines
~~~~~~~~

The lane was sized at its first synthesis for 53% utilization at placement start, as the planned
lane was: cells 4,213.6 um2 (each flop as its scan twin), SRAMs 4,213.4 um2 and taps. The first
outline, 143.640 x 115.830 um (421 rows), left 812 SRAM pins without router access
(``DRT-0073``), because the SRAMs stand flush with the core's top edge and their M4 pins then fell
between the 0.048 um tracks. The planned lane has 404 rows. A row count that is 4 more than a
multiple of 8 puts the top edge back on the tracks, and a width that differs from the planned
lane's by a multiple of 0.864 um keeps the banks on the vertical tracks:

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Core (um)
     - Die area (um2)
     - At placement start
   * - ``prach_lane_dual``
     - 144.342 x 115.560
     - 142.182 x 113.400 (420 rows)
     - 16,680.2
     - 53.0% (frozen RTL: cells 4,235.5 um2)
   * - ``prach_top_dual``
     - 619.380 x 343.170 (1.80:1)
     - 617.220 x 341.010
     - 212,552.6
     -

The top is four lanes of 144.342 um, three channels of 10 um and two edge strips of 6 um across,
and two lanes, the 100 um spine and two strips up, each snapped to the sites and rows (the floorplan
script checks this sum). Macros, pins, grid, clock trees and fences come from the planned levels'
scripts with these outlines, so the lane's pins keep their sides and order and the spine keeps its
bank pairs and pass-through fences. The placer put the second multiplier (``g_multiplier[1]``, 386
cells) at a centroid of (61.4, 55.3) um, between tone slot 0's read pins and the scratch banks'
channel, and its reference table beside it at (65.1, 39.2) um, without a fence.

Layout
~~~~~~

.. list-table::
   :header-rows: 1

   * - Stage
     - Lane, setup / hold (ps)
     - Top, setup / hold (ps)
   * - Detailed placement
     - +15.3 /
     - +14.8 /
   * - Global route, after repair
     - +25.9 / +10.1
     - +15.2 / +10.3
   * - Routed ECO stage
     - +11.1 / +9.0
     - +12.3 / +5.2
   * - Global route overflow, detailed route violations
     - 0, 0
     - 0, 0

These are the router's figures with estimated or extracted wires. Global routing of the lane ended
with no overflow (12.6% of resources used), as did the top (11.8%). The lane's congestion map has
two dense round spots, the cosine and sine tables of the two reference streams, which synthesis
builds as constant logic. They use the most routing in the lane and stay within it. The lane's congestion map and final
layout are ``doc/images/lane_dual_congestion.png`` and ``lane_dual_layout.png``, and the
floorplans ``prach_lane_dual_floorplan.png`` and ``prach_top_dual_floorplan.png``. The top's
congestion map was not drawn: its picture session had not ended after 40 minutes on the loaded
machine and was stopped.

.. image:: ../doc/images/prach_top_dual_floorplan.png

The project's checks on the final layouts (``make checks-dual`` targets, each run on its own):

.. list-table::
   :header-rows: 1

   * - Check
     - Lane
     - Top
   * - SLVT share (at most 25%)
     - 4.64%
     - 21.97%
   * - Hold buffers, share of cell area (at most 10%)
     - 2.02%
     - 5.07%
   * - ``core_clk`` insertion at SS (350 / 595 ps)
     - 222.1 ps
     - 477.2 ps
   * - Skew at SS (80 / 100 ps)
     - 36.2 ps
     - 60.3 ps
   * - Balance of the top's registers to the lanes' (25 ps working target)
     -
     - 20.0 ps
   * - Scheduled SRAM clocks, worst miss at SS (15 ps)
     - 3.9 ps
     - 8.8 ps
   * - Flat timing between registers, worst hold (func SS, func FF, shift SS, shift FF)
     -
     - +9.7, +5.1, +25.3, +9.9 ps
   * - Scan chains flushed, final netlists
     - pass
     - pass
   * - Outputs known after reset, final netlists
     -
     - pass

The SRAM offsets were set from the derivative's routed timing at the SRAM pins (the offset slack
tables of ``check-offsets``), where -50 ps leaves input hold +21.2 ps (lane) and +16.0 ps (top) at
FF, and input setup +191.1 ps and +41.6 ps and the top's accumulation loop +28.4 ps at SS. An
earlier clock would spend the top's setup margin and a later one the input hold, so the planned
-50 ps was kept at both levels, and every sink lies within 15 ps of it. A first layout of the top, on the lane of attempt 1,
missed the 25 ps balance with 42.3 ps; the layout on the frozen lane met it.

Sign-off
~~~~~~~~

Both levels were run in both modes at SS, TT and FF. The lane was signed off whole at
``70cd136`` (``signoff run signoff/prach_lane_dual.toml``), after a first run with ``--record``
that wrote its figures into ``runs/signoff.csv``:

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  coverage     lines 99.8 %, branches 99.5 % (at least 90)
   PASS  mutants      all 29 of 30 caught, control 16 of 20 caught
   PASS  gatesim      22 of 22 items passed
   PASS  slack        setup/func/SS 0.027079 ns, u_ingress_fifo.read_binary[0] to word_data[19]
                      hold/func/FF 0.008572 ns, hold/shift/FF 0.010279 ns
   PASS  drc, lvs, routing, grid, electrical, clocks, sdc, crossings, equiv, rtl
   PASS  ir           drop/VDD 0.356 %, drop/VSS 0.427 % (at most 1)
   PASS  power        total 19.82 mW on the run test=workload, mode func, corner TT
   PASS  record       16 of 16 items passed
   SIGNOFF PASS prach_lane_dual: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The first lane run, on the RTL of ``f513e46``, failed two checks. The lane's modules were then
declared through a macro, which the sign-off command's search for a block's RTL can't read: its
mutant runs compiled the unmutated lane beside the mutated one and caught none (0 of 30), and the
planned top's source checks in CI stopped with "macro prach_lane has no behavioural model". Both
names are now written out in the RTL under ``PRACH_DUAL`` (``3756038``). Its synthesized netlist
also failed gatesim from the third random start, because the top's event-collection assertion
fired at the first clock edge, before any reset (``1899a30`` holds it until a reset). At
``1899a30`` the lane passed whole, and the top's gatesim then failed from the same start on the
engine's port-rule assertion, for the same reason (``70cd136``). The flags that hold the
assertions are left out by synthesis, and the netlists are unchanged.

The lane's mutant survivors are not answered yet: draw 8 and 94 (``single_valid_2`` and
``pair_valid_3`` stuck at 0 in ``pipeline_active``), 98 and 102 (the block exponent's reset in
``evt_valid`` and ``read_single``, 102 as in the planned lane) and 111 (the decompressor's
``accept`` stuck at 1 in ``owner_tag``).

The top was run in parts. A whole run with ``--record``, on the RTL of ``f513e46``, was stopped by
hand after 2 h 38 min, once the naming and assertion fixes above had made its RTL checks stale. It had passed lock, size, design,
structure, equiv, crossings, electrical, parasitics, corners, slack (45 of 45) and drc (3 of 3,
7,510 s). The checks that read the RTL ran again at ``70cd136``:

.. code-block:: text

   PASS  lock, design, equiv, structure, crossings, rtl
   PASS  bench        18 of 18 items passed
   PASS  coverage     lines 99.1 %, branches 98.4 % (at least 90)
   PASS  mutants      all 26 of 30 caught, control 20 of 20 caught
   PASS  gatesim      22 of 22 items passed
   FAIL  goals        bench_corr_cycles: 5632 (at most 5400)
   PASS  levels       1 of 1 items passed (the lane's run above)

A slack run at ``70cd136`` passed (45 of 45): setup +9.877 ps at SS, from ``pt_in_data[496]`` to
the pass-through's first stage, and hold +5.049 ps at FF in both modes, from the report queue's
``rpt_data[5]`` to a queue entry's scan input. A run of the top's layout checks (placement, macros,
grid, routing, power, ir, lvs, clocks, sdc, constrained, exceptions) had passed placement (4 of
4), grid (7 of 7), lvs (7 of 7), macros (11 of 11) and power (7 of 7, each lane counted with its
own run's 19.82 mW) when this record was written, and the rest had not finished. The top is therefore not signed off:
its bench goal fails, and its IR drop, routing, clock and constraint checks on this layout
are not yet judged.
The top's figures were not recorded in ``runs/signoff.csv``, so its record check has nothing to
compare yet.

The planned block
~~~~~~~~~~~~~~~~~

The flow scripts now take a level's design name and its planned level's scripts from the
settings, and the RTL names its modules under ``PRACH_DUAL``. The planned lane and top were
synthesized again from this tree, and their netlists are byte-identical to release 1.2's. The
planned lane and top were laid out again, and their final DEFs are release 1.2's: the lane
``1fe24719...``, the top ``9e4f6188...``. So the planned block's sign-off was not run again.

CI
~~

A fresh clone of ``70cd136`` passed ``.ci/run`` with an empty HOME in 4,298 s (72 minutes), with
three sign-off runs on the same machine (load 20 to 40 on 15 cores). An earlier CI run of
``1899a30`` was stopped by a stray process kill during the derivative lane's early sign-off.

Not run
~~~~~~~

The exact fused pass is not built. The top's figures were not recorded, and its congestion map
was not drawn. The derivative's release runs (``--release``), its power
breakdown by unit and its view agreement were not run.
