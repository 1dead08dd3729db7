Project checks
==============

The sign-off command judges timing, electrical rules, layout and function at each level of the
PRACH detector. The targets in :doc:`specification` that it does not measure are held by the
project's own scripts, listed below. Each script prints its progress and ends with one line of
the form ``CHECK name PASS|FAIL figure limit``. It exits with 1 on a failure, and also when an
input is missing or can't be read, so a check that can't run never passes.

.. list-table::
   :header-rows: 1
   :widths: 26 40 14 20

   * - Script
     - Measures
     - Limit
     - Input
   * - ``scripts/check_slvt.py``
     - SLVT cells as a share of the level's standard cells
     - 25%
     - placed or final DEF, or a synthesized netlist
   * - ``scripts/check_hold_buffers.py``
     - Area of the hold buffers as a share of the level's standard-cell area
     - 10%
     - DEF or netlist after hold repair
   * - ``scripts/check_floorplan.py``
     - Lane utilization at placement start (standard cells, taps and SRAMs over the core), with
       the other floorplan and scan targets
     - 53%, within one point
     - the lane's build folder and flow settings
   * - ``scripts/clock_arrivals.tcl`` and ``scripts/check_clock.py``
     - ``core_clk`` insertion, skew of every clock over the level's registers, and at the top
       the balance of the top's registers to each lane's
     - lane 350 ps and 80 ps, top 595 ps and 100 ps, balance 25 ps (working target)
     - DEF, SDC and SPEF of each corner
   * - ``scripts/check_offsets.py``
     - Each SRAM clock pin's offset from the mean register arrival, against its plan
     - 15 ps at SS
     - the arrival tables and ``signoff/offsets.toml``
   * - ``scripts/flat_timing.tcl``
     - Setup and hold of the whole design with the lanes' netlists and parasitics, and the worst
       paths through the lanes' pins
     - no negative slack (setup at SS, hold at SS and FF)
     - both levels' netlists and SPEF, the top's SDC of one mode
   * - ``tools/fourstate.sh``
     - Control outputs of the top in the four-state simulator after every reset is released
     - none unknown
     - the RTL, or the top's and the lane's final netlists
   * - ``tools/scan_shift.sh``
     - A random pattern shifted through every scan chain of a stitched netlist
     - every bit intact
     - the lane's, or the top's and the lane's, stitched or final netlists
   * - ``scripts/bump_sources.py``
     - The bump feed points of the top's sign-off, from the power grid's M9 straps
     - the committed points
     - the top's DEF after the power grid

Every limit is a target of the specification, and every script reads it as its default, so you
only give a limit to try a script on purpose against a tighter one.

Cells and buffers
-----------------

The SLVT share counts every standard-cell instance of the level, by the threshold suffix of its
master (``_L``, ``_R``, ``_SL``). Tap, fill and decap cells are not counted, because they hold no
logic, and SRAMs and lane instances are not standard cells. At the top only the top's own cells
count, since each lane is judged on its own layout.

The router's hold repair names every buffer that it adds ``hold`` followed by a number, at the top
of the block. The hold-buffer check takes those instances, and fails if one of them is not a
buffer or delay cell, because that would mean the naming has changed. Areas come from the kit's
LEF.

Utilization is taken at the scan-swapped database, the first with every final cell before
global placement. The core is the box around the placement rows.

Clock tree
----------

``scripts/clock_arrivals.tcl`` writes a table of the rising-edge arrival at every sink of one
level at one corner: register clock pins, SRAM clock pins, and at the top the clock pins of each
lane. Clocks are propagated and the derates of the SDC are removed, so the arrivals are nominal at
the corner (the OCV is in the sign-off slack). A lane is timed from its clock ports with ideal
drive, because the top's arrival at the lane's pins already holds the top's drive. Without a SPEF
the script estimates the parasitics from placement, which before the clock tree gives figures of
no meaning and serves only to try the script.

``scripts/check_clock.py`` reads the tables of SS and FF and judges SS. Insertion is the latest
``core_clk`` arrival at any sink, SRAMs included. Skew is the spread between the earliest and the
latest register of each clock, and the worst clock is judged. The SRAMs are scheduled sinks and
are left out of the skew. At the top, each lane's registers enter at the arrival of the lane's
pin plus their own arrival from the lane's table, so the top's figures are the total insertion
from the root and the skew across both levels.

The balance is the working target of the clock plan, which balances the top's own registers to
the lanes' registers. For each clock that reaches a lane port, it is the difference between the
mean arrival of the top's registers and the mean arrival of the lane's registers behind that
port, and the worst lane is judged against 25 ps at SS. It is not a skew. The spread across both
levels holds each lane's own spread as well (over 30 ps in every run so far), so that spread is
judged only against the 100 ps limit.

``scripts/check_offsets.py`` takes each SRAM clock pin's arrival minus the mean ``core_clk``
arrival of its level's registers, and holds it at SS within 15 ps of the offset planned in
``signoff/offsets.toml``. Every SRAM must match exactly one row of the plan, and every row must
match an SRAM. With ``--table`` it writes the table of scheduled offsets for the hand-off (sink,
path, reason, planned offset, and the achieved offset and arrival at SS and FF). The lanes' rows
are written once, because every lane instance is the same layout.

Flat timing
-----------

``scripts/flat_timing.tcl`` links the lane's netlist into the top's, keeping the hierarchy, reads
the top's SPEF and then the lane's SPEF once for each lane instance by its path, and then the
top's constraints with the clocks propagated, so that the port budgets follow the built trees as
in sign-off. It runs at one corner and in one mode (``func`` or ``shift``), so you run it four
times. It reports WNS and TNS for setup and hold, the worst paths of the whole design and the
worst paths through the lanes' pins in both directions.

