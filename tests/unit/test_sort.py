#!/usr/bin/env python3
"""Compare the child order with the reference model's sort"""

import os
import random

from unit_common import BUILD, build, finish, model, rtl, run

fp24 = model()

SEED = 11
NODES = 20000


def random_entry(rng, pool):
    kind = rng.random()
    if kind < 0.3 and pool:
        return rng.choice(pool)
    if kind < 0.4:
        return 0
    if kind < 0.45:
        return 0x7F7FFF
    value = rng.randint(1, 254) << 15 | rng.getrandbits(15)
    pool.append(value)
    return value


def main():
    rng = random.Random(SEED)
    nodes = []
    for _ in range(NODES):
        pool = []
        children = []
        for _ in range(4):
            children.append((rng.random() < 0.7, rng.random() < 0.5, random_entry(rng, pool)))
        nodes.append(children)

    folder = os.path.join(BUILD, "sort")
    os.makedirs(folder, exist_ok=True)
    vector_file = os.path.join(folder, "vectors.hex")
    result_file = os.path.join(folder, "results.txt")
    with open(vector_file, "w") as handle:
        for children in nodes:
            word = 0
            for index, (hit, internal, entry) in enumerate(children):
                word |= (int(hit) << 24 | int(internal) << 23 | entry) << (26 * index)
            handle.write("%026x\n" % word)
    print("nodes: %d" % len(nodes), flush=True)

    binary = build("sort_tb", rtl("rtu_sort4") + ["tests/unit/sort_tb.sv"], "sort")
    print("run: sort_tb", flush=True)
    run(binary, "+vectors=" + vector_file, "+count=%d" % len(nodes), "+results=" + result_file)

    passed = failed = 0
    seen = 0
    with open(result_file) as handle:
        for line in handle:
            fields = line.split()
            index = int(fields[0])
            got = [tuple(int(part, 16) if n == 2 else int(part) for n, part in enumerate(item.split(":")))
                   for item in fields[1:]]
            hits = [(entry, child, int(internal)) for child, (hit, internal, entry) in enumerate(nodes[index]) if hit]
            hits.sort(key=lambda item: (fp24.key(item[0]), item[1]))
            want = [(child, internal, entry) for entry, child, internal in hits]
            seen += 1
            if got == want:
                passed += 1
            else:
                failed += 1
                if failed <= 10:
                    print("FAIL node %d: got %s, want %s" % (index, got, want))
    if seen != len(nodes):
        print("results missing for %d nodes" % (len(nodes) - seen))
        failed += len(nodes) - seen
    finish(passed, failed)


if __name__ == "__main__":
    main()
