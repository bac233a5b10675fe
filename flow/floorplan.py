#!/usr/bin/env python3
# Floorplan outlines

import argparse
import math
import os
import re
import sys
import tomllib
from pathlib import Path

FLOW = Path(__file__).resolve().parent
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2"
SRAM = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram"

SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
REPO = FLOW.parent
LIBERTY = PLATFORM / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"

# Spare island: cells and counts
# Every spare input is tied, 26 in all, and no tie takes more than the kit's fanout limit of 8.
ISLAND = {
    "sg13g2_sdfrbp_1": 2,
    "sg13g2_nand2_1": 2,
    "sg13g2_nor2_1": 2,
    "sg13g2_inv_1": 2,
    "sg13g2_mux2_1": 1,
    "sg13g2_xor2_1": 1,
    "sg13g2_a21oi_1": 1,
    "sg13g2_o21ai_1": 1,
    "sg13g2_buf_4": 1,
    "sg13g2_tielo": 3,
    "sg13g2_tiehi": 1,
}

# Share of the top's own cell area given to its islands
TOP_SPARE_SHARE = 0.02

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


def partition_die(cell_area, macro_area, sram):
    target = PARTITION
    core_area = (cell_area + macro_area) / target["utilization"]
    core_width = snap(math.sqrt(core_area / target["aspect"]), SITE_WIDTH)
    core_height = snap(core_area / core_width, ROW_HEIGHT, math.ceil)
    if core_width < sram["width"] + 2 * target["bank_edge_halo"]:
        sys.exit("floorplan: the core is narrower than a bank SRAM")
    return core_width + 2 * target["margin_x"], core_height + 2 * target["margin_y"]


def partition_sites(count, die_width, die_height, sram):
    target = PARTITION
    left = target["margin_x"]
    right = die_width - target["margin_x"]
    bottom = target["margin_y"]
    top = die_height - target["margin_y"]
    middle = (left + right) / 2
    channel_y = bottom + sram["height"] + target["bank_channel"] / 2
    stack_top = bottom + round((sram["height"] + target["bank_channel"]) / ROW_HEIGHT) * ROW_HEIGHT \
        + sram["height"] + target["bank_halo"]

    # Control first: the sweep and readout in the read-add-write channel and on top of the SRAM
    # stack, then the input registers along the north edge
    quarter = (right - left) / 4
    control = [(middle, channel_y), (middle, stack_top + 40), (middle, top - 20),
               (middle - quarter, stack_top + 40), (middle + quarter, stack_top + 40),
               (middle - quarter, channel_y), (middle + quarter, channel_y),
               (middle - quarter, top - 20), (middle + quarter, top - 20)]
    control = control[:min(len(control), max(3, round(count / 4)))][:count]

    # A grid over the lag array for the rest
    grid = count - len(control)
    sites = list(control)
    if grid > 0:
        area_left, area_right = left + 40, right - 40
        area_bottom, area_top = stack_top + 100, top - 80
        columns = max(1, math.ceil(math.sqrt(grid * (area_right - area_left) / (area_top - area_bottom))))
        rows = math.ceil(grid / columns)
        for row in range(rows):
            here = min(columns, grid - row * columns)
            y = area_bottom + (row + 0.5) * (area_top - area_bottom) / rows
            for column in range(here):
                sites.append((area_left + (column + 0.5) * (area_right - area_left) / here, y))
    return sites


