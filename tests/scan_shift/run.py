#!/usr/bin/env python3
# Scan shift run

import os
import re
import signal
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
BENCH = ROOT / "tests" / "scan_shift" / "scan_shift_tb.sv"
CHAINS = 8

SCAN_FLOP = re.compile(r"sg13g2_sdfrbpq?_\d+$")
SPARE_FLOP = re.compile(r"spare_c\d+_flop_\d+$")
BUFFER = re.compile(r"sg13g2_(buf_\d+|dlygate4sd\d_1)$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
LOCKUP = re.compile(r"sg13g2_dllrq_\d+$")

TOKEN = re.compile(
    r"(?P<space>\s+)"
    r"|(?P<comment>//[^\n]*|/\*.*?\*/)"
    r"|(?P<directive>`timescale[^\n]*)"
    r"|(?P<escaped>\\\S+)"
    r"|(?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)"
    r"|(?P<name>[A-Za-z_][A-Za-z0-9_$]*)"
    r"|(?P<symbol>[()\[\]{}:;,.=#])",
    re.DOTALL,
)
DECLARATIONS = {"input", "output", "inout", "wire", "supply0", "supply1"}


class Failure(Exception):
    pass


def say(text):
    print(f"scan-shift: {text}", flush=True)


def tokenize(text, source):
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            snippet = text[position:position + 40].split("\n")[0]
            raise Failure(f"{source}:{line}: cannot parse '{snippet}'")
        kind = match.lastgroup
        value = match.group()
        if kind == "escaped":
            tokens.append(("name", value[1:], line))
        elif kind in ("number", "name", "symbol"):
            tokens.append((kind, value, line))
        line += value.count("\n")
        position = match.end()
    return tokens


def read_cell_pins(files):
    """Pin directions and ranges of every model module, by module name."""
    cells = {}
    for path in files:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", path.read_text(), flags=re.DOTALL)
        for module, body in re.findall(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, flags=re.DOTALL):
            pins = {}
            for direction, msb, lsb, names in re.findall(
                    r"\b(input|output|inout)\s+(?:wire\s+|reg\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?([^;]*);", body):
                for name in names.split(","):
                    name = name.strip()
                    if re.fullmatch(r"\w+", name):
                        pins[name] = (direction, int(msb) if msb else None, int(lsb) if lsb else None)
            cells[module] = pins
    return cells


class Netlist:
    """A flat gate-level netlist: ports, nets, instances and assigns."""

    def __init__(self, path, cells):
        self.path = path
        self.cells = cells
        self.ranges = {}
        self.inputs = set()
        self.outputs = set()
        self.instances = {}
        self.assigns = {}
        self.tokens = tokenize(path.read_text(), path)
        self.index = 0
        self.parse()

    # Token access
    def peek(self, offset=0):
        if self.index + offset < len(self.tokens):
            return self.tokens[self.index + offset]
        return ("end", "", self.tokens[-1][2] if self.tokens else 0)

    def take(self, value=None):
        token = self.peek()
        if token[0] == "end" or (value is not None and token[1] != value):
            wanted = f"'{value}'" if value else "more text"
            raise Failure(f"{self.path}:{token[2]}: expected {wanted}, found '{token[1]}'")
        self.index += 1
        return token

    def take_name(self):
        token = self.take()
        if token[0] != "name":
            raise Failure(f"{self.path}:{token[2]}: expected a name, found '{token[1]}'")
        return token[1]

    def take_number(self):
        token = self.take()
        if token[0] != "number" or "'" in token[1]:
            raise Failure(f"{self.path}:{token[2]}: expected a number, found '{token[1]}'")
        return int(token[1])

    # Net references, each expanded to single bits
    def bits_of(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{k}]" for k in range(msb, lsb + step, step)]
        return [name]

    def reference(self):
        token = self.peek()
        if token[1] == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.reference())
                if self.peek()[1] == "}":
                    self.take("}")
                    return bits
                self.take(",")
        if token[0] == "number":
            self.take()
            width = int(token[1].split("'")[0] or 1) if "'" in token[1] else 1
            return [None] * width
        name = self.take_name()
        if self.peek()[1] != "[":
            return self.bits_of(name)
        self.take("[")
        msb = self.take_number()
        if self.peek()[1] == ":":
            self.take(":")
            lsb = self.take_number()
            self.take("]")
            step = -1 if msb >= lsb else 1
            return [f"{name}[{k}]" for k in range(msb, lsb + step, step)]
        self.take("]")
        return [f"{name}[{msb}]"]

    # Statements
    def parse(self):
        self.take("module")
        self.module = self.take_name()
        self.take("(")
        while self.peek()[1] != ")":
            self.take_name()
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        while self.peek()[1] != "endmodule":
            token = self.peek()
            if token[1] in DECLARATIONS:
                self.declaration()
            elif token[1] == "assign":
                self.assignment()
            elif token[0] == "name":
                self.instance()
            else:
                raise Failure(f"{self.path}:{token[2]}: cannot parse a statement at '{token[1]}'")
        self.take("endmodule")
        if self.peek()[0] != "end":
            raise Failure(f"{self.path}:{self.peek()[2]}: text after the first module; a flat netlist is expected")

    def declaration(self):
        kind = self.take()[1]
        span = None
        if self.peek()[1] == "[":
            self.take("[")
            msb = self.take_number()
            self.take(":")
            lsb = self.take_number()
            self.take("]")
            span = (msb, lsb)
        while True:
            name = self.take_name()
            if span:
                self.ranges[name] = span
            if kind == "input":
                self.inputs.update(self.bits_of(name))
            elif kind == "output":
                self.outputs.update(self.bits_of(name))
            if self.peek()[1] != ",":
                break
            self.take(",")
        self.take(";")

    def assignment(self):
        line = self.take("assign")[2]
        left = self.reference()
        self.take("=")
        right = self.reference()
        self.take(";")
        if len(left) != len(right):
            raise Failure(f"{self.path}:{line}: assign of {len(right)} bits to {len(left)}")
        for target, source in zip(left, right):
            self.assigns[target] = source

    def instance(self):
        master = self.take_name()
        line = self.peek()[2]
        if self.peek()[1] == "#":
            raise Failure(f"{self.path}:{line}: parameters on cell {master} are not expected in a netlist")
        name = self.take_name()
        if master not in self.cells:
            raise Failure(f"{self.path}:{line}: no simulation model for cell {master} ({name})")
        pins = self.cells[master]
        connections = {}
        self.take("(")
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take_name()
            self.take("(")
            bits = [] if self.peek()[1] == ")" else self.reference()
            self.take(")")
            if pin not in pins:
                raise Failure(f"{self.path}:{line}: cell {master} has no pin {pin} ({name})")
            direction, msb, lsb = pins[pin]
            if msb is None:
                names = [pin]
            else:
                step = -1 if msb >= lsb else 1
                names = [f"{pin}[{k}]" for k in range(msb, lsb + step, step)]
            if bits and len(bits) != len(names):
                raise Failure(f"{self.path}:{line}: {len(bits)} bits on pin {pin} of {name}, {len(names)} expected")
            for pin_bit, net in zip(names, bits):
                connections[pin_bit] = net
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        if name in self.instances:
            raise Failure(f"{self.path}:{line}: instance {name} appears twice")
        self.instances[name] = (master, connections)

    # Drivers of every net
    def find_drivers(self):
        drivers = {net: ("port", net) for net in self.inputs}
        for target, source in self.assigns.items():
            if target in drivers:
                raise Failure(f"net {target} has two drivers")
            drivers[target] = ("assign", source)
        for name, (master, connections) in self.instances.items():
            pins = self.cells[master]
            for pin_bit, net in connections.items():
                if net is None or pins[pin_bit.split("[")[0]][0] != "output":
                    continue
                if net in drivers:
                    raise Failure(f"net {net} has two drivers, one of them {name}/{pin_bit}")
                drivers[net] = ("cell", name, pin_bit)
        self.drivers = drivers


