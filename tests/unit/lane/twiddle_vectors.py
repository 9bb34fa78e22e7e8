#!/usr/bin/env python3
# Twiddle bank images and lookups

import argparse
import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))
import ester_dft_model as model  # noqa: E402

TABLES = [(0, 1024, 129), (1, 729, 365), (2, 125, 63)]


def q15(value):
    return min(32767, math.floor(32768 * value + 0.5))


def entry(size, k):
    theta = 2 * math.pi * k / size
    return q15(math.cos(theta)), q15(math.sin(theta))


def half(cosine, sine):
    return ((sine & 0xFFFF) << 16) | (cosine & 0xFFFF)


# bank images after the specification, section Twiddle bank layout
def banks():
    images = []
    for parity in range(2):
        halves = [[0, 0] for _ in range(256)]
        for k in range(129):
            halves[k >> 1][k & 1] = half(*entry(1024, k))
        for k in range(63):
            halves[65 + (k >> 1)][k & 1] = half(*entry(125, k))
        for k in range(parity, 365, 2):
            i = k >> 1
            halves[97 + (i >> 1)][i & 1] = half(*entry(729, k))
        images.append([(high << 32) | low for low, high in halves])
    return images


# twiddle W_size^exponent after the specification, section Twiddle tables
def twiddle(size, exponent):
    if exponent == 0:
        return 1, 32767, 0
    if size == 1024:
        octant = exponent >> 7
        offset = exponent & 127
        c, s = entry(1024, 128 - offset if octant & 1 else offset)
        forms = [(c, s), (s, c), (-s, c), (-c, s), (-c, -s), (-s, -c), (s, -c), (c, -s)]
        return (0, *forms[octant])
    limit = size // 2
    if exponent <= limit:
        return (0, *entry(size, exponent))
    c, s = entry(size, size - exponent)
    return 0, c, -s


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corrupt", action="store_true", help="alter one bank word")
    parser.add_argument("output")
    arguments = parser.parse_args()

    images = banks()
    if images != model.twiddle_banks():
        sys.exit("FAIL: bank images differ from the reference model")
    lookup = model.TwiddleUnit(model.twiddle_banks())

    os.makedirs(arguments.output, exist_ok=True)
    worst = 0.0
    count = 0
    with open(os.path.join(arguments.output, "expected.txt"), "w") as expected:
        for code, size, _ in TABLES:
            for exponent in range(size):
                unity, cosine, sine = twiddle(size, exponent)
                reference = model.TwiddleUnit.lookup(lookup, size, np.array([exponent]), 0)
                if (cosine, sine) != (int(reference[0][0]), int(reference[1][0])):
                    sys.exit(f"FAIL: W_{size}^{exponent} differs from the reference model")
                theta = 2 * math.pi * exponent / size
                error = max(abs(cosine - 32768 * math.cos(theta)), abs(sine - 32768 * math.sin(theta)))
                if error >= 2:
                    sys.exit(f"FAIL: W_{size}^{exponent} is {error:.2f} LSB from floating point")
                worst = max(worst, error)
                expected.write(f"{code} {exponent} {unity} {cosine & 0xFFFF:04x} {sine & 0xFFFF:04x}\n")
                count += 1

    if arguments.corrupt:
        images[1][97 + 40] ^= 1 << 3
    with open(os.path.join(arguments.output, "banks.txt"), "w") as bank_file:
        for bank in range(2):
            for word in images[bank][:189]:
                bank_file.write(f"{word:016x}\n")
    print(f"twiddle vectors: {count} lookups, worst {worst:.3f} LSB from floating point")


if __name__ == "__main__":
    main()
