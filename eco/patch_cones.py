#!/usr/bin/env python3
"""Functional patch of a routed netlist towards a resynthesized one, written
as a Tcl file for eco/apply.tcl. Both netlists are flat Verilog as OpenROAD
writes them, so that names follow the database."""

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
from collections import defaultdict, deque

WIDTH = 2048
MASK = (1 << WIDTH) - 1
HELD_LOW = ("scan_en", "test_mode")
SCAN_PINS = ("SCD", "SCE")
CONTROL_CONE = 400
WIDE_FACTOR = 32
REDUCE_TRIES = 8
PROOF_JOBS = 3


# liberty: pin directions, functions, clock pins and sequential cells
def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = None
        group = []
        depth = 0
        pin = None
        for line in open(path):
            text = line.strip()
            opened = re.match(r'(\w+)\s*\(([^)]*)\)\s*\{', text)
            if opened:
                kind, name = opened.groups()
                name = name.strip().strip('"')
                group.append(kind)
                depth += 1
                if kind == "cell" and depth == 2:
                    cell = cells.setdefault(name, {"pins": {}, "functions": {}, "clocks": set(), "sequential": False})
                elif cell is not None and depth == 3:
                    if kind in ("pin", "bus"):
                        pin = name
                    elif kind in ("ff", "latch", "statetable"):
                        cell["sequential"] = True
                continue
            if text.startswith("}"):
                depth -= 1
                group.pop()
                if depth == 2:
                    pin = None
                if depth == 1:
                    cell = None
                continue
            if text.endswith("{"):
                group.append("?")
                depth += 1
                continue
            attribute = re.match(r'(\w+)\s*:\s*"?([^";]*)"?\s*;', text)
            if not attribute or cell is None:
                continue
            key, value = attribute.groups()
            if depth == 2 and key == "clock_gating_integrated_cell":
                cell["sequential"] = True
            if depth == 3 and pin is not None and group[-1] in ("pin", "bus"):
                if key == "direction":
                    cell["pins"][pin] = value
                elif key == "function":
                    cell["functions"][pin] = value
                elif key == "clock" and value == "true":
                    cell["clocks"].add(pin)
    for cell in cells.values():
        if cell["sequential"]:
            cell["functions"] = {}
        cell["functions"] = {pin: compile_function(text) for pin, text in cell["functions"].items()}
    return cells


def compile_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'&|^()*+]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(M^{primary()})"
        if token == "(":
            value = disjunction()
            take()
        elif token == "0":
            value = "0"
        elif token == "1":
            value = "M"
        else:
            value = f"v[{token!r}]"
        while peek() == "'":
            take()
            value = f"(M^{value})"
        return value

    def conjunction():
        value = primary()
        while peek() is not None and peek() not in ("|", "+", "^", ")"):
            if peek() in ("&", "*"):
                take()
            value = f"({value}&{primary()})"
        return value

    def exclusive():
        value = conjunction()
        while peek() == "^":
            take()
            value = f"({value}^{conjunction()})"
        return value

    def disjunction():
        value = exclusive()
        while peek() in ("|", "+"):
            take()
            value = f"({value}|{exclusive()})"
        return value

    expression = disjunction()
    inputs = sorted(set(re.findall(r"v\['(\w+)'\]", expression)))
    return inputs, eval(f"lambda v, M: {expression}")


# flat Verilog as OpenROAD writes it
def database_name(identifier):
    identifier = identifier.strip()
    if identifier.startswith("\\"):
        return identifier[1:].replace("[", "\\[").replace("]", "\\]")
    return identifier


def read_verilog(path):
    text = open(path).read()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    ports = {}
    instances = {}
    aliases = {}
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("module", "endmodule", "wire")):
            if statement.startswith("endmodule"):
                statement = statement[len("endmodule"):].strip()
            if not statement or statement.startswith(("module", "wire")):
                continue
        declared = re.match(r"(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(.+)$", statement, re.S)
        if declared:
            direction, _, high, low, names = declared.groups()
            for name in names.split(","):
                name = database_name(name)
                if high is None:
                    ports[name] = direction
                else:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        ports[f"{name}[{bit}]"] = direction
            continue
        if statement.startswith("assign"):
            left, right = statement[len("assign"):].split("=")
            aliases[net_name(left)] = net_name(right)
            continue
        header = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not header:
            sys.exit(f"patch_cones: unparsed statement in {path}: {statement[:120]}")
        cell, name, body = header.groups()
        connections = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(([^()]*)\)", body):
            expression = expression.strip()
            if not expression:
                continue
            if expression.startswith("{"):
                bits = [part for part in expression.strip("{} \n").split(",")]
                for index, part in enumerate(reversed(bits)):
                    connections[f"{pin}[{index}]"] = net_name(part)
            else:
                connections[pin] = net_name(expression)
        if connections:
            instances[database_name(name)] = (cell, connections)
    return ports, instances, aliases


