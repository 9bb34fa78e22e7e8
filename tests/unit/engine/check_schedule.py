#!/usr/bin/env python3
# Butterfly set and partner rule check against the reference model

import os
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import ester_dft_model as model  # noqa: E402


def butterflies(shape, index):
    """Butterflies of one pass as (words, exponents), keyed by (j, group, n1', n2, n3) of element 0."""
    step = shape.passes[index]
    rows = {}
    if step.first:
        for m in range(shape.quarter):
            words = (m, m + shape.quarter)
            exponents = tuple(shape.n1(2 * m + t) * (1024 // shape.p2) for t in range(2))
            rows[(0, 0, m, 0, 0)] = (words, exponents)
        return rows
    dimension = step.dimension
    size = shape.sizes[dimension]
    radix = step.radix
    span = step.span
    groups = size // (span * radix)
    scale = step.table // (span * radix)
    for j in range(span):
        for group in range(groups):
            for a in range(shape.sizes[0] if dimension != 0 else 1):
                for b in range(shape.sizes[1] if dimension != 1 else 1):
                    for c in range(shape.sizes[2] if dimension != 2 else 1):
                        index_vector = [a, b, c]
                        words = []
                        for t in range(radix):
                            index_vector[dimension] = group * span * radix + j + t * span
                            words.append(shape.local_word(shape.element_address(*index_vector)))
                        exponents = tuple((j * t * scale) % step.table for t in range(radix))
                        key = [j, group, a, b, c]
                        rows[tuple(key)] = (tuple(words), exponents)
    return rows


def partner_safe(delta, quarter):
    """The sequencer's test: x and x + delta never share a bank, bank = W mod 8."""
    half_delta = (delta >> 1) & 7
    quarter_low = quarter & 7
    if delta & 1:
        return half_delta != 0 and (half_delta + quarter_low) % 8 != 0
    return half_delta != 0 and half_delta != quarter_low


def partner_choice(shape, step):
    """Candidates in the sequencer's order: (kind, delta, index offsets)."""
    half = shape.half
    w1, w2, w3 = shape.coefficients
    w2 %= half
    w3 %= half
    dimension = step.dimension
    radix = step.radix
    span = step.span
    groups = shape.sizes[dimension] // (span * radix)
    group_stride = (shape.coefficients[dimension] * span * radix) % half
    candidates = []
    if dimension == 0:
        if span >= 2:
            candidates.append(("offset even", w1, {"j": 1}))
            candidates.append(("offset half", (span // 2) * w1 % half, {"j": span // 2}))
        if groups >= 2:
            candidates.append(("group even", group_stride, {"g": 1}))
    else:
        outer = 2 if dimension == 1 else 1
        outer_weight = 0 if shape.sizes[outer] == 1 else shape.coefficients[outer] % half
        for k in (1, 3):
            if k == 1 or shape.p1 >= 4:
                candidates.append((f"n1' + {k}", k * w1 % half, {"n1": k}))
        for k in (1, 3):
            if k == 1 or shape.p1 >= 4:
                candidates.append((f"n1' + {k}, outer + 1", (k * w1 + outer_weight) % half, {"n1": k, "outer": 1}))
        if groups >= 2:
            for k in (1, 3):
                if k == 1 or shape.p1 >= 4:
                    candidates.append((f"n1' + {k}, group + 1", (k * w1 + group_stride) % half,
                                       {"n1": k, "g": 1}))
    for kind, delta, offsets in candidates:
        if partner_safe(delta, shape.quarter):
            return kind, delta, offsets
    return None


def main():
    failures = 0
    passes = 0
    fallback = []
    for shape in model.supported_shapes():
        for index in range(len(shape.passes)):
            step = shape.passes[index]
            words, exponents = model.pass_schedule(shape, index)
            reference = sorted((tuple(int(x) for x in w), tuple(int(x) for x in e))
                               for w, e in zip(words, exponents))
            rows = butterflies(shape, index)
            passes += 1
            if sorted(rows.values()) != reference:
                failures += 1
                print(f"N={shape.length} pass {index}: butterflies differ from the model")
                continue
            if step.first:
                continue

            # the chosen partner of every first butterfly of a pair
            choice = partner_choice(shape, step)
            if choice is None:
                fallback.append(f"{shape.length}/{index}")
                continue
            kind, delta, offsets = choice
            clash = 0
            for key, (first_words, first_exponents) in rows.items():
                j, group, a, b, c = key
                element = [a, b, c]
                dimension = step.dimension
                if "n1" in offsets and element[0] % 2:
                    continue
                if "j" in offsets and (j % (2 * offsets["j"])) >= offsets["j"]:
                    continue
                if "g" in offsets and "n1" not in offsets and (group % 2):
                    continue
                partner_j = j + offsets.get("j", 0)
                groups = shape.sizes[dimension] // (step.span * step.radix)
                partner_group = (group + offsets.get("g", 0)) % groups
                partner = list(element)
                if "n1" in offsets:
                    partner[0] = (partner[0] + offsets["n1"]) % shape.p1
                if "outer" in offsets:
                    outer = 2 if dimension == 1 else 1
                    partner[outer] = (partner[outer] + 1) % shape.sizes[outer]
                partner_words, partner_exponents = rows[(partner_j, partner_group, *partner)]
                if any((x - y) % 8 == 0 for x, y in zip(first_words, partner_words)):
                    clash += 1
                if step.radix == 3 and partner_exponents != first_exponents:
                    failures += 1
                    print(f"N={shape.length} pass {index}: {kind} changes the W_729 twiddles")
                    break
            if clash:
                failures += 1
                print(f"N={shape.length} pass {index}: partner {kind} meets its butterfly on a bank {clash} times")
        print(f"N={shape.length}: {len(shape.passes)} passes checked", flush=True)
    print(f"passes in the natural order, which may split slots: {len(fallback)} ({' '.join(fallback)})")
    print(f"{passes - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
