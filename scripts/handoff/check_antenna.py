"""Antenna data of the abstract against the layout"""

import os
import re

import odb
from openroad import Design, Tech

# Lines that a LEF pin may carry about antennas
KNOWN = {"ANTENNAPARTIALMETALAREA", "ANTENNAPARTIALMETALSIDEAREA", "ANTENNAPARTIALCUTAREA",
         "ANTENNADIFFAREA", "ANTENNAMODEL", "ANTENNAGATEAREA",
         "ANTENNAMAXAREACAR", "ANTENNAMAXSIDEAREACAR", "ANTENNAMAXCUTCAR"}

# The abstract prints areas to six decimals
TOLERANCE = 1e-6

failures = 0


def verdict(name, ok, text):
    global failures
    print(f"{'PASS' if ok else 'FAIL'}  {name:<28} {text}", flush=True)
    if not ok:
        failures += 1


def listed(names):
    return ", ".join(names[:5]) + (f" and {len(names) - 5} more" if len(names) > 5 else "")


def net_layers(bterm):
    """Routing layers of a pin and of its net inside the block"""
    layers = {box.getTechLayer().getName() for bpin in bterm.getBPins() for box in bpin.getBoxes()}
    wire = bterm.getNet().getWire()
    if wire:
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        while (opcode := decoder.next()) != odb.dbWireDecoder.END_DECODE:
            if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                          odb.dbWireDecoder.VWIRE):
                layers.add(decoder.getLayer().getName())
            elif opcode in (odb.dbWireDecoder.TECH_VIA, odb.dbWireDecoder.VIA):
                via = decoder.getTechVia() if opcode == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
                layers.update({via.getTopLayer().getName(), via.getBottomLayer().getName()})
    return layers


def layout_antenna(block):
    """Gate and diffusion area that each signal pin reaches, from the kit's cell views"""
    pins = {}
    unknown = set()
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        gate = diff = 0.0
        diodes = 0
        for iterm in bterm.getNet().getITerms():
            mterm = iterm.getMTerm()
            master = mterm.getMaster().getName()
            diff_areas = [area for area, _ in mterm.getDiffArea()]
            gate_areas = []
            if mterm.hasDefaultAntennaModel():
                gate_areas = [area for area, _ in mterm.getDefaultAntennaModel().getGateArea()]
            if mterm.getIoType() == "INPUT" and master == "sg13g2_antennanp":
                diodes += 1
            elif mterm.getIoType() == "INPUT" and not gate_areas:
                unknown.add(f"{master}/{mterm.getName()}")
            elif mterm.getIoType() != "INPUT" and not diff_areas:
                unknown.add(f"{master}/{mterm.getName()}")
            gate += sum(gate_areas)
            diff += sum(diff_areas)
        pins[bterm.getName()] = {"direction": bterm.getIoType(), "gate": gate, "diff": diff,
                                 "layers": net_layers(bterm), "diodes": diodes}
    return pins, sorted(unknown)


def abstract_antenna(path):
    """Antenna lines of every pin of the abstract, with the model each gate area follows"""
    pins = {}
    name = None
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "PIN":
            name = words[1]
            model = None
            pins[name] = {"gate": [], "diff": [], "unparsed": []}
        elif name and words == ["END", name]:
            name = None
        elif name and words[0].startswith("ANTENNA"):
            entry = pins[name]
            if words[0] not in KNOWN:
                entry["unparsed"].append(line.strip())
            elif words[0] == "ANTENNAMODEL":
                model = words[1]
            elif words[0] in ("ANTENNAGATEAREA", "ANTENNADIFFAREA"):
                match = re.fullmatch(r"\S+ (\S+) LAYER (\S+)", " ".join(words))
                if not match:
                    entry["unparsed"].append(line.strip())
                    continue
                value, layer = float(match.group(1)), match.group(2)
                if words[0] == "ANTENNAGATEAREA":
                    entry["gate"].append((model, value, layer))
                else:
                    entry["diff"].append((value, layer))
    return pins


# Read the kit's views and the final layout
buffer_ram = os.environ.get("BUFFER_RAM") or "RM_IHPSG13_2P_512x32_c2_bm_bist"
tech = Tech()
for lef in [f"{os.environ['PLATFORM_DIR']}/lef/sg13g2_tech.lef",
            f"{os.environ['PLATFORM_DIR']}/lef/sg13g2_stdcell.lef",
            f"{os.environ['SRAM_DIR']}/lef/{buffer_ram}.lef",
            f"{os.environ['SRAM_DIR']}/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef"]:
    tech.readLef(lef)
