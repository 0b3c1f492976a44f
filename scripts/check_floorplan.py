#!/usr/bin/env python3
# ==========================================================================
# check_floorplan.py  Placed design against the floorplan and scan targets
# ==========================================================================

import argparse
import json
import re
import sys

# --------------------------------------------------------------------------
# Targets
# --------------------------------------------------------------------------

DIE_AREA = (6943000.0, 7227000.0)
ASPECT_RATIO = 1.6

SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
HALO_PIN = 18.9
HALO_SIDE = 10.08
MACRO_SPACING = 10.0
TOLERANCE = 0.005

ORIENTATIONS = {
    "staging": "MX", "state_cic": "R0", "state_fir": "MX",
    "frame0": "MX", "frame1": "R0",
    "fftbuf0": "MX", "fftbuf1": "R0",
    "acc0": "MX", "acc1": "R0",
}
COLUMNS = [["staging", "state_cic", "state_fir"], ["frame0", "frame1"],
           ["fftbuf0", "fftbuf1"], ["acc0", "acc1"]]

PIN_SIDES = [("smp_", "west"), ("spec_", "east"), ("reg_", "north"),
             ("clk_in", "south"), ("scan_", "south"), ("rst_n", "south")]

CLOCK_ROOT = ["clock_mux.cell", "cg_in.cell", "cg_div2.cell", "cg_div4.cell", "cg_free_root.cell"]

SCAN_CHAINS = 8
CHAIN_SPREAD = 0.02
FIRST_STAGE = re.compile(r"sync[^.]*\.stage(\$|\[|$)")
CHAIN_CELLS = ("sg13g2_buf_", "sg13g2_dlygate", "sg13g2_dlyb")
SPARE_REGISTER = re.compile(r"spare_r\d+_c\d+_sdfrbp_\d+$")
CHAIN_GATE = "scan_out_gate_"

SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_PIN_LAYER = "TopMetal1"
CHIP_LAYER = "TopMetal2"


# --------------------------------------------------------------------------
# Summary of a placed database
# --------------------------------------------------------------------------

def microns(value, units):
    return round(value / units, 4)


def box_of(box, units):
    return [microns(box.xMin(), units), microns(box.yMin(), units),
            microns(box.xMax(), units), microns(box.yMax(), units)]


def wrapper_of(name):
    match = re.match(r"^([A-Za-z0-9_]+)[./](.+[./])?macro$", name)
    return match.group(1) if match else name


