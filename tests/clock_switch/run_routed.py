#!/usr/bin/env python3
"""Clock switch run on the routed netlist"""

import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = ROOT / "tests/clock_switch"
SCOPE = "clock_switch_tb.u_dut.u_routed"
POINTS = ("switch_output", "clk_core_root", "clk_core_out")

# Each corner takes the delays of its own side of the SDF triplets
CORNERS = {"slow": "max", "fast": "min"}

# SRAM clock pins whose paths the Liberty has no arc for
BIST_CLOCKS = {"RM_IHPSG13_1P": ("A_BIST_CLK",), "RM_IHPSG13_2P": ("A_BIST_CLK", "B_BIST_CLK")}

PULSES = re.compile(
    r"^clock_switch_gates: PULSES (\S+) high (\d+) narrowest (\d+) at (\S+) last (\d+) "
    r"low (\d+) narrowest (\d+) at (\S+) last (\d+) unknown (\d+)$", re.M)
ANNOTATION = re.compile(r"^gate-sim: annotation (.*)$", re.M)
VIOLATION = re.compile(r"^gate-sim: violation (\S+) (\S+) (\S+) at (\S+) ps", re.M)
VIOLATIONS = re.compile(r"^gate-sim: (\d+) timing-check violations$", re.M)


class Failure(Exception):
    pass


# Half a clk_pll period, the clock-switch testbench's pulse limit
PLL_HALF_PS = 4166

def say(text):
    print(f"clock-switch-gates: {text}", flush=True)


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


def rename_top(netlist, target):
    """Copy the netlist with its top renamed, so that a wrapper can take the name."""
    text = netlist.read_text()
    renamed, count = re.subn(r"^module comino_acq \(", "module comino_acq_routed (", text, flags=re.M)
    if count != 1:
        raise Failure(f"{netlist} has {count} modules named comino_acq, where it needs exactly one")
    target.write_text(renamed)
    return text


def inert_sram_paths(text):
    """Count the SRAMs and the BIST clock paths that stay without delays.

    The macros' Liberty has no arc from a BIST clock to the read data, so
    those paths of the model keep their default. They are inert only while
    every BIST clock pin is tied, which is checked here.
    """
    ties = set()
    for net in re.findall(r"sg13g2_tie(?:lo|hi)\s+\S+\s*\(\s*\.L_(?:LO|HI)\(([^()]*)\)", text):
        ties.add(net.strip())
    macros = 0
    paths = 0
    for cell, name, body in re.findall(r"^\s*(RM_IHPSG13_\w+)\s+(\S+)\s*\((.*?)\);", text, flags=re.M | re.S):
        pins = dict((pin, net.strip()) for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body))
        clocks = BIST_CLOCKS.get(cell[:13])
        if clocks is None:
            raise Failure(f"macro {name} of unknown type {cell}")
        for clock in clocks:
            if pins.get(clock) not in ties:
                raise Failure(f"{name}.{clock} is on net {pins.get(clock)}, which no tie cell drives")
        macros += 1
        paths += len(clocks)
    return macros, paths


