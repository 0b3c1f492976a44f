#!/usr/bin/env python3
# ==========================================================================
# xcheck.py  Four-state reset check of a zsp netlist
# ==========================================================================

import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

# --------------------------------------------------------------------------
# Settings
# --------------------------------------------------------------------------

ROOT = Path(__file__).resolve().parent.parent
SPECIFICATION = ROOT / "doc" / "interface.rst"
TESTBENCH = ROOT / "tb" / "xcheck" / "zsp_xcheck_tb.sv"
TOP = "zsp_xcheck_tb"

POWER_UP_CYCLES = 4
CHECK_CYCLES = 64
TIME_LIMIT = 600

# Icarus gives the kit's flops zero delay, so a flop behind fewer clock
# buffers changes Q in the same time step before a later flop's clock edge
# arrives, and that flop takes the new value. The kit models have no define
# for a unit delay (their only ifdefs are DISPLAY_HOLD and the SRAMs'
# FUNCTIONAL), and Icarus's SDF reader cannot find escaped instance names
# that contain a dot. The check therefore compiles a copy of the cell models
# with this delay (ns) on the storage primitive of every flop and data
# latch. The clock gates keep zero delay, because their latch is part of
# the clock path.
Q_DELAY = 0.1
DELAYED_CELLS = re.compile(r"sg13g2_(s?df|dl[hl])")
STORAGE_PRIMITIVE = re.compile(r"^(\s*)(ihp_(?:dff|latch)\w*)\s*\(")

# The kit's specify blocks are ignored without -gspecify, and Icarus says
# so for each conditional edge path.
KIT_NOTICE = re.compile(r"sorry: ifnone with an edge-sensitive path is not supported\.$")

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
SPARE_REGISTER = re.compile(r"^spare_r\d{2}_c\d{2}_sdfrbp_\d+$")
SPARE_MONITOR = "zsp_xcheck_spares"
BUFFERS = re.compile(r"sg13g2_(buf|dlygate)")

INSTANCE = re.compile(r"^[ \t]*((?:sg13g2|RM_IHPSG13)\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);",
                      re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|[\w$\[\]]+)\s*=\s*(\\\S+|[\w$\[\]]+)\s*;", re.M)


class CheckError(Exception):
    pass


# --------------------------------------------------------------------------
# Inputs
# --------------------------------------------------------------------------

def kit_paths():
    if "PDK_ROOT" not in os.environ:
        raise CheckError("PDK_ROOT is not set")
    kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref"
    return {
        "cells": kit / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v",
        "primitives": kit / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v",
        "srams": kit / "sg13g2_sram" / "verilog",
    }


def specification_figures():
    text = " ".join(SPECIFICATION.read_text().split())
    reset = re.search(r"rst_n must be low for at least (\d+) clk_in cycles", text)
    period = re.search(r"clk_in port ([\d.]+) ns", text)
    if not reset or not period:
        raise CheckError(f"reset length or clk_in period not found in {SPECIFICATION}")
    return int(reset.group(1)), float(period.group(1))


def require(path):
    if not Path(path).is_file():
        raise CheckError(f"missing file {path}")


def cell_types(netlist_text):
    types = {}
    for match in INSTANCE.finditer(netlist_text):
        types[match.group(1)] = types.get(match.group(1), 0) + 1
    return types


