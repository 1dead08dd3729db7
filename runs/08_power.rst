Run 08: power breakdown and recovery (release 1.2)
==================================================

Release 1.1 draws 285.0 mW at the typical corner on the workload run, 26.54 mW in each lane and
72.7 mW in the top's own cells and SRAMs. The specification's estimate was about 154 mW. This run
breaks the figure down, recovers power at its causes and signs off the result as release 1.2.
The testbench, the workload run and its window, the ``[power]`` settings and the outlines are
unchanged.

Breakdown of release 1.1
------------------------

``scripts/power_breakdown.py`` was run on the sign-off folders of run 07 (the release runs at
``079d8de``) and the final netlists of that build. The tables below are excerpts of its output, in
mW. Register clock pins are an estimate (Project checks, section Power breakdown).

.. list-table:: By class, release 1.1 (run 07)
   :header-rows: 1
   :widths: 40 20 20

   * - Class
     - Lane
     - Top, own
   * - SRAMs, fixed share
     - 7.80
     - 19.20
   * - SRAMs, clock pins
     - 11.90
     - 23.81
   * - SRAMs, other pins and leakage
     - 0.57
     - 1.05
   * - Clock tree buffers
     - 1.42
     - 5.55
   * - Clock gates
     - 0.15
     - 0.42
   * - Register clock pins
     - 1.83
     - 4.04
   * - Registers, other
     - 0.91
     - 1.63
   * - Combinational logic
     - 1.58
     - 0.83
   * - Hold buffers
     - 0.06
     - 0.78
   * - Repeaters on long nets
     - 0.30
     - 14.57
   * - Port buffers
     - 0.01
     - 0.81
   * - Total
     - 26.54
     - 72.70
   * - of it leakage
     - 0.54
     - 1.26
   * - of it switching
     - 2.44
     - 15.25

.. list-table:: Against the specification's estimate (section Power estimate), release 1.1
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Part
     - Lane, estimate
     - Lane, measured
     - Top, estimate
     - Top, measured
   * - SRAMs
     - 7.8
     - 20.28
     - 19.2
     - 44.06
   * - Register clocking (clock gates and register clock pins)
     - 2.8
     - 1.99
     - 3.9
     - 4.47
   * - Clock tree buffers
     - 1.0
     - 1.42
     - 1.5
     - 5.55
   * - Logic, and at the top the pass-through wires
     - 2.8
     - 2.86
     - 9.7
     - 18.62
   * - Total
     - 14.4
     - 26.54
     - 34.3
     - 72.70

By unit, the lane's tone slots draw 11.06 mW (6.22 of it their SRAMs' Liberty share) and its IFFT
engine 10.60 mW (6.26 in the scratch banks); no other lane unit draws more than 1.3 mW. At the top
the accumulation loops draw 44.24 mW, 24.86 of it the banks' Liberty share. The pass-through
draws 18.39 mW: 3.42 in its 1,026 stage flops and, among the cells that the layout adds,
12.69 mW of repeaters, 0.79 of port buffers, 0.72 of hold buffers and 0.77 of clock tree.

Causes
~~~~~~

- SRAM clock pins (11.90 mW a lane, 23.81 at the top). Every SRAM is clocked in every cycle, and
  its Liberty charges 1.345 pJ for each clock edge whether ``ce_in`` is high or not, so each
  macro draws 2.98 mW on its clock pin alone. The workload run accesses the tone slots in 1.8% of
  cycles, the scratch banks in 55.9% and the accumulation banks in 2.9%. The estimate counted
  the fixed share only. Together that is 119.0 mW of the 131 mW by which the die exceeds the estimate.
- Pass-through wires (18.4 mW against 8.0). The 512-bit bus crosses the top from west to east
  in one cycle between its two stages, and the router repeats every bit several times (load
  slew and rebuffer repeaters, 12.69 mW, most of it the switching of the wires). The estimate
  took 115 fF a net without repeaters. The data toggle in half the cycles, valid or not, and
  the interface specification carries idle words unchanged, which the testbench checks, so the
  stages can't be gated on valid.
- Top clock tree (5.55 mW against 1.5). The tree grew from 121 to 403 buffers in run 05 to
  balance the top's registers to the lanes' clock pins. Of it, 1.52 mW are the root and the
  multiplexer's branches, 1.21 mW clock the command broadcast registers beside the lanes and
  0.77 mW the pass-through stages.
- Register clocking is below the estimate in the lane (1.99 against 2.8), because synthesis
  gates most of the lane's register groups that hold their value. Logic, hold buffers and
  leakage are small at both levels (leakage 0.54 mW a lane and 1.26 mW at the top).
