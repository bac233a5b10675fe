#!/usr/bin/env python3
# GDS dates cleared

import sys
from pathlib import Path

# Record types whose data are the dates of last change and last access
DATED = {0x01: "library", 0x05: "cell"}


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: gds_dates.py FILE.gds")
    path = Path(sys.argv[1])
    data = bytearray(path.read_bytes())

    # Walk the records and zero the twelve date words of each library and cell
    # The stream writer stamps the time of the run, so two runs of the same layout would
    # otherwise give two files, and a sign-off run of one would not count for the other.
    counts = dict.fromkeys(DATED.values(), 0)
    position = 0
    while position + 4 <= len(data):
        length = int.from_bytes(data[position:position + 2], "big")
        if length < 4:
            sys.exit(f"gds dates: {path} has a record of length {length} at byte {position}")
        kind = data[position + 2]
        if kind in DATED and length == 28:
            data[position + 4:position + 28] = bytes(24)
            counts[DATED[kind]] += 1
        if kind == 0x04:
            break
        position += length
    path.write_bytes(data)
    print(f"gds dates: cleared in {path}, {counts['library']} library and {counts['cell']} cells")


if __name__ == "__main__":
    main()
