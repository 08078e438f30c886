"""Traversal rules on hand-built trees"""

import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import bvh
import fp24
import make_cases
from bvh import Leaf, Node, Reserved
from traverse import (DONE_WORD, Ray, RayTerms, Tracker, box_test, compare_leaves,
                      leaf_addresses, leaf_word, stack_word, traverse, unpack_stack_word)

INFINITY = 0x7F800000


def leaf(name, x_lo, x_hi):
    item = Leaf((x_lo, 0, 0), (x_hi, 4, 4))
    item.name = name
    return item


def prepare(root, address=0x1000):
    bvh.layout_sequential(root, address)
    memory = bvh.Memory(bvh.image_of(root))
    names = {}
    for node in bvh.nodes_of(root):
        for child in node.children:
            if isinstance(child, Leaf) and hasattr(child, "name"):
                names[child.address] = child.name
    return memory, names


def ray_x(x=-1.0, inverse=1.0, tmax=INFINITY):
    return Ray(0, [fp24.fp32_bits(x), fp24.fp32_bits(1.0), fp24.fp32_bits(1.0)],
               [fp24.fp32_bits(inverse), INFINITY, INFINITY], tmax)


def run(root, ray=None, **options):
    memory, names = prepare(root)
    result = traverse(memory, root.address, ray or ray_x(), **options)
    requests = [[names[a] for a in leaf_addresses(word)] for word in result.leaves]
    return result, requests, memory


def chain(depth, sibling_x, bottom_x=None):
    """Levels that each descend into the nearest child and push one far leaf."""
    bottom_x = depth if bottom_x is None else bottom_x
    node = Node([leaf("bottom", bottom_x, bottom_x + 1)])
    for level in range(depth - 1, -1, -1):
        x = sibling_x(level)
        node = Node([node, leaf("s%d" % level, x, x + 1)])
    return node


def test_leaf_and_stack_word_formats():
    word = leaf_word(0x12340, [2, 0, 3])
    assert (word >> 8) & 0x3FFFFFF == 0x12340 >> 6
    assert (word >> 34) & 7 == 3
    assert [(word >> (37 + 2 * i)) & 3 for i in range(4)] == [2, 0, 3, 0]
    assert word & 0xFF == 0 and word >> 45 == 0
    assert leaf_addresses(word) == [0x12340 + 128, 0x12340, 0x12340 + 192]
    entry = stack_word(0x80C0, [(bvh.LEAF, 1), (bvh.INTERNAL, 3)], 0x3F8000)
    assert entry & 0x3FFFFFF == 0x80C0 >> 6
    assert (entry >> 26) & 7 == 0b001 and (entry >> 29) & 7 == 0b111 and (entry >> 32) & 7 == 0
    assert (entry >> 35) & 3 == 2 and (entry >> 37) & 0x7FFFFF == 0x3F8000 and entry >> 60 == 0
    assert unpack_stack_word(entry) == (0x80C0, [(bvh.LEAF, 1), (bvh.INTERNAL, 3)], 0x3F8000)


def test_root_first_and_done():
    root = Node([leaf("a", 2, 3)])
    result, requests, _ = run(root)
    assert result.nodes == [root.address] and result.node_tests == 1
    assert requests == [["a"]] and result.words()[-1] == DONE_WORD
    result, requests, _ = run(root, ray_x(x=10.0))
    assert requests == [] and result.words() == [DONE_WORD]


def test_leaves_ahead_descend_and_push():
    inner = Node([leaf("a", 4, 5), leaf("b", 6, 7)])
    far = Node([leaf("c", 20, 22), leaf("d", 21, 23)])
    root = Node([leaf("l0", 2, 3), inner, leaf("l2", 5, 6), far])
    result, requests, _ = run(root)
    assert requests == [["l0"], ["a", "b"], ["l2"], ["c", "d"]]
    assert result.node_tests == 3 and result.pushes == 1 and result.pops == 1


def test_no_internal_child_emits_every_hit_leaf():
    root = Node([leaf("w", 8, 9), leaf("x", 2, 3), leaf("y", 5, 6), leaf("z", 2, 4)])
    result, requests, _ = run(root)
    assert requests == [["x", "z", "y", "w"]]
    assert (result.leaves[0] >> 34) & 7 == 4


