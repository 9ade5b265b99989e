#!/usr/bin/env python3
"""Scan-ready copy of the patched netlist for the ECO."""

import argparse
import re
import sys

SCAN_TWINS = {
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
}

CELL = re.compile(r"^  (sg13g2_\w+) (\\\S+ |\w+) \((.*?)\n  \);\n", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def verilog_name(odb_name):
    """Escaped identifier of the netlist for an odb instance name."""
    plain = odb_name.replace("\\", "")
    return plain if re.fullmatch(r"\w+", plain) else "\\" + plain + " "


def net_text(text):
    """A net as the netlist writes it, with the space that ends an escaped name."""
    text = text.strip()
    return text + " " if text.startswith("\\") else text


def read_chains(path):
    """Flops of the routed database with their scan sources, and the scan outputs' drivers."""
    flops = {}
    outputs = {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "PORT":
            outputs[fields[1]] = fields[2:]
        else:
            flops[fields[0].replace("\\", "")] = (fields[1], fields[2:])
    return flops, outputs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="patched synthesized netlist")
    parser.add_argument("chains", help="scan flops of the start database (name, cell, scan source)")
    parser.add_argument("--after", action="append", default=[],
                        help="NEW=FLOP: put the new flop NEW into the chain just after FLOP of the database")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    flops, outputs = read_chains(args.chains)

    # Index the flops of the new netlist and their output nets
    # Synthesis names a flop after its register and its kind, so a register
    # whose reset value changed gets another suffix. It keeps the name that
    # it has in the database.
    database_name = {re.sub(r"\$_\w+$", "", name): name for name in flops}
    cells = []
    q_net = {}
    renamed = 0
    for match in CELL.finditer(text):
        cell, name, body = match.group(1), match.group(2).strip(), match.group(3)
        key = name.lstrip("\\")
        pins = dict(PIN.findall(body))
        if cell in SCAN_TWINS and key not in flops:
            key = database_name.get(re.sub(r"\$_\w+$", "", key), key)
            renamed += key in flops
        cells.append((match, cell, key, pins))
        if cell in SCAN_TWINS:
            q_net[key] = net_text(pins["Q"])

    # Put the new flops into the chains
    source = {name: src for name, (_, src) in flops.items()}
    new_flops = sorted(set(q_net) - set(flops))
    placed = set()
    for entry in args.after:
        new, before = entry.split("=")
        if new not in q_net or before not in q_net or new in flops:
            sys.exit(f"scan_target: {entry} names no new flop or no flop of both netlists")
        follower = [name for name, src in source.items() if src[0] == "inst" and src[1].replace("\\", "") == before]
        source[new] = ["inst", before, "Q"]
        for name in follower:
            source[name] = ["inst", new, "Q"]
        for port, driver in outputs.items():
            if driver[0] == "inst" and driver[1].replace("\\", "") == before:
                outputs[port] = ["inst", new, "Q"]
        placed.add(new)
    missing = [name for name in new_flops if name not in placed]
    if missing:
        sys.exit("scan_target: no chain place for new flops " + " ".join(missing))
    gone = sorted(set(flops) - set(q_net))
    if gone:
        sys.exit("scan_target: flops of the database that the netlist lacks: " + " ".join(gone))

    # Swap every flop for its scan twin of the database, with its scan source
    out = []
    last = 0
    scan_outputs = {port: driver for port, driver in outputs.items()}
    for match, cell, key, pins in cells:
        out.append(text[last:match.start()])
        last = match.end()
        if cell in SCAN_TWINS:
            scan_cell = flops[key][0] if key in flops else SCAN_TWINS[cell]
            src = source[key]
            if src[0] == "port":
                scan_in = src[1].replace("\\", "")
            elif src[0] == "inst":
                scan_in = q_net[src[1].replace("\\", "")]
            else:
                sys.exit(f"scan_target: {key} has no scan source in the database ({src})")
            body = match.group(3).rstrip() + f",\n    .SCD({scan_in}),\n    .SCE(scan_en)"
            out.append(f"  {scan_cell} {verilog_name(key)} ({body}\n  );\n")
        elif cell == "sg13g2_buf_1" and "X" in pins and pins["X"].strip() in scan_outputs:
            port = pins["X"].strip()
            driver = scan_outputs.pop(port)
            out.append(f"  sg13g2_buf_1 {match.group(2)}(\n    .X({port}),\n    .A({q_net[driver[1].replace(chr(92), '')]})\n  );\n")
        else:
            out.append(match.group(0))
    out.append(text[last:])
    if scan_outputs:
        sys.exit("scan_target: no buffer drives " + " ".join(sorted(scan_outputs)))
    open(args.output, "w").write("".join(out))
    print(f"scan_target: {len(q_net)} flops, {len(new_flops)} new ({' '.join(new_flops)}), "
          f"{renamed} renamed as in the database, {len(outputs)} scan outputs, written to {args.output}")


if __name__ == "__main__":
    main()
