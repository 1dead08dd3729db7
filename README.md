# MATUTUM-PRACH

The PRACH preamble detector of the shared 5G/LTE base-station L1 accelerator, built in ASAP7 for
`core_clk` at 1,105.92 MHz (904.22 ps). It takes NR and LTE long and short formats, restricted
sets included, for four carriers and eight receive antennas, with tones from the fronthaul in
O-RAN 7.2x block floating point. It is built as two levels: the lane (`prach_lane`, one antenna:
ingress FIFO, decompressor, tone slots, Zadoff-Chu reference, correlator and in-place IFFT),
hardened once and placed eight times, and the top (`prach_top`: descriptor intake, scheduler,
combiner with eight accumulation banks, detector, report queue and the neighbor's pass-through).

![The top's final layout: lanes 0-3 in the north row and 4-7 in the south row around the spine of eight accumulation banks, with the pass-through fences at its west and east ends. Drawn by scripts/draw_floorplan.py from the final DEF (make images).](doc/images/prach_top_floorplan.png)

**Status: release 1.4 is the signed-off product.** It is release 1.3 with one more mend in the
descriptor intake: while a new occasion waits aside, a further descriptor of it or of another new
occasion no longer holds the live occasions' descriptors behind it (scheduling, Admission). Both
levels were laid out from its RTL in run 12 ([record](runs/12_intake_hold.rst)); the lane's
layout is release 1.3's byte for byte. `signoff run --release` (every check, with the release
bars and the planted fault) gave SIGNOFF PASS for the lane and the top at `aab5f06`, built from
`82da455`, each with its record compared, and a clean checkout of `82da455` rebuilt both levels byte for
byte (lane `9818a789…`, top `0afbf3bc…`). The figures below come from those runs.

**The derivative with two multipliers a lane** (`prach_lane_dual`, `prach_top_dual`) builds from
the same tree, with its own fused pass that meets its bench goal (run 10). Its levels were laid
out again from release 1.4's RTL in run 12 and are not signed off. Its section below says what is
closed and open for it.

## Releases

A release is the commit of its sign-off run, rebuilt from a clean checkout, and its run record.

| Release | RTL | Sign-off run's commit | Record's commit | Run |
|---|---|---|---|---|
| 1.0 | `af18d65` | `f9f032e` | `1d69a3a` | [06](runs/06_release.rst) |
| 1.1 | `af18d65` | `8000edf`, release runs at `079d8de` | `2907ecb` | [07](runs/07_release.rst) |
| 1.2 | `58469fc` (SRAM clock gates) | `1a0182b`, built from `b527b00` | `c86682a` | [08](runs/08_power.rst) |
| 1.3 | `bd801c4` to `4d3e358` (five faults at the ports) | lane `114ada7`; top `6d5a74c`, built from `c908d02` | `e92dc5e` | [11](runs/11_port_faults.rst) |
| 1.4 | `80c4fb4` (descriptors behind a kept descriptor) | `aab5f06`, built from `82da455` | `cc1b276` | [12](runs/12_intake_hold.rst) |

## RTL freeze and outline

The planned block's RTL was frozen at commit `af18d65` and changed three times since, for release
1.2's SRAM clock gates (`58469fc`), for release 1.3's five faults at the ports (`bd801c4` to
`4d3e358`) and for release 1.4's intake (`80c4fb4`), each with the test that failed before it. Other commits name the products' modules
and size packages and leave its synthesized netlists byte-identical. The outlines are fixed at their frozen sizes in the flow's
settings: the lane's die is 138.294 x 111.240 um around a core of 14,849 um2, 52.7% used at
placement start in releases 1.3 and 1.4 (52.9% in release 1.2, 52.7% at the freeze), and the top's die is 595.188 x 334.530 um
(1.78:1). An RTL change needs a reason from a report, a review finding or a failing test, named in
its commit; release 1.2's SRAM clock gates have the power breakdown of run 08 as theirs.

## Targets

| Target | Limit | Lane | Top | Source |
|---|---|---|---|---|
| Setup, functional mode, SS / FF | no negative slack | +49.2 / +314.2 ps | +12.4 / +202.6 ps | sign-off `slack` |
| Setup, shift mode, SS / FF | no negative slack | +6,012 / +6,349 ps | +5,449 / +6,068 ps | sign-off `slack` |
| Hold, functional mode, SS / FF | no negative slack | +27.3 / +9.8 ps | +23.7 / +6.7 ps | sign-off `slack` |
| Hold, shift mode, SS / FF | no negative slack | +27.3 / +9.8 ps | +23.7 / +6.7 ps | sign-off `slack` |
| Correlation interval, 1,024 points | at most 6,400 cycles | 6,103 | 6,103 | bench `+test=workload` |
| Synthesized cells | 1.5 x 52,000 / 1.5 x 32,000 | 20,129 | 35,382 | sign-off `size` |
| Placed cells, whole block | about 224,000 | 22,612 a lane | 244,810 (eight lanes and the top's 63,914) | sign-off `placement`, run 12 |
| Utilization at placement start, outline | 53%, frozen outline | 52.7%, 138.294 x 111.240 um | 595.188 x 334.530 um | `scripts/check_floorplan.py` |
| Channels between lanes | at most 12 um | | 9.882 / 9.882 / 10.314 um | `scripts/check_floorplan.py` |
| Static IR drop from the bumps | 1.0% / 2.0% | 0.27% VDD, 0.52% VSS | 1.54% VDD, 1.33% VSS | sign-off `ir` |
| Power, typical corner, workload run, release 1.1 (run 07) | | 26.54 mW | 285.0 mW die, 72.7 mW the top's own | sign-off `power`, run 07 |
| Power, typical corner, workload run | die at most 256 mW (aim: 10% below release 1.1) | 18.09 mW | 193.8 mW die, 49.1 mW the top's own | sign-off `power`, `scripts/power_breakdown.py` |
| DRC and LVS | clean | pass | pass | sign-off `drc`, `lvs` |
| Slew, capacitance, port buffers | Liberty and SDC limits | pass | pass | sign-off `electrical` |
| Registers on port paths | 5% of the period from their mean | pass | pass, 14.0 ps at most (`core_clk`, FF) | sign-off `clocks` |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 15 of 20 | 26 of 30, 19 of 20 | sign-off `mutants` |
| Coverage, lines / branches | 90% | 99.9% / 99.5% | 99.1% / 98.4% | sign-off `coverage` |
| `core_clk` insertion at SS | 350 ps / 595 ps | 187.7 ps | 457.8 ps | `scripts/check_clock.py` |
| Skew at SS | 80 ps / 100 ps | 23.2 ps | 45.9 ps | `scripts/check_clock.py` |
| Balance of the top's registers to the lanes' | 25 ps (working target) | | 20.4 ps | `scripts/check_clock.py` |
| Scheduled SRAM clocks, worst miss at SS | 15 ps | 10.0 ps | 4.5 ps | `scripts/check_offsets.py`, [table](doc/scheduled_offsets.rst) |
| SLVT share of cells | 25% | 4.79% | 21.98% | `scripts/check_slvt.py` |
| Hold buffers, share of cell area | 10% | 2.11% | 4.40% | `scripts/check_hold_buffers.py` |
| Flat timing across the hierarchy, between registers | no negative slack | | setup +7.5 ps at SS; hold +6.7 ps (func FF), +10.0 ps (shift FF) | `scripts/flat_timing.tcl` |
| Lane views against flat timing | view at most 2 ps optimistic | | 0.7 ps | `scripts/view_agreement.tcl` |
| Scan chains flushed, final netlists | every bit | 6 chains, 5,212 flops | 12 chains, 49,879 flops | `tools/scan_shift.sh` |
| Outputs known after reset, `scan_out` after a flush | none unknown | | RTL and final netlists | `tools/fourstate.sh` |
| Sign-off verdict, `--release` | SIGNOFF PASS | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 30 checks | `signoff run --release` |

The whole block holds 244,810 placed cells in release 1.4 (245,828 in release 1.3) against the
plan's estimate of about 224,000. As the specification gives it (section Units), the number of
complex multipliers in each lane is set to whichever of 1 and 2 brings the whole design nearest
224,000 placed cells. One gives 244,810 (release 1.4) and two about 311,000 (the derivative's lane placed at 31,075 cells with its fused pass
in run 10, 27,704 in run 09), so it stays 1.

## Closed and open

Closed in release 1.4 ([run 12](runs/12_intake_hold.rst)): descriptors held behind a descriptor
kept in intake. While a live occasion lacks descriptors, intake rejects a further descriptor of
the waiting occasion or of another new occasion at once, and keeps it only while every live
occasion has all of its descriptors. The control unit bench's `hold_new` and `hold_waiting` fail
on release 1.3's RTL and pass now. No ECO or metal-change script of an earlier layout stands
outside the flow: the ECO is the flow's own scripted stage, which runs on every layout.

Closed in release 1.3 ([run 11](runs/11_port_faults.rst)): the five faults at the ports, each
with a unit-bench test that fails on release 1.2's RTL, the documents' gaps that a reader
verifying the block from them had to guess at (interface, scheduling, registers and resets), the
interface's fuller rule for a burst into the ingress FIFO, and the project's flat timing check,
which now runs in OpenSTA and fails on any driver without its wires. The ECO stage gives a buffer
back to every input port that meets logic directly.

Closed in release 1.2 ([run 08](runs/08_power.rst)): the power breakdown asked for by the die's
285 mW, by class and by unit (`make power-breakdown`), and its main cause, the SRAMs' clock pins,
which drew 119 mW because every macro was clocked in every cycle. Each SRAM wrapper now gates
its macro's clock with its enable, and the die draws 193.2 mW (a lane 18.00 mW, the top's own
cells and SRAMs 49.3 mW), 32% below release 1.1 and within the aim of 256 mW. The top's
`core_clk` insertion is back at 439.3 ps, and on this layout every functional input meets hold
in capture, so the four capture masks of release 1.1 are no longer needed.

Closed in release 1.1 ([run 07](runs/07_release.rst)): the `resets` run's failure in the
four-state simulator, whose cause was a testbench check that read the lanes too late while the
other group's check held the ring (corrected, and shown failing on a planted fault in both
simulators), every testbench run in both simulators (`make bench-fourstate` in `make checks`
and CI), a check that the registers the core reset clears are
known after it, answers to every mutant survivor, and the capture masks for the test engineer.

