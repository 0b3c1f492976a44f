#!/usr/bin/env python3
"""Stricter antenna reading of a GDS with the kit's antenna deck.

The kit's antenna deck (libs.tech/klayout/tech/drc/rule_decks/antenna.drc)
gives a gate the higher limit of rule Ant.e when any diffusion joins its
net, even one that only a higher metal joins. The stricter reading, a
run-time copy of that deck as the sign-off's notes for IHP give it, counts
a layer's metal at zero only where a diffusion of over 0.16 um2 is already
joined on that layer, and holds every gate to the ratio of Ant.b (200).

    strict_antenna.py check --gds GDS --top CELL --work DIR [--threads N]
        builds the copy of the deck in DIR, runs it and fails on any marker
    strict_antenna.py bad --work DIR
        writes DIR/bad.gds, one gate under a Metal1 plate of 900 um2 with
        no diffusion joined (a ratio of about 16,500), for the check's bad case

The copy of the deck is made from the installed kit at each run and is not
kept in the repository.
"""

import argparse
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree

KIT_DECKS = "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"

# Each edit of the kit's deck and the number of times it must apply.
EDITS = [
    # No gate takes Ant.e's higher limit for a diffusion joined anywhere.
    ("area(d) > 0.16 ? 1 : 0", "0", 1),
    # Each layer's ratio sees the diffusion joined up to that layer ...
    ("{ var =>", '{ "d" => diode, var =>', 1),
    # ... and counts the layer's metal at zero where it is over 0.16 um2.
    ("area(#{var})", "area(d) > 0.16 ? 0 : area(#{var})", 1),
]


def fail(message):
    print(f"strict antenna: FAIL {message}")
    return 1


def build_deck(work):
    pdk = os.environ.get("PDK_ROOT", "/opt/pdk")
    decks = os.path.join(pdk, KIT_DECKS)
    source = os.path.join(decks, "antenna.drc")
    with open(source) as handle:
        text = handle.read()
    for old, new, count in EDITS:
        found = text.count(old)
        if found != count:
            raise RuntimeError(f"'{old}' found {found} times in {source}, {count} expected")
        text = text.replace(old, new)
    text, found = re.subn(r"(?m)^ *script_dir = .*$", f"script_dir = '{decks}'", text)
    if found != 1:
        raise RuntimeError(f"script_dir set {found} times in {source}, 1 expected")
    deck = os.path.join(work, "strict.drc")
    with open(deck, "w") as handle:
        handle.write(text)
    return deck


def read_markers(lyrdb):
    """Returns the categories of the report and its items as
    (category, largest cumulative ratio, first polygon)."""
    root = ElementTree.parse(lyrdb).getroot()
    categories = set()

    def walk(node, prefix):
        for category in node.findall("category"):
            name = category.findtext("name", "").strip("'")
            full = f"{prefix}{name}"
            categories.add(full)
            walk(category.find("categories") or ElementTree.Element("categories"), full + ".")

    walk(root.find("categories"), "")
    items = []
    for item in root.find("items").findall("item"):
        category = item.findtext("category", "").strip("'")
        ratio = 0.0
        polygon = ""
        for value in item.find("values").findall("value"):
            text = value.text or ""
            match = re.match(r"\[#(\w+)\] float: (\S+)", text)
            if match:
                if match.group(1).startswith("sum_"):
                    ratio = max(ratio, float(match.group(2)))
            elif text.startswith("polygon:") and not polygon:
                polygon = text[len("polygon: "):]
        items.append((category, ratio, polygon))
    return categories, items


