#!/usr/bin/env python3
# Lane pair test vectors

import argparse
import itertools
import os
import random
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))
import ester_dft_model as model  # noqa: E402

RADIX_CODE = {2: 0, 3: 1, 4: 2, 5: 3}

K3A = -24576
K3B = 14189
K5A = -20480
K5B = 9159
K5C = 9630
K5D = 5952
K5E = -25212


# arithmetic of the specification, on (real, imaginary) tuples

def rnd(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def sat16(value):
    return max(-32768, min(32767, value))


def add(a, b):
    return (a[0] + b[0], a[1] + b[1])


def sub(a, b):
    return (a[0] - b[0], a[1] - b[1])


def times_j(a):
    return (-a[1], a[0])


def constant(k, a):
    return (rnd(k * a[0], 14), rnd(k * a[1], 14))


def butterfly(radix, x):
    if radix == 2:
        return [add(x[0], x[1]), sub(x[0], x[1])]
    if radix == 4:
        a = add(x[0], x[2])
        b = add(x[1], x[3])
        c = sub(x[0], x[2])
        d = times_j(sub(x[1], x[3]))
        return [add(a, b), add(c, d), sub(a, b), sub(c, d)]
    if radix == 3:
        t1 = add(x[1], x[2])
        t2 = sub(x[1], x[2])
        x0 = add(x[0], t1)
        m1 = constant(K3A, t1)
        m2 = times_j(constant(K3B, t2))
        s = add(x0, m1)
        return [x0, add(s, m2), sub(s, m2)]
    t1 = add(x[1], x[4])
    t2 = add(x[2], x[3])
    t3 = sub(x[1], x[4])
    t4 = sub(x[2], x[3])
    t5 = add(t1, t2)
    x0 = add(x[0], t5)
    m1 = constant(K5A, t5)
    m2 = constant(K5B, sub(t1, t2))
    m3 = constant(K5C, add(t3, t4))
    m4 = constant(K5D, t3)
    m5 = constant(K5E, t4)
    s = add(x0, m1)
    a1 = add(s, m2)
    a2 = sub(s, m2)
    b1 = times_j(add(m3, m4))
    b2 = times_j(add(m3, m5))
    return [x0, add(a1, b1), add(a2, b2), sub(a2, b2), sub(a1, b1)]


# The datapath holds butterfly outputs in 19 bits. Check every full-scale
# corner, where the outputs are largest.
def check_range():
    worst = 0
    for radix in (2, 3, 4, 5):
        for corner in itertools.product((-32768, 32767), repeat=2 * radix):
            x = [(corner[2 * n], corner[2 * n + 1]) for n in range(radix)]
            for value in butterfly(radix, x):
                worst = max(worst, *(abs(part) for part in value))
    if worst >= 1 << 18:
        sys.exit(f"FAIL: butterfly output {worst} exceeds 19 bits")
    return worst


def twiddle_scale(value, twiddle, scale):
    unity, cosine, sine = twiddle
    if unity:
        return (sat16(rnd(value[0], scale)), sat16(rnd(value[1], scale)))
    real = value[0] * cosine - value[1] * sine
    imaginary = value[0] * sine + value[1] * cosine
    return (sat16(rnd(real, 15 + scale)), sat16(rnd(imaginary, 15 + scale)))


# cross-check against the reference model

def model_outputs(radix, x, twiddles, scale):
    inputs = [np.array(sample, dtype=np.int64) for sample in x]
    outputs = model.butterfly(radix, inputs)
    result = []
    for value, (unity, cosine, sine) in zip(outputs, twiddles):
        y = model.twiddle_and_scale(np.asarray(value, dtype=np.int64), np.array(cosine), np.array(sine),
                                    np.array(bool(unity)), scale, None)
        result.append((int(y[0]), int(y[1])))
    return result


# packing

def pack_sample(sample):
    return ((sample[1] & 0xFFFF) << 16) | (sample[0] & 0xFFFF)


def pack_word(low, high):
    return (pack_sample(high) << 32) | pack_sample(low)


def unpack_word(word):
    def signed(value):
        value &= 0xFFFF
        return value - 0x10000 if value & 0x8000 else value
    return [(signed(word >> (32 * half)), signed(word >> (32 * half + 16))) for half in range(2)]


def pack_token(first, last, radix, first_pass, scale, user, pass_end, word):
    value = first
    value = (value << 1) | last
    value = (value << 2) | RADIX_CODE[radix]
    value = (value << 1) | first_pass
    value = (value << 2) | scale
    value = (value << 4) | user
    value = (value << 1) | pass_end
    value = (value << 11) | word
    return value


def pack_twiddle(twiddle):
    unity, cosine, sine = twiddle
    return (unity << 32) | ((sine & 0xFFFF) << 16) | (cosine & 0xFFFF)


# stimulus

class Generator:
    def __init__(self, seed):
        self.random = random.Random(seed)
        self.cycles = []
        self.expected = []
        self.last_cycle = -100
        self.last_radix = 2
        self.butterflies = 0
        self.too_early = False
        self.tables = model.TwiddleUnit(model.twiddle_banks())

    def sample(self, style):
        draw = self.random
        if style == "full":
            return (draw.choice([-32768, 32767]), draw.choice([-32768, 32767]))
        if style == "negative":
            return (-32768, -32768)
        if style == "positive":
            return (32767, 32767)
        if style == "small":
            return (draw.randint(-64, 64), draw.randint(-64, 64))
        if style == "zero":
            return (0, 0)
        return (draw.randint(-32768, 32767), draw.randint(-32768, 32767))

    def twiddle(self, style):
        draw = self.random
        if style == "unity" or draw.random() < 0.15:
            return (1, 32767, 0)
        if style == "extreme":
            return (0, draw.choice([-32768, -32767, 32767, 0]), draw.choice([-32768, -32767, 32767, 0]))
        if style == "table":
            table = draw.choice([model.TABLE_1024, model.TABLE_729, model.TABLE_125])
            exponent = np.array([draw.randint(1, table - 1)])
            cosine, sine = self.tables.lookup(table, exponent, draw.randint(0, 1))
            return (0, int(cosine[0]), int(sine[0]))
        return (0, draw.randint(-32768, 32767), draw.randint(-32768, 32767))

    def emit(self, valid, word=0, token=0, twiddle=0):
        self.cycles.append((valid, word, token, twiddle))

    def idle(self, count):
        for _ in range(count):
            self.emit(0, self.random.getrandbits(64), self.random.getrandbits(23), self.random.getrandbits(33))

    def butterfly(self, radix, first_pass, scale, gap, style, twiddle_style):
        draw = self.random
        user = draw.randint(0, 15)
        pass_end = draw.randint(0, 1)
        if first_pass:
            low_a, high_a, low_b, high_b = (self.sample(style) for _ in range(4))
            words = [pack_word(low_a, high_a), pack_word(low_b, high_b)]
            twiddles = [self.twiddle(twiddle_style) for _ in range(2)]
            ones = (1, 32767, 0)
            outputs = []
            for t, (x, partner) in enumerate(((low_a, low_b), (high_a, high_b))):
                low = twiddle_scale(add(x, partner), ones, scale)
                high = twiddle_scale(sub(x, partner), twiddles[t], scale)
                expected_low = model_outputs(2, [x, partner], [ones, ones], scale)[0]
                expected_high = model_outputs(2, [x, partner], [ones, twiddles[t]], scale)[1]
                assert (low, high) == (expected_low, expected_high), "first pass differs from the model"
                outputs.append(pack_word(low, high))
        else:
            lanes = [[self.sample(style) for _ in range(radix)] for _ in range(2)]
            words = [pack_word(lanes[0][t], lanes[1][t]) for t in range(radix)]
            twiddles = [(1, 32767, 0)] + [self.twiddle(twiddle_style) for _ in range(radix - 1)]
            results = []
            for lane in range(2):
                values = butterfly(radix, lanes[lane])
                assert all(-(1 << 18) <= part < (1 << 18) for value in values for part in value)
                y = [twiddle_scale(values[t], twiddles[t], scale) for t in range(radix)]
                assert y == model_outputs(radix, lanes[lane], twiddles, scale), "butterfly differs from the model"
                results.append(y)
            outputs = [pack_word(results[0][t], results[1][t]) for t in range(radix)]

        # place elements in order, the last one no earlier than r_prev after the previous last
        count = len(words)
        for t in range(count):
            if t > 0 and gap:
                self.idle(draw.choice([0, 0, 1, 2, 5]))
            if t == count - 1 and not self.too_early:
                self.idle(max(0, self.last_cycle + self.last_radix - len(self.cycles)))
            word_address = draw.randint(0, 2047)
            token = pack_token(int(t == 0), int(t == count - 1), radix, first_pass, scale, user, pass_end,
                               word_address)
            self.emit(1, words[t], token, pack_twiddle(twiddles[t]))
            if t == count - 1:
                self.last_cycle = len(self.cycles) - 1
            self.expected.append([None, t, outputs[t], token])
        for entry in self.expected[-count:]:
            entry[0] = self.last_cycle + 1
        self.last_radix = count
        self.butterflies += 1


def build(seed, count):
    generator = Generator(seed)
    draw = generator.random
    modes = [(2, 0), (3, 0), (4, 0), (5, 0), (2, 1)]
    styles = ["random", "full", "negative", "positive", "small", "zero"]
    twiddle_styles = ["random", "extreme", "table", "unity"]

    # every mode, scale and sample style, back to back
    for radix, first_pass in modes:
        for scale in range(4):
            for style in styles:
                for twiddle_style in twiddle_styles:
                    generator.butterfly(radix, first_pass, scale, False, style, twiddle_style)
    generator.idle(10)

    # the same with gaps
    for radix, first_pass in modes:
        for scale in range(4):
            for style in styles:
                generator.butterfly(radix, first_pass, scale, True, style, draw.choice(twiddle_styles))
                if draw.random() < 0.3:
                    generator.idle(draw.randint(1, 12))

    # random mix with radix changes
    for _ in range(count):
        radix, first_pass = draw.choice(modes)
        generator.butterfly(radix, first_pass, draw.randint(0, 3), draw.random() < 0.3,
                            draw.choice(["random"] * 6 + styles), draw.choice(twiddle_styles))
        if draw.random() < 0.1:
            generator.idle(draw.randint(1, 8))
    generator.idle(20)
    return generator


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--count", type=int, default=3000)
    parser.add_argument("--corrupt", choices=["word", "cycle", "spacing"],
                        help="alter one expected word or output cycle, or end one butterfly too early")
    parser.add_argument("output")
    arguments = parser.parse_args()

    worst = check_range()
    generator = build(arguments.seed, arguments.count)
    # alter one expected output for the testbench's own check
    entry = generator.expected[len(generator.expected) // 2]
    if arguments.corrupt == "word":
        entry[2] ^= 1 << 40
    elif arguments.corrupt == "cycle":
        entry[0] += 1
    elif arguments.corrupt == "spacing":
        generator.butterfly(5, 0, 0, False, "random", "random")
        generator.too_early = True
        generator.butterfly(2, 0, 0, False, "random", "random")
        generator.too_early = False
        generator.idle(20)

    os.makedirs(arguments.output, exist_ok=True)
    with open(os.path.join(arguments.output, "stimulus.txt"), "w") as stimulus:
        for valid, word, token, twiddle in generator.cycles:
            stimulus.write(f"{valid} {word:016x} {token:06x} {twiddle:09x}\n")
    with open(os.path.join(arguments.output, "expected.txt"), "w") as expected:
        for cycle, t, word, token in generator.expected:
            expected.write(f"{cycle} {t} {word:016x} {token:06x}\n")
    print(f"lane vectors: {generator.butterflies} butterflies, {len(generator.cycles)} cycles, "
          f"{len(generator.expected)} outputs, seed {arguments.seed}, largest output {worst}")


if __name__ == "__main__":
    main()
