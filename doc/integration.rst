Integration notes
=================

The PRACH detector is delivered as one hard block, ``prach_top``, which contains eight placements
of the hardened lane ``prach_lane``. You place it as a macro, connect its ports on the edges given
below and feed its power from bumps above it. Release 1.2 (run 08) gates each SRAM's clock and
draws 193 mW where release 1.1 drew 285 mW. The layouts are those of release 1.4 (run 12), built
from ``82da455`` inside the same outlines and with the same pins and power grid. The lane's
layout is that of release 1.3 (run 11) byte for byte, and the top's is new. The figures on this
page are measured on these layouts in a clean checkout of ``82da455``. Where a figure comes from
an older run, it names that run. The README's target table and its list of what stays open give
the current state.

Outline and floorplan
---------------------

The outlines are fixed at RTL freeze. Both levels are rectangles with every signal pin on the die
edge.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Item
     - Lane (``prach_lane``)
     - Top (``prach_top``)
   * - Die
     - 138.294 x 111.240 um, core 136.134 x 109.080 um (1.08 um margin)
     - 595.188 x 334.530 um (1.78:1)
   * - Signal routing
     - M1 to M6 (router layers M2 to M6, clocks M4 to M6)
     - M1 to M7 (router layers M2 to M7, clocks M4 to M7)
   * - Supply wiring
     - M1 to M6, supply pins on M6
     - M1 to M9, supply pins on M9
   * - Obstruction in the abstract
     - M1 to M6 over the whole die, so the top may route over a lane on M7 only
     - M1 to M9 over the whole die, so you can't route over the block
   * - Keep-outs
     - no row within 4 um beside an SRAM or 2 um above and below it
     - no row over a lane or within 2 um of a lane or bank

The lane is sized for 53% utilization at placement start, counted as the area of the standard
cells, taps and SRAMs over the core. Its four SRAMs take 4,213 um2, 28% of the core of
14,849 um2, and ``scripts/check_floorplan.py`` measures 52.7% (7,822 um2) on run 11. The top is
built around the lanes. Across, four lanes, three 10 um channels and two 6 um edge strips give
4 x 138.294 + 3 x 10 + 2 x 6 = 595.176 um. Up, two lanes, a 100 um spine and two strips give
2 x 111.240 + 100 + 2 x 6 = 334.480 um. The die is rounded up to the placement grid, and the lanes
are placed on it, so the channels are 9.882, 9.882 and 10.314 um, the spine runs from
y = 117.180 to 217.350 um, and the west, east, south and north strips are 6.048, 5.886, 5.940 and
5.940 um.

The north row holds lanes 0 to 3 from west to east in R0, and the south row lanes 4 to 7 in MX,
so every lane's inner edge faces the spine. The spine holds the eight accumulation banks as four
facing pairs, the top's logic and the pass-through.

Top pins
--------

Every signal pin is a 0.032 x 0.2 um shape on the die edge (0.2 x 0.032 um on the west and east
edges). The table gives the centres of each group, measured from the south-west corner of the
block (run 12 DEF).