design = Design(tech)
print(f"reading {os.environ['DEF']}", flush=True)
design.readDef(os.environ["DEF"])

# Recompute each pin's areas from the layout
print("summing the cell pins' antenna areas on every pin's net", flush=True)
expected, unknown = layout_antenna(design.getBlock())
verdict("antenna/cell_views", not unknown,
        "every cell pin on a pin's net has its area in the kit" if not unknown
        else f"no area in the kit for {listed(unknown)}")

# Only the kit's default model is recomputed
oxide2 = [layer.getName() for layer in tech.getDB().getTech().getLayers() if layer.hasOxide2AntennaRule()]
verdict("antenna/kit_model", not oxide2,
        "the kit's rules use OXIDE1 alone" if not oxide2 else f"OXIDE2 rules on {listed(oxide2)}")

print(f"reading {os.environ['LEF']}", flush=True)
abstract = abstract_antenna(os.environ["LEF"])
unparsed = [f"{name}: {line}" for name, entry in abstract.items() for line in entry["unparsed"]]
verdict("antenna/lines", not unparsed, "every antenna line read" if not unparsed else listed(unparsed))

# Compare pin by pin
missing = {"gate": [], "diff": []}
wrong = {"gate": [], "diff": []}
extra = {"gate": [], "diff": []}
bad_model, bad_layer = [], []
for name, facts in sorted(expected.items()):
    entry = abstract.get(name, {"gate": [], "diff": []})
    lines = {"gate": [(value, layer) for _, value, layer in entry["gate"]], "diff": entry["diff"]}
    for kind in ("gate", "diff"):
        if facts[kind] == 0:
            if lines[kind]:
                extra[kind].append(name)
        elif not lines[kind]:
            missing[kind].append(name)
        else:
            value = sum(value for value, _ in lines[kind])
            if abs(value - facts[kind]) > TOLERANCE:
                wrong[kind].append(f"{name} LEF {value:.6f} DEF {facts[kind]:.6f}")
            stray = sorted({layer for _, layer in lines[kind]} - facts["layers"])
            if stray:
                bad_layer.append(f"{name} {kind} area on {' '.join(stray)}")
    if any(model != "OXIDE1" for model, _, _ in entry["gate"]):
        bad_model.append(name)

inputs = [name for name, facts in expected.items() if facts["direction"] == "INPUT"]
outputs = [name for name, facts in expected.items() if facts["direction"] == "OUTPUT"]
others = [name for name, facts in expected.items() if facts["direction"] not in ("INPUT", "OUTPUT")]
verdict("antenna/directions", not others, f"{len(inputs)} inputs, {len(outputs)} outputs"
        + (f", also {listed(others)}" if others else ""))

# Every input reaches a gate and every output has a driver
no_gate = [name for name in inputs if expected[name]["gate"] == 0]
no_driver = [name for name in outputs if expected[name]["diff"] == 0]
verdict("antenna/layout", not no_gate and not no_driver,
        "every input reaches a gate and every output a driver" if not no_gate and not no_driver
        else f"inputs without a gate {listed(no_gate)}, outputs without a driver {listed(no_driver)}")

for kind, keyword in (("gate", "ANTENNAGATEAREA"), ("diff", "ANTENNADIFFAREA")):
    carried = [name for name, facts in expected.items() if facts[kind] > 0]
    problems = ([f"{name} missing" for name in missing[kind]] + wrong[kind]
                + [f"{name} not in the DEF" for name in extra[kind]])
    largest = max(carried, key=lambda name: expected[name][kind], default=None)
    agree = len(carried) - len(missing[kind]) - len(wrong[kind])
    verdict(f"antenna/{kind}_area", not problems,
            f"{agree} of {len(carried)} pins carry {keyword} equal to the DEF's"
            + (f", largest {expected[largest][kind]:.4f} um2 on {largest}" if largest else "")
            + (f" {{{listed(problems)}}}" if problems else ""))

verdict("antenna/model", not bad_model,
        "every gate area follows ANTENNAMODEL OXIDE1" if not bad_model
        else f"gate area without ANTENNAMODEL OXIDE1 on {listed(bad_model)}")
verdict("antenna/layer", not bad_layer,
        "every area is stated on a layer of its own net" if not bad_layer
        else f"{listed(bad_layer)}, a layer the net does not use")

# Summarize the diodes
with_diode = [name for name, facts in expected.items() if facts["diodes"]]
print(f"      {len(with_diode)} pins with an antenna diode on their net: {listed(sorted(with_diode))}")

print(f"antenna check: {'FAIL' if failures else 'PASS'}", flush=True)

# openroad -python prints a traceback for SystemExit, so leave without one
os._exit(1 if failures else 0)
