#!/usr/bin/env python3
"""Loads of the revision cells in a synthesized netlist."""

import argparse
import re
import sys

BITS = 8
NAME = r"(?:\\\S+\s|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(rf"^\s*([A-Za-z_]\w*)\s+({NAME})\s*\((.*)\)\s*$", re.S)
PIN = re.compile(rf"\.(\w+)\(\s*({NAME})\s*\)")
MENTION = re.compile(r"\\u_ctrl\.u_rev\.g_bit\[(\d)\]\.(hi|lo)\s")
OUTPUTS = {"hi": "L_HI", "lo": "L_LO"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("-o", "--output", required=True, help="bit, cell (hi or lo), load instance and pin, one load a line")
    args = parser.parse_args()

    # Collect the pins on the revision nets, instance by instance
    # Every other mention of a revision net (a declaration, a bus or an
    # assign) is counted, so that a load this reader does not follow stops it.
    loads = {}
    mentions = {}
    for statement in open(args.netlist).read().split(";"):
        found = [(int(bit), side) for bit, side in MENTION.findall(statement)]
        if not found:
            continue
        for key in found:
            mentions[key] = mentions.get(key, 0) + 1
        instance = INSTANCE.match(statement)
        if not instance:
            continue
        name = instance.group(2).strip().lstrip("\\")
        for pin, net in PIN.findall(instance.group(3)):
            net = MENTION.fullmatch(net.strip() + " ")
            if not net:
                continue
            bit, side = int(net.group(1)), net.group(2)
            mentions[(bit, side)] -= 1
            if name == f"u_ctrl.u_rev.g_bit[{bit}].u_{side}" and pin == OUTPUTS[side]:
                continue
            loads.setdefault((bit, side), []).append((name, pin))

    # Allow one declaration of each net
    stray = {net: count for net, count in mentions.items() if count > 1}
    if stray:
        sys.exit(f"spares_revision: revision nets used outside a cell pin: {stray}")

    # Take exactly one driven side for each bit
    value = 0
    lines = []
    for bit in range(BITS):
        sides = [side for side in ("hi", "lo") if loads.get((bit, side))]
        if len(sides) != 1:
            sys.exit(f"spares_revision: bit {bit} has loads on {sides or 'neither'} of its nets, expected one")
        side = sides[0]
        value |= (side == "hi") << bit
        for instance, pin in loads[(bit, side)]:
            lines.append(f"{bit}\t{side}\t{instance}\t{pin}\n")
    with open(args.output, "w") as out:
        out.writelines(lines)
    print(f"spares_revision: field 0x{value:02x}, {len(lines)} loads, written to {args.output}")


if __name__ == "__main__":
    main()
