#!/usr/bin/env python3
# Clock gating rule on a gate-level netlist

import argparse
import fnmatch
import os
import re
import sys
import tomllib
from collections import Counter, defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
RULE = ROOT / "scripts" / "check_gating.toml"
LIBERTY = "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"


def say(text):
    print(f"check_gating: {text}", flush=True)


def fail(text):
    say(text)
    say("FAIL")
    sys.exit(1)


# Liberty functions, compiled to bitwise Python expressions
class FunctionParser:
    TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z_0-9]*|[01]|[!'*&+|^()])")

    def __init__(self, text):
        self.tokens = []
        position = 0
        text = text.strip()
        while position < len(text):
            match = self.TOKEN.match(text, position)
            if match is None:
                raise ValueError(f"cannot read function '{text}'")
            self.tokens.append(match.group(1))
            position = match.end()
        self.index = 0

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.index += 1
        return token

    def parse(self):
        expression = self.parse_or()
        if self.peek() is not None:
            raise ValueError(f"unexpected '{self.peek()}'")
        return expression

    def parse_or(self):
        terms = [self.parse_xor()]
        while self.peek() in ("+", "|"):
            self.take()
            terms.append(self.parse_xor())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def parse_xor(self):
        terms = [self.parse_and()]
        while self.peek() == "^":
            self.take()
            terms.append(self.parse_and())
        return terms[0] if len(terms) == 1 else "(" + " ^ ".join(terms) + ")"

    def parse_and(self):
        terms = [self.parse_not()]
        while self.peek() in ("*", "&") or (self.peek() is not None and self.peek() not in ("+", "|", "^", ")", "'")):
            if self.peek() in ("*", "&"):
                self.take()
            terms.append(self.parse_not())
        return terms[0] if len(terms) == 1 else "(" + " & ".join(terms) + ")"

    def parse_not(self):
        if self.peek() == "!":
            self.take()
            return f"(M ^ {self.parse_not()})"
        term = self.parse_atom()
        while self.peek() == "'":
            self.take()
            term = f"(M ^ {term})"
        return term

    def parse_atom(self):
        token = self.take()
        if token == "(":
            inner = self.parse_or()
            if self.take() != ")":
                raise ValueError("unbalanced parenthesis")
            return inner
        if token == "0":
            return "0"
        if token == "1":
            return "M"
        if token is None or not re.match(r"[A-Za-z_]", token):
            raise ValueError(f"unexpected '{token}'")
        return f"v['{token}']"


def read_liberty(path):
    """Cell kinds and output functions of the kit's standard cells."""
    text = Path(path).read_text()
    cells = {}
    for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
        name = match.group(1)
        depth = 1
        position = match.end()
        while depth and position < len(text):
            character = text[position]
            if character == "{":
                depth += 1
            elif character == "}":
                depth -= 1
            position += 1
        body = text[match.end():position]
        if "clock_gating_integrated_cell" in body:
            kind = "gate"
        elif re.search(r"\bff\s*\(", body):
            kind = "flop"
        elif re.search(r"\blatch\s*\(", body):
            kind = "latch"
        else:
            kind = "logic"
        outputs = {}
        inputs = []
        for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s*\}", body, re.S):
            pin_name, pin_body = pin.group(1), pin.group(2)
            direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
            if direction is None:
                continue
            if direction.group(1) == "input":
                if pin_name not in inputs:
                    inputs.append(pin_name)
            elif direction.group(1) == "output":
                function = re.search(r"function\s*:\s*\"([^\"]*)\"", pin_body)
                if function is not None and kind == "logic":
                    expression = FunctionParser(function.group(1)).parse()
                    outputs[pin_name] = compile(expression, f"{name}/{pin_name}", "eval")
                else:
                    outputs[pin_name] = None
        cells[name] = {"kind": kind, "outputs": outputs, "inputs": inputs}
    if not cells:
        raise ValueError(f"no cells in {path}")
    return cells


# Netlist
NET = r"(?:\\\S+\s|[A-Za-z_][\w$]*(?:\s*\[\d+\])?|\d+'[bh][0-9a-fA-F]+)"
PIN = re.compile(r"\.(\w+)\s*\(\s*(" + NET + r")?\s*\)")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\w[\w$.\[\]]*)\s*\((.*)\)\s*$", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(" + NET + r")\s*=\s*(" + NET + r")\s*$", re.S)


