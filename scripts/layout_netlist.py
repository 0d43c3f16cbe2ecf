# Connectivity of a DEF or a Verilog netlist

import os
import re
from pathlib import Path

KIT_LEF = "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"
PHYSICAL = re.compile(r"sg13g2_(fill|decap)_\d+$")


class Netlist:
    """Instances with their master and pin-to-net map, and the block's ports."""

    def __init__(self, source):
        self.source = source
        self.masters = {}
        self.pins = {}
        self.ports = {}
        self.assigns = []

    def connect(self, instance, pin, net):
        self.pins.setdefault(instance, {})[pin] = net

    def nets(self):
        """Each net with its (instance, pin) members, ports as (None, port)."""
        members = {}
        for instance, pins in self.pins.items():
            for pin, net in pins.items():
                members.setdefault(net, []).append((instance, pin))
        for port, net in self.ports.items():
            members.setdefault(net, []).append((None, port))
        return members


def def_name(text):
    return text.replace("\\[", "[").replace("\\]", "]").replace("\\/", "/")


def read_def(path):
    netlist = Netlist(path)
    section = None
    entry = ""
    with open(path) as stream:
        for line in stream:
            if section is None:
                match = re.match(r"(COMPONENTS|PINS|NETS) \d+ ;", line)
                if match:
                    section = match.group(1)
                continue
            if line.startswith("END "):
                section = None
                continue
            entry += line
            if not line.rstrip().endswith(";"):
                continue
            text, entry = entry, ""
            if section == "COMPONENTS":
                match = re.match(r"\s*- (\S+) (\S+)", text)
                if not match:
                    raise ValueError(f"{path}: cannot read the component {text.strip()[:80]}")
                netlist.masters[def_name(match.group(1))] = match.group(2)
            elif section == "PINS":
                match = re.match(r"\s*- (\S+) \+ NET (\S+)", text)
                if not match:
                    raise ValueError(f"{path}: cannot read the pin {text.strip()[:80]}")
                netlist.ports[def_name(match.group(1))] = def_name(match.group(2))
            elif section == "NETS":
                match = re.match(r"\s*- (\S+)", text)
                if not match:
                    raise ValueError(f"{path}: cannot read the net {text.strip()[:80]}")
                net = def_name(match.group(1))
                head = re.split(r"\+ (ROUTED|FIXED|COVER|NOSHIELD)", text)[0]
                for instance, pin in re.findall(r"\( (\S+) (\S+) \)", head):
                    if instance != "PIN":
                        netlist.connect(def_name(instance), pin, net)
    if not netlist.masters:
        raise ValueError(f"{path}: no COMPONENTS section")
    return netlist


def verilog_name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


def read_verilog(path):
    """A flat structural netlist as the layout tools write it."""
    netlist = Netlist(path)
    text = Path(path).read_text()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    body = re.search(r"\bmodule\s+\S+\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not body:
        raise ValueError(f"{path}: no module")
    for statement in re.split(r";(?=\s)", body.group(2)):
        statement = statement.strip()
        if not statement:
            continue
        word = statement.split()[0]
        if word in ("input", "output", "inout"):
            declared = re.sub(r"^(input|output|inout)\s*(\[(\d+):(\d+)\])?", "", statement)
            bus = re.match(r"(input|output|inout)\s*\[(\d+):(\d+)\]", statement)
            for name in declared.split(","):
                name = verilog_name(name)
                if bus:
                    high, low = int(bus.group(2)), int(bus.group(3))
                    for bit in range(min(high, low), max(high, low) + 1):
                        netlist.ports[f"{name}[{bit}]"] = f"{name}[{bit}]"
                else:
                    netlist.ports[name] = name
        elif word == "wire":
            continue
        elif word == "assign":
            match = re.fullmatch(r"assign\s+(.+?)\s*=\s*(.+)", statement, re.S)
            if not match:
                raise ValueError(f"{path}: cannot read {statement[:80]}")
            netlist.assigns.append((verilog_name(match.group(1)), verilog_name(match.group(2))))
        else:
            match = re.fullmatch(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)", statement, re.S)
            if not match:
                raise ValueError(f"{path}: cannot read {statement[:80]}")
            master, instance, connections = match.group(1), verilog_name(match.group(2)), match.group(3)
            netlist.masters[instance] = master
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()]*?)\s*\)", connections):
                if net.strip():
                    netlist.connect(instance, pin, verilog_name(net))
    # A port that an assign joins to a net stands on that net
    for left, right in netlist.assigns:
        if left in netlist.ports:
            netlist.ports[left] = right
    return netlist


def read_layout(path):
    return read_def(path) if str(path).endswith(".def") else read_verilog(path)


def pin_directions(lef=None):
    """Directions of the kit's cell pins, by master and pin."""
    lef = Path(lef) if lef else Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / KIT_LEF
    directions = {}
    master = pin = None
    with open(lef) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
            elif words[0] == "PIN" and master:
                pin = words[1]
            elif words[0] == "DIRECTION" and master and pin:
                directions[(master, pin)] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    if not directions:
        raise ValueError(f"{lef}: no pin directions")
    return directions


def canonical(netlist):
    """Sorted lines of every logical instance with its master and connections."""
    lines = []
    for instance, master in netlist.masters.items():
        if PHYSICAL.match(master):
            continue
        pins = netlist.pins.get(instance, {})
        lines.append(" ".join([instance, master] + [f"{pin}={net}" for pin, net in sorted(pins.items())]))
    for port, net in netlist.ports.items():
        lines.append(f"port {port}={net}")
    return sorted(lines)
