#!/usr/bin/env python3
# Fixed pins from a released layout

import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: write_pins.py LAYOUT.def RELEASE OUT.tcl")
    source, release, out = sys.argv[1:]
    text = open(source).read()

    # Read the DEF's units and signal pins
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not units or not section:
        sys.exit("write_pins: no UNITS or PINS section in %s" % source)
    scale = float(units.group(1))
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
        cx = int(placed.group(1)) + (x0 + x1) / 2
        cy = int(placed.group(2)) + (y0 + y1) / 2
        pins.append((name.group(1), layer, cx / scale, cy / scale, (x1 - x0) / scale, (y1 - y0) / scale))
    if not pins:
        sys.exit("write_pins: no signal pins in %s" % source)

    # Write one place_pin a port
    with open(out, "w") as handle:
        handle.write("# Pins of the %s layout, written by flow/write_pins.py from its DEF; do not edit\n" % release)
        for name, layer, x, y, width, height in sorted(pins):
            handle.write("place_pin -pin_name {%s} -layer %s -location {%.3f %.3f} -pin_size {%.3f %.3f}\n"
                         % (name, layer, x, y, width, height))
    print("write_pins: %d pins from %s into %s" % (len(pins), source, out))


if __name__ == "__main__":
    main()
