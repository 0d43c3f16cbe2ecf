#!/usr/bin/env python3
"""Synthesized difference between two netlists of the design."""

import argparse
import random
import re
import sys

PATTERN_WORDS = 64
WORD = (1 << 64) - 1


def fail(text):
    print(f"eco-difference: FAIL: {text}")
    sys.exit(1)


# Read the output functions of the library's cells
def read_functions(path):
    functions = {}
    text = open(path).read()
    for match in re.finditer(r'\n  cell \("?(\w+)"?\)', text):
        start = match.end()
        end = text.find("\n  cell (", start)
        body = text[start:end if end > 0 else len(text)]
        cell = match.group(1)
        pins = {}
        for pin in re.finditer(r'\n    pin \("?(\w+)"?\) \{(.*?)\n    \}', body, re.S):
            direction = re.search(r'direction : "?(\w+)"?;', pin.group(2))
            function = re.search(r'function : "([^"]*)";', pin.group(2))
            pins[pin.group(1)] = (direction.group(1) if direction else "",
                                  function.group(1) if function else None)
        sequential = "ff (" in body or "ff(" in body or "latch (" in body or "latch(" in body
        functions[cell] = (pins, sequential, "clock_gating_integrated_cell" in body)
    return functions


# Turn a Liberty function into a Python expression over 64-bit words
def compile_function(function):
    text = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    text = re.sub(r"\b0\b", "0", text)
    text = re.sub(r"\b1\b", "WORD", text)
    text = re.sub(r"\b([A-Z][A-Z0-9_]*)\b", r"v['\1']", text)
    text = text.replace("v['WORD']", "WORD")
    return compile(f"({text}) & WORD", function, "eval")


