#!/usr/bin/env python3
# ---------------------------------------------------------------
# gating_check.py : verdict of the group checkers over the runs
# ---------------------------------------------------------------
"""Read the logs of the gated build's runs and judge the group checkers.

    gating_check.py DIR RUN... [--seconds N] [--also GROUP...] [--baseline DIR]

Every run must pass the bench and end with the checkers' totals, no
checker may report an error, every group must have been read at least
once over the runs, and in each workload run no hub gate may be open at
an edge of the idle window.
"""
import argparse
import re
import sys
from pathlib import Path

GROUPS = ["hold0", "hold1", "hold2", "hold3", "bank_read", "staging", "pedestal_word", "transfer", "lane_input",
          "lane_stage1", "lane_stage2", "lane_stage3", "low_half", "request", "config", "response", "number", "crc",
          "position", "line", "capture", "hub_core", "hub_word", "hub_col", "hub_reset"]
GROUP_LINE = re.compile(r"^GATING: group (\S+), (\d+) reads compared, (\d+) errors$")
TOTAL_LINE = re.compile(r"^GATING: (\d+) errors$")
OPEN_LINE = re.compile(r"^GATING OPEN (\S+) (\S+) ([0-9.]+) ([0-9.]+) (\d+)$")
FIGURE_LINE = re.compile(r"^FIGURE (idle_start_ns|idle_end_ns) ([0-9.]+)$")


def judge(run, log):
    """Problems of one run, its reads by group and its error count."""
    problems, reads, errors = [], {}, 0
    if not log.is_file():
        return [f"{run}: no log"], reads, errors
    lines = log.read_text(errors="replace").splitlines()
    totals = [TOTAL_LINE.match(line) for line in lines if TOTAL_LINE.match(line)]
    if len(totals) != 1:
        problems.append(f"{run}: {len(totals)} checker totals, expected one (checkers missing or stopped)")
    for line in lines:
        match = GROUP_LINE.match(line)
        if match:
            reads[match[1]] = reads.get(match[1], 0) + int(match[2])
            errors += int(match[3])
    shown = [line for line in lines if line.startswith("GATING ERROR")]
    if errors or shown:
        problems.append(f"{run}: {max(errors, len(shown))} checker errors, first `{shown[0] if shown else ''}`")
    if "BENCH PASS" not in lines:
        problems.append(f"{run}: the bench did not pass")

    if run.endswith("/workload"):
        window = dict((match[1], float(match[2])) for match in map(FIGURE_LINE.match, lines) if match)
        if len(window) != 2:
            problems.append(f"{run}: no idle window in the log")
        else:
            start, end = window["idle_start_ns"], window["idle_end_ns"]
            for match in filter(None, map(OPEN_LINE.match, lines)):
                first, last = float(match[3]), float(match[4])
                if first <= end and last >= start:
                    problems.append(f"{run}: checker errors, {match[1]} {match[2]} open from {first:.3f} to "
                                    f"{last:.3f} ns in the idle window {start:.3f} to {end:.3f} ns")
            if not any(group.startswith("hub_") for group in reads):
                problems.append(f"{run}: no hub gate checked")
    return problems, reads, errors


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("folder", type=Path)
    parser.add_argument("runs", nargs="+")
    parser.add_argument("--seconds", type=int)
    parser.add_argument("--baseline", type=Path)
    parser.add_argument("--also", nargs="*", default=[], help="groups of gates that only some RTL has")
    args = parser.parse_args()
    groups = GROUPS + args.also

    problems, reads, errors, changed = [], {}, 0, []
    for run in args.runs:
        found, run_reads, run_errors = judge(run, args.folder / f"{run}.log")
        if args.baseline and found != judge(run, args.baseline / f"{run}.log")[0]:
            changed.append(run)
        problems += found
        errors += run_errors
        for group, count in run_reads.items():
            reads[group] = reads.get(group, 0) + count
    with (args.folder / "groups.tsv").open("w") as table:
        table.write("group\treads\n")
        for group in groups + sorted(set(reads) - set(groups)):
            table.write(f"{group}\t{reads.get(group, 0)}\n")
    unread = [group for group in groups if reads.get(group, 0) == 0]
    unknown = sorted(set(reads) - set(groups))
    if unread:
        problems.append(f"groups never read: {', '.join(unread)}")
    if unknown:
        problems.append(f"groups not listed here: {', '.join(unknown)}")

    for problem in problems:
        print(f"  {problem}")
    if args.baseline:
        print(f"gating-check: {len(changed)} of {len(args.runs)} runs changed from the logs in {args.baseline}"
              + (f": {', '.join(changed)}" if changed else ""))
    timing = f", {args.seconds} s" if args.seconds is not None else ""
    if problems:
        print(f"gating-check: FAIL, {errors} checker errors, {len(problems)} problems in {len(args.runs)} runs{timing}")
        return 1
    print(f"gating-check: {len(args.runs)} runs, {len(groups)} groups, {sum(reads.values())} reads compared, "
          f"no checker error, hub gates closed in the idle window{timing}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
