#!/usr/bin/env python3
# Hand-off checks

import argparse
import re
import hashlib
import shutil
import subprocess
import sys
from pathlib import Path

REPO = Path(__file__).resolve().parent.parent

def say(text):
    print(f"handoff: {text}", flush=True)


def fail(text):
    print(f"handoff: FAIL: {text}", flush=True)
    sys.exit(1)


def check_gds(args):
    import klayout.db as db

    layout = db.Layout()
    layout.read(str(args.gds))
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        fail(f"{args.gds} has the top cells {tops}, not {args.top} alone")
    partition = layout.cell(args.partition)
    if partition is None or partition.is_empty() or partition.child_cells() == 0:
        fail(f"{args.gds} holds no laid-out {args.partition} cell")
    top = layout.cell(args.top)
    copies = sum(1 for instance in top.each_inst() if instance.cell.name == args.partition)
    if copies != args.copies:
        fail(f"{args.top} places {args.partition} {copies} times, not {args.copies}")
    box = top.dbbox()
    say(f"{args.gds}: one top cell {args.top} of {box.width():.2f} x {box.height():.2f} um, "
        f"{copies} copies of {args.partition}, {layout.cells()} cells")
    args.out.parent.mkdir(parents=True, exist_ok=True)
    shutil.copyfile(args.gds, args.out)


# Timing types by the block's check, early or late
TYPES = {
    "setup": "setup",
    "recovery": "recovery",
    "hold": "hold",
    "removal": "removal",
    "output setup": "clock to output, late",
    "output hold": "clock to output, early",
}
COLUMNS = ["slew_ns", "clock_slew_ns", "load_pf", "pin", "direction", "edge", "delay", "clock", "check", "slack_ns"]


