#!/usr/bin/env python3
"""Frame loss table of the steady window"""

import argparse
import re
import sys
from collections import Counter, defaultdict, namedtuple

CLASSES = [
    "Node test: read of a valid line, beat 0 matches",
    "Node test: root test",
    "Node test: fill burst",
    "Miss burst (line invalid)",
    "Mismatch burst (beat 0 holds another node)",
    "Root-copy load",
    "Fetch grant, no burst",
    "Grant not answered",
    "A requested bank left free by the matcher",
    "Every requested bank taken by another tile or the fill",
    "Only a fetch waits, not granted",
    "Requests held back for queue room",
    "No ray waiting, none in flight",
    "No ray waiting, rays in flight",
    "Unexplained",
]
CARRIED = {0, 1, 2}
MATCHER = {8, 9}
TILES = 8
BANKS = 8

Frame = namedtuple("Frame", "frame edge tile kind matched bank fresh waiting early draft stuck")


def fail(message):
    print(f"frame table: {message}")
    print("FAIL")
    sys.exit(1)


def max_matching(rows):
    owner = {}

    def augment(tile, seen):
        for bank in range(BANKS):
            if rows[tile] >> bank & 1 and bank not in seen:
                seen.add(bank)
                if bank not in owner or augment(owner[bank], seen):
                    owner[bank] = tile
                    return True
        return False

    return sum(augment(tile, set()) for tile in range(TILES))


def take_free(tile, rows, owner):
    for bank in range(BANKS):
        if rows[tile] >> bank & 1 and bank not in owner:
            owner[bank] = tile
            return True
    return False


def take_moved(tile, rows, owner):
    for bank in range(BANKS):
        if not rows[tile] >> bank & 1 or bank not in owner:
            continue
        holder = owner[bank]
        for other in range(BANKS):
            if rows[holder] >> other & 1 and other not in owner:
                owner[other] = holder
                owner[bank] = tile
                return True
    return False


