#!/usr/bin/env python3
# ==========================================================================
# power_groups.py  Sign-off power by clock and cell group
# ==========================================================================

import argparse
import csv
import fnmatch
import json
import math
import os
import re
import sys
from collections import defaultdict

from gated_flops import LIBERTY, CheckError, bits_of, read_liberty, read_netlist

ROOT_GATES = ("u_clkgen.cg_in.cell", "u_clkgen.cg_div2.cell", "u_clkgen.cg_div4.cell", "u_clkgen.cg_free_root.cell")
GATE_CELL = "sg13g2_slgcp_1"
MUX_CELL = "sg13g2_mux2_*"
MUX_INPUTS = ("A0", "A1")
BUFFER_CELL = "sg13g2_buf_*"
DELAY_CELL = "sg13g2_dlygate*"
TIE_CELL = "sg13g2_tie*"
MACRO_CELL = "RM_IHPSG13_*"
SPARE_NAME = re.compile(r"^spare_r\d{2}_c\d{2}_[a-z0-9]+_\d+$")
REPEATER_FUNCTIONS = ("{0}", "({0})", "!{0}", "!({0})", "(!{0})")

REPORT_TOLERANCE_MW = 0.01
SUM_TOLERANCE_MW = 0.001
FIELDS = ("internal", "switching", "leakage")

GROUPS = (
    ("tree", "tree above leaf gates", ("clock mux and root gates", "buffers", "delay cells", "dummy loads")),
    ("gates", "leaf gates", ()),
    ("leaf", "leaf nets", ("leaf gate output nets", "buffers below leaf gates", "dummy loads below leaf gates")),
    ("flops", "flops", ()),
    ("logic", "combinational logic", ()),
    ("buffers", "buffers on data nets", ()),
    ("delays", "delay cells on data nets", ()),
    ("macros", "macros", ()),
    ("other", "other", ("ties", "fill and antenna cells")),
    ("spares", "spare cells", ()),
)


def matches(cell, pattern):
    return fnmatch.fnmatchcase(cell, pattern)


# --------------------------------------------------------------------------
# Sign-off files
# --------------------------------------------------------------------------

def read_table(path):
    """Rows of instances.tsv: name to (cell, internal, switching, leakage, total) in W."""
    columns = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    rows = {}
    try:
        with open(path, newline="") as source:
            reader = csv.reader(source, delimiter="\t")
            header = next(reader, None)
            if header != columns:
                raise CheckError(f"{path} does not start with the columns {' '.join(columns)}")
            for number, fields in enumerate(reader, 2):
                if len(fields) != len(columns):
                    raise CheckError(f"unparsed line {number} of {path}: {len(fields)} fields")
                try:
                    values = [float(field) for field in fields[2:]]
                except ValueError:
                    raise CheckError(f"unparsed line {number} of {path}: {' '.join(fields)[:80]}")
                if not all(math.isfinite(value) for value in values):
                    raise CheckError(f"line {number} of {path} holds a value that is not finite")
                if fields[0] in rows:
                    raise CheckError(f"instance {fields[0]} appears twice in {path}")
                rows[fields[0]] = (fields[1], *values)
    except OSError as error:
        raise CheckError(f"cannot read the power table {path}: {error}")
    if not rows:
        raise CheckError(f"{path} holds no instances")
    return rows


def read_groups(path):
    """Instance sets of the sign-off's clock and sequential groups."""
    groups = {"clock": set(), "sequential": set()}
    finished = False
    try:
        with open(path) as source:
            lines = source.read().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read the group list {path}: {error}")
    for number, line in enumerate(lines, 1):
        fields = line.split(" ", 2)
        if fields[0] == "GROUP" and len(fields) == 3 and fields[1] in groups and fields[2]:
            groups[fields[1]].add(fields[2])
        elif fields[0] == "CLOCK" and len(fields) == 3:
            continue
        elif line == "SCRIPT FINISHED":
            finished = True
        else:
            raise CheckError(f"unparsed line {number} of {path}: {line[:80]}")
    if not finished:
        raise CheckError(f"{path} has no SCRIPT FINISHED line, so the group list is incomplete")
    if not groups["clock"]:
        raise CheckError(f"{path} lists no clock group")
    return groups


