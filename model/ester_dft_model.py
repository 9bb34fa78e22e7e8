#!/usr/bin/env python3
# Ester-DFT reference model

import argparse
import math
import sys

import numpy as np

SET_SAMPLES = 4096
SET_WORDS = 2048
SET_BANKS = 8
MAX_LENGTH = 3240
MAX_EXPONENT = 31

TABLE_1024 = 1024
TABLE_729 = 729
TABLE_125 = 125

# scale rule constant k_r per radix
SCALE_LIMIT = {2: 2, 3: 3, 4: 3, 5: 3}

# Winograd constants as the specification lists them
WINOGRAD = {
    "K3a": -24576,
    "K3b": 14189,
    "K5a": -20480,
    "K5b": 9159,
    "K5c": 9630,
    "K5d": 5952,
    "K5e": -25212,
}
K3A = WINOGRAD["K3a"]
K3B = WINOGRAD["K3b"]
K5A = WINOGRAD["K5a"]
K5B = WINOGRAD["K5b"]
K5C = WINOGRAD["K5c"]
K5D = WINOGRAD["K5d"]
K5E = WINOGRAD["K5e"]


def winograd_values():
    c1 = math.cos(2 * math.pi / 5)
    c2 = math.cos(4 * math.pi / 5)
    s1 = math.sin(2 * math.pi / 5)
    s2 = math.sin(4 * math.pi / 5)
    return {
        "K3a": math.cos(2 * math.pi / 3) - 1,
        "K3b": math.sin(2 * math.pi / 3),
        "K5a": (c1 + c2) / 2 - 1,
        "K5b": (c1 - c2) / 2,
        "K5c": s2,
        "K5d": s1 - s2,
        "K5e": -(s1 + s2),
    }


# lengths and factors

