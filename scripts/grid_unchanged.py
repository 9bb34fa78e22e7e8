#!/usr/bin/env python3
"""Power grid against the start of an ECO"""

import argparse
import re
import sys
from collections import Counter


def special_shapes(path):
    """Return {net: Counter of routed statements} from a DEF's SPECIALNETS."""
    shapes = {}
    net = None
    inside = False
    statement = []
    with open(path) as stream:
        for line in stream:
            text = line.strip()
            if not inside:
                if re.match(r"^SPECIALNETS\s+\d+\s*;$", text):
                    inside = True
                continue
            if text.startswith("END SPECIALNETS"):
                return shapes
            # a net starts with its name and connections
            match = re.match(r"^-\s+(\S+)", text)
            if match:
                net = match.group(1)
                shapes[net] = Counter()
                continue
            if net is None:
                raise SystemExit(f"grid_unchanged: {path}: a shape before any net: {text[:80]}")

            # each ROUTED or NEW line is one shape or via
            match = re.match(r"^(?:\+\s+ROUTED|NEW)\s+(.*?)\s*;?$", text)
            if match:
                shapes[net][match.group(1)] += 1
            elif text != ";":
                raise SystemExit(f"grid_unchanged: {path}: unread line in {net}: {text[:80]}")
    raise SystemExit(f"grid_unchanged: {path}: no complete SPECIALNETS section")


def main():
    parser = argparse.ArgumentParser(description="Fail unless the supply nets' shapes equal those of the start.")
    parser.add_argument("--start", required=True, help="DEF of the database that the ECO started from")
    parser.add_argument("--final", required=True, help="DEF that the ECO wrote")
    args = parser.parse_args()

    print(f"grid_unchanged: reading {args.start}")
    start = special_shapes(args.start)
    print(f"grid_unchanged: reading {args.final}")
    final = special_shapes(args.final)

    failures = 0
    if not start:
        print("FAIL the start has no supply nets")
        failures += 1
    for net in sorted(set(start) | set(final)):
        if net not in final or net not in start:
            print(f"FAIL {net}: only in the {'start' if net in start else 'final'} layout")
            failures += 1
            continue
        missing = start[net] - final[net]
        added = final[net] - start[net]
        print(f"{net}: {sum(start[net].values())} shapes at the start, {sum(final[net].values())} now, "
              f"{sum(missing.values())} missing, {sum(added.values())} added")
        for shape in list(missing)[:5]:
            print(f"  missing: {shape}")
        for shape in list(added)[:5]:
            print(f"  added: {shape}")
        if missing or added:
            failures += 1

    if failures:
        print(f"FAIL power grid: {failures} supply nets differ from the start")
        return 1
    print(f"PASS power grid: {len(start)} supply nets, shape for shape as at the start")
    return 0


if __name__ == "__main__":
    sys.exit(main())
