#!/usr/bin/env python3
# Liberty model of the block from its port timing
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

# Arcs of the two modes that differ by less than this are written once, without a condition
SAME_NS = 0.0005

ROLE_TYPES = {"setup": "setup_rising", "hold": "hold_rising",
              "recovery": "recovery_rising", "removal": "removal_rising"}


def read_figures(path):
    figures = {"held": {}, "capacitance": {}, "clock": {}, "check": defaultdict(dict),
               "delay": defaultdict(dict), "slew": defaultdict(dict), "driven": defaultdict(dict)}
    mode = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split("\t")
        kind = fields[0]
        if kind == "mode":
            mode, corner = fields[1], fields[2]
        elif kind == "held":
            figures["held"][fields[1]] = fields[2]
        elif kind == "capacitance":
            figures["capacitance"][fields[1]] = float(fields[2])
        elif kind == "clock":
            figures["clock"][fields[1]] = fields[2]
        elif kind == "check":
            port, clock, role, edge, slew, value = fields[1:7]
            figures["check"][(port, clock, role)][(edge, float(slew))] = float(value)
        elif kind == "driven":
            port, clock, role, edge, slew, value = fields[1:7]
            figures["driven"][(port, clock, role)][edge] = (float(slew), float(value))
        elif kind == "delay":
            port, clock, side, edge, load, value, slew = fields[1:8]
            figures["delay"][(port, clock, side)][(edge, float(load))] = float(value)
            figures["slew"][(port, clock, side)][(edge, float(load))] = float(slew)
        else:
            sys.exit(f"write_model: {path}:{number}: unread line '{line}'")
    if mode is None:
        sys.exit(f"write_model: {path} names no mode")
    shift_to_driven(figures)
    return mode, corner, figures


# Move each constraint table by what the drive cell's point gains or loses against it
# The slews of the tables come from an ideal source at the port, which times the port's own wire
# differently from a driven one.
def shift_to_driven(figures):
    largest = 0.0
    for key, points in figures["check"].items():
        driven = figures["driven"].get(key, {})
        missing = sorted({side for side, _ in points} - set(driven))
        if missing:
            sys.exit(f"write_model: {' '.join(key)} has no point behind the drive cell for the {', '.join(missing)} edge")
        for edge, (slew, value) in driven.items():
            row = sorted((at, points[(side, at)]) for side, at in points if side == edge)
            if len(row) < 2:
                sys.exit(f"write_model: {' '.join(key)} has {len(row)} slew points for the {edge} edge, too few to shift")
            low, high = (row[0], row[1]) if slew <= row[1][0] else (row[-2], row[-1])
            for (first, second) in zip(row, row[1:]):
                if first[0] <= slew <= second[0]:
                    low, high = first, second
            table = low[1] + (high[1] - low[1]) * (slew - low[0]) / (high[0] - low[0])
            offset = value - table
            largest = max(largest, abs(offset))
            for at, _ in row:
                points[(edge, at)] += offset
    figures["largest_offset"] = largest


def condition(held):
    if not held:
        return None
    terms = [(name if value == "1" else f"!{name}") for name, value in sorted(held.items())]
    return " & ".join(terms), " && ".join(f"{name} == 1'b{value}" for name, value in sorted(held.items()))


def table(points, edge, index):
    values = []
    for at in index:
        if (edge, at) not in points:
            return None
        values.append(points[(edge, at)])
    return values


def same(first, second):
    return first.keys() == second.keys() and all(abs(first[key] - second[key]) < SAME_NS for key in first)


def values_text(values):
    return ", ".join(f"{value:.5f}" for value in values)


def library_header(cell_lib):
    text = Path(cell_lib).read_text(errors="replace")[:20000]
    found = {}
    for key in ("nom_process", "nom_temperature", "nom_voltage", "input_threshold_pct_rise",
                "input_threshold_pct_fall", "output_threshold_pct_rise", "output_threshold_pct_fall",
                "slew_lower_threshold_pct_rise", "slew_lower_threshold_pct_fall",
                "slew_upper_threshold_pct_rise", "slew_upper_threshold_pct_fall", "slew_derate_from_library"):
        match = re.search(rf"\b{key}\s*:\s*([-0-9.]+)\s*;", text)
        if not match:
            sys.exit(f"write_model: no {key} in {cell_lib}")
        found[key] = match.group(1)
    return found


