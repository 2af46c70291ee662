#!/usr/bin/env python3
"""Metal-only change: map a changed netlist onto the spares of a routed layout"""

import argparse
import hashlib
import random
import re
import sys
from collections import defaultdict

SPARE_PREFIX = "spare_"
SPARE_FLOP = "sg13g2_sdfrbpq_1"
SPARE_GATE = "sg13g2_slgcp_1"
TIE_LOW = "sg13g2_tielo"
TIE_HIGH = "sg13g2_tiehi"
INVERTER = "sg13g2_inv_2"
REPEATER = "sg13g2_buf_4"
CLOCK_PORTS = {"clk": "f", "ring_clk": "r"}
FAR = (10 ** 12, 10 ** 12)


def progress(message):
    print(f"eco_patch: {message}", flush=True)


def stop(message):
    print(f"eco_patch: STOP {message}", flush=True)
    sys.exit(1)


def canonical(name):
    """One spelling for a name from Verilog or DEF: no escapes"""
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "")


# Liberty: each cell's pins, directions, output functions and kind
def read_liberty(path):
    text = open(path).read()
    starts = [(m.start(), m.group(1)) for m in re.finditer(r'\bcell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text)]
    cells = {}
    for index, (start, name) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        body = text[start:end]
        pins = {}
        pin_starts = [(m.start(), m.group(1)) for m in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body)]
        for k, (pin_start, pin) in enumerate(pin_starts):
            pin_end = pin_starts[k + 1][0] if k + 1 < len(pin_starts) else len(body)
            pin_body = body[pin_start:pin_end]
            direction = re.search(r'direction\s*:\s*"?(\w+)"?', pin_body)
            function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body)
            pins[pin] = (direction.group(1) if direction else "", function.group(1) if function else None)
        if "clock_gating_integrated_cell" in body:
            kind = "clock_gate"
        elif re.search(r'\bff\s*\(', body):
            kind = "register"
        elif re.search(r'\blatch\s*\(', body):
            kind = "latch"
        else:
            kind = "logic"
        cells[name] = {"pins": pins, "kind": kind}
    if not cells:
        stop(f"no cells in {path}")
    return cells


def compile_function(function, inputs):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b1\b", "MASK", expression)
    for name in re.findall(r"[A-Za-z_]\w*", expression):
        if name != "MASK" and name not in inputs:
            raise ValueError(f"function {function} names {name}, not an input")
    return compile(expression, function, "eval")


class Netlist:
    def __init__(self, name):
        self.name = name
        self.cells = {}          # instance -> [master, {pin: net}]
        self.drivers = {}        # net -> (instance, pin) or ("port", name) or ("const", value)
        self.loads = defaultdict(list)
        self.inputs = set()
        self.outputs = set()
        self.locations = {}
        self.raw = {}

    def connect(self, inst, master, pin, net, library):
        self.cells.setdefault(inst, [master, {}])[1][pin] = net
        if master in library:
            direction = library[master]["pins"].get(pin, ("", None))[0]
        else:
            direction = "output" if pin.split("[")[0] in MACRO_OUTPUTS else "input"
        if direction == "output":
            if net in self.drivers and self.drivers[net][0] != "port":
                stop(f"{self.name}: net {net} has two drivers")
            self.drivers[net] = (inst, pin)
        else:
            self.loads[net].append((inst, pin))


MACRO_OUTPUTS = {"A_DOUT"}


