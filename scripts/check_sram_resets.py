#!/usr/bin/env python3
"""Registers that change between clock edges behind the SRAM pins of a flat gate netlist.

Every input pin of the SRAMs is followed back through logic, with the held inputs as constants, and through
the data, clear and preset inputs of every register on the named clocks, up to registers of other clocks,
input ports and declared synchronizers. A register found on the way fails the check if an asynchronous input
reaches its clear or preset, directly or through other such registers, and so does an asynchronous input found
in logic. A net that declared mask registers at 1 hold at one value, whatever its other sources, changes only
when they do, so only they are followed behind it.
"""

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
    """Return {cell: Cell} for every cell group of the Liberty files."""
    cells = {}
    for path in paths:
        text = Path(path).read_text(errors="replace")
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        for name, body in liberty_groups(text):
            directions, clocks, functions = {}, set(), {}
            starts = list(re.finditer(r"\b(?:pin|bus)\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", body))
            for index, start in enumerate(starts):
                end = starts[index + 1].start() if index + 1 < len(starts) else len(body)
                group = body[start.end():end]
                if direction := re.search(r"\bdirection\s*:\s*\"?(\w+)", group):
                    directions.setdefault(start[1], direction[1])
                if re.search(r"\bclock\s*:\s*true\b", group):
                    clocks.add(start[1])
                if function := re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", group):
                    functions.setdefault(start[1], function[1])
            sequential = bool(re.search(r"\b(ff|latch|ff_bank|latch_bank|statetable)\s*\(", body)) \
                or "clock_gating_integrated_cell" in body
            asynchronous, inactive = set(), {}
            for expression in re.findall(r"\b(?:clear|preset)\s*:\s*\"([^\"]*)\"", body):
                names = re.findall(r"[A-Za-z_]\w*", expression)
                asynchronous.update(names)
                compiled = compile_function(expression)
                # the level of a single-pin clear or preset at which it does nothing
                if compiled is not None and len(set(names)) == 1:
                    for value in (0, 1):
                        if not compiled[1]({names[0]: value}):
                            inactive[names[0]] = value
            cells.setdefault(name, Cell(directions, asynchronous, sequential, clocks, functions))
            cells[name].inactive = inactive
    return cells


class Cell:
    def __init__(self, directions, asynchronous, sequential, clocks, functions):
        self.directions = directions
        self.asynchronous = asynchronous
        self.sequential = sequential
        self.clocks = clocks
        self.functions = {pin: compile_function(text) for pin, text in functions.items() if not sequential}

    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]


