#!/usr/bin/env python3
# Trial wrapper of two blocks

import argparse
import re
import sys
from pathlib import Path

COPIES = ("pol0", "pol1")
BLOCK = "bislig_dtl"
WRAPPER = "bislig_pair"


def say(text):
    print(f"trial-wrapper: {text}", flush=True)


def fail(text):
    print(f"trial-wrapper: FAIL: {text}", flush=True)
    sys.exit(1)


def read_pins(lef):
    """Signal pins of the block's abstract, as name, direction and width"""
    text = Path(lef).read_text()
    macro = re.search(rf"^MACRO {BLOCK}\b(.*?)^END {BLOCK}\b", text, re.S | re.M)
    if not macro:
        fail(f"{lef} has no macro {BLOCK}")
    buses = {}
    for name, body in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", macro.group(1), re.S | re.M):
        use = re.search(r"USE (\w+)", body)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        direction = re.search(r"DIRECTION (\w+)", body)
        if not direction:
            fail(f"pin {name} of {lef} has no direction")
        base, _, index = name.partition("[")
        entry = buses.setdefault(base, [direction.group(1).lower(), set()])
        if entry[0] != direction.group(1).lower():
            fail(f"bus {base} of {lef} mixes directions")
        if index:
            entry[1].add(int(index.rstrip("]")))
    pins = []
    for base, (direction, bits) in sorted(buses.items()):
        if bits and bits != set(range(max(bits) + 1)):
            fail(f"bus {base} of {lef} has gaps")
        pins.append((base, direction, max(bits) + 1 if bits else 0))
    return pins


def write_netlist(args):
    pins = read_pins(args.lef)
    lines = [f"module {WRAPPER} ("]
    ports = [f"{copy}_{name}" for copy in COPIES for name, _, _ in pins]
    lines.append("  " + ",\n  ".join(ports))
    lines.append(");")
    for copy in COPIES:
        for name, direction, width in pins:
            bits = f" [{width - 1}:0]" if width else ""
            lines.append(f"  {direction}{bits} {copy}_{name};")
    for copy in COPIES:
        connections = ",\n    ".join(f".{name}({copy}_{name})" for name, _, _ in pins)
        lines.append(f"  {BLOCK} u_{copy} (\n    {connections}\n  );")
    lines.append("endmodule")
    Path(args.out).write_text("\n".join(lines) + "\n")
    bits = sum(max(width, 1) for _, _, width in pins)
    say(f"wrote {args.out}: {len(COPIES)} copies of {BLOCK}, {bits} signal pins each, {bits * len(COPIES)} ports")


def read_pin_shapes(lef):
    """Every pin rectangle of the block's abstract, as name, layer and box in microns"""
    text = Path(lef).read_text()
    shapes = []
    for name, body in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", text, re.S | re.M):
        layer = None
        for line in body.splitlines():
            match = re.match(r"\s*LAYER (\S+)", line)
            if match:
                layer = match.group(1)
            match = re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", line)
            if match:
                shapes.append((name, layer, tuple(float(value) for value in match.groups())))
    return shapes


def read_layer_map(path):
    """GDS layer and datatype of each routing layer's drawn metal"""
    layers = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) == 4 and "NET" in fields[1].split(","):
            layers[fields[0]] = (int(fields[2]), int(fields[3]))
    return layers


def check_pins(layout, block, shapes, layers):
    """Every pin of the abstract must be drawn metal in the block's GDS"""
    import klayout.db as db

    bad = []
    for name, layer, box in shapes:
        number, datatype = layers[layer]
        index = layout.find_layer(number, datatype)
        wanted = db.Region(db.DBox(*box).to_itype(layout.dbu))
        drawn = db.Region(block.begin_shapes_rec_touching(index, db.DBox(*box))) if index is not None else db.Region()
        if not (wanted - drawn).is_empty():
            bad.append(f"{name} on {layer} at {box}")
    return bad


