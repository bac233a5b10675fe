#!/usr/bin/env python3
# Hand-off checks

import argparse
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

    manifest = commands.add_parser("manifest", help="check the views and list them")
    manifest.add_argument("out", type=Path)
    manifest.add_argument("files", type=Path, nargs="+")
    manifest.set_defaults(run=write_manifest)

    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
