#!/usr/bin/env python3
"""Equivalence of a netlist against the RTL."""

import argparse
import os
import shutil
import subprocess
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True, help="gate netlist to prove")
    parser.add_argument("--out", required=True, help="folder of the run")
    parser.add_argument("--lib", action="append", default=[], help="Liberty file, cells first")
    parser.add_argument("--blackbox", action="append", default=[], help="module compared at its pins")
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--hold", action="append", default=[], help="input held at a value, as NAME=VALUE")
    parser.add_argument("--drop", action="append", default=[], help="output that the netlist copy lacks")
    parser.add_argument("--stages", help="folder of the synthesis stages, as hints")
    parser.add_argument("--define", action="append", default=[], help="macro of the build, as NAME=VALUE")
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--wall", type=int, default=1800)
    parser.add_argument("files", nargs="+", help="RTL sources in order")
    args = parser.parse_args()

    # Work in the real folder, with every input one folder below it
    out = Path(args.out).resolve()
    inputs = out / "in"
    shutil.rmtree(out, ignore_errors=True)
    inputs.mkdir(parents=True)
    shutil.copyfile(args.netlist, inputs / "net.v")
    hints = []
    if args.stages:
        shutil.copytree(args.stages, inputs / "stages")
        hints = ["in/stages"]

    # Write the reference
    print(f"equiv: reference of {args.top}", flush=True)
    command = os.environ.get("SYNTH_REF", "gatesyn ref").split() + ["--top", args.top, "-o", str(inputs / "ref.v"), "--findings", str(inputs / "findings.txt")]
    command += [word for lib in args.lib for word in ("--lib", lib)]
    command += [word for box in args.blackbox for word in ("--blackbox", box)]
    command += [word for port in args.drop for word in ("--remove-port", port)]
    command += [word for define in args.define for word in ("-D", define)]
    command += [str(Path(name).resolve()) for name in args.files]
    with open(out / "ref.log", "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode:
            sys.exit(f"equiv: the reference failed, see {out / 'ref.log'}")

    # Write the job
    quoted = lambda names: "[" + ", ".join(f"'{name}'" for name in names) + "]"
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(os.path.abspath(lib) for lib in args.lib)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {quoted(args.clock)}",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    if hints:
        lines.append(f"hints: {quoted(hints)}")
    if args.hold:
        lines.append("constants: {" + ", ".join(f"{name}: {value}" for name, value in (hold.split("=") for hold in args.hold)) + "}")
    # Several clocks: crossings and glitches are left to the crossing check of sign-off.
    if len(args.clock) > 1:
        lines.append("control_rule: off")
    (out / "job.yaml").write_text("\n".join(lines) + "\n")

    # Prove
    print(f"equiv: proving {args.netlist} against the RTL of {args.top}", flush=True)
    with open(out / "run.log", "w") as log:
        code = subprocess.run([os.environ.get("EQUIV", "eqcheck"), "--config", "job.yaml"], cwd=out, stdout=log, stderr=subprocess.STDOUT).returncode
    verdict = [line for line in (out / "run.log").read_text(errors="replace").splitlines() if "Verdict:" in line]
    print("equiv: " + (verdict[-1].split("Verdict:", 1)[1].strip() if verdict else f"no verdict, see {out / 'run.log'}"))
    sys.exit(code)


if __name__ == "__main__":
    main()
