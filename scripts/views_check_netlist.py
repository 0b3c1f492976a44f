#!/usr/bin/env python3
# ==========================================================================
# views_check_netlist.py  View netlists read back and simulated
# ==========================================================================

import argparse
import json
import os
import re
import shutil
import sys

from idle_power import VERILATOR_FLAGS, CheckError, cell_models, require, run, sram_models

# Two short runs of the bench, one on the register port and one with
# spectra leaving the east port. They start from zero, because the cell
# models written from the Liberty take an asynchronous reset only on its
# falling edge, which a random start at time zero does not give.
BENCH_TESTS = ("registers", "rate2x4")
RUN_SECONDS = 900

INSTANCE = re.compile(r"^[ \t]*((?:sg13g2|RM_IHPSG13)\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\\\S+|\w+)\s*\(\s*(\{[^{}]*\}|[^()]*?)\s*\)")
HEADER = re.compile(r"^module zsp \((.*?)\);", re.M | re.S)
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:\[\d+:\d+\]\s+)?(\w+);", re.M)
SUPPLIES = ("VDD", "VSS")


# --------------------------------------------------------------------------
# Netlists
# --------------------------------------------------------------------------

def read_netlist(path):
    with open(require(path, "netlist")) as source:
        text = source.read()
    header = HEADER.search(text)
    if not header:
        raise CheckError(f"{path} has no module zsp")
    first = INSTANCE.search(text, header.end())
    ports = {name: direction for direction, name in DECLARATION.findall(text, header.end(), first.start() if first else len(text))}
    instances = {}
    for match in INSTANCE.finditer(text):
        pins = {pin.group(1).strip(): pin.group(2).strip() for pin in PIN.finditer(match.group(3))}
        instances[match.group(2).strip()] = (match.group(1), pins)
    if not instances:
        raise CheckError(f"{path} has no cell instance")
    return text, ports, instances


def check_structure(plain_path, power_path):
    """The supply netlist is the plain one with every cell on VDD and VSS."""
    _, plain_ports, plain = read_netlist(plain_path)
    _, power_ports, power = read_netlist(power_path)
    problems = []
    for name in SUPPLIES:
        if power_ports.get(name) != "inout":
            problems.append(f"the supply netlist has no inout port {name}")
    if {name: kind for name, kind in power_ports.items() if name not in SUPPLIES} != plain_ports:
        problems.append("the two netlists differ in their signal ports")
    missing = sorted(set(plain) - set(power))
    extra = sorted(set(power) - set(plain))
    if missing:
        problems.append(f"{len(missing)} instances missing from the supply netlist, the first {missing[0]}")
    if extra:
        problems.append(f"{len(extra)} instances only in the supply netlist, the first {extra[0]}")
    unsupplied = []
    differing = []
    for name in sorted(set(plain) & set(power)):
        master, pins = power[name]
        supply_pins = {pin: net for pin, net in pins.items() if net in SUPPLIES}
        if master != plain[name][0] or {pin: net for pin, net in pins.items() if pin not in supply_pins} != plain[name][1]:
            differing.append(name)
        if set(supply_pins.values()) != set(SUPPLIES):
            unsupplied.append(name)
    if differing:
        problems.append(f"{len(differing)} instances differ in master or signal pins, the first {differing[0]}")
    if unsupplied:
        problems.append(f"{len(unsupplied)} instances lack a VDD or a VSS connection, the first {unsupplied[0]}")
    return problems, len(plain)


def break_port(text, instances, port, target):
    """A copy of the netlist with the buffer ahead of an output port fed a constant."""
    for name, (master, pins) in instances.items():
        if pins.get("X") == port and master.startswith("sg13g2_buf"):
            body = re.search(re.escape(name) + r"\s*\((.*?)\);", text, flags=re.S)
            broken = re.sub(r"\.A\s*\([^()]*\)", ".A(1'b0)", body.group(1))
            with open(target, "w") as output:
                output.write(text[:body.start(1)] + broken + text[body.end(1):])
            return name
    raise CheckError(f"no buffer drives {port}")


def drop_supply(text, target):
    """A copy of the supply netlist with the first cell's VDD pin left out."""
    broken, count = re.subn(r"\(\.VDD\(VDD\),\s*", "(", text, count=1)
    if count != 1:
        raise CheckError("no cell with a VDD pin found")
    with open(target, "w") as output:
        output.write(broken)


