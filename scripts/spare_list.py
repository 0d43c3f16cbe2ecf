#!/usr/bin/env python3
"""Spare-cell list of a final DEF"""

import argparse
import csv
import re
import sys

SPARE = re.compile(r"(spare_c(\d+)_\w+|step_bit(\d+)_(hi|lo))$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the placed spares and the nets on their pins
    units = 1000.0
    cells = {}
    pins = {}
    section = None
    entry = ""
    with open(args.def_file) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif re.match(r"(COMPONENTS|NETS) ", line):
                section = line.split()[0]
            elif line.startswith("END "):
                section = None
            elif section:
                entry += line
                if not line.rstrip().endswith(";"):
                    continue
                text, entry = entry, ""
                match = re.match(r"\s*- (\S+) (\S+)", text)
                if not match:
                    continue
                name, second = match.groups()
                if section == "COMPONENTS" and SPARE.match(name):
                    place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text)
                    cells[name] = (second, int(place.group(1)) / units, int(place.group(2)) / units, place.group(3))
                elif section == "NETS":
                    for instance, pin in re.findall(r"\( (\S+) (\S+) \)", text.split("+ ROUTED")[0]):
                        if SPARE.match(instance):
                            pins.setdefault(instance, []).append(f"{pin}={name}")
    if not cells:
        sys.exit(f"spare-list: no spare cells in {args.def_file}")

    # One row a cell, by cluster
    def order(name):
        match = SPARE.match(name)
        return (0, int(match.group(2)), name) if match.group(2) else (1, int(match.group(3)), name)

    with open(args.out, "w", newline="") as stream:
        writer = csv.writer(stream)
        stream.write(f"# spare cells and stepping ties, written by scripts/spare_list.py from {args.def_file}\n")
        writer.writerow(["instance", "cell", "x_um", "y_um", "orient", "group", "pins"])
        for name in sorted(cells, key=order):
            cell, x, y, orient = cells[name]
            match = SPARE.match(name)
            group = f"c{int(match.group(2)):02d}" if match.group(2) else f"stepping bit {match.group(3)}"
            writer.writerow([name, cell, f"{x:.2f}", f"{y:.2f}", orient, group, " ".join(sorted(pins.get(name, [])))])
    print(f"spare-list: {len(cells)} cells written to {args.out}")


if __name__ == "__main__":
    main()
