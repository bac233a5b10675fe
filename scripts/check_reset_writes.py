#!/usr/bin/env python3
"""SRAM writes after the core's entry into reset."""

import argparse
import fnmatch
import itertools
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_sram_resets import CheckError, compile_function, liberty_groups, read_netlist  # noqa: E402

X = 2
SRAM = re.compile(r"RM_IHPSG13_\w+")
CYCLES = 8


class Cell:
    def __init__(self):
        self.directions = {}
        self.functions = {}
        self.kind = "logic"
        self.next_state = None
        self.clear = None
        self.preset = None
        self.clock = None
        self.enables = []


def read_liberty(paths):
    """Return {name: Cell} with the logic, flop, latch and clock gate views that the check needs."""
    cells = {}
    for path in paths:
        text = Path(path).read_text(errors="replace")
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        for name, body in liberty_groups(text):
            if name in cells:
                continue
            cell = Cell()
            starts = list(re.finditer(r"\b(?:pin|bus)\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", body))
            for index, start in enumerate(starts):
                end = starts[index + 1].start() if index + 1 < len(starts) else len(body)
                group = body[start.end():end]
                if direction := re.search(r"\bdirection\s*:\s*\"?(\w+)", group):
                    cell.directions[start[1]] = direction[1]
                if function := re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", group):
                    cell.functions[start[1]] = function[1]
                if re.search(r"\bclock_gate_clock_pin\s*:\s*true", group):
                    cell.clock = start[1]
                if re.search(r"\bclock_gate_(enable|test)_pin\s*:", group):
                    cell.enables.append(start[1])
            if "clock_gating_integrated_cell" in body:
                cell.kind = "gate"
            elif flop := re.search(r"\bff\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)\s*\{([^}]*)\}", body):
                cell.kind = "flop"
                cell.state = (flop[1], flop[2])
                fields = dict(re.findall(r"(\w+)\s*:\s*\"([^\"]*)\"", flop[3]))
                cell.next_state = compile_function(fields["next_state"])
                cell.clock = fields["clocked_on"].strip()
                cell.clear = compile_function(fields["clear"]) if "clear" in fields else None
                cell.preset = compile_function(fields["preset"]) if "preset" in fields else None
            elif re.search(r"\b(latch|ff_bank|latch_bank|statetable)\s*\(", body):
                cell.kind = "other"
            cell.compiled = {pin: compile_function(text) for pin, text in cell.functions.items()}
            cells[name] = cell
    return cells


def evaluate(compiled, values):
    """Evaluate a Liberty function over 0, 1 and X, exactly for each cell."""
    names, function = compiled
    unknown = [name for name in names if values.get(name, X) == X]
    if not unknown:
        return function(values)
    results = set()
    trial = dict(values)
    for assignment in itertools.product((0, 1), repeat=len(unknown)):
        trial.update(zip(unknown, assignment))
        results.add(function(trial))
        if len(results) > 1:
            return X
    return results.pop()


def merge(first, second):
    return first if first == second else X


