#!/usr/bin/env python3
# Scan chains of the routed top as DEF

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

# The stitch enters a flop by its scan input and a lockup latch by its data pin, and leaves both by Q.
FLOP_IN = "SCD"
LATCH_IN = "D"
OUT = "Q"


def say(text):
    print(f"scan def: {text}", flush=True)


def fail(text):
    print(f"scan def: FAILED: {text}", flush=True)
    sys.exit(1)


def read_cells(paths):
    """Output pins of each cell, with the input that a buffer or inverter copies."""
    cells = {}
    for path in paths:
        if not Path(path).is_file():
            fail(f"no library {path}")
        cell = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.strip()
            found = re.match(r"cell\s*\(\s*\"?(\w+)\"?\s*\)", words)
            if found:
                cell = cells.setdefault(found.group(1), {"outputs": set(), "copies": {}})
                pin = None
                continue
            found = re.match(r"(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", words)
            if found and cell is not None:
                pin = found.group(2)
                continue
            found = re.match(r"direction\s*:\s*\"?(\w+)", words)
            if found and pin is not None and found.group(1) == "output":
                cell["outputs"].add(pin)
            found = re.match(r"function\s*:\s*\"(!?)\(?(\w+)\)?\"", words)
            if found and pin is not None and found.group(2) not in ("IQ", "IQN", "0", "1"):
                cell["copies"][pin] = (found.group(2), found.group(1) == "!")
    return cells


def read_module(path, name):
    """Ports and instances of one module of a netlist written by the router."""
    if not Path(path).is_file():
        fail(f"no netlist {path}")
    text = Path(path).read_text()
    found = re.search(rf"^module {re.escape(name)} \(.*?^endmodule", text, re.S | re.M)
    if not found:
        fail(f"{path} has no module {name}")
    body = found.group(0)
    ports = {}
    widths = {}
    for direction, msb, lsb, port in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);", body, re.M):
        if msb:
            widths[port] = (int(msb), int(lsb))
            for bit in range(int(msb), int(lsb) - 1, -1):
                ports[f"{port}[{bit}]"] = direction
        else:
            ports[port] = direction
    instances = {}
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s+\((.*?)\);\s*$", re.S | re.M)
    for cell, instance, connections in statement.findall(body):
        if cell in ("module", "input", "output", "wire"):
            continue
        pins = {}
        for pin, value in re.findall(r"\.(\w+)\(((?:\{[^}]*\})|[^()]*)\)", connections):
            nets = [net.strip() for net in value.strip("{} \n").split(",") if net.strip()]
            if len(nets) == 1:
                pins[pin] = nets[0]
            else:
                msb = len(nets) - 1
                for index, net in enumerate(nets):
                    pins[f"{pin}[{msb - index}]"] = net
        instances[instance.lstrip("\\")] = (cell, pins)
    return {"name": name, "ports": ports, "widths": widths, "instances": instances}


def index_loads(module, cells, modules):
    """Input pins on each net, and the driver of each net."""
    loads = defaultdict(list)
    drivers = {}
    for instance, (cell, pins) in module["instances"].items():
        for pin, net in pins.items():
            if cell in modules:
                output = modules[cell]["ports"].get(pin) == "output"
            elif cell in cells:
                output = pin.split("[")[0] in cells[cell]["outputs"] or pin in cells[cell]["outputs"]
            else:
                fail(f"no library holds {cell}")
            if output:
                drivers[net] = (instance, pin)
            else:
                loads[net].append((instance, pin))
    module["loads"] = loads
    module["drivers"] = drivers


