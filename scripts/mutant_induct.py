#!/usr/bin/env python3
"""Induction on a miter of the RTL and one mutant, strengthened by stated invariants."""

import argparse
import copy
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

REGISTERS = ("$aldff", "$adff", "$dff", "$dlatch")


def run(command, log, cwd=None, limit=None):
    with open(log, "w") as stream:
        try:
            return subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, cwd=cwd, timeout=limit).returncode
        except subprocess.TimeoutExpired:
            return None


def width(value):
    return int(value, 2)


class Miter:
    """Two copies of one flat module that share their inputs."""

    def __init__(self, module):
        self.module = module
        self.cells = {}
        self.nets = {}
        self.next_bit = 1 + max(bit for net in module["netnames"].values() for bit in net["bits"] if isinstance(bit, int))
        self.count = 0

    def new_bits(self, count):
        bits = list(range(self.next_bit, self.next_bit + count))
        self.next_bit += count
        return bits

    def add(self, kind, parameters, ports, name=None):
        self.count += 1
        name = name or f"$miter${self.count}"
        self.cells[name] = {"hide_name": 1, "type": kind, "parameters": parameters, "attributes": {},
                            "port_directions": {port: direction for port, (direction, _) in ports.items()},
                            "connections": {port: bits for port, (_, bits) in ports.items()}}
        return name

    def binary(self, kind, a, b, out_width):
        y = self.new_bits(out_width)
        self.add(kind, {"A_SIGNED": "0", "A_WIDTH": format(len(a), "b"), "B_SIGNED": "0", "B_WIDTH": format(len(b), "b"),
                        "Y_WIDTH": format(out_width, "b")}, {"A": ("input", a), "B": ("input", b), "Y": ("output", y)})
        return y

    def unary(self, kind, a, out_width):
        y = self.new_bits(out_width)
        self.add(kind, {"A_SIGNED": "0", "A_WIDTH": format(len(a), "b"), "Y_WIDTH": format(out_width, "b")},
                 {"A": ("input", a), "Y": ("output", y)})
        return y

    def check(self, kind, condition, label):
        name = self.add(kind, {}, {"A": ("input", condition), "EN": ("input", ["1"])}, name=f"{kind[1:]}_{label}")
        self.cells[name]["hide_name"] = 0


class Signal:
    """A vector of the golden copy, for the conditions of the invariants."""

    def __init__(self, miter, bits):
        self.miter = miter
        self.bits = bits

    def other(self, value):
        if isinstance(value, Signal):
            return value.bits
        return [str((value >> index) & 1) for index in range(len(self.bits))]

    def __and__(self, other):
        return Signal(self.miter, self.miter.binary("$logic_and", self.bits, self.other(other), 1))

    def __or__(self, other):
        return Signal(self.miter, self.miter.binary("$logic_or", self.bits, self.other(other), 1))

    def __invert__(self):
        return Signal(self.miter, self.miter.unary("$logic_not", self.bits, 1))

    def __eq__(self, other):
        return Signal(self.miter, self.miter.binary("$eq", self.bits, self.other(other), 1))

    def __ne__(self, other):
        return Signal(self.miter, self.miter.binary("$ne", self.bits, self.other(other), 1))

    def __lt__(self, other):
        return Signal(self.miter, self.miter.binary("$lt", self.bits, self.other(other), 1))

    def __le__(self, other):
        return Signal(self.miter, self.miter.binary("$le", self.bits, self.other(other), 1))

    def __gt__(self, other):
        return Signal(self.miter, self.miter.binary("$gt", self.bits, self.other(other), 1))

    def __ge__(self, other):
        return Signal(self.miter, self.miter.binary("$ge", self.bits, self.other(other), 1))

    # sums and differences wrap at the width of the wider side
    def __add__(self, other):
        bits = self.other(other)
        return Signal(self.miter, self.miter.binary("$add", self.bits, bits, max(len(self.bits), len(bits))))

    def __sub__(self, other):
        bits = self.other(other)
        return Signal(self.miter, self.miter.binary("$sub", self.bits, bits, max(len(self.bits), len(bits))))

    def __rshift__(self, other):
        return Signal(self.miter, self.miter.binary("$shr", self.bits, self.other(other), len(self.bits)))

    def __getitem__(self, index):
        return Signal(self.miter, [self.bits[index]])

    __rand__ = __and__
    __ror__ = __or__


