#!/usr/bin/env python3
"""ECO 4 gate map on the spare islands"""

import argparse
import collections
import re
import sys

# The fix as gates: name, spare role, inputs by pin, output signal.
# Signals in lower case are found in the start database by function;
# the others are the fix's own nets.
GATES = [
    ("first_wait", "nor2", {"A": "status_seen", "B": "status_resend"}, "eco4_first_wait"),
    ("pend_idle", "nor2", {"A": "coef_waiting", "B": "eco4_first_wait"}, "eco4_pend_idle"),
    ("lost_held_n", "nand2", {"A": "eco4_lost", "B": "eco4_lost_keep_n"}, "eco4_lost_held_n"),
    ("pend_kept", "nand2", {"A": "eco4_pend_idle", "B": "eco4_lost_held_n"}, "eco4_pend_kept"),
    ("pend_rest_n", "aoi21", {"A1": "eco4_pend", "A2": "eco4_pend_kept", "B1": "coef_write"}, "eco4_pend_rest_n"),
    ("idle_next", "nor2", {"A": "state_next_1", "B": "state_next_0"}, "eco4_idle_next"),
    ("seen_n", "inv", {"A": "status_seen"}, "eco4_seen_n"),
    ("busy_seen", "nor2", {"A": "eco4_idle_next", "B": "eco4_seen_n"}, "eco4_busy_seen"),
    ("pend_busy_n", "oai21", {"A1": "eco4_busy_seen", "A2": "lnk_reset", "B1": "eco4_pend"},
     "eco4_pend_busy_n"),
    ("pend_next", "nand2", {"A": "eco4_pend_rest_n", "B": "eco4_pend_busy_n"}, "eco4_pend_next"),
    ("take_n", "inv", {"A": "status_take"}, "eco4_take_n"),
    ("take_kept", "nor2", {"A": "eco4_take_n", "B": "status_resend"}, "eco4_take_kept"),
    ("lost_set_n", "nand2", {"A": "eco4_pend", "B": "eco4_take_kept"}, "eco4_lost_set_n"),
    ("lost_set", "nor2", {"A": "eco4_lost_set_n", "B": "status_seen"}, "eco4_lost_set"),
    ("lost_keep_n", "nand2", {"A": "write_sticky", "B": "cmd_data_7"}, "eco4_lost_keep_n"),
    ("lost_next_n", "aoi21", {"A1": "eco4_lost", "A2": "eco4_lost_keep_n", "B1": "eco4_lost_set"},
     "eco4_lost_next_n"),
    ("lost_next", "inv", {"A": "eco4_lost_next_n"}, "eco4_lost_next"),
    ("read_7", "mux2", {"S": "sticky_select", "A0": "read_data_7", "A1": "eco4_lost"}, "eco4_read_7"),
]

# Spare flops: name, clock, D, reset (None keeps RESET_B tied high), output
FLOPS = [
    ("pend", "lnk_clk", "eco4_pend_next", None, "eco4_pend"),
    ("lost", "lnk_clk", "eco4_lost_next", "lnk_reset_n", "eco4_lost"),
]

# The offset count's busy flag, cleared by a strobe taken with READ_OFFSET 0.
# These gates are placed after the coefficient mark's, on the spares that it
# leaves free, so that the mark keeps its own map.
OFFSET_GATES = [
    ("busy_kept_n", "oai21", {"A1": "strobe_take_n", "A2": "offset_zero_n", "B1": "busy_next"}, "eco4_busy_kept_n"),
    ("busy_kept", "inv", {"A": "eco4_busy_kept_n"}, "eco4_busy_kept"),
]

# Nets on the path from the bridge's next state to the mark, which arrives
# late in the cycle, weigh more when the gates are placed
CRITICAL = {"state_next_1", "state_next_0", "eco4_idle_next", "eco4_busy_seen", "eco4_pend_busy_n",
            "eco4_pend_next"}
CRITICAL_WEIGHT = 4

OUTPUT_PINS = {"inv": "Y", "nand2": "Y", "nor2": "Y", "aoi21": "Y", "oai21": "Y", "xor2": "X", "mux2": "X",
               "buf8": "X"}
FANOUT_LIMIT = 8