def reach(module, cells, net):
    """Pins and output ports that a net reaches through buffers and pairs of inverters.

    A pin behind an odd number of inverters is left out, since it takes the complement.
    """
    found = set()
    waiting = [(net, 0)]
    visited = set()
    while waiting:
        net, inverted = waiting.pop()
        if (net, inverted) in visited:
            continue
        visited.add((net, inverted))
        if module["ports"].get(net) == "output" and not inverted:
            found.add(("port", net))
        for instance, pin in module["loads"].get(net, []):
            cell, pins = module["instances"][instance]
            copies = cells.get(cell, {}).get("copies", {})
            through = [(output, inverting) for output, (source, inverting) in copies.items() if source == pin]
            if through:
                waiting += [(pins[output], inverted ^ inverting) for output, inverting in through if output in pins]
            elif cell in cells and not cells[cell]["outputs"]:
                continue
            elif not inverted:
                found.add((instance, pin))
    return found


def read_stitch(path):
    """Chains of a stitch record, with their lockup latches in place."""
    if not Path(path).is_file():
        fail(f"no stitch record {path}")
    chains = {}
    chain = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        latch = re.match(r"#\s*lockup latch\s+(\S+)", line)
        words = line.split("#", 1)[0].split()
        if latch and chain is not None:
            chain["elements"].append(("latch", latch.group(1)))
        elif not words:
            continue
        elif words[0] == "chain":
            fields = dict(zip(words[2::2], words[3::2]))
            chain = {"clock": fields["clock"], "in": fields["in"], "out": fields["out"], "elements": []}
            chains[fields["in"]] = chain
        elif words[0] == "end":
            chain = None
        elif chain is not None:
            chain["elements"].append(("flop", words[0]))
        else:
            fail(f"{path}:{number}: cannot read '{line}'")
    return chains


def follow(module, cells, start, chain, prefix):
    """Walk a recorded chain from its scan input and confirm every link in the netlist."""
    net = start
    elements = []
    for kind, name in chain["elements"]:
        pin = FLOP_IN if kind == "flop" else LATCH_IN
        if (name, pin) not in reach(module, cells, net):
            fail(f"{prefix}{name} is recorded next on the chain from {chain['in']}, but its {pin} is not "
                 f"reached from {net}")
        elements.append((kind, prefix + name, pin))
        net = module["instances"][name][1].get(OUT)
        if net is None:
            fail(f"{prefix}{name} has no {OUT}")
    return elements, net


def clock_port(module, cells, net, modules, scope):
    """Port and inversions behind a clock net, through buffers, inverters and clock gates."""
    inversions = 0
    for _ in range(200):
        if net in module["ports"]:
            if not scope:
                return net, inversions
            module, instance = scope.pop()
            net = module["instances"][instance][1][net]
            continue
        driver = module["drivers"].get(net)
        if driver is None:
            fail(f"clock net {net} of {module['name']} has no driver")
        instance, pin = driver
        cell, pins = module["instances"][instance]
        copies = cells.get(cell, {}).get("copies", {})
        if pin in copies:
            source, inverted = copies[pin]
            inversions += inverted
            net = pins[source]
        elif "CLK" in pins and "GCLK" in pins:
            net = pins["CLK"]
        else:
            fail(f"clock net {net} comes from {instance} ({cell})")
    fail(f"clock net {net} does not reach a port")