# --------------------------------------------------------------------------
# Simulation
# --------------------------------------------------------------------------

def simulate(netlist, work):
    """The bench's own runs on the netlist."""
    with open("design.json") as source:
        project = json.load(source)
    bench = project["bench"]
    pdk = os.environ["PDK_ROOT"]
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)

    kit_models = require("tb/kit_cell_models.sv", "kit cell models")
    waivers = [require("tb/kit_models.vlt", "Verilator settings")]
    models = cell_models(pdk, work, kit_models)
    srams = sram_models(pdk, project["macros"])
    bench_files = [require(path, "bench file") for path in bench["files"]]
    command = ["verilator", "--binary", "-o", "zsp_tb", "--Mdir", os.path.join(work, "obj")] + VERILATOR_FLAGS
    command += waivers + [os.path.abspath(netlist), models, kit_models] + srams + bench_files
    _, seconds = run(command, os.path.join(work, "build.log"), 1800)
    print(f"views netlist: bench built on {netlist} in {seconds:.0f} s")

    results = []
    for test in BENCH_TESTS:
        plusargs = [words for words in (entry.split() for entry in bench["plusargs"]) if f"+test={test}" in words]
        if not plusargs:
            raise CheckError(f"design.json has no +test={test} run")
        log = os.path.join(work, f"{test}.log")
        try:
            text, seconds = run([os.path.join(work, "obj", "zsp_tb")] + plusargs[0], log, RUN_SECONDS)
        except CheckError as error:
            results.append((test, False, str(error).splitlines()[0]))
            continue
        passed = "BENCH FAIL" not in text and re.search(r"^BENCH PASS\s*$", text, flags=re.M) is not None
        reason = re.search(r"^(FAIL:.*|ERROR.*|.*Error.*)$", text, flags=re.M)
        results.append((test, passed, f"{seconds:.0f} s" if passed else (reason.group(1) if reason else "no BENCH PASS")))
    return results


def main():
    parser = argparse.ArgumentParser(description="Check the netlist views of zsp.")
    commands = parser.add_subparsers(dest="command", required=True)
    supplies = commands.add_parser("supplies", help="compare the netlists with and without supply pins")
    supplies.add_argument("--netlist", required=True, help="the netlist without supply pins")
    supplies.add_argument("--power-netlist", required=True, help="the netlist with supply pins")
    supplies.add_argument("--work", required=True)
    supplies.add_argument("--drop-supply", action="store_true", help="read a copy with one VDD pin left out")
    bench = commands.add_parser("bench", help="run the bench on the netlist without supply pins")
    bench.add_argument("--netlist", required=True)
    bench.add_argument("--work", required=True)
    bench.add_argument("--break-port", metavar="PORT", help="simulate a copy with PORT's buffer fed a constant")
    arguments = parser.parse_args()

    failures = 0
    try:
        os.makedirs(arguments.work, exist_ok=True)
        if arguments.command == "supplies":
            power_netlist = arguments.power_netlist
            if arguments.drop_supply:
                with open(require(power_netlist, "netlist")) as source:
                    power_netlist = os.path.join(arguments.work, "zsp_power_dropped.v")
                    drop_supply(source.read(), power_netlist)
                print(f"views netlist: {power_netlist} has the first VDD pin left out")
            problems, count = check_structure(arguments.netlist, power_netlist)
            if problems:
                failures += 1
                print("FAIL netlist supplies: " + "; ".join(problems))
            else:
                print(f"PASS netlist supplies: {count} cells in both netlists, each on VDD and VSS in the supply netlist")
        else:
            netlist = arguments.netlist
            if arguments.break_port:
                text, _, instances = read_netlist(netlist)
                netlist = os.path.join(arguments.work, f"zsp_{arguments.break_port}_stuck.v")
                buffer = break_port(text, instances, arguments.break_port, netlist)
                print(f"views netlist: {netlist} has {buffer} ahead of {arguments.break_port} fed 1'b0")
            for test, passed, detail in simulate(netlist, os.path.join(arguments.work, "sim")):
                if passed:
                    print(f"PASS netlist bench {test}: BENCH PASS in {detail}")
                else:
                    failures += 1
                    print(f"FAIL netlist bench {test}: {detail}")
    except (CheckError, OSError, KeyError, ValueError) as error:
        print(f"FAIL netlist: {error}")
        return 1
    print(f"views netlist {arguments.command}: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
