#!/usr/bin/env python3
"""Metal density of the block by layer"""

import argparse
import json
import os
import sys
import time

import klayout.db as db

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
CHIP_LAYERS = {"TopMetal2": "the block draws nothing on TopMetal2, which the chip's grid and fill cover"}
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.tech", "klayout")
RULE_FILES = [os.path.join(KIT, "tech", "drc", "rule_decks", "sg13g2_tech_default.json"),
              os.path.join(KIT, "python", "sg13g2_pycell_lib", "sg13g2_tech_mod.json")]


def fail(text):
    print(f"metal density: {text}", file=sys.stderr, flush=True)
    sys.exit(1)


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
    missing = [name for name in LAYERS if set(numbers.get(name, {})) != {"drawn", "fill"}]
    if missing:
        fail(f"no drawn or fill datatype for {', '.join(missing)} in {map_path}")
    return numbers


def read_rules():
    # Take the density figures of the kit's deck, its process values over its defaults, as the deck does
    values = {}
    for path in RULE_FILES:
        try:
            with open(path) as rule_file:
                values.update(json.load(rule_file)["drc_rules"])
        except (OSError, KeyError, ValueError) as error:
            fail(f"cannot read the kit's rule values from {path}: {error}")
    rules = []
    for index, name in enumerate(LAYERS):
        if name.startswith("TopMetal"):
            prefix = f"TM{name[-1]}"
            rules.append((f"{prefix}.c", name, "global", "min", values[f"{prefix}_c"]))
            rules.append((f"{prefix}.d", name, "global", "max", values[f"{prefix}_d"]))
            continue
        prefix = "M1" if index == 0 else "Mn"
        rules.append((f"M{index + 1}.j", name, "global", "min", values[f"{prefix}_j"]))
        rules.append((f"M{index + 1}.k", name, "global", "max", values[f"{prefix}_k"]))
        rules.append((f"M{index + 1}Fil.h", name, "window", "min", values["MFil_h"]))
        rules.append((f"M{index + 1}Fil.k", name, "window", "max", values["MFil_k"]))
    return rules, float(values["MFil_h_w"])


