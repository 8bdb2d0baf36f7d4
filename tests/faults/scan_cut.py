#!/usr/bin/env python3
# deliberate test bug: ties one scan input low in the partition's final
# netlist, which cuts a chain at both levels.
# ---------------------------------------------------------------
# scan_cut.py : cut a scan chain in the built netlist
# ---------------------------------------------------------------
import sys
from pathlib import Path

netlist = Path("build/roc_partition/eco/roc_partition.v")
text = netlist.read_text()
link = ".SCD(\\u_capture.capture_high[49] ),"
head = text.find("\\u_capture.capture_high[52]$_DFF_P_  (")
at = text.find(link, head)
if head < 0 or at < 0 or at - head > 400:
    sys.exit("scan_cut.py: scan link of u_capture.capture_high[52] not found")
netlist.write_text(text[:at] + ".SCD(1'b0)," + text[at + len(link):])
print(f"cut the scan link into u_capture.capture_high[52] in {netlist}")
