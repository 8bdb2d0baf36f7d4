#!/usr/bin/env python3
# ---------------------------------------------------------------
# sdf_models.py : fit sta's SDF to the kit's simulation models
# ---------------------------------------------------------------
import argparse
import re
import sys
from collections import Counter, defaultdict
from decimal import Decimal
from pathlib import Path

# ===============================================================
# SDF as sta writes it
# ===============================================================
NAME = r"(?:[^\s()\\]|\\.)+"
NUMBER = r"-?\d+(?:\.\d*)?"
VALUE = rf"\((?:{NUMBER}::{NUMBER}|{NUMBER}:{NUMBER}:{NUMBER}|{NUMBER}|)\)"
EDGE = r"(?:posedge|negedge)"
CONDITION = r"[^()]+|\([^()]+\)"

HEADER_LINE = re.compile(r"^ \((SDFVERSION|DESIGN|DATE|VENDOR|PROGRAM|VERSION|DIVIDER|VOLTAGE|PROCESS|TEMPERATURE|TIMESCALE) (.+)\)$")
HEADER_VALUES = {
    "SDFVERSION": r'"[^"]*"', "DESIGN": r'"[^"]*"', "DATE": r'"[^"]*"', "VENDOR": r'"[^"]*"',
    "PROGRAM": r'"[^"]*"', "VERSION": r'"[^"]*"', "PROCESS": r'"[^"]*"', "DIVIDER": r"[/.]",
    "VOLTAGE": rf"{NUMBER}(?::(?:{NUMBER})?:{NUMBER})?", "TEMPERATURE": rf"{NUMBER}(?::(?:{NUMBER})?:{NUMBER})?",
    "TIMESCALE": r"1(?:0|00)?(?:s|ms|us|ns|ps|fs)",
}
STRUCTURE = {
    "(DELAYFILE": ("top", "file"),
    " (CELL": ("file", "cell"),
    "  (DELAY": ("cell", "delay"),
    "   (ABSOLUTE": ("delay", "absolute"),
    "  (TIMINGCHECK": ("cell", "checks"),
}
CLOSERS = {"   )": "absolute", "  )": ("delay", "checks"), " )": "cell", ")": "file"}
CELLTYPE_LINE = re.compile(rf'^  \(CELLTYPE "({NAME})"\)$')
INSTANCE_LINE = re.compile(rf"^  \(INSTANCE(?: ({NAME}))?\)$")
DELAY_LINE = re.compile(rf"^    \((INTERCONNECT|IOPATH) ({NAME}) ({NAME}) ({VALUE})(?: ({VALUE}))?\)$")
COND_LINE = re.compile(rf"^    \(COND ({CONDITION})$")
COND_PATH_LINE = re.compile(rf"^     \(IOPATH ({NAME}) ({NAME}) ({VALUE})(?: ({VALUE}))?\)\)$")
SPEC = rf"\((?:COND ({CONDITION}) \(({EDGE}) ({NAME})\)|({EDGE}) ({NAME}))\)"
PAIR_CHECK_LINE = re.compile(rf"^    \((SETUP|HOLD|RECOVERY|REMOVAL) {SPEC} {SPEC} ({VALUE})\)$")
WIDTH_LINE = re.compile(rf"^    \((WIDTH) {SPEC} ({VALUE})\)$")
CONDITION_WORD = re.compile(r"\s*(1'b[01]|\w+(?:\[\d+\])?|==|!=|&&|\|\||!|~|\(|\))")


class SdfError(Exception):
    pass


def check_condition(text, where):
    position = 0
    depth = 0
    while position < len(text):
        match = CONDITION_WORD.match(text, position)
        if not match:
            raise SdfError(f"{where}: condition '{text}' does not parse")
        depth += {"(": 1, ")": -1}.get(match.group(1), 0)
        if depth < 0:
            raise SdfError(f"{where}: condition '{text}' does not parse")
        position = match.end()
    if depth != 0:
        raise SdfError(f"{where}: condition '{text}' does not parse")
    return text


def spec(groups, where):
    condition, edge, pin, bare_edge, bare_pin = groups
    if edge is None:
        return (None, bare_edge, bare_pin)
    return (check_condition(condition, where), edge, pin)


