#!/usr/bin/env python3
"""Floorplan and scan check of wae"""

import argparse
import fnmatch
import glob
import os
import re
import sys

# Floorplan and scan targets
UTILIZATION = 0.46
UTILIZATION_TOLERANCE = 0.005
# After RTL freeze the outline that the chip holds stays, and utilization is what the cells give on it.
# The bound is then only a sanity bound, which catches a netlist that lost or gained whole units
# (release 1.2's span registers read 46.92%, release 1.3's clock gates, which drop enable multiplexers,
# 45.0%; release 2.0 fixed its own outline at 45.94%; release 2.2's mends of the walker and banks add
# about 1,000 registers, 47.59%; release 2.3's word flags in the banks add about 2,000, 50.94%;
# release 2.4's write histories in the banks add about 1,800, 53.20%).
UTILIZATION_AFTER_FREEZE = (0.40, 0.55)
ASPECT = 1.4
ASPECT_TOLERANCE = 0.005
OUTLINE = (2900.16, 2071.44)
OUTLINE_CORE = (2880.00, 2048.76)
KEEPOUT_SIZE = (120.0, 90.0)
KEEPOUT_CENTRE = (0.40, 0.55)
KEEPOUT_HALO = 10.0
KEEPOUT_LAYERS = ("Metal1", "Metal2", "Metal3")
PLACE_TOLERANCE = 1.0
TILE_CHANNEL = 200.0
CHANNEL_TOLERANCE = 10.0
TILE_MASTER = "RM_IHPSG13_1P_512x64_c2_bm_bist"
BANK_MASTER = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
SCAN_FLOP = "sg13g2_sdfrbpq_1"
# Spare cells are placed after global placement and stitching, each named with this prefix
SPARE_PREFIX = "spare_"
CORE_CHAINS = 7
RING_CHAIN = 7
MANUFACTURING_GRID = 0.005
TOP_LAYER = "TopMetal1"
LAYER_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
FILL_EDGE_SPACE = {"Metal1": 0.42, "Metal2": 0.42, "Metal3": 0.42, "Metal4": 0.42, "Metal5": 0.42, "TopMetal1": 3.0}

results = []


def report(name, passed, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}", flush=True)


def progress(text):
    print(f"floorplan_check: {text}", flush=True)


# LEF: macro and site sizes, via layers
def read_lef(paths):
    sizes = {}
    via_layers = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^SITE\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes["site " + match.group(1)] = (float(size.group(1)), float(size.group(2)))
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
        for match in re.finditer(r"^VIA\s+(\S+).*?^END\s+\1", text, re.S | re.M):
            via_layers[match.group(1)] = set(re.findall(r"LAYER\s+(\S+)\s*;", match.group(0)))
    return sizes, via_layers


# DEF: the sections this check reads
class Def:
    def __init__(self, path):
        text = open(path).read()
        self.text = text
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        self.die = tuple(int(v) / self.units for v in die.groups())
        self.rows = []
        for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
            site, x, y, orient, nx, ny, sx, sy = match.groups()
            self.rows.append((int(x) / self.units, int(y) / self.units, int(nx), int(ny),
                              int(sx) / self.units, int(sy) / self.units))
        self.components = {}
        for name, master, body in self.records("COMPONENTS"):
            place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", body)
            if place:
                self.components[name] = (master, int(place.group(2)) / self.units,
                                         int(place.group(3)) / self.units, place.group(4))
            else:
                self.components[name] = (master, None, None, None)
        self.pins = {}
        for name, _, body in self.records("PINS", with_master=False):
            place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", body)
            net = re.search(r"\+\s+NET\s+(\S+)", body)
            layer = re.search(r"\+\s+LAYER\s+(\S+)", body)
            direction = re.search(r"\+\s+DIRECTION\s+(\S+)", body)
            self.pins[name] = {
                "direction": direction.group(1) if direction else None,
                "net": net.group(1) if net else None,
                "place": (int(place.group(2)) / self.units, int(place.group(3)) / self.units) if place else None,
                "layer": layer.group(1) if layer else None,
                "special": "+ SPECIAL" in body or "USE POWER" in body or "USE GROUND" in body,
            }
        self.blockages = []
        section = self.section("BLOCKAGES")
        for match in re.finditer(r"-\s+(LAYER\s+(\S+)|PLACEMENT)(.*?)RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", section, re.S):
            box = tuple(int(v) / self.units for v in match.group(4, 5, 6, 7))
            self.blockages.append(("PLACEMENT" if match.group(1) == "PLACEMENT" else match.group(2), box))
        self.vias = {}
        for name, _, body in self.records("VIAS", with_master=False):
            layers = re.search(r"\+\s+LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", body)
            if layers:
                self.vias[name] = set(layers.groups())
            else:
                self.vias[name] = set(re.findall(r"(?:RECT|POLYGON)\s+(\S+)", body))
        self.nets = {}
        for name, _, body in self.records("NETS", with_master=False):
            self.nets[name] = (re.findall(r"\(\s*(\S+)\s+(\S+?)\s*\)", body.split("+")[0]), body)
        self.special = [body for _, _, body in self.records("SPECIALNETS", with_master=False)]

    def section(self, name):
        match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", self.text, re.S | re.M)
        return match.group(1) if match else ""

    def records(self, name, with_master=True):
        section = self.section(name)
        for record in re.split(r";\s*\n(?=\s*-\s)", section):
            record = record.strip()
            if not record.startswith("-"):
                continue
            parts = record[1:].split(None, 2 if with_master else 1)
            if with_master:
                yield parts[0], parts[1], (parts[2] if len(parts) > 2 else "")
            else:
                yield parts[0], None, (parts[1] if len(parts) > 1 else "")


