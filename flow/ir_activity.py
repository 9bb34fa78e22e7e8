#!/usr/bin/env python3
"""Workload activity of the routed netlist"""

import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
sys.path.insert(0, os.path.join(ROOT, "tb"))
import cell_models  # noqa: E402
import run as bench  # noqa: E402

RUN = "+test=workload"
FROM_FIGURE = "load_start_ns"
TO_FIGURE = "load_end_ns"
# The bench runs at 1ns/1ps, and the record starts at a time step.
STEPS_PER_NS = 1000
NET_LINE = re.compile(r"^\((\S+) ((?:\(\w+ \d+\) ?)+)\)$")
COUNT = re.compile(r"\((\w+) (\d+)\)")


def fail(message):
    sys.exit(f"ir_activity: FAIL, {message}")


def design():
    with open(os.path.join(ROOT, "design.json")) as text:
        return json.load(text)


def simulate(arguments, label, files, extra):
    """Run the workload once and return its figures."""
    simulator = os.environ.get("SIMULATE", "")
    if not simulator or not os.access(simulator, os.X_OK):
        fail("SIMULATE names no simulator wrapper that can be run (the make include in tools/ sets it)")
    file_list = os.path.join(arguments.work, f"{label}.f")
    with open(file_list, "w") as out:
        out.write("\n".join(files) + "\n")
    log = os.path.join(arguments.work, f"{label}.log")
    period = design()["clocks"][0]["period_ns"]
    command = [simulator, "--top", bench.TOP, "--seed", "1", "--threads", str(arguments.threads),
               "--timescale", "1ns/1ps", "-f", file_list] + extra + [RUN, f"+period_ns={period}"]
    print(f"ir_activity: {label} run started, log in {log}", flush=True)
    start = time.time()

    # Run from the root, where the bench finds its case files
    try:
        with open(log, "w") as out:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, cwd=ROOT, timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        fail(f"the {label} run took longer than {arguments.timeout} s, see {log}")
    with open(log, errors="replace") as text:
        output = text.read()
    verdict = bench.judge(result.returncode, output)
    if verdict:
        for line in output.splitlines()[-10:]:
            print(f"  | {line}")
        fail(f"the {label} run failed ({verdict}), see {log}")
    figures = {}
    for line in bench.bench_lines(output):
        found = re.match(r"FIGURE (\w+) (\S+)$", line)
        if found:
            figures[found.group(1)] = float(found.group(2))
    for name in (FROM_FIGURE, TO_FIGURE):
        if name not in figures:
            fail(f"the {label} run printed no {name}")
    seconds = time.time() - start
    print(f"ir_activity: {label} run passed in {seconds:.0f} s, traffic from {figures[FROM_FIGURE]} "
          f"to {figures[TO_FIGURE]} ns", flush=True)
    return figures, seconds


def parse(line):
    """A net line's name and counts, or None for any other line."""
    found = NET_LINE.match(line)
    if not found:
        return None
    return found.group(1), {key: int(value) for key, value in COUNT.findall(found.group(2))}


