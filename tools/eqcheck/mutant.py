#!/usr/bin/env python3
"""Equivalence of one mutant of the RTL against the RTL."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path


def run(command, log, cwd=None):
    with open(log, "w") as stream:
        return subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, cwd=cwd).returncode


def bits_of(module, name):
    if name not in module["netnames"]:
        sys.exit(f"mutant: no signal {name} in the flat design")
    return module["netnames"][name]["bits"]


def driver(module, bits):
    for cell in module["cells"].values():
        if cell["type"] in ("$aldff", "$adff", "$dff", "$adffe", "$dffe") and cell["connections"]["Q"] == bits:
            return cell
    sys.exit("mutant: the signal is not the output of one register")


def mutate(module, change):
    kind, _, rest = change.partition(":")

    # never reset: the register loads its data input at every edge, in reset too
    if kind == "never_reset":
        cell = driver(module, bits_of(module, rest))
        port = "ALOAD" if "ALOAD" in cell["connections"] else "ARST"
        polarity = int(cell["parameters"][f"{port}_POLARITY"], 2)
        cell["connections"][port] = ["0" if polarity else "1"]
        return

    # condition on: the multiplexer in front of a register that the condition selects takes its data side
    if kind == "condition_on":
        register, _, condition = rest.partition(":")
        select = bits_of(module, condition)
        cell = driver(module, bits_of(module, register))
        data = cell["connections"]["D"]
        for mux in module["cells"].values():
            if mux["type"] == "$mux" and mux["connections"]["S"] == select and mux["connections"]["Y"] == data:
                mux["connections"]["S"] = ["1"]
                return
        sys.exit(f"mutant: {condition} selects no data of {register}")

    # stuck at 1: every reader of the signal takes 1
    if kind == "stuck_one":
        stuck = set(bits_of(module, rest))
        for cell in module["cells"].values():
            for port, value in cell["connections"].items():
                if cell["port_directions"][port] == "input":
                    cell["connections"][port] = ["1" if bit in stuck else bit for bit in value]
        for port in module["ports"].values():
            if port["direction"] == "output" and stuck & set(port["bits"]):
                sys.exit("mutant: a stuck signal that drives a port is not handled")
        return

    if kind != "none":
        sys.exit(f"mutant: unknown change {change}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True, help="folder of the run")
    parser.add_argument("--mutate", required=True, help="never_reset:REG, condition_on:REG:COND, stuck_one:SIGNAL or none")
    parser.add_argument("--expect", choices=["equivalent", "different"], default="equivalent")
    parser.add_argument("--lib", required=True, help="Liberty file of the cells")
    parser.add_argument("--model", action="append", default=[], help="model of a macro, built in both designs")
    parser.add_argument("--blackbox", action="append", default=[], help="module compared at its pins, declared by a --model file")
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--reset", action="append", default=[], help="reset input and its active value, as NAME=VALUE")
    parser.add_argument("--reset-cycles", type=int, default=2)
    parser.add_argument("--hold", action="append", default=[], help="input held at a value, as NAME=VALUE")
    parser.add_argument("--define", action="append", default=[], help="macro of the build, as NAME=VALUE")
    parser.add_argument("--no-control-rule", action="store_true", help="let a gated clock pulse where the RTL's does not")
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--wall", type=int, default=900)
    parser.add_argument("files", nargs="+", help="RTL sources in order")
    args = parser.parse_args()

    start = time.monotonic()
    out = Path(args.out).resolve()
    inputs = out / "in"
    shutil.rmtree(out, ignore_errors=True)
    inputs.mkdir(parents=True)
    files = [str(Path(name).resolve()) for name in args.files]
    models = [str(Path(name).resolve()) for name in args.model]
    lib = str(Path(args.lib).resolve())
    yosys = os.environ.get("FLATTEN", "yosys")
    synth = os.environ.get("SYNTH", "gatesyn")
    print(f"{out.name}: {args.top} {args.mutate}, expected {args.expect}", flush=True)

    # Flatten the RTL with the macros and cells as boxes
    script = [f"read_liberty -lib {lib}"]
    script += [f"read_verilog -lib {model}" for model in models]
    defines = [word for define in args.define for word in ("-D", define)]
    script += ["read_slang " + " ".join(defines + files), f"hierarchy -top {args.top}", "proc", "flatten", "opt_clean",
               f"write_json {out / 'flat.json'}"]
    (out / "flat.ys").write_text("\n".join(script) + "\n")
    if run([yosys, "-q", "-s", str(out / "flat.ys")], out / "flat.log"):
        sys.exit(f"mutant: flattening failed, see {out / 'flat.log'}")

    # Apply the change and write the mutant back as Verilog
    design = json.loads((out / "flat.json").read_text())
    mutate(design["modules"][args.top], args.mutate)
    (out / "mutant.json").write_text(json.dumps(design))
    if run([yosys, "-q", "-p", f"read_json {out / 'mutant.json'}; write_verilog -noattr {out / 'mutant.v'}"], out / "mutant.log"):
        sys.exit(f"mutant: writing the mutant failed, see {out / 'mutant.log'}")

    # Build the mutant's netlist, registers kept under their names
    boxes = " ".join(f"-blackbox {box}" for box in args.blackbox)
    resets = " ".join(name.split("=")[0] for name in args.reset)
    tcl = [
        f"set_thread_count {args.threads}",
        f"read_liberty {lib}",
        "set_memory_limit 8192",
        "set_register_policy keep",
        "set_keep_registers",
        "set_design_rules -same_polarity",
        f"set_reset_inputs {{{resets}}}",
        f"read_rtl -top {args.top} {boxes} " + " ".join(models + [str(out / "mutant.v")]),
        f"link_design {args.top}",
        "synthesize",
        f"write_netlist {inputs / 'net.v'}",
    ]
    (out / "synth.tcl").write_text("\n".join(tcl) + "\n")
    print(f"{out.name}: building the mutant's netlist", flush=True)
    if run([synth, str(out / "synth.tcl")], out / "synth.log"):
        sys.exit(f"mutant: synthesis failed, see {out / 'synth.log'}")

    # Write the reference of the unchanged RTL
    command = os.environ.get("SYNTH_REF", "gatesyn ref").split() + ["--top", args.top, "--lib", lib,
                                                                   "-o", str(inputs / "ref.v"), "--findings", str(inputs / "findings.txt")]
    command += [word for box in args.blackbox for word in ("--blackbox", box)]
    command += defines
    if run(command + models + files, out / "ref.log"):
        sys.exit(f"mutant: the reference failed, see {out / 'ref.log'}")

    # Write the job
    pairs = lambda items: "{" + ", ".join(f"{name}: {value}" for name, value in (item.split("=") for item in items)) + "}"
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: ['{lib}']",
        "mode: reset",
        f"reset: {pairs(args.reset)}",
        f"reset_cycles: {args.reset_cycles}",
        "coarse_cells: true",
        "clock: [" + ", ".join(f"'{name}'" for name in args.clock) + "]",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    # A macro model reads x where both ports take one word on the same edge. The mutant may
    # show any value there, as the testbench's simulator does.
    built = [model for model in models if not set(re.findall(r"^module\s+(\w+)", Path(model).read_text(), re.M)) <= set(args.blackbox)]
    lines.append("golden_x: dont_care" if built else "golden_x: free")
    if args.hold:
        lines.append(f"constants: {pairs(args.hold)}")
    if args.no_control_rule:
        lines.append("control_rule: off")
    (out / "job.yaml").write_text("\n".join(lines) + "\n")

    # Prove
    print(f"{out.name}: proving against the RTL of {args.top}", flush=True)
    code = run([os.environ.get("EQUIV", "eqcheck"), "--config", "job.yaml"], out / "run.log", cwd=out)
    verdict = [line for line in (out / "run.log").read_text(errors="replace").splitlines() if "Verdict:" in line]
    print(f"{out.name}: " + (verdict[-1].split("Verdict:", 1)[1].strip() if verdict else f"no verdict, see {out / 'run.log'}"))

    # Only a proof passes an equivalent mutant, and only a difference found passes a different one
    wanted = 0 if args.expect == "equivalent" else 1
    seconds = time.monotonic() - start
    print(f"{out.name}: {'PASS' if code == wanted else 'FAIL'} (checker exit {code}, expected {wanted}) in {seconds:.0f} s")
    sys.exit(0 if code == wanted else 1)


if __name__ == "__main__":
    main()
