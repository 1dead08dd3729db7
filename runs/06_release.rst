Run 06: release 1.0
===================

Both levels were built from a clean checkout and signed off with ``make signoff``: synthesis,
every layout stage, the GDS and the hand-off views, the whole sign-off of the lane and then the
top, and ``make checks``. The checkout was cloned at commit ``a65488c`` and built there, and
moved to ``f9f032e`` (the top's recorded cell area only) before the sign-off runs. A second
clean checkout at ``f9f032e`` built everything again and ran ``signoff run --release`` on each
level. Both builds gave the final DEF and GDS of run 05 bit for bit (top ``final.def``
``23cc7bbf…``, lane ``5394f553…``). Every stage runs on 8 threads.

Verdicts::

   SIGNOFF PASS prach_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS prach_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane
     - Top
   * - Setup, func SS / shift SS
     - +40.0 / +6,037 ps
     - +7.8 / +892.3 ps
   * - Hold, func SS / FF
     - +20.8 / +7.0 ps
     - +13.0 / +4.4 ps
   * - Hold, shift SS / FF
     - +20.8 / +8.5 ps
     - +13.0 / +3.1 ps
   * - Static IR drop from the bumps
     - 0.56%
     - 1.68% VDD, 1.54% VSS
   * - Power, typical corner, workload run
     - 26.54 mW
     - 285.0 mW, lanes included
   * - Mutants, all / control
     - 29 of 30 / 16 of 20
     - 26 of 30 / 20 of 20
   * - Coverage, lines / branches
     - 99.9% / 99.6%
     - 99.3% / 98.7%
   * - DRC, LVS, router violations
     - pass, pass, 0
     - pass, pass, 0

The power reads 0.8% lower at both levels than in run 05 because the workload run now holds the
bench's FIFO burst steps. The project's checks in the same run::

   CHECK slvt_lane PASS 4.98 25
   CHECK slvt_top PASS 21.98 25
   CHECK hold_buffers_lane PASS 3.22 10
   CHECK hold_buffers_top PASS 6.06 10
   CHECK insertion_lane PASS 207.8 350
   CHECK skew_lane PASS 42.4 80
   CHECK insertion_top PASS 522.4 595
   CHECK skew_top PASS 54.2 100
   CHECK balance_top PASS 18.3 25
   CHECK offsets_lane PASS 7.2 15
   CHECK offsets_top PASS 7.2 15
   offsets: doc/scheduled_offsets.rst matches the final layouts
   CHECK flat_func_ss PASS 12.0 0
   CHECK flat_func_ff PASS 7.3 0
   CHECK flat_shift_ss PASS 25.9 0
   CHECK flat_shift_ff PASS 9.6 0
   CHECK fourstate PASS 0 0
   CHECK fourstate_netlist PASS 0 0
   CHECK scan_lane PASS 0 0
   CHECK scan_top PASS 0 0
   CHECK floorplan_lane PASS 0 0
   CHECK floorplan_top PASS 0 0
   CHECK floorplan_lane_routed PASS 0 0
   CHECK floorplan_top_routed PASS 0 0
   CHECK unit_sizes PASS 0 0

Each self-test in ``make checks`` failed on its bad input as it should, and the target ended
with status 0 after 124 minutes for the whole ``make signoff``. Both ``--release`` runs ended
SIGNOFF PASS with the same checks and figures.

Not run in this release run: ``make view-agreement`` (run 05, 0.5 ps against 2 ps) and the
TT corner of that comparison.

Release 1.0 is ``f9f032e``, the commit of this run, with this record. The commits after it
change documents, run records and add the ``make port-slack`` target with its script, which no
sign-off, ``make checks`` or ``make ci`` step runs. The README's release list names both
commits.
