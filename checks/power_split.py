#!/usr/bin/env python3
# Power split by class and unit

import argparse
import json
import math
import os
import re
import subprocess
import sys
from collections import defaultdict

CLASSES = ("clock", "register", "combinational", "sram")

UNIT_PREFIXES = [
    (r"u_xform\.", "transform"),
    (r"u_tile\.", "tiles"),
    (r"u_walk\.", "walker"),
    (r"g_lane\[(\d+)\]\.u_lane\.", "lane {}"),
    (r"u_xbar\.", "crossbar"),
    (r"g_bank\[(\d+)\]\.u_bank\.", "bank {}"),
    (r"u_readout\.", "readout"),
    (r"u_ctrl\.", "control"),
    (r"u_ring\.", "ring"),
    (r"spare_", "spares"),
]
UNIT_ORDER = ["transform", "tiles", "walker", "lane 0", "lane 1", "lane 2", "crossbar",
              "bank 0", "bank 1", "bank 2", "bank 3", "readout", "control", "ring",
              "clock head", "reset and scan", "spares", "unattributed"]
CLOCK_HEAD = "clock head"
RESET_SCAN = "reset and scan"
UNATTRIBUTED = "unattributed"
# Spare cells carry this prefix; spare flops have a tied clock and spare clock gates an open output
SPARE_PREFIX = "spare_"
SPARES = "spares"

# register groups with a common load enable, named as the duty probe names them
LANE_GROUPS = [
    ("setup", r"(vertex[012]_[xyquv]|operand_[abc][01]|mode[01]|[ab]_end_[ab]|shift_[ab]|product_hold|span_xs"
              r"|span_xe)\[|(degenerate|back|left_is_a|same_x|empty)\$"),
    ("span_register", r"ready_(q|u|v|gradient_q|gradient_u|gradient_v|xs|xe|seq)\[|ready_back\$"),
    ("stepping", r"(acc_q|acc_u|acc_v|step_q|step_u|step_v|span_seq|span_last)\[|span_back\$"),
]
BANK_GROUPS = [
    ("issue", r"issue_data\["),
    ("access", r"access_data\["),
    ("compare", r"compare_data\["),
    ("result", r"result_data\["),
    ("buffer", r"buffer_data\["),
    ("capture", r"capture\["),
]
GROUPS = {
    "transform": [
        ("live_set", r"(matrix|cols_m1|rows_m1|du|dv)\["),
        ("vertex", r"(vx|vy|vz)\["),
        ("schedule", r"(op_a|op_b|x_sum|y_sum|mant|aq_shift|aq|sx|sy)\["),
        ("accumulator", r"(product|acc)\["),
        ("row_range", r"(row_min|row_max)\["),
    ],
    "tiles": [
        ("row_ranges", r"(ymin0|ymin1|ymax0|ymax1)\["),
        ("mesh", r"(cols[01]_m1|rows[01]_m1|du[01]|dv[01])\["),
        ("capture", r"(capture0|capture1)\["),
    ],
    "walker": [
        ("line", r"(ys|cols_m1|du|dv)\["),
        ("address", r"(addr_top|addr_bottom|row_top)\["),
        ("flight", r"flight[12]_meta\["),
        ("queue", r"queue[01]\["),
        ("operand", r"operand_(sx|sy|aq|u|v)\[|operand_(bottom|first)\$"),
        ("quad", r"quad_[abcd]\[|right_first\$"),
        ("search", r"(row_low|run_start|run_end)\[|(corner_above|corner_below|run_open)\$"),
        ("runs", r"(run_first|run_last|run_any)\["),
    ],
    "crossbar": [(f"queue{bank}", rf"bank\[{bank}\]\.entry\[") for bank in range(4)],
    "readout": [(f"slots{bank}", rf"bank\[{bank}\]\.slot[01]\[") for bank in range(4)] + [
        ("stage1", r"s1_(r0|qm|pass)\["),
        ("stage2", r"s2_(d|r0|pass)\["),
        ("stage3", r"s3_(r|pass)\["),
        ("stage4", r"s4_word\["),
        ("output", r"(out_word|skid_word)\[|(out_last|skid_last)\$"),
    ],
    "control": [
        ("live_set", r"(live\[\d+\]\.value|mesh|du|dv|y0|dy|quads)\["),
        ("status_word", r"status_word\["),
        ("line_timer", r"line_timer\["),
        ("queue_ages", r"queue_age[01]\["),
    ],
    "ring": [
        ("staging", r"stage\[\d+\]\.value\["),
        ("status_copy", r"(status_copy|status_sticky)\["),
    ],
}
for lane in range(3):
    GROUPS[f"lane {lane}"] = LANE_GROUPS
