#!/usr/bin/env python3
"""Power breakdown by unit and kind."""

import argparse
import json
import re
import sys
import time
from collections import Counter, defaultdict
from pathlib import Path

# Units of registers, gates and macros, from their RTL names
UNITS = [
    (r"g_group\[\d+\]\.u_group\.g_lag\[\d+\]\.u_lag\.\w+_count\[", "lag counters"),
    (r"g_group\[\d+\]\.u_group\.g_lag\[\d+\]\.u_lag\.chain\[", "lag chain"),
    (r"g_group\[\d+\]\.u_group\.(g_span\[\d+\]\.)?u_(\w+_)?gate\.", "gates"),
    (r"g_group\[\d+\]\.u_group\.swept\[", "swept words"),
    (r"g_group\[\d+\]\.u_group\.", "group copies"),
    (r"(u_datapath\.u_\w+)\.", r"\1"),
    (r"(g_\w+)\[\d+\]\.(u_\w+)\.", r"\1[*].\2"),
    (r"(u_\w+)", r"\1"),
]
UNIT_RULES = [(re.compile(pattern), unit) for pattern, unit in UNITS]

REPAIR = re.compile(r"(hold|rebuffer|split|input|output|fanout|load_slew|max_cap)\d+$|scan_(in|out)_buffer_\d+$")
BUFFER = re.compile(r"sg13g2_(buf|inv|dlygate)")
GROUPS = ["registers", "clock", "logic", "macros"]
GROUP = {"registers": "registers", "lockup latches": "registers", "clock tree": "clock", "clock gates": "clock",
         "macros": "macros"}
PHYSICAL = re.compile(r"sg13g2_(fill|decap|antenna)")


def fail(text):
    print(f"power_breakdown: FAIL: {text}", flush=True)
    sys.exit(1)


def note(text):
    print(f"power_breakdown: {text}", file=sys.stderr, flush=True)


def number(value, width, digits=3):
    return f"{round(value, digits) + 0.0:>{width}.{digits}f}"


def unit_of(name):
    for rule, unit in UNIT_RULES:
        if match := rule.match(name):
            return match.expand(unit)
    return "port registers"


def read_rows(path):
    rows = {}
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail(f"{path}: not the header of an instance table")
    for index, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != 6:
                raise ValueError
            rows[fields[0]] = (fields[1], [float(value) for value in fields[2:]])
        except ValueError:
            fail(f"{path}:{index}: cannot read {line!r}")
    return rows


def read_liberty(paths):
    # Keep each pin's direction and clock flag, and whether the cell stores state
    cells = {}
    token = re.compile(r'\b(cell|pin|bus)\s*\(\s*"?([^")]*?)"?\s*\)'
                       r'|\b(direction|clock)\s*:\s*"?(\w+)|\b(ff|latch)\s*\(')
    for path in paths:
        cell = pin = None
        for match in token.finditer(Path(path).read_text(errors="replace")):
            group, name, attribute, value, state = match.groups()
            if group == "cell":
                cell = cells.setdefault(name, {"pins": {}, "state": None})
                pin = None
            elif group and cell:
                pin = cell["pins"].setdefault(re.sub(r"\[.*", "", name), {"direction": None, "clock": False})
            elif attribute and pin:
                if attribute == "direction":
                    pin["direction"] = pin["direction"] or value
                else:
                    pin["clock"] |= value == "true"
            elif state and cell:
                cell["state"] = cell["state"] or state
    return cells


def read_netlist(path):
    text = path.read_text()
    outputs = set()
    for match in re.finditer(r"^\s*output\s+(?:\[[^]]*\]\s*)?(\w+)\s*;", text, re.M):
        outputs.add(match[1])
    instances = {}
    statement = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()]*?)\s*\)")
    for match in statement.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = []
        for pin, nets in connection.findall(body):
            nets = [net.strip().lstrip("\\").strip() for net in nets.strip("{}").split(",")]
            pins.append((pin, [net for net in nets if net]))
        instances[name.lstrip("\\")] = (cell, pins)
    return instances, outputs


