#!/usr/bin/env python3
# ---------------------------------------------------------------
# scan_chains.py : trace scan chains through gate-level netlists
# ---------------------------------------------------------------
"""Trace every chain of a stitched netlist from scan_in to scan_out.

    scripts/scan_chains.py --top roc_top --netlist A.v [--netlist B.v]
                           --chains 16 --out DIR [--used LIST]

The chains are found from the netlist alone. Each step goes from a
net to the one scan data pin (SCD) or scan output port it reaches,
through buffers, inverters, assignments and block boundaries. DIR
receives chains.tsv and plusargs.f for the shift bench. The spare
flops that a metal-only change put to use (--used, the committed list)
are function registers in no chain; they are counted apart. Exit
status 1 on any broken, forked or looping chain, on any scan register
outside the chains that the list does not name, and on any unread
line or list.
"""
import argparse
import re
import sys
from pathlib import Path

import used_spares

BUFFER = re.compile(r"^sg13g2_(buf_\d+|dlygate\w+)$")
INVERTER = re.compile(r"^sg13g2_inv_\d+$")
SCAN_FLOP = re.compile(r"^sg13g2_sdf\w+$")
# spare groups' flops are in no chain, and are left out by name; those
# that a change put to use are counted apart
SPARE = re.compile(r"(^|/)\\?u_spare_[^/]*\.")
FLOP_OUTPUTS = {"Q": 0, "Q_N": 1}
NAME = r"(?:\\\S+|[A-Za-z_][\w$]*)"
BIT = rf"{NAME}(?:\s*\[\d+\])?"


class NetlistError(Exception):
    pass


def normal(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:].strip()
    return re.sub(r"\s+\[", "[", name)


def split_top(text, separator=","):
    parts, depth, current = [], 0, []
    for char in text:
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        if char == separator and depth == 0:
            parts.append("".join(current))
            current = []
        else:
            current.append(char)
    if "".join(current).strip():
        parts.append("".join(current))
    return parts


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.aliases = []


