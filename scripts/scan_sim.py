#!/usr/bin/env python3
# =============================================================================
# scan_sim.py
# Scan shift simulation through every stitched chain
# =============================================================================

import argparse
import glob
import gzip
import os
import random
import re
import subprocess
import sys
import time

SCAN_CHAINS = 8
SHIFT_PERIOD_PS = 10000
FLOP_DELAY_PS = 100
EXTRA_CYCLES = 64


class CheckError(Exception):
    pass


# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


def strip_escape(name):
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path):
        self.ports = {}
        self.port_order = []
        self.instances = []
        self.alias = {}
        self.physical = set()
        self.read(path)

    def read(self, path):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        tokens = TOKEN.findall(text)
        if tokens.count("module") != 1:
            raise CheckError(f"{path}: expected one flat module, found {tokens.count('module')}")
        position = tokens.index("module")
        self.top = strip_escape(tokens[position + 1])
        position = tokens.index(";", position) + 1

        while position < len(tokens) and tokens[position] != "endmodule":
            word = tokens[position]
            end = tokens.index(";", position)
            statement = tokens[position:end]
            position = end + 1
            if word in ("input", "output", "inout"):
                self.read_port(statement)
            elif word in ("wire", "supply0", "supply1"):
                continue
            elif word == "assign":
                equal = statement.index("=")
                left = self.read_bits(statement[1:equal])
                right = self.read_bits(statement[equal + 1:])
                if len(left) != len(right):
                    raise CheckError(f"{path}: assign of unequal widths: {' '.join(statement)}")
                for target, source in zip(left, right):
                    self.alias[target] = source
            else:
                self.read_instance(statement, path)

    def read_port(self, statement):
        direction = statement[0]
        width = None
        rest = statement[1:]
        if rest and rest[0] == "wire":
            rest = rest[1:]
        if rest and rest[0] == "[":
            msb, lsb = int(rest[1]), int(rest[3])
            width = (msb, lsb)
            rest = rest[5:]
        for name in rest:
            if name == ",":
                continue
            name = strip_escape(name)
            self.ports[name] = (direction, width)
            self.port_order.append(name)

    def read_bits(self, expression):
        # Bits of one connection, most significant first.
        bits = []
        if expression and expression[0] == "{":
            items = []
            depth = 0
            current = []
            for token in expression[1:-1]:
                if token == "," and depth == 0:
                    items.append(current)
                    current = []
                    continue
                depth += token == "["
                depth -= token == "]"
                current.append(token)
            items.append(current)
            for item in items:
                bits.extend(self.read_bits(item))
            return bits
        if not expression:
            return []
        first = expression[0]
        if "'" in first:
            size, value = first.split("'")
            base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
            number = int(value[1:].replace("_", ""), base)
            return [f"1'b{(number >> index) & 1}" for index in reversed(range(int(size)))]
        name = strip_escape(first)
        if len(expression) >= 4 and expression[1] == "[":
            if expression[3] == ":":
                msb, lsb = int(expression[2]), int(expression[4])
                step = -1 if msb >= lsb else 1
                return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
            return [f"{name}[{expression[2]}]"]
        if name in self.ports and self.ports[name][1] is not None:
            msb, lsb = self.ports[name][1]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def read_instance(self, statement, path):
        cell = strip_escape(statement[0])
        name = strip_escape(statement[1])
        if statement[2] != "(":
            raise CheckError(f"{path}: cannot read the statement {' '.join(statement[:6])}")
        pins = {}
        position = 3
        while position < len(statement) - 1:
            if statement[position] == ",":
                position += 1
                continue
            if statement[position] != ".":
                raise CheckError(f"{path}: {name} uses ordered connections")
            pin = statement[position + 1]
            depth = 0
            start = position + 3
            position = start
            while True:
                token = statement[position]
                if token == "(":
                    depth += 1
                if token == ")":
                    if depth == 0:
                        break
                    depth -= 1
                position += 1
            bits = self.read_bits(statement[start:position])
            pins[pin] = bits[0] if len(bits) == 1 else (bits or None)
            position += 1
        if pins:
            self.instances.append((cell, name, pins))
        else:
            self.physical.add(cell)

    def resolve(self, net):
        seen = 0
        while net in self.alias:
            net = self.alias[net]
            seen += 1
            if seen > 64:
                raise CheckError(f"assign loop at {net}")
        return net