.. list-table::
   :header-rows: 1
   :widths: 10 34 8 12 36

   * - Edge
     - Ports
     - Layer
     - Pitch
     - Position
   * - north
     - ``tone_*`` of lanes 0 and 4, west to east: ``tone_data[0]`` to ``tone_data[63]``,
       ``tone_valid[0]``, ``tone_last[0]``, then ``tone_data[256]`` to ``tone_data[319]``,
       ``tone_valid[4]``, ``tone_last[4]``
     - M7
     - 0.512 um
     - x = 41.424 to 108.496 um
   * - north
     - ``tone_*`` of lanes 1 and 5, in the same order
     - M7
     - 0.512 um
     - x = 189.584 to 256.656 um
   * - north
     - ``tone_*`` of lanes 2 and 6
     - M7
     - 0.512 um
     - x = 337.744 to 404.816 um
   * - north
     - ``tone_*`` of lanes 3 and 7
     - M7
     - 0.512 um
     - x = 486.352 to 553.424 um
   * - north
     - ``fh_clk0``, ``fh_clk1``
     - M7
     -
     - x = 297.104 and 298.128 um, at the central channel
   * - west
     - ``pt_in_data[0]`` to ``pt_in_data[511]``, then ``pt_in_valid``
     - M6
     - 0.192 um
     - y = 118.032 to 216.336 um, across the spine
   * - east
     - ``pt_out_data[0]`` to ``pt_out_data[511]``, then ``pt_out_valid``
     - M6
     - 0.192 um
     - y = 118.032 to 216.336 um
   * - south
     - ``scan_in[11:0]``, ``scan_out[11:0]``
     - M7
     - 0.256 um
     - x = 245.904 to 252.816 um
   * - south
     - ``ring_in_data[7:0]``, ``ring_in_frame``, ``ring_out_data[7:0]``, ``ring_out_frame``,
       ``ring_clk``, ``ring_rst_n``
     - M7
     - 0.256 um
     - x = 254.096 to 262.032 um
   * - south
     - ``desc_data[127:0]``, ``desc_ready``, ``desc_valid``
     - M7
     - 0.256 um
     - x = 263.312 to 296.336 um
   * - south
     - ``core_clk``, ``core_rst_n``, ``frame_strobe``
     - M7
     - 1.28 um
     - x = 297.616 (``core_clk``, central channel), 298.896 and 300.176 um
   * - south
     - ``rpt_data[63:0]``, ``rpt_ready``, ``rpt_valid``
     - M7
     - 0.256 um
     - x = 301.456 to 318.096 um
   * - south
     - ``scan_clk``, ``test_mode``, ``scan_en``, ``fh_rst0_n``, ``fh_rst1_n``
     - M7
     - 1.28 um
     - x = 319.376 to 324.496 um
   * - top
     - ``VDD``, ``VSS``
     - M9
     - 7.2 um each
     - 82 straps each, 1.8 um wide, from y = 1.071 um to within 1 um of the north edge. The
       first ``VSS`` strap starts at x = 4.18 um and the first ``VDD`` strap at x = 7.78 um.

Lane pins
---------

You do not connect the lanes, but their abstract shows how the top reaches them. Every lane pin is
a 0.024 x 0.2 um shape on M5 on the inner edge (south in R0), at a pitch of 0.384 um with 1.536 um
between groups, with ``core_clk`` at the centre. The supply pins are 20 ``VDD`` and 20 ``VSS``
straps on M6, 0.288 um wide, across the whole lane (x = 1.08 to 137.214 um), ``VSS`` centred at
y = 2.28 um and ``VDD`` at y = 4.98 um, each every 5.4 um. Each budget below is counted from the
mean clock arrival at the lane's registers, and is the share of the top's wires derived in the
lane's constraints.

.. list-table::
   :header-rows: 1
   :widths: 44 26 30

   * - Ports, west to east
     - x of pin centres (um)
     - Clock and budget (functional mode)
   * - ``scan_in[5:0]``, ``scan_out[5:0]``
     - 16.908 to 22.668
     - chains 0 to 3 ``core_clk`` 450 ps, chain 4 ``fh_clk`` 1,280 ps, chain 5 ``ring_clk``
       5,000 ps, each way
   * - ``ring_in_data[7:0]``, ``ring_in_frame``, ``ring_out_data[7:0]``, ``ring_out_frame``,
       ``ring_rst_n``, ``ring_clk``
     - 24.588 to 36.492
     - ``ring_clk``, 1,000 ps each way
   * - ``ing_data[63:0]``, ``ing_last``, ``ing_valid``, ``fh_rst_n``, ``fh_clk``
     - 38.412 to 67.212
     - ``fh_clk``, input 400 ps
   * - ``core_clk``, ``core_rst_n``, ``test_mode``, ``scan_en``, ``lane_id[2:0]``
     - 69.132 to 77.580
     - ``core_clk``, input 400 ps (``test_mode`` and ``scan_en`` static)
   * - ``cmd_data[33:0]``, ``cmd_op[2:0]``, ``cmd_valid``
     - 79.500 to 93.708
     - ``core_clk``, input 400 ps
   * - ``evt_data[7:0]``, ``evt_exp[3:0]``, ``evt_exp_valid``, ``evt_op[2:0]``, ``evt_valid``
     - 95.628 to 101.772
     - ``core_clk``, output 300 ps
   * - ``prof_data[47:0]``, ``prof_valid``
     - 103.692 to 122.124
     - ``core_clk``, output 300 ps

