#!/usr/bin/env python3
# ==========================================================================
# views_liberty.py  Liberty view of zsp from its port timing
# ==========================================================================

import argparse
import re
import sys

EDGES = {"^": "rising", "v": "falling"}
SUPPLIES = {"VDD": "primary_power", "VSS": "primary_ground"}


class ViewError(Exception):
    pass


# --------------------------------------------------------------------------
# Liberty reading and writing
# --------------------------------------------------------------------------

class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.items = []

    def groups(self, kind=None):
        return [item for tag, item in self.items if tag == "group" and (kind is None or item.kind == kind)]

    def attribute(self, name):
        for tag, item in self.items:
            if tag == "simple" and item[0] == name:
                return item[1]
        return None

    def add(self, name, value):
        self.items.append(("simple", (name, value)))

    def add_complex(self, name, args):
        self.items.append(("complex", (name, args)))

    def add_group(self, group):
        self.items.append(("group", group))
        return group


TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"]+))', re.S)


def tokens(text):
    position = 0
    found = []
    while True:
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            break
        position = match.end()
        if match.group(1):
            continue
        found.append(match.group(2) or match.group(3) or match.group(4))
    if text[position:].strip():
        raise ViewError(f"cannot read Liberty text near {text[position:position + 40]!r}")
    return found


def parse(text):
    words = tokens(text)
    root = Group("root", [])
    stack = [root]
    index = 0
    while index < len(words):
        word = words[index]
        if word == "}":
            stack.pop()
            index += 1
            continue
        name = word
        index += 1
        if words[index] == ":":
            value = words[index + 1]
            index += 2
            # The timer writes the cell area without its semicolon.
            if index < len(words) and words[index] == ";":
                index += 1
            stack[-1].add(name, value)
            continue
        if words[index] != "(":
            raise ViewError(f"unexpected {words[index]!r} after {name}")
        close = words.index(")", index)
        args = [word for word in words[index + 1:close] if word != ","]
        index = close + 1
        if index < len(words) and words[index] == "{":
            stack.append(stack[-1].add_group(Group(name, args)))
            index += 1
        else:
            stack[-1].add_complex(name, args)
            if index < len(words) and words[index] == ";":
                index += 1
    return root


def write(group, output, depth=0):
    indent = "  " * depth
    output.write(f"{indent}{group.kind} ({', '.join(group.args)}) {{\n")
    for tag, item in group.items:
        if tag == "simple":
            output.write(f"{indent}  {item[0]} : {item[1]};\n")
        elif tag == "complex":
            output.write(f"{indent}  {item[0]} ({', '.join(item[1])});\n")
        else:
            write(item, output, depth + 1)
    output.write(f"{indent}}}\n")


def unquote(word):
    return word[1:-1] if word.startswith('"') else word


def quote(text):
    return f'"{text}"'


def numbers(word):
    return [float(value) for value in unquote(word).split(",")]


def number_list(values):
    return quote(", ".join(f"{value:.5f}" for value in values))


# --------------------------------------------------------------------------
# Inputs
# --------------------------------------------------------------------------

def read_figures(path):
    """Port figures of one mode, from views_timing.tcl."""
    figures = {"input": {}, "output": {}, "nominal": {}, "tree": {}}
    with open(path) as source:
        for line in source:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "meta":
                figures["clock"] = fields[3]
            elif fields[0] == "input":
                port, clock, role, edge, transition, value = fields[1:7]
                figures["input"].setdefault(port, {})[(clock, role, edge, transition)] = float(value)
            elif fields[0] == "output":
                port, clock, side, edge, transition, value = fields[1:7]
                load = float(fields[9])
                figures["output"].setdefault(port, {})[(clock, side, transition)] = (float(value), load)
            elif fields[0] == "nominal":
                port, clock, transition, value = fields[1:5]
                figures["nominal"].setdefault(port, {})[(clock, transition)] = float(value)
            elif fields[0] == "tree":
                figures["tree"][(fields[1], fields[2])] = float(fields[3])
    if "clock" not in figures:
        raise ViewError(f"{path} has no meta line")
    return figures


def skeleton_cell(path):
    with open(path) as source:
        root = parse(source.read())
    libraries = root.groups("library")
    if len(libraries) != 1:
        raise ViewError(f"{path} holds {len(libraries)} libraries")
    cells = libraries[0].groups("cell")
    if len(cells) != 1:
        raise ViewError(f"{path} holds {len(cells)} cells")
    return libraries[0], cells[0]


def pins_of(cell):
    """Every pin of the cell by name, buses opened."""
    found = {}
    for group in cell.groups():
        if group.kind == "pin":
            found[unquote(group.args[0])] = group
        elif group.kind == "bus":
            for pin in group.groups("pin"):
                found[unquote(pin.args[0])] = pin
    return found


