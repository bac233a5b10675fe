#!/usr/bin/env python3
# Layout pictures of the placed levels

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

REPO = Path(__file__).resolve().parent.parent
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2"
SRAM_LEF = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "lef"
LEVELS = ["dtl_corr", "bislig_dtl"]


def placed_def(build, level):
    return build / level / "orfs" / "results" / "ihp-sg13g2" / level / "base" / "3_place.def"


def macro_lefs(def_file, extra):
    masters = set(re.findall(r"^\s*-\s+\S+\s+(RM_\w+)", def_file.read_text(), re.M))
    return [SRAM_LEF / f"{master}.lef" for master in sorted(masters)] + extra


def main():
    parser = argparse.ArgumentParser(description="Write a PNG of each placed level")
    parser.add_argument("levels", nargs="*", default=LEVELS, choices=LEVELS)
    parser.add_argument("--build", type=Path, default=REPO / "build")
    parser.add_argument("--def", dest="def_file", type=Path, help="placed DEF, for one level")
    parser.add_argument("--lef", type=Path, action="append", default=[],
                        help="LEF of a hardened block in the DEF")
    arguments = parser.parse_args()

    failed = 0
    for level in arguments.levels:
        def_file = arguments.def_file or placed_def(arguments.build, level)
        picture = arguments.build / f"{level}_placed.png"
        extra = list(arguments.lef)
        if level == "bislig_dtl" and not extra:
            extra = [arguments.build / "dtl_corr" / "views" / "dtl_corr.lef"]
        missing = [path for path in [def_file] + extra if not path.exists()]
        if missing:
            print(f"pictures: {level} skipped, {missing[0]} is missing")
            failed += 1
            continue
        lefs = [PLATFORM / "lef" / "sg13g2_tech.lef", PLATFORM / "lef" / "sg13g2_stdcell.lef"]
        lefs += macro_lefs(def_file, extra)
        environment = dict(os.environ, QT_QPA_PLATFORM="offscreen",
                           PICTURE_LEFS=" ".join(str(path) for path in lefs),
                           PICTURE_DEF=str(def_file), PICTURE_PNG=str(picture))
        print(f"pictures: {level} from {def_file}")
        picture.unlink(missing_ok=True)
        result = subprocess.run(["openroad", "-no_init", "-exit", str(REPO / "scripts" / "layout_picture.tcl")],
                                env=environment, capture_output=True, text=True)
        if result.returncode != 0 or not picture.exists():
            print(result.stdout[-2000:] + result.stderr[-2000:])
            print(f"pictures: {level} FAILED")
            failed += 1
        else:
            print(f"pictures: wrote {picture}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
