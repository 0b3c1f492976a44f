#!/usr/bin/env python3
# ==========================================================================
# views_antenna.py  Antenna figures of the block's pins for its abstract
# ==========================================================================

# The abstract that OpenROAD writes gives the pins no antenna figures, so a
# chip router and antenna checker would see no gate behind an input and no
# diffusion behind an output. This script adds them to each signal pin of
# the LEF, in the form of the kit's SRAM abstracts, from the final database:
#
#   ANTENNAPARTIALMETALAREA  metal of the pin's net inside the block, per layer
#   ANTENNAPARTIALCUTAREA    cuts of the pin's net inside the block, per layer
#   ANTENNADIFFAREA          diffusion on the net: the driver's output and
#                            any antenna diode
#   ANTENNAGATEAREA          gate area on the net (ANTENNAMODEL OXIDE1)
#
# Diffusion and gate are given on the pin's layer. Where the net inside the
# block climbs above the pin's layer, its diffusion joins the pin only on
# the highest layer that the net uses, so it is given on that layer alone,
# and a checker that reads it counts it no earlier than the layout does.
#
# Run with: openroad -python -no_init -exit scripts/views_antenna.py
#           --odb FINAL.odb --lef build/views/zsp.lef

import argparse
import re
import sys

import odb


class AntennaError(Exception):
    pass


def layer_order(tech):
    """Routing and cut layers by their position in the stack."""
    return {layer.getName(): position for position, layer in enumerate(tech.getLayers())}


def wire_areas(net, units):
    """Metal and cut area of the net's routing, by layer, in um2."""
    metal, cut = {}, {}
    wire = net.getWire()
    if wire is None:
        return metal, cut
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        item = odb.dbWirePathShape()
        while paths.getNextShape(item):
            shape = item.shape
            if shape.isVia():
                via = shape.getTechVia() if shape.getTechVia() is not None else shape.getVia()
                for box in via.getBoxes():
                    layer = box.getTechLayer()
                    if layer is not None and layer.getType() == "CUT":
                        name = layer.getName()
                        cut[name] = cut.get(name, 0.0) + box.getDX() * box.getDY() / units / units
                continue
            name = shape.getTechLayer().getName()
            metal[name] = metal.get(name, 0.0) + shape.getDX() * shape.getDY() / units / units
    return metal, cut


def pin_figures(block):
    """Antenna figures of every signal pin, by name."""
    units = block.getDbUnitsPerMicron()
    order = layer_order(block.getTech())
    figures = {}
    for term in block.getBTerms():
        if term.getSigType() != "SIGNAL":
            continue
        net = term.getNet()
        if net is None:
            raise AntennaError(f"pin {term.getName()} has no net")
        pin_layers = {box.getTechLayer().getName() for pin in term.getBPins() for box in pin.getBoxes()
                      if box.getTechLayer() is not None}
        if not pin_layers:
            raise AntennaError(f"pin {term.getName()} has no shape on a layer")
        pin_layer = min(pin_layers, key=lambda name: order[name])
        gate, diffusion = 0.0, 0.0
        for iterm in net.getITerms():
            mterm = iterm.getMTerm()
            model = mterm.getDefaultAntennaModel()
            if model is not None:
                gate += sum(area for area, _ in model.getGateArea())
            diffusion += sum(area for area, _ in mterm.getDiffArea())
        metal, cut = wire_areas(net, units)
        top = max(metal, key=lambda name: order[name]) if metal else pin_layer
        diffusion_layer = top if order[top] > order[pin_layer] else pin_layer
        figures[term.getName()] = {
            "layer": pin_layer, "gate": gate, "diffusion": diffusion, "diffusion_layer": diffusion_layer,
            "metal": metal, "cut": cut, "order": order,
        }
    return figures


def antenna_lines(figure):
    order = figure["order"]
    lines = []
    for name in sorted(figure["metal"], key=lambda name: order[name]):
        lines.append(f"    ANTENNAPARTIALMETALAREA {figure['metal'][name]:.4f} LAYER {name} ;")
    for name in sorted(figure["cut"], key=lambda name: order[name]):
        lines.append(f"    ANTENNAPARTIALCUTAREA {figure['cut'][name]:.4f} LAYER {name} ;")
    if figure["diffusion"] > 0:
        lines.append(f"    ANTENNADIFFAREA {figure['diffusion']:.4f} LAYER {figure['diffusion_layer']} ;")
    if figure["gate"] > 0:
        lines.append("    ANTENNAMODEL OXIDE1 ;")
        lines.append(f"      ANTENNAGATEAREA {figure['gate']:.4f} LAYER {figure['layer']} ;")
    return lines


def annotate(text, figures):
    """The LEF with each signal pin's antenna lines after its USE line."""
    seen = set()

    def pin(match):
        name = match.group(1)
        if name not in figures:
            return match.group(0)
        if re.search(r"^\s*ANTENNA", match.group(0), flags=re.M):
            raise AntennaError(f"pin {name} already has antenna figures")
        seen.add(name)
        lines = antenna_lines(figures[name])
        return re.sub(r"(^    USE SIGNAL ;\n)", lambda use: use.group(1) + "".join(f"{line}\n" for line in lines),
                      match.group(0), count=1, flags=re.M)

    annotated = re.sub(r"^  PIN (\S+)\n.*?^  END \1\n", pin, text, flags=re.S | re.M)
    missing = sorted(set(figures) - seen)
    if missing:
        raise AntennaError(f"the LEF has no PIN for {', '.join(missing[:5])}")
    return annotated


def main():
    parser = argparse.ArgumentParser(description="Add the pins' antenna figures to the block's abstract.")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--lef", required=True, help="the abstract, rewritten in place")
    arguments = parser.parse_args()
    try:
        database = odb.dbDatabase.create()
        odb.read_db(database, arguments.odb)
        block = database.getChip().getBlock()
        figures = pin_figures(block)
        with open(arguments.lef) as source:
            text = source.read()
        annotated = annotate(text, figures)
        with open(arguments.lef, "w") as output:
            output.write(annotated)
    except (AntennaError, OSError) as error:
        print(f"views antenna: {error}")
        return 1
    raised = sorted(name for name, figure in figures.items() if figure["diffusion_layer"] != figure["layer"]
                    and figure["diffusion"] > 0)
    print(f"views antenna: {len(figures)} signal pins given antenna figures; "
          f"{sum(1 for figure in figures.values() if figure['gate'] > 0)} with gate area, "
          f"{sum(1 for figure in figures.values() if figure['diffusion'] > 0)} with diffusion, "
          f"{len(raised)} with diffusion above the pin's layer{': ' + ' '.join(raised) if raised else ''}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
