#!/usr/bin/env python3
# ==========================================================================
# idle_power.py  Idle against full-load standard-cell power
# ==========================================================================

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

from gated_flops import CheckError, cell_kinds, read_liberty, read_netlist

LIMIT_PCT = 15.0
RESULTS = "build/flow/results/ihp-sg13g2/zsp/base"
STDCELL_LIB = "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM_DIR = "ihp-sg13g2/libs.ref/sg13g2_sram"
CORNER = "typical, 1.20 V, 25 C"
WIRE_LOAD = "1k"
SCOPE = "zsp"
TRACE_SCOPE = ["TOP", "zsp_tb", "dut"]
HELD_PORT = "scan_in"
GROUPS = ("Sequential", "Combinational", "Clock")
FIELDS = ("internal", "switching", "leakage", "total")
WINDOWS = ("idle", "load")

VERILATOR_FLAGS = [
    "--timing", "--timescale", "1ns/1ps", "--top-module", "zsp_tb",
    "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD",
    "-Wno-ZERODLY", "-DFUNCTIONAL", "-DUNIT_DELAY=", "-j", "3", "--output-groups", "0",
    "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1",
]


def run(command, log, timeout, environment=None):
    """Run a tool with its output in a log, and return the log's text and the wall time."""
    started = time.monotonic()
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout,
                                    env=environment)
        except FileNotFoundError:
            raise CheckError(f"{command[0]} is not installed")
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} ran past {timeout} s, see {log}")
    elapsed = time.monotonic() - started
    with open(log, errors="replace") as output:
        text = output.read()
    if result.returncode != 0:
        tail = "\n".join(text.splitlines()[-15:])
        raise CheckError(f"{command[0]} failed with exit code {result.returncode}, see {log}\n{tail}")
    return text, elapsed


def require(path, what):
    if not path or not os.path.isfile(path):
        raise CheckError(f"{what} {path} not found")
    return path


def minutes(seconds):
    return f"{int(seconds // 60)} min {int(seconds % 60):02d} s"


# --------------------------------------------------------------------------
# Inputs
# --------------------------------------------------------------------------

def sram_models(pdk, macros):
    verilog = os.path.join(pdk, SRAM_DIR, "verilog")
    files = [require(os.path.join(verilog, f"{macro}.v"), "SRAM model") for macro in macros]
    files.append(require(os.path.join(verilog, "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"), "SRAM model"))
    files.append(require(os.path.join(verilog, "RM_IHPSG13_1P_core_behavioral_bm_bist.v"), "SRAM model"))
    return files


def workload_plusargs(bench):
    for plusargs in bench["plusargs"]:
        if "+test=workload" in plusargs.split():
            return plusargs.split()
    raise CheckError("design.json has no +test=workload run")


def figures(text):
    found = {}
    for name, value in re.findall(r"^FIGURE (\S+) (\S+)\s*$", text, flags=re.M):
        found[name] = value
    return found


def windows_of(found):
    windows = {}
    for window in WINDOWS:
        try:
            start = float(found[f"{window}_start_ns"])
            end = float(found[f"{window}_end_ns"])
        except (KeyError, ValueError):
            raise CheckError(f"the workload run printed no valid {window}_start_ns and {window}_end_ns")
        if end <= start:
            raise CheckError(f"the {window} window ends at {end:.0f} ns, before its start at {start:.0f} ns")
        windows[window] = (start, end)
    if windows["load"][0] < windows["idle"][1]:
        raise CheckError("the load window starts before the idle window ends")
    return windows


def bench_passed(text, where):
    if "BENCH FAIL" in text or not re.search(r"^BENCH PASS\s*$", text, flags=re.M):
        reason = re.search(r"^(FAIL:.*|ERROR.*)$", text, flags=re.M)
        raise CheckError(f"the workload run did not pass on the {where}"
                         + (f" ({reason.group(1).strip()})" if reason else ""))


# --------------------------------------------------------------------------
# Simulation
# --------------------------------------------------------------------------

