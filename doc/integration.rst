Integration notes
=================

The PRACH detector is delivered as one hard block, ``prach_top``, which contains eight placements
of the hardened lane ``prach_lane``. You place it as a macro, connect its ports on the edges given
below and feed its power from the bumps above it. Every figure on this page that depends on
placement, routing or extraction is an estimate from :doc:`specification` until the block is
signed off.

Outline and pins
----------------

The outline is 595.188 x 334.530 um (1.78:1), fixed at RTL freeze. The block routes
signals on M1 to M7. M8 and M9 carry its power mesh, so you can't route over it on those layers.

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - Edge
     - Ports
     - Position and layer
   * - north
     - ``tone_data[511:0]``, ``tone_valid[7:0]``, ``tone_last[7:0]``
     - Lane L's and lane L+4's ports above lane L's column (L = 0 to 3), on M7
   * - north
     - ``fh_clk0``, ``fh_clk1``
     - Central channel, on M7
   * - west
     - ``pt_in_data[511:0]``, ``pt_in_valid``
     - Within the 100 um of the spine, on M4 and M6
   * - east
     - ``pt_out_data[511:0]``, ``pt_out_valid``
     - Within the 100 um of the spine, on M4 and M6
   * - south
     - ``core_clk``
     - Central channel, on M7
   * - south
     - ``desc_*``, ``rpt_*``, ``frame_strobe``, ``ring_*``, ``ring_clk``, ``scan_clk``, the four
       resets, ``test_mode``, ``scan_en``, ``scan_in[11:0]``, ``scan_out[11:0]``
     - On M7

Port budgets
------------

Budgets are the delay outside the block, counted from the mean clock arrival at the block's port
registers. Every port is driven by ``BUFx4_ASAP7_75t_R``, and every output drives 5 fF.

.. list-table::
   :header-rows: 1
   :widths: 42 10 22 26

   * - Port
     - Dir
     - Clock
     - Budget
   * - ``tone_data``, ``tone_valid``, ``tone_last``
     - in
     - ``fh_clk0`` (lanes 0-3), ``fh_clk1`` (4-7)
     - 1,150 ps
   * - ``pt_in_data``, ``pt_in_valid``
     - in
     - ``core_clk``
     - 500 ps
   * - ``pt_out_data``, ``pt_out_valid``
     - out
     - ``core_clk``
     - 500 ps
   * - ``desc_data``, ``desc_valid``
     - in
     - ``core_clk``
     - 360 ps
   * - ``desc_ready``
     - out
     - ``core_clk``
     - 450 ps
   * - ``rpt_data``, ``rpt_valid``
     - out
     - ``core_clk``
     - 450 ps
   * - ``rpt_ready``
     - in
     - ``core_clk``
     - 360 ps
   * - ``frame_strobe``
     - in
     - ``core_clk``
     - 320 ps
   * - ``ring_in_data``, ``ring_in_frame``
     - in
     - ``ring_clk``
     - 4.0 ns
   * - ``ring_out_data``, ``ring_out_frame``
     - out
     - ``ring_clk``
     - 4.0 ns
   * - ``core_rst_n``, ``fh_rst0_n``, ``fh_rst1_n``, ``ring_rst_n``
     - in
     - asynchronous
     -
   * - ``test_mode``, ``scan_en``
     - in
     - static
     -
   * - ``scan_in``, ``scan_out``
     - in, out
     - ``scan_clk``
     - set in shift mode by the implementation

A handshake's return signal takes the budget of the other direction on the same edge, which is
why ``desc_ready`` has 450 ps and ``rpt_ready`` 360 ps.

Pass-through
------------

The pass-through carries a neighbor's 512-bit uplink sample bus and its valid from the west edge
to the east edge. It has exactly two register stages inside the outline, which are its owner's
latency, and no reset. In functional mode ``pt_out_*`` is ``pt_in_*`` two ``core_clk`` cycles
later, whatever the state of the block's resets. Its registers are scan flops, so in shift mode
the bus carries scan data.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 20 16 64

   * - Clock
     - Frequency
     - Relation
   * - ``core_clk``
     - 1,105.92 MHz
     - 36 times the 30.72 MHz system reference, from the accelerator PLL
   * - ``fh_clk0``, ``fh_clk1``
     - 390.625 MHz
     - From the 25GbE fronthaul MACs of lanes 0-3 and 4-7, asynchronous to every other clock
   * - ``ring_clk``
     - 100 MHz
     - Register ring, asynchronous to every other clock
   * - ``scan_clk``
     - 100 MHz
     - Shift mode only