def read_arcs(path):
    """Worst slack of each arc, keyed by stimulus, pin, edge, delay and clock, with its check."""
    if not path.is_file():
        fail(f"{path} is missing")
    arcs = {}
    pins = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            fail(f"{path} has the columns {header}, not {COLUMNS}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                fail(f"{path}:{number} has {len(fields)} fields: {line.strip()}")
            row = dict(zip(COLUMNS, fields))
            pins.setdefault(row["pin"], row["direction"])
            if row["check"] == "untimed":
                continue
            if row["check"] not in TYPES or row["delay"] not in ("max", "min") or row["edge"] not in ("rise", "fall"):
                fail(f"{path}:{number} is not understood: {line.strip()}")
            try:
                slack = float(row["slack_ns"])
            except ValueError:
                fail(f"{path}:{number} has no slack: {line.strip()}")
            key = (row["slew_ns"], row["clock_slew_ns"], row["load_pf"], row["pin"], row["edge"], row["delay"], row["clock"])
            if key not in arcs or slack < arcs[key][0]:
                arcs[key] = (slack, row["check"])
    if not pins:
        fail(f"{path} lists no pins")
    return arcs, pins


def liberty_pins(path):
    """Signal pins of the view's cell, bus members included."""
    import re

    if not path.is_file():
        fail(f"{path} is missing")
    text = path.read_text()
    widths = {}
    for name, body in re.findall(r'type\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{([^}]*)\}', text):
        bits = dict(re.findall(r"(bit_from|bit_to)\s*:\s*(\d+)", body))
        if len(bits) == 2:
            low, high = sorted(int(value) for value in bits.values())
            widths[name] = range(low, high + 1)
    pins = set(re.findall(r'\bpin\s*\(\s*"?([^")\s]+)"?\s*\)', text))
    for bus, kind in re.findall(r'\bbus\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{\s*bus_type\s*:\s*"?([^";\s]+)', text):
        if not any(pin.startswith(bus + "[") for pin in pins):
            if kind not in widths:
                fail(f"{path}: bus {bus} has no member pins and no width")
            pins.update(f"{bus}[{bit}]" for bit in widths[kind])
    if not pins:
        fail(f"{path} has no pins")
    return pins


def rst_table(header, rows):
    widths = [max(len(row[index]) for row in rows + [header]) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines) + "\n"


def compare_arcs(args):
    # Read both sides and the view's pins
    block, block_pins = read_arcs(args.block)
    view, view_pins = read_arcs(args.view)
    say(f"{args.level} at {args.corner}: {len(block)} arcs of the block, {len(view)} of the view")
    problems = []
    if block_pins != view_pins:
        only = sorted(set(block_pins) ^ set(view_pins))
        problems.append(f"the block and the view differ in their pins: {' '.join(only[:10])}")
    clock_free = set(block_pins)
    missing = sorted(liberty_pins(args.liberty) - clock_free - set(args.clock))
    if missing:
        problems.append(f"pins of {args.liberty.name} that were not timed: {' '.join(missing[:10])}")

    # Compare each arc of the block with the view's
    # The difference is the view's slack less the block's, so a positive one is optimistic.
    worst = {}
    over = []
    view_only = sorted(set(view) - set(block))
    for key, (block_slack, check) in sorted(block.items()):
        slew, clock_slew, load, pin, edge, delay, clock = key
        kind = TYPES[check]
        where = f"{pin} {edge} from {clock}" if block_pins[pin] == "out" else f"{pin} {edge} to {clock}"
        if re.fullmatch(r"[0-9.]+", slew):
            stimulus = f"{slew}/{clock_slew} ns, {load} pF"
        else:
            stimulus = f"{slew} driving/{clock_slew} ns, {load} pF"
        if key not in view:
            problems.append(f"{kind} of {where} at {stimulus} has no arc in the view")
            continue
        difference = (view[key][0] - block_slack) * 1000
        entry = worst.setdefault(kind, {"pins": set(), "arcs": 0, "worst": None, "over": 0})
        entry["pins"].add(pin)
        entry["arcs"] += 1
        if entry["worst"] is None or difference > entry["worst"][0]:
            entry["worst"] = (difference, where, stimulus)
        if difference > args.limit_ps:
            entry["over"] += 1
            over.append((difference, kind, where, stimulus, block_slack, view[key][0]))

    # Write the table of the level and corner
    rows = []
    for kind in dict.fromkeys(TYPES.values()):
        if kind not in worst:
            continue
        entry = worst[kind]
        difference, where, stimulus = entry["worst"]
        rows.append([kind, str(len(entry["pins"])), str(entry["arcs"]), f"{difference:+.1f}", f"{where}, {stimulus}",
                     str(entry["over"])])
    header = ["timing", "pins", "arcs", "worst, ps", "arc, input slew/clock slew, load", f"over {args.limit_ps:g} ps"]
    table = rst_table(header, rows) if rows else "no arc was compared\n"
    lines = [table]
    untimed = sorted(pin for pin in block_pins if not any(key[3] == pin for key in block))
    if untimed:
        lines.append(f"untimed in both: {', '.join(untimed)}\n")
    if view_only:
        lines.append(f"{len(view_only)} arcs are timed in the view alone, the first {' '.join(view_only[0][3:])}\n")
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines))
    print(table, end="")
    compared = sum(entry["arcs"] for entry in worst.values())
    say(f"{compared} arcs of {len(block_pins)} pins compared, table in {args.out}")
    if not compared:
        problems.append("no arc was compared")

    # Name every arc beyond the limit, worst first
    for difference, kind, where, stimulus, block_slack, view_slack in sorted(over, reverse=True)[:args.show]:
        print(f"arcs: {args.level} {args.corner}: {kind} of {where} at {stimulus}: view {view_slack:+.4f} ns, "
              f"block {block_slack:+.4f} ns, {difference:+.1f} ps optimistic", flush=True)
    if len(over) > args.show:
        say(f"... and {len(over) - args.show} more arcs beyond {args.limit_ps:g} ps")
    for problem in problems[:args.show]:
        print(f"arcs: {args.level} {args.corner}: {problem}", flush=True)
    if over or problems:
        fail(f"{args.level} at {args.corner}: {len(over)} arcs more than {args.limit_ps:g} ps optimistic"
             f"{f', {len(problems)} arcs or pins not compared' if problems else ''}")
    say(f"{args.level} at {args.corner}: no arc more than {args.limit_ps:g} ps optimistic")


SLACK_LINE = re.compile(r"^mode (\S+) setup (-?\d+\.\d+) hold (-?\d+\.\d+)$")
CREDIT_LINE = re.compile(r"^# reconvergence credit left out: setup (\d+\.\d+) hold (\d+\.\d+)$")
ROUNDING = 0.0001  # the slacks are compared as written, to four places


def read_slack(path):
    text = path.read_text().strip()
    match = SLACK_LINE.match(text)
    if not match:
        fail(f"{path} is not a slack record: {text!r}")
    return match.group(1), {"setup": float(match.group(2)), "hold": float(match.group(3))}


