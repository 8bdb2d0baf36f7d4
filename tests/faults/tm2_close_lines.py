#!/usr/bin/env python3
# deliberate test bug: replaces the top GDS with two wide TopMetal2
# lines 3 um apart over 200 um.
# ---------------------------------------------------------------
# tm2_close_lines.py : write a small GDS that breaks the TM2 rule
# ---------------------------------------------------------------
import struct
from pathlib import Path

LAYER, DATATYPE = 134, 0


def record(kind, data_type, payload=b""):
    return struct.pack(">HBB", 4 + len(payload), kind, data_type) + payload


def shorts(*values):
    return b"".join(struct.pack(">h", value) for value in values)


def name(text):
    raw = text.encode()
    return raw + b"\0" * (len(raw) % 2)


def real8(value):
    # GDS excess-64 base-16 real
    if value == 0:
        return b"\0" * 8
    exponent = 64
    while value < 1 / 16:
        value *= 16
        exponent -= 1
    while value >= 1:
        value /= 16
        exponent += 1
    return struct.pack(">B", exponent) + int(value * 2 ** 56).to_bytes(7, "big")


def box(left, bottom, right, top):
    points = [(left, bottom), (right, bottom), (right, top), (left, top), (left, bottom)]
    xy = b"".join(struct.pack(">ii", x, y) for x, y in points)
    return (record(0x08, 0) + record(0x0D, 2, shorts(LAYER)) + record(0x0E, 2, shorts(DATATYPE))
            + record(0x10, 3, xy) + record(0x11, 0))


# 1 nm database unit, sizes in nm
stream = (record(0x00, 2, shorts(600)) + record(0x01, 2, shorts(*[0] * 12))
          + record(0x02, 6, name("faults")) + record(0x03, 5, real8(1e-3) + real8(1e-9))
          + record(0x05, 2, shorts(*[0] * 12)) + record(0x06, 6, name("roc_top"))
          + box(0, 0, 10000, 200000) + box(13000, 0, 23000, 200000)
          + record(0x07, 0) + record(0x04, 0))
target = Path("build/roc_top/gds/roc_top.gds")
target.write_bytes(stream)
print(f"wrote {target}, two 10 um TopMetal2 lines 3 um apart")