def output_tables(pin, clock):
    """Tables of the timer's clock-to-output arc of a pin from a clock."""
    for timing in pin.groups("timing"):
        if unquote(timing.attribute("related_pin") or "") == clock and timing.attribute("timing_type") == "rising_edge":
            tables = {}
            for table in timing.groups():
                index = [item for tag, item in table.items if tag == "complex" and item[0] == "index_1"]
                values = [item for tag, item in table.items if tag == "complex" and item[0] == "values"]
                if len(index) != 1 or len(values) != 1:
                    raise ViewError(f"table {table.kind} of {pin.args[0]} is not one-dimensional")
                tables[table.kind] = (numbers(index[0][1][0]), numbers(values[0][1][0]))
            return tables
    return None


def interpolate(points, values, load):
    for low in range(len(points) - 1):
        if points[low] <= load <= points[low + 1] or low == len(points) - 2:
            share = (load - points[low]) / (points[low + 1] - points[low])
            return values[low] + share * (values[low + 1] - values[low])
    return values[0]


# --------------------------------------------------------------------------
# Timing groups
# --------------------------------------------------------------------------

def constraint_groups(arcs):
    """Setup, hold, recovery and removal groups of an input, one per clock and check."""
    groups = []
    for clock, role, edge in sorted({key[:3] for key in arcs}):
        timing = Group("timing", [])
        timing.add("related_pin", quote(clock))
        timing.add("timing_type", f"{role}_{EDGES[edge]}")
        for transition in ("rise", "fall"):
            if (clock, role, edge, transition) in arcs:
                table = timing.add_group(Group(f"{transition}_constraint", ["scalar"]))
                table.add_complex("values", [quote(f"{arcs[(clock, role, edge, transition)]:.5f}")])
        groups.append(timing)
    return groups


def fitted_delay(nominal, arrivals, derates):
    """The one delay of an arc that the chip times early and late.

    A Liberty arc holds one delay, which the chip derates early and late.
    The block's latest and earliest arrivals at the port do not keep the
    derates' ratio exactly (run clk-2-eco2: up to 9 ps apart at the slow
    corner on scan_out), so the delay is the one whose derated values come
    equally near both: (latest + earliest) / (late + early derate). Without
    an earliest arrival the nominal delay stands."""
    if arrivals.get("max") is None or arrivals.get("min") is None:
        return nominal
    return (arrivals["max"] + arrivals["min"]) / (derates["late"] + derates["early"])


def output_groups(name, nominal, loads, skeletons, templates, derates):
    """One clock-to-output group per clock, at the fitted delay.

    Each keeps the load points, slews and output pin capacitance of the
    timer's own model, whose tables count the pin capacitance into the
    load, and the shape of its delay over load. The delays are moved so
    that they give the fitted delay (fitted_delay) at the load that the
    block was timed with."""
    groups = []
    for clock in sorted({key[0] for key in nominal}):
        pin = skeletons[clock]
        tables = output_tables(pin, clock)
        if tables is None:
            raise ViewError(f"the timer's model has no arc from {clock} to {name}")
        timing = Group("timing", [])
        timing.add("related_pin", quote(clock))
        timing.add("timing_type", "rising_edge")
        for transition in ("rise", "fall"):
            if (clock, transition) not in nominal:
                continue
            load = loads[(clock, "max", transition)][1] + float(pin.attribute("capacitance"))
            points, values = tables[f"cell_{transition}"]
            arrivals = {side: loads[(clock, side, transition)][0] if (clock, side, transition) in loads else None
                        for side in ("max", "min")}
            delay = fitted_delay(nominal[(clock, transition)], arrivals, derates)
            shift = delay - interpolate(points, values, load)
            for kind, shown in ((f"cell_{transition}", [value + shift for value in values]),
                                (f"{transition}_transition", tables[f"{transition}_transition"][1])):
                table = timing.add_group(Group(kind, [templates[tuple(points)]]))
                table.add_complex("index_1", [number_list(points)])
                table.add_complex("values", [number_list(shown)])
        groups.append(timing)
    return groups


def tree_groups(clock, tree):
    groups = []
    for side in ("min", "max"):
        if (clock, side) not in tree:
            raise ViewError(f"no clock tree figure of {clock}")
        timing = Group("timing", [])
        timing.add("timing_sense", "positive_unate")
        timing.add("timing_type", f"{side}_clock_tree_path")
        table = timing.add_group(Group("cell_rise", ["scalar"]))
        table.add_complex("values", [quote(f"{tree[(clock, side)]:.5f}")])
        groups.append(timing)
    return groups


# --------------------------------------------------------------------------
# Library
# --------------------------------------------------------------------------

def die_area(lef):
    with open(lef) as source:
        match = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", source.read(), flags=re.M)
    if not match:
        raise ViewError(f"{lef} gives no SIZE")
    return float(match.group(1)) * float(match.group(2))


def read_derates(paths):
    """The early and late derates of the constraints, one pair for all."""
    found = {}
    for path in paths:
        with open(path) as source:
            for match in re.finditer(r"^\s*set_timing_derate\s+-(early|late)\s+-(cell_delay|net_delay)\s+([\d.]+)\s*$",
                                     source.read(), flags=re.M):
                found.setdefault(match.group(1), set()).add(float(match.group(3)))
    if set(found) != {"early", "late"} or any(len(values) != 1 for values in found.values()):
        raise ViewError(f"the constraints {' '.join(paths)} give no single early and late derate: {found}")
    return {side: values.pop() for side, values in found.items()}


