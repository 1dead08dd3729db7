Run 08: power breakdown and recovery (release 1.2)
==================================================

Release 1.1 draws 285.0 mW at the typical corner on the workload run, 26.54 mW in each lane and
72.7 mW in the top's own cells and SRAMs. The specification's estimate was about 154 mW. This run
breaks the figure down, recovers power at its causes and signs off the result as release 1.2.
The testbench, the workload run and its window, the ``[power]`` settings and the outlines are
unchanged.

Breakdown of release 1.1
------------------------

``scripts/power_breakdown.py`` was run on the sign-off folders of run 07 (the release runs at
``079d8de``) and the final netlists of that build. The tables below are excerpts of its output, in
mW. Register clock pins are an estimate (Project checks, section Power breakdown).

.. list-table:: By class, release 1.1 (run 07)
   :header-rows: 1
   :widths: 40 20 20

   * - Class
     - Lane
     - Top, own
   * - SRAMs, fixed share
     - 7.80
     - 19.20
   * - SRAMs, clock pins
     - 11.90
     - 23.81
   * - SRAMs, other pins and leakage
     - 0.57
     - 1.05
   * - Clock tree buffers
     - 1.42
     - 5.55
   * - Clock gates
     - 0.15
     - 0.42
   * - Register clock pins
     - 1.83
     - 4.04
   * - Registers, other
     - 0.91
     - 1.63
   * - Combinational logic
     - 1.58
     - 0.83
   * - Hold buffers
     - 0.06
     - 0.78
   * - Repeaters on long nets
     - 0.30
     - 14.57
   * - Port buffers
     - 0.01
     - 0.81
   * - Total
     - 26.54
     - 72.70
   * - of it leakage
     - 0.54
     - 1.26
   * - of it switching
     - 2.44
     - 15.25

.. list-table:: Against the specification's estimate (section Power estimate), release 1.1
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Part
     - Lane, estimate
     - Lane, measured
     - Top, estimate
     - Top, measured
   * - SRAMs
     - 7.8
     - 20.28
     - 19.2
     - 44.06
   * - Register clocking (clock gates and register clock pins)
     - 2.8
     - 1.99
     - 3.9
     - 4.47
   * - Clock tree buffers
     - 1.0
     - 1.42
     - 1.5
     - 5.55
   * - Logic, and at the top the pass-through wires
     - 2.8
     - 2.86
     - 9.7
     - 18.62
   * - Total
     - 14.4
     - 26.54
     - 34.3
     - 72.70

By unit, the lane's tone slots draw 11.06 mW (6.22 of it their SRAMs' Liberty share) and its IFFT
engine 10.60 mW (6.26 in the scratch banks); no other lane unit draws more than 1.3 mW. At the top
the accumulation loops draw 44.24 mW, 24.86 of it the banks' Liberty share. The pass-through
draws 18.39 mW: 3.42 in its 1,026 stage flops and, among the cells that the layout adds,
12.69 mW of repeaters, 0.79 of port buffers, 0.72 of hold buffers and 0.77 of clock tree.

Causes
~~~~~~

- SRAM clock pins (11.90 mW a lane, 23.81 at the top). Every SRAM is clocked in every cycle, and
  its Liberty charges 1.345 pJ for each clock edge whether ``ce_in`` is high or not, so each
  macro draws 2.98 mW on its clock pin alone. The workload run accesses the tone slots in 1.8% of
  cycles, the scratch banks in 55.9% and the accumulation banks in 2.9%. The estimate counted
  the fixed share only. Together that is 119.0 mW of the 131 mW by which the die exceeds the estimate.
- Pass-through wires (18.4 mW against 8.0). The 512-bit bus crosses the top from west to east
  in one cycle between its two stages, and the router repeats every bit several times (load
  slew and rebuffer repeaters, 12.69 mW, most of it the switching of the wires). The estimate
  took 115 fF a net without repeaters. The data toggle in half the cycles, valid or not, and
  the interface specification carries idle words unchanged, which the testbench checks, so the
  stages can't be gated on valid.
- Top clock tree (5.55 mW against 1.5). Its BUFx4 and BUFx8 cells grew from 121 to 403 in run 05 to
  balance the top's registers to the lanes' clock pins (the tree builder's whole tree of release
  1.1 has 783 buffers, see the table below). Of it, 1.52 mW are the root and the
  multiplexer's branches, 1.21 mW clock the command broadcast registers beside the lanes and
  0.77 mW the pass-through stages.