# Read a flat netlist: instances, their pins' nets and the port assignments
def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    name = r"(\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?)"
    instances = []
    for match in re.finditer(r"\n\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+" + name + r"\s*\((.*?)\);", text, re.S):
        cell, inst, body = match.group(1), match.group(2).strip().lstrip("\\"), match.group(3)
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\((.*?)\)\s*(?:,|$)", body, re.S):
            value = pin.group(2).strip()
            if value.startswith("{"):
                nets = [net.strip().lstrip("\\").strip() for net in value.strip("{} \n").split(",")]
                pins[pin.group(1)] = nets
            else:
                pins[pin.group(1)] = [value.lstrip("\\").strip()] if value else []
        instances.append((cell, inst, pins))
    assigns = []
    for match in re.finditer(r"\n\s*assign\s+" + name + r"\s*=\s*" + name + r"\s*;", text):
        assigns.append((match.group(1).strip().lstrip("\\"), match.group(2).strip().lstrip("\\")))
    inputs = set()
    outputs = set()
    for match in re.finditer(r"\n\s*(input|output)\s+(?:wire\s+)?(\[(\d+):(\d+)\]\s+)?(\w+)\s*;", text):
        names = [match.group(5)]
        if match.group(2):
            high, low = int(match.group(3)), int(match.group(4))
            names = [f"{match.group(5)}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
        (inputs if match.group(1) == "input" else outputs).update(names)
    return instances, assigns, inputs, outputs


def register_name(inst):
    return inst.split("$", 1)[0]


class Netlist:
    def __init__(self, path, functions):
        instances, assigns, self.inputs, self.outputs = read_netlist(path)
        if not instances:
            fail(f"no cells in {path}")
        self.path = path
        self.driver = {}
        self.registers = {}
        self.cells = 0
        self.constants = {}
        for net in self.inputs:
            self.driver[net] = ("source", f"port {net}")
        for cell, inst, pins in instances:
            self.cells += 1
            if cell.startswith("RM_IHPSG13"):
                for pin, nets in pins.items():
                    if pin.endswith("_DOUT"):
                        for bit, net in enumerate(reversed(nets)):
                            self.driver[net] = ("source", f"macro {inst}/{pin}[{bit}]")
                continue
            if cell not in functions:
                fail(f"cell {cell} of {inst} is not in the library")
            cell_pins, sequential, gate = functions[cell]
            if sequential or gate:
                for pin, (direction, _) in cell_pins.items():
                    if direction == "output" and pins.get(pin):
                        self.driver[pins[pin][0]] = ("source", f"register {register_name(inst)}"
                                                     if not gate else f"gate {inst}")
                if sequential and not gate:
                    data = pins.get("D", [None])[0]
                    self.registers[register_name(inst)] = (inst, cell, data)
                continue
            inputs = {pin: nets[0] for pin, nets in pins.items()
                      if cell_pins.get(pin, ("", None))[0] == "input" and nets}
            for pin, (direction, function) in cell_pins.items():
                if direction == "output" and pins.get(pin):
                    if function is None:
                        fail(f"output {pin} of {cell} has no function")
                    self.driver[pins[pin][0]] = ("cell", inst, cell, compile_function(function), inputs)
        for target, source in assigns:
            if source in ("1'b0", "1'h0"):
                self.driver[target] = ("constant", 0)
            elif source in ("1'b1", "1'h1"):
                self.driver[target] = ("constant", WORD)
            else:
                self.driver[target] = ("alias", source)

    # Sources and cells in the fan-in cone of a net
    def cone(self, net):
        sources = set()
        cells = set()
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            entry = self.driver.get(current)
            if entry is None:
                sources.add(f"undriven {current}")
            elif entry[0] == "source":
                sources.add(entry[1])
            elif entry[0] == "alias":
                stack.append(entry[1])
            elif entry[0] == "cell":
                cells.add(entry[1])
                stack.extend(entry[4].values())
        return sources, cells

    # Value of a net for words of patterns given to the sources
    def value(self, net, patterns, cache):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in cache:
                stack.pop()
                continue
            entry = self.driver.get(current)
            if entry is None:
                cache[current] = 0
            elif entry[0] == "source":
                cache[current] = patterns(entry[1])
            elif entry[0] == "constant":
                cache[current] = entry[1]
            elif entry[0] == "alias":
                if entry[1] not in cache:
                    stack.append(entry[1])
                    continue
                cache[current] = cache[entry[1]]
            else:
                missing = [source for source in entry[4].values() if source not in cache]
                if missing:
                    stack.extend(missing)
                    continue
                values = {pin: cache[source] for pin, source in entry[4].items()}
                cache[current] = eval(entry[3], {"WORD": WORD}, {"v": values})
            stack.pop()
        return cache[net]


def main():
    parser = argparse.ArgumentParser(description="Synthesized difference between two netlists.")
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    print(f"eco-difference: library functions from {args.liberty}")
    functions = read_functions(args.liberty)
    before = Netlist(args.before, functions)
    after = Netlist(args.after, functions)
    print(f"eco-difference: {before.cells} cells and {len(before.registers)} registers in {args.before}")
    print(f"eco-difference: {after.cells} cells and {len(after.registers)} registers in {args.after}")

    # Compare the registers by name
    removed = sorted(set(before.registers) - set(after.registers))
    added = sorted(set(after.registers) - set(before.registers))
    for name in removed:
        print(f"register removed: {name}")
    for name in added:
        print(f"register added: {name}")

    # Compare each common register's next state and each output
    endpoints = [("register", name, before.registers[name][2], after.registers[name][2])
                 for name in sorted(set(before.registers) & set(after.registers))]
    endpoints += [("output", name, name, name) for name in sorted(before.outputs & after.outputs)]
    index = 0
    rng = random.Random(args.seed)
    words = {}

    # Draw patterns with ones rare, even or common, so that wide decodes
    # such as an address compare are met too
    def biased_word(index):
        kind = index % 6
        word = rng.getrandbits(64)
        for _ in range((0, 1, 2, 4, 1, 2)[kind]):
            word = word & rng.getrandbits(64) if kind < 4 else word | rng.getrandbits(64)
        return word

    def patterns(source):
        if source not in words:
            words[source] = [biased_word(index) for index in range(PATTERN_WORDS)]
        return words[source][index]

    changed = []
    new_sources = {}
    for kind, name, net_before, net_after in endpoints:
        sources_before, _ = before.cone(net_before)
        sources_after, cells_after = after.cone(net_after)
        for index in range(PATTERN_WORDS):
            if before.value(net_before, patterns, {}) != after.value(net_after, patterns, {}):
                how = "inputs" if sources_before != sources_after else "function"
                changed.append((kind, name, how, sorted(sources_after - sources_before),
                                sorted(sources_before - sources_after), len(cells_after)))
                break
    for kind, name, how, gained, lost, cells in changed:
        detail = ""
        if gained:
            detail += " gains " + ", ".join(gained)
        if lost:
            detail += " loses " + ", ".join(lost)
        print(f"{kind} changed ({how}): {name}{detail}; {cells} cells in its 1.1 cone")

    # Cone of the added registers, the new logic that no 1.0 net holds
    for name in added:
        sources, cells = after.cone(after.registers[name][2])
        print(f"register added: {name} takes {', '.join(sorted(sources))}; {len(cells)} cells in its cone")
    for name in removed:
        inst, cell, data = before.registers[name]
        entry = before.driver.get(data)
        kind = entry[0] if entry else "undriven"
        print(f"register removed: {name} took its input from a {kind} net {data}")

    print(f"eco-difference: {len(added)} registers added, {len(removed)} removed, "
          f"{len(changed)} of {len(endpoints)} common endpoints changed")


if __name__ == "__main__":
    main()
