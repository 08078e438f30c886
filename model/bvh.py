"""Quantised 4-wide BVH"""

from fractions import Fraction
import math

import fp24

EMPTY = 0
INTERNAL = 1
LEAF = 2
RESERVED = 3

NODE_BYTES = 64
ADDRESS_LIMIT = 0x100000
SLOT_LIMIT = ADDRESS_LIMIT // NODE_BYTES


class Leaf:
    def __init__(self, lo, hi):
        self.lo = tuple(Fraction(v) for v in lo)
        self.hi = tuple(Fraction(v) for v in hi)
        self.address = None


class Reserved(Leaf):
    """Child of type 3, which the RTU takes as empty."""


class Vacant(Leaf):
    """Empty child (type 0) that still carries planes."""


class Node:
    def __init__(self, children, jitter=False, claim=None):
        if not 1 <= len(children) <= 4:
            raise ValueError("a node has 1 to 4 children")
        self.children = list(children) + [None] * (4 - len(children))
        self.jitter = jitter
        self.address = None
        self.child_base = None
        self.origin_bits = None
        self.exponents = None
        self.planes = None
        boxes = [child for child in self.children if child is not None]
        if not boxes:
            raise ValueError("a node needs at least one non-empty child")
        self.inner_lo = tuple(min(child.lo[axis] for child in boxes) for axis in range(3))
        self.inner_hi = tuple(max(child.hi[axis] for child in boxes) for axis in range(3))

        # A claimed box lets the parent see a box that does not enclose the
        # children, which no builder makes but the format allows
        if claim is None:
            self.lo, self.hi = self.inner_lo, self.inner_hi
        else:
            self.lo = tuple(Fraction(v) for v in claim[0])
            self.hi = tuple(Fraction(v) for v in claim[1])

    def child_type(self, index):
        child = self.children[index]
        if child is None or isinstance(child, Vacant):
            return EMPTY
        if isinstance(child, Node):
            return INTERNAL
        if isinstance(child, Reserved):
            return RESERVED
        return LEAF

    def group_size(self):
        used = [index for index in range(4) if self.children[index] is not None]
        return used[-1] + 1


def nodes_of(root):
    """Nodes in breadth-first order, root first."""
    order = [root]
    for node in order:
        for child in node.children:
            if isinstance(child, Node):
                order.append(child)
    return order


def depth_of(root):
    deepest = 0
    stack = [(root, 1)]
    while stack:
        node, depth = stack.pop()
        deepest = max(deepest, depth)
        for child in node.children:
            if isinstance(child, Node):
                stack.append((child, depth + 1))
    return deepest


# Quantisation

def _fp32_below(value):
    """Bits of the largest FP32 value not above an exact value."""
    value = Fraction(value)
    if value == 0:
        return 0
    bits = fp24.fp32_bits(float(value))
    while fp24.fp32_value(bits) > value:
        bits = bits - 1 if value > 0 else bits + 1
    return bits


def _choose_origin(lo, jitter, rng):
    """FP32 origin whose value and FP24 conversion both lie at or below lo."""
    bits = _fp32_below(lo)
    if fp24.fp32_value(bits) < 0:
        # Step to the FP24 grid point below, away from zero
        if bits & 0xFF:
            bits = (bits | 0xFF) + 1
    else:
        bits &= ~0xFF
    if jitter and bits & 0x7FFFFFFF and rng is not None:
        if bits >> 31:
            bits |= rng.randrange(256)
        else:
            candidate = bits | rng.randrange(256)
            if fp24.fp32_value(candidate) <= lo:
                bits = candidate
    origin = fp24.fp32_value(bits)
    converted = fp24.to_fraction(fp24.from_fp32(bits, fp24.RZ))
    assert origin <= lo and converted <= lo
    return bits, min(origin, converted), max(origin, converted)


