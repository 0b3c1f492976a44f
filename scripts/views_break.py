#!/usr/bin/env python3
# ==========================================================================
# views_break.py  Damaged copies of the LEF and Liberty views
# ==========================================================================

import argparse
import re
import sys

from views_liberty import ViewError, number_list, numbers, parse, pins_of, unquote, write

# Each damage, and the text that its check must print for it
LEF_PIN = "reg_irq"
LEF_MOVED = "smp_valid"
LEF_ANTENNA = "reg_req"
# The setup moves by more than the clk_in period (8.333 ns), so that it
# leaves negative slack on the view whatever the block's own slack.
SETUP_SHIFT = ("smp_valid", "clk_in", "setup_rising", "rise_constraint", 9.0)
DELAY_SHIFT = ("spec_valid", "clk_in", "rising_edge", "cell_rise", 0.5)
DROPPED_ARC = ("scan_in[0]", "scan_clk", "hold_rising")


def break_lef(text):
    """Leave out one pin, move another one's first shape up by 1 um and
    take a third one's gate area out."""
    text, count = re.subn(rf"  PIN {re.escape(LEF_PIN)}\n.*?  END {re.escape(LEF_PIN)}\n", "", text, flags=re.S)
    pin = re.search(rf"  PIN {re.escape(LEF_MOVED)}\n.*?  END {re.escape(LEF_MOVED)}\n", text, flags=re.S)
    if count != 1 or not pin:
        raise ViewError(f"the LEF lacks pin {LEF_PIN} or {LEF_MOVED}")

    def moved(match):
        x0, y0, x1, y1 = (float(value) for value in match.group(1).split())
        return f"RECT  {x0:g} {y0 + 1:g} {x1:g} {y1 + 1:g} ;"

    shifted = re.sub(r"RECT\s+([-\d.]+\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+)\s*;", moved, pin.group(0), count=1)
    text = text[:pin.start()] + shifted + text[pin.end():]
    pin = re.search(rf"  PIN {re.escape(LEF_ANTENNA)}\n.*?  END {re.escape(LEF_ANTENNA)}\n", text, flags=re.S)
    stripped, count = re.subn(r"\n    ANTENNAMODEL OXIDE1 ;\n      ANTENNAGATEAREA [\d.]+ LAYER \S+ ;", "",
                              pin.group(0) if pin else "")
    if count != 1:
        raise ViewError(f"the LEF gives pin {LEF_ANTENNA} no gate area")
    expect = [f"FAIL lef pins: pin {LEF_PIN} missing", f"FAIL lef pin shapes: {LEF_MOVED} lacks",
              f"{LEF_ANTENNA} gate area 0.0000 um2"]
    return text[:pin.start()] + stripped + text[pin.end():], expect


def timing_of(pin, clock, kind):
    for timing in pin.groups("timing"):
        if unquote(timing.attribute("related_pin") or "") == clock and timing.attribute("timing_type") == kind:
            return timing
    raise ViewError(f"pin {unquote(pin.args[0])} has no {kind} arc from {clock}")


def break_liberty(text):
    """Move a setup constraint and a clock-to-output delay, and leave out a hold arc."""
    root = parse(text)
    pins = pins_of(root.groups("library")[0].groups("cell")[0])
    expect = []
    for name, clock, kind, table, shift in (SETUP_SHIFT, DELAY_SHIFT):
        group = timing_of(pins[name], clock, kind).groups(table)[0]
        for position, (tag, item) in enumerate(group.items):
            if tag == "complex" and item[0] == "values":
                values = [value + shift for value in numbers(item[1][0])]
                group.items[position] = (tag, ("values", [number_list(values)]))
        expect.append(f"{name} latest rise from {clock}: " if kind == "rising_edge"
                      else f"{name} setup (rise) to {clock}: ")
    name, clock, kind = DROPPED_ARC
    pin = pins[name]
    dropped = timing_of(pin, clock, kind)
    pin.items = [(tag, item) for tag, item in pin.items if item is not dropped]
    expect.append(f"{name} hold (rise) to {clock}: missing in the Liberty view")
    expect.append("ns of slack on the Liberty view against its budget")
    return root.groups("library")[0], expect


def main():
    parser = argparse.ArgumentParser(description="Write a damaged copy of a view and the failures it must cause.")
    parser.add_argument("kind", choices=("lef", "liberty"))
    parser.add_argument("view")
    parser.add_argument("output")
    parser.add_argument("--expect", required=True, help="file for the texts that the check must print")
    arguments = parser.parse_args()
    try:
        with open(arguments.view) as source:
            text = source.read()
        if arguments.kind == "lef":
            broken, expect = break_lef(text)
            with open(arguments.output, "w") as output:
                output.write(broken)
        else:
            library, expect = break_liberty(text)
            with open(arguments.output, "w") as output:
                write(library, output)
    except (ViewError, OSError, KeyError, IndexError) as error:
        print(f"views break: {error}", file=sys.stderr)
        return 1
    with open(arguments.expect, "w") as output:
        output.write("\n".join(expect) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
