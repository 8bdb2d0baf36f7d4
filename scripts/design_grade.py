#!/usr/bin/env python3
# ---------------------------------------------------------------
# design_grade.py : design file at another clk_core period
# ---------------------------------------------------------------
"""Writes a copy of a design file whose clk_core period is another
grade's. The clocks named by --follow are divided from clk_core and
keep their ratio to it; every other clock keeps its period."""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True)
    parser.add_argument("--period", type=float, required=True, help="clk_core period in ns")
    parser.add_argument("--follow", nargs="*", default=["clk_word", "clk_col"],
                        help="ports of clocks divided from clk_core")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)

    clocks = design.get("clocks") or []
    core = [clock for clock in clocks if clock.get("port") == "clk_core"]
    if len(core) != 1:
        sys.exit(f"design_grade: {args.design} has {len(core)} clk_core entries, expected 1")
    base = float(core[0]["period_ns"])
    if args.period <= 0.0:
        sys.exit("design_grade: the period must be positive")

    for clock in clocks:
        if clock.get("port") != "clk_core" and clock.get("port") not in args.follow:
            continue
        ratio = float(clock["period_ns"]) / base
        if abs(ratio - round(ratio)) > 1.0e-4:
            sys.exit(f"design_grade: {clock['port']} is not a whole multiple of clk_core")
        for key in ("period_ns", "target_ns"):
            if clock.get(key) is not None:
                clock[key] = round(args.period * round(ratio), 4)
        print(f"design_grade: {clock['port']} {clock['period_ns']} ns")

    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
