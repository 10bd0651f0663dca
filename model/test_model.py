#!/usr/bin/env python3
import random
import struct
import sys
import traceback
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
import bvh_model as model  # noqa: E402
import gen_cases  # noqa: E402


def fp32(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def record(low, high, pair=0, first=0, count=1):
    box = tuple(fp32(value) if isinstance(value, float) else value for value in list(low) + list(high))
    return model.encode_record(box, pair, first, count)


# INTEGER REFERENCE
# Every FP32 value read by the emitter is a whole multiple of 2^-149, so these
# versions work on integers in that unit and share no code with the model.

def scaled(bits):
    exponent = bits >> 23 & 0xFF
    if exponent == 0:
        return 0
    magnitude = (0x800000 | bits & 0x7FFFFF) << (exponent - 1)
    return -magnitude if bits >> 31 else magnitude


def round_integer(value, bits):
    """Round a positive integer to `bits` significant bits; returns (mantissa, shift)."""
    length = value.bit_length()
    if length <= bits:
        return value << (bits - length), length - bits
    shift = length - bits
    mantissa = value >> shift
    rest = value & ((1 << shift) - 1)
    half = 1 << (shift - 1)
    if rest > half or (rest == half and mantissa & 1):
        mantissa += 1
    if mantissa >> bits:
        mantissa >>= 1
        shift += 1
    return mantissa, shift


def reference_encode(value, unit):
    """Area code of value x 2^unit."""
    if value <= 0:
        return 0
    mantissa, shift = round_integer(value, 17)
    biased = shift + unit + 16 + 127
    if biased < 1:
        return 0
    if biased > 255:
        return 0xFFFFFF
    return biased << 16 | mantissa - (1 << 16)


def reference_sum(first, second):
    terms = []
    for code in (first, second):
        if code:
            terms.append(((code & 0xFFFF | 1 << 16), (code >> 16) - 127 - 16))
    if not terms:
        return 0
    unit = min(shift for _, shift in terms)
    return reference_encode(sum(mantissa << (shift - unit) for mantissa, shift in terms), unit)


def reference_area(bits):
    box = [bits >> 32 * k & 0xFFFFFFFF for k in range(6)]
    extents = []
    for axis in range(3):
        extent = scaled(box[axis + 3]) - scaled(box[axis])
        if extent <= 0:
            extents.append((0, 0))
            continue
        mantissa, shift = round_integer(extent, 13)
        extents.append((mantissa, shift - 149))
    (x, xu), (y, yu), (z, zu) = extents
    xy = reference_encode(x * y, xu + yu)
    yz = reference_encode(y * z, yu + zu)
    zx = reference_encode(z * x, zu + xu)
    return reference_sum(reference_sum(xy, yz), zx)


def reference_quantize(parent, child):
    scales, lows, highs = [], [], []
    for axis in range(3):
        origin = scaled(parent[axis])
        extent = scaled(parent[axis + 3]) - origin
        exponent = -126
        while 255 << (exponent + 149) < extent:
            exponent += 1
        step = exponent + 149
        low = (scaled(child[axis]) - origin) >> step
        high = -((origin - scaled(child[axis + 3])) >> step)
        scales.append(exponent + 127)
        lows.append(min(max(low, 0), 255))
        highs.append(min(max(high, 0), 255))
    return tuple(scales), tuple(lows), tuple(highs)


def random_bits(rng):
    style = rng.randrange(4)
    if style == 0:
        exponent = rng.randrange(256)
    elif style == 1:
        exponent = rng.choice((0, 1, 2, 3, 252, 253, 254, 255))
    else:
        exponent = rng.randrange(110, 145)
    fraction = rng.choice((0, 0x7FFFFF, rng.randrange(1 << 23), rng.randrange(1 << 10) << 13))
    return rng.randrange(2) << 31 | exponent << 23 | fraction


def random_box(rng):
    box = []
    for _ in range(3):
        first = random_bits(rng)
        if rng.random() < 0.7:
            second = first & 0xFF800000 | rng.randrange(1 << 23)
        else:
            second = random_bits(rng)
        if model.fp32_value(first) > model.fp32_value(second) and rng.random() < 0.9:
            first, second = second, first
        box.append((first, second))
    return tuple(low for low, _ in box) + tuple(high for _, high in box)


# NUMBER FORMATS

def test_fp32_reading():
    assert model.fp32_value(0x00000001) == 0
    assert model.fp32_value(0x807FFFFF) == 0
    assert model.fp32_value(0x3F800000) == 1
    assert model.fp32_value(0x7F800000) == 2 ** 128
    assert model.fp32_value(0xFFC00000) == -3 * 2 ** 127
    assert model.fp32_value(0x00800000) == model.Fraction(1, 2 ** 126)


def test_area_unit_cube():
    assert model.surface_area(record((0.0, 0.0, 0.0), (1.0, 1.0, 1.0))) == 0x808000


def test_extent_rounding():
    assert model.surface_area(record((0.0, 0.0, 0.0), (1.0 + 2.0 ** -13, 1.0, 1.0))) == 0x808000
    assert model.surface_area(record((0.0, 0.0, 0.0), (1.0 + 3 * 2.0 ** -13, 1.0, 1.0))) == 0x808020


def test_sums_round_in_order():
    # each sum rounds 1 + 2^-17 back to 1, where the exact total would be 1 + 2^-16
    assert model.surface_area(record((0.0, 0.0, 0.0), (1.0, 1.0, 2.0 ** -17))) == 0x7F0000


def test_area_flush():
    assert model.surface_area(record((0.0, 0.0, 0.0), (2.0 ** -64, 2.0 ** -64, 2.0 ** -64))) == 0
    assert model.surface_area(record((0.0, 0.0, 0.0), (2.0 ** -63, 2.0 ** -63, 2.0 ** -63))) == 0x028000
    assert model.surface_area(record((0x00000001,) * 3, (0x00000005,) * 3)) == 0


def test_area_saturation():
    assert model.surface_area(record((0.0, 0.0, 0.0), (2.0 ** 64, 2.0 ** 64, 2.0 ** 64))) == 0xFFFFFF
    assert model.surface_area(record((0.0, 0.0, 0.0), (2.0 ** 64, 2.0 ** 64, 0.0))) == 0xFF0000
    assert model.surface_area(record((0xFF800000,) * 3, (0x7F800000,) * 3)) == 0xFFFFFF


def test_area_zero_axes():
    assert model.surface_area(record((0.0, 0.0, 5.0), (3.0, 0.0, 5.0))) == 0
    assert model.surface_area(record((0.0, 0.0, 5.0), (2.0, 3.0, 5.0))) == 0x818000
    assert model.surface_area(record((1.0, 1.0, 1.0), (0.0, 2.0, 2.0))) == 0x7F0000


def test_area_against_integer_reference():
    rng = random.Random(11)
    for _ in range(3000):
        bits = model.encode_record(random_box(rng), 0, 0, 1)
        assert model.surface_area(bits) == reference_area(bits), hex(bits)


# QUANTIZER

def test_scale_and_bounds():
    parent = tuple(fp32(value) for value in (0.0, -10.0, 7.0, 255.0, 10.0, 7.0))
    child = tuple(fp32(value) for value in (1.5, -10.0, 7.0, 2.5, 10.0, 7.0))
    assert model.quantize(parent, child) == ((127, 124, 1), (1, 0, 0), (3, 160, 0))


def test_scale_limits():
    limit = 0x047F0000
    assert model.quantize((0, 0, 0, limit, limit + 1, 0), (0,) * 6)[0] == (1, 2, 1)
    widest = (0xFFFFFFFF, 0xFF7FFFFF, 0x00000000, 0x7FFFFFFF, 0x7F7FFFFF, 0x7F800000)
    assert model.quantize(widest, widest)[0] == (250, 249, 248)


def test_bounds_clamp():
    parent = tuple(fp32(value) for value in (0.0, 0.0, 0.0, 255.0, 255.0, 255.0))
    child = tuple(fp32(value) for value in (-4.0, 300.0, -9.0, 1000.0, 400.0, -2.0))
    assert model.quantize(parent, child)[1:] == ((0, 255, 0), (255, 255, 0))


def test_quantize_against_integer_reference():
    rng = random.Random(12)
    for _ in range(2000):
        parent = random_box(rng)
        child = random_box(rng)
        assert model.quantize(parent, child) == reference_quantize(parent, child), (parent, child)


def test_near_flat_parents():
    parent = (0x3F800000, 0x3F7FFFF8, 0x3F800000, 0x3F800008, 0x3F800008, 0x3F800001)
    assert model.quantize(parent, parent) == ((100, 100, 97), (0, 0, 0), (128, 192, 128))
    rng = random.Random(13)
    for _ in range(2000):
        box = []
        for _ in range(3):
            base = random_bits(rng)
            ends = [(base + rng.randrange(40)) & 0xFFFFFFFF for _ in range(2)]
            box.append(sorted(ends, key=model.fp32_value))
        parent = tuple(low for low, _ in box) + tuple(high for _, high in box)
        child = tuple((word + rng.randrange(-3, 4)) & 0xFFFFFFFF for word in parent)
        assert model.quantize(parent, child) == reference_quantize(parent, child), (parent, child)


# TREELETS

def test_treelet_checks():
    leaf = record((0.0, 0.0, 0.0), (1.0, 1.0, 1.0))
    inner = model.encode_record(model.record_box(leaf), 1, 0, 2)
    assert model.treelet_valid([leaf])
    assert model.treelet_valid([inner, leaf, leaf])
    assert not model.treelet_valid([inner])
    assert not model.treelet_valid([inner, leaf])
    assert not model.treelet_valid([model.encode_record(model.record_box(leaf), 2, 0, 2), leaf, leaf])


def test_stream_511_records():
    leaf = record((0.0, 0.0, 0.0), (1.0, 1.0, 1.0))
    stream = [(0, leaf)] * 511 + [(1, leaf), (1, leaf)]
    treelets = model.split_stream(stream)
    assert [(treelet.first_line, len(treelet.records), treelet.accepted) for treelet in treelets] == \
        [(0, 512, False), (512, 1, True)]
    treelets, nodes, errors = model.run_stream(stream)
    assert len(nodes) == 1 and errors == model.ERROR_TREELET


def test_leaf_root():
    root = model.encode_record((0x80000000, fp32(1.0), fp32(2.0), fp32(3.0), fp32(4.0), fp32(2.0)), 0, 0x123456, 2)
    (node,) = model.collapse_treelet([root], 77)
    assert node.origin == (0x80000000, fp32(1.0), fp32(2.0))
    assert node.scales == (121, 121, 1)
    assert (node.mask, node.child_base, node.primitive_base) == (0, 0, 0x123456)
    assert node.leaf_fields == [0x200] + [0] * 7
    assert [row[0] for row in node.lows] == [0, 0, 0]
    assert [row[0] for row in node.highs] == [192, 192, 0]


def test_three_records():
    even = record((0.0, 0.0, 0.0), (2.0, 1.0, 1.0), first=10, count=3)
    odd = record((-1.0, 0.5, 0.0), (1.0, 4.0, 1.0), first=8, count=1)
    root = model.encode_record(model.union(model.record_box(even), model.record_box(odd)), 1, 8, 4)
    (node,) = model.collapse_treelet([root, even, odd])
    assert node.origin == (fp32(-1.0), 0, 0)
    assert node.primitive_base == 8
    assert node.leaf_fields[:3] == [0x302, 0x100, 0]


def grid_treelet(boxes, balanced=True):
    leaves = [gen_cases.Leaf(1, box) for box in boxes]

    def build(items):
        if len(items) == 1:
            return items[0]
        middle = len(items) // 2
        return gen_cases.Inner(build(items[:middle]), build(items[middle:]))

    return gen_cases.records_of(build(leaves))


def test_ties_go_to_lower_slot():
    box = tuple(fp32(value) for value in (0.0, 0.0, 0.0, 1.0, 1.0, 1.0))
    records = grid_treelet([box] * 16)
    nodes = model.collapse_treelet(records)
    # 16 equal leaves in a balanced tree, so every open takes the lowest internal slot
    assert nodes[0].sources == [16, 24, 5, 9, 17, 7, 13, 25]
    assert nodes[0].mask == 0x6C
    assert [node.children for node in nodes] == [8, 4, 2, 4, 2]


def test_claim_rule_same_node():
    box = tuple(fp32(value) for value in (0.0, 0.0, 0.0, 1.0, 1.0, 1.0))
    records = grid_treelet([box] * 4)
    # both children of the root pair name pair 2, so pair 3 is never read
    records[2] = gen_cases.set_pair(records[2], 2)
    result = model.collapse(records)
    assert result.tree_error
    (node,) = result.nodes
    assert node.children == 3 and node.mask == 0
    assert node.sources == [4, 3, 5]
    assert node.leaf_fields[1] == 0x200 | (2 - 0)


def test_claim_rule_across_nodes():
    boxes = [tuple(fp32(value) for value in (8.0 * k, 0.0, 0.0, 8.0 * k + 1.0, 1.0, 1.0)) for k in range(128)]
    records = grid_treelet(boxes)
    result = model.collapse(records)
    assert not result.tree_error and len(result.nodes) == 73
    first = result.nodes[1].sources[0]
    second = result.nodes[2].sources[0]
    records[second - 1] = gen_cases.set_pair(records[second - 1], gen_cases.pair_of(records[first - 1]))
    result = model.collapse(records)
    assert result.tree_error and result.conflicts == [(2, 1)]
    assert not result.timing_free()


def test_node_layout():
    node = model.Node(origin=(0x11223344, 0x55667788, 0x99AABBCC), scales=(1, 127, 250), mask=0x81,
                      child_base=0xABCDEF, primitive_base=0x010203)
    node.leaf_fields[1] = 0x3FF
    node.lows[2][7] = 0x5A
    node.highs[0][0] = 0xA5
    data = model.node_bytes(node)
    assert data[0:4] == bytes((0x44, 0x33, 0x22, 0x11))
    assert data[12:16] == bytes((1, 127, 250, 0x81))
    assert data[16:22] == bytes((0xEF, 0xCD, 0xAB, 0x03, 0x02, 0x01))
    assert data[23] == 0xFC and data[24] == 0x0F
    assert data[55] == 0x5A and data[56] == 0xA5
    assert model.node_hex(node)[-8:] == "11223344"
    assert model.decode_node(model.node_hex(node)) == node


# GENERATED CASES

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"


def read_hex(path):
    return [int(line, 16) for line in path.read_text().split()]


def test_cases_match_generator():
    files = gen_cases.build()
    for name, text in files.items():
        path = CASES / name
        assert path.exists(), f"{path} is missing, run model/gen_cases.py"
        assert path.read_text() == text, f"{path} differs from model/gen_cases.py output"
    folders = {path.name for path in CASES.iterdir() if path.is_dir()}
    assert folders == {name.split("/")[0] for name in files if "/" in name}


def walk_case(name):
    """Walk every treelet from its root and check the image against its records."""
    meta = read_hex(CASES / name / "meta.hex")
    nodes = [model.decode_node(line) for line in (CASES / name / "nodes.hex").read_text().split()]
    lines = read_hex(CASES / name / "records.hex")
    assert meta[0] == len(lines) and meta[2] == len(nodes)
    assert sum(line >> 256 for line in lines) == meta[1]
    seen = set()
    widths = []
    for treelet in range(meta[1]):
        first_line, count, node_count, root = meta[4 + 4 * treelet:8 + 4 * treelet]
        if node_count in (0, 0xFFFFFFFF):
            continue
        records = [model.decode_record(bits & model.RECORD_MASK) for bits in lines[first_line:first_line + count]]
        walk = [root]
        leaves = []
        while walk:
            index = walk.pop()
            assert index not in seen and root <= index < root + node_count
            seen.add(index)
            node = nodes[index]
            internal = 0
            width = 0
            for slot in range(model.SLOTS):
                present = node.mask >> slot & 1 or node.leaf_fields[slot]
                width += bool(present)
                if node.mask >> slot & 1:
                    walk.append(node.child_base + internal)
                    internal += 1
                elif node.leaf_fields[slot]:
                    leaves.append((node.primitive_base + (node.leaf_fields[slot] & 0xFF),
                                   node.leaf_fields[slot] >> 8))
            widths.append(width)
        expected = sorted((item.first, item.count) for item in records if item.pair == 0)
        assert sorted(leaves) == expected, (name, treelet)
    assert seen == set(range(len(nodes)))
    return widths


def test_case_images_walk():
    for name in ("workload", "full_nodes", "small", "boundary", "extremes", "bad_treelets"):
        walk_case(name)


def test_workload_and_full_nodes():
    widths = walk_case("workload")
    assert sum(widths) / len(widths) < 5
    assert set(walk_case("full_nodes")) == {8}


def test_bounds_contain_children():
    for name in ("workload", "full_nodes", "boundary"):
        stream = [(bits >> 256, bits) for bits in read_hex(CASES / name / "records.hex")]
        for treelet in model.split_stream(stream):
            table = {line + 1: model.decode_record(bits) for line, bits in enumerate(treelet.records)}
            for node in model.collapse_treelet(treelet.records):
                origin = [model.fp32_value(word) for word in node.origin]
                steps = [model.Fraction(2) ** (scale - 127) for scale in node.scales]
                for slot, index in enumerate(node.sources):
                    box = [model.fp32_value(word) for word in table[index].box]
                    for axis in range(3):
                        assert origin[axis] + node.lows[axis][slot] * steps[axis] <= box[axis]
                        assert origin[axis] + node.highs[axis][slot] * steps[axis] >= box[axis + 3]


def test_case_errors():
    expected = {"workload": 0, "full_nodes": 0, "small": 0, "boundary": 0, "extremes": 0,
                "bad_treelets": model.ERROR_TREELET, "malformed": model.ERROR_TREE}
    for name, errors in expected.items():
        assert read_hex(CASES / name / "meta.hex")[3] == errors, name


def main():
    tests = [(name, value) for name, value in globals().items() if name.startswith("test_") and callable(value)]
    passed = 0
    failed = 0
    for name, test in tests:
        try:
            test()
            passed += 1
        except Exception:
            failed += 1
            print(f"FAIL {name}")
            traceback.print_exc()
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
