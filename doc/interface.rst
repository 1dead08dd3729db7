Interface
=========

This page gives what you see at the ports and registers of both levels, fully enough to verify
the block from. Field positions are also in ``rtl/common/prach_pkg.sv``. Bit 0 is the least
significant bit, and a field written ``[a:b]`` includes both ends.

Top ports
---------

All ports of ``prach_top`` are listed below. Lane L's ingress is bits 64L+63 to 64L of
``tone_data``. Timing budgets are in the constraints and in the specification.

.. list-table::
   :header-rows: 1
   :widths: 10 28 8 18 36

   * - Edge
     - Port
     - Dir
     - Clock
     - Function
   * - north
     - ``tone_data[511:0]``, ``tone_valid[7:0]``, ``tone_last[7:0]``
     - in
     - ``fh_clk0`` (lanes 0-3), ``fh_clk1`` (4-7)
     - Fronthaul section words, one 64-bit word a cycle a lane
   * - north
     - ``fh_clk0``, ``fh_clk1``
     - in
     -
     - Fronthaul clocks, 390.625 MHz
   * - west
     - ``pt_in_data[511:0]``, ``pt_in_valid``
     - in
     - ``core_clk``
     - Neighbor's uplink sample bus
   * - east
     - ``pt_out_data[511:0]``, ``pt_out_valid``
     - out
     - ``core_clk``
     - The same bus, two cycles later
   * - south
     - ``desc_data[127:0]``, ``desc_valid``, ``desc_ready``
     - in, in, out
     - ``core_clk``
     - Occasion descriptors
   * - south
     - ``rpt_data[63:0]``, ``rpt_valid``, ``rpt_ready``
     - out, out, in
     - ``core_clk``
     - Detection and summary reports
   * - south
     - ``frame_strobe``
     - in
     - ``core_clk``
     - One-cycle pulse at each 10 ms frame start
   * - south
     - ``ring_in_data[7:0]``, ``ring_in_frame``
     - in
     - ``ring_clk``
     - Register ring input
   * - south
     - ``ring_out_data[7:0]``, ``ring_out_frame``
     - out
     - ``ring_clk``
     - Register ring output
   * - south
     - ``core_clk``, ``ring_clk``, ``scan_clk``
     - in
     -
     - 1,105.92 MHz, 100 MHz, 100 MHz
   * - south
     - ``core_rst_n``, ``fh_rst0_n``, ``fh_rst1_n``, ``ring_rst_n``
     - in
     - asynchronous
     - Active-low resets
   * - south
     - ``test_mode``, ``scan_en``
     - in
     - static
     - Scan shift selects: both 1 in shift mode, both 0 in functional mode
   * - south
     - ``scan_in[11:0]``, ``scan_out[11:0]``
     - in, out
     - ``scan_clk``
     - Scan chains; chain 6g+c passes through lanes 4g to 4g+3

Lane ports
----------

``prach_lane`` has all of its ports on its inner edge. Every input is registered inside the lane
before use, and every output comes from a register.

.. list-table::
   :header-rows: 1
   :widths: 30 8 14 48

   * - Port
     - Dir
     - Clock
     - Function
   * - ``core_clk``, ``fh_clk``, ``ring_clk``
     - in
     -
     - In shift mode all three carry ``scan_clk``
   * - ``core_rst_n``, ``fh_rst_n``, ``ring_rst_n``
     - in
     - own clock
     - Synchronous active-low resets, already synchronized at the top
   * - ``test_mode``, ``scan_en``
     - in
     - static
     - Scan shift selects
   * - ``scan_in[5:0]``, ``scan_out[5:0]``
     - in, out
     - ``scan_clk``
     - Chains 0-3 hold ``core_clk`` registers, chain 4 ``fh_clk``, chain 5 ``ring_clk``
   * - ``ing_data[63:0]``, ``ing_valid``, ``ing_last``
     - in
     - ``fh_clk``
     - Section words from the top's ingress slice
   * - ``cmd_valid``, ``cmd_op[2:0]``, ``cmd_data[33:0]``
     - in
     - ``core_clk``
     - Commands from the scheduler, broadcast to all lanes in the same cycle
   * - ``evt_valid``, ``evt_op[2:0]``, ``evt_data[7:0]``
     - out
     - ``core_clk``
     - Events to the scheduler, in order, at most one a cycle, never held back
   * - ``evt_exp_valid``, ``evt_exp[3:0]``
     - out
     - ``core_clk``
     - Block exponent at the end of the last written IFFT stage (9, or 7 for 256 points), in
       the same cycle in every lane
   * - ``prof_valid``, ``prof_data[47:0]``
     - out
     - ``core_clk``
     - Two power bins a cycle to the combiner
   * - ``ring_in_data[7:0]``, ``ring_in_frame``
     - in
     - ``ring_clk``
     - Register ring input
   * - ``ring_out_data[7:0]``, ``ring_out_frame``
     - out
     - ``ring_clk``
     - Register ring output
   * - ``lane_id[2:0]``
     - in
     - static
     - Lane number, tied at the top

