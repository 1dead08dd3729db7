#!/usr/bin/env python3
"""Testbench cases

Writes tests/cases/NAME/ for every bench run that needs stimulus: sections.hex,
descriptors.hex, expected.hex, lanes.hex, strobes.hex where the run has frame
strobes, bursts.hex where it has bursts, and case.txt. Run from anywhere:
python3 model/make_cases.py [NAME ...]
"""

import math
import os
import sys

import numpy as np

import prach_model as pm
import stimulus

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
CASES = os.path.join(ROOT, "tests", "cases")

CORE_PERIOD_NS = 0.90422
FH_PERIOD_NS = 2.56

# first section words, in fronthaul cycles, so that descriptor intake has admitted the case's
# occasions (about 2,300 core cycles)
FIRST_SECTION = 800
DESCRIPTOR_TIME = 16

# flush word on every lane, once the ingress has left reset (its write side is released several
# fronthaul cycles after the reset ports)
FLUSH_TIME = 100

# core cycles allowed for one 1,024-point correlation when pacing sections into freed slots
LONG_SLOT_TIME = 7600

LOOSE_MARK = 1 << 22

# Fronthaul cycles of a burst window before a burst's first word and after its last, which
# cover the two registers between the port and the FIFO, and the line-rate cycles from the end
# of the window to the section's next word
BURST_LEAD = 4
BURST_TAIL = 6
BURST_PAUSE = 8

# lanes.hex entry for a counter that the run leaves to timing
UNCHECKED = 0xFFFFFFFF

ANTENNA_LEVELS = (1.0, 0.7, 0.5, 0.35, 1.4, 0.25, 2.0, 0.8)

FAR_DEADLINE = 0x0200


def fh_cycles(core_cycles):
    return math.ceil(core_cycles * CORE_PERIOD_NS / FH_PERIOD_NS)


def core_cycles_of(fh):
    return math.ceil(fh * FH_PERIOD_NS / CORE_PERIOD_NS)


class Preamble:
    def __init__(self, window, delay, gain=1.0, doppler=0, root=None):
        self.window = window
        self.delay = delay
        self.gain = gain
        self.doppler = doppler
        self.root = root


class Occasion:
    """One occasion of one carrier: its descriptors and its repetitions' tones."""

    def __init__(self, case, key, long, repetitions, roots, deadline=FAR_DEADLINE, threshold=80,
                 ncs=0, restricted=0, width=9, scale=1000.0, noise_level=1.0, levels=ANTENNA_LEVELS,
                 method=1):
        self.case = case
        self.key = key
        self.long = long
        self.repetitions = repetitions
        self.width = width
        self.method = method
        self.scale = scale
        self.noise_level = noise_level
        self.levels = levels
        self.flags = 0
        self.loose = False
        self.skipped = set()
        self.aborted = False
        self.rejected = []
        self.descriptors = []
        first = 0
        n, _ = pm.sizes(long)
        for index, root in enumerate(roots):
            root_ncs = ncs
            if isinstance(root, tuple):
                u, windows = root[:2]
                if len(root) > 2:
                    root_ncs = root[2]
            else:
                u = root
                windows = None
            du = pm.root_distance(u, n)
            available = len(pm.cyclic_shifts(root_ncs, restricted, du, long, 64))
            if windows is None:
                windows = max(1, min(available, 64 - first))
            self.descriptors.append(pm.Descriptor(
                key, long, repetitions, u, roots=len(roots), root_index=index, ncs=root_ncs,
                restricted=restricted, windows=windows, first_preamble=first % 64,
                threshold=threshold, deadline=deadline))
            first += windows
        self.preambles = [[] for _ in range(repetitions)]
        self.tones = [None] * repetitions

    def descriptor(self, u):
        return next(d for d in self.descriptors if d.root == u)

    def reject_root(self, u, windows=1, first_preamble=None, restricted=None):
        """Add a root that intake rejects but counts among the occasion's roots; it is
        answered with a summary that has the rejected flag, a count of 0 and no noise."""
        last = self.descriptors[-1]
        if first_preamble is None:
            first_preamble = (last.first_preamble + last.windows) % 64
        desc = pm.Descriptor(
            self.key, self.long, self.repetitions, u, roots=len(self.descriptors) + 1,
            root_index=len(self.descriptors), ncs=last.ncs,
            restricted=last.restricted if restricted is None else restricted, windows=windows,
            first_preamble=first_preamble, threshold=last.threshold, deadline=last.deadline)
        self.descriptors.append(desc)
        for other in self.descriptors:
            other.roots = len(self.descriptors)
        self.rejected.append(desc)

    def plant(self, repetition, u, window, delay, gain=1.0, doppler=0):
        self.preambles[repetition].append(Preamble(window, delay, gain, doppler, u))

    def lane_tones(self, repetition, rng, scale=None, prbs=None):
        """Every lane's decompressed tones and section words for one repetition."""
        n, _ = pm.sizes(self.long)
        scale = self.scale if scale is None else scale
        lanes = []
        sections = []
        for lane in range(8):
            phase = np.exp(2j * np.pi * ((lane * 0.137 + repetition * 0.31) % 1.0))
            waves = []
            for p in self.preambles[repetition]:
                desc = self.descriptor(p.root)
                du = pm.root_distance(p.root, n)
                shift = pm.cyclic_shifts(desc.ncs, desc.restricted, du, self.long, 64)[p.window]
                wave = stimulus.preamble(p.root, shift, p.delay, self.long, p.doppler)
                waves.append((wave, p.gain * self.levels[lane] * phase))
            tones = stimulus.antenna_tones(waves, self.long, self.noise_level, rng, scale)
            words = pm.pack_section(self.key, repetition, tones, self.long, self.width, self.method,
                                    prbs=prbs)
            sections.append(words)
            lanes.append(pm.decompress(words, self.long)[1])
        self.tones[repetition] = lanes
        return sections

    def reports(self):
        result = []
        for desc in self.descriptors:
            if desc in self.rejected:
                result.append(pm.summary_report(self.key, desc.root, 0, pm.FLAG_REJECTED, 0))
                continue
            tones = [None if r in self.skipped else t for r, t in enumerate(self.tones)]
            reports = pm.root_reports(desc, tones, self.flags)
            if self.loose:
                reports[-1] |= LOOSE_MARK
            result.extend(reports)
        return result

    def planted(self):
        """(root, preamble index, delay) of every preamble planted in any repetition."""
        seen = set()
        for repetition in self.preambles:
            for p in repetition:
                desc = self.descriptor(p.root)
                seen.add((p.root, desc.first_preamble + p.window, p.delay))
        return seen


