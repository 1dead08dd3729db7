Run 04: both levels at RTL freeze
=================================

Both levels were rebuilt from synthesis on the frozen RTL (commit ``af18d65``), with the flow
changes below, and taken to GDS, the hand-off views and a whole sign-off run each. Every stage
runs on 8 threads.

Tag table and the mutant check
------------------------------

The sign-off command's mutant check read the variable part-select of the lane control's tag
table (``tag_key[command_tag*KEY_BITS +: KEY_BITS]``) wrongly, so its bench failed with no
mutant on, at both levels. The table is now written one constant tag index at a time, which was
compared with the old block over 20,000 random cycles with equal outputs. The check then ran,
and three survivors got new bench steps (see the commit that adds them)::

   PASS  mutants      2 of 2 items passed            (lane: 28 of 30, 16 of 20 in control)
   PASS  mutants      2 of 2 items passed            (top: 26 of 30, 20 of 20 in control)

The survivors left are equivalent at the ports, except the lane FIFO's synchronized
read-pointer bit 0 stuck at 0, which moves the full flag by one entry only above the
admissible arrival rate and at one phase of the two clocks. No short test reaches it.

Scan enable, test select and resets
-----------------------------------

The first whole run of the top failed electrical with 53 pins over the 0.32 ns slew limit at SS,
all on ``scan_en``, and ``core_rst_n`` without a port buffer. Both modes hold ``scan_en`` and
``test_mode`` constant, and the timer computes no slew on a constant net, so design repair left
those nets alone and later sizing shrank their buffers, down to a hold cell on one ``test_mode``
repeater. Setup repair also took the reset's port buffer out to shorten its bounded path.

The flow now frees ``scan_en`` after reading the constraints, repairs the ``test_mode`` tree
once with the select free and then keeps it, gives every input that port buffering leaves out
a buffer of its own, and keeps the resets' port buffers from later repair.

.. list-table::
   :header-rows: 1

   * - Top, sign-off ``electrical``
     - Run 03
     - First rebuild
     - Final
   * - Slew over 0.32 ns at SS
     - 53 pins, worst 0.378 ns
     - 2 pins, worst 0.433 ns (``test_mode`` tree)
     - see below
   * - Ports without a buffer
     - ``core_rst_n``
     - ``core_rst_n``
     - see below

Scheduled SRAM clocks
---------------------

With the new placement the lane's SRAM branches came out 10 to 35 ps late against their plan:
the taps nearest in arrival lay far from the SRAMs. Taps are now ranked with 0.8 ps for each
micron from the tap to the SRAM, and all four lane SRAMs hang on the first level of the tree.

At the top, two banks still read 15.7 and 18.0 ps early on extracted wires through the weakest
buffer. A first fix moved such a branch to another tap in the routed ECO, but rerouting the
tap's net moved whole subtrees, and lane 1's clock pin ended 25 ps behind the others. The
ECO now puts a delay cell ahead of the branch buffer instead, and brings each lane clock pin
that lies more than 7.5 ps after the median of its clock's lane pins nearer by resizing its
driver. Slowing the driver of an early pin also slowed the port registers that it drives, by
up to 50 ps, so early pins are left alone.

.. list-table::
   :header-rows: 1

   * - Top, SS, the project's clock checks
     - Branch moves
     - Delay cells and lane pins
     - Final
   * - Worst SRAM offset miss
     - 9.0 ps
     - 5.8 ps
     - 7.6 ps
   * - Skew across both levels
     - 69.8 ps
     - 52.4 ps
     - 51.4 ps
   * - Balance of the top's registers to the lanes'
     - 24.9 ps
     - 18.1 ps
     - 18.3 ps

The final column comes from the last rebuild, after two more changes below. Between them, a
rebuild with the kept reset and test buffers placed differently, and its tree clocked each
lane's port registers (behind the port's clock gate, which drives its 38 or 49 registers
directly) up to 50 ps after the mean, which widened the spread across the levels to 94.9 ps.

Port registers and the smallest delay cell
------------------------------------------

The first whole run of the rebuilt top failed ``clocks``: 5 of 1,206 registers on port paths lay
more than 45.2 ps (5% of the period) from their mean, the report queue's output registers
behind a BUFx4 in the middle of the tree::

   fail port_skew/func/SS/core_clk: 0.047391 ns (at most 0.045211),
        u_report_queue.rpt_data[10]$_SDFFE_PP0P_/CLK at 0.4603, mean 0.4129