def cell_models(pdk, work, kit_models):
    """Kit cells from the typical Liberty, less those that the kit model file writes out."""
    with open(kit_models) as source:
        written = re.findall(r"^\s*module\s+(\w+)", source.read(), flags=re.M)
    if "sg13g2_slgcp_1" not in written:
        raise CheckError(f"{kit_models} has no model of sg13g2_slgcp_1")
    liberty = require(os.path.join(pdk, STDCELL_LIB), "Liberty")
    models = os.path.join(work, "kit_cells.v")
    script = f"read_liberty -ignore_miss_func {liberty}; "
    script += "".join(f"delete {name}; " for name in written)
    script += f"write_verilog -noattr {models}"
    run(["yosys", "-q", "-p", script], os.path.join(work, "kit_cells.log"), 300)
    return models


def held_nets(design, cells):
    """Nets that follow scan_in through buffers and inverters, with their held value."""
    _, passes, _ = cell_kinds(cells)
    fanout = {}
    for name, master in design.masters.items():
        if master in passes:
            source, output, function = passes[master]
            if source in design.pins[name] and output in design.pins[name]:
                fanout.setdefault(design.pins[name][source], []).append(
                    (design.pins[name][output], "!" in function))
    held = {}
    pending = [(net, "0") for net, driver in design.drivers.items()
               if driver[0] == "port" and driver[1] == HELD_PORT]
    while pending:
        net, value = pending.pop()
        if net not in held:
            held[net] = value
            pending.extend((output, {"0": "1", "1": "0"}[value] if invert else value)
                           for output, invert in fanout.get(net, []))
    return held


def trace_config(work, bench_top, quiet_files, netlist, design, held):
    """Verilator settings that trace the nets of the netlist and nothing else."""
    with open(bench_top) as source:
        lines = source.read().splitlines()
    first = next((index for index, line in enumerate(lines) if re.match(r"^\s*zsp\s+dut\s*\(", line)), None)
    if first is None:
        raise CheckError(f"no instance 'zsp dut' in {bench_top}")
    last = next((index for index in range(first, len(lines)) if re.search(r"\)\s*;", lines[index])), None)
    if last is None:
        raise CheckError(f"the instance 'zsp dut' in {bench_top} has no end")
    config = os.path.join(work, "trace.vlt")
    with open(config, "w") as output:
        output.write("`verilator_config\n")
        output.write(f"tracing_off -file \"*{os.path.basename(bench_top)[:-3]}*.sv\"\n")
        output.write(f"tracing_on -file \"*{os.path.basename(bench_top)}\" -lines {first + 1}-{last + 1}\n")
        for path in quiet_files:
            output.write(f"tracing_off -file \"{path}\"\n")
        # The bench drives scan_in from a forked task, and Verilator 5.046
        # stops with an internal error (V3Localize) when it traces a net
        # that follows it. These nets take the value of the func-mode case
        # analysis instead, since an unannotated pin gets a default activity.
        numbers = set()
        for net in held:
            numbers.update(design.lines.get(re.sub(r"\[\d+\]$", "", net), []))
            numbers.update(design.lines.get(net, []))
        ranges = []
        for number in sorted(numbers):
            if ranges and number == ranges[-1][1] + 1:
                ranges[-1][1] = number
            else:
                ranges.append([number, number])
        for first_line, last_line in ranges:
            output.write(f"tracing_off -file \"{netlist}\" -lines {first_line}-{last_line}\n")
    return config


def netlist_of(design, netlist, work):
    if netlist:
        return os.path.abspath(require(netlist, "netlist")), "given"
    if design.endswith(".v"):
        return os.path.abspath(design), "given"
    beside = design[:-len(".odb")] + ".v"
    if os.path.isfile(beside) and os.path.getmtime(beside) >= os.path.getmtime(design):
        return os.path.abspath(beside), "beside the database"
    written = os.path.join(work, "zsp_netlist.v")
    script = os.path.join(work, "write_netlist.tcl")
    with open(script, "w") as output:
        output.write(f"read_db {design}\nwrite_verilog {written}\n")
    run(["openroad", "-no_init", "-exit", script], os.path.join(work, "write_netlist.log"), 600)
    return require(written, "netlist"), "written from the database"


# --------------------------------------------------------------------------
# Activity
# --------------------------------------------------------------------------

