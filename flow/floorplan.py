#!/usr/bin/env python3
# Floorplan outlines

import argparse
import math
import os
import re
import sys
from pathlib import Path

FLOW = Path(__file__).resolve().parent
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2"
SRAM = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram"

SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78

# Flops are counted at the area of the scan flop that replaces them after the floorplan.
SCAN_TWINS = {
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
}

# Partition targets
PARTITION = {
    "utilization": 0.48,
    "aspect": 1.30,
    "margin_x": 10 * SITE_WIDTH,
    "margin_y": ROW_HEIGHT,
    "bank_channel": 80.0,
    "bank_halo": 5.0,
    "bank_edge_halo": 2.0,
}

# Top targets
TOP = {
    "instances": 4,
    "channel": 83 * SITE_WIDTH,
    "keepout": 5.0,
    "margin_x": 31 * SITE_WIDTH,
    "margin_y": 3 * ROW_HEIGHT,
    "south_rows": 4,
    "north_gap": 55.0,
    "strip": 290.0,
    "sram_west": 400.0,
    "sram_gap": 20.0,
    "sram_halo": 5.0,
}


def snap(value, step, mode=round):
    return mode(round(value / step, 6)) * step


def read_masters(paths):
    masters = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
                masters[name] = {"width": 0.0, "height": 0.0, "block": False}
            elif name and words[:1] == ["SIZE"]:
                masters[name]["width"] = float(words[1])
                masters[name]["height"] = float(words[3])
            elif name and words[:2] == ["CLASS", "BLOCK"]:
                masters[name]["block"] = True
            elif name and words == ["END", name]:
                name = None
    return masters


def count_cells(netlist, masters):
    counts = {}
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")
    for line in Path(netlist).read_text().splitlines():
        match = pattern.match(line)
        if match and match.group(1) in masters:
            counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    return counts


def areas(counts, masters):
    cell_area = 0.0
    macro_area = 0.0
    for name, count in counts.items():
        master = masters[SCAN_TWINS.get(name, name)]
        area = master["width"] * master["height"] * count
        if master["block"]:
            macro_area += area
        else:
            cell_area += area
    return cell_area, macro_area


def read_outline(path):
    values = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"export\s+(\w+)\s*=\s*(.*)$", line)
        if match:
            values[match.group(1)] = match.group(2).strip()
    return values


def write_outline(path, title, values):
    lines = [f"# {title}", "# Written by flow/floorplan.py from the synthesized netlist", ""]
    for name, value in values.items():
        if isinstance(value, float):
            value = f"{value:.2f}"
        elif isinstance(value, (list, tuple)):
            value = " ".join(f"{number:.2f}" for number in value)
        lines.append(f"export {name} = {value}")
    Path(path).write_text("\n".join(lines) + "\n")
    print(f"floorplan: wrote {path}")


def partition(level, netlist):
    target = PARTITION
    masters = read_masters([PLATFORM / "lef" / "sg13g2_stdcell.lef",
                            SRAM / "lef" / "RM_IHPSG13_2P_256x32_c2_bm_bist.lef"])
    counts = count_cells(netlist, masters)
    cell_area, macro_area = areas(counts, masters)
    sram = masters["RM_IHPSG13_2P_256x32_c2_bm_bist"]

    # Size the core from the utilization and aspect
    core_area = (cell_area + macro_area) / target["utilization"]
    core_width = snap(math.sqrt(core_area / target["aspect"]), SITE_WIDTH)
    core_height = snap(core_area / core_width, ROW_HEIGHT, math.ceil)
    if core_width < sram["width"] + 2 * target["bank_edge_halo"]:
        sys.exit("floorplan: the core is narrower than a bank SRAM")
    die_width = core_width + 2 * target["margin_x"]
    die_height = core_height + 2 * target["margin_y"]
    utilization = 100 * (cell_area + macro_area) / (core_width * core_height)
    print(f"floorplan: {level} cells {sum(counts.values())}, cell area {cell_area:.0f} um2 "
          f"(flops at scan size), macro area {macro_area:.0f} um2")
    print(f"floorplan: {level} die {die_width:.2f} x {die_height:.2f} um, "
          f"utilization {utilization:.1f}%")

    write_outline(FLOW / level / "outline.mk", f"Outline of {level}", {
        "DIE_AREA": (0.0, 0.0, die_width, die_height),
        "CORE_AREA": (target["margin_x"], target["margin_y"],
                      die_width - target["margin_x"], die_height - target["margin_y"]),
        "FLOORPLAN_CELL_AREA": cell_area,
        "FLOORPLAN_MACRO_AREA": macro_area,
        "FLOORPLAN_UTILIZATION": utilization,
        "BANK_CHANNEL": target["bank_channel"],
        "BANK_HALO": target["bank_halo"],
        "BANK_EDGE_HALO": target["bank_edge_halo"],
    })


