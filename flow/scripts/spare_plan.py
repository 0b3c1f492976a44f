#!/usr/bin/env python3
"""Places of the spare cell clusters over the standard-cell region.

Reads the region written by spares.tcl (core, hard blockages and macros,
soft channel blockages, logic cell centres, pin routes) and writes one line
per cluster: lattice row, lattice column, x, y. Clusters stand outside
every blockage; the logic cells, every point of the soft channels and every
point of the region on a pin's route, where later steps may still place
cells, must lie within the reach of one.
"""

import argparse
import sys

import numpy as np


def read_region(path):
    core = None
    blocked = []
    soft = []
    cells = []
    routes = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "core":
                core = [float(value) for value in fields[1:5]]
            elif fields[0] == "blocked":
                blocked.append([float(value) for value in fields[1:5]])
            elif fields[0] == "soft":
                soft.append([float(value) for value in fields[1:5]])
            elif fields[0] == "cell":
                cells.append((float(fields[1]), float(fields[2])))
            elif fields[0] == "route":
                routes.append([float(value) for value in fields[1:5]])
            else:
                raise ValueError(f"spare plan: unknown line '{line.strip()}' in {path}")
    if core is None or not cells:
        raise ValueError(f"spare plan: {path} has no core or no logic cells")
    return (core, np.array(blocked).reshape(-1, 4), np.array(soft).reshape(-1, 4), np.array(cells),
            np.array(routes).reshape(-1, 4))


def inside(x, y, core, blocked):
    x0, y0, x1, y1 = core
    keep = (x >= x0) & (x <= x1) & (y >= y0) & (y <= y1)
    for bx0, by0, bx1, by1 in blocked:
        keep &= ~((x >= bx0) & (x <= bx1) & (y >= by0) & (y <= by1))
    return keep


def manhattan(points, others):
    return (np.abs(points[:, None, 0] - others[None, :, 0])
            + np.abs(points[:, None, 1] - others[None, :, 1]))


def lattice(core, blocked, bins, pitch, phase_x, phase_y):
    """Staggered lattice one pitch past the core on every side.

    A point outside the region moves to the nearest bin of the region within
    0.6 pitch, unless a cluster already stands within half a pitch of it.
    """
    x0, y0, x1, y1 = core
    places = []
    for row in range(-1, int((y1 - y0) / pitch) + 2):
        for column in range(-1, int((x1 - x0) / pitch) + 2):
            if (row + column) % 2:
                continue
            x = x0 + phase_x + column * pitch
            y = y0 + phase_y + row * pitch
            if not inside(np.array([x]), np.array([y]), core, blocked)[0]:
                distance = np.abs(bins[:, 0] - x) + np.abs(bins[:, 1] - y)
                nearest = int(np.argmin(distance))
                if distance[nearest] > 0.6 * pitch:
                    continue
                x, y = bins[nearest]
                if places:
                    taken = np.array([(place[2], place[3]) for place in places])
                    if np.min(np.abs(taken[:, 0] - x) + np.abs(taken[:, 1] - y)) < pitch / 2:
                        continue
            places.append((row + 1, column + 1, float(x), float(y)))
    return places


def route_points(routes, step=5.0):
    """Points of both L-shaped paths of each route (pin to served cell),
    every step along them."""
    points = []
    for px, py, cx, cy in routes:
        for corner_x, corner_y in ((cx, py), (px, cy)):
            for (ax, ay), (bx, by) in (((px, py), (corner_x, corner_y)), ((corner_x, corner_y), (cx, cy))):
                count = int(max(abs(bx - ax), abs(by - ay)) / step) + 1
                for t in np.linspace(0.0, 1.0, count + 1):
                    points.append((ax + t * (bx - ax), ay + t * (by - ay)))
    return np.unique(np.round(np.array(points).reshape(-1, 2) / step), axis=0) * step


def cover(places, targets, candidates, reach):
    """Adds clusters where targets are left beyond the reach, the candidate
    that covers the most open targets first, and drops clusters whose
    targets are all covered by others."""
    points = np.array([(place[2], place[3]) for place in places])
    open_targets = targets[np.min(manhattan(targets, points), axis=1) > reach]
    added = []
    while len(open_targets):
        reached = manhattan(candidates, open_targets) <= reach
        best = int(np.argmax(reached.sum(axis=1)))
        if not reached[best].any():
            raise RuntimeError("spare plan: a logic cell lies beyond the reach of every candidate")
        added.append(candidates[best])
        open_targets = open_targets[~reached[best]]
    gaps = [(None, None, float(x), float(y)) for x, y in added]
    chosen = places + gaps

    # Redundant clusters
    points = np.array([(place[2], place[3]) for place in chosen])
    reached = manhattan(points, targets) <= reach
    keep = np.ones(len(chosen), dtype=bool)
    for index in reversed(range(len(chosen))):
        keep[index] = False
        if not reached[keep].any(axis=0).all():
            keep[index] = True
    return [place for place, kept in zip(chosen, keep) if kept], len(places)


