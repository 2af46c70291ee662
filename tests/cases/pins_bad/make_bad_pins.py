#!/usr/bin/env python3
# Pins moved off their stretch

import re
import sys

# Move adr_data[0] 300 um south along the east edge and lift vtx_valid 5 um off the west edge
MOVES = {"adr_data[0]": (0.0, -300.0), "vtx_valid": (5.0, 0.0)}


def main():
    source, out = sys.argv[1:]
    moved = 0
    lines = []
    for line in open(source):
        match = re.match(r"place_pin -pin_name \{(\S+)\} (.*)-location \{(\S+) (\S+)\}(.*)", line)
        if match and match.group(1) in MOVES:
            dx, dy = MOVES[match.group(1)]
            line = "place_pin -pin_name {%s} %s-location {%.3f %.3f}%s\n" % (
                match.group(1), match.group(2), float(match.group(3)) + dx, float(match.group(4)) + dy,
                match.group(5))
            moved += 1
        lines.append(line)
    if moved != len(MOVES):
        sys.exit("make_bad_pins: moved %d of %d pins" % (moved, len(MOVES)))
    open(out, "w").writelines(lines)
    print("make_bad_pins: moved %s into %s" % (", ".join(sorted(MOVES)), out))


if __name__ == "__main__":
    main()