def read_figures(path):
    try:
        with open(path) as source:
            figures = json.load(source).get("figures", {})
    except (OSError, ValueError) as error:
        raise CheckError(f"cannot read the sign-off report {path}: {error}")
    for name in ("power_mw", "clock_power_mw"):
        if not isinstance(figures.get(name), (int, float)):
            raise CheckError(f"{path} has no figure {name}")
    return figures


# --------------------------------------------------------------------------
# Clock network
# --------------------------------------------------------------------------

class Network:
    def __init__(self, design, cells):
        self.design = design
        self.cells = cells
        self.loads = defaultdict(list)
        self.outputs = defaultdict(list)
        self.roles = {}
        self.sinks = defaultdict(int)
        self.gate_sinks = defaultdict(int)

        port_bits = set()
        for port in design.ports:
            port_bits.update(bits_of(port, design.widths))
        self.port_bits = port_bits

        for instance, pins in design.pins.items():
            cell = cells.get(design.masters[instance])
            for pin, net in pins.items():
                net = self.resolve(net)
                direction = cell["pins"].get(pin, {}).get("direction") if cell else "input"
                if direction == "output":
                    self.outputs[instance].append(net)
                elif direction == "input":
                    self.loads[net].append((instance, pin))

    def resolve(self, net):
        for _ in range(len(self.design.drivers) + 1):
            driver = self.design.drivers.get(net)
            if driver is None or driver[0] != "alias":
                return net
            net = driver[1]
        raise CheckError(f"assign loop at net {net}")

    def repeater(self, master):
        cell = self.cells.get(master)
        if cell is None:
            return False
        inputs = [pin for pin, data in cell["pins"].items() if data["direction"] == "input"]
        outputs = [data for data in cell["pins"].values() if data["direction"] == "output"]
        if len(inputs) != 1 or len(outputs) != 1:
            return False
        function = (outputs[0]["function"] or "").replace(" ", "")
        return function in [form.format(inputs[0]) for form in REPEATER_FUNCTIONS]

    def drives_nothing(self, instance):
        return not any(self.loads[net] or net in self.port_bits for net in self.outputs[instance])

    def trace(self):
        masters = self.design.masters
        for root in ROOT_GATES:
            if masters.get(root) != GATE_CELL:
                raise CheckError(f"root gate {root} is not a {GATE_CELL} in the netlist")
            self.roles[root] = "root"

        # Above the root gates
        pending = [self.resolve(self.design.pins[root].get("CLK", "")) for root in ROOT_GATES]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = self.design.drivers.get(net)
            if driver is None:
                raise CheckError(f"clock net {net} above the root gates has no driver")
            if driver[0] == "port":
                continue
            instance = driver[1]
            master = masters[instance]
            pins = self.design.pins[instance]
            if self.repeater(master):
                inputs = [pin for pin in pins if self.cells[master]["pins"][pin]["direction"] == "input"]
            elif matches(master, MUX_CELL):
                inputs = list(MUX_INPUTS)
            else:
                raise CheckError(f"clock net {net} above the root gates is driven by {instance} ({master})")
            self.roles[instance] = "source"
            pending.extend(self.resolve(pins[pin]) for pin in inputs if pin in pins)

        # Below the root gates
        pending = [(root, None) for root in ROOT_GATES]
        while pending:
            instance, gate = pending.pop()
            for net in self.outputs[instance]:
                for load, pin in self.loads[net]:
                    self.visit(net, load, pin, gate, pending)

        for instance, master in masters.items():
            if master == GATE_CELL and instance not in self.roles and not SPARE_NAME.match(instance):
                raise CheckError(f"clock gate {instance} is not below a root gate")

    def visit(self, net, instance, pin, gate, pending):
        master = self.design.masters[instance]
        cell = self.cells.get(master)
        where = f"clock net {net} reaches pin {pin} of {instance} ({master})"
        if master == GATE_CELL:
            if pin != "CLK":
                raise CheckError(where)
            if instance in self.roles:
                raise CheckError(f"{where}, which is already on the clock network")
            self.roles[instance] = "gate"
            pending.append((instance, instance))
        elif self.repeater(master):
            if instance in self.roles:
                raise CheckError(f"{where}, which is already on the clock network")
            level = "tree" if gate is None else "below"
            self.roles[instance] = level + (" load" if self.drives_nothing(instance) else "")
            pending.append((instance, gate))
        elif cell is not None and cell["flop"]:
            if pin != cell["clock"]:
                raise CheckError(f"{where}, which is not its clock pin")
            self.sinks["flop"] += 1
            self.gate_sinks[gate] += 1
        elif matches(master, MACRO_CELL):
            if "CLK" not in pin:
                raise CheckError(f"{where}, which is not a clock pin")
            self.sinks["macro"] += 1
            self.gate_sinks[gate] += 1
        else:
            raise CheckError(f"{where}, which is neither a gate, a repeater nor a clock pin")


