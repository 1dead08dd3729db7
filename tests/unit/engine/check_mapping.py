#!/usr/bin/env python3
"""Scratch bank mapping of the IFFT"""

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


def schedule(points, multipliers):
    """Bank accesses and range checks of one correlation, pass by pass, in cycles."""
    rules = SCHEDULES[multipliers]
    tones = 839 if points == 1024 else 139
    stages = points.bit_length() - 1
    pairs = points // 4
    passes = []

    # correlate pass: one word a write-back, into one bank
    words = (tones + 1) // 2
    writes = []
    for word in range(words):
        count = word if rules["tones_a_count"] == 2 else 2 * word + 1
        writes.append((count + rules["correlate_check"] + 1, word))
    last_check = writes[-1][0] - 1
    passes.append({"reads": [], "halvings": [], "writes": writes, "last_check": last_check})

    # stages written back, in natural pair order
    start = last_check + rules["after_correlate"]
    half_span = points // 4
    for stage in range(1, stages):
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
        passes.append({"reads": reads, "halvings": halvings, "writes": writes,
                       "last_check": last_issue + READ_TO_CHECK})
        start = last_issue + rules["stage_spacing"]
        half_span //= 2
    return passes, rules


def check_schedule(points, multipliers):
    """Bank conflicts, reads before their write-back and halving before the decision."""
    passes, rules = schedule(points, multipliers)
    faults = 0
    written = {}
    for number, current in enumerate(passes):
        if number > 0:
            previous = passes[number - 1]

            # a bank is never read and written in the same cycle
            write_cycles = {(cycle, parity(word)) for cycle, word in previous["writes"] + current["writes"]}
            conflicts = sum(1 for cycle, word in current["reads"] if (cycle, parity(word)) in write_cycles)

            # every word is read after the previous pass wrote it back
            margin = min(cycle - written[word] for cycle, word in current["reads"])

            # the first butterfly meets the previous pass's last range check
            decision = previous["last_check"] + rules["decision_delay"]
            halving = min(current["halvings"]) - decision
            if conflicts or margin < 1 or halving < 0:
                faults += 1
            print(f"  {points} points, {multipliers} multiplier(s), stage {number}: {conflicts} bank conflicts, "
                  f"reads {margin} or more cycles after their write-back, first halving {halving} "
                  f"cycles after the decision")
        for cycle, word in current["writes"]:
            written[word] = cycle
    return faults


def main():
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
            faults += check_schedule(points, multipliers)

    # the schedule check must reject stages that start two cycles sooner
    print("checking that a stage spacing two cycles short is caught")
    SCHEDULES[2]["stage_spacing"] -= 2
    caught = check_schedule(256, 2)
    SCHEDULES[2]["stage_spacing"] += 2
    if caught == 0:
        print("MAPPING FAIL: the short spacing was not caught")
        return 1
    if faults:
        print(f"MAPPING FAIL: {faults} faults")
        return 1
    print("MAPPING PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
