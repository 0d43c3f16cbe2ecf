#!/usr/bin/env python3
"""Spare cluster centres"""

import argparse
import os
import re
import sys

import numpy as np

MACRO_LEF = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/{}.lef"
REGISTER = re.compile(r"sg13g2_s?df")


def read_def(path):
    """Registers' centres and macro boxes of a placed DEF, in um"""
    registers = []
    macros = []
    sizes = {}
    units = 1000.0
    die = None
    inside = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) / units for value in re.findall(r"-?\d+", line)]
                die = numbers[:4]
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*- (\S+) (\S+) .*\( (-?\d+) (-?\d+) \) (\S+)", line)
                if not match:
                    continue
                name, master, x, y, orient = match.groups()
                x = int(x) / units
                y = int(y) / units
                if REGISTER.match(master):
                    registers.append((x, y))
                elif master.startswith("RM_IHPSG13"):
                    if master not in sizes:
                        with open(os.path.expandvars(MACRO_LEF.format(master))) as lef:
                            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef.read())
                        sizes[master] = (float(size.group(1)), float(size.group(2)))
                    width, height = sizes[master]
                    if orient in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    macros.append((x, y, x + width, y + height))
    if die is None or not registers:
        sys.exit(f"spare-sites: no die or no registers in {path}")
    return np.array(registers), macros, die


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--radius", type=float, default=145.0, help="Manhattan reach of a cluster, um")
    parser.add_argument("--step", type=float, default=10.0, help="grid of candidate centres, um")
    parser.add_argument("--margin", type=float, default=20.0, help="distance kept from die edge and macros, um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    registers, macros, die = read_def(args.def_file)

    # Registers are measured from their cell's middle (scan flop, 16.8 x 3.78 um)
    registers = registers + np.array([8.4, 1.89])

    # Candidate centres outside the macros
    xs = np.arange(die[0] + args.margin, die[2] - args.margin, args.step)
    ys = np.arange(die[1] + args.margin, die[3] - args.margin, args.step)
    grid = np.array([(x, y) for y in ys for x in xs])
    free = np.ones(len(grid), bool)
    for x_low, y_low, x_high, y_high in macros:
        free &= ~((grid[:, 0] > x_low - args.margin) & (grid[:, 0] < x_high + args.margin)
                  & (grid[:, 1] > y_low - args.margin) & (grid[:, 1] < y_high + args.margin))
    grid = grid[free]

    # Cover every register, taking the centre that reaches most of those left
    reach = (np.abs(grid[:, None, 0] - registers[None, :, 0])
             + np.abs(grid[:, None, 1] - registers[None, :, 1])) <= args.radius
    left = np.ones(len(registers), bool)
    chosen = []
    while left.any():
        counts = reach[:, left].sum(axis=1)
        best = int(counts.argmax())
        if counts[best] == 0:
            sys.exit("spare-sites: registers out of reach of every candidate")
        chosen.append(best)
        left &= ~reach[best]
    centres = grid[chosen]

    # Number the clusters by row, then column
    order = np.lexsort((centres[:, 0], centres[:, 1]))
    centres = centres[order]
    distance = (np.abs(centres[:, None, 0] - registers[None, :, 0])
                + np.abs(centres[:, None, 1] - registers[None, :, 1])).min(axis=0)
    with open(args.out, "w") as stream:
        stream.write(f"# spare cluster centres, um, written by scripts/spare_sites.py from {args.def_file}\n")
        stream.write(f"# {len(registers)} registers, reach {args.radius:.0f} um, largest distance {distance.max():.1f} um\n")
        for index, (x, y) in enumerate(centres):
            stream.write(f"c{index:02d} {x:.1f} {y:.1f}\n")
    print(f"spare-sites: {len(centres)} clusters cover {len(registers)} registers within "
          f"{distance.max():.1f} um (reach {args.radius:.0f} um)")


if __name__ == "__main__":
    main()