Descriptor
----------

A descriptor names one root of one occasion. You present it on ``desc_data`` with
``desc_valid`` high and hold it until ``desc_ready`` is high in the same cycle. Reserved bits must
be zero. A descriptor that repeats a root index of its live occasion, or differs from it in the
long flag, repetitions, roots or deadline, is rejected.

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - Bits
     - Field
     - Meaning
   * - [21:0]
     - key
     - Occasion key: carrier [21:20], frame [19:10], subframe [9:6], slot [5:0]
   * - [22]
     - long
     - 1 for an 839-point sequence (1,024 bins), 0 for a 139-point one (256 bins)
   * - [26:23]
     - repetitions - 1
     - Repetitions of the occasion, 1 to 16
   * - [36:27]
     - root
     - Physical root u, 1 to N_ZC - 1
   * - [40:37]
     - roots - 1
     - Number of roots of the occasion, 1 to 16, equal in all of its descriptors
   * - [44:41]
     - root index
     - This root's place among the occasion's roots, 0 to roots - 1
   * - [54:45]
     - N_CS
     - Cyclic shift length in samples; 0 gives one window over the whole sequence
   * - [56:55]
     - restricted
     - 0 unrestricted, 1 restricted set type A, 2 type B; 3 is rejected
   * - [63:57]
     - windows
     - Number of preambles to search on this root, 1 to 64
   * - [69:64]
     - first preamble
     - Preamble index of this root's first window
   * - [77:70]
     - threshold
     - Detection threshold in units of 1/16 of the noise estimate
   * - [93:78]
     - deadline
     - Time by which the occasion's reports are due, in time units (see Time base)
   * - [127:94]
     - reserved
     -

Section
-------

A section carries one repetition of one occasion for one antenna. It is a header word followed by
the packed tones, and ``tone_last`` marks its last word. Bit 63 of a word is the first bit of the
stream, so the tones are packed from the most significant bit down and continue across words.
The last word is padded with zeros.

After every reset, the first included, the ingress discards words up to and including the next
``tone_last``. A stream must therefore begin with such a word (a single zero word with
``tone_last`` serves). A word on ``tone_*`` at the tenth ``fh_clk`` edge after the later of the
group's fronthaul reset (``fh_rst0_n`` or ``fh_rst1_n``) and ``core_rst_n`` rises, or at any later
edge, is taken. An earlier word may be ignored.

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - Header bits
     - Field
     - Meaning
   * - [63:42]
     - key
     - Occasion key, laid out as in the descriptor
   * - [41:38]
     - repetition
     - Repetition number, 0 first
   * - [37:30]
     - PRBs
     - Number of PRBs in the body, 12 tones each
   * - [29:26]
     - width
     - Mantissa width of I and Q: 8, 9, 12 or 14; 0 means 16
   * - [25:22]
     - method
     - 0 uncompressed (16 bits whatever the width field holds, but the field must still be 0 or
       a listed width, and no exponent), 1 block floating point
   * - [21:0]
     - reserved
     - Ignored

With block floating point, each PRB starts with one byte whose low four bits are the exponent e
and whose high four bits are ignored, followed by 12 tones, each I then Q, as signed mantissas of
the stated width. A tone is ``sat16(m << e)`` for I and Q, where ``sat16`` saturates to a 16-bit
signed value. Uncompressed
PRBs have no exponent byte and 16-bit samples. Tone k of the sequence (0 to N_ZC - 1) is tone k of
the section; the tones after N_ZC are ignored.

