# ----------------------------------------------------------------------------
# metal_patch.py : wire moves and spare cells of the metal patch
# ----------------------------------------------------------------------------

import argparse
import collections
import csv
import re
import sys

EVENT_COUNTERS = {
    "repeat_count": "step",
    "lost_count": "step",
    "drop_count": "event",
    "zero_weight_count": "event",
}

# Spare gates by the logic they can stand for. A pin given as "0" goes to
# the group's tie net, and a repeated net shares one input.
IMPLEMENTATIONS = {
    "NAND2": [("nand2_1", {"A": 0, "B": 1}),
              ("a21oi_1", {"A1": 0, "A2": 1, "B1": "0"}),
              ("o21ai_1", {"A1": 0, "A2": 0, "B1": 1}),
              ("nand3_1", {"A": 0, "B": 1, "C": 1})],
    "NAND3": [("nand3_1", {"A": 0, "B": 1, "C": 2})],
    "NOR2": [("nor2_1", {"A": 0, "B": 1}),
             ("nor3_1", {"A": 0, "B": 1, "C": "0"}),
             ("a21oi_1", {"A1": 0, "A2": 0, "B1": 1})],
    "NOR3": [("nor3_1", {"A": 0, "B": 1, "C": 2})],
    "INV": [("inv_2", {"A": 0}),
            ("xnor2_1", {"A": 0, "B": "0"}),
            ("nand2_1", {"A": 0, "B": 0}),
            ("nor2_1", {"A": 0, "B": 0})],
    "AOI21": [("a21oi_1", {"A1": 0, "A2": 1, "B1": 2})],
    "MUX2": [("mux2_1", {"S": 0, "A0": 1, "A1": 2})],
    "AND2": [("mux2_1", {"S": 0, "A0": "0", "A1": 1})],
    "BUF": [("buf_4", {"A": 0}),
            ("xor2_1", {"A": 0, "B": "0"})],
}
# A rough delay model at the slow corner: intrinsic delay in ns and drive
# in ns per um of the net's length, read off global-route timing of a first
# mapping. It only ranks mappings; sign-off times the result.
INTRINSIC = {"nand2_1": 0.15, "nand3_1": 0.2, "nor2_1": 0.2, "nor3_1": 0.3, "a21oi_1": 0.2,
             "o21ai_1": 0.2, "inv_2": 0.08, "xnor2_1": 0.2, "xor2_1": 0.2, "mux2_1": 0.3,
             "buf_4": 0.15}
DRIVE = {"nand2_1": 0.0015, "nand3_1": 0.0025, "nor2_1": 0.0025, "nor3_1": 0.0045, "a21oi_1": 0.002,
         "o21ai_1": 0.002, "inv_2": 0.0008, "xnor2_1": 0.002, "xor2_1": 0.002, "mux2_1": 0.0013,
         "buf_4": 0.0004, "base": 0.0012}


def wire_delay(kind, length):
    # A weak cell's slew grows with the wire, and the next cell slows with
    # it, so the delay grows faster than the length.
    return DRIVE[kind] * length * (1.0 + length / 500.0)


OUTPUT_PIN = {"nand2_1": "Y", "nand3_1": "Y", "nor2_1": "Y", "nor3_1": "Y", "a21oi_1": "Y",
              "o21ai_1": "Y", "inv_2": "Y", "xnor2_1": "Y", "xor2_1": "X", "mux2_1": "X",
              "buf_4": "X"}


# ----------------------------------------------------------------------------
# Base netlist and layout
# ----------------------------------------------------------------------------

def liberty_directions(path):
    directions = {}
    cell = pin = None
    for line in open(path):
        match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            cell = match.group(1)
            directions[cell] = {}
            continue
        match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
        if match and cell and pin:
            directions[cell][pin] = match.group(1)
    return directions


def read_netlist(path, top):
    text = open(path).read()
    body = text[text.index("module " + top):]
    instances = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.S | re.M):
        cell, name, connections = match.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin in re.finditer(r"\.(\w+)\(([^()]*)\)", connections):
            pins[pin.group(1)] = pin.group(2).strip().lstrip("\\").strip()
        instances[name.lstrip("\\")] = (cell, pins)
    return instances


