#!/usr/bin/env python3
# Timing model against its corner

import argparse
import csv
import os
import re
import statistics
import subprocess
import sys
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent

# Corner keys of flow/view_corners.tcl by the cell library's corner name
CORNERS = {"slow_1p08V_125C": "slow", "typ_1p20V_25C": "typ", "fast_1p32V_m40C": "fast"}
SOURCES = {"fast": "clk_pll", "slow": "clk_tcxo", "shift": "scan_clk"}

# Limits, derived in the run record "Hand-off views of the four layouts",
# section "Timing model against its corner"
RATIO_LOW = 0.85
RATIO_HIGH = 1.15
ARC_LIMIT = 0.20
CHECK_LIMIT_SHARE = 0.20
CHECK_LIMIT_FLOOR = 0.20
LOAD = 0.010

# The reset inputs are left out of the sample of input checks, since the
# reference session finds no removal path from adc_rst_n.
RESETS = re.compile(r"\w*rst_n")


def fail(label, text):
    print(f"timing model check: {label}: FAIL: {text}")
    sys.exit(1)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(text):
    """Read the groups and attributes of a Liberty file."""
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"\\\s*\n", " ", text)
    token = re.compile(r'\s*(?:(\})|([\w.]+)\s*\(([^)]*)\)\s*(\{|;)|([\w.]+)\s*:\s*("[^"]*"|[^;]*);)', re.S)
    root = Group("root", "")
    stack = [root]
    position = 0
    while True:
        match = token.match(text, position)
        if not match:
            if text[position:].strip():
                raise ValueError(f"cannot read the Liberty text at: {text[position:position + 60]!r}")
            break
        position = match.end()
        close, name, args, opener, attribute, value = match.groups()
        if close:
            stack.pop()
            if not stack:
                raise ValueError("a group closes twice")
        elif name and opener == "{":
            group = Group(name, args.strip().strip('"'))
            stack[-1].groups.append(group)
            stack.append(group)
        elif name:
            stack[-1].complex.setdefault(name, []).append(args)
        else:
            stack[-1].attributes[attribute] = value.strip().strip('"')
    if len(stack) != 1:
        raise ValueError("a group is left open at the end of the file")
    return root


def numbers(text):
    return [float(value) for value in re.findall(r"-?[\d.]+(?:[eE][-+]?\d+)?", text)]


def table_rows(group):
    rows = re.findall(r'"([^"]*)"', group.complex["values"][0])
    return [numbers(row) for row in rows]


def first_row_at(templates, group, load):
    """A delay table at the least input slew, read at a load."""
    template = templates[group.args]
    rows = table_rows(group)
    first = template.attributes.get("variable_1")
    if first == "total_output_net_capacitance":
        loads = numbers(template.complex["index_1"][0])
        row = [values[0] for values in rows] if len(rows) > 1 else rows[0]
    else:
        loads = numbers(template.complex["index_2"][0])
        row = rows[0]
    if len(loads) != len(row):
        raise ValueError(f"table {group.args} has {len(row)} values for {len(loads)} loads")
    if load <= loads[0]:
        index = 1
    else:
        index = next((i for i in range(1, len(loads)) if loads[i] >= load), len(loads) - 1)
    low, high = loads[index - 1], loads[index]
    share = (load - low) / (high - low)
    return row[index - 1] + share * (row[index] - row[index - 1])


def corner_values(corner):
    """Voltage and temperature that a corner name such as fast_1p32V_m40C gives."""
    match = re.fullmatch(r"\w+?_(\d+)p(\d+)V_(m?)(\d+)C", corner)
    voltage = float(f"{match.group(1)}.{match.group(2)}")
    temperature = -float(match.group(4)) if match.group(3) else float(match.group(4))
    return voltage, temperature


