#!/usr/bin/env python3
# ==========================================================================
# make_bad_floorplan.py  Floorplan summary with one fault per rule
# ==========================================================================

import argparse
import copy
import json


def macro(summary, wrapper):
    return next(entry for entry in summary["macros"] if entry["wrapper"] == wrapper)


def pin(summary, name):
    return next(entry for entry in summary["pins"] if entry["name"] == name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("good", help="summary of a passing placed design")
    parser.add_argument("bad", help="where to write the faulty summary")
    parser.add_argument("--expect", help="where to write the rules that must fail")
    args = parser.parse_args()

    with open(args.good) as text:
        summary = copy.deepcopy(json.load(text))
    expect = []

    # Staging turned with its pins away from the front end
    macro(summary, "staging")["orientation"] = "R0"
    expect.append("orientation")

    # state_fir moved to 0.03 um above state_cic, off the row grid
    cic = macro(summary, "state_cic")["box"]
    fir = macro(summary, "state_fir")["box"]
    height = fir[3] - fir[1]
    fir[1] = round(cic[3] + 0.03, 4)
    fir[3] = round(fir[1] + height, 4)
    expect += ["macro_spacing", "macro_grid"]

    # A cell inside the pin-edge keep-out of fftbuf0
    macro(summary, "fftbuf0")["clearance"]["north"] = 5.0
    expect.append("halo")

    # A sample pin on the north edge and a spectrum pin on TopMetal2
    die = summary["die"]
    shape = pin(summary, "smp_data[0]")["shapes"][0]
    shape["box"] = [100.0, die[3] - 0.5, 100.3, die[3]]
    pin(summary, "spec_valid")["shapes"][0]["layer"] = "TopMetal2"
    expect += ["pin_side", "layers"]

    # The clock mux left at the clk_in pin, below the channel
    root = next(cell for cell in summary["clock_root"] if cell["name"].endswith("clock_mux.cell"))
    root["box"] = [root["box"][0], 7.56, root["box"][2], 11.34]
    expect.append("clock_root")

    # Signals allowed on TopMetal1
    summary["settings"]["MAX_ROUTING_LAYER"] = "TopMetal1"

    # A die 100 um wider than the held outline
    summary["die"][2] += 100.0
    expect.append("outline")

    # Three flops left without a scan twin
    summary["flops"]["scan"] -= 3
    summary["flops"]["scan_enabled"] -= 3
    summary["flops"]["plain"] = ["plain_flop_a", "plain_flop_b", "plain_flop_c"]
    expect.append("scan")

    # A chain cut short that ends on a synchronizer's first stage
    chain = summary["chains"][3]
    chain["length"] -= 40
    chain["last"] = "u_regport.request_sync.stage$_DFF_P_"
    expect.append("chains")

    with open(args.bad, "w") as out:
        json.dump(summary, out, indent=1)
    if args.expect:
        with open(args.expect, "w") as out:
            out.write("\n".join(sorted(set(expect))) + "\n")


if __name__ == "__main__":
    main()