def trace_chain(netlist, chain, owner):
    """Walk chain from scan_out back to scan_in; return its flops, latches, inverters and faults."""
    flops = []
    latches = []
    inverters = []
    net = f"scan_out[{chain}]"
    if net not in netlist.outputs:
        return flops, latches, inverters, [f"the netlist has no output {net}"]
    seen_nets = set()
    while True:
        if net is None:
            return flops, latches, inverters, [f"broken after {len(flops)} flops from scan_out: tied to a constant"]
        if net in seen_nets:
            return flops, latches, inverters, [f"loops back on net {net}"]
        seen_nets.add(net)
        driver = netlist.drivers.get(net)
        if driver is None:
            return flops, latches, inverters, [f"broken after {len(flops)} flops from scan_out: net {net} has no driver"]
        if driver[0] == "port":
            if net != f"scan_in[{chain}]":
                return flops, latches, inverters, [f"starts at input {net}, not at scan_in[{chain}]"]
            if not flops:
                return flops, latches, inverters, ["holds no scan flop"]
            flops.reverse()
            return flops, latches, inverters, []
        if driver[0] == "assign":
            net = driver[1]
            continue
        _, name, pin = driver
        master, connections = netlist.instances[name]
        if BUFFER.match(master) and pin == "X":
            net = connections.get("A")
        elif INVERTER.match(master) and pin == "Y":
            inverters.append(name)
            net = connections.get("A")
        elif LOCKUP.match(master) and pin == "Q":
            latches.append(name)
            net = connections.get("D")
        elif SCAN_FLOP.match(master) and pin == "Q":
            if name in owner:
                return flops, latches, inverters, [f"reaches {name}, which chain {owner[name]} holds already"]
            owner[name] = chain
            flops.append(name)
            net = connections.get("SCD")
            if net is None:
                return flops, latches, inverters, [f"broken after {len(flops)} flops from scan_out: SCD of {name} is unconnected"]
        else:
            return flops, latches, inverters, [f"passes through {master} {name} pin {pin}, which is not a buffer, lockup latch or scan flop Q"]


