#!/usr/bin/env python3
# ---------------------------------------------------------------
# tchk_judge.py : judge a gate-level run's timing violations
# ---------------------------------------------------------------
import argparse
import os
import re
import sys

VIOLATION_HEADER = ["time_ps", "instance", "cell", "check", "limit_ps", "short_by_ps"]
EXCLUSION_HEADER = ["instance", "cell", "pin", "checks", "reason", "source"]
DOMAIN_HEADER = ["instance", "cell", "clock_pin", "clocks", "family", "reset", "read_across"]
RELEASED_HEADER = ["instance", "pin", "released_by"]

CHECKS = {"setup", "hold", "recovery", "removal", "width", "period", "skew"}
REASONS = {"reset_sync_first", "raw_release", "sync_first", "held_word", "scan_crossing"}
FAMILIES = {"core", "ring", "none"}
WINDOW_KINDS = ("core_reset", "ring_reset", "test_mode")
RESET_CHECKS = {"recovery", "removal"}
DATA_CHECKS = {"setup", "hold"}

WINDOW_LINE = re.compile(r"^BENCH WINDOW (\S+) (\S+) (\S+)\s*$")
REASON_WORD = re.compile(r"^[a-z][a-z0-9_]*$")


class InputError(Exception):
    pass


# ===============================================================
# Inputs
# ===============================================================
def read_table(path, header):
    try:
        with open(path, encoding="utf-8") as table:
            text = table.read()
    except (OSError, UnicodeDecodeError) as error:
        raise InputError(f"cannot read {path}: {error}")
    if not text.endswith("\n"):
        raise InputError(f"{path}: last line is not complete")
    lines = text.split("\n")[:-1]
    if not lines or lines[0].split("\t") != header:
        raise InputError(f"{path}: header is not {' '.join(header)}")
    rows = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(header):
            raise InputError(f"{path}:{number}: {len(fields)} fields, expected {len(header)}")
        rows.append((number, dict(zip(header, fields))))
    return rows


def read_lists(folder):
    domains = {}
    for number, row in read_table(os.path.join(folder, "domains.tsv"), DOMAIN_HEADER):
        if row["family"] not in FAMILIES or row["read_across"] not in ("yes", "no"):
            raise InputError(f"domains.tsv:{number}: family {row['family']}, read_across {row['read_across']}")
        if row["instance"] in domains:
            raise InputError(f"domains.tsv:{number}: {row['instance']} listed twice")
        domains[row["instance"]] = row
    if not domains:
        raise InputError("domains.tsv lists no cell")

    exclusions = {}
    for number, row in read_table(os.path.join(folder, "exclusions.tsv"), EXCLUSION_HEADER):
        checks = set(row["checks"].split(","))
        if row["reason"] not in REASONS or not checks <= CHECKS:
            raise InputError(f"exclusions.tsv:{number}: reason {row['reason']}, checks {row['checks']}")
        if row["instance"] not in domains:
            raise InputError(f"exclusions.tsv:{number}: {row['instance']} is not in domains.tsv")
        for check in checks:
            exclusions.setdefault(row["instance"], {}).setdefault(check, []).append((row["pin"], row["reason"]))

    released = {}
    for number, row in read_table(os.path.join(folder, "released.tsv"), RELEASED_HEADER):
        if row["instance"] not in domains:
            raise InputError(f"released.tsv:{number}: {row['instance']} is not in domains.tsv")
        for check in RESET_CHECKS:
            for pin, reason in exclusions.get(row["instance"], {}).get(check, []):
                if pin == row["pin"]:
                    raise InputError(f"released.tsv:{number}: {row['instance']}/{pin} is also excluded ({reason})")
        released[row["instance"]] = row["released_by"]
    return domains, exclusions, released


def read_windows(paths):
    windows = []
    for path in paths:
        try:
            with open(path, encoding="utf-8", errors="replace") as log:
                lines = log.readlines()
        except OSError as error:
            raise InputError(f"cannot read {path}: {error}")
        for number, line in enumerate(lines, start=1):
            if not line.startswith("BENCH WINDOW"):
                continue
            match = WINDOW_LINE.match(line)
            if not match or match.group(1) not in WINDOW_KINDS:
                raise InputError(f"{path}:{number}: window line not understood: {line.strip()}")
            try:
                start, end = float(match.group(2)), float(match.group(3))
            except ValueError:
                raise InputError(f"{path}:{number}: window times not understood: {line.strip()}")
            if end < start:
                raise InputError(f"{path}:{number}: window ends before it starts")
            windows.append((match.group(1), start * 1000.0, end * 1000.0))
    return windows


