#!/usr/bin/env python3
# Scan chain check against the netlists

import argparse
import re
import sys
from pathlib import Path

# Exit codes: 1 for a description that differs from the netlist, 2 for a check that could not run
DIFFERS = 1
BROKEN = 2


class Broken(Exception):
    pass


def say(text):
    print(f"check scan: {text}", flush=True)


# Liberty

def liberty_groups(text):
    """Yield (path of group names, attribute, value) for every simple attribute."""
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    # A simple attribute may end at the line's end, without its semicolon.
    token = re.compile(r'\s*(?:(\w+)\s*\(([^)]*)\)\s*\{|(\w+)[ \t]*:[ \t]*("[^"]*"|[^;\n{}]*?)[ \t]*(?:;|(?=\n)|(?=\}))'
                       r'|(\})|(\w+)\s*\(([^)]*)\)\s*;?|(\S))')
    stack = []
    position = 0
    while position < len(text):
        match = token.match(text, position)
        if not match:
            if text[position:].strip():
                raise Broken(f"cannot read '{text[position:position + 40].strip()}'")
            break
        position = match.end()
        if match.group(1):
            stack.append((match.group(1), match.group(2).strip().strip('"')))
        elif match.group(3):
            yield stack, match.group(3), match.group(4).strip('"')
        elif match.group(5):
            if not stack:
                raise Broken("unbalanced braces")
            stack.pop()
        elif match.group(8) and match.group(8).strip():
            raise Broken(f"unexpected '{match.group(8)}' near offset {position}")


def read_liberty(paths):
    """Pins of every cell: direction, function and test role, and the clock of its storage."""
    cells = {}
    for path in paths:
        if not Path(path).is_file():
            raise Broken(f"no library {path}")
        try:
            for stack, attribute, value in liberty_groups(Path(path).read_text()):
                names = [group for group, _ in stack]
                if len(stack) < 2 or names[1] != "cell":
                    continue
                cell = cells.setdefault(stack[1][1], {"pins": {}, "storage": None})
                inner = [entry for entry in stack[2:] if entry[0] != "test_cell"]
                in_test = "test_cell" in names
                if inner and inner[-1][0] in ("pin", "bus") and len(inner) == 1:
                    pin = cell["pins"].setdefault(inner[-1][1], {})
                    if in_test:
                        if attribute == "signal_type":
                            pin["test"] = value
                    elif attribute in ("direction", "function", "state_function", "clock_gate_clock_pin",
                                       "clock_gate_out_pin"):
                        pin[attribute] = value
                elif inner and inner[-1][0] in ("ff", "latch") and not in_test:
                    storage = cell["storage"] or {"kind": inner[-1][0], "outputs": inner[-1][1]}
                    storage[attribute] = value
                    cell["storage"] = storage
        except Broken as error:
            raise Broken(f"{path}: {error}")
    if not cells:
        raise Broken("no cells in the libraries")
    return cells


# Verilog

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bdhoBDHO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=#]")


def read_verilog(paths):
    """Modules of structural netlists: ports with their bits, and every instance's pin nets."""
    modules = {}
    for path in paths:
        if not Path(path).is_file():
            raise Broken(f"no netlist {path}")
        text = Path(path).read_text()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        tokens = TOKEN.findall(text)
        position = 0
        while position < len(tokens):
            if tokens[position] != "module":
                raise Broken(f"{path}: expected a module, found '{tokens[position]}'")
            module, position = read_module(tokens, position + 1, path)
            modules[module["name"]] = module
    return modules


def read_module(tokens, position, path):
    name = tokens[position].lstrip("\\")
    module = {"name": name, "ports": {}, "ranges": {}, "instances": {}}
    end = tokens.index(";", position)
    position = end + 1

    while True:
        if position >= len(tokens):
            raise Broken(f"{path}: module {name} has no end")
        word = tokens[position]
        statement_end = tokens.index(";", position) if word != "endmodule" else position
        statement = tokens[position:statement_end]
        position = statement_end + 1
        if word == "endmodule":
            return module, position
        if word in ("input", "output", "inout", "wire"):
            declare(module, statement, path)
        elif word == "assign":
            raise Broken(f"{path}: module {name} holds an assign, which the check does not follow")
        else:
            instance(module, statement, path)


