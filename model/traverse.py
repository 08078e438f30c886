"""Box test and traversal"""

from collections import Counter

import fp24
from bvh import INTERNAL, LEAF

RING_ENTRIES = 8
DONE_WORD = 0xFFFFFFFFFFFFFFFF


class Ray:
    """A ray as it arrives on the ray stream (FP32 bits)."""

    def __init__(self, ray_id, origin, inverse, tmax):
        self.ray_id = ray_id & 0xFFFFFFFF
        self.origin = tuple(bits & 0xFFFFFFFF for bits in origin)
        self.inverse = tuple(bits & 0xFFFFFFFF for bits in inverse)
        self.tmax = tmax & 0xFFFFFFFF

    def record(self):
        word = self.ray_id
        for axis in range(3):
            word |= self.origin[axis] << (32 + 32 * axis)
            word |= self.inverse[axis] << (128 + 32 * axis)
        return word | self.tmax << 224


class RayTerms:
    """The ray's FP24 terms after intake."""

    def __init__(self, ray):
        self.origin = tuple(fp24.from_fp32(bits, fp24.RZ) for bits in ray.origin)
        pairs = [fp24.inverse_direction(bits) for bits in ray.inverse]
        self.inverse = tuple(k for k, _ in pairs)
        self.parallel = tuple(p for _, p in pairs)
        self.tmax = fp24.tmax_from_fp32(ray.tmax)


def node_setup(node, terms):
    """Start d and step s of each axis."""
    starts = []
    steps = []
    for axis in range(3):
        origin = fp24.from_fp32(node.origin_bits[axis], fp24.RZ)
        difference = fp24.sub(origin, terms.origin[axis], fp24.RZ)
        starts.append(fp24.mul(difference, terms.inverse[axis], fp24.RZ))
        steps.append(fp24.scale(terms.inverse[axis], node.exponents[axis]))
    return starts, steps


def child_interval(planes, starts, steps, terms, tmax):
    """(hit by the slabs, entry, exit) of one child box, before the threshold."""
    entry = fp24.ZERO
    exit_ = tmax
    inside = True
    for axis in range(3):
        low, high = planes[axis], planes[axis + 3]
        if fp24.sign(terms.inverse[axis]):
            low, high = high, low
        near = fp24.plane(starts[axis], low, steps[axis], fp24.RD)
        far = fp24.plane(starts[axis], high, steps[axis], fp24.RU)
        if terms.parallel[axis]:
            if not (fp24.less_equal(near, fp24.ZERO) and fp24.less_equal(fp24.ZERO, far)):
                inside = False
        else:
            entry = fp24.maximum(entry, near)
            exit_ = fp24.minimum(exit_, far)
    return inside and fp24.less_equal(entry, exit_), entry, exit_


def box_test(node, terms, tmax, threshold=None):
    """Hit children as (entry, index, type), nearest first, ties by index.

    threshold is T while the ray's restarted flag is set, else None.
    """
    starts, steps = node_setup(node, terms)
    hits = []
    for index in range(4):
        kind = node.types[index]
        if kind not in (INTERNAL, LEAF):
            continue
        hit, entry, _ = child_interval(node.planes[index], starts, steps, terms, tmax)
        if not hit:
            continue
        if threshold is not None and not fp24.less(threshold, entry):
            continue
        hits.append((entry, index, kind))
    hits.sort(key=lambda item: (fp24.key(item[0]), item[1]))
    return hits


def leaf_word(child_base, indices):
    word = ((child_base >> 6) & 0x3FFFFFF) << 8
    word |= len(indices) << 34
    for position, index in enumerate(indices):
        word |= index << (37 + 2 * position)
    return word


def leaf_addresses(word):
    base = ((word >> 8) & 0x3FFFFFF) << 6
    count = (word >> 34) & 0x7
    return [base + 64 * ((word >> (37 + 2 * position)) & 3) for position in range(count)]


def stack_word(child_base, children, stored):
    """64-bit stack entry; children are (type, index) in order."""
    word = (child_base >> 6) & 0x3FFFFFF
    for position, (kind, index) in enumerate(children):
        word |= ((kind == INTERNAL) << 2 | index) << (26 + 3 * position)
    word |= len(children) << 35
    return word | (stored & 0x7FFFFF) << 37


def unpack_stack_word(word):
    child_base = (word & 0x3FFFFFF) << 6
    count = (word >> 35) & 3
    children = []
    for position in range(count):
        field = (word >> (26 + 3 * position)) & 7
        children.append((INTERNAL if field & 4 else LEAF, field & 3))
    return child_base, children, (word >> 37) & 0x7FFFFF


class Result:
    def __init__(self):
        self.leaves = []
        self.node_tests = 0
        self.restarts = 0
        self.pushes = 0
        self.pops = 0
        self.write_backs = 0
        self.losses = 0
        self.deepest = 0
        self.nodes = []
        self.thresholds = []
        self.tracker = None
        self.events = Counter()

    def words(self):
        return self.leaves + [DONE_WORD]


