#!/usr/bin/env python3
# ---------------------------------------------------------------
# power_breakdown.py : sign-off power by unit and register group
# ---------------------------------------------------------------
import argparse
import json
import os
import re
import sys
import textwrap
from collections import Counter, defaultdict
from pathlib import Path

# ---------------------------------------------------------------
# Unit rules
# ---------------------------------------------------------------
# The first rule that matches places the instance. A name rule matches
# the instance name, a cell rule its master, and a role rule what the
# netlist makes of the cell. A clock cell lies on the path from a
# clock pin back to its root, and a reset or scan cell on the buffer
# tree of a reset or scan enable pin. A connect rule takes the flat
# names that synthesis and the router give. Such a cell joins the unit
# of the anchored cells that its output reaches through unplaced
# logic, by the most pins, or failing that, of those that drive it.
# Ties go to the unit listed first. Only rules marked anchor make
# their cells endpoints of that search, and the partitions end it.
RULES = [
    # level     unit                              how        pattern                                           anchor
    ("both",      "spare cells",                    "name",    r"^u_spare_\w+\.",                                True),
    ("both",      "physical-only",                  "cell",    r"^sg13g2_(fill|decap|antennanp)",                False),
    ("top",       "{0}",                            "name",    r"^(u_partition\d+)$",                            False),
    ("top",       "lane registers and delay cells", "name",    r"^(lane_delay_|u_framer_slice\d+\.lane_data\[)", True),
    ("top",       "clock trunk and hubs",           "name",    r"^(clock_|u_ring_clock_mux\.)",                  True),
    ("top",       "reset tree",                     "name",    r"^(u_reset_tree\.|u_hub\d+\.reset_n\$)",         True),
    ("partition", "clock tree and gates",           "role",    "clock",                                          False),
    ("top",       "clock trunk and hubs",           "role",    "clock",                                          False),
    ("both",      "hold and delay cells",           "cell",    r"^sg13g2_dlygate",                               False),
    ("both",      "hold and delay cells",           "name",    r"^hold\d+$",                                     False),
    ("partition", "reset network",                  "role",    "reset",                                          False),
    ("top",       "reset tree",                     "role",    "reset",                                          False),
    ("both",      "scan enable tree",               "role",    "scan",                                           False),
    ("top",       "port buffers",                   "name",    r"^u_(in|out)_",                                  True),
    ("partition", "capture and transfer",           "name",    r"^u_(capture|transfer)\.",                       True),
    ("partition", "dispatch",                       "name",    r"^u_dispatch\.",                                 True),
    ("partition", "lanes",                          "name",    r"^(g_lane\[\d+\]\.|ratio\[)",                    True),
    ("partition", "pedestal table",                 "name",    r"^u_pedestal_table\.",                           True),
    ("partition", "write merge",                    "name",    r"^u_write_merge\.",                              True),
    ("partition", "banks and read registers",       "name",    r"^u_(buffer|read_control)\.",                    True),
    ("partition", "output stage",                   "name",    r"^u_output_stage\.",                             True),
    ("top",       "clock trunk and hubs",           "name",    r"^u_hub\d+\.",                                   True),
    ("top",       "framer control and slices",      "name",    r"^u_framer_(control|slice\d+)\.",                True),
    ("top",       "sequencer and array control",    "name",    r"^u_(sequencer|array_control\d+)\.",             True),
    ("top",       "ring master",                    "name",    r"^u_ring_master\.",                              True),
    ("top",       "core port",                      "name",    r"^u_core_port\.",                                True),
    ("both",      "",                               "connect", r"^[^.]+$",                                       False),
]

LEVELS = {"roc_partition": "partition", "roc_top": "top"}
KIT_LIBERTY = "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

# sink pins of the role walks
CLOCK_OUTPUT_PORTS = re.compile(r"^clk_\w+_out(\[\d+\])?$")
RESET_PINS = re.compile(r"^(RESET_B|SET_B|rst_n)$")
SCAN_ENABLE_PINS = re.compile(r"^(SCE|scan_en)$")

# A clock mux is followed on A0, the input that test_mode low selects
# in every functional window. It counts as a gate only when its other
# data input is no clock.
CLOCK_MUX = re.compile(r"^sg13g2_mux2_")
MUX_DATA = ("A0", "A1")

# clock-gating candidates: ungated groups whose data changes at fewer
# than this share of clock edges in every window
RARE_CHANGE = 0.10
CANDIDATES = 12
TOP_CONSUMERS = 5

# sums against sign-off's figures
TOLERANCE_MW = 5e-4

GENERATOR = "scripts/power_breakdown.py"


class BreakdownError(Exception):
    pass


def fail(message):
    raise BreakdownError(message)


# ---------------------------------------------------------------
# Liberty
# ---------------------------------------------------------------
LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = defaultdict(list)
        self.children = []

    def find(self, kind):
        return [child for child in self.children if child.kind == kind]


def unquote(text):
    return text[1:-1] if len(text) >= 2 and text[0] == '"' and text[-1] == '"' else text


def parse_liberty(path):
    text = Path(path).read_text(errors="replace")
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    text = re.sub(r"\\[ \t]*\n", " ", text)
    tokens, lines = [], []
    for number, line in enumerate(text.split("\n")):
        for token in LIBERTY_TOKEN.findall(line):
            tokens.append(token)
            lines.append(number)
    position = 0
    root = Group("file", [])
    stack = [root]

    def take_args(start):
        args, depth, index = [], 1, start
        while depth:
            if index >= len(tokens):
                fail(f"{path}: unterminated parenthesis")
            token = tokens[index]
            if token == "(":
                depth += 1
            elif token == ")":
                depth -= 1
                if depth == 0:
                    break
            elif token != ",":
                args.append(unquote(token))
            index += 1
        return args, index + 1

    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            if len(stack) == 1:
                fail(f"{path}: unbalanced brace")
            stack.pop()
            position += 1
            continue
        if token == ";":
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if following == ":":
            # a simple attribute ends at its semicolon or, in some
            # libraries, at the end of its line
            end = position + 2
            while end < len(tokens) and tokens[end] not in (";", "}") and lines[end] == lines[position]:
                end += 1
            if end == position + 2:
                fail(f"{path}: attribute {token} has no value")
            stack[-1].attributes[token] = " ".join(unquote(value) for value in tokens[position + 2:end])
            position = end + (end < len(tokens) and tokens[end] == ";")
        elif following == "(":
            args, position = take_args(position + 2)
            if position < len(tokens) and tokens[position] == "{":
                group = Group(token, args)
                stack[-1].children.append(group)
                stack.append(group)
                position += 1
            else:
                stack[-1].complex[token].append(args)
        else:
            fail(f"{path}: cannot read Liberty near '{' '.join(tokens[position:position + 6])}'")
    if len(stack) != 1:
        fail(f"{path}: unbalanced brace at the end")
    libraries = root.find("library")
    if len(libraries) != 1:
        fail(f"{path}: expected one library group")
    return libraries[0]


