#!/usr/bin/env python3
"""Placement picture by unit."""

import argparse
import collections
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

UNITS = [
    ("u_capture", "#1f77b4"),
    ("u_replay", "#17becf"),
    ("u_carrier", "#bcbd22"),
    ("u_replica", "#8c564b"),
    ("u_correlator", "#2ca02c"),
    ("u_metric", "#d62728"),
    ("u_validate", "#ff7f0e"),
    ("u_report", "#9467bd"),
    ("u_scheduler", "#e377c2"),
    ("u_regs", "#000000"),
]
OTHER = "#c7c7c7"
MACRO = "#7f7f7f"
WIDTH = 1200


def fail(text):
    print(f"unit picture: FAIL: {text}")
    sys.exit(1)


# Read cell sizes from the LEF files
def read_sizes(lef_files):
    sizes = {}
    for lef in lef_files:
        macro = None
        for line in Path(lef).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


# Read the components and the nets of a DEF
def read_def(path):
    text = Path(path).read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    components = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S)
    nets = re.search(r"\nNETS \d+ ;(.*?)\nEND NETS", text, re.S)
    if not (units and die and components and nets):
        fail(f"{path} lacks UNITS, DIEAREA, COMPONENTS or NETS")
    scale = float(units.group(1))
    cells = {}
    for entry in components.group(1).split(";"):
        found = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if found:
            name, master, x, y, orient = found.groups()
            cells[name.replace("\\", "")] = (master, int(x) / scale, int(y) / scale, orient)
    connections = []
    for entry in nets.group(1).split(";"):
        head = re.match(r"\s*-\s+(\S+)", entry)
        if not head:
            continue
        body = entry.split("+ ROUTED")[0].split("+ USE")[0]
        members = [name.replace("\\", "") for name, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body) if name != "PIN"]
        connections.append((head.group(1).replace("\\", ""), members))
    x0, y0, x1, y1 = (int(value) / scale for value in die.groups())
    return cells, connections, (x0, y0, x1, y1)


def unit_of(name):
    for unit, _ in UNITS:
        if name.startswith(unit + ".") or name.startswith(unit + "_"):
            return unit
    return None


# Give each cell a unit: by its own name, else by the names of its nets and
# of the named cells that share them
def assign_units(cells, connections, sizes):
    assigned = {name: unit_of(name) for name in cells}
    votes = collections.defaultdict(collections.Counter)
    for net, members in connections:
        if len(members) > 40:
            continue
        net_unit = unit_of(net)
        named = [assigned[member] for member in members if member in assigned and assigned[member]]
        for member in members:
            if member in assigned and not assigned[member]:
                if net_unit:
                    votes[member][net_unit] += 2
                for unit in named:
                    votes[member][unit] += 1
    for name, counter in votes.items():
        assigned[name] = counter.most_common(1)[0][0]
    return assigned


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("output")
    parser.add_argument("--table", help="write cell counts and centres by unit to this file")
    args = parser.parse_args()

    kit = Path(os.environ.get("PDK_ROOT", "")) / "ihp-sg13g2/libs.ref"
    lefs = [kit / "sg13g2_stdcell/lef/sg13g2_stdcell.lef"]
    lefs += sorted((kit / "sg13g2_sram/lef").glob("RM_IHPSG13_*_c2_bm_bist.lef"))
    for lef in lefs:
        if not lef.is_file():
            fail(f"cannot read {lef}")
    sizes = read_sizes(lefs)

    print(f"unit picture: reading {args.def_file}")
    cells, connections, die = read_def(args.def_file)
    if not cells:
        fail("no placed cells")
    assigned = assign_units(cells, connections, sizes)

    # Draw
    x0, y0, x1, y1 = die
    scale = WIDTH / (x1 - x0)
    height = int((y1 - y0) * scale) + 1
    legend = 150
    colours = dict(UNITS)
    lines = [f"viewbox 0 0 {WIDTH + legend} {height}", "fill white", f"rectangle 0,0 {WIDTH + legend},{height}"]
    counts = collections.Counter()
    centres = collections.defaultdict(lambda: [0.0, 0.0, 0.0])
    macros = []
    missing = set()
    for name, (master, x, y, orient) in cells.items():
        if master not in sizes:
            missing.add(master)
            continue
        if master.startswith("sg13g2_fill") or master.startswith("sg13g2_decap"):
            continue
        width, tall = sizes[master]
        if orient in ("R90", "R270", "MXR90", "MYR90"):
            width, tall = tall, width
        if master.startswith("RM_IHPSG13"):
            macros.append((name, x, y, width, tall))
            continue
        unit = assigned.get(name)
        counts[unit or "other"] += 1
        area = width * tall
        centre = centres[unit or "other"]
        centre[0] += (x + width / 2) * area
        centre[1] += (y + tall / 2) * area
        centre[2] += area
        left = (x - x0) * scale
        top = height - (y + tall - y0) * scale
        lines.append(f"fill {colours.get(unit, OTHER)}")
        lines.append(f"rectangle {left:.1f},{top:.1f} {left + max(width * scale, 1):.1f},{top + max(tall * scale, 1):.1f}")
    if missing:
        fail(f"no LEF size for {sorted(missing)[:5]}")
    for name, x, y, width, tall in macros:
        left = (x - x0) * scale
        top = height - (y + tall - y0) * scale
        lines.append(f"fill none stroke {MACRO} stroke-width 2")
        lines.append(f"rectangle {left:.1f},{top:.1f} {left + width * scale:.1f},{top + tall * scale:.1f}")
        lines.append("stroke none fill #404040 font DejaVu-Sans font-size 13")
        lines.append(f"text {left + 6:.1f},{top + 18:.1f} '{name.split('.')[0]}'")
    for index, (unit, colour) in enumerate(UNITS + [("other", OTHER)]):
        top = 20 + index * 22
        lines.append(f"stroke none fill {colour}")
        lines.append(f"rectangle {WIDTH + 10},{top} {WIDTH + 24},{top + 14}")
        lines.append("fill black font DejaVu-Sans font-size 13")
        lines.append(f"text {WIDTH + 30},{top + 12} '{unit}'")
    with tempfile.TemporaryDirectory() as folder:
        mvg = Path(folder) / "picture.mvg"
        mvg.write_text("\n".join(lines) + "\n")
        result = subprocess.run(["convert", "-size", f"{WIDTH + legend}x{height}", f"mvg:{mvg}", args.output],
                                capture_output=True, text=True)
    if result.returncode != 0 or not Path(args.output).is_file():
        fail(f"convert failed: {result.stderr.strip()}")
    print(f"unit picture: wrote {args.output}")

    # Report the counts and the area-weighted centre of each unit
    table = ["unit            cells   centre x um  centre y um"]
    for unit in [unit for unit, _ in UNITS] + ["other"]:
        sum_x, sum_y, area = centres[unit]
        if area:
            table.append(f"{unit:<14} {counts[unit]:>6}  {sum_x / area:>11.0f}  {sum_y / area:>11.0f}")
    for name, x, y, width, tall in sorted(macros):
        table.append(f"{name.split('.')[0]:<14} macro   {x + width / 2:>11.0f}  {y + tall / 2:>11.0f}")
    print("\n".join(table))
    if args.table:
        Path(args.table).write_text("\n".join(table) + "\n")


if __name__ == "__main__":
    main()