def render_spec(item):
    condition, edge, pin = item
    if condition is None:
        return f"({edge} {pin})"
    return f"(COND {condition} ({edge} {pin}))"


class Entry:
    def __init__(self, kind, text, **fields):
        self.kind = kind
        self.text = text
        self.__dict__.update(fields)

    def render(self):
        if self.kind in ("INTERCONNECT", "IOPATH") and self.condition is None:
            return f"    ({self.kind} {self.source} {self.sink} {' '.join(self.values)})"
        if self.kind == "IOPATH":
            return f"    (COND {self.condition}\n     (IOPATH {self.source} {self.sink} {' '.join(self.values)}))"
        if self.kind == "WIDTH":
            return f"    (WIDTH {render_spec(self.reference)} {self.values[0]})"
        return f"    ({self.kind} {render_spec(self.data)} {render_spec(self.reference)} {self.values[0]})"


class Cell:
    def __init__(self, celltype, instance, lines, line_number):
        self.celltype = celltype
        self.instance = instance
        self.lines = lines
        self.line_number = line_number

    def entries(self):
        return [line for line in self.lines if isinstance(line, Entry)]


def read_sdf(path):
    """Header lines, cells and design name of an SDF, every line checked."""
    header = []
    cells = []
    stack = ["top"]
    cell = None
    pending = None
    design = None
    timescale = None
    divider = None
    with open(path) as channel:
        for number, raw in enumerate(channel, 1):
            line = raw.rstrip("\n")
            where = f"{path}:{number}"
            state = stack[-1]
            if pending is not None:
                match = COND_PATH_LINE.match(line)
                if not match:
                    raise SdfError(f"{where}: a COND is not followed by an IOPATH: {line.strip()}")
                source, sink, first, second = match.groups()
                values = [first] if second is None else [first, second]
                cell.lines.append(Entry("IOPATH", pending[1] + "\n" + line, condition=pending[0],
                                        source=source, sink=sink, values=values))
                pending = None
                continue
            if line in STRUCTURE:
                parent, child = STRUCTURE[line]
                if state != parent:
                    raise SdfError(f"{where}: {line.strip()} is out of place")
                stack.append(child)
                if child == "cell":
                    cell = Cell(None, None, [], number)
                elif cell is not None:
                    cell.lines.append(line)
                if child == "file":
                    header.append(line)
                continue
            if line in CLOSERS:
                expected = CLOSERS[line]
                if state not in (expected if isinstance(expected, tuple) else (expected,)):
                    raise SdfError(f"{where}: closing parenthesis out of place")
                stack.pop()
                if state == "cell":
                    if cell.celltype is None or cell.instance is None:
                        raise SdfError(f"{where}: cell without CELLTYPE or INSTANCE")
                    cells.append(cell)
                    cell = None
                elif state == "file":
                    header.append(line)
                else:
                    cell.lines.append(line)
                continue

            if state == "file":
                match = HEADER_LINE.match(line)
                if not match or cells or not re.fullmatch(HEADER_VALUES[match.group(1)], match.group(2)):
                    raise SdfError(f"{where}: unknown header entry: {line.strip()}")
                if match.group(1) == "DESIGN":
                    design = match.group(2).strip('"')
                if match.group(1) == "TIMESCALE":
                    timescale = match.group(2)
                if match.group(1) == "DIVIDER":
                    divider = match.group(2)
                header.append(line)
            elif state == "cell":
                match = CELLTYPE_LINE.match(line)
                if match and cell.celltype is None and not cell.lines:
                    cell.celltype = match.group(1)
                    continue
                match = INSTANCE_LINE.match(line)
                if match and cell.celltype is not None and cell.instance is None:
                    cell.instance = match.group(1) or ""
                    if "*" in cell.instance:
                        raise SdfError(f"{where}: wildcard instance {cell.instance}")
                    continue
                raise SdfError(f"{where}: unknown cell entry: {line.strip()}")
            elif state == "absolute":
                match = DELAY_LINE.match(line)
                if match:
                    kind, source, sink, first, second = match.groups()
                    values = [first] if second is None else [first, second]
                    cell.lines.append(Entry(kind, line, condition=None, source=source, sink=sink, values=values))
                    continue
                match = COND_LINE.match(line)
                if match:
                    pending = (check_condition(match.group(1), where), line)
                    continue
                raise SdfError(f"{where}: unknown delay entry: {line.strip()}")
            elif state == "checks":
                match = PAIR_CHECK_LINE.match(line)
                if match:
                    groups = match.groups()
                    cell.lines.append(Entry(groups[0], line, data=spec(groups[1:6], where),
                                            reference=spec(groups[6:11], where), values=[groups[11]]))
                    continue
                match = WIDTH_LINE.match(line)
                if match:
                    groups = match.groups()
                    cell.lines.append(Entry("WIDTH", line, data=None, reference=spec(groups[1:6], where),
                                            values=[groups[6]]))
                    continue
                raise SdfError(f"{where}: unknown timing check: {line.strip()}")
            else:
                raise SdfError(f"{where}: unknown construct: {line.strip()}")
    if stack != ["top"] or pending is not None:
        raise SdfError(f"{path}: the file ends inside a construct")
    if design is None or timescale is None or divider is None:
        raise SdfError(f"{path}: no DESIGN, DIVIDER or TIMESCALE in the header")
    return header, cells, design, divider, timescale


