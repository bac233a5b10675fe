#!/usr/bin/env python3
# Spare island table of the routed levels

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import BUFFERS, INVERTERS, read_def  # noqa: E402

TIES = {"sg13g2_tielo": "L_LO", "sg13g2_tiehi": "L_HI"}


def islands(path):
    design = read_def(path)
    components = design["components"]
    pins_of = {}
    port_nets = {}
    for net, pins in design["nets"].items():
        for instance, pin in pins:
            if instance == "PIN":
                port_nets[net] = pin
            elif instance in components:
                pins_of.setdefault(instance, {})[pin] = net
    behind = {}
    for name, item in components.items():
        pins = pins_of.get(name, {})
        if BUFFERS.match(item["master"]) and "X" in pins:
            behind[pins["X"]] = pins.get("A")
        elif INVERTERS.match(item["master"]) and "Y" in pins:
            behind[pins["Y"]] = pins.get("A")

    def root(net):
        seen = set()
        while net in behind and net not in seen:
            seen.add(net)
            net = behind[net]
        return port_nets.get(net, "none")

    found = {}
    for name, item in components.items():
        match = re.match(r"spare_(\d+)_(\w+)$", name)
        if match:
            found.setdefault(int(match.group(1)), {})[match.group(2)] = item
    rows = []
    for index in sorted(found):
        cells = found[index]
        x = min(item["x"] for item in cells.values())
        y = min(item["y"] for item in cells.values())
        clocks = sorted({root(pins_of.get(f"spare_{index}_{suffix}", {}).get("CLK"))
                         for suffix in cells if suffix.startswith("flop")})
        ties = sorted(pins_of.get(f"spare_{index}_{suffix}", {}).get(TIES[item["master"]], "none")
                      for suffix, item in cells.items() if item["master"] in TIES)
        rows.append((index, x, y, len(cells), ", ".join(clocks), ties))
    return rows


def main():
    parser = argparse.ArgumentParser(description="Write the spare islands of routed levels as tables")
    parser.add_argument("output")
    parser.add_argument("levels", nargs="+", help="LEVEL=DEF pairs")
    arguments = parser.parse_args()
    lines = [".. Written by scripts/island_table.py from the routed DEF of each level", ""]
    for entry in arguments.levels:
        level, path = entry.split("=", 1)
        rows = islands(path)
        if not rows:
            sys.exit(f"island table: no spare islands in {path}")
        print(f"island table: {level}, {len(rows)} islands from {path}")
        header = ("island", "x (um)", "y (um)", "cells", "clock", "tie nets")
        body = [(str(index), f"{x:.2f}", f"{y:.2f}", str(count), clock,
                 " ".join(f"``{tie}``" for tie in ties)) for index, x, y, count, clock, ties in rows]
        widths = [max(len(row[column]) for row in body + [header]) for column in range(len(header))]
        rule = "  ".join("=" * width for width in widths)
        lines += [f"``{level}``", "~" * (len(level) + 4), "", rule,
                  "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
        lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in body]
        lines += [rule, ""]
    Path(arguments.output).write_text("\n".join(lines))
    print(f"island table: wrote {arguments.output}")


if __name__ == "__main__":
    main()