def quantise(node, rng=None):
    """Fill in origin, scale exponents and plane offsets of one node.

    The offsets enclose each child's box from both the FP32 origin and its
    FP24 conversion, which is the origin that the RTU uses.
    """
    origin_bits = []
    exponents = []
    lows = []
    highs = []
    for axis in range(3):
        bits, low, high = _choose_origin(node.inner_lo[axis], node.jitter, rng)
        origin_bits.append(bits)
        lows.append(low)
        highs.append(high)

    # Pick the finest step that reaches the far side within 255 steps
    for axis in range(3):
        extent = node.inner_hi[axis] - lows[axis]
        if extent == 0:
            exponents.append(None)
            continue
        e = math.floor(math.log2(extent / 255)) - 1
        while math.ceil(extent / Fraction(2) ** e) > 255:
            e += 1
        exponents.append(e)
    known = [e for e in exponents if e is not None]
    fallback = max(known) if known else 0
    exponents = [fallback if e is None else e for e in exponents]
    for e in exponents:
        if not -128 <= e <= 127:
            raise ValueError("scale exponent %d out of range" % e)

    planes = []
    for child in node.children:
        if child is None:
            planes.append((0, 0, 0, 0, 0, 0))
            continue
        low_offsets = []
        high_offsets = []
        for axis in range(3):
            step = Fraction(2) ** exponents[axis]
            low_offsets.append(math.floor((child.lo[axis] - highs[axis]) / step))
            high_offsets.append(math.ceil((child.hi[axis] - lows[axis]) / step))
        offsets = tuple(low_offsets + high_offsets)
        assert all(0 <= q <= 255 for q in offsets), offsets
        planes.append(offsets)

    node.origin_bits = tuple(origin_bits)
    node.exponents = tuple(exponents)
    node.planes = planes


# Layout

class Layout:
    """Slot allocator for 64-byte records below the address limit."""

    def __init__(self):
        self.used = set()

    def free(self, slot, size):
        return slot >= 0 and slot + size <= SLOT_LIMIT and all(
            slot + i not in self.used for i in range(size))

    def take(self, slot, size):
        assert self.free(slot, size)
        self.used.update(range(slot, slot + size))


def assign_group(node, base_slot):
    node.child_base = base_slot * NODE_BYTES
    for index, child in enumerate(node.children):
        if child is not None:
            child.address = node.child_base + NODE_BYTES * index


