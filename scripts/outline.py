#!/usr/bin/env python3
# Outline, aspect ratio and utilization of the block

import argparse
import glob
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RESULTS = os.path.join(ROOT, "build", "flow", "results", "asap7", "ester_dft", "base")
PLATFORM = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
ROW_HEIGHT = 0.27
ASPECT = 1.5
ASPECT_TOLERANCE = 0.05
NOT_COUNTED = re.compile(r"^(FILLER|DECAP)")
TURNED = {"E", "W", "FE", "FW"}
GRID = 0.001


def fail(message):
    print(f"FAIL outline: {message}")
    sys.exit(1)


def read_sizes():
    paths = glob.glob(os.path.join(PLATFORM, "lef", "asap7sc7p5t_28_*_1x_*.lef")) + [os.path.join(PLATFORM, "lef", "fakeram_256x64.lef")]
    sizes = {}
    for path in paths:
        if not os.path.isfile(path):
            fail(f"missing LEF {path}")
        name = None
        with open(path) as text:
            for line in text:
                words = line.split()
                if words[:1] == ["MACRO"] and len(words) > 1:
                    name = words[1]
                elif name and words[:1] == ["SIZE"] and len(words) >= 4:
                    sizes[name] = (float(words[1]), float(words[3]))
    if not sizes:
        fail(f"no cell sizes in the LEFs under {PLATFORM}")
    return sizes


def read_def(path):
    design = {"rows": [], "components": [], "pins": []}
    section = None
    statement = []
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    design["units"] = float(words[3])
                elif words[0] == "DIEAREA":
                    design["die"] = [float(word) for word in words if re.match(r"-?\d+$", word)]
                elif words[0] == "ROW":
                    design["rows"].append((float(words[3]), float(words[4]), int(words[7]), float(words[11])))
                elif words[0] in ("COMPONENTS", "PINS"):
                    section = words[0]
                continue
            if words[:2] == ["END", section]:
                section = None
                continue
            statement.extend(words)
            if statement[-1] != ";":
                continue
            if section == "COMPONENTS":
                place = None
                for key in ("PLACED", "FIXED", "COVER"):
                    if key in statement:
                        at = statement.index(key)
                        place = (float(statement[at + 2]), float(statement[at + 3]), statement[at + 5])
                design["components"].append((statement[1], statement[2], place))
            else:
                place = None
                for key in ("PLACED", "FIXED"):
                    if key in statement:
                        at = statement.index(key)
                        place = (float(statement[at + 2]), float(statement[at + 3]))
                special = "SPECIAL" in statement
                design["pins"].append((statement[1], place, special))
            statement = []
    for key in ("units", "die"):
        if key not in design:
            fail(f"{path} has no {key.upper()}")
    if len(design["die"]) != 4:
        fail(f"{path}: the die is not a rectangle")
    if not design["rows"] or not design["components"]:
        fail(f"{path} has no rows or no components")
    return design


def start_utilization(path):
    """The utilization that the outline was sized from, in percent."""
    with open(path) as text:
        for line in text:
            found = re.match(r"\s*(?:export\s+)?FLOORPLAN_UTILIZATION_TARGET\s*[:?]?=\s*([\d.]+)\s*$", line)
            if found:
                return float(found.group(1))
    fail(f"{path} sets no FLOORPLAN_UTILIZATION_TARGET")


def config_outline(path):
    """DIE_AREA and CORE_AREA when they are set as numbers, as at RTL freeze."""
    outline = {}
    with open(path) as text:
        for line in text:
            found = re.match(r"\s*(?:export\s+)?(DIE_AREA|CORE_AREA)\s*[:?]?=\s*([-\d.\s]+)$", line)
            if found and len(found.group(2).split()) == 4:
                outline[found.group(1)] = [float(value) for value in found.group(2).split()]
    return outline if len(outline) == 2 else None


