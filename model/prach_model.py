"""PRACH detector reference model

Bit-accurate model of the datapath and detector in doc/interface.rst. Every
function works on plain Python integers (numpy int64 inside) and returns the
same integers as the RTL.

Sequence and reference
    inverse(u, n)                     -> u^-1 mod n
    root_distance(u, n)               -> d_u (TS 38.211 section 6.3.3.1)
    phase_index(uinv, long)           -> list of q(k), k = 0 .. N - 1
    reference(uinv, long)             -> (C, S), lists of N ints
    cos_table(n), sin_table(n)        -> rnd(16384 cos/sin(2 pi q / n)), q = 0 .. n - 1
    twiddle_table(m)                  -> (Wr, Wi), t = 0 .. m/2 - 1

Lane datapath
    correlate(tones, uinv, long)      -> Z, list of M (I, Q), zero from N on
    ifft_with_exponent(z, long)       -> (X, e), X in natural bin order
    power(X)                          -> list of Xr^2 + Xi^2
    lane_bins(X, e, E)                -> list of M 24-bit bins
    lane_correlation(tones, uinv, long) -> (X, e), the two steps above

Top datapath
    accumulate(profile, ep, sums, E, first) -> (profile, Ep)
    correlate_repetition(lane_tones, uinv, long, profile, ep, first) -> (profile, Ep)
    noise(profile, long)              -> noise estimate
    restricted_parameters(ncs, restricted, du, n) -> n_shift, d_start, n_group and the rest
    cyclic_shifts(ncs, restricted, du, long, windows) -> list of C_v
    delay_bin(x, long)                -> bin(x)
    window_metrics(profile, desc)     -> (delay, peak metric) of every window
    detect(profile, ep, desc, flags=0) -> list of 64-bit reports
    summary_report(key, root, count, flags, noise_value) -> 64-bit report
    report_fields(word)               -> dict of a report's fields
    root_reports(desc, repetition_tones, flags=0) -> reports of one root from its tones

Sections and descriptors
    compress(tones, width, method=1)  -> list of (exponent, mantissas) PRBs
    pack_section(key, repetition, tones, long, width, method) -> list of 64-bit words
    decompress(words, long)           -> (header fields, tones) or raises SectionError
    section_words(prbs, width, method) -> words of a section, header included
    Descriptor                        -> fields, .pack() and Descriptor.unpack(int)
    key_of(carrier, frame, subframe, slot) -> 22-bit occasion key

Ingress
    ingress(stream)                   -> each section's fate at the ingress FIFO, overflows

A tone is a pair (I, Q) of signed 16-bit ints. Flags are the summary flag bits
as a 3-bit value: dropped 1, deadline missed 2, rejected 4.
"""

import math

import numpy as np

NZC_LONG = 839
NZC_SHORT = 139
NFFT_LONG = 1024
NFFT_SHORT = 256
PRBS_LONG = 70
PRBS_SHORT = 12

FLAG_DROPPED = 1
FLAG_DEADLINE = 2
FLAG_REJECTED = 4

KIND_DETECTION = 0
KIND_SUMMARY = 1

WIDTHS = (8, 9, 12, 14, 16)
POWER_SHIFT = 7
HALVING_LIMIT = 8191
AMPLITUDE = 16384


def sizes(long):
    if long:
        return NZC_LONG, NFFT_LONG
    return NZC_SHORT, NFFT_SHORT


def rnd(x):
    return math.floor(x + 0.5)


def rnd_div(numerator, denominator):
    return (2 * numerator + denominator) // (2 * denominator)


# Sequence and reference

def inverse(u, n):
    return pow(u, -1, n)


def root_distance(u, n):
    q = inverse(u, n)
    if q < n / 2:
        return q
    return n - q


def cos_table(n):
    return [rnd(AMPLITUDE * math.cos(2 * math.pi * q / n)) for q in range(n)]


def sin_table(n):
    return [rnd(AMPLITUDE * math.sin(2 * math.pi * q / n)) for q in range(n)]