def read_places(path):
    text = open(path).read()
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    places = {}
    pattern = r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)"
    for match in re.finditer(pattern, section):
        places[match.group(1).replace("\\", "")] = (int(match.group(3)) / 1000.0, int(match.group(4)) / 1000.0)
    return places


class Design:
    def __init__(self, netlist, places, directions):
        self.instances = netlist
        self.places = places
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (cell, pins) in netlist.items():
            for pin, net in pins.items():
                if directions.get(cell, {}).get(pin) == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def cell(self, name):
        return self.instances[name][0]

    def pin(self, name, pin):
        return self.instances[name][1][pin]

    def drives(self, net):
        return self.driver[net][0] if net in self.driver else None

    def register(self, counter, bit):
        matches = [name for name in self.instances
                   if name.startswith(f"u_control_registers.{counter}[{bit}]$")]
        if len(matches) != 1:
            raise RuntimeError(f"{counter}[{bit}]: {len(matches)} registers")
        return matches[0]

    def cone(self, net, stop):
        # combinational fan-in of a net, up to registers and nets in stop
        found = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in stop or current not in self.driver:
                continue
            name, _ = self.driver[current]
            cell = self.cell(name)
            if name in found or "dfr" in cell or "dll" in cell:
                continue
            found.add(name)
            for pin, source in self.instances[name][1].items():
                if source != current:
                    stack.append(source)
        return found


# ----------------------------------------------------------------------------
# Nets of each counter in the base
# ----------------------------------------------------------------------------

def counter_nets(design, counter):
    bits = [design.register(counter, bit) for bit in range(16)]
    value = [design.pin(name, "Q") for name in bits]
    data = [design.pin(name, "D") for name in bits]

    # The top bit's data is NOR(clear, sum): the clear side is the input
    # whose buffer tree does not reach the counter.
    top = design.drives(data[15])
    if design.cell(top) != "sg13g2_nor2_1":
        raise RuntimeError(f"{counter}[15]: data from {design.cell(top)}")
    clear = None
    for pin in ("A", "B"):
        net = design.pin(top, pin)
        walk = design.cone(net, set())
        if not any(design.pin(name, p) in value for name in walk for p in design.instances[name][1]):
            clear = net
    if clear is None:
        raise RuntimeError(f"{counter}: no clear input on bit 15")
    polarity = {clear: 1}
    stack = [clear]
    while stack:
        net = stack.pop()
        name, _ = design.driver[net]
        cell = design.cell(name)
        if not re.match(r"sg13g2_(buf|inv)_\d+$", cell):
            continue
        source = design.pin(name, "A")
        polarity[source] = polarity[net] ^ ("inv" in cell)
        stack.append(source)
    clear_low = [net for net, level in polarity.items() if level == 0]
    if not clear_low:
        raise RuntimeError(f"{counter}: no inverted clear")

    nets = {"value": value, "data": data, "bits": bits, "clear_low": clear_low}
    if EVENT_COUNTERS[counter] == "event":
        # The event enters the chain at bit 0: the gates of bit 0's cone
        # that take a register output other than the counter's own.
        cone = design.cone(data[0], set(clear_low) | set(polarity))
        event = set()
        for name in cone:
            for pin, net in design.instances[name][1].items():
                source = design.drives(net)
                if source and "dfr" in design.cell(source) and net not in value:
                    event.add(net)
        if len(event) != 1:
            raise RuntimeError(f"{counter}: event nets {sorted(event)}")
        nets["event"] = event.pop()
        nets["event_pins"] = sorted((name, pin) for name in cone
                                    for pin, net in design.instances[name][1].items()
                                    if net == nets["event"])
    else:
        # The carry into bit 3: the input of bit 3's sum, other than the
        # bit itself, that also feeds a NAND with that bit.
        low = set()
        for bit in range(3):
            low |= design.cone(data[bit], set(polarity))
        high = set()
        for bit in range(3, 16):
            high |= design.cone(data[bit], set(polarity))
        candidates = set()
        for name in high - low:
            for pin, net in design.instances[name][1].items():
                source = design.drives(net)
                if source in low and net not in value:
                    candidates.add(net)
        # the clear buffers also cross from low to high bits, but their cone
        # holds no counter bit
        candidates = set(net for net in candidates
                         if any(design.pin(name, pin) in value
                                for name in design.cone(net, set()) for pin in design.instances[name][1]))
        if len(candidates) != 1:
            raise RuntimeError(f"{counter}: carry nets {sorted(candidates)}")
        carry = candidates.pop()
        nets["carry"] = carry
        nets["carry_pins"] = sorted((name, pin) for name, pin in design.loads[carry]
                                    if name in high - low)
    return nets


