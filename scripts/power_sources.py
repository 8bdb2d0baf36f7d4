#!/usr/bin/env python3
# ---------------------------------------------------------------
# power_sources.py : top supply feed points from the routed DEF
# ---------------------------------------------------------------
"""Derive the static-drop feed points of roc_top from its TopMetal2
straps, and write them into, or compare them with, the [power] section
of the sign-off configuration.

    scripts/power_sources.py --def TOP.def --config signoff/roc_top.block.toml --write
    scripts/power_sources.py --def TOP.def --config signoff/roc_top.block.toml

Exit status 1 when the configuration differs from the layout, or on an
unread DEF.
"""
import argparse
import re
import sys
from pathlib import Path

LAYER = "TopMetal2"
STRAP_WIDTH = 10.0
FEED_INSET = 5.0
NETS = ("VDD", "VSS")


def straps(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in
           re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    section = re.search(r"^SPECIALNETS.*?^END SPECIALNETS", text, re.M | re.S)
    if section is None:
        raise ValueError("no SPECIALNETS section")
    found = {net: [] for net in NETS}
    for net in re.finditer(r"^\s*-\s+(\S+)(.*?);\s*$", section.group(0), re.M | re.S):
        if net.group(1) not in found:
            continue
        for width, x0, y0, x1, y1 in re.findall(
                rf"{LAYER}\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                net.group(2)):
            if y0 != y1 or int(width) / units < STRAP_WIDTH - 1e-6:
                continue
            if int(x0) / units > die[0] + FEED_INSET or int(x1) / units < die[2] - FEED_INSET:
                raise ValueError(f"{net.group(1)} strap at y {int(y0) / units} does not span the block")
            found[net.group(1)].append(int(y0) / units)
    for net in NETS:
        if not found[net]:
            raise ValueError(f"no {LAYER} strap of {STRAP_WIDTH:g} um on {net}")
    return die, {net: sorted(set(values), reverse=True) for net, values in found.items()}


def section_lines(die, found):
    lines = []
    for net in NETS:
        lines.append(f"sources.{net} = [")
        for y in found[net]:
            lines.append(f'  ["{LAYER}", {die[0] + FEED_INSET:.2f}, {y:.2f}], '
                         f'["{LAYER}", {die[2] - FEED_INSET:.2f}, {y:.2f}],')
        lines.append("]")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="definition", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--write", action="store_true")
    args = parser.parse_args()
    try:
        die, found = straps(args.definition)
        text = Path(args.config).read_text()
    except (OSError, ValueError, AttributeError) as error:
        print(f"FAIL  {error}")
        return 1
    block = re.search(r"^sources\.VDD = \[.*?^\]\nsources\.VSS = \[.*?^\]\n", text, re.M | re.S)
    if block is None:
        print(f"FAIL  {args.config} has no sources.VDD and sources.VSS lists")
        return 1
    wanted = "\n".join(section_lines(die, found)) + "\n"
    counts = f"{len(found['VDD'])} VDD and {len(found['VSS'])} VSS straps, fed at x {die[0] + FEED_INSET:.2f} and {die[2] - FEED_INSET:.2f} um"
    if args.write:
        Path(args.config).write_text(text[:block.start()] + wanted + text[block.end():])
        print(f"wrote {args.config}: {counts}")
        return 0
    if block.group(0) != wanted:
        print(f"FAIL  {args.config} feed points differ from the layout's {counts}; run with --write")
        return 1
    print(f"pass  feed points match the layout: {counts}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
