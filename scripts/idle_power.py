#!/usr/bin/env python3
# Idle against search power

import argparse
import hashlib
import json
import os
import re
import signal
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
MACROS = ["RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_1P_256x16_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist"]
CORNER = "typ_1p20V_25C"
RATIO_LIMIT = 0.15
UNANNOTATED_LIMIT = 0.05
WINDOWS = {"search": ("search_start_ns", "search_end_ns"), "idle": ("idle_start_ns", "idle_end_ns")}
SCOPE = ["comino_acq_tb", "dut"]

# Time limits of the steps in seconds
BUILD_LIMIT = 480
RUN_LIMIT = 240
EXTRACT_LIMIT = 420
POWER_LIMIT = 360

NETLIST_INSTANCE = re.compile(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(")
SAIF_NET = re.compile(r"\((\S+) ((?:\(T[A-Z0-9]+ \d+\) ?)+)\)")
SAIF_FIELD = re.compile(r"\((T[A-Z0-9]+) (\d+)\)")


class Failure(Exception):
    pass


def say(text):
    print(f"idle-power: {text}", flush=True)


def need_file(path, what):
    if not path.is_file() or not os.access(path, os.R_OK):
        raise Failure(f"cannot read {what} {path}")
    return path


def need_tool(name):
    for folder in os.environ.get("PATH", "").split(os.pathsep):
        if os.access(Path(folder) / name, os.X_OK):
            return
    raise Failure(f"{name} is not installed")


class Job:
    """A command in its own process group, with its log and a time limit."""

    def __init__(self, name, command, log, limit, env=None):
        self.name = name
        self.log = log
        self.limit = limit
        self.start = time.monotonic()
        with open(log, "w") as output:
            self.process = subprocess.Popen(command, stdout=output, stderr=subprocess.STDOUT, cwd=ROOT,
                                            env=env, start_new_session=True)

    def wait(self):
        try:
            status = self.process.wait(timeout=max(1.0, self.limit - (time.monotonic() - self.start)))
        except subprocess.TimeoutExpired:
            self.stop()
            raise Failure(f"{self.name} timed out after {self.limit} s, log in {self.log}")
        text = self.log.read_text(errors="replace")
        if status != 0:
            print("\n".join(text.splitlines()[-15:]))
            raise Failure(f"{self.name} ended with status {status}, log in {self.log}")
        say(f"{self.name} finished in {time.monotonic() - self.start:.0f} s")
        return text

    def stop(self):
        if self.process.poll() is None:
            os.killpg(self.process.pid, signal.SIGKILL)
            self.process.wait()


def bench_figures(text, source):
    """The bench's FIGURE lines, after a check that the bench passed."""
    lines = text.splitlines()
    if "BENCH PASS" not in lines or any(line.startswith("BENCH FAIL") for line in lines):
        print("\n".join(lines[-15:]))
        raise Failure(f"the workload did not pass in {source}")
    figures = {}
    for line in lines:
        match = re.fullmatch(r"FIGURE (\w+) (-?\d+)", line.strip())
        if match:
            figures[match.group(1)] = int(match.group(2))
    missing = [name for pair in WINDOWS.values() for name in pair if name not in figures]
    if missing:
        raise Failure(f"{source} printed no FIGURE {', '.join(missing)}")
    return figures


def read_saif(path, duration_ps):
    """Counts of the design's nets in a SAIF: {plain name: (T1, TC)}."""
    need_file(path, "the activity file")
    nets = {}
    scopes = []
    in_net = False
    found_duration = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        text = line.strip()
        if not text or text.startswith("//") or text == "(SAIFILE" or text.startswith("(SAIFVERSION") \
                or text.startswith("(DIRECTION") or text.startswith("(PROGRAM_NAME") \
                or text.startswith("(DIVIDER") or text.startswith("(TIMESCALE"):
            continue
        if text.startswith("(DURATION "):
            found_duration = int(text[10:-1])
        elif text.startswith("(INSTANCE "):
            scopes.append(text[10:])
        elif text == "(NET":
            in_net = True
        elif text == ")":
            if in_net:
                in_net = False
            elif scopes:
                scopes.pop()
        elif in_net:
            match = SAIF_NET.fullmatch(text)
            fields = dict(SAIF_FIELD.findall(match.group(2))) if match else {}
            if "T1" not in fields or "TC" not in fields:
                raise Failure(f"{path}:{number}: cannot parse '{text[:60]}'")
            if len(scopes) == len(SCOPE) + 1 and scopes[1:] == SCOPE:
                nets[match.group(1).replace("\\", "")] = (int(fields["T1"]), int(fields["TC"]))
        else:
            raise Failure(f"{path}:{number}: cannot parse '{text[:60]}'")
    if found_duration != duration_ps:
        raise Failure(f"{path} ends at {found_duration} ps, not at {duration_ps} ps")
    if not nets:
        raise Failure(f"{path} holds no nets under {'/'.join(SCOPE)} below the top")
    return nets


def read_layout(path):
    """Declared count of the DEF's components, and their masters by instance name without escapes."""
    text = need_file(path, "the DEF").read_text()
    match = re.search(r"^COMPONENTS (\d+) ;$(.*?)^END COMPONENTS$", text, flags=re.MULTILINE | re.DOTALL)
    if not match:
        raise Failure(f"{path} has no COMPONENTS section")
    declared = int(match.group(1))
    instances = {}
    for statement in match.group(2).split(";"):
        fields = statement.split()
        if not fields:
            continue
        if len(fields) < 3 or fields[0] != "-":
            raise Failure(f"{path}: cannot parse the component '{' '.join(fields)[:60]}'")
        name = fields[1].replace("\\", "")
        if name in instances:
            raise Failure(f"{path} lists the component {name} twice")
        instances[name] = fields[2]
    return declared, instances


def read_netlist(path):
    """Masters of the netlist's cells by instance name without escapes."""
    instances = {}
    for line in path.read_text().splitlines():
        match = NETLIST_INSTANCE.match(line)
        if match and match.group(1) != "module":
            instances[match.group(2).replace("\\", "")] = match.group(1)
    if not instances:
        raise Failure(f"{path} holds no cells")
    return instances


def physical_cells(layout, netlist, layout_path, netlist_path):
    """The DEF's components that the netlist leaves out, after a check that it holds every netlist cell."""
    missing = [name for name in netlist if name not in layout]
    if missing:
        raise Failure(f"{len(missing)} cells of {netlist_path} are not in {layout_path}, {missing[0]} first")
    changed = [name for name, master in netlist.items() if layout[name] != master]
    if changed:
        raise Failure(f"{len(changed)} cells have another master in {layout_path} than in {netlist_path}, "
                      f"{changed[0]} first")
    return {name: master for name, master in layout.items() if name not in netlist}


def write_table(window, start, duration_ps, path):
    """Transitions per ns and duty of each net over the window, for the power script."""
    lines = []
    toggles = 0
    for name, (high, count) in window.items():
        if name not in start:
            raise Failure(f"net {name} has no level at the window's start")
        start_high, start_count = start[name]
        if start_high != 0 or start_count not in (0, 1):
            raise Failure(f"net {name} has counts {start[name]} at the window's start")
        count -= start_count
        if count < 0 or high > duration_ps:
            raise Failure(f"net {name} has {count} transitions and {high} ps high")
        toggles += count
        lines.append(f"{name}\t{count / (duration_ps / 1000.0):.9g}\t{high / duration_ps:.6f}")
    path.write_text("\n".join(lines) + "\n")
    return toggles


def read_masters(path):
    """Instances and power of each master from the power script, netlist and physical-only cells apart."""
    rows = need_file(path, "the power result").read_text().splitlines()
    if not rows or rows[0].split("\t") != ["master", "kind", "liberty", "instances", "internal_w", "switching_w",
                                          "leakage_w"]:
        raise Failure(f"{path} has an unexpected header")
    masters = []
    for number, row in enumerate(rows[1:], 2):
        fields = row.split("\t")
        try:
            master, kind, liberty, count = fields[:4]
            power = [float(value) for value in fields[4:]]
            count = int(count)
        except ValueError:
            fields = []
        if len(fields) != 7 or kind not in ("netlist", "physical") or liberty not in ("yes", "no"):
            raise Failure(f"{path}:{number}: cannot parse '{row[:60]}'")
        masters.append({"master": master, "kind": kind, "liberty": liberty == "yes", "instances": count,
                        "mw": 1000.0 * sum(power), "leakage_mw": 1000.0 * power[2]})
    return masters


def count_faults(name, result, declared):
    """Faults of one window's cell count against the DEF, and of masters without a Liberty cell."""
    faults = []
    for row in result["masters"]:
        if not row["liberty"]:
            faults.append(f"{name}: {row['instances']} {row['kind']} instances of {row['master']} have no Liberty "
                          f"cell, so the power tool gives them nothing")
    total = sum(row["instances"] for row in result["masters"])
    if result["instances"] != declared or total != declared:
        faults.append(f"{name}: the power tool read {result['instances']} instances and summed {total}, "
                      f"against {declared} components in the DEF")
    return faults


def power_result(build, name):
    """Power in mW and pin counts of one window, from the power script's files."""
    parts = {}
    for part in ["pins", "groups", "srams"]:
        path = need_file(build / f"{name}_{part}.json", "the power result")
        # Instance names keep their escapes, which JSON does not allow, so double them first.
        text = re.sub(r'\\(?=[^"\\/bfnrtu])', r"\\\\", path.read_text())
        try:
            parts[part] = json.loads(text)
        except json.JSONDecodeError as error:
            raise Failure(f"cannot parse {path}: {error}")
    groups = parts["groups"]
    if not isinstance(groups, dict) or not isinstance(parts["srams"], list):
        raise Failure(f"the {name} power report has an unexpected form")
    for group in ["Total", "Macro", "Pad", "Clock"]:
        if group not in groups:
            raise Failure(f"{name}_groups.json has no group {group}")
    if parts["pins"]["srams"] != 9 or len(parts["srams"]) != 9:
        raise Failure(f"the {name} power script found {parts['pins']['srams']} SRAMs, not 9")

    # Standard-cell power is the total less the macro and pad groups.
    def group_mw(group, kind="total"):
        return 1000.0 * groups[group][kind]

    result = dict(parts["pins"])
    result["total_mw"] = group_mw("Total")
    result["macro_mw"] = group_mw("Macro")
    result["clock_mw"] = group_mw("Clock")
    result["cell_mw"] = group_mw("Total") - group_mw("Macro") - group_mw("Pad")
    result["cell_leakage_mw"] = group_mw("Total", "leakage") - group_mw("Macro", "leakage") \
        - group_mw("Pad", "leakage")
    result["sram_mw"] = 1000.0 * sum(instance["total"] for instance in parts["srams"])
    result["masters"] = read_masters(build / f"{name}_masters.tsv")
    physical = [row for row in result["masters"] if row["kind"] == "physical"]
    result["physical_mw"] = sum(row["mw"] for row in physical)
    result["physical_leakage_mw"] = sum(row["leakage_mw"] for row in physical)
    return result


def fingerprint(paths, extra):
    digest = hashlib.sha256(extra.encode())
    for path in paths:
        digest.update(str(path).encode())
        digest.update(path.read_bytes())
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Standard-cell power of the search and the idle window")
    parser.add_argument("--netlist", type=Path, default=ROOT / "build/flow/final/comino_acq.v")
    parser.add_argument("--def", dest="layout", type=Path, default=ROOT / "build/flow/final/comino_acq.def",
                        help="routed DEF of the netlist, whose every component is counted")
    parser.add_argument("--spef", type=Path, help="typical-corner SPEF of the same layout")
    parser.add_argument("--bench", type=Path, default=ROOT / "tb/comino_acq_tb.sv",
                        help="testbench of the netlist's revision")
    parser.add_argument("--out", type=Path, default=ROOT / "build/idle_power")
    options = parser.parse_args()
    start = time.monotonic()
    jobs = []

    # Check the inputs
    for name in ["PDK_ROOT", "FLOW_HOME"]:
        if not os.environ.get(name):
            raise Failure(f"{name} is not set")
    kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref"
    platform = Path(os.environ["FLOW_HOME"]) / "platforms/ihp-sg13g2"
    netlist = need_file(options.netlist.absolute(), "the netlist")
    cell_liberty = need_file(kit / f"sg13g2_stdcell/lib/sg13g2_stdcell_{CORNER}.lib", "the Liberty")
    liberty = [cell_liberty, *(need_file(kit / f"sg13g2_sram/lib/{name}_{CORNER}.lib", "the Liberty")
                               for name in MACROS)]
    sdc = need_file(ROOT / "constraints/fast.sdc", "the constraints")
    models = [need_file(ROOT / "tests/power/sg13g2_slgcp_1.sv", "the cell model"),
              need_file(kit / "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v", "the SRAM model"),
              need_file(kit / "sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v", "the SRAM model"),
              *(need_file(kit / f"sg13g2_sram/verilog/{name}.v", "the SRAM model") for name in MACROS)]
    bench = need_file(options.bench.absolute(), "the testbench")
    simulator = need_file(ROOT / "tools/power_sim.sh", "the simulator command")
    simulator_files = [simulator, need_file(ROOT / "tests/power/power_harness.cpp", "the simulation harness"),
                       need_file(ROOT / "tests/power/power_trace.vlt", "the trace settings")]
    power_script = need_file(ROOT / "scripts/idle_power.tcl", "the power script")
    if not os.access(simulator, os.X_OK):
        raise Failure(f"{simulator} is not executable")
    need_tool("openroad")
    layout = need_file(options.layout.absolute(), "the DEF")
    lefs = [need_file(kit / "sg13g2_stdcell/lef/sg13g2_stdcell.lef", "the LEF"),
            *(need_file(kit / f"sg13g2_sram/lef/{name}.lef", "the LEF") for name in MACROS)]
    tech_lef = need_file(platform / "lef/sg13g2_tech.lef", "the LEF")
    build = options.out.absolute()
    build.mkdir(parents=True, exist_ok=True)
    for old in [*build.glob("*.saif"), *build.glob("*.activity"), *build.glob("*.json"), *build.glob("*.tsv"),
                build / "physical.txt", build / "idle_power.txt"]:
        old.unlink(missing_ok=True)

    # Find the layout's physical-only cells, which the netlist leaves out. A DEF whose component count
    # disagrees with its list is still timed, so that the power tool's own count is seen as well.
    faults = []
    declared, components = read_layout(layout)
    if declared != len(components):
        faults.append(f"{layout} declares {declared} components but lists {len(components)}")
        say(f"fault: {faults[-1]}")
    physical = physical_cells(components, read_netlist(netlist), layout, netlist)
    (build / "physical.txt").write_text("".join(f"{name}\n" for name in physical))
    census = {}
    for master in physical.values():
        census[master] = census.get(master, 0) + 1
    say(f"{layout}: {len(components)} components, {len(components) - len(physical)} of them in the netlist, "
        f"{len(physical)} physical-only ({', '.join(f'{count} {master}' for master, count in sorted(census.items()))})")

    try:
        # Extract the typical parasitics unless a SPEF is given
        extraction = None
        if options.spef:
            spef = need_file(options.spef.absolute(), "the SPEF")
            say(f"parasitics from {spef}")
        else:
            extract_script = need_file(ROOT / "scripts/idle_power_extract.tcl", "the extraction script")
            spef = build / f"{CORNER}.spef"
            spef.unlink(missing_ok=True)
            environment = dict(os.environ, POWER_TECH_LEF=str(tech_lef),
                               POWER_CELL_LEFS=" ".join(map(str, lefs)), POWER_DEF=str(layout),
                               POWER_RC_RULES=str(need_file(platform / "IHP_rcx_patterns.rules", "the rules")),
                               POWER_SPEF=str(spef))
            say(f"extracting {layout} in the background, log in {build / 'extract.log'}")
            extraction = Job("extraction", ["openroad", "-no_init", "-no_splash", "-threads", "2", "-exit",
                                            str(extract_script)], build / "extract.log", EXTRACT_LIMIT, env=environment)
            jobs.append(extraction)

        # Build the gate-level bench, unless its inputs are unchanged
        sources = build / "simulation.f"
        sources.write_text("".join(f"{path}\n" for path in [*models, netlist, bench]))
        simulation = build / "simulation"
        stamp = simulation / "inputs.sha256"
        wanted = fingerprint([*models, netlist, bench, cell_liberty, *simulator_files], str(build))
        if stamp.is_file() and stamp.read_text() == wanted and (simulation / "obj/bench").is_file():
            say(f"the gate-level bench in {simulation} is up to date")
        else:
            stamp.unlink(missing_ok=True)
            say(f"building the gate-level bench on {netlist}, log in {build / 'build.log'}")
            Job("bench build", [str(simulator), "build", str(simulation), str(cell_liberty), str(sources)],
                build / "build.log", BUILD_LIMIT).wait()
            stamp.write_text(wanted)

        # Run the workload once to find its windows
        say("running the workload to find its windows")
        figures = bench_figures(Job("workload run", [str(simulator), "run", str(simulation), "+test=workload"],
                                    build / "workload.log", RUN_LIMIT).wait(), "the workload run")
        for name, (low, high) in WINDOWS.items():
            say(f"{name} window from {figures[low]} to {figures[high]} ns")
        if not figures["search_start_ns"] < figures["search_end_ns"] < figures["idle_start_ns"] \
                < figures["idle_end_ns"]:
            raise Failure("the windows are out of order")

        # Record each window's activity in a run of its own
        runs = {}
        for name, (low, high) in WINDOWS.items():
            plusargs = [f"+saif={build / name}.saif", f"+saif_start={build / name}_start.saif",
                        f"+saif_from_ns={figures[low]}", f"+saif_to_ns={figures[high]}"]
            runs[name] = Job(f"{name} activity run", [str(simulator), "run", str(simulation), "+test=workload",
                                                      *plusargs], build / f"{name}_run.log", RUN_LIMIT)
            jobs.append(runs[name])
        windows = {}
        for name, job in runs.items():
            text = job.wait()
            if bench_figures(text, f"the {name} activity run") != figures:
                raise Failure(f"the {name} activity run's figures differ from the first run's")
            match = re.search(r"^power_harness: window (\d+) to (\d+) ps", text, flags=re.MULTILINE)
            if not match:
                raise Failure(f"the {name} activity run reported no window")
            windows[name] = (int(match.group(1)), int(match.group(2)))

        # Turn each window into a table of transitions and duty. Each SAIF gives its end time as DURATION and
        # counts a rise for every bit that is high when it opens, which its start file records.
        for name, (opened, closed) in windows.items():
            window = read_saif(build / f"{name}.saif", closed)
            levels = read_saif(build / f"{name}_start.saif", opened)
            toggles = write_table(window, levels, closed - opened, build / f"{name}.activity")
            say(f"{name}: {opened / 1000.0:.3f} to {closed / 1000.0:.3f} ns, {len(window)} nets, "
                f"{toggles} transitions")

        # Wait for the parasitics
        if extraction:
            extraction.wait()
        need_file(spef, "the SPEF")

        # Report the power of both windows side by side, on the layout with every cell
        sessions = {}
        for name in WINDOWS:
            environment = dict(os.environ, POWER_TECH_LEF=str(tech_lef), POWER_CELL_LEFS=" ".join(map(str, lefs)),
                               POWER_LIBERTY=" ".join(map(str, liberty)), POWER_DEF=str(layout),
                               POWER_SPEF=str(spef), POWER_SDC=str(sdc), POWER_ACTIVITY=str(build / f"{name}.activity"),
                               POWER_PHYSICAL=str(build / "physical.txt"), POWER_RESULT=str(build / name))
            say(f"timing the {name} window's power, log in {build / name}_power.log")
            sessions[name] = Job(f"{name} power", ["openroad", "-no_init", "-no_splash", "-threads", "2", "-exit",
                                                   str(power_script)],
                                 build / f"{name}_power.log", POWER_LIMIT, env=environment)
            jobs.append(sessions[name])
        results = {}
        for name, job in sessions.items():
            text = job.wait()
            if "idle-power: result written" not in text:
                raise Failure(f"the {name} power script did not finish, log in {job.log}")
            results[name] = power_result(build, name)
    finally:
        for job in jobs:
            job.stop()

    # Judge the cell count, and the annotation of activity and parasitics
    for name, result in results.items():
        counted = sum(row["instances"] for row in result["masters"])
        say(f"{name}: {counted} cells counted against {declared} DEF components, {len(physical)} physical-only "
            f"with {result['physical_mw']:.4f} mW, {result['physical_leakage_mw']:.4f} mW of it leakage")
        faults.extend(count_faults(name, result, declared))
        if result["pins"] == 0 or result["drivers"] == 0:
            raise Failure(f"the {name} power script found no pins")
        share = result["unannotated_pins"] / result["pins"]
        say(f"{name}: {result['pins'] - result['unannotated_pins']} of {result['pins']} pins with activity, "
            f"{result['drivers'] - result['drivers_without_parasitics']} of {result['drivers']} drivers "
            f"with parasitics")
        if result["unmatched_nets"]:
            faults.append(f"{name}: {result['unmatched_nets']} nets of the activity are not in the layout")
        if share > UNANNOTATED_LIMIT:
            faults.append(f"{name}: {share:.1%} of the pins have no activity, over {UNANNOTATED_LIMIT:.0%}")
        if result["drivers_without_parasitics"] > UNANNOTATED_LIMIT * result["drivers"]:
            faults.append(f"{name}: {result['drivers_without_parasitics']} of {result['drivers']} drivers have "
                          f"no parasitics; the SPEF does not fit the netlist")
        if abs(result["sram_mw"] - result["macro_mw"]) > 1e-6 + 1e-4 * result["macro_mw"]:
            faults.append(f"{name}: the macro group ({result['macro_mw']:.4f} mW) is not the SRAMs' sum "
                          f"({result['sram_mw']:.4f} mW)")

    # Print both windows and the ratio
    print()
    print(f"{'window':8} {'from ns':>12} {'to ns':>12} {'total mW':>9} {'SRAM mW':>9} {'cells mW':>9} "
          f"{'clock mW':>9} {'leakage mW':>11} {'physical mW':>12}")
    for name, result in results.items():
        opened, closed = windows[name]
        print(f"{name:8} {opened / 1000.0:>12.3f} {closed / 1000.0:>12.3f} {result['total_mw']:>9.3f} "
              f"{result['macro_mw']:>9.3f} {result['cell_mw']:>9.3f} {result['clock_mw']:>9.3f} "
              f"{result['cell_leakage_mw']:>11.4f} {result['physical_mw']:>12.4f}")
    print()
    search = results["search"]["cell_mw"]
    idle = results["idle"]["cell_mw"]
    if not search > 0.0:
        raise Failure(f"search power of {search} mW")
    ratio = idle / search

    # Print the ratio without the physical-only cells too, for comparison with the netlist's figure
    search_netlist = search - results["search"]["physical_mw"]
    idle_netlist = idle - results["idle"]["physical_mw"]
    say(f"netlist cells alone: search {search_netlist:.3f} mW, idle {idle_netlist:.3f} mW, "
        f"ratio {idle_netlist / search_netlist:.2%}")
    say(f"standard cells: search {search:.3f} mW, idle {idle:.3f} mW, ratio {ratio:.2%} "
        f"(limit {RATIO_LIMIT:.0%})")
    (build / "idle_power.txt").write_text(
        f"search_mw {search:.4f}\nidle_mw {idle:.4f}\nratio_pct {100.0 * ratio:.3f}\n"
        f"search_physical_mw {results['search']['physical_mw']:.4f}\n"
        f"idle_physical_mw {results['idle']['physical_mw']:.4f}\n"
        f"netlist_ratio_pct {100.0 * idle_netlist / search_netlist:.3f}\n"
        f"components {declared}\nphysical_only {len(physical)}\n"
        f"search_window_ns {windows['search'][0] / 1000.0:.3f} {windows['search'][1] / 1000.0:.3f}\n"
        f"idle_window_ns {windows['idle'][0] / 1000.0:.3f} {windows['idle'][1] / 1000.0:.3f}\n")
    say(f"finished in {time.monotonic() - start:.0f} s")
    if ratio > RATIO_LIMIT:
        faults.append(f"idle power is {ratio:.2%} of search power, over {RATIO_LIMIT:.0%}")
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