def test_ties_sorted_by_index():
    root = Node([leaf("t", 4, 6), Node([leaf("u", 4, 5)])])
    assert run(root)[1] == [["t"], ["u"]]
    root = Node([Node([leaf("u", 4, 5)]), leaf("t", 4, 6)])
    result, requests, _ = run(root)
    assert requests == [["u"], ["t"]] and result.pushes == 1


def test_empty_and_type3_children_never_hit():
    root = Node([None, Reserved((2, 0, 0), (3, 4, 4)), leaf("a", 2, 3), None])
    assert run(root)[1] == [["a"]]


def test_pop_writes_back_and_keeps_stored_distance():
    near = Node([leaf("p", 1, 2), leaf("q", 1, 3)])
    first = Node([leaf("r", 5, 6)])
    last = Node([leaf("s", 7, 8)])
    root = Node([near, first, leaf("l", 6, 7), last])
    result, requests, _ = run(root)
    assert requests == [["p", "q"], ["r"], ["l"], ["s"]]
    assert result.pops == 2 and result.write_backs == 1
    # R holds the stored distance (6), never the entry of the last child (8)
    assert result.tracker.running_max == fp24.from_fp32(fp24.fp32_bits(6.0), fp24.RZ)


def test_leaf_only_entries_pop_again():
    bottom = Node([leaf("b", 1, 2)])
    middle = Node([bottom, leaf("l3", 9, 10)])
    root = Node([middle, leaf("l1", 12, 13), leaf("l2", 14, 15)])
    result, requests, _ = run(root)
    assert requests == [["b"], ["l3"], ["l1", "l2"]]
    assert result.node_tests == 3 and result.pops == 2 and result.restarts == 0


def test_tracker_ring():
    tracker = Tracker(8)
    tracker.push(0x1000, 1)
    assert tracker.count == 1 and tracker.pointer == 1 and tracker.bottom_owner == 0x40
    for n in range(2, 9):
        assert not tracker.push(0x2000 + 64 * n, n)
    assert tracker.count == 8 and tracker.pointer == 0 and not tracker.lost
    assert tracker.push(0x3000, 9)
    assert tracker.lost and tracker.restart_ancestor == 0x40 and tracker.count == 8
    assert tracker.ring[0] == 9 and tracker.top() == 9
    tracker.bottom_owner = 0x99
    assert tracker.push(0x3040, 10)
    assert tracker.restart_ancestor == 0x40 and tracker.top() == 10
    tracker.remove()
    assert tracker.count == 7 and tracker.top() == 9
    tracker.raise_max(0x3F8000)
    tracker.raise_max(0x3F0000)
    assert tracker.restart() == 0x1000
    assert not tracker.lost and tracker.restarted and tracker.threshold == 0x3F8000


def test_overflow_restart_and_nested_loss():
    # Eleven pushes lose the entries of levels 0 to 2; the restart finds
    # level 0's leaf again, while levels 1 and 2 lie inside the skipped child
    root = chain(11, lambda level: 200 - 10 * level)
    result, requests, memory = run(root)
    unbounded = traverse(memory, root.address, ray_x(), ring_entries=None)
    assert result.losses == 3 and result.restarts == 1
    expected = [["bottom"]] + [["s%d" % level] for level in range(10, 2, -1)] + [["s0"]]
    assert requests == expected
    assert compare_leaves(result, unbounded) == (2, 0)
    assert unbounded.restarts == 0 and len(unbounded.leaves) == 12
    assert result.thresholds == [fp24.from_fp32(fp24.fp32_bits(171.0), fp24.RZ)]
    assert result.node_tests == 12 + 1


def test_threshold_stays_frozen():
    # The lost child x shares its near face with its child y: both enter at
    # 151, above T = 101, so y is taken although R has reached 151
    inner = Node([leaf("y1", 150, 152), leaf("y2", 151, 153)])
    lost = Node([inner, leaf("z", 160, 161)])
    deep = chain(8, lambda level: 100 - 5 * level, bottom_x=20)
    root = Node([deep, lost])
    result, requests, memory = run(root)
    unbounded = traverse(memory, root.address, ray_x(), ring_entries=None)
    assert result.losses == 1 and result.restarts == 1
    assert result.thresholds == [fp24.from_fp32(fp24.fp32_bits(101.0), fp24.RZ)]
    assert requests[-2:] == [["y1", "y2"], ["z"]]
    assert compare_leaves(result, unbounded) == (0, 0)
    assert result.events["taken_at_or_below_r"] == 1

    # A threshold that followed R would have dropped y
    terms = RayTerms(ray_x())
    decoded = memory.node(lost.address)
    entry = fp24.from_fp32(fp24.fp32_bits(151.0), fp24.RZ)
    assert [hit[1] for hit in box_test(decoded, terms, terms.tmax, result.thresholds[0])] == [0, 1]
    assert [hit[1] for hit in box_test(decoded, terms, terms.tmax, entry)] == [1]


