#!/usr/bin/env python3
import argparse
import random
import struct
import sys
from dataclasses import dataclass
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
import bvh_model as model  # noqa: E402

REPOSITORY = Path(__file__).resolve().parent.parent
CASES = REPOSITORY / "tests" / "cases"
SLOTS = model.SLOTS


# TREES

@dataclass
class Leaf:
    count: int
    box: tuple
    first: int = 0


@dataclass
class Inner:
    even: object
    odd: object
    box: tuple = None
    first: int = 0
    count: int = 0

    def __post_init__(self):
        if self.box is None:
            self.box = model.union(self.even.box, self.odd.box)


def fp32(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def box_bits(low, high):
    return tuple(fp32(value) for value in low) + tuple(fp32(value) for value in high)


def ordered(first, second):
    """Box bit patterns for one axis, smaller value as the minimum."""
    if model.fp32_value(first) > model.fp32_value(second):
        return second, first
    return first, second


def random_binary(rng, items):
    if len(items) == 1:
        return items[0]
    split = rng.randint(1, len(items) - 1)
    return Inner(random_binary(rng, items[:split]), random_binary(rng, items[split:]))


def leaf_in(rng, count, low, high):
    center = [rng.uniform(low[axis], high[axis]) for axis in range(3)]
    half = [(high[axis] - low[axis]) * rng.uniform(0.05, 0.5) for axis in range(3)]
    return Leaf(count, box_bits([center[axis] - half[axis] for axis in range(3)],
                                [center[axis] + half[axis] for axis in range(3)]))


def spatial_tree(rng, counts, low, high, make_leaf=leaf_in):
    """Split the region along its longest axis, roughly in proportion to the leaves on each side."""
    if len(counts) == 1:
        return make_leaf(rng, counts[0], low, high)
    size = len(counts)
    split = min(max(round(size * rng.uniform(0.25, 0.75)), 1), size - 1)
    axis = max(range(3), key=lambda k: high[k] - low[k])
    cut = low[axis] + (high[axis] - low[axis]) * split / size
    even_high = list(high)
    even_high[axis] = cut
    odd_low = list(low)
    odd_low[axis] = cut
    return Inner(spatial_tree(rng, counts[:split], low, even_high, make_leaf),
                 spatial_tree(rng, counts[split:], odd_low, high, make_leaf))


def shaped_tree(rng, shape, center, half):
    """Binary tree that collapses into exactly the wide nodes of `shape`.

    A wide node is a list of children, each a leaf primitive count or a nested list.
    Children sit in distinct octants, and the internal ones are small enough that
    every binary node above them has a larger area, so they are opened first.
    """
    full = len(shape) == SLOTS
    items = []
    for child, corner in zip(shape, rng.sample(range(8), len(shape))):
        spread = half / 16 if full else half / 8
        child_center = [center[axis] + (half if corner >> axis & 1 else -half) / 2 + rng.uniform(-spread, spread)
                        for axis in range(3)]
        if isinstance(child, list):
            assert full, "a wide node with an internal child must be full"
            items.append(shaped_tree(rng, child, child_center, half / 24))
            continue
        extent_range = (half / 32, half / 16) if full else (half / 4, half / 2)
        extent = [rng.uniform(*extent_range) for _ in range(3)]
        items.append(Leaf(child, box_bits([child_center[axis] - extent[axis] for axis in range(3)],
                                          [child_center[axis] + extent[axis] for axis in range(3)])))
    return random_binary(rng, items)


def shape_widths(shape):
    widths = [len(shape)]
    for child in shape:
        if isinstance(child, list):
            widths += shape_widths(child)
    return widths


def fill_counts(rng, shape, total):
    """Replace the None leaves of a shape by primitive counts of 1 to 3 that add up to `total`."""
    holes = []

    def collect(node):
        for slot, child in enumerate(node):
            if child is None:
                holes.append((node, slot))
            else:
                collect(child)

    collect(shape)
    counts = [1] * len(holes)
    assert len(holes) <= total <= 3 * len(holes)
    extra = total - len(holes)
    while extra:
        pick = rng.randrange(len(holes))
        if counts[pick] < 3:
            counts[pick] += 1
            extra -= 1
    for (node, slot), count in zip(holes, counts):
        node[slot] = count
    return shape


def leaf_counts(rng, total, choices=(1, 1, 2, 2, 3)):
    counts = []
    while total:
        count = min(rng.choice(choices), total)
        counts.append(count)
        total -= count
    return counts


def normal_records(rng, primitives, low, high, counts=None):
    tree = spatial_tree(rng, counts or leaf_counts(rng, primitives), low, high)
    return records_of(tree, rng.randrange(1 << 20), rng)


# RECORDS

def records_of(root, first=0, rng=None):
    """Records of a tree, root first; pairs are numbered breadth first, or at random when `rng` is given."""
    next_first = first

    def assign(node):
        nonlocal next_first
        node.first = next_first
        if isinstance(node, Leaf):
            next_first += node.count
            return node.count
        total = assign(node.even) + assign(node.odd)
        node.count = total & 0xFF
        return total

    assign(root)

    inner = []
    walk = [root]
    while walk:
        node = walk.pop(0)
        if isinstance(node, Inner):
            inner.append(node)
            walk += [node.even, node.odd]
    numbers = list(range(1, len(inner) + 1))
    if rng is not None:
        rng.shuffle(numbers)

    places = {1: root}
    pairs = {}
    for node, number in zip(inner, numbers):
        pairs[id(node)] = number
        places[2 * number] = node.even
        places[2 * number + 1] = node.odd
    records = []
    for index in range(1, 2 * len(inner) + 2):
        node = places[index]
        records.append(model.encode_record(node.box, pairs.get(id(node), 0), node.first, node.count))
    return records


def set_pair(bits, pair):
    mask = 0xFF << model.PAIR_LSB
    return bits & ~mask | pair << model.PAIR_LSB


def pair_of(bits):
    return bits >> model.PAIR_LSB & 0xFF


def internal_count(records):
    return sum(1 for bits in records if pair_of(bits))


# CASES

class Case:
    def __init__(self, name, contents):
        self.name = name
        self.contents = contents
        self.stream = []
        self.expected = []

    def add(self, records, expect="good"):
        """Append records as one treelet of the stream, with bn_last on the final one only."""
        for line, bits in enumerate(records):
            self.stream.append((int(line == len(records) - 1), bits))
        self.expected.append(expect)


def render(case):
    treelets = model.split_stream(case.stream)
    assert len(treelets) == len(case.expected), case.name
    nodes = []
    table = []
    errors = 0
    for number, (treelet, expect) in enumerate(zip(treelets, case.expected)):
        if not treelet.accepted:
            assert expect == "reject", (case.name, number)
            errors |= model.ERROR_TREELET
            table.append((treelet.first_line, len(treelet.records), 0, len(nodes)))
            continue
        result = model.collapse(treelet.records, len(nodes))
        if result.tree_error:
            errors |= model.ERROR_TREE
        if not result.timing_free():
            assert expect == "timing" and number == len(treelets) - 1, (case.name, number)
            table.append((treelet.first_line, len(treelet.records), 0xFFFFFFFF, len(nodes)))
            continue
        assert expect == ("tree" if result.tree_error else "good"), (case.name, number, expect)
        table.append((treelet.first_line, len(treelet.records), len(result.nodes), len(nodes)))
        nodes += result.nodes

    meta = [len(case.stream), len(treelets), len(nodes), errors]
    for row in table:
        meta += row
    return {
        "records.hex": "".join(f"{last << 256 | bits:065x}\n" for last, bits in case.stream),
        "nodes.hex": "".join(model.node_hex(node) + "\n" for node in nodes),
        "meta.hex": "".join(f"{word:08x}\n" for word in meta),
    }, meta


def small_case():
    rng = random.Random("small")
    case = Case("small", "treelets of one, two and three primitives between normal treelets")
    low = [-20.0, -20.0, -20.0]
    high = [20.0, 20.0, 20.0]

    def leaf(count):
        return leaf_in(rng, count, low, high)

    def normal(primitives):
        return normal_records(rng, primitives, low, high)

    case.add(normal(40))
    case.add(records_of(leaf(1), 7))
    case.add(records_of(leaf(2), 100))
    case.add(normal(25))
    case.add(records_of(Inner(leaf(1), leaf(1)), 300))
    case.add(records_of(leaf(3), 0))
    case.add(records_of(Inner(leaf(1), leaf(2)), 12))
    case.add(records_of(Inner(leaf(2), leaf(1)), 0xFFFFFD))
    case.add(records_of(Inner(leaf(1), Inner(leaf(1), leaf(1))), 50))
    case.add(records_of(Inner(Inner(leaf(1), leaf(1)), leaf(1)), 60))
    case.add(records_of(leaf(1), 0xFFFFFF))
    case.add(normal(256))
    case.add(records_of(leaf(2), 5))
    case.add(records_of(Inner(leaf(1), leaf(1)), 9))
    case.add(normal(3))
    return case


def workload_shape(rng):
    while True:
        middles = []
        for _ in range(SLOTS):
            children = []
            for _ in range(SLOTS):
                if rng.random() < 0.1:
                    children.append(None)
                else:
                    children.append([None] * rng.randint(3, 5))
            middles.append(children)
        leaves = sum(1 for middle in middles for child in middle
                     for item in (child if isinstance(child, list) else [child]))
        if leaves <= 256:
            return fill_counts(rng, middles, 256)


def shaped_records(rng, shape, expected_widths):
    center = [rng.uniform(-500.0, 500.0) for _ in range(3)]
    half = rng.uniform(200.0, 1000.0)
    tree = shaped_tree(rng, shape, center, half)
    records = records_of(tree, rng.randrange(1 << 23), rng if rng.random() < 0.5 else None)
    widths = [node.children for node in model.collapse_treelet(records)]
    assert sorted(widths) == sorted(expected_widths), "shaped tree did not collapse as planned"
    return records, widths


def workload_case():
    rng = random.Random("workload")
    case = Case("workload", "back-to-back 256-primitive treelets whose nodes average under 5 children")
    for _ in range(10):
        shape = workload_shape(rng)
        records, widths = shaped_records(rng, shape, shape_widths(shape))
        assert sum(widths) / len(widths) < 5
        case.add(records)
    return case


def full_shape(rng, nodes=36):
    first_level = rng.randint(5, 7)
    second = [0] * first_level
    for _ in range(nodes - 1 - first_level):
        choices = [k for k in range(first_level) if second[k] < SLOTS]
        second[rng.choice(choices)] += 1
    root = []
    for k in range(first_level):
        middle = [[None] * SLOTS for _ in range(second[k])] + [None] * (SLOTS - second[k])
        rng.shuffle(middle)
        root.append(middle)
    root += [None] * (SLOTS - first_level)
    rng.shuffle(root)
    return fill_counts(rng, root, 256)


def corner_leaf(low, high, corner, fraction=0.1):
    """Leaf cube in one corner of a region, so that unions reach the region's bounds."""
    size = [(high[axis] - low[axis]) * fraction for axis in range(3)]
    base = [high[axis] - size[axis] if corner >> axis & 1 else low[axis] for axis in range(3)]
    return Leaf(1, box_bits(base, [base[axis] + size[axis] for axis in range(3)]))


def region(low, high, start, end):
    return ([low[axis] + (high[axis] - low[axis]) * start[axis] for axis in range(3)],
            [low[axis] + (high[axis] - low[axis]) * end[axis] for axis in range(3)])


def eight_leaves(low, high):
    leaves = [corner_leaf(low, high, corner) for corner in range(8)]
    return random_binary(random.Random(0), leaves)


def area_order_tree(level, low, high):
    """Wide node whose later choices fall to slot 5 against slots 1 and 6.

    The even side is a chain of four pairs whose odd children are leaves. Slot 1 then
    holds a small internal child and slot 5 a larger one, whose pair puts two internal
    children in slots 5 and 6, the one in slot 5 the larger.
    """
    if level == 0:
        return eight_leaves(low, high)
    small = region(low, high, (0.75, 0.75, 0.0), (0.95, 0.95, 0.2))
    kept = region(low, high, (0.05, 0.5, 0.5), (0.5, 0.95, 0.95))
    opened_region = region(low, high, (0.5, 0.05, 0.45), (0.98, 0.55, 0.95))
    opened = Inner(corner_leaf(*opened_region, 0), corner_leaf(*opened_region, 7))
    top = Inner(opened, area_order_tree(level - 1, *kept))
    chain = Inner(corner_leaf(low, high, 0), top)
    for corner in (1, 2, 7):
        chain = Inner(chain, corner_leaf(low, high, corner, 0.05))
    return Inner(chain, area_order_tree(level - 1, *small))


def area_order_records(rng):
    tree = area_order_tree(4, [-40.0, -30.0, -20.0], [40.0, 30.0, 20.0])
    leaves = []
    walk = [tree]
    while walk:
        node = walk.pop()
        if isinstance(node, Leaf):
            leaves.append(node)
        else:
            walk += [node.even, node.odd]
    extra = 256 - len(leaves)
    for leaf in rng.sample(leaves, extra):
        leaf.count = 2
    records = records_of(tree, rng.randrange(1 << 23), rng)
    nodes = model.collapse_treelet(records)
    assert all(node.children == SLOTS for node in nodes)
    assert sum(1 for node in nodes if node.mask == 0x42) == 15, "area order tree did not collapse as planned"
    return records


def full_nodes_case():
    rng = random.Random("full_nodes")
    case = Case("full_nodes", "256-primitive treelets in which every node has eight children, the last with "
                              "choices between slots 1, 5 and 6 decided by area")
    for _ in range(3):
        shape = full_shape(rng)
        records, _ = shaped_records(rng, shape, [SLOTS] * 36)
        case.add(records)
    case.add(area_order_records(rng))
    return case


def bad_treelets_case():
    rng = random.Random("bad_treelets")
    case = Case("bad_treelets", "rejected treelets, each followed by a good one, and last short rejected "
                                 "and good treelets loaded while large ones drain")
    low = [0.0, 0.0, 0.0]
    high = [64.0, 32.0, 16.0]

    def normal(primitives, counts=None):
        return normal_records(rng, primitives, low, high, counts)

    # dropped bn_last
    case.add(normal(30) + normal(20), "reject")
    case.add(normal(20))

    # 511th record without bn_last, then the drop ends on the 512th
    full = normal(256, [1] * 256)
    assert len(full) == model.TREELET_RECORDS
    case.add(full + records_of(leaf_in(rng, 1, low, high)), "reject")
    case.add(normal(256, [1] * 256))

    # 511th record without bn_last, and a longer drop
    case.add(normal(256, [1] * 256) + normal(10), "reject")
    case.add(normal(12))

    # count mismatch, one record short and one extra
    case.add(normal(16)[:-1], "reject")
    case.add(normal(18))
    case.add(normal(16) + records_of(leaf_in(rng, 2, low, high)), "reject")
    case.add(normal(9))

    # pair index above the internal count
    records = normal(24)
    victim = rng.choice([line for line, bits in enumerate(records) if pair_of(bits)])
    records[victim] = set_pair(records[victim], internal_count(records) + 1)
    case.add(records, "reject")
    case.add(normal(14))

    # a lone internal record
    case.add([model.encode_record(leaf_in(rng, 1, low, high).box, 1, 0, 2)], "reject")
    case.add(normal(5))

    # short rejected and good treelets loaded while a large treelet drains
    case.add(normal(256, [1] * 256))
    for good, bad in ((1, 6), (2, 3), (3, 9), (4, 4), (1, 2), (2, 7), (5, 3), (1, 5)):
        case.add(normal(128, [1] * 128))
        case.add(normal(bad, [1] * bad)[:-1], "reject")
        case.add(normal(good) if good > 1 else records_of(leaf_in(rng, 1, low, high), 77))
    return case


def malformed_case():
    rng = random.Random("malformed")
    case = Case("malformed", "pairs named twice in one node, a pair naming the root, a leaf root with unread "
                             "records, and last a pair named from two nodes")
    low = [-8.0, -8.0, -8.0]
    high = [8.0, 8.0, 8.0]

    def normal(primitives):
        return normal_records(rng, primitives, low, high)

    def internal_children(node):
        return [node.sources[slot] for slot in range(node.children) if node.mask >> slot & 1]

    # two internal children of one node name the same pair
    case.add(normal(30))
    records = normal(90)
    node = next(node for node in model.collapse_treelet(records) if len(internal_children(node)) >= 2)
    first, second = internal_children(node)[:2]
    records[second - 1] = set_pair(records[second - 1], pair_of(records[first - 1]))
    case.add(records, "tree")

    # a later candidate of a node names a pair that the node has opened
    case.add(normal(20))
    records = normal(90)
    node = next(node for node in model.collapse_treelet(records) if len(node.opened) >= 3)
    earlier, later = node.opened[0], node.opened[-1]
    records[later - 1] = set_pair(records[later - 1], pair_of(records[earlier - 1]))
    case.add(records, "tree")

    # an internal child names the root pair
    case.add(normal(10))
    records = normal(200)
    nodes = model.collapse_treelet(records)
    node = next(node for node in nodes[1:] if internal_children(node))
    victim = internal_children(node)[0]
    records[victim - 1] = set_pair(records[victim - 1], pair_of(records[0]))
    case.add(records, "tree")

    # a leaf root whose other records pass the checks but are never read
    root = leaf_in(rng, 2, low, high)
    case.add([model.encode_record(root.box, 0, 40, 2),
              model.encode_record(leaf_in(rng, 1, low, high).box, 1, 41, 2),
              model.encode_record(leaf_in(rng, 1, low, high).box, 0, 43, 1)])
    case.add(normal(40))

    # two nodes name the same pair, so the result depends on timing
    records = normal(128)
    result = model.collapse(records)
    siblings = [position for position, parent in enumerate(result.parents)
                if parent == 0 and internal_children(result.nodes[position])]
    first = internal_children(result.nodes[siblings[0]])[0]
    second = internal_children(result.nodes[siblings[1]])[0]
    records[first - 1] = set_pair(records[first - 1], pair_of(records[second - 1]))
    case.add(records, "timing")
    return case


def extremes_case():
    rng = random.Random("extremes")
    case = Case("extremes", "flat, tiny, huge, negative and tied boxes, boxes that are not nested, stray bits "
                            "in the link's area field, parents a few units in the last place wide")

    def box_from(pick):
        axes = [ordered(pick(), pick()) for _ in range(3)]
        return tuple(low for low, _ in axes) + tuple(high for _, high in axes)

    # flat on one axis, then on two axes, then mixed
    def plane_leaf(rng, count, low, high):
        leaf = leaf_in(rng, count, low, high)
        return Leaf(count, leaf.box[:2] + (fp32(2.5),) + leaf.box[3:5] + (fp32(2.5),))

    def line_leaf(rng, count, low, high):
        leaf = leaf_in(rng, count, low, high)
        return Leaf(count, (leaf.box[0], fp32(-1.0), fp32(3.0), leaf.box[3], fp32(-1.0), fp32(3.0)))

    def mixed_flat_leaf(rng, count, low, high):
        box = list(leaf_in(rng, count, low, high).box)
        for axis in rng.sample(range(3), rng.randint(0, 2)):
            box[axis + 3] = box[axis]
        return Leaf(count, tuple(box))

    region = ([0.0, 0.0, 0.0], [100.0, 60.0, 30.0])
    case.add(records_of(spatial_tree(rng, leaf_counts(rng, 48), *region, plane_leaf), 0, rng))
    case.add(records_of(spatial_tree(rng, leaf_counts(rng, 32), *region, line_leaf), 1000, rng))
    case.add(records_of(spatial_tree(rng, leaf_counts(rng, 40), *region, mixed_flat_leaf), 2000, rng))

    # tiny boxes near 2^-126, with exponent-0 patterns read as zero
    zeros = [0x00000000, 0x80000000, 0x00000001, 0x807FFFFF, 0x00400000]

    def tiny():
        if rng.random() < 0.2:
            return rng.choice(zeros)
        return rng.randrange(2) << 31 | rng.randint(1, 7) << 23 | rng.randrange(1 << 23)

    tiny_leaves = [Leaf(count, box_from(tiny)) for count in leaf_counts(rng, 40)]
    case.add(records_of(random_binary(rng, tiny_leaves), 3000, rng))

    # scale at its floor, exactly at 255 x 2^-126 and just above
    limit = 0x047F0000
    for top in (limit, limit + 1):
        even = Leaf(1, (0x00000000, 0x00800000, 0x80000000, limit >> 1, 0x00C00000, 0x00000000))
        odd = Leaf(2, (0x00800000, 0x00000000, 0x00000000, top, 0x01000000, 0x00000005))
        case.add(records_of(Inner(even, odd), 4000))

    # huge boxes, saturated areas and exponent-255 patterns
    def huge():
        return rng.randrange(2) << 31 | rng.randint(240, 255) << 23 | rng.randrange(1 << 23)

    huge_leaves = [Leaf(count, box_from(huge)) for count in leaf_counts(rng, 30)]
    case.add(records_of(random_binary(rng, huge_leaves), 5000, rng))
    widest = Leaf(1, (0xFFFFFFFF, 0xFF800000, 0x7F800000, 0x7FFFFFFF, 0x7FC00000, 0x7F800000))
    nan_box = Leaf(2, (0x7F800000, 0xFFC00000, 0x7F800000, 0x7FFFFFFF, 0x7F800001, 0x7F800000))
    case.add(records_of(widest, 6000))
    case.add(records_of(Inner(widest, Inner(nan_box, leaf_in(rng, 1, [0.0] * 3, [1.0] * 3))), 6100))

    # negative coordinates
    negative = ([-90000.0, -3.0, -750.0], [-70000.0, -0.5, -600.0])
    case.add(records_of(spatial_tree(rng, leaf_counts(rng, 64), *negative), 7000, rng))

    # equal areas on a grid, some maxima one unit in the last place higher
    grid = []
    for slot in range(32):
        high_x = fp32(2.0 * slot + 1.0) + (slot % 3 == 1)
        grid.append(Leaf(1 + slot % 3, (fp32(2.0 * slot), 0, 0, high_x, fp32(1.0), fp32(1.0))))

    def balanced(items):
        if len(items) == 1:
            return items[0]
        return Inner(balanced(items[:len(items) // 2]), balanced(items[len(items) // 2:]))

    case.add(records_of(balanced(grid), 8000))

    # one box for every leaf
    same = leaf_in(rng, 1, [1.0, 2.0, 3.0], [4.0, 5.0, 6.0]).box
    case.add(records_of(random_binary(rng, [Leaf(count, same) for count in leaf_counts(rng, 36)]), 9000, rng))

    # equal values with different bit patterns, the even child keeps its own
    even = Leaf(1, (0x80000000, 0x00000003, fp32(1.0), fp32(2.0), fp32(4.0), fp32(5.0)))
    odd = Leaf(1, (0x00000007, 0x80000000, fp32(1.0), fp32(2.0), fp32(3.0), fp32(5.0)))
    low_zero = Leaf(2, (0x00000000, 0x00000000, 0x80000000, fp32(1.0), 0x00700000, fp32(1.0)))
    case.add(records_of(Inner(Inner(even, odd), Inner(odd, low_zero)), 10000))
    case.add(records_of(Leaf(3, (0x00000009, 0x80000000, 0x7F800000, 0x7F800000, fp32(1.0), 0x7FFFFFFF)), 11000))

    # boxes that are not nested, some inverted, with stray bits in the link's area field
    def scattered():
        low = [rng.uniform(-50.0, 50.0) for _ in range(3)]
        return box_bits(low, [value + rng.uniform(-5.0, 40.0) for value in low])

    def scatter(node):
        node.box = scattered()
        if isinstance(node, Inner):
            scatter(node.even)
            scatter(node.odd)

    loose = random_binary(rng, [Leaf(count, scattered()) for count in leaf_counts(rng, 60)])
    scatter(loose)
    records = records_of(loose, 0xFFFFFF - 59, rng)
    records = [bits | rng.randrange(1, 1 << 24) << model.AREA_LSB if line % 3 == 0 else bits
               for line, bits in enumerate(records)]
    case.add(records)

    # parents a few units in the last place wide, within one exponent and across
    # a step, positive and negative, and near 2^-126
    def near_flat_leaf(count, bases, spread):
        axes = [ordered(base + rng.randint(0, spread), base + rng.randint(0, spread)) for base in bases]
        return Leaf(count, tuple(low for low, _ in axes) + tuple(high for _, high in axes))

    for first, bases, spread in ((12000, (0x3F800000, 0x3F7FFFF8, 0xC0400000), 15),
                                 (13000, (0x4B7FFFF0, 0x80800000, 0x00800000), 31)):
        leaves = [near_flat_leaf(count, bases, spread) for count in leaf_counts(rng, 40)]
        case.add(records_of(random_binary(rng, leaves), first, rng))
    return case


def boundary_case():
    rng = random.Random("boundary")
    case = Case("boundary", "two treelets of about 40 nodes for nodes across a 4 KB boundary")
    low = [-1.0, -1.0, -1.0]
    high = [1.0, 1.0, 1.0]
    while len(case.expected) < 2:
        counts = leaf_counts(rng, 256, (1, 2, 3, 3))
        records = records_of(spatial_tree(rng, counts, low, high), rng.randrange(1 << 20), rng)
        if 36 <= len(model.collapse_treelet(records)) <= 44:
            case.add(records)
    return case


def all_cases():
    return [workload_case(), full_nodes_case(), small_case(), bad_treelets_case(), malformed_case(),
            extremes_case(), boundary_case()]


# README

def readme(summaries):
    rows = "".join(f"   * - ``{name}``\n     - {meta[1]}\n     - {meta[0]}\n     - {meta[2]}\n     - {contents}\n"
                   for name, contents, meta in summaries)
    return f"""Test cases
==========

Every folder here is generated by ``model/gen_cases.py`` from the reference model
``model/bvh_model.py`` with fixed seeds, so it must not be edited by hand.
Run ``python3 model/gen_cases.py`` from the repository root to regenerate the
folders and this file; the output is the same on every run.
``python3 model/test_model.py`` fails when the files here differ from what the
generator writes.

Files
-----

Each case folder holds three files for ``$readmemh``, one hex word per line,
with no comments or blank lines.

.. list-table::
   :header-rows: 1

   * - File
     - Digits
     - Lines
   * - ``records.hex``
     - 65
     - one link record each, ``{{3'b000, bn_last, bn_data[255:0]}}``, in stream order
   * - ``nodes.hex``
     - 160
     - one expected node each, node bits 639:0 (byte k at bits 8k+7:8k)
   * - ``meta.hex``
     - 8
     - 32-bit words, below

The nodes are in canonical order: for each accepted treelet its root, then its
other nodes as a single context taking tasks in queue order allocates them.
Child base fields hold canonical indices counted from 0 at the first node of the
case, so the testbench rebases them.

.. list-table::
   :header-rows: 1

   * - Word
     - Contents
   * - 0
     - record count
   * - 1
     - treelet count
   * - 2
     - node count, the lines of ``nodes.hex``
   * - 3
     - sticky errors at the end, in status layout (bit 16 ``error_treelet``, bit 17 ``error_tree``)
   * - 4 + 4t
     - first record line of treelet t
   * - 5 + 4t
     - record count of treelet t, up to and including its ``bn_last``
   * - 6 + 4t
     - node count of treelet t, 0 if rejected, 0xFFFFFFFF if it depends on timing
   * - 7 + 4t
     - canonical index of the root of treelet t, the first line of its nodes

A rejected treelet writes no node, and its index word equals that of the next
treelet.
A treelet whose nodes depend on context timing is always the last of its case.
``nodes.hex`` holds none of its nodes and word 2 does not count them, but its
index word still gives where its root must be written.

Cases
-----

.. list-table::
   :header-rows: 1

   * - Case
     - Treelets
     - Records
     - Nodes
     - Contents
{rows}"""


def build():
    files = {}
    summaries = []
    for case in all_cases():
        texts, meta = render(case)
        for name, text in texts.items():
            files[f"{case.name}/{name}"] = text
        summaries.append((case.name, case.contents, meta))
    files["README.rst"] = readme(summaries)
    return files


def main(arguments):
    parser = argparse.ArgumentParser(prog="gen_cases.py")
    parser.add_argument("--out", type=Path, default=CASES)
    options = parser.parse_args(arguments)
    for name, text in build().items():
        path = options.out / name
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
