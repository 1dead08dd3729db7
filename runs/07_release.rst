Run 07: release 1.1
===================

Release 1.1 is functional work on the released block. It finds the cause of the failing
``resets`` run under the four-state simulator, runs every bench test under both simulators,
answers the mutant survivors and completes the hand-off notes. No RTL changed, so both levels
are built from the same sources as release 1.0.

The failing resets run
----------------------

Under the four-state simulator the run stopped with ``BENCH FAIL resets: lane 3 STATUS
00000001 after fh_rst0_n, with no word since``, and Verilator passed it. The first hypothesis
was the design: a fronthaul reset that leaves a lane holding the cut section. A trace of lane 3
(``tests/trace/prach_resets_trace.sv``, run by ``tools/trace_resets.sh`` on the bench of
release 1.0) shows that the lane abandons the section in the reset, as the specification says.
The FIFO's abort rises at 2,255.9 ns, and the decompressor goes from its body state (3) to idle
(0) one cycle later, with the write side then discarding up to the cut section's last word::

   2254.4 ns fh   fh_rst0_n=0 lane_fh_rst_n=0 ... sent=1 words=42
   2255.9 ns core fh_rst_core_n=0 read_rst_n=0 ... fh_abort=1 state=3 busy=1
   2256.8 ns core fh_rst_core_n=0 read_rst_n=0 ... fh_abort=1 state=0 busy=0
   2781.8 ns fh   ... in_valid=1 in_last=1 discarding=1 mark_pending=1 ... sent=2 words=0
   4202.6 ns fh   ... in_valid=1 in_last=0 discarding=0 mark_pending=1 ... sent=2 words=3
   4205.9 ns core ... word_valid=1 word_abort=1 ... state=0 busy=0
   4206.8 ns core ... word_abort=1 ... state=1 busy=1

The next section (occasion G, sent at fronthaul cycle 1,600) reaches the decompressor at
4,206.8 ns, carrying the abort mark, and makes the lane busy again. The core and fronthaul
traces of lane 3 from 2,150 to 4,700 ns are identical in both simulators. They part at the
ring: the check of each fronthaul group read ``STATUS`` of its four lanes one ring access at a
time, and the checks of the two groups ran side by side on the ring's single access lock. The
order in which a simulator wakes two processes waiting on a semaphore is not defined. Verilator
let group 0 finish first, while the four-state simulator interleaved the groups, so lane 3 was
read after G had arrived::

   register read         Verilator     four-state
   lane 0 STATUS         2,431.3 ns    2,431.3 ns
   lane 1 STATUS         2,801.0 ns    2,801.0 ns
   lane 4 STATUS         after group 0 3,011.7 ns
   lane 2 STATUS         3,171.7 ns    3,531.5 ns
   lane 5 STATUS         after group 0 3,741.2 ns
   lane 3 STATUS         3,541.4 ns    4,261.9 ns  (data 00000001)

So the bench was at fault. The check assumed that all four reads end before the next section
arrives, with the ring shared. The bench's random source also differs between the simulators,
because several driver processes draw from one generator in the same time step, which moves
report times by a cycle (6,005.7 against 6,004.8 ns) but not the outcome of this run.

Fix
---

The check now records, at each fronthaul reset, the section each lane of the group was cut in,
and fails if a lane was between sections. The two groups take turns on the ring, and each reads
``STATUS`` and then ``SECTIONS_DROPPED`` of its four lanes in a burst of back-to-back ring
packets, reads and then fetches. A read that ends after a lane's next section has started fails
as unable to show the abandonment. Bit 0 of ``STATUS`` must be low, ``SECTIONS_DROPPED`` must
count the cut section once (the flush word at the start never reaches the decompressor), and
the next section's occasion (G on lanes 0-3, H on lanes 4-7) must be reported without the
dropped flag, which needs every lane to have taken it whole. Every other check of the run is
unchanged. With the bursts, group 0's reads end at 3,888 ns, before G, and group 1's at
5,508 ns, before H and before the ring reset.