def declare(module, statement, path):
    body = statement[1:]
    bits = None
    if body[:1] == ["["]:
        msb, lsb = int(body[1]), int(body[3])
        step = -1 if msb >= lsb else 1
        bits = list(range(msb, lsb + step, step))
        body = body[5:]
    for name in body:
        if name == ",":
            continue
        if bits is not None:
            module["ranges"][name] = bits
        if statement[0] != "wire":
            nets = [f"{name}[{bit}]" for bit in bits] if bits is not None else [name]
            module["ports"][name] = (statement[0], nets)


def expression(module, tokens):
    """Bits of a connection, most significant first."""
    if not tokens:
        return []
    if tokens[0] == "{":
        bits = []
        part = []
        for token in tokens[1:-1]:
            if token == ",":
                bits += expression(module, part)
                part = []
            else:
                part.append(token)
        return bits + expression(module, part)
    if re.fullmatch(r"\d+'[bB][01_]+", tokens[0]):
        return [f"1'b{value}" for value in tokens[0].split("'")[1][1:].replace("_", "")]
    if len(tokens) == 4 and tokens[1] == "[":
        return [f"{tokens[0]}[{tokens[2]}]"]
    if len(tokens) == 1:
        if tokens[0] in module["ranges"]:
            return [f"{tokens[0]}[{bit}]" for bit in module["ranges"][tokens[0]]]
        return [tokens[0]]
    raise Broken(f"cannot read the connection {' '.join(tokens)}")


def instance(module, statement, path):
    if len(statement) < 4 or statement[2] != "(":
        raise Broken(f"{path}: cannot read '{' '.join(statement[:6])}' in {module['name']}")
    cell, name = statement[0], statement[1].lstrip("\\")
    pins = {}
    position = 3
    while position < len(statement) - 1:
        if statement[position] == ",":
            position += 1
            continue
        if statement[position] != "." or statement[position + 2] != "(":
            raise Broken(f"{path}: cannot read the pins of {name}")
        pin = statement[position + 1]
        depth = 1
        end = position + 3
        while depth:
            depth += {"(": 1, ")": -1}.get(statement[end], 0)
            end += 1
        pins[pin] = expression(module, statement[position + 3:end - 1])
        position = end
    module["instances"][name] = (cell, pins)


# Connectivity

