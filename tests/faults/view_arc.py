#!/usr/bin/env python3
# deliberate test bug: damages one arc of the built timing view of roc_top
# (the first ring_out arc group from clk_ring, functional mode, slow corner), 0.3 ns late
# ---------------------------------------------------------------
# view_arc.py : fault for the view check
# ---------------------------------------------------------------
import re
import sys

PATHS = ["build/views/work/roc_top/func.slow/roc_top.lib", "build/views/roc_top.func.slow.lib"]
SHIFT = 0.3

for path in PATHS:
    text = open(path).read()
    start = text.index('pin("ring_out")')
    end = text.index("cell_fall", start)
    head = text.index("cell_rise", start)
    close = text.index("}", head)

    def later(match):
        return ",".join(f"{float(value) + SHIFT:.5f}" for value in match.group(0).split(","))

    damaged = re.sub(r"-?\d+\.\d+(,-?\d+\.\d+)*", later, text[head:close])
    if damaged == text[head:close] or close > end:
        sys.exit(f"view_arc: no ring_out arc found in {path}")
    with open(path, "w") as handle:
        handle.write(text[:head] + damaged + text[close:])
    print(f"view_arc: ring_out cell_rise {SHIFT} ns late in {path}")
