#!/usr/bin/env python3
"""Testbench runner"""

import argparse
import hashlib
import json
import os
import shlex
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BUILD = ROOT / "build" / "tb"
TOP = "ester_dft_tb"
PERIOD = "+period_ns=0.9042"

RUNS = [
    "+test=lengths",
    "+test=multi_user",
    "+test=backpressure",
    "+test=errors",
    "+test=core_reset",
    "+test=apb_reset",
    "+test=reset_sweep",
    "+test=workload",
]

# classes and the interface come before the module that uses them
BENCH_FILES = [
    "tb/bench_log.sv",
    "tb/case_files.sv",
    "tb/user_record.sv",
    "tb/apb_bus.sv",
    "tb/apb_master.sv",
    "tb/bank_monitor.sv",
    "tb/ester_dft_tb.sv",
]

MODEL_FILES = [
    "tb/models/fakeram_256x64.sv",
    "tb/models/ICGx1_ASAP7_75t_L.v",
]


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def matches(run, wanted):
    """A run is asked for by its plusargs, by its name or by its test alone."""
    return wanted in (run, run_name(run), run_name(run).removeprefix("test="))


def rtl_files():
    package = "rtl/ester_dft_pkg.sv"
    rest = sorted(str(path.relative_to(ROOT)) for path in (ROOT / "rtl").glob("*.sv"))
    if package not in rest:
        raise SystemExit(f"run.py: {package} is missing")
    rest.remove(package)
    return [package] + rest


def check_design(rtl):
    """Fail when design.json builds or runs the bench differently from here."""
    path = ROOT / "design.json"
    if not path.exists():
        return ["design.json is missing"]
    design = json.loads(path.read_text())
    bench = design.get("bench") or {}
    problems = []
    if sorted(design.get("files") or []) != sorted(rtl):
        problems.append("design.json files differ from rtl/*.sv")
    if (bench.get("files") or []) != BENCH_FILES:
        problems.append(f"design.json bench files are {bench.get('files')}, the runner builds {BENCH_FILES}")
    if (bench.get("plusargs") or []) != RUNS:
        problems.append(f"design.json plusargs are {bench.get('plusargs')}, the runner runs {RUNS}")
    return problems


def digest(files, command):
    hasher = hashlib.sha256(" ".join(command).encode())
    for name in files:
        hasher.update(name.encode())
        hasher.update((ROOT / name).read_bytes())
    return hasher.hexdigest()


