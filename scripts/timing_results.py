#!/usr/bin/env python3
# ---------------------------------------------------------------
# timing_results.py : judge the flat timing sessions
# ---------------------------------------------------------------
"""Judge the files that timing_session.tcl wrote, one folder a mode
and corner (LEVEL/timing/MODE.CORNER).

    scripts/timing_results.py insertion SESSION...
    scripts/timing_results.py skew      SESSION...
    scripts/timing_results.py flat      SESSION...
    scripts/timing_results.py paths     --table FILE SESSION...

Exit status 1 on any miss, missing file or section, or unread line.
"""
import argparse
import re
import sys
from pathlib import Path

INSERTION_LIMIT = 5.1
PARTITION_SKEW_LIMIT = 0.6
BLOCK_SKEW_LIMIT = 0.8
SYNCHRONOUS = re.compile(r"^clk_(core|word|col)(_out\d+|_\d+)?$")
ANNOTATION_WARNING = re.compile(r"^Warning (164\d|165\d): ")
SPARE_FLOP = re.compile(r"(^|/)u_spare_[^/]*\.")


class Session:
    def __init__(self, folder):
        self.folder = Path(folder)
        self.problems = []
        self.summary = {}
        self.clocks = {}
        self.sinks = []
        self.paths = []
        self.read()

    def fail(self, text):
        self.problems.append(f"{self.folder}: {text}")

    def table(self, name, columns):
        path = self.folder / name
        if not path.is_file():
            self.fail(f"missing {name}")
            return []
        lines = path.read_text().splitlines()
        if not lines or lines[0].split("\t") != columns:
            self.fail(f"{name} has no header {columns}")
            return []
        rows = []
        for number, line in enumerate(lines[1:], 2):
            fields = line.split("\t")
            if len(fields) != len(columns):
                self.fail(f"{name}:{number}: unread line '{line[:80]}'")
                continue
            rows.append(dict(zip(columns, fields)))
        return rows

    def read(self):
        path = self.folder / "summary.tsv"
        if not path.is_file():
            self.fail("missing summary.tsv (session did not run)")
            return
        for line in path.read_text().splitlines():
            fields = line.split("\t")
            if fields[0] == "clock" and len(fields) == 3:
                self.clocks[fields[1]] = float(fields[2])
            elif len(fields) == 2:
                self.summary[fields[0]] = fields[1]
            else:
                self.fail(f"summary.tsv: unread line '{line}'")
        for key in ("level", "mode", "corner", "setup_wns", "setup_tns", "hold_wns", "hold_tns", "path_ends",
                    "clocked_spares"):
            if key not in self.summary:
                self.fail(f"summary.tsv has no {key}")
        if self.summary.get("clocked_spares"):
            names = self.summary["clocked_spares"].split(",")
            self.fail(f"{len(names)} spare flops on a clock but not on the list of cells in use, first {names[0]}")
        if self.summary.get("complete") != "1":
            self.fail("session did not complete")
        log = self.folder / "session.log"
        if not log.is_file():
            self.fail("missing session.log")
        else:
            warnings = [line for line in log.read_text().splitlines() if ANNOTATION_WARNING.match(line)]
            if warnings:
                self.fail(f"{len(warnings)} parasitic annotation warnings, first: {warnings[0]}")
        self.sinks = self.table("sinks.tsv", ["pin", "clocks", "late", "early", "nominal", "kind"])
        self.paths = self.table("paths.tsv", ["check", "start", "end", "launch", "capture", "slack"])
        for row in self.sinks:
            for key in ("late", "early", "nominal"):
                try:
                    row[key] = float(row[key])
                except ValueError:
                    row[key] = None
        for row in self.paths:
            try:
                row["slack"] = float(row["slack"])
            except ValueError:
                self.fail(f"paths.tsv: unread figures at {row['end']}")

    @property
    def name(self):
        return f"{self.summary.get('level', '?')} {self.summary.get('mode', '?')} {self.summary.get('corner', '?')}"


def family(clock):
    match = re.match(r"^clk_(core|word|col|ring)", clock)
    return match.group(1) if match else clock


def partition_of(pin, level):
    if level == "roc_partition":
        return "roc_partition"
    head = pin.split("/", 1)[0]
    return head if re.fullmatch(r"u_partition\d+", head) else "top"


def spread(rows):
    late = [row for row in rows if row["nominal"] is not None]
    if not late:
        return 0.0, None, None
    early = min(late, key=lambda row: row["nominal"])
    last = max(late, key=lambda row: row["nominal"])
    return last["nominal"] - early["nominal"], early, last


