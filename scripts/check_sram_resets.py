#!/usr/bin/env python3
"""SRAM pins that a register with an asynchronous clear or preset reaches, in a flat gate netlist."""

import argparse
import collections
import fnmatch
import re
import sys
from pathlib import Path

SRAM = re.compile(r"RM_IHPSG13_\w+")
CONSTANT = re.compile(r"(\d+)'([bhd])([0-9a-fA-FxXzZ_]+)")


class CheckError(Exception):
    pass


def liberty_groups(text):
    """Yield (kind, name, body) for every cell group of a Liberty file."""
    for match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
        depth, position = 1, match.end()
        while depth:
            brace = re.compile(r"[{}]").search(text, position)
            if brace is None:
                raise CheckError(f"unbalanced braces in cell {match[1]}")
            depth += 1 if brace[0] == "{" else -1
            position = brace.end()
        yield match[1], text[match.end():position - 1]


def read_liberty(paths):
    """Return {cell: (directions, asynchronous pins, sequential)}."""
    cells = {}
    for path in paths:
        text = Path(path).read_text(errors="replace")
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        for cell, body in liberty_groups(text):
            directions = {}
            starts = list(re.finditer(r"\b(?:pin|bus)\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", body))
            for index, start in enumerate(starts):
                end = starts[index + 1].start() if index + 1 < len(starts) else len(body)
                if direction := re.search(r"\bdirection\s*:\s*\"?(\w+)", body[start.end():end]):
                    directions.setdefault(start[1], direction[1])
            sequential = bool(re.search(r"\b(ff|latch|ff_bank|latch_bank|statetable)\s*\(", body)) \
                or "clock_gating_integrated_cell" in body
            asynchronous = set()
            for expression in re.findall(r"\b(?:clear|preset)\s*:\s*\"([^\"]*)\"", body):
                asynchronous.update(re.findall(r"[A-Za-z_]\w*", expression))
            cells.setdefault(cell, (directions, asynchronous, sequential))
    return cells


def net_name(token):
    token = token.strip()
    if token.startswith("\\"):
        token = token[1:].split()[0] if " " in token else token[1:]
    return token


def split_top(text, separator=","):
    """Split at separators outside braces."""
    parts, depth, start = [], 0, 0
    for index, char in enumerate(text):
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        elif char == separator and depth == 0:
            parts.append(text[start:index])
            start = index + 1
    parts.append(text[start:])
    return [part for part in parts if part.strip()]


def expand(expression, widths):
    """Return the bits of an expression, most significant first."""
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        if not expression.endswith("}"):
            raise CheckError(f"cannot read {expression!r}")
        bits = []
        for part in split_top(expression[1:-1]):
            bits += expand(part, widths)
        return bits
    if match := CONSTANT.fullmatch(expression.replace(" ", "")):
        width, base, digits = int(match[1]), match[2], match[3].replace("_", "")
        value = int(digits, {"b": 2, "h": 16, "d": 10}[base]) if not re.search(r"[xXzZ]", digits) else 0
        return [f"1'b{(value >> bit) & 1}" for bit in reversed(range(width))]
    if match := re.fullmatch(r"(\\\S+|[\w$.]+)\s*\[(\d+)\]", expression):
        return [f"{net_name(match[1])}[{match[2]}]"]
    if match := re.fullmatch(r"(\\\S+|[\w$.]+)\s*\[(\d+):(\d+)\]", expression):
        high, low = int(match[2]), int(match[3])
        step = -1 if high >= low else 1
        return [f"{net_name(match[1])}[{bit}]" for bit in range(high, low + step, step)]
    name = net_name(expression)
    if not re.fullmatch(r"[^\s{},]+", name):
        raise CheckError(f"cannot read {expression!r}")
    if name in widths:
        high, low = widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
    return [name]