- Register clocking is below the estimate in the lane (1.99 against 2.8), because synthesis
  gates most of the lane's register groups that hold their value. Logic, hold buffers and
  leakage are small at both levels (leakage 0.54 mW a lane and 1.26 mW at the top).

Fix: a clock gate on every SRAM
-------------------------------

Each SRAM wrapper (``prach_sram_256x128``, ``prach_sram_256x64``) now clocks its macro through a
``prach_clock_gate`` whose enable is the macro's own enable and whose test enable is ``scan_en``,
so the macro sees a clock edge only in a cycle with an access, and every edge in scan shift. The
function is unchanged. A macro without an access does nothing on its edge, and its read data,
which the kit's model leaves unknown after such a cycle, now holds its last word, which no logic
reads. The locked testbench passes all 11 runs in both simulators, and equivalence, coverage and
mutants are at their release 1.1 figures (below).

The scheduled SRAM clocks needed a change of the flow. With the gate beside the pin behind the
branch buffer of release 1.1, the lane's SRAMs came 10 to 26 ps late of their planned -50 ps even
on the tree's first tap, because the gate added about 35 ps to the branch. The gate now is the
branch: the clock tree stage holds it off the tree, places it beside the SRAM's clock pin and
hangs it on the tap, at the size from ``ICGx2`` to ``ICGx8DC``, that brings the pin nearest its
offset, and the ECO stage resizes and delays the gate as it did the buffer. The 40 branch
buffers are gone. Every SRAM ends within 6.9 ps of its plan at SS (doc page Scheduled clock
offsets).

No other fix was made. The pass-through can't be gated (see Causes), and the top's clock tree is
sized by the balance of the top's registers to the lanes' clock pins, a working target that three
attempts have not met; a smaller tree is left for a later run with that target.

Breakdown after the fix
-----------------------

The same script on the build of ``b527b00`` (the lane's whole sign-off run and the top's
``--only size,placement,power`` run that recorded its figures), in mW:

.. list-table:: By class, release 1.1 (run 07) and after the fix (run 08)
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Class
     - Lane, 1.1
     - Lane, 1.2
     - Top own, 1.1
     - Top own, 1.2
   * - SRAMs, fixed share
     - 7.80
     - 7.80
     - 19.20
     - 19.20
   * - SRAMs, clock pins
     - 11.90
     - 3.43
     - 23.81
     - 0.70
   * - SRAMs, other pins and leakage
     - 0.57
     - 0.56
     - 1.05
     - 1.04
   * - Clock tree buffers
     - 1.42
     - 1.37
     - 5.55
     - 4.78
   * - Clock gates
     - 0.15
     - 0.19
     - 0.42
     - 0.38
   * - Register clock pins
     - 1.83
     - 1.82
     - 4.04
     - 3.98
   * - Registers, other
     - 0.91
     - 0.91
     - 1.63
     - 1.56
   * - Combinational logic
     - 1.58
     - 1.62
     - 0.83
     - 0.87
   * - Hold buffers
     - 0.06
     - 0.01
     - 0.78
     - 0.56
   * - Repeaters on long nets
     - 0.30
     - 0.26
     - 14.57
     - 15.28
   * - Port buffers
     - 0.01
     - 0.01
     - 0.81
     - 0.90
   * - Total
     - 26.54
     - 18.00
     - 72.70
     - 49.27
   * - Die, eight lanes and the top
     -
     -
     - 285.01
     - 193.25

.. list-table:: By unit, where a unit moved by more than 0.1 mW
   :header-rows: 1
   :widths: 52 24 24

   * - Unit
     - 1.1
     - 1.2
   * - Lane, tone slots (with their two SRAMs)
     - 11.06
     - 5.22
   * - Lane, IFFT engine (with the two scratch banks)
     - 10.60
     - 8.03
   * - Top, accumulation loops (with the eight banks)
     - 44.24
     - 21.13
   * - Top, pass-through and the cells that the layout adds for it
     - 18.39
     - 18.90

