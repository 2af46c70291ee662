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

HERE = Path(__file__).resolve().parent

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


# Corner: the sign-off folder, the cells' and SRAMs' Liberty suffix, and the views' SPEF
CORNER_FILES = {
    "slow": ("slow_1p08V_125C", "slow_1p08V_125C", "slow_1p08V_125C", "wae_slow.spef"),
    "typ": ("typ_1p20V_25C", "typ_1p20V_25C", "typ_1p20V_25C", "wae.spef"),
    "fast": ("fast_1p32V_m40C", "fast_1p32V_m40C", "fast_1p32V_m55C", "wae_fast.spef"),
}
CHECK_NAMES = {"max": "setup", "min": "hold"}


def read_dump(path):
    dump = {"slack": {}, "reference": {}, "counted": {}, "clock_pin": {}, "reset": {}, "skipped": set()}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] in ("input", "output"):
            direction, side, port, role, slack = fields
            dump["slack"][(direction, port, side, role)] = float(slack)
        elif fields[0] == "reference":
            dump["reference"][fields[1]] = (fields[2], float(fields[3]), float(fields[4]))
        elif fields[0] == "counted":
            dump["counted"][(fields[1], fields[2], fields[4])] = float(fields[5])
        elif fields[0] == "clock_pin":
            dump["clock_pin"][fields[1]] = (float(fields[2]), float(fields[3]))
        elif fields[0] == "reset":
            dump["reset"][fields[1]] = fields[2]
        elif fields[0] == "skipped":
            dump["skipped"].add(fields[1])
        else:
            raise SystemExit(f"views-check: {path}:{number}: unread line '{line}'")
    return dump


# Reference registers: mode, corner, clock, pin, late and early arrival
REFERENCE_HEADER = "mode\tcorner\tclock\treference_pin\tlate_ns\tearly_ns"


