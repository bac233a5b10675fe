#!/usr/bin/env python3
# Pin assignment of the partition in its placed contexts

import argparse
import os
import re
import sys
from pathlib import Path

PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2"
SRAM_LEF = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "lef"

ORIENTS = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270",
           "FW": "MXR90", "FE": "MYR90"}
BUFFERS = re.compile(r"^sg13g2_(buf|dlygate)\w*")
INVERTERS = re.compile(r"^sg13g2_inv_\w*")
DIODES = re.compile(r"^sg13g2_antenna\w*")
TIES = {"sg13g2_tielo": "tie low", "sg13g2_tiehi": "tie high"}

# Wiring that is per instance by design, so the far end names the instance's own index (i)
# Each rule takes a name for the table, the pins it covers, the far end as a pattern over i and
# the pin's bit b, and the reason. A far end that the rule does not match stays a difference.
PER_INSTANCE = [
    ("bc_*", r"bc_(sgn|valid|pass|first|bank)", r"g_link\[{i}\]\.u_link\.{pin}\$\w+/Q",
     "each instance has its own transport registers above it"),
    ("rd_en, rd_addr", r"rd_(en|addr)", r"g_link\[{i}\]\.u_link\.{pin}\$\w+/Q",
     "each instance has its own transport registers above it"),
    ("rd_data", r"rd_data", r"g_link\[{i}\]\.u_link\.rd_data_north\[{b}\]\$\w+/D",
     "each instance returns its words to its own transport registers"),
    ("rd_valid", r"rd_valid", r"g_link\[{i}\]\.u_link\.rd_valid_north\$\w+/D",
     "each instance returns its words to its own transport registers"),
    ("scan_in", r"scan_in", r"port scan_in\[{4i+b}\]", "each instance carries its own four chains"),
    ("scan_out", r"scan_out", r"port scan_out\[{4i+b}\]", "each instance carries its own four chains"),
    ("lag_in", r"lag_in", r"u_corr{i-1}\.lag_out\[{b}\]", "the lag chain enters from the west neighbour"),
    ("lag_out", r"lag_out", r"u_corr{i+1}\.lag_in\[{b}\]", "the lag chain leaves to the east neighbour"),
]

# Differences allowed beyond that, by pin and instance
# The sweep strap is checked against the RTL's constant of each instance.
EXCEPTIONS = [
    (r"sweep_rev", None, r"tie (low|high)",
     "strap, the sweep direction of each instance"),
    (r"lag_in", 0, r"u_datapath\.u_interpolator\.\S+/Q",
     "the chain input comes from the interpolator"),
    (r"lag_out", 3, r"unloaded",
     "end of the chain"),
]


def say(text):
    print(f"contexts: {text}", flush=True)


def read_lefs(paths):
    """Pin directions and sizes of every macro in the LEF files."""
    macros = {}
    for path in paths:
        name = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
                macros[name] = {"size": None, "pins": {}, "supply": set()}
            elif name and words[:1] == ["SIZE"]:
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[:1] == ["PIN"]:
                pin = words[1]
                macros[name]["pins"][pin] = "INOUT"
            elif name and pin and words[:1] == ["DIRECTION"]:
                macros[name]["pins"][pin] = words[1]
            elif name and pin and words[:1] == ["USE"] and words[1] in ("POWER", "GROUND"):
                macros[name]["supply"].add(pin)
            elif name and pin and words == ["END", pin]:
                pin = None
            elif name and words == ["END", name]:
                name = None
    return macros


