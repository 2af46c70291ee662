#!/usr/bin/env python3
"""Changed registers between two flat netlists."""

import argparse
import collections
import hashlib
import re
import sys

WIDTH = 1 << 16
MASK = (1 << WIDTH) - 1


# Liberty reading: pin directions and output functions of each cell
def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = None
        pin = None
        with open(path) as handle:
            for line in handle:
                found = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if found:
                    cell = {"inputs": set(), "outputs": {}, "sequential": False}
                    cells[found.group(1)] = cell
                    pin = None
                    continue
                if cell is None:
                    continue
                # a bus and the bits inside it count as one pin
                found = re.match(r"\s*(pin|bus)\s*\(\s*\"?([\w\[\]:]+)\"?\s*\)", line)
                if found:
                    pin = re.sub(r"\[.*", "", found.group(2))
                    continue
                if re.match(r"\s*(ff|latch|statetable|clock_gating_integrated_cell)\b", line):
                    cell["sequential"] = True
                found = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
                if found and pin is not None:
                    if found.group(1) == "output":
                        cell["outputs"].setdefault(pin, None)
                    else:
                        cell["inputs"].add(pin)
                    continue
                found = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if found and pin is not None and pin in cell["outputs"]:
                    cell["outputs"][pin] = found.group(1)
    for cell in cells.values():
        for function in cell["outputs"].values():
            if function is None or re.search(r"\b(IQ|IQN|int_GATE)\b", function):
                cell["sequential"] = True
    return cells


# Liberty functions: ! first, then * or juxtaposition, then ^, then +
def compile_function(text):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!*+^()&|]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(MASK ^ {primary()})"
        if token == "(":
            inner = either()
            if take() != ")":
                raise ValueError(f"unbalanced function {text}")
            return inner
        if token == "0":
            return "0"
        if token == "1":
            return "MASK"
        return f"v[{token!r}]"

    def product():
        terms = [primary()]
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            terms.append(primary())
        return "(" + " & ".join(terms) + ")"

    def exclusive():
        terms = [product()]
        while peek() == "^":
            take()
            terms.append(product())
        return "(" + " ^ ".join(terms) + ")"

    def either():
        terms = [exclusive()]
        while peek() in ("+", "|"):
            take()
            terms.append(exclusive())
        return "(" + " | ".join(terms) + ")"

    expression = either()
    if position != len(tokens):
        raise ValueError(f"unread function text {text}")
    return eval(f"lambda v: {expression}", {"MASK": MASK})


# Netlist reading: ports and instances with their pin connections, bit by bit
def split_connection(text, widths):
    text = text.strip()
    if text.startswith("{"):
        bits = []
        for part in split_top(text[1:-1]):
            bits.extend(split_connection(part, widths))
        return bits
    found = re.fullmatch(r"(\d+)'b([01]+)", text)
    if found:
        return ["1'b" + bit for bit in found.group(2)]
    name = text[1:].strip() if text.startswith("\\") else text
    if name in widths and widths[name] > 1 and not text.startswith("\\"):
        return [f"{name}[{index}]" for index in range(widths[name] - 1, -1, -1)]
    found = re.fullmatch(r"([A-Za-z_]\w*)\[(\d+):(\d+)\]", name)
    if found:
        high, low = int(found.group(2)), int(found.group(3))
        return [f"{found.group(1)}[{index}]" for index in range(high, low - 1, -1)]
    return [name]


def split_top(text):
    parts = []
    depth = 0
    current = ""
    escaped = False
    for character in text:
        if escaped:
            current += character
            if character == " ":
                escaped = False
            continue
        if character == "\\":
            escaped = True
            current += character
        elif character == "{":
            depth += 1
            current += character
        elif character == "}":
            depth -= 1
            current += character
        elif character == "," and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += character
    if current.strip():
        parts.append(current)
    return parts


def read_netlist(path, cells):
    with open(path) as handle:
        text = handle.read()
    body = text[text.index(");", text.index("module ")) + 2:text.rindex("endmodule")]
    widths = {}
    inputs = []
    outputs = []
    instances = []
    for statement in re.split(r";\s*\n", body):
        statement = statement.strip()
        if not statement:
            continue
        found = re.match(r"(input|output|wire)\s+(\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)", statement)
        if found:
            name = found.group(5).lstrip("\\")
            width = int(found.group(3)) - int(found.group(4)) + 1 if found.group(2) else 1
            widths[name] = width
            bits = [name] if width == 1 else [f"{name}[{index}]" for index in range(width)]
            if found.group(1) == "input":
                inputs.extend(bits)
            elif found.group(1) == "output":
                outputs.extend(bits)
            continue
        found = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*;?$", statement, re.S)
        if not found:
            sys.exit(f"compare_netlists: unparsed statement in {path}: {statement[:120]}")
        kind, name, pins = found.group(1), found.group(2).lstrip("\\"), found.group(3)
        if kind not in cells:
            sys.exit(f"compare_netlists: {path}: no library cell {kind}")
        connections = {}
        for part in split_top(pins):
            pin = re.match(r"\s*\.(\w+)\s*\((.*)\)\s*$", part, re.S)
            if not pin:
                sys.exit(f"compare_netlists: unparsed pin in {path}: {part[:120]}")
            connections[pin.group(1)] = pin.group(2)
        instances.append((kind, name, connections))
    return widths, inputs, outputs, instances


def signature(key):
    digest = hashlib.sha256(key.encode()).digest()
    seed = int.from_bytes(digest, "big")
    generator = __import__("random").Random(seed)
    return generator.getrandbits(WIDTH)


