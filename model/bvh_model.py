#!/usr/bin/env python3
import argparse
import functools
import math
import sys
from collections import deque
from dataclasses import dataclass, field
from fractions import Fraction

# RECORD FIELDS
PAIR_LSB = 192
FIRST_LSB = 200
COUNT_LSB = 224
AREA_LSB = 232
RECORD_MASK = (1 << 256) - 1

# SIZES
SLOTS = 8
TREELET_RECORDS = 511
NODE_BYTES = 80
INDEX_MASK = 0xFFFFFF

# AREA FORMAT
AREA_FRACTION_BITS = 16
AREA_SATURATED = 0xFFFFFF
EXTENT_BITS = 13
SCALE_FLOOR = -126

# STATUS BITS
ERROR_TREELET = 1 << 16
ERROR_TREE = 1 << 17


# NUMBER FORMATS

@functools.lru_cache(maxsize=1 << 16)
def fp32_value(bits):
    exponent = bits >> 23 & 0xFF
    if exponent == 0:
        return Fraction(0)
    magnitude = (0x800000 | bits & 0x7FFFFF) * Fraction(2) ** (exponent - 150)
    return -magnitude if bits >> 31 & 1 else magnitude


def floor_log2(value):
    exponent = value.numerator.bit_length() - value.denominator.bit_length()
    if Fraction(2) ** exponent > value:
        exponent -= 1
    return exponent


def round_significant(value, bits):
    """Round a positive value to nearest, ties to even, keeping `bits` significant bits and any exponent."""
    step = Fraction(2) ** (floor_log2(value) - bits + 1)
    units = value / step
    whole = math.floor(units)
    rest = units - whole
    if rest > Fraction(1, 2) or (rest == Fraction(1, 2) and whole % 2 == 1):
        whole += 1
    return whole * step


def area_encode(value):
    if value <= 0:
        return 0
    rounded = round_significant(value, AREA_FRACTION_BITS + 1)
    exponent = floor_log2(rounded)
    biased = exponent + 127
    if biased < 1:
        return 0
    if biased > 255:
        return AREA_SATURATED
    fraction = rounded / Fraction(2) ** exponent - 1
    return biased << AREA_FRACTION_BITS | int(fraction * (1 << AREA_FRACTION_BITS))


def area_value(code):
    biased = code >> AREA_FRACTION_BITS
    if biased == 0:
        return Fraction(0)
    fraction = Fraction(code & 0xFFFF, 1 << AREA_FRACTION_BITS)
    return (1 + fraction) * Fraction(2) ** (biased - 127)


# RECORDS

@dataclass(frozen=True)
class Record:
    box: tuple          # FP32 bits, min x, y, z then max x, y, z
    pair: int
    first: int
    count: int
    area: int


def record_box(record_bits):
    return tuple(record_bits >> 32 * k & 0xFFFFFFFF for k in range(6))


@functools.lru_cache(maxsize=1 << 16)
def surface_area(record_bits):
    box = record_box(record_bits)
    extents = []
    for axis in range(3):
        extent = fp32_value(box[axis + 3]) - fp32_value(box[axis])
        extents.append(round_significant(extent, EXTENT_BITS) if extent > 0 else Fraction(0))
    x, y, z = extents

    xy = area_encode(x * y)
    yz = area_encode(y * z)
    zx = area_encode(z * x)
    partial = area_encode(area_value(xy) + area_value(yz))
    return area_encode(area_value(partial) + area_value(zx))


def decode_record(record_bits):
    return Record(box=record_box(record_bits),
                  pair=record_bits >> PAIR_LSB & 0xFF,
                  first=record_bits >> FIRST_LSB & 0xFFFFFF,
                  count=record_bits >> COUNT_LSB & 0xFF,
                  area=surface_area(record_bits))


