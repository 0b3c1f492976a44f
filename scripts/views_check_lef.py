#!/usr/bin/env python3
# ==========================================================================
# views_check_lef.py  Block LEF read back against the final database
# ==========================================================================

import argparse
import os
import re
import sys

import odb

from views_antenna import AntennaError, pin_figures

# Signals use Metal1 to Metal5 and the grid Metal5 and TopMetal1, so the
# abstract blocks all six. TopMetal2 over the block belongs to the chip.
BLOCKED_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
CHIP_LAYER = "TopMetal2"
TECH_LEF = "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef"


def rectangles(boxes):
    """Layer and corners of each box that lies on a layer."""
    found = set()
    for box in boxes:
        layer = box.getTechLayer()
        if layer is not None:
            found.add((layer.getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return found


def inside(shape, shapes):
    layer, x0, y0, x1, y1 = shape
    return any(other[0] == layer and other[1] <= x0 and other[2] <= y0 and other[3] >= x1 and other[4] >= y1
               for other in shapes)


def read_abstract(tech_lef, block_lef):
    database = odb.dbDatabase.create()
    odb.read_lef(database, tech_lef)
    library = odb.read_lef(database, block_lef)
    if library is None:
        return None, None
    return database, library.findMaster("zsp")


def main():
    parser = argparse.ArgumentParser(description="Compare the block LEF with the final database.")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--lef", required=True)
    arguments = parser.parse_args()

    failures = []

    def verdict(name, problems, summary):
        if problems:
            failures.append(name)
            shown = problems[:10] + ([f"and {len(problems) - 10} more"] if len(problems) > 10 else [])
            print(f"FAIL {name}: " + "; ".join(shown))
        else:
            print(f"PASS {name}: {summary}")

    tech_lef = os.path.join(os.environ["PDK_ROOT"], TECH_LEF)
    for path in (arguments.odb, arguments.lef, tech_lef):
        if not os.path.isfile(path):
            print(f"FAIL lef: {path} not found")
            return 1

    design = odb.dbDatabase.create()
    odb.read_db(design, arguments.odb)
    block = design.getChip().getBlock()
    abstract, master = read_abstract(tech_lef, arguments.lef)
    if master is None:
        print(f"FAIL lef: {arguments.lef} holds no macro zsp")
        return 1

    # Outline
    units = block.getDbUnitsPerMicron()
    lef_units = abstract.getTech().getDbUnitsPerMicron()
    die = block.getDieArea()
    die_size = (die.dx() / units, die.dy() / units)
    lef_size = (master.getWidth() / lef_units, master.getHeight() / lef_units)
    problems = []
    if master.getType() != "BLOCK":
        problems.append(f"class {master.getType()}, not BLOCK")
    if any(abs(a - b) > 0.0005 for a, b in zip(die_size, lef_size)):
        problems.append(f"size {lef_size[0]} x {lef_size[1]} um, die {die_size[0]} x {die_size[1]} um")
    verdict("lef outline", problems, f"class BLOCK, {lef_size[0]} x {lef_size[1]} um as the die")

    # Pins
    scale = units / lef_units
    terms = {term.getName(): term for term in block.getBTerms()}
    mterms = {mterm.getName(): mterm for mterm in master.getMTerms()}
    problems = [f"pin {name} missing" for name in sorted(set(terms) - set(mterms))]
    problems += [f"pin {name} is not a port of the block" for name in sorted(set(mterms) - set(terms))]
    for name in sorted(set(terms) & set(mterms)):
        term, mterm = terms[name], mterms[name]
        if term.getIoType() != mterm.getIoType():
            problems.append(f"{name} is {mterm.getIoType()}, the block has {term.getIoType()}")
        if term.getSigType() != mterm.getSigType():
            problems.append(f"{name} is used as {mterm.getSigType()}, the block has {term.getSigType()}")
    supplies = sum(1 for term in terms.values() if term.getSigType() in ("POWER", "GROUND"))
    verdict("lef pins", problems, f"{len(mterms)} pins, {supplies} of them supplies, with the block's directions")

    # Pin shapes
    problems = []
    shapes = 0
    for name in sorted(set(terms) & set(mterms)):
        placed = set()
        for pin in terms[name].getBPins():
            placed |= rectangles(pin.getBoxes())
        drawn = set()
        for pin in mterms[name].getMPins():
            drawn |= {(layer, x0 * scale, y0 * scale, x1 * scale, y1 * scale)
                      for layer, x0, y0, x1, y1 in rectangles(pin.getGeometry())}
        shapes += len(drawn)
        if not drawn:
            problems.append(f"{name} has no shape")
        missing = [shape for shape in placed if not inside(shape, drawn)]
        extra = [shape for shape in drawn if not inside(shape, placed)]
        if missing:
            problems.append(f"{name} lacks {len(missing)} of its shapes, the first on {missing[0][0]}")
        if extra:
            problems.append(f"{name} has {len(extra)} shapes off the block's pin, the first on {extra[0][0]}")
        if any(shape[0] == CHIP_LAYER for shape in drawn):
            problems.append(f"{name} has a shape on {CHIP_LAYER}")
    verdict("lef pin shapes", problems, f"{shapes} shapes, each on the layer and at the place of the block's pin")

    # Obstructions
    blocked = {}
    for box in master.getObstructions():
        layer = box.getTechLayer()
        if layer is not None:
            blocked.setdefault(layer.getName(), []).append(box)
    problems = []
    for layer in BLOCKED_LAYERS:
        full = [box for box in blocked.get(layer, [])
                if box.xMin() * scale <= die.xMin() and box.yMin() * scale <= die.yMin()
                and box.xMax() * scale >= die.xMax() and box.yMax() * scale >= die.yMax()]
        if not full:
            problems.append(f"{layer} is not blocked over the die")
    for layer in sorted(set(blocked) - set(BLOCKED_LAYERS)):
        problems.append(f"{layer} is blocked")
    verdict("lef obstructions", problems, f"{', '.join(BLOCKED_LAYERS)} blocked over the die, {CHIP_LAYER} free")

    # Antenna figures: gate and diffusion as OpenROAD's LEF reader gives
    # them, partial metal and cut areas from the LEF's text, each against
    # the figures of the final database. The LEF holds four decimals.
    try:
        expected = pin_figures(block)
    except AntennaError as error:
        expected = None
        verdict("lef antenna", [str(error)], "")
    if expected is not None:
        with open(arguments.lef) as source:
            text = source.read()
        problems = []
        for name in sorted(expected):
            figure = expected[name]
            mterm = mterms.get(name)
            if mterm is None:
                continue
            model = mterm.getDefaultAntennaModel()
            read = {
                "gate": sum(area for area, _ in model.getGateArea()) if model is not None else 0.0,
                "diffusion": sum(area for area, _ in mterm.getDiffArea()),
            }
            for kind in ("gate", "diffusion"):
                if abs(read[kind] - figure[kind]) > 0.00006:
                    problems.append(f"{name} {kind} area {read[kind]:.4f} um2, the block {figure[kind]:.4f} um2")
            block_text = re.search(rf"^  PIN {re.escape(name)}\n(.*?)^  END {re.escape(name)}\n", text, flags=re.S | re.M)
            partial = {"metal": {}, "cut": {}}
            for kind, value, layer in re.findall(r"ANTENNAPARTIAL(METAL|CUT)AREA\s+([\d.]+)\s+LAYER\s+(\S+)\s*;",
                                                 block_text.group(1) if block_text else ""):
                partial[kind.lower()][layer] = float(value)
            for kind in ("metal", "cut"):
                for layer in sorted(set(partial[kind]) | set(figure[kind])):
                    if abs(partial[kind].get(layer, 0.0) - figure[kind].get(layer, 0.0)) > 0.00006:
                        problems.append(f"{name} {kind} area on {layer} {partial[kind].get(layer, 0.0):.4f} um2, "
                                        f"the block {figure[kind].get(layer, 0.0):.4f} um2")
        gated = sum(1 for figure in expected.values() if figure["gate"] > 0)
        diffused = sum(1 for figure in expected.values() if figure["diffusion"] > 0)
        verdict("lef antenna", problems, f"{len(expected)} signal pins with the block's partial metal and cut areas, "
                f"{gated} with its gate area and {diffused} with its diffusion")

    if failures:
        print(f"views lef: FAIL, {len(failures)} of 5 checks")
        return 1
    print("views lef: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
