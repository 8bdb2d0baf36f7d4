#!/usr/bin/env python3
# deliberate test bug: ties one scan input low in the partition's final
# netlist, which cuts a chain at both levels.
# ---------------------------------------------------------------
# scan_cut.py : cut a scan chain in the built netlist
# ---------------------------------------------------------------
# The cut lands on the first capture register, in netlist order, whose
# scan input comes from another register, so that it does not depend
# on where the stitching put a chain's ends.
import re
import sys
from pathlib import Path

netlist = Path("build/roc_partition/eco/roc_partition.v")
text = netlist.read_text()
cell = re.compile(r"sg13g2_sdfrbpq_\d+\s+(\\u_capture\.\S+)\s+\((.*?)\);", re.S)
for match in cell.finditer(text):
    link = re.search(r"\.SCD\(([^()]*)\)", match.group(2))
    if link and "scan_in" not in link.group(1) and "1'b" not in link.group(1):
        start = match.start(2) + link.start()
        end = match.start(2) + link.end()
        netlist.write_text(text[:start] + ".SCD(1'b0)" + text[end:])
        print(f"cut the scan link {link.group(1).strip()} into {match.group(1)} in {netlist}")
        break
else:
    sys.exit("scan_cut.py: no capture register with a scan link from another register")
