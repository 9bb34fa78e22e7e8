#!/usr/bin/env python3
"""Netlist cell statistics"""

import argparse
import collections
import glob
import gzip
import json
import re
import sys

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOURS = {"L": "LVT", "SL": "SLVT", "R": "RVT", "SRAM": "SRAM"}


def read_areas(patterns):
    areas = {}
    for pattern in patterns:
        paths = sorted(glob.glob(pattern))
        if not paths:
            sys.exit(f"netlist_stats: no Liberty file matches {pattern}")
        for path in paths:
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as liberty:
                cell = None
                for line in liberty:
                    found = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                    if found:
                        cell = found[1]
                        continue
                    found = re.match(r"\s*area\s*:\s*([\d.eE+-]+)", line)
                    if found and cell and cell not in areas:
                        areas[cell] = float(found[1])
                        cell = None
    return areas


def read_instances(path, top):
    with open(path) as netlist:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", netlist.read(), flags=re.S)
    modules = re.findall(r"\bmodule\s+(\\?\S+?)\s*[(;](.*?)\bendmodule\b", text, flags=re.S)
    if not modules:
        sys.exit(f"netlist_stats: no module in {path}")
    bodies = dict(modules)
    if top not in bodies:
        sys.exit(f"netlist_stats: {path} has no module {top}")
    keywords = {"module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri"}
    counts = collections.Counter()

    # Count each instance, expanding modules of the netlist
    def visit(name, factor):
        for statement in bodies[name].split(";"):
            found = re.match(r"\s*(\\?[\w$]+)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[\w$\[\]]+)\s*\(", statement, flags=re.S)
            if not found or found[1] in keywords:
                continue
            if found[1] in bodies:
                visit(found[1], factor)
            else:
                counts[found[1]] += factor

    visit(top, 1)
    return counts


def flavour(cell):
    found = re.search(r"_ASAP7_75t_([A-Z]+)$", cell)
    return FLAVOURS.get(found[1], found[1]) if found else "macro"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="ester_dft")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files or patterns")
    parser.add_argument("--json", help="write the figures here")
    parser.add_argument("--max-slvt-pct", type=float, help="fail above this SLVT share of the logic cells")
    arguments = parser.parse_args()

    areas = read_areas(arguments.liberty)
    counts = read_instances(arguments.netlist, arguments.top)
    unknown = sorted(cell for cell in counts if cell not in areas)
    if unknown:
        sys.exit(f"netlist_stats: cells without Liberty area: {', '.join(unknown[:10])}")

    logic = {cell: count for cell, count in counts.items() if flavour(cell) != "macro" and not PHYSICAL.match(cell)}
    by_flavour = collections.Counter()
    for cell, count in logic.items():
        by_flavour[flavour(cell)] += count
    macros = {cell: count for cell, count in counts.items() if flavour(cell) == "macro"}
    registers = sum(count for cell, count in logic.items() if re.match(r"(S?DFF|SDF|ASYNC_DFF)", cell))
    cells = sum(logic.values())
    if not cells:
        sys.exit(f"netlist_stats: {arguments.netlist} holds no standard cell")
    figures = {
        "cells": cells,
        "registers": registers,
        "clock_gates": sum(count for cell, count in logic.items() if cell.startswith("ICG")),
        "cell_area_um2": round(sum(areas[cell] * count for cell, count in logic.items()), 3),
        "macros": sum(macros.values()),
        "macro_area_um2": round(sum(areas[cell] * count for cell, count in macros.items()), 3),
        "physical_cells": sum(count for cell, count in counts.items() if PHYSICAL.match(cell)),
        "cells_by_flavour": dict(sorted(by_flavour.items())),
        "slvt_pct": round(100.0 * by_flavour["SLVT"] / cells, 2),
    }

    # Report
    print(f"{'figure':<16} {'value':>12}")
    for name in ("cells", "registers", "clock_gates", "cell_area_um2", "macros", "macro_area_um2", "slvt_pct"):
        print(f"{name:<16} {figures[name]:>12}")
    for name, count in figures["cells_by_flavour"].items():
        print(f"{name + ' cells':<16} {count:>12}")
    if arguments.json:
        with open(arguments.json, "w") as out:
            json.dump(figures, out, indent=2)
            out.write("\n")

    if arguments.max_slvt_pct is not None and figures["slvt_pct"] > arguments.max_slvt_pct:
        print(f"netlist_stats: SLVT share {figures['slvt_pct']}% is over {arguments.max_slvt_pct}%")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
