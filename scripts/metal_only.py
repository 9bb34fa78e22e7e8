#!/usr/bin/env python3
"""Metal-only change against its start"""

import argparse
import re
import sys
from collections import Counter

TOKEN = re.compile(r"\(|\)|[^\s()]+")


def read_def(path):
    """Return the cells, pins, vias, nets and special nets of a DEF."""
    cells = {}
    pins = {}
    vias = {}
    nets = {}
    special = {}
    section = None
    statement = []
    with open(path) as stream:
        for line in stream:
            text = line.strip()
            match = re.match(r"^(COMPONENTS|PINS|VIAS|NETS|SPECIALNETS)\s+\d+\s*;$", text)
            if match:
                section = match.group(1)
                continue
            if section and text.startswith("END " + section):
                section = None
                continue
            if section is None:
                continue
            statement.append(text)
            if not text.endswith(";"):
                continue
            whole = " ".join(statement)
            statement = []
            name = whole.split()[1]
            if section == "COMPONENTS":
                match = re.match(r"^-\s+\S+\s+(\S+).*?\+\s+(PLACED|FIXED|COVER|UNPLACED)\s*(?:\(\s*(\S+)\s+(\S+)\s*\)\s*(\S+))?",
                                 whole)
                if not match:
                    raise SystemExit(f"metal_only: {path}: unread cell: {whole[:100]}")
                cells[name] = match.groups()
            elif section == "PINS":
                pins[name] = whole
            elif section == "VIAS":
                layers = re.findall(r"\+\s+LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", whole)
                vias[name] = set(layers[0]) if layers else set(re.findall(r"\+\s+RECT\s+(\S+)", whole))
            else:
                (nets if section == "NETS" else special)[name] = whole
    if not cells or not nets:
        raise SystemExit(f"metal_only: {path}: no COMPONENTS or NETS section")
    return cells, pins, vias, nets, special


def split_net(whole):
    """Return a net's pins, its other properties and its wiring paths."""
    body = whole.rstrip(";").strip()
    head, _, rest = body.partition("+")
    connections = sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))
    properties = []
    paths = []
    for part in re.split(r"\s\+\s*", " +" + rest)[1:]:
        keyword = part.split()[0] if part.split() else ""
        if keyword in ("ROUTED", "FIXED", "COVER", "SHIELD", "NOSHIELD"):
            first, *others = re.split(r"\sNEW\s", part)
            paths.append(first.split(None, 1)[1] if keyword != "SHIELD" else first)
            paths.extend(others)
        elif paths and keyword in ("SHAPE", "MASK", "STYLE"):
            first, *others = re.split(r"\sNEW\s", part)
            paths[-1] += " + " + first
            paths.extend(others)
        else:
            properties.append(" ".join(part.split()))
    return connections, properties, [" ".join(path.split()) for path in paths]


def via_layers(name, vias):
    """Return the layers of a via, from the DEF or from a tech via's name."""
    if name in vias:
        return vias[name]
    match = re.match(r"^VIA(\d)(\d)$", name)
    if match:
        return {f"M{match.group(1)}", f"V{match.group(1)}", f"M{match.group(2)}"}
    return {name}


def elements(path, vias):
    """Return the wire pieces of one regular path as (kind, layer, place) tuples."""
    tokens = TOKEN.findall(path)
    layer = tokens[0]
    point = None
    found = []
    index = 1
    while index < len(tokens):
        token = tokens[index]
        if token == "(":
            end = tokens.index(")", index)
            values = tokens[index + 1:end]
            x = values[0] if values[0] != "*" else point[0]
            y = values[1] if values[1] != "*" else point[1]
            new = (x, y, *values[2:])
            if point is not None and not (index > 1 and tokens[index - 1] in ("VIRTUAL",)):
                found.append(("wire", layer, tuple(sorted([point, new]))))
            point = new
            index = end + 1
        elif token == "RECT":
            end = tokens.index(")", index)
            found.append(("rect", layer, (point, tuple(tokens[index + 2:end]))))
            index = end + 1
        elif token in ("TAPER", "VIRTUAL"):
            index += 1
        elif token in ("MASK", "STYLE", "TAPERRULE"):
            index += 2
        else:
            found.append(("via", token, point))
            others = sorted(via_layers(token, vias) - {layer}, key=lambda name: name.startswith("V"))
            layer = others[0] if others else layer
            index += 1
    return found


def layers_of(pieces, vias):
    layers = set()
    for kind, name, _ in pieces:
        layers |= via_layers(name, vias) if kind == "via" else {name}
    return layers


