#!/usr/bin/env python3
# ==========================================================================
# power_sources.py  Grid feed points under the chip's TopMetal2 straps
# ==========================================================================

import argparse
import json

# The chip runs each supply on horizontal TopMetal2 straps at this pitch,
# VSS half a pitch from VDD, and joins them to every TopMetal1 strap of
# the block that they cross.
PITCH = 302.4
FIRST = {"VDD": PITCH / 4, "VSS": 3 * PITCH / 4}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("summary", help="summary written by check_floorplan.py --write")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.summary) as text:
        summary = json.load(text)
    core = summary["core"]

    lines = [
        "# ------------------------------------------------------------------",
        "# zsp_power.toml  Feed points of the grid, made by power_sources.py",
        "# ------------------------------------------------------------------",
        "",
        "[power]",
        'mode = "func"',
    ]
    for net in ("VDD", "VSS"):
        straps = [box for box in summary["supply_straps"].get(net, []) if box[3] - box[1] > box[2] - box[0]]
        rows = []
        y = core[1] + FIRST[net]
        while y < core[3]:
            rows.append(round(y, 3))
            y += PITCH
        points = sorted({(round((box[0] + box[2]) / 2, 3), y)
                         for box in straps for y in rows if box[1] <= y <= box[3]},
                        key=lambda point: (point[1], point[0]))
        if not points:
            raise SystemExit(f"power_sources: no TopMetal1 straps of {net}")
        lines.append(f"sources.{net} = [")
        lines += [f'    ["TopMetal1", {x}, {y}],' for x, y in points]
        lines.append("]")
        print(f"power_sources: {net} {len(straps)} straps, {len(rows)} rows, {len(points)} points")

    with open(args.output, "w") as out:
        out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
