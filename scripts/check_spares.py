#!/usr/bin/env python3
# ---------------------------------------------------------------
# check_spares.py : spare-cell groups, register distances and loads
# ---------------------------------------------------------------
"""Hold one level's DEF, placed or final, to the spare-cell rules of
the specification.

    scripts/check_spares.py DEF --lef LEF... [--floorplan DEF] [--before-tree] [--used LIST]

The groups and their cells are those of the RTL (--rtl): the
roc_spare_group instances of the level's module and the kit cells of
roc_spare_group. A register is a standard cell with a CLK or GATE
input outside the groups. The loads of a net are the input pins on it,
antenna diodes included as Liberty counts them, and its output ports.

A metal-only change joins some spare cells to the logic; the list of
--used names them. They keep their places but leave the other spare
items, the groups' mix included, and count as function cells. The
nets that they are on may take Liberty's 8 loads.

Exit status 0 when every item passes, 1 when one fails, 2 when an
input cannot be read: a missing file, section or master, or a
statement that does not parse.
"""
import argparse
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

import used_spares

GROUP_MODULE = "roc_spare_group"
GROUP_PREFIX = "u_spare_"
KIT_CELL = re.compile(r"\bsg13g2_\w+")
TIE = re.compile(r"^sg13g2_tie(lo|hi)$")
HIGH_PINS = {"RESET_B", "SET_B"}
SCAN_PORT = re.compile(r"^scan_\w+(\[\d+\])?$")

# the specification's limits
BOX_LIMIT = (45.0, 30.0)
FAR_LIMIT = 300.0
NEAR_LIMIT = 100.0
TIE_LOAD_LIMIT = 8
# Liberty allows 8 loads. One is kept free for a metal-only change,
# which may then use it on the nets that it joins.
LOAD_LIMIT = 7
JOINED_LOAD_LIMIT = 8

ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
COMPONENT_KEYS = {"SOURCE", "WEIGHT", "HALO", "REGION", "EEQMASTER", "ROUTEHALO", "PROPERTY", "UNPLACED"}
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
OPTION = re.compile(r"\s\+\s")


