#!/usr/bin/env python3
# Hand-off checks

import argparse
import csv
import hashlib
import shutil
import subprocess
import sys
from pathlib import Path

REPO = Path(__file__).resolve().parent.parent

# Port groups of the top, in the order of the integration notes
GROUPS = [
    ("``w_*``", "in", lambda port: port.startswith("w_")),
    ("``e_*``", "out", lambda port: port.startswith("e_")),
    ("APB inputs", "in", lambda port: port.split("[")[0] in
     {"psel", "penable", "pwrite", "paddr", "pprot", "pstrb", "pwdata"}),
    ("APB outputs", "out", lambda port: port.split("[")[0] in {"prdata", "pready", "pslverr"}),
    ("``scan_en``, ``test_mode``, ``scan_in``", "in",
     lambda port: port.split("[")[0] in {"scan_en", "test_mode", "scan_in"}),
    ("``scan_out``", "out", lambda port: port.startswith("scan_out")),
    ("``rst_n``, ``presetn``", "in", lambda port: port in {"rst_n", "presetn"}),
]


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


def read_slack(path):
    slack = {}
    with open(path, newline="") as table:
        for row in csv.DictReader(table, delimiter="\t"):
            values = [float(row[key]) if row[key] else None for key in ("setup_ns", "hold_ns")]
            slack[row["port"]] = (row["direction"], *values)
    if not slack:
        fail(f"{path} lists no ports")
    return slack


def difference(block, view, sign):
    if block is None and view is None:
        return None
    if block is None or view is None:
        return "one-sided"
    return sign * (block - view)


def compare_liberty(args):
    # Turn slack into port timing
    # Under the same constraints, a port's setup or hold time, or its clock-to-output time,
    # moves against its slack, except the early clock-to-output, which moves with its hold slack.
    quantities = {"in": [("setup", 0, 1), ("hold", 1, 1)],
                  "out": [("clock to output, late", 0, 1), ("clock to output, early", 1, -1)]}
    corners = args.corners
    slack = {corner: (read_slack(args.folder / f"ports_block_{corner}.tsv"),
                      read_slack(args.folder / f"ports_view_{corner}.tsv")) for corner in corners}
    for corner, (block, view) in slack.items():
        if set(block) != set(view):
            fail(f"the block and the view differ in their ports at {corner}")
    rows = []
    one_sided = []
    compared = 0
    for label, direction, member in GROUPS:
        for quantity, column, sign in quantities[direction]:
            cells = []
            for corner in corners:
                block, view = slack[corner]
                worst = None
                for port in sorted(block):
                    if block[port][0] != direction or not member(port):
                        continue
                    change = difference(block[port][1 + column], view[port][1 + column], sign)
                    if change is None:
                        continue
                    if change == "one-sided":
                        one_sided.append(f"{port} {quantity} at {corner}")
                        continue
                    compared += 1
                    if worst is None or abs(change) > abs(worst[0]):
                        worst = (change, port)
                if worst is None:
                    cells.append("not timed")
                else:
                    picoseconds = round(worst[0] * 1000, 1) + 0.0
                    cells.append(f"{picoseconds:+.1f} ({worst[1]})" if picoseconds else f"0.0 ({worst[1]})")
            if any(cell != "not timed" for cell in cells):
                rows.append([label, quantity] + cells)
    if not compared:
        fail("no port was timed in both the block and the view")

    header = ["ports", "timing"] + [f"{corner}, ps (port)" for corner in corners]
    widths = [max(len(row[index]) for row in rows + [header]) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    table = "\n".join(lines) + "\n"
    args.out.write_text(table)
    print(table, end="")
    say(f"{compared} port timings compared, largest difference of each group in {args.out}")
    if one_sided:
        fail(f"timed on one side only: {', '.join(one_sided[:10])}")


def compare_slack(args):
    written = args.written.read_text().split()
    readback = args.readback.read_text().split()
    say(f"written:   {' '.join(written)}")
    say(f"read back: {' '.join(readback)}")
    if written != readback:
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

    liberty = commands.add_parser("liberty", help="compare the port timing of the views with the block's")
    liberty.add_argument("folder", type=Path)
    liberty.add_argument("out", type=Path)
    liberty.add_argument("--corners", nargs="+", required=True)
    liberty.set_defaults(run=compare_liberty)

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
