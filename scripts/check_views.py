#!/usr/bin/env python3
# ---------------------------------------------------------------
# check_views.py : the top's timing view against its layout
# ---------------------------------------------------------------
"""Time roc_top from its own timing view, in a wrapper as a chip would
place it, and flat from its routed layout with sign-off's parasitics,
each partition's netlist and parasitics under its instance; the worst
slack of each port group must agree within the tolerance.

Both sides take the view's own constraints, whose budgets count from
the mean clock measured on the top with the partitions' views. Timed
flat, the top's constraints would measure the mean over the
partitions' registers as well and move every such budget."""
import argparse
import concurrent.futures
import csv
import os
import re
import subprocess
import sys

TOP = "roc_top"
INSTANCE = "u_roc"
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
    lines += [f"  {TOP} {INSTANCE} (\n    {connections});", "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def commands(text):
    """The SDC's lines with continuations joined."""
    return text.replace("\\\n", " ").split("\n")


def read_tsv(path):
    with open(path) as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def wrapper_sdc(view_sdc, chip_sdc, path):
    """The block's standalone SDC at the wrapper's ports, with the chip's
    constraints around the view in place of the block's own clocks.

    The block's generated clocks are dropped, and so are its bounds on
    the ports that the chip constraints bound at the view's pins. The
    chip constraints go in after the last primary clock, ahead of the
    uncertainty and budgets that name the forwarded clocks."""
    chip = open(chip_sdc).read()
    bounded = set()
    for line in commands(chip):
        if line.startswith(("set_max_delay", "set_false_path")):
            bounded |= set(re.findall(r"\$roc_top/(\w+)", line))
    out, dropped, last_clock = [], 0, None
    for line in commands(open(view_sdc).read()):
        if line.strip().startswith("create_generated_clock"):
            continue
        match = re.match(r"\s*(set_max_delay|set_false_path)\s.*-from \[get_ports \{([^}]*)\}\]\s*$", line)
        if match and set(match.group(2).split()) <= bounded:
            dropped += 1
            continue
        if line.startswith("create_clock"):
            last_clock = len(out)
        out.append(line)
    if last_clock is None:
        sys.exit(f"check_views: no create_clock at the top level of {view_sdc}")
    if bounded and not dropped:
        sys.exit(f"check_views: {view_sdc} has no port bound for {sorted(bounded)}")
    out[last_clock + 1:last_clock + 1] = ["", f"# {os.path.basename(chip_sdc)}", f"set roc_top {INSTANCE}", chip]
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
    """Worst of each port group and check: the slack less its clock
    reconvergence credit, with the port, slack and credit that give it.
    A latency is kept port by port."""
    found = {}
    for row in rows:
        key = (group_of(row["port"]), row["check"])
        if row["check"].startswith("latency"):
            key = (key[0], f"{row['check']} {row['port']}")
        if row["value"] == "none":
            found.setdefault(key, None)
            continue
        slack = float(row["value"])
        credit = 0.0 if row["credit"] == "-" else float(row["credit"])
        entry = (slack - credit, row["port"], slack, credit)
        if found.get(key) is None or entry[0] < found[key][0]:
            found[key] = entry
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True, help="path with {corner} for the corner")
    parser.add_argument("--block-netlist", required=True, help="the partition's routed netlist")
    parser.add_argument("--block-spef", required=True, help="the partition's parasitics, with {corner}")
    parser.add_argument("--blocks", nargs="+", required=True, help="the partition instances")
    parser.add_argument("--libs", action="append", required=True)
    parser.add_argument("--corner-name", action="append", required=True)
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
        for path in (args.spef.format(corner=corner), args.block_spef.format(corner=corner), args.block_netlist,
                     os.path.join(args.views, f"{TOP}.{mode}.{corner}.lib"),
                     os.path.join(args.views, f"{TOP}.{mode}.{corner}.sdc"),
                     os.path.join(args.views, f"{TOP}.{mode}.chip.sdc")):
            if not os.path.isfile(path):
                sys.exit(f"check_views: missing {path}")

    def block(run):
        mode, corner = run
        session("block", {"TOP": TOP, "LIBS": libs[corner],
                          "NETLISTS": f"{args.block_netlist} {args.netlist}",
                          "SPEF": args.spef.format(corner=corner),
                          "BLOCK_SPEF": args.block_spef.format(corner=corner), "BLOCKS": " ".join(args.blocks),
                          "SDC": os.path.join(args.views, f"{TOP}.{mode}.{corner}.sdc")},
                os.path.join(args.out, f"{mode}.{corner}", "block"), args.cpus)

    def view(run):
        mode, corner = run
        folder = os.path.join(args.out, f"{mode}.{corner}")
        sdc = os.path.join(folder, "chip.sdc")
        wrapper_sdc(os.path.join(args.views, f"{TOP}.{mode}.{corner}.sdc"),
                    os.path.join(args.views, f"{TOP}.{mode}.chip.sdc"), sdc)
        session("view", {"TOP": "chip", "LIBS": libs[corner] + f" {args.views}/{TOP}.{mode}.{corner}.lib",
                         "NETLISTS": wrapper, "SPEF": "", "BLOCK_SPEF": "", "BLOCKS": "", "SDC": sdc},
                os.path.join(folder, "view"), args.cpus)

    with concurrent.futures.ThreadPoolExecutor(max_workers=3) as pool:
        list(pool.map(block, runs))
        list(pool.map(view, runs))

    # ---------------------------------------------------------------
    # Comparison
    # ---------------------------------------------------------------
    # The view cannot see the clock path that a port's clock and its
    # register share inside the block, so both slacks are compared less
    # the clock reconvergence credit that each takes.
    table = ["mode\tcorner\tgroup\tcheck\tport\tview_ns\tview_credit_ns\tblock_ns\tcredit_ns\tdifference_ns\tverdict"]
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
            port, view, view_credit, block, credit, difference = "-", "none", "-", "none", "-", ""
            if ours is not None:
                view, view_credit = f"{ours[2]:.4f}", f"{ours[3]:.4f}"
            if theirs is not None:
                port, block, credit = theirs[1], f"{theirs[2]:.4f}", f"{theirs[3]:.4f}"
            if ours is None and theirs is None:
                verdict = "untimed"
            elif ours is None or theirs is None:
                verdict = "FAIL"
            else:
                delta = ours[0] - theirs[0]
                difference = f"{delta:+.4f}"
                verdict = "ok" if abs(delta) <= args.tolerance else "FAIL"
            if verdict == "FAIL":
                failures += 1
            if check.startswith("latency"):
                port = check.split()[1]
                check = check.split()[0]
            table.append(f"{mode}\t{corner}\t{group}\t{check}\t{port}\t{view}\t{view_credit}\t{block}\t{credit}\t{difference}\t{verdict}")

    with open(os.path.join(args.out, "comparison.tsv"), "w") as handle:
        handle.write("\n".join(table) + "\n")
    for line in table:
        fields = line.split("\t")
        print(f"{fields[0]:6} {fields[1]:5} {fields[2]:17} {fields[3]:13} {fields[4]:16} "
              f"{fields[5]:>9} {fields[6]:>14} {fields[7]:>9} {fields[8]:>9} {fields[9]:>13} {fields[10]}")
    compared = len(table) - 1
    print(f"check_views: {compared - failures} passed, {failures} failed (tolerance {args.tolerance * 1000:.0f} ps)")
    if failures:
        print("check_views: FAIL, the view and the block disagree", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
