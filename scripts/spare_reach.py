#!/usr/bin/env python3
# ---------------------------------------------------------------
# spare_reach.py : registers out of spare reach at 160 MHz
# ---------------------------------------------------------------
"""List the registers whose setup slack at 160 MHz cannot pay for a
join from their nearest spare-cell group.

    scripts/spare_reach.py --checks CHECKS --partition DEF --top DEF --lef LEF... --run RUN --out FILE
    scripts/spare_reach.py ... --compare FILE

The slacks are the worst setup slack at each register's data input in
the func160 sessions at the slow corner (CHECKS/LEVEL/timing/
func160.slow/paths.tsv). A partition register takes the worst of the
partition's own session and of its four copies in the top's flat
session. The distance is the one that the spare-cell check measures,
from the register's centre to the nearest group's outline. The join
cost is Specification section 10.4's for a path through a spare gate
and the driver that it loads.

--compare writes nothing and fails when FILE is not the list that
these inputs give. Exit status 0 on success, 1 when the lists differ,
2 when an input cannot be read.
"""
import argparse
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

import check_spares

MODE = "func160"
CORNER = "slow"
COLUMNS = ["check", "start", "end", "launch", "capture", "slack"]
PARTITION = re.compile(r"^u_partition(\d)/(.+)$")

# join cost by distance
WIRE_FF_PER_UM = 0.17
PIN_FF = 3.0
COST_NS_PER_FF = 0.65 / 52.0
COST_LOW_NS_PER_FF = 0.5 / 52.0


def join_cost(distance, per_ff=COST_NS_PER_FF):
    return per_ff * (WIRE_FF_PER_UM * distance + PIN_FF)


def read_slacks(path):
    """Worst setup slack at each endpoint pin of a session."""
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != COLUMNS:
        raise check_spares.InputError(f"{path}: header is not {' '.join(COLUMNS)}")
    slacks = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            raise check_spares.InputError(f"{path}:{number}: {len(fields)} fields")
        if fields[0] not in ("setup", "hold"):
            raise check_spares.InputError(f"{path}:{number}: check '{fields[0]}'")
        try:
            slack = float(fields[5])
        except ValueError:
            raise check_spares.InputError(f"{path}:{number}: slack '{fields[5]}' is no number") from None
        if not math.isfinite(slack):
            raise check_spares.InputError(f"{path}:{number}: slack '{fields[5]}' is not finite")
        if fields[0] == "setup":
            slacks[fields[2]] = min(slack, slacks.get(fields[2], math.inf))
    if not slacks:
        raise check_spares.InputError(f"{path}: no setup path")
    return slacks


def data_pins(master):
    pins = [pin for pin in ("D",) if pin in master.inputs()]
    if "CLK" in master.inputs() and "GATE" in master.inputs():
        pins.append("GATE")
    return pins


def registers(layout, masters):
    """Each register outside the groups: its data pins, nearest group and distance."""
    groups = defaultdict(list)
    for name in layout.components:
        if name.startswith(check_spares.GROUP_PREFIX):
            area = check_spares.box(layout, masters, name)
            if area is None:
                raise check_spares.InputError(f"{layout.path}: spare cell {name} is not placed")
            groups[name.partition(".")[0]].append(area)
    if not groups:
        raise check_spares.InputError(f"{layout.path}: no spare-cell group")
    outlines = {group: (min(a[0] for a in areas), min(a[1] for a in areas),
                        max(a[2] for a in areas), max(a[3] for a in areas))
                for group, areas in groups.items()}
    found = {}
    for name, component in layout.components.items():
        master = masters[component["master"]]
        if name.startswith(check_spares.GROUP_PREFIX) or not master.sequential:
            continue
        cell = check_spares.box(layout, masters, name)
        if cell is None:
            raise check_spares.InputError(f"{layout.path}: register {name} is not placed")
        centre = ((cell[0] + cell[2]) / 2, (cell[1] + cell[3]) / 2)
        distance, group = min((check_spares.distance(centre, area), group) for group, area in outlines.items())
        found[name] = (data_pins(master), group, distance)
    return found


def reach(level, found, slacks):
    """Rows of the registers out of reach, the count timed and the count untimed."""
    rows, timed, untimed = [], 0, []
    low = 0
    for name, (pins, group, distance) in sorted(found.items()):
        worst = min((slacks[f"{name}/{pin}"] for pin in pins if f"{name}/{pin}" in slacks), default=None)
        if worst is None:
            untimed.append(name)
            continue
        timed += 1
        cost = join_cost(distance)
        if worst < cost:
            rows.append((name, group, distance, worst, cost))
            if worst < join_cost(distance, COST_LOW_NS_PER_FF):
                low += 1
    return rows, timed, untimed, low