def read_netlist(path):
    """Return (instances, assigns, inputs) of the one module of a flat netlist."""
    text = Path(path).read_text(errors="replace")
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = re.findall(r"^\s*module\s+(\S+)", text, flags=re.M)
    if len(modules) != 1:
        raise CheckError(f"{path}: expected one module, found {len(modules)}")
    widths, inputs = {}, set()
    for kind, high, low, names in re.findall(
            r"^\s*(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\])?\s*([^;]+);", text, flags=re.M):
        for name in names.split(","):
            name = net_name(name)
            if high:
                widths[name] = (int(high), int(low))
            if kind == "input":
                inputs.add(name)
    instances, assigns = [], []
    for cell, instance, body in re.findall(
            r"^\s*(\w+)\s+(\\\S+|[\w$.\[\]]+)\s*\((.*?)\);", text, flags=re.M | re.S):
        if cell in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(([^()]*)\)", body):
            pins[pin] = expand(expression, widths)
        instances.append((cell, net_name(instance), pins))
    for left, right in re.findall(r"^\s*assign\s+(.*?)\s*=\s*(.*?);", text, flags=re.M | re.S):
        left_bits, right_bits = expand(left, widths), expand(right, widths)
        if len(left_bits) != len(right_bits):
            raise CheckError(f"assign of {len(right_bits)} bits to {len(left_bits)}: {left} = {right}")
        assigns += list(zip(left_bits, right_bits))
    input_bits = set()
    for name in inputs:
        input_bits.update(expand(name, widths))
    return instances, assigns, input_bits


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("libs", nargs="+", help="Liberty files of the cells and macros")
    parser.add_argument("--exclude", action="append", default=[],
                        help="SRAM instances to leave out (pattern with *)")
    parser.add_argument("--report", help="file for the full list")
    args = parser.parse_args()

    try:
        cells = read_liberty(args.libs)
        instances, assigns, inputs = read_netlist(args.netlist)
    except (CheckError, OSError) as error:
        print(f"check_sram_resets: {error}")
        return 2
    print(f"check_sram_resets: {len(instances)} instances, {len(cells)} Liberty cells, {args.netlist}")

    # Find the driver of every net bit
    drivers = {}
    for cell, instance, pins in instances:
        if cell not in cells:
            continue
        directions = cells[cell][0]
        for pin, bits in pins.items():
            if directions.get(pin) == "output":
                for bit in bits:
                    drivers[bit] = (cell, instance, pin)
    aliases = dict(assigns)
    unknown = sorted({cell for cell, _, _ in instances if cell not in cells})
    blackbox_nets = {}
    for cell, instance, pins in instances:
        if cell in unknown:
            for pin, bits in pins.items():
                for bit in bits:
                    blackbox_nets.setdefault(bit, (cell, instance, pin))

    def sources(bit, seen):
        """Yield the registers, inputs and constants that reach a net bit through logic."""
        stack = [bit]
        while stack:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            if bit.startswith("1'b"):
                yield ("constant", bit, None)
            elif bit in aliases:
                stack.append(aliases[bit])
            elif bit in drivers:
                cell, instance, _ = drivers[bit]
                directions, asynchronous, sequential = cells[cell]
                if sequential or SRAM.fullmatch(cell):
                    yield ("register", instance, cell)
                elif cell.startswith("sg13g2_tie"):
                    yield ("constant", bit, None)
                else:
                    for pin, bits in instance_pins[instance].items():
                        if directions.get(pin) == "input":
                            stack.extend(bits)
            elif bit in inputs:
                yield ("input", bit, None)
            elif bit in blackbox_nets:
                yield ("blackbox", bit, blackbox_nets[bit])
            else:
                yield ("undriven", bit, None)

    instance_pins = {instance: pins for _, instance, pins in instances}
    instance_cells = {instance: cell for cell, instance, _ in instances}

    def cleared_by(instance):
        """Return the nets on a register's asynchronous pins that are not tied off."""
        cell = instance_cells[instance]
        nets = []
        for pin in cells[cell][1]:
            for bit in instance_pins[instance].get(pin, []):
                kinds = {kind for kind, _, _ in sources(bit, set())}
                if kinds != {"constant"}:
                    nets.append(f"{pin}={bit}")
        return nets

    # Trace every input pin of the SRAMs concerned
    srams = [(cell, instance, pins) for cell, instance, pins in instances if SRAM.fullmatch(cell)]
    concerned = [item for item in srams if not any(fnmatch.fnmatchcase(item[1], pattern) for pattern in args.exclude)]
    if not concerned:
        print("check_sram_resets: no SRAM to check")
        return 2
    for _, instance, _ in srams:
        if not any(instance == item[1] for item in concerned):
            print(f"check_sram_resets: left out {instance}")
    findings, problems, lines = collections.defaultdict(set), [], []
    checked_pins = 0
    for cell, instance, pins in concerned:
        directions = cells[cell][0]
        for pin, bits in sorted(pins.items()):
            if directions.get(pin) != "input":
                continue
            checked_pins += 1
            for bit in bits:
                for kind, name, detail in sources(bit, set()):
                    if kind == "register" and SRAM.fullmatch(instance_cells[name]):
                        continue
                    if kind == "register":
                        nets = cleared_by(name)
                        if nets:
                            findings[(instance, pin)].add(name)
                            lines.append(f"{instance} {pin} {bit} <- {name} ({', '.join(nets)})")
                    elif kind in ("blackbox", "undriven"):
                        problems.append(f"{instance} {pin} {bit} <- {kind} {name} {detail or ''}")
        print(f"check_sram_resets: traced {instance} ({cell})")

    # Report by pin
    for (instance, pin), registers in sorted(findings.items()):
        example = sorted(registers)[:3]
        print(f"  {instance} {pin}: {len(registers)} registers with an asynchronous clear or preset, "
              f"e.g. {', '.join(example)}")
    for problem in problems[:20]:
        print(f"  cannot trace: {problem}")
    if args.report:
        Path(args.report).write_text("".join(line + "\n" for line in lines + problems))
    print(f"check_sram_resets: {len(concerned)} SRAMs, {checked_pins} input pins, "
          f"{len(findings)} pins reached by {len(set().union(*findings.values())) if findings else 0} such registers, "
          f"{len(problems)} untraceable bits")
    if problems:
        print("check_sram_resets: FAIL (untraceable nets)")
        return 2
    if findings:
        print("check_sram_resets: FAIL")
        return 1
    print("check_sram_resets: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