def flow_outline(netlist):
    """The outline that the flow derives from the synthesized netlist."""
    outline = {}
    for key, word in (("DIE_AREA", "die"), ("CORE_AREA", "core")):
        result = subprocess.run([sys.executable, os.path.join(ROOT, "flow", "floorplan_size.py"), "--make", word, netlist],
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        values = result.stdout.split()
        if result.returncode != 0 or len(values) != 4:
            fail(f"the flow's outline cannot be derived from {netlist}: {result.stdout.strip()}")
        outline[key] = [float(value) for value in values]
    return outline


def main():
    parser = argparse.ArgumentParser(description="Hold a DEF to the block's outline and report its utilization.")
    parser.add_argument("def_file", nargs="?", default=os.path.join(RESULTS, "6_final.def"))
    parser.add_argument("--config", default=os.path.join(ROOT, "flow", "config.mk"))
    parser.add_argument("--synth-netlist", default=os.path.join(ROOT, "build", "synth", "ester_dft.v"),
                        help="netlist the flow sizes the outline from, until the outline is frozen")
    arguments = parser.parse_args()
    for path in (arguments.def_file, arguments.config):
        if not os.path.isfile(path):
            fail(f"missing {path}")
    print(f"outline: {arguments.def_file}")

    # Outline to hold the block to
    expected = config_outline(arguments.config)
    if expected:
        source = f"frozen in {os.path.relpath(arguments.config, ROOT)}"
    else:
        expected = flow_outline(arguments.synth_netlist)
        source = f"not frozen yet, derived by the flow from {arguments.synth_netlist}"
    print(f"outline: target {source}")

    sizes = read_sizes()
    design = read_def(arguments.def_file)
    units = design["units"]
    die = [value / units for value in design["die"]]
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    core_left = min(x for x, y, count, step in design["rows"]) / units
    core_bottom = min(y for x, y, count, step in design["rows"]) / units
    core_right = max(x + count * step for x, y, count, step in design["rows"]) / units
    core_top = max(y for x, y, count, step in design["rows"]) / units + ROW_HEIGHT
    core_width, core_height = core_right - core_left, core_top - core_bottom
    failures = []

    # Die against the target
    want_die = expected["DIE_AREA"]
    want_core = expected["CORE_AREA"]
    same_die = all(abs(got - want) <= GRID / 2 for got, want in zip(die, want_die))
    print("  die      {:9.3f} x {:8.3f} um, target {:9.3f} x {:8.3f} um".format(
        die_width, die_height, want_die[2] - want_die[0], want_die[3] - want_die[1]))
    if not same_die:
        failures.append("die differs from the target outline")
    inside_core = (core_left >= want_core[0] - GRID and core_bottom >= want_core[1] - GRID
                   and core_right <= want_core[2] + GRID and core_top <= want_core[3] + GRID)
    print(f"  core     {core_width:9.3f} x {core_height:8.3f} um from {core_left:.3f} {core_bottom:.3f}, rows "
          + ("inside" if inside_core else "outside") + " the target core")
    if not inside_core:
        failures.append("rows outside the target core")

    # Everything inside the die
    outside = []
    cell_area = 0.0
    for name, master, place in design["components"]:
        if master not in sizes:
            fail(f"no LEF size for {master} ({name})")
        width, height = sizes[master]
        if not NOT_COUNTED.match(master):
            cell_area += width * height
        if place is None:
            outside.append(f"{name} (unplaced)")
            continue
        x, y, orient = place[0] / units, place[1] / units, place[2]
        if orient in TURNED:
            width, height = height, width
        if x < die[0] - GRID or y < die[1] - GRID or x + width > die[2] + GRID or y + height > die[3] + GRID:
            outside.append(name)
    for name, place, special in design["pins"]:
        if place is None and not special:
            outside.append(f"pin {name} (unplaced)")
        elif place is not None:
            x, y = place[0] / units, place[1] / units
            if x < die[0] - GRID or y < die[1] - GRID or x > die[2] + GRID or y > die[3] + GRID:
                outside.append(f"pin {name}")
    print(f"  inside   {len(design['components']) - len(outside)} of {len(design['components'])} instances"
          f" and the pins" + (f"; first outside: {outside[0]}" if outside else ""))
    if outside:
        failures.append(f"{len(outside)} instances or pins outside the die")

    # Aspect ratio, wide side horizontal
    aspect = die_width / die_height
    print(f"  aspect   {aspect:.3f} (target {ASPECT} +- {ASPECT_TOLERANCE}, wide side horizontal)")
    if abs(aspect - ASPECT) > ASPECT_TOLERANCE:
        failures.append(f"aspect ratio {aspect:.3f}")

    # Utilization: cells, taps and macros over the core
    utilization = 100.0 * cell_area / (core_width * core_height)
    print(f"  utilization {utilization:.1f}% of the core in cells, taps and macros (sized from {start_utilization(arguments.config):.0f}% at synthesis)")

    figure = f"die {die_width:.3f} x {die_height:.3f} um, aspect {aspect:.3f}, utilization {utilization:.1f}%, outline {source.split(',')[0]}"
    if failures:
        print(f"FAIL outline: {figure}; {'; '.join(failures)}")
        return 1
    print(f"PASS outline: {figure}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