Every crossing between these clocks is inside the block. ``frame_strobe``, the descriptors and
the reports are synchronous to ``core_clk``. In shift mode (``test_mode`` = 1, ``scan_en`` = 1)
the block runs every register on ``scan_clk``, and in functional mode both must be 0. The register
ring passes nine nodes (the top's and the eight lanes'), each of which delays it by one
``ring_clk`` cycle.

Resets
------

The four resets are active low and may be asserted asynchronously. The block synchronizes their
release to its own clocks. Each must be held low for at least its minimum length, given in
:doc:`top_resets`. While a domain is in reset its ports accept nothing: ``desc_ready`` and
``rpt_valid`` are low during ``core_rst_n``, words on ``tone_*`` are ignored during the matching
fronthaul reset, and the ring output is idle during ``ring_rst_n``. The pass-through runs through
every reset. :doc:`specification` gives what a reset of one domain alone does.

Fronthaul arrival rate
----------------------

The fronthaul has no backpressure. The block keeps every section that arrives within the
admissible rate given in :doc:`scheduling`. Beyond it, whole sections are dropped and counted,
and the occasion is reported with the dropped flag at its deadline.

Power
-----

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Sign-off figure (run 04, typical corner, workload run)
   * - Each lane
     - 26.75 mW, 20.3 mW of it the SRAMs' stated figures
   * - Block, the eight lanes included
     - 287 mW, 410 mA at 0.7 V
   * - Static IR drop from the bumps
     - at most 3% (2.0% at the top and 1.0% in a lane)

The power grid assumes bumps on a 70 um square array over the block, with VDD and VSS
alternating, each a 16 um pad landing on its rail's M9 straps. The 3% is counted from the bumps,
so the package and the bumps themselves are outside it. The top's sign-off feeds each rail only
at these pads, three points along each of its rail's M9 straps beneath a pad
(``signoff/prach_top_power.toml``, written by ``scripts/bump_sources.py``). A coarser array
needs a proportionally wider M9 and M8 mesh than the kit's 2 um strap limit allows. The
pass-through's power depends on your data on it and is the least certain part.

Hand-off views
--------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Contents
   * - GDS
     - Lane and top, the top with the lanes merged
   * - LEF
     - Abstracts of the lane and the top
   * - Liberty
     - Lane and top, at the slow corner (SS, 0.63 V, 100 C), the typical corner and the fast
       corner (FF, 0.77 V, 0 C)
   * - Netlist
     - Lane and top after routing, with scan
   * - SPEF
     - Parasitics of the lane and the top
   * - SDC
     - Both levels, functional mode ``func`` and scan shift mode ``shift``
   * - Scheduled offsets
     - Each scheduled clock sink (the 40 SRAM clock pins) with its path, its reason, its planned
       offset and its arrival at both corners

``make handoff-lane handoff-top`` builds every view from the checkout, each corner's timing
view and parasitics in a session of its own, into ``build/flow/lane`` and ``build/flow/top``:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Files
   * - GDS
     - ``final.gds``
   * - LEF
     - ``prach_lane.lef``, ``prach_top.lef``
   * - Liberty
     - ``prach_lane_ss.lib``, ``_tt.lib``, ``_ff.lib`` and the same for ``prach_top``
   * - Netlist
     - ``final.v``
   * - SPEF
     - ``final_ss.spef``, ``final_tt.spef``, ``final_ff.spef``
   * - SDC
     - ``prach_lane_func.sdc``, ``prach_lane_shift.sdc`` and the same for ``prach_top``
   * - Scheduled offsets
     - ``build/checks/scheduled_offsets.rst`` from ``make check-offsets``, committed as the
       table of scheduled offsets

The timing views are written from the constraints without their outside driving cells, so
that no arc holds the driver of the clock port. The figures on this page that depend on the
layout come from run 04. Read the README for what is signed off and what is open.
