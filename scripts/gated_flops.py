#!/usr/bin/env python3
# ==========================================================================
# gated_flops.py  Share of flops behind a clock gate with a live enable
# ==========================================================================

import argparse
import fnmatch
import os
import re
import subprocess
import sys
from collections import defaultdict

LIMIT_PCT = 90.0
GATE_CELL = "sg13g2_slgcp_1"
SPARE_REGISTER = re.compile(r"^spare_r\d{2}_c\d{2}_sdfrbp_\d+$")
LIBERTY = "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"


class CheckError(Exception):
    pass


# --------------------------------------------------------------------------
# Liberty
# --------------------------------------------------------------------------

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z_][\w.\[\]!]*|[-+]?[\d.]+(?:[eE][-+]?\d+)?|[(){}:;,\\]|\S')


def read_liberty(path):
    """Cells of a Liberty file: pin directions, functions and flop clocks."""
    try:
        with open(path) as source:
            text = source.read()
    except OSError as error:
        raise CheckError(f"cannot read the Liberty file {path}: {error}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")

    cells = {}
    stack = []
    tokens = LIBERTY_TOKEN.findall(text)
    position = 0
    statement = []
    while position < len(tokens):
        token = tokens[position]
        position += 1
        if token == "{":
            name = statement[0] if statement else ""
            argument = ""
            if "(" in statement and ")" in statement:
                inside = statement[statement.index("(") + 1:statement.index(")")]
                argument = " ".join(part.strip('"') for part in inside if part != ",")
            stack.append((name, argument))
            if name == "cell":
                cells[argument] = {"pins": {}, "flop": False, "latch": False, "clock": None}
            elif name == "pin" and len(stack) >= 2 and stack[-2][0] == "cell":
                cells[stack[-2][1]]["pins"][argument] = {"direction": None, "function": None}
            elif name in ("ff", "ff_bank") and stack[-2][0] == "cell":
                cells[stack[-2][1]]["flop"] = True
            elif name in ("latch", "latch_bank") and stack[-2][0] == "cell":
                cells[stack[-2][1]]["latch"] = True
            statement = []
        elif token == "}":
            if not stack:
                raise CheckError(f"unbalanced braces in {path}")
            stack.pop()
            statement = []
        elif token == ";":
            if len(statement) >= 3 and statement[1] == ":" and len(stack) >= 2:
                attribute, value = statement[0], " ".join(statement[2:]).strip('"')
                group, argument = stack[-1]
                parent = stack[-2]
                if group == "pin" and parent[0] == "cell" and attribute in ("direction", "function"):
                    cells[parent[1]]["pins"][argument][attribute] = value
                elif group in ("ff", "ff_bank") and parent[0] == "cell" and attribute == "clocked_on":
                    match = re.search(r"[A-Za-z_]\w*", value)
                    cells[parent[1]]["clock"] = match.group(0) if match else None
            statement = []
        else:
            statement.append(token)
    if not cells:
        raise CheckError(f"no cells in {path}")
    return cells


def cell_kinds(cells):
    """Flops with their clock pin, and the one-input cells that pass a clock."""
    flops = {}
    passes = {}
    ties = {}
    for name, cell in cells.items():
        inputs = [pin for pin, data in cell["pins"].items() if data["direction"] == "input"]
        outputs = [pin for pin, data in cell["pins"].items() if data["direction"] == "output"]
        if cell["flop"]:
            if not cell["clock"]:
                raise CheckError(f"flop {name} has no clocked_on pin")
            flops[name] = cell["clock"]
            continue
        if cell["latch"] or len(outputs) != 1:
            continue
        function = (cell["pins"][outputs[0]]["function"] or "").replace(" ", "")
        if not inputs and function in ("0", "1"):
            ties[name] = (outputs[0], function)
        elif len(inputs) == 1 and function in (inputs[0], "!" + inputs[0], inputs[0] + "'", "(!" + inputs[0] + ")"):
            passes[name] = (inputs[0], outputs[0], function)
    return flops, passes, ties


