#!/usr/bin/env python3
# Timing margins of two releases

import argparse
import json
import re
import sys
from pathlib import Path

FLOOR_SETUP_NS = 0.25
FLOOR_HOLD_NS = 0.05
CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}


def level_names(lags):
    suffix = "" if lags == 120 else f"_l{lags}"
    return f"dtl_corr{suffix}", f"bislig_dtl{suffix}", suffix


def read_flat(path):
    slacks = {}
    mode = corner = None
    for line in Path(path).read_text().splitlines():
        match = re.match(r"Flat timing of .*, mode (\w+), corner (\w+)", line)
        if match:
            mode, corner = match.groups()
        match = re.match(r"every path\s+([-+][\d.]+)\s+([-+][\d.]+|none)", line)
        if match and mode:
            slacks[(mode, corner)] = (float(match.group(1)), None if match.group(2) == "none" else float(match.group(2)))
            mode = None
    if len(slacks) != 4:
        sys.exit(f"margins: {path} gives {len(slacks)} of 4 mode and corner pairs")
    return slacks


def read_fill(path):
    words = Path(path).read_text().split()
    if len(words) != 10 or words[2] != "setup" or words[6] != "hold":
        sys.exit(f"margins: cannot read {path}")
    return float(words[4]), float(words[8])


# Collect the figures of one build folder
def figures(build, lags):
    partition, top, suffix = level_names(lags)
    rows = {}
    for level in (partition, top):
        report = Path(build, "signoff", level, "report.json")
        if not report.exists():
            sys.exit(f"margins: no {report}")
        values = json.loads(report.read_text())["figures"]
        for mode in ("func", "shift"):
            rows[(level, "sign-off", mode, "setup")] = values[f"setup_slack_{mode}_slow_1p08V_125C_ns"]
            rows[(level, "sign-off", mode, "hold")] = values[f"hold_slack_{mode}_fast_1p32V_m40C_ns"]
            setup, _ = read_fill(Path(build, f"fill-timing{suffix}", level, mode, f"summary_{mode}_slow.txt"))
            _, hold = read_fill(Path(build, f"fill-timing{suffix}", level, mode, f"summary_{mode}_fast.txt"))
            rows[(level, "filled, own extraction", mode, "setup")] = setup
            rows[(level, "filled, own extraction", mode, "hold")] = hold
    flats = {
        "sign-off": Path(build, f"flat{suffix}", "summary.txt"),
        "filled, own extraction": Path(build, f"fill-timing{suffix}", "flat", "summary.txt"),
        "filled, hand-off's": Path(build, f"handoff{suffix}", "work", "timing", "flat", "summary.txt"),
    }
    for parasitics, path in flats.items():
        slacks = read_flat(path)
        for mode in ("func", "shift"):
            rows[("flat", parasitics, mode, "setup")] = slacks[(mode, CORNERS["slow"])][0]
            rows[("flat", parasitics, mode, "hold")] = slacks[(mode, CORNERS["fast"])][1]
    return rows


def main():
    parser = argparse.ArgumentParser(description="Timing margins of this build against an earlier release's")
    parser.add_argument("--old", required=True, help="build folder of the earlier release")
    parser.add_argument("--new", required=True, help="build folder of this release")
    parser.add_argument("--lags", type=int, default=120)
    arguments = parser.parse_args()

    print(f"margins: {arguments.lags} lags, {arguments.old} against {arguments.new}", file=sys.stderr)
    old = figures(arguments.old, arguments.lags)
    new = figures(arguments.new, arguments.lags)

    # Hold each figure to the earlier one or the floor, whichever is lower
    misses = 0
    print(f"{'level':16s} {'parasitics':24s} {'mode':5s} {'check':5s} {'earlier':>9s} {'floor':>9s} {'this':>9s}")
    for key, before in old.items():
        level, parasitics, mode, check = key
        floor = min(before, FLOOR_SETUP_NS) if check == "setup" else FLOOR_HOLD_NS
        after = new[key]
        met = after >= floor
        misses += not met
        print(f"{level:16s} {parasitics:24s} {mode:5s} {check:5s} {before:+9.4f} {floor:+9.4f} {after:+9.4f}"
              + ("" if met else "  MISSED"))
    print(f"margins: {len(old)} figures, {misses} below their floor")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