class Design:
    def __init__(self, netlist, cells, clock):
        instances, assigns, inputs = read_netlist(netlist)
        self.cells = cells
        self.inputs = inputs
        self.alias = {}
        for left, right in assigns:
            self.alias[left] = right
        self.logic, self.registers, self.gates, self.boxes, self.macros = [], [], [], [], []
        self.driver = {}
        self.instances = {}
        for cell_name, instance, pins in instances:
            connections = {pin: [self.resolve(bit) for bit in bits] for pin, bits in pins.items()}
            single = {pin: bits[0] for pin, bits in connections.items() if len(bits) == 1}
            cell = cells.get(cell_name)
            self.instances[instance] = single
            if SRAM.fullmatch(cell_name):
                self.macros.append((instance, connections))
                continue
            if cell is None:
                # a partition or any cell without a view is a box whose outputs are unknown
                self.boxes.append((instance, connections))
                continue
            entry = (instance, cell_name, cell, single)
            if cell.kind == "logic":
                self.logic.append(entry)
            elif cell.kind == "flop":
                self.registers.append(entry)
            elif cell.kind == "gate":
                self.gates.append(entry)
            else:
                self.boxes.append((instance, connections))
            for pin, net in single.items():
                if cell.directions.get(pin) == "output":
                    self.driver[net] = (instance, cell_name, pin, single)
        self.order = self.levelize()
        self.clock = clock
        self.gating = {}
        self.domain = {}
        for instance, _, cell, pins in self.registers:
            self.domain[instance], self.gating[instance] = self.trace_clock(pins.get(cell.clock))

    def resolve(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net

    def levelize(self):
        """Order the logic cells so that each follows the cells that drive its inputs."""
        outputs = {}
        for index, (_, _, cell, pins) in enumerate(self.logic):
            for pin, net in pins.items():
                if cell.directions.get(pin) == "output":
                    outputs[net] = index
        waiting, users = [], {}
        for index, (_, _, cell, pins) in enumerate(self.logic):
            sources = {outputs[net] for pin, net in pins.items()
                       if cell.directions.get(pin) == "input" and net in outputs}
            waiting.append(len(sources))
            for source in sources:
                users.setdefault(source, []).append(index)
        ready = [index for index, count in enumerate(waiting) if count == 0]
        order = []
        while ready:
            index = ready.pop()
            order.append(index)
            for user in users.get(index, []):
                waiting[user] -= 1
                if waiting[user] == 0:
                    ready.append(user)
        if len(order) != len(self.logic):
            raise CheckError(f"{len(self.logic) - len(order)} logic cells lie on combinational loops")
        return order

    def trace_clock(self, net):
        """Return (reaches the named clock, gating cell or None) for a register's clock net."""
        gate = None
        for _ in range(200):
            if net is None:
                return False, None
            if net == self.clock:
                return True, gate
            if net not in self.driver:
                return False, gate
            instance, cell_name, _, pins = self.driver[net]
            cell = self.cells[cell_name]
            if cell.kind == "gate":
                if gate is not None:
                    raise CheckError(f"{instance} gates a clock that {gate[0]} gates already")
                gate = (instance, cell, pins)
                net = pins.get(cell.clock)
                continue
            ins = [pin for pin, direction in cell.directions.items() if direction == "input" and pin in pins]
            if cell.kind != "logic" or len(ins) != 1:
                return False, gate
            net = pins[ins[0]]
        raise CheckError(f"clock net {net} could not be traced")

    def settle(self, state, ports, late=frozenset(), final=None):
        """Return the value of every net, given the registers' outputs and the ports.

        With late nets and the final values, a net that the clearing reaches after the edge is
        evaluated from the values that its inputs have at the edge, and every other net has its
        final value there.
        """
        values = {"1'b0": 0, "1'b1": 1}
        for net in self.inputs:
            values[net] = ports.get(net, X)
        for instance, _, cell, pins in self.registers:
            q = state[instance]
            for pin, net in pins.items():
                if cell.directions.get(pin) == "output" and cell.compiled.get(pin):
                    _, function = cell.compiled[pin]
                    values[net] = X if q == X or net in late else function({cell.state[0]: q, cell.state[1]: 1 - q})
        for index in self.order:
            _, _, cell, pins = self.logic[index]
            outputs = [(pin, net) for pin, net in pins.items() if cell.directions.get(pin) == "output"]
            if final is not None and not any(net in late for _, net in outputs):
                for _, net in outputs:
                    values[net] = final.get(net, X)
                continue
            inputs = {pin: values.get(net, X) for pin, net in pins.items() if cell.directions.get(pin) == "input"}
            for pin, net in outputs:
                compiled = cell.compiled.get(pin)
                values[net] = X if compiled is None else evaluate(compiled, inputs)
        for alias in self.alias:
            values.setdefault(alias, values.get(self.resolve(alias), X))
        return values

    def pin_values(self, cell, pins, values):
        return {pin: values.get(net, X) for pin, net in pins.items() if cell.directions.get(pin) == "input"}

    def cleared(self, instance, cell, pins, values):
        """Return the value that an active clear or preset forces, X if undecided, None if neither acts."""
        inputs = self.pin_values(cell, pins, values)
        forced = None
        for function, value in ((cell.clear, 0), (cell.preset, 1)):
            if function is None:
                continue
            active = evaluate(function, inputs)
            if active == 1:
                forced = value if forced is None else X
            elif active == X:
                forced = X
        return forced

    def step(self, state, ports, late=frozenset(), judged=frozenset(), unsettled=frozenset()):
        """Return the registers' outputs after one edge of the named clock.

        The judged registers sample their data with the late nets unknown, and the other registers
        that miss the edge take an unknown value.
        """
        final = self.settle(state, ports)
        early = self.settle(state, ports, late, final) if late else final
        following = {}
        for instance, _, cell, pins in self.registers:
            old = state[instance]
            if not self.domain[instance]:
                following[instance] = X
                continue
            values = early if instance in judged else final
            if instance in unsettled and instance not in judged:
                sampled = X
            else:
                sampled = evaluate(cell.next_state, self.pin_values(cell, pins, values))
            gate = self.gating[instance]
            if gate is not None:
                _, gate_cell, gate_pins = gate
                enable = X
                enables = [values.get(gate_pins.get(pin), X) for pin in gate_cell.enables]
                if 1 in enables:
                    enable = 1
                elif all(value == 0 for value in enables):
                    enable = 0
                sampled = sampled if enable == 1 else old if enable == 0 else merge(sampled, old)
            forced = self.cleared(instance, cell, pins, final)
            following[instance] = sampled if forced is None else forced if forced != X else merge(forced, sampled)
        return following


def matches(instance, patterns):
    return any(fnmatch.fnmatchcase(instance, pattern) for pattern in patterns)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("liberty", nargs="+")
    parser.add_argument("--clock", required=True, help="clock port of the core")
    parser.add_argument("--constant", action="append", default=[], metavar="PORT=VALUE")
    parser.add_argument("--reset-input", action="append", default=[], metavar="PORT",
                        help="core reset port, low at the edges and unknown between them")
    parser.add_argument("--held", action="append", default=[], metavar="REGISTER=VALUE",
                        help="register that holds a value through the reset")
    parser.add_argument("--released", action="append", default=[], metavar="REGISTER",
                        help="register that holds 0 at the edges and may rise after any of them")
    parser.add_argument("--late", metavar="FILE",
                        help="cell outputs that the clearing reaches after the first edge, by level")
    parser.add_argument("--judged", metavar="FILE",
                        help="registers at which the late file's outputs were timed, by level")
    parser.add_argument("--unsettled", metavar="FILE",
                        help="registers whose data miss the first edge, by level")
    parser.add_argument("--level", help="level whose lines of the files apply")
    parser.add_argument("--sram", action="append", default=[], metavar="INSTANCE",
                        help="SRAM whose writes are judged, by pattern; the others' are only reported")
    parser.add_argument("--kept", action="append", default=[], metavar="REGISTER",
                        help="registers that must keep their values through the reset, by pattern")
    parser.add_argument("--report")
    arguments = parser.parse_args()

    lines = []

    def say(text):
        print(f"check_reset_writes: {text}", flush=True)
        lines.append(text)

    try:
        cells = read_liberty(arguments.liberty)
        design = Design(arguments.netlist, cells, arguments.clock)
        say(f"{arguments.netlist}: {len(design.registers)} registers, {len(design.gates)} clock gates, "
            f"{len(design.macros)} SRAMs, {len(design.boxes)} boxes")
        if not design.macros:
            raise CheckError("no SRAM found")
        if not arguments.sram:
            raise CheckError("no SRAM to judge was named")
        for pattern in arguments.sram:
            if not any(matches(instance, [pattern]) for instance, _ in design.macros):
                raise CheckError(f"{pattern} matches no SRAM")

        # read the held inputs and registers
        ports = {}
        for item in arguments.constant:
            name, value = item.split("=")
            if name not in design.inputs:
                raise CheckError(f"no input {name}")
            ports[name] = int(value)
        for name in arguments.reset_input:
            if name not in design.inputs:
                raise CheckError(f"no input {name}")
        names = [instance for instance, _, _, _ in design.registers]

        def one(pattern):
            found = [name for name in names if fnmatch.fnmatchcase(name, pattern)]
            if len(found) != 1:
                raise CheckError(f"{pattern} matches {len(found)} registers, not one")
            return found[0]

        held = {one(item.rsplit("=", 1)[0]): int(item.rsplit("=", 1)[1]) for item in arguments.held}
        released = [one(pattern) for pattern in arguments.released]
        kept = [name for name in names if matches(name, arguments.kept)]
        for pattern in arguments.kept:
            if not any(fnmatch.fnmatchcase(name, pattern) for name in names):
                raise CheckError(f"{pattern} matches no register")

        # read the outputs that the clearing reaches late
        late = set()
        if arguments.late:
            if not arguments.level:
                raise CheckError("--late needs --level")
            for line in Path(arguments.late).read_text().splitlines():
                fields = line.split("#")[0].split()
                if not fields:
                    continue
                if len(fields) != 3:
                    raise CheckError(f"cannot read {line!r} in {arguments.late}")
                level, instance, pin = fields
                if level != arguments.level:
                    continue
                if instance not in design.instances:
                    raise CheckError(f"{instance} of {arguments.late} is no instance of the netlist")
                if pin in design.instances[instance]:
                    late.add(design.instances[instance][pin])
        say(f"{len(late)} nets that the clearing reaches after the first edge")

        # read the registers at which those were timed, and those that miss the first edge
        def registers_of(path):
            found = set()
            for line in Path(path).read_text().splitlines():
                fields = line.split("#")[0].split()
                if not fields:
                    continue
                if len(fields) != 2:
                    raise CheckError(f"cannot read {line!r} in {path}")
                if fields[0] == arguments.level:
                    if fields[1] not in design.instances:
                        raise CheckError(f"{fields[1]} of {path} is no instance of the netlist")
                    found.add(fields[1])
            return found

        judged = registers_of(arguments.judged) if arguments.judged else set()
        unsettled = registers_of(arguments.unsettled) if arguments.unsettled else set()
        if late and not arguments.judged:
            raise CheckError("--late needs --judged")
        say(f"{len(judged)} registers timed with those nets unknown, {len(unsettled - judged)} others "
            f"whose data miss the first edge")

        # settle the state after the entry edge
        at_edges = dict(ports)
        at_edges.update({name: 0 for name in arguments.reset_input})
        between = dict(ports)
        start = {name: X for name in names}
        start.update(held)
        start.update({name: 0 for name in released})
        for _ in range(CYCLES):
            values = design.settle(start, at_edges)
            changed = False
            for instance, _, cell, pins in design.registers:
                if instance in held or instance in released:
                    continue
                forced = design.cleared(instance, cell, pins, values)
                if forced is not None and forced != X and start[instance] != forced:
                    start[instance] = forced
                    changed = True
            if not changed:
                break
        say(f"{sum(1 for name in names if start[name] != X)} registers known after the entry edge, the rest unknown")

        # step through the edges of the reset, with the kept registers unknown, at 0 and at 1
        failures, reads, losses = 0, 0, 0
        for trial in ([X] + ([0, 1] if kept else [])):
            state = dict(start)
            state.update({name: trial for name in kept})
            for cycle in range(1, CYCLES + 1):
                if cycle == 1:
                    following = design.step(state, at_edges, late, judged, unsettled)
                else:
                    following = design.step(state, at_edges)
                following.update(held)
                following.update({name: 0 for name in released})
                if trial != X:
                    lost = [name for name in kept if following[name] != trial]
                    if lost:
                        losses += 1
                        say(f"edge {cycle} after the entry: {len(lost)} registers that must keep their value "
                            f"{trial} may not, e.g. {lost[0]}")
                    if following == state:
                        break
                    state = following
                    continue
                shown = dict(following)
                shown.update({name: X for name in released})
                values = design.settle(shown, between)
                for instance, connections in design.macros:
                    for port in sorted({pin[0] for pin in connections if re.fullmatch(r"[AB]_MEN", pin)}):
                        def bit(pin):
                            bits = connections.get(f"{port}_{pin}")
                            if not bits:
                                return 0
                            if len(bits) != 1:
                                raise CheckError(f"{instance}.{port}_{pin} has {len(bits)} bits")
                            return values.get(bits[0], X)
                        write = evaluate((["e", "m", "w", "bm", "bw"], lambda v: (v["e"] & v["bm"] & v["bw"]) |
                                          ((1 - v["e"]) & v["m"] & v["w"])),
                                         {"e": bit("BIST_EN"), "m": bit("MEN"), "w": bit("WEN"),
                                          "bm": bit("BIST_MEN"), "bw": bit("BIST_WEN")})
                        where = f"pins after edge {cycle} after the entry: {instance} port {port}"
                        if write != 0 and not matches(instance, arguments.sram):
                            say(f"{where} may write, not judged")
                        elif write != 0:
                            failures += 1
                            shown_pins = ", ".join(f"{pin}={'x' if bit(pin) == X else bit(pin)}"
                                                   for pin in ("MEN", "WEN", "BIST_EN"))
                            say(f"{where} may write ({shown_pins})")
                        elif bit("MEN") != 0:
                            reads += 1
                            say(f"{where} may read, no write")
                if following == state:
                    say(f"the registers settle after edge {cycle - 1} after the entry")
                    break
                state = following
            else:
                raise CheckError(f"the registers do not settle within {CYCLES} edges")
        say(f"{failures} possible writes and {reads} possible reads of the judged SRAM ports over the edges "
            f"after the entry")
        if kept:
            say(f"{len(kept)} registers that must keep their values, {losses} edges at which some may not")
        if failures or losses:
            say("FAIL")
            status = 1
        else:
            say("PASS")
            status = 0
    except (CheckError, OSError, KeyError, ValueError) as error:
        say(f"FAIL: {error}")
        status = 2
    if arguments.report:
        Path(arguments.report).write_text("\n".join(lines) + "\n")
    return status


if __name__ == "__main__":
    sys.exit(main())
