Run 11: five faults at the ports mended, both products laid out again
======================================================================

Verifying the block from its documents found five faults in release 1.2's RTL, in both products:
a fetch right behind a read showed valid with torn data, a read abandoned by a core reset left an
older read's data valid, a release that met a section's last word made the lane lose its next
section, descriptors that joined live occasions waited behind a new occasion that waited for a
tag or root records, and a section of a live occasion that came before any of its regions was
armed was dropped without ``EVT_DROP``. Each is a row in the design review (section Faults at the
ports after release 1.2), with the test that fails on release 1.2's RTL and passes now. This run
lays out both levels of both products again from the mended RTL (``bd801c4`` to ``4d3e358``),
with the flow, scripts and settings of run 10 and 8 threads, and signs off the planned lane and
top.

Mends
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 40 34

   * - Fault
     - Mend
     - Test
   * - Fetch right behind a read
     - The ring node hands a request to the bridge in its status byte's cycle, so an accepted
       read clears valid at that edge (11 fewer flops a node, a read completes a ``ring_clk``
       cycle sooner)
     - Ring unit bench, fetches 0 to 9 idle bytes behind a read
   * - Read abandoned by a core reset
     - The same change, since the bridge now accepts on the busy flag that the status byte
       reports
     - Ring unit bench, a core reset in each of 80 core cycles around the handshake
   * - Release meeting a section's last word
     - The decompressor goes idle when the word taken with the release is the section's last
     - Decompressor unit bench, release swept over 24 cycles, both products
   * - Descriptors behind a waiting new occasion
     - A new occasion that must wait is set aside in intake, and descriptors that join live
       occasions are served past it (213 flops)
     - Control unit bench, ``join_tags`` and ``join_records``
   * - Section before its occasion's first region
     - New command ``CMD_OCCASION`` (op 5: tag, long, key) at admission, so every lane knows
       each live key
     - Decompressor unit bench (announced key, no region) and control unit bench ``no_region``

A block-testbench case was written first for the last fault, but the testbench is locked and
takes no new case name (the sign-off lock check failed on the changed ``tb/prach_tb.sv``), so it
was reverted and the test moved to the unit benches. The control bench's ``join_records`` uses a
deadline 16 units ahead: with 12, as first tried, its 36 short correlations take longer than the
deadline in that bench. The intake sets aside one new occasion at a time. A second new occasion
that must wait stays in intake and holds the descriptors behind it, so ten occasions for eight
tags, presented root 0 first, still wait until deadlines; the scheduling page (Admission) tells
the user to present the roots that complete live occasions first.

Layout
~~~~~~

Synthesis, the layout stages and the views of all four levels ran from the mended RTL in one
build. The outlines are as frozen.

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesized cells (release 1.2 or run 10)
     - Routed setup / hold (router)
     - Overflow, DRC
     - Flow time
   * - ``prach_lane``
     - 20,129 (20,493)
     - +39.2 / +9.7 ps
     - 0, 0
     - 2 min 48 s
   * - ``prach_top``
     - 35,216 (34,644)
     - +6.8 / +7.4 ps
     - 0, 0
     - 12 min
   * - ``prach_lane_dual``
     - 27,680 (27,675)
     - +34.2 / +9.7 ps
     - 0, 0
     -
   * - ``prach_top_dual``
     - 35,097 (34,376)
     - +5.9 / +5.9 ps
     - 0, 0
     -

The top's routed database read -90.0 ps and 203 slew and capacitance misses on extracted wires
before the ECO stage, whose repair rounds brought it to +6.8 ps. The lane has 364 fewer synthesized
cells (the ring node's request registers among them) and the top 572 more (213 flops in intake). The derivative's levels come
from the same tree and are not signed off in this run.

.. image:: ../doc/images/lane_layout.png

.. image:: ../doc/images/top_congestion.png

Sign-off
~~~~~~~~

Lane. ``signoff run signoff/prach_lane.toml --release`` at ``114ada7`` (the RTL of the layouts,
later commits change tests and documents only) passed every check, and its record check held
every figure within 2% of ``runs/signoff.csv``, so the record was not rewritten::

   PASS  slack        45 of 45 items passed, 1194 s
   PASS  mutants      2 of 2 items passed, 4217 s
   PASS  faults       1 of 1 items passed, 256 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS prach_lane: 30 passed; not applicable: frozen, antenna, rebuilt, levels

   slack setup/func/SS  0.049155 ns, u_engine.weight_im[0][11] to u_engine.g_multiplier[0].u_cmul.ri_high[22]
   slack hold/func/FF   0.009753 ns
   ir drop/VDD          0.27043 % (at most 1), 1.89 mV at clkbuf_leaf_2_core_clk
   ir drop/VSS          0.51586 % (at most 1), 3.61 mV at _27591_
   power total          18.09 mW on the run test=workload, mode func, corner TT

Top. ``signoff run signoff/prach_top.toml --release`` on the same build (started at
``4dd6feb``; the first start, at ``114ada7``, was killed by the kernel's out-of-memory killer
after 25 minutes, while flat-timing diagnostics ran beside it) passed every check it reached but
one::

   PASS  bench        18 of 18 items passed, 165 s
   PASS  mutants      2 of 2 items passed, 1286 s
   PASS  lvs          7 of 7 items passed, 1719 s
   PASS  power        7 of 7 items passed, 3958 s
   FAIL  electrical   12 of 13 items passed, 4206 s
           fail port_buffers: 4 ports meet logic with no buffer or pad between: desc_data[42],
           desc_data[49], desc_data[53], desc_data[83]
   PASS  slack        45 of 45 items passed, 4211 s
   PASS  drc          3 of 3 items passed, 4864 s
   PASS  ir           2 of 2 items passed, 5071 s

Lock, size, structure, design, equivalence, coverage, placement, crossings, gatesim, grid, rtl,
macros, parasitics and corners passed as well. The timing audits behind the exceptions,
constrained, clocks and sdc checks, and the routing, goals, levels and record checks, had not
ended when the session's time ran out, so the run gave no verdict, and its figures (power, IR
drop, slack) were not written out.

