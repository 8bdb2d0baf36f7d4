#!/usr/bin/env python3
# ---------------------------------------------------------------
# eco_gate_patch.py : gate-level patch of the lane idle word
# ---------------------------------------------------------------
"""Find the gates to replace for the lane idle word of release 1.1.

Each lane register whose bit of the idle word is 1 must load 1 where it
loaded 0, in the cycles that carry no header, pixel word or CRC. The
script reads the released netlist, takes each such register's D cone
back to registers and partition pins, and looks for one gate of the
cone that, replaced by another kit cell on the nets that it already
uses, gives the new next-state function. The gate must feed that
register alone. Candidates are judged by simulating the whole cone on
random vectors, with the three strobes biased to idle; equivalence of
the patched layout is proved afterwards by sign-off.

    scripts/eco_gate_patch.py --netlist build/roc_top/eco/roc_top.v \\
        --liberty SLOW.lib --out eco/idle_word_gates.tsv [--check]
"""
import argparse
import collections
import itertools
import random
import re
import sys
from pathlib import Path

IDLE_WORD = 0xAAAA
QUARTERS = 4
LANES = 4
VECTORS = 1 << 12
SEED = 11

# A new input may join only a net that already has a pin this close
# to the replaced gate, so that no control net gets a load across the
# strip. One cell at any reach comes before two cells, and the nearest
# reach that gives a patch is taken.
REACHES_UM = (40.0, 120.0, 250.0)

# Liberty's default fanout limit. A patch that keeps it comes first;
# where none does, the repair stage buffers the net.
MAX_FANOUT = 8

HEADER_STROBE = r"\u_framer_control.header_strobe$_DFF_PN0_"
CRC_STROBE = r"\u_framer_control.crc_strobe$_DFF_PN0_"

# Cells a replacement may use: plain logic of one output, smallest
# drive first. Inverters and buffers change no function of two nets.
CANDIDATE_PATTERN = re.compile(
    r"sg13g2_(a21o|a21oi|a221oi|a22oi|and[234]|mux2|nand2b?|nand3b?|nand4|nor2b?|nor[34]|o21ai|or[234]|xnor2|xor2)_1$")
TRANSPARENT = re.compile(r"sg13g2_(buf|inv|dlygate)")

HEADER = "\t".join(["register", "old_instance", "old_cell", "new_cells", "dead"])


# ===============================================================
# Liberty
# ===============================================================
def read_liberty(path):
    """cell name -> (input pins, output pin, function) of one-output logic"""
    cells = {}
    text = Path(path).read_text()
    for match in re.finditer(r"\n  cell \((\w+)\) \{(.*?)\n  \}", text, re.S):
        name, body = match.groups()
        pins = re.findall(r"\n    pin \((\w+)\) \{(.*?)\n    \}", body, re.S)
        inputs = [pin for pin, pin_body in pins if re.search(r"direction : \"?input", pin_body)]
        outputs = [(pin, re.search(r'function : "([^"]*)"', pin_body))
                   for pin, pin_body in pins if re.search(r"direction : \"?output", pin_body)]
        if len(outputs) != 1 or outputs[0][1] is None or "ff (" in body or "latch (" in body:
            continue
        cells[name] = (inputs, outputs[0][0], outputs[0][1].group(1))
    return cells


def compile_function(function, inputs):
    """Liberty function to a Python expression over bit vectors"""
    expression = function.replace("!", " ~").replace("*", " & ").replace("+", " | ").replace("^", " ^ ")
    for pin in sorted(inputs, key=len, reverse=True):
        expression = re.sub(r"\b%s\b" % pin, "v['%s']" % pin, expression)
    code = compile("(%s) & mask" % expression, function, "eval")
    return lambda v, mask: eval(code, {}, {"v": v, "mask": mask})


