#!/usr/bin/env python3
"""Overview picture of the placed block"""

import argparse
import os
import re
import struct
import sys
import zlib

import numpy

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "checks"))
from floorplan_check import Def, box_of, read_lef  # noqa: E402

TILE_MASTER = "RM_IHPSG13_1P_512x64_c2_bm_bist"
BANK_MASTER = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

# Colours, as RGB
DIE = (250, 250, 250)
CORE = (236, 236, 236)
CELLS = (70, 70, 70)
WIRES = (120, 150, 200)
MACRO = (74, 118, 168)
MACRO_EDGE = (30, 50, 80)
KEEPOUT = (200, 40, 40)
SPARE_GATES = (235, 200, 0)
SPARE_FLOPS = (220, 0, 160)
PIN_GROUPS = [
    ("vertex stream", re.compile(r"^vtx_"), (30, 150, 60)),
    ("address stream", re.compile(r"^adr_"), (230, 130, 20)),
    ("strobes", re.compile(r"^strb_"), (150, 60, 170)),
    ("ring", re.compile(r"^ring_"), (20, 160, 170)),
    ("scan and test", re.compile(r"^(scan_|test_)"), (120, 120, 120)),
    ("clock and reset", re.compile(r"^(clk|rst_n)$"), (200, 40, 40)),
]


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def blend(image, mask, colour, weight):
    colour = numpy.array(colour, dtype=float)
    weight = numpy.clip(weight, 0.0, 1.0)[..., None] * mask[..., None]
    image[:] = image * (1.0 - weight) + colour * weight