# ----------------------------------------------------------------------------
# Patch logic
# ----------------------------------------------------------------------------

class Patch:
    def __init__(self):
        self.gates = []        # (name, function, inputs, output)
        self.moves = []        # (instance, pin, old net, new net)
        self.starts = {}       # base net -> arrival after the clock, ns
        self.tails = {}        # patch net -> base delay after it, ns

    def gate(self, name, function, inputs, output=None):
        output = output or f"eco_{name}"
        self.gates.append((name, function, list(inputs), output))
        return output


def and_tree(patch, prefix, bits):
    # First level NAND of two or three bits, second level NOR of up to three
    # first-level outputs: returns nets whose AND is the AND of all bits.
    firsts = []
    index = 0
    rest = list(bits)
    while rest:
        take = 3 if len(rest) % 2 else 2
        group, rest = rest[:take], rest[take:]
        firsts.append(patch.gate(f"{prefix}_nand_{index}", "NAND3" if take == 3 else "NAND2", group))
        index += 1
    seconds = []
    index = 0
    while firsts:
        take = 3 if len(firsts) >= 3 and len(firsts) != 4 else 2
        if len(firsts) == 1:
            raise RuntimeError("first level left one output")
        group, firsts = firsts[:take], firsts[take:]
        seconds.append(patch.gate(f"{prefix}_nor_{index}", "NOR3" if take == 3 else "NOR2", group))
        index += 1
    return seconds


def counter_patch(patch, design, counter, nets):
    short = counter.replace("_count", "")
    value = nets["value"]
    # Arrivals and chain delays at the slow corner, from the base's timing
    for net in value:
        patch.starts[net] = 0.7
    for net in nets["clear_low"]:
        patch.starts[net] = 4.6
    if EVENT_COUNTERS[counter] == "event":
        # All ones stops the event at the chain's input.
        highs = and_tree(patch, f"{short}_full", value)
        if len(highs) != 3:
            raise RuntimeError(f"{counter}: {len(highs)} second-level outputs")
        not_full = patch.gate(f"{short}_not_full", "NAND3", highs)
        event = patch.gate(f"{short}_event", "AND2", [not_full, nets["event"]])
        patch.starts[nets["event"]] = 0.7
        patch.tails[event] = 2.6
        for name, pin in nets["event_pins"]:
            patch.moves.append((name, pin, nets["event"], event))
    else:
        # Bits 15 to 3 all ones with a carry into bit 3 is an overflow: the
        # carry is held off, and bits 2 to 0 take all ones unless cleared.
        highs = and_tree(patch, f"{short}_high", value[3:])
        if len(highs) != 2:
            raise RuntimeError(f"{counter}: {len(highs)} second-level outputs")
        carry = nets["carry"]
        no_overflow = patch.gate(f"{short}_no_overflow", "NAND3", [carry] + highs)
        carry_low = patch.gate(f"{short}_carry_low", "INV", [carry])
        held = patch.gate(f"{short}_carry", "AOI21", highs + [carry_low])
        patch.starts[carry] = 2.0
        patch.tails[held] = 3.0
        for name, pin in nets["carry_pins"]:
            patch.moves.append((name, pin, carry, held))
        for bit in range(3):
            data = patch.gate(f"{short}_data_{bit}", "MUX2", [no_overflow, nets["clear_low"], nets["data"][bit]])
            patch.starts[nets["data"][bit]] = 3.0
            patch.tails[data] = 0.0
            patch.moves.append((nets["bits"][bit], "D", nets["data"][bit], data))


# ----------------------------------------------------------------------------
# Revision field and core reset, by wire moves alone
# ----------------------------------------------------------------------------