class Case:
    def __init__(self, name, text):
        self.name = name
        self.text = text
        self.sections = []
        self.lane_free = [0] * 8
        self.descriptor_entries = []
        self.occasions = []
        self.strobes = []
        self.bursts = []
        self.lane_counts = False
        self.rng = np.random.default_rng(sum(ord(c) for c in name))
        self.flush(FLUSH_TIME)
        self.loose_notes = []
        self.absent_notes = []
        self.extra_reports = []
        self.core_estimate = 0

    def flush(self, time):
        """Send one zero word with tone_last on every lane. After a reset the ingress discards
        words up to and including the next tone_last, and this word is the one it discards."""
        for lane in range(8):
            self.send(lane, [0], time)

    def occasion(self, *args, **kwargs):
        occasion = Occasion(self, *args, **kwargs)
        self.occasions.append(occasion)
        return occasion

    def present(self, occasion, time=DESCRIPTOR_TIME):
        for desc in occasion.descriptors:
            self.descriptor_entries.append((time, desc.pack()))

    def send(self, lane, words, time, burst=None, last=True):
        start = max(time, self.lane_free[lane])
        if burst is not None and start != time:
            raise ValueError(f"lane {lane}: burst at {time} behind words up to {start}")
        for i, word in enumerate(words):
            self.sections.append((lane, int(last and i == len(words) - 1), start + i, word, burst))
        self.lane_free[lane] = start + len(words)
        return start + len(words)

    def send_burst(self, lane_words, time, count):
        """Send the first count words of each lane's section back to back from time on, in a
        window in which the fronthaul clocks run at the testbench's burst rate, and the rest
        at the line rate after a pause."""
        burst = len(self.bursts)
        self.bursts.append((time - BURST_LEAD, time + count - 1 + BURST_TAIL))
        rest = time + count + BURST_TAIL + BURST_PAUSE
        end = rest
        for lane, words in enumerate(lane_words):
            self.send(lane, words[:count], time, burst, last=len(words) == count)
            if len(words) > count:
                end = max(end, self.send(lane, words[count:], rest))
        return end

    def ingress(self):
        """Each lane's sections through the ingress FIFO's model."""
        results = []
        for lane in range(8):
            stream = [(e[3], e[1], e[4]) for e in sorted(self.sections, key=lambda e: e[2]) if e[0] == lane]
            results.append(pm.ingress(stream))
        return results

    def apply_ingress(self, results):
        """Flag every occasion that lost a section to an overflow in any lane: it is never ready
        in all lanes and is reported at its deadline with the dropped and deadline flags."""
        for result in results:
            for fate, words in result.sections:
                if fate != "cut":
                    continue
                header = pm.parse_header(words[0])
                for occasion in self.occasions:
                    if occasion.key == header["key"]:
                        occasion.flags |= pm.FLAG_DROPPED | pm.FLAG_DEADLINE
                        occasion.skipped = set(range(occasion.repetitions))
                        occasion.loose = occasion.loose or occasion.repetitions > 1

    def lane_counters(self, results):
        """SECTIONS_GOOD, SECTIONS_DROPPED and FIFO_OVERFLOWS expected in each lane. Sections
        are counted only where the case says that they don't depend on timing: a whole section
        is then good when its key is an occasion's and its header is valid."""
        counters = []
        keys = {o.key: o for o in self.occasions}
        for result in results:
            good = 0
            dropped = 0
            for fate, words in result.sections:
                if fate == "lost":
                    continue
                header = pm.parse_header(words[0])
                occasion = keys.get(header["key"])
                valid = fate == "kept" and occasion is not None
                if valid:
                    try:
                        pm.decompress(words, occasion.long)
                    except pm.SectionError:
                        valid = False
                if valid:
                    good += 1
                else:
                    dropped += 1
            if not self.lane_counts:
                good = dropped = UNCHECKED
            counters.append((good, dropped, result.overflows))
        return counters

    def send_repetition(self, occasion, repetition, time, lanes=range(8), scale=None, corrupt=(), prbs=None):
        """Send one repetition's section on every lane at the same fronthaul time; a lane
        in corrupt gets a section with an unlisted mantissa width."""
        sections = occasion.lane_tones(repetition, self.rng, scale, prbs)
        end = time
        for lane in lanes:
            words = list(sections[lane])
            if lane in corrupt:
                words[0] = (words[0] & ~(0xF << 26)) | (10 << 26)
            end = max(end, self.send(lane, words, time))
        return end

    def expected(self):
        result = []
        for occasion in self.occasions:
            if not occasion.aborted:
                result.extend(occasion.reports())
        return result + self.extra_reports

    def write(self):
        folder = os.path.join(CASES, self.name)
        os.makedirs(folder, exist_ok=True)
        results = self.ingress()
        self.apply_ingress(results)
        entries = sorted(self.sections, key=lambda e: (e[2], e[0]))
        with open(os.path.join(folder, "sections.hex"), "w") as f:
            for lane, last, time, word, _ in entries:
                f.write(f"{lane:01x}{last:01x}{time:08x}{word:016x}\n")
            f.write("F" * 26 + "\n")
        with open(os.path.join(folder, "lanes.hex"), "w") as f:
            for good, dropped, overflows in self.lane_counters(results):
                f.write(f"{good:08x}{dropped:08x}{overflows:08x}\n")
            f.write("F" * 24 + "\n")
        if self.bursts:
            with open(os.path.join(folder, "bursts.hex"), "w") as f:
                for first, last in self.bursts:
                    f.write(f"{first:08x}{last:08x}\n")
                f.write("F" * 16 + "\n")
        with open(os.path.join(folder, "descriptors.hex"), "w") as f:
            for time, word in self.descriptor_entries:
                f.write(f"{time:08x}{word:032x}\n")
            f.write("F" * 40 + "\n")
        reports = self.expected()
        with open(os.path.join(folder, "expected.hex"), "w") as f:
            for word in reports:
                f.write(f"{word:016x}\n")
            f.write("F" * 16 + "\n")
        if self.strobes:
            with open(os.path.join(folder, "strobes.hex"), "w") as f:
                for cycle in self.strobes:
                    f.write(f"{cycle:08x}\n")
                f.write("F" * 8 + "\n")
        with open(os.path.join(folder, "case.txt"), "w") as f:
            f.write(f"{self.name}: generated by model/make_cases.py, do not edit\n\n")
            f.write(self.text.strip() + "\n")
            if self.loose_notes:
                f.write("\nChecked by kind, key, root and flags (bit 22 of the summary in expected.hex):\n")
                for note in self.loose_notes:
                    f.write(f"- {note}\n")
            if self.absent_notes:
                f.write("\nNot in expected.hex:\n")
                for note in self.absent_notes:
                    f.write(f"- {note}\n")
            f.write("\nOccasions:\n")
            for occasion in self.occasions:
                f.write(f"- key {occasion.key:06x}: {'long' if occasion.long else 'short'}, "
                        f"{occasion.repetitions} repetition{'s' if occasion.repetitions > 1 else ''}, roots "
                        f"{', '.join(str(d.root) for d in occasion.descriptors)}, "
                        f"deadline {occasion.descriptors[0].deadline:04x}\n")
            detections = sum(1 for r in reports if r >> 62 == pm.KIND_DETECTION)
            last_time = max((e[2] for e in entries), default=0)
            f.write(f"\n{len(entries)} section words (last sent at fronthaul cycle {last_time}), "
                    f"{len(self.descriptor_entries)} descriptors, {len(reports)} reports "
                    f"({detections} detections).\n")
            f.write(f"The case needs about {self.core_estimate:,} core cycles, counting 6,400 for a "
                    "long and 1,400 for a short correlation.\n")
        return reports

    def summary(self, reports):
        roots = sum(1 for r in reports if r >> 62 == pm.KIND_SUMMARY)
        detections = len(reports) - roots
        print(f"{self.name}: {len(self.sections)} section words, {len(self.descriptor_entries)} "
              f"descriptors, {roots} roots, {detections} detections, "
              f"about {self.core_estimate} core cycles")
        for occasion in self.occasions:
            found = set()
            for desc in occasion.descriptors:
                if desc in occasion.rejected:
                    continue
                for word in occasion.reports():
                    fields = pm.report_fields(word)
                    if fields["kind"] == pm.KIND_DETECTION:
                        found.add((fields["preamble"], fields["delay"]))
            wanted = {(p, d) for _, p, d in occasion.planted()}
            missing = wanted - found
            extra = found - wanted
            if (missing or extra) and not occasion.loose and not occasion.flags:
                print(f"  key {occasion.key:06x}: planted and found differ, missing {sorted(missing)}, "
                      f"extra {sorted(extra)}")


