#!/usr/bin/env python3
"""Splice of the routed patch nets"""

import argparse
import re
import sys


def read_nets(path):
    """Return the DEF's lines and {net: (first line, last line)} of its NETS section."""
    with open(path) as stream:
        lines = stream.readlines()
    nets = {}
    inside = False
    start = None
    for index, line in enumerate(lines):
        text = line.strip()
        if not inside:
            inside = re.match(r"^NETS\s+\d+\s*;$", text) is not None
            continue
        if text.startswith("END NETS"):
            return lines, nets
        if start is None:
            match = re.match(r"^-\s+(\S+)", text)
            if not match:
                raise SystemExit(f"spare_splice: {path}: line {index + 1} starts no net: {text[:80]}")
            name = match.group(1)
            start = index
        if text.endswith(";"):
            nets[name] = (start, index)
            start = None
    raise SystemExit(f"spare_splice: {path}: no complete NETS section")


def vias(lines):
    """Return the DEF's VIAS section as text."""
    text = "".join(lines)
    match = re.search(r"^VIAS\s+\d+\s*;.*?^END VIAS", text, re.S | re.M)
    return match.group(0) if match else ""


def pins(statement):
    """Return the sorted ( instance pin ) pairs of a net statement."""
    head = "".join(statement).split("+")[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def main():
    parser = argparse.ArgumentParser(description="Put the routed patch nets into the patched DEF.")
    parser.add_argument("--patched", required=True, help="DEF of the patch, with its nets unrouted")
    parser.add_argument("--routed", required=True, help="DEF of the scratch session that routed them")
    parser.add_argument("--nets", required=True, help="file with the patch's nets, one a line")
    parser.add_argument("--output", required=True, help="DEF to write")
    args = parser.parse_args()

    with open(args.nets) as stream:
        eco_nets = [line.strip() for line in stream if line.strip()]
    print(f"spare_splice: reading {args.patched}")
    patched_lines, patched = read_nets(args.patched)
    print(f"spare_splice: reading {args.routed}")
    routed_lines, routed = read_nets(args.routed)

    # The scratch design routed the patch's nets and held all others
    failures = []
    if sorted(routed) != sorted(eco_nets):
        failures.append(f"the routed DEF has {len(routed)} regular nets, not the patch's {len(eco_nets)}")
    if vias(patched_lines) != vias(routed_lines):
        failures.append("the routed DEF defines other vias than the patched one")
    replacements = {}
    for name in eco_nets:
        if name not in patched or name not in routed:
            failures.append(f"{name} is missing from the {'patched' if name not in patched else 'routed'} DEF")
            continue
        first, last = patched[name]
        old = patched_lines[first:last + 1]
        first_routed, last_routed = routed[name]
        new = routed_lines[first_routed:last_routed + 1]
        if pins(old) != pins(new):
            failures.append(f"{name} has other pins in the routed DEF")
        if any("+ ROUTED" in line for line in old):
            failures.append(f"{name} still has wires in the patched DEF")
        if not any("+ ROUTED" in line for line in new):
            failures.append(f"{name} has no wires in the routed DEF")
        replacements[first] = (last, new)
    if failures:
        for failure in failures:
            print(f"spare_splice: FAIL, {failure}")
        return 1

    # Write the patched DEF with each patch net's statement replaced
    with open(args.output, "w") as stream:
        index = 0
        while index < len(patched_lines):
            if index in replacements:
                last, new = replacements[index]
                stream.writelines(new)
                index = last + 1
            else:
                stream.write(patched_lines[index])
                index += 1
    print(f"spare_splice: {len(replacements)} routed nets spliced into {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
