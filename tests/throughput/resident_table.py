#!/usr/bin/env python3
"""Resident workload results"""

import argparse
import gzip
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from frame_table import CLASSES

MATCHER = (8, 9)
COLUMNS = ["case", "seed", "nodes", "nodes a bank", "rays a tile", "node tests a cycle", "window cycles",
           "whole pass", "leaf requests a node test", "lost in the matcher", "lost elsewhere",
           "slots held", "rays traversing", "banks a tile asks", "10,000-cycle stretches", "after the fill",
           "held after the fill", "banks asked after the fill", "frames without a node test",
           "the same after the fill", "maximum matching", "seconds"]
IDLE = ["frames without a node test", "the same after the fill"]


def facts_of(path):
    facts = {}
    if os.path.exists(path):
        for line in open(path):
            if not line.startswith("#") and ": " in line:
                key, value = line.rstrip("\n").split(": ", 1)
                facts[key] = value
    return facts


def frames_of(work, log):
    """Every frame as (edge, node tests, banks asked, tiles asking), and the window's edges on the frames' clock."""
    window = re.search(r"steady window: edges (\d+) to (\d+)", log)
    samples = {}
    frames = {}
    delay = 0
    with gzip.open(os.path.join(work, "frames.trace.gz"), "rt") as trace:
        for line in trace:
            field = line.split()
            if field[0] == "F":
                record = frames.setdefault(int(field[1]), [int(field[2]), 0, 0, 0])
                asked = bin(int(field[7], 16)).count("1")
                record[1] += int(field[4]) in (0, 1, 2)
                record[2] += asked
                record[3] += asked > 0
            elif field[0] == "S":
                samples[int(field[3])] = int(field[1])
            elif field[0] == "D":
                delay = int(field[1])
    return sorted(frames.values()), samples[int(window.group(1))] - delay, samples[int(window.group(2))] - delay


def banks_asked(frames, first, last):
    kept = [frame for frame in frames if first < frame[0] <= last]
    return "%.2f" % (sum(frame[2] for frame in kept) / max(1, sum(frame[3] for frame in kept)))


def slot_changes(work):
    changes = []
    with gzip.open(os.path.join(work, "slots.trace.gz"), "rt") as trace:
        for line in trace:
            field = line.split()
            if field[0] == "N":
                slots = int(field[1])
            else:
                changes.append(tuple(int(x) for x in field[1:]))
    return slots, changes


def held_share(slots, changes, first, last):
    """Share of the cycles in (first, last] with every slot held, and the mean of rays traversing."""
    full = 0
    traversing = 0
    for (edge, held, moving), following in zip(changes, changes[1:] + [(last, 0, 0)]):
        low, high = max(edge, first), min(following[0], last)
        if high > low:
            full += (high - low) * (held == slots)
            traversing += (high - low) * moving
    return full / (last - first), traversing / (last - first)


def stretches(frames, first, last, length):
    tests = [frame[1] for frame in frames if first < frame[0] <= last]
    size = length // 4
    figures = [sum(tests[at:at + size]) / length for at in range(0, len(tests) - size + 1, size)]
    return "%.3f to %.3f (%d)" % (min(figures), max(figures), len(figures)) if figures else "-"


def idle_frames(frames, first, last):
    """Frames in (first, last] in which no tile made a node test."""
    return "%d" % sum(1 for frame in frames if first < frame[0] <= last and frame[1] == 0)


def after_fill(frames, slots, changes, log, length):
    """Node tests a cycle over the length cycles that follow the measured pass's filling of every slot."""
    begin = int(re.search(r"\[(\d+)\] workload: measured pass", log).group(1))
    filled = next((edge for edge, held, _ in changes if edge >= begin and held == slots), None)
    if filled is None:
        return "never filled", "-", "-", "-"
    tests = sum(frame[1] for frame in frames if filled < frame[0] <= filled + length)
    share, _ = held_share(slots, changes, filled, filled + length)
    return ("%.3f" % (tests / length), "%.0f %%" % (100 * share), banks_asked(frames, filled, filled + length),
            idle_frames(frames, filled, filled + length))


