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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("directory")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--every-root", action="store_true", help="one case for each root of both lengths")
    args = parser.parse_args()
    os.makedirs(args.directory, exist_ok=True)
    for stale in os.listdir(args.directory):
        if stale.startswith("case_"):
            os.remove(os.path.join(args.directory, stale))
    rng = random.Random(args.seed)
    cases = every_root(rng) if args.every_root else case_list(rng)
    for number, (name, long, root, tones) in enumerate(cases):
        write_case(args.directory, number, name, long, root, tones, 2 * (number % 2), rng)


if __name__ == "__main__":
    main()