ENTRY = re.compile(r"^\s*\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ 0\) \(TX 0\) \(TB 0\) \(TC (\d+)\)\)\s*$")


def net_activity(raw, start, scope, design):
    """T0, T1 and toggles of every net in the scope, less the first dump's count."""
    nets = {}
    duration = None
    path = []
    with open(raw) as window, open(start) as first:
        for number, (line, reference) in enumerate(zip(window, first), 1):
            text = line.strip()
            if text.startswith("(DURATION"):
                duration = int(re.search(r"\d+", text).group(0))
                continue
            if text != reference.strip() and not ENTRY.match(line):
                raise CheckError(f"{raw} and {start} differ at line {number}")
            if text.startswith("(INSTANCE "):
                path.append(text.split()[1])
            elif text == "(NET":
                path.append(None)
            elif text == ")" and path:
                path.pop()
            elif ENTRY.match(line):
                if [name for name in path if name] != scope:
                    continue
                match, initial = ENTRY.match(line), ENTRY.match(reference)
                if not initial or initial.group(1) != match.group(1):
                    raise CheckError(f"{raw} and {start} differ at line {number}")
                toggles = int(match.group(4)) - int(initial.group(4))
                name = match.group(1).replace("\\[", "[").replace("\\]", "]")
                bit = re.match(r"^(.*)\[(\d+)\]$", name)
                if bit and design.widths.get(bit.group(1)):
                    high, low = design.widths[bit.group(1)]
                    offset = int(bit.group(2))
                    name = f"{bit.group(1)}[{low + offset if high >= low else low - offset}]"
                nets[name] = (int(match.group(2)), int(match.group(3)), toggles)
    if duration is None or not nets:
        raise CheckError(f"{raw} holds no activity in {'/'.join(scope)}")
    return duration, nets


def write_pin_activity(output, duration, nets, design, cells, held):
    """SAIF of every standard-cell pin and port, from the activity of its net."""
    def activity(net):
        value = net if net in ("0", "1") else held.get(net)
        if value is not None:
            return (duration, 0, 0) if value == "0" else (0, duration, 0)
        return nets.get(net)

    written = 0
    missing = []
    with open(output, "w") as saif:
        saif.write("(SAIFILE\n(SAIFVERSION \"2.0\")\n(DIRECTION \"backward\")\n(DESIGN \"zsp\")\n")
        saif.write(f"(DIVIDER / )\n(TIMESCALE 1 ps)\n(DURATION {duration})\n(INSTANCE zsp\n  (NET\n")
        for port in design.ports:
            width = design.widths.get(port)
            bits = [port] if not width else [f"{port}[{index}]" for index in range(min(width), max(width) + 1)]
            for bit in bits:
                found = activity(bit)
                if found is None:
                    missing.append(bit)
                    continue
                name = bit.replace("[", "\\[").replace("]", "\\]")
                saif.write(f"    ({name} (T0 {found[0]}) (T1 {found[1]}) (TC {found[2]}))\n")
                written += 1
        saif.write("  )\n")

        for instance in sorted(design.masters):
            if design.masters[instance] not in cells:
                continue
            entries = []
            for pin, net in sorted(design.pins[instance].items()):
                found = activity(net)
                if found is None:
                    missing.append(f"{instance}/{pin}")
                    continue
                entries.append(f"      ({pin} (T0 {found[0]}) (T1 {found[1]}) (TC {found[2]}))\n")
            if entries:
                saif.write(f"  (INSTANCE {instance}\n    (NET\n")
                saif.writelines(entries)
                saif.write("    )\n  )\n")
                written += len(entries)
        saif.write(")\n)\n")
    return written, missing


