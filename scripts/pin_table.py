#!/usr/bin/env python3
"""Pin table of a routed DEF"""

import re
import sys
from statistics import mean

SIDES = ("west", "north", "east", "south")


def fail(text):
    sys.exit(f"pin table: FAIL, {text}")


def read_pins(def_path):
    """Return the die size and {name: pin} of the PINS section, in um."""
    units = die = None
    pins = {}
    pin = None
    in_pins = False
    with open(def_path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[0] == "DIEAREA":
                die = [int(value) for value in re.findall(r"-?\d+", line)]
            elif words[0] == "PINS":
                in_pins = True
            elif words[:2] == ["END", "PINS"]:
                break
            elif not in_pins:
                continue
            elif words[0] == "-":
                pin = {"name": words[1], "shapes": [], "where": None,
                       "direction": re.search(r"DIRECTION (\S+)", line).group(1),
                       "use": re.search(r"USE (\S+)", line).group(1)}
                pins[pin["name"]] = pin
            elif words[:2] == ["+", "PORT"]:
                continue
            elif words[:2] == ["+", "LAYER"]:
                corners = [int(value) for value in re.findall(r"-?\d+", " ".join(words[3:]))]
                if len(corners) != 4:
                    fail(f"cannot read {line.strip()}")
                pin["shapes"].append((words[2], corners))
            elif words[1] in ("FIXED", "PLACED") and words[-1] == ";":
                x, y = (int(value) for value in re.findall(r"-?\d+", line)[:2])
                if words[-2] != "N":
                    fail(f"pin {pin['name']} has orientation {words[-2]}")
                pin["where"] = (x, y)
            else:
                fail(f"cannot read {line.strip()}")
    if units is None or die is None or len(die) != 4:
        fail(f"{def_path} has no UNITS or DIEAREA line")
    if not pins:
        fail(f"{def_path} has no PINS section")

    # Move every shape to die coordinates in um
    for pin in pins.values():
        if pin["where"] is None or not pin["shapes"]:
            fail(f"pin {pin['name']} is not placed")
        x, y = pin["where"]
        pin["shapes"] = [(layer, ((x + x0) / units, (y + y0) / units, (x + x1) / units, (y + y1) / units))
                         for layer, (x0, y0, x1, y1) in pin["shapes"]]
    return (die[2] / units, die[3] / units), pins


def side_of(box, die):
    """Name the die edge that a shape touches."""
    x0, y0, x1, y1 = box
    touches = [side for side, on in zip(SIDES, (x0 == 0, y1 == die[1], x1 == die[0], y0 == 0)) if on]
    return touches[0] if len(touches) == 1 else None


def bus_name(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def signal_rows(pins, die):
    """Group the signal pins by bus, side and layer, ordered along each edge."""
    groups = {}
    sizes = set()
    for pin in pins.values():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if len(pin["shapes"]) != 1:
            fail(f"pin {pin['name']} has {len(pin['shapes'])} shapes, expected one")
        layer, box = pin["shapes"][0]
        side = side_of(box, die)
        if side is None:
            fail(f"pin {pin['name']} does not sit on exactly one die edge")
        sizes.add((layer, round(box[2] - box[0], 3), round(box[3] - box[1], 3)))
        base, bit = bus_name(pin["name"])
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        groups.setdefault((base, side, layer, pin["direction"]), []).append((bit, centre))

    rows = []
    for (base, side, layer, direction), members in groups.items():
        members.sort(key=lambda member: -1 if member[0] is None else member[0])
        along = 1 if side in ("west", "east") else 0
        positions = [centre[along] for _, centre in members]
        fixed = {round(centre[1 - along], 2) for _, centre in members}
        if len(fixed) != 1:
            fail(f"{base} on the {side} edge is not in one line")
        steps = [b - a for a, b in zip(positions, positions[1:])]
        if steps and not (all(step > 0 for step in steps) or all(step < 0 for step in steps)):
            fail(f"{base} on the {side} edge is not in bit order")
        bits = [bit for bit, _ in members]
        if bits[0] is None:
            port = base
        elif bits == list(range(bits[0], bits[-1] + 1)):
            port = f"{base}[{bits[-1]}:{bits[0]}]" if len(bits) > 1 else f"{base}[{bits[0]}]"
        else:
            port = f"{base}[{','.join(str(bit) for bit in bits)}]"
        span = f"{positions[0]:.2f}"
        if len(positions) > 1:
            span = f"{positions[0]:.2f} (bit {bits[0]}) to {positions[-1]:.2f} (bit {bits[-1]})"
        pitch = f"{mean(abs(step) for step in steps):.2f}" if steps else ""
        x, y = (fixed.pop(), span) if along else (span, fixed.pop())
        x = f"{x:.2f}" if isinstance(x, float) else x
        y = f"{y:.2f}" if isinstance(y, float) else y
        rows.append((SIDES.index(side), min(positions), [port, direction.lower(), side, layer, x, y, pitch]))
    return [row for _, _, row in sorted(rows)], sizes


def supply_rows(pins):
    """Group each supply pin's shapes by layer, width and height."""
    rows = []
    for pin in pins.values():
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        groups = {}
        tallest = max(y1 - y0 for _, (_, y0, _, y1) in pin["shapes"])
        for layer, (x0, y0, x1, y1) in pin["shapes"]:
            if y1 - y0 <= x1 - x0:
                fail(f"supply pin {pin['name']} has a shape that is not vertical on {layer}")
            full = y1 - y0 > 0.99 * tallest
            groups.setdefault((layer, round(x1 - x0, 3), full), []).append((x0, y0, x1, y1))
        for (layer, width, full), boxes in sorted(groups.items(), key=lambda item: -len(item[1])):
            centres = sorted({round((x0 + x1) / 2, 3) for x0, _, x1, _ in boxes})
            steps = [b - a for a, b in zip(centres, centres[1:])]
            pitch = f"{mean(steps):.2f}" if steps else ""
            span = f"{centres[0]:.2f}" if len(centres) == 1 else f"{centres[0]:.2f} to {centres[-1]:.2f}"
            heights = ", ".join(f"{y0:.2f} to {y1:.2f}" for y0, y1 in sorted({(round(b[1], 2), round(b[3], 2)) for b in boxes}))
            if full:
                heights = f"{min(b[1] for b in boxes):.2f} to {max(b[3] for b in boxes):.2f}"
            rows.append([pin["name"], layer, str(len(boxes)), f"{width:g}", span, pitch, heights])
    if not rows:
        fail("no supply pin")
    return rows


def list_table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        for index, cell in enumerate(row):
            cell = f"``{cell}``" if index == 0 and row is not header else cell
            lines.append(f"   {'*' if index == 0 else ' '} - {cell}".rstrip())
    return lines


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: pin_table.py ROUTED.def OUT.rst")
    def_path, out_path = sys.argv[1:]
    print(f"pin table: reading {def_path}", flush=True)
    die, pins = read_pins(def_path)
    print(f"pin table: die {die[0]:g} x {die[1]:g} um, {len(pins)} pins")

    signals, sizes = signal_rows(pins, die)
    supplies = supply_rows(pins)
    for layer, width, height in sorted(sizes):
        print(f"pin table: signal pins on {layer} are {width:g} x {height:g} um")

    lines = [f".. Generated by scripts/pin_table.py from {def_path}; do not edit.", ""]
    lines += list_table(["Port", "Direction", "Side", "Layer", "x (um)", "y (um)", "Pitch (um)"], signals)
    lines += [""]
    lines += list_table(["Net", "Layer", "Shapes", "Width (um)", "x (um)", "Pitch (um)", "y (um)"], supplies)
    with open(out_path, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"pin table: {len(signals)} signal rows and {len(supplies)} supply rows in {out_path}")


if __name__ == "__main__":
    main()
