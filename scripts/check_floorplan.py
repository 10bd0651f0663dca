#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

UTILIZATION = 0.54
UTILIZATION_TOLERANCE = 0.01
KEEPOUT_SIZE = 24.0
KEEPOUT_CENTRE = (0.4, 0.6)
NB_CHANNEL = 25.0
FIFO_CHANNEL = 20.0
AXI_STRIP = 20.0
FLUSH = 0.048
SIGNAL_LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]

PIN_SIDES = [
    (r"^(bn_|clk$|rst_n$)", "west"),
    (r"^axi_", "east"),
    (r"^(ring_|cfg_clk$|cfg_rst_n$)", "north"),
    (r"^(scan_|test_mode$)", "south"),
]

# Master, instance-name part, orientation in DEF terms (FN is MY).
MACROS = [
    ("fakeram7_256x256", "u_nb_t0_even", "FN"),
    ("fakeram7_256x256", "u_nb_t0_odd", "N"),
    ("fakeram7_256x256", "u_nb_t1_even", "FN"),
    ("fakeram7_256x256", "u_nb_t1_odd", "N"),
    ("fakeram7_64x256", "u_fifo_0", "FN"),
    ("fakeram7_64x256", "u_fifo_1", "N"),
    ("fakeram7_64x256", "u_fifo_2", "FN"),
]


class Failures:
    def __init__(self):
        self.items = []

    def check(self, condition, message):
        if not condition:
            self.items.append(message)
        return condition


# LEF
def read_lefs(platform):
    sizes = {}
    routing_layers = []
    for path in sorted(glob.glob(os.path.join(platform, "lef", "*.lef"))):
        macro = None
        layer = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "LAYER" and len(words) == 2 and macro is None:
                    layer = words[1]
                elif words[0] == "TYPE" and layer and words[1] == "ROUTING" and layer not in routing_layers:
                    routing_layers.append(layer)
                elif words[0] == "END" and len(words) > 1 and words[1] == layer:
                    layer = None
    return sizes, routing_layers


# DEF
def tokens_of(path):
    with open(path) as handle:
        for line in handle:
            for token in line.split():
                yield token


SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "COMPONENTS", "PINS",
            "BLOCKAGES", "FILLS", "SPECIALNETS", "NETS", "GROUPS"}


def statements(path):
    """Yield (section, tokens) for each statement, the section being None in the header."""
    section = None
    current = []
    tokens = tokens_of(path)
    for token in tokens:
        if not current and token == "END":
            if next(tokens) == section:
                section = None
        elif not current and section is None and token in SECTIONS:
            section = token
        elif token == ";":
            if current and not (len(current) == 1 and current[0].isdigit()):
                yield section, current
            current = []
        else:
            current.append(token)


def points(tokens):
    """Coordinates of '( x y )' groups, where '*' repeats the previous value."""
    found = []
    last = [0, 0]
    index = 0
    while index < len(tokens):
        if tokens[index] == "(":
            close = tokens.index(")", index)
            values = [last[axis] if text == "*" else int(text) for axis, text in enumerate(tokens[index + 1:index + 3])]
            last = values
            found.append(tuple(values))
            index = close + 1
        else:
            index += 1
    return found


def routed_shapes(words):
    """Wires and vias of the ROUTED clauses of a net, as (layer, rectangle)."""
    shapes = []
    index = 0
    layer = None
    width = 0
    previous = None
    last = [0, 0]
    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "FIXED", "COVER", "NEW") and index + 1 < len(words) and words[index + 1] != "(":
            layer = words[index + 1]
            index += 2
            width = 0
            if index < len(words) and words[index].isdigit():
                width = int(words[index])
                index += 1
            previous = None
        elif word == "+" and index + 1 < len(words) and words[index + 1] in ("SHAPE", "MASK", "STYLE"):
            index += 3
        elif word == "+":
            layer = None
            index += 1
        elif word == "RECT" and layer and previous is not None and words[index + 1] == "(":
            # A patch, given by two corners relative to the last point.
            close = words.index(")", index + 1)
            low_x, low_y, high_x, high_y = (int(text) for text in words[index + 2:close])
            shapes.append((layer, (previous[0] + low_x, previous[1] + low_y,
                                   previous[0] + high_x, previous[1] + high_y)))
            index = close + 1
        elif word == "(" and layer:
            close = words.index(")", index)
            point = [last[axis] if text == "*" else int(text) for axis, text in enumerate(words[index + 1:index + 3])]
            last = point
            half = width // 2
            if previous is not None:
                # OpenROAD writes supply wires with flush ends, so only the width widens them.
                across_x = half if previous[0] == point[0] else 0
                across_y = half if previous[1] == point[1] else 0
                shapes.append((layer, (min(previous[0], point[0]) - across_x, min(previous[1], point[1]) - across_y,
                                       max(previous[0], point[0]) + across_x, max(previous[1], point[1]) + across_y)))
            previous = point
            index = close + 1
        elif layer and previous is not None and re.match(r"^[A-Za-z]", word):
            shapes.append(("via " + word, (previous[0], previous[1], previous[0] + 1, previous[1] + 1)))
            index += 1
        else:
            index += 1
    return shapes


