#!/usr/bin/env python3
"""Resident workload cases"""

import argparse
import math
import os
import random
import sys
import time
from collections import Counter

MODEL = os.path.join(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))), "model")
sys.path.insert(0, MODEL)

import bvh
import make_cases
from bvh import Leaf, Node, Vacant
from make_cases import POSITIVE_INFINITY, Case, bits, f32, ray_id
from traverse import Ray, traverse

GENERATOR = "tests/throughput/resident_cases.py"

# A page of the node buffer is 32 KiB: 64 lines of 8 banks
PAGE_BYTES = 0x8000
LINES = 64
GROUP_BYTES = 256
NODE_BASE = 0x10000
LEAF_BASE = NODE_BASE + PAGE_BYTES

# The root sits on the last line of bank 0, which no group may take
ROOT_LINE = LINES - 1


def fail(message):
    raise SystemExit("resident_cases: %s" % message)


def child_boxes(rng, lo, hi, cover):
    """Four boxes that each span cover[0] to cover[1] of (lo, hi) on every
    axis, one flush with each face, so that their union is (lo, hi)."""
    boxes = [([0.0] * 3, [0.0] * 3) for _ in range(4)]
    for axis in range(3):
        extent = hi[axis] - lo[axis]
        low_child, high_child = rng.sample(range(4), 2)
        for index in range(4):
            share = rng.uniform(cover[0], cover[1])
            if index == low_child:
                start = 0.0
            elif index == high_child:
                start = 1.0 - share
            else:
                start = rng.uniform(0.0, 1.0 - share)
            boxes[index][0][axis] = f32(lo[axis] + start * extent)
            boxes[index][1][axis] = f32(lo[axis] + (start + share) * extent)
    return boxes


def tree_plan(rng, below):
    """Parents of the child groups, breadth first.

    Full levels come first. A last level that is not full hangs under
    parents drawn at random from the level above it.
    """
    groups = below // 4
    plan = [()]
    level = [()]
    while len(plan) < groups:
        children = [path + (index,) for path in level for index in range(4)]
        left = groups - len(plan)
        if left >= len(children):
            chosen = children
        else:
            chosen = sorted(rng.sample(children, left))
        plan.extend(chosen)
        level = children
    return plan


def build(rng, below, leaf_share, cover, extent):
    plan = tree_plan(rng, below)
    parents = set(plan)

    # Designed boxes, top down
    lo = [f32(-extent[axis] / 2) for axis in range(3)]
    hi = [f32(extent[axis] / 2) for axis in range(3)]
    boxes = {(): (lo, hi)}
    for path in plan:
        for index, box in enumerate(child_boxes(rng, *boxes[path], cover)):
            boxes[path + (index,)] = box

    # Leaves on a share of the bottom nodes' child slots
    bottom = sorted(path for path in boxes if path not in parents)
    slots = [(path, index) for path in bottom for index in range(4)]
    leaves = set(rng.sample(slots, round(leaf_share * len(slots))))

    # Nodes, bottom up
    def make(path):
        if path in parents:
            return Node([make(path + (index,)) for index in range(4)])
        children = []
        for index, (child_lo, child_hi) in enumerate(child_boxes(rng, *boxes[path], cover)):
            kind = Leaf if (path, index) in leaves else Vacant
            children.append(kind(child_lo, child_hi))
        return Node(children)

    return make(()), plan, len(leaves), len(slots)


def low_halves(groups, low_share):
    """Which groups go to banks 0 to 3: the running share follows low_share,
    so 0.5 alternates, starting with banks 0 to 3."""
    halves = []
    low = 0
    for group in range(groups):
        take = low < math.ceil(low_share * (group + 1) - 1e-9)
        halves.append(take)
        low += take
    return halves