# --------------------------------------------------------------------------
# Design from a Verilog netlist
# --------------------------------------------------------------------------

class Design:
    def __init__(self):
        self.masters = {}
        self.pins = defaultdict(dict)
        self.drivers = {}
        self.touched = set()
        self.widths = {}
        self.ports = []
        self.lines = defaultdict(list)


DECLARATION = re.compile(r"^(input|output|inout|wire|supply0|supply1|tri)\b\s*(?:signed\s*)?(\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\])?\s*(.*)$", re.S)
INSTANCE = re.compile(r"^(\\\S+|[A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", re.S)
CONNECTION = re.compile(r"\.\s*(\\\S+|[A-Za-z_][\w$]*)\s*\(\s*((?:[^()]|\([^()]*\))*?)\s*\)", re.S)
CONSTANT = re.compile(r"^(\d*)'([bhdoBHDO])([0-9a-fA-FxzXZ_?]+)$")
NAME = r"(\\\S+|[A-Za-z_][\w$]*)"


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def split_concatenation(text):
    parts = []
    depth = 0
    current = ""
    for character in text:
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
        if character == "," and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += character
    parts.append(current)
    return [part.strip() for part in parts if part.strip()]


def bits_of(expression, widths):
    """Bits of a connection, most significant first: net names or '0'/'1'/'x'."""
    expression = expression.strip()
    if expression == "":
        return []
    if expression.startswith("{") and expression.endswith("}"):
        inner = expression[1:-1].strip()
        repeat = re.match(r"^(\d+)\s*\{(.*)\}$", inner, re.S)
        if repeat:
            return bits_of("{" + repeat.group(2) + "}", widths) * int(repeat.group(1))
        bits = []
        for part in split_concatenation(inner):
            bits.extend(bits_of(part, widths))
        return bits
    constant = CONSTANT.match(expression.replace(" ", ""))
    if constant:
        size, base, digits = constant.groups()
        digits = digits.replace("_", "").lower()
        radix = {"b": 1, "o": 3, "h": 4}.get(base.lower())
        if radix is None:
            value = bin(int(digits))[2:]
        else:
            value = "".join(bin(int(d, 16))[2:].zfill(radix) if d not in "xz?" else "x" * radix for d in digits)
        width = int(size) if size else len(value)
        value = value.zfill(width)[-width:]
        return list(value)
    match = re.match(r"^" + NAME + r"\s*(?:\[\s*(-?\d+)\s*(?::\s*(-?\d+)\s*)?\])?$", expression, re.S)
    if not match:
        raise CheckError(f"unparsed connection: {expression[:80]}")
    name = plain(match.group(1))
    if match.group(2) is not None:
        high = int(match.group(2))
        low = int(match.group(3)) if match.group(3) is not None else high
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    if name in widths and widths[name] is not None:
        high, low = widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    return [name]