class Design:
    def __init__(self, path):
        self.units = 1000
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.special_shapes = []
        self.net_wires = []
        self.nets = {}
        for section, words in statements(path):
            if section is None:
                self.header(words)
            elif section == "COMPONENTS":
                self.component(words)
            elif section == "PINS":
                self.pin(words)
            elif section == "BLOCKAGES":
                self.blockage(words)
            elif section == "SPECIALNETS":
                self.special_net(words)
            elif section == "NETS":
                self.net(words)

    def header(self, words):
        if words[0] == "UNITS":
            self.units = int(words[3])
        elif words[0] == "DIEAREA":
            self.die = points(words)
        elif words[0] == "ROW":
            x, y = int(words[3]), int(words[4])
            count, step = int(words[7]), int(words[11])
            self.rows.append((x, y, x + count * step))

    def component(self, words):
        name, master = words[1], words[2]
        place = None
        orient = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                place = (int(words[index + 2]), int(words[index + 3]))
                orient = words[index + 5]
        self.components[name] = (master, place, orient)

    def pin(self, words):
        name = words[1]
        layer = None
        rect = None
        place = None
        use = None
        for index, word in enumerate(words):
            if word == "LAYER":
                layer = words[index + 1]
                rect = points(words[index + 2:index + 10])
            elif word in ("PLACED", "FIXED") and words[index + 1] == "(":
                place = (int(words[index + 2]), int(words[index + 3]))
            elif word == "USE":
                use = words[index + 1]
        self.pins[name] = (layer, rect, place, use)

    def blockage(self, words):
        if words[1] == "PLACEMENT":
            kind = "PLACEMENT"
        elif words[1] == "LAYER":
            kind = words[2]
        else:
            return
        corners = points(words)
        for first, second in zip(corners[0::2], corners[1::2]):
            self.blockages.append((kind, first + second))

    def special_net(self, words):
        self.special_shapes.extend(routed_shapes(words))

    def net(self, words):
        connections = []
        index = 2
        while index < len(words) and words[index] == "(":
            connections.append((words[index + 1], words[index + 2]))
            index += 4
        self.nets[words[1]] = connections
        self.net_wires.extend(routed_shapes(words[index:]))

    def um(self, value):
        return value / self.units


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def component_box(design, sizes, name):
    master, place, orient = design.components[name]
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = place
    return (x, y, x + round(width * design.units), y + round(height * design.units))


def core_box(design, sizes):
    row_height = round(0.27 * design.units)
    return (min(row[0] for row in design.rows), min(row[1] for row in design.rows),
            max(row[2] for row in design.rows), max(row[1] for row in design.rows) + row_height)


# CHECKS
def check_utilization(design, sizes, failures):
    core = core_box(design, sizes)
    core_area = design.um(core[2] - core[0]) * design.um(core[3] - core[1])
    used = 0.0
    for master, place, orient in design.components.values():
        width, height = sizes[master]
        used += width * height
    utilization = used / core_area
    failures.check(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
                   f"utilization {100 * utilization:.2f}% at the floorplan, not {100 * UTILIZATION:.0f} +- 1%")
    die = design.die
    width, height = die[1][0] - die[0][0], die[1][1] - die[0][1]
    failures.check(width == 2 * height, f"outline {design.um(width)} x {design.um(height)} um is not 2:1")
    return utilization