def bus_of(port):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", port)
    return (match.group(1), int(match.group(2))) if match else (port, None)


def main():
    parser = argparse.ArgumentParser(description="Write the block's Liberty model from its port timing")
    parser.add_argument("--figures", nargs="+", required=True, help="one file of port timing for each mode")
    parser.add_argument("--cell-lib", required=True)
    parser.add_argument("--library", required=True)
    parser.add_argument("--cell", default="wae")
    parser.add_argument("--ports", required=True, help="the netlist, for the ports' order and direction")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    modes = {}
    corner = None
    for path in args.figures:
        mode, corner, figures = read_figures(path)
        modes[mode] = figures
    names = sorted(modes)
    print(f"write_model: modes {', '.join(names)} at {corner}; the drive cell moves a constraint by up to "
          + ", ".join(f"{1000 * modes[mode]['largest_offset']:.1f} ps in {mode}" for mode in names))

    # Ports and buses of the netlist
    directions = {}
    buses = {}
    module = re.search(rf"^module {args.cell}\b.*?;(.*?)^endmodule", Path(args.ports).read_text(), re.S | re.M)
    if not module:
        sys.exit(f"write_model: no module {args.cell} in {args.ports}")
    for direction, high, low, name in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", module.group(1), re.M):
        if high:
            buses[name] = (int(high), int(low))
            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                directions[f"{name}[{bit}]"] = direction
        else:
            directions[name] = direction
    if not directions:
        sys.exit(f"write_model: no ports of {args.cell} in {args.ports}")

    # Table axes from the first mode
    first = modes[names[0]]
    slews = sorted({at for points in first["check"].values() for _, at in points})
    loads = sorted({at for points in first["delay"].values() for _, at in points})
    clocks = {}
    for figures in modes.values():
        clocks.update(figures["clock"])
    clock_ports = set(clocks.values())

    # Timing groups of every pin, shared by the modes where every arc between a port and a clock
    # is the same in each, else one set for each mode under its condition
    # The timer takes an arc without a condition beside conditional ones between the same pins for
    # the default arc, which case analysis turns off, so a pair's arcs are either all conditional
    # or none.
    pairs = defaultdict(list)
    for kind in ("check", "delay"):
        for key in sorted(set().union(*(modes[mode][kind].keys() for mode in names))):
            pairs[key[:2]].append((kind, key))
    groups = defaultdict(list)
    counts = defaultdict(int)
    for pair, members in sorted(pairs.items()):
        shared = all(all(key in modes[mode][kind] and same(modes[names[0]][kind][key], modes[mode][kind][key])
                         and (kind == "check" or same(modes[names[0]]["slew"][key], modes[mode]["slew"][key]))
                         for mode in names[1:]) and key in modes[names[0]][kind]
                     for kind, key in members)
        for kind, key in members:
            if shared:
                conditions = [(names[0], None)]
            else:
                conditions = [(mode, condition(modes[mode]["held"])) for mode in names if key in modes[mode][kind]]
            for mode, when in conditions:
                groups[key[0]].append((kind, key, mode, when))
                counts["shared" if when is None else mode] += 1

    header = library_header(args.cell_lib)
    out = []
    out.append(f"library ({args.library}) {{")
    out.append('  comment : "Port timing of the routed block from its flat timing, one corner";')
    out.append("  delay_model : table_lookup;")
    out.append('  time_unit : "1ns";')
    out.append('  voltage_unit : "1V";')
    out.append('  current_unit : "1uA";')
    out.append('  leakage_power_unit : "1pW";')
    out.append('  pulling_resistance_unit : "1kohm";')
    out.append("  capacitive_load_unit (1, pf);")
    for key, value in header.items():
        out.append(f"  {key} : {value};")
    out.append(f'  voltage_map (VDD, {header["nom_voltage"]});')
    out.append('  voltage_map (VSS, 0);')
    out.append("  lu_table_template (port_slew) {")
    out.append("    variable_1 : constrained_pin_transition;")
    out.append(f'    index_1 ("{values_text(slews)}");')
    out.append("  }")
    out.append("  lu_table_template (port_load) {")
    out.append("    variable_1 : total_output_net_capacitance;")
    out.append(f'    index_1 ("{values_text(loads)}");')
    out.append("  }")
    for name, (high, low) in sorted(buses.items()):
        out.append(f"  type (bus_{name}) {{")
        out.append("    base_type : array;")
        out.append("    data_type : bit;")
        out.append(f"    bit_width : {abs(high - low) + 1};")
        out.append(f"    bit_from : {high};")
        out.append(f"    bit_to : {low};")
        out.append(f"    downto : {'true' if high >= low else 'false'};")
        out.append("  }")
    out.append(f"  cell ({args.cell}) {{")
    out.append("    interface_timing : true;")
    out.append("    dont_use : true;")
    out.append("    dont_touch : true;")
    out.append('    pg_pin (VDD) { voltage_name : VDD; pg_type : primary_power; }')
    out.append('    pg_pin (VSS) { voltage_name : VSS; pg_type : primary_ground; }')

    def pin_text(port, indent):
        lines = [f'{indent}pin ("{port}") {{', f"{indent}  direction : {directions[port]};"]
        if port in clock_ports:
            lines.append(f"{indent}  clock : true;")
        if directions[port] == "input":
            capacitance = max(modes[mode]["capacitance"].get(port, 0.0) for mode in names)
            lines.append(f"{indent}  capacitance : {capacitance:.6f};")
        lines.append(f'{indent}  related_power_pin : "VDD";')
        lines.append(f'{indent}  related_ground_pin : "VSS";')
        for kind, key, mode, when in groups.get(port, []):
            clock_port = clocks[key[1]]
            figures = modes[mode]
            lines.append(f"{indent}  timing () {{")
            lines.append(f'{indent}    related_pin : "{clock_port}";')
            if kind == "check":
                lines.append(f"{indent}    timing_type : {ROLE_TYPES[key[2]]};")
            else:
                lines.append(f"{indent}    timing_type : rising_edge;")
                lines.append(f"{indent}    timing_sense : non_unate;")
            # The timer keeps two arcs of one kind between the same pins only where their SDF
            # conditions differ, so the early clock-to-output arc carries one
            sdf = [] if when is None else [when[1]]
            if kind == "delay":
                sdf.append(key[2] == "max" and "late" or "early")
            if when is not None:
                lines.append(f'{indent}    when : "{when[0]}";')
            if sdf:
                lines.append(f'{indent}    sdf_cond : "{" ".join(sdf)}";')
            if kind == "check":
                for edge in ("rise", "fall"):
                    values = table(figures["check"][key], edge, slews)
                    if values:
                        lines.append(f"{indent}    {edge}_constraint (port_slew) {{")
                        lines.append(f'{indent}      values ("{values_text(values)}");')
                        lines.append(f"{indent}    }}")
            else:
                for edge in ("rise", "fall"):
                    values = table(figures["delay"][key], edge, loads)
                    slews_out = table(figures["slew"][key], edge, loads)
                    if values:
                        lines.append(f"{indent}    cell_{edge} (port_load) {{")
                        lines.append(f'{indent}      values ("{values_text(values)}");')
                        lines.append(f"{indent}    }}")
                        lines.append(f"{indent}    {edge}_transition (port_load) {{")
                        lines.append(f'{indent}      values ("{values_text(slews_out)}");')
                        lines.append(f"{indent}    }}")
            lines.append(f"{indent}  }}")
        lines.append(f"{indent}}}")
        return lines

    written = set()
    for port in sorted(directions, key=lambda port: (bus_of(port)[0], bus_of(port)[1] or 0)):
        name, bit = bus_of(port)
        if bit is None:
            out += pin_text(port, "    ")
        elif name not in written:
            written.add(name)
            high, low = buses[name]
            out.append(f"    bus ({name}) {{")
            out.append(f"      bus_type : bus_{name};")
            out.append(f"      direction : {directions[port]};")
            for index in range(min(high, low), max(high, low) + 1):
                out += pin_text(f"{name}[{index}]", "      ")
            out.append("    }")
    out.append("  }")
    out.append("}")
    Path(args.out).write_text("\n".join(out) + "\n")
    unused = set(groups) - set(directions)
    if unused:
        sys.exit(f"write_model: timing of ports not in the netlist: {sorted(unused)}")
    print(f"write_model: wrote {args.out}: {len(directions)} pins, "
          + ", ".join(f"{count} {label} arcs" for label, count in sorted(counts.items())))
    return 0


if __name__ == "__main__":
    sys.exit(main())