def read_netlist(path, cells, top):
    try:
        with open(path) as source:
            text = source.read()
    except OSError as error:
        raise CheckError(f"cannot read the netlist {path}: {error}")
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)

    modules = re.findall(r"\bmodule\s+" + NAME + r"(.*?)\bendmodule\b", text, flags=re.S)
    if not modules:
        raise CheckError(f"no module in {path}")
    bodies = {plain(name): body for name, body in modules}
    if top not in bodies:
        raise CheckError(f"module {top} not found in {path}")
    if len(bodies) > 1:
        raise CheckError(f"{path} holds {len(bodies)} modules; a flat netlist of {top} is expected")

    design = Design()
    widths = design.widths
    inputs = []
    assigns = []
    statements = bodies[top].split(";")
    header = statements.pop(0)
    if not re.match(r"^\s*\(.*\)\s*$", header, re.S) and header.strip():
        raise CheckError(f"unparsed module header of {top}")

    for statement in statements:
        statement = statement.strip()
        if not statement:
            continue
        declaration = DECLARATION.match(statement)
        if declaration:
            kind, _, high, low, names = declaration.groups()
            for name in split_concatenation(names):
                name = plain(name)
                widths[name] = (int(high), int(low)) if high is not None else None
                if kind in ("input", "output", "inout"):
                    design.ports.append(name)
                if kind == "input":
                    inputs.append(name)
            continue
        if statement.startswith("assign"):
            match = re.match(r"^assign\s+(.*?)\s*=\s*(.*)$", statement, re.S)
            if not match:
                raise CheckError(f"unparsed assign: {statement[:80]}")
            assigns.append(match.groups())
            continue
        instance = INSTANCE.match(statement)
        if not instance:
            raise CheckError(f"unparsed statement: {statement[:80]}")
        master, name, body = plain(instance.group(1)), plain(instance.group(2)), instance.group(3)
        design.masters[name] = master
        connections = CONNECTION.findall(body)
        if body.strip() and not connections:
            raise CheckError(f"instance {name} connects by position, which is not read")
        for pin, net in connections:
            pin = plain(pin)
            bits = bits_of(net, widths)
            if len(bits) == 1:
                design.pins[name][pin] = bits[0]
            else:
                for index, bit in enumerate(reversed(bits)):
                    design.pins[name][f"{pin}[{index}]"] = bit

    for name in inputs:
        for bit in bits_of(name, widths):
            design.drivers[bit] = ("port", name)

    for lhs, rhs in assigns:
        left, right = bits_of(lhs, widths), bits_of(rhs, widths)
        if len(right) < len(left):
            right = ["0"] * (len(left) - len(right)) + right
        for target, source in zip(left, right[-len(left):]):
            design.drivers[target] = ("alias", source)

    declared = re.compile(r"^\s*(?:input|output|inout|wire)\b[^;]*?(\\\S+|[A-Za-z_][\w$]*)\s*;")
    with open(path) as source:
        for number, line in enumerate(source, 1):
            match = declared.match(line)
            if match:
                design.lines[plain(match.group(1))].append(number)

    for name, master in design.masters.items():
        cell = cells.get(master)
        for pin, net in design.pins[name].items():
            if net in "01x":
                continue
            design.touched.add(net)
            if cell is None:
                continue
            data = cell["pins"].get(pin)
            if data is None:
                raise CheckError(f"pin {pin} of {name} is not a pin of {master}")
            if data["direction"] in ("output", "inout"):
                if net in design.drivers and design.drivers[net][0] == "pin":
                    raise CheckError(f"net {net} has two drivers")
                design.drivers[net] = ("pin", name, pin)
    return design


# --------------------------------------------------------------------------
# Design from a database
# --------------------------------------------------------------------------

def read_database(path, cells):
    import odb

    database = odb.dbDatabase.create()
    if not os.path.isfile(path) or odb.read_db(database, path) is None:
        raise CheckError(f"cannot read the database {path}")
    block = database.getChip().getBlock() if database.getChip() else None
    if block is None:
        raise CheckError(f"{path} holds no block")

    design = Design()
    for instance in block.getInsts():
        name = instance.getName()
        design.masters[name] = instance.getMaster().getName()
        for iterm in instance.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                continue
            net = iterm.getNet()
            if net is None:
                continue
            pin = iterm.getMTerm().getName()
            design.pins[name][pin] = net.getName()
            design.touched.add(net.getName())
            if iterm.isOutputSignal():
                design.drivers[net.getName()] = ("pin", name, pin)
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            design.drivers[net.getName()] = ("supply", "1" if net.getSigType() == "POWER" else "0")
            continue
        for bterm in net.getBTerms():
            if bterm.getIoType() in ("INPUT", "INOUT") and net.getName() not in design.drivers:
                design.drivers[net.getName()] = ("port", bterm.getName())
    return design


# --------------------------------------------------------------------------
# Tracing
# --------------------------------------------------------------------------

