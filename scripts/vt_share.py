#!/usr/bin/env python3
# SLVT share of the cells

import argparse
import collections
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RESULTS = os.path.join(ROOT, "build", "flow", "results", "asap7", "ester_dft", "base")
FLAVOURS = {"L": "LVT", "SL": "SLVT", "R": "RVT"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MACROS = {"fakeram_256x64"}
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}


def fail(message):
    print(f"FAIL vt share: {message}")
    sys.exit(1)


def masters_of_netlist(path):
    with open(path) as text:
        body = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text.read(), flags=re.S)
    if not re.search(r"\bmodule\s", body):
        fail(f"{path} holds no module")
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(", re.M)
    return collections.Counter(found.group(1) for found in pattern.finditer(body) if found.group(1) not in KEYWORDS)


def masters_of_def(path):
    counts = collections.Counter()
    declared = None
    inside = False
    with open(path) as text:
        for line in text:
            words = line.split()
            if words[:1] == ["COMPONENTS"]:
                inside = True
                declared = int(words[1])
            elif words[:2] == ["END", "COMPONENTS"]:
                break
            elif inside and words[:1] == ["-"] and len(words) >= 3:
                counts[words[2]] += 1
    if declared is None:
        fail(f"{path} has no COMPONENTS section")
    if sum(counts.values()) != declared:
        fail(f"{path} declares {declared} components but lists {sum(counts.values())}")
    return counts


def main():
    parser = argparse.ArgumentParser(description="Count the threshold flavours of a netlist or a DEF.")
    parser.add_argument("design", nargs="?", default=os.path.join(RESULTS, "6_final.def"), help="netlist (.v) or DEF (.def)")
    parser.add_argument("--max-percent", type=float, default=32.0, help="most SLVT cells, in percent")
    arguments = parser.parse_args()
    if not os.path.isfile(arguments.design):
        fail(f"missing {arguments.design}")
    print(f"vt share: {arguments.design}")
    if arguments.design.endswith(".def"):
        counts = masters_of_def(arguments.design)
    else:
        counts = masters_of_netlist(arguments.design)

    # Sort each master by flavour
    by_kind = collections.Counter()
    unknown = []
    for master, count in counts.items():
        found = re.search(r"_ASAP7_75t_([A-Z]+)$", master)
        if master in MACROS:
            by_kind["macro"] += count
        elif found and found.group(1) in FLAVOURS:
            by_kind[FLAVOURS[found.group(1)] + (" physical" if PHYSICAL.match(master) else "")] += count
        else:
            unknown.append(master)
    if unknown:
        fail(f"{len(unknown)} masters of no known flavour, first {', '.join(sorted(unknown)[:5])}")

    # Physical cells (taps, fill, decap) have no function and no timing, so
    # the share is taken over the logic cells, which gives the higher figure.
    logic = sum(by_kind[flavour] for flavour in FLAVOURS.values())
    physical = sum(by_kind[flavour + " physical"] for flavour in FLAVOURS.values())
    if logic == 0:
        fail("no logic cell found")
    share = 100.0 * by_kind["SLVT"] / logic
    share_all = 100.0 * (by_kind["SLVT"] + by_kind["SLVT physical"]) / (logic + physical)
    print(f"  {'flavour':<16} {'cells':>8} {'share':>8}")
    for flavour in FLAVOURS.values():
        print(f"  {flavour:<16} {by_kind[flavour]:>8} {100.0 * by_kind[flavour] / logic:>7.2f}%")
    print(f"  {'physical':<16} {physical:>8}")
    print(f"  {'macros':<16} {by_kind['macro']:>8}")
    print(f"  SLVT share {share:.2f}% of {logic} logic cells, {share_all:.2f}% of all {logic + physical} standard cells")

    figure = f"SLVT {share:.2f}% of {logic} logic cells (limit {arguments.max_percent:g}%)"
    if share > arguments.max_percent:
        print(f"FAIL vt share: {figure}")
        return 1
    print(f"PASS vt share: {figure}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
