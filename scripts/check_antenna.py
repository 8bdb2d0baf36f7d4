#!/usr/bin/env python3
# ---------------------------------------------------------------
# check_antenna.py : verdict on the stricter antenna deck's reports
# ---------------------------------------------------------------
"""Judge the stricter antenna deck's report of each level.

    scripts/check_antenna.py --deck STRICT.drc DIR [DIR ...]

Each DIR is named after the level's top cell and holds CELL.lyrdb,
run.log and seconds from the deck's run. Exit status 1 on any failure.
"""
import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

STANDING = 220.0

METALS = [("Metal1", "m1_ratio"), ("Metal2", "sum_m1_m2"), ("Metal3", "sum_m1_m3"),
          ("Metal4", "sum_m1_m4"), ("Metal5", "sum_m1_m5"), ("TopMetal1", "sum_m1_tm1"),
          ("TopMetal2", "sum_m1_tm2")]
VIAS = [("Via1", "sum_v1"), ("Via2", "sum_v1_v2"), ("Via3", "sum_v1_v3"),
        ("Via4", "sum_v1_v4"), ("TopVia1", "sum_v1_tv1"), ("TopVia2", "sum_v1_tv2")]

# ===============================================================
# Rules of the deck
# ===============================================================
# category: (ratio property, limit, highest ratio that stands)
RULES = {
    "Ant.a": ("ratio", 200.0, None),
    "Ant.c": ("ratio", 20.0, None),
    "Ant.g": (None, 0.16, None),
    "Ant.h": (None, None, None),
    "Ant.i": (None, None, None),
}
for layer, prop in METALS:
    RULES[f"Ant.b_{layer}"] = (prop, 200.0, STANDING)
    RULES[f"Ant.e_{layer}"] = (prop, 20000.0, None)
for layer, prop in VIAS:
    RULES[f"Ant.d_{layer}"] = (prop, 20.0, None)
    RULES[f"Ant.f_{layer}"] = (prop, 500.0, None)

# Expressions that the stricter copy must hold, and the kit's that it
# must not: without them the copy is the kit's own deck.
STRICT_TEXT = ["put('has_diode', 0)",
               '{ "d" => diode, var =>',
               "area(d) > 0.16 ? 0 : area(#{var})"]
KIT_TEXT = ["area(d) > 0.16 ? 1 : 0"]

VALUE = re.compile(r"^\[#(\w+)\] (?:float|double|int): (\S+)$")
SHAPE = re.compile(r"^(?:polygon|box): \((.*)\)$")
EXECUTED = re.compile(r"Executing (?:rule )?(Ant\.\S+)\s*$")
CRASH = re.compile(r"\bERROR\b|Error reading|\(RuntimeError\)|in Executable")


def check_deck(path):
    errors = []
    if not path.is_file():
        return [f"missing deck copy {path}"]
    text = path.read_text()
    errors += [f"deck copy lacks {item!r}" for item in STRICT_TEXT if item not in text]
    errors += [f"deck copy still holds the kit's {item!r}" for item in KIT_TEXT if item in text]
    return errors


def check_log(path):
    if not path.is_file():
        return [f"missing log {path}"]
    text = path.read_text(errors="replace")
    errors = [f"log: {line.strip()}" for line in text.splitlines() if CRASH.search(line)]
    if "Starting 7.1 Antenna Rules table" not in text:
        errors.append("log: the antenna rules never started")
    executed = {match.group(1) for line in text.splitlines() if (match := EXECUTED.search(line))}
    missing = [name for name in RULES if name not in executed]
    if missing:
        errors.append(f"log: {len(missing)} rules not executed ({', '.join(missing[:4])} ...)")
    return errors


def location(text):
    match = SHAPE.match(text)
    if not match:
        return None
    points = [tuple(float(number) for number in pair.split(",")) for pair in match.group(1).split(";")]
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2


