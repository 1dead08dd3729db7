#!/usr/bin/env python3
"""Scratch bank mapping and schedules of the IFFT"""

import argparse
import sys


def parity(value):
    return bin(value).count("1") & 1


def spread(pair, half_span):
    mask = half_span - 1
    return ((pair & ~mask) << 1) | (pair & mask)


def bit_reverse(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def check(points, bank_of=parity):
    stages = points.bit_length() - 1
    words = points // 2
    faults = 0
    for stage in range(1, stages):
        span = points >> stage
        half_span = span // 2
        seen = set()
        butterflies = set()
        for pair in range(points // 4):
            first = spread(pair, half_span)
            second = first | half_span
            if bank_of(first) == bank_of(second):
                faults += 1
            seen.update((first, second))
            for lane in range(2):
                top = 2 * first + lane
                bottom = 2 * second + lane
                if bottom - top != span or top % (2 * span) >= span:
                    faults += 1
                butterflies.add(top)
        if len(seen) != words or len(butterflies) != points // 2:
            faults += 1
        print(f"  {points} points, stage {stage}: span {span}, {len(seen)} words, {len(butterflies)} butterflies")

    # readout: cycle 2k holds bins k and k + M/2, cycle 2k + 1 bins k + M/4 and k + 3M/4
    quarter = points // 4
    for cycle in range(points // 2):
        group = bit_reverse(cycle >> 1, stages - 2)
        word = 2 * group + (cycle & 1)
        partner = word ^ 1
        if bank_of(word) == bank_of(partner):
            faults += 1
        k = cycle >> 1
        expected = (k, k + 2 * quarter) if cycle % 2 == 0 else (k + quarter, k + 3 * quarter)
        bins = (bit_reverse(2 * word, stages), bit_reverse(2 * word + 1, stages))
        if bins != expected:
            faults += 1
    print(f"  {points} points, readout: {points // 2} words")
    return faults


# Cycles from a read issue of the engine's control: the banks take the read, the butterfly halves
# its inputs (the second butterfly of the word pair one cycle later), the write-back is
# range-checked, and the banks take the write-back.
READ_TO_BANK = 1
READ_TO_HALVING = 3
READ_TO_CHECK = 9
READ_TO_WRITE = 10

# Schedules of the two multiplier counts. A correlate count writes its word CORRELATE_CHECK
# cycles later (with one multiplier, at the count of the word's second tone). With one multiplier
# a stage starts once the pipeline has drained and the block exponent has registered its
# decision. With two, the next stage's first read follows the previous stage's last read by
# STAGE_SPACING cycles, stage 1 starts one cycle after the last correlate write-back, and the
# engine passes the last range check straight to the halving register.
SCHEDULES = {
    1: {"tones_a_count": 1, "correlate_check": 8, "after_correlate": 3, "stage_spacing": 12,
        "decision_delay": 3},
    2: {"tones_a_count": 2, "correlate_check": 8, "after_correlate": 1, "stage_spacing": 6,
        "decision_delay": 0},
}

# Fused pass of 1,024 points with two multipliers, in cycles from a tone's count: the product
# leaves the second multiplier, the butterfly forms sum and difference, the twiddle product, the
# write-back of the pair's second butterfly. Partner reads are issued on even counts, tone reads
# one cycle after counts divisible by 4, and a side word is written 16 cycles after the count of
# its last butterfly. Stage 2 reads the lower stream's word 3 cycles and the upper stream's 1
# cycle before a window's first read, and decodes both one cycle after that read.
FUSED = {
    "correlate_tones": 328,
    "product": 8,
    "butterfly": 2,
    "twiddle": 3,
    "write": 1,
    "partner_read": 5,
    "tone_read": 1,
    "side_write": 16,
    "lower_side_read": 3,
    "upper_side_read": 1,
    "side_decode": 1,
    "to_stage_2": 12,
    "decision_delay": 1,
}

# Side bits in the tone slot, and the tone slot's read latency
SIDE_LOWER_WORD = 212
SIDE_UPPER_WORD = 234
SIDE_ENTRIES = 12
SLOT_READ_LATENCY = 2

# Short parts 5 and 6 of a slot, which a released long region's slot may be armed with. A
# release takes effect in the cycle in which the lane registers it, and a new region's first
# section word can reach the slot in the next cycle at the earliest.
REARMED_WORDS = range(180, 251)
RELEASE_TO_INGRESS = 1


def sequence_length(points):
    return 839 if points == 1024 else 139


def written_stages(start, points, first_stage, spacing, passes):
    """Stages from first_stage to the last written one, in natural pair order."""
    stages = points.bit_length() - 1
    pairs = points // 4
    words = (sequence_length(points) + 1) // 2
    half_span = points // 4 >> (first_stage - 1)
    for stage in range(first_stage, stages):
        reads = []
        halvings = []
        writes = []
        for pair in range(pairs):
            issue = start + 2 * pair
            first = spread(pair, half_span)
            second = first | half_span
            reads.append((issue + READ_TO_BANK, first))
            if not (stage == 1 and second >= words):
                reads.append((issue + READ_TO_BANK, second))
            halvings += [issue + READ_TO_HALVING, issue + READ_TO_HALVING + 1]
            writes += [(issue + READ_TO_WRITE, first), (issue + READ_TO_WRITE, second)]
        last_issue = start + 2 * (pairs - 1)
        passes.append({"name": f"stage {stage}", "reads": reads, "halvings": halvings, "writes": writes,
                       "checks": [last_issue + READ_TO_CHECK], "first_issue": start,
                       "last_issue": last_issue})
        start = last_issue + spacing
        half_span //= 2
    return passes


def schedule(points, multipliers):
    """Bank and tone slot accesses and range checks of one unfused correlation, in cycles."""
    rules = SCHEDULES[multipliers]
    tones = sequence_length(points)

    # correlate pass: one word a write-back, into one bank
    words = (tones + 1) // 2
    writes = []
    for word in range(words):
        count = word if rules["tones_a_count"] == 2 else 2 * word + 1
        writes.append((count + rules["correlate_check"] + 1, word))
    last_check = writes[-1][0] - 1
    counts_a_word = 4 // rules["tones_a_count"]
    tone_reads = [(1 + counts_a_word * word, "tone read", word) for word in range((tones + 3) // 4)]
    passes = [{"name": "correlate", "reads": [], "halvings": [], "writes": writes, "checks": [last_check]}]

    # stages written back, in natural pair order
    written_stages(last_check + rules["after_correlate"], points, 1, rules["stage_spacing"], passes)
    for current in passes[1:]:
        current["decision_delay"] = rules["decision_delay"]
    return {"passes": passes, "slot": tone_reads, "side": None}


def fused_schedule(broken=()):
    """Bank and tone slot accesses, range checks and side bit lifetime of a fused 1,024-point
    correlation, in cycles from its start. broken names faults to put in on purpose."""
    rules = dict(FUSED)
    if "partner reads on odd counts" in broken:
        rules["partner_read"] -= 1
    if "stage 2 two cycles early" in broken:
        rules["to_stage_2"] -= 2
    if "stage 2 one cycle late" in broken:
        rules["to_stage_2"] += 1
    if "side writes on tone reads" in broken:
        rules["side_write"] -= 2
    if "side writes next to tone reads" in broken:
        rules["side_write"] -= 1
    if "side reads in consecutive cycles" in broken:
        rules["lower_side_read"] = 2
    if "upper side read at the window's first read" in broken:
        rules["upper_side_read"] = 0
    if "side reads in swapped order" in broken:
        rules["lower_side_read"], rules["upper_side_read"] = 1, 3
    points = 1024
    tones = sequence_length(points) + 1
    first_fused = rules["correlate_tones"] // 2
    last_count = first_fused + tones - rules["correlate_tones"] - 1
    check_delay = rules["product"] + rules["butterfly"] + rules["twiddle"]
    write_delay = check_delay + rules["write"]

    def cycle(count):
        return 1 + count

    def tone_of(count):
        return count + first_fused

    # correlate part: two tones a count, one word a count into the banks
    correlate_delay = rules["product"] + (400 if "correlate part written late" in broken else 0)
    correlate_writes = []
    product_checks = []
    for count in range(first_fused):
        correlate_writes.append((cycle(count + correlate_delay + 1), count))
        product_checks.append(cycle(count + rules["product"]))
    passes = [{"name": "correlate part", "reads": [], "halvings": [], "writes": correlate_writes,
               "checks": product_checks}]

    # fused parts: butterfly j takes a = Z[j] and b = Z[j + 512]
    reads = []
    writes = []
    checks = []
    side_last_count = {}
    entries = 8 if "side words closed every 8 butterflies" in broken else SIDE_ENTRIES
    for count in range(first_fused, last_count + 1):
        tone = tone_of(count)
        j = tone if tone < 512 else tone - 512
        checks.append(cycle(count + rules["product"]))
        if tone >= 512 and count % 2 == 0:
            reads.append((cycle(count + rules["partner_read"]) + READ_TO_BANK, j // 2))
        if count % 2 == 1:
            checks.append(cycle(count + check_delay))
            writes.append((cycle(count + write_delay), j // 2))
            writes.append((cycle(count + write_delay), j // 2 + 256))

        # a side word closes with the last butterfly of its 12, or of its part or stream
        stream_base = SIDE_LOWER_WORD if j < 256 else SIDE_UPPER_WORD
        entry = j % 256
        if entry % entries == entries - 1 or entry == 255 or j == 511 or j == 327:
            word = stream_base + entry // SIDE_ENTRIES
            side_last_count.setdefault(word, []).append(count)
    passes.append({"name": "fused stage 1", "reads": reads, "halvings": [], "writes": writes, "checks": checks,
                   "decision_delay": None})

    # written stages from stage 2
    stage_2 = cycle(last_count + rules["to_stage_2"])
    written_stages(stage_2, points, 2, SCHEDULES[2]["stage_spacing"], passes)
    passes[2]["decision_delay"] = rules["decision_delay"]
    for current in passes[3:]:
        current["decision_delay"] = SCHEDULES[2]["decision_delay"]

    # tone reads: every second count of the correlate part, every fourth of the fused parts
    slot = []
    for word in range(tones // 4):
        first_tone = 4 * word
        count = first_tone // 2 if first_tone < rules["correlate_tones"] else first_tone - first_fused
        slot.append((cycle(count + rules["tone_read"]), "tone read", word))

    # side writes at a fixed distance from the count of each word's last butterfly
    side_writes = []
    for word, counts in sorted(side_last_count.items()):
        for count in counts:
            side_writes.append((cycle(count + rules["side_write"]), "side write", word))
    slot += side_writes

    # side reads: one word of each stream for each window of six counts in each half of stage 2
    windows = []
    pairs = points // 4
    for pair in range(pairs):
        count = pair % (pairs // 2)
        if 2 * count % SIDE_ENTRIES:
            continue
        issue = stage_2 + 2 * pair
        lower = SIDE_LOWER_WORD + 2 * count // SIDE_ENTRIES
        upper = SIDE_UPPER_WORD + 2 * count // SIDE_ENTRIES
        slot.append((issue - rules["lower_side_read"], "side read", lower))
        slot.append((issue - rules["upper_side_read"], "side read", upper))
        windows.append({"decode": issue + rules["side_decode"], "lower": lower, "upper": upper})
    slot.sort()

    stage_2_end = passes[2]["last_issue"] + READ_TO_WRITE
    side = {"windows": windows, "stage_2": stage_2, "stage_2_end": stage_2_end,
            "stop": "side writes not stopped by a release" not in broken,
            "release_to_ingress": RELEASE_TO_INGRESS - (1 if "new region written in the release cycle" in broken else 0)}
    return {"passes": passes, "slot": slot, "side": side}


def bank_faults(passes):
    """Single-port banks: one access a bank a cycle, and every read after the previous pass's
    write-back of its word and before its own pass overwrites it."""
    faults = 0
    accesses = {}
    for number, current in enumerate(passes):
        for cycle, word in current["reads"]:
            accesses.setdefault((cycle, parity(word)), []).append("read")
        for cycle, word in current["writes"]:
            accesses.setdefault((cycle, parity(word)), []).append("write")
    conflicts = sum(1 for kinds in accesses.values() if len(kinds) > 1)
    faults += conflicts

    writes_of = {}
    for number, current in enumerate(passes):
        for cycle, word in current["writes"]:
            writes_of.setdefault(word, []).append((cycle, number))
    margin = None
    early = 0
    for number, current in enumerate(passes):
        for cycle, word in current["reads"]:
            before = [entry for entry in writes_of.get(word, []) if entry[0] < cycle]
            if not before or max(before)[1] != number - 1:
                early += 1
                continue
            distance = cycle - max(before)[0]
            margin = distance if margin is None else min(margin, distance)
    faults += early
    return faults, [f"bank ports: {conflicts} cycles with two accesses to a bank, {early} reads before their "
                    f"write-back, reads {margin} or more cycles after it"]


def halving_faults(passes):
    """Each stage's first halving takes the block exponent's decision on the pass before."""
    faults = 0
    lines = []
    for number in range(1, len(passes)):
        current = passes[number]
        if not current["halvings"]:
            continue
        previous = passes[number - 1]
        decision = max(previous["checks"]) + current["decision_delay"]
        distance = min(current["halvings"]) - decision
        if distance < 0:
            faults += 1
        lines.append(f"{current['name']}: first halving {distance} cycles after the decision on {previous['name']}")
    return faults, lines


def slot_faults(slot):
    """Engine accesses of its tone slot: one a cycle, and never two cycles in a row, so an ingress
    write waits at most one cycle."""
    per_cycle = {}
    for cycle, kind, _ in slot:
        per_cycle.setdefault(cycle, []).append(kind)
    doubled = sum(1 for kinds in per_cycle.values() if len(kinds) > 1)
    worst_wait = 0
    for cycle in per_cycle:
        run = 0
        while cycle + run in per_cycle:
            run += 1
        worst_wait = max(worst_wait, run)
    counts = {}
    for _, kind, _ in slot:
        counts[kind] = counts.get(kind, 0) + 1
    kinds = [kind for kind in ("tone read", "side write", "side read") if kind in counts]
    summary = ", ".join(f"{counts[kind]} {kind}s" for kind in kinds)
    return {"slot": doubled, "wait": int(worst_wait > 1)}, [
        f"tone slot: {summary}; {doubled} cycles with two engine accesses, worst ingress wait {worst_wait} cycle(s)"]


def side_faults(slot, side):
    """Side words: each written once, read for every window of stage 2 after that write and in
    time for its decode, and not written again before stage 2's last read."""
    writes = {}
    reads = []
    for cycle, kind, word in slot:
        if kind == "side write":
            writes.setdefault(word, []).append(cycle)
        if kind in ("side read", "tone read"):
            reads.append((cycle, kind, word))
    expected = set(range(SIDE_LOWER_WORD, 256))
    twice = sum(1 for cycles in writes.values() if len(cycles) != 1)
    missing = len(expected - set(writes)) + len(set(writes) - expected)

    # The output register holds the last word returned and the tone word register the one
    # before, so at each decode the upper word must be the latest return and the lower the one
    # before it, each read after its word was written.
    late = 0
    last_read = {}
    for window in side["windows"]:
        returned = [entry for entry in reads if entry[0] + SLOT_READ_LATENCY <= window["decode"]]
        if len(returned) < 2:
            late += 1
            continue
        previous, latest = returned[-2], returned[-1]
        if latest[1:] != ("side read", window["upper"]) or previous[1:] != ("side read", window["lower"]):
            late += 1
            continue
        for cycle, _, word in (previous, latest):
            if not writes.get(word) or min(writes[word]) >= cycle:
                late += 1
            last_read[word] = max(last_read.get(word, cycle), cycle)
    clobbered = sum(1 for word, cycles in writes.items() if any(cycle > min(cycles) and cycle <= last_read.get(word, -1)
                                                                 for cycle in cycles))
    unread = len(expected - set(last_read))
    faults = twice + missing + late + clobbered + unread
    return faults, [f"side bits: {len(writes)} words, {twice} not written exactly once, {missing} outside words "
                    f"{SIDE_LOWER_WORD} to 255 or missing, {unread} never read, {late} of {len(side['windows'])} "
                    f"window decodes without both words read after their write, {clobbered} written again "
                    f"before stage 2's last read"]


def release_faults(slot, side):
    """A release of the running tag at any cycle of the correlation: the side writes stop when the
    lane registers it, and the short parts armed after it take words 180 to 250 from the next
    cycle on. No side write may land on a word of the new parts after the release."""
    side_writes = [(cycle, word) for cycle, kind, word in slot if kind == "side write"]
    releases = range(0, side["stage_2_end"] + 1)
    hit = 0
    for release in releases:
        ingress_from = release + side["release_to_ingress"]
        kept = side_writes if not side["stop"] else [entry for entry in side_writes if entry[0] <= release]
        if any(cycle >= ingress_from and word in REARMED_WORDS for cycle, word in kept):
            hit += 1
    return hit, [f"release: {hit} of {len(releases)} release cycles let a side write land on the new parts' "
                 f"words after the release"]


def schedule_faults(points, multipliers, broken=(), quiet=False):
    """Faults of one schedule by check, printing each check's findings."""
    label = f"{points} points, {multipliers} multiplier(s)"
    if multipliers == 2 and points == 1024:
        label += ", fused"
        result = fused_schedule(broken)
    else:
        result = schedule(points, multipliers)
    passes = result["passes"]
    count, lines = bank_faults(passes)
    checks = [({"bank": count}, lines), slot_faults(result["slot"])]
    count, lines = halving_faults(passes)
    checks.append(({"halving": count}, lines))
    if result["side"] is not None:
        count, lines = side_faults(result["slot"], result["side"])
        checks.append(({"side": count}, lines))
        count, lines = release_faults(result["slot"], result["side"])
        checks.append(({"release": count}, lines))
    faults = {}
    for counts, lines in checks:
        faults.update(counts)
        if not quiet or any(counts.values()):
            for line in lines:
                print(f"  {label}: {line}")
    if not quiet:
        if result["side"] is not None:
            print(f"  {label}: stage 2 reads from cycle {result['side']['stage_2']} and ends at "
                  f"{result['side']['stage_2_end']}")
        print(f"  {label}: last write-back of the last written stage at cycle "
              f"{passes[-1]['last_issue'] + READ_TO_WRITE}")
    return faults


# Each broken fused schedule and the check that must catch it
SELF_TESTS = [
    ("partner reads on odd counts", "bank"),
    ("correlate part written late", "bank"),
    ("stage 2 one cycle late", "bank"),
    ("side writes on tone reads", "slot"),
    ("side writes next to tone reads", "wait"),
    ("side reads in consecutive cycles", "wait"),
    ("upper side read at the window's first read", "side"),
    ("side reads in swapped order", "side"),
    ("side words closed every 8 butterflies", "side"),
    ("side writes not stopped by a release", "release"),
    ("new region written in the release cycle", "release"),
    ("stage 2 two cycles early", "halving"),
]


def self_test():
    """Every check must fail on a schedule broken for it."""
    missed = 0
    for fault, check_name in SELF_TESTS:
        print(f"checking that a broken schedule is caught: {fault}")
        faults = schedule_faults(1024, 2, broken=(fault,), quiet=True)
        caught = [name for name, count in faults.items() if count]
        if check_name in caught:
            print(f"  caught by the {check_name} check")
        else:
            print(f"  NOT caught by the {check_name} check")
            missed += 1

    # the unfused schedules' stage spacing
    print("checking that a stage spacing two cycles short is caught")
    SCHEDULES[2]["stage_spacing"] -= 2
    faults = schedule_faults(256, 2, quiet=True)
    SCHEDULES[2]["stage_spacing"] += 2
    if faults["halving"]:
        print("  caught by the halving check")
    else:
        print("  NOT caught by the halving check")
        missed += 1
    return missed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--self-test", action="store_true", help="also run the checks on broken schedules")
    args = parser.parse_args()

    faults = 0
    for points in (1024, 256):
        faults += check(points)

    # the check must reject a bank rule that conflicts
    print("checking that a conflicting bank rule is caught")
    if check(256, bank_of=lambda word: word & 1) == 0:
        print("MAPPING FAIL: the conflicting rule was not caught")
        return 1

    print("checking the schedules of both multiplier counts")
    for multipliers in (1, 2):
        for points in (1024, 256):
            faults += sum(schedule_faults(points, multipliers).values())

    missed = self_test() if args.self_test else 0
    if missed:
        print(f"MAPPING FAIL: {missed} broken schedules not caught")
        return 1
    if faults:
        print(f"MAPPING FAIL: {faults} faults")
        return 1
    print("MAPPING PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
