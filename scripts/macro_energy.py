#!/usr/bin/env python3
# ---------------------------------------------------------------
# macro_energy.py : SRAM clock energy from counted accesses
# ---------------------------------------------------------------
"""Price each SRAM's counted A_CLK edges at the Liberty energy of the
condition present at the edge, beside the same edges weighted by
independent pin duties.

    scripts/macro_energy.py --count LOG --liberty DIR --corner CORNER
        [--instances TSV] [--partition NAME] --out DIR
"""
import argparse
import json
import math
import os
import re
import sys
from pathlib import Path

PINS = ("A_MEN", "A_WEN", "A_REN")
COMBINATIONS = [f"{index:03b}" for index in range(8)]
SCOPE = re.compile(r"^roc_tb\.dut\.(u_partition\d+)\.(.+)$")
ROW_CYCLES = 136
GENERATOR = "scripts/macro_energy.py"


class InputError(Exception):
    pass


# ===============================================================
# Count log
# ===============================================================

COUNT_KEYS = (["from_ns", "to_ns", "end_ns"]
              + [f"{edge}_{combination}" for edge in ("rise", "fall") for combination in COMBINATIONS + ["x"]]
              + ["men_high_ns", "wen_high_ns", "ren_high_ns", "clk_rises", "clk_falls"])
INTEGER_KEYS = {key for key in COUNT_KEYS if key.startswith(("rise_", "fall_", "clk_"))}


def number(text, integer):
    try:
        value = int(text) if integer else float(text)
    except ValueError:
        return None
    return value if integer or math.isfinite(value) else None


def read_counts(path):
    if not path.is_file():
        raise InputError(f"no count log {path}")
    records = []
    for line_number, line in enumerate(path.read_text(errors="replace").splitlines(), 1):
        if not line.startswith("MACRO_COUNT"):
            continue
        where = f"{path}:{line_number}"
        fields = line.split()
        if len(fields) < 3 or len(fields[3:]) % 2:
            raise InputError(f"{where}: count line cut short or malformed")
        record = {"path": fields[1], "cell": fields[2], "where": where}
        for key, text in zip(fields[3::2], fields[4::2]):
            if key not in COUNT_KEYS:
                raise InputError(f"{where}: unknown field {key}")
            if key in record:
                raise InputError(f"{where}: field {key} given twice")
            value = number(text, key in INTEGER_KEYS)
            if value is None:
                raise InputError(f"{where}: {key} is not a number ({text})")
            record[key] = value
        missing = [key for key in COUNT_KEYS if key not in record]
        if missing:
            raise InputError(f"{where}: count line cut short, lacks {', '.join(missing)}")
        check_record(record)
        records.append(record)
    if not records:
        raise InputError(f"no MACRO_COUNT line in {path}")
    return records


def check_record(record):
    where = record["where"]
    negative = [key for key in COUNT_KEYS if record[key] < 0]
    if negative:
        raise InputError(f"{where}: negative {', '.join(negative)}")
    window = record["to_ns"] - record["from_ns"]
    if window <= 0:
        raise InputError(f"{where}: window from {record['from_ns']} ns to {record['to_ns']} ns has no length")
    if record["end_ns"] < record["to_ns"]:
        raise InputError(f"{where}: the run ended at {record['end_ns']} ns, before the window's end")
    for edge in ("rise", "fall"):
        if record[f"{edge}_x"]:
            raise InputError(f"{where}: {record[f'{edge}_x']} {edge} edges with an unknown pin, "
                             "which no Liberty condition prices")
        total = sum(record[f"{edge}_{combination}"] for combination in COMBINATIONS)
        if total != record[f"clk_{edge}s"]:
            raise InputError(f"{where}: {edge} counts sum to {total}, clk_{edge}s gives {record[f'clk_{edge}s']}")
    for pin in ("men", "wen", "ren"):
        if record[f"{pin}_high_ns"] > window * (1 + 1e-9) + 1e-3:
            raise InputError(f"{where}: {pin}_high_ns exceeds the window")


