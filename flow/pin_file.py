#!/usr/bin/env python3
"""Pin placement file of the routed block"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    # Read the die and every signal pin's layer and position
    units = None
    die = None
    pins = []
    name = None
    layer = None
    box = None
    in_pins = False
    with open(arguments.def_file) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                die = [float(value) for value in re.findall(r"-?\d+", line)]
            elif line.startswith("PINS"):
                in_pins = True
            elif line.startswith("END PINS"):
                in_pins = False
            elif in_pins:
                if line.strip().startswith("- "):
                    name = line.split()[1]
                    layer = None
                    box = None
                    use_match = re.search(r"\+ USE (\w+)", line)
                    if use_match and use_match.group(1) in ("POWER", "GROUND"):
                        name = None
                layer_match = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if layer_match:
                    layer = layer_match.group(1)
                    box = [int(layer_match.group(index)) for index in range(2, 6)]
                place_match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if name and layer and place_match:
                    x = int(place_match.group(1)) + (box[0] + box[2]) / 2
                    y = int(place_match.group(2)) + (box[1] + box[3]) / 2
                    pins.append((name, layer, x, y))
                    name = None
    if units is None or die is None or not pins:
        sys.exit(f"pin_file: FAIL, no units, die or signal pin in {arguments.def_file}")

    # Name each pin's edge from the nearest side of the die
    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    lines = ["pin,edge,layer,x_um,y_um"]
    for name, layer, x, y in sorted(pins):
        x_um = x / units
        y_um = y / units
        distances = {"west": x_um, "east": width - x_um, "south": y_um, "north": height - y_um}
        edge = min(distances, key=distances.get)
        lines.append(f"{name.replace(chr(92), '')},{edge},{layer},{x_um:.3f},{y_um:.3f}")
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"pin_file: {len(pins)} pins written to {arguments.output}")


if __name__ == "__main__":
    main()
