#!/usr/bin/env python3
# ---------------------------------------------------------------
# check_layout_targets.py : utilization and channels from DEF
# ---------------------------------------------------------------
"""Hold a DEF to the floorplan targets of the specification.

    scripts/check_layout_targets.py utilization --def PARTITION.def --lef LEF...
    scripts/check_layout_targets.py channels    --def TOP.def --lef PARTITION.lef
    scripts/check_layout_targets.py outline     --def TOP.def --lef PARTITION.lef

Utilization is the area of every cell and macro over the core (the
rows' bounding box), fill and decap cells excluded, and taps, scan,
tree and repair cells included. Exit status 1 on a miss, a missing
file or an unread component.
"""
import argparse
import re
import sys
from pathlib import Path

# A row of the partition core is 0.36 points and a site 0.04; the
# routed cell area moves by about 0.2 points from run to run.
UTILIZATION_TARGET = 54.0
UTILIZATION_TOLERANCE = 0.5
CHANNEL_LIMIT = 25.0
ASPECT_TARGET = 8.0
ASPECT_TOLERANCE_PCT = 0.5
FILL = re.compile(r"^sg13g2_(fill|decap)_")
PARTITION = re.compile(r"^u_partition\d+$")
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)(.*)$")
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def read_sizes(paths):
    sizes = {}
    for path in paths:
        text = Path(path).read_text()
        for site in re.finditer(r"^SITE\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", site.group(2))
            if size:
                sizes[f"SITE {site.group(1)}"] = (float(size.group(1)), float(size.group(2)))
        for macro in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", macro.group(2))
            if size:
                sizes[macro.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if die is None:
        raise ValueError("no DIEAREA")
    die = tuple(int(value) / units for value in die.groups())
    rows = []
    for row in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        site = row.group(1)
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in row.groups()[1:])
        rows.append((site, x, y, x + count_x * max(step_x, 1), y + count_y * step_y if count_y > 1 else y))
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END\s+COMPONENTS", text, re.M | re.S)
    if section is None:
        raise ValueError("no COMPONENTS section")
    components, problems = [], []
    for statement in section.group(2).split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        match = COMPONENT.match(statement)
        if match is None:
            problems.append(f"unread component '{statement[:80]}'")
            continue
        placement = PLACEMENT.search(match.group(3))
        if placement is None:
            problems.append(f"unplaced component {match.group(1)}")
            continue
        components.append((match.group(1).replace("\\", ""), match.group(2), int(placement.group(2)) / units,
                           int(placement.group(3)) / units, placement.group(4)))
    if len(components) + len(problems) != int(section.group(1)):
        problems.append(f"COMPONENTS holds {section.group(1)} entries, {len(components) + len(problems)} read")
    return units, die, rows, components, problems


def row_box(rows, sizes, units):
    missing = sorted({row[0] for row in rows if f"SITE {row[0]}" not in sizes})
    if missing:
        raise ValueError(f"no LEF size for site {missing[0]}")
    left = min(row[1] for row in rows) / units
    bottom = min(row[2] for row in rows) / units
    right = max(row[3] for row in rows) / units
    top = max(row[4] / units + sizes[f"SITE {row[0]}"][1] for row in rows)
    return left, bottom, right, top


def utilization(args):
    sizes = read_sizes(args.lef)
    units, die, rows, components, problems = read_def(args.definition)
    if not rows:
        problems.append("no ROW statements")
    for problem in problems:
        print(f"FAIL  {problem}")
    if problems:
        return 1
    left, bottom, right, top = row_box(rows, sizes, units)
    core = (right - left) * (top - bottom)
    counted = {"cells": 0.0, "macros": 0.0}
    fill = 0
    for name, master, *_ in components:
        if master not in sizes:
            print(f"FAIL  no LEF size for {master} ({name})")
            return 1
        width, height = sizes[master]
        if FILL.match(master):
            fill += 1
            continue
        counted["macros" if not master.startswith("sg13g2_") else "cells"] += width * height
    value = 100.0 * (counted["cells"] + counted["macros"]) / core
    status = "pass" if abs(value - UTILIZATION_TARGET) <= UTILIZATION_TOLERANCE else "FAIL"
    print(f"die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um = {(die[2] - die[0]) * (die[3] - die[1]):.0f} um2")
    print(f"core {right - left:.2f} x {top - bottom:.2f} um = {core:.0f} um2 (rows' bounding box)")
    print(f"cells {counted['cells']:.0f} um2, macros {counted['macros']:.0f} um2, {fill} fill and decap cells left out")
    print(f"{status}  utilization {value:.2f}% against {UTILIZATION_TARGET:.1f} +- {UTILIZATION_TOLERANCE:.1f} points")
    return 0 if status == "pass" else 1


def outline(args):
    sizes = read_sizes(args.lef)
    units, die, rows, components, problems = read_def(args.definition)
    for problem in problems:
        print(f"FAIL  {problem}")
    if problems:
        return 1
    width, height = die[2] - die[0], die[3] - die[1]
    aspect = width / height
    error = 100.0 * (aspect - ASPECT_TARGET) / ASPECT_TARGET
    status = "pass" if abs(error) <= ASPECT_TOLERANCE_PCT else "FAIL"
    print(f"die {width:.2f} x {height:.2f} um = {width * height:.0f} um2")
    partitions = [(name, master) for name, master, *_ in components if PARTITION.match(name)]
    for name, master in partitions[:1]:
        if master in sizes:
            part_width, part_height = sizes[master]
            print(f"partition {master} {part_width:.2f} x {part_height:.2f} um = {part_width * part_height:.0f} um2")
    print(f"{status}  aspect {aspect:.4f}:1, {error:+.2f}% from {ASPECT_TARGET:.0f}:1 (at most {ASPECT_TOLERANCE_PCT} %)")
    return 0 if status == "pass" else 1


def channels(args):
    sizes = read_sizes(args.lef)
    units, die, rows, components, problems = read_def(args.definition)
    for problem in problems:
        print(f"FAIL  {problem}")
    if problems:
        return 1
    boxes = []
    for name, master, x, y, orientation in components:
        if not PARTITION.match(name):
            continue
        if master not in sizes:
            print(f"FAIL  no LEF size for {master} ({name})")
            return 1
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes.append((x, y, x + width, y + height, name))
    if len(boxes) != 4:
        print(f"FAIL  {len(boxes)} partitions placed, four expected")
        return 1
    boxes.sort()
    failed = 0
    for first, second in zip(boxes, boxes[1:]):
        gap = second[0] - first[2]
        overlap_y = min(first[3], second[3]) - max(first[1], second[1])
        status = "pass" if 0.0 <= gap <= CHANNEL_LIMIT and overlap_y > 0 else "FAIL"
        failed += status == "FAIL"
        print(f"{status}  channel {first[4]} to {second[4]}: {gap:.2f} um (at most {CHANNEL_LIMIT:.0f}), "
              f"side by side over {max(overlap_y, 0):.2f} um")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("check", choices=["utilization", "channels", "outline"])
    parser.add_argument("--def", dest="definition", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()
    for path in [args.definition, *args.lef]:
        if not Path(path).is_file():
            print(f"FAIL  missing {path}")
            return 1
    try:
        return {"utilization": utilization, "channels": channels, "outline": outline}[args.check](args)
    except (ValueError, AttributeError) as error:
        print(f"FAIL  {args.definition}: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
