#!/usr/bin/env python3
# ==========================================================================
# views_check_liberty.py  Liberty views read back against the block timing
# ==========================================================================

import argparse
import os
import re
import subprocess
import sys

# The views hold five decimals of a nanosecond, and a timer reads them back
# at the block's own loads and derates. The earliest clock-to-output delay
# is then the derated nominal one, which comes within a few picoseconds of
# the block's own earliest arrival.
TOLERANCE_NS = 0.005
MODES = ("func", "shift")
SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "views_read_liberty.tcl")


class CheckError(Exception):
    pass


# --------------------------------------------------------------------------
# Inputs
# --------------------------------------------------------------------------

def block_figures(path):
    """Figures and slacks of the extracted block, by arc."""
    if not os.path.isfile(path):
        raise CheckError(f"{path} not found, run make views first")
    found = {}
    with open(path) as source:
        for line in source:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "input":
                key = ("input", fields[1], fields[2], fields[3], fields[4], fields[5])
            elif fields[0] == "output":
                key = ("output", fields[1], fields[2], fields[3], fields[5])
            else:
                continue
            slack = float(fields[7]) if fields[7] else None
            found[key] = (float(fields[6]), slack)
    if not found:
        raise CheckError(f"{path} holds no port figure")
    return found


def read_back(path):
    found = {}
    with open(path) as source:
        for line in source:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "input":
                key = ("input", fields[1], fields[2], fields[3], fields[4], fields[5])
                figure = float(fields[6])
            else:
                key = ("output", fields[1], fields[2], fields[3], fields[4])
                figure = float(fields[5])
            found[key] = figure
    return found


def write_wrapper(netlist, path):
    """A module with the block's ports and the block as its only cell."""
    with open(netlist) as source:
        text = source.read()
    header = re.search(r"^module zsp \((.*?)\);(.*?)^\s*(?:wire|sg13g2_|RM_)", text, flags=re.S | re.M)
    if not header:
        raise CheckError(f"{netlist} has no module zsp")
    ports = [name.strip() for name in header.group(1).split(",")]
    declarations = re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+);", header.group(2), flags=re.M)
    if sorted(name for _, _, name in declarations) != sorted(ports):
        raise CheckError(f"the port declarations of {netlist} do not match its port list")
    with open(path, "w") as output:
        output.write(f"module zsp_wrapper ({', '.join(ports)});\n")
        for direction, width, name in declarations:
            output.write(f"  {direction} {width or ''}{name};\n")
        output.write("  zsp block (" + ", ".join(f".{name}({name})" for name in ports) + ");\n")
        output.write("endmodule\n")


def run_read_back(arguments, corner, mode, wrapper):
    output = os.path.join(arguments.work, f"read_{corner}_{mode}.tsv")
    log = os.path.join(arguments.work, f"read_{corner}_{mode}.log")
    environment = dict(os.environ, ZSP_CORNER=corner, ZSP_MODE=mode, ZSP_LEF=arguments.lef,
                       ZSP_LIBERTY=arguments.liberty[corner], ZSP_WRAPPER=wrapper, ZSP_OUTPUT=output,
                       ZSP_FIGURES=os.path.join(arguments.work, f"{corner}_{mode}.tsv"))
    if os.path.exists(output):
        os.remove(output)
    with open(log, "w") as text:
        try:
            result = subprocess.run(["openroad", "-no_init", "-exit", SCRIPT], stdout=text,
                                    stderr=subprocess.STDOUT, env=environment, timeout=600)
        except subprocess.TimeoutExpired:
            raise CheckError(f"the read-back of {corner} {mode} ran past 600 s, see {log}")
    with open(log) as text:
        messages = text.read()
    if result.returncode != 0 or not os.path.isfile(output) or re.search(r"^\[ERROR", messages, flags=re.M):
        raise CheckError(f"the read-back of {corner} {mode} failed, see {log}")
    warnings = sorted(set(re.findall(r"^\[WARNING (STA-\d+)\] .*liberty.*$", messages, flags=re.M)))
    return read_back(output), warnings


# --------------------------------------------------------------------------
# Comparison
# --------------------------------------------------------------------------