def subtract(early_path, late_path, output):
    """Write the activity between the starts of two records that end together, to OUTPUT.part."""
    for path in (early_path, late_path):
        if not os.path.isfile(path):
            fail(f"the simulator wrote no {path}")
    nets = 0
    length = None
    with open(early_path) as early, open(late_path) as late, open(output + ".part", "w") as out:
        for line, other in zip(early, late, strict=True):
            line, other = line.rstrip("\n"), other.rstrip("\n")
            net, other_net = parse(line), parse(other)
            if net is None or other_net is None:
                spans = [re.match(r"\(DURATION (\d+)\)$", text) for text in (line, other)]
                if all(spans):
                    length = int(spans[0].group(1)) - int(spans[1].group(1))
                    if length <= 0:
                        fail(f"{late_path} lasts no less than {early_path}")
                    line = f"(DURATION {length})"
                elif line != other:
                    fail(f"{early_path} and {late_path} differ at {line}")
                elif line.startswith("(TIMESCALE") and line != "(TIMESCALE 1 ps)":
                    fail(f"{early_path} has {line}, not 1 ps")
                out.write(line + "\n")
                continue
            (name, counts), (other_name, other_counts) = net, other_net
            if name != other_name or counts.keys() != other_counts.keys():
                fail(f"{early_path} and {late_path} differ at net {name}")
            difference = {key: counts[key] - other_counts[key] for key in counts}
            if min(difference.values()) < 0:
                fail(f"net {name} has less activity in {early_path} than in {late_path}")
            out.write(f"({name} " + " ".join(f"({key} {value})" for key, value in difference.items()) + ")\n")
            nets += 1
    if length is None or nets == 0:
        fail(f"{early_path} holds no DURATION or no net")
    return nets, length / STEPS_PER_NS


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--output", required=True, help="activity file (SAIF)")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each run")
    arguments = parser.parse_args()
    arguments.work = os.path.abspath(arguments.work)
    os.makedirs(arguments.work, exist_ok=True)
    output = os.path.abspath(arguments.output)
    for path in (output, os.path.splitext(output)[0] + ".json"):
        if os.path.exists(path):
            os.remove(path)
    started = time.time()

    # Find the traffic's window in the RTL
    # The bench prints the window only once the traffic has ended, so the
    # records need a run ahead of them, and the RTL gives it soonest.
    bench_files = [os.path.join(ROOT, name) for name in design()["bench"]["files"]]
    rtl = [os.path.join(ROOT, name) for name in bench.rtl_files() + bench.MODEL_FILES]
    window, rtl_seconds = simulate(arguments, "rtl", rtl + bench_files, [])

    # Write the cell models of the netlist
    try:
        models = cell_models.build([arguments.netlist], os.path.join(arguments.work, "cells"))
    except cell_models.ModelError as error:
        fail(f"no simulation models: {error}")
    netlist_files = models + [os.path.abspath(arguments.netlist)] + bench_files
    scope = f"{bench.TOP}.dut"

    # Record from the start and from the end of the traffic, side by side
    # The simulator records from a given time to the end of the run, so the
    # window is the first record less the second. Each run gets half of the
    # threads, since one run gains little beyond two.
    records = {}
    jobs = {}
    arguments.threads = max(1, arguments.threads // 2)
    with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
        for label, figure in (("from_start", FROM_FIGURE), ("from_end", TO_FIGURE)):
            records[label] = os.path.join(arguments.work, f"{label}.saif")
            if os.path.exists(records[label]):
                os.remove(records[label])
            steps = round(window[figure] * STEPS_PER_NS)
            jobs[label] = pool.submit(simulate, arguments, label, netlist_files,
                                      ["--activity", records[label], "--activity-scope", scope,
                                       "--activity-from", str(steps)])
    seconds = {}
    for label, job in jobs.items():
        figures, seconds[label] = job.result()
        for name in (FROM_FIGURE, TO_FIGURE):
            if figures[name] != window[name]:
                fail(f"{name} is {figures[name]} in the {label} run of the netlist and {window[name]} in the RTL")

    # Take the window's activity
    nets, length_ns = subtract(records["from_start"], records["from_end"], output)
    expected_ns = window[TO_FIGURE] - window[FROM_FIGURE]
    if abs(length_ns - expected_ns) > 0.1:
        fail(f"the record lasts {length_ns} ns, the traffic {expected_ns:.1f} ns")
    summary = {
        "run": RUN.lstrip("+"),
        "scope": scope.replace(".", "/"),
        "from_ns": window[FROM_FIGURE],
        "to_ns": window[TO_FIGURE],
        "period_ns": design()["clocks"][0]["period_ns"],
        "nets": nets,
        "seconds": {"rtl": round(rtl_seconds), **{label: round(value) for label, value in seconds.items()}},
    }
    with open(os.path.splitext(output)[0] + ".json", "w") as out:
        json.dump(summary, out, indent=2)
        out.write("\n")
    os.replace(output + ".part", output)
    print(f"ir_activity: {nets} pins and nets of test=workload from {window[FROM_FIGURE]} to {window[TO_FIGURE]} ns "
          f"in {output}, {time.time() - started:.0f} s in all")


if __name__ == "__main__":
    main()
