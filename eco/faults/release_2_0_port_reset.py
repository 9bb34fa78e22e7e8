#!/usr/bin/env python3
"""Release 2.0's port reset cone planted back into release 2.1's DEF"""

import argparse
import re
import sys


def pin_text(pin):
    instance, _, terminal = pin.rpartition("/")
    return f"( {instance} {terminal} )"


def main():
    parser = argparse.ArgumentParser(description="Give the port reset's old driver its net back in a DEF of release 2.1.")
    parser.add_argument("--mapping", required=True, help="mapping of the spare-gate patch: pin, net before, net after")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF to change in place")
    args = parser.parse_args()

    # Find the pin that the patch took off a net, and the pin that drives it now
    rows = [line.split() for line in open(args.mapping) if line.strip() and not line.startswith("#")]
    removed = [(pin, before) for pin, before, after in rows if after == "-"]
    if len(removed) != 1:
        sys.exit(f"release_2_0_port_reset: {len(removed)} pins were taken off their nets, not one")
    old_pin, net = removed[0]
    new_pins = [pin for pin, before, after in rows if after == net and before == "-"]
    if len(new_pins) != 1:
        sys.exit(f"release_2_0_port_reset: {len(new_pins)} new drivers of {net}, not one")
    print(f"release_2_0_port_reset: {net} goes back from {new_pins[0]} to {old_pin}")

    # Swap the driver in the net's statement
    text = open(args.def_file).read()
    pattern = re.compile(r"^(\s*- " + re.escape(net) + r" .*?;)", re.M | re.S)
    found = pattern.search(text)
    if not found or pin_text(new_pins[0]) not in found.group(1):
        sys.exit(f"release_2_0_port_reset: no net {net} driven by {new_pins[0]} in {args.def_file}")
    statement = found.group(1).replace(pin_text(new_pins[0]), pin_text(old_pin), 1)
    with open(args.def_file, "w") as stream:
        stream.write(text[:found.start(1)] + statement + text[found.end(1):])
    print(f"release_2_0_port_reset: wrote {args.def_file}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
