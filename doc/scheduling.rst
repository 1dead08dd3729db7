Scheduling
==========

The occasion control (``prach_control``) takes descriptors, gives each live occasion a tag, arms
tone regions in the lanes, holds a profile for every root and starts one correlation at a time in
all eight lanes, earliest deadline first. It hands each finished root to the detector and releases
an occasion's tag, regions and profiles when the occasion is complete or its deadline has passed.
Field layouts and command codes are in :doc:`interface`.

Resources
---------

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Resource
     - Count
     - Held by
   * - Tag
     - 8
     - One live occasion, from its first admitted descriptor until all eight lanes have answered
       its ``CMD_RELEASE`` and none of its roots waits for the detector
   * - Root record
     - 16
     - One admitted root, from admission until ``det_done`` of its summary
   * - Profile
     - 8 banks
     - A long root takes a whole bank, a short root one quarter (64 words from 64 x quarter)
   * - Region
     - 2 slots
     - One repetition of one occasion. A long repetition takes a whole slot (part 7), a short
       one takes one of the seven parts of a slot in short use.

A slot is in short use while any of its parts 0 to 6 is held, and a long repetition can take it
only when it is empty. Short repetitions fill a slot already in short use before they open an empty
one, and short profiles fill a bank already in short use before they open an empty one, so that
whole slots and banks stay free for long occasions.

Admission
---------

You present one descriptor for each root of an occasion, all with the same key. Descriptor intake
works on one descriptor at a time. It checks the fields, computes u^-1 modulo N_ZC, looks the key up
among the live occasions and then admits or rejects the descriptor. ``desc_ready`` is high only while intake is free to take a descriptor,
``admit_enable`` is set and the core is out of reset, so it drops for at least one cycle after
every transfer.

A descriptor whose key matches no live occasion opens a new one. It needs a free tag, and the
resources below, before it is admitted:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Occasion
     - Needed at admission
   * - One repetition
     - A root record and a profile for this root. Later roots of the occasion take theirs as
       they are admitted, so profiles are reused root by root.
   * - Two or more repetitions
     - A root record and a profile for every root of the occasion. The first descriptor takes one
       and reserves the rest for the occasion. Later descriptors take a reserved one.

An occasion with repetitions keeps each repetition's tones until every root has correlated them,
and its roots must all accumulate the same repetitions. Its profiles are therefore all held from
the start. An occasion with one repetition needs only its region to stay, so its roots can pass
through the banks one after another (ten long roots through eight banks, for example).

A descriptor of a new occasion that lacks a tag, root records or profiles, or whose key is still
being released, is set aside to wait, and intake goes on taking descriptors. One new occasion waits
at a time, so new occasions are admitted in the order of their descriptors. While it waits, the
descriptors that follow are served as below.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Descriptor
     - While a new occasion waits
   * - Joins a live occasion
     - Admitted as usual. It waits only for a root record and profile of its own, if it needs them.
   * - Has the key of the waiting occasion
     - Rejected at once while a live occasion lacks descriptors. Otherwise kept in intake until
       the waiting occasion is admitted, and then joins it or is rejected
   * - Opens another new occasion
     - Rejected at once while a live occasion lacks descriptors. Otherwise kept in intake until
       the waiting occasion is admitted, and then served as a new occasion

A live occasion lacks descriptors while one of its root indices has been neither admitted nor
rejected as one of its roots. A descriptor rejected because of it counts as a root of no occasion
and takes no resources, so the descriptors behind it are taken and the live occasions complete.
You can present it again, and once its occasion is live it joins it. If it is not presented again,
its occasion lacks that root and is released at its deadline.

A descriptor kept in intake holds ``desc_ready`` low, so the descriptors behind it wait too. It is
kept only while every live occasion has all of its descriptors, and each of them then finishes or
reaches its deadline, which frees what the waiting occasion needs.

Take ten occasions of one repetition and two roots, presented root 0 of each first and then root 1
of each. Occasions 1 to 8 take the eight tags, occasion 9 waits aside, and the first descriptor of
occasion 10 is rejected. The roots 1 of occasions 1 to 8 join them, and those occasions complete.
The root 1 of occasion 9 is then kept until a tag is free and joins occasion 9, and the root 1 of
occasion 10 opens occasion 10, which lacks root 0 and is released at its deadline. If the root 1
of occasion 9 comes before those of occasions 1 to 8 instead, it is rejected, and occasion 9 is
admitted once a tag is free and is released at its deadline.

Intake rejects a descriptor as soon as it has checked it, without waiting for resources. The
exception is a descriptor that intake keeps with the key of the waiting occasion, if it is not
rejected for its reserved bits, its root index or a root count that can never fit. It is judged
once that occasion is admitted, so that a rejected root counts as one of its roots. The waiting
descriptor itself is never rejected, so rejection summaries come in the order of their descriptors.

Intake tries the waiting occasion again after every cycle in which ``desc_ready`` was high and no
descriptor came, and at once while ``admit_enable`` is low. While an occasion waits and no
descriptor is presented, ``desc_ready`` is therefore high in one cycle of every eight. The
occasion is admitted once its resources are free and any release of its key has ended.
The wait always ends, because every live occasion finishes or reaches its deadline. An occasion
whose deadline passes while it waits is still admitted, and is then released at its deadline like
any other, with the deadline-missed flag on its roots.

