#!/usr/bin/env python3
"""Metal-only change: prove each changed register's inputs in the layout equal to the changed netlist's"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_patch import canonical, prove_reuse, read_def, read_liberty, read_verilog  # noqa: E402


def fail(message):
    print(f"eco_prove: FAIL {message}", flush=True)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--layout", required=True, help="DEF of the changed layout")
    parser.add_argument("--changed", required=True, help="the changed RTL's flat netlist")
    parser.add_argument("--registers", required=True, help="changed registers, one a line")
    parser.add_argument("--names", required=True, help="new registers and their spare flops")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    library = read_liberty(args.liberty)
    layout = read_def(args.layout, library)
    changed = read_verilog(args.changed, library)

    # Give each spare flop that holds a new register the register's name
    names = {}
    for line in open(args.names):
        if line.strip() and not line.startswith("#"):
            register, spare = line.split()
            names[spare] = canonical(register)
    for spare, register in names.items():
        if spare not in layout.cells:
            fail(f"no spare {spare} in {args.layout}")
        layout.cells[register] = layout.cells.pop(spare)
    for net, driver in list(layout.drivers.items()):
        if driver[0] in names:
            layout.drivers[net] = (names[driver[0]], driver[1])

    # Find the listed registers by name, with or without the cell-kind suffix
    registers = set()
    for line in open(args.registers):
        name = canonical(line.split("#")[0])
        if not name:
            continue
        found = [inst for inst in changed.cells if inst == name or re.sub(r"\$_\w+_$", "", inst) == name]
        if len(found) != 1:
            fail(f"{name} is not one register of {args.changed}")
        registers.add(found[0])
    registers |= set(names.values())

    # Pair each register's data, reset and clock enable in both netlists
    def gate_enable(netlist, clock_net):
        driver = netlist.drivers.get(clock_net)
        if driver is None or driver[0] == "port":
            return "const:1"
        master, pins = netlist.cells[driver[0]]
        if library.get(master, {}).get("kind") == "clock_gate":
            return pins.get("GATE", "const:0")
        return "const:1"

    pairs = []
    for register in sorted(registers):
        if register not in layout.cells:
            fail(f"register {register} is not in the layout")
        new_pins = changed.cells[register][1]
        old_pins = layout.cells[register][1]
        for label, new_net, old_net in (
                ("D", new_pins.get("D"), old_pins.get("D")),
                ("RESET_B", new_pins.get("RESET_B", "const:1"), old_pins.get("RESET_B", "const:1")),
                ("enable", gate_enable(changed, new_pins.get("CLK")), gate_enable(layout, old_pins.get("CLK")))):
            if new_net is None or old_net is None:
                fail(f"{register} has no {label} net in one of the netlists")
            pairs.append((label, register, new_net, old_net))
    print(f"eco_prove: {len(pairs)} inputs of {len(registers)} registers to prove", flush=True)

    failed = prove_reuse([(new, old, False) for _, _, new, old in pairs], changed, layout, library, args.work)
    for label, register, new_net, old_net in pairs:
        verdict = "FAIL" if (new_net, old_net) in failed else "PASS"
        print(f"{verdict} {register} {label}: {old_net} in the layout against {new_net}", flush=True)
    if failed:
        fail(f"{len(failed)} of {len(pairs)} inputs differ or are undecided")
    print(f"eco_prove: all {len(pairs)} inputs proved equal", flush=True)


if __name__ == "__main__":
    main()