def read_violations(path):
    violations = []
    for number, row in read_table(path, VIOLATION_HEADER):
        if row["check"] not in CHECKS:
            raise InputError(f"{path}:{number}: unknown check {row['check']}")
        try:
            row["time"] = int(row["time_ps"])
            int(row["limit_ps"])
            int(row["short_by_ps"])
        except ValueError:
            raise InputError(f"{path}:{number}: a time is not a whole number of ps")
        violations.append(row)
    return violations


# ===============================================================
# Instances named on the command line
# ===============================================================
# A test may judge the setup and hold of some registers inside the
# reset and mode windows too, and excuse others by name with a written
# reason. Only the power-up reset still excuses the first kind, since
# their inputs are unknown until the registers without a reset are
# first clocked. A pattern of the first kind that matches no cell
# fails, because its checks would go unjudged. One of the second kind
# that matches none excuses nothing and is only reported.
def named_instances(domains, window_patterns, excuses):
    judged_in_windows = {}
    for pattern in window_patterns:
        try:
            expression = re.compile(pattern)
        except re.error as error:
            raise InputError(f"--judge-in-windows {pattern}: {error}")
        cells = [name for name in domains if expression.search(name)]
        if not cells:
            raise InputError(f"--judge-in-windows {pattern} matches no cell of the lists")
        judged_in_windows[pattern] = cells

    excused = {}
    for pattern, reason in excuses:
        if not REASON_WORD.match(reason):
            raise InputError(f"--excuse {pattern}: reason '{reason}' is not a lower-case word")
        try:
            expression = re.compile(pattern)
        except re.error as error:
            raise InputError(f"--excuse {pattern}: {error}")
        excused[(pattern, reason)] = [name for name in domains if expression.search(name)]

    judged = {name for cells in judged_in_windows.values() for name in cells}
    by_name = {}
    for (pattern, reason), cells in excused.items():
        for name in cells:
            if name in judged:
                raise InputError(f"{name} is judged in the windows and excused by name ({reason})")
            by_name[name] = reason
    return judged_in_windows, excused, judged, by_name


# ===============================================================
# Windows
# ===============================================================
# A register keeps its state through the resets when no reset clears it
# and the other family reads it: the core's response registers and the
# ring's held request words. Within a window the checks of the reset
# family's other registers are not judged.
def keeps_state(domain):
    return domain["reset"] == "none" and domain["read_across"] == "yes"


def excused_by_window(kind, domain):
    family = domain["family"]
    if kind == "core_reset":
        return family == "core" and not keeps_state(domain)
    if kind == "ring_reset":
        return family == "ring" and not keeps_state(domain)
    # test_mode changes under both resets. The ring clock multiplexer
    # switches the held words' clock then, and the core reset has ended
    # the action they serve, so only the core's response registers,
    # whose clock has no multiplexer, are judged.
    return not (family == "core" and keeps_state(domain))


# ===============================================================
# Classification
# ===============================================================
# A core reset asserted before any clock can rise (the first clk_core
# rise comes half a period after time 0, 2.75 ns at the shortest period
# run) is the power-up reset. No register holds a state yet while it
# lasts, so the registers that keep their state through a later reset
# are judged only after it.
POWER_UP_PS = 1000.0


def power_up_end(windows):
    ends = [end for kind, start, end in windows if kind == "core_reset" and start <= POWER_UP_PS]
    return min(ends) if ends else None


def classify(violation, domains, exclusions, released, windows, judged, by_name):
    instance = violation["instance"]
    check = violation["check"]
    if instance not in domains:
        return "failing", "not a cell of the lists"
    if check in RESET_CHECKS and instance in released:
        return "failing", f"released by {released[instance]}"
    if instance in by_name:
        return "list", f"named {by_name[instance]}"
    in_windows = instance in judged and check in DATA_CHECKS
    power_up = power_up_end(windows)
    if power_up is not None and violation["time"] <= power_up:
        return "window", "power_up"
    # The report names no pin, so a check listed on one pin of a cell
    # covers that check on all of the cell's pins.
    listed = exclusions.get(instance, {}).get(check)
    if listed:
        return "list", ",".join(sorted({reason for pin, reason in listed}))
    open_kinds = []
    for kind, start, end in windows:
        if start <= violation["time"] <= end:
            if excused_by_window(kind, domains[instance]) and not in_windows:
                return "window", kind
            open_kinds.append(kind)
    family = domains[instance]["family"]
    if in_windows:
        return "failing", f"family {family}, judged in the windows" + (
            f", within {','.join(sorted(set(open_kinds)))}" if open_kinds else "")
    if open_kinds:
        return "failing", f"family {family}, judged within {','.join(sorted(set(open_kinds)))}"
    return "failing", f"family {family}, outside every window"