# --------------------------------------------------------------------------
# Groups
# --------------------------------------------------------------------------

class Tally:
    def __init__(self):
        self.count = 0
        self.power = dict.fromkeys(FIELDS, 0.0)

    def add(self, row, fields=FIELDS, new_instance=True):
        self.count += new_instance
        for field in fields:
            self.power[field] += row[field]

    def total(self):
        return sum(self.power.values())


def group_of(name, cell, network, physical):
    """(group, part, fields) that an instance's power goes to; a leaf gate has two."""
    role = network.roles.get(name)
    cells = network.cells

    # Spare cells are tied off, so their gate and register stay out of the
    # clock groups.
    if SPARE_NAME.match(name):
        return [("spares", "", FIELDS)]
    if role in ("source", "root"):
        return [("tree", "clock mux and root gates", FIELDS)]
    if role == "tree":
        part = "delay cells" if matches(cell, DELAY_CELL) else "buffers"
        return [("tree", part, FIELDS)]
    if role == "tree load":
        return [("tree", "dummy loads", FIELDS)]
    if role == "gate":
        return [("gates", "", ("internal", "leakage")), ("leaf", "leaf gate output nets", ("switching",))]
    if role == "below":
        return [("leaf", "buffers below leaf gates", FIELDS)]
    if role == "below load":
        return [("leaf", "dummy loads below leaf gates", FIELDS)]
    if matches(cell, MACRO_CELL):
        return [("macros", "", FIELDS)]
    if cell not in cells:
        raise CheckError(f"cell {cell} of {name} is neither in the Liberty file nor a macro")
    if cells[cell]["flop"] or cells[cell]["latch"]:
        return [("flops", "", FIELDS)]
    if matches(cell, TIE_CELL):
        return [("other", "ties", FIELDS)]
    if cell in physical:
        return [("other", "fill and antenna cells", FIELDS)]
    if matches(cell, BUFFER_CELL):
        return [("buffers", "", FIELDS)]
    if matches(cell, DELAY_CELL):
        return [("delays", "", FIELDS)]
    return [("logic", "", FIELDS)]


def first(names, limit=3):
    names = sorted(names)
    more = f" and {len(names) - limit} more" if len(names) > limit else ""
    return ", ".join(names[:limit]) + more


def counted(names):
    return f"{len(names)} ({first(names)})" if names else "0"


