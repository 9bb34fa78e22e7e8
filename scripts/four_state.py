#!/usr/bin/env python3
# Four-state check of the control outputs after reset

import argparse
import json
import os
import subprocess
import sys

import cell_models

ROOT = cell_models.ROOT
BENCH = os.path.join(ROOT, "tests", "four_state", "four_state_tb.sv")
PASS_LINE = "PASS five control outputs known"


def rtl_files():
    with open(os.path.join(ROOT, "design.json")) as text:
        design = json.load(text)
    files = [os.path.join(ROOT, path) for path in design["files"]]
    return files + [os.path.join(ROOT, "tb", "models", name) for name in ("ICGx1_ASAP7_75t_L.v", "fakeram_256x64.sv")]


def run(label, design_files, work, threads, timeout):
    """Simulate one view of the design and return whether it passed."""
    os.makedirs(work, exist_ok=True)
    simulator = os.environ.get("SIMULATE", os.path.join(ROOT, "tools", "simulate.sh"))
    if not os.access(simulator, os.X_OK):
        print(f"four-state: the simulator wrapper {simulator} cannot be run")
        return False
    for path in design_files:
        if not os.path.isfile(path):
            print(f"four-state: missing {path}")
            return False
    file_list = os.path.join(work, "files.f")
    with open(file_list, "w") as out:
        out.write("\n".join(design_files + [BENCH]) + "\n")
    log = os.path.join(work, "simulation.log")
    command = [simulator, "--top", "four_state_tb", "--timescale", "1ns/1ps", "--threads", str(threads),
               "--seed", "1", "-f", file_list]
    print(f"four-state: simulating the {label}, log in {log}")
    try:
        with open(log, "w") as out:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout, cwd=work)
    except subprocess.TimeoutExpired:
        print(f"four-state: the {label} ran past {timeout} s")
        return False
    with open(log) as text:
        lines = text.read().splitlines()
    shown = 0
    for line in lines:
        if line.startswith(("FAIL", "PASS", "core reset", "APB reset")) or " cycles unknown" in line:
            print("  " + line)
            shown += 1
    passed = result.returncode == 0 and any(line.startswith(PASS_LINE) for line in lines)
    if not passed and not shown:
        for line in lines[-8:]:
            print("  | " + line)
    return passed


def main():
    parser = argparse.ArgumentParser(description="Start from unknown state, apply and release both resets, and "
                                                 "demand known control outputs from then on.")
    parser.add_argument("--netlist", action="append", default=[], help="flat netlist (repeatable)")
    parser.add_argument("--rtl", action="store_true", help="simulate the RTL as well")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "checks", "four_state"))
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds a run")
    arguments = parser.parse_args()
    work = os.path.abspath(arguments.work)
    if not arguments.netlist and not arguments.rtl:
        print("FAIL four-state: nothing to simulate")
        return 1

    results = []
    if arguments.rtl:
        results.append(("RTL", run("RTL", rtl_files(), os.path.join(work, "rtl"), arguments.threads, arguments.timeout)))
    for index, netlist in enumerate(arguments.netlist):
        label = f"netlist {netlist}"
        folder = os.path.join(work, f"netlist_{index}")
        try:
            models = cell_models.build([netlist], os.path.join(folder, "cells"))
        except cell_models.ModelError as error:
            print(f"four-state: no simulation models for the {label}: {error}")
            results.append((label, False))
            continue
        results.append((label, run(label, models + [os.path.abspath(netlist)], folder, arguments.threads, arguments.timeout)))

    failed = [label for label, passed in results if not passed]
    summary = f"{len(results) - len(failed)} of {len(results)} views with known control outputs after reset"
    if failed:
        print(f"FAIL four-state: {summary}; failed: {', '.join(failed)}")
        return 1
    print(f"PASS four-state: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