def def_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def main():
    parser = argparse.ArgumentParser(description="Write the scan chains of the routed top as a DEF SCANCHAINS "
                                                 "section and a chain table.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="stitch record of the top")
    parser.add_argument("--partition", required=True)
    parser.add_argument("--partition-netlist", required=True)
    parser.add_argument("--partition-chains", required=True, help="stitch record of the partition")
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--table", required=True)
    args = parser.parse_args()

    cells = read_cells(args.lib)
    say(f"{len(cells)} cells in {len(args.lib)} libraries")
    partition = read_module(args.partition_netlist, args.partition)
    top = read_module(args.netlist, args.top)
    modules = {args.partition: partition}
    index_loads(partition, cells, {})
    index_loads(top, cells, modules)
    say(f"{args.top}: {len(top['instances'])} instances, {args.partition}: {len(partition['instances'])}")
    top_chains = read_stitch(args.chains)
    partition_chains = read_stitch(args.partition_chains)

    # Walk each scan input of the top
    inputs = sorted((port for port in top["ports"] if port.startswith("scan_in[")),
                    key=lambda port: int(port[8:-1]))
    chains = []
    for port in inputs:
        if port in top_chains:
            chain = top_chains[port]
            elements, net = follow(top, cells, port, chain, "")
            flop = next(name for kind, name in chain["elements"] if kind == "flop")
            clock_net = top["instances"][flop][1]["CLK"]
            clock, inversions = clock_port(top, cells, clock_net, modules, [])
        else:
            entries = [end for end in reach(top, cells, port) if end[0] != "port"
                       and top["instances"][end[0]][0] == args.partition]
            if len(entries) != 1:
                fail(f"{port} reaches no partition's scan input and no chain is recorded for it")
            instance, pin = entries[0]
            chain = partition_chains.get(pin)
            if chain is None:
                fail(f"{port} enters {instance} by {pin}, which starts no recorded chain")
            elements, net = follow(partition, cells, pin, chain, f"{instance}/")
            if partition["ports"].get(net) != "output":
                net_end = [end for end in reach(partition, cells, net) if end[0] == "port"]
                if len(net_end) != 1:
                    fail(f"the chain from {port} leaves {instance} by no single port")
                net = net_end[0][1]
            net = top["instances"][instance][1][net]
            flop = next(name for kind, name in chain["elements"] if kind == "flop")
            clock, inversions = clock_port(partition, cells, partition["instances"][flop][1]["CLK"],
                                           modules, [(top, instance)])
        ends = [end[1] for end in reach(top, cells, net) if end[0] == "port" and end[1].startswith("scan_out[")]
        if len(ends) != 1:
            fail(f"the chain from {port} ends at {ends or 'no port'}")
        edge = "falling" if inversions % 2 else "rising"
        chains.append({"name": port[8:-1], "in": port, "out": ends[0], "clock": clock, "edge": edge,
                       "elements": elements})
        flops = sum(kind == "flop" for kind, _, _ in elements)
        say(f"chain {port[8:-1]}: {port} to {ends[0]} on {clock} {edge}, {flops} flops, "
            f"{len(elements) - flops} lockup latches")

    # Write the DEF section
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', f"DESIGN {args.top} ;", "",
             f"SCANCHAINS {len(chains)} ;"]
    for chain in chains:
        lines.append(f"  - chain_{chain['name']}")
        lines.append(f"    + PARTITION {chain['clock']}_{chain['edge']}")
        lines.append(f"    + START PIN {chain['in']}")
        lines.append("    + ORDERED")
        for kind, name, pin in chain["elements"]:
            bits = " ( BITS 0 )" if kind == "latch" else ""
            lines.append(f"      {def_name(name)} ( IN {pin} ) ( OUT {OUT} ){bits}")
        lines.append(f"    + STOP PIN {chain['out']} ;")
    lines += ["END SCANCHAINS", "", "END DESIGN"]
    Path(args.def_path).parent.mkdir(parents=True, exist_ok=True)
    Path(args.def_path).write_text("\n".join(lines) + "\n")

    # Write the chain table
    rows = [["chain", "scan_in", "scan_out", "clock", "edge", "length", "latches"]]
    for chain in chains:
        flops = sum(kind == "flop" for kind, _, _ in chain["elements"])
        rows.append([f"chain_{chain['name']}", chain["in"], chain["out"], chain["clock"], chain["edge"],
                     str(flops), str(len(chain["elements"]) - flops)])
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    Path(args.table).write_text("\n".join("  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip()
                                          for row in rows) + "\n")
    total = sum(len(chain["elements"]) for chain in chains)
    say(f"wrote {args.def_path} and {args.table}: {len(chains)} chains, {total} elements")


if __name__ == "__main__":
    main()