def unescape(name):
    return name.replace("\\", "")


def is_spare(name):
    return unescape(name).startswith(SPARE_PREFIX)


def box_of(component, sizes):
    master, x, y, orient = component
    if x is None or master not in sizes:
        return None
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def core_from_sites(design, site_height):
    x0 = min(row[0] for row in design.rows)
    y0 = min(row[1] for row in design.rows)
    x1 = max(row[0] + row[2] * row[4] for row in design.rows)
    y1 = max(row[1] + site_height * row[3] for row in design.rows)
    return (x0, y0, x1, y1)


# Wires of special and signal nets as boxes by layer, and vias by position
def wire_shapes(body, units):
    shapes = []
    for segment in re.split(r"\bNEW\b|\+\s+ROUTED|\+\s+FIXED|\+\s+COVER", body):
        words = segment.split()
        if not words or words[0] not in LAYER_ORDER:
            continue
        layer = words[0]
        width = 0.0
        if len(words) > 1 and re.fullmatch(r"\d+", words[1]):
            width = int(words[1]) / units
        points = []
        last = None
        for x, y, rest in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)\s*(\S*)", segment):
            px = last[0] if x == "*" else int(x) / units
            py = last[1] if y == "*" else int(y) / units
            last = (px, py)
            points.append(last)
            if rest and not rest.startswith("(") and not rest.startswith("+") and rest != "NEW":
                shapes.append(("via", rest, last))
        for a, b in zip(points, points[1:]):
            half = width / 2.0
            shapes.append(("wire", layer, (min(a[0], b[0]) - half, min(a[1], b[1]) - half,
                                           max(a[0], b[0]) + half, max(a[1], b[1]) + half)))
        if len(points) == 1 and width:
            half = width / 2.0
            shapes.append(("wire", layer, (points[0][0] - half, points[0][1] - half,
                                           points[0][0] + half, points[0][1] + half)))
        for rect in re.findall(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", segment):
            shapes.append(("wire", layer, tuple(int(v) / units for v in rect)))
    return shapes


# Fill of the filled DEF: on its layers only, off the keep-out and its halo, and off the outline
def check_fill(path):
    progress(f"reading the fill of {path}")
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    blockages = re.search(r"^BLOCKAGES\s+\d+\s*;(.*?)^END\s+BLOCKAGES", text, re.S | re.M)
    fills = re.search(r"^FILLS\s+(\d+)\s*;(.*?)^END\s+FILLS", text, re.S | re.M)
    if not (units and die and blockages and fills):
        report("fill", False, f"{path} lacks its units, die, blockages or fills")
        return
    units = int(units.group(1))
    die = [int(v) / units for v in die.groups()]
    keepout = re.search(r"-\s+LAYER\s+Metal1\s.*?RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                        blockages.group(1), re.S)
    if keepout is None:
        report("fill", False, f"{path} has no Metal1 blockage for the keep-out")
        return
    keepout = [int(v) / units for v in keepout.groups()]
    halo_box = (keepout[0] - KEEPOUT_HALO, keepout[1] - KEEPOUT_HALO, keepout[2] + KEEPOUT_HALO, keepout[3] + KEEPOUT_HALO)

    # Read each fill shape, refusing any line that is not a plain rectangle
    shapes = {}
    problems = []
    records = [record.strip() for record in fills.group(2).split(";") if record.strip()]
    shape = re.compile(r"-\s+LAYER\s+(\S+)(?:\s+\+\s+(?:OPC|MASK\s+\d+))*\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)$")
    for record in records:
        match = shape.match(record)
        if match is None:
            problems.append(f"unread fill {record[:60]}")
            continue
        layer = match.group(1)
        box = [int(v) / units for v in match.group(2, 3, 4, 5)]
        shapes[layer] = shapes.get(layer, 0) + 1
        if layer not in FILL_EDGE_SPACE:
            problems.append(f"fill on {layer} at {box[0]:.2f} {box[1]:.2f}")
            continue
        if overlaps(box, halo_box):
            problems.append(f"{layer} fill at {box[0]:.2f} {box[1]:.2f} in the keep-out or its halo")
        edge = min(box[0] - die[0], box[1] - die[1], die[2] - box[2], die[3] - box[3])
        if edge < FILL_EDGE_SPACE[layer] - 0.5 / units:
            problems.append(f"{layer} fill at {box[0]:.2f} {box[1]:.2f}, {edge:.3f} um from the outline")
    if len(records) != int(fills.group(1)):
        problems.append(f"{len(records)} fill shapes, the section announces {fills.group(1)}")
    missing = [layer for layer in FILL_EDGE_SPACE if not shapes.get(layer)]
    if missing:
        problems.append(f"no fill on {', '.join(missing)}")
    counts = ", ".join(f"{layer} {shapes.get(layer, 0)}" for layer in LAYER_ORDER if shapes.get(layer))
    report("fill", not problems,
           f"{len(records)} fill shapes ({counts}), outside the keep-out and its {KEEPOUT_HALO:.0f} um halo, "
           f"{FILL_EDGE_SPACE['Metal1']} um from the outline on Metal1 to Metal5 and "
           f"{FILL_EDGE_SPACE['TopMetal1']} um on TopMetal1"
           + (f": {len(problems)} faults, " + "; ".join(problems[:5]) if problems else ""))


def main():
    parser = argparse.ArgumentParser(description="Floorplan and scan check of wae")
    parser.add_argument("placed", help="placed DEF (build/place/wae.def)")
    parser.add_argument("--floorplan", default="build/floorplan/wae.def", help="DEF of the floorplan stage")
    parser.add_argument("--flow", default="flow", help="folder of the flow scripts")
    parser.add_argument("--rtl", default="rtl", help="folder of the RTL")
    parser.add_argument("--filled", help="DEF of the fill stage (build/fill/wae.def), for the fill item")
    parser.add_argument("--spares-on-chains", default="",
                        help="comma-separated spare flops that a trial change stitches into chains")
    args = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "lef")
    lefs = [os.path.join(platform, name + ".lef")
            for name in ("sg13g2_tech", "sg13g2_stdcell", TILE_MASTER, BANK_MASTER)]
    for path in [args.placed, args.floorplan] + lefs + ([args.filled] if args.filled else []):
        if not os.path.isfile(path):
            report("inputs", False, f"{path} is missing")
            print(f"{sum(results)} passed, {len(results) - sum(results)} failed")
            return 1
    progress("reading the LEFs")
    sizes, lef_vias = read_lef(lefs)
    progress(f"reading {args.placed}")
    placed = Def(args.placed)
    progress(f"reading {args.floorplan}")
    floorplan = Def(args.floorplan)
    die = placed.die
    die_width = die[2] - die[0]
    die_height = die[3] - die[1]
    row_site = re.search(r"^ROW\s+\S+\s+(\S+)", floorplan.text, re.M)
    if not floorplan.rows or row_site is None or "site " + row_site.group(1) not in sizes:
        report("inputs", False, f"{args.floorplan} has no rows of a known site")
        print(f"{sum(results)} passed, {len(results) - sum(results)} failed")
        return 1
    core = core_from_sites(floorplan, sizes["site " + row_site.group(1)][1])

    # Read the flow's settings
    settings = {}
    flow_text = {}
    for path in sorted(glob.glob(os.path.join(args.flow, "*.tcl"))):
        flow_text[path] = open(path).read()
        for match in re.finditer(r"^set\s+(\w+)\s+(\{[^}]*\}|\S+)", flow_text[path], re.M):
            settings.setdefault(match.group(1), match.group(2).strip("{}"))

    # Starting utilization, scan cells and macros over the core, from the floorplan's netlist
    cell_area = 0.0
    macro_area = 0.0
    missing = set()
    for master, *_ in floorplan.components.values():
        if master not in sizes:
            missing.add(master)
            continue
        area = sizes[master][0] * sizes[master][1]
        if master in (TILE_MASTER, BANK_MASTER):
            macro_area += area
        else:
            cell_area += area
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = (cell_area + macro_area) / core_area
    setting = float(settings.get("target_utilization", "nan"))
    low, high = UTILIZATION_AFTER_FREEZE
    report("utilization", not missing and low <= utilization <= high and setting == UTILIZATION,
           f"{100 * utilization:.2f}% of the {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um core "
           f"({cell_area:.0f} um2 of cells after the scan swap, {macro_area:.0f} um2 of macros), setting "
           f"{setting}, target {100 * UTILIZATION:.0f}% +- {100 * UTILIZATION_TOLERANCE:.1f} at RTL freeze, "
           f"{100 * low:.1f}% to {100 * high:.1f}% after it on the fixed outline as a sanity bound"
           + (f"; no LEF for {sorted(missing)}" if missing else ""))

    # Spares are placed after the floorplan, so only the placed area holds them
    placed_cells = 0.0
    spare_cells = 0
    spare_area = 0.0
    for name, (master, *_) in placed.components.items():
        if master in (TILE_MASTER, BANK_MASTER):
            continue
        area = sizes.get(master, (0, 0))[0] * sizes.get(master, (0, 0))[1]
        if is_spare(name):
            spare_cells += 1
            spare_area += area
        else:
            placed_cells += area
    progress(f"after placement and repair the design's cells and macros fill "
             f"{100 * (placed_cells + macro_area) / core_area:.2f}% of the core, and {spare_cells} spare cells "
             f"({spare_area:.0f} um2) another {100 * spare_area / core_area:.2f} points")

    # Die aspect
    aspect = die_width / die_height
    setting = float(settings.get("die_aspect", "nan"))
    report("die_aspect", abs(aspect - ASPECT) <= ASPECT_TOLERANCE and setting == ASPECT,
           f"die {die_width:.2f} x {die_height:.2f} um, width over height {aspect:.4f}, setting {setting}, "
           f"target {ASPECT} +- {ASPECT_TOLERANCE}")

    # Outline fixed at RTL freeze, in the layout and in the flow's settings
    core_size = (core[2] - core[0], core[3] - core[1])
    fixed = [settings.get(name, "nan") for name in ("die_width", "die_height", "core_width", "core_height")]
    fixed = [float(value) for value in fixed]
    report("outline", all(abs(a - b) <= MANUFACTURING_GRID for a, b in
                          zip((die_width, die_height) + core_size, OUTLINE + OUTLINE_CORE))
           and fixed == list(OUTLINE + OUTLINE_CORE),
           f"die {die_width:.2f} x {die_height:.2f} um, core {core_size[0]:.2f} x {core_size[1]:.2f} um, "
           f"settings {' '.join(f'{value:g}' for value in fixed)}, fixed at "
           f"{OUTLINE[0]} x {OUTLINE[1]} um with a {OUTLINE_CORE[0]} x {OUTLINE_CORE[1]} um core")

    # Keep-out place and size
    expected_x = KEEPOUT_CENTRE[0] * die_width
    expected_y = KEEPOUT_CENTRE[1] * die_height
    routing = {layer: box for layer, box in placed.blockages if layer in KEEPOUT_LAYERS}
    placement = [box for layer, box in placed.blockages if layer == "PLACEMENT"]
    problems = []
    for layer in KEEPOUT_LAYERS:
        box = routing.get(layer)
        if box is None:
            problems.append(f"no {layer} blockage")
            continue
        width = box[2] - box[0]
        height = box[3] - box[1]
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        if abs(width - KEEPOUT_SIZE[0]) > 0.01 or abs(height - KEEPOUT_SIZE[1]) > 0.01:
            problems.append(f"{layer} blockage {width:.2f} x {height:.2f}")
        if abs(centre[0] - expected_x) > PLACE_TOLERANCE or abs(centre[1] - expected_y) > PLACE_TOLERANCE:
            problems.append(f"{layer} blockage centred at {centre[0]:.2f} {centre[1]:.2f}")
    keepout = routing.get("Metal1")
    halo_box = None
    if keepout:
        halo_box = (keepout[0] - KEEPOUT_HALO, keepout[1] - KEEPOUT_HALO,
                    keepout[2] + KEEPOUT_HALO, keepout[3] + KEEPOUT_HALO)
        if not any(all(abs(a - b) <= 0.01 for a, b in zip(box, halo_box)) for box in placement):
            problems.append("no placement blockage over the keep-out and its halo")
    report("keepout_place", not problems,
           f"{KEEPOUT_SIZE[0]:.0f} x {KEEPOUT_SIZE[1]:.0f} um centred at {expected_x:.2f} {expected_y:.2f}, "
           f"halo {KEEPOUT_HALO:.0f}" + (": " + "; ".join(problems) if problems else ""))

    # No cell in the keep-out or its halo
    inside = []
    unplaced = []
    if halo_box:
        for name, component in placed.components.items():
            box = box_of(component, sizes)
            if box is None:
                unplaced.append(name)
            elif overlaps(box, halo_box):
                inside.append(unescape(name))
    report("keepout_cells", halo_box is not None and not inside and not unplaced,
           f"{len(inside)} cells inside the keep-out or its halo"
           + (f" ({', '.join(inside[:5])})" if inside else "")
           + (f", {len(unplaced)} cells unplaced or without LEF" if unplaced else ""))

    # No Metal1 to Metal3 shape in the keep-out but the blockage
    metal = []
    if keepout:
        bodies = list(placed.special) + [body for _, body in placed.nets.values()]
        for body in bodies:
            for kind, what, where in wire_shapes(body, placed.units):
                if kind == "wire":
                    if what in KEEPOUT_LAYERS and overlaps(where, keepout):
                        metal.append(f"{what} wire at {where[0]:.2f} {where[1]:.2f}")
                else:
                    layers = placed.vias.get(what) or lef_vias.get(what) or set()
                    if layers & set(KEEPOUT_LAYERS) and keepout[0] < where[0] < keepout[2] \
                            and keepout[1] < where[1] < keepout[3]:
                        metal.append(f"via {what} at {where[0]:.2f} {where[1]:.2f}")
        for name, pin in placed.pins.items():
            if pin["place"] and pin["layer"] in KEEPOUT_LAYERS and \
                    keepout[0] < pin["place"][0] < keepout[2] and keepout[1] < pin["place"][1] < keepout[3]:
                metal.append(f"pin {name}")
    report("keepout_metal", keepout is not None and not metal,
           f"{len(metal)} Metal1 to Metal3 shapes inside the keep-out" + (f" ({'; '.join(metal[:5])})" if metal else ""))

    # Macros by master, their orientation and edges
    tiles = sorted([(n, c) for n, c in placed.components.items() if c[0] == TILE_MASTER], key=lambda item: item[1][2])
    banks = [(n, c) for n, c in placed.components.items() if c[0] == BANK_MASTER]
    turned = [f"{unescape(n)} {c[3]}" for n, c in tiles + banks if c[3] not in ("N", "FS")]
    off_grid = [unescape(n) for n, c in tiles + banks
                if c[1] is None or abs(round(c[1] / MANUFACTURING_GRID) * MANUFACTURING_GRID - c[1]) > 1e-6
                or abs(round(c[2] / MANUFACTURING_GRID) * MANUFACTURING_GRID - c[2]) > 1e-6]
    report("macro_orientation", len(tiles) == 2 and len(banks) == 4 and not turned and not off_grid,
           f"{len(tiles)} tiles and {len(banks)} banks, orientations "
           f"{', '.join(sorted(set(c[3] for _, c in tiles + banks if c[3])))}"
           + (f"; turned: {', '.join(turned)}" if turned else "")
           + (f"; off the manufacturing grid: {', '.join(off_grid)}" if off_grid else ""))

    problems = []
    bank_of = {}
    for name, component in banks:
        index = re.search(r"\[(\d+)\]", unescape(name))
        if index is None:
            problems.append(f"no bank number in {unescape(name)}")
        else:
            bank_of[int(index.group(1))] = component
    tile_boxes = [box_of(c, sizes) for _, c in tiles]
    channel = None
    if len(tiles) == 2 and None not in tile_boxes:
        lower, upper = tiles[0][1], tiles[1][1]
        lower_box, upper_box = tile_boxes
        channel = (lower_box[3], upper_box[1])
        middle = (core[1] + core[3]) / 2
        if abs(lower_box[0] - core[0]) > 0.01 or abs(upper_box[0] - core[0]) > 0.01:
            problems.append("a tile is not flush with the west core edge")
        if lower[3] != "FS" or upper[3] != "N":
            problems.append(f"tiles lower {lower[3]} and upper {upper[3]}, not FS and N")
        if abs(channel[1] - channel[0] - TILE_CHANNEL) > CHANNEL_TOLERANCE:
            problems.append(f"channel {channel[1] - channel[0]:.2f} um")
        if abs((channel[0] + channel[1]) / 2 - middle) > CHANNEL_TOLERANCE:
            problems.append(f"channel centred at {(channel[0] + channel[1]) / 2:.2f}, mid-height {middle:.2f}")
    else:
        problems.append("tiles missing")
    bank_boxes = {index: box_of(component, sizes) for index, component in bank_of.items()}
    if sorted(bank_of) == [0, 1, 2, 3] and None not in bank_boxes.values():
        tiles_east = max(box[2] for box in tile_boxes) if None not in tile_boxes else core[0]
        for index in (0, 1):
            if abs(bank_boxes[index][3] - core[3]) > 0.01 or bank_of[index][3] != "N":
                problems.append(f"bank {index} not flush north in N")
        for index in (2, 3):
            if abs(bank_boxes[index][1] - core[1]) > 0.01 or bank_of[index][3] != "FS":
                problems.append(f"bank {index} not flush south in FS")
        for index in range(4):
            if bank_boxes[index][0] < tiles_east:
                problems.append(f"bank {index} not east of the tiles")
        if abs(bank_boxes[2][0] - bank_boxes[0][0]) > 0.01 or abs(bank_boxes[3][0] - bank_boxes[1][0]) > 0.01:
            problems.append("banks 2 and 3 not under banks 0 and 1")
        if not bank_boxes[2][2] <= bank_boxes[3][0]:
            problems.append("bank 2 not west of bank 3")
    else:
        problems.append(f"banks found {sorted(bank_of)}")
    report("macro_edges", not problems,
           "tiles west either side of the channel, banks 0 and 1 north, 2 and 3 south"
           + (": " + "; ".join(problems) if problems else ""))

    # Ports on their edges
    problems = []
    edge_tolerance = 2.0
    for name, pin in sorted(placed.pins.items()):
        if pin["special"]:
            continue
        if pin["place"] is None:
            problems.append(f"{name} unplaced")
            continue
        x, y = pin["place"]
        west = abs(x - die[0]) <= edge_tolerance
        east = abs(x - die[2]) <= edge_tolerance
        south = abs(y - die[1]) <= edge_tolerance
        plain = unescape(name)
        if plain.startswith("vtx_"):
            if not west or channel is None or not channel[0] < y < channel[1]:
                problems.append(f"{plain} at {x:.2f} {y:.2f}, not west in the channel")
        elif plain.startswith("adr_"):
            if not east or 2 not in bank_boxes or 0 not in bank_boxes \
                    or not bank_boxes[2][3] < y < bank_boxes[0][1]:
                problems.append(f"{plain} at {x:.2f} {y:.2f}, not east between the banks")
        else:
            if not south or 2 not in bank_boxes or 3 not in bank_boxes \
                    or not (x < bank_boxes[2][0] or bank_boxes[2][2] < x < bank_boxes[3][0]):
                problems.append(f"{plain} at {x:.2f} {y:.2f}, not south west of bank 2 or between banks 2 and 3")
    signal_pins = [n for n, p in placed.pins.items() if not p["special"]]
    report("port_edges", bool(signal_pins) and not problems,
           f"{len(signal_pins)} ports" + (": " + "; ".join(problems[:6]) if problems else ", each on its edge"))

    # Trace the scan chains from scan_in to scan_out through buffers
    progress("tracing the scan chains")
    loads = {}
    drivers = {}
    pin_nets = {}
    for net, (connections, _) in placed.nets.items():
        for inst, term in connections:
            pin_nets[(inst, term)] = net
            master = placed.components.get(inst, ("",))[0]
            if inst == "PIN":
                if placed.pins.get(term, {}).get("direction") == "INPUT":
                    drivers[net] = (inst, term)
                elif term.startswith("scan_out"):
                    loads.setdefault(net, []).append((inst, term))
            elif term in ("X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"):
                drivers[net] = (inst, term)
            else:
                loads.setdefault(net, []).append((inst, term))

    def master_of(inst):
        return placed.components.get(inst, ("",))[0]

    def next_scan_pins(net, parity=0, seen=None):
        found = []
        for inst, term in loads.get(net, []):
            master = master_of(inst)
            if inst == "PIN":
                found.append((inst, term, parity))
            elif term == "SCD":
                found.append((inst, term, parity))
            elif re.match(r"sg13g2_(buf|inv)_", master) and term == "A":
                out = pin_nets.get((inst, "X" if "buf" in master else "Y"))
                if out:
                    found += next_scan_pins(out, parity ^ ("inv" in master))
        return found

    def clock_of(inst):
        net = pin_nets.get((inst, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            driver = drivers.get(net)
            if driver is None:
                return None
            cell, term = driver
            if cell == "PIN":
                return term
            master = master_of(cell)
            if re.match(r"sg13g2_(buf|inv)_", master):
                net = pin_nets.get((cell, "A"))
            elif re.match(r"sg13g2_s?lgcp_", master):
                net = pin_nets.get((cell, "CLK"))
            else:
                return None
        return None

    def first_stage_patterns():
        names = set()
        for path in glob.glob(os.path.join(args.rtl, "*.v")):
            text = re.sub(r"//.*", "", open(path).read())
            for match in re.finditer(r"\b(wae_sync|wae_reset_sync)\b\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*(\w+)\s*\(", text):
                if not path.endswith(match.group(1) + ".v"):
                    names.add(match.group(2))
        return sorted(names)

    synchronisers = first_stage_patterns()
    progress(f"synchroniser instances from the RTL: {', '.join(synchronisers) or 'none'}, first stage stage1")

    chains = []
    problems = []
    covered = {}
    for index in range(CORE_CHAINS + 1):
        start = placed.pins.get(f"scan_in[{index}]", {}).get("net")
        if start is None:
            problems.append(f"scan_in[{index}] has no net")
            chains.append(None)
            continue
        flops = []
        net = start
        end = None
        while True:
            found = next_scan_pins(net)
            if len(found) != 1:
                problems.append(f"chain {index} forks or stops after {len(flops)} flops ({len(found)} next pins)")
                break
            inst, term, parity = found[0]
            if parity:
                problems.append(f"chain {index} is inverted before {unescape(inst)}")
            if inst == "PIN":
                end = term
                break
            if inst in covered or len(flops) > len(placed.components):
                problems.append(f"chain {index} loops at {unescape(inst)}")
                break
            covered[inst] = index
            flops.append(inst)
            net = pin_nets.get((inst, "Q"))
            if net is None:
                problems.append(f"{unescape(inst)} has no Q net")
                break
        if end != f"scan_out[{index}]":
            problems.append(f"chain {index} ends at {end}")
        chains.append(flops)
    # Spare flops have a tied clock and are on no chain by design, so they are counted apart
    scan_flops = [n for n, c in placed.components.items() if c[0].startswith("sg13g2_sdf")]
    design_flops = [n for n in scan_flops if not is_spare(n)]
    spare_flops = [n for n in scan_flops if is_spare(n)]
    loose = [unescape(n) for n in design_flops if n not in covered]
    on_chains = len([n for n in design_flops if n in covered])
    report("chains_count", not problems and not loose and len(chains) == CORE_CHAINS + 1,
           f"{len([c for c in chains if c])} chains hold {on_chains} of the design's {len(design_flops)} scan flops, "
           f"{len(spare_flops)} spare flops counted apart"
           + (": " + "; ".join(problems[:4]) if problems else "")
           + (f"; {len(loose)} scan flops of the design on no chain ({', '.join(loose[:3])})" if loose else ""))

    # A spare joins a chain only in a metal-only change, whose trial lists it
    allowed = {name for name in args.spares_on_chains.split(",") if name}
    spare_names = {unescape(n): n for n in spare_flops}
    stitched = sorted(unescape(n) for n in spare_flops if n in covered)
    trial = [name for name in stitched if name in allowed]
    problems = [f"{name} on chain {covered[spare_names[name]]}" for name in stitched if name not in allowed]
    problems += [f"{name} is listed but is no spare flop" for name in sorted(allowed - set(spare_names))]
    problems += [f"{name} is listed but on no chain" for name in sorted(allowed & set(spare_names))
                 if name not in stitched]
    report("chains_spares", not problems,
           f"{len(spare_flops) - len(stitched)} spare flops on no chain, by design"
           + (f", {len(trial)} listed spares on chains for a trial change" if trial else "")
           + (": " + "; ".join(problems[:4]) if problems else ""))

    # Balance the chains on the design's flops, and state what the listed spares add
    lengths = [len([f for f in c if unescape(f) not in allowed]) if c else 0 for c in chains[:CORE_CHAINS]]
    with_spares = [len(c) if c else 0 for c in chains[:CORE_CHAINS]]
    ring_length = len(chains[RING_CHAIN]) if chains[RING_CHAIN] else 0
    report("chains_balance", bool(lengths) and min(lengths) > 0 and max(lengths) - min(lengths) <= 1,
           f"clk chain lengths {lengths}, ring chain {ring_length}"
           + (f"; with the listed spares {with_spares}, a spread of {max(with_spares) - min(with_spares)} that "
              f"the trial allows" if trial else ""))

    problems = []
    for index, flops in enumerate(chains):
        if not flops:
            problems.append(f"chain {index} empty")
            continue
        wanted = "ring_clk" if index == RING_CHAIN else "clk"
        wrong = [unescape(f) for f in flops if clock_of(f) != wanted]
        if wrong:
            problems.append(f"chain {index} has {len(wrong)} flops not on {wanted} ({wrong[0]}: {clock_of(flops[0])})")
    report("chains_clock", not problems,
           f"chains 0 to {CORE_CHAINS - 1} on clk, chain {RING_CHAIN} on ring_clk"
           + (": " + "; ".join(problems[:4]) if problems else ""))

    problems = []
    for index, flops in enumerate(chains):
        if not flops:
            problems.append(f"chain {index} empty")
            continue
        last = unescape(flops[-1])
        if any(fnmatch.fnmatchcase(last, f"*.{name}.stage1*") or fnmatch.fnmatchcase(last, f"{name}.stage1*")
               for name in synchronisers):
            problems.append(f"chain {index} ends on {last}")
    report("chains_ends", bool(synchronisers) and not problems,
           f"last flops {', '.join(unescape(c[-1]) for c in chains if c)}"
           + (": " + "; ".join(problems) if problems else "")
           + ("" if synchronisers else ": no synchroniser found in the RTL"))

    # Routing layers up to TopMetal1, in the settings and the DEF
    problems = []
    for path, text in flow_text.items():
        for number, line in enumerate(text.splitlines(), 1):
            code = line.split("#", 1)[0]
            if "TopMetal2" in code:
                problems.append(f"{path}:{number} names TopMetal2")
    for name in ("signal_layers",):
        value = settings.get(name)
        top = value.split("-")[-1] if value else None
        if top not in LAYER_ORDER or LAYER_ORDER.index(top) > LAYER_ORDER.index(TOP_LAYER):
            problems.append(f"{name} is {value}")
    if re.search(r"\bTopMetal2\b|\bTopVia2\b", placed.text):
        problems.append("the placed DEF has TopMetal2 or TopVia2")
    report("routing_layers", not problems,
           f"signal layers {settings.get('signal_layers')}, none above {TOP_LAYER}"
           + (": " + "; ".join(problems[:4]) if problems else ""))

    # Fill, once the fill stage has run
    if args.filled:
        check_fill(args.filled)
    else:
        progress("fill not checked: no filled DEF given, since the fill stage has not run")

    passed = sum(results)
    failed = len(results) - passed
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
