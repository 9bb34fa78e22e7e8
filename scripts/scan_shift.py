#!/usr/bin/env python3
# Scan chain trace and shift simulation

import argparse
import os
import re
import subprocess
import sys

import cell_models

ROOT = cell_models.ROOT
RESULTS = os.path.join(ROOT, "build", "flow", "results", "asap7", "ester_dft", "base")
CHAINS = 16
CLOCKS = ("clk", "pclk")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF")


def fail(message):
    print(f"FAIL scan shift: {message}")
    sys.exit(1)


def plain(name):
    """Instance name without the escapes of Verilog or of the chain list."""
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "")


def read_chains(path):
    if not os.path.isfile(path):
        fail(f"missing chain list {path}")
    chains = {}
    with open(path) as text:
        for number, line in enumerate(text, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit() or fields[2] not in CLOCKS:
                fail(f"{path}:{number}: cannot read '{line.strip()}'")
            chain, position = int(fields[0]), int(fields[1])
            members = chains.setdefault(chain, [])
            if position != len(members):
                fail(f"{path}:{number}: chain {chain} position {position} follows {len(members) - 1}")
            members.append((fields[2], plain(fields[3])))
    if sorted(chains) != list(range(CHAINS)):
        fail(f"{path} lists chains {sorted(chains)}, not 0 to {CHAINS - 1}")
    for chain, members in chains.items():
        if len({clock for clock, name in members}) != 1:
            fail(f"chain {chain} mixes clocks")
    return chains


def read_netlist(path, top):
    """Instances and net loads of a flat netlist."""
    if not os.path.isfile(path):
        fail(f"missing netlist {path}")
    with open(path) as netlist:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", netlist.read(), flags=re.S)
    module = re.search(rf"\bmodule\s+{top}\b(.*?)\bendmodule\b", text, flags=re.S)
    if not module:
        fail(f"{path} has no module {top}")
    instances = {}
    loads = {}
    aliases = {}
    statement_pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
    pin_pattern = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
    for statement in module.group(1).split(";"):
        assign = re.match(r"\s*assign\s+(\S+)\s*=\s*(\S+)\s*$", statement)
        if assign:
            aliases[assign.group(1)] = assign.group(2)
            continue
        found = statement_pattern.match(statement)
        if not found or found.group(1) in cell_models.KEYWORDS:
            continue
        master, name = found.group(1), plain(found.group(2))
        pins = {pin: net.strip() for pin, net in pin_pattern.findall(found.group(3)) if net.strip()}
        instances[name] = (master, pins)
        for pin, net in pins.items():
            loads.setdefault(net, []).append((name, pin))
    for target, source in aliases.items():
        loads.setdefault(source, []).append(("assign", target))
    return instances, loads


def follow(net, instances, loads):
    """Scan inputs and ports reached from a net through buffers and inverters,
    each with the count of inverters on the way."""
    reached = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, inversions = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if re.match(r"scan_out\[\d+\]$", net):
            reached.append(("port", net, inversions))
        for name, pin in loads.get(net, []):
            if name == "assign":
                pending.append((pin, inversions))
                continue
            master, pins = instances[name]
            if SCAN_FLOP.match(master) and pin == "SI":
                reached.append(("flop", name, inversions))
            elif BUFFER.match(master) and pin == "A" and "Y" in pins:
                pending.append((pins["Y"], inversions))
            elif INVERTER.match(master) and pin == "A" and "Y" in pins:
                pending.append((pins["Y"], inversions + 1))
    return reached


def trace_chain(chain, instances, loads):
    """Flip-flops from scan_in[chain] to scan_out[chain], and the inverters between."""
    order = []
    inverters = 0
    net = f"scan_in[{chain}]"
    while True:
        reached = follow(net, instances, loads)
        flops = [entry for entry in reached if entry[0] == "flop"]
        ports = [entry for entry in reached if entry[0] == "port"]
        if len(flops) + len(ports) != 1:
            names = ", ".join(entry[1] for entry in reached[:4]) or "nothing"
            return order, inverters, f"after stage {len(order)} the chain reaches {len(reached)} scan inputs or ports ({names})"
        kind, name, inversions = (flops or ports)[0]
        inverters += inversions
        if kind == "port":
            if name != f"scan_out[{chain}]":
                return order, inverters, f"the chain ends at {name}"
            return order, inverters, ""
        if name in order:
            return order, inverters, f"the chain loops at {name}"
        order.append(name)
        net = instances[name][1].get("QN")
        if net is None:
            return order, inverters, f"{name} has no QN connection"


def simulate(netlist, chains, work, threads, patterns, timeout):
    try:
        models = cell_models.build([netlist], os.path.join(work, "cells"))
    except cell_models.ModelError as error:
        fail(f"no simulation models: {error}")
    simulator = os.environ.get("SIMULATE", os.path.join(ROOT, "tools", "simulate.sh"))
    if not os.access(simulator, os.X_OK):
        fail(f"the simulator wrapper {simulator} cannot be run")
    file_list = os.path.join(work, "files.f")
    with open(file_list, "w") as out:
        for path in models + [os.path.abspath(netlist), os.path.join(ROOT, "tests", "scan", "scan_shift_tb.sv")]:
            out.write(path + "\n")
    plusargs = [f"+patterns={patterns}"]
    for chain, members in sorted(chains.items()):
        plusargs += [f"+length_{chain}={len(members)}", f"+clock_{chain}={members[0][0]}"]
    command = [simulator, "--top", "scan_shift_tb", "--timescale", "1ns/1ps", "--threads", str(threads),
               "--seed", "1", "-f", file_list] + plusargs
    log = os.path.join(work, "simulation.log")
    print(f"scan shift: simulating {patterns} bits through each chain, log in {log}")
    try:
        with open(log, "w") as out:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout, cwd=work)
    except subprocess.TimeoutExpired:
        fail(f"the simulation ran past {timeout} s")
    with open(log) as text:
        lines = text.read().splitlines()
    shown = 0
    for line in lines:
        if line.startswith(("chain ", "PASS", "FAIL")):
            print("  " + line)
            shown += 1
    passed = result.returncode == 0 and any(line == f"PASS {CHAINS} chains" for line in lines)
    if not passed and not shown:
        for line in lines[-10:]:
            print("  | " + line)
    return passed