def check_keepout(design, sizes, routing_layers, failures):
    core = core_box(design, sizes)
    size = round(KEEPOUT_SIZE * design.units)
    centre_x = core[0] + KEEPOUT_CENTRE[0] * (core[2] - core[0])
    centre_y = core[1] + KEEPOUT_CENTRE[1] * (core[3] - core[1])
    expected = (round(centre_x - size / 2), round(centre_y - size / 2),
                round(centre_x + size / 2), round(centre_y + size / 2))

    def matches(box):
        return all(abs(a - b) <= 2 for a, b in zip(box, expected))

    blocked = {kind for kind, box in design.blockages if matches(box)}
    failures.check("PLACEMENT" in blocked, f"no placement blockage at the keep-out {expected}")
    for layer in routing_layers:
        failures.check(layer in blocked, f"keep-out not blocked on {layer}")
    inside = [name for name in design.components
              if design.components[name][1] and overlaps(component_box(design, sizes, name), expected)]
    failures.check(not inside, f"{len(inside)} instances in the keep-out, such as {inside[:3]}")
    supply = [layer for layer, box in design.special_shapes if overlaps(box, expected)]
    failures.check(not supply, f"{len(supply)} supply shapes in the keep-out, on {sorted(set(supply))}")
    wires = [layer for layer, box in design.net_wires if overlaps(box, expected)]
    failures.check(not wires, f"{len(wires)} signal wires in the keep-out")
    return expected


def check_pins(design, failures):
    die = design.die
    tolerance = design.units // 2
    sides = {}
    for name, (layer, rect, place, use) in design.pins.items():
        if use in ("POWER", "GROUND"):
            continue
        plain = name.replace("\\", "")
        expected = next((side for pattern, side in PIN_SIDES if re.match(pattern, plain)), None)
        if not failures.check(expected is not None, f"pin {plain} belongs to no interface"):
            continue
        if not failures.check(place is not None, f"pin {plain} is not placed"):
            continue
        x, y = place
        side = ("west" if x <= die[0][0] + tolerance else "east" if x >= die[1][0] - tolerance else
                "south" if y <= die[0][1] + tolerance else "north" if y >= die[1][1] - tolerance else "inside")
        failures.check(side == expected, f"pin {plain} is on the {side} edge, not the {expected}")
        failures.check(layer in SIGNAL_LAYERS, f"pin {plain} is on {layer}, outside M2 to M7")
        sides[side] = sides.get(side, 0) + 1
    return sides


def find_macro(design, master, part):
    found = [name for name, (cell, place, orient) in design.components.items()
             if cell == master and part in name]
    return found


def check_macros(design, sizes, keepout, failures):
    core = core_box(design, sizes)
    flush = round(FLUSH * design.units)
    boxes = {}
    for master, part, orient in MACROS:
        found = find_macro(design, master, part)
        if not failures.check(len(found) == 1, f"{len(found)} {master} instances under {part}"):
            continue
        name = found[0]
        boxes[part] = component_box(design, sizes, name)
        actual = design.components[name][2]
        failures.check(actual == orient, f"{part} is {actual}, not {orient}: its pins must face its channel")
    if len(boxes) != len(MACROS):
        return boxes

    for part in ("u_nb_t0_even", "u_nb_t0_odd", "u_nb_t1_even", "u_nb_t1_odd"):
        box = boxes[part]
        failures.check(0 <= core[3] - box[3] <= flush, f"{part} is not flush with the north edge")
    failures.check(boxes["u_nb_t0_odd"][2] <= keepout[0], "the treelet 0 pair is not west of the keep-out")
    failures.check(boxes["u_nb_t1_even"][0] >= keepout[2], "the treelet 1 pair is not east of the keep-out")
    for even, odd in (("u_nb_t0_even", "u_nb_t0_odd"), ("u_nb_t1_even", "u_nb_t1_odd")):
        channel = design.um(boxes[odd][0] - boxes[even][2])
        failures.check(abs(channel - NB_CHANNEL) <= 0.1, f"channel between {even} and {odd} is {channel:.3f} um")

    middle = (core[0] + core[2]) / 2
    for part in ("u_fifo_0", "u_fifo_1", "u_fifo_2"):
        box = boxes[part]
        failures.check(0 <= box[1] - core[1] <= flush, f"{part} is not flush with the south edge")
        failures.check(box[0] >= middle, f"{part} is not in the east half")
    strip = design.um(core[2] - boxes["u_fifo_2"][2])
    failures.check(strip >= AXI_STRIP - 0.1, f"AXI strip east of the FIFO is {strip:.3f} um")
    channel = design.um(boxes["u_fifo_1"][0] - boxes["u_fifo_0"][2])
    failures.check(abs(channel - FIFO_CHANNEL) <= 0.1, f"FIFO channel is {channel:.3f} um")
    return boxes


