#!/usr/bin/env python3
# ---------------------------------------------------------------
# scan_sdf_result.py : verdict of a Poppy scan shift run with SDF
# ---------------------------------------------------------------
"""Judge a Poppy scan shift run with SDF delays and timing checks.

    tools/scan_sdf_result.py --log run.log --tchk tchk.rpt --chains 16

The run passes only when the bench passed on every chain, notifiers
were injecting X, and the timing check report holds no violation; the
annotation is judged by gatesim_log.py. A missing or unread line
fails.
"""
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

TCHK_LINE = re.compile(r"^\[tchk\] timing checks \((?P<mode>[^,]+), unit 1ps\): (?P<count>\d+) violation\(s\)")
TCHK_HEADER = ["t", "instance", "cell", "check", "t_ref", "t_event", "limit", "short_by"]
CHAIN_LINE = re.compile(r"^chain\s+(\d+)\s+length\s+\d+\s+(pass|FAIL)\s+(\d+)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True)
    parser.add_argument("--tchk", required=True)
    parser.add_argument("--chains", type=int, required=True)
    args = parser.parse_args()

    faults = []
    for path in (args.log, args.tchk):
        if not Path(path).is_file():
            print(f"FAIL: {path} missing")
            return 1
    log = Path(args.log).read_text().splitlines()

    # ===============================================================
    # Timing checks
    # ===============================================================
    summaries = [TCHK_LINE.match(line) for line in log if line.startswith("[tchk]")]
    if len(summaries) != 1 or summaries[0] is None:
        faults.append(f"{args.log}: expected one readable [tchk] line, found {len(summaries)}")
        summary = None
    else:
        summary = summaries[0]
        if summary["mode"] != "notifier x-injection ON":
            faults.append(f"timing checks ran as '{summary['mode']}', without X from notifiers")
    report = Path(args.tchk).read_text().splitlines()
    if not report or report[0].split("\t") != TCHK_HEADER:
        faults.append(f"{args.tchk}: no report header")
        rows = []
    else:
        rows = [line.split("\t") for line in report[1:] if line.strip()]
    if summary is not None and int(summary["count"]) != len(rows):
        faults.append(f"{args.tchk}: {len(rows)} rows against {summary['count']} violations counted")
    if rows:
        faults.append(f"{len(rows)} timing check violations")
        groups = Counter((row[1], row[3]) for row in rows if len(row) == len(TCHK_HEADER))
        for (instance, check), count in groups.most_common(10):
            print(f"  {count:6d}  {check:10s} {instance}")

    # ===============================================================
    # Bench
    # ===============================================================
    chains = {}
    for line in log:
        match = CHAIN_LINE.match(line)
        if match:
            chains[int(match[1])] = (match[2], int(match[3]))
    passed = [chain for chain, (verdict, _) in chains.items() if verdict == "pass"]
    if sorted(chains) != list(range(args.chains)) or len(passed) != args.chains:
        faults.append(f"{len(passed)} of {args.chains} chains passed")
    if "BENCH PASS" not in log or "BENCH FAIL" in log:
        faults.append("the bench did not pass")

    bits = sum(count for _, count in chains.values())
    print(f"scan shift with delays: {len(passed)} of {args.chains} chains, {bits} bits checked, "
          f"{len(rows)} violations")
    for fault in faults:
        print(f"FAIL: {fault}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
