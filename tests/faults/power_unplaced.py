#!/usr/bin/env python3
# deliberate test bug: a register of a block that no unit rule knows,
# planted into a copy of a sign-off run's power table
# ---------------------------------------------------------------
# power_unplaced.py : unplaceable instance for the power breakdown
# ---------------------------------------------------------------
import shutil
import sys
from pathlib import Path

PLANTED = "u_monitor.count[0]$_DFF_PN0_\tsg13g2_sdfrbpq_1\t6.0e-06\t0.0\t7.2e-10\t6.00072e-06"

if len(sys.argv) != 3:
    sys.exit("usage: power_unplaced.py RUN COPY")
run, copy = Path(sys.argv[1]), Path(sys.argv[2])
table = run / "power" / "instances.tsv"
if not table.is_file():
    sys.exit(f"power_unplaced: no power table {table}")

# The copy links every input of the breakdown but the power table.
if copy.exists():
    shutil.rmtree(copy)
(copy / "power").mkdir(parents=True)
for name in ("report.json", "activity", "layout"):
    (copy / name).symlink_to((run / name).resolve())
for library in sorted((run / "power").glob("macro*.lib")):
    (copy / "power" / library.name).symlink_to(library.resolve())

lines = table.read_text().splitlines()
lines.insert(len(lines) // 2, PLANTED)
(copy / "power" / "instances.tsv").write_text("\n".join(lines) + "\n")
print(f"power_unplaced: {PLANTED.split()[0]} planted into {copy / 'power' / 'instances.tsv'}")