In shift mode every lane port has 3,000 ps on ``scan_clk``.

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
     - set in shift mode by the implementation: 3,000 ps

A handshake's return signal takes the budget of the other direction on the same edge, which is
why ``desc_ready`` has 450 ps and ``rpt_ready`` 360 ps. The least delay outside the block is 0 ps
at every port, for hold. In shift mode the functional ports hold still and get 3,000 ps on
``scan_clk`` each way. In functional mode the scan ports get 100 ps on the clock of their chain.

The budgets start at the clock inside the block, so you need the block's insertion to place the
chip's own launch and capture. The sign-off counts each budget from the register nearest the mean
arrival of its clock. In its setup reports of run 12, which derate late clock paths by 5%, the
clock port reaches that register at these times:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Clock (mode)
     - SS
     - FF
   * - ``core_clk`` (``func``)
     - 459.5 ps
     - 295.7 ps
   * - ``fh_clk0`` (``func``)
     - 363.7 ps
     - 230.1 ps
   * - ``fh_clk1`` (``func``)
     - 379.2 ps
     - 239.8 ps
   * - ``ring_clk`` (``func``)
     - 334.2 ps
     - 215.7 ps
   * - ``scan_clk`` (``shift``)
     - 682.5 ps
     - 387.2 ps

Slack at the ports
------------------

The tables give the worst slack of each interface in run 12, from ``make port-slack``, which
runs ``scripts/port_slack.tcl`` on the routed databases and times each mode and corner as the
sign-off does, with extracted parasitics and 5% OCV. At the top the lanes are their timing views,
as in sign-off. For an input the figure is that of the worst path from the interface's ports, and
for an output that of the worst path to them. Setup at FF is larger than setup at SS at every
interface except the top's resets, whose setup is bounded by one ``core_clk`` period at both
corners.

.. list-table:: Top (run 12, ps)
   :header-rows: 1
   :widths: 24 8 12 11 11 12 11 11

   * - Interface
     - Dir
     - func setup SS
     - func hold SS
     - func hold FF
     - shift setup SS
     - shift hold SS
     - shift hold FF
   * - tone (``tone_*``)
     - in
     - 782.6
     - 31.4
     - 10.8
     - 6,059.9
     - 57.0
     - 36.8
   * - pass-through (``pt_in_*``)
     - in
     - 20.0
     - 85.3
     - 34.2
     - 6,322.9
     - 57.2
     - 21.6
   * - pass-through (``pt_out_*``)
     - out
     - 68.6
     - 92.2
     - 42.2
     - 6,389.1
     - 98.0
     - 46.6
   * - descriptors (``desc_data``, ``desc_valid``)
     - in
     - 22.0
     - 96.6
     - 29.3
     - 6,184.9
     - 68.4
     - 16.6
   * - descriptors (``desc_ready``)
     - out
     - 116.1
     - 205.5
     - 111.3
     - 6,386.7
     - 211.3
     - 110.4
   * - reports (``rpt_ready``)
     - in
     - 6.7
     - 101.8
     - 48.3
     - 6,169.6
     - 73.7
     - 35.7
   * - reports (``rpt_data``, ``rpt_valid``)
     - out
     - 84.3
     - 155.1
     - 78.0
     - 6,357.5
     - 160.9
     - 77.0
   * - ring (``ring_in_*``)
     - in
     - 4,539.7
     - 261.7
     - 124.3
     - 5,411.3
     - 318.5
     - 168.1
   * - ring (``ring_out_*``)
     - out
     - 4,660.7
     - 689.3
     - 327.2
     - 5,733.5
     - 576.9
     - 256.3
   * - frame strobe
     - in
     - 176.9
     - 169.0
     - 78.8
     - 6,299.8
     - 140.9
     - 66.1
   * - scan (``scan_in``)
     - in
     - 297.5
     - 145.6
     - 51.6
     - 6,039.2
     - 117.5
     - 38.9
   * - scan (``scan_out``)
     - out
     - 128.6
     - 370.4
     - 195.6
     - 5,829.1
     - 376.2
     - 200.0
   * - resets
     - in
     - 903.7
     - not timed
     - not timed
     - 903.7
     - not timed
     - not timed