def main():
    parser = argparse.ArgumentParser(description="Overview picture of the placed block")
    parser.add_argument("def_file", help="routed DEF")
    parser.add_argument("png", help="picture to write")
    parser.add_argument("--scale", type=float, default=4.0, help="microns a pixel")
    args = parser.parse_args()

    # Read the views and the layout
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "lef")
    lefs = [os.path.join(platform, name + ".lef")
            for name in ("sg13g2_tech", "sg13g2_stdcell", TILE_MASTER, BANK_MASTER)]
    for path in [args.def_file] + lefs:
        if not os.path.isfile(path):
            sys.exit(f"overview_picture: {path} is missing")
    print(f"overview_picture: reading {args.def_file}", flush=True)
    sizes, _ = read_lef(lefs)
    layout = Def(args.def_file)
    x0, y0, x1, y1 = layout.die
    scale = args.scale
    width = int(round((x1 - x0) / scale)) + 1
    height = int(round((y1 - y0) / scale)) + 1

    def pixel_box(box):
        left = int((box[0] - x0) / scale)
        right = max(left + 1, int(round((box[2] - x0) / scale)))
        top = int((y1 - box[3]) / scale)
        bottom = max(top + 1, int(round((y1 - box[1]) / scale)))
        return max(left, 0), min(right, width), max(top, 0), min(bottom, height)

    image = numpy.empty((height, width, 3), dtype=float)
    image[:] = DIE

    # Shade the core, then the cells by their area in each pixel
    core_rows = layout.rows
    if not core_rows:
        sys.exit("overview_picture: the DEF has no rows")
    site_height = core_rows[0][5] if core_rows[0][3] > 1 else sizes.get("site CoreSite", (0, 3.78))[1]
    core = (min(r[0] for r in core_rows), min(r[1] for r in core_rows),
            max(r[0] + r[2] * r[4] for r in core_rows), max(r[1] + site_height * r[3] for r in core_rows))
    left, right, top, bottom = pixel_box(core)
    image[top:bottom, left:right] = CORE
    density = numpy.zeros((height, width))
    macros = []
    cells = 0
    spare_groups = {}
    for name, component in layout.components.items():
        box = box_of(component, sizes)
        if box is None:
            continue
        if component[0] in (TILE_MASTER, BANK_MASTER):
            macros.append(box)
            continue
        if name.startswith("spare_"):
            group = name.split("_")[1]
            old = spare_groups.get(group, box)
            spare_groups[group] = (min(old[0], box[0]), min(old[1], box[1]), max(old[2], box[2]), max(old[3], box[3]))
            continue
        if component[0].startswith(("sg13g2_fill", "sg13g2_decap")):
            continue
        cells += 1
        cx = min(max(int(((box[0] + box[2]) / 2 - x0) / scale), 0), width - 1)
        cy = min(max(int((y1 - (box[1] + box[3]) / 2) / scale), 0), height - 1)
        density[cy, cx] += (box[2] - box[0]) * (box[3] - box[1])
    density /= scale * scale
    padded = numpy.pad(density, 2, mode="edge")
    density = sum(padded[dy:dy + height, dx:dx + width] for dy in range(5) for dx in range(5)) / 25.0
    blend(image, numpy.ones((height, width)), CELLS, density * 0.9)
    print(f"overview_picture: {cells} cells and {len(macros)} macros", flush=True)

    # Dim the signal routing to a light tint by wire length in each pixel
    wiring = numpy.zeros((height, width))
    nets = layout.section("NETS")
    for segment in re.finditer(r"(?:ROUTED|NEW)\s+Metal\d[^\n]*", nets):
        last = None
        for x, y in re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)\s*(?:\d+\s*)?\)", segment.group(0).split("RECT")[0]):
            point = (last[0] if x == "*" else int(x) / layout.units, last[1] if y == "*" else int(y) / layout.units)
            if last is not None:
                length = abs(point[0] - last[0]) + abs(point[1] - last[1])
                cx = min(max(int(((point[0] + last[0]) / 2 - x0) / scale), 0), width - 1)
                cy = min(max(int((y1 - (point[1] + last[1]) / 2) / scale), 0), height - 1)
                wiring[cy, cx] += length
            last = point
    if wiring.max() > 0:
        blend(image, numpy.ones((height, width)), WIRES, 0.35 * wiring / numpy.percentile(wiring[wiring > 0], 99))
    print(f"overview_picture: {wiring.sum() / 1e6:.1f} m of signal wire tinted", flush=True)

    # Draw the macros with their edges
    for box in macros:
        left, right, top, bottom = pixel_box(box)
        image[top:bottom, left:right] = MACRO
        image[top:bottom, [left, right - 1]] = MACRO_EDGE
        image[[top, bottom - 1], left:right] = MACRO_EDGE

    # Outline the keep-out and its halo
    keepout = [box for layer, box in layout.blockages if layer == "Metal1"]
    halo = [box for layer, box in layout.blockages if layer == "PLACEMENT"]
    if not keepout:
        sys.exit("overview_picture: no Metal1 blockage for the keep-out")
    for box, thickness in [(keepout[0], 2)] + [(box, 1) for box in halo if box[0] <= keepout[0][0]
                                                and box[2] >= keepout[0][2]]:
        left, right, top, bottom = pixel_box(box)
        image[top:bottom, left:left + thickness] = KEEPOUT
        image[top:bottom, right - thickness:right] = KEEPOUT
        image[top:top + thickness, left:right] = KEEPOUT
        image[bottom - thickness:bottom, left:right] = KEEPOUT

    # Mark each spare group at its middle, gates and flops apart
    size = max(2, int(round(12 / scale)))
    for group, box in spare_groups.items():
        cx = int(((box[0] + box[2]) / 2 - x0) / scale)
        cy = int((y1 - (box[1] + box[3]) / 2) / scale)
        colour = SPARE_GATES if group.startswith("g") else SPARE_FLOPS
        image[max(cy - size, 0):cy + size, max(cx - size, 0):cx + size] = colour
    print(f"overview_picture: {len(spare_groups)} spare groups marked", flush=True)

    # Mark each signal pin on its edge, coloured by interface
    marks = 0
    tick = max(3, int(12 / (scale / 4.0)))
    for name, pin in layout.pins.items():
        if pin["special"] or pin["place"] is None:
            continue
        colour = next((group[2] for group in PIN_GROUPS if group[1].match(name)), None)
        if colour is None:
            sys.exit(f"overview_picture: pin {name} belongs to no interface")
        px = min(max(int((pin["place"][0] - x0) / scale), 0), width - 1)
        py = min(max(int((y1 - pin["place"][1]) / scale), 0), height - 1)
        if px <= 2:
            image[max(py - 1, 0):py + 1, 0:tick] = colour
        elif px >= width - 3:
            image[max(py - 1, 0):py + 1, width - tick:width] = colour
        elif py >= height - 3:
            image[height - tick:height, max(px - 1, 0):px + 1] = colour
        else:
            image[0:tick, max(px - 1, 0):px + 1] = colour
        marks += 1
    print(f"overview_picture: {marks} pins marked", flush=True)

    write_png(args.png, numpy.clip(image, 0, 255).astype(numpy.uint8))
    print(f"overview_picture: wrote {args.png}, {width} x {height} pixels at {scale} um a pixel", flush=True)


if __name__ == "__main__":
    main()
