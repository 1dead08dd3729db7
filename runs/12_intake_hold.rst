Run 12: descriptors no longer held behind a descriptor kept in intake
=====================================================================

Verifying release 1.3 from its documents found one more fault in the descriptor intake, in both
products. While a new occasion waited aside for a tag, root records or profiles, a later
descriptor with its key, or one that would open another new occasion, was taken and kept in
intake with ``desc_ready`` low. The descriptors behind it waited too, the remaining roots of the
live occasions among them, so those occasions could not finish, kept the resources that the
waiting occasion needed, and ended only at their deadlines with every root missed. The design
review has it as a row (section Fault after release 1.3). This run lays out both levels of both
products again from the mended RTL (``80c4fb4``), with run 11's flow, scripts and settings and 8
threads, and signs off the planned lane and top as release 1.4.

Mend
~~~~

The occasion table flags, a cycle late, any live occasion with a root index that has been
neither admitted nor rejected as one of its roots. While the flag is set, intake rejects such a
descriptor at once (a summary with the rejected flag, ``count_rejected``, no resources, counted
as no root), so the descriptors behind it are taken. While every live occasion has all of its
descriptors, the descriptor is kept as in release 1.3, since the live occasions then finish or
reach their deadlines. The scheduling page (Admission) and the interface's Requests that meet
give the rule and the outcome of both inputs below; the advice on the order of descriptors is
gone.

.. list-table::
   :header-rows: 1
   :widths: 18 42 20 20

   * - Control bench case
     - Input
     - Release 1.3's RTL
     - Mended RTL
   * - ``hold_new``
     - Ten two-root occasions for eight tags, every root 0, then every root 1
     - FAIL, 41 errors: roots 1 of occasions 1 to 8 not taken by 3,300 to 5,400 cycles; done 0,
       deadline 20
     - PASS: occasion 10's root 0 rejected, occasions 1 to 9 complete, occasion 10 ends at its
       deadline
   * - ``hold_waiting``
     - Nine such occasions, the ninth's root 1 ahead of the others' roots 1
     - FAIL, 35 errors: the same; done 0, deadline 17
     - PASS: the ninth's root 1 rejected, occasions 1 to 8 complete
   * - ``join_tags``, ``join_records`` and the other four cases
     - As in run 11
     - PASS
     - PASS

The top's source checks leave one survivor in the control draw (106): the constant 0 of
``decide_create`` inverted for a descriptor with the waiting occasion's key. The block
testbench never presents such a descriptor. ``tests/mutants/desc_intake_waiting_create.patch``
makes the control unit bench fail six of its eight cases.

Layout
~~~~~~

Synthesis, the layout stages and the views of all four levels ran from the mended RTL, the
planned block in the project's build and both products in a clean checkout of ``82da455``
(``make handoff handoff-dual``, 8 threads, 33 minutes). The outlines are as frozen.

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesized cells (run 11)
     - Routed setup / hold (router)
     - Overflow, DRC
     - Final DEF
   * - ``prach_lane``
     - 20,129 (20,129)
     - +39.2 / +9.7 ps
     - 0, 0
     - ``9818a789...``, release 1.3's
   * - ``prach_top``
     - 35,382 (35,216)
     - +7.4 / +6.7 ps
     - 0, 0
     - ``0afbf3bc...``
   * - ``prach_lane_dual``
     - 27,676 (27,680)
     - +34.2 / +9.7 ps
     - 0, 0
     - ``78e3de5b...``
   * - ``prach_top_dual``
     - 35,299 (35,097)
     - +5.7 / +5.7 ps
     - 0, 0
     - ``d1775205...``

The lane's RTL did not change, and its netlist, final DEF, GDS and views came out byte for byte
as release 1.3's. The top's ECO stage found no input port without its buffer on this layout, so
its port-buffer step added none; its SRAM clock rounds changed seven branches in the first round
and none in the second. The clean checkout gave every hand-off file of both planned levels byte
for byte as the project's build. The derivative's levels come from the same tree and are not
signed off.

Sign-off
~~~~~~~~

Lane. ``signoff run signoff/prach_lane.toml --release`` at ``872ec1d`` passed every check with its
record compared, with release 1.3's figures: setup +49.2 ps at SS, hold +9.8 ps at FF, IR drop
0.27% ``VDD`` and 0.52% ``VSS``, 18.09 mW, 28 of 30 and 15 of 20 mutants with the same seven
survivors. It ran with ``--out`` into a folder of its own, which the top's level check does not
read.

Top, first whole run. ``signoff run signoff/prach_top.toml --release -j 7`` at ``82da455``
passed 28 checks, slack, electrical, drc, lvs, ir, power and routing among them, and failed two::

   FAIL  levels       0 of 1 items passed, 0 s
           fail prach_lane: build/signoff/prach_lane/report.json says PASS, but changed since:
           rtl/top/prach_control.sv, rtl/top/prach_desc_intake.sv, rtl/top/prach_occasion_table.sv
   FAIL  record       15 of 16 items passed, 0 s
           fail synth_cells: 35382, recorded as 34644 (within 693)
   SIGNOFF FAIL prach_top (not signed off): 28 passed; failed: levels, record

