#!/usr/bin/env python3
# Seen-to-fail cases of the arc comparison

import argparse
import os
import shlex
import shutil
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
REPO = HERE.parent.parent


def say(text):
    print(f"arcs-test: {text}", flush=True)


def run(command, log, env=None):
    with open(log, "w") as output:
        return subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, env=env, cwd=REPO).returncode


def session(router, script, log, settings):
    env = dict(os.environ, **settings)
    env.pop("SIGNOFF_MODE", None)
    if run(shlex.split(router) + [str(script)], log, env):
        sys.exit(f"arcs-test: the session of {script.name} failed, see {log}")


def main():
    parser = argparse.ArgumentParser(description="run the arc comparison on a one-register block and spoiled views")
    parser.add_argument("--router", required=True, help="command that runs an OpenROAD Tcl script")
    parser.add_argument("--lib", required=True, help="cell library of the typical corner")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()
    shutil.rmtree(args.out, ignore_errors=True)
    good = args.out / "good"
    good.mkdir(parents=True)
    for name in ("tiny.v", "tiny_typ.spef"):
        shutil.copy(HERE / name, good / name)

    # Write the view of the block
    say("writing the view of the one-register block")
    session(args.router, HERE / "write_view.tcl", args.out / "write_view.log",
            {"TINY_FOLDER": str(good), "TINY_LIB": args.lib, "TINY_SDC": str(HERE / "tiny.sdc")})

    # Spoil copies of it
    spoiled = {"optimistic": ["--early-setup", "d", "--early-output", "q"], "unconstrained": ["--drop-arcs", "d"]}
    for case, options in spoiled.items():
        folder = args.out / case
        folder.mkdir()
        for name in ("tiny.v", "tiny_typ.spef"):
            shutil.copy(good / name, folder / name)
        subprocess.run([sys.executable, str(HERE / "spoil_view.py"), str(good / "tiny_typ.lib"),
                        str(folder / "tiny_typ.lib"), *options], check=True)

    # Time the block once and every view
    def arcs(side, folder):
        out = args.out / f"{folder.name}_{side}.tsv"
        say(f"timing the {side} of {folder.name}")
        session(args.router, REPO / "flow/scripts/handoff_arcs.tcl", args.out / f"{folder.name}_{side}.log",
                {"ARCS_SIDE": side, "ARCS_LEVEL": "tiny", "ARCS_CORNER": "typ", "ARCS_HANDOFF": str(folder),
                 "ARCS_LIBS": args.lib, "ARCS_SDC": str(HERE / "tiny.sdc"), "ARCS_SLEWS": "0.02 1.0",
                 "ARCS_CLOCK_SLEWS": "0.02 1.0", "ARCS_LOADS": "0.010 0.100", "ARCS_WORK": str(args.out),
                 "ARCS_OUT": str(out)})
        return out

    block = arcs("block", good)
    views = {case: arcs("view", args.out / case) for case in ["good", *spoiled]}

    # Cut a line of the good view's table
    cut = args.out / "cut_view.tsv"
    lines = views["good"].read_text().splitlines(keepends=True)
    cut.write_text("".join(lines[:5] + [lines[5].rsplit("\t", 1)[0] + "\n"] + lines[6:]))
    views["cut"] = cut

    # Compare each view and hold the verdict to what is expected
    expected = {
        "good": (0, []),
        "optimistic": (1, ["setup of d rise to clk", "clock to output, late of q rise from clk", "ps optimistic"]),
        "unconstrained": (1, ["setup of d rise to clk", "has no arc in the view"]),
        "cut": (1, ["has 9 fields"]),
    }
    passed = failed = 0
    for case, view in views.items():
        liberty = args.out / ("good" if case == "cut" else case) / "tiny_typ.lib"
        log = args.out / f"{case}.log"
        status = run([sys.executable, str(REPO / "scripts/handoff.py"), "arcs", str(block), str(view), str(liberty),
                      str(args.out / f"{case}.rst"), "--level", "tiny", "--corner", "typ", "--clock", "clk"], log)
        text = log.read_text()
        code, phrases = expected[case]
        missing = [phrase for phrase in phrases if phrase not in text]
        if (status != 0) == bool(code) and not missing:
            say(f"{case}: {'failed as it must' if code else 'passed'}")
            passed += 1
        else:
            say(f"{case}: exit {status}, expected {code}, not found: {missing}; see {log}")
            failed += 1
        for line in text.splitlines():
            if line.startswith(("arcs:", "handoff: FAIL")):
                print(f"    {line}")
    print(f"arcs-test: {passed} passed, {failed} failed", flush=True)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
