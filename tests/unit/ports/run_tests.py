#!/usr/bin/env python3
"""Build and run the unit tests of the ports, the control plane and the top."""

import argparse
import json
import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
HERE = pathlib.Path(__file__).resolve().parent
BUILD = ROOT / "build" / "ports"
PACKAGE = ["rtl/ester_dft_pkg.sv"]

# test name, top module, design files, vector generator, runs (plusargs)
TESTS = {
    "registers": ("tb_registers", ["rtl/bit_sync.sv", "rtl/reset_sync.sv", "rtl/apb_slave.sv", "rtl/core_registers.sv"],
                  None, [[]]),
    "sets": ("tb_sets", ["rtl/set_manager.sv"], None, [[]]),
    "fill": ("tb_fill", ["rtl/input_port.sv", "rtl/fill_controller.sv"],
             ["fill_vectors.py", "."], [[], ["+valid=60"], ["+drain=5"], ["+valid=30", "+drain=20"]]),
    "drain_listed": ("tb_drain", ["rtl/drain_controller.sv", "rtl/output_port.sv"],
                     ["drain_vectors.py", ".", "listed"], [[], ["+stall=30", "+ready=60"]]),
    "drain_all": ("tb_drain", ["rtl/drain_controller.sv", "rtl/output_port.sv"],
                  ["drain_vectors.py", ".", "all"], [[], ["+stall=20", "+ready=70"]]),
    "resets": ("tb_resets", ["rtl/reset_sync.sv", "rtl/input_port.sv", "rtl/output_port.sv"], None, [[]]),
    "top_smoke": ("tb_top_smoke", "design", None,
                  [[], ["+mix"], ["+mix", "+valid=70", "+ready=60"], ["+core_reset"], ["+mix", "+apb_reset"]]),
}

MODELS = ["tb/models/ICGx1_ASAP7_75t_L.v", "tb/models/fakeram_256x64.sv"]


def design_files():
    """The design's own file list, with the simulation models of the kit cells and macros."""
    files = json.loads((ROOT / "design.json").read_text())["files"]
    return [f for f in files if f not in PACKAGE] + MODELS


def run(command, folder, log):
    with open(log, "w") as file:
        result = subprocess.run(command, cwd=folder, stdout=file, stderr=subprocess.STDOUT, timeout=600)
    return result.returncode


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tests", nargs="*", help="tests to run (default: all)")
    parser.add_argument("--corrupt", action="store_true",
                        help="run each test once on a corrupted expectation, which must fail")
    arguments = parser.parse_args()
    names = arguments.tests or list(TESTS)
    for tool in ("verilator", "python3"):
        if shutil.which(tool) is None:
            print(f"FAIL: {tool} not found")
            return 1
    failures = []
    for name in names:
        if name not in TESTS:
            print(f"FAIL: no test named {name}")
            return 1
        top, files, generator, runs = TESTS[name]
        if files == "design":
            files = design_files()
        folder = BUILD / name
        folder.mkdir(parents=True, exist_ok=True)
        print(f"{name}: building {top}", flush=True)
        if generator:
            script, *arguments_ = generator
            if run([sys.executable, str(HERE / script), *arguments_], folder, folder / "vectors.log") != 0:
                print(f"{name}: FAIL, vector generation (see {folder / 'vectors.log'})")
                failures.append(name)
                continue
        sources = [str(ROOT / f) for f in PACKAGE + files] + [str(HERE / f"{top}.sv")]
        command = ["verilator", "--binary", "--timing", "--assert", "-j", "2", "--timescale", "1ps/1ps",
                   "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", top, "-Mdir", str(folder / "obj"), *sources]
        if run(command, folder, folder / "build.log") != 0:
            print(f"{name}: FAIL, build (see {folder / 'build.log'})")
            failures.append(name)
            continue
        if arguments.corrupt:
            runs = [runs[0] + ["+corrupt"]]
        for index, plusargs in enumerate(runs):
            log = folder / f"run_{index}.log"
            label = " ".join(plusargs) or "default"
            try:
                workdir = ROOT if generator is None else folder
                code = run([str(folder / "obj" / f"V{top}"), *plusargs], workdir, log)
            except subprocess.TimeoutExpired:
                code = -1
            lines = log.read_text().splitlines()
            verdicts = [line for line in lines if line.startswith("TEST ")]
            passed = code == 0 and verdicts == ["TEST PASS"] and not any(
                "%Error" in line or "Assertion failed" in line for line in lines)
            summary = next((line for line in reversed(lines) if "errors" in line), "")
            if arguments.corrupt:
                caught = not passed and verdicts == ["TEST FAIL"]
                print(f"{name} ({label}): {'caught' if caught else 'NOT CAUGHT'} {summary}", flush=True)
                if not caught:
                    failures.append(f"{name} ({label})")
                continue
            print(f"{name} ({label}): {'PASS' if passed else 'FAIL'} {summary}", flush=True)
            if not passed:
                failures.append(f"{name} ({label})")
    if failures:
        print("FAILED: " + ", ".join(failures))
        return 1
    print("ALL CAUGHT" if arguments.corrupt else "ALL PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
