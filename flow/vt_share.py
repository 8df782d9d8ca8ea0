#!/usr/bin/env python3
"""Share of SLVT cells per level and in all, from placed DEFs."""
import argparse
import re
import sys

LIMIT_PCT = 32.0
FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}
CELL = re.compile(r"^\s*-\s+\S+\s+(\S+_ASAP7_75t_(SL|L|R|SRAM))\b")
# taps, fill and decap are not counted as cells of the logic
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def count(path):
    counts = {name: 0 for name in FLAVOURS.values()}
    inside = False
    with open(path) as text:
        for line in text:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = CELL.match(line)
                if match and not PHYSICAL.match(match.group(1)):
                    counts[FLAVOURS[match.group(2)]] += 1
    if not inside:
        raise SystemExit(f"vt share: {path} has no COMPONENTS section")
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("defs", nargs="+", help="LEVEL=DEF[*COPIES]")
    arguments = parser.parse_args()

    total = {name: 0 for name in FLAVOURS.values()}
    failed = False
    print(f"{'level':12} {'cells':>8} {'SLVT':>7} {'LVT':>7} {'RVT':>7} {'SLVT %':>7}")
    for entry in arguments.defs:
        level, _, rest = entry.partition("=")
        path, _, copies = rest.partition("*")
        counts = count(path)
        cells = sum(counts.values())
        if cells == 0:
            raise SystemExit(f"vt share: no cells read from {path}")
        share = 100.0 * counts["SLVT"] / cells
        print(f"{level:12} {cells:8d} {counts['SLVT']:7d} {counts['LVT']:7d} {counts['RVT']:7d} {share:7.1f}")
        failed |= share > LIMIT_PCT
        for name in total:
            total[name] += counts[name] * int(copies or 1)
    cells = sum(total.values())
    share = 100.0 * total["SLVT"] / cells
    print(f"{'all':12} {cells:8d} {total['SLVT']:7d} {total['LVT']:7d} {total['RVT']:7d} {share:7.1f}")
    failed |= share > LIMIT_PCT
    if failed:
        print(f"VT FAIL: SLVT above {LIMIT_PCT:.0f}% of cells")
        return 1
    print(f"VT PASS: SLVT at most {LIMIT_PCT:.0f}% of cells at every level")
    return 0


if __name__ == "__main__":
    sys.exit(main())