def correlation_cycles(long_count, short_count):
    return 6400 * long_count + 1400 * short_count


# Cases

def long_basic():
    case = Case("long_basic", """
NR long format, one repetition, one root (u = 129, N_CS = 26, 32 windows) with four preambles
at different delays and levels, received on eight antennas whose levels span 1:8 so that the
lanes' block exponents differ. A second occasion is near full scale, with N_CS = 0 (one window
over the whole sequence) and two repetitions, the second four times louder than the first, so
that the profile's exponent grows between them. Its second repetition is sent after the first
occasion's correlation has freed a slot.

Three more long occasions of one root (keys 019480, 119480 and 219480, roots 3 to 5), whose
sections never arrive, are presented first. They hold banks 0 to 2 and both slots until their
deadline (unit 2, core cycle 8,192), so the two roots above take banks 3 and 4, and the growing
exponent is applied in an upper bank. They are reported with the deadline flag alone, and the
other sections are sent after their release, from fronthaul cycle 3,100.
""")
    blockers = []
    for carrier in range(3):
        blocker = pm.Descriptor(pm.key_of(carrier, 101, 2, 0), 1, 1, 3 + carrier, ncs=26,
                                windows=32, deadline=0x0002)
        case.descriptor_entries.append((DESCRIPTOR_TIME, blocker.pack()))
        blockers.append(blocker)

    key = pm.key_of(0, 100, 2, 0)
    first = case.occasion(key, 1, 1, [129], ncs=26, deadline=0x0100)
    first.plant(0, 129, 3, 5, 0.8)
    first.plant(0, 129, 10, 12, 0.5)
    first.plant(0, 129, 17, 20, 0.35)
    first.plant(0, 129, 28, 2, 1.2)
    case.present(first)

    loud = case.occasion(pm.key_of(1, 100, 2, 0), 1, 2, [400], ncs=0, deadline=0x0180,
                         threshold=200, scale=7000.0, noise_level=0.05,
                         levels=(1.0, 0.95, 0.9, 0.98, 1.0, 0.92, 0.97, 0.94))
    loud.plant(0, 400, 0, 100, 1.0)
    loud.plant(1, 400, 0, 100, 1.0)
    case.present(loud)

    for blocker in blockers:
        case.extra_reports.append(pm.summary_report(blocker.key, blocker.root, 0,
                                                    pm.FLAG_DEADLINE, 0))

    start = 3100
    case.send_repetition(first, 0, start)
    case.send_repetition(loud, 0, start + 300)
    case.send_repetition(loud, 1, start + fh_cycles(LONG_SLOT_TIME), scale=28000.0)
    case.core_estimate = core_cycles_of(start) + LONG_SLOT_TIME + correlation_cycles(2, 0)
    return case


