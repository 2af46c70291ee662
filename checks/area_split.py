#!/usr/bin/env python3
# Standard-cell area split by unit and class

import argparse
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from power_split import GROUPS, is_clock_gate, is_register, is_sram, unit_by_name  # noqa: E402

SCAN_CELL = "sg13g2_sdfrbpq_1"
RESET = "reset"
SHARED = "shared"
UNATTRIBUTED = "unattributed"
UNIT_ORDER = ["transform", "tiles", "walker", "lane 0", "lane 1", "lane 2", "crossbar",
              "bank 0", "bank 1", "bank 2", "bank 3", "readout", "control", "ring",
              RESET, SHARED, UNATTRIBUTED]
CLASSES = ["scan flops", "clock gates", "multiplexers", "ties", "other combinational"]
HIER_CLASSES = ["multipliers", "lane adders", "reciprocal tables", "clock gates", "scan flops", "rest"]
KIT_LEF = "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"
KIT_LIB = "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
SRAM_LEFS = ["ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef",
             "ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef"]


def fail(message):
    print(f"area_split: FAIL {message}")
    sys.exit(1)


def open_input(path, what):
    if not path or not os.path.isfile(path):
        fail(f"missing {what} {path}")
    return open(path)


def is_mux(master):
    return re.match(r"sg13g2_mux\d", master) is not None


def is_tie(master):
    return master.startswith("sg13g2_tie")


def read_lef(paths):
    areas = {}
    directions = {}
    for path in paths:
        master = pin = None
        with open_input(path, "LEF") as file:
            for line in file:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master, pin = words[1], None
                    directions[master] = {}
                elif words[0] == "SIZE" and master and pin is None:
                    areas[master] = float(words[1]) * float(words[3])
                elif words[0] == "PIN" and master:
                    pin = re.sub(r"\[\d+\]$", "", words[1])
                elif words[0] == "DIRECTION" and pin:
                    directions[master][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    if SCAN_CELL not in areas:
        fail(f"no {SCAN_CELL} in {paths}")
    return areas, directions


def read_liberty_areas(path):
    areas = {}
    cell = None
    with open_input(path, "Liberty") as file:
        for line in file:
            match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
            match = re.match(r"\s*area\s*:\s*([\d.]+)", line)
            if match and cell and cell not in areas:
                areas[cell] = float(match.group(1))
    return areas


# Verilog netlists as synthesis writes them: declarations, cell instances and one connection a line
NAME = r"(?:\\\S+|[A-Za-z_][\w$]*)"
DECLARATION = re.compile(rf"^\s*(input|output|wire|inout)\s+(?:\[(\d+):(\d+)\]\s*)?({NAME})\s*;\s*$")
INSTANCE = re.compile(rf"^\s*({NAME})\s+({NAME})\s*\(\s*$")
CONNECTION = re.compile(rf"^\s*\.({NAME})\s*\((.*)\)\s*,?\s*$")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bhd][0-9a-fA-FxXzZ]+|[{},]")


