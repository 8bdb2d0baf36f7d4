#!/usr/bin/env python3
# ---------------------------------------------------------------
# prove_survivors.py : top mutants that no bench run reaches
# ---------------------------------------------------------------
"""Prove two surviving top mutants (104 and 30) unable to change the design.

Each mutant is put in a miter beside the RTL it changes, fed by the
framer control. Mutant top 30 also has the sum whose bit it holds at 0
shown never to reach 4. Each proof is a k-induction in SymbiYosys with
the invariants it needs written as assertions, and is followed by runs
that must fail on a named assertion: an assumption of the wrapper is
dropped, a mutant that does change the outputs takes its place, or a
state of a working readout is claimed unreachable.

    python3 tb/proofs/prove_survivors.py --rtl rtl --out build/checks/survivors
"""
import argparse
import os
import signal
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent

# ===============================================================
# Mutants
# ===============================================================

# The update port of roc_crc16 is read only as the enable of the CRC
# register's clock gate, so forcing it high in lane 1 is the stuck-at-1
# mutant, with that gate open at every clk_word edge. The copy is
# renamed, so that both slices sit in one miter.
CRC_UPDATE_STUCK = ("rtl/top/roc_framer_slice.sv", "roc_framer_slice_mutant.sv", [
    ("module roc_framer_slice #(", "module roc_framer_slice_mutant #("),
    ("      .update  (header_strobe || row_valid),\n",
     "      .update  (header_strobe || row_valid || i == 1),\n"),
])

# Bit 2 of the sum is held at 0 by masking it; the bit 0 copy does change
# the outputs, since it loses every row written into an empty count.
def pending_mask(mask: str) -> tuple:
    return ("rtl/partition/roc_read_control.sv", "roc_read_control_mutant.sv", [
        ("module roc_read_control (", "module roc_read_control_mutant ("),
        ("      pending    <= pending + {3'd0, row_written} - {3'd0, start_seen};\n",
         f"      pending    <= ((pending + {{3'd0, row_written}}) & 4'b{mask}) - {{3'd0, start_seen}};\n"),
    ])


PENDING_BIT2_STUCK = pending_mask("1011")
PENDING_BIT0_STUCK = pending_mask("1110")

# Assumptions of the top 30 proof:
#   rows are written at most once every 136 clk_core cycles
#     (Specification, sections 1.2 and 3.4; Interface, sections 1.3 and 4.3)
#   the four partitions raise row_ready on the same clk_word edge
#     (Specification, sections 2.2, 3.4, 4.1 and 4.2)
#   the read control and the framer control share one clk_word, a
#     divide-by-2 of clk_core that rises at the first edge after release
#     (Specification, section 2.1)
#   rst_n falls at any time and rises on a clk_core edge
#     (Specification, section 2.2)
# The 136-cycle rows and the 68-cycle packets leave no slack, so the
# invariants are exact. Only the first assumption is dropped in a run.
# With the other partitions' row_ready free (SAME_READY 0) a
# counterexample needs four rows, about 820 steps, which is not found
# reliably within the time limit, so that run is left out.

# The clock gates need multiclock on, where a step is half a clock
# cycle, so both proofs take their clock from a module of the formal
# Verilog reader. The top 104 depths of 8 and 160 steps are 4 and 80
# clk_word cycles.

# name: wrapper top as read (and as elaborated, where a clock module of
# the formal Verilog reader sits above it), RTL files, mutated copy, and
# runs as (label, parameters, mode, depth, engine, expected result, the
# assertion that must fail, a mutated copy in place of the proof's own).
# The first run is the proof; the others must fail.
PROOFS = {
    "top104_crc_update": {
        "mutant": "u_framer_slice3.lane[1].u_crc.update stuck at 1",
        "top": "proof_framer_crc",
        "rtl": ["rtl/lib/roc_clock_gate.sv", "rtl/top/roc_crc16.sv", "rtl/top/roc_framer_slice.sv",
                "rtl/top/roc_framer_control.sv"],
        "wrappers": ["tb/proofs/proof_clock_gate_cell.sv", "tb/proofs/proof_framer_crc.sv"],
        "clock": ("proof_framer_crc_clock", "tb/proofs/proof_framer_crc_clock.v"),
        "copy": CRC_UPDATE_STUCK,
        "multiclock": True,
        "runs": [
            ("row window", {"ROW_WINDOW": 1, "INVARIANTS": 1}, "prove", 8, "smtbmc yices", "PASS", None, None),
            ("free row_valid", {"ROW_WINDOW": 0, "INVARIANTS": 0}, "bmc", 160, "smtbmc yices", "FAIL",
             "lanes_equal", None),
        ],
    },
    "top30_pending_bit2": {
        "mutant": "u_partition2.u_read_control.pending, bit 2 of the sum stuck at 0",
        "top": "proof_read_pending",
        "rtl": ["rtl/lib/roc_clock_gate.sv", "rtl/partition/roc_read_control.sv", "rtl/top/roc_framer_control.sv"],
        "wrappers": ["tb/proofs/proof_clock_gate_cell.sv", "tb/proofs/proof_reset_stretch.sv",
                     "tb/proofs/proof_read_pending.sv"],
        "clock": ("proof_read_pending_clock", "tb/proofs/proof_read_pending_clock.v"),
        "copy": PENDING_BIT2_STUCK,
        "multiclock": True,
        "runs": [
            ("in step", {"INVARIANTS": 1}, "prove", 12, "smtbmc yices", "PASS", None, None),
            ("no row pacing", {"ROW_PACING": 0, "INVARIANTS": 0}, "bmc", 40, "smtbmc yices", "FAIL",
             "pending_limit", None),
            ("bit 0 stuck", {"INVARIANTS": 0}, "bmc", 40, "smtbmc yices", "FAIL",
             "outputs_equal", PENDING_BIT0_STUCK),
            ("reach read", {"INVARIANTS": 0, "REACH": 1}, "bmc", 40, "smtbmc yices", "FAIL", "no_read", None),
            ("reach late row", {"INVARIANTS": 0, "REACH": 2}, "bmc", 400, "abc bmc3", "FAIL",
             "no_late_row", None),
            ("reach second packet", {"INVARIANTS": 0, "REACH": 3}, "bmc", 400, "abc bmc3", "FAIL",
             "no_second_packet", None),
        ],
    },
}

