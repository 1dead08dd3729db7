Top resets
==========

Each of the four reset ports of ``prach_top`` is asserted asynchronously and released
synchronously. The port goes through one reset synchronizer clocked by its own clock root (after the
scan clock multiplexer), then through two registers of fan-out: a trunk register, and one register
for each destination. The destinations are each lane's reset port and each cluster of top logic,
so every destination of a reset sees the same edge.

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Port
     - Clock
     - Destinations
   * - ``core_rst_n``
     - ``core_clk``
     - ``core_rst_n`` of lanes 0 to 7, the lanes' command and event registers, the scheduler side,
       the combiner, the detector and report queue, and the core side of the register bridge
   * - ``fh_rst0_n``
     - ``fh_clk0``
     - ``fh_rst_n`` of lanes 0 to 3 and their ingress slices
   * - ``fh_rst1_n``
     - ``fh_clk1``
     - ``fh_rst_n`` of lanes 4 to 7 and their ingress slices
   * - ``ring_rst_n``
     - ``ring_clk``
     - ``ring_rst_n`` of lanes 0 to 7, the top's ring node and the ring side of its bridge

Timing
------

The synchronizer output falls as soon as the port falls. The top's registers are then reset from
the third rising edge of the port's clock, and a lane's logic from the fourth, because the lane
registers its reset once more. After the port rises, the synchronizer releases on the second
rising edge, the top's logic runs from the fifth and a lane's logic from the sixth. All eight lanes
leave each reset in the same cycle. A reset held low for L cycles of its clock at the port holds
every destination low for at least L cycles, so the lane's own minimum lengths carry over to the
top ports unchanged. The clocks must run during reset.

Minimum lengths
---------------

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - Port
     - Minimum
     - What the length must cover
   * - ``core_rst_n``
     - 32 ``core_clk``
     - The lanes' minimum (:doc:`lane_resets`). It also covers the top's register bridge, which
       sees the core reset through its own synchronizer on ``ring_clk``, and the top's pipelines,
       which need one cycle.
   * - ``fh_rst0_n``, ``fh_rst1_n``
     - 8 ``fh_clk0`` or ``fh_clk1``
     - The lanes' minimum. The ingress slice needs one cycle.
   * - ``ring_rst_n``
     - 8 ``ring_clk``
     - The lanes' minimum. The top's node and bridge need the same.

You can assert the resets together, in any order and with any overlap, and the same minimums
apply to each.

What each reset does alone
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Effect in the top (the lanes are described in :doc:`lane_resets`)
   * - ``core_rst_n``
     - Clears the scheduler side, so every live occasion and every descriptor in intake (a waiting
       one included) is abandoned without a report, and clears
       the command and event registers, the combiner and the detector. The report queue is emptied
       and its reports are lost. The accumulation banks keep their contents, which no profile
       owns any more. The top registers return to their reset values. ``desc_ready`` and
       ``rpt_valid`` are low from the third ``core_clk`` edge after the port falls until the
       logic leaves reset. The ring keeps running, and the bridge answers busy while the core
       side is in reset.
   * - ``fh_rst0_n``, ``fh_rst1_n``
     - Clears ``ing_valid`` and ``ing_last`` of the four ingress slices of the group, so words on
       ``tone_*`` for those lanes are ignored. The lanes then abandon any partial section. The
       other group and the core domain run on.
   * - ``ring_rst_n``
     - Restarts the top's ring node and the ring side of its bridge, and every lane's node. A
       packet on the ring is lost, and ``ring_out_frame`` stays low. The top registers are kept.

The pass-through registers belong to no reset, so ``pt_out_data`` and ``pt_out_valid`` are
``pt_in_data`` and ``pt_in_valid`` two ``core_clk`` cycles later in every reset state.

Verification
------------

The top's reset testbench runs the whole top with its lanes. It asserts each reset alone at its
minimum length while the pass-through carries random words every cycle, and all four together.
It checks that the pass-through keeps its two-cycle latency in every cycle, that all lanes'
resets change in the same cycle, that no ingress word passes a slice in reset, that
``desc_ready`` and ``rpt_valid`` stay low in a core reset, that a ring reset keeps the top
registers, and that a core reset returns them to their reset values.

The ``resets`` run of the block's testbench cuts a section in every lane of each fronthaul group.
Before the next section arrives, it reads ``STATUS`` and ``SECTIONS_DROPPED`` of the group's lanes
(:doc:`lane_registers`), each register in one burst of ring packets. Bit 0 of ``STATUS`` must be
low and the cut section must be counted once. A read that ends after the next section has started
fails, because it can no longer show the abandonment. The next section's occasion must then be
reported without the dropped flag, which needs every lane to have taken that section whole.
