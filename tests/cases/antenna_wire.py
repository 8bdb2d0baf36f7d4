# ---------------------------------------------------------------
# antenna_wire.py : transistor gates on long Metal2 wires
# ---------------------------------------------------------------
# klayout -b -r tests/cases/antenna_wire.py -rd output=FILE.gds
#
# The top cell is named after the output file. It holds two nets, each
# a single NMOS gate with a Metal2 wire:
#   standing  no diffusion on the net, Metal2 ratio 210
#   bridged   a driver's drain joins the wire only through Metal3,
#             Metal2 ratio 50
# The kit's own deck counts the bridged driver as a diode and passes
# the bridged net at any ratio; the stricter copy must not.

import os
import pya

GATE_WIDTH  = 1.0
GATE_LENGTH = 0.2
PAD         = 0.4
WIRE_WIDTH  = 0.4

layers = {
    "Activ":   (1, 0),
    "GatPoly": (5, 0),
    "Cont":    (6, 0),
    "Metal1":  (8, 0),
    "Metal2":  (10, 0),
    "Via1":    (19, 0),
    "Via2":    (29, 0),
    "Metal3":  (30, 0),
}

output_path = globals().get("output")
if not output_path:
    raise SystemExit("antenna_wire.py: give -rd output=FILE.gds")

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell(os.path.splitext(os.path.basename(output_path))[0])


def draw(layer, left, bottom, right, top_edge):
    index = layout.layer(*layers[layer])
    top.shapes(index).insert(pya.DBox(left, bottom, right, top_edge))


def cut(layer, x, y, size):
    draw(layer, x - size / 2, y - size / 2, x + size / 2, y + size / 2)


# ===============================================================
# Transistor with its gate contact
# ===============================================================
# Returns the centre of the Metal1 pad over the gate contact.
def transistor(x, y):
    gate_left = x + 0.4
    draw("Activ", x, y, x + 0.8 + GATE_LENGTH, y + GATE_WIDTH)
    draw("GatPoly", gate_left, y - 0.3, gate_left + GATE_LENGTH, y + GATE_WIDTH + 0.3)
    pad_x = gate_left + GATE_LENGTH / 2
    pad_y = y + GATE_WIDTH + 0.3 + PAD / 2
    draw("GatPoly", pad_x - PAD / 2, pad_y - PAD / 2, pad_x + PAD / 2, pad_y + PAD / 2)
    cut("Cont", pad_x, pad_y, 0.16)
    draw("Metal1", pad_x - PAD / 2, pad_y - PAD / 2, pad_x + PAD / 2, pad_y + PAD / 2)
    return pad_x, pad_y


# Metal2 wire from a pad, sized for the Metal1 plus Metal2 ratio
def wire(pad_x, pad_y, ratio):
    gate_area = GATE_WIDTH * GATE_LENGTH
    length = (ratio * gate_area - PAD * PAD) / WIRE_WIDTH
    cut("Via1", pad_x, pad_y, 0.19)
    draw("Metal2", pad_x - PAD / 2, pad_y - WIRE_WIDTH / 2,
         pad_x - PAD / 2 + length, pad_y + WIRE_WIDTH / 2)
    return pad_x - PAD / 2 + length


# ===============================================================
# Standing net
# ===============================================================
pad_x, pad_y = transistor(0.0, 0.0)
wire(pad_x, pad_y, 210.0)

# ===============================================================
# Bridged net
# ===============================================================
# The driver's drain is contacted to its own Metal1 and Metal2 island,
# and a Metal3 bridge joins that island to the far end of the wire.
pad_x, pad_y = transistor(0.0, 20.0)
wire_end = wire(pad_x, pad_y, 50.0)

driver_x = wire_end + 5.0
driver_y = 20.0
transistor(driver_x, driver_y)
drain_x = driver_x + 0.9
drain_y = driver_y + GATE_WIDTH / 2
cut("Cont", drain_x, drain_y, 0.16)
draw("Metal1", drain_x - 0.1, drain_y - 0.2, drain_x + 0.1, drain_y + 0.2)
cut("Via1", drain_x, drain_y, 0.19)
draw("Metal2", drain_x - 0.2, drain_y - 0.2, drain_x + 0.2, drain_y + 0.2)
cut("Via2", drain_x, drain_y, 0.19)
draw("Metal3", wire_end - 0.4, pad_y - 0.2, drain_x + 0.2, pad_y + 0.2)
draw("Metal3", drain_x - 0.2, drain_y - 0.2, drain_x + 0.2, pad_y + 0.2)
cut("Via2", wire_end - 0.2, pad_y, 0.19)

os.makedirs(os.path.dirname(os.path.abspath(output_path)), exist_ok=True)
layout.write(output_path)
print("antenna_wire: wrote %s" % output_path)