class Tracer:
    def __init__(self, design, cells, gate_cell, ignored):
        self.design = design
        self.cells = cells
        self.gate_cell = gate_cell
        self.ignored = ignored
        self.flops, self.passes, self.ties = cell_kinds(cells)
        self.clocks = {}
        self.gates = {}

    def constant(self, net):
        """'0' or '1' when a net is tied, through buffers and inverters, else None."""
        invert = False
        for _ in range(len(self.design.masters) + 1):
            if net in ("0", "1"):
                break
            driver = self.design.drivers.get(net)
            if net == "x" or (driver is None and self.macro_pin(net)):
                return None
            if driver is None:
                # A floating enable is taken as tied low, as the latch holds it.
                net = "0"
                break
            if driver[0] == "supply":
                net = driver[1]
                break
            if driver[0] == "alias":
                net = driver[1]
                continue
            if driver[0] != "pin":
                return None
            master = self.design.masters[driver[1]]
            if master in self.ties:
                net = self.ties[master][1]
                break
            if master not in self.passes:
                return None
            source, _, function = self.passes[master]
            invert ^= "!" in function or "'" in function
            net = self.design.pins[driver[1]].get(source, "x")
        if net not in ("0", "1"):
            return None
        return {"0": "1", "1": "0"}[net] if invert else net

    def macro_pin(self, net):
        for name, pins in self.design.pins.items():
            if self.design.masters[name] not in self.cells and net in pins.values():
                return True
        return False

    def clock(self, net):
        """(gate, source) for a clock net: the live gate above it, else None and the root."""
        path = []
        result = None
        while result is None:
            if net in self.clocks:
                result = self.clocks[net]
                break
            path.append(net)
            driver = self.design.drivers.get(net)
            if driver is None:
                result = (None, f"undriven net {net}")
            elif driver[0] == "port":
                result = (None, f"port {driver[1]}")
            elif driver[0] in ("supply",) or net in ("0", "1", "x"):
                result = (None, f"constant {net}")
            elif driver[0] == "alias":
                net = driver[1]
            else:
                instance = driver[1]
                master = self.design.masters[instance]
                pins = self.design.pins[instance]
                if master == self.gate_cell:
                    ignored = any(fnmatch.fnmatchcase(instance, pattern) for pattern in self.ignored)
                    enable = self.constant(pins.get("GATE", "x"))
                    self.gates[instance] = "ignored" if ignored else ("constant " + enable if enable else "live")
                    if enable is None and not ignored:
                        result = (instance, None)
                    else:
                        net = pins.get("CLK", "x")
                elif master in self.passes:
                    net = pins.get(self.passes[master][0], "x")
                else:
                    result = (None, f"{instance} ({master})")
        for name in path:
            self.clocks[name] = result
        return result


def unit_of(name):
    name = name.replace("\\", "")
    part = re.split(r"[./]", name, maxsplit=1)
    return part[0] if len(part) > 1 else "(top)"


# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Share of flops behind clock gates with a live enable")
    parser.add_argument("design", help="database (.odb) or flat netlist (.v)")
    parser.add_argument("--top", default="zsp")
    parser.add_argument("--liberty", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), LIBERTY))
    parser.add_argument("--gate-cell", default=GATE_CELL)
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="least share in percent")
    parser.add_argument("--ignore", action="append", default=[],
                        help="gate instances (glob) that are passed through as if always enabled")
    arguments = parser.parse_args()

    if arguments.design.endswith(".odb"):
        try:
            import odb  # noqa: F401
        except ImportError:
            # The database is read through the OpenROAD Python interpreter.
            command = ["openroad", "-no_init", "-exit", "-python", os.path.abspath(__file__)] + sys.argv[1:]
            try:
                code = subprocess.run(command).returncode
            except OSError as error:
                print(f"FAIL gated flops: cannot start openroad: {error}")
                return 1
            if code not in (0, 1):
                print(f"FAIL gated flops: openroad stopped with exit code {code} on {arguments.design}")
                return 1
            return code

    try:
        cells = read_liberty(arguments.liberty)
        if arguments.gate_cell not in cells:
            raise CheckError(f"gate cell {arguments.gate_cell} is not in {arguments.liberty}")
        if arguments.design.endswith(".odb"):
            design = read_database(arguments.design, cells)
        else:
            design = read_netlist(arguments.design, cells, arguments.top)
        tracer = Tracer(design, cells, arguments.gate_cell, arguments.ignore)

        total = defaultdict(int)
        ungated = defaultdict(lambda: defaultdict(int))
        gated = 0
        spares = 0
        for name, master in sorted(design.masters.items()):
            if master not in tracer.flops:
                continue

            # A spare register holds reset with its clock tied low, and
            # counts as a flop that no live gate holds.
            if SPARE_REGISTER.match(name.replace("\\", "")):
                spares += 1
                total["spares"] += 1
                ungated["spares"]["spare register"] += 1
                continue
            unit = unit_of(name)
            total[unit] += 1
            net = design.pins[name].get(tracer.flops[master])
            if net is None:
                ungated[unit]["clock pin open"] += 1
                continue
            gate, source = tracer.clock(net)
            if gate is None:
                ungated[unit][source] += 1
            else:
                gated += 1
    except CheckError as error:
        print(f"FAIL gated flops: {error}")
        return 1

    flops = sum(total.values())
    if flops == spares:
        print(f"FAIL gated flops: no flops apart from {spares} spare registers found in {arguments.design}")
        return 1
    share = 100.0 * gated / flops
    share_without = 100.0 * gated / (flops - spares)
    gates = tracer.gates

    print(f"Gated flops of {arguments.top} in {arguments.design}")
    print(f"  {'flops':<28s} {flops:>8d}")
    print(f"  {'behind a live gate':<28s} {gated:>8d}")
    print(f"  {'not behind a live gate':<28s} {flops - gated:>8d}")
    print(f"  {'spare registers':<28s} {spares:>8d}   (not behind a live gate)")
    print(f"  {'share with spares':<28s} {share:>8.1f} %   (at least {arguments.limit:g} %)")
    print(f"  {'share without spares':<28s} {share_without:>8.1f} %   (at least {arguments.limit:g} %, "
          f"{gated} of {flops - spares})")
    print(f"  {'gates on clock paths':<28s} {len(gates):>8d}"
          f"   ({sum(1 for state in gates.values() if state == 'live')} live, "
          f"{sum(1 for state in gates.values() if state.startswith('constant'))} constant, "
          f"{sum(1 for state in gates.values() if state == 'ignored')} ignored)")
    for pattern in arguments.ignore:
        print(f"  ignored gates                {pattern}")

    print()
    print("Gates passed through")
    for name in sorted(name for name, state in gates.items() if state != "live"):
        print(f"  {name.replace(chr(92), ''):<40s} {gates[name]}")

    print()
    print("Flops not behind a live gate, by unit")
    print(f"  {'unit':<24s} {'ungated':>8s} {'flops':>8s}  clock from")
    for unit in sorted(ungated, key=lambda name: -sum(ungated[name].values())):
        for index, (source, count) in enumerate(sorted(ungated[unit].items(), key=lambda item: -item[1])):
            label = unit if index == 0 else ""
            flops_of_unit = f"{total[unit]:>8d}" if index == 0 else " " * 8
            print(f"  {label:<24s} {count:>8d} {flops_of_unit}  {source.replace(chr(92), '')}")
    if not ungated:
        print("  none")

    print()
    failed = False
    for label, value, count in (("with", share, flops), ("without", share_without, flops - spares)):
        if value < arguments.limit:
            print(f"FAIL gated flops: {value:.1f} % of {count} flops behind a live clock gate {label} the "
                  f"{spares} spare registers, below {arguments.limit:g} %")
            failed = True
    if failed:
        return 1
    print(f"PASS gated flops: {share:.1f} % of {flops} flops behind a live clock gate with the {spares} spare "
          f"registers, {share_without:.1f} % of {flops - spares} without")
    return 0


if __name__ == "__main__":
    sys.exit(main())