def multi_root():
    case = Case("multi_root", """
NR format 2: four repetitions of one long occasion with two roots (u = 129 and 710, N_CS = 26,
32 windows each). Repetitions 0 and 1 are sent at once and fill both tone slots. Repetition 2 is
sent once repetition 0 has been correlated against both roots, whichever order the scheduler
takes them in (three correlations of 7,600 cycles and a margin), and repetition 3 after four.
The same preambles repeat in every repetition, over fresh noise.

A long occasion with four repetitions and nine roots, whose nine 1,024-bin profiles can never all
be held while its repetitions wait for slots, is rejected: nine summaries with the rejected flag
and no section.

A long occasion with one repetition and ten roots (N_CS = 119, 7 windows each, the last root
with 1), more roots than banks, is sent once format 2's third repetition has freed its slot
(seven correlations). Its tones are kept while its roots reuse the profiles one after another.
""")
    format2 = case.occasion(pm.key_of(0, 200, 3, 0), 1, 4, [129, 710], ncs=26, deadline=0x0100)
    for repetition in range(4):
        format2.plant(repetition, 129, 6, 4, 0.4)
        format2.plant(repetition, 129, 21, 11, 0.25)
        format2.plant(repetition, 710, 2, 8, 0.3)
        format2.plant(repetition, 710, 30, 17, 0.5)
    case.present(format2)

    rejected = case.occasion(pm.key_of(1, 200, 3, 0), 1, 4, [1, 838, 2, 837, 3, 836, 4, 835, 5],
                             ncs=119, deadline=0x0180)
    rejected.flags = pm.FLAG_REJECTED
    rejected.loose = True
    rejected.skipped = {0, 1, 2, 3}
    case.present(rejected)
    case.loose_notes.append(f"key {rejected.key:06x} (nine long roots, four repetitions): rejected, "
                            "no section and no correlation")

    roots = [129, 710, 140, 699, 120, 719, 3, 836, 2, 837]
    ten = case.occasion(pm.key_of(2, 200, 3, 0), 1, 1, roots, ncs=119, deadline=0x0200)
    ten.plant(0, 129, 1, 30, 0.5)
    ten.plant(0, 719, 4, 3, 0.6)
    ten.plant(0, 837, 0, 70, 0.7)
    ten.plant(0, 2, 5, 50, 0.4)
    case.present(ten)

    case.send_repetition(format2, 0, FIRST_SECTION)
    case.send_repetition(format2, 1, FIRST_SECTION + 300)
    # Pace for either order of roots and repetitions: a slot can stay busy until the third
    # correlation after its repetition became ready.
    case.send_repetition(format2, 2, FIRST_SECTION + fh_cycles(3 * LONG_SLOT_TIME + 1000))
    case.send_repetition(format2, 3, FIRST_SECTION + fh_cycles(4 * LONG_SLOT_TIME + 1000))
    case.send_repetition(ten, 0, FIRST_SECTION + fh_cycles(7 * LONG_SLOT_TIME + 1000))
    case.core_estimate = core_cycles_of(FIRST_SECTION) + 7 * LONG_SLOT_TIME + 1000 + correlation_cycles(10, 0)
    return case


def short_carriers():
    case = Case("short_carriers", """
Four carriers of short format (139-point sequences, 256 bins), three roots each: twelve 256-bin
profiles, more than the eight banks, so banks hold up to four profiles. Carriers 0 and 1 have two
repetitions (NR A1 style), carrier 2 one, and carrier 3 is an LTE format 4 style occasion (one
repetition, N_CS = 15). All six sections are sent at once into short regions.

Each carrier uses another compression: block floating point with 8-, 12- and 14-bit mantissas
for carriers 0 to 2, and uncompressed 16-bit samples for carrier 3, whose header still carries a
width of 12.
""")
    specs = [
        (0, 2, [1, 138, 2], 6, 8, 1),
        (1, 2, [25, 114, 70], 13, 12, 1),
        (2, 1, [44, 95, 60], 10, 14, 1),
        (3, 1, [5, 134, 17], 15, 12, 0),
    ]
    occasions = []
    for carrier, repetitions, roots, ncs, width, method in specs:
        occasion = case.occasion(pm.key_of(carrier, 300, 4, 1), 0, repetitions, roots, ncs=ncs,
                                 deadline=0x0100 + carrier, width=width, method=method)
        case.present(occasion)
        occasions.append(occasion)

    for repetition in range(2):
        occasions[0].plant(repetition, 1, 4, 2, 0.6)
        occasions[0].plant(repetition, 2, 10, 3, 0.4)
        occasions[1].plant(repetition, 114, 7, 6, 0.5)
        occasions[1].plant(repetition, 70, 1, 9, 0.7)
    occasions[2].plant(0, 44, 12, 4, 0.6)
    occasions[2].plant(0, 60, 0, 2, 0.5)
    occasions[3].plant(0, 134, 3, 7, 0.8)
    occasions[3].plant(0, 17, 8, 11, 0.5)

    time = FIRST_SECTION
    for occasion in occasions:
        for repetition in range(occasion.repetitions):
            case.send_repetition(occasion, repetition, time)
            time += 50
    case.core_estimate = core_cycles_of(FIRST_SECTION) + correlation_cycles(0, 18)
    return case


