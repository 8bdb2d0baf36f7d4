#!/usr/bin/env python3
# ---------------------------------------------------------------
# sdf_edit.py : extra delay on chosen IOPATH arcs of an SDF
# ---------------------------------------------------------------
import argparse
import sys
from decimal import Decimal

from sdf_models import SdfError, bus_base, join_parts, read_sdf, unescape, value_parts, write_sdf


def main():
    parser = argparse.ArgumentParser(description="Add a delay to named IOPATH arcs of named instances.")
    parser.add_argument("sdf", help="SDF as sta or the model fit writes it")
    parser.add_argument("--instance", action="append", required=True,
                        help="instance path with the SDF's divider (u_partition0/u_pedestal_table.u_table.u_macro)")
    parser.add_argument("--arc", action="append", required=True,
                        help="FROM:TO pins of the arc, TO a bus or one bit (A_CLK:A_DOUT)")
    parser.add_argument("--add", required=True, type=Decimal, help="delay added in the SDF's time unit")
    parser.add_argument("--out", required=True, help="edited SDF")
    parser.add_argument("--table", help="TSV of every edited entry")
    arguments = parser.parse_args()

    arcs = []
    for arc in arguments.arc:
        source, _, sink = arc.partition(":")
        if not source or not sink:
            print(f"sdf_edit: arc '{arc}' is not FROM:TO", file=sys.stderr)
            return 2
        arcs.append((source, sink))

    try:
        header, cells, _, _, timescale = read_sdf(arguments.sdf)
    except (OSError, SdfError) as error:
        print(f"sdf_edit: {error}", file=sys.stderr)
        return 2

    wanted = {name: [] for name in arguments.instance}
    for cell in cells:
        name = unescape(cell.instance)
        if name in wanted:
            wanted[name].append(cell)

    rows = []
    for name, found in wanted.items():
        if len(found) != 1:
            print(f"sdf_edit: instance {name} is in the SDF {len(found)} times, not once", file=sys.stderr)
            return 2
        cell = found[0]
        for source, sink in arcs:
            edited = 0
            for entry in cell.entries():
                if entry.kind != "IOPATH" or entry.source != source or sink not in (entry.sink, bus_base(entry.sink)):
                    continue
                before = " ".join(entry.values)
                values = []
                for value in entry.values:
                    parts = value_parts(value)
                    values.append(join_parts([str(Decimal(part) + arguments.add) if part else "" for part in parts]))
                entry.values = values
                entry.text = entry.render()
                rows.append((name, cell.celltype, f"{entry.source}:{entry.sink}", entry.condition or "-",
                             before, " ".join(values)))
                edited += 1
            if not edited:
                print(f"sdf_edit: {name} ({cell.celltype}) has no IOPATH {source} to {sink}", file=sys.stderr)
                return 2

    write_sdf(arguments.out, header, cells)
    if arguments.table:
        with open(arguments.table, "w") as channel:
            channel.write("instance\tcell\tarc\tcondition\tbefore\tafter\n")
            for row in rows:
                channel.write("\t".join(row) + "\n")
    print(f"sdf_edit: {len(rows)} IOPATH entries of {len(wanted)} instances {arguments.add:+} ({timescale}), "
          f"written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