def test_restart_that_finds_nothing():
    deep = chain(8, lambda level: 100 - 5 * level, bottom_x=20)
    root = Node([deep, leaf("tie", 20, 30)])
    result, requests, memory = run(root)
    unbounded = traverse(memory, root.address, ray_x(), ring_entries=None)
    assert result.restarts == 1 and result.events["restart_found_nothing"] == 1
    assert result.nodes[-1] == root.address
    assert "tie" not in [name for request in requests for name in request]
    assert compare_leaves(result, unbounded) == (1, 0)


def test_tmax_update_from_start():
    root = Node([leaf("a", 2, 3), leaf("b", 5, 6), Node([leaf("c", 9, 10)])])
    assert run(root)[1] == [["a", "b"], ["c"]]
    assert run(root, tmax_update=fp24.fp32_bits(7.0))[1] == [["a", "b"]]
    assert run(root, tmax_update=fp24.fp32_bits(3.5))[1] == [["a"]]
    assert run(root, tmax_update=fp24.fp32_bits(100.0))[1] == [["a", "b"], ["c"]]
    assert run(root, ray_x(tmax=fp24.fp32_bits(4.0)), tmax_update=fp24.fp32_bits(100.0))[1] == [["a"]]
    assert run(root, tmax_update=0xBF800000)[1] == []
    assert run(root, ray_x(x=2.5), tmax_update=0x80000000)[1] == [["a"]]


def test_every_ray_finishes():
    rng = random.Random(31)
    regions = [((0, 0, 0), (240, 60, 60)), ((0, 64, 0), (240, 124, 60)),
               ((0, 0, 64), (240, 60, 124)), ((0, 64, 64), (240, 124, 124))]
    far = make_cases.chain(rng, (200, 0, 0), (236, 60, 60), 9, 3)
    root = Node([
        make_cases.chain(rng, regions[0][0], regions[0][1], 13, 9, far_chain=far),
        make_cases.chain(rng, regions[1][0], regions[1][1], 11, 12, tie_first=True),
        make_cases.chain(rng, regions[2][0], regions[2][1], 12, 10, wide_first=True),
        make_cases.repeat_scene(rng, regions[3][0], regions[3][1]),
    ])
    bvh.layout_sequential(root, 0x20000)
    memory = bvh.Memory(bvh.image_of(root, rng))
    restarts = repeats = 0
    for line in range(160):
        if line % 5 == 4:
            ray = make_cases.aimed_ray(rng, line, [0, 0, 0], [240, 124, 124], 1.3, parallel=0.1)
        else:
            ray = make_cases.chain_ray(rng, line, *regions[line % 4], 0.3)
        result = traverse(memory, root.address, ray, limit=20000)
        unbounded = traverse(memory, root.address, ray, ring_entries=None, limit=20000)
        assert unbounded.restarts == 0 and unbounded.losses == 0
        assert all(a < b for a, b in zip(result.thresholds, result.thresholds[1:]))
        have = {a for word in result.leaves for a in leaf_addresses(word)}
        want = {a for word in unbounded.leaves for a in leaf_addresses(word)}
        assert have <= want
        restarts += result.restarts
        repeats += compare_leaves(result, unbounded)[1]
    assert restarts > 50 and repeats > 0


def test_without_loss_the_ring_matches_the_unbounded_stack():
    rng = random.Random(32)
    boxes = make_cases.triangle_boxes(rng, 200, 3, 4.0, 0.8)
    root = bvh.build(boxes, jitter=True)
    bvh.layout_sequential(root, 0x8000)
    memory = bvh.Memory(bvh.image_of(root, rng))
    lo, hi = make_cases.scene_box(root)
    for line in range(150):
        ray = make_cases.aimed_ray(rng, line, lo, hi, 1.5, parallel=0.1)
        result = traverse(memory, root.address, ray)
        unbounded = traverse(memory, root.address, ray, ring_entries=None)
        assert result.losses == 0
        assert result.leaves == unbounded.leaves and result.nodes == unbounded.nodes


if __name__ == "__main__":
    import runner
    runner.main(["test_traverse"])