def twiddle_table(m):
    wr = [rnd(AMPLITUDE * math.cos(2 * math.pi * t / m)) for t in range(m // 2)]
    wi = [rnd(AMPLITUDE * math.sin(2 * math.pi * t / m)) for t in range(m // 2)]
    return wr, wi


def phase_index(uinv, long):
    n, _ = sizes(long)
    half = (n + 1) // 2
    q = [0] * n
    step = half * (uinv + 1) % n
    for k in range(1, n):
        q[k] = (q[k - 1] + step) % n
        step = (step + uinv) % n
    return q


def reference(uinv, long):
    n, _ = sizes(long)
    cos_values = cos_table(n)
    sin_values = sin_table(n)
    q = phase_index(uinv, long)
    return [cos_values[i] for i in q], [sin_values[i] for i in q]


# Lane datapath

def correlate(tones, uinv, long):
    n, m = sizes(long)
    c, s = reference(uinv, long)
    y = np.array(tones[:n], dtype=np.int64).reshape(n, 2)
    c = np.array(c, dtype=np.int64)
    s = np.array(s, dtype=np.int64)
    zr = (y[:, 0] * c + y[:, 1] * s + (1 << 14)) >> 15
    zi = (y[:, 1] * c - y[:, 0] * s + (1 << 14)) >> 15
    z = [(int(zr[k]), int(zi[k])) for k in range(n)]
    return z + [(0, 0)] * (m - n)


def bit_reverse(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def ifft_with_exponent(z, long):
    _, m = sizes(long)
    stages = m.bit_length() - 1
    wr_table, wi_table = twiddle_table(m)
    wr_table = np.array(wr_table, dtype=np.int64)
    wi_table = np.array(wi_table, dtype=np.int64)
    x = np.array(z, dtype=np.int64).reshape(m, 2)
    exponent = 0
    for s in range(1, stages + 1):
        # halve the stage input when the previous pass left [-8192, 8191]
        if x.min() < -HALVING_LIMIT - 1 or x.max() > HALVING_LIMIT:
            x = (x + 1) >> 1
            exponent += 1

        span = m >> s
        blocks = x.reshape(m // (2 * span), 2, span, 2)
        a = blocks[:, 0]
        b = blocks[:, 1]
        t = np.arange(span) << (s - 1)
        wr = wr_table[t][None, :]
        wi = wi_table[t][None, :]
        dr = a[:, :, 0] - b[:, :, 0]
        di = a[:, :, 1] - b[:, :, 1]
        out = np.empty_like(blocks)
        out[:, 0] = a + b
        out[:, 1, :, 0] = (dr * wr - di * wi + (1 << 13)) >> 14
        out[:, 1, :, 1] = (dr * wi + di * wr + (1 << 13)) >> 14
        x = out.reshape(m, 2)

    natural = [None] * m
    for p in range(m):
        natural[bit_reverse(p, stages)] = (int(x[p, 0]), int(x[p, 1]))
    return natural, exponent


def power(x):
    return [xr * xr + xi * xi for xr, xi in x]


def lane_bins(x, e, common):
    shift = POWER_SHIFT + 2 * (common - e)
    half = 1 << (shift - 1)
    return [(p + half) >> shift for p in power(x)]


def lane_correlation(tones, uinv, long):
    return ifft_with_exponent(correlate(tones, uinv, long), long)


# Top datapath

def accumulate(profile, ep, sums, common, first):
    if first:
        return list(sums), common
    shift = 2 * (common - ep)
    return [(b >> shift) + s for b, s in zip(profile, sums)], common


def correlate_repetition(lane_tones, uinv, long, profile, ep, first):
    """One repetition of one root over all lanes: returns (profile, Ep)."""
    results = [lane_correlation(tones, uinv, long) for tones in lane_tones]
    common = max(e for _, e in results)
    if not first:
        common = max(common, ep)
    sums = None
    for x, e in results:
        bins = lane_bins(x, e, common)
        sums = bins if sums is None else [a + b for a, b in zip(sums, bins)]
    return accumulate(profile, ep, sums, common, first)


def noise(profile, long):
    _, m = sizes(long)
    return sum(profile) >> (m.bit_length() - 1)


def restricted_parameters(ncs, restricted, du, n):
    """Returns (n_shift, d_start, n_group, n_shift_bar, n_shift_bar2, n_shift_bar3,
    d_start_bar, d_start_bar2) of TS 38.211 section 6.3.3.1, or None when the
    root has no cyclic shift in the restricted set."""
    bar2 = 0
    bar3 = 0
    start_bar = 0
    start_bar2 = 0
    if restricted == 1:
        if ncs <= du < n / 3:
            shift = du // ncs
            start = 2 * du + shift * ncs
            group = n // start
            bar = max((n - 2 * du - group * start) // ncs, 0)
        elif n / 3 <= du <= (n - ncs) / 2:
            shift = (n - 2 * du) // ncs
            start = n - 2 * du + shift * ncs
            group = du // start
            bar = min(max((du - group * start) // ncs, 0), shift)
        else:
            return None
    else:
        if ncs <= du < n / 5:
            shift = du // ncs
            start = 4 * du + shift * ncs
            group = n // start
            bar = max((n - 4 * du - group * start) // ncs, 0)
        elif n / 5 <= du <= (n - ncs) / 4:
            shift = (n - 4 * du) // ncs
            start = n - 4 * du + shift * ncs
            group = du // start
            bar = min(max((du - group * start) // ncs, 0), shift)
        elif (n + ncs) / 4 <= du < 2 * n / 7:
            shift = (4 * du - n) // ncs
            start = 4 * du - n + shift * ncs
            group = du // start
            bar = max((n - 3 * du - group * start) // ncs, 0)
            bar2 = min(du - group * start, 4 * du - n - bar * ncs) // ncs
            ones = min(1, bar)
            bar3 = ((1 - ones) * (du - group * start) + ones * (4 * du - n - bar * ncs)) // ncs - bar2
            start_bar = n - 3 * du + group * start + bar * ncs
            start_bar2 = n - 2 * du + group * start + bar2 * ncs
        elif 2 * n / 7 <= du <= (n - ncs) / 3:
            shift = (n - 3 * du) // ncs
            start = n - 3 * du + shift * ncs
            group = du // start
            bar = max((4 * du - n - group * start) // ncs, 0)
            bar2 = min(du - group * start, n - 3 * du - bar * ncs) // ncs
            start_bar = du + group * start + bar * ncs
        elif (n + ncs) / 3 <= du < 2 * n / 5:
            shift = (3 * du - n) // ncs
            start = 3 * du - n + shift * ncs
            group = du // start
            bar = max((n - 2 * du - group * start) // ncs, 0)
        elif 2 * n / 5 <= du <= (n - ncs) / 2:
            shift = (n - 2 * du) // ncs
            start = 2 * (n - 2 * du) + shift * ncs
            group = (n - du) // start
            bar = max((3 * du - n - group * start) // ncs, 0)
        else:
            return None
    if shift <= 0:
        return None
    return shift, start, group, bar, bar2, bar3, start_bar, start_bar2


def cyclic_shifts(ncs, restricted, du, long, windows):
    """C_v for v = 0 .. windows - 1. Windows past the last cyclic shift that
    the set defines are left out, so the list can be shorter than windows."""
    n, _ = sizes(long)
    if ncs == 0:
        return [0][:windows]
    if restricted == 0:
        return [v * ncs for v in range(min(windows, n // ncs))]
    parameters = restricted_parameters(ncs, restricted, du, n)
    if parameters is None:
        return []
    shift, start, group, bar, bar2, bar3, start_bar, start_bar2 = parameters
    w = shift * group + bar
    shifts = [start * (v // shift) + (v % shift) * ncs for v in range(w)]
    if restricted == 2:
        shifts += [start_bar + v * ncs for v in range(bar2)]
        shifts += [start_bar2 + v * ncs for v in range(bar3)]
    return shifts[:windows]


def alias_set(restricted):
    if restricted == 1:
        return (0, 1, -1)
    if restricted == 2:
        return (0, 1, -1, 2, -2)
    return (0,)


def delay_bin(x, long):
    n, m = sizes(long)
    return rnd_div((x % n) * m, n) % m


def window_peak(profile, shift, ncs, du, restricted, long):
    n, _ = sizes(long)
    length = ncs if ncs else n
    aliases = alias_set(restricted)
    best = -1
    best_delay = 0
    for d in range(length):
        metric = sum(profile[delay_bin(d - shift + a * du, long)] for a in aliases)
        if metric > best:
            best = metric
            best_delay = d
    return best_delay, best


def detection_report(key, preamble, delay, ep, peak):
    return ((KIND_DETECTION << 62) | (key << 40) | ((preamble & 0x3F) << 34)
            | (delay << 24) | (ep << 20) | ((peak >> 15) & 0xFFFFF))


def summary_report(key, root, count, flags, noise_value):
    noise_field = min(noise_value >> 8, (1 << 19) - 1)
    return ((KIND_SUMMARY << 62) | (key << 40) | (root << 30) | (count << 23)
            | (flags << 19) | noise_field)


def detect(profile, ep, desc, flags=0):
    """Reports of one root: its detections in window order, then its summary."""
    n, _ = sizes(desc.long)
    du = root_distance(desc.root, n)
    estimate = noise(profile, desc.long)
    aliases = len(alias_set(desc.restricted))
    reports = []
    for v, shift in enumerate(cyclic_shifts(desc.ncs, desc.restricted, du, desc.long, desc.windows)):
        delay, peak = window_peak(profile, shift, desc.ncs, du, desc.restricted, desc.long)
        if 16 * peak > desc.threshold * estimate * aliases:
            reports.append(detection_report(desc.key, desc.first_preamble + v, delay, ep, peak))
    reports.append(summary_report(desc.key, desc.root, len(reports), flags, estimate))
    return reports


def window_metrics(profile, desc):
    """Every window's (delay, peak) for inspection, detected or not."""
    n, _ = sizes(desc.long)
    du = root_distance(desc.root, n)
    return [window_peak(profile, shift, desc.ncs, du, desc.restricted, desc.long)
            for shift in cyclic_shifts(desc.ncs, desc.restricted, du, desc.long, desc.windows)]


def report_fields(word):
    kind = word >> 62
    fields = {"kind": kind, "key": (word >> 40) & 0x3FFFFF}
    if kind == KIND_DETECTION:
        fields.update(preamble=(word >> 34) & 0x3F, delay=(word >> 24) & 0x3FF,
                      exponent=(word >> 20) & 0xF, peak=word & 0xFFFFF)
    else:
        fields.update(root=(word >> 30) & 0x3FF, count=(word >> 23) & 0x7F,
                      flags=(word >> 19) & 0xF, noise=word & 0x7FFFF)
    return fields


# Descriptor

DESCRIPTOR_FIELDS = (
    # name, lsb, width, stored offset
    ("key", 0, 22, 0),
    ("long", 22, 1, 0),
    ("repetitions", 23, 4, 1),
    ("root", 27, 10, 0),
    ("roots", 37, 4, 1),
    ("root_index", 41, 4, 0),
    ("ncs", 45, 10, 0),
    ("restricted", 55, 2, 0),
    ("windows", 57, 7, 0),
    ("first_preamble", 64, 6, 0),
    ("threshold", 70, 8, 0),
    ("deadline", 78, 16, 0),
)


class Descriptor:
    def __init__(self, key, long, repetitions, root, roots=1, root_index=0, ncs=0,
                 restricted=0, windows=1, first_preamble=0, threshold=64, deadline=0x0100):
        self.key = key
        self.long = int(long)
        self.repetitions = repetitions
        self.root = root
        self.roots = roots
        self.root_index = root_index
        self.ncs = ncs
        self.restricted = restricted
        self.windows = windows
        self.first_preamble = first_preamble
        self.threshold = threshold
        self.deadline = deadline

    def pack(self):
        word = 0
        for name, lsb, width, offset in DESCRIPTOR_FIELDS:
            value = getattr(self, name) - offset
            if not 0 <= value < (1 << width):
                raise ValueError(f"descriptor field {name} out of range: {value}")
            word |= value << lsb
        return word

    @classmethod
    def unpack(cls, word):
        values = {}
        for name, lsb, width, offset in DESCRIPTOR_FIELDS:
            values[name] = ((word >> lsb) & ((1 << width) - 1)) + offset
        return cls(**values)

    @property
    def uinv(self):
        n, _ = sizes(self.long)
        return inverse(self.root, n)

    def __repr__(self):
        fields = ", ".join(f"{name}={getattr(self, name)}" for name, _, _, _ in DESCRIPTOR_FIELDS)
        return f"Descriptor({fields})"


def key_of(carrier, frame, subframe, slot):
    return (carrier << 20) | (frame << 10) | (subframe << 6) | slot


# Sections

class SectionError(ValueError):
    """A section that the lane drops."""


def sat16(value):
    return max(-32768, min(32767, value))


def section_prbs(long):
    return PRBS_LONG if long else PRBS_SHORT


def compress_prb(samples, width):
    """Smallest exponent whose rounded mantissas fit the width, and the mantissas."""
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    for exponent in range(16):
        if exponent == 0:
            mantissas = list(samples)
        else:
            mantissas = [(v + (1 << (exponent - 1))) >> exponent for v in samples]
        if all(low <= v <= high for v in mantissas):
            return exponent, mantissas
    raise ValueError("no exponent fits")


def compress(tones, width, method=1):
    """Tones (padded with zeros to whole PRBs) as a list of (exponent, mantissas)."""
    prbs = (len(tones) + 11) // 12
    padded = list(tones) + [(0, 0)] * (12 * prbs - len(tones))
    result = []
    for p in range(prbs):
        samples = [v for tone in padded[12 * p:12 * p + 12] for v in tone]
        if method == 0:
            result.append((0, samples))
        else:
            result.append(compress_prb(samples, width))
    return result


class BitWriter:
    def __init__(self):
        self.value = 0
        self.length = 0

    def put(self, value, width):
        self.value = (self.value << width) | (value & ((1 << width) - 1))
        self.length += width

    def words(self):
        count = (self.length + 63) // 64
        value = self.value << (64 * count - self.length)
        return [(value >> (64 * (count - 1 - i))) & ((1 << 64) - 1) for i in range(count)]


def header_word(key, repetition, prbs, width, method):
    return (key << 42) | (repetition << 38) | (prbs << 30) | ((width & 0xF) << 26) | (method << 22)


def pack_section(key, repetition, tones, long, width=9, method=1, prbs=None):
    """Header and body words of one section; the caller drives tone_last on the last."""
    if prbs is None:
        prbs = section_prbs(long)
    tones = list(tones)[:12 * prbs]
    blocks = compress(tones + [(0, 0)] * (12 * prbs - len(tones)), width, method)
    writer = BitWriter()
    sample_width = 16 if method == 0 else width
    for exponent, mantissas in blocks:
        if method == 1:
            writer.put(exponent, 8)
        for v in mantissas:
            writer.put(v, sample_width)
    field_width = 0 if (width == 16 and method == 0) else width
    return [header_word(key, repetition, prbs, field_width, method)] + writer.words()


def parse_header(word):
    return {
        "key": (word >> 42) & 0x3FFFFF,
        "repetition": (word >> 38) & 0xF,
        "prbs": (word >> 30) & 0xFF,
        "width": (word >> 26) & 0xF,
        "method": (word >> 22) & 0xF,
    }


def signed(value, width):
    if value & (1 << (width - 1)):
        return value - (1 << width)
    return value


def decompress(words, long):
    """Header fields and the first N tones of a section, as the lane writes them."""
    n, _ = sizes(long)
    header = parse_header(words[0])
    width = header["width"] or 16
    method = header["method"]
    if method not in (0, 1) or width not in WIDTHS:
        raise SectionError("width or method not listed")
    prbs = header["prbs"]
    if 12 * prbs < n:
        raise SectionError("fewer than N_ZC tones")
    sample_width = 16 if method == 0 else width
    prb_bits = 24 * sample_width + (8 if method == 1 else 0)
    needed = (prbs * prb_bits + 63) // 64
    body = words[1:]
    if len(body) < needed:
        raise SectionError("section cut short")
    stream = 0
    for word in body[:needed]:
        stream = (stream << 64) | word
    total = 64 * needed
    position = 0

    def take(width_bits):
        nonlocal position
        position += width_bits
        return (stream >> (total - position)) & ((1 << width_bits) - 1)

    tones = []
    for _ in range(prbs):
        exponent = take(8) & 0xF if method == 1 else 0
        samples = [signed(take(sample_width), sample_width) for _ in range(24)]
        for j in range(12):
            tones.append((sat16(samples[2 * j] << exponent), sat16(samples[2 * j + 1] << exponent)))
    return header, tones[:n]


def section_words(prbs, width, method):
    sample_width = 16 if method == 0 else width
    prb_bits = 24 * sample_width + (8 if method == 1 else 0)
    return 1 + (prbs * prb_bits + 63) // 64


# Ingress

FIFO_DEPTH = 8


class IngressResult:
    """Fates of one lane's sections at the ingress FIFO.

    sections holds one (fate, words) pair for every section of the stream, in order, where
    fate is "kept" (every word written), "cut" (the header written, a later word refused, so
    the decompressor abandons the section) or "lost" (no word written) and words are the
    section's words as sent. pointers gives the FIFO's write pointer (words written, modulo
    16) at the start of each burst."""

    def __init__(self):
        self.sections = []
        self.overflows = 0
        self.pointers = []


def ingress(stream):
    """Run one lane's words, in arrival order, through the write side of the ingress FIFO.

    stream is a list of (word, last, burst). burst is None for a word at the line rate, which
    always finds room, or a number shared by the words of one burst. A burst must reach an
    empty FIFO, and its words must arrive faster than the read side answers (the interface's
    rule), so its first FIFO_DEPTH writes fill the FIFO and its next word finds it full. That
    word is refused and counted, and every word up to and including the next last is
    discarded, as after a reset."""
    result = IngressResult()
    discarding = True
    written = 0
    burst_id = None
    burst_fill = 0
    section = []
    header_written = False
    refused = False
    for word, last, burst in stream:
        section.append(word)
        if burst is not None and burst != burst_id:
            burst_id = burst
            burst_fill = 0
            result.pointers.append(written % 16)
        if burst is None:
            burst_id = None
        if discarding:
            discarding = not last
        elif burst is not None and burst_fill == FIFO_DEPTH:
            result.overflows += 1
            refused = True
            discarding = not last
        else:
            written += 1
            if burst is not None:
                burst_fill += 1
            if len(section) == 1:
                header_written = True
        if last:
            if not header_written:
                fate = "lost"
            elif refused:
                fate = "cut"
            else:
                fate = "kept"
            result.sections.append((fate, section))
            section = []
            header_written = False
            refused = False
    if section:
        raise ValueError("stream ends inside a section")
    return result


# Whole root

def root_reports(desc, repetition_tones, flags=0):
    """Reports of one root from its repetitions' tones.

    repetition_tones is a list over repetitions (increasing order) of a list
    over the eight lanes of each lane's decompressed tones. A repetition given
    as None is skipped (never correlated)."""
    profile = None
    ep = 0
    first = True
    for lane_tones in repetition_tones:
        if lane_tones is None:
            continue
        profile, ep = correlate_repetition(lane_tones, desc.uinv, desc.long, profile, ep, first)
        first = False
    if profile is None:
        _, m = sizes(desc.long)
        profile = [0] * m
    return detect(profile, ep, desc, flags)
