#!/usr/bin/env python3
# Copy of the placed top with one channel a site too wide

import argparse
import re
import sys
from pathlib import Path

SITE_UM = 0.48


def main():
    parser = argparse.ArgumentParser(description="Move the east partition one site east in a copy of a DEF")
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--instance", default="u_corr3")
    arguments = parser.parse_args()
    text = Path(arguments.source).read_text()

    # Shift the partition by one site in database units
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        sys.exit("wide_channel: no UNITS line")
    step = round(SITE_UM * int(units[1]))

    def shift(match):
        return f"{match[1]}{int(match[2]) + step} {match[3]}"

    spoiled, count = re.subn(rf"(- {arguments.instance} \S+ \+ (?:FIXED|PLACED) \( )(-?\d+) (-?\d+)", shift, text)
    if count != 1:
        sys.exit(f"wide_channel: {arguments.instance} found {count} times")
    Path(arguments.target).write_text(spoiled)
    print(f"wide_channel: {arguments.instance} moved {SITE_UM} um east in {arguments.target}")


if __name__ == "__main__":
    main()