def prepare(args, out):
    kit = Path(os.environ.get("PDK_ROOT", "")) / "ihp-sg13g2/libs.ref"
    models = kit_models(kit)
    for path in [args.netlist, *models, HERE / "clock_switch_tb.sv", HERE / "routed_tb.patch",
                 HERE / "routed_top.sv", HERE / "pulse_meter.sv"]:
        if not path.is_file():
            raise Failure(f"cannot read {path}")
    for corner in CORNERS:
        if not (args.sdf_dir / f"{corner}.sdf").is_file():
            raise Failure(f"cannot read {args.sdf_dir / corner}.sdf")

    # Rename the netlist's top and patch a copy of the testbench
    netlist = out / "comino_acq_routed.v"
    text = rename_top(args.netlist, netlist)
    bench = out / "clock_switch_tb.sv"
    bench.write_text((HERE / "clock_switch_tb.sv").read_text())
    result = subprocess.run(["patch", "-F0", "--no-backup-if-mismatch", str(bench), str(HERE / "routed_tb.patch")],
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise Failure(f"the testbench patch does not apply: {result.stdout.strip()} {result.stderr.strip()}")

    files = out / "files.f"
    files.write_text("".join(f"{path}\n" for path in [*models, netlist, HERE / "pulse_meter.sv",
                                                       HERE / "routed_top.sv", bench]))
    macros, paths = inert_sram_paths(text)
    say(f"netlist {args.netlist}, {macros} SRAMs with {paths} tied BIST clock paths")
    return files, macros, paths


def simulate(args, files, out, corner, run, plusargs):
    log = out / f"{corner}_{run}.log"
    sdf = f"{CORNERS[corner]}:{SCOPE}={(args.sdf_dir / f'{corner}.sdf').resolve()}"
    command = [str(args.simulator), str(files), "clock_switch_tb", sdf, str(log), *plusargs]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        raise Failure(f"{corner} corner, {run} run timed out after {args.timeout} s")
    (out / f"{corner}_{run}.out").write_text(result.stdout + result.stderr)
    return result.returncode, result.stdout + result.stderr


def judge_annotation(text, corner, run, macros, paths):
    found = ANNOTATION.findall(text)
    if len(found) != 1:
        raise Failure(f"{corner} {run}: {len(found)} annotation summaries, where one is needed")
    fields = dict(item.split("=") for item in found[0].split())
    for key in ("cells", "iopath", "interconnect", "checks"):
        done, total = fields[key].split("/")
        if done != total or int(total) == 0:
            raise Failure(f"{corner} {run}: {key} annotated {done} of {total}")
    problems = {
        "cells_unknown": "SDF cells that name no instance",
        "cell_type_mismatch": "SDF cells of another type than their instance",
        "unresolved": "INTERCONNECT entries that reach no pin",
        "skipped": "SDF constructs skipped",
        "parse_errors": "SDF parse errors",
        "none": "instances without any delays",
    }
    for key, problem in problems.items():
        if fields[key] != "0":
            raise Failure(f"{corner} {run}: {fields[key]} {problem}")

    # Only the SRAMs' BIST clock paths may keep their defaults
    if int(fields["partial"]) != macros or int(fields["default_paths"]) != paths:
        raise Failure(f"{corner} {run}: {fields['partial']} instances with {fields['default_paths']} paths "
                      f"without delays, where only the {macros} SRAMs' {paths} tied BIST clock paths may be")
    return fields


def judge_checks(text, corner, run):
    counts = VIOLATIONS.findall(text)
    if len(counts) != 1:
        raise Failure(f"{corner} {run}: no timing-check count")
    allowed = 0
    for check, instance, cell, time in VIOLATION.findall(text):
        # A synchronizer's first stage may see its asynchronous input change
        if re.search(r"meta_q", instance):
            allowed += 1
            continue
        raise Failure(f"{corner} {run}: {check} violation on {instance} ({cell}) at {time} ps")
    return int(counts[0]), allowed


def judge_run(text, status, corner, run):
    if status != 0:
        raise Failure(f"{corner} {run}: the simulator ended with status {status}")
    if re.search(r"^(ERROR|FATAL)|clock_switch: error|FAIL", text, re.M):
        line = re.search(r"^.*(ERROR|FATAL|clock_switch: error|FAIL).*$", text, re.M).group(0)
        raise Failure(f"{corner} {run}: {line}")
    if not re.search(r"^clock_switch: PASS$", text, re.M):
        raise Failure(f"{corner} {run}: no PASS line")
    pulses = {}
    for match in PULSES.finditer(text):
        name = match.group(1)
        pulses[name] = {
            "high": (int(match.group(3)), int(match.group(5))),
            "low": (int(match.group(7)), int(match.group(9))),
            "unknown": int(match.group(10)),
            "count": int(match.group(2)),
        }
    for point in POINTS:
        if point not in pulses or pulses[point]["count"] == 0:
            raise Failure(f"{corner} {run}: no pulses measured at {point}")
        if pulses[point]["unknown"]:
            raise Failure(f"{corner} {run}: {point} was unknown {pulses[point]['unknown']} times")
    reports = re.findall(r"^clock_switch: (REPORT .*)$", text, re.M)
    if len(reports) < 2:
        raise Failure(f"{corner} {run}: {len(reports)} peak reports, where the search gives several")
    return pulses, reports


def run_corner(args, files, out, corner, macros, paths):
    say(f"{corner} corner: unswitched run")
    status, text = simulate(args, files, out, corner, "unswitched", ["+switch=0", "+pulse_limit=0"])
    judge_annotation(text, corner, "unswitched", macros, paths)
    steady, reports = judge_run(text, status, corner, "unswitched")
    judge_checks(text, corner, "unswitched")

    # No pulse of the unswitched run is narrower than the steady clk_pll pulse
    for point in POINTS:
        for phase in ("high", "low"):
            narrowest, last = steady[point][phase]
            if narrowest < last:
                raise Failure(f"{corner} unswitched: a {phase} pulse of {narrowest} ps at {point}, "
                              f"under the steady {last} ps")

    # Switch with the steady pulse at clk_core_out as the testbench's limit
    limit = min(steady["clk_core_out"]["high"][1], steady["clk_core_out"]["low"][1])
    say(f"{corner} corner: switched run, pulse limit {limit} ps")
    status, text = simulate(args, files, out, corner, "switched", ["+switch=1", f"+pulse_limit={limit}"])
    fields = judge_annotation(text, corner, "switched", macros, paths)
    switched, switched_reports = judge_run(text, status, corner, "switched")
    violations, allowed = judge_checks(text, corner, "switched")
    for point in POINTS:
        for phase in ("high", "low"):
            narrowest = switched[point][phase][0]
            if narrowest < steady[point][phase][1]:
                raise Failure(f"{corner} switched: a {phase} pulse of {narrowest} ps at {point}, "
                              f"under the steady {steady[point][phase][1]} ps")
    if switched_reports != reports:
        raise Failure(f"{corner}: the peak reports differ between the runs")
    return {"steady": steady, "switched": switched, "reports": reports, "fields": fields,
            "violations": violations, "allowed": allowed}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("sdf_dir", type=Path)
    parser.add_argument("out", type=Path)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--simulator", type=Path,
                        default=Path(os.environ.get("GATE_SIM", ROOT / "tools/gate_sim.sh")))
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    out = args.out.resolve()
    for old in out.glob("*_*.log"):
        old.unlink()

    try:
        files, macros, paths = prepare(args, out)

        # Run both corners side by side
        with ThreadPoolExecutor(max_workers=len(CORNERS)) as pool:
            jobs = {corner: pool.submit(run_corner, args, files, out, corner, macros, paths) for corner in CORNERS}
            results = {}
            errors = []
            for corner, job in jobs.items():
                try:
                    results[corner] = job.result()
                except Failure as error:
                    errors.append(str(error))
            if errors:
                raise Failure("; ".join(errors))

        if results["slow"]["reports"] != results["fast"]["reports"]:
            raise Failure("the peak reports differ between the corners")
    except Failure as error:
        say(str(error))
        say("FAIL")
        return 1

    # Hold every pulse to half a clk_pll period as well
    # The cells' unequal rise and fall delays narrow one phase of the steady
    # clock along the tree, so this fails in the unswitched run too; the
    # figure is kept and failed on its own.
    short = []
    for corner, result in results.items():
        for point in POINTS:
            for phase in ("high", "low"):
                for run in ("steady", "switched"):
                    narrowest = result[run][point][phase][0 if run == "switched" else 1]
                    if narrowest < PLL_HALF_PS:
                        short.append(f"{corner} corner, {run} {phase} pulse at {point}: {narrowest} ps")

    # Report the figures
    lines = []
    for corner, result in results.items():
        fields = result["fields"]
        lines.append(f"{corner} corner ({CORNERS[corner]} delays): {fields['instances']} instances fully annotated, "
                     f"{fields['partial']} SRAMs without their {fields['default_paths']} tied BIST clock paths, "
                     f"IOPATH {fields['iopath']}, INTERCONNECT {fields['interconnect']}, checks {fields['checks']}, "
                     f"{result['violations']} timing-check violations ({result['allowed']} on synchronizer first stages)")
        for point in POINTS:
            steady = result["steady"][point]
            switched = result["switched"][point]
            lines.append(f"  {point:14} steady high {steady['high'][1]} low {steady['low'][1]} ps, "
                         f"switched run narrowest high {switched['high'][0]} low {switched['low'][0]} ps")
    reports = results["slow"]["reports"]
    lines.append(f"{len(reports)} peak reports, identical unswitched and switched at both corners")
    lines.extend(reports)
    (out / "summary.txt").write_text("\n".join(lines) + "\n")
    for line in lines:
        say(line)
    say("relative to the steady clk_pll pulse at each point: PASS")
    if short:
        for line in short:
            say(f"under half a clk_pll period ({PLL_HALF_PS} ps): {line}")
        say("FAIL half_period")
        return 1
    say("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