def write_gds(args):
    import klayout.db as db

    # Read the routed wrapper with the kit's layer map
    tech = db.Technology()
    tech.load(str(args.lyt))
    options = tech.load_layout_options
    options.lefdef_config.map_file = str(args.map)
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.lef_files = [str(Path(lef).resolve()) for lef in args.lef]
    layout = db.Layout()
    layout.read(str(args.def_file), options)
    top = layout.cell(WRAPPER)
    if top is None:
        fail(f"{args.def_file} holds no cell {WRAPPER}")
    say(f"read {args.def_file}: {layout.cells()} cells")

    # Replace the abstract with the hand-off layout
    # The hand-off tree is copied under the abstract's cell, so that its own cells get names
    # of their own where they clash with the wrapper's via cells.
    block = layout.cell(BLOCK)
    if block is None:
        fail(f"{args.def_file} places no {BLOCK}")
    block.clear()
    handoff = db.Layout()
    handoff.read(str(args.gds))
    tops = [cell.name for cell in handoff.top_cells()]
    if tops != [BLOCK]:
        fail(f"{args.gds} has the top cells {tops}, not {BLOCK} alone")
    block.copy_tree(handoff.cell(BLOCK))

    # Check the abstract's pins against the hand-off layout
    shapes = read_pin_shapes(args.lef[-1])
    bad = check_pins(layout, block, shapes, read_layer_map(args.map))
    for text in bad[:10]:
        say(f"pin of the abstract not drawn in the GDS: {text}")
    if bad:
        fail(f"{len(bad)} of {len(shapes)} pin shapes of {args.lef[-1]} are not drawn in {args.gds}")
    say(f"all {len(shapes)} pin shapes of the abstract are drawn in the hand-off GDS")
    copies = sum(1 for instance in top.each_inst() if instance.cell.name == BLOCK)
    if copies != len(COPIES):
        fail(f"{WRAPPER} places {BLOCK} {copies} times, not {len(COPIES)}")

    # Keep the wrapper's tree alone
    orphans = [cell.name for cell in layout.top_cells() if cell.name != WRAPPER]
    for name in orphans:
        layout.delete_cell(layout.cell(name).cell_index())
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [WRAPPER]:
        fail(f"merged layout has the top cells {tops}")
    layout.write(str(args.out))
    box = top.dbbox()
    say(f"wrote {args.out}: {box.width():.2f} x {box.height():.2f} um, {copies} copies of {BLOCK}, "
        f"{layout.cells()} cells")


def sdc_commands(path):
    """Commands of a written SDC file, with continued lines joined"""
    commands = []
    pending = ""
    for line in Path(path).read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        if line.endswith("\\"):
            pending += line[:-1] + " "
            continue
        commands.append(pending + line)
        pending = ""
    if pending:
        fail(f"{path} ends inside a command")
    return commands


def write_sdc(args):
    commands = sdc_commands(args.sdc)
    clocks = set()
    for command in commands:
        match = re.match(r"create_clock -name (\S+) ", command)
        if match:
            clocks.add(match.group(1))
    if not clocks:
        fail(f"{args.sdc} creates no clock")

    # Rename every port and clock for each copy
    # Budgets must name ports and clocks alone, since the block is a Liberty cell here.
    faults = []
    shared = []
    copied = {copy: [] for copy in COPIES}
    for command in commands:
        name = command.split()[0]
        if name == "current_design":
            continue
        if name == "set_timing_derate":
            shared.append(command)
            continue
        internal = re.findall(r"get_(?:pins|cells|nets) \{([^}]*)\}", command)
        if internal:
            faults.append((command, internal))
            continue
        for copy in COPIES:
            text = re.sub(r"(get_ports|get_clocks) \{([^}]*)\}",
                          lambda match: f"{match.group(1)} {{{copy}_{match.group(2)}}}", command)
            text = re.sub(r"create_clock -name (\S+)", lambda match: f"create_clock -name {copy}_{match.group(1)}", text)
            text = re.sub(r"^(set_clock_uncertainty .*) (\S+)$",
                          lambda match: f"{match.group(1)} {copy}_{match.group(2)}"
                          if match.group(2) in clocks else match.group(0), text)
            copied[copy].append(text)

    # Report every budget that names an object inside the block
    if faults:
        pins = sorted({pin for _, names in faults for pin in names})
        for pin in pins:
            say(f"{args.sdc} names {pin}, which the Liberty view does not have")
        fail(f"{len(faults)} commands of {args.sdc} name objects inside the block")

    lines = [f"# {WRAPPER}, from {Path(args.sdc).name}", f"current_design {WRAPPER}"]
    for copy in COPIES:
        lines += copied[copy]
    lines += shared
    Path(args.out).write_text("\n".join(lines) + "\n")
    say(f"wrote {args.out}: {len(commands)} commands of {Path(args.sdc).name} for {len(COPIES)} copies")


# Port groups, in the order of the integration notes
GROUPS = [
    ("w_*", lambda port: port.startswith("w_")),
    ("e_*", lambda port: port.startswith("e_")),
    ("APB inputs", lambda port: port.split("[")[0] in
     {"psel", "penable", "pwrite", "paddr", "pprot", "pstrb", "pwdata"}),
    ("APB outputs", lambda port: port.split("[")[0] in {"prdata", "pready", "pslverr"}),
    ("scan_en, test_mode, scan_in", lambda port: port.split("[")[0] in {"scan_en", "test_mode", "scan_in"}),
    ("scan_out", lambda port: port.startswith("scan_out")),
    ("rst_n, presetn", lambda port: port in {"rst_n", "presetn"}),
]


