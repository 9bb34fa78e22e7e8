#!/usr/bin/env python3
# Floorplan and scan check

import argparse
import glob
import os
import re
import sys

MACRO = "fakeram_256x64"
NORTH = ["D0", "D1", "D2", "D3", "T0", "D4", "D5", "D6", "D7"]
SOUTH = ["D8", "D9", "D10", "D11", "T1", "D12", "D13", "D14", "D15"]
NORTH_ORIENT = ["R180", "MX", "R180", "MX", "MX", "R180", "MX", "R180", "MX"]
SOUTH_ORIENT = ["MY", "R0", "MY", "R0", "R0", "MY", "R0", "MY", "R0"]
ROW_HEIGHT = 0.27
DEF_ORIENT = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}
GAPS = [8.0, 2.0, 8.0, 14.0, 2.0, 8.0, 2.0, 8.0]
EDGES = [("west", r"s_axis_"), ("east", r"m_axis_"), ("north", r"apb_"), ("trace", r"trace_"),
         ("south", r"(clk|pclk|rst_n|presetn|scan_.*)$")]
PIN_LAYER = {"west": "M4", "east": "M4", "north": "M5", "trace": "M5", "south": "M5"}
ASPECT = (1.45, 1.55)
CHAINS = 16
TOLERANCE = 0.05

failures = []


def check(name, ok, detail):
    print(f"{'PASS' if ok else 'FAIL'}  {name:28s} {detail}")
    if not ok:
        failures.append(name)


def fatal(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def read_config(path):
    """Settings given as plain values, with those of included files first."""
    settings = {}
    with open(path) as text:
        for line in text:
            included = re.match(r"\s*include\s+\$\(dir \$\(lastword \$\(MAKEFILE_LIST\)\)\)(\S+)\s*$", line)
            if included:
                settings.update(read_config(os.path.join(os.path.dirname(path), included.group(1))))
                continue
            match = re.match(r"\s*(?:export\s+)?([A-Z0-9_]+)\s*[?:]?=\s*(.*?)\s*$", line)
            if match and "$(" not in match.group(2):
                settings[match.group(1)] = match.group(2)
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as text:
            for line in text:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                    sizes[name] = [0.0, 0.0, ""]
                elif name and words[:1] == ["CLASS"]:
                    sizes[name][2] = " ".join(words[1:]).rstrip(" ;")
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name][0] = float(words[1])
                    sizes[name][1] = float(words[3])
    return sizes


def def_statements(path, section):
    """Yield the statements of one DEF section, each as a list of words."""
    inside = False
    statement = []
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if not inside:
                if words[0] == section:
                    inside = True
                continue
            if words[:2] == ["END", section]:
                return
            statement.extend(words)
            if statement and statement[-1] == ";":
                yield statement
                statement = []
    if not inside:
        fatal(f"DEF has no {section} section")


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "rows": []}
    with open(path) as text:
        for line in text:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                design["units"] = float(words[3])
            elif words[:1] == ["DIEAREA"]:
                numbers = [float(word) for word in words if re.match(r"-?\d+$", word)]
                design["die"] = numbers[0:2] + numbers[2:4]
            elif words[:1] == ["ROW"]:
                design["rows"].append((float(words[3]), float(words[4]), int(words[7]), float(words[11])))
            elif words[:1] == ["COMPONENTS"]:
                break
    if "units" not in design or "die" not in design:
        fatal("DEF has no UNITS or DIEAREA")
    units = design["units"]
    design["die"] = [value / units for value in design["die"]]
    for statement in def_statements(path, "COMPONENTS"):
        name, master = statement[1], statement[2]
        place = None
        for key in ("PLACED", "FIXED", "COVER"):
            if key in statement:
                at = statement.index(key)
                place = (key, float(statement[at + 2]) / units, float(statement[at + 3]) / units, statement[at + 5])
        design["components"][name] = (master, place)
    for statement in def_statements(path, "PINS"):
        pin = {"name": statement[1], "layer": None, "place": None}
        if "LAYER" in statement:
            pin["layer"] = statement[statement.index("LAYER") + 1]
        for key in ("PLACED", "FIXED"):
            if key in statement:
                at = statement.index(key)
                pin["place"] = (float(statement[at + 2]) / units, float(statement[at + 3]) / units)
        if "DIRECTION" in statement:
            pin["direction"] = statement[statement.index("DIRECTION") + 1]
        design["pins"][pin["name"]] = pin
    for statement in def_statements(path, "NETS"):
        name = statement[1]
        connections = []
        layers = set()
        for at, word in enumerate(statement):
            if word == "(" and at + 3 < len(statement) and statement[at + 3] == ")":
                connections.append((statement[at + 1], statement[at + 2]))
            if word in ("ROUTED", "NEW") and at + 1 < len(statement):
                layers.add(statement[at + 1])
        design["nets"][name] = (connections, layers)
    return design