class Design:
    def __init__(self, modules, cells, top):
        self.modules = modules
        self.cells = cells
        self.top = top
        self.drivers = {name: self.find_drivers(name) for name in modules}
        self.clock_cache = {}
        self.enable_cache = {}

    def pin_bits(self, cell, pin, nets):
        """Names of the pin's bits, in the order of nets."""
        if cell in self.modules:
            port = self.modules[cell]["ports"].get(pin)
            if port is None or len(port[1]) != len(nets):
                raise Broken(f"{cell} has no port {pin} of {len(nets)} bits")
            return port[1]
        if len(nets) == 1:
            return [pin]
        return [f"{pin}[{len(nets) - 1 - index}]" for index in range(len(nets))]

    def direction(self, cell, pin):
        if cell in self.modules:
            return self.modules[cell]["ports"][pin.split("[")[0]][0]
        if cell not in self.cells:
            raise Broken(f"no library holds the cell {cell}")
        info = self.cells[cell]["pins"].get(pin.split("[")[0])
        if info is None or "direction" not in info:
            raise Broken(f"the library's {cell} has no pin {pin}")
        return info["direction"]

    def find_drivers(self, name):
        module = self.modules[name]
        drivers = {}
        for port, (direction, nets) in module["ports"].items():
            if direction == "input":
                for net in nets:
                    drivers[net] = ("port", net, None)
        for instance, (cell, pins) in module["instances"].items():
            for pin, nets in pins.items():
                for bit, net in zip(self.pin_bits(cell, pin, nets), nets):
                    if self.direction(cell, bit) == "output" and not net.startswith("1'b"):
                        if net in drivers:
                            raise Broken(f"{name}: net {net} has two drivers")
                        drivers[net] = ("pin", instance, bit)
        return drivers

    def net_of(self, module, instance, bit):
        cell, pins = self.modules[module]["instances"][instance]
        for pin, nets in pins.items():
            for name, net in zip(self.pin_bits(cell, pin, nets), nets):
                if name == bit:
                    return net
        raise Broken(f"{module}: pin {instance}/{bit} is not connected")

    def driver(self, scope, net):
        """Step back from a net to what drives it, leaving or entering partitions as needed.

        scope is a list of (module, instance) from the top down.
        """
        while True:
            module = scope[-1][0]
            found = self.drivers[module].get(net)
            if found is None:
                raise Broken(f"net {net} of {module} has no driver")
            kind, instance, pin = found
            if kind == "port":
                if len(scope) == 1:
                    return scope, ("port", net, None)
                outer, below = scope[-2][0], scope[-1][1]
                scope = scope[:-1]
                net = self.net_of(outer, below, net)
                continue
            cell = self.modules[module]["instances"][instance][0]
            if cell in self.modules:
                scope = scope + [(cell, instance)]
                net = pin
                continue
            return scope, ("pin", instance, pin)

    @staticmethod
    def path(scope, instance):
        return "/".join([entry[1] for entry in scope[1:]] + [instance])

    def single_input(self, cell, pin):
        """Input of a buffer or an inverter, and whether it inverts."""
        function = self.cells[cell]["pins"][pin].get("function", "")
        match = re.fullmatch(r"\(?\s*(!?)\s*\(?\s*(\w+)\s*\)?\s*(')?\s*\)?", function)
        if not match or match.group(2) in ("IQ", "IQN", "0", "1"):
            return None
        return match.group(2), bool(match.group(1)) != bool(match.group(3))

    def trace_clock(self, scope, net):
        """Port and inversions behind a clock pin's net, through buffers, inverters and clock gates."""
        key = (tuple(scope), net)
        if key in self.clock_cache:
            return self.clock_cache[key]
        here, (kind, instance, pin) = self.driver(scope, net)
        if kind == "port":
            result = (instance, 0)
        else:
            cell, pins = self.modules[here[-1][0]]["instances"][instance]
            info = self.cells[cell]["pins"][pin]
            if info.get("clock_gate_out_pin") == "true":
                gate = [name for name, entry in self.cells[cell]["pins"].items()
                        if entry.get("clock_gate_clock_pin") == "true"]
                port, inversions = self.trace_clock(here, pins[gate[0]][0])
                result = (port, inversions)
            else:
                single = self.single_input(cell, pin)
                if single is None:
                    raise Broken(f"the clock of {self.path(here, instance)} ({cell}) is not a buffer, "
                                 f"inverter or clock gate")
                port, inversions = self.trace_clock(here, pins[single[0]][0])
                result = (port, inversions + single[1])
        self.clock_cache[key] = result
        return result

    def trace_enable(self, scope, net):
        """Port behind a scan enable pin, through buffers and inverters, and its inversions."""
        key = (tuple(scope), net)
        if key not in self.enable_cache:
            here, (kind, instance, pin) = self.driver(scope, net)
            if kind == "port":
                self.enable_cache[key] = (instance, 0)
            else:
                cell, pins = self.modules[here[-1][0]]["instances"][instance]
                single = self.single_input(cell, pin)
                if single is None:
                    self.enable_cache[key] = (f"{self.path(here, instance)} ({cell})", 0)
                else:
                    port, inversions = self.trace_enable(here, pins[single[0]][0])
                    self.enable_cache[key] = (port, inversions + single[1])
        return self.enable_cache[key]

    def storage_clock(self, scope, instance, cell):
        """Clock port and active edge of a flop, or the transparent level of a latch."""
        storage = self.cells[cell]["storage"]
        expression = storage.get("clocked_on") or storage.get("enable", "")
        match = re.fullmatch(r"\s*(!?)\s*\(?\s*(\w+)\s*\)?\s*(')?\s*", expression)
        if not match:
            raise Broken(f"{cell}: cannot read its clock '{expression}'")
        low = bool(match.group(1)) != bool(match.group(3))
        pins = self.modules[scope[-1][0]]["instances"][instance][1]
        port, inversions = self.trace_clock(scope, pins[match.group(2)][0])
        low ^= inversions % 2 == 1
        if storage["kind"] == "ff":
            return port, "falling" if low else "rising"
        return port, "low" if low else "high"

    def scan_pin(self, cell, role):
        names = [name for name, info in self.cells[cell]["pins"].items() if info.get("test") == role]
        return names[0] if len(names) == 1 else None

    def trace_chain(self, port):
        """Elements of the chain that ends at an output port of the top, from its scan input on."""
        scope = [(self.top, None)]
        net = port
        elements = []
        inverting = 0
        inversions = 0
        while True:
            scope, (kind, instance, pin) = self.driver(scope, net)
            if kind == "port":
                inverting += inversions % 2
                elements.reverse()
                return instance, elements, inverting
            cell, pins = self.modules[scope[-1][0]]["instances"][instance]
            name = self.path(scope, instance)
            storage = self.cells[cell]["storage"]
            single = self.single_input(cell, pin)
            if single is not None:
                inversions += single[1]
                net = pins[single[0]][0]
                continue
            if storage is None:
                raise Broken(f"the chain into {port} meets {name} ({cell}), which is neither storage "
                             f"nor a buffer or inverter")
            function = self.cells[cell]["pins"][pin].get("function", "")
            if function not in storage["outputs"].replace(" ", "").split(","):
                raise Broken(f"the chain into {port} leaves {name} by {pin}, which is not a storage output")
            inversions += function == storage["outputs"].split(",")[1].strip()
            inverting += inversions % 2
            inversions = 0
            clock, edge = self.storage_clock(scope, instance, cell)
            if storage["kind"] == "ff":
                scan_in = self.scan_pin(cell, "test_scan_in")
                if scan_in is None:
                    raise Broken(f"the chain into {port} meets {name} ({cell}), a flop with no scan input")
                enable_pin = self.scan_pin(cell, "test_scan_enable")
                enable = self.trace_enable(scope, pins[enable_pin][0]) if enable_pin else (None, 0)
                elements.append({"name": name, "kind": "flop", "in": scan_in, "out": pin, "clock": clock,
                                 "edge": edge, "enable": enable})
            else:
                scan_in = storage.get("data_in", "").strip()
                if scan_in not in pins:
                    raise Broken(f"{name} ({cell}): cannot find the latch's data pin")
                elements.append({"name": name, "kind": "latch", "in": scan_in, "out": pin, "clock": clock,
                                 "edge": edge})
            net = pins[scan_in][0]
            if len(elements) > 1_000_000:
                raise Broken(f"the chain into {port} does not end")

    def scan_flops(self, module=None, prefix=""):
        """Full names of every flop with a scan input."""
        module = module or self.top
        for instance, (cell, _) in self.modules[module]["instances"].items():
            if cell in self.modules:
                yield from self.scan_flops(cell, f"{prefix}{instance}/")
            elif self.cells.get(cell, {}).get("storage") and self.scan_pin(cell, "test_scan_in"):
                yield prefix + instance