# ===============================================================
# Netlist
# ===============================================================
class Netlist:
    def __init__(self, path, cells):
        self.cells = cells
        self.instances = {}
        self.driver = {}
        self.loads = {}
        text = Path(path).read_text()
        body = text[text.index(";", text.index("module ")):]
        for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|[\w\[\]$.]+)\s*\((.*?)\);", body, re.S | re.M):
            master, name, connections = match.groups()
            if master in ("module", "input", "output", "wire", "assign"):
                continue
            pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^(){}]*)\)", connections)}
            self.instances[name] = (master, pins)
            outputs = self.output_pins(master, pins)
            for pin, net in pins.items():
                if pin in outputs:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def output_pins(self, master, pins):
        if master in self.cells:
            return {self.cells[master][1]}
        return {pin for pin in pins if pin in ("Q", "Q_N", "L_HI", "L_LO", "row_valid", "row_ready")
                or pin.startswith("row_data")}

    def is_logic(self, name):
        return self.instances[name][0] in self.cells

    def cone(self, net):
        """gates of the cone in topological order, and its leaf nets"""
        order, leaves, seen = [], set(), set()

        def visit(current):
            if current in seen:
                return
            seen.add(current)
            if current not in self.driver or not self.is_logic(self.driver[current][0]):
                leaves.add(current)
                return
            name = self.driver[current][0]
            master, pins = self.instances[name]
            for pin in self.cells[master][0]:
                visit(pins[pin])
            order.append(name)

        visit(net)
        return order, leaves


def read_places(path):
    """instance name, as the netlist writes it unescaped, -> (x, y) in um"""
    places = {}
    text = Path(path).read_text()
    section = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
    for match in re.finditer(r"^\s*- (\S+) \S+ .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", section, re.M):
        name, x, y = match.groups()
        places[name.replace("\\", "")] = (int(x) / 1000.0, int(y) / 1000.0)
    return places


def plain(name):
    return name.lstrip("\\").strip()


def near_nets(netlist, places, name, pool, reach):
    """nets of the pool with a pin on a cell within reach of the gate"""
    x, y = places[plain(name)]
    kept = set()
    for net in pool:
        cells = [cell for cell, _ in netlist.loads.get(net, [])]
        if net in netlist.driver:
            cells.append(netlist.driver[net][0])
        for cell in cells:
            if cell == name or plain(cell) not in places:
                continue
            cell_x, cell_y = places[plain(cell)]
            if abs(cell_x - x) + abs(cell_y - y) <= reach:
                kept.add(net)
                break
    return kept


# ===============================================================
# Simulation of one cone
# ===============================================================
class Cone:
    def __init__(self, netlist, register, functions):
        self.netlist = netlist
        self.functions = functions
        self.register = register
        self.d_net = netlist.instances[register][1]["D"]
        self.gates, self.leaves = netlist.cone(self.d_net)
        self.mask = (1 << VECTORS) - 1

    def output_net(self, name):
        master, pins = self.netlist.instances[name]
        return pins[self.netlist.cells[master][1]]

    def evaluate(self, values, forced=None):
        """every net of the cone; forced holds nets set from outside"""
        values = dict(values)
        forced = forced or {}
        for name in self.gates:
            net = self.output_net(name)
            if net in forced:
                values[net] = forced[net]
                continue
            master, pins = self.netlist.instances[name]
            inputs = self.netlist.cells[master][0]
            values[net] = self.functions[master]({pin: values[pins[pin]] for pin in inputs}, self.mask)
        return values

    def support(self):
        """net -> the leaves that it depends on"""
        found = {net: {net} for net in self.leaves}
        for gate in self.gates:
            master, pins = self.netlist.instances[gate]
            found[self.output_net(gate)] = set().union(*(found[pins[pin]] for pin in self.netlist.cells[master][0]))
        return found

    def fanout(self, name):
        """gates of the cone that depend on this gate's output"""
        reached = {self.output_net(name)}
        found = set()
        for gate in self.gates:
            master, pins = self.netlist.instances[gate]
            if any(pins[pin] in reached for pin in self.netlist.cells[master][0]):
                reached.add(self.output_net(gate))
                found.add(gate)
        return found, reached


def exclusive_gates(netlist, cone, register):
    """gates of the cone that reach no other register or port: every
    load is the register's D or another such gate"""
    exclusive = set()
    for name in reversed(cone.gates):
        master, pins = netlist.instances[name]
        output_net = pins[netlist.cells[master][1]]
        loads = netlist.loads.get(output_net, [])
        if loads and all(load in exclusive or (load == register and pin == "D") for load, pin in loads):
            exclusive.add(name)
    return [name for name in cone.gates if name in exclusive]


def input_pool(netlist, name):
    """the gate's input nets and those of the gates that drive them"""
    master, pins = netlist.instances[name]
    pool = {pins[pin] for pin in netlist.cells[master][0]}
    for net in list(pool):
        if net in netlist.driver and netlist.is_logic(netlist.driver[net][0]):
            driver_master, driver_pins = netlist.instances[netlist.driver[net][0]]
            if not TRANSPARENT.match(driver_master):
                pool.update(driver_pins[pin] for pin in netlist.cells[driver_master][0])
    return pool