def encode_record(box, pair, first, count, link_area=0):
    bits = 0
    for k, word in enumerate(box):
        bits |= (word & 0xFFFFFFFF) << 32 * k
    bits |= (pair & 0xFF) << PAIR_LSB
    bits |= (first & 0xFFFFFF) << FIRST_LSB
    bits |= (count & 0xFF) << COUNT_LSB
    bits |= (link_area & 0xFFFFFF) << AREA_LSB
    return bits


def union(even_box, odd_box):
    """Per-axis union of two boxes; the even box keeps its bit pattern on equal values."""
    lows = []
    highs = []
    for axis in range(3):
        even_low = even_box[axis]
        odd_low = odd_box[axis]
        lows.append(even_low if fp32_value(even_low) <= fp32_value(odd_low) else odd_low)
        even_high = even_box[axis + 3]
        odd_high = odd_box[axis + 3]
        highs.append(even_high if fp32_value(even_high) >= fp32_value(odd_high) else odd_high)
    return tuple(lows + highs)


# QUANTIZER

def axis_scale(extent):
    if extent <= 0:
        return SCALE_FLOOR
    ratio = extent / 255
    exponent = floor_log2(ratio)
    if Fraction(2) ** exponent < ratio:
        exponent += 1
    return max(exponent, SCALE_FLOOR)


def quantize(parent_box, child_box):
    """Return the biased scale exponents and the clamped low and high bytes, each per axis."""
    scales = []
    lows = []
    highs = []
    for axis in range(3):
        origin = fp32_value(parent_box[axis])
        exponent = axis_scale(fp32_value(parent_box[axis + 3]) - origin)
        step = Fraction(2) ** exponent
        low = math.floor((fp32_value(child_box[axis]) - origin) / step)
        high = math.ceil((fp32_value(child_box[axis + 3]) - origin) / step)
        scales.append(exponent + 127)
        lows.append(min(max(low, 0), 255))
        highs.append(min(max(high, 0), 255))
    return tuple(scales), tuple(lows), tuple(highs)


# NODES

@dataclass
class Node:
    origin: tuple
    scales: tuple
    mask: int = 0
    child_base: int = 0
    primitive_base: int = 0
    leaf_fields: list = field(default_factory=lambda: [0] * SLOTS)
    lows: list = field(default_factory=lambda: [[0] * SLOTS for _ in range(3)])
    highs: list = field(default_factory=lambda: [[0] * SLOTS for _ in range(3)])
    sources: list = field(default_factory=list, compare=False)   # buffer index of each slot's record
    opened: list = field(default_factory=list, compare=False)    # buffer indices opened in step 2

    @property
    def children(self):
        return len(self.sources)


def build_node(parent_box, slots, internal, child_base):
    scales = quantize(parent_box, parent_box)[0]
    node = Node(origin=tuple(parent_box[:3]), scales=scales, child_base=child_base & INDEX_MASK)
    leaf_firsts = [record.first for record, inner in zip(slots, internal) if not inner]
    node.primitive_base = min(leaf_firsts) if leaf_firsts else 0

    for slot, (record, inner) in enumerate(zip(slots, internal)):
        _, lows, highs = quantize(parent_box, record.box)
        for axis in range(3):
            node.lows[axis][slot] = lows[axis]
            node.highs[axis][slot] = highs[axis]
        if inner:
            node.mask |= 1 << slot
        else:
            offset = (record.first - node.primitive_base) & 0xFF
            node.leaf_fields[slot] = (record.count & 3) << 8 | offset
    return node


def node_bytes(node):
    data = bytearray()
    for word in node.origin:
        data += word.to_bytes(4, "little")
    data += bytes(node.scales)
    data.append(node.mask)
    data += node.child_base.to_bytes(3, "little")
    data += node.primitive_base.to_bytes(3, "little")
    leaves = 0
    for slot, value in enumerate(node.leaf_fields):
        leaves |= value << 10 * slot
    data += leaves.to_bytes(10, "little")
    for row in node.lows + node.highs:
        data += bytes(row)
    assert len(data) == NODE_BYTES
    return bytes(data)


def node_hex(node):
    return f"{int.from_bytes(node_bytes(node), 'little'):0160x}"


