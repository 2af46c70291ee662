# Hand-off views read-back
import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

CORNERS = {
    "slow": ("slow_1p08V_125C", "slow_1p08V_125C"),
    "typ": ("typ_1p20V_25C", "typ_1p20V_25C"),
    "fast": ("fast_1p32V_m40C", "fast_1p32V_m40C"),
}
HERE = Path(__file__).resolve().parent
FORBIDDEN_IN_VIEWS_SDC = ("set_driving_cell", "set_load", "set_input_delay", "set_output_delay",
                          "set_input_transition", "set_case_analysis", "set_max_delay", "set_false_path")

failures = []


def fail(item, message):
    failures.append(item)
    print(f"FAIL {item}: {message}", flush=True)


def run(command, log, env=None):
    with open(log, "w") as out:
        status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT,
                                env={**os.environ, **(env or {})}).returncode
    if status != 0:
        print(Path(log).read_text()[-2000:])
        raise SystemExit(f"views-check: {' '.join(command)} exited {status}, log in {log}")


def commands(path):
    return [line.strip() for line in Path(path).read_text().splitlines()
            if line.strip() and not line.strip().startswith("#")]


# Views SDC: a part of the functional SDC, without port drivers, loads or budgets
def check_views_sdc(views_sdc, func_sdc):
    func_lines = set(commands(func_sdc))
    count = 0
    for line in commands(views_sdc):
        word = line.split()[0]
        if word in FORBIDDEN_IN_VIEWS_SDC:
            fail("sdc/" + word, f"{views_sdc} sets {word}, which belongs in the mode SDCs")
        elif word not in ("if", "}", "set") and line not in func_lines:
            fail("sdc/" + word, f"'{line}' of {views_sdc} is not in {func_sdc}")
        count += 1
    for line in func_lines:
        if line.split()[0] in ("create_clock", "set_clock_uncertainty", "set_timing_derate") \
                and line not in commands(views_sdc):
            fail("sdc/" + line.split()[0], f"'{line}' of {func_sdc} is missing from {views_sdc}")
    print(f"views-check: {views_sdc} read, {count} lines")