def window_origins(length, window, step):
    # Step windows from both edges, so that every origin a chip's grid could give lies within a step of one
    if length < window:
        return []
    last = length - window
    origins = {round(min(index * step, last), 3) for index in range(int(last // step) + 2)}
    origins |= {round(max(last - index * step, 0.0), 3) for index in range(int(last // step) + 2)}
    return sorted(origins)


class CellAreas(db.TileOutputReceiver):
    def __init__(self, cells):
        self.cells = cells

    def put(self, ix, iy, tile, value, dbu, clip):
        self.cells[(ix, iy)] = value


def cell_areas(layout, top, inputs, outline, pitch, anchor, threads):
    # Measure the merged metal in each grid cell, the grid anchored at one corner of the outline
    columns = int(round(outline.width() / pitch + 0.5))
    rows = int(round(outline.height() / pitch + 0.5))
    origin_x = outline.left if anchor[0] == "left" else outline.right - columns * pitch
    origin_y = outline.bottom if anchor[1] == "bottom" else outline.top - rows * pitch
    cells = {}
    processor = db.TilingProcessor()
    processor.dbu = layout.dbu
    processor.threads = threads
    for index, (layer, datatype) in enumerate(inputs):
        processor.input(f"part{index}", layout, top.cell_index(), layout.layer(layer, datatype))
    processor.tile_size(pitch, pitch)
    processor.tile_origin(origin_x, origin_y)
    processor.tiles(columns, rows)
    processor.output("areas", CellAreas(cells))
    joined = " + ".join(f"part{index}" for index in range(len(inputs)))
    processor.queue(f"_output(areas, to_f(({joined}).area(_tile.bbox)))")
    processor.execute("metal density")
    return cells, origin_x, origin_y


def window_densities(layout, top, inputs, outline, window, step, threads):
    # Sum the grid cells under each window wholly inside the outline
    span = int(round(window / step))
    densities = {}
    window_area = (window / layout.dbu) ** 2
    for anchor in (("left", "bottom"), ("right", "top")):
        cells, origin_x, origin_y = cell_areas(layout, top, inputs, outline, step, anchor, threads)
        for x in window_origins(outline.width(), window, step):
            column = (outline.left + x - origin_x) / step
            if abs(column - round(column)) > 1e-6:
                continue
            for y in window_origins(outline.height(), window, step):
                row = (outline.bottom + y - origin_y) / step
                if abs(row - round(row)) > 1e-6:
                    continue
                area = sum(cells.get((int(round(column)) + i, int(round(row)) + j), 0.0)
                           for i in range(span) for j in range(span))
                densities[(x, y)] = (area / window_area, (outline.left + x, outline.bottom + y))
    return list(densities.values())


def measure(path, top_name, numbers, window, step, threads):
    start = time.time()
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    top = layout.cell(top_name)
    if top is None:
        fail(f"no cell {top_name} in {path}")
    outline = top.dbbox()
    area = outline.width() * outline.height()
    if area <= 0.0:
        fail(f"cell {top_name} in {path} is empty")
    print(f"metal density: {path}, cell {top_name}, {outline.width():.2f} x {outline.height():.2f} um, "
          f"read in {time.time() - start:.0f} s", flush=True)

    # Measure drawn, fill and both merged, over the outline and in the windows
    figures = {}
    for name in LAYERS:
        drawn, fill = numbers[name]["drawn"], numbers[name]["fill"]
        parts = {}
        for purpose, inputs in (("drawn", [drawn]), ("fill", [fill]), ("whole", [drawn, fill])):
            region = db.Region()
            for layer, datatype in inputs:
                index = layout.find_layer(layer, datatype)
                if index is not None:
                    region += db.Region(top.begin_shapes_rec(index))
            parts[purpose] = region.area() * layout.dbu ** 2 / area
        windows = window_densities(layout, top, [drawn, fill], outline, window, step, threads)
        figures[name] = parts | {"windows": windows}
        low = min(windows) if windows else (float("nan"), (0, 0))
        print(f"metal density: {name} measured, {len(windows)} windows, lowest {100 * low[0]:.2f}% "
              f"at {low[1][0]:.0f} {low[1][1]:.0f} um, {time.time() - start:.0f} s", flush=True)
    return figures, area


def print_table(title, figures):
    print(f"\n{title}")
    print(f"{'layer':<10} {'drawn':>7} {'fill':>7} {'whole':>7} {'window min':>11} {'at (um)':>13} {'window max':>11}")
    for name in LAYERS:
        parts = figures[name]
        windows = parts["windows"]
        low = min(windows) if windows else (float("nan"), (0, 0))
        high = max(windows) if windows else (float("nan"), (0, 0))
        print(f"{name:<10} {100 * parts['drawn']:6.2f}% {100 * parts['fill']:6.2f}% {100 * parts['whole']:6.2f}% "
              f"{100 * low[0]:10.2f}% {low[1][0]:6.0f} {low[1][1]:6.0f} {100 * high[0]:10.2f}%", flush=True)


def judge(figures, area, rules, window):
    # Hold the block to every rule on its own metal, over its outline and in each window wholly inside it
    failed = 0
    for rule, name, scope, kind, limit in rules:
        parts = figures[name]
        if name in CHIP_LAYERS:
            print(f"CHIP {rule}: {name} {100 * parts['whole']:.2f}% over the outline, left to the chip, since "
                  f"{CHIP_LAYERS[name]}")
            continue
        if scope == "global":
            value = parts["whole"]
            short = (limit - value) * area if kind == "min" else (value - limit) * area
            text = f"{name} {100 * value:.2f}% over the outline, limit {kind} {100 * limit:.0f}%"
            if short <= 0.0:
                print(f"PASS {rule}: {text}")
            else:
                failed += 1
                print(f"FAIL {rule}: {text}, {short:,.0f} um2 {'short' if kind == 'min' else 'over'}")
            continue
        windows = parts["windows"]
        if not windows:
            failed += 1
            print(f"FAIL {rule}: no window of {window:g} um fits inside the outline")
            continue
        window_area = window * window
        if kind == "min":
            missed = [(limit - value) * window_area for value, _ in windows if value < limit]
            value, place = min(windows)
        else:
            missed = [(value - limit) * window_area for value, _ in windows if value > limit]
            value, place = max(windows)
        text = (f"{name} {'lowest' if kind == 'min' else 'highest'} window {100 * value:.2f}% at "
                f"{place[0]:.0f} {place[1]:.0f} um, limit {kind} {100 * limit:.0f}% in {len(windows)} windows")
        if missed:
            failed += 1
            print(f"FAIL {rule}: {text}; {len(missed)} windows miss it, the worst by {max(missed):,.0f} um2")
        else:
            print(f"PASS {rule}: {text}")
    return failed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds", help="the layout to judge, normally the filled one")
    parser.add_argument("--before", help="the same layout before fill, measured for comparison")
    parser.add_argument("--top", default="wae")
    parser.add_argument("--step", type=float, default=100.0, help="window step in um, a divisor of the window")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--layer-map", default=os.path.join(KIT, "tech", "sg13g2.map"))
    args = parser.parse_args()

    for path in [args.gds, args.layer_map] + ([args.before] if args.before else []):
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            fail(f"missing or empty input {path}")
    numbers = read_layer_map(args.layer_map)
    rules, window = read_rules()
    if args.step <= 0.0 or args.step > 100.0 or abs(window / args.step - round(window / args.step)) > 1e-9:
        fail(f"the step must divide the {window:g} um window and be at most 100 um, not {args.step:g}")
    print(f"metal density: windows of {window:g} um wholly inside the outline, stepped by {args.step:g} um "
          f"from each edge", flush=True)

    start = time.time()
    if args.before:
        before, _ = measure(args.before, args.top, numbers, window, args.step, args.threads)
    after, area = measure(args.gds, args.top, numbers, window, args.step, args.threads)
    if args.before:
        print_table(f"Before fill: {args.before}", before)
    print_table(f"Judged: {args.gds}", after)

    print()
    failed = judge(after, area, rules, window)
    print(f"metal density: {failed} rules missed, done in {time.time() - start:.0f} s")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