def top(level, partition_level, netlist):
    target = TOP
    block = read_outline(FLOW / partition_level / "outline.mk")
    _, _, block_width, block_height = map(float, block["DIE_AREA"].split())

    # Partitions in a row along the south
    row_width = target["instances"] * block_width + (target["instances"] - 1) * target["channel"]
    side = target["margin_x"] + snap(target["keepout"], SITE_WIDTH, math.floor)
    die_width = row_width + 2 * side
    block_y = target["margin_y"] + target["south_rows"] * ROW_HEIGHT
    die_height = snap(block_y + block_height + target["north_gap"] + target["strip"], ROW_HEIGHT,
                      math.ceil)
    origins = []
    for index in range(target["instances"]):
        origins += [side + index * (block_width + target["channel"]), block_y]

    # The top's own cells, if a netlist is given
    values = {
        "DIE_AREA": (0.0, 0.0, die_width, die_height),
        "CORE_AREA": (target["margin_x"], target["margin_y"],
                      die_width - target["margin_x"], die_height - target["margin_y"]),
        "PARTITION_ORIGINS": origins,
        "PARTITION_KEEPOUT": target["keepout"],
        "STRIP_HEIGHT": target["strip"],
        "TOP_SRAM_WEST": target["sram_west"],
        "TOP_SRAM_GAP": target["sram_gap"],
        "TOP_SRAM_HALO": target["sram_halo"],
    }
    if netlist:
        masters = read_masters([PLATFORM / "lef" / "sg13g2_stdcell.lef",
                                SRAM / "lef" / "RM_IHPSG13_2P_256x32_c2_bm_bist.lef",
                                SRAM / "lef" / "RM_IHPSG13_1P_256x48_c2_bm_bist.lef"])
        masters["dtl_corr"] = {"width": block_width, "height": block_height, "block": True}
        counts = count_cells(netlist, masters)
        cell_area, macro_area = areas(counts, masters)
        core = (die_width - 2 * target["margin_x"]) * (die_height - 2 * target["margin_y"])
        values["FLOORPLAN_CELL_AREA"] = cell_area
        values["FLOORPLAN_MACRO_AREA"] = macro_area
        values["FLOORPLAN_UTILIZATION"] = 100 * (cell_area + macro_area) / core
        print(f"floorplan: {level} cell area {cell_area:.0f} um2, macro area {macro_area:.0f} um2, "
              f"utilization {values['FLOORPLAN_UTILIZATION']:.1f}%")
    print(f"floorplan: {level} die {die_width:.2f} x {die_height:.2f} um "
          f"({die_width / die_height:.2f}:1)")
    write_outline(FLOW / level / "outline.mk", f"Outline of {level}", values)


def main():
    parser = argparse.ArgumentParser(description="Derive the outlines from the synthesized netlists")
    parser.add_argument("level", help="dtl_corr or bislig_dtl, with _lN for a build of N lags")
    parser.add_argument("netlist", nargs="?", help="synthesized netlist of the level")
    arguments = parser.parse_args()
    match = re.fullmatch(r"(dtl_corr|bislig_dtl)(_l\d+)?", arguments.level)
    if not match:
        parser.error(f"unknown level {arguments.level}")
    if match.group(1) == "dtl_corr":
        if not arguments.netlist:
            parser.error("the partition needs its netlist")
        partition(arguments.level, arguments.netlist)
    else:
        top(arguments.level, "dtl_corr" + (match.group(2) or ""), arguments.netlist)


if __name__ == "__main__":
    main()