The verdict is taken over the paths between registers: the lanes' own paths and those across the
lanes' pins. Setup is judged at SS and hold at both corners. Paths from and to the top's ports are
reported but left to the sign-off command, because their budgets follow the mean arrival of the
top's registers, which a flat view takes over the lanes' registers as well.

Two sets of constraints are added to the top's. In ``func`` the lanes' ingress FIFOs cross
between ``fh_clk0`` or ``fh_clk1`` and ``core_clk``, which the top's constraints never see, so
they get the lane's bound of one ``core_clk`` period and no hold check. In ``shift``, where
``scan_clk`` reaches a lane's two sides through different trees of the top, the removal checks
of the lanes' reset synchronizers are dropped. The synchronizers are outside the chains, and the
script first traces their outputs and fails unless every endpoint is a scan flop's data input,
a clock gate's enable or another synchronizer, none of which shift mode selects.

The router's Tcl can't annotate a lane instance by its path, so this script runs in OpenROAD.
OpenROAD reports about 1,300 drivers without parasitics and about 1,000 with only part of
theirs, of some 250,000, which the figures leave as estimated by the timer. A SPEF named
``none`` leaves that level unannotated and keeps the clocks ideal, which is only a trial of the
script.

Simulations
-----------

The four-state testbench (``tests/fourstate/``) runs the top's RTL with every clock at its own
period and the inputs idle at known values. Each reset is asserted at once and held for its
minimum length (:doc:`top_resets`), then released. Six ``ring_clk`` cycles later, every falling
``core_clk`` edge for 400 cycles must show known values on ``desc_ready``, ``rpt_valid``,
``pt_out_valid``, ``ring_out_data``, ``ring_out_frame`` and ``scan_out``, and on ``rpt_data``
whenever ``rpt_valid`` is high. The same testbench runs on the top's final netlist with the
lane's final netlist in every lane instance, from unknown values and with the kit's cell models.
There ``scan_out`` is not checked, because in ``func`` it shows the last flop of each chain and
four of those (a decompressor header bit and a command data bit in lanes 3 and 7) have no reset
value. It is only read in shift mode.

The scan shift testbench (``tests/scan/``) runs a stitched netlist with the kit's cell models.
``scripts/scan_chains.py`` first traces each chain from ``scan_in`` to ``scan_out`` through the
netlist, through the lane instances at the top, and gives its length and polarity. ASAP7's scan
flop has only an inverted output, so a chain of an odd number of flops inverts. The testbench
holds ``test_mode`` and ``scan_en`` high and shifts a random pattern through all chains at once.
A chain passes when every bit leaves it exactly its length later, in the traced polarity. The
lane gets ``scan_clk`` on all three clock ports. At the top only ``scan_clk`` runs, so the test
also shows that every root multiplexer selects it. The kit's models cover the RVT cells only, so
the script simulates a copy of the netlist with each cell in its RVT twin, which has the same
function, and without the fill, tap and decap cells. On the final netlists it also checks that the
flops on the chains add up to the scan flops of the netlists (run 04: 5,222 in the lane, 49,747
at the top through all eight lanes).

``make check-bumps`` writes the top's bump feed points again from the power grid and compares
them with ``signoff/prach_top_power.toml``, which the sign-off command reads, so a changed grid
can't leave the sign-off fed at points off its straps.

Running the checks
------------------

The Makefile runs these checks after the sign-off command, and CI runs the quick ones:

.. code-block:: sh

   make check-slvt check-fourstate check-scan check-floorplan
   make check-slvt-final check-clock check-offsets check-flat check-hold-buffers check-bumps
   make check-fourstate-final check-scan-final

To see a check fail, run it on the bad inputs in ``tests/cases/own_checks/``, or use the
self-test of a simulation:

.. code-block:: sh

   python3 scripts/check_slvt.py --level lane --design tests/cases/own_checks/bad_level.def
   python3 scripts/check_hold_buffers.py --level lane --design tests/cases/own_checks/bad_level.def
   python3 scripts/check_clock.py --level lane --ss tests/cases/own_checks/lane_ss_bad.csv
   python3 scripts/check_clock.py --level top --ss tests/cases/own_checks/top_ss_bad.csv \
     --lane-ss tests/cases/own_checks/lane_ss_good.csv
   python3 scripts/check_offsets.py --level lane --ss tests/cases/own_checks/lane_ss_bad.csv
   python3 scripts/bump_sources.py tests/cases/own_checks/bad_level.def --out /tmp/bumps.toml
   tools/fourstate.sh --self-test
   tools/fourstate.sh netlist --self-test
   tools/scan_shift.sh lane --self-test
   tools/scan_shift.sh top --self-test

``bad_level.def`` has half its cells in SLVT, hold buffers over a third of its area and a core
far from 53%. ``lane_ss_bad.csv`` has one register 95 ps from the others and one SRAM 35 ps from
its plan, and ``lane_ss_good.csv`` passes both clock checks. ``top_ss_bad.csv`` places the top's
``core_clk`` registers 40 ps after the lanes' registers, within the skew limit, so only the
balance fails, and ``top_ss_good.csv`` passes. ``bad_level.def`` has no M9 straps, so the bump
generator finds no place for a bump. The four-state self-tests never assert the core reset, and
the scan self-tests tie one scan input of the netlist to 0. Each
self-test passes only when its run fails.