def restricted():
    case = Case("restricted", """
Restricted sets on long format. Type A: root with d_u = 100, N_CS = 15, fifteen cyclic shifts;
preambles with a Doppler shift of +1 and -1 subcarrier and one without. Type B: root with
d_u = 225, N_CS = 15, eight cyclic shifts including those from the second start offset;
preambles with Doppler shifts of +1, -1 and +2 subcarriers.

Restricted sets on short format, one occasion for each type with one root in every d_u range
of the standard's section and N_CS = 4 (5 for d_u = 38, so that its set uses the third start
offset). Type A has d_u = 10, 50, 59 and 2, type B d_u = 15, 29, 38, 42, 51, 65 and 35. The
last root of each has no cyclic shift in its set and gives a summary alone. A preamble is
planted in the last window of every other root, and for type A also in the first. Type B also
has three roots that intake rejects but counts among the occasion's roots: u = 139 (N_ZC),
restricted set 3, and first preamble 60 with eight windows. The short sections are sent once
the first long correlation has freed a slot. The antenna levels put the largest block exponent
in lane 0 for type A and in lane 5 for type B, and the two use 16-bit and 9-bit block floating
point.
""")
    n = pm.NZC_LONG
    type_a_root = pm.inverse(100, n)
    type_b_root = pm.inverse(225, n)
    type_a = case.occasion(pm.key_of(0, 400, 5, 2), 1, 1, [type_a_root], ncs=15, restricted=1,
                           deadline=0x0100)
    type_a.plant(0, type_a_root, 2, 4, 0.6, doppler=1)
    type_a.plant(0, type_a_root, 7, 9, 0.5)
    type_a.plant(0, type_a_root, 12, 6, 0.7, doppler=-1)
    case.present(type_a)

    type_b = case.occasion(pm.key_of(1, 400, 5, 2), 1, 1, [type_b_root], ncs=15, restricted=2,
                           deadline=0x0101)
    type_b.plant(0, type_b_root, 1, 5, 0.6, doppler=1)
    type_b.plant(0, type_b_root, 4, 8, 0.5, doppler=2)
    type_b.plant(0, type_b_root, 6, 3, 0.7, doppler=-1)
    case.present(type_b)

    short_n = pm.NZC_SHORT
    short_sets = (
        (1, (10, 50, 59, 2), (4.0, 0.5, 0.7, 0.35, 1.2, 0.25, 0.5, 0.4), 16),
        (2, (15, 29, (38, 5), 42, 51, 65, 35), (0.3, 1.0, 0.2, 0.9, 0.3, 2.5, 0.1, 0.5), 9),
    )
    short_occasions = []
    for index, (kind, distances, levels, width) in enumerate(short_sets):
        roots = []
        for du in distances:
            du, root_ncs = du if isinstance(du, tuple) else (du, 4)
            roots.append((pm.inverse(du, short_n), None, root_ncs))
        occasion = case.occasion(pm.key_of(2 + index, 400, 6, 2), 0, 1, roots, ncs=4,
                                 restricted=kind, deadline=0x0102 + index, levels=levels,
                                 width=width, noise_level=0.5, threshold=48)
        for desc in occasion.descriptors:
            shifts = pm.cyclic_shifts(desc.ncs, kind, pm.root_distance(desc.root, short_n), 0, 64)
            if shifts and kind == 1:
                occasion.plant(0, desc.root, 0, 1, 2.0)
            if shifts:
                occasion.plant(0, desc.root, len(shifts) - 1, 2, 2.5)
        short_occasions.append(occasion)
    type_b_short = short_occasions[1]
    type_b_short.reject_root(short_n)
    type_b_short.reject_root(5, restricted=3)
    type_b_short.reject_root(6, windows=8, first_preamble=60)
    for occasion in short_occasions:
        case.present(occasion)

    case.send_repetition(type_a, 0, FIRST_SECTION)
    case.send_repetition(type_b, 0, FIRST_SECTION + 300)
    # The long repetitions hold both slots, so the short sections wait until the first long
    # correlation has freed one.
    short_time = FIRST_SECTION + fh_cycles(LONG_SLOT_TIME)
    case.send_repetition(short_occasions[0], 0, short_time)
    case.send_repetition(short_occasions[1], 0, short_time + 100)
    case.core_estimate = core_cycles_of(FIRST_SECTION) + correlation_cycles(2, 11)
    return case