class Cell:
    def __init__(self, group, block):
        self.name = group.args[0]
        self.block = block
        self.pins = {}
        self.buses = {}
        self.gating = "clock_gating_integrated_cell" in group.attributes
        self.sequential = bool(group.find("ff") or group.find("latch")) and not self.gating
        self.clock_gate_pin = None
        for pin in group.find("pin"):
            self.add_pin(pin.args[0], pin)
        for bus in group.find("bus"):
            self.buses[bus.args[0]] = bus.attributes.get("direction", "")
            for pin in bus.find("pin"):
                self.add_pin(pin.args[0], pin, bus.attributes.get("direction"))
        self.inputs = [name for name, pin in self.pins.items() if pin["direction"] == "input"]
        self.outputs = [name for name, pin in self.pins.items() if pin["direction"] == "output"]

    def add_pin(self, name, group, direction=None):
        attributes = group.attributes
        ranged = re.match(r"^(\w+)\[\d+:\d+\]$", name)
        if ranged:
            self.buses[ranged.group(1)] = attributes.get("direction", direction or "")
        pin = {
            "direction": attributes.get("direction", direction or ""),
            "clock": attributes.get("clock", "false") == "true",
            "function": attributes.get("function", ""),
            "capacitance": float(attributes.get("capacitance", "0") or 0),
            "power": group.find("internal_power"),
        }
        self.pins[name] = pin
        if attributes.get("clock_gate_clock_pin") == "true":
            self.clock_gate_pin = name

    def direction(self, pin):
        if pin in self.pins:
            return self.pins[pin]["direction"]
        base = pin.split("[", 1)[0]
        if base in self.buses:
            return self.buses[base]
        return ""

    @property
    def follower(self):
        """Input of a buffer, inverter or delay cell, else None."""
        if len(self.inputs) != 1 or len(self.outputs) != 1:
            return None
        function = re.sub(r"[\s()]", "", self.pins[self.outputs[0]]["function"])
        source = self.inputs[0]
        return source if function in (source, "!" + source, source + "'") else None

    @property
    def tie(self):
        return not self.inputs and len(self.outputs) == 1 and \
            self.pins[self.outputs[0]]["function"].strip() in ("0", "1")

    @property
    def data_output(self):
        """Output that carries the stored state."""
        for name in self.outputs:
            if re.sub(r"[\s()]", "", self.pins[name]["function"]) == "IQ":
                return name
        return self.outputs[0] if self.outputs else None

    @property
    def clock_input(self):
        clocks = [name for name in self.inputs if self.pins[name]["clock"]]
        return clocks[0] if len(clocks) == 1 else None


def read_cells(standard, blocks):
    """Cells of the standard-cell Liberty and of the hard blocks' own."""
    library = parse_liberty(standard)
    if "nom_voltage" not in library.attributes:
        fail(f"no nom_voltage in {standard}")
    cells = {group.args[0]: Cell(group, False) for group in library.find("cell")}
    for path in blocks:
        for group in parse_liberty(path).find("cell"):
            cells[group.args[0]] = Cell(group, True)
    return cells, float(library.attributes["nom_voltage"])