def compile_function(text):
    """Return (inputs, evaluate) for a Liberty function, or None where it cannot be read."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'*&+|^()]", text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        return None
    # a blank between two operands is an AND
    spaced = re.findall(r"[A-Za-z_]\w*|[01]|[!'*&+|^()]|\s+", text.strip())
    merged = []
    for token in spaced:
        if token.isspace():
            merged.append(" ")
        else:
            merged.append(token)
    stream = []
    for index, token in enumerate(merged):
        if token == " ":
            before = next((t for t in reversed(merged[:index]) if t != " "), None)
            after = next((t for t in merged[index + 1:] if t != " "), None)
            if before is not None and after is not None and (re.fullmatch(r"\w+|\)|'", before)) \
                    and (re.fullmatch(r"\w+|\(|!", after)):
                stream.append("*")
            continue
        stream.append(token)
    position = [0]

    def peek():
        return stream[position[0]] if position[0] < len(stream) else None

    def take():
        position[0] += 1
        return stream[position[0] - 1]

    def parse_or():
        left = parse_and()
        while peek() in ("+", "|"):
            take()
            right = parse_and()
            left = (lambda a, b: lambda env: a(env) | b(env))(left, right)
        return left

    def parse_and():
        left = parse_xor()
        while peek() in ("*", "&"):
            take()
            right = parse_xor()
            left = (lambda a, b: lambda env: a(env) & b(env))(left, right)
        return left

    def parse_xor():
        left = parse_unary()
        while peek() == "^":
            take()
            right = parse_unary()
            left = (lambda a, b: lambda env: a(env) ^ b(env))(left, right)
        return left

    def parse_unary():
        token = peek()
        if token == "!":
            take()
            inner = parse_unary()
            result = lambda env: 1 - inner(env)
        elif token == "(":
            take()
            result = parse_or()
            if take() != ")":
                raise ValueError(text)
        elif token in ("0", "1"):
            take()
            value = int(token)
            result = lambda env: value
        elif token is not None and re.fullmatch(r"[A-Za-z_]\w*", token):
            take()
            result = lambda env: env[token]
        else:
            raise ValueError(text)
        while peek() == "'":
            take()
            result = (lambda a: lambda env: 1 - a(env))(result)
        return result

    try:
        evaluate = parse_or()
        if position[0] != len(stream):
            return None
    except (ValueError, IndexError):
        return None
    names = sorted({token for token in stream if re.fullmatch(r"[A-Za-z_]\w*", token)})
    return names, evaluate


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
    parser.add_argument("--async-input", action="append", default=[], dest="async_inputs",
                        help="input port that changes between clock edges, such as a reset")
    parser.add_argument("--constant", action="append", default=[],
                        help="PORT=0 or PORT=1, an input held in the functional mode")
    parser.add_argument("--clock", action="append", default=[],
                        help="clock port whose registers the check follows; registers on other clocks end a path")
    parser.add_argument("--synchronizer", action="append", default=[],
                        help="register (pattern with *) that takes an asynchronous signal by design: "
                             "its own clear and preset are checked, its data inputs are not followed")
    parser.add_argument("--mask", action="append", default=[],
                        help="register (pattern with *) that holds 1 whenever an asynchronous source behind the "
                             "same clear falls: a clear that these registers at 1 hold inactive, whatever its other "
                             "sources, is taken as changing at edges alone, and only these registers behind it are "
                             "followed")
    parser.add_argument("--endpoint-cell", action="append", default=[],
                        help="cell without Liberty, such as a hardened partition, whose inputs are checked "
                             "like SRAM pins and whose outputs are taken as checked at its own level")
    parser.add_argument("--endpoint-outputs", action="store_true",
                        help="check the output ports like SRAM pins")
    parser.add_argument("--report", help="file for the full list")
    args = parser.parse_args()

    try:
        cells = read_liberty(args.libs)
        instances, assigns, inputs = read_netlist(args.netlist)
        constants = {}
        for item in args.constant:
            port, _, value = item.partition("=")
            if value not in ("0", "1"):
                raise CheckError(f"--constant {item}: give PORT=0 or PORT=1")
            constants[port] = int(value)
    except (CheckError, OSError) as error:
        print(f"check_sram_resets: {error}")
        return 2
    print(f"check_sram_resets: {len(instances)} instances, {len(cells)} Liberty cells, {args.netlist}")

    # Name every net bit by the net that drives it
    aliases = dict(assigns)

    def canonical(bit):
        seen = set()
        while bit in aliases and bit not in seen:
            seen.add(bit)
            bit = aliases[bit]
        return bit

    instance_pins, instance_cells = {}, {}
    drivers, loads = {}, collections.defaultdict(list)
    unknown = sorted({cell for cell, _, _ in instances if cell not in cells})
    blackbox_nets = {}
    for cell, instance, pins in instances:
        pins = {pin: [canonical(bit) for bit in bits] for pin, bits in pins.items()}
        instance_pins[instance], instance_cells[instance] = pins, cell
        if cell not in cells:
            for pin, bits in pins.items():
                for bit in bits:
                    blackbox_nets.setdefault(bit, (cell, instance, pin))
            continue
        for pin, bits in pins.items():
            direction = cells[cell].directions.get(pin)
            for bit in bits:
                if direction == "output":
                    drivers[bit] = (instance, pin)
                elif direction == "input":
                    loads[bit].append((instance, pin))
    for port in list(constants) + args.async_inputs + args.clock:
        if port not in inputs and not any(bit.startswith(port + "[") for bit in inputs):
            print(f"check_sram_resets: no input port {port}")
            return 2
    missing = [item for item in args.endpoint_cell if item not in unknown]
    if missing:
        print(f"check_sram_resets: no instance of {', '.join(missing)} without Liberty")
        return 2
    async_ports = {bit for bit in inputs if bit in args.async_inputs or bit.split("[")[0] in args.async_inputs}

    # Constant nets in the functional mode, from ties, literals and the held inputs
    known = {}
    queue = collections.deque()
    for bit in inputs:
        if bit in constants or bit.split("[")[0] in constants:
            known[bit] = constants.get(bit, constants.get(bit.split("[")[0]))
            queue.append(bit)
    for bit in set(drivers) | set(loads):
        if bit.startswith("1'b"):
            known[bit] = int(bit[3])
            queue.append(bit)
    for cell, instance, pins in instances:
        if cell.startswith("sg13g2_tie"):
            for pin, bits in instance_pins[instance].items():
                for bit in bits:
                    known[bit] = 1 if "HI" in pin.upper() else 0
                    queue.append(bit)

    def evaluate(instance, pin, given):
        """Return the output's value if the known inputs decide it, else None."""
        function = cells[instance_cells[instance]].functions.get(pin)
        if function is None:
            return None
        names, formula = function
        free = [name for name in names if name not in given]
        values = set()
        for combination in range(1 << len(free)):
            env = dict(given)
            env.update({name: (combination >> index) & 1 for index, name in enumerate(free)})
            values.add(formula(env))
            if len(values) > 1:
                return None
        return values.pop()

    def known_inputs(instance):
        given = {}
        for pin, bits in instance_pins[instance].items():
            if cells[instance_cells[instance]].directions.get(pin) == "input" and len(bits) == 1 and bits[0] in known:
                given[pin] = known[bits[0]]
        return given

    while queue:
        bit = queue.popleft()
        for instance, _ in loads.get(bit, []):
            cell = cells[instance_cells[instance]]
            if cell.sequential or SRAM.fullmatch(instance_cells[instance]):
                continue
            given = known_inputs(instance)
            for pin, bits in instance_pins[instance].items():
                if cell.directions.get(pin) == "output" and len(bits) == 1 and bits[0] not in known:
                    value = evaluate(instance, pin, given)
                    if value is not None:
                        known[bits[0]] = value
                        queue.append(bits[0])

    observable_cache = {}

    def observable(instance, pin):
        """Input pins of a logic cell that can change the output, with the constant inputs held."""
        cell = cells[instance_cells[instance]]
        given = known_inputs(instance)
        key = (instance_cells[instance], pin, tuple(sorted(given.items())))
        if key not in observable_cache:
            function = cell.functions.get(pin)
            if function is None:
                result = [name for name in cell.inputs() if name not in given]
            else:
                names, formula = function
                free = [name for name in names if name not in given]
                result = []
                for name in free:
                    others = [other for other in free if other != name]
                    for combination in range(1 << len(others)):
                        env = dict(given)
                        env.update({other: (combination >> index) & 1 for index, other in enumerate(others)})
                        low, high = dict(env), dict(env)
                        low[name], high[name] = 0, 1
                        if formula(low) != formula(high):
                            result.append(name)
                            break
            observable_cache[key] = result
        return observable_cache[key]

    leaves_cache = {}

    def leaves(bit):
        """The registers, macros, ports and other ends that reach a net bit through logic."""
        if bit not in leaves_cache:
            leaves_cache[bit] = frozenset(trace(bit))
        return leaves_cache[bit]

    def trace(bit):
        found, stack, seen = set(), [bit], set()
        while stack:
            bit = stack.pop()
            if bit in seen or bit in known:
                continue
            seen.add(bit)
            if bit in held_nets:
                # a net that the mask registers hold changes only when they do
                found.update(("register", instance) for instance in held_nets[bit])
            elif bit in drivers:
                instance, pin = drivers[bit]
                cell = cells[instance_cells[instance]]
                if cell.sequential or SRAM.fullmatch(instance_cells[instance]):
                    found.add(("register", instance))
                else:
                    for name in observable(instance, pin):
                        stack.extend(instance_pins[instance].get(name, []))
            elif bit in inputs:
                found.add(("input", bit))
            elif bit in blackbox_nets:
                found.add(("blackbox", blackbox_nets[bit][1]))
            else:
                found.add(("undriven", bit))
        return found

    def clock_ports(instance, seen=None):
        """The input ports that a register's clock pins come from, through logic and clock gates."""
        seen = seen if seen is not None else set()
        ports = set()
        cell = cells[instance_cells[instance]]
        for pin in cell.clocks:
            for bit in instance_pins[instance].get(pin, []):
                for kind, name in leaves(bit):
                    if kind == "input":
                        ports.add(name)
                    elif kind == "register" and name not in seen:
                        seen.add(name)
                        ports |= clock_ports(name, seen)
        return ports

    # Clears held inactive by declared mask registers
    def is_mask(instance):
        return any(fnmatch.fnmatchcase(instance, pattern) for pattern in args.mask)

    def cone_value(bit, env, memo):
        """The value of a net bit from the values of the leaf bits in env, or None."""
        if bit in known:
            return known[bit]
        if bit in env:
            return env[bit]
        if bit in memo:
            return memo[bit]
        memo[bit] = None
        if bit in drivers:
            instance, pin = drivers[bit]
            function = cells[instance_cells[instance]].functions.get(pin)
            if function is not None and not cells[instance_cells[instance]].sequential:
                names, formula = function
                values = {}
                for name in names:
                    bits = instance_pins[instance].get(name, [])
                    values[name] = cone_value(bits[0], env, memo) if len(bits) == 1 else None
                if None not in values.values():
                    memo[bit] = formula(values)
        return memo[bit]

    def cone_leaves(bit):
        """The leaf bits (register outputs, inputs, macro outputs) of a net bit, through logic."""
        found, stack, seen = set(), [bit], set()
        while stack:
            bit = stack.pop()
            if bit in seen or bit in known:
                continue
            seen.add(bit)
            if bit in drivers:
                instance, pin = drivers[bit]
                cell = cells[instance_cells[instance]]
                if cell.sequential or SRAM.fullmatch(instance_cells[instance]):
                    found.add(bit)
                else:
                    for name in observable(instance, pin):
                        stack.extend(instance_pins[instance].get(name, []))
            else:
                found.add(bit)
        return found

    def held_by_masks(bit):
        """The mask registers of a net bit that, at 1, hold it at one value whatever its other leaves."""
        leaf_bits = cone_leaves(bit)
        masks = {leaf for leaf in leaf_bits if leaf in drivers and is_mask(drivers[leaf][0])}
        others = sorted(leaf_bits - masks)
        if not masks or len(others) > 12:
            return None
        values = set()
        for combination in range(1 << len(others)):
            env = {leaf: 1 for leaf in masks}
            env.update({leaf: (combination >> index) & 1 for index, leaf in enumerate(others)})
            values.add(cone_value(bit, env, {}))
            if len(values) > 1 or None in values:
                return None
        return {drivers[leaf][0] for leaf in masks}

    # Nets that the mask registers hold, found forward from the masks through logic
    held_nets = {}
    frontier = collections.deque(bit for bit, (instance, _) in drivers.items() if is_mask(instance))
    looked = set()
    while frontier:
        bit = frontier.popleft()
        for instance, _ in loads.get(bit, []):
            cell = cells[instance_cells[instance]]
            if cell.sequential or SRAM.fullmatch(instance_cells[instance]):
                continue
            for pin, bits in instance_pins[instance].items():
                if cell.directions.get(pin) != "output":
                    continue
                for out in bits:
                    if out in looked or out in known:
                        continue
                    looked.add(out)
                    masks = held_by_masks(out)
                    if masks:
                        held_nets[out] = masks
                        frontier.append(out)
    if args.mask and not held_nets:
        print("check_sram_resets: the mask registers hold no net")
        return 2

    # Registers that change between clock edges: a clear or preset that an asynchronous input reaches
    changes_between = {}

    def between_edges(instance, trail=()):
        """Return the chain from a register's clear or preset to an asynchronous input, or None."""
        if instance in changes_between:
            return changes_between[instance]
        changes_between[instance] = None
        cell = cells[instance_cells[instance]]
        result = None
        for pin in sorted(cell.asynchronous):
            for bit in instance_pins[instance].get(pin, []):
                for kind, name in sorted(leaves(bit)):
                    if kind == "input" and name in async_ports:
                        result = [f"{pin} <- {name}"]
                    elif kind == "register" and not SRAM.fullmatch(instance_cells[name]) \
                            and cells[instance_cells[name]].sequential and name not in trail:
                        chain = between_edges(name, trail + (instance,))
                        if chain is not None:
                            result = [f"{pin} <- {name}"] + chain
                    if result:
                        break
                if result:
                    break
            if result:
                break
        changes_between[instance] = result
        return result

    # Endpoints: every input pin of the SRAMs concerned, of the hardened partitions, and the outputs
    srams = [(cell, instance) for cell, instance, _ in instances if SRAM.fullmatch(cell)]
    concerned = [item for item in srams if not any(fnmatch.fnmatchcase(item[1], pattern) for pattern in args.exclude)]
    if not concerned and not args.endpoint_cell:
        print("check_sram_resets: no SRAM to check")
        return 2
    for _, instance in srams:
        if not any(instance == item[1] for item in concerned):
            print(f"check_sram_resets: left out {instance}")
    endpoints = []
    for cell, instance in concerned:
        for pin, bits in sorted(instance_pins[instance].items()):
            if cells[cell].directions.get(pin) == "input":
                endpoints += [(instance, pin, bit) for bit in bits]
    for cell, instance, _ in instances:
        if cell in args.endpoint_cell:
            # a pin whose net something else drives is an input of the cell
            for pin, bits in sorted(instance_pins[instance].items()):
                endpoints += [(instance, pin, bit) for bit in bits
                              if bit in drivers or bit in inputs or bit in known]
    if args.endpoint_outputs:
        text = Path(args.netlist).read_text(errors="replace")
        for high, low, names in re.findall(r"^\s*output\s+(?:\[(\d+):(\d+)\])?\s*([^;]+);", text, flags=re.M):
            for name in names.split(","):
                name = net_name(name)
                bits = [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)] if high else [name]
                endpoints += [("output", name, canonical(bit)) for bit in bits]

    # Follow every endpoint back through logic and through the data inputs of the registers on the clocks
    findings, problems, lines = {}, [], []
    reached_from = {}
    clock_cache = {}
    queue = collections.deque()
    for instance, pin, bit in endpoints:
        queue.append((bit, f"{instance} {pin}", None))
    followed = set()
    while queue:
        bit, origin, only = queue.popleft()
        for kind, name in sorted(leaves(bit)):
            if only is not None and name not in only:
                continue
            if kind == "input":
                if name in async_ports:
                    findings.setdefault(f"input {name}", (origin, [f"{name} reaches the data through logic"]))
                continue
            if kind == "blackbox":
                if instance_cells[name] not in args.endpoint_cell:
                    problems.append(f"{origin} <- {name} ({instance_cells[name]}), a cell without Liberty")
                continue
            if kind == "undriven":
                problems.append(f"{origin} <- undriven {name}")
                continue
            if SRAM.fullmatch(instance_cells[name]) or name in followed:
                continue
            followed.add(name)
            if args.clock:
                # a register of another clock is a crossing, which the synchronizers behind it take
                if name not in clock_cache:
                    clock_cache[name] = clock_ports(name)
                if not clock_cache[name]:
                    problems.append(f"{origin} <- {name}, whose clock comes from no input port")
                    continue
                if not clock_cache[name] <= set(args.clock):
                    continue
            reached_from[name] = origin
            chain = between_edges(name)
            if chain is not None:
                findings[name] = (origin, chain)
                continue
            if any(fnmatch.fnmatchcase(name, pattern) for pattern in args.synchronizer):
                continue
            # follow the data inputs, and the clear and preset, whose registers must change at edges alone too
            cell = cells[instance_cells[name]]
            for pin in cell.inputs():
                if pin in cell.clocks:
                    continue
                for data in instance_pins[name].get(pin, []):
                    queue.append((data, origin, None))

    # Report
    by_source = collections.defaultdict(list)
    for name, (origin, chain) in sorted(findings.items()):
        by_source[chain[-1]].append(name)
        lines.append(f"{name}: {' ; '.join(chain)} (reaches {origin})")
    for source, names in sorted(by_source.items()):
        print(f"  {len(names)} registers change between clock edges ({source}), e.g. {', '.join(names[:3])}")
    for problem in problems[:20]:
        print(f"  cannot trace: {problem}")
    if args.report:
        Path(args.report).write_text("".join(line + "\n" for line in lines + problems))
    print(f"check_sram_resets: {len(concerned)} SRAMs and {len(endpoints)} endpoint bits, {len(followed)} registers "
          f"behind them, {len(findings)} that change between clock edges, {len(problems)} untraceable bits")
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