def read_def(path):
    """Components, top pins, net connections and special net connections of a DEF."""
    design = {"components": {}, "pins": {}, "nets": {}, "special": {}}
    section = None
    scale = 1000.0
    header = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                scale = float(words[3])
            if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                section = words[0]
                continue
            if words[0] == "END" and words[1:2] == [section]:
                section = None
                continue
            if section is None:
                continue

            # Connections of a net run from its name up to its first option
            if words[0] == "-":
                header = [] if section in ("NETS", "SPECIALNETS") else None
                name = words[1].replace("\\", "")
                current = name
                if section == "COMPONENTS":
                    place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
                    design["components"][name] = {
                        "master": words[2],
                        "x": int(place.group(2)) / scale if place else None,
                        "y": int(place.group(3)) / scale if place else None,
                        "orient": ORIENTS.get(place.group(4), place.group(4)) if place else None,
                    }
                elif section == "PINS":
                    direction = re.search(r"\+\s+DIRECTION\s+(\w+)", line)
                    design["pins"][name] = direction.group(1) if direction else None
                words = words[2:]
            if header is not None:
                for index, word in enumerate(words):
                    if word.startswith("+") or word == ";":
                        text = " ".join(header + words[:index])
                        ends = [(inst.replace("\\", ""), pin.replace("\\", ""))
                                for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text)]
                        design["nets" if section == "NETS" else "special"][current] = ends
                        header = None
                        break
                else:
                    header += words
    return design