def layout_sequential(root, root_address, start_address=None, gap=0):
    """Root at root_address, child groups breadth first from start_address."""
    layout = Layout()
    root.address = root_address
    layout.take(root_address // NODE_BYTES, 1)
    cursor = (start_address if start_address is not None else root_address + NODE_BYTES) // NODE_BYTES
    for node in nodes_of(root):
        size = node.group_size()
        while not layout.free(cursor, size):
            cursor += 1
        layout.take(cursor, size)
        assign_group(node, cursor)
        cursor += size + gap
    return layout


def line_key(address):
    return (address >> 6) & 0x1FF


def bank_of(address):
    return (address >> 6) & 0x7


def layout_unique_lines(root, root_address, weights):
    """Give every node its own node-buffer line, balancing weight over banks.

    Groups are placed heaviest first, each at the line offset that keeps the
    most loaded bank lowest; the page (bits 19:15) is then the lowest one
    whose slots are free.
    """
    layout = Layout()
    keys = set()
    load = [0] * 8
    count = [0] * 8
    root.address = root_address
    layout.take(root_address // NODE_BYTES, 1)
    keys.add(line_key(root_address))
    count[bank_of(root_address)] += 1

    groups = []
    for node in nodes_of(root):
        weight = sum(weights.get(id(child), 0) for child in node.children
                     if isinstance(child, Node))
        groups.append((weight, len(groups), node))
    groups.sort(key=lambda item: (-item[0], item[1]))

    leaf_groups = []
    for _, _, node in groups:
        size = node.group_size()
        internal = [i for i in range(size) if isinstance(node.children[i], Node)]
        if not internal:
            leaf_groups.append(node)
            continue
        best = None
        for offset in range(512):
            if any((offset + i) & 0x1FF in keys for i in internal):
                continue
            trial = list(load)
            trial_count = list(count)
            for i in internal:
                trial[(offset + i) & 7] += weights.get(id(node.children[i]), 0)
                trial_count[(offset + i) & 7] += 1
            score = (max(trial), max(trial_count), sorted(trial, reverse=True), offset)
            if best is None or score < best[0]:
                best = (score, offset)
        if best is None:
            raise ValueError("no free node-buffer line left")
        offset = best[1]
        for page in range(SLOT_LIMIT // 512):
            slot = page * 512 + offset
            if layout.free(slot, size):
                break
        else:
            raise ValueError("no free slots for a group")
        layout.take(slot, size)
        assign_group(node, slot)
        for i in internal:
            keys.add((slot + i) & 0x1FF)
            load[(slot + i) & 7] += weights.get(id(node.children[i]), 0)
            count[(slot + i) & 7] += 1

    # Leaf records take no line, so fill the gaps in order
    cursor = 0
    for node in leaf_groups:
        size = node.group_size()
        while not layout.free(cursor, size):
            cursor += 1
        layout.take(cursor, size)
        assign_group(node, cursor)
    return layout


# Encoding

def plane_word(offsets):
    word = 0
    for position, q in enumerate(offsets):
        word |= q << (8 * position)
    return word


def encode(node):
    """The node's four 128-bit beats."""
    beat0 = node.child_base & 0xFFFFFFFF
    for index in range(4):
        beat0 |= node.child_type(index) << (32 + 8 * index)
    beat0 |= (node.address & 0xFFFFFFFF) << 64

    beat1 = 0
    for axis in range(3):
        beat1 |= node.origin_bits[axis] << (32 * axis)
        beat1 |= (node.exponents[axis] & 0xFF) << (96 + 8 * axis)

    beat2 = plane_word(node.planes[0]) | plane_word(node.planes[1]) << 64
    beat3 = plane_word(node.planes[2]) | plane_word(node.planes[3]) << 64
    return [beat0, beat1, beat2, beat3]


def image_of(root, rng=None):
    """Quantise every node and return the memory image {word index: beat}."""
    image = {}
    for node in nodes_of(root):
        quantise(node, rng)
        assert node.address % NODE_BYTES == 0 and node.address < ADDRESS_LIMIT
        for beat, value in enumerate(encode(node)):
            image[node.address // 16 + beat] = value
    return image


class DecodedNode:
    __slots__ = ("address", "child_base", "types", "origin_bits", "exponents", "planes")


def decode(beats):
    beat0, beat1, beat2, beat3 = beats
    node = DecodedNode()
    node.child_base = beat0 & 0xFFFFFFFF
    node.types = tuple((beat0 >> (32 + 8 * index)) & 0xFF for index in range(4))
    node.address = (beat0 >> 64) & 0xFFFFFFFF
    node.origin_bits = tuple((beat1 >> (32 * axis)) & 0xFFFFFFFF for axis in range(3))
    node.exponents = tuple(((beat1 >> (96 + 8 * axis)) & 0xFF) for axis in range(3))
    planes = []
    for word in (beat2, beat2 >> 64, beat3, beat3 >> 64):
        planes.append(tuple((word >> (8 * position)) & 0xFF for position in range(6)))
    node.planes = tuple(planes)
    return node


class Memory:
    """Node reads from a memory image, decoded once per address."""

    def __init__(self, image):
        self.image = image
        self.cache = {}

    def node(self, address):
        node = self.cache.get(address)
        if node is None:
            word = address // 16
            beats = [self.image.get(word + beat, 0) for beat in range(4)]
            node = decode(beats)
            if node.address != address:
                raise ValueError("no node at 0x%x (beat 0 names 0x%x)" % (address, node.address))
            self.cache[address] = node
        return node


# Scene building

def box_of_triangle(vertices):
    lo = tuple(min(v[axis] for v in vertices) for axis in range(3))
    hi = tuple(max(v[axis] for v in vertices) for axis in range(3))
    return lo, hi


def build(boxes, leaf_limit=1, jitter=False):
    """Top-down BVH over (lo, hi) boxes: two median splits a node."""
    items = [Leaf(lo, hi) for lo, hi in boxes]

    def centre(item, axis):
        return item.lo[axis] + item.hi[axis]

    def split(group):
        lo = [min(centre(item, axis) for item in group) for axis in range(3)]
        hi = [max(centre(item, axis) for item in group) for axis in range(3)]
        axis = max(range(3), key=lambda a: hi[a] - lo[a])
        group = sorted(group, key=lambda item: centre(item, axis))
        middle = len(group) // 2
        return group[:middle], group[middle:]

    def make(group):
        if len(group) <= leaf_limit:
            return group[0]
        if len(group) <= 4:
            return Node(group, jitter=jitter)
        halves = split(group)
        parts = []
        for half in halves:
            if len(half) >= 2 * leaf_limit and len(half) > 1:
                parts.extend(split(half))
            else:
                parts.append(half)
        return Node([make(part) for part in parts if part], jitter=jitter)

    return make(items)