def build_verilator(files, rebuild):
    """Build once; a stamp of the sources and options skips an unchanged build."""
    if shutil.which("verilator") is None:
        print("build: verilator is not on PATH")
        return None
    folder = BUILD / "verilator"
    binary = folder / f"V{TOP}"
    command = ["verilator", "--binary", "--timing", "--assert", "-Wno-fatal", "-j", "2",
               "--top-module", TOP, "-Mdir", str(folder)] + files
    stamp = folder / "sources.sha256"
    version = subprocess.run(["verilator", "--version"], capture_output=True, text=True).stdout.strip()
    key = digest(files, command + [version])
    if not rebuild and binary.exists() and stamp.exists() and stamp.read_text() == key:
        print("build: sources unchanged, reusing the build")
        return [str(binary)]
    print(f"build: {len(files)} files with {version}")
    start = time.time()
    folder.mkdir(parents=True, exist_ok=True)
    log = BUILD / "build.log"
    with open(log, "w") as out:
        result = subprocess.run(command, cwd=ROOT, stdout=out, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not binary.exists():
        print(f"build: failed after {time.time() - start:.0f} s, see {log}")
        tail(log)
        return None
    stamp.write_text(key)
    print(f"build: done in {time.time() - start:.0f} s")
    return [str(binary)]


def build_tools(files):
    """The team's simulator compiles and runs in one call through $SIMULATE."""
    wrapper = os.environ.get("SIMULATE", "")
    if not wrapper:
        print("build: SIMULATE is not set (the make include in tools/ sets it)")
        return None
    if shutil.which(shlex.split(wrapper)[0]) is None:
        print(f"build: {wrapper} is missing")
        return None
    file_list = BUILD / "files.f"
    file_list.write_text("\n".join(files) + "\n")
    return shlex.split(wrapper) + ["--top", TOP, "--threads", "1", "-f", str(file_list)]


def tail(log, lines=15):
    text = Path(log).read_text(errors="replace").splitlines()
    for line in text[-lines:]:
        print(f"    {line}")


def bench_lines(text):
    """The bench's own lines, without the report that Verilator adds after $finish."""
    return [line for line in text.splitlines() if line.strip() and not line.startswith("- ")]


def judge(returncode, text):
    lines = bench_lines(text)
    if returncode != 0:
        return f"exit code {returncode}"
    if any("BENCH FAIL" in line for line in lines):
        return "BENCH FAIL"
    if any(line.startswith("%Error") or "$error" in line or "Assertion failed" in line for line in lines):
        return "error message"
    if not lines or lines[-1].strip() != "BENCH PASS":
        return "no BENCH PASS at the end"
    return None


def main():
    parser = argparse.ArgumentParser(description="Build the testbench once and run its runs.")
    parser.add_argument("--simulator", choices=["verilator", "tools"], default="verilator",
                        help="verilator, or the simulator of tools/ through $SIMULATE")
    parser.add_argument("--test", action="append", help="run only this run (name or plusargs), may repeat")
    parser.add_argument("--timeout", type=float, default=300.0, help="seconds for each run")
    parser.add_argument("--rebuild", action="store_true", help="build even if the sources are unchanged")
    parser.add_argument("--skip-design-check", action="store_true",
                        help="do not hold the file and run lists to design.json")
    args = parser.parse_args()

    runs = RUNS
    if args.test:
        runs = [run for run in RUNS if any(matches(run, wanted) for wanted in args.test)]
        unknown = [wanted for wanted in args.test if not any(matches(run, wanted) for run in RUNS)]
        if unknown:
            print(f"run.py: no run named {', '.join(unknown)}")
            print(f"0 passed, {len(args.test)} failed")
            return 1

    BUILD.mkdir(parents=True, exist_ok=True)
    rtl = rtl_files()
    files = rtl + MODEL_FILES + BENCH_FILES
    missing = [name for name in files if not (ROOT / name).exists()]
    if missing:
        print(f"build: missing {missing}")
        print(f"0 passed, {len(runs)} failed")
        return 1
    if args.skip_design_check:
        print("design.json: check skipped")
    else:
        problems = check_design(rtl)
        for problem in problems:
            print(f"design.json: {problem}")
        if problems:
            print(f"0 passed, {len(runs)} failed")
            return 1

    if args.simulator == "verilator":
        command = build_verilator(files, args.rebuild)
    else:
        command = build_tools(files)
    if command is None:
        print(f"0 passed, {len(runs)} failed")
        return 1

    logs = BUILD / "logs" / args.simulator
    logs.mkdir(parents=True, exist_ok=True)
    passed = 0
    failed = 0
    total = 0.0
    for number, run in enumerate(runs, 1):
        name = run_name(run)
        log = logs / f"{name.replace('=', '_').replace(',', '_')}.log"
        start = time.time()
        try:
            result = subprocess.run(command + run.split() + [PERIOD], cwd=ROOT, stdout=subprocess.PIPE,
                                    stderr=subprocess.STDOUT, text=True, errors="replace", timeout=args.timeout)
            text = result.stdout
            verdict = judge(result.returncode, text)
        except subprocess.TimeoutExpired as expired:
            output = expired.stdout or ""
            text = output.decode(errors="replace") if isinstance(output, bytes) else output
            verdict = f"timed out after {args.timeout:g} s"
        seconds = time.time() - start
        total += seconds
        log.write_text(text)
        figures = [line for line in bench_lines(text) if line.startswith("FIGURE ")]
        if verdict is None:
            passed += 1
            print(f"[{number}/{len(runs)}] {name}: PASS in {seconds:.1f} s" + "".join(f"  ({line})" for line in figures))
        else:
            failed += 1
            print(f"[{number}/{len(runs)}] {name}: FAIL ({verdict}) in {seconds:.1f} s, log {log.relative_to(ROOT)}")
            tail(log)
    print(f"runs took {total:.1f} s together")
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