def clean(net):
    net = net.strip()
    if net.startswith("\\"):
        net = net[1:]
    return re.sub(r"\s+", "", net)


def read_netlist(path, library):
    """Instances with their pins, and the driver of every net."""
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = re.findall(r"^\s*module\s+(\w+)", text, re.M)
    if len(modules) != 1:
        raise ValueError(f"expected one flat module, found {len(modules)}")
    body = text[text.index(";") + 1:text.rindex("endmodule")]
    instances = {}
    drivers = {}
    aliases = {}
    unknown = Counter()
    for statement in body.split(";"):
        if not statement.strip():
            continue
        head = statement.split(None, 1)[0]
        if head in ("input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"):
            continue
        match = ASSIGN.match(statement)
        if match:
            aliases[clean(match.group(1))] = clean(match.group(2))
            continue
        match = INSTANCE.match(statement)
        if match is None:
            raise ValueError(f"cannot read the statement '{statement.strip()[:80]}'")
        cell, name, connections = match.group(1), clean(match.group(2)), match.group(3)
        pins = {pin: clean(net) for pin, net in PIN.findall(connections) if net}
        instances[name] = (cell, pins)
        info = library.get(cell)
        if info is None:
            unknown[cell] += 1
            continue
        for pin in info["outputs"]:
            if pin in pins:
                drivers[pins[pin]] = (name, pin)
    return instances, drivers, aliases, unknown


class Design:
    def __init__(self, instances, drivers, aliases, library):
        self.instances = instances
        self.drivers = drivers
        self.aliases = aliases
        self.library = library

    def kind(self, name):
        cell = self.instances[name][0]
        info = self.library.get(cell)
        if info is None:
            return "macro"
        kind = info["kind"]
        if kind == "logic":
            inputs = info["inputs"]
            outputs = [pin for pin, code in info["outputs"].items() if code is not None]
            if len(inputs) == 1 and len(outputs) == 1:
                code = info["outputs"][outputs[0]]
                probe = {inputs[0]: 1}
                value = eval(code, {"M": 1, "v": probe})
                return "buffer" if value == 1 else "inverter"
            if not inputs:
                return "tie"
        return kind

    def driver(self, net):
        seen = 0
        while net in self.aliases and seen < 8:
            net = self.aliases[net]
            seen += 1
        return self.drivers.get(net), net

    def through_buffers(self, net):
        """The net behind buffers and inverters, its driver and the polarity."""
        inverted = False
        for _ in range(64):
            found, net = self.driver(net)
            if found is None:
                return net, None, inverted
            name, _ = found
            kind = self.kind(name)
            if kind == "buffer":
                net = self.instances[name][1]["A"]
            elif kind == "inverter":
                net = self.instances[name][1]["A"]
                inverted = not inverted
            else:
                return net, found, inverted
        raise ValueError(f"buffer chain without end at {net}")


# Clock of a flop: the first gate above it, or none
def clock_source(design, net, cache):
    path = []
    result = None
    for _ in range(64):
        if net in cache:
            result = cache[net]
            break
        path.append(net)
        found, net_alias = design.driver(net)
        if found is None:
            result = ("port", net_alias)
            break
        name, _ = found
        kind = design.kind(name)
        if kind in ("buffer", "inverter"):
            net = design.instances[name][1]["A"]
            continue
        if kind == "gate":
            result = ("gate", name)
        else:
            result = ("cell", name)
        break
    else:
        raise ValueError(f"clock path without end at {net}")
    for step in path:
        cache[step] = result
    return result


# Hold by a recirculating mux
# The D cone is cut after a few logic levels, and at exclusive-or cells so
# that adders and counters do not count as a hold. Nets that lead back to the
# flop's own Q are followed further, so that a cut never hides Q. A flop
# holds when D depends on its own Q, never falls as Q rises, and some value
# of the other cut points passes Q through.
def is_xor(design, name):
    return design.instances[name][0].startswith(("sg13g2_xor", "sg13g2_xnor"))