# ===============================================================
# Liberty
# ===============================================================

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|\n|[{}();:,]|[^\s{}();:,"]+')


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.children = []

    def groups(self, kind, argument=None):
        return [child for child in self.children
                if child.kind == kind and (argument is None or argument in child.arguments)]


def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\[ \t]*\r?\n", " ", text)
    return LIBERTY_TOKEN.findall(text)


def parse_liberty(path):
    tokens = liberty_tokens(path.read_text())
    root = Group("root", [])
    stack = [root]
    position = 0

    def skip_newlines(index):
        while index < len(tokens) and tokens[index] == "\n":
            index += 1
        return index

    while True:
        position = skip_newlines(position)
        if position >= len(tokens):
            break
        token = tokens[position]
        if token == "}":
            stack.pop()
            if not stack:
                raise InputError(f"{path}: unbalanced braces")
            position += 1
            continue
        if token == ";":
            position += 1
            continue
        name = token
        position = skip_newlines(position + 1)
        if position >= len(tokens):
            raise InputError(f"{path}: file ends after {name}")
        if tokens[position] == ":":
            value = []
            position += 1
            while position < len(tokens) and tokens[position] not in (";", "\n", "}"):
                value.append(tokens[position])
                position += 1
            stack[-1].attributes[name] = " ".join(part.strip('"') for part in value)
            continue
        if tokens[position] != "(":
            raise InputError(f"{path}: cannot read the statement at {name} {tokens[position]}")
        arguments = []
        position += 1
        while position < len(tokens) and tokens[position] != ")":
            if tokens[position] not in (",", "\n"):
                arguments.append(tokens[position].strip('"'))
            position += 1
        position = skip_newlines(position + 1)
        if position < len(tokens) and tokens[position] == "{":
            group = Group(name, arguments)
            stack[-1].children.append(group)
            stack.append(group)
            position += 1
        else:
            stack[-1].attributes.setdefault(name, arguments)
    if len(stack) != 1:
        raise InputError(f"{path}: unbalanced braces")
    return root


# Liberty's own order: '|' '+' below '^' below '&' '*' and juxtaposition,
# below '!' and the trailing "'".
def condition_holds(text, values):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'&*|+^()]", text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise InputError(f"condition '{text}' holds characters that are not read")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def either():
        value = exclusive()
        while peek() in ("|", "+"):
            take()
            value = exclusive() or value
        return value

    def exclusive():
        value = both()
        while peek() == "^":
            take()
            value = both() != value
        return value

    def both():
        value = negation()
        while peek() is not None and peek() not in ("|", "+", "^", ")"):
            if peek() in ("&", "*"):
                take()
            value = negation() and value
        return value

    def negation():
        if peek() == "!":
            take()
            return not negation()
        value = primary()
        while peek() == "'":
            take()
            value = not value
        return value

    def primary():
        token = take() if peek() is not None else None
        if token == "(":
            value = either()
            if take() != ")":
                raise InputError(f"condition '{text}' has an open parenthesis")
            return value
        if token in ("0", "1"):
            return token == "1"
        if token in values:
            return values[token]
        raise InputError(f"condition '{text}' names {token}, which the count does not give")

    try:
        value = either()
    except IndexError:
        raise InputError(f"condition '{text}' is cut short") from None
    if position != len(tokens):
        raise InputError(f"condition '{text}' is not read to its end")
    return value


def scalar_value(group, where):
    values = group.attributes.get("values")
    if values is None or len(values) != 1:
        raise InputError(f"{where}: {group.kind} is not a scalar table")
    parts = values[0].replace(",", " ").split()
    if len(parts) != 1:
        raise InputError(f"{where}: {group.kind} holds {len(parts)} values, a scalar is expected")
    value = number(parts[0], False)
    if value is None:
        raise InputError(f"{where}: {group.kind} value {parts[0]} is not a number")
    return value


def energy_scale(library, path):
    load = library.attributes.get("capacitive_load_unit")
    voltage = re.fullmatch(r"\s*([0-9.eE+-]+)\s*(mV|V)\s*", library.attributes.get("voltage_unit", ""))
    farads = {"ff": 1e-15, "pf": 1e-12}
    if not load or len(load) != 2 or load[1].lower() not in farads or not voltage:
        raise InputError(f"{path}: capacitive_load_unit or voltage_unit not read")
    volts = float(voltage.group(1)) * (1e-3 if voltage.group(2) == "mV" else 1.0)
    return float(load[0]) * farads[load[1].lower()] * volts ** 2 / 1e-12


def clock_energies(path, cell, corner):
    if not path.is_file():
        corners = sorted(other.name[len(cell) + 1:-4] for other in path.parent.glob(f"{cell}_*.lib"))
        if not corners:
            raise InputError(f"macro cell {cell} has no Liberty file in {path.parent}")
        raise InputError(f"{cell} has no Liberty at corner {corner} ({path.name} missing, "
                         f"corners found: {', '.join(corners)})")
    root = parse_liberty(path)
    libraries = root.groups("library")
    if len(libraries) != 1:
        raise InputError(f"{path}: {len(libraries)} library groups")
    library = libraries[0]
    conditions = [group.arguments[0] for group in library.groups("operating_conditions") if group.arguments]
    if corner not in conditions:
        raise InputError(f"{path}: corner {corner} is not among its operating conditions {conditions}")
    cells = library.groups("cell", cell)
    if len(cells) != 1:
        raise InputError(f"{path}: cell {cell} found {len(cells)} times")
    clocks = cells[0].groups("pin", "A_CLK")
    if len(clocks) != 1:
        raise InputError(f"{path}: pin A_CLK of {cell} found {len(clocks)} times")
    scale = energy_scale(library, path)

    groups = []
    for group in clocks[0].groups("internal_power"):
        where = f"{path}: A_CLK internal_power when '{group.attributes.get('when', '')}'"
        rise = group.groups("rise_power")
        fall = group.groups("fall_power")
        if len(rise) != 1 or len(fall) != 1:
            raise InputError(f"{where}: rise_power or fall_power missing")
        groups.append((group.attributes.get("when"), scalar_value(rise[0], where) * scale,
                       scalar_value(fall[0], where) * scale))
    if not groups:
        raise InputError(f"{path}: A_CLK of {cell} has no internal_power")

    # A group without a condition prices only the combinations that no
    # conditional group names.
    energies = {}
    for combination in COMBINATIONS:
        values = dict(zip(PINS, (bit == "1" for bit in combination)))
        matched = [(rise, fall) for when, rise, fall in groups if when and condition_holds(when, values)]
        if not matched:
            matched = [(rise, fall) for when, rise, fall in groups if not when]
        if len(matched) != 1:
            state = " ".join(f"{pin}={bit}" for pin, bit in zip(PINS, combination))
            raise InputError(f"{path}: {len(matched)} internal_power groups of A_CLK hold for {state}")
        energies[combination] = matched[0]
    return energies


# ===============================================================
# Sign-off table
# ===============================================================

def read_instances(path):
    if not path.is_file():
        raise InputError(f"no instance table {path}")
    lines = path.read_text().splitlines()
    header = lines[0].split("\t") if lines else []
    needed = ["instance", "cell", "internal_w"]
    if any(column not in header for column in needed):
        raise InputError(f"{path}: header lacks {', '.join(column for column in needed if column not in header)}")
    table = {}
    for line_number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header):
            raise InputError(f"{path}:{line_number}: {len(fields)} fields, {len(header)} expected")
        row = dict(zip(header, fields))
        internal = number(row["internal_w"], False)
        if internal is None:
            raise InputError(f"{path}:{line_number}: internal_w is not a number")
        table[row["instance"]] = (row["cell"], internal)
    return table


