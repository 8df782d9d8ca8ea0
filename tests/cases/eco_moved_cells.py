#!/usr/bin/python3
"""Bad input for the ECO compare: the base DEF with COUNT logic cells one site to the right."""

import re
import sys

base, count, out = sys.argv[1], int(sys.argv[2]), sys.argv[3]
placed = re.compile(r"^(\s*-\s+\S+\s+(?!FILLER|DECAP|TAPCELL|BUF|HB)\S+_ASAP7_\S*\s.*\+\s+PLACED\s+\(\s*)(\d+)(\s+\d+\s*\).*)$")
moved = 0
inside = False
with open(base) as source, open(out, "w") as target:
    for line in source:
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            inside = False
        match = placed.match(line) if inside and moved < count else None
        if match:
            line = f"{match.group(1)}{int(match.group(2)) + 54}{match.group(3)}\n"
            moved += 1
        target.write(line)
if moved != count:
    sys.exit(f"eco_moved_cells: only {moved} of {count} cells found to move")
