#!/usr/bin/env python3
"""Load points added to the clock-to-output tables of a timing view"""

import argparse
import re
import sys

COLUMNS = ["port", "clock", "edge", "side", "load_pf", "delay_ns"]
TEMPLATE = re.compile(r"lu_table_template\s*\(\s*(\w+)\s*\)\s*\{(.*?)\}", re.S)
PIN = re.compile(r'^(\s*)pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{')
TABLE = re.compile(r"(cell_rise|cell_fall)\s*\(\s*(\w+)\s*\)\s*\{\s*values\s*\((.*?)\)\s*;\s*\}", re.S)


def fail(text):
    sys.exit(f"liberty-output-loads: FAIL: {text}")


def read_delays(path):
    """Delay of each output at each added load, keyed by port, clock, edge and side"""
    delays = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            fail(f"{path} has the columns {header}, not {COLUMNS}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                fail(f"{path}:{number} has {len(fields)} fields")
            port, clock, edge, side, load, delay = fields
            delays.setdefault((port, clock, edge, side), {})[float(load)] = float(delay)
    return delays


def numbers(text):
    return [float(value) for value in re.findall(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?", text)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("model")
    parser.add_argument("delays")
    parser.add_argument("output")
    arguments = parser.parse_args()

    delays = read_delays(arguments.delays)
    text = open(arguments.model).read()
    templates = {}
    for match in TEMPLATE.finditer(text):
        body = match[2]
        variables = dict(re.findall(r"(variable_\d)\s*:\s*(\w+)\s*;", body))
        indices = {key: numbers(values) for key, values in re.findall(r'(index_\d)\s*\(\s*"([^"]*)"\s*\)', body)}
        templates[match[1]] = (variables, indices)

    # walk the pins, then each timing group of a clock-to-output arc
    added_templates = []
    lines = text.split("\n")
    result = []
    port = None
    group = []
    depth = 0
    changed = 0
    for line in lines:
        if match := PIN.match(line):
            port = match[2]
        if re.match(r"\s*timing\s*\(\s*\)\s*\{", line) and port is not None:
            group = [line]
            depth = line.count("{") - line.count("}")
            continue
        if group:
            group.append(line)
            depth += line.count("{") - line.count("}")
            if depth == 0:
                body = "\n".join(group)
                body, count = rewrite(body, port, delays, templates, added_templates)
                changed += count
                result.append(body)
                group = []
            continue
        result.append(line)
    if group:
        fail("a timing group does not end")
    text = "\n".join(result)

    # put the new templates ahead of the first one
    first = text.find("lu_table_template")
    if added_templates:
        if first < 0:
            fail("the view has no table template")
        start = text.rfind("\n", 0, first) + 1
        text = text[:start] + "\n".join(added_templates) + "\n" + text[start:]
    open(arguments.output, "w").write(text)
    print(f"liberty-output-loads: {changed} clock-to-output tables given load points from {arguments.delays}")
    return 0


def rewrite(body, port, delays, templates, added_templates):
    """Return a timing group with load points added to its delay tables"""
    related = re.search(r'related_pin\s*:\s*"?(\w+)"?\s*;', body)
    kind = re.search(r"timing_type\s*:\s*\"?(\w+)\"?\s*;", body)
    if not related or not kind or kind[1] not in ("rising_edge", "falling_edge"):
        return body, 0
    # The model gives the early arcs an sdf_cond, so they take the shortest paths' delays.
    side = "min" if "sdf_cond" in body else "max"
    count = 0

    def table(match):
        nonlocal count
        edge = "rise" if match[1] == "cell_rise" else "fall"
        variables, indices = templates[match[2]]
        if variables.get("variable_2") != "total_output_net_capacitance" or "index_2" not in indices:
            return match[0]
        key = (port, related[1], edge, side)
        if key not in delays or 0.0 not in delays[key]:
            fail(f"no delay of {port} {edge} from {related[1]} ({side}) at zero load")
        measured = delays[key]
        loads = indices["index_2"]
        rows = [numbers(row) for row in re.findall(r'"([^"]*)"', match[3])]
        if any(len(row) != len(loads) for row in rows) or len(rows) != len(indices.get("index_1", [0])):
            fail(f"a table of {port} does not fit its template {match[2]}")
        wire = loads[0]
        limit = loads[1] if len(loads) > 1 else float("inf")
        added = [load for load in sorted(measured) if load > 0 and wire + load < limit - 1e-4]
        if not added:
            return match[0]
        points = sorted(loads + [wire + load for load in added])
        values = []
        for row in rows:
            # each row's delay at the port net's own load, raised by the block's change with load
            at = dict(zip(loads, row))
            for load in added:
                at[wire + load] = row[0] + measured[load] - measured[0.0]
            values.append([at[point] for point in points])
        name = f"output_loads_{len(added_templates)}"
        first = ",".join(f"{value:g}" for value in indices["index_1"])
        added_templates.append(
            f"  lu_table_template({name}) {{\n"
            f"    variable_1 : {variables['variable_1']};\n"
            f"    variable_2 : total_output_net_capacitance;\n"
            f"    index_1(\"{first}\");\n"
            f"    index_2(\"{','.join(f'{point:.6g}' for point in points)}\");\n"
            f"  }}")
        count += 1
        rows_text = ",\\\n".join('"' + ",".join(f"{value:.5f}" for value in row) + '"' for row in values)
        return f"{match[1]}({name}) {{\n values({rows_text});\n        }}"

    return TABLE.sub(table, body), count


if __name__ == "__main__":
    sys.exit(main())