The level check reads the lane's report in the lane's default folder, which still held run 11's
report. The lane's design files list the top's control RTL, so that report no longer stood for
this tree. The top's synthesized cells, 182 more than release 1.3's with the mended intake, stood
2.1% over the recorded figure (34,644, release 1.2's), beyond the record's 2% bar, while the other
fifteen figures stayed within it. ``signoff run signoff/prach_top.toml
--only size --record`` renewed that figure alone (``aab5f06``).

Release runs. At ``aab5f06`` the lane's and the top's ``signoff run --release`` ran side by side,
the lane's into its default folder. Beside them ran only ``make images`` and ``make images-dual``
in the clean checkout (pictures, 4 minutes) and ``make power-breakdown``:

Lane, ``signoff run signoff/prach_lane.toml --release -j 4``::

   PASS  slack        45 of 45 items passed, 378 s
   PASS  mutants      2 of 2 items passed, 2825 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS prach_lane: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Top, ``signoff run signoff/prach_top.toml --release -j 10``, 2 h 7 min::

   PASS  lock         3 of 3 items passed, 1 s
   PASS  mutants      2 of 2 items passed, 1384 s
   PASS  power        7 of 7 items passed, 1466 s
   PASS  lvs          7 of 7 items passed, 1663 s
   PASS  electrical   13 of 13 items passed, 2790 s
   PASS  slack        45 of 45 items passed, 2792 s
   PASS  drc          3 of 3 items passed, 4911 s
   PASS  ir           2 of 2 items passed, 6894 s
   PASS  routing      6 of 6 items passed, 7605 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS prach_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

   slack setup/func/SS  0.012423 ns, g_group[1].g_lane[4].u_port.prof_data[1] to u_combiner.u_lo_tree.pair_sum[2][23]
   slack hold/func/FF   0.006708 ns, u_combiner.u_lo_tree.pair_sum[2][7] to g_group[1].g_lane[5].u_port.prof_data[17]
   ir drop/VDD          1.5396 % (at most 2), 10.8 mV at clkbuf_leaf_44__09847_
   ir drop/VSS          1.3316 % (at most 2), 9.32 mV at rebuffer307
   power total          193.8 mW on the run test=workload, mode func, corner TT
   electrical port_buffers  0 ports meet logic with no buffer or pad between

The top's figures from the first whole run at ``82da455`` and from this one are the same (setup
+12.4 ps at SS, hold +6.7 ps at FF, 193.78 mW, 38,930 timed endpoints). Against run 11 the worst
setup went from +5.0 to +12.4 ps and the worst hold from +5.7 to +6.7 ps (shift mode at FF in run
11, both modes at FF now). The top places 63,914 cells (64,932 in run 11), so the block
holds 244,810. Coverage is 99.1% of lines and 98.4% of branches, and the mutants catch 26 of 30 and
19 of 20 in control (design review, section Mutant survivors of run 12).

Project checks
~~~~~~~~~~~~~~

``make checks`` targets, run one by one. The lane's layout is release 1.3's, and its figures came
out as in run 11. Flat timing, view agreement, port slack, the clock arrivals and the scan chain
tables ran in the clean checkout of ``82da455``, the rest in the project's build.

.. list-table::
   :header-rows: 1

   * - Check
     - Lane
     - Top, run 11
     - Top, run 12
   * - SLVT share of cells (at most 25%)
     - 4.79%
     - 21.99%
     - 21.98%
   * - Hold buffers, share of cell area (at most 10%)
     - 2.11%
     - 5.78%
     - 4.40%
   * - ``core_clk`` insertion / skew at SS
     - 187.7 / 23.2 ps
     - 423.5 / 42.4 ps
     - 457.8 / 45.9 ps
   * - Balance of the top's registers to the lanes' (working target 25 ps)
     -
     - 16.1 ps
     - 20.4 ps
   * - Scheduled SRAM offsets, worst miss at SS (at most 15 ps)
     - 10.0 ps
     - 8.0 ps
     - 4.5 ps, page regenerated
   * - Unit sizes against the specification
     - pass
     - pass
     - pass, tables regenerated (both products)
   * - Four-state reset run (RTL and final netlists), scan shift through every chain
     - pass
     - pass
     - pass (12 chains, 49,879 flops)
   * - Floorplan, placed and routed; bumps; bench lists; mutant proofs
     - pass
     - pass
     - pass
   * - Every bench run in both simulators (22 runs)
     - pass
     - pass
     - pass
   * - Flat timing, setup func SS; hold func FF, shift SS / FF
     -
     - +5.9 ps; +7.3 ps, +24.5 / +7.3 ps
     - +7.5 ps; +6.7 ps, +25.2 / +10.0 ps
   * - Lane views against flat timing (at most 2 ps optimistic)
     -
     - 0.5 ps
     - 0.7 ps

``make check-offsets`` and ``make check-unit-sizes`` failed first on the pages of release 1.3 and
pass on the regenerated ones. In shift mode the functional inputs of the scan flops, which a
capture cycle loads, meet hold by +21.9 ps at FF and +56.8 ps at SS.

``make power-breakdown`` on this run's reports splits the die's 193.78 mW: the SRAMs' fixed share
81.6 mW (7.80 mW a lane, 19.20 mW the top's banks), their clock pins 28.1 mW (3.43 mW a lane,
0.70 mW the top's), the clock trees 16.9 mW (1.46 mW a lane, 5.20 mW the top's), the top's
repeaters on long nets 14.71 mW and its port buffers 0.78 mW, and leakage 5.6 mW. The die draws
193.78 mW as in run 11; the top's clock trees draw 0.07 mW less and its port buffers 0.23 mW less.

CI. A fresh clone of ``4f72fd5`` (the RTL, bench and pages of this run) passed ``.ci/run`` with an
empty HOME in 3,454 s, beside the top's first whole run.

Not run
~~~~~~~

``make checks`` ran as its targets one by one, not as one command. The derivative's levels were
laid out and not signed off, and its project checks were not run.