# ===============================================================
# Pricing
# ===============================================================

def price(record, energies):
    window = record["to_ns"] - record["from_ns"]
    duties = [record[f"{pin}_high_ns"] / window for pin in ("men", "wen", "ren")]
    counted = sum(record[f"rise_{combination}"] * energies[combination][0]
                  + record[f"fall_{combination}"] * energies[combination][1] for combination in COMBINATIONS)

    weighted = 0.0
    for combination in COMBINATIONS:
        share = 1.0
        for bit, duty in zip(combination, duties):
            share *= duty if bit == "1" else 1.0 - duty
        weighted += share * (record["clk_rises"] * energies[combination][0]
                             + record["clk_falls"] * energies[combination][1])

    reads = record["rise_101"]
    writes = record["rise_110"]
    idle = record["rise_000"]
    return {
        "reads": reads,
        "writes": writes,
        "idle": idle,
        "other": record["clk_rises"] - reads - writes - idle,
        "rises": record["clk_rises"],
        "duties": duties,
        "counted_pj": counted,
        "weighted_pj": weighted,
        "counted_pj_cycle": counted / record["clk_rises"] if record["clk_rises"] else None,
        "weighted_pj_cycle": weighted / record["clk_rises"] if record["clk_rises"] else None,
        "counted_mw": counted / window,
        "weighted_mw": weighted / window,
        "ratio": weighted / counted if counted > 0 else None,
    }


