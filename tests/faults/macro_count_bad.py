#!/usr/bin/env python3
# deliberate test bug: writes count logs and an instance table that the
# SRAM energy script must refuse.
# ---------------------------------------------------------------
# macro_count_bad.py : bad inputs of the SRAM energy script
# ---------------------------------------------------------------
import re
import sys
from pathlib import Path

CELL_ABSENT = "RM_IHPSG13_1P_256x40_c2_bm_bist"
CELL_PARTIAL = "roc_test_sram"

# A_CLK of a made-up cell with no group for A_MEN & A_WEN & A_REN
PARTIAL_LIBERTY = """library (roc_test_sram_typ_1p20V_25C) {
  capacitive_load_unit (1, pf) ;
  voltage_unit : "1V" ;
  operating_conditions ("typ_1p20V_25C") {
    voltage : 1.20 ;
  }
  cell (roc_test_sram) {
    pin (A_CLK) {
      direction : input ;
%s    }
  }
}
"""
PARTIAL_WHEN = ["!A_MEN & !A_WEN & !A_REN", "!A_MEN & A_WEN & !A_REN", "A_MEN & A_WEN & !A_REN",
                "A_MEN & !A_WEN & A_REN", "!A_MEN & !A_WEN & A_REN", "!A_MEN & A_WEN & A_REN",
                "A_MEN & !A_WEN & !A_REN"]


def set_field(line, key, value):
    changed, count = re.subn(rf"(\s{key}\s)\S+", rf"\g<1>{value}", line)
    if count != 1:
        sys.exit(f"macro_count_bad: field {key} not found once in the count line")
    return changed


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: macro_count_bad.py GOOD_LOG OUT_DIR")
    good = Path(sys.argv[1]).read_text().splitlines()
    out = Path(sys.argv[2])
    out.mkdir(parents=True, exist_ok=True)
    counts = [index for index, line in enumerate(good) if line.startswith("MACRO_COUNT ")]
    if not counts:
        sys.exit(f"macro_count_bad: no MACRO_COUNT line in {sys.argv[1]}")
    first = counts[0]

    def plant(name, line=None, drop=False):
        lines = list(good)
        if drop:
            lines = [text for text in lines if not text.startswith("MACRO_COUNT ")]
        else:
            lines[first] = line
        (out / f"{name}.log").write_text("\n".join(lines) + "\n")

    line = good[first]
    fields = line.split()

    # Three edges with an unknown pin, kept in the edge total.
    unknown = set_field(line, "rise_x", 3)
    rises = int(re.search(r"\sclk_rises\s(\d+)", line).group(1))
    plant("unknown_pin", set_field(unknown, "clk_rises", rises + 3))

    plant("truncated", " ".join(fields[:len(fields) // 2 + 1]))
    plant("no_count", drop=True)
    from_ns = re.search(r"\sfrom_ns\s(\S+)", line).group(1)
    plant("zero_window", set_field(line, "to_ns", from_ns))
    plant("negative", set_field(line, "rise_000", -1))
    plant("cell_absent", line.replace(fields[2], CELL_ABSENT))
    plant("when_absent", line.replace(fields[2], CELL_PARTIAL))
    groups = "".join(f'      internal_power () {{\n        when : "{when}" ;\n'
                     f'        rise_power (scalar) {{ values ("1.0") ; }}\n'
                     f'        fall_power (scalar) {{ values ("0.0") ; }}\n      }}\n' for when in PARTIAL_WHEN)
    (out / "liberty").mkdir(exist_ok=True)
    (out / "liberty" / f"{CELL_PARTIAL}_typ_1p20V_25C.lib").write_text(PARTIAL_LIBERTY % groups)

    # sign-off table without the first counted instance
    instance = fields[1].split(".", 3)[3]
    rows = ["instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"]
    for index in counts[1:]:
        other = good[index].split()
        rows.append(f"{other[1].split('.', 3)[3]}\t{other[2]}\t0.001\t0.0\t1e-7\t0.001")
    (out / "instances.tsv").write_text("\n".join(rows) + "\n")
    print(f"macro_count_bad: bad inputs in {out}, {instance} left out of instances.tsv")


if __name__ == "__main__":
    main()