def simulate(arguments, work, design_path, pdk):
    with open("design.json") as source:
        project = json.load(source)
    bench = project["bench"]
    plusargs = workload_plusargs(bench)
    bench_files = [require(path, "bench file") for path in bench["files"]]
    rtl_files = [require(path, "RTL file") for path in project["files"]]
    kit_models = require("tb/kit_cell_models.sv", "kit cell models")
    waivers = [require("tb/kit_models.vlt", "Verilator settings")]
    srams = sram_models(pdk, project["macros"])
    driver = require("tb/power/zsp_power_main.cpp", "testbench driver")
    cells = read_liberty(require(os.path.join(pdk, STDCELL_LIB), "Liberty"))
    report = {}

    # Windows from the RTL
    rtl = os.path.join(work, "rtl")
    shutil.rmtree(rtl, ignore_errors=True)
    os.makedirs(rtl)
    command = ["verilator", "--binary", "-o", "zsp_tb", "--Mdir", os.path.join(rtl, "obj")] + VERILATOR_FLAGS
    command += waivers + rtl_files + [kit_models] + srams + bench_files
    _, report["rtl_build_s"] = run(command, os.path.join(rtl, "build.log"), 1200)
    text, report["rtl_run_s"] = run([os.path.join(rtl, "obj", "zsp_tb")] + plusargs,
                                    os.path.join(rtl, "workload.log"), 900)
    bench_passed(text, "RTL")
    rtl_figures = figures(text)
    windows = windows_of(rtl_figures)

    # Netlist testbench
    netlist, origin = netlist_of(design_path, arguments.netlist, work)
    design = read_netlist(netlist, cells, "zsp")
    held = held_nets(design, cells)
    gates = os.path.join(work, "netlist")
    shutil.rmtree(gates, ignore_errors=True)
    os.makedirs(gates)
    models = cell_models(pdk, gates, kit_models)
    quiet = [models, os.path.abspath(kit_models)] + srams
    trace = trace_config(gates, bench_files[-1], quiet, netlist, design, held)
    command = ["verilator", "--cc", "--exe", "--build", "--trace-saif", "--trace-underscore",
               "-o", "zsp_power", "--Mdir", os.path.join(gates, "obj")] + VERILATOR_FLAGS
    command += waivers + [trace, netlist, models, os.path.abspath(kit_models)] + srams + bench_files + [driver]
    _, report["netlist_build_s"] = run(command, os.path.join(gates, "build.log"), 1800)

    # Netlist run with one SAIF per window
    activity = os.path.join(work, "activity")
    shutil.rmtree(activity, ignore_errors=True)
    os.makedirs(activity)
    command = [os.path.join(gates, "obj", "zsp_power")] + plusargs
    command += [f"+window={window}.raw:{start:.0f}:{end:.0f}" for window, (start, end) in windows.items()]
    command += [f"+saif_dir={activity}"]
    text, report["netlist_run_s"] = run(command, os.path.join(gates, "workload.log"), arguments.timeout)
    bench_passed(text, "netlist")
    if "POWER ERROR" in text:
        raise CheckError(re.search(r"POWER ERROR.*", text).group(0))
    netlist_figures = figures(text)
    for name in [f"{window}_{edge}_ns" for window in WINDOWS for edge in ("start", "end")]:
        if netlist_figures.get(name) != rtl_figures.get(name):
            raise CheckError(f"{name} is {netlist_figures.get(name)} on the netlist and {rtl_figures.get(name)} "
                             "on the RTL, so the windows do not match")

    # Activity of every pin
    files = {}
    for window in WINDOWS:
        raw = require(os.path.join(activity, f"{window}.raw.saif"), "activity file")
        start = require(os.path.join(activity, f"{window}.raw.start.saif"), "activity file")
        duration, nets = net_activity(raw, start, TRACE_SCOPE, design)
        files[window] = os.path.join(activity, f"{window}.saif")
        report[f"{window}_pins"], missing = write_pin_activity(files[window], duration, nets, design, cells, held)
        if missing:
            raise CheckError(f"{len(missing)} standard-cell pins of {netlist} have no activity in the {window} "
                             f"window, first {', '.join(missing[:3])}")
    report.update(netlist=netlist, origin=origin, windows=windows, plusargs=" ".join(plusargs),
                  held=sum(1 for instance, pins in design.pins.items() if design.masters[instance] in cells
                           for net in pins.values() if net in held))
    return files, report


# --------------------------------------------------------------------------
# Power
# --------------------------------------------------------------------------