class Netlist:
    def __init__(self, design, macros, partition):
        self.partition = partition
        self.components = design["components"]
        self.pins = design["pins"]
        self.macros = macros
        self.nets = design["nets"]
        self.net_of = {}
        for net, ends in self.nets.items():
            for end in ends:
                self.net_of[end] = net

    def master(self, instance):
        master = self.components[instance]["master"]
        if master not in self.macros:
            sys.exit(f"contexts: no LEF gives the pins of {master} ({instance})")
        return master

    def direction(self, end):
        instance, pin = end
        if instance == "PIN":
            # A top input drives its net, a top output loads it
            return {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(self.pins.get(pin), "INOUT")
        return self.macros[self.master(instance)]["pins"].get(pin, "INOUT")

    def through(self, instance):
        """Input and output pin of a buffer or inverter, and whether it inverts."""
        master = self.master(instance)
        if not (BUFFERS.match(master) or INVERTERS.match(master)):
            return None
        pins = self.macros[master]["pins"]
        inputs = [pin for pin, way in pins.items() if way == "INPUT"]
        outputs = [pin for pin, way in pins.items() if way == "OUTPUT"]
        if len(inputs) != 1 or len(outputs) != 1:
            return None
        return inputs[0], outputs[0], bool(INVERTERS.match(master))

    def name(self, end, inverted):
        instance, pin = end
        if instance == "PIN":
            text = f"port {pin}"
        elif self.master(instance) in TIES:
            text = TIES[self.master(instance)]
            if inverted:
                text = "tie high" if text == "tie low" else "tie low"
                inverted = False
        elif self.master(instance) == self.partition:
            text = f"{instance}.{pin}"
        else:
            text = f"{instance}/{pin}"
        return ("~" if inverted else "") + text

    def driver(self, end, inverted=False, depth=0):
        net = self.net_of.get(end)
        if net is None:
            return ["unconnected"]
        drivers = [other for other in self.nets[net] if other != end and self.direction(other) == "OUTPUT"]
        if len(drivers) != 1:
            return [f"{len(drivers)} drivers on {net}"]
        source = drivers[0]
        cell = None if source[0] == "PIN" else self.through(source[0])
        if cell and depth < 64:
            return self.driver((source[0], cell[0]), inverted ^ cell[2], depth + 1)
        return [self.name(source, inverted)]

    def loads(self, end, inverted=False, depth=0):
        net = self.net_of.get(end)
        if net is None:
            return ["unconnected"]
        found = []
        for other in self.nets[net]:
            if other == end or self.direction(other) == "OUTPUT":
                continue
            if other[0] != "PIN" and DIODES.match(self.master(other[0])):
                continue
            cell = None if other[0] == "PIN" else self.through(other[0])
            if cell and depth < 64:
                found += self.loads((other[0], cell[1]), inverted ^ cell[2], depth + 1)
            else:
                found.append(self.name(other, inverted))
        return sorted(found) or ["unloaded"]


def split_pin(pin):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
    return (match.group(1), int(match.group(2))) if match else (pin, None)


def rule_pattern(pattern, pin, index):
    base, bit = split_pin(pin)
    text = pattern.replace("{pin}", re.escape(pin))
    for key, value in (("{i}", index), ("{i-1}", index - 1), ("{i+1}", index + 1),
                       ("{b}", bit), ("{4i+b}", 4 * index + (bit or 0))):
        text = text.replace(key, str(value))
    return text


def read_straps(path):
    """Constant of sweep_rev for each instance of the partition in the RTL."""
    straps = {}
    text = Path(path).read_text()
    for match in re.finditer(r"dtl_corr\s+(u_corr\d+)\s*\((.*?)\);", text, re.S):
        value = re.search(r"\.sweep_rev\s*\(\s*1'b([01])\s*\)", match.group(2))
        if value:
            straps[match.group(1)] = "tie high" if value.group(1) == "1" else "tie low"
    return straps


def short(ends):
    text = re.sub(r"\$\w+", "", ends[0])
    return text if len(ends) == 1 else f"{text} +{len(ends) - 1}"


def main():
    parser = argparse.ArgumentParser(description="Check that the partition's pins are wired alike in every placed context.")
    parser.add_argument("def_file", nargs="?", default="build/bislig_dtl/final.def")
    parser.add_argument("--lef", default="build/dtl_corr/views/dtl_corr.lef")
    parser.add_argument("--partition", default="dtl_corr")
    parser.add_argument("--rtl", default="rtl/bislig_dtl.sv")
    parser.add_argument("--cell-lef", nargs="*", default=[
        str(PLATFORM / "lef" / "sg13g2_stdcell.lef"), *map(str, sorted(SRAM_LEF.glob("*.lef")))])
    args = parser.parse_args()

    # Read the views
    for path in [args.def_file, args.lef, args.rtl, *args.cell_lef]:
        if not Path(path).is_file():
            sys.exit(f"contexts: FAIL: {path} not found")
    say(f"reading {args.def_file}")
    design = read_def(args.def_file)
    macros = read_lefs(args.cell_lef)
    partition = read_lefs([args.lef])
    if args.partition not in partition:
        sys.exit(f"contexts: FAIL: {args.lef} holds no macro {args.partition}")
    macros.update(partition)
    netlist = Netlist(design, macros, args.partition)
    abstract = partition[args.partition]
    signal_pins = sorted(pin for pin in abstract["pins"] if pin not in abstract["supply"])
    say(f"{args.partition} in {args.lef}: {abstract['size'][0]:.2f} x {abstract['size'][1]:.2f} um, "
        f"{len(signal_pins)} signal pins, supply {', '.join(sorted(abstract['supply']))}")
    failures = []

    # Check the instances' master, orientation and height
    instances = sorted((name for name, item in design["components"].items() if item["master"] == args.partition),
                       key=lambda name: int(re.sub(r"\D", "", name) or 0))
    say(f"{len(instances)} instances: " + ", ".join(
        f"{name} at ({design['components'][name]['x']:.2f}, {design['components'][name]['y']:.2f}) "
        f"{design['components'][name]['orient']}" for name in instances))
    if instances != [f"u_corr{index}" for index in range(4)]:
        failures.append(f"instances of {args.partition} are {instances}, not u_corr0 to u_corr3")
    places = [design["components"][name] for name in instances]
    if len({place["orient"] for place in places}) > 1:
        failures.append("the instances differ in orientation")
    if len({place["y"] for place in places}) > 1:
        failures.append("the instances stand at different heights")
    if [place["x"] for place in places] != sorted(place["x"] for place in places):
        failures.append("the instances are not in index order from west to east")

    # Check the supply pins on the top's special nets
    for pin in sorted(abstract["supply"]):
        ends = design["special"].get(pin, [])
        for name in instances:
            if (name, pin) not in ends and ("*", pin) not in ends:
                failures.append(f"{name}.{pin} is not on the special net {pin}")

    # Trace every signal pin of every instance
    far = {}
    for pin in signal_pins:
        way = abstract["pins"][pin]
        for index, name in enumerate(instances):
            end = (name, pin)
            ends = netlist.driver(end) if way == "INPUT" else netlist.loads(end)
            far[pin, index] = ends
            if ends[0] in ("unconnected", "unloaded") and not any(
                    re.fullmatch(pattern, split_pin(pin)[0]) and where == index and re.fullmatch(expect, ends[0])
                    for pattern, where, expect, _ in EXCEPTIONS):
                failures.append(f"{name}.{pin} is {ends[0]}")
    on_nets = sum(1 for ends in far.values() if ends[0] != "unconnected")
    unloaded = sum(1 for ends in far.values() if ends[0] == "unloaded")
    say(f"{on_nets} of {len(far)} pins are on a net of the top, {unloaded} of them unloaded")

    # Check the straps against the RTL
    straps = read_straps(args.rtl)
    for index, name in enumerate(instances):
        if "sweep_rev" in signal_pins and far["sweep_rev", index] != [straps.get(name)]:
            failures.append(f"{name}.sweep_rev reaches {', '.join(far['sweep_rev', index])}, "
                            f"the RTL gives {straps.get(name, 'no constant')}")

    # Compare the four contexts pin by pin
    rows = {}
    shared = []
    for pin in signal_pins:
        base, _ = split_pin(pin)
        raw = [far[pin, index] for index in range(len(instances))]
        if all(ends == raw[0] for ends in raw):
            shared.append(pin)
            continue
        rule = next((item for item in PER_INSTANCE if re.fullmatch(item[1], base)), None)
        common = max(raw, key=raw.count)
        reasons = []
        for index, ends in enumerate(raw):
            exception = next((item for item in EXCEPTIONS if re.fullmatch(item[0], base)
                              and item[1] in (None, index)), None)
            if exception:
                good = len(ends) == 1 and re.fullmatch(exception[2], ends[0])
                if base == "sweep_rev":
                    good = good and ends == [straps.get(instances[index])]
                reasons.append(exception[3] if good else None)
                if not good and base != "sweep_rev":
                    failures.append(f"{instances[index]}.{pin} reaches {', '.join(ends)}")
            elif rule and len(ends) == 1 and re.fullmatch(rule_pattern(rule[2], pin, index), ends[0]):
                reasons.append(rule[3])
            elif not rule and ends == common and raw.count(common) > 1:
                continue
            else:
                reasons.append(None)
                if ends != ["unconnected"]:
                    failures.append(f"{instances[index]}.{pin} reaches {', '.join(ends)}")
        # Show the first pin of the group, or its first pin outside the allowed
        row = rows.setdefault(rule[0] if rule else base, {"pins": [], "shown": None, "ends": [], "reasons": []})
        row["pins"].append(pin)
        if row["shown"] is None or (None in reasons and None not in row["reasons"]):
            row["shown"] = pin
            row["ends"] = [short(ends) for ends in raw]
        for reason in reasons:
            if reason not in row["reasons"]:
                row["reasons"].append(reason)

    # Print the differences
    say("the same in every instance:")
    for pin in shared:
        print(f"  {pin:10}  {short(far[pin, 0])}")
    say("differences between the instances, with the far ends of one pin of each group")
    table = [["pins", "shown", *instances, "verdict"]]
    for name, row in rows.items():
        label = f"{name} ({len(row['pins'])})" if len(row["pins"]) > 1 else row["pins"][0]
        verdict = "NOT ALLOWED" if None in row["reasons"] else "allowed: " + "; ".join(row["reasons"])
        table.append([label, row["shown"], *row["ends"], verdict])
    widths = [max(len(line[column]) for line in table) for column in range(len(table[0]) - 1)]
    for line in table:
        print("  " + "  ".join(cell.ljust(width) for cell, width in zip(line, widths)) + "  " + line[-1])

    for failure in failures:
        say(f"FAIL: {failure}")
    if failures:
        count = len(failures)
        say(f"FAILED, {count} {'finding' if count == 1 else 'findings'} outside the allowed differences")
        sys.exit(1)
    say(f"PASS, {len(signal_pins)} pins alike in {len(instances)} contexts apart from the allowed differences")


if __name__ == "__main__":
    main()