def check(args):
    # KLayout reads relative paths from the deck's folder.
    args.work = os.path.abspath(args.work)
    args.gds = os.path.abspath(args.gds)
    os.makedirs(args.work, exist_ok=True)
    if not os.path.isfile(args.gds):
        return fail(f"{args.gds} not found")
    deck = build_deck(args.work)
    lyrdb = os.path.join(args.work, "strict.lyrdb")
    log = os.path.join(args.work, "strict.log")
    for path in (lyrdb, log):
        if os.path.exists(path):
            os.remove(path)
    start = time.time()
    command = ["klayout", "-b", "-r", deck, "-rd", f"input={args.gds}", "-rd", f"topcell={args.top}",
               "-rd", f"report={lyrdb}", "-rd", f"log={log}", "-rd", f"threads={args.threads}"]
    with open(os.path.join(args.work, "klayout.out"), "w") as output:
        status = subprocess.call(command, stdout=output, stderr=subprocess.STDOUT)
    seconds = time.time() - start
    if status != 0:
        return fail(f"klayout ended with status {status} after {seconds:.0f} s (see {args.work}/klayout.out)")
    if not os.path.isfile(lyrdb):
        return fail(f"klayout wrote no report {lyrdb}")
    with open(log) as handle:
        text = handle.read()
    if "Executing rule Ant.i" not in text:
        return fail(f"the deck did not reach its last rule (see {log})")
    categories, items = read_markers(lyrdb)
    needed = [f"Ant.b_{layer}" for layer in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5",
                                             "TopMetal1", "TopMetal2")]
    missing = [name for name in needed if name not in categories]
    if missing:
        return fail(f"the report has no category {', '.join(missing)}")
    print(f"strict antenna: {args.gds}, top {args.top}, {seconds:.0f} s at {args.threads} threads")
    counts = {}
    for category, _, _ in items:
        counts[category] = counts.get(category, 0) + 1
    for category in sorted(counts):
        print(f"strict antenna: {category:<16} {counts[category]} markers")
    gates = {}
    for category, ratio, polygon in items:
        if ratio > gates.get(polygon, (0.0, ""))[0]:
            gates[polygon] = (ratio, category)
    for polygon, (ratio, category) in sorted(gates.items(), key=lambda entry: -entry[1][0])[:20]:
        print(f"strict antenna: gate ({polygon}) {category} cumulative ratio {ratio:.2f}")
    if items:
        return fail(f"{len(items)} markers at {len(gates)} gates")
    print("strict antenna: PASS no marker")
    return 0


def bad(args):
    """Writes the bad case with KLayout's own Python (klayout -b -r)."""
    args.work = os.path.abspath(args.work)
    os.makedirs(args.work, exist_ok=True)
    gds = os.path.join(args.work, "bad.gds")
    script = os.path.join(args.work, "bad_layout.py")
    with open(script, "w") as handle:
        handle.write(BAD_LAYOUT)
    status = subprocess.call(["klayout", "-b", "-r", script, "-rd", f"output={gds}"])
    if status != 0 or not os.path.isfile(gds):
        return fail(f"the bad case {gds} was not written")
    print(f"strict antenna: bad case written to {gds}")
    return 0


# One n-channel gate (GatPoly over Activ, 0.13 x 0.42 um) whose poly runs
# onto the field to a contact under a Metal1 plate of 30 x 30 um. No
# diffusion is joined, so the Metal1 ratio is about 900 / 0.0546.
BAD_LAYOUT = '''
import pya
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("bad")
def box(layer, x0, y0, x1, y1):
    top.shapes(layout.layer(layer, 0)).insert(pya.DBox(x0, y0, x1, y1))
box(1, 0.0, 0.0, 1.0, 0.42)        # Activ
box(5, 0.435, -0.18, 0.565, 0.9)   # GatPoly across it
box(5, 0.3, 0.9, 0.7, 1.3)         # poly landing on the field
box(6, 0.42, 1.02, 0.58, 1.18)     # Cont
box(8, -15.0, -14.0, 15.0, 16.0)   # Metal1 plate
layout.write(output)
'''


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    sub = parser.add_subparsers(dest="mode", required=True)
    run = sub.add_parser("check")
    run.add_argument("--gds", required=True)
    run.add_argument("--top", default="zsp")
    run.add_argument("--work", required=True)
    run.add_argument("--threads", type=int, default=4)
    broken = sub.add_parser("bad")
    broken.add_argument("--work", required=True)
    args = parser.parse_args()
    try:
        return check(args) if args.mode == "check" else bad(args)
    except (OSError, RuntimeError, ElementTree.ParseError) as error:
        return fail(str(error))


if __name__ == "__main__":
    sys.exit(main())
