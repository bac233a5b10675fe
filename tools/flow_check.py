#!/usr/bin/env python3
"""Verdict on a placed stage from the router's logs and the findings of flow_check.tcl."""

import re
import sys
from pathlib import Path

# Messages of the router that mean a constraint matched nothing, or a step failed
UNMATCHED = re.compile(r"\[WARNING STA-\d+\] .*(not found|does nothing)")
FAILED = re.compile(r"\[ERROR [A-Z]+-\d+\]")


def read(name, faults):
    """The lines of a report of the check, or a fault where the check left none."""
    path = Path(name)
    if not path.exists():
        faults.append(f"{name} is missing: the check did not run to its end")
        return []
    return path.read_text(errors="replace").splitlines()


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: flow_check.py PREFIX LOG_FOLDER")
    prefix, logs = sys.argv[1], Path(sys.argv[2])
    faults = []

    # Constraints that matched nothing, and errors, in every log of the run
    for log in sorted(set(logs.glob("*.log")) | {Path(prefix + ".log")}):
        if not log.exists():
            continue
        for line in log.read_text(errors="replace").splitlines():
            if UNMATCHED.search(line) or FAILED.search(line):
                faults.append(f"{log.name}: {line.strip()}")
    print(f"flow check: {len(faults)} unmatched constraints or errors in the logs")

    # Unconstrained endpoints and other gaps in the constraints
    setup = read(prefix + ".setup.txt", faults)
    gaps = [line.strip() for line in setup if line.startswith("Warning:")]
    print(f"flow check: {len(gaps)} gaps in the constraints")
    for number, line in enumerate(setup):
        if line.startswith("Warning:"):
            names = []
            for name in setup[number + 1:]:
                if not name.startswith("  ") or len(names) == 5:
                    break
                names.append(name.strip())
            faults.append(line.strip() + (" " + ", ".join(names) if names else ""))

    # Macros and supplies
    found = read(prefix + ".check.txt", faults)
    print(f"flow check: {len(found)} faults of macros or supplies")
    faults += found

    for fault in faults[:40]:
        print(f"  {fault}")
    if len(faults) > 40:
        print(f"  and {len(faults) - 40} more")
    print("flow check: " + ("FAIL" if faults else "PASS"))
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