def main():
    parser = argparse.ArgumentParser(description="Fail unless a layout differs from its start in the given nets' wires alone.")
    parser.add_argument("--start", required=True, help="routed DEF that the change started from")
    parser.add_argument("--final", required=True, help="routed DEF after the change")
    parser.add_argument("--nets", required=True, help="file with the nets that the change may rewire, one a line")
    parser.add_argument("--frozen-layers", default="M8 V8 M9 V9 Pad", help="layers that must not change")
    args = parser.parse_args()

    with open(args.nets) as stream:
        allowed = {line.strip() for line in stream if line.strip()}
    print(f"metal_only: {len(allowed)} nets may change")
    print(f"metal_only: reading {args.start}")
    start_cells, start_pins, start_vias, start_nets, start_special = read_def(args.start)
    print(f"metal_only: reading {args.final}")
    final_cells, final_pins, final_vias, final_nets, final_special = read_def(args.final)
    vias = {**start_vias, **final_vias}
    failures = 0

    # Cells: none added, removed, resized or moved, fill and taps included
    added = sorted(set(final_cells) - set(start_cells))
    removed = sorted(set(start_cells) - set(final_cells))
    resized = sorted(name for name in set(start_cells) & set(final_cells)
                     if start_cells[name][0] != final_cells[name][0])
    moved = sorted(name for name in set(start_cells) & set(final_cells)
                   if start_cells[name][1:] != final_cells[name][1:])
    print(f"cells: {len(start_cells)} at the start, {len(final_cells)} now; "
          f"{len(added)} added, {len(removed)} removed, {len(resized)} resized, {len(moved)} moved")
    for label, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
        for name in names[:10]:
            print(f"  {label}: {name} {start_cells.get(name)} -> {final_cells.get(name)}")
    if added or removed or resized or moved:
        print("FAIL cells: the change must keep every cell as it stands")
        failures += 1

    # Pins and vias of the design
    changed_pins = sorted(name for name in set(start_pins) | set(final_pins) if start_pins.get(name) != final_pins.get(name))
    print(f"pins: {len(start_pins)}, {len(changed_pins)} changed")
    if changed_pins:
        print(f"FAIL pins: {', '.join(changed_pins[:10])} changed")
        failures += 1

    # Nets: compare pins, properties and wire pieces
    changed_layers = Counter()
    rewired = []
    reconnected = []
    for name in sorted(set(start_nets) | set(final_nets)):
        before = start_nets.get(name)
        after = final_nets.get(name)
        if before == after:
            continue
        old = split_net(before) if before else ([], [], [])
        new = split_net(after) if after else ([], [], [])
        if old[0] != new[0]:
            reconnected.append(name)
        old_pieces = Counter(piece for path in old[2] for piece in elements(path, vias))
        new_pieces = Counter(piece for path in new[2] for piece in elements(path, vias))
        difference = (old_pieces - new_pieces) + (new_pieces - old_pieces)
        if difference or old[1] != new[1]:
            rewired.append(name)
            for layer in layers_of(difference, vias):
                changed_layers[layer] += 1

    # Special nets: compare their paths as written
    for name in sorted(set(start_special) | set(final_special)):
        old = Counter(split_net(start_special[name])[2]) if name in start_special else Counter()
        new = Counter(split_net(final_special[name])[2]) if name in final_special else Counter()
        if old != new:
            rewired.append(name)
            for path in (old - new) + (new - old):
                changed_layers[path.split()[0]] += 1
                for token in TOKEN.findall(path):
                    if token in vias or re.match(r"^VIA\d\d$", token):
                        for layer in via_layers(token, vias):
                            changed_layers[layer] += 1

    print(f"nets: {len(start_nets)} at the start, {len(final_nets)} now; {len(reconnected)} with other pins, "
          f"{len(rewired)} with other wires")
    for name in sorted(set(rewired) | set(reconnected)):
        marks = ("pins" if name in reconnected else "") + (" wires" if name in rewired else "")
        print(f"  {name}: {marks.strip()}{'' if name in allowed else '  NOT A CHANGE NET'}")
    strays = sorted((set(rewired) | set(reconnected)) - allowed)
    if strays:
        print(f"FAIL nets: {len(strays)} nets outside the change differ, {', '.join(strays[:10])}")
        failures += 1
    unrouted = sorted(name for name in allowed if name in final_nets and not split_net(final_nets[name])[2])
    if unrouted:
        print(f"FAIL nets: {', '.join(unrouted)} have no wires")
        failures += 1

    # Layers: which changed, and none of the frozen ones
    layer_order = lambda name: (int(re.sub(r"\D", "", name) or 99), name)
    print("layers changed: " + (", ".join(f"{layer} ({count} nets)" for layer, count in
                                          sorted(changed_layers.items(), key=lambda item: layer_order(item[0])))
                                or "none"))
    frozen = sorted(set(args.frozen_layers.split()) & set(changed_layers))
    if frozen:
        print(f"FAIL layers: {', '.join(frozen)} changed")
        failures += 1

    # Clock nets: pins and wires as at the start
    clocks = sorted(name for name, whole in start_nets.items() if re.search(r"\+\s+USE\s+CLOCK\b", whole))
    moved_clocks = [name for name in clocks if name in set(rewired) | set(reconnected)]
    print(f"clock nets: {len(clocks)}, {len(moved_clocks)} changed")
    if not clocks or moved_clocks:
        print(f"FAIL clock nets: {', '.join(moved_clocks[:10]) or 'none found at the start'}")
        failures += 1

    if failures:
        print(f"FAIL metal-only change: {failures} checks failed")
        return 1
    print(f"PASS metal-only change: cells as at the start, {len(rewired)} nets rewired, all of them change nets, "
          f"frozen layers {args.frozen_layers} and {len(clocks)} clock nets unchanged")
    return 0


if __name__ == "__main__":
    sys.exit(main())
