#!/usr/bin/env python3
# ---------------------------------------------------------------
# power_summary.py : table of the power points of both levels
# ---------------------------------------------------------------

import argparse
import json
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from power_points import CORNERS, GRADES, POINTS, MAIN_POINT, workload  # noqa: E402

DROP_LIMIT = 1.5
PARTITIONS = 4
FIGURES = ["power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
           "macro_power_mw", "leakage_power_mw", "internal_power_mw", "switching_power_mw",
           "workload_ns", "ir_drop_pct"]


def fail(text):
    sys.exit(f"power_summary: {text}")


def read_report(path):
    if not path.is_file():
        fail(f"no report {path}")
    report = json.loads(path.read_text())
    checks = report.get("checks", {})
    for check in ("power", "ir"):
        if check not in checks:
            fail(f"{path}: no {check} check")
    figures = {}
    for check in ("power", "ir"):
        for key, entry in checks[check].get("figures", {}).items():
            figures[key] = entry["value"] if isinstance(entry, dict) else entry
    for key in FIGURES:
        if key not in figures:
            fail(f"{path}: no figure {key}")
    text = json.dumps(checks["power"])
    window = re.search(r'"text": "[^"]*? on the run ([^,"]+), mode (\w+), corner (\w+)', text)
    if not window:
        fail(f"{path}: the power check names no run, mode and corner")
    return {
        "name": report.get("name"),
        "power_status": checks["power"].get("status"),
        "ir_status": checks["ir"].get("status"),
        "figures": figures,
        "run": window.group(1),
        "mode": window.group(2),
        "corner": window.group(3),
        "notes": checks["power"].get("notes", []),
        "window": next((note for note in checks["power"].get("notes", []) if note.startswith("activity is counted from")), None),
        "ir_items": checks["ir"].get("items", []),
    }


def clock_period(folder, port, gated=False):
    """Period of a port's clock over the window, from the run's own
    activity; None for a gated clock that stood still in the window."""
    path = folder / "activity" / "activity.tcl"
    if not path.is_file():
        fail(f"no activity {path}")
    found = re.search(r'^set "::so::activity\(' + re.escape(port) + r'\)" \{(\S+) (\S+)\}', path.read_text(), re.M)
    if not found:
        fail(f"{path}: no activity of {port}")
    if float(found.group(1)) <= 0.0:
        if gated:
            return None
        fail(f"{path}: {port} does not toggle in the window")
    return 2e9 / float(found.group(1))


def partition_added(folder, top):
    """Each partition's power as the top's run added it: power_mw less its
    instance table, shared over the four copies."""
    path = folder / "power" / "instances.tsv"
    if not path.is_file():
        fail(f"no instance table {path}")
    total = 0.0
    for line in path.read_text().splitlines()[1:]:
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"{path}: unparsed line {line!r}")
        total += float(fields[5]) * 1e3
    return (top["figures"]["power_mw"] - total) / PARTITIONS