def decode_node(data):
    if isinstance(data, str):
        data = int(data, 16).to_bytes(NODE_BYTES, "little")
    origin = tuple(int.from_bytes(data[4 * k:4 * k + 4], "little") for k in range(3))
    node = Node(origin=origin, scales=tuple(data[12:15]), mask=data[15],
                child_base=int.from_bytes(data[16:19], "little"),
                primitive_base=int.from_bytes(data[19:22], "little"))
    leaves = int.from_bytes(data[22:32], "little")
    node.leaf_fields = [leaves >> 10 * slot & 0x3FF for slot in range(SLOTS)]
    rows = [list(data[32 + SLOTS * k:40 + SLOTS * k]) for k in range(6)]
    node.lows = rows[:3]
    node.highs = rows[3:]
    return node


# COLLAPSE

@dataclass
class TreeletResult:
    nodes: list
    tree_error: bool = False
    conflicts: list = field(default_factory=list)   # (node position, position of the claimer, -1 for the start)
    parents: list = field(default_factory=list)     # position of each node's parent, -1 for the root

    def timing_free(self):
        """A claim conflict is timing free when the claimer is the same node, the treelet start or an ancestor."""
        for position, claimer in self.conflicts:
            walk = position
            while walk not in (-1, claimer):
                walk = self.parents[walk]
            if walk != claimer:
                return False
        return True


def collapse(records, first_index=0):
    """Collapse one accepted treelet with a single context taking tasks in queue order."""
    table = {n + 1: decode_record(bits) for n, bits in enumerate(records)}
    root = table[1]

    # leaf root
    if root.pair == 0:
        node = build_node(root.box, [root], [False], 0)
        node.sources = [1]
        return TreeletResult(nodes=[node], parents=[-1])

    result = TreeletResult(nodes=[])
    claims = {root.pair: -1}
    queue = deque([(root.pair, -1)])
    next_index = first_index + 1

    while queue:
        pair, parent = queue.popleft()
        position = len(result.nodes)

        # first pair
        sources = [2 * pair, 2 * pair + 1]
        slots = [table[index] for index in sources]
        internal = [record.pair != 0 for record in slots]
        parent_box = union(slots[0].box, slots[1].box)
        opened = []

        # open the largest internal candidate
        while len(slots) < SLOTS:
            candidates = [slot for slot in range(len(slots)) if internal[slot]]
            if not candidates:
                break
            chosen = max(candidates, key=lambda slot: (slots[slot].area, -slot))
            target = slots[chosen].pair
            if target in claims:
                internal[chosen] = False
                result.conflicts.append((position, claims[target]))
                continue
            claims[target] = position
            opened.append(sources[chosen])
            sources[chosen] = 2 * target
            sources.append(2 * target + 1)
            slots[chosen] = table[2 * target]
            slots.append(table[2 * target + 1])
            internal[chosen] = slots[chosen].pair != 0
            internal.append(slots[-1].pair != 0)

        # pushes in slot order
        child_base = 0
        pushed = 0
        for slot, record in enumerate(slots):
            if not internal[slot]:
                continue
            if record.pair in claims:
                internal[slot] = False
                result.conflicts.append((position, claims[record.pair]))
                continue
            claims[record.pair] = position
            queue.append((record.pair, position))
            if pushed == 0:
                child_base = next_index
            pushed += 1
            next_index += 1

        node = build_node(parent_box, slots, internal, child_base)
        node.sources = sources
        node.opened = opened
        result.nodes.append(node)
        result.parents.append(parent)

    result.tree_error = bool(result.conflicts)
    return result


def collapse_treelet(records, first_index=0):
    return collapse(records, first_index).nodes


# INGEST

@dataclass
class Treelet:
    first_line: int
    records: list
    accepted: bool


def treelet_valid(records):
    pairs = [bits >> PAIR_LSB & 0xFF for bits in records]
    internal = sum(1 for pair in pairs if pair)
    return len(records) == 2 * internal + 1 and max(pairs) <= internal


