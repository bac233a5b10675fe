#!/usr/bin/env python3
# Spoiled copies of a routed DEF for the island check

import argparse
import re
import sys
from pathlib import Path


def spoil(text, kind):
    # Free one island cell from its place
    if kind == "loose":
        return re.sub(r"(- spare_0_nand2_0 \S+ \+ )FIXED", r"\1PLACED", text, count=1)

    # Move a whole island 300 um east
    if kind == "moved":
        def shift(match):
            return f"{match.group(1)}{int(match.group(2)) + 300000} {match.group(3)}"
        return re.sub(r"(- spare_1_\w+ \S+ \+ FIXED \( )(\d+) (\d+)", shift, text)

    # Give a tie a ninth load, taken from its neighbour
    if kind == "tie":
        text = text.replace(" ( spare_0_xor2 A )", "", 1)
        return text.replace("( spare_0_tielo_0 L_LO )", "( spare_0_tielo_0 L_LO ) ( spare_0_xor2 A )", 1)

    # Clock a spare flop from its own output
    if kind == "clock":
        text = re.sub(r" \( spare_0_flop_0 CLK \)", "", text, count=1)
        return text.replace("( spare_0_flop_0 Q )", "( spare_0_flop_0 Q ) ( spare_0_flop_0 CLK )", 1)
    raise ValueError(kind)


def main():
    parser = argparse.ArgumentParser(description="Write a spoiled copy of a routed DEF")
    parser.add_argument("kind", choices=["loose", "moved", "tie", "clock"])
    parser.add_argument("source")
    parser.add_argument("target")
    arguments = parser.parse_args()
    text = Path(arguments.source).read_text()
    spoiled = spoil(text, arguments.kind)
    if spoiled == text:
        sys.exit(f"spoil def: {arguments.kind} changed nothing in {arguments.source}")
    Path(arguments.target).write_text(spoiled)
    print(f"spoil def: wrote {arguments.target} ({arguments.kind})")


if __name__ == "__main__":
    main()
