#!/usr/bin/env python3
"""Functional ECO cones"""

import argparse
import gzip
import hashlib
import json
import multiprocessing
import os
import random
import re
import subprocess
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC|ICG|fakeram)")
BUFFER = re.compile(r"^(BUF|HB)")
CLOCK_PINS = {"CLK", "clk"}
STATEMENT = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\\\S+\s|\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", re.S)
DECLARATION = re.compile(r"^\s*(input|output|wire|inout)\s*(\[(\d+):(\d+)\])?\s*(.*)$", re.S)


def fail(message):
    sys.exit(f"eco_cones: FAIL, {message}")


def register_key(name):
    """Name a register without the suffix that synthesis gives its kind."""
    return re.sub(r"\$_\w+_$", "", name)


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_liberty(paths):
    """Give each cell's pin directions, bus pins expanded."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as text:
            cell = None
            bus = None
            pin = None
            last_pin = None
            widths = {}
            for line in text:
                found = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if found:
                    cell = cells.setdefault(found.group(1), {})
                    continue
                found = re.match(r"\s*type\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", line)
                if found:
                    widths[found.group(1)] = None
                found = re.match(r"\s*bit_width\s*:\s*(\d+)", line)
                if found and widths:
                    widths[list(widths)[-1]] = int(found.group(1))
                found = re.match(r"\s*bus\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if found:
                    bus, pin = found.group(1), None
                    continue
                found = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if found:
                    pin = last_pin = found.group(1)
                    continue
                found = re.match(r"\s*bus_type\s*:\s*\"?(\w+)\"?", line)
                if found and bus and cell is not None:
                    cell.setdefault("__bus__", {})[bus] = widths.get(found.group(1))
                found = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if found and cell is not None and last_pin is not None:
                    cell.setdefault("__function__", {})[last_pin] = found.group(1)
                found = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
                if found and cell is not None:
                    if pin is not None:
                        cell[re.sub(r"\[.*", "", pin) if bus and pin.startswith(bus + "[") else pin] = found.group(1)
                        pin = None
                    elif bus is not None:
                        cell[bus] = found.group(1)
                        bus = None
    return cells


class Netlist:
    """A flat gate-level netlist: instances, their pins' nets and the ports."""

    def __init__(self, path, liberty):
        self.path = path
        self.liberty = liberty
        self.instances = {}
        self.ports = {}
        self.buses = {}
        self.driver = {}
        self.loads = {}
        with open(path) as text:
            body = re.sub(r"/\*.*?\*/", "", text.read(), flags=re.S)
        body = re.sub(r"//[^\n]*", "", body)
        module = body.find(");", body.find("module")) + 2
        for statement in self.split(body[module:body.rfind("endmodule")]):
            self.take(statement)
        self.link()

    @staticmethod
    def split(body):
        index = 0
        start = 0
        while index < len(body):
            char = body[index]
            if char == "\\":
                while index < len(body) and not body[index].isspace():
                    index += 1
                continue
            if char == ";":
                yield body[start:index]
                start = index + 1
            index += 1

    def bits(self, expression):
        expression = expression.strip()
        if expression.startswith("{"):
            parts = []
            for part in self.tokens(expression[1:-1]):
                parts.extend(self.bits(part))
            return parts
        if re.fullmatch(r"\d+'[bB][01]+", expression):
            return [f"1'b{value}" for value in expression.split("'")[1][1:]]
        if expression.startswith("\\"):
            return [plain(expression)]
        found = re.fullmatch(r"(\w+)\s*\[(\d+)\]", expression)
        if found:
            return [f"{found.group(1)}[{found.group(2)}]"]
        found = re.fullmatch(r"(\w+)\s*\[(\d+):(\d+)\]", expression)
        if found:
            high, low = int(found.group(2)), int(found.group(3))
            step = -1 if high >= low else 1
            return [f"{found.group(1)}[{index}]" for index in range(high, low + step, step)]
        if expression in self.buses:
            high, low = self.buses[expression]
            step = -1 if high >= low else 1
            return [f"{expression}[{index}]" for index in range(high, low + step, step)]
        if expression == "":
            return []
        return [expression]

    @staticmethod
    def tokens(text):
        parts = []
        current = ""
        index = 0
        while index < len(text):
            char = text[index]
            if char == "\\":
                end = index
                while end < len(text) and not text[end].isspace():
                    end += 1
                current += text[index:end] + " "
                index = end
                continue
            if char == ",":
                parts.append(current.strip())
                current = ""
            else:
                current += char
            index += 1
        if current.strip():
            parts.append(current.strip())
        return parts

    def take(self, statement):
        statement = statement.strip()
        if not statement:
            return
        found = DECLARATION.match(statement)
        if found:
            kind = found.group(1)
            names = [name.strip() for name in self.tokens(found.group(5))]
            for name in names:
                name = plain(name)
                if found.group(2):
                    self.buses[name] = (int(found.group(3)), int(found.group(4)))
                if kind in ("input", "output"):
                    self.ports[name] = kind
            return
        if statement.startswith("assign"):
            left, right = statement[len("assign"):].split("=", 1)
            for target, source in zip(self.bits(left), self.bits(right)):
                self.instances[f"__assign__{target}"] = ("__assign__", {"A": source, "Y": target})
            return
        found = STATEMENT.match(statement)
        if not found:
            fail(f"{self.path}: cannot read the statement {statement[:80]!r}")
        cell, name, pins = found.group(1), plain(found.group(2)), found.group(3)
        connections = {}
        directions = self.liberty.get(cell)
        if directions is None:
            fail(f"{self.path}: cell {cell} of {name} is in no library")
        for pin, expression in CONNECTION.findall(pins):
            pin = plain(pin)
            nets = self.bits(expression)
            width = directions.get("__bus__", {}).get(pin)
            if width and len(nets) > 1 or pin in directions.get("__bus__", {}):
                for offset, net in enumerate(nets):
                    connections[f"{pin}[{len(nets) - 1 - offset}]"] = net
            elif nets:
                connections[pin] = nets[0]
        self.instances[name] = (cell, connections)

    def direction(self, cell, pin):
        if cell == "__assign__":
            return "output" if pin == "Y" else "input"
        directions = self.liberty[cell]
        return directions.get(pin, directions.get(re.sub(r"\[.*", "", pin)))

    def link(self):
        # Expand the ports into bits
        self.port_bits = {}
        for name, kind in self.ports.items():
            for bit in self.bits(name):
                self.port_bits[bit] = kind
        for name, (cell, connections) in self.instances.items():
            for pin, net in connections.items():
                if self.direction(cell, pin) == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def is_sequential(self, name):
        return bool(SEQUENTIAL.match(self.instances[name][0]))

    def endpoints(self):
        """Give each register and macro input and each output port with its net."""
        points = {}
        for name, (cell, connections) in self.instances.items():
            if not SEQUENTIAL.match(cell):
                continue
            for pin, net in connections.items():
                if self.direction(cell, pin) == "input" and pin not in CLOCK_PINS and pin not in ("SI", "SE") or \
                        (cell.startswith("ICG") and pin == "SE"):
                    points[f"{register_key(name)}/{pin}"] = net
        for bit, kind in self.port_bits.items():
            if kind == "output":
                points[bit] = bit
        return points


