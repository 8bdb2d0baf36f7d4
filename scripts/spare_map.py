#!/usr/bin/env python3
# ---------------------------------------------------------------
# spare_map.py : map of the spare-cell groups from the final DEFs
# ---------------------------------------------------------------
"""Write the spare-cell map of both levels as a reStructuredText page.

    scripts/spare_map.py --partition PARTITION.def --top TOP.def --run RUN --out doc/spare_map.rst
                         [--used LIST --release NAME --target TARGET]

Each group is given with its site, the box of its cells and the cells
themselves, and each partition copy with its origin at the top. With
--used, the top's cells that a metal-only change put to use are marked
and the capacity left in their groups is tabled. A DEF without groups,
a group whose cells differ from the others', or a list that does not
read stops the script with exit 1.
"""
import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

import used_spares

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s[^;]*?\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", re.M)


def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    start = text.index("\nCOMPONENTS")
    body = text[start:text.index("END COMPONENTS", start)]
    cells = []
    for match in COMPONENT.finditer(body):
        name, master, x, y, orient = match.groups()
        cells.append((name.replace("\\", ""), master, int(x) / units, int(y) / units, orient))
    return cells


def lef_widths(paths):
    widths = {}
    for path in paths:
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", Path(path).read_text(), re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                widths[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return widths


def groups_of(cells, sizes):
    groups = defaultdict(list)
    for name, master, x, y, orient in cells:
        if name.startswith("u_spare_") and "." in name:
            width, height = sizes[master]
            groups[name.split(".")[0]].append((name.split(".", 1)[1], master, x, y, x + width, y + height))
    return groups


def mix(cells):
    counts = Counter(master.replace("sg13g2_", "") for _, master, *_ in cells)
    return ", ".join(f"{count} {master}" for master, count in sorted(counts.items()))


def table(rows, header):
    widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
    line = "  ".join("=" * width for width in widths)
    out = [line, "  ".join(str(header[i]).ljust(widths[i]) for i in range(len(header))).rstrip(), line]
    out += ["  ".join(str(row[i]).ljust(widths[i]) for i in range(len(header))).rstrip() for row in rows]
    return out + [line]


def level_rows(groups, used=None):
    rows = []
    for group in sorted(groups, key=lambda g: (min(c[3] for c in groups[g]), min(c[2] for c in groups[g]))):
        cells = groups[group]
        x0, y0 = min(c[2] for c in cells), min(c[3] for c in cells)
        x1, y1 = max(c[4] for c in cells), max(c[5] for c in cells)
        flops = sorted(c[0] for c in cells if c[1].startswith("sg13g2_sdf"))
        row = (f"``{group}``", group[len("u_spare_"):], f"{x0:.2f}, {y0:.2f}", f"{x1:.2f}, {y1:.2f}",
               len(cells), ", ".join(flops))
        if used is not None:
            row += (", ".join(sorted(c[0] for c in cells if f"{group}.{c[0]}" in used)) or "-",)
        rows.append(row)
    return rows


def capacity_rows(groups, used):
    """Cells of the mix left unused in each group that has cells in use."""
    names = sorted({name.split(".")[0] for name in used})
    mix_counts = Counter(c[1] for c in groups[names[0]])
    rows = []
    for master in sorted(mix_counts):
        left = [sum(1 for c in groups[group] if c[1] == master and f"{group}.{c[0]}" not in used)
                for group in names]
        rows.append((f"``{master}``", mix_counts[master], *left))
    totals = [sum(1 for c in groups[group] if f"{group}.{c[0]}" not in used) for group in names]
    rows.append(("All cells", sum(mix_counts.values()), *totals))
    return names, rows


def boxes(groups, dx=0.0, dy=0.0, pad=0.0):
    for cells in groups.values():
        yield (min(c[2] for c in cells) + dx - pad, min(c[3] for c in cells) + dy - pad,
               max(c[4] for c in cells) + dx + pad, max(c[5] for c in cells) + dy + pad)


