#!/usr/bin/env python3
# Block's share of the static drop

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Hold the IR view's worst drop on each rail to the block's share.")
    parser.add_argument("summary", help="ir_summary.txt of the hand-off views")
    parser.add_argument("--max-percent", type=float, required=True)
    arguments = parser.parse_args()

    # Read the worst drop of each rail
    try:
        text = open(arguments.summary).read()
    except OSError as error:
        print(f"FAIL ir share: cannot read {arguments.summary} ({error})")
        return 1
    drops = {}
    for rail, worst_mv, worst_percent in re.findall(r"^(VDD|VSS)\s+([\d.]+)\s+([\d.]+)\s", text, re.MULTILINE):
        drops[rail] = float(worst_percent)
    if sorted(drops) != ["VDD", "VSS"]:
        print(f"FAIL ir share: {arguments.summary} gives no worst drop for {', '.join(sorted({'VDD', 'VSS'} - set(drops)))}")
        return 1

    # Compare with the share
    figure = ", ".join(f"{rail} {drops[rail]:.2f}%" for rail in ("VDD", "VSS"))
    over = [rail for rail in drops if drops[rail] > arguments.max_percent]
    print(f"ir share: {arguments.summary}: worst drop {figure}, block's share {arguments.max_percent:.1f}%")
    if over:
        print(f"FAIL ir share: {figure}; {' and '.join(over)} over the block's {arguments.max_percent:.1f}% (estimate)")
        return 1
    print(f"PASS ir share: {figure} within the block's {arguments.max_percent:.1f}% (estimate)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