def write_sdf(path, header, cells):
    with open(path, "w") as channel:
        channel.write("\n".join(header[:-1]) + "\n")
        for cell in cells:
            channel.write(" (CELL\n")
            channel.write(f'  (CELLTYPE "{cell.celltype}")\n')
            channel.write(f"  (INSTANCE {cell.instance})\n" if cell.instance else "  (INSTANCE)\n")
            for line in cell.lines:
                channel.write((line.text if isinstance(line, Entry) else line) + "\n")
            channel.write(" )\n")
        channel.write(header[-1] + "\n")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def bus_base(pin):
    return re.sub(r"\[\d+\]$", "", pin)


def value_numbers(value):
    return [Decimal(number) for number in re.findall(NUMBER, value)]


def value_parts(value):
    inner = value[1:-1]
    return inner.split(":") if inner else []


def join_parts(parts):
    return "(" + ":".join(parts) + ")"


# ===============================================================
# Kit models
# ===============================================================
SETUPHOLD = re.compile(r"^\$setuphold\s*\(\s*(posedge|negedge)\s+(\w+)(?:\s*&&&\s*(\w+))?\s*,"
                       r"\s*(posedge|negedge)\s+(\w+)\s*,")
WIDTH = re.compile(r"^\$width\s*\(\s*(posedge|negedge)\s+(\w+)\s*,")
PATH = re.compile(r"^\(\s*(?:(posedge|negedge)\s+)?(\w+)\s*\*>\s*\(\s*(\w+)\s*:\s*\w+\s*\)\s*\)\s*=\s*\(([^)]*)\)$")
WIRE = re.compile(r"\bwire\s+(\w+)\s*=\s*([^;]+);")


class Model:
    def __init__(self, path):
        text = re.sub(r"//[^\n]*", "", Path(path).read_text())
        names = re.findall(r"^\s*module\s+(\w+)", text, re.M)
        blocks = re.findall(r"\bspecify\b(.*?)\bendspecify\b", text, re.S)
        if len(names) != 1 or len(blocks) != 1:
            raise SdfError(f"{path}: one module with one specify block is needed")
        self.name = names[0]
        self.wires = {name: " ".join(value.split()) for name, value in WIRE.findall(text)}
        self.checks = {}
        self.widths = set()
        self.paths = {}
        for statement in blocks[0].split(";"):
            statement = " ".join(statement.split())
            if not statement:
                continue
            match = SETUPHOLD.match(statement)
            if match:
                reference_edge, reference, condition, data_edge, data = match.groups()
                self.checks[(data, data_edge)] = (reference_edge, reference, condition)
                continue
            match = WIDTH.match(statement)
            if match:
                self.widths.add(match.groups())
                continue
            match = PATH.match(statement)
            if match:
                _, source, sink, default = match.groups()
                self.paths[(source, sink)] = default.strip()
                continue
            raise SdfError(f"{path}: unknown statement in the specify block: {statement[:60]}")

    def describe(self, condition):
        if condition in self.wires:
            return f"{condition} ({self.wires[condition]})"
        return condition