def place(root, low_share):
    internal = [node for node in bvh.nodes_of(root) if any(isinstance(c, Node) for c in node.children)]
    bottom = [node for node in bvh.nodes_of(root) if node not in internal]
    lines = [0, 0]
    for node, low in zip(internal, low_halves(len(internal), low_share)):
        half = 0 if low else 1
        line = lines[half]
        if half == 0 and line == ROOT_LINE:
            line += 1
        if line >= LINES:
            fail("banks %s hold more than %d groups" % ("0 to 3" if low else "4 to 7", LINES - (half == 0)))
        lines[half] = line + 1
        bvh.assign_group(node, (NODE_BASE + line * 512 + half * GROUP_BYTES) // bvh.NODE_BYTES)
    root.address = NODE_BASE + ROOT_LINE * 512

    # Leaf records are never read, so they take no line
    for number, node in enumerate(bottom):
        bvh.assign_group(node, (LEAF_BASE + number * GROUP_BYTES) // bvh.NODE_BYTES)


# Chains: eight chains of nodes, each on one bank, under a root and four
# nodes that each hold two chain heads. A chain's nodes all have one child,
# the next node of the chain or, at the bottom, a leaf, so every box of a
# chain is its leaf's box. The four nodes under the root take one line of
# banks 0 to 3, so the chains on those banks are two nodes shorter and every
# bank serves the same number of node tests when every chain gets the same
# number of rays.
CHAINS = 8
CHAIN_HALF = 4.0


def chain_lengths(below):
    """Nodes of each chain, banks 0 to 7, for `below` nodes under the root."""
    chained = below - 4
    if chained < 8 * 3 or (chained + 8) % 8:
        fail("--shape chains needs 4 + 8 * n - 8 nodes below the root (n >= 4), as 340 for n = 43")
    longest = (chained + 8) // 8
    return [longest - 2] * 4 + [longest] * 4


def chain_tree(below, extent):
    """Root, the four nodes under it, and the chains; the chains' leaf boxes
    sit at the centres of the eight octants of the root box."""
    lengths = chain_lengths(below)
    centres = []
    for k in range(CHAINS):
        centres.append([(1 if (k >> axis) & 1 else -1) * extent[axis] / 4 for axis in range(3)])
    heads = []
    for k in range(CHAINS):
        lo = [f32(centres[k][axis] - CHAIN_HALF) for axis in range(3)]
        hi = [f32(centres[k][axis] + CHAIN_HALF) for axis in range(3)]
        node = Node([Leaf(lo, hi)])
        chain = [node]
        for _ in range(lengths[k] - 1):
            node = Node([node])
            chain.append(node)
        heads.append(list(reversed(chain)))
    pairs = [Node([heads[2 * i][0], heads[2 * i + 1][0]]) for i in range(4)]
    root = Node(pairs)
    return root, pairs, heads, centres


def place_chains(root, pairs, heads):
    """Pairs on line 0 of banks 0 to 3, each chain down its own bank from the
    pair's line (banks 0 to 3) or line 0 (banks 4 to 7), root on line 63 of
    bank 0."""
    root.address = NODE_BASE + ROOT_LINE * 512
    bvh.assign_group(root, NODE_BASE // bvh.NODE_BYTES)
    for i, pair in enumerate(pairs):
        # Both heads of a pair sit side by side on the line below the pair
        # for banks 0 to 3; the heads on banks 4 to 7 start from line 0
        first, second = heads[2 * i], heads[2 * i + 1]
        line = 1 if 2 * i < 4 else 0
        bvh.assign_group(pair, (NODE_BASE + line * 512 + 2 * i * bvh.NODE_BYTES) // bvh.NODE_BYTES)
        for k, chain in ((2 * i, first), (2 * i + 1, second)):
            line = 1 if k < 4 else 0
            for depth, node in enumerate(chain[:-1]):
                below_line = line + depth + 1
                if below_line >= LINES or (k == 0 and below_line == ROOT_LINE):
                    fail("chain %d runs past the bank's lines" % k)
                bvh.assign_group(node, (NODE_BASE + below_line * 512 + k * bvh.NODE_BYTES) // bvh.NODE_BYTES)
            bvh.assign_group(chain[-1], (LEAF_BASE + k * GROUP_BYTES) // bvh.NODE_BYTES)


def chain_ray(rng, line, centre):
    """Ray that starts near a chain's leaf centre and ends inside its box, so
    that it tests the root, the chain's pair and the whole chain."""
    origin = [f32(centre[axis] + rng.uniform(-0.5, 0.5) * CHAIN_HALF) for axis in range(3)]
    while True:
        heading = [rng.gauss(0, 1) for _ in range(3)]
        if min(abs(v) for v in heading) > 0.05:
            break
    heading = [f32(v) for v in heading]
    inverse = [make_cases.inverse_bits(rng, v) for v in heading]
    tmax = bits(0.2 * CHAIN_HALF / max(abs(v) for v in heading))
    return Ray(ray_id(rng, line), [bits(v) for v in origin], inverse, tmax)


def middle_ray(rng, line, lo, hi, shape):
    """Ray through the middle of the root box (shape.aim of its extent on
    every axis), from inside the box or from a shell around it.

    With the defaults every ray starts inside the box or 3 half-widths of
    the box's longest axis from its centre, has t-max +infinity and no zero
    direction component, and draws no more random numbers than that needs.
    """
    centre = [(lo[a] + hi[a]) / 2 for a in range(3)]
    size = [hi[a] - lo[a] for a in range(3)]
    target = [centre[a] + rng.uniform(-shape.aim / 2, shape.aim / 2) * size[a] for a in range(3)]
    while True:
        if rng.random() < shape.inside:
            origin = [rng.uniform(lo[a], hi[a]) for a in range(3)]
        else:
            direction = [rng.gauss(0, 1) for _ in range(3)]
            norm = sum(v * v for v in direction) ** 0.5
            if norm < 1e-3:
                continue
            near, far = shape.distance
            reach = near if near == far else rng.uniform(near, far)
            origin = [centre[a] + direction[a] / norm * max(size) * (reach / 2) for a in range(3)]
        origin = [f32(v) for v in origin]
        heading = [f32(target[a] - origin[a]) for a in range(3)]
        if min(abs(v) for v in heading) > 1e-6 * max(size):
            break
    if shape.parallel:
        heading = [0.0 if rng.random() < shape.parallel else v for v in heading]
    inverse = [make_cases.inverse_bits(rng, v) for v in heading]
    tmax = POSITIVE_INFINITY
    share, bound = shape.finite_tmax
    if share and rng.random() < share:
        tmax = bits(rng.uniform(0.0, bound))
    return Ray(ray_id(rng, line), [bits(v) for v in origin], inverse, tmax)


def case_name(arguments):
    name = "resident_n%d_s%d" % (arguments.nodes, arguments.seed)
    if arguments.shape == "chains":
        return "chains_n%d_s%d_%s" % (arguments.nodes, arguments.seed, arguments.ray_order)
    if arguments.same_ray:
        name += "_same"
    if arguments.leaf_share != 0.125:
        name += "_leaf%g" % arguments.leaf_share
    if arguments.low_share != 0.5:
        name += "_low%g" % arguments.low_share
    if rays_changed(arguments):
        name += "_aim%g_far%g-%g_tmax%g-%g_par%g" % (arguments.aim, *arguments.distance, *arguments.finite_tmax,
                                                     arguments.parallel)
    return name


def rays_changed(arguments):
    return (arguments.aim, tuple(arguments.distance), tuple(arguments.finite_tmax), arguments.parallel) != (
        0.2, (3.0, 3.0), (0.0, 0.0), 0.0)


def main():
    parser = argparse.ArgumentParser(description="Write a resident workload case for the top bench.")
    parser.add_argument("--out", required=True, help="cases folder")
    parser.add_argument("--nodes", type=int, default=96, help="nodes below the root, a multiple of 4")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--rays", type=int, default=1000, help="rays of the case, the most that the bench measures")
    parser.add_argument("--leaf-share", type=float, default=0.125, help="share of the bottom child slots that are leaves")
    parser.add_argument("--low-share", type=float, default=0.5, help="share of the child groups on banks 0 to 3")
    parser.add_argument("--inside", type=float, default=0.5, help="share of rays that start inside the root box")
    parser.add_argument("--cover", type=float, nargs=2, default=(0.9, 1.0), help="child extent against its parent's")
    parser.add_argument("--aim", type=float, default=0.2,
                        help="share of the root box's extent, about its centre on every axis, that rays aim at")
    parser.add_argument("--distance", type=float, nargs=2, default=(3.0, 3.0),
                        help="range of the outside starts' distance from the box centre, in half-widths of its "
                             "longest axis")
    parser.add_argument("--finite-tmax", type=float, nargs=2, default=(0.0, 0.0), metavar=("SHARE", "BOUND"),
                        help="share of rays whose t-max is drawn from 0 to BOUND instead of +infinity")
    parser.add_argument("--parallel", type=float, default=0.0, help="share of direction components set to zero")
    parser.add_argument("--shape", choices=("tree", "chains"), default="tree",
                        help="tree: the 4-ary tree above; chains: eight single-bank chains under four pairs")
    parser.add_argument("--ray-order", choices=("chains", "drawn"), default="chains",
                        help="chains: the first eighth of the rays on chain 0, the next on chain 1 and so on; "
                             "drawn: each ray on a chain drawn at random")
    parser.add_argument("--same-ray", action="store_true",
                        help="tree: every ray a copy of the first one (its own ID), so all rays visit the same "
                             "nodes in the same order")
    parser.add_argument("--name", help="case folder name")
    arguments = parser.parse_args()
    if arguments.nodes < 4 or arguments.nodes % 4:
        fail("--nodes must be a positive multiple of 4")
    if not 1 <= arguments.rays <= 1000:
        fail("the bench measures 1 to 1000 rays of a case")
    name = arguments.name or case_name(arguments)
    if not 0 < arguments.aim <= 1:
        fail("--aim must lie in (0, 1]")
    if not 1 <= arguments.distance[0] <= arguments.distance[1]:
        fail("--distance must be two half-widths, at least 1 and in order")
    if not (0 <= arguments.finite_tmax[0] <= 1 and arguments.finite_tmax[1] >= 0):
        fail("--finite-tmax takes a share from 0 to 1 and a bound of at least 0")
    if not 0 <= arguments.parallel < 1:
        fail("--parallel must lie in [0, 1)")
    command = ("%s --nodes %d --seed %d --rays %d --leaf-share %g --low-share %g --inside %g --cover %g %g"
               % (GENERATOR, arguments.nodes, arguments.seed, arguments.rays, arguments.leaf_share,
                  arguments.low_share, arguments.inside, arguments.cover[0], arguments.cover[1]))
    if rays_changed(arguments):
        command += " --aim %g --distance %g %g --finite-tmax %g %g --parallel %g" % (
            arguments.aim, *arguments.distance, *arguments.finite_tmax, arguments.parallel)
    if arguments.shape == "chains":
        if arguments.same_ray or rays_changed(arguments) or arguments.leaf_share != 0.125 or arguments.low_share != 0.5:
            fail("--shape chains takes only --nodes, --seed, --rays and --ray-order")
        command = "%s --shape chains --nodes %d --seed %d --rays %d --ray-order %s" % (
            GENERATOR, arguments.nodes, arguments.seed, arguments.rays, arguments.ray_order)
    elif arguments.same_ray:
        command += " --same-ray"
    started = time.time()
    print("%s: building %s" % (name, command), flush=True)

    # Tree, layout and image
    rng = random.Random(arguments.seed)
    extent = [rng.uniform(40.0, 80.0) for _ in range(3)]
    if arguments.shape == "chains":
        root, pairs, heads, centres = chain_tree(arguments.nodes, extent)
        place_chains(root, pairs, heads)
        plan, leaf_count, slot_count = [root] + pairs + [n for chain in heads for n in chain], CHAINS, 4 * CHAINS
    else:
        root, plan, leaf_count, slot_count = build(rng, arguments.nodes, arguments.leaf_share, arguments.cover, extent)
        place(root, arguments.low_share)
    image = bvh.image_of(root)
    nodes = [node for node in bvh.nodes_of(root) if node is not root]
    keys = [bvh.line_key(node.address) for node in bvh.nodes_of(root)]
    if len(set(keys)) != len(keys):
        fail("nodes share node-buffer lines")

    # Rays and their traversal
    lo, hi = make_cases.scene_box(root)
    if arguments.shape == "chains":
        rays = []
        for line in range(arguments.rays):
            if arguments.ray_order == "chains":
                k = line * CHAINS // arguments.rays
            else:
                k = rng.randrange(CHAINS)
            rays.append(chain_ray(rng, line, centres[k]))
    else:
        rays = [middle_ray(rng, line, lo, hi, arguments) for line in range(arguments.rays)]
        if arguments.same_ray:
            rays = [rays[0]] + [Ray(ray_id(rng, line), rays[0].origin, rays[0].inverse, rays[0].tmax)
                                for line in range(1, arguments.rays)]
    case = Case(name, root.address, image, rays)
    case.results = [traverse(case.memory, root.address, ray) for ray in rays]
    if any(result.losses for result in case.results):
        fail("a ray overflows its ring")

    # An unbounded stack gives the same run when no ring overflows
    case.unbounded = case.results

    # Case.write heads every file with the model's header, so name this generator there
    make_cases.HEADER = "// Generated by %s; do not edit" % command
    path, totals = case.write(arguments.out)

    # Check the bench's limits and report the shape
    tests = totals["node_tests"]
    leaf_ratio = totals["leaf_requests"] / tests
    if leaf_ratio > 0.5:
        fail("%.3f leaf requests a node test, above the leaf port's 0.5" % leaf_ratio)
    bank_nodes = Counter(bvh.bank_of(node.address) for node in nodes)
    bank_tests = Counter()
    for result in case.results:
        for address in result.nodes:
            bank_tests["root" if address == root.address else bvh.bank_of(address)] += 1
    visited = {address for result in case.results for address in result.nodes}
    facts = [
        ("generator", command),
        ("nodes below the root", len(nodes)),
        ("child groups", len(plan)),
        ("depth", bvh.depth_of(root)),
        ("nodes a bank", " ".join(str(bank_nodes[b]) for b in range(8))),
        ("node tests a bank", " ".join(str(bank_tests[b]) for b in range(8))),
        ("root tests", bank_tests["root"]),
        ("leaf slots", "%d of %d bottom child slots" % (leaf_count, slot_count)),
        ("rays", len(rays)),
        ("node tests", tests),
        ("node tests a ray", "%.2f" % (tests / len(rays))),
        ("nodes visited", "%d of %d" % (len(visited), len(nodes) + 1)),
        ("leaf requests", totals["leaf_requests"]),
        ("leaf requests a node test", "%.4f" % leaf_ratio),
        ("deepest stack", max(result.deepest for result in case.results)),
    ]
    with open(os.path.join(path, "resident.txt"), "w") as handle:
        handle.write("# Generated by %s; do not edit\n" % command)
        for key, value in facts:
            handle.write("%s: %s\n" % (key, value))
    print("%s: %d nodes below the root, nodes a bank %s, %.2f node tests a ray, %.4f leaf requests a node test, "
          "%.1f s" % (name, len(nodes), [bank_nodes[b] for b in range(8)], tests / len(rays), leaf_ratio,
                      time.time() - started), flush=True)


if __name__ == "__main__":
    main()
