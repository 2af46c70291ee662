#!/usr/bin/env python3
"""Metal density of the block by layer"""

import argparse
import os
import sys
import time

import klayout.db as db

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
WINDOW_UM = 800.0
STEP_UM = 400.0


def read_layer_map(map_path):
    # Take the drawn and fill datatypes of each metal from the kit's layer map
    numbers = {}
    with open(map_path) as map_file:
        for line in map_file:
            fields = line.split()
            if len(fields) != 4 or fields[0] not in LAYERS:
                continue
            name, purposes, layer, datatype = fields
            purposes = purposes.split(",")
            entry = numbers.setdefault(name, {})
            if "NET" in purposes:
                entry["drawn"] = (int(layer), int(datatype))
            elif "FILL" in purposes:
                entry["fill"] = (int(layer), int(datatype))
    missing = [name for name in LAYERS if "drawn" not in numbers.get(name, {})]
    if missing:
        sys.exit(f"metal density: no drawn datatype for {', '.join(missing)} in {map_path}")
    return numbers


def window_origins(length, window, step):
    # Step windows from the origin and add one flush with the far edge, so every part is covered
    if length <= window:
        return [0.0]
    origins = []
    position = 0.0
    while position + window <= length + 1e-6:
        origins.append(position)
        position += step
    if origins[-1] + window < length - 1e-6:
        origins.append(length - window)
    return origins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--top", default="wae")
    parser.add_argument("--layer-map", default=os.path.join(
        os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map"))
    args = parser.parse_args()

    for path in (args.gds, args.layer_map):
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            sys.exit(f"metal density: missing or empty input {path}")
    numbers = read_layer_map(args.layer_map)

    # Read the layout and find the block's outline
    start = time.time()
    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        sys.exit(f"metal density: cannot read {args.gds}: {error}")
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"metal density: no cell {args.top} in {args.gds}")
    outline = top.dbbox()
    width = outline.width()
    height = outline.height()
    area = width * height
    if area <= 0.0:
        sys.exit(f"metal density: cell {args.top} is empty")
    print(f"metal density: {args.gds}, cell {args.top}, {width:.2f} x {height:.2f} um, "
          f"read in {time.time() - start:.0f} s", flush=True)

    # Build the window grid of the kit's local density rule
    windows = [db.DBox(x, y, x + min(WINDOW_UM, width), y + min(WINDOW_UM, height))
               for x in window_origins(width, WINDOW_UM, STEP_UM)
               for y in window_origins(height, WINDOW_UM, STEP_UM)]
    windows = [window.moved(outline.left, outline.bottom) for window in windows]
    print(f"metal density: {len(windows)} windows of {WINDOW_UM:g} um at a {STEP_UM:g} um step", flush=True)

    # Merge each layer, drawn and fill together, and measure it
    print(f"{'layer':<10} {'drawn':>7} {'fill':>7} {'whole':>7} {'window min':>11} {'window max':>11}")
    for name in LAYERS:
        region = db.Region()
        parts = {}
        for purpose in ("drawn", "fill"):
            if purpose not in numbers[name]:
                parts[purpose] = 0.0
                continue
            index = layout.find_layer(*numbers[name][purpose])
            if index is None:
                parts[purpose] = 0.0
                continue
            shapes = db.Region(top.begin_shapes_rec(index))
            shapes.merge()
            parts[purpose] = shapes.area() * layout.dbu ** 2
            region += shapes
        region.merge()
        whole = region.area() * layout.dbu ** 2 / area
        densities = []
        for window in windows:
            box = window.to_itype(layout.dbu)
            inside = region & db.Region(box)
            densities.append(inside.area() / box.area())
        print(f"{name:<10} {100.0 * parts['drawn'] / area:6.2f}% {100.0 * parts['fill'] / area:6.2f}% "
              f"{100.0 * whole:6.2f}% {100.0 * min(densities):10.2f}% {100.0 * max(densities):10.2f}%",
              flush=True)
    print(f"metal density: done in {time.time() - start:.0f} s")


if __name__ == "__main__":
    main()
