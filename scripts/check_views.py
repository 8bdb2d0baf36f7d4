#!/usr/bin/env python3
# ---------------------------------------------------------------
# check_views.py : the top's timing view against its layout
# ---------------------------------------------------------------
"""Time roc_top from its own timing view, in a wrapper as a chip would
place it, and from its routed layout with sign-off's parasitics; the
worst slack of each port group must agree within the tolerance."""
import argparse
import concurrent.futures
import csv
import os
import re
import subprocess
import sys

TOP = "roc_top"
GROUPS = [
    ("adc", r"adc_"),
    ("array", r"array_"),
    ("lane", r"lane_"),
    ("ring", r"ring_(in|out)$"),
    ("scan", r"scan_"),
    ("reset", r"(rst_n|ring_rst_n)$"),
    ("forwarded clocks", r"clk_\w+_out\["),
]


def group_of(port):
    for name, pattern in GROUPS:
        if re.match(pattern, port):
            return name
    return "other"


def wrapper_netlist(netlist, path):
    """A chip module holding roc_top, with its ports brought straight out."""
    text = open(netlist).read()
    body = text[text.index(f"module {TOP} "):]
    body = body[:body.index(";", body.index("("))]
    declarations = re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+);", text, re.M)
    names = [name for _, _, name in declarations]
    if not names:
        sys.exit(f"check_views: no ports read from {netlist}")
    lines = [f"module chip ({', '.join(names)});"]
    lines += [f"  {kind} {width or ''}{name};" for kind, width, name in declarations]
    connections = ",\n    ".join(f".{name}({name})" for name in names)
    lines += [f"  {TOP} u_roc (\n    {connections});", "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def commands(text):
    """The SDC's lines with continuations joined."""
    return text.replace("\\\n", " ").split("\n")


def read_tsv(path):
    with open(path) as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def wrapper_sdc(block_sdc, block_out, path):
    """The block's standalone SDC at the wrapper's ports.

    Clocks made inside the block are gone, so each forwarded clock is
    made again from clk_core at its port, by the ratio of periods that
    the block timed. The view clocks every register from clk_core, so a
    port whose register in the block runs on a divided clock gets that
    ratio as a multicycle path."""
    clocks = {row["clock"]: row for row in read_tsv(os.path.join(block_out, "clocks.tsv"))}
    core = float(clocks["clk_core"]["period"])
    out = []
    for line in commands(open(block_sdc).read()):
        if "create_generated_clock" in line and re.search(r"\[get_pins [^\]]+\]\s*$", line):
            continue
        match = re.search(r"create_generated_clock\s+-name\s+(\S+)\s+-source\s+\[get_pins [^\]]+\]\s+"
                          r"-master_clock\s+\S+\s+-divide_by\s+1(\s+-combinational)?", line)
        if match:
            name = match.group(1)
            forwarded = [clock for clock in clocks if re.fullmatch(name.replace("$quarter", r"\d"), clock)]
            ratios = {round(float(clocks[clock]["period"]) / core) for clock in forwarded}
            if len(ratios) != 1:
                sys.exit(f"check_views: {name} has the ratios {sorted(ratios)} in the block")
            ratio = ratios.pop()
            kind = " -combinational" if ratio == 1 else ""
            line = line[:match.start()] + (f"create_generated_clock -name {name} -source [get_ports clk_core] "
                                           f"-master_clock clk_core -divide_by {ratio}{kind}") + line[match.end():]
        out.append(line)

    # multicycles of the ports on divided clocks
    out += ["", "# Ports whose registers run on a divided clock inside the block"]
    for row in read_tsv(os.path.join(block_out, "ports.tsv")):
        if row["check"] != "setup" or row["value"] == "none":
            continue
        inner = row["capture"] if row["direction"] == "input" else row["launch"]
        outer = row["launch"] if row["direction"] == "input" else row["capture"]
        if inner not in clocks or outer not in clocks or not re.match(r"clk_(word|col)_\d", inner):
            continue
        # only where the port's own clock is the forwarded twin of the inner one
        if abs(float(clocks[inner]["period"]) - float(clocks[outer]["period"])) > 1e-6:
            continue
        ratio = round(float(clocks[inner]["period"]) / core)
        if ratio > 1:
            side, end = ("-from", "-end") if row["direction"] == "input" else ("-to", "-start")
            port = "{" + row["port"] + "}"
            out.append(f"set_multicycle_path -setup {ratio} {end} {side} [get_ports {port}]")
            out.append(f"set_multicycle_path -hold {ratio - 1} {end} {side} [get_ports {port}]")
    with open(path, "w") as handle:
        handle.write("\n".join(out) + "\n")


def session(role, env_extra, out, cpus):
    os.makedirs(out, exist_ok=True)
    env = dict(os.environ, ROLE=role, TOP=env_extra.pop("TOP"), OUT=out, **env_extra)
    command = ["sta", "-no_init", "-no_splash", "-exit", "scripts/check_views.tcl"]
    if cpus:
        command = ["taskset", "-c", cpus] + command
    with open(os.path.join(out, "session.log"), "w") as log:
        result = subprocess.run(command, env=env, stdout=log, stderr=subprocess.STDOUT, timeout=1800)
    if result.returncode != 0 or "check_views: " + role + " complete" not in open(os.path.join(out, "session.log")).read():
        sys.exit(f"check_views: the {role} session in {out} failed (see session.log)")


def worst_by_group(rows):
    found = {}
    for row in rows:
        key = (group_of(row["port"]), row["check"])
        value = None if row["value"] == "none" else float(row["value"])
        if row["check"].startswith("latency"):
            # a latency is compared port by port
            key = (key[0], f"{row['check']} {row['port']}")
        if value is None:
            found.setdefault(key, None)
            continue
        best = found.get(key)
        found[key] = value if best is None else min(best, value)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef-from", required=True)
    parser.add_argument("--libs", action="append", required=True)
    parser.add_argument("--corner-name", action="append", required=True)
    parser.add_argument("--sdc-dir", required=True)
    parser.add_argument("--tolerance", type=float, required=True)
    parser.add_argument("--cpus", default="")
    args = parser.parse_args()

    libs = dict(item.split("=", 1) for item in args.libs)
    corner_names = dict(item.split("=", 1) for item in args.corner_name)
    os.makedirs(args.out, exist_ok=True)
    wrapper = os.path.join(args.out, "chip.v")
    wrapper_netlist(args.netlist, wrapper)

    runs = [(mode, corner) for mode in args.modes for corner in args.corners]
    for mode, corner in runs:
        for path in (os.path.join(args.spef_from, corner_names[corner] + ".spef"),
                     os.path.join(args.views, f"{TOP}.{mode}.{corner}.lib"),
                     os.path.join(args.views, f"{TOP}.{mode}.{corner}.sdc")):
            if not os.path.isfile(path):
                sys.exit(f"check_views: missing {path}")

    def block(run):
        mode, corner = run
        session("block", {"TOP": TOP, "LIBS": libs[corner] + f" {args.views}/roc_partition.{mode}.{corner}.lib",
                          "NETLISTS": args.netlist,
                          "SPEF": os.path.join(args.spef_from, corner_names[corner] + ".spef"),
                          "SDC": os.path.join(args.sdc_dir, f"{TOP}.{mode}.sdc")},
                os.path.join(args.out, f"{mode}.{corner}", "block"), args.cpus)

    def view(run):
        mode, corner = run
        folder = os.path.join(args.out, f"{mode}.{corner}")
        sdc = os.path.join(folder, "chip.sdc")
        wrapper_sdc(os.path.join(args.views, f"{TOP}.{mode}.{corner}.sdc"), os.path.join(folder, "block"), sdc)
        session("view", {"TOP": "chip", "LIBS": libs[corner] + f" {args.views}/{TOP}.{mode}.{corner}.lib",
                         "NETLISTS": wrapper, "SPEF": "", "SDC": sdc},
                os.path.join(folder, "view"), args.cpus)

    with concurrent.futures.ThreadPoolExecutor(max_workers=3) as pool:
        list(pool.map(block, runs))
        list(pool.map(view, runs))

    # ---------------------------------------------------------------
    # Comparison
    # ---------------------------------------------------------------
    table = ["mode\tcorner\tgroup\tcheck\tview_ns\tblock_ns\tdifference_ns\tverdict"]
    failures = 0
    for mode, corner in runs:
        folder = os.path.join(args.out, f"{mode}.{corner}")
        block_rows = read_tsv(os.path.join(folder, "block", "ports.tsv"))
        view_rows = read_tsv(os.path.join(folder, "view", "ports.tsv"))
        if {row["port"] for row in block_rows} != {row["port"] for row in view_rows}:
            sys.exit(f"check_views: the view and the block have different ports in {mode} {corner}")
        block_worst = worst_by_group(block_rows)
        view_worst = worst_by_group(view_rows)
        for key in sorted(block_worst):
            group, check = key
            if group == "other":
                continue
            ours, theirs = view_worst.get(key), block_worst[key]
            if ours is None and theirs is None:
                verdict, difference = "untimed", ""
            elif ours is None or theirs is None:
                verdict, difference = "FAIL", ""
            else:
                delta = ours - theirs
                difference = f"{delta:+.4f}"
                verdict = "ok" if abs(delta) <= args.tolerance else "FAIL"
            if verdict == "FAIL":
                failures += 1
            show = lambda value: "none" if value is None else f"{value:.4f}"
            table.append(f"{mode}\t{corner}\t{group}\t{check}\t{show(ours)}\t{show(theirs)}\t{difference}\t{verdict}")

    with open(os.path.join(args.out, "comparison.tsv"), "w") as handle:
        handle.write("\n".join(table) + "\n")
    for line in table:
        fields = line.split("\t")
        print(f"{fields[0]:6} {fields[1]:5} {fields[2]:17} {fields[3]:38} {fields[4]:>9} {fields[5]:>9} {fields[6]:>9} {fields[7]}")
    compared = len(table) - 1
    print(f"check_views: {compared - failures} passed, {failures} failed (tolerance {args.tolerance * 1000:.0f} ps)")
    if failures:
        print("check_views: FAIL, the view and the block disagree", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
