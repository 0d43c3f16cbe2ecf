#!/usr/bin/env python3
"""Held wiring for a metal-only change"""

import argparse
import re
import sys

# Drawn width of a routing wire, dbu; a wire ends half its width past its
# last point
WIDTH = {"Metal1": 160, "Metal2": 200, "Metal3": 200, "Metal4": 200, "Metal5": 200}


def sections(path):
    """The DEF as text before NETS, the net entries, and text after them"""
    with open(path) as stream:
        text = stream.read()
    start = re.search(r"^NETS \d+ ;\n", text, re.M)
    end = re.search(r"^END NETS\n", text, re.M)
    if not start or not end:
        sys.exit(f"metal-route: no NETS section in {path}")
    body = text[start.end():end.start()]
    entries = {}
    order = []
    for entry in re.findall(r"^\s*- .*?;\s*$", body, re.M | re.S):
        name = entry.split()[1]
        entries[name] = entry
        order.append(name)
    return text[:start.start()], order, entries, text[end.end():]


def split_entry(entry):
    """Header (name, pins, properties) and the list of routing statements"""
    match = re.search(r"\+ ROUTED", entry)
    if not match:
        return entry.rstrip().rstrip(";").rstrip(), []
    header = entry[:match.start()].rstrip()
    wiring = entry[match.end():].strip().rstrip(";").strip()
    return header, [part.strip() for part in re.split(r"\bNEW\b", wiring)]


def held_shapes(statement):
    """Special-wiring statements that draw the same metal as one routing statement"""
    tokens = re.findall(r"\(\s*[-\d*]+\s+[-\d*]+\s*\)|RECT\s*\([^)]*\)|\S+", statement)
    layer = tokens[0]
    points = []
    shapes = []
    index = 1
    while index < len(tokens):
        token = tokens[index]
        if token == "TAPER":
            pass
        elif token.startswith("RECT"):
            left, bottom, right, top = (int(value) for value in re.findall(r"-?\d+", token))
            x, y = points[-1]
            left, right, bottom, top = x + left, x + right, y + bottom, y + top

            # Lengthen a patch whose sides are both odd by one unit, as the
            # reader takes a special rectangle as a path on the grid
            if (right - left) % 2 and (top - bottom) % 2:
                if right - left >= top - bottom:
                    right += 1
                else:
                    top += 1
            shapes.append(f"RECT {layer} ( {left} {bottom} ) ( {right} {top} )")
        elif token.startswith("("):
            x, y = token.strip("() ").split()
            x = points[-1][0] if x == "*" else int(x)
            y = points[-1][1] if y == "*" else int(y)
            points.append((x, y))
        else:
            shapes.append(f"{layer} 0 ( {points[-1][0]} {points[-1][1]} ) {token}")
        index += 1
    width = WIDTH.get(layer)
    for (x1, y1), (x2, y2) in zip(points, points[1:]):
        if width is None:
            sys.exit(f"metal-route: no width for {layer}")
        half = width // 2
        if x1 == x2:
            low, high = sorted((y1, y2))
            shapes.append(f"{layer} {width} ( {x1} {low - half} ) ( {x1} {high + half} )")
        elif y1 == y2:
            low, high = sorted((x1, x2))
            shapes.append(f"{layer} {width} ( {low - half} {y1} ) ( {high + half} {y1} )")
        else:
            sys.exit(f"metal-route: diagonal wire in {statement}")
    return shapes


def on_held_masks(statements):
    """Whether a net's wiring reaches Metal5 or a via up to it"""
    return any(re.match(r"Metal5\b", statement) or re.search(r"\b(Via4|TopVia)\w*\s*$", statement)
               for statement in statements)