def kit_models(kit):
    return [
        kit / "sg13g2_stdcell/verilog/sg13g2_udp.v",
        kit / "sg13g2_stdcell/verilog/sg13g2_stdcell.v",
        kit / "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
        kit / "sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
        kit / "sg13g2_sram/verilog/RM_IHPSG13_1P_256x16_c2_bm_bist.v",
        kit / "sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v",
        kit / "sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v",
    ]


def write_netlist(def_path, kit, build, time_limit):
    """Write the netlist of a placed DEF with OpenROAD and return its path."""
    netlist = build / f"{def_path.stem}.v"
    if not os.environ.get("FLOW_HOME"):
        raise Failure("FLOW_HOME is not set, so the flow's technology LEF cannot be found")
    tech = Path(os.environ["FLOW_HOME"]) / "platforms/ihp-sg13g2/lef/sg13g2_tech.lef"
    macros = ["RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_1P_256x16_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist"]
    cells = [kit / "sg13g2_stdcell/lef/sg13g2_stdcell.lef", *(kit / f"sg13g2_sram/lef/{name}.lef" for name in macros)]
    for path in [tech, *cells]:
        if not path.is_file():
            raise Failure(f"cannot read {path}")
    environment = dict(os.environ, SCAN_TECH_LEF=str(tech), SCAN_CELL_LEFS=" ".join(map(str, cells)),
                       SCAN_DEF=str(def_path), SCAN_NETLIST=str(netlist))
    netlist.unlink(missing_ok=True)
    say(f"writing the netlist of {def_path} with OpenROAD")
    try:
        result = subprocess.run(["openroad", "-no_init", "-exit", str(ROOT / "tests/scan_shift/write_netlist.tcl")],
                                env=environment, capture_output=True, text=True, timeout=time_limit)
    except FileNotFoundError:
        raise Failure("openroad is not installed")
    except subprocess.TimeoutExpired:
        raise Failure(f"OpenROAD timed out after {time_limit} s")
    if result.returncode != 0 or not netlist.is_file():
        print("\n".join((result.stdout + result.stderr).splitlines()[-10:]))
        raise Failure(f"OpenROAD ended with status {result.returncode} and wrote no netlist")
    return netlist