def free_nets(nets, fanout):
    """nets that can take one more load within the fanout limit"""
    return {net for net in nets if fanout[net] < MAX_FANOUT}


def fanin_nets(netlist, name, depth):
    """nets up to depth gates below a gate, through buffers and inverters too"""
    found = set()
    frontier = [name]
    for _ in range(depth):
        following = []
        for gate in frontier:
            master, pins = netlist.instances[gate]
            for pin in netlist.cells[master][0]:
                found.add(pins[pin])
                if pins[pin] in netlist.driver and netlist.is_logic(netlist.driver[pins[pin]][0]):
                    following.append(netlist.driver[pins[pin]][0])
        frontier = following
    return found


def dead_after(netlist, replaced_pins, new_pins, removed):
    """drivers left without loads once a gate's inputs change"""
    dead = []
    dropped = set(replaced_pins.values()) - set(new_pins.values())
    queue = list(dropped)
    removed = set(removed)
    while queue:
        net = queue.pop()
        if net not in netlist.driver:
            continue
        name = netlist.driver[net][0]
        if not netlist.is_logic(name) or name in removed:
            continue
        if any(load not in removed for load, _ in netlist.loads.get(net, [])):
            continue
        removed.add(name)
        dead.append(name)
        master, pins = netlist.instances[name]
        queue.extend(pins[pin] for pin in netlist.cells[master][0])
    return dead


# ===============================================================
# Search
# ===============================================================
def strobe_nets(netlist):
    header = netlist.instances[HEADER_STROBE][1]["Q"]
    crc = netlist.instances[CRC_STROBE][1]["Q"]
    row_valid = [netlist.instances["u_partition%d" % quarter][1]["row_valid"] for quarter in range(QUARTERS)]
    return header, crc, row_valid


def leaf_vectors(leaves, strobes, rng):
    """random vectors; the strobes are low together in half of them"""
    values = {net: rng.getrandbits(VECTORS) for net in sorted(leaves)}
    idle_half = rng.getrandbits(VECTORS)
    for net in strobes:
        if net in values:
            values[net] &= ~idle_half & ((1 << VECTORS) - 1)
    return values


def search(netlist, functions, candidates, register, strobes, rng, places, reach, most_cells, fanout):
    """the gate to replace and its new cells, or None"""
    cone = Cone(netlist, register, functions)
    missing = [net for net in strobes if net not in cone.leaves]
    if missing:
        raise SystemExit("%s: strobe nets %s are not leaves of its D cone" % (register, missing))
    values = cone.evaluate(leaf_vectors(cone.leaves, strobes, rng))
    idle = cone.mask
    for net in strobes:
        idle &= ~values[net]
    old = values[cone.d_net]
    if old & idle:
        raise SystemExit("%s: loads 1 while idle in the released netlist" % register)
    target = old | idle
    support = cone.support()
    strobe_made = {net for net, leaves in support.items() if leaves <= set(strobes)}

    # What each exclusive gate's output must become, nearest gate first.
    sites = []
    for name in reversed(exclusive_gates(netlist, cone, register)):
        net = cone.output_net(name)
        low = cone.evaluate(values, {net: 0})[cone.d_net]
        high = cone.evaluate(values, {net: cone.mask})[cone.d_net]
        care = low ^ high
        if (low ^ target) & ~care & cone.mask:
            continue
        sites.append((name, net, (target ^ low) & care, care))

    # One cell: the gate's own inputs, then those one gate further
    # down, then nets near it or made of the strobes alone.
    for name, net, required, care in sites:
        master, pins = netlist.instances[name]
        _, above = cone.fanout(name)
        own = {pins[pin] for pin in netlist.cells[master][0]}
        pools = [own, input_pool(netlist, name), (fanin_nets(netlist, name, 3) | strobe_made) - above]
        pools = [own] + [own | free_nets(near_nets(netlist, places, name, pool - own, reach), fanout)
                         for pool in pools[1:]]
        for pool in pools:
            match = fit(netlist, candidates, pool, values, required, care)
            if match is not None:
                return finish(netlist, cone, name, [(match[0], dict(match[1], **{output_pin(netlist, match[0]): net}))])

    # Two cells: a new gate of two strobe nets, then the replacement
    # with that new net beside the gate's own inputs.
    if most_cells < 2:
        return None
    pairs = [cell for cell in candidates if len(netlist.cells[cell][0]) == 2]
    for name, net, required, care in sites:
        master, pins = netlist.instances[name]
        _, above = cone.fanout(name)
        own = {pins[pin] for pin in netlist.cells[master][0]}
        pool = own | free_nets(near_nets(netlist, places, name, input_pool(netlist, name) - above - own, reach), fanout)
        local_strobes = free_nets(near_nets(netlist, places, name, strobe_made - above, reach), fanout)
        tried = set()
        for inner in pairs:
            inputs = netlist.cells[inner][0]
            for choice in itertools.permutations(sorted(local_strobes), 2):
                vector = functions[inner](dict(zip(inputs, (values[n] for n in choice))), cone.mask)
                if vector in tried:
                    continue
                tried.add(vector)
                extended = dict(values, **{NEW_NET: vector})
                match = fit(netlist, candidates, pool | {NEW_NET}, extended, required, care, must=NEW_NET)
                if match is not None:
                    inner_pins = dict(zip(inputs, choice), **{output_pin(netlist, inner): NEW_NET})
                    outer_pins = dict(match[1], **{output_pin(netlist, match[0]): net})
                    return finish(netlist, cone, name, [(inner, inner_pins), (match[0], outer_pins)])
    return None


