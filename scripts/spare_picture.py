#!/usr/bin/env python3
"""Spare clusters marked on a picture of the die"""

import argparse
import re
import subprocess
import sys
from collections import defaultdict


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("picture", help="picture of exactly the die area")
    parser.add_argument("def_file")
    parser.add_argument("out")
    parser.add_argument("--width", type=int, default=600)
    parser.add_argument("--used", help="list of the spare cells that a metal-only change uses")
    args = parser.parse_args()

    # Die and cluster centres from the DEF
    text = open(args.def_file).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    cells = defaultdict(list)
    for cluster, x, y in re.findall(r"- spare_c(\d+)_\S+ \S+ \+ PLACED \( (\d+) (\d+) \)", text):
        cells[cluster].append((int(x) / units, int(y) / units))
    if not cells:
        sys.exit(f"spare-picture: no spare clusters in {args.def_file}")

    # Clusters with a used spare, drawn in red
    used = set()
    if args.used:
        for name in open(args.used).read().split():
            match = re.match(r"spare_c(\d+)_", name)
            if not match or match.group(1) not in cells:
                sys.exit(f"spare-picture: {name} in {args.used} is no spare of {args.def_file}")
            used.add(match.group(1))

    # Map the die onto the picture
    size = subprocess.run(["identify", "-format", "%w %h", args.picture], capture_output=True, text=True, check=True)
    width, height = (int(value) for value in size.stdout.split())
    draw = []
    radius = max(4, width // 150)
    for cluster, points in sorted(cells.items(), key=lambda item: item[0] in used):
        x = sum(point[0] for point in points) / len(points)
        y = sum(point[1] for point in points) / len(points)
        column = (x - die[0]) / (die[2] - die[0]) * width
        row = (die[3] - y) / (die[3] - die[1]) * height
        draw += ["-fill", "#ff2020" if cluster in used else "#ffff00",
                 "-draw", f"circle {column:.0f},{row:.0f} {column + radius:.0f},{row:.0f}"]
    subprocess.run(["convert", args.picture, "-stroke", "black", "-strokewidth", "3", *draw,
                    "-resize", f"{args.width}x", "-colors", "64", args.out], check=True)
    print(f"spare-picture: {len(cells)} clusters marked on {args.out}, {len(used)} with used spares")


if __name__ == "__main__":
    main()
