#!/usr/bin/env python3
# ==========================================================================
# scan_shift.py  Scan chain trace and shift simulation of a netlist
# ==========================================================================

import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TOP = "zsp"
CHAINS = 8
SCAN_IN = "scan_in"
SCAN_OUT = "scan_out"

# Input held while the chains shift. A gate passes the chain when this
# input and the tie cells leave its output a function of the chain input
# alone, as the AND with scan_en ahead of each scan_out does.
SHIFT_INPUTS = {"scan_en": 1}

TESTBENCH = ROOT / "tb" / "scan" / "zsp_scan_tb.sv"
WRITTEN_MODELS = ROOT / "tb" / "kit_cell_models.sv"
STDCELL_LIBERTY = "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM_LIBERTY = "ihp-sg13g2/libs.ref/sg13g2_sram/lib/{}_typ_1p20V_25C.lib"
SRAM_VERILOG = "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"

# Spare registers hold reset with every input tied low and belong to no
# chain.
SPARE_REGISTER = re.compile(r"^spare_r\d{2}_c\d{2}_sdfrbp_\d+$")

# Pattern longer than the longest chain by this many bits
MARGIN = 128

# Logic levels searched back from a gate for an input that holds still
STATIC_DEPTH = 1000
sys.setrecursionlimit(10 * STATIC_DEPTH)

BUILD_TIMEOUT = 1800
RUN_TIMEOUT = 600


class CheckError(Exception):
    pass


# --------------------------------------------------------------------------
# Netlist
# --------------------------------------------------------------------------

VERILOG_TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=#])
  | (?P<other>.)