# ---------------------------------------------------------------
# Clock pin energy
# ---------------------------------------------------------------
WHEN_TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[!*&+|^()'10])")


def when_probability(expression, duty):
    """Probability that a when condition holds, the pins taken as
    independent with their duty."""
    tokens = WHEN_TOKEN.findall(expression)
    names = sorted({token for token in tokens if re.match(r"[A-Za-z_]", token)})
    total = 0.0
    for bits in range(1 << len(names)):
        values = {name: (bits >> index) & 1 for index, name in enumerate(names)}
        weight = 1.0
        for name, value in values.items():
            high = duty.get(name, 0.0)
            weight *= high if value else 1.0 - high
        if weight and evaluate_when(tokens, values):
            total += weight
    return total


def evaluate_when(tokens, values):
    position = 0

    def primary():
        nonlocal position
        token = tokens[position]
        position += 1
        if token == "!":
            result = not primary()
        elif token == "(":
            result = expression()
            position += 1
        elif token in ("0", "1"):
            result = token == "1"
        else:
            result = bool(values[token])
        while position < len(tokens) and tokens[position] == "'":
            position += 1
            result = not result
        return result

    def term():
        nonlocal position
        result = primary()
        while position < len(tokens) and tokens[position] in ("*", "&", "^"):
            operator = tokens[position]
            position += 1
            other = primary()
            result = (result != other) if operator == "^" else (result and other)
        return result

    def expression():
        nonlocal position
        result = term()
        while position < len(tokens) and tokens[position] in ("+", "|"):
            position += 1
            result = term() or result
        return result

    return expression()


def table_value(group, slew):
    index = [0.0]
    if group.complex.get("index_1"):
        index = [float(value) for value in group.complex["index_1"][0][0].split(",")]
    values = [float(value) for row in group.complex["values"][0] for value in row.split(",")]
    if len(values) == 1:
        return values[0]
    if len(index) != len(values):
        fail(f"power table of {len(values)} values on {len(index)} slews")
    if slew <= index[0]:
        return values[0]
    for low, high, first, second in zip(index, index[1:], values, values[1:]):
        if slew <= high:
            return first + (second - first) * (slew - low) / (high - low)
    return values[-1]


def clock_pin_watts(cell, pin, density, duty, slew_ns, voltage):
    """Internal power of a register's clock pin plus the switching of
    its pin capacitance, at the pin's toggle rate. Wire capacitance is
    left out."""
    energy = 0.0
    for power in cell.pins[pin]["power"]:
        if power.attributes.get("related_pin"):
            continue
        weight = when_probability(power.attributes["when"], duty) if "when" in power.attributes else 1.0
        for edge in ("rise_power", "fall_power"):
            tables = power.find(edge)
            if tables:
                energy += weight * table_value(tables[0], slew_ns) / 2.0
    energy += cell.pins[pin]["capacitance"] * voltage * voltage / 2.0
    # energies are in pJ (pF and V)
    return energy * 1e-12 * density


# ---------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------
VERILOG_TOKEN = re.compile(r"\\\S+|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|[A-Za-z_][\w$]*|\d+|[()\[\]{},.;:=]")


class Netlist:
    def __init__(self, path, top):
        text = Path(path).read_text()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        match = re.search(rf"\bmodule\s+{re.escape(top)}\b(.*?)\bendmodule\b", text, re.S)
        if not match:
            fail(f"{path}: no module {top}")
        tokens = VERILOG_TOKEN.findall(match.group(1))
        self.path = path
        self.cells = {}
        self.connections = {}
        self.inputs = set()
        self.outputs = set()
        self.buses = {}
        self.aliases = {}
        statements, current = [], []
        for token in tokens:
            if token == ";":
                statements.append(current)
                current = []
            else:
                current.append(token)
        for statement in statements[1:]:
            self.read_statement(statement)

    def read_statement(self, tokens):
        if not tokens:
            return
        head = tokens[0]
        if head in ("input", "output", "inout", "wire"):
            width, names = None, tokens[1:]
            if names and names[0] == "[":
                width = (int(names[1]), int(names[3]))
                names = names[5:]
            for name in [name for name in names if name != ","]:
                name = name.lstrip("\\")
                if width:
                    self.buses[name] = width
                bits = self.expand(name)
                if head == "input":
                    self.inputs.update(bits)
                elif head == "output":
                    self.outputs.update(bits)
            return
        if head == "assign":
            equals = tokens.index("=")
            left = self.nets_of(tokens[1:equals])
            right = self.nets_of(tokens[equals + 1:])
            if len(left) != len(right):
                fail(f"{self.path}: assign of {len(right)} bits to {len(left)}")
            for one, other in zip(left, right):
                self.aliases[one] = other
            return
        cell, name = head, tokens[1].lstrip("\\")
        if tokens[2] != "(" or tokens[-1] != ")":
            fail(f"{self.path}: cannot read the statement of {name}")
        pins = {}
        position = 3
        while position < len(tokens) - 1:
            if tokens[position] == ",":
                position += 1
                continue
            if tokens[position] != "." or tokens[position + 2] != "(":
                fail(f"{self.path}: cannot read a connection of {name}")
            pin = tokens[position + 1].lstrip("\\")
            depth, end = 1, position + 3
            while depth:
                depth += {"(": 1, ")": -1}.get(tokens[end], 0)
                end += 1
            nets = self.nets_of(tokens[position + 3:end - 1])
            if len(nets) == 1:
                pins[pin] = nets[0]
            else:
                for offset, net in enumerate(nets):
                    pins[f"{pin}[{len(nets) - 1 - offset}]"] = net
            position = end
        self.cells[name] = cell
        self.connections[name] = pins

    def expand(self, name):
        if name in self.buses:
            high, low = self.buses[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]

    def nets_of(self, tokens):
        if not tokens:
            return []
        if tokens[0] == "{":
            nets, part, depth = [], [], 0
            for token in tokens[1:-1]:
                if token == "," and depth == 0:
                    nets += self.nets_of(part)
                    part = []
                    continue
                depth += {"{": 1, "}": -1}.get(token, 0)
                part.append(token)
            return nets + self.nets_of(part)
        if re.match(r"\d+'", tokens[0]):
            digits = re.sub(r"_", "", tokens[0].split("'")[1][1:])
            width = int(tokens[0].split("'")[0])
            value = int(digits, 2 if tokens[0].split("'")[1][0] in "bB" else 16)
            return [f"1'b{(value >> bit) & 1}" for bit in reversed(range(width))]
        name = tokens[0].lstrip("\\")
        if len(tokens) == 4 and tokens[1] == "[":
            return [f"{name}[{tokens[2]}]"]
        if len(tokens) == 1:
            return self.expand(name)
        fail(f"{self.path}: cannot read the net {' '.join(tokens)}")


class Graph:
    """Drivers and loads of every net, with the cells' pin directions."""

    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.driver = {}
        self.loads = defaultdict(list)
        for name, master in netlist.cells.items():
            if master not in cells:
                fail(f"no Liberty cell {master} for {name}")
        for name in netlist.inputs:
            self.driver[self.net(name)] = ("port", name)
        for name in netlist.outputs:
            self.loads[self.net(name)].append(("port", name))
        for name, pins in netlist.connections.items():
            cell = cells[netlist.cells[name]]
            for pin, net in pins.items():
                net = self.net(net)
                direction = cell.direction(pin)
                if direction == "output":
                    if net in self.driver and not net.startswith("1'b"):
                        fail(f"net {net} has two drivers, {self.driver[net][1]} and {name}")
                    self.driver[net] = (name, pin)
                elif direction in ("input", "inout"):
                    self.loads[net].append((name, pin))
                elif direction != "internal":
                    fail(f"pin {pin} of {name} ({cell.name}) has no direction in Liberty")

    def net(self, name):
        seen = 0
        while name in self.netlist.aliases:
            name = self.netlist.aliases[name]
            seen += 1
            if seen > 1000:
                fail(f"assign loop at {name}")
        return name

    def pin_net(self, instance, pin):
        net = self.netlist.connections[instance].get(pin)
        return self.net(net) if net is not None else None

    def master(self, instance):
        return self.cells[self.netlist.cells[instance]]

    def output_nets(self, instance):
        cell = self.master(instance)
        return [self.net(net) for pin, net in self.netlist.connections[instance].items()
                if cell.direction(pin) == "output"]

    def input_nets(self, instance):
        cell = self.master(instance)
        return [self.net(net) for pin, net in self.netlist.connections[instance].items()
                if cell.direction(pin) in ("input", "inout")]


# ---------------------------------------------------------------
# Clock, reset and scan enable roles
# ---------------------------------------------------------------
class Clocks:
    """The clock path of every register, back to its root."""

    def __init__(self, graph):
        self.graph = graph
        self.cells = set()
        self.nets = set()
        self.memo = {}
        sinks = []
        for name, master in graph.netlist.cells.items():
            cell = graph.cells[master]
            if cell.sequential or cell.gating or cell.block:
                for pin in graph.netlist.connections[name]:
                    if pin in cell.pins and cell.pins[pin]["clock"]:
                        sinks.append(graph.pin_net(name, pin))
        for port in graph.netlist.outputs:
            if CLOCK_OUTPUT_PORTS.match(port):
                sinks.append(graph.net(port))
        pending = [net for net in sinks if net]
        while pending:
            net = pending.pop()
            if net in self.nets:
                continue
            self.nets.add(net)
            pending += self.sources(net)

    def sources(self, net, functional=False):
        """Nets one cell further back on a clock path; empty at a root."""
        driver = self.graph.driver.get(net)
        if not driver or driver[0] == "port":
            return []
        instance = driver[0]
        cell = self.graph.master(instance)
        if cell.sequential or cell.block or cell.tie:
            return []
        self.cells.add(instance)
        if cell.follower:
            pins = [cell.follower]
        elif cell.gating:
            pins = [cell.clock_gate_pin]
        elif CLOCK_MUX.match(cell.name):
            pins = [MUX_DATA[0]] if functional else list(MUX_DATA)
        else:
            pins = cell.inputs
        return [self.graph.pin_net(instance, pin) for pin in pins if self.graph.pin_net(instance, pin)]

    def trace(self, net):
        """(root, gates) for a clock net: the port, register or tie
        where the path starts, and the cells on it that can stop the
        clock."""
        if net in self.memo:
            return self.memo[net]
        self.memo[net] = ("loop", ())
        driver = self.graph.driver.get(net)
        if not driver:
            result = (net if net.startswith("1'b") else "undriven", ())
        elif driver[0] == "port":
            result = (driver[1], ())
        else:
            instance = driver[0]
            cell = self.graph.master(instance)
            if cell.sequential or cell.block:
                result = (instance, ())
            elif cell.tie:
                result = ("tied " + cell.pins[cell.outputs[0]]["function"].strip(), ())
            else:
                sources = self.sources(net, functional=True)
                if not sources:
                    fail(f"clock path at {instance} ({cell.name}) has no input")
                root, gates = self.trace(sources[0])
                gate = cell.gating or (not cell.follower and not CLOCK_MUX.match(cell.name))
                if CLOCK_MUX.match(cell.name):
                    other = self.graph.pin_net(instance, MUX_DATA[1])
                    gate = other not in self.nets
                result = (root, gates + ((instance,) if gate else ()))
        self.memo[net] = result
        return result


def buffer_tree(graph, pattern):
    """Buffers, inverters and delay cells that feed pins matching
    pattern of registers, clock gates and hard blocks."""
    found = set()
    pending = []
    for name, master in graph.netlist.cells.items():
        cell = graph.cells[master]
        if cell.sequential or cell.gating or cell.block:
            pending += [graph.pin_net(name, pin) for pin in graph.netlist.connections[name] if pattern.match(pin)]
    seen = set()
    while pending:
        net = pending.pop()
        if not net or net in seen:
            continue
        seen.add(net)
        driver = graph.driver.get(net)
        if not driver or driver[0] == "port":
            continue
        cell = graph.master(driver[0])
        if cell.follower:
            found.add(driver[0])
            pending.append(graph.pin_net(driver[0], cell.follower))
    return found


# ---------------------------------------------------------------
# Units
# ---------------------------------------------------------------
def level_rules(level):
    """The level's rules with their row in RULES, counted from 1."""
    rules = []
    for row, (scope, unit, how, pattern, anchor) in enumerate(RULES, 1):
        if scope in ("both", level):
            rules.append((row, unit, how, re.compile(pattern) if how != "role" else pattern, anchor))
    return rules


def unit_order(level):
    order = []
    for scope, unit, how, pattern, anchor in RULES:
        if scope in ("both", level) and unit and unit not in order:
            order.append(unit)
    return order


def place_units(level, instances, graph, roles):
    """(unit, rule row, basis) of every instance."""
    rules = level_rules(level)
    units = {}
    anchored = {}
    pending = []
    for name, master in instances.items():
        for row, unit, how, pattern, anchor in rules:
            if how == "role":
                match = name in roles[pattern]
            else:
                match = pattern.search(master if how == "cell" else name)
            if not match:
                continue
            if how == "connect":
                pending.append((name, row))
            else:
                units[name] = (unit.format(*match.groups()) if how == "name" else unit, row, how)
                if anchor:
                    anchored[name] = units[name][0]
            break
        else:
            fail(f"cannot place instance {name} ({master}): no rule takes it")

    order = unit_order(level) + sorted({unit for unit, _, _ in units.values()})
    for name, row in pending:
        if name not in graph.netlist.cells:
            fail(f"cannot place instance {name} ({instances[name]}): it is not in the netlist {graph.netlist.path}")
        basis = "loads"
        found = reach(graph, name, anchored, forward=True)
        if not found:
            basis = "drivers"
            found = reach(graph, name, anchored, forward=False)
        if not found:
            fail(f"cannot place instance {name} ({instances[name]}): its connections reach no placed cell")
        best = max(found.values())
        unit = min((unit for unit, count in found.items() if count == best), key=order.index)
        units[name] = (unit, row, basis)
    return units


def reach(graph, start, anchored, forward):
    """Pins of anchored cells that start's output reaches (forward) or
    that drive start's inputs (backward), through cells that are not
    anchored, counted by unit."""
    found = Counter()
    seen_cells = {start}
    seen_pins = set()
    pending = graph.output_nets(start) if forward else graph.input_nets(start)
    seen_nets = set()
    while pending:
        net = pending.pop()
        if net in seen_nets:
            continue
        seen_nets.add(net)
        if forward:
            endpoints = graph.loads.get(net, [])
        else:
            driver = graph.driver.get(net)
            endpoints = [driver] if driver else []
        for instance, pin in endpoints:
            if instance == "port":
                continue
            cell = graph.master(instance)
            if instance in anchored:
                if (instance, pin) not in seen_pins:
                    seen_pins.add((instance, pin))
                    found[anchored[instance]] += 1
            elif instance not in seen_cells and not cell.sequential and not cell.block:
                seen_cells.add(instance)
                pending += graph.output_nets(instance) if forward else graph.input_nets(instance)
    return found


# ---------------------------------------------------------------
# Run folders
# ---------------------------------------------------------------
ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


def tcl_unescape(text):
    return re.sub(r"\\(.)", r"\1", text)


def read_activity(path):
    """Pin name to (density, duty). The script's closing foreach block,
    which applies the table, is the only other text allowed."""
    activity = {}
    depth = 0
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if depth:
            depth += line.count("{") - line.count("}")
            continue
        if not line.strip():
            continue
        match = ACTIVITY_LINE.match(line)
        if match:
            activity[tcl_unescape(match.group(1))] = (float(match.group(2)), float(match.group(3)))
        elif line.startswith("foreach {objects setter}"):
            depth = line.count("{") - line.count("}")
        else:
            fail(f"{path}:{number}: cannot read '{line[:80]}'")
    if depth:
        fail(f"{path}: unterminated block at the end")
    if not activity:
        fail(f"{path}: no activity")
    return activity


POWER_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "workload_ns"]