class InputError(Exception):
    pass


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = []

    def item(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'}  {name:<28} {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed.append(name)


def unescape(name):
    return name.replace("\\", "")


def loads_text(count):
    return f"{count} load" + ("" if count == 1 else "s")


def listed(names, count=4):
    names = sorted(names)
    text = ", ".join(names[:count])
    return text + (f" and {len(names) - count} more" if len(names) > count else "")


# ===============================================================
# Inputs
# ===============================================================
class Master:
    def __init__(self, name, kind, size, pins):
        self.name = name
        self.kind = kind
        self.size = size
        self.pins = pins

    @property
    def block(self):
        return self.kind.startswith("BLOCK")

    @property
    def diode(self):
        return "ANTENNACELL" in self.kind

    def inputs(self):
        return [pin for pin, (direction, use) in self.pins.items()
                if use == "SIGNAL" and (direction == "INPUT" or (direction is None and self.diode))]

    def outputs(self):
        return [pin for pin, (direction, use) in self.pins.items() if use == "SIGNAL" and direction == "OUTPUT"]

    @property
    def sequential(self):
        return not self.block and bool({"CLK", "GATE"} & set(self.inputs()))


def read_lefs(paths):
    masters = {}
    for path in paths:
        text = Path(path).read_text()
        for macro in re.finditer(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.M | re.S):
            name, body = macro.groups()
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
            kind = re.search(r"^\s*CLASS\s+([^;]+?)\s*;", body, re.M)
            if size is None or kind is None:
                raise InputError(f"{path}: MACRO {name} has no SIZE or CLASS")
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
                direction = re.search(r"^\s*DIRECTION\s+(\w+)", pin.group(2), re.M)
                use = re.search(r"^\s*USE\s+(\w+)", pin.group(2), re.M)
                pins[pin.group(1)] = (direction.group(1) if direction else None, use.group(1) if use else "SIGNAL")
            masters[name] = Master(name, kind.group(1), (float(size.group(1)), float(size.group(2))), pins)
    if not masters:
        raise InputError("no MACRO in the LEFs")
    return masters


def section(text, name):
    match = re.search(rf"^{name}\s+(\d+)\s*;[ \t]*$(.*?)^END\s+{name}\s*$", text, re.M | re.S)
    if match is None:
        raise InputError(f"no {name} section")
    items = [item.strip() for item in re.split(r";[ \t]*$", match.group(2), flags=re.M)]
    items = [item for item in items if item]
    if len(items) != int(match.group(1)):
        raise InputError(f"{name} holds {len(items)} statements, its header says {match.group(1)}")
    for item in items:
        if not item.startswith("- "):
            raise InputError(f"{name}: cannot parse '{item[:80]}'")
    return items


class Layout:
    def __init__(self, path):
        text = Path(path).read_text()
        design = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M)
        units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
        if design is None or units is None:
            raise InputError(f"{path}: no DESIGN or UNITS")
        self.path = path
        self.design = design.group(1)
        self.units = float(units.group(1))
        self.components = self.read_components(section(text, "COMPONENTS"))
        self.ports = self.read_ports(section(text, "PINS"))
        self.nets = self.read_nets(section(text, "NETS"))

    @staticmethod
    def read_components(items):
        components = {}
        for item in items:
            head, *options = OPTION.split(item)
            fields = head.split()
            if len(fields) != 3:
                raise InputError(f"COMPONENTS: cannot parse '{item[:80]}'")
            place = {"status": "UNPLACED", "x": None, "y": None, "orient": None}
            for option in options:
                key = option.split()[0]
                if key in ("PLACED", "FIXED", "COVER"):
                    match = re.fullmatch(r"\w+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", option.strip())
                    if match is None or match.group(3) not in ORIENTS:
                        raise InputError(f"COMPONENTS: cannot parse '{item[:80]}'")
                    place = {"status": key, "x": int(match.group(1)), "y": int(match.group(2)),
                             "orient": match.group(3)}
                elif key not in COMPONENT_KEYS:
                    raise InputError(f"COMPONENTS: unknown '+ {key}' in '{item[:80]}'")
            components[unescape(fields[1])] = dict(place, master=fields[2])
        return components

    @staticmethod
    def read_ports(items):
        ports = {}
        for item in items:
            head, *options = OPTION.split(item)
            fields = head.split()
            if len(fields) != 2:
                raise InputError(f"PINS: cannot parse '{item[:80]}'")
            direction = [option.split()[1] for option in options if option.split()[0] == "DIRECTION"]
            ports[unescape(fields[1])] = direction[0] if direction else None
        return ports

    @staticmethod
    def read_nets(items):
        nets = {}
        for item in items:
            head, *options = OPTION.split(item, maxsplit=1)
            match = re.match(r"-\s+(\S+)", head)
            rest = head[match.end():]
            if CONNECTION.sub("", rest).strip():
                raise InputError(f"NETS: cannot parse '{item[:80]}'")
            use = re.match(r"USE\s+(\w+)", options[0]) if options else None
            nets[unescape(match.group(1))] = {
                "connections": [(unescape(inst), unescape(pin)) for inst, pin in CONNECTION.findall(rest)],
                "use": use.group(1) if use else "SIGNAL",
            }
        return nets


def read_rtl(root, design):
    """Group instances of the level's module and the cells of a group."""
    def body(name):
        found = []
        for path in sorted(Path(root).rglob("*.sv")):
            text = re.sub(r"//[^\n]*", "", re.sub(r"/\*.*?\*/", " ", path.read_text(), flags=re.S))
            match = re.search(rf"\bmodule\s+{name}\b(.*?)\bendmodule\b", text, re.S)
            if match:
                found.append((path, match.group(1)))
        if len(found) != 1:
            raise InputError(f"module {name} found {len(found)} times under {root}")
        return found[0]

    level_path, level_body = body(design)
    groups = re.findall(rf"\b{GROUP_MODULE}\s+(\w+)\s*\(\s*\)\s*;", level_body)
    if len(groups) != len(re.findall(rf"\b{GROUP_MODULE}\b", level_body)):
        raise InputError(f"{level_path}: an instance of {GROUP_MODULE} does not parse")
    group_path, group_body = body(GROUP_MODULE)
    cells = re.findall(r"\b(sg13g2_\w+)\s+(\w+)\s*\(", group_body)
    if not cells or len(cells) != len(KIT_CELL.findall(group_body)):
        raise InputError(f"{group_path}: a kit cell instance does not parse")
    return set(groups), {name: master for master, name in cells}, (level_path, group_path)


