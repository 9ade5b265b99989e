"""Hand-off clock-to-output by corner and the GDS outline"""

import re
import sys

import klayout.db as kdb

corners = ["fast", "typ", "slow"]
failures = 0


def verdict(name, ok, text):
    global failures
    print(f"{'PASS' if ok else 'FAIL'}  {name:<28} {text}")
    if not ok:
        failures += 1


def clock_to_output(liberty):
    """Smallest table entry of each output's clock arc, by output"""
    text = open(liberty).read()
    arcs = {}
    for pin in re.finditer(r'pin\("([^"]+)"\)\s*\{\s*direction : output;(.*?)\n    \}', text, re.S):
        name, body = pin.groups()
        for timing in re.finditer(r'timing_type : (?:rising|falling)_edge;(.*?)\n      \}', body, re.S):
            for table in re.finditer(r'cell_(?:rise|fall)\([^)]*\)\s*\{\s*values\(([^;]*)\);', timing.group(1)):
                values = [float(v) for v in re.findall(r'-?[0-9.]+(?:e-?[0-9]+)?', table.group(1))]
                arcs[name] = min(arcs.get(name, values[0]), min(values))
    return arcs


folder, design, counts = sys.argv[1], sys.argv[2], sys.argv[3]
_, _, die_width, die_height, pin_count = open(counts).read().split()
die_width, die_height, pin_count = float(die_width), float(die_height), int(pin_count)

# Compare clock-to-output between corners
print(f"reading the timing models in {folder}")
delays = {corner: clock_to_output(f"{folder}/{design}_{corner}.lib") for corner in corners}
outputs = sorted(delays["slow"])
verdict("lib/clock_to_output", len(outputs) > 0 and all(delays[c].keys() == delays["slow"].keys() for c in corners),
        f"{len(outputs)} outputs with a clock arc in every corner")
if outputs:
    worst = max(outputs, key=lambda name: delays["fast"][name] / delays["slow"][name])
    ordered = [name for name in outputs
               if delays["fast"].get(name, 1e9) < delays["typ"].get(name, 1e9) < delays["slow"][name]]
    verdict("lib/fast_below_slow", len(ordered) == len(outputs),
            f"{len(ordered)} of {len(outputs)} outputs fast < typ < slow, closest {worst}: "
            + ", ".join(f"{c} {delays[c].get(worst, float('nan')):.3f} ns" for c in corners))
    for corner in corners:
        print(f"      clock to output at {corner:<4}  {min(delays[corner].values()):.3f} to {max(delays[corner].values()):.3f} ns")

# Check the GDS top cell and its extent
print(f"reading {folder}/{design}.gds")
layout = kdb.Layout()
layout.read(f"{folder}/{design}.gds")
tops = [cell.name for cell in layout.top_cells()]
verdict("gds/top", tops == [design], f"top cells {tops}")
if design in tops:
    box = layout.cell(design).dbbox()
    verdict("gds/extent", abs(box.width() - die_width) < 0.01 and abs(box.height() - die_height) < 0.01,
            f"{box.width():.3f} x {box.height():.3f} um, die {die_width} x {die_height} um")

    # Count pin shapes (datatype 2) and pin labels (datatype 25)
    shapes = labels = 0
    for index in layout.layer_indexes():
        datatype = layout.get_info(index).datatype
        for shape in layout.cell(design).shapes(index).each():
            if datatype == 2 and not shape.is_text():
                shapes += 1
            elif datatype == 25 and shape.is_text():
                labels += 1
    verdict("gds/pins", labels == pin_count and shapes >= pin_count,
            f"{labels} labels and {shapes} pin shapes for {pin_count} pins")

print(f"view check: {'FAIL' if failures else 'PASS'}")
sys.exit(1 if failures else 0)