def read_power(path):
    rows = {}
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t") != POWER_COLUMNS:
        fail(f"{path}: header is not {' '.join(POWER_COLUMNS)}")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(POWER_COLUMNS):
            fail(f"{path}:{number}: {len(fields)} fields")
        try:
            values = [float(value) for value in fields[2:]]
        except ValueError:
            fail(f"{path}:{number}: cannot read '{line[:80]}'")
        if fields[0] in rows:
            fail(f"{path}:{number}: instance {fields[0]} listed twice")
        rows[fields[0]] = (fields[1], values)
    if not rows:
        fail(f"{path}: no instances")
    return rows


class Run:
    def __init__(self, label, folder, netlist=None, slew_ps=None):
        self.label = label
        self.folder = Path(folder)
        report = self.folder / "report.json"
        if not report.is_file():
            fail(f"no sign-off report {report}")
        data = json.loads(report.read_text())
        self.top = data.get("top")
        self.figures = data.get("figures", {})
        missing = [name for name in FIGURES if name not in self.figures]
        if missing:
            fail(f"{report}: no figure {', '.join(missing)}")
        # A run of the power checks alone has no clock figures; the
        # level's whole run on the same layout gives the slew.
        if "clock_slew_ps" not in self.figures:
            if slew_ps is None:
                fail(f"{report}: no figure clock_slew_ps; give a whole run's report with --slew-from")
            self.figures["clock_slew_ps"] = slew_ps
        self.power = read_power(self.folder / "power" / "instances.tsv")
        self.activity = read_activity(self.folder / "activity" / "activity.tcl")
        self.netlist = Path(netlist) if netlist else self.folder / "layout" / "final.v"
        if not self.netlist.is_file():
            fail(f"no netlist {self.netlist}; give one with --netlist {label}=FILE")
        self.macro_libs = sorted((self.folder / "power").glob("macro*.lib"))

    def density(self, pin):
        if pin not in self.activity:
            fail(f"{self.folder}: no activity for pin {pin}")
        return self.activity[pin]