def port_group(port):
    return re.sub(r"\[\d+\]$", "", port)


def describe(key):
    if key[0] == "input":
        _, port, clock, role, edge, transition = key
        return f"{port} {role} ({transition}) to {clock}"
    _, port, clock, side, transition = key
    return f"{port} {'latest' if side == 'max' else 'earliest'} {transition} from {clock}"


def compare(block, liberty):
    """Problems and, per port group and check, the worst slacks and difference."""
    problems = []
    groups = {}
    for key in sorted(set(block) - set(liberty)):
        problems.append(f"{describe(key)}: missing in the Liberty view")
    for key in sorted(set(liberty) - set(block)):
        problems.append(f"{describe(key)}: in the Liberty view, but not in the block")
    for key in sorted(set(block) & set(liberty)):
        figure, slack = block[key]
        difference = liberty[key] - figure
        if abs(difference) > TOLERANCE_NS:
            problems.append(f"{describe(key)}: {liberty[key]:.5f} ns, the block {figure:.5f} ns")
        check = key[3]
        group = groups.setdefault((port_group(key[1]), key[0], key[2], check), [None, None, 0.0])
        group[2] = max(group[2], abs(difference))
        if slack is None:
            continue
        # A larger figure is later data or a tighter check, except an
        # earliest arrival at an output, which only helps its hold.
        model_slack = slack + difference if (key[0], check) == ("output", "min") else slack - difference
        if model_slack < 0:
            problems.append(f"{describe(key)}: {model_slack:.3f} ns of slack on the Liberty view against its budget")
        group[0] = slack if group[0] is None else min(group[0], slack)
        group[1] = model_slack if group[1] is None else min(group[1], model_slack)
    return problems, groups


def main():
    parser = argparse.ArgumentParser(description="Read the Liberty views back and compare them with the block.")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--netlist", required=True, help="the view netlist, for the block's ports")
    parser.add_argument("--liberty", nargs="+", metavar="CORNER=FILE", required=True,
                        help="the Liberty view of each corner, slow and fast")
    parser.add_argument("--work", required=True, help="folder with the block figures of make views")
    arguments = parser.parse_args()
    views = {}
    for given in arguments.liberty:
        corner, _, path = given.partition("=")
        if corner not in ("slow", "fast") or not path:
            parser.error(f"--liberty {given}: give slow=FILE or fast=FILE")
        views[corner] = os.path.abspath(path)
    arguments.liberty = views

    failures = 0
    try:
        wrapper = os.path.join(arguments.work, "zsp_wrapper.v")
        write_wrapper(arguments.netlist, wrapper)
        for corner in sorted(arguments.liberty, reverse=True):
            block, liberty, notes = {}, {}, []
            for mode in MODES:
                block.update(block_figures(os.path.join(arguments.work, f"{corner}_{mode}.tsv")))
                figures, warnings = run_read_back(arguments, corner, mode, wrapper)
                liberty.update(figures)
                notes += warnings
            problems, groups = compare(block, liberty)

            print(f"Liberty view at the {corner} corner against the extracted block (ns)")
            print(f"{'ports':<14} {'kind':<7} {'clock':<9} {'check':<9} {'block slack':>12} "
                  f"{'model slack':>12} {'difference':>11}")
            for (group, kind, clock, check), (slack, model_slack, difference) in sorted(groups.items()):
                shown = [f"{value:12.3f}" if value is not None else f"{'none':>12}" for value in (slack, model_slack)]
                print(f"{group:<14} {kind:<7} {clock:<9} {check:<9} {shown[0]} {shown[1]} {difference:11.5f}")
            if notes:
                print(f"note: the timer warned about the Liberty view ({', '.join(notes)})")
            if problems:
                failures += 1
                print(f"FAIL liberty {corner}: {len(problems)} problems")
                for problem in problems:
                    print(f"    {problem}")
            else:
                print(f"PASS liberty {corner}: {len(block)} arcs within {TOLERANCE_NS * 1000:.0f} ps "
                      f"of the block, every budget met on the view")
            print()
    except (CheckError, OSError, ValueError) as error:
        print(f"FAIL liberty: {error}")
        return 1
    print(f"views liberty: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