def read_ports(path, prefix=""):
    ports = {}
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t") != ["port", "direction", "setup_ns", "hold_ns"]:
        fail(f"{path} is not a port slack table")
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 4:
            fail(f"{path}: unparsed line '{line}'")
        if fields[0].startswith(prefix):
            ports[fields[0][len(prefix):]] = tuple(float(value) if value else None for value in fields[2:])
    return ports


def span(rows, column):
    low = min(rows, key=lambda row: row[column])
    high = max(rows, key=lambda row: row[column])
    return (f"{low[column] * 1000:+.1f} ({low[0]}_{low[1]}) to "
            f"{high[column] * 1000:+.1f} ps ({high[0]}_{high[1]})")


def compare_ports(args):
    block = read_ports(args.block)
    rows = []
    outside = []
    untimed = set()
    for copy in COPIES:
        view = read_ports(args.view, copy + "_")
        wrapper = read_ports(args.wrapper, copy + "_")
        for table, path in ((view, args.view), (wrapper, args.wrapper)):
            if set(table) != set(block):
                fail(f"ports of {copy} in {path} differ from {args.block}: {sorted(set(block) ^ set(table))[:5]}")
        for port in sorted(block):
            for side, index in (("setup", 0), ("hold", 1)):
                slacks = (block[port][index], view[port][index], wrapper[port][index])
                if all(slack is None for slack in slacks):
                    untimed.add(f"{port} {side}")
                    continue
                if any(slack is None for slack in slacks):
                    fail(f"{copy}_{port} is timed for {side} in some tables only: block, view, wrapper = {slacks}")
                own, seen, wired = slacks
                row = (copy, port, side, own, seen, wired, seen - own, wired - own)
                (outside if port in args.outside else rows).append(row)
    if not rows:
        fail(f"no timed port in {args.block}")

    # Write every port, with the rows outside the views marked
    with open(args.out, "w") as table:
        table.write("copy\tport\tside\tblock_ns\tview_ns\twrapper_ns\tview_less_block_ps\twrapper_less_block_ps\trow\n")
        for kind, group in (("compared", rows), ("outside the views", outside)):
            for copy, port, side, own, seen, wired, gain, loss in group:
                table.write(f"{copy}\t{port}\t{side}\t{own:.4f}\t{seen:.4f}\t{wired:.4f}\t"
                            f"{gain * 1000:+.1f}\t{loss * 1000:+.1f}\t{kind}\n")

    # Report each group at the budgets' loads and with the wires
    say(f"{args.label}: {len(rows)} port slacks compared, {len(outside)} outside the views, "
        f"untimed in every table: {', '.join(sorted(untimed)) or 'none'}")
    for name, member in GROUPS:
        for side in ("setup", "hold"):
            group = [row for row in rows if member(row[1]) and row[2] == side]
            if group:
                least = min(group, key=lambda row: row[5])
                say(f"{args.label}: {name} {side}: view less block {span(group, 6)}; "
                    f"wrapper less block {span(group, 7)}; least wrapper slack {least[5]:+.4f} ns ({least[0]}_{least[1]})")
    for copy, port, side, own, seen, wired, _, _ in outside:
        say(f"{args.label}: {copy}_{port} {side} is outside the views: block {own:+.4f} ns, "
            f"view {seen:+.4f} ns, wrapper {wired:+.4f} ns")

    # Judge the views against the flat block at the same load
    # The wrapper's wires only add delay, so a loss at a port is expected. A view that promises
    # more slack than the flat block under the same constraints is a fault at any corner.
    optimistic = [row for row in rows if row[6] * 1000 > args.limit_ps]
    for copy, port, side, own, seen, _, gain, _ in sorted(optimistic, key=lambda row: -row[6])[:10]:
        say(f"{args.label}: view optimistic at {copy}_{port} {side}: {gain * 1000:+.1f} ps "
            f"(block {own:+.4f} ns, view {seen:+.4f} ns)")

    # Judge the wrapper on the side that the budgets hold exactly at this corner
    negative = [row for row in rows if row[5] < 0 and row[2] in args.judge]
    for copy, port, side, _, _, wired, _, _ in sorted(negative, key=lambda row: row[5])[:10]:
        say(f"{args.label}: negative wrapper slack at {copy}_{port} {side}: {wired:+.4f} ns")
    if optimistic or negative:
        fail(f"{args.label}: {len(optimistic)} port slacks of the views more than {args.limit_ps:g} ps above "
             f"the flat block's, {len(negative)} negative {'/'.join(args.judge)} slacks of the wrapper")
    say(f"{args.label}: no view above the flat block by more than {args.limit_ps:g} ps, "
        f"every {'/'.join(args.judge)} slack of the wrapper positive")