def register_name(instance):
    return instance.split("$", 1)[0]


class Netlist:
    def __init__(self, path, cells, functions):
        widths, inputs, outputs, instances = read_netlist(path, cells)
        self.outputs = outputs
        self.driver = {}
        self.points = {}
        self.cone_inputs = {}
        self.kind = {}
        free = {}
        for port in inputs:
            free[port] = port
        for kind, name, connections in instances:
            cell = cells[kind]
            owner = register_name(name) if cell["sequential"] else name
            for pin, text in connections.items():
                bits = split_connection(text, widths)
                if pin in cell["outputs"]:
                    for index, bit in enumerate(bits):
                        label = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]"
                        if bit.startswith("1'b"):
                            continue
                        if cell["sequential"] or cell["outputs"][pin] is None:
                            free[bit] = f"{owner}/{label}"
                        else:
                            self.driver[bit] = (name, pin)
                elif cell["sequential"] or kind not in functions:
                    for index, bit in enumerate(bits):
                        label = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]"
                        self.points[f"{owner}/{label}"] = bit
            if not cell["sequential"] and kind in functions:
                self.kind[name] = kind
                self.cone_inputs[name] = {pin: split_connection(text, widths)[0]
                                          for pin, text in connections.items() if pin not in cell["outputs"]}
        for port in outputs:
            self.points[port] = port
        self.free = free
        self.functions = functions
        self.values = {}

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.values:
                stack.pop()
                continue
            if top == "1'b0":
                self.values[top] = 0
            elif top == "1'b1":
                self.values[top] = MASK
            elif top in self.free:
                self.values[top] = signature(self.free[top])
            elif top in self.driver:
                instance, pin = self.driver[top]
                pending = [bit for bit in self.cone_inputs[instance].values() if bit not in self.values]
                if pending:
                    stack.extend(pending)
                    continue
                values = {name: self.values[bit] for name, bit in self.cone_inputs[instance].items()}
                self.values[top] = self.functions[self.kind[instance]][pin](values)
            else:
                sys.exit(f"compare_netlists: net {top} has no driver")
            stack.pop()
        return self.values[net]

    # Cells of a point's cone, stopping at free inputs and at nets that stop() accepts
    def cone(self, net, stop=lambda net: False):
        seen = set()
        cells = []
        stack = [net]
        while stack:
            top = stack.pop()
            if top in seen or top not in self.driver or stop(top):
                continue
            seen.add(top)
            instance, pin = self.driver[top]
            cells.append(instance)
            stack.extend(self.cone_inputs[instance].values())
        return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first", help="netlist of the released RTL")
    parser.add_argument("second", help="netlist of the changed RTL")
    parser.add_argument("--lib", action="append", required=True, help="Liberty file, cells and macros")
    parser.add_argument("--out", help="write the changed registers and outputs here, one a line")
    args = parser.parse_args()

    cells = read_liberty(args.lib)
    functions = {}
    for name, cell in cells.items():
        if not cell["sequential"]:
            functions[name] = {pin: compile_function(text) for pin, text in cell["outputs"].items()}

    print(f"compare_netlists: reading {args.first}")
    first = Netlist(args.first, cells, functions)
    print(f"compare_netlists: reading {args.second}")
    second = Netlist(args.second, cells, functions)
    print(f"compare_netlists: {len(first.points)} and {len(second.points)} compared points, "
          f"{len(first.kind)} and {len(second.kind)} logic cells, {WIDTH} random values each")

    # Compare the points of both; random values show a change but cannot prove a point unchanged
    changed = collections.OrderedDict()
    for key in sorted(set(first.points) | set(second.points)):
        if key not in first.points:
            changed[key] = "added"
        elif key not in second.points:
            changed[key] = "removed"
        elif first.value(first.points[key]) != second.value(second.points[key]):
            changed[key] = "changed"

    # A register counts once, under its name, for any of its pins
    names = collections.OrderedDict()
    for key, how in changed.items():
        owner = key.split("/", 1)[0]
        names.setdefault(owner, set()).add(f"{key.split('/', 1)[1] if '/' in key else 'port'} {how}")

    # Nets of the first netlist, whose functions the second may reuse
    known = set()
    for net in list(first.driver) + list(first.free):
        value = first.value(net)
        known.add(value)
        known.add(MASK ^ value)

    new_cells = set()
    print(f"compare_netlists: {len(names)} registers and outputs differ")
    for owner, pins in names.items():
        for key in [key for key in changed if key.split("/", 1)[0] == owner]:
            if key not in second.points:
                continue
            net = second.points[key]
            cone = second.cone(net)
            fresh = second.cone(net, stop=lambda bit: second.value(bit) in known)
            new_cells.update(fresh)
            print(f"  {key}: {changed[key]}, cone {len(cone)} cells, new {len(fresh)} cells")
    by_kind = collections.Counter(second.kind[name] for name in new_cells)
    print(f"compare_netlists: {len(new_cells)} new logic cells: "
          + ", ".join(f"{kind} {count}" for kind, count in sorted(by_kind.items())))

    kinds_first = collections.Counter(first.kind.values())
    kinds_second = collections.Counter(second.kind.values())
    moved = sum(abs(kinds_second[kind] - kinds_first[kind]) for kind in set(kinds_first) | set(kinds_second))
    print(f"compare_netlists: logic cells {len(first.kind)} and {len(second.kind)}, "
          f"{moved} differ in the count by kind")

    if args.out:
        with open(args.out, "w") as handle:
            for owner in names:
                handle.write(owner + "\n")
        print(f"compare_netlists: wrote {args.out}")


if __name__ == "__main__":
    main()