# The kit's Liberty has no arc from the BIST clock to the outputs, so
# that path row of the model would keep its default. It takes the
# functional clock's read delay of the same bit instead.
BORROWED_PATHS = {"A_BIST_CLK": "A_CLK"}


# ===============================================================
# Rewrites
# ===============================================================
class Rewrites:
    def __init__(self):
        self.entries = Counter()
        self.instances = defaultdict(set)
        self.timing = {}
        self.largest = defaultdict(Decimal)

    def note(self, cell, kind, timing, count=1, change=Decimal(0)):
        key = (cell.celltype, kind)
        self.entries[key] += count
        self.instances[key].add(cell.instance)
        self.timing[key] = timing
        self.largest[key] = max(self.largest[key], change)

    def describe(self, key):
        return self.timing[key].format(largest=self.largest[key])


def fit_macro(cell, model, rewrites, where):
    annotated = defaultdict(list)
    for entry in cell.entries():
        if entry.kind == "IOPATH":
            row = (entry.source, bus_base(entry.sink))
            if entry.condition is not None or row not in model.paths:
                raise SdfError(f"{where}: {cell.celltype} has no path {entry.source} to {entry.sink}")
            annotated[row].append(entry)
        elif entry.kind == "WIDTH":
            if entry.reference[0] is not None or entry.reference[1:] not in model.widths:
                raise SdfError(f"{where}: {cell.celltype} has no width check {render_spec(entry.reference)}")
        elif entry.kind in ("SETUP", "HOLD"):
            data_condition, data_edge, data_pin = entry.data
            condition, edge, pin = entry.reference
            key = (bus_base(data_pin), data_edge)
            if key not in model.checks or model.checks[key][:2] != (edge, pin):
                raise SdfError(f"{where}: {cell.celltype} has no check of {data_edge} {data_pin} at {edge} {pin}")
            wanted = model.checks[key][2]
            if data_condition is not None:
                if data_condition != condition:
                    raise SdfError(f"{where}: {entry.kind} of {data_pin} has conditions {data_condition} and {condition}")
                entry.data = (None, data_edge, data_pin)
                entry.text = entry.render()
                rewrites.note(cell, "data-side COND removed",
                              "none: the model tests its condition at the clock edge, and each bit keeps its limit")
            if condition is not None and condition != wanted:
                if wanted is None:
                    raise SdfError(f"{where}: {entry.kind} of {data_pin} has condition {condition}, the model none")
                entry.reference = (wanted, edge, pin)
                entry.text = entry.render()
                rewrites.note(cell, f"{bus_base(data_pin)} reference COND {condition} to {wanted}",
                              f"checked only while {model.describe(wanted)} holds, "
                              f"not {model.describe(condition)}")
        else:
            raise SdfError(f"{where}: {cell.celltype} has no {entry.kind} check")

    for row, default in model.paths.items():
        if annotated[row]:
            continue
        source, sink = row
        lender = (BORROWED_PATHS.get(source), sink)
        if not annotated.get(lender):
            raise SdfError(f"{where}: no delay for the path {source} to {sink} of {cell.celltype}")
        last = cell.lines.index(annotated[lender][-1])
        copies = []
        for entry in annotated[lender]:
            copy = Entry("IOPATH", "", condition=None, source=source, sink=entry.sink, values=list(entry.values))
            copy.text = copy.render()
            copies.append(copy)
        cell.lines[last + 1:last + 1] = copies
        rewrites.note(cell, f"{source} to {sink} IOPATH added", f"{lender[0]}'s read delay bit by bit, "
                      f"where the model would keep its default ({default})", len(copies))


EDGES = ("posedge", "negedge")


