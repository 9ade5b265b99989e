#!/usr/bin/env python3
"""Spare islands of ECO 2."""

import argparse
import re
import sys

import numpy as np

CLOCKS = ("lnk_clk", "loc_clk")

# Regions by unit, in the order of the data flow
REGIONS = (
    ("link", r"^(u_lnk_in|u_align|u_lnk_rst)\.", None),
    ("write", r"^(u_unpack|u_wr_dist)\.", None),
    ("write", r"^g_buf\[\d+\]\.", "lnk_clk"),
    ("control", r"^(u_ctrl|u_cfg)\.", None),
    ("read", r"^g_buf\[\d+\]\.", "loc_clk"),
    ("read", r"^(u_loc\.u_rd_ctrl|u_loc_rst)\.", None),
    ("lanes", r"^u_loc\.", None),
)


def region_of(name, clock):
    for region, pattern, only in REGIONS:
        if re.match(pattern, name) and only in (None, clock):
            return region
    sys.exit(f"islands: register {name} belongs to no region")


def read_registers(path):
    registers = []
    for line in open(path):
        name, x, y, clock = line.split()
        if clock not in CLOCKS:
            sys.exit(f"islands: register {name} has clock {clock}")
        name = name.replace("\\", "")
        registers.append((name, float(x), float(y), clock, region_of(name, clock)))
    if not registers:
        sys.exit(f"islands: no register in {path}")
    return registers


def cover(points, candidates, reach):
    """Greedy cover: the candidate that reaches the most points still open, until none is open."""
    reached = (np.abs(candidates[:, None, 0] - points[None, :, 0])
               + np.abs(candidates[:, None, 1] - points[None, :, 1])) <= reach
    open_points = np.ones(len(points), bool)
    chosen = []
    while open_points.any():
        counts = reached[:, open_points].sum(axis=1)
        best = int(counts.argmax())
        if counts[best] == 0:
            sys.exit("islands: a register is out of reach of every candidate")
        chosen.append(best)
        open_points &= ~reached[best]
    return chosen


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("registers", help="registers of the start database: name, x, y (um), clock")
    parser.add_argument("--reach", type=float, default=150.0, help="reach from a register to its spare flop (um)")
    parser.add_argument("--spread", type=float, default=10.0, help="room for the island's own size (um)")
    parser.add_argument("--logic-reach", type=float, default=300.0, help="reach to the larger gates (um)")
    parser.add_argument("--grid", type=float, default=10.0, help="pitch of the candidate points (um)")
    parser.add_argument("--join", type=float, default=40.0, help="flop places of both clocks this close share an island (um)")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    registers = read_registers(args.registers)
    reach = args.reach - args.spread

    # Flop places of each clock
    places = []
    for clock in CLOCKS:
        points = np.array([(x, y) for _, x, y, c, _ in registers if c == clock])
        xs = np.arange(points[:, 0].min(), points[:, 0].max() + args.grid, args.grid)
        ys = np.arange(points[:, 1].min(), points[:, 1].max() + args.grid, args.grid)
        candidates = np.array([(x, y) for x in xs for y in ys])
        for index in cover(points, candidates, reach):
            places.append((clock, *candidates[index]))
        print(f"islands: {len(points)} registers on {clock}, "
              f"{sum(1 for p in places if p[0] == clock)} flop places")

    # Join places of the two clocks that lie close together
    islands = []
    used = set()
    for i, (clock, x, y) in enumerate(places):
        if i in used:
            continue
        partner = None
        for j in range(i + 1, len(places)):
            other, ox, oy = places[j]
            if j not in used and other != clock and abs(ox - x) + abs(oy - y) <= args.join:
                partner = j
                break
        if partner is None:
            islands.append({"x": x, "y": y, "clocks": [clock]})
        else:
            used.add(partner)
            _, ox, oy = places[partner]
            islands.append({"x": (x + ox) / 2, "y": (y + oy) / 2, "clocks": sorted([clock, places[partner][0]])})
        used.add(i)

    # Larger gates on the fewest islands that reach every register
    points = np.array([(x, y) for _, x, y, _, _ in registers])
    centres = np.array([(island["x"], island["y"]) for island in islands])
    full = set(cover(points, centres, args.logic_reach - args.spread))

    # Region of each island by the share of each region's registers that it serves
    # A plain count would give the few registers of the link input to the
    # unpacker beside them.
    sizes = {}
    for register in registers:
        sizes[register[4]] = sizes.get(register[4], 0) + 1
    for index, island in enumerate(islands):
        island["full"] = int(index in full)
        votes = {}
        for name, x, y, clock, region in registers:
            if abs(x - island["x"]) + abs(y - island["y"]) <= reach:
                votes[region] = votes.get(region, 0) + 1 / sizes[region]
        island["region"] = max(sorted(votes), key=lambda region: votes[region])

    # Number the islands from west to east
    order = sorted(islands, key=lambda island: (round(island["x"], 3), round(island["y"], 3)))
    with open(args.output, "w") as out:
        for number, island in enumerate(order):
            out.write(f"{number}\t{island['x']:.2f}\t{island['y']:.2f}\t{','.join(island['clocks'])}"
                      f"\t{island['full']}\t{island['region']}\n")
    regions = {}
    for island in order:
        regions[island["region"]] = regions.get(island["region"], 0) + 1
    print(f"islands: {len(order)} islands, {len(full)} with the larger gates, "
          + ", ".join(f"{count} {region}" for region, count in sorted(regions.items()))
          + f", written to {args.output}")


if __name__ == "__main__":
    main()
