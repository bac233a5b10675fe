#!/usr/bin/env python3
# Floorplan and scan check of a placed level

import argparse
import os
import re
import sys
from pathlib import Path

REPO = Path(__file__).resolve().parent.parent
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2"
SRAM_LEF = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "lef"

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
ORIENTS = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270",
           "FW": "MXR90", "FE": "MYR90"}
PHYSICAL = re.compile(r"^sg13g2_(fill|decap)_")
PLAIN_FLOPS = re.compile(r"^sg13g2_dfrbp")
SCAN_FLOPS = re.compile(r"^sg13g2_sdfrbp")
BUFFERS = re.compile(r"^sg13g2_(buf|dlygate)\w*")
INVERTERS = re.compile(r"^sg13g2_inv_\w*")
CLOCK_GATES = re.compile(r"^sg13g2_\w*lgcp_\w*")
LOCKUPS = re.compile(r"^sg13g2_dllrq_\w*")
TOLERANCE = 0.01

# Pin sides of each level, by port name
PIN_SIDES = {
    "dtl_corr": [
        (r"^(clk|rst_n|bc_\w+|rd_\w+)(\[\d+\])?$", "north"),
        (r"^lag_in\[\d+\]$", "west"),
        (r"^lag_out\[\d+\]$", "east"),
        (r"^(scan_\w+|test_mode|sweep_rev)(\[\d+\])?$", "south"),
    ],
    "bislig_dtl": [
        (r"^w_\w+(\[\d+\])?$", "west"),
        (r"^e_\w+(\[\d+\])?$", "east"),
        (r"^p\w+(\[\d+\])?$", "north"),
        (r"^(clk|rst_n|scan_\w+|test_mode)(\[\d+\])?$", "south"),
    ],
}

# Placed utilization in percent: cells and macros over the core in the partition, and the
# top's own cells over the rows that its macros and keep-outs leave free
UTILIZATION = {"dtl_corr": (45.0, 62.0), "bislig_dtl": (15.0, 55.0)}

# Highest routing layer of each level
TOP_LAYER = {"dtl_corr": "Metal5", "bislig_dtl": "TopMetal1"}


class Check:
    def __init__(self, legalized=True):
        self.misses = 0
        self.legalized = legalized

    def expect(self, condition, text):
        print(f"  {'ok  ' if condition else 'MISS'} {text}")
        if not condition:
            self.misses += 1

    def expect_legal(self, condition, text):
        # Halos and keep-outs hold only once the placement is legalized
        if condition or self.legalized:
            self.expect(condition, text)
        else:
            print(f"  note {text}, left to legalization")


def module_of(level):
    return re.sub(r"_l\d+$", "", level)


def read_settings(level):
    # A build of another lag count keeps its module's settings and has an outline of its own
    settings = {}
    folders = [module_of(level)] + ([level] if level != module_of(level) else [])
    for path in [path for folder in folders for path in sorted((REPO / "flow" / folder).glob("*.mk"))]:
        for line in path.read_text().splitlines():
            match = re.match(r"export\s+(\w+)\s*\??=\s*(.*)$", line)
            if match:
                settings[match.group(1)] = match.group(2).strip()
    return settings


def read_masters(paths):
    masters = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
                masters[name] = (0.0, 0.0)
            elif name and words[:1] == ["SIZE"]:
                masters[name] = (float(words[1]), float(words[3]))
            elif name and words == ["END", name]:
                name = None
    return masters


