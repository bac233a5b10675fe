#!/usr/bin/env python3
"""Setup and recovery arcs of a timing view, lengthened where the view promises more than the block"""

import argparse
import csv
import re
import sys

PIN = re.compile(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{')
TIMING = re.compile(r'^\s*timing\s*\(\s*\)\s*\{')
RELATED = re.compile(r'^\s*related_pin\s*:\s*"?([^";]+)"?\s*;', re.M)
TYPE = re.compile(r'^\s*timing_type\s*:\s*"?([^";]+)"?\s*;', re.M)
VALUES = re.compile(r'values\s*\((.*?)\)\s*;', re.S)
NUMBER = re.compile(r'-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?')
LENGTHENED = {"setup_rising", "setup_falling", "recovery_rising", "recovery_falling"}


def fail(text):
    sys.exit(f"liberty-bounds: {text}")


def read_slack(path):
    """Worst setup slack of each input and clock, or None where no path is constrained"""
    slack = {}
    with open(path) as file:
        rows = list(csv.DictReader(file, delimiter="\t"))
    if not rows:
        fail(f"{path} holds no row")
    for row in rows:
        try:
            value = row["slack_ns"]
            slack[(row["port"], row["clock"])] = float(value) if value != "" else None
        except KeyError as error:
            fail(f"{path} has no column {error}")
        except ValueError:
            fail(f"{path}: unreadable slack '{value}'")
    return slack


def optimism(block, model, least):
    """Slack that the model promises beyond the block's, per input and clock"""
    if set(block) != set(model):
        fail("the block and the model are timed on different inputs or clocks")
    extra = {}
    for key in sorted(block):
        if block[key] is None and model[key] is None:
            continue
        if block[key] is None or model[key] is None:
            fail(f"{key[0]} to {key[1]} is constrained in only one of the block and the model")
        if model[key] - block[key] > least:
            extra[key] = model[key] - block[key]
    return extra


def lengthen(text, difference):
    """Add a difference to every value of a timing group's tables"""
    def shift(match):
        body = NUMBER.sub(lambda number: f"{float(number.group(0)) + difference:.5f}", match.group(1))
        return f"values({body});"
    return VALUES.sub(shift, text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("model", help="view as the timer wrote it")
    parser.add_argument("block", help="slack of each input and clock in the flat block")
    parser.add_argument("timed", help="the same, timed on the model")
    parser.add_argument("out")
    parser.add_argument("--least", type=float, default=0.0005, help="smallest difference taken, ns")
    options = parser.parse_args()

    extra = optimism(read_slack(options.block), read_slack(options.timed), options.least)
    lines = open(options.model).read().split("\n")
    output = []
    pin = None
    group = None
    depth = 0
    changed = {}
    for line in lines:
        match = PIN.match(line)
        if match and group is None:
            pin = match.group(1)
        if group is None and TIMING.match(line):
            group = [line]
            depth = line.count("{") - line.count("}")
            continue
        if group is not None:
            group.append(line)
            depth += line.count("{") - line.count("}")
            if depth > 0:
                continue
            text = "\n".join(group)
            group = None
            related = RELATED.search(text)
            kind = TYPE.search(text)
            key = (pin, related.group(1) if related else None)
            if kind and kind.group(1) in LENGTHENED and key in extra:
                text = lengthen(text, extra[key])
                changed.setdefault(key, []).append(kind.group(1))
            output.append(text)
            continue
        output.append(line)
    if group is not None:
        fail(f"{options.model} ends inside a timing group")

    # Every bound that ignores latency must have reached an arc
    missing = sorted(set(extra) - set(changed))
    if missing:
        fail("no setup or recovery arc for " + ", ".join(f"{port} to {clock}" for port, clock in missing))
    with open(options.out, "w") as file:
        file.write("\n".join(output))
    for (port, clock), kinds in sorted(changed.items()):
        print(f"liberty-bounds: {port} to {clock}: {', '.join(kinds)} longer by {extra[(port, clock)] * 1000:.1f} ps")
    print(f"liberty-bounds: wrote {options.out}, {len(changed)} arcs lengthened")


if __name__ == "__main__":
    main()