def render(levels, run, command):
    out = [".. Generated by scripts/spare_reach.py (make spare-reach). Do not edit.", "",
           "============================",
           "Spare Reach at 160 MHz",
           "============================", "",
           f"The registers below are those of release 4.0's final layouts ({run}) whose",
           f"worst setup slack at the data input, in mode ``{MODE}`` at the slow corner,",
           "is less than the cost of a join from their nearest spare-cell group.",
           "The cost is that of a path through a spare gate and the driver that it",
           f"loads, {COST_NS_PER_FF * 1000:.1f} ps/fF for the wire from the group at",
           f"{WIRE_FF_PER_UM} fF/um and a {PIN_FF:g} fF input pin (Specification, section",
           "10.4). A partition register counts with the worst slack of the",
           "partition's own timing and of its four copies in the top's flat",
           "timing. Registers clocked by ``clk_ring`` alone, and registers whose",
           "data input has no path among the synchronous clocks, are not timed",
           "here and are counted apart.", "",
           f"The list was made with ``{command}``.", ""]
    summary = []
    for level, (rows, timed, untimed, low) in levels.items():
        summary.append((f"``{level}``", str(timed), str(len(untimed)), str(len(rows)), str(low)))
    out += ["The registers of each level are counted in the following table. The last",
            "column counts those that cannot pay even the lower cost of section 10.4",
            f"({COST_LOW_NS_PER_FF * 1000:.1f} ps/fF).", ""]
    out += check_spares_table(summary, ("Level", "Timed", "Not timed", "Out of reach", "Below the lower cost"))
    for level, (rows, timed, untimed, low) in levels.items():
        title = f"{level}"
        out += ["", title, "=" * len(title), ""]
        if not rows:
            out += [f"Every timed register of ``{level}`` can pay for a join from its nearest group.", ""]
            continue
        out += [f"The {len(rows)} registers of ``{level}`` out of reach are listed below, by slack.", ""]
        body = [(f"``{name}``", group[len(check_spares.GROUP_PREFIX):], f"{distance:.1f}", f"{worst:+.3f}",
                 f"{cost:.3f}") for name, group, distance, worst, cost in sorted(rows, key=lambda r: (r[3], r[0]))]
        out += check_spares_table(body, ("Register", "Nearest group", "Distance (um)", "Slack (ns)",
                                         "Join cost (ns)"))
    return "\n".join(out) + "\n"


def check_spares_table(rows, header):
    widths = [max(len(str(row[i])) for row in list(rows) + [header]) for i in range(len(header))]
    line = "  ".join("=" * width for width in widths)
    out = [line, "  ".join(str(header[i]).ljust(widths[i]) for i in range(len(header))).rstrip(), line]
    out += ["  ".join(str(row[i]).ljust(widths[i]) for i in range(len(header))).rstrip() for row in rows]
    return out + [line]


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--checks", required=True)
    parser.add_argument("--partition", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--run", required=True)
    group = parser.add_mutually_exclusive_group(required=True)
    group.add_argument("--out")
    group.add_argument("--compare")
    args = parser.parse_args()

    checks = Path(args.checks)
    try:
        masters = check_spares.read_lefs(args.lef)
        layouts = {"roc_partition": check_spares.Layout(args.partition), "roc_top": check_spares.Layout(args.top)}
        for level, layout in layouts.items():
            if layout.design != level:
                raise check_spares.InputError(f"{layout.path} holds {layout.design}, not {level}")
            unknown = {c["master"] for c in layout.components.values()} - set(masters)
            if unknown:
                raise check_spares.InputError(f"{layout.path}: masters missing from the LEFs: {sorted(unknown)[:3]}")
        sessions = {level: read_slacks(checks / level / "timing" / f"{MODE}.{CORNER}" / "paths.tsv")
                    for level in layouts}
        found = {level: registers(layout, masters) for level, layout in layouts.items()}
    except (OSError, check_spares.InputError) as error:
        print(f"spare-reach: cannot read: {error}")
        return 2

    # partition registers take the worst of their own session and every copy
    partition_slacks = dict(sessions["roc_partition"])
    top_slacks = {}
    copies = set()
    for pin, slack in sessions["roc_top"].items():
        match = PARTITION.match(pin)
        if match:
            copies.add(match.group(1))
            partition_slacks[match.group(2)] = min(slack, partition_slacks.get(match.group(2), math.inf))
        else:
            top_slacks[pin] = slack
    if copies != {"0", "1", "2", "3"}:
        print(f"spare-reach: cannot read: the top's session times partition copies {sorted(copies)}, not 0 to 3")
        return 2
    for level, slacks in (("roc_partition", partition_slacks), ("roc_top", top_slacks)):
        stray = [pin for pin in slacks if "/" in pin and pin.rsplit("/", 1)[1] in ("D", "GATE")
                 and pin.rsplit("/", 1)[0] not in found[level] and not pin.startswith(check_spares.GROUP_PREFIX)
                 and "u_macro" not in pin]
        if stray:
            print(f"spare-reach: cannot read: {level} endpoints on no register of its DEF: {stray[:3]}")
            return 2

    levels = {"roc_partition": reach("roc_partition", found["roc_partition"], partition_slacks),
              "roc_top": reach("roc_top", found["roc_top"], top_slacks)}
    text = render(levels, args.run, "make spare-reach")
    for level, (rows, timed, untimed, low) in levels.items():
        print(f"spare-reach: {level} {len(rows)} of {timed} timed registers out of reach"
              f" ({low} below the lower cost), {len(untimed)} not timed")

    if args.out:
        Path(args.out).write_text(text)
        print(f"spare-reach: wrote {args.out}")
        return 0
    try:
        committed = Path(args.compare).read_text()
    except OSError as error:
        print(f"spare-reach: cannot read: {error}")
        return 2
    if committed != text:
        old = set(committed.splitlines())
        new = set(text.splitlines())
        print(f"spare-reach: FAIL, {args.compare} is not the list of these layouts"
              f" ({len(new - old)} lines new, {len(old - new)} gone)")
        for line in sorted(new - old)[:5]:
            print(f"  new   {line}")
        for line in sorted(old - new)[:5]:
            print(f"  gone  {line}")
        return 1
    print(f"spare-reach: PASS, {args.compare} is the list of these layouts")
    return 0


if __name__ == "__main__":
    sys.exit(main())
