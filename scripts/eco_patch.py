#!/usr/bin/env python3
# =============================================================================
# eco_patch.py
# Functional ECO patch from two gate-level netlists
# =============================================================================

import argparse
import fnmatch
import gzip
import re
import sys
import zlib

import numpy as np

WORDS = 64
SEQUENTIAL_DATA = {"D"}
GATE_ENABLE = {"ENA"}
SCAN_PINS = {"SI", "SE"}

# Two-input gates tried at a rectification point, with their outputs
TWO_INPUT = {
    "AND2x2":  lambda a, b: a & b,
    "OR2x2":   lambda a, b: a | b,
    "NAND2x1": lambda a, b: ~(a & b),
    "NOR2x1":  lambda a, b: ~(a | b),
    "XOR2x2":  lambda a, b: a ^ b,
    "XNOR2x2": lambda a, b: ~(a ^ b),
}
TWO_INPUT_PINS = {"AND2x2": ("A", "B"), "OR2x2": ("A", "B"), "NAND2x1": ("A", "B"),
                  "NOR2x1": ("A", "B"), "XOR2x2": ("A", "B"), "XNOR2x2": ("A", "B")}


def fail(message):
    print(f"eco_patch: FAIL {message}")
    sys.exit(1)


# -----------------------------------------------------------------------------
# Liberty
# -----------------------------------------------------------------------------

class Cell:
    def __init__(self, name):
        self.name = name
        self.kind = "comb"
        self.inputs = []
        self.outputs = {}


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = None
            pin = None
            direction = None
            for line in handle:
                text = line.strip()
                match = re.match(r'cell\s*\(\s*"?([^")]+)"?\s*\)', text)
                if match:
                    cell = Cell(match.group(1))
                    cells[cell.name] = cell
                    pin = None
                    continue
                if cell is None:
                    continue
                match = re.match(r'(pin|bus)\s*\(\s*"?([^")]+)"?\s*\)', text)
                if match:
                    pin = match.group(2)
                    direction = None
                    continue
                if re.match(r'(ff|latch|statetable)\s*\(', text) and cell.kind != "gate":
                    cell.kind = "seq"
                if text.startswith("clock_gating_integrated_cell"):
                    cell.kind = "gate"
                match = re.match(r'direction\s*:\s*"?(\w+)"?', text)
                if match and pin is not None:
                    direction = match.group(1)
                    if direction == "input":
                        cell.inputs.append(pin)
                    elif direction == "output":
                        cell.outputs.setdefault(pin, None)
                match = re.match(r'function\s*:\s*"([^"]*)"', text)
                if match and pin is not None and direction == "output":
                    cell.outputs[pin] = match.group(1)
    for cell in cells.values():
        if cell.kind == "comb":
            if not cell.outputs or any(function is None for function in cell.outputs.values()):
                cell.kind = "box"
    return cells


def compile_function(function, inputs):
    """Liberty SOP (!, *, +, parentheses, constants) as a Python expression."""
    expression = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    for token in re.findall(r"[A-Za-z_][A-Za-z0-9_]*", expression):
        if token not in inputs:
            raise ValueError(f"function {function} reads {token}")
    if expression.strip() in ("0", "1"):
        return None, int(expression.strip())
    return compile(expression.strip(), function, "eval"), None


# -----------------------------------------------------------------------------
# Verilog netlist
# -----------------------------------------------------------------------------

class Netlist:
    def __init__(self):
        self.inputs = []
        self.outputs = []
        self.insts = {}
        self.assigns = {}


def net_name(token):
    token = token.strip()
    if token.startswith("\\"):
        token = token[1:].strip()
    # A bit of an escaped bus is written with a space before its index
    return re.sub(r"\s+\[", "[", token)


def split_bits(text, widths):
    text = text.strip()
    if text.startswith("{"):
        parts = [part.strip() for part in text[1:-1].split(",")]
        bits = []
        for part in parts:
            bits.extend(split_bits(part, widths))
        return bits
    match = re.match(r"(\d+)'b([01]+)$", text)
    if match:
        return [f"1'b{bit}" for bit in match.group(2)]
    name = net_name(text)
    match = re.match(r"(.+)\[(\d+):(\d+)\]$", name)
    if match:
        base, high, low = match.group(1), int(match.group(2)), int(match.group(3))
        step = -1 if high >= low else 1
        return [f"{base}[{index}]" for index in range(high, low + step, step)]
    if name in widths:
        high, low = widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    return [name]