def holds_own_value(design, flop, depth_limit, self_limit):
    cell, pins = design.instances[flop]
    own = {pins[pin] for pin in ("Q", "Q_N") if pin in pins}
    own_inverted = {pins["Q_N"]} if "Q_N" in pins else set()
    variables = {}
    reached_self = [False]
    leads_back = {}

    def leaf(key):
        if key not in variables:
            variables[key] = len(variables)
        return ("var", variables[key])

    def back_to_own(net, levels):
        net, found, _ = design.through_buffers(net)
        if net in own:
            return True
        if found is None or levels == 0:
            return False
        name, _ = found
        if design.kind(name) != "logic" or is_xor(design, name):
            return False
        key = (net, levels)
        if key not in leads_back:
            leads_back[key] = False
            info = design.library[design.instances[name][0]]
            leads_back[key] = any(back_to_own(design.instances[name][1][pin], levels - 1)
                                  for pin in info["inputs"] if pin in design.instances[name][1])
        return leads_back[key]

    def build(net, level):
        net, found, inverted = design.through_buffers(net)
        if net in own:
            reached_self[0] = True
            node = ("self",)
            if net in own_inverted:
                inverted = not inverted
        elif net in ("1'b0", "1'h0"):
            node = ("const", 0)
        elif net in ("1'b1", "1'h1"):
            node = ("const", 1)
        elif found is None:
            node = leaf(net)
        else:
            name, pin = found
            kind = design.kind(name)
            info = design.library[design.instances[name][0]] if kind != "macro" else None
            expand = level < depth_limit or (level < self_limit and back_to_own(net, self_limit - level))
            if kind == "tie":
                node = ("const", eval(info["outputs"][pin], {"M": 1, "v": {}}))
            elif kind != "logic" or not expand or is_xor(design, name):
                node = leaf(net)
            else:
                inputs = {input_pin: build(design.instances[name][1][input_pin], level + 1)
                          for input_pin in info["inputs"] if input_pin in design.instances[name][1]}
                node = ("cell", info["outputs"][pin], inputs)
        return ("not", node) if inverted else node

    tree = build(pins["D"], 0)
    if not reached_self[0]:
        return False
    count = len(variables)
    if count > 20:
        raise ValueError(f"the D cone of {flop} has {count} inputs, too many to evaluate")
    size = 1 << count
    mask = (1 << size) - 1
    patterns = []
    for index in range(count):
        block = (1 << (1 << index)) - 1
        period = 1 << (index + 1)
        pattern = 0
        for start in range(0, size, period):
            pattern |= block << (start + (1 << index))
        patterns.append(pattern & mask)

    def evaluate(node, own_value):
        tag = node[0]
        if tag == "self":
            return own_value
        if tag == "var":
            return patterns[node[1]]
        if tag == "const":
            return mask if node[1] else 0
        if tag == "not":
            return mask ^ evaluate(node[1], own_value)
        values = {pin: evaluate(child, own_value) for pin, child in node[2].items()}
        return eval(node[1], {"M": mask, "v": values})

    low = evaluate(tree, 0)
    high = evaluate(tree, mask)
    return (low & ~high & mask) == 0 and (high & ~low & mask) != 0


def is_constant(design, source):
    """Whether a clock source is a tie cell or a literal."""
    kind, name = source
    if kind == "port":
        return bool(re.match(r"\d+'[bh][01]$", name))
    return kind == "cell" and design.kind(name) == "tie"


def base_name(name):
    """Register name without bit indices and the synthesis suffix."""
    name = name.split("$", 1)[0]
    name = re.sub(r"\[\d+\]", "", name)
    return re.sub(r"\\", "", name)


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def find_group(name, groups):
    for group in groups:
        if matches(name, group["names"]):
            return group
    return None