The four descriptor inputs had lost their port buffers at the detail-place stage, whose setup
repair took them out of the descriptor's input paths (``desc_data[42]`` reached an AO32 of the
intake's landing register directly from that stage on). The ECO stage now buffers every input
that has a load other than a buffer, at its pin, and keeps the buffer through its repair rounds
(``62ff1ff``). On run 11's database it buffered exactly those four ports. The router then reads
+5.8 ps setup and +7.3 ps hold (+6.8 and +7.4 ps before), and the lane's final DEF is unchanged
byte for byte, so its sign-off stands. A run of ``signoff run signoff/prach_top.toml --only
electrical,slack,routing,lvs`` on the ECO's layout, from a folder whose ``build`` held that layout,
passed::

   PASS  lvs          7 of 7 items passed, 1176 s
   PASS  electrical   13 of 13 items passed, 2283 s
   PASS  slack        45 of 45 items passed, 2284 s
   PASS  routing      6 of 6 items passed, 2955 s
   SIGNOFF PARTIAL prach_top (not signed off): 4 passed

Its timing tables give the worst setup +5.0 ps at SS (``u_report_queue.rpt_data[7]``) and
+205.3 ps at FF, hold +20.8 ps at SS and +8.3 ps at FF in the functional mode, and hold +8.3 ps
at SS and +5.7 ps at FF in shift mode (``g_group[1].g_lane[5].u_slice.out_data[16]``).

A clean checkout of ``3974157`` rebuilt both levels with ``make handoff`` in 979 s and gave the
first layout's netlists and final DEFs byte for byte (lane ``9818a789...``, top
``9f2c32ff...``).

Top, the ECO's layout, whole runs. ``make handoff-lane handoff-top`` at ``c908d02`` (8 threads)
gave the lane's final DEF unchanged (``9818a789...``) and the ECO's top (``d4efa44f...``). A
whole ``signoff run signoff/prach_top.toml --release -j 10`` on it, with the project's clock,
SLVT, offset, floorplan, scan and four-state checks run beside it, passed every check but the
record::

   PASS  lvs          7 of 7 items passed, 4536 s
   PASS  electrical   13 of 13 items passed, 3690 s
   PASS  slack        45 of 45 items passed, 3694 s
   PASS  drc          3 of 3 items passed, 7991 s
   PASS  routing      6 of 6 items passed, 8722 s
   FAIL  record       15 of 16 items passed, 0 s
           fail timed_endpoints: 38926, recorded as 38030 (within 761)
   SIGNOFF FAIL prach_top (not signed off): 29 passed; failed: record

The timed endpoints rose by 896 (2.4%), the intake's 213 new flops and their fan-in among them:
a change that the record is meant to show, not a fault. ``signoff run signoff/prach_top.toml
--only constrained --record`` renewed that figure alone in ``runs/signoff.csv`` (``6d5a74c``); the
other fifteen were within 2% of release 1.2's and were left as they stand. The release run was
then made again on the same build at ``6d5a74c``, with only a 32-second ``make port-slack`` in
another checkout beside it, and passed
with its record compared::

   PASS  lock         3 of 3 items passed, 1 s
   PASS  mutants      2 of 2 items passed, 1155 s
   PASS  lvs          7 of 7 items passed, 1818 s
   PASS  electrical   13 of 13 items passed, 4306 s
   PASS  slack        45 of 45 items passed, 4311 s
   PASS  power        7 of 7 items passed, 4599 s
   PASS  drc          3 of 3 items passed, 4602 s
   PASS  ir           2 of 2 items passed, 7975 s
   PASS  routing      6 of 6 items passed, 8508 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS prach_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

   slack setup/func/SS  0.005022 ns, rpt_ready to u_report_queue.rpt_data[7]
   slack hold/shift/FF  0.005714 ns, tone_data[336] to g_group[1].g_lane[5].u_slice.out_data[16]
   ir drop/VDD          1.3089 % (at most 2)
   ir drop/VSS          1.6386 % (at most 2)
   power total          193.8 mW on the run test=workload, mode func, corner TT