.. list-table:: Lane (run 12, ps)
   :header-rows: 1
   :widths: 24 8 12 11 11 12 11 11

   * - Interface
     - Dir
     - func setup SS
     - func hold SS
     - func hold FF
     - shift setup SS
     - shift hold SS
     - shift hold FF
   * - ingress (``ing_*``)
     - in
     - 1,928.6
     - 41.0
     - 10.2
     - 6,485.5
     - 94.3
     - 43.2
   * - commands (``cmd_*``, ``lane_id``)
     - in
     - 226.6
     - 70.5
     - 26.8
     - 6,482.0
     - 61.2
     - 21.5
   * - events (``evt_*``)
     - out
     - 369.4
     - 93.5
     - 36.6
     - 6,483.0
     - 105.1
     - 44.2
   * - profiles (``prof_*``)
     - out
     - 377.6
     - 95.9
     - 37.2
     - 6,491.2
     - 107.5
     - 44.8
   * - ring (``ring_in_*``)
     - in
     - 8,097.6
     - 33.2
     - 10.6
     - 6,005.6
     - 111.6
     - 58.9
   * - ring (``ring_out_*``)
     - out
     - 8,378.3
     - 246.4
     - 108.3
     - 6,447.5
     - 145.2
     - 47.0
   * - scan (``scan_in``)
     - in
     - 191.8
     - 42.4
     - 9.7
     - 6,476.3
     - 52.3
     - 12.9
   * - scan (``scan_out``)
     - out
     - 157.6
     - 116.9
     - 43.8
     - 6,427.1
     - 121.7
     - 38.8
   * - resets
     - in
     - 265.9
     - 37.6
     - 13.3
     - 6,493.1
     - 78.1
     - 30.2

``make port-slack`` writes the worst setup and hold path of every interface, in both modes and at
both corners, to ``build/checks/port_slack.csv``. It reads the router's extracted wires, where the
sign-off extracts its own. On run 05, where the two were compared at every interface, its figures
lay within 2 ps of the sign-off's at the inputs wherever less than 10 ps of setup was left, and
within 25 ps elsewhere. At the outputs it read 1 to 85 ps less slack than the sign-off, in setup
and hold alike. On the lane of run 11 its worst output of each mode and corner reads 11 to 29 ps
less than the sign-off's. Every figure in the tables is positive, and the sign-off's is the one
judged.

At the top the resets' hold is not timed, because they are asserted asynchronously and released
through synchronizers. Their setup is the recovery of the synchronizers, bounded to one
``core_clk`` period.