for bank in range(4):
    GROUPS[f"bank {bank}"] = BANK_GROUPS

LEFS = ["sg13g2_tech.lef", "sg13g2_stdcell.lef", "RM_IHPSG13_1P_512x64_c2_bm_bist.lef",
        "RM_IHPSG13_1P_1024x64_c2_bm_bist.lef"]


def fail(message):
    print(f"power_split: FAIL {message}")
    sys.exit(1)


def is_register(master):
    return re.match(r"sg13g2_(s?df|dlh|dll)", master) is not None


def is_clock_gate(master):
    return master.startswith("sg13g2_slgcp")


def is_sram(master):
    return master.startswith("RM_IHPSG13")


def is_spare(inst):
    return inst.startswith(SPARE_PREFIX)


def unit_by_name(name):
    for pattern, unit in UNIT_PREFIXES:
        match = re.match(pattern, name)
        if match:
            return unit.format(*match.groups()), name[match.end():]
    return None, None


def read_power(path):
    rows = {}
    try:
        file = open(path)
    except OSError as error:
        fail(f"cannot read power table {path}: {error}")
    with file:
        header = file.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(file, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError("not six fields")
                internal, switching, leakage, total = (float(value) for value in fields[2:])
                if not all(math.isfinite(value) for value in (internal, switching, leakage, total)):
                    raise ValueError("not finite")
            except ValueError as error:
                fail(f"{path}:{number}: unparsed line ({error}): {line.strip()}")
            if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
                fail(f"{path}:{number}: parts do not add up to the total")
            if fields[0] in rows:
                fail(f"{path}:{number}: instance {fields[0]} twice")
            rows[fields[0]] = (fields[1], internal, switching, leakage)
    if not rows:
        fail(f"{path}: no instances")
    return rows


def write_nets(layout, nets, work):
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "power_nets.tcl")
    environment = dict(os.environ, POWER_LAYOUT=layout, POWER_NETS=nets)
    if not layout.endswith(".odb"):
        platform = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/ihp-sg13g2")
        environment["POWER_LEFS"] = " ".join(os.path.join(platform, "lef", lef) for lef in LEFS)
    log = os.path.join(work, "nets.log")
    print(f"power_split: connectivity of {layout}, log in {log}")
    with open(log, "w") as file:
        status = subprocess.call(["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit", script],
                                 stdout=file, stderr=subprocess.STDOUT, env=environment)
    if status != 0 or "power_nets:" not in open(log).read():
        fail(f"connectivity dump failed (exit {status}), see {log}")