def read_critical(path, design):
    levels = None
    names = []
    for number, line in enumerate(Path(path).read_text().splitlines(), start=1):
        if line.startswith("# levels:"):
            levels = line.split(":", 1)[1].split()
        elif line.startswith("#") or not line.strip():
            continue
        else:
            fields = line.split("\t")
            if len(fields) < 2 or levels is None or fields[0] not in levels:
                raise InputError(f"{path}:{number}: cannot parse '{line[:60]}'")
            if fields[0] == design:
                names.append(fields[1])
    if levels is None or design not in levels:
        raise InputError(f"{path} does not cover {design}")
    return names


# ===============================================================
# Connectivity
# ===============================================================
class Netlist:
    def __init__(self, layout, masters):
        self.layout = layout
        self.masters = masters
        self.pin_net = {}
        self.loads = {}
        self.drivers = {}
        self.supply = set()
        for name, net in layout.nets.items():
            loads, drivers, supplies = [], [], 0
            for inst, pin in net["connections"]:
                role = self.role(inst, pin)
                if (inst, pin) in self.pin_net:
                    raise InputError(f"{inst}/{pin} is on nets {self.pin_net[(inst, pin)]} and {name}")
                self.pin_net[(inst, pin)] = name
                if role == "load":
                    loads.append((inst, pin))
                elif role == "driver":
                    drivers.append((inst, pin))
                else:
                    supplies += 1
            if net["use"] in ("POWER", "GROUND") or (supplies and not loads and not drivers):
                self.supply.add(name)
            self.loads[name] = loads
            self.drivers[name] = drivers

    def master(self, inst):
        return self.masters[self.layout.components[inst]["master"]]

    def role(self, inst, pin):
        if inst == "PIN":
            direction = self.layout.ports.get(pin, "missing")
            if direction == "OUTPUT":
                return "load"
            if direction == "INPUT":
                return "driver"
            if direction == "INOUT":
                return "supply"
            raise InputError(f"port {pin} has direction {direction}")
        if inst not in self.layout.components:
            raise InputError(f"a net names instance {inst}, which COMPONENTS lacks")
        master = self.master(inst)
        if pin not in master.pins:
            raise InputError(f"{inst}/{pin}: {master.name} has no pin {pin}")
        direction, use = master.pins[pin]
        if use in ("POWER", "GROUND"):
            return "supply"
        if direction == "OUTPUT":
            return "driver"
        if direction in ("INPUT", "INOUT") or (direction is None and master.diode):
            return "load"
        raise InputError(f"{master.name} pin {pin} has no direction")

    def is_clock_pin(self, inst, pin):
        if inst == "PIN":
            return False
        master = self.master(inst)
        if master.block:
            return pin == "A_CLK" or (pin.startswith("clk_") and master.pins[pin][0] == "INPUT")
        return pin == "CLK" and master.sequential

    def tree_nets(self, spare):
        """Nets from the clock sinks outside the groups back to the
        ports: through the clock input of a sequential driver and every
        input of a combinational one."""
        pending = [net for net, loads in self.loads.items()
                   if any(not spare(inst) and self.is_clock_pin(inst, pin) for inst, pin in loads)]
        tree = set()
        while pending:
            net = pending.pop()
            if net in tree:
                continue
            tree.add(net)
            for inst, _ in self.drivers[net]:
                if inst == "PIN" or self.master(inst).block:
                    continue
                master = self.master(inst)
                pins = ["CLK"] if master.sequential else master.inputs()
                pending.extend(self.pin_net[(inst, pin)] for pin in pins if (inst, pin) in self.pin_net)
        return tree