# Routed DEF: units, die, pins and the layers that carry shapes
ORIENT = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def read_def(path):
    units = None
    die = None
    pins = {}
    layers = set()
    section = None
    statement = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                elif words[0] in ("PINS", "NETS", "SPECIALNETS", "COMPONENTS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "COMPONENTS":
                if words[0] == "-":
                    layers.add("Metal1")
            elif section in ("NETS", "SPECIALNETS"):
                for at, word in enumerate(words):
                    if word in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD") and at + 1 < len(words):
                        layers.add(words[at + 1])
                for at, word in enumerate(words):
                    if word in ("RECT", "POLYGON") and at + 1 < len(words) and words[at + 1] != "(":
                        layers.add(words[at + 1])
            elif section == "PINS":
                statement += words
                if words[-1] == ";":
                    name, pin = parse_def_pin(statement, units)
                    pins[name] = pin
                    statement = []
    if units is None or die is None or not pins:
        raise SystemExit(f"views-check: could not read units, die and pins from {path}")
    die = tuple(value / units for value in die)
    return die, pins, layers


def parse_def_pin(words, units):
    name = words[1]
    pin = {"direction": None, "use": "SIGNAL", "shapes": set()}
    pending = []
    at = 2
    while at < len(words):
        word = words[at]
        if word == "DIRECTION":
            pin["direction"] = words[at + 1]
        elif word == "USE":
            pin["use"] = words[at + 1]
        elif word == "LAYER":
            layer = words[at + 1]
            numbers = words[at + 2:at + 12]
            close = numbers.index(")", numbers.index(")") + 1)
            values = [int(word) for word in numbers[:close] if re.fullmatch(r"-?\d+", word)]
            if len(values) != 4:
                raise SystemExit(f"views-check: unread shape of pin {name} in the DEF")
            pending.append((layer, values))
        elif word == "POLYGON":
            raise SystemExit(f"views-check: pin {name} has a polygon, which this check does not read")
        elif word in ("PLACED", "FIXED", "COVER"):
            x, y = int(words[at + 2]), int(words[at + 3])
            turn = ORIENT[words[at + 5]]
            for layer, (x1, y1, x2, y2) in pending:
                corners = [turn(x1, y1), turn(x2, y2)]
                xs = [x + corner[0] for corner in corners]
                ys = [y + corner[1] for corner in corners]
                pin["shapes"].add((layer, round(min(xs) / units, 4), round(min(ys) / units, 4),
                                   round(max(xs) / units, 4), round(max(ys) / units, 4)))
            pending = []
        at += 1
    if pending:
        raise SystemExit(f"views-check: pin {name} has a shape without a location in the DEF")
    return name, pin


def edges(shapes, die):
    found = set()
    for _layer, x1, y1, x2, y2 in shapes:
        if abs(x1 - die[0]) < 1e-3:
            found.add("left")
        if abs(x2 - die[2]) < 1e-3:
            found.add("right")
        if abs(y1 - die[1]) < 1e-3:
            found.add("bottom")
        if abs(y2 - die[3]) < 1e-3:
            found.add("top")
    return ",".join(sorted(found)) or "inside"


def check_abstract(args, work):
    dump = work / "lef.tsv"
    run(["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit", str(HERE / "views_lef.tcl")],
        work / "lef.log", {"TECH_LEF": args.tech_lef, "VIEW_LEF": str(Path(args.views) / "wae.lef"),
                           "TOP": args.top, "LEF_DUMP": str(dump)})
    size = None
    lef_pins = defaultdict(lambda: {"direction": None, "use": None, "shapes": set()})
    obstructions = defaultdict(list)
    for line in dump.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "size":
            size = (fields[1], float(fields[2]), float(fields[3]))
        elif fields[0] == "pin":
            pin = lef_pins[fields[1]]
            pin["direction"], pin["use"] = fields[2], fields[3]
            pin["shapes"].add((fields[4], *[round(float(value), 4) for value in fields[5:9]]))
        elif fields[0] == "obs":
            obstructions[fields[1]].append(tuple(float(value) for value in fields[2:6]))
    print(f"views-check: reading {args.routed_def}")
    die, def_pins, used_layers = read_def(args.routed_def)

    # Outline
    width, height = die[2] - die[0], die[3] - die[1]
    if size is None or size[0] != "BLOCK" or abs(size[1] - width) > 1e-3 or abs(size[2] - height) > 1e-3:
        fail("outline", f"abstract is {size}, the routed die is BLOCK {width:.3f} by {height:.3f} um")
    origin = (die[0], die[1])

    # Pins: names, direction, use, layers, shapes and edges
    moved = 0
    for name in sorted(set(lef_pins) | set(def_pins)):
        if name not in lef_pins:
            fail(f"pin/{name}", "in the routed DEF, missing from the abstract")
            continue
        if name not in def_pins:
            fail(f"pin/{name}", "in the abstract, missing from the routed DEF")
            continue
        lef, routed = lef_pins[name], def_pins[name]
        shapes = {(layer, round(x1 - origin[0], 4), round(y1 - origin[1], 4), round(x2 - origin[0], 4),
                   round(y2 - origin[1], 4)) for layer, x1, y1, x2, y2 in routed["shapes"]}
        if lef["direction"] != routed["direction"]:
            fail(f"pin/{name}", f"direction {lef['direction']} in the abstract, {routed['direction']} routed")
        if lef["use"] != routed["use"]:
            fail(f"pin/{name}", f"use {lef['use']} in the abstract, {routed['use']} routed")
        if lef["shapes"] != shapes:
            moved += 1
            only_lef = sorted(lef["shapes"] - shapes)[:2]
            only_def = sorted(shapes - lef["shapes"])[:2]
            fail(f"pin/{name}", f"shapes differ: abstract {only_lef}, routed {only_def}, "
                 f"edges {edges(lef['shapes'], (0, 0, width, height))} against {edges(shapes, (0, 0, width, height))}")
    sides = defaultdict(int)
    for name, pin in lef_pins.items():
        sides[edges(pin["shapes"], (0, 0, width, height))] += 1
    print(f"views-check: {len(lef_pins)} pins in the abstract, {len(def_pins)} in the routed DEF, "
          f"{moved} with other shapes; edges {dict(sorted(sides.items()))}")

    # Obstructions: every layer with shapes blocked over the whole die, and no other, but for the
    # keep-out, which stays open on the layers that the routed DEF blocks there
    keepout = read_keepout(args.routed_def, origin)
    for layer in sorted(set(obstructions) | used_layers):
        hole = keepout.get(layer)
        expected = width * height - (box_area(hole) if hole else 0.0)
        covered = sum(box_area(box) for box in obstructions.get(layer, []))
        if layer not in used_layers:
            fail(f"obs/{layer}", "blocked in the abstract, but the routed block has no shape there")
        elif layer not in obstructions:
            fail(f"obs/{layer}", "carries shapes in the routed block, but the abstract leaves it open")
        elif any(box[0] < -1e-3 or box[1] < -1e-3 or box[2] > width + 1e-3 or box[3] > height + 1e-3
                 for box in obstructions[layer]):
            fail(f"obs/{layer}", "the abstract blocks beyond the die")
        elif hole and any(overlap(box, hole) > 1e-3 for box in obstructions[layer]):
            fail(f"obs/{layer}", f"the abstract blocks the keep-out {hole}")
        elif abs(covered - expected) > 1e-2:
            fail(f"obs/{layer}", f"the abstract blocks {covered:.2f} um2, the die less the keep-out is {expected:.2f}")
    print(f"views-check: keep-out open on {', '.join(sorted(keepout)) or 'no layer'}")
    print(f"views-check: obstructions on {', '.join(sorted(obstructions))}; "
          f"shapes of the routed block on {', '.join(sorted(used_layers))}")


def box_area(box):
    return max(box[2] - box[0], 0.0) * max(box[3] - box[1], 0.0)


def overlap(a, b):
    return box_area((max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3])))