def split_power(arguments):
    power_dir = arguments.power
    table = read_table(os.path.join(power_dir, "instances.tsv"))
    signoff_groups = read_groups(os.path.join(power_dir, "clocks.log"))
    figures = read_figures(arguments.report)
    cells = read_liberty(arguments.liberty)
    design = read_netlist(arguments.netlist, cells, arguments.top)

    # The flow writes its netlist without fill, decap and antenna cells, so
    # only cells without an output may be missing from it.
    physical = {name for name, cell in cells.items()
                if not any(data["direction"] == "output" for data in cell["pins"].values())}
    missing = [name for name, row in table.items() if name not in design.masters and row[0] not in physical]
    if missing:
        raise CheckError(f"instances of the power table missing from {arguments.netlist}: "
                         f"{counted(missing)}")
    missing = [name for name in design.masters if name not in table]
    if missing:
        raise CheckError(f"instances of {arguments.netlist} missing from the power table: "
                         f"{counted(missing)}")
    changed = [name for name, master in design.masters.items() if table[name][0] != master]
    if changed:
        raise CheckError(f"instances with another cell in the power table than in the netlist: "
                         f"{counted(changed)}")

    network = Network(design, cells)
    network.trace()

    tallies = {key: Tally() for key, _, _ in GROUPS}
    parts = {(key, part): Tally() for key, _, names in GROUPS for part in names}
    table_total = 0.0
    for name, (cell, internal, switching, leakage, total) in table.items():
        row = {"internal": internal, "switching": switching, "leakage": leakage}
        table_total += total
        # A leaf gate counts once, in group 2, though its output net is in group 3.
        for index, (key, part, fields) in enumerate(group_of(name, cell, network, physical)):
            tallies[key].add(row, fields, new_instance=index == 0)
            if part:
                parts[(key, part)].add(row, fields)

    # Checks against the sign-off's own groups
    traced = set(network.roles)
    only_traced = traced - signoff_groups["clock"]
    only_signoff = signoff_groups["clock"] - traced
    if only_traced or only_signoff:
        raise CheckError(f"the clock group of the sign-off and the traced clock network differ: "
                         f"{counted(only_signoff)} only in the group, {counted(only_traced)} only traced")
    sequential = set()
    for name, master in design.masters.items():
        cell = cells.get(master)
        if matches(master, MACRO_CELL) or (cell and (cell["flop"] or cell["latch"])):
            sequential.add(name)
    if sequential != signoff_groups["sequential"]:
        difference = sequential ^ signoff_groups["sequential"]
        raise CheckError(f"the sequential group of the sign-off and the netlist's flops and macros differ: "
                         f"{counted(difference)}")

    groups_total = sum(tally.total() for tally in tallies.values())
    if abs(groups_total - table_total) * 1e3 > SUM_TOLERANCE_MW:
        raise CheckError(f"the groups add up to {groups_total * 1e3:.4f} mW and the table to "
                         f"{table_total * 1e3:.4f} mW")
    if abs(table_total * 1e3 - figures["power_mw"]) > REPORT_TOLERANCE_MW:
        raise CheckError(f"the table adds up to {table_total * 1e3:.4f} mW and the report gives power_mw "
                         f"{figures['power_mw']:.4f} mW, so they come from different runs")
    clock_tree = sum(table[name][4] for name in signoff_groups["clock"]) * 1e3

    return {
        "table": table, "tallies": tallies, "parts": parts, "network": network, "figures": figures,
        "total": table_total * 1e3, "clock_tree": clock_tree, "clock_count": len(signoff_groups["clock"]),
    }


# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------

def table_lines(result):
    """(number, label, part, count, internal, switching, leakage, total) in mW."""
    lines = []
    for number, (key, label, names) in enumerate(GROUPS, 1):
        tally = result["tallies"][key]
        if key in ("other", "spares") and tally.count == 0:
            continue
        lines.append((str(number), label, "", tally.count,
                      *(tally.power[field] * 1e3 for field in FIELDS), tally.total() * 1e3))
        for part in names:
            tally = result["parts"][(key, part)]
            lines.append((str(number), label, part, tally.count,
                          *(tally.power[field] * 1e3 for field in FIELDS), tally.total() * 1e3))
    totals = [sum(result["tallies"][key].power[field] for key, _, _ in GROUPS) * 1e3 for field in FIELDS]
    lines.append(("", "total", "", len(result["table"]), *totals, result["total"]))
    return lines


def write_output(path, lines, result):
    directory = os.path.dirname(path)
    if directory:
        os.makedirs(directory, exist_ok=True)
    with open(path, "w") as output:
        output.write("group\tpart\tcount\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw\n")
        for number, label, part, count, internal, switching, leakage, total in lines:
            name = f"{number} {label}" if number else label
            output.write(f"{name}\t{part}\t{count}\t{internal:.6f}\t{switching:.6f}\t{leakage:.6f}\t{total:.6f}\n")
        output.write(f"clock tree\t\t{result['clock_count']}\t\t\t\t{result['clock_tree']:.6f}\n")