def main():
    parser = argparse.ArgumentParser(description="Judge the timing violations of a gate-level run.")
    parser.add_argument("--violations", required=True, help="neutral violation TSV")
    parser.add_argument("--log", required=True, help="log of the run, with its BENCH WINDOW lines")
    parser.add_argument("--windows", action="append", default=[], help="further file of BENCH WINDOW lines")
    parser.add_argument("--lists", required=True, help="folder of exclusions.tsv, domains.tsv and released.tsv")
    parser.add_argument("--out", help="folder for summary.tsv and classified.tsv")
    parser.add_argument("--judge-in-windows", action="append", default=[], metavar="PATTERN",
                        help="instances whose setup and hold are judged inside the windows too")
    parser.add_argument("--excuse", nargs=2, action="append", default=[], metavar=("PATTERN", "REASON"),
                        help="instances whose checks are excused by name, for the reason given")
    arguments = parser.parse_args()

    try:
        domains, exclusions, released = read_lists(arguments.lists)
        windows = read_windows([arguments.log] + arguments.windows)
        violations = read_violations(arguments.violations)
        judged_in_windows, excused, judged, by_name = named_instances(domains, arguments.judge_in_windows,
                                                                      arguments.excuse)
        for violation in violations:
            domain = domains.get(violation["instance"])
            if domain and domain["cell"] != violation["cell"]:
                raise InputError(f"{violation['instance']} is a {violation['cell']} in the run and a "
                                 f"{domain['cell']} in the lists, which come from another netlist")
    except InputError as error:
        print(f"tchk_judge: {error}", file=sys.stderr)
        return 2

    counts = {}
    failing = []
    classified = []
    for violation in violations:
        verdict, detail = classify(violation, domains, exclusions, released, windows, judged, by_name)
        key = (verdict, detail if verdict != "failing" else "-")
        counts[key] = counts.get(key, 0) + 1
        classified.append((violation, verdict, detail))
        if verdict == "failing":
            failing.append((violation, detail))

    # summary
    window_counts = {kind: sum(1 for window in windows if window[0] == kind) for kind in WINDOW_KINDS}
    print("tchk_judge: windows " + ", ".join(f"{kind} {count}" for kind, count in window_counts.items()))
    for pattern, cells in judged_in_windows.items():
        print(f"tchk_judge: setup and hold judged in the reset and mode windows: {pattern} ({len(cells)} cells)")
    for (pattern, reason), cells in excused.items():
        print(f"tchk_judge: excused by name, {reason}: {pattern} ({len(cells)} cells)"
              + ("" if cells else ", matches no cell"))
    print(f"{'class':<10} {'reason or window':<32} {'count':>6}")
    for verdict in ("list", "window", "failing"):
        for (name, detail), count in sorted(counts.items()):
            if name == verdict:
                print(f"{verdict:<10} {detail:<32} {count:>6}")
    print(f"{'total':<10} {'':<32} {len(violations):>6}")

    if failing:
        print("\nFailing violations")
        print("time_ps\tinstance\tcell\tcheck\tlimit_ps\tshort_by_ps\twhy")
        for violation, detail in failing:
            print("\t".join(violation[field] for field in VIOLATION_HEADER) + f"\t{detail}")

    if arguments.out:
        os.makedirs(arguments.out, exist_ok=True)
        with open(os.path.join(arguments.out, "summary.tsv"), "w", encoding="utf-8") as summary:
            summary.write("class\tdetail\tcount\n")
            for (name, detail), count in sorted(counts.items()):
                summary.write(f"{name}\t{detail}\t{count}\n")
        with open(os.path.join(arguments.out, "classified.tsv"), "w", encoding="utf-8") as table:
            table.write("\t".join(VIOLATION_HEADER) + "\tclass\tdetail\n")
            for violation, verdict, detail in classified:
                table.write("\t".join(violation[field] for field in VIOLATION_HEADER) + f"\t{verdict}\t{detail}\n")

    verdict = "FAIL" if failing else "PASS"
    print(f"tchk_judge: {verdict}, {len(failing)} of {len(violations)} violations failing")
    return 1 if failing else 0


if __name__ == "__main__":
    sys.exit(main())
