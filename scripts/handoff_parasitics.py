#!/usr/bin/env python3
"""Hand-off parasitics against sign-off's, in total and on the worst paths"""

import argparse
import csv
import re
import sys
from pathlib import Path

LEVELS = ("dtl_corr", "bislig_dtl")
UNITS = {"PF": 1.0, "FF": 1e-3, "OHM": 1.0, "KOHM": 1e3}


def say(text):
    print(f"handoff-parasitics: {text}", flush=True)


def fail(text):
    sys.exit(f"handoff-parasitics: FAIL: {text}")


def totals(path):
    """Total wire capacitance in pF and resistance in ohm of a SPEF file"""
    if not path.is_file():
        fail(f"{path} is missing")
    capacitance = resistance = 0.0
    cap_unit = res_unit = None
    nets = 0
    section = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                cap_unit = float(value) * UNITS[unit.upper()]
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                res_unit = float(value) * UNITS[unit.upper()]
            elif line.startswith("*D_NET"):
                capacitance += float(line.split()[2])
                nets += 1
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*"):
                section = None
            elif section == "res":
                fields = line.split()
                if len(fields) == 4:
                    resistance += float(fields[3])
                elif fields:
                    fail(f"{path}: unreadable resistor '{line.strip()}'")
    if cap_unit is None or res_unit is None or not nets:
        fail(f"{path} has no units or no nets")
    return nets, capacitance * cap_unit, resistance * res_unit


def worst_paths(path):
    """Slack and wires of the worst setup and hold paths under both sets of parasitics"""
    if not path.is_file():
        fail(f"{path} is missing")
    paths = {}
    with open(path) as file:
        for row in csv.DictReader(file, delimiter="\t"):
            side = row["side"]
            try:
                signoff, handoff = float(row["signoff_ns"]), float(row["handoff_ns"])
            except (TypeError, ValueError):
                fail(f"{path}: unreadable row {row}")
            entry = paths.setdefault(side, {"slack": None, "wires": []})
            if row["driver"] == "path slack":
                entry["slack"] = (signoff, handoff)
            else:
                entry["wires"].append((row["driver"], row["load"], signoff, handoff))
    for side in ("max", "min"):
        if side not in paths or paths[side]["slack"] is None or not paths[side]["wires"]:
            fail(f"{path} has no {side} path")
    return paths


def flat_summary(path):
    """Worst setup and hold slack of a flat timing session"""
    if not path.is_file():
        fail(f"{path} is missing")
    for line in path.read_text().splitlines():
        match = re.match(r"^every path\s+(\S+)\s+(\S+)", line)
        if match:
            return match.group(1), match.group(2)
    fail(f"{path} has no row for every path")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("timing", type=Path, help="folder of the hand-off's timing runs")
    parser.add_argument("--signoff", type=Path, nargs=2, required=True, help="sign-off parasitics of the top and the partition")
    parser.add_argument("--handoff", type=Path, required=True)
    parser.add_argument("--corners", nargs="+", required=True, help="hand-off corner=sign-off corner")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--flat-corners", nargs="+", required=True)
    options = parser.parse_args()
    signoff = {"bislig_dtl": options.signoff[0], "dtl_corr": options.signoff[1]}

    lines = ["Hand-off parasitics against sign-off's", "=" * 38, ""]

    # Compare the totals
    lines += ["=========== ======  =============  =============  =====  ==============  ==============",
              "level       corner  sign-off (pF)  hand-off (pF)  ratio  sign-off (ohm)  hand-off (ohm)",
              "=========== ======  =============  =============  =====  ==============  =============="]
    for level in LEVELS:
        for pair in options.corners:
            corner, signoff_corner = pair.split("=")
            _, signoff_cap, signoff_res = totals(signoff[level] / f"{signoff_corner}.spef")
            _, handoff_cap, handoff_res = totals(options.handoff / f"{level}_{corner}.spef")
            lines.append(f"{level:<11} {corner:<6}  {signoff_cap:>13.3f}  {handoff_cap:>13.3f}  "
                         f"{handoff_cap / signoff_cap:>5.3f}  {signoff_res:>14.0f}  {handoff_res:>14.0f}")
            say(f"{level} {corner}: {signoff_cap:.3f} pF at sign-off, {handoff_cap:.3f} pF in the hand-off")
    lines += ["=========== ======  =============  =============  =====  ==============  ==============", ""]

    # Compare the worst paths, wire by wire
    lines += ["====== ================ =====  ===============  ===============  ============  ============  ================",
              "mode   corner           path   slack, sign-off  slack, hand-off  wires, s-o    wires, h-o    largest change",
              "====== ================ =====  ===============  ===============  ============  ============  ================"]
    for mode in options.modes:
        for corner in options.flat_corners:
            paths = worst_paths(options.timing / f"nets_{mode}_{corner}.tsv")
            for side, name in (("max", "setup"), ("min", "hold")):
                entry = paths[side]
                before = sum(wire[2] for wire in entry["wires"])
                after = sum(wire[3] for wire in entry["wires"])
                change = max(entry["wires"], key=lambda wire: abs(wire[3] - wire[2]))
                lines.append(f"{mode:<6} {corner:<16} {name:<5}  {entry['slack'][0]:>+15.4f}  {entry['slack'][1]:>+15.4f}  "
                             f"{before:>12.4f}  {after:>12.4f}  {(change[3] - change[2]) * 1000:>+13.1f} ps")
    lines += ["====== ================ =====  ===============  ===============  ============  ============  ================", ""]

    # List the flat timing from the hand-off's parasitics
    lines += ["====== ================ ==========  ==========",
              "mode   corner           setup (ns)  hold (ns)",
              "====== ================ ==========  =========="]
    for mode in options.modes:
        for corner in options.flat_corners:
            setup, hold = flat_summary(options.timing / "flat" / mode / corner / "summary.txt")
            lines.append(f"{mode:<6} {corner:<16} {setup:>10}  {hold:>10}")
    lines += ["====== ================ ==========  ==========", ""]

    out = options.timing / "parasitics.rst"
    out.write_text("\n".join(lines))
    say(f"wrote {out}")


if __name__ == "__main__":
    main()