# Description

def read_def(path):
    """Chains of a DEF SCANCHAINS section, by name."""
    if not Path(path).is_file():
        raise Broken(f"no description {path}")
    text = re.sub(r"#[^\n]*", " ", Path(path).read_text())
    match = re.search(r"\bSCANCHAINS\s+(\d+)\s*;(.*?)\bEND\s+SCANCHAINS\b", text, re.S)
    if not match:
        raise Broken(f"{path} has no SCANCHAINS section")
    chains = {}
    for entry in match.group(2).split(";"):
        words = re.findall(r"\(|\)|[^\s()]+", entry)
        if not words:
            continue
        if words[0] != "-" or len(words) < 2:
            raise Broken(f"{path}: cannot read '{' '.join(words[:6])}'")
        chain = {"name": words[1], "start": None, "stop": None, "partition": None, "elements": []}
        section = None
        position = 2
        while position < len(words):
            word = words[position]
            if word == "+":
                section = words[position + 1]
                position += 2
                if section in ("START", "STOP"):
                    if words[position] != "PIN":
                        raise Broken(f"{path}: chain {chain['name']} {section} is not a port")
                    chain[section.lower()] = words[position + 1]
                    position += 2
                elif section == "PARTITION":
                    chain["partition"] = words[position]
                    position += 1
                elif section not in ("ORDERED", "FLOATING"):
                    raise Broken(f"{path}: chain {chain['name']} has the unknown part {section}")
                elif section == "FLOATING":
                    raise Broken(f"{path}: chain {chain['name']} has floating elements, whose order is not fixed")
                continue
            if section != "ORDERED":
                raise Broken(f"{path}: chain {chain['name']}: unexpected '{word}'")
            element = {"name": word.replace("\\", ""), "in": None, "out": None, "bits": 1}
            position += 1
            while position < len(words) and words[position] == "(":
                key, value = words[position + 1], words[position + 2]
                if words[position + 3] != ")":
                    raise Broken(f"{path}: chain {chain['name']}: cannot read the pins of {word}")
                element[key.lower()] = int(value) if key == "BITS" else value
                position += 4
            chain["elements"].append(element)
        if not chain["start"] or not chain["stop"]:
            raise Broken(f"{path}: chain {chain['name']} lacks a START or STOP port")
        chains[chain["name"]] = chain
    if len(chains) != int(match.group(1)):
        raise Broken(f"{path}: SCANCHAINS gives {match.group(1)} chains, the section holds {len(chains)}")
    return chains


