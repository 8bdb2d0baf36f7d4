#!/usr/bin/env python3
# deliberate test bug: breaks one spare-cell rule in a built DEF, for
# the spare-cell check to catch.
# ---------------------------------------------------------------
# spare_faults.py : plant one spare-cell fault into a DEF
# ---------------------------------------------------------------
"""Rewrite a built DEF in place with one spare-cell fault.

    python3 tests/faults/spare_faults.py FAULT DEF

Cells, nets and places are looked up in the DEF, so that a fault fits
any build of the flow. A fault that finds no place for itself stops
the build.
"""
import math
import re
import sys
from pathlib import Path

CRITICAL = Path("flow/spare_critical_registers.txt")
SEQUENTIAL = re.compile(r"^sg13g2_s?df")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "L_LO", "L_HI", "GCLK"}
# Group boxes come from the cells' origins and are grown by more than
# the widest spare cell, which keeps the planted distances true for the
# real outlines.
GROUP_MARGIN = 20.0


def escape(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


class Def:
    def __init__(self, path):
        self.path = path
        self.text = path.read_text()
        self.units = float(re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", self.text, re.M).group(1))
        die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", self.text, re.M)
        self.die = [int(value) / self.units for value in die.groups()]
        self.sections = {}
        for name in ("COMPONENTS", "NETS"):
            match = re.search(rf"^{name}\s+\d+\s*;[ \t]*\n(.*?)^END\s+{name}\s*$", self.text, re.M | re.S)
            items = [item.strip() for item in re.split(r";[ \t]*$", match.group(1), flags=re.M)]
            self.sections[name] = [item for item in items if item]
        self.components = {}
        for index, item in enumerate(self.sections["COMPONENTS"]):
            fields = item.split()
            self.components[fields[1].replace("\\", "")] = index
        self.nets = {}
        self.pin_net = {}
        for index, item in enumerate(self.sections["NETS"]):
            head = re.split(r"\s\+\s", item, maxsplit=1)[0]
            name = head.split()[1]
            self.nets[name] = index
            for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                self.pin_net[(inst.replace("\\", ""), pin)] = name

    # components
    def master(self, name):
        return self.sections["COMPONENTS"][self.components[name]].split()[2]

    def place(self, name):
        item = self.sections["COMPONENTS"][self.components[name]]
        match = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", item)
        return match.group(1), int(match.group(2)) / self.units, int(match.group(3)) / self.units, match.group(4)

    def move(self, name, x, y, status="PLACED"):
        index = self.components[name]
        item = self.sections["COMPONENTS"][index]
        self.sections["COMPONENTS"][index] = re.sub(
            r"\+\s+(PLACED|FIXED)\s+\(\s*-?\d+\s+-?\d+\s*\)",
            f"+ {status} ( {round(x * self.units)} {round(y * self.units)} )", item)

    def remove(self, name):
        for pins in list(self.connections_of(name).values()):
            for pin in pins:
                self.disconnect(name, pin)
        self.sections["COMPONENTS"][self.components.pop(name)] = None

    def connections_of(self, inst):
        found = {}
        for (name, pin), net in self.pin_net.items():
            if name == inst:
                found.setdefault(net, []).append(pin)
        return found

    # nets
    def connections(self, net):
        head = re.split(r"\s\+\s", self.sections["NETS"][self.nets[net]], maxsplit=1)[0]
        return [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]

    def rewrite(self, net, connections):
        index = self.nets[net]
        parts = re.split(r"(\s\+\s)", self.sections["NETS"][index], maxsplit=1)
        head = f"- {net} " + " ".join(f"( {'PIN' if inst == 'PIN' else escape(inst)} {pin} )"
                                      for inst, pin in connections)
        self.sections["NETS"][index] = head + "".join(parts[1:])

    def disconnect(self, inst, pin):
        net = self.pin_net.pop((inst, pin))
        self.rewrite(net, [c for c in self.connections(net) if c != (inst, pin)])
        return net

    def connect(self, inst, pin, net):
        if (inst, pin) in self.pin_net:
            self.disconnect(inst, pin)
        self.rewrite(net, self.connections(net) + [(inst, pin)])
        self.pin_net[(inst, pin)] = net

    def write(self):
        text = self.text
        for name, items in self.sections.items():
            kept = [item for item in items if item is not None]
            body = "".join(f"    {item} ;\n" for item in kept)
            text = re.sub(rf"^{name}\s+\d+\s*;[ \t]*\n.*?^END\s+{name}\s*$",
                          lambda _: f"{name} {len(kept)} ;\n{body}END {name}", text, count=1, flags=re.M | re.S)
        self.path.write_text(text)

    # spare groups and registers
    def groups(self):
        found = {}
        for name in self.components:
            if name.startswith("u_spare_"):
                found.setdefault(name.split(".")[0], []).append(name)
        if not found:
            sys.exit(f"spare_faults.py: no spare group in {self.path}")
        return dict(sorted(found.items()))

    def group_boxes(self):
        boxes = {}
        for group, cells in self.groups().items():
            places = [self.place(cell)[1:3] for cell in cells]
            boxes[group] = (min(x for x, _ in places) - GROUP_MARGIN, min(y for _, y in places) - GROUP_MARGIN,
                            max(x for x, _ in places) + GROUP_MARGIN, max(y for _, y in places) + GROUP_MARGIN)
        return boxes

    def registers(self):
        return sorted(name for name in self.components
                      if not name.startswith("u_spare_") and SEQUENTIAL.match(self.master(name)))


def nearest(boxes, x, y):
    return min(math.hypot(max(b[0] - x, 0, x - b[2]), max(b[1] - y, 0, y - b[3])) for b in boxes.values())


def spot(layout, low, high):
    """A point of the die whose distance to every group lies in
    [low, high], on a 5 um grid; the one closest to low."""
    boxes = layout.group_boxes()
    best = None
    x0, y0, x1, y1 = layout.die
    for i in range(int((x1 - x0) / 5) + 1):
        for j in range(int((y1 - y0) / 5) + 1):
            x, y = x0 + 5 * i, y0 + 5 * j
            d = nearest(boxes, x, y)
            if low <= d <= high and (best is None or d < best[0]):
                best = (d, x, y)
    return best


def main():
    fault, path = sys.argv[1], Path(sys.argv[2])
    layout = Def(path)
    groups = layout.groups()
    first = next(iter(groups))
    flop = f"{first}.u_flop0"
    registers = layout.registers()

    # one cell of the first group removed
    if fault == "group_cell_lost":
        layout.remove(f"{first}.u_nand1")
        done = f"removed {first}.u_nand1"

    # a spare cell moved and no longer fixed
    elif fault == "cell_moved":
        _, x, y, _ = layout.place(f"{first}.u_xor")
        layout.move(f"{first}.u_xor", x + 20.0, y)
        done = f"moved {first}.u_xor from ({x}, {y}) by 20 um and made it PLACED"

    # a spare input on a register's D net
    elif fault == "input_untied":
        net = layout.pin_net[(registers[0], "D")]
        layout.connect(f"{first}.u_nand0", "A", net)
        done = f"put {first}.u_nand0/A on {net}, the D net of {registers[0]}"

    # a spare clock pin on a register's clock net
    elif fault == "clock_on_tree":
        net = layout.pin_net[(registers[0], "CLK")]
        layout.connect(flop, "CLK", net)
        done = f"put {flop}/CLK on {net}, the clock net of {registers[0]}"

    # a spare flop put into a scan link
    elif fault == "flop_in_chain":
        link = None
        for register in registers:
            net = layout.pin_net.get((register, "SCD"))
            drivers = [c for c in layout.connections(net) if c[1] == "Q"] if net else []
            if drivers and not drivers[0][0].startswith("u_spare_"):
                link = (register, net)
                break
        if link is None:
            sys.exit("spare_faults.py: no scan link Q -> SCD found")
        register, net = link
        spare_q = layout.pin_net.get((flop, "Q"))
        if spare_q is None:
            sys.exit(f"spare_faults.py: {flop}/Q has no net")
        layout.connect(flop, "SCD", net)
        layout.connect(register, "SCD", spare_q)
        done = f"put {flop} into the scan link {net} ahead of {register}"

    # A register 350 um or more from every group. No such point may lie
    # in the partition, so the register is then put beside the die.
    elif fault == "register_far":
        register = registers[-1]
        found = spot(layout, 360.0, math.inf)
        if found is None:
            boxes = layout.group_boxes()
            x, y = max(b[2] for b in boxes.values()) + 360.0, (layout.die[1] + layout.die[3]) / 2
            found = (nearest(boxes, x, y), x, y)
        layout.move(register, found[1], found[2])
        done = f"moved {register} to ({found[1]:.1f}, {found[2]:.1f}), {found[0]:.1f} um from every group's cells"

    # release 1.0's first critical register 150 to 250 um away
    elif fault == "critical_far":
        design = re.search(r"^DESIGN\s+(\S+)", layout.text, re.M).group(1)
        names = [line.split("\t")[1] for line in CRITICAL.read_text().splitlines()
                 if not line.startswith("#") and line.split("\t")[0] == design]
        if not names or names[0] not in layout.components:
            sys.exit(f"spare_faults.py: no critical register of {design} in {path}")
        found = spot(layout, 150.0, 250.0)
        if found is None:
            sys.exit("spare_faults.py: no spot 150 to 250 um from the groups")
        layout.move(names[0], found[1], found[2])
        done = f"moved {names[0]} to ({found[1]:.1f}, {found[2]:.1f}), {found[0]:.1f} um from the nearest group's cells"

    # the largest plain signal net brought to 8 loads
    elif fault == "net_eight_loads":
        def loads(net):
            return [c for c in layout.connections(net)
                    if c[0] != "PIN" and c[1] not in OUTPUT_PINS and not c[1].startswith("A_DOUT")]

        def plain(net):
            pins = loads(net)
            return pins and not any(pin in ("CLK", "A_CLK", "RESET_B", "SCE") or inst.startswith("u_spare_")
                                    for inst, pin in pins)

        candidates = sorted((len(loads(net)), net) for net in layout.nets if plain(net) and len(loads(net)) <= 7)
        count, target = candidates[-1]
        donors = [net for size, net in candidates if size >= 3 and net != target]
        for donor in donors[:8 - count]:
            inst, pin = loads(donor)[-1]
            layout.connect(inst, pin, target)
        done = f"brought {target} from {count} to {len(loads(target))} loads"

    else:
        sys.exit(f"spare_faults.py: unknown fault {fault}")

    layout.write()
    print(f"spare_faults.py: {done} in {path}")


if __name__ == "__main__":
    main()