def read_def(path):
    text = Path(path).read_text()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    design = {"components": {}, "pins": {}, "blockages": [], "nets": {}}
    die = [int(number) / scale for number in re.search(
        r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    design["die"] = die

    def section(name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        return match.group(1).split(";") if match else []

    for entry in section("COMPONENTS"):
        match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          match.group(3))
        design["components"][match.group(1)] = {
            "master": match.group(2),
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "orient": ORIENTS.get(place.group(4), place.group(4)) if place else None,
        }
    for entry in section("PINS"):
        match = re.search(r"-\s+(\S+)", entry)
        if not match:
            continue
        layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        special = re.search(r"\+\s+USE\s+(POWER|GROUND)", entry)
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", entry)
        design["pins"][match.group(1)] = {
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "supply": bool(special),
            "input": bool(direction) and direction.group(1) == "INPUT",
        }
    for entry in section("BLOCKAGES"):
        if "PLACEMENT" in entry:
            for box in re.finditer(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                   entry):
                design["blockages"].append([int(number) / scale for number in box.groups()])
    for entry in section("NETS"):
        match = re.search(r"-\s+(\S+)(.*)", entry, re.S)
        if match:
            design["nets"][match.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2))
    return design


def box_of(component, masters):
    width, height = masters[component["master"]]
    if component["orient"] in ("R90", "R270", "MXR90", "MYR90"):
        width, height = height, width
    return [component["x"], component["y"], component["x"] + width, component["y"] + height]


def overlap(first, second):
    return (first[0] < second[2] - TOLERANCE and second[0] < first[2] - TOLERANCE and
            first[1] < second[3] - TOLERANCE and second[1] < first[3] - TOLERANCE)


def side_of(pin, die):
    distances = {"west": abs(pin["x"] - die[0]), "east": abs(pin["x"] - die[2]),
                 "south": abs(pin["y"] - die[1]), "north": abs(pin["y"] - die[3])}
    return min(distances, key=distances.get)


def check_common(level, design, masters, settings, check):
    die = design["die"]
    core = [float(number) for number in settings["CORE_AREA"].split()]
    components = design["components"]
    macros = {name: item for name, item in components.items()
              if item["master"] in masters and item["master"].startswith(("RM_", "dtl_"))}
    cells = {name: item for name, item in components.items()
             if name not in macros and not PHYSICAL.match(item["master"])}

    # Placement status
    unplaced = [name for name, item in components.items() if item["status"] == "UNPLACED"]
    check.expect(not unplaced, f"every instance placed ({len(components)} instances, "
                               f"{len(unplaced)} unplaced)")

    # Utilization
    cell_area = sum(masters[item["master"]][0] * masters[item["master"]][1]
                    for item in cells.values())
    macro_area = sum(masters[item["master"]][0] * masters[item["master"]][1]
                     for item in macros.values())
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    boxes = {name: box_of(item, masters) for name, item in macros.items()}
    utilization = 100 * (cell_area + macro_area) / core_area
    figure = "utilization"
    if level == "bislig_dtl":
        keepout = float(settings["PARTITION_KEEPOUT"])
        taken = sum((min(box[2] + keepout, core[2]) - max(box[0] - keepout, core[0])) *
                    (min(box[3] + keepout, core[3]) - max(box[1] - keepout, core[1]))
                    for box in boxes.values())
        utilization = 100 * cell_area / (core_area - taken)
        figure = "own cells over the free rows"
    low, high = UTILIZATION[level]
    check.expect(low <= utilization <= high,
                 f"{figure} {utilization:.1f}% within {low:.0f} to {high:.0f}% "
                 f"(cells {cell_area:.0f} um2, macros {macro_area:.0f} um2, "
                 f"core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um)")

    # Macros inside the core and apart
    outside = [name for name, box in boxes.items()
               if box[0] < core[0] - TOLERANCE or box[1] < core[1] - TOLERANCE or
               box[2] > core[2] + TOLERANCE or box[3] > core[3] + TOLERANCE]
    check.expect(not outside, f"{len(boxes)} macros inside the core" +
                 (f", not {', '.join(outside)}" if outside else ""))
    names = sorted(boxes)
    crossed = [f"{one} and {two}" for index, one in enumerate(names) for two in names[index + 1:]
               if overlap(boxes[one], boxes[two])]
    check.expect(not crossed, "macros apart" + (f", not {crossed[0]}" if crossed else ""))

    # Pin sides and layers
    top_layer = TOP_LAYER[level]
    check.expect(settings.get("MAX_ROUTING_LAYER") == top_layer,
                 f"routing up to {top_layer} (MAX_ROUTING_LAYER = {settings.get('MAX_ROUTING_LAYER')})")
    wrong_side = []
    wrong_layer = []
    unmatched = []
    for name, pin in design["pins"].items():
        if pin["supply"]:
            continue
        if pin["x"] is None:
            wrong_side.append(f"{name} unplaced")
            continue
        expected = next((side for pattern, side in PIN_SIDES[level] if re.match(pattern, name)), None)
        if expected is None:
            unmatched.append(name)
        elif side_of(pin, die) != expected:
            wrong_side.append(f"{name} on the {side_of(pin, die)} edge")
        if pin["layer"] not in LAYERS or LAYERS.index(pin["layer"]) > LAYERS.index(top_layer):
            wrong_layer.append(f"{name} on {pin['layer']}")
    signal_pins = [pin for pin in design["pins"].values() if not pin["supply"]]
    check.expect(not wrong_side and not unmatched,
                 f"{len(signal_pins)} signal pins on their edges" +
                 (f", not {'; '.join((wrong_side + unmatched)[:4])}" if wrong_side or unmatched else ""))
    check.expect(not wrong_layer, f"signal pins at or below {top_layer}" +
                 (f", not {'; '.join(wrong_layer[:4])}" if wrong_layer else ""))
    return core, cells, macros, boxes


def keep_out(cells, masters, box, margins):
    # margins: west, south, east, north
    ring = [box[0] - margins[0], box[1] - margins[1], box[2] + margins[2], box[3] + margins[3]]
    return [name for name, item in cells.items() if overlap(box_of(item, masters), ring)]


def check_partition(design, masters, settings, check, core, cells, macros, boxes):
    halo = float(settings["BANK_HALO"])
    edge = float(settings["BANK_EDGE_HALO"])
    banks = {}
    for name in macros:
        match = re.search(r"bank\D*(\d)", name)
        if match:
            banks[int(match.group(1))] = name
    check.expect(sorted(banks) == [0, 1], f"two bank SRAMs ({len(banks)} found)")
    if sorted(banks) != [0, 1]:
        return
    bank0, bank1 = boxes[banks[0]], boxes[banks[1]]

    # Stack and orientation
    check.expect(macros[banks[1]]["orient"] == "MX" and abs(bank1[1] - core[1]) < TOLERANCE,
                 f"bank 1 in MX on the south edge ({macros[banks[1]]['orient']}, "
                 f"y {bank1[1]:.2f})")
    check.expect(macros[banks[0]]["orient"] == "R0" and bank0[1] > bank1[3],
                 f"bank 0 in R0 above bank 1 ({macros[banks[0]]['orient']})")
    channel = bank0[1] - bank1[3]
    target = float(settings["BANK_CHANNEL"])
    check.expect(abs(channel - target) <= 5.0,
                 f"read-add-write channel {channel:.2f} um (target {target:.0f})")

    # Halos, wider on the pin side
    crowded = keep_out(cells, masters, bank1, [edge, 0.0, edge, halo])
    crowded += keep_out(cells, masters, bank0, [edge, halo, edge, edge])
    check.expect_legal(not crowded, f"no cell within the SRAM halos ({halo:.0f} um on the pin side, "
                                    f"{edge:.0f} um elsewhere)" + (f", not {crowded[0]}" if crowded else ""))

    # Lag order along the array
    centres = {}
    for name, item in cells.items():
        match = re.match(r"^\\?g_group\\?\[(\d+)\\?\]", name)
        if match and "chain" in name:
            centres.setdefault(int(match.group(1)), []).append(item["x"])
    if centres:
        first, last = min(centres), max(centres)
        west = sum(centres[first]) / len(centres[first])
        east = sum(centres[last]) / len(centres[last])
        middle = (core[0] + core[2]) / 2
        check.expect(west < middle < east,
                     f"lag 0 in the west half (x {west:.0f} um), the last lag in the east half "
                     f"(x {east:.0f} um)")


def check_top(design, masters, settings, check, core, cells, macros, boxes):
    keepout = float(settings["PARTITION_KEEPOUT"])
    origins = [float(number) for number in settings["PARTITION_ORIGINS"].split()]
    partitions = sorted(name for name in macros if macros[name]["master"] == "dtl_corr")
    srams = sorted(name for name in macros if macros[name]["master"].startswith("RM_"))
    check.expect(len(partitions) == 4 and len(srams) == 3,
                 f"four partitions and three SRAMs ({len(partitions)} and {len(srams)} found)")

    # Partitions in a row along the south
    misplaced = []
    for index, name in enumerate(partitions):
        box = boxes[name]
        expected = origins[2 * index:2 * index + 2]
        if (macros[name]["orient"] != "R0" or abs(box[0] - expected[0]) > TOLERANCE or
                abs(box[1] - expected[1]) > TOLERANCE):
            misplaced.append(name)
    check.expect(not misplaced, "partitions in R0 at their origins, u_corr0 at the west" +
                 (f", not {', '.join(misplaced)}" if misplaced else ""))
    channels = [boxes[partitions[index + 1]][0] - boxes[partitions[index]][2]
                for index in range(len(partitions) - 1)]
    check.expect(channels and all(39.0 <= channel <= 40.0 for channel in channels),
                 f"channels of {', '.join(f'{channel:.2f}' for channel in channels)} um (39 to 40)")
    if partitions:
        south = boxes[partitions[0]][1] - design["die"][1]
        check.expect(20.0 <= south <= 30.0, f"partitions {south:.2f} um from the south edge")
    margin = max(core[0] - design["die"][0], core[1] - design["die"][1],
                 design["die"][2] - core[2], design["die"][3] - core[3])
    check.expect(margin <= 15.0, f"core margin {margin:.2f} um")

    # Keep-outs around the partitions
    wide = []
    for box in design["blockages"]:
        for name in partitions:
            partition = boxes[name]
            if overlap(box, partition):
                reach = max(partition[0] - box[0], partition[1] - box[1],
                            box[2] - partition[2], box[3] - partition[3])
                if reach > keepout + TOLERANCE:
                    wide.append(f"{name} {reach:.2f} um")
    crowded = [cell for name in partitions
               for cell in keep_out(cells, masters, boxes[name], [keepout] * 4)]
    check.expect_legal(not wide and not crowded,
                       f"keep-outs of at most {keepout:.0f} um, no cell inside" +
                       (f", not {(wide + crowded)[0]}" if wide or crowded else ""))

    # SRAMs on the north edge, pins facing south
    lowered = [name for name in srams
               if macros[name]["orient"] != "R0" or abs(boxes[name][3] - core[3]) > TOLERANCE]
    check.expect(not lowered, "SRAMs in R0 against the north edge" +
                 (f", not {', '.join(lowered)}" if lowered else ""))
    halo = float(settings["TOP_SRAM_HALO"])
    crowded = [cell for name in srams
               for cell in keep_out(cells, masters, boxes[name], [2.0, halo, 2.0, 0.0])]
    check.expect_legal(not crowded, f"no cell within the SRAM halos ({halo:.0f} um on the pin side)" +
                       (f", not {crowded[0]}" if crowded else ""))

    # clk between u_corr1 and u_corr2
    clock = design["pins"].get("clk")
    if clock and len(partitions) == 4:
        check.expect(boxes[partitions[1]][2] < clock["x"] < boxes[partitions[2]][0],
                     f"clk at x {clock['x']:.2f} um in the channel between u_corr1 and u_corr2")


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def check_scan(design, settings, check):
    components = design["components"]
    plain = [name for name, item in components.items() if PLAIN_FLOPS.match(item["master"])]
    scan = {name for name, item in components.items() if SCAN_FLOPS.match(item["master"])}
    check.expect(not plain, f"every flop a scan flop ({len(scan)} scan, {len(plain)} plain)")

    # Pins of each instance, the nets behind buffers and clock gates, and the ports' nets
    pins_of = {}
    port_nets = {}
    for net, pins in design["nets"].items():
        for instance, pin in pins:
            if instance == "PIN":
                port_nets[pin] = net
            else:
                pins_of.setdefault(instance, {})[pin] = net
    input_ports = {net: pin for pin, net in port_nets.items() if design["pins"].get(pin, {}).get("input")}
    behind = {}
    gated = {}
    for name, item in components.items():
        pins = pins_of.get(name, {})
        if BUFFERS.match(item["master"]) and "X" in pins:
            behind[pins["X"]] = (pins.get("A"), False)
        elif INVERTERS.match(item["master"]) and "Y" in pins:
            behind[pins["Y"]] = (pins.get("A"), True)
        elif CLOCK_GATES.match(item["master"]) and "GCLK" in pins:
            gated[pins["GCLK"]] = pins.get("CLK")

    def source(net):
        inverted = False
        seen = set()
        while net in behind and net not in seen:
            seen.add(net)
            net, inverting = behind[net]
            inverted ^= inverting
        return None if inverted else net

    def clock_root(net):
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            if net in input_ports:
                return input_ports[net]
            net = behind[net][0] if net in behind else gated.get(net)
        return None

    enable = [name for name in scan
              if source(pins_of.get(name, {}).get("SCE")) != port_nets.get("scan_en")]
    check.expect(not enable, "every SCE on scan_en" + (f", not {enable[0]}" if enable else ""))

    # Chain elements: scan flops, lockup latches and, at the top, the partitions' own chains
    elements = {}
    for name in scan:
        pins = pins_of.get(name, {})
        elements[name] = (pins.get("SCD"), pins.get("Q"), pins.get("CLK"))
    latches = [name for name, item in components.items() if LOCKUPS.match(item["master"])]
    for name in latches:
        pins = pins_of.get(name, {})
        elements[name] = (pins.get("D"), pins.get("Q"), pins.get("GATE_N"))
    for name, item in components.items():
        if item["master"] == "dtl_corr":
            pins = pins_of.get(name, {})
            for bit in range(4):
                elements[(name, bit)] = (pins.get(f"scan_in[{bit}]"), pins.get(f"scan_out[{bit}]"),
                                         pins.get("clk"))

    # Chains, once stitched
    looped = [name for name in scan if elements[name][0] == elements[name][1]]
    if len(looped) == len(scan):
        print("  note chains not stitched yet, each SCD on its own Q")
        return
    following = {}
    for key, (scan_input, _, _) in elements.items():
        following.setdefault(source(scan_input), []).append(key)
    visited = set()
    chains = {}
    broken = []
    for port in sorted(port_nets, key=natural):
        if not port.startswith("scan_in["):
            continue
        net = port_nets[port]
        members = []
        while len(following.get(net, [])) == 1 and following[net][0] not in visited:
            key = following[net][0]
            visited.add(key)
            members.append(key)
            net = elements[key][1]
        ending = "scan_out" + port[len("scan_in"):]
        if members and source(port_nets.get(ending)) == net:
            chains[int(port[len("scan_in["):-1])] = members
        else:
            broken.append(f"{port} ({len(members)} elements)")
    missing = len(scan) - len([key for key in visited if key in scan])
    inputs = len([port for port in port_nets if port.startswith("scan_in[")])
    check.expect(not broken and missing == 0 and len(chains) == inputs,
                 f"{len(chains)} chains from scan_in to scan_out of the same bit cover every scan flop" +
                 (f", not {', '.join(broken[:3])}" if broken else "") +
                 (f", {missing} flops on no chain" if missing else ""))

    # One clock a chain, the one that the settings give it
    expected = dict((int(index), clock) for clock, index in
                    (entry.split(":") for entry in settings.get("SCAN_CHAINS", "").split()))
    mixed = []
    for index, members in sorted(chains.items()):
        roots = {clock_root(elements[key][2]) for key in members}
        if roots != {expected.get(index, "clk")}:
            mixed.append(f"chain {index} on {', '.join(sorted(str(root) for root in roots))}")
    named = ", ".join(f"{index} on {clock}" for index, clock in sorted(expected.items()))
    check.expect(not mixed, f"each chain on one clock, {named}" +
                 (f", not {'; '.join(mixed[:3])}" if mixed else ""))

    # Lockup latches where a chain changes branch of its clock tree
    stray = [name for name in latches if name not in visited]
    check.expect(not stray, f"{len(latches)} lockup latches" + (", all on chains" if latches else "") +
                 (f", not {stray[0]}" if stray else ""))

    # Synchronizer stages: the second right behind the first, so that no chain ends on a first stage
    plain_names = {key: key.replace("\\", "") for key in elements if isinstance(key, str)}
    order = {}
    for members in chains.values():
        for position, key in enumerate(members):
            order[key] = members[position + 1] if position + 1 < len(members) else None
    split = []
    for prefix in settings.get("SCAN_SYNCHRONIZERS", "").split():
        first = [key for key, name in plain_names.items() if name.startswith(prefix + ".stage[0]")]
        second = [key for key, name in plain_names.items() if name.startswith(prefix + ".stage[1]")]
        if len(first) != 1 or len(second) != 1 or order.get(first[0]) != second[0]:
            split.append(prefix)
    synchronizers = len(settings.get("SCAN_SYNCHRONIZERS", "").split())
    if synchronizers:
        check.expect(not split, f"{synchronizers} synchronizers with the second stage behind the first" +
                     (f", not {', '.join(split)}" if split else ""))


# Spare island: each cell's master, and the input pins that go to a tie
ISLAND = {
    "flop_0": "sg13g2_sdfrbp_1", "flop_1": "sg13g2_sdfrbp_1",
    "nand2_0": "sg13g2_nand2_1", "nand2_1": "sg13g2_nand2_1",
    "nor2_0": "sg13g2_nor2_1", "nor2_1": "sg13g2_nor2_1",
    "inv_0": "sg13g2_inv_1", "inv_1": "sg13g2_inv_1",
    "mux2": "sg13g2_mux2_1", "xor2": "sg13g2_xor2_1",
    "a21oi": "sg13g2_a21oi_1", "o21ai": "sg13g2_o21ai_1", "buf4": "sg13g2_buf_4",
}
TIED = {
    "sg13g2_sdfrbp_1": {"D": "low", "RESET_B": "high"},
    "sg13g2_nand2_1": {"A": "low", "B": "low"}, "sg13g2_nor2_1": {"A": "low", "B": "low"},
    "sg13g2_inv_1": {"A": "low"}, "sg13g2_mux2_1": {"A0": "low", "A1": "low", "S": "low"},
    "sg13g2_xor2_1": {"A": "low", "B": "low"}, "sg13g2_buf_4": {"A": "low"},
    "sg13g2_a21oi_1": {"A1": "low", "A2": "low", "B1": "low"},
    "sg13g2_o21ai_1": {"A1": "low", "A2": "low", "B1": "low"},
}
TIES = {"sg13g2_tielo": ("L_LO", "low"), "sg13g2_tiehi": ("L_HI", "high")}
TIE_LOADS = 8
ISLAND_REACH = 100.0


def check_islands(design, masters, settings, check):
    count = int(settings.get("SPARE_ISLANDS", "0"))
    values = [float(value) for value in settings.get("SPARE_SITES", "").split()]
    check.expect(count > 0 and len(values) == 2 * count,
                 f"{count} spare islands in the outline, {len(values) // 2} sites")
    sites = list(zip(values[0::2], values[1::2]))
    components = design["components"]
    pins_of = {}
    port_nets = {}
    for net, pins in design["nets"].items():
        for instance, pin in pins:
            if instance == "PIN":
                port_nets[pin] = net
            elif instance in components:
                pins_of.setdefault(instance, {})[pin] = net

    # Tie nets and their loads
    tie_nets = {}
    for name, item in components.items():
        if name.startswith("spare_") and item["master"] in TIES:
            pin, level = TIES[item["master"]]
            net = pins_of.get(name, {}).get(pin)
            if net:
                loads = [(instance, other) for instance, other in design["nets"][net]
                         if instance in components and instance != name]
                tie_nets[net] = (level, name, loads)
    heavy = [f"{tie} ({len(loads)})" for level, tie, loads in tie_nets.values() if len(loads) > TIE_LOADS]
    check.expect(tie_nets and not heavy, f"{len(tie_nets)} spare ties, each with at most {TIE_LOADS} loads" +
                 (f", not {', '.join(heavy[:3])}" if heavy else ""))

    # Clock nets behind buffers and inverters only, so that a gated branch does not count
    behind = {}
    for name, item in components.items():
        pins = pins_of.get(name, {})
        if BUFFERS.match(item["master"]) and "X" in pins:
            behind[pins["X"]] = pins.get("A")
        elif INVERTERS.match(item["master"]) and "Y" in pins:
            behind[pins["Y"]] = pins.get("A")

    def free_root(net):
        seen = set()
        while net in behind and net not in seen:
            seen.add(net)
            net = behind[net]
        return next((port for port, port_net in port_nets.items() if port_net == net), None)

    # Each island: its cells, fixed, together and near its site, with tied inputs and a free clock
    problems = []
    clocks = {}
    for index, (site_x, site_y) in enumerate(sites):
        names = {suffix: f"spare_{index}_{suffix}" for suffix in ISLAND}
        ties = [name for name, item in components.items()
                if name.startswith(f"spare_{index}_tie") and item["master"] in TIES]
        wrong = [name for suffix, name in names.items()
                 if name not in components or components[name]["master"] != ISLAND[suffix]]
        if wrong or len(ties) < 4:
            problems.append(f"island {index} lacks {', '.join(wrong[:2]) or 'ties'}")
            continue
        cells = list(names.values()) + ties
        loose = [name for name in cells if components[name]["status"] not in ("FIXED", "COVER")]
        if loose:
            problems.append(f"{loose[0]} is {components[loose[0]]['status']}, not FIXED")
        boxes = [box_of(components[name], masters) for name in cells]
        left, bottom = min(box[0] for box in boxes), min(box[1] for box in boxes)
        right, top = max(box[2] for box in boxes), max(box[3] for box in boxes)
        centre_x, centre_y = (left + right) / 2, (bottom + top) / 2
        if right - left > 60.0 or top - bottom > 2 * 3.78 + TOLERANCE:
            problems.append(f"island {index} spreads over {right - left:.1f} x {top - bottom:.1f} um")
        if abs(centre_x - site_x) + abs(centre_y - site_y) > ISLAND_REACH:
            problems.append(f"island {index} at ({centre_x:.1f}, {centre_y:.1f}), "
                            f"away from its site ({site_x:.1f}, {site_y:.1f})")
        for suffix, name in names.items():
            pins = pins_of.get(name, {})
            for pin, level in TIED[ISLAND[suffix]].items():
                tie = tie_nets.get(pins.get(pin))
                if not tie or tie[0] != level or not tie[1].startswith(f"spare_{index}_"):
                    problems.append(f"{name}/{pin} is not on a tie {level} of its island")
            if suffix.startswith("flop"):
                root = free_root(pins.get("CLK"))
                clocks[root] = clocks.get(root, 0) + 1
                if root != "clk":
                    problems.append(f"{name}/CLK is on {root or 'no port'}, not the free branch of clk")
                if pins.get("SCE") != port_nets.get("scan_en") and free_root(pins.get("SCE")) != "scan_en":
                    problems.append(f"{name}/SCE is not on scan_en")
    stray = [name for name in components if re.match(r"spare_(\d+)_", name)
             and int(re.match(r"spare_(\d+)_", name).group(1)) >= count]
    if stray:
        problems.append(f"{len(stray)} spare cells of no island, such as {stray[0]}")
    spares = len([name for name in components if name.startswith("spare_")])
    check.expect(not problems, f"{spares} spare cells in {count} islands, fixed at their sites, tied, "
                 f"flops on {', '.join(f'{clock} ({number})' for clock, number in clocks.items())}" +
                 (f", not: {'; '.join(problems[:4])}" + (f" (+{len(problems) - 4} more)" if len(problems) > 4 else "")
                  if problems else ""))


def main():
    parser = argparse.ArgumentParser(description="Hold a placed level to its floorplan and scan targets")
    parser.add_argument("level", help="dtl_corr or bislig_dtl, with _lN for a build of N lags")
    parser.add_argument("def_file", help="placed DEF of the level")
    parser.add_argument("--lef", action="append", default=[], help="further LEF with macros")
    parser.add_argument("--global-placement", action="store_true",
                        help="the DEF is not legalized yet, so halos and keep-outs are only noted")
    parser.add_argument("--islands", action="store_true",
                        help="check the spare islands too, on a placed or routed DEF")
    arguments = parser.parse_args()

    kind = module_of(arguments.level)
    if kind not in PIN_SIDES:
        parser.error(f"unknown level {arguments.level}")
    suffix = arguments.level[len(kind):]
    settings = read_settings(arguments.level)
    print(f"check floorplan: {arguments.level} from {arguments.def_file}")
    design = read_def(arguments.def_file)
    lefs = [PLATFORM / "lef" / "sg13g2_stdcell.lef"]
    lefs += sorted({SRAM_LEF / f"{item['master']}.lef" for item in design["components"].values()
                    if (SRAM_LEF / f"{item['master']}.lef").exists()})
    masters = read_masters(lefs + arguments.lef)
    if kind == "bislig_dtl" and "dtl_corr" not in masters:
        block = read_settings("dtl_corr" + suffix)["DIE_AREA"].split()
        masters["dtl_corr"] = (float(block[2]), float(block[3]))
    unknown = sorted({item["master"] for item in design["components"].values()} - set(masters))
    if unknown:
        sys.exit(f"check floorplan: no LEF for {', '.join(unknown)}")

    check = Check(legalized=not arguments.global_placement)
    core, cells, macros, boxes = check_common(kind, design, masters, settings, check)
    if kind == "dtl_corr":
        check_partition(design, masters, settings, check, core, cells, macros, boxes)
    else:
        check_top(design, masters, settings, check, core, cells, macros, boxes)
    check_scan(design, settings, check)
    if arguments.islands:
        check_islands(design, masters, settings, check)

    misses = f"{check.misses} miss" + ("" if check.misses == 1 else "es")
    print(f"check floorplan: {arguments.level} {'PASS' if check.misses == 0 else 'FAIL'} ({misses})")
    sys.exit(1 if check.misses else 0)


if __name__ == "__main__":
    main()
