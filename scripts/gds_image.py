#!/usr/bin/env python3
"""Layout picture of a GDS: its routing layers, drawn by KLayout."""

import argparse

import klayout.lay as lay

# Routing layers drawn: GDS layer number of the kit, colour
METALS = {
    "M2": (20, "#4a7fd0"),
    "M3": (30, "#d04a4a"),
    "M4": (40, "#3fa34d"),
    "M5": (50, "#e0a020"),
    "M6": (60, "#8a4ad0"),
    "M7": (70, "#20a0a0"),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--layers", default="M2,M3,M4,M5,M6,M7", help="routing layers to draw")
    args = parser.parse_args()

    # Load the layout
    print(f"reading {args.gds}")
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.load_layout(args.gds, False)
    layout = view.cellview(index).layout()

    # Draw each chosen routing layer in one solid colour
    shown = 0
    for name in args.layers.split(","):
        number, colour = METALS[name]
        if layout.find_layer(number, 0) is None:
            raise SystemExit(f"{args.gds} has no {name} (layer {number}/0)")
        properties = lay.LayerProperties()
        properties.source = f"{number}/0@{index + 1}"
        properties.fill_color = int(colour[1:], 16)
        properties.frame_color = int(colour[1:], 16)
        properties.dither_pattern = 0
        properties.name = name
        view.insert_layer(view.end_layers(), properties)
        shown += 1

    # Render the whole top cell
    view.max_hier()
    view.zoom_fit()
    box = view.cellview(index).cell.dbbox()
    height = max(200, int(args.width * box.height() / max(box.width(), 1e-9)))
    view.save_image(args.png, args.width, height)
    print(f"wrote {args.png} ({args.width} x {height}, {shown} layers)")


if __name__ == "__main__":
    main()