def main():
    start = time.monotonic()
    netlist_path = Path(sys.argv[1] if len(sys.argv) > 1 else ROOT / "build/flow/final/comino_acq.v").absolute()
    build = Path(os.environ.get("SCAN_SHIFT_BUILD", ROOT / "build/scan_shift"))
    simulator = Path(os.environ.get("SCAN_SHIFT_SIM", ROOT / "tools/scan_sim.sh"))
    time_limit = int(os.environ.get("SCAN_SHIFT_TIMEOUT", "240"))
    if not os.environ.get("PDK_ROOT"):
        raise Failure("PDK_ROOT is not set")
    kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref"

    # Check the inputs
    models = kit_models(kit)
    for path in [netlist_path, BENCH, simulator, *models]:
        if not path.is_file():
            raise Failure(f"cannot read {path}")
    if not os.access(simulator, os.X_OK):
        raise Failure(f"{simulator} is not executable")
    build.mkdir(parents=True, exist_ok=True)
    if netlist_path.suffix == ".def":
        netlist_path = write_netlist(netlist_path, kit, build, time_limit)

    # Read the netlist
    say(f"reading {netlist_path}")
    reading = time.monotonic()
    netlist = Netlist(netlist_path, read_cell_pins(models))
    netlist.find_drivers()
    scan_flops = sorted(name for name, (master, _) in netlist.instances.items() if SCAN_FLOP.match(master))

    # Spare flops of revision 2.1 stay off the chains
    spares = [name for name in scan_flops if SPARE_FLOP.match(name)]
    scan_flops = [name for name in scan_flops if not SPARE_FLOP.match(name)]
    say(f"{len(netlist.instances)} instances, {len(scan_flops)} scan flops and {len(spares)} spare flops, "
        f"read in {time.monotonic() - reading:.1f} s")

    # Trace every chain through its SCD pins
    faults = []
    owner = {}
    lengths = []
    inversions = []
    for chain in range(CHAINS):
        flops, latches, inverters, problems = trace_chain(netlist, chain, owner)
        lengths.append(len(flops))
        inversions.append(len(inverters) % 2)
        latch_text = f", lockup latch {', '.join(latches)}" if latches else ""
        if inverters:
            latch_text += f", {len(inverters)} inverters ({'inverting' if len(inverters) % 2 else 'not inverting'})"
        if problems:
            faults.extend(f"chain {chain} {problem}" for problem in problems)
            say(f"chain {chain}: {problems[0]}")
        else:
            say(f"chain {chain}: {len(flops)} flops from {flops[0]} to {flops[-1]}{latch_text}")
    off_chain = [name for name in scan_flops if name not in owner]
    if off_chain:
        faults.append(f"{len(off_chain)} scan flops on no chain, first {off_chain[0]}")
        say(faults[-1])
    say(f"traced {sum(lengths)} of {len(scan_flops)} scan flops on {CHAINS} chains")

    # Write the source list
    sources = build / "sources.f"
    sources.write_text("".join(f"{path}\n" for path in [*models, netlist_path, BENCH]))
    log = build / "simulation.log"
    plusargs = [f"+chain_length_{chain}={max(length, 1)}" for chain, length in enumerate(lengths)]
    plusargs += [f"+chain_invert_{chain}={invert}" for chain, invert in enumerate(inversions)]

    # Shift through every chain in simulation
    say(f"simulating with {simulator.name}, at most {time_limit} s, log in {log}")
    simulated = time.monotonic()
    with open(log, "w") as output:
        process = subprocess.Popen([str(simulator), str(sources), "scan_shift_tb", *plusargs],
                                   stdout=output, stderr=subprocess.STDOUT, start_new_session=True)
    shown = 0
    while True:
        status = process.poll()
        lines = log.read_text(errors="replace").splitlines()
        finished = status is not None
        for line in lines[shown:] if finished else lines[shown:-1]:
            if line.startswith("scan_shift: "):
                print(f"  {line}", flush=True)
        shown = len(lines) if finished else max(shown, len(lines) - 1)
        if finished:
            break

        # Stop the simulator and all it started once the limit is passed
        if time.monotonic() - simulated > time_limit:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise Failure(f"the simulation timed out after {time_limit} s")
        time.sleep(0.5)
    text = "\n".join(lines)
    say(f"simulation ended with status {status} after {time.monotonic() - simulated:.0f} s")

    # Judge the simulation against the trace
    if status != 0:
        faults.append(f"the simulator exited with status {status}")
        other = [line for line in text.splitlines() if not line.startswith("scan_shift: ")]
        print("\n".join(other[-15:]))
    if not re.search(r"^scan_shift: PASS$", text, flags=re.MULTILINE):
        faults.append("the bench printed no PASS line")
    for chain, length in enumerate(lengths):
        if not re.search(rf"^scan_shift: chain {chain} length {length} passes,", text, flags=re.MULTILINE):
            faults.append(f"chain {chain} did not shift through {length} flops in simulation")

    say(f"finished in {time.monotonic() - start:.0f} s")
    if faults:
        for fault in faults:
            say(f"fault: {fault}")
        say("FAIL")
        return 1
    say("PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as error:
        say(str(error))
        say("FAIL")
        sys.exit(1)