# ===============================================================
# Skew of one path
# ===============================================================
def clock_sinks(rows):
    return {row["pin"].rsplit("/", 1)[0]: row for row in rows}


def path_skew(sinks, path):
    """Capture less launch nominal late clock arrival of a path's two
    registers, 'port' or 'gate' where one end is no register, or None
    where a register end has no clock sink."""
    arrivals = []
    for pin in (path["start"], path["end"]):
        if "/" not in pin:
            return "port"
        sink = sinks.get(pin.rsplit("/", 1)[0])
        if sink is None or sink["nominal"] is None:
            return None
        if sink["kind"] == "gate":
            return "gate"
        arrivals.append(sink["nominal"])
    return arrivals[1] - arrivals[0]


# ===============================================================
# Insertion
# ===============================================================
def insertion(sessions):
    failed = 0
    print(f"Insertion from the clk_core pin, limit {INSERTION_LIMIT:.2f} ns (late arrival, with derates)")
    print("Sinks: every register and macro clock pin on clk_core or a divided clock, dividers and reset registers included;")
    print("clk_ring sinks are not reached from clk_core and are left out.")
    for session in sessions:
        if session.summary.get("level") != "roc_top":
            session.fail("insertion is measured at the top, from its clk_core pin")
            continue
        registers = [row for row in session.sinks if row["kind"] != "gate"]
        rows = [row for row in registers if row["clocks"] and
                all(family(clock) in ("core", "word", "col") for clock in row["clocks"].split(","))]
        missing = [row["pin"] for row in registers if row["late"] is None or not row["clocks"]]
        if missing:
            failed += 1
            print(f"FAIL  {session.name}: {len(missing)} sinks without a clock arrival, first {missing[0]}")
        if not rows:
            session.fail("no clock sinks")
            continue
        worst = max((row for row in rows if row["late"] is not None), key=lambda row: row["late"])
        counts = {kind: sum(1 for row in rows if row["kind"] == kind) for kind in ("flop", "macro", "divider", "reset", "ring")}
        used = sum(1 for row in rows if SPARE_FLOP.search(row["pin"]))
        status = "pass" if worst["late"] <= INSERTION_LIMIT else "FAIL"
        failed += status == "FAIL"
        print(f"{status:4}  {session.name:22} {worst['late']:7.3f} ns  sinks {len(rows)} "
              f"(flops {counts['flop']}{f' with {used} spare flops in use' if used else ''}, macros {counts['macro']}, "
              f"dividers {counts['divider']}, reset registers {counts['reset']}, ring registers {counts['ring']})  "
              f"worst {worst['pin']}")
    return failed