NEW_NET = "@new"


def output_pin(netlist, cell):
    return netlist.cells[cell][1]


def fit(netlist, candidates, pool, values, required, care, must=None):
    """a cell and its pins on nets of the pool that give the required value"""
    widest = 5 if len(pool) <= 32 else 3
    for width in range(1, widest + 1):
        for subset in itertools.combinations(sorted(pool), width):
            if must is not None and must not in subset:
                continue
            table = truth_table([values[n] for n in subset], required, care)
            if table is not None:
                match = match_cell(netlist, candidates, subset, table)
                if match is not None:
                    return match
    return None


def finish(netlist, cone, name, cells):
    master, pins = netlist.instances[name]
    used = {n for _, cell_pins in cells for n in cell_pins.values()}
    dead = dead_after(netlist, {p: pins[p] for p in netlist.cells[master][0]},
                      {n: n for n in used}, [name])
    return name, master, cells, dead, len(cone.gates), len(cone.leaves)


def truth_table(vectors, required, care):
    """minterm -> required value, or None where the nets don't decide it"""
    table = {}
    mask = (1 << VECTORS) - 1
    for minterm in range(1 << len(vectors)):
        selected = care
        for index, vector in enumerate(vectors):
            selected &= vector if minterm >> index & 1 else ~vector & mask
        if not selected:
            continue
        ones = selected & required
        if ones and ones != selected:
            return None
        table[minterm] = 1 if ones else 0
    return table


def match_cell(netlist, candidates, subset, table):
    """the first cell whose function on the subset's nets fits the table"""
    for candidate in candidates:
        inputs, output, function = netlist.cells[candidate]
        if len(inputs) != len(subset):
            continue
        evaluate = CELL_FUNCTIONS[candidate]
        for order in itertools.permutations(range(len(subset))):
            fits = True
            for minterm, value in table.items():
                bits = {pin: minterm >> order[index] & 1 for index, pin in enumerate(inputs)}
                if evaluate(bits, 1) != value:
                    fits = False
                    break
            if fits:
                return candidate, {pin: subset[order[index]] for index, pin in enumerate(inputs)}
    return None


CELL_FUNCTIONS = {}


def changed_registers(netlist):
    registers = []
    for quarter in range(QUARTERS):
        for lane in range(LANES):
            for bit in range(16):
                if IDLE_WORD >> bit & 1:
                    name = r"\u_framer_slice%d.lane_data[%d]$_DFF_PN0_" % (quarter, 16 * lane + bit)
                    if name not in netlist.instances:
                        raise SystemExit("no lane register %s in the netlist" % name)
                    registers.append(name)
    return registers


# ===============================================================
# Main
# ===============================================================
def removed_cells(text):
    """the cells that a patch file removes: replaced gates and dead ones"""
    names = []
    for line in text.splitlines():
        if line.startswith("#") or line.startswith("register\t") or not line:
            continue
        fields = line.split("\t")
        names.append(plain(fields[1]))
        if fields[4] != "-":
            names.extend(plain(name) for name in fields[4].split())
    return sorted(names)


EXCEPT_PATTERN = re.compile(r"^except = \[\n(?:  \"[^\"]*\",\n)*\]\n", re.M)


