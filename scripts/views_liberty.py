#!/usr/bin/env python3
# ---------------------------------------------------------------
# views_liberty.py : forwarded clock arcs into a timing view
# ---------------------------------------------------------------
"""Add the arcs of the forwarded clocks to a block's timing model,
and give the reset inputs their release arcs without clock latency.

The model gives an output that a divided clock reaches no arc.
Each gets a late group and an early one (marked by sdf_cond, as the
model marks its own), from the latencies that views.tcl measured.
"""
import argparse
import csv
import re
import sys

TEMPLATE = "forwarded_clock"
RESET_TEMPLATE = "reset_release"


def table(rows, column, transitions, loads):
    lines = []
    for transition in transitions:
        values = [rows[(transition, load)][column] for load in loads]
        lines.append('"' + ",".join(values) + '"')
    return "values(" + ",\\\n ".join(lines) + ");"


def group(related, kind, rows, transitions, loads, side, early):
    body = [ "      timing() {", f'        related_pin : "{related}";']
    if kind == "combinational":
        body.append("        timing_sense : positive_unate;")
    body.append(f"        timing_type : {kind};")
    if early:
        body.append("        sdf_cond : \"1'b1\";")
    for word, column in (("cell_rise", f"{side}_rise"), ("rise_transition", "slew_rise"),
                         ("cell_fall", f"{side}_fall"), ("fall_transition", "slew_fall")):
        body.append(f"        {word}({TEMPLATE}) {{")
        body.append(" " + table(rows, column, transitions, loads))
        body.append("        }")
    body.append("      }")
    return "\n".join(body)


def pin_end(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index
    sys.exit("views_liberty: unbalanced pin group")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--model", required=True)
    parser.add_argument("--forwarded", required=True)
    parser.add_argument("--resets", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.model).read()
    ports = {}
    with open(args.forwarded) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            ports.setdefault(row["port"], []).append(row)

    transitions = loads = []
    if ports:
        first = next(iter(ports.values()))
        transitions = list(dict.fromkeys(row["transition"] for row in first))
        loads = list(dict.fromkeys(row["load"] for row in first))
        template = (f"  lu_table_template({TEMPLATE}) {{\n"
                    "    variable_1 : input_net_transition;\n"
                    "    variable_2 : total_output_net_capacitance;\n"
                    f'    index_1("{",".join(transitions)}");\n'
                    f'    index_2("{",".join(loads)}");\n'
                    "  }\n")
        at = text.index("  lu_table_template(")
        text = text[:at] + template + text[at:]

    # A clock that passes combinationally has the model's own arcs.
    kept = []
    for port, rows in sorted(ports.items()):
        related, kind = rows[0]["related"], rows[0]["type"]
        grid = {(row["transition"], row["load"]): row for row in rows}
        if len(grid) != len(transitions) * len(loads):
            sys.exit(f"views_liberty: {port} has {len(grid)} of {len(transitions) * len(loads)} points")
        match = re.search(r'\n\s*pin\("' + re.escape(port) + r'"\)\s*\{', text)
        if not match:
            sys.exit(f"views_liberty: the model has no pin {port}")
        end = pin_end(text, match.start())
        if "timing()" in text[match.start():end]:
            kept.append(port)
            continue
        groups = "\n".join([group(related, kind, grid, transitions, loads, "late", False),
                            group(related, kind, grid, transitions, loads, "early", True)])
        text = text[:end] + groups + "\n    " + text[end:]

    text, resets = release_arcs(text, args.resets)

    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"views_liberty: {len(ports) - len(kept)} forwarded clock pins given arcs, "
          f"{len(kept)} with the model's own, {resets} reset release arcs, in {args.out}")


def release_arcs(text, path):
    """Each reset's one setup_rising arc gets the measured release
    time, the same for every clock transition."""
    releases = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            releases.setdefault(row["port"], []).append((row["transition"], row["release"]))
    if not releases:
        return text, 0

    transitions = [transition for transition, _ in next(iter(releases.values()))]
    template = (f"  lu_table_template({RESET_TEMPLATE}) {{\n"
                "    variable_1 : constrained_pin_transition;\n"
                f'    index_1("{",".join(transitions)}");\n'
                "  }\n")
    at = text.index("  lu_table_template(")
    text = text[:at] + template + text[at:]

    for port, rows in sorted(releases.items()):
        if [transition for transition, _ in rows] != transitions:
            sys.exit(f"views_liberty: {port} is measured at other transitions")
        match = re.search(r'\n\s*pin\("' + re.escape(port) + r'"\)\s*\{', text)
        if not match:
            sys.exit(f"views_liberty: the model has no pin {port}")
        end = pin_end(text, match.start())
        body = text[match.start():end]
        if body.count("timing()") != 1 or "timing_type : setup_rising;" not in body \
                or "fall_constraint" in body or body.count("rise_constraint(") != 1:
            sys.exit(f"views_liberty: {port} does not have exactly one setup_rising rise arc in the model")
        start = body.index("rise_constraint(")
        close = pin_end(body, start)
        values = ",".join(release for _, release in rows)
        arc = f'rise_constraint({RESET_TEMPLATE}) {{\n values("{values}");\n        }}'
        text = text[:match.start()] + body[:start] + arc + body[close + 1:] + text[end:]
    return text, len(releases)


if __name__ == "__main__":
    main()