# ---------------------------------------------------------------
# Registers
# ---------------------------------------------------------------
SYNTHESIS_SUFFIX = re.compile(r"\$_\w+_$")
BIT_INDEX = re.compile(r"(\[\d+\])+$")


def register_name(instance):
    return BIT_INDEX.sub("", SYNTHESIS_SUFFIX.sub("", instance))


class Register:
    def __init__(self, name, cell, unit, root, gates):
        self.name = name
        self.cell = cell
        self.unit = unit
        self.root = root
        self.gates = gates


def find_registers(graph, clocks, units):
    registers = []
    for name, master in graph.netlist.cells.items():
        cell = graph.cells[master]
        if not cell.sequential:
            continue
        clock = cell.clock_input
        if not clock:
            fail(f"register {name} ({master}) has no single clock pin")
        net = graph.pin_net(name, clock)
        root, gates = clocks.trace(net) if net else ("open", ())
        if root in ("loop", "undriven", "open"):
            fail(f"clock pin of register {name} is {root}")
        registers.append(Register(name, cell, units[name][0], root, gates))
    return registers


def clocked(register):
    return not register.root.startswith(("tied", "1'b"))


# ---------------------------------------------------------------
# Figures
# ---------------------------------------------------------------
ADDITION = "macro power setting"


def unit_rows(run, units, level):
    """(unit, cells, internal, switching, leakage, total in mW, share
    of sign-off's total in %) in rule order."""
    sums = defaultdict(lambda: [0.0] * 4)
    counts = Counter()
    for name, (master, values) in run.power.items():
        unit = units[name][0]
        counts[unit] += 1
        for index, value in enumerate(values):
            sums[unit][index] += value * 1e3
    order = unit_order(level)
    total = run.figures["power_mw"]
    return [(unit, counts[unit], *sums[unit], 100.0 * sums[unit][3] / total)
            for unit in sorted(sums, key=lambda unit: (order.index(unit) if unit in order else len(order), unit))]


def check_sums(run, cells):
    """The instance table against sign-off's figures. Returns the power
    that sign-off adds for hard blocks outside the table; any other
    difference fails."""
    sums = [0.0] * 4
    blocks = 0.0
    for master, values in run.power.values():
        for index, value in enumerate(values):
            sums[index] += value * 1e3
        if master in cells and cells[master].block:
            blocks += values[3] * 1e3
    for index, figure in enumerate(["internal_power_mw", "switching_power_mw", "leakage_power_mw"]):
        if abs(sums[index] - run.figures[figure]) > TOLERANCE_MW:
            fail(f"{run.label}: instances add up to {sums[index]:.6f} mW against {figure} {run.figures[figure]:.6f}")
    addition = run.figures["power_mw"] - sums[3]
    if abs(addition) <= TOLERANCE_MW:
        return 0.0
    unexplained = addition - (run.figures["macro_power_mw"] - blocks)
    if abs(unexplained) > TOLERANCE_MW:
        fail(f"{run.label}: instances add up to {sums[3]:.6f} mW against power_mw {run.figures['power_mw']:.6f}, "
             f"and {unexplained:.6f} mW of the difference is no macro power")
    return addition


def role_sums(run, graph, clocks, units):
    """Instance power by cell role, in mW."""
    sums = Counter()
    for name, (master, values) in run.power.items():
        cell = graph.cells.get(master)
        if units[name][0] == "physical-only":
            role = "physical-only"
        elif cell and cell.block:
            role = "macro"
        elif cell and cell.sequential:
            role = "register"
        elif name in clocks.cells:
            role = "clock"
        else:
            role = "combinational"
        sums[role] += values[3] * 1e3
    return sums


class Tally:
    """Register figures of one window."""

    def __init__(self):
        self.changes = 0.0
        self.edges = 0.0
        self.clock_w = 0.0
        self.register_w = 0.0

    def add(self, other):
        self.changes += other.changes
        self.edges += other.edges
        self.clock_w += other.clock_w
        self.register_w += other.register_w

    @property
    def change_share(self):
        return self.changes / self.edges if self.edges else None


