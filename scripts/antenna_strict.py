#!/usr/bin/env python3
# Stricter antenna check of a GDS

import argparse
import hashlib
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree
from pathlib import Path

PASSED, FAILED = 0, 1
KIT_DECKS = "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"

# The sed of sign-off's closing notes (ihp-sg13g2). It drops the net-wide diode flag and counts
# a layer's area as zero only where a diode is joined at or below that layer, so a diode that
# only a higher metal reaches protects nothing on the lower ones.
DIODE_EDITS = "s/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ \"d\" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/"
DIODE_LINES = ("put('has_diode', 0)", '{ "d" => diode, var =>', "area(d) > 0.16 ? 0 : area(#{var})")


class Failure(Exception):
    pass


def say(text):
    print(f"antenna-strict: {text}", flush=True)


def checksum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()[:12]


# Deck

def write_deck(kit, deck):
    source = kit / "antenna.drc"
    if not source.is_file():
        raise Failure(f"the kit's deck {source} does not exist")
    folder_edit = f"s|^ *script_dir = .*|script_dir = '{kit}'|"
    with open(deck, "w") as file:
        result = subprocess.run(["sed", "-e", DIODE_EDITS, "-e", folder_edit, str(source)], stdout=file,
                                stderr=subprocess.PIPE, text=True)
    if result.returncode != 0:
        raise Failure(f"sed failed on {source}: {result.stderr.strip()}")

    # Check that every edit took, since sed passes a deck that it did not change
    text = deck.read_text()
    for line in DIODE_LINES + (f"script_dir = '{kit}'",):
        count = text.count(line)
        if count != 1:
            raise Failure(f"{deck} holds {count} copies of \"{line}\", not one: the kit's deck has changed")
    if "? 1 : 0" in text:
        raise Failure(f"{deck} still flags a diode anywhere on the net")
    say(f"deck {deck} written from {source}")


# Category names that the deck writes, with its loops over layer names expanded
def deck_rules(deck):
    text = Path(deck).read_text()
    calls = re.findall(r"\.output\(\s*(['\"])(.*?)\1", text)
    if len(calls) != text.count(".output("):
        raise Failure(f"{deck} has an output call whose category name cannot be read")
    rules = []
    for _, name in calls:
        match = re.fullmatch(r"([^#]*)#\{(\w+)\}([^#]*)", name)
        if "#{" not in name:
            rules.append(name)
        elif match:
            values = re.findall(rf"\b{match.group(2)}: '([^']+)'", text)
            if not values:
                raise Failure(f"{deck} gives no value of {match.group(2)} for the category {name}")
            rules += [match.group(1) + value + match.group(3) for value in values]
        else:
            raise Failure(f"{deck} names a category {name} that cannot be expanded")
    if not rules:
        raise Failure(f"{deck} writes no category")
    return rules


# Report

def read_report(report):
    if not Path(report).is_file():
        raise Failure(f"the report {report} does not exist")
    try:
        root = ElementTree.parse(report).getroot()
    except ElementTree.ParseError as error:
        raise Failure(f"the report {report} does not parse: {error}")
    if root.tag != "report-database" or root.find("categories") is None or root.find("items") is None:
        raise Failure(f"{report} is no report database with categories and items")
    categories = [entry.findtext("name", "").strip() for entry in root.find("categories").iter("category")]
    markers = {name: 0 for name in categories}
    for item in root.find("items").iter("item"):
        name = item.findtext("category", "").strip().strip("'")
        if name not in markers:
            raise Failure(f"{report} holds a marker of the unknown category '{name}'")
        markers[name] += 1
    return markers


