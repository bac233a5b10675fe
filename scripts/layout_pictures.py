#!/usr/bin/env python3
# Layout pictures of the levels

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

REPO = Path(__file__).resolve().parent.parent
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2"
SRAM_LEF = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "lef"
LEVELS = ["dtl_corr", "bislig_dtl", "dtl_corr_l128", "bislig_dtl_l128"]

# DEF of each stage that the flow checks, under build/LEVEL
STAGES = {"placed": "place", "clocked": "cts", "routed": "final"}


def macro_lefs(def_file, extra):
    masters = set(re.findall(r"^\s*-\s+\S+\s+(RM_\w+)", def_file.read_text(), re.M))
    return [SRAM_LEF / f"{master}.lef" for master in sorted(masters)] + extra


def main():
    parser = argparse.ArgumentParser(description="Write a PNG of each level at each stage that exists")
    parser.add_argument("levels", nargs="*", help=f"levels to draw, of {', '.join(LEVELS)} (default: all)")
    parser.add_argument("--build", type=Path, default=REPO / "build")
    parser.add_argument("--stage", action="append", choices=sorted(STAGES),
                        help="stages to draw (default: all that exist)")
    parser.add_argument("--area", type=float, nargs=4, metavar=("X0", "Y0", "X1", "Y1"),
                        help="draw only this box, in microns, with the wires of every net")
    parser.add_argument("--def", dest="def_file", type=Path, help="DEF to draw, for one level and stage")
    parser.add_argument("--lef", type=Path, action="append", default=[],
                        help="LEF of a hardened block in the DEF")
    arguments = parser.parse_args()
    unknown = [level for level in arguments.levels if level not in LEVELS]
    if unknown:
        parser.error(f"no level {unknown[0]}")

    drawn = 0
    failed = 0
    for level in arguments.levels or LEVELS:
        for stage in arguments.stage or sorted(STAGES):
            def_file = arguments.def_file or arguments.build / level / f"{STAGES[stage]}.def"
            suffix = "_area" if arguments.area else ""
            picture = arguments.build / f"{level}_{stage}{suffix}.png"
            extra = list(arguments.lef)
            if level.startswith("bislig_dtl") and not extra:
                partition = level.replace("bislig_dtl", "dtl_corr")
                extra = [arguments.build / partition / "views" / "dtl_corr.lef"]
            missing = [path for path in [def_file] + extra if not path.exists()]
            if missing:
                print(f"pictures: {level} {stage} skipped, {missing[0]} is missing")
                continue
            lefs = [PLATFORM / "lef" / "sg13g2_tech.lef", PLATFORM / "lef" / "sg13g2_stdcell.lef"]
            lefs += macro_lefs(def_file, extra)
            environment = dict(os.environ, QT_QPA_PLATFORM="offscreen",
                               PICTURE_LEFS=" ".join(str(path) for path in lefs),
                               PICTURE_DEF=str(def_file), PICTURE_PNG=str(picture),
                               PICTURE_AREA=" ".join(str(value) for value in arguments.area or []))
            print(f"pictures: {level} {stage} from {def_file}")
            picture.unlink(missing_ok=True)
            result = subprocess.run(["openroad", "-no_init", "-exit", str(REPO / "scripts" / "layout_picture.tcl")],
                                    env=environment, capture_output=True, text=True)
            if result.returncode != 0 or not picture.exists():
                print(result.stdout[-2000:] + result.stderr[-2000:])
                print(f"pictures: {level} {stage} FAILED")
                failed += 1
            else:
                print(f"pictures: wrote {picture}")
                drawn += 1
    print(f"pictures: {drawn} written, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
