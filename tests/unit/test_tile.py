#!/usr/bin/env python3
"""Tile smoke test: leaf records of a Verilator tile against the reference model"""

import argparse
import os
import random
import re
import struct
import sys

from unit_common import BUILD, ROOT, build, finish, model, rtl, run

fp24 = model()
import bvh  # noqa: E402
import traverse  # noqa: E402

INFINITY = 0x7F800000
TILE_FILES = ["rtu_pkg", "rtu_clock_gate", "rtu_sram_256x64", "rtu_fp24_sub", "rtu_fp24_mul",
              "rtu_plane_setup", "rtu_plane", "rtu_sort4", "rtu_box_tester", "rtu_tracker",
              "rtu_scheduler", "rtu_descent", "rtu_out_queue", "rtu_root_copy", "rtu_tile"]

# Bench settings of each run: latency, misses, mismatches, ready, grants, t-max updates
RUNS = [
    dict(latency=5, miss=0, mismatch=0, ready=100, grant=100, update=0),
    dict(latency=3, miss=10, mismatch=5, ready=60, grant=80, update=1),
    dict(latency=8, miss=25, mismatch=10, ready=20, grant=100, update=0),
]


def f32_bits(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def inverse_bits(component):
    if component == 0.0:
        return INFINITY
    return f32_bits(1.0 / component)


def ray_towards(rng, line, origin, target, parallel=0.0, tmax=INFINITY):
    heading = [target[a] - origin[a] for a in range(3)]
    for axis in range(3):
        if rng.random() < parallel:
            heading[axis] = 0.0
    inverse = [inverse_bits(struct.unpack("<f", struct.pack("<f", v))[0]) for v in heading]
    return traverse.Ray(line, [f32_bits(v) for v in origin], inverse, tmax)


def scene_random(rng):
    """Clustered small boxes, rays from all sides, some parallel to an axis."""
    boxes = []
    for _ in range(160):
        middle = [rng.uniform(-6, 6) for _ in range(3)]
        size = [rng.uniform(0.05, 1.2) for _ in range(3)]
        boxes.append((tuple(middle[a] - size[a] for a in range(3)), tuple(middle[a] + size[a] for a in range(3))))
    root = bvh.build(boxes, jitter=True)
    bvh.layout_sequential(root, 0x2000)
    image = bvh.image_of(root, rng)
    rays = []
    for line in range(160):
        origin = [rng.uniform(-12, 12) for _ in range(3)]
        target = [rng.uniform(-5, 5) for _ in range(3)]
        tmax = INFINITY if line % 3 else f32_bits(rng.uniform(0.0, 1.5))
        rays.append(ray_towards(rng, line, origin, target, parallel=0.1, tmax=tmax))
    return root.address, image, rays


def scene_grid(rng):
    """Boxes on an integer grid, so that entry distances tie."""
    boxes = []
    for _ in range(120):
        lo = [rng.randrange(-8, 8) for _ in range(3)]
        hi = [lo[a] + rng.randrange(1, 3) for a in range(3)]
        boxes.append((tuple(lo), tuple(hi)))
    root = bvh.build(boxes)
    bvh.layout_sequential(root, 0x6000)
    image = bvh.image_of(root, rng)
    rays = []
    for line in range(140):
        origin = [float(rng.randrange(-12, 12)) for _ in range(3)]
        if line % 4 == 0:
            origin = [float(rng.randrange(-3, 3)) for _ in range(3)]
        target = [float(rng.randrange(-6, 6)) for _ in range(3)]
        rays.append(ray_towards(rng, line, origin, target, parallel=0.25))
    return root.address, image, rays


def scene_deep(rng):
    """A chain twelve nodes deep that pushes at every level, so rings overflow."""
    depth = 12

    def level(i):
        first = bvh.Leaf((i, -1, -1), (i + 0.25, 1, 1))
        later = bvh.Leaf((i + 3.5, -1, -1), (i + 3.75, 1, 1))
        last = bvh.Leaf((i + 5.0, -0.5, -0.5), (i + 5.5, 0.5, 0.5))
        if i + 1 == depth:
            return bvh.Node([first, later, last], jitter=True)
        return bvh.Node([level(i + 1), first, later, last], jitter=True)

    root = level(0)
    bvh.layout_sequential(root, 0x10000)
    image = bvh.image_of(root, rng)
    rays = []
    for line in range(48):
        origin = [-1.0, rng.uniform(-0.4, 0.4), rng.uniform(-0.4, 0.4)]
        target = [30.0, rng.uniform(-0.5, 0.5), rng.uniform(-0.5, 0.5)]
        rays.append(ray_towards(rng, line, origin, target, parallel=0.3))
    return root.address, image, rays


SCENES = [("random", scene_random, 11), ("grid", scene_grid, 12), ("deep", scene_deep, 13)]


def ray_word(ray):
    terms = traverse.RayTerms(ray)
    word = terms.tmax & 0x7FFFFF
    packed = 0
    for axis in range(3):
        packed |= terms.origin[axis] << (24 * axis)
        packed |= terms.inverse[axis] << (72 + 24 * axis)
        packed |= int(terms.parallel[axis]) << (144 + axis)
    return word << 147 | packed


def write_inputs(folder, root, image, rays):
    slots = {}
    for word, beat in image.items():
        slot = word // 4
        slots.setdefault(slot, [0, 0, 0, 0])[word % 4] = beat
    nodes = os.path.join(folder, "nodes.hex")
    with open(nodes, "w") as handle:
        for slot in sorted(slots):
            beats = slots[slot]
            value = beats[0] | beats[1] << 128 | beats[2] << 256 | beats[3] << 384
            handle.write("@%x\n%0128x\n" % (slot, value))
    ray_file = os.path.join(folder, "rays.hex")
    with open(ray_file, "w") as handle:
        for ray in rays:
            handle.write("%043x\n" % ray_word(ray))
    return nodes, ray_file


def expected(root, image, rays):
    memory = bvh.Memory(image)
    want = []
    restarts = 0
    for ray in rays:
        result = traverse.traverse(memory, root, ray)
        restarts += result.restarts
        records = []
        for word in result.leaves:
            records.append(("L", (word >> 8) & 0x3FFFFFF, (word >> 34) & 7, (word >> 37) & 0xFF))
        records.append(("D",))
        want.append(records)
    return want, restarts


def parse(path, count):
    got = [[] for _ in range(count)]
    errors = []
    cycles = bursts = frames = requests = None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields[0] == "L":
                got[int(fields[1])].append(("L", int(fields[2], 16), int(fields[3]), int(fields[4], 16)))
            elif fields[0] == "D":
                got[int(fields[1])].append(("D",))
            elif fields[0] == "C":
                cycles, bursts, frames, requests = (int(value) for value in fields[1:5])
            else:
                errors.append(line.strip())
    return got, errors, cycles, bursts, frames, requests


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rays", type=int, help="RAYS_PER_TILE to build with (default: the package's)")
    options = parser.parse_args()

    sources = rtl(*TILE_FILES)
    with open(sources[0]) as handle:
        text = handle.read()
    found = re.search(r"RAYS_PER_TILE = (\d+);", text)
    if not found:
        sys.exit("cannot find RAYS_PER_TILE in %s" % sources[0])
    if options.rays is None:
        options.rays = int(found.group(1))
    name = "tile"
    if options.rays != int(found.group(1)):
        # Build against a copy of the package with another tile size
        folder = os.path.join(BUILD, "pkg%d" % options.rays)
        os.makedirs(folder, exist_ok=True)
        text = text.replace(found.group(0), "RAYS_PER_TILE = %d;" % options.rays)
        sources[0] = os.path.join(folder, "rtu_pkg.sv")
        with open(sources[0], "w") as handle:
            handle.write(text)
        name = "tile%d" % options.rays
    binary = build("tile_tb", sources + ["tb/models/fakeram_256x64.v", "tests/unit/icg_model.sv",
                                         "tests/unit/tile_tb.sv"], name)

    passed = failed = 0
    for scene_name, maker, seed in SCENES:
        rng = random.Random(seed)
        root, image, rays = maker(rng)
        want, restarts = expected(root, image, rays)
        folder = os.path.join(BUILD, name, scene_name)
        os.makedirs(folder, exist_ok=True)
        nodes, ray_file = write_inputs(folder, root, image, rays)
        leaves = sum(len(records) - 1 for records in want)
        print("scene %s: %d rays, %d leaf requests, %d restarts" % (scene_name, len(rays), leaves, restarts),
              flush=True)
        for index, settings in enumerate(RUNS):
            results = os.path.join(folder, "results%d.txt" % index)
            plusargs = ["+nodes=" + nodes, "+rays=" + ray_file, "+count=%d" % len(rays), "+root=%x" % root,
                        "+results=" + results, "+seed=%d" % (index + 1), "+slots=%d" % options.rays]
            plusargs += ["+%s=%d" % item for item in settings.items()]
            run(binary, *plusargs)
            got, errors, cycles, bursts, frames, requests = parse(results, len(rays))
            bad = 0
            for line in errors:
                print("  bench: %s" % line)
            for ray in range(len(rays)):
                if got[ray] != want[ray]:
                    bad += 1
                    if bad <= 3:
                        print("  ray %d differs:\n    got  %s\n    want %s" % (ray, got[ray], want[ray]))
            if errors:
                bad += 1
            passed += len(rays) - bad
            failed += bad
            rate = "%.3f node tests a cycle" % (bursts / cycles) if cycles else "no figure"
            if frames:
                rate += ", requests in %d of %d frames" % (requests, frames)
            print("  run %d %s: %d of %d rays match, %s" % (
                index, " ".join("%s=%d" % item for item in settings.items()), len(rays) - bad, len(rays), rate),
                flush=True)
    finish(passed, failed)


if __name__ == "__main__":
    main()