class Cones:
    """Structural hashes of every net, up to registers, ports and macro pins."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.memo = {}
        self.gates = {}

    def leaf(self, net):
        netlist = self.netlist
        if net in ("1'b0", "1'b1"):
            return ("const", net)
        if net in netlist.port_bits and netlist.port_bits[net] == "input":
            return ("port", net)
        driver = netlist.driver.get(net)
        if driver is None:
            return ("floating", net)
        name, pin = driver
        if netlist.is_sequential(name) if not name.startswith("__assign__") else False:
            return ("register", register_key(name), pin)
        return None

    def hash(self, net):
        """Hash a net's cone without recursion, as the cones run deep."""
        if net in self.memo:
            return self.memo[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                self.memo[current] = hashlib.sha1(repr(leaf).encode()).hexdigest()
                stack.pop()
                continue
            name, pin = self.netlist.driver[current]
            cell, connections = self.netlist.instances[name]
            inputs = [(p, n) for p, n in connections.items() if self.netlist.direction(cell, p) == "input"]
            pending = [n for p, n in inputs if n not in self.memo]
            if pending:
                stack.extend(pending)
                continue
            kind = canonical(cell)
            if kind in ("BUF", "HB", "__assign__"):
                self.memo[current] = self.memo[inputs[0][1]]
            else:
                signature = (kind, pin, tuple(sorted((p, self.memo[n]) for p, n in inputs)))
                self.memo[current] = hashlib.sha1(repr(signature).encode()).hexdigest()
            stack.pop()
        return self.memo[net]


class Signatures:
    """Values of every net under the same random patterns at the leaves.

    Synthesis restructures logic far from a change, so cones are matched by
    function: nets with equal values under all patterns are taken as equal,
    and equivalence proves the result later.
    """

    WORD = 8192

    def __init__(self, netlist, seed=0, held=None):
        self.netlist = netlist
        self.seed = seed
        self.held = held or {}
        self.cones = Cones(netlist)
        self.mask = (1 << (4 * self.WORD)) - 1
        self.memo = {}
        self.functions = {}

    def leaf_value(self, leaf):
        if leaf[0] == "const":
            return 0 if leaf[1] == "1'b0" else self.mask
        if leaf[0] == "port" and leaf[1] in self.held:
            return self.mask if self.held[leaf[1]] else 0
        seed = int(hashlib.sha1(repr((self.seed, leaf)).encode()).hexdigest(), 16)
        generator = random.Random(seed)
        words = [generator.getrandbits(self.WORD) for _ in range(6)]
        # Two fair words, one mostly low and one mostly high
        low = words[2] & words[3] & words[4]
        high = words[5] | words[3] | words[4]
        return words[0] | words[1] << self.WORD | low << 2 * self.WORD | high << 3 * self.WORD

    def function(self, cell, pin):
        key = (cell, pin)
        if key not in self.functions:
            text = self.netlist.liberty[cell].get("__function__", {}).get(pin)
            if text is None:
                fail(f"cell {cell} has no function for {pin}")
            expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
            names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
            self.functions[key] = (names, compile(f"({expression}) & MASK", f"{cell}/{pin}", "eval"))
        return self.functions[key]

    def value(self, net):
        if net in self.memo:
            return self.memo[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            leaf = self.cones.leaf(current)
            if leaf is not None:
                self.memo[current] = self.leaf_value(leaf)
                stack.pop()
                continue
            name, pin = self.netlist.driver[current]
            cell, connections = self.netlist.instances[name]
            inputs = {p: n for p, n in connections.items() if self.netlist.direction(cell, p) == "input"}
            pending = [n for n in inputs.values() if n not in self.memo]
            if pending:
                stack.extend(pending)
                continue
            if cell == "__assign__":
                self.memo[current] = self.memo[inputs["A"]]
            else:
                names, code = self.function(cell, pin)
                scope = {"MASK": self.mask}
                for input_name in names:
                    if input_name not in inputs:
                        fail(f"{name} ({cell}) has no net on {input_name}")
                    scope[input_name] = self.memo[inputs[input_name]]
                self.memo[current] = eval(code, {"__builtins__": {}}, scope)
            stack.pop()
        return self.memo[net]


def canonical(cell):
    """Name a cell's function without its drive and threshold."""
    if cell == "__assign__":
        return cell
    base = re.sub(r"_ASAP7_75t_\w+$", "", cell)
    return re.sub(r"x\d+(p\d+)?f?$", "", base)


def truth_rows(netlist, cell, pin, cache={}):
    """Give the onset of a cell output as BLIF rows over its named inputs."""
    key = (cell, pin)
    if key not in cache:
        text = netlist.liberty[cell].get("__function__", {}).get(pin)
        if text is None:
            fail(f"cell {cell} has no function for {pin}")
        expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
        names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
        code = compile(f"({expression}) & 1", f"{cell}/{pin}", "eval")
        rows = []
        for index in range(1 << len(names)):
            values = {name: index >> offset & 1 for offset, name in enumerate(names)}
            if eval(code, {"__builtins__": {}}, values):
                rows.append("".join(str(values[name]) for name in names))
        cache[key] = (names, rows)
    return cache[key]


def write_blif(netlist, points, leaves, path):
    """Write the logic between the leaves and the endpoints as one BLIF model.

    Registers, ports and macro pins are cut: their outputs are inputs of the
    model under the leaf's name, and the endpoints are its outputs in order.
    The miter pairs and orders outputs by name, so the names keep the order.
    """
    cones = Cones(netlist)
    names = {}

    def signal(net):
        leaf = cones.leaf(net)
        if leaf is not None:
            return leaves[repr(leaf)]
        if net not in names:
            names[net] = f"n{len(names)}"
        return names[net]

    constants = {name: leaf for leaf, name in leaves.items() if leaf.startswith("('const'")}
    lines = [".model logic", ".inputs " + " ".join(sorted(name for name in leaves.values() if name not in constants)),
             ".outputs " + " ".join(f"o{index:06d}" for index in range(len(points)))]
    seen = set()
    stack = [net for net in points]
    while stack:
        net = stack.pop()
        if net in seen or cones.leaf(net) is not None:
            continue
        seen.add(net)
        name, pin = netlist.driver[net]
        cell, connections = netlist.instances[name]
        if cell == "__assign__":
            lines += [f".names {signal(connections['A'])} {signal(net)}", "1 1"]
            stack.append(connections["A"])
            continue
        inputs, rows = truth_rows(netlist, cell, pin)
        lines.append(".names " + " ".join(signal(connections[input_name]) for input_name in inputs) + f" {signal(net)}")
        lines += [f"{row} 1" for row in rows]
        stack.extend(connections[input_name] for input_name in inputs)
    for index, net in enumerate(points):
        lines += [f".names {signal(net)} o{index:06d}", "1 1"]
    for name, leaf in constants.items():
        lines += [f".names {name}"] + (["1"] if "1'b1" in leaf else [])
    lines.append(".end")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def leaf_names(*netlists):
    """Name every leaf of the given netlists, the same in each."""
    found = set()
    for netlist in netlists:
        cones = Cones(netlist)
        for net in list(netlist.driver) + list(netlist.port_bits) + list(netlist.loads):
            leaf = cones.leaf(net)
            if leaf is not None and leaf[0] != "floating":
                found.add(repr(leaf))
    return {leaf: f"i{index}" for index, leaf in enumerate(sorted(found))}


def prove(old, new, old_points, new_points, points, work, conflicts, timeout):
    """Give the endpoints that the two netlists do not drive alike."""
    leaves = leaf_names(old, new)
    os.makedirs(work, exist_ok=True)
    write_blif(old, [old_points[point] for point in points], leaves, os.path.join(work, "old.blif"))
    write_blif(new, [new_points[point] for point in points], leaves, os.path.join(work, "new.blif"))
    script = f"miter -m old.blif new.blif; strash; fraig -C {conflicts}; strash; write_blif miter.blif"
    try:
        result = subprocess.run(["yosys-abc", "-c", script], cwd=work, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"the miter of {len(points)} endpoints took longer than {timeout} s")
    with open(os.path.join(work, "abc.log"), "w") as out:
        out.write(result.stdout + result.stderr)
    if result.returncode != 0 or not os.path.exists(os.path.join(work, "miter.blif")):
        fail(f"the miter did not run, see {work}/abc.log")
    with open(os.path.join(work, "miter.blif")) as text:
        miter = text.read()
    outputs = re.search(r"^\.outputs (.*?)$", miter.replace("\\\n", ""), re.M).group(1).split()
    if len(outputs) != len(points):
        fail(f"the miter has {len(outputs)} outputs for {len(points)} endpoints")
    # An output proved equal is a constant zero. Any other is a difference
    # or a point left open, and both count as changed.
    zero = set()
    for block in re.split(r"^(?=\.)", miter.replace("\\\n", ""), flags=re.M):
        lines = block.strip().split("\n")
        words = lines[0].split()
        if words[0] == ".names" and len(words) == 2 and not any(line.strip() == "1" for line in lines[1:]):
            zero.add(words[1])
    return [point for point, name in zip(points, outputs) if name not in zero]


def differing(seed):
    old, new, old_points, new_points, points = judged
    old_values = Signatures(old, seed)
    new_values = Signatures(new, seed)
    return {point for point in points if old_values.value(old_points[point]) != new_values.value(new_points[point])}


def compare(arguments):
    liberty = read_liberty(arguments.liberty)
    print(f"eco_cones: reading {arguments.old}", flush=True)
    old = Netlist(arguments.old, liberty)
    print(f"eco_cones: reading {arguments.new}", flush=True)
    new = Netlist(arguments.new, liberty)
    old_points = old.endpoints()
    new_points = new.endpoints()
    if set(old_points) != set(new_points):
        gone = sorted(set(old_points) - set(new_points))[:10]
        added = sorted(set(new_points) - set(old_points))[:10]
        fail(f"the endpoints differ: {len(gone)} only in the release netlist ({gone}), {len(added)} only in the patched one ({added})")
    old_cones = Cones(old)
    new_cones = Cones(new)
    restructured = [point for point in new_points
                    if old_cones.hash(old_points[point]) != new_cones.hash(new_points[point])]
    print(f"eco_cones: {len(restructured)} of {len(new_points)} endpoints differ in structure", flush=True)

    # Modules that the RTL patch touches, by their instances
    touched = set()
    with open(arguments.patch) as text:
        for line in text:
            found = re.match(r"^\+\+\+ b/rtl/(\w+)\.sv", line)
            if found:
                touched.add(found.group(1))
    # The top's own registers are the bank trace stages, which random
    # patterns judge; its patched lines feed the two reset flags alone.
    instances = {"input_port": ["u_input_port"], "apb_slave": ["u_apb_slave"], "core_registers": ["u_registers"],
                 "reset_sync": ["u_core_reset", "u_apb_reset"], "kernel_slot_buffer": ["u_sequencer.slots"],
                 "ester_dft": []}
    prefixes = [name + "." for module in sorted(touched) if module in instances for name in instances[module]]
    unknown = sorted(touched - set(instances))
    if unknown:
        fail(f"the patch touches modules with no known instance: {unknown}")
    inside = [point for point in restructured if any(point.startswith(prefix) for prefix in prefixes)]

    # Judge the restructured endpoints by function, first by random patterns
    # in rounds side by side, where any difference marks a change
    global judged
    judged = (old, new, old_points, new_points, restructured)
    with multiprocessing.Pool(arguments.threads) as pool:
        rounds = pool.map(differing, range(arguments.rounds))
    simulated = set().union(*rounds)
    print(f"eco_cones: {len(simulated)} endpoints differ under {arguments.rounds} rounds of "
          f"{4 * Signatures.WORD} patterns", flush=True)

    # Prove the rest of the patched modules' endpoints, which random patterns
    # miss where a change needs many inputs at once. An endpoint left open
    # counts as changed.
    suspects = sorted(set(inside) - simulated)
    print(f"eco_cones: proving {len(suspects)} more endpoints of the patched modules", flush=True)
    proved = prove(old, new, old_points, new_points, suspects, arguments.work, arguments.conflicts,
                   arguments.timeout) if suspects else []
    changed = sorted(simulated | set(proved))
    expected = [point for point in changed if point in inside]
    other = [point for point in changed if point not in expected]
    registers = sorted({point.rsplit("/", 1)[0] for point in changed if "/" in point})
    report = {
        "release_netlist": arguments.old,
        "patched_netlist": arguments.new,
        "endpoints": len(new_points),
        "restructured": len(restructured),
        "proved_in_patched_modules": len(suspects),
        "changed": changed,
        "registers_changed": registers,
        "outside_patched_modules": other,
    }
    with open(arguments.output, "w") as out:
        json.dump(report, out, indent=2)
        out.write("\n")
    print(f"eco_cones: {len(changed)} of {len(new_points)} endpoints changed their function, "
          f"{len(registers)} registers and macros")
    for point in changed:
        print(f"  changed {point}{'' if point in expected else '  (outside the patched modules)'}")
    if other:
        print(f"eco_cones: FAIL, {len(other)} changed endpoints lie outside {', '.join(prefixes)}")
        sys.exit(1)
    if not changed:
        fail("no endpoint changed, so the patched netlist is the release's")
    print("eco_cones: every changed endpoint lies in a patched module")


def layout_name(name):
    """Give an instance or net name as the layout database keeps it."""
    return name.replace("[", "\\[").replace("]", "\\]") if "." in name or "$" in name else name


def tcl(value):
    return "{" + value + "}"


def copy_cones(changed, new, new_values, new_check, new_cones, new_points, layout, layout_check, known, registers,
               port_net, blocked):
    """Give the patch commands that build the changed cones in the layout."""
    commands = []
    matches = {}
    created = {}
    nets = {}
    counter = [0]

    def new_name(kind):
        counter[0] += 1
        return f"eco_{kind}_{counter[0]}"

    def materialize(net):
        if net in nets:
            return nets[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in nets:
                stack.pop()
                continue
            leaf = new_cones.leaf(current)
            if leaf is not None:
                if leaf[0] == "const":
                    tie = new_name("tie")
                    target = new_name("net")
                    master = "TIELOx1_ASAP7_75t_L" if leaf[1] == "1'b0" else "TIEHIx1_ASAP7_75t_L"
                    output = "L" if leaf[1] == "1'b0" else "H"
                    commands.append(f"eco_add {tie} {master} {{{output} {target}}}")
                    nets[current] = ("new", target)
                elif leaf[0] == "port":
                    nets[current] = ("old", port_net(current))
                elif leaf[0] == "register":
                    name, pin = registers.get(leaf[1], leaf[1]), leaf[2]
                    if name not in layout.instances or pin not in layout.instances[name][1]:
                        fail(f"the layout has no pin {name}/{pin}")
                    nets[current] = ("old", layout.instances[name][1][pin])
                else:
                    fail(f"net {current} of the patched netlist has no driver")
                stack.pop()
                continue
            digest = new_values.value(current)
            if current not in blocked and digest in known and layout_check.value(known[digest]) == new_check.value(current):
                nets[current] = ("old", known[digest])
                matches[current] = known[digest]
                stack.pop()
                continue
            name, pin = new.driver[current]
            cell, connections = new.instances[name]
            inputs = [n for p, n in connections.items() if new.direction(cell, p) == "input"]
            pending = [n for n in inputs if n not in nets]
            if pending:
                stack.extend(pending)
                continue
            if cell == "__assign__":
                nets[current] = nets[inputs[0]]
                stack.pop()
                continue
            if name not in created:
                created[name] = new_name("cell")
                pins = []
                for p, n in connections.items():
                    if new.direction(cell, p) == "output":
                        target = new_name("net")
                        nets[n] = ("new", target)
                        pins.append(f"{p} {target}")
                for p, n in connections.items():
                    if new.direction(cell, p) == "input":
                        kind, target = nets[n]
                        pins.append(f"{tcl(p)} {tcl(layout_name(target) if kind == 'old' else target)}")
                commands.append(f"eco_add {created[name]} {cell} {{{' '.join(pins)}}}")
            stack.pop()
        return nets[net]

    # Join each changed endpoint to its new cone
    joins = []
    for point in changed:
        kind, target = materialize(new_points[point])
        target = layout_name(target) if kind == "old" else target
        if "/" in point:
            name, pin = point.rsplit("/", 1)
            if name not in registers:
                fail(f"the layout has no register {name}")
            name = registers[name]
            joins.append(f"eco_join_pin {tcl(layout_name(name))} {tcl(pin)} {tcl(target)}")
        else:
            joins.append(f"eco_join_port {tcl(point)} {tcl(target)}")
    return commands, joins, created, nets, matches


def patch(arguments):
    liberty = read_liberty(arguments.liberty)
    with open(arguments.cones) as text:
        changed = json.load(text)["changed"]
    print(f"eco_cones: reading {arguments.new} and {arguments.layout}", flush=True)
    new = Netlist(arguments.new, liberty)
    layout = Netlist(arguments.layout, liberty)
    new_values = Signatures(new)
    new_check = Signatures(new, 1)
    layout_values = Signatures(layout)
    layout_check = Signatures(layout, 1)
    new_cones = new_values.cones
    new_points = new.endpoints()

    # Index the layout's nets by function, each from the gate that drives it,
    # those behind no buffer first. A match is taken only where a second set
    # of patterns agrees too.
    known = {}
    for buffers in (False, True):
        for net, (name, pin) in layout.driver.items():
            cell = layout.instances[name][0]
            if name.startswith("__assign__") or layout.is_sequential(name):
                continue
            if bool(BUFFER.match(canonical(cell))) == buffers:
                known.setdefault(layout_values.value(net), net)

    # Registers keep their names in the layout, less the kind's suffix
    registers = {register_key(name): name for name in layout.instances}

    # Find the layout's net of a port, behind its input buffer
    def port_net(bit):
        net = bit
        while True:
            loads = layout.loads.get(net, [])
            if len(loads) != 1 or not BUFFER.match(layout.instances[loads[0][0]][0]):
                return net
            net = layout.instances[loads[0][0]][1].get("Y", net)

    # Copy the changed cones, taking the layout's nets where the function
    # matches. Each round proves the matches taken and bars those that fail,
    # as random patterns can miss a difference that needs many inputs at once.
    blocked = set()
    for attempt in range(1, arguments.rounds + 1):
        commands, joins, created, nets, matches = copy_cones(changed, new, new_values, new_check, new_cones, new_points,
                                                             layout, layout_check, known, registers, port_net, blocked)
        pairs = sorted(matches)
        print(f"eco_cones: round {attempt}: {len(created)} new cells, {len(pairs)} nets taken from the layout", flush=True)
        different = prove(layout, new, matches, {net: net for net in pairs}, pairs,
                          os.path.join(arguments.work, f"round_{attempt}"), arguments.conflicts, arguments.timeout)
        if not different:
            break
        print(f"eco_cones: round {attempt}: {len(different)} of them differ and are barred", flush=True)
        blocked |= set(different)
    else:
        fail(f"nets taken from the layout still differ after {arguments.rounds} rounds")
    with open(arguments.output, "w") as out:
        out.write("# Generated by eco/eco_cones.py from the patched netlist; do not edit\n")
        out.write(f"# {len(created)} cells to add for {len(changed)} changed endpoints\n")
        out.write("\n".join(commands + joins) + "\n")
    print(f"eco_cones: {len(created)} new cells for {len(changed)} changed endpoints, "
          f"{sum(1 for kind, _ in nets.values() if kind == 'old')} joins to layout nets, written to {arguments.output}")


def verify(arguments):
    """Check the patched layout's netlist against the patched synthesis."""
    liberty = read_liberty(arguments.liberty)
    with open(arguments.cones) as text:
        changed = json.load(text)["changed"]
    print(f"eco_cones: reading {arguments.new} and {arguments.layout}", flush=True)
    new = Netlist(arguments.new, liberty)
    layout = Netlist(arguments.layout, liberty)
    new_points = new.endpoints()
    layout_points = layout.endpoints()

    # Scan is added in the layout: compare with shift held off and the scan
    # outputs left out
    points = sorted(point for point in new_points if not point.startswith("scan_out["))
    missing = [point for point in points if point not in layout_points]
    if missing:
        fail(f"{len(missing)} endpoints are missing in the layout, such as {missing[:5]}")

    # Prove the changed endpoints, and hold every endpoint to random patterns
    different = prove(layout, new, layout_points, new_points, changed, arguments.work, arguments.conflicts,
                      arguments.timeout)
    print(f"eco_cones: {len(changed) - len(different)} of {len(changed)} changed endpoints proved equal", flush=True)
    layout_values = Signatures(layout, held={"scan_en": 0})
    new_values = Signatures(new, held={"scan_en": 0})
    simulated = [point for point in points if layout_values.value(layout_points[point]) != new_values.value(new_points[point])]
    print(f"eco_cones: {len(points) - len(simulated)} of {len(points)} endpoints agree under {4 * Signatures.WORD} patterns")
    for point in sorted(set(different) | set(simulated)):
        print(f"  differs {point}")
    if different or simulated:
        print(f"eco_cones: FAIL, the layout differs from {arguments.new} at {len(set(different) | set(simulated))} endpoints")
        sys.exit(1)
    print(f"PASS eco_cones: the layout's logic matches {arguments.new}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    steps = parser.add_subparsers(dest="step", required=True)
    step = steps.add_parser("compare", help="list the endpoints whose cone changed")
    step.add_argument("--old", required=True)
    step.add_argument("--new", required=True)
    step.add_argument("--liberty", nargs="+", required=True)
    step.add_argument("--patch", required=True)
    step.add_argument("--output", required=True)
    step.add_argument("--work", required=True)
    step.add_argument("--rounds", type=int, default=8)
    step.add_argument("--threads", type=int, default=4)
    step.add_argument("--conflicts", type=int, default=2000)
    step.add_argument("--timeout", type=int, default=900)
    step = steps.add_parser("patch", help="write the layout patch")
    step.add_argument("--new", required=True)
    step.add_argument("--liberty", nargs="+", required=True)
    step.add_argument("--cones", required=True)
    step.add_argument("--layout", required=True)
    step.add_argument("--output", required=True)
    step.add_argument("--work", required=True)
    step.add_argument("--rounds", type=int, default=6)
    step.add_argument("--conflicts", type=int, default=2000)
    step.add_argument("--timeout", type=int, default=900)
    step = steps.add_parser("verify", help="check the patched layout's logic")
    step.add_argument("--new", required=True)
    step.add_argument("--liberty", nargs="+", required=True)
    step.add_argument("--cones", required=True)
    step.add_argument("--layout", required=True)
    step.add_argument("--work", required=True)
    step.add_argument("--conflicts", type=int, default=2000)
    step.add_argument("--timeout", type=int, default=900)
    arguments = parser.parse_args()
    {"compare": compare, "patch": patch, "verify": verify}[arguments.step](arguments)


if __name__ == "__main__":
    main()