# Serve waiting tiles in index order on top of the matcher's own pairs
def serve(rows, owner, move, every):
    added = 0
    for tile in range(TILES):
        if tile in owner.values() or rows[tile] == 0:
            continue
        if take_free(tile, rows, owner) or (move and take_moved(tile, rows, owner)):
            added += 1
            if not every:
                break
    return added


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--trace", required=True)
    parser.add_argument("--rst")
    args = parser.parse_args()

    # Read the bench's window and figure
    log = open(args.log).read()
    window = re.search(r"steady window: edges (\d+) to (\d+) \((\d+) cycles\), (\d+) node tests", log)
    figure = re.search(r"FIGURE nodes_per_cycle ([0-9.]+)", log)
    if not window or not figure:
        fail(f"{args.log} has no steady window or no nodes_per_cycle figure")
    start, end, cycles, bench_tests = (int(x) for x in window.groups())
    figure = float(figure.group(1))

    # Read the monitor's trace
    frames = []
    samples = {}
    delay = None
    errors = None
    for line in open(args.trace):
        field = line.split()
        if field[0] == "F":
            values = [int(x, 16) if i in (6, 8, 9) else int(x) for i, x in enumerate(field[1:])]
            frames.append(Frame(*values))
        elif field[0] == "S":
            samples[int(field[3])] = (int(field[1]), int(field[2]))
        elif field[0] == "D":
            delay = int(field[1])
        elif field[0] == "E":
            errors = int(field[1])
    if delay is None or errors is None:
        fail(f"{args.trace} is incomplete")
    if errors != 0:
        fail(f"the monitor reported {errors} errors")
    if delay < 0:
        fail("NODES does not follow the node tests at a fixed delay")
    if start not in samples or end not in samples:
        fail(f"no NODES sample for the reads at edges {start} and {end}")

    # Keep the frames whose node test NODES counts between the two reads
    first_edge, first_value = samples[start]
    last_edge, last_value = samples[end]
    if last_value - first_value != bench_tests:
        fail(f"NODES samples differ by {last_value - first_value}, the bench counted {bench_tests}")
    inside = [f for f in frames if first_edge - delay < f.edge <= last_edge - delay]
    by_frame = defaultdict(list)
    for f in inside:
        by_frame[f.frame].append(f)
    if any(len(tiles) != TILES for tiles in by_frame.values()):
        fail("a frame in the window lacks some tiles")

    # Check the classes against the window and the bench
    counts = Counter(f.kind for f in inside)
    total = len(inside)
    carried = sum(counts[c] for c in CARRIED)
    print(f"frame table: {args.name}: window edges {start} to {end}, {cycles} cycles, {len(by_frame)} frames, "
          f"{total} tile frames")
    if sum(counts[c] for c in range(len(CLASSES))) != total:
        fail("the classes do not sum to the tile frames")
    if abs(len(by_frame) * 4 - cycles) > 3:
        fail(f"{len(by_frame)} frames do not fill {cycles} cycles")
    if carried != bench_tests:
        fail(f"{carried} carried frames, the bench counted {bench_tests} node tests")
    print(f"frame table: {args.name}: carried {carried}, bench {bench_tests}, figure {figure:.4f}")

    # Bound a matcher's gain on the same requests
    gains = Counter()
    for tiles in by_frame.values():
        rows = [0] * TILES
        owner = {}
        for f in tiles:
            rows[f.tile] = f.fresh
            if f.matched:
                owner[f.bank] = f.tile
        gains["free"] += serve(rows, dict(owner), False, True)
        gains["one"] += serve(rows, dict(owner), True, False)
        gains["every"] += serve(rows, dict(owner), True, True)
        gains["maximum"] += max_matching(rows) - len(owner)
        gains["stuck"] += tiles[0].stuck

    # Split the matcher's losses by what its draft held for the tile
    drafts = Counter()
    for f in inside:
        if f.kind in MATCHER:
            drafts["late" if f.early == 0 else "gone" if f.draft != 0 else "none"] += 1
    waiting = sum(f.waiting for f in inside) / total

    # Print the table and the bounds
    width = max(len(text) for text in CLASSES)
    print(f"{'Class':<{width}}  {'Frames':>7}  {'Share':>7}  {'Per cycle':>9}")
    for index, text in enumerate(CLASSES):
        print(f"{text:<{width}}  {counts[index]:>7}  {100 * counts[index] / total:>6.2f}%  "
              f"{counts[index] / cycles:>9.4f}")
    print(f"{'All tile frames':<{width}}  {total:>7}  {100.0:>6.2f}%  {total / cycles:>9.4f}")
    bounds = (f"more reads on the sampled requests: {gains['free']} with every waiting tile on a free bank, "
              f"{gains['one']} with one tile a frame served over a moved holder, {gains['every']} with every such "
              f"tile, {gains['maximum']} with a maximum matching")
    stuck = f"{gains['stuck']} augment steps of the draft served no row while a later waiting row had a route"
    split = (f"of the frames lost in the matcher, {drafts['late']} had no request a cycle before the sample, "
             f"{drafts['gone']} lost their drafted bank from the requests, {drafts['none']} had requests but no draft")
    rays = f"{waiting:.2f} rays wait in a tile at the sample, on average"
    for text in (bounds, stuck, split, rays):
        print(f"frame table: {args.name}: {text}")

    # Write the table for the run record
    if args.rst:
        with open(args.rst, "w") as rst:
            rst.write(".. list-table::\n   :header-rows: 1\n\n")
            rst.write("   * - Class\n     - Tile frames\n     - Share\n     - Nodes a cycle\n")
            for index, text in enumerate(CLASSES):
                rst.write(f"   * - {text}\n     - {counts[index]:,}\n     - {100 * counts[index] / total:.2f} %\n"
                          f"     - {counts[index] / cycles:.4f}\n")
            rst.write(f"   * - All tile frames\n     - {total:,}\n     - 100 %\n     - {total / cycles:.4f}\n\n")
            for text in (bounds, stuck, split, rays):
                rst.write(f"{text[0].upper()}{text[1:]}.\n")


if __name__ == "__main__":
    main()
