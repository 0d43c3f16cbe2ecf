#!/usr/bin/env python3
"""Worst paths and congestion for a run record."""

import argparse
import re
import sys
from pathlib import Path

MODES = ("fast", "slow", "shift")
SLOW = "slow_1p08V_125C"
FAST = "fast_1p32V_m40C"


def fail(text):
    print(f"signoff excerpt: FAIL: {text}")
    sys.exit(1)


# Split a timing report into paths, each with its slack
def read_paths(report):
    if not report.is_file():
        fail(f"cannot read {report}")
    paths = []
    for block in re.split(r"\n(?=Startpoint:)", report.read_text()):
        if not block.startswith("Startpoint:"):
            continue
        slack = re.search(r"([-0-9.]+)\s+slack \((?:MET|VIOLATED)\)", block)
        if not slack:
            fail(f"a path in {report} has no slack line")
        paths.append((float(slack.group(1)), block))
    if not paths:
        fail(f"no paths in {report}")
    return sorted(paths, key=lambda path: path[0])


# Keep the start, end, group and the data path's cells
def summarize(slack, block, lines):
    start = re.search(r"Startpoint: (\S+)", block).group(1)
    end = re.search(r"Endpoint: (\S+)", block).group(1)
    group = re.search(r"Path Group: (.*)", block)
    text = [f"  slack {slack:+.3f} ns, {group.group(1) if group else 'no group'}: {start} -> {end}"]
    arrival = block.split("data arrival time")[0]
    steps = [line for line in arrival.splitlines() if re.search(r"[\^v] \S+ \(", line)]
    for line in steps[-lines:]:
        text.append("    " + " ".join(line.split()[-4:]))
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("signoff_dir", help="folder of a sign-off run")
    parser.add_argument("route_log", help="the global router's log of the same layout")
    parser.add_argument("output")
    parser.add_argument("--lines", type=int, default=4, help="cells of each data path to show")
    args = parser.parse_args()
    timing = Path(args.signoff_dir) / "timing"
    out = []

    for mode in MODES:
        paths = read_paths(timing / mode / SLOW / "setup.rpt")
        out.append(f"{mode} mode, slow corner, three worst setup paths:")
        for slack, block in paths[:3]:
            out += summarize(slack, block, args.lines)
    for mode in MODES:
        paths = read_paths(timing / mode / FAST / "hold.rpt")
        out.append(f"{mode} mode, fast corner, worst hold path:")
        out += summarize(*paths[0], args.lines)

    # Inferred clock gating checks, setup at the slow corner and hold at the
    # fast one. Only shift mode has them: in the other modes case analysis
    # holds the clock switch's gates, and the clock gate cells' own checks
    # are in the clock check's report.
    found = 0
    for mode in MODES:
        for corner, report, kind in ((SLOW, "setup.rpt", "setup"), (FAST, "hold.rpt", "hold")):
            gating = [path for path in read_paths(timing / mode / corner / report)
                      if re.search(r"Path Group: gated clock", path[1])]
            if not gating:
                out.append(f"{mode} mode, no inferred clock gating {kind} check")
                continue
            found += 1
            out.append(f"{mode} mode, worst inferred clock gating {kind} check:")
            out += summarize(*gating[0], 2)
    if not found:
        fail("no inferred clock gating check in any mode")

    # Congestion table of the global router
    log = Path(args.route_log)
    if not log.is_file():
        fail(f"cannot read {log}")
    text = log.read_text()
    table = re.search(r"Final congestion report:\n(.*?\nTotal[^\n]*)", text, re.S)
    if not table:
        fail(f"no final congestion report in {log}")
    out.append("global route, final congestion report:")
    out += ["  " + line for line in table.group(1).splitlines()]
    length = re.search(r"Total wirelength: (\d+) um", text)
    if length:
        out.append(f"  total wirelength {length.group(1)} um")

    Path(args.output).write_text("\n".join(out) + "\n")
    print("\n".join(out))


if __name__ == "__main__":
    main()