A design that does not abandon the cut section is planted by
``tests/faults/fh_abort_ignored.patch``, which hides the FIFO's abort from the decompressor, so
the section is dropped only at the next word. The corrected check fails on it in both
simulators::

   four-state:  3108.3 ns BENCH FAIL resets: lane 0 STATUS 00000001 after fh_rst0_n, with no word since
                3888.3 ns BENCH FAIL resets: lane 0 SECTIONS_DROPPED 0 after fh_rst0_n, expected 1
                4728.3 ns BENCH FAIL resets: lane 4 STATUS 00000001 after fh_rst1_n, with no word since
   Verilator:   3108.3 ns BENCH FAIL resets: lane 0 STATUS 00000001 after fh_rst0_n, with no word since
                3888.3 ns BENCH FAIL resets: lane 0 SECTIONS_DROPPED 0 after fh_rst0_n, expected 1

The lane's sign-off configuration plants the same fault in its release runs and requires the
bench's ``test=resets`` item to fail.

The bench under both simulators
-------------------------------

``make bench-fourstate`` runs every run of ``tests/run_bench.sh`` in the four-state simulator
(about 25 s), and ``make checks`` and CI run it. ``make bench-simulators`` runs both simulators
and prints both verdicts of each test. The ``reset_lengths`` run, which asks Verilator for a
random start state, gets the four-state simulator's two-state random start of the design, with
the same seed (``tools/README.rst`` gives the options). No test other than ``resets`` failed in
either simulator, before or after the changes of this run.

The bench's random source was one generator shared by the descriptor, report, pass-through and
fronthaul drivers, which draw in the same time step in an order that each simulator chooses.
Each driver now has its own generator, and every report line is then identical in both
simulators. One difference remains: the reports driver sets its ``complete`` flag in a process
of its own, which reads the count of open roots in the same edge at which the receiving process
lowers it. Verilator reads the new count, the four-state simulator the old one, so the bench
notes "all expected reports received" one cycle later there, and some later steps move by a
cycle. No verdict depends on it, and it is left as it is (a listed weakness).

Surviving mutants
-----------------

The release left survivors 7, 94, 98, 102 and 111 in the lane's draw and 10, 14, 19 and 20 in
the top's. Each is now a patch in ``tests/mutants``, and the design review gives each one's
answer. The changes as the RTL sees them differ from their names in the sign-off's notes for
98 and 102: the note names the lane's core reset net by one of its aliases
(``u_engine.u_block_exponent.rst_n``), but 98 drops the reset of the lane control's
``evt_valid`` alone and 102 that of the engine sequencer's ``read_single`` alone. Neither
touches the block exponent.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Draw
     - Answer
     - Evidence
   * - lane 98
     - four-state run
     - ``evt_* ... is X0000000000000000 while the core reset holds the lane`` in all eight lanes
   * - top 10, 19
     - proof
     - the equivalence checker finds each mutated unit equal to the original from reset, and
       the two bad mutants differ (``cmd_valid`` in frame 6, ``y_re[0]`` in frame 1)
   * - lane 7, 94
     - argument
     - the checker ended without a verdict (exit 2)
   * - lane 102, top 20
     - argument
     - the checker's differences need a one-cycle core reset (102) or parameters that the
       detector never loads (20), and ``tests/mutants/shift_list_b3.py`` finds no change over
       all 522,494 B3 parameter sets
   * - lane 111, top 14
     - argument
     - not run through the checker, which compares SRAMs at their pins, where these differ

No survivor is caught by the sign-off command's bench, so the mutant figures stay at lane 29 of
30 (16 of 20 in control) and top 26 of 30 (20 of 20). The lost resets of 98 and of two of the
block exponent's registers, which no output shows, now fail the four-state reset run, which
checks every register that the core reset clears once the reset has acted. 102 can't be shown
there, because the RTL already decodes the sequencer's idle state from unknown values. This is
a weakness of the four-state check, and it stays listed.