# Verilog from synthesis: one flat module of cells
def read_verilog(path, library):
    netlist = Netlist(path)
    text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    token = r"(?:\\\S+\s|[A-Za-z_][\w$]*(?:\s*\[\d+\])?|\d+'[bh][0-9a-fA-FxX]+)"
    widths = {}
    for statement in text.split(";"):
        statement = statement.strip()
        if statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
        if not statement or statement.startswith(("module", "wire")):
            continue
        declaration = re.match(r"^(input|output)\s*(?:\[(\d+):(\d+)\])?\s*(.+)$", statement, re.S)
        if declaration:
            direction, high, low, names = declaration.groups()
            for name in names.split(","):
                name = canonical(name)
                bits = [name] if high is None else [f"{name}[{i}]" for i in range(int(low), int(high) + 1)]
                for bit in bits:
                    (netlist.inputs if direction == "input" else netlist.outputs).add(bit)
                    if direction == "input":
                        netlist.drivers[bit] = ("port", bit)
                if high is not None:
                    widths[name] = int(high) - int(low) + 1
            continue
        assignment = re.match(r"^assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
        if assignment:
            stop(f"{path}: assign statements are not handled: {statement[:80]}")
        instance = re.match(r"^(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)$", statement, re.S)
        if not instance:
            stop(f"{path}: unparsed statement: {statement[:80]}")
        master, inst, body = instance.groups()
        inst = canonical(inst)
        for pin, value in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", body, re.S):
            if not value:
                continue
            if value.startswith("{"):
                parts = re.findall(token, value[1:-1])
                for k, part in enumerate(parts):
                    bit = len(parts) - 1 - k
                    netlist.connect(inst, master, f"{pin}[{bit}]", net_name(part), library)
            else:
                netlist.connect(inst, master, pin, net_name(value), library)
    return netlist


def net_name(value):
    value = value.strip()
    constant = re.match(r"^\d+'b([01])$", value)
    if constant:
        return f"const:{constant.group(1)}"
    return canonical(re.sub(r"\s+\[", "[", value))


# DEF of the routed layout: components, places and the nets' pins
def read_def(path, library):
    netlist = Netlist(path)
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith(("COMPONENTS ", "PINS ", "NETS ")):
                section = stripped.split()[0]
                continue
            if stripped.startswith("END "):
                section = None
                continue
            if section is None:
                continue
            if stripped.startswith("- "):
                statement = [stripped]
            elif statement:
                statement.append(stripped)
            if statement and stripped.endswith(";"):
                text = " ".join(statement)
                statement = []
                if section == "COMPONENTS":
                    match = re.match(r"^- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
                    if not match:
                        continue
                    inst, master, x, y = match.groups()
                    netlist.cells[canonical(inst)] = [master, {}]
                    netlist.locations[canonical(inst)] = (int(x), int(y))
                    netlist.raw[canonical(inst)] = inst
                elif section == "PINS":
                    match = re.match(r"^- (\S+) \+ NET (\S+).*?\+ DIRECTION (\w+)", text)
                    if match and "USE POWER" not in text and "USE GROUND" not in text:
                        port, net, direction = match.groups()
                        port = canonical(port)
                        if direction == "INPUT":
                            netlist.inputs.add(port)
                            netlist.drivers[canonical(net)] = ("port", port)
                        else:
                            netlist.outputs.add(port)
                            netlist.loads[canonical(net)].append(("port", port))
                elif section == "NETS":
                    head = text.split(" + ")[0]
                    name = canonical(head.split()[1])
                    netlist.raw[name] = head.split()[1]
                    for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head):
                        if inst == "PIN":
                            continue
                        inst = canonical(inst)
                        if inst not in netlist.cells:
                            stop(f"{path}: net {name} names unplaced cell {inst}")
                        master = netlist.cells[inst][0]
                        netlist.connect(inst, master, pin, name, library)
    if not netlist.cells:
        stop(f"{path}: no components read")
    return netlist


# Random simulation: every register output, macro output and input port gets a word of random bits
class Simulator:
    def __init__(self, netlist, library, width):
        self.netlist = netlist
        self.library = library
        self.mask = (1 << width) - 1
        self.width = width
        self.values = {}
        self.compiled = {}

    def leaf(self, key):
        seed = int.from_bytes(hashlib.sha256(key.encode()).digest()[:8], "big")
        return random.Random(seed).getrandbits(self.width)

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            ready, result = self.evaluate(current, stack)
            if ready:
                self.values[current] = result
                stack.pop()
        return self.values[net]

    def evaluate(self, net, stack):
        if net.startswith("const:"):
            return True, self.mask if net == "const:1" else 0
        driver = self.netlist.drivers.get(net)
        if driver is None:
            return True, 0
        inst, pin = driver
        if inst == "port":
            return True, self.leaf(f"port:{pin}")
        master, pins = self.netlist.cells[inst]
        cell = self.library.get(master)
        if cell is None:
            return True, self.leaf(f"macro:{inst}/{pin}")
        if cell["kind"] != "logic":
            return True, self.leaf(f"{cell['kind']}:{inst}/{pin}")
        function = cell["pins"][pin][1]
        if function is None:
            return True, 0
        inputs = [name for name, (direction, _) in cell["pins"].items() if direction == "input"]
        missing = [pins.get(name, "const:0") for name in inputs if pins.get(name, "const:0") not in self.values]
        if missing:
            stack.extend(missing)
            return False, None
        key = (master, pin)
        if key not in self.compiled:
            self.compiled[key] = compile_function(function, inputs)
        scope = {name: self.values[pins.get(name, "const:0")] for name in inputs}
        scope["MASK"] = self.mask
        return True, eval(self.compiled[key], {}, scope) & self.mask


def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def main():
    parser = argparse.ArgumentParser(description="Metal-only change: map a changed netlist onto spares")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--layout", required=True, help="DEF of the routed layout")
    parser.add_argument("--changed", required=True, help="the changed netlist, synthesized with the spare kinds only")
    parser.add_argument("--registers", required=True, help="file of changed register names, one a line")
    parser.add_argument("--patch", required=True, help="Tcl patch to write")
    parser.add_argument("--report", required=True)
    parser.add_argument("--names", help="file to write each new register's spare flop to")
    parser.add_argument("--width", type=int, default=65536, help="random patterns per net")
    parser.add_argument("--reach", type=float, default=300.0, help="largest distance to a spare, um")
    parser.add_argument("--repeat", type=float, default=500.0, help="wire length that takes a spare buffer, um")
    parser.add_argument("--dbu", type=int, default=1000)
    parser.add_argument("--limit", type=int, default=200, help="most cells a change may take")
    parser.add_argument("--rounds", type=int, default=8, help="mappings to try before stopping")
    parser.add_argument("--work", default="build/eco-proof", help="folder for the proofs of reused nets")
    args = parser.parse_args()

    library = read_liberty(args.liberty)
    progress(f"{len(library)} cells in {args.liberty}")
    layout = read_def(args.layout, library)
    progress(f"layout: {len(layout.cells)} components, {len(layout.drivers)} driven nets")
    changed = read_verilog(args.changed, library)
    progress(f"changed netlist: {len(changed.cells)} cells")

    registers = [canonical(line.split("#")[0]) for line in open(args.registers) if line.split("#")[0].strip()]
    if not registers:
        stop(f"{args.registers} names no register")

    # Every kind in the changed netlist's logic must be a spare kind
    spares = defaultdict(list)
    for inst, (master, _) in layout.cells.items():
        if inst.startswith(SPARE_PREFIX):
            spares[master].append(inst)
    spare_kinds = set(spares)
    progress("spares in the layout: " + ", ".join(f"{len(v)} {k}" for k, v in sorted(spares.items())))

    # Find the changed netlist's registers by name in the layout
    layout_registers = {inst for inst, (master, _) in layout.cells.items()
                        if library.get(master, {}).get("kind") == "register" and not inst.startswith(SPARE_PREFIX)}
    changed_registers = {inst for inst, (master, _) in changed.cells.items() if library.get(master, {}).get("kind") == "register"}
    new_registers = sorted(changed_registers - layout_registers)
    lost = sorted(layout_registers - changed_registers)
    if lost:
        stop(f"{len(lost)} layout registers are missing from the changed netlist, first {lost[:3]}: a removed register is not a metal-only change here")
    # Take a listed name with or without synthesis's cell-kind suffix ($_DFF_P_ and the like)
    by_base = defaultdict(list)
    for inst in changed_registers:
        by_base[re.sub(r"\$_\w+_$", "", inst)].append(inst)
    listed = []
    for name in registers:
        if name in changed_registers:
            listed.append(name)
        elif len(by_base.get(name, [])) == 1:
            listed.append(by_base[name][0])
        else:
            stop(f"changed register {name} is not in the changed netlist")
    registers = listed
    targets = sorted(set(registers) | set(new_registers))
    progress(f"{len(new_registers)} new registers, {len(targets)} registers to patch")

    # Simulate both netlists from the same random register, macro and port values
    progress(f"simulating {args.width} random patterns")
    layout_sim = Simulator(layout, library, args.width)
    changed_sim = Simulator(changed, library, args.width)
    by_value = defaultdict(list)
    for net, driver in layout.drivers.items():
        inst = driver[0]
        if inst != "port" and inst.startswith(SPARE_PREFIX):
            continue
        if inst != "port" and library.get(layout.cells[inst][0], {}).get("kind") in ("clock_gate", "latch"):
            continue
        by_value[layout_sim.value(net)].append(net)
    progress(f"{len(by_value)} distinct net functions in the layout")

    # Tell each target whether its next state changed
    for name in registers:
        new_d = changed.cells[name][1].get("D")
        if name in layout_registers and new_d:
            old_d = layout.cells[name][1].get("D")
            if old_d and layout_sim.value(old_d) == changed_sim.value(new_d):
                progress(f"warning: {name} has the same next state under every pattern")

    def location_of(net):
        driver = layout.drivers.get(net)
        if driver and driver[0] != "port" and driver[0] in layout.locations:
            return layout.locations[driver[0]]
        return None

    # Map the change, prove every reused net equal to the changed netlist's, and map again without
    # any that fails: random patterns can miss a difference that only rare inputs show
    excluded = set()
    for attempt in range(1, args.rounds + 1):
        reused = []
        # Copy each target's cone, reusing layout nets of the same function
        cells = {}       # id -> {"master", "pins": {pin: ref}, "out": pin, "target", "source"}
        mapped = {}      # changed net -> ref
        anchors = {}     # target register -> layout place
        for name in targets:
            if name in layout.locations:
                anchors[name] = layout.locations[name]

        def reuse(net, near):
            value = changed_sim.value(net)
            for candidate_value, invert in ((value, False), ((~value) & changed_sim.mask, True)):
                candidates = [c for c in by_value.get(candidate_value, []) if (net, c) not in excluded]
                if candidates:
                    best = min(candidates, key=lambda c: (manhattan(location_of(c) or FAR, near), c))
                    return best, invert
            return None, False

        def map_net(net, near, depth=0):
            if net in mapped:
                return mapped[net]
            if net.startswith("const:"):
                mapped[net] = net
                return net
            value = changed_sim.value(net)
            if value in (0, changed_sim.mask):
                mapped[net] = "const:1" if value else "const:0"
                return mapped[net]
            driver = changed.drivers.get(net)
            if driver and driver[0] != "port" and driver[0] in new_registers:
                ref = f"flop:{driver[0]}"
                mapped[net] = ref
                return ref
            old, invert = reuse(net, near)
            if old is not None:
                reused.append((net, old, invert))
            if old is not None and not invert:
                mapped[net] = f"old:{old}"
                return mapped[net]
            if old is not None:
                ref = f"new:{len(cells)}"
                cells[len(cells)] = {"master": INVERTER, "pins": {"A": f"old:{old}"}, "out": "Y", "target": near,
                                     "source": f"inverse of {old}"}
                mapped[net] = ref
                return ref
            if driver is None or driver[0] == "port":
                stop(f"net {net} of the changed netlist has no driver the layout knows")
            inst, pin = driver
            master, pins = changed.cells[inst]
            cell = library.get(master)
            if cell is None or cell["kind"] != "logic":
                stop(f"{inst} ({master}) in a changed cone is not logic: a metal-only change cannot add it")
            if master in (TIE_LOW, TIE_HIGH):
                mapped[net] = "const:0" if master == TIE_LOW else "const:1"
                return mapped[net]
            if master not in spare_kinds:
                stop(f"{inst} is a {master}, which no spare group holds")
            ident = len(cells)
            cells[ident] = {"master": master, "pins": {}, "out": pin, "target": near, "source": inst}
            mapped[net] = f"new:{ident}"
            if len(cells) > args.limit:
                stop(f"the change takes more than {args.limit} cells")
            for input_pin, (direction, _) in cell["pins"].items():
                if direction == "input":
                    cells[ident]["pins"][input_pin] = map_net(pins.get(input_pin, "const:0"), near, depth + 1)
            return mapped[net]

        # Clock and enable of each new register
        def clock_of(name):
            net = changed.cells[name][1].get("CLK")
            enable = "const:1"
            test_enable = None
            for _ in range(64):
                driver = changed.drivers.get(net)
                if driver is None:
                    stop(f"clock of {name} has no driver")
                if driver[0] == "port":
                    if driver[1] not in CLOCK_PORTS:
                        stop(f"{name} is clocked by port {driver[1]}")
                    return driver[1], enable, test_enable
                master, pins = changed.cells[driver[0]]
                kind = library.get(master, {}).get("kind")
                if kind == "clock_gate":
                    if enable != "const:1":
                        stop(f"{name} sits behind two clock gates")
                    enable = pins.get("GATE", "const:0")
                    test_enable = pins.get("SCE", "const:0")
                    net = pins["CLK"]
                elif master.startswith(("sg13g2_buf", "sg13g2_dlygate")):
                    net = pins["A"]
                else:
                    stop(f"{name} is clocked through {master}")
            stop(f"clock of {name} does not reach a port")

        # Place each new register at the middle of the layout cells round it: those its next state and its
        # clock enable read, and the changed registers that read it. One that touches only new registers
        # takes their places, so the places are found in rounds.
        def inputs_of(inst):
            master, pins = changed.cells[inst]
            cell = library.get(master, {"pins": {}})
            return [pins[p] for p, (d, _) in cell["pins"].items() if d == "input" and p in pins]

        def cone_places(start_nets):
            places, new_sources = [], set()
            frontier, seen = list(start_nets), set()
            while frontier and len(seen) < 400:
                net = frontier.pop()
                if net is None or net in seen or net.startswith("const:"):
                    continue
                seen.add(net)
                driver = changed.drivers.get(net)
                if driver and driver[0] in new_registers:
                    new_sources.add(driver[0])
                    continue
                old, _ = reuse(net, (0, 0))
                if old is not None and location_of(old):
                    places.append(location_of(old))
                    continue
                if driver and driver[0] != "port" and driver[0] in changed.cells:
                    frontier.extend(inputs_of(driver[0]))
            return places, new_sources

        readers = defaultdict(set)
        for name in registers:
            _, sources = cone_places([changed.cells[name][1].get("D")])
            for source in sources:
                readers[source].add(name)
        around = {}
        for name in new_registers:
            pins = changed.cells[name][1]
            starts = [pins.get("D")]
            gate = changed.drivers.get(pins.get("CLK"))
            if gate and gate[0] != "port" and library.get(changed.cells[gate[0]][0], {}).get("kind") == "clock_gate":
                starts.append(changed.cells[gate[0]][1].get("GATE"))
            places, sources = cone_places(starts)
            places += [layout.locations[r] for r in readers[name] if r in layout.locations]
            around[name] = (places, sources | {r for r in readers[name] if r in new_registers})
        for _ in range(len(new_registers) + 1):
            for name, (places, others) in around.items():
                if name in anchors:
                    continue
                points = places + [anchors[o] for o in others if o in anchors]
                if points:
                    xs = sorted(p[0] for p in points)
                    ys = sorted(p[1] for p in points)
                    anchors[name] = (xs[len(xs) // 2], ys[len(ys) // 2])
        for name in new_registers:
            if name not in anchors:
                stop(f"new register {name} touches nothing the layout places")
            progress(f"new register {name} placed near {anchors[name][0] / args.dbu:.1f} {anchors[name][1] / args.dbu:.1f} um")

        # Patch the registers, existing ones first so that new ones find their places near them
        plan = []
        flop_targets = {}
        for name in [n for n in targets if n in layout_registers] + [n for n in targets if n not in layout_registers]:
            pins = changed.cells[name][1]
            if name in layout_registers:
                near = anchors[name]
            else:
                near = anchors[name]
            d_ref = map_net(pins["D"], near)
            if name in layout_registers:
                plan.append(("reconnect", name, "D", d_ref))
            else:
                domain, enable, test_enable = clock_of(name)
                enable_ref = enable if enable.startswith("const:") else map_net(enable, near)
                test_ref = None if test_enable is None else map_net(test_enable, near)
                reset_ref = map_net(pins.get("RESET_B", "const:1"), near)
                flop_targets[name] = (domain, near, d_ref, reset_ref, enable_ref, test_ref)


        failed = prove_reuse(reused, changed, layout, library, args.work)
        progress(f"mapping {attempt}: {len(reused)} nets reused, {len(failed)} of them not equal by proof")
        if not failed:
            break
        excluded |= failed
    else:
        stop(f"reused nets still differ after {args.rounds} mappings")

    # New registers first: a free spare flop of the register's clock nearest its place, whose group's
    # clock gate is free or already carries the same enable
    free = {master: set(names) for master, names in spares.items()}
    reach = args.reach * args.dbu
    gate_use = {}
    flop_assignment = {}
    for name, (domain, near, d_ref, reset_ref, enable_ref, test_ref) in sorted(flop_targets.items()):
        letter = CLOCK_PORTS[domain]
        choices = []
        for flop in free.get(SPARE_FLOP, set()):
            group = flop[len(SPARE_PREFIX):].split("_")[0]
            if not group.startswith(letter):
                continue
            gate = f"{SPARE_PREFIX}{group}_clock_gate"
            if gate in gate_use and gate_use[gate] != enable_ref:
                continue
            choices.append((manhattan(layout.locations[flop], near), flop, gate, group))
        if not choices:
            stop(f"no free spare flop on {domain} for {name}")
        distance, flop, gate, group = min(choices)
        if distance > 2 * reach:
            stop(f"no free spare flop on {domain} within {2 * args.reach:.0f} um of the place of {name}, "
                 f"the nearest is {distance / args.dbu:.1f} um away")
        free[SPARE_FLOP].discard(flop)
        gate_use[gate] = enable_ref
        flop_assignment[name] = (flop, gate, group, distance)
        anchors[name] = layout.locations[flop]

    # Place each new gate at the middle of what it connects, then take the nearest free spare of its kind
    def ref_place(ref):
        if ref.startswith("old:"):
            return location_of(ref[4:])
        if ref.startswith("new:"):
            return cells[int(ref[4:])]["target"]
        if ref.startswith("flop:"):
            return anchors[ref[5:]]
        return None

    loads_of = defaultdict(list)
    for ident, cell in cells.items():
        for ref in cell["pins"].values():
            if ref.startswith("new:"):
                loads_of[int(ref[4:])].append(cell)
    for _ in range(4):
        for ident, cell in cells.items():
            places = [p for p in (ref_place(r) for r in cell["pins"].values()) if p]
            places += [load["target"] for load in loads_of[ident]]
            places.append(cell["target"])
            cell["target"] = (sum(p[0] for p in places) // len(places), sum(p[1] for p in places) // len(places))

    assignment = {}
    for ident in sorted(cells, key=lambda i: (cells[i]["master"], i)):
        cell = cells[ident]
        pool = free.get(cell["master"], set())
        if not pool:
            stop(f"no free {cell['master']} left for {cell['source']}")
        best = min(pool, key=lambda s: (manhattan(layout.locations[s], cell["target"]), s))
        distance = manhattan(layout.locations[best], cell["target"])
        if distance > reach:
            stop(f"no free {cell['master']} within {args.reach:.0f} um of {cell['target'][0] / args.dbu:.1f} "
                 f"{cell['target'][1] / args.dbu:.1f} um for {cell['source']}, the nearest is {distance / args.dbu:.1f} um away")
        pool.discard(best)
        assignment[ident] = (best, distance)

    # Name every net the patch drives after the spare that drives it
    raw = layout.raw

    def resolve(ref):
        if ref.startswith("old:"):
            return ("net", raw.get(ref[4:], ref[4:]))
        if ref.startswith("new:"):
            return ("net", f"eco_{assignment[int(ref[4:])][0]}")
        if ref.startswith("flop:"):
            return ("net", f"eco_{flop_assignment[ref[5:]][0]}")
        if ref in ("const:0", "const:1"):
            return ("tie", ref[-1])
        stop(f"cannot resolve {ref}")

    commands = []
    report = []
    drivers = {}

    def connect(inst, pin, ref, group=None):
        kind, value = resolve(ref)
        if kind == "tie":
            if not inst.startswith(SPARE_PREFIX):
                stop(f"{inst}/{pin} would need a tie cell, which is not in the layout")
            if value == "0":
                return
            if group is None:
                stop(f"{inst}/{pin} needs a logic 1, which only a flop group's tie-high gives")
            value = f"{SPARE_PREFIX}{group}_tie_hi_0_net"
        commands.append([raw.get(inst, inst), pin, value])

    def drive(inst, pin, net):
        commands.append([raw.get(inst, inst), pin, net])
        drivers[net] = inst

    for ident, cell in sorted(cells.items()):
        spare, distance = assignment[ident]
        drive(spare, cell["out"], f"eco_{spare}")
        for pin, ref in sorted(cell["pins"].items()):
            connect(spare, pin, ref)
        report.append(["gate", spare, cell["master"], f"{distance / args.dbu:.1f}", cell["source"]])

    for name, (flop, gate, group, distance) in sorted(flop_assignment.items()):
        domain, near, d_ref, reset_ref, enable_ref, test_ref = flop_targets[name]
        drive(flop, "Q", f"eco_{flop}")
        connect(flop, "D", d_ref)
        if reset_ref != "const:1":
            connect(flop, "RESET_B", reset_ref)
        if f"eco_{gate}" not in drivers:
            drive(gate, "GCLK", f"eco_{gate}")
            connect(gate, "GATE", enable_ref, group)
            if test_ref is None:
                scan_enable, _ = reuse_port("scan_en", layout, layout_sim, by_value, layout.locations[gate], location_of)
                commands.append([gate, "SCE", raw.get(scan_enable, scan_enable)])
            else:
                connect(gate, "SCE", test_ref)
        commands.append([flop, "CLK", f"eco_{gate}"])
        report.append(["flop", flop, SPARE_FLOP, f"{distance / args.dbu:.1f}", f"{name} on {domain}, clocked by {gate}"])

    for action, name, pin, ref in plan:
        if ref.startswith("old:") and ref[4:] == layout.cells[name][1].get(pin):
            progress(f"{name}/{pin} stays on {ref[4:]}, which already gives its new function")
            continue
        connect(name, pin, ref)
        report.append(["reconnect", raw.get(name, name), pin, "", resolve(ref)[1]])

    # Buffer each new net whose driver lies farther from some of its loads than the repeater distance
    limit = args.repeat * args.dbu
    places = layout.locations
    for net in sorted(drivers):
        driver = drivers[net]
        if driver.endswith("_clock_gate"):
            continue
        far = [k for k, (inst, pin, value) in enumerate(commands) if value == net and inst != raw.get(driver, driver)
               and manhattan(places[canonical(inst)], places[driver]) > limit]
        if not far:
            continue
        xs = [places[canonical(commands[k][0])][0] for k in far]
        ys = [places[canonical(commands[k][0])][1] for k in far]
        middle = (sum(xs) // len(xs), sum(ys) // len(ys))
        length = manhattan(places[driver], middle)
        count = int(length // limit)
        source = net
        for step in range(1, count + 1):
            point = (places[driver][0] + (middle[0] - places[driver][0]) * step // (count + 1),
                     places[driver][1] + (middle[1] - places[driver][1]) * step // (count + 1))
            pool = free.get(REPEATER, set())
            if not pool:
                stop(f"no free {REPEATER} left to repeat {net}")
            best = min(pool, key=lambda s: (manhattan(places[s], point), s))
            pool.discard(best)
            commands.append([best, "A", source])
            commands.append([best, "X", f"eco_{best}"])
            source = f"eco_{best}"
            report.append(["repeater", best, REPEATER, f"{manhattan(places[best], point) / args.dbu:.1f}",
                           f"{step} of {count} on {net}, {length / args.dbu:.0f} um from its driver to {len(far)} loads"])
        for k in far:
            commands[k][2] = source

    with open(args.patch, "w") as out:
        out.write("# Metal-only change, written by flow/eco_patch.py\n")
        for inst, pin, net in commands:
            out.write(f"eco_connect {{{inst}}} {pin} {{{net}}}\n")
    with open(args.report, "w") as out:
        out.write("# Spares taken by the change, written by flow/eco_patch.py\n")
        out.write("use\tinstance\tmaster\tdistance_um\tfor\n")
        for line in report:
            out.write("\t".join(line) + "\n")
    if args.names:
        with open(args.names, "w") as out:
            out.write("# New registers and the spare flops that hold them, written by flow/eco_patch.py\n")
            for name, (flop, gate, group, distance) in sorted(flop_assignment.items()):
                out.write(f"{name}\t{flop}\n")
    gates = len(cells)
    repeaters = sum(1 for line in report if line[0] == "repeater")
    progress(f"{gates} spare gates, {len(flop_assignment)} spare flops, {repeaters} spare buffers as repeaters, "
             f"{len(plan)} registers reconnected, {len(commands)} pin connections")
    progress(f"wrote {args.patch} and {args.report}")


def verilog_function(function, names):
    """A Liberty function as a Verilog expression over the given wire names"""
    def name(match):
        token = match.group(0)
        return names[token] if token in names else token
    expression = re.sub(r"[A-Za-z_]\w*", name, function)
    expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"(?<![\w'])1(?![\w'])", "1'b1", expression)
    return re.sub(r"(?<![\w'])0(?![\w'])", "1'b0", expression)


def prove_reuse(reused, changed, layout, library, work):
    """Prove each reused layout net equal to its net of the changed netlist, or to its complement;
    return the pairs that are not proved"""
    import os
    import subprocess
    pairs = sorted(set(reused))
    if not pairs:
        return set()
    os.makedirs(work, exist_ok=True)
    leaves = {}
    wires = {}
    lines = []

    def leaf(key):
        if key not in leaves:
            leaves[key] = f"leaf_{len(leaves)}"
        return leaves[key]

    def wire_of(netlist, tag, net):
        stack = [net]
        while stack:
            current = stack[-1]
            key = (tag, current)
            if key in wires:
                stack.pop()
                continue
            if current.startswith("const:"):
                wires[key] = "1'b1" if current == "const:1" else "1'b0"
                stack.pop()
                continue
            driver = netlist.drivers.get(current)
            if driver is None:
                wires[key] = "1'b0"
                stack.pop()
                continue
            inst, pin = driver
            if inst == "port":
                wires[key] = leaf(f"port:{pin}")
                stack.pop()
                continue
            master, pins = netlist.cells[inst]
            cell = library.get(master)
            if cell is None:
                wires[key] = leaf(f"macro:{inst}/{pin}")
                stack.pop()
                continue
            if cell["kind"] != "logic":
                wires[key] = leaf(f"{cell['kind']}:{inst}/{pin}")
                stack.pop()
                continue
            inputs = [name for name, (direction, _) in cell["pins"].items() if direction == "input"]
            missing = [pins.get(n, "const:0") for n in inputs if (tag, pins.get(n, "const:0")) not in wires]
            if missing:
                stack.extend(missing)
                continue
            name = f"{tag}_{len(wires)}"
            expression = verilog_function(cell["pins"][pin][1] or "0",
                                          {n: wires[(tag, pins.get(n, "const:0"))] for n in inputs})
            lines.append(f"  wire {name} = {expression};")
            wires[key] = name
            stack.pop()
        return wires[(tag, net)]

    outputs = []
    for k, (new_net, old_net, invert) in enumerate(pairs):
        left = wire_of(changed, "c", new_net)
        right = wire_of(layout, "l", old_net)
        outputs.append(f"  assign eq_{k} = {'' if invert else '~'}({left} ^ {right});")
    with open(os.path.join(work, "reuse.v"), "w") as out:
        ports = [f"input {name}" for name in leaves.values()] + [f"output eq_{k}" for k in range(len(pairs))]
        out.write("module reuse_check(" + ", ".join(ports) + ");\n")
        out.write("\n".join(lines) + "\n" + "\n".join(outputs) + "\nendmodule\n")
    script = ["read_verilog reuse.v", "hierarchy -top reuse_check"]
    for k in range(len(pairs)):
        script += [f"log ECO_PAIR {k}", f"sat -timeout 120 -prove eq_{k} 1"]
    with open(os.path.join(work, "reuse.ys"), "w") as out:
        out.write("\n".join(script) + "\n")
    result = subprocess.run(["yosys", "-q", "-l", "reuse.log", "reuse.ys"], cwd=work,
                            stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
    text = open(os.path.join(work, "reuse.log")).read()
    verdicts = {}
    for k, block in re.findall(r"ECO_PAIR (\d+)\n(.*?)(?=ECO_PAIR |\Z)", text, re.S):
        verdicts[int(k)] = "SUCCESS!" in block and "FAIL!" not in block
    failed = set()
    for k, (new_net, old_net, invert) in enumerate(pairs):
        if not verdicts.get(k, False):
            failed.add((new_net, old_net))
            progress(f"reused net {old_net} is not proved equal to {new_net}{' inverted' if invert else ''}")
    if result.returncode != 0 and not verdicts:
        stop(f"the proof of the reused nets did not run, see {work}/reuse.log")
    return failed


def reuse_port(port, layout, simulator, by_value, near, location_of):
    """The layout net nearest a place that carries a port's value, such as a leaf of its buffer tree"""
    value = simulator.leaf(f"port:{port}")
    candidates = by_value.get(value)
    if not candidates:
        stop(f"no net of the layout carries {port}")
    return min(candidates, key=lambda c: (manhattan(location_of(c) or FAR, near), c)), False


if __name__ == "__main__":
    main()
