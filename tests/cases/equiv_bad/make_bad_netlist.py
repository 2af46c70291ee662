#!/usr/bin/env python3
# Netlist with one gate complemented

import re
import sys

# Complement of each two-input gate, and its output pin before and after
COMPLEMENT = {
    "sg13g2_xnor2_1": ("sg13g2_xor2_1", "Y", "X"),
    "sg13g2_xor2_1": ("sg13g2_xnor2_1", "X", "Y"),
    "sg13g2_nand2_1": ("sg13g2_and2_1", "Y", "X"),
    "sg13g2_and2_1": ("sg13g2_nand2_1", "X", "Y"),
    "sg13g2_nor2_1": ("sg13g2_or2_1", "Y", "X"),
    "sg13g2_or2_1": ("sg13g2_nor2_1", "X", "Y"),
}

INSTANCE = re.compile(r"^(\s*)(sg13g2_\w+)\s+(\S+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")


def main():
    source, target, register = sys.argv[1:4]
    with open(source) as handle:
        text = handle.read()

    # Find the flip-flop of the register, then the gate that drives its D pin
    instances = [(match, dict(PIN.findall(match.group(4)))) for match in INSTANCE.finditer(text)]
    flops = [pins for match, pins in instances if pins.get("Q") == register]
    if len(flops) != 1 or "D" not in flops[0]:
        raise SystemExit("make_bad_netlist: no single flip-flop with Q on %s" % register)
    data = flops[0]["D"]
    drivers = [(match, pins) for match, pins in instances
               if match.group(2) in COMPLEMENT and pins.get(COMPLEMENT[match.group(2)][1]) == data]
    if len(drivers) != 1:
        raise SystemExit("make_bad_netlist: the D pin of %s has no two-input gate of the table as driver" % register)

    # Swap the gate for its complement
    match, pins = drivers[0]
    cell = match.group(2)
    other, before, after = COMPLEMENT[cell]
    body = match.group(4).replace(".%s(" % before, ".%s(" % after, 1)
    changed = "%s%s %s (%s);" % (match.group(1), other, match.group(3), body)
    text = text[:match.start()] + changed + text[match.end():]
    with open(target, "w") as handle:
        handle.write(text)
    print("make_bad_netlist: %s %s, which drives %s, is now %s" % (cell, match.group(3), register, other))


if __name__ == "__main__":
    main()
