#!/usr/bin/env python3
"""Synthetic spare cells"""

# Adds spare groups, as the spare stage will place them, to a copy of a placed DEF, a netlist, or a
# connectivity dump with its power table. The copies it writes are generated and are not committed.
# Spare flops take their clock, data, scan data and scan enable from a tie-low cell and their reset
# from a tie-high cell. Each flop group's clock gate has its clock pin on a clock port's net, its
# enable and test enable tied low and its output open. Every fourth flop group is on ring_clk.

import argparse
import re
import sys

PREFIX = "spare_"
FLOP = "sg13g2_sdfrbpq_1"
CLOCK_GATE = "sg13g2_slgcp_1"


def fail(text):
    print(f"spares: {text}", file=sys.stderr)
    sys.exit(1)


def groups(flop_groups, gate_groups):
    """Cells as (name, master, {pin: net}) and the clock gates as (name, clock port)"""
    cells = []
    gates = []
    for index in range(flop_groups):
        group = f"{PREFIX}f{index:03d}"
        low = [f"{group}_lo_0", f"{group}_lo_1"]
        high = f"{group}_hi_0"
        cells.append((f"{group}_tielo_0", "sg13g2_tielo", {"L_LO": low[0]}))
        cells.append((f"{group}_tielo_1", "sg13g2_tielo", {"L_LO": low[1]}))
        cells.append((f"{group}_tiehi_0", "sg13g2_tiehi", {"L_HI": high}))
        for number in range(2):
            cells.append((f"{group}_flop_{number}", FLOP,
                          {"CLK": low[number], "D": low[number], "SCD": low[number], "SCE": low[number],
                           "RESET_B": high}))
        cells.append((f"{group}_clock_gate", CLOCK_GATE, {"GATE": low[0], "SCE": low[0], "CLK": None}))
        gates.append((f"{group}_clock_gate", "ring_clk" if index % 4 == 3 else "clk"))
    for index in range(gate_groups):
        group = f"{PREFIX}g{index:03d}"
        low = f"{group}_lo_0"
        cells.append((f"{group}_tielo_0", "sg13g2_tielo", {"L_LO": low}))
        cells.append((f"{group}_nand2_0", "sg13g2_nand2_1", {"A": low, "B": low}))
        cells.append((f"{group}_inv_0", "sg13g2_inv_1", {"A": low}))
        cells.append((f"{group}_delay_0", "sg13g2_dlygate4sd3_1", {"A": low}))
        cells.append((f"{group}_diode_0", "sg13g2_antennanp", {}))
    return cells, gates


OUTPUTS = {"L_LO", "L_HI", "Q", "X", "Y", "GCLK"}


# Placed DEF
def add_to_def(text, cells, gates):
    components = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS\n", text, re.S | re.M)
    nets = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS\n", text, re.S | re.M)
    if not components or not nets:
        fail("no COMPONENTS or NETS section")

    # place each spare on the spot of a standard cell, which the checks do not hold against overlaps
    spots = re.findall(r"^\s+- \S+ sg13g2_\w+ .*?\+ PLACED \( (\d+) (\d+) \) (\w+) ;", components.group(2), re.M)
    if len(spots) < len(cells):
        fail("too few placed cells to take spots from")
    step = len(spots) // len(cells)
    added = "".join(f"    - {name} {master} + PLACED ( {spots[index * step][0]} {spots[index * step][1]} ) "
                    f"{spots[index * step][2]} ;\n" for index, (name, master, _) in enumerate(cells))

    # join the clock gates to their clock port's net, and write the tie nets
    net_text = nets.group(2)
    for name, port in gates:
        record = re.search(rf"^(\s+- \S+ \( PIN {port} \))", net_text, re.M)
        if not record:
            fail(f"no net holds ( PIN {port} )")
        net_text = net_text[:record.end()] + f" ( {name} CLK )" + net_text[record.end():]
    ties = {}
    for name, _, pins in cells:
        for pin, net in pins.items():
            if net:
                ties.setdefault(net, []).append((name, pin))
    net_text += "".join(f"    - {net} " + " ".join(f"( {name} {pin} )" for name, pin in sorted(members)) + " ;\n"
                        for net, members in sorted(ties.items()))

    count_components = int(components.group(1)) + len(cells)
    count_nets = int(nets.group(1)) + len(ties)
    text = (text[:nets.start()] + f"NETS {count_nets} ;\n" + net_text + "END NETS\n" + text[nets.end():])
    return (text[:components.start()] + f"COMPONENTS {count_components} ;\n" + components.group(2) + added
            + "END COMPONENTS\n" + text[components.end():])