class RegisterGroup:
    def __init__(self, unit, name, runs):
        self.unit = unit
        self.name = name
        self.groups = 1
        self.bits = 0
        self.clocked = 0
        self.gated = 0
        self.roots = Counter()
        self.windows = {run.label: Tally() for run in runs}

    @property
    def gated_share(self):
        return self.gated / self.clocked if self.clocked else None


def register_groups(registers, runs, voltage):
    groups = {}
    for register in registers:
        key = (register.unit, register_name(register.name))
        group = groups.setdefault(key, RegisterGroup(*key, runs))
        group.bits += 1
        group.roots[register.root] += 1
        if not clocked(register):
            continue
        group.clocked += 1
        group.gated += bool(register.gates)
        clock = register.cell.clock_input
        output = register.cell.data_output
        for run in runs:
            tally = group.windows[run.label]
            density = run.density(f"{register.name}.{clock}")[0]
            duty = {pin: run.activity[f"{register.name}.{pin}"][1] for pin in register.cell.pins
                    if f"{register.name}.{pin}" in run.activity}
            # Each change of the output is one transition, and the
            # clock pin makes two for every rising edge.
            tally.changes += run.density(f"{register.name}.{output}")[0]
            tally.edges += density / 2.0
            tally.clock_w += clock_pin_watts(register.cell, clock, density, duty,
                                             run.figures["clock_slew_ps"] / 1000.0, voltage)
            tally.register_w += run.power[register.name][1][3]
    return list(groups.values())


def unit_summaries(groups, runs, level):
    summaries = {}
    for group in groups:
        summary = summaries.get(group.unit)
        if summary is None:
            summary = summaries[group.unit] = RegisterGroup(group.unit, "", runs)
            summary.groups = 0
        summary.groups += 1
        summary.bits += group.bits
        summary.clocked += group.clocked
        summary.gated += group.gated
        for run in runs:
            summary.windows[run.label].add(group.windows[run.label])
    order = unit_order(level)
    return [summaries[unit] for unit in sorted(summaries, key=lambda unit: (order.index(unit) if unit in order
                                                                            else len(order), unit))]


def root_summaries(registers):
    """(root, clocked pins, gated pins) of every clock root."""
    pins, gated = Counter(), Counter()
    for register in registers:
        if clocked(register):
            pins[register.root] += 1
            gated[register.root] += bool(register.gates)
    return [(root, pins[root], gated[root]) for root in sorted(pins)]


def gating_candidates(groups, runs):
    """Ungated groups that change rarely in every window, by their
    largest clock pin power."""
    candidates = []
    for group in groups:
        if not group.clocked or group.gated:
            continue
        shares = [group.windows[run.label].change_share for run in runs]
        if all(share is not None and share < RARE_CHANGE for share in shares):
            candidates.append(group)
    candidates.sort(key=lambda group: -max(tally.clock_w for tally in group.windows.values()))
    return candidates


def top_consumers(run, rows, addition):
    """The largest units and instances of a window: (kind, rank, name,
    cell, mW, share of sign-off's total in %)."""
    total = run.figures["power_mw"]
    units = [(row[0], row[5]) for row in rows] + ([(ADDITION, addition)] if addition else [])
    ranked = []
    for rank, (name, value) in enumerate(sorted(units, key=lambda item: -item[1])[:TOP_CONSUMERS], 1):
        ranked.append(("unit", rank, name, "", value, 100.0 * value / total))
    instances = sorted(run.power.items(), key=lambda item: -item[1][1][3])[:TOP_CONSUMERS]
    for rank, (name, (master, values)) in enumerate(instances, 1):
        ranked.append(("instance", rank, name, master, values[3] * 1e3, 100.0 * values[3] * 1e3 / total))
    return ranked


# ---------------------------------------------------------------
# Output
# ---------------------------------------------------------------
def sources(runs):
    return ", ".join(f"{run.label}={run.folder}" for run in runs)


def number(value, digits=4):
    if value is None:
        return "-"
    if isinstance(value, float):
        text = f"{value:.{digits}f}"
        return text[1:] if re.fullmatch(r"-0\.0*", text) else text
    return str(value)


def percent(value):
    return "-" if value is None else number(100.0 * value, 1)


def write_tsv(path, runs, columns, rows):
    with open(path, "w") as handle:
        handle.write(f"# Generated by {GENERATOR} from the sign-off runs {sources(runs)}. Do not edit.\n")
        handle.write("\t".join(columns) + "\n")
        for row in rows:
            handle.write("\t".join(number(value) for value in row) + "\n")