# ===============================================================
# Skew
# ===============================================================
def skew(sessions):
    failed = 0
    print(f"Skew of late clock arrivals: {PARTITION_SKEW_LIMIT} ns per domain within a partition, "
          f"{BLOCK_SKEW_LIMIT} ns block-wide per clock and across crossing paths")
    print("Sinks: register and macro clock pins that launch or capture data; divider registers,")
    print("which generate clocks, the reset pipeline (u_reset_tree, u_hubN.reset_n), which launches")
    print("resets timed by recovery and removal, and the clk_ring tree's sinks (in the shift mode too)")
    print("are left out. Skew is the spread")
    print("of late clock arrivals at one corner, read with unit derates (sinks.tsv nominal);")
    print("at a crossing it is the difference of the two registers' arrivals, on data paths only.")
    for session in sessions:
        level = session.summary.get("level")
        data = [row for row in session.sinks
                if row["kind"] in ("flop", "macro") and row["clocks"] and "," not in row["clocks"]
                and family(row["clocks"]) in ("core", "word", "col")]
        if not data:
            session.fail("no data sinks")
            continue
        missing = [row["pin"] for row in data if row["nominal"] is None]
        if missing:
            failed += 1
            print(f"FAIL  {session.name}: {len(missing)} sinks without a clock arrival, first {missing[0]}")
        multiple = [row["pin"] for row in session.sinks if "," in row["clocks"] and row["kind"] != "gate"]
        if multiple:
            failed += 1
            print(f"FAIL  {session.name}: {len(multiple)} sinks on several clocks, first {multiple[0]}")

        # per domain within each partition
        groups = {}
        for row in data:
            groups.setdefault((partition_of(row["pin"], level), row["clocks"]), []).append(row)
        for (partition, clock), rows in sorted(groups.items()):
            if partition == "top":
                continue
            value, early, late = spread(rows)
            status = "pass" if value <= PARTITION_SKEW_LIMIT else "FAIL"
            failed += status == "FAIL"
            print(f"{status:4}  {session.name:22} {partition:14} {clock:12} {value:6.3f} ns  "
                  f"sinks {len(rows):5d}  {early['nominal']:.3f} to {late['nominal']:.3f}")

        # block-wide per clock family
        families = {}
        for row in data:
            families.setdefault(family(row["clocks"]), []).append(row)
        for name, rows in sorted(families.items()):
            value, early, late = spread(rows)
            status = "pass" if value <= BLOCK_SKEW_LIMIT else "FAIL"
            failed += status == "FAIL"
            print(f"{status:4}  {session.name:22} {'block':14} clk_{name:8} {value:6.3f} ns  "
                  f"sinks {len(rows):5d}  {early['pin']} to {late['pin']}")

        # crossings between clk_core and a divided clock
        sinks = clock_sinks(data)
        crossings = []
        for row in session.paths:
            if family(row["launch"]) == family(row["capture"]):
                continue
            if {family(row["launch"]), family(row["capture"])} - {"core", "word", "col"}:
                continue
            if "core" not in (family(row["launch"]), family(row["capture"])):
                continue
            if {row["start"].rsplit("/", 1)[0], row["end"].rsplit("/", 1)[0]} - set(sinks):
                continue
            if row["end"].endswith("/RESET_B"):
                continue
            crossings.append(row)
        for row in crossings:
            row["arrival_skew"] = abs(path_skew(sinks, row))
        if crossings:
            worst = max(crossings, key=lambda row: row["arrival_skew"])
            status = "pass" if worst["arrival_skew"] <= BLOCK_SKEW_LIMIT else "FAIL"
            failed += status == "FAIL"
            print(f"{status:4}  {session.name:22} {'crossings':14} {'':12} {worst['arrival_skew']:6.3f} ns  "
                  f"paths {len(crossings):5d}  {worst['start']} to {worst['end']}")
        else:
            print(f"n/a   {session.name:22} crossings: none between clk_core and a divided clock in this mode")
    return failed


# ===============================================================
# Flat timing
# ===============================================================
def flat(sessions):
    failed = 0
    print("Flat timing, worst and total negative slack (ns)")
    print(f"{'':5} {'level':14} {'mode':6} {'corner':6} {'setup WNS':>10} {'setup TNS':>11} {'hold WNS':>10} {'hold TNS':>11}  parasitics")
    for session in sessions:
        summary = session.summary
        try:
            figures = [float(summary[key]) for key in ("setup_wns", "setup_tns", "hold_wns", "hold_tns")]
        except (KeyError, ValueError):
            session.fail("summary.tsv has no slack figures")
            continue
        if summary.get("level") == "roc_top" and summary.get("blocks") != "4":
            session.fail(f"the top was read with {summary.get('blocks')} partition parasitics, not 4")
        status = "pass" if figures[0] >= 0 and figures[2] >= 0 else "FAIL"
        failed += status == "FAIL"
        print(f"{status:5} {summary['level']:14} {summary['mode']:6} {summary['corner']:6} "
              f"{figures[0]:10.3f} {figures[1]:11.3f} {figures[2]:10.3f} {figures[3]:11.3f}  {summary.get('spef')}")
    return failed


# ===============================================================
# Path report
# ===============================================================
def clock_group(clock):
    return "clk_" + family(clock) + ("_out" if "_out" in clock else "")