def mutate(module, change):
    kind, _, name = change.partition(":")
    if kind == "none":
        return
    if name not in module["netnames"]:
        sys.exit(f"induct: no signal {name} in the flat design")
    bits = module["netnames"][name]["bits"]

    # never reset: the register loads its data input at every edge, in reset too
    if kind == "never_reset":
        for cell in module["cells"].values():
            if cell["type"] == "$aldff" and cell["connections"]["Q"] == bits:
                polarity = width(cell["parameters"]["ALOAD_POLARITY"])
                cell["connections"]["ALOAD"] = ["0" if polarity else "1"]
                return
        sys.exit(f"induct: {name} is not the output of one register")

    # stuck at 1: every reader of the signal takes 1
    if kind == "stuck_one":
        stuck = set(bits)
        for cell in module["cells"].values():
            for port, value in cell["connections"].items():
                if cell["port_directions"][port] == "input":
                    cell["connections"][port] = ["1" if bit in stuck else bit for bit in value]
        return
    sys.exit(f"induct: unknown change {change}")


def expand(line, counts):
    lines = [line]
    for name in dict.fromkeys(re.findall(r"\$(\w+)", line)):
        if name not in counts:
            sys.exit(f"induct: no count for ${name} in '{line}'")
        lines = [text.replace(f"${name}", str(value)) for text in lines for value in range(counts[name])]
    return lines