A long section with 70 PRBs of 9-bit samples is 245 body words. A region takes one section: the
first section that matches its tag and repetition claims it at its header, and a later one is
dropped until a new ``CMD_ALLOC`` arms the region again. ``CMD_ALLOC`` must reach the lane before the
section's header does.

A section is dropped and counted at its header when its key matches no live occasion, when no
region is armed for its repetition, when its width or method is not listed, when its PRB count is
below 70 (long) or 12 (short), or when the header word carries ``tone_last``. Such a section
claims no region, so the same repetition sent again can still be kept. A section is also dropped
and counted when it is cut short or when the ingress FIFO overflows during it, and it has then
claimed its region. A section that ends after the PRB holding tone N_ZC - 1 is kept, even when it
is shorter than its header's PRB count. It is cut short when it ends before tone N_ZC, because the
decompressor unpacks tones four at a time and takes tone N_ZC with the sequence's last three. A
dropped section of a live occasion raises an ``EVT_DROP`` event, and the occasion is reported with
the dropped flag. Sections discarded while the lane's ingress is disabled raise no event, claim no
region and are counted as dropped.

Ingress port
------------

Each lane takes at most one word a ``fh_clk`` cycle on ``ing_*``, and a word on the top's
``tone_*`` reaches the lane one cycle later through the top's ingress slice. The lane registers
the word and writes it, at the next ``fh_clk`` edge, into the ingress FIFO, which holds eight
words and passes them to ``core_clk``. The fronthaul has no backpressure, so a word that finds
the FIFO full is lost.

The read side hands the decompressor a word in every ``core_clk`` cycle in which it can take
one. In a section's body that is about one word a cycle. After a header the decompressor takes
no word for four cycles, while it looks the header up, and at the end of each section it waits a
few cycles until the section's last tones are written. At the line rate, one word every 2.83
``core_clk`` cycles, sections of 43 words or more never overflow the FIFO.

Each side sees the other's pointer through a two-register synchronizer on its own clock. A word
written at an ``fh_clk`` edge can be taken by the read side from the third ``core_clk`` edge
after the write. An entry that the read side empties at a ``core_clk`` edge is free for the
write side from the third ``fh_clk`` edge after it, that is two to three ``fh_clk`` cycles
later. The write side counts the FIFO full when it has written eight words more than the read
side has taken as far as the synchronizer shows, so it can refuse a word while the read side has
already freed an entry.

Words that arrive faster than the read side answers fill the FIFO. In a burst that reaches an
empty FIFO, after the decompressor has taken every earlier word, the first word's entry is free
again from the third ``fh_clk`` edge after the third ``core_clk`` edge after that word's write.
The ninth word is refused if it reaches the FIFO before then, and written otherwise. That edge
lies more than two ``core_clk`` periods plus two ``fh_clk`` periods (6,928 ps at the rated
clocks), and at most three of each (10,393 ps), after the first word's write. A ninth word that
reaches the FIFO no later than the lower bound after the first is therefore always refused, and
one that reaches it at or after the upper bound is always written. At the line rate the ninth word
comes 20,480 ps after the first and is always written.

A word that finds the FIFO full is not written. It is counted in the lane's ``FIFO_OVERFLOWS``
register (:doc:`lane_registers`), and the write side then discards every word up to and
including the next ``tone_last``, as it does after a reset. If the refused word carries
``tone_last``, the discard ends with it. Discarded words are not tested against the full FIFO
and are not counted. The next word written carries an abort mark, and the decompressor abandons
the partial section before it takes that word:

- The section is counted once in ``SECTIONS_DROPPED``.
- If the decompressor had taken the section into an armed region of a live occasion, it raises
  ``EVT_DROP`` with the section's tag and repetition. That repetition is never ready in all
  lanes, so the occasion is reported at its deadline with the dropped and deadline-missed flags.
- The marked word is then taken as the next section's header, and that section is kept if it
  meets no other rule above.

Note that the abort waits for the next word written, so a section cut by an overflow is counted
and flagged only when the following section arrives, or at the next fronthaul reset.

Command bus
-----------

The scheduler drives one command a cycle at most on ``cmd_*``. Every lane receives it in the same
cycle.