# ===============================================================
# Outputs
# ===============================================================

def format_optional(value, pattern):
    return "-" if value is None else pattern.format(value)


def write_tsv(path, rows):
    columns = ["partition", "instance", "cell", "rises", "reads", "writes", "idle", "other",
               "men_duty", "wen_duty", "ren_duty", "counted_pj", "weighted_pj", "counted_pj_cycle", "weighted_pj_cycle",
               "counted_mw", "weighted_mw", "weighted_ratio", "signoff_internal_mw"]
    lines = ["\t".join(columns)]
    for row in rows:
        result = row["result"]
        lines.append("\t".join([
            row["partition"], row["instance"], row["cell"],
            str(result["rises"]), str(result["reads"]), str(result["writes"]), str(result["idle"]),
            str(result["other"]), *(f"{duty:.4f}" for duty in result["duties"]),
            f"{result['counted_pj']:.3f}", f"{result['weighted_pj']:.3f}",
            format_optional(result["counted_pj_cycle"], "{:.4f}"),
            format_optional(result["weighted_pj_cycle"], "{:.4f}"),
            f"{result['counted_mw']:.4f}", f"{result['weighted_mw']:.4f}",
            format_optional(result["ratio"], "{:.4f}"), format_optional(row["signoff_mw"], "{:.4f}")]))
    path.write_text("\n".join(lines) + "\n")


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()

    return [rule, line(header), rule, *(line(cells) for cells in rows), rule]


def write_rst(path, rows, summary, arguments, window):
    have_signoff = any(row["signoff_mw"] is not None for row in rows)
    header = ["Partition", "Instance", "Reads", "Writes", "Counted (mW)", "Weighted (mW)", "Ratio"]
    if have_signoff:
        header.append("Sign-off (mW)")
    body = []
    for row in rows:
        result = row["result"]
        cells = [row["partition"], f"``{row['instance']}``", result["reads"], result["writes"],
                 f"{result['counted_mw']:.3f}", f"{result['weighted_mw']:.3f}",
                 format_optional(result["ratio"], "{:.3f}")]
        if have_signoff:
            cells.append(format_optional(row["signoff_mw"], "{:.3f}"))
        body.append(cells)

    lines = [f".. Generated by {GENERATOR} from {arguments.count} at corner {arguments.corner}.", ""]
    lines.append(f"The table below gives the A_CLK power of every SRAM from {window[0]:.3f} ns to "
                 f"{window[1]:.3f} ns at corner {arguments.corner}. The counted power prices each edge at its "
                 "own condition, the weighted power prices the same edges by the product of the pin duties, "
                 "and the ratio is the weighted power over the counted power.")
    lines += ["", *rst_table(header, body), ""]
    lines.append(f"The mean difference of counted and weighted power of each macro in {arguments.partition} "
                 "is given in the table below.")
    lines += ["", *rst_table(["Macro", "Instances", "Counted - weighted (mW)"],
                             [[f"``{cell}``", count, f"{difference:.3f}"] for cell, (count, difference)
                              in sorted(summary.items())]), ""]
    path.write_text("\n".join(lines))


# ===============================================================
# Main
# ===============================================================