def build_miter(design, top, change, holds, reset, box, pair, pins_only, invariants, properties):
    golden = design["modules"][top]
    mutant = copy.deepcopy(golden)
    mutate(mutant, change)
    miter = Miter(golden)
    offset = miter.next_bit
    miter.next_bit *= 2

    # Hold the test ports at their constants in both copies
    held = {}
    for item in holds:
        name, value = item.split("=")
        for index, bit in enumerate(golden["ports"][name]["bits"]):
            held[bit] = str((int(value) >> index) & 1)
    inputs = {bit for port in golden["ports"].values() if port["direction"] == "input" for bit in port["bits"]}

    # Let the mutant's macro outputs be the golden's where the macros are compared at their pins
    shared = set()
    boxes = [name for name, cell in golden["cells"].items() if cell["type"] == box]
    if pins_only:
        for name in boxes:
            for port, direction in golden["cells"][name]["port_directions"].items():
                if direction == "output":
                    shared.update(bit for bit in golden["cells"][name]["connections"][port] if isinstance(bit, int))

    def gold_bit(bit):
        return held.get(bit, bit)

    def mutant_bit(bit):
        if not isinstance(bit, int):
            return bit
        if bit in held:
            return held[bit]
        return bit if bit in inputs or bit in shared else bit + offset

    # Copy the cells of both designs, the boxes aside
    for name, cell in golden["cells"].items():
        if cell["type"] == box:
            continue
        gold = copy.deepcopy(cell)
        gold["connections"] = {port: [gold_bit(bit) for bit in bits] for port, bits in cell["connections"].items()}
        miter.cells[f"gold.{name}"] = gold
        other = copy.deepcopy(mutant["cells"][name])
        other["connections"] = {port: [mutant_bit(bit) for bit in bits] for port, bits in other["connections"].items()}
        miter.cells[f"mutant.{name}"] = other
    for name, net in golden["netnames"].items():
        miter.nets[f"gold.{name}"] = {"hide_name": 0, "bits": [gold_bit(bit) for bit in net["bits"]], "attributes": {}}
        miter.nets[f"mutant.{name}"] = {"hide_name": 0, "bits": [mutant_bit(bit) for bit in net["bits"]], "attributes": {}}

    def pin(design_bit, cell, port):
        return [design_bit(bit) for bit in cell["connections"][port]]

    def same(a, b, label):
        miter.check("$assert", miter.binary("$eq", a, b, 1), label)

    # Pair the macros: one memory, written from the golden's pins, read by each design
    # A pair with stale words takes the mutant's write port as well, and names its stale bits.
    stale = pair == "sram_stale_pair"
    extra = {}
    constant = {"A_WEN": "0", "A_BIST_EN": "0", "B_BIST_EN": "0", "B_REN": "0"}
    for name in boxes:
        gold, other = golden["cells"][name], mutant["cells"][name]
        for port, value in constant.items():
            if gold["connections"][port] != [value]:
                sys.exit(f"induct: {name}.{port} is not tied to {value}")
        if gold["connections"]["B_BM"] != ["1"] * 32:
            sys.exit(f"induct: {name}.B_BM is not tied to ones")
        read = ("A_MEN", "A_REN", "A_ADDR")
        ports = {"CLK": ("input", pin(gold_bit, gold, "A_CLK")), "B_MEN": ("input", pin(gold_bit, gold, "B_MEN")),
                 "B_WEN": ("input", pin(gold_bit, gold, "B_WEN")), "B_ADDR": ("input", pin(gold_bit, gold, "B_ADDR")),
                 "B_DIN": ("input", pin(gold_bit, gold, "B_DIN")),
                 "GOLD_MEN": ("input", pin(gold_bit, gold, "A_MEN")), "GOLD_REN": ("input", pin(gold_bit, gold, "A_REN")),
                 "GOLD_ADDR": ("input", pin(gold_bit, gold, "A_ADDR")), "GOLD_DOUT": ("output", pin(gold_bit, gold, "A_DOUT"))}
        if not pins_only:
            ports.update({"MUTANT_MEN": ("input", pin(mutant_bit, other, "A_MEN")),
                          "MUTANT_REN": ("input", pin(mutant_bit, other, "A_REN")),
                          "MUTANT_ADDR": ("input", pin(mutant_bit, other, "A_ADDR")),
                          "MUTANT_DOUT": ("output", pin(mutant_bit, other, "A_DOUT"))})
        else:
            ports.update({"MUTANT_MEN": ("input", ["0"]), "MUTANT_REN": ("input", ["0"]),
                          "MUTANT_ADDR": ("input", ["0"] * 8), "MUTANT_DOUT": ("output", miter.new_bits(32))})
        if stale:
            for port in ("B_MEN", "B_WEN", "B_ADDR", "B_DIN"):
                ports[f"MUTANT_{port}"] = ("input", pin(mutant_bit, other, port))
            ports["STALE"] = ("output", miter.new_bits(256))
            extra[f"{name}.stale"] = ports["STALE"][1]
            miter.nets[f"pair.{name}.stale"] = {"hide_name": 0, "bits": ports["STALE"][1], "attributes": {}}
        miter.add(pair, {}, ports, name=f"pair.{name}")

        # Compare the pins that the memory takes from the golden alone
        label = re.sub(r"\W", "_", name)
        for port, direction in gold["port_directions"].items():
            if direction != "input" or port in ("B_ADDR", "B_DIN") or (port in read and not pins_only):
                continue
            if stale and port in ("B_MEN", "B_WEN"):
                continue
            same(pin(gold_bit, gold, port), pin(mutant_bit, other, port), f"{label}_{port}")
        enable = pin(gold_bit, gold, "B_MEN")
        for port in () if stale else ("B_ADDR", "B_DIN"):
            equal = miter.binary("$eq", pin(gold_bit, gold, port), pin(mutant_bit, other, port), 1)
            miter.check("$assert", miter.binary("$logic_or", miter.unary("$logic_not", enable, 1), equal, 1), f"{label}_{port}")

    # State the invariants: these signals must agree only under their condition
    relaxed = {}
    for line in invariants:
        name, _, condition = line.partition(" when ")
        name = name.strip()
        if name not in golden["netnames"]:
            sys.exit(f"induct: no signal {name} for an invariant")
        relaxed[name] = condition

    def net(name):
        if name in extra:
            return Signal(miter, extra[name])
        if name not in golden["netnames"]:
            sys.exit(f"induct: no signal {name} in a condition")
        return Signal(miter, [gold_bit(bit) for bit in golden["netnames"][name]["bits"]])

    def condition(text):
        return eval(re.sub(r"\{([^}]+)\}", lambda match: f"net({match.group(1)!r})", text), {"net": net}).bits

    for name, expression in relaxed.items():
        bits = golden["netnames"][name]["bits"]
        equal = miter.binary("$eq", [gold_bit(bit) for bit in bits], [mutant_bit(bit) for bit in bits], 1)
        miter.check("$assert", miter.binary("$logic_or", miter.unary("$logic_not", condition(expression), 1), equal, 1),
                    "when_" + re.sub(r"\W", "_", name))

    # State the properties of the golden that the invariants rest on
    for number, text in enumerate(properties, 1):
        miter.check("$assert", miter.unary("$reduce_bool", condition(text), 1), f"always_{number}")

    # Refuse a latch that starts free with no invariant, which would fail the first step in both modes
    for name, cell in golden["cells"].items():
        if cell["type"] == "$dlatch" and not any(cell["connections"]["Q"] == golden["netnames"][other]["bits"] for other in relaxed):
            sys.exit(f"induct: latch {name} has no invariant")

    # Start registers without an asynchronous reset alike in both copies
    # Such a register holds an unknown value until its first clock edge, which is the same unknown
    # in the chip whether or not the mutant is in it.
    initial = miter.new_bits(1)
    miter.add("$initstate", {}, {"Y": ("output", initial)})
    for name, cell in golden["cells"].items():
        if cell["type"] != "$dff":
            continue
        bits = cell["connections"]["Q"]
        equal = miter.binary("$eq", [gold_bit(bit) for bit in bits], [mutant_bit(bit) for bit in bits], 1)
        miter.check("$assume", miter.binary("$logic_or", miter.unary("$logic_not", initial, 1), equal, 1),
                    "start_alike_" + re.sub(r"\W", "_", name))

    # Pair every other register and latch, and every output
    paired = 0
    names = {tuple(net["bits"]): name for name, net in golden["netnames"].items() if not net.get("hide_name")}
    for name, cell in golden["cells"].items():
        if cell["type"] not in REGISTERS:
            continue
        bits = cell["connections"]["Q"]
        if any(bits == golden["netnames"][other]["bits"] for other in relaxed):
            continue
        same([gold_bit(bit) for bit in bits], [mutant_bit(bit) for bit in bits], re.sub(r"\W", "_", names.get(tuple(bits), name)))
        paired += 1
    for name, port in golden["ports"].items():
        if port["direction"] == "output":
            same([gold_bit(bit) for bit in port["bits"]], [mutant_bit(bit) for bit in port["bits"]], "out_" + name)

    # Start in reset: the reset input is asserted in the first state
    name, value = reset.split("=")
    asserted = miter.binary("$eq", golden["ports"][name]["bits"], [value], 1)
    miter.check("$assume", miter.binary("$logic_or", miter.unary("$logic_not", initial, 1), asserted, 1), "start_in_reset")

    ports = {port: {"direction": value["direction"], "bits": value["bits"]}
             for port, value in golden["ports"].items() if value["direction"] == "input" and port not in dict(h.split("=") for h in holds)}
    result = {"creator": "mutant_induct", "modules": {"miter": {"attributes": {"top": "00000000000000000000000000000001"},
                                                               "ports": ports, "cells": miter.cells, "netnames": miter.nets}}}
    return result, paired, len(relaxed) + len(properties), len(boxes)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True, help="folder of the run")
    parser.add_argument("--mutate", required=True, help="never_reset:REG, stuck_one:SIGNAL or none")
    parser.add_argument("--expect", choices=["equivalent", "different"], default="equivalent")
    parser.add_argument("--found", help="signal whose assertion, paired or under its condition, a different mutant must fail")
    parser.add_argument("--invariants", action="append", default=[], help="file of lines 'SIGNAL when CONDITION', or 'always CONDITION' of the golden alone")
    parser.add_argument("--let", action="append", default=[], help="constant of the invariants, as NAME=VALUE for $NAME")
    parser.add_argument("--count", action="append", default=[],
                        help="index of the invariants and its count, as NAME=COUNT: a line with $NAME stands for each value from 0")
    parser.add_argument("--box", required=True, help="macro module, paired by the module of --pair")
    parser.add_argument("--box-model", required=True, help="file that declares the macro's pins")
    parser.add_argument("--pair", required=True, help="file of the pair module, sram_pair or sram_stale_pair, named as the file")
    parser.add_argument("--pins", action="store_true", help="compare the macros at all their pins")
    parser.add_argument("--reset", required=True, help="reset input and its active value, as NAME=VALUE")
    parser.add_argument("--hold", action="append", default=[], help="input held at a value, as NAME=VALUE")
    parser.add_argument("--define", action="append", default=[], help="macro of the build, as NAME=VALUE")
    parser.add_argument("--mode", choices=["prove", "bmc"], default="prove")
    parser.add_argument("--depth", type=int, default=4)
    parser.add_argument("--wall", type=int, default=1200)
    parser.add_argument("files", nargs="+", help="RTL sources in order")
    args = parser.parse_args()

    start = time.monotonic()
    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    for old in out.glob("*"):
        if old.is_file():
            old.unlink()
    yosys = os.environ.get("FLATTEN", "yosys")
    prover = os.environ.get("PROVER", "sby")
    print(f"{out.name}: {args.top} {args.mutate}, {args.mode} at depth {args.depth}, expected {args.expect}", flush=True)

    # Flatten the RTL with the macros as boxes
    files = " ".join([f"-D {define}" for define in args.define] + [str(Path(name).resolve()) for name in args.files])
    script = [f"read_verilog -lib {Path(args.box_model).resolve()}", f"read_slang {files}", f"hierarchy -top {args.top}",
              "proc", "flatten", "opt_clean", f"write_json {out / 'flat.json'}"]
    (out / "flat.ys").write_text("\n".join(script) + "\n")
    if run([yosys, "-q", "-s", str(out / "flat.ys")], out / "flat.log"):
        sys.exit(f"induct: flattening failed, see {out / 'flat.log'}")

    # Build the miter with its assertions
    counts = {name: int(count) for name, count in (item.split("=") for item in args.count)}
    constants = dict(item.split("=") for item in args.let)
    invariants = []
    properties = []
    for name in args.invariants:
        for line in Path(name).read_text().splitlines():
            if not line.strip() or line.lstrip().startswith("#"):
                continue
            for key, value in constants.items():
                line = line.replace(f"${key}", value)
            if line.startswith("always "):
                properties += expand(line[len("always "):], counts)
            else:
                invariants += expand(line, counts)
    design = json.loads((out / "flat.json").read_text())
    pair = Path(args.pair).stem
    miter, paired, relaxed, boxes = build_miter(design, args.top, args.mutate, args.hold, args.reset, args.box, pair, args.pins,
                                                invariants, properties)
    (out / "miter.json").write_text(json.dumps(miter))
    print(f"{out.name}: {paired} registers paired, {relaxed} invariants, {boxes} macros paired", flush=True)

    # Run the prover, with reset pulses allowed between clock edges
    engine = "smtbmc yices"
    remaining = max(60, int(args.wall - (time.monotonic() - start)))
    lines = ["[options]", f"mode {args.mode}", f"depth {args.depth}", "multiclock on", f"timeout {remaining}", "", "[engines]", engine, "",
             "[script]", "read_json miter.json", f"read_verilog -formal {Path(args.pair).name}", "hierarchy -top miter", "proc", "flatten",
             "opt_clean", "", "[files]", str(out / "miter.json"), str(Path(args.pair).resolve()), ""]
    (out / "miter.sby").write_text("\n".join(lines))
    print(f"{out.name}: proving, stopped after {remaining} s", flush=True)
    code = run([prover, "-f", "miter.sby"], out / "prove.log", cwd=out, limit=remaining + 60)
    log = (out / "prove.log").read_text(errors="replace")
    status = re.findall(r"DONE \((\w+), rc=(\d+)\)", log)
    # a failed step of the induction is no difference, only a failed base case or BMC is
    failed = [name for step, name in re.findall(r"\] (\S+): .*Assert failed in miter: (\S+)", log) if "induction" not in step]
    verdict = status[-1][0] if status else ("TIMEOUT" if code is None else f"NO STATUS (exit {code})")
    for name in failed[:8]:
        print(f"{out.name}: assertion failed: {name}")
    seconds = time.monotonic() - start
    print(f"{out.name}: {verdict} in {seconds:.0f} s")

    # Only a proof passes an equivalent mutant, and only a failed assertion passes a different one
    wanted = "PASS" if args.expect == "equivalent" else "FAIL"
    passed = verdict == wanted and (args.expect == "equivalent" or failed)
    label = re.sub(r"\W", "_", args.found or "")
    if args.found and not {f"assert_{label}", f"assert_when_{label}"} & set(failed):
        print(f"{out.name}: no failed assertion on {args.found}")
        passed = False
    print(f"{out.name}: {'PASS' if passed else 'FAIL'} (prover {verdict}, expected {wanted})")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