def row_of(out, size, name):
    work = os.path.join(out, "rays%s" % size, name)
    log = open(os.path.join(work, "run.log")).read()
    facts = facts_of(os.path.join(out, "cases", name, "resident.txt"))
    seed = re.search(r"--seed (\d+)", facts.get("generator", ""))
    row = {
        "case": re.sub(r"_s\d+", "", name),
        "seed": seed.group(1) if seed else "-",
        "nodes": facts.get("nodes below the root", "340"),
        "nodes a bank": facts.get("nodes a bank", "-"),
        "rays a tile": size,
        "seconds": open(os.path.join(work, "seconds")).read().strip(),
    }
    if "BENCH PASS" not in log:
        row["node tests a cycle"] = "FAIL"
        return row, False
    figure = re.search(r"FIGURE nodes_per_cycle ([0-9.]+)", log).group(1)
    window = re.search(r"steady window: edges \d+ to \d+ \((\d+) cycles\)", log)
    whole = re.search(r"whole measured pass: .*\(([0-9.]+) a cycle\)", log)
    leaves = re.search(r"leaf requests per node test ([0-9.]+)", log)
    row["node tests a cycle"] = figure
    row["window cycles"] = window.group(1) if window else "whole pass"
    row["whole pass"] = whole.group(1)
    row["leaf requests a node test"] = leaves.group(1)

    # Take the loss classes and the matching bound from the frame table
    table = open(os.path.join(work, "frames.txt")).read()
    if "frame table: " not in table or "FAIL" in table.splitlines()[-1]:
        row["lost in the matcher"] = "table failed"
        return row, False
    counts = {}
    for index, text in enumerate(CLASSES):
        found = re.search(r"^%s\s+(\d+)\s" % re.escape(text), table, re.M)
        counts[index] = int(found.group(1))
    total = int(re.search(r"^All tile frames\s+(\d+)", table, re.M).group(1))
    carried = counts[0] + counts[1] + counts[2]
    cycles = int(window.group(1))
    gain = int(re.search(r"(\d+) with a maximum matching", table).group(1))
    matcher = sum(counts[index] for index in MATCHER)
    row["lost in the matcher"] = "%d of %d (%d free, %d taken)" % (matcher, total, counts[8], counts[9])
    others = ["%s %d" % (CLASSES[index], counts[index]) for index in range(3, len(CLASSES))
              if index not in MATCHER and counts[index]]
    row["lost elsewhere"] = "; ".join(others) if others else "0"
    row["maximum matching"] = "%.4f" % ((carried + gain) / cycles)

    # Follow the slots and the banks asked through the window, and through the stretch after the fill
    frames, first, last = frames_of(work, log)
    slots, changes = slot_changes(work)
    share, traversing = held_share(slots, changes, first, last)
    row["10,000-cycle stretches"] = stretches(frames, first, last, 10000)
    row["slots held"] = "%.0f %%" % (100 * share)
    row["rays traversing"] = "%.1f" % traversing
    row["banks a tile asks"] = banks_asked(frames, first, last)
    row["frames without a node test"] = idle_frames(frames, first, last)
    (row["after the fill"], row["held after the fill"], row["banks asked after the fill"],
     row["the same after the fill"]) = after_fill(frames, slots, changes, log, 10000)
    return row, True


def span(rows, key, pick=float):
    values = []
    for row in rows:
        text = str(row.get(key, "-")).split()[0]
        if text not in ("-", "FAIL", "never"):
            values.append(pick(text))
    if not values:
        return "-"
    return ("%d to %d" if pick is int else "%.4f to %.4f") % (min(values), max(values))


def write_ranges(out, rows):
    """Lowest and highest figures of each case shape and size, over its seeds."""
    groups = {}
    for row in rows:
        groups.setdefault((row["case"], row["rays a tile"]), []).append(row)
    keys = ["node tests a cycle", "after the fill", "maximum matching", "banks a tile asks"]
    lines = []
    for (case, size), members in sorted(groups.items(), key=lambda item: (int(item[0][1]), item[0][0])):
        passed = [row for row in members if row.get("node tests a cycle") != "FAIL"]
        lowest = min(passed, key=lambda row: float(row["node tests a cycle"]), default=None)
        lines.append("%s at %s rays a tile: %d of %d seeds passed; %s; lowest seed %s" % (
            case, size, len(passed), len(members),
            "; ".join(["%s %s" % (key, span(passed, key)) for key in keys] +
                      ["%s %s" % (key, span(passed, key, int)) for key in IDLE]),
            lowest["seed"] if lowest else "-"))
    path = os.path.join(out, "ranges.txt")
    with open(path, "w") as handle:
        handle.write("# Generated by tests/throughput/resident_table.py from the runs in %s; do not edit\n" % out)
        handle.write("".join(line + "\n" for line in lines))
    for line in lines:
        print("resident: %s" % line)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("--sizes", default="16 32")
    parser.add_argument("--cases", nargs="+", required=True)
    args = parser.parse_args()

    rows = []
    good = True
    for size in args.sizes.split():
        for name in args.cases:
            row, ok = row_of(args.out, size, name)
            rows.append(row)
            good = good and ok

    # Print the short table and keep the whole one
    short = ["case", "seed", "nodes", "rays a tile", "node tests a cycle", "window cycles", "slots held",
             "10,000-cycle stretches", "after the fill", "held after the fill", "maximum matching",
             "lost in the matcher", "lost elsewhere", "seconds"]
    widths = {key: max(len(key), *(len(str(row.get(key, "-"))) for row in rows)) for key in short}
    print("  ".join("%-*s" % (widths[key], key) for key in short))
    for row in rows:
        print("  ".join("%-*s" % (widths[key], row.get(key, "-")) for key in short))
    path = os.path.join(args.out, "results.txt")
    widths = {key: max(len(key), *(len(str(row.get(key, "-"))) for row in rows)) for key in COLUMNS}
    with open(path, "w") as handle:
        handle.write("# Generated by tests/throughput/resident_table.py from the runs in %s; do not edit\n" % args.out)
        handle.write("  ".join("%-*s" % (widths[key], key) for key in COLUMNS).rstrip() + "\n")
        for row in rows:
            handle.write("  ".join("%-*s" % (widths[key], row.get(key, "-")) for key in COLUMNS).rstrip() + "\n")
    print("resident: table in %s" % path)
    write_ranges(args.out, rows)
    sys.exit(0 if good else 1)


if __name__ == "__main__":
    main()
