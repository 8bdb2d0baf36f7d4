#!/usr/bin/env python3
# ---------------------------------------------------------------
# power_points.py : sign-off power point files of both levels
# ---------------------------------------------------------------
"""Write signoff/power/LEVEL.POINT.toml for every power point.

Each file holds the [power] settings of one point: mode, bench run,
window, corner and, at the partition's readout points, the macro power
that sign-off's weighting of the SRAM clock energies leaves out, from
the access counts of scripts/macro_energy.py.
"""

import argparse
import json
import pathlib
import sys

GRADES = {"func": 7.1429, "func160": 6.25}

CORNERS = {
    "typ": "typ_1p20V_25C",
    "fast": "fast_1p32V_m40C",
    "slow": "slow_1p08V_125C",
}

# The SRAMs' Liberty of the fast corner is characterized at -55 C.
SRAM_CORNERS = {
    "typ": "typ_1p20V_25C",
    "fast": "fast_1p32V_m55C",
}

# name, window, mode, corner
POINTS = [
    ("readout_func_typ",     "readout", "func",    "typ"),
    ("idle_func_typ",        "idle",    "func",    "typ"),
    ("readout_func160_typ",  "readout", "func160", "typ"),
    ("idle_func160_typ",     "idle",    "func160", "typ"),
    ("readout_func_fast",    "readout", "func",    "fast"),
    ("readout_func160_fast", "readout", "func160", "fast"),
    ("idle_func_slow",       "idle",    "func",    "slow"),
]

# Release 4.0's power targets (Specification, section 12), in mW, each a
# goal on the point's power_mw that sign-off judges
GOALS = {
    ("roc_partition", "readout_func_typ"):    24.0,
    ("roc_partition", "readout_func160_typ"): 27.5,
    ("roc_partition", "idle_func_typ"):       0.5,
    ("roc_partition", "idle_func160_typ"):    0.6,
    ("roc_top", "readout_func_typ"):          103.0,
    ("roc_top", "readout_func160_typ"):       118.0,
    ("roc_top", "idle_func_typ"):             5.0,
    ("roc_top", "idle_func160_typ"):          5.7,
}

MAIN_POINT = "readout_func_typ"
LEVELS = ["roc_partition", "roc_top"]


def fail(text):
    sys.exit(f"power_points: {text}")


def workload(mode):
    if mode == "func":
        return "test=workload"
    return f"test=workload +period_ns={GRADES[mode]}"


def macro_power(folder, mode, corner):
    path = pathlib.Path(folder) / mode / SRAM_CORNERS[corner] / "macro_mw.json"
    if not path.is_file():
        fail(f"no macro power for {mode} at {corner}: {path}")
    data = json.loads(path.read_text())
    if data.get("corner") != SRAM_CORNERS[corner]:
        fail(f"{path} is priced at {data.get('corner')}, not {SRAM_CORNERS[corner]}")
    if data.get("partition") != "u_partition0":
        fail(f"{path} is of {data.get('partition')}, not of the partition that sign-off measures")
    differences = data.get("macro_mw")
    if not isinstance(differences, dict) or not differences:
        fail(f"{path} gives no macro_mw")
    return differences


def point_text(level, name, window, mode, corner, differences):
    lines = [
        "# ---------------------------------------------------------------",
        f"# {level}.{name}.toml : power point, generated",
        "# ---------------------------------------------------------------",
        "# Written by scripts/power_points.py (make power-point-files).",
        "",
    ]
    goal = GOALS.get((level, name))
    if goal is not None:
        # ahead of [power], whose keys the top's run extends
        lines += [
            "# release 4.0's target for this point",
            "[[goal]]",
            'figure = "power_mw"',
            f"max    = {goal}",
            "",
        ]
    lines += [
        "[power]",
        f'mode     = "{mode}"',
        f'workload = "{workload(mode)}"',
        f'from_ns  = "{window}_start_ns"',
        f'to_ns    = "{window}_end_ns"',
        f'corner   = "{CORNERS[corner]}"',
    ]
    if differences:
        lines.append("")
        lines.append("# SRAM clock energy of the counted accesses that sign-off's")
        lines.append("# independent-duty weighting leaves out, per instance")
        for cell in sorted(differences):
            value = float(differences[cell])
            if value < 0.0:
                fail(f"{level} {name}: {cell} has a negative difference {value}")
            if value > 0.0:
                lines.append(f"macro_mw.{cell} = {value:.4f}")
    return "\n".join(lines) + "\n"


def partition_power(report_path):
    """The partition's power of a point, from its run's report."""
    path = pathlib.Path(report_path)
    if not path.is_file():
        fail(f"no partition report {path}")
    report = json.loads(path.read_text())
    power = report.get("checks", {}).get("power", {})
    if power.get("status") != "pass":
        fail(f"{path}: the partition's power check did not pass ({power.get('status')})")
    value = power.get("figures", {}).get("power_mw", {})
    value = value.get("value") if isinstance(value, dict) else value
    if not isinstance(value, (int, float)) or value <= 0.0:
        fail(f"{path}: no partition power")
    return value


def top_run(point_file, report_path, out):
    """The top's point with each partition's power of the same point passed in."""
    text = pathlib.Path(point_file).read_text()
    if "macro_mw.roc_partition" in text:
        fail(f"{point_file} already sets the partition's power")
    value = partition_power(report_path)
    lines = [text.rstrip("\n"), "",
             f"# each partition at the power of its own run of this point ({report_path})",
             f"macro_mw.roc_partition = {value:.6f}"]
    pathlib.Path(out).parent.mkdir(parents=True, exist_ok=True)
    pathlib.Path(out).write_text("\n".join(lines) + "\n")
    print(f"power_points: {out}: roc_partition at {value:.4f} mW")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--macro", help="folder of MODE/CORNER/macro_mw.json from macro_energy.py")
    parser.add_argument("--top-point", help="the top's point file, to which the partition's power is added")
    parser.add_argument("--partition-report", help="the partition's run of the same point")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    if args.top_point:
        if not args.partition_report:
            fail("--top-point needs --partition-report")
        top_run(args.top_point, args.partition_report, args.out)
        return
    if not args.macro:
        fail("--macro is needed to write the point files")

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for name, window, mode, corner in POINTS:
        differences = {}
        if window == "readout":
            differences = macro_power(args.macro, mode, corner)
        for level in LEVELS:
            # the top holds no SRAM of its own
            text = point_text(level, name, window, mode, corner,
                              differences if level == "roc_partition" else {})
            (out / f"{level}.{name}.toml").write_text(text)


if __name__ == "__main__":
    main()
