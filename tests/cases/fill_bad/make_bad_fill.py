#!/usr/bin/env python3
"""Bad fill for the floorplan check"""

# Writes a copy of a filled DEF with four fill shapes where fill must not be: in the keep-out on
# Metal4, 0.2 um from the west edge on Metal2, 1 um from the north edge on TopMetal1, and on TopMetal2.
# The DEF it writes is generated and is not committed, since it follows the layout.

import re
import sys


def fail(text):
    print(f"make_bad_fill: {text}", file=sys.stderr)
    sys.exit(1)


def main():
    good, bad = sys.argv[1], sys.argv[2]
    text = open(good).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    keepout = re.search(r"- LAYER Metal1 RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text)
    fills = re.search(r"^FILLS (\d+) ;\n", text, re.M)
    if keepout is None or fills is None:
        fail(f"{good} has no keep-out blockage or no FILLS section")
    keepout = [int(v) for v in keepout.groups()]
    centre = ((keepout[0] + keepout[2]) // 2, (keepout[1] + keepout[3]) // 2)
    middle = (die[1] + die[3]) // 2
    width, height = 2 * units, 5 * units

    # Put each bad shape at the head of the section, and count them in
    shapes = [
        ("Metal4", centre[0], centre[1], centre[0] + width, centre[1] + height, "in the keep-out"),
        ("Metal2", die[0] + round(0.2 * units), middle, die[0] + round(0.2 * units) + width, middle + height,
         "0.2 um from the west edge"),
        ("TopMetal1", centre[0], die[3] - units - 5 * units, centre[0] + 10 * units, die[3] - units,
         "1 um from the north edge"),
        ("TopMetal2", centre[0], middle, centre[0] + 5 * units, middle + 10 * units, "on TopMetal2"),
    ]
    lines = "".join(f"    - LAYER {layer} RECT ( {x0} {y0} ) ( {x1} {y1} ) ;\n" for layer, x0, y0, x1, y1, _ in shapes)
    count = int(fills.group(1)) + len(shapes)
    text = text[:fills.start()] + f"FILLS {count} ;\n" + lines + text[fills.end():]
    for layer, *_, where in shapes:
        print(f"make_bad_fill: added a {layer} fill shape {where}")

    with open(bad, "w") as handle:
        handle.write(text)
    print(f"make_bad_fill: wrote {bad}")


if __name__ == "__main__":
    main()