def partition(level, netlist):
    target = PARTITION
    masters = read_masters([PLATFORM / "lef" / "sg13g2_stdcell.lef",
                            SRAM / "lef" / "RM_IHPSG13_2P_256x32_c2_bm_bist.lef"])
    counts = count_cells(netlist, masters)
    cell_area, macro_area = areas(counts, masters)
    sram = masters["RM_IHPSG13_2P_256x32_c2_bm_bist"]

    # Fit as many islands as both locked dies allow, the partition's and the top's
    island = island_area()
    partition_limit = die_limit(level)
    top_level = level.replace("dtl_corr", "bislig_dtl")
    top_limit = die_limit(top_level)
    fits = []
    for count in range(0, 201):
        width, height = partition_die(cell_area + count * island, macro_area, sram)
        top_width, top_height = top_die(width, height)
        if width * height <= partition_limit and top_width * top_height <= top_limit:
            fits.append(count)
    if not fits:
        sys.exit(f"floorplan: {level} fits no die within {partition_limit:.0f} um2")
    spares = fits[-1]
    spare_area = spares * island
    die_width, die_height = partition_die(cell_area + spare_area, macro_area, sram)
    top_width, top_height = top_die(die_width, die_height)
    core_area = (die_width - 2 * target["margin_x"]) * (die_height - 2 * target["margin_y"])
    utilization = 100 * (cell_area + spare_area + macro_area) / core_area
    print(f"floorplan: {level} cells {sum(counts.values())}, cell area {cell_area:.0f} um2 "
          f"(flops at scan size), macro area {macro_area:.0f} um2")
    print(f"floorplan: {level} {spares} spare islands of {island:.2f} um2, {spare_area:.0f} um2")
    print(f"floorplan: {level} die {die_width:.2f} x {die_height:.2f} um = {die_width * die_height:.0f} um2 "
          f"(limit {partition_limit:.0f}), utilization {utilization:.1f}%")
    print(f"floorplan: {top_level} die {top_width:.2f} x {top_height:.2f} um = {top_width * top_height:.0f} um2 "
          f"(limit {top_limit:.0f})")

    write_outline(FLOW / level / "outline.mk", f"Outline of {level}", {
        "DIE_AREA": (0.0, 0.0, die_width, die_height),
        "CORE_AREA": (target["margin_x"], target["margin_y"],
                      die_width - target["margin_x"], die_height - target["margin_y"]),
        "FLOORPLAN_CELL_AREA": cell_area,
        "FLOORPLAN_SPARE_AREA": spare_area,
        "FLOORPLAN_MACRO_AREA": macro_area,
        "FLOORPLAN_UTILIZATION": utilization,
        "BANK_CHANNEL": target["bank_channel"],
        "BANK_HALO": target["bank_halo"],
        "BANK_EDGE_HALO": target["bank_edge_halo"],
        "SPARE_ISLANDS": str(spares),
        "SPARE_SITES": [value for site in partition_sites(spares, die_width, die_height, sram)
                        for value in site],
    })


def island_area():
    areas = {}
    name = None
    for line in LIBERTY.read_text().splitlines():
        match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            name = match.group(1)
        match = re.match(r"\s*area\s*:\s*([\d.]+)", line)
        if match and name in ISLAND:
            areas[name] = float(match.group(1))
            name = None
    missing = sorted(set(ISLAND) - set(areas))
    if missing:
        sys.exit(f"floorplan: no area in {LIBERTY.name} for {', '.join(missing)}")
    return sum(areas[cell] * count for cell, count in ISLAND.items())


def die_limit(level):
    path = REPO / "signoff" / f"{level}.limits.toml"
    goals = tomllib.loads(path.read_text()).get("goal", [])
    limits = [goal["max"] for goal in goals if goal.get("figure") == "die_area_um2"]
    if len(limits) != 1:
        sys.exit(f"floorplan: {path.name} has {len(limits)} die area goals")
    return float(limits[0])


def top_die(block_width, block_height):
    target = TOP
    row_width = target["instances"] * block_width + (target["instances"] - 1) * target["channel"]
    side = target["margin_x"] + snap(target["keepout"], SITE_WIDTH, math.floor)
    block_y = target["margin_y"] + target["south_rows"] * ROW_HEIGHT
    die_height = snap(block_y + block_height + target["north_gap"] + target["strip"], ROW_HEIGHT,
                      math.ceil)
    return row_width + 2 * side, die_height