def plain(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    modules = {}
    module = None
    header = None
    instance = None
    with open_input(path, "netlist") as file:
        for number, line in enumerate(file, 1):
            text = line.strip()
            if header is not None:
                header += " " + text
                if text.endswith(");"):
                    header = None
                continue
            if not text or (text.startswith("/*") and text.endswith("*/")) or text.startswith("//"):
                continue
            if instance is not None:
                if text == ");":
                    instance = None
                    continue
                match = CONNECTION.match(line)
                if not match:
                    fail(f"{path}:{number}: unparsed line: {text}")
                pin = plain(match.group(1).strip())
                nets = []
                for token in TOKEN.findall(match.group(2)):
                    if token in "{},":
                        continue
                    if "'" in token:
                        nets.append(None)
                        continue
                    name = plain(token)
                    if name in module["buses"]:
                        high, low = module["buses"][name]
                        step = -1 if high >= low else 1
                        nets.extend(f"{name}[{bit}]" for bit in range(high, low + step, step))
                    else:
                        nets.append(name)
                leftover = TOKEN.sub("", match.group(2)).strip()
                if leftover:
                    fail(f"{path}:{number}: unparsed connection: {text}")
                instance[2].append((pin, nets))
                continue
            if text.startswith("module "):
                match = re.match(rf"module\s+({NAME})\s*\(", text)
                if not match:
                    fail(f"{path}:{number}: unparsed line: {text}")
                module = {"instances": [], "inputs": set(), "outputs": set(), "buses": {}}
                modules[plain(match.group(1))] = module
                if not text.endswith(");"):
                    header = text
                continue
            if module is None:
                fail(f"{path}:{number}: unparsed line outside a module: {text}")
            if text == "endmodule":
                module = None
                continue
            match = DECLARATION.match(line)
            if match:
                kind, high, low, name = match.groups()
                name = plain(name)
                bits = [name]
                if high is not None:
                    module["buses"][name] = (int(high), int(low))
                    step = -1 if int(high) >= int(low) else 1
                    bits = [f"{name}[{bit}]" for bit in range(int(high), int(low) + step, step)]
                if kind == "input":
                    module["inputs"].update(bits)
                elif kind == "output":
                    module["outputs"].update(bits)
                continue
            match = INSTANCE.match(line)
            if match:
                instance = (plain(match.group(1)), plain(match.group(2)), [])
                module["instances"].append(instance)
                continue
            fail(f"{path}:{number}: unparsed line: {text}")
    if module is not None or instance is not None:
        fail(f"{path}: ends inside a module, the netlist is cut short")
    if not modules:
        fail(f"{path}: no module")
    return modules


def floorplan_area(master, areas):
    return areas[SCAN_CELL] if is_register(master) else areas[master]


# Flat netlist: each cell to a unit, by name, then by the units its outputs reach, then by those that drive it
def attribute(top, areas, directions):
    masters = {}
    outputs = defaultdict(list)
    loads = defaultdict(list)
    drivers = defaultdict(list)
    inputs = defaultdict(list)
    for master, name, connections in top["instances"]:
        if master not in areas:
            fail(f"cell {name} is of {master}, which no LEF holds")
        if name in masters:
            fail(f"instance {name} twice")
        masters[name] = master
        for pin, nets in connections:
            direction = directions[master].get(pin)
            if direction is None:
                fail(f"{name} ({master}) has no pin {pin}")
            for net in nets:
                if net is None:
                    continue
                if direction == "OUTPUT":
                    outputs[name].append(net)
                    drivers[net].append(name)
                else:
                    inputs[name].append(net)
                    loads[net].append((name, pin))
    for net, found in drivers.items():
        if len(found) > 1:
            fail(f"net {net} has {len(found)} drivers")

    unit = {}
    for name in masters:
        where, _ = unit_by_name(name)
        if where:
            unit[name] = where
    registers = [name for name, master in masters.items() if is_register(master)]
    unnamed_registers = [name for name in registers if name not in unit]
    if unnamed_registers:
        fail(f"{len(unnamed_registers)} registers have no unit in their name, first {unnamed_registers[:3]}")
    named = set(unit)

    def load_unit(other, pin):
        if is_register(masters[other]):
            return unit[other] if pin == "D" else RESET
        if other in named:
            return unit[other]
        return None

    forward = {}
    backward = {}

    def forward_units(start):
        stack = [(start, False)]
        while stack:
            inst, expanded = stack.pop()
            if inst in forward:
                continue
            reached = [(other, pin) for net in outputs[inst] for other, pin in loads[net]]
            pending = [other for other, pin in reached if other not in named and other not in forward]
            if pending and not expanded:
                stack.append((inst, True))
                stack.extend((other, False) for other in pending)
                continue
            found = set()
            for other, pin in reached:
                terminal = load_unit(other, pin)
                found |= {terminal} if terminal is not None else forward.get(other, set())
            if any(net in top["outputs"] for net in outputs[inst]):
                found.add("port")
            forward[inst] = found
        return forward[start]

    def backward_units(start):
        stack = [(start, False)]
        while stack:
            inst, expanded = stack.pop()
            if inst in backward:
                continue
            behind = [other for net in inputs[inst] for other in drivers.get(net, [])]
            pending = [other for other in behind if other not in named and other not in backward]
            if pending and not expanded:
                stack.append((inst, True))
                stack.extend((other, False) for other in pending)
                continue
            found = set()
            for other in behind:
                found |= {unit[other]} if other in named else backward.get(other, set())
            backward[inst] = found
        return backward[start]

    how = defaultdict(int)
    how["registers by name"] = len(registers)
    how["other cells by name"] = len(named) - len(registers)
    shared_pairs = defaultdict(float)
    for name in masters:
        if name in named:
            continue
        found = forward_units(name)
        real = found - {"port", RESET}
        if len(real) == 1:
            unit[name] = next(iter(real))
            how["by fanout"] += 1
            continue
        behind = backward_units(name)
        if len(behind) == 1:
            unit[name] = next(iter(behind))
            how["by fanin"] += 1
        elif not real and RESET in found:
            unit[name] = RESET
            how["reset pins only"] += 1
        elif real:
            unit[name] = SHARED
            how["shared"] += 1
            shared_pairs[" + ".join(sorted(real)) if len(real) <= 3 else f"{len(real)} units"] += \
                floorplan_area(masters[name], areas)
        else:
            unit[name] = UNATTRIBUTED
            how["unattributed"] += 1
    return masters, unit, how, shared_pairs, drivers


def class_of(master):
    if is_register(master):
        return "scan flops"
    if is_clock_gate(master):
        return "clock gates"
    if is_mux(master):
        return "multiplexers"
    if is_tie(master):
        return "ties"
    return "other combinational"


def print_table(title, rows, columns, total_label="total"):
    width = max(len(row) for row in rows) + 2
    print(title)
    print(f"{'':<{width}}" + "".join(f"{name:>20}" for name in columns) + f"{'total':>13}")
    totals = [0.0] * len(columns)
    for row, values in rows.items():
        print(f"{row:<{width}}" + "".join(f"{value:>20,.1f}" for value in values) + f"{sum(values):>13,.1f}")
        totals = [a + b for a, b in zip(totals, values)]
    print(f"{total_label:<{width}}" + "".join(f"{value:>20,.1f}" for value in totals) + f"{sum(totals):>13,.1f}")


def split_flat(args, areas, directions, out):
    modules = read_netlist(args.netlist)
    tops = [name for name in modules if modules[name]["instances"]]
    if len(modules) != 1:
        fail(f"{args.netlist}: {len(modules)} modules, a flat netlist has one")
    top = modules[tops[0]]
    print(f"area_split: {len(top['instances'])} instances in {args.netlist}")
    masters, unit, how, shared_pairs, drivers = attribute(top, areas, directions)

    # count as the floorplan does, every flop as its scan twin
    cells = {name: master for name, master in masters.items() if not is_sram(master)}
    flops = sum(1 for master in cells.values() if is_register(master))
    count = sum(floorplan_area(master, areas) for master in cells.values())
    macros = sum(areas[master] for master in masters.values() if is_sram(master))
    print(f"area_split: {flops} flops, standard cells {count:,.1f} um2 with flops as {SCAN_CELL} "
          f"({areas[SCAN_CELL]:.3f} um2), macros {macros:,.1f} um2")
    print("area_split: cells by " + ", ".join(f"{key} {value}" for key, value in how.items()))

    table = defaultdict(float)
    counts = defaultdict(int)
    for name, master in cells.items():
        table[(unit[name], class_of(master))] += floorplan_area(master, areas)
        counts[(unit[name], class_of(master))] += 1
    rows = {where: [table[(where, name)] for name in CLASSES] for where in UNIT_ORDER}
    split_total = sum(table.values())
    print_table("area_split: um2 by unit and class, floorplan count", rows, CLASSES)
    print("area_split: shared cells by the units they reach: " +
          ", ".join(f"{key} {value:,.1f}" for key, value in sorted(shared_pairs.items(), key=lambda item: -item[1])[:8]))
    with open(os.path.join(out, "unit_class.tsv"), "w") as file:
        file.write("unit\t" + "\t".join(f"{name}_um2" for name in CLASSES) + "\ttotal_um2\tcells\n")
        for where in UNIT_ORDER:
            values = rows[where]
            cell_count = sum(counts[(where, name)] for name in CLASSES)
            file.write(where + "".join(f"\t{value:.2f}" for value in values) + f"\t{sum(values):.2f}\t{cell_count}\n")
    with open(os.path.join(out, "attribution.tsv"), "w") as file:
        file.write("instance\tcell\tclass\tunit\tarea_um2\n")
        for name, master in sorted(cells.items()):
            file.write(f"{name}\t{master}\t{class_of(master)}\t{unit[name]}\t{floorplan_area(master, areas):.4f}\n")

    # the split must hold the floorplan's count
    if abs(split_total - count) > 1e-3:
        fail(f"unit table adds up to {split_total:.3f} um2, the netlist to {count:.3f} um2")
    expected = args.expect_um2
    if args.floorplan_report:
        with open_input(args.floorplan_report, "floorplan report") as file:
            found = [line.split()[1] for line in file if line.startswith("cell_area_um2")]
        if len(found) != 1:
            fail(f"{args.floorplan_report}: no cell_area_um2 line")
        expected = float(found[0])
    if expected is not None:
        if abs(count - expected) > 0.05 + 1e-9:
            fail(f"floorplan count {count:.1f} um2, expected {expected:.1f} um2")
        print(f"area_split: unit table {split_total:,.1f} um2 against the floorplan's {expected:,.1f} um2, PASS")

    # registers behind a clock gate
    gated = set()
    for master, name, connections in top["instances"]:
        if is_register(master):
            clock_nets = [net for pin, nets in connections if pin == "CLK" for net in nets]
            if any(is_clock_gate(masters.get(driver, "")) for net in clock_nets for driver in drivers.get(net, [])):
                gated.add(name)
    return masters, unit, gated, count


# Hierarchical run: area of each module instance with what it holds, in the floorplan's terms
def split_hierarchy(args, areas, out):
    path = os.path.join(args.hierarchy, "wae.v")
    log = os.path.join(args.hierarchy, "synth.log")
    modules = read_netlist(path)
    liberty = read_liberty_areas(args.liberty)
    logged = {}
    with open_input(log, "hierarchical synthesis log") as file:
        for line in file:
            match = re.match(r"synthesis: module (\S+)\s+(\d+) places\s+(\d+) cells\s+([\d.]+) um2", line)
            if match:
                logged[match.group(1)] = (int(match.group(3)), float(match.group(4)))
    if "total" not in logged:
        fail(f"{log}: no module table")

    def family(name):
        return re.sub(r"(__[0-9a-f]{8})?(\$[\w$]*)?$", "", name)

    # check the parse against the log's own table: Liberty areas, each module without the modules it holds
    own = {}
    for name, module in modules.items():
        cells = 0
        area = 0.0
        for master, _, _ in module["instances"]:
            if master in modules:
                continue
            if master not in liberty and not (is_sram(master) and master in areas):
                fail(f"{path}: {master} is in no Liberty")
            cells += 1
            area += liberty.get(master, areas.get(master, 0.0))
        own[name] = (cells, area)
    tops = set(modules) - {master for module in modules.values() for master, _, _ in module["instances"]}
    if len(tops) != 1:
        fail(f"{path}: {len(tops)} top modules")
    top = next(iter(tops))
    places = defaultdict(int)

    def count_places(name):
        places[name] += 1
        for master, _, _ in modules[name]["instances"]:
            if master in modules:
                count_places(master)
    count_places(top)
    families = defaultdict(lambda: [0, 0.0])
    for name, count in places.items():
        families[family(name)][0] += own[name][0] * count
        families[family(name)][1] += own[name][1] * count
    for name, (cell_count, area) in logged.items():
        found = families.get(name, [0, 0.0]) if name != "total" else \
            [sum(value[0] for value in families.values()), sum(value[1] for value in families.values())]
        if found[0] != cell_count or abs(found[1] - area) > 0.15:
            fail(f"{path}: module {name} has {found[0]} cells and {found[1]:.1f} um2, the log says "
                 f"{cell_count} and {area:.1f}")
    print(f"area_split: hierarchical run {path}: {len(modules)} modules in {sum(places.values())} places, "
          f"{logged['total'][0]} cells and {logged['total'][1]:,.1f} um2 by Liberty, as its log says")

    # walk the instance tree, in floorplan terms
    table = defaultdict(float)
    unit_total = defaultdict(float)
    instances = []

    def walk(name, path_name, where, kind):
        area = 0.0
        for master, inst, _ in modules[name]["instances"]:
            inner = f"{path_name}.{inst}" if path_name else inst
            inner_unit = where
            if where is None:
                inner_unit, _ = unit_by_name(inner + ".")
            if master in modules:
                inner_family = family(master)
                inner_kind = kind
                if kind is None:
                    inner_kind = {"wae_lane_multiplier": "multipliers", "wae_lane_adder": "lane adders",
                                  "wae_recip_table": "reciprocal tables",
                                  "wae_clock_gate": "clock gates"}.get(inner_family)
                sub_area = walk(master, inner, inner_unit, inner_kind)
                if inner_kind and not kind:
                    instances.append((inner, inner_family, inner_unit, sub_area))
                area += sub_area
                continue
            if is_sram(master):
                continue
            cell_area = floorplan_area(master, areas)
            cell_class = kind or ("scan flops" if is_register(master) else "rest")
            table[(inner_unit or "top", cell_class)] += cell_area
            unit_total[inner_unit or "top"] += cell_area
            area += cell_area
        return area

    hier_total = walk(top, "", None, None)
    rows = {}
    for where in UNIT_ORDER[:-3] + ["top"]:
        rows[where] = [table[(where, name)] for name in HIER_CLASSES]
    print_table(f"area_split: hierarchical run, um2 of standard cells in floorplan terms (LEF areas, flops as "
                f"{SCAN_CELL})", rows, HIER_CLASSES)
    with open(os.path.join(out, "hierarchy.tsv"), "w") as file:
        file.write("unit\t" + "\t".join(f"{name}_um2" for name in HIER_CLASSES) + "\ttotal_um2\n")
        for where, values in rows.items():
            file.write(where + "".join(f"\t{value:.2f}" for value in values) + f"\t{sum(values):.2f}\n")
    with open(os.path.join(out, "hierarchy_instances.tsv"), "w") as file:
        file.write("instance\tmodule\tunit\tarea_um2\n")
        for inst, module, where, area in instances:
            file.write(f"{inst}\t{module}\t{where}\t{area:.2f}\n")
    print(f"area_split: hierarchical run {hier_total:,.1f} um2 of standard cells in floorplan terms")
    return rows, hier_total


def read_cells(path):
    cells = {}
    ended = False
    with open_input(path, "cell list") as file:
        header = file.readline().rstrip("\n").split("\t")
        if header != ["instance", "master", "kind", "area_um2", "output_net", "net_type", "input_net"]:
            fail(f"{path}: not a cell list ({header})")
        for number, line in enumerate(file, 2):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "END" and len(fields) == 2:
                if int(fields[1]) != len(cells):
                    fail(f"{path}: {len(cells)} instances, the list says {fields[1]}")
                ended = True
                continue
            if len(fields) != 7 or ended:
                fail(f"{path}:{number}: unparsed line: {line.strip()}")
            try:
                area = float(fields[3])
            except ValueError:
                fail(f"{path}:{number}: unparsed area: {line.strip()}")
            cells[fields[0].replace("\\", "")] = (fields[1], fields[2], area, fields[4], fields[5], fields[6])
    if not ended:
        fail(f"{path}: no END line, the list is cut short")
    return cells


def placed_area(cells):
    return sum(area for master, kind, area, *_ in cells.values() if kind not in ("CORE_SPACER", "BLOCK"))


ADDED_KINDS = [
    ("clock tree, built by the tree builder", lambda name, cell: name.startswith(("clkbuf_", "clkload"))),
    ("clock trunk, heads, SRAM branches and delays", lambda name, cell: re.match(r"clk_(trunk|root|logic|sram)", name)),
    ("port buffers", lambda name, cell: name.endswith("_port_buffer")),
    ("tie cells", lambda name, cell: cell[0].startswith("sg13g2_tie")),
    ("hold buffers", lambda name, cell: name.startswith("hold")),
    ("antenna diodes", lambda name, cell: cell[1] == "CORE_ANTENNACELL"),
    ("scan enable tree", None),
    ("timing buffers (rebuffer)", lambda name, cell: name.startswith(("rebuffer", "split", "clone"))),
    ("restructured logic (remap)", lambda name, cell: name.startswith("remap")),
    ("slew, capacitance and fanout buffers", lambda name, cell: re.match(r"(load_slew|fanout|max_cap|max_length|wire)\d", name)),
    ("other added cells", lambda name, cell: True),
]


def added_cells(args, floorplan_count, out):
    stages = []
    for item in args.cells:
        if "=" not in item:
            fail(f"--cells takes STAGE=LIST, not {item}")
        stage, path = item.split("=", 1)
        stages.append((stage, read_cells(path)))
    if len(stages) < 2:
        fail("--cells needs the floorplan's list and at least one later one")
    first_name, first = stages[0]
    first_area = placed_area(first)
    if abs(first_area - floorplan_count) > 0.05:
        fail(f"{first_name} holds {first_area:.1f} um2 of cells, the floorplan count is {floorplan_count:.1f} um2")

    # net change of each stage: cells added, cells removed, cells given another size
    print(f"area_split: cells after the floorplan, um2 without fill, from {first_name} ({first_area:,.1f} um2)")
    print(f"{'stage':<10}{'cells':>9}{'area':>14}{'added':>9}{'um2':>12}{'removed':>9}{'um2':>12}"
          f"{'resized':>9}{'um2':>11}{'change':>12}")
    rows = []
    previous = first
    for stage, cells in stages[1:]:
        added = [name for name in cells if name not in previous and cells[name][1] not in ("CORE_SPACER",)]
        removed = [name for name in previous if name not in cells and previous[name][1] not in ("CORE_SPACER",)]
        resized = [name for name in cells if name in previous and cells[name][0] != previous[name][0]
                   and cells[name][1] != "CORE_SPACER"]
        added_area = sum(cells[name][2] for name in added)
        removed_area = sum(previous[name][2] for name in removed)
        resized_area = sum(cells[name][2] - previous[name][2] for name in resized)
        change = placed_area(cells) - placed_area(previous)
        if abs(added_area - removed_area + resized_area - change) > 1e-3:
            fail(f"{stage}: added, removed and resized cells give {added_area - removed_area + resized_area:.3f} um2, "
                 f"the layout {change:.3f} um2")
        count = sum(1 for cell in cells.values() if cell[1] not in ("CORE_SPACER", "BLOCK"))
        rows.append((stage, count, placed_area(cells), len(added), added_area, len(removed), removed_area,
                     len(resized), resized_area, change))
        print(f"{stage:<10}{count:>9}{placed_area(cells):>14,.1f}{len(added):>9}{added_area:>12,.1f}"
              f"{len(removed):>9}{removed_area:>12,.1f}{len(resized):>9}{resized_area:>11,.1f}{change:>12,.1f}")
        previous = cells
    last_name, last = stages[-1]
    total = placed_area(last) - first_area
    print(f"area_split: {last_name} holds {placed_area(last):,.1f} um2, {total:,.1f} um2 more than the floorplan count")

    # every cell of the last layout that the floorplan did not hold, by kind
    scan_tree = set()
    frontier = {"scan_en", "scan_en_port"}
    by_input = defaultdict(list)
    for name, cell in last.items():
        by_input[cell[5]].append(name)
    while frontier:
        net = frontier.pop()
        for name in by_input.get(net, []):
            master = last[name][0]
            if name not in first and re.match(r"sg13g2_(buf|inv)_", master) and name not in scan_tree \
                    and not name.endswith("_port_buffer"):
                scan_tree.add(name)
                frontier.add(last[name][3])
    first_stage = {}
    for stage, cells in stages[1:]:
        for name in cells:
            first_stage.setdefault(name, stage)
    kinds = defaultdict(lambda: [0, 0.0, defaultdict(int), defaultdict(int)])
    for name, cell in last.items():
        if name in first or cell[1] in ("CORE_SPACER", "BLOCK"):
            continue
        for kind, test in ADDED_KINDS:
            if (test is None and name in scan_tree) or (test is not None and name not in scan_tree and test(name, cell)):
                break
        entry = kinds[kind]
        entry[0] += 1
        entry[1] += cell[2]
        entry[2][first_stage[name]] += 1
        entry[3][cell[0].replace("sg13g2_", "")] += 1
    resized = [name for name in last if name in first and last[name][0] != first[name][0]]
    removed = [name for name in first if name not in last]
    resize_area = sum(last[name][2] - first[name][2] for name in resized)
    removed_area = sum(first[name][2] for name in removed)
    grown = sum(last[name][2] - first[name][2] for name in resized if last[name][2] > first[name][2])
    census = sum(entry[1] for entry in kinds.values()) + resize_area - removed_area
    print(f"area_split: cells of {last_name} that the floorplan did not hold, by kind")
    with open(os.path.join(out, "added.tsv"), "w") as file:
        file.write("kind\tcells\tarea_um2\tstages\tmasters\n")
        for kind, _ in ADDED_KINDS:
            if kind not in kinds:
                continue
            count, area, where, masters = kinds[kind]
            stage_text = ", ".join(f"{stage} {number}" for stage, number in where.items())
            master_text = ", ".join(f"{master} {number}" for master, number in
                                    sorted(masters.items(), key=lambda item: -item[1])[:4])
            print(f"  {kind:<46}{count:>7}{area:>12,.1f}  ({stage_text}; {master_text})")
            file.write(f"{kind}\t{count}\t{area:.2f}\t{stage_text}\t{master_text}\n")
        print(f"  {'netlist cells given another size':<46}{len(resized):>7}{resize_area:>12,.1f}  "
              f"({grown:,.1f} up, {resize_area - grown:,.1f} down)")
        print(f"  {'netlist cells removed':<46}{len(removed):>7}{-removed_area:>12,.1f}")
        file.write(f"netlist cells given another size\t{len(resized)}\t{resize_area:.2f}\t\t\n")
        file.write(f"netlist cells removed\t{len(removed)}\t{-removed_area:.2f}\t\t\n")
    print(f"  {'total':<46}{'':>7}{census:>12,.1f}")
    if abs(census - total) > 1e-3:
        fail(f"the kinds add up to {census:.3f} um2, the layouts differ by {total:.3f} um2")
    return total


def register_groups(args, masters, unit, gated, out):
    slack = {}
    views = []
    for item in args.slack:
        view, path = item.split("=", 1) if "=" in item else ("slack", item)
        views.append(view)
        table = {}
        ended = False
        with open_input(path, "slack table") as file:
            if file.readline().rstrip("\n").split("\t") != ["instance", "master", "slack_ns"]:
                fail(f"{path}: not a slack table")
            for number, line in enumerate(file, 2):
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "END" and len(fields) == 2:
                    if int(fields[1]) != len(table):
                        fail(f"{path}: {len(table)} flops, the table says {fields[1]}")
                    ended = True
                    continue
                if len(fields) != 3 or ended:
                    fail(f"{path}:{number}: unparsed line: {line.strip()}")
                try:
                    table[fields[0].replace("\\", "")] = None if fields[2] == "none" else float(fields[2])
                except ValueError:
                    fail(f"{path}:{number}: unparsed slack: {line.strip()}")
        if not ended:
            fail(f"{path}: no END line, the table is cut short")
        flops = {name for name, master in masters.items() if is_register(master)}
        if set(table) != flops:
            fail(f"{path}: {len(set(table) - flops)} flops not in the netlist, "
                 f"{len(flops - set(table))} of the netlist missing")
        slack[view] = table

    widths = rtl_widths(args.rtl)
    groups = defaultdict(list)
    for name, master in masters.items():
        if not is_register(master):
            continue
        _, rest = unit_by_name(name)
        base = re.sub(r"\$.*$", "", rest)
        register = re.sub(r"\[\d+\]$", "", base)
        register = re.sub(r"\[\d+\]", "[*]", register)
        groups[(unit[name], register)].append(name)

    rows = []
    for (where, register), members in groups.items():
        leaf = register.split(".")[-1].replace("[*]", "")
        elements = register.count("[*]")
        width = widths.get((unit_module(where), leaf))
        entries = len({re.sub(r"\[\d+\]$", "", re.sub(r"\$.*$", "", name)) for name in members})
        enabled = sum(1 for name in members if "$_DFFE_" in name and name not in gated)
        worst = {}
        for view in views:
            values = [slack[view][name] for name in members if slack[view][name] is not None]
            worst[view] = min(values) if values else None
        group_name = next((name for name, pattern in GROUPS.get(where, [])
                           if re.match(pattern, re.sub(r"\$.*$", "", unit_by_name(members[0])[1]))), "")
        rows.append((where, register, width, entries if elements else 1, len(members),
                     sum(1 for name in members if name in gated), enabled, worst, group_name))
    rows.sort(key=lambda row: (UNIT_ORDER.index(row[0]), -row[4], row[1]))
    with open(os.path.join(out, "registers.tsv"), "w") as file:
        file.write("unit\tregister\trtl_width\telements\tflops\tgated\tungated_enables\tarea_um2\t"
                   + "\t".join(f"slack_{view}_ns" for view in views) + "\tpower_group\n")
        for where, register, width, elements, flops, gated_count, enabled, worst, group_name in rows:
            area = flops * 63.504
            file.write(f"{where}\t{register}\t{'' if width is None else width}\t{elements}\t{flops}\t{gated_count}\t"
                       f"{enabled}\t{area:.1f}\t"
                       + "\t".join("none" if worst[view] is None else f"{worst[view]:.3f}" for view in views)
                       + f"\t{group_name}\n")
    print(f"area_split: {len(rows)} register groups in {sum(row[4] for row in rows)} flops, "
          f"table in {os.path.join(out, 'registers.tsv')}")
    print(f"{'unit':<10}{'register':<26}{'width':>6}{'elems':>6}{'flops':>6}{'um2':>9}"
          + "".join(f"{view[:14]:>15}" for view in views))
    for where, register, width, elements, flops, gated_count, enabled, worst, group_name in \
            sorted(rows, key=lambda row: -row[4])[:args.top]:
        print(f"{where:<10}{register[:25]:<26}{'' if width is None else width:>6}{elements:>6}{flops:>6}"
              f"{flops * 63.504:>9,.1f}"
              + "".join(f"{'none' if worst[view] is None else format(worst[view], '.3f'):>15}" for view in views))


MODULES = {"transform": "wae_xform", "tiles": "wae_tile", "walker": "wae_walk", "crossbar": "wae_xbar",
           "readout": "wae_readout", "control": "wae_ctrl", "ring": "wae_ring"}


def unit_module(where):
    if where.startswith("lane"):
        return "wae_lane"
    if where.startswith("bank"):
        return "wae_bank"
    return MODULES.get(where)


def rtl_widths(folder):
    widths = {}
    if not folder or not os.path.isdir(folder):
        fail(f"missing RTL folder {folder}")
    declaration = re.compile(r"^\s*(?:output\s+)?reg\s+(?:signed\s+)?(?:\[(\d+):(\d+)\]\s*)?([\w\s,]+?)\s*(\[[^\]]*\])?\s*;")
    for entry in sorted(os.listdir(folder)):
        if not entry.endswith(".v"):
            continue
        module = entry[:-2]
        with open(os.path.join(folder, entry)) as file:
            for line in file:
                match = declaration.match(line)
                if not match:
                    continue
                high, low, names, _ = match.groups()
                width = abs(int(high) - int(low)) + 1 if high is not None else 1
                for name in names.split(","):
                    widths[(module, name.strip())] = width
    return widths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="flat netlist after synthesis, as the floorplan reads it")
    parser.add_argument("--out", required=True, help="folder for the tables")
    parser.add_argument("--floorplan-report", help="floorplan report whose cell_area_um2 the split must match")
    parser.add_argument("--expect-um2", type=float, help="count to match, instead of a floorplan report")
    parser.add_argument("--lef", nargs="+", help="cell and macro LEFs, by default the kit's")
    parser.add_argument("--liberty", help="slow Liberty, for the hierarchical run's own table")
    parser.add_argument("--hierarchy", help="folder of a synthesis that kept the hierarchy")
    parser.add_argument("--cells", nargs="+", default=[], help="STAGE=LIST cell lists, the floorplan's first")
    parser.add_argument("--slack", nargs="+", default=[], help="VIEW=TABLE register slack tables")
    parser.add_argument("--rtl", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl"))
    parser.add_argument("--top", type=int, default=25, help="register groups to print")
    args = parser.parse_args()

    kit = os.environ.get("PDK_ROOT")
    if not kit and (not args.lef or (args.hierarchy and not args.liberty)):
        fail("PDK_ROOT is not set")
    lefs = args.lef or [os.path.join(kit, KIT_LEF)] + [os.path.join(kit, lef) for lef in SRAM_LEFS]
    args.liberty = args.liberty or (os.path.join(kit, KIT_LIB) if kit else None)
    os.makedirs(args.out, exist_ok=True)
    areas, directions = read_lef(lefs)

    masters, unit, gated, count = split_flat(args, areas, directions, args.out)
    if args.hierarchy:
        split_hierarchy(args, areas, args.out)
    if args.cells:
        added_cells(args, count, args.out)
    if args.slack:
        register_groups(args, masters, unit, gated, args.out)
    print("area_split: done")


if __name__ == "__main__":
    main()