class Tracker:
    """Per-ray ancestor tracker with an 8-entry ring, or an unbounded stack."""

    def __init__(self, ring_entries):
        self.ring_entries = ring_entries
        self.ring = [0] * (ring_entries or 0)
        self.unbounded = []
        self.pointer = 0
        self.count = 0
        self.lost = False
        self.bottom_owner = 0
        self.restart_ancestor = 0
        self.running_max = 0
        self.restarted = False
        self.threshold = 0

    def push(self, owner, word):
        if self.ring_entries is None:
            self.unbounded.append(word)
            return False
        if self.count == 0:
            self.bottom_owner = owner >> 6
        lost_now = self.count == self.ring_entries
        if lost_now:
            if not self.lost:
                self.restart_ancestor = self.bottom_owner
            self.lost = True
        else:
            self.count += 1
        self.ring[self.pointer] = word
        self.pointer = (self.pointer + 1) % self.ring_entries
        return lost_now

    def size(self):
        return len(self.unbounded) if self.ring_entries is None else self.count

    def top(self):
        if self.ring_entries is None:
            return self.unbounded[-1]
        return self.ring[(self.pointer - 1) % self.ring_entries]

    def write_back(self, word):
        if self.ring_entries is None:
            self.unbounded[-1] = word
        else:
            self.ring[(self.pointer - 1) % self.ring_entries] = word

    def remove(self):
        if self.ring_entries is None:
            self.unbounded.pop()
        else:
            self.pointer = (self.pointer - 1) % self.ring_entries
            self.count -= 1

    def raise_max(self, distance):
        self.running_max = max(self.running_max, distance & 0x7FFFFF)

    def restart(self):
        self.lost = False
        self.restarted = True
        self.threshold = self.running_max
        return self.restart_ancestor << 6


def traverse(memory, root, ray, ring_entries=RING_ENTRIES, tmax_update=None,
             limit=1_000_000):
    """Traverse one ray from the root; ring_entries None gives an unbounded stack.

    tmax_update, FP32 bits, lowers the ray's t-max from its start.
    """
    terms = RayTerms(ray)
    tmax = terms.tmax
    if tmax_update is not None:
        tmax = fp24.minimum(tmax, fp24.tmax_from_fp32(tmax_update))
    tracker = Tracker(ring_entries)
    result = Result()
    result.tracker = tracker
    address = root
    root_copy = memory.node(root)
    restart_test = False

    while True:
        # Test the node
        node = root_copy if address == root else memory.node(address)
        result.node_tests += 1
        result.nodes.append(address)
        if result.node_tests > limit:
            raise RuntimeError("ray %d does not finish" % ray.ray_id)
        threshold = tracker.threshold if tracker.restarted else None
        hits = box_test(node, terms, tmax, threshold)
        if restart_test and not hits:
            result.events["restart_found_nothing"] += 1
        restart_test = False

        # Emit the leaves ahead of the first internal child
        first = next((n for n, hit in enumerate(hits) if hit[2] == INTERNAL), None)
        ahead = hits if first is None else hits[:first]
        if ahead:
            result.leaves.append(leaf_word(node.child_base, [hit[1] for hit in ahead]))
            if first is not None:
                result.events["leaf_before_internal"] += 1
        for before, after in zip(hits, hits[1:]):
            if before[0] == after[0]:
                result.events["tie_at_zero" if before[0] == fp24.ZERO else "tie"] += 1
        if any(hit[0] == fp24.ZERO for hit in hits):
            result.events["entry_zero"] += 1

        # Descend into the first internal child and push the rest
        if first is not None:
            entry, index, _ = hits[first]
            if tracker.restarted and entry <= tracker.running_max:
                result.events["taken_at_or_below_r"] += 1
            tracker.raise_max(entry)
            rest = hits[first + 1:]
            if rest:
                word = stack_word(node.child_base, [(hit[2], hit[1]) for hit in rest], rest[0][0])
                if tracker.push(address, word):
                    result.losses += 1
                result.pushes += 1
                result.deepest = max(result.deepest, tracker.size())
                if len(rest) == 3 and tracker.restarted:
                    result.events["three_child_push_restarted"] += 1
                if any(hit[2] == LEAF for hit in rest):
                    result.events["leaf_behind_internal"] += 1
                if len(rest) == 3:
                    result.events["three_child_push"] += 1
            address = node.child_base + 64 * index
            continue

        # Pop until an internal child is found
        while True:
            if tracker.size() == 0:
                if not tracker.lost:
                    return result
                address = tracker.restart()
                result.restarts += 1
                result.thresholds.append(tracker.threshold)
                restart_test = True
                break
            child_base, children, stored = unpack_stack_word(tracker.top())
            tracker.raise_max(stored)
            result.pops += 1
            first = next((n for n, child in enumerate(children) if child[0] == INTERNAL), None)
            ahead = children if first is None else children[:first]
            if ahead:
                result.leaves.append(leaf_word(child_base, [child[1] for child in ahead]))
            if first is None:
                tracker.remove()
                continue
            rest = children[first + 1:]
            if rest:
                tracker.write_back(stack_word(child_base, rest, stored))
                result.write_backs += 1
            else:
                tracker.remove()
            address = child_base + 64 * children[first][1]
            break


def compare_leaves(bounded, unbounded):
    """Leaves missed and repeated by a run against the unbounded run."""
    have = Counter(a for word in bounded.leaves for a in leaf_addresses(word))
    want = Counter(a for word in unbounded.leaves for a in leaf_addresses(word))
    missed = sum(max(0, want[a] - have[a]) for a in want)
    repeated = sum(max(0, have[a] - want[a]) for a in have)
    return missed, repeated