.. list-table::
   :header-rows: 1
   :widths: 16 10 74

   * - Command
     - Op
     - Fields of ``cmd_data`` and action
   * - ``CMD_ALLOC``
     - 1
     - tag [2:0], repetition [6:3], region [10:7], long [11], key [33:12]. Arms the region for
       that repetition of the tagged occasion. A later ``CMD_ALLOC`` to the same region replaces
       it.
   * - ``CMD_CORRELATE``
     - 2
     - tag [2:0], repetition [6:3], region [10:7], long [11], inverse root u^-1 [21:12]. Starts
       one correlation and IFFT on the region's tones.
   * - ``CMD_EXPONENT``
     - 3
     - common exponent [3:0]. Starts the power readout of the correlation in progress.
   * - ``CMD_RELEASE``
     - 4
     - tag [2:0]. Disarms every region of the tag and drops the rest of any section of the tag
       that is being written. The lane then answers ``EVT_RELEASED`` behind its older events.
       With two multipliers a lane, a release of the running correlation's tag also stops that
       correlation's writes into its tone slot (its result is discarded by the top).
   * - ``CMD_OCCASION``
     - 5
     - tag [2:0], long [11], key [33:12]. Makes the key known to the lane as the tag's live
       occasion until ``CMD_RELEASE`` of the tag. The scheduler sends it once for every admitted
       occasion, before any other command of the tag.

A region number is {slot, part}: slot [3], part [2:0]. Part 7 is the whole slot (a long
repetition, 210 words from word 0); parts 0 to 6 are short regions of 35 words from word 36 x part.
Tone k of a region is in word k / 4 of it, at bits [32j + 31:32j] with j = k mod 4, I in the lower
16 bits and Q in the upper 16. Tones past N_ZC in the last word are zero.

Event bus
---------

.. list-table::
   :header-rows: 1
   :widths: 16 10 74

   * - Event
     - Op
     - Fields of ``evt_data``
   * - ``EVT_READY``
     - 1
     - tag [2:0], repetition [6:3]. All N_ZC tones of the repetition are in its region.
   * - ``EVT_DROP``
     - 2
     - tag [2:0], repetition [6:3]. A section of this occasion was dropped or cut short.
   * - ``EVT_RELEASED``
     - 3
     - tag [2:0]. The lane holds nothing more of the tag.

``evt_exp_valid`` pulses once in each correlation, at the end of the last written IFFT stage (9,
or 7 for 256 points), in the same cycle in every lane, with the lane's block exponent e (the number of stages whose input was halved, 0 to
10) on ``evt_exp``. The top answers with ``CMD_EXPONENT`` carrying the common exponent, which is
the largest of the eight lanes' exponents and of the profile's stored exponent.

Profile bus
-----------

After ``CMD_EXPONENT`` each lane drives ``prof_valid`` for exactly 2W consecutive cycles, where W
is 256 for a 1,024-bin profile and 64 for a 256-bin one, after a fixed delay that is the same in
every lane. ``prof_data[23:0]`` is the first bin of the cycle and ``prof_data[47:24]`` the second.
For k = 0 to W - 1, cycle 2k carries bins k and k + 2W, and cycle 2k + 1 carries bins k + W and
k + 3W, so the four bins of one accumulation bank word arrive in two consecutive cycles.

Datapath arithmetic
-------------------

Every value below is exact; the model computes the same integers. ``rnd(x)`` is
``floor(x + 0.5)``, ``>>>`` is an arithmetic shift right, and N is N_ZC (839 or 139) and M the
transform size (1,024 or 256).

Reference. With d = u^-1 mod N and h = (N + 1) / 2 (the inverse of 2), the phase index of tone k is
``q(k) = h * (d * k * k + k) mod N``. It follows the recursion ``q(0) = 0``,
``q(k + 1) = q(k) + D(k) mod N``, with ``D(0) = h * (d + 1) mod N`` and
``D(k + 1) = D(k) + d mod N``. The reference is ``C(q) = rnd(16384 cos(2 pi q / N))`` and
``S(q) = rnd(16384 sin(2 pi q / N))``. This is the conjugate of the spectrum of the root-u
preamble, ``exp(+j pi u m (m + 1) / N)`` with ``m = d k mod N``, so the product below takes out
its quadratic phase.

Correlation. For k < N, ``Zr = (Yr C + Yi S + 2^14) >>> 15`` and
``Zi = (Yi C - Yr S + 2^14) >>> 15``, where Y is the decompressed tone. Z is zero for k from N to
M - 1. Z(k) is the IFFT input at position k.