The ``rpt_ready``, pass-through and descriptor inputs keep only 6.7, 20.0 and 22.0 ps of setup at
SS, so their budgets are close to exact: a path outside the block that takes more than its budget
can fail. The least hold slack is 10.8 ps at ``tone_*`` in functional mode at FF, so the tone
inputs need their 0 ps minimum.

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
the reports are synchronous to ``core_clk``. The register ring passes nine nodes (the top's and
the eight lanes'), each of which delays it by one ``ring_clk`` cycle.

``core_clk`` enters at the central channel on the south edge and runs up the channel into an
H-tree along the spine, which taps each lane's ``core_clk`` pin at the centre of its inner edge.
The fronthaul clocks enter at the central channel on the north edge, and each reaches its four
ingress slices and the ``fh_clk`` pins of its four lanes. ``ring_clk`` and ``scan_clk`` enter on
the south edge.

Each of the four clock roots (``core_clk``, ``fh_clk0``, ``fh_clk1``, ``ring_clk``) starts at a
scan clock multiplexer, a plain and-or cell that ``test_mode`` selects. In shift mode
(``test_mode`` = 1, ``scan_en`` = 1) every root carries ``scan_clk``, so every register of the
top runs on it and each lane sees it on all three of its clock ports. In functional mode both
must be 0. Because the multiplexer is not glitch-free, change ``test_mode`` only while
``scan_clk`` and the functional clocks are held low.

The insertion and skew below are the nominal arrivals at the corner from
``scripts/clock_arrivals.tcl`` and ``scripts/check_clock.py`` on the run 12 layouts (rising edge,
without OCV). The top's figures count each lane's registers at the arrival of its pin plus their
own arrival in the lane.

.. list-table:: ``core_clk`` and the other clocks (run 12)
   :header-rows: 1
   :widths: 52 16 16 16

   * - Measure
     - SS
     - FF
     - Limit
   * - ``core_clk``, top root to a lane's ``core_clk`` pin
     - 251.8 to 265.7 ps
     - 162.4 to 173.2 ps
     -
   * - ``core_clk`` insertion from a lane's clock port
     - 187.7 ps
     - 116.1 ps
     - 350 ps
   * - ``core_clk`` insertion from the top's root
     - 457.8 ps
     - 294.4 ps
     - 595 ps
   * - Skew within a lane, ``core_clk`` (``fh_clk`` 6.0 ps and ``ring_clk`` 3.2 ps at SS)
     - 23.2 ps
     - 16.3 ps
     - 80 ps
   * - Skew across levels, ``core_clk``
     - 45.9 ps
     - 32.1 ps
     - 100 ps
   * - Skew across levels, ``fh_clk0``, ``fh_clk1``, ``ring_clk``
     - 32.6, 24.4, 40.0 ps
     - 29.9, 13.8, 39.1 ps
     - 100 ps
   * - Mean of the top's registers against a lane's, worst clock
     - 20.4 ps
     - 16.9 ps
     - 25 ps (working target)

The 40 SRAM clock pins are scheduled sinks, excepted from the skew, and each is clocked early by
its planned offset. Their arrivals are in :doc:`scheduled_offsets`.

Resets
------

The four resets are active low and may be asserted asynchronously. Each goes through one reset
synchronizer on its own clock root and two registers of fan-out, so all eight lanes leave each
reset in the same cycle. The top's logic runs from the fifth rising edge of the reset's clock
after the port rises, and a lane's logic from the sixth. The clocks must run during reset. You can
assert the resets together, in any order and with any overlap, and each must then be held for its
own minimum.

.. list-table::
   :header-rows: 1
   :widths: 18 16 66

   * - Port
     - Minimum
     - What it does alone
   * - ``core_rst_n``
     - 32 ``core_clk``
     - Abandons every live occasion without a report, and clears the scheduler, combiner,
       detector, report queue (whose reports are lost), the registers and each lane's core logic.
       Both pointers of every ingress FIFO are cleared, and the write sides restart at the next
       header. ``desc_ready`` and ``rpt_valid`` are low from the third ``core_clk`` edge after
       the port falls until the logic leaves reset. The accumulation banks keep their contents,
       and the ring keeps running.
   * - ``fh_rst0_n``, ``fh_rst1_n``
     - 8 ``fh_clk0`` or ``fh_clk1``
     - Clears the ingress slices and FIFOs of lanes 0-3 or 4-7, whose words on ``tone_*`` are
       then ignored. Each lane abandons its partial section and reports it dropped. The other
       group and the core domain run on.
   * - ``ring_rst_n``
     - 8 ``ring_clk``
     - Restarts the ring nodes of the top and every lane. A packet in flight is lost and
       ``ring_out_frame`` stays low. The configuration is kept.

No port accepts a transfer while the logic behind it is in reset. The pass-through runs through
every reset. The minimums and the effect of each reset at the top are in :doc:`top_resets`
(sections Minimum lengths and What each reset does alone), those of a lane in :doc:`lane_resets`
(sections Minimum lengths and Transfers around a reset), and the rule for each domain in
:doc:`specification` (section Resets).

Scan chains
-----------

Every register is a scan flop except the two stages of each reset synchronizer. The top has
twelve chains, and chain 6g + c starts with the top's own flops of its clock and then passes
through chain c of lanes 4g to 4g + 3 in order. In shift mode every chain runs on ``scan_clk``,
and the clock domain below is the functional clock of its flops. The lengths and polarities are
traced through the run 12 netlists by ``scripts/scan_chains.py``. ASAP7's scan flop has only an
inverted output, so a chain may invert.

.. list-table:: Top chains (run 12)
   :header-rows: 1
   :widths: 18 20 14 20 14 14

   * - ``scan_in``, ``scan_out``
     - Clock domain
     - Top's flops
     - Lane chain
     - Length
     - Inverts
   * - 0
     - ``core_clk``
     - 937
     - 0 of lanes 0-3
     - 5,393
     - yes
   * - 1
     - ``core_clk``
     - 939
     - 1 of lanes 0-3
     - 5,411
     - yes
   * - 2
     - ``core_clk``
     - 937
     - 2 of lanes 0-3
     - 5,389
     - yes
   * - 3
     - ``core_clk``
     - 938
     - 3 of lanes 0-3
     - 5,394
     - no
   * - 4
     - ``fh_clk0``
     - 269
     - 4 of lanes 0-3
     - 2,729
     - yes
   * - 5
     - ``ring_clk``
     - 71
     - 5 of lanes 0-3
     - 623
     - yes
   * - 6
     - ``core_clk``
     - 937
     - 0 of lanes 4-7
     - 5,393
     - yes
   * - 7
     - ``core_clk``
     - 938
     - 1 of lanes 4-7
     - 5,410
     - no
   * - 8
     - ``core_clk``
     - 937
     - 2 of lanes 4-7
     - 5,389
     - yes
   * - 9
     - ``core_clk``
     - 938
     - 3 of lanes 4-7
     - 5,394
     - no
   * - 10
     - ``fh_clk1``
     - 269
     - 4 of lanes 4-7
     - 2,729
     - yes
   * - 11
     - ``ring_clk``
     - 73
     - 5 of lanes 4-7
     - 625
     - yes

The twelve chains hold 49,879 flops: 8,183 of the top's and 5,212 in each lane. The lane's chains
0 to 3 (``core_clk``) hold 1,114, 1,118, 1,113 and 1,114 flops, chain 4 (``fh_clk``) 615 and
chain 5 (``ring_clk``) 138, and chains 2 and 4 invert. At 100 MHz the longest chain loads in
54.1 us. A shift leaves every register with scan data, so assert all four resets for their
minimum lengths before you return to functional mode.

Capture
~~~~~~~

Only shift is constrained and signed off. A capture cycle (``test_mode`` = 1, ``scan_en`` = 0)
is not timed by the sign-off, and your pattern generation must allow for that. In capture, as in
shift, every clock root carries ``scan_clk``, so a path between two functional clock domains
becomes a path of one clock through two trees, and each synchronizer's first stage captures the
other domain's register like any other flop. The project's flat timing of the whole block in
shift mode (``make check-flat``) also times the functional D input of every scan flop, which is
what a capture cycle loads. On the layouts of release 1.4 (run 12) every one of these inputs
meets hold, by at least +21.9 ps at FF and +56.8 ps at SS. The check does not report their setup.

On the layouts of release 1.1 (run 07) four of them missed hold at FF, down to -13.1 ps: the first
stages of the ingress FIFO's overflow synchronizer (``u_ingress_fifo.u_overflow_sync.stage1``) in
lanes 0 to 3, launched by the lane's ``u_ingress_fifo.overflow_toggle`` in the ``fh_clk`` chain,
where the ``fh_clk0`` tree reached the north lanes earlier than their ``core_clk`` tree. The clock
tree of release 1.2 reaches them in another balance, and nothing in the block holds that margin
by design, so a later layout can lose it. The flat timing of each release says which inputs, if
any, to mask.

For pattern generation:

* No flop needs a mask for hold in capture on release 1.4. The block has no clock enable for a
  single domain in test, so you can't hold the fronthaul trees off while the core domain
  captures.
* Hold ``core_rst_n``, ``fh_rst0_n``, ``fh_rst1_n`` and ``ring_rst_n`` high through shift and
  capture. The two stages of each reset synchronizer are not scan flops, and a reset that falls
  resets its domain's registers in the next capture.
* Change ``test_mode`` only as the Clocks section says, because the clock multiplexer is not
  glitch-free.

A capture hold margin that holds by design would need the fronthaul trees balanced to
``core_clk`` at the lanes' pins, which is open in the README.

Fronthaul arrival rate
----------------------

The fronthaul has no backpressure. The block keeps every section that arrives within the
admissible rate given in :doc:`scheduling` (section Admissible arrival rate). Beyond it, whole
sections are dropped and counted, and the occasion is reported with the dropped flag at its
deadline.

Power
-----

The static IR limit of 3% a rail is counted from the bumps and shared between the levels, 1.0%
inside a lane and 2.0% at the top, because a cell in a lane sees both drops in series. Power is the
sign-off's figure at the typical corner (0.7 V) with the activity of the workload run.

.. list-table:: Power and IR drop
   :header-rows: 1
   :widths: 44 28 28

   * - Item
     - Figure
     - Run
   * - Each lane
     - 18.09 mW, 11.80 mW of it in the four SRAMs (7.80 mW their fixed share)
     - lane, run 12
   * - Block, the eight lanes included
     - 193.8 mW (277 mA at 0.7 V), each lane counted at the 18.09 mW of its own run, the top's own
       cells and SRAMs 49.1 mW
     - top, run 12
   * - Static drop inside a lane, from its M6 pins (limit 1.0%)
     - 0.27% ``VDD`` (1.89 mV), 0.52% ``VSS`` (3.61 mV)
     - lane, run 12
   * - Static drop at the top, from the bumps to the lanes' pins and the top's cells (limit 2.0%)
     - 1.54% ``VDD`` (10.8 mV) and 1.33% ``VSS`` (9.32 mV)
     - top, run 12

Release 1.1 (run 07) drew 26.54 mW a lane and 285.0 mW for the block, with 1.68% ``VDD`` and
1.54% ``VSS`` at the top, because every SRAM was clocked in every cycle. A cell in a lane sees
both drops in series, at most 0.27% + 1.54% = 1.81% on ``VDD`` and 0.52% + 1.33% = 1.85% on
``VSS`` in release 1.4 (run 12).
Release 1.2 drew 193.2 mW with 1.36% ``VDD`` and 1.38% ``VSS`` at the top (run 08). ``make
power-breakdown`` splits each level's figure by class and by unit: in release 1.4 the SRAMs'
fixed share is 81.6 mW of the die's 193.8 mW, their clock pins 28.1 mW, the clock trees 16.9 mW
(5.20 mW the top's, 1.46 mW a lane's) and the top's repeaters on long nets, most of them on the
pass-through, 14.7 mW.

The power grid assumes bumps on a 70 um square array centred on the block, 9 columns by 5 rows
(x = 17.594 + 70k um, y = 27.265 + 70k um), with ``VDD`` and ``VSS`` alternating and ``VDD`` at
the south-west corner: 23 ``VDD`` and 22 ``VSS`` bumps. Each is a 16 um pad that lands on the M9
straps of its rail beneath it. The top's sign-off feeds each rail only at these pads, at three
points 6 um apart along each strap of its rail under a pad (153 ``VDD`` and 147 ``VSS`` points,
written by ``scripts/bump_sources.py`` from the power grid).

.. list-table:: Power grid
   :header-rows: 1
   :widths: 20 80

   * - Level
     - Grid
   * - top
     - M8 and M9 mesh over the whole die, straps 1.8 um wide every 7.2 um per rail, ``VDD`` and
       ``VSS`` alternating every 3.6 um. M7 straps 0.544 um wide every 21.6 um per rail over the
       spine, channels and strips, and over each lane M7 straps 0.544 um wide every 5.4 um per rail
       with via arrays down to the lane's M6 pins and up to M8. M1 and M2 rails and M5 and M6
       straps every 5.4 um in the spine, channels and strips.
   * - lane
     - M1 and M2 rails, M5 and M6 straps every 5.4 um per rail. The M6 straps are the supply pins.

You must provide:

- Bumps at the assumed positions, or a supply that reaches every M9 strap at least as densely,
  with ``VDD`` at 0.7 V (0.63 V at SS and 0.77 V at FF are the timed corners). The drop in the
  package and the bumps is outside the block's 3%. A coarser array needs a wider M8 and M9 mesh
  than the kit's 2 um strap limit allows.
- No wiring over the block on M1 to M9, and a single supply domain (``VDD``, ``VSS``).
- Drivers and loads no worse than the budgets assume (``BUFx4_ASAP7_75t_R`` on each input,
  5 fF on each output), or your own timing of the ports with the timing views.
- All clocks running while a reset is asserted, and ``test_mode`` and ``scan_en`` at 0 in
  functional mode.

The pass-through's power depends on your data on it and is the least certain part. The SRAMs'
power and their timing views are typical-only figures, so the power and IR drop are estimates.

Hand-off files
--------------

``make handoff`` builds both levels from a clean checkout and gathers each level's files in
``build/flow/lane/handoff`` and ``build/flow/top/handoff``, with their SHA-256 sums in
``files.sha256``. Every file comes from the routed database after the ECO stage. Each corner's
timing view and parasitics are written in a session that loads only that corner's libraries, and
the timing views are written from the functional constraints without ``set_driving_cell``, so no
arc holds the delay of a port's driver. The views keep the scan arcs (``scan_en`` free,
``test_mode`` at 0), so one view serves both modes. The kit's extraction rules hold a single RC
model, so the three SPEF files of a level hold the same parasitics. The constraint files refer
each port budget to a register of the level (``-reference_pin``), so they apply with that level's
netlist. To time the block inside the chip, use its timing views.