def build(arguments):
    arguments.derates = read_derates(arguments.constraints)
    modes = [read_figures(path) for path in arguments.figures]
    skeletons = [skeleton_cell(path) for path in arguments.skeletons]
    library, cell = skeletons[0]
    skeleton_pins = {mode["clock"]: pins_of(skeleton[1]) for mode, skeleton in zip(modes, skeletons)}

    inputs, outputs, nominal, tree = {}, {}, {}, {}
    for mode in modes:
        for port, arcs in mode["input"].items():
            inputs.setdefault(port, {}).update(arcs)
        for port, arcs in mode["output"].items():
            outputs.setdefault(port, {}).update(arcs)
        for port, arcs in mode["nominal"].items():
            nominal.setdefault(port, {}).update(arcs)
        tree.update(mode["tree"])

    # Load points of every output table, one template each
    templates = {}
    for clock, pins in skeleton_pins.items():
        for name in outputs:
            tables = output_tables(pins[name], clock) if name in pins else None
            for points, _ in (tables or {}).values():
                templates.setdefault(tuple(points), f"load_{len(templates) + 1}")

    voltage = float(library.attribute("nom_voltage"))
    temperature = float(library.attribute("nom_temperature"))
    comment = (f"Timing model of zsp at {voltage:g} V and {temperature:g} C, from the routed and extracted "
               "block with its OCV in the constraints, written by make views")
    result = Group("library", [f"zsp_{arguments.corner}"])
    for tag, item in library.items:
        if tag == "simple" and item[0] == "comment":
            result.add("comment", quote(comment))
        elif tag in ("simple", "complex"):
            result.items.append((tag, item))
        elif item.kind == "lu_table_template":
            continue
        elif item.kind == "cell":
            for name, supply in (("VDD", voltage), ("VSS", 0.0)):
                result.add_complex("voltage_map", [name, f"{supply:.2f}"])
            for points, template in templates.items():
                group = result.add_group(Group("lu_table_template", [template]))
                group.add("variable_1", "total_output_net_capacitance")
                group.add_complex("index_1", [number_list(points)])
            result.add_group(zsp_cell(item, inputs, outputs, nominal, tree, skeleton_pins, templates, arguments))
        else:
            result.add_group(item)
    return result


def zsp_cell(cell, inputs, outputs, nominal, tree, skeleton_pins, templates, arguments):
    result = Group("cell", [quote("zsp")])
    result.add("area", f"{die_area(arguments.lef):.3f}")
    result.add("is_macro_cell", "true")
    result.add("dont_touch", "true")
    result.add("dont_use", "true")
    for name, kind in SUPPLIES.items():
        supply = result.add_group(Group("pg_pin", [quote(name)]))
        supply.add("voltage_name", quote(name))
        supply.add("pg_type", kind)

    def pin_group(pin):
        name = unquote(pin.args[0])
        group = Group("pin", [quote(name)])
        group.add("direction", pin.attribute("direction"))
        group.add("capacitance", pin.attribute("capacitance"))
        timings = []
        if name in skeleton_pins:
            group.add("clock", "true")
            timings += tree_groups(name, tree)
        if name in inputs:
            timings += constraint_groups(inputs[name])
        if name in nominal:
            pins = {clock: skeleton_pins[clock][name] for clock in skeleton_pins}
            timings += output_groups(name, nominal[name], outputs[name], pins, templates, arguments.derates)
        for timing in timings:
            group.add_group(timing)
        return group

    for group in cell.groups():
        if group.kind == "pin" and unquote(group.args[0]) in SUPPLIES:
            continue
        if group.kind == "pin":
            result.add_group(pin_group(group))
        elif group.kind == "bus":
            bus = result.add_group(Group("bus", group.args))
            bus.add("bus_type", group.attribute("bus_type"))
            bus.add("direction", group.attribute("direction"))
            for pin in group.groups("pin"):
                bus.add_group(pin_group(pin))
    return result


def main():
    parser = argparse.ArgumentParser(description="Write the Liberty view of zsp from its port timing.")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--figures", nargs="+", required=True, help="port figures of each mode")
    parser.add_argument("--skeletons", nargs="+", required=True, help="the timer's own model of each mode")
    parser.add_argument("--lef", required=True, help="abstract of the block, for its area")
    parser.add_argument("--constraints", nargs="+", required=True, help="the SDC of each mode, for its derates")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()
    if len(arguments.figures) != len(arguments.skeletons):
        parser.error("give one skeleton for each file of figures")
    try:
        library = build(arguments)
    except (ViewError, OSError, ValueError, KeyError) as error:
        print(f"views liberty: {error}", file=sys.stderr)
        return 1
    with open(arguments.output, "w") as output:
        write(library, output)
    return 0


if __name__ == "__main__":
    sys.exit(main())
