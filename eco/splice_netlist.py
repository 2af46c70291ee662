#!/usr/bin/env python3
"""The change's netlist as the release's synthesis with the changed registers' cones spliced in

Reads the release's flat netlist (the base), the changed RTL's flat netlist from the same synthesis,
and the list of changed registers. Each changed register of the base takes the changed netlist's
cone of its data and reset, copied cell by cell and stopping at base nets of the same function
(found on random patterns, then each proved by SAT, and the mapping is made again without a net that
fails). A new register is added with its changed-netlist name, on the clock gate of the same
instance name. Base cells that then drive nothing are removed. Every other cell and net keeps the
base's name, so a register-by-register equivalence check of the changed layout against this netlist
meets the release's structure and names everywhere but in the change.
"""

import argparse
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from eco_patch import Simulator, canonical, prove_reuse, read_liberty, read_verilog  # noqa: E402

PREFIX = "eco_splice_"
INVERTER = "sg13g2_inv_1"


def progress(message):
    print(f"splice_netlist: {message}", flush=True)


def stop(message):
    print(f"splice_netlist: STOP {message}", flush=True)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--base", required=True, help="the release's flat netlist")
    parser.add_argument("--changed", required=True, help="the changed RTL's flat netlist")
    parser.add_argument("--registers", required=True, help="changed registers, one a line")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--width", type=int, default=65536, help="random patterns per net")
    parser.add_argument("--rounds", type=int, default=8)
    parser.add_argument("--limit", type=int, default=2000, help="most cells the splice may copy")
    parser.add_argument("--work", required=True, help="folder for the proofs of reused nets")
    args = parser.parse_args()

    library = read_liberty(args.liberty)
    base = read_verilog(args.base, library)
    changed = read_verilog(args.changed, library)
    progress(f"base {len(base.cells)} cells, changed netlist {len(changed.cells)} cells")

    def kind(netlist, inst):
        cell = library.get(netlist.cells[inst][0])
        return "macro" if cell is None else cell["kind"]

    base_registers = {i for i in base.cells if kind(base, i) == "register"}
    changed_registers = {i for i in changed.cells if kind(changed, i) == "register"}
    new_registers = sorted(changed_registers - base_registers)
    lost = sorted(base_registers - changed_registers)
    if lost:
        stop(f"{len(lost)} base registers are not in the changed netlist, first {lost[:3]}")

    listed = []
    for line in open(args.registers):
        name = canonical(line.split("#")[0])
        if not name:
            continue
        found = [i for i in changed_registers if i == name or re.sub(r"\$_\w+_$", "", i) == name]
        if len(found) != 1:
            stop(f"{name} is not one register of {args.changed}")
        listed.append(found[0])
    if not listed:
        stop(f"{args.registers} names no register")
    targets = sorted(set(listed) | set(new_registers))
    progress(f"{len(listed)} changed registers, {len(new_registers)} new: {', '.join(new_registers)}")

    # Every non-logic driver (register, clock gate, macro) of the changed netlist must have its base
    # twin of the same instance name, but for the new registers
    for inst in changed.cells:
        if kind(changed, inst) != "logic" and inst not in base.cells and inst not in new_registers:
            stop(f"{inst} ({changed.cells[inst][0]}) of the changed netlist is not in the base")

    progress(f"simulating {args.width} random patterns")
    base_sim = Simulator(base, library, args.width)
    changed_sim = Simulator(changed, library, args.width)
    by_value = defaultdict(list)
    for net, (inst, _) in base.drivers.items():
        if inst != "port" and kind(base, inst) in ("clock_gate", "latch"):
            continue
        by_value[base_sim.value(net)].append(net)
    progress(f"{len(by_value)} distinct net functions in the base")

    excluded = set()
    for attempt in range(1, args.rounds + 1):
        cells = {}       # new instance -> [master, {pin: base net}, output pin, output net, source]
        mapped = {}
        reused = []

        def map_net(net):
            stack = [net]
            while stack:
                current = stack[-1]
                if current in mapped:
                    stack.pop()
                    continue
                if current.startswith("const:"):
                    stop(f"a changed cone reads a constant {current}, which the splice does not tie")
                driver = changed.drivers.get(current)
                if driver is None:
                    stop(f"net {current} of the changed netlist has no driver")
                inst, pin = driver
                if inst == "port":
                    mapped[current] = pin
                    stack.pop()
                    continue
                if kind(changed, inst) != "logic":
                    if inst in new_registers:
                        mapped[current] = current
                    else:
                        twin = base.cells[inst][1].get(pin)
                        if twin is None:
                            stop(f"{inst}/{pin} drives nothing in the base")
                        mapped[current] = twin
                    stack.pop()
                    continue
                value = changed_sim.value(current)
                found = None
                # A constant under every pattern is copied, tie cell and all: many base nets look constant
                # to random values, and few of them are
                for candidate_value, invert in ((value, False), ((~value) & changed_sim.mask, True)):
                    if value in (0, changed_sim.mask):
                        break
                    candidates = sorted(c for c in by_value.get(candidate_value, []) if (current, c) not in excluded)
                    if candidates:
                        found = (candidates[0], invert)
                        break
                if found is not None:
                    old, invert = found
                    reused.append((current, old, invert))
                    if invert:
                        name = f"{PREFIX}{len(cells)}"
                        cells[name] = [INVERTER, {"A": old}, "Y", f"{name}_y", f"inverse of {old}"]
                        mapped[current] = f"{name}_y"
                    else:
                        mapped[current] = old
                    stack.pop()
                    continue
                master, pins = changed.cells[inst]
                inputs = [p for p, (d, _) in library[master]["pins"].items() if d == "input"]
                missing = [pins[p] for p in inputs if p in pins and pins[p] not in mapped]
                if missing:
                    stack.extend(missing)
                    continue
                name = f"{PREFIX}{len(cells)}"
                cells[name] = [master, {p: mapped[pins[p]] for p in inputs if p in pins}, pin, f"{name}_{pin.lower()}", inst]
                mapped[current] = f"{name}_{pin.lower()}"
                if len(cells) > args.limit:
                    stop(f"the splice copies more than {args.limit} cells")
                stack.pop()
            return mapped[net]

        plan = {}
        for name in targets:
            pins = changed.cells[name][1]
            entry = {}
            for pin in ("D", "RESET_B"):
                if pin in pins:
                    entry[pin] = map_net(pins[pin])
            clock = pins.get("CLK")
            driver = changed.drivers.get(clock)
            if driver is None:
                stop(f"the clock of {name} has no driver")
            if driver[0] == "port":
                entry["CLK"] = driver[1]
            elif kind(changed, driver[0]) == "clock_gate" and driver[0] in base.cells:
                entry["CLK"] = base.cells[driver[0]][1][driver[1]]
            else:
                stop(f"{name} is clocked by {driver[0]}, which the splice does not follow")
            if name in base_registers and entry["CLK"] != base.cells[name][1].get("CLK"):
                stop(f"{name} changes its clock, which the splice does not follow")
            plan[name] = entry

        failed = prove_reuse(reused, changed, base, library, args.work)
        progress(f"mapping {attempt}: {len(cells)} cells copied, {len(set(reused))} nets reused, "
                 f"{len(failed)} of them not equal by proof")
        if not failed:
            break
        excluded |= failed
    else:
        stop(f"reused nets still differ after {args.rounds} mappings")

    # The base's text: each changed register's pins rewired, new cells and registers added, and cells
    # whose outputs then load nothing removed, level by level
    text = open(args.base).read()
    vectors = set(re.findall(r"^\s*(?:input|output|wire)\s*\[\d+:\d+\]\s*(\\\S+|\w+)", text, re.M))
    vectors = {canonical(v) for v in vectors}

    def spell(net):
        bit = re.match(r"^(.*)\[(\d+)\]$", net)
        if bit and bit.group(1) in vectors:
            return net
        if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", net):
            return net
        return "\\" + net + " "

    loads = defaultdict(set)
    for net, users in base.loads.items():
        for inst, pin in users:
            loads[net].add((inst, pin))
    removed_loads = []
    for name, entry in plan.items():
        if name not in base.cells:
            continue
        for pin, net in entry.items():
            old = base.cells[name][1].get(pin)
            if old is not None and old != net:
                loads[old].discard((name, pin))
                removed_loads.append(old)

    outputs = set(base.outputs)
    dead = set()
    frontier = list(removed_loads)
    new_reads = {net for cell in cells.values() for net in cell[1].values()}
    new_reads |= {net for entry in plan.values() for net in entry.values()}
    while frontier:
        net = frontier.pop()
        if loads[net] or net in outputs or net in new_reads:
            continue
        driver = base.drivers.get(net)
        if driver is None or driver[0] == "port" or driver[0] in dead:
            continue
        inst = driver[0]
        if kind(base, inst) != "logic":
            continue
        master, pins = base.cells[inst]
        if any(loads[n] or n in outputs or n in new_reads
               for p, n in pins.items() if library[master]["pins"].get(p, ("", None))[0] == "output"):
            continue
        dead.add(inst)
        for p, n in pins.items():
            if library[master]["pins"].get(p, ("", None))[0] == "input":
                loads[n].discard((inst, p))
                frontier.append(n)
    progress(f"{len(dead)} base cells load nothing once the changed registers are rewired, removed")

    # Walk the instances of the text, rewire, drop the dead and keep the rest as written
    pieces = []
    position = 0
    instance = re.compile(r"^(\s*)(\S+)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*?)\);\n", re.M | re.S)
    rewired = 0
    for match in instance.finditer(text):
        head = match.group(2)
        if head in ("module", "input", "output", "wire", "assign"):
            continue
        inst = canonical(match.group(3))
        if inst not in base.cells:
            continue
        pieces.append(text[position:match.start()])
        position = match.end()
        if inst in dead:
            continue
        block = match.group(0)
        if inst in plan:
            for pin, net in plan[inst].items():
                block, count = re.subn(r"\.%s\(\s*[^()]*?\s*\)" % pin, lambda m: f".{pin}({spell(net)})", block, count=1)
                if count != 1:
                    stop(f"no pin {pin} on {inst} in the base's text")
                rewired += 1
        pieces.append(block)
    tail = text[position:]
    end = tail.rfind("endmodule")
    if end < 0:
        stop("the base's text has no endmodule")

    added = []
    declared = []
    for name, (master, pins, out_pin, out_net, source) in sorted(cells.items(), key=lambda c: int(c[0][len(PREFIX):])):
        declared.append(f"  wire {spell(out_net)};")
        connections = [f".{out_pin}({spell(out_net)})"] + [f".{p}({spell(n)})" for p, n in sorted(pins.items())]
        added.append(f"  {master} {name} ({', '.join(connections)});  // from {source}")
    for name in new_registers:
        master, pins = changed.cells[name]
        q = pins.get("Q")
        if q is None:
            stop(f"new register {name} has no Q net")
        if q in base.drivers or q in base.loads:
            stop(f"new register {name}'s net {q} is already a base net")
        declared.append(f"  wire {spell(q)};")
        connections = [f".Q({spell(q)})"] + [f".{p}({spell(n)})" for p, n in sorted(plan[name].items())]
        added.append(f"  {master} {spell(name)}({', '.join(connections)});")
    # Declarations go after the base's last wire line, so that each net is declared before its use
    head = "".join(pieces)
    last_wire = max(head.rfind("\n  wire "), 0)
    line_end = head.find("\n", last_wire + 1)
    head = head[:line_end + 1] + "\n".join(declared) + "\n" + head[line_end + 1:]
    with open(args.out, "w") as out:
        out.write(head + tail[:end] + "\n".join(added) + "\n" + tail[end:])

    with open(args.report, "w") as out:
        out.write("# The change spliced into the release's netlist, written by eco/splice_netlist.py\n")
        out.write("kind\tinstance\tmaster\tfrom\n")
        for name, (master, pins, out_pin, out_net, source) in sorted(cells.items(), key=lambda c: int(c[0][len(PREFIX):])):
            out.write(f"copied\t{name}\t{master}\t{source}\n")
        for name in new_registers:
            out.write(f"new_register\t{name}\t{changed.cells[name][0]}\t\n")
        for name in sorted(dead):
            out.write(f"removed\t{name}\t{base.cells[name][0]}\t\n")
        for old, (new_net, invert) in sorted({o: (n, i) for n, o, i in reused}.items()):
            out.write(f"reused\t{old}\t\t{new_net}{' inverted' if invert else ''}\n")
    progress(f"{len(cells)} cells copied, {len(new_registers)} registers added, {rewired} register pins rewired, "
             f"{len(dead)} cells removed; wrote {args.out}")


if __name__ == "__main__":
    main()