def ingress_order():
    case = Case("ingress_order", """
Four short occasions X, Y, Z and W (carriers 0 to 3) with one repetition and one root each.
Lanes 0-3 receive X, Y, Z, W and lanes 4-7 receive Z, W, X, Y. W's section on lane 6 has an
unlisted mantissa width (10), so that lane drops it. W is never ready in all eight lanes and is
reported at its deadline (unit 4, core cycle 16,384) with the dropped and deadline flags.

Then two bursts faster than the read side can answer, each reaching an empty FIFO on every
lane, in windows of bursts.hex in which the fronthaul clocks run at the testbench's burst rate.
Single zero words ahead of each burst set every lane's FIFO pointer, so that the sixteen bursts
meet each of the sixteen pointer values once.

- K (key 07d1c3) sends its first 8 words in a burst at pointer L on lane L, and the rest at the
  line rate. The 8 words fill the FIFO and none is refused, so K is taken whole and checked bit
  for bit, ahead of its deadline at unit 4.
- B (key 17d1c3) sends its first 9 words in a burst at pointer L + 8 on lane L. The ninth finds
  the FIFO full on every lane: FIFO_OVERFLOWS counts it, the rest of B is discarded, and the
  decompressor abandons B with EVT_DROP when C's header arrives. B is reported at its deadline
  (unit 4) with the dropped and deadline flags.
- C (key 27d1c3) follows B at the line rate and is taken whole.

lanes.hex gives each lane's SECTIONS_GOOD, SECTIONS_DROPPED (the zero words included) and
FIFO_OVERFLOWS.
""")
    occasions = []
    for carrier, u in enumerate((3, 136, 50, 89)):
        deadline = 0x0004 if carrier == 3 else 0x0100 + carrier
        occasion = case.occasion(pm.key_of(carrier, 500, 6, 3), 0, 1, [u], ncs=10, deadline=deadline)
        occasion.plant(0, u, carrier + 2, 3 + carrier, 0.6)
        case.present(occasion)
        occasions.append(occasion)
    dropped = occasions[3]
    dropped.flags = pm.FLAG_DROPPED | pm.FLAG_DEADLINE
    dropped.loose = True
    dropped.skipped = {0}
    case.loose_notes.append(f"key {dropped.key:06x} (W): dropped on lane 6, never ready in all lanes, "
                            "reported at its deadline (unit 4) with the dropped and deadline flags")

    sections = {}
    for occasion in occasions:
        sections[occasion.key] = occasion.lane_tones(0, case.rng)
    sections[dropped.key][6][0] = (sections[dropped.key][6][0] & ~(0xF << 26)) | (10 << 26)

    orders = ((0, 1, 2, 3), (2, 3, 0, 1))
    for group, order in enumerate(orders):
        for lane in range(4 * group, 4 * group + 4):
            time = FIRST_SECTION
            for index in order:
                time = case.send(lane, sections[occasions[index].key][lane], time) + 20

    # Three more short occasions for the bursts: K is kept, B is cut by an overflow, and C
    # follows B at the line rate.
    kept = case.occasion(pm.key_of(0, 500, 7, 3), 0, 1, [22], ncs=10, deadline=0x0004)
    kept.plant(0, 22, 1, 6, 0.6)
    cut = case.occasion(pm.key_of(1, 500, 7, 3), 0, 1, [71], ncs=10, deadline=0x0004)
    cut.plant(0, 71, 2, 4, 0.6)
    after = case.occasion(pm.key_of(2, 500, 7, 3), 0, 1, [117], ncs=10, deadline=0x0100)
    after.plant(0, 117, 3, 5, 0.6)
    for occasion in (kept, cut, after):
        case.present(occasion)

    # Bring each lane's FIFO pointer to the value wanted at each burst with single zero words,
    # one every four cycles so that the FIFO stays nearly empty, then let it drain.
    def pad(pointer_wanted, time):
        results = case.ingress()
        end = time
        for lane in range(8):
            written = sum(len(words) for fate, words in results[lane].sections if fate == "kept")
            for filler in range((pointer_wanted(lane) - written) % 16):
                end = max(end, case.send(lane, [0], time + 4 * filler))
        return end + 100

    time = pad(lambda lane: lane, max(case.lane_free) + 100)
    time = case.send_burst(kept.lane_tones(0, case.rng), time, pm.FIFO_DEPTH)
    time = pad(lambda lane: lane + 8, time + 100)
    time = case.send_burst(cut.lane_tones(0, case.rng), time, pm.FIFO_DEPTH + 1)
    case.send_repetition(after, 0, time + 20)
    case.lane_counts = True
    case.core_estimate = 4 * 4096 + 1000
    return case


def repetitions():
    case = Case("repetitions", """
A long occasion with three roots and the earlier deadline runs while the four repetitions of a
short occasion arrive, one at the start and the others during the long correlations. Each short
repetition holds different preambles, so a repetition correlated from another one's tones
changes the profile.
""")
    long_occasion = case.occasion(pm.key_of(0, 600, 7, 0), 1, 1, [129, 710, 140], ncs=46,
                                  deadline=0x0040)
    long_occasion.plant(0, 129, 4, 10, 0.5)
    long_occasion.plant(0, 710, 9, 30, 0.6)
    long_occasion.plant(0, 140, 16, 2, 0.4)
    case.present(long_occasion)

    short = case.occasion(pm.key_of(1, 600, 7, 1), 0, 4, [7], ncs=8, deadline=0x0080)
    short.plant(0, 7, 2, 3, 0.7)
    short.plant(1, 7, 5, 1, 0.7)
    short.plant(2, 7, 2, 3, 0.5)
    short.plant(2, 7, 11, 6, 0.6)
    short.plant(3, 7, 14, 4, 0.8)
    case.present(short)

    case.send_repetition(long_occasion, 0, FIRST_SECTION)
    case.send_repetition(short, 0, FIRST_SECTION + 300)
    case.send_repetition(short, 1, FIRST_SECTION + fh_cycles(3000))
    case.send_repetition(short, 2, FIRST_SECTION + fh_cycles(9000))
    case.send_repetition(short, 3, FIRST_SECTION + fh_cycles(15000))
    case.core_estimate = core_cycles_of(FIRST_SECTION) + correlation_cycles(3, 4)
    return case


def workload():
    case = Case("workload", """
Sustained NR long-format traffic on all eight antennas: four occasions of one repetition and two
roots each, eight 1,024-point correlations back to back. Occasions 0 and 1 arrive at the start;
occasion 2 arrives once occasion 0 has freed its slot and occasion 3 once occasion 1 has, while
the engine still has a correlation waiting, so it never idles for want of tones. The timing
holds for correlations of 5,200 to 7,500 cycles.
""")
    occasions = []
    root_pairs = ((129, 710), (140, 699), (120, 719), (3, 836))
    for index, roots in enumerate(root_pairs):
        occasion = case.occasion(pm.key_of(index, 700, 8, 0), 1, 1, list(roots), ncs=26,
                                 deadline=0x0100 + index)
        occasion.plant(0, roots[0], 3 + index, 5 + 2 * index, 0.5)
        occasion.plant(0, roots[1], 20 - index, 9, 0.4)
        case.present(occasion)
        occasions.append(occasion)
    case.send_repetition(occasions[0], 0, FIRST_SECTION)
    case.send_repetition(occasions[1], 0, FIRST_SECTION + 300)
    case.send_repetition(occasions[2], 0, FIRST_SECTION + fh_cycles(16000))
    case.send_repetition(occasions[3], 0, FIRST_SECTION + fh_cycles(30500))
    case.core_estimate = core_cycles_of(FIRST_SECTION) + correlation_cycles(8, 0)
    return case