Hand-off notes
--------------

Flat timing in shift mode now lists each scan flop's functional input that misses hold. At FF
these are the first stages of the overflow synchronizer in lanes 1, 3, 0 and 2 (-13.1, -6.8,
-3.0 and -0.9 ps), and at SS none. The integration notes tell the test engineer to mask them in
capture and to hold the resets high through shift and capture. The README gains a release list
and a row for the whole block's placed cells (252,894 against the plan's 224,000), and run 03's
record speaks of runs.

Timing views
------------

A corrected note on the sign-off command's closing traps says that a partition's timing view
must be written with one corner loaded, or the fast view takes the slow corner's delays. The
flow already writes each corner's views in a tool run of its own (``make handoff``), so nothing
changed.

Release run
-----------

From a clean checkout of ``8000edf``, ``make signoff`` rebuilt both levels to GDS and the
hand-off views. Both final DEFs are those of release 1.0 bit for bit (top ``23cc7bbf...``, lane
``5394f553...``), as no RTL, constraint or flow file changed. The lane's sign-off gave SIGNOFF
PASS with 29 checks and the top's with 30, both with the same figures as run 06 (top setup
+7.8 ps at SS, hold +4.4 ps in functional mode and +3.1 ps in shift mode at FF, IR drop 1.68%,
285.0 mW, mutants 26 of 30 and 20 of 20, coverage 99.3% and 98.7%)::

   SIGNOFF PASS prach_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS prach_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``make checks`` then passed, and ``make signoff`` ended with status 0 after 3 h 57 min. The
project's checks read as in run 06 (insertion 207.8 and 522.4 ps, skew 42.4 and 54.2 ps,
balance 18.3 ps, offsets 7.2 ps, flat timing +12.0 ps setup and +7.3 ps hold in functional
mode), with the new steps passing: every testbench run in the four-state simulator (27 s), the
four-state register check on the RTL, the four planted mutants of the reset and proof checks,
and the two proofs. Flat timing in shift mode listed the four capture misses of the
integration notes at FF and none at SS.

The whole runs took longer than in run 06 (the top 2 h 35 min), because the lane's release runs
ran beside them.

The lane's ``signoff run --release`` in the same checkout then failed on one check, its own
planted fault::

   FAIL  faults       0 of 1 items passed, 288 s
         fail fh_abort_ignored: no item of bench:test=resets went from pass to fail (fail
         run/test=resets: BENCH FAIL resets: lane 0 STATUS 00000001 after fh_rst0_n, with no
         word since, ...)

The fault did fail the resets run, but the configuration named the item ``test=resets``, and
the command names it ``run/test=resets``. Commit ``079d8de`` corrects the name and changes
nothing else that a build or a check reads, and the release runs of both levels are repeated in
the same checkout at that commit, on the builds of ``8000edf``.

At ``079d8de`` the lane's ``signoff run --release`` passed, with the lock compared and the
planted fault caught::

   PASS  faults       1 of 1 items passed, 314 s
   SIGNOFF PASS prach_lane: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The top's first ``signoff run --release`` at ``079d8de`` (on four cores) had passed every check
it had finished, ``ir`` the last of them, when the machine stopped during ``drc``, so it gave
no verdict. It was run again in the same checkout on twelve cores, from the same builds,
and passed in 2 h 17 min, with the lock compared::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  drc          3 of 3 items passed, 4449 s
   PASS  ir           2 of 2 items passed, 7929 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS prach_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its figures are those of the whole sign-off above (setup +7.8 ps, hold +3.1 ps, 285.01 mW,
8,395.2 um2 of cells, corr_cycles 6,103). Both levels are then SIGNOFF PASS in their whole and
their release runs, and ``make checks`` passed, so this run makes release 1.1: sign-off run at
``8000edf``, release runs at ``079d8de``.

CI (``.ci/run`` in a fresh clone of ``8000edf``, with an empty home folder) passed in 28
minutes, with every testbench run passing in the four-state simulator.
