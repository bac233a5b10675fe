#!/usr/bin/env python3
"""Partition port budgets on the crossings of the top."""

import argparse
import re
import sys
import tomllib
from pathlib import Path


def load(path, root):
    """A configuration with the files that it includes, included ones first."""
    table = tomllib.loads(Path(root, path).read_text())
    included = table.get("include", [])
    merged = {"clock": [], "port": []}
    for name in [included] if isinstance(included, str) else included:
        for key, entries in load(name, root).items():
            merged[key] += entries
    for key in merged:
        merged[key] += table.get("timing", {}).get(key, [])
    return merged


def matches(patterns, name):
    patterns = [patterns] if isinstance(patterns, str) else patterns
    return any(re.fullmatch(".*".join(map(re.escape, pattern.split("*"))), name) for pattern in patterns)


def first(entries, name, mode, key):
    """The value of the first entry that names the port or clock in this mode and has the key."""
    for entry in entries:
        if key in entry and matches(entry.get("name", "*"), name) and matches(entry.get("modes", "*"), mode):
            return entry[key]
    return None


def by_mode(value, mode):
    return value[mode] if isinstance(value, dict) else value


def listed(value):
    return [value] if isinstance(value, str) else value


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--partition", default="signoff/dtl_corr.toml")
    parser.add_argument("--top", default="flow/budgets.toml")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--modes", default="func,shift")
    args = parser.parse_args()

    print(f"budgets: {args.partition} against the top's side in {args.top}")
    limits = load(args.partition, Path.cwd())
    crossings = tomllib.loads(Path(args.top).read_text())["crossing"]
    overruns = 0
    rows = []

    for mode in args.modes.split(","):
        period = first(limits["clock"], args.clock, mode, "period_ns")
        hold_margin, setup_margin = first(limits["clock"], args.clock, mode, "uncertainty_ns")
        room = period - setup_margin
        for crossing in crossings:
            ends = {"from": listed(crossing["from"]), "to": listed(crossing["to"])}
            inner_ends = sum(1 for side in ends.values() if side != ["top"])
            worst = None
            for source in ends["from"]:
                for sink in ends["to"]:
                    inner, least, names = 0.0, 0.0, []
                    for port, key in ((source, "output_ns"), (sink, "input_ns")):
                        if port == "top":
                            continue
                        budget = first(limits["port"], port.split(".", 1)[1], mode, key)
                        if budget is None:
                            sys.exit(f"budgets: no {key} for {port} in {mode}")
                        inner += room - budget[1]
                        least += budget[0]
                        names.append(port.split(".", 1)[1])
                    # A partition's inner part is what its budget leaves of the period. Each partition
                    # checks hold with its own uncertainty, so a path between two of them has one to spare.
                    total = inner + by_mode(crossing["top_ns"], mode) + crossing["skew_ns"]
                    hold = by_mode(crossing["top_min_ns"], mode) - crossing["skew_ns"] - least + hold_margin * (inner_ends - 1)
                    pair = (min(room - total, hold), total, hold, " to ".join(names))
                    worst = pair if worst is None or pair < worst else worst
            _, worst_sum, worst_hold, worst_port = worst
            over = worst_sum > room + 1e-9 or worst_hold < -1e-9
            overruns += over
            rows.append((mode, crossing["name"], worst_port, worst_sum, room, worst_hold, crossing.get("basis", ""), over))

    print(f"{'mode':6} {'crossing':16} {'ports':22} {'sum':>6} {'limit':>6} {'slack':>6} {'hold':>6}  basis")
    for mode, name, ports, total, room, hold, basis, over in rows:
        flag = "  OVERRUN" if over else ""
        print(f"{mode:6} {name:16} {ports:22} {total:6.2f} {room:6.2f} {room - total:6.2f} {hold:6.2f}  {basis}{flag}")
    print(f"budgets: {len(rows) - overruns} passed, {overruns} failed")
    sys.exit(1 if overruns else 0)


if __name__ == "__main__":
    main()