def check_layers(design, flow_dir, failures):
    settings = []
    for path in sorted(glob.glob(os.path.join(flow_dir, "*.tcl"))):
        with open(path) as script:
            for line in script:
                if line.strip().startswith("set_routing_layers"):
                    settings.append((os.path.basename(path), line.strip()))
    failures.check(settings, f"no set_routing_layers in {flow_dir}")
    for script, line in settings:
        for kind in ("-signal", "-clock"):
            match = re.search(kind + r"\s+M(\d+)-M(\d+)\b", line)
            inside = match and 2 <= int(match.group(1)) <= int(match.group(2)) <= 7
            failures.check(inside, f"{script}: {line} does not keep {kind} within M2-M7")
    # The router keeps to the layers above; M1 carries only the pins' vias and
    # patches, which the specification allows (signals on M1 to M7).
    high = [layer for layer, box in design.net_wires if not allowed_wire(layer)]
    failures.check(not high, f"{len(high)} signal wires or vias outside M1 to M7, on {sorted(set(high))}")


def allowed_wire(layer):
    """A signal wire on M1 to M7, or a via between two of those layers."""
    if layer.startswith("via "):
        match = re.match(r"^VIA([1-7])([1-7])(_|$)", layer[4:])
        return bool(match)
    return layer in ["M1"] + SIGNAL_LAYERS


def check_chains(design, expected_chains, failures):
    pin_nets = {}
    loads = {}
    outputs = {}
    for net, connections in design.nets.items():
        for instance, pin in connections:
            if instance == "PIN":
                pin_nets[pin.replace("\\", "")] = net
            elif pin in ("QN", "Y"):
                outputs[(instance, pin)] = net
            else:
                loads.setdefault(net, []).append((instance, pin))

    def follow(net):
        """Scan inputs and output ports that a net reaches through buffers and inverters."""
        inputs = []
        nets = [net]
        seen = set()
        while nets:
            net = nets.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in loads.get(net, []):
                master = design.components.get(instance, ("",))[0]
                if pin == "SI":
                    inputs.append(instance)
                elif pin == "A" and re.match(r"^(BUF|INV|HB)", master) and (instance, "Y") in outputs:
                    nets.append(outputs[(instance, "Y")])
        return inputs, seen

    chains = []
    for index in range(expected_chains):
        net = pin_nets.get(f"scan_in[{index}]")
        end = pin_nets.get(f"scan_out[{index}]")
        if not failures.check(net and end, f"scan_in or scan_out {index} has no net"):
            continue
        flops = []
        inputs, reached = follow(net)
        while len(inputs) == 1 and inputs[0] not in flops:
            flops.append(inputs[0])
            inputs, reached = follow(outputs.get((flops[-1], "QN")))
        ends = bool(flops) and not inputs and end in reached
        if not failures.check(ends, f"scan chain {index} does not run from scan_in[{index}] to scan_out[{index}]"):
            continue
        failures.check(not re.search(r"\.stage_first$", flops[-1]), f"scan chain {index} ends on {flops[-1]}, a synchronizer's first stage")
        chains.append(len(flops))
    if len(chains) == expected_chains and expected_chains > 1:
        core_chains = chains[:-1]
        failures.check(max(core_chains) - min(core_chains) <= 2, f"clk chains are not balanced: {core_chains}")
    return chains


def main():
    parser = argparse.ArgumentParser(description="Hold a placed DEF and the flow settings to the floorplan.")
    parser.add_argument("--def", dest="placed", required=True, help="placed DEF")
    parser.add_argument("--floorplan-def", help="DEF as floorplanned, for the starting utilization")
    parser.add_argument("--flow", default="flow", help="folder of the flow scripts")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    parser.add_argument("--scan-chains", type=int, default=0, help="chains expected once stitched")
    arguments = parser.parse_args()

    sizes, routing_layers = read_lefs(arguments.platform)
    if not sizes:
        print(f"no LEF found under {arguments.platform}", file=sys.stderr)
        return 2
    placed = Design(arguments.placed)
    start = Design(arguments.floorplan_def) if arguments.floorplan_def else placed
    failures = Failures()

    utilization = check_utilization(start, sizes, failures)
    keepout = check_keepout(placed, sizes, routing_layers, failures)
    sides = check_pins(placed, failures)
    check_macros(placed, sizes, keepout, failures)
    check_layers(placed, arguments.flow, failures)
    chains = check_chains(placed, arguments.scan_chains, failures) if arguments.scan_chains else []

    print(f"utilization at the floorplan: {100 * utilization:.2f}%")
    print(f"keep-out: {[placed.um(value) for value in keepout]} um, blocked on {len(routing_layers)} layers")
    print(f"pins per edge: {sides}")
    if chains:
        print(f"scan chains: {len(chains)}, lengths {chains}")
    for message in failures.items:
        print(f"FAIL {message}")
    print("floorplan check " + ("failed" if failures.items else "passed"))
    return 1 if failures.items else 0


if __name__ == "__main__":
    sys.exit(main())