def read_def(path):
    cells = {}
    nets = {}
    section = None
    current = None
    with open(path) as file:
        for line in file:
            text = line.strip()
            if text.startswith("COMPONENTS "):
                section = "cells"
                continue
            if text.startswith("NETS "):
                section = "nets"
                continue
            if text.startswith("END COMPONENTS") or text.startswith("END NETS"):
                section = None
                continue
            if section == "cells" and text.startswith("- "):
                match = re.match(r"- (\S+) (\S+) .*?(PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
                if match:
                    cells[match.group(1)] = (match.group(2), int(match.group(4)) / 1000, int(match.group(5)) / 1000)
            elif section == "nets":
                if text.startswith("- "):
                    current = text.split()[1]
                    nets[current] = []
                    text = text[2 + len(current):]
                if current is None or text.startswith("+") or text.startswith("NEW"):
                    if text.endswith(";"):
                        current = None
                    continue
                for inst, pin in re.findall(r"\( (\S+) (\S+) \)", text):
                    nets[current].append((inst, pin))
                if text.endswith(";"):
                    current = None
    return cells, nets


def read_liberty(path):
    """Pin directions and output functions of each cell"""
    cells = {}
    cell = pin = None
    with open(path) as file:
        for line in file:
            match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                cells[cell] = {"inputs": [], "outputs": {}}
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match and cell:
                pin = match.group(1)
                continue
            match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
            if match and cell and pin:
                if match.group(1) == "input":
                    cells[cell]["inputs"].append(pin)
                else:
                    cells[cell]["outputs"].setdefault(pin, None)
                continue
            match = re.match(r"\s*function\s*:\s*\"([^\"]+)\"", line)
            if match and cell and pin:
                cells[cell]["outputs"][pin] = match.group(1)
    return cells


def python_expression(function):
    text = function.replace("*", "&").replace("+", "|").replace("!", "~")
    return re.sub(r"(\w+)'", r"~\1", text)


class Netlist:
    def __init__(self, def_path, liberty_path):
        self.cells, self.nets = read_def(def_path)
        self.library = read_liberty(liberty_path)
        self.pins = collections.defaultdict(dict)
        self.driver = {}
        for net, terms in self.nets.items():
            for inst, pin in terms:
                self.pins[inst][pin] = net
                master = self.cells.get(inst, ("",))[0]
                if pin in self.library.get(master, {}).get("outputs", {}):
                    self.driver[net] = (inst, pin)

    def master(self, inst):
        return self.cells[inst][0]

    def loads(self, net):
        return [(inst, pin) for inst, pin in self.nets[net] if (inst, pin) != self.driver.get(net) and inst != "PIN"]

    def flop(self, name):
        """Register instance of an RTL register name"""
        found = [inst for inst in self.cells if inst.replace("\\", "") == name
                 or inst.replace("\\", "").startswith(name + "$")]
        if len(found) != 1:
            sys.exit(f"fix map: register {name} matches {len(found)} cells")
        return found[0]

    def position(self, net):
        inst = self.driver.get(net, (None,))[0]
        if inst is None:
            inst = self.nets[net][0][0]
        return self.cells[inst][1:]

    def value(self, net, variables, cache, depth=24):
        """Bit-parallel value of a net over the given variables, or None"""
        if net in variables:
            return variables[net]
        if net in cache:
            return cache[net]
        cache[net] = None
        driver = self.driver.get(net)
        if driver is None or depth == 0:
            return None
        inst, pin = driver
        cell = self.library.get(self.master(inst))
        function = cell["outputs"].get(pin) if cell else None
        if not function or "IQ" in function or "CLK" in function:
            return None
        values = {}
        for name in re.findall(r"[A-Za-z_]\w*", function):
            source = self.pins[inst].get(name)
            value = None if source is None else self.value(source, variables, cache, depth - 1)
            if value is None:
                return None
            values[name] = value
        result = eval(python_expression(function), {}, values) & variables["__mask__"]
        cache[net] = result
        return result

    def nets_near(self, sources, depth):
        """Nets reached from the source nets through up to depth cells"""
        seen = set(sources)
        frontier = list(sources)
        for _ in range(depth):
            following = []
            for net in frontier:
                for inst, pin in self.loads(net):
                    cell = self.library.get(self.master(inst))
                    if not cell or any("IQ" in str(f) for f in cell["outputs"].values()):
                        continue
                    for output in cell["outputs"]:
                        out_net = self.pins[inst].get(output)
                        if out_net and out_net not in seen:
                            seen.add(out_net)
                            following.append(out_net)
            frontier = following
        return seen

    def find(self, variables_nets, function, depth=4):
        """Nets whose value over the variables equals function(bits)"""
        count = len(variables_nets)
        size = 1 << count
        mask = (1 << size) - 1
        variables = {"__mask__": mask}
        for index, net in enumerate(variables_nets):
            pattern = 0
            for row in range(size):
                if row >> index & 1:
                    pattern |= 1 << row
            variables[net] = pattern
        target = 0
        for row in range(size):
            if function([row >> index & 1 for index in range(count)]):
                target |= 1 << row
        cache = {}
        return sorted(net for net in self.nets_near(variables_nets, depth)
                      if self.value(net, variables, cache) == target)


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("liberty")
    parser.add_argument("-o", "--changes", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    netlist = Netlist(args.def_file, args.liberty)
    print(f"fix map: {len(netlist.cells)} cells, {len(netlist.nets)} nets read")

    # Name the registers and pins that the fix reads
    def q(name):
        return netlist.pins[netlist.flop(name)]["Q"]

    def d(name):
        return netlist.pins[netlist.flop(name)]["D"]

    waiting = q("u_cfg.coef_waiting")
    request = q("u_cfg.u_status_req_sync.q")
    acknowledge = q("u_cfg.status_ack")
    fresh = q("u_cfg.status_data[16]")
    command = q("u_ctrl.cmd_write")
    address = [q(f"u_ctrl.cmd_addr[{bit}]") for bit in range(16)]
    gate_cell = [inst for inst in netlist.cells if inst.replace("\\", "") == "u_cfg.u_coef_wait_gate.u_cell"]
    if len(gate_cell) != 1:
        sys.exit("fix map: no clock gate of the waiting coefficient word")

    # Find each signal by function, every net that carries it
    def is_sticky(bits):
        return all(bits[bit] == (bit == 1) for bit in range(16))

    busy = netlist.flop("u_loc.u_rd_ctrl.offset_busy")
    signals = {
        "busy_next": [netlist.pins[busy]["D"]],
        "state_next_1": [d("u_cfg.cfg_state[1]")],
        "state_next_0": [d("u_cfg.cfg_state[0]")],
        "coef_write": [netlist.pins[gate_cell[0]]["GATE"]],
    }
    searches = {
        "status_seen": ([q("u_cfg.status_seen")], lambda b: b[0], 2),
        "coef_waiting": ([waiting], lambda b: b[0], 2),
        "status_take": ([request, acknowledge], lambda b: b[0] and not b[1], 4),
        "status_resend": ([request, acknowledge, fresh], lambda b: b[0] and not b[1] and b[2], 4),
        "write_sticky": ([command] + address, lambda b: b[0] and is_sticky(b[1:]), 6),
        "cmd_data_7": ([q("u_ctrl.cmd_data[7]")], lambda b: b[0], 3),
        "sticky_select": (address, is_sticky, 6),
        "strobe_take_n": ([q(f"u_loc.u_rd_ctrl.{name}") for name in ("strobe_q", "strobe_prev", "coef_loaded",
                                                                     "ref_valid")] + [q("u_cfg.cfg_valid")],
                          lambda b: not (b[0] and not b[1] and b[2] and b[3] and b[4]), 4),
        "offset_zero_n": ([q(f"u_cfg.read_offset[{bit}]") for bit in range(16)], any, 6),
    }

    # Take a signal's complement through a spare inverter where no net with
    # room carries the signal itself
    for signal, (variables, function, depth) in searches.items():
        nets = netlist.find(variables, function, depth)
        if any(len(netlist.loads(net)) < FANOUT_LIMIT for net in nets):
            signals[signal] = nets
            continue
        complement = netlist.find(variables, lambda b, function=function: not function(b), depth)
        if not complement:
            sys.exit(f"fix map: no net carries {signal} or its complement")
        signals[signal + "_n"] = complement
        gates = GATES if any(signal in inputs.values() for name, role, inputs, output in GATES) else OFFSET_GATES
        gates.insert(0, (signal + "_inverted", "inv", {"A": signal + "_n"}, "eco4_" + signal))
        for index, (name, role, inputs, output) in enumerate(gates):
            gates[index] = (name, role, {pin: "eco4_" + signal if source == signal else source
                                         for pin, source in inputs.items()}, output)
        print(f"fix map: {signal} taken from its complement through an inverter")

    # Read data bit 7: the net that feeds every return FIFO entry's bit 7
    entries = [netlist.flop(f"u_ctrl.u_fifo.entry[{32 * slot + 7}]") for slot in range(4)]
    cones = []
    for entry in entries:
        cone = set()
        frontier = [netlist.pins[entry]["D"]]
        for _ in range(3):
            following = []
            for net in frontier:
                cone.add(net)
                driver = netlist.driver.get(net)
                if driver and not netlist.master(driver[0]).startswith("sg13g2_sdf"):
                    following += [source for pin, source in netlist.pins[driver[0]].items() if pin != driver[1]]
            frontier = following
        cones.append(cone)
    common = sorted(set.intersection(*cones))
    if len(common) != 1:
        sys.exit(f"fix map: read data bit 7 is {common}, not one net")
    signals["read_data_7"] = common

    # Reset tap of the mark: the net nearest the flops that lies on the reset
    # path of every register that the mark reads, active high, so that the
    # reset reaches the mark's gates before it can change them
    def reset_path(inst):
        path = []
        net = netlist.pins[inst].get("RESET_B")
        inverted = False
        while net is not None and net in netlist.driver:
            path.append((net, inverted))
            driver, pin = netlist.driver[net]
            master = netlist.master(driver)
            if not re.match(r"sg13g2_(buf|inv)_", master):
                break
            inverted ^= master.startswith("sg13g2_inv_")
            net = netlist.pins[driver].get("A")
        return path

    readers = ["u_cfg.cfg_state[0]", "u_cfg.cfg_state[1]", "u_cfg.coef_waiting", "u_cfg.status_seen",
               "u_cfg.status_ack", "u_cfg.u_status_req_sync.q"]
    paths = [reset_path(netlist.flop(name)) for name in readers]
    common = [step for step in paths[0] if all(step in path for path in paths[1:]) and step[1]]
    taps = [net for net, inverted in common if len(netlist.loads(net)) < FANOUT_LIMIT]
    if not taps:
        sys.exit("fix map: no common active-high net of the link reset tree with room")
    signals["lnk_reset"] = taps[:1]

    # Reset nets of the link side's registers
    resets = set()
    for inst in netlist.cells:
        name = inst.replace("\\", "")
        if name.startswith("u_ctrl.sticky[") and "RESET_B" in netlist.pins[inst]:
            resets.add(netlist.pins[inst]["RESET_B"])
    signals["lnk_reset_n"] = sorted(resets)

    # Pins that the fix moves to its own nets: the read data's loads to the
    # multiplexer, and the offset count's busy flag to the gate that clears it
    # on a strobe taken with READ_OFFSET 0
    moved_pins = {"eco4_read_7": netlist.loads(signals["read_data_7"][0]), "eco4_busy_kept": [(busy, "D")]}
    moved_points = {net: [netlist.cells[inst][1:] for inst, pin in pins] for net, pins in moved_pins.items()}

    report = open(args.report, "w")
    report.write("signal\tnet\tdriver\tx_um\ty_um\tloads\n")
    for signal, found in sorted(signals.items()):
        if not found:
            sys.exit(f"fix map: no net carries {signal}")
        for net in found:
            x, y = netlist.position(net)
            report.write(f"{signal}\t{net}\t{netlist.driver.get(net, ('-',))[0]}\t{x:.1f}\t{y:.1f}\t"
                         f"{len(netlist.loads(net))}\n")
        print(f"fix map: {signal} on {len(found)} nets, {', '.join(found[:4])}")

    # Islands and their free spares by role
    islands = collections.defaultdict(dict)
    for inst, (master, x, y) in netlist.cells.items():
        match = re.fullmatch(r"spare_(\d+)_([a-z0-9]+?)(_lnk|_loc)?", inst)
        if match and not match.group(2).startswith("tie"):
            role = match.group(2) + (match.group(3) or "")
            islands[int(match.group(1))][role] = inst
    free = {(island, role): inst for island, roles in islands.items() for role, inst in roles.items()}
    print(f"fix map: {len(islands)} islands, {len(free)} spare cells")

    # Place one group of gates and flops on the free spares
    def place_group(gates, flops, free):
        # Place each gate on the free spare of its role nearest its pins, again
        # with the gates' places known, until nothing moves
        own = {gate[3] for gate in gates} | {flop[4] for flop in flops}
        users = collections.defaultdict(list)
        for name, role, inputs, output in gates:
            for signal in inputs.values():
                users[signal].append(name)
        for name, clock, data, reset, output in flops:
            users[data].append(name)

        places = {}
        choice = {}

        def signal_place(signal):
            if signal in own:
                return places.get(producer[signal])
            return None

        producer = {gate[3]: gate[0] for gate in gates}
        producer.update({flop[4]: flop[0] for flop in flops})
        units = [(name, role, inputs, output) for name, role, inputs, output in gates] + \
                [(name, "ff_" + clock.split("_")[0], {"D": data}, output) for name, clock, data, reset, output in flops]

        def fixed_points(unit):
            name, role, inputs, output = unit
            points = []
            for signal in inputs.values():
                if signal in own:
                    place = signal_place(signal)
                    if place:
                        points.append(place)
                else:
                    here = places.get(name)
                    copies = signals[signal]
                    copy = copies[0] if here is None else min(copies, key=lambda net: distance(netlist.position(net), here))
                    points.append(netlist.position(copy))
            for user in users[output]:
                if user in places:
                    points.append(places[user])
            points += moved_points.get(output, [])
            return points

        # Start every gate at the centre of the signals found on one net alone
        read = {signal for gate in gates for signal in gate[2].values()}
        read |= {flop[2] for flop in flops} | {flop[3] for flop in flops}
        single = [netlist.position(nets[0]) for signal, nets in signals.items() if len(nets) == 1 and signal in read]
        start = (sum(p[0] for p in single) / len(single), sum(p[1] for p in single) / len(single))
        for unit in units:
            places[unit[0]] = start

        for sweep in range(8):
            taken = set()
            moved = 0
            order = sorted(units, key=lambda unit: -len(fixed_points(unit)))
            for unit in order:
                name, role = unit[0], unit[1]
                points = fixed_points(unit) or [(0.0, 0.0)]
                centre = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
                best = min((distance(centre, netlist.cells[inst][1:]), key) for key, inst in free.items()
                           if key[1] == role and key not in taken)
                taken.add(best[1])
                if choice.get(name) != best[1]:
                    moved += 1
                choice[name] = best[1]
                places[name] = netlist.cells[free[best[1]]][1:]
            if moved == 0:
                break
        print(f"fix map: gates placed after {sweep + 1} sweeps")

        # Then move gates to free spares, or swap two gates of one kind, while the
        # new wire, each net by its pins' bounding box and the late nets four
        # times over, gets shorter
        def wire(where):
            total = 0.0
            for signal in own:
                points = [where[producer[signal]]] + [where[user] for user in users[signal]]
                points += moved_points.get(signal, [])
                weight = CRITICAL_WEIGHT if signal in CRITICAL else 1
                total += weight * (max(p[0] for p in points) - min(p[0] for p in points) +
                                   max(p[1] for p in points) - min(p[1] for p in points))
            for name, role, inputs, output in units:
                for signal in inputs.values():
                    if signal not in own:
                        weight = CRITICAL_WEIGHT if signal in CRITICAL else 1
                        total += weight * min(distance(netlist.position(net), where[name]) for net in signals[signal])
            return total

        where = dict(places)
        cost = wire(where)
        for sweep in range(30):
            best = None
            taken = set(choice.values())
            for name, role, inputs, output in units:
                options = [("move", key) for key in free if key[1] == role and key not in taken]
                options += [("swap", other[0]) for other in units if other[1] == role and other[0] > name]
                for kind, target in options:
                    trial = dict(where)
                    if kind == "move":
                        trial[name] = netlist.cells[free[target]][1:]
                    else:
                        trial[name], trial[target] = where[target], where[name]
                    trial_cost = wire(trial)
                    if trial_cost < cost - 0.5 and (best is None or trial_cost < best[0]):
                        best = (trial_cost, name, kind, target)
            if best is None:
                break
            cost, name, kind, target = best
            if kind == "move":
                choice[name] = target
                where[name] = netlist.cells[free[target]][1:]
            else:
                choice[name], choice[target] = choice[target], choice[name]
                where[name], where[target] = where[target], where[name]
        places.update(where)
        print(f"fix map: {sweep} moves and swaps shorten the new wire to {cost:.0f} um")
        return units, own, choice, places

    units, own, choice, places = place_group(GATES, FLOPS, free)
    left = {key: inst for key, inst in free.items() if key not in choice.values()}
    offset_units, offset_own, offset_choice, offset_places = place_group(OFFSET_GATES, [], left)
    units += offset_units
    own |= offset_own
    choice.update(offset_choice)
    places.update(offset_places)

    # Take the copy of each found signal nearest its user, under the fanout limit
    added = collections.Counter()

    def nearest(signal, point):
        options = [net for net in signals[signal] if len(netlist.loads(net)) + added[net] < FANOUT_LIMIT]
        if not options:
            sys.exit(f"fix map: every net of {signal} is at the fanout limit")
        net = min(options, key=lambda net: distance(netlist.position(net), point))
        added[net] += 1
        return net

    changes = open(args.changes, "w")
    report.write("\ngate\trole\tisland\tcell\tx_um\ty_um\tinputs\toutput\n")
    net_pins = collections.defaultdict(list)
    for name, role, inputs, output in units:
        inst = free[choice[name]]
        place = places[name]
        connected = []
        for pin, signal in inputs.items():
            net = signal if signal in own else nearest(signal, place)
            changes.write(f"connect\t{inst}\t{pin}\t{net}\n")
            net_pins[net].append(place)
            connected.append(f"{pin}={net}")
        report.write(f"{name}\t{role}\t{choice[name][0]}\t{inst}\t{place[0]:.1f}\t{place[1]:.1f}\t"
                     f"{' '.join(connected)}\t{output}\n")
        out_pin = "Q" if role.startswith("ff_") else OUTPUT_PINS[role]
        changes.write(f"connect\t{inst}\t{out_pin}\t{output}\n")
        net_pins[output].insert(0, place)

    # Clock and reset of each spare flop from the nearest leaf of flops and
    # reset net with room, so that no clock gate's leaf takes more load
    report.write("\nflop\tpin\tnet\tloads_before\tx_um\ty_um\tdistance_um\n")
    leaves = [net for net in netlist.nets if re.fullmatch(r"clknet_leaf_\d+_lnk_clk", net)]
    for name, clock, data, reset, output in FLOPS:
        inst = free[choice[name]]
        place = places[name]
        room = [net for net in leaves if len(netlist.loads(net)) < FANOUT_LIMIT
                and all(netlist.master(inst).startswith("sg13g2_sdf") for inst, pin in netlist.loads(net))]
        leaf = min(room, key=lambda net: distance(netlist.position(net), place))
        changes.write(f"connect\t{inst}\tCLK\t{leaf}\n")
        leaf_place = netlist.position(leaf)
        report.write(f"{name}\tCLK\t{leaf}\t{len(netlist.loads(leaf))}\t{leaf_place[0]:.1f}\t{leaf_place[1]:.1f}\t"
                     f"{distance(leaf_place, place):.1f}\n")
        if reset:
            net = nearest(reset, place)
            changes.write(f"connect\t{inst}\tRESET_B\t{net}\n")
            reset_place = netlist.position(net)
            report.write(f"{name}\tRESET_B\t{net}\t{len(netlist.loads(net))}\t{reset_place[0]:.1f}\t"
                         f"{reset_place[1]:.1f}\t{distance(reset_place, place):.1f}\n")

    # Move the pins to the fix's nets
    for net, pins in sorted(moved_pins.items()):
        for inst, pin in pins:
            changes.write(f"connect\t{inst}\t{pin}\t{net}\n")
            net_pins[net].append(netlist.cells[inst][1:])

    # Estimate each new wire by its pins' bounding box
    report.write("\nnet\tpins\tlength_um\n")
    total = 0.0
    for net, points in sorted(net_pins.items()):
        if net not in own:
            points = points + [netlist.position(net)]
        xs = [p[0] for p in points]
        ys = [p[1] for p in points]
        length = max(xs) - min(xs) + max(ys) - min(ys)
        total += length
        report.write(f"{net}\t{len(points)}\t{length:.0f}\n")
    report.write(f"total\t\t{total:.0f}\n")
    print(f"fix map: {len(units)} spare cells taken, about {total:.0f} um of new wire")
    changes.close()
    report.close()


if __name__ == "__main__":
    main()