During the first of these runs, ``make check-flat FLOW_THREADS=4`` was started beside it in the
same checkout. The flow's stamps record the thread count, so make ran every stage of both levels
again at 4 threads into the same build, from synthesis to the views. Every netlist, final DEF,
SPEF and timing view came out byte for byte as the 8-thread build's, and the GDS stage, whose
input was unchanged, did not run (lane ``9818a789...``,
top ``d4efa44f...``). The sign-off run had exported its own copy of the layout at its start and
read it from there; the release run at ``6d5a74c`` ran with nothing rebuilt beside it.

A clean checkout of ``365df1e`` rebuilt both levels with ``make handoff`` (8 threads) in 952 s and
gave the ECO's layout: netlists, final DEFs, GDS and every hand-off file byte for byte (lane
``9818a789...``, top ``d4efa44f...``). The pictures of the top (``doc/images/top_layout.png``,
``prach_top_floorplan.png``) were drawn again from that build by ``make images``; the lane's are
unchanged.

Project checks
~~~~~~~~~~~~~~

``make checks`` targets, run one by one on the first layout and again on the ECO's layout (the
lane's layout is the same in both):

.. list-table::
   :header-rows: 1

   * - Check
     - Lane
     - Top, first layout
     - Top, ECO's layout
   * - SLVT share of cells (at most 25%)
     - 4.79%
     - 21.98%
     - 21.99%
   * - Hold buffers, share of cell area (at most 10%)
     - 2.11%
     - 5.78%
     - 5.78%
   * - ``core_clk`` insertion / skew at SS
     - 187.7 / 23.2 ps
     - 423.5 / 42.4 ps
     - 423.5 / 42.4 ps
   * - Balance of the top's registers to the lanes' (working target 25 ps)
     -
     - 16.2 ps
     - 16.1 ps
   * - Scheduled SRAM offsets, worst miss at SS (at most 15 ps)
     - 10.0 ps
     - 8.0 ps
     - 8.0 ps, page regenerated
   * - Four-state reset run (RTL and final netlists), scan shift through every chain
     - pass
     - pass
     - pass
   * - Floorplan, placed and routed; unit sizes against the specification; bumps
     - pass
     - pass
     - pass
   * - Every bench run in both simulators (22 runs), bench lists, mutant proofs
     - pass
     - pass
     - pass
   * - Flat timing across the hierarchy, setup func SS / FF, shift SS / FF
     -
     - +6.8 / +257.9 ps, +8,963 / +9,282 ps
     - +5.9 / +258.9 ps, +8,963 / +9,282 ps
   * - Flat timing, hold func SS / FF, shift SS / FF
     -
     - +21.3 / +7.3 ps, +24.5 / +7.3 ps
     - +21.3 / +7.3 ps, +24.5 / +7.3 ps
   * - Lane views against flat timing (at most 2 ps optimistic)
     -
     - 0.5 ps
     - 0.5 ps, clean checkout of ``365df1e``

On the ECO's layout the four port buffers moved the bank clocks' arrivals by up to 1.8 ps, so the
scheduled-offset page differed from the layout and ``make check-offsets`` failed until the page
was regenerated (``365df1e``). The flat timing check ran at 4 threads; the view agreement ran in
the clean checkout of ``365df1e``, 41 minutes beside the record run.

``make power-breakdown`` on the first whole run's report (the same layout) splits the die's
193.78 mW: the SRAMs' fixed share 81.6 mW (7.80 mW a lane, 19.20 mW the top's banks), their
clock pins 28.1 mW (3.43 mW a lane, 0.70 mW the top's), the clock trees 16.9 mW (1.46 mW a lane,
5.27 mW the top's), the top's repeaters on long nets 14.70 mW and its port buffers 1.01 mW, and
leakage 5.6 mW. Against release 1.2 (run 08) the SRAM shares are unchanged and the die draws
0.5 mW more.

The scheduled-offset page and the specification's unit tables were regenerated from this build.
The flat timing check failed first, at -24.7 ps on bank 5's SRAM inputs at SS, where the top
alone reads +7.9 ps. The capture clock's net from ``clkbuf_leaf_5__09846_``, which feeds lane 3's
clock pin and the delay cell ahead of bank 5's SRAM clock gate, carried 1.9 fF in the check and
25.5 fF in the top alone. OpenROAD's hierarchical link had filed the top's parasitics of every net
on a lane pin under a twin of the net that it timed (1,207 drivers unannotated and 1,035 in part),
so the check had timed those nets without their top-level wires, in release 1.2 too. The check now
runs in OpenSTA, which annotates every such net (559 drivers need no wire: unused adder outputs,
listed), and fails on any driver without its wires or with only part of them. A copy of the top's
SPEF with that one clock net deleted fails it (``CHECK flat_func_ss FAIL unannotated``), and the
real build passes with the figures above. The same guard was added to the view agreement
script. In shift mode the functional inputs of the scan flops, which capture loads, meet hold by
+22.4 ps at FF and +62.6 ps at SS.

Not run
~~~~~~~

``make checks`` ran as its targets one by one, and ``make power-breakdown`` as its script on the
first whole run's report of the same layout. The derivative's levels were laid out and not signed
off.