def paths(sessions, table):
    rows = {}
    corners = set()
    unknown = 0
    for session in sessions:
        mode, corner = session.summary.get("mode"), session.summary.get("corner")
        corners.add(corner)
        sinks = clock_sinks(session.sinks)
        for row in session.paths:
            if not (SYNCHRONOUS.match(row["launch"]) and SYNCHRONOUS.match(row["capture"])):
                continue
            value = path_skew(sinks, row)
            if value is None:
                unknown += 1
                if unknown == 1:
                    session.fail(f"paths.tsv: no clock sink for {row['start']} or {row['end']}")
                value = "unknown"
            row["skew_text"] = value if isinstance(value, str) else f"{round(value, 3) + 0.0:.3f}"
            row["arrival_skew"] = value
            key = (session.summary.get("level"), mode, row["check"], row["end"])
            rows.setdefault(key, {})[corner] = row
    if corners != {"slow", "fast"}:
        print(f"FAIL  the report needs the slow and fast corners, has {sorted(c for c in corners if c)}")
        return 1
    incomplete = [key for key, by_corner in rows.items() if set(by_corner) != corners]
    lines = ["level\tmode\tcheck\tendpoint\tstart_slow\tlaunch\tcapture\tslack_slow\tskew_slow\tstart_fast\tslack_fast\tskew_fast"]
    negative = 0
    for key in sorted(rows):
        slow, fast = rows[key].get("slow"), rows[key].get("fast")
        if slow is None or fast is None:
            continue
        negative += min(slow["slack"], fast["slack"]) < 0
        lines.append("\t".join([*key, slow["start"], slow["launch"], slow["capture"], f"{slow['slack']:.3f}",
                                slow["skew_text"], fast["start"], f"{fast['slack']:.3f}", fast["skew_text"]]))
    Path(table).parent.mkdir(parents=True, exist_ok=True)
    Path(table).write_text("\n".join(lines) + "\n")
    print(f"{len(lines) - 1} endpoints among clk_core, clk_word, clk_col and the forwarded clocks in {table}")
    print(f"{negative} of them with a negative slack at some corner (judged by the flat timing check)")
    print("skew: capture less launch late clock arrival with unit derates (sinks.tsv nominal), 'port' or 'gate' without a second register")
    worst = {}
    for key, by_corner in rows.items():
        for corner, row in by_corner.items():
            group = (key[1], key[2], clock_group(row["launch"]), clock_group(row["capture"]), corner)
            if group not in worst or row["slack"] < worst[group][0]["slack"]:
                worst[group] = (row, worst.get(group, (None, 0))[1] + 1)
            else:
                worst[group] = (worst[group][0], worst[group][1] + 1)
    summary = ["mode\tcheck\tlaunch\tcapture\tcorner\tendpoints\tslack\tskew\tstart\tend"]
    for group in sorted(worst):
        row, count = worst[group]
        summary.append("\t".join([*group, str(count), f"{row['slack']:.3f}", row["skew_text"], row["start"], row["end"]]))
    summary_path = Path(table).with_name(Path(table).stem + "_summary.tsv")
    summary_path.write_text("\n".join(summary) + "\n")
    print(f"worst path of each clock pair, mode, check and corner in {summary_path}")
    groups = {}
    for key, by_corner in rows.items():
        if "slow" in by_corner:
            row = by_corner["slow"]
            group = (key[1], key[2], family(row["launch"]) + ("_out" if "_out" in row["launch"] else ""),
                     family(row["capture"]) + ("_out" if "_out" in row["capture"] else ""))
            groups.setdefault(group, []).append((row["slack"], row["arrival_skew"]))
    for group in sorted(groups):
        slacks = [slack for slack, _ in groups[group]]
        skews = [abs(value) for _, value in groups[group] if not isinstance(value, str)]
        largest = f"{max(skews):6.3f}" if skews else "   n/a"
        print(f"      {group[0]:6} {group[1]:6} clk_{group[2]:9} -> clk_{group[3]:9} ends {len(slacks):6d}  "
              f"worst slow slack {min(slacks):8.3f}  largest slow |skew| {largest}")
    if unknown:
        print(f"FAIL  {unknown} paths with a register end that has no clock sink")
        return 1
    if incomplete:
        print(f"FAIL  {len(incomplete)} endpoints lack a corner, first {incomplete[0]}")
        return 1
    if len(lines) == 1:
        print("FAIL  no path among the clocks")
        return 1
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("check", choices=["insertion", "skew", "flat", "paths"])
    parser.add_argument("sessions", nargs="+")
    parser.add_argument("--table")
    args = parser.parse_args()

    sessions = [Session(folder) for folder in args.sessions]
    if args.check == "insertion":
        failed = insertion(sessions)
    elif args.check == "skew":
        failed = skew(sessions)
    elif args.check == "flat":
        failed = flat(sessions)
    else:
        if not args.table:
            print("FAIL  no --table given")
            return 1
        failed = paths(sessions, args.table)

    problems = [problem for session in sessions for problem in session.problems]
    for problem in problems:
        print(f"FAIL  {problem}")
    if failed or problems:
        print(f"{args.check}: FAIL ({failed} misses, {len(problems)} input faults)")
        return 1
    print(f"{args.check}: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