def sram_models(types, sram_folder):
    files = []
    cores = set()
    for cell in sorted(types):
        if not cell.startswith("RM_IHPSG13"):
            continue
        files.append(sram_folder / f"{cell}.v")
        if "_1P_" in cell:
            cores.add("RM_IHPSG13_1P_core_behavioral_bm_bist.v")
        else:
            cores.add("RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
    return files + [sram_folder / core for core in sorted(cores)]


# Neither the primitives nor the SRAM models may set a start value.
def check_no_initial_values(paths):
    for path in paths:
        text = re.sub(r"//.*", "", Path(path).read_text())
        if re.search(r"\binitial\b|\$readmem", text):
            raise CheckError(f"{path} sets an initial value")


# --------------------------------------------------------------------------
# Cell models with a delay on Q
# --------------------------------------------------------------------------

def write_cell_models(source, target):
    module = None
    delayed = set()
    lines = []
    for line in Path(source).read_text().splitlines(keepends=True):
        match = re.match(r"\s*module\s+(\w+)", line)
        if match:
            module = match.group(1)
        match = STORAGE_PRIMITIVE.match(line)
        if match and module and DELAYED_CELLS.match(module):
            line = f"{match.group(1)}{match.group(2)} #({Q_DELAY}) (" + line[match.end():]
            delayed.add(module)
        lines.append(line)
    if not delayed:
        raise CheckError(f"no flop primitive found in {source}")
    Path(target).write_text("".join(lines))
    return delayed


# --------------------------------------------------------------------------
# Netlist copy with one flop out of reset
# --------------------------------------------------------------------------

def flop_behind(netlist_text, port):
    drivers = {}
    for match in INSTANCE.finditer(netlist_text):
        for pin in PIN.finditer(match.group(3)):
            if pin.group(1) in OUTPUT_PINS:
                drivers[pin.group(2).strip()] = match
    assigns = {match.group(1).strip(): match.group(2).strip() for match in ASSIGN.finditer(netlist_text)}

    net = port
    for _ in range(16):
        if net in assigns:
            net = assigns[net]
            continue
        match = drivers.get(net)
        if match is None:
            raise CheckError(f"no driver of {port} found at net {net}")
        pins = {pin.group(1): pin.group(2).strip() for pin in PIN.finditer(match.group(3))}
        if "RESET_B" in pins:
            return match
        if not BUFFERS.match(match.group(1)):
            raise CheckError(f"{port} is driven by {match.group(1)} {match.group(2)}, not by a flop")
        net = pins["A"]
    raise CheckError(f"no flop found behind {port}")


def write_broken_netlist(netlist_text, port, target):
    match = flop_behind(netlist_text, port)
    body = match.group(3)
    broken = re.sub(r"\.RESET_B\s*\([^()]*\)", ".RESET_B(1'b1)", body)
    start, end = match.span(3)
    Path(target).write_text(netlist_text[:start] + broken + netlist_text[end:])
    return match.group(1), match.group(2)


def spare_registers(netlist_text):
    return sorted(match.group(2) for match in INSTANCE.finditer(netlist_text)
                  if SPARE_REGISTER.match(match.group(2)))


def write_broken_spare(netlist_text, name, target):
    for match in INSTANCE.finditer(netlist_text):
        if match.group(2) != name:
            continue
        body = match.group(3)
        if not re.search(r"\.RESET_B\s*\(", body):
            raise CheckError(f"spare register {name} has no RESET_B connection")
        broken = re.sub(r"\.RESET_B\s*\([^()]*\)", ".RESET_B(1'b1)", body)
        start, end = match.span(3)
        Path(target).write_text(netlist_text[:start] + broken + netlist_text[end:])
        return
    raise CheckError(f"spare register {name} not found")


# --------------------------------------------------------------------------
# Spare register monitor
# --------------------------------------------------------------------------

# The spare registers hold reset through their tie cells, and each Q must
# read 0 at every falling edge after the release, as the testbench samples
# its outputs. The result is printed by a final block, because the
# testbench ends the run with $finish right after its summary.
def write_spare_monitor(names, target):
    lines = [f"module {SPARE_MONITOR};",
             f"  localparam integer REGISTERS = {len(names)};",
             "  integer samples = 0;",
             "  integer unknown [REGISTERS];",
             "  integer nonzero [REGISTERS];",
             "",
             "  initial begin",
             "    for (int index = 0; index < REGISTERS; index++) begin",
             "      unknown[index] = 0;",
             "      nonzero[index] = 0;",
             "    end",
             "  end",
             "",
             "  task automatic sample(integer index, logic value);",
             "    if (value === 1'bx || value === 1'bz) begin",
             "      unknown[index] += 1;",
             "    end else if (value !== 1'b0) begin",
             "      nonzero[index] += 1;",
             "    end",
             "  endtask",
             "",
             "  always @(negedge zsp_xcheck_tb.clk_in) begin",
             "    if (zsp_xcheck_tb.phase == 2) begin",
             "      samples += 1;"]
    lines += [f"      sample({index}, zsp_xcheck_tb.dut.{name}.Q);" for index, name in enumerate(names)]
    lines += ["    end",
              "  end",
              "",
              "  final begin",
              '    $display("xcheck: %0d spare registers, Q sampled %0d times after the release", '
              "REGISTERS, samples);",
              "    if (samples == 0) begin",
              '      $display("FAIL spare registers: not sampled after the release");',
              "    end"]
    for index, name in enumerate(names):
        lines += [f"    if (unknown[{index}] > 0) begin",
                  f'      $display("FAIL {name}: Q unknown in %0d of %0d samples after the release", '
                  f"unknown[{index}], samples);",
                  "    end",
                  f"    if (nonzero[{index}] > 0) begin",
                  f'      $display("FAIL {name}: Q not 0 in %0d of %0d samples after the release", '
                  f"nonzero[{index}], samples);",
                  "    end"]
    lines += ["  end", "", "endmodule", ""]
    Path(target).write_text("\n".join(lines))


# --------------------------------------------------------------------------
# Compile and run
# --------------------------------------------------------------------------

def run(command, log, label):
    started = time.time()
    try:
        with open(log, "w") as out:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=TIME_LIMIT)
    except FileNotFoundError:
        raise CheckError(f"{command[0]} is not installed")
    except subprocess.TimeoutExpired:
        raise CheckError(f"{label} ran past {TIME_LIMIT} s")
    seconds = time.time() - started
    print(f"xcheck: {label} {seconds:.1f} s, exit {result.returncode}, log {log}")
    if result.returncode != 0:
        tail = Path(log).read_text().splitlines()[-10:]
        raise CheckError(f"{label} failed with exit {result.returncode}: " + " | ".join(tail))