def bank_name(instance):
    match = re.match(r"u_(data|twiddle)_bank_(\d+)[./\\]", instance)
    if not match:
        return None
    return ("D" if match.group(1) == "data" else "T") + match.group(2)


def main():
    parser = argparse.ArgumentParser(description="Hold a placed layout to the floorplan and scan targets.")
    here = os.path.dirname(os.path.abspath(__file__))
    root = os.path.dirname(here)
    parser.add_argument("--def", dest="def_file", default=os.path.join(root, "build/flow/placed/ester_dft.def"),
                        help="placed or routed DEF")
    parser.add_argument("--chains", default=os.path.join(root, "build/flow/results/asap7/ester_dft/base/scan_chains.txt"),
                        help="scan chain list written by the stitch")
    parser.add_argument("--config", default=os.path.join(here, "config.mk"))
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    args = parser.parse_args()

    for path in (args.def_file, args.chains, args.config):
        if not os.path.isfile(path):
            fatal(f"missing input {path}")
    settings = read_config(args.config)
    sizes = read_lef_sizes(glob.glob(os.path.join(args.platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))
                           + [os.path.join(args.platform, "lef", MACRO + ".lef")])
    design = read_def(args.def_file)
    print(f"DEF     {args.def_file}")
    print(f"chains  {args.chains}")
    print(f"config  {args.config}")

    # Find the core from the rows
    if not design["rows"]:
        fatal("DEF has no rows")
    units = design["units"]
    core_left = min(x for x, y, count, step in design["rows"]) / units
    core_bottom = min(y for x, y, count, step in design["rows"]) / units
    core_right = max(x + count * step for x, y, count, step in design["rows"]) / units
    core_top = max(y for x, y, count, step in design["rows"]) / units + ROW_HEIGHT
    macros = {}
    cell_area = 0.0
    unplaced = []
    for name, (master, place) in design["components"].items():
        if master not in sizes:
            fatal(f"no LEF for {master} of {name}")
        width, height, kind = sizes[master]
        if master == MACRO:
            macros[name] = (place, width, height)
        elif kind != "CORE SPACER":
            cell_area += width * height
        if place is None:
            unplaced.append(name)
    check("placed", not unplaced, f"{len(unplaced)} unplaced instances" + (f", first {unplaced[0]}" if unplaced else ""))

    # Check the macro rows
    check("macro count", len(macros) == 18, f"{len(macros)} {MACRO}")
    banks = {}
    for name, value in macros.items():
        bank = bank_name(name)
        if bank is None:
            check("macro names", False, f"{name} belongs to no bank")
        else:
            banks[bank] = (name,) + value
    if len(banks) != 18:
        fatal("banks D0 to D15, T0 and T1 are not all present")
    macro_area = sum(width * height for place, width, height in macros.values())
    for row, order, orients, flush in (("north", NORTH, NORTH_ORIENT, "top"), ("south", SOUTH, SOUTH_ORIENT, "bottom")):
        places = [banks[bank][1] for bank in order]
        fixed = all(place is not None and place[0] == "FIXED" for place in places)
        check(f"{row} row fixed", fixed, ", ".join(f"{bank}:{place[0] if place else '-'}" for bank, place in zip(order, places)))
        if not fixed:
            continue
        xs = [place[1] for place in places]
        check(f"{row} row order", xs == sorted(xs), " ".join(order) + " from west to east")
        got = [DEF_ORIENT.get(place[3], place[3]) for place in places]
        want = list(orients)
        check(f"{row} row orientation", got == want, " ".join(f"{bank}:{orient}" for bank, orient in zip(order, got)))
        if flush == "top":
            edges = [place[2] + sizes[MACRO][1] for place in places]
            check(f"{row} row flush", all(abs(edge - core_top) <= TOLERANCE for edge in edges), f"tops at {min(edges):.3f} to {max(edges):.3f}, core top {core_top:.3f}")
        else:
            edges = [place[2] for place in places]
            check(f"{row} row flush", all(abs(edge - core_bottom) <= TOLERANCE for edge in edges), f"bottoms at {min(edges):.3f} to {max(edges):.3f}, core bottom {core_bottom:.3f}")
        gaps = [xs[i + 1] - xs[i] - sizes[MACRO][0] for i in range(len(xs) - 1)]
        check(f"{row} row gaps", all(abs(gap - want_gap) <= 0.06 for gap, want_gap in zip(gaps, GAPS)),
              " ".join(f"{gap:.2f}" for gap in gaps) + " um")
        grid = 0.001 * units
        check(f"{row} row on grid", all(abs(x * units / grid - round(x * units / grid)) < 1e-6 for x in xs), "0.001 um manufacturing grid")

    # Check the outline
    core_width = core_right - core_left
    core_height = core_top - core_bottom
    aspect = core_width / core_height
    check("aspect ratio", ASPECT[0] <= aspect <= ASPECT[1], f"{core_width:.3f} x {core_height:.3f} um, {aspect:.3f} (target 1.5, wide side horizontal)")
    try:
        target = float(settings["FLOORPLAN_UTILIZATION_TARGET"])
        low, high = (float(value) / 100 for value in settings["FLOORPLAN_UTILIZATION_WINDOW"].split())
    except (KeyError, ValueError):
        fatal("config has no FLOORPLAN_UTILIZATION_TARGET or two-value FLOORPLAN_UTILIZATION_WINDOW")
    utilization = (cell_area + macro_area) / (core_width * core_height)
    check("utilization", low <= utilization <= high,
          f"{utilization:.1%} of the core in cells, taps and macros (target {target:g}% from synthesis, window {low:.0%} to {high:.0%})")

    # Check that no cell lies in a macro halo
    halo_x = float(settings.get("MACRO_ROWS_HALO_X", "nan"))
    halo_y = float(settings.get("MACRO_ROWS_HALO_Y", "nan"))
    if halo_x != halo_x or halo_y != halo_y:
        fatal("config has no MACRO_ROWS_HALO_X or MACRO_ROWS_HALO_Y")
    boxes = []
    for bank, (name, place, width, height) in banks.items():
        boxes.append((place[1] - halo_x, place[2] - halo_y, place[1] + width + halo_x, place[2] + height + halo_y))
    intruders = []
    for name, (master, place) in design["components"].items():
        if master == MACRO or place is None:
            continue
        width, height = sizes[master][0], sizes[master][1]
        x, y = place[1], place[2]
        for left, bottom, right, top in boxes:
            if x < right - 1e-6 and x + width > left + 1e-6 and y < top - 1e-6 and y + height > bottom + 1e-6:
                intruders.append(name)
                break
    check("macro keep-outs", not intruders, f"{len(intruders)} cells inside the {halo_x:g} x {halo_y:g} um halos" + (f", first {intruders[0]}" if intruders else ""))

    # Check pin sides and layers
    die_left, die_bottom, die_right, die_top = design["die"]
    north_gap = (banks["D3"][1][1] + sizes[MACRO][0], banks["T0"][1][1])
    south_gap = (banks["D11"][1][1] + sizes[MACRO][0], banks["T1"][1][1])
    north_twiddle = (banks["T0"][1][1], banks["T0"][1][1] + sizes[MACRO][0])
    misplaced = []
    for name, pin in design["pins"].items():
        if name in ("VDD", "VSS"):
            continue
        side = next((edge for edge, pattern in EDGES if re.match(pattern, name)), None)
        if side is None or pin["place"] is None:
            misplaced.append(f"{name} (no edge or unplaced)")
            continue
        x, y = pin["place"]
        on_edge = {"west": abs(x - die_left) < 0.5, "east": abs(x - die_right) < 0.5,
                   "north": abs(y - die_top) < 0.5, "trace": abs(y - die_top) < 0.5,
                   "south": abs(y - die_bottom) < 0.5}[side]
        in_gap = True
        if side == "north":
            in_gap = north_gap[0] <= x <= north_gap[1]
        if side == "south":
            in_gap = south_gap[0] <= x <= south_gap[1]
        if side == "trace":
            in_gap = north_twiddle[0] <= x <= north_twiddle[1]
        if not on_edge or not in_gap or pin["layer"] != PIN_LAYER[side]:
            misplaced.append(f"{name} ({pin['layer']} at {x:.3f} {y:.3f}, wanted {side} on {PIN_LAYER[side]})")
    signals = len(design["pins"]) - len({"VDD", "VSS"} & set(design["pins"]))
    check("pin sides", not misplaced, f"{signals} signal pins" + (f", {len(misplaced)} off, first {misplaced[0]}" if misplaced else ""))
    supply_layers = {design["pins"][name]["layer"] for name in ("VDD", "VSS") if name in design["pins"]}
    check("supply pins", supply_layers == {"M9"}, f"VDD and VSS pins on {', '.join(sorted(l or '-' for l in supply_layers)) or 'nothing'} (target M9)")

    # Check the routing layers
    check("top routing layer", settings.get("MAX_ROUTING_LAYER") == "M7", f"MAX_ROUTING_LAYER {settings.get('MAX_ROUTING_LAYER')} (target M7)")
    high = sorted({layer for name, (connections, layers) in design["nets"].items() for layer in layers if layer in ("M8", "M9")})
    check("signal wires", not high, "no signal wire above M7" if not high else f"signal wires on {' '.join(high)}")

    # Check the scan chains
    chains = {}
    with open(args.chains) as text:
        for number, line in enumerate(text, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit():
                fatal(f"{args.chains}:{number}: cannot read '{line.strip()}'")
            chains.setdefault(int(fields[0]), []).append((int(fields[1]), fields[2], fields[3]))
    check("chain count", sorted(chains) == list(range(CHAINS)), f"{len(chains)} chains (target {CHAINS})")
    mixed = [index for index, members in chains.items() if len({clock for position, clock, name in members}) != 1]
    check("chain clocks", not mixed, "each chain on one clock" if not mixed else f"chains {mixed} mix clocks")
    clocks = {}
    for index, members in chains.items():
        clocks.setdefault(members[0][1], []).append(index)
    check("chain domains", set(clocks) == {"clk", "pclk"}, " ".join(f"{clock}: chains {sorted(indexes)}" for clock, indexes in sorted(clocks.items())))
    listed = {}
    for index, members in chains.items():
        for position, clock, name in members:
            listed[name.replace("\\", "")] = index
    scan_flops = {name.replace("\\", "") for name, (master, place) in design["components"].items() if master.startswith("SDF")}
    other_flops = {name.replace("\\", "") for name, (master, place) in design["components"].items() if re.match(r"(DFF|DHL|DLL)", master)}
    missing = sorted(scan_flops - set(listed))
    stray = sorted(set(listed) - scan_flops)
    check("chain members", not missing and not stray,
          f"{len(scan_flops)} scan flip-flops, {len(other_flops)} plain ones" + (f"; {len(missing)} not in a chain, first {missing[0]}" if missing else "")
          + (f"; {len(stray)} listed but no scan flip-flop, first {stray[0]}" if stray else ""))
    lengths = [len(members) for members in chains.values()]
    if lengths:
        print(f"      chain lengths {min(lengths)} to {max(lengths)}")

    if failures:
        print(f"FLOORPLAN CHECK FAILED: {', '.join(failures)}")
        sys.exit(1)
    print("FLOORPLAN CHECK PASSED")


if __name__ == "__main__":
    main()