def check_drc(args):
    import xml.etree.ElementTree as tree

    # Every deck must have run to its end
    # The kit's runner merges the decks' reports into one and deletes the others, so each
    # deck's log is read for its closing line instead.
    folder = Path(args.folder)
    logs = sorted(path for path in folder.glob("*.log") if not path.name.startswith("drc_run_"))
    if not logs:
        fail(f"{folder} holds no DRC log")
    unfinished = [log.name for log in logs if not re.search(r"completed in [0-9.]+ seconds", log.read_text())]
    if unfinished:
        fail(f"DRC decks that did not finish: {', '.join(unfinished)}")
    merged = sorted(folder.glob("*_full.lyrdb"))
    reports = merged or sorted(folder.glob("*.lyrdb"))
    if not reports:
        fail(f"{folder} holds no DRC report")

    # Count the markers of every rule, apart from those that the trial does not judge
    # Markers inside a kit macro's own cell are listed and not counted, because sign-off also
    # takes the kit's macros as black boxes. So are the rules given as uncounted, with the reason
    # that the make file gives for them.
    counts = {}
    uncounted = {}
    for report in reports:
        root = tree.parse(report).getroot()
        for category in root.find("categories").iter("category"):
            counts.setdefault(category.findtext("name").strip("'"), 0)
        for item in root.find("items").iter("item"):
            rule = item.findtext("category").strip("'")
            cell = item.findtext("cell") or ""
            if any(re.fullmatch(pattern, cell) for pattern in args.uncounted_cell):
                uncounted[(rule, f"inside {cell}")] = uncounted.get((rule, f"inside {cell}"), 0) + 1
            elif rule in args.uncounted_rule:
                uncounted[(rule, "rule not judged")] = uncounted.get((rule, "rule not judged"), 0) + 1
            else:
                counts[rule] = counts.get(rule, 0) + 1
    broken = {rule: count for rule, count in counts.items() if count}
    total = sum(broken.values()) + sum(uncounted.values())
    with open(args.out, "w") as summary:
        summary.write(f"{len(logs)} decks, {len(counts)} rules, {total} markers, {sum(uncounted.values())} of them not counted\n")
        for rule, count in sorted(counts.items()):
            summary.write(f"{rule}\t{count}\n")
        for (rule, where), count in sorted(uncounted.items()):
            summary.write(f"{rule}\t{count}\tnot counted, {where}\n")
    say(f"DRC: {len(logs)} decks, {len(counts)} rules, {total} markers")
    for (rule, where), count in sorted(uncounted.items()):
        say(f"DRC: {rule}: {count} markers, not counted ({where})")
    for rule, count in sorted(broken.items()):
        say(f"DRC: {rule}: {count} markers")
    if broken:
        fail(f"DRC found markers on {len(broken)} rules")
    if args.status not in (0, 1) or (args.status == 1) != (total > 0):
        fail(f"the DRC run ended with status {args.status} and {total} markers, see {folder}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    netlist = commands.add_parser("netlist")
    netlist.add_argument("lef")
    netlist.add_argument("out")
    netlist.set_defaults(run=write_netlist)

    gds = commands.add_parser("gds")
    gds.add_argument("def_file")
    gds.add_argument("gds")
    gds.add_argument("out")
    gds.add_argument("--lyt", required=True)
    gds.add_argument("--map", required=True)
    gds.add_argument("--lef", action="append", required=True)
    gds.set_defaults(run=write_gds)

    sdc = commands.add_parser("sdc")
    sdc.add_argument("sdc")
    sdc.add_argument("out")
    sdc.set_defaults(run=write_sdc)

    compare = commands.add_parser("compare")
    compare.add_argument("block")
    compare.add_argument("view")
    compare.add_argument("wrapper")
    compare.add_argument("out")
    compare.add_argument("--label", required=True)
    compare.add_argument("--judge", action="append", choices=["setup", "hold"], required=True)
    compare.add_argument("--limit-ps", type=float, required=True)
    compare.add_argument("--outside", action="append", default=[])
    compare.set_defaults(run=compare_ports)

    drc = commands.add_parser("drc")
    drc.add_argument("folder")
    drc.add_argument("out")
    drc.add_argument("--status", type=int, required=True)
    drc.add_argument("--uncounted-cell", action="append", default=[], help="cell whose own markers are listed only")
    drc.add_argument("--uncounted-rule", action="append", default=[], help="rule whose markers are listed only")
    drc.set_defaults(run=check_drc)

    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