# Netlist of the layout, as the scan check reads it
def add_to_netlist(text, cells, gates):
    end = text.rfind("endmodule")
    if end < 0:
        fail("no endmodule")
    clock_of = dict(gates)
    nets = sorted({net for _, _, pins in cells for net in pins.values() if net})
    lines = [f" wire {net};\n" for net in nets]
    for name, master, pins in cells:
        connections = [f".{pin}({net if net else clock_of[name]})" for pin, net in pins.items()]
        lines.append(f" {master} {name} (" + ",\n    ".join(connections) + ");\n")
    return text[:end] + "".join(lines) + text[end:]


# Connectivity dump and power table of the power split
def add_to_power(nets_text, power_text, cells, gates):
    lines = nets_text.splitlines()
    if not lines or not lines[-1].startswith("END\t"):
        fail("the connectivity dump has no END line")
    _, instances, pin_count = lines[-1].split("\t")
    ports = {fields[2]: fields[1] for fields in (line.split("\t") for line in lines) if fields[0] == "B"}
    clock_of = dict(gates)
    added_instances = [f"I\t{name}\t{master}" for name, master, _ in cells]
    added_pins = []
    for name, master, pins in cells:
        for pin, net in pins.items():
            net = net or ports.get(clock_of[name])
            if net is None:
                fail(f"no port net for {clock_of[name]}")
            added_pins.append(f"P\t{net}\t{name}\t{pin}\t{'OUTPUT' if pin in OUTPUTS else 'INPUT'}")
    end = f"END\t{int(instances) + len(cells)}\t{int(pin_count) + len(added_pins)}"
    nets_text = "\n".join(lines[:-1] + added_instances + added_pins + [end]) + "\n"

    # leakage only, 0.1 uW a cell, so that the spares show in the sums
    power_text = power_text.rstrip("\n") + "\n" + "".join(
        f"{name}\t{master}\t0.0\t0.0\t1e-07\t1e-07\n" for name, master, _ in cells)
    return nets_text, power_text


def main():
    parser = argparse.ArgumentParser(description="Add synthetic spare groups to a copy of a layout file")
    parser.add_argument("kind", choices=("def", "netlist", "power"))
    parser.add_argument("inputs", nargs="+", help="DEF, netlist, or connectivity dump and power table")
    parser.add_argument("--out", nargs="+", required=True)
    parser.add_argument("--flop-groups", type=int, default=8)
    parser.add_argument("--gate-groups", type=int, default=8)
    args = parser.parse_args()
    cells, gates = groups(args.flop_groups, args.gate_groups)
    texts = [open(path).read() for path in args.inputs]
    if args.kind == "def":
        results = [add_to_def(texts[0], cells, gates)]
    elif args.kind == "netlist":
        results = [add_to_netlist(texts[0], cells, gates)]
    else:
        results = list(add_to_power(texts[0], texts[1], cells, gates))
    if len(results) != len(args.out):
        fail(f"{len(results)} outputs, {len(args.out)} paths given")
    for result, path in zip(results, args.out):
        with open(path, "w") as handle:
            handle.write(result)
    flops = sum(1 for _, master, _ in cells if master == FLOP)
    print(f"spares: added {len(cells)} spare cells ({flops} flops, {len(gates)} clock gates) to "
          + ", ".join(args.out))


if __name__ == "__main__":
    main()