def write_marks(stem, levels, partitions, pad):
    header = "x1_um\ty1_um\tx2_um\ty2_um"
    partition_groups = levels["roc_partition"][1]
    rows = [box for box in boxes(levels["roc_top"][1], pad=pad)]
    for _, x, y, _ in partitions:
        rows += list(boxes(partition_groups, x, y, pad))
    for name, items in (("roc_top", rows), ("roc_partition", list(boxes(partition_groups, pad=pad)))):
        text = header + "\n" + "".join("\t".join(f"{v:.2f}" for v in box) + "\n" for box in items)
        Path(f"{stem}.{name}.tsv").write_text(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--run", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--marks", help="also write each level's group boxes, grown by --pad um, for the pictures "
                        "(FILE.roc_top.tsv in the block's frame, FILE.roc_partition.tsv in the partition's)")
    parser.add_argument("--pad", type=float, default=6.0)
    parser.add_argument("--used", help="list of the top's spare cells that a metal-only change uses")
    parser.add_argument("--release", help="release named in the title")
    parser.add_argument("--target", default="spare-map", help="make target named in the header")
    args = parser.parse_args()

    sizes = lef_widths(args.lef)
    levels = {}
    for level, path in (("roc_partition", args.partition), ("roc_top", args.top)):
        cells = read_def(path)
        missing = sorted({c[1] for c in cells if c[0].startswith("u_spare_") and c[1] not in sizes})
        if missing:
            sys.exit(f"spare_map: no LEF size for {missing}")
        groups = groups_of(cells, sizes)
        if not groups:
            sys.exit(f"spare_map: {path} holds no spare group")
        mixes = {mix(group) for group in groups.values()}
        if len(mixes) != 1:
            sys.exit(f"spare_map: {path}: the groups differ in their cells: {sorted(mixes)}")
        levels[level] = (cells, groups, mixes.pop())

    used = None
    if args.used:
        try:
            used = set(used_spares.read(args.used, {c[0] for c in levels["roc_top"][0]}))
        except used_spares.ListError as error:
            sys.exit(f"spare_map: {error}")

    partitions = [(c[0], c[2], c[3], c[4]) for c in levels["roc_top"][0] if c[1] == "roc_partition"]
    header = ("Group", "Site", "Lower left, um", "Upper right, um", "Cells", "Flops")
    title = "Bidasoa-ROC Spare-Cell Map" + (f", Release {args.release}" if args.release else "")
    rule = "=" * max(42, len(title))
    lines = [
        f".. Generated by scripts/spare_map.py (make {args.target}) from the final DEFs of",
        f".. {args.run}; do not edit.",
        "",
        rule,
        title,
        rule,
        "",
        f"The spare-cell groups of both levels as the final layouts of {args.run} place",
        "them. Every group holds the same cells:",
        f"{levels['roc_partition'][2]} (sg13g2 cells), all fixed. Coordinates are the box",
        "of a group's cells in its level's frame. Inputs are tied (data, scan",
        "and clock pins low, reset pins high) and outputs open (Integration",
        "Notes, section 10.2).",
        "",
    ]
    if used is not None:
        groups_used = sorted({name.split(".")[0] for name in used})
        change = f"The metal-only change of release {args.release}" if args.release else "A metal-only change"
        lines += [
            f"{change} joins {len(used)} cells of {len(groups_used)} top groups to the",
            f"logic (``{args.used}``), so their inputs leave the ties and their",
            "outputs drive the logic. They keep their places and are listed in the",
            "column In use. Section 3 gives the cells that those groups keep for a later",
            "change, and every other group keeps its whole mix.",
            "",
        ]
    lines += [
        "1. roc_partition",
        "================",
        "",
        f"{len(levels['roc_partition'][1])} groups in each partition. At the top, a partition's group lies at",
        "the partition's origin plus the coordinates below (all copies in",
        "orientation N):",
        "",
    ]
    lines += table([(f"``{name}``", f"{x:.2f}, {y:.2f}", orient) for name, x, y, orient in sorted(partitions)],
                   ("Partition", "Origin, um", "Orientation"))
    lines += [""]
    lines += table(level_rows(levels["roc_partition"][1]), header)
    lines += ["", "2. roc_top", "==========", "", f"{len(levels['roc_top'][1])} groups in the top's own logic.", ""]
    lines += table(level_rows(levels["roc_top"][1], used), header + (("In use",) if used is not None else ()))
    if used is not None:
        names, rows = capacity_rows(levels["roc_top"][1], used)
        lines += ["", "3. Capacity left", "================", "",
                  "The table gives, for each kit cell of the mix, how many the groups",
                  "with cells in use leave unused.", ""]
        lines += table(rows, ("Kit cell", "Mix", *[f"``{name}``" for name in names]))
    Path(args.out).write_text("\n".join(lines) + "\n")
    if args.marks:
        write_marks(args.marks, levels, partitions, args.pad)
    print(f"spare_map: {len(levels['roc_partition'][1])} partition and {len(levels['roc_top'][1])} top groups in {args.out}")


if __name__ == "__main__":
    main()