def name_gaps(places, core, pitch, phase_x, phase_y):
    """Gives each added cluster the nearest free lattice row and column."""
    x0, y0 = core[0], core[1]
    taken = {(place[0], place[1]) for place in places if place[0] is not None}
    named = []
    for row, column, x, y in places:
        if row is None:
            row = int(round((y - y0 - phase_y) / pitch)) + 1
            column = int(round((x - x0 - phase_x) / pitch)) + 1
            options = sorted(((abs(dr) + abs(dc), row + dr, column + dc)
                              for dr in range(-3, 4) for dc in range(-3, 4)),
                             key=lambda option: option[0])
            for _, option_row, option_column in options:
                if option_row >= 0 and option_column >= 0 and (option_row, option_column) not in taken:
                    row, column = option_row, option_column
                    break
            else:
                raise RuntimeError(f"spare plan: no free lattice name near ({x:.1f}, {y:.1f})")
        taken.add((row, column))
        named.append((row, column, x, y))
    return named


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("region")
    parser.add_argument("output")
    parser.add_argument("--reach", type=float, default=200.0)
    parser.add_argument("--margins", type=float, nargs="+", default=[10.0, 5.0, 0.0])
    parser.add_argument("--max-clusters", type=int, default=85)
    parser.add_argument("--phase-step", type=float, default=25.0)
    args = parser.parse_args()

    core, hard, soft, cells, routes = read_region(args.region)
    blocked = np.concatenate([hard, soft])
    x0, y0, x1, y1 = core
    grid_x, grid_y = np.meshgrid(np.arange(x0 + 5.0, x1, 10.0), np.arange(y0 + 5.0, y1, 10.0))
    grid_x = grid_x.ravel()
    grid_y = grid_y.ravel()
    region = inside(grid_x, grid_y, core, blocked)
    bins = np.stack([grid_x[region], grid_y[region]], axis=1)
    candidates = bins[(np.round((bins[:, 0] - x0 - 5.0) / 10.0) % 2 == 0)
                      & (np.round((bins[:, 1] - y0 - 5.0) / 10.0) % 2 == 0)]
    # Points of the soft channels, on a 5 um grid since a channel is narrow
    channel = []
    for bx0, by0, bx1, by1 in soft:
        px, py = np.meshgrid(np.arange(bx0, bx1 + 2.5, 5.0).clip(max=bx1),
                             np.arange(by0, by1 + 2.5, 5.0).clip(max=by1))
        px = px.ravel()
        py = py.ravel()
        free = inside(px, py, core, hard)
        channel.append(np.stack([px[free], py[free]], axis=1))
    channel = np.concatenate(channel) if channel else np.zeros((0, 2))
    # Points of the pin routes that lie in the region
    on_route = route_points(routes) if len(routes) else np.zeros((0, 2))
    on_route = on_route[inside(on_route[:, 0], on_route[:, 1], core, blocked)]
    # A cell that global placement left on a blockage is taken at the nearest
    # point of the region, where legalization moves it.
    targets = np.unique(np.floor(cells / 2.0), axis=0) * 2.0 + 1.0
    stray = ~inside(targets[:, 0], targets[:, 1], core, blocked)
    for index in np.flatnonzero(stray):
        distance = np.abs(bins[:, 0] - targets[index, 0]) + np.abs(bins[:, 1] - targets[index, 1])
        targets[index] = bins[int(np.argmin(distance))]
    if stray.any():
        print(f"spare plan: {int(stray.sum())} logic cells on a blockage taken at the nearest point of the region")
    targets = np.concatenate([targets, channel, on_route])
    print(f"spare plan: region {len(bins) * 1e-4:.2f} mm2, {len(cells)} logic cells, "
          f"{len(soft)} soft channels with {len(channel)} points, "
          f"{len(routes)} pin routes with {len(on_route)} points in the region")

    # Each reach is planned as the lattice's own pitch, so that the lattice
    # covers itself, and the phase that needs the fewest clusters is kept.
    # The largest margin under the reach that stays within the cluster cap
    # is taken, to leave room for legalization.
    result = None
    for margin in args.margins:
        pitch = args.reach - margin
        best = None
        for phase_x in np.arange(0.0, 2 * pitch, args.phase_step):
            for phase_y in np.arange(0.0, pitch, args.phase_step):
                places = lattice(core, blocked, bins, pitch, phase_x, phase_y)
                chosen, on_lattice = cover(places, targets, candidates, pitch)
                if best is None or len(chosen) < len(best[0]):
                    best = (chosen, on_lattice, phase_x, phase_y)
        chosen, on_lattice, phase_x, phase_y = best
        kept = sum(1 for place in chosen if place[0] is not None)
        print(f"spare plan: reach {pitch:.0f} um, phase ({phase_x:.0f}, {phase_y:.0f}) um: "
              f"{len(chosen)} clusters, {kept} of {on_lattice} lattice points kept, "
              f"{len(chosen) - kept} added")
        if len(chosen) <= args.max_clusters:
            result = (chosen, pitch, phase_x, phase_y)
            break
    if result is None:
        print(f"spare plan: FAIL no reach up to {args.reach:.0f} um covers every logic cell "
              f"with at most {args.max_clusters} clusters")
        return 1

    chosen, pitch, phase_x, phase_y = result
    named = name_gaps(chosen, core, pitch, phase_x, phase_y)
    with open(args.output, "w") as handle:
        for row, column, x, y in named:
            handle.write(f"{row} {column} {x:.2f} {y:.2f}\n")
    print(f"spare plan: {len(named)} clusters at a reach of {pitch:.0f} um written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