def except_block(names):
    return "except = [\n" + "".join('  "%s",\n' % name for name in names) + "]\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="the released layout, for cell places")
    parser.add_argument("--out", required=True)
    parser.add_argument("--config", help="sign-off configuration whose [frozen] except lists the removed cells")
    parser.add_argument("--check", action="store_true", help="compare with --out instead of writing it")
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    functions = {name: compile_function(function, inputs) for name, (inputs, _, function) in cells.items()}
    CELL_FUNCTIONS.update(functions)
    candidates = sorted((name for name in cells if CANDIDATE_PATTERN.match(name)),
                        key=lambda name: (len(cells[name][0]), name))
    netlist = Netlist(args.netlist, cells)
    places = read_places(args.def_file)
    cells_of = cells
    fanout = {net: len(loads) for net, loads in netlist.loads.items()}
    fanout.update({net: 0 for net in netlist.driver if net not in fanout})
    released = dict(fanout)
    overloaded = set()
    header, crc, row_valid = strobe_nets(netlist)

    lines = [
        "# Generated by scripts/eco_gate_patch.py from the released roc_top netlist.",
        "# One row a lane register whose idle-word bit is 1: the gate replaced in",
        "# place, its new cells with pins and nets (@new is a net of the patch),",
        "# and the gates left dead.",
        HEADER,
    ]
    removed = set()
    failures = []
    replaced = 0
    added = 0
    for register in changed_registers(netlist):
        quarter = int(re.search(r"u_framer_slice(\d)", register).group(1))
        strobes = [header, crc, row_valid[quarter]]
        for limit, most_cells, reach in itertools.product((MAX_FANOUT, None), (1, 2), REACHES_UM):
            budget = fanout if limit is not None else collections.defaultdict(int)
            found = search(netlist, functions, candidates, register, strobes, random.Random(SEED), places, reach,
                           most_cells, budget)
            if found is not None:
                break
        if found is None:
            print("%s: no single gate of its D cone gives the idle word" % register)
            failures.append(register)
            continue
        name, old_cell, cells, dead, gates, leaves = found
        if name in removed or removed.intersection(dead):
            raise SystemExit("%s: gate %s is shared with another register's patch" % (register, name))
        removed.update([name] + dead)
        for gone in [name] + dead:
            gone_master, gone_pins = netlist.instances[gone]
            for pin in cells_of[gone_master][0]:
                fanout[gone_pins[pin]] -= 1
        for cell, pins in cells:
            for pin in cells_of[cell][0]:
                if pins[pin] != NEW_NET:
                    fanout[pins[pin]] += 1
        over = sorted(net for net in fanout if fanout[net] > max(MAX_FANOUT, released[net]))
        overloaded.update(over)
        cell_text = " ; ".join(cell + " " + " ".join("%s=%s" % item for item in sorted(pins.items()))
                               for cell, pins in cells)
        lines.append("\t".join([register, name, old_cell, cell_text, " ".join(dead) or "-"]))
        replaced += 1
        added += len(cells)
        print("%-48s %-8s %-16s -> %-34s cone %4d gates %3d leaves, reach %3.0f um%s%s" % (
            register, name, old_cell, " + ".join(cell for cell, _ in cells), gates, leaves, reach,
            "" if limit else ", over the fanout limit",
            "  dead " + " ".join(dead) if dead else ""))

    if failures:
        print("eco_gate_patch: FAIL, no patch of one or two cells for %d registers" % len(failures))
        return 1

    text = "\n".join(lines) + "\n"
    block = except_block(removed_cells(text))
    if args.check:
        if not Path(args.out).exists() or Path(args.out).read_text() != text:
            print("eco_gate_patch: FAIL, %s differs from the patch found in %s" % (args.out, args.netlist))
            return 1
        if args.config:
            found = EXCEPT_PATTERN.search(Path(args.config).read_text())
            if found is None or found.group(0) != block:
                print("eco_gate_patch: FAIL, [frozen] except of %s does not list the removed cells" % args.config)
                return 1
        print("eco_gate_patch: PASS, %s matches %s" % (args.out, args.netlist))
        return 0
    Path(args.out).write_text(text)
    if args.config:
        config = Path(args.config).read_text()
        if EXCEPT_PATTERN.search(config) is None:
            raise SystemExit("no except list in %s" % args.config)
        Path(args.config).write_text(EXCEPT_PATTERN.sub(lambda _: block, config, count=1))
    print("eco_gate_patch: %d registers, %d gates replaced by %d cells, %d dead gates removed, "
          "%d nets over the fanout limit of %d" % (replaced, replaced, added, len(removed) - replaced,
                                                   len(overloaded), MAX_FANOUT))
    return 0


if __name__ == "__main__":
    sys.exit(main())
