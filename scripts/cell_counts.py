#!/usr/bin/env python3
"""Cell counts and area of a flat gate netlist, from the areas in Liberty."""

import argparse
import collections
import re
from pathlib import Path

BUFFERS = re.compile(r"sg13g2_(buf|dlygate)\w*")
TIES = re.compile(r"sg13g2_tie(hi|lo)")


def areas(paths):
    found = {}
    for path in paths:
        cell = None
        for line in Path(path).read_text(errors="replace").splitlines():
            if match := re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line):
                cell = match[1]
            elif cell and (match := re.match(r"\s*area\s*:\s*([\d.]+)", line)):
                found.setdefault(cell, float(match[1]))
                cell = None
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("libs", nargs="+")
    args = parser.parse_args()

    # Count instances of library cells and macros
    known = areas(args.libs)
    counts = collections.Counter()
    for line in Path(args.netlist).read_text(errors="replace").splitlines():
        if (match := re.match(r"\s+(\w+)\s+\S+\s*\($", line)) and match[1] in known:
            counts[match[1]] += 1

    macros = {cell: number for cell, number in counts.items() if not cell.startswith("sg13g2_")}
    cells = {cell: number for cell, number in counts.items() if cell.startswith("sg13g2_")}
    logic = {cell: number for cell, number in cells.items() if not BUFFERS.fullmatch(cell) and not TIES.fullmatch(cell)}
    registers = sum(number for cell, number in cells.items() if re.match(r"sg13g2_s?df", cell))
    area = sum(known[cell] * number for cell, number in cells.items())
    macro_area = sum(known[cell] * number for cell, number in macros.items())

    print(f"cells {sum(cells.values())}")
    print(f"cells without buffers and ties {sum(logic.values())}")
    print(f"registers {registers}")
    print(f"clock gates {sum(number for cell, number in cells.items() if 'lgcp' in cell)}")
    print(f"cell area {area:.1f} um2")
    for cell, number in sorted(macros.items()):
        print(f"macro {cell} {number}, {known[cell] * number:.1f} um2")


if __name__ == "__main__":
    main()