def main():
    parser = argparse.ArgumentParser(description="Power of a sign-off folder by unit and kind")
    parser.add_argument("folder", type=Path, help="sign-off folder of one level (build/signoff/LEVEL)")
    parser.add_argument("--top-partition-power", type=Path, metavar="FOLDER",
                        help="sign-off folder of the partition, whose power each hardened copy takes")
    parser.add_argument("--tsv", type=Path, help="write unit, kind and power rows here")
    args = parser.parse_args()
    start = time.time()

    # Read the sign-off outputs
    folder = args.folder
    try:
        report = json.loads((folder / "report.json").read_text())
        figures = report["figures"]
        rows = read_rows(folder / "power" / "instances.tsv")
        libs = re.search(r"set ::so::libs \[list (.*)\]", (folder / "power" / "power.tcl").read_text())[1]
        liberty = read_liberty(re.findall(r'"([^"]+)"', libs))
        instances, outputs = read_netlist(folder / "layout" / "final.v")
    except (OSError, KeyError, TypeError, ValueError) as error:
        fail(f"{folder}: {error}")
    note(f"{report['name']}: {len(rows)} rows, {len(instances)} netlist instances, {len(liberty)} Liberty cells")

    # Give each hardened partition the power of its own run
    if args.top_partition_power:
        try:
            partition = json.loads((args.top_partition_power / "report.json").read_text())
            part = [partition["figures"][key] / 1000 for key in
                    ("internal_power_mw", "switching_power_mw", "leakage_power_mw", "power_mw")]
        except (OSError, KeyError, ValueError) as error:
            fail(f"{args.top_partition_power}: {error}")
        copies = [name for name, (cell, _) in rows.items() if cell == partition["top"]]
        if not copies:
            fail(f"no instance of {partition['top']} in {folder}")
        for name in copies:
            if any(rows[name][1]):
                fail(f"{name} already has power in instances.tsv")
            rows[name] = (partition["top"], part)
        note(f"{len(copies)} copies of {partition['top']} at {part[3] * 1000:.2f} mW each")

    # Connect drivers and loads
    missing = [name for name, (cell, _) in rows.items() if name not in instances and not PHYSICAL.match(cell)]
    missing += [name for name in instances if name not in rows]
    if missing:
        fail(f"{len(missing)} instances are in only one of instances.tsv and final.v, such as {missing[0]}")
    driver, loads = {}, defaultdict(list)
    for name, (cell, pins) in instances.items():
        if cell not in liberty:
            fail(f"{name}: no Liberty cell {cell}")
        for pin, nets in pins:
            info = liberty[cell]["pins"].get(pin)
            if info is None:
                fail(f"{name}: no pin {pin} on {cell}")
            for net in nets:
                if info["direction"] == "output":
                    driver[net] = name
                else:
                    loads[net].append((name, info["clock"]))

    def pins_of(name, direction):
        cell, pins = instances[name]
        return [net for pin, nets in pins if liberty[cell]["pins"][pin]["direction"] == direction for net in nets]

    # Trace clock nets back through buffers and inverters
    clock_cells = set()
    stack = [net for net, ends in loads.items() if any(clock for _, clock in ends)]
    while stack:
        name = driver.get(stack.pop())
        if name is None or name in clock_cells or not BUFFER.match(instances[name][0]):
            continue
        clock_cells.add(name)
        stack += pins_of(name, "input")

    # Sort every instance by kind
    def kind_of(name, cell):
        state = liberty.get(cell, {}).get("state")
        if not cell.startswith("sg13g2_"):
            return "macros"
        if re.match(r"sg13g2_(fill|decap)", cell):
            return "fill and decap"
        if cell.startswith("sg13g2_antenna"):
            return "antenna diodes"
        if cell.startswith("sg13g2_tie"):
            return "tie cells"
        if cell.startswith("sg13g2_slgcp"):
            return "clock gates"
        if state == "latch" and name.startswith("scan_lockup"):
            return "lockup latches"
        if state:
            return "registers"
        if name in clock_cells or re.match(r"clk(buf|load)", name):
            return "clock tree"
        if REPAIR.match(name):
            return "hold and repair buffers"
        return "other logic"

    kinds = {name: kind_of(name, cell) for name, (cell, _) in rows.items()}
    anchors = {name: unit_of(re.sub(r"\$.*", "", name)) for name, kind in kinds.items()
               if kind in ("registers", "clock gates", "macros")}

    # Find the registers, macros and ports that each cell drives
    reach = {}
    for root in instances:
        if root in anchors or root in reach:
            continue
        stack = [(root, False)]
        while stack:
            name, done = stack.pop()
            if done:
                ends = set()
                for net in pins_of(name, "output"):
                    if re.sub(r"\[\d+\]$", "", net) in outputs:
                        ends.add("port " + net)
                    for load, _ in loads[net]:
                        ends |= {load} if load in anchors else reach.get(load, set())
                reach[name] = ends
            elif name not in reach:
                reach[name] = set()
                stack.append((name, True))
                stack += [(load, False) for net in pins_of(name, "output") for load, _ in loads[net]
                          if load not in anchors and load not in reach]

    # Give each cell the unit that most of its ends belong to
    # A tie is split evenly, so that no unit is favoured by the order of names.
    shares, ties, tied = {}, 0, 0.0
    for name in rows:
        if name in anchors:
            shares[name] = {anchors[name]: 1.0}
            continue
        votes = Counter("ports" if end.startswith("port ") else anchors[end] for end in reach.get(name, ()))
        if not votes:
            shares[name] = {"(none)": 1.0}
            continue
        most = max(votes.values())
        best = [unit for unit, count in votes.items() if count == most]
        if len(best) > 1:
            ties, tied = ties + 1, tied + rows[name][1][3] * 1000
        shares[name] = {unit: 1.0 / len(best) for unit in best}

    # Sum by unit and kind
    table = defaultdict(lambda: [0.0] * 5)
    for name, (cell, power) in rows.items():
        for unit, share in shares[name].items():
            entry = table[unit, kinds[name]]
            entry[0] += share
            for index, value in enumerate(power):
                entry[index + 1] += share * value * 1000
    total = sum(entry[4] for entry in table.values())

    # Check against the level's total
    expected = figures["power_mw"]
    error = abs(total - expected) / expected
    print(f"{report['name']}: {total:.3f} mW summed, {expected:.3f} mW in report.json ({100 * error:.4f}% apart)")
    if error > 0.001:
        idle = [name for name, kind in kinds.items() if kind == "macros" and not any(rows[name][1])]
        hint = f"; {len(idle)} macros such as {idle[0]} have no power (--top-partition-power)" if idle else ""
        fail(f"the sum is {100 * error:.3f}% away from power_mw (at most 0.1%){hint}")
    print(f"{ties} cells ({tied:.3f} mW) split evenly between tied units, "
          f"{sum(1 for name in rows if '(none)' in shares[name])} cells drive no register, macro or port")

    # Sum the groups of the report per unit
    units = defaultdict(lambda: [0.0] * 6)
    for (unit, kind), entry in table.items():
        units[unit][0] += entry[0]
        units[unit][1 + GROUPS.index(GROUP.get(kind, "logic"))] += entry[4]
        units[unit][5] += entry[4]
    widths = (9, 7, 7, 7, 8)
    print(f"\n{'unit':<28} {'cells':>7} {'registers':>9} {'clock':>7} {'logic':>7} {'macros':>7} {'total mW':>8} "
          f"{'share':>6}")
    for unit, (cells, *power) in sorted(units.items(), key=lambda item: -item[1][5]):
        print(f"{unit:<28} {cells:>7.0f} " + " ".join(number(value, width) for value, width in zip(power, widths))
              + f" {100 * power[4] / total:>5.1f}%")
    sums = [sum(entry[1 + index] for entry in units.values()) for index in range(4)]
    print(f"{'sum':<28} {'':>7} " + " ".join(number(value, width) for value, width in zip(sums, widths)))
    keys = ("sequential_power_mw", "clock_power_mw", "combinational_power_mw", "macro_power_mw")
    print(f"{'report.json':<28} {'':>7} " + " ".join(number(figures[key], width) for key, width in zip(keys, widths)))

    # Sum by kind
    kinds_total = defaultdict(lambda: [0.0] * 5)
    for (unit, kind), entry in table.items():
        kinds_total[kind] = [a + b for a, b in zip(kinds_total[kind], entry)]
    print(f"\n{'kind':<28} {'cells':>7} {'internal':>9} {'switching':>9} {'leakage':>7} {'total mW':>8} {'share':>6}")
    for kind in sorted(kinds_total, key=lambda kind: -kinds_total[kind][4]):
        cells, internal, switching, leakage, power = kinds_total[kind]
        print(f"{kind:<28} {cells:>7.0f} {number(internal, 9)} {number(switching, 9)} {number(leakage, 7)} "
              f"{number(power, 8)} {100 * power / total:>5.1f}%")

    # Walk back from the lag chain's data pins through buffers
    targets = [net for name, unit in anchors.items() if unit == "lag chain" or kinds[name] == "macros"
               for pin, nets in instances[name][1] if pin in ("D", "lag_in") for net in nets]
    if targets:
        found, sources = set(), Counter()
        for net in targets:
            while (name := driver.get(net)) and BUFFER.match(instances[name][0]):
                found.add(name)
                net = pins_of(name, "input")[0]
            sources["ports" if name is None else anchors.get(name, kinds[name])] += 1
        hold = [name for name in found if name.startswith("hold")]
        print(f"\nlag chain data pins: {len(targets)}, driven from "
              + ", ".join(f"{unit} {count}" for unit, count in sources.items()))
        print(f"buffers on them: {len(found)}, {sum(rows[name][1][3] for name in found) * 1000:.4f} mW, "
              f"of which hold buffers {len(hold)}, {sum(rows[name][1][3] for name in hold) * 1000:.4f} mW")

    # Write the rows
    if args.tsv:
        with args.tsv.open("w") as out:
            out.write("level\tunit\tkind\tcells\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw\n")
            for (unit, kind), entry in sorted(table.items()):
                power = "\t".join(f"{value:.6f}" for value in entry[1:])
                out.write(f"{report['name']}\t{unit}\t{kind}\t{entry[0]:g}\t{power}\n")
        note(f"wrote {args.tsv}")

    note(f"done in {time.time() - start:.1f} s")


if __name__ == "__main__":
    main()
