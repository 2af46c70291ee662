#!/usr/bin/env python3
"""Reach of the spare groups on a placed or routed layout"""

import argparse
import os
import sys

import numpy

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "checks"))
from floorplan_check import Def, box_of, read_lef  # noqa: E402

SPARE_PREFIX = "spare_"
MACROS = ("RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_1024x64_c2_bm_bist")
SQUARE = 150.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("out", help="map to write, the largest distance in each square")
    args = parser.parse_args()

    # Read the views and the layout
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "lef")
    lefs = [os.path.join(platform, name + ".lef") for name in ("sg13g2_tech", "sg13g2_stdcell") + MACROS]
    sizes, _ = read_lef(lefs)
    layout = Def(args.def_file)

    # Take the logic cells' centres, and each spare group's box
    cells = []
    groups = {}
    for name, component in layout.components.items():
        box = box_of(component, sizes)
        if box is None or component[0] in MACROS or component[0].startswith(("sg13g2_fill", "sg13g2_decap")):
            continue
        if name.startswith(SPARE_PREFIX):
            group = name[len(SPARE_PREFIX):].split("_")[0]
            old = groups.get(group, box)
            groups[group] = (min(old[0], box[0]), min(old[1], box[1]), max(old[2], box[2]), max(old[3], box[3]))
            continue
        cells.append(((box[0] + box[2]) / 2, (box[1] + box[3]) / 2))
    if not cells or not groups:
        sys.exit(f"spare_reach: FAIL {len(cells)} logic cells and {len(groups)} spare groups in {args.def_file}")
    points = numpy.array(cells)
    print(f"spare_reach: {len(points)} logic cells, {len(groups)} spare groups in {args.def_file}", flush=True)

    # Distance from each cell to the nearest group of each kind, Manhattan, centre to centre
    results = {}
    for kind, letters in (("gate", "g"), ("flop", "fr")):
        centres = numpy.array([((b[0] + b[2]) / 2, (b[1] + b[3]) / 2) for g, b in groups.items() if g[0] in letters])
        best = numpy.full(len(points), numpy.inf)
        for start in range(0, len(centres), 64):
            block = centres[start:start + 64]
            distance = numpy.abs(points[:, None, 0] - block[None, :, 0]) + numpy.abs(points[:, None, 1] - block[None, :, 1])
            best = numpy.minimum(best, distance.min(axis=1))
        results[kind] = best
        order = numpy.sort(best)
        print(f"spare_reach: {kind} groups {len(centres)}: largest {order[-1]:.1f} um, 99th percentile "
              f"{order[int(0.99 * len(order))]:.1f} um, median {order[len(order) // 2]:.1f} um; "
              f"{int((best > SQUARE).sum())} cells beyond {SQUARE:.0f} um", flush=True)

    # Write the largest distance in each square of the core
    x0, y0 = layout.die[0], layout.die[1]
    keys = numpy.floor((points - [x0, y0]) / SQUARE).astype(int)
    with open(args.out, "w") as out:
        out.write(f"# Largest distance from a logic cell to the nearest spare group by {SQUARE:.0f} um square, "
                  f"written by flow/spare_reach.py from the layout\n")
        out.write("x0_um\ty0_um\tcells\tgate_um\tflop_um\n")
        table = {}
        for (i, j), gate, flop in zip(map(tuple, keys), results["gate"], results["flop"]):
            count, worst_gate, worst_flop = table.get((i, j), (0, 0.0, 0.0))
            table[(i, j)] = (count + 1, max(worst_gate, gate), max(worst_flop, flop))
        for (i, j) in sorted(table):
            count, worst_gate, worst_flop = table[(i, j)]
            out.write(f"{x0 + i * SQUARE:.0f}\t{y0 + j * SQUARE:.0f}\t{count}\t{worst_gate:.1f}\t{worst_flop:.1f}\n")
    print(f"spare_reach: wrote {args.out}", flush=True)


if __name__ == "__main__":
    main()