IFFT. Decimation in frequency, radix 2, in place, log2(M) stages. Stage s (1 first) has span
g = M / 2^s. For every i with (i mod 2g) < g, a = x(i) and b = x(i + g), and with
t = (i mod 2g) 2^(s-1), ``Wr = rnd(16384 cos(2 pi t / M))`` and
``Wi = rnd(16384 sin(2 pi t / M))``:

- ``x(i) = a + b``
- ``x(i + g) = ((dr Wr - di Wi + 2^13) >>> 14, (dr Wi + di Wr + 2^13) >>> 14)`` with d = a - b.

Block exponent. Pass 0 is the correlation and pass s the output of stage s. If any I or Q value
written by pass s - 1 lies outside [-8192, 8191], every input of stage s is first halved as
``(v + 1) >>> 1`` and the lane's exponent e grows by one. The last stage is not written back. Its
outputs are the bins in bit-reversed order: position p holds bin bitrev(p).

Power. For each bin, ``P = Xr^2 + Xi^2``. With the common exponent E from ``CMD_EXPONENT``, the
shift is ``sh = 7 + 2 (E - e)`` and the bin sent on ``prof_data`` is ``(P + 2^(sh-1)) >> sh``.

Accumulation. The top adds the eight lanes' bins, S. The scheduler passes the shift of the stored
bins as the bit count 2 (E - Ep), which is always even. A profile that is still empty takes
``B = S``. Otherwise ``B = (B >> 2 (E - Ep)) + S`` with the old bin shifted down (floor), and the
profile's exponent Ep becomes E. A profile's repetitions are always accumulated in increasing
order.

Detection. The noise estimate is the sum of all M bins shifted right by log2(M). For each window
v from 0 to windows - 1, the cyclic shift C_v follows the standard's definition for the
restricted-set type (TS 38.211, Physical channels and modulation, section 6.3.3.1), with d_u
derived from u^-1 as that section defines it. For every delay d from 0 to N_CS - 1 (to N - 1 when
N_CS is 0) the metric is the sum of ``P[bin(d - C_v + a d_u)]`` over the alias set a: {0} when
unrestricted, {0, 1, -1} for type A and {0, 1, -1, 2, -2} for type B. ``bin(x) = rnd(((x mod N) M)
/ N) mod M``. The window's peak is the largest metric, the smallest d on a tie. The window reports
a detection when ``16 x peak > threshold x noise x (size of the alias set)``.

