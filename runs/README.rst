Runs
====

Each row is one run of the flow that decided something. Slacks are the sign-off command's where
it ran, else the router's at the stage reached (extracted wires after detailed routing). Hold is
the worst of both modes and all corners. Area is the standard-cell area without fill and taps.

.. list-table::
   :header-rows: 1
   :widths: 8 8 16 10 10 12 10 8 10 8

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - 01
     - both
     - synthesis
     - met / -396
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`01_first_synthesis`
   * - 02a
     - lane
     - sign-off
     - +40.8
     - 0
     - -40.8 (shift)
     - 0
     - 0
     - 3,738
     - :doc:`02_lane_routed`
   * - 02b
     - lane
     - sign-off
     - +38.0
     - 0
     - +9.7
     - 0
     - 0
     - 3,766
     - :doc:`02_lane_routed`
   * - 03a
     - top
     - clock tree
     - -359
     - -154,809
     - -172.6
     - n/a
     - n/a
     - n/a
     - :doc:`03_top_routed`
   * - 03b
     - top
     - global route
     - -3.4
     - -3.4
     - +10.4
     - 0
     - n/a
     - n/a
     - :doc:`03_top_routed`
   * - 03c
     - top
     - detailed route (pin access)
     - n/a
     - n/a
     - n/a
     - 0
     - stopped
     - n/a
     - :doc:`03_top_routed`
   * - 03d
     - top
     - ECO stage
     - +1.8
     - 0
     - +6.0
     - 0
     - 0
     - see sign-off
     - :doc:`03_top_routed`
   * - 04a
     - lane
     - sign-off
     - +40.0
     - 0
     - +7.0
     - 0
     - 0
     - 3,847
     - :doc:`04_freeze`
   * - 04b
     - top
     - sign-off (first whole run)
     - +5.9
     - 0
     - +9.3
     - 0
     - 0
     - 8,687
     - :doc:`04_freeze`
   * - 04c
     - top
     - sign-off
     - +8.9
     - 0
     - +8.6
     - 0
     - 0
     - 8,133
     - :doc:`04_freeze`
   * - 05a
     - lane
     - sign-off
     - +40.0
     - 0
     - +7.0
     - 0
     - 0
     - 3,847
     - :doc:`05_closure`
   * - 05b
     - top
     - sign-off
     - +7.8
     - 0
     - +3.1
     - 0
     - 0
     - 8,395
     - :doc:`05_closure`
   * - 06a
     - lane
     - release sign-off
     - +40.0
     - 0
     - +7.0
     - 0
     - 0
     - 3,847
     - :doc:`06_release`
   * - 06b
     - top
     - release sign-off
     - +7.8
     - 0
     - +3.1
     - 0
     - 0
     - 8,395
     - :doc:`06_release`
   * - 07a
     - lane
     - release sign-off
     - +40.0
     - 0
     - +7.0
     - 0
     - 0
     - 3,847
     - :doc:`07_release`
   * - 07b
     - top
     - release sign-off
     - +7.8
     - 0
     - +3.1
     - 0
     - 0
     - 8,395
     - :doc:`07_release`
   * - 08a
     - lane
     - release sign-off
     - +39.6
     - 0
     - +7.4
     - 0
     - 0
     - 3,798
     - :doc:`08_power`
   * - 08b
     - top
     - release sign-off
     - +10.4
     - 0
     - +6.6
     - 0
     - 0
     - 8,304
     - :doc:`08_power`
   * - 09a
     - lane_dual
     - sign-off
     - +27.1
     - 0
     - +8.6
     - 0
     - 0
     - 4,505
     - :doc:`09_derivative`
   * - 09b
     - top_dual
     - sign-off in parts, not finished
     - +9.9
     - 0
     - +5.0
     - 0
     - 0
     - n/a
     - :doc:`09_derivative`
   * - 10a
     - lane_dual
     - sign-off, fused pass
     - +32.3
     - 0
     - +10.0
     - 0
     - 0
     - 5,006
     - :doc:`10_fused_pass`
   * - 10b
     - top_dual
     - sign-off, fused pass (record check not yet run with --record)
     - +7.2
     - 0
     - +7.0
     - 0
     - 0
     - 8,194
     - :doc:`10_fused_pass`
   * - 11a
     - lane
     - sign-off, port faults mended
     - +49.2
     - 0
     - +9.8
     - 0
     - 0
     - 3,804
     - :doc:`11_port_faults`
   * - 11b
     - top
     - sign-off in part: electrical failed (four port buffers), mended by the ECO stage
     - +6.8 (router)
     - 0
     - +7.4 (router)
     - 0
     - 0
     - n/a
     - :doc:`11_port_faults`
   * - 11c
     - lane_dual
     - detailed route and ECO, port faults mended
     - +34.2
     - 0
     - +9.7
     - 0
     - 0
     - n/a
     - :doc:`11_port_faults`
   * - 11d
     - top_dual
     - detailed route and ECO, port faults mended
     - +5.9
     - 0
     - +5.9
     - 0
     - 0
     - n/a
     - :doc:`11_port_faults`
   * - 11e
     - top
     - sign-off, ECO stage's port buffers (release 1.3)
     - +5.0
     - 0
     - +5.7
     - 0
     - 0
     - 8,411
     - :doc:`11_port_faults`
   * - 12a
     - lane
     - sign-off, intake mended (layout of run 11)
     - +49.2
     - 0
     - +9.8
     - 0
     - 0
     - 3,804
     - :doc:`12_intake_hold`
   * - 12b
     - top
     - sign-off, intake mended (release 1.4)
     - +12.4
     - 0
     - +6.7
     - 0
     - 0
     - 8,373
     - :doc:`12_intake_hold`
   * - 12c
     - lane_dual
     - detailed route and ECO, intake mended
     - +34.2
     - 0
     - +9.7
     - 0
     - 0
     - n/a
     - :doc:`12_intake_hold`
   * - 12d
     - top_dual
     - detailed route and ECO, intake mended
     - +5.7
     - 0
     - +5.7
     - 0
     - 0
     - n/a
     - :doc:`12_intake_hold`