def read_report(path, cell, deck):
    """Markers as (category, ratio, location), and the errors found."""
    if not path.is_file():
        return [], [f"missing report {path}"]
    try:
        root = ElementTree.parse(path).getroot()
    except ElementTree.ParseError as error:
        return [], [f"unreadable report {path}: {error}"]
    errors = []

    top = root.findtext("top-cell")
    if top != cell:
        errors.append(f"report is of cell {top}, not {cell}")
    generator = root.findtext("generator") or ""
    if deck.name not in generator:
        errors.append(f"report was written by {generator!r}, not {deck.name}")

    # categories with their limits
    declared = {}
    for category in root.findall("categories/category"):
        name = category.findtext("name")
        declared[name] = category.findtext("description") or ""
        if category.find("categories/category") is not None:
            errors.append(f"category {name} has subcategories")
    for name in sorted(set(declared) - set(RULES)):
        errors.append(f"unknown category {name}")
    for name in [name for name in RULES if name not in declared]:
        errors.append(f"category {name} missing: its rule never wrote output")
    for name, (_, limit, _) in RULES.items():
        if limit is None or name not in declared:
            continue
        numbers = re.findall(r"(\d+(?:\.\d+)?)", declared[name])
        if not numbers or float(numbers[-1]) != limit:
            errors.append(f"{name} limit reads {declared[name]!r}, expected {limit:g}")

    markers = []
    for item in root.findall("items/item"):
        name = (item.findtext("category") or "").strip("'")
        if name not in RULES:
            errors.append(f"marker in unknown category {name}")
            continue
        values = {}
        where = None
        for value in item.findall("values/value"):
            text = (value.text or "").strip()
            if match := VALUE.match(text):
                values[match.group(1)] = float(match.group(2))
            elif where is None and (point := location(text)):
                where = point
            else:
                errors.append(f"{name}: unparsed value {text!r}")
        prop = RULES[name][0]
        ratio = values.get(prop) if prop else None
        if prop and ratio is None:
            errors.append(f"{name}: marker without its ratio {prop}")
        if where is None:
            errors.append(f"{name}: marker without a location")
        markers.append((name, ratio, where))
    return markers, errors


def judge(markers):
    standing, over = [], []
    for name, ratio, where in markers:
        _, limit, stands = RULES[name]
        if ratio is not None and limit is not None and ratio < limit:
            over.append((name, ratio, where, f"ratio under the limit {limit:g}: misread"))
        elif stands is not None and ratio is not None and ratio <= stands:
            standing.append((name, ratio, where, f"stands (limit {limit:g}, up to {stands:g})"))
        else:
            over.append((name, ratio, where, "over" if limit is None else f"over {stands or limit:g}"))
    return standing, over


def marker_line(name, ratio, where, verdict):
    figure = "ratio    --" if ratio is None else f"ratio {ratio:9.2f}"
    at = "at ?" if where is None else f"at ({where[0]:.2f}, {where[1]:.2f})"
    return f"  {name:<16} {figure}  {at:<26} {verdict}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--deck", type=Path, required=True)
    parser.add_argument("--show", type=int, default=40, help="failing markers listed per level")
    parser.add_argument("folders", nargs="+", type=Path)
    args = parser.parse_args()

    failed = False
    deck_errors = check_deck(args.deck)
    for error in deck_errors:
        print(f"FAIL  {error}")
    failed |= bool(deck_errors)

    for folder in args.folders:
        cell = folder.name
        markers, errors = read_report(folder / f"{cell}.lyrdb", cell, args.deck)
        errors += check_log(folder / "run.log")
        standing, over = judge(markers)

        for row in standing:
            print(marker_line(*row))
        for row in over[:args.show]:
            print(marker_line(*row))
        if len(over) > args.show:
            print(f"  ... and {len(over) - args.show} more over the limit")
        for error in errors:
            print(f"FAIL  {cell}: {error}")

        gates = {where for _, _, where in markers}
        ratios = [ratio for _, ratio, _ in markers if ratio is not None]
        worst = f"{max(ratios):.2f}" if ratios else "none at or over 200"
        seconds_file = folder / "seconds"
        seconds = seconds_file.read_text().strip() if seconds_file.is_file() else "?"
        verdict = "FAIL" if errors or over else "pass"
        print(f"antenna {cell}: {len(markers)} markers on {len(gates)} gates, {len(standing)} standing, "
              f"{len(over)} over, worst ratio {worst}, deck {seconds} s: {verdict}")
        failed |= verdict == "FAIL"

    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