Windows past the last cyclic shift that the set defines for the root (v of floor(N / N_CS) and up
when unrestricted, or past the count of the standard's section for a restricted set) are not
searched and give no report. A restricted set needs N_CS above zero, and a restricted
descriptor with N_CS of 0 is rejected. The standard defines restricted sets only for N_ZC = 839,
and for a 139-point sequence the design applies the same formulas of that section with
N_ZC = 139. An empty profile's stored exponent counts as 0 in the common exponent.

Reports
-------

Each report is one 64-bit word on ``rpt_data``, taken when ``rpt_valid`` and ``rpt_ready`` are both
high. ``rpt_valid`` and ``rpt_data`` hold their values until the report is taken. Each root of each
occasion gives its detections, in window order, then exactly one summary, with no report of
another root between them. Summaries of rejected descriptors come in the order of the descriptors.
A summary with the rejected or deadline-missed flag whose root was never correlated in full has a
count of 0 and a noise estimate of 0. An occasion that had a dropped section and is never ready in
all lanes is reported at its deadline with both the dropped and the deadline-missed flags. A
section cut short by ``CMD_RELEASE`` raises no ``EVT_DROP``.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Bits
     - Detection (kind 0)
   * - [63:62]
     - kind = 0
   * - [61:40]
     - occasion key
   * - [39:34]
     - preamble index: (first preamble + v) mod 64
   * - [33:24]
     - delay d of the peak, in samples
   * - [23:20]
     - profile exponent Ep
   * - [19:0]
     - peak metric >> 15

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Bits
     - Summary (kind 1)
   * - [63:62]
     - kind = 1
   * - [61:40]
     - occasion key
   * - [39:30]
     - root u
   * - [29:23]
     - detections reported for this root
   * - [22:19]
     - flags: dropped [19], deadline missed [20], rejected [21]; bit 22 is zero
   * - [18:0]
     - noise estimate >> 8, saturated to 19 bits

Requests that meet
------------------

Wherever two requests can meet on one resource, the outcome is fixed as below, or the order is
free where the table says so.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - A descriptor for a new occasion while all eight tags are live, or with no free profile
     - The descriptor waits aside until a tag and its root records and profiles are free, and is
       then admitted. Descriptors that join live occasions are admitted meanwhile. A further
       descriptor of its key, or of another new occasion, is rejected while a live occasion
       lacks descriptors, and otherwise holds ``desc_ready`` low until the waiting one is
       admitted (:doc:`scheduling`, Admission).
   * - A descriptor whose occasion can never fit (more long roots than banks, with repetitions)
     - Rejected at once with a summary that has the rejected flag; it takes no resources.
   * - A section whose repetition has no armed region, or whose region is already claimed
     - The whole section is dropped and counted, and ``EVT_DROP`` flags the occasion.
   * - Sections of two lanes, or of the two ingress groups, in different orders
     - Order free: each lane writes its own region of the same index, and a correlation starts
       only when all eight lanes have reported the repetition ready.
   * - Two roots of one occasion reading one region
     - Order free between roots; the correlations run one after another, each repetition of a
       profile in increasing order, and the region is freed after the last root.
   * - The report queue full
     - The detector waits; no report is lost, and the bank it reads stays busy until it is done.
   * - A combiner stream and a detector read on one bank
     - The combiner takes the bank; the detector's read waits for a cycle the combiner leaves free.
   * - A ring write or read while the previous access is still in the handshake, or while the
       core is in reset
     - The new access is dropped and the status byte has the busy bit; the old one completes.
   * - A descriptor of a live occasion whose deadline passes as the descriptor is taken
     - Order free: it joins the occasion, or it waits for the release and opens a new occasion
       whose deadline has passed. Either way its root gets a summary with the deadline-missed
       flag, and in the second case the new occasion counts in ``DEADLINES_MISSED`` as well.
   * - A deadline passing while the occasion's correlation is in flight
     - The correlation completes and its result is discarded; every unfinished root gets a
       summary with the deadline-missed flag, then the tag is released and reused after eight
       ``EVT_RELEASED`` events.
   * - ``CMD_RELEASE`` while a lane writes a section of that tag
     - The rest of the section is dropped, with no ``EVT_DROP``, and ``EVT_RELEASED`` follows
       every older event of the lane.

Time base
---------

The time is a 16-bit count {frame [15:12], unit [11:0]}. A unit is 4,096 ``core_clk`` cycles, so a
10 ms frame is 2,700 units. ``frame_strobe`` sets the unit count and its prescaler to zero and
advances the frame count. Without strobes the unit count runs to 4,095 and then advances the frame
count. A core reset sets the time and its prescaler to 0 (frame 0, unit 0). A deadline has
passed when ``(time - deadline) mod 2^16`` is below 2^15.

Register ring
-------------

The ring runs on ``ring_clk`` from ``ring_in_*`` through the top's node (node 0) and lanes 0 to 7
(nodes 1 to 8) to ``ring_out_*``. Every node delays the ring by one cycle. A packet is seven bytes,
the first with ``frame`` high: command {op [7:6], node [5:0]}, address, four data bytes (least
significant first) and status. A node forwards every byte; in a packet addressed to it, it
replaces the data bytes of a fetch and ORs its status bits into the status byte.

.. list-table::
   :header-rows: 1
   :widths: 14 10 76

   * - Op
     - Code
     - Action
   * - write
     - 1
     - Writes the data to the register through the core-domain handshake
   * - read
     - 2
     - Starts a read of the register through the handshake
   * - fetch
     - 3
     - Returns the data of the newest read that the node accepted
   * - (none)
     - 0
     - Forwarded unchanged

The addressed node sets acknowledged in every write, read and fetch packet, together with busy or
bad address where they apply. Status bits: acknowledged [0], busy [1] (a write or read while the
previous one is still in the handshake; the new one is dropped), bad address [2] (an unknown
register, or a write to a read-only one; nothing happens), valid [3] (on a fetch, as below).

A read that the node accepts clears valid. A fetch shows valid only if the newest accepted read
had completed before the fetch's first byte reached the node. A read abandoned by a reset never
shows valid.