def check(deck, report):
    rules = deck_rules(deck)
    markers = read_report(report)
    width = max(len(name) for name in list(markers) + rules)
    for name in rules:
        count = markers.get(name)
        say(f"  {name.ljust(width)}  {'missing' if count is None else count}")
    for name in markers:
        if name not in rules:
            say(f"  {name.ljust(width)}  {markers[name]} (not in the deck)")

    missing = [name for name in rules if name not in markers]
    extra = [name for name in markers if name not in rules]
    total = sum(markers.values())
    say(f"{len(markers)} categories in the report, {len(rules)} rules in the deck, {total} markers")
    failures = []
    if missing:
        failures.append(f"categories missing from the report: {' '.join(missing)}")
    if extra:
        failures.append(f"categories that the deck does not write: {' '.join(extra)}")
    if total:
        marked = ", ".join(f"{name} {count}" for name, count in markers.items() if count)
        failures.append(f"{total} markers ({marked})")
    for failure in failures:
        say(f"FAIL: {failure}")
    return FAILED if failures else PASSED


# Run

def run(args):
    out = args.out
    out.mkdir(parents=True, exist_ok=True)
    for name in ("strict.drc", "antenna.lyrdb", "antenna.log", "pass"):
        (out / name).unlink(missing_ok=True)
    if not args.gds.is_file():
        raise Failure(f"{args.gds} does not exist")

    # Write the deck
    kit = args.kit
    if kit is None:
        if not os.environ.get("PDK_ROOT"):
            raise Failure("PDK_ROOT is not set and no --kit is given")
        kit = Path(os.environ["PDK_ROOT"]) / KIT_DECKS
    deck = out / "strict.drc"
    write_deck(kit.resolve(), deck)

    # Run the deck in batch mode on one thread
    report, log = out / "antenna.lyrdb", out / "antenna.log"
    command = ["klayout", "-b", "-r", str(deck), "-rd", f"input={args.gds.resolve()}", "-rd", f"topcell={args.top}",
               "-rd", f"report={report.resolve()}", "-rd", f"threads={args.threads}"]
    say(f"{args.gds} (sha256 {checksum(args.gds)}, top cell {args.top}), log in {log}")
    start = time.time()
    try:
        with open(log, "w") as file:
            status = subprocess.run(command, stdout=file, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
    except FileNotFoundError:
        raise Failure("klayout is not on the PATH")
    except subprocess.TimeoutExpired:
        raise Failure(f"the deck timed out after {args.timeout} s")
    minutes = (time.time() - start) / 60
    if status != 0:
        tail = log.read_text(errors="replace").splitlines()[-5:]
        for line in tail:
            say(f"  {line}")
        raise Failure(f"klayout exited with {status} after {minutes:.1f} minutes")
    say(f"deck done in {minutes:.1f} minutes on {args.threads} thread(s)")

    # Judge the report
    result = check(deck, report)
    if result == PASSED:
        (out / "pass").touch()
    say(f"{args.top}: {'PASS' if result == PASSED else 'FAIL'}")
    return result


def main():
    parser = argparse.ArgumentParser(description="Kit's antenna deck with diodes counted only below the judged layer")
    commands = parser.add_subparsers(dest="command", required=True)
    run_parser = commands.add_parser("run", help="write the deck, run it on a GDS and judge the report")
    run_parser.add_argument("gds", type=Path)
    run_parser.add_argument("--top", required=True, help="top cell")
    run_parser.add_argument("--out", type=Path, required=True, help="folder for the deck, report, log and pass file")
    run_parser.add_argument("--kit", type=Path, help="folder of the kit's rule decks (default: under $PDK_ROOT)")
    run_parser.add_argument("--threads", type=int, default=1)
    run_parser.add_argument("--timeout", type=int, default=5400, help="seconds")
    check_parser = commands.add_parser("check", help="judge a report against the categories of a deck")
    check_parser.add_argument("--deck", type=Path, required=True)
    check_parser.add_argument("--report", type=Path, required=True)
    args = parser.parse_args()
    if args.command == "run":
        return run(args)
    result = check(args.deck, args.report)
    say("PASS" if result == PASSED else "FAIL")
    return result


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        say(f"FAIL: {failure}")
    except Exception as error:
        say(f"FAIL: {type(error).__name__}: {error}")
    sys.exit(FAILED)
