# ---------------------------------------------------------------
# used_spares.py : list of spare cells that a change uses
# ---------------------------------------------------------------
"""Read the committed list of spare cells that a metal-only change
puts to use: one cell a line, '#' starts a comment. Each name is an
instance path of a kit cell of a group, as u_spare_array0.u_flop0 at
the top or u_partition0/u_spare_lane0.u_inv0 below it."""
import re
from pathlib import Path

CELL = re.compile(r"^(?:[\w\[\]]+/)*u_spare_\w+\.\w+$")


class ListError(Exception):
    pass


def read(path, design=None):
    """Sorted names of the list. A missing or empty list, a repeated
    name, a name that is no spare cell, and with design (the level's
    cell names) a name that the design lacks, raise ListError."""
    file = Path(path)
    if not file.is_file():
        raise ListError(f"no list of used spare cells {path}")
    names = []
    for number, line in enumerate(file.read_text().splitlines(), 1):
        name = line.split("#", 1)[0].strip()
        if not name:
            continue
        if not CELL.match(name):
            raise ListError(f"{path}:{number}: '{name}' is no cell of a spare group")
        if name in names:
            raise ListError(f"{path}:{number}: {name} is listed twice")
        names.append(name)
    if not names:
        raise ListError(f"{path} names no cell")
    if design is not None:
        missing = [name for name in names if name not in design]
        if missing:
            raise ListError(f"{path} names {', '.join(missing)}, not in the design")
    return sorted(names)
