#!/usr/bin/env python3
# ---------------------------------------------------------------
# path_classes.py : worst path of each class from the path report
# ---------------------------------------------------------------
"""Worst setup and hold path of each path class, by mode and corner.

Reads the path report of the flat timing sessions (path_report.tsv)
and prints one row for each class, check and mode with the worst
slack at the slow and fast corners and the path that sets it. Every
row of the report falls into exactly one class; a row that none takes
stops the script.
"""

import argparse
import csv
import re
import sys

MACRO_OUTPUT = r"u_macro/A_DOUT\["
MACRO_INPUT  = r"u_macro/A_"

# (class, test on endpoint, start, launch and capture); the first match wins
CLASSES = [
    ("lane outputs",       lambda e, s, l, c: e.startswith("lane_data")),
    ("array outputs",      lambda e, s, l, c: e.startswith("array_ctl")),
    ("other outputs",      lambda e, s, l, c: "/" not in e and "." not in e and "$" not in e),
    ("scan inputs",        lambda e, s, l, c: s.startswith("scan_in")),
    ("adc inputs",         lambda e, s, l, c: s.startswith("adc_")),
    ("reset release",      lambda e, s, l, c: e.endswith("/RESET_B") or e.endswith("/SET_B")),
    ("table read",         lambda e, s, l, c: "u_pedestal_table" in s and re.search(MACRO_OUTPUT, s)),
    ("bank read",          lambda e, s, l, c: "u_buffer" in s and re.search(MACRO_OUTPUT, s)),
    ("table input",        lambda e, s, l, c: "u_pedestal_table" in e and re.search(MACRO_INPUT, e)),
    ("bank input",         lambda e, s, l, c: "u_buffer" in e and re.search(MACRO_INPUT, e)),
    ("crossings",          lambda e, s, l, c: l != c and not l.startswith("clk_ring") and not c.startswith("clk_ring")),
    ("lane arithmetic",    lambda e, s, l, c: ".u_lane." in e),
    ("buffer write",       lambda e, s, l, c: "u_write_merge" in e or "u_buffer" in e),
    ("ring",               lambda e, s, l, c: l.startswith("clk_ring") or c.startswith("clk_ring")),
    ("other inputs",       lambda e, s, l, c: "/" not in s and "." not in s and "$" not in s),
    ("partition clk_core", lambda e, s, l, c: e.startswith("u_partition") and c == "clk_core"),
    ("partition other",    lambda e, s, l, c: e.startswith("u_partition")),
    ("top clk_core",       lambda e, s, l, c: c == "clk_core"),
    ("top other",          lambda e, s, l, c: True),
]


def classify(row):
    values = (row["endpoint"], row["start_slow"], row["launch"], row["capture"])
    for name, test in CLASSES:
        if test(*values):
            return name
    sys.exit(f"path_classes: no class for {row['endpoint']}")


def slack(text):
    try:
        return float(text)
    except ValueError:
        return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="path_report.tsv")
    parser.add_argument("--modes", default="func,func160")
    parser.add_argument("--out", help="TSV of the rows printed")
    args = parser.parse_args()
    modes = args.modes.split(",")

    worst = {}
    count = 0
    with open(args.report) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            if row["mode"] not in modes:
                continue
            count += 1
            name = classify(row)
            key = (name, row["check"], row["mode"])
            entry = worst.setdefault(key, {"slow": None, "fast": None, "path_slow": "", "path_fast": "", "ends": 0})
            entry["ends"] += 1
            for corner in ("slow", "fast"):
                value = slack(row[f"slack_{corner}"])
                if value is None:
                    continue
                if entry[corner] is None or value < entry[corner]:
                    entry[corner] = value
                    start = row[f"start_{corner}"]
                    entry[f"path_{corner}"] = f"{start} -> {row['endpoint']}"
    if count == 0:
        sys.exit(f"path_classes: no row of modes {args.modes} in {args.report}")

    order = [name for name, _ in CLASSES]
    rows = []
    for (name, check, mode), entry in sorted(worst.items(), key=lambda item: (order.index(item[0][0]), item[0][1], item[0][2])):
        rows.append([name, check, mode, str(entry["ends"]),
                     "-" if entry["slow"] is None else f"{entry['slow']:.3f}",
                     "-" if entry["fast"] is None else f"{entry['fast']:.3f}",
                     entry["path_slow"] if check == "setup" else entry["path_fast"]])
    header = ["class", "check", "mode", "ends", "slack_slow", "slack_fast", "worst_path"]
    widths = [18, 5, 7, 6, 10, 10, 0]
    for line in [header] + rows:
        print("  ".join(value.ljust(width) if width else value for value, width in zip(line, widths)))
    if args.out:
        with open(args.out, "w", newline="") as handle:
            writer = csv.writer(handle, delimiter="\t", lineterminator="\n")
            writer.writerow(header)
            writer.writerows(rows)


if __name__ == "__main__":
    main()