# ===============================================================
# Geometry
# ===============================================================
def box(layout, masters, name):
    component = layout.components[name]
    if component["x"] is None:
        return None
    width, height = masters[component["master"]].size
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x0, y0 = component["x"] / layout.units, component["y"] / layout.units
    return (x0, y0, x0 + width, y0 + height)


def distance(point, area):
    dx = max(area[0] - point[0], 0.0, point[0] - area[2])
    dy = max(area[1] - point[1], 0.0, point[1] - area[3])
    return math.hypot(dx, dy)


# ===============================================================
# Items
# ===============================================================
def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--floorplan")
    parser.add_argument("--before-tree", action="store_true")
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--critical", default="flow/spare_critical_registers.txt")
    parser.add_argument("--used", help="list of the spare cells that a metal-only change uses")
    args = parser.parse_args()

    stage = "before the tree" if args.before_tree else "after the tree"
    print(f"check_spares: {args.def_file} ({stage})")
    try:
        masters = read_lefs(args.lef)
        layout = Layout(args.def_file)
        floorplan = Layout(args.floorplan) if args.floorplan else None
        unknown = {c["master"] for c in layout.components.values()} - set(masters)
        if unknown:
            raise InputError(f"masters missing from the LEFs: {listed(unknown)}")
        rtl_groups, rtl_cells, rtl_paths = read_rtl(args.rtl, layout.design)
        critical = read_critical(args.critical, layout.design)
        netlist = Netlist(layout, masters)
        used = set(used_spares.read(args.used, layout.components)) if args.used else set()
    except (OSError, InputError, used_spares.ListError) as error:
        print(f"FAIL  {'inputs':<28} cannot read: {error}")
        return 2

    report = Report()
    components = layout.components

    def member(inst):
        return inst.startswith(GROUP_PREFIX)

    # cells in use are function cells from here on
    def spare(inst):
        return member(inst) and inst not in used

    groups = defaultdict(dict)
    for name, component in components.items():
        if member(name):
            group, _, cell = name.partition(".")
            groups[group][cell] = component["master"]
    spare_names = {f"{group}.{cell}" for group, cells in groups.items() for cell in cells}
    unused_names = spare_names - used

    # group count and mix
    problems = [f"{group} not in the RTL" for group in set(groups) - rtl_groups]
    problems += [f"{group} missing" for group in rtl_groups - set(groups)]
    problems += [f"{name} in use is no cell of a group" for name in sorted(used - spare_names)]
    for group in sorted(set(groups) & rtl_groups):
        cells = {cell: master for cell, master in groups[group].items() if f"{group}.{cell}" not in used}
        wanted = {cell: master for cell, master in rtl_cells.items() if f"{group}.{cell}" not in used}
        problems += [f"{group}.{cell} missing" for cell in wanted if cell not in cells]
        problems += [f"{group}.{cell} not in the group" for cell in cells if cell not in wanted]
        problems += [f"{group}.{cell} is {cells[cell]}, not {wanted[cell]}"
                     for cell in cells if cell in wanted and cells[cell] != wanted[cell]]
        problems += [f"{group}.{cell} in use is {master}, not {rtl_cells.get(cell, 'in the group')}"
                     for cell, master in groups[group].items()
                     if f"{group}.{cell}" in used and rtl_cells.get(cell) != master]
    detail = f"{len(groups)} groups of {len(rtl_cells)} cells, as {rtl_paths[0].name} and {rtl_paths[1].name}"
    if used:
        detail += (f"; {len(used)} cells in use in {len({name.partition('.')[0] for name in used})} groups"
                   f" apart, the other {len(unused_names)} as their groups' mix less those")
    report.item("spare group mix", not problems, f"{listed(problems)}" if problems else detail)

    # fixed places at the sites
    unfixed = [name for name in spare_names if components[name]["status"] != "FIXED"]
    group_boxes = {}
    for group, cells in groups.items():
        boxes = [box(layout, masters, f"{group}.{cell}") for cell in cells]
        boxes = [b for b in boxes if b is not None]
        if boxes:
            group_boxes[group] = (min(b[0] for b in boxes), min(b[1] for b in boxes),
                                  max(b[2] for b in boxes), max(b[3] for b in boxes))
    sizes = {group: (b[2] - b[0], b[3] - b[1]) for group, b in group_boxes.items()}
    loose = [f"{group} {w:.2f} x {h:.2f} um" for group, (w, h) in sizes.items()
             if w > BOX_LIMIT[0] + 1e-6 or h > BOX_LIMIT[1] + 1e-6]
    moved = []
    if floorplan is not None:
        planned = {name for name in floorplan.components if member(name)}
        moved += [f"{name} not in the floorplan" for name in spare_names - planned]
        moved += [f"{name} missing" for name in planned - spare_names]
        for name in spare_names & planned:
            here, there = components[name], floorplan.components[name]
            if (here["x"], here["y"], here["orient"]) != (there["x"], there["y"], there["orient"]):
                moved.append(f"{name} at ({here['x']}, {here['y']}) {here['orient']},"
                             f" planned ({there['x']}, {there['y']}) {there['orient']}")
    width = max((w for w, _ in sizes.values()), default=0.0)
    height = max((h for _, h in sizes.values()), default=0.0)
    detail = (f"{len(spare_names) - len(unfixed)} of {len(spare_names)} cells FIXED, groups at most"
              f" {width:.2f} wide and {height:.2f} um high (limit {BOX_LIMIT[0]:g} x {BOX_LIMIT[1]:g}), "
              + (f"{len(spare_names) - len(moved)} cells where the floorplan put them" if floorplan is not None
                 else "no floorplan DEF given"))
    if unfixed or loose or moved:
        detail = "; ".join(part for part in (
            f"not FIXED: {listed(unfixed)}" if unfixed else "",
            f"over {BOX_LIMIT[0]:g} x {BOX_LIMIT[1]:g} um: {listed(loose)}" if loose else "",
            f"moved: {listed(moved, 2)}" if moved else "") if part)
    if used:
        detail += ", cells in use included"
    report.item("spare fixed places", not (unfixed or loose or moved or not groups), detail)

    # ties and open outputs
    def group_of(inst):
        return inst.partition(".")[0] if member(inst) else None

    def tie_of(net):
        """(group, 'lo' or 'hi') when a tie cell of a group drives the net."""
        drivers = netlist.drivers.get(net, [])
        if len(drivers) != 1 or not member(drivers[0][0]):
            return None
        match = TIE.match(components[drivers[0][0]]["master"])
        return (group_of(drivers[0][0]), match.group(1)) if match else None

    untied, tie_problems, loaded, diode_nets = [], [], [], []
    tie_loads = {}
    counts = {"lo": 0, "hi": 0}
    for name in sorted(unused_names):
        master = masters[components[name]["master"]]
        if master.diode:
            diode_nets += [f"{name}/{pin}" for pin in master.pins if (name, pin) in netlist.pin_net]
            continue
        if TIE.match(master.name):
            continue
        for pin in master.inputs():
            wanted = "hi" if pin in HIGH_PINS else "lo"
            net = netlist.pin_net.get((name, pin))
            if net is None or tie_of(net) != (group_of(name), wanted):
                untied.append(f"{name}/{pin} on {net or 'no net'}")
            else:
                counts[wanted] += 1
        for pin in master.outputs():
            net = netlist.pin_net.get((name, pin))
            if net is not None and netlist.loads[net]:
                loaded.append(f"{name}/{pin} drives {loads_text(len(netlist.loads[net]))} on {net}")
    for net in netlist.loads:
        tie = tie_of(net)
        if tie is None:
            continue
        tie_loads[net] = len(netlist.loads[net])
        outside = [f"{inst}/{pin}" for inst, pin in netlist.loads[net] if group_of(inst) != tie[0]]
        if outside:
            tie_problems.append(f"{tie[0]} tie net {net} reaches {listed(outside, 2)}")
        if tie_loads[net] > TIE_LOAD_LIMIT:
            tie_problems.append(f"{tie[0]} tie net {net} has {loads_text(tie_loads[net])}")
    bad = untied + tie_problems + loaded + [f"diode pin {pin} on a net" for pin in diode_nets]
    report.item("spare ties", not bad,
                listed(bad, 3) if bad else
                f"{counts['lo']} inputs on tielo and {counts['hi']} on tiehi of their own group, tie nets at most"
                f" {max(tie_loads.values(), default=0)} loads (limit {TIE_LOAD_LIMIT}), outputs and diodes open")

    # cells in use joined to the logic
    if used:
        idle = []
        for name in sorted(used):
            master = masters[components[name]["master"]]
            inputs = [netlist.pin_net.get((name, pin)) for pin in master.inputs()]
            outputs = [netlist.pin_net.get((name, pin)) for pin in master.outputs()]
            if all(net is not None and tie_of(net) for net in inputs) and \
                    not any(net is not None and netlist.loads[net] for net in outputs):
                idle.append(name)
        report.item("spare cells in use", not idle,
                    f"listed but still tied and open: {listed(idle)}" if idle else
                    f"{len(used)} cells of {args.used} joined to the logic, each with an input off its ties"
                    f" or a loaded output")

    # clock pins off the tree
    flops = sorted(name for name in unused_names if masters[components[name]["master"]].sequential)
    tree = netlist.tree_nets(spare)
    clock_problems = []
    for name in flops:
        net = netlist.pin_net.get((name, "CLK"))
        if net is None or tie_of(net) != (group_of(name), "lo"):
            clock_problems.append(f"{name}/CLK on {net or 'no net'}, not its group's tielo")
    clock_problems += [f"clock net {net} reaches {inst}/{pin}" for (inst, pin), net in netlist.pin_net.items()
                       if spare(inst) and net in tree]
    report.item("spare clock pins", not clock_problems and bool(flops),
                listed(clock_problems, 3) if clock_problems else
                f"{len(flops)} flop clocks on their group's tielo net, no spare pin on the {len(tree)} clock tree nets")

    # no spare in a scan chain
    scan_nets = {net for net, loads in netlist.loads.items()
                 if any(not member(inst) and pin in ("SCD", "SCE") for inst, pin in loads)}
    scan_nets |= {net for net, net_data in layout.nets.items()
                  if any(inst == "PIN" and SCAN_PORT.match(pin) for inst, pin in net_data["connections"])}
    chained = []
    for name in flops:
        for pin in ("SCD", "SCE"):
            net = netlist.pin_net.get((name, pin))
            if net is None or tie_of(net) is None:
                chained.append(f"{name}/{pin} on {net or 'no net'}")
        net = netlist.pin_net.get((name, "Q"))
        if net is not None and netlist.loads[net]:
            chained.append(f"{name}/Q drives {listed(f'{i}/{p}' for i, p in netlist.loads[net])}")
        chained += [f"{name}/{pin} on scan net {netlist.pin_net[(name, pin)]}"
                    for pin in masters[components[name]["master"]].pins
                    if netlist.pin_net.get((name, pin)) in scan_nets]
    scan_flops = [name for name, c in components.items()
                  if not member(name) and "SCD" in masters[c["master"]].inputs()]
    report.item("spare scan", not chained and bool(flops),
                listed(chained, 3) if chained else
                f"{len(flops)} spare flops with SCD and SCE tied and Q open, on none of {len(scan_nets)} scan nets;"
                f" {len(scan_flops)} scan flops outside the groups")

    # register distances
    registers = {}
    unplaced = []
    for name, component in components.items():
        if spare(name) or not masters[component["master"]].sequential:
            continue
        cell = box(layout, masters, name)
        if cell is None:
            unplaced.append(name)
            continue
        centre = ((cell[0] + cell[2]) / 2, (cell[1] + cell[3]) / 2)
        registers[name] = min(((distance(centre, area), group) for group, area in group_boxes.items()),
                              default=(math.inf, "no group"))

    far = sorted((value, name) for name, value in registers.items() if value[0] > FAR_LIMIT)
    worst = max(((value, name) for name, value in registers.items()), default=((0.0, "no group"), "none"))
    report.item("spare distance 300", not far and not unplaced and bool(registers) and bool(group_boxes),
                f"{len(far)} of {len(registers)} registers over {FAR_LIMIT:g} um, such as {listed([n for _, n in far[-3:]], 3)};"
                f" worst {worst[1]} {worst[0][0]:.1f} um" if far else
                (f"unplaced: {listed(unplaced)}" if unplaced else
                 f"{len(registers)} registers, worst {worst[1]} {worst[0][0]:.1f} um from {worst[0][1]}"
                 f" (limit {FAR_LIMIT:g})"))

    # A listed register whose cell form changed since the list was made
    # (a load enable now taken by a clock gate: $_DFFE_PP_ to $_DFF_P_)
    # keeps its name ahead of the '$'; it matches when that is unique.
    by_stem = {}
    for name in registers:
        by_stem.setdefault(name.split("$")[0], []).append(name)
    critical = [name if name in registers or len(by_stem.get(name.split("$")[0], [])) != 1
                else by_stem[name.split("$")[0]][0] for name in critical]
    unmatched = [name for name in critical if name not in registers]
    near = sorted(((registers[name], name) for name in critical if name in registers), reverse=True)
    distant = [f"{name} {value[0]:.1f} um" for value, name in near if value[0] > NEAR_LIMIT]
    if not critical:
        detail = f"no register of {layout.design} listed in {args.critical}"
    elif unmatched or distant:
        detail = "; ".join(part for part in (
            f"no register named {listed(unmatched, 3)}" if unmatched else "",
            f"over {NEAR_LIMIT:g} um: {listed(distant, 3)}" if distant else "") if part)
    else:
        detail = (f"{len(critical)} critical registers of release 1.0, worst {near[0][1]} {near[0][0][0]:.1f} um"
                  f" from {near[0][0][1]} (limit {NEAR_LIMIT:g})")
    report.item("spare distance 100", not unmatched and not distant, detail)

    # largest load count
    joined = {net for (inst, _), net in netlist.pin_net.items()
              if inst in used and net not in netlist.supply and tie_of(net) is None}

    def net_class(net, loads):
        tie = tie_of(net)
        if tie is not None:
            return "spare tie"
        if net in joined:
            return "joined"
        if any(netlist.is_clock_pin(inst, pin) for inst, pin in loads):
            return "clock"
        pins = {pin for _, pin in loads}
        if pins and pins <= HIGH_PINS:
            return "reset"
        if pins == {"SCE"}:
            return "scan enable"
        return "signal"

    largest = {}
    over = []
    left_out = 0
    for net, loads in netlist.loads.items():
        if net in netlist.supply:
            continue
        kind = net_class(net, loads)
        if kind == "clock" and args.before_tree:
            left_out += 1
            continue
        limit = {"spare tie": TIE_LOAD_LIMIT, "joined": JOINED_LOAD_LIMIT}.get(kind, LOAD_LIMIT)
        if len(loads) > limit:
            over.append((len(loads), net, kind))
        if len(loads) > largest.get(kind, (-1, ""))[0]:
            largest[kind] = (len(loads), net)
    figures = ", ".join(f"{kind} {largest[kind][0]}" for kind in
                        ("signal", "clock", "reset", "scan enable", "joined", "spare tie") if kind in largest)
    worst_net = max(((count, net, kind) for kind, (count, net) in largest.items() if kind != "spare tie"),
                    default=(0, "none", "none"))
    over.sort(reverse=True)
    detail = (f"{len(over)} over the limit: "
              + ", ".join(f"{net} ({loads_text(count)}, {kind})" for count, net, kind in over[:3])
              if over else f"{figures}; worst {worst_net[1]} ({loads_text(worst_net[0])}, {worst_net[2]})")
    detail += f" (limit {LOAD_LIMIT}, spare ties {TIE_LOAD_LIMIT}" + \
        (f", the {len(joined)} nets of the cells in use {JOINED_LOAD_LIMIT})" if used else ")")
    if args.before_tree:
        detail += f"; note: {left_out} nets with a clock pin left out before the tree"
    report.item("largest load count", not over and bool(largest), detail)

    print(f"checks: {report.passed} passed, {len(report.failed)} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