def split_stream(stream):
    """Cut a list of (bn_last, bn_data) into treelets as the ingest does."""
    treelets = []
    records = []
    first_line = 0
    rejected = False
    for line, (last, data) in enumerate(stream):
        if not records:
            first_line = line
        records.append(data & RECORD_MASK)
        if not last and len(records) == TREELET_RECORDS:
            rejected = True
        if last:
            treelets.append(Treelet(first_line, records, not rejected and treelet_valid(records)))
            records = []
            rejected = False
    if records:
        raise ValueError("stream ends inside a treelet")
    return treelets


def run_stream(stream, first_index=0):
    """Return the treelets, each with its collapse result (None if rejected), the nodes and the sticky errors."""
    treelets = []
    nodes = []
    errors = 0
    for treelet in split_stream(stream):
        if not treelet.accepted:
            errors |= ERROR_TREELET
            treelets.append((treelet, None))
            continue
        result = collapse(treelet.records, first_index + len(nodes))
        if result.tree_error:
            errors |= ERROR_TREE
        treelets.append((treelet, result))
        nodes += result.nodes
    return treelets, nodes, errors


# COMMAND LINE

def read_records(path):
    lines = []
    with open(path) as text:
        for line in text:
            line = line.split("//")[0].strip()
            if line:
                lines.append(int(line, 16))
    return lines


def describe(node):
    fields = [f"origin {node.origin[0]:08x} {node.origin[1]:08x} {node.origin[2]:08x}",
              f"scale {node.scales[0]} {node.scales[1]} {node.scales[2]}",
              f"mask {node.mask:02x}",
              f"child_base {node.child_base}",
              f"primitive_base {node.primitive_base:06x}"]
    text = ["  ".join(fields)]
    for slot in range(SLOTS):
        bounds = " ".join(f"{node.lows[axis][slot]:3d}-{node.highs[axis][slot]:3d}" for axis in range(3))
        text.append(f"  slot {slot}  leaf {node.leaf_fields[slot]:03x}  {bounds}")
    return "\n".join(text)


def main(arguments):
    parser = argparse.ArgumentParser(prog="bvh_model.py")
    commands = parser.add_subparsers(dest="command", required=True)
    area = commands.add_parser("area", help="surface area of one record")
    area.add_argument("record")
    treelet = commands.add_parser("treelet", help="nodes of one treelet, one record per line")
    treelet.add_argument("file")
    treelet.add_argument("--first", type=lambda text: int(text, 0), default=0)
    treelet.add_argument("--fields", action="store_true")
    stream = commands.add_parser("stream", help="nodes of a records.hex stream")
    stream.add_argument("file")
    stream.add_argument("--first", type=lambda text: int(text, 0), default=0)
    stream.add_argument("--fields", action="store_true")
    options = parser.parse_args(arguments)

    if options.command == "area":
        print(f"{surface_area(int(options.record, 16) & RECORD_MASK):06x}")
        return 0

    if options.command == "treelet":
        records = [bits & RECORD_MASK for bits in read_records(options.file)]
        if not treelet_valid(records):
            print("treelet rejected", file=sys.stderr)
            return 1
        result = collapse(records, options.first)
        nodes = result.nodes
        if result.tree_error:
            print("error_tree", file=sys.stderr)
    else:
        lines = read_records(options.file)
        treelets, nodes, errors = run_stream([(bits >> 256 & 1, bits) for bits in lines], options.first)
        for number, (treelet, result) in enumerate(treelets):
            if result is None:
                state = "rejected"
            elif result.timing_free():
                state = f"{len(result.nodes)} nodes"
            else:
                state = f"{len(result.nodes)} nodes in this order, others possible"
            print(f"treelet {number}: line {treelet.first_line}, {len(treelet.records)} records, {state}",
                  file=sys.stderr)
        print(f"status errors {errors:08x}", file=sys.stderr)

    for index, node in enumerate(nodes):
        if options.fields:
            print(f"node {options.first + index}")
            print(describe(node))
        else:
            print(node_hex(node))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
