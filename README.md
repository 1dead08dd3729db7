# MATUTUM-PRACH

The PRACH preamble detector of the shared 5G/LTE base-station L1 accelerator, built in ASAP7 for
`core_clk` at 1,105.92 MHz (904.22 ps). It takes NR and LTE long and short formats, restricted
sets included, for four carriers and eight receive antennas, with tones from the fronthaul in
O-RAN 7.2x block floating point. It is built as two levels: the lane (`prach_lane`, one antenna:
ingress FIFO, decompressor, tone slots, Zadoff-Chu reference, correlator and in-place IFFT),
hardened once and placed eight times, and the top (`prach_top`: descriptor intake, scheduler,
combiner with eight accumulation banks, detector, report queue and the neighbor's pass-through).

![The top after routing: eight lanes in two rows around the spine of accumulation banks](doc/images/top_layout.png)

**Status: not signed off.** Both levels are routed to GDS from the frozen RTL with no router
violations, and each has had a whole sign-off run with extracted parasitics in both modes at the
slow, typical and fast corners. The lane's run is SIGNOFF PASS. The top's run is SIGNOFF OPEN:
28 checks pass, and `ir` is open in `signoff/pending` with a static drop of 3.35% on VDD and
2.85% on VSS against the top's 2.0%. Figures come from the layouts built at commit `d660341`,
run 04 in [runs/](runs/README.rst).

## RTL freeze

The RTL is frozen at commit `af18d65`, the rewrite of the lane control's tag table that let the
mutant check run. At 53% utilization at placement start (52.7% in run 04) the lane's die is
138.294 x 111.240 um around a core of 14,849 um2, and the top's die is 595.188 x 334.530 um
(1.78:1). From here an RTL change needs a reason from a report, a review finding or a failing
test, named in its commit.

## Targets

| Target | Limit | Lane | Top | Source |
|---|---|---|---|---|
| Setup at SS, both modes | no negative slack | +40.0 ps | +8.9 ps | sign-off `slack` |
| Hold at SS and FF, both modes | no negative slack | +7.0 ps | +8.6 ps | sign-off `slack` |
| Correlation interval, 1,024 points | at most 6,400 cycles | 6,103 | 6,103 | bench `+test=workload` |
| Synthesized cells | 1.5 x 52,000 / 1.5 x 32,000 | 20,143 | 34,843 | sign-off `size` |
| Static IR drop from the bumps | 1.0% / 2.0% | 0.56% | **3.35% VDD, 2.85% VSS** | sign-off `ir` |
| Power, typical corner, workload run | | 26.75 mW | 286 mW, lanes included | sign-off `power` |
| DRC and LVS | clean | pass | pass | sign-off `drc`, `lvs` |
| Slew, capacitance, port buffers | Liberty and SDC limits | pass | pass | sign-off `electrical` |
| Registers on port paths | 5% of the period from their mean | pass | pass | sign-off `clocks` |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 16 of 20 | 26 of 30, 20 of 20 | sign-off `mutants` |
| Coverage, lines / branches | 90% | 99.9% / 99.5% | 99.3% / 98.6% | sign-off `coverage` |
| `core_clk` insertion at SS | 350 ps / 595 ps | 207.8 ps | 444.8 ps | `scripts/check_clock.py` |
| Skew at SS | 80 ps / 100 ps | 42.4 ps | 51.4 ps | `scripts/check_clock.py` |
| Balance of the top's registers to the lanes' | 25 ps (working target) | | 18.3 ps | `scripts/check_clock.py` |
| Scheduled SRAM clocks, worst miss at SS | 15 ps | 7.2 ps | 7.6 ps | `scripts/check_offsets.py`, [table](doc/scheduled_offsets.rst) |
| SLVT share of cells | 25% | 5.0% | 22.0% | `scripts/check_slvt.py` |
| Hold buffers, share of cell area | 10% | 3.2% | 4.3% | `scripts/check_hold_buffers.py` |
| Lane utilization at placement start | 53% | 52.7% | | `scripts/check_floorplan.py` |
| Flat timing across the hierarchy, paths between registers | no negative slack | pass: setup +14.9 ps at SS, hold +7.9 ps at worst (shift FF) | | `scripts/flat_timing.tcl` |
| Scan chains flushed, final netlists | every bit | 6 chains, 5,222 flops | 12 chains, 49,747 flops | `tools/scan_shift.sh` |
| Control outputs known after reset | none unknown | | RTL and final netlists | `tools/fourstate.sh` |

Open items:

- The top's static IR drop, in `signoff/pending`. Sign-off draws each lane's whole 38 mA at one
  node at the lane's centre, where the drop peaks at 23.5 mV. The top's own cells see at most
  12.7 mV (1.8%). The specification splits the 3% between the levels at the lanes' M6 pins, over
  which a lane's current spreads, and no own check of that split has been written, so the
  item stays open.
- The 25 ps working target of the clock plan is met as a balance of mean arrivals (18.3 ps). The
  spread across both levels is 51.4 ps: three attempts ([run 04](runs/04_freeze.rst)) did not
  bring it to 25 ps, and a lane alone spans 42.4 ps.
- The mutant check leaves one lane mutant that is not equivalent and not caught (the FIFO's
  synchronized read-pointer bit 0 stuck at 0), within the bar; it shows only above the
  admissible arrival rate at one phase of the two clocks.
- The netlist four-state run leaves `scan_out` unchecked, because four chain-end flops have no
  reset value; it is only read in shift mode.

## Building and testing

You need the sign-off command `signoff`, Verilator, OpenROAD and KLayout, Python 3 with NumPy
and pytest, and the team's synthesis, layout, simulation and equivalence tools, which
[tools/](tools/README.rst) names with their versions and the steps they run.

The test command, which CI runs, is:

    make ci

It runs the model's tests, the unit benches, the sign-off command's lock, design, bench,
coverage and mutant checks on both levels, the lane's flow through stitched placement with its
equivalence check, early sign-off of both levels, the floorplan check, and the quick project
checks (SLVT share, the four-state reset run, the scan shift run through every lane chain, and
each check's run on its bad input). `make signoff` rebuilds every level from a clean checkout
to GDS and the hand-off views, runs the whole sign-off of both levels and then `make checks`.
Build output goes to `build/`.

## Documents

The specification, interface, scheduling rules, registers, resets, integration notes and the
design review table are in [doc/](doc/index.rst). The runs that decided the flow are recorded in
[runs/](runs/README.rst), and open misses are listed in `signoff/pending`.