def main():
    parser = argparse.ArgumentParser(description="Sign-off power by clock and cell group")
    parser.add_argument("--power", required=True, help="sign-off power folder with instances.tsv and clocks.log")
    parser.add_argument("--report", required=True, help="sign-off report.json")
    parser.add_argument("--netlist", required=True, help="flat netlist of the signed-off database")
    parser.add_argument("--output", required=True, help="table as TSV")
    parser.add_argument("--max-clock-mw", type=float, help="bound on the clock tree power")
    parser.add_argument("--top", default="zsp")
    parser.add_argument("--liberty", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), LIBERTY))
    arguments = parser.parse_args()

    # Remove an old table first, so that a failed run leaves none.
    if os.path.exists(arguments.output):
        os.remove(arguments.output)

    try:
        result = split_power(arguments)
    except CheckError as error:
        print(f"FAIL power groups: {error}")
        return 1

    lines = table_lines(result)
    total = result["total"]
    print(f"Power by group of {arguments.top} from {arguments.power}, in mW")
    print(f"  {'group':<36s} {'count':>7s} {'internal':>9s} {'switching':>9s} {'leakage':>9s} "
          f"{'total':>9s} {'share':>7s}")
    for number, label, part, count, internal, switching, leakage, group_total in lines:
        name = f"{number:>2s} {label}" if not part else f"      {part}"
        if label == "total":
            name = "   total"
        share = 100.0 * group_total / total if total else 0.0
        print(f"  {name:<36s} {count:>7d} {internal:>9.4f} {switching:>9.4f} {leakage:>9.4f} "
              f"{group_total:>9.4f} {share:>6.1f}%")

    network = result["network"]
    gates = [name for name, role in network.roles.items() if role == "gate"]
    below = sum(count for gate, count in network.gate_sinks.items() if gate is not None)
    loads = sum(1 for role in network.roles.values() if role == "below load")
    print()
    print("Clock network")
    print(f"  {'leaf gates':<36s} {len(gates):>7d}")
    print(f"  {'sinks below leaf gates':<36s} {below:>7d}   ({network.sinks['flop']} flop and "
          f"{network.sinks['macro']} macro clock pins in all)")
    if gates:
        print(f"  {'sinks per leaf gate':<36s} {below / len(gates):>7.2f}   "
              f"(at most {max(network.gate_sinks[gate] for gate in gates)})")
    print(f"  {'sinks without a leaf gate':<36s} {network.gate_sinks.get(None, 0):>7d}")
    print(f"  {'dummy loads below leaf gates':<36s} {loads:>7d}")

    figures = result["figures"]
    clock_tree = result["clock_tree"]
    traced = sum(result["tallies"][key].total() for key in ("tree", "gates", "leaf")) * 1e3
    print()
    print("Clock tree power")
    print(f"  {'sign-off clock group':<36s} {result['clock_count']:>7d} {clock_tree:>9.4f} mW")
    print(f"  {'groups 1 to 3':<36s} {'':>7s} {traced:>9.4f} mW")
    print(f"  {'report clock_power_mw':<36s} {'':>7s} {figures['clock_power_mw']:>9.4f} mW")

    try:
        write_output(arguments.output, lines, result)
    except OSError as error:
        print(f"FAIL power groups: cannot write {arguments.output}: {error}")
        return 1
    print(f"  table written to {arguments.output}")
    print()

    if abs(clock_tree - figures["clock_power_mw"]) > REPORT_TOLERANCE_MW:
        print(f"FAIL power groups: clock tree {clock_tree:.4f} mW, report clock_power_mw "
              f"{figures['clock_power_mw']:.4f} mW, more than {REPORT_TOLERANCE_MW} mW apart")
        return 1
    if arguments.max_clock_mw is not None and clock_tree > arguments.max_clock_mw:
        print(f"FAIL power groups: clock tree {clock_tree:.4f} mW above {arguments.max_clock_mw:g} mW")
        return 1
    bound = f", at most {arguments.max_clock_mw:g} mW" if arguments.max_clock_mw is not None else ""
    print(f"PASS power groups: clock tree {clock_tree:.4f} mW of {total:.4f} mW{bound}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