The fix saves 8.54 mW in each lane and 23.43 mW at the top, 91.8 mW on the die (32%). Of the
SRAMs' clock pins, the scratch banks' 3.35 mW a lane remain, since the IFFT accesses them in 56%
of cycles, and the tone slots and the top's banks draw 0.11 and 0.70 mW. The top's clock tree
drew 0.77 mW less: 0.15 mW of it were the branch buffers that the gates replaced, and the tree
came out with 611 buffers on the new placement against 783 (the tree builder's buffers on all four
of the top's clocks). The pass-through's repeaters drew
0.80 mW more with the top's new routing.

What holds the rest
~~~~~~~~~~~~~~~~~~~

Of the die's 193.25 mW, 81.6 mW is the SRAMs' fixed share of the specification, 28.1 mW the
SRAMs' clock pins in cycles with an access, 18.9 mW the pass-through's data (wires, repeaters and
stage flops, which toggle whenever the neighbor's data do, valid or not), 15.7 mW the clock trees
and 5.5 mW leakage at the typical corner. The die is 62.8 mW below the aim of 256 mW. Against the
specification's estimate of 154 mW it is 39 mW over, most of it the scratch banks' clocking
(26.8 mW over eight lanes, which the estimate left out) and the pass-through (18.9 mW against
8.0 mW).

Sign-off of release 1.2
-----------------------

The checkout was cloned at ``b527b00``, and ``make handoff`` built both levels there on 8
threads, giving the final DEFs of the working build bit for bit (lane ``final.def``
``1fe24719…``, top ``9e4f6188…``). The power, size, placement, routing and slack figures of that
build were then recorded with ``signoff run --record`` and ``--only``, because the record check
holds every run within 2% of ``runs/signoff.csv``, and the checkout moved to ``1a0182b``, which
adds only those figures and the redrawn pictures. ``make signoff`` then ran the whole sign-off of
the lane and the top and ``make checks``, and ``signoff run --release`` ran on each level on the
same builds, beside it. ``make checks`` passed (``make signoff`` exit 0 after 4 h 38 min, with
the top's release run beside it)::

   make signoff, lane:   SIGNOFF PASS prach_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   make signoff, top:    PASS  record       16 of 16 items passed, 0 s
                         SIGNOFF PASS prach_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   --release, lane:      PASS  faults       1 of 1 items passed, 293 s
                         SIGNOFF PASS prach_lane: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   --release, top:       PASS  record       16 of 16 items passed, 0 s
                         SIGNOFF PASS prach_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Power lines of the sign-off reports::

   lane  power/total  18.0 mW on the run test=workload, mode func, corner TT
   top   power/total  193.2 mW on the run test=workload, mode func, corner TT
         note: each prach_lane counts with the 18 mW of its own run
   top   ir/drop/VDD  1.3631 % (at most 2), 9.54 mV at clkbuf_leaf_29__09635_ (385.668, 211.95)
   top   ir/drop/VSS  1.382 % (at most 2), 9.67 mV at rebuffer362 (70.416, 333.18)
   lane  ir/drop/VDD  0.35114 % (at most 1), 2.46 mV at clkbuf_leaf_2_core_clk (35.1, 71.55)

Other targets
~~~~~~~~~~~~~

.. list-table:: Release 1.1 (run 07) and release 1.2 (run 08)
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - Lane, 1.1
     - Lane, 1.2
     - Top, 1.1
     - Top, 1.2
   * - Setup, func SS (ps)
     - +40.0
     - +39.6
     - +7.8
     - +10.4
   * - Hold, func FF (ps)
     - +7.0
     - +10.5
     - +4.4
     - +6.6
   * - Hold, shift FF (ps)
     - +8.5
     - +7.4
     - +3.1
     - +6.6
   * - ``core_clk`` insertion at SS (ps)
     - 207.8
     - 193.8
     - 522.4
     - 439.3
   * - Skew at SS (ps)
     - 42.4
     - 19.9
     - 54.2
     - 46.6
   * - Balance of the top's registers to the lanes' (ps, working target 25)
     -
     -
     - 18.3
     - 22.3
   * - Scheduled SRAM clocks, worst miss at SS (ps)
     - 7.2
     - 5.5
     - 7.2
     - 6.9
   * - SLVT share
     - 5.0%
     - 3.8%
     - 22.0%
     - 22.0%
   * - Hold buffers, share of cell area
     - 3.2%
     - 1.5%
     - 6.1%
     - 5.3%
   * - Static IR drop, worst rail
     - 0.56%
     - 0.35%
     - 1.68%
     - 1.36% VDD, 1.38% VSS
   * - Flat timing, setup at SS / hold at func FF / shift FF (ps)
     -
     -
     - +12.0 / +7.3 / +9.6
     - +13.6 / +7.8 / +9.7
   * - Synthesized cells
     - 20,143
     - 20,493
     - 34,843
     - 34,644
   * - Mutants caught, all / control
     - 29 / 16
     - 29 / 16
     - 26 / 20
     - 26 / 20

Five figures got worse. The lane's setup at SS lost 0.4 ps and its shift hold at FF 1.1 ps: the
lane was synthesized again with four more gates and placed anew. Its worst setup path is now in
the complex multiplier (``u_engine.weight_im`` to ``u_cmul.ri_low``, +39.6 ps), where release
1.1's was in the power unit (+40.0 ps), and hold is repaired to the same margin as before. The balance
of the top's registers to the lanes' clock pins grew from 18.3 to 22.3 ps, within the working
target, because the top's tree came out with 611 buffers against 783 and reaches the lanes'
``fh_clk0`` pins 22.3 ps after the top's registers' mean. The lane's synthesized cells grew by
350 (1.7%): synthesis came out differently in most units (power and scaling +86, decompressor
+76, complex multiplier +72), with the same registers, and the lane's placed cells fell by 812
with fewer repair buffers.

At the top, the shift-mode setup margin at SS fell from +892.3 to +840.4 ps. Both worst paths
run from a reset port to its synchronizer's asynchronous reset pins against the port's budget
(``core_rst_n`` in release 1.1, ``fh_rst1_n`` now), and the new placement moved the
``fh_clk1`` synchronizer's reset net. Every other top figure is at or better
than release 1.1's, and the static IR drop fell with the current, to 1.36% on ``VDD`` and 1.38% on
``VSS`` (1.68% and 1.54% before).

Layout pictures
~~~~~~~~~~~~~~~

``make images`` of the release build redrew the README's floorplan pictures and the layout and
congestion pictures in ``doc/images``. The gates sit beside the SRAM clock pins, so the pictures
differ from release 1.1 only in detail.

Clock tree buffers
~~~~~~~~~~~~~~~~~~

``scripts/clock_buffers.py`` walks each clock net of a final DEF from its port and counts the
buffers that the tree builder inserted (named ``clkbuf_``), which equal the counts in each clock
tree stage's log. It was run on both levels of both releases after run 08:

.. list-table::
   :header-rows: 1

   * - Clock
     - Lane, 1.1
     - Lane, 1.2
     - Top, 1.1
     - Top, 1.2
   * - ``core_clk``
     - 184
     - 175
     - 530
     - 353
   * - ``fh_clk`` (lane), ``fh_clk0`` (top)
     - 46
     - 40
     - 84
     - 112
   * - ``fh_clk1``
     -
     -
     - 109
     - 96
   * - ``ring_clk``
     - 11
     - 17
     - 60
     - 50
   * - All clocks
     - 241
     - 232
     - 783
     - 611

Beside these, release 1.1 had 4 SRAM branch buffers in each lane and 8 at the top, release 1.2
has none, and each release has 2 delay cells on the top's ``core_clk``. ``scan_clk`` has no tree
of its own: behind the root multiplexers it reaches the functional trees, and its own port and
repair buffers are 8 and 7. The eight lanes and the top hold 2,711 tree buffers in release 1.1
and 2,467 in release 1.2. The run 05 record's 121 and 403 count only the BUFx4 and BUFx8 cells on
the top's clock nets (46 and 75 in run 04, 139 and 264 in run 05), and the release 1.1 top is run
05's layout, so 403 and 783 describe the same tree.

Follow-up runs
~~~~~~~~~~~~~~

These ran on the release 1.2 build after its record:

- ``signoff run signoff/prach_top.toml --only slack,routing --record`` renewed the top's rows of
  ``runs/signoff.csv``, which held run 04's slack: setup +10.358 ps (was +8.918), hold +6.587 ps
  (was +8.634), wire length 1,095,363 um. The worst setup path runs from lane 4's
  ``u_port.prof_data[24]`` to ``u_combiner.u_hi_tree.pair_sum[2][22]``, and the worst hold path
  (FF, both modes) from lane 7's ``u_port.prof_data[47]`` to ``u_port.cmd_data[1]`` (scan input).
- ``make view-agreement`` on release 1.2's views: ``CHECK view_agreement PASS 0.9 2.0``. The view is
  at most 0.9 ps optimistic, on lane-to-top hold at FF in both modes (36.6 ps flat, 37.5 ps on the
  view). The check judges the boundary groups only. The top's own port paths, which it doesn't
  judge, read up to 7.8 ps better on the view (input hold at FF in shift mode 6.5 ps flat against
  11.8 ps, ``tone_data[401]`` to lane 6's ingress slice).

Not run
~~~~~~~

No other fix than the SRAM clock gates was tried,
so the top's clock tree and the pass-through's repeaters are as release 1.1 sized them.