class Shape:
    """Factors, passes and index maps of one supported length."""

    def __init__(self, a, b, c):
        self.a = a
        self.b = b
        self.c = c
        self.length = 12 * 2 ** a * 3 ** b * 5 ** c
        self.p2 = 2 ** (a + 2)
        self.p1 = self.p2 // 2
        self.p3 = 3 ** (b + 1)
        self.p5 = 5 ** c
        self.half = self.length // 2
        self.quarter = self.length // 4
        self.coefficients = (self.length // self.p2, self.length // self.p3, self.length // self.p5)
        self.inverse = pow(self.length // self.p2, -1, self.p2)
        self.sizes = (self.p1, self.p3, self.p5)
        self.radices = ([4] * ((a + 1) // 2) + [2] * ((a + 1) % 2), [3] * (b + 1), [5] * c)
        self.tables = (TABLE_1024, TABLE_729, TABLE_125)
        self.passes = [Pass(self, None, 2, self.half, 0)]
        for dimension in range(3):
            span = self.sizes[dimension]
            for stage, radix in enumerate(self.radices[dimension]):
                span //= radix
                self.passes.append(Pass(self, dimension, radix, span, stage))

    def __repr__(self):
        return f"N={self.length} (a={self.a}, b={self.b}, c={self.c})"

    def n1(self, address):
        return (address * self.inverse) % self.p2

    def element_address(self, n1p, n2, n3):
        c1, c2, c3 = self.coefficients
        return (c1 * n1p + c2 * n2 + c3 * n3) % self.half

    def local_word(self, address):
        return (address >> 1) + (address & 1) * self.quarter

    def drain_element(self, k):
        k1 = k % self.p2
        n1p = digit_reverse(k1 >> 1, self.radices[0])
        n2 = digit_reverse(k % self.p3, self.radices[1])
        n3 = digit_reverse(k % self.p5, self.radices[2])
        return n1p, n2, n3, k1 & 1


class Pass:
    def __init__(self, shape, dimension, radix, span, stage):
        self.shape = shape
        self.dimension = dimension
        self.radix = radix
        self.span = span
        self.stage = stage
        self.first = dimension is None
        self.table = TABLE_1024 if self.first else shape.tables[dimension]
        self.scale_limit = SCALE_LIMIT[radix]

    def __repr__(self):
        if self.first:
            return "first pass, radix 2"
        name = ("n1'", "n2", "n3")[self.dimension]
        return f"radix {self.radix} on {name}, span {self.span}"


def digit_reverse(k, radices):
    """Position of DIF output k, k = d0 + r0 d1 + r0 r1 d2 + ..., at sum of d_i S_i."""
    size = 1
    for radix in radices:
        size *= radix
    position = 0
    span = size
    for radix in radices:
        span //= radix
        position += (k % radix) * span
        k //= radix
    return position


def supported_shapes():
    shapes = []
    for a in range(9):
        for b in range(6):
            for c in range(4):
                if 12 * 2 ** a * 3 ** b * 5 ** c <= MAX_LENGTH:
                    shapes.append(Shape(a, b, c))
    shapes.sort(key=lambda shape: shape.length)
    return shapes


SHAPES = {shape.length: shape for shape in supported_shapes()}


def shape_of(length):
    if length not in SHAPES:
        raise ValueError(f"unsupported length {length}")
    return SHAPES[length]


# twiddle tables

def q15(value):
    return min(32767, math.floor(32768 * value + 0.5))


def table_entry(size, k):
    theta = 2 * math.pi * k / size
    return q15(math.cos(theta)), q15(math.sin(theta))


TABLE_ENTRIES = {TABLE_1024: 129, TABLE_729: 365, TABLE_125: 63}


def twiddle_table(size):
    return [table_entry(size, k) for k in range(TABLE_ENTRIES[size])]


def pack_half(entry):
    cosine, sine = entry
    return ((sine & 0xFFFF) << 16) | (cosine & 0xFFFF)


def twiddle_banks():
    """Images of the twiddle banks T0 and T1, 256 words of 64 bits each."""
    table_1024 = twiddle_table(TABLE_1024)
    table_125 = twiddle_table(TABLE_125)
    table_729 = twiddle_table(TABLE_729)
    banks = []
    for parity in range(2):
        halves = [[0, 0] for _ in range(256)]
        for k, entry in enumerate(table_1024):
            halves[k >> 1][k & 1] = pack_half(entry)
        for k, entry in enumerate(table_125):
            halves[65 + (k >> 1)][k & 1] = pack_half(entry)
        for e, entry in enumerate(table_729):
            if e & 1 != parity:
                continue
            i = e >> 1
            halves[97 + (i >> 1)][i & 1] = pack_half(entry)
        banks.append([(high << 32) | low for low, high in halves])
    return banks


def signed16(value):
    value = np.asarray(value, dtype=np.int64) & 0xFFFF
    return value - ((value & 0x8000) << 1)


class TwiddleUnit:
    """Twiddle lookup from the bank images with the table symmetries.

    The banks may hold any 32-bit entries. A symmetry negates C or S in 16 bits,
    so -(-32768) stays -32768, as in the block.
    """

    def __init__(self, banks):
        self.banks = np.array(banks, dtype=np.uint64)

    def entry(self, bank, word, half):
        data = self.banks[bank, word] >> (np.asarray(half, dtype=np.uint64) * np.uint64(32))
        data = (data & np.uint64(0xFFFFFFFF)).astype(np.int64)
        return signed16(data), signed16(data >> 16)

    def lookup(self, table, exponent, pair):
        exponent = np.asarray(exponent, dtype=np.int64)
        pair = np.broadcast_to(np.asarray(pair, dtype=np.int64), exponent.shape)
        if table == TABLE_1024:
            octant = exponent >> 7
            offset = exponent & 127
            k = np.where(octant & 1, 128 - offset, offset)
            cosine, sine = self.entry(pair, k >> 1, k & 1)
            minus_cosine = signed16(-cosine)
            minus_sine = signed16(-sine)
            choices_c = [cosine, sine, minus_sine, minus_cosine, minus_cosine, minus_sine, sine, cosine]
            choices_s = [sine, cosine, cosine, sine, minus_sine, minus_cosine, minus_cosine, minus_sine]
            return np.choose(octant, choices_c), np.choose(octant, choices_s)
        if table == TABLE_125:
            mirror = exponent > 62
            k = np.where(mirror, 125 - exponent, exponent)
            cosine, sine = self.entry(pair, 65 + (k >> 1), k & 1)
            return cosine, np.where(mirror, signed16(-sine), sine)
        if table == TABLE_729:
            mirror = exponent > 364
            k = np.where(mirror, 729 - exponent, exponent)
            i = k >> 1
            cosine, sine = self.entry(k & 1, 97 + (i >> 1), i & 1)
            return cosine, np.where(mirror, signed16(-sine), sine)
        raise ValueError(f"no twiddle table {table}")


# arithmetic

def rnd(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


class Statistics:
    def __init__(self):
        self.saturations = 0
        self.high = 0
        self.low = 0
        self.scales = []


def sat16(value, statistics):
    limited = np.clip(value, -32768, 32767)
    if statistics is not None:
        statistics.high += int(np.count_nonzero(value > 32767))
        statistics.low += int(np.count_nonzero(value < -32768))
        statistics.saturations = statistics.high + statistics.low
    return limited


def mag(value):
    return np.where(value < 0, -value - 1, value)


def headroom(samples):
    word = int(np.bitwise_or.reduce(mag(np.asarray(samples, dtype=np.int64)).ravel(), initial=0))
    return 15 - word.bit_length()


def times_j(value):
    return np.stack((-value[..., 1], value[..., 0]), axis=-1)


def butterfly(radix, x):
    """Integer butterfly outputs X0 .. X(r-1), positive exponent."""
    if radix == 2:
        return [x[0] + x[1], x[0] - x[1]]
    if radix == 4:
        sum02 = x[0] + x[2]
        sum13 = x[1] + x[3]
        difference02 = x[0] - x[2]
        rotated13 = times_j(x[1] - x[3])
        return [sum02 + sum13, difference02 + rotated13, sum02 - sum13, difference02 - rotated13]
    if radix == 3:
        t1 = x[1] + x[2]
        t2 = x[1] - x[2]
        x0 = x[0] + t1
        m1 = rnd(K3A * t1, 14)
        m2 = times_j(rnd(K3B * t2, 14))
        s = x0 + m1
        return [x0, s + m2, s - m2]
    if radix == 5:
        t1 = x[1] + x[4]
        t2 = x[2] + x[3]
        t3 = x[1] - x[4]
        t4 = x[2] - x[3]
        t5 = t1 + t2
        x0 = x[0] + t5
        m1 = rnd(K5A * t5, 14)
        m2 = rnd(K5B * (t1 - t2), 14)
        m3 = rnd(K5C * (t3 + t4), 14)
        m4 = rnd(K5D * t3, 14)
        m5 = rnd(K5E * t4, 14)
        s = x0 + m1
        a1 = s + m2
        a2 = s - m2
        b1 = times_j(m3 + m4)
        b2 = times_j(m3 + m5)
        return [x0, a1 + b1, a2 + b2, a2 - b2, a1 - b1]
    raise ValueError(f"no radix {radix}")


def twiddle_and_scale(value, cosine, sine, unity, scale, statistics):
    """y = sat16(rnd(X, s)) for a unit twiddle, else sat16(rnd(X W, 15 + s))."""
    real = value[..., 0]
    imaginary = value[..., 1]
    if cosine.ndim < real.ndim:
        cosine = cosine[..., None]
        sine = sine[..., None]
        unity = unity[..., None]
    rotated_real = rnd(real * cosine - imaginary * sine, 15 + scale)
    rotated_imaginary = rnd(real * sine + imaginary * cosine, 15 + scale)
    real = np.where(unity, rnd(real, scale), rotated_real)
    imaginary = np.where(unity, rnd(imaginary, scale), rotated_imaginary)
    return sat16(np.stack((real, imaginary), axis=-1), statistics)


# memory

def default_bank_map(word):
    return word & 7


class SetMemory:
    """One set of eight banks, 256 rows of two samples of (I, Q)."""

    def __init__(self, bank_map=default_bank_map):
        self.data = np.zeros((SET_BANKS, SET_WORDS // SET_BANKS, 2, 2), dtype=np.int64)
        self.bank_map = bank_map

    def location(self, word):
        word = np.asarray(word, dtype=np.int64)
        return self.bank_map(word), word >> 3

    def read(self, word):
        bank, row = self.location(word)
        return self.data[bank, row].copy()

    def write(self, word, value):
        bank, row = self.location(word)
        self.data[bank, row] = value

    def image(self):
        """Whole set as 2,048 words of 64 bits, {high Q, high I, low Q, low I}."""
        words = np.arange(SET_WORDS)
        data = self.read(words) & 0xFFFF
        return [int(data[w, 1, 1] << 48 | data[w, 1, 0] << 32 | data[w, 0, 1] << 16 | data[w, 0, 0]) for w in words]


def set_word(base, local_word):
    return (base // 2 + np.asarray(local_word)) % SET_WORDS


# address generators

_schedule_cache = {}


def pass_schedule(shape, index, swap=False):
    """Local words and twiddle exponents of one pass, butterflies in issue order.

    Returns two arrays of shape (butterflies, radix). Row m is butterfly m, issued to
    lane pair m & 1; column t is element t, whose output goes back to the same word
    with the twiddle exponent in the second array (the table is the pass's own).
    """
    key = (shape.length, index, swap)
    if key in _schedule_cache:
        return _schedule_cache[key]
    step = shape.passes[index]
    if step.first:
        addresses = np.arange(0, shape.half, 2)
        words = np.stack((addresses // 2, addresses // 2 + shape.quarter), axis=1)
        scale = 1024 // shape.p2
        exponents = np.stack(((addresses * shape.inverse) % shape.p2 * scale,
                              ((addresses + 1) * shape.inverse) % shape.p2 * scale), axis=1)
    else:
        words, exponents = _dif_schedule(shape, step, swap)
    _schedule_cache[key] = (words, exponents)
    return words, exponents


def _dif_schedule(shape, step, swap):
    dimension = step.dimension
    size = shape.sizes[dimension]
    radix = step.radix
    span = step.span
    groups = size // (span * radix)
    others = [d for d in range(3) if d != dimension]
    if swap:
        others.reverse()
    outer_size = shape.sizes[others[0]]
    inner_size = shape.sizes[others[1]]
    twiddle_step = step.table // (span * radix)
    words = []
    exponents = []
    index = [0, 0, 0]
    for j in range(span):
        for group in range(groups):
            for outer in range(outer_size):
                for inner in range(inner_size):
                    index[others[0]] = outer
                    index[others[1]] = inner
                    row_words = []
                    row_exponents = []
                    for t in range(radix):
                        index[dimension] = group * span * radix + j + t * span
                        address = shape.element_address(*index)
                        row_words.append(shape.local_word(address))
                        row_exponents.append(j * t * twiddle_step)
                    words.append(row_words)
                    exponents.append(row_exponents)
    return np.array(words, dtype=np.int64), np.array(exponents, dtype=np.int64)


def issue_sequence(shape, base, index):
    """Reads of one pass as (pair, cycle-order index, t, set word W, table, exponent)."""
    words, exponents = pass_schedule(shape, index)
    step = shape.passes[index]
    sequence = []
    for butterfly_index in range(words.shape[0]):
        pair = butterfly_index & 1
        slot = butterfly_index >> 1
        for t in range(step.radix):
            sequence.append((pair, slot * step.radix + t, t,
                             int(set_word(base, words[butterfly_index, t])),
                             step.table, int(exponents[butterfly_index, t])))
    return sequence


_drain_cache = {}


def drain_schedule(shape):
    """Local word and half of output k = 0 .. N-1."""
    if shape.length in _drain_cache:
        return _drain_cache[shape.length]
    words = np.empty(shape.length, dtype=np.int64)
    halves = np.empty(shape.length, dtype=np.int64)
    for k in range(shape.length):
        n1p, n2, n3, half = shape.drain_element(k)
        words[k] = shape.local_word(shape.element_address(n1p, n2, n3))
        halves[k] = half
    _drain_cache[shape.length] = (words, halves)
    return words, halves


def drain_sequence(shape, base):
    words, halves = drain_schedule(shape)
    return [(int(w), int(h)) for w, h in zip(set_word(base, words), halves)]


# transform

def fill(memory, base, samples):
    samples = np.asarray(samples, dtype=np.int64).reshape(-1, 2)
    local = np.arange(len(samples))
    memory.write(set_word(base, local[0::2] // 2), np.stack((samples[0::2], samples[1::2]), axis=1))


def run_pass(memory, shape, base, index, scale, twiddles, statistics):
    step = shape.passes[index]
    words, exponents = pass_schedule(shape, index)
    locations = set_word(base, words)
    data = memory.read(locations)
    pairs = (np.arange(words.shape[0]) & 1)[:, None]
    cosine, sine = twiddles.lookup(step.table, exponents, pairs)
    unity = exponents == 0

    if step.first:
        # low half sums, high half differences times W_P2^n1(b)
        samples = data[:, 0]
        partners = data[:, 1]
        sums = samples + partners
        differences = samples - partners
        result = np.empty_like(data)
        ones = np.ones_like(unity)
        result[:, :, 0] = twiddle_and_scale(sums, cosine, sine, ones, scale, statistics)
        result[:, :, 1] = twiddle_and_scale(differences, cosine, sine, unity, scale, statistics)
    else:
        # both halves alike, same twiddles
        inputs = [data[:, t] for t in range(step.radix)]
        outputs = butterfly(step.radix, inputs)
        result = np.stack([twiddle_and_scale(outputs[t], cosine[:, t], sine[:, t], unity[:, t], scale, statistics)
                           for t in range(step.radix)], axis=1)

    memory.write(locations, result)
    return result


def transform(samples, length, base=0, twiddles=None, statistics=None, bank_map=default_bank_map):
    """Bit-exact transform of one user: (I, Q) pairs in, natural-order outputs and E out."""
    shape = shape_of(length)
    if base % 2:
        raise ValueError("a user base must be even")
    samples = np.asarray(samples, dtype=np.int64).reshape(-1, 2)
    if len(samples) != length:
        raise ValueError(f"{len(samples)} samples for N = {length}")
    if np.any(samples < -32768) or np.any(samples > 32767):
        raise ValueError("samples must be 16-bit")
    if twiddles is None:
        twiddles = TwiddleUnit(twiddle_banks())
    if statistics is None:
        statistics = Statistics()
    memory = SetMemory(bank_map)
    fill(memory, base, samples)

    # headroom of the fill, then of each pass's outputs
    room = headroom(samples)
    exponent = 0
    for index, step in enumerate(shape.passes):
        scale = max(0, step.scale_limit - room)
        statistics.scales.append(scale)
        exponent += scale
        outputs = run_pass(memory, shape, base, index, scale, twiddles, statistics)
        room = headroom(outputs)
    if exponent > MAX_EXPONENT:
        raise AssertionError(f"block exponent {exponent} exceeds five bits")

    words, halves = drain_schedule(shape)
    data = memory.read(set_word(base, words))
    result = data[np.arange(length), halves]
    return result, exponent


# floating-point reference

def reference_transform(samples):
    """y[n] = sum over k of X[k] exp(+j 2 pi n k / N), in double precision."""
    samples = np.asarray(samples, dtype=np.float64).reshape(-1, 2)
    values = samples[:, 0] + 1j * samples[:, 1]
    return np.fft.ifft(values) * len(values)


def compare(result, exponent, reference):
    values = (result[:, 0] + 1j * result[:, 1]) * 2.0 ** exponent
    error = values - reference
    noise = float(np.sum(np.abs(error) ** 2))
    signal = float(np.sum(np.abs(reference) ** 2))
    snr = math.inf if noise == 0 else 10 * math.log10(signal / noise)
    return float(np.max(np.abs(error))), snr, noise / len(values)


def noise_bound(shape, scales, signal):
    """Upper bound of the mean squared error per output, in input units.

    A rounding to an integer adds at most 1/8 of the step squared to a component,
    bias included (rnd(v, 1) of an odd v is off by exactly one half). A butterfly
    output carries at most five roundings per component (four Winograd products and
    the output rounding). Noise that pass p adds is scaled by 2^E_p and grows by
    N / R_p through the rest of the transform, where E_p is the exponent after pass p
    and R_p the product of the radices up to it. Each twiddle is within 1 LSB of
    2^15 exp(j theta) in both parts, which adds at most 2^-29 of the signal per pass.
    """
    roundings = {2: 1, 4: 1, 3: 3, 5: 5}
    total = 0.0
    product = 1
    exponent = 0
    for step, scale in zip(shape.passes, scales):
        product *= step.radix
        exponent += scale
        total += 2 * roundings[step.radix] / 8 * 4.0 ** exponent * shape.length / product
        total += signal * 2.0 ** -29
    return total


# 3GPP precoding

def qpsk_symbols(count, generator):
    bits = generator.integers(0, 2, size=(count, 2))
    return ((1 - 2 * bits[:, 0]) + 1j * (1 - 2 * bits[:, 1])) / math.sqrt(2)


def qam16_symbols(count, generator):
    bits = generator.integers(0, 2, size=(count, 4))
    real = (1 - 2 * bits[:, 0]) * (2 - (1 - 2 * bits[:, 2]))
    imaginary = (1 - 2 * bits[:, 1]) * (2 - (1 - 2 * bits[:, 3]))
    return (real + 1j * imaginary) / math.sqrt(10)


PRECODING_LEVEL_DBFS = -12.0


def precode(symbols, level_dbfs=PRECODING_LEVEL_DBFS):
    """Forward DFT with exp(-j 2 pi n k / N) / sqrt(N), quantized at level_dbfs RMS."""
    length = len(symbols)
    spectrum = np.fft.fft(symbols) / math.sqrt(length)
    amplitude = 32768 * 10 ** (level_dbfs / 20)
    scaled = spectrum * amplitude
    samples = np.stack((np.floor(scaled.real + 0.5), np.floor(scaled.imag + 0.5)), axis=1)
    clipped = int(np.count_nonzero((samples < -32768) | (samples > 32767)))
    return np.clip(samples, -32768, 32767).astype(np.int64), amplitude, clipped


def decide(values, constellation):
    distance = np.abs(values[:, None] - constellation[None, :])
    return constellation[np.argmin(distance, axis=1)]


def random_samples(length, amplitude, seed):
    generator = np.random.default_rng(seed)
    return generator.integers(-amplitude, amplitude, size=(length, 2), dtype=np.int64)


# self-test

class Check:
    def __init__(self):
        self.failures = 0

    def expect(self, condition, message):
        if not condition:
            self.failures += 1
            print(f"FAIL {message}", flush=True)
        return condition


def check_constants(check):
    print("checking the Winograd constants", flush=True)
    for name, value in winograd_values().items():
        check.expect(math.floor(value * 2 ** 14 + 0.5) == WINOGRAD[name], f"constant {name}")


def check_lengths(check):
    print("checking the supported lengths", flush=True)
    check.expect(len(SHAPES) == 53, f"{len(SHAPES)} supported lengths, expected 53")
    for shape in SHAPES.values():
        check.expect(shape.p2 * shape.p3 * shape.p5 == shape.length, f"{shape} factors")
        passes = 1 + len(shape.radices[0]) + len(shape.radices[1]) + len(shape.radices[2])
        check.expect(len(shape.passes) == passes, f"{shape} pass count")
    print("  " + " ".join(str(length) for length in SHAPES), flush=True)
    print(f"  {len(SHAPES)} lengths from {min(SHAPES)} to {max(SHAPES)}", flush=True)


def check_twiddles(check, banks):
    print("checking the twiddle bank images", flush=True)
    for bank in banks:
        check.expect(len(bank) == 256 and all(0 <= word < 2 ** 64 for word in bank), "bank size")
        check.expect(all(word == 0 for word in bank[189:]), "words 189 to 255 unused")
    check.expect(banks[0][:97] == banks[1][:97], "W_1024 and W_125 regions differ between banks")
    check.expect(banks[0][64] >> 32 == 0 and banks[0][96] >> 32 == 0, "unused halves of words 64 and 96")

    # every exponent of every table through the symmetry rules against the exact value
    unit = TwiddleUnit(banks)
    for table in (TABLE_1024, TABLE_729, TABLE_125):
        exponents = np.arange(table)
        for pair in range(2):
            cosine, sine = unit.lookup(table, exponents, pair)
            exact = np.exp(2j * np.pi * exponents / table) * 32768
            worst = max(np.max(np.abs(cosine - exact.real)), np.max(np.abs(sine - exact.imag)))
            check.expect(worst <= 1.0, f"W_{table} lookup off by {worst:.2f} LSB for pair {pair}")
        print(f"  W_{table}: {table} exponents within 1 LSB of exp(+j 2 pi e / {table})", flush=True)

    # entries of any value, with the symmetries negating in 16 bits
    lowest = TwiddleUnit([[0x8000800080008000] * 256] * 2)
    highest = TwiddleUnit([[0x7FFF7FFF7FFF7FFF] * 256] * 2)
    for table in (TABLE_1024, TABLE_729, TABLE_125):
        exponents = np.arange(1, table)
        cosine, sine = lowest.lookup(table, exponents, 0)
        check.expect(np.all(cosine == -32768) and np.all(sine == -32768), f"W_{table} negation of -32768")
        cosine, sine = highest.lookup(table, exponents, 1)
        check.expect(np.all(np.abs(cosine) == 32767) and np.all(np.abs(sine) == 32767), f"W_{table} entry 0x7FFF7FFF")
    print("  entries of -32768 stay -32768 under every symmetry", flush=True)


def check_maps(check):
    print("checking the index maps, the word layout and the drain order", flush=True)
    for shape in SHAPES.values():
        length = shape.length
        label = str(shape)

        # input map is the Ruritanian map and the fill already holds the 3D array
        seen = set()
        for n1 in range(shape.p2):
            for n2 in range(shape.p3):
                for n3 in range(shape.p5):
                    n = (shape.coefficients[0] * n1 + shape.coefficients[1] * n2 + shape.coefficients[2] * n3) % length
                    seen.add(n)
        check.expect(len(seen) == length, f"{label} input map is not a bijection")

        # first pass partners differ by P2/2 in n1 and share n2 and n3
        even = np.arange(0, shape.half, 2)
        for address in (even, even + 1):
            partner = address + shape.half
            check.expect(np.all((shape.n1(partner) - shape.n1(address)) % shape.p2 == shape.p2 // 2),
                         f"{label} first pass partners")
            check.expect(np.all(partner % shape.p3 == address % shape.p3) and
                         np.all(partner % shape.p5 == address % shape.p5), f"{label} first pass partners")

        # element map after the first pass agrees with n1(b) modulo P2/2
        addresses = np.arange(shape.half)
        n1 = shape.n1(addresses) % shape.p1
        inverse3 = pow(shape.coefficients[1], -1, shape.p3)
        inverse5 = pow(shape.coefficients[2], -1, shape.p5) if shape.p5 > 1 else 0
        n2 = (addresses * inverse3) % shape.p3
        n3 = (addresses * inverse5) % shape.p5
        check.expect(np.array_equal(shape.element_address(n1, n2, n3), addresses),
                     f"{label} element map after the first pass")

        # local words after the first pass cover 0 .. N/2-1 once
        words = shape.local_word(addresses)
        check.expect(np.array_equal(np.sort(words), addresses), f"{label} word layout")
        check.expect(np.all(words[0::2] == addresses[0::2] // 2) and
                     np.all(words[1::2] == addresses[0::2] // 2 + shape.quarter),
                     f"{label} first pass writes to its own read words")

        # every pass reads and writes every word once
        for index in range(len(shape.passes)):
            pass_words, exponents = pass_schedule(shape, index)
            check.expect(np.array_equal(np.sort(pass_words.ravel()), addresses),
                         f"{label} pass {index} does not read every word once")
            check.expect(np.all(exponents < shape.passes[index].table) and np.all(exponents >= 0),
                         f"{label} pass {index} twiddle exponent range")
            if shape.passes[index].radix == 3:
                per_offset = shape.half // (shape.passes[index].span * 3)
                check.expect(per_offset % 2 == 0, f"{label} pass {index} odd butterflies per offset")

        # drain visits every (word, half) once
        drain_words, halves = drain_schedule(shape)
        check.expect(len(set(zip(drain_words.tolist(), halves.tolist()))) == length,
                     f"{label} drain does not visit every sample once")
        check.expect(np.all(drain_words < shape.half), f"{label} drain word range")

        # wrapped bases stay inside the set
        for base in (0, SET_SAMPLES - 2, SET_SAMPLES - length + 2 if length < SET_SAMPLES else 0):
            sequence = drain_sequence(shape, base)
            check.expect(len(set(sequence)) == length, f"{label} drain at base {base}")
    print(f"  {len(SHAPES)} lengths: maps bijective, first pass layout and drain order consistent", flush=True)
    for length in (12, 60, 2916, 3240):
        shape = SHAPES[length]
        even = np.arange(0, shape.half, 2)
        reversed_count = int(np.count_nonzero(shape.n1(even) >= shape.p1) + np.count_nonzero(shape.n1(even + 1) >= shape.p1))
        print(f"  N={length}: {reversed_count} of {shape.half} first-pass butterflies have x_b as the element "
              f"with the top bit of n1 set", flush=True)


def check_transform(check, twiddles, report):
    print("checking the transform against the floating-point inverse DFT", flush=True)
    print("  max err is in LSB of y, and bound is the SNR at the derived noise bound", flush=True)
    print(f"  {'':>5} {'full-scale random':^31}   {'random at 2^13':^31}", flush=True)
    print(f"  {'N':>5} {'E':>3} {'max err':>10} {'SNR dB':>7} {'bound dB':>8}   "
          f"{'E':>3} {'max err':>10} {'SNR dB':>7} {'bound dB':>8}", flush=True)
    worst_full = math.inf
    for shape in SHAPES.values():
        length = shape.length
        line = f"  {length:>5}"
        for amplitude, seed_offset in ((32768, 0), (8192, 1)):
            statistics = Statistics()
            base = (length * 7 + 2 * seed_offset) % SET_SAMPLES & ~1
            samples = random_samples(length, amplitude, length * 10 + seed_offset)
            result, exponent = transform(samples, length, base, twiddles, statistics)
            worst, snr, noise = compare(result, exponent, reference_transform(samples))
            signal = float(np.mean(np.abs(reference_transform(samples)) ** 2))
            bound = noise_bound(shape, statistics.scales, signal)
            bound_snr = 10 * math.log10(signal / bound)
            line += f" {exponent:>3} {worst / 2 ** exponent:>10.2f} {snr:>7.1f} {bound_snr:>8.1f}  "
            check.expect(statistics.saturations == 0, f"N={length} saturated {statistics.saturations} times")
            check.expect(noise <= bound, f"N={length} amplitude {amplitude}: error {noise:.3g} above bound {bound:.3g}")
            if amplitude == 32768:
                worst_full = min(worst_full, snr)
            report.append((length, amplitude, exponent, worst, snr, bound_snr))
        print(line, flush=True)
    print(f"  lowest full-scale SNR {worst_full:.1f} dB", flush=True)


def check_extremes(check, twiddles):
    print("checking extreme inputs for saturation", flush=True)
    for length in (12, 24, 36, 60, 324, 1500, 2916, 3072, 3240):
        patterns = {
            "constant -32768": np.full((length, 2), -32768),
            "constant 32767": np.full((length, 2), 32767),
            "alternating": np.stack([np.where(np.arange(length) % 2, 32767, -32768)] * 2, axis=1),
            "impulse": np.eye(length, 1, dtype=np.int64).repeat(2, axis=1) * -32768,
        }
        for name, samples in patterns.items():
            statistics = Statistics()
            result, exponent = transform(samples, length, 0, twiddles, statistics)
            worst, snr, noise = compare(result, exponent, reference_transform(samples))
            check.expect(statistics.saturations == 0, f"N={length} {name} saturated")
            check.expect(snr >= 55.0, f"N={length} {name} SNR {snr:.1f} dB")
    print("  no saturation on constant, alternating and impulse inputs", flush=True)


def check_precoding(check, twiddles):
    print("checking 3GPP-precoded users come back in their original order", flush=True)
    qpsk = np.array([(x + 1j * y) / math.sqrt(2) for x in (-1, 1) for y in (-1, 1)])
    qam16 = np.array([(x + 1j * y) / math.sqrt(10) for x in (-3, -1, 1, 3) for y in (-3, -1, 1, 3)])
    worst_evm = -math.inf
    for shape in SHAPES.values():
        length = shape.length
        for name, make, constellation in (("QPSK", qpsk_symbols, qpsk), ("16QAM", qam16_symbols, qam16)):
            generator = np.random.default_rng(length * 3 + len(name))
            symbols = make(length, generator)
            samples, amplitude, clipped = precode(symbols)
            result, exponent = transform(samples, length, 0, twiddles)
            values = (result[:, 0] + 1j * result[:, 1]) * 2.0 ** exponent / (amplitude * math.sqrt(length))
            errors = int(np.count_nonzero(decide(values, constellation) != symbols))
            evm = 10 * math.log10(np.mean(np.abs(values - symbols) ** 2))
            worst_evm = max(worst_evm, evm)
            check.expect(clipped == 0, f"N={length} {name} clipped {clipped} samples")
            check.expect(errors == 0, f"N={length} {name} {errors} symbol errors")
            check.expect(evm < -50.0, f"N={length} {name} EVM {evm:.1f} dB")
    print(f"  {len(SHAPES)} lengths, QPSK and 16QAM: no symbol error, worst EVM {worst_evm:.1f} dB", flush=True)


def check_bases(check, twiddles):
    print("checking that the result does not depend on the base", flush=True)
    for length in (12, 60, 324, 1080, 3240):
        samples = random_samples(length, 32768, length)
        expected, expected_exponent = transform(samples, length, 0, twiddles)
        for base in (2, 1000, SET_SAMPLES - 2, SET_SAMPLES - length // 2 * 2 + 2):
            result, exponent = transform(samples, length, base % SET_SAMPLES, twiddles)
            check.expect(exponent == expected_exponent and np.array_equal(result, expected),
                         f"N={length} differs at base {base}")
    print("  equal results at bases 0, 2, 1000, 4094 and wrapped", flush=True)


def self_check():
    check = Check()
    banks = twiddle_banks()
    twiddles = TwiddleUnit(banks)
    check_constants(check)
    check_lengths(check)
    check_twiddles(check, banks)
    check_maps(check)
    check_transform(check, twiddles, [])
    check_extremes(check, twiddles)
    check_precoding(check, twiddles)
    check_bases(check, twiddles)
    if check.failures:
        print(f"CHECK FAILED: {check.failures} failures", flush=True)
        return 1
    print("CHECK PASSED", flush=True)
    return 0


def print_sequences(length, base):
    shape = shape_of(length)
    print(f"# {shape}, base {base}")
    print("# the exponent is that of the output written back to the word; in the first pass it")
    print("# applies to the high half (the difference) and the low half (the sum) is unscaled by W")
    for index, step in enumerate(shape.passes):
        print(f"pass {index}: {step}")
        print("# pair cycle t word table exponent")
        for entry in issue_sequence(shape, base, index):
            print(" ".join(str(value) for value in entry))
    print("drain")
    print("# k word half")
    for k, (word, half) in enumerate(drain_sequence(shape, base)):
        print(k, word, half)


def main():
    parser = argparse.ArgumentParser(description="Ester-DFT reference model")
    parser.add_argument("--check", action="store_true", help="run the self-test")
    parser.add_argument("--sequences", type=int, metavar="N", help="print the address sequences of a user of length N")
    parser.add_argument("--base", type=int, default=0, help="even sample base of the user in its set")
    arguments = parser.parse_args()
    if arguments.sequences:
        print_sequences(arguments.sequences, arguments.base)
        return 0
    if arguments.check:
        return self_check()
    parser.print_help()
    return 1


if __name__ == "__main__":
    sys.exit(main())
