#!/usr/bin/env python3
"""Extraction rules of one process corner"""

import argparse
import re
import statistics
import sys

HEADER = re.compile(r"^Metal (\d+) ")
NUMBER = re.compile(r"^-?[0-9.]")
DIST = re.compile(r"^DIST count (\d+) ")


def tables(path):
    """Map (layer, table header, row index) to the row's distance, coupling, fringe and resistance"""
    rows = {}
    header = None
    index = 0
    with open(path) as file:
        for number, line in enumerate(file, 1):
            match = HEADER.match(line)
            if match:
                header = line.strip()
                index = 0
                continue
            fields = line.split()
            if len(fields) != 4 or header is None or not NUMBER.match(fields[0]):
                continue
            try:
                values = [float(field) for field in fields]
            except ValueError:
                sys.exit(f"corner-rules: {path}:{number}: unreadable row '{line.strip()}'")
            rows[(header, index)] = values
            index += 1
    if not rows:
        sys.exit(f"corner-rules: {path} holds no rule tables")
    return rows


def columns(header):
    """Columns that hold values, as against the spacings of a resistance table"""
    return (3,) if "RESOVER" in header else (1, 2, 3)


def layer_factors(nominal, corner):
    """Mean ratio of the corner to the nominal rules, per layer and per column"""
    ratios = {}
    for key, values in nominal.items():
        if key not in corner:
            continue
        layer = int(HEADER.match(key[0]).group(1))
        for column in columns(key[0]):
            if values[column] > 0:
                ratios.setdefault((layer, column), []).append(corner[key][column] / values[column])
    if not ratios:
        sys.exit("corner-rules: the corner and nominal rules share no table row")
    return {key: statistics.mean(values) for key, values in ratios.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("calibrated", help="calibrated rules at the nominal corner")
    parser.add_argument("--nominal", required=True, help="the kit's nominal rules of the same family as --corner")
    parser.add_argument("--corner", required=True, help="the kit's rules of the corner")
    parser.add_argument("--capacitance-bound", type=float, required=True,
                        help="capacitance factor that the corner must reach at least (above 1) or at most (below 1)")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    factors = layer_factors(tables(options.nominal), tables(options.corner))
    bound = options.capacitance_bound
    widen = max if bound >= 1.0 else min
    for (layer, column), factor in sorted(factors.items()):
        if column in (1, 2):
            factors[(layer, column)] = widen(factor, bound)

    # Scale every row of the calibrated rules by its layer's factors
    # Each table must hold the rows that its DIST line counts, so that a cut file fails.
    scaled = 0
    header = None
    expected = None
    table_rows = 0
    layers = set()
    lines = []
    with open(options.calibrated) as file:
        for number, line in enumerate(file, 1):
            match = HEADER.match(line)
            if match:
                header = int(match.group(1))
                scaled_columns = columns(line)
            count = DIST.match(line)
            if count:
                expected = int(count.group(1))
                table_rows = 0
            elif line.startswith("END DIST"):
                if expected is None or table_rows != expected:
                    sys.exit(f"corner-rules: {options.calibrated}:{number}: table of {table_rows} rows where {expected} are given")
                expected = None
            elif expected is not None and line.split() and len(line.split()) != 4:
                sys.exit(f"corner-rules: {options.calibrated}:{number}: unreadable row '{line.strip()}'")
            fields = line.split()
            if header is not None and len(fields) == 4 and NUMBER.match(fields[0]):
                try:
                    values = [float(field) for field in fields]
                except ValueError:
                    sys.exit(f"corner-rules: unreadable row '{line.strip()}' in {options.calibrated}")
                for column in scaled_columns:
                    if (header, column) not in factors:
                        sys.exit(f"corner-rules: no factor for Metal {header}, column {column}")
                    values[column] *= factors[(header, column)]
                line = " ".join(f"{value:.6g}" for value in values) + "\n"
                scaled += 1
                table_rows += 1
                layers.add(header)
            lines.append(line)
    if expected is not None:
        sys.exit(f"corner-rules: {options.calibrated} ends inside a table")
    if not scaled:
        sys.exit(f"corner-rules: no row of {options.calibrated} was scaled")
    missing = sorted({layer for layer, _ in factors} - layers)
    if missing:
        sys.exit(f"corner-rules: {options.calibrated} has no rows for Metal {', '.join(map(str, missing))}")
    with open(options.out, "w") as file:
        file.writelines(lines)

    # Report the factors
    print(f"corner-rules: {options.out} from {options.calibrated}, {scaled} rows scaled")
    names = {1: "coupling", 2: "fringe", 3: "resistance"}
    for layer in sorted({layer for layer, _ in factors}):
        text = ", ".join(f"{names[column]} {factors[(layer, column)]:.3f}" for column in (1, 2, 3) if (layer, column) in factors)
        print(f"corner-rules: Metal {layer}: {text}")


if __name__ == "__main__":
    main()