def expand(expression, module):
    """Bits of a connection, most significant first."""
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        bits = []
        for part in split_top(expression[1:-1]):
            bits.extend(expand(part, module))
        return bits
    if re.fullmatch(r"\d+'[bh][0-9a-fA-FxzXZ_]+", expression):
        return [f"const:{expression}"]
    if re.fullmatch(BIT, expression) is None:
        raise NetlistError(f"{module.name}: unread connection '{expression}'")
    name = normal(expression)
    if "[" not in name and name in module.widths:
        msb, lsb = module.widths[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
    return [name]


def read_netlists(paths):
    modules = {}
    for path in paths:
        text = re.sub(r"//[^\n]*", "", Path(path).read_text())
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule\b", text, re.S):
            module = Module(match.group(1))
            for statement in match.group(3).split(";"):
                read_statement(module, statement.strip())
            modules[module.name] = module
    return modules


def read_statement(module, statement):
    if not statement:
        return
    declaration = re.fullmatch(r"(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(.+)", statement, re.S)
    if declaration:
        kind, msb, lsb, names = declaration.groups()
        for name in split_top(names):
            name = normal(name)
            if msb is not None:
                module.widths[name] = (int(msb), int(lsb))
            if kind != "wire":
                module.ports[name] = kind
        return
    assign = re.fullmatch(r"assign\s+(.+?)\s*=\s*(.+)", statement, re.S)
    if assign:
        left = expand(assign.group(1), module)
        right = expand(assign.group(2), module)
        if len(left) != len(right):
            raise NetlistError(f"{module.name}: unequal assignment '{statement}'")
        module.aliases.extend(zip(left, right))
        return
    instance = re.fullmatch(rf"(\S+)\s+({NAME})\s*\((.*)\)", statement, re.S)
    if instance:
        master, name, body = instance.groups()
        pins = {}
        for part in split_top(body):
            pin = re.fullmatch(r"\s*\.(\w+)\s*\((.*)\)\s*", part, re.S)
            if pin is None:
                raise NetlistError(f"{module.name}: unread pin '{part.strip()}' of {name}")
            pins[pin.group(1)] = pin.group(2)
        module.instances[normal(name)] = (master, pins)
        return
    raise NetlistError(f"{module.name}: unread statement '{statement[:80]}'")


class Design:
    """Flat view: nets are (scope, name); scope is an instance path."""

    def __init__(self, modules, top):
        self.modules = modules
        self.loads = {}
        self.sources = {}
        self.cells = set()
        self.registers = set()
        self.spare_flops = set()
        self.outputs = {}
        self.walk(top, "")

    @property
    def flops(self):
        return len(self.registers)

    def add_load(self, net, load):
        self.loads.setdefault(net, []).append(load)

    def walk(self, module_name, scope):
        module = self.modules[module_name]
        for left, right in module.aliases:
            self.add_load((scope, right), ("alias", (scope, left)))
        for name, (master, pins) in module.instances.items():
            path = f"{scope}{name}"
            if master in self.modules:
                child = self.modules[master]
                for pin, expression in pins.items():
                    outer = expand(expression, module)
                    inner = expand(pin, child)
                    if len(outer) != len(inner):
                        raise NetlistError(f"{path}: width of pin {pin}")
                    for outer_bit, inner_bit in zip(outer, inner):
                        outer_net, inner_net = (scope, outer_bit), (f"{path}/", inner_bit)
                        if child.ports.get(inner_bit.split("[")[0]) == "input":
                            self.add_load(outer_net, ("alias", inner_net))
                        else:
                            self.add_load(inner_net, ("alias", outer_net))
                self.walk(master, f"{path}/")
                continue
            connected = {pin: expand(expression, module) for pin, expression in pins.items()}
            self.cells.add(path)
            if SCAN_FLOP.match(master):
                (self.spare_flops if SPARE.search(path) else self.registers).add(path)
                self.outputs[path] = [(scope, connected[pin][0]) for pin in FLOP_OUTPUTS
                                      if len(connected.get(pin, [])) == 1]
            for pin, bits in connected.items():
                if len(bits) != 1:
                    continue
                self.add_load((scope, bits[0]), ("pin", path, master, pin, connected, scope))


def next_step(design, net, top_outputs):
    """Follow a net to the scan pins and ports that it reaches."""
    reached = []
    stack = [(net, 0)]
    seen = set()
    while stack:
        (current, parity) = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        if current[0] == "" and current[1] in top_outputs:
            reached.append(("port", current[1], parity))
        for load in design.loads.get(current, []):
            if load[0] == "alias":
                stack.append((load[1], parity))
                continue
            _, path, master, pin, connected, scope = load
            if SCAN_FLOP.match(master) and pin == "SCD":
                reached.append(("flop", path, master, connected, scope, parity))
            elif BUFFER.match(master) or INVERTER.match(master):
                output = connected.get("X") or connected.get("Y")
                if output:
                    flip = 1 if INVERTER.match(master) else 0
                    stack.append(((scope, output[0]), parity ^ flip))
    return reached


def trace(design, chain, top_outputs, limit):
    net = ("", f"scan_in[{chain}]")
    flops = []
    parity = 0
    visited = set()
    while True:
        reached = next_step(design, net, top_outputs)
        scan_pins = [step for step in reached if step[0] == "flop"]
        ports = [step for step in reached if step[0] == "port"]
        if len(scan_pins) > 1:
            names = ", ".join(step[1] for step in scan_pins[:4])
            raise NetlistError(f"chain {chain}: forks after {len(flops)} registers into {names}")
        if not scan_pins:
            wanted = [step for step in ports if step[1] == f"scan_out[{chain}]"]
            if not wanted:
                found = ", ".join(step[1] for step in ports) or "nothing"
                raise NetlistError(f"chain {chain}: ends after {len(flops)} registers at {found}, "
                                   f"not at scan_out[{chain}]")
            return flops, parity ^ wanted[0][2]
        _, path, master, connected, scope, step_parity = scan_pins[0]
        if path in visited or len(flops) > limit:
            raise NetlistError(f"chain {chain}: loops at {path}")
        visited.add(path)
        flops.append(path)
        parity ^= step_parity
        outputs = [(pin, FLOP_OUTPUTS[pin]) for pin in FLOP_OUTPUTS if pin in connected]
        candidates = []
        for pin, flip in outputs:
            for step in next_step(design, (scope, connected[pin][0]), top_outputs):
                candidates.append((pin, flip, step))
        onward = [item for item in candidates if item[2][0] == "flop" or item[2][1] == f"scan_out[{chain}]"]
        if not onward:
            raise NetlistError(f"chain {chain}: ends at {path} after {len(flops)} registers")
        pins = {item[0] for item in onward}
        if len(pins) > 1:
            raise NetlistError(f"chain {chain}: both outputs of {path} go on")
        pin, flip, _ = onward[0]
        parity ^= flip
        net = (scope, connected[pin][0])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--used", help="list of the spare cells that a metal-only change uses")
    args = parser.parse_args()

    for path in args.netlist:
        if not Path(path).is_file():
            print(f"FAIL  missing netlist {path}")
            return 1
    try:
        modules = read_netlists(args.netlist)
        if args.top not in modules:
            raise NetlistError(f"no module {args.top} in the netlists")
        design = Design(modules, args.top)
        used = used_spares.read(args.used, design.cells) if args.used else []
    except (NetlistError, used_spares.ListError) as error:
        print(f"FAIL  {error}")
        return 1
    used_flops = sorted(set(used) & design.spare_flops)

    # a spare flop whose output has a load is in use, listed or not
    def drives(flop):
        return any(load[0] == "alias" or load[1] != flop
                   for net in design.outputs[flop] for load in design.loads.get(net, []))

    driving = sorted(flop for flop in design.spare_flops - set(used_flops) if drives(flop))

    top_outputs = {f"scan_out[{chain}]" for chain in range(args.chains)}
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    failed = 0
    rows = []
    plusargs = []
    chained = set()
    print(f"{args.top}: {design.flops} scan registers in the netlists")
    for chain in range(args.chains):
        try:
            flops, inverted = trace(design, chain, top_outputs, design.flops)
        except NetlistError as error:
            print(f"FAIL  {error}")
            failed += 1
            plusargs.append(f"+length{chain}=-1")
            continue
        blocks = sorted({flop.split("/")[0] for flop in flops if "/" in flop})
        print(f"chain {chain:2d}  {len(flops):5d} registers  inverted {inverted}  "
              f"first {flops[0]}  last {flops[-1]}  blocks {','.join(blocks) or '-'}")
        rows.append(f"{chain}\t{len(flops)}\t{inverted}\t{flops[0]}\t{flops[-1]}")
        chained.update(flops)
        plusargs.append(f"+length{chain}={len(flops)}")
        plusargs.append(f"+inverted{chain}={inverted}")
        if not flops:
            print(f"FAIL  chain {chain} holds no register")
            failed += 1

    (out / "chains.tsv").write_text("chain\tlength\tinverted\tfirst\tlast\n" + "\n".join(rows) + "\n")
    (out / "plusargs.f").write_text("\n".join(plusargs) + "\n")
    if failed:
        print(f"FAIL  {failed} of {args.chains} chains broken")
        return 1
    length = sum(int(row.split("\t")[1]) for row in rows)
    outside = sorted(design.registers - chained)
    if length != design.flops or outside:
        print(f"FAIL  the chains hold {length} registers, the netlists {design.flops} scan registers"
              + (f"; outside every chain: {', '.join(outside[:4])}" if outside else ""))
        failed += 1
    if driving:
        print(f"FAIL  {len(driving)} spare flops drive loads but are not on the list of cells in use"
              f" ({args.used or 'no list given'}): {', '.join(driving[:4])}")
        failed += 1
    idle = [flop for flop in used_flops if not drives(flop)]
    if idle:
        print(f"FAIL  {args.used} names spare flops that drive nothing: {', '.join(idle[:4])}")
        failed += 1
    if chained & set(used_flops):
        print(f"FAIL  spare flops in use sit in a chain: {', '.join(sorted(chained & set(used_flops)))}")
        failed += 1
    if failed:
        return 1
    print(f"every chain traced: {args.chains}, {length} registers, every scan register outside the spare groups")
    if used:
        share = 100.0 * length / (length + len(used_flops))
        print(f"{len(used_flops)} registers outside every chain, the spare flops in use ({args.used}): "
              f"{', '.join(used_flops) or 'none'}")
        print(f"the chains hold {length} of the {length + len(used_flops)} scan flops in function use ({share:.2f}%)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
