#!/usr/bin/env python3
# ---------------------------------------------------------------
# bench_phases.py : crossing phase bins summed over bench runs
# ---------------------------------------------------------------
"""Sum the top-level bench's crossing phase bins over the runs of one
clk_core period and fail on an empty bin.

    python3 scripts/bench_phases.py LOG [LOG ...]

Every log must hold the bench's header line and one BENCH PHASES line
of each crossing, and all logs must share one clk_core period. Exit
status 1 on an empty bin, a missing or malformed line, no log, or logs
of different periods.
"""
import argparse
import re
import sys
from pathlib import Path

CROSSINGS = ("request", "acknowledge", "core_ready")
BINS = 16

HEADER = re.compile(r"^BENCH: test (\S+), seed (\d+), clk_core ([0-9.]+) ns")
PHASES = re.compile(r"^BENCH PHASES (\S+)(.*)$")


def read_log(path):
    header = None
    bins = {}
    problems = []
    for line in path.read_text(errors="replace").splitlines():
        match = HEADER.match(line)
        if match:
            header = match.groups()
            continue
        match = PHASES.match(line)
        if not match:
            continue
        kind, rest = match.groups()
        fields = rest.split()
        if kind not in CROSSINGS or len(fields) != BINS or not all(f.isdigit() for f in fields):
            problems.append(f"unparsed line: {line}")
            continue
        if kind in bins:
            problems.append(f"second line for {kind}")
        bins[kind] = [int(f) for f in fields]
    if header is None:
        problems.append("no header line")
    for kind in CROSSINGS:
        if kind not in bins:
            problems.append(f"no BENCH PHASES line for {kind}")
    return header, bins, problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("logs", nargs="*", type=Path)
    args = parser.parse_args()

    if not args.logs:
        print("FAIL  no log given")
        return 1

    totals = {kind: [0] * BINS for kind in CROSSINGS}
    periods = set()
    failed = False
    for path in args.logs:
        if not path.is_file():
            print(f"FAIL  missing {path}")
            failed = True
            continue
        header, bins, problems = read_log(path)
        for problem in problems:
            print(f"FAIL  {path}: {problem}")
        if problems:
            failed = True
            continue
        periods.add(header[2])
        for kind in CROSSINGS:
            totals[kind] = [a + b for a, b in zip(totals[kind], bins[kind])]

    if len(periods) > 1:
        print(f"FAIL  logs of more than one clk_core period: {', '.join(sorted(periods))} ns")
        failed = True

    period = ", ".join(sorted(periods)) or "unknown"
    print(f"clk_core {period} ns, {len(args.logs)} runs, phase of each crossing in sixteenths of clk_core")
    print(f"{'crossing':<12}" + "".join(f"{b:>6}" for b in range(BINS)) + f"{'total':>8}")
    for kind in CROSSINGS:
        row = totals[kind]
        print(f"{kind:<12}" + "".join(f"{n:>6}" for n in row) + f"{sum(row):>8}")
        empty = [b for b, n in enumerate(row) if n == 0]
        if empty:
            print(f"FAIL  {kind}: bins {', '.join(str(b) for b in empty)} empty")
            failed = True

    print("bench_phases: FAIL" if failed else "bench_phases: PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