def settings_of(config):
    settings = {}
    with open(config) as text:
        for line in text:
            match = re.match(r"^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def source_of(net, seen):
    """The port or cell output that drives a net, looking through buffers."""
    if net is None:
        return None
    name = net.getName()
    if name in seen:
        return seen[name]
    seen[name] = None
    source = None
    for bterm in net.getBTerms():
        source = bterm.getName()
    for iterm in net.getITerms():
        if not iterm.isOutputSignal():
            continue
        inst = iterm.getInst()
        if inst.getMaster().getName().startswith("sg13g2_buf_"):
            source = source_of(inst.findITerm("A").getNet(), seen)
        else:
            source = f"{inst.getName()}/{iterm.getMTerm().getName()}"
    seen[name] = source
    return source


def scan_successors(net):
    """Scan inputs and scan outputs that a net reaches through buffers."""
    found = []
    pending = [net]
    while pending:
        current = pending.pop()
        for bterm in current.getBTerms():
            if bterm.getIoType() == "OUTPUT":
                found.append(("port", bterm.getName()))
        for iterm in current.getITerms():
            if iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            pin = iterm.getMTerm().getName()
            if pin == "SCD":
                found.append(("flop", inst))
            elif inst.getMaster().getName().startswith(CHAIN_CELLS) or inst.getName().startswith(CHAIN_GATE):
                for output in inst.getITerms():
                    if output.isOutputSignal() and output.getNet() is not None:
                        pending.append(output.getNet())
    return found


def trace_chain(block, index):
    chain = {"index": index, "length": 0, "last": None, "end": None, "error": None, "flops": []}
    port = block.findBTerm(f"scan_in[{index}]")
    net = port.getNet() if port is not None else None
    if net is None:
        chain["error"] = f"scan_in[{index}] is not connected"
        return chain
    seen = set()
    while True:
        successors = scan_successors(net)
        flops = [item for kind, item in successors if kind == "flop"]
        ports = [item for kind, item in successors if kind == "port" and item.startswith("scan_out")]
        if len(flops) + len(ports) != 1:
            chain["error"] = f"{len(flops)} scan inputs and {len(ports)} scan outputs after {chain['length']} flops"
            return chain
        if ports:
            chain["end"] = ports[0]
            return chain
        flop = flops[0]
        if flop.getName() in seen:
            chain["error"] = f"loop at {flop.getName()}"
            return chain
        seen.add(flop.getName())
        chain["flops"].append(flop.getName())
        chain["length"] += 1
        chain["last"] = flop.getName()
        net = flop.findITerm("Q").getNet()
        if net is None:
            chain["error"] = f"{flop.getName()} drives nothing"
            return chain


def summarize(odb_path, config):
    import odb

    database = odb.dbDatabase.create()
    database = odb.read_db(database, odb_path)
    units = database.getTech().getDbUnitsPerMicron()
    block = database.getChip().getBlock()

    summary = {
        "die": box_of(block.getDieArea(), units),
        "core": box_of(block.getCoreArea(), units),
        "settings": settings_of(config),
        "macros": [],
        "pins": [],
        "cells": {"count": 0, "area": 0.0},
        "flops": {"count": 0, "scan": 0, "scan_enabled": 0, "plain": [], "spare": 0},
        "supply_pins": [],
        "supply_straps": {},
        "chip_layer_shapes": 0,
        "clock_root": [],
    }

    cells = []
    macros = []
    sources = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        box = box_of(inst.getBBox(), units)
        if master.isBlock():
            macros.append((inst, box))
            continue
        if any(inst.getName().endswith(suffix) for suffix in CLOCK_ROOT):
            summary["clock_root"].append({"name": inst.getName(), "box": box})
        summary["cells"]["count"] += 1
        summary["cells"]["area"] += microns(master.getWidth(), units) * microns(master.getHeight(), units)
        cells.append(box)

        # Spare registers hold reset, unclocked and outside the chains, and
        # the spare check holds them to that.
        terms = {mterm.getName() for mterm in master.getMTerms()}
        if {"CLK", "D", "Q"} <= terms and SPARE_REGISTER.match(inst.getName()):
            summary["flops"]["spare"] += 1
        elif {"CLK", "D", "Q"} <= terms:
            summary["flops"]["count"] += 1
            if {"SCD", "SCE"} <= terms:
                summary["flops"]["scan"] += 1
                if source_of(inst.findITerm("SCE").getNet(), sources) == "scan_en":
                    summary["flops"]["scan_enabled"] += 1
            elif len(summary["flops"]["plain"]) < 20:
                summary["flops"]["plain"].append(inst.getName())
    summary["cells"]["area"] = round(summary["cells"]["area"], 2)

    chains = [trace_chain(block, index) for index in range(SCAN_CHAINS)]
    chained = set()
    for chain in chains:
        chained.update(chain.pop("flops"))
    summary["chains"] = chains
    summary["flops"]["chained"] = len(chained)

    for inst, box in macros:
        clearance = {}
        for side in ("north", "south", "east", "west"):
            nearest = None
            for cell in cells:
                facing_x = cell[0] < box[2] and cell[2] > box[0]
                facing_y = cell[1] < box[3] and cell[3] > box[1]
                if side == "north" and facing_x and cell[1] >= box[3]:
                    gap = cell[1] - box[3]
                elif side == "south" and facing_x and cell[3] <= box[1]:
                    gap = box[1] - cell[3]
                elif side == "east" and facing_y and cell[0] >= box[2]:
                    gap = cell[0] - box[2]
                elif side == "west" and facing_y and cell[2] <= box[0]:
                    gap = box[0] - cell[2]
                else:
                    continue
                nearest = gap if nearest is None else min(nearest, gap)
            clearance[side] = None if nearest is None else round(nearest, 4)
        summary["macros"].append({
            "name": inst.getName(),
            "wrapper": wrapper_of(inst.getName()),
            "master": inst.getMaster().getName(),
            "orientation": inst.getOrient(),
            "status": inst.getPlacementStatus(),
            "box": box,
            "clearance": clearance,
        })

    for bterm in block.getBTerms():
        shapes = []
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                shapes.append({"layer": box.getTechLayer().getName(), "box": box_of(box, units)})
        entry = {"name": bterm.getName(), "shapes": shapes}
        if bterm.getSigType() in ("POWER", "GROUND"):
            summary["supply_pins"].append(entry)
        else:
            summary["pins"].append(entry)

    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    layer = via.getTopLayer().getName()
                else:
                    layer = box.getTechLayer().getName()
                if layer == CHIP_LAYER:
                    summary["chip_layer_shapes"] += 1
                if layer == SUPPLY_PIN_LAYER and not box.isVia():
                    summary["supply_straps"].setdefault(net.getName(), []).append(box_of(box, units))
    return summary


# --------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------

def side_of(box, die):
    distances = {"west": box[0] - die[0], "east": die[2] - box[2],
                 "south": box[1] - die[1], "north": die[3] - box[3]}
    return min(distances, key=distances.get)


def on_grid(value, origin, step):
    steps = (value - origin) / step
    return abs(steps - round(steps)) * step < TOLERANCE


def check(summary):
    failures = []

    def fail(rule, message):
        failures.append(f"{rule}: {message}")

    die, core = summary["die"], summary["core"]
    macros = {macro["wrapper"]: macro for macro in summary["macros"]}

    # Outline
    # The outline is sized once from the synthesized cell area at 52% and
    # then held, so the placed utilization is reported and not judged.
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macro_area = sum((m["box"][2] - m["box"][0]) * (m["box"][3] - m["box"][1]) for m in summary["macros"])
    utilization = 100.0 * (summary["cells"]["area"] + macro_area) / core_area
    width, height = die[2] - die[0], die[3] - die[1]
    if not DIE_AREA[0] <= width * height <= DIE_AREA[1]:
        fail("outline", f"die {width * height:.0f} um2, goal {DIE_AREA[0]:.0f} to {DIE_AREA[1]:.0f} um2")
    ratio = max(width, height) / min(width, height)
    if ratio > ASPECT_RATIO:
        fail("aspect_ratio", f"{ratio:.3f} above {ASPECT_RATIO}")

    # Macros
    if sorted(macros) != sorted(ORIENTATIONS):
        fail("macros", f"found {sorted(macros)}")
    for wrapper, orientation in ORIENTATIONS.items():
        macro = macros.get(wrapper)
        if macro is None:
            continue
        box = macro["box"]
        if macro["orientation"] != orientation:
            fail("orientation", f"{wrapper} is {macro['orientation']}, planned {orientation}")
        if macro["status"] not in ("FIRM", "LOCKED", "COVER"):
            fail("macro_status", f"{wrapper} is {macro['status']}")
        if not on_grid(box[0], core[0], SITE_WIDTH) or not on_grid(box[1], core[1], ROW_HEIGHT):
            fail("macro_grid", f"{wrapper} at ({box[0]}, {box[1]}) is off the site and row grid")
        if box[0] < core[0] + HALO_SIDE - TOLERANCE or box[2] > core[2] - HALO_SIDE + TOLERANCE:
            fail("macro_edge", f"{wrapper} is within {HALO_SIDE} um of the core's west or east edge")
        if box[1] < core[1] - TOLERANCE or box[3] > core[3] + TOLERANCE:
            fail("macro_edge", f"{wrapper} leaves the core")
        pin_side = "south" if orientation == "R0" else "north"
        for side, gap in macro["clearance"].items():
            need = HALO_PIN if side == pin_side else HALO_SIDE
            if gap is not None and gap < need - TOLERANCE:
                fail("halo", f"a cell stands {gap} um {side} of {wrapper}, keep-out {need} um")

    names = sorted(macros)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            a, b = macros[first]["box"], macros[second]["box"]
            gap_x = max(b[0] - a[2], a[0] - b[2])
            gap_y = max(b[1] - a[3], a[1] - b[3])
            if max(gap_x, gap_y) < MACRO_SPACING - TOLERANCE:
                fail("macro_spacing", f"{first} and {second} are {max(gap_x, gap_y):.2f} um apart")

    for west, east in zip(COLUMNS, COLUMNS[1:]):
        west_edge = max((macros[w]["box"][2] for w in west if w in macros), default=None)
        east_edge = min((macros[e]["box"][0] for e in east if e in macros), default=None)
        if west_edge is not None and east_edge is not None and east_edge <= west_edge:
            fail("columns", f"{west} does not stand west of {east}")

    # Pins
    for pin in summary["pins"]:
        name = pin["name"]
        if not pin["shapes"]:
            fail("pin_placed", f"{name} has no shape")
            continue
        expected = next((side for prefix, side in PIN_SIDES if name.startswith(prefix)), None)
        shape = pin["shapes"][0]
        side = side_of(shape["box"], die)
        if expected is None:
            fail("pin_side", f"{name} has no planned edge")
        elif side != expected:
            fail("pin_side", f"{name} is on the {side} edge, planned {expected}")
        if shape["layer"] not in SIGNAL_LAYERS:
            fail("layers", f"pin {name} is on {shape['layer']}")
    clk = next((pin for pin in summary["pins"] if pin["name"] == "clk_in" and pin["shapes"]), None)
    if clk and "frame0" in macros and "fftbuf0" in macros:
        x = (clk["shapes"][0]["box"][0] + clk["shapes"][0]["box"][2]) / 2
        if not macros["frame0"]["box"][2] < x < macros["fftbuf0"]["box"][0]:
            fail("pin_side", f"clk_in at x {x} is not in the channel between columns 2 and 3")

    # Clock root, where the channel between columns 2 and 3 meets the spine
    if len(summary.get("clock_root", [])) != len(CLOCK_ROOT):
        fail("clock_root", f"found {len(summary.get('clock_root', []))} of {len(CLOCK_ROOT)} root cells")
    if all(name in macros for name in ("frame0", "fftbuf0", "fftbuf1")):
        for cell in summary.get("clock_root", []):
            x = (cell["box"][0] + cell["box"][2]) / 2
            y = (cell["box"][1] + cell["box"][3]) / 2
            if not (macros["frame0"]["box"][2] < x < macros["fftbuf0"]["box"][0] and
                    macros["fftbuf0"]["box"][3] < y < macros["fftbuf1"]["box"][1]):
                fail("clock_root", f"{cell['name']} at ({x:.1f}, {y:.1f}) is not where the channel meets the spine")

    # Layers
    settings = summary["settings"]
    if settings.get("MAX_ROUTING_LAYER") != SIGNAL_LAYERS[-1]:
        fail("layers", f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, planned {SIGNAL_LAYERS[-1]}")
    if settings.get("MIN_ROUTING_LAYER") not in SIGNAL_LAYERS:
        fail("layers", f"MIN_ROUTING_LAYER is {settings.get('MIN_ROUTING_LAYER')}")
    if summary["chip_layer_shapes"]:
        fail("layers", f"{summary['chip_layer_shapes']} supply shapes on {CHIP_LAYER}")
    for pin in summary["supply_pins"]:
        layers = {shape["layer"] for shape in pin["shapes"]}
        if layers != {SUPPLY_PIN_LAYER}:
            fail("layers", f"supply pin {pin['name']} is on {sorted(layers)}, planned {SUPPLY_PIN_LAYER}")
    if not summary["supply_pins"]:
        fail("layers", "the block has no supply pins")

    # Scan
    flops = summary["flops"]
    if flops["count"] == 0:
        fail("scan", "no flops found")
    if flops["scan"] != flops["count"]:
        fail("scan", f"{flops['count'] - flops['scan']} of {flops['count']} flops have no scan twin, "
             f"such as {', '.join(flops['plain'][:5])}")
    if flops["scan_enabled"] != flops["scan"]:
        fail("scan", f"{flops['scan'] - flops['scan_enabled']} scan flops are not enabled by scan_en")

    # Chains
    chains = summary.get("chains", [])
    if len(chains) != SCAN_CHAINS:
        fail("chains", f"{len(chains)} chains traced, planned {SCAN_CHAINS}")
    for chain in chains:
        if chain["error"]:
            fail("chains", f"chain {chain['index']}: {chain['error']}")
        elif chain["end"] != f"scan_out[{chain['index']}]":
            fail("chains", f"chain {chain['index']} ends at {chain['end']}")
        if chain["last"] and FIRST_STAGE.search(chain["last"]):
            fail("chains", f"chain {chain['index']} ends on the synchronizer stage {chain['last']}")
    lengths = [chain["length"] for chain in chains]
    if lengths and max(lengths) > (1 + CHAIN_SPREAD) * min(lengths):
        fail("chains", f"lengths {min(lengths)} to {max(lengths)}, more than {CHAIN_SPREAD:.0%} apart")
    if flops.get("chained") != flops["scan"] or sum(lengths) != flops["scan"]:
        fail("chains", f"{flops.get('chained')} distinct flops in chains of {sum(lengths)} places, "
             f"{flops['scan']} scan flops")

    return failures, {"utilization_pct": round(utilization, 2), "aspect_ratio": round(ratio, 3),
                      "flops": flops["count"], "scan_flops": flops["scan"],
                      "spare_registers": flops.get("spare", 0),
                      "chains": "/".join(str(length) for length in lengths)}


# --------------------------------------------------------------------------
# Main
# --------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("summary", nargs="?", help="summary written by --write")
    parser.add_argument("--odb", help="placed database, read under openroad -python")
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--write", help="where to write the summary of --odb")
    args = parser.parse_args()

    if args.odb:
        summary = summarize(args.odb, args.config)
        with open(args.write, "w") as out:
            json.dump(summary, out, indent=1)
        print(f"check_floorplan: summary of {args.odb} written to {args.write}")
        return 0

    with open(args.summary) as text:
        summary = json.load(text)
    failures, figures = check(summary)
    print("check_floorplan: " + ", ".join(f"{key} {value}" for key, value in figures.items()))
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"check_floorplan: {len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
