#!/usr/bin/env python3
# deliberate test bug: puts a bad input from tests/cases/CASE in place
# of the built file that a project check reads.
# ---------------------------------------------------------------
# plant.py : merge a fault case into the build
# ---------------------------------------------------------------
"""Merge the files of tests/cases/CASE into the folder named by its
'target' file. A line of a case file replaces the target line with the
same key (a DEF component, a sinks pin, a summary key) or, in
paths.tsv, is added. A key that matches nothing stops the build.

    python3 tests/faults/plant.py CASE
"""
import subprocess
import sys
from pathlib import Path


def key(name, line):
    if name.endswith(".def"):
        return tuple(line.split()[:2])
    fields = line.split("\t")
    return tuple(fields[:3]) if name == "paths.tsv" else fields[0]


def main():
    case = Path("tests/cases") / sys.argv[1]
    target = Path((case / "target").read_text().strip())

    # bring a timing session up to date first, so that make keeps the
    # planted files
    session = (target / "summary.tsv").as_posix()
    if target.as_posix().startswith("build/checks/"):
        subprocess.run(["make", "--no-print-directory", session], check=True)

    for source in sorted(case.iterdir()):
        if source.name == "target":
            continue
        path = target / source.name
        lines = path.read_text().splitlines()
        index = {key(source.name, line): number for number, line in enumerate(lines)}
        for line in source.read_text().splitlines():
            if line == lines[0]:
                continue
            number = index.get(key(source.name, line))
            if number is not None:
                lines[number] = line
            elif source.name == "paths.tsv":
                lines.append(line)
            else:
                sys.exit(f"plant.py: {path} has no line for '{line[:60]}'")
        path.write_text("\n".join(lines) + "\n")
        print(f"planted {source} in {path}")

    if target.as_posix().startswith("build/checks/"):
        Path(session).touch()


if __name__ == "__main__":
    main()