def power(arguments, work, design, pdk, window, saif, spef):
    with open("design.json") as source:
        macros = json.load(source)["macros"]
    libraries = [require(os.path.join(pdk, STDCELL_LIB), "Liberty")]
    libraries += [require(os.path.join(pdk, SRAM_DIR, "lib", f"{macro}_typ_1p20V_25C.lib"), "Liberty")
                  for macro in macros]
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    environment = dict(os.environ)
    environment.update(
        ZSP_POWER_LIBS=" ".join(libraries),
        ZSP_POWER_MACROS=" ".join(macros),
        ZSP_POWER_DESIGN=design,
        ZSP_POWER_SDC=require(arguments.sdc, "constraints"),
        ZSP_POWER_SPEF=spef or "",
        ZSP_POWER_RC=require(os.path.join(flow_home, "platforms/ihp-sg13g2/setRC.tcl"), "RC settings"),
        ZSP_POWER_WIRE_LOAD=WIRE_LOAD,
        ZSP_POWER_SCOPE=arguments.scope,
        ZSP_POWER_SAIF=require(saif, "activity file"),
        ZSP_POWER_UNANNOTATED=os.path.join(work, f"{window}_unannotated.txt"),
        ZSP_POWER_JSON=os.path.join(work, f"{window}_power.json"),
    )
    script = require("scripts/idle_power.tcl", "power script")
    log = os.path.join(work, f"{window}_power.log")
    # A netlist alone has no technology for OpenROAD, so OpenSTA reads it.
    tool = "openroad" if design.endswith(".odb") else "sta"
    text, elapsed = run([tool, "-no_init", "-exit", script], log, 1200, environment)
    if "POWER done" not in text:
        raise CheckError(f"the power report of the {window} window did not finish, see {log}")
    for line in text.splitlines():
        if re.match(r"^\[?(ERROR|Error)", line):
            raise CheckError(f"{line.strip()} in {log}")

    match = re.search(r"Annotated (\d+) pin activities", text)
    if not match:
        raise CheckError(f"no activity was annotated in the {window} window, see {log}")
    annotated = int(match.group(1))
    missing = re.findall(r"^POWER unannotated (\S+)$", text, flags=re.M)
    parasitics = re.search(r"^POWER parasitics (.*)$", text, flags=re.M).group(1)
    drivers = re.search(r"^Found (\d+) unannotated drivers", text, flags=re.M)
    if drivers:
        parasitics += f" ({drivers.group(1)} drivers without parasitics)"
    with open(saif) as source:
        entries = sum(1 for line in source if "(T0 " in line)
    if annotated != entries:
        raise CheckError(f"{entries - annotated} of the {entries} activity entries of the {window} window "
                         f"match no pin of {design}")

    try:
        with open(environment["ZSP_POWER_JSON"]) as source:
            groups = json.load(source)
    except (OSError, ValueError) as error:
        raise CheckError(f"no power report for the {window} window: {error}")
    for group in GROUPS + ("Macro", "Total"):
        if group not in groups or any(field not in groups[group] for field in FIELDS):
            raise CheckError(f"the power report of the {window} window has no {group} row")
    cells = {field: sum(float(groups[group][field]) for group in GROUPS) for field in FIELDS}
    return {"cells": cells, "macro": float(groups["Macro"]["total"]), "annotated": annotated,
            "missing": missing, "parasitics": parasitics, "seconds": elapsed, "log": log}


# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Idle against full-load standard-cell power")
    parser.add_argument("--design", default=f"{RESULTS}/6_final.odb", help="database or netlist for the power")
    parser.add_argument("--netlist", help="netlist for the simulation (default: beside or from the database)")
    parser.add_argument("--spef", help="parasitics (default: the SPEF beside the design)")
    parser.add_argument("--sdc", default="constraints/zsp_func.sdc")
    parser.add_argument("--work", default="build/power")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="largest ratio in percent")
    parser.add_argument("--timeout", type=int, default=1200, help="seconds for the netlist run")
    parser.add_argument("--scope", default=SCOPE)
    parser.add_argument("--activity", nargs=2, metavar=("IDLE", "LOAD"),
                        help="SAIF files of the two windows, in place of a simulation")
    parser.add_argument("--activity-only", action="store_true",
                        help="simulate and write the activity of the two windows, without power")
    arguments = parser.parse_args()

    started = time.monotonic()
    work = os.path.abspath(arguments.work)
    pdk = os.environ.get("PDK_ROOT", "/opt/pdk")
    result = {}
    try:
        os.makedirs(work, exist_ok=True)
        design = require(arguments.design, "design")
        spef = arguments.spef
        if spef is None:
            beside = os.path.splitext(design)[0] + ".spef"
            spef = beside if os.path.isfile(beside) else None
        elif not os.path.isfile(spef):
            raise CheckError(f"parasitics {spef} not found")

        if arguments.activity:
            files = dict(zip(WINDOWS, arguments.activity))
            simulation = None
        else:
            files, simulation = simulate(arguments, work, design, pdk)
        if arguments.activity_only:
            for window in WINDOWS:
                print(f"idle power: {window} activity {files[window]}")
            return 0

        for window in WINDOWS:
            result[window] = power(arguments, work, design, pdk, window, files[window], spef)
            # A pin without activity gets the timer's default, which can
            # outweigh the whole idle figure.
            missing = result[window]["missing"]
            if missing:
                raise CheckError(f"{len(missing)} standard-cell pins or ports have no activity in the {window} "
                                 f"window, first {', '.join(missing[:3])}")
        idle, load = result["idle"]["cells"]["total"], result["load"]["cells"]["total"]
        if load <= 0.0:
            raise CheckError("the full-load power is not positive")
    except CheckError as error:
        print(f"FAIL idle power: {error}")
        return 1

    ratio = 100.0 * idle / load
    estimate = spef is None
    qualifier = " (estimate)" if estimate else ""

    print("Idle against full-load standard-cell power of zsp")
    print(f"  {'design for power':<24s} {design}")
    if simulation:
        print(f"  {'netlist simulated':<24s} {simulation['netlist']} ({simulation['origin']})")
        print(f"  {'run':<24s} {simulation['plusargs']}, Verilator, kit cells from the typical Liberty")
        for window in WINDOWS:
            start, end = simulation["windows"][window]
            print(f"  {window + ' window':<24s} {start:>12,.0f} to {end:>12,.0f} ns   ({(end - start) / 1e3:,.1f} us)")
        print(f"  {'pins with activity':<24s} {simulation['idle_pins']:,} "
              f"(of them {simulation['held']:,} on scan_in nets, held at the case-analysis value)")
    else:
        for window in WINDOWS:
            print(f"  {window + ' activity':<24s} {files[window]}")
    print(f"  {'corner':<24s} {CORNER}")
    print(f"  {'constraints':<24s} {arguments.sdc}")
    print(f"  {'parasitics':<24s} {result['idle']['parasitics']}")
    if estimate:
        print(f"  {'':<24s} no SPEF, so the powers below are estimates")
    print()
    print("Standard-cell power in mW, macros left out")
    print(f"  {'window':<8s} {'internal':>10s} {'switching':>10s} {'leakage':>10s} {'total':>10s}   {'macros':>10s}")
    for window in WINDOWS:
        cells = result[window]["cells"]
        print(f"  {window:<8s} " + " ".join(f"{1e3 * cells[field]:>10.4f}" for field in FIELDS)
              + f"   {1e3 * result[window]['macro']:>10.4f}")
    print(f"  {'ratio':<8s} {ratio:>43.2f} %   (at most {arguments.limit:g} %){qualifier}")
    print()
    print("Run times")
    if simulation:
        for key, label in [("rtl_build_s", "RTL build"), ("rtl_run_s", "RTL run for the windows"),
                           ("netlist_build_s", "netlist build"), ("netlist_run_s", "netlist run")]:
            print(f"  {label:<26s} {minutes(simulation[key])}")
    for window in WINDOWS:
        print(f"  {'power, ' + window:<26s} {minutes(result[window]['seconds'])}")
    print(f"  {'total':<26s} {minutes(time.monotonic() - started)}")
    print()
    if ratio > arguments.limit:
        print(f"FAIL idle power: ratio {ratio:.2f} % above {arguments.limit:g} %{qualifier}")
        return 1
    print(f"PASS idle power: ratio {ratio:.2f} %{qualifier}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
