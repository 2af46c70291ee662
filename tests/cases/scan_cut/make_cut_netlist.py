#!/usr/bin/env python3
"""Netlist with one scan chain cut"""

import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "spares"))
import spares  # noqa: E402

# Cut chain 3 at its middle flop, whose scan input is left open
CHAIN = 3

STATEMENT_END = re.compile(r";\s*$")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*;\s*$", re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()]*?)\s*\)")
BUFFERS = re.compile(r"^sg13g2_(buf|dlygate)\w*$")
# Timing repair can put a pair of inverters on a scan path
INVERTERS = re.compile(r"^sg13g2_inv_\w+$")


def read_length(path, chain):
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 5 and fields[0] == str(chain):
                return int(fields[2])
    sys.exit(f"make_cut_netlist: chain {chain} not in {path}")


def scan_loads(net, cells, loads):
    """Scan inputs that a net reaches through buffers and pairs of inverters"""
    found = []
    pending = [(net, False)]
    seen = set()
    while pending:
        net, inverted = pending.pop()
        if (net, inverted) in seen:
            continue
        seen.add((net, inverted))
        for name, pin in loads.get(net, []):
            if pin == "SCD" and not inverted:
                found.append(name)
            elif pin == "A" and BUFFERS.match(cells[name][0]):
                pending.append((cells[name][1]["X"], inverted))
            elif pin == "A" and INVERTERS.match(cells[name][0]):
                pending.append((cells[name][1]["Y"], not inverted))
    return found


def main():
    netlist, chains, output = sys.argv[1:4]
    length = read_length(chains, CHAIN)

    # Group the netlist into statements
    with open(netlist) as handle:
        lines = handle.readlines()
    statements = []
    start = 0
    for index, line in enumerate(lines):
        if STATEMENT_END.search(line) or not line.strip():
            statements.append((start, index + 1))
            start = index + 1

    # Map each net to the pins it drives
    cells = {}
    loads = {}
    for begin, end in statements:
        match = INSTANCE.match("".join(lines[begin:end]))
        if not match or match.group(1) in ("module", "input", "output", "wire", "assign"):
            continue
        cell, name, body = match.groups()
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        cells[name] = (cell, pins, begin, end)
        for pin, net in pins.items():
            if pin not in ("Q", "X", "Y"):
                loads.setdefault(net, []).append((name, pin))

    # Walk the chain from its scan input, through buffers
    net = f"scan_in[{CHAIN}]"
    for step in range(length // 2 + 1):
        following = scan_loads(net, cells, loads)
        if len(following) != 1:
            sys.exit(f"make_cut_netlist: {net} reaches {len(following)} scan inputs at flop {step + 1}")
        flop = following[0]
        net = cells[flop][1]["Q"]

    # Leave that flop's scan input open
    cell, pins, begin, end = cells[flop]
    text = "".join(lines[begin:end])
    cut = re.sub(r"\.SCD\(\s*(\\\S+\s|[^()]*?)\s*\)", ".SCD()", text, count=1)
    lines[begin:end] = [cut]
    print(f"make_cut_netlist: chain {CHAIN} cut at flop {length // 2 + 1} of {length}, "
          f"{flop.lstrip(chr(92))} (scan input was {pins['SCD']})")

    # Add spare groups to a netlist without them, and drop one spare flop's prefix so that the
    # design seems to gain a flop
    text = "".join(lines)
    added = 0
    if not re.search(r"\s\\?spare_f002_flop_1\s", text):
        cells, gates = spares.groups(4, 2)
        text = spares.add_to_netlist(text, cells, gates)
        added = len(cells)
    renamed = re.sub(r"(\s)\\?spare_f002_flop_1(\s)", r"\1f002_flop_1\2", text, count=1)
    if renamed == text:
        sys.exit("make_cut_netlist: no spare_f002_flop_1 to rename")
    with open(output, "w") as handle:
        handle.write(renamed)
    print(f"make_cut_netlist: added {added} spare cells and renamed spare_f002_flop_1 to f002_flop_1, "
          f"in {output}")


if __name__ == "__main__":
    main()
