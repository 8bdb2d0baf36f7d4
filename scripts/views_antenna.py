#!/usr/bin/env python3
# ---------------------------------------------------------------
# views_antenna.py : antenna figures on a hard block's LEF pins
# ---------------------------------------------------------------
"""Give every signal pin of an abstract LEF its gate and diffusion area.

The areas come from the routed DEF: the gate area of the cell inputs on
the pin's net, and the diffusion area of its drivers and diodes, each as
the cell LEFs give it. Figures that the abstract writer already put on a
pin are kept and checked against these.
"""
import argparse
import re
import sys

TOLERANCE = 0.01


def read_cell_lef(path, cells):
    macro = pin = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
            cells.setdefault(macro, {})
        elif words[0] == "PIN" and macro:
            pin = words[1]
            cells[macro][pin] = {"direction": "", "gate": 0.0, "diff": 0.0}
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[0] == "END" and len(words) > 1 and words[1] == macro:
            macro = pin = None
        elif pin and words[0] == "DIRECTION":
            cells[macro][pin]["direction"] = words[1]
        elif pin and words[0] in ("ANTENNAGATEAREA", "ANTENNADIFFAREA"):
            key = "gate" if words[0] == "ANTENNAGATEAREA" else "diff"
            # one figure a pin; where several layers are listed, the largest
            cells[macro][pin][key] = max(cells[macro][pin][key], float(words[1]))


def read_def(path):
    components, pins, nets = {}, {}, {}
    section = None
    entry = []
    for line in open(path):
        stripped = line.strip()
        if stripped.startswith(("COMPONENTS ", "PINS ", "NETS ")):
            section = stripped.split()[0]
            continue
        if stripped.startswith("END ") and stripped.split()[1] == section:
            section = None
            continue
        if section is None:
            continue
        if stripped.startswith("- "):
            entry = [stripped]
        elif entry:
            entry.append(stripped)
        if not entry or not stripped.endswith(";"):
            continue
        text = " ".join(entry)
        entry = []
        name = text.split()[1]
        if section == "COMPONENTS":
            components[name] = text.split()[2]
        elif section == "PINS":
            net = re.search(r"\+ NET (\S+)", text)
            layer = re.search(r"\+ LAYER (\S+)", text)
            special = "+ SPECIAL" in text or "USE POWER" in text or "USE GROUND" in text
            if net and not special:
                pins[name] = {"net": net.group(1), "layer": layer.group(1) if layer else None}
        elif section == "NETS":
            head = text.split(" + ")[0]
            nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
    return components, pins, nets


def net_areas(connections, components, cells, missing):
    gate = diff = 0.0
    for instance, pin in connections:
        if instance == "PIN":
            continue
        master = components.get(instance)
        figures = cells.get(master, {}).get(pin)
        if figures is None:
            missing.add(f"{master}/{pin}")
            continue
        if figures["direction"] == "INPUT":
            gate += figures["gate"]
        diff += figures["diff"]
    return gate, diff


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--cell-lef", action="append", required=True)
    parser.add_argument("--abstract", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--table", required=True)
    args = parser.parse_args()

    cells = {}
    for path in args.cell_lef:
        read_cell_lef(path, cells)
    components, pins, nets = read_def(args.def_file)
    if not pins or not nets:
        sys.exit(f"views_antenna: no pins or nets read from {args.def_file}")

    missing_cells = set()
    expected = {}
    for name, pin in pins.items():
        if pin["net"] not in nets:
            sys.exit(f"views_antenna: pin {name} names net {pin['net']}, which the DEF lacks")
        expected[name] = net_areas(nets[pin["net"]], components, cells, missing_cells)
    if missing_cells:
        sys.exit("views_antenna: no LEF pin for " + ", ".join(sorted(missing_cells)))

    # ---------------------------------------------------------------
    # Abstract pins
    # ---------------------------------------------------------------
    lines = open(args.abstract).read().split("\n")
    out = []
    table = ["pin\tdirection\tgate_um2\tdiff_um2\tgate_source\tdiff_source"]
    mismatches = []
    added = 0
    index = 0
    seen = set()
    while index < len(lines):
        line = lines[index]
        match = re.match(r"^  PIN (\S+)$", line)
        if not match:
            out.append(line)
            index += 1
            continue
        name = match.group(1)
        end = lines.index(f"  END {name}", index)
        body = lines[index:end + 1]
        index = end + 1
        if name not in expected:
            out.extend(body)
            continue
        seen.add(name)
        text = "\n".join(body)
        direction = re.search(r"DIRECTION (\w+)", text).group(1)
        layer = re.search(r"^\s+LAYER (\S+) ;", text, re.M).group(1)
        gate, diff = expected[name]
        sources = []
        insert = []
        for key, value, word in (("gate", gate, "ANTENNAGATEAREA"), ("diff", diff, "ANTENNADIFFAREA")):
            written = re.search(rf"{word} ([0-9.eE+-]+)", text)
            if written:
                sources.append("writer")
                if abs(float(written.group(1)) - value) > TOLERANCE * max(value, 1e-3):
                    mismatches.append(f"{name} {word} written {written.group(1)}, {value:.6f} from the DEF")
            elif value > 0:
                sources.append("script")
                if word == "ANTENNAGATEAREA":
                    insert += ["    ANTENNAMODEL OXIDE1 ;", f"    ANTENNAGATEAREA {value:.6f} LAYER {layer} ;"]
                else:
                    insert.append(f"    ANTENNADIFFAREA {value:.6f} LAYER {layer} ;")
            else:
                sources.append("none")
        if insert:
            added += 1
            at = next(i for i, text_line in enumerate(body) if text_line.strip().startswith("PORT"))
            body = body[:at] + insert + body[at:]
        out.extend(body)
        table.append(f"{name}\t{direction}\t{gate:.6f}\t{diff:.6f}\t{sources[0]}\t{sources[1]}")

    unseen = sorted(set(expected) - seen)
    if unseen:
        sys.exit(f"views_antenna: {len(unseen)} DEF pins missing from the abstract, first {unseen[0]}")
    if mismatches:
        print("\n".join(mismatches[:20]), file=sys.stderr)
        sys.exit(f"views_antenna: {len(mismatches)} written figures disagree with the DEF")

    bare = [row for row in table[1:] if row.split("\t")[2:4] == ["0.000000", "0.000000"]]
    with open(args.out, "w") as handle:
        handle.write("\n".join(out))
    with open(args.table, "w") as handle:
        handle.write("\n".join(table) + "\n")
    print(f"views_antenna: {len(seen)} pins, {added} given figures here, {len(bare)} with neither area")


if __name__ == "__main__":
    main()