TABLE_COLUMNS = ["chain", "scan_in", "scan_out", "clock", "edge", "length", "latches"]


def read_table(path):
    """Rows of the chain table, by chain name."""
    if not Path(path).is_file():
        raise Broken(f"no chain table {path}")
    rows = {}
    header = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if header is None:
            header = words
            if header != TABLE_COLUMNS:
                raise Broken(f"{path}:{number}: expected the columns {' '.join(TABLE_COLUMNS)}")
            continue
        if len(words) != len(header):
            raise Broken(f"{path}:{number}: expected {len(header)} columns")
        row = dict(zip(header, words))
        if not row["length"].isdigit() or not row["latches"].isdigit():
            raise Broken(f"{path}:{number}: length and latches must be numbers")
        rows[row["chain"]] = row
    if not rows:
        raise Broken(f"{path}: no chains")
    return rows


# Comparison

def compare(chain, table, traced, enable):
    """Differences between one described chain and the traced one."""
    port, elements, inverting = traced
    problems = []
    if chain["start"] != port:
        problems.append(f"scan input {chain['start']} in the description, {port} in the netlist")
    flops = [element for element in elements if element["kind"] == "flop"]
    latches = len(elements) - len(flops)
    clocks = sorted({(element["clock"], element["edge"]) for element in flops})
    if len(clocks) != 1:
        problems.append(f"its flops run on {len(clocks)} clocks or edges: {clocks[:4]}")
    clock, edge = clocks[0] if clocks else (None, None)
    # Check that each lockup latch holds during the phase in which the flops capture
    holds = {"rising": "low", "falling": "high"}.get(edge)
    for element in elements:
        if element["kind"] == "latch" and (element["clock"], element["edge"]) != (clock, holds):
            problems.append(f"lockup latch {element['name']} is open while {element['clock']} is "
                            f"{element['edge']}, the flops take {clock} {edge}")
    enables = {(element["enable"][0], element["enable"][1] % 2) for element in flops}
    if enables != {(enable, 0)}:
        problems.append(f"scan enable of the flops comes from {sorted(enables)[:3]}, not {enable} alone")
    if inverting:
        problems.append(f"{inverting} links between its elements invert the data, which the description "
                        f"cannot state")

    described = chain["elements"]
    length = sum(element["bits"] for element in described)
    if length != len(flops):
        problems.append(f"length {length} in the description, {len(flops)} flops in the netlist")
    for position, (written, found) in enumerate(zip(described, elements)):
        if written["name"] != found["name"]:
            problems.append(f"element {position} is {written['name']} in the description, "
                            f"{found['name']} in the netlist")
            break
        if (written["in"], written["out"]) != (found["in"], found["out"]):
            problems.append(f"element {position} ({found['name']}) enters by {written['in']} and leaves by "
                            f"{written['out']} in the description, by {found['in']} and {found['out']} in the netlist")
            break
        if written["bits"] != (1 if found["kind"] == "flop" else 0):
            problems.append(f"element {position} ({found['name']}) counts {written['bits']} bits")
            break
    if len(described) != len(elements):
        problems.append(f"{len(described)} elements in the description, {len(elements)} in the netlist")
    if chain["partition"] is not None and chain["partition"] != f"{clock}_{edge}":
        problems.append(f"partition {chain['partition']} in the description, {clock}_{edge} in the netlist")

    if table is None:
        problems.append("the chain table has no row for it")
    else:
        expected = {"scan_in": port, "scan_out": chain["stop"], "clock": clock, "edge": edge,
                    "length": str(len(flops)), "latches": str(latches)}
        for column, value in expected.items():
            if table[column] != value:
                problems.append(f"{column} {table[column]} in the table, {value} in the netlist")
    return problems, clock, edge, len(flops), latches