def read_nets(path):
    masters = {}
    pins = defaultdict(list)
    outputs = defaultdict(list)
    inputs = defaultdict(list)
    ports = {}
    ended = False
    try:
        file = open(path)
    except OSError as error:
        fail(f"cannot read connectivity {path}: {error}")
    with file:
        for number, line in enumerate(file, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind == "I" and len(fields) == 3:
                masters[fields[1].replace("\\", "")] = fields[2]
            elif kind == "P" and len(fields) == 5:
                net, inst, pin, direction = fields[1], fields[2].replace("\\", ""), fields[3], fields[4]
                pins[net].append((inst, pin, direction))
                if direction == "OUTPUT":
                    outputs[inst].append(net)
                else:
                    inputs[inst].append((net, pin))
            elif kind == "B" and len(fields) == 4:
                ports[fields[2]] = (fields[1], fields[3])
            elif kind == "END" and len(fields) == 3:
                if int(fields[1]) != len(masters):
                    fail(f"{path}: {len(masters)} instances, the dump says {fields[1]}")
                ended = True
            else:
                fail(f"{path}:{number}: unparsed line: {line.strip()}")
    if not ended:
        fail(f"{path}: no END line, the dump is cut short")
    return masters, pins, outputs, inputs, ports


# clock cells with their parents, the sinks of each and the clock of every cell and sink
def trace_clocks(clock_ports, masters, pins, outputs, ports):
    cells = {}
    sinks = defaultdict(list)
    domain = {}
    gated = set()
    stray = []
    spare_gates = set()
    for port in clock_ports:
        if port not in ports:
            fail(f"no clock port {port} in the layout")
        frontier = [(ports[port][0], None, False)]
        while frontier:
            net, parent, behind_gate = frontier.pop()
            for inst, pin, direction in pins[net]:
                if direction == "OUTPUT":
                    continue
                master = masters[inst]
                if is_register(master) or is_sram(master):
                    if pin in ("CLK", "A_CLK"):
                        sinks[parent].append(inst)
                        domain[inst] = port
                        if behind_gate:
                            gated.add(inst)
                    else:
                        stray.append((net, inst, pin))
                    continue
                if is_clock_gate(master) and pin != "CLK":
                    stray.append((net, inst, pin))
                    continue

                # A spare clock gate's output stays open until a change uses it, so it ends the tree as a sink
                if is_clock_gate(master) and not outputs.get(inst):
                    if not is_spare(inst):
                        fail(f"clock gate {inst} of the design has no output net")
                    sinks[parent].append(inst)
                    domain[inst] = port
                    spare_gates.add(inst)
                    continue
                if not outputs.get(inst):
                    continue
                if inst in cells:
                    fail(f"clock cell {inst} reached twice")
                cells[inst] = parent
                domain[inst] = port
                for next_net in outputs[inst]:
                    frontier.append((next_net, inst, behind_gate or is_clock_gate(master)))
    return cells, sinks, domain, gated, stray, spare_gates


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff", help="the sign-off's output folder")
    parser.add_argument("--layout", help="routed DEF or database, by default the sign-off's")
    parser.add_argument("--power", help="instance power table, by default the sign-off's")
    parser.add_argument("--nets", help="connectivity dump, written from the layout if missing")
    parser.add_argument("--expect-mw", type=float, help="total to reach, by default the sign-off report's")
    parser.add_argument("--duty", help="duty table of the probe")
    parser.add_argument("--clocks", default="clk,ring_clk")
    parser.add_argument("--label", default="workload")
    parser.add_argument("--out", required=True, help="folder for the tables")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    layout = args.layout or os.path.join(args.signoff, "layout", "final.odb")
    power_path = args.power or os.path.join(args.signoff, "power", "instances.tsv")
    report_path = os.path.join(args.signoff, "report.json")
    for path in (layout, power_path, report_path):
        if not os.path.isfile(path):
            fail(f"missing input {path}")
    try:
        report = json.load(open(report_path))
        signoff_mw = float(report["figures"]["power_mw"])
    except (OSError, ValueError, KeyError) as error:
        fail(f"{report_path}: no power figure ({error})")
    expect_mw = args.expect_mw
    if expect_mw is None and args.power is None:
        expect_mw = signoff_mw

    # read the power table and the connectivity
    power = read_power(power_path)
    print(f"power_split: {len(power)} instances in {power_path}")
    nets_path = args.nets or os.path.join(args.out, "nets.tsv")
    if not os.path.isfile(nets_path):
        write_nets(layout, nets_path, args.out)
    masters, pins, outputs, inputs, ports = read_nets(nets_path)
    print(f"power_split: {len(masters)} instances, {len(pins)} nets in {nets_path}")
    missing = set(power) - set(masters)
    extra = set(masters) - set(power)
    if missing or extra:
        fail(f"{len(missing)} instances of the power table are not in the layout (first {sorted(missing)[:3]}), "
             f"{len(extra)} of the layout not in the table (first {sorted(extra)[:3]})")
    for inst, (cell, *_) in power.items():
        if masters[inst] != cell:
            fail(f"{inst} is {cell} in the power table and {masters[inst]} in the layout")

    # trace the clock trees from the clock ports to the register and macro clock pins
    clock_cells, sinks, domain, gated, stray, spare_gates = trace_clocks(
        args.clocks.split(","), masters, pins, outputs, ports)
    if stray:
        fail(f"{len(stray)} clock nets reach a data pin, first {stray[:3]}")
    registers = [inst for inst, master in masters.items() if is_register(master) and not is_spare(inst)]
    srams = [inst for inst, master in masters.items() if is_sram(master)]
    unclocked = [inst for inst in registers + srams if inst not in domain]
    if unclocked:
        fail(f"{len(unclocked)} registers or macros of the design are on no traced clock, first {unclocked[:3]}")

    # spare flops off the clock must have a tied clock pin
    spare_flops = [inst for inst, master in masters.items() if is_register(master) and is_spare(inst)]
    tied = []
    loose = []
    for inst in spare_flops:
        if inst in domain:
            continue
        clock_nets = [net for net, pin in inputs.get(inst, []) if pin == "CLK"]
        drivers = [masters[other] for net in clock_nets for other, _, direction in pins[net] if direction == "OUTPUT"]
        (tied if drivers and all(master.startswith("sg13g2_tie") for master in drivers) else loose).append(inst)
    if loose:
        fail(f"{len(loose)} spare flops are neither on a traced clock nor tied, first {loose[:3]}")
    clocked_spares = len(spare_flops) - len(tied)
    print(f"power_split: {len(clock_cells)} clock cells drive {len(registers)} registers of the design, "
          f"{len(srams)} macros and {len(spare_gates)} spare clock gates as clock sinks"
          + (f", and {clocked_spares} spare flops that a change clocks" if clocked_spares else "")
          + f"; {len(tied)} spare flops with a tied clock are counted apart")

    # registers, macros and spare sinks by their RTL path
    unit = {}
    local = {}
    for inst in registers + srams + spare_flops + sorted(spare_gates):
        name_unit, rest = unit_by_name(inst)
        unit[inst] = name_unit or UNATTRIBUTED
        local[inst] = rest

    # clock cells by the units of the registers they drive
    children = defaultdict(list)
    for cell, parent in clock_cells.items():
        children[parent].append(cell)
    reach = {}
    for cell in sorted(clock_cells, key=lambda one: -depth(one, clock_cells)):
        below = {unit[sink] for sink in sinks[cell]}
        for child in children[cell]:
            below |= reach[child]
        reach[cell] = below
        real = below - {SPARES}
        unit[cell] = next(iter(real)) if len(real) == 1 else (SPARES if below == {SPARES} else CLOCK_HEAD)

    # what the clock head would give each unit if shared by sink count
    head_share = defaultdict(float)
    below_sinks = {}
    for cell in sorted(clock_cells, key=lambda one: -depth(one, clock_cells)):
        counted = defaultdict(int)
        for sink in sinks[cell]:
            counted[unit[sink]] += 1
        for child in children[cell]:
            for where, count in below_sinks[child].items():
                counted[where] += count
        below_sinks[cell] = counted
    clock_head_cells = [cell for cell in clock_cells if unit[cell] == CLOCK_HEAD]

    # other cells by name, then by the units their outputs reach, then by the units that drive them
    for inst in masters:
        if inst not in unit:
            name_unit, _ = unit_by_name(inst)
            if name_unit:
                unit[inst] = name_unit
    named = set(unit)
    port_nets = {net for net, _ in ports.values()}
    forward = {}
    backward = {}

    def load_unit(other, pin):
        if is_register(masters[other]):
            return unit[other] if pin == "D" else RESET_SCAN
        if other in named:
            return unit[other]
        return None

    def forward_units(start):
        stack = [(start, False)]
        while stack:
            inst, expanded = stack.pop()
            if inst in forward:
                continue
            loads = [(other, pin) for net in outputs.get(inst, []) for other, pin, direction in pins[net]
                     if direction != "OUTPUT"]
            pending = [other for other, pin in loads if other not in named and other not in forward]
            if pending and not expanded:
                stack.append((inst, True))
                stack.extend((other, False) for other in pending)
                continue
            found = set()
            for other, pin in loads:
                terminal = load_unit(other, pin)
                if terminal is not None:
                    found.add(terminal)
                else:
                    found |= forward.get(other, set())
            if any(net in port_nets for net in outputs.get(inst, [])):
                found.add("port")
            forward[inst] = found
        return forward[start]

    def backward_units(start):
        stack = [(start, False)]
        while stack:
            inst, expanded = stack.pop()
            if inst in backward:
                continue
            drivers = [other for net, _ in inputs.get(inst, []) for other, _, direction in pins[net]
                       if direction == "OUTPUT"]
            pending = [other for other in drivers if other not in named and other not in backward]
            if pending and not expanded:
                stack.append((inst, True))
                stack.extend((other, False) for other in pending)
                continue
            found = set()
            for other in drivers:
                if other in named:
                    found.add(unit[other])
                else:
                    found |= backward.get(other, set())
            backward[inst] = found
        return backward[start]

    how = defaultdict(int)
    how["name"] = sum(1 for inst in named if inst not in clock_cells and inst in masters
                      and not is_register(masters[inst]) and not is_sram(masters[inst]))
    for inst, master in masters.items():
        if inst in named:
            continue
        if not outputs.get(inst):
            # physical cells: fill has no net, a diode goes with its net's driver
            drivers = [other for net, _ in inputs.get(inst, []) for other, _, direction in pins[net]
                       if direction == "OUTPUT"]
            unit[inst] = ("pending", drivers[0]) if drivers else UNATTRIBUTED
            how["physical"] += 1
            continue
        found = forward_units(inst)
        real = found - {"port", RESET_SCAN}
        if len(real) == 1:
            unit[inst] = next(iter(real))
            how["fanout"] += 1
            continue
        behind = backward_units(inst)
        if len(behind) == 1:
            unit[inst] = next(iter(behind))
            how["fanin"] += 1
        elif not real and RESET_SCAN in found:
            unit[inst] = RESET_SCAN
            how["reset or scan pins"] += 1
        else:
            unit[inst] = UNATTRIBUTED
            how["shared" if real else "none"] += 1
    for inst, value in list(unit.items()):
        if isinstance(value, tuple):
            driver_unit = unit.get(value[1])
            unit[inst] = driver_unit if isinstance(driver_unit, str) else UNATTRIBUTED
    print("power_split: other cells by " + ", ".join(f"{key} {value}" for key, value in sorted(how.items())))

    # class of each instance
    def class_of(inst):
        master = masters[inst]
        if inst in clock_cells or inst in spare_gates:
            return "clock"
        if is_register(master):
            return "register"
        if is_sram(master):
            return "sram"
        return "combinational"

    # sum the table by unit and class, leakage apart
    table = defaultdict(float)
    counts = defaultdict(int)
    with open(os.path.join(args.out, f"attribution_{args.label}.tsv"), "w") as file:
        file.write("instance\tcell\tclass\tunit\tdynamic_w\tleakage_w\n")
        for inst, (cell, internal, switching, leakage) in power.items():
            name = class_of(inst)
            where = unit[inst]
            if where not in UNIT_ORDER:
                fail(f"{inst} attributed to an unknown unit {where}")
            table[(where, name)] += internal + switching
            table[(where, "leakage")] += leakage
            counts[(where, name)] += 1
            file.write(f"{inst}\t{cell}\t{name}\t{where}\t{internal + switching:.6e}\t{leakage:.6e}\n")

    # the split must hold the whole table, and the table the expected total
    split_total = sum(table.values())
    table_total = sum(internal + switching + leakage for _, internal, switching, leakage in power.values())
    if abs(split_total - table_total) > 1e-9:
        fail(f"split adds up to {split_total * 1e3:.6f} mW, the table to {table_total * 1e3:.6f} mW")
    if expect_mw is not None and abs(split_total * 1e3 - expect_mw) > 0.0005:
        fail(f"split adds up to {split_total * 1e3:.4f} mW, expected {expect_mw:.4f} mW")

    columns = CLASSES + ("leakage",)
    lines = []
    header = f"{'unit':<15}" + "".join(f"{name:>14}" for name in columns) + f"{'total':>10}{'share':>8}"
    lines.append(f"power_split: {args.label}, mW at the typical corner")
    lines.append(header)
    with open(os.path.join(args.out, f"class_unit_{args.label}.tsv"), "w") as file:
        file.write("unit\t" + "\t".join(f"{name}_mw" for name in columns) + "\ttotal_mw\n")
        for where in UNIT_ORDER:
            values = [table[(where, name)] * 1e3 for name in columns]
            row_total = sum(values)
            file.write(where + "".join(f"\t{value:.4f}" for value in values) + f"\t{row_total:.4f}\n")
            lines.append(f"{where:<15}" + "".join(f"{value:>14.3f}" for value in values)
                         + f"{row_total:>10.3f}{100 * row_total / (split_total * 1e3):>7.1f}%")
        totals = [sum(table[(where, name)] for where in UNIT_ORDER) * 1e3 for name in columns]
        file.write("total" + "".join(f"\t{value:.4f}" for value in totals) + f"\t{split_total * 1e3:.4f}\n")
    lines.append(f"{'total':<15}" + "".join(f"{value:>14.3f}" for value in totals) + f"{split_total * 1e3:>10.3f}")
    print("\n".join(lines))
    leaf_head = [cell for cell in clock_head_cells if sinks[cell]]
    for cell in clock_head_cells:
        _, internal, switching, _ = power[cell]
        counted = below_sinks[cell]
        for where, count in counted.items():
            head_share[where] += (internal + switching) * count / sum(counted.values())
    print(f"power_split: clock head {len(clock_head_cells)} cells, {len(leaf_head)} of them leaf cells with "
          f"{sum(power[cell][1] + power[cell][2] for cell in leaf_head) * 1e3:.3f} mW; by sink count it would give "
          + ", ".join(f"{where} {head_share[where] * 1e3:.3f}" for where in UNIT_ORDER if head_share[where]))
    with open(os.path.join(args.out, f"clock_head_{args.label}.tsv"), "w") as file:
        file.write("unit\tclock_head_share_mw\n")
        for where in UNIT_ORDER:
            file.write(f"{where}\t{head_share[where] * 1e3:.4f}\n")
    print(f"power_split: cells {' '.join(f'{name} {sum(counts[(where, name)] for where in UNIT_ORDER)}' for name in CLASSES)}")

    # spares apart from the design
    def milliwatts(members):
        return (sum(sum(power[inst][1:]) for inst in members) * 1e3,
                sum(power[inst][3] for inst in members) * 1e3)

    spare_cells = [inst for inst in power if is_spare(inst)]
    print(f"power_split: {len(spare_gates)} spare clock gates as clock sinks, %.4f mW (leakage %.4f mW); "
          % milliwatts(spare_gates)
          + f"{len(spare_flops)} spare flops, %.4f mW (leakage %.4f mW); " % milliwatts(spare_flops)
          + f"{len(spare_cells)} spare cells in all, %.4f mW (leakage %.4f mW)" % milliwatts(spare_cells))
    print(f"power_split: {args.label} total {split_total * 1e3:.4f} mW, sign-off report {signoff_mw:.4f} mW"
          + (f", expected {expect_mw:.4f} mW, PASS" if expect_mw is not None else ""))

    if args.duty:
        register_groups(args, power, registers, unit, local, sinks, gated, pins, outputs)


def depth(cell, parents):
    count = 0
    while parents[cell] is not None:
        cell = parents[cell]
        count += 1
    return count


def read_duty(path):
    duty = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read duty table {path}: {error}")
    if not lines or lines[0].split("\t")[:3] != ["unit", "group", "width"]:
        fail(f"{path}: not a duty table")
    for line in lines[1:]:
        fields = line.split("\t")
        try:
            duty[(fields[0], fields[1])] = (int(fields[2]), float(fields[7]), float(fields[8]))
        except (IndexError, ValueError):
            fail(f"{path}: unparsed line: {line}")
    return duty


def register_groups(args, power, registers, unit, local, sinks, gated, pins, outputs):
    duty = read_duty(args.duty)

    # leaf clock cells shared out over the clock pins they drive
    leaf_share = {}
    for cell, loads in sinks.items():
        if cell is None:
            continue
        fanout = sum(1 for net in outputs[cell] for _, _, direction in pins[net] if direction != "OUTPUT")
        _, internal, switching, _ = power[cell]
        for sink in loads:
            leaf_share[sink] = (internal + switching) / fanout

    groups = defaultdict(list)
    for inst in registers:
        where = unit[inst]
        for name, pattern in GROUPS.get(where, []):
            if re.match(pattern, local[inst] or ""):
                groups[(where, name)].append(inst)
                break
        else:
            groups[(where, "other")].append(inst)

    rows = []
    for where in UNIT_ORDER:
        for name in [name for name, _ in GROUPS.get(where, [])] + ["other"]:
            members = groups.get((where, name), [])
            if not members:
                if name != "other":
                    fail(f"no registers in {where} {name}")
                continue
            clock_w = sum(power[inst][1] for inst in members)
            leaf_w = sum(leaf_share.get(inst, 0.0) for inst in members)
            data_w = sum(power[inst][1] + power[inst][2] for inst in members)
            is_gated = all(inst in gated for inst in members)
            if name == "other":
                rows.append((where, name, len(members), None, None, None, None, clock_w, leaf_w, data_w,
                             clock_w + leaf_w, None, False))
                continue
            if (where, name) not in duty:
                fail(f"no duty for {where} {name}")
            width, load_duty, valid_duty = duty[(where, name)]
            enable = min(load_duty, valid_duty)
            now = clock_w + leaf_w
            saving = 0.0 if is_gated else now * (1 - enable)
            rows.append((where, name, len(members), width, load_duty, valid_duty, enable, clock_w, leaf_w, data_w,
                         now, saving, is_gated))

    with open(os.path.join(args.out, f"groups_{args.label}.tsv"), "w") as file:
        file.write("unit\tgroup\tregisters\trtl_width\tload_duty\tvalid_duty\tgate_duty\tflop_clock_w\t"
                   "leaf_clock_w\tregister_w\tclock_now_w\tsaving_w\tgated\n")
        for row in rows:
            file.write("\t".join("" if value is None else (f"{value:.6f}" if isinstance(value, float) else str(value))
                                 for value in row) + "\n")
    print(f"power_split: register groups of the {args.label} table, clock power from the registers' internal power "
          f"and their share of the leaf clock cells")
    print(f"{'unit':<10} {'group':<14} {'regs':>5} {'rtl':>5} {'load %':>7} {'valid %':>8} {'flop mW':>8} "
          f"{'leaf mW':>8} {'now mW':>8} {'saving mW':>10}")
    for where, name, count, width, load_duty, valid_duty, enable, clock_w, leaf_w, data_w, now, saving, is_gated \
            in rows:
        if name == "other":
            print(f"{where:<10} {name:<14} {count:>5} {'':>5} {'':>7} {'':>8} {clock_w * 1e3:>8.3f} "
                  f"{leaf_w * 1e3:>8.3f} {now * 1e3:>8.3f} {'':>10}")
            continue
        print(f"{where:<10} {name:<14} {count:>5} {width:>5} {100 * load_duty:>7.2f} {100 * valid_duty:>8.2f} "
              f"{clock_w * 1e3:>8.3f} {leaf_w * 1e3:>8.3f} {now * 1e3:>8.3f} "
              + ("     gated" if is_gated else f"{saving * 1e3:>10.3f}"))
    gateable = sum(row[10] for row in rows if row[1] != "other" and not row[12])
    print(f"power_split: clock power of the registers now {sum(row[10] for row in rows) * 1e3:.3f} mW, "
          f"{gateable * 1e3:.3f} mW of it in groups not yet gated, "
          f"saving if every group is gated at its duty {sum(row[11] or 0.0 for row in rows) * 1e3:.3f} mW")


if __name__ == "__main__":
    main()