def revision_moves(patch, design, old, new):
    # Each bit has a tie pair, and the bit's net goes to one of them. A bit
    # that changes swaps the two ties' nets.
    for bit in range(8):
        if (old >> bit & 1) == (new >> bit & 1):
            continue
        prefix = f"u_control_registers.u_revision.g_bit[{bit}].u_bit"
        high = design.pin(f"{prefix}.u_tie_high", "L_HI")
        low = design.pin(f"{prefix}.u_tie_low", "L_LO")
        loaded, idle = (high, low) if old >> bit & 1 else (low, high)
        if not design.loads[loaded] or design.loads[idle]:
            raise RuntimeError(f"revision bit {bit}: ties not as revision {old:#04x} leaves them")
        patch.moves.append((f"{prefix}.u_tie_high", "L_HI", high, low))
        patch.moves.append((f"{prefix}.u_tie_low", "L_LO", low, high))


def reset_move(patch, design):
    # The synchronously asserted reset takes the core reset tree in place of
    # the port: a net of that tree behind the test bypass, of the tree's own
    # polarity, near the synchronizer's first stage, with room under the
    # fanout limit.
    first = [name for name in design.instances if name.startswith("u_core_sync_reset.stages[0]$")]
    last = [name for name in design.instances if name.startswith("u_core_reset.stages[1]$")]
    if len(first) != 1 or len(last) != 1:
        raise RuntimeError("reset synchronizers not found")
    first, last = first[0], last[0]
    polarity = {design.pin(last, "Q"): 0}
    stack = [design.pin(last, "Q")]
    behind_mux = set()
    while stack:
        net = stack.pop()
        for name, pin in design.loads[net]:
            cell = design.cell(name)
            output = [value for key, value in design.instances[name][1].items()
                      if key in ("X", "Y")]
            if not output:
                continue
            if re.match(r"sg13g2_(buf|inv)_\d+$", cell):
                polarity[output[0]] = polarity[net] ^ ("inv" in cell)
                if net in behind_mux:
                    behind_mux.add(output[0])
            elif re.match(r"sg13g2_mux2_\d+$", cell) and pin == "A0" and not behind_mux:
                polarity[output[0]] = polarity[net]
                behind_mux.add(output[0])
            else:
                continue
            stack.append(output[0])
    place = design.places[first]
    candidates = [net for net in behind_mux if polarity[net] == 0 and len(design.loads[net]) < 8]
    if not candidates:
        raise RuntimeError("no core reset net behind the test bypass")
    chosen = min(candidates, key=lambda net: distance(design.places[design.drives(net)], place))
    patch.moves.append((first, "D", design.pin(first, "D"), chosen))


# ----------------------------------------------------------------------------
# Mapping onto the spare cells
# ----------------------------------------------------------------------------

def read_spares(path, design):
    spares = {}
    for row in csv.DictReader(open(path)):
        name = row["instance"]
        kind = row["cell"][len("sg13g2_"):]
        ties = {pin: net for pin, net in design.instances[name][1].items()
                if pin != OUTPUT_PIN.get(kind, "Q") and net.startswith("spare_")}
        spares[name] = {"kind": kind, "x": float(row["x_um"]), "y": float(row["y_um"]),
                        "group": name[:len("spare_00")], "ties": ties}
    return spares


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