Intake takes two cycles for each candidate of u^-1, up to about 1,680 cycles (1.52 us) for a long
root and 280 cycles for a short one, plus about ten cycles for the lookup. You must present an
occasion's descriptors early enough that its regions are armed before its first section arrives.

Rejection
---------

A rejected descriptor takes no resources. It is answered with one summary (``det_start`` with
``det_skip`` and the rejected flag), and ``count_rejected`` pulses once. A descriptor is rejected
when:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Condition
     - Counts as a root of its live occasion
   * - Reserved bits [127:94] not zero
     - no
   * - Root index greater than roots - 1
     - no
   * - Long, two or more repetitions and more than eight roots (the profiles can never all be
       held)
     - no
   * - Key of a live occasion with a different long flag, repetition count, root count or
       deadline
     - no
   * - Root index already admitted or rejected for the live occasion
     - no
   * - Root u outside 1 to N_ZC - 1
     - yes
   * - Restricted set 3
     - yes
   * - Restricted set 1 or 2 with N_CS 0
     - yes
   * - Windows 0, or more than 64
     - yes
   * - First preamble + windows greater than 64
     - yes
   * - Key of the waiting occasion, or of another new occasion, while a live occasion lacks
       descriptors (see Admission)
     - no

A rejected root that counts as a root of its live occasion is treated as finished, so the
occasion's regions are not held for it. It counts only for an occasion that is live when it is
rejected. If the first descriptor of an occasion is rejected, the occasion that a later root opens
waits for that root index until its deadline, is released then and counts in ``DEADLINES_MISSED``.

A descriptor whose key matches an occasion that is being released is rejected at once if it fails
any row, the rows marked no judged against that occasion, and then counts for no occasion.
Otherwise it waits aside until the release ends (see Admission) and is then taken as the first
descriptor of a new occasion.

Regions
-------

When it admits a new occasion, the control sends ``CMD_OCCASION`` (tag, long, key) before any
other command of the tag, so every lane knows the key before a region is armed for it. The control
arms regions ahead of the tones. Every few cycles it looks for the live occasion with
the earliest deadline that still has repetitions to arm, and arms the next one with ``CMD_ALLOC``
(tag, repetition, region, long, key) if a region of the right kind is free. Repetitions of an
occasion are armed in increasing order, as far ahead as regions allow, so that a lane whose section
arrives early still finds its region.

A repetition is ready when all eight lanes have reported ``EVT_READY`` for its tag and repetition.
Its region is freed when every root of the occasion has correlated it. Rejected roots count as
done. The lanes need no command for this, because the next ``CMD_ALLOC`` to the region replaces it.

Ready events are matched one a cycle. Each lane's latest ``EVT_READY`` is held until it is matched,
at most eight cycles later. A lane raises ``EVT_READY`` at most once per section, and a section
has at least 36 words, which the decompressor takes at most one a cycle, so a held event is always
matched before the lane's next one. ``EVT_DROP`` and ``EVT_RELEASED`` are taken from every lane in
every cycle.

Correlation order
-----------------

A root can correlate its next repetition once that repetition is ready. Repetitions of a root
always go in increasing order. The control scans its sixteen root records, one a cycle, and keeps
the candidate whose occasion has the earliest deadline (the lowest record on a tie). Deadlines are
compared modulo 2^16: a is earlier than b when ``(a - b) mod 2^16`` is 2^15 or more. The scan runs
all the time, and its latest result is taken when the lanes are free.

Each correlation runs as follows.

1. ``CMD_CORRELATE`` (tag, repetition, region, long, u^-1) goes to all lanes.
2. All eight lanes raise ``evt_exp_valid`` in the same cycle. The control takes the largest
   exponent E of the lanes and, if the profile already holds a repetition, of its exponent Ep.
3. Three cycles after ``evt_exp_valid``, ``CMD_EXPONENT`` (E) goes out together with
   ``acc_start``. ``acc_first`` is set for the root's first repetition, and otherwise
   ``acc_shift`` is 2 (E - Ep). The profile's exponent becomes E.
4. The next ``CMD_CORRELATE`` goes out 2W + 33 cycles after ``CMD_EXPONENT``, W being 256 for a
   long profile and 64 for a short one.

Both commands pass the same broadcast registers, so the lanes see the same spacing. A lane must
therefore take a ``CMD_CORRELATE`` that reaches its port 2W + 33 cycles after ``CMD_EXPONENT``
did. A lane that sends its last ``prof_valid`` 2W + 7 cycles after ``CMD_EXPONENT`` and is free in
the next cycle stays idle for 25 cycles, which with the 3 cycles of step 3 adds 28 cycles to the
lanes' 6,300. A ``CMD_EXPONENT`` with
``acc_start`` also waits for ``acc_done`` of the previous accumulation, which has always come by then
at the lanes' rate.