def resets():
    case = Case("resets", """
Traffic for each reset alone. The testbench applies each reset at its minimum length, at a
point set by the section count on lane 0 or lane 4 (the flush word at cycle 100 is section 0
of every lane). Fronthaul times below are in cycles of the lane's fh_clk.

- fh_rst0_n at word 40 of lane 0's section 1, occasion F0 (short, but its section carries 70
  PRBs, 246 words, of which the tones after 139 are ignored). The rest of F0's section on lanes
  0-3 is discarded. F0 is never complete in lanes 0-3 and is reported at its deadline (unit 3)
  with the dropped and deadline flags. Occasion G follows on lanes 0-3 at cycle 1,600 and is
  checked bit for bit. Before G arrives, the testbench reads STATUS and SECTIONS_DROPPED of
  lanes 0-3 in bursts on the ring. Each lane must show that the cut section was abandoned and
  counted once as dropped (the flush word never reaches the decompressor), and G's report then
  shows that every lane took G whole.
- fh_rst1_n at word 100 of lane 4's section 2, occasion F1 (246 words as F0), after its 139
  tones, so the lanes are waiting for the section's last word. F1's deadline is
  far off, so it is still live at the core reset and gives no report. Lanes 4-7 are checked as
  lanes 0-3, once the reads of lanes 0-3 have ended, with H as their next section. Occasion H is the next section on lanes 4-7, at cycle 2,400, followed
  by F0 at 2,500. On lanes 0-3 H is sent at 1,800. H is checked bit for bit, and the testbench
  checks that it is reported before the core reset.
- ring_rst_n at core cycle 7,000, while F0's section on lanes 4-7 and H's correlation are in
  flight. No report depends on it.
- core_rst_n at word 40 of lane 0's section 5, F1's section on lanes 0-3, sent at cycle 4,700
  (core cycle about 13,420), after F0's report. The reset aborts F1 and L, a near-full-scale
  long occasion whose sections are sent on every lane at cycle 4,335 (section 4 of lane 0), so
  that the reset falls near the middle of L's correlation pass, after every lane has written a
  value out of range in it. The descriptor of P has time 13,432, so it waits through the reset
  and is presented in the first cycle after the release. Lanes 4-7 get a flush word at cycle
  4,850, and lanes 0-3 discard F1's tail. P's sections follow at cycle 5,300 on every lane. P is
  quiet enough that no lane halves any of its stages, so a range flag left over from L would
  raise its profile exponent. P is checked bit for bit.
""")
    f0 = case.occasion(pm.key_of(1, 900, 0, 0), 0, 1, [55], ncs=10, deadline=0x0003)
    f0.plant(0, 55, 3, 2, 0.6)
    f0.flags = pm.FLAG_DROPPED | pm.FLAG_DEADLINE
    f0.loose = True
    f0.skipped = {0}
    case.loose_notes.append(f"key {f0.key:06x} (F0): section cut by fh_rst0_n on lanes 0-3, "
                            "reported at its deadline with the dropped and deadline flags")
    g = case.occasion(pm.key_of(2, 900, 0, 0), 0, 1, [33], ncs=10, deadline=0x0100)
    g.plant(0, 33, 4, 5, 0.6)
    f1 = case.occasion(pm.key_of(3, 900, 0, 0), 0, 1, [56], ncs=10, deadline=0x0101)
    f1.plant(0, 56, 2, 3, 0.6)
    f1.aborted = True
    case.absent_notes.append(f"key {f1.key:06x} (F1): cut by fh_rst1_n on lanes 4-7, then aborted "
                             "by the core reset")
    h = case.occasion(pm.key_of(0, 900, 0, 0), 0, 1, [91], ncs=10, deadline=0x0103)
    h.plant(0, 91, 6, 4, 0.6)
    loud = case.occasion(pm.key_of(1, 901, 1, 0), 1, 1, [200], ncs=26, deadline=0x0104,
                         scale=16000.0)
    loud.plant(0, 200, 2, 6, 0.6)
    loud.aborted = True
    case.absent_notes.append(f"key {loud.key:06x} (L): correlating when the core reset aborts it")
    for occasion in (f0, g, f1, h, loud):
        case.present(occasion)

    long_section = pm.PRBS_LONG
    f0_sections = f0.lane_tones(0, case.rng, prbs=long_section)
    g_sections = g.lane_tones(0, case.rng)
    f1_sections = f1.lane_tones(0, case.rng, prbs=long_section)
    h_sections = h.lane_tones(0, case.rng)
    loud_sections = loud.lane_tones(0, case.rng)
    for lane in range(4):
        case.send(lane, f0_sections[lane], 800)
        case.send(lane, g_sections[lane], 1600)
        case.send(lane, h_sections[lane], 1800)
        case.send(lane, loud_sections[lane], 4335)
        case.send(lane, f1_sections[lane], 4700)
    for lane in range(4, 8):
        case.send(lane, g_sections[lane], 800)
        case.send(lane, f1_sections[lane], 900)
        case.send(lane, h_sections[lane], 2400)
        case.send(lane, f0_sections[lane], 2500)
        case.send(lane, loud_sections[lane], 4335)

    reset_core_cycle = core_cycles_of(4740)
    p = case.occasion(pm.key_of(0, 901, 1, 0), 0, 1, [70], ncs=12, deadline=0x0102, scale=200.0)
    p.plant(0, 70, 5, 3, 0.6)
    case.present(p, reset_core_cycle + 12)
    for lane in range(4, 8):
        case.send(lane, [0], 4850)
    case.send_repetition(p, 0, 5300)
    case.core_estimate = core_cycles_of(5300) + 1400 + 1000
    return case