def main():
    parser = argparse.ArgumentParser(description="Trace every scan chain of a netlist and shift a pattern through it.")
    parser.add_argument("--netlist", default=os.path.join(RESULTS, "6_final.v"))
    parser.add_argument("--chains", default=os.path.join(RESULTS, "scan_chains.txt"), help="chain list of the layout flow")
    parser.add_argument("--top", default="ester_dft")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "checks", "scan"))
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--patterns", type=int, default=128, help="bits compared at each scan output")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds")
    arguments = parser.parse_args()
    arguments.work = os.path.abspath(arguments.work)
    os.makedirs(arguments.work, exist_ok=True)
    print(f"scan shift: netlist {arguments.netlist}")
    print(f"scan shift: chain list {arguments.chains}")

    # Read the chain list and the netlist
    chains = read_chains(arguments.chains)
    instances, loads = read_netlist(arguments.netlist, arguments.top)
    scan_flops = {name for name, (master, pins) in instances.items() if SCAN_FLOP.match(master)}
    listed = [name for members in chains.values() for clock, name in members]
    print(f"scan shift: {len(instances)} instances, {len(scan_flops)} scan flip-flops, {len(listed)} listed in {CHAINS} chains")

    # Trace each chain through the netlist and compare it with the list
    problems = 0
    for chain in range(CHAINS):
        order, inverters, error = trace_chain(chain, instances, loads)
        expected = [name for clock, name in chains[chain]]
        if not error and order != expected:
            first = next((index for index, (found, wanted) in enumerate(zip(order, expected)) if found != wanted),
                         min(len(order), len(expected)))
            error = f"{len(order)} stages traced, {len(expected)} listed, first difference at position {first}"
        print(f"chain {chain:2d}: {chains[chain][0][0]:4s} {len(order):5d} stages traced, {inverters} inverters between"
              + (f", {error}" if error else ", as listed"))
        problems += bool(error)
    unlisted = scan_flops - set(listed)
    if unlisted:
        print(f"scan shift: {len(unlisted)} scan flip-flops in no chain, first {sorted(unlisted)[0]}")
        problems += 1

    # Shift through every chain
    shifted = simulate(arguments.netlist, chains, arguments.work, arguments.threads, arguments.patterns, arguments.timeout)
    lengths = [len(members) for members in chains.values()]
    figure = f"{CHAINS} chains of {min(lengths)} to {max(lengths)} flip-flops"
    if problems or not shifted:
        print(f"FAIL scan shift: {figure}, {problems} trace faults, shift {'passed' if shifted else 'failed'}")
        return 1
    print(f"PASS scan shift: {figure} traced and shifted")
    return 0


if __name__ == "__main__":
    sys.exit(main())
