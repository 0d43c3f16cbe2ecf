#!/usr/bin/env python3
# Hand-off views against the signed-off layout

import argparse
import csv
import hashlib
import re
import sys
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import layout_netlist  # noqa: E402

SPARE = re.compile(r"spare_c(\d+)_([a-z0-9]+?)_(\d+)$")
STEPPING = re.compile(r"step_bit(\d+)_(hi|lo)$")
failures = 0


def fail(text):
    global failures
    print(f"check views: FAIL: {text}")
    failures += 1


def netlist_digest(path):
    lines = layout_netlist.canonical(layout_netlist.read_verilog(path))
    return hashlib.sha256("\n".join(lines).encode()).hexdigest(), len(lines)


def check_netlists(netlists, export):
    # The hand-off netlists are written from the router's database and the
    # export from the DEF that sign-off read, so they are compared in a
    # canonical form: every logical instance with its master and the net on
    # each pin, and every port's net, sorted. Fill and decap are left out.
    try:
        reference, count = netlist_digest(export)
    except (OSError, ValueError) as error:
        fail(f"cannot read sign-off's export {export}: {error}")
        return
    print(f"check views: sign-off's export {Path(export).name}: {count} instances and ports, canonical sha256 {reference[:12]}")
    for path in netlists:
        try:
            digest, lines = netlist_digest(path)
        except (OSError, ValueError) as error:
            fail(f"cannot read {path}: {error}")
            continue
        if digest != reference:
            fail(f"{Path(path).name}: canonical sha256 {digest[:12]} ({lines} instances and ports), "
                 f"not that of the layout sign-off read ({reference[:12]}, {count})")
        else:
            print(f"check views: {Path(path).name}: the same instances, masters and connections as sign-off's export")


def spare_rows(netlist, units):
    """The spare and stepping tie cells of a DEF as the spare list gives them."""
    rows = {}
    for name, place in units.items():
        pins = netlist.pins.get(name, {})
        rows[name] = (netlist.masters[name], *place, " ".join(sorted(f"{pin}={net}" for pin, net in pins.items())))
    return rows


