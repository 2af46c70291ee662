#!/usr/bin/env python3
# Duty table from the probe lines

import argparse
import re
import sys

UNITS = [
    (r"\.u_xform\.duty_probe$", "transform"),
    (r"\.u_tile\.duty_probe$", "tiles"),
    (r"\.u_walk\.duty_probe$", "walker"),
    (r"\.g_lane\[(\d)\]\.u_lane\.duty_probe$", "lane {}"),
    (r"\.u_xbar\.duty_probe$", "crossbar"),
    (r"\.g_bank\[(\d)\]\.u_bank\.duty_probe$", "bank {}"),
    (r"\.u_readout\.duty_probe$", "readout"),
    (r"\.u_ctrl\.duty_probe$", "control"),
    (r"\.u_ring\.duty_probe$", "ring"),
]
EXPECTED = 1 + 1 + 1 + 3 + 1 + 4 + 1 + 1 + 1

LINE = re.compile(r"^DUTY\t(\S+)\tcycles (\d+) running (\d+)\tnames ([\w ]+)\twidths ([\d ]+)"
                  r"\tloads ([\d ]+)\tvalids ([\d ]+)$")


def fail(message):
    print(f"duty: FAIL {message}")
    sys.exit(1)


def unit_of(path):
    for pattern, name in UNITS:
        match = re.search(pattern, path)
        if match:
            return name.format(*match.groups())
    fail(f"probe at {path} is in no known unit")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("--out")
    args = parser.parse_args()

    try:
        lines = open(args.log).read().splitlines()
    except OSError as error:
        fail(f"cannot read {args.log}: {error}")

    # parse every probe line; a DUTY line that does not parse is an error
    rows = []
    units = set()
    for line in lines:
        if not line.startswith("DUTY"):
            continue
        match = LINE.match(line)
        if not match:
            fail(f"unparsed line: {line}")
        path, cycles, running, names, widths, loads, valids = match.groups()
        unit = unit_of(path)
        if unit in units:
            fail(f"two probes in {unit}")
        units.add(unit)
        names = names.split()
        widths = [int(value) for value in widths.split()]
        loads = [int(value) for value in loads.split()]
        valids = [int(value) for value in valids.split()]
        if not len(names) == len(widths) == len(loads) == len(valids):
            fail(f"{unit}: {len(names)} names, {len(widths)} widths, {len(loads)} loads, {len(valids)} valids")
        cycles = int(cycles)
        running = int(running)
        if running == 0 or running > cycles:
            fail(f"{unit}: {running} cycles out of reset of {cycles}")
        for name, width, load, valid in zip(names, widths, loads, valids):
            if width <= 0 or load > running or valid > running:
                fail(f"{unit} {name}: width {width}, loads {load}, valids {valid} of {running} cycles")
            rows.append((unit, name, width, load, valid, running, cycles))
    if len(units) != EXPECTED:
        fail(f"{len(units)} probes reported, expected {EXPECTED}")

    # print the table, duty over the cycles out of reset
    header = ("unit", "group", "width", "loads", "valids", "cycles", "all_cycles", "load_duty", "valid_duty")
    table = [header]
    for unit, name, width, load, valid, running, cycles in rows:
        table.append((unit, name, width, load, valid, running, cycles, f"{load / running:.6f}", f"{valid / running:.6f}"))
    print(f"{'unit':<10} {'group':<14} {'width':>6} {'loads':>8} {'load %':>8} {'valids':>8} {'valid %':>8}")
    for unit, name, width, load, valid, running, cycles in rows:
        print(f"{unit:<10} {name:<14} {width:>6} {load:>8} {100 * load / running:>8.3f} {valid:>8} {100 * valid / running:>8.3f}")
    core = next(row for row in rows if row[0] != "ring")
    ring = next(row for row in rows if row[0] == "ring")
    print(f"duty: over {core[5]} clk cycles out of reset ({core[6]} in all), the ring over {ring[5]} ring_clk cycles")
    if args.out:
        with open(args.out, "w") as file:
            for row in table:
                file.write("\t".join(str(value) for value in row) + "\n")
    print(f"duty: {len(rows)} groups in {len(units)} units")


if __name__ == "__main__":
    main()
