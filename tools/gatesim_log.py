#!/usr/bin/env python3
# ---------------------------------------------------------------
# gatesim_log.py : poppy's SDF and timing-check reports, read
# ---------------------------------------------------------------
"""Reads one poppy run with SDF: the annotation line of its log must
show every SDF entry applied, and its timing-check report is written as
a neutral table (time_ps, instance, cell, check, limit_ps, short_by_ps)
with instance paths from the block's top. Without --report only the
annotation is read."""

import argparse
import re
import sys

ANNOTATION = re.compile(
    r"^\[sdf\] (?P<file>\S+) \((?P<mtm>\w+), scope (?P<scope>[^)]+)\): "
    r"cells (?P<cells_matched>\d+)/(?P<cells>\d+) matched \((?P<not_found>\d+) not found, (?P<mismatch>\d+) CELLTYPE mismatch\); "
    r"IOPATH (?P<iopath>\d+) \((?P<iopath_applied>\d+) applied\); "
    r"INTERCONNECT/PORT (?P<interconnect>\d+) \((?P<interconnect_applied>\d+) applied, (?P<unresolved>\d+) unresolved\); "
    r"TIMINGCHECK (?P<timingcheck>\d+) \((?P<timingcheck_applied>\d+) applied\); .*?"
    r"negative delays clamped (?P<clamped>\d+); skipped constructs (?P<skipped>\d+); parse errors (?P<parse_errors>\d+); .*?"
    r"(?P<infeasible>\d+) infeasible"
    r"(?:; coverage: (?P<full>\d+) of (?P<annotatable>\d+) annotatable instances fully annotated "
    r"\((?P<partial>\d+) partial, (?P<bare>\d+) not, (?P<default_rows>\d+) path rows at default\))?$")
SUMMARY = re.compile(r"^\[tchk\] timing checks \([^,]+, unit 1ps\): (\d+) violation\(s\)")
CHECKS = {"$setup": "setup", "$hold": "hold", "$recovery": "recovery", "$removal": "removal",
          "$width": "width", "$period": "period", "$skew": "skew"}
HEADER = ["t", "instance", "cell", "check", "t_ref", "t_event", "limit", "short_by"]


def fail(text):
    print(f"gatesim_log: FAIL {text}")
    sys.exit(1)


def read_annotation(log_path, allow_default_rows):
    lines = open(log_path, errors="replace").read().splitlines()
    found = [ANNOTATION.match(line) for line in lines if line.startswith("[sdf]")]
    if not found:
        fail(f"{log_path}: no annotation line")
    figures = []
    for match in found:
        if match is None:
            fail(f"{log_path}: annotation line not understood")
        value = {key: (int(text) if text and text.isdigit() else text) for key, text in match.groupdict().items()}
        for key in ("partial", "bare", "default_rows"):
            value[key] = value[key] or 0
        problems = []
        if value["cells_matched"] != value["cells"] or value["not_found"] or value["mismatch"]:
            problems.append(f"cells {value['cells_matched']} of {value['cells']}")
        for kind in ("iopath", "interconnect", "timingcheck"):
            if value[f"{kind}_applied"] != value[kind]:
                problems.append(f"{kind} {value[f'{kind}_applied']} of {value[kind]} applied")
        for key in ("unresolved", "clamped", "skipped", "parse_errors", "infeasible", "partial", "bare"):
            if value[key]:
                problems.append(f"{key} {value[key]}")
        if value["default_rows"] > allow_default_rows:
            problems.append(f"{value['default_rows']} path rows at default")
        if problems:
            fail(f"{value['file']}: " + ", ".join(problems))
        figures.append(value)
    if any("entries were not applied" in line for line in lines):
        fail(f"{log_path}: SDF entries were not applied")
    return figures


def read_report(report_path, log_path, prefix):
    lines = open(report_path).read().splitlines()
    if not lines or lines[0].split("\t") != HEADER:
        fail(f"{report_path}: unexpected header")
    counts = [SUMMARY.match(line) for line in open(log_path, errors="replace").read().splitlines()]
    counts = [int(match.group(1)) for match in counts if match]
    if len(counts) != 1:
        fail(f"{log_path}: {len(counts)} timing-check summaries, expected 1")
    rows = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(HEADER):
            fail(f"{report_path}:{number}: {len(fields)} fields")
        row = dict(zip(HEADER, fields))
        if not row["instance"].startswith(prefix):
            fail(f"{report_path}:{number}: instance {row['instance']} outside {prefix}")
        try:
            numbers = [int(row[key]) for key in ("t", "t_ref", "t_event", "limit", "short_by")]
        except ValueError:
            fail(f"{report_path}:{number}: a time is not a whole number of ps")
        if row["check"] not in CHECKS:
            fail(f"{report_path}:{number}: unknown check {row['check']}")
        if numbers[4] <= 0:
            fail(f"{report_path}:{number}: short by {numbers[4]} ps is no violation")
        rows.append([numbers[0], row["instance"][len(prefix):], row["cell"], CHECKS[row["check"]],
                     numbers[3], numbers[4]])
    if counts[0] != len(rows):
        fail(f"{report_path}: {len(rows)} rows, the log counts {counts[0]}")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--log", required=True)
    parser.add_argument("--report")
    parser.add_argument("--prefix", default="roc_tb.dut.", help="scope of the block's top, with a trailing dot")
    parser.add_argument("--default-rows", type=int, default=0,
                        help="path rows of the models that the SDF does not hold and that keep their default")
    parser.add_argument("--out")
    args = parser.parse_args()

    figures = read_annotation(args.log, args.default_rows)
    rows = []
    if args.report:
        if not args.out:
            fail("--report needs --out")
        rows = read_report(args.report, args.log, args.prefix)
        with open(args.out, "w") as handle:
            handle.write("time_ps\tinstance\tcell\tcheck\tlimit_ps\tshort_by_ps\n")
            for row in rows:
                handle.write("\t".join(str(field) for field in row) + "\n")
    for value in figures:
        print(f"gatesim_log: {value['file']} ({value['mtm']}): {value['cells']} cells, {value['iopath']} paths, "
              f"{value['interconnect']} wires, {value['timingcheck']} checks, all applied; "
              f"{value['default_rows']} path rows at default")
    if args.report:
        print(f"gatesim_log: {len(rows)} timing-check violations")


if __name__ == "__main__":
    main()
