#!/usr/bin/env python3
# Pin order of a released layout

import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: write_pins.py LAYOUT.def RELEASE OUT.txt")
    source, release, out = sys.argv[1:]
    text = open(source).read()

    # Read the DEF's units, die and signal pins
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not section:
        sys.exit("write_pins: no UNITS, DIEAREA or PINS section in %s" % source)
    scale = float(units.group(1))
    die_x0, die_y0, die_x1, die_y1 = (int(value) for value in die.groups())
    pins = []
    for entry in section.group(2).split(";\n"):
        entry = entry.strip()
        if not entry:
            continue
        name = re.match(r"- (\S+) ", entry)
        if not name:
            sys.exit("write_pins: unparsed pin entry: %s" % entry[:80])
        if "+ SPECIAL" in entry:
            continue
        shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if len(shapes) != 1 or not placed or placed.group(3) != "N":
            sys.exit("write_pins: pin %s is not one shape placed north" % name.group(1))
        layer, x0, y0, x1, y1 = shapes[0]
        x0, y0, x1, y1 = (int(value) for value in (x0, y0, x1, y1))
        px, py = int(placed.group(1)), int(placed.group(2))

        # Find the pin's edge from the die side its shape touches
        if px + x0 == die_x0:
            edge, along = "left", py + (y0 + y1) / 2
        elif px + x1 == die_x1:
            edge, along = "right", py + (y0 + y1) / 2
        elif py + y0 == die_y0:
            edge, along = "bottom", px + (x0 + x1) / 2
        elif py + y1 == die_y1:
            edge, along = "top", px + (x0 + x1) / 2
        else:
            sys.exit("write_pins: pin %s touches no die edge" % name.group(1))
        pins.append((edge, along / scale, name.group(1), layer, (x1 - x0) / scale, (y1 - y0) / scale))
    if not pins:
        sys.exit("write_pins: no signal pins in %s" % source)

    # Write each edge's pins from its low end up: south to north, west to east
    with open(out, "w") as handle:
        handle.write("# Pin order of the %s layout along each edge, from the low end up, written by\n"
                     "# flow/write_pins.py from its DEF; do not edit\n" % release)
        handle.write("# edge name layer width height\n")
        for edge, _, name, layer, width, height in sorted(pins, key=lambda pin: (pin[0], pin[1], pin[2])):
            handle.write("%s %s %s %.3f %.3f\n" % (edge, name, layer, width, height))
    print("write_pins: %d pins from %s into %s" % (len(pins), source, out))


if __name__ == "__main__":
    main()