def common_windows(cell, step, rewrites, where):
    """Raise the lower hold of a data pin until both edges fit one delay."""
    checks = defaultdict(dict)
    for entry in cell.entries():
        if entry.kind in ("SETUP", "HOLD"):
            checks[entry.data[2]][(entry.kind, entry.data[1])] = entry
    for pin, found in checks.items():
        if len(found) != 4:
            raise SdfError(f"{where}: {cell.instance} {pin} has {len(found)} setup and hold checks, not 4")
        parts = {key: value_parts(entry.values[0]) for key, entry in found.items()}
        if len({tuple(part == "" for part in value) for value in parts.values()}) != 1:
            raise SdfError(f"{where}: {cell.instance} {pin} has values of different shapes")
        changed = set()
        largest = Decimal(0)
        for index, part in enumerate(parts[("SETUP", "posedge")]):
            if part == "":
                continue
            floor = -min(Decimal(parts[("SETUP", edge)][index]) for edge in EDGES) + 3 * step
            for edge in EDGES:
                hold = Decimal(parts[("HOLD", edge)][index])
                if hold < floor:
                    parts[("HOLD", edge)][index] = str(floor)
                    changed.add(edge)
                    largest = max(largest, floor - hold)
        for edge in changed:
            entry = found[("HOLD", edge)]
            entry.values = [join_parts(parts[("HOLD", edge)])]
            entry.text = entry.render()
        if changed:
            rewrites.note(cell, f"{bus_base(pin)} hold raised for one delayed net",
                          "hold of one edge tighter by at most {largest} ns: raised to the other edge's negative "
                          "setup plus 3 time steps, so that one delay of the data pin meets both edges",
                          len(changed), largest)


def fit_port_wires(cell, divider, half_step, rewrites):
    hierarchy = re.compile(rf"(?<!\\){re.escape(divider)}")
    kept = 0
    removed = set()
    for entry in cell.entries():
        if entry.kind != "INTERCONNECT" or hierarchy.search(entry.sink):
            continue
        if all(abs(number) < half_step for value in entry.values for number in value_numbers(value)):
            removed.add(id(entry))
            rewrites.note(cell, "port wire below half a time step removed",
                          "none: it rounds to a zero delay in the simulator")
        else:
            kept += 1
    cell.lines = [line for line in cell.lines if id(line) not in removed]
    return kept


TIME_UNITS = {"s": 0, "ms": -3, "us": -6, "ns": -9, "ps": -12, "fs": -15}


def seconds(text):
    match = re.fullmatch(r"(\d+)\s*(s|ms|us|ns|ps|fs)", text)
    if not match:
        raise SdfError(f"time '{text}' is not a number and a unit")
    return Decimal(match.group(1)).scaleb(TIME_UNITS[match.group(2)])


def main():
    parser = argparse.ArgumentParser(description="Rewrite sta's SDF into the form the kit's simulation models take.")
    parser.add_argument("sdf", help="SDF as sta writes it")
    parser.add_argument("--model", action="append", default=[], help="kit simulation model of a macro")
    parser.add_argument("--precision", default="1ps", help="time precision of the simulation")
    parser.add_argument("--out", required=True, help="rewritten SDF")
    parser.add_argument("--table", required=True, help="TSV of the rewrites")
    arguments = parser.parse_args()

    try:
        models = {}
        for path in arguments.model:
            model = Model(path)
            models[model.name] = model
        header, cells, design, divider, timescale = read_sdf(arguments.sdf)
        half_step = seconds(arguments.precision) / 2 / seconds(timescale)

        rewrites = Rewrites()
        kept_wires = 0
        seen = Counter()
        for cell in cells:
            where = f"{arguments.sdf}:{cell.line_number}"
            if cell.celltype in models:
                fit_macro(cell, models[cell.celltype], rewrites, where)
                common_windows(cell, 2 * half_step, rewrites, where)
                seen[cell.celltype] += 1
            if cell.instance == "" and cell.celltype == design:
                kept_wires += fit_port_wires(cell, divider, half_step, rewrites)
        for name in models:
            if not seen[name]:
                raise SdfError(f"{arguments.sdf}: no instance of {name}")
    except (OSError, SdfError) as error:
        print(f"sdf_models: {error}", file=sys.stderr)
        return 2

    write_sdf(arguments.out, header, cells)
    with open(arguments.table, "w") as channel:
        channel.write("cell\trewrite\tentries\tinstances\ttiming\n")
        for key in sorted(rewrites.entries):
            channel.write(f"{key[0]}\t{key[1]}\t{rewrites.entries[key]}\t{len(rewrites.instances[key])}"
                          f"\t{rewrites.describe(key)}\n")
    total = sum(rewrites.entries.values())
    print(f"sdf_models: {len(cells)} cells, {total} rewrites in {len(rewrites.entries)} kinds, "
          f"{kept_wires} port wires kept, written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