""", re.S | re.X)

DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1"}


def constant_bits(text):
    """Bits of a Verilog number, most significant first."""
    text = re.sub(r"\s+", "", text).replace("_", "")
    if "'" not in text:
        value = int(text)
        return [("const", c) for c in format(value, "032b")]
    size, rest = text.split("'", 1)
    rest = rest.lstrip("sS")
    base, digits = rest[0].lower(), rest[1:]
    width = int(size) if size else 32
    per_digit = {"b": 1, "o": 3, "h": 4}.get(base)
    if per_digit is None:
        bits = format(int(digits), "b")
    else:
        bits = ""
        for digit in digits.lower():
            if digit in "xz?":
                bits += (digit if digit != "?" else "z") * per_digit
            else:
                bits += format(int(digit, 16), "0{}b".format(per_digit))
    bits = bits[-width:].rjust(width, bits[0] if bits[0] in "xz" else "0")
    return [("const", c) for c in bits]


class Instance:
    __slots__ = ("cell", "name", "pins", "start", "end")

    def __init__(self, cell, name, start):
        self.cell = cell
        self.name = name
        self.pins = {}
        self.start = start
        self.end = start


class Netlist:
    """One flat module of cell instances, nets keyed by (name, bit)."""

    def __init__(self, path):
        self.path = Path(path)
        self.text = self.path.read_text()
        self.module = None
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.aliases = {}
        self.parse()

    # Tokens
    def tokens(self):
        for match in VERILOG_TOKEN.finditer(self.text):
            kind = match.lastgroup
            if kind in ("space", "comment", "attribute"):
                continue
            value = match.group()
            if kind == "other":
                self.fail_at(match.start(), f"unexpected character {value!r}")
            if kind == "escaped":
                kind, value = "name", value[1:]
            yield kind, value, match.start()
        yield "end", "", len(self.text)

    def fail_at(self, offset, message):
        line = self.text.count("\n", 0, offset) + 1
        raise CheckError(f"{self.path}:{line}: {message}")

    def parse(self):
        stream = self.tokens()
        self.current = next(stream)
        self.stream = stream
        modules = []
        while self.current[0] != "end":
            self.expect("module")
            modules.append(self.parse_module())
        if len(modules) != 1:
            raise CheckError(f"{self.path}: {len(modules)} modules, a flat netlist has one")
        if self.module != TOP:
            raise CheckError(f"{self.path}: module {self.module}, not {TOP}")

    def advance(self):
        token = self.current
        self.current = next(self.stream)
        return token

    def expect(self, value):
        kind, text, offset = self.advance()
        if text != value:
            self.fail_at(offset, f"expected {value!r}, found {text!r}")
        return offset

    def name(self):
        kind, text, offset = self.advance()
        if kind != "name":
            self.fail_at(offset, f"expected a name, found {text!r}")
        return text

    def integer(self):
        kind, text, offset = self.advance()
        if kind != "number" or not text.isdigit():
            self.fail_at(offset, f"expected an index, found {text!r}")
        return int(text)

    def parse_module(self):
        self.module = self.name()
        if self.current[1] == "(":
            self.advance()
            while self.current[1] != ")":
                self.name()
                if self.current[1] == ",":
                    self.advance()
            self.advance()
        self.expect(";")
        while True:
            kind, text, offset = self.current
            if text == "endmodule":
                self.advance()
                return self.module
            if kind == "end":
                self.fail_at(offset, "end of file inside a module")
            if text in DECLARATIONS:
                self.parse_declaration()
            elif text == "assign":
                self.parse_assign()
            elif kind == "name":
                self.parse_instance()
            else:
                self.fail_at(offset, f"unparsed statement at {text!r}")

    def parse_range(self):
        self.expect("[")
        msb = self.integer()
        lsb = msb
        if self.current[1] == ":":
            self.advance()
            lsb = self.integer()
        self.expect("]")
        return msb, lsb

    def parse_declaration(self):
        direction = self.advance()[1]
        span = None
        if self.current[1] == "[":
            span = self.parse_range()
        while True:
            name = self.name()
            if span is not None:
                self.ranges[name] = span
            if direction in ("input", "output", "inout"):
                self.ports[name] = direction
            if self.current[1] == ",":
                self.advance()
                continue
            self.expect(";")
            return

    def bits_of(self, name, span):
        msb, lsb = span
        step = -1 if msb >= lsb else 1
        return [(name, index) for index in range(msb, lsb + step, step)]

    def parse_expression(self):
        kind, text, offset = self.current
        if text == "{":
            self.advance()
            bits = []
            while True:
                bits += self.parse_expression()
                if self.current[1] == ",":
                    self.advance()
                    continue
                self.expect("}")
                return bits
        if kind == "number":
            self.advance()
            return constant_bits(text)
        name = self.name()
        if self.current[1] == "[":
            return self.bits_of(name, self.parse_range())
        if name in self.ranges:
            return self.bits_of(name, self.ranges[name])
        return [(name, None)]

    def parse_assign(self):
        self.advance()
        while True:
            offset = self.current[2]
            left = self.parse_expression()
            self.expect("=")
            right = self.parse_expression()
            if len(left) != len(right):
                self.fail_at(offset, "assignment of unequal widths")
            for target, source in zip(left, right):
                if target[0] == "const":
                    self.fail_at(offset, "assignment to a constant")
                self.aliases[target] = source
            if self.current[1] == ",":
                self.advance()
                continue
            self.expect(";")
            return

    def parse_instance(self):
        _, cell, start = self.advance()
        if self.current[1] == "#":
            self.fail_at(self.current[2], f"parameters on an instance of {cell}")
        instance = Instance(cell, self.name(), start)
        if self.current[1] == "[":
            self.fail_at(self.current[2], f"instance array {instance.name}")
        self.expect("(")
        while self.current[1] != ")":
            if self.current[1] != ".":
                self.fail_at(self.current[2], f"connection by position on {instance.name}")
            self.advance()
            pin = self.name()
            self.expect("(")
            bits = [] if self.current[1] == ")" else self.parse_expression()
            self.expect(")")
            instance.pins[pin] = bits
            if self.current[1] == ",":
                self.advance()
        self.advance()
        instance.end = self.expect(";") + 1
        self.instances.append(instance)

    # Connectivity
    def resolve(self, bit):
        seen = 0
        while bit in self.aliases:
            bit = self.aliases[bit]
            seen += 1
            if seen > len(self.aliases):
                raise CheckError(f"{self.path}: assignments form a loop at {format_bit(bit)}")
        return bit

    def port_bits(self, name):
        if name in self.ranges:
            return self.bits_of(name, self.ranges[name])
        return [(name, None)]


def format_bit(bit):
    name, index = bit
    if name == "const":
        return f"1'b{index}"
    return name if index is None else f"{name}[{index}]"


# --------------------------------------------------------------------------
# Liberty
# --------------------------------------------------------------------------

LIBERTY_TOKEN = re.compile(r"""
    (?P<space>\s+|\\\n)
  | (?P<comment>/\*.*?\*/|//[^\n]*)
  | (?P<string>"(?:[^"\\]|\\.)*")
  | (?P<symbol>[(){}:;,])
  | (?P<word>[^\s(){}:;,"]+)
""", re.S | re.X)


class Group:
    __slots__ = ("kind", "args", "attributes", "groups")

    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty_group(text):
    """Tree of one Liberty group, as text starting at its keyword."""
    tokens = []
    for match in LIBERTY_TOKEN.finditer(text):
        if match.lastgroup in ("space", "comment"):
            continue
        value = match.group()
        if match.lastgroup == "string":
            value = value[1:-1]
        tokens.append(value)
    position = 0
    stack = []
    root = None
    while position < len(tokens):
        word = tokens[position]
        if word == "}":
            finished = stack.pop()
            position += 1
            if not stack:
                root = finished
                break
            continue
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if following == ":":
            # A simple attribute holds one value, and its semicolon may be
            # left out at the end of the line.
            value = tokens[position + 2]
            if value in "(){}:;,":
                raise CheckError(f"Liberty attribute {word} has no value")
            stack[-1].attributes[word] = value
            position += 3
            if position < len(tokens) and tokens[position] == ";":
                position += 1
        elif following == "(":
            end = tokens.index(")", position)
            args = [value for value in tokens[position + 2:end] if value != ","]
            if end + 1 < len(tokens) and tokens[end + 1] == "{":
                group = Group(word, args)
                if stack:
                    stack[-1].groups.append(group)
                stack.append(group)
                position = end + 2
            else:
                position = end + 1
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
        else:
            raise CheckError(f"Liberty statement not understood near {word!r}")
    if root is None:
        raise CheckError("Liberty group not closed")
    return root


def group_text(text, start):
    depth = 0
    position = text.index("{", start)
    in_string = False
    while position < len(text):
        character = text[position]
        if in_string:
            if character == "\\":
                position += 1
            elif character == '"':
                in_string = False
        elif character == '"':
            in_string = True
        elif text.startswith("/*", position):
            position = text.index("*/", position) + 1
        elif character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
            if depth == 0:
                return text[start:position + 1]
        position += 1
    raise CheckError("Liberty cell not closed")


FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'*&+|^()])")


def compile_function(text):
    """Liberty function as a Python function of a dict of pin values."""
    text = text.strip()
    tokens = []
    position = 0
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if match is None:
            raise CheckError(f"function {text!r} not understood")
        token = match.group(1)
        # Operands side by side are a product
        if tokens and token not in {"*", "&", "+", "|", "^", ")", "'"} \
                and tokens[-1] not in {"!", "*", "&", "+", "|", "^", "("}:
            tokens.append("*")
        tokens.append(token)
        position = match.end()
    index = 0

    def peek():
        return tokens[index] if index < len(tokens) else None

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def either():
        terms = [exclusive()]
        while peek() in ("+", "|"):
            take()
            terms.append(exclusive())
        return lambda values: int(any(term(values) for term in terms))

    def exclusive():
        terms = [product()]
        while peek() == "^":
            take()
            terms.append(product())
        return lambda values: sum(term(values) for term in terms) & 1

    def product():
        terms = [unary()]
        while peek() in ("*", "&"):
            take()
            terms.append(unary())
        return lambda values: int(all(term(values) for term in terms))

    def unary():
        if peek() == "!":
            take()
            inner = unary()
            return lambda values: 1 - inner(values)
        term = primary()
        while peek() == "'":
            take()
            term = (lambda inner: lambda values: 1 - inner(values))(term)
        return term

    def primary():
        token = take() if peek() is not None else None
        if token == "(":
            inner = either()
            if take() != ")":
                raise CheckError(f"function {text!r} not understood")
            return inner
        if token in ("0", "1"):
            return lambda values, constant=int(token): constant
        if token is None or not (token[0].isalpha() or token[0] == "_"):
            raise CheckError(f"function {text!r} not understood")
        return lambda values, name=token: values[name]

    function = either()
    if index != len(tokens):
        raise CheckError(f"function {text!r} not understood")
    return function


class Cell:
    """Pins and function of one library cell, as far as the check needs."""

    def __init__(self, group):
        self.name = group.args[0]
        self.inputs = set()
        self.outputs = {}
        self.supplies = {pin.args[0] for pin in group.children("pg_pin")}
        self.sequential = [g.kind for g in group.groups if g.kind in ("ff", "latch", "statetable")]
        self.unmodelled = []
        for port in group.children("bus") + group.children("pin"):
            direction = port.attributes.get("direction")
            if direction is None:
                for pin in port.children("pin"):
                    direction = direction or pin.attributes.get("direction")
            name = port.args[0]
            if direction == "output":
                self.outputs[name] = port.attributes.get("function")
                if "three_state" in port.attributes:
                    self.unmodelled.append(f"{name} is three-state")
            elif direction in ("input", "inout"):
                self.inputs.add(name)
        if "statetable" in self.sequential:
            self.unmodelled.append("statetable")
        if not self.name.startswith("RM_IHPSG13"):
            for name, function in self.outputs.items():
                if function is None:
                    self.unmodelled.append(f"{name} has no function")

        # Scan flop with Q (state) or Q_N (inverted state)
        self.scan_outputs = {}
        flops = group.children("ff")
        if "SCD" in self.inputs and flops:
            state = flops[0].args
            for name, function in self.outputs.items():
                function = (function or "").replace(" ", "")
                if function == state[0]:
                    self.scan_outputs[name] = 0
                elif len(state) > 1 and function == state[1]:
                    self.scan_outputs[name] = 1

        # Gates that the chain can pass: one output and no state
        self.output = None
        self.function = None
        if len(self.outputs) == 1 and not self.sequential and not self.unmodelled:
            output, text = next(iter(self.outputs.items()))
            if text is not None:
                self.output = output
                self.function = compile_function(text)

    def passes(self, pin, values):
        """Polarity from pin to the output with the other inputs at values."""
        if self.function is None or pin not in self.inputs:
            return None
        others = sorted(self.inputs - {pin})
        if any(values.get(other) is None for other in others):
            return None
        settings = {other: values[other] for other in others}
        low = self.function({**settings, pin: 0})
        high = self.function({**settings, pin: 1})
        if low == high:
            return None
        return low

    @property
    def is_scan_flop(self):
        return bool(self.scan_outputs)


def read_cells(names, pdk_root):
    """Cells of the kit Liberty that the netlist uses."""
    cells = {}
    libraries = {}
    for name in sorted(names):
        if name.startswith("RM_IHPSG13"):
            path = Path(pdk_root) / SRAM_LIBERTY.format(name)
        else:
            path = Path(pdk_root) / STDCELL_LIBERTY
        if not path.exists():
            raise CheckError(f"no Liberty for {name} ({path})")
        if path not in libraries:
            libraries[path] = path.read_text()
        text = libraries[path]
        match = re.search(r"\bcell\s*\(\s*\"?" + re.escape(name) + r"\"?\s*\)\s*\{", text)
        if match is None:
            raise CheckError(f"cell {name} is not in {path}")
        cells[name] = Cell(parse_liberty_group(group_text(text, match.start())))
    return cells


# --------------------------------------------------------------------------
# Connectivity
# --------------------------------------------------------------------------

class Design:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.drivers = {}
        self.loads = {}
        self.scan_flops = []
        self.spare_flops = []
        self.statics = {}
        problems = []

        for port, direction in netlist.ports.items():
            for bit in netlist.port_bits(port):
                net = netlist.resolve(bit)
                if direction == "input":
                    self.drivers.setdefault(net, []).append(("port", format_bit(bit)))
                else:
                    self.loads.setdefault(net, []).append(("port", format_bit(bit)))

        for instance in netlist.instances:
            cell = cells[instance.cell]
            if cell.is_scan_flop and SPARE_REGISTER.match(instance.name):
                self.spare_flops.append(instance)
            elif cell.is_scan_flop:
                self.scan_flops.append(instance)
            for pin, bits in instance.pins.items():
                if pin in cell.supplies:
                    continue
                if pin in cell.outputs:
                    table = self.drivers
                elif pin in cell.inputs:
                    table = self.loads
                else:
                    problems.append(f"{instance.name}: {instance.cell} has no pin {pin}")
                    continue
                for bit in bits:
                    net = netlist.resolve(bit)
                    if net[0] != "const":
                        table.setdefault(net, []).append((instance, pin))

        for net, drivers in self.drivers.items():
            if len(drivers) > 1:
                names = " and ".join(f"{name.name}/{pin}" if name != "port" else pin
                                     for name, pin in drivers)
                problems.append(f"net {format_bit(net)} is driven by {names}")
        if problems:
            shown = "; ".join(problems[:5])
            raise CheckError(f"{len(problems)} connection errors, for example {shown}")

    def static_value(self, net, depth=0):
        """Value of a net that holds still while the chains shift."""
        if net[0] == "const":
            return int(net[1]) if net[1] in "01" else None
        if net in self.statics:
            return self.statics[net]
        if depth > STATIC_DEPTH:
            return None
        value = None
        drivers = self.drivers.get(net, [])
        if len(drivers) == 1:
            driver, pin = drivers[0]
            if driver == "port":
                value = SHIFT_INPUTS.get(pin)
            else:
                cell = self.cells[driver.cell]
                if cell.function is not None and pin == cell.output:
                    values = {name: self.static_value(self.net_of(driver, name) or ("const", "x"),
                                                      depth + 1)
                              for name in cell.inputs}
                    if all(item is not None for item in values.values()):
                        value = cell.function(values)
        self.statics[net] = value
        return value

    def net_of(self, instance, pin):
        bits = instance.pins.get(pin) or []
        if len(bits) != 1:
            return None
        return self.netlist.resolve(bits[0])

    def successors(self, net, parity):
        """Scan inputs and scan outputs that a net reaches in shift mode."""
        found = []
        pending = [(net, parity)]
        seen = set()
        while pending:
            current, polarity = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for load, pin in self.loads.get(current, []):
                if load == "port":
                    if pin.startswith(SCAN_OUT + "["):
                        found.append(("port", pin, polarity))
                    continue
                cell = self.cells[load.cell]
                if cell.is_scan_flop and pin == "SCD":
                    found.append(("flop", load, polarity))
                    continue
                if cell.function is None:
                    continue
                values = {name: self.static_value(self.net_of(load, name) or ("const", "x"))
                          for name in cell.inputs if name != pin}
                inverted = cell.passes(pin, values)
                output = self.net_of(load, cell.output)
                if inverted is not None and output is not None:
                    pending.append((output, polarity ^ inverted))
        return found


class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = []
        self.parity = 0
        self.error = None
        self.result = None

    @property
    def length(self):
        return len(self.flops)


def describe(item):
    kind, target, _ = item
    return target if kind == "port" else f"{target.name}/SCD"


def trace_chain(design, index):
    chain = Chain(index)
    net = design.netlist.resolve((SCAN_IN, index))
    sources = [(net, 0, f"{SCAN_IN}[{index}]")]
    visited = set()
    expected_end = f"{SCAN_OUT}[{index}]"
    while True:
        found = []
        for net, parity, _ in sources:
            found += design.successors(net, parity)
        flops = [item for item in found if item[0] == "flop"]
        ports = [item for item in found if item[0] == "port"]
        where = sources[0][2]
        if not flops and len(ports) == 1 and ports[0][1] == expected_end:
            chain.parity = ports[0][2]
            return chain
        if len(flops) == 1 and not ports:
            kind, flop, parity = flops[0]
            if flop.name in visited:
                chain.error = f"loop back to {flop.name} after {chain.length} flops"
                return chain
            visited.add(flop.name)
            chain.flops.append((flop, parity))
            cell = design.cells[flop.cell]
            sources = []
            for pin, inverted in cell.scan_outputs.items():
                output = design.net_of(flop, pin)
                if output is not None:
                    sources.append((output, parity ^ inverted, f"{flop.name}/{pin}"))
            if not sources:
                chain.error = f"{flop.name} has no output connected"
                return chain
            continue
        if not found:
            chain.error = f"{where} reaches neither a scan input nor {expected_end} " \
                          f"after {chain.length} flops"
        else:
            targets = ", ".join(describe(item) for item in found[:4])
            chain.error = f"{where} reaches {len(flops)} scan inputs and {len(ports)} ports " \
                          f"({targets}) after {chain.length} flops"
        return chain


def trace_chains(design):
    chains = [trace_chain(design, index) for index in range(CHAINS)]

    owner = {}
    for chain in chains:
        for flop, _ in chain.flops:
            owner.setdefault(flop.name, []).append(chain.index)
    for chain in chains:
        shared = [flop.name for flop, _ in chain.flops if len(owner[flop.name]) > 1]
        if shared and chain.error is None:
            chain.error = f"{len(shared)} flops also in another chain, for example {shared[0]}"

    outside = [flop.name for flop in design.scan_flops if flop.name not in owner]
    return chains, outside


# --------------------------------------------------------------------------
# Simulation models
# --------------------------------------------------------------------------

def run(command, log, timeout):
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} timed out after {timeout} s, see {log}")
        except FileNotFoundError:
            raise CheckError(f"{command[0]} is not installed")
    if result.returncode != 0:
        tail = Path(log).read_text().strip().splitlines()[-5:]
        raise CheckError(f"{command[0]} failed ({result.returncode}), see {log}: " + " | ".join(tail))


def module_names(path):
    return re.findall(r"^\s*module\s+\\?([A-Za-z0-9_$]+)", Path(path).read_text(), re.M)


def write_cell_models(cells, pdk_root, work):
    """Verilog of the standard cells from Liberty, apart from the written ones."""
    written = set(module_names(WRITTEN_MODELS))
    standard = sorted(name for name in cells if not name.startswith("RM_IHPSG13"))
    missing = [f"{name} ({', '.join(cells[name].unmodelled)})" for name in standard
               if cells[name].unmodelled and name not in written]
    if missing:
        raise CheckError("no simulation model for " + "; ".join(missing))

    generated = work / "liberty_cells.v"
    liberty = Path(pdk_root) / STDCELL_LIBERTY
    run(["yosys", "-q", "-p",
         f"read_liberty -ignore_miss_func -ignore_miss_data_latch {liberty}; "
         f"write_verilog -noattr {generated}"],
        work / "yosys.log", 300)

    wanted = set(standard) - written
    blocks = re.finditer(r"^module\s+(\S+?)\s*\(.*?^endmodule\s*$", generated.read_text(), re.M | re.S)
    kept = [block.group() for block in blocks if block.group(1) in wanted]
    found = {re.match(r"module\s+(\S+?)\s*\(", block).group(1) for block in kept}
    if found != wanted:
        raise CheckError("Yosys wrote no model for " + ", ".join(sorted(wanted - found)))
    models = work / "cell_models.v"
    models.write_text("\n".join(kept) + "\n")

    sources = [models, WRITTEN_MODELS]
    verilog = Path(pdk_root) / SRAM_VERILOG
    macros = sorted(name for name in cells if name.startswith("RM_IHPSG13"))
    needed = set()
    for macro in macros:
        path = verilog / f"{macro}.v"
        if not path.exists():
            raise CheckError(f"no Verilog model of {macro}")
        sources.append(path)
        needed |= set(re.findall(r"^\s*(SRAM_\w+)\s*#", path.read_text(), re.M))
    for name in sorted(needed):
        providers = [path for path in sorted(verilog.glob("*core_behavioral*.v"))
                     if name in module_names(path)]
        if not providers:
            raise CheckError(f"no Verilog model of {name}")
        if providers[0] not in sources:
            sources.append(providers[0])
    return sources


# --------------------------------------------------------------------------
# Shift simulation
# --------------------------------------------------------------------------

def build_simulation(simulator, netlist_path, sources, work, jobs):
    files = [str(path) for path in sources] + [str(Path(netlist_path).resolve()), str(TESTBENCH)]
    if simulator == "icarus":
        image = work / "zsp_scan_tb.vvp"
        run(["iverilog", "-g2012", "-s", "zsp_scan_tb", "-o", str(image)] + files,
            work / "iverilog.log", BUILD_TIMEOUT)
        return ["vvp", "-n", str(image)]

    objects = work / "obj"
    if objects.exists():
        shutil.rmtree(objects)

    # The model runs for a second, so its C++ is compiled without
    # optimization, which halves the build time.
    command = ["verilator", "--binary", "--timing", "-j", str(jobs),
               "--top-module", "zsp_scan_tb", "--Mdir", str(objects), "-o", "zsp_scan_tb",
               "--x-assign", "unique", "--x-initial", "unique",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT",
               "-Wno-COMBDLY", "-Wno-LATCH", "-Wno-TIMESCALEMOD",
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"]
    run(command + files, work / "verilator.log", BUILD_TIMEOUT)
    return [str(objects / "zsp_scan_tb")]


def run_simulation(simulator, program, chains, work, seed):
    longest = max(chain.length for chain in chains)
    cycles = 2 * longest + MARGIN
    generator = random.Random(seed)
    pattern = [generator.getrandbits(CHAINS) for _ in range(cycles)]
    pattern_file = work / "pattern.hex"
    pattern_file.write_text("".join(f"{word:02x}\n" for word in pattern))
    trace_file = work / "scan_out.txt"
    if trace_file.exists():
        trace_file.unlink()

    command = program + [f"+pattern={pattern_file}", f"+trace={trace_file}", f"+cycles={cycles}"]
    if simulator == "verilator":
        command += [f"+verilator+seed+{seed}", "+verilator+rand+reset+2"]
    log = work / "simulation.log"
    run(command, log, RUN_TIMEOUT)
    if f"zsp_scan_tb: {cycles} shift cycles" not in log.read_text():
        raise CheckError(f"the simulation did not finish, see {log}")
    lines = trace_file.read_text().split() if trace_file.exists() else []
    if len(lines) != cycles or any(len(line) != CHAINS for line in lines):
        raise CheckError(f"{trace_file} holds {len(lines)} samples, not {cycles} of {CHAINS} bits")
    return pattern, lines


def delay_of(sent, seen):
    """Delay and polarity at which a received stream follows the sent one."""
    for delay in range(len(sent) - MARGIN):
        for polarity in (0, 1):
            if all(seen[t] == str(sent[t - delay] ^ polarity) for t in range(delay, len(seen))):
                return delay, polarity
    return None


def compare(chain, pattern, lines):
    sent = [(word >> chain.index) & 1 for word in pattern]
    seen = [line[CHAINS - 1 - chain.index] for line in lines]
    unknown = [t for t in range(chain.length, len(seen)) if seen[t] not in "01"]
    if unknown:
        return f"{len(unknown)} unknown bits, first at shift cycle {unknown[0]}"
    wrong = [t for t in range(chain.length, len(seen))
             if seen[t] != str(sent[t - chain.length] ^ chain.parity)]
    if not wrong:
        return None
    message = f"{len(wrong)} of {len(seen) - chain.length} bits wrong, first at shift cycle {wrong[0]}"
    found = delay_of(sent, seen)
    if found is not None:
        delay, polarity = found
        message += f", it shifts with a delay of {delay} cycles"
        if polarity != chain.parity:
            message += " and inverted"
    return message


# --------------------------------------------------------------------------
# Main
# --------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Trace and shift every scan chain of a netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", "/opt/pdk"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=3)
    # Icarus by default, because a two-state model cannot show an unknown
    # bit on scan_out. Verilator takes about half the time.
    parser.add_argument("--simulator", choices=["icarus", "verilator"], default="icarus")
    arguments = parser.parse_args()

    started = time.monotonic()
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)

    try:
        netlist = Netlist(arguments.netlist)
        cells = read_cells({instance.cell for instance in netlist.instances}, arguments.pdk_root)
        for port in (SCAN_IN, SCAN_OUT):
            if netlist.ranges.get(port) != (CHAINS - 1, 0):
                raise CheckError(f"port {port} is not [{CHAINS - 1}:0]")
        design = Design(netlist, cells)
    except (CheckError, OSError) as error:
        print(f"FAIL netlist: {error}")
        for index in range(CHAINS):
            print(f"FAIL chain {index}: not traced")
        print(f"scan-sim: FAIL, 0 of {CHAINS} chains shift, the netlist could not be read")
        return 1
    print(f"scan-sim: {arguments.netlist}: {len(netlist.instances)} instances, "
          f"{len(design.scan_flops)} scan flops, {len(design.spare_flops)} spare registers left out")

    # Trace
    chains, outside = trace_chains(design)
    for chain in chains:
        if chain.error is not None:
            ends = "trace stopped"
        elif chain.flops:
            ends = f"{chain.flops[0][0].name} to {chain.flops[-1][0].name}"
        else:
            ends = "no flops"
        print(f"chain {chain.index}  {chain.length:5d} flops  {ends}")
    traced = sum(chain.length for chain in chains if chain.error is None)
    print(f"scan-sim: {traced} of {len(design.scan_flops)} scan flops in traced chains, "
          f"{len(outside)} not reached")
    if outside:
        print(f"FAIL coverage: {len(outside)} scan flops not reached from any scan_in, "
              f"for example {', '.join(outside[:3])}")

    # Simulation
    simulated = [chain for chain in chains if chain.error is None and chain.length > 0]
    failure = None
    if simulated:
        try:
            building = time.monotonic()
            sources = write_cell_models(cells, arguments.pdk_root, work)
            program = build_simulation(arguments.simulator, arguments.netlist, sources, work,
                                       arguments.jobs)
            built = time.monotonic()
            print(f"scan-sim: {arguments.simulator} model built in {built - building:.0f} s")
            pattern, lines = run_simulation(arguments.simulator, program, simulated, work,
                                            arguments.seed)
            print(f"scan-sim: {len(pattern)} shift cycles in {time.monotonic() - built:.0f} s")
            for chain in simulated:
                chain.result = compare(chain, pattern, lines)
        except (CheckError, OSError) as error:
            failure = str(error)
            print(f"FAIL simulation: {failure}")

    # Results
    passed = 0
    for chain in chains:
        if chain.error is not None:
            print(f"FAIL chain {chain.index}: trace: {chain.error}")
        elif chain.length == 0:
            print(f"FAIL chain {chain.index}: no flops")
        elif failure is not None:
            print(f"FAIL chain {chain.index}: not simulated")
        elif chain.result is not None:
            print(f"FAIL chain {chain.index}: {chain.length} flops, {chain.result}")
        else:
            compared = len(lines) - chain.length
            inverted = ", inverted" if chain.parity else ""
            print(f"PASS chain {chain.index}: {chain.length} flops{inverted}, {compared} bits compared")
            passed += 1

    elapsed = time.monotonic() - started
    ok = passed == CHAINS and not outside and failure is None
    print(f"scan-sim: {'PASS' if ok else 'FAIL'}, {passed} of {CHAINS} chains shift, "
          f"{len(outside)} scan flops not reached, {elapsed:.0f} s")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
