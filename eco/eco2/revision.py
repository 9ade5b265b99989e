#!/usr/bin/env python3
"""Revision field of a netlist, read from its revision cells."""

import argparse
import re
import sys

BITS = 8
NET = r"\\u_ctrl\.u_rev\.g_bit\[{bit}\]\.{side} "
TIE = r"(sg13g2_tie(?:hi|lo) \\u_ctrl\.u_rev\.g_bit\[{bit}\]\.u_(?:hi|lo)  \(\n    \.L_(?:HI|LO)\()(\\u_ctrl\.u_rev\.g_bit\[{bit}\]\.(?:hi|lo) )(\)\n  \);)"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("-o", "--output", required=True, help="bit and the cell (hi or lo) that drives it, one a line")
    parser.add_argument("--inverted", help="also write a copy of the netlist in which every bit takes the other cell")
    args = parser.parse_args()
    text = open(args.netlist).read()

    # Find the cell of each bit by the loads on its two nets
    # Each net appears once where it is declared and once at its cell.
    sources = []
    value = 0
    for bit in range(BITS):
        loads = {}
        for side in ("hi", "lo"):
            loads[side] = len(re.findall(NET.format(bit=bit, side=side), text)) - 2
        used = [side for side in ("hi", "lo") if loads[side] > 0]
        if len(used) != 1 or min(loads.values()) < 0:
            sys.exit(f"revision: bit {bit} has loads {loads}, expected loads on one net of its pair")
        sources.append(used[0])
        value |= (used[0] == "hi") << bit
    with open(args.output, "w") as out:
        for bit, side in enumerate(sources):
            out.write(f"{bit}\t{side}\n")
    print(f"revision: field 0x{value:02x} in {args.netlist}")

    # Swap the nets at the two cells of every pair
    if args.inverted:
        for bit in range(BITS):
            pattern = re.compile(TIE.format(bit=bit))
            cells = pattern.findall(text)
            if len(cells) != 2:
                sys.exit(f"revision: bit {bit} has {len(cells)} revision cells, expected 2")
            other = {"hi": "lo", "lo": "hi"}
            text = pattern.sub(lambda match: match.group(1) + match.group(2)[:-3] + other[match.group(2)[-3:-1]] + " "
                               + match.group(3), text)
        open(args.inverted, "w").write(text)
        print(f"revision: netlist with the field 0x{value ^ 0xff:02x} written to {args.inverted}")


if __name__ == "__main__":
    main()