def net_name(expression):
    expression = expression.strip()
    if re.fullmatch(r"1'[bh][01]", expression):
        return expression.replace("'h", "'b")
    return database_name(expression)


def stable_random(key, width=WIDTH):
    seed = hashlib.sha256(key.encode()).digest()
    value = 0
    while value.bit_length() < width:
        seed = hashlib.sha256(seed).digest()
        value = (value << 256) | int.from_bytes(seed, "big")
    return value & ((1 << width) - 1)


class Netlist:
    def __init__(self, ports, instances, library, width=WIDTH):
        self.width = width
        self.mask = (1 << width) - 1
        self.patterns = []
        self.ports = ports
        self.instances = instances
        self.library = library
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (cell, connections) in instances.items():
            for pin, net in connections.items():
                direction = self.direction(cell, pin)
                if direction == "output":
                    self.driver[net] = (name, pin)
                elif direction == "input":
                    self.loads[net].append((name, pin))
        for port, direction in ports.items():
            if direction == "input":
                self.driver[port] = (None, port)
            else:
                self.loads[port].append((None, port))
        self.rename_registers({})

    @classmethod
    def read(cls, path, library):
        ports, instances, aliases = read_verilog(path)
        for cell, connections in instances.values():
            for pin, net in connections.items():
                connections[pin] = aliases.get(net, net)
        for port in ports:
            if aliases.get(port, port) != port:
                sys.exit(f"patch_cones: port {port} of {path} is an alias")
        return cls(ports, instances, library)

    def rename_registers(self, alias):
        self.alias = alias
        self.values = {"1'b0": 0, "1'b1": self.mask}

    def direction(self, cell, pin):
        info = self.library.get(cell)
        if info is None:
            sys.exit(f"patch_cones: cell {cell} is in no liberty file")
        return info["pins"].get(pin.split("[")[0], "input")

    def kind(self, name):
        info = self.library[self.instances[name][0]]
        if info["sequential"]:
            return "register"
        if not info["functions"] and any(direction == "output" for direction in info["pins"].values()):
            return "macro"
        return "gate"

    # a cut point's output by its key: registers under their kept names
    def source(self, net):
        driver = self.driver.get(net)
        if driver is None:
            return ("constant", "0"), False
        name, pin = driver
        if name is None:
            return (("constant", "0") if pin in HELD_LOW else ("port", pin)), False
        if self.kind(name) == "gate":
            return None, False
        return ("register", f"{self.alias.get(name, name)} {pin.replace('_N', '')}"), pin.endswith("_N")

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            key, inverted = self.source(current)
            if key is not None:
                base = 0 if key[0] == "constant" else stable_random(" ".join(key), self.width)
                for bit, pattern in enumerate(self.patterns if key[0] != "constant" else []):
                    if " ".join(key) in pattern:
                        base = base & ~(1 << bit) | pattern[" ".join(key)] << bit
                self.values[current] = self.mask ^ base if inverted else base
                stack.pop()
                continue
            name, pin = self.driver[current]
            cell, connections = self.instances[name]
            inputs, function = self.library[cell]["functions"][pin]
            missing = [connections[i] for i in inputs if i in connections and connections[i] not in self.values]
            if missing:
                stack.extend(missing)
                continue
            self.values[current] = function({i: self.values.get(connections.get(i), 0) for i in inputs}, self.mask)
            stack.pop()
        return self.values[net]

    def endpoints(self):
        points = {}
        for name, (cell, connections) in self.instances.items():
            kind = self.kind(name)
            if kind == "gate":
                continue
            info = self.library[cell]
            scan = "SCD" in info["pins"]
            for pin, net in connections.items():
                base = pin.split("[")[0]
                if self.direction(cell, pin) != "input" or base in info["clocks"]:
                    continue
                if scan and base in SCAN_PINS:
                    continue
                points[(name, pin)] = net
        for port, direction in self.ports.items():
            if direction == "output":
                points[(None, port)] = port
        return points

    def cone(self, nets):
        gates = set()
        seen = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if self.source(net)[0] is not None:
                continue
            name, _ = self.driver[net]
            gates.add(name)
            cell, connections = self.instances[name]
            stack.extend(net for pin, net in connections.items() if self.direction(cell, pin) == "input")
        return gates, seen