def partition_taken(top):
    for note in top["notes"]:
        found = re.search(r"each roc_partition counts with the ([0-9.]+) mW", note)
        if found:
            return float(found.group(1))
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--main", required=True, help="folder of the main runs (LEVEL/report.json)")
    parser.add_argument("--points", required=True, help="folder of the other points (POINT/LEVEL/report.json)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rows = []
    problems = []
    taken_rows = []
    for name, window, mode, corner in POINTS:
        base = pathlib.Path(args.main) if name == MAIN_POINT else pathlib.Path(args.points) / name
        partition = read_report(base / "roc_partition" / "report.json")
        top = read_report(base / "roc_top" / "report.json")
        for level, result in (("roc_partition", partition), ("roc_top", top)):
            if result["mode"] != mode or result["corner"] != CORNERS[corner]:
                problems.append(f"{level} {name}: run in {result['mode']} at {result['corner']}")
            if result["power_status"] != "pass":
                problems.append(f"{level} {name}: power {result['power_status']}")
            if result["run"] != workload(mode):
                problems.append(f"{level} {name}: power taken on the run {result['run']}, not {workload(mode)}")
            if result["window"] is None:
                problems.append(f"{level} {name}: the power check names no window")
            rows.append((level, name, window, mode, corner, result))

        # The measured copy's own clock, whatever copy sign-off's period
        # check read. A partition's clocks stop behind its hub's gates
        # between bursts, so the partition is judged on the hub's
        # ungated clk_core (the top's, in the top run of the same point),
        # and on its own where that runs.
        top_period = clock_period(base / "roc_top", "clk_core")
        for level, period in (("roc_top", top_period),
                              ("roc_partition", clock_period(base / "roc_partition", "clk_core", gated=True))):
            if period is None:
                continue
            if abs(period - GRADES[mode]) > 0.01 * GRADES[mode]:
                problems.append(f"{level} {name}: clk_core runs at {period:.4f} ns in the window, not {GRADES[mode]}")

        # the top must count each partition at the partition's power of this point
        expected = partition["figures"]["power_mw"]
        if name == MAIN_POINT:
            taken = partition_taken(top)
            how = "its own whole run"
        else:
            taken = partition_added(base / "roc_top", top)
            how = "passed in"
        if taken is None:
            problems.append(f"roc_top {name}: no partition figure is seen in the top's power")
        elif abs(taken - expected) > 0.0005 + 1e-4 * expected:
            problems.append(f"roc_top {name}: partitions counted at {taken:.4f} mW, the partition's run gives {expected:.4f}")
        else:
            taken_rows.append((name, how, expected, taken))

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    header = ["level", "point", "window", "mode", "period_ns", "corner"] + FIGURES + \
             ["drop_over_limit", "ir_status", "run"]
    lines = ["\t".join(header)]
    for level, name, window, mode, corner, result in rows:
        figures = result["figures"]
        over = "yes" if figures["ir_drop_pct"] > DROP_LIMIT else "no"
        lines.append("\t".join([level, name, window, mode, f"{GRADES[mode]}", CORNERS[corner]] +
                               [f"{figures[key]:.4f}" for key in FIGURES] +
                               [over, result["ir_status"], result["name"]]))
    (out / "points.tsv").write_text("\n".join(lines) + "\n")

    table = ["Generated by scripts/power_summary.py from the sign-off runs of each point.", "",
             "=============  ====================  =======  ======  ========  ========  ========  ========  =======",
             "Level          Point                 Power    Clock   Macro     Leakage   Drop      Drop      Run",
             "                                     (mW)     (mW)    (mW)      (mW)      (%)       judged",
             "=============  ====================  =======  ======  ========  ========  ========  ========  =======",
             ]
    for level, name, window, mode, corner, result in rows:
        figures = result["figures"]
        table.append(f"{level:<13}  {name:<20}  {figures['power_mw']:7.2f}  {figures['clock_power_mw']:6.2f}  "
                     f"{figures['macro_power_mw']:8.3f}  {figures['leakage_power_mw']:8.4f}  "
                     f"{figures['ir_drop_pct']:8.3f}  {result['ir_status']:<8}  {result['name']}")
    table.append(table[2])
    (out / "points.rst").write_text("\n".join(table) + "\n")
    lines = ["point\thow\tpartition_run_mw\ttaken_by_top_mw"]
    lines += [f"{name}\t{how}\t{expected:.4f}\t{taken:.4f}" for name, how, expected, taken in taken_rows]
    (out / "partition_taken.tsv").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))

    for level, name, window, mode, corner, result in rows:
        if result["figures"]["ir_drop_pct"] > DROP_LIMIT:
            print(f"power_summary: {level} {name}: static drop {result['figures']['ir_drop_pct']:.3f}% "
                  f"over {DROP_LIMIT}% (a finding, the grid stays)")
    if problems:
        for problem in problems:
            print(f"power_summary: FAIL {problem}")
        sys.exit(1)
    print(f"power_summary: {len(rows)} runs, every point in its mode and corner, partitions taken from their own runs")


if __name__ == "__main__":
    main()
