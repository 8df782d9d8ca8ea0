#!/usr/bin/python3
"""Cells that an ECO added, removed, resized or moved, against its limit."""

import argparse
import math
import re
import sys

PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
BUFFER = re.compile(r"^(BUF|HB)")
COMPONENT = re.compile(
    r"^-\s+(\S+)\s+(\S+)(?:.*?\+\s+(PLACED|FIXED|COVER|LOCKED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+))?", re.S)


def read_components(path):
    cells = {}
    inside = False
    statement = ""
    with open(path) as file:
        for line in file:
            text = line.strip()
            if text.startswith("COMPONENTS"):
                inside = True
                continue
            if text.startswith("END COMPONENTS"):
                inside = False
                break
            if not inside or not text:
                continue
            statement = f"{statement} {text}" if statement else text
            if not statement.endswith(";"):
                continue
            match = COMPONENT.match(statement)
            if not match:
                sys.exit(f"eco_compare: {path}: unreadable component: {statement[:120]}")
            name, master, status, x, y, orient = match.groups()
            place = (int(x), int(y), orient) if status else None
            cells[name] = (master, place)
            statement = ""
    if inside or not cells:
        sys.exit(f"eco_compare: {path}: no complete COMPONENTS section")
    return cells


def is_standard(master):
    return "_ASAP7_" in master


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="DEF of the base layout")
    parser.add_argument("--eco", required=True, help="DEF after the ECO")
    parser.add_argument("--percent", type=float, default=2.0, help="limit, in percent of the base's logic cells")
    parser.add_argument("--report", help="file for the lists of changed cells")
    arguments = parser.parse_args()

    base = read_components(arguments.base)
    eco = read_components(arguments.eco)

    # Logic cells are the base's standard cells without fill, decap, taps,
    # buffers and delay cells, which placement and repair add on their own.
    logic = [name for name, (master, _) in base.items()
             if is_standard(master) and not PHYSICAL.match(master) and not BUFFER.match(master)]
    limit = math.floor(len(logic) * arguments.percent / 100)

    changes = {"added": [], "removed": [], "resized": [], "moved": []}
    fill = {"added": 0, "removed": 0, "moved": 0}
    for name, (master, place) in eco.items():
        if name not in base:
            if PHYSICAL.match(master):
                fill["added"] += 1
            else:
                changes["added"].append(f"{name} {master}")
    for name, (master, place) in base.items():
        physical = PHYSICAL.match(master)
        if name not in eco:
            if physical:
                fill["removed"] += 1
            else:
                changes["removed"].append(f"{name} {master}")
            continue
        eco_master, eco_place = eco[name]
        if eco_master != master and not physical:
            changes["resized"].append(f"{name} {master} -> {eco_master}")
        elif eco_place != place:
            if physical:
                fill["moved"] += 1
            else:
                changes["moved"].append(f"{name} {master} {place} -> {eco_place}")

    total = sum(len(entries) for entries in changes.values())
    lines = [f"base logic cells {len(logic)}, limit {arguments.percent:g}% = {limit} cells"]
    lines += [f"cells {kind} {len(entries)}" for kind, entries in changes.items()]
    lines.append(f"fill cells added {fill['added']}, removed {fill['removed']}, moved {fill['moved']} (not counted)")
    verdict = "PASS" if total <= limit else "FAIL"
    lines.append(f"{verdict} eco_compare: {total} cells changed, limit {limit}")
    print("\n".join(lines))

    if arguments.report:
        with open(arguments.report, "w") as file:
            file.write("\n".join(lines) + "\n")
            for kind, entries in changes.items():
                file.write(f"\n{kind}\n")
                file.writelines(f"  {entry}\n" for entry in entries)
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
