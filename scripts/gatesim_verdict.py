#!/usr/bin/env python3
# ---------------------------------------------------------------
# gatesim_verdict.py : verdict of one netlist run with delays
# ---------------------------------------------------------------
"""Judges one run of the routed netlists with SDF delays from its folder
(run.log, violations.tsv, time.txt). An ordinary run passes when the
testbench passed and the timing-check judge failed no violation. A run
with a planted or calibrated fault passes only when it fails where it
must: every failing violation matches the given checks and instances
or lies at an endpoint of the given static timing list, and at least
one does."""

import argparse
import csv
import os
import re
import subprocess
import sys

BENCH = re.compile(r"^BENCH (PASS|FAIL)$")


def stop(text):
    print(f"gatesim_verdict: {text}", file=sys.stderr)
    sys.exit(2)


def bench_result(log):
    if not os.path.isfile(log):
        stop(f"missing {log}")
    results = [match.group(1) for match in map(BENCH.match, open(log, errors="replace").read().splitlines()) if match]
    return results[-1] if results else "NONE"


def read_tsv(path):
    if not os.path.isfile(path):
        stop(f"missing {path}")
    with open(path, newline="") as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def endpoint_instances(path):
    # sta names pins as hierarchy/instance/pin; the simulator joins the
    # hierarchy with dots
    names = set()
    for row in read_tsv(path):
        names.add(row["endpoint"].rsplit("/", 1)[0].replace("/", "."))
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="folder of the run")
    parser.add_argument("--name", required=True)
    parser.add_argument("--lists", required=True)
    parser.add_argument("--expect", choices=["pass", "fail"], default="pass")
    parser.add_argument("--checks", nargs="*", default=[], help="checks that a planted fault must fail")
    parser.add_argument("--instances", help="pattern of the instances that a planted fault must fail")
    parser.add_argument("--endpoints", help="static timing's failing endpoints (TSV with an endpoint column)")
    parser.add_argument("--judge-in-windows", action="append", default=[], metavar="PATTERN",
                        help="instances whose setup and hold the judge takes inside the windows too")
    parser.add_argument("--excuse", nargs=2, action="append", default=[], metavar=("PATTERN", "REASON"),
                        help="instances that the judge excuses by name, for the reason given")
    args = parser.parse_args()

    named = [option for pattern in args.judge_in_windows for option in ("--judge-in-windows", pattern)]
    named += [option for pattern, reason in args.excuse for option in ("--excuse", pattern, reason)]

    bench = bench_result(os.path.join(args.run, "run.log"))
    judge = subprocess.run([sys.executable, "scripts/tchk_judge.py", "--violations",
                            os.path.join(args.run, "violations.tsv"), "--log", os.path.join(args.run, "run.log"),
                            "--lists", args.lists, "--out", os.path.join(args.run, "judge")] + named,
                           capture_output=True, text=True)
    with open(os.path.join(args.run, "judge.log"), "w") as handle:
        handle.write(judge.stdout + judge.stderr)
    if judge.returncode not in (0, 1):
        print(judge.stdout + judge.stderr)
        stop(f"{args.name}: the judge could not read its inputs")

    classified = read_tsv(os.path.join(args.run, "judge", "classified.tsv"))
    counts = {kind: sum(1 for row in classified if row["class"] == kind) for kind in ("list", "window", "failing")}
    failing = [row for row in classified if row["class"] == "failing"]
    seconds = open(os.path.join(args.run, "time.txt")).read().split()[0] if os.path.isfile(
        os.path.join(args.run, "time.txt")) else "-"

    notes = []
    if args.expect == "pass":
        passed = bench == "PASS" and judge.returncode == 0
        if bench != "PASS":
            notes.append(f"bench {bench}")
        if failing:
            notes.append(f"{len(failing)} failing violations")
    else:
        pattern = re.compile(args.instances) if args.instances else None
        listed = endpoint_instances(args.endpoints) if args.endpoints else None
        outside = []
        for row in failing:
            fits = (not args.checks or row["check"] in args.checks)
            fits = fits and (pattern is None or pattern.search(row["instance"]))
            fits = fits and (listed is None or row["instance"] in listed)
            if not fits:
                outside.append(row)
        passed = judge.returncode == 1 and bool(failing) and not outside
        notes.append(f"{len(failing)} failing violations at {len({row['instance'] for row in failing})} registers")
        if outside:
            notes.append(f"{len(outside)} outside the expected places, first {outside[0]['instance']} "
                         f"{outside[0]['check']}")
        if listed is not None:
            seen = {row["instance"] for row in failing}
            missed = sorted(listed - seen)
            notes.append(f"{len(listed)} endpoints listed by static timing, {len(missed)} not failed by this run")
            with open(os.path.join(args.run, "endpoints_not_exercised.txt"), "w") as handle:
                handle.write("".join(name + "\n" for name in missed))

    result = "pass" if passed else "FAIL"
    fields = [args.name, args.expect, bench, str(len(classified)), str(counts["list"]), str(counts["window"]),
              str(counts["failing"]), seconds, result, "; ".join(notes)]
    with open(os.path.join(args.run, "verdict.tsv"), "w") as handle:
        handle.write("run\texpect\tbench\tviolations\tby_list\tby_window\tfailing\tseconds\tresult\tnotes\n")
        handle.write("\t".join(fields) + "\n")
    print(f"gatesim_verdict: {args.name}: {result} (expect {args.expect}; bench {bench}; {len(classified)} violations, "
          f"{counts['list']} by list, {counts['window']} by window, {counts['failing']} failing; {seconds} s)"
          + (f"; {'; '.join(notes)}" if notes else ""))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