# Combinational proof of cut points, by Yosys: each side's cones as a module
# whose inputs are the cut points' outputs, under shared names.
def write_cones(out, module, netlist, points, keys):
    gates, nets = netlist.cone(points)
    local = {}
    lines = []
    for net in sorted(nets):
        local[net] = f"{module}_n{len(local)}"
        key, inverted = netlist.source(net)
        if key is None:
            continue
        if key[0] == "constant":
            lines.append(f"  assign {local[net]} = 1'b0;")
        else:
            port = keys.setdefault(key, f"s{len(keys)}")
            lines.append(f"  assign {local[net]} = {'~' if inverted else ''}{port};")
    for index, name in enumerate(sorted(gates)):
        cell, connections = netlist.instances[name]
        pins = ", ".join(f".{pin}({local[net]})" for pin, net in sorted(connections.items())
                         if net in local and netlist.library[cell]["pins"].get(pin) in ("input", "output"))
        lines.append(f"  {cell} {module}_g{index} ({pins});")
    for index, net in enumerate(points):
        lines.append(f"  assign p{index} = {local[net]};")
    out.append((module, [f"  wire {name};" for name in local.values()] + lines))


def prove(library_path, gold, gold_points, gate, gate_points, folder):
    jobs = []
    for chunk in range(PROOF_JOBS):
        indices = list(range(chunk, len(gold_points), PROOF_JOBS))
        if not indices:
            continue
        keys = {}
        modules = []
        write_cones(modules, "gold", gold, [gold_points[index] for index in indices], keys)
        write_cones(modules, "gate", gate, [gate_points[index] for index in indices], keys)
        inputs = sorted(keys.values())
        outputs = [f"p{index}" for index in range(len(indices))]
        path = f"{folder}/cones{chunk}"
        with open(f"{path}.v", "w") as out:
            for module, lines in modules:
                out.write(f"module {module} ({', '.join(inputs + outputs)});\n")
                out.write("".join(f"  input {name};\n" for name in inputs))
                out.write("".join(f"  output {name};\n" for name in outputs))
                out.write("\n".join(lines) + "\nendmodule\n")
        script = (f"read_liberty -ignore_miss_func -ignore_miss_dir {library_path}; read_verilog {path}.v; "
                  "flatten gold gate; equiv_make gold gate proof; equiv_simple proof; equiv_status proof")
        process = subprocess.Popen(["yosys", "-q", "-l", f"{path}.log", "-p", script],
                                   stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
        jobs.append((indices, path, process))
    unproven = set()
    for indices, path, process in jobs:
        process.wait()
        log = open(f"{path}.log").read()
        status = re.search(r"Of those cells (\d+) are proven and (\d+) are unproven", log)
        if process.returncode != 0 or not status:
            sys.exit(f"patch_cones: the proof of {len(indices)} cut points did not run (see {path}.log)")
        failed = {int(index) for index in re.findall(r"Unproven \$equiv .*?\\p(\d+)_gold", log)}
        if len(failed) != int(status.group(2)):
            sys.exit(f"patch_cones: cannot read the unproven cut points from {path}.log")
        unproven |= {indices[index] for index in failed}
    return unproven


# A counterexample for each pair of cut points, by the SAT solver of Yosys:
# the values of the cut points' outputs under which the two differ, or None
# where they are equal.
def counterexamples(library_path, gold, gold_points, gate, gate_points, folder):
    jobs = []
    for index, (gold_point, gate_point) in enumerate(zip(gold_points, gate_points)):
        keys = {}
        modules = []
        write_cones(modules, "gold", gold, [gold_point], keys)
        write_cones(modules, "gate", gate, [gate_point], keys)
        inputs = sorted(keys.values())
        path = f"{folder}/pair{index}"
        with open(f"{path}.v", "w") as out:
            for module, lines in modules:
                out.write(f"module {module} ({', '.join(inputs + ['p0'])});\n")
                out.write("".join(f"  input {name};\n" for name in inputs))
                out.write("  output p0;\n" + "\n".join(lines) + "\nendmodule\n")
        script = (f"read_liberty -ignore_miss_func -ignore_miss_dir {library_path}; read_verilog {path}.v; "
                  "flatten gold gate; miter -equiv -flatten -make_outputs gold gate miter; hierarchy -top miter; "
                  f"sat -prove trigger 0 -show-inputs -dump_json {path}.json miter")
        jobs.append((path, {name: " ".join(key) for key, name in keys.items()}, script))
    results = []
    for start in range(0, len(jobs), PROOF_JOBS):
        batch = [(path, names, subprocess.Popen(["yosys", "-q", "-l", f"{path}.log", "-p", script],
                                                 stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL))
                 for path, names, script in jobs[start:start + PROOF_JOBS]]
        for path, names, process in batch:
            process.wait()
            log = open(f"{path}.log").read()
            if process.returncode == 0 and "SUCCESS!" in log:
                results.append(None)
                continue
            if process.returncode != 0 or "FAIL!" not in log or not os.path.exists(f"{path}.json"):
                sys.exit(f"patch_cones: the counterexample search did not run (see {path}.log)")
            pattern = {}
            for signal in json.load(open(f"{path}.json"))["signal"]:
                name = signal["name"].removeprefix("in_")
                if name in names and signal["wave"][:1] in "01":
                    pattern[names[name]] = int(signal["wave"][0])
            results.append(pattern)
    return results


# Patch logic mapped again by Yosys and ABC, on the cells that the patched
# netlist uses. Returns the mapped netlist's ports, instances and aliases.
def resynthesize(library_path, allowed, cells, text, path):
    with open(f"{path}.v", "w") as out:
        out.write(text)
    dont_use = " ".join(f"-dont_use {cell}" for cell in sorted(cells) if cell not in allowed)
    script = (f"read_liberty -ignore_miss_func -ignore_miss_dir {library_path}; read_verilog {path}.v; "
              "hierarchy -top patch; flatten; opt; techmap; opt; "
              f"abc -liberty {library_path} {dont_use}; opt_clean -purge; "
              f"write_verilog -noattr -noexpr {path}_mapped.v")
    result = subprocess.run(["yosys", "-q", "-l", f"{path}.log", "-p", script],
                            stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
    if result.returncode != 0 or not os.path.exists(f"{path}_mapped.v"):
        sys.exit(f"patch_cones: the resynthesis of the patch did not run (see {path}.log)")
    return read_verilog(f"{path}_mapped.v")


def hierarchy(name):
    return name.rsplit("/", 1)[0] + "/" if "/" in name else ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("routed", help="flat netlist of the start database")
    parser.add_argument("synthesized", help="flat netlist that the start database was made from")
    parser.add_argument("patched", help="flat netlist of the patched RTL, synthesized")
    parser.add_argument("locations", help="instance x y of the start database")
    parser.add_argument("output", help="Tcl file for eco/apply.tcl")
    parser.add_argument("--tag", required=True, help="prefix of new cell and net names")
    parser.add_argument("--liberty", nargs="+", required=True, help="standard cells first, then macros")
    parser.add_argument("--work", required=True, help="folder for the proofs")
    arguments = parser.parse_args()

    library = read_liberty(arguments.liberty)
    old = Netlist.read(arguments.routed, library)
    synthesized = Netlist.read(arguments.synthesized, library)
    new = Netlist.read(arguments.patched, library)
    places = {}
    for line in open(arguments.locations):
        name, x, y = line.split()
        places[name] = (int(x), int(y))

    def run_proof(gold, gold_points, gate, gate_points, step):
        folder = f"{arguments.work}/{step}"
        os.makedirs(folder, exist_ok=True)
        return prove(arguments.liberty[0], gold, gold_points, gate, gate_points, folder)

    # Synthesis keeps one of several equal registers under any of their
    # names, so a new register that equals one without counterpart is taken
    # as that one.
    old_points = old.endpoints()
    new_points = new.endpoints()

    def signature(netlist, points, name):
        cell, connections = netlist.instances[name]
        return (cell.split("__")[-1].lstrip("s").split("_")[0],
                tuple(sorted((pin, netlist.value(net)) for (other, pin), net in points.items() if other == name)))

    # twice, for registers that read renamed ones
    alias = {}
    for attempt in range(2):
        new.rename_registers(alias)
        added = sorted({name for name, _ in new_points if name is not None and name not in old.instances})
        removed = sorted(name for name in old.instances if old.kind(name) != "gate" and name not in new.instances)
        spare = defaultdict(list)
        for name in removed:
            spare[signature(old, old_points, name)].append(name)
        alias = {}
        for name in added:
            match = spare.get(signature(new, new_points, name))
            if match:
                alias[name] = match.pop(0)
        if not alias:
            break
    renamed = dict(new.alias)
    kept_name = {name: renamed.get(name, name) for name in new.instances}
    added = [name for name in added if name not in renamed]
    removed = [name for name in removed if name not in renamed.values()]

    # Cut points whose function changed: by simulation, then by proof for
    # control cones that simulation passes but that hold a gate which differs
    # from the start's synthesis and is rarely or almost always asserted, where
    # a change can hide from random patterns. Proving every cone that differs
    # took over an hour (arithmetic that ABC mapped again); the equivalence
    # check of the patched database covers the rest.
    differs = {}

    def rare(value):
        ones = bin(value).count("1")
        return min(ones, WIDTH - ones) < WIDTH // 64

    def cone_differs(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in differs:
                stack.pop()
                continue
            if new.source(current)[0] is not None:
                differs[current] = False
                stack.pop()
                continue
            name, _ = new.driver[current]
            cell, connections = new.instances[name]
            inputs = [other for pin, other in connections.items() if new.direction(cell, pin) == "input"]
            missing = [other for other in inputs if other not in differs]
            if missing:
                stack.extend(missing)
                continue
            differs[current] = ((synthesized.instances.get(name) != new.instances[name] and rare(new.value(current)))
                                or any(differs[other] for other in inputs))
            stack.pop()
        return differs[net]

    changed = []
    suspects = []
    for point, net in sorted(new_points.items(), key=lambda item: (item[0][0] or "", item[0][1])):
        name, pin = point
        if name in added:
            continue
        old_point = (kept_name.get(name, name), pin)
        if old_point not in old_points:
            sys.exit(f"patch_cones: {name}/{pin} has no counterpart in the routed netlist")
        if new.value(net) != old.value(old_points[old_point]):
            changed.append(old_point)
        elif cone_differs(net) and len(new.cone([net])[0]) <= CONTROL_CONE:
            suspects.append(old_point)
    source_point = {(kept_name.get(name, name), pin): (name, pin) for name, pin in new_points}
    print(f"patch_cones: {len(suspects)} control cones that simulation passes go to the proof")
    unproven = run_proof(new, [new_points[source_point[point]] for point in suspects],
                         old, [old_points[point] for point in suspects], "changed")
    proven_changed = [suspects[index] for index in sorted(unproven)]
    # A counterexample goes in with each of its one-bit neighbours, which
    # stay near the rare condition that it shows.
    patterns = []

    def learn(pattern):
        patterns.append(pattern)
        for key in sorted(pattern):
            if len(patterns) < WIDE_FACTOR * WIDTH // 2:
                patterns.append({**pattern, key: 1 - pattern[key]})

    os.makedirs(f"{arguments.work}/counterexample", exist_ok=True)
    for pattern in counterexamples(arguments.liberty[0], new, [new_points[source_point[point]] for point in proven_changed],
                                   old, [old_points[point] for point in proven_changed], f"{arguments.work}/counterexample"):
        if pattern:
            learn(pattern)
    changed = sorted(changed + proven_changed, key=lambda point: (point[0] or "", point[1]))

    # every net of the routed netlist by function; clock nets and constants are left out
    by_value = defaultdict(list)
    clock_nets = set()
    for name, (cell, connections) in old.instances.items():
        for pin, net in connections.items():
            if pin.split("[")[0] in library[cell]["clocks"]:
                clock_nets.add(net)
    for net in old.driver:
        if net in clock_nets:
            continue
        value = old.value(net)
        if value not in (0, MASK):
            by_value[value].append(net)

    hier_places = {}

    def place_of(name):
        if name in places:
            return places[name]
        prefix = hierarchy(name)
        if prefix not in hier_places:
            points = [xy for other, xy in places.items() if other.startswith(prefix)] or [(0, 0)]
            hier_places[prefix] = (sum(x for x, _ in points) // len(points), sum(y for _, y in points) // len(points))
        return hier_places[prefix]

    def rename(name):
        prefix = hierarchy(name)
        local = name[len(prefix):].strip("_").replace("\\[", "_").replace("\\]", "")
        return f"{prefix}{arguments.tag}_{local}"

    # A net that the patch need not copy: a port, a register pin, or a net
    # whose function the routed netlist has (None otherwise).
    def matched(net, near):
        if net in ("1'b0", "1'b1"):
            sys.exit(f"patch_cones: constant {net} in a copied cone; the netlist should tie it by a cell")
        source = new.driver.get(net)
        if source is None:
            sys.exit(f"patch_cones: net {net} of the patched netlist has no driver")
        name, pin = source
        if name is None:
            return ("port", pin)
        if new.kind(name) != "gate":
            return ("new", net) if name in added else ("pin", f"{kept_name[name]} {pin}")
        value = new.value(net)
        candidates = by_value.get(value, []) if value not in (0, MASK) and net not in strict else []
        if (net in old.driver and net not in clock_nets and net not in strict
                and old.value(net) == value and not cone_differs(net)):
            candidates = [net]
        if not candidates:
            return None

        def distance(candidate):
            driver = old.driver[candidate][0]
            x, y = places.get(driver, (1 << 40, 1 << 40)) if driver else (1 << 40, 1 << 40)
            return (candidate != net, abs(x - near[0]) + abs(y - near[1]))
        return ("old", min(candidates, key=distance))

    # gates that a copy of a net's cone takes, inputs first, and the nets it reads
    def region(net):
        gates = []
        inputs = set()
        seen = set()
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if expanded:
                gates.append((*new.driver[current], current))
                continue
            if current in seen:
                continue
            seen.add(current)
            if current in ("1'b0", "1'b1") or matched(current, (0, 0)) is not None:
                inputs.add(current)
                continue
            name, _ = new.driver[current]
            cell, connections = new.instances[name]
            stack.append((current, True))
            stack.extend((other, False) for pin, other in connections.items() if new.direction(cell, pin) == "input")
        return gates, inputs

    # Reduction runs on more patterns than the search, since the old net can
    # leave the new function free on most of them, and the lowest bits hold
    # the counterexamples of the proofs, where a rare condition shows.
    wide = {}

    def simulator(netlist):
        if id(netlist) not in wide:
            wide[id(netlist)] = Netlist(netlist.ports, netlist.instances, library, WIDE_FACTOR * WIDTH)
        copy = wide[id(netlist)]
        if copy.alias is not netlist.alias or len(copy.patterns) != len(patterns):
            copy.patterns = list(patterns)
            copy.rename_registers(netlist.alias)
        return copy

    def evaluate(simulation, gates, forced):
        values = dict(forced)
        for name, pin, net in gates:
            if net in values:
                continue
            cell, connections = new.instances[name]
            inputs, function = library[cell]["functions"][pin]
            values[net] = function({i: values[connections[i]] if connections.get(i) in values
                                    else simulation.value(connections[i]) if i in connections else 0
                                    for i in inputs}, simulation.mask)
        return values

    # the copy's nets that still reach the register, nearest first
    def live(net, gates, forced):
        drivers = {current: name for name, _, current in gates}
        kept = []
        seen = {net}
        queue = deque([net])
        while queue:
            current = queue.popleft()
            if current in forced or current not in drivers:
                continue
            kept.append(current)
            cell, connections = new.instances[drivers[current]]
            for pin, other in sorted(connections.items()):
                if new.direction(cell, pin) == "input" and other not in seen:
                    seen.add(other)
                    queue.append(other)
        return kept

    # A changed register's new next state as its old next-state net and a
    # smaller function: AND where the change only clears, OR where it only
    # sets, XOR otherwise. Nets of the copy that the smaller function can do
    # without are tied to a constant, one at a time and nearest the register
    # first, while simulation still agrees on the patterns where the old net
    # leaves it free; the proof of the patch below decides.
    def reduce(point):
        net = new_points[source_point[point]]
        gates, _ = region(net)
        if point[0] in added:
            return None, gates, {}
        simulation = simulator(new)
        mask = simulation.mask
        now = simulation.value(net)
        before = simulator(old).value(old_points[point])
        if now & ~before & mask == 0:
            operator, care, target = "&", before, now
        elif before & ~now & mask == 0:
            operator, care, target = "|", mask ^ before, now
        else:
            operator, care, target = "^", mask, now ^ before
        drivers = {current: name for name, _, current in gates}

        def reached(forced):
            nets = live(net, gates, forced)
            return nets + [other for current in nets for pin, other in sorted(new.instances[drivers[current]][1].items())
                           if new.direction(new.instances[drivers[current]][0], pin) == "input"
                           and other not in drivers and other not in forced and other not in ("1'b0", "1'b1")]

        best = None
        for constants, order in (((0, mask), 1), ((mask, 0), 1), ((0, mask), -1), ((mask, 0), -1)):
            forced = {}
            for candidate in list(dict.fromkeys(reached(forced)[1:]))[::order]:
                if candidate not in reached(forced):
                    continue
                for constant in constants:
                    trial = {**forced, candidate: constant}
                    if (evaluate(simulation, gates, trial)[net] ^ target) & care == 0:
                        forced = trial
                        break
            kept = set(live(net, gates, forced))
            if best is None or len(kept) < len(best[0]):
                best = kept, forced
        kept, forced = best
        return operator, [gate for gate in gates if gate[2] in kept], forced

    allowed = {cell for cell, _ in new.instances.values() if library[cell]["functions"] and not library[cell]["sequential"]}

    # Each register hierarchy's reduced functions go to Yosys together, so
    # that ABC shares their logic; a group keeps its copy where that is smaller.
    def reduced_patch(points, attempt):
        groups = defaultdict(list)
        for point in points:
            if region(new_points[source_point[point]])[0]:
                groups[hierarchy(point[0])].append(point)
        result = {}
        for prefix, members in sorted(groups.items()):
            inputs = {}
            wires = []
            lines = []
            copied = set()
            for index, point in enumerate(members):
                operator, gates, forced = reduce(point)
                copied |= {gate[0] for gate in region(new_points[source_point[point]])[0]}
                local = {net: f"p{index}_n{number}" for number, (_, _, net) in enumerate(gates)}
                wires += local.values()

                def signal(net):
                    if net in forced:
                        return "1'b1" if forced[net] else "1'b0"
                    if net in ("1'b0", "1'b1") or net in local:
                        return local.get(net, net)
                    return inputs.setdefault(net, f"i{len(inputs)}")
                for gate_index, (name, pin, net) in enumerate(gates):
                    cell, connections = new.instances[name]
                    pins = [f".{pin}({local[net]})"] + [
                        f".{other}({signal(other_net)})" for other, other_net in sorted(connections.items())
                        if new.direction(cell, other) == "input"]
                    lines.append(f"  {cell} p{index}_g{gate_index} ({', '.join(pins)});")
                result_net = signal(new_points[source_point[point]])
                lines.append(f"  assign y{index} = " + (f"o{index} {operator} " if operator else "") + f"{result_net};")
            outputs = [f"y{index}" for index in range(len(members))]
            ports = list(inputs.values()) + [f"o{index}" for index in range(len(members))] + outputs
            text = ("".join(f"// {name} {net}\n" for net, name in inputs.items())
                    + f"module patch ({', '.join(ports)});\n"
                    + "".join(f"  input {name};\n" for name in ports if name not in outputs)
                    + "".join(f"  output {name};\n" for name in outputs)
                    + "".join(f"  wire {name};\n" for name in wires)
                    + "\n".join(lines) + "\nendmodule\n")
            folder = f"{arguments.work}/reduce{attempt}"
            os.makedirs(folder, exist_ok=True)
            path = f"{folder}/{re.sub(r'[^A-Za-z0-9]+', '_', prefix).strip('_') or 'top'}"
            _, mapped, aliases = resynthesize(arguments.liberty[0], allowed, library, text, path)
            print(f"patch_cones: {prefix or 'top'}: {len(members)} register inputs, {len(mapped)} cells reduced "
                  f"against {len(copied)} copied")
            if len(mapped) >= len(copied):
                continue
            input_net = {name: net for net, name in inputs.items()}
            result[prefix] = (members, mapped, aliases, input_net)
        return result

    # The patch: new registers, then the cones of changed cut points, each
    # copied until it reaches a register, a port or a net whose function the
    # routed netlist has, or reduced as above. Nets of copied cones that
    # failed the proof are copied whole next time.
    strict = set()
    unreduced = set()
    failures = defaultdict(int)
    for attempt in range(REDUCE_TRIES + 3):
        cells = []
        built = {}

        def build(net, near):
            if net in built:
                return built[net]
            reference = matched(net, near)
            if reference is None:
                name, pin = new.driver[net]
                reference = ("new", rename(net))
                built[net] = reference
                cell, connections = new.instances[name]
                pins = []
                for other_pin, other_net in sorted(connections.items()):
                    if other_pin == pin:
                        pins.append((other_pin, reference))
                    elif new.direction(cell, other_pin) == "input":
                        pins.append((other_pin, build(other_net, near)))
                cells.append((rename(name), cell, pins))
            built[net] = reference
            return reference

        for name, pin in changed:
            if name is None:
                sys.exit(f"patch_cones: output port {pin} changed function; ports are frozen")
        for name in added:
            cell, connections = new.instances[name]
            for pin, net in connections.items():
                if new.direction(cell, pin) == "output":
                    built[net] = ("new", net)
        inputs_added = [(name, pin) for name in added for pin in sorted(new.instances[name][1])
                        if (name, pin) in new_points]
        reduced = reduced_patch([point for point in changed + inputs_added if point not in unreduced], attempt)
        reduced_points = {}
        for prefix, (members, mapped, aliases, input_net) in sorted(reduced.items()):
            near = place_of(members[0][0])
            local = {}

            def reference(port):
                while port in aliases:
                    port = aliases[port]
                if port.startswith("1'b"):
                    sys.exit(f"patch_cones: constant {port} in the resynthesized patch of {prefix or 'top'}")
                if port in input_net:
                    return build(input_net[port], near)
                if port.startswith("o") and port[1:].isdigit():
                    return ("old", old_points[members[int(port[1:])]])
                if port not in local:
                    local[port] = ("new", f"{prefix}{arguments.tag}_reduced{attempt}_n{len(local)}")
                return local[port]
            for index, (name, (cell, connections)) in enumerate(sorted(mapped.items())):
                if cell not in allowed:
                    sys.exit(f"patch_cones: the resynthesized patch holds {cell}, which the patched netlist does not use")
                pins = [(pin, reference(net)) for pin, net in sorted(connections.items())]
                cells.append((f"{prefix}{arguments.tag}_reduced{attempt}_g{index}", cell, pins))
            for index, point in enumerate(members):
                reduced_points[point] = reference(f"y{index}")

        flops = []
        for name in added:
            cell, connections = new.instances[name]
            clock_pins = library[cell]["clocks"]
            pins = []
            siblings = []
            for pin, net in sorted(connections.items()):
                if new.direction(cell, pin) == "output":
                    pins.append((pin, ("new", net)))
                elif pin in clock_pins:
                    siblings = sorted(kept_name[other] for other, _ in new.loads[net] if kept_name.get(other) in old.instances)
                    if not siblings:
                        sys.exit(f"patch_cones: no routed register shares the clock of {name}")
                elif (name, pin) in reduced_points:
                    pins.append((pin, reduced_points[(name, pin)]))
                else:
                    pins.append((pin, build(net, place_of(name))))
            cells.append((name, cell, pins))
            flops.append((name, siblings))

        rewire = []
        for name, pin in changed:
            if (name, pin) in reduced_points:
                rewire.append((name, pin, reduced_points[(name, pin)]))
            else:
                rewire.append((name, pin, build(new_points[source_point[(name, pin)]], place_of(name))))

        # the routed netlist with the patch, proved against the patched RTL's
        instances = dict(old.instances)

        def resolve(reference):
            kind, name = reference
            if kind != "pin":
                return name
            inst, pin = name.split(" ")
            cell, connections = instances[inst]
            if pin not in connections:
                instances[inst] = (cell, {**connections, pin: f"{inst}_{pin.lower()}"})
            return instances[inst][1][pin]

        for name, cell, pins in cells:
            instances[name] = (cell, {pin: resolve(reference) for pin, reference in pins})
        for name, pin, reference in rewire:
            cell, connections = instances[name]
            instances[name] = (cell, {**connections, pin: resolve(reference)})
        patched = Netlist(old.ports, instances, library)
        patched_points = patched.endpoints()
        checked = changed + [point for point in new_points if point[0] in added]
        unproven = run_proof(new, [new_points[source_point.get(point, point)] for point in checked],
                             patched, [patched_points[point] for point in checked], f"patch{attempt}")
        if not unproven:
            break

        # The nets that simulation matched in the failing cones are proved
        # one by one, and those that fail are copied next time.
        failing = set()
        for index in unproven:
            failing |= new.cone([new_points[source_point.get(checked[index], checked[index])]])[1]
        pairs = sorted((net, reference[1]) for net, reference in built.items()
                       if net in failing and reference[0] == "old" and net not in strict)
        wrong = run_proof(new, [net for net, _ in pairs], old, [match for _, match in pairs], f"match{attempt}")
        # A reduced register that fails gives a counterexample for the next
        # reduction, and is copied after REDUCE_TRIES failures.
        failed_reduced = sorted({checked[index] for index in unproven} & set(reduced_points),
                                key=lambda point: (point[0] or "", point[1]))
        folder = f"{arguments.work}/counterexample{attempt}"
        os.makedirs(folder, exist_ok=True)
        found = counterexamples(arguments.liberty[0], new, [new_points[source_point[point]] for point in failed_reduced],
                                patched, [patched_points[point] for point in failed_reduced], folder)
        for point, pattern in zip(failed_reduced, found):
            failures[point] += 1
            if pattern is None or failures[point] >= REDUCE_TRIES:
                unreduced.add(point)
            else:
                learn(pattern)
        copied_cones = set()
        for index in unproven:
            if checked[index] not in reduced_points:
                copied_cones |= new.cone([new_points[source_point.get(checked[index], checked[index])]])[1]
        strict |= {pairs[index][0] for index in wrong} if wrong else copied_cones
        print(f"patch_cones: {len(unproven)} cut points failed the proof of the patch "
              f"({len(failed_reduced)} reduced), {len(wrong)} of {len(pairs)} matched nets wrong")
    else:
        sys.exit("patch_cones: the patch does not prove equal to the patched netlist")

    def tcl(reference):
        kind, name = reference
        if kind == "pin":
            inst, pin = name.split(" ")
            return f"{{pin {{{inst}}} {pin}}}"
        return f"{{{kind} {{{name}}}}}"

    with open(arguments.output, "w") as out:
        out.write("# written by eco/patch_cones.py\n")
        out.write("set eco_cells {\n")
        for name, cell, pins in cells:
            out.write(f"    {{{{{name}}} {cell} {{" + " ".join(f"{pin} {tcl(ref)}" for pin, ref in pins) + "}}\n")
        out.write("}\nset eco_flops {\n")
        for name, siblings in flops:
            out.write(f"    {{{{{name}}} {{" + " ".join("{" + s + "}" for s in siblings) + "}}\n")
        out.write("}\nset eco_rewire {\n")
        for name, pin, reference in rewire:
            out.write(f"    {{{{{name}}} {pin} {tcl(reference)}}}\n")
        out.write("}\n")

    counts = defaultdict(int)
    for _, cell, _ in cells:
        counts[cell] += 1
    print(f"patch_cones: {len(changed)} cut points changed ({len(proven_changed)} of {len(suspects)} "
          f"suspects by proof), {len(added)} registers added, {len(renamed)} renamed, "
          f"{len(removed)} without counterpart, {len(cells)} cells to copy ({len(reduced_points)} register inputs "
          f"reduced), proved in {attempt + 1} rounds")
    for name, pin in changed:
        print(f"  changed {name}/{pin}")
    for name, kept in sorted(renamed.items()):
        print(f"  renamed {kept} as {name}")
    for name in added:
        print(f"  added {name}")
    for name in removed:
        print(f"  no counterpart {name}")
    for cell in sorted(counts):
        print(f"  copy {counts[cell]:4d} {cell}")


if __name__ == "__main__":
    main()