def compare_slack(args):
    """The standalone file must time the top as the project's constraints do, or more strictly by no
    more than the reconvergence credit that it leaves out, and never more generously."""
    mode, written = read_slack(args.written)
    mode_back, readback = read_slack(args.readback)
    if mode != mode_back:
        fail(f"{args.written} holds mode {mode} and {args.readback} mode {mode_back}")
    credits = [CREDIT_LINE.match(line) for line in args.sdc.read_text().splitlines()]
    credits = [match for match in credits if match]
    if len(credits) != 1:
        fail(f"{args.sdc} gives its reconvergence credit {len(credits)} times, not once")
    credit = {"setup": float(credits[0].group(1)), "hold": float(credits[0].group(2))}
    failed = False
    for check in ("setup", "hold"):
        pessimism = written[check] - readback[check]
        verdict = "equal" if abs(pessimism) < ROUNDING / 2 else f"{pessimism * 1000:+.1f} ps pessimistic"
        say(f"mode {mode} {check}: project {written[check]:+.4f} ns, standalone {readback[check]:+.4f} ns, "
            f"{verdict}, credit left out at most {credit[check]:.4f} ns")
        if pessimism < -ROUNDING:
            say(f"mode {mode} {check}: the standalone file is {-pessimism * 1000:.1f} ps more generous")
            failed = True
        elif pessimism > credit[check] + ROUNDING:
            say(f"mode {mode} {check}: the standalone file is stricter than its credit bound")
            failed = True
    if failed:
        fail(f"{args.sdc} does not time the top as the project's constraints do")


def git(*words):
    return subprocess.run(["git", *words], cwd=REPO, capture_output=True, text=True, check=True).stdout.strip()


def write_manifest(args):
    missing = [path for path in args.files if not path.is_file() or path.stat().st_size == 0]
    if missing:
        fail(f"missing or empty: {', '.join(str(path) for path in missing)}")
    commit = git("rev-parse", "HEAD")
    if git("status", "--porcelain", "--untracked-files=no"):
        commit += " with uncommitted changes"
    lines = [f"commit {commit}", ""]
    for path in sorted(args.files, key=lambda path: path.name):
        digest = hashlib.sha256()
        with open(path, "rb") as data:
            for block in iter(lambda: data.read(1 << 20), b""):
                digest.update(block)
        lines.append(f"{path.stat().st_size:>12}  {digest.hexdigest()}  {path.name}")
    if args.notes:
        notes = args.notes.read_text().strip()
        if not notes:
            fail(f"{args.notes} is empty")
        lines += ["", "Parasitics", notes]
    args.out.write_text("\n".join(lines) + "\n")
    say(f"{len(args.files)} files listed in {args.out}, built from {commit}")


def main():
    parser = argparse.ArgumentParser(description="Checks and records of the hand-off views")
    commands = parser.add_subparsers(dest="command", required=True)

    gds = commands.add_parser("gds", help="check the merged GDS and copy it")
    gds.add_argument("gds", type=Path)
    gds.add_argument("out", type=Path)
    gds.add_argument("--top", required=True)
    gds.add_argument("--partition", required=True)
    gds.add_argument("--copies", type=int, required=True)
    gds.set_defaults(run=check_gds)

    arcs = commands.add_parser("arcs", help="compare every port arc of a view with the flat block")
    arcs.add_argument("block", type=Path, help="arcs of the flat block")
    arcs.add_argument("view", type=Path, help="arcs of the view")
    arcs.add_argument("liberty", type=Path, help="the view itself")
    arcs.add_argument("out", type=Path)
    arcs.add_argument("--level", required=True)
    arcs.add_argument("--corner", required=True)
    arcs.add_argument("--clock", action="append", default=[], help="clock pin, which has no port arcs")
    arcs.add_argument("--limit-ps", type=float, default=5.0)
    arcs.add_argument("--show", type=int, default=20, help="arcs to name on failure")
    arcs.set_defaults(run=compare_arcs)

    slack = commands.add_parser("slack", help="compare the slack of the written constraints with the project's")
    slack.add_argument("sdc", type=Path)
    slack.add_argument("written", type=Path)
    slack.add_argument("readback", type=Path)
    slack.set_defaults(run=compare_slack)

    manifest = commands.add_parser("manifest", help="check the views and list them")
    manifest.add_argument("out", type=Path)
    manifest.add_argument("files", type=Path, nargs="+")
    manifest.add_argument("--notes", type=Path, help="rules behind the parasitics")
    manifest.set_defaults(run=write_manifest)

    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