def read_keepout(path, origin):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^BLOCKAGES\s+\d+\s*;(.*?)^END BLOCKAGES", text, re.S | re.M)
    keepout = {}
    if section:
        for layer, *corners in re.findall(r"-\s+LAYER\s+(\S+)[^;]*?RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                          section.group(1)):
            x1, y1, x2, y2 = (int(value) / units for value in corners)
            keepout[layer] = (x1 - origin[0], y1 - origin[1], x2 - origin[0], y2 - origin[1])
    # Routing blockages outside the keep-out, such as the west gap's, are the block's own and stay blocked
    if "Metal1" not in keepout:
        raise SystemExit(f"views-check: no Metal1 blockage marks the keep-out in {path}")
    mark = keepout["Metal1"]
    return {layer: box for layer, box in keepout.items() if box == mark}


# Wrapper: the block once, its ports straight through
def write_wrapper(netlist, top, path):
    declarations = []
    with open(netlist) as stream:
        inside = False
        for line in stream:
            words = line.split()
            if words[:1] == ["module"] and len(words) > 1 and words[1].split("(")[0] == top:
                inside = True
            elif inside and words[:1] in (["input"], ["output"], ["inout"]):
                declarations.append(line.strip())
            elif declarations:
                break
    if not declarations:
        raise SystemExit(f"views-check: no ports of {top} in {netlist}")
    names = [declaration.rstrip(";").split()[-1] for declaration in declarations]
    text = [f"module {top}_wrapper ({', '.join(names)});"]
    text += [f"  {declaration}" for declaration in declarations]
    text.append(f"  {top} u_{top} ({', '.join(f'.{name}({name})' for name in names)});")
    text.append("endmodule")
    Path(path).write_text("\n".join(text) + "\n")
    return names


# Wrapper SDC from the functional SDC: the block's budgets count from its mean clock arrival, which
# is the arrival at the block's clock pin plus the mean arrival inside the block that the views
# session recorded
def write_wrapper_sdc(func_sdc, arrivals, instance, path):
    clocks = {}
    out = []
    left_out = []
    for number, line in enumerate(Path(func_sdc).read_text().splitlines(), 1):
        text = line.strip()
        if text.endswith("\\"):
            raise SystemExit(f"views-check: {func_sdc}:{number} continues over lines, which this check does not read")
        if text.startswith("source ") and "sdc.tcl" in text:
            continue
        match = re.fullmatch(r"set (\w+) \[at_mean_arrival (\w+)\]", text)
        if match:
            variable, clock = match.groups()
            clocks[variable] = clock
            out.append(f"set {variable} [list -clock {clock} -reference_pin [get_pins {instance}/{clock}]]")
            continue
        match = re.fullmatch(r"(set_(input|output)_delay) \{\*\}\$(\w+) -(max|min) (-?[0-9.]+) (.*)", text)
        if match:
            command, kind, variable, side, value, rest = match.groups()
            if variable not in clocks:
                raise SystemExit(f"views-check: {func_sdc}:{number} uses ${variable}, not set from at_mean_arrival")
            shift = arrivals[clocks[variable]]
            value = float(value) + shift if kind == "input" else float(value) - shift
            out.append(f"{command} {{*}}${variable} -{side} {value:.6f} {rest}")
            continue
        if re.search(r"set_(input|output)_delay", text):
            raise SystemExit(f"views-check: {func_sdc}:{number} is a port budget that this check does not read")
        if "get_cells" in text or "get_pins" in text:
            left_out.append(number)
            continue
        out.append(line)
    # Take the model's arcs as written, since they carry the block's derates already
    for side in ("early", "late"):
        out.append(f"set_timing_derate -{side} -cell_delay 1.0 [get_lib_cells */{instance[2:]}]")
    Path(path).write_text("\n".join(out) + "\n")
    return left_out


# Sign-off's flat timing of one mode and corner
def read_signoff(folder, corner_dir):
    facts = Path(folder) / "timing" / "func" / corner_dir / "sta.tsv"
    if not facts.is_file():
        raise SystemExit(f"views-check: no {facts}; run sign-off's slack check on this layout first")
    flat = {"input": defaultdict(dict), "output": defaultdict(dict), "budget": {}, "reference": {},
            "period": {}, "uncertainty": {}}
    for line in facts.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "slack":
            side, role, at_port, slack, end, start = fields[1], fields[2], fields[3], float(fields[4]), fields[5], fields[6]
            if at_port == "1":
                flat["output"][end][side] = min(slack, flat["output"][end].get(side, slack))
            elif "/" not in start and "." not in start:
                flat["input"][start][side] = min(slack, flat["input"][start].get(side, slack))
        elif fields[0] == "reference":
            flat["reference"][fields[1]] = float(fields[3])
        elif fields[0] == "clock":
            flat["period"][fields[1]] = float(fields[2])
        elif fields[0] == "sdc" and fields[1] == "set_clock_uncertainty":
            flat["uncertainty"][(fields[-1], fields[2].lstrip("-"))] = float(fields[3])
        elif fields[0] == "sdc" and fields[1] == "set_output_delay":
            clock = fields[4].split(":")[1]
            side = fields[5].lstrip("-")
            port = fields[-1].split(":", 1)[1]
            flat["budget"][(port, side)] = (clock, float(fields[2]))
    return flat


def flat_clock_to_output(flat, port, side):
    clock, budget = flat["budget"][(port, side)]
    slack = flat["output"][port][side]
    reference = flat["reference"][clock]
    if side == "max":
        return flat["period"][clock] - flat["uncertainty"][(clock, "setup")] + reference - budget - slack
    return slack + reference - budget + flat["uncertainty"][(clock, "hold")]


def group_of(port):
    return re.sub(r"\[\d+\]$", "", port)


def check_timing(args, work, corner, names):
    corner_dir, cell_suffix = CORNERS[corner]
    views = Path(args.views)
    arrivals = {}
    arrival_file = views / f"wae_{cell_suffix}_arrival.tcl"
    for line in arrival_file.read_text().splitlines():
        match = re.fullmatch(r"set clock_arrival\((\w+)\) (\S+)", line.strip())
        if match:
            arrivals[match.group(1)] = float(match.group(2))
    if set(arrivals) != {"clk", "ring_clk"}:
        raise SystemExit(f"views-check: {arrival_file} does not give both clocks' arrival")

    instance = f"u_{args.top}"
    sdc = work / f"wrapper_{corner}.sdc"
    left_out = write_wrapper_sdc(args.func_sdc, arrivals, instance, sdc)
    dump = work / f"timing_{corner}.tsv"
    run(["sta", "-no_splash", "-no_init", "-threads", "1", "-exit", str(HERE / "views_timing.tcl")],
        work / f"timing_{corner}.log",
        {"CELL_LIB": str(Path(args.cell_lib_dir) / f"sg13g2_stdcell_{cell_suffix}.lib"),
         "MODEL_LIB": str(views / f"wae_{cell_suffix}.lib"), "WRAPPER": str(work / "wrapper.v"),
         "WRAPPER_TOP": f"{args.top}_wrapper", "WRAPPER_SDC": str(sdc), "INSTANCE": instance,
         "TIMING_DUMP": str(dump)})
    model = {"input": defaultdict(dict), "output": defaultdict(dict), "clock": defaultdict(dict)}
    for line in dump.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "clock":
            model["clock"][fields[2]][fields[1]] = float(fields[3])
        else:
            model[fields[0]][fields[2]][fields[1]] = (float(fields[3]), float(fields[4]))

    flat = read_signoff(args.signoff, corner_dir)
    tolerance = args.tolerance_ps / 1000.0
    rows = []
    groups = {}
    for direction in ("input", "output"):
        for port in sorted(set(model[direction]) | set(flat[direction])):
            for side in ("max", "min"):
                mine = model[direction][port].get(side)
                theirs = flat[direction][port].get(side)
                check = "setup" if side == "max" else "hold"
                item = f"slack/{corner}/{port}/{check}"
                if group_of(port) in args.exempt:
                    status = "exempt"
                elif mine is None and theirs is None:
                    continue
                elif direction == "input" and theirs is None:
                    status = "unlisted"
                elif mine is None or theirs is None:
                    status = "missing"
                    fail(item, f"{'the model' if mine is None else 'sign-off'} has no {check} path at this port")
                elif direction == "input" and mine[0] - theirs <= tolerance:
                    status = "ok"
                elif abs(mine[0] - theirs) > tolerance:
                    status = "differs"
                    fail(item, f"model {mine[0]:.3f} ns, flat {theirs:.3f} ns, "
                         f"{1000 * (mine[0] - theirs):+.0f} ps against a tolerance of {args.tolerance_ps:.0f} ps")
                else:
                    status = "ok"
                row = [direction, port, check, mine[0] if mine else None, theirs, status]
                if direction == "output" and mine and theirs is not None:
                    row += [mine[1], flat_clock_to_output(flat, port, side)]
                else:
                    row += [None, None]
                rows.append(row)
                key = (direction, group_of(port), check)
                if key not in groups or (row[3] is not None and (groups[key][3] is None or row[3] < groups[key][3])):
                    groups[key] = row

    # Per-port record and the table by interface
    with open(work / f"compare_{corner}.tsv", "w") as out:
        out.write("direction\tport\tcheck\tmodel_slack\tflat_slack\tstatus\tmodel_clock_to_output\tflat_clock_to_output\n")
        for row in rows:
            out.write("\t".join("" if value is None else (f"{value:.4f}" if isinstance(value, float) else value)
                                for value in row) + "\n")
    print(f"views-check: {corner}: wrapper SDC {sdc} (func.sdc lines {left_out} name inner cells and are left out)")
    for clock in sorted(arrivals):
        at_pin = model["clock"][clock]
        mean = (at_pin["max"] + at_pin["min"]) / 2 + arrivals[clock]
        print(f"views-check: {corner}: {clock} mean arrival {mean:.3f} ns in the wrapper "
              f"({(at_pin['max'] + at_pin['min']) / 2:.3f} to the pin, {arrivals[clock]:.3f} inside), "
              f"sign-off reference {flat['reference'].get(clock, float('nan')):.3f} ns")
    print(f"views-check: {corner}: worst of each interface, ns (model, flat, difference in ps)")
    for (direction, group, check), row in sorted(groups.items()):
        mine, theirs = row[3], row[4]
        difference = "" if mine is None or theirs is None else f"{1000 * (mine - theirs):+.0f}"
        text = f"  {direction:6s} {group:15s} {check:5s} {fmt(mine):>8s} {fmt(theirs):>8s} {difference:>6s}"
        if row[6] is not None:
            text += f"  clock-to-output {row[6]:.3f} {row[7]:.3f} {1000 * (row[6] - row[7]):+.0f}"
        print(text + ("  (exempt)" if row[5] == "exempt" else ""))
    compared = [row for row in rows if row[5] in ("ok", "differs")]
    if compared:
        spread = max(abs(row[3] - row[4]) for row in compared)
        print(f"views-check: {corner}: {len(compared)} port slacks compared, largest difference {1000 * spread:.0f} ps, "
              f"{sum(row[5] == 'differs' for row in rows)} beyond {args.tolerance_ps:.0f} ps; "
              f"{sum(row[5] == 'unlisted' for row in rows)} input slacks that sign-off lists at no endpoint, "
              f"{sum(row[5] == 'exempt' for row in rows)} exempt")
    else:
        fail(f"slack/{corner}", "no port slack could be compared")


def fmt(value):
    return "-" if value is None else f"{value:.3f}"


def same_layout(signoff, routed_def):
    report = Path(signoff) / "report.json"
    if not report.is_file():
        raise SystemExit(f"views-check: no {report}")
    inputs = json.loads(report.read_text()).get("inputs", {})
    digest = hashlib.sha256(Path(routed_def).read_bytes()).hexdigest()
    if inputs.get(routed_def) != digest:
        fail("signoff/layout", f"{report} is not of {routed_def} as it is now (sha256 {digest[:12]})")
        return False
    return True


def main():
    parser = argparse.ArgumentParser(description="Compare the hand-off views with the routed block and sign-off's timing")
    parser.add_argument("--views", required=True)
    parser.add_argument("--def", dest="routed_def", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell-lib-dir", required=True)
    parser.add_argument("--func-sdc", required=True)
    parser.add_argument("--views-sdc", required=True)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--tolerance-ps", type=float, required=True)
    parser.add_argument("--exempt", nargs="*", default=[])
    parser.add_argument("--corners", nargs="+", default=list(CORNERS))
    parser.add_argument("--top", default="wae")
    parser.add_argument("--parts", nargs="+", choices=("sdc", "abstract", "timing"), default=["sdc", "abstract", "timing"])
    args = parser.parse_args()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    if "sdc" in args.parts:
        check_views_sdc(args.views_sdc, args.func_sdc)
    if "abstract" in args.parts:
        check_abstract(args, work)
    if "timing" in args.parts and same_layout(args.signoff, args.routed_def):
        names = write_wrapper(Path(args.views) / "wae.v", args.top, work / "wrapper.v")
        print(f"views-check: wrapper {work / 'wrapper.v'} with {len(names)} ports")
        for corner in args.corners:
            check_timing(args, work, corner, names)
    if failures:
        print(f"views-check: {len(failures)} failures")
        return 1
    print("views-check: abstract and models agree with the routed block")
    return 0


if __name__ == "__main__":
    sys.exit(main())
