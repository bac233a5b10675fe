#!/usr/bin/env python3
"""Constraint arcs of a timing view, lengthened where the view promises more than the block"""

import argparse
import re
import sys

COLUMNS = ["slew_ns", "clock_slew_ns", "load_pf", "pin", "direction", "edge", "delay", "clock", "check", "slack_ns"]
PIN = re.compile(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{')
TIMING = re.compile(r'^\s*timing\s*\(\s*\)\s*\{')
RELATED = re.compile(r'^\s*related_pin\s*:\s*"?([^";]+)"?\s*;', re.M)
TYPE = re.compile(r'^\s*timing_type\s*:\s*"?([^";]+)"?\s*;', re.M)
TABLE = re.compile(r'((rise|fall)_constraint\s*\([^)]*\)\s*\{)(.*?\})', re.S)
VALUES = re.compile(r'values\s*\((.*?)\)\s*;', re.S)
NUMBER = re.compile(r'-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?')

# Timing types of the view's constraint arcs for each side of the sweep
ARC_TYPES = {
    "max": ("setup_rising", "setup_falling", "recovery_rising", "recovery_falling"),
    "min": ("hold_rising", "hold_falling", "removal_rising", "removal_falling"),
}
CHECKS = {"setup", "recovery", "hold", "removal"}
OUTPUT_CHECKS = {"output setup", "output hold"}


def fail(text):
    sys.exit(f"liberty-bounds: FAIL: {text}")


def read_arcs(path):
    """Slack of every swept arc, keyed by stimulus, pin, edge, clock and check"""
    arcs = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            fail(f"{path} has the columns {header}, not {COLUMNS}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                fail(f"{path}:{number} has {len(fields)} fields")
            row = dict(zip(COLUMNS, fields))
            if row["check"] == "untimed":
                continue
            if row["check"] not in CHECKS | OUTPUT_CHECKS or row["delay"] not in ARC_TYPES:
                fail(f"{path}:{number} is not understood: {line.strip()}")
            try:
                slack = float(row["slack_ns"])
            except ValueError:
                fail(f"{path}:{number} has no slack: {line.strip()}")
            key = (row["slew_ns"], row["clock_slew_ns"], row["load_pf"], row["pin"], row["edge"], row["clock"], row["delay"])
            if key not in arcs or slack < arcs[key][0]:
                arcs[key] = (slack, row["check"])
    if not arcs:
        fail(f"{path} holds no timed arc")
    return arcs


def optimism(block, model, least):
    """Largest slack that the model promises beyond the block's, per input, clock, data edge and side"""
    if set(block) != set(model):
        only = sorted(set(block) ^ set(model))
        fail(f"the block and the model time different arcs, the first {' '.join(only[0])}")
    extra = {}
    for key in block:
        pin, edge, clock, delay = key[3:]
        difference = model[key][0] - block[key][0]
        if block[key][1] in CHECKS and difference > least:
            group = (pin, clock, edge, delay)
            extra[group] = max(difference, extra.get(group, difference))
    return extra


def lengthen(text, edge, difference):
    """Add a difference to every value of one edge's constraint tables in a timing group"""
    def shift_values(match):
        body = NUMBER.sub(lambda number: f"{float(number.group(0)) + difference:.5f}", match.group(1))
        return f"values({body});"

    def shift_table(match):
        if match.group(2) != edge:
            return match.group(0)
        return match.group(1) + VALUES.sub(shift_values, match.group(3))

    changed = TABLE.sub(shift_table, text)
    return changed, changed != text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("model", help="view as the timer wrote it")
    parser.add_argument("block", help="swept arcs of the flat block")
    parser.add_argument("timed", help="the same arcs, timed on the model")
    parser.add_argument("out")
    parser.add_argument("--clock", action="append", default=[], metavar="CLOCK=PIN",
                        help="clock and the view's pin that it enters by, where their names differ")
    parser.add_argument("--least", type=float, default=0.0001, help="smallest difference taken, ns")
    options = parser.parse_args()
    pins = dict(item.split("=", 1) for item in options.clock)

    extra = optimism(read_arcs(options.block), read_arcs(options.timed), options.least)
    wanted = {}
    for (pin, clock, edge, delay), difference in extra.items():
        for kind in ARC_TYPES[delay]:
            wanted[(pin, pins.get(clock, clock), kind, edge)] = difference

    output = []
    pin = None
    group = None
    depth = 0
    done = set()
    for line in open(options.model).read().split("\n"):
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
            for edge in ("rise", "fall"):
                key = (pin, related.group(1) if related else None, kind.group(1) if kind else None, edge)
                if key in wanted:
                    text, changed = lengthen(text, edge, wanted[key])
                    if changed:
                        done.add(key)
            output.append(text)
            continue
        output.append(line)
    if group is not None:
        fail(f"{options.model} ends inside a timing group")

    # Every optimistic check must have reached one of its arcs
    reached = {(pin, clock, edge, delay) for (pin, clock, kind, edge) in done for delay in ARC_TYPES if kind in ARC_TYPES[delay]}
    missing = sorted(group for group in extra if (group[0], pins.get(group[1], group[1]), group[2], group[3]) not in reached)
    if missing:
        fail("no constraint arc of the view for " + ", ".join(f"{pin} {edge} to {clock} ({delay})" for pin, clock, edge, delay in missing))
    with open(options.out, "w") as file:
        file.write("\n".join(output))
    for (pin, clock, edge, delay), difference in sorted(extra.items()):
        side = "setup or recovery" if delay == "max" else "hold or removal"
        print(f"liberty-bounds: {side} of {pin} {edge} to {clock} longer by {difference * 1000:.1f} ps")
    print(f"liberty-bounds: wrote {options.out}, {len(extra)} arcs lengthened")


if __name__ == "__main__":
    main()
