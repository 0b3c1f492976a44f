#!/usr/bin/env python3
# ==========================================================================
# scan_break.py  Netlist copy with three broken scan chains
# ==========================================================================

import argparse
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import scan_shift

# Chain and break. The first is found by the trace. The other two keep the
# connections of a good chain and are found only by the simulation, because
# one flop takes its functional input or holds its reset value.
BREAKS = [
    (2, "scan_input", "scan input moved to the flop two places earlier"),
    (5, "scan_enable", "scan enable tied low"),
    (6, "clock", "clock tied low"),
]

SIMPLE_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")


def verilog_name(bit):
    name, index = bit
    if index is not None:
        return f"{name}[{index}]"
    return name if SIMPLE_NAME.match(name) else f"\\{name} "


def reconnect(text, instance, pin, value):
    statement = text[instance.start:instance.end]
    pattern = re.compile(r"\.{}\s*\(\s*(\\\S+\s+|[^()\s]+\s*)?\)".format(re.escape(pin)))
    changed, count = pattern.subn(lambda match: f".{pin}({value})", statement)
    if count != 1:
        raise scan_shift.CheckError(f"{instance.name}: pin {pin} found {count} times")
    return instance.start, instance.end, changed


def has_reset(design, flop):
    net = design.net_of(flop, "RESET_B")
    drivers = design.drivers.get(net, [])
    return bool(drivers) and drivers[0][0] != "port" and \
        not design.cells[drivers[0][0].cell].name.startswith("sg13g2_tie")


def main():
    parser = argparse.ArgumentParser(description="Write a netlist with three broken scan chains.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--expect", required=True)
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", "/opt/pdk"))
    arguments = parser.parse_args()

    try:
        netlist = scan_shift.Netlist(arguments.netlist)
        cells = scan_shift.read_cells({instance.cell for instance in netlist.instances},
                                      arguments.pdk_root)
        design = scan_shift.Design(netlist, cells)
        chains, _ = scan_shift.trace_chains(design)

        edits = []
        for index, kind, description in BREAKS:
            chain = chains[index]
            if chain.error is not None or chain.length < 8:
                raise scan_shift.CheckError(f"chain {index} does not trace in {arguments.netlist}")
            if kind == "scan_input":
                flop = chain.flops[chain.length // 2][0]
                earlier = chain.flops[chain.length // 2 - 2][0]
                value = verilog_name(design.net_of(earlier, "Q"))
                edits.append(reconnect(netlist.text, flop, "SCD", value))
            elif kind == "scan_enable":
                flop = chain.flops[chain.length // 3][0]
                edits.append(reconnect(netlist.text, flop, "SCE", "1'b0"))
            else:
                flop = next((flop for flop, _ in chain.flops[chain.length // 2:]
                             if has_reset(design, flop)), None)
                if flop is None:
                    raise scan_shift.CheckError(f"chain {index} has no flop with a reset")
                edits.append(reconnect(netlist.text, flop, "CLK", "1'b0"))
            print(f"scan-break: chain {index}, {flop.name}: {description}")
    except (scan_shift.CheckError, OSError) as error:
        print(f"scan-break: {error}")
        return 1

    text = netlist.text
    for start, end, changed in sorted(edits, reverse=True):
        text = text[:start] + changed + text[end:]
    output = Path(arguments.output)
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text(text)
    Path(arguments.expect).write_text("".join(f"{index}\n" for index, _, _ in BREAKS))
    print(f"scan-break: wrote {output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
