#!/usr/bin/env python3
"""Route guides per gcell against a layer's free tracks, from a globally routed database.

A net's guides are the gcells that the detailed router may use for it, so
the count of guides in a gcell is an upper bound of the nets that cross it
on that layer, including those that only change layers there. It is
compared with the layer's tracks in the gcell less those that supply wires
cover. The global router's own figure is its overflow; this count shows
where a layer is full although it reports none.
"""

import argparse
import os
import subprocess
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))


def dump(odb):
    with tempfile.TemporaryDirectory() as folder:
        out = os.path.join(folder, "guides.txt")
        environment = dict(os.environ, GUIDE_DB=os.path.abspath(odb), GUIDE_OUT=out)
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", os.path.join(HERE, "guide_dump.tcl")],
                                env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        if result.returncode != 0 or not os.path.exists(out):
            sys.exit(f"guide_dump.tcl failed on {odb}:\n{result.stdout[-2000:]}")
        with open(out) as handle:
            return handle.read().splitlines()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("odb")
    parser.add_argument("--layer", action="append", required=True, help="routing layer, such as M6")
    parser.add_argument("--window", type=int, default=20, help="gcells on a side of a summed window")
    parser.add_argument("--markers", help="file of gcells at or above 100%% use, in the form layout_image.py draws")
    args = parser.parse_args()

    grid = {}
    pitch = {}
    guides = {layer: [] for layer in args.layer}
    supplies = {layer: [] for layer in args.layer}
    dbu = None
    for number, line in enumerate(dump(args.odb), 1):
        fields = line.split()
        kind = fields[0]
        if kind == "dbu":
            dbu = float(fields[1])
        elif kind == "grid":
            grid[fields[1]] = tuple(int(value) for value in fields[2:5])
        elif kind == "pitch":
            pitch[fields[1]] = (int(fields[2]), fields[3])
        elif kind in ("guide", "supply"):
            if fields[1] in guides:
                box = tuple(int(value) for value in fields[2:6])
                (guides if kind == "guide" else supplies)[fields[1]].append(box)
        else:
            sys.exit(f"guide dump line {number} not understood: {line}")
    if dbu is None or set(grid) != {"X", "Y"}:
        sys.exit("guide dump has no database unit or no gcell grid")
    x_origin, x_step, x_count = grid["X"]
    y_origin, y_step, y_count = grid["Y"]

    markers = []
    for layer in args.layer:
        if layer not in pitch:
            sys.exit(f"{layer} is no routing layer")
        if not guides[layer]:
            sys.exit(f"no guide on {layer}")
        layer_pitch, direction = pitch[layer]
        horizontal = direction == "HORIZONTAL"
        span = y_step if horizontal else x_step
        count = [[0] * x_count for _ in range(y_count)]
        blocked = [[0.0] * x_count for _ in range(y_count)]

        def cells(box):
            x0, y0, x1, y1 = box
            columns = range(max(0, (x0 - x_origin) // x_step), min(x_count, (x1 - 1 - x_origin) // x_step + 1))
            rows = range(max(0, (y0 - y_origin) // y_step), min(y_count, (y1 - 1 - y_origin) // y_step + 1))
            return columns, rows

        for box in guides[layer]:
            columns, rows = cells(box)
            for row in rows:
                line = count[row]
                for column in columns:
                    line[column] += 1
        for box in supplies[layer]:
            columns, rows = cells(box)
            for row in rows:
                for column in columns:
                    if horizontal:
                        low, high = y_origin + row * y_step, y_origin + (row + 1) * y_step
                        cover = min(box[3], high) - max(box[1], low)
                    else:
                        low, high = x_origin + column * x_step, x_origin + (column + 1) * x_step
                        cover = min(box[2], high) - max(box[0], low)
                    blocked[row][column] += (cover + layer_pitch / 2) / layer_pitch

        tracks = span / layer_pitch
        use = [[count[row][column] / max(tracks - blocked[row][column], 0.5) for column in range(x_count)]
               for row in range(y_count)]
        cells_used = x_count * y_count
        full = sum(1 for row in use for value in row if value >= 1.0)
        near = sum(1 for row in use for value in row if value >= 0.9)
        print(f"{layer} ({direction.lower()}, {tracks:.1f} tracks a gcell of {x_step / dbu:.3f} x {y_step / dbu:.3f} um): "
              f"{len(guides[layer])} guides; gcells at 90% or more {near}, at 100% or more {full} of {cells_used}")

        # Windows with the most full gcells
        windows = []
        size = args.window
        for top in range(0, y_count, size):
            for left in range(0, x_count, size):
                values = [use[row][column] for row in range(top, min(top + size, y_count))
                          for column in range(left, min(left + size, x_count))]
                windows.append((sum(1 for value in values if value >= 1.0), sum(values) / len(values), left, top))
        windows.sort(reverse=True)
        print(f"  windows of {size} x {size} gcells with the most gcells at 100% or more:")
        for full_cells, mean, left, top in windows[:10]:
            x0 = (x_origin + left * x_step) / dbu
            y0 = (y_origin + top * y_step) / dbu
            print(f"    x {x0:7.1f} to {x0 + size * x_step / dbu:7.1f} um, y {y0:6.1f} to {y0 + size * y_step / dbu:6.1f} um: "
                  f"{full_cells:4d} full, mean use {mean:.2f}")

        for row in range(y_count):
            for column in range(x_count):
                if use[row][column] >= 1.0:
                    x0 = (x_origin + column * x_step) / dbu
                    y0 = (y_origin + row * y_step) / dbu
                    markers.append(f"{layer} bbox = ({x0:.3f}, {y0:.3f}) - ({x0 + x_step / dbu:.3f}, {y0 + y_step / dbu:.3f})")

    if args.markers:
        with open(args.markers, "w") as handle:
            handle.write(f"# Generated by scripts/guide_use.py from {args.odb}: gcells at 100% use or more\n")
            handle.write("\n".join(markers) + "\n")
        print(f"wrote {len(markers)} full gcells to {args.markers}")


if __name__ == "__main__":
    main()
