#!/usr/bin/env python3
# ---------------------------------------------------------------
# prove_mutants.py : mutants that only an illegal reset shows
# ---------------------------------------------------------------
"""Prove lost-reset mutants equal to the RTL under a legal core reset.

Each proof builds a miter of the RTL and a mutated copy around a wrapper
in which every low phase of rst_n holds over at least one clk_core edge,
and runs it through SymbiYosys (multiclock, abc pdr). The same miter with
the raw reset must fail, since a pulse between two edges tells the
designs apart; otherwise the proof would show nothing.

    python3 tb/proofs/prove_mutants.py [--out build/proofs]
"""
import argparse
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]

# ===============================================================
# Mutants
# ===============================================================

# name: wrapper top, RTL files, and the mutated copies as
# (source, copy, [(old, new)]); a copy under a new module name is added.
PROOFS = {
    "core_sync_output": {
        "mutant": "u_reset_tree.u_core_sync.rst_n_out is never reset",
        "top": "proof_reset_tree",
        "rtl": ["rtl/lib/roc_reset_sync.sv", "rtl/top/roc_reset_tree.sv"],
        "copies": [
            ("rtl/lib/roc_reset_sync.sv", "roc_reset_sync_lost.sv", [
                ("module roc_reset_sync (", "module roc_reset_sync_lost ("),
                ("      rst_n_out   <= 1'b0;\n", ""),
                ("      rst_n_out   <= first_stage;\n", ""),
                ("\nendmodule", "\n  always_ff @(posedge clk) rst_n_out <= first_stage;\n\nendmodule"),
            ]),
            ("rtl/top/roc_reset_tree.sv", "roc_reset_tree.sv", [
                ("roc_reset_sync u_core_sync", "roc_reset_sync_lost u_core_sync"),
            ]),
        ],
    },
    "write_merge_input_valid": {
        "mutant": "u_write_merge.input_valid is never reset",
        "top": "proof_write_merge",
        "rtl": ["rtl/partition/roc_dispatch.sv", "rtl/partition/roc_write_merge.sv"],
        "copies": [
            ("rtl/partition/roc_write_merge.sv", "roc_write_merge.sv", [
                ("      input_valid       <= 1'b0;\n", ""),
                ("      input_valid       <= dispatch_valid;\n", ""),
                ("  // sample parity", "  always_ff @(posedge clk_core) input_valid <= dispatch_valid;\n\n  // sample parity"),
            ]),
        ],
    },
    "write_merge_input_row": {
        "mutant": "u_write_merge.input_row is never reset",
        "top": "proof_write_merge",
        "rtl": ["rtl/partition/roc_dispatch.sv", "rtl/partition/roc_write_merge.sv"],
        "copies": [
            ("rtl/partition/roc_write_merge.sv", "roc_write_merge.sv", [
                ("      input_row         <= 3'd0;\n", ""),
                ("      input_row         <= dispatch_row;\n", ""),
                ("  // sample parity", "  always_ff @(posedge clk_core) input_row <= dispatch_row;\n\n  // sample parity"),
            ]),
        ],
    },
}

WRAPPERS = ["tb/proofs/proof_reset_stretch.sv"]


# ===============================================================
# Miter and proof
# ===============================================================

def mutated_files(proof: dict, folder: Path) -> list[Path]:
    files = {str(ROOT / name): ROOT / name for name in proof["rtl"]}
    for source, copy, edits in proof["copies"]:
        text = (ROOT / source).read_text()
        for old, new in edits:
            if text.count(old) != 1:
                raise SystemExit(f"{source}: '{old.strip()}' is not found exactly once")
            text = text.replace(old, new)
        (folder / copy).write_text(text)
        if copy == Path(source).name:
            files[str(ROOT / source)] = folder / copy
        else:
            files[str(folder / copy)] = folder / copy
    return list(files.values())


def sby_text(proof: dict, gold: list[Path], gate: list[Path], edges: int) -> str:
    top = proof["top"]
    wrappers = [ROOT / name for name in WRAPPERS] + [ROOT / "tb" / "proofs" / f"{top}.sv"]

    def read_name(path: Path) -> str:
        return f"gate/{path.name}" if path.parent.name == "gate" else path.name

    def design(name: str, files: list[Path]) -> list[str]:
        return [
            "read_verilog -sv " + " ".join(read_name(path) for path in files + wrappers),
            f"chparam -set LEGAL {edges} {top}",
            f"hierarchy -top {top}",
            "proc",
            "flatten",
            f"hierarchy -top {top}",
            f"rename {top} {name}",
            f"design -stash {name}",
        ]

    # gold and gate are read apart, since the copies keep the module names
    lines = ["[options]", "mode prove", "multiclock on", "", "[engines]", "abc pdr", "", "[script]"]
    lines += design("gold", gold) + design("gate", gate)
    lines += [
        "design -copy-from gold -as gold gold",
        "design -copy-from gate -as gate gate",
        "miter -equiv -flatten -make_assert gold gate miter",
        "hierarchy -top miter",
        # a start of zeros clears the stretcher, so both start in reset
        "setundef -zero -init",
        "",
        "[files]",
    ]
    lines += [str(path) for path in gold + wrappers]
    lines += [f"{read_name(path)} {path}" for path in gate if path.parent.name == "gate"]
    lines += [str(path) for path in gate if path.parent.name != "gate" and path not in gold]
    return "\n".join(lines) + "\n"


def run_sby(folder: Path, text: str) -> str:
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "proof.sby").write_text(text)
    result = subprocess.run(["sby", "-f", "proof.sby"], cwd=folder, capture_output=True, text=True,
                            timeout=900)
    (folder / "sby.log").write_text(result.stdout + result.stderr)
    for line in reversed(result.stdout.splitlines()):
        if " DONE (" in line:
            return line.split(" DONE (")[1].split(",")[0]
    return "ERROR"


def main() -> int:
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/proofs")
    args = parser.parse_args()

    failures = 0
    for name, proof in PROOFS.items():
        folder = (ROOT / args.out / name).resolve()
        (folder / "gate").mkdir(parents=True, exist_ok=True)
        gold = [ROOT / path for path in proof["rtl"]]
        gate = mutated_files(proof, folder / "gate")

        legal = run_sby(folder / "legal", sby_text(proof, gold, gate, 1))
        raw = run_sby(folder / "raw", sby_text(proof, gold, gate, 0))
        good = legal == "PASS" and raw == "FAIL"
        failures += not good
        print(f"{name:26s} legal reset {legal:5s} raw reset {raw:5s} {'PROVED' if good else 'NOT PROVED'}"
              f"  ({proof['mutant']})")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
