#!/usr/bin/env python3
# Scan chains against a netlist

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import layout_netlist  # noqa: E402

PASS_ON = re.compile(r"sg13g2_(buf_\d+|dlygate\w+)$")
INVERT = re.compile(r"sg13g2_inv_\d+$")
LATCH = re.compile(r"sg13g2_dllrq_\d+$")
SCAN_FLOP = re.compile(r"sg13g2_sdfrbpq?_\d+$")
FLOP = re.compile(r"sg13g2_s?dfrbpq?_\d+$")


def read_description(path):
    """Chains, lockup positions, inversion and flops off the chains."""
    chains = {}
    heads = {}
    off = set()
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "chain" and len(words) == 7:
            heads[int(words[1])] = (int(words[4]), words[5], words[6])
        elif words[0] == "off" and len(words) == 4:
            off.add(words[1])
        elif len(words) == 4 and words[0].isdigit() and (words[1].isdigit() or words[1] == "lockup"):
            chains.setdefault(int(words[0]), []).append(("latch" if words[1] == "lockup" else "flop", words[2]))
            if words[1].isdigit():
                flops = sum(1 for kind, _ in chains[int(words[0])] if kind == "flop")
                if flops != int(words[1]):
                    raise ValueError(f"{path} line {number}: position {words[1]} where {flops} was due")
        else:
            raise ValueError(f"{path} line {number}: cannot read {line!r}")
    if not heads:
        raise ValueError(f"{path}: no chain lines")
    description = {}
    for index, (count, after, inverting) in heads.items():
        members = chains.get(index, [])
        flops = sum(1 for kind, _ in members if kind == "flop")
        if flops != count:
            raise ValueError(f"{path}: chain {index} is given {count} flops and lists {flops}")
        latches = [sum(1 for kind, _ in members[:position] if kind == "flop")
                   for position, (kind, _) in enumerate(members) if kind == "latch"]
        if (after == "-" and latches) or (after != "-" and latches != [int(after)]):
            raise ValueError(f"{path}: chain {index} gives the lockup after {after} and lists it after {latches}")
        description[index] = (members, inverting)
    return description, off


def trace(netlist, directions):
    """Follow every chain back from scan_out through its SCD pins to scan_in."""
    nets = netlist.nets()
    drivers = {}
    for net, members in nets.items():
        for instance, pin in members:
            if instance is None:
                continue
            if directions.get((netlist.masters[instance], pin)) == "OUTPUT":
                drivers.setdefault(net, []).append((instance, pin))
    outputs = sorted((port for port in netlist.ports if re.fullmatch(r"scan_out\[\d+\]", port)),
                     key=lambda port: int(port[9:-1]))
    if not outputs:
        raise ValueError("no scan_out port")
    chains = {}
    owner = {}
    for port in outputs:
        index = int(port[9:-1])
        net = netlist.ports[port]
        members = []
        inverters = 0
        while True:
            inputs = [pin for instance, pin in nets.get(net, []) if instance is None and pin != port]
            if inputs:
                if inputs != [f"scan_in[{index}]"]:
                    raise ValueError(f"chain {index} starts at {', '.join(inputs)}, not at scan_in[{index}]")
                break
            driving = drivers.get(net, [])
            if len(driving) != 1:
                raise ValueError(f"net {net} of chain {index} has {len(driving)} drivers after {len(members)} members")
            instance, pin = driving[0]
            master = netlist.masters[instance]
            if PASS_ON.match(master) and pin == "X":
                net = netlist.pins[instance].get("A")
            elif INVERT.match(master) and pin == "Y":
                inverters += 1
                net = netlist.pins[instance].get("A")
            elif LATCH.match(master) and pin == "Q":
                members.append(("latch", instance))
                net = netlist.pins[instance].get("D")
            elif SCAN_FLOP.match(master) and pin == "Q":
                if instance in owner:
                    raise ValueError(f"chain {index} reaches {instance}, which chain {owner[instance]} holds")
                owner[instance] = index
                members.append(("flop", instance))
                net = netlist.pins[instance].get("SCD")
            else:
                raise ValueError(f"chain {index} passes through {master} {instance} pin {pin}")
            if net is None:
                raise ValueError(f"chain {index} is open at {instance} after {len(members)} members")
        chains[index] = (list(reversed(members)), "yes" if inverters % 2 else "no")
    off = {instance for instance, master in netlist.masters.items() if FLOP.match(master) and instance not in owner}
    return chains, off


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of DEF or Verilog netlists and compare "
                                     "them with a chain description.")
    parser.add_argument("description")
    parser.add_argument("netlists", nargs="+", help="DEF or Verilog files to trace")
    parser.add_argument("--lef", help="cell LEF for pin directions (default: the kit's)")
    args = parser.parse_args()

    # Read the description and the kit's pin directions
    try:
        description, off = read_description(args.description)
        directions = layout_netlist.pin_directions(args.lef)
    except (OSError, ValueError) as error:
        print(f"scan trace: FAIL: {error}")
        sys.exit(1)
    flops = sum(sum(1 for kind, _ in members if kind == "flop") for members, _ in description.values())
    print(f"scan trace: {Path(args.description).name} lists {len(description)} chains of {flops} flops, {len(off)} off the chains")

    # Trace each netlist and compare chain by chain
    status = 0
    for path in args.netlists:
        name = Path(path).name
        try:
            chains, traced_off = trace(layout_netlist.read_layout(path), directions)
        except (OSError, ValueError) as error:
            print(f"scan trace: {name}: FAIL: {error}")
            status = 1
            continue
        problems = []
        if sorted(chains) != sorted(description):
            problems.append(f"chains {sorted(chains)} in the netlist, {sorted(description)} in the description")
        for index in sorted(set(chains) & set(description)):
            traced, inverting = chains[index]
            listed, listed_inverting = description[index]
            if traced != listed:
                position = next((i for i, (a, b) in enumerate(zip(traced, listed)) if a != b), min(len(traced), len(listed)))
                seen = traced[position][1] if position < len(traced) else "the end"
                due = listed[position][1] if position < len(listed) else "the end"
                problems.append(f"chain {index} differs at member {position + 1} of {len(listed)}: "
                                f"{seen} in the netlist, {due} in the description")
            if inverting != listed_inverting:
                problems.append(f"chain {index} inverts: {inverting} in the netlist, {listed_inverting} in the description")
        if traced_off != off:
            extra = sorted(traced_off - off)[:3]
            missing = sorted(off - traced_off)[:3]
            problems.append(f"flops off the chains differ: {extra} only in the netlist, {missing} only in the description")
        for problem in problems:
            print(f"scan trace: {name}: FAIL: {problem}")
        if problems:
            status = 1
            continue
        print(f"scan trace: {name}: {len(chains)} chains traced from scan_out to scan_in, the same members in the "
              f"same order as the description, {len(traced_off)} flops off the chains as listed")
    sys.exit(status)


if __name__ == "__main__":
    main()