Closed after release 1.1: the sign-off configurations' bench lists are held to
`tests/run_bench.sh` (`make check-bench-lists`), and the report checker's `complete` flag no
longer races, so both simulators write the same bench lines; `make bench-simulators`, which
now takes the place of `make bench-fourstate` in `make checks`, fails where they differ.

Closed in release 1.0: the top's static IR drop (3.35% before M7 straps were added over each
lane, [run 05](runs/05_closure.rst)), the outlines fixed as numbers, the ingress port's overflow
specified and driven in the bench (the lane's last non-equivalent mutant survivor is caught),
`scan_out` checked after flushing every chain, the floorplan checked at both levels, and the
hand-off views built by `make handoff` and compared with flat timing.

Open, with their reasons:

- The 25 ps working target of the clock plan is met only as a balance of mean arrivals
  (20.4 ps, 16.1 ps in release 1.3). The spread across both levels is 45.9 ps at the top and
  23.2 ps in a lane. Three attempts ([run 04](runs/04_freeze.rst)) did not bring it to 25 ps.
- Hold in capture is not held by design. Capture is not timed by the sign-off, and the project's
  flat timing in shift mode times every scan flop's functional input: on release 1.4 all meet
  hold (+21.9 ps at FF), on release 1.1 four overflow-synchronizer first stages missed by up to
  -13.1 ps, because the fronthaul trees are not balanced to `core_clk` at the lanes' pins. A
  later layout can miss again, and the [integration notes](doc/integration.rst) (section
  Capture) tell the test engineer to read each release's flat timing.
- The die's power, 193.8 mW in releases 1.3 and 1.4 (193.2 mW in release 1.2), is 40 mW over the
  specification's estimate of 154 mW. Of release 1.2's 193.2 mW,
  81.6 mW is the SRAMs' fixed share, 28.1 mW the SRAMs' clock pins in cycles with an access
  (the scratch banks, 56% of cycles), 18.9 mW the pass-through, whose data toggle whether valid
  or not, as its interface specifies, and 15.7 mW the clock trees, the top's sized by the balance
  above. None of these was changed in release 1.2.
- `scripts/ir_breakdown.py` reads VSS up to 30% low against the sign-off IR step, over its own
  15% tolerance, so its VSS split is indicative only.
- The mutant checks leave seven survivors in the lane's draw and five in the top's, within the
  bar (run 12). None is caught by the sign-off bench. Three are caught by unit benches (two of the
  lane's by the decompressor's, the top's control survivor by the control unit bench), two are
  proved equal to the design by the equivalence checker, one fails the four-state reset run, and
  six rest on written arguments in the
  [design review](doc/design_review.rst), because the checker gave no verdict, found a
  difference only outside the specified inputs, or can't compare the SRAM pins where they
  differ.
- The four-state reset run can't show a lost reset of the engine sequencer's `read_single`
  (lane draw 103 of runs 11 and 12), because the RTL decodes its idle state from unknown values.

## The derivative with two multipliers a lane

The derivative is the same detector with two complex multipliers in each lane
(`CMUL_PER_LANE` = 2, from `rtl/dual/prach_size_pkg.sv`), for integrators who need the
faster correlation. Its function, ports, clocks, modes, resets, 40 SRAMs, port budgets and targets
are the planned block's, and its bench goal is 5,400 cycles a 1,024-point correlation. Its levels
are `prach_lane_dual` and `prach_top_dual`, and every view of them (netlist module, LEF macro, GDS
structure, Liberty cell) carries that name, so both products can stand in one chip library.
Its 1,024-point correlations fuse the correlation with IFFT stage 1 and keep both outcomes of
stage 1's halving (specification, section Throughput, Fused pass), so it keeps its own engine,
IFFT control, multiplier, tone slots and lane control in `rtl/dual`, which its design files list
in place of the planned ones. `make handoff-dual` builds its hand-off views, `make signoff-dual`
its sign-off, and `make checks-dual` its project checks. Its figures below come from run 10
([record](runs/10_fused_pass.rst)), layouts and sign-off runs of the RTL of `1542abd`. Run 12
laid both levels out again from release 1.4's RTL, which the derivative shares (its lane control in
`rtl/dual` with release 1.3's mends included), in a clean checkout of `82da455`: the router gives
the lane +34.2 ps setup and +9.7 ps hold, and the top +5.7 ps and +5.7 ps, with no overflow and
no routing violation. Those layouts are not signed off, so the sign-off figures
below are of run 10's layouts, without the mends.

**RTL.** The derivative's RTL was frozen at `70cd136` (run 09) and changed once since, for the
exact fused pass (`1542abd`), because the goals check of run 09 measured 5,632 cycles and the
schedule's review had found the pass. Its outlines are fixed in `flow/lane_dual/settings.tcl` and
`flow/top_dual/settings.tcl`, and the locked limits hold them as goals: the lane's die is
144.342 x 115.560 um around a core of 142.182 x 113.400 um, now 55.8% used at placement start
(53.0% before the pass), and the top's die is 619.380 x 343.170 um (1.80:1).

| Target | Limit | Lane | Top | Source |
|---|---|---|---|---|
| Correlation interval, 1,024 points | at most 5,400 cycles | 5,375 | 5,375 | bench `+test=workload`, sign-off `goals` |
| Setup, functional mode, SS / FF | no negative slack | +32.3 / +309.0 ps | +7.2 / +201.9 ps | sign-off `slack` |
| Setup, shift mode, SS | no negative slack | +5,967 ps | +904 ps | sign-off `slack` |
| Hold, functional / shift mode, FF | no negative slack | +10.0 / +10.0 ps | +7.0 / +7.0 ps | sign-off `slack` |
| Synthesized cells | 1.5 x 62,000 / 1.5 x 32,000 | 27,675 | 34,376 | sign-off `size` |
| Static IR drop from the bumps | 1.0% / 2.0% | 0.77% VDD, 0.31% VSS | 1.65% VDD, 1.36% VSS | sign-off `ir` |
| Power, typical corner, workload run | | 20.81 mW | 216.5 mW die | sign-off `power` |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 15 of 20 | 26 of 30, 20 of 20 | sign-off `mutants` |
| Coverage, lines / branches | 90% | 99.8% / 99.6% | 99.2% / 98.5% | sign-off `coverage` |
| DRC and LVS | clean | pass | pass | sign-off `drc`, `lvs` |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 28 checks (run with `--record`) | SIGNOFF FAIL, 29 passed; only `record` failed, since `runs/signoff.csv` holds no row of the top yet | `signoff run` |
| Utilization at placement start | 53% (plan) | 55.8% | 71.2% | floorplan stage, `make check-floorplan-dual` |
| SLVT share of cells | 25% | 4.86% | 21.98% | `scripts/check_slvt.py` |
| Hold buffers, share of cell area | 10% | 2.10% | 5.23% | `scripts/check_hold_buffers.py` |
| `core_clk` insertion at SS | 350 ps / 595 ps | 221.0 ps | 469.2 ps | `scripts/check_clock.py` |
| Skew at SS | 80 ps / 100 ps | 13.9 ps | 55.6 ps | `scripts/check_clock.py` |
| Balance of the top's registers to the lanes' | 25 ps (working target) | | 25.3 ps (missed) | `scripts/check_clock.py` |
| Scheduled SRAM clocks, worst miss at SS | 15 ps | 8.5 ps | 4.7 ps | `scripts/check_offsets.py` |
| Flat timing across the hierarchy, between registers | no negative slack | | setup +10.7 ps (func SS); hold +7.4 ps (func and shift FF) | `scripts/flat_timing.tcl` |
| Scan chains flushed, outputs known after reset | every bit, none unknown | pass | pass | `tools/scan_shift.sh`, `tools/fourstate.sh` |
| Each top holds only its own product's lanes | DEF, netlist, GDS, LEF, Liberty | | pass, both products | `scripts/check_product_levels.py` |
| Planned block rebuilt from this tree | release 1.2's netlists and final DEFs | equal | equal | run 10, from `996dfa8` |

Closed for the derivative: the bench goal, with the exact fused pass (5,375 cycles, measured
phase by phase as budgeted), its own outlines held as locked goals (DV-2), its names in every view
and the check that its top holds only its own lanes (DV-3), the planned lane's pin sides and order
(DV-4), both levels through the flow to GDS with no overflow and no routing violation, and the top's
congestion map.

Open for the derivative, with their reasons:

- The top is not signed off. Its first whole run (run 10, 3 h 20 min) passed 29 checks, the
  lane's level check among them, and failed only `record`, because `runs/signoff.csv` holds no
  row of the top yet: a whole run with `--record` is the next step. The lane passed whole with
  `--record` (SIGNOFF PASS, 28 checks) after a first whole run that failed only its record
  check, whose figures had moved with the pass, so its record check is still to be shown in a
  later whole run.
- The balance of the top's registers to the lanes' is 25.3 ps against the working target of 25
  ps, and the top's `core_clk` skew is 55.6 ps (46.6 ps in release 1.2). Part of the closure.
- The lane's drop on VDD doubled to 0.77% (limit 1%); its cause was not studied.
- The mutant survivors of the top's draw are listed in run 10 with their answers as far as given.
- The derivative's release runs (`--release`), its power breakdown by unit and its view agreement
  were not run.
- The testbench instantiates `prach_top`, so the derivative's bench list adds an adapter of that
  name (`tests/dual/prach_top.sv`) that holds `prach_top_dual` as `dut`; the design stands in the
  bench as `dut.dut`.
- The floorplan check of the derivative's top needs a routed lane's abstract, so it runs in
  `make checks-dual` and not in CI.

## Building and testing

You need the sign-off command `signoff`, Verilator, OpenROAD, OpenSTA and KLayout, Python 3.11
or later with NumPy and pytest, and the team's synthesis, layout, simulation and equivalence
tools, which [tools/](tools/README.rst) names with their versions and the steps they run.

The test command, which CI runs, is:

    make ci

It runs the model's tests, the unit benches, the sign-off command's lock, design, bench,
coverage and mutant checks on both levels, the lane's flow through stitched placement with its
equivalence check, early sign-off of both levels, the floorplan check, and the quick project
checks (SLVT share, the four-state reset run, every testbench run in the four-state simulator,
the scan shift run through every lane chain, the check that the sign-off configurations run the
bench of `tests/run_bench.sh`, and each check's run on its bad input). `make signoff` rebuilds every level from a clean checkout
to GDS and the hand-off views, runs the whole sign-off of both levels and then `make checks`.
`make handoff` builds the views alone, and `make power-breakdown`, part of `make checks`, splits
each level's sign-off power by class and by unit. For the derivative, CI adds the sign-off
command's lock, design, bench, coverage and mutant checks of both its levels, its lane's flow
through stitched placement with its equivalence proof, early sign-off of both its levels, the
floorplan check of its placed lane, and its quick project checks (`make checks-dual-ci`). The
floorplan check of its top needs a routed lane's abstract and runs in `make checks-dual`.
`make signoff-dual` signs off both derivative levels and then runs `make checks-dual`. Build
output goes to `build/`. A fresh clone of `4f72fd5` passed `.ci/run` with an empty HOME in 3,454 s (58 minutes), while
other runs shared the machine; later commits change documents, pictures and the record file, none of which CI runs. The aim of about 40 minutes
for both products is not shown.

## Documents

The specification, interface, scheduling rules, registers, resets, integration notes and the
design review table are in [doc/](doc/index.rst). The runs that decided the flow are recorded in
[runs/](runs/README.rst). The list of open misses is `tb/pending`, the project's copy of the
locked list. Its one locked row `*` may be narrowed to named items (run 09 wrongly said the list
could not take the derivative's); no item is named, since the derivative's bench goal is now met,
and the open items are listed in this README and in run 10.