.. list-table::
   :header-rows: 1
   :widths: 14 28 22 36

   * - Level
     - File
     - Corner or mode
     - Purpose
   * - ``prach_lane``
     - ``prach_lane.gds``
     -
     - Layout with the cells merged
   * - ``prach_lane``
     - ``prach_lane.lef``
     -
     - Abstract
   * - ``prach_lane``
     - ``prach_lane.v``
     -
     - Netlist after routing, with the clock tree and scan chains
   * - ``prach_lane``
     - ``prach_lane_ss.lib``
     - SS, 0.63 V, 100 C
     - Timing view for setup and hold at the slow corner
   * - ``prach_lane``
     - ``prach_lane_tt.lib``
     - TT, 0.70 V, 25 C
     - Timing view at the typical corner
   * - ``prach_lane``
     - ``prach_lane_ff.lib``
     - FF, 0.77 V, 0 C
     - Timing view for hold at the fast corner
   * - ``prach_lane``
     - ``prach_lane_ss.spef``, ``prach_lane_tt.spef``, ``prach_lane_ff.spef``
     - SS, TT, FF
     - Parasitics, the same in all three
   * - ``prach_lane``
     - ``prach_lane_func.sdc``
     - ``func``
     - Constraints of the routed lane in functional mode
   * - ``prach_lane``
     - ``prach_lane_shift.sdc``
     - ``shift``
     - Constraints of the routed lane in scan shift mode
   * - ``prach_top``
     - ``prach_top.gds``
     -
     - Layout with the cells and the eight lanes merged
   * - ``prach_top``
     - ``prach_top.lef``
     -
     - Abstract of the block
   * - ``prach_top``
     - ``prach_top.v``
     -
     - Netlist after routing, with the clock tree and scan chains
   * - ``prach_top``
     - ``prach_top_ss.lib``, ``prach_top_tt.lib``, ``prach_top_ff.lib``
     - SS, TT, FF as for the lane
     - Timing views of the block, with the lanes taken from their views of the same corner
   * - ``prach_top``
     - ``prach_top_ss.spef``, ``prach_top_tt.spef``, ``prach_top_ff.spef``
     - SS, TT, FF
     - Parasitics of the top's own wires
   * - ``prach_top``
     - ``prach_top_func.sdc``, ``prach_top_shift.sdc``
     - ``func``, ``shift``
     - Constraints of the routed top in each mode
   * - both
     - ``files.sha256``
     -
     - SHA-256 sums of the level's files

The scheduled SRAM clocks, with each path, reason and arrival at both corners, are in
:doc:`scheduled_offsets`.

``make view-agreement`` compares the top timed flat (the lane's netlist and SPEF under each lane)
with the top timed on the lane's timing view, on the release 1.4 layouts (run 12, from a clean
checkout of ``82da455``), at SS and FF in both modes. In the functional mode, paths between the
top and a lane agree within 1.2 ps, and the view is never more than 0.7 ps more optimistic than
flat (limit 2 ps). Port paths differ by up to 12.6 ps either way, because the port budgets refer
to the mean register arrival, which in the flat design includes the lanes' registers. In shift
mode, lane-to-lane hold at FF is 7.1 ps more pessimistic on the view, because a clock gate with
``scan_en`` at 1 leaves a register untimed when flat, and setup across the lanes' pins is up to
35.5 ps more pessimistic on the view, with over 8.1 ns to spare (its cause was not studied). TT
was not compared.
