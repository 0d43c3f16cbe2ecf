#!/usr/bin/env python3
# Spare cells and stepping ties in a final DEF

import argparse
import os
import re
import sys
import tomllib
from collections import Counter, defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CONFIG = ROOT / "scripts" / "check_spares.toml"
SPARE = re.compile(r"spare_c(\d+)_([a-z0-9]+)_(\d+)$")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)(.*)$", re.S)
HELD = re.compile(r"\b(Metal5|Via4\w*|TopVia\w*|TopMetal\w*)\b")
PLACEMENT = re.compile(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")


def say(text):
    print(f"check_spares: {text}", flush=True)


def fail(text):
    say(text)
    say("FAIL")
    sys.exit(1)


def read_lef(path):
    """Size and signal pins of every macro."""
    macros = {}
    macro = None
    pin = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = {"size": None, "inputs": [], "outputs": []}
            macros[words[1]] = macro
        elif macro is None:
            continue
        elif words[0] == "SIZE" and pin is None:
            macro["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = {"name": words[1], "direction": None, "use": "SIGNAL"}
        elif pin is not None and words[0] == "DIRECTION":
            pin["direction"] = words[1]
        elif pin is not None and words[0] == "USE":
            pin["use"] = words[1]
        elif pin is not None and words[0] == "END" and len(words) > 1 and words[1] == pin["name"]:
            if pin["use"] not in ("POWER", "GROUND"):
                if pin["direction"] == "INPUT":
                    macro["inputs"].append(pin["name"])
                elif pin["direction"] == "OUTPUT":
                    macro["outputs"].append(pin["name"])
            pin = None
    if not macros:
        raise ValueError(f"no macros in {path}")
    return macros


def read_sequential(path):
    """Names of the flop and latch cells, clock gates left out."""
    text = Path(path).read_text()
    names = set()
    for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
        depth = 1
        position = match.end()
        while depth and position < len(text):
            if text[position] == "{":
                depth += 1
            elif text[position] == "}":
                depth -= 1
            position += 1
        body = text[match.end():position]
        if "clock_gating_integrated_cell" in body:
            continue
        if re.search(r"\b(ff|latch)\s*\(", body):
            names.add(match.group(1))
    if not names:
        raise ValueError(f"no sequential cells in {path}")
    return names


def read_def(path):
    """Units, placed components and the pins of every net."""
    units = None
    components = {}
    nets = {}
    section = None
    statement = []
    connections = []
    in_connections = False
    held = set()
    with open(path) as stream:
        for line in stream:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    units = int(stripped.split()[3])
                elif stripped.startswith("COMPONENTS "):
                    section = "components"
                elif stripped.startswith("NETS "):
                    section = "nets"
                continue
            if stripped.startswith("END COMPONENTS") or stripped.startswith("END NETS"):
                section = None
                continue
            if section == "components":
                statement.append(stripped)
                if stripped.endswith(";"):
                    text = " ".join(statement)
                    statement = []
                    match = COMPONENT.match(text)
                    if match is None:
                        raise ValueError(f"cannot read the component '{text[:80]}'")
                    name, cell, rest = match.groups()
                    placed = PLACEMENT.search(rest)
                    location = (int(placed.group(1)), int(placed.group(2)), placed.group(3)) if placed else None
                    components[name] = (cell, location)
                continue
            if stripped.startswith("- "):
                statement = [stripped.split()[1]]
                in_connections = True
                connections = []
                stripped = stripped.split(None, 2)[2] if len(stripped.split(None, 2)) > 2 else ""
            if statement and HELD.search(stripped):
                held.add(statement[0])
            if in_connections:
                head = re.split(r"(?:^|\s)\+\s", stripped, maxsplit=1)
                connections.append(head[0])
                if len(head) > 1:
                    in_connections = False
            if line.rstrip().endswith(";") and statement:
                text = " ".join(connections).rstrip(" ;")
                nets[statement[0]] = CONNECTION.findall(text)
                statement = []
                in_connections = False
    if units is None:
        raise ValueError("no UNITS DISTANCE MICRONS line")
    if not components:
        raise ValueError("no COMPONENTS section")
    if not nets:
        raise ValueError("no NETS section")
    return units, components, nets, held


def read_used(text):
    if text is None:
        return set()
    path = Path(text)
    if path.is_file():
        words = re.findall(r"\S+", re.sub(r"#[^\n]*", "", path.read_text()))
    else:
        words = [word for word in text.split(",") if word]
    return set(words)


def main():
    parser = argparse.ArgumentParser(description="Counts the spare cells of a final DEF by cluster and type, "
                                                 "measures their distance to the registers and checks their "
                                                 "ties and the stepping field")
    parser.add_argument("def_file", metavar="DEF", help="final DEF")
    parser.add_argument("--clusters", type=int, required=True, help="number of clusters in the plan")
    parser.add_argument("--stepping", type=int, help="value that the stepping ties must give")
    parser.add_argument("--used", help="spares that a metal-only change uses: a file of names, or NAME,NAME")
    parser.add_argument("--config", default=str(CONFIG), help="plan file (default scripts/check_spares.toml)")
    arguments = parser.parse_args()

    # Read the plan and the kit views
    try:
        with open(arguments.config, "rb") as stream:
            plan = tomllib.load(stream)
        limit = float(plan["distance_um"])
        max_loads = int(plan["max_tie_loads"])
        kinds = dict(plan["kinds"])
        ties = dict(plan["ties"])
        stepping = dict(plan["stepping"])
        bits = int(stepping["bits"])
    except (OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        fail(f"cannot read the plan {arguments.config}: {error}")
    tie_cells = {spec["cell"]: spec["tie"] for spec in kinds.values() if "tie" in spec}
    if sorted(tie_cells.values()) != ["high", "low"]:
        fail(f"the plan {arguments.config} needs one tie-low and one tie-high kind")
    say(f"plan {arguments.config}: {arguments.clusters} clusters, "
        f"{sum(spec.get('count', 0) for spec in kinds.values())} gates and flops each, "
        f"registers within {limit:g} um of a cluster centre")
    if "PDK_ROOT" not in os.environ:
        fail("PDK_ROOT is not set, so the kit's views cannot be found")
    try:
        lef = read_lef(os.path.join(os.environ["PDK_ROOT"], plan["lef"]))
        sequential = read_sequential(os.path.join(os.environ["PDK_ROOT"], plan["liberty"]))
    except (OSError, ValueError, IndexError) as error:
        fail(f"cannot read the kit's views: {error}")
    try:
        used = read_used(arguments.used)
    except OSError as error:
        fail(f"cannot read the used spares {arguments.used}: {error}")

    say(f"reading {arguments.def_file}")
    try:
        units, components, nets, held = read_def(arguments.def_file)
    except (OSError, ValueError) as error:
        fail(f"cannot read {arguments.def_file}: {error}")
    say(f"{len(components)} components, {len(nets)} nets, {units} units a micron")
    net_of = {}
    for net, pins in nets.items():
        for instance, pin in pins:
            net_of[(instance, pin)] = net

    misses = defaultdict(list)

    def centre(name):
        cell, location = components[name]
        if location is None or cell not in lef or lef[cell]["size"] is None:
            return None
        x, y, orient = location
        width, height = lef[cell]["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return x / units + width / 2, y / units + height / 2

    # Sort the spares into clusters
    clusters = defaultdict(list)
    for name, (cell, location) in components.items():
        if not name.startswith("spare_"):
            continue
        match = SPARE.match(name)
        if match is None:
            misses["counts"].append(f"{name}: name is not spare_c<NN>_<kind>_<i>")
            continue
        kind = match.group(2)
        if kind not in kinds:
            misses["counts"].append(f"{name}: kind {kind} is not in the plan")
        elif kinds[kind]["cell"] != cell:
            misses["counts"].append(f"{name}: {cell}, the plan has {kinds[kind]['cell']} for {kind}")
        if location is None:
            misses["counts"].append(f"{name}: not placed")
        clusters[match.group(1)].append(name)
    spares = {name for members in clusters.values() for name in members}
    if not spares:
        misses["counts"].append("no spare cells: no instance is named spare_c<NN>_<kind>_<i>")
    for name in sorted(used - spares):
        misses["used"].append(f"{name}: named as used, but no such spare")

    # Count by cluster and type
    counted = [kind for kind, spec in kinds.items() if "count" in spec]
    print()
    print(f"{'cluster':8s} {'x um':>9s} {'y um':>9s} " + " ".join(f"{kind:>6s}" for kind in kinds) + f" {'used':>5s}")
    centres = {}
    totals = Counter()
    for cluster in sorted(clusters, key=int):
        members = clusters[cluster]
        by_kind = Counter(SPARE.match(name).group(2) for name in members)
        points = [point for point in map(centre, members) if point is not None]
        if len(points) == len(members):
            centres[cluster] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
        else:
            misses["counts"].append(f"cluster c{cluster}: a cell without a placement or size")
        for kind in counted:
            totals[kind] += by_kind[kind]
            if by_kind[kind] != kinds[kind]["count"]:
                misses["counts"].append(f"cluster c{cluster}: {by_kind[kind]} {kind}, the plan has {kinds[kind]['count']}")
        x, y = centres.get(cluster, (float("nan"), float("nan")))
        print(f"c{cluster:7s} {x:9.1f} {y:9.1f} " + " ".join(f"{by_kind[kind]:6d}" for kind in kinds)
              + f" {len(set(members) & used):5d}")
    if len(clusters) != arguments.clusters:
        misses["counts"].append(f"{len(clusters)} clusters, the plan has {arguments.clusters}")
    print()
    print(f"{'type':18s} {'found':>6s} {'plan':>6s}")
    for kind in kinds:
        found = sum(1 for name in spares if SPARE.match(name).group(2) == kind)
        planned = kinds[kind]["count"] * arguments.clusters if kind in counted else None
        print(f"{kinds[kind]['cell']:18s} {found:6d} {planned if planned is not None else '-':>6}")
        if planned is not None and found != planned:
            misses["counts"].append(f"{found} {kinds[kind]['cell']} in all, the plan has {planned}")
    print(f"{'all spares':18s} {len(spares):6d}    in use {len(spares & used)}")

    # Hold the unused spares to their ties and open outputs
    def tie_of(net):
        for instance, pin in nets.get(net, []):
            cell = components.get(instance, (None,))[0]
            if cell in tie_cells and pin in lef[cell]["outputs"]:
                return instance, tie_cells[cell]
        return None, None

    for name in sorted(spares - used):
        cell = components[name][0]
        cluster, kind = SPARE.match(name).group(1), SPARE.match(name).group(2)
        if cell not in lef:
            misses["ties"].append(f"{name}: {cell} is not in the kit's LEF")
            continue
        if cell in tie_cells:
            for pin in lef[cell]["outputs"]:
                loads = [(instance, load) for instance, load in nets.get(net_of.get((name, pin)), [])
                         if instance != name]
                if len(loads) > max_loads:
                    misses["ties"].append(f"{name}: {len(loads)} loads, more than {max_loads}")
                strays = sorted({instance for instance, _ in loads
                                 if not (SPARE.match(instance) and SPARE.match(instance).group(1) == cluster)})
                if strays:
                    misses["ties"].append(f"{name}: drives {', '.join(strays[:3])} outside its cluster")
            continue
        wanted = ties.get(kind) if isinstance(ties.get(kind), dict) else {}
        for pin in lef[cell]["inputs"]:
            level = wanted.get(pin, ties["default"])
            net = net_of.get((name, pin))
            driver, found = tie_of(net) if net else (None, None)
            if net is None:
                misses["ties"].append(f"{name}/{pin}: on no net, the plan ties it {level}")
            elif driver is None:
                misses["ties"].append(f"{name}/{pin}: on {net}, which no tie cell drives")
            elif found != level:
                misses["ties"].append(f"{name}/{pin}: tied {found} by {driver}, the plan ties it {level}")
            elif not (SPARE.match(driver) and SPARE.match(driver).group(1) == cluster):
                misses["ties"].append(f"{name}/{pin}: tied by {driver}, not a tie cell of cluster c{cluster}")
        for pin in lef[cell]["outputs"]:
            net = net_of.get((name, pin))
            others = [entry for entry in nets.get(net, []) if entry != (name, pin)] if net else []
            if others:
                misses["ties"].append(f"{name}/{pin}: output drives {net}, an unused spare's output stays open")

    # Distance from each register to the nearest cluster centre
    registers = [name for name, (cell, _) in components.items() if cell in sequential and name not in spares]
    print()
    if not registers:
        misses["distance"].append("no registers in the DEF")
    elif not centres:
        misses["distance"].append(f"no cluster centre, so none of the {len(registers)} registers is within reach")
    else:
        worst = (-1.0, None, None)
        beyond = 0
        for name in registers:
            point = centre(name)
            if point is None:
                misses["distance"].append(f"{name}: register without a placement or size")
                continue
            distance, nearest = min((abs(point[0] - x) + abs(point[1] - y), cluster)
                                    for cluster, (x, y) in centres.items())
            beyond += distance > limit
            if distance > worst[0]:
                worst = (distance, name, nearest)
        say(f"{len(registers)} registers, largest distance to a cluster centre {worst[0]:.1f} um "
            f"({worst[1]} to c{worst[2]}), limit {limit:g} um")
        if beyond:
            misses["distance"].append(f"{beyond} registers lie beyond {limit:g} um, the farthest {worst[0]:.1f} um")

    # Stepping ties
    print()
    print(f"{'bit':>4s} {'net':14s} {'tie':5s}")
    value = 0
    names = {re.sub(r"\d+", "{k}", name) for name in components if name.startswith("step_bit")}
    for name in sorted(names - {stepping["high"], stepping["low"]}):
        misses["stepping"].append(f"instance pattern {name} is not a stepping tie of the plan")
    for bit in range(bits):
        high = stepping["high"].format(k=bit)
        low = stepping["low"].format(k=bit)
        net = stepping["net"].format(k=bit)
        problems = []
        for instance, level in ((high, "high"), (low, "low")):
            cell = components.get(instance, (None,))[0]
            if cell is None:
                problems.append(f"{instance} is missing")
            elif tie_cells.get(cell) != level:
                problems.append(f"{instance} is {cell}, not a tie-{level} cell")
        if problems:
            misses["stepping"].extend(f"bit {bit}: {text}" for text in problems)
            print(f"{bit:4d} {net:14s} -")
            continue
        pins = nets.get(net)
        on = [level for instance, level in ((high, "high"), (low, "low"))
              if any(entry[0] == instance for entry in pins or [])]
        if pins is None:
            misses["stepping"].append(f"bit {bit}: no net {net}")
        elif len(on) != 1:
            misses["stepping"].append(f"bit {bit}: {net} is on {len(on)} of {high} and {low}")
        elif len([entry for entry in pins if entry[0] not in (high, low)]) == 0:
            misses["stepping"].append(f"bit {bit}: {net} has no load")
        for instance in (high, low):
            pin = lef[components[instance][0]]["outputs"][0]
            other = net_of.get((instance, pin))
            if other is not None and other != net and len(nets[other]) > 1:
                misses["stepping"].append(f"bit {bit}: {instance} drives {other}, which is not {net}")
        if len(on) == 1:
            value |= (on[0] == "high") << bit
        print(f"{bit:4d} {net:14s} {on[0] if len(on) == 1 else '?':5s}")
    extra = sorted({int(match.group(1)) for match in
                    (re.match(r"step_bit(\d+)_", name) for name in components) if match} - set(range(bits)))
    if extra:
        misses["stepping"].append(f"stepping ties for bits {extra} beyond the plan's {bits}")
    say(f"stepping field reads {value}")
    if arguments.stepping is not None and value != arguments.stepping:
        misses["stepping"].append(f"the ties give {value}, the revision must read {arguments.stepping}")

    # Nets that a metal-only fix moves
    # A fix moves the tie nets of the spares it takes and the stepping bits'
    # nets, and the metal-only stage reroutes no net with wiring on Metal5 or
    # above, so none of them may have any.
    movable = {net_of[(name, pin)] for name in spares for pin in lef.get(components[name][0], {}).get("inputs", [])
               if (name, pin) in net_of}
    movable |= {stepping["net"].format(k=bit) for bit in range(bits)}
    for net in sorted(movable & held):
        misses["held"].append(f"{net} has wiring on Metal5 or above, which a metal-only fix cannot reroute")
    say(f"{len(movable)} tie and stepping nets, {len(movable & held)} with wiring on Metal5 or above")

    # Verdict
    print()
    for figure in ("counts", "ties", "distance", "stepping", "used", "held"):
        for text in misses[figure][:20]:
            say(f"{figure}: {text}")
        if len(misses[figure]) > 20:
            say(f"{figure}: {len(misses[figure]) - 20} more")
    if any(misses.values()):
        for figure in ("counts", "ties", "distance", "stepping", "used", "held"):
            if misses[figure]:
                say(f"FAIL {figure}")
        sys.exit(1)
    say("PASS")


if __name__ == "__main__":
    main()