class Mapper:
    def __init__(self, design, spares, patch):
        self.design = design
        self.spares = spares
        self.patch = patch
        self.free = set(name for name, spare in spares.items() if spare["kind"] in OUTPUT_PIN)
        self.gate_of_output = {output: name for name, function, inputs, output in patch.gates}
        self.output_of = {name: output for name, function, inputs, output in patch.gates}
        self.choice = {}       # gate -> (spare, implementation, chosen inputs)
        self.place = {}        # patch net -> spare place
        self.net_loads = collections.defaultdict(list)
        for name, function, inputs, output in patch.gates:
            for source in inputs:
                for net in (source if isinstance(source, list) else [source]):
                    self.net_loads[net].append(name)
        self.starts = patch.starts
        self.tails = patch.tails
        self.move_loads = collections.defaultdict(list)
        for instance, pin, old, new in patch.moves:
            self.move_loads[new].append(design.places[instance])

    def source_place(self, net):
        if net in self.gate_of_output:
            gate = self.gate_of_output[net]
            return self.spare_place(self.choice[gate][0]) if gate in self.choice else None
        driver = self.design.drives(net)
        if driver is None:
            return None
        return self.design.places[driver]

    def limit_groups(self, centre, count):
        # only the groups nearest the counters take part
        places = collections.defaultdict(list)
        for name in self.free:
            places[self.spares[name]["group"]].append(self.spare_place(name))
        ranked = sorted(places, key=lambda group: distance(centre, (
            sum(point[0] for point in places[group]) / len(places[group]),
            sum(point[1] for point in places[group]) / len(places[group]))))
        keep = set(ranked[:count])
        self.free = set(name for name in self.free if self.spares[name]["group"] in keep)
        return ranked[:count]

    def pick_inputs(self, inputs, place):
        chosen = []
        for source in inputs:
            options = source if isinstance(source, list) else [source]
            chosen.append(min(options, key=lambda option: distance(self.source_place(option) or place, place)))
        return chosen

    def pin_merges(self):
        # The gates where the patch meets a carry chain sit in the spare
        # cells nearest to the chain, and so does the inverter of the carry
        # in front of them: the chain's own delay follows them.
        self.pinned = set()
        merges = [gate for gate in self.patch.gates if self.tails.get(gate[3], 0.0) > 0.0]
        merges.sort(key=lambda gate: -self.tails[gate[3]])
        for name, function, inputs, output in merges:
            loads = self.move_loads[output]
            centre = (sum(point[0] for point in loads) / len(loads), sum(point[1] for point in loads) / len(loads))
            feeders = [gate for gate in self.patch.gates if gate[3] in inputs and gate[1] == "INV"]
            for gate in [(name, function, inputs, output)] + feeders:
                best = None
                for kind, pins in IMPLEMENTATIONS[gate[1]]:
                    for spare in sorted(self.free):
                        if self.spares[spare]["kind"] == kind:
                            gap = distance(self.spare_place(spare), centre)
                            if best is None or gap < best[0]:
                                best = (gap, spare, pins)
                gap, spare, pins = best
                self.free.discard(spare)
                self.choice[gate[0]] = (spare, pins, self.pick_inputs(gate[2], self.spare_place(spare)))
                self.pinned.add(gate[0])

    def run(self):
        # Gates with the fewest cell kinds go first, so that the scarce
        # kinds are not taken by gates that have other choices.
        self.pin_merges()
        order = sorted(self.patch.gates, key=lambda gate: len(IMPLEMENTATIONS[gate[1]]))
        order = [gate for gate in order if gate[0] not in self.pinned]
        for name, function, inputs, output in order:
            best = None
            for kind, pins in IMPLEMENTATIONS[function]:
                for spare in sorted(self.free):
                    if self.spares[spare]["kind"] != kind:
                        continue
                    place = self.spare_place(spare)
                    chosen = self.pick_inputs(inputs, place)
                    cost = 0.0
                    for net in chosen:
                        source = self.source_place(net)
                        cost += distance(source, place) if source else 0.0
                    for gate in self.net_loads[output]:
                        if gate in self.choice:
                            cost += distance(self.spare_place(self.choice[gate][0]), place)
                    cost += sum(distance(load, place) for load in self.move_loads[output])
                    if best is None or cost < best[0]:
                        best = (cost, spare, pins, chosen)
            if best is None:
                raise RuntimeError(f"no spare cell left for {name} ({function})")
            cost, spare, pins, chosen = best
            self.free.discard(spare)
            self.choice[name] = (spare, pins, chosen)
            self.place[output] = self.spare_place(spare)

    # ------------------------------------------------------------------
    # Improvement by annealing on a simple delay model
    # ------------------------------------------------------------------

    def spare_place(self, spare):
        return (self.spares[spare]["x"], self.spares[spare]["y"])

    def net_points(self, net, choice):
        points = []
        driver = self.gate_of_output.get(net)
        if driver is not None:
            points.append(self.spare_place(choice[driver][0]))
        else:
            points.append(self.design.places[self.design.drives(net)])
        for gate in self.net_loads[net]:
            points.append(self.spare_place(choice[gate][0]))
        points.extend(self.move_loads[net])
        return points

    def net_length(self, net, choice=None):
        points = self.net_points(net, choice or self.choice)
        xs = [point[0] for point in points]
        ys = [point[1] for point in points]
        return max(xs) - min(xs) + max(ys) - min(ys)

    def worst_path(self, choice):
        # Arrival at each patch net in ns: a gate adds its own delay and
        # its drive into the net's length. The base nets start at the
        # times given, and each end adds the delay that follows it in the
        # base (the carry chain after the event or carry input).
        arrival = {}
        for net, start in self.starts.items():
            arrival[net] = start + wire_delay("base", self.net_length(net, choice))
        worst = 0.0
        for name, function, inputs, output in self.patch.gates:
            spare, pins, chosen = choice[name]
            kind = self.spares[spare]["kind"]
            ready = max(arrival.get(net, 0.0) for net in chosen)
            arrival[output] = ready + INTRINSIC[kind] + wire_delay(kind, self.net_length(output, choice))
            if output in self.tails:
                worst = max(worst, arrival[output] + self.tails[output])
        return worst

    def describe(self, choice):
        # each end's arrival and the gates on its latest path
        arrival, via = {}, {}
        for net, start in self.starts.items():
            arrival[net] = start + wire_delay("base", self.net_length(net, choice))
        lines = []
        for name, function, inputs, output in self.patch.gates:
            spare, pins, chosen = choice[name]
            kind = self.spares[spare]["kind"]
            latest = max(chosen, key=lambda net: arrival.get(net, 0.0))
            arrival[output] = arrival.get(latest, 0.0) + INTRINSIC[kind] + wire_delay(kind, self.net_length(output, choice))
            via[output] = (latest, spare, self.net_length(output, choice))
        for end, tail in sorted(self.tails.items(), key=lambda item: -(arrival[item[0]] + item[1])):
            path, net = [], end
            while net in via:
                latest, spare, length = via[net]
                path.append(f"{spare}({length:.0f})")
                net = latest
            lines.append(f"  {end:28} {arrival[end] + tail:5.2f} ns  from {net} ({self.net_length(net, choice):.0f}): "
                         + " <- ".join(path))
        return lines

    def cost(self, choice):
        total = sum(self.net_length(net, choice) for net in self.all_nets)
        return self.worst_path(choice) + 0.0005 * total

    def improve(self, steps=60000, seed=1):
        import random
        generator = random.Random(seed)
        function_of = {name: function for name, function, inputs, output in self.patch.gates}
        kinds_of = {function: {kind: pins for kind, pins in options}
                    for function, options in IMPLEMENTATIONS.items()}
        self.all_nets = set(self.net_loads) | set(self.gate_of_output) | set(self.move_loads)
        self.all_nets = set(net for net in self.all_nets if net in self.gate_of_output
                            or self.design.drives(net) is not None)
        gates = sorted(gate for gate in self.choice if gate not in self.pinned)
        current = self.cost(self.choice)
        temperature = 0.5
        for step in range(steps):
            temperature = 0.5 * (1.0 - step / steps) + 1e-4
            gate = generator.choice(gates)
            spare, pins, chosen = self.choice[gate]
            trial = dict(self.choice)
            if generator.random() < 0.5:
                options = [other for other in sorted(self.free)
                           if self.spares[other]["kind"] in kinds_of[function_of[gate]]]
                if not options:
                    continue
                other = generator.choice(options)
                trial[gate] = (other, kinds_of[function_of[gate]][self.spares[other]["kind"]], chosen)
                action = ("move", other)
            else:
                peer = generator.choice(gates)
                peer_spare, peer_pins, peer_chosen = self.choice[peer]
                if peer == gate or self.spares[peer_spare]["kind"] not in kinds_of[function_of[gate]] \
                        or self.spares[spare]["kind"] not in kinds_of[function_of[peer]]:
                    continue
                trial[gate] = (peer_spare, kinds_of[function_of[gate]][self.spares[peer_spare]["kind"]], chosen)
                trial[peer] = (spare, kinds_of[function_of[peer]][self.spares[spare]["kind"]], peer_chosen)
                action = ("swap", peer)
            value = self.cost(trial)
            if value <= current or generator.random() < pow(2.718, (current - value) / temperature):
                if action[0] == "move":
                    self.free.add(spare)
                    self.free.discard(action[1])
                self.choice = trial
                current = value
        # equivalent inputs taken from the nearest net once the places are final
        inputs_of = {name: inputs for name, function, inputs, output in self.patch.gates}
        for gate, (spare, pins, chosen) in self.choice.items():
            self.choice[gate] = (spare, pins, self.pick_inputs(inputs_of[gate], self.spare_place(spare)))
        return self.worst_path(self.choice)

    def connections(self):
        rows = []
        for name, function, inputs, output in self.patch.gates:
            spare, pins, chosen = self.choice[name]
            kind = self.spares[spare]["kind"]
            for pin, index in pins.items():
                net = self.spares[spare]["ties"][pin] if index == "0" else chosen[index]
                rows.append((spare, pin, net))
            rows.append((spare, OUTPUT_PIN[kind], output))
        return rows