def main():
    parser = argparse.ArgumentParser(description="Counts gated, ungated and self-holding flops and checks the gating rule")
    parser.add_argument("netlist", help="flat gate-level netlist: synthesized, placed or routed")
    parser.add_argument("--rule", default=str(RULE), help="rule file (default scripts/check_gating.toml)")
    parser.add_argument("--liberty", help="standard-cell Liberty (default the kit's slow corner)")
    parser.add_argument("--list", action="store_true", help="list the groups behind each kind of clock")
    arguments = parser.parse_args()

    try:
        with open(arguments.rule, "rb") as stream:
            rule = tomllib.load(stream)
        smallest = int(rule["smallest_group"])
        depth_limit = int(rule["cone_levels"])
        self_limit = int(rule["own_levels"])
        root_patterns = list(rule["root_gates"])
        recirculating = list(rule["recirculating"])
        ungated = list(rule["ungated"])
        spare_patterns = list(rule["spares"]["flops"])
        if not spare_patterns or not rule["spares"].get("reason"):
            raise ValueError("the spares table needs flops and a reason")
        for group in recirculating + ungated:
            if not group.get("names") or not group.get("reason"):
                raise ValueError(f"group {group} needs names and a reason")
            for key in ("sometimes", "newer"):
                stray = [name for name in group.get(key, []) if name not in group["names"]]
                if stray:
                    raise ValueError(f"{key} names {stray} are not among the names of group {group['names']}")
    except (OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        fail(f"cannot read the rule {arguments.rule}: {error}")
    say(f"rule {arguments.rule}: smallest gated group {smallest} flops, "
        f"{len(recirculating)} groups may hold by a mux, {len(ungated)} may run ungated")

    liberty = arguments.liberty
    if liberty is None:
        if "PDK_ROOT" not in os.environ:
            fail("PDK_ROOT is not set, so the kit's Liberty cannot be found")
        liberty = os.path.join(os.environ["PDK_ROOT"], LIBERTY)
    try:
        library = read_liberty(liberty)
    except (OSError, ValueError) as error:
        fail(f"cannot read the Liberty {liberty}: {error}")
    say(f"read {len(library)} cells from {liberty}")

    say(f"reading {arguments.netlist}")
    try:
        instances, drivers, aliases, unknown = read_netlist(arguments.netlist, library)
    except (OSError, ValueError) as error:
        fail(f"cannot read {arguments.netlist}: {error}")
    others = {cell: count for cell, count in unknown.items() if not cell.startswith("RM_IHPSG13")}
    if others:
        fail(f"cells that the Liberty lacks: {', '.join(sorted(others))}")
    design = Design(instances, drivers, aliases, library)
    flops = sorted(name for name in instances if design.kind(name) == "flop")
    gates = sorted(name for name in instances if design.kind(name) == "gate")
    latches = sorted(name for name in instances if design.kind(name) == "latch")
    if not flops:
        fail("the netlist holds no flops")
    say(f"{len(instances)} instances, {len(flops)} flops, {len(gates)} clock gates, {len(latches)} latches")

    # Sort the flops by the first gate above their clock pin
    roots = {gate for gate in gates if matches(gate, root_patterns)}
    leaves = set(gates) - roots
    if not roots:
        fail(f"no root gate matches {root_patterns}")
    cache = {}
    behind = defaultdict(list)
    kind_of = {}
    constant = {}
    for flop in flops:
        clock = design.instances[flop][1].get("CLK")
        if clock is None:
            fail(f"{flop} has no clock")
        source = clock_source(design, clock, cache)
        if is_constant(design, source):
            constant[flop] = source[1]
            kind_of[flop] = "constant"
        elif source[0] == "gate":
            behind[source[1]].append(flop)
            kind_of[flop] = "leaf" if source[1] in leaves else "root"
        else:
            kind_of[flop] = "ungated"
    parent = {}
    for gate in gates:
        source = clock_source(design, design.instances[gate][1]["CLK"], cache)
        parent[gate] = source[1] if source[0] == "gate" else None
    subtree = Counter()
    for gate in gates:
        step = gate
        while step is not None:
            subtree[step] += len(behind[gate])
            step = parent[step]

    # Set the spare flops apart
    spares = {flop for flop in flops if matches(flop, spare_patterns)}
    unclocked_spares = sorted(flop for flop in spares if flop in constant)
    used_spares = sorted(spares - set(unclocked_spares))
    design_flops = [flop for flop in flops if flop not in spares]

    # Find the flops that hold by a recirculating mux
    holding = [flop for flop in design_flops if holds_own_value(design, flop, depth_limit, self_limit)]

    # Table of counts and fractions
    total = len(design_flops)
    counts = Counter(kind_of[flop] for flop in design_flops)
    print()
    print(f"{'flops':36s} {'count':>7s} {'share':>7s}")
    for label, key in (("behind a leaf gate", "leaf"), ("behind a root gate only", "root"),
                       ("on an ungated clock", "ungated"), ("on a constant clock", "constant")):
        print(f"{label:36s} {counts[key]:7d} {100.0 * counts[key] / total:6.1f}%")
    print(f"{'holding by a recirculating mux':36s} {len(holding):7d} {100.0 * len(holding) / total:6.1f}%")
    print(f"{'all but the spares':36s} {total:7d} {100.0:6.1f}%")
    print(f"{'spare flops, clock tied off':36s} {len(unclocked_spares):7d}")
    print(f"{'spare flops in use, clocked':36s} {len(used_spares):7d}")
    for flop in used_spares:
        where = "on an ungated clock" if kind_of[flop] == "ungated" else f"behind a {kind_of[flop]} gate"
        print(f"  in use: {flop} {where}")
    leaf_sizes = sorted((len(behind[gate]), gate) for gate in leaves)
    print()
    print(f"clock gates: {len(roots)} root, {len(leaves)} leaf")
    for gate in sorted(roots):
        print(f"  root {gate:40s} {len(behind[gate]):5d} flops direct, {subtree[gate]:5d} in all")
    if leaf_sizes:
        print(f"  leaf gates drive {leaf_sizes[0][0]} to {leaf_sizes[-1][0]} flops, "
              f"{sum(size for size, _ in leaf_sizes)} in all")
    print()

    if arguments.list:
        for key in ("leaf", "root", "ungated", "constant"):
            groups = Counter(base_name(flop) for flop in design_flops if kind_of[flop] == key)
            print(f"{key}: " + ", ".join(f"{name} ({count})" for name, count in sorted(groups.items())))
        groups = Counter(base_name(flop) for flop in holding)
        print("recirculating: " + ", ".join(f"{name} ({count})" for name, count in sorted(groups.items())))
        print()

    # Hold the netlist to the rule
    failures = []
    loose = Counter()
    for flop in holding:
        if find_group(base_name(flop), recirculating) is None:
            loose[base_name(flop)] += 1
    for name, count in sorted(loose.items()):
        failures.append(f"{name}: {count} flops hold by a recirculating mux outside the allowed groups")
    free = Counter()
    for flop in design_flops:
        if kind_of[flop] == "ungated" and find_group(base_name(flop), ungated) is None:
            free[base_name(flop)] += 1
    for name, count in sorted(free.items()):
        failures.append(f"{name}: {count} flops on an ungated clock outside the allowed groups")
    for flop in sorted(set(design_flops) & set(constant)):
        failures.append(f"{flop}: clock tied to a constant by {constant[flop]}, and not a spare flop")
    for size, gate in leaf_sizes:
        if size < smallest:
            failures.append(f"{gate}: leaf gate with {size} flops, fewer than the smallest group of {smallest}")

    # Refuse an allowed group or name that no flop falls under. A stale or
    # misspelt name would otherwise let a later register through unseen.
    present = Counter(base_name(flop) for flop in design_flops)
    notes = []
    for kind, groups, members in (("recirculating", recirculating, holding),
                                  ("ungated", ungated, [flop for flop in design_flops if kind_of[flop] == "ungated"])):
        claimed = defaultdict(list)
        for flop in members:
            group = find_group(base_name(flop), groups)
            if group is not None:
                claimed[id(group)].append(base_name(flop))
        for group in groups:
            if not claimed[id(group)]:
                failures.append(f"{kind} group {group['names']}: no flop falls in it")
            for name in group["names"]:
                if any(fnmatch.fnmatchcase(member, name) for member in claimed[id(group)]):
                    continue
                anywhere = sum(count for register, count in present.items() if fnmatch.fnmatchcase(register, name))
                if name in group.get("newer", []) and anywhere == 0:
                    notes.append(f"{kind} name {name}: no such register in this netlist, allowed as newer")
                elif name in group.get("sometimes", []) and anywhere > 0:
                    notes.append(f"{kind} name {name}: {anywhere} flops, none falls under it here, allowed as sometimes")
                else:
                    failures.append(f"{kind} name {name}: no flop falls under it ({anywhere} flops of that name)")
    for text in notes:
        say(f"note: {text}")

    for text in failures:
        say(text)
    if failures:
        say(f"{len(failures)} breaks of the gating rule")
        say("FAIL")
        sys.exit(1)
    say("PASS")


if __name__ == "__main__":
    main()