# -----------------------------------------------------------------------------
# Liberty
# -----------------------------------------------------------------------------

VT_OF_SUFFIX = {"L": "LVT", "R": "RVT", "SL": "SLVT"}


def group_body(text, start):
    opening = text.index("{", start)
    depth = 0
    for position in range(opening, len(text)):
        character = text[position]
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
            if depth == 0:
                return text[opening + 1:position]
    raise CheckError("unbalanced Liberty group")


def top_groups(body, kind):
    # Groups of one kind at the first level of body, as (names, text).
    found = []
    depth = 0
    position = 0
    pattern = re.compile(r"\b" + kind + r"\s*\(([^)]*)\)\s*\{")
    while position < len(body):
        match = pattern.search(body, position)
        if not match:
            break
        depth = body.count("{", 0, match.start()) - body.count("}", 0, match.start())
        inner = group_body(body, match.start())
        if depth == 0:
            found.append((match.group(1).replace('"', "").strip(), inner))
        position = match.start() + len(inner) + 2
    return found


def attribute(body, name):
    match = re.search(r"\b" + name + r"\s*:\s*(\"[^\"]*\"|[^;\s]+)\s*;", body)
    return match.group(1).strip('"') if match else None


class Cell:
    def __init__(self, name, body):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.state = None
        self.gate = attribute(body, "clock_gating_integrated_cell")
        for pin_names, pin_body in top_groups(body, "pin"):
            direction = attribute(pin_body, "direction")
            for pin in pin_names.split(","):
                pin = pin.strip()
                if direction == "input":
                    self.inputs.append(pin)
                elif direction == "output":
                    function = attribute(pin_body, "function") or attribute(pin_body, "state_function")
                    self.outputs[pin] = function
        for names, group in top_groups(body, "ff"):
            if attribute(group, "clear") or attribute(group, "preset"):
                raise CheckError(f"{name}: flops with clear or preset are not modelled")
            self.state = ("ff", [part.strip() for part in names.split(",")],
                          attribute(group, "clocked_on"), attribute(group, "next_state"))
        for names, group in top_groups(body, "latch"):
            if attribute(group, "clear") or attribute(group, "preset"):
                raise CheckError(f"{name}: latches with clear or preset are not modelled")
            self.state = ("latch", [part.strip() for part in names.split(",")],
                          attribute(group, "enable"), attribute(group, "data_in"))


