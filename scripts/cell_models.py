#!/usr/bin/env python3
# Gate-level simulation models

import argparse
import glob
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PLATFORM = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
MACRO_MODELS = {"fakeram_256x64": os.path.join(ROOT, "tb", "models", "fakeram_256x64.sv")}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CLOCK_GATE = re.compile(r"^ICG")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}

# The Liberty conversion leaves the clock gates out, so their model is written
# here. The enable is latched while CLK is low, as in the kit's cell.
CLOCK_GATE_MODEL = """module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable_latch;

  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch = ENA | SE;

  assign GCLK = CLK & enable_latch;
endmodule
"""


class ModelError(Exception):
    pass


def fail(message):
    raise ModelError(message)


def netlist_masters(paths):
    """Masters instantiated in flat netlists, with their counts."""
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(", re.M)
    masters = {}
    for path in paths:
        if not os.path.isfile(path):
            fail(f"missing netlist {path}")
        with open(path) as netlist:
            text = netlist.read()
        if not re.search(r"^\s*module\s", text, re.M):
            fail(f"{path} holds no module")
        for found in pattern.finditer(text):
            if found.group(1) not in KEYWORDS:
                masters[found.group(1)] = masters.get(found.group(1), 0) + 1
    return masters


def liberty_files():
    """Slow-corner Liberty of every flavour that the flow may use."""
    files = []
    for flavour in ("LVT", "SLVT", "RVT"):
        for group in ("AO", "INVBUF", "OA", "SEQ", "SIMPLE"):
            found = sorted(glob.glob(os.path.join(PLATFORM, "lib", "NLDM", f"asap7sc7p5t_{group}_{flavour}_SS_nldm_*")))
            found = [path for path in found if "FAKE" not in path]
            if not found:
                fail(f"no {group} {flavour} Liberty file under {PLATFORM}")
            files.append(found[-1])
    return files


def build(netlists, out_dir):
    """Write the models that the netlists need and return their files."""
    os.makedirs(out_dir, exist_ok=True)
    masters = netlist_masters(netlists)
    print(f"cell models: {sum(masters.values())} instances of {len(masters)} masters in {', '.join(netlists)}")

    # Convert the Liberty functions. The flip-flops come out with nonblocking
    # updates, so a zero-delay netlist shifts without races between ungated
    # and gated clock branches.
    if shutil.which("yosys") is None:
        fail("yosys is not on PATH")
    liberty_model = os.path.join(out_dir, "liberty_cells.v")
    if os.path.exists(liberty_model):
        os.remove(liberty_model)
    commands = "; ".join(f"read_liberty -ignore_miss_func {path}" for path in liberty_files())
    result = subprocess.run(["yosys", "-q", "-p", f"{commands}; write_verilog -noattr {liberty_model}"],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0 or not os.path.isfile(liberty_model):
        print(result.stdout[-2000:])
        fail("cannot convert the Liberty files")
    with open(liberty_model) as text:
        converted = set(re.findall(r"^module\s+(\w+)", text.read(), re.M))

    # Add clock gates and cells without function
    extra_model = os.path.join(out_dir, "extra_cells.v")
    files = [liberty_model, extra_model]
    missing = []
    with open(extra_model, "w") as extra:
        extra.write("// Written by scripts/cell_models.py: clock gates and cells without logic.\n\n")
        for master in sorted(masters):
            if master in converted:
                continue
            if CLOCK_GATE.match(master):
                extra.write(CLOCK_GATE_MODEL.format(name=master) + "\n")
            elif PHYSICAL.match(master):
                extra.write(f"module {master};\nendmodule\n\n")
            elif master in MACRO_MODELS:
                files.append(MACRO_MODELS[master])
            else:
                missing.append(master)
    if missing:
        fail(f"no model for {len(missing)} masters, first {', '.join(missing[:5])}")
    for path in files:
        if not os.path.isfile(path):
            fail(f"missing model {path}")
    print(f"cell models: {len(files)} files in {out_dir}")
    return files


def main():
    parser = argparse.ArgumentParser(description="Write the simulation models that flat netlists need.")
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--out", required=True, help="folder for the models")
    arguments = parser.parse_args()
    try:
        files = build(arguments.netlists, arguments.out)
    except ModelError as error:
        print(f"FAIL cell models: {error}")
        return 1
    for path in files:
        print(path)
    print(f"PASS cell models: {len(files)} files")
    return 0


if __name__ == "__main__":
    sys.exit(main())