def read_placements(path, names):
    placements = {}
    units = 1000.0
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            match = re.match(r"\s*- (\S+) \S+ .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if match and layout_netlist.def_name(match.group(1)) in names:
                placements[layout_netlist.def_name(match.group(1))] = (
                    f"{int(match.group(2)) / units:.2f}", f"{int(match.group(3)) / units:.2f}", match.group(4))
    return placements


def check_spares(spares, def_file, start, clusters, rules):
    # Which cells are spares: the clusters spare_c<NN>_<kind>_<i> and the tie
    # pairs step_bit<k>_hi and _lo of the stepping field, each a cell that
    # the start layout does not hold.
    netlist = layout_netlist.read_def(def_file)
    names = {name for name in netlist.masters if SPARE.match(name) or STEPPING.match(name)}
    placed = spare_rows(netlist, read_placements(def_file, names))
    missing_place = names - set(placed)
    if missing_place:
        fail(f"{len(missing_place)} spare cells without a placement in the DEF, such as {sorted(missing_place)[0]}")

    # Count the clusters and their mix
    config = tomllib.loads(Path(rules).read_text())
    kinds = config["kinds"]
    found = {}
    for name in names:
        match = SPARE.match(name)
        if match:
            found.setdefault(int(match.group(1)), []).append((match.group(2), netlist.masters[name]))
    if len(found) != clusters:
        fail(f"{len(found)} spare clusters in the DEF, {clusters} due")
    for cluster, cells in sorted(found.items()):
        for kind, rule in kinds.items():
            have = [cell for name, cell in cells if name == kind]
            if any(cell != rule["cell"] for cell in have):
                fail(f"cluster c{cluster:02d}: a {kind} is not {rule['cell']}")
            if "count" in rule and len(have) != rule["count"]:
                fail(f"cluster c{cluster:02d}: {len(have)} of {kind}, {rule['count']} due")
            if "tie" in rule and not have:
                fail(f"cluster c{cluster:02d}: no {kind}")
        unknown = sorted({name for name, _ in cells} - set(kinds))
        if unknown:
            fail(f"cluster c{cluster:02d}: cells of no listed kind: {unknown}")
    bits = config["stepping"]["bits"]
    stepping = sorted(name for name in names if STEPPING.match(name))
    due = sorted(f"step_bit{bit}_{side}" for bit in range(bits) for side in ("hi", "lo"))
    if stepping != due:
        fail(f"stepping ties {stepping} in the DEF, {due} due")

    # The spares are cells that the start layout does not hold
    start_names = set(layout_netlist.read_def(start).masters)
    old = sorted(names & start_names)
    if old:
        fail(f"{len(old)} spare cells are in the start layout too, such as {old[0]}")
    added = {name for name, master in netlist.masters.items()
             if name not in start_names and not layout_netlist.PHYSICAL.match(master)}
    print(f"check views: {Path(def_file).name}: {len(names)} spare and stepping tie cells, {len(found)} clusters, "
          f"{len(added)} logical cells added to {Path(start).name}, {len(added - names)} of them not spares")

    # Compare the list row by row
    listed = {}
    with open(spares, newline="") as stream:
        lines = [line for line in stream if not line.startswith("#")]
    reader = csv.reader(lines)
    header = next(reader, None)
    if header != ["instance", "cell", "x_um", "y_um", "orient", "group", "pins"]:
        fail(f"{Path(spares).name}: header {header}")
        return
    for row in reader:
        if len(row) != 7:
            fail(f"{Path(spares).name}: row {row[:1]} has {len(row)} fields")
            continue
        if row[0] in listed:
            fail(f"{Path(spares).name}: {row[0]} is listed twice")
        listed[row[0]] = (row[1], row[2], row[3], row[4], row[6])
    for name in sorted(set(placed) - set(listed)):
        fail(f"{Path(spares).name}: {name} ({placed[name][0]}) is placed in the DEF and not listed")
    for name in sorted(set(listed) - set(placed)):
        fail(f"{Path(spares).name}: {name} is listed and is no spare or stepping tie of the DEF")
    for name in sorted(set(listed) & set(placed)):
        if listed[name] != placed[name]:
            fail(f"{Path(spares).name}: {name} is listed as {listed[name]}, the DEF has {placed[name]}")
    print(f"check views: {Path(spares).name}: {len(listed)} rows, {len(placed)} spare and stepping tie cells in the DEF")


def main():
    parser = argparse.ArgumentParser(description="Check the hand-off netlists and the spare-cell list against the layout that sign-off read.")
    parser.add_argument("--netlist", action="append", default=[], help="hand-off netlist written from the final layout")
    parser.add_argument("--export", help="sign-off's own netlist export of the layout it read")
    parser.add_argument("--spares", help="the spare-cell list")
    parser.add_argument("--def", dest="def_file", help="the DEF that sign-off read")
    parser.add_argument("--start", help="the DEF that the spares were added to")
    parser.add_argument("--clusters", type=int)
    parser.add_argument("--rules", default=str(Path(__file__).resolve().parent / "check_spares.toml"))
    args = parser.parse_args()

    if not (args.netlist or args.spares):
        fail("nothing to check")
    if args.netlist:
        if not args.export:
            fail("--netlist needs --export")
        else:
            check_netlists(args.netlist, args.export)
    if args.spares:
        if not (args.def_file and args.start and args.clusters):
            fail("--spares needs --def, --start and --clusters")
        else:
            try:
                check_spares(args.spares, args.def_file, args.start, args.clusters, args.rules)
            except (OSError, ValueError, KeyError) as error:
                fail(f"cannot check the spare list: {error!r}")
    if failures:
        print(f"check views: FAIL, {failures} problems")
        sys.exit(1)
    print("check views: PASS")


if __name__ == "__main__":
    main()
