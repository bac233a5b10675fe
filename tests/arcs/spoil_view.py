#!/usr/bin/env python3
# Spoiled copies of a timing view

import argparse
import re
import sys
from pathlib import Path


def group_end(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    sys.exit(f"spoil: unbalanced group at {start}")


def pin_span(text, pin):
    match = re.search(r'\bpin\s*\(\s*"?%s"?\s*\)' % re.escape(pin), text)
    if not match:
        sys.exit(f"spoil: no pin {pin}")
    return match.start(), group_end(text, match.start())


def timing_groups(text, start, end):
    spans = []
    for match in re.finditer(r"\btiming\s*\(\s*\)", text[start:end]):
        first = start + match.start()
        spans.append((first, group_end(text, first)))
    return spans


def shift_values(body, tables, change):
    def shift_table(match):
        numbers = re.sub(r"-?\d+(\.\d+)?(e-?\d+)?",
                         lambda number: f"{float(number.group(0)) + change:.5f}", match.group(2))
        return match.group(1) + numbers + match.group(3)

    pattern = r"(\b(?:%s)\s*\([^)]*\)\s*\{[^}]*?values\s*\()([^)]*)(\))" % "|".join(tables)
    body, count = re.subn(pattern, shift_table, body, flags=re.S)
    if not count:
        sys.exit("spoil: no table to change")
    return body


def main():
    parser = argparse.ArgumentParser(description="write a view with optimistic or missing arcs")
    parser.add_argument("view", type=Path)
    parser.add_argument("out", type=Path)
    parser.add_argument("--early-setup", metavar="PIN", help="shrink the setup tables of this input")
    parser.add_argument("--early-output", metavar="PIN", help="shrink the clock-to-output tables of this output")
    parser.add_argument("--drop-arcs", metavar="PIN", help="take every arc off this pin")
    parser.add_argument("--by-ns", type=float, default=0.030)
    args = parser.parse_args()
    text = args.view.read_text()

    # Shrink the setup time of an input
    if args.early_setup:
        start, end = pin_span(text, args.early_setup)
        for first, last in reversed(timing_groups(text, start, end)):
            if "setup_" in text[first:last]:
                text = text[:first] + shift_values(text[first:last], ["rise_constraint", "fall_constraint"], -args.by_ns) + text[last:]

    # Shrink the late clock-to-output time of an output
    if args.early_output:
        start, end = pin_span(text, args.early_output)
        for first, last in reversed(timing_groups(text, start, end)):
            if "rising_edge" in text[first:last] or "falling_edge" in text[first:last]:
                text = text[:first] + shift_values(text[first:last], ["cell_rise", "cell_fall"], -args.by_ns) + text[last:]

    # Take the arcs off a pin
    if args.drop_arcs:
        start, end = pin_span(text, args.drop_arcs)
        for first, last in reversed(timing_groups(text, start, end)):
            text = text[:first] + text[last:]

    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(text)
    print(f"spoil: wrote {args.out}", flush=True)


if __name__ == "__main__":
    main()