def overload():
    case = Case("overload", """
Arrivals beyond the admissible rate, a ninth occasion, a missed deadline and a long report
stall, all on short format. A frame strobe at core cycle 1,000 starts frame 1, so every
deadline is written in frame 1 (unit u of frame 1 passes at core cycle 1,000 + 4,096 u).

Nine occasions are presented at once. Eight take the tags: D, O1 to O6 and S. The ninth, N,
waits for a tag with desc_ready low.

- D has two repetitions and its deadline at unit 2 (core cycle 9,192). Repetition 0 arrives at
  once. Repetition 1 is sent with 70 PRBs (246 words) from fronthaul cycle 3,150, so it is still
  being written on every lane when the deadline passes. D is reported with the deadline flag,
  and its tag, regions and profile are reused only after all eight lanes have answered the
  release.
- O1 to O6 have one repetition and four preambles each (O2 three, so that its summary finds
  the report queue full), 29 reports in all, far more than the report queue holds. The testbench holds rpt_ready low for 40,000 cycles from the first report,
  and every report must still arrive. Their deadline (unit 14, core cycle 58,344) is earlier than
  S's, so they take regions before S, and late enough to pass only after the stall.
- S has 16 repetitions, sent back to back at the line rate right after the O sections, more
  than the 14 short regions can take, so some of its sections are dropped. It is never complete
  and is reported at its deadline (unit 15, core cycle 62,440) with the dropped and deadline
  flags.
- N's section is sent at fronthaul cycle 20,000 (core cycle about 56,600), after the report stall
  has ended, and N is checked bit for bit.
""")
    case.strobes = [1000]
    frame = 0x1000
    d = case.occasion(pm.key_of(0, 1000, 1, 0), 0, 2, [17], ncs=13, deadline=frame | 2)
    d.plant(0, 17, 2, 3, 0.6)
    d.plant(1, 17, 2, 3, 0.6)
    d.flags = pm.FLAG_DEADLINE
    d.loose = True
    d.skipped = {0, 1}
    case.loose_notes.append(f"key {d.key:06x} (D): misses its deadline, deadline flag")
    case.present(d)

    others = []
    for index in range(6):
        u = (5, 19, 41, 77, 101, 123)[index]
        o = case.occasion(pm.key_of(1 + index % 3, 1000, 2 + index, 0), 0, 1, [u], ncs=13,
                          deadline=frame | 0x0E, threshold=96)
        for preamble in range(3 if index == 1 else 4):
            o.plant(0, u, 1 + 2 * preamble + index % 2, 2 + (3 * preamble + index) % 9, 0.5 + 0.1 * preamble)
        case.present(o)
        others.append(o)

    burst = case.occasion(pm.key_of(3, 1000, 9, 0), 0, 16, [88], ncs=13, deadline=frame | 0x0F)
    for repetition in range(16):
        burst.plant(repetition, 88, 4, 5, 0.5)
    burst.flags = pm.FLAG_DROPPED | pm.FLAG_DEADLINE
    burst.loose = True
    burst.skipped = set(range(16))
    case.loose_notes.append(f"key {burst.key:06x} (S): sections beyond the admissible rate dropped, "
                            "dropped and deadline flags")
    case.present(burst)

    ninth = case.occasion(pm.key_of(0, 1001, 0, 0), 0, 1, [99], ncs=13, deadline=frame | 0x110)
    ninth.plant(0, 99, 6, 4, 0.6)
    case.present(ninth)

    time = FIRST_SECTION
    case.send_repetition(d, 0, time)
    for o in others:
        time = case.send_repetition(o, 0, time)
    for repetition in range(16):
        case.send_repetition(burst, repetition, time)
        time += 43
    case.send_repetition(d, 1, 3150, prbs=pm.PRBS_LONG)
    case.send_repetition(ninth, 0, 20000)
    case.core_estimate = 1000 + 15 * 4096 + 3000
    return case


def reset_lengths():
    case = Case("reset_lengths", """
Traffic after the last release of the resets: one short occasion (two roots) and one long
occasion (one root), sent at once. Times count from the release that follows the reset
sequences.
""")
    short = case.occasion(pm.key_of(2, 800, 1, 0), 0, 1, [11, 128], ncs=12, deadline=0x0100)
    short.plant(0, 11, 3, 4, 0.6)
    short.plant(0, 128, 7, 2, 0.5)
    case.present(short)
    long_occasion = case.occasion(pm.key_of(3, 800, 1, 0), 1, 1, [300], ncs=38, deadline=0x0101)
    long_occasion.plant(0, 300, 9, 13, 0.5)
    case.present(long_occasion)
    case.send_repetition(short, 0, FIRST_SECTION)
    case.send_repetition(long_occasion, 0, FIRST_SECTION + 100)
    case.core_estimate = core_cycles_of(FIRST_SECTION) + correlation_cycles(1, 2)
    return case


BUILDERS = {
    "long_basic": long_basic,
    "multi_root": multi_root,
    "short_carriers": short_carriers,
    "restricted": restricted,
    "ingress_order": ingress_order,
    "repetitions": repetitions,
    "workload": workload,
    "overload": overload,
    "resets": resets,
    "reset_lengths": reset_lengths,
}


def main(names):
    names = names or list(BUILDERS)
    for name in names:
        print(f"building {name}")
        case = BUILDERS[name]()
        reports = case.write()
        case.summary(reports)


if __name__ == "__main__":
    main(sys.argv[1:])