def write_rows(path, header, rows):
    with open(path, "w") as file:
        file.write(header + "\n")
        for row in rows:
            file.write(",".join(row) + "\n")


def main():
    parser = argparse.ArgumentParser(description="wire moves and spare connections of the metal patch")
    parser.add_argument("mode", choices=["patch", "saturation"],
                        help="patch: the release's wire moves; saturation: the counter patch mapped for a trial")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spares", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--used", required=True)
    parser.add_argument("--moves", required=True)
    parser.add_argument("--report")
    parser.add_argument("--groups", type=int, default=9, help="nearest spare groups that take part")
    parser.add_argument("--steps", type=int, default=150000, help="annealing steps")
    parser.add_argument("--seed", type=int, default=1, help="annealing seed")
    arguments = parser.parse_args()

    design = Design(read_netlist(arguments.netlist, "cluster_timer"), read_places(arguments.def_file),
                    liberty_directions(arguments.liberty))
    patch = Patch()
    revision_moves(patch, design, 0x01, 0x02)
    reset_move(patch, design)
    if arguments.mode == "patch":
        write_rows(arguments.moves, "instance,pin,base_net,patch_net", patch.moves)
        write_rows(arguments.used, "instance,pin,net", [])
        for row in patch.moves:
            print("moved " + " ".join(row))
        return 0

    spares = read_spares(arguments.spares, design)
    for counter in EVENT_COUNTERS:
        counter_patch(patch, design, counter, counter_nets(design, counter))
    mapper = Mapper(design, spares, patch)
    bits = [design.places[design.register(counter, bit)] for counter in EVENT_COUNTERS for bit in range(16)]
    centre = (sum(point[0] for point in bits) / len(bits), sum(point[1] for point in bits) / len(bits))
    mapper.limit_groups(centre, arguments.groups)
    mapper.run()
    worst = mapper.improve(steps=arguments.steps, seed=arguments.seed)
    rows = mapper.connections()
    nets = set(net for spare, pin, net in rows if not net.startswith("spare_"))
    lengths = {net: mapper.net_length(net, {}) for net in nets}
    write_rows(arguments.used, "instance,pin,net", rows)
    write_rows(arguments.moves, "instance,pin,base_net,patch_net", patch.moves)

    functions = collections.Counter(function for name, function, inputs, output in patch.gates)
    kinds = collections.Counter(spares[choice[0]]["kind"] for choice in mapper.choice.values())
    groups = collections.Counter(spares[choice[0]]["group"] for choice in mapper.choice.values())
    with open(arguments.report, "w") as report:
        report.write("Saturating event counters mapped onto the spare cells of the base\n")
        report.write(f"written by scripts/metal_patch.py saturation --groups {arguments.groups} "
                     f"--steps {arguments.steps} --seed {arguments.seed}\n\n")
        report.write(f"gates {len(patch.gates)}, base pins moved {len(patch.moves)}\n")
        report.write("gates by function: " + ", ".join(f"{name} {count}" for name, count in sorted(functions.items())) + "\n")
        report.write("spare cells by kind: " + ", ".join(f"{name} {count}" for name, count in sorted(kinds.items())) + "\n")
        report.write(f"groups used {len(groups)}: " + ", ".join(f"{name} {count}" for name, count in sorted(groups.items())) + "\n")
        report.write(f"worst path of the delay model {worst:.2f} ns after the launching edge, chain included\n\n")
        report.write("ends by the delay model (net, arrival with the chain after it, path back to its source)\n")
        report.write("\n".join(mapper.describe(mapper.choice)) + "\n\n")
        report.write("patch and base nets by half-perimeter of their new pins\n")
        for net, length in sorted(lengths.items(), key=lambda item: (-item[1], item[0])):
            report.write(f"  {net:40} {length:8.1f} um\n")
    print(open(arguments.report).read())
    return 0


if __name__ == "__main__":
    sys.exit(main())
