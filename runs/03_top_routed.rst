Run 03: the top to GDS
======================

The top was synthesized at high effort (34,859 cells, the estimate 18 ps short of the clock on
the accumulation loop) and laid out with the routed lane as a hardened block, its abstract and
its timing view of each corner. Four runs of the layout decided the flow.

Copied root multiplexers
------------------------

With the lane's routed views, the first clock tree hung all eight bank clocks on the root net
behind the ``core_clk`` multiplexer, 290 to 565 ps late against their plan, and setup repair then
removed 2,504 buffers and left -359 ps. The tree builder had copied the multiplexer ten times, so
the tree below the root net held one tap, and the search for the SRAM taps found nothing else.
The tree is now built with ``-no_gate_clones``, and the root net itself is never a tap::

   cts: 313 taps in the tree of core_clk below _09635_

Pin access to the lanes
-----------------------

The first detailed route stopped before routing: the router found no access point on any of the
1,680 lane pins, in both orientations, and reported them off the tracks of their layer.

The lanes were snapped to 1.08 um plus multiples of 0.432 um, which put every lane pin half an
M5 pitch off the top's M5 tracks. The lanes' x is now a multiple of 0.432 um from the die's
corner, the least common multiple of the site width and the M5 pitch, and the route finished
with no violations.

SLVT share and scheduled clocks
-------------------------------

Setup repair at global route took the top's SLVT share from 15.7% to 26.7%, over the
specification's 25%. The ECO stage now trades SLVT gates with at least 60 ps of slack for their
LVT twins (2,912 cells) down to 22%, and repairs again with threshold swaps barred. The bank
clocks, chosen on estimated wires, read up to 19 ps early on extracted wires, so the ECO stage
also resizes each branch buffer that lies more than 7.5 ps off its plan.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - SLVT share
     - 26.4%
     - 22.0%
   * - Worst bank clock offset miss at SS
     - 19.2 ps
     - 8.3 ps
   * - Setup slack, router, extracted
     - +2.8 ps
     - +1.8 ps
   * - Hold slack, router, extracted
     - +6.7 ps
     - +6.0 ps

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Hold (ps)
     - Overflow
     - Router violations
   * - Clock tree, placement estimate
     - +6.8
     - +10.0
     -
     -
   * - Global route
     - -3.4 (one input port path)
     - +10.4
     - 0 (2.1% of the die above 100% of detailed capacity)
     -
   * - Routed, extracted, after the ECO stage
     - +1.8
     - +6.0
     - 0
     - 0

The project's checks on the final layout give ``core_clk`` insertion 491.5 ps from the root to
the latest lane register (limit 595), skew across both levels 52.0 ps (limit 100, working
target 25), every scheduled sink within 8.3 ps of its plan, hold buffers 5.7% of the cell area
and SLVT 22.0%. The congestion map is OpenROAD's global route of the same placement, drawn
because the router keeps no map. It shows the spine's edges along the lanes' pin rows as the
fullest places, and the pass-through band over the banks well inside its M6 capacity.

Not checked in this run: flat timing across the levels, and the scan shift simulation of the
top.

Sign-off
--------

The first whole run of the top, with the lane's run open only on its mutant check, passed
slack in both modes at every corner, placement, routing, DRC, LVS, grid, power, crossings,
coverage and the testbench, and failed three checks::

   FAIL  equiv        5 of 6 items passed
         fail macros: 12 of 2152 macro inputs differ from the synthesised netlist:
         g_group[1].g_lane[4].u_lane/scan_in[0], ...
   FAIL  rtl          4 of 6 items passed
         error registers: 54 of 7981 registers' next states are undecided, with differences elsewhere
   FAIL  electrical   10 of 13 items passed
         fail slew/func/SS: 53 pins over; worst load_slew44216/A 0.3778 ns (at most 0.32)
         fail port_buffers: 1 ports meet logic with no buffer or pad between: core_rst_n

Stitching the chains rewires the scan inputs of the first lane of each chain, which a lane reads
only with ``scan_en`` high. The configuration now holds those pins at 0 in both netlists, as it
holds ``scan_en``, and runs of equiv and rtl alone then passed (one rtl point rests on random
cycles). The slew and port-buffer misses stand in ``signoff/pending``. No second whole run with
these changes belongs to run 03, and the checks that ran after the electrical ones are in the
run's own report. Run 04 is the next whole run.