def read_liberty(lib_dir, cell_names, corner):
    wanted = {}
    for name in cell_names:
        match = re.search(r"_ASAP7_75t_(L|R|SL)$", name)
        if not match:
            raise CheckError(f"no Liberty flavour for cell {name}")
        wanted.setdefault(VT_OF_SUFFIX[match.group(1)], set()).add(name)

    cells = {}
    for vt, names in wanted.items():
        for path in sorted(glob.glob(os.path.join(lib_dir, f"asap7sc7p5t_*_{vt}_{corner}_nldm_*.lib*"))):
            if "FAKE" in path:
                continue
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as handle:
                text = handle.read()
            for match in re.finditer(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", text):
                if match.group(1) in names and match.group(1) not in cells:
                    cells[match.group(1)] = Cell(match.group(1), group_body(text, match.start()))
    missing = sorted(set(cell_names) - set(cells))
    if missing:
        raise CheckError(f"no Liberty cell for {', '.join(missing)}")
    return cells


class Expression:
    # Liberty precedence, highest first: !, ^, * or &, + or |.
    def __init__(self, function, names):
        self.function = function
        self.names = names
        self.tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|\S", function)
        self.position = 0
        self.tree = self.parse_or()
        if self.position != len(self.tokens):
            raise CheckError(f"cannot read the Liberty function '{function}'")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def parse_or(self):
        tree = self.parse_and()
        while self.peek() in ("+", "|"):
            self.take()
            tree = ("|", tree, self.parse_and())
        return tree

    def parse_and(self):
        tree = self.parse_xor()
        while True:
            token = self.peek()
            if token in ("*", "&"):
                self.take()
                tree = ("&", tree, self.parse_xor())
            elif token is not None and token not in ("+", "|", ")", "^"):
                raise CheckError(f"implicit AND in the Liberty function '{self.function}'")
            else:
                return tree

    def parse_xor(self):
        tree = self.parse_unary()
        while self.peek() == "^":
            self.take()
            tree = ("^", tree, self.parse_unary())
        return tree

    def parse_unary(self):
        token = self.take()
        if token == "!":
            return ("~", self.parse_unary())
        if token == "(":
            tree = self.parse_or()
            if self.take() != ")":
                raise CheckError(f"unbalanced Liberty function '{self.function}'")
            return tree
        if token in ("0", "1"):
            return ("const", int(token))
        if token in self.names:
            return ("name", token)
        raise CheckError(f"unknown name {token} in the Liberty function '{self.function}'")

    def verilog(self, tree=None):
        tree = self.tree if tree is None else tree
        if tree[0] == "const":
            return f"1'b{tree[1]}"
        if tree[0] == "name":
            return tree[1]
        if tree[0] == "~":
            return f"~{self.verilog(tree[1])}"
        return f"({self.verilog(tree[1])} {tree[0]} {self.verilog(tree[2])})"

    def value(self, values, tree=None):
        tree = self.tree if tree is None else tree
        if tree[0] == "const":
            return tree[1]
        if tree[0] == "name":
            return values[tree[1]]
        if tree[0] == "~":
            return 1 - self.value(values, tree[1])
        left = self.value(values, tree[1])
        right = self.value(values, tree[2])
        return {"|": left | right, "&": left & right, "^": left ^ right}[tree[0]]


def verilog_expression(function, names):
    return Expression(function, names).verilog()


def python_value(function, values):
    return Expression(function, set(values)).value(values)


# -----------------------------------------------------------------------------
# Cell models
# -----------------------------------------------------------------------------

# Flops switch FLOP_DELAY_PS after the edge and everything else in zero time, so
# a flop behind a deeper clock path never samples data launched on the same edge.
def cell_model(cell):
    ports = cell.inputs + list(cell.outputs)
    lines = [f"module {cell.name} ({', '.join(ports)});"]
    for pin in cell.inputs:
        lines.append(f"  input {pin};")
    for pin in cell.outputs:
        lines.append(f"  output {pin};")

    if cell.gate is not None:
        if cell.gate not in ("latch_posedge_precontrol", "latch_posedge"):
            raise CheckError(f"{cell.name}: clock gate style {cell.gate} is not modelled")
        enable = "ENA | SE" if cell.gate == "latch_posedge_precontrol" else "ENA"
        lines.append("  reg IQ;")
        lines.append("  always @(CLK or ENA" + (" or SE" if "SE" in enable else "") + ")")
        lines.append(f"    if (!CLK) IQ <= {enable};")
        (gated,) = cell.outputs
        lines.append(f"  assign {gated} = CLK & IQ;")
        lines.append("endmodule")
        return "\n".join(lines)

    names = set(cell.inputs)
    if cell.state:
        kind, (state, state_bar), control, data = cell.state
        names |= {state, state_bar}
        lines.append(f"  reg {state};")
        lines.append(f"  wire {state_bar} = ~{state};")
        control_expression = verilog_expression(control, set(cell.inputs))
        data_expression = verilog_expression(data, set(cell.inputs))
        if kind == "ff":
            lines.append(f"  wire clock_edge = {control_expression};")
            lines.append(f"  always @(posedge clock_edge) {state} <= #{FLOP_DELAY_PS} {data_expression};")
        else:
            lines.append(f"  wire open = {control_expression};")
            lines.append(f"  wire data = {data_expression};")
            lines.append(f"  always @(open or data) if (open) {state} <= data;")
    for pin, function in cell.outputs.items():
        if function is None:
            raise CheckError(f"{cell.name}.{pin} has no function")
        lines.append(f"  assign {pin} = {verilog_expression(function, names)};")
    lines.append("endmodule")
    return "\n".join(lines)


# The kit ships behavioural models for RVT only. The other flavours share the
# function, so their modules are copies renamed to the flavour's suffix.
def write_kit_models(netlist, kit_dir, macros, path):
    wanted = {}
    for cell in sorted({cell for cell, _, _ in netlist.instances} - macros):
        match = re.match(r"(.+_ASAP7_75t_)(L|R|SL)$", cell)
        if not match:
            raise CheckError(f"no kit model for cell {cell}")
        wanted.setdefault(match.group(1) + "R", []).append(cell)

    modules = {}
    primitives = {}
    for kit_file in sorted(glob.glob(os.path.join(kit_dir, "asap7sc7p5t_*.v"))):
        text = open(kit_file).read()
        for match in re.finditer(r"^primitive (\w+).*?^endprimitive", text, re.S | re.M):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^module (\w+).*?^endmodule", text, re.S | re.M):
            modules.setdefault(match.group(1), match.group(0))
    missing = sorted(name for name in wanted if name not in modules)
    if missing:
        raise CheckError(f"no kit model for {', '.join(missing)}")

    with open(path, "w") as handle:
        handle.write("// Generated by scripts/scan_sim.py from the kit behavioural models\n")
        handle.write("`timescale 1ns / 10ps\n")
        for text in primitives.values():
            handle.write(text + "\n\n")
        for cell in sorted(netlist.physical):
            handle.write(f"module {cell};\nendmodule\n\n")
        for kit_name, cells in wanted.items():
            for cell in cells:
                handle.write("`celldefine\n")
                handle.write(modules[kit_name].replace(kit_name, cell, 1) + "\n")
                handle.write("`endcelldefine\n\n")
    print(f"scan_sim: kit models of {sum(len(cells) for cells in wanted.values())} cell types in {path}")


# -----------------------------------------------------------------------------
# Chain trace
# -----------------------------------------------------------------------------

class Chains:
    def __init__(self, netlist, cells, macros):
        self.netlist = netlist
        self.cells = cells
        self.loads = {}
        self.drives = {}
        self.scan_flops = set()
        for cell_name, name, pins in netlist.instances:
            if cell_name in macros:
                continue
            cell = cells[cell_name]
            for pin, net in pins.items():
                if isinstance(net, list):
                    raise CheckError(f"{name}.{pin} is wider than one bit")
                if net is None or net.startswith("1'b"):
                    continue
                net = netlist.resolve(net)
                if pin in cell.outputs:
                    self.drives[(name, pin)] = net
                else:
                    self.loads.setdefault(net, []).append((name, pin))
            if cell.state and cell.state[0] == "ff" and "SI" in cell.inputs and "SE" in cell.inputs:
                self.scan_flops.add(name)
        self.by_name = {name: (cell_name, pins) for cell_name, name, pins in netlist.instances}
        self.output_ports = {}
        for port in netlist.port_order:
            direction, _ = netlist.ports[port]
            if direction == "output":
                for bit in netlist.read_bits([port]):
                    self.output_ports.setdefault(netlist.resolve(bit), []).append(bit)

    def inversion(self, cell):
        # Polarity from input pin to output, with SE held at 1 for a scan flop.
        (output, function) = next(iter(cell.outputs.items()))
        if cell.state and cell.state[0] == "ff":
            _, (state, state_bar), _, data = cell.state
            values = {pin: 0 for pin in cell.inputs}
            values.update(SE=1, SI=1)
            stored = python_value(data, values)
            return python_value(function, {**values, state: stored, state_bar: 1 - stored}) == 0
        if cell.state:
            _, (state, state_bar), _, _ = cell.state
            return python_value(function, {state: 1, state_bar: 0}) == 0
        (pin,) = cell.inputs
        return python_value(function, {pin: 1}) == 0

    def pass_through(self, cell_name, pin):
        # A buffer, an inverter or a latch data pin passes the scan bit on.
        cell = self.cells[cell_name]
        if len(cell.outputs) != 1 or cell.gate:
            return False
        if cell.state and cell.state[0] == "latch":
            return pin == cell.state[3]
        if cell.state:
            return False
        function = next(iter(cell.outputs.values()))
        return len(cell.inputs) == 1 and function.replace("!", "").replace(" ", "") == pin

    def next_stops(self, net):
        stops = []
        pending = [(net, 0, 0)]
        visited = set()
        while pending:
            current, parity, latches = pending.pop()
            if current in visited:
                continue
            visited.add(current)
            for port in self.output_ports.get(current, []):
                stops.append(("port", port, parity, latches))
            for name, pin in self.loads.get(current, []):
                cell_name, _ = self.by_name[name]
                if name in self.scan_flops and pin == "SI":
                    stops.append(("flop", name, parity, latches))
                elif self.pass_through(cell_name, pin):
                    cell = self.cells[cell_name]
                    output = next(iter(cell.outputs))
                    is_latch = bool(cell.state)
                    pending.append((self.drives[(name, output)],
                                    parity ^ self.inversion(cell), latches + is_latch))
        return stops

    def trace(self, chain, scan_in_bit, scan_out_bit):
        net = self.netlist.resolve(scan_in_bit)
        members = []
        parity = 0
        latches = 0
        while True:
            stops = self.next_stops(net)
            scan_stops = [stop for stop in stops if stop[0] == "flop" or stop[1].startswith("scan_out")]
            if len(scan_stops) != 1:
                where = members[-1] if members else scan_in_bit
                found = ", ".join(stop[1] for stop in scan_stops) or "nothing"
                raise CheckError(f"chain {chain}: after {where} the scan path reaches {found}")
            kind, name, path_parity, path_latches = scan_stops[0]
            parity ^= path_parity
            latches += path_latches
            if kind == "port":
                if name != scan_out_bit:
                    raise CheckError(f"chain {chain}: ends at {name}, not {scan_out_bit}")
                return members, parity, latches
            if name in members:
                raise CheckError(f"chain {chain}: loops back to {name}")
            members.append(name)
            cell_name, pins = self.by_name[name]
            cell = self.cells[cell_name]
            parity ^= self.inversion(cell)
            output = next(iter(cell.outputs))
            if (name, output) not in self.drives:
                raise CheckError(f"chain {chain}: {name}.{output} is not connected")
            net = self.drives[(name, output)]


# -----------------------------------------------------------------------------
# Testbench
# -----------------------------------------------------------------------------

def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} "


