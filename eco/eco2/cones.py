#!/usr/bin/env python3
"""Fan-in cones of the registers that read the revision cells."""

import argparse
import re
import sys

CELL = re.compile(r"^  (\w+) (\\\S+ |\w+) \((.*?)\n  \);\n", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
REVISION = re.compile(r"^u_ctrl\.u_rev\.g_bit\[\d+\]\.u_(hi|lo)$")


def read_outputs(liberty):
    """Output pins of each cell of a Liberty file."""
    outputs = {}
    master = None
    pin = None
    for line in open(liberty):
        found = re.match(r"\s*cell\s*\(\"?(\w+)\"?\)", line)
        if found:
            master = found.group(1)
            outputs[master] = set()
        found = re.match(r"\s*(?:pin|bus)\s*\(\"?(\w+)\"?\)", line)
        if found:
            pin = found.group(1)
        if master and pin and re.match(r"\s*direction\s*:\s*\"?output", line):
            outputs[master].add(pin)
    return outputs


def read_netlist(path):
    """Cells of the netlist by name, each with its master and pins."""
    cells = {}
    for match in CELL.finditer(open(path).read()):
        name = match.group(2).strip().lstrip("\\")
        pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
        cells[name] = (match.group(1), pins)
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="synthesized netlist with the revision cells")
    parser.add_argument("liberty", nargs="+", help="Liberty of the cells and macros, for their outputs")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    outputs = {}
    for liberty in args.liberty:
        outputs.update(read_outputs(liberty))
    cells = read_netlist(args.netlist)
    driver = {}
    loads = {}
    for name, (master, pins) in cells.items():
        if master not in outputs:
            sys.exit(f"cones: no Liberty names the outputs of {master}")
        for pin, net in pins.items():
            if pin in outputs[master]:
                driver[net] = name
            else:
                loads.setdefault(net, []).append((name, pin))

    def is_register(name):
        return "CLK" in cells[name][1] or cells[name][0].startswith("RM_")

    # Registers that the revision cells reach through logic
    front = [name for name in cells if REVISION.match(name)]
    if len(front) != 16:
        sys.exit(f"cones: {len(front)} revision cells, expected 16")
    registers = set()
    seen = set(front)
    while front:
        name = front.pop()
        for pin, net in cells[name][1].items():
            if pin not in outputs[cells[name][0]]:
                continue
            for load, load_pin in loads.get(net, []):
                if is_register(load):
                    registers.add((load, load_pin))
                elif load not in seen:
                    seen.add(load)
                    front.append(load)

    # Logic behind those register pins, back to registers, macros and ports
    cone = set()
    front = [cells[name][1][pin] for name, pin in registers]
    nets = set(front)
    while front:
        net = front.pop()
        name = driver.get(net)
        if name is None or is_register(name) or name in cone:
            continue
        cone.add(name)
        for pin, input_net in cells[name][1].items():
            if pin not in outputs[cells[name][0]] and input_net not in nets:
                nets.add(input_net)
                front.append(input_net)

    # Name the driver of each net that enters the cones: a register's or
    # macro's pin, a port, or a constant
    boundary = {}
    for name in cone:
        master, pins = cells[name]
        for pin, net in pins.items():
            if pin in outputs[master] or driver.get(net) in cone:
                continue
            source = driver.get(net)
            if source is None:
                boundary[net] = "port" if re.fullmatch(r"[\\\w\[\]. ]+", net) and not net.startswith("1'") else "const"
            else:
                out_pins = [p for p, n in cells[source][1].items() if n == net and p in outputs[cells[source][0]]]
                boundary[net] = f"pin\t{source}\t{out_pins[0]}"

    # Write the register pins, the nets that enter, then the cells with their pins
    with open(args.output, "w") as out:
        for net, kind in sorted(boundary.items()):
            out.write(f"input\t{net}\t{kind}\n")
        for name, pin in sorted(registers):
            out.write(f"register\t{name}\t{pin}\t{cells[name][1][pin]}\n")
        for name in sorted(cone):
            master, pins = cells[name]
            out.write("\t".join(["cell", name, master] + [f"{pin}={net}" for pin, net in sorted(pins.items())]) + "\n")
    print(f"cones: {len(registers)} register pins read the revision cells, through {len(cone)} cells, "
          f"written to {args.output}")


if __name__ == "__main__":
    main()