def hold(args):
    """A scratch DEF in which the nets on the held masks are fixed special wiring"""
    head, order, entries, tail = sections(args.def_file)
    changed = set(open(args.changed).read().split())
    missing = changed - set(entries)
    if missing:
        sys.exit(f"metal-route: changed nets not in the DEF: {sorted(missing)[:5]}")
    held = []
    routable = []
    for name in order:
        header, statements = split_entry(entries[name])
        if name in changed or not on_held_masks(statements):
            routable.append(entries[name])
            continue
        header = re.sub(r"\s*\+ NONDEFAULTRULE \S+", "", header)
        shapes = [shape for statement in statements for shape in held_shapes(statement)]
        wires = [shape for shape in shapes if not shape.startswith("RECT ")]
        patches = [shape for shape in shapes if shape.startswith("RECT ")]
        text = header
        if wires:
            text += "\n      + ROUTED " + "\n      NEW ".join(wires)
        text += "".join(f"\n      + {patch}" for patch in patches)
        held.append(text + " ;\n")
    special = re.search(r"^SPECIALNETS (\d+) ;\n", head, re.M)
    end_special = re.search(r"^END SPECIALNETS\n", head, re.M)
    if not special or not end_special:
        sys.exit("metal-route: no SPECIALNETS section")
    count = int(special.group(1)) + len(held)
    head = (head[:special.start()] + f"SPECIALNETS {count} ;\n" + head[special.end():end_special.start()]
            + "".join(held) + head[end_special.start():])
    with open(args.out, "w") as stream:
        stream.write(head + f"NETS {len(routable)} ;\n" + "\n".join(routable) + "\nEND NETS\n" + tail)
    print(f"metal-route: {len(held)} nets on the held masks fixed as special wiring, "
          f"{len(routable) - len(changed)} other nets free to move, {len(changed)} to route")


def held(args):
    """Names of the nets whose wiring lies on the held masks"""
    _, order, entries, _ = sections(args.def_file)
    names = [name for name in order if on_held_masks(split_entry(entries[name])[1])]
    with open(args.out, "w") as stream:
        stream.write("".join(f"{name}\n" for name in names))
    print(f"metal-route: {len(names)} nets of {len(order)} have wiring on the held masks")


def splice(args):
    """The patched DEF with the wiring of every net that the scratch route changed"""
    head, order, entries, tail = sections(args.def_file)
    _, _, routed, _ = sections(args.routed)
    changed = set(open(args.changed).read().split())
    moved = []
    for name, entry in routed.items():
        if name not in entries:
            sys.exit(f"metal-route: {name} of the scratch route is not in the patched DEF")
        old_header, old_statements = split_entry(entries[name])
        new_header, statements = split_entry(entry)
        if name not in changed and old_statements == statements:
            continue
        if on_held_masks(old_statements) or on_held_masks(statements):
            sys.exit(f"metal-route: {name} has wiring on the held masks")
        if not statements and len(re.findall(r"\( \S+ \S+ \)", old_header)) > 1:
            sys.exit(f"metal-route: {name} was not routed")
        if name not in changed:
            moved.append(name)
        entries[name] = old_header + ("\n      + ROUTED " + "\n      NEW ".join(statements) if statements else "") + " ;"
    # Violations left by the scratch route
    # Those between held nets only come from their wiring drawn as special
    # shapes, which the splice does not use; any other fails.
    held_names = set(open(args.held).read().split())
    artefacts = 0
    with open(args.drc) as stream:
        for sources in re.findall(r"srcs:(.*)", stream.read()):
            names = re.findall(r"net:(\S+)", sources)
            if names and all(name in held_names and name not in changed for name in names):
                artefacts += 1
            else:
                sys.exit(f"metal-route: the scratch route left a violation on{sources}")
    print(f"metal-route: {artefacts} violations of the scratch route lie between held nets only")

    unrouted = changed - set(routed)
    if unrouted:
        sys.exit(f"metal-route: changed nets missing from the scratch route: {sorted(unrouted)[:5]}")
    with open(args.out, "w") as stream:
        stream.write(head + f"NETS {len(order)} ;\n" + "\n".join(entries[name] for name in order)
                     + "\nEND NETS\n" + tail)
    print(f"metal-route: wiring of {len(changed)} changed nets and {len(moved)} moved neighbours spliced "
          f"into {args.out}")
    for name in moved:
        print(f"metal-route:   moved {name}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("held")
    command.add_argument("def_file")
    command.add_argument("--out", required=True)
    command.set_defaults(run=held)
    command = commands.add_parser("hold")
    command.add_argument("def_file")
    command.add_argument("changed")
    command.add_argument("--out", required=True)
    command.set_defaults(run=hold)
    command = commands.add_parser("splice")
    command.add_argument("def_file")
    command.add_argument("routed")
    command.add_argument("changed")
    command.add_argument("--held", required=True, help="nets of the held masks, from 'held'")
    command.add_argument("--drc", required=True, help="violations left by the scratch route")
    command.add_argument("--out", required=True)
    command.set_defaults(run=splice)
    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