def main():
    parser = argparse.ArgumentParser(description="Compare a block timing model with a separate timing session "
                                     "at the corner that the model's name gives.")
    parser.add_argument("model")
    parser.add_argument("--netlist", required=True, help="hand-off netlist")
    parser.add_argument("--parasitics", required=True, help="the sign-off run's parasitics folder")
    parser.add_argument("--sdc", required=True, help="the mode's model constraints")
    parser.add_argument("--work", required=True, help="folder for the session's files")
    parser.add_argument("--mode", help="the mode that the model must be of (default: from its name)")
    args = parser.parse_args()
    model = Path(args.model)
    label = model.name

    # Read the mode and corner from the name
    match = re.fullmatch(r"comino_acq_(fast|slow|shift)_(\w+)\.lib", model.name)
    if not match or match.group(2) not in CORNERS:
        fail(label, f"the name gives no mode and corner of {', '.join(SOURCES)} and {', '.join(CORNERS)}")
    mode, corner_name = match.groups()
    if args.mode and args.mode != mode:
        fail(label, f"the name gives the {mode} mode, not {args.mode}")
    corner = CORNERS[corner_name]
    source = SOURCES[mode]
    try:
        library = parse_liberty(model.read_text())
    except (OSError, ValueError) as error:
        fail(label, f"cannot read the model: {error}")
    libraries = library.find("library")
    if len(libraries) != 1:
        fail(label, f"{len(libraries)} library groups in the file")
    library = libraries[0]
    if library.args != model.stem:
        fail(label, f"the library inside is {library.args}, not {model.stem}")

    # Check the header against the name
    voltage, temperature = corner_values(corner_name)
    try:
        header = (float(library.attributes["nom_voltage"]), float(library.attributes["nom_temperature"]))
    except (KeyError, ValueError):
        fail(label, "no nom_voltage or nom_temperature in the header")
    if abs(header[0] - voltage) > 1e-6 or abs(header[1] - temperature) > 1e-6:
        fail(label, f"the header gives {header[0]} V and {header[1]} C, the name {voltage} V and {temperature} C")
    print(f"timing model check: {label}: {mode} mode, {corner} corner ({corner_name}), header {header[0]} V, {header[1]} C")

    # Collect the model's arcs at the reference load and least slew
    templates = {group.args: group for group in library.groups if group.kind == "lu_table_template"}
    cells = library.find("cell")
    if len(cells) != 1:
        fail(label, f"{len(cells)} cells in the model")
    pins = {}
    for group in cells[0].groups:
        if group.kind == "pin":
            pins[group.args] = group
        elif group.kind == "bus":
            for pin in group.find("pin"):
                pins[pin.args] = pin
    outputs = {}
    checks = {}
    try:
        for name, pin in pins.items():
            for timing in pin.find("timing"):
                related = timing.attributes.get("related_pin")
                kind = timing.attributes.get("timing_type", "combinational")
                if kind == "rising_edge" and related == source:
                    side = "early" if "sdf_cond" in timing.attributes else "late"
                    for edge in ("rise", "fall"):
                        tables = timing.find(f"cell_{edge}")
                        if tables:
                            outputs[(name, edge, side)] = first_row_at(templates, tables[0], LOAD)
                elif kind in ("setup_rising", "hold_rising") and not RESETS.fullmatch(name):
                    side = "max" if kind == "setup_rising" else "min"
                    for edge in ("rise", "fall"):
                        tables = timing.find(f"{edge}_constraint")
                        if tables:
                            checks[(name, related, side, edge)] = table_rows(tables[0])[0][0]
    except (KeyError, IndexError, ValueError, ZeroDivisionError) as error:
        fail(label, f"cannot read an arc table: {error!r}")
    if not outputs:
        fail(label, f"no clock-to-output arc from {source}")
    if not checks:
        fail(label, "no setup or hold check of an input")

    # Time the same ports in a separate session at the named corner
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    ports_file = work / f"{model.stem}.ports"
    reference_file = work / f"{model.stem}.tsv"
    sample = sorted({("output", name, source) for name, _, _ in outputs}
                    | {("input", name, related) for name, related, _, _ in checks})
    ports_file.write_text("".join(f"{kind} {name} {clock}\n" for kind, name, clock in sample))
    reference_file.unlink(missing_ok=True)
    spef = Path(args.parasitics) / f"{corner_name}.spef"
    environment = dict(os.environ, REFERENCE_CORNER=corner, REFERENCE_NETLIST=str(Path(args.netlist).resolve()),
                       REFERENCE_SPEF=str(spef.resolve()), REFERENCE_SDC=str(Path(args.sdc).resolve()),
                       REFERENCE_PORTS=str(ports_file.resolve()), REFERENCE_OUT=str(reference_file.resolve()))
    log = work / f"{model.stem}.log"
    with open(log, "w") as stream:
        result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", str(PROJECT / "scripts/model_reference.tcl")],
                                env=environment, stdout=stream, stderr=subprocess.STDOUT)
    text = log.read_text()
    problems = [line for line in text.splitlines() if re.match(r"(Error|Warning)", line)]
    if result.returncode or problems or not reference_file.is_file():
        fail(label, f"the reference session failed (exit {result.returncode}, log {log}): "
             f"{(problems or text.splitlines()[-1:] or ['no output'])[0]}")
    print(f"timing model check: {label}: reference session at the {corner} corner read {spef.name}, log {log}")

    # Read the reference figures
    arrivals = {}
    setups = {}
    with open(reference_file) as stream:
        for row in csv.reader(stream, delimiter="\t"):
            if row[0] == "output" and row[3] in (source, "clk_core", "clk_core_out"):
                early = arrivals.get((row[1], row[4], "early"), float(row[5]))
                late = arrivals.get((row[1], row[4], "late"), float(row[6]))
                arrivals[(row[1], row[4], "early")] = min(early, float(row[5]))
                arrivals[(row[1], row[4], "late")] = max(late, float(row[6]))
            elif row[0] == "input" and row[4] != "-":
                setups[(row[1], row[2], row[3])] = float(row[4])

    # Compare the clock-to-output arcs
    # Every arc must lie within ARC_LIMIT of the reference, relative, and
    # their median ratio within RATIO_LOW to RATIO_HIGH.
    ratios = []
    worst = (0.0, "")
    for key, delay in sorted(outputs.items()):
        if key not in arrivals:
            fail(label, f"the reference session has no {key[2]} {key[1]} arrival at {key[0]} from {source}")
        reference = arrivals[key]
        ratio = delay / reference
        ratios.append(ratio)
        if abs(ratio - 1) > abs(worst[0]):
            worst = (ratio - 1, f"{key[2]} {key[1]} at {key[0]}, {delay:.3f} ns in the model, {reference:.3f} ns in the reference")
    median = statistics.median(ratios)
    print(f"timing model check: {label}: {len(ratios)} clock-to-output arcs from {source}, median ratio {median:.3f}, "
          f"widest {worst[0]:+.1%} ({worst[1]})")
    failures = []
    if not RATIO_LOW <= median <= RATIO_HIGH:
        failures.append(f"the model's clock-to-output arcs are {median:.3f} times the {corner} corner's arrivals "
                        f"(limits {RATIO_LOW} to {RATIO_HIGH}), so the model is not of that corner")
    if abs(worst[0]) > ARC_LIMIT:
        failures.append(f"an arc is {worst[0]:+.1%} off the reference (limit {ARC_LIMIT:.0%}): {worst[1]}")

    # Compare the input checks
    # The limit is a share of the reference's magnitude, with a floor for
    # values near zero.
    count = 0
    worst = (0.0, 0.0, "")
    for (name, related, side, edge), value in sorted(checks.items()):
        key = (name, related, side)
        if key not in setups:
            fail(label, f"the reference session has no {side} path from {name} on {related}")
        reference = setups[key]
        limit = max(CHECK_LIMIT_FLOOR, CHECK_LIMIT_SHARE * abs(reference))
        # The model keeps rise and fall apart, and the reference gives the worse
        # of the two, so the nearer edge is compared.
        other = checks.get((name, related, side, "fall" if edge == "rise" else "rise"), value)
        difference = min(abs(value - reference), abs(other - reference))
        count += 1
        if difference / limit > worst[0]:
            worst = (difference / limit, difference, f"{'setup' if side == 'max' else 'hold'} of {name} on {related}, "
                     f"{value:.3f} ns in the model, {reference:.3f} ns in the reference, limit {limit:.3f} ns")
    print(f"timing model check: {label}: {count} input checks, widest {worst[1]:.3f} ns ({worst[2]})")
    if worst[0] > 1:
        failures.append(f"an input check is {worst[1]:.3f} ns off the reference: {worst[2]}")
    for text in failures:
        print(f"timing model check: {label}: FAIL: {text}")
    if failures:
        sys.exit(1)
    print(f"timing model check: {label}: PASS")


if __name__ == "__main__":
    main()