def rst_table(columns, rows):
    cells = [[str(value) for value in row] for row in rows]
    widths = [max([len(column)] + [len(row[index]) for row in cells]) for index, column in enumerate(columns)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(column.ljust(width) for column, width in zip(columns, widths)).rstrip(), rule]
    lines += ["  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip() for row in cells]
    return "\n".join(lines + [rule]) + "\n"


def paragraph(text):
    return textwrap.fill(" ".join(text.split()), 76) + "\n"


def heading(text, mark):
    return f"{text}\n{mark * len(text)}\n"


def literal(name):
    return f"``{name}``" if name else ""


def window_columns(runs):
    columns = []
    for run in runs:
        columns += [f"change_share_{run.label}", f"clock_pin_uw_{run.label}", f"register_uw_{run.label}"]
    return columns


def window_figures(group, runs):
    figures = []
    for run in runs:
        tally = group.windows[run.label]
        figures += [tally.change_share, tally.clock_w * 1e6, tally.register_w * 1e6]
    return figures


def write_outputs(out, top, level, runs, results, instances, units, registers, groups):
    summaries = unit_summaries(groups, runs, level)
    roots = root_summaries(registers)
    candidates = gating_candidates(groups, runs)

    rows = []
    for run in runs:
        result = results[run.label]
        rows += [(run.label, *row) for row in result["units"]]
        if result["addition"]:
            rows.append((run.label, ADDITION, 0, 0.0, 0.0, 0.0, result["addition"],
                         100.0 * result["addition"] / run.figures["power_mw"]))
        rows.append((run.label, "sign-off total", len(run.power), run.figures["internal_power_mw"],
                     run.figures["switching_power_mw"], run.figures["leakage_power_mw"], run.figures["power_mw"],
                     100.0))
    write_tsv(out / "units.tsv", runs, ["window", "unit", "cells", "internal_mw", "switching_mw", "leakage_mw",
                                       "total_mw", "share_pct"], rows)

    rows = [(name, instances[name], *units[name]) for name in sorted(instances)]
    write_tsv(out / "instances.tsv", runs, ["instance", "cell", "unit", "rule", "basis"], rows)

    rows = []
    for run in runs:
        roles = results[run.label]["roles"]
        rows += [(run.label, "cell role", role, roles.get(role, 0.0)) for role in ROLES]
        rows += [(run.label, "sign-off", figure[:-3], run.figures[figure])
                 for figure in FIGURES if figure.endswith("_mw")]
    write_tsv(out / "categories.tsv", runs, ["window", "source", "category", "power_mw"], rows)

    rows = [(group.unit, group.name, group.bits, group.clocked, group.gated_share,
             " ".join(sorted(group.roots)), *window_figures(group, runs)) for group in groups]
    write_tsv(out / "registers.tsv", runs, ["unit", "group", "bits", "clocked_bits", "gated_share", "clock_roots"]
              + window_columns(runs), rows)

    rows = [(summary.unit, summary.groups, summary.bits, summary.clocked, summary.gated_share,
             *window_figures(summary, runs)) for summary in summaries]
    write_tsv(out / "register_units.tsv", runs, ["unit", "groups", "bits", "clocked_bits", "gated_share"]
              + window_columns(runs), rows)

    write_tsv(out / "clock_roots.tsv", runs, ["root", "clocked_pins", "gated_pins"], roots)

    rows = [(group.unit, group.name, group.bits, *window_figures(group, runs)) for group in candidates]
    write_tsv(out / "gating_candidates.tsv", runs, ["unit", "group", "bits"] + window_columns(runs), rows)

    rows = [(run.label, *consumer) for run in runs for consumer in results[run.label]["consumers"]]
    write_tsv(out / "top_consumers.tsv", runs, ["window", "kind", "rank", "name", "cell", "power_mw", "share_pct"],
              rows)

    write_rst(out / "breakdown.rst", top, runs, results, registers, summaries, roots, candidates)
    return summaries, roots, candidates


def write_rst(path, top, runs, results, registers, summaries, roots, candidates):
    text = [f".. Generated by {GENERATOR} (make power-breakdown) from the sign-off runs\n"
            f".. {sources(runs)}. Do not edit.\n"]
    title = f"Power Breakdown of {top}"
    text.append(f"{'=' * len(title)}\n{title}\n{'=' * len(title)}\n")
    text.append(paragraph(
        f"The power of ``{top}`` is sign-off's, at the typical corner, over the windows "
        f"{', '.join(literal(run.label) for run in runs)}. Every leaf instance is counted in exactly one unit: "
        "by its hierarchy, by its role in the netlist (clock path, reset or scan enable tree, hold and delay cells), "
        "or, for the flat cells of synthesis and the router, with the unit of the registers that it drives."))

    for run in runs:
        result = results[run.label]
        total = run.figures["power_mw"]
        text.append(heading(f"Window {run.label}", "="))
        text.append(paragraph(f"The window lasts {run.figures['workload_ns'] / 1000.0:.1f} us. "
                              "The power of each unit is listed in the following table, in mW."))
        table = [(unit, cells, number(internal, 3), number(switching, 3), number(leakage, 4), number(power, 3),
                  number(share, 1)) for unit, cells, internal, switching, leakage, power, share in result["units"]]
        if result["addition"]:
            table.append((ADDITION, "", "", "", "", number(result["addition"], 3),
                          number(100.0 * result["addition"] / total, 1)))
        table.append(("sign-off total", len(run.power), number(run.figures["internal_power_mw"], 3),
                      number(run.figures["switching_power_mw"], 3), number(run.figures["leakage_power_mw"], 4),
                      number(total, 3), "100.0"))
        text.append(rst_table(["Unit", "Cells", "Internal", "Switching", "Leakage", "Total", "Share (%)"], table))
        if result["addition"]:
            text.append(paragraph(
                "Sign-off adds to each macro the power that the configuration sets for it (a hardened block's "
                "power of its own run, or the SRAM access energy that sign-off's weighting leaves out), which its "
                f"instance table leaves out. That power is given as the line {ADDITION!r}, and the units add up "
                "to the sign-off total with it."))

        roles = result["roles"]
        text.append(paragraph("Sign-off's own categories are given below, in mW, beside the same instances summed "
                              "by cell role."))
        pairs = [("clock", "clock"), ("sequential", "register"), ("combinational", "combinational"),
                 ("macro", "macro"), ("internal", ""), ("switching", ""), ("leakage", "")]
        table = [(category, number(run.figures[f"{category}_power_mw"], 4 if category == "leakage" else 3),
                  role, number(roles.get(role, 0.0), 3) if role else "") for category, role in pairs]
        text.append(rst_table(["Sign-off category", "Power", "Cell role", "Power"], table))

        text.append(paragraph("The five largest units and instances of the window follow."))
        table = [(kind, rank, literal(name) if kind == "instance" else name, literal(cell), number(value, 3),
                  number(share, 1)) for kind, rank, name, cell, value, share in result["consumers"]]
        text.append(rst_table(["Kind", "Rank", "Name", "Cell", "Power (mW)", "Share (%)"], table))

    text.append(heading("Register groups", "="))
    clocked_pins = sum(pins for root, pins, gated in roots)
    gated_pins = sum(gated for root, pins, gated in roots)
    tied = sum(1 for register in registers if not clocked(register))
    share = 100.0 * gated_pins / clocked_pins if clocked_pins else 0.0
    text.append(paragraph(
        f"Of the {clocked_pins} clocked register pins, {gated_pins} ({share:.1f} %) are behind a clock gate. "
        + (f"The {tied} spare registers have their clock pins tied and are not counted. " if tied else "")
        + "A pin is behind a gate when its clock path, traced back through buffers and inverters to its root, "
        "passes an integrated clock gate or a logic gate. A clock mux only selects when its other data input is "
        "a clock too, and is then followed on its A0 input, which the functional mode selects."))
    text.append(paragraph("The clock pins of each root are counted in the following table."))
    text.append(rst_table(["Root", "Clocked pins", "Gated pins"],
                          [(literal(root), pins, gated) for root, pins, gated in roots]))
    text.append(paragraph(
        "A group holds the bits of one RTL register, its name without bit index and synthesis suffix. Its "
        "change share is the share of its clock's rising edges at which the output changes. The clock pin power "
        "is the internal power that the clock pin draws by the cell's Liberty, at the pin's activity and the "
        "run's clock slew, with the switching of the pin's capacitance but not of its wire. The register power "
        "is sign-off's for the whole cell. The groups of each unit are summarized below."))
    columns = ["Unit", "Groups", "Bits", "Gated (%)"]
    for run in runs:
        columns += [f"Change {run.label} (%)", f"Clock pin {run.label} (uW)", f"Register {run.label} (uW)"]
    table = []
    for summary in summaries:
        row = [summary.unit, summary.groups, summary.bits, percent(summary.gated_share)]
        for run in runs:
            tally = summary.windows[run.label]
            row += [percent(tally.change_share), number(tally.clock_w * 1e6, 1), number(tally.register_w * 1e6, 1)]
        table.append(row)
    text.append(rst_table(columns, table))

    text.append(paragraph(
        f"The ungated groups that change at fewer than {100 * RARE_CHANGE:.0f} % of their clock edges in every "
        f"window are the candidates for clock gating. The {min(CANDIDATES, len(candidates))} with the largest clock "
        f"pin power of the {len(candidates)} are listed below."))
    columns = ["Unit", "Group", "Bits"]
    for run in runs:
        columns += [f"Change {run.label} (%)", f"Clock pin {run.label} (uW)"]
    table = []
    for group in candidates[:CANDIDATES]:
        row = [group.unit, literal(group.name), group.bits]
        for run in runs:
            tally = group.windows[run.label]
            row += [percent(tally.change_share), number(tally.clock_w * 1e6, 1)]
        table.append(row)
    text.append(rst_table(columns, table) if table else paragraph("No group qualifies."))
    Path(path).write_text("\n".join(text))


# ---------------------------------------------------------------
# Main
# ---------------------------------------------------------------
ROLES = ["register", "clock", "combinational", "macro", "physical-only"]


def labelled(values, option):
    pairs = {}
    for value in values or []:
        label, equals, path = value.partition("=")
        if not equals or not re.fullmatch(r"\w+", label):
            fail(f"{option} {value}: expected LABEL=PATH")
        if label in pairs:
            fail(f"{option}: label {label} given twice")
        pairs[label] = path
    return pairs


def main():
    parser = argparse.ArgumentParser(description="Sign-off power by unit, cell role and register group.")
    parser.add_argument("--run", action="append", required=True, metavar="LABEL=DIR",
                        help="sign-off run folder of one window, labelled")
    parser.add_argument("--netlist", action="append", metavar="LABEL=FILE",
                        help="final netlist of a run, by default DIR/layout/final.v")
    parser.add_argument("--liberty", help="standard-cell Liberty, by default the kit's typical one")
    parser.add_argument("--slew-from", help="a whole sign-off run's report.json of the same layout, for the clock slew")
    parser.add_argument("--out", required=True, help="output folder")
    args = parser.parse_args()

    slew_ps = None
    if args.slew_from:
        path = Path(args.slew_from)
        if not path.is_file():
            fail(f"no report {path}")
        slew_ps = json.loads(path.read_text()).get("figures", {}).get("clock_slew_ps")
        if not isinstance(slew_ps, (int, float)):
            fail(f"{path}: no figure clock_slew_ps")

    folders = labelled(args.run, "--run")
    netlists = labelled(args.netlist, "--netlist")
    for label in netlists:
        if label not in folders:
            fail(f"--netlist {label}: no run of that label")
    runs = [Run(label, folder, netlists.get(label), slew_ps) for label, folder in folders.items()]

    first = runs[0]
    if first.top not in LEVELS:
        fail(f"{first.folder}: level {first.top} has no unit rules")
    level = LEVELS[first.top]
    instances = {name: row[0] for name, row in first.power.items()}
    for run in runs[1:]:
        if run.top != first.top:
            fail(f"runs of two levels, {first.top} and {run.top}")
        if {name: row[0] for name, row in run.power.items()} != instances:
            fail(f"runs {first.label} and {run.label} are of different layouts")

    liberty = args.liberty or os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), KIT_LIBERTY)
    if not os.path.isfile(liberty):
        fail(f"no Liberty {liberty}")
    cells, voltage = read_cells(liberty, first.macro_libs)

    # structure
    netlist = Netlist(first.netlist, first.top)
    graph = Graph(netlist, cells)
    for name, master in netlist.cells.items():
        if instances.get(name, master) != master:
            fail(f"instance {name} is {master} in the netlist and {instances[name]} in the power table")
    clocks = Clocks(graph)
    roles = {
        "clock": clocks.cells,
        "reset": buffer_tree(graph, RESET_PINS),
        "scan": buffer_tree(graph, SCAN_ENABLE_PINS),
    }
    units = place_units(level, instances, graph, roles)
    for name, master in netlist.cells.items():
        if name not in instances:
            fail(f"netlist instance {name} ({master}) is not in {first.folder}/power/instances.tsv")
    registers = find_registers(graph, clocks, units)

    # windows
    results = {}
    for run in runs:
        addition = check_sums(run, cells)
        rows = unit_rows(run, units, level)
        results[run.label] = {
            "addition": addition,
            "units": rows,
            "roles": role_sums(run, graph, clocks, units),
            "consumers": top_consumers(run, rows, addition),
        }
    order = unit_order(level)
    groups = sorted(register_groups(registers, runs, voltage),
                    key=lambda group: (order.index(group.unit) if group.unit in order else len(order), group.name))

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    summaries, roots, candidates = write_outputs(out, first.top, level, runs, results, instances, units,
                                                 registers, groups)

    for run in runs:
        result = results[run.label]
        print(f"power_breakdown: {first.top} {run.label}: {len(result['units'])} units, "
              f"{sum(row[5] for row in result['units']):.3f} mW in instances"
              + (f" and {result['addition']:.3f} mW set for macros" if result["addition"] else "")
              + f", sign-off {run.figures['power_mw']:.3f} mW")
    clocked_pins = sum(pins for root, pins, gated in roots)
    gated_pins = sum(gated for root, pins, gated in roots)
    print(f"power_breakdown: {len(registers)} registers in {len(groups)} groups, "
          f"{gated_pins} of {clocked_pins} clocked pins behind a gate, {len(candidates)} gating candidates")
    print(f"power_breakdown: written to {out}")


if __name__ == "__main__":
    try:
        main()
    except BreakdownError as error:
        print(f"power_breakdown: FAIL: {error}", file=sys.stderr)
        sys.exit(1)