def main():
    parser = argparse.ArgumentParser(description="Trace every scan chain of a netlist and compare it with "
                                                 "a DEF SCANCHAINS description and its chain table.")
    parser.add_argument("--netlist", nargs="+", required=True, help="the top's netlist and its partitions'")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lib", nargs="+", required=True, help="Liberty files of every cell")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--outputs", default="scan_out", help="the top's bus of scan outputs")
    parser.add_argument("--enable", default="scan_en", help="the top's scan enable port")
    args = parser.parse_args()

    try:
        say(f"reading {len(args.lib)} libraries")
        cells = read_liberty(args.lib)
        say(f"reading {' '.join(args.netlist)}")
        modules = read_verilog(args.netlist)
        if args.top not in modules:
            raise Broken(f"no module {args.top} in the netlists")
        design = Design(modules, cells, args.top)
        say(f"{len(modules)} modules, {sum(len(module['instances']) for module in modules.values())} instances")
        described = read_def(args.def_path)
        table = read_table(args.table)
        if args.outputs not in modules[args.top]["ports"]:
            raise Broken(f"{args.top} has no port {args.outputs}")

        # Trace every scan output
        traced = {}
        ports = modules[args.top]["ports"][args.outputs][1]
        for port in sorted(ports, key=lambda name: [int(part) for part in re.findall(r"\d+", name)]):
            traced[port] = design.trace_chain(port)
        say(f"traced {len(traced)} chains from {args.outputs}")

        # Compare each chain
        failures = []
        seen = {}
        stops = {chain["stop"]: name for name, chain in described.items()}
        for port, result in traced.items():
            if port not in stops:
                failures.append(f"the chain into {port} ({len(result[1])} elements) is not described")
                continue
            name = stops[port]
            problems, clock, edge, length, latches = compare(described[name], table.get(name), result, args.enable)
            for element in result[1]:
                if element["name"] in seen:
                    problems.append(f"{element['name']} is also on chain {seen[element['name']]}")
                seen[element["name"]] = name
            state = "differs" if problems else "matches"
            say(f"chain {name}: {result[0]} to {port}, {clock} {edge}, {length} flops, {latches} lockup latches, {state}")
            failures += [f"chain {name}: {problem}" for problem in problems]
        for name, chain in described.items():
            if chain["stop"] not in traced:
                failures.append(f"chain {name} ends at {chain['stop']}, which is not a bit of {args.outputs}")
        for name in table:
            if name not in described:
                failures.append(f"the table lists chain {name}, which the description lacks")

        # Every scan flop on a chain
        flops = list(design.scan_flops())
        missing = [flop for flop in flops if flop not in seen]
        say(f"{len(flops) - len(missing)} of {len(flops)} scan flops are on a chain")
        if missing:
            failures.append(f"{len(missing)} scan flops are on no chain, among them {missing[:3]}")
    except Broken as error:
        say(f"FAILED, cannot check: {error}")
        return BROKEN

    for failure in failures[:40]:
        say(f"differs: {failure}")
    if failures:
        say(f"FAILED, {len(failures)} differences")
        return DIFFERS
    say(f"passed, {len(traced)} chains as described")
    return 0


if __name__ == "__main__":
    sys.exit(main())