TIMEOUT_SECONDS = 600


# ===============================================================
# Proof
# ===============================================================

def release_check(rtl: Path) -> None:
    slice_text = (rtl / "top" / "roc_framer_slice.sv").read_text()
    if "IDLE_WORD" not in slice_text:
        raise SystemExit(f"{rtl}: roc_framer_slice.sv has no IDLE_WORD, so it lacks the idle word of release 1.1 and later")
    if "test_enable" not in slice_text:
        raise SystemExit(f"{rtl}: roc_framer_slice.sv has no test_enable, so it lacks the clock gates of release 4.0")


def mutated_copy(rtl: Path, mutant: tuple, folder: Path) -> Path:
    source, name, edits = mutant
    text = (rtl / Path(source).relative_to("rtl")).read_text()
    for old, new in edits:
        if text.count(old) != 1:
            raise SystemExit(f"{source}: '{old.strip()}' is not found exactly once")
        text = text.replace(old, new)
    folder.mkdir(parents=True, exist_ok=True)
    copy = folder / name
    copy.write_text(text)
    return copy


def sby_text(proof: dict, files: list[Path], parameters: dict, mode: str, depth: int, engine: str) -> str:
    top = proof["top"]
    settings = " ".join(f"-G {name}={value}" for name, value in parameters.items())
    slang = [path for path in files if path.suffix == ".sv"]
    formal = [path for path in files if path.suffix == ".v"]
    elaborated = proof["clock"][0] if proof["clock"] else top
    lines = [
        "[options]",
        f"mode {mode}",
        f"depth {depth}",
        f"multiclock {'on' if proof['multiclock'] else 'off'}",
        "",
        "[engines]",
        engine,
        "",
        "[script]",
        f"read_slang {' '.join(path.name for path in slang)} --top {top} {settings}",
    ]
    lines += [f"read_verilog -formal {path.name}" for path in formal]
    lines += [
        f"prep -top {elaborated}",
        # a start of zeros clears the reset stretcher, so every run opens in reset
        "setundef -zero -init",
        "",
        "[files]",
    ]
    lines += [str(path) for path in files]
    return "\n".join(lines) + "\n"


def run_sby(folder: Path, text: str) -> tuple[str, set[str], float]:
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "proof.sby").write_text(text)
    start = time.monotonic()
    process = subprocess.Popen(["sby", "-f", "proof.sby"], cwd=folder, stdout=subprocess.PIPE,
                               stderr=subprocess.STDOUT, text=True, start_new_session=True)
    try:
        output, _ = process.communicate(timeout=TIMEOUT_SECONDS)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGTERM)
        output, _ = process.communicate()
        (folder / "sby.log").write_text(output)
        return "TIMEOUT", set(), time.monotonic() - start
    seconds = time.monotonic() - start
    (folder / "sby.log").write_text(output)
    failed = set()
    for line in output.splitlines():
        if "failed assertion " in line:
            failed.add(line.split("failed assertion ")[1].split()[0].rsplit(".", 1)[-1])
    for line in reversed(output.splitlines()):
        if " DONE (" in line:
            return line.split(" DONE (")[1].split(",")[0], failed, seconds
    return "ERROR", failed, seconds


def main() -> int:
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", required=True, help="rtl folder, release 4.0 or later")
    parser.add_argument("--out", default="build/survivors")
    args = parser.parse_args()

    rtl = Path(args.rtl).resolve()
    release_check(rtl)

    failures = 0
    for name, proof in PROOFS.items():
        results = []
        good = True
        for label, parameters, mode, depth, engine, expected, assertion, copy in proof["runs"]:
            folder = (Path(args.out) / name / label.replace(" ", "_")).resolve()
            files = [rtl / Path(path).relative_to("rtl") for path in proof["rtl"]]
            files.append(mutated_copy(rtl, copy or proof["copy"], folder / "mutant"))
            files += [ROOT / path for path in proof["wrappers"]]
            if proof["clock"]:
                files.append(ROOT / proof["clock"][1])
            result, failed, seconds = run_sby(folder, sby_text(proof, files, parameters, mode, depth, engine))
            # an expected failure counts only on the assertion it is meant to break
            if assertion and result == "FAIL" and failed != {assertion}:
                result = "FAIL on " + ",".join(sorted(failed) or ["no assertion"])
            good = good and result == expected
            results.append(f"{label} {result} ({seconds:.1f} s)")
        failures += not good
        print(f"{name:20s} {'PROVED' if good else 'NOT PROVED':10s} {', '.join(results)}  ({proof['mutant']})",
              flush=True)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
