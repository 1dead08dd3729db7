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
     - Outline, lane utilization at placement start (standard cells, taps and SRAMs over the
       core), and the floorplan, pin, layer and scan targets of each level
     - frozen outlines, utilization 50% to 56%, channels 12 um
     - a level's placed or final DEF, its earlier stages and its flow settings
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
     - every driver with a net annotated, no negative slack (setup at SS, hold at SS and FF)
     - both levels' netlists and SPEF, the top's SDC of one mode
   * - ``tools/fourstate.sh``
     - Control outputs of the top in the four-state simulator after every reset is released, and
       in a netlist ``scan_out`` while every chain is flushed and after a second reset
     - none unknown, every flushed bit as shifted in
     - the RTL, or the top's and the lane's final netlists
   * - ``tools/scan_shift.sh``
     - A random pattern shifted through every scan chain of a stitched netlist
     - every bit intact
     - the lane's, or the top's and the lane's, stitched or final netlists
   * - ``scripts/check_bench_lists.py``
     - The bench runs and sources of each level's design description, which the sign-off
       command reads, against those of ``tests/run_bench.sh``
     - the same runs in the same order, every source listed, one size package
     - ``design.json``, ``designs/*.json``, ``tests/run_bench.sh``
   * - ``scripts/check_product_levels.py``
     - The lanes that a product's top holds in its final DEF, netlist and GDS, and the names of
       the lane's abstract and timing views
     - eight of the product's own lanes, none of the other product's
     - the top's final DEF, netlist and GDS, the lane's LEF and Liberty views
   * - ``scripts/power_breakdown.py``
     - Power of a level by class and by unit, from the sign-off command's power figures and its
       table of instances (a report, not a target)
     - classes add up to the sign-off total within 0.2%
     - the level's sign-off folder, final netlist and sign-off configuration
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

Floorplan
---------

``scripts/check_floorplan.py`` holds a level's layout to the Floorplan section of
:doc:`specification`. It judges the DEF that you give it (by default the level's detailed
placement) and the earlier stages in the level's build folder, not the flow scripts. Of the flow
settings it reads only the keep-outs, the lane's pin order and chains, and it holds the outline
and the signal layers that they name to the same targets.

Both dies must equal the outlines frozen at RTL freeze to the database unit: 138.294 x 111.240 um
for the lane and 595.188 x 334.530 um for the top. The derivative's lane and top are held to
144.342 x 115.560 um and 619.380 x 343.170 um. Its settings files source the planned levels' and
then set their own outline, and the check reads them as the flow does, each later line
overriding the sourced value.

Utilization at placement start is taken at the scan-swapped database, the first with every final
cell before global placement: the area of every standard cell, tap and SRAM over the core, which
is the box around the placement rows. The floorplan script logs an estimate of the same figure
from the netlist, with the taps counted from the row length, and only the check's figure is
judged. The specification's 53% is held within 50% to 56%. With the outline frozen the figure
moves only with the netlist, and three points either way is about 12% of the lane's standard-cell
area, because the SRAMs fill a fixed 28% of the core. A netlist that moves further no longer fits
the outline that it was frozen for.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Item
     - Lane
     - Top
   * - Macros
     - four SRAMs fixed, upright and flush with the outer (north) edge, pins toward the middle
     - lanes 0-3 west to east in the north row in R0 (``N`` in the DEF), lanes 4-7 below them in
       MX (``FS``), channels in a row over 0 and at most 12 um, outline 1.75 to 1.85:1; eight
       banks in one row in the spine, pairs 0-1 to 6-7 facing across a shared column at their
       lane's column
   * - Keep-outs
     - no row piece or cell in an SRAM's halo
     - no row piece over a lane or in a bank's halo
   * - Pass-through
     -
     - each stage's 513 flops in one fence that reaches at most 100 um from its edge, inside the
       spine and off the bank row, and as placed within 100 um of their edge on no lane or bank
   * - Ports
     - every signal pin on the inner (south) edge on M5, in the order of the settings, with
       ``core_clk`` at the centre; supply pins on M6
     - by edge as in the specification's port table, north and south on M7, west and east on a
       horizontal layer up to M7, each lane's tone ports over its column, ``core_clk`` and the
       fronthaul clocks at the central channel; supply pins on M9
   * - Layers
     - signal and supply wiring up to M6
     - signal wiring up to M7, supply wiring on M8 and M9
   * - Scan chains
     - traced on the stitched placement, each from its port through single scan flops on its
       clock root to its port, every scan flop in one chain
     - traced by the scan shift run

Detailed placement drops the pass-through fences, so the fences are read from the stitched
placement when the DEF has none. Hold repair later puts buffers into the lane's chains, so the
chains are always traced on the stitched placement, and the final netlist's chains are judged by
the scan shift run. A placed DEF has no signal wiring, and then only the settings hold the signal
layers. On a final DEF you give ``--routed``, so that a DEF without signal wiring fails.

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
match an SRAM. ``scripts/offset_slack.tcl`` times each level on its routed database, one corner
a session, and writes for each SRAM the worst setup and hold of the paths out of it, into it and
around its own loop. ``make offset-table`` then writes the table of scheduled offsets for the
hand-off (sink, path, reason, planned offset, the achieved offset and arrival at SS and FF, and
the slack that each offset buys and spends), and ``make check-offsets`` fails when the committed
``doc/scheduled_offsets.rst`` differs from it. The lanes' rows are written once, because every
lane instance is the same layout.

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
top's registers, which a flat view takes over the lanes' registers as well. In ``shift``
``scan_en`` holds every scan flop on its scan input, so the functional D inputs of the scan
flops are left out of the verdict and their worst hold is printed apart. A capture mode, which
the specification does not define, would clock them (run 05: -13.1 ps at FF on the lanes'
overflow synchronizers).

``scripts/view_agreement.tcl`` times the top at SS and FF in both modes twice, flat with the
lane's netlist and SPEF and with the lane's timing view, and compares the worst slack of each
group of paths (the top's own, top to lane, lane to top, lane to lane, inputs and outputs). On
the paths across a lane's pins the view may be at most 2 ps more optimistic than flat timing.
It runs in OpenSTA (``make view-agreement``), and ``make view-agreement-self-test`` shows it
failing on an optimistic table.

Two sets of constraints are added to the top's. In ``func`` the lanes' ingress FIFOs cross
between ``fh_clk0`` or ``fh_clk1`` and ``core_clk``, which the top's constraints never see, so
they get the lane's bound of one ``core_clk`` period and no hold check. In ``shift``, where
``scan_clk`` reaches a lane's two sides through different trees of the top, the removal checks
of the lanes' reset synchronizers are dropped. The synchronizers are outside the chains, and the
script first traces their outputs and fails unless every endpoint is a scan flop's data input,
a clock gate's enable or another synchronizer, none of which shift mode selects.

Both scripts time the design in OpenSTA. With the hierarchy kept, OpenROAD files the top's
parasitics of a net that reaches a lane's pin under another net than the one it times, so every
such net, on the clock, data and scan pins of the lanes alike, would be timed without its wires.
The router's Tcl finds no lane instance by its path, whose name holds brackets and dots.

Once the SPEF are read, both scripts fail when a driver has no parasitics or only part of them,
and list each such driver with the loads that it reaches without a wire. A driver without a net
or without a load has no wire to annotate and is only listed (the unused carry and sum outputs of
the adders). A SPEF named ``none`` leaves that level unannotated, skips this test and keeps the
clocks ideal, which is only a trial of the flat timing script.

Simulations
-----------

The four-state testbench (``tests/fourstate/``) runs the top's RTL with every clock at its own
period and the inputs idle at known values. Each reset is asserted at once and held for its
minimum length (:doc:`top_resets`), then released. Six ``ring_clk`` cycles later, every falling
``core_clk`` edge for 400 cycles must show known values on ``desc_ready``, ``rpt_valid``,
``pt_out_valid``, ``ring_out_data``, ``ring_out_frame`` and ``scan_out``, and on ``rpt_data``
whenever ``rpt_valid`` is high. The RTL has no scan chains and ties ``scan_out`` to 0.

The same testbench runs on the top's final netlist with the lane's final netlist in every lane
instance, from unknown values and with the kit's cell models. In ``func`` each bit of ``scan_out``
shows the last flop of a chain, and some of those flops hold data that no reset clears, so
``scan_out`` is left out of the first 400 cycles and checked in shift mode instead. The testbench
raises ``test_mode`` and ``scan_en`` while ``scan_clk`` is low and shifts a random pattern through
all twelve chains for the longest chain's length plus 64 cycles. From exactly its length on, each
chain's ``scan_out`` must carry the pattern in the chain's polarity, which
``scripts/scan_chains.py`` first traces from the netlists. The testbench then returns to ``func``,
asserts every reset again for its minimum length and checks all the outputs above, ``scan_out``
included, for another 400 cycles. The script ends by naming the outputs that the run checked.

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

The testbench of the top (``tb/``) runs in Verilator in the sign-off command, and
``make bench-fourstate`` runs every run of ``tests/run_bench.sh`` in the four-state simulator as
well, judged in the same way: the last line of the bench's output must be ``BENCH PASS``, with
no ``BENCH FAIL`` line and no error or failed assertion of the simulator, and a crash, a missing
simulator or a run past ``BENCH_TIMEOUT`` (600 s) fails. The ``reset_lengths`` run starts the
design from random register values in both simulators, and every other run starts the
four-state simulator from unknown values. A run that fails under a key of the list that
``BENCH_PENDING`` names (``bench-fourstate/TEST``) is reported as pending and does not fail the
target, and a listed run that passes fails it, so that a row can't outlive its fault. The
targets name no list, so every failure counts. ``make bench-simulators`` runs both simulators
and ends with a table of both verdicts for each test. A test that fails in either simulator
fails it, and so does a test whose bench lines (the time-stamped messages, the verdict and the
figures) differ between the two logs, since a bench free of races and unknown values writes the
same lines in both. ``make checks`` runs ``make bench-simulators``, and CI runs
``make bench-fourstate`` alone, because the Verilator build takes about 17 minutes.
``BENCH_TESTS`` selects tests by name, and a name that the bench does not have fails.

The report checker's ``complete`` flag, which the tests wait on, is sampled at the falling edge
of ``core_clk``. Sampled at the rising edge, it read the count of open roots in the same edge at
which the checker lowers it, so the four-state simulator saw the last summary one cycle later
than Verilator, and the later steps of a test moved by a cycle. Run on that bench (the
testbench of commit ``9fff322``), ``make bench-simulators BENCH_TESTS="long_basic resets"``
passed both verdicts and failed on the logs::

   run_bench: long_basic       PASS       PASS       differs
       <    26965.9 ns bench: all expected reports received at core cycle 29721
       >    26966.8 ns bench: all expected reports received at core cycle 29722
   run_bench: 4 runs, 0 failed, 0 pending, 2 tests whose logs differ, 1227.9 s in all

With the sampler at the falling edge, every line of all eleven runs is the same in both
simulators.

Each driver of the testbench (descriptors, reports ready, pass-through and each fronthaul
group) draws from its own random source, seeded from the run's seed and the driver. The
drivers on one clock draw in the same time step, and the order in which a simulator runs them
is free, so with one shared source the two simulators drove different values.

The sign-off command runs the bench from each level's design description (``design.json`` and
``designs/prach_lane.json``), which repeat the runs of ``tests/run_bench.sh`` as the bench's
``plusargs``. ``scripts/check_bench_lists.py`` (``make check-bench-lists``, in ``make checks`` and
CI) fails where a description's runs differ from the script's in any run or in their order,
where its design and bench files leave out a source under ``rtl/`` or a bench file of ``tb/``,
or where it names a file that does not exist. Each description must list exactly one size
package, ``rtl/common/prach_size_pkg.sv`` for the planned block or ``rtl/dual/prach_size_pkg.sv``
for the derivative. The cell and SRAM models of ``tb/models/`` are
left out, because the sign-off command brings the kit's own. It fails on
``tests/cases/own_checks/bench_lists_bad.json``, which lacks a run, changes another and leaves
out sources.

``make check-bumps`` writes the top's bump feed points again from the power grid and compares
them with ``signoff/prach_top_power.toml``, which the sign-off command reads, so a changed grid
can't leave the sign-off fed at points off its straps.

Power breakdown
---------------

``scripts/power_breakdown.py`` (``make power-breakdown``, in ``make checks``) splits the power
that the sign-off command measured on the workload run into classes and units. It reads the
command's figures, its table of instances and the activity that the power was computed with,
and writes ``build/checks/power_lane.rst`` and ``power_top.rst``.

- The SRAMs' fixed share is the configuration's ``macro_mw`` for each macro. Their clock pins
  take the clock pin's energy per transition in the macro's Liberty times the pin's transitions,
  and the rest of their internal, switching and leakage power is the other pins and leakage.
- A register's clock pin takes the internal energy per clock transition of its cell, measured on
  the registers of that cell whose data and outputs never toggle in the workload. Cells without
  such a register take the figure of the same cell at another threshold. The figure is an
  estimate, since the scan input's share is left in it.
- Cells that the layout adds are classed by the names that the flow gives them: ``clkbuf_`` and
  the SRAM branches' delay cells are the clock tree, ``hold`` the hold buffers, ``rebuffer``,
  ``load_slew`` and ``max_length`` the repeaters on long nets, ``input`` and ``output`` the
  port buffers. Clock gates and registers are classed by their cells, and everything else is
  combinational logic.
- Units are those of ``scripts/unit_cells.py``. A cell without a unit in its name joins the unit
  whose registers it drives, as at synthesis, and the cells that the layout adds are also listed
  by the unit that they serve.
- At the top, the lanes are the top's macro figure less its SRAMs, and it must equal eight times
  the lane's own run within 0.2% when ``--lane-report`` is given.

The classes must add up to the command's total within 0.2%, or the script fails, and it fails on
an unread line of the activity, a row of the table whose parts do not add up, or an instance
that the netlist does not hold. ``tests/cases/own_checks/power_case`` is a two-cell lane that
passes, and ``make check-self-test`` runs it again with its sign-off total changed, which must
fail.

Both products
-------------

Every check also runs on the derivative with two multipliers a lane. Its targets end in
``-dual`` (``make check-clock-dual``), read its levels ``lane_dual`` and ``top_dual`` in
``build/flow`` and write into ``build/checks_dual``. The scripts take the derivative's level
names (``--level top_dual``) and hold them to the limits of the planned level of the same kind.
The simulation and equivalence scripts in ``tools/`` and the bench read the design files, the
defines and the module names from the design description that ``CHECK_DESIGN`` (for the bench
``BENCH_DESIGN``) names, ``designs/prach_top_dual.json`` for the derivative and ``design.json``
by default. ``make checks-dual`` runs every check of the derivative after its sign-off, and
``make checks-dual-ci`` runs the quick ones in CI.

Two checks compare a table with a committed page. The derivative's scheduled offsets are compared
with ``doc/scheduled_offsets_dual.rst``, and its unit sizes with a table in :doc:`specification`
marked ``make unit-sizes-dual``, once these are committed. Until then the targets write the
tables into ``build/checks_dual`` and say that nothing was compared.

``scripts/check_product_levels.py`` (``make check-product-levels``) shows that each product's top
holds its own lanes and never the other product's, which the design review asked for (finding
DV-3). In the top's final DEF exactly eight components are the product's lane, and no component
is another module of the project. In the final netlist the top's module holds eight instances of
the lane and the other product's modules neither appear nor are defined. In the GDS the top cell
is the product's top alone, the lane's structure is referenced eight times and only from it, and
no structure has the other product's names. The lane's LEF holds one macro and each of its three
Liberty views one cell, all named after the lane. The script reads the views that ``make handoff``
and ``make handoff-dual`` build and has no prerequisites, so that it never rebuilds a released
layout. It runs on both products, so it is part of ``make checks-dual`` and not of ``make
checks``, which runs on a checkout that builds the planned block alone.

``make check-self-test`` writes small views of both products with
``tests/cases/own_checks/product_levels_cases.py``. The check must pass on the two good cases and
fail on each bad one: a derivative top with one planned lane in its DEF, its netlist or its GDS, a
derivative lane whose abstract or typical timing view is named ``prach_lane``, a derivative top
whose DEF has no components, and a planned top with one derivative lane in its DEF.

Running the checks
------------------

The Makefile runs these checks after the sign-off command, and CI runs the quick ones:

.. code-block:: sh

   make check-slvt check-fourstate check-scan check-floorplan
   make check-slvt-final check-clock check-offsets check-flat check-hold-buffers check-bumps
   make check-floorplan-top check-floorplan-final
   make check-fourstate-final check-scan-final
   make bench-fourstate bench-simulators check-bench-lists
   make power-breakdown
   make checks-dual check-product-levels

To see a check fail, run it on the bad inputs in ``tests/cases/own_checks/``, or use the
self-test of a simulation:

.. code-block:: sh

   python3 scripts/check_slvt.py --level lane --design tests/cases/own_checks/bad_level.def
   python3 scripts/check_hold_buffers.py --level lane --design tests/cases/own_checks/bad_level.def
   python3 scripts/check_bench_lists.py tests/cases/own_checks/bench_lists_bad.json
   python3 scripts/check_clock.py --level lane --ss tests/cases/own_checks/lane_ss_bad.csv
   python3 scripts/check_clock.py --level top --ss tests/cases/own_checks/top_ss_bad.csv \
     --lane-ss tests/cases/own_checks/lane_ss_good.csv
   python3 scripts/check_offsets.py --level lane --ss tests/cases/own_checks/lane_ss_bad.csv
   python3 scripts/bump_sources.py tests/cases/own_checks/bad_level.def --out /tmp/bumps.toml
   tools/fourstate.sh --self-test
   tools/fourstate.sh netlist --self-test
   tools/fourstate.sh netlist --flush-self-test
   tools/scan_shift.sh lane --self-test
   tools/scan_shift.sh top --self-test

``bad_level.def`` has half its cells in SLVT, hold buffers over a third of its area and a core
far from 53%. ``lane_ss_bad.csv`` has one register 95 ps from the others and one SRAM 35 ps from
its plan, and ``lane_ss_good.csv`` passes both clock checks. ``top_ss_bad.csv`` places the top's
``core_clk`` registers 40 ps after the lanes' registers, within the skew limit, so only the
balance fails, and ``top_ss_good.csv`` passes. ``bad_level.def`` has no M9 straps, so the bump
generator finds no place for a bump. The four-state self-tests never assert the core reset. The
flush self-test ties the scan input of the last flop of the lane's chain 0 to an unknown value,
so the flush must fail on the top's two chains through that lane chain, while the first 400
cycles pass. The scan self-tests tie one scan input of the netlist to 0. Each self-test passes
only when its run fails.

``make check-self-test`` runs the four-state testbench on a test name that it does not have,
with a pending row for a run that passes, and on a copy of ``tests/cases/long_basic`` whose
first expected detection has its metric raised by one. Each must fail, the last with
``BENCH FAIL reports: unexpected detection 0190800c05600037``.

``make check-self-test`` also writes the floorplan check's cases with
``tests/cases/own_checks/floorplan_cases.py``: a small top that passes, nine tops with one fault
each, and six lane cases made from the placed lane, each with one stage changed or left out.
Every bad case must fail with the fault line that the target names.
