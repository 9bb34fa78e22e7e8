#!/usr/bin/env python3
# Core outline from the synthesized area

import argparse
import glob
import math
import os
import re
import sys

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
UTILIZATION = 0.46
ASPECT = 1.5
MACRO_NAME = "fakeram_256x64"

# Growth of the cell area from the synthesized netlist to the routed block:
# the clock tree, hold buffers and repair (scan is counted flop by flop).
TREE_AND_REPAIR = 0.15

# Die margin around the core: eight rows, a multiple of the M4 and M5 track
# pitches, so that the rows and the macro pins stay on their grids.
MARGIN = 2.16

SCAN_TWIN = {"DFFHQNx1": "SDFHx1", "DFFHQNx2": "SDFHx2", "DFFHQNx3": "SDFHx3"}


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[name] = (float(words[1]), float(words[3].rstrip(";")))
    return sizes


def read_instances(netlist):
    pattern = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]\.]*)\s*\(")
    counts = {}
    keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}
    with open(netlist) as text:
        for line in text:
            match = pattern.match(line)
            if match and match.group(1) not in keywords:
                counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    return counts


def snap_up(value, grid):
    return math.ceil(value / grid - 1e-9) * grid


def main():
    parser = argparse.ArgumentParser(description="Derive the core outline from the synthesized netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    parser.add_argument("--utilization", type=float, default=UTILIZATION)
    parser.add_argument("--make", choices=["die", "core"], help="print only the DIE_AREA or CORE_AREA value")
    args = parser.parse_args()

    if not os.path.isfile(args.netlist):
        sys.exit(f"error: no netlist {args.netlist}")
    sizes = read_sizes(glob.glob(os.path.join(args.platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))
                       + [os.path.join(args.platform, "lef", MACRO_NAME + ".lef")])
    counts = read_instances(args.netlist)

    # Sum cells and macros
    macro_area = 0.0
    cell_area = 0.0
    scan_area = 0.0
    flops = 0
    cells = 0
    for master, count in counts.items():
        if master not in sizes:
            sys.exit(f"error: no LEF size for {master} ({count} instances)")
        width, height = sizes[master]
        if master == MACRO_NAME:
            macro_area += count * width * height
            continue
        cells += count
        cell_area += count * width * height
        base = master.split("_ASAP7")[0]
        if base in SCAN_TWIN:
            twin = master.replace(base, SCAN_TWIN[base])
            flops += count
            scan_area += count * (sizes[twin][0] - width) * height
    if counts.get(MACRO_NAME, 0) != 18:
        sys.exit(f"error: expected 18 {MACRO_NAME} macros, found {counts.get(MACRO_NAME, 0)}")

    # Size the core
    placed_area = (cell_area + scan_area) * (1 + TREE_AND_REPAIR)
    core_area = (macro_area + placed_area) / args.utilization
    height = snap_up(math.sqrt(core_area / ASPECT), ROW_HEIGHT)

    # Round the rows up to 4 more than a multiple of 8, so that a macro
    # flipped about X and flush with the top edge has its pins on M4 tracks.
    rows = round(height / ROW_HEIGHT)
    rows += (4 - rows) % 8
    height = rows * ROW_HEIGHT
    width = snap_up(core_area / height, SITE_WIDTH)
    die_width = width + 2 * MARGIN
    die_height = height + 2 * MARGIN

    if args.make == "die":
        print(f"0 0 {die_width:.3f} {die_height:.3f}")
        return
    if args.make == "core":
        print(f"{MARGIN:.3f} {MARGIN:.3f} {MARGIN + width:.3f} {MARGIN + height:.3f}")
        return

    print(f"netlist            {args.netlist}")
    print(f"cells              {cells}  ({flops} flip-flops)")
    print(f"cell area          {cell_area:10.1f} um2")
    print(f"scan flip-flops    {scan_area:10.1f} um2")
    print(f"tree and repair    {(cell_area + scan_area) * TREE_AND_REPAIR:10.1f} um2  ({TREE_AND_REPAIR:.0%})")
    print(f"macros             {macro_area:10.1f} um2  (18 x {MACRO_NAME})")
    print(f"utilization        {args.utilization:.0%}")
    print(f"core               {width:.3f} x {height:.3f} um = {width * height:.1f} um2  (aspect {width / height:.2f})")
    print(f"die                {die_width:.3f} x {die_height:.3f} um = {die_width * die_height:.1f} um2")
    print(f"band between rows  {height - 2 * 42.0:.2f} um")


if __name__ == "__main__":
    main()