# A bus may stand as one vector port or, after some writers, as one port a bit.
def port_bit(netlist, port, index):
    if port in netlist.ports and netlist.ports[port][1] is not None:
        return f"{port}[{index}]"
    if f"{port}[{index}]" in netlist.ports:
        return verilog_name(f"{port}[{index}]")
    raise CheckError(f"the netlist has no port {port}[{index}]")


def testbench(netlist, chains, cycles, patterns):
    lines = [
        "// Generated by scripts/scan_sim.py",
        "`timescale 1ps / 1ps",
        "module scan_sim_tb;",
    ]
    connections = []
    for port in netlist.port_order:
        direction, width = netlist.ports[port]
        declaration = f"[{width[0]}:{width[1]}] " if width else ""
        kind = "reg" if direction == "input" else "wire"
        name = verilog_name(port)
        lines.append(f"  {kind} {declaration}{name};")
        connections.append(f".{name}({name})")
    lines.append(f"  {netlist.top} dut ({', '.join(connections)});")
    lines.append(f"  reg [{cycles - 1}:0] pattern [0:{SCAN_CHAINS - 1}];")
    lines.append(f"  reg [{cycles - 1}:0] observed [0:{SCAN_CHAINS - 1}];")
    lines.append("  integer cycle, failures;")
    lines.append("  initial begin")
    for port in netlist.port_order:
        if netlist.ports[port][0] == "input":
            value = "1'b1" if port == "scan_en" else "0"
            lines.append(f"    {verilog_name(port)} = {value};")
    for chain, pattern in enumerate(patterns):
        lines.append(f"    pattern[{chain}] = {cycles}'h{pattern:x};")
    clocks = [port for port in ("core_clk", "cfg_clk") if port in netlist.ports]
    quarter = SHIFT_PERIOD_PS // 4
    lines += [
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
    ]
    lines += [f"      {port_bit(netlist, 'scan_in', chain)} = pattern[{chain}][cycle];"
              for chain in range(SCAN_CHAINS)]
    lines += [
        f"      #{quarter};",
        "      " + " ".join(f"{clock} = 1'b1;" for clock in clocks),
        f"      #{2 * quarter};",
        "      " + " ".join(f"{clock} = 1'b0;" for clock in clocks),
        f"      #{quarter};",
    ]
    lines += [f"      observed[{chain}][cycle] = {port_bit(netlist, 'scan_out', chain)};"
              for chain in range(SCAN_CHAINS)]
    lines += [
        "    end",
        "    failures = 0;",
    ]
    for chain, (length, parity) in enumerate(chains):
        lines += [
            f"    for (cycle = {length - 1}; cycle < {cycles}; cycle = cycle + 1)",
            f"      if (observed[{chain}][cycle] !== (pattern[{chain}][cycle - {length - 1}] ^ 1'b{parity})) begin",
            "        if (failures < 40)",
            f"          $display(\"SCAN_SIM chain {chain} cycle %0d: scan_out %b, expected %b\", cycle,"
            f" observed[{chain}][cycle], pattern[{chain}][cycle - {length - 1}] ^ 1'b{parity});",
            "        failures = failures + 1;",
            "      end",
        ]
    lines += [
        "    $display(\"SCAN_SIM DONE %0d mismatches\", failures);",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def stitch_lengths(path):
    lengths = {}
    for line in open(path):
        match = re.search(r"scan: chain (\d+)\s+(\d+) flops", line)
        if match:
            lengths[int(match.group(1))] = int(match.group(2))
    if len(lengths) != SCAN_CHAINS:
        raise CheckError(f"{path}: {len(lengths)} chain lines, expected {SCAN_CHAINS}")
    return lengths


def run(arguments):
    os.makedirs(arguments.work, exist_ok=True)
    netlist = Netlist(arguments.netlist)
    macros = {os.path.splitext(os.path.basename(path))[0] for path in arguments.model}
    if arguments.kit_models:
        write_kit_models(netlist, arguments.kit_models, macros, os.path.join(arguments.work, "kit_models.v"))
        return
    used = sorted({cell for cell, _, _ in netlist.instances} - macros)
    if not arguments.lib_dir:
        raise CheckError("the scan simulation needs --lib-dir")
    cells = read_liberty(arguments.lib_dir, used, arguments.corner)
    print(f"scan_sim: {len(netlist.instances)} instances of {len(used)} cell types in {arguments.netlist}")

    # Chains
    tracer = Chains(netlist, cells, macros)
    traced = []
    on_chain = set()
    for chain in range(SCAN_CHAINS):
        members, parity, latches = tracer.trace(chain, f"scan_in[{chain}]", f"scan_out[{chain}]")
        on_chain.update(members)
        traced.append((len(members), int(parity)))
        polarity = "inverting" if parity else "non-inverting"
        print(f"scan_sim: chain {chain}  {len(members):5d} flops  {latches} lockup latches  {polarity}")
    off_chain = sorted(tracer.scan_flops - on_chain)
    plain = [name for cell, name, _ in netlist.instances
             if cell not in macros and cells[cell].state and cells[cell].state[0] == "ff"
             and name not in tracer.scan_flops]
    if off_chain or plain:
        raise CheckError(f"{len(off_chain)} scan flops and {len(plain)} plain flops are on no chain "
                         f"(first: {(off_chain + plain)[0]})")
    if arguments.stitch_log:
        expected = stitch_lengths(arguments.stitch_log)
        for chain, (length, _) in enumerate(traced):
            if expected[chain] != length:
                raise CheckError(f"chain {chain}: {length} flops traced, {expected[chain]} in the stitching log")

    # Models and bench
    models = os.path.join(arguments.work, "cell_models.v")
    with open(models, "w") as handle:
        handle.write("// Generated by scripts/scan_sim.py from the kit Liberty\n`timescale 1ps / 1ps\n")
        for name in used:
            handle.write(cell_model(cells[name]) + "\n\n")
        for name in sorted(netlist.physical):
            handle.write(f"module {name};\nendmodule\n\n")
    cycles = max(length for length, _ in traced) + EXTRA_CYCLES
    generator = random.Random(arguments.seed)
    patterns = [generator.getrandbits(cycles) for _ in range(SCAN_CHAINS)]
    bench = os.path.join(arguments.work, "scan_sim_tb.v")
    with open(bench, "w") as handle:
        handle.write(testbench(netlist, traced, cycles, patterns))

    # Simulation
    binary = os.path.join(arguments.work, "scan_sim.vvp")
    compile_command = ["iverilog", "-g2012", "-o", binary, "-s", "scan_sim_tb", bench, models,
                       arguments.netlist] + arguments.model
    start = time.time()
    result = subprocess.run(compile_command, capture_output=True, text=True)
    if result.returncode != 0:
        raise CheckError("iverilog failed:\n" + result.stderr[-3000:])
    compiled = time.time()
    result = subprocess.run(["vvp", "-n", binary], capture_output=True, text=True)
    finished = time.time()
    with open(os.path.join(arguments.work, "scan_sim.log"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    print(f"scan_sim: {cycles} shift cycles, compile {compiled - start:.0f} s, run {finished - compiled:.0f} s")
    for line in result.stdout.splitlines():
        if line.startswith("SCAN_SIM chain"):
            print(line)
    done = re.search(r"SCAN_SIM DONE (\d+) mismatches", result.stdout)
    if result.returncode != 0 or not done:
        raise CheckError("the simulation did not finish:\n" + (result.stdout + result.stderr)[-3000:])
    if int(done.group(1)):
        raise CheckError(f"{done.group(1)} scan_out samples differ from the shifted pattern")
    print(f"scan_sim: PASS {SCAN_CHAINS} chains, {sum(length for length, _ in traced)} flops")


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--lib-dir", help="kit Liberty folder")
    parser.add_argument("--corner", default="TT")
    parser.add_argument("--model", action="append", default=[], help="simulation model of a macro")
    parser.add_argument("--stitch-log", help="log whose 'scan: chain' lines give the expected lengths")
    parser.add_argument("--work", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--kit-models", metavar="DIR",
                        help="only write the kit models of the netlist's cells from DIR and stop")
    arguments = parser.parse_args()
    try:
        run(arguments)
    except CheckError as error:
        print(f"scan_sim: FAIL {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
