# ---------------------------------------------------------------
# gds_layer_diff.py : layers on which two GDS files differ
# ---------------------------------------------------------------
# $PYTHON_EXE scripts/gds_layer_diff.py BEFORE AFTER --names LYP
#   [--expect LAYER,LAYER,...] [--out TSV]
import argparse
import collections
import re
import sys

import klayout.db as db


def layer_names(lyp):
    names = {}
    text = open(lyp).read()
    for name, layer, datatype in re.findall(r"<name>([^<]+)</name>\s*<source>(\d+)/(\d+)[^<]*</source>", text):
        names[(int(layer), int(datatype))] = name
    if not names:
        sys.exit(f"gds_layer_diff: no layer names in {lyp}")
    return names


def shapes_of(layout, via_prefix):
    """Shapes per (cell, layer) with via instances drawn in place, and
    the other instances per cell, as sorted text."""
    shapes = collections.defaultdict(list)
    instances = {}
    layers = {index: layout.get_info(index) for index in layout.layer_indexes()}
    for cell in layout.each_cell():
        if cell.name.startswith(via_prefix):
            continue
        for index, info in layers.items():
            for shape in cell.shapes(index).each():
                shapes[(cell.name, (info.layer, info.datatype))].append(str(shape.polygon if shape.is_box() else shape))
        others = []
        for inst in cell.each_inst():
            if not inst.cell.name.startswith(via_prefix):
                others.append(f"{inst.cell.name} {inst.cplx_trans} {inst.na} {inst.nb}")
                continue
            for index, info in layers.items():
                for shape in inst.cell.shapes(index).each():
                    if shape.is_box() or shape.is_polygon():
                        shapes[(cell.name, (info.layer, info.datatype))].append(
                            str(shape.polygon.transformed(inst.cplx_trans)))
                    else:
                        shapes[(cell.name, (info.layer, info.datatype))].append(
                            f"{shape} at {inst.cplx_trans}")
        instances[cell.name] = sorted(others)
    return shapes, instances


parser = argparse.ArgumentParser()
parser.add_argument("before")
parser.add_argument("after")
parser.add_argument("--names", required=True, help="layer properties file with layer names")
parser.add_argument("--expect", help="comma-separated mask layers that must be exactly those that differ")
parser.add_argument("--out", help="table of the differences per layer")
parser.add_argument("--via-prefix", default="VIA_", help="cells that hold the layout's vias")
args = parser.parse_args()

names = layer_names(args.names)
layouts = []
for path in (args.before, args.after):
    layout = db.Layout()
    layout.read(path)
    layouts.append(layout)
if layouts[0].dbu != layouts[1].dbu:
    sys.exit(f"gds_layer_diff: FAIL, database units differ ({layouts[0].dbu}, {layouts[1].dbu})")

before_shapes, before_insts = shapes_of(layouts[0], args.via_prefix)
after_shapes, after_insts = shapes_of(layouts[1], args.via_prefix)

# placement
failed = False
cells_changed = sorted(name for name in set(before_insts) | set(after_insts)
                       if before_insts.get(name) != after_insts.get(name))
for name in cells_changed:
    print(f"FAIL  cells placed in {name} differ")
    failed = True

# shapes, counted per layer
counts = collections.defaultdict(lambda: [0, 0, set()])
for key in set(before_shapes) | set(after_shapes):
    old = collections.Counter(before_shapes.get(key, []))
    new = collections.Counter(after_shapes.get(key, []))
    if old == new:
        continue
    cell, layer = key
    counts[layer][0] += sum((old - new).values())
    counts[layer][1] += sum((new - old).values())
    counts[layer][2].add(cell)

rows = []
for layer in sorted(counts):
    removed, added, cells = counts[layer]
    name = names.get(layer, "unnamed")
    rows.append((name, f"{layer[0]}/{layer[1]}", removed, added, ",".join(sorted(cells))))

print(f"{'layer':<22} {'gds':>7} {'removed':>8} {'added':>8}  cells")
for name, number, removed, added, cells in rows:
    print(f"{name:<22} {number:>7} {removed:>8} {added:>8}  {cells}")
if args.out:
    with open(args.out, "w") as table:
        table.write("layer\tgds\tshapes_removed\tshapes_added\tcells\n")
        for row in rows:
            table.write("\t".join(str(value) for value in row) + "\n")

# A mask is a layer's drawing, pin and text purposes together.
masks = sorted({name.split(".")[0] for name, *_ in rows})
print("masks that differ: " + (", ".join(masks) if masks else "none"))
if args.expect is not None:
    expected = sorted(layer for layer in args.expect.split(",") if layer)
    if masks != expected:
        print(f"FAIL  masks {', '.join(masks)} differ from the expected {', '.join(expected)}")
        failed = True

if failed:
    print("gds_layer_diff: FAIL")
    sys.exit(1)
print("gds_layer_diff: PASS")
