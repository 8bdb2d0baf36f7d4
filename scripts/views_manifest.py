#!/usr/bin/env python3
# ---------------------------------------------------------------
# views_manifest.py : file list of the hand-off views
# ---------------------------------------------------------------
"""Write MANIFEST.tsv for the views folder: each file's size, sha256 and
what it is, under the commit and stage that they were built from."""
import argparse
import hashlib
import json
import os
import re
import subprocess
import sys

CORNERS = {"slow": "slow, 1.08 V, 125 C", "typ": "typical, 1.20 V, 25 C", "fast": "fast, 1.32 V, -40 C"}
MODES = {"func": "functional mode, 140 MHz grade", "func160": "functional mode, 160 MHz grade",
         "shift": "scan shift mode"}


def describe(name, stage, spef_from, runs):
    level, _, rest = name.partition(".")
    parts = rest.split(".")
    if name == "path_report.tsv":
        return "paths among clk_core, clk_word and clk_col at the top, from make check-path-report"
    if rest == "gds":
        return f"merged GDS as sign-off reads it ({level})"
    if rest == "lef":
        return f"abstract LEF with pins, obstructions and antenna areas, from the {stage} database"
    if rest == "routed.v":
        return f"routed netlist with every physical cell, from the {stage} database"
    if rest == "v":
        return "netlist for simulation and equivalence, without fill, decap, tap and antenna cells"
    if len(parts) == 2 and parts[1] == "spef":
        return f"parasitics at the {CORNERS[parts[0]]} corner, copied from {spef_from}/{runs.get(level, level)}/parasitics"
    if len(parts) == 3 and parts[2] == "lib":
        return f"timing view, {MODES[parts[0]]}, {CORNERS[parts[1]]} corner"
    if len(parts) == 3 and parts[1:] == ["chip", "sdc"]:
        return f"chip constraints around the timing view, {MODES[parts[0]]}: forwarded clocks, multicycles, resets"
    if len(parts) == 3 and parts[2] == "sdc":
        return f"constraints standing alone, {MODES[parts[0]]}, arrivals of the {parts[1]} corner"
    if len(parts) == 2 and parts[1] == "sdc":
        return f"constraints standing alone, {MODES[parts[0]]}, every corner"
    sys.exit(f"views_manifest: no description for {name}")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*words):
    return subprocess.run(["git", *words], capture_output=True, text=True, check=True).stdout.strip()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--stage", required=True)
    parser.add_argument("--spef-from", required=True)
    parser.add_argument("--top-run", default="roc_top", help="the sign-off run of the top's layout")
    parser.add_argument("--out", required=True)
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    commit = git("rev-parse", "HEAD")
    changed = git("status", "--porcelain", "--untracked-files=no")
    runs = {"roc_partition": "roc_partition", "roc_top": args.top_run}
    verdicts = []
    for run in runs.values():
        report = os.path.join(args.spef_from, run, "report.json")
        verdict = json.load(open(report)).get("verdict", "none") if os.path.exists(report) else "no report"
        verdicts.append(f"{run} {verdict}")

    rows = ["# Bidasoa-ROC hand-off views, written by scripts/views_manifest.py",
            f"# commit\t{commit}{' with uncommitted changes' if changed else ''}",
            f"# stage\t{args.stage}",
            f"# sign-off runs\t{args.spef_from} ({', '.join(verdicts)})",
            "file\tbytes\tsha256\tcontents"]
    for path in sorted(set(args.files)):
        if os.path.dirname(os.path.abspath(path)) != os.path.abspath(args.folder):
            sys.exit(f"views_manifest: {path} is not in {args.folder}")
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            sys.exit(f"views_manifest: {path} is missing or empty")
        name = os.path.basename(path)
        rows.append(f"{name}\t{os.path.getsize(path)}\t{sha256(path)}\t{describe(name, args.stage, args.spef_from, runs)}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(rows) + "\n")
    print(f"views_manifest: {len(rows) - 5} files in {args.out}")


if __name__ == "__main__":
    main()
