#!/usr/bin/env python3
# Two flops of a DEF scan chain swapped

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Copy a DEF SCANCHAINS description with two flops of one chain "
                                                 "swapped, counting flops from the scan input.")
    parser.add_argument("source")
    parser.add_argument("out")
    parser.add_argument("--chain", required=True)
    parser.add_argument("--flops", nargs=2, type=int, required=True)
    args = parser.parse_args()

    lines = Path(args.source).read_text().splitlines()

    # Find the chain's flop lines
    flops = []
    inside = False
    for number, line in enumerate(lines):
        words = line.split()
        if words[:2] == ["-", args.chain]:
            inside = True
        elif inside and words[:1] == ["-"]:
            break
        elif inside and re.search(r"\(\s*IN\s", line) and "BITS 0" not in line:
            flops.append(number)
    first, second = args.flops
    if max(first, second) >= len(flops) or first == second:
        sys.exit(f"swap flops: {args.chain} has {len(flops)} flops, cannot swap {first} and {second}")

    # Swap them
    a, b = flops[first], flops[second]
    lines[a], lines[b] = lines[b], lines[a]
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"swap flops: {args.chain} flops {first} and {second} swapped in {args.out}:")
    print(f"swap flops:   {lines[b].split()[0]}")
    print(f"swap flops:   {lines[a].split()[0]}")


if __name__ == "__main__":
    main()