After a root's last repetition has been accumulated (``acc_done``), the root waits for the
detector. The control offers ``det_start`` in the cycle after it sees ``det_ready`` high, with the
profile, the root's fields, d_u and the profile's exponent. The detector answers each ``det_start``
with one ``det_done`` pulse, in order, and the root's record and profile are then freed.

Deadlines and release
---------------------

The time base is the 16-bit count of :doc:`interface` (Time base). The control checks one tag a
cycle, so a deadline is noticed within ten cycles of passing. At the deadline:

- Every admitted root that has not finished its repetitions is handed to the detector with
  ``det_skip`` and the deadline flag.
- A correlation already started runs to its end in the lanes. Its ``CMD_EXPONENT`` and
  ``acc_start`` are still sent, because the combiner takes every stream into the profile last
  named. The stream goes into its own root's profile, which is skipped and never read, and the
  engine finishes it before any later root can use that bank.
- Roots whose last accumulation has been sent are searched as usual.
- ``CMD_RELEASE`` goes out with the tag.

An occasion whose roots have all been handed to the detector (or rejected) is released in the same
way. An occasion with a root that still waits for the detector when its deadline passes is released
at its deadline and counts in ``DEADLINES_MISSED``, even if every root has finished its
repetitions. Those roots are searched as usual, and their summaries carry no deadline flag.

Releases go one at a time. The tag and its regions are reused only after all eight lanes have
answered ``EVT_RELEASED`` and no ready event of the tag is still held, and the tag itself only
after all of its roots have had their ``det_start``.

Roots handed to the detector after an ``EVT_DROP`` of their occasion carry the dropped flag.

Admissible arrival rate
-----------------------

The fronthaul has no backpressure, so a section is kept only if its region is armed when it
arrives. One long root-repetition keeps the engine busy for about 6,300 cycles, 5.7 us at
1,105.92 MHz, and a short one for about 1,400 cycles, 1.27 us. A repetition holds its region until
all of its occasion's R roots have correlated it, that is for at least R x 5.7 us (long) once the
engine reaches it. With two slots, the following holds for the whole block (all carriers, both
ingress groups):

- At most two long repetitions, or fourteen short ones, can be held at once. A third long section
  is kept only if it arrives after the first repetition's last root has finished.
- In steady state, long repetitions can arrive at most once every R x 5.7 us, and short ones at
  most once every R x 1.27 us, averaged over the block.

For example, four carriers of format 0 with one root each, arriving within 10 us, need the third
section to arrive at least 5.7 us after the first one is complete and the fourth at least 11.4 us
after, so the fourth carrier is lost. Sent 6 us apart, all four are kept.

Beyond this rate, a lane drops the whole section that finds no armed region, counts it, and
reports ``EVT_DROP``. That repetition never becomes ready in every lane, so the occasion's roots
are reported at the deadline with ``det_skip`` and both the deadline and dropped flags.

Counters
--------

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Output
     - One-cycle pulse for each
   * - ``count_done``
     - Occasion released after all of its roots were handed to the detector
   * - ``count_deadline``
     - Occasion released at its deadline
   * - ``count_rejected``
     - Rejected descriptor
   * - ``count_dropped``
     - Occasion that got its first ``EVT_DROP``

``live_occasions`` is the number of tags in use, releasing ones included.

Verification
------------

The unit testbench in ``tests/unit/control`` (``run.sh``) drives the control with eight behavioural
lanes, a combiner and a detector, and checks every command and ``det_start`` against the rules
above. Its lanes keep their own tag tables and armed regions from the commands, and answer a
section sent at a fixed time as a lane would. It runs eight cases and a ninth that must fail:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Case
     - Contents
   * - ``mixed``
     - One long root, two long roots of four repetitions, ten long roots of one repetition (one of
       them rejected), four short occasions of three roots and four repetitions, rejected
       descriptors of every kind, a section lost in one lane, and later occasions that reuse tags
   * - ``deadline``
     - A deadline that passes during a correlation, a short occasion whose section never arrives
       in one lane, and eight more occasions that wait for tags and reuse them
   * - ``throughput``
     - Twelve long roots of two repetitions with their tones in place, which measures the interval
       between correlations
   * - ``join_tags``
     - Nine occasions of two roots for eight tags, every root 0 presented before any root 1, all
       of which must complete before their deadline
   * - ``join_records``
     - A ten-root and an eight-root occasion of two repetitions whose second occasion waits for
       root records while the first one's later roots are presented, both of which must complete
   * - ``no_region``
     - A short occasion admitted while both slots are held by a long one, whose section finds no
       armed region: its summary must have the dropped and deadline-missed flags
   * - ``hold_new``
     - Ten occasions of two roots for eight tags, every root 0 before any root 1. The tenth's root
       0 must be rejected, the roots 1 of occasions 1 to 8 taken within 300 cycles for each descriptor up to them, and
       occasions 1 to 9 completed before their deadline
   * - ``hold_waiting``
     - Nine such occasions, with the ninth's root 1 ahead of the others' roots 1. That descriptor
       must be rejected, and occasions 1 to 8 completed before their deadline
   * - ``corrupt``
     - ``mixed`` with one bit of u^-1 inverted where the testbench reads it, which must be caught