def top_sites(count, die_width, die_height, block_y, block_height, masters):
    target = TOP
    left = target["margin_x"]
    right = die_width - target["margin_x"]
    top = die_height - target["margin_y"]
    strip_bottom = block_y + block_height + target["keepout"]

    # The SRAMs hang from the north edge west to east: two delay SRAMs, then the coefficients
    widths = [masters["RM_IHPSG13_2P_256x32_c2_bm_bist"]["width"]] * 2 + \
        [masters["RM_IHPSG13_1P_256x48_c2_bm_bist"]["width"]]
    heights = [masters["RM_IHPSG13_2P_256x32_c2_bm_bist"]["height"]] * 2 + \
        [masters["RM_IHPSG13_1P_256x48_c2_bm_bist"]["height"]]
    sram_east = left + target["sram_west"] + sum(widths) + (len(widths) - 1) * target["sram_gap"]
    under_srams = top - max(heights) - target["sram_halo"]

    # Half of the islands among the control logic around the APB pins, east of the SRAMs, where
    # the register file, the loops and the readout are placed
    control = count // 2
    apb_centre = (sram_east + right) / 2
    control_left, control_right = sram_east - 400, apb_centre + 300
    sites = []
    columns = max(1, math.ceil(control / 3))
    for index in range(control):
        row, column = divmod(index, columns)
        here = min(columns, control - row * columns)
        x = control_left + (column + 0.5) * (control_right - control_left) / here
        ceiling = top - 20 if x > sram_east + 20 else under_srams - 10
        y = strip_bottom + 15 + row * (ceiling - strip_bottom - 30) / 2
        sites.append((x, y))

    # The rest in two rows under the SRAMs, over the datapath
    rest = count - control
    datapath_left, datapath_right = left + 200, control_left - 40
    for index in range(rest):
        row = index % 2
        column = index // 2
        here = math.ceil(rest / 2) if row == 0 else rest // 2
        x = datapath_left + (column + 0.5) * (datapath_right - datapath_left) / here
        y = strip_bottom + 20 + row * (under_srams - strip_bottom - 60)
        sites.append((x, y))
    return sites


def top(level, partition_level, netlist):
    target = TOP
    block = read_outline(FLOW / partition_level / "outline.mk")
    _, _, block_width, block_height = map(float, block["DIE_AREA"].split())

    # Partitions in a row along the south
    die_width, die_height = top_die(block_width, block_height)
    side = target["margin_x"] + snap(target["keepout"], SITE_WIDTH, math.floor)
    block_y = target["margin_y"] + target["south_rows"] * ROW_HEIGHT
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
    masters = read_masters([PLATFORM / "lef" / "sg13g2_stdcell.lef",
                            SRAM / "lef" / "RM_IHPSG13_2P_256x32_c2_bm_bist.lef",
                            SRAM / "lef" / "RM_IHPSG13_1P_256x48_c2_bm_bist.lef"])
    if netlist:
        masters["dtl_corr"] = {"width": block_width, "height": block_height, "block": True}
        counts = count_cells(netlist, masters)
        cell_area, macro_area = areas(counts, masters)
        core = (die_width - 2 * target["margin_x"]) * (die_height - 2 * target["margin_y"])
        values["FLOORPLAN_CELL_AREA"] = cell_area
        values["FLOORPLAN_MACRO_AREA"] = macro_area
        values["FLOORPLAN_UTILIZATION"] = 100 * (cell_area + macro_area) / core
        print(f"floorplan: {level} cell area {cell_area:.0f} um2, macro area {macro_area:.0f} um2, "
              f"utilization {values['FLOORPLAN_UTILIZATION']:.1f}%")

        # Islands in the strip's rows, from the top's own cell area
        island = island_area()
        spares = int(TOP_SPARE_SHARE * cell_area / island)
        values["FLOORPLAN_SPARE_AREA"] = spares * island
        values["SPARE_ISLANDS"] = str(spares)
        values["SPARE_SITES"] = [value for site in top_sites(spares, die_width, die_height, block_y,
                                                            block_height, masters) for value in site]
        print(f"floorplan: {level} {spares} spare islands of {island:.2f} um2, {spares * island:.0f} um2")
    limit = die_limit(level)
    print(f"floorplan: {level} die {die_width:.2f} x {die_height:.2f} um = {die_width * die_height:.0f} um2 "
          f"(limit {limit:.0f}, {die_width / die_height:.2f}:1)")
    if die_width * die_height > limit:
        sys.exit(f"floorplan: {level} is larger than its locked die")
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