def compile_messages(log):
    notices = 0
    others = []
    for line in Path(log).read_text().splitlines():
        if KIT_NOTICE.search(line):
            notices += 1
        elif line.strip():
            others.append(line)
    return notices, others


def simulation_result(log):
    reports = []
    failures = []
    finished = None
    for line in Path(log).read_text().splitlines():
        if line.startswith("FAIL "):
            failures.append(line[5:])
        elif re.match(r"xcheck: (\d+) failures$", line):
            finished = int(line.split()[1])
        elif line.startswith("xcheck: "):
            reports.append(line)
        elif re.search(r": \$finish called at \d+", line):
            continue
        else:
            failures.append(f"simulation: unexpected line: {line}")
    if finished is None:
        failures.append("simulation: the testbench did not reach its summary")
    return reports, failures


# --------------------------------------------------------------------------
# Main
# --------------------------------------------------------------------------

def check(args):
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    kit = kit_paths()
    for path in (args.netlist, TESTBENCH, SPECIFICATION, kit["cells"], kit["primitives"]):
        require(path)

    reset_cycles, period = specification_figures()
    print(f"xcheck: netlist {args.netlist}")
    print(f"xcheck: from {SPECIFICATION.relative_to(ROOT)}: clk_in {period} ns, rst_n low at least {reset_cycles} cycles")

    netlist_text = Path(args.netlist).read_text()
    types = cell_types(netlist_text)
    if not types:
        raise CheckError(f"no kit cell found in {args.netlist}")
    netlist = Path(args.netlist)
    if args.break_reset:
        netlist = work / "netlist_broken.v"
        cell, name = write_broken_netlist(netlist_text, args.break_reset, netlist)
        print(f"xcheck: bad input, RESET_B of {cell} {name} behind {args.break_reset} tied to 1 in {netlist}")
    spares = spare_registers(netlist_text)
    if args.break_spare_reset:
        if not spares:
            raise CheckError(f"no spare register in {args.netlist}")
        netlist = work / "netlist_broken.v"
        write_broken_spare(netlist_text, spares[0], netlist)
        print(f"xcheck: bad input, RESET_B of spare register {spares[0]} tied to 1 in {netlist}")

    srams = sram_models(types, kit["srams"])
    for path in srams:
        require(path)
    check_no_initial_values([kit["primitives"]] + srams)

    cells = work / "sg13g2_stdcell_q_delay.v"
    delayed = write_cell_models(kit["cells"], cells)
    flops = sum(count for cell, count in types.items() if DELAYED_CELLS.match(cell))
    gates = sum(count for cell, count in types.items() if "gcp" in cell)
    macros = sum(count for cell, count in types.items() if cell.startswith("RM_IHPSG13"))
    print(f"xcheck: {sum(types.values())} instances, {flops} flops and latches, {gates} clock gates, {macros} SRAM macros, "
          f"{len(spares)} spare registers")
    print(f"xcheck: models {kit['cells'].name} with Q delay {Q_DELAY} ns on {len(delayed)} flop and latch cells, "
          f"{kit['primitives'].name}, {len(srams)} SRAM files (FUNCTIONAL)")

    tops = ["-s", TOP]
    monitor = []
    if spares:
        tops += ["-s", SPARE_MONITOR]
        monitor = [work / f"{SPARE_MONITOR}.sv"]
        write_spare_monitor(spares, monitor[0])

    executable = work / "xcheck.vvp"
    compile_log = work / "compile.log"
    run(["iverilog", "-g2012", "-DFUNCTIONAL"] + tops + ["-o", str(executable),
         str(TESTBENCH), str(netlist), str(cells), str(kit["primitives"])]
        + [str(path) for path in srams + monitor], compile_log, "iverilog")
    notices, others = compile_messages(compile_log)
    print(f"xcheck: iverilog {notices} notices of ignored kit specify paths, {len(others)} other messages")
    failures = [f"iverilog: {line}" for line in others]

    simulation_log = work / "simulation.log"
    run(["vvp", "-n", str(executable), f"+period_ns={period}", f"+reset_cycles={reset_cycles}",
         f"+check_cycles={CHECK_CYCLES}", f"+power_up_cycles={POWER_UP_CYCLES}"],
        simulation_log, "vvp")
    reports, simulation_failures = simulation_result(simulation_log)
    for line in reports:
        print(line)
    if spares and not any(re.match(r"xcheck: \d+ spare registers", line) for line in reports):
        simulation_failures.append("simulation: the spare registers were not reported")
    return failures + simulation_failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="gate-level netlist of zsp")
    parser.add_argument("--work", default="build/xcheck", help="folder for the models, logs and executable")
    parser.add_argument("--break-reset", metavar="PORT", help="tie off the reset of the flop that drives PORT")
    parser.add_argument("--break-spare-reset", action="store_true",
                        help="tie off the reset of the first spare register")
    args = parser.parse_args()

    try:
        failures = check(args)
    except (CheckError, OSError) as error:
        failures = [f"setup: {error}"]
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"xcheck: {'PASS' if not failures else 'FAIL'}, {len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
