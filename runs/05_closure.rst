Run 05: the top's IR drop and fixed outlines
============================================

Both levels were rebuilt from the frozen RTL with the outlines fixed as numbers in their settings
and a denser M7 grid over each lane at the top, then taken through a whole sign-off run each.
Every stage runs on 8 threads.

Fixed outlines
--------------

The lane's floorplan used to size its die from the synthesized area at 53%, so any netlist
change moved the outline. Both dies are now numbers in the settings, with the freeze commit, and
the floorplan reports the utilization that results: 52.9% at placement start for the lane
(cells counted as their scan twins, taps and SRAMs). The top's floorplan fails if its plan of
lanes, channels, spine and edge strips no longer fills the frozen outline.

Cause of the top's IR drop
--------------------------

``scripts/ir_breakdown.py`` reads the sign-off IR step's branch currents
(``ir/NET.current.csv``) and instance voltages from run 04c, gives each branch its resistance
from the layer's sheet or cut resistance and the grid's geometry in the DEF, and finds each
node's drop as the least sum of \|IR\| from the feed points. Its drops at the eight lanes agree
with the IR step's within 6.1% on VDD. On VSS its figures read up to 26% low, so VSS shares below
are indicative only and the script reports the miss.

Each lane's current enters the top's grid at 20 nodes, one on each of its 20 M6 supply pins per
rail (0.288 um wide, 5.4 um apart, along the lane's whole width in its LEF), all at the x of the
lane's centre. The top reached those pins only through M7 straps every 21.6 um per rail, so the
current ran along the M6 pin to the nearest strap, up to 12 um away at lanes 2 and 6::

   Worst block node ('M6', 371.547, 112.2) in g_group\[1\].g_lane\[6\].u_lane: 22.61 mV from the feed point
     M6  M6(359.480,112.200) -> M6(371.547,112.200) I  1.138 mA R 15.9217 ohm  18.032 mV

.. list-table:: Worst path at run 04c, VDD, by segment class (mV)
   :header-rows: 1

   * - Segment
     - Worst lane node (lane 6)
     - Worst cell of the top (362.3, 169.3)
   * - Bump pad to M9 and M9
     - 2.13
     - 2.20
   * - V8 and M8
     - 0.58
     - 3.87
   * - V7 and M7
     - 1.54
     - 0.15
   * - V6
     - 0.34
     - 0.07
   * - M6 (the lane pin, or the top's strap)
     - 18.03
     - 0.06
   * - Below M6 (M5 to M1 and their vias)
     - n/a
     - 5.52
   * - Total (IR step)
     - 22.61 (23.48)
     - 11.89 (12.7)

Over each lane the M7 straps carried at most 0.9 to 3.0 mA each, and only the one or two
nearest the lane's centre carried more than 0.7 mA. The M8/M9 mesh and the bumps took under
3 mV of the worst lane's drop, so neither wider straps nor a new bump array were justified by
these figures, and the bump array and its integration assumption stay as they were.

Fix
---

A macro grid now puts M7 straps over each lane every 5.4 um per rail (0.544 um wide, VDD and
VSS 2.7 um apart, the pair centred 1.35 um either side of the lane's centre), with V6 arrays to
the lane's pins and V7 arrays to the M8 mesh. pdngen removes the die's 21.6 um straps where
they would clash. The signals that cross a lane used at most 54 of its 2,160 M7 tracks
(run 04c, lane 0), and the new straps take about a quarter of them.

Result::

   run 04c  fail drop/VDD: 3.3543 % (at most 2), 23.5 mV at g_group[1].g_lane[6].u_lane
   run 05   VDD  Worstcase IR drop: 1.19e-02 V  Percentage drop  : 1.70 %
   run 05   VSS  Worstcase IR drop: 1.09e-02 V  Percentage drop  : 1.55 %

.. list-table:: Static IR drop of the top, from the bumps (limit 2.0% of 0.7 V)
   :header-rows: 1

   * - Figure
     - Run 04c
     - Run 05
   * - VDD, worst node
     - 3.35% (23.5 mV, lane 6)
     - 1.70% (11.9 mV, lane 7)
   * - VSS, worst node
     - 2.85% (19.9 mV, lane 4)
     - 1.55% (10.9 mV, lane 7)
   * - VDD, worst node of the top's own cells (reconstruction)
     - 11.9 mV
     - 10.2 mV
   * - M6 share of the worst lane node's drop, VDD (reconstruction)
     - 18.0 mV
     - 6.5 mV

The worst node is now a lane at the east end of a row, where the nearest VDD bumps lie
one column away. The reconstruction's solved drops at the lanes lie within 13% of the IR step's
on VDD but up to 30% low on VSS in run 05, over its own 15% tolerance, so its VSS split and the
run-05 shares are indicative only; the IR step's figures above are sign-off's. The bump array is
unchanged.

Flat timing in shift mode
-------------------------

Flat timing at FF in shift mode failed at -13.1 ps on the new layout, on one path in each north
lane: the ingress FIFO's overflow toggle, clocked from the fronthaul side, into the functional
D input of the first stage of its synchronizer on the core side. In shift mode the top's
``fh_clk0`` tree reaches the north lanes earlier than ``core_clk``'s, and the lane's own shift
constraints assume both pins clocked together. With ``scan_en`` held high every scan flop
captures its scan input, so that D input captures nothing in shift mode, and in functional mode
the path is an asynchronous crossing. The flat check now judges in shift mode only the inputs
that shift mode captures, and prints the D inputs' worst hold apart::

   flat_shift_ff: 49747 functional inputs of scan flops held off by scan_en, hold WNS -13.1 ps there (not judged)
   flat_shift_ff: between registers, setup WNS 9081.9 ps, hold WNS 9.6 ps
   CHECK flat_shift_ff PASS 9.6 0

A capture mode, which the specification does not define, would clock those D inputs and
would need the fronthaul trees balanced to ``core_clk`` at the lanes' pins in test mode. This is
listed in the README.

Timing and the clock tree after the change
------------------------------------------

The crossing signals kept their layers: global routing ended with no overflow and detailed
routing with no violation. The top's clock tree came out with smaller buffers (139 BUFx4 and
264 BUFx8 against 46 and 75 in run 04), and its ``core_clk`` insertion at SS rose from 444.8 to
522.4 ps, within the 595 ps limit. The top's hold buffers grew from 4.3% to 6.1% of its cell area.

.. list-table:: The top at sign-off, worst mode and corner
   :header-rows: 1

   * - Figure
     - Run 04c
     - Run 05
   * - Setup
     - +8.9 ps
     - +7.8 ps (func SS)
   * - Hold
     - +8.6 ps
     - +3.1 ps (shift FF)
   * - Standard-cell area
     - 8,133 um2
     - 8,395 um2
   * - Power, workload run
     - 286.0 mW
     - 286.8 mW
   * - Flat timing between registers, worst hold
     - +7.9 ps (shift FF)
     - +7.3 ps (func FF)

The setup and hold margins are thin but positive at every corner in both modes, so no further
ECO was run.

Other results
-------------

The bench now drives bursts into the ingress FIFO (``+test=ingress_order``), and the lane's
mutant check catches 29 of 30 mutants, the FIFO's read-pointer bit 0 stuck at 0 among them.
The lane views agree with flat timing within 0.5 ps on the optimistic side on every path across
a lane's pins (``make view-agreement``). Port paths differ by 7 to 14 ps either way, because
their budgets follow the mean register arrival, which a flat view takes over the lanes'
registers as well.

Views against flat timing
-------------------------

``make view-agreement`` timed the top at SS and FF in both modes twice, with the same top
netlist, SPEF and constraints: flat, with the lane's netlist and SPEF under each lane instance,
and with the lane's Liberty view of the same corner. A path into a lane ends at the lane's pin in
the view and at the register behind it in the flat design. Slacks are in ps, and the difference
is the view's minus flat::

   CHECK view_agreement PASS 0.5 2.0

.. list-table::
   :header-rows: 1

   * - Group
     - Corner
     - Mode
     - Setup flat
     - Setup view
     - Diff
     - Hold flat
     - Hold view
     - Diff
   * - top
     - SS
     - func
     - 12.0
     - 12.0
     - 0.0
     - 17.4
     - 17.4
     - 0.0
   * - top to lane
     - SS
     - func
     - 65.8
     - 66.3
     - +0.5
     - 127.7
     - 127.3
     - -0.4
   * - lane to top
     - SS
     - func
     - 130.7
     - 129.4
     - -1.3
     - 110.1
     - 110.6
     - +0.5
   * - lane to lane
     - SS
     - func
     - 140.2
     - 140.0
     - -0.2
     - 370.8
     - 370.6
     - -0.2
   * - input
     - SS
     - func
     - 21.1
     - 7.7
     - -13.4
     - 19.3
     - 27.7
     - +8.4
   * - output
     - SS
     - func
     - 77.0
     - 90.5
     - +13.5
     - 157.1
     - 143.9
     - -13.2
   * - top
     - FF
     - func
     - 259.0
     - 259.0
     - 0.0
     - 7.3
     - 7.3
     - 0.0
   * - top to lane
     - FF
     - func
     - 401.3
     - 401.6
     - +0.3
     - 50.3
     - 50.1
     - -0.2
   * - lane to top
     - FF
     - func
     - 521.8
     - 521.0
     - -0.8
     - 30.9
     - 31.0
     - +0.1
   * - lane to lane
     - FF
     - func
     - 515.0
     - 514.8
     - -0.2
     - 167.6
     - 167.3
     - -0.3
   * - input
     - FF
     - func
     - 195.5
     - 186.4
     - -9.1
     - 1.3
     - 9.6
     - +8.3
   * - output
     - FF
     - func
     - 237.6
     - 246.7
     - +9.1
     - 72.5
     - 64.6
     - -7.9
   * - top
     - SS
     - shift
     - 8827.6
     - 8827.6
     - 0.0
     - 25.9
     - 25.9
     - 0.0
   * - top to lane
     - SS
     - shift
     - 8633.8
     - 8630.1
     - -3.7
     - 127.7
     - 127.3
     - -0.4
   * - lane to top
     - SS
     - shift
     - 8953.6
     - 8952.3
     - -1.3
     - 110.1
     - 110.6
     - +0.5
   * - lane to lane
     - SS
     - shift
     - 8155.6
     - 8155.4
     - -0.2
     - 404.4
     - 370.6
     - -33.8
   * - input
     - SS
     - shift
     - 891.1
     - 891.1
     - 0.0
     - 3.8
     - 10.4
     - +6.6
   * - output
     - SS
     - shift
     - 5660.1
     - 5670.1
     - +10.0
     - 170.3
     - 163.6
     - -6.7
   * - top
     - FF
     - shift
     - 9081.9
     - 9081.9
     - 0.0
     - 9.6
     - 9.6
     - 0.0
   * - top to lane
     - FF
     - shift
     - 9170.2
     - 9168.4
     - -1.8
     - 50.3
     - 50.1
     - -0.2
   * - lane to top
     - FF
     - shift
     - 9344.7
     - 9343.9
     - -0.8
     - 30.9
     - 31.0
     - +0.1
   * - lane to lane
     - FF
     - shift
     - 8926.0
     - 8925.8
     - -0.2
     - 200.4
     - 167.3
     - -33.1
   * - input
     - FF
     - shift
     - 896.3
     - 896.3
     - 0.0
     - -12.1
     - -1.4
     - +10.7
   * - output
     - FF
     - shift
     - 6211.2
     - 6222.2
     - +11.0
     - 85.4
     - 74.7
     - -10.7

The top's own paths agree exactly, and on the paths across a lane's pins the view is never more
than 0.5 ps more optimistic than flat timing. Port paths differ by 7 to 14 ps either way because
their budgets follow the mean register arrival, which the flat design takes over the lanes'
registers as well (477.1 ps against 490.4 ps at SS in func). In shift mode the view is 33 ps more
pessimistic from lane to lane: the worst view path ends at a register behind a clock gate that,
with ``scan_en`` held at 1, passes no clock edge in the flat design, which leaves it untimed, while
the view was written with ``scan_en`` free. The views were written from the layouts of commit
``b702f80``, and the TT corner was not compared.

What failed or went unchecked
-----------------------------

The lane's whole run of run 05 is SIGNOFF PASS (29 checks). The top's whole run of run 05 ended
SIGNOFF FAIL on four checks, none of them the layout's: ``mutants`` and ``gatesim`` ran the bench
while its new burst steps were being written into the working tree, ``ir`` failed only on its
stale pending row, and ``record`` on the cell area recorded from run 04c (8,133 against 8,395 um2,
over the 2% band). The row was removed, the area recorded again with ``--record``, and run 06
repeats both levels from a clean checkout.
