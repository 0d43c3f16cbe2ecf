#!/usr/bin/env python3
# Cell count against the plan

import re
import sys

PLANNED = 31000
TOLERANCE = 0.10
CELL = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+\S+\s*\(")


def fail(text, figure=None):
    print(f"check_size: {text}")
    print(f"check_size: FAIL {figure}" if figure else "check_size: FAIL")
    sys.exit(1)


def main():
    path = sys.argv[1] if len(sys.argv) > 1 else "build/flow/synth/comino_acq.v"
    print(f"check_size: reading {path}")
    try:
        with open(path) as stream:
            lines = stream.readlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not any(line.startswith("module comino_acq") for line in lines):
        fail(f"{path} holds no module comino_acq")

    # Count kit cells and macros
    cells = 0
    macros = 0
    for line in lines:
        match = CELL.match(line)
        if match is None:
            continue
        if match.group(1).startswith("RM_IHPSG13"):
            macros += 1
        else:
            cells += 1
    if cells == 0:
        fail(f"no kit cell found in {path}")

    # Judge against the planned size, with the same margin on both sides
    low = round(PLANNED * (1 - TOLERANCE))
    high = round(PLANNED * (1 + TOLERANCE))
    change = 100.0 * (cells - PLANNED) / PLANNED
    print(f"check_size: {cells} cells and {macros} SRAM macros, {change:+.1f}% against the planned {PLANNED} "
          f"({low} to {high})")
    if macros != 9:
        fail(f"{macros} SRAM macros, the design has 9", "macros")
    if cells < low:
        fail(f"{cells} cells lie below {low}", "lower_bound")
    if cells > high:
        fail(f"{cells} cells lie above {high}", "upper_bound")
    print("check_size: PASS")


if __name__ == "__main__":
    main()
