# ==========================================================================
# buffer_sites.py  Where the data buffers stand, and why
# ==========================================================================

import argparse
import collections
import sys

import odb


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def is_buffer(inst):
    return inst.getMaster().getName().startswith("sg13g2_buf_")


def is_delay(inst):
    return inst.getMaster().getName().startswith("sg13g2_dlygate")


def half_perimeter(net, dbu):
    xs, ys = [], []
    for iterm in net.getITerms():
        found, x, y = iterm.getAvgXY()
        if found:
            xs.append(x)
            ys.append(y)
    for bterm in net.getBTerms():
        box = bterm.getBBox()
        xs.append(box.xCenter())
        ys.append(box.yCenter())
    if not xs:
        return 0.0
    return (max(xs) - min(xs) + max(ys) - min(ys)) / dbu


# Clock network from the ports, through buffers, delay cells, inverters,
# the mux and gate clock pins
def clock_cells(block):
    found = set()
    pending = [block.findBTerm(port).getNet() for port in ("clk_in", "scan_clk")]
    while pending:
        net = pending.pop()
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            if inst.getName() in found:
                continue
            if master.startswith("sg13g2_slgcp") and iterm.getMTerm().getName() != "CLK":
                continue
            if not master.startswith(("sg13g2_buf", "sg13g2_dlygate", "sg13g2_inv", "sg13g2_slgcp", "sg13g2_mux2")):
                continue
            found.add(inst.getName())
            for out in inst.getITerms():
                if out.isOutputSignal() and out.getNet() is not None:
                    pending.append(out.getNet())
    return found


# The first cell above a buffer that is not a buffer, and its pin
def source(inst):
    while is_buffer(inst):
        term = inst.findITerm("A")
        net = term.getNet() if term is not None else None
        if net is None:
            return "unconnected"
        above = driver(net)
        if above is None:
            ports = [bterm.getName() for bterm in net.getBTerms()]
            return "port " + (ports[0] if ports else net.getName())
        inst = above.getInst()
        if not is_buffer(inst):
            return f"{inst.getName()}/{above.getMTerm().getName()} ({inst.getMaster().getName()})"
    return inst.getName()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--long-um", type=float, default=500.0)
    parser.add_argument("--output", required=True)
    parser.add_argument("--top", type=int, default=12)
    options = parser.parse_args()

    database = odb.dbDatabase.create()
    odb.read_db(database, options.odb)
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    clocks = clock_cells(block)

    reasons = collections.Counter()
    sources = collections.Counter()
    rows = []
    for inst in block.getInsts():
        if not is_buffer(inst) or inst.getName() in clocks:
            continue
        output = inst.findITerm("X")
        net = output.getNet() if output is not None else None
        if net is None:
            reasons["unconnected"] += 1
            continue
        loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
        macro = any(iterm.getInst().getMaster().isBlock() for iterm in loads)
        length = half_perimeter(net, dbu)
        input_net = inst.findITerm("A").getNet()
        above = driver(input_net) if input_net is not None else None
        in_tree = above is not None and is_buffer(above.getInst())
        siblings = sum(1 for iterm in input_net.getITerms() if iterm.isInputSignal()) if input_net else 0
        if macro:
            reason = "drives a macro pin"
        elif length > options.long_um:
            reason = f"net over {options.long_um:.0f} um"
        elif len(loads) + len(net.getBTerms()) >= 8 or in_tree or siblings >= 8:
            reason = "fanout tree"
        elif any(is_delay(iterm.getInst()) for iterm in loads):
            reason = "ahead of delay cells"
        else:
            reason = "other"
        reasons[reason] += 1
        if reason == "fanout tree":
            sources[source(inst)] += 1
        rows.append((inst.getName(), inst.getMaster().getName(), net.getName(), len(loads), int(macro), f"{length:.1f}", reason))

    with open(options.output, "w") as table:
        table.write("instance\tcell\tnet\tloads\tmacro\thpwl_um\treason\n")
        for row in rows:
            table.write("\t".join(str(value) for value in row) + "\n")

    total = sum(reasons.values())
    print(f"buffer sites: {options.odb}")
    print(f"  {total} data buffers, {len(clocks)} cells on the clock network left out")
    for reason, count in reasons.most_common():
        print(f"  {reason:28s} {count:6d}")
    print("  fanout trees by source")
    for name, count in sources.most_common(options.top):
        print(f"    {count:6d}  {name}")
    if total == 0:
        print("FAIL buffer sites: no data buffer found")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