def run(arguments):
    records = read_counts(Path(arguments.count))
    inside = []
    outside = []
    for record in records:
        match = SCOPE.match(record["path"])
        (inside if match else outside).append((match, record))
    if not inside:
        raise InputError(f"no count line of roc_tb.dut's partitions in {arguments.count}")
    if outside:
        print(f"macro_energy: {len(outside)} count lines outside roc_tb.dut's partitions left out "
              f"(first {outside[0][1]['path']})")

    windows = {(record["from_ns"], record["to_ns"]) for _, record in inside}
    if len(windows) != 1:
        raise InputError(f"count lines give {len(windows)} different windows")
    window = windows.pop()

    seen = set()
    for _, record in inside:
        if record["path"] in seen:
            raise InputError(f"{record['where']}: {record['path']} counted twice")
        seen.add(record["path"])

    instances = read_instances(Path(arguments.instances)) if arguments.instances else None
    library_dir = Path(arguments.liberty)
    energies = {}
    rows = []
    for match, record in inside:
        cell = record["cell"]
        if cell not in energies:
            energies[cell] = clock_energies(library_dir / f"{cell}_{arguments.corner}.lib", cell, arguments.corner)
        partition, instance = match.group(1), match.group(2)
        signoff_mw = None
        if instances is not None:
            if instance not in instances:
                raise InputError(f"{instance} of {partition} is not in {arguments.instances}")
            if instances[instance][0] != cell:
                raise InputError(f"{instance} is {instances[instance][0]} in {arguments.instances}, "
                                 f"{cell} in the count")
            signoff_mw = instances[instance][1] * 1e3
        rows.append({"partition": partition, "instance": instance, "cell": cell,
                     "result": price(record, energies[cell]), "signoff_mw": signoff_mw})
    rows.sort(key=lambda row: (row["partition"], row["instance"]))

    chosen = [row for row in rows if row["partition"] == arguments.partition]
    if not chosen:
        raise InputError(f"no count line of {arguments.partition}")
    summary = {}
    for cell in sorted({row["cell"] for row in chosen}):
        differences = [row["result"]["counted_mw"] - row["result"]["weighted_mw"]
                       for row in chosen if row["cell"] == cell]
        summary[cell] = (len(differences), sum(differences) / len(differences))

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    write_tsv(out / "macro_energy.tsv", rows)
    write_rst(out / "macro_energy.rst", rows, summary, arguments, window)
    (out / "macro_mw.json").write_text(json.dumps({
        "generator": GENERATOR,
        "count_log": str(arguments.count),
        "corner": arguments.corner,
        "partition": arguments.partition,
        "from_ns": window[0],
        "to_ns": window[1],
        "macro_mw": {cell: round(difference, 6) for cell, (_, difference) in summary.items()},
        "instances": {cell: count for cell, (count, _) in summary.items()},
    }, indent=2) + "\n")

    # per-row counts of each partition
    print(f"macro_energy: window {window[0]:.3f} ns to {window[1]:.3f} ns, corner {arguments.corner}")
    for partition in sorted({row["partition"] for row in rows}):
        members = [row for row in rows if row["partition"] == partition]
        cycles = max(row["result"]["rises"] for row in members)
        table = [row["result"] for row in members if "pedestal" in row["instance"]]
        banks = [row["result"] for row in members if "pedestal" not in row["instance"]]
        rows_in_window = cycles / ROW_CYCLES
        print(f"  {partition}: {cycles} cycles ({rows_in_window:.2f} rows), "
              f"table reads {sum(result['reads'] for result in table)}, "
              f"bank writes {sum(result['writes'] for result in banks)}, "
              f"bank reads {sum(result['reads'] for result in banks)}; per row "
              f"{sum(result['reads'] for result in table) / rows_in_window:.1f}, "
              f"{sum(result['writes'] for result in banks) / rows_in_window:.1f}, "
              f"{sum(result['reads'] for result in banks) / rows_in_window:.1f}")
    for cell, (count, difference) in summary.items():
        print(f"  {arguments.partition} {cell}: {count} instances, counted - weighted {difference:.4f} mW")
    print(f"macro_energy: wrote {out / 'macro_energy.tsv'}, {out / 'macro_energy.rst'}, {out / 'macro_mw.json'}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--count", required=True, help="log with MACRO_COUNT lines")
    parser.add_argument("--liberty", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                                                          "ihp-sg13g2/libs.ref/sg13g2_sram/lib"))
    parser.add_argument("--corner", required=True)
    parser.add_argument("--instances", help="sign-off's instances.tsv of roc_partition")
    parser.add_argument("--partition", default="u_partition0")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        run(arguments)
    except InputError as error:
        print(f"macro_energy: Error: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
