#!/usr/bin/env python3
"""Unit cases of the correlation engine"""

import argparse
import os
import random
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import numpy as np  # noqa: E402

import prach_model as model  # noqa: E402
import stimulus  # noqa: E402

SLOT_WORDS = 256
SHORT_REGION_WORDS = 36

# seed of the search for the last write-back cases, one whose search ends within a second
LAST_WRITE_SEED = 5


def random_tones(rng, n, amplitude):
    return [(rng.randint(-amplitude, amplitude - 1), rng.randint(-amplitude, amplitude - 1)) for _ in range(n)]


def preamble_tones(u, delay, long, scale, seed):
    samples = stimulus.preamble(u, 0, delay, long)
    return stimulus.antenna_tones([(samples, 1.0)], long, 0.5, np.random.default_rng(seed), scale)


def spread(pair, half_span):
    mask = half_span - 1
    return ((pair & ~mask) << 1) | (pair & mask)


def first_wide_pair(z, long, twiddles):
    """Per stage written back, the first write-back pair (in the engine's order) holding a value
    outside [-8192, 8191], or None where there is none or where halving would not change the next
    stage's first butterfly. The arithmetic is the model's."""
    _, m = model.sizes(long)
    stages = m.bit_length() - 1
    wr_table, wi_table = twiddles
    x = np.array(z, dtype=np.int64).reshape(m, 2)
    found = []
    for s in range(1, stages):
        if x.min() < -model.HALVING_LIMIT - 1 or x.max() > model.HALVING_LIMIT:
            x = (x + 1) >> 1
        span = m >> s
        blocks = x.reshape(m // (2 * span), 2, span, 2)
        a = blocks[:, 0]
        b = blocks[:, 1]
        t = np.arange(span) << (s - 1)
        dr = a[:, :, 0] - b[:, :, 0]
        di = a[:, :, 1] - b[:, :, 1]
        out = np.empty_like(blocks)
        out[:, 0] = a + b
        out[:, 1, :, 0] = (dr * wr_table[t] - di * wi_table[t] + (1 << 13)) >> 14
        out[:, 1, :, 1] = (dr * wi_table[t] + di * wr_table[t] + (1 << 13)) >> 14
        x = out.reshape(m, 2)
        wide = ((x < -model.HALVING_LIMIT - 1) | (x > model.HALVING_LIMIT)).any(axis=1)
        half_span = m // 4 >> (s - 1)
        words = spread(np.arange(m // 4), half_span)
        partners = words | half_span
        pairs_wide = wide[2 * words] | wide[2 * words + 1] | wide[2 * partners] | wide[2 * partners + 1]

        # only a value outside 0 and 1 changes when halved
        first_inputs = x[[0, span // 2]]
        changes = bool(((first_inputs != 0) & (first_inputs != 1)).any())
        found.append(int(np.argmax(pairs_wide)) if pairs_wide.any() and changes else None)
    return found


def last_write_tones(long, seed):
    """Tones for which some stage first leaves [-8192, 8191] in its last write-back, so that the
    next stage's halving rests on the last range check alone: a few large tones over weak noise.
    Found by a fixed search, which forms the correlation products itself and checks the result
    with the model."""
    rng = random.Random(seed)
    n, m = model.sizes(long)
    twiddles = tuple(np.array(table, dtype=np.int64) for table in model.twiddle_table(m))
    cosines = np.array(model.cos_table(n), dtype=np.int64)
    sines = np.array(model.sin_table(n), dtype=np.int64)
    while True:
        root = rng.randint(1, n - 1)
        phases = np.array(model.phase_index(model.inverse(root, n), long))
        tones = random_tones(rng, n, 64)
        for _ in range(rng.randint(1, 4)):
            amplitude = rng.randint(4000, 16000)
            tones[rng.randrange(n)] = (rng.choice((-1, 1)) * amplitude, rng.randint(-amplitude, amplitude))
        y = np.array(tones, dtype=np.int64)
        c = cosines[phases]
        s = sines[phases]
        z = np.zeros((m, 2), dtype=np.int64)
        z[:n, 0] = (y[:, 0] * c + y[:, 1] * s + (1 << 14)) >> 15
        z[:n, 1] = (y[:, 1] * c - y[:, 0] * s + (1 << 14)) >> 15
        if m // 4 - 1 in first_wide_pair(z, long, twiddles):
            exact = model.correlate(tones, model.inverse(root, n), long)
            if m // 4 - 1 in first_wide_pair(exact, long, twiddles):
                return root, tones


def stage_1(x, twiddles):
    """Stage 1's sums and twiddled differences, in place, with the model's arithmetic."""
    m = len(x)
    wr_table, wi_table = twiddles
    a = x[:m // 2]
    b = x[m // 2:]
    dr = a[:, 0] - b[:, 0]
    di = a[:, 1] - b[:, 1]
    wr = wr_table[:m // 2]
    wi = wi_table[:m // 2]
    out = np.empty_like(x)
    out[:m // 2] = a + b
    out[m // 2:, 0] = (dr * wr - di * wi + (1 << 13)) >> 14
    out[m // 2:, 1] = (dr * wi + di * wr + (1 << 13)) >> 14
    return out


def outside(values):
    return (values < -model.HALVING_LIMIT - 1) | (values > model.HALVING_LIMIT)


def classify(tones, uinv, long):
    """Stage 1's halving (h1), stage 2's halving for the outcome taken and for the other, and the
    butterflies and products that decide them. Checks the fused pass's identities on the way:
    the halved outcome's sums and twiddled differences follow from the full-precision ones."""
    n, m = model.sizes(long)
    twiddles = tuple(np.array(table, dtype=np.int64) for table in model.twiddle_table(m))
    x = np.array(model.correlate(tones, uinv, long), dtype=np.int64)
    full = stage_1(x, twiddles)
    halved = stage_1((x + 1) >> 1, twiddles)

    # sums: S' = (S + k) / 2, twiddled differences: T' = (P + dW + 2^14) >> 15
    half = m // 2
    a = x[:half]
    b = x[half:]
    k = (a & 1) + (b & 1)
    d = (a & 1) - (b & 1)
    wr = twiddles[0][:half]
    wi = twiddles[1][:half]
    difference = a - b
    product = np.stack([difference[:, 0] * wr - difference[:, 1] * wi,
                        difference[:, 0] * wi + difference[:, 1] * wr], axis=1)
    correction = np.stack([d[:, 0] * wr - d[:, 1] * wi, d[:, 0] * wi + d[:, 1] * wr], axis=1)
    sums = (full[:half] + k) >> 1
    differences = (product + correction + (1 << 14)) >> 15
    e = full[half:] - 2 * halved[half:]
    if ((full[:half] + k) % 2).any() or (sums != halved[:half]).any() or (differences != halved[half:]).any() \
            or (full[:half] != 2 * halved[:half] - k).any() or e.min() < -2 or e.max() > 2:
        raise AssertionError("the fused pass's identities do not hold")

    h1 = bool(outside(x).any())
    taken, other = (halved, full) if h1 else (full, halved)
    wide = outside(taken).any(axis=1)
    butterflies = np.flatnonzero(wide[:half] | wide[half:])
    products = np.flatnonzero(outside(x[:n]).any(axis=1))
    return {
        "h1": h1,
        "h2": bool(wide.any()),
        "differs": bool(wide.any()) != bool(outside(other).any()),
        "last product": list(products) == [n - 1],
        "last pair": long and len(butterflies) > 0 and set(butterflies) <= {n - 1 - half, n - half},
    }


def place_product(tones, k, target, uinv, long):
    """Set tone k so that its correlation product is target exactly in I and nearest in Q."""
    cosines, sines = model.reference(uinv, long)
    c = cosines[k]
    s = sines[k]
    scale = (1 << 15) / (c * c + s * s)
    re0 = round((target[0] * c - target[1] * s) * scale)
    im0 = round((target[0] * s + target[1] * c) * scale)
    best = None
    for re in range(re0 - 4, re0 + 5):
        for im in range(im0 - 4, im0 + 5):
            zr = (re * c + im * s + (1 << 14)) >> 15
            zi = (im * c - re * s + (1 << 14)) >> 15
            if zr == target[0] and -32768 <= re <= 32767 and -32768 <= im <= 32767:
                miss = abs(zi - target[1])
                if best is None or miss < best[0]:
                    best = (miss, re, im)
    tones[k] = (best[1], best[2])


def halving_cases(rng, long):
    """Tones that put stage 1's and stage 2's halving on either side, with products at the
    limits and the decision on the last product or the last fused pair."""
    n, m = model.sizes(long)
    half = m // 2
    partner = n - 1 - half
    cases = []

    def build(name, placements, want):
        root = rng.randint(1, n - 1)
        uinv = model.inverse(root, n)
        tones = random_tones(rng, n, 64)
        for k, target in placements:
            place_product(tones, k, target, uinv, long)
        found = classify(tones, uinv, long)
        for key, value in want.items():
            if found[key] != value:
                raise AssertionError(f"{name}: {key} is {found[key]}, wanted {value}")
        cases.append((name, long, root, tones))

    build("inside", [(n // 5, (8191, 100)), (n - 3, (-8192, -100))], {"h1": False})
    build("outside", [(n // 7, (8192, 0))], {"h1": True})
    build("outside", [(n - 5, (-50, -8193))], {"h1": True})
    build("differs", [(partner // 2, (6000, -3000)), (partner // 2 + half, (6000, -3000))],
          {"h1": False, "h2": True, "differs": True})
    build("differs", [(partner // 3, (9000, 2000))], {"h1": True, "h2": False, "differs": True})
    build("last prod", [(n - 1, (8192, 0))], {"h1": True, "last product": True})
    if long:
        build("last pair", [(partner, (6000, 100)), (n - 1, (6000, 100))], {"h1": False, "h2": True, "last pair": True})
        build("last pair", [(partner, (9000, 0)), (n - 1, (9000, 0))], {"h1": True, "h2": True, "last pair": True})
    return cases


def case_list(rng):
    cases = []
    # name, long, root, tone source
    for long in (1, 0):
        n, _ = model.sizes(long)
        roots = [1, 129, n - 1, rng.randint(2, n - 2)]
        cases.append(("full-scale", long, roots[0], random_tones(rng, n, 32768)))
        cases.append(("full-scale", long, roots[1], random_tones(rng, n, 32768)))
        cases.append(("tiny", long, roots[2], random_tones(rng, n, 2)))
        cases.append(("zero", long, roots[3], [(0, 0)] * n))
        cases.append(("preamble", long, roots[1], preamble_tones(roots[1], 37, long, 3000.0, 1)))
        cases.append(("preamble", long, roots[3], preamble_tones(roots[3], 5, long, 300.0, 2)))
        cases.append(("coherent", long, roots[2], preamble_tones(roots[2], 0, long, 32000.0, 3)))
        cases.append(("moderate", long, rng.randint(1, n - 1), random_tones(rng, n, 700)))
        cases.append(("last write", long) + last_write_tones(long, LAST_WRITE_SEED))
        cases += halving_cases(rng, long)
    return cases


def every_root(rng):
    cases = []
    for long in (1, 0):
        n, _ = model.sizes(long)
        for root in range(1, n):
            cases.append(("root", long, root, random_tones(rng, n, 2000)))
    return cases


def word_of(tones, index):
    word = 0
    for j in range(4):
        k = 4 * index + j
        if k < len(tones):
            re, im = tones[k]
            word |= ((re & 0xFFFF) | ((im & 0xFFFF) << 16)) << (32 * j)
    return word


def write_case(directory, number, name, long, root, tones, offset, rng):
    n, m = model.sizes(long)
    uinv = model.inverse(root, n)
    x, e = model.lane_correlation(tones, uinv, long)
    common = min(e + offset, 15)
    bins = model.lane_bins(x, e, common)
    if long:
        slot = rng.randint(0, 1)
        part = 7
        base = 0
    else:
        slot = rng.randint(0, 1)
        part = rng.randint(0, 6)
        base = SHORT_REGION_WORDS * part
    region = (slot << 3) | part

    # fill every word with noise, then place the region
    memory = [rng.getrandbits(128) for _ in range(2 * SLOT_WORDS)]
    for w in range((n + 3) // 4):
        memory[slot * SLOT_WORDS + base + w] = word_of(tones, w)

    prefix = os.path.join(directory, f"case_{number}")
    with open(prefix + "_meta.hex", "w") as handle:
        for value in (long, uinv, region, common, e):
            handle.write(f"{value:x}\n")
    with open(prefix + "_tones.hex", "w") as handle:
        for word in memory:
            handle.write(f"{word:032x}\n")
    with open(prefix + "_bins.hex", "w") as handle:
        for value in bins:
            handle.write(f"{value:06x}\n")
    peak = max(bins)
    print(f"case {number}: {name:10s} long {long} root {root:3d} uinv {uinv:3d} region {region:2d} "
          f"e {e:2d} E {common:2d} peak bin {peak}")


def write_lane_section(directory):
    """One long section for the lane bench, as sent, with the model's exponent and bins for the
    lane's own correlation of it (common exponent equal to the lane's)."""
    key = 0x0B1E57
    root = 129
    uinv = model.inverse(root, model.NZC_LONG)
    tones = [(model.sat16(re), model.sat16(im)) for re, im in preamble_tones(root, 37, 1, 3000.0, 7)]
    words = model.pack_section(key, 0, tones, 1, width=9, method=1)
    _, lane_tones = model.decompress(words, 1)
    x, e = model.lane_correlation(lane_tones, uinv, 1)
    bins = model.lane_bins(x, e, e)
    with open(os.path.join(directory, "lane_section.hex"), "w") as handle:
        for word in words:
            handle.write(f"{word:016x}\n")
    with open(os.path.join(directory, "lane_meta.hex"), "w") as handle:
        for value in (key, uinv, e, len(words)):
            handle.write(f"{value:x}\n")
    with open(os.path.join(directory, "lane_bins.hex"), "w") as handle:
        for value in bins:
            handle.write(f"{value:06x}\n")
    print(f"lane section: key {key:06x} root {root} uinv {uinv} {len(words)} words, e {e}, peak bin {max(bins)}")

    # the bench's short sections: uncompressed, tone k is (64k, -64k)
    short_root = 5
    short_uinv = model.inverse(short_root, model.NZC_SHORT)
    ramp = [(64 * k, -64 * k) for k in range(12 * model.PRBS_SHORT)]
    _, short_tones = model.decompress(model.pack_section(0, 0, ramp, 0, width=16, method=0), 0)
    x, e = model.lane_correlation(short_tones, short_uinv, 0)
    bins = model.lane_bins(x, e, e)
    with open(os.path.join(directory, "lane_short_meta.hex"), "w") as handle:
        for value in (short_uinv, e):
            handle.write(f"{value:x}\n")
    with open(os.path.join(directory, "lane_short_bins.hex"), "w") as handle:
        for value in bins:
            handle.write(f"{value:06x}\n")
    print(f"short sections: root {short_root} uinv {short_uinv}, e {e}, peak bin {max(bins)}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("directory")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--every-root", action="store_true", help="one case for each root of both lengths")
    parser.add_argument("--lane-section", action="store_true", help="one long section for the lane bench instead")
    args = parser.parse_args()
    os.makedirs(args.directory, exist_ok=True)
    if args.lane_section:
        write_lane_section(args.directory)
        return
    for stale in os.listdir(args.directory):
        if stale.startswith("case_"):
            os.remove(os.path.join(args.directory, stale))
    rng = random.Random(args.seed)
    cases = every_root(rng) if args.every_root else case_list(rng)
    kinds = {1: {}, 0: {}}
    for number, (name, long, root, tones) in enumerate(cases):
        write_case(args.directory, number, name, long, root, tones, 2 * (number % 2), rng)
        found = classify(tones, model.inverse(root, model.sizes(long)[0]), long)
        labels = ["stage 1 halved" if found["h1"] else "stage 1 not halved"]
        labels += [label for label in ("differs", "last product", "last pair") if found[label]]
        if name == "last write":
            labels.append("last write")
        for label in labels:
            kinds[long][label] = kinds[long].get(label, 0) + 1

    # count the cases of each kind, last, for the test's log
    order = ("stage 1 not halved", "stage 1 halved", "differs", "last product", "last pair", "last write")
    text = {"differs": "stage 2's halving differs between the outcomes", "last product": "decided by the last product",
            "last pair": "decided by the last fused pair", "last write": "last write-back search"}
    parts = []
    for long in (1, 0):
        points = model.sizes(long)[1]
        counts = ", ".join(f"{kinds[long].get(label, 0)} {text.get(label, label)}" for label in order
                           if label != "last pair" or long)
        parts.append(f"{points} points: {counts}")
    print(f"{len(cases)} cases; " + "; ".join(parts))


if __name__ == "__main__":
    main()