def read_reference(path):
    rows = Path(path).read_text().splitlines()
    if not rows or rows[0] != REFERENCE_HEADER:
        raise SystemExit(f"views-check: {path} does not begin with the header '{REFERENCE_HEADER}'")
    found = {}
    for number, line in enumerate(rows[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            raise SystemExit(f"views-check: {path}:{number}: unread line '{line}'")
        mode, corner, clock, pin, late, early = fields
        found[(mode, corner, clock)] = (pin, float(late), float(early))
    return found


# Wrapper SDC from a mode file: each budget counts from the reference register's arrival, late
# for -max and early for -min as the flat timer counted it
def write_wrapper_sdc(mode_sdc, references, counted, instance, path):
    clocks = {}
    out = []
    left_out = []
    lines = Path(mode_sdc).read_text().splitlines()
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if text.endswith("\\"):
            raise SystemExit(f"views-check: {mode_sdc}:{number} continues over lines, which this check does not read")
        if text.startswith("source ") and "sdc.tcl" in text:
            continue
        match = re.fullmatch(r"set (\w+) \[at_mean_arrival (\w+)\]", text)
        if match:
            variable, clock = match.groups()
            clocks[variable] = clock
            out.append(f"set {variable} [list -clock {clock}]")
            continue
        match = re.fullmatch(r"(set_(input|output)_delay) \{\*\}\$(\w+) -(max|min) (-?[0-9.]+) (.*)", text)
        if match:
            command, direction, variable, side, value, rest = match.groups()
            if variable not in clocks:
                raise SystemExit(f"views-check: {mode_sdc}:{number} uses ${variable}, not set from at_mean_arrival")
            shift = arrival_counted(references, counted, clocks[variable], direction, side)
            value = float(value) + shift if direction == "input" else float(value) - shift
            out.append(f"{command} {{*}}${variable} -{side} {value:.6f} {rest}")
            continue
        if re.search(r"set_(input|output)_delay", text):
            raise SystemExit(f"views-check: {mode_sdc}:{number} is a port budget that this check does not read")
        if "get_cells" in text or "get_pins" in text:
            left_out.append(number)
            continue
        out.append(line)
    # Take the model's arcs as written, since they carry the block's derates already
    for side in ("early", "late"):
        out.append(f"set_timing_derate -{side} -cell_delay 1.0 [get_lib_cells */{instance[2:]}]")
    Path(path).write_text("\n".join(out) + "\n")
    return left_out


def arrival_counted(references, counted, clock, direction, side):
    _pin, late, early = references[clock]
    key = (direction, side, clock)
    if key not in counted:
        # A clock without such a port has no budget of this kind to shift
        return late if side == "max" else early
    used = counted[key]
    return late if abs(used - late) < abs(used - early) else early


def group_of(port):
    return re.sub(r"\[\d+\]$", "", port)


def fmt(value):
    return "-" if value is None else f"{value:.3f}"


# Flat SDC: the mode file itself, or, where the views name the reference registers, the mode
# file with each budget counted from those
def write_flat_sdc(mode_sdc, pins, path):
    out = []
    for line in Path(mode_sdc).read_text().splitlines():
        match = re.fullmatch(r"set (\w+) \[at_mean_arrival (\w+)\]", line.strip())
        if match:
            variable, clock = match.groups()
            if clock not in pins:
                raise SystemExit(f"views-check: the reference file names no register for {clock}")
            line = f"set {variable} [list -clock {clock} -reference_pin [get_pins {{{pins[clock]}}}]]"
        out.append(line)
    Path(path).write_text("\n".join(out) + "\n")


def flat_session(args, work, corner, mode, mode_sdc, given):
    _corner_dir, cell_suffix, sram_suffix, spef = CORNER_FILES[corner]
    views = Path(args.views)
    dump = work / f"flat_{mode}_{corner}.tsv"
    pins = {clock: pin for (row_mode, row_corner, clock), (pin, _late, _early) in given.items()
            if (row_mode, row_corner) == (mode, corner)}
    if args.reference:
        flat_sdc = work / f"flat_{mode}_{corner}.sdc"
        write_flat_sdc(mode_sdc, pins, flat_sdc)
        mode_sdc = str(flat_sdc)
    run(["sta", "-no_splash", "-no_init", "-threads", str(args.threads), "-exit", str(HERE / "views_flat.tcl")],
        work / f"flat_{mode}_{corner}.log",
        {"CELL_LIB": str(Path(args.cell_lib_dir) / f"sg13g2_stdcell_{cell_suffix}.lib"),
         "SRAM_LIBS": " ".join(str(Path(args.sram_lib_dir) / f"{master}_{sram_suffix}.lib") for master in args.sram_masters),
         "NETLIST": str(views / "wae.v"), "TOP": args.top, "SPEF_IN": str(views / spef),
         "MODE_SDC": mode_sdc, "RESET_PORTS": " ".join(args.resets),
         "REFERENCE_PINS": " ".join(f"{clock} {{{pin}}}" for clock, pin in sorted(pins.items())),
         "TIMING_DUMP": str(dump)})
    return read_dump(dump)


def wrapper_session(args, work, corner, mode, mode_sdc, references, counted):
    _corner_dir, cell_suffix, _sram_suffix, _spef = CORNER_FILES[corner]
    instance = f"u_{args.top}"
    sdc = work / f"wrapper_{mode}_{corner}.sdc"
    left_out = write_wrapper_sdc(mode_sdc, references, counted, instance, sdc)
    dump = work / f"wrapper_{mode}_{corner}.tsv"
    run(["sta", "-no_splash", "-no_init", "-threads", "1", "-exit", str(HERE / "views_timing.tcl")],
        work / f"wrapper_{mode}_{corner}.log",
        {"CELL_LIB": str(Path(args.cell_lib_dir) / f"sg13g2_stdcell_{cell_suffix}.lib"),
         "MODEL_LIB": str(Path(args.views) / f"wae_{cell_suffix}.lib"), "WRAPPER": str(work / "wrapper.v"),
         "WRAPPER_TOP": f"{args.top}_wrapper", "WRAPPER_SDC": str(sdc), "INSTANCE": instance,
         "RESET_PORTS": " ".join(args.resets),
         "REFERENCE_ARRIVALS": " ".join(f"{clock} {late:.6f} {early:.6f}" for clock, (_pin, late, early) in sorted(references.items())),
         "TIMING_DUMP": str(dump)})
    return read_dump(dump), left_out, sdc


def compare(args, work, corner, mode, flat, model):
    tolerance = args.tolerance_ps / 1000.0
    better = args.better_ps / 1000.0
    rows = []
    keys = sorted(set(flat["slack"]) | set(model["slack"]))
    for key in keys:
        direction, port, side, role = key
        theirs = flat["slack"].get(key)
        mine = model["slack"].get(key)
        item = f"slack/{mode}/{corner}/{port}/{role}"
        if group_of(port) in args.exempt or port in args.exempt:
            status = "exempt"
        elif mine is None or theirs is None:
            status = "missing"
            fail(item, f"{'the model' if mine is None else 'flat timing'} has no {role} path at this port")
        elif mine - theirs > better:
            status = "better"
            fail(item, f"model {mine:.3f} ns, flat {theirs:.3f} ns, {1000 * (mine - theirs):+.0f} ps better than flat "
                 f"(at most {args.better_ps:.0f} ps)")
        elif abs(mine - theirs) > tolerance:
            status = "differs"
            fail(item, f"model {mine:.3f} ns, flat {theirs:.3f} ns, "
                 f"{1000 * (mine - theirs):+.0f} ps against a tolerance of {args.tolerance_ps:.0f} ps")
        else:
            status = "ok"
        rows.append((direction, port, side, role, mine, theirs, status))

    with open(work / f"compare_{mode}_{corner}.tsv", "w") as out:
        out.write("direction\tport\tcheck\trole\tmodel_slack\tflat_slack\tdifference_ps\tstatus\n")
        for direction, port, side, role, mine, theirs, status in rows:
            difference = "" if mine is None or theirs is None else f"{1000 * (mine - theirs):.1f}"
            out.write(f"{direction}\t{port}\t{CHECK_NAMES[side]}\t{role}\t{fmt(mine)}\t{fmt(theirs)}\t{difference}\t{status}\n")

    # Worst of each interface, and the spread
    groups = {}
    for row in rows:
        key = (row[0], group_of(row[1]), row[3])
        if row[5] is not None and (key not in groups or groups[key][5] is None or row[5] < groups[key][5]):
            groups[key] = row
    print(f"views-check: {mode} at {corner}: worst of each interface, ns (model, flat, difference in ps)")
    for (direction, group, role), row in sorted(groups.items()):
        mine, theirs = row[4], row[5]
        difference = "" if mine is None or theirs is None else f"{1000 * (mine - theirs):+.0f}"
        print(f"  {direction:6s} {group:15s} {role:8s} {fmt(mine):>8s} {fmt(theirs):>8s} {difference:>6s}"
              + ("  (exempt)" if row[6] == "exempt" else ""))
    compared = [row for row in rows if row[6] in ("ok", "differs", "better")]
    if not compared:
        fail(f"slack/{mode}/{corner}", "no port slack could be compared")
        return
    spread = max(compared, key=lambda row: abs(row[4] - row[5]))
    optimistic = max(compared, key=lambda row: row[4] - row[5])
    print(f"views-check: {mode} at {corner}: {len(compared)} port slacks compared, largest difference "
          f"{1000 * (spread[4] - spread[5]):+.1f} ps ({spread[1]} {spread[3]}), most optimistic "
          f"{1000 * (optimistic[4] - optimistic[5]):+.1f} ps ({optimistic[1]} {optimistic[3]}); "
          f"{sum(row[6] == 'differs' for row in rows)} beyond {args.tolerance_ps:.0f} ps, "
          f"{sum(row[6] == 'better' for row in rows)} better by over {args.better_ps:.0f} ps, "
          f"{sum(row[6] == 'missing' for row in rows)} missing, {sum(row[6] == 'exempt' for row in rows)} exempt")


# Sign-off's flat timing of the functional mode, for a second table only
def signoff_table(args, corner, flat):
    corner_dir = CORNER_FILES[corner][0]
    facts = Path(args.signoff) / "timing" / "func" / corner_dir / "sta.tsv"
    if not facts.is_file():
        print(f"views-check: func at {corner}: no {facts}, so no table against sign-off")
        return
    report = Path(args.signoff) / "report.json"
    inputs = json.loads(report.read_text()).get("inputs", {}) if report.is_file() else {}
    if inputs.get(args.routed_def) != hashlib.sha256(Path(args.routed_def).read_bytes()).hexdigest():
        print(f"views-check: func at {corner}: {report} is not of {args.routed_def} as it is now, so no table against sign-off")
        return
    theirs = {}
    for line in facts.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "slack" and len(fields) > 6:
            side, at_port, slack, end, start = fields[1], fields[3], float(fields[4]), fields[5], fields[6]
            if at_port == "1":
                key = ("output", end, side)
            elif "/" not in start and "." not in start:
                key = ("input", start, side)
            else:
                continue
            theirs[key] = min(slack, theirs.get(key, slack))
    ours = {}
    for (direction, port, side, _role), slack in flat["slack"].items():
        ours[(direction, port, side)] = min(slack, ours.get((direction, port, side), slack))
    groups = {}
    for key, slack in theirs.items():
        if key in ours:
            group = (key[0], group_of(key[1]), key[2])
            if group not in groups or slack < groups[group][0]:
                groups[group] = (slack, ours[key])
    print(f"views-check: func at {corner}: flat timing here against sign-off's worst paths ({facts}), ns")
    for (direction, group, side), (slack, mine) in sorted(groups.items()):
        print(f"  {direction:6s} {group:15s} {CHECK_NAMES[side]:5s} {mine:8.3f} {slack:8.3f} {1000 * (mine - slack):+6.0f}")


def check_timing(args, work, corner, references_out):
    given = read_reference(args.reference) if args.reference else {}
    for mode, mode_sdc in args.modes.items():
        flat = flat_session(args, work, corner, mode, mode_sdc, given)
        for clock, (pin, late, early) in sorted(flat["reference"].items()):
            references_out.append((mode, corner, clock, pin, late, early))
        for (direction, side, clock), used in sorted(flat["counted"].items()):
            _pin, late, early = flat["reference"][clock]
            which = "late" if abs(used - late) < 0.0005 else "early" if abs(used - early) < 0.0005 else None
            print(f"views-check: {mode} at {corner}: an {direction}'s -{side} budget counts from {used:.4f} ns, "
                  f"the reference register's {which or 'neither late nor early'} arrival of {clock} "
                  f"({late:.4f} late, {early:.4f} early)")
            if which is None:
                fail(f"reference/{mode}/{corner}/{clock}", f"the {direction} -{side} budget counts from neither arrival")
        write_reference(work / "reference.tsv", references_out)
        if not args.reference:
            given = read_reference(work / "reference.tsv")
        references = {}
        for clock in flat["reference"]:
            if (mode, corner, clock) not in given:
                raise SystemExit(f"views-check: {args.reference} has no reference of {clock} for {mode} at {corner}")
            references[clock] = given[(mode, corner, clock)]
            pin, late, early = references[clock]
            flat_pin, flat_late, flat_early = flat["reference"][clock]
            print(f"views-check: {mode} at {corner}: {clock} budgets count from {pin}, {late:.4f} ns late and "
                  f"{early:.4f} early in the reference file, {flat_late:.4f} and {flat_early:.4f} in flat timing")
            if pin != flat_pin:
                fail(f"reference/{mode}/{corner}/{clock}", f"flat timing counts from {flat_pin}, the reference file names {pin}")
        model, left_out, sdc = wrapper_session(args, work, corner, mode, mode_sdc, references, flat["counted"])
        print(f"views-check: {mode} at {corner}: wrapper SDC {sdc} ({Path(mode_sdc).name} lines {left_out} name inner "
              f"cells and are left out)")
        for clock, (late, early) in sorted(model["clock_pin"].items()):
            print(f"views-check: {mode} at {corner}: {clock} reaches the model's pin at {late:.4f} ns late, "
                  f"{early:.4f} early; reference {references[clock][0]} {references[clock][1]:.4f}/{references[clock][2]:.4f}")
        compare(args, work, corner, mode, flat, model)
        if mode == "func" and args.signoff:
            signoff_table(args, corner, flat)


def write_reference(path, rows):
    lines = [REFERENCE_HEADER] + ["\t".join([mode, corner, clock, pin, f"{late:.6f}", f"{early:.6f}"])
                                  for mode, corner, clock, pin, late, early in rows]
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Compare the hand-off views with the routed block and its flat timing")
    parser.add_argument("--views", required=True)
    parser.add_argument("--def", dest="routed_def", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell-lib-dir", required=True)
    parser.add_argument("--sram-lib-dir", required=True)
    parser.add_argument("--sram-masters", nargs="+", required=True)
    parser.add_argument("--mode", dest="mode_list", nargs=2, action="append", metavar=("NAME", "SDC"), required=True)
    parser.add_argument("--resets", nargs="*", default=[], help="reset ports, timed against every clock from its reference register")
    parser.add_argument("--reference", help="reference registers to count the wrapper's budgets from; "
                        "by default those that the flat sessions find")
    parser.add_argument("--signoff", help="a sign-off folder, for a second table of the functional mode")
    parser.add_argument("--work", required=True)
    parser.add_argument("--tolerance-ps", type=float, required=True)
    parser.add_argument("--better-ps", type=float, required=True)
    parser.add_argument("--exempt", nargs="*", default=[])
    parser.add_argument("--corners", nargs="+", default=list(CORNER_FILES))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--top", default="wae")
    parser.add_argument("--parts", nargs="+", choices=("abstract", "timing"), default=["abstract", "timing"])
    args = parser.parse_args()
    args.modes = dict(args.mode_list)
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    if "abstract" in args.parts:
        check_abstract(args, work)
    if "timing" in args.parts:
        names = write_wrapper(Path(args.views) / "wae.v", args.top, work / "wrapper.v")
        print(f"views-check: wrapper {work / 'wrapper.v'} with {len(names)} ports")
        references = []
        for corner in args.corners:
            check_timing(args, work, corner, references)
    if failures:
        print(f"views-check: {len(failures)} failures")
        return 1
    print("views-check: abstract and models agree with the routed block")
    return 0


if __name__ == "__main__":
    sys.exit(main())