The ECO now resizes the tree buffers above such registers, nearest first, and keeps a size only
where fewer stay more than 42 ps out and no SRAM branch moves further from its plan: 118 were
out before the first round and none after it. The smallest delay cell then overshot bank 6 to
+17.8 ps with no buffer size left to pull it back, so the delay cell and the branch buffer are
now chosen together, and the delay cell stays only where the pair comes nearer.

The 25 ps working target
------------------------

The plan balances the top's registers to the lanes' within 25 ps at SS. Three attempts were made
on the spread across both levels: the tree builder's own skew bound of 25 ps (run 03, 52.0 ps),
evening the routed tree with the router's own tree repair against 25 ps (both rounds undone,
109.6 ps by its own count), and the lane pin balancing above (52.4 ps on a trial, 94.9 ps in
the first rebuild). A spread of 25 ps across both levels can't be met while one lane alone spans
over 30 ps (42.4 ps in run 04), so the project judges the working target as the balance of mean
arrivals, which the final layout meets at 18.3 ps. The spread across both levels is 51.4 ps,
inside the 100 ps limit and not at the 25 ps target.

Power grid and bumps
--------------------

The top's first whole run also failed ``ir`` at 46.4% on VDD: fed from nine bumps a rail of a
100 um array, the M8/M9 mesh of 1.6 um straps every 32.4 um was far too thin, where the
specification's estimate had taken 40% of the layers, and the die drew 287 mW against an
estimate of 154. The straps are now 1.8 um every 7.2 um (the kit caps M8 and M9 at 2 um) and the
bumps sit on a 70 um array, each pad feeding its rail's straps beneath it::

   fail drop/VDD: 46.4 % (at most 2), 325 mV at g_group[1].g_lane[7].u_lane   (first mesh)
   fail drop/VDD: 3.3543 % (at most 2), 23.5 mV at g_group[1].g_lane[6].u_lane (final mesh)
   fail drop/VSS: 2.8461 % (at most 2), 19.9 mV at g_group[1].g_lane[4].u_lane

The top's own cells now see at most 12.7 mV (1.8%). Sign-off draws each lane's 38 mA at one node
at the lane's centre, where the drop peaks, while the specification splits the budget at the
lanes' M6 pins, over which a lane's current spreads. This stays open in ``signoff/pending``.
A run of ``power`` and ``ir`` alone had read 1.38% earlier, but counted only the top's own
71 mW, not the lanes'.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane
     - Top
   * - Sign-off verdict
     - SIGNOFF PASS (27 checks)
     - SIGNOFF OPEN, 28 checks passed, ``ir`` open
   * - Setup, sign-off, worst mode and corner
     - +40.0 ps
     - +8.9 ps
   * - Hold, sign-off, worst mode and corner
     - +7.0 ps
     - +8.6 ps
   * - Static IR drop from the bumps
     - 0.56%
     - 3.35% VDD, 2.85% VSS (limit 2.0%)
   * - Power, typical corner, workload run
     - 26.75 mW
     - 286 mW, the lanes included
   * - Router violations after the ECO
     - 0
     - 0
   * - ``core_clk`` insertion at SS
     - 207.8 ps
     - 444.8 ps
   * - Skew at SS
     - 42.4 ps
     - 51.4 ps
   * - Balance of the top's registers to the lanes'
     -
     - 18.3 ps
   * - Worst scheduled offset miss at SS
     - 7.2 ps
     - 7.6 ps
   * - SLVT share
     - 5.0%
     - 22.0%
   * - Hold buffers
     - 3.2%
     - 4.3%

The table's figures come from the layouts built at commit ``d660341``. The top's first whole
run, on the layout before the last ECO change, failed ``ir`` alone as well (setup +5.9 ps, hold
+9.3 ps), and its bank 6 clock lay 18.1 ps from plan.

Flat timing across both levels, on the paths between registers, passed in both modes at SS and
FF: setup +14.9 ps at SS, hold +21.1 ps (func SS), +8.6 ps (func FF), +25.1 ps (shift SS) and
+7.9 ps (shift FF). The scan shift runs flushed all 12 top chains through the eight lanes
(49,747 flops) and the lane's 6 chains (5,222), and the four-state run of the final netlists
found no unknown control output; each self-test failed as it should.
