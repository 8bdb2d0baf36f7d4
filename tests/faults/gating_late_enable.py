#!/usr/bin/env python3
# deliberate test bug: a copy of the sources in which one clock gate's
# enable arrives late, for the gating checks to fail on.
# ---------------------------------------------------------------
# gating_late_enable.py : late clock gate enables in a scratch copy
# ---------------------------------------------------------------
"""Copy rtl/, tb/ and model/ of SOURCE (by default the working tree) to
COPY and delay one gate's enable there.

    python3 tests/faults/gating_late_enable.py FAULT COPY [SOURCE]

FAULT is one of:
  staging  the pedestal table's staging gate, one clk_core cycle late
  hub      the three partition gates of every clock hub, one cycle late
  hub2     the same, two cycles late
  reset3   partition 3's gates without their reset term, so that they
           close while the partition is held in reset
"""
import shutil
import sys
from pathlib import Path

STAGING_FILE = "rtl/partition/roc_pedestal_table.sv"
STAGING_EDITS = [
    ("""  logic        staging_clk;
""", """  logic        staging_clk;
  logic        request_take_late;
"""),
    ("""  // staging registers, clocked only in the cycle that takes a request
""", """  // deliberate test bug: the staging gate's enable one cycle late
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) request_take_late <= 1'b0;
    else        request_take_late <= request_take;
  end

  // staging registers, clocked only in the cycle that takes a request
"""),
    ("""    .enable      (request_take),
""", """    .enable      (request_take_late),
"""),
]

HUB_FILE = "rtl/top/roc_clock_hub.sv"


def hub_edits(cycles):
    return [
        ("""    logic gate_test;
""", f"""    logic gate_test;
    logic [{cycles - 1}:0] enable_late;

    // deliberate test bug: the partition clocks' enable {cycles} clk_core cycles late
    always_ff @(posedge clk_core or negedge rst_n) begin
      if (!rst_n) enable_late <= '0;
      else        enable_late <= {{enable_late, partition_enable}};
    end
"""),
        ("""      .enable      (partition_enable),
""", f"""      .enable      (enable_late[{cycles - 1}]),
"""),
    ]


TOP_FILE = "rtl/top/roc_top.sv"
RESET_EDITS = [
    ("""| ~hub_clock_run[3:0]};""", """| {1'b0, ~hub_clock_run[2:0]}};  // deliberate test bug: no reset term for partition 3"""),
]

FAULTS = {
    "staging": (STAGING_FILE, STAGING_EDITS),
    "hub": (HUB_FILE, hub_edits(1)),
    "hub2": (HUB_FILE, hub_edits(2)),
    "reset3": (TOP_FILE, RESET_EDITS),
}


def planted(root, name, edits):
    text = (root / name).read_text()
    for old, new in edits:
        count = text.count(old)
        # the hub's three gates take the same enable
        if count == 0 or (count > 1 and not old.strip().startswith(".enable      (partition_enable)")):
            sys.exit(f"gating_late_enable: `{old.strip()}` found {count} times in {name}")
        text = text.replace(old, new)
    return text


def main():
    if len(sys.argv) not in (3, 4) or sys.argv[1] not in FAULTS:
        sys.exit(__doc__)
    fault, copy = sys.argv[1], Path(sys.argv[2])
    root = Path(sys.argv[3]) if len(sys.argv) == 4 else Path(".")
    name, edits = FAULTS[fault]
    text = planted(root, name, edits)

    # A file is written only when its content changes, so that a second
    # run keeps the builds of the first.
    wanted = set()
    for folder in ("rtl", "tb", "model"):
        for source in sorted((root / folder).rglob("*")):
            if not source.is_file():
                continue
            relative = source.relative_to(root)
            target = copy / relative
            wanted.add(target)
            content = text.encode() if relative.as_posix() == name else source.read_bytes()
            if target.is_file() and target.read_bytes() == content:
                continue
            target.parent.mkdir(parents=True, exist_ok=True)
            if relative.as_posix() == name:
                target.write_bytes(content)
            else:
                shutil.copy2(source, target)
    for stale in [path for path in copy.rglob("*") if path.is_file() and path not in wanted]:
        stale.unlink()
    print(f"gating_late_enable: {fault} planted in {copy / name}")


if __name__ == "__main__":
    main()
