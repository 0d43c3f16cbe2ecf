#!/usr/bin/env python3
"""Excerpt of a sign-off report for the run records."""

import argparse
import json
import re
import sys
from pathlib import Path

PREFIX = "report figures"
MODES = ("fast", "slow", "shift")
CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")

# Figures that the documents quote, by the check that gives them
FIGURES = {
    "slack": ["setup_slack_ns", "hold_slack_ns"]
    + [f"{kind}_slack_{mode}_{corner}_ns" for mode in MODES for corner in CORNERS for kind in ("setup", "hold")],
    "clocks": ["clock_latency_ns", "clock_skew_ns", "port_skew_ns", "clock_slew_ps"],
    "power": ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
              "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "workload_ns"],
    "ir": ["ir_drop_pct", "ir_drop_mv"],
    "coverage": ["lines_percent", "branches_percent"],
    "mutants": ["mutants_percent", "control_mutants_percent"],
    "size": ["synth_cells", "logic_cells", "registers"],
    "placement": ["placed_cells", "cell_area_um2", "utilisation_pct"],
    "routing": ["wire_length_um", "vias", "router_violations"],
    "drc": ["drc_violations"],
    "frozen": ["cells_added", "cells_removed", "cells_resized", "cells_moved", "nets_rerouted"],
}

# Check lines that the documents quote
LINES = {
    "coverage": ["lines", "branches"],
    "mutants": ["all", "control"],
    "rtl": ["outputs", "registers", "random"],
    "ir": ["drop/VDD", "drop/VSS"],
    "power": ["total"],
}

LEFTOVER_PATH = re.compile(r"(?:^|[\s(=,;])(/[A-Za-z_]|\.\./)")


def fail(text):
    print(f"{PREFIX}: FAIL: {text}", flush=True)
    sys.exit(1)


def say(text):
    print(f"{PREFIX}: {text}", flush=True)


# Build folders become build/, as seen from the checkout
def shortener(build_roots):
    patterns = []
    for root in build_roots:
        root = root.rstrip("/")
        if not root.startswith("/"):
            fail(f"build root {root} is not an absolute path")
        patterns.append(re.escape(root))
        patterns.append(r"(?:\.\./)+" + re.escape(Path(root).name))
    if not patterns:
        return lambda text: text
    pattern = re.compile("(?:" + "|".join(patterns) + r")(?=/|\b)")
    return lambda text: pattern.sub("build", text)


def check_paths(texts, source):
    for text in texts:
        found = LEFTOVER_PATH.search(text)
        if found:
            fail(f"{source} still holds a path outside build/ after shortening: ...{text[max(0, found.start() - 20):found.start() + 60]}...")


def excerpt(report, run, commit, shorten, source):
    for key in ("name", "version", "verdict", "checks", "figures"):
        if key not in report:
            fail(f"{source} has no '{key}' section")
    checks = report["checks"]
    figures = {}
    skipped = []
    for check, names in FIGURES.items():
        if check not in checks:
            fail(f"{source} has no check '{check}'")
        status = checks[check].get("status")
        if status == "n/a":
            skipped.append(check)
            continue
        for name in names:
            if name not in report["figures"]:
                fail(f"{source}: check '{check}' is {status} but the figure {name} is missing")
            figures[name] = report["figures"][name]
    lines = {}
    for check, names in LINES.items():
        if check not in checks:
            fail(f"{source} has no check '{check}'")
        items = {item.get("name"): item for item in checks[check].get("items", [])}
        lines[check] = {}
        for name in names:
            if name not in items:
                fail(f"{source}: check '{check}' has no line '{name}'")
            lines[check][name] = {"status": items[name].get("status"), "text": shorten(items[name].get("text", ""))}
        notes = [shorten(note) for note in checks[check].get("notes", [])]
        if notes:
            lines[check]["notes"] = notes
    texts = []
    for group in lines.values():
        for name, value in group.items():
            texts.extend(value if name == "notes" else [value["text"]])
    check_paths(texts, source)
    return {
        "excerpt": (f"Figures and lines of the sign-off report of run {run} (commit {commit}), written by "
                    "scripts/report_figures.py. Build folders are shown relative to the checkout (build/...), and "
                    "nothing else in the figures and lines kept was changed. The report's other figures and lines "
                    "were left out."),
        "name": report["name"],
        "version": report["version"],
        "verdict": report["verdict"],
        "release": report.get("release"),
        "checks": {check: body.get("status") for check, body in checks.items()},
        "not_applicable": skipped,
        "figures": figures,
        "lines": lines,
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="report.json or the console lines of a sign-off run")
    parser.add_argument("output")
    parser.add_argument("--run", help="name of the run in the records, for a report.json")
    parser.add_argument("--commit", help="commit that the run signed off, for a report.json")
    parser.add_argument("--build-root", action="append", default=[],
                        help="absolute folder that build/ pointed at during the run")
    args = parser.parse_args()
    source = Path(args.report)
    if not source.is_file():
        fail(f"cannot read {source}")
    shorten = shortener(args.build_root)

    # Console lines: shorten the paths only
    if source.suffix != ".json":
        lines = [shorten(line) for line in source.read_text().splitlines()]
        if not any(line.startswith("SIGNOFF ") for line in lines):
            fail(f"{source} has no SIGNOFF verdict line")
        check_paths(lines, source)
        Path(args.output).write_text("\n".join(lines) + "\n")
        say(f"{source} -> {args.output}, {len(lines)} lines")
        return

    # Report: keep the quoted figures and lines
    if not args.run or not args.commit:
        fail("a report.json needs --run and --commit")
    try:
        report = json.loads(source.read_text())
    except json.JSONDecodeError as error:
        fail(f"cannot parse {source}: {error}")
    result = excerpt(report, args.run, args.commit, shorten, source)
    Path(args.output).write_text(json.dumps(result, indent=1) + "\n")
    say(f"{source} -> {args.output}, {len(result['figures'])} figures, "
        f"{sum(len(group) for group in result['lines'].values())} line groups, verdict {result['verdict']}")


if __name__ == "__main__":
    main()