def read_verilog(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    netlist = Netlist()
    widths = {}
    # Escaped names end at white space and may hold ';', so they are
    # replaced by placeholders before the text is split into statements.
    escaped = []

    def protect(match):
        escaped.append(match.group(0)[1:])
        return f" @{len(escaped) - 1}@ "

    text = re.sub(r"\\\S+", protect, text)

    def restore(token):
        return re.sub(r"@(\d+)@", lambda match: escaped[int(match.group(1))], token)

    for statement in text.split(";"):
        statement = " ".join(statement.split())
        if not statement or statement.startswith("module") or statement == "endmodule":
            if statement.startswith("endmodule "):
                statement = statement[len("endmodule "):]
            else:
                continue
        match = re.match(r"(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement)
        if match:
            names = [restore(name).strip() for name in match.group(5).split(",")]
            for name in names:
                if match.group(2):
                    widths[name] = (int(match.group(3)), int(match.group(4)))
                    bits = [f"{name}[{index}]" for index in
                            range(int(match.group(3)), int(match.group(4)) - 1, -1)]
                else:
                    bits = [name]
                if match.group(1) == "input":
                    netlist.inputs.extend(bits)
                elif match.group(1) == "output":
                    netlist.outputs.extend(bits)
            continue
        match = re.match(r"assign\s+(.*?)\s*=\s*(.*)$", statement)
        if match:
            left = split_bits(restore(match.group(1)), widths)
            right = split_bits(restore(match.group(2)), widths)
            if len(left) != len(right):
                fail(f"{path}: assign widths differ: {statement[:80]}")
            for target, source in zip(left, right):
                netlist.assigns[target] = source
            continue
        match = re.match(r"(\S+)\s+(@\d+@|\S+)\s*\((.*)\)$", statement)
        if not match:
            fail(f"{path}: unparsed statement: {restore(statement)[:100]}")
        master = match.group(1)
        name = restore(match.group(2)).strip()
        pins = {}
        for pin, connection in re.findall(r"\.(\w+)\s*\(([^()]*)\)", match.group(3)):
            connection = restore(connection).strip()
            if connection == "":
                continue
            bits = split_bits(connection, widths)
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
        netlist.insts[name] = (master, pins)
    return netlist


# -----------------------------------------------------------------------------
# Simulation
# -----------------------------------------------------------------------------

# Each vector draws every leaf bit with one of three chances of a 1, so that
# long runs of ones and zeros reach carry chains and wide gates.
BIAS = np.random.default_rng(1).choice([0.5, 0.97, 0.03], size=WORDS * 64)


def leaf_value(key):
    generator = np.random.default_rng(zlib.crc32(key.encode()))
    bits = generator.random(WORDS * 64) < BIAS
    return np.packbits(bits, bitorder="little").view(np.uint64)


ZERO = np.zeros(WORDS, dtype=np.uint64)
ONE = ~ZERO


def set_vectors(words):
    """More vectors reach rarer conditions, such as one register address."""
    global WORDS, BIAS, ZERO, ONE
    WORDS = words
    BIAS = np.random.default_rng(1).choice([0.5, 0.97, 0.03], size=WORDS * 64)
    ZERO = np.zeros(WORDS, dtype=np.uint64)
    ONE = ~ZERO


class Model:
    """Nets, drivers and loads of a netlist, simulated from random leaves."""

    def __init__(self, netlist, cells, label):
        self.label = label
        self.netlist = netlist
        self.cells = cells
        self.driver = {}
        self.loads = {}
        self.endpoints = {}
        self.functions = {}
        self.unknown = set()
        for port in netlist.inputs:
            self.driver[port] = ("port", port)
        for name, (master, pins) in netlist.insts.items():
            cell = cells.get(master)
            if cell is None:
                self.unknown.add(master)
                continue
            for pin, net in pins.items():
                base = pin.split("[")[0]
                if base in cell.outputs:
                    if net in self.driver:
                        fail(f"{label}: net {net} has several drivers")
                    self.driver[net] = (name, pin)
                elif base in cell.inputs:
                    self.loads.setdefault(net, []).append((name, pin))
                    if cell.kind == "seq" and base in SEQUENTIAL_DATA:
                        self.endpoints[f"{name}/{pin}"] = net
                    elif cell.kind == "gate" and base in GATE_ENABLE:
                        self.endpoints[f"{name}/{pin}"] = net
                    elif cell.kind == "box" and not base.startswith("clk"):
                        self.endpoints[f"{name}/{pin}"] = net
        for port in netlist.outputs:
            self.endpoints[f"port/{port}"] = port
            self.loads.setdefault(port, []).append(("port", port))
        for target, source in netlist.assigns.items():
            self.driver[target] = ("assign", source)
            self.loads.setdefault(source, []).append(("assign", target))
        self.values = {}

    def gate_function(self, master, pin):
        key = (master, pin)
        if key not in self.functions:
            cell = self.cells[master]
            self.functions[key] = compile_function(cell.outputs[pin], cell.inputs)
        return self.functions[key]

    def value(self, net, forced=None):
        """Signature of a net, computed on demand without recursion."""
        values = self.values if forced is None else forced
        if net in values:
            return values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            inputs = self.inputs_of(current)
            missing = [source for source in inputs if source not in values]
            if missing:
                stack.extend(missing)
                continue
            values[current] = self.evaluate(current, values)
            stack.pop()
        return values[net]

    def inputs_of(self, net):
        if net in ("1'b0", "1'b1"):
            return []
        driver = self.driver.get(net)
        if driver is None or driver[0] == "port":
            return []
        if driver[0] == "assign":
            return [driver[1]]
        master, pins = self.netlist.insts[driver[0]]
        cell = self.cells[master]
        if cell.kind != "comb":
            return []
        return [pins[pin] for pin in cell.inputs if pin in pins]

    def evaluate(self, net, values):
        if net == "1'b0":
            return ZERO
        if net == "1'b1":
            return ONE
        driver = self.driver.get(net)
        if driver is None:
            return leaf_value(f"undriven/{net}")
        if driver[0] == "port":
            return leaf_value(f"port/{net}")
        if driver[0] == "assign":
            return values[driver[1]]
        name, pin = driver
        master, pins = self.netlist.insts[name]
        cell = self.cells[master]
        if cell.kind == "seq":
            state = leaf_value(f"state/{name}")
            function = cell.outputs[pin]
            if function not in ("IQ", "IQN"):
                return leaf_value(f"{name}/{pin}")
            return ~state if function == "IQN" else state
        if cell.kind != "comb":
            return leaf_value(f"{name}/{pin}")
        code, constant = self.gate_function(master, pin)
        if code is None:
            return ONE if constant else ZERO
        arguments = {}
        for input_pin in cell.inputs:
            if input_pin not in pins:
                fail(f"{self.label}: {name} pin {input_pin} is unconnected")
            arguments[input_pin] = values[pins[input_pin]]
        return eval(code, {}, arguments)

    def fanin_cone(self, net):
        cone = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in cone:
                continue
            cone.add(current)
            stack.extend(self.inputs_of(current))
        return cone


def family(master):
    return re.sub(r"x[0-9p]+_ASAP7_75t_\w+$", "", master)


def vt_suffix(master):
    return master.rsplit("_", 1)[-1]


# -----------------------------------------------------------------------------
# Rectification
# -----------------------------------------------------------------------------

class Patch:
    def __init__(self):
        self.cells = []
        self.moves = []
        self.log = []
        self.inserts = []


def transitive_fanout(model, nets, endpoints_by_net):
    """Gate outputs after a group of nets, in evaluation order, and the endpoints reached."""
    order = []
    seen = set(nets)
    reached = set()
    frontier = list(nets)
    while frontier:
        current = frontier.pop()
        for endpoint in endpoints_by_net.get(current, ()):
            reached.add(endpoint)
        for name, pin in model.loads.get(current, ()):
            if name == "port":
                continue
            if name == "assign":
                targets = [pin]
            else:
                master, pins = model.netlist.insts[name]
                cell = model.cells[master]
                if cell.kind != "comb":
                    continue
                targets = [pins[output] for output in cell.outputs if output in pins]
            for target in targets:
                if target not in seen:
                    seen.add(target)
                    order.append(target)
                    frontier.append(target)
    ordered = []
    remaining = set(order)
    changed = True
    while remaining and changed:
        changed = False
        for target in sorted(remaining):
            if all(source not in remaining for source in model.inputs_of(target)):
                ordered.append(target)
                remaining.discard(target)
                changed = True
    if remaining:
        fail(f"combinational loop after {nets[0]}")
    return ordered, reached


def simulate_forced(model, nets, value, ordered):
    forced = {net: value for net in nets}
    for target in ordered:
        inputs = model.inputs_of(target)
        for source in inputs:
            if source not in forced:
                forced[source] = model.value(source)
        forced[target] = model.evaluate(target, forced)
    return forced


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="netlist of the routed database")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--patch", required=True, help="patch file written for the database script")
    parser.add_argument("--prefix", default="eco01")
    parser.add_argument("--max-pool", type=int, default=48)
    parser.add_argument("--words", type=int, default=WORDS, help="64-bit words of random vectors")
    parser.add_argument("--compare-only", action="store_true")
    parser.add_argument("--inserted", nargs="*", default=[],
                        help="output ports that the layout adds or rewires, not compared")
    arguments = parser.parse_args()
    set_vectors(arguments.words)

    cells = read_liberty(arguments.liberty)
    old = Model(read_verilog(arguments.old), cells, "database")
    new = Model(read_verilog(arguments.new), cells, "patched netlist")
    for model in (old, new):
        unknown = {master for master in model.unknown if not master.startswith(("FILLER", "TAPCELL", "DECAP"))}
        if unknown:
            fail(f"{model.label}: cells without Liberty: {sorted(unknown)[:10]}")
    print(f"eco_patch: database {len(old.netlist.insts)} instances, patched netlist {len(new.netlist.insts)}")

    # Endpoints that both netlists have, matched by name
    inserted = {f"port/{port}" for port in old.netlist.outputs
                if any(fnmatch.fnmatchcase(port, pattern) for pattern in arguments.inserted)}
    shared = sorted((set(old.endpoints) & set(new.endpoints)) - inserted)
    only_new = sorted(set(new.endpoints) - set(old.endpoints))
    if only_new:
        fail(f"{len(only_new)} endpoints of the patched netlist are not in the database, such as {only_new[:5]}")
    changed = []
    for endpoint in shared:
        if not np.array_equal(old.value(old.endpoints[endpoint]), new.value(new.endpoints[endpoint])):
            changed.append(endpoint)
    print(f"eco_patch: {len(shared)} endpoints compared, {len(changed)} differ")
    for endpoint in changed:
        print(f"eco_patch:   differs {endpoint}")
    if arguments.compare_only:
        return
    if not changed:
        fail("no endpoint differs, so there is nothing to patch")

    target = {endpoint: new.value(new.endpoints[endpoint]) for endpoint in shared}

    def judge(point, extra=()):
        ordered, reached = transitive_fanout(old, point.outputs, endpoints_by_net)
        fixes = reached & remaining
        if not fixes:
            return None
        zero = point.simulate(old, ZERO, ordered)
        one = point.simulate(old, ONE, ordered)
        ok_zero = ONE.copy()
        ok_one = ONE.copy()
        for endpoint in reached:
            wire = old.endpoints[endpoint]
            ok_zero &= ~(zero.get(wire, old.value(wire)) ^ target[endpoint])
            ok_one &= ~(one.get(wire, old.value(wire)) ^ target[endpoint])
        if np.any(~(ok_zero | ok_one)):
            return None
        care = ok_zero ^ ok_one
        onset = ok_one & ~ok_zero
        blocked = set(ordered) | set(point.outputs)
        if getattr(point, "keeps_net", False):
            blocked.discard(point.net)
        sources = [nearest_carrier(old, point.near, carriers) for carriers in extra]
        choice = find_function(old, point.near, onset, care, blocked, arguments.max_pool, sources)
        if choice is None:
            return None
        key = (choice[0] * point.copies, -len(fixes), point.rewired, point.label)
        return (key, point, choice, fixes)

    patch = Patch()
    remaining = set(changed)
    serial = 0
    while remaining:
        endpoints_by_net = {}
        for endpoint in shared:
            endpoints_by_net.setdefault(old.endpoints[endpoint], []).append(endpoint)
        cone = set()
        for endpoint in sorted(remaining):
            cone |= old.fanin_cone(old.endpoints[endpoint])
        best = None
        for point in rectification_points(old, cone):
            candidate = judge(point)
            if candidate is not None and (best is None or candidate[0] < best[0]):
                best = candidate

        # A new gate on a net's loads, with the nets that only the patched
        # netlist reads as further inputs
        if best is None:
            extra = new_sources(old, new, sorted(remaining), arguments.max_pool)
            print(f"eco_patch: no net or input pair serves, so loads are moved, "
                  f"with {len(extra)} functions of the patched cones as inputs")
            for point in insert_points(old, cone):
                candidate = judge(point, extra)
                if candidate is not None and (best is None or candidate[0] < best[0]):
                    best = candidate

        if best is None:
            print(f"eco_patch: no single point rectifies {len(remaining)} endpoints, "
                  f"their cones are copied from the patched netlist")
            serial = copy_cones(old, new, sorted(remaining), patch, arguments.prefix, serial)
            break
        key, point, choice, fixes = best
        print(f"eco_patch: {point.label} rectifies {len(fixes)} endpoints")
        serial = point.apply(old, choice, patch, arguments.prefix, serial)
        remaining -= fixes
        # The database model now holds the patched function, so every
        # signature is computed again.
        old.values = {}

    for net, wire, loads in patch.inserts:
        serial = restore_paths(old, net, wire, loads, set(changed), patch, arguments.prefix, serial)
    old.values = {}

    # Every endpoint must now match the patched netlist
    differing = [endpoint for endpoint in shared
                 if not np.array_equal(old.value(old.endpoints[endpoint]), target[endpoint])]
    if differing:
        fail(f"{len(differing)} endpoints still differ after the patch, such as {differing[:4]}")
    print(f"eco_patch: {len(patch.cells)} cells added, {len(patch.moves)} nets driven anew, "
          f"{len(shared)} endpoints equal by simulation")

    with open(arguments.patch, "w") as handle:
        handle.write("# Generated by scripts/eco_patch.py\n")
        for line in patch.log:
            handle.write(line + "\n")


class NetPoint:
    """Nets of equal function, such as a gate and its clones, replaced together."""

    def __init__(self, model, group):
        self.outputs = group
        self.heads = [net for net in group if not any(source in group for source in model.inputs_of(net))]
        self.near = self.heads[0]
        self.copies = len(self.heads)
        self.rewired = 0
        self.label = f"net {self.heads[0]}"

    def simulate(self, model, value, ordered):
        return simulate_forced(model, self.outputs, value, ordered)

    def apply(self, model, choice, patch, prefix, serial):
        for net in self.heads:
            serial = apply_choice(model, net, choice, patch, prefix, serial)
        return serial


class PairPoint:
    """Two inputs that every gate of the group reads only through their AND or OR.

    Tying both inputs of such a gate to one net w makes the pair's term
    equal to w, so the term can be given a new function without a change
    of the gate.
    """

    def __init__(self, members, sources):
        self.members = members
        self.sources = sources
        self.outputs = sorted({output for name, first, second, inverted, output in members})
        self.near = list(sources)
        self.copies = 1
        self.rewired = 2 * len(members)
        self.label = f"input pair {sources[0]}, {sources[1]} of {len(members)} gates"

    def simulate(self, model, value, ordered):
        forced = {}
        for name, first, second, inverted, output in self.members:
            master, pins = model.netlist.insts[name]
            cell = model.cells[master]
            code, constant = model.gate_function(master, [pin for pin in cell.outputs][0])
            term = ~value if inverted else value
            arguments = {}
            for pin in cell.inputs:
                if pin in (first, second):
                    arguments[pin] = term
                else:
                    arguments[pin] = model.value(pins[pin])
            forced[output] = eval(code, {}, arguments)
        for target in ordered:
            for source in model.inputs_of(target):
                if source not in forced:
                    forced[source] = model.value(source)
            forced[target] = model.evaluate(target, forced)
        return forced

    def apply(self, model, choice, patch, prefix, serial):
        polarities = sorted({inverted for *rest, inverted, output in self.members})
        wires = {}
        for inverted in polarities:
            if inverted == polarities[0]:
                serial, wire = add_gate(model, choice, patch, prefix, serial, invert=inverted)
            else:
                serial, wire = add_gate(model, choice, patch, prefix, serial, invert=inverted)
            wires[inverted] = wire
        for name, first, second, inverted, output in self.members:
            master, pins = model.netlist.insts[name]
            for pin in (first, second):
                source = pins[pin]
                model.loads[source] = [load for load in model.loads.get(source, []) if load != (name, pin)]
                pins[pin] = wires[inverted]
                model.loads.setdefault(wires[inverted], []).append((name, pin))
                patch.log.append(f"connect {name} {pin} {wires[inverted]}")
        return serial


class InsertPoint:
    """Loads of a net moved to a new gate that also reads the net itself.

    The old driver stays, so the new function may use the old one. These
    points are tried only where no net or input pair serves.
    """

    def __init__(self, model, net):
        self.net = net
        self.outputs = [net]
        self.near = net
        self.keeps_net = True
        self.copies = 1
        self.rewired = len(model.loads.get(net, []))
        self.label = f"loads of net {net}"

    def simulate(self, model, value, ordered):
        return simulate_forced(model, self.outputs, value, ordered)

    def apply(self, model, choice, patch, prefix, serial):
        loads = list(model.loads.get(self.net, []))
        serial, wire = add_gate(model, choice, patch, prefix, serial)
        for name, pin in loads:
            model.netlist.insts[name][1][pin] = wire
            model.loads.setdefault(wire, []).append((name, pin))
            patch.log.append(f"connect {name} {pin} {wire}")
            if f"{name}/{pin}" in model.endpoints:
                model.endpoints[f"{name}/{pin}"] = wire
        model.loads[self.net] = [load for load in model.loads[self.net] if load not in loads]
        patch.moves.append(wire)
        patch.inserts.append((self.net, wire, loads))
        print(f"eco_patch: {len(loads)} loads of {self.net} moved to {wire}")
        return serial


def insert_points(model, cone):
    """Nets of the cone whose loads can all be moved."""
    for net in sorted(cone):
        driver = model.driver.get(net, ("port",))
        loads = model.loads.get(net, [])
        if driver[0] in ("port", "assign") or not loads:
            continue
        if any(name in ("port", "assign") for name, pin in loads):
            continue
        yield InsertPoint(model, net)


def restore_paths(model, net, wire, loads, changed, patch, prefix, serial):
    """Old net back on the paths that end only at unchanged endpoints.

    A moved load whose paths all end at endpoints that did not change takes
    the old net again. A moved gate whose paths end at both kinds is copied
    with the old net, and the copy takes the loads of the unchanged paths.
    The new gate then lies only on the paths that need it, and adds no delay
    to the others.
    """
    endpoints_by_net = {}
    for endpoint, source in model.endpoints.items():
        endpoints_by_net.setdefault(source, []).append(endpoint)

    def reach(nets):
        return transitive_fanout(model, nets, endpoints_by_net)[1]

    def move(name, pin, source, destination):
        model.netlist.insts[name][1][pin] = destination
        model.loads[source] = [load for load in model.loads.get(source, []) if load != (name, pin)]
        model.loads.setdefault(destination, []).append((name, pin))
        patch.log.append(f"connect {name} {pin} {destination}")
        if f"{name}/{pin}" in model.endpoints:
            model.endpoints[f"{name}/{pin}"] = destination

    for name in sorted({name for name, pin in loads}):
        master, pins = model.netlist.insts[name]
        cell = model.cells[master]
        outputs = [output for output in cell.outputs if output in pins]
        if cell.kind != "comb" or len(outputs) != 1:
            continue
        output_pin = outputs[0]
        output = pins[output_pin]
        reached = reach([output])
        if not reached - changed:
            continue
        moved = [pin for pin, source in pins.items() if source == wire and pin in cell.inputs]
        if not reached & changed:
            for pin in moved:
                move(name, pin, wire, net)
            print(f"eco_patch: {name} reads {net} again")
            continue

        unchanged = []
        for load_name, load_pin in model.loads.get(output, []):
            if load_name in ("port", "assign"):
                continue
            load_master, load_pins = model.netlist.insts[load_name]
            load_cell = model.cells[load_master]
            if load_cell.kind != "comb":
                endpoint = f"{load_name}/{load_pin}"
                if endpoint in model.endpoints and endpoint not in changed:
                    unchanged.append((load_name, load_pin))
                continue
            load_reached = reach([load_pins[pin] for pin in load_cell.outputs if pin in load_pins])
            if load_reached and not load_reached & changed:
                unchanged.append((load_name, load_pin))
        if not unchanged:
            continue
        instance = f"{prefix}_{serial}"
        copy = f"{prefix}_net_{serial}"
        serial += 1
        inputs = {pin: (net if source == wire else source) for pin, source in pins.items() if pin in cell.inputs}
        patch.cells.append(instance)
        patch.log.append(f"add {instance} {master} {output_pin} {copy} " +
                         " ".join(f"{pin} {source}" for pin, source in inputs.items()))
        model.netlist.insts[instance] = (master, dict(inputs, **{output_pin: copy}))
        model.driver[copy] = (instance, output_pin)
        for pin, source in inputs.items():
            model.loads.setdefault(source, []).append((instance, pin))
        for load_name, load_pin in unchanged:
            move(load_name, load_pin, output, copy)
        print(f"eco_patch: {instance} copies {name} ({master}) with {net} for {len(unchanged)} loads "
              f"on paths to unchanged endpoints")
    return serial


def new_sources(old, new, endpoints, limit, depth=8):
    """Functions that the patched netlist reads for the endpoints and the
    database's own cones do not, nearest first, each with the database nets
    that carry it."""
    old_cone = set()
    for endpoint in endpoints:
        old_cone |= old.fanin_cone(old.endpoints[endpoint])
    old_signatures = {old.value(net).tobytes() for net in old_cone}
    carriers = {}
    for net in list(old.driver):
        carriers.setdefault(old.value(net).tobytes(), []).append(net)
    found = []
    seen = set()
    frontier = [new.endpoints[endpoint] for endpoint in endpoints]
    for level in range(depth):
        following = []
        for net in frontier:
            for source in new.inputs_of(net):
                if source in seen:
                    continue
                seen.add(source)
                following.append(source)
                signature = new.value(source).tobytes()
                if signature in carriers and signature not in old_signatures and signature not in found:
                    found.append(signature)
        frontier = following
    return [carriers[signature] for signature in found[:limit]]


def nearest_carrier(model, net, carriers, depth=8):
    """The carrier fewest pin-to-pin steps from a net, so that a new gate
    that reads it lies near the net, and a port only if no gate drives one.
    A port's net would add load to every path from the port."""
    candidates = [carrier for carrier in carriers if model.driver[carrier][0] not in ("port", "assign")]
    if not candidates:
        return carriers[0]
    wanted = set(candidates)
    seen = {net}
    frontier = [net]
    for level in range(depth):
        following = []
        for current in frontier:
            # Clock, scan and reset trees would reach most of the netlist
            if len(model.loads.get(current, [])) > 32:
                continue
            instances = [name for name, pin in model.loads.get(current, []) if name not in ("port", "assign")]
            driver = model.driver.get(current, ("port",))
            if driver[0] not in ("port", "assign"):
                instances.append(driver[0])
            for name in instances:
                for other in model.netlist.insts[name][1].values():
                    if other in seen:
                        continue
                    seen.add(other)
                    if other in wanted:
                        return other
                    following.append(other)
        frontier = following
    return candidates[0]


PAIR_KINDS = {}


def pair_kind(cell, first, second):
    """'and' or 'or' when the gate reads the two inputs only through that term."""
    key = (cell.name, first, second)
    if key in PAIR_KINDS:
        return PAIR_KINDS[key]
    others = [pin for pin in cell.inputs if pin not in (first, second)]
    output = [pin for pin in cell.outputs][0]
    code, constant = compile_function(cell.outputs[output], cell.inputs)
    kind = None
    if code is not None:
        rows = {}
        for index in range(1 << len(others)):
            values = {pin: (index >> bit) & 1 for bit, pin in enumerate(others)}
            for a in (0, 1):
                for b in (0, 1):
                    values[first] = a
                    values[second] = b
                    rows[(index, a, b)] = eval(code, {}, {k: (~0 if v else 0) for k, v in values.items()}) & 1
        for name, classes in (("and", ((0, 0), (0, 1), (1, 0))), ("or", ((0, 1), (1, 0), (1, 1)))):
            single = [(a, b) for a in (0, 1) for b in (0, 1) if (a, b) not in classes][0]
            uniform = all(len({rows[(index,) + pair] for pair in classes}) == 1
                          for index in range(1 << len(others)))
            depends = any(rows[(index,) + classes[0]] != rows[(index,) + single]
                          for index in range(1 << len(others)))
            if uniform and depends:
                kind = name
                break
    PAIR_KINDS[key] = kind
    return kind


def rectification_points(model, cone):
    """Nets and input pairs of the cone at which one new gate can be tried."""
    groups = {}
    pairs = {}
    for net in sorted(cone):
        driver = model.driver.get(net, ("port",))
        if driver[0] in ("port", "assign"):
            continue
        name, pin = driver
        master, pins = model.netlist.insts[name]
        cell = model.cells[master]
        if cell.kind != "comb":
            continue
        groups.setdefault(model.value(net).tobytes(), []).append(net)
        inputs = [input_pin for input_pin in cell.inputs if input_pin in pins]
        for index, first in enumerate(inputs):
            for second in inputs[index + 1:]:
                kind = pair_kind(cell, first, second)
                if kind is None:
                    continue
                left = model.value(pins[first])
                right = model.value(pins[second])
                term = left & right if kind == "and" else left | right
                inverted = bool(term.tobytes() > (~term).tobytes())
                canonical = ~term if inverted else term
                entry = pairs.setdefault(canonical.tobytes(), ([], (pins[first], pins[second])))
                entry[0].append((name, first, second, inverted, net))
    for group in groups.values():
        yield NetPoint(model, group)
    for members, sources in pairs.values():
        yield PairPoint(members, sources)


def add_gate(model, choice, patch, prefix, serial, invert=False):
    """A new gate for a rectification choice, and its output net."""
    if choice[1] == "wire":
        fail("a plain wire as a new function is not supported")
    gate = choice[1]
    sources = list(choice[2:])
    if invert:
        gate = {"INVx1": "BUFx2", "AND2x2": "NAND2x1", "NAND2x1": "AND2x2", "OR2x2": "NOR2x1",
                "NOR2x1": "OR2x2", "XOR2x2": "XNOR2x2", "XNOR2x2": "XOR2x2"}[gate]
    master = f"{gate}_ASAP7_75t_L"
    pins = ("A",) if gate in ("INVx1", "BUFx2") else TWO_INPUT_PINS[gate]
    instance = f"{prefix}_{serial}"
    wire = f"{prefix}_net_{serial}"
    inputs = dict(zip(pins, sources))
    patch.cells.append(instance)
    patch.log.append(f"add {instance} {master} Y {wire} " +
                     " ".join(f"{pin} {source}" for pin, source in inputs.items()))
    print(f"eco_patch: {instance} ({master}: {', '.join(f'{p}={s}' for p, s in inputs.items())})")
    model.netlist.insts[instance] = (master, dict(inputs, Y=wire))
    model.driver[wire] = (instance, "Y")
    for pin, source in inputs.items():
        model.loads.setdefault(source, []).append((instance, pin))
    return serial + 1, wire


def find_function(model, net, onset, care, blocked, max_pool, extra=()):
    """Cheapest way to make the required function of a net from what exists."""
    def matches(signature):
        return not np.any((signature ^ onset) & care)

    # A gate of two inputs from the nets near the point
    nets = net if isinstance(net, list) else [net]
    pool = [source for source in nets if source not in blocked]
    seen = set(nets)
    frontier = list(nets)
    for level in range(4):
        following = []
        for current in frontier:
            for source in model.inputs_of(current):
                if source not in seen and source not in blocked:
                    seen.add(source)
                    pool.append(source)
                    following.append(source)
        frontier = following
    pool = pool[:max_pool]
    pool += [source for source in extra if source not in blocked and source not in pool]
    for source in pool:
        if matches(model.value(source)):
            return (0, "wire", source)
    for source in pool:
        if matches(~model.value(source)):
            return (1, "INVx1", source)
    for first_index, first in enumerate(pool):
        for second in pool[first_index + 1:]:
            for gate, function in TWO_INPUT.items():
                if matches(function(model.value(first), model.value(second))):
                    return (1, gate, first, second)
    return None


def copy_cones(old, new, endpoints, patch, prefix, serial):
    """Endpoints driven from copies of the patched netlist's gates.

    A net of the patched netlist whose signature equals a database net's is
    taken from the database, and every other net is made by a copy of its
    driver. Each endpoint pin is then moved to the copied net.
    """
    known = {}
    for net in list(old.values):
        known.setdefault(old.values[net].tobytes(), net)
    for net in old.driver:
        signature = old.value(net).tobytes()
        known.setdefault(signature, net)
    made = {}

    def resolve(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in made:
                stack.pop()
                continue
            signature = new.value(current).tobytes()
            if signature in known:
                made[current] = known[signature]
                stack.pop()
                continue
            driver = new.driver.get(current)
            if driver is None or driver[0] in ("port", "assign"):
                fail(f"patched net {current} has no equal in the database and no gate to copy")
            name, pin = driver
            master, pins = new.netlist.insts[name]
            cell = new.cells[master]
            if cell.kind != "comb":
                fail(f"patched net {current} comes from {name} ({master}), which has no equal in the database")
            missing = [pins[input_pin] for input_pin in cell.inputs if pins[input_pin] not in made]
            if missing:
                stack.extend(missing)
                continue
            nonlocal serial
            instance = f"{prefix}_{serial}"
            wire = f"{prefix}_net_{serial}"
            serial += 1
            inputs = {input_pin: made[pins[input_pin]] for input_pin in cell.inputs}
            patch.cells.append(instance)
            patch.log.append(f"add {instance} {master} {pin} {wire} " +
                             " ".join(f"{input_pin} {source}" for input_pin, source in inputs.items()))
            old.netlist.insts[instance] = (master, dict(inputs, **{pin: wire}))
            old.driver[wire] = (instance, pin)
            for input_pin, source in inputs.items():
                old.loads.setdefault(source, []).append((instance, input_pin))
            made[current] = wire
            stack.pop()
        return made[net]

    for endpoint in endpoints:
        wire = resolve(new.endpoints[endpoint])
        instance, pin = endpoint.rsplit("/", 1)
        previous = old.endpoints[endpoint]
        patch.log.append(f"connect {instance} {pin} {wire}")
        patch.moves.append(wire)
        old.loads[previous] = [load for load in old.loads.get(previous, []) if load != (instance, pin)]
        old.loads.setdefault(wire, []).append((instance, pin))
        old.netlist.insts[instance][1][pin] = wire
        old.endpoints[endpoint] = wire
    copied = sum(1 for name in patch.cells if name.startswith(prefix))
    print(f"eco_patch: {len(endpoints)} endpoints moved to copied cones")
    return serial


def apply_choice(model, net, choice, patch, prefix, serial):
    name, pin = model.driver[net]
    master = model.netlist.insts[name][0]
    if choice[1] == "wire":
        fail(f"rectifying {net} by a plain wire from {choice[2]} is not supported")
    vt = vt_suffix(master)
    if choice[1] == "INVx1":
        new_master = f"INVx1_ASAP7_75t_{vt}"
        inputs = {"A": choice[2]}
    else:
        new_master = f"{choice[1]}_ASAP7_75t_{vt}"
        inputs = dict(zip(TWO_INPUT_PINS[choice[1]], choice[2:]))
    output_pin = "Y"
    instance = f"{prefix}_{serial}"
    patch.cells.append(instance)
    patch.moves.append(net)
    patch.log.append(f"replace {name} {master} net {net}")
    patch.log.append(f"add {instance} {new_master} {output_pin} {net} " +
                     " ".join(f"{pin_name} {source}" for pin_name, source in inputs.items()))
    print(f"eco_patch: net {net} (driven by {name}, {master}) is driven by {instance} "
          f"({new_master}: {', '.join(f'{p}={s}' for p, s in inputs.items())})")
    # The model takes the new gate in place of the old driver
    old_pins = model.netlist.insts[name][1]
    del model.netlist.insts[name]
    for pin_name, source in old_pins.items():
        if pin_name.split("[")[0] in model.cells[master].inputs:
            model.loads[source] = [load for load in model.loads.get(source, []) if load[0] != name]
    model.cells.setdefault(new_master, model.cells[new_master])
    model.netlist.insts[instance] = (new_master, dict(inputs, **{output_pin: net}))
    model.driver[net] = (instance, output_pin)
    for pin_name, source in inputs.items():
        model.loads.setdefault(source, []).append((instance, pin_name))
    return serial + 1


if __name__ == "__main__":
    main()
